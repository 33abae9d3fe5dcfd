// One read port of the weight register file: a block of four K rows of both columns.
module smu_wrf_read (
  input  logic [1:0][7:0][63:0] blocks,   // bank, block
  input  logic                  bank,
  input  logic [2:0]            block,
  output logic [63:0]           data
);

  assign data = blocks[bank][block];

endmodule
