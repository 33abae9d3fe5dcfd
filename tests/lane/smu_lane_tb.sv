// Lane arithmetic against the signed four-term dot product, with every byte pair in every term.
module smu_lane_tb;

  logic              clk = 1'b0;
  logic              reset = 1'b1;
  logic              issue_valid = 1'b0;
  logic [3:0]        issue_row = '0;
  logic [31:0]       activations = '0;
  logic [63:0]       weights = '0;
  logic              sum_valid;
  logic [3:0]        sum_row;
  logic [1:0][17:0]  sums;
  logic [1:0][17:0]  expected [$];
  logic [3:0]        expected_row [$];
  int                issued = 0;
  int                checked = 0;
  int                errors = 0;
  int                constant_errors = 0;

  smu_lane u_lane (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .issue_valid (issue_valid),
    .issue_row   (issue_row),
    .activations (activations),
    .weights     (weights),
    .sum_valid   (sum_valid),
    .sum_row     (sum_row),
    .sums        (sums)
  );

  always #5 clk = ~clk;

  // REFERENCE
  function automatic logic [17:0] dot(input logic [31:0] act, input logic [63:0] wgt, input int column);
    int total = 0;
    for (int term = 0; term < 4; term++) begin
      total += $signed(act[8*term +: 8]) * $signed(wgt[16*term + 8*column +: 8]);
    end
    return 18'(total);
  endfunction

  task automatic issue(input logic [31:0] act, input logic [63:0] wgt, input logic valid);
    activations <= act;
    weights <= wgt;
    issue_valid <= valid;
    issue_row <= 4'($urandom);
    @(posedge clk);
    if (valid) begin
      expected.push_back({dot(act, wgt, 1), dot(act, wgt, 0)});
      expected_row.push_back(issue_row);
      issued++;
    end
  endtask

  // CHECKS
  // Sums leave two cycles after their issue, in order
  always @(posedge clk) begin
    if (!reset && sum_valid) begin
      logic [1:0][17:0] want;
      logic [3:0]       want_row;
      want = expected.pop_front();
      want_row = expected_row.pop_front();
      checked++;
      if (sums !== want || sum_row !== want_row) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR sums %h %h row %0d, expected %h %h row %0d", sums[1], sums[0], sum_row,
            want[1], want[0], want_row);
        end
      end
    end
  end

  // The register leaves out the carry-save bits that are constant for every input
  always @(negedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (u_lane.reduced_sum[column][17] !== 1'b1 || u_lane.reduced_carry[column][1:0] !== 2'b00) begin
        constant_errors++;
      end
    end
  end

  // STIMULUS
  initial begin
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // Every byte pair in every term and column, the other bytes random
    for (int term = 0; term < 4; term++) begin
      for (int pair = 0; pair < 65536; pair++) begin
        logic [31:0] act;
        logic [63:0] wgt;
        act = $urandom;
        wgt = {$urandom, $urandom};
        act[8*term +: 8] = pair[7:0];
        wgt[16*term + 8*(pair % 2) +: 8] = pair[15:8];
        issue(act, wgt, 1'b1);
      end
    end

    // Extremes in all four terms
    issue({4{8'h80}}, {8{8'h80}}, 1'b1);
    issue({4{8'h80}}, {8{8'h7F}}, 1'b1);
    issue({4{8'h7F}}, {8{8'h80}}, 1'b1);
    issue({4{8'hFF}}, {8{8'hFF}}, 1'b1);
    issue('0, '0, 1'b1);

    // Random blocks with gaps
    for (int block = 0; block < 100000; block++) begin
      issue($urandom, {$urandom, $urandom}, ($urandom % 4) != 0);
    end

    issue('0, '0, 1'b0);
    repeat (4) @(posedge clk);
    if (expected.size() != 0 || checked != issued || issued < 262149 || errors != 0 || constant_errors != 0) begin
      $display("LANE SIM FAIL: %0d of %0d checked, %0d wrong, %0d left, %0d constant bits wrong",
        checked, issued, errors, expected.size(), constant_errors);
    end else begin
      $display("LANE SIM PASS: %0d blocks checked", checked);
    end
    $finish;
  end

endmodule
