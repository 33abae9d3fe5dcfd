// Reset synchronizer: asserts at once, releases on the second clock edge.
module smu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_1_n;
  logic stage_2_n;

  // These two flops have an asynchronous reset, so they stay off the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1_n <= 1'b0;
      stage_2_n <= 1'b0;
    end else begin
      stage_1_n <= 1'b1;
      stage_2_n <= stage_1_n;
    end
  end

  // Scan tests drive the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage_2_n;

endmodule
