// Compute-clock registers: status, sticky errors, counters and the APB read handshake.
module smu_csr
  import smu_pkg::LANES;
(
  input  logic             clk,
  input  logic             rst,

  // Events
  input  logic             busy,
  input  logic [3:0]       waves_pending,
  input  logic             stall,
  input  logic [LANES-1:0] iss_valid,
  input  logic             wave_returned,
  input  logic             act_tlast_error,
  input  logic             wgt_tlast_error,
  input  logic             cmd_rsvd_error,
  input  logic             no_weights_error,

  // From the APB clock, levels
  input  logic [2:0]       ctrl_async,    // {error_clear, count_clear, count_stop}
  input  logic             req_async,
  input  logic [2:0]       index_async,   // paddr[4:2], held while req is high

  // To the APB clock
  output logic             ack,
  output logic             busy_reset,
  output logic [31:0]      hold
);

  localparam int RESET_HOLD = 32;

  logic        count_stop;
  logic        count_clear;
  logic        error_clear;
  logic        req;
  logic        req_armed;
  logic [3:0]  errors;
  logic [31:0] cycles;
  logic [31:0] blocks;
  logic [31:0] waves;
  logic [31:0] stalls;
  logic [2:0]  issued;
  logic [4:0]  reset_count;
  logic [31:0] selected;

  // CONTROL SYNCHRONIZERS
  smu_sync2 u_sync_stop (
    .clk      (clk),
    .reset    (rst),
    .async_in (ctrl_async[0]),
    .sync_out (count_stop)
  );

  smu_sync2 u_sync_clear (
    .clk      (clk),
    .reset    (rst),
    .async_in (ctrl_async[1]),
    .sync_out (count_clear)
  );

  smu_sync2 u_sync_error_clear (
    .clk      (clk),
    .reset    (rst),
    .async_in (ctrl_async[2]),
    .sync_out (error_clear)
  );

  // The request synchronizer keeps running through a compute reset, so that a
  // request still up after the reset is not taken for a new one.
  smu_sync2 u_sync_req (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (req_async),
    .sync_out (req)
  );

  // STICKY ERRORS
  always_ff @(posedge clk) begin
    if (rst | error_clear) begin
      errors <= '0;
    end else begin
      errors <= errors | {no_weights_error, cmd_rsvd_error, wgt_tlast_error, act_tlast_error};
    end
  end

  // COUNTERS
  always_comb begin
    issued = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      issued = issued + 3'(iss_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | count_clear) begin
      cycles <= '0;
      blocks <= '0;
      waves <= '0;
      stalls <= '0;
    end else if (~count_stop) begin
      cycles <= cycles + 32'(busy);
      blocks <= blocks + 32'(issued);
      waves <= waves + 32'(wave_returned);
      stalls <= stalls + 32'(stall);
    end
  end

  // RESET FLAG
  // Held for 32 cycles after release, so that even a short reset is seen
  // through the two APB-clock flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_reset <= 1'b1;
      reset_count <= '0;
    end else if (busy_reset) begin
      reset_count <= reset_count + 5'd1;
      if (reset_count == 5'(RESET_HOLD - 1)) begin
        busy_reset <= 1'b0;
      end
    end
  end

  // READ HANDSHAKE
  always_comb begin
    case (index_async)
      3'd2: selected = {26'd0, stall, waves_pending, busy};
      3'd3: selected = {28'd0, errors};
      3'd4: selected = cycles;
      3'd5: selected = blocks;
      3'd6: selected = waves;
      default: selected = stalls;
    endcase
  end

  // A request that was already up when a compute reset ended is never answered:
  // the APB side ends it with an error, and only a request that rises after
  // the reset is taken. Answering it again would overwrite the held value while
  // the APB side may still take the first acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_armed <= 1'b0;
    end else if (~req) begin
      req_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (req & req_armed & ~ack) begin
      ack <= 1'b1;
    end else if (~req & ack) begin
      ack <= 1'b0;
    end
  end

  // The hold register has no reset, so a compute reset during a read cannot
  // change the value that the APB side is about to take.
  always_ff @(posedge clk) begin
    if (~rst & req & req_armed & ~ack) begin
      hold <= selected;
    end
  end

endmodule
