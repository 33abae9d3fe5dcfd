`timescale 1ns / 1ps

module smu_top_scan_tb;

  localparam realtime PERIOD = 10.0;

  // Both clocks run at the shift period, in phase
  logic clk = 1'b0;
  logic [18:0] scan_in;
  wire [18:0] scan_out;
  wire done;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode: scan_en and test_mode high, both resets released, functional inputs idle
  smu_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .act_tdata  ('0),
    .act_tvalid (1'b0),
    .act_tlast  (1'b0),
    .act_tready (),
    .wgt_tdata  ('0),
    .wgt_tvalid (1'b0),
    .wgt_tlast  (1'b0),
    .wgt_tready (),
    .res_tdata  (),
    .res_tvalid (),
    .res_tlast  (),
    .res_tuser  (),
    .res_tready (1'b0),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_data   ('0),
    .pclk       (clk),
    .presetn    (1'b1),
    .paddr      ('0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     ('0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.CHAINS(19)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
