// One read-modify-write port of the accumulator file: row read and the add of both columns.
module smu_acc_port (
  input  logic [15:0][63:0] rows,
  input  logic [15:0]       select,      // one-hot row
  input  logic [1:0][17:0]  sums,        // signed, one per column
  output logic [63:0]       read_data,
  output logic [63:0]       result
);

  // ROW READ
  always_comb begin
    read_data = '0;
    for (int row = 0; row < 16; row++) begin
      read_data = read_data | (rows[row] & {64{select[row]}});
    end
  end

  // WRAPPING ADD
  for (genvar column = 0; column < 2; column++) begin : g_column
    assign result[32*column +: 32] = read_data[32*column +: 32] + {{14{sums[column][17]}}, sums[column]};
  end

endmodule
