// Lookahead scheduler that packs nonzero blocks from its candidate window into the lanes.
module smu_sched
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 cand_word,
  input  logic [7:0]           cand_valid,
  input  logic                 cand_group,
  input  logic [2:0]           cand_blk,
  input  logic                 cand_bank,
  input  logic [255:0]         cand_act,
  input  logic                 cand_wave_end,

  output logic [4:0]           window_fill,
  output logic [4:0]           window_rows,
  output logic [ROWS-1:0]      row_busy,
  output logic [ROWS-1:0]      row_full,
  output logic [1:0]           bank_busy,

  output logic [LANES-1:0]     iss_valid,
  output logic [4*LANES-1:0]   iss_row,
  output logic [3*LANES-1:0]   iss_blk,
  output logic [LANES-1:0]     iss_bank,
  output logic [32*LANES-1:0]  iss_act,
  output logic                 iss_wave_end
);

  localparam int WINDOW = 16;
  localparam int CAPACITY = (4 * LANES < WINDOW) ? 4 * LANES : WINDOW;  // 12 at L = 3 keeps the wait within four cycles
  localparam int WAIT_MAX = (CAPACITY - 1) / LANES + 1;
  localparam int COUNT_BITS = $clog2(WINDOW) + 1;
  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;

  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic count_t count_ones(logic [WINDOW-1:0] bits);
    count_t total;
    total = '0;
    for (int j = 0; j < WINDOW; j++)
      total = total + count_t'(bits[j]);
    return total;
  endfunction

  function automatic logic [31:0] block_act(logic [255:0] word, logic [BLOCKS-1:0] takes);
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < BLOCKS; p++)
      value = value | ({32{takes[p]}} & word[32*p +: 32]);
    return value;
  endfunction

  // Count of set bits as a thermometer saturated at eight, which settles sooner than
  // a sum on the pick loop.
  typedef logic [BLOCKS:0] tally_t;       // bit k: at least k bits set, bit 0 always set

  function automatic tally_t merge_tally(tally_t low, tally_t high);
    tally_t total;
    total = '0;
    for (int k = 0; k <= BLOCKS; k++)
      for (int j = 0; j <= k; j++)
        total[k] = total[k] | (low[j] & high[k-j]);
    return total;
  endfunction

  function automatic tally_t tally(logic [WINDOW-1:0] bits);
    tally_t level [2*WINDOW];
    for (int j = 0; j < WINDOW; j++)
      level[WINDOW + j] = tally_t'({bits[j], 1'b1});
    for (int j = WINDOW - 1; j >= 1; j--)
      level[j] = merge_tally(level[2*j], level[2*j+1]);
    return level[1];
  endfunction

  function automatic int pair_index(int low, int high);
    return low * WINDOW - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // WINDOW STATE

  logic [WINDOW-1:0] valid;
  logic [WINDOW-1:0] blocked;             // an older candidate of the same row is present
  logic [PAIRS-1:0]  low_first;           // per slot pair: the lower slot entered first

  logic [3:0]        slot_row [WINDOW];
  logic [2:0]        slot_blk [WINDOW];
  logic              slot_bank [WINDOW];
  logic [31:0]       slot_act [WINDOW];
  logic [ROWS-1:0]   slot_row_bit [WINDOW];
  logic [WINDOW-1:0] ahead [WINDOW];      // ahead[i][j]: slot j entered before slot i

  for (genvar i = 0; i < WINDOW; i++) begin : g_age
    for (genvar j = 0; j < WINDOW; j++) begin : g_other
      if (j < i) begin : g_lower
        assign ahead[i][j] = low_first[pair_index(j, i)];
      end else if (j > i) begin : g_higher
        assign ahead[i][j] = !low_first[pair_index(i, j)];
      end else begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_decode
    assign slot_row_bit[i] = ROWS'(1) << slot_row[i];
  end

  // PICK

  logic [WINDOW-1:0] head;
  logic [WINDOW-1:0] picked;
  tally_t            heads_ahead [WINDOW];
  logic [WINDOW-1:0] lane_take [LANES];   // lane_take[k][i]: slot i goes to lane k

  assign head = valid & ~blocked;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      heads_ahead[i] = tally(head & ahead[i]);
      picked[i] = head[i] & !heads_ahead[i][LANES];
    end
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < WINDOW; i++)
        lane_take[k][i] = head[i] & heads_ahead[i][k] & !heads_ahead[i][k+1];
  end

  // SLOT ALLOCATION
  // A word takes eight slots, zero blocks included. Its first blocks take the slots
  // that are free at the start of the cycle, lowest first, and the rest take the
  // slots that this cycle's lanes empty, lane k's slot taking block free + k. Lanes
  // run in age order, so the age bits between two refilled slots stay valid.

  logic [WINDOW-1:0] free;
  tally_t            free_count;
  tally_t            free_below [WINDOW];
  logic [BLOCKS-1:0] fresh_takes [WINDOW];
  logic [WINDOW-1:0] fresh;               // free slot that takes a block
  logic [WINDOW-1:0] refill;              // picked slot that takes a block
  logic [WINDOW-1:0] alloc;

  assign free = ~valid;
  assign free_count = tally(free);

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      free_below[i] = tally(free & ((WINDOW'(1) << i) - WINDOW'(1)));
      for (int p = 0; p < BLOCKS; p++)
        fresh_takes[i][p] = cand_word & free[i] & free_below[i][p] & !free_below[i][p+1];
      fresh[i] = |fresh_takes[i];
    end
  end

  // Block that each lane's slot takes, with its entry values; none when the free
  // slots already hold the word.
  logic [BLOCKS-1:0] lane_gives [LANES];
  logic [LANES-1:0]  lane_refills;
  logic [LANES-1:0]  lane_gives_valid;
  logic [2:0]        lane_gives_position [LANES];
  logic [31:0]       lane_gives_act [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_gives_position[k] = '0;
      for (int p = 0; p < BLOCKS; p++) begin
        if (p < k)
          lane_gives[k][p] = 1'b0;
        else
          lane_gives[k][p] = cand_word & free_count[p-k] & !free_count[p-k+1];
        lane_gives_position[k] = lane_gives_position[k] | ({3{lane_gives[k][p]}} & 3'(p));
      end
      lane_refills[k] = |lane_gives[k];
      lane_gives_valid[k] = |(lane_gives[k] & cand_valid);
      lane_gives_act[k] = block_act(cand_act, lane_gives[k]);
    end
    for (int i = 0; i < WINDOW; i++) begin
      refill[i] = 1'b0;
      for (int k = 0; k < LANES; k++)
        refill[i] = refill[i] | (lane_take[k][i] & lane_refills[k]);
    end
  end

  assign alloc = fresh | refill;

  // ROW AND BANK SUMMARIES
  // Every present row has exactly one head, so the head count is the number of rows.

  assign window_fill = 5'(count_ones(valid));
  assign window_rows = 5'(count_ones(head));

  always_comb begin
    row_busy = '0;
    row_full = '0;
    bank_busy = '0;
    for (int i = 0; i < WINDOW; i++) begin
      row_busy = row_busy | ({ROWS{valid[i]}} & slot_row_bit[i]);
      row_full = row_full | ({ROWS{valid[i] & blocked[i]}} & slot_row_bit[i]);
      bank_busy[0] = bank_busy[0] | (valid[i] & !slot_bank[i]);
      bank_busy[1] = bank_busy[1] | (valid[i] & slot_bank[i]);
    end
  end

  // ROW MATCHES
  // Row equality is settled from the registers before the pick is known, so the pick
  // only has to pass one AND-OR level to reach the blocked bits.

  logic [WINDOW-1:0] same_row [WINDOW];   // same_row[i][j]: slot j holds the row of slot i
  logic [WINDOW-1:0] word_row [BLOCKS];   // word_row[p][i]: valid slot i holds the row of block p in S
  logic [BLOCKS-1:0] word_row_kept;       // block p's row stays present after this pick
  logic [WINDOW-1:0] refill_row [LANES];  // refill_row[k][i]: valid slot i holds the row of the block lane k gives
  logic [LANES-1:0]  refill_row_kept;

  always_comb begin
    for (int i = 0; i < WINDOW; i++)
      for (int j = 0; j < WINDOW; j++)
        same_row[i][j] = (i != j) && (slot_row[i] == slot_row[j]);
    for (int p = 0; p < BLOCKS; p++) begin
      for (int i = 0; i < WINDOW; i++)
        word_row[p][i] = valid[i] & slot_row_bit[i][BLOCKS*cand_group + p];
      word_row_kept[p] = |(word_row[p] & ~picked);
    end
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < WINDOW; i++)
        refill_row[k][i] = valid[i] & |(slot_row_bit[i][BLOCKS*cand_group +: BLOCKS] & lane_gives[k]);
      refill_row_kept[k] = |(refill_row[k] & ~picked);
    end
  end

  // WINDOW UPDATE
  // A picked slot is neither valid nor blocked afterwards unless a lane refills it, so
  // the refill terms are ORed in without a select on the late pick.

  logic [WINDOW-1:0] valid_next;
  logic [WINDOW-1:0] blocked_next;
  logic [2:0]        slot_position [WINDOW];
  logic [31:0]       slot_act_next [WINDOW];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      logic        refill_valid;
      logic        refill_kept;
      logic [2:0]  refill_position;
      logic [31:0] refill_act;
      refill_valid = 1'b0;
      refill_kept = 1'b0;
      refill_position = '0;
      refill_act = '0;
      for (int k = 0; k < LANES; k++) begin
        refill_valid = refill_valid | (lane_take[k][i] & lane_gives_valid[k]);
        refill_kept = refill_kept | (lane_take[k][i] & refill_row_kept[k]);
        refill_position = refill_position | ({3{lane_take[k][i]}} & lane_gives_position[k]);
        refill_act = refill_act | ({32{lane_take[k][i]}} & lane_gives_act[k]);
      end

      slot_position[i] = '0;
      for (int p = 0; p < BLOCKS; p++)
        if (fresh_takes[i][p])
          slot_position[i] = 3'(p);

      if (fresh[i]) begin
        valid_next[i] = |(fresh_takes[i] & cand_valid);
        blocked_next[i] = |(fresh_takes[i] & word_row_kept);
      end else begin
        valid_next[i] = (valid[i] & !picked[i]) | refill_valid;
        blocked_next[i] = (blocked[i] & ~|(picked & same_row[i])) | refill_kept;
      end
      slot_position[i] = slot_position[i] | refill_position;
      slot_act_next[i] = block_act(cand_act, fresh_takes[i]) | refill_act;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      blocked <= '0;
    end else begin
      valid <= valid_next;
      blocked <= blocked_next;
    end
  end

  for (genvar low = 0; low < WINDOW - 1; low++) begin : g_order
    for (genvar high = low + 1; high < WINDOW; high++) begin : g_pair
      always_ff @(posedge clk) begin
        if (rst)
          low_first[pair_index(low, high)] <= 1'b0;
        else if ((alloc[low] | alloc[high]) & !(refill[low] & refill[high]))
          low_first[pair_index(low, high)] <= alloc[high] & !refill[low];
      end
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_slot
    logic        slot_clk;
    logic [3:0]  row_q;
    logic [2:0]  blk_q;
    logic        bank_q;
    logic [31:0] act_q;

    smu_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        row_q <= '0;
        blk_q <= '0;
        bank_q <= 1'b0;
        act_q <= '0;
      end else begin
        row_q <= {cand_group, slot_position[i]};
        blk_q <= cand_blk;
        bank_q <= cand_bank;
        act_q <= slot_act_next[i];
      end
    end

    assign slot_row[i] = row_q;
    assign slot_blk[i] = blk_q;
    assign slot_bank[i] = bank_q;
    assign slot_act[i] = act_q;
  end

  // LANE SELECT
  // The k-th oldest picked head goes to lane k, so lanes fill from lane 0.

  logic [LANES-1:0] lane_valid;
  logic [3:0]       lane_row [LANES];
  logic [2:0]       lane_blk [LANES];
  logic             lane_bank [LANES];
  logic [31:0]      lane_act [LANES];

  // Lane k is used exactly when the window holds more than k rows.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_valid
    assign lane_valid[k] = window_rows > 5'(k);
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_row[k] = '0;
      lane_blk[k] = '0;
      lane_bank[k] = 1'b0;
      lane_act[k] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        lane_row[k] = lane_row[k] | ({4{lane_take[k][i]}} & slot_row[i]);
        lane_blk[k] = lane_blk[k] | ({3{lane_take[k][i]}} & slot_blk[i]);
        lane_bank[k] = lane_bank[k] | (lane_take[k][i] & slot_bank[i]);
        lane_act[k] = lane_act[k] | ({32{lane_take[k][i]}} & slot_act[i]);
      end
    end
  end

  // WAVE END
  // The mark waits until the window is empty, so the empty group follows the wave's last block.

  logic wave_end_pending;
  logic wave_end_fire;

  assign wave_end_fire = wave_end_pending & ~|valid;

  always_ff @(posedge clk) begin
    if (rst)
      wave_end_pending <= 1'b0;
    else
      wave_end_pending <= cand_wave_end | (wave_end_pending & !wave_end_fire);
  end

  // ISSUE REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= '0;
      iss_wave_end <= 1'b0;
    end else begin
      iss_valid <= lane_valid;
      iss_wave_end <= wave_end_fire;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        lane_clk;
    logic [3:0]  row_q;
    logic [2:0]  blk_q;
    logic        bank_q;
    logic [31:0] act_q;

    smu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        row_q <= '0;
        blk_q <= '0;
        bank_q <= 1'b0;
        act_q <= '0;
      end else begin
        row_q <= lane_row[k];
        blk_q <= lane_blk[k];
        bank_q <= lane_bank[k];
        act_q <= lane_act[k];
      end
    end

    assign iss_row[4*k +: 4] = row_q;
    assign iss_blk[3*k +: 3] = blk_q;
    assign iss_bank[k] = bank_q;
    assign iss_act[32*k +: 32] = act_q;
  end

  // CHECKS
  // A candidate waits at most floor(a/L) + s cycles, with a <= CAPACITY-1 older
  // entries and s <= 1 older entry of its row.

  logic [2:0] wait_cycles [WINDOW];

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (rst | alloc[i])
        wait_cycles[i] <= '0;
      else if (valid[i] & !picked[i] & (wait_cycles[i] != 3'd7))
        wait_cycles[i] <= wait_cycles[i] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < WINDOW; i++)
        assert (!valid[i] || wait_cycles[i] <= 3'(WAIT_MAX))
          else $error("slot %0d waited more than %0d cycles", i, WAIT_MAX);
      for (int r = 0; r < ROWS; r++) begin
        count_t row_entries;
        row_entries = '0;
        for (int i = 0; i < WINDOW; i++)
          row_entries = row_entries + count_t'(valid[i] && slot_row[i] == 4'(r));
        assert (row_entries <= count_t'(2))
          else $error("row %0d has %0d candidates in the window", r, row_entries);
      end
      assert (window_fill <= 5'(CAPACITY))
        else $error("window holds %0d candidates, more than %0d", window_fill, CAPACITY);
      assert (!cand_word || count_ones(alloc) == count_t'(BLOCKS))
        else $error("word arrived with %0d slots for its eight blocks", count_ones(alloc));
      assert (!(cand_wave_end && wave_end_pending))
        else $error("second wave-end mark before the first was issued");
    end
  end

endmodule
