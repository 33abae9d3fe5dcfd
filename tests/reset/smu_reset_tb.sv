`timescale 1ns / 1ps

module smu_reset_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;
  localparam logic [11:0] ADDR_WAVES = 12'h018;
  localparam logic [11:0] ADDR_STALLS = 12'h01C;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PERIOD * 0.29);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // DUT PORTS
  logic [255:0] act_tdata = '0;
  logic act_tvalid = 1'b0;
  logic act_tlast = 1'b0;
  wire act_tready;
  logic [127:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 1'b0;
  wire wgt_tready;
  wire [127:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  wire [7:0] res_tuser;
  logic res_tready = 1'b1;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = '0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  smu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_tdata  (act_tdata),
    .act_tvalid (act_tvalid),
    .act_tlast  (act_tlast),
    .act_tready (act_tready),
    .wgt_tdata  (wgt_tdata),
    .wgt_tvalid (wgt_tvalid),
    .wgt_tlast  (wgt_tlast),
    .wgt_tready (wgt_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .res_tready (res_tready),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REPORTING
  int errors = 0;
  int checks = 0;

  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      errors++;
      $error("reset simulation: %s", message);
    end
  endfunction

  // UNKNOWN CONTROL OUTPUTS
  // Watched on every edge of its own clock once that clock's reset has been released
  bit clk_released = 1'b0;
  bit pclk_released = 1'b0;
  int clk_edges = 0;
  int unknown_reports = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_released && unknown_reports < 10 &&
        $isunknown({act_tready, wgt_tready, cmd_ready, res_tvalid, res_tlast, res_tuser, scan_out})) begin
      unknown_reports++;
      check(1'b0, $sformatf("unknown clk output at %0t: act_tready %b wgt_tready %b cmd_ready %b res_tvalid %b res_tlast %b res_tuser %b scan_out %b",
                            $realtime, act_tready, wgt_tready, cmd_ready, res_tvalid, res_tlast, res_tuser, scan_out));
    end
  end

  always @(posedge pclk) begin
    if (pclk_released && unknown_reports < 10 && $isunknown({pready, pslverr})) begin
      unknown_reports++;
      check(1'b0, $sformatf("unknown APB output at %0t: pready %b pslverr %b", $realtime, pready, pslverr));
    end
  end

  // A hang never passes
  always @(posedge clk) begin
    if (clk_edges > WATCHDOG_CYCLES) begin
      check(1'b0, $sformatf("no end after %0d clk cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // TEST DATA
  // Odd rows are zero in every wave, so their accumulators only ever see the reset and the drain
  function automatic logic [7:0] activation(int wave, int row, int k);
    if (row % 2 == 1)
      return 8'h00;
    return 8'((37 * row + 11 * k + 53 * wave + 5) % 256);
  endfunction

  function automatic logic [7:0] weight(int k, int column);
    return 8'((29 * k + 67 * column + 13) % 256 - 128);
  endfunction

  function automatic logic [255:0] activation_beat(int wave, int beat);
    int block = beat / 2;
    int group = beat % 2;
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 4; j++)
        data[32 * i + 8 * j +: 8] = activation(wave, 8 * group + i, 4 * block + j);
    return data;
  endfunction

  function automatic logic [127:0] weight_beat(int k);
    logic [127:0] data;
    for (int column = 0; column < 16; column++)
      data[8 * column +: 8] = weight(k, column);
    return data;
  endfunction

  function automatic logic [31:0] expected_result(int wave, int row, int column);
    logic [31:0] sum = '0;
    for (int k = 0; k < 32; k++)
      sum += 32'($signed(activation(wave, row, k))) * 32'($signed(weight(k, column)));
    return sum;
  endfunction

  function automatic int nonzero_blocks(int wave);
    int count = 0;
    for (int row = 0; row < 16; row++)
      for (int block = 0; block < 8; block++)
        if ({activation(wave, row, 4 * block), activation(wave, row, 4 * block + 1),
             activation(wave, row, 4 * block + 2), activation(wave, row, 4 * block + 3)} != '0)
          count++;
    return count;
  endfunction

  // STREAM SOURCES
  // A transfer completes at the edge where valid and ready are both 1
  task automatic send_command(logic [63:0] command);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_data <= command;
    do @(posedge clk); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
  endtask

  task automatic send_activations(int wave);
    for (int beat = 0; beat < 16; beat++) begin
      act_tvalid <= 1'b1;
      act_tdata <= activation_beat(wave, beat);
      act_tlast <= beat == 15;
      do @(posedge clk); while (act_tready !== 1'b1);
    end
    act_tvalid <= 1'b0;
    act_tlast <= 1'b0;
  endtask

  task automatic send_weights();
    for (int k = 0; k < 32; k++) begin
      wgt_tvalid <= 1'b1;
      wgt_tdata <= weight_beat(k);
      wgt_tlast <= k == 31;
      do @(posedge clk); while (wgt_tready !== 1'b1);
    end
    wgt_tvalid <= 1'b0;
    wgt_tlast <= 1'b0;
  endtask

  // RESULT SINK
  task automatic receive_wave(int wave, logic [7:0] tag, bit weighted);
    int beat = 0;
    while (beat < 64) begin
      @(posedge clk);
      if (res_tvalid === 1'b1) begin
        int row = beat / 4;
        logic [127:0] expected;
        for (int j = 0; j < 4; j++)
          expected[32 * j +: 32] = weighted ? expected_result(wave, row, 4 * (beat % 4) + j) : 32'h0;
        check(res_tdata === expected && res_tlast === (beat == 63) && res_tuser === tag,
              $sformatf("wave %0d beat %0d (row %0d): expected tuser %02h tlast %0b data %032h, seen tuser %02h tlast %b data %032h",
                        wave, beat, row, tag, beat == 63, expected, res_tuser, res_tlast, res_tdata));
        beat++;
      end
    end
  endtask

  task automatic run_wave(int wave, bit load, bit weighted, logic [7:0] tag);
    fork
      send_command({48'h0, tag, 3'b000, load, 4'h0});
      send_activations(wave);
      if (load)
        send_weights();
      receive_wave(wave, tag, weighted);
    join
  endtask

  // APB MASTER
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    int waited = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 20);
    check(pready === 1'b1, $sformatf("read of %03h did not complete", address));
    data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    check(!$isunknown(data) && error === 1'b0 && data === expected,
          $sformatf("%s: expected %08h, read %08h with pslverr %b", name, expected, data, error));
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("RESET SIM PASS: %0d checks", checks);
    else
      $display("RESET SIM FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  endtask

  // MAIN
  initial begin
    logic [31:0] id;
    bit error;
    logic [31:0] blocks;

    // Both resets low for several edges of each clock from an unknown start
    repeat (4) @(posedge pclk);
    #(PCLK_PERIOD * 0.4);
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    #(CLK_PERIOD * 0.35);
    rst_n = 1'b1;

    // Each synchronizer releases on the second edge of its clock
    repeat (3) @(posedge pclk);
    pclk_released = 1'b1;
    repeat (3) @(posedge clk);
    clk_released = 1'b1;

    // Registers after reset; the compute-reset flag clears 32 clk cycles after release
    repeat (8) @(posedge pclk);
    apb_read(ADDR_ID, id, error);
    check(!$isunknown(id) && error === 1'b0 && id[31:8] === 24'h534D01 && id[7:0] >= 3 && id[7:0] <= 6,
          $sformatf("ID: read %08h with pslverr %b", id, error));
    check_register(ADDR_CTRL, 32'h0, "CTRL after reset");
    check_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_register(ADDR_ERROR, 32'h0, "ERROR after reset");
    check_register(ADDR_CYCLES, 32'h0, "CYCLES after reset");
    check_register(ADDR_BLOCKS, 32'h0, "BLOCKS after reset");
    check_register(ADDR_WAVES, 32'h0, "WAVES after reset");
    check_register(ADDR_STALLS, 32'h0, "STALLS after reset");

    // One-step waves: without weights, which returns zeros, then loading, then on the resident set
    run_wave(0, 1'b0, 1'b0, 8'h3C);
    run_wave(1, 1'b1, 1'b1, 8'h5A);
    run_wave(2, 1'b0, 1'b1, 8'hA5);

    // Blocks of a step without weights may or may not be counted
    repeat (20) @(posedge clk);
    check_register(ADDR_STATUS, 32'h0, "STATUS after the waves");
    check_register(ADDR_ERROR, 32'h8, "ERROR after the waves");
    check_register(ADDR_WAVES, 32'd3, "WAVES after the waves");
    check_register(ADDR_STALLS, 32'h0, "STALLS after the waves");
    apb_read(ADDR_BLOCKS, blocks, error);
    check(!$isunknown(blocks) && error === 1'b0 && blocks >= nonzero_blocks(1) + nonzero_blocks(2) &&
          blocks <= nonzero_blocks(0) + nonzero_blocks(1) + nonzero_blocks(2),
          $sformatf("BLOCKS after the waves: read %0d with pslverr %b", blocks, error));
    finish_run();
  end

endmodule
