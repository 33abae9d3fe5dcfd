// Drain sequencer: clearing reads of every accumulator row after a wave ends.
module smu_drain (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Scheduler
  input  logic               iss_wave_end,
  output logic               drain_done,

  // Result store space
  input  logic               store_space,
  output logic               drain_start,

  // Requests to both feeder rows
  output logic               drain_valid,
  output logic [3:0]         drain_row,
  output logic [1:0]         drain_pair,

  // Rows from the feeder rows, tiles 0 to 3 and 4 to 7
  input  logic [3:0][63:0]   south_data,
  input  logic [3:0][63:0]   north_data,

  // Drained beat towards the result store
  output logic               beat_valid,
  output logic [127:0]       beat_data
);

  // Request register to feeder, tile, feeder and beat register
  localparam int RETURN = 4;

  logic             pending;
  logic [5:0]       beat;
  logic [RETURN-1:0] return_valid;
  logic [1:0]       return_pair [RETURN];
  logic             beat_clk;

  // START
  // The wave-end mark leaves the issue register two cycles behind the last
  // block. Holding it one more cycle makes the first clearing read in the
  // tile come after that block's accumulate.
  assign drain_start = pending & ~drain_valid & store_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (iss_wave_end) begin
      pending <= 1'b1;
    end else if (drain_start) begin
      pending <= 1'b0;
    end
  end

  // REQUESTS
  // Beat 4r+q reads row r of tile pair q.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      beat <= '0;
    end else if (drain_start) begin
      drain_valid <= 1'b1;
      beat <= '0;
    end else if (drain_valid) begin
      drain_valid <= beat != 6'd63;
      beat <= beat + 6'd1;
    end
  end

  assign drain_row = beat[5:2];
  assign drain_pair = beat[1:0];

  // Three request cycles after beat 60 the last clearing read is done, and a
  // block issued after this pulse reaches A later still.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_valid & (beat == 6'd59);
    end
  end

  // RETURN
  // The pair selects the beat register's input, so it is reset as well to
  // keep unknowns off the result store after power-up
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
      for (int stage = 0; stage < RETURN; stage++) begin
        return_pair[stage] <= '0;
      end
    end else begin
      return_valid <= {return_valid[RETURN-2:0], drain_valid};
      return_pair[0] <= drain_pair;
      for (int stage = 1; stage < RETURN; stage++) begin
        return_pair[stage] <= return_pair[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= return_valid[RETURN-1];
    end
  end

  smu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (return_valid[RETURN-1] | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    case (return_pair[RETURN-1])
      2'd0: beat_data <= {south_data[1], south_data[0]};
      2'd1: beat_data <= {south_data[3], south_data[2]};
      2'd2: beat_data <= {north_data[1], north_data[0]};
      default: beat_data <= {north_data[3], north_data[2]};
    endcase
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(iss_wave_end && pending && !drain_start))
        else $error("two waves waiting for the drain");
    end
  end

endmodule
