// Zero scanner that reads the nonzero words of each wave and hands their blocks to the window.
module smu_scan
  import smu_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic [1:0]     bank_full,
  input  logic [7:0]     bank_last_step,
  input  logic [511:0]   bank_zero,
  output logic [1:0]     bank_release,

  output logic           scan_rd_en,
  output logic           scan_rd_request,   // registered state alone, high in every cycle with scan_rd_en
  output logic           scan_rd_bank,
  output logic [7:0]     scan_rd_addr,
  input  logic [255:0]   scan_rd_data,

  input  logic [9:0]     wbank_pairs,
  output logic [1:0]     wbank_retire,

  input  logic           drain_done,

  input  logic [4:0]     window_fill,
  input  logic [4:0]     window_rows,
  input  logic [ROWS-1:0] row_busy,
  input  logic [ROWS-1:0] row_full,
  input  logic [1:0]     bank_busy,

  output logic           cand_word,
  output logic [7:0]     cand_valid,
  output logic           cand_group,
  output logic [2:0]     cand_blk,
  output logic           cand_bank,
  output logic [255:0]   cand_act,
  output logic           cand_wave_end
);

  localparam int WINDOW = 16;             // slots of smu_sched
  localparam int CAPACITY = (4 * LANES < WINDOW) ? 4 * LANES : WINDOW;  // 12 at L = 3 keeps the wait within four cycles
  localparam int FILL_MAX = CAPACITY - BLOCKS + LANES;

  // WAVE AND STEP STATE

  logic       wave_active;
  logic       drain_wait;                 // last wave's mark sent, drain not finished
  logic       act_bank;                   // activation bank of the current or next wave
  logic [3:0] step;
  logic       step_entered;
  logic       weight_bank;                // global step number mod 2
  logic [1:0] weight_live;                // bank holds a step of ours not yet retired

  logic [1:0] retire_q;

  // NEXT WORD OF THE STEP

  logic [15:0] words_left;                // nonzero words of the step not yet read
  logic        has_word;
  logic        last_word;
  logic [3:0]  next_word;

  assign has_word = |words_left;
  assign last_word = ((words_left & (words_left - 16'd1)) == 16'd0);

  always_comb begin
    next_word = '0;
    for (int w = 15; w >= 0; w--)
      if (words_left[w])
        next_word = 4'(w);
  end

  // WEIGHT READINESS
  // A step starts only once the bank's previous step is retired, and its block b
  // waits for pairs 2b and 2b+1.

  logic       step_ready;
  logic [4:0] pairs_loaded;
  logic       weights_ready;

  assign step_ready = wave_active & (step_entered | !weight_live[weight_bank]);
  assign pairs_loaded = wbank_pairs[5*weight_bank +: 5];
  assign weights_ready = pairs_loaded >= {next_word[3:1], 1'b0} + 5'd2;

  // WINDOW ADMISSION
  // A word read now enters at the end of the next cycle, into slots free then or
  // emptied by that cycle's pick. No row holds more than two candidates, so with at
  // most FILL_MAX candidates at the start of that cycle its pick leaves room for eight
  // blocks within CAPACITY. This cycle's pick is certain from the counts alone, and
  // the blocks of the word now in S come late from its zero detect, so they are
  // compared last.

  logic              all_rows_now;        // every present row issues this cycle
  logic [4:0]        left_now;
  logic [BLOCKS:0]   room_for;            // room_for[n]: the word in S may bring n blocks
  logic [BLOCKS-1:0] block_nonzero;       // zero detect of the word in S, meaningful with cand_word
  logic [3:0]        blocks_in_s;
  logic              fill_room;

  assign all_rows_now = window_rows <= 5'(LANES);
  assign left_now = all_rows_now ? window_fill - window_rows : window_fill - 5'(LANES);

  for (genvar n = 0; n <= BLOCKS; n++) begin : g_room
    if (n <= FILL_MAX) begin : g_some
      assign room_for[n] = left_now <= 5'(FILL_MAX - n);
    end else begin : g_none
      assign room_for[n] = 1'b0;
    end
  end

  assign fill_room = room_for[0];

  always_comb begin
    blocks_in_s = '0;
    for (int i = 0; i < BLOCKS; i++)
      blocks_in_s = blocks_in_s + 4'(block_nonzero[i]);
  end

  // ROW LIMIT
  // At most one candidate of each of the word's rows may be left when it enters.

  logic [ROWS-1:0] row_left_one;
  logic [ROWS-1:0] row_left_two;
  logic [1:0]      group_room;            // no row of the group keeps two candidates
  logic [1:0]      group_fit;             // the word in S adds none to a row that keeps one

  assign row_left_one = row_full | (row_busy & {ROWS{!all_rows_now}});
  assign row_left_two = row_full & {ROWS{!all_rows_now}};

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [BLOCKS-1:0] word_hits;
    assign word_hits = (cand_group == g[0]) ? block_nonzero : '0;
    assign group_room[g] = ~|row_left_two[BLOCKS*g +: BLOCKS];
    assign group_fit[g] = ~|(row_left_one[BLOCKS*g +: BLOCKS] & word_hits);
  end

  // READ DECISION
  // Only the zero detect of the word in S arrives late, so the read is an early
  // request and a late fit. The fit takes the raw zero detect and is qualified by
  // cand_word last, which keeps the wide AND out of the path.

  logic read_request;
  logic word_fits;
  logic read_word;
  logic enter_step;
  logic wave_start;

  assign read_request = step_ready & has_word & weights_ready & fill_room & group_room[next_word[0]];
  assign word_fits = !cand_word | (room_for[blocks_in_s] & group_fit[next_word[0]]);
  assign read_word = read_request & word_fits;
  assign enter_step = step_ready & !step_entered;
  assign wave_start = !wave_active & !drain_wait & bank_full[act_bank];

  assign scan_rd_en = read_word;
  assign scan_rd_request = read_request;
  assign scan_rd_bank = act_bank;
  assign scan_rd_addr = {step, next_word};

  // STEP AND WAVE PROGRESS
  // The progress is registered for both outcomes of this cycle's read and selected
  // by cand_word in the next cycle, so the late read decision drives one register.
  // It carries the step's unread words rather than a word pointer, so the zero bits
  // are looked up only when a step starts.

  typedef struct packed {
    logic        wave_active;
    logic        drain_wait;
    logic        act_bank;
    logic [3:0]  last_step;
    logic [3:0]  step;
    logic [15:0] words_left;
    logic        step_entered;
    logic        weight_bank;
    logic        wave_done;
  } progress_t;

  progress_t progress;
  progress_t progress_idle;               // no word read in the last cycle
  progress_t progress_read;               // a word read in the last cycle
  progress_t after_idle;
  progress_t after_read;

  function automatic progress_t advance(progress_t state, logic read, logic step_done);
    progress_t next;
    next = state;
    next.wave_done = step_done & (state.step == state.last_step);

    if (wave_start) begin
      next.wave_active = 1'b1;
      next.last_step = bank_last_step[4*state.act_bank +: 4];
      next.step = '0;
    end

    if (enter_step)
      next.step_entered = 1'b1;

    if (read)
      next.words_left = state.words_left & (state.words_left - 16'd1);

    if (step_done) begin
      next.step_entered = 1'b0;
      next.weight_bank = !state.weight_bank;
      next.step = state.step + 4'd1;
    end

    if (wave_start | step_done)
      next.words_left = ~bank_zero[256*state.act_bank + 16*next.step +: 16];

    if (next.wave_done) begin
      next.wave_active = 1'b0;
      next.act_bank = !state.act_bank;
      next.drain_wait = 1'b1;
    end else if (drain_done) begin
      next.drain_wait = 1'b0;
    end
    return next;
  endfunction

  assign progress = cand_word ? progress_read : progress_idle;

  always_comb begin
    after_idle = advance(progress, 1'b0, step_ready & !has_word);
    after_read = advance(progress, 1'b1, last_word);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      progress_idle <= '0;
      progress_read <= '0;
    end else begin
      progress_idle <= after_idle;
      progress_read <= after_read;
    end
  end

  assign wave_active = progress.wave_active;
  assign drain_wait = progress.drain_wait;
  assign act_bank = progress.act_bank;
  assign step = progress.step;
  assign words_left = progress.words_left;
  assign step_entered = progress.step_entered;
  assign weight_bank = progress.weight_bank;

  // The wave-end mark and the bank release leave with the word's S cycle.
  logic [1:0] release_idle;
  logic [1:0] release_read;
  logic       mark_idle;
  logic       mark_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_idle <= '0;
      release_read <= '0;
      mark_idle <= 1'b0;
      mark_read <= 1'b0;
    end else begin
      release_idle <= {after_idle.wave_done & act_bank, after_idle.wave_done & !act_bank};
      release_read <= {after_read.wave_done & act_bank, after_read.wave_done & !act_bank};
      mark_idle <= after_idle.wave_done;
      mark_read <= after_read.wave_done;
    end
  end

  assign bank_release = cand_word ? release_read : release_idle;
  assign cand_wave_end = cand_word ? mark_read : mark_idle;

  // WEIGHT BANK RETIRE
  // A bank's step is retired once the scanner has left it, nothing of it is in S or
  // the window, and the loader has read all 16 pairs.

  logic [1:0] retire_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic reading;
      logic in_flight;
      reading = step_entered & (weight_bank == k[0]);
      in_flight = cand_word & (cand_bank == k[0]);
      retire_next[k] = weight_live[k] & !retire_q[k] & !reading & !in_flight & !bank_busy[k] & (wbank_pairs[5*k +: 5] == 5'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_q <= '0;
      weight_live <= '0;
    end else begin
      retire_q <= retire_next;
      for (int k = 0; k < 2; k++)
        weight_live[k] <= (weight_live[k] & !retire_q[k]) | (enter_step & (weight_bank == k[0]));
    end
  end

  assign wbank_retire = retire_q;

  // S STAGE

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_word <= 1'b0;
      cand_group <= 1'b0;
      cand_blk <= '0;
      cand_bank <= 1'b0;
    end else begin
      cand_word <= read_word;
      cand_group <= next_word[0];
      cand_blk <= next_word[3:1];
      cand_bank <= weight_bank;
    end
  end

  for (genvar i = 0; i < BLOCKS; i++) begin : g_zero
    assign block_nonzero[i] = |scan_rd_data[32*i +: 32];
  end

  assign cand_valid = {BLOCKS{cand_word}} & block_nonzero;

  assign cand_act = scan_rd_data;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!read_word || bank_full[act_bank])
        else $error("read of activation bank %0d while it is not full", act_bank);
    end
  end

endmodule
