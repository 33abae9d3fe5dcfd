// Weight loader: one step at a time from the weight SRAMs into a tile weight bank.
module smu_loader (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Command queue
  input  logic               load_cmd_valid,
  input  logic [3:0]         load_cmd_seq,
  input  logic [3:0]         load_cmd_steps,
  input  logic               load_cmd_load,
  output logic               load_cmd_take,

  // Weight writer
  input  logic               write_en,
  input  logic [7:0]         write_addr,
  input  logic [127:0]       write_even,
  input  logic [127:0]       write_odd,
  input  logic [8:0]         write_count,
  output logic [3:0]         load_seq,
  output logic [7:0]         load_addr,
  output logic               load_behind,

  // Weight SRAMs, even K rows in macro 0 and odd K rows in macro 1
  output logic               sram_ce,
  output logic               sram_we,
  output logic [7:0]         sram_addr,
  output logic [127:0]       sram_wdata_even,
  output logic [127:0]       sram_wdata_odd,
  input  logic [127:0]       sram_rdata_even,
  input  logic [127:0]       sram_rdata_odd,

  // Scanner
  output logic [9:0]         wbank_pairs,
  input  logic [1:0]         wbank_retire,

  // Pair register towards the feeders (L1)
  output logic               pair_valid,
  output logic               pair_bank,
  output logic [3:0]         pair_index,
  output logic [255:0]       pair_data,   // {odd row, even row}

  // Errors
  output logic               no_weights_error
);

  logic       wave_started;
  logic       wave_begin;
  logic [3:0] step;
  logic [3:0] pair;
  logic       bank;
  logic       resident_valid;
  logic [3:0] resident_last;
  logic       zero_step;
  logic       set_ready;
  logic       pair_ready;
  logic       bank_free;
  logic       move;
  logic       read;
  logic       step_done;
  logic       wave_done;
  logic [8:0] read_count;
  logic [8:0] stored;
  logic [1:0] bank_owned;
  logic [4:0] bank_pairs [2];
  logic       l0_valid;
  logic       l0_read;
  logic       l0_bank;
  logic [3:0] l0_pair;
  logic       pair_clk;

  // WAVE START
  // A loading wave replaces the resident set. A wave without the flag runs
  // from the resident set, and its steps beyond that set get zero weights.
  assign wave_begin = load_cmd_valid & ~wave_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      wave_started <= 1'b0;
      resident_valid <= 1'b0;
      resident_last <= '0;
      no_weights_error <= 1'b0;
    end else begin
      no_weights_error <= 1'b0;
      if (wave_begin) begin
        wave_started <= 1'b1;
        if (load_cmd_load) begin
          resident_valid <= 1'b1;
          resident_last <= load_cmd_steps;
        end else if (~resident_valid | (load_cmd_steps > resident_last)) begin
          no_weights_error <= 1'b1;
        end
      end else if (wave_done) begin
        wave_started <= 1'b0;
      end
    end
  end

  // PAIR SEQUENCE
  // Pairs go out in order, one a cycle at most. A pair of a loading set is
  // read once the writer has stored it, which the two pair counters tell
  // because the loader never passes the writer. The writer owns the SRAMs in
  // its write cycles.
  assign zero_step = ~load_cmd_load & (~resident_valid | (step > resident_last));
  assign set_ready = ~load_cmd_load | (write_count != read_count);
  assign pair_ready = zero_step | (~write_en & set_ready);
  assign bank_free = (pair != '0) | ~bank_owned[bank];
  assign move = wave_started & bank_free & pair_ready;
  assign read = move & ~zero_step;
  assign step_done = move & (pair == 4'd15);
  assign wave_done = step_done & (step == load_cmd_steps);
  assign load_cmd_take = wave_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      pair <= '0;
      bank <= 1'b0;
      read_count <= '0;
    end else begin
      if (move) begin
        pair <= pair + 4'd1;
      end
      if (wave_done) begin
        step <= '0;
      end else if (step_done) begin
        step <= step + 4'd1;
      end
      if (step_done) begin
        bank <= ~bank;
      end
      if (read & load_cmd_load) begin
        read_count <= read_count + 9'd1;
      end
    end
  end

  assign load_seq = load_cmd_seq;
  assign load_addr = {step, pair};

  // CATCH-UP
  // While the loader waits for a tile bank at a wave boundary, the stream keeps
  // writing ahead. Once the loader can read again it holds the stream and reads
  // back to back, because in shared cycles it would never close the gap.
  assign stored = write_count - read_count;
  assign load_behind = wave_started & load_cmd_load & bank_free & (stored > 9'd2);

  // BANK HANDSHAKE
  for (genvar index = 0; index < 2; index++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_owned[index] <= 1'b0;
        bank_pairs[index] <= '0;
      end else if (wbank_retire[index]) begin
        bank_owned[index] <= 1'b0;
        bank_pairs[index] <= '0;
      end else if (move & (bank == index)) begin
        bank_owned[index] <= 1'b1;
        bank_pairs[index] <= bank_pairs[index] + 5'd1;
      end
    end

    assign wbank_pairs[5*index +: 5] = bank_pairs[index];
  end

  // SRAM PORT
  assign sram_ce = write_en | read;
  assign sram_we = write_en;
  assign sram_addr = write_en ? write_addr : {step, pair};
  assign sram_wdata_even = write_even;
  assign sram_wdata_odd = write_odd;

  // L0 AND L1 REGISTERS
  // The read data is registered in the cycle after the read. Zero-weight
  // pairs still pass, so that the tile bank is overwritten with zeros.
  always_ff @(posedge clk) begin
    if (rst) begin
      l0_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      l0_valid <= move;
      pair_valid <= l0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      l0_read <= read;
      l0_bank <= bank;
      l0_pair <= pair;
    end
  end

  smu_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (l0_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_bank <= l0_bank;
    pair_index <= l0_pair;
    if (l0_read) begin
      pair_data <= {sram_rdata_odd, sram_rdata_even};
    end else begin
      pair_data <= '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && write_en))
        else $error("loader read in a weight write cycle");
      assert (!(read && load_cmd_load && write_count == read_count))
        else $error("loader read a pair before the writer stored it");
      for (int index = 0; index < 2; index++) begin
        assert (!(wbank_retire[index] && bank_pairs[index] != 5'd16))
          else $error("weight bank %0d retired before its step was loaded", index);
        assert (!(wbank_retire[index] && move && bank == 1'(index)))
          else $error("weight bank %0d loaded in its retire cycle", index);
      end
    end
  end

endmodule
