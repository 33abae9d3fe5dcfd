`timescale 1ns / 1ps

module smu_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;
  localparam logic [11:0] ADDR_WAVES = 12'h018;
  localparam logic [11:0] ADDR_STALLS = 12'h01C;

  localparam logic [3:0] ACT_TLAST = 4'h1;
  localparam logic [3:0] WGT_TLAST = 4'h2;
  localparam logic [3:0] CMD_RSVD = 4'h4;
  localparam logic [3:0] NO_WEIGHTS = 4'h8;

  localparam logic [63:0] RESERVED_MASK = 64'hFFFF_FFFF_FFFF_00E0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int PROGRESS_LIMIT = 20000;     // clk cycles without a result beat while one is owed

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real period_ns = 0.943;
  int cycle = 0;

  // DUT PORTS
  logic [255:0] act_tdata = '0;
  logic act_tvalid = 1'b0;
  logic act_tlast = 1'b0;
  wire act_tready;
  logic [127:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 1'b0;
  wire wgt_tready;
  wire [127:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  wire [7:0] res_tuser;
  logic res_tready = 1'b0;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = '0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  smu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_tdata  (act_tdata),
    .act_tvalid (act_tvalid),
    .act_tlast  (act_tlast),
    .act_tready (act_tready),
    .wgt_tdata  (wgt_tdata),
    .wgt_tvalid (wgt_tvalid),
    .wgt_tlast  (wgt_tlast),
    .wgt_tready (wgt_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .res_tready (res_tready),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int lanes = 4;
  bit monitors_on = 1'b0;

  // Traffic still to be offered, in order
  logic [63:0] cmd_queue[$];
  logic [256:0] act_queue[$];              // {tlast, data}
  logic [128:0] wgt_queue[$];
  logic [135:0] expect_queue[$];           // {tag, data}, one entry a result beat

  // Wave under construction
  logic [255:0] wave_act[256];
  logic [127:0] wave_wgt[512];
  bit wave_act_last[256];
  bit wave_wgt_last[512];
  bit extreme_values = 1'b0;

  // Golden state since the last compute reset
  logic [127:0] resident_wgt[512];
  int resident_steps = 0;
  logic [3:0] expected_errors = '0;
  int expected_blocks = 0;
  int unweighted_blocks = 0;               // blocks of steps without weights, which BLOCKS may omit

  // Port accounting since the last compute reset
  int cmds_taken = 0;
  int act_taken = 0;
  int wgt_taken = 0;
  int waves_returned = 0;
  int result_beat = 0;
  int outstanding = 0;
  int stall_count = 0;
  int busy_cycles = 0;
  int busy_periods = 0;

  // Per-wave records over the whole run
  int tlast_cycle[$];
  int first_cycle[$];
  int wave_gaps[$];
  int wave_idle[$];
  int gap_in_wave = 0;
  int idle_since_last = 0;

  // Source and sink behaviour
  int cmd_stall_pct = 0;
  int act_stall_pct = 0;
  int wgt_stall_pct = 0;
  typedef enum {SINK_READY, SINK_RANDOM, SINK_HOLD, SINK_STALL_AT} sink_mode_t;
  sink_mode_t sink_mode = SINK_READY;
  int sink_stall_pct = 0;
  int stall_beat = 0;
  int stall_length = 0;
  int stall_seen = 0;
  bit stall_done = 1'b0;
  int progress_idle = 0;

  // APB observation
  bit apb_waiting = 1'b0;
  realtime apb_setup_time = 0.0;           // start of the current access's setup phase
  realtime pclk_rise_time = 0.0;
  realtime presetn_change_time = 0.0;
  int outstanding_min = 0;
  int outstanding_max = 0;
  bit stalled_always = 1'b0;
  bit stalled_ever = 1'b0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s seed %0d cycle %0d: %s", test_name, seed, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  endtask

  // CLOCKS
  task automatic run_clocks(realtime pclk_phase);
    int period_ps = int'(period_ns * 1000.0);
    realtime high = (period_ps / 2) / 1000.0;
    realtime low = (period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(low) clk = 1'b1;
        #(high) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          #(PCLK_PERIOD / 2) pclk = 1'b1;
          #(PCLK_PERIOD / 2) pclk = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge pclk) pclk_rise_time = $realtime;

  always @(presetn) presetn_change_time = $realtime;

  // COMMAND SOURCE
  always @(posedge clk) begin
    automatic bit taken = cmd_valid && cmd_ready;
    if (taken) begin
      void'(cmd_queue.pop_front());
      cmds_taken++;
    end
    if (cmd_valid && !taken) begin
      // Only a compute reset empties the queue under a pending command
      if (cmd_queue.size() > 0)
        cmd_data <= cmd_queue[0];
      else
        cmd_valid <= 1'b0;
    end else if (cmd_queue.size() > 0 && $urandom_range(99) >= cmd_stall_pct) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_queue[0];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // ACTIVATION SOURCE
  always @(posedge clk) begin
    automatic bit taken = act_tvalid && act_tready;
    if (taken) begin
      void'(act_queue.pop_front());
      act_taken++;
    end
    if (act_tvalid && !taken) begin
      if (act_queue.size() > 0)
        {act_tlast, act_tdata} <= act_queue[0];
      else
        act_tvalid <= 1'b0;
    end else if (act_queue.size() > 0 && $urandom_range(99) >= act_stall_pct) begin
      act_tvalid <= 1'b1;
      {act_tlast, act_tdata} <= act_queue[0];
    end else begin
      act_tvalid <= 1'b0;
    end
  end

  // WEIGHT SOURCE
  always @(posedge clk) begin
    automatic bit taken = wgt_tvalid && wgt_tready;
    if (taken) begin
      void'(wgt_queue.pop_front());
      wgt_taken++;
    end
    if (wgt_tvalid && !taken) begin
      if (wgt_queue.size() > 0)
        {wgt_tlast, wgt_tdata} <= wgt_queue[0];
      else
        wgt_tvalid <= 1'b0;
    end else if (wgt_queue.size() > 0 && $urandom_range(99) >= wgt_stall_pct) begin
      wgt_tvalid <= 1'b1;
      {wgt_tlast, wgt_tdata} <= wgt_queue[0];
    end else begin
      wgt_tvalid <= 1'b0;
    end
  end

  // RESULT SINK
  function automatic void check_beat();
    logic [135:0] expected;
    bit expected_last = result_beat == 63;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result beat with none owed: tuser %02h tlast %0b data %032h", res_tuser, res_tlast, res_tdata));
      return;
    end
    expected = expect_queue.pop_front();
    if (res_tdata !== expected[127:0] || res_tuser !== expected[135:128] || res_tlast !== expected_last)
      fail($sformatf("wave %0d beat %0d (row %0d, columns %0d to %0d): expected tuser %02h tlast %0b data %032h, seen tuser %02h tlast %0b data %032h",
                     waves_returned, result_beat, result_beat / 4, 4 * (result_beat % 4), 4 * (result_beat % 4) + 3,
                     expected[135:128], expected_last, expected[127:0], res_tuser, res_tlast, res_tdata));
    if (result_beat == 0)
      first_cycle.push_back(cycle);
    if (expected_last) begin
      waves_returned++;
      tlast_cycle.push_back(cycle);
      wave_gaps.push_back(gap_in_wave);
      wave_idle.push_back(idle_since_last);
      idle_since_last = 0;
    end
    result_beat = expected_last ? 0 : result_beat + 1;
  endfunction

  always @(posedge clk) begin
    automatic bit taken = res_tvalid && res_tready;

    // Counters that the registers must match. Stalls count only once the resets have
    // acted, because res_tvalid is arbitrary at the first edge from a random start.
    if (outstanding > 0)
      busy_cycles++;
    if (monitors_on && res_tvalid && !res_tready)
      stall_count++;
    if (!res_tvalid)
      idle_since_last++;
    if (result_beat == 0)
      gap_in_wave = 0;
    else if (!res_tvalid)
      gap_in_wave++;
    if (outstanding < outstanding_min)
      outstanding_min = outstanding;
    if (outstanding > outstanding_max)
      outstanding_max = outstanding;
    if (res_tvalid && !res_tready)
      stalled_ever = 1'b1;
    else
      stalled_always = 1'b0;

    if (cmd_valid && cmd_ready) begin
      if (outstanding == 0)
        busy_periods++;
      outstanding++;
    end
    if (taken) begin
      if (res_tlast)
        outstanding--;
      check_beat();
    end

    // Progress watchdog
    if (expect_queue.size() > 0 && !taken && sink_mode != SINK_HOLD)
      progress_idle++;
    else
      progress_idle = 0;
    if (progress_idle > PROGRESS_LIMIT) begin
      fail($sformatf("no result beat for %0d cycles with %0d beats owed", PROGRESS_LIMIT, expect_queue.size()));
      finish_run();
    end

    // Next ready
    case (sink_mode)
      SINK_READY: res_tready <= 1'b1;
      SINK_RANDOM: res_tready <= $urandom_range(99) >= sink_stall_pct;
      SINK_HOLD: res_tready <= 1'b0;
      SINK_STALL_AT: begin
        // Refuse beat stall_beat of every wave for stall_length cycles once it shows
        if (taken && res_tlast)
          stall_done = 1'b0;
        if (result_beat == stall_beat && !stall_done) begin
          if (res_tvalid && !taken)
            stall_seen++;
          if (stall_seen >= stall_length) begin
            stall_done = 1'b1;
            stall_seen = 0;
          end
          res_tready <= stall_done;
        end else begin
          res_tready <= 1'b1;
        end
      end
      default: res_tready <= 1'b1;
    endcase
  end

  // PROTOCOL MONITORS
  // No transfer may complete on any edge while rst_n is low
  always @(posedge clk) begin
    if (monitors_on && !rst_n && (act_tready || wgt_tready || cmd_ready || res_tvalid))
      fail($sformatf("transfer possible while rst_n is low: act_tready %0b wgt_tready %0b cmd_ready %0b res_tvalid %0b",
                     act_tready, wgt_tready, cmd_ready, res_tvalid));
  end

  always @(negedge rst_n) begin
    if (monitors_on) begin
      #0.001;
      if (act_tready || wgt_tready || cmd_ready || res_tvalid)
        fail("ready or res_tvalid did not fall at once with rst_n");
    end
  end

  // A refused result beat holds until taken
  logic [136:0] held_beat = '0;
  bit beat_held = 1'b0;
  always @(posedge clk) begin
    if (monitors_on && rst_n && beat_held && (!res_tvalid || {res_tlast, res_tuser, res_tdata} !== held_beat))
      fail("result beat changed or withdrawn before it was taken");
    beat_held = rst_n && res_tvalid && !res_tready;
    held_beat = {res_tlast, res_tuser, res_tdata};
  end

  always @(negedge rst_n) beat_held = 1'b0;

  // APB outputs change only on pclk edges, and pready is low during presetn
  always @(pready or pslverr or prdata) begin
    if (monitors_on && presetn && $realtime != pclk_rise_time && $realtime != presetn_change_time)
      fail($sformatf("APB outputs changed between pclk edges at %0t", $realtime));
  end

  always @(posedge pclk) begin
    if (monitors_on && !presetn && pready)
      fail("pready high during presetn");
  end

  // TRAFFIC
  // Loops in these functions and in the tests carry unroll_disable. The simulator inlines every
  // call, and unrolled copies of the loops exhausted its memory while building the bench.
  function automatic logic [31:0] random_block();
    logic [31:0] value;
    /* verilator unroll_disable */
    for (int j = 0; j < 4; j++) begin
      if (extreme_values)
        case ($urandom_range(2))
          0: value[8 * j +: 8] = 8'h80;
          1: value[8 * j +: 8] = 8'h7F;
          default: value[8 * j +: 8] = 8'hFF;
        endcase
      else
        value[8 * j +: 8] = 8'($urandom);
    end
    if (value == '0)
      value[8 * $urandom_range(3) +: 8] = 8'h80;
    return value;
  endfunction

  typedef enum {DENSE, ZERO, HALF_SCATTERED, HALF_GROUPED, SPARSE, ONE_ROW, FIRST_BLOCK, LAST_BLOCK} pattern_t;

  function automatic void fill_step(int step, pattern_t pattern, int percent = 50, int row_select = 0);
    /* verilator unroll_disable */
    for (int row = 0; row < 16; row++) begin
      /* verilator unroll_disable */
      for (int block = 0; block < 8; block++) begin
        bit nonzero;
        case (pattern)
          DENSE: nonzero = 1'b1;
          HALF_SCATTERED: nonzero = (row + block) % 2 == 0;
          HALF_GROUPED: nonzero = block < 4;
          SPARSE: nonzero = $urandom_range(99) < percent;
          ONE_ROW: nonzero = row == row_select;
          FIRST_BLOCK: nonzero = block == 0;
          LAST_BLOCK: nonzero = block == 7;
          default: nonzero = 1'b0;
        endcase
        wave_act[16 * step + 2 * block + row / 8][32 * (row % 8) +: 32] = nonzero ? random_block() : 32'h0;
      end
    end
  endfunction

  function automatic void fill_wave(int steps, pattern_t pattern, int percent = 50, int row_select = 0);
    for (int step = 0; step < steps; step++)
      fill_step(step, pattern, percent, row_select);
  endfunction

  function automatic void fill_weights(int steps);
    for (int k = 0; k < 32 * steps; k++) begin
      for (int j = 0; j < 4; j++)
        wave_wgt[k][32 * j +: 32] = extreme_values ? {4{($urandom_range(1) != 0) ? 8'h80 : 8'h7F}} : $urandom;
    end
  endfunction

  function automatic pattern_t random_pattern();
    case ($urandom_range(9))
      0: return DENSE;
      1: return ZERO;
      2: return HALF_SCATTERED;
      3: return HALF_GROUPED;
      4: return ONE_ROW;
      5: return FIRST_BLOCK;
      6: return LAST_BLOCK;
      default: return SPARSE;
    endcase
  endfunction

  function automatic void fill_random_wave(int steps);
    extreme_values = $urandom_range(9) == 0;
    for (int step = 0; step < steps; step++)
      fill_step(step, random_pattern(), $urandom_range(100), $urandom_range(15));
  endfunction

  // GOLDEN MODEL
  // Every offered wave waits here in command order, and this one process computes its tile.
  logic [63:0] golden_commands[$];
  logic [255:0] golden_act[$];
  logic [127:0] golden_wgt[$];

  always begin
    logic [63:0] command;
    int steps;
    int result[16][16];
    logic [255:0] activations[256];
    wait (golden_commands.size() > 0);
    command = golden_commands.pop_front();
    steps = int'(command[3:0]) + 1;

    if (command[4]) begin
      for (int n = 0; n < 32 * steps; n++)
        resident_wgt[n] = golden_wgt.pop_front();
      resident_steps = steps;
    end
    if (steps > resident_steps)
      expected_errors |= NO_WEIGHTS;
    for (int n = 0; n < 16 * steps; n++)
      activations[n] = golden_act.pop_front();

    /* verilator unroll_disable */
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++)
        result[row][column] = 0;
    end
    for (int step = 0; step < steps; step++) begin
      /* verilator unroll_disable */
      for (int row = 0; row < 16; row++) begin
        /* verilator unroll_disable */
        for (int block = 0; block < 8; block++) begin
          logic [31:0] block_data;
          block_data = activations[16 * step + 2 * block + row / 8][32 * (row % 8) +: 32];
          if (block_data == '0)
            continue;
          expected_blocks++;
          if (step >= resident_steps) begin
            unweighted_blocks++;
            continue;
          end
          for (int j = 0; j < 4; j++) begin
            int activation;
            logic [127:0] weights;
            activation = int'($signed(block_data[8 * j +: 8]));
            weights = resident_wgt[32 * step + 4 * block + j];
            for (int column = 0; column < 16; column++)
              result[row][column] += activation * int'($signed(weights[8 * column +: 8]));
          end
        end
      end
    end

    /* verilator unroll_disable */
    for (int beat = 0; beat < 64; beat++) begin
      logic [127:0] data;
      for (int j = 0; j < 4; j++)
        data[32 * j +: 32] = result[beat / 4][4 * (beat % 4) + j];
      expect_queue.push_back({command[15:8], data});
    end
  end

  // Offers one wave on the three inputs, with the framing in wave_act_last and wave_wgt_last
  function automatic void push_wave(logic [63:0] command);
    int steps = int'(command[3:0]) + 1;
    bit load = command[4];
    if ((command & RESERVED_MASK) != '0)
      expected_errors |= CMD_RSVD;
    cmd_queue.push_back(command);
    golden_commands.push_back(command);
    if (load) begin
      for (int n = 0; n < 32 * steps; n++) begin
        if (wave_wgt_last[n] != (n == 32 * steps - 1))
          expected_errors |= WGT_TLAST;
        wgt_queue.push_back({wave_wgt_last[n], wave_wgt[n]});
        golden_wgt.push_back(wave_wgt[n]);
      end
    end
    for (int n = 0; n < 16 * steps; n++) begin
      if (wave_act_last[n] != (n == 16 * steps - 1))
        expected_errors |= ACT_TLAST;
      act_queue.push_back({wave_act_last[n], wave_act[n]});
      golden_act.push_back(wave_act[n]);
    end
  endfunction

  function automatic void queue_wave(int steps, bit load, logic [7:0] tag, logic [63:0] reserved = '0,
                                     int act_extra_last = -1, bit act_drop_last = 1'b0,
                                     int wgt_extra_last = -1, bit wgt_drop_last = 1'b0);
    for (int n = 0; n < 16 * steps; n++)
      wave_act_last[n] = (n == 16 * steps - 1 && !act_drop_last) || n == act_extra_last;
    for (int n = 0; n < 32 * steps; n++)
      wave_wgt_last[n] = (n == 32 * steps - 1 && !wgt_drop_last) || n == wgt_extra_last;
    push_wave((reserved & RESERVED_MASK) | {48'h0, tag, 3'b000, load, 4'(steps - 1)});
  endfunction

  // Golden state after a compute reset; traffic not yet taken is dropped
  function automatic void flush_compute();
    cmd_queue.delete();
    act_queue.delete();
    wgt_queue.delete();
    expect_queue.delete();
    golden_commands.delete();
    golden_act.delete();
    golden_wgt.delete();
    resident_steps = 0;
    expected_errors = '0;
    expected_blocks = 0;
    unweighted_blocks = 0;
    outstanding = 0;
    cmds_taken = 0;
    act_taken = 0;
    wgt_taken = 0;
    waves_returned = 0;
    result_beat = 0;
    stall_count = 0;
    busy_cycles = 0;
    busy_periods = 0;
  endfunction

  task automatic wait_idle(int limit = 200000);
    int waited = 0;
    while ((golden_commands.size() > 0 || cmd_queue.size() > 0 || act_queue.size() > 0 || wgt_queue.size() > 0 || expect_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles: %0d commands, %0d activation beats, %0d weight beats, %0d result beats left",
                     limit, cmd_queue.size(), act_queue.size(), wgt_queue.size(), expect_queue.size()));
    repeat (8) @(posedge clk);
  endtask

  // APB MASTER
  // One process drives the bus, so that the simulator inlines only a short request and wait at
  // each access in the tests instead of the whole bus sequence.
  bit apb_go = 1'b0;
  bit apb_request_write = 1'b0;
  bit apb_request_immediate = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  bit apb_response_completed = 1'b0;
  int apb_response_waits = 0;

  always begin
    int waited;
    wait (apb_go);
    waited = 0;
    apb_response_completed = 1'b0;
    apb_response_error = 1'b0;
    apb_response_data = '0;
    apb_response_waits = 0;

    // An immediate access starts its setup phase now, between pclk edges
    if (apb_request_immediate) begin
      apb_setup_time = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_data;
    end else begin
      @(posedge pclk);
      apb_setup_time = $realtime;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_request_write;
      paddr <= apb_request_address;
      pwdata <= apb_request_data;
    end
    apb_waiting = 1'b1;
    @(posedge pclk);
    penable <= 1'b1;

    while (waited < 200) begin
      @(posedge pclk);
      if (!presetn)
        break;
      if (pready) begin
        apb_response_completed = 1'b1;
        apb_response_data = prdata;
        apb_response_error = pslverr;
        break;
      end
      waited++;
    end
    // Every access completes within 10 pclk cycles of its access phase
    if (waited >= 10)
      fail($sformatf("APB access to %03h %s", apb_request_address,
                     apb_response_completed ? $sformatf("took %0d pclk cycles, over 10", waited + 1) : "never completed"));
    apb_response_waits = waited;
    apb_waiting = 1'b0;
    psel <= 1'b0;
    penable <= 1'b0;
    apb_go = 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output bit error, output bit completed,
                              input bit immediate = 1'b0);
    wait (!apb_go);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data_in;
    apb_request_immediate = immediate;
    apb_go = 1'b1;
    wait (!apb_go);
    data_out = apb_response_data;
    error = apb_response_error;
    completed = apb_response_completed;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_transfer(1'b0, address, '0, data, error, completed);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, data, ignored, error, completed);
    if (error)
      fail($sformatf("APB write to %03h answered pslverr", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error || data !== expected)
      fail($sformatf("%s: expected %08h, read %08h with pslverr %0b", name, expected, data, error));
  endtask

  // An access that the slave must answer without wait states
  task automatic check_quick(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                             input bit expected_error, input logic [31:0] expected_data, input string name);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_transfer(write, address, data_in, data, error, completed);
    if (!completed || error != expected_error || (!write && data !== expected_data) || apb_response_waits != 0)
      fail($sformatf("%s: pslverr %0b, read %08h after %0d wait states; expected pslverr %0b, %08h, no wait state",
                     name, error, data, apb_response_waits, expected_error, expected_data));
  endtask

  task automatic check_id();
    logic [31:0] data;
    bit error;
    apb_read(ADDR_ID, data, error);
    if (error || data[31:8] !== 24'h534D01 || data[7:0] < 3 || data[7:0] > 6)
      fail($sformatf("ID: read %08h with pslverr %0b", data, error));
    else
      lanes = int'(data[7:0]);
  endtask

  // Every register against the port accounting, with the unit idle
  task automatic check_counters(input string when);
    logic [31:0] data;
    bit error;
    int slack = 2 * busy_periods + 2;
    check_register(ADDR_STATUS, 32'h0, {when, ": STATUS"});
    check_register(ADDR_ERROR, {28'h0, expected_errors}, {when, ": ERROR"});
    check_register(ADDR_WAVES, waves_returned, {when, ": WAVES"});
    apb_read(ADDR_BLOCKS, data, error);
    if (error || int'(data) < expected_blocks - unweighted_blocks || int'(data) > expected_blocks)
      fail($sformatf("%s: BLOCKS read %0d with pslverr %0b, expected %0d to %0d",
                     when, data, error, expected_blocks - unweighted_blocks, expected_blocks));
    check_register(ADDR_STALLS, stall_count, {when, ": STALLS"});
    apb_read(ADDR_CYCLES, data, error);
    if (error || int'(data) < busy_cycles - slack || int'(data) > busy_cycles + slack)
      fail($sformatf("%s: CYCLES read %0d with pslverr %0b, busy for %0d cycles in %0d periods",
                     when, data, error, busy_cycles, busy_periods));
  endtask

  // STATUS while traffic runs, against the outstanding waves seen around the read
  task automatic check_status_live();
    logic [31:0] data;
    bit error;
    outstanding_min = outstanding;
    outstanding_max = outstanding_min;
    stalled_always = 1'b1;
    stalled_ever = 1'b0;
    apb_read(ADDR_STATUS, data, error);
    if (error) begin
      fail("STATUS read answered pslverr");
    end else begin
      if (outstanding_min > 0 && !data[0])
        fail($sformatf("STATUS %08h: busy clear with %0d to %0d waves outstanding", data, outstanding_min, outstanding_max));
      if (outstanding_max == 0 && data[0])
        fail($sformatf("STATUS %08h: busy set with nothing outstanding", data));
      if (int'(data[4:1]) < (outstanding_min > 15 ? 15 : outstanding_min) || int'(data[4:1]) > outstanding_max)
        fail($sformatf("STATUS %08h: %0d waves outstanding, seen %0d to %0d", data, data[4:1], outstanding_min, outstanding_max));
      if (stalled_always && !data[5])
        fail($sformatf("STATUS %08h: stall bit clear while the result stream was refused", data));
      if (!stalled_ever && data[5])
        fail($sformatf("STATUS %08h: stall bit set with no refused beat", data));
    end
  endtask

  // MEASUREMENT
  // Mean distance between the last result beats of waves first and last
  function automatic real wave_period(int first, int last);
    if (last >= tlast_cycle.size()) begin
      fail($sformatf("only %0d waves returned, %0d needed for a rate", tlast_cycle.size(), last + 1));
      return 0.0;
    end
    return real'(tlast_cycle[last] - tlast_cycle[first]) / real'(last - first);
  endfunction

  // TESTS
  task automatic start_run(int pclk_offset_ps);
    // Both resets fall before the first clock edge, so that the asynchronous clear
    // acts from any start state
    #0.01;
    rst_n = 1'b0;
    presetn = 1'b0;
    run_clocks(pclk_offset_ps / 1000.0);
    // Both reset synchronizers see clock edges while their reset is low
    repeat (3) @(posedge pclk);
    repeat (6) @(posedge clk);
    #(0.31 * period_ns);
    presetn = 1'b1;
    #(PCLK_PERIOD * 1.37);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    repeat (4) @(posedge clk);
    check_id();
  endtask

  // Sustained dense and half-zero waves with resident weights, no stalls and no back-pressure
  task automatic test_workload();
    int base;
    real dense_16, dense_8, scattered_16, scattered_8, grouped_16, grouped_8;
    real dense_step, scattered_step, grouped_step, half_limit;

    fill_weights(16);
    fill_wave(16, DENSE);
    queue_wave(16, 1'b1, 8'h00);
    /* verilator unroll_disable */
    for (int group = 0; group < 6; group++) begin
      int steps = group % 2 == 0 ? 16 : 8;
      pattern_t pattern = group < 2 ? DENSE : group < 4 ? HALF_SCATTERED : HALF_GROUPED;
      for (int wave = 0; wave < 4; wave++) begin
        fill_wave(steps, pattern);
        queue_wave(steps, 1'b0, 8'(1 + 4 * group + wave));
      end
    end
    wait_idle();

    // Steady state over the last two waves of each group of four
    base = 1;
    dense_16 = wave_period(base + 1, base + 3);
    dense_8 = wave_period(base + 5, base + 7);
    scattered_16 = wave_period(base + 9, base + 11);
    scattered_8 = wave_period(base + 13, base + 15);
    grouped_16 = wave_period(base + 17, base + 19);
    grouped_8 = wave_period(base + 21, base + 23);
    dense_step = (dense_16 - dense_8) / 8.0;
    scattered_step = (scattered_16 - scattered_8) / 8.0;
    grouped_step = (grouped_16 - grouped_8) / 8.0;
    $display("wave periods (cycles): dense 16 steps %0.1f, 8 steps %0.1f; scattered half-zero %0.1f, %0.1f; grouped half-zero %0.1f, %0.1f",
             dense_16, dense_8, scattered_16, scattered_8, grouped_16, grouped_8);
    $display("half-zero step with zeros grouped along K: %0.2f cycles", grouped_step);
    $display("dense step ratio X*L/128: %0.4f", dense_step * lanes / 128.0);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE dense_step_cycles %0.2f", dense_step);
    $display("FIGURE half_step_cycles %0.2f", scattered_step);
    if (dense_step * lanes / 128.0 > 1.01)
      fail($sformatf("dense step takes %0.2f cycles, over 1.01 x 128/%0d", dense_step, lanes));

    // The half-zero figure is recorded, against 16 to 18 cycles expected at L = 4
    half_limit = (64.0 / lanes > 16.0 ? 64.0 / lanes : 16.0) * 18.0 / 16.0;
    if (scattered_step > half_limit || grouped_step > half_limit)
      $display("note: a half-zero step takes more than the expected %0.2f cycles", half_limit);
    for (int wave = 0; wave < tlast_cycle.size(); wave++)
      if (wave_gaps[wave] != 0)
        fail($sformatf("wave %0d: res_tvalid fell for %0d cycles inside the wave with no back-pressure", wave, wave_gaps[wave]));
    check_counters("after the workload");
  endtask

  // Weight-loading dense waves back to back
  task automatic test_loading();
    real load_16, load_8, load_step, limit;
    /* verilator unroll_disable */
    for (int wave = 0; wave < 8; wave++) begin
      int steps = wave < 4 ? 16 : 8;
      fill_weights(steps);
      fill_wave(steps, DENSE);
      queue_wave(steps, 1'b1, 8'(8'h80 + wave));
    end
    wait_idle();
    load_16 = wave_period(1, 3);
    load_8 = wave_period(5, 7);
    load_step = (load_16 - load_8) / 8.0;
    limit = (128.0 / lanes > 32.0 ? 128.0 / lanes : 32.0) * 1.01;
    $display("loading waves: 16 steps every %0.1f cycles, 8 steps every %0.1f cycles, %0.2f cycles a step", load_16, load_8, load_step);
    $display("FIGURE load_step_cycles %0.2f", load_step);
    if (load_step > limit)
      fail($sformatf("loading dense step takes %0.2f cycles, over %0.2f", load_step, limit));
    check_counters("after the loading waves");
  endtask

  // Random commands, sparsity, stream stalls and result back-pressure
  task automatic test_random();
    int waves = 28;
    cmd_stall_pct = $urandom_range(40);
    act_stall_pct = $urandom_range(50);
    wgt_stall_pct = $urandom_range(50);
    sink_mode = SINK_RANDOM;
    sink_stall_pct = 10 * $urandom_range(8);
    $display("stalls: command %0d%%, activations %0d%%, weights %0d%%, results %0d%%",
             cmd_stall_pct, act_stall_pct, wgt_stall_pct, sink_stall_pct);
    /* verilator unroll_disable */
    for (int wave = 0; wave < waves; wave++) begin
      int pick = $urandom_range(9);
      int steps = pick < 6 ? $urandom_range(2, 1) : pick < 9 ? $urandom_range(6, 3) : $urandom_range(16, 7);
      bit load = wave == 0 || steps > resident_steps || $urandom_range(3) == 0;
      if (load) begin
        extreme_values = $urandom_range(4) == 0;
        fill_weights(steps);
      end
      fill_random_wave(steps);
      queue_wave(steps, load, 8'($urandom));
    end
    for (int read = 0; read < 6; read++) begin
      repeat ($urandom_range(400, 100)) @(posedge clk);
      check_status_live();
    end
    wait_idle();
    check_counters("after the random waves");
  endtask

  // Nonzero blocks in one row, zero waves and tails, and a first step with block 0 alone
  task automatic test_sparse();
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      act_stall_pct = pass == 0 ? 0 : 30;
      sink_mode = pass == 0 ? SINK_READY : SINK_RANDOM;
      sink_stall_pct = 30;

      fill_weights(4);
      fill_wave(4, DENSE);
      queue_wave(4, 1'b1, 8'h10);

      // Every nonzero block of the wave in one row
      fill_wave(2, ONE_ROW, 0, 5);
      queue_wave(2, 1'b0, 8'h11);
      fill_wave(4, ONE_ROW, 0, pass == 0 ? 0 : 15);
      queue_wave(4, 1'b0, 8'h12);

      // Block 0 alone in step 0, later steps on both banks
      fill_step(0, FIRST_BLOCK);
      fill_step(1, DENSE);
      fill_step(2, DENSE);
      fill_step(3, DENSE);
      queue_wave(4, 1'b0, 8'h13);
      fill_step(0, FIRST_BLOCK);
      fill_step(1, ZERO);
      fill_step(2, FIRST_BLOCK);
      fill_step(3, ZERO);
      queue_wave(4, 1'b0, 8'h14);
      fill_step(0, FIRST_BLOCK);
      fill_step(1, ZERO);
      fill_step(2, DENSE);
      queue_wave(3, 1'b0, 8'h15);
      fill_weights(3);
      fill_step(0, FIRST_BLOCK);
      fill_step(1, ZERO);
      fill_step(2, DENSE);
      queue_wave(3, 1'b1, 8'h16);
      fill_step(0, LAST_BLOCK);
      fill_step(1, FIRST_BLOCK);
      fill_step(2, ZERO);
      queue_wave(3, 1'b0, 8'h17);

      // All-zero waves and zero tails
      fill_weights(4);
      fill_wave(4, DENSE);
      queue_wave(4, 1'b1, 8'h18);
      fill_wave(1, ZERO);
      queue_wave(1, 1'b0, 8'h19);
      fill_wave(4, ZERO);
      queue_wave(4, 1'b0, 8'h1A);
      fill_step(0, DENSE);
      fill_step(1, SPARSE, 40);
      fill_step(2, ZERO);
      fill_step(3, ZERO);
      queue_wave(4, 1'b0, 8'h1B);
      fill_step(0, DENSE);
      fill_step(1, HALF_GROUPED);
      queue_wave(2, 1'b0, 8'h1C);
      fill_wave(1, ZERO);
      wave_act[0] = {8{random_block()}};
      queue_wave(1, 1'b0, 8'h1D);
      fill_wave(1, ZERO);
      queue_wave(1, 1'b0, 8'h1E);
      fill_wave(1, DENSE);
      queue_wave(1, 1'b0, 8'h1F);
      wait_idle();
    end

    // Loading waves that return before the tail of their set, with eight commands behind them
    act_stall_pct = 0;
    wgt_stall_pct = 80;
    sink_mode = SINK_READY;
    fill_weights(2);
    fill_step(0, DENSE);
    fill_step(1, FIRST_BLOCK);
    queue_wave(2, 1'b1, 8'h30);
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      fill_weights(2);
      fill_wave(2, SPARSE, 50);
      queue_wave(2, n == 1, 8'h31 + 8'(n));
    end
    wait_idle();
    fill_weights(4);
    fill_wave(3, DENSE);
    fill_step(3, ZERO);
    queue_wave(4, 1'b1, 8'h40);
    fill_weights(2);
    fill_wave(2, ZERO);
    queue_wave(2, 1'b1, 8'h41);
    fill_wave(4, DENSE);
    queue_wave(4, 1'b0, 8'h42);
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      fill_wave(2, SPARSE, 50);
      queue_wave(2, 1'b0, 8'h43 + 8'(n));
    end
    wait_idle();
    wgt_stall_pct = 0;
    check_counters("after the sparse waves");
  endtask

  // One-step waves: rates with and without back-pressure, and result stalls against the next drain
  task automatic test_short();
    int first;
    int gap;
    int gaps[$];
    real period;
    real idle;

    // No back-pressure
    fill_weights(1);
    fill_wave(1, DENSE);
    queue_wave(1, 1'b1, 8'h20);
    /* verilator unroll_disable */
    for (int wave = 1; wave < 12; wave++) begin
      fill_wave(1, DENSE);
      queue_wave(1, 1'b0, 8'(8'h20 + wave));
    end
    wait_idle();
    period = wave_period(5, 11);
    for (int wave = 1; wave < 12; wave++) begin
      if (wave_gaps[wave] != 0)
        fail($sformatf("one-step wave %0d: res_tvalid fell for %0d cycles inside the wave with no back-pressure", wave, wave_gaps[wave]));
      gaps.push_back(first_cycle[wave] - tlast_cycle[wave - 1]);
    end
    gaps.sort();
    gap = gaps[gaps.size() / 2];
    $display("one-step waves without back-pressure: one every %0.1f cycles, %0d cycles from a last beat to the next first beat", period, gap);
    if (period > 128.0)
      fail($sformatf("one-step waves without back-pressure: one every %0.1f cycles, over 128", period));

    // One stall puts the first wave into the store, and the waves behind it stay there
    first = tlast_cycle.size();
    sink_mode = SINK_STALL_AT;
    stall_beat = 0;
    stall_length = 8;
    /* verilator unroll_disable */
    for (int wave = 0; wave < 16; wave++) begin
      fill_wave(1, DENSE);
      queue_wave(1, 1'b0, 8'(8'h40 + wave));
    end
    wait (tlast_cycle.size() > first);
    sink_mode = SINK_READY;
    wait_idle();

    // Away from the start and from the last four waves, which leave as the store empties
    period = wave_period(first + 4, first + 11);
    idle = 0.0;
    for (int wave = first + 5; wave <= first + 11; wave++)
      idle += wave_idle[wave];
    idle /= 7.0;
    $display("one-step waves after one stall: one every %0.1f cycles, res_tvalid high %0.1f cycles a wave",
             period, period - idle);
    for (int wave = first + 1; wave < first + 16; wave++)
      $display("  wave %0d: last beat %0d cycles after the previous one, res_tvalid low for %0d of them",
               wave - first, tlast_cycle[wave] - tlast_cycle[wave - 1], wave_idle[wave]);
    $display("FIGURE store_wave_cycles %0.1f", period);
    if (period < 128.0 * 0.99 || period > 128.0 * 1.01)
      fail($sformatf("one-step waves through the result store: one every %0.1f cycles, not 128 within 1%%", period));
    if (period - idle < 64.0 * 0.99 || period - idle > 64.0 * 1.01)
      fail($sformatf("one-step waves through the result store: res_tvalid high %0.1f cycles a wave, not 64", period - idle));

    // End of a result stall swept across the next wave's drain, in pairs of waves
    /* verilator unroll_disable */
    for (int sweep = 0; sweep < 2; sweep++) begin
      int beat = sweep == 0 ? 56 : 62;
      int low = sweep == 0 ? gap - 24 : gap - 10;
      int high = sweep == 0 ? gap + 6 : gap + 4;
      for (int length = (low < 1 ? 1 : low); length <= high; length++) begin
        sink_mode = SINK_STALL_AT;
        stall_beat = beat;
        stall_length = length;
        for (int wave = 0; wave < 2; wave++) begin
          fill_wave(1, wave == 0 ? DENSE : SPARSE, 70);
          queue_wave(1, 1'b0, 8'($urandom));
        end
        wait_idle();
      end
    end

    // A refused stream shows in STATUS
    sink_mode = SINK_HOLD;
    fill_wave(2, DENSE);
    queue_wave(1, 1'b0, 8'h60);
    queue_wave(1, 1'b0, 8'h61);
    wait (res_tvalid);
    repeat (20) @(posedge clk);
    check_status_live();
    sink_mode = SINK_READY;
    wait_idle();
    check_counters("after the one-step waves");
  endtask

  // Misplaced tlast, reserved bits, missing weights, sticky errors and CTRL
  task automatic expect_errors(input logic [3:0] expected, input string when);
    wait_idle();
    check_register(ADDR_ERROR, {28'h0, expected}, {when, ": ERROR"});
  endtask

  task automatic clear_errors();
    apb_write(ADDR_CTRL, 32'h4);
    repeat (3) @(posedge pclk);
    check_register(ADDR_ERROR, 32'h0, "ERROR under error_clear");
    apb_write(ADDR_CTRL, 32'h0);
    expected_errors = '0;
  endtask

  task automatic test_malformed();
    logic [31:0] data;
    logic [31:0] held[4];
    logic [11:0] unmapped[4] = '{12'h020, 12'h100, 12'h7FC, 12'hFFC};
    bit error;

    // Registers and addresses
    check_register(ADDR_CTRL, 32'h0, "CTRL after reset");
    check_register(ADDR_ERROR, 32'h0, "ERROR after reset");
    check_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_quick(1'b0, 12'h003, '0, 1'b0, {24'h534D01, 8'(lanes)}, "ID with paddr[1:0] set");
    check_quick(1'b1, ADDR_ID, 32'hFFFF_FFFF, 1'b0, '0, "write of ID");
    check_quick(1'b0, ADDR_ID, '0, 1'b0, {24'h534D01, 8'(lanes)}, "ID after a write");
    check_quick(1'b1, ADDR_WAVES, 32'h1234_5678, 1'b0, '0, "write of WAVES");
    check_quick(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, '0, "write of STATUS");
    check_register(ADDR_WAVES, 32'h0, "WAVES after a write");
    check_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    foreach (unmapped[i])
      check_quick(1'b0, unmapped[i], '0, 1'b1, 32'h0, $sformatf("read of unmapped %03h", unmapped[i]));
    check_quick(1'b1, 12'h024, 32'h7, 1'b1, '0, "write of unmapped 024");
    check_quick(1'b1, ADDR_CTRL, 32'hFFFF_FFFD, 1'b0, '0, "write of CTRL");
    check_quick(1'b0, ADDR_CTRL, '0, 1'b0, 32'h5, "CTRL read back");
    check_quick(1'b1, ADDR_CTRL + 12'h2, 32'h2, 1'b0, '0, "write of CTRL with paddr[1:0] set");
    check_quick(1'b0, ADDR_CTRL, '0, 1'b0, 32'h2, "CTRL read back");
    apb_write(ADDR_CTRL, 32'h0);

    // First wave without weights
    fill_wave(2, DENSE);
    queue_wave(2, 1'b0, 8'hA0);
    expect_errors(NO_WEIGHTS, "first wave without weights");
    clear_errors();
    check_register(ADDR_ERROR, 32'h0, "ERROR after error_clear");

    // Misplaced weight tlast
    fill_weights(2);
    fill_wave(2, SPARSE, 60);
    queue_wave(2, 1'b1, 8'hA1, '0, -1, 1'b0, 10);
    expect_errors(WGT_TLAST, "early weight tlast");

    // Missing activation tlast, sticky on top
    fill_wave(2, SPARSE, 80);
    queue_wave(2, 1'b0, 8'hA2, '0, -1, 1'b1);
    expect_errors(WGT_TLAST | ACT_TLAST, "missing activation tlast");
    clear_errors();

    // Activation tlast at a step boundary, and a missing weight tlast
    fill_wave(2, DENSE);
    queue_wave(2, 1'b0, 8'hA3, '0, 15);
    expect_errors(ACT_TLAST, "activation tlast at the end of step 0");
    clear_errors();
    fill_weights(3);
    fill_wave(3, SPARSE, 50);
    queue_wave(3, 1'b1, 8'hA4, '0, -1, 1'b0, -1, 1'b1);
    expect_errors(WGT_TLAST, "missing weight tlast");
    clear_errors();

    // Reserved command bits
    fill_wave(1, DENSE);
    queue_wave(1, 1'b0, 8'hA5, 64'h0000_0000_0000_0020);
    expect_errors(CMD_RSVD, "command bit 5");
    clear_errors();
    fill_wave(3, HALF_SCATTERED);
    queue_wave(3, 1'b0, 8'hA6, 64'h8000_0000_0001_0000);
    expect_errors(CMD_RSVD, "command bits 16 and 63");
    clear_errors();

    // More steps than the resident set
    fill_wave(5, SPARSE, 70);
    queue_wave(5, 1'b0, 8'hA7);
    expect_errors(NO_WEIGHTS, "wave longer than the resident set");
    clear_errors();

    // Errors raised under error_clear are not kept
    apb_write(ADDR_CTRL, 32'h4);
    fill_wave(1, DENSE);
    queue_wave(1, 1'b0, 8'hA8, 64'h0000_0000_0000_0040, 3);
    wait_idle();
    apb_write(ADDR_CTRL, 32'h0);
    expected_errors = '0;
    expect_errors('0, "error raised under error_clear");

    // count_stop holds the counters
    wait_idle();
    apb_write(ADDR_CTRL, 32'h1);
    repeat (3) @(posedge pclk);
    foreach (held[i]) begin
      apb_read(ADDR_CYCLES + 12'(4 * i), held[i], error);
      if (error)
        fail("counter read under count_stop answered pslverr");
    end
    fill_wave(2, DENSE);
    queue_wave(2, 1'b0, 8'hA9);
    wait_idle();
    foreach (held[i])
      check_register(ADDR_CYCLES + 12'(4 * i), held[i], $sformatf("counter %0d under count_stop", i));

    // count_clear holds them at zero, also together with count_stop; counting restarts on release
    apb_write(ADDR_CTRL, 32'h3);
    repeat (3) @(posedge pclk);
    foreach (held[i])
      check_register(ADDR_CYCLES + 12'(4 * i), 32'h0, $sformatf("counter %0d under count_stop and count_clear", i));
    apb_write(ADDR_CTRL, 32'h2);
    repeat (3) @(posedge pclk);
    foreach (held[i])
      check_register(ADDR_CYCLES + 12'(4 * i), 32'h0, $sformatf("counter %0d under count_clear", i));
    apb_write(ADDR_CTRL, 32'h0);
    repeat (3) @(posedge pclk);
    expected_blocks = 0;
    unweighted_blocks = 0;
    waves_returned = 0;
    cmds_taken = 0;
    stall_count = 0;
    busy_cycles = 0;
    busy_periods = 0;
    sink_mode = SINK_RANDOM;
    sink_stall_pct = 40;
    fill_wave(3, SPARSE, 50);
    queue_wave(3, 1'b0, 8'hAA);
    wait_idle();
    check_counters("after count_clear");
  endtask

  // The model's vector set, from reset
  logic [31:0] meta_mem[8];
  logic [63:0] cmd_mem[64];
  logic [259:0] act_mem[4096];
  logic [131:0] wgt_mem[4096];
  logic [135:0] res_mem[4096];

  task automatic test_vectors();
    int commands, act_beats, wgt_beats, res_beats;
    int act_position = 0;
    int wgt_position = 0;
    int res_position = 0;
    $readmemh("tests/cases/smu_model_meta.hex", meta_mem);
    $readmemh("tests/cases/smu_model_cmd.hex", cmd_mem);
    $readmemh("tests/cases/smu_model_act.hex", act_mem);
    $readmemh("tests/cases/smu_model_wgt.hex", wgt_mem);
    $readmemh("tests/cases/smu_model_res.hex", res_mem);
    commands = int'(meta_mem[0]);
    act_beats = int'(meta_mem[1]);
    wgt_beats = int'(meta_mem[2]);
    res_beats = int'(meta_mem[3]);
    if (commands == 0 || commands > 64 || act_beats > 4096 || wgt_beats > 4096 || res_beats != 64 * commands) begin
      fail($sformatf("vector set unreadable: %0d commands, %0d result beats", commands, res_beats));
      return;
    end

    act_stall_pct = 20;
    wgt_stall_pct = 20;
    sink_mode = SINK_RANDOM;
    sink_stall_pct = 30;
    for (int wave = 0; wave < commands; wave++) begin
      logic [63:0] command = cmd_mem[wave];
      int steps = int'(command[3:0]) + 1;
      int owed = expect_queue.size();
      if (command[4]) begin
        for (int n = 0; n < 32 * steps; n++) begin
          wave_wgt[n] = wgt_mem[wgt_position + n][127:0];
          wave_wgt_last[n] = wgt_mem[wgt_position + n][128];
        end
        wgt_position += 32 * steps;
      end
      for (int n = 0; n < 16 * steps; n++) begin
        wave_act[n] = act_mem[act_position + n][255:0];
        wave_act_last[n] = act_mem[act_position + n][256];
      end
      act_position += 16 * steps;
      push_wave(command);
      wait (golden_commands.size() == 0);

      // The bench's own golden result must agree with the model's
      for (int beat = 0; beat < 64; beat++)
        if (expect_queue[owed + beat] !== res_mem[res_position + beat])
          fail($sformatf("vector wave %0d beat %0d: model %034h, bench golden %034h",
                         wave, beat, res_mem[res_position + beat], expect_queue[owed + beat]));
      res_position += 64;
    end
    wait (golden_commands.size() == 0);
    if (act_position != act_beats || wgt_position != wgt_beats)
      fail("vector set framing does not match its beat counts");
    if ({28'h0, expected_errors} != meta_mem[4] || expected_blocks != int'(meta_mem[5]))
      fail($sformatf("vector set: model errors %0h blocks %0d, bench golden errors %0h blocks %0d",
                     meta_mem[4], meta_mem[5], expected_errors, expected_blocks));
    wait_idle();
    check_counters("after the vector set");
  endtask

  // rst_n alone, asserted between clk edges in mid-traffic
  task automatic assert_compute_reset(real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
    flush_compute();
  endtask

  task automatic release_compute_reset(int hold, real fraction);
    repeat (hold) @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic test_reset_compute();
    /* verilator unroll_disable */
    for (int round = 0; round < 5; round++) begin
      int edges = 0;
      int first_command = -1;
      int first_activation = -1;
      int first_weight = -1;
      sink_mode = SINK_READY;

      // Traffic with a sticky error, then the point of reset
      fill_weights(4);
      fill_wave(4, DENSE);
      queue_wave(4, 1'b1, 8'h30, 64'h0000_0000_0000_0080);
      fill_wave(3, SPARSE, 60);
      queue_wave(3, 1'b0, 8'h31);
      fill_wave(4, DENSE);
      queue_wave(4, 1'b0, 8'h32);
      case (round)
        0: begin
          wait (wgt_taken >= 40);
          assert_compute_reset(0.3);
        end
        1: begin
          wait (waves_returned >= 1 && act_taken >= 16 * 4 + 20);
          assert_compute_reset(0.5);
        end
        2: begin
          wait (waves_returned >= 1 && result_beat >= 20);
          sink_mode = SINK_HOLD;
          repeat (5) @(posedge clk);
          assert_compute_reset(0.75);
        end
        3: begin
          wait (waves_returned >= 2 && cmds_taken >= 3);
          assert_compute_reset(0.1);
        end
        default: begin
          wait (waves_returned >= 2 && result_beat >= 5);
          assert_compute_reset(0.95);
        end
      endcase
      $display("round %0d: rst_n asserted at cycle %0d", round, cycle);

      // New traffic waits at the ports before release: the weights are forgotten
      sink_mode = SINK_READY;
      fill_wave(2, DENSE);
      queue_wave(2, 1'b0, 8'h50);
      fill_weights(3);
      fill_wave(3, DENSE);
      queue_wave(3, 1'b1, 8'h51);
      fill_wave(3, SPARSE, 50);
      queue_wave(3, 1'b0, 8'h52);
      release_compute_reset(round == 3 ? 1 : 2 + 3 * round, 0.4);

      // Offered from the first cycle, taken from the third edge after the rise on
      while (first_command < 0 || first_activation < 0 || first_weight < 0) begin
        @(posedge clk);
        edges++;
        if (first_command < 0 && cmd_valid && cmd_ready)
          first_command = edges;
        if (first_activation < 0 && act_tvalid && act_tready)
          first_activation = edges;
        if (first_weight < 0 && wgt_tvalid && wgt_tready)
          first_weight = edges;
        if (edges > 2000) begin
          fail("no transfer after the release of rst_n");
          break;
        end
      end
      $display("round %0d: first command, activation and weight beat taken at edges %0d, %0d, %0d after the rise of rst_n",
               round, first_command, first_activation, first_weight);
      if (first_command < 3 || first_activation < 3 || first_weight < 3)
        fail($sformatf("round %0d: a transfer was taken before the third edge after the rise of rst_n", round));
      wait_idle();
      check_counters($sformatf("round %0d after rst_n", round));
    end
  endtask

  // presetn alone, with compute traffic running
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] aborted_data;
    bit error;
    bit aborted_error;
    bit completed;

    sink_mode = SINK_RANDOM;
    sink_stall_pct = 20;
    act_stall_pct = 10;
    fill_weights(4);
    fill_wave(4, DENSE);
    queue_wave(4, 1'b1, 8'h70);
    /* verilator unroll_disable */
    for (int wave = 0; wave < 10; wave++) begin
      fill_random_wave(4);
      queue_wave(4, 1'b0, 8'(8'h71 + wave));
    end
    apb_write(ADDR_CTRL, 32'h4);
    check_register(ADDR_CTRL, 32'h4, "CTRL before presetn");

    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      // In round 1 presetn lands on a clk-domain read waiting for its acknowledge
      if (round == 1) begin
        fork
          apb_read(ADDR_BLOCKS, aborted_data, aborted_error);
        join_none
        wait (apb_waiting);
        @(posedge pclk);
      end else begin
        repeat (5) @(posedge pclk);
      end
      #(0.37 * PCLK_PERIOD);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #(0.61 * PCLK_PERIOD);
      presetn = 1'b1;
      $display("round %0d: presetn released at cycle %0d, %0.3f ns", round, cycle, $realtime);

      // Setup phase in the first cycle after release
      apb_transfer(1'b0, round == 0 ? ADDR_CTRL : ADDR_WAVES, '0, data, error, completed, 1'b1);
      if (round == 0 && (!completed || error || data !== 32'h0))
        fail($sformatf("CTRL after presetn: read %08h with pslverr %0b", data, error));
      if (round == 1 && (!completed || error || int'(data) > waves_returned))
        fail($sformatf("WAVES right after presetn: read %0d with pslverr %0b, %0d returned", data, error, waves_returned));

      // The APB logic leaves reset at the third pclk edge after the rise and answers in
      // the cycle after it, so even CTRL sees exactly two wait states here.
      if (round == 0 && apb_response_waits != 2)
        fail($sformatf("CTRL right after presetn: %0d wait states, expected 2", apb_response_waits));
      if (round == 1 && apb_response_waits < 2)
        fail($sformatf("WAVES right after presetn: %0d wait states, expected 2 or more", apb_response_waits));
      check_id();
      check_status_live();
    end

    // error_clear is released, so a new error shows
    fill_wave(1, DENSE);
    queue_wave(1, 1'b0, 8'h7F, 64'h0000_0000_0000_0020);
    wait_idle();
    check_counters("after presetn");
  endtask

  // Reads of clk-domain registers across rst_n alone
  task automatic refill_counters(output logic [31:0] values[4]);
    bit error;
    fill_weights(1);
    fill_wave(1, SPARSE, 80);
    queue_wave(1, 1'b1, 8'($urandom), 64'h0000_0000_0000_0080);
    wait_idle();
    values[0] = {28'h0, expected_errors};
    values[1] = expected_blocks;
    values[2] = waves_returned;
    apb_read(ADDR_CYCLES, values[3], error);
    if (error)
      fail("CYCLES read while idle answered pslverr");
    check_register(ADDR_ERROR, values[0], "ERROR before the reset");
  endtask

  task automatic test_apb_reset();
    logic [11:0] addresses[4] = '{ADDR_ERROR, ADDR_BLOCKS, ADDR_WAVES, ADDR_CYCLES};
    realtime fall_after_setup[18] = '{0.4, 1.5, 3.0, 5.0, 7.0, 9.0, 9.7, 9.95, 11.0, 13.0, 15.0, 17.0, 19.7, 19.95, 22.0, 25.0, 29.7, 29.95};
    logic [31:0] values[4];
    logic [31:0] data;
    bit error;
    bit completed;
    int cases_hit = 0;

    refill_counters(values);
    /* verilator unroll_disable */
    for (int round = 0; round < 18; round++) begin
      int index = round % 4;
      bit waiting_at_reset;
      int hold = round % 3 == 2 ? 300 : 2 + round % 5;

      // rst_n falls at a set time after the setup edge, some just before a pclk edge
      fork
        apb_transfer(1'b0, addresses[index], '0, data, error, completed);
        begin
          wait (apb_waiting);
          #(fall_after_setup[round] - ($realtime - apb_setup_time));
          waiting_at_reset = apb_waiting && !pready;
          rst_n = 1'b0;
          flush_compute();
          release_compute_reset(hold, 0.45);
        end
      join
      if (!completed)
        fail($sformatf("round %0d: read of %03h never completed", round, addresses[index]));
      else if (!(error && data == '0) && !(!error && data == values[index]))
        fail($sformatf("round %0d: read of %03h across rst_n gave %08h with pslverr %0b, held value %08h",
                       round, addresses[index], data, error, values[index]));
      if (waiting_at_reset && completed && error)
        cases_hit++;
      $display("round %2d: read of %03h, rst_n fell %0.2f ns after the setup edge %s, held %0d cycles: %s %08h after %0d wait states",
               round, addresses[index], fall_after_setup[round], waiting_at_reset ? "while waiting" : "after completion",
               hold, error ? "pslverr" : "data", data, apb_response_waits);

      // The next accesses see neither a second completion nor stale data
      check_id();
      apb_read(addresses[(index + 1) % 4], data, error);
      if (data != '0)
        fail($sformatf("round %0d: read of %03h after rst_n gave %08h with pslverr %0b", round, addresses[(index + 1) % 4], data, error));
      refill_counters(values);
    end
    $display("reads waiting when rst_n fell that ended with pslverr: %0d of 18", cases_hit);
    if (cases_hit < 3)
      fail("too few reads were waiting for their acknowledge when rst_n fell");

    // rst_n held low: every clk-domain access ends at once with pslverr
    @(posedge pclk);
    #(0.3 * PCLK_PERIOD);
    rst_n = 1'b0;
    flush_compute();
    repeat (4) @(posedge pclk);
    foreach (addresses[i])
      check_quick(1'b0, addresses[i], '0, 1'b1, 32'h0, $sformatf("read of %03h during rst_n", addresses[i]));
    check_quick(1'b0, ADDR_ID, '0, 1'b0, {24'h534D01, 8'(lanes)}, "ID during rst_n");
    check_quick(1'b0, ADDR_CTRL, '0, 1'b0, 32'h0, "CTRL during rst_n");

    // Setup phase ending within 3 pclk cycles of the rise, then one 8 cycles after it
    #(0.45 * PCLK_PERIOD);
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_WAVES, '0, data, error, completed, 1'b1);
    if (!completed || !error || data != '0)
      fail($sformatf("read right after rst_n rose: %08h with pslverr %0b", data, error));
    #(8.0 * PCLK_PERIOD);
    check_register(ADDR_WAVES, 32'h0, "WAVES 8 pclk cycles after rst_n rose");
    repeat (100) @(posedge clk);
    check_counters("after a long rst_n");
  endtask

  // MAIN
  initial begin
    int pclk_offset_ps;
    realtime watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($urandom(seed));
    pclk_offset_ps = $urandom_range(9999, 100);
    $display("test %s seed %0d clk period %0.3f ns pclk offset %0d ps", test_name, seed, period_ns, pclk_offset_ps);

    // Watchdog
    watchdog_ns = 400000.0 * period_ns;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    start_run(pclk_offset_ps);
    case (test_name)
      "workload": test_workload();
      "loading": test_loading();
      "random": test_random();
      "sparse": test_sparse();
      "short": test_short();
      "malformed": test_malformed();
      "vectors": test_vectors();
      "reset_compute": test_reset_compute();
      "reset_apb": test_reset_apb();
      "apb_reset": test_apb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
