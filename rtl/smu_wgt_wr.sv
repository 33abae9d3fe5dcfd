// Weight stream writer: pairs of K rows into both weight SRAMs on the odd beat.
module smu_wgt_wr (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Weight stream
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready_reg,

  // Command queue
  input  logic         wgt_cmd_valid,
  input  logic [3:0]   wgt_cmd_seq,
  input  logic [3:0]   wgt_cmd_steps,
  input  logic         wgt_cmd_load,
  output logic         wgt_cmd_take,

  // Loader position: its wave and the next pair address it reads in that wave
  input  logic [3:0]   load_seq,
  input  logic [7:0]   load_addr,
  input  logic         load_behind,

  // Pair write, to the weight SRAMs through the loader
  output logic         write_en,
  output logic [7:0]   write_addr,
  output logic [127:0] write_even,
  output logic [127:0] write_odd,
  output logic [8:0]   write_count,   // pairs written since reset, wraps

  // Errors
  output logic         tlast_error
);

  logic         accept;
  logic         set_open;
  logic         set_start;
  logic [3:0]   set_seq;
  logic [3:0]   set_steps;
  logic [8:0]   row;
  logic [8:0]   row_next;
  logic         row_is_last;
  logic         follows_load;
  logic         free_now;
  logic         free_next;
  logic         even_clk;
  logic         odd_clk;
  logic         in_valid;
  logic         in_odd;
  logic         in_last;
  logic         in_expect_last;
  logic [7:0]   in_pair;

  // SET SEQUENCE
  // Commands without the load flag are skipped here. A set opens for the
  // command at the head of this reader.
  assign set_start = ~set_open & wgt_cmd_valid & wgt_cmd_load;
  assign wgt_cmd_take = (~set_open & wgt_cmd_valid & ~wgt_cmd_load) | (accept & row_is_last);

  // OVERWRITE RULE
  // A pair address may be overwritten once the loader has read it for every
  // earlier command. The loader works in command order, so it is enough that
  // the loader has reached this set's command, or is one command behind and
  // has already passed the address.
  assign row_next = row + 9'd1;
  assign follows_load = set_seq == load_seq + 4'd1;
  assign free_now = (set_seq == load_seq) | (follows_load & (load_addr > row[8:1]));
  assign free_next = (set_seq == load_seq) | (follows_load & (load_addr > row_next[8:1]));

  // STREAM SIDE
  assign accept = wgt_tvalid & wgt_tready_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_open <= 1'b0;
      set_seq <= '0;
      set_steps <= '0;
      row <= '0;
      row_is_last <= 1'b0;
      wgt_tready_reg <= 1'b0;
    end else begin
      if (set_start) begin
        set_open <= 1'b1;
        set_seq <= wgt_cmd_seq;
        set_steps <= wgt_cmd_steps;
        row <= '0;
        row_is_last <= 1'b0;
      end else if (accept) begin
        row <= row_next;
        row_is_last <= row == {set_steps, 5'd30};
        if (row_is_last) begin
          set_open <= 1'b0;
        end
      end
      if (accept) begin
        wgt_tready_reg <= set_open & ~row_is_last & free_next & ~load_behind;
      end else begin
        wgt_tready_reg <= set_open & free_now & ~load_behind;
      end
    end
  end

  // INPUT REGISTERS
  // Even rows land in the holding register and odd rows in their own, so the
  // pair goes to both SRAMs in the cycle after the odd row.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (wgt_tready_reg) begin
      in_odd <= row[0];
      in_pair <= row[8:1];
      in_last <= wgt_tlast;
      in_expect_last <= row_is_last;
    end
  end

  smu_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((wgt_tready_reg & ~row[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  smu_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((wgt_tready_reg & row[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    write_even <= wgt_tdata;
  end

  always_ff @(posedge odd_clk) begin
    write_odd <= wgt_tdata;
  end

  // PAIR WRITE
  assign write_en = in_valid & in_odd;
  assign write_addr = in_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 9'(write_en);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_error <= 1'b0;
    end else begin
      tlast_error <= in_valid & (in_last != in_expect_last);
    end
  end

endmodule
