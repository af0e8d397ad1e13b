`timescale 1ns/1ps

module gsbf_tb;
  import gsbf_pkg::*;

  // ADDRESS MAP
  localparam logic [15:0] ADDR_CTRL = 16'h2000;
  localparam logic [15:0] ADDR_SHIFT = 16'h2004;
  localparam logic [15:0] ADDR_NEXT_POINTING = 16'h2008;
  localparam logic [15:0] ADDR_SWITCH_LO = 16'h200C;
  localparam logic [15:0] ADDR_SWITCH_HI = 16'h2010;
  localparam logic [15:0] ADDR_STATUS = 16'h2014;
  localparam logic [15:0] ADDR_COUNT_LO = 16'h2018;
  localparam logic [15:0] ADDR_COUNT_HI = 16'h201C;
  localparam logic [15:0] ADDR_DROPPED = 16'h2020;
  localparam logic [15:0] ADDR_FRAMING = 16'h2024;
  localparam logic [15:0] ADDR_LAST = 16'h2024;

  // BENCH SIZES
  localparam int RING = 4096;                    // slots kept for the output check
  localparam int HYPS = 64;                      // open outcomes of order-free events
  localparam int AHB_SLOTS = 256;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int WAIT_LIMIT = 40;                // cycles a full bank may wait for the port
  localparam int CASE_SAMPLES = 1024;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // SAMPLES
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [127:0] smp_data = '0;

  // BEAMS
  wire bo_valid;
  logic bo_ready = 1'b0;
  wire [127:0] bo_data;
  wire bo_last;
  wire [15:0] bo_frame;

  // AHB-LITE
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // TEST
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // A single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  gsbf_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .bo_valid(bo_valid),
    .bo_ready(bo_ready),
    .bo_data(bo_data),
    .bo_last(bo_last),
    .bo_frame(bo_frame),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  // Our own generator, so that a seed gives the same stimulus on every simulator.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand64() % 64'd100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand64(), rand64()};
  endfunction

  // FAILURES
  int errors = 0;
  real fail_deadline = -1.0;
  string test_name = "";
  longint cycle = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %s at %0.3f ns, clk edge %0d: %s", test_name, $realtime, cycle, text);
    if (errors == 1)
      fail_deadline = $realtime + 5000.0;
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "gsbf_tb: too many errors");
    end
  endfunction

  // CLOCK GENERATION
  real clk_period = 7.142;
  real hclk_period = 20.0;
  real hclk_phase = 5.0;
  real clk_last_rise = 0.0;
  real hclk_last_rise = 0.0;
  bit clocks_run = 1'b0;

  initial begin : CORE_CLOCK
    wait (clocks_run);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (clk)
        clk_last_rise = $realtime;
    end
  end

  initial begin : FABRIC_CLOCK
    wait (clocks_run);
    #(hclk_phase);
    forever begin
      hclk = ~hclk;
      if (hclk)
        hclk_last_rise = $realtime;
      #(hclk_period / 2.0);
    end
  end

  function automatic real edge_distance(real t, real last, real period);
    real phase;
    phase = t - last;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  function automatic bit clear_of_edges(real t);
    return edge_distance(t, clk_last_rise, clk_period) > 0.3
        && edge_distance(t, hclk_last_rise, hclk_period) > 0.3;
  endfunction

  task automatic away_from_edges();
    while (!clear_of_edges($realtime))
      #0.1;
  endtask

  // RESET TIMELINE
  real rst_min = 108.568;
  real hrst_min = 80.0;
  real rst_fall_t = 0.0;
  real rst_rise_t = -1.0e9;
  real hrst_fall_t = 0.0;
  real hrst_rise_t = -1.0e9;
  bit pulse_busy = 1'b0;
  bit judging = 1'b0;                            // outputs are judged once the first resets have acted

  // Both edges of the pulse are kept clear of every clock edge, so that the
  // bench knows at which edge each synchronizer takes them.
  task automatic choose_pulse_start(input real length);
    while (!clear_of_edges($realtime) || !clear_of_edges($realtime + length))
      #0.1;
  endtask

  task automatic pulse_resets(input bit core, input bit fabric, input real length);
    pulse_busy = 1'b1;
    if (core) begin
      rst_n = 1'b0;
      rst_fall_t = $realtime;
    end
    if (fabric) begin
      hresetn = 1'b0;
      hrst_fall_t = $realtime;
    end
    #(length);
    if (core) begin
      rst_n = 1'b1;
      rst_rise_t = $realtime;
    end
    if (fabric) begin
      hresetn = 1'b1;
      hrst_rise_t = $realtime;
    end
    pulse_busy = 1'b0;
  endtask

  function automatic real reset_length(bit core, bit fabric);
    if (core)
      return rst_min;
    return hrst_min;
  endfunction

  // Loop bounds known only at run time keep the simulator from unrolling
  // the model's loops into very large code.
  int beam_total;
  int sixteen;
  int eight;
  int sixtyfour;
  int hyp_total;
  int ring_total;

  // MODEL STATE
  typedef struct packed {
    logic [15:0][63:0] active;
    logic [15:0][63:0] staged;
    logic [15:0][19:0] acc;
    logic [47:0] armed_count;
    logic [5:0] active_pointing;
    logic [5:0] armed_pointing;
    logic armed;
    logic staged_flag;
    logic late;
    logic [2:0] shift;
    logic [15:0] arm_id;
    logic [15:0] next_event;
  } hyp_t;

  typedef enum int {EV_NONE, EV_ARM, EV_STAGED, EV_SHIFT} event_kind_t;

  typedef struct {
    event_kind_t kind;
    longint start;                               // clk edge of the address phase
    longint done;                                // clk edge by which the core has acted
    logic [5:0] pointing;
    logic [47:0] count;
    logic [15:0][63:0] words;
    logic [2:0] shift;
    int arm_id;
  } event_t;

  event_t events[$];
  hyp_t hyps [HYPS];
  logic [63:0] alive = 64'd1;
  logic [63:0] id_used = 64'd1;
  int generation = 0;                            // counts model resets
  int arm_counter = 0;

  logic [127:0] ring_data [RING][HYPS];
  logic [63:0] ring_mask [RING][HYPS];
  int ring_cands [RING];
  longint ring_slot [RING];

  logic [255:0] history [8];
  int level_i [8][64];
  int level_q [8][64];
  int cos_table [8] = '{2, 1, 0, -1, -2, -1, 0, 1};
  int sin_table [8] = '{0, 1, 2, 1, 0, -1, -2, -1};

  // Sample pairing
  bit held = 1'b0;
  logic [127:0] held_beat;
  longint slot_count = 0;
  longint slot_edges[$];
  longint framing_edges[$];
  longint drop_edges[$];
  longint last_frame_start_t0 = -1000;
  longint last_reset_edge = 0;
  bit model_clean = 1'b0;

  // Frames and banks
  typedef enum int {BANK_EMPTY, BANK_FILLING, BANK_FULL, BANK_DRAINING} bank_state_t;
  typedef struct {
    longint t0;
    longint count;
    bit enable;
  } start_t;

  bank_state_t bank_state [2];
  longint bank_start [2];
  longint bank_full_edge [2];
  longint bank_empty_edge [2];
  int next_bank = 0;
  int send_queue[$];
  int drain_bank = -1;
  int drain_index = 0;
  longint port_free_edge = 0;
  bit wait_reported = 1'b0;
  int gap_cycles = 0;
  start_t starts[$];
  int frames_started = 0;
  int frames_dropped = 0;
  int frames_delivered = 0;
  longint beats_delivered = 0;
  longint frame_first_edge [longint];

  // Register view
  logic [31:0] reg_value [5];                    // CTRL enable, SHIFT, NEXT_POINTING, SWITCH_COUNT_LO, SWITCH_COUNT_HI
  logic [31:0] reg_other [5];
  bit reg_unsure [5];
  logic [31:0] reg_mask [5] = '{32'h1, 32'h7, 32'h3F, 32'hFFFF_FFFF, 32'hFFFF};
  logic [15:0] captured_hi = '0;

  // Weight memory view
  logic [63:0] wmem [1024];
  logic [63:0] wmem_other [1024];
  logic [1:0] wmem_known [1024];
  logic [1:0] wmem_unsure [1024];

  // Workload case
  logic [63:0] case_weights [1024];
  logic [31:0] case_config [4];
  logic [255:0] case_samples [CASE_SAMPLES];
  logic [127:0] case_expected [CASE_SAMPLES];
  bit compare_case = 1'b0;
  int case_compared = 0;

  // MODEL: BEAMS
  // Corners reached, counted over all open outcomes
  int seen_full_sum = 0;
  int seen_saturated = 0;
  int seen_clip_low = 0;
  int seen_clip_high = 0;
  int seen_phase_wrap = 0;
  int seen_acc_wrap = 0;
  int seen_shift [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic logic [3:0] requantize(int value, int shift);
    int r;
    if (shift == 0)
      r = value;
    else
      r = (value + (1 << (shift - 1))) >>> shift;
    if (value == 384 || value == -384)
      seen_full_sum++;
    if (r > 7 || r < -7)
      seen_saturated++;
    seen_shift[shift]++;
    if (r > 7)
      r = 7;
    if (r < -7)
      r = -7;
    return r[3:0];
  endfunction

  function automatic logic [127:0] beams_of(hyp_t h);
    logic [127:0] beat;
    beat = '0;
    for (int b = 0; b < beam_total; b++) begin
      logic [63:0] word;
      int base;
      int gx;
      int gy;
      int delay;
      int dx;
      int dy;
      int sum_i;
      int sum_q;
      int position;
      word = h.active[b];
      base = int'(h.acc[b][19:8]);
      gx = int'($signed(word[23:12]));
      gy = int'($signed(word[35:24]));
      delay = int'(word[43:36]);
      dx = int'($signed(word[49:44]));
      dy = int'($signed(word[55:50]));
      sum_i = 0;
      sum_q = 0;
      for (int y = 0; y < eight; y++)
        for (int x = 0; x < eight; x++) begin
          int d;
          int tap;
          int p;
          int k;
          int e;
          d = delay + dx * x + dy * y;
          tap = (d + 8) >>> 4;
          if (tap < 0) begin
            tap = 0;
            seen_clip_low++;
          end
          if (tap > 7) begin
            tap = 7;
            seen_clip_high++;
          end
          p = (base + gx * x + gy * y) & 4095;
          if (p + 256 >= 4096)
            seen_phase_wrap++;
          k = ((p + 256) >> 9) & 7;
          e = 8 * y + x;
          sum_i += level_i[tap][e] * cos_table[k] - level_q[tap][e] * sin_table[k];
          sum_q += level_i[tap][e] * sin_table[k] + level_q[tap][e] * cos_table[k];
        end
      position = (b < BEAM_UNITS) ? 8 * b : 64 + 8 * (b - BEAM_UNITS);
      beat[position +: 8] = {requantize(sum_q, int'(h.shift)), requantize(sum_i, int'(h.shift))};
    end
    return beat;
  endfunction

  function automatic logic [127:0] slot_compute(inout hyp_t h, input longint n);
    logic [47:0] difference;
    logic [127:0] beat;
    difference = n[47:0] - h.armed_count;
    if (h.armed && h.staged_flag && !difference[47]) begin
      h.active = h.staged;
      for (int b = 0; b < sixteen; b++)
        h.acc[b] = {h.staged[b][11:0], 8'b0};
      h.armed = 1'b0;
      h.staged_flag = 1'b0;
      h.active_pointing = h.armed_pointing;
      h.late = (n[47:0] != h.armed_count);
    end
    beat = beams_of(h);
    for (int b = 0; b < sixteen; b++) begin
      logic [20:0] next;
      next = {1'b0, h.acc[b]} + {1'b0, {12{h.active[b][63]}}, h.active[b][63:56]};
      if (next[20] != h.active[b][63])
        seen_acc_wrap++;
      h.acc[b] = next[19:0];
    end
    return beat;
  endfunction

  // MODEL: ORDER-FREE EVENTS
  // A register write reaches the core at an edge that the bench cannot see,
  // so every open outcome is carried as its own hypothesis until an output
  // beat or a status read rules it out.
  function automatic void apply_event(inout hyp_t h, input int index);
    case (events[index].kind)
      EV_ARM: begin
        h.armed_pointing = events[index].pointing;
        h.armed_count = events[index].count;
        h.armed = 1'b1;
        h.staged_flag = 1'b0;
        h.late = 1'b0;
        h.arm_id = 16'(events[index].arm_id);
      end
      EV_STAGED: begin
        if (h.armed && h.arm_id == 16'(events[index].arm_id)) begin
          h.staged = events[index].words;
          h.staged_flag = 1'b1;
        end
      end
      EV_SHIFT: h.shift = events[index].shift;
      default: ;
    endcase
    h.next_event = 16'(index + 1);
  endfunction

  function automatic int slot_forced(longint t0);
    int q;
    q = 0;
    for (int j = 0; j < events.size(); j++)
      if (events[j].done != NEVER && t0 > events[j].done + 2)
        q = j + 1;
    return q;
  endfunction

  function automatic int slot_eligible(longint t0);
    int q;
    q = 0;
    for (int j = 0; j < events.size(); j++)
      if (t0 >= events[j].start - 13)
        q = j + 1;
    return q;
  endfunction

  function automatic int alloc_id(int parent);
    int id;
    id = -1;
    for (int i = 0; i < hyp_total; i++)
      if (!id_used[i] && id < 0)
        id = i;
    if (id < 0) begin
      fail("bench: more open outcomes than the bench can carry");
      return parent;
    end
    id_used[id] = 1'b1;
    for (int r = 0; r < ring_total; r++)
      for (int c = 0; c < ring_cands[r]; c++)
        ring_mask[r][c][id] = ring_mask[r][c][parent];
    return id;
  endfunction

  function automatic void merge_hypotheses();
    for (int i = 0; i < hyp_total; i++)
      if (alive[i])
        for (int j = i + 1; j < hyp_total; j++)
          if (alive[j] && hyps[i] == hyps[j]) begin
            for (int r = 0; r < ring_total; r++)
              for (int c = 0; c < ring_cands[r]; c++)
                if (ring_mask[r][c][j])
                  ring_mask[r][c][i] = 1'b1;
            alive[j] = 1'b0;
            id_used[j] = 1'b0;
          end
  endfunction

  function automatic int open_outcomes();
    return $countones(alive);
  endfunction

  function automatic int first_alive();
    for (int i = 0; i < hyp_total; i++)
      if (alive[i])
        return i;
    return 0;
  endfunction

  function automatic void add_candidate(int r, logic [127:0] data, int id);
    for (int c = 0; c < ring_cands[r]; c++)
      if (ring_data[r][c] == data) begin
        ring_mask[r][c][id] = 1'b1;
        return;
      end
    ring_data[r][ring_cands[r]] = data;
    ring_mask[r][ring_cands[r]] = 64'd1 << id;
    ring_cands[r]++;
  endfunction

  function automatic logic [31:0] status_of(hyp_t h);
    return {21'b0, h.late, h.staged_flag, h.armed, 2'b0, h.active_pointing};
  endfunction

  function automatic void close_staged(longint finish);
    for (int j = events.size() - 1; j >= 0; j--)
      if (events[j].kind == EV_STAGED) begin
        if (events[j].done == NEVER)
          events[j].done = finish;
        return;
      end
  endfunction

  function automatic bit staged_open();
    for (int j = events.size() - 1; j >= 0; j--)
      if (events[j].kind == EV_STAGED)
        return events[j].done == NEVER;
    return 1'b0;
  endfunction

  // A status read taken while no slot issues: each hypothesis may have taken
  // any of the events that could have reached the core by then.
  function automatic void check_status(logic [31:0] value, longint start, longint finish);
    hyp_t states[$];
    int parents[$];
    int forced;
    int eligible;
    logic [31:0] example;
    logic [63:0] next_alive;
    if (value[9] || !value[8])
      close_staged(finish);
    forced = 0;
    eligible = 0;
    for (int j = 0; j < events.size(); j++) begin
      if (events[j].done != NEVER && events[j].done < start)
        forced = j + 1;
      if (events[j].start <= finish)
        eligible = j + 1;
    end
    example = status_of(hyps[first_alive()]);
    for (int i = 0; i < hyp_total; i++)
      if (alive[i]) begin
        hyp_t base;
        int first;
        int low;
        int high;
        base = hyps[i];
        first = int'(base.next_event);
        low = (forced > first) ? forced : first;
        high = (eligible > low) ? eligible : low;
        for (int j = first; j < low; j++)
          apply_event(base, j);
        for (int q = low; q <= high; q++) begin
          if (q > low)
            apply_event(base, q - 1);
          if (status_of(base) == value) begin
            states.push_back(base);
            parents.push_back(i);
          end
        end
      end
    if (states.size() == 0) begin
      fail($sformatf("STATUS read %08h, expected %08h (active pointing %0d, armed %0d, staged %0d, late %0d)",
                     value, example, example[5:0], example[8], example[9], example[10]));
      return;
    end
    next_alive = '0;
    for (int k = 0; k < states.size(); k++) begin
      int id;
      id = (next_alive[parents[k]] == 1'b0) ? parents[k] : alloc_id(parents[k]);
      hyps[id] = states[k];
      next_alive[id] = 1'b1;
    end
    for (int i = 0; i < hyp_total; i++)
      if (alive[i] && !next_alive[i])
        id_used[i] = 1'b0;
    alive = next_alive;
    merge_hypotheses();
  endfunction

  // MODEL: SLOTS
  function automatic void ring_guard(longint old);
    for (int b = 0; b < 2; b++)
      if (bank_state[b] != BANK_EMPTY && old >= bank_start[b] && old < bank_start[b] + 256
          && !(drain_bank == b && old < bank_start[b] + drain_index))
        fail($sformatf("bench: slot %0d is overwritten before its frame left", old));
    if (drain_bank >= 0 && old == bank_start[drain_bank] + 255 && drain_index <= 255)
      fail($sformatf("bench: slot %0d is overwritten before its frame left", old));
  endfunction

  function automatic void model_slot(longint t0, logic [255:0] sample);
    hyp_t states[$];
    int parents[$];
    int ids[$];
    int forced;
    int eligible;
    int r;
    longint n;
    logic [63:0] next_alive;
    n = slot_count;
    r = int'(n % RING);
    forced = slot_forced(t0);
    eligible = slot_eligible(t0);

    // HISTORY
    for (int t = eight - 1; t > 0; t--)
      history[t] = history[t - 1];
    history[0] = sample;
    for (int t = 0; t < eight; t++)
      for (int e = 0; e < sixtyfour; e++) begin
        level_i[t][e] = 2 * int'(history[t][4 * e +: 2]) - 3;
        level_q[t][e] = 2 * int'(history[t][4 * e + 2 +: 2]) - 3;
      end

    // OUTCOMES
    for (int i = 0; i < hyp_total; i++)
      if (alive[i]) begin
        hyp_t base;
        int first;
        int low;
        int high;
        base = hyps[i];
        first = int'(base.next_event);
        low = (forced > first) ? forced : first;
        high = (eligible > low) ? eligible : low;
        for (int j = first; j < low; j++)
          apply_event(base, j);
        for (int q = low; q <= high; q++) begin
          if (q > low)
            apply_event(base, q - 1);
          states.push_back(base);
          parents.push_back(i);
        end
      end
    for (int k = 0; k < states.size(); k++)
      ids.push_back((k == 0 || parents[k] != parents[k - 1]) ? parents[k] : alloc_id(parents[k]));

    // BEAMS
    if (ring_slot[r] >= 0)
      ring_guard(ring_slot[r]);
    ring_slot[r] = n;
    ring_cands[r] = 0;
    next_alive = '0;
    for (int k = 0; k < states.size(); k++) begin
      hyp_t h;
      logic [127:0] data;
      h = states[k];
      data = slot_compute(h, n);
      hyps[ids[k]] = h;
      next_alive[ids[k]] = 1'b1;
      add_candidate(r, data, ids[k]);
    end
    alive = next_alive;
    merge_hypotheses();
  endfunction

  function automatic void model_reset(longint e);
    last_reset_edge = e;
    held = 1'b0;
    generation++;
    if (!model_clean) begin
      for (int r = 0; r < ring_total; r++) begin
        ring_slot[r] = -1;
        ring_cands[r] = 0;
      end
      model_clean = 1'b1;
    end
    slot_count = 0;
    slot_edges.delete();
    framing_edges.delete();
    drop_edges.delete();
    last_frame_start_t0 = -1000;
    for (int t = 0; t < eight; t++)
      history[t] = '0;
    events.delete();
    hyps[0] = '0;
    alive = 64'd1;
    id_used = 64'd1;
    for (int b = 0; b < 2; b++) begin
      bank_state[b] = BANK_EMPTY;
      bank_empty_edge[b] = -1000;
      bank_full_edge[b] = 0;
    end
    next_bank = 0;
    send_queue.delete();
    drain_bank = -1;
    port_free_edge = e;
    starts.delete();
    for (int i = 0; i < 5; i++) begin
      reg_value[i] = '0;
      reg_unsure[i] = 1'b0;
    end
    captured_hi = '0;

    // The weight memory is kept only across a synchronized reset
    if (test_mode)
      for (int w = 0; w < 1024; w++) begin
        wmem_known[w] = 2'b00;
        wmem_unsure[w] = 2'b00;
      end
  endfunction

  function automatic void framing_error(longint e);
    framing_edges.push_back(e);
  endfunction

  function automatic void slot_issue(longint t0, logic [255:0] sample);
    longint n;
    n = slot_count;
    model_clean = 1'b0;
    if (n % 256 == 0) begin
      start_t s;
      s.t0 = t0;
      s.count = n;
      s.enable = reg_value[0][0];
      starts.push_back(s);
      last_frame_start_t0 = t0;
    end
    model_slot(t0, sample);
    if (n % 256 == 255)
      for (int b = 0; b < 2; b++)
        if (bank_state[b] == BANK_FILLING && bank_start[b] == n - 255) begin
          bank_state[b] = BANK_FULL;
          bank_full_edge[b] = t0 + 12;
          send_queue.push_back(b);
        end
    slot_count++;
    slot_edges.push_back(t0);
  endfunction

  function automatic void track_beat(longint e);
    if (smp_first) begin
      if (held)
        framing_error(e);
      held = 1'b1;
      held_beat = smp_data;
      model_clean = 1'b0;
    end
    else if (!held) begin
      framing_error(e);
      model_clean = 1'b0;
    end
    else begin
      held = 1'b0;
      slot_issue(e, {smp_data, held_beat});
    end
  endfunction

  // A frame start is settled 14 edges after its slot, once the core has
  // surely decided it, and only if the bank it asks for emptied well before.
  function automatic void decide_frames(longint e);
    while (starts.size() > 0 && e >= starts[0].t0 + 14) begin
      start_t s;
      int b;
      s = starts.pop_front();
      if (s.enable) begin
        b = next_bank;
        if (bank_state[b] == BANK_EMPTY) begin
          if (bank_empty_edge[b] >= s.t0 - 1)
            fail($sformatf("bench: bank %0d emptied at edge %0d, too close to the frame start at %0d to tell the outcome",
                           b, bank_empty_edge[b], s.t0));
          bank_state[b] = BANK_FILLING;
          bank_start[b] = s.count;
          next_bank = b ^ 1;
          frames_started++;
        end
        else begin
          frames_dropped++;
          drop_edges.push_back(s.t0);
        end
      end
    end
  endfunction

  // OUTPUT CHECK
  bit prev_shown = 1'b0;
  bit prev_moved = 1'b0;
  logic [127:0] prev_data;
  logic prev_last;
  logic [15:0] prev_frame;

  function automatic string beam_differences(logic [127:0] expected, logic [127:0] seen);
    string text;
    text = "";
    for (int b = 0; b < beam_total; b++) begin
      int position;
      position = (b < BEAM_UNITS) ? 8 * b : 64 + 8 * (b - BEAM_UNITS);
      if (expected[position +: 8] != seen[position +: 8])
        text = {text, $sformatf(" beam %0d I/Q expected %0d/%0d seen %0d/%0d;", b,
                                $signed(expected[position +: 4]), $signed(expected[position + 4 +: 4]),
                                $signed(seen[position +: 4]), $signed(seen[position + 4 +: 4]))};
    end
    for (int p = 0; p < 8 * sixteen; p += 8)
      if ((p % 64) / 8 >= BEAM_UNITS && seen[p +: 8] != 8'h00)
        text = {text, $sformatf(" unused byte at bit %0d is %02h;", p, seen[p +: 8])};
    return text;
  endfunction

  function automatic void check_beat(longint slot, int index, longint e);
    int r;
    int count;
    logic [63:0] matched;
    logic [127:0] expected;
    r = int'(slot % RING);
    matched = '0;
    expected = '0;
    count = 0;
    if (ring_slot[r] != slot) begin
      fail($sformatf("bench: slot %0d has no stored beams", slot));
      return;
    end
    for (int c = 0; c < ring_cands[r]; c++)
      if ((ring_mask[r][c] & alive) != 0) begin
        if (count == 0)
          expected = ring_data[r][c];
        count++;
        if (ring_data[r][c] == bo_data)
          matched = matched | ring_mask[r][c];
      end
    if ((matched & alive) == 0)
      fail($sformatf("frame %0d beat %0d (slot %0d, edge %0d): bo_data expected %032h%s, seen %032h:%s",
                     slot >> 8, index, slot, e, expected, (count > 1) ? $sformatf(" or %0d others", count - 1) : "",
                     bo_data, beam_differences(expected, bo_data)));
    else begin
      id_used = id_used & ~(alive & ~matched);
      alive = alive & matched;
    end
  endfunction

  function automatic void check_transfer(longint e);
    longint slot;
    slot = bank_start[drain_bank] + drain_index;
    if (bo_frame != slot[23:8])
      fail($sformatf("beat %0d of frame %0d: bo_frame expected %0d, seen %0d", drain_index, slot >> 8, slot[23:8], bo_frame));
    if (bo_last != (drain_index == 255))
      fail($sformatf("beat %0d of frame %0d: bo_last is %0d", drain_index, slot >> 8, bo_last));
    check_beat(slot, drain_index, e);
    if (compare_case && slot < CASE_SAMPLES) begin
      if (bo_data != case_expected[slot])
        fail($sformatf("slot %0d: bo_data differs from expected.memh: file %032h, seen %032h",
                       slot, case_expected[slot], bo_data));
      case_compared++;
    end
    if (drain_index == 0)
      frame_first_edge[slot >> 8] = e;
    beats_delivered++;
  endfunction

  function automatic void monitor_output(longint e, bit active);
    if (!judging)
      return;
    if (!active) begin
      if (bo_valid)
        fail("bo_valid is high while the core is in reset");
      prev_shown = 1'b0;
      return;
    end
    if (prev_shown && !prev_moved) begin
      if (!bo_valid)
        fail("bo_valid fell before its beat transferred");
      else if (bo_data != prev_data || bo_last != prev_last || bo_frame != prev_frame)
        fail("a waiting beat changed before it transferred");
    end
    if (bo_valid) begin
      gap_cycles = 0;
      if (drain_bank < 0) begin
        if (send_queue.size() == 0)
          fail($sformatf("bo_valid with no full bank (bo_frame %0d)", bo_frame));
        else begin
          drain_bank = send_queue.pop_front();
          drain_index = 0;
          wait_reported = 1'b0;
          bank_state[drain_bank] = BANK_DRAINING;
          if (e <= bank_full_edge[drain_bank])
            fail($sformatf("frame %0d is shown at edge %0d, before its bank is full at edge %0d",
                           bank_start[drain_bank] >> 8, e, bank_full_edge[drain_bank]));
        end
      end
      if (drain_bank >= 0) begin
        if (drain_index == 255 && bank_state[drain_bank] == BANK_DRAINING) begin
          bank_state[drain_bank] = BANK_EMPTY;
          bank_empty_edge[drain_bank] = e - 1;
        end
        if (bo_ready) begin
          check_transfer(e);
          drain_index++;
          if (drain_index == 256) begin
            drain_bank = -1;
            port_free_edge = e;
            frames_delivered++;
          end
        end
      end
    end
    else begin
      if (drain_bank < 0 && send_queue.size() > 0 && !wait_reported) begin
        longint since;
        since = (bank_full_edge[send_queue[0]] > port_free_edge) ? bank_full_edge[send_queue[0]] : port_free_edge;
        if (e > since + WAIT_LIMIT) begin
          fail($sformatf("frame %0d is full since edge %0d and bo_valid is still low", bank_start[send_queue[0]] >> 8, since));
          wait_reported = 1'b1;
        end
      end
      if (drain_bank >= 0) begin
        gap_cycles++;
        if (gap_cycles == WAIT_LIMIT)
          fail($sformatf("frame %0d stalls at beat %0d with bo_valid low", bank_start[drain_bank] >> 8, drain_index));
      end
    end
    prev_shown = bo_valid;
    prev_moved = bo_valid && bo_ready;
    prev_data = bo_data;
    prev_last = bo_last;
    prev_frame = bo_frame;
  endfunction

  // SAMPLE SOURCE
  typedef struct {
    longint at;                                  // edge that samples the beat, or -1 for the next one
    bit valid;
    bit first;
    logic [127:0] data;
  } beat_t;

  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_HIGH = 2;
  localparam int SOURCE_LOW = 3;
  localparam int SOURCE_QUADRANT = 4;

  beat_t beat_queue[$];
  bit stream_on = 1'b0;
  int stream_gap = 0;                            // percent of idle cycles before a sample
  int stream_split = 0;                          // percent of idle cycles between its beats
  int stream_spacing = 0;                        // idle cycles after each sample
  int stream_source = SOURCE_RANDOM;
  int stream_quadrant = 0;
  longint stream_left = -1;
  int stream_index = 0;
  int stream_phase = 0;
  int spacing_left = 0;
  logic [255:0] stream_sample;
  bit enable_lock = 1'b0;
  longint frame_start_guard_until = 0;

  function automatic logic [255:0] quadrant_sample(int quadrant);
    logic [255:0] sample;
    sample = {rand128(), rand128()};
    for (int y = 0; y < eight; y++)
      for (int x = 0; x < eight; x += 2)
        if (!(x / 4 == quadrant / 2 && y / 4 == quadrant % 2)) begin
          int e;
          e = 8 * y + x;
          sample[4 * (e + 1) +: 4] = ~sample[4 * e +: 4];
        end
    return sample;
  endfunction

  function automatic logic [255:0] next_sample();
    case (stream_source)
      SOURCE_CASE: begin
        stream_index++;
        return case_samples[(stream_index - 1) % CASE_SAMPLES];
      end
      SOURCE_HIGH: return '1;
      SOURCE_LOW: return '0;
      SOURCE_QUADRANT: return quadrant_sample(stream_quadrant);
      default: return {rand128(), rand128()};
    endcase
  endfunction

  function automatic void drive_samples(longint e);
    beat_t b;
    bit have;
    have = 1'b0;
    if (beat_queue.size() > 0) begin
      if (beat_queue[0].at >= 0 && beat_queue[0].at < e + 1) begin
        fail($sformatf("bench: a timed beat for edge %0d was missed", beat_queue[0].at));
        void'(beat_queue.pop_front());
      end
      else if (beat_queue[0].at < 0 || beat_queue[0].at == e + 1) begin
        b = beat_queue.pop_front();
        have = 1'b1;
      end
    end
    else if (stream_phase == 0) begin
      if (!stream_on || stream_left == 0)
        have = 1'b0;
      else if (spacing_left > 0)
        spacing_left--;
      else if (!chance(stream_gap)) begin
        stream_sample = next_sample();
        b.valid = 1'b1;
        b.first = 1'b1;
        b.data = stream_sample[127:0];
        have = 1'b1;
        stream_phase = 1;
      end
    end
    else begin
      bit frame_start;
      bit hold;
      frame_start = (slot_count % 256 == 0);
      hold = frame_start && (enable_lock || (sink_guard && drain_near_end(e)));
      start_waiting = hold;
      if (!chance(stream_split) && !hold) begin
        b.valid = 1'b1;
        b.first = 1'b0;
        b.data = stream_sample[255:128];
        have = 1'b1;
        stream_phase = 0;
        spacing_left = stream_spacing;
        if (stream_left > 0)
          stream_left--;
        if (frame_start)
          frame_start_guard_until = e + 1 + 16;
      end
    end
    if (have) begin
      smp_valid <= b.valid;
      smp_first <= b.first;
      smp_data <= b.data;
    end
    else begin
      smp_valid <= 1'b0;
      smp_first <= rand64() % 2 == 1;
      smp_data <= rand128();
    end
  endfunction

  // SINK
  localparam int SINK_HIGH = 0;
  localparam int SINK_LOW = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_FOLLOW = 3;

  int sink_mode = SINK_HIGH;
  int sink_percent = 100;
  bit sink_guard = 1'b0;
  int guard_holds = 0;

  // Beat 254 is held back near a frame start, and a frame start is held
  // back while a bank is in its last beats, so that no bank empties within
  // the core's pipeline depth of a frame start and every drop is known.
  bit start_waiting = 1'b0;

  function automatic bit drain_near_end(longint e);
    if (drain_bank >= 0 && drain_index >= 250 && bank_state[drain_bank] == BANK_DRAINING)
      return 1'b1;
    return e < bank_empty_edge[0] + 20 || e < bank_empty_edge[1] + 20;
  endfunction

  function automatic bit drop_guard(longint e);
    longint left;
    if (e + 1 <= last_frame_start_t0 + 18)
      return 1'b1;
    if (start_waiting || (beat_queue.size() == 0 && !(stream_on && stream_left != 0) && stream_phase == 0))
      return 1'b0;
    left = (slot_count % 256 == 0) ? 0 : 256 - slot_count % 256;
    return 2 * left <= 30;
  endfunction

  function automatic void drive_ready(longint e);
    bit ready;
    case (sink_mode)
      SINK_HIGH: ready = 1'b1;
      SINK_LOW: ready = 1'b0;
      SINK_RANDOM: ready = chance(sink_percent);
      default: ready = bo_valid && chance(sink_percent);
    endcase
    if (sink_guard && ready && drain_bank >= 0 && drain_index == 254 && drop_guard(e)) begin
      ready = 1'b0;
      guard_holds++;
    end
    bo_ready <= ready;
  endfunction

  // CORE SIDE
  bit rs1 = 1'b0;                                // the bench's copy of the core's reset synchronizer
  bit rs2 = 1'b0;

  // In test mode the core is in reset exactly while the pin is low.
  always @(posedge clk) begin : CORE_SIDE
    longint e;
    bit out_active;
    bit beat_taken;
    e = cycle;
    out_active = test_mode ? rst_n : rs2;
    beat_taken = test_mode ? rst_n : rs1 && rs2;
    monitor_output(e, out_active);
    if (test_mode ? !rst_n : !rs1)
      model_reset(e);
    else if (beat_taken && smp_valid)
      track_beat(e);
    decide_frames(e);
    rs2 = rs1;
    rs1 = rst_n;
    drive_samples(e);
    drive_ready(e);
    cycle <= cycle + 1;
  end

  function automatic bit core_in_reset();
    return test_mode ? !rst_n : !(rs1 && rs2);
  endfunction

  // AHB MASTER
  localparam int CLASS_NORMAL = 0;
  localparam int CLASS_IGNORED = 1;
  localparam int CORE_NORMAL = 0;
  localparam int CORE_ERROR = 1;
  localparam int CORE_EITHER = 2;
  localparam int OUT_PERFORMED = 0;
  localparam int OUT_NOT = 1;
  localparam int OUT_MAYBE = 2;

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    bit sel;
    bit taken;
    bit done;
    bit error;
    logic [31:0] rdata;
    int waits;
    logic [7:0] trace;                           // hreadyout and hresp of the last four data-phase cycles
    real a_time;
    longint a_edge;
    real d_time;
    longint d_edge;
    int hclass;
    int core_class;
    int rr_edges;
    bit h_inflight;
    int outcome;
    int event_index;
    int event_generation;
    bit check;                                   // judge the read data on completion
  } ahb_req_t;

  typedef struct packed {
    logic write;
    logic sel;
    logic check;
    logic [1:0] trans;
    logic [2:0] size;
    logic [15:0] addr;
    logic [31:0] wdata;
  } ahb_cmd_t;

  ahb_req_t ahb_reqs [AHB_SLOTS];
  ahb_cmd_t ahb_cmd [AHB_SLOTS];
  bit ahb_done [AHB_SLOTS];
  bit ahb_taken [AHB_SLOTS];
  int ahb_pending[$];
  int ahb_next = 0;
  bit ahb_pipeline = 1'b0;
  bit ap_valid = 1'b0;
  int ap_id = 0;
  bit dp_valid = 1'b0;
  int dp_id = 0;
  bit dp_error_first = 1'b0;
  bit dp_fresh = 1'b0;
  int hr_edges = 0;                              // hclk edges since hresetn rose, 0 while low
  int rr_edges = 0;                              // hclk edges since rst_n rose, 0 while low

  function automatic bit address_ok(logic [15:0] addr, logic [2:0] size);
    return size == 3'd2 && addr[1:0] == 2'b00 && addr <= ADDR_LAST;
  endfunction

  function automatic int register_index(logic [15:0] addr);
    case (addr)
      ADDR_CTRL: return 0;
      ADDR_SHIFT: return 1;
      ADDR_NEXT_POINTING: return 2;
      ADDR_SWITCH_LO: return 3;
      ADDR_SWITCH_HI: return 4;
      default: return -1;
    endcase
  endfunction

  // The AHB side must see the core in reset within two clk and three hclk
  // periods of the fall, and keeps answering ERROR for at most four clk and
  // three hclk periods after the rise.
  function automatic int core_reset_class(ahb_req_t r);
    real seen;
    seen = rst_fall_t + 2.0 * clk_period + 3.0 * hclk_period + 1.0;
    if (r.a_time < rst_fall_t) begin
      if (r.d_time > rst_fall_t) begin
        if (!r.error && r.d_time > seen + hclk_period)
          fail($sformatf("a transfer to %04h in flight at the fall of rst_n ended OKAY at %0.3f ns, after the AHB side must have seen the reset",
                         r.addr, r.d_time));
        return CORE_EITHER;
      end
      return CORE_NORMAL;
    end
    if (rst_rise_t < rst_fall_t || r.a_time < rst_rise_t)
      return (r.a_time >= seen) ? CORE_ERROR : CORE_EITHER;
    if (r.rr_edges == 1)
      return CORE_ERROR;
    if (r.a_time <= rst_rise_t + 4.0 * clk_period + 3.0 * hclk_period)
      return CORE_EITHER;
    return CORE_NORMAL;
  endfunction

  function automatic void ahb_address_taken(int id);
    ahb_req_t r;
    r = ahb_reqs[id];
    r.event_index = -1;
    if (r.write && r.hclass != CLASS_IGNORED && address_ok(r.addr, r.size)
        && (r.addr == ADDR_SHIFT || (r.addr == ADDR_CTRL && r.wdata[1]))) begin
      event_t ev;
      ev.start = r.a_edge;
      ev.done = NEVER;
      ev.pointing = '0;
      ev.count = '0;
      ev.words = '0;
      ev.shift = '0;
      ev.arm_id = 0;
      if (reg_unsure[1] || reg_unsure[2] || reg_unsure[3] || reg_unsure[4])
        fail("bench: a pointing or SHIFT write with an unsettled register");
      if (r.addr == ADDR_SHIFT) begin
        ev.kind = EV_SHIFT;
        ev.shift = r.wdata[2:0];
        r.event_index = events.size();
        events.push_back(ev);
      end
      else begin
        int pointing;
        pointing = int'(reg_value[2][5:0]);
        arm_counter++;
        ev.kind = EV_ARM;
        ev.pointing = reg_value[2][5:0];
        ev.count = {reg_value[4][15:0], reg_value[3]};
        ev.arm_id = arm_counter;
        r.event_index = events.size();
        events.push_back(ev);
        ev.kind = EV_STAGED;
        for (int b = 0; b < sixteen; b++) begin
          if (wmem_known[16 * pointing + b] != 2'b11 || wmem_unsure[16 * pointing + b] != 2'b00)
            fail($sformatf("bench: pointing %0d is armed with an unknown word for beam %0d", pointing, b));
          ev.words[b] = wmem[16 * pointing + b];
        end
        events.push_back(ev);
      end
      r.event_generation = generation;
    end
    ahb_reqs[id] = r;
  endfunction

  function automatic void account_write(ahb_req_t r);
    int index;
    if (r.outcome == OUT_NOT)
      return;
    if (r.addr < 16'h2000) begin
      int word;
      int half;
      word = int'(r.addr[12:3]);
      half = int'(r.addr[2]);
      if (r.outcome == OUT_PERFORMED) begin
        wmem[word][32 * half +: 32] = r.wdata;
        wmem_known[word][half] = 1'b1;
        wmem_unsure[word][half] = 1'b0;
      end
      else if (wmem_known[word][half]) begin
        wmem_other[word][32 * half +: 32] = r.wdata;
        wmem_unsure[word][half] = 1'b1;
      end
      return;
    end
    index = register_index(r.addr);
    if (index < 0 || r.a_edge <= last_reset_edge)
      return;
    if (r.outcome == OUT_PERFORMED) begin
      reg_value[index] = r.wdata & reg_mask[index];
      reg_unsure[index] = 1'b0;
    end
    else begin
      reg_other[index] = r.wdata & reg_mask[index];
      reg_unsure[index] = 1'b1;
    end
  endfunction

  function automatic void ahb_complete(int id);
    ahb_req_t r;
    bit ok_address;
    r = ahb_reqs[id];
    ok_address = address_ok(r.addr, r.size);
    r.core_class = CORE_NORMAL;
    if (r.hclass == CLASS_IGNORED) begin
      if (r.error || r.waits != 0)
        fail($sformatf("a transfer to %04h taken by the AHB side in reset ended with %0d wait states and hresp %0d, not at once with OKAY",
                       r.addr, r.waits, r.error));
      if (!r.write && r.rdata != '0)
        fail($sformatf("a read of %04h taken by the AHB side in reset returned %08h, not 0", r.addr, r.rdata));
      r.outcome = OUT_NOT;
    end
    else if (r.h_inflight)
      r.outcome = OUT_MAYBE;
    else begin
      r.core_class = core_reset_class(r);
      if (!ok_address) begin
        if (!r.error)
          fail($sformatf("%s of %04h with hsize %0d was answered OKAY, not ERROR", r.write ? "write" : "read", r.addr, r.size));
        r.outcome = OUT_NOT;
      end
      else if (r.core_class == CORE_ERROR) begin
        if (!r.error)
          fail($sformatf("%s of %04h with the core in reset was answered OKAY, not ERROR", r.write ? "write" : "read", r.addr));
        r.outcome = r.error ? OUT_NOT : OUT_PERFORMED;
      end
      else if (r.core_class == CORE_EITHER)
        r.outcome = r.error ? OUT_MAYBE : OUT_PERFORMED;
      else begin
        if (r.error)
          fail($sformatf("%s of %04h was answered ERROR", r.write ? "write" : "read", r.addr));
        r.outcome = r.error ? OUT_NOT : OUT_PERFORMED;
      end
    end
    ahb_reqs[id] = r;
    if (r.write)
      account_write(r);
    else if (r.check && ok_address) begin
      if (r.addr < 16'h2000)
        judge_weight(id);
      else if (read_trusted(id))
        check_register_value(id);
    end
    if (r.event_index >= 0 && r.event_generation == generation) begin
      if (r.outcome == OUT_PERFORMED)
        events[r.event_index].done = r.d_edge;
      else if (r.outcome == OUT_NOT) begin
        events[r.event_index].kind = EV_NONE;
        if (r.event_index + 1 < events.size() && events[r.event_index + 1].kind == EV_STAGED)
          events[r.event_index + 1].kind = EV_NONE;
      end
      else
        fail("bench: a CTRL or SHIFT write ended with an open outcome");
    end
  endfunction

  always @(posedge hclk) begin : AHB_MASTER
    bit ready_now;
    bit resp_now;
    ready_now = ahb_hreadyout;
    resp_now = ahb_hresp;
    if (!hresetn)
      hr_edges = 0;
    else if (hr_edges < 1000)
      hr_edges++;
    if (!rst_n)
      rr_edges = 0;
    else if (rr_edges < 1000)
      rr_edges++;

    // DATA PHASE
    if (judging && !hresetn && (!ready_now || resp_now))
      fail($sformatf("hreadyout %0d and hresp %0d while hresetn is low", ready_now, resp_now));
    if (dp_valid) begin
      ahb_reqs[dp_id].trace = {ahb_reqs[dp_id].trace[5:0], ready_now, resp_now};
      if (!hresetn)
        ahb_reqs[dp_id].h_inflight = 1'b1;
      if (ready_now) begin
        if (hresetn && resp_now != dp_error_first)
          fail($sformatf("transfer to %04h: hresp %0d on its last cycle does not follow a two-cycle response",
                         ahb_reqs[dp_id].addr, resp_now));
        ahb_reqs[dp_id].error = resp_now;
        ahb_reqs[dp_id].rdata = ahb_hrdata;
        ahb_reqs[dp_id].d_time = $realtime;
        ahb_reqs[dp_id].d_edge = cycle;
        ahb_reqs[dp_id].done = 1'b1;
        dp_valid = 1'b0;
        ahb_complete(dp_id);
        ahb_done[dp_id] = 1'b1;
      end
      else begin
        if (resp_now) begin
          if (dp_error_first)
            fail($sformatf("transfer to %04h: ERROR with hreadyout low for more than one cycle", ahb_reqs[dp_id].addr));
          dp_error_first = 1'b1;
        end
        else if (dp_error_first)
          fail($sformatf("transfer to %04h: ERROR first cycle not followed by the second", ahb_reqs[dp_id].addr));
        ahb_reqs[dp_id].waits++;
        if (ahb_reqs[dp_id].waits == 400) begin
          fail($sformatf("transfer to %04h hangs with hreadyout low", ahb_reqs[dp_id].addr));
          ahb_reqs[dp_id].done = 1'b1;
          ahb_reqs[dp_id].error = 1'b1;
          ahb_done[dp_id] = 1'b1;
          dp_valid = 1'b0;
        end
      end
    end
    else if (judging && (!ready_now || resp_now))
      fail($sformatf("hreadyout %0d and hresp %0d outside a data phase", ready_now, resp_now));

    // ADDRESS PHASE
    if (ap_valid && ready_now) begin
      ahb_reqs[ap_id].taken = 1'b1;
      ahb_taken[ap_id] = 1'b1;
      ahb_reqs[ap_id].a_time = $realtime;
      ahb_reqs[ap_id].a_edge = cycle;
      ahb_reqs[ap_id].rr_edges = rr_edges;
      // The first transfer taken is the one at the fourth hclk edge after
      // hresetn rises, or at the second in test mode, which bypasses the synchronizer.
      ahb_reqs[ap_id].hclass = (!hresetn || hr_edges <= (test_mode ? 1 : 3)) ? CLASS_IGNORED : CLASS_NORMAL;
      if (ahb_reqs[ap_id].sel && ahb_reqs[ap_id].trans[1]) begin
        dp_valid = 1'b1;
        dp_id = ap_id;
        dp_error_first = 1'b0;
        dp_fresh = 1'b1;
        ahb_hwdata <= ahb_reqs[ap_id].wdata;
        ahb_address_taken(ap_id);
      end
      else begin
        ahb_reqs[ap_id].done = 1'b1;
        ahb_done[ap_id] = 1'b1;
        ahb_reqs[ap_id].outcome = OUT_NOT;
        ahb_hwdata <= 32'(rand64());
      end
      ap_valid = 1'b0;
    end
    else if (dp_fresh) begin
      // Write data is only valid in the first cycle of the data phase
      dp_fresh = 1'b0;
      ahb_hwdata <= 32'(rand64());
    end

    // NEXT ADDRESS
    if (!ap_valid && ahb_pending.size() > 0 && (ahb_pipeline || !dp_valid)) begin
      ap_id = ahb_pending.pop_front();
      ap_valid = 1'b1;
      ahb_reqs[ap_id].write = ahb_cmd[ap_id].write;
      ahb_reqs[ap_id].sel = ahb_cmd[ap_id].sel;
      ahb_reqs[ap_id].check = ahb_cmd[ap_id].check;
      ahb_reqs[ap_id].trans = ahb_cmd[ap_id].trans;
      ahb_reqs[ap_id].size = ahb_cmd[ap_id].size;
      ahb_reqs[ap_id].addr = ahb_cmd[ap_id].addr;
      ahb_reqs[ap_id].wdata = ahb_cmd[ap_id].wdata;
      ahb_reqs[ap_id].taken = 1'b0;
      ahb_reqs[ap_id].done = 1'b0;
      ahb_reqs[ap_id].error = 1'b0;
      ahb_reqs[ap_id].rdata = '0;
      ahb_reqs[ap_id].waits = 0;
      ahb_reqs[ap_id].trace = '0;
      ahb_reqs[ap_id].a_time = 0.0;
      ahb_reqs[ap_id].a_edge = 0;
      ahb_reqs[ap_id].d_time = 0.0;
      ahb_reqs[ap_id].d_edge = 0;
      ahb_reqs[ap_id].hclass = CLASS_NORMAL;
      ahb_reqs[ap_id].core_class = CORE_NORMAL;
      ahb_reqs[ap_id].rr_edges = 0;
      ahb_reqs[ap_id].h_inflight = 1'b0;
      ahb_reqs[ap_id].outcome = OUT_NOT;
      ahb_reqs[ap_id].event_index = -1;
      ahb_reqs[ap_id].event_generation = -1;
      ahb_hsel <= ahb_reqs[ap_id].sel;
      ahb_htrans <= ahb_reqs[ap_id].trans;
      ahb_haddr <= ahb_reqs[ap_id].addr;
      ahb_hwrite <= ahb_reqs[ap_id].write;
      ahb_hsize <= ahb_reqs[ap_id].size;
      ahb_hburst <= 3'(rand64());
      ahb_hprot <= 4'(rand64());
    end
    else if (!ap_valid) begin
      ahb_hsel <= 1'(rand64());
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'(rand64());
      ahb_hwrite <= 1'(rand64());
      ahb_hsize <= 3'(rand64());
    end
  end

  // BUS ACCESS
  task automatic ahb_start(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                           input logic [2:0] size, input logic [1:0] trans, input bit sel, output int id,
                           input bit check = 1'b0);
    id = ahb_next;
    ahb_next = (ahb_next + 1) % AHB_SLOTS;
    ahb_cmd[id] = {write, sel, check, trans, size, addr, wdata};
    ahb_done[id] = 1'b0;
    ahb_taken[id] = 1'b0;
    ahb_pending.push_back(id);
  endtask

  task automatic ahb_wait(input int id);
    while (!ahb_done[id])
      @(posedge hclk);
  endtask

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data, output int id);
    ahb_start(1'b1, addr, data, 3'd2, 2'b10, 1'b1, id);
    ahb_wait(id);
  endtask

  task automatic bus_read(input logic [15:0] addr, output int id);
    ahb_start(1'b0, addr, '0, 3'd2, 2'b10, 1'b1, id);
    ahb_wait(id);
  endtask

  // A read is judged only when its outcome is known to be a normal one.
  function automatic bit read_trusted(int id);
    return ahb_reqs[id].outcome == OUT_PERFORMED && ahb_reqs[id].core_class == CORE_NORMAL
        && !ahb_reqs[id].h_inflight;
  endfunction

  // WEIGHT VIEW
  function automatic void judge_weight(int id);
    int word;
    int half;
    logic [31:0] value;
    logic [31:0] other;
    word = int'(ahb_reqs[id].addr[12:3]);
    half = int'(ahb_reqs[id].addr[2]);
    if (ahb_reqs[id].outcome != OUT_PERFORMED || ahb_reqs[id].h_inflight)
      return;
    value = ahb_reqs[id].rdata;
    if (!wmem_known[word][half]) begin
      wmem[word][32 * half +: 32] = value;
      wmem_known[word][half] = 1'b1;
      return;
    end
    other = wmem_other[word][32 * half +: 32];
    if (wmem_unsure[word][half]) begin
      if (value != wmem[word][32 * half +: 32] && value != other)
        fail($sformatf("weight word %0d half %0d reads %08h, expected the old %08h or the new %08h",
                       word, half, value, wmem[word][32 * half +: 32], other));
      wmem[word][32 * half +: 32] = value;
      wmem_unsure[word][half] = 1'b0;
    end
    else if (value != wmem[word][32 * half +: 32])
      fail($sformatf("weight word %0d (pointing %0d beam %0d) half %0d reads %08h, expected %08h",
                     word, word / 16, word % 16, half, value, wmem[word][32 * half +: 32]));
  endfunction

  task automatic check_weight_half(input int word, input int half);
    int id;
    ahb_start(1'b0, {3'b000, word[9:0], half[0], 2'b00}, '0, 3'd2, 2'b10, 1'b1, id, 1'b1);
    ahb_wait(id);
  endtask

  task automatic write_weight(input int pointing, input int beam, input logic [63:0] word);
    int id;
    bus_write(16'(8 * (16 * pointing + beam)), word[31:0], id);
    bus_write(16'(8 * (16 * pointing + beam) + 4), word[63:32], id);
  endtask

  logic [63:0] plan [64][16];

  task automatic write_pointing(input int pointing);
    for (int b = 0; b < sixteen; b++)
      write_weight(pointing, b, plan[pointing][b]);
  endtask

  // REGISTER VIEW
  function automatic longint count_before(int which, longint mark);
    longint n;
    n = 0;
    case (which)
      0: foreach (slot_edges[i]) if (slot_edges[i] < mark) n++;
      1: foreach (framing_edges[i]) if (framing_edges[i] < mark) n++;
      default: foreach (drop_edges[i]) if (drop_edges[i] < mark) n++;
    endcase
    return n;
  endfunction

  function automatic void check_range(string name, logic [31:0] value, longint low, longint high);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d%s", name, value, low, (high != low) ? $sformatf(" to %0d", high) : ""));
  endfunction

  function automatic void check_register_value(int id);
    ahb_req_t r;
    logic [31:0] value;
    int index;
    r = ahb_reqs[id];
    value = r.rdata;
    index = register_index(r.addr);
    if (index >= 0) begin
      logic [31:0] expected;
      expected = reg_value[index];
      if (reg_unsure[index]) begin
        if (value != expected && value != reg_other[index])
          fail($sformatf("register %04h reads %08h, expected %08h or %08h", r.addr, value, expected, reg_other[index]));
        reg_value[index] = value & reg_mask[index];
        reg_unsure[index] = 1'b0;
      end
      else if (value != expected)
        fail($sformatf("register %04h reads %08h, expected %08h", r.addr, value, expected));
      return;
    end
    case (r.addr)
      ADDR_STATUS: check_status(value, r.a_edge, r.d_edge);
      ADDR_COUNT_LO: begin
        check_range("SAMPLE_COUNT_LO", value, count_before(0, r.a_edge - 14), count_before(0, r.d_edge + 1));
        captured_hi = '0;
      end
      ADDR_COUNT_HI: if (value != {16'b0, captured_hi})
        fail($sformatf("SAMPLE_COUNT_HI reads %08h, expected %08h", value, {16'b0, captured_hi}));
      ADDR_DROPPED: begin
        longint pending;
        pending = 0;
        foreach (starts[i]) if (starts[i].enable && starts[i].t0 <= r.d_edge) pending++;
        check_range("DROPPED_FRAMES", value, count_before(2, r.a_edge - 32), count_before(2, r.d_edge + 1) + pending);
      end
      ADDR_FRAMING: check_range("FRAMING_ERRORS", value, count_before(1, r.a_edge - 32), count_before(1, r.d_edge + 1));
      default: ;
    endcase
  endfunction

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    int id;
    ahb_start(1'b0, addr, '0, 3'd2, 2'b10, 1'b1, id, 1'b1);
    ahb_wait(id);
    value = ahb_reqs[id].rdata;
  endtask

  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  // An enable change is kept away from frame starts, where its order with
  // the start is free.
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int id;
    bit lock;
    lock = (addr == ADDR_CTRL) && (data[0] != reg_value[0][0]);
    if (addr == ADDR_SHIFT && staged_open())
      fail("bench: SHIFT written while a pointing load is open");
    if (lock) begin
      enable_lock = 1'b1;
      @(posedge hclk);
      while (cycle <= frame_start_guard_until)
        @(posedge hclk);
    end
    bus_write(addr, data, id);
    if (lock) begin
      repeat (3)
        @(posedge clk);
      enable_lock = 1'b0;
    end
  endtask

  task automatic set_switch_count(input longint count);
    reg_write(ADDR_SWITCH_LO, count[31:0]);
    reg_write(ADDR_SWITCH_HI, {16'b0, count[47:32]});
  endtask

  task automatic arm(input int pointing, input longint count);
    reg_write(ADDR_NEXT_POINTING, pointing);
    set_switch_count(count);
    reg_write(ADDR_CTRL, {30'b0, 1'b1, reg_value[0][0]});
  endtask

  // Paused samples: every status read is judged exactly.
  task automatic wait_staged();
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      if (slot_edges.size() > 0 && slot_edges[slot_edges.size() - 1] + 16 > cycle)
        fail("bench: status read while slots issue");
      reg_read(ADDR_STATUS, value);
      if (value[9] || !value[8])
        return;
    end
    fail("the pointing load never completes (STATUS staged stays 0)");
  endtask

  // Flowing samples: the read only closes the load's window.
  task automatic read_status_flowing(output logic [31:0] value);
    int id;
    bus_read(ADDR_STATUS, id);
    value = ahb_reqs[id].rdata;
    if (ahb_reqs[id].outcome == OUT_PERFORMED && (value[9] || !value[8]))
      close_staged(ahb_reqs[id].d_edge);
  endtask

  task automatic wait_staged_flowing();
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      read_status_flowing(value);
      if (value[9] || !value[8])
        return;
    end
    fail("the pointing load never completes (STATUS staged stays 0)");
  endtask

  // SAMPLE FLOW
  task automatic pause_samples();
    int waited;
    stream_on = 1'b0;
    waited = 0;
    while ((stream_phase != 0 || beat_queue.size() > 0 || held) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail("bench: the sample stream does not come to rest");
    repeat (20)
      @(posedge clk);
  endtask

  task automatic resume_samples();
    stream_left = -1;
    stream_on = 1'b1;
  endtask

  task automatic run_slots(input longint count);
    longint limit;
    limit = cycle + count * 40 + 2000;
    stream_left = count;
    stream_on = 1'b1;
    while ((stream_left != 0 || stream_phase != 0) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail("bench: slots do not issue");
    pause_samples();
  endtask

  task automatic wait_slots(input longint count);
    longint target;
    longint limit;
    target = slot_count + count;
    limit = cycle + count * 40 + 2000;
    while (slot_count < target && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail("bench: slots do not issue");
  endtask

  task automatic finish_frame();
    if (slot_count % 256 != 0)
      run_slots(256 - slot_count % 256);
  endtask

  function automatic bit output_idle();
    return bank_state[0] != BANK_FILLING && bank_state[1] != BANK_FILLING
        && bank_state[0] != BANK_FULL && bank_state[1] != BANK_FULL
        && drain_bank < 0 && send_queue.size() == 0 && starts.size() == 0;
  endfunction

  task automatic wait_delivered();
    longint limit;
    limit = cycle + 40000;
    while ((!output_idle() || bank_state[0] == BANK_DRAINING || bank_state[1] == BANK_DRAINING) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail($sformatf("started frames are not delivered (banks %0d %0d, draining bank %0d at beat %0d)",
                     bank_state[0], bank_state[1], drain_bank, drain_index));
  endtask

  task automatic wait_collapse();
    longint limit;
    limit = cycle + 60000;
    while (open_outcomes() > 1 && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail($sformatf("bench: %0d outcomes are still open", open_outcomes()));
  endtask

  task automatic settle_after_reset();
    #(4.0 * clk_period + 4.0 * hclk_period + 1.0);
  endtask

  task automatic power_up();
    sink_mode = SINK_HIGH;
    sink_guard = 1'b0;
    #1.0;
    away_from_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    rst_fall_t = $realtime;
    hrst_fall_t = $realtime;
    rst_rise_t = -1.0e9;
    hrst_rise_t = -1.0e9;
    repeat (12)
      @(posedge hclk);
    judging = 1'b1;
    away_from_edges();
    hresetn = 1'b1;
    hrst_rise_t = $realtime;
    #3.3;
    away_from_edges();
    rst_n = 1'b1;
    rst_rise_t = $realtime;
    settle_after_reset();
  endtask

  task automatic check_reset_values();
    reg_check(ADDR_CTRL);
    reg_check(ADDR_SHIFT);
    reg_check(ADDR_NEXT_POINTING);
    reg_check(ADDR_SWITCH_LO);
    reg_check(ADDR_SWITCH_HI);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_COUNT_HI);
    reg_check(ADDR_COUNT_LO);
    reg_check(ADDR_COUNT_HI);
    reg_check(ADDR_DROPPED);
    reg_check(ADDR_FRAMING);
  endtask

  task automatic check_counts();
    reg_check(ADDR_COUNT_LO);
    reg_check(ADDR_COUNT_HI);
    reg_check(ADDR_DROPPED);
    reg_check(ADDR_FRAMING);
  endtask

  // POINTINGS
  function automatic logic [63:0] weight_word(int phase, int gx, int gy, int delay, int dx, int dy, int rate);
    logic [63:0] w;
    w[11:0] = phase[11:0];
    w[23:12] = gx[11:0];
    w[35:24] = gy[11:0];
    w[43:36] = delay[7:0];
    w[49:44] = dx[5:0];
    w[55:50] = dy[5:0];
    w[63:56] = rate[7:0];
    return w;
  endfunction

  function automatic logic [63:0] moving_word();
    logic [63:0] w;
    w = rand64();
    if (w[63:56] == 8'h00)
      w[63:56] = 8'h01;
    return w;
  endfunction

  task automatic plan_moving(input int pointing);
    for (int b = 0; b < sixteen; b++)
      plan[pointing][b] = moving_word();
  endtask

  // Switch at the next slot, with samples paused
  task automatic switch_now(input int pointing);
    arm(pointing, slot_count);
    wait_staged();
  endtask

  function automatic int active_pointing();
    return int'(hyps[first_alive()].active_pointing);
  endfunction

  function automatic bit active_late();
    return hyps[first_alive()].late;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int p0;
    int p1;
    longint s1;
    logic [31:0] value;
    real rate;
    // A missing or short file only warns, so each is checked by its last line
    case_weights[1023] = {4{16'hDEAD}};
    case_config[3] = {2{16'hDEAD}};
    case_samples[CASE_SAMPLES - 1] = {16{16'hDEAD}};
    case_expected[CASE_SAMPLES - 1] = {8{16'hDEAD}};
    $readmemh("tests/cases/workload/weights.memh", case_weights);
    $readmemh("tests/cases/workload/config.memh", case_config);
    $readmemh("tests/cases/workload/samples.memh", case_samples);
    $readmemh("tests/cases/workload/expected.memh", case_expected);
    if (case_weights[1023] == {4{16'hDEAD}} || case_config[3] == {2{16'hDEAD}}
        || case_samples[CASE_SAMPLES - 1] == {16{16'hDEAD}} || case_expected[CASE_SAMPLES - 1] == {8{16'hDEAD}}) begin
      fail("the workload case files in tests/cases/workload are missing or short");
      return;
    end
    p0 = int'(case_config[1][5:0]);
    p1 = int'(case_config[2][5:0]);
    s1 = longint'(case_config[3]);

    power_up();
    for (int b = 0; b < sixteen; b++) begin
      write_weight(p0, b, case_weights[16 * p0 + b]);
      write_weight(p1, b, case_weights[16 * p1 + b]);
    end
    reg_write(ADDR_SHIFT, case_config[0]);
    arm(p0, 0);
    wait_staged();
    reg_write(ADDR_NEXT_POINTING, p1);
    set_switch_count(s1);
    reg_write(ADDR_CTRL, 32'h1);

    compare_case = 1'b1;
    sink_mode = SINK_HIGH;
    stream_source = SOURCE_CASE;
    stream_index = 0;
    stream_left = CASE_SAMPLES;
    stream_on = 1'b1;

    // ARM THE SECOND POINTING
    // It is armed only after slot 0 has switched, as the case requires.
    for (int tries = 0; tries < 100; tries++) begin
      read_status_flowing(value);
      if (!value[8] && value[5:0] == p0)
        break;
    end
    reg_write(ADDR_CTRL, 32'h3);
    wait_staged_flowing();
    if (slot_count >= s1)
      fail($sformatf("bench: the second pointing was staged only after slot %0d", s1));

    while (stream_left != 0 || stream_phase != 0)
      @(posedge clk);
    pause_samples();
    wait_delivered();
    compare_case = 1'b0;

    // FIGURES
    if (!frame_first_edge.exists(1) || !frame_first_edge.exists(3))
      fail("frames 1 and 3 were not delivered");
    else begin
      rate = 2.0 * 256.0 * real'(BEAMS) / real'(frame_first_edge[3] - frame_first_edge[1]);
      $display("FIGURE beams_per_cycle %0.3f", rate);
    end
    $display("workload: %0d slots, %0d frames delivered, %0d beats compared with expected.memh",
             slot_count, frames_delivered, case_compared);
    if (case_compared != CASE_SAMPLES)
      fail($sformatf("only %0d of %0d slots were compared with expected.memh", case_compared, CASE_SAMPLES));
    if (frames_dropped != 0)
      fail("the workload dropped frames");
    reg_check(ADDR_STATUS);
    if (active_pointing() != p1 || active_late())
      fail($sformatf("the workload ends on pointing %0d (late %0d), not on time on %0d", active_pointing(), active_late(), p1));
    check_counts();
  endtask

  // DATAPATH
  task automatic run_pattern(input int source, input int count);
    stream_source = source;
    run_slots(count);
  endtask

  task automatic test_datapath();
    power_up();

    // TAPS
    // Beams BEAM_UNITS and up alternate between tap 0 and tap 7, and two beams
    // clip at both ends across the aperture.
    for (int b = 0; b < sixteen; b++) begin
      int kind;
      kind = (b < BEAM_UNITS) ? b % 4 : ((b == BEAM_UNITS + 2) ? 2 : (b == BEAM_UNITS + 3) ? 3 : b % 2);
      case (kind)
        0: plan[1][b] = weight_word(rand_range(0, 4095), rand_range(-300, 300), rand_range(-300, 300), 0, 0, 0, rand_range(-128, 127));
        1: plan[1][b] = weight_word(rand_range(0, 4095), rand_range(-300, 300), rand_range(-300, 300), 112, 0, 0, rand_range(-128, 127));
        2: plan[1][b] = weight_word(rand_range(0, 4095), rand_range(-300, 300), rand_range(-300, 300), 255, 31, 31, rand_range(-128, 127));
        default: plan[1][b] = weight_word(rand_range(0, 4095), rand_range(-300, 300), rand_range(-300, 300), 64, -24, 17, rand_range(-128, 127));
      endcase
    end

    // PHASES NEAR ONE TURN
    plan[2][0] = weight_word(4095, 0, 0, 0, 0, 0, 0);
    plan[2][1] = weight_word(3840, 0, 0, 16, 0, 0, 0);
    plan[2][2] = weight_word(3839, 0, 0, 32, 0, 0, 0);
    plan[2][3] = weight_word(4000, 13, 1, 48, 0, 0, 0);
    plan[2][4] = weight_word(0, -1, -1, 64, 0, 0, 0);
    plan[2][5] = weight_word(255, 512, 1, 0, 1, 1, 0);
    plan[2][6] = weight_word(4095, 3, -3, 8, 2, -2, 127);
    plan[2][7] = weight_word(0, -5, 7, 24, -1, 1, -128);
    for (int b = 8; b < sixteen; b++)
      plan[2][b] = weight_word(rand_range(0, 4095), (b % 2) ? 2047 : -2048, rand_range(-2048, 2047),
                               rand_range(0, 127), rand_range(-4, 4), rand_range(-4, 4), rand_range(-128, 127));

    // UNIFORM APERTURE
    for (int b = 0; b < sixteen; b++)
      plan[3][b] = weight_word((512 * (b % 8) + rand_range(-200, 200)) & 4095, 0, 0, 16 * (b % 8), 0, 0, 0);
    plan_moving(4);
    for (int b = 0; b < sixteen; b++)
      plan[5][b] = rand64();
    for (int p = 1; p <= 5; p++)
      write_pointing(p);
    reg_write(ADDR_CTRL, 32'h1);
    sink_mode = SINK_HIGH;

    reg_write(ADDR_SHIFT, 4);
    switch_now(1);
    run_pattern(SOURCE_RANDOM, 300);

    reg_write(ADDR_SHIFT, 3);
    switch_now(2);
    run_pattern(SOURCE_RANDOM, 300);

    // SHIFT, SATURATION AND FULL-SCALE SUMS
    switch_now(3);
    for (int s = 0; s < 8; s++) begin
      reg_write(ADDR_SHIFT, (s == 0) ? 0 : (s == 1) ? 7 : s - 1);
      run_pattern(SOURCE_HIGH, 10);
      run_pattern(SOURCE_LOW, 10);
      run_pattern(SOURCE_RANDOM, 10);
    end

    // EACH QUADRANT ALONE
    // The other quadrants carry pairs of opposite samples, which cancel under
    // a uniform tap and phase, so each beam shows one tile's partial sum.
    reg_write(ADDR_SHIFT, 3);
    for (int q = 0; q < 4; q++) begin
      stream_quadrant = q;
      run_pattern(SOURCE_QUADRANT, 24);
    end

    // SHIFT WRITTEN WHILE SAMPLES FLOW
    reg_write(ADDR_SHIFT, 5);
    switch_now(4);
    stream_source = SOURCE_RANDOM;
    resume_samples();
    wait_slots(40);
    reg_write(ADDR_SHIFT, 2);
    wait_slots(60);
    reg_write(ADDR_SHIFT, 6);
    wait_slots(60);
    pause_samples();

    // RANDOM WORDS, GAPS IN THE STREAM
    reg_write(ADDR_SHIFT, 5);
    switch_now(5);
    stream_gap = 30;
    stream_split = 30;
    run_pattern(SOURCE_RANDOM, 200);
    stream_gap = 0;
    stream_split = 0;
    finish_frame();
    wait_delivered();
    wait_collapse();
    if (frames_dropped != 0)
      fail("frames were dropped with bo_ready held high");
    reg_check(ADDR_STATUS);
    check_counts();
    $display("datapath: %0d slots, %0d frames delivered; beams at +/-384 %0d, saturated %0d, taps clipped at 0 %0d and at 7 %0d, phases wrapping %0d, accumulators wrapping %0d",
             slot_count, frames_delivered, seen_full_sum, seen_saturated, seen_clip_low, seen_clip_high, seen_phase_wrap, seen_acc_wrap);
    if (seen_full_sum == 0 || seen_saturated == 0 || seen_clip_low == 0 || seen_clip_high == 0
        || seen_phase_wrap == 0 || seen_acc_wrap == 0 || seen_shift[0] == 0 || seen_shift[7] == 0)
      fail("bench: a datapath corner was not reached");
  endtask

  // OUTPUT STREAM
  task automatic test_stream();
    power_up();
    plan_moving(7);
    write_pointing(7);
    reg_write(ADDR_SHIFT, 4);
    reg_write(ADDR_CTRL, 32'h1);
    switch_now(7);
    stream_source = SOURCE_RANDOM;

    // A SINK THAT WAITS FOR BO_VALID
    sink_mode = SINK_FOLLOW;
    sink_percent = 100;
    run_slots(512);
    sink_guard = 1'b1;
    sink_percent = 60;
    run_slots(512);

    // BACK-PRESSURE WITH DROPS
    resume_samples();
    sink_mode = SINK_LOW;
    repeat (1100)
      @(posedge clk);
    sink_mode = SINK_HIGH;
    repeat (300)
      @(posedge clk);
    reg_check(ADDR_DROPPED);
    for (int i = 0; i < 3; i++) begin
      sink_mode = SINK_RANDOM;
      sink_percent = 90;
      repeat (rand_range(100, 900))
        @(posedge clk);
      sink_mode = SINK_LOW;
      repeat (250)
        @(posedge clk);
    end
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    repeat (1600)
      @(posedge clk);
    sink_mode = SINK_FOLLOW;
    sink_percent = 40;
    repeat (1600)
      @(posedge clk);
    sink_mode = SINK_HIGH;
    pause_samples();
    finish_frame();
    wait_delivered();
    check_counts();
    $display("stream: %0d frames started, %0d delivered, %0d dropped, beat 254 held back %0d times",
             frames_started, frames_delivered, frames_dropped, guard_holds);
    if (frames_dropped < 2)
      fail("bench: the back-pressure run dropped fewer than two frames");
  endtask

  // POINTING SWITCHES
  int arms_late = 0;
  int arms_on_time = 0;
  int due_early = 0;
  int due_late = 0;

  task automatic expect_pointing(input int pointing, input bit late);
    reg_check(ADDR_STATUS);
    if (active_pointing() != pointing || active_late() != late)
      fail($sformatf("active pointing %0d late %0d, expected %0d late %0d", active_pointing(), active_late(), pointing, late));
  endtask

  task automatic test_pointing();
    longint target;
    longint closest;
    power_up();
    for (int p = 1; p <= 9; p++) begin
      plan_moving(p);
      write_pointing(p);
    end
    reg_write(ADDR_SHIFT, 4);
    reg_write(ADDR_CTRL, 32'h1);
    sink_mode = SINK_HIGH;
    stream_source = SOURCE_RANDOM;

    // ON TIME WITH SAMPLES FLOWING
    resume_samples();
    target = slot_count + 200;
    arm(1, target);
    wait_staged_flowing();
    wait_slots(target + 10 - slot_count);
    pause_samples();
    expect_pointing(1, 1'b0);

    // RE-ARMED, REGISTERS REWRITTEN WHILE ARMED
    resume_samples();
    arm(2, slot_count + 150);
    target = slot_count + 250;
    arm(3, target);
    wait_staged_flowing();
    wait_slots(target + 10 - slot_count);
    pause_samples();
    expect_pointing(3, 1'b0);

    // A PENDING SWITCH MOVED THROUGH ZERO
    arm(4, 48'h0001_0000_0000);
    wait_staged();
    reg_write(ADDR_NEXT_POINTING, 5);
    set_switch_count(0);
    run_slots(300);
    expect_pointing(3, 1'b0);
    reg_write(ADDR_CTRL, 32'h3);
    wait_staged();
    run_slots(10);
    expect_pointing(5, 1'b1);

    // COUNT ALREADY PAST
    arm(6, slot_count - 100);
    wait_staged();
    run_slots(10);
    expect_pointing(6, 1'b1);

    // SIGNED 48-BIT DIFFERENCE
    arm(7, slot_count + (longint'(1) << 47) - 10);
    wait_staged();
    run_slots(50);
    expect_pointing(6, 1'b0);
    arm(8, slot_count + (longint'(1) << 47) + 10);
    wait_staged();
    run_slots(5);
    expect_pointing(8, 1'b1);

    // ARM TOO LATE FOR THE LOAD
    // The count is set a few slots past the one expected when the arm
    // lands, with samples flowing, so some trials see the count pass during
    // the load. Each offset is tried twice, the second time one hclk period
    // later, so that the arm meets the slots at another phase.
    stream_spacing = 3;
    for (int k = 0; k < 10; k++) begin
      longint count;
      longint issued;
      logic [31:0] value;
      resume_samples();
      if (k % 2 == 1)
        @(posedge hclk);
      reg_write(ADDR_NEXT_POINTING, 1 + k % 3);
      reg_write(ADDR_SWITCH_HI, 0);
      count = slot_count + 6 + k / 2;
      reg_write(ADDR_SWITCH_LO, count[31:0]);
      issued = slot_count;
      reg_write(ADDR_CTRL, 32'h3);
      wait_staged_flowing();
      wait_slots(30);
      wait_collapse();
      pause_samples();
      reg_read(ADDR_STATUS, value);
      if (value[10])
        arms_late++;
      else
        arms_on_time++;
      $display("pointing: armed for slot %0d while slot %0d issued, late %0d", count, issued, value[10]);
    end
    stream_spacing = 0;
    $display("pointing: arms for the load switched late %0d times, on time %0d times", arms_late, arms_on_time);
    if (arms_late == 0 || arms_on_time == 0)
      fail("bench: the late arms did not straddle the end of the pointing load");

    // ARM IN THE CYCLE IN WHICH THE PREVIOUS SWITCH IS DUE
    for (int k = 2; k < 40; k++) begin
      int first;
      int second;
      int id;
      longint count;
      first = 1 + k % 4;
      second = 5 + k % 4;
      arm(first, slot_count);
      wait_staged();
      count = slot_count + 3;
      reg_write(ADDR_NEXT_POINTING, second);
      set_switch_count(count);
      begin
        beat_t b0;
        beat_t b1;
        logic [255:0] sample;
        sample = {rand128(), rand128()};
        b0.at = -1;
        b0.valid = 1'b1;
        b0.first = 1'b1;
        b0.data = sample[127:0];
        beat_queue.push_back(b0);
        repeat (3)
          @(posedge clk);
        ahb_start(1'b1, ADDR_CTRL, 32'h3, 3'd2, 2'b10, 1'b1, id);
        while (!ahb_taken[id])
          @(posedge clk);
        b1.at = ahb_reqs[id].a_edge + k;
        if (b1.at <= cycle + 1)
          b1.at = cycle + 2;
        b1.valid = 1'b1;
        b1.first = 1'b0;
        b1.data = sample[255:128];
        beat_queue.push_back(b1);
        ahb_wait(id);
        while (beat_queue.size() > 0)
          @(posedge clk);
        repeat (20)
          @(posedge clk);
      end
      wait_staged();
      if (active_pointing() == first)
        due_early++;
      else
        due_late++;
      run_slots(4);
      expect_pointing(second, 1'b0);
    end
    $display("pointing: due slot before the new arm %0d times, after it %0d times", due_early, due_late);
    if (due_early == 0 || due_late == 0)
      fail("bench: the sweep did not straddle the edge at which the arm lands");

    // WEIGHT WRITE RIGHT BEHIND THE ARM
    // The write follows the arm as closely as one bus allows and still reaches the SRAM after
    // the load, so the model stages the words held when the arm was taken. A staged new word
    // shows as wrong beams, since the top bit of its phase or y phase gradient is flipped.
    closest = NEVER;
    for (int k = 0; k < 8; k++) begin
      int pointing;
      int beam;
      int half;
      int arm_id;
      int write_id;
      logic [63:0] new_word;
      pointing = 1 + k % 4;
      beam = rand_range(0, beam_total - 1);
      half = k % 2;
      new_word = wmem[16 * pointing + beam] ^ (half ? 64'h8_0000_0000 : 64'h800);
      reg_write(ADDR_NEXT_POINTING, pointing);
      set_switch_count(slot_count);
      ahb_pipeline = 1'b1;
      ahb_start(1'b1, ADDR_CTRL, {30'b0, 1'b1, reg_value[0][0]}, 3'd2, 2'b10, 1'b1, arm_id);
      ahb_start(1'b1, 16'(8 * (16 * pointing + beam) + 4 * half), new_word[32 * half +: 32], 3'd2, 2'b10, 1'b1, write_id);
      ahb_wait(arm_id);
      ahb_wait(write_id);
      ahb_pipeline = 1'b0;
      if (ahb_reqs[write_id].a_edge - ahb_reqs[arm_id].a_edge < closest)
        closest = ahb_reqs[write_id].a_edge - ahb_reqs[arm_id].a_edge;
      wait_staged();
      run_slots(8);
      expect_pointing(pointing, 1'b0);
      check_weight_half(16 * pointing + beam, half);
    end
    $display("pointing: weight writes whose address phase came as close as %0d clk edges after the arm's left the old word staged", closest);

    finish_frame();
    wait_delivered();
    wait_collapse();
    check_counts();
  endtask

  // ENABLE
  task automatic test_enable();
    power_up();
    plan_moving(9);
    write_pointing(9);
    reg_write(ADDR_SHIFT, 4);
    arm(9, 0);
    wait_staged();
    sink_mode = SINK_HIGH;
    stream_source = SOURCE_RANDOM;

    // DISABLED ACROSS A FRAME START
    run_slots(300);
    check_counts();

    // ENABLED MID-FRAME, CLEARED DURING THE NEXT FRAME
    reg_write(ADDR_CTRL, 32'h1);
    run_slots(412);
    reg_write(ADDR_CTRL, 32'h0);
    run_slots(400);
    wait_delivered();
    if (frames_delivered != 1)
      fail($sformatf("%0d frames delivered, expected only frame 2", frames_delivered));

    // ENABLE WRITTEN WHILE SAMPLES FLOW
    resume_samples();
    reg_write(ADDR_CTRL, 32'h1);
    wait_slots(1600 - slot_count);
    reg_write(ADDR_CTRL, 32'h0);
    wait_slots(2100 - slot_count);
    pause_samples();
    wait_delivered();
    if (frames_delivered != 3)
      fail($sformatf("%0d frames delivered, expected frames 2, 5 and 6", frames_delivered));
    check_counts();
    reg_check(ADDR_CTRL);
  endtask

  // FRAMING ERRORS
  task automatic push_beat(input bit valid, input bit first, input logic [127:0] data);
    beat_t b;
    b.at = -1;
    b.valid = valid;
    b.first = first;
    b.data = data;
    beat_queue.push_back(b);
  endtask

  task automatic push_timed(input longint at, input bit valid, input bit first);
    beat_t b;
    b.at = at;
    b.valid = valid;
    b.first = first;
    b.data = rand128();
    beat_queue.push_back(b);
  endtask

  task automatic push_gaps(input int count);
    for (int i = 0; i < count; i++)
      push_beat(1'b0, rand64() % 2 == 1, rand128());
  endtask

  function automatic longint edge_after(real t);
    // Number of the first clk edge after t
    return cycle + longint'($floor((t - clk_last_rise) / clk_period));
  endfunction

  task automatic test_framing();
    real start;
    real length;
    longint first_edge;
    longint rise_edge;
    power_up();
    plan_moving(10);
    write_pointing(10);
    reg_write(ADDR_SHIFT, 4);
    arm(10, 0);
    wait_staged();
    reg_write(ADDR_CTRL, 32'h1);
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    sink_guard = 1'b1;

    // MALFORMED BEATS
    for (int i = 0; i < 700; i++) begin
      int pick;
      pick = rand_range(0, 99);
      if (pick < 60) begin
        push_beat(1'b1, 1'b1, rand128());
        push_beat(1'b1, 1'b0, rand128());
      end
      else if (pick < 68)
        push_beat(1'b1, 1'b0, rand128());
      else if (pick < 76) begin
        push_beat(1'b1, 1'b1, rand128());
        push_gaps(rand_range(0, 2));
        push_beat(1'b1, 1'b1, rand128());
        push_beat(1'b1, 1'b0, rand128());
      end
      else if (pick < 86) begin
        push_beat(1'b1, 1'b1, rand128());
        push_gaps(rand_range(1, 5));
        push_beat(1'b1, 1'b0, rand128());
      end
      else if (pick < 92) begin
        push_beat(1'b1, 1'b1, rand128());
        push_beat(1'b1, 1'b0, rand128());
        push_beat(1'b1, 1'b0, rand128());
      end
      else
        push_gaps(rand_range(1, 4));
      while (beat_queue.size() > 16)
        @(posedge clk);
    end
    while (beat_queue.size() > 0)
      @(posedge clk);
    pause_samples();
    check_counts();
    finish_frame();
    wait_delivered();
    $display("framing: %0d framing errors, %0d slots", framing_edges.size(), slot_count);

    // RESET BETWEEN BEATS
    // Beat 0 is held, rst_n falls, beats arrive during the reset and at the
    // first two edges after it (all ignored), and the first beat taken is a
    // beat 1 that must count as a framing error.
    push_beat(1'b1, 1'b1, rand128());
    while (beat_queue.size() > 0)
      @(posedge clk);
    repeat (3)
      @(posedge clk);
    length = rst_min;
    choose_pulse_start(length);
    start = $realtime;
    first_edge = edge_after(start);
    rise_edge = edge_after(start + length);
    for (longint e = first_edge + 2; e < rise_edge; e++)
      push_timed(e, 1'b1, (e % 2) == 0);
    push_timed(rise_edge, 1'b1, 1'b1);
    push_timed(rise_edge + 1, 1'b1, 1'b0);
    push_timed(rise_edge + 2, 1'b1, 1'b0);
    push_timed(rise_edge + 3, 1'b1, 1'b1);
    push_timed(rise_edge + 4, 1'b1, 1'b0);
    pulse_resets(1'b1, 1'b0, length);
    while (beat_queue.size() > 0)
      @(posedge clk);
    settle_after_reset();
    repeat (20)
      @(posedge clk);
    if (framing_edges.size() != 1 || slot_count != 1)
      fail($sformatf("bench: the reset between beats left %0d framing errors and %0d slots in the model, not 1 and 1",
                     framing_edges.size(), slot_count));
    check_counts();

    // FRAMES AFTER THE RESET
    reg_write(ADDR_SHIFT, 4);
    arm(10, slot_count);
    wait_staged();
    reg_write(ADDR_CTRL, 32'h1);
    run_slots(600);
    finish_frame();
    wait_delivered();
    check_counts();
  endtask

  // RESETS ACROSS THE CLOCK CROSSING
  function automatic logic [15:0] target_address(int pick);
    case (pick % 4)
      0: return ADDR_NEXT_POINTING;
      1: return ADDR_SWITCH_LO;
      2: return ADDR_SWITCH_HI;
      default: return 16'(8 * (16 * 63 + rand_range(0, 15)) + 4 * rand_range(0, 1));
    endcase
  endfunction

  task automatic check_target(input logic [15:0] addr);
    if (addr < 16'h2000)
      check_weight_half(int'(addr[12:3]), int'(addr[2]));
    else
      reg_check(addr);
  endtask

  task automatic restore_core();
    reg_write(ADDR_SHIFT, 4);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic check_canaries(input bit core);
    check_weight_half(0, 0);
    check_weight_half(0, 1);
    check_weight_half(16 * 63, 0);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_SHIFT);
    if (core)
      check_reset_values();
  endtask

  int swept [3][3];                              // by hresetn, rst_n or both, and by outcome: performed, not performed, either

  // One transfer, and one reset pulse asserted a given number of clk edges
  // into it.
  task automatic crossing_trial(input bit core, input bit fabric, input bit write, input int offset);
    logic [15:0] addr;
    int id;
    real length;
    addr = target_address(rand_range(0, 7));
    ahb_start(write, addr, 32'(rand64()), 3'd2, 2'b10, 1'b1, id);
    while (!ahb_taken[id])
      @(posedge clk);
    repeat (offset)
      @(posedge clk);
    #(0.2 + 0.6 * clk_period * real'(rand_range(0, 99)) / 100.0);
    length = reset_length(core, fabric);
    choose_pulse_start(length);
    pulse_resets(core, fabric, length);
    ahb_wait(id);
    swept[core && fabric ? 2 : core][ahb_reqs[id].outcome]++;
    settle_after_reset();
    check_target(addr);
    check_canaries(core);
    check_target(addr);
    if (core)
      restore_core();
  endtask

  // An access whose address phase is the first hclk edge after the rise
  task automatic first_cycle_trial(input bit core, input bit fabric, input bit write);
    logic [15:0] addr;
    int first;
    int second;
    real length;
    real rise;
    real edge1;
    addr = target_address(rand_range(0, 7));
    length = reset_length(core, fabric);
    choose_pulse_start(length);
    rise = $realtime + length;
    edge1 = hclk_last_rise + hclk_period * ($floor((rise - hclk_last_rise) / hclk_period) + 1.0);
    fork
      pulse_resets(core, fabric, length);
    join_none
    #(edge1 - 1.5 * hclk_period - $realtime);
    ahb_pipeline = 1'b1;
    ahb_start(write, addr, 32'(rand64()), 3'd2, 2'b10, 1'b1, first);
    ahb_start(1'b0, addr, '0, 3'd2, 2'b10, 1'b1, second, 1'b1);
    ahb_wait(first);
    ahb_wait(second);
    ahb_pipeline = 1'b0;
    if (!fabric && ahb_reqs[first].rr_edges != 1)
      fail("bench: the access missed the first hclk edge after rst_n rose");
    if (fabric && ahb_reqs[first].hclass != CLASS_IGNORED)
      fail("bench: the access missed the first hclk edge after hresetn rose");
    if (fabric && !core && test_mode && (ahb_reqs[second].waits == 0 || ahb_reqs[second].error))
      fail("in test mode the read at the second hclk edge after hresetn rose was not taken");
    while (pulse_busy)
      #1;
    settle_after_reset();
    check_target(addr);
    check_canaries(core);
    if (core)
      restore_core();
  endtask

  task automatic test_crossing();
    int id;
    int span;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        swept[i][j] = 0;
    power_up();
    plan_moving(11);
    write_pointing(11);
    for (int b = 0; b < sixteen; b++) begin
      plan[63][b] = rand64();
      plan[0][b] = rand64();
    end
    write_pointing(63);
    write_pointing(0);
    reg_write(ADDR_SHIFT, 4);
    arm(11, 0);
    wait_staged();
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_NEXT_POINTING, 17);
    set_switch_count(48'h1234_5678_9ABC);
    stream_source = SOURCE_RANDOM;
    stream_gap = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    sink_guard = 1'b1;
    resume_samples();

    // SPAN OF A TRANSFER IN CLK EDGES
    bus_write(16'(8 * 16 * 63), 32'(rand64()), id);
    span = int'((ahb_reqs[id].d_time - ahb_reqs[id].a_time) / clk_period) + 4;
    $display("crossing: a write takes %0d wait states, swept over %0d clk edges", ahb_reqs[id].waits, span);

    for (int kind = 0; kind < 3; kind++)
      for (int write = 1; write >= 0; write--)
        for (int offset = 0; offset <= span; offset++)
          crossing_trial(kind != 0, kind != 1, write == 1, offset);
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        repeat (2)
          first_cycle_trial(kind != 1, kind != 0, write == 1);
    $display("crossing: hresetn trials completed %0d, not taken %0d, open %0d; rst_n trials completed %0d, not performed %0d, open %0d; both together completed %0d, not performed %0d, open %0d",
             swept[0][OUT_PERFORMED], swept[0][OUT_NOT], swept[0][OUT_MAYBE],
             swept[1][OUT_PERFORMED], swept[1][OUT_NOT], swept[1][OUT_MAYBE],
             swept[2][OUT_PERFORMED], swept[2][OUT_NOT], swept[2][OUT_MAYBE]);

    pause_samples();
    finish_frame();
    wait_delivered();
    wait_collapse();
    check_counts();
  endtask

  // RESETS FROM A RANDOM START STATE
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;

  task automatic background_traffic();
    traffic_busy = 1'b1;
    while (traffic_on) begin
      int pick;
      int id;
      logic [31:0] value;
      pick = rand_range(0, 9);
      case (pick)
        0, 1: bus_write(16'(8 * (16 * rand_range(40, 47) + rand_range(0, 15)) + 4 * rand_range(0, 1)), 32'(rand64()), id);
        2, 3: check_weight_half(16 * rand_range(40, 47) + rand_range(0, 15), rand_range(0, 1));
        4: bus_write(ADDR_NEXT_POINTING, 32'(rand64()), id);
        5: bus_write(ADDR_SWITCH_LO + 4 * rand_range(0, 1), 32'(rand64()), id);
        6: reg_read(ADDR_COUNT_LO, value);
        7: reg_read(ADDR_FRAMING, value);
        8: reg_read(ADDR_DROPPED, value);
        default: reg_read(ADDR_CTRL, value);
      endcase
      repeat (rand_range(0, 3))
        @(posedge hclk);
    end
    traffic_busy = 1'b0;
  endtask

  task automatic settle_traffic_view();
    for (int p = 40; p < 48; p++)
      for (int b = 0; b < sixteen; b++)
        for (int h = 0; h < 2; h++)
          if (wmem_unsure[16 * p + b][h])
            check_weight_half(16 * p + b, h);
    reg_check(ADDR_NEXT_POINTING);
    reg_check(ADDR_SWITCH_LO);
    reg_check(ADDR_SWITCH_HI);
  endtask

  // An access while the AHB side sees the core in reset
  task automatic access_in_reset();
    int id;
    real length;
    length = rst_min;
    choose_pulse_start(length);
    fork
      pulse_resets(1'b1, 1'b0, length);
    join_none
    #(2.0 * clk_period + 3.0 * hclk_period + 2.0);
    ahb_start(rand_range(0, 1), ADDR_SHIFT, 32'(rand64()), 3'd2, 2'b10, 1'b1, id);
    ahb_wait(id);
    if (ahb_reqs[id].a_time > rst_fall_t + length)
      fail("bench: the access came after the reset");
    check_error_response(id);
    while (pulse_busy)
      #1;
    settle_after_reset();
  endtask

  // Both synchronizers are bypassed, so each reset acts straight from its pin
  // and the core takes the beat at the first clk edge after rst_n rises.
  task automatic test_mode_checks();
    longint rise_edge;
    away_from_edges();
    test_mode = 1'b1;
    repeat (4)
      @(posedge hclk);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_SHIFT);
    check_counts();

    // HRESETN FROM ITS PIN
    first_cycle_trial(1'b0, 1'b1, 1'b1);
    first_cycle_trial(1'b0, 1'b1, 1'b0);
    reg_check(ADDR_STATUS);

    // RST_N FROM ITS PIN
    first_cycle_trial(1'b1, 1'b0, 1'b1);
    first_cycle_trial(1'b1, 1'b1, 1'b0);
    access_in_reset();
    check_reset_values();
    choose_pulse_start(rst_min);
    rise_edge = edge_after($realtime + rst_min);
    push_timed(rise_edge, 1'b1, 1'b1);
    push_timed(rise_edge + 1, 1'b1, 1'b0);
    pulse_resets(1'b1, 1'b0, rst_min);
    while (beat_queue.size() > 0)
      @(posedge clk);
    settle_after_reset();
    if (slot_count != 1)
      fail($sformatf("bench: the model took %0d slots after the reset in test mode, not 1", slot_count));
    check_counts();

    // BEAMS IN TEST MODE
    write_pointing(12);
    reg_write(ADDR_SHIFT, 4);
    arm(12, slot_count);
    wait_staged();
    reg_write(ADDR_CTRL, 32'h1);
    run_slots(300);
    finish_frame();
    wait_delivered();
    check_counts();
    away_from_edges();
    test_mode = 1'b0;
  endtask

  task automatic test_resets();
    int trials;
    int start_kind;
    power_up();
    plan_moving(12);
    write_pointing(12);
    for (int p = 40; p < 48; p++) begin
      for (int b = 0; b < sixteen; b++)
        plan[p][b] = rand64();
      write_pointing(p);
    end
    reg_write(ADDR_SHIFT, 4);
    arm(12, 0);
    wait_staged();
    reg_write(ADDR_CTRL, 32'h1);
    stream_source = SOURCE_RANDOM;
    stream_gap = 10;
    stream_split = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    sink_guard = 1'b1;
    resume_samples();
    trials = 5;
    start_kind = rand_range(0, 2);
    for (int t = 0; t < trials; t++) begin
      int kind;
      bit core;
      bit fabric;
      real length;
      kind = (t + start_kind) % 3;
      core = kind != 1;
      fabric = kind != 0;
      traffic_on = 1'b1;
      fork
        background_traffic();
      join_none
      sink_mode = rand_range(0, 1) ? SINK_RANDOM : SINK_FOLLOW;
      repeat (rand_range(200, 1500))
        @(posedge clk);
      length = reset_length(core, fabric);
      choose_pulse_start(length);
      $display("resets: trial %0d, %s at %0.3f ns for %0.3f ns", t,
               (kind == 0) ? "rst_n" : (kind == 1) ? "hresetn" : "both", $realtime, length);
      pulse_resets(core, fabric, length);
      traffic_on = 1'b0;
      while (traffic_busy)
        @(posedge hclk);
      settle_after_reset();
      pause_samples();
      settle_traffic_view();
      if (core) begin
        check_reset_values();
        reg_write(ADDR_SHIFT, 4);
        arm(12, slot_count);
        wait_staged();
        reg_write(ADDR_CTRL, 32'h1);
      end
      else begin
        reg_check(ADDR_CTRL);
        reg_check(ADDR_SHIFT);
        reg_check(ADDR_STATUS);
        check_counts();
      end
      resume_samples();
    end
    pause_samples();
    sink_mode = SINK_HIGH;
    finish_frame();
    wait_delivered();
    wait_collapse();
    check_counts();
    test_mode_checks();
  endtask

  // REGISTERS AND THE AHB SLAVE
  // A refused transfer gets no wait state before its two ERROR cycles.
  task automatic check_error_response(input int id);
    if (ahb_reqs[id].waits != 1 || ahb_reqs[id].trace[3:0] != 4'b0111)
      fail($sformatf("%s of %04h: response cycles (hreadyout, hresp) %b after %0d wait states, not ERROR at once for two cycles",
                     ahb_reqs[id].write ? "write" : "read", ahb_reqs[id].addr, ahb_reqs[id].trace, ahb_reqs[id].waits - 1));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size);
    int id;
    ahb_start(write, addr, 32'(rand64()), size, rand_range(0, 1) ? 2'b10 : 2'b11, 1'b1, id);
    ahb_wait(id);
    check_error_response(id);
  endtask

  task automatic test_registers();
    int ids[$];
    logic [31:0] value;
    power_up();
    check_reset_values();

    // READ AND WRITE REGISTERS
    for (int i = 1; i < 5; i++) begin
      logic [15:0] addr;
      addr = (i == 1) ? ADDR_SHIFT : (i == 2) ? ADDR_NEXT_POINTING : (i == 3) ? ADDR_SWITCH_LO : ADDR_SWITCH_HI;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_check(addr);
      reg_write(addr, 32'(rand64()));
      reg_check(addr);
      reg_write(addr, 32'h0);
      reg_check(addr);
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL);

    // READ-ONLY REGISTERS IGNORE WRITES
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_COUNT_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_COUNT_HI, 32'hFFFF_FFFF);
    reg_write(ADDR_DROPPED, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAMING, 32'hFFFF_FFFF);
    check_reset_values();

    // WEIGHT MEMORY
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < sixteen; b++)
        plan[p][b] = rand64();
      write_pointing(p);
    end
    for (int w = 0; w < 64; w++) begin
      check_weight_half(w, 0);
      check_weight_half(w, 1);
    end
    for (int i = 0; i < 16; i++) begin
      int w;
      int id;
      w = rand_range(0, 63);
      bus_write(16'(8 * w + 4 * (i % 2)), 32'(rand64()), id);
      check_weight_half(w, 0);
      check_weight_half(w, 1);
    end
    check_weight_half(16 * 63 + 15, 1);

    // BACK-TO-BACK TRANSFERS
    ahb_pipeline = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int id;
      int w;
      w = rand_range(0, 63);
      if (i % 3 == 2)
        ahb_start(1'b0, 16'(8 * w), '0, 3'd2, 2'b10, 1'b1, id);
      else
        ahb_start(1'b1, 16'(8 * w + 4 * (i % 2)), 32'(rand64()), 3'd2, (i % 2) ? 2'b11 : 2'b10, 1'b1, id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (!ahb_reqs[ids[i]].write && read_trusted(ids[i])) begin
        int w;
        w = int'(ahb_reqs[ids[i]].addr[12:3]);
        if (ahb_reqs[ids[i]].rdata != wmem[w][31:0])
          fail($sformatf("back-to-back read of weight word %0d returned %08h, expected %08h",
                         w, ahb_reqs[ids[i]].rdata, wmem[w][31:0]));
      end
    end
    ahb_pipeline = 1'b0;
    for (int w = 0; w < 64; w++)
      check_weight_half(w, 0);

    // ERROR RESPONSES
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_SHIFT, 3'(size));
        expect_error(1'b0, ADDR_SHIFT, 3'(size));
        expect_error(1'b1, 16'h0010, 3'(size));
        expect_error(1'b0, 16'h0010, 3'(size));
      end
    for (int low = 1; low < 4; low++) begin
      expect_error(1'b1, ADDR_NEXT_POINTING + 16'(low), 3'd2);
      expect_error(1'b0, ADDR_NEXT_POINTING + 16'(low), 3'd2);
      expect_error(1'b1, 16'h0008 + 16'(low), 3'd2);
    end
    expect_error(1'b1, 16'h2028, 3'd2);
    expect_error(1'b0, 16'h2028, 3'd2);
    expect_error(1'b1, 16'h202C, 3'd2);
    expect_error(1'b1, 16'h3000, 3'd2);
    expect_error(1'b0, 16'h8000, 3'd2);
    expect_error(1'b1, 16'hFFFC, 3'd2);
    for (int i = 0; i < 12; i++)
      expect_error(rand64() % 2 == 1, 16'(rand_range(16'h2028 / 4, 16'hFFFC / 4) * 4), 3'd2);
    access_in_reset();
    check_reset_values();
    check_weight_half(1, 0);
    check_weight_half(2, 1);

    // IDLE, BUSY AND UNSELECTED TRANSFERS
    begin
      int id;
      ahb_start(1'b1, ADDR_SHIFT, 32'h5, 3'd2, 2'b00, 1'b1, id);
      ahb_wait(id);
      ahb_start(1'b1, ADDR_SHIFT, 32'h6, 3'd2, 2'b01, 1'b1, id);
      ahb_wait(id);
      ahb_start(1'b1, ADDR_SHIFT, 32'h7, 3'd2, 2'b10, 1'b0, id);
      ahb_wait(id);
      ahb_start(1'b1, 16'h0000, 32'h7, 3'd2, 2'b10, 1'b0, id);
      ahb_wait(id);
      repeat (4)
        @(posedge hclk);
    end
    reg_check(ADDR_SHIFT);
    check_weight_half(0, 0);

    // COUNTS WITH SAMPLES FLOWING
    // The low word of the sample count carries only after 2^32 slots, far
    // beyond a run, so the pair is checked at small counts.
    plan_moving(20);
    write_pointing(20);
    reg_write(ADDR_SHIFT, 4);
    arm(20, 0);
    wait_staged();
    reg_write(ADDR_CTRL, 32'h1);
    stream_source = SOURCE_RANDOM;
    resume_samples();
    for (int i = 0; i < 20; i++) begin
      reg_read(ADDR_COUNT_LO, value);
      reg_read(ADDR_COUNT_HI, value);
      reg_read(ADDR_FRAMING, value);
      reg_read(ADDR_DROPPED, value);
    end
    pause_samples();
    finish_frame();
    wait_delivered();
    check_counts();
    reg_check(ADDR_STATUS);
    weight_resets();
  endtask

  // RESETS DURING WEIGHT TRAFFIC
  // rst_n is swept across a pointing load and across weight writes, one clk
  // edge at a time, and the whole memory is read back afterwards.
  task automatic weight_reset_trial(input bit load, input int pointing, input int offset);
    int id;
    if (load) begin
      reg_write(ADDR_NEXT_POINTING, pointing);
      ahb_start(1'b1, ADDR_CTRL, 32'h2, 3'd2, 2'b10, 1'b1, id);
    end
    else
      ahb_start(1'b1, 16'(8 * (16 * pointing + rand_range(0, 15)) + 4 * rand_range(0, 1)), 32'(rand64()),
                3'd2, 2'b10, 1'b1, id);
    while (!ahb_taken[id])
      @(posedge clk);
    repeat (offset)
      @(posedge clk);
    #(0.2 + 0.6 * clk_period * real'(rand_range(0, 99)) / 100.0);
    choose_pulse_start(rst_min);
    pulse_resets(1'b1, 1'b0, rst_min);
    ahb_wait(id);
    settle_after_reset();
  endtask

  task automatic weight_resets();
    int id;
    int span;
    for (int p = 0; p < 64; p++) begin
      for (int b = 0; b < sixteen; b++)
        plan[p][b] = moving_word();
      write_pointing(p);
    end
    bus_write(16'(8 * 16 * 33), plan[33][0][31:0], id);
    span = int'((ahb_reqs[id].d_time - ahb_reqs[id].a_time) / clk_period) + 8;
    // Two passes, because the crossing moves the load by an edge or two between trials
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset <= span; offset++) begin
        weight_reset_trial(1'b1, 32 + offset % 8, offset);
        weight_reset_trial(1'b0, 40 + offset % 8, offset);
      end
    for (int w = 0; w < 1024; w++) begin
      check_weight_half(w, 0);
      check_weight_half(w, 1);
    end
    $display("registers: rst_n swept twice over %0d clk edges of a load and of a weight write, and every weight word read back",
             span + 1);

    // BEAMS FROM THE SWEPT POINTINGS
    reg_write(ADDR_SHIFT, 4);
    stream_source = SOURCE_RANDOM;
    for (int k = 0; k < 2; k++) begin
      arm(39 + 8 * k, slot_count);
      wait_staged();
      reg_write(ADDR_CTRL, 32'h1);
      run_slots(256 - slot_count % 256 + 40);
      finish_frame();
      wait_delivered();
      reg_write(ADDR_CTRL, 32'h0);
    end
    check_counts();
    reg_check(ADDR_STATUS);
  endtask

  // MAIN
  initial begin : MAIN
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    // Without +seed each test gets its own, so the hclk phase differs between runs
    seed = 0;
    for (int i = 0; i < test.len(); i++)
      seed = seed * 31 + int'(test[i]);
    seed = seed & 32'hFFFF;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.142;
    test_name = $sformatf("test=%s seed=%0d", test, seed);
    beam_total = BEAMS;
    sixteen = 16;
    eight = 8;
    sixtyfour = 64;
    hyp_total = HYPS;
    ring_total = RING;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    repeat (8)
      void'(rand64());
    hclk_phase = 0.5 + real'(rand_range(0, 18999)) / 1000.0;
    rst_min = 4.0 * hclk_period + 4.0 * clk_period;
    hrst_min = 4.0 * hclk_period;
    for (int w = 0; w < 1024; w++) begin
      wmem_known[w] = 2'b00;
      wmem_unsure[w] = 2'b00;
    end
    for (int r = 0; r < ring_total; r++)
      ring_slot[r] = -1;
    $display("%s: clk %0.3f ns, hclk %0.3f ns with its first edge at %0.3f ns, %0d beam units",
             test_name, clk_period, hclk_period, hclk_phase, BEAM_UNITS);
    clocks_run = 1'b1;
    case (test)
      "workload": test_workload();
      "datapath": test_datapath();
      "stream": test_stream();
      "pointing": test_pointing();
      "enable": test_enable();
      "framing": test_framing();
      "crossing": test_crossing();
      "resets": test_resets();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (10)
      @(posedge clk);
    $display("%s: %0d slots, %0d frames started, %0d delivered, %0d dropped, %0d framing errors, %0.1f us",
             test_name, slot_count, frames_started, frames_delivered, frames_dropped, framing_edges.size(), $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "gsbf_tb failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin : WATCHDOG
    real limit;
    limit = 4.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    forever begin
      #1000.0;
      if ($realtime > limit) begin
        $display("BENCH FAIL: %s: watchdog after %0.0f ns", test_name, limit);
        $fatal(1, "gsbf_tb watchdog");
      end
      if (fail_deadline > 0.0 && $realtime > fail_deadline) begin
        $display("BENCH FAIL: %0d errors", errors);
        $fatal(1, "gsbf_tb failed");
      end
    end
  end

endmodule
