// Wave command intake and the in-order command queue read by every consumer.
module smu_cmd (
  input  logic        clk,
  input  logic        rst,

  // Command port
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready_reg,

  // Activation writer
  output logic        act_cmd_valid,
  output logic [3:0]  act_cmd_steps,   // steps - 1
  input  logic        act_cmd_take,

  // Weight writer
  output logic        wgt_cmd_valid,
  output logic [3:0]  wgt_cmd_seq,
  output logic [3:0]  wgt_cmd_steps,
  output logic        wgt_cmd_load,
  input  logic        wgt_cmd_take,

  // Weight loader
  output logic        load_cmd_valid,
  output logic [3:0]  load_cmd_seq,
  output logic [3:0]  load_cmd_steps,
  output logic        load_cmd_load,
  input  logic        load_cmd_take,

  // Result stream
  output logic [7:0]  tag_cmd_tag,
  input  logic        tag_cmd_take,    // last beat of the wave enters the output register
  input  logic        wave_returned,   // last beat of the wave accepted downstream

  // Status
  output logic        busy,
  output logic [3:0]  waves_pending,
  output logic        rsvd_error
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [3:0] steps;
    logic       load;
    logic [7:0] tag;
  } command_t;

  logic       accept;
  logic       in_valid;
  command_t   in_command;
  logic       in_rsvd;
  command_t   queue [DEPTH];
  logic [3:0] write_ptr;
  logic [3:0] act_ptr;
  logic [3:0] wgt_ptr;
  logic [3:0] load_ptr;
  logic [3:0] tag_ptr;
  logic [3:0] return_ptr;
  logic [3:0] queued;
  logic [3:0] total;

  // INPUT REGISTER
  assign accept = cmd_valid & cmd_ready_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready_reg) begin
      in_command.steps <= cmd_data[3:0];
      in_command.load <= cmd_data[4];
      in_command.tag <= cmd_data[15:8];
      in_rsvd <= |{cmd_data[63:16], cmd_data[7:5]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsvd_error <= 1'b0;
    end else begin
      rsvd_error <= in_valid & in_rsvd;
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue[write_ptr[2:0]] <= in_command;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      act_ptr <= '0;
      wgt_ptr <= '0;
      load_ptr <= '0;
      tag_ptr <= '0;
      return_ptr <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (act_cmd_take) begin
        act_ptr <= act_ptr + 4'd1;
      end
      if (wgt_cmd_take) begin
        wgt_ptr <= wgt_ptr + 4'd1;
      end
      if (load_cmd_take) begin
        load_ptr <= load_ptr + 4'd1;
      end
      if (tag_cmd_take) begin
        tag_ptr <= tag_ptr + 4'd1;
      end
      if (wave_returned) begin
        return_ptr <= return_ptr + 4'd1;
      end
    end
  end

  // READY
  // A slot is free once every reader has passed it: the activation writer, the
  // weight writer, the loader, the result stream and the return of the wave's
  // last beat. A loading wave can return before the weight writer and the loader
  // have passed the tail of its set, so the port is ready only while every
  // reader stays less than the depth behind the write pointer.
  // The ready register assumes that a command arrives whenever it is ready,
  // so no logic sits between cmd_valid and the queue state. It resets to one
  // because the port is masked during reset and the queue is empty after it.
  assign queued = write_ptr - return_ptr;
  assign total = queued + 4'(in_valid);

  // The reader's distance from the write pointer at the next edge, with a
  // command taken at this one whenever the port is ready.
  function automatic logic [3:0] next_distance(logic [3:0] write, logic [3:0] read, logic written,
                                               logic ready, logic taken);
    return write - read + 4'(written) + 4'(ready) - 4'(taken);
  endfunction

  logic [4:0] reader_room;
  assign reader_room[0] = next_distance(write_ptr, act_ptr, in_valid, cmd_ready_reg, act_cmd_take) < 4'(DEPTH);
  assign reader_room[1] = next_distance(write_ptr, wgt_ptr, in_valid, cmd_ready_reg, wgt_cmd_take) < 4'(DEPTH);
  assign reader_room[2] = next_distance(write_ptr, load_ptr, in_valid, cmd_ready_reg, load_cmd_take) < 4'(DEPTH);
  assign reader_room[3] = next_distance(write_ptr, tag_ptr, in_valid, cmd_ready_reg, tag_cmd_take) < 4'(DEPTH);
  assign reader_room[4] = next_distance(write_ptr, return_ptr, in_valid, cmd_ready_reg, wave_returned) < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready_reg <= 1'b1;
    end else begin
      cmd_ready_reg <= &reader_room;
    end
  end

  // READERS
  assign act_cmd_valid = act_ptr != write_ptr;
  assign act_cmd_steps = queue[act_ptr[2:0]].steps;

  assign wgt_cmd_valid = wgt_ptr != write_ptr;
  assign wgt_cmd_seq = wgt_ptr;
  assign wgt_cmd_steps = queue[wgt_ptr[2:0]].steps;
  assign wgt_cmd_load = queue[wgt_ptr[2:0]].load;

  assign load_cmd_valid = load_ptr != write_ptr;
  assign load_cmd_seq = load_ptr;
  assign load_cmd_steps = queue[load_ptr[2:0]].steps;
  assign load_cmd_load = queue[load_ptr[2:0]].load;

  assign tag_cmd_tag = queue[tag_ptr[2:0]].tag;

  // STATUS
  assign busy = total != '0;
  assign waves_pending = total;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (total <= 4'(DEPTH))
        else $error("command queue overflow");
      assert (!(in_valid && (4'(write_ptr - act_ptr) == 4'(DEPTH) || 4'(write_ptr - wgt_ptr) == 4'(DEPTH)
                             || 4'(write_ptr - load_ptr) == 4'(DEPTH) || 4'(write_ptr - tag_ptr) == 4'(DEPTH))))
        else $error("command queue slot written before every reader passed it");
      assert (!(act_cmd_take && !act_cmd_valid))
        else $error("activation writer took a missing command");
      assert (!(wgt_cmd_take && !wgt_cmd_valid))
        else $error("weight writer took a missing command");
      assert (!(load_cmd_take && !load_cmd_valid))
        else $error("loader took a missing command");
    end
  end

endmodule
