// Result store, bypass and the result stream output register.
module smu_res (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Drain
  input  logic          beat_valid,
  input  logic [127:0]  beat_data,
  input  logic          drain_start,
  output logic          store_space,

  // Result store, low 64 bits in macro 0 and high 64 bits in macro 1
  output logic          sram_ce,
  output logic          sram_we,
  output logic [7:0]    sram_addr,
  output logic [63:0]   sram_wdata_low,
  output logic [63:0]   sram_wdata_high,
  input  logic [63:0]   sram_rdata_low,
  input  logic [63:0]   sram_rdata_high,

  // Result stream
  output logic [127:0]  res_tdata,
  output logic          res_tvalid_reg,
  output logic          res_tlast,
  output logic [7:0]    res_tuser,
  input  logic          res_tready,

  // Command queue
  input  logic [7:0]    tag_cmd_tag,
  output logic          tag_cmd_take,
  output logic          wave_returned,

  // Status
  output logic          stall
);

  logic [7:0]   write_ptr;
  logic [7:0]   write_ptr_next;
  logic [7:0]   read_ptr;
  logic [8:0]   stored;       // beats in the store not yet read
  logic [8:0]   stored_up;
  logic [8:0]   stored_down;
  logic [6:0]   reserved;     // beats of the running drain still to arrive
  logic         read_flight;
  logic         read_issue;
  logic [127:0] read_data;
  logic [127:0] queue_data [2];
  logic         queue_head;
  logic [1:0]   queue_count;
  logic         queue_any;
  logic         read_flight_copy;
  logic         queue_tail;
  logic         queue_push;
  logic         queue_pop;
  logic         out_free;
  logic         direct;
  logic         source;
  logic         out_load;
  logic         bypass;
  logic         keep;
  logic [5:0]   load_index;
  logic [5:0]   load_index_next;
  logic         out_clk;

  // SPACE
  // A drain starts only with room for its whole wave, because a clearing
  // read cannot be repeated.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      store_space <= 1'b0;
    end else begin
      reserved <= reserved + (drain_start ? 7'd64 : 7'd0) - 7'(beat_valid);
      store_space <= (10'(stored) + 10'(reserved)) <= 10'd192;
    end
  end

  // OUTPUT SOURCE
  // Beats leave in order: the read queue first, then a read arriving from the
  // store, then a drained beat, which may bypass the store only when nothing
  // older is left anywhere behind the output register.
  assign out_free = ~res_tvalid_reg | res_tready;
  assign direct = beat_valid & (stored == '0) & ~read_flight & (queue_count == '0);
  assign source = (queue_count != '0) | read_flight | direct;
  assign out_load = out_free & source;
  assign bypass = direct & out_free;
  assign keep = beat_valid & ~bypass;

  // STORE PORT
  // Every drained beat is written at the write pointer, and the pointer moves
  // only for a beat that did not bypass. This keeps res_tready away from the
  // SRAM pins. Drained beats have the port, and reads use the other cycles.
  assign read_issue = ~beat_valid & (stored != '0) & ((3'(queue_count) + 3'(read_flight) + 3'(res_tvalid_reg)) < 3'd3);

  assign write_ptr_next = write_ptr + 8'd1;
  assign stored_up = stored + 9'd1;
  assign stored_down = stored - 9'd1;

  assign sram_ce = beat_valid | read_issue;
  assign sram_we = beat_valid;
  assign sram_addr = beat_valid ? write_ptr : read_ptr;
  assign sram_wdata_low = beat_data[63:0];
  assign sram_wdata_high = beat_data[127:64];
  assign read_data = {sram_rdata_high, sram_rdata_low};

  // A kept beat and a read never meet, and res_tready only selects between
  // values that are already computed.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      read_flight <= 1'b0;
    end else begin
      if (keep) begin
        write_ptr <= write_ptr_next;
        stored <= stored_up;
      end else if (read_issue) begin
        stored <= stored_down;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
      read_flight <= read_issue;
    end
  end

  // READ QUEUE
  // Two entries hold store reads that the output register could not take,
  // so reads can be issued from registered state alone at one a cycle.
  assign queue_pop = out_load & (queue_count != '0);
  assign queue_push = read_flight & ~(out_load & (queue_count == '0));
  assign queue_tail = queue_head ^ queue_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head ^ queue_pop;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic         entry_clk;
    logic [127:0] entry_data;

    smu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((queue_push & (queue_tail == entry)) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= read_data;
    end

    assign queue_data[entry] = entry_data;
  end

  // OUTPUT REGISTER
  assign load_index_next = load_index + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid_reg <= 1'b0;
      load_index <= '0;
    end else begin
      if (out_load) begin
        res_tvalid_reg <= 1'b1;
        load_index <= load_index_next;
      end else if (res_tready) begin
        res_tvalid_reg <= 1'b0;
      end
    end
  end

  smu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      res_tlast <= 1'b0;
      res_tuser <= '0;
    end else begin
      res_tlast <= load_index == 6'd63;
      res_tuser <= tag_cmd_tag;
    end
    if (queue_any) begin
      res_tdata <= queue_data[queue_head];
    end else if (read_flight_copy) begin
      res_tdata <= read_data;
    end else begin
      res_tdata <= beat_data;
    end
  end

  // Copies of the source selects drive the 128 data multiplexers, so the
  // control logic behind res_tready does not wait for their buffer trees
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_any <= 1'b0;
      read_flight_copy <= 1'b0;
    end else begin
      queue_any <= (queue_count + 2'(queue_push) - 2'(queue_pop)) != '0;
      read_flight_copy <= read_issue;
    end
  end

  assign tag_cmd_take = out_load & (load_index == 6'd63);

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      wave_returned <= 1'b0;
      stall <= 1'b0;
    end else begin
      wave_returned <= res_tvalid_reg & res_tready & res_tlast;
      stall <= res_tvalid_reg & ~res_tready;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (10'(stored) + 10'(reserved) <= 10'd256)
        else $error("result store overbooked");
      assert (!(queue_push && queue_count == 2'd2 && !queue_pop))
        else $error("result read queue overflow");
      assert (!(beat_valid && reserved == '0))
        else $error("drained beat without a reservation");
    end
  end

endmodule
