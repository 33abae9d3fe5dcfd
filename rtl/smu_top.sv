// Top level of the matrix unit: eight tiles, the SRAMs and the spine logic.
module smu_top
  import smu_pkg::LANES;
  import smu_pkg::CHAINS;
(
  input  logic               clk,
  input  logic               rst_n,

  // Activation stream
  input  logic [255:0]       act_tdata,
  input  logic               act_tvalid,
  input  logic               act_tlast,
  output logic               act_tready,

  // Weight stream
  input  logic [127:0]       wgt_tdata,
  input  logic               wgt_tvalid,
  input  logic               wgt_tlast,
  output logic               wgt_tready,

  // Result stream
  output logic [127:0]       res_tdata,
  output logic               res_tvalid,
  output logic               res_tlast,
  output logic [7:0]         res_tuser,
  input  logic               res_tready,

  // Wave command
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [63:0]        cmd_data,

  // APB
  input  logic               pclk,
  input  logic               presetn,
  input  logic [11:0]        paddr,
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [31:0]        pwdata,
  output logic [31:0]        prdata,
  output logic               pready,
  output logic               pslverr,

  // Test
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [CHAINS-1:0]  scan_in,
  output logic [CHAINS-1:0]  scan_out
);

  // Resets
  logic                 rst_clk_n;
  logic                 rst_pclk_n;
  logic                 rst;
  logic                 prst;

  // Port registers before the reset gating
  logic                 act_tready_reg;
  logic                 wgt_tready_reg;
  logic                 res_tvalid_reg;
  logic                 cmd_ready_reg;
  logic                 pready_reg;

  // Command queue
  logic                 act_cmd_valid;
  logic [3:0]           act_cmd_steps;
  logic                 act_cmd_take;
  logic                 wgt_cmd_valid;
  logic [3:0]           wgt_cmd_seq;
  logic [3:0]           wgt_cmd_steps;
  logic                 wgt_cmd_load;
  logic                 wgt_cmd_take;
  logic                 load_cmd_valid;
  logic [3:0]           load_cmd_seq;
  logic [3:0]           load_cmd_steps;
  logic                 load_cmd_load;
  logic                 load_cmd_take;
  logic [7:0]           tag_cmd_tag;
  logic                 tag_cmd_take;
  logic                 wave_returned;
  logic                 busy;
  logic [3:0]           waves_pending;

  // Activation buffer
  logic [1:0]           bank_full;
  logic [7:0]           bank_last_step;
  logic [511:0]         bank_zero;
  logic [1:0]           bank_release;
  logic                 scan_rd_en;
  logic                 scan_rd_bank;
  logic [7:0]           scan_rd_addr;
  logic [255:0]         scan_rd_data;
  logic [3:0]           act_sram_clock_enable;
  logic [3:0]           act_sram_ce;
  logic [3:0]           act_sram_we;
  logic [31:0]          act_sram_addr;
  logic [127:0]         act_sram_wdata_low;
  logic [127:0]         act_sram_wdata_high;
  logic [3:0][127:0]    act_sram_rdata;

  // Weight store and loader
  logic                 wgt_write_en;
  logic [7:0]           wgt_write_addr;
  logic [127:0]         wgt_write_even;
  logic [127:0]         wgt_write_odd;
  logic [8:0]           wgt_write_count;
  logic [3:0]           load_seq;
  logic [7:0]           load_addr;
  logic                 load_behind;
  logic                 wgt_sram_ce;
  logic                 wgt_sram_we;
  logic [7:0]           wgt_sram_addr;
  logic [127:0]         wgt_sram_wdata_even;
  logic [127:0]         wgt_sram_wdata_odd;
  logic [127:0]         wgt_sram_rdata_even;
  logic [127:0]         wgt_sram_rdata_odd;
  logic [9:0]           wbank_pairs;
  logic [1:0]           wbank_retire;
  logic                 pair_valid;
  logic                 pair_bank;
  logic [3:0]           pair_index;
  logic [255:0]         pair_data;

  // Scanner to scheduler
  logic [4:0]           window_fill;
  logic [4:0]           window_rows;
  logic [15:0]          row_busy;
  logic [15:0]          row_full;
  logic [1:0]           bank_busy;
  logic                 cand_word;
  logic [7:0]           cand_valid;
  logic                 cand_group;
  logic [2:0]           cand_blk;
  logic                 cand_bank;
  logic [255:0]         cand_act;
  logic                 cand_wave_end;

  // Issue register (P)
  logic [LANES-1:0]     iss_valid;
  logic [4*LANES-1:0]   iss_row;
  logic [3*LANES-1:0]   iss_blk;
  logic [LANES-1:0]     iss_bank;
  logic [32*LANES-1:0]  iss_act;
  logic                 iss_wave_end;

  // Drain and results
  logic                 drain_done;
  logic                 drain_start;
  logic                 store_space;
  logic                 drain_valid;
  logic [3:0]           drain_row;
  logic [1:0]           drain_pair;
  logic [3:0][63:0]     south_drain_data;
  logic [3:0][63:0]     north_drain_data;
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic                 stall;
  logic                 res_sram_ce;
  logic                 res_sram_we;
  logic [7:0]           res_sram_addr;
  logic [63:0]          res_sram_wdata_low;
  logic [63:0]          res_sram_wdata_high;
  logic [63:0]          res_sram_rdata_low;
  logic [63:0]          res_sram_rdata_high;

  // Errors
  logic                 act_tlast_error;
  logic                 wgt_tlast_error;
  logic                 cmd_rsvd_error;
  logic                 no_weights_error;

  // Clock domain crossing
  logic [2:0]           ctrl;
  logic                 req;
  logic [2:0]           index;
  logic                 ack;
  logic                 busy_reset;
  logic [31:0]          hold;

  logic                 south_tile_rst_n;
  logic [LANES-1:0]     south_iss_valid;
  logic [4*LANES-1:0]   south_iss_row;
  logic [3*LANES-1:0]   south_iss_blk;
  logic [LANES-1:0]     south_iss_bank;
  logic [32*LANES-1:0]  south_iss_act;
  logic [3:0]           south_wld_valid;
  logic [3:0]           south_wld_bank;
  logic [3:0][3:0]      south_wld_pair;
  logic [3:0][31:0]     south_wld_data;
  logic [3:0]           south_drn_valid;
  logic [3:0][3:0]      south_drn_row;
  logic [3:0][63:0]     south_drn_data;

  logic                 north_tile_rst_n;
  logic [LANES-1:0]     north_iss_valid;
  logic [4*LANES-1:0]   north_iss_row;
  logic [3*LANES-1:0]   north_iss_blk;
  logic [LANES-1:0]     north_iss_bank;
  logic [32*LANES-1:0]  north_iss_act;
  logic [3:0]           north_wld_valid;
  logic [3:0]           north_wld_bank;
  logic [3:0][3:0]      north_wld_pair;
  logic [3:0][31:0]     north_wld_data;
  logic [3:0]           north_drn_valid;
  logic [3:0][3:0]      north_drn_row;
  logic [3:0][63:0]     north_drn_data;

  // RESETS
  // Both synchronizers assert at once and release on the second edge of their own clock
  smu_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  smu_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_pclk_n)
  );

  assign rst = ~rst_clk_n;
  assign prst = ~rst_pclk_n;

  // PORT HANDSHAKES
  // The asynchronously asserted reset masks the registered handshake outputs,
  // so no transfer completes on the edge that a reset arrives at.
  assign act_tready = act_tready_reg & rst_clk_n;
  assign wgt_tready = wgt_tready_reg & rst_clk_n;
  assign cmd_ready = cmd_ready_reg & rst_clk_n;
  assign res_tvalid = res_tvalid_reg & rst_clk_n;
  assign pready = pready_reg & rst_pclk_n;

  // COMMANDS
  smu_cmd u_cmd (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready_reg  (cmd_ready_reg),
    .act_cmd_valid  (act_cmd_valid),
    .act_cmd_steps  (act_cmd_steps),
    .act_cmd_take   (act_cmd_take),
    .wgt_cmd_valid  (wgt_cmd_valid),
    .wgt_cmd_seq    (wgt_cmd_seq),
    .wgt_cmd_steps  (wgt_cmd_steps),
    .wgt_cmd_load   (wgt_cmd_load),
    .wgt_cmd_take   (wgt_cmd_take),
    .load_cmd_valid (load_cmd_valid),
    .load_cmd_seq   (load_cmd_seq),
    .load_cmd_steps (load_cmd_steps),
    .load_cmd_load  (load_cmd_load),
    .load_cmd_take  (load_cmd_take),
    .tag_cmd_tag    (tag_cmd_tag),
    .tag_cmd_take   (tag_cmd_take),
    .wave_returned  (wave_returned),
    .busy           (busy),
    .waves_pending  (waves_pending),
    .rsvd_error     (cmd_rsvd_error)
  );

  // ACTIVATIONS
  smu_act_wr u_act_wr (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .act_tdata       (act_tdata),
    .act_tvalid      (act_tvalid),
    .act_tlast       (act_tlast),
    .act_tready_reg  (act_tready_reg),
    .act_cmd_valid   (act_cmd_valid),
    .act_cmd_steps   (act_cmd_steps),
    .act_cmd_take    (act_cmd_take),
    .bank_full       (bank_full),
    .bank_last_step  (bank_last_step),
    .bank_zero       (bank_zero),
    .bank_release    (bank_release),
    .scan_rd_en      (scan_rd_en),
    .scan_rd_request (scan_rd_request),
    .scan_rd_bank    (scan_rd_bank),
    .scan_rd_addr    (scan_rd_addr),
    .scan_rd_data    (scan_rd_data),
    .sram_clock_enable (act_sram_clock_enable),
    .sram_ce         (act_sram_ce),
    .sram_we         (act_sram_we),
    .sram_addr       (act_sram_addr),
    .sram_wdata_low  (act_sram_wdata_low),
    .sram_wdata_high (act_sram_wdata_high),
    .sram_rdata      (act_sram_rdata),
    .tlast_error     (act_tlast_error)
  );

  smu_sram_256x128 u_act_sram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (act_sram_clock_enable[0]),
    .ce           (act_sram_ce[0]),
    .we    (act_sram_we[0]),
    .addr  (act_sram_addr[7:0]),
    .wdata (act_sram_wdata_low),
    .rdata (act_sram_rdata[0])
  );

  smu_sram_256x128 u_act_sram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (act_sram_clock_enable[1]),
    .ce           (act_sram_ce[1]),
    .we    (act_sram_we[1]),
    .addr  (act_sram_addr[15:8]),
    .wdata (act_sram_wdata_high),
    .rdata (act_sram_rdata[1])
  );

  smu_sram_256x128 u_act_sram_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (act_sram_clock_enable[2]),
    .ce           (act_sram_ce[2]),
    .we    (act_sram_we[2]),
    .addr  (act_sram_addr[23:16]),
    .wdata (act_sram_wdata_low),
    .rdata (act_sram_rdata[2])
  );

  smu_sram_256x128 u_act_sram_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (act_sram_clock_enable[3]),
    .ce           (act_sram_ce[3]),
    .we    (act_sram_we[3]),
    .addr  (act_sram_addr[31:24]),
    .wdata (act_sram_wdata_high),
    .rdata (act_sram_rdata[3])
  );

  // WEIGHTS
  smu_wgt_wr u_wgt_wr (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .wgt_tdata      (wgt_tdata),
    .wgt_tvalid     (wgt_tvalid),
    .wgt_tlast      (wgt_tlast),
    .wgt_tready_reg (wgt_tready_reg),
    .wgt_cmd_valid  (wgt_cmd_valid),
    .wgt_cmd_seq    (wgt_cmd_seq),
    .wgt_cmd_steps  (wgt_cmd_steps),
    .wgt_cmd_load   (wgt_cmd_load),
    .wgt_cmd_take   (wgt_cmd_take),
    .load_seq       (load_seq),
    .load_addr      (load_addr),
    .load_behind    (load_behind),
    .write_en       (wgt_write_en),
    .write_addr     (wgt_write_addr),
    .write_even     (wgt_write_even),
    .write_odd      (wgt_write_odd),
    .write_count    (wgt_write_count),
    .tlast_error    (wgt_tlast_error)
  );

  smu_loader u_loader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .load_cmd_valid   (load_cmd_valid),
    .load_cmd_seq     (load_cmd_seq),
    .load_cmd_steps   (load_cmd_steps),
    .load_cmd_load    (load_cmd_load),
    .load_cmd_take    (load_cmd_take),
    .write_en         (wgt_write_en),
    .write_addr       (wgt_write_addr),
    .write_even       (wgt_write_even),
    .write_odd        (wgt_write_odd),
    .write_count      (wgt_write_count),
    .load_seq         (load_seq),
    .load_addr        (load_addr),
    .load_behind      (load_behind),
    .sram_ce          (wgt_sram_ce),
    .sram_we          (wgt_sram_we),
    .sram_addr        (wgt_sram_addr),
    .sram_wdata_even  (wgt_sram_wdata_even),
    .sram_wdata_odd   (wgt_sram_wdata_odd),
    .sram_rdata_even  (wgt_sram_rdata_even),
    .sram_rdata_odd   (wgt_sram_rdata_odd),
    .wbank_pairs      (wbank_pairs),
    .wbank_retire     (wbank_retire),
    .pair_valid       (pair_valid),
    .pair_bank        (pair_bank),
    .pair_index       (pair_index),
    .pair_data        (pair_data),
    .no_weights_error (no_weights_error)
  );

  smu_sram_256x128 u_wgt_sram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (wgt_sram_ce),
    .ce           (wgt_sram_ce),
    .we    (wgt_sram_we),
    .addr  (wgt_sram_addr),
    .wdata (wgt_sram_wdata_even),
    .rdata (wgt_sram_rdata_even)
  );

  smu_sram_256x128 u_wgt_sram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (wgt_sram_ce),
    .ce           (wgt_sram_ce),
    .we    (wgt_sram_we),
    .addr  (wgt_sram_addr),
    .wdata (wgt_sram_wdata_odd),
    .rdata (wgt_sram_rdata_odd)
  );

  // SCANNER AND SCHEDULER
  smu_scan u_scan (
    .clk            (clk),
    .rst            (rst),
    .bank_full      (bank_full),
    .bank_last_step (bank_last_step),
    .bank_zero      (bank_zero),
    .bank_release   (bank_release),
    .scan_rd_en     (scan_rd_en),
    .scan_rd_request (scan_rd_request),
    .scan_rd_bank   (scan_rd_bank),
    .scan_rd_addr   (scan_rd_addr),
    .scan_rd_data   (scan_rd_data),
    .wbank_pairs    (wbank_pairs),
    .wbank_retire   (wbank_retire),
    .drain_done     (drain_done),
    .window_fill    (window_fill),
    .window_rows    (window_rows),
    .row_busy       (row_busy),
    .row_full       (row_full),
    .bank_busy      (bank_busy),
    .cand_word      (cand_word),
    .cand_valid     (cand_valid),
    .cand_group     (cand_group),
    .cand_blk       (cand_blk),
    .cand_bank      (cand_bank),
    .cand_act       (cand_act),
    .cand_wave_end  (cand_wave_end)
  );

  smu_sched u_sched (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cand_word     (cand_word),
    .cand_valid    (cand_valid),
    .cand_group    (cand_group),
    .cand_blk      (cand_blk),
    .cand_bank     (cand_bank),
    .cand_act      (cand_act),
    .cand_wave_end (cand_wave_end),
    .window_fill   (window_fill),
    .window_rows   (window_rows),
    .row_busy      (row_busy),
    .row_full      (row_full),
    .bank_busy     (bank_busy),
    .iss_valid     (iss_valid),
    .iss_row       (iss_row),
    .iss_blk       (iss_blk),
    .iss_bank      (iss_bank),
    .iss_act       (iss_act),
    .iss_wave_end  (iss_wave_end)
  );

  // FEEDERS
  smu_feed #(
    .ROW (0)
  ) u_feed_south (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .iss_valid      (iss_valid),
    .iss_row        (iss_row),
    .iss_blk        (iss_blk),
    .iss_bank       (iss_bank),
    .iss_act        (iss_act),
    .pair_valid     (pair_valid),
    .pair_bank      (pair_bank),
    .pair_index     (pair_index),
    .pair_data      ({pair_data[191:128], pair_data[63:0]}),
    .drain_valid    (drain_valid),
    .drain_row      (drain_row),
    .drain_pair     (drain_pair),
    .tile_rst_n     (south_tile_rst_n),
    .tile_iss_valid (south_iss_valid),
    .tile_iss_row   (south_iss_row),
    .tile_iss_blk   (south_iss_blk),
    .tile_iss_bank  (south_iss_bank),
    .tile_iss_act   (south_iss_act),
    .tile_wld_valid (south_wld_valid),
    .tile_wld_bank  (south_wld_bank),
    .tile_wld_pair  (south_wld_pair),
    .tile_wld_data  (south_wld_data),
    .tile_drn_valid (south_drn_valid),
    .tile_drn_row   (south_drn_row),
    .tile_drn_data  (south_drn_data),
    .drain_data     (south_drain_data)
  );

  smu_feed #(
    .ROW (1)
  ) u_feed_north (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .iss_valid      (iss_valid),
    .iss_row        (iss_row),
    .iss_blk        (iss_blk),
    .iss_bank       (iss_bank),
    .iss_act        (iss_act),
    .pair_valid     (pair_valid),
    .pair_bank      (pair_bank),
    .pair_index     (pair_index),
    .pair_data      ({pair_data[255:192], pair_data[127:64]}),
    .drain_valid    (drain_valid),
    .drain_row      (drain_row),
    .drain_pair     (drain_pair),
    .tile_rst_n     (north_tile_rst_n),
    .tile_iss_valid (north_iss_valid),
    .tile_iss_row   (north_iss_row),
    .tile_iss_blk   (north_iss_blk),
    .tile_iss_bank  (north_iss_bank),
    .tile_iss_act   (north_iss_act),
    .tile_wld_valid (north_wld_valid),
    .tile_wld_bank  (north_wld_bank),
    .tile_wld_pair  (north_wld_pair),
    .tile_wld_data  (north_wld_data),
    .tile_drn_valid (north_drn_valid),
    .tile_drn_row   (north_drn_row),
    .tile_drn_data  (north_drn_data),
    .drain_data     (north_drain_data)
  );

  // TILES
  // Tiles 0 to 3 form the south row and tiles 4 to 7 the mirrored north row.
  smu_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (south_tile_rst_n),
    .iss_valid (south_iss_valid),
    .iss_row   (south_iss_row),
    .iss_blk   (south_iss_blk),
    .iss_bank  (south_iss_bank),
    .iss_act   (south_iss_act),
    .wld_valid (south_wld_valid[0]),
    .wld_bank  (south_wld_bank[0]),
    .wld_pair  (south_wld_pair[0]),
    .wld_data  (south_wld_data[0]),
    .drn_valid (south_drn_valid[0]),
    .drn_row   (south_drn_row[0]),
    .drn_data  (south_drn_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  smu_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (south_tile_rst_n),
    .iss_valid (south_iss_valid),
    .iss_row   (south_iss_row),
    .iss_blk   (south_iss_blk),
    .iss_bank  (south_iss_bank),
    .iss_act   (south_iss_act),
    .wld_valid (south_wld_valid[1]),
    .wld_bank  (south_wld_bank[1]),
    .wld_pair  (south_wld_pair[1]),
    .wld_data  (south_wld_data[1]),
    .drn_valid (south_drn_valid[1]),
    .drn_row   (south_drn_row[1]),
    .drn_data  (south_drn_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  smu_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (south_tile_rst_n),
    .iss_valid (south_iss_valid),
    .iss_row   (south_iss_row),
    .iss_blk   (south_iss_blk),
    .iss_bank  (south_iss_bank),
    .iss_act   (south_iss_act),
    .wld_valid (south_wld_valid[2]),
    .wld_bank  (south_wld_bank[2]),
    .wld_pair  (south_wld_pair[2]),
    .wld_data  (south_wld_data[2]),
    .drn_valid (south_drn_valid[2]),
    .drn_row   (south_drn_row[2]),
    .drn_data  (south_drn_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  smu_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (south_tile_rst_n),
    .iss_valid (south_iss_valid),
    .iss_row   (south_iss_row),
    .iss_blk   (south_iss_blk),
    .iss_bank  (south_iss_bank),
    .iss_act   (south_iss_act),
    .wld_valid (south_wld_valid[3]),
    .wld_bank  (south_wld_bank[3]),
    .wld_pair  (south_wld_pair[3]),
    .wld_data  (south_wld_data[3]),
    .drn_valid (south_drn_valid[3]),
    .drn_row   (south_drn_row[3]),
    .drn_data  (south_drn_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  smu_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (north_tile_rst_n),
    .iss_valid (north_iss_valid),
    .iss_row   (north_iss_row),
    .iss_blk   (north_iss_blk),
    .iss_bank  (north_iss_bank),
    .iss_act   (north_iss_act),
    .wld_valid (north_wld_valid[0]),
    .wld_bank  (north_wld_bank[0]),
    .wld_pair  (north_wld_pair[0]),
    .wld_data  (north_wld_data[0]),
    .drn_valid (north_drn_valid[0]),
    .drn_row   (north_drn_row[0]),
    .drn_data  (north_drn_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  smu_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (north_tile_rst_n),
    .iss_valid (north_iss_valid),
    .iss_row   (north_iss_row),
    .iss_blk   (north_iss_blk),
    .iss_bank  (north_iss_bank),
    .iss_act   (north_iss_act),
    .wld_valid (north_wld_valid[1]),
    .wld_bank  (north_wld_bank[1]),
    .wld_pair  (north_wld_pair[1]),
    .wld_data  (north_wld_data[1]),
    .drn_valid (north_drn_valid[1]),
    .drn_row   (north_drn_row[1]),
    .drn_data  (north_drn_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  smu_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (north_tile_rst_n),
    .iss_valid (north_iss_valid),
    .iss_row   (north_iss_row),
    .iss_blk   (north_iss_blk),
    .iss_bank  (north_iss_bank),
    .iss_act   (north_iss_act),
    .wld_valid (north_wld_valid[2]),
    .wld_bank  (north_wld_bank[2]),
    .wld_pair  (north_wld_pair[2]),
    .wld_data  (north_wld_data[2]),
    .drn_valid (north_drn_valid[2]),
    .drn_row   (north_drn_row[2]),
    .drn_data  (north_drn_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  smu_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (north_tile_rst_n),
    .iss_valid (north_iss_valid),
    .iss_row   (north_iss_row),
    .iss_blk   (north_iss_blk),
    .iss_bank  (north_iss_bank),
    .iss_act   (north_iss_act),
    .wld_valid (north_wld_valid[3]),
    .wld_bank  (north_wld_bank[3]),
    .wld_pair  (north_wld_pair[3]),
    .wld_data  (north_wld_data[3]),
    .drn_valid (north_drn_valid[3]),
    .drn_row   (north_drn_row[3]),
    .drn_data  (north_drn_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // DRAIN AND RESULTS
  smu_drain u_drain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .iss_wave_end (iss_wave_end),
    .drain_done   (drain_done),
    .store_space  (store_space),
    .drain_start  (drain_start),
    .drain_valid  (drain_valid),
    .drain_row    (drain_row),
    .drain_pair   (drain_pair),
    .south_data   (south_drain_data),
    .north_data   (north_drain_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data)
  );

  smu_res u_res (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .drain_start     (drain_start),
    .store_space     (store_space),
    .sram_ce         (res_sram_ce),
    .sram_we         (res_sram_we),
    .sram_addr       (res_sram_addr),
    .sram_wdata_low  (res_sram_wdata_low),
    .sram_wdata_high (res_sram_wdata_high),
    .sram_rdata_low  (res_sram_rdata_low),
    .sram_rdata_high (res_sram_rdata_high),
    .res_tdata       (res_tdata),
    .res_tvalid_reg  (res_tvalid_reg),
    .res_tlast       (res_tlast),
    .res_tuser       (res_tuser),
    .res_tready      (res_tready),
    .tag_cmd_tag     (tag_cmd_tag),
    .tag_cmd_take    (tag_cmd_take),
    .wave_returned   (wave_returned),
    .stall           (stall)
  );

  smu_sram_256x64 u_res_sram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (res_sram_ce),
    .ce           (res_sram_ce),
    .we    (res_sram_we),
    .addr  (res_sram_addr),
    .wdata (res_sram_wdata_low),
    .rdata (res_sram_rdata_low)
  );

  smu_sram_256x64 u_res_sram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (res_sram_ce),
    .ce           (res_sram_ce),
    .we    (res_sram_we),
    .addr  (res_sram_addr),
    .wdata (res_sram_wdata_high),
    .rdata (res_sram_rdata_high)
  );

  // REGISTERS
  smu_csr u_csr (
    .clk              (clk),
    .rst              (rst),
    .busy             (busy),
    .waves_pending    (waves_pending),
    .stall            (stall),
    .iss_valid        (iss_valid),
    .wave_returned    (wave_returned),
    .act_tlast_error  (act_tlast_error),
    .wgt_tlast_error  (wgt_tlast_error),
    .cmd_rsvd_error   (cmd_rsvd_error),
    .no_weights_error (no_weights_error),
    .ctrl_async       (ctrl),
    .req_async        (req),
    .index_async      (index),
    .ack              (ack),
    .busy_reset       (busy_reset),
    .hold             (hold)
  );

  smu_apb u_apb (
    .pclk             (pclk),
    .prst             (prst),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready_reg       (pready_reg),
    .pslverr          (pslverr),
    .ctrl             (ctrl),
    .req              (req),
    .index            (index),
    .ack_async        (ack),
    .busy_reset_async (busy_reset),
    .hold             (hold)
  );

  // SCAN
  // The tile chains pass straight through. The top's own chains are
  // stitched after placement.
  assign scan_out[CHAINS-1:16] = '0;

  // CHECKS
  // A block issued at P in cycle p reads its weights in p+3. The first pair
  // of a bank's next step is read in l and lands at the end of l+4, and it
  // leaves the loader's pair register in l+2. So no block of that bank may be
  // picked at P in l+2, which the issue register shows in l+3.
  logic [1:0] step_load;
  logic [1:0] bank_issue;

  assign step_load[0] = pair_valid & ~pair_bank & (pair_index == '0);
  assign step_load[1] = pair_valid & pair_bank & (pair_index == '0);
  assign bank_issue[0] = |(iss_valid & ~iss_bank);
  assign bank_issue[1] = |(iss_valid & iss_bank);

  // Written out per bank, because the simulator shares the state of a
  // concurrent assertion between the copies of a generate loop
  assert property (@(posedge clk) disable iff (rst !== 1'b0) step_load[0] |=> !bank_issue[0])
    else $error("weight bank 0 reloaded under a block still to read it");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) step_load[1] |=> !bank_issue[1])
    else $error("weight bank 1 reloaded under a block still to read it");

  // Every issued block finds both of its pairs loaded in its bank
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (iss_valid[lane]) begin
          assert (wbank_pairs[5*iss_bank[lane] +: 5] >= 5'(2 * iss_blk[3*lane +: 3] + 2))
            else $error("lane %0d issued block %0d before its weights were loaded", lane, iss_blk[3*lane +: 3]);
        end
      end
    end
  end

endmodule
