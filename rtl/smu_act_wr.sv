// Activation stream writer, activation buffer access and per-word all-zero bits.
module smu_act_wr (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Activation stream
  input  logic [255:0]        act_tdata,
  input  logic                act_tvalid,
  input  logic                act_tlast,
  output logic                act_tready_reg,

  // Command queue
  input  logic                act_cmd_valid,
  input  logic [3:0]          act_cmd_steps,
  output logic                act_cmd_take,

  // Scanner
  output logic [1:0]          bank_full,
  output logic [7:0]          bank_last_step,
  output logic [511:0]        bank_zero,
  input  logic [1:0]          bank_release,
  input  logic                scan_rd_en,
  input  logic                scan_rd_request,
  input  logic                scan_rd_bank,
  input  logic [7:0]          scan_rd_addr,
  output logic [255:0]        scan_rd_data,

  // Activation buffer, bank k is macros 2k (low half) and 2k+1 (high half)
  output logic [3:0]          sram_clock_enable,
  output logic [3:0]          sram_ce,
  output logic [3:0]          sram_we,
  output logic [31:0]         sram_addr,
  output logic [127:0]        sram_wdata_low,
  output logic [127:0]        sram_wdata_high,
  input  logic [3:0][127:0]   sram_rdata,

  // Errors
  output logic                tlast_error
);

  logic         accept;
  logic         wave_open;
  logic         wave_start;
  logic         wave_bank;
  logic [3:0]   wave_steps;
  logic [7:0]   beat;
  logic         beat_is_last;
  logic         in_clk;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_last;
  logic         in_expect_last;
  logic [7:0]   in_addr;
  logic         in_bank;
  logic         word_zero;
  logic [7:0]   read_bank;
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;

  // STREAM SIDE
  // Every decision is made on registered state, so act_tvalid reaches only
  // the beat counter and the ready register, through two gates at most.
  assign accept = act_tvalid & act_tready_reg;
  assign wave_start = ~wave_open & act_cmd_valid & ~bank_full[wave_bank];
  assign act_cmd_take = wave_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      wave_open <= 1'b0;
      wave_bank <= 1'b0;
      wave_steps <= '0;
      beat <= '0;
      beat_is_last <= 1'b0;
      act_tready_reg <= 1'b0;
    end else begin
      if (wave_start) begin
        wave_open <= 1'b1;
        wave_steps <= act_cmd_steps;
        beat <= '0;
        beat_is_last <= 1'b0;
      end else if (accept) begin
        beat <= beat + 8'd1;
        beat_is_last <= beat == {wave_steps, 4'd14};
        if (beat_is_last) begin
          wave_open <= 1'b0;
          wave_bank <= ~wave_bank;
        end
      end
      act_tready_reg <= wave_start | (wave_open & ~(accept & beat_is_last));
    end
  end

  // The step count of a bank stays put while the bank fills and while it is scanned
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_last_step <= '0;
    end else if (wave_start & wave_bank) begin
      bank_last_step[7:4] <= act_cmd_steps;
    end else if (wave_start) begin
      bank_last_step[3:0] <= act_cmd_steps;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  smu_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (act_tready_reg | rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= act_tdata;
    in_last <= act_tlast;
    in_expect_last <= beat_is_last;
    in_addr <= beat;
    in_bank <= wave_bank;
  end

  // WRITE STAGE
  assign word_zero = ~|in_data;

  // Zero bits in groups of 16 words, each behind a clock gate that opens only
  // for a write into the group or for reset
  for (genvar group = 0; group < 32; group++) begin : g_zero
    logic        group_write;
    logic        group_clk;
    logic [15:0] group_q;

    assign group_write = in_valid & ({in_bank, in_addr[7:4]} == 5'(group));

    smu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write | rst),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_q <= '0;
      end else if (group_write) begin
        group_q[in_addr[3:0]] <= word_zero;
      end
    end

    assign bank_zero[16*group +: 16] = group_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_error <= 1'b0;
    end else begin
      tlast_error <= in_valid & (in_last != in_expect_last);
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_full[bank] <= 1'b0;
      end else if (bank_release[bank]) begin
        bank_full[bank] <= 1'b0;
      end else if (in_valid & in_expect_last & (in_bank == bank)) begin
        bank_full[bank] <= 1'b1;
      end
    end
  end

  // BUFFER ACCESS
  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    assign bank_write[bank] = in_valid & (in_bank == bank);
    assign bank_read[bank] = scan_rd_en & (scan_rd_bank == bank);

    // The macros' clock gates take the scanner's early request, because the
    // read decision itself follows the read data of the gated macros.
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign sram_clock_enable[2*bank+half] = bank_write[bank] | (scan_rd_request & (scan_rd_bank == bank));
      assign sram_ce[2*bank+half] = bank_write[bank] | bank_read[bank];
      assign sram_we[2*bank+half] = bank_write[bank];
      assign sram_addr[8*(2*bank+half) +: 8] = bank_write[bank] ? in_addr : scan_rd_addr;
    end
  end

  assign sram_wdata_low = in_data[127:0];
  assign sram_wdata_high = in_data[255:128];

  // Read data goes on to zero detect and the scanner's next read decision in
  // the same cycle. The bank select is therefore kept in one register per
  // block, so that it arrives with the SRAM data and not behind a buffer tree.
  always_ff @(posedge clk) begin
    read_bank <= {8{scan_rd_bank}};
  end

  for (genvar block = 0; block < 8; block++) begin : g_read
    localparam int HALF = block / 4;
    localparam int LOW = 32 * (block % 4);

    assign scan_rd_data[32*block +: 32] = read_bank[block] ? sram_rdata[2 + HALF][LOW +: 32] : sram_rdata[HALF][LOW +: 32];
  end

  // CHECKS
  // Every write lands in its zero bit, so that no group's gate stays shut on one
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid |=> bank_zero[$past({in_bank, in_addr})] == $past(word_zero))
    else $error("zero bit of word %0d of bank %0d not written", $past(in_addr), $past(in_bank));

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(bank_write[bank] && bank_read[bank]))
          else $error("activation bank %0d read and written in one cycle", bank);
        assert (!(bank_write[bank] && bank_full[bank]))
          else $error("activation bank %0d written while full", bank);
      end
      assert ((sram_ce & ~sram_clock_enable) == '0)
        else $error("activation macro enabled behind a closed clock gate");
    end
  end

endmodule
