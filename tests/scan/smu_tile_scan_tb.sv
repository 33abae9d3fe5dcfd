`timescale 1ns / 1ps

module smu_tile_scan_tb;

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  wire [1:0] scan_out;
  wire [63:0] drn_data;
  wire done;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode: scan_en and test_mode high, reset released, functional inputs idle
  smu_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .iss_valid ('0),
    .iss_row   ('0),
    .iss_blk   ('0),
    .iss_bank  ('0),
    .iss_act   ('0),
    .wld_valid (1'b0),
    .wld_bank  (1'b0),
    .wld_pair  ('0),
    .wld_data  ('0),
    .drn_valid (1'b0),
    .drn_row   ('0),
    .drn_data  (drn_data)
  );

  scan_shift_check #(.CHAINS(2)) u_check (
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
