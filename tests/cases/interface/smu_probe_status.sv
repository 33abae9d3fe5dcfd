// Probe of the top's RTL: the edges of one busy period against CYCLES, and the
// edges at which CMD_RSVD and ACT_TLAST are set. It prints edge numbers and
// judges nothing; the interface specification's register map and ERROR
// paragraph state what it printed. Run by `make interface-probes`.
// One one-step wave without the load bit, whose command has reserved bit 32
// set and whose 15th activation beat carries an early act_tlast.
module smu_probe_status;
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
  int e_actlast = -1; int edge_n = 0, e1 = -1, elast = -1, act_beats = 0;
  int e_rsvd = -1, e_act = -1;
  always @(posedge clk) begin
    if (dut.u_csr.errors[2] && e_rsvd < 0) e_rsvd <= edge_n - 1;
    if (dut.u_csr.errors[0] && e_act < 0) e_act <= edge_n - 1;
  end
  always @(posedge clk) begin
    edge_n <= edge_n + 1;
    if (cmd_valid && cmd_ready) e1 <= edge_n;
    if (res_tvalid && res_tready && res_tlast) elast <= edge_n;
    if (act_tvalid && act_tready && act_beats == 14) e_actlast <= edge_n;
    if (act_tvalid && act_tready) act_beats <= act_beats + 1;
  end
  initial begin
    repeat (4) @(posedge pclk); presetn = 1;
    repeat (10) @(posedge clk); rst_n = 1;
    repeat (60) @(posedge clk);
    $display("cycles before %0d", dut.u_csr.cycles);
    @(negedge clk); cmd_valid = 1; cmd_data = 64'h1_0000_0000;   // one step, no load, a reserved bit
    @(posedge clk); while (!cmd_ready) @(posedge clk);
    @(negedge clk); cmd_valid = 0;
    for (int b = 0; b < 16; b++) begin
      act_tvalid = 1; act_tdata = {8{32'h01010101}}; act_tlast = (b == 14);
      @(posedge clk); while (!act_tready) @(posedge clk);
      @(negedge clk);
    end
    act_tvalid = 0; act_tlast = 0;
    wait (elast >= 0);
    repeat (20) @(posedge clk);
    $display("command taken at edge %0d, CMD_RSVD first seen after edge %0d; ACT_TLAST after edge %0d, the beat with the early act_tlast taken at edge %0d", e1, e_rsvd, e_act, e_actlast);
    $display("e1 %0d elast %0d e2 %0d cycles %0d e2-e1 %0d", e1, elast, elast + 1, dut.u_csr.cycles, elast + 1 - e1);
    $display("INTERFACE PROBE DONE");
    $finish;
  end
endmodule
