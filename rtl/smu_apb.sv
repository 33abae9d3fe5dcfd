// APB slave on the APB clock: ID and CTRL, and reads of compute-clock registers.
module smu_apb
  import smu_pkg::LANES;
(
  input  logic        pclk,
  input  logic        prst,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready_reg,
  output logic        pslverr,

  // Compute clock side
  output logic [2:0]  ctrl,          // {error_clear, count_clear, count_stop}
  output logic        req,
  output logic [2:0]  index,
  input  logic        ack_async,
  input  logic        busy_reset_async,
  input  logic [31:0] hold
);

  localparam logic [31:0] ID = {16'h534D, 8'h01, 8'(LANES)};

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,   // previous handshake not yet finished
    WAIT_ACK,
    DONE
  } state_t;

  state_t     state;
  logic       ack;
  logic       busy_reset;
  logic       setup;
  logic [9:0] word;
  logic       compute_reg;

  // SYNCHRONIZERS
  smu_sync2 u_sync_ack (
    .clk      (pclk),
    .reset    (prst),
    .async_in (ack_async),
    .sync_out (ack)
  );

  smu_sync2 u_sync_busy_reset (
    .clk      (pclk),
    .reset    (prst),
    .async_in (busy_reset_async),
    .sync_out (busy_reset)
  );

  // DECODE
  // An access starts on psel alone, so that one whose setup phase fell in the
  // last cycle of presetn is still served in its access phase.
  assign setup = psel;
  assign word = paddr[11:2];
  assign compute_reg = (word >= 10'd2) & (word <= 10'd7);

  // ACCESS
  // pready, pslverr and prdata are registers. Local registers answer in the
  // first access cycle. A compute-clock register needs the handshake, unless
  // the compute clock is in reset, and then the access ends at once with an
  // error.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      ctrl <= '0;
      req <= 1'b0;
      index <= '0;
      prdata <= '0;
      pready_reg <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (word == 10'd0) begin
              prdata <= ID;
              pslverr <= 1'b0;
              pready_reg <= 1'b1;
              state <= DONE;
            end else if (word == 10'd1) begin
              if (pwrite) begin
                ctrl <= pwdata[2:0];
              end
              prdata <= {29'd0, ctrl};
              pslverr <= 1'b0;
              pready_reg <= 1'b1;
              state <= DONE;
            end else if (compute_reg & busy_reset) begin
              prdata <= '0;
              pslverr <= 1'b1;
              pready_reg <= 1'b1;
              state <= DONE;
            end else if (compute_reg & pwrite) begin
              prdata <= '0;
              pslverr <= 1'b0;
              pready_reg <= 1'b1;
              state <= DONE;
            end else if (compute_reg) begin
              index <= word[2:0];
              if (ack) begin
                state <= WAIT_IDLE;
              end else begin
                req <= 1'b1;
                state <= WAIT_ACK;
              end
            end else begin
              prdata <= '0;
              pslverr <= 1'b1;
              pready_reg <= 1'b1;
              state <= DONE;
            end
          end
        end

        WAIT_IDLE: begin
          if (busy_reset) begin
            prdata <= '0;
            pslverr <= 1'b1;
            pready_reg <= 1'b1;
            state <= DONE;
          end else if (~ack) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (busy_reset) begin
            req <= 1'b0;
            prdata <= '0;
            pslverr <= 1'b1;
            pready_reg <= 1'b1;
            state <= DONE;
          end else if (ack) begin
            req <= 1'b0;
            prdata <= hold;
            pslverr <= 1'b0;
            pready_reg <= 1'b1;
            state <= DONE;
          end
        end

        default: begin
          pready_reg <= 1'b0;
          pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
