// Probe of the top's RTL: one APB access to STATUS after an APB reset, while
// rst_n is still low. For reads and writes, presetn low for 2 and 3 pclk
// cycles, and 0 to 6 idle cycles, it prints the edge that ends the setup phase
// and the edge that completes the access (both counted from presetn's rise),
// with pslverr and prdata. It judges nothing but that the compute-reset flag
// was seen before each APB reset; the interface specification, section APB
// reset alone, states what it printed. Run by `make interface-probes`.
module smu_probe_apb_reset;
  logic clk = 0, rst_n = 0, pclk = 0, presetn = 0;
  always #1 clk = ~clk;
  always #5 pclk = ~pclk;
  logic [255:0] act_tdata = '0; logic act_tvalid = 0, act_tlast = 0, act_tready;
  logic [127:0] wgt_tdata = '0; logic wgt_tvalid = 0, wgt_tlast = 0, wgt_tready;
  logic [127:0] res_tdata; logic res_tvalid, res_tlast, res_tready = 1; logic [7:0] res_tuser;
  logic cmd_valid = 0, cmd_ready; logic [63:0] cmd_data = '0;
  logic [11:0] paddr = '0; logic psel = 0, penable = 0, pwrite = 0; logic [31:0] pwdata = '0, prdata; logic pready, pslverr;
  logic [18:0] scan_in = '0, scan_out;
  smu_top dut (.clk, .rst_n, .act_tdata, .act_tvalid, .act_tlast, .act_tready, .wgt_tdata, .wgt_tvalid, .wgt_tlast,
    .wgt_tready, .res_tdata, .res_tvalid, .res_tlast, .res_tuser, .res_tready, .cmd_valid, .cmd_ready, .cmd_data,
    .pclk, .presetn, .paddr, .psel, .penable, .pwrite, .pwdata, .prdata, .pready, .pslverr,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in, .scan_out);
  int edge_n = 0;
  always @(posedge pclk) edge_n <= edge_n + 1;

  // One access; returns the edge (counted from the one after presetn rose) that completed it.
  task automatic access(input bit wr, input logic [11:0] addr, input int base, output int setup_end, output int done,
                        output bit err, output logic [31:0] rd);
    psel = 1; penable = 0; pwrite = wr; paddr = addr; pwdata = 32'hFFFF_FFFF;
    @(posedge pclk); @(negedge pclk);
    setup_end = edge_n - base;
    penable = 1;
    forever begin
      @(posedge pclk);
      if (pready) begin done = edge_n + 1 - base; err = pslverr; rd = prdata; break; end
    end
    @(negedge pclk); psel = 0; penable = 0; pwrite = 0;
  endtask

  initial begin
    int setup_end, done, base; bit err; logic [31:0] rd;
    repeat (4) @(posedge pclk); @(negedge pclk); presetn = 1;
    repeat (20) @(posedge clk); rst_n = 1;
    repeat (100) @(posedge pclk);
    for (int wr = 0; wr < 2; wr++)
      for (int lowc = 2; lowc <= 3; lowc++)
        for (int d = 0; d <= 6; d++) begin
          @(negedge pclk); rst_n = 0;
          repeat (6) @(negedge pclk);
          access(1'b0, 12'h008, edge_n, setup_end, done, err, rd);
          if (!err) $error("flag not seen before the APB reset");
          presetn = 0; repeat (lowc) @(negedge pclk);
          presetn = 1; base = edge_n;
          repeat (d) @(negedge pclk);
          access(wr[0], 12'h008, base, setup_end, done, err, rd);
          $display("%s presetn low %0d, idle %0d: setup phase ended at edge %0d, completed at edge %0d, pslverr %0b, prdata %08h",
                   wr ? "write" : "read ", lowc, d, setup_end, done, err, rd);
          repeat (40) @(negedge pclk); rst_n = 1;
          repeat (100) @(negedge pclk);
        end
    $display("INTERFACE PROBE DONE");
    $finish;
  end
endmodule
