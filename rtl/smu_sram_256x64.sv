// Single-port 256-word by 64-bit SRAM behind the kit's macro.
module smu_sram_256x64 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clock_enable,   // high in every cycle with ce
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic mem_clk;

  // The macro draws its clock pin's energy on every edge, with ce or without
  smu_sram_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  fakeram_256x64 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
