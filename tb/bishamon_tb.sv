module bishamon_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bishamon_tb_pkg::*;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] in_valid = '0;
  logic [511:0] in_data = '0;
  logic [3:0] in_ready;
  logic [3:0] res_valid;
  logic [255:0] res_data;
  logic [3:0] res_ready = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bishamon dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SETTINGS
  localparam int RESET_EDGES = 5;  // the specification's minimum reset length
  localparam int RESET_DEPTH = 4;  // edges from the first low sample to the reset of every register
  localparam int READY_RISE_CYCLES = 8;
  localparam int REORDER_ENTRIES = 64;
  localparam int LATENCY_LIMIT = 20;
  localparam real PROBE_RATE_GOAL = 3.99;
  localparam real HOT_BANK_RATE_GOAL = 0.99;
  localparam real RANDOM_RATE_AIM = 3.0;
  localparam real INSERT_INTERVAL_LIMIT = 2.0;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  string test_name = "";
  int seed = 1;
  bit trace = 1'b0;
  real period_ns = 0.937;
  int high_ps = 468;
  int low_ps = 469;
  int quarter_ps = 234;

  random_source random;
  table_model model;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = low_ps / 2;
    low_ps = low_ps - high_ps;
    quarter_ps = high_ps / 2;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // BENCH STATE
  typedef struct packed {
    logic [63:0] word;
    logic [63:0] accept_edge;
    logic [15:0] latency_limit;  // 0 leaves the latency unchecked
  } expected_t;

  typedef struct packed {
    logic [127:0] word;
    logic [15:0] gap;  // idle cycles before the word is offered
  } lane_entry_t;

  typedef struct packed {
    logic [3:0] mask;
    logic [3:0][127:0] words;
  } row_t;

  expected_t expected [4][$];
  lane_entry_t lane_queue [4][$];
  row_t row_queue [$];
  row_t row_build;

  longint cycle = 0;  // rising edges so far
  longint max_cycles = 20000;
  longint stall_limit = 1500;
  longint last_progress = 0;

  int ready_percent [4] = '{100, 100, 100, 100};
  bit [3:0] ready_hold = '0;
  bit [3:0] prev_waiting = '0;
  bit [3:0] head_seen = '0;

  longint accepted_ops = 0;
  longint accepted_probes = 0;
  longint rows_accepted = 0;
  longint lane_ops [4] = '{0, 0, 0, 0};
  int lane_entry [4] = '{0, 0, 0, 0};  // reorder entry of the lane's next probe
  int latency_limit [4] = '{0, 0, 0, 0};  // given to each probe as it is accepted
  longint flag_count [4] = '{0, 0, 0, 0};
  longint insert_edges [$];
  bit record_inserts = 1'b0;

  // Bank-queue occupancy as the ports see it. An operation accepted at edge e
  // is in the hash register after e + 1 and in its bank queue after e + 2, and
  // every queue is taken to issue one operation at each edge at which it holds
  // one. The counts are thus never above the real ones, and equal to them
  // while no bank stalls and no credit runs out.
  localparam int BANK_QUEUE_DEPTH = 16;
  localparam int READY_RESERVE = 4;  // operations that can arrive at the edge after in_ready falls
  int queue_floor [4] = '{0, 0, 0, 0};
  int hash_ops [4] = '{0, 0, 0, 0};
  int input_ops [4] = '{0, 0, 0, 0};
  int input_total = 0;
  int arriving_ops [4] = '{0, 0, 0, 0};
  int arriving_total = 0;
  bit ready_exact = 1'b0;

  bit measure_latency = 1'b0;
  int latency_max = 0;
  int latency_min = 1000;
  int latency_count = 0;

  // Reset bookkeeping, in edges. Results are judged once the reset at the
  // start of the run has acted, because gate-level runs begin in a random state.
  int reset_edges_left = RESET_EDGES;
  bit reset_driven = 1'b0;
  bit judge = 1'b0;
  longint reset_low_edge = -100;
  longint ready_blocked_until = NEVER;
  longint ready_deadline = NEVER;
  bit [3:0] ready_seen = '0;
  int resets_done = 0;

  logic [15:0] tag_counter = '0;
  logic [13:0] key_salt = '0;

  // CHECKS
  bit failed = 1'b0;

  function automatic void fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > max_cycles) fail($sformatf("watchdog, the run passed %0d cycles", max_cycles));
  end

  function automatic bit work_pending();
    if (row_queue.size() != 0) return 1;
    for (int k = 0; k < 4; k++) begin
      if (lane_queue[k].size() != 0 || expected[k].size() != 0) return 1;
    end
    return 0;
  endfunction

  function automatic bit inputs_pending();
    if (row_queue.size() != 0) return 1;
    for (int k = 0; k < 4; k++) begin
      if (lane_queue[k].size() != 0) return 1;
    end
    return 0;
  endfunction

  // BANK QUEUE MODEL
  function automatic void clear_queue_model();
    for (int b = 0; b < 4; b++) begin
      queue_floor[b] = 0;
      hash_ops[b] = 0;
      input_ops[b] = 0;
      arriving_ops[b] = 0;
    end
    input_total = 0;
    arriving_total = 0;
  endfunction

  function automatic void step_queue_model();
    for (int b = 0; b < 4; b++) begin
      if (queue_floor[b] > 0) queue_floor[b]--;
      queue_floor[b] += hash_ops[b];
      hash_ops[b] = input_ops[b];
      input_ops[b] = arriving_ops[b];
      arriving_ops[b] = 0;
    end
    input_total = arriving_total;
    arriving_total = 0;
  endfunction

  // in_ready is 1 for the next edge only if, for every bank, the operations in
  // its queue and hash register, those accepted at this edge on any lane and
  // the reserve fit in the queue depth.
  function automatic int crowded_bank();
    for (int b = 0; b < 4; b++) begin
      if (queue_floor[b] + hash_ops[b] + input_total + READY_RESERVE > BANK_QUEUE_DEPTH) return b;
    end
    return -1;
  endfunction

  // RESET DRIVE
  // rst_n changes a quarter period after the rising edge, so that in_ready,
  // which follows rst_n through an AND, has settled when it is sampled.
  function automatic void drive_reset();
    bit low = reset_edges_left > 0;
    if (low) reset_edges_left--;
    rst_n = !low;
    if (low && !reset_driven) begin
      reset_low_edge = cycle + 1;
      ready_blocked_until = NEVER;
      ready_deadline = NEVER;
      ready_seen = '0;
      model.reset();
      lane_entry = '{0, 0, 0, 0};
      clear_queue_model();
      if (trace && cycle > 0) $display("TRACE RESET %0d", cycle + 1);
    end
    if (!low && reset_driven) begin
      ready_blocked_until = cycle + 1 + RESET_DEPTH - 1;
      ready_deadline = cycle + READY_RISE_CYCLES;
      resets_done++;
    end
    reset_driven = low;
  endfunction

  // OUTPUT CHECKS
  function automatic void observe();
    if (!rst_n || cycle <= ready_blocked_until) begin
      if (in_ready != 4'b0) fail($sformatf("in_ready %b while reset is in progress", in_ready));
    end else begin
      int crowded = crowded_bank();
      ready_seen |= in_ready;
      if (cycle == ready_deadline && ready_seen != 4'hf) begin
        fail($sformatf("in_ready %b has not risen on every lane %0d cycles after reset",
                       ready_seen, READY_RISE_CYCLES));
      end
      // Bank queue room
      if (crowded >= 0 && in_ready != 4'b0) begin
        fail($sformatf("in_ready %b with bank %0d holding at least %0d operations and %0d accepted",
                       in_ready, crowded, queue_floor[crowded] + hash_ops[crowded], input_total));
      end
      if (ready_exact && crowded < 0 && in_ready != 4'hf) begin
        fail($sformatf("in_ready %b with room in every bank queue (%0d %0d %0d %0d held, %0d accepted)",
                       in_ready, queue_floor[0] + hash_ops[0], queue_floor[1] + hash_ops[1],
                       queue_floor[2] + hash_ops[2], queue_floor[3] + hash_ops[3], input_total));
      end
    end

    // Results of abandoned operations may show until the reset acts.
    if (cycle == reset_low_edge + RESET_DEPTH) begin
      for (int k = 0; k < 4; k++) expected[k].delete();
      head_seen = '0;
      judge = 1'b1;
    end
    if (!judge) return;

    for (int k = 0; k < 4; k++) begin
      logic [63:0] result = res_data[64*k+:64];
      if (res_valid[k]) begin
        if (expected[k].size() == 0) begin
          fail($sformatf("lane %0d shows result %h with no probe outstanding", k, result));
        end else if (result != expected[k][0].word) begin
          fail($sformatf("lane %0d result %h, expected %h for the probe accepted at edge %0d",
                         k, result, expected[k][0].word, expected[k][0].accept_edge));
        end
        if (!head_seen[k] && expected[k].size() != 0) begin
          int latency = int'(cycle - longint'(expected[k][0].accept_edge));
          head_seen[k] = 1'b1;
          if (expected[k][0].latency_limit != 0 && latency > int'(expected[k][0].latency_limit)) begin
            fail($sformatf("lane %0d result %h came %0d cycles after its probe of edge %0d, limit %0d",
                           k, result, latency, expected[k][0].accept_edge,
                           expected[k][0].latency_limit));
          end
          if (measure_latency) begin
            latency_count++;
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
          end
        end
      end else if (prev_waiting[k] && cycle != reset_low_edge + RESET_DEPTH) begin
        fail($sformatf("lane %0d withdrew a result before res_ready took it", k));
      end
    end
  endfunction

  function automatic void respond();
    for (int k = 0; k < 4; k++) begin
      res_ready[k] = !ready_hold[k] && random.chance(ready_percent[k]);
    end
    if (!judge) return;
    for (int k = 0; k < 4; k++) begin
      if (res_valid[k] && res_ready[k]) begin
        if (trace) $display("TRACE RES %0d %0d %016h", cycle + 1, k, res_data[64*k+:64]);
        void'(expected[k].pop_front());
        head_seen[k] = 1'b0;
        last_progress = cycle;
      end
    end
    prev_waiting = res_valid & ~res_ready;
  endfunction

  // INPUT DRIVE
  function automatic void drive();
    logic [3:0] valid = '0;
    logic [3:0] accepted = '0;
    logic [3:0][127:0] words;
    logic [63:0] result;

    for (int k = 0; k < 4; k++) words[k] = random.word();

    if (row_queue.size() != 0) begin
      if ((row_queue[0].mask & ~in_ready) == 4'b0) begin
        valid = row_queue[0].mask;
        for (int k = 0; k < 4; k++) begin
          if (valid[k]) words[k] = row_queue[0].words[k];
        end
        accepted = valid;
        void'(row_queue.pop_front());
        rows_accepted++;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_queue[k].size() != 0) begin
          lane_entry_t head = lane_queue[k][0];
          if (head.gap != 0) begin
            head.gap--;
            lane_queue[k][0] = head;
          end else begin
            valid[k] = 1'b1;
            words[k] = head.word;
            if (in_ready[k]) begin
              accepted[k] = 1'b1;
              void'(lane_queue[k].pop_front());
            end
          end
        end
      end
    end

    // Lanes that are not ready carry random transfers, which must be ignored.
    for (int k = 0; k < 4; k++) begin
      if (!in_ready[k] && !valid[k]) valid[k] = random.next() >> 31;
    end
    in_valid = valid;
    in_data = words;

    for (int k = 0; k < 4; k++) begin
      if (accepted[k]) begin
        if (trace) $display("TRACE OP %0d %0d %032h", cycle + 1, k, words[k]);
        accepted_ops++;
        lane_ops[k]++;
        arriving_total++;
        for (int b = 0; b < 4; b++) arriving_ops[b] += int'(banks_of(words[k])[b]);
        last_progress = cycle;
        if (model.apply(words[k], result)) begin
          expected[k].push_back('{word: result, accept_edge: cycle + 1,
                                  latency_limit: 16'(latency_limit[k])});
          lane_entry[k] = (lane_entry[k] + 1) % REORDER_ENTRIES;
          accepted_probes++;
          flag_count[result[41:40]]++;
          if (expected[k].size() > REORDER_ENTRIES) begin
            fail($sformatf("lane %0d took a probe with %0d results outstanding",
                           k, REORDER_ENTRIES));
          end
        end else if (record_inserts && words[k][127:126] == INSERT) begin
          insert_edges.push_back(cycle + 1);
        end
      end
    end
  endfunction

  // CYCLE
  task automatic tick();
    @(posedge clk);
    cycle++;
    step_queue_model();
    #(quarter_ps * 1ps);
    drive_reset();
    @(negedge clk);
    observe();
    respond();
    drive();
    if (work_pending() && cycle - last_progress > stall_limit) begin
      fail($sformatf("no operation or result has moved for %0d cycles", stall_limit));
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic wait_inputs();
    while (inputs_pending()) tick();
  endtask

  task automatic drain();
    while (work_pending()) tick();
  endtask

  function automatic void apply_reset();
    reset_edges_left = RESET_EDGES;
  endfunction

  // STIMULUS
  function automatic logic [39:0] make_key(int kind, int bank, int bucket);
    return key_for({kind[5:0], key_salt, bank[1:0], bucket[7:0]}, bank, bucket);
  endfunction

  function automatic logic [39:0] random_key(int bank, int bucket);
    return key_for(30'(random.next()), bank, bucket);
  endfunction

  function automatic logic [23:0] random_row();
    return 24'(random.next());
  endfunction

  // The tag counter is scrambled by an odd factor, so that tags stay distinct
  // and every tag bit toggles.
  function automatic logic [127:0] probe_op(logic [39:0] key, logic [31:0] snapshot);
    tag_counter++;
    return probe_word(key, snapshot, tag_counter * 16'h9e37, random.word());
  endfunction

  function automatic logic [127:0] insert_op(logic [39:0] key, logic [31:0] commit,
                                             logic [23:0] row);
    return insert_word(key, commit, row, random.word());
  endfunction

  function automatic logic [127:0] clear_op(logic [3:0] mask);
    return clear_word(mask, random.word());
  endfunction

  function automatic logic [127:0] watermark_op(logic [31:0] value);
    return watermark_word(value, random.word());
  endfunction

  function automatic void push(int lane, logic [127:0] word, int gap = 0);
    lane_queue[lane].push_back('{word: word, gap: 16'(gap)});
  endfunction

  function automatic void row_begin();
    row_build = '0;
  endfunction

  function automatic void row_put(int lane, logic [127:0] word);
    row_build.mask[lane] = 1'b1;
    row_build.words[lane] = word;
  endfunction

  function automatic void row_end();
    row_queue.push_back(row_build);
  endfunction

  function automatic void idle_rows(int count);
    row_begin();
    repeat (count) row_end();
  endfunction

  function automatic void set_ready(int percent);
    for (int k = 0; k < 4; k++) ready_percent[k] = percent;
    ready_hold = '0;
  endfunction

  function automatic real per_cycle(longint count, longint cycles);
    return cycles > 0 ? real'(count) / real'(cycles) : 0.0;
  endfunction

  // One cycle, noting the edges at which two counts of accepted rows are reached
  task automatic tick_window(longint first_row, longint last_row, ref longint start_edge,
                             ref longint end_edge);
    tick();
    if (rows_accepted == first_row && start_edge == 0) start_edge = cycle + 1;
    if (rows_accepted == last_row && end_edge == 0) end_edge = cycle + 1;
  endtask

  // Four probes a cycle on four distinct banks, rotated each row.
  function automatic void probe_row(longint row_index, int kinds, logic [31:0] top_time);
    row_begin();
    for (int k = 0; k < 4; k++) begin
      int bank = int'((row_index + k) % 4);
      int bucket = random.below(256);
      logic [31:0] snapshot = random.below(top_time + 8);
      if (random.chance(5)) snapshot = random.chance(50) ? 32'hffff_fffe : LIVE;
      row_put(k, probe_op(make_key(random.below(kinds), bank, bucket), snapshot));
    end
    row_end();
  endfunction

  // WORKLOAD
  // Table fill on all banks, a watermark and reclaims, then probes at four a
  // cycle on distinct banks with the lane-to-bank mapping rotated each cycle.
  task automatic run_workload();
    logic [127:0] bank_ops [4][$];
    longint total;
    longint start_edge;
    longint end_edge;
    int window_first = 100;
    int window_last = 1400;
    real rate;

    for (int b = 0; b < 4; b++) begin
      for (int u = 0; u < 256; u++) begin
        bank_ops[b].push_back(insert_op(make_key(0, b, u), 10, 24'({u[7:0], 4'(b), 12'h0a1})));
      end
      for (int u = 1; u < 256; u += 2) begin
        bank_ops[b].push_back(insert_op(make_key(1, b, u), 20, 24'({u[7:0], 4'(b), 12'h0b2})));
        bank_ops[b].push_back(insert_op(make_key(0, b, u), 30, 24'({u[7:0], 4'(b), 12'h0a3})));
      end
    end
    for (longint r = 0; bank_ops[0].size() != 0; r++) begin
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, bank_ops[int'((r + k) % 4)].pop_front());
      row_end();
    end
    wait_inputs();

    row_begin();
    row_put(2, watermark_op(35));
    row_end();
    for (int b = 0; b < 4; b++) begin
      for (int u = 1; u < 256; u += 8) begin
        bank_ops[b].push_back(insert_op(make_key(0, b, u), 40, 24'({u[7:0], 4'(b), 12'h0a4})));
        bank_ops[b].push_back(insert_op(make_key(0, b, u), 50, 24'({u[7:0], 4'(b), 12'h0a5})));
      end
      for (int u = 3; u < 256; u += 32) begin
        bank_ops[b].push_back(insert_op(make_key(2, b, u), 60, 24'({u[7:0], 4'(b), 12'h0c6})));
        bank_ops[b].push_back(insert_op(make_key(3, b, u), 60, 24'({u[7:0], 4'(b), 12'h0d6})));
        bank_ops[b].push_back(insert_op(make_key(4, b, u), 70, 24'({u[7:0], 4'(b), 12'h0e7})));
      end
    end
    for (longint r = 0; bank_ops[0].size() != 0; r++) begin
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, bank_ops[int'((r + k) % 4)].pop_front());
      row_end();
    end
    wait_inputs();

    total = rows_accepted;
    start_edge = 0;
    end_edge = 0;
    for (longint r = 0; r < window_last + 100; r++) begin
      while (row_queue.size() >= 4) begin
        tick_window(total + window_first, total + window_last, start_edge, end_edge);
      end
      probe_row(r, 3, 80);
    end
    while (end_edge == 0) begin
      tick_window(total + window_first, total + window_last, start_edge, end_edge);
    end
    rate = per_cycle(4 * (window_last - window_first), end_edge - start_edge);
    $display("workload: %0d probe rows in %0d cycles", window_last - window_first,
             end_edge - start_edge);
    $display("FIGURE probes_per_cycle %.4f", rate);
    if (rate < PROBE_RATE_GOAL) begin
      fail($sformatf("%.4f probes a cycle on four distinct banks, below %.2f", rate, PROBE_RATE_GOAL));
    end
  endtask

  // RANDOM KEYS
  task automatic run_random();
    logic [39:0] keys [$];
    longint window_start;
    longint count_start;
    int window = 1000;
    real rate;

    for (int i = 0; i < 384; i++) begin
      logic [39:0] key = make_key(random.below(4), random.below(4), random.below(256));
      keys.push_back(key);
      push(i % 4, insert_op(key, 1 + random.below(50), 24'(random.next())));
    end
    drain();

    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < window + 250; i++) begin
        logic [39:0] key = random.chance(50) ? keys[random.below(keys.size())]
                                             : 40'({random.next(), random.next()});
        push(k, probe_op(key, random.below(60)));
      end
    end
    idle(150);
    window_start = cycle;
    count_start = accepted_probes;
    idle(window);
    rate = per_cycle(accepted_probes - count_start, cycle - window_start);
    $display("random: %0d probes in %0d cycles", accepted_probes - count_start, cycle - window_start);
    $display("FIGURE probes_per_cycle_random %.4f", rate);
    if (rate < RANDOM_RATE_AIM) begin
      fail($sformatf("%.4f probes a cycle on random keys, below %.1f", rate, RANDOM_RATE_AIM));
    end
  endtask

  // LATENCY
  task automatic run_latency();
    logic [39:0] keys [4];

    for (int b = 0; b < 4; b++) begin
      keys[b] = make_key(1, b, random.below(256));
      push(b, insert_op(keys[b], 100, 24'(random.next())));
    end
    drain();
    idle(10);

    measure_latency = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          logic [39:0] key = pass == 0 ? keys[bank] : make_key(2, bank, random.below(256));
          push(lane, probe_op(key, 100 + random.below(10)));
          drain();
          idle(3);
        end
      end
    end
    measure_latency = 1'b0;

    $display("latency: %0d probes, %0d to %0d cycles", latency_count, latency_min, latency_max);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (latency_count != 32) fail($sformatf("latency measured on %0d probes, not 32", latency_count));
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles is over the limit of %0d", latency_max, LATENCY_LIMIT));
    end
    return_order();
  endtask

  // RETURN ORDER
  // Results of one lane that meet at the return switch must be written oldest
  // first, across the wrap of the lane's reorder entries and from the second
  // entries of the return queues. Each case starts from an idle unit and
  // offers its rows on consecutive edges. A bucket wait (a probe one cycle
  // behind an insert to its bucket) makes two results reach the switch
  // together, and the lane then sends one probe a cycle to the other banks,
  // so that a result taken out of order would wait for many cycles. A lane's
  // limit is the latency budget of 19 cycles plus one cycle for each wait
  // that the plan's rules give its slowest probe: a bucket wait, an older
  // result of its bank or lane, or its queue's head leaving while it is the
  // second entry.

  // Probes until the lane's next probe takes the given reorder entry
  function automatic void fill_to_entry(int lane, int entry);
    int count = (entry - lane_entry[lane] + REORDER_ENTRIES) % REORDER_ENTRIES;
    for (int i = 0; i < count; i++) push(lane, probe_op(random_key((lane + i) % 4, random.below(256)), random.next()));
  endfunction

  // One probe a cycle on a lane, to the banks other than one
  function automatic void lane_stream(int lane, int skip_bank, int count);
    for (int i = 0; i < count; i++) begin
      row_begin();
      row_put(lane, probe_op(random_key((skip_bank + 1 + i % 3) % 4, random.below(256)), random.next()));
      row_end();
    end
  endfunction

  // The case's rows, with latency limits on one or two lanes
  task automatic run_case(int limit_a, int lane_a, int limit_b = 0, int lane_b = 0);
    latency_limit[lane_a] = limit_a;
    if (limit_b != 0) latency_limit[lane_b] = limit_b;
    drain();
    latency_limit = '{0, 0, 0, 0};
  endtask

  // A probe of a lane to a queue right behind one of another lane, in the
  // same row if the other lane comes first there, and then the lane's stream
  task automatic queue_behind(int queue, int ahead, int lane);
    row_begin();
    row_put(ahead, probe_op(random_key(queue, random.below(256)), random.next()));
    if (ahead < lane) row_put(lane, probe_op(random_key(queue, random.below(256)), random.next()));
    row_end();
    if (ahead > lane) begin
      row_begin();
      row_put(lane, probe_op(random_key(queue, random.below(256)), random.next()));
      row_end();
    end
    lane_stream(lane, queue, 24);
    run_case(ahead < lane ? 21 : 20, lane, 20, ahead);
  endtask

  // Entry 63 waits for its bucket and meets entry 0 of its lane.
  task automatic wrap_head_case(int lane, int bank);
    logic [39:0] key = random_key(bank, random.below(256));
    row_begin();
    row_put(lane, insert_op(key, 1, random_row()));
    row_end();
    row_begin();
    row_put(lane, probe_op(key, 1));
    row_end();
    lane_stream(lane, bank, 24);
    run_case(20, lane);
  endtask

  // Entry 0 waits for its bucket and reaches its return queue at the edge at
  // which entry 63 leaves the reorder head.
  task automatic wrap_arrival_case(int lane, int queue);
    logic [39:0] key = random_key(queue, random.below(256));
    row_begin();
    row_put(lane, probe_op(random_key((queue + 1 + random.below(3)) % 4, random.below(256)), random.next()));
    row_put((lane + 1) % 4, insert_op(key, 1, random_row()));
    row_end();
    row_begin();
    row_put(lane, probe_op(key, 1));
    row_end();
    lane_stream(lane, queue, 24);
    run_case(20, lane);
  endtask

  // Entry 0 of a lane waits in the second entry of its return queue, behind a
  // result of another lane whose older result waits for its bucket, while
  // entry 63 leaves the reorder head.
  task automatic wrap_second_case(int queue, int lane, int blocker);
    int held_bank = (queue + 1) % 4;
    int wrap_bank = (queue + 2 + random.below(2)) % 4;
    logic [39:0] held_key = random_key(held_bank, random.below(256));
    logic [39:0] wrap_key = random_key(wrap_bank, random.below(256));
    row_begin();
    row_put(blocker, insert_op(held_key, 1, random_row()));
    row_put(lane, insert_op(wrap_key, 1, random_row()));
    row_end();
    row_begin();
    row_put(blocker, probe_op(held_key, 1));
    row_put(lane, probe_op(wrap_key, 1));
    row_end();
    queue_behind(queue, blocker, lane);
  endtask

  // Entry 0 of a lane waits at the head of a return queue behind entry 63 in
  // another, and a result of a second lane arrives behind it.
  task automatic wrap_behind_case(int queue, int lane, int wrapping);
    int held_bank = (queue + 1 + random.below(3)) % 4;
    logic [39:0] held_key = random_key(held_bank, random.below(256));
    row_begin();
    row_put(lane, insert_op(held_key, 1, random_row()));
    row_end();
    row_begin();
    row_put(wrapping, probe_op(held_key, 1));
    row_end();
    queue_behind(queue, wrapping, lane);
  endtask

  // Two queues hold results of one lane in their second entries while their
  // heads wait behind older results of another lane from a third bank, which
  // inserts to one bucket hold back. The lane's oldest result waits for its
  // bucket in the fourth bank, so that both second entries compete for the
  // lane in one cycle.
  task automatic second_pair_case(int first, int second, int lane, int head_lane);
    int banks [$];
    int insert_lanes [$];
    int held_bank;
    int free_bank;
    int held_bucket = random.below(256);
    logic [39:0] free_key;
    for (int b = 0; b < 4; b++) if (b != first && b != second) banks.push_back(b);
    for (int k = 0; k < 4; k++) if (k != lane && k != head_lane) insert_lanes.push_back(k);
    held_bank = banks[0];
    free_bank = banks[1];
    free_key = random_key(free_bank, random.below(256));

    for (int i = 0; i < 3; i++) begin
      row_begin();
      foreach (insert_lanes[j]) row_put(insert_lanes[j], insert_op(random_key(held_bank, held_bucket), 1 + i, random_row()));
      row_end();
    end
    for (int i = 0; i < 8; i++) begin
      row_begin();
      row_put(head_lane, probe_op(random_key(held_bank, (held_bucket + 1) % 256), random.next()));
      if (i == 7) row_put(lane, insert_op(free_key, 1, random_row()));
      row_end();
    end

    // Heads in the two queues, and the lane's oldest result behind a bucket wait
    row_begin();
    row_put(head_lane, probe_op(random_key(first, random.below(256)), random.next()));
    row_put(lane, probe_op(free_key, 1));
    row_end();
    row_begin();
    row_put(head_lane, probe_op(random_key(second, random.below(256)), random.next()));
    row_put(lane, probe_op(random_key(first, random.below(256)), random.next()));
    row_end();
    row_begin();
    row_put(lane, probe_op(random_key(second, random.below(256)), random.next()));
    row_end();
    run_case(20, lane);
  endtask

  task automatic return_order();
    int cases = 0;
    set_ready(100);
    // Each lane with the queue of its own number, and a partner lane that
    // moves on with the kind of case and stays clear of its own wrap
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k < 4; k++) begin
        int partner = (k + 1 + kind % 3) % 4;
        fill_to_entry(k, 63);
        fill_to_entry(partner, 31);
        drain();
        case (kind)
          0: wrap_head_case(k, k);
          1: wrap_arrival_case(k, k);
          2: wrap_second_case(k, k, partner);
          default: wrap_behind_case(k, partner, k);
        endcase
        cases++;
      end
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (first == second) continue;
        second_pair_case(first, second, (first + second) % 4, (first + second + 1) % 4);
        cases++;
      end
    end
    $display("return order: %0d cases", cases);
  endtask

  // INSERT RUN ON ONE BUCKET
  task automatic run_insert_interval();
    int bank = random.below(4);
    int bucket = random.below(256);
    int count = 600;
    int first = 200;
    int span = 240;
    longint span_total;
    logic [39:0] keys [5];
    real interval;

    for (int i = 0; i < 5; i++) keys[i] = make_key(8 + i, bank, bucket);

    // Ended versions lie below the watermark, so every insert reclaims one.
    push(0, watermark_op(32'hffff_0000));
    drain();
    record_inserts = 1'b1;
    for (int i = 0; i < count; i++) begin
      push(i % 4, insert_op(keys[i % 3], 32'(100 + i), 24'(i)));
    end
    wait_inputs();
    record_inserts = 1'b0;
    // Acceptance comes in bursts of up to four lanes, so the span over a fixed
    // number of inserts is averaged over every start point of the window.
    span_total = 0;
    for (int i = first; i + span < count; i++) span_total += insert_edges[i + span] - insert_edges[i];
    interval = real'(span_total) / real'(span * (count - span - first));
    $display("insert run: inserts %0d to %0d accepted from edge %0d to %0d", first, count - 1,
             insert_edges[first], insert_edges[count - 1]);
    $display("FIGURE insert_interval_cycles %.4f", interval);
    if (interval > INSERT_INTERVAL_LIMIT) begin
      fail($sformatf("one insert every %.4f cycles on one bucket, over %.1f", interval,
                     INSERT_INTERVAL_LIMIT));
    end

    for (int i = 0; i < 3; i++) begin
      for (int t = count - 6; t < count + 2; t++) push(i, probe_op(keys[i], 32'(100 + t)));
      push(i, probe_op(keys[i], 32'hffff_fffe));
      push(i, probe_op(keys[i], 150));
    end
    drain();

    // A second batch above the watermark overflows, and a clear recovers.
    push(3, clear_op(4'(1 << bank)));
    for (int i = 0; i < 12; i++) push(i % 4, insert_op(keys[i % 5], 32'hffff_0100 + 32'(i), 24'(i)));
    for (int i = 0; i < 5; i++) push(3, probe_op(keys[i], 32'hffff_fffe));
    push(2, clear_op(4'hf));
    for (int i = 0; i < 4; i++) push(2, insert_op(keys[i], 32'hffff_0200, 24'(i + 1)));
    for (int i = 0; i < 5; i++) push(1, probe_op(keys[i], 32'hffff_0200), 3);
    drain();
    every_bucket();
  endtask

  // EVERY BUCKET
  // A dropped insert in one bucket per bank must set that overflow bit alone,
  // so every bucket of every bank is probed after it. Then every bucket is
  // filled with keys of random upper bits, and every other one gets a fifth
  // key, which is dropped. Keys that reached the wrong bucket change which
  // buckets overflow.
  task automatic every_bucket();
    logic [39:0] bank_keys [4][$];
    logic [127:0] bank_ops [4][$];

    push(0, clear_op(4'hf));
    push(0, watermark_op(0));
    drain();
    for (int b = 0; b < 4; b++) begin
      int bucket = random.below(256);
      for (int i = 0; i < 5; i++) begin
        logic [39:0] key = random_key(b, bucket);
        bank_keys[b].push_back(key);
        push(b, insert_op(key, random.next(), random_row()));
      end
    end
    drain();
    for (int u = 0; u < 256; u++) begin
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, probe_op(random_key((k + u) % 4, u), random.next()));
      row_end();
    end
    for (int b = 0; b < 4; b++) begin
      while (bank_keys[b].size() != 0) push(b, probe_op(bank_keys[b].pop_front(), random.next()));
    end
    drain();

    push(0, clear_op(4'hf));
    drain();
    for (int b = 0; b < 4; b++) begin
      for (int u = 0; u < 256; u++) begin
        for (int i = 0; i < 4 + (u + b) % 2; i++) begin
          logic [39:0] key = random_key(b, u);
          bank_keys[b].push_back(key);
          bank_ops[b].push_back(insert_op(key, random.next() >> 1, random_row()));
        end
      end
    end

    // One bank per lane, rotated each row, so every bank gets one insert a row
    for (int r = 0; bank_ops[0].size() != 0; r++) begin
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, bank_ops[(r + k) % 4].pop_front());
      row_end();
      while (row_queue.size() >= 4) tick();
    end
    wait_inputs();
    for (int r = 0; bank_keys[0].size() != 0; r++) begin
      row_begin();
      for (int k = 0; k < 4; k++) begin
        row_put(k, probe_op(bank_keys[(r + k) % 4].pop_front(), 32'h8000_0000 | random.next()));
      end
      row_end();
      while (row_queue.size() >= 4) tick();
    end
    drain();
  endtask

  // MIXED TRAFFIC WITH BACKPRESSURE
  task automatic run_mixed();
    logic [39:0] pool [$];
    int buckets [8];
    int banks [8];
    logic [31:0] now = 20;
    int per_lane = 700;
    int phase_end [4] = '{0, 0, 0, 0};

    for (int i = 0; i < 8; i++) begin
      banks[i] = i % 4;
      buckets[i] = random.below(256);
      for (int j = 0; j < 6; j++) pool.push_back(make_key(j, banks[i], buckets[i]));
    end

    for (int i = 0; i < per_lane; i++) begin
      for (int k = 0; k < 4; k++) begin
        int choice = random.below(100);
        logic [39:0] key = pool[random.below(pool.size())];
        int gap = random.chance(80) ? 0 : random.below(6);
        now += random.below(2);
        if (choice < 58) begin
          logic [31:0] snapshot = now - random.below(24);
          if (random.chance(4)) snapshot = random.chance(50) ? 32'hffff_fffe : LIVE;
          push(k, probe_op(key, snapshot), gap);
        end else if (choice < 94) begin
          logic [31:0] commit = now - random.below(4);
          if (random.chance(2)) commit = LIVE;
          push(k, insert_op(key, commit, 24'(random.next())), gap);
        end else if (choice < 98) begin
          push(k, watermark_op(random.chance(20) ? 0 : now - random.below(12)), gap);
        end else begin
          push(k, clear_op(4'(random.next())), gap);
        end
      end
    end

    // Each lane switches between ready, busy and held phases.
    while (inputs_pending()) begin
      for (int k = 0; k < 4; k++) begin
        if (cycle >= phase_end[k]) begin
          int mode = random.below(seed % 2 == 0 ? 6 : 8);
          ready_hold[k] = 1'b0;
          phase_end[k] = int'(cycle) + 20 + random.below(120);
          case (mode)
            0, 1: ready_percent[k] = 100;
            2: ready_percent[k] = 70;
            3: ready_percent[k] = 30;
            4: ready_percent[k] = 5;
            5: begin
              ready_hold[k] = 1'b1;
              phase_end[k] = int'(cycle) + 100 + random.below(250);
            end
            default: ready_percent[k] = 90;
          endcase
        end
      end
      tick();
    end
    set_ready(60);
  endtask

  // INSERT, CLEAR AND PROBE ON ONE BUCKET
  // The three operations are placed d1 and d2 cycles apart. Within a cycle,
  // every order of the operations that share it is run, on random lanes.
  function automatic void race_case(int d1, int d2, int order, bit full, int bank);
    int bucket = random.below(256);
    logic [39:0] key = make_key(20, bank, bucket);
    logic [39:0] filler_key = make_key(21, bank, bucket);
    logic [3:0] clear_mask = 4'(1 << bank) | (random.chance(30) ? 4'(random.next()) : 4'b0);
    int when [3];
    int lanes [3];
    int permutation [4];
    int group [$];
    int orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

    row_begin();
    row_put(random.below(4), clear_op(4'(1 << bank)));
    row_end();
    if (full) begin
      for (int i = 0; i < 4; i++) begin
        row_begin();
        row_put(random.below(4), insert_op(make_key(21 + i, bank, bucket), 5, 24'(i + 1)));
        row_end();
      end
    end else begin
      row_begin();
      row_put(random.below(4), insert_op(key, 5, 24'h5));
      row_end();
    end

    when[0] = 0;
    when[1] = d1;
    when[2] = d1 + d2;
    for (int i = 0; i < 4; i++) permutation[i] = i;
    for (int i = 3; i > 0; i--) begin
      int j = random.below(i + 1);
      int swap = permutation[i];
      permutation[i] = permutation[j];
      permutation[j] = swap;
    end

    // Lanes of one cycle are taken in ascending order, so the operations'
    // permutation fixes their arrival order.
    for (int t = 0; t <= d1 + d2; t++) begin
      int chosen [$];
      group.delete();
      for (int op = 0; op < 3; op++) if (when[op] == t) group.push_back(op);
      if (group.size() == 0) continue;
      for (int i = 0; i < group.size(); i++) chosen.push_back(permutation[i]);
      chosen.sort();
      if (group.size() == 2 && order % 2 == 1) chosen.reverse();
      if (group.size() == 3) begin
        for (int i = 0; i < 3; i++) lanes[group[i]] = chosen[orders[order % 6][i]];
      end else begin
        for (int i = 0; i < group.size(); i++) lanes[group[i]] = chosen[i];
      end
    end

    for (int t = 0; t <= d1 + d2 + 2; t++) begin
      bit [3:0] used = '0;
      row_begin();
      if (when[0] == t) begin
        row_put(lanes[0], insert_op(key, 20, 24'h20));
        used[lanes[0]] = 1'b1;
      end
      if (when[1] == t) begin
        row_put(lanes[1], clear_op(clear_mask));
        used[lanes[1]] = 1'b1;
      end
      if (when[2] == t) begin
        row_put(lanes[2], probe_op(key, 30));
        used[lanes[2]] = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (!used[k] && random.chance(50)) begin
          row_put(k, probe_op(random.chance(50) ? key : filler_key, random.chance(50) ? 30 : 5));
        end
      end
      row_end();
    end
    idle_rows(3);
    row_begin();
    row_put(random.below(4), probe_op(key, 30));
    row_end();
    row_begin();
    row_put(random.below(4), probe_op(filler_key, 5));
    row_end();
  endfunction

  // A probe and a clear of its bank in one edge, on a bucket with its overflow
  // bit set. Then an insert, a probe of another bucket and a clear in one edge,
  // with a probe of the inserted key in the next.
  function automatic void clear_edge_cases(int bank, int first_lane);
    int bucket = random.below(256);
    int other = (bucket + 1 + random.below(255)) % 256;
    logic [39:0] key = make_key(22, bank, bucket);
    logic [3:0] mask = 4'(1 << bank);

    row_begin();
    row_put(random.below(4), clear_op(mask));
    row_end();
    for (int i = 0; i < 5; i++) begin
      row_begin();
      row_put(random.below(4), insert_op(make_key(23 + i, bank, bucket), 5, 24'(i + 1)));
      row_end();
    end
    idle_rows(random.below(3));
    row_begin();
    row_put(first_lane, probe_op(make_key(23, bank, bucket), 5));
    row_put(first_lane + 1, clear_op(mask));
    row_end();
    row_begin();
    row_put(random.below(4), probe_op(make_key(23, bank, bucket), 5));
    row_end();

    for (int full = 0; full < 2; full++) begin
      row_begin();
      row_put(random.below(4), clear_op(mask));
      row_end();
      for (int i = 0; i < 4 * full; i++) begin
        row_begin();
        row_put(random.below(4), insert_op(make_key(23 + i, bank, bucket), 5, 24'(i + 1)));
        row_end();
      end
      row_begin();
      row_put(first_lane, insert_op(key, 10, 24'h10));
      row_put(first_lane + 1, probe_op(make_key(24, bank, other), 10));
      if (first_lane < 2) row_put(first_lane + 2, clear_op(mask));
      row_end();
      row_begin();
      if (first_lane == 2) row_put(0, clear_op(mask));
      row_put(random.below(4) | (first_lane == 2 ? 1 : 0), probe_op(key, 10));
      row_end();
      idle_rows(2);
      row_begin();
      row_put(random.below(4), probe_op(make_key(23, bank, bucket), 5));
      row_end();
    end
  endfunction

  // Clears that meet inserts inside one bank. Operations of one row reach the
  // bank back to back, so their order in the row is their issue order.
  function automatic void clear_pipeline_cases(int bank);
    int bucket = random.below(256);
    logic [39:0] key = make_key(25, bank, bucket);
    logic [39:0] other = make_key(26, bank, (bucket + 1 + random.below(255)) % 256);
    logic [3:0] mask = 4'(1 << bank);

    row_begin();
    row_put(0, watermark_op(0));
    row_put(1, clear_op(mask));
    row_end();

    // Insert, up to two probes of another bucket, then the clear
    for (int fillers = 0; fillers < 3; fillers++) begin
      row_begin();
      row_put(0, insert_op(key, 1, 24'h1));
      for (int i = 0; i < fillers; i++) row_put(1 + i, probe_op(other, 0));
      row_put(1 + fillers, clear_op(mask));
      row_end();
      idle_rows(5);
      row_begin();
      row_put(0, probe_op(key, 5));
      row_end();
      row_begin();
      row_put(1, probe_op(key, 1));
      row_put(2, probe_op(key, 32'hffff_fffe));
      row_end();
    end

    // Two inserts, then the clear
    row_begin();
    row_put(0, insert_op(key, 0, 24'h2));
    row_put(1, insert_op(other, 2, 24'h3));
    row_put(2, clear_op(mask));
    row_end();
    idle_rows(5);
    row_begin();
    row_put(0, probe_op(key, 5));
    row_put(1, probe_op(other, 5));
    row_end();

    // Probe ahead of a clear in one row, three cycles after an insert
    row_begin();
    row_put(0, insert_op(key, 0, 24'h4));
    row_end();
    idle_rows(2);
    row_begin();
    row_put(0, probe_op(key, 1));
    row_put(1, clear_op(mask));
    row_end();

    // The same with the bucket's overflow bit set by the fifth version
    for (int i = 0; i < 5; i++) begin
      row_begin();
      row_put(0, insert_op(key, 0, 24'(5 + i)));
      row_end();
    end
    row_begin();
    row_put(0, probe_op(key, 1));
    row_put(1, clear_op(mask));
    row_end();
    row_begin();
    row_put(2, probe_op(key, 1));
    row_end();
  endfunction

  task automatic run_clear_race();
    int cases = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int d1 = 0; d1 < 4; d1++) begin
        for (int d2 = 0; d2 < 4; d2++) begin
          int orders = (d1 == 0 && d2 == 0) ? 6 : (d1 == 0 || d2 == 0) ? 2 : 1;
          for (int order = 0; order < orders; order++) begin
            for (int full = 0; full < 2; full++) begin
              race_case(d1, d2, order, full[0], (cases + pass) % 4);
              cases++;
              wait_inputs();
            end
          end
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int first_lane = 0; first_lane < 3; first_lane++) begin
        clear_edge_cases(bank, first_lane);
        wait_inputs();
      end
      clear_pipeline_cases(bank);
      wait_inputs();
    end
    $display("clear race: %0d cases", cases);
  endtask

  // REORDER BUFFERS FULL
  task automatic run_reorder_full();
    logic [39:0] keys [4][8];
    longint other_ops;

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        keys[b][i] = make_key(i, b, random.below(256));
        push(i % 4, insert_op(keys[b][i], 10, 24'(random.next())));
      end
    end
    drain();

    // Every lane fills its 64 entries, then stops.
    stall_limit = 4000;
    ready_hold = 4'hf;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 80; i++) push(k, probe_op(keys[(k + i) % 4][i % 8], 5 + random.below(10)));
    end
    for (int wait_cycles = 0; ; wait_cycles++) begin
      bit full = 1'b1;
      for (int k = 0; k < 4; k++) if (expected[k].size() != REORDER_ENTRIES) full = 1'b0;
      if (full) break;
      if (wait_cycles > 400) begin
        fail($sformatf("outstanding probes per lane stopped at %0d %0d %0d %0d, not 64",
                       expected[0].size(), expected[1].size(), expected[2].size(),
                       expected[3].size()));
      end
      tick();
    end
    idle(60);
    if (in_ready != 4'b0) fail($sformatf("in_ready %b with every reorder buffer full", in_ready));
    ready_hold = '0;
    set_ready(100);
    drain();

    // One lane held full stops only that lane.
    ready_hold[1] = 1'b1;
    ready_percent[0] = 50;
    ready_percent[2] = 100;
    ready_percent[3] = 20;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < (k == 1 ? 120 : 300); i++) begin
        if (random.chance(10)) push(k, insert_op(keys[i % 4][i % 8], 20 + i, 24'(i)));
        else push(k, probe_op(keys[(k + i) % 4][i % 8], 5 + random.below(40)));
      end
    end
    for (int wait_cycles = 0; expected[1].size() != REORDER_ENTRIES; wait_cycles++) begin
      if (wait_cycles > 600) fail($sformatf("lane 1 stopped at %0d outstanding probes", expected[1].size()));
      tick();
    end
    other_ops = lane_ops[2];
    idle(40);
    if (in_ready[1]) fail("in_ready[1] with its reorder buffer full");
    if (lane_ops[2] - other_ops < 10) begin
      fail($sformatf("lane 2 took %0d operations in 40 cycles while lane 1 was held",
                     lane_ops[2] - other_ops));
    end
    ready_hold = '0;
    stall_limit = 1500;
    set_ready(100);
    drain();
    crowd_lane();
  endtask

  // RESULTS CROWDING ONE LANE
  // Inserts hold three banks back while a lane probes them in turn, and then
  // the lane probes the fourth bank. The three return the lane's older
  // results together, so the fourth bank's results wait in its return queue
  // until it fills. Rows keep the groups in order. Other lanes probe the
  // fourth bank meanwhile in every other pass, which puts their results
  // behind the crowded lane's in its return queue.
  task automatic crowd_lane();
    for (int pass = 0; pass < 96; pass++) begin
      int lane = (pass / 4) % 4;
      int fast = pass % 4;
      int count = 27 + 3 * random.below(4);
      int delay = count + random.below(6);
      int later = 14 + random.below(10);
      logic [39:0] keys [4];

      for (int b = 0; b < 4; b++) begin
        keys[b] = random_key(b, random.below(256));
        push(lane, insert_op(keys[b], random.next(), random_row()));
      end
      drain();
      for (int i = 0; i < delay; i++) begin
        row_begin();
        for (int k = 1; k <= 3; k++) begin
          logic [39:0] key = random_key((fast + k) % 4, random.below(256));
          row_put((lane + k) % 4, insert_op(key, random.next(), random_row()));
        end
        row_end();
      end
      for (int i = 0; i < count; i++) begin
        row_begin();
        row_put(lane, probe_op(keys[(fast + 1 + i % 3) % 4], random.next()));
        row_end();
      end
      for (int i = 0; i < later; i++) begin
        row_begin();
        row_put(lane, probe_op(keys[fast], random.next()));
        for (int k = 0; k < 4; k++) begin
          if (k != lane && pass % 2 == 1 && random.chance(30)) begin
            row_put(k, probe_op(keys[fast], random.next()));
          end
        end
        row_end();
      end
      push(lane, clear_op(4'hf));
      drain();
    end
  endtask

  // RESET IN MID-TRAFFIC
  task automatic run_reset();
    for (int offset = 0; offset < 24; offset++) begin
      int bank = offset % 4;
      logic [39:0] old_key = make_key(30, bank, random.below(256));
      logic [39:0] fresh_key = make_key(31, (bank + 1) % 4, random.below(256));
      longint accepted_before;

      // State that the reset must clear
      push(0, watermark_op(1000));
      for (int t = 1; t <= 4; t++) push(1, insert_op(fresh_key, 32'(t), 24'(t)));
      push(2, insert_op(old_key, 10, 24'h01d));
      drain();

      if (offset % 2 == 1) begin
        ready_percent[1] = 20;
        ready_hold[3] = 1'b1;
      end
      for (int r = 0; r < 12; r++) begin
        row_begin();
        for (int k = 0; k < 4; k++) begin
          int target = (r + k) % 4;
          if (random.chance(20)) row_put(k, insert_op(make_key(32, target, random.below(256)), 10, 24'(r)));
          else row_put(k, probe_op(target == bank ? old_key : make_key(32, target, random.below(256)), 10));
        end
        row_end();
      end
      idle(offset + 1);

      apply_reset();
      tick();
      row_queue.delete();
      for (int k = 0; k < 4; k++) lane_queue[k].delete();
      ready_hold = '0;
      set_ready(100);

      // Offered from the first cycle in which in_ready is 1
      push(0, probe_op(old_key, 10));
      for (int t = 1; t <= 5; t++) push(1, insert_op(fresh_key, 32'(t), 24'(t)));
      push(1, probe_op(fresh_key, 4));
      push(2, probe_op(fresh_key, 3));
      push(3, insert_op(old_key, 20, 24'h20));
      push(3, probe_op(old_key, 20));

      do begin
        accepted_before = accepted_ops;
        tick();
      end while (in_ready == 4'b0 || !rst_n);
      if (accepted_ops - accepted_before != longint'($countones(in_ready))) begin
        fail("the first cycle with in_ready after reset did not take its operations");
      end
      drain();
      idle(4);
    end
    $display("reset: %0d resets in mid-traffic", resets_done - 1);
  endtask

  // VERSIONS
  task automatic run_versions();
    logic [39:0] key;
    logic [39:0] keys [5];
    int bank;
    int bucket;

    // Version ended in place, and the edges of the visibility window
    bank = random.below(4);
    bucket = random.below(256);
    key = make_key(40, bank, bucket);
    push(0, insert_op(key, 100, 24'ha));
    push(0, insert_op(key, 200, 24'hb));
    push(1, probe_op(key, 99), 4);
    push(1, probe_op(key, 100));
    push(1, probe_op(key, 199));
    push(1, probe_op(key, 200));
    push(1, probe_op(key, 32'hffff_fffe));
    push(1, probe_op(key, LIVE));
    push(1, probe_op(key, 0));
    drain();

    // Reclaim below the watermark, while an end equal to it is kept
    for (int pass = 0; pass < 2; pass++) begin
      key = make_key(41 + pass, random.below(4), random.below(256));
      for (int t = 1; t <= 4; t++) push(2, insert_op(key, 32'(10 * t), 24'(t)));
      push(2, watermark_op(pass == 0 ? 31 : 20));
      push(2, insert_op(key, 50, 24'h50));
      for (int s = 5; s <= 60; s += 5) push(3, probe_op(key, 32'(s)), s == 5 ? 6 : 0);
      drain();
    end

    // Fifth live key overflows until a clear
    bank = random.below(4);
    bucket = random.below(256);
    for (int i = 0; i < 5; i++) keys[i] = make_key(43 + i, bank, bucket);
    for (int i = 0; i < 4; i++) push(i, insert_op(keys[i], 7, 24'(i + 1)));
    for (int i = 0; i < 4; i++) push(i, probe_op(keys[i], 7), 2);
    push(0, insert_op(keys[4], 7, 24'h5), 6);
    push(0, insert_op(keys[0], LIVE, 24'h6));
    for (int i = 0; i < 5; i++) push(i % 4, probe_op(keys[i], 7), 8);
    push(3, clear_op(4'(1 << bank)), 20);
    for (int i = 0; i < 5; i++) push(3, probe_op(keys[i], 7));
    push(3, insert_op(keys[4], 8, 24'h55));
    push(3, probe_op(keys[4], 8));
    drain();

    // Commit FFFFFFFF into a full bucket changes nothing
    bank = random.below(4);
    bucket = random.below(256);
    for (int i = 0; i < 4; i++) push(0, insert_op(make_key(48 + i, bank, bucket), 9, 24'(i)));
    push(0, insert_op(make_key(52, bank, bucket), LIVE, 24'h7));
    push(0, insert_op(make_key(48, bank, bucket), LIVE, 24'h7));
    for (int i = 0; i < 5; i++) push(1, probe_op(make_key(48 + i, bank, bucket), 32'hffff_fffe), i == 0 ? 12 : 0);
    drain();

    // Ties of begin go to the lower slot
    key = make_key(53, random.below(4), random.below(256));
    push(2, insert_op(key, 20, 24'h1));
    push(2, insert_op(key, 30, 24'h2));
    push(2, insert_op(key, 20, 24'h3));
    for (int s = 19; s <= 31; s++) push(2, probe_op(key, 32'(s)));
    drain();

    for (int bank = 0; bank < 4; bank++) begin
      versions_bank_pipeline(bank);
      drain();
    end
    versions_configuration_burst();
    versions_same_edge();
    versions_watermark_race();
    versions_forwarding();
    versions_reorder_wrap();
    versions_out_of_order();
  endtask

  // Commits out of order on two keys of one bucket, on every bank, with a
  // watermark that lets the last inserts reclaim slots. A key then has several
  // visible versions in any pair of slots, in either order of begin. Half the
  // passes refill slot 0 with a version that begins while the one in slot 1
  // is still visible, so that the lower slot holds the newer version.
  task automatic versions_out_of_order();
    for (int pass = 0; pass < 96; pass++) begin
      int bank = pass % 4;
      logic [39:0] keys [2];
      int bucket = random.below(256);
      for (int i = 0; i < 2; i++) keys[i] = random_key(bank, bucket);

      push(0, clear_op(4'(1 << bank)));
      push(0, watermark_op(0));
      if (pass % 8 < 4) begin
        int second = 10 + random.below(10);
        int third = second + 2 + random.below(6);
        int fourth = third + 1 + random.below(4);

        push(0, insert_op(keys[0], 32'(random.below(second)), random_row()));
        push(0, insert_op(keys[0], 32'(second), random_row()));
        push(0, insert_op(keys[0], 32'(third), random_row()));
        push(0, insert_op(keys[0], 32'(fourth), random_row()));
        push(0, watermark_op(32'(second + 1 + random.below(third - second))));
        push(0, insert_op(keys[0], 32'(second + random.below(third - second)), random_row()));
      end else begin
        for (int i = 3 + random.below(4); i > 0; i--) begin
          if (i == 2) push(0, watermark_op(32'(random.below(16))));
          push(0, insert_op(keys[random.chance(85) ? 0 : 1], 32'(random.below(16)), random_row()));
        end
      end
      drain();
      for (int s = 0; s < 32; s++) push(s % 4, probe_op(keys[s % 8 == 7 ? 1 : 0], 32'(s)));
      drain();
    end
  endtask

  // Same-bucket cases inside one bank: a watermark beside the insert that fills
  // a bucket, two inserts of one key in one edge, the order in which updates
  // retire, and a forwarding buffer kept full by back-to-back operations.
  function automatic void versions_bank_pipeline(int bank);
    int bucket = random.below(256);
    logic [39:0] key = make_key(60, bank, bucket);
    logic [39:0] other = make_key(61, bank, (bucket + 1) % 256);
    logic [39:0] third = make_key(62, bank, (bucket + 2) % 256);
    logic [3:0] mask = 4'(1 << bank);

    row_begin();
    row_put(0, watermark_op(0));
    row_put(1, clear_op(mask));
    row_end();
    for (int i = 0; i < 4; i++) begin
      row_begin();
      row_put(0, insert_op(key, 0, 24'(i + 1)));
      row_end();
    end
    row_begin();
    row_put(0, insert_op(key, 0, 24'h5));
    row_put(1, watermark_op(1));
    row_end();
    row_begin();
    row_put(0, probe_op(key, 0));
    row_end();
    row_begin();
    row_put(0, clear_op(mask));
    row_put(1, watermark_op(0));
    row_end();

    row_begin();
    row_put(0, insert_op(key, 1, 24'h11));
    row_put(1, insert_op(key, 0, 24'h12));
    row_end();
    row_begin();
    for (int k = 0; k < 3; k++) row_put(k, probe_op(key, 32'(k)));
    row_end();
    row_begin();
    row_put(0, clear_op(mask));
    row_end();

    row_begin();
    row_put(0, insert_op(key, 0, 24'h21));
    row_put(1, insert_op(other, 0, 24'h22));
    row_put(2, insert_op(key, 1, 24'h23));
    row_put(3, insert_op(other, 1, 24'h24));
    row_end();
    idle_rows(10);
    row_begin();
    row_put(0, probe_op(key, 0));
    row_put(1, probe_op(key, 1));
    row_put(2, probe_op(other, 0));
    row_put(3, probe_op(other, 1));
    row_end();
    row_begin();
    row_put(0, clear_op(mask));
    row_put(1, watermark_op(1000));
    row_end();

    for (int i = 0; i < 12; i++) begin
      row_begin();
      row_put(0, insert_op(i % 2 == 0 ? key : other, 32'(i), 24'(i + 48)));
      row_put(1, probe_op(third, 0));
      row_end();
    end
    for (int t = 0; t < 13; t++) begin
      row_begin();
      row_put(t % 4, probe_op(key, 32'(t)));
      row_put((t + 1) % 4, probe_op(other, 32'(t)));
      row_end();
    end
    row_begin();
    row_put(0, clear_op(mask));
    row_put(1, watermark_op(0));
    row_end();
  endfunction

  // Clears and watermarks on every lane each cycle write four words a cycle into
  // every bank queue, with inserts and probes among them.
  task automatic versions_configuration_burst();
    logic [39:0] keys [4];
    for (int b = 0; b < 4; b++) keys[b] = make_key(63, b, random.below(256));
    for (int r = 0; r < 48; r++) begin
      row_begin();
      for (int k = 0; k < 4; k++) begin
        int choice = random.below(8);
        logic [39:0] key = keys[(r + k) % 4];
        if (choice < 3) row_put(k, watermark_op(32'(r - random.below(4))));
        else if (choice < 5) row_put(k, clear_op(4'(random.next())));
        else if (choice < 7) row_put(k, insert_op(key, 32'(r), 24'(r)));
        else row_put(k, probe_op(key, 32'(r - random.below(3))));
      end
      row_end();
    end
    for (int b = 0; b < 4; b++) begin
      for (int t = 40; t < 50; t++) push(b, probe_op(keys[(b + t) % 4], 32'(t)));
    end
    drain();
  endtask

  // Operations that meet in one edge, one row each
  task automatic versions_same_edge();
    for (int pass = 0; pass < 8; pass++) begin
      int bank = pass % 4;
      logic [39:0] key = make_key(54, bank, random.below(256));
      int first = random.below(3);
      int second = first + 1 + random.below(3 - first);

      row_begin();
      row_put(first, insert_op(key, 10, 24'h10));
      row_put(second, probe_op(key, 10));
      row_end();
      row_begin();
      row_put(first, probe_op(key, 11));
      row_put(second, insert_op(key, 11, 24'h11));
      row_end();
      row_begin();
      row_put(first, insert_op(key, 12, 24'h12));
      row_put(second, insert_op(key, 13, 24'h13));
      row_end();
      row_begin();
      row_put(first, probe_op(key, 12));
      row_put(second, probe_op(key, 13));
      if (second < 3) row_put(3, probe_op(key, 11));
      row_end();
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, probe_op(key, 9 + 32'(k)));
      row_end();
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, insert_op(key, 20 + 32'(k), 24'(k)));
      row_end();
      idle_rows(random.below(3));
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, probe_op(key, 20 + 32'(k)));
      row_end();
      drain();
    end
  endtask

  // A watermark and an insert that reclaims only under the new value, from the
  // same edge in both lane orders to three cycles apart, in both directions.
  task automatic versions_watermark_race();
    for (int direction = 0; direction < 2; direction++) begin
      for (int offset = -1; offset <= 3; offset++) begin
        int bank = random.below(4);
        logic [39:0] key = make_key(55, bank, random.below(256));
        logic [31:0] old_mark = direction == 0 ? 0 : 100;
        logic [31:0] new_mark = direction == 0 ? 100 : 0;
        int mark_lane = random.below(3);
        int insert_lane = mark_lane + 1 + random.below(3 - mark_lane);

        row_begin();
        row_put(0, watermark_op(old_mark));
        row_end();
        for (int t = 1; t <= 4; t++) begin
          row_begin();
          row_put(random.below(4), insert_op(key, 32'(10 * t), 24'(t)));
          row_end();
        end
        if (offset == -1) begin
          row_begin();
          row_put(mark_lane, insert_op(key, 50, 24'h50));
          row_put(insert_lane, watermark_op(new_mark));
          row_end();
        end else begin
          row_begin();
          row_put(mark_lane, watermark_op(new_mark));
          if (offset == 0) row_put(insert_lane, insert_op(key, 50, 24'h50));
          row_end();
          if (offset > 0) begin
            idle_rows(offset - 1);
            row_begin();
            row_put(insert_lane, insert_op(key, 50, 24'h50));
            row_end();
          end
        end
        row_begin();
        row_put(random.below(4), probe_op(key, 55));
        row_end();
        idle_rows(4);
        row_begin();
        row_put(0, probe_op(key, 15));
        row_put(1, probe_op(key, 45));
        row_put(2, probe_op(key, 55));
        row_put(3, clear_op(4'hf));
        row_end();
        drain();
      end
    end
  endtask

  // Runs of inserts to one bucket, mixed with other buckets of the same bank,
  // then probes right behind them and again after the updates have retired.
  task automatic versions_forwarding();
    for (int pass = 0; pass < 4; pass++) begin
      int bank = pass;
      int bucket = random.below(256);
      logic [39:0] key = make_key(56, bank, bucket);
      logic [39:0] other = make_key(57, bank, (bucket + 1 + random.below(255)) % 256);

      row_begin();
      row_put(0, watermark_op(1000));
      row_end();
      for (int t = 1; t <= 10; t++) begin
        row_begin();
        row_put(t % 4, insert_op(key, 32'(t * 10), 24'(t)));
        if (t % 3 == 0) row_put((t + 1) % 4, insert_op(other, 32'(t * 10), 24'(t + 100)));
        if (t % 2 == 0) row_put((t + 2) % 4, probe_op(key, 32'(t * 10 - 5)));
        row_end();
      end
      for (int t = 0; t < 12; t++) begin
        row_begin();
        row_put(t % 4, probe_op(key, 32'(55 + 5 * t)));
        row_put((t + 1) % 4, probe_op(other, 32'(30 + 10 * (t % 8))));
        row_end();
      end
      drain();
      idle(30);
      for (int s = 5; s <= 110; s += 5) push(s % 4, probe_op(key, 32'(s)));
      push(0, probe_op(other, 95));
      push(0, clear_op(4'(1 << bank)));
      push(0, watermark_op(0));
      drain();
    end

    // Inserts to many buckets of one bank with a probe beside each, so that the
    // RAMs get no idle cycle and the forwarding buffer fills.
    begin
      int bank = random.below(4);
      int buckets [16];
      for (int i = 0; i < 16; i++) buckets[i] = (7 * i + random.below(7)) % 256;
      for (int r = 0; r < 64; r++) begin
        row_begin();
        row_put(r % 4, insert_op(make_key(59, bank, buckets[r % 16]), 32'(10 + r), 24'(r)));
        row_put((r + 1) % 4, probe_op(make_key(59, bank, buckets[(r + 5) % 16]), 32'(10 + r)));
        row_end();
      end
      drain();
      idle(30);
      for (int i = 0; i < 16; i++) begin
        for (int t = 0; t < 4; t++) push((i + t) % 4, probe_op(make_key(59, bank, buckets[i]), 32'(10 + i + 16 * t)));
      end
      drain();
    end
  endtask

  // Three wraps of every reorder buffer with results held at random
  task automatic versions_reorder_wrap();
    logic [39:0] keys [4][4];
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        keys[b][i] = make_key(58 + i, b, random.below(256));
        push(i, insert_op(keys[b][i], 1, 24'(16 * b + i)));
      end
    end
    drain();
    set_ready(60);
    for (int r = 0; r < 200; r++) probe_row(r, 1, 4);
    for (int r = 0; r < 200; r++) begin
      for (int k = 0; k < 4; k++) push(k, probe_op(keys[(r + k) % 4][r % 4], 1));
    end
    drain();
    set_ready(100);
  endtask

  // BANK STALL, THEN FULL RATE
  // One bank gets an insert and then a probe to the same bucket, which waits a
  // cycle. The probe rate is then measured with all four banks loaded, on keys
  // that are in the table apart from one probe in eight.
  logic [39:0] stored_keys [4][$];

  function automatic void stored_probe_row(longint row_index);
    row_begin();
    for (int k = 0; k < 4; k++) begin
      int bank = int'((row_index + k) % 4);
      logic [39:0] key = stored_keys[bank][random.below(stored_keys[bank].size())];
      if (random.chance(12)) key = random_key(bank, random.below(256));
      row_put(k, probe_op(key, 32'(random.below(12))));
    end
    row_end();
  endfunction

  task automatic run_stall();
    logic [39:0] keys [4];
    real worst = 4.0;
    real hot_worst = 1.0;
    int window = 300;

    for (int b = 0; b < 4; b++) begin
      keys[b] = make_key(5, b, random.below(256));
      push(b, insert_op(keys[b], 1, 24'(b + 1)));
      for (int i = 0; i < 64; i++) begin
        logic [39:0] key = random_key(b, random.below(256));
        stored_keys[b].push_back(key);
        push(i % 4, insert_op(key, 32'(1 + random.below(8)), random_row()));
      end
    end
    drain();

    for (int b = 0; b < 4; b++) begin
      int stall_row = 30;
      longint first_row = rows_accepted + stall_row + 2;
      longint start_edge = 0;
      longint end_edge = 0;
      real rate;

      for (int r = 0; r < stall_row + window + 20; r++) begin
        if (r == stall_row || r == stall_row + 1) begin
          row_begin();
          for (int k = 0; k < 4; k++) begin
            int target = (r + k) % 4;
            if (target == b && r == stall_row) row_put(k, insert_op(keys[b], 32'(10 + r), 24'(r)));
            else if (target == b) row_put(k, probe_op(keys[b], 32'(10 + r)));
            else row_put(k, probe_op(make_key(6, target, random.below(256)), 5));
          end
          row_end();
        end else begin
          stored_probe_row(r);
        end
        while (row_queue.size() >= 4) tick_window(first_row, first_row + window, start_edge, end_edge);
      end
      while (end_edge == 0) tick_window(first_row, first_row + window, start_edge, end_edge);
      rate = per_cycle(4 * window, end_edge - start_edge);
      $display("stall in bank %0d: %0d probe rows in %0d cycles after it", b, window,
               end_edge - start_edge);
      if (rate < worst) worst = rate;
      drain();
    end
    $display("FIGURE probes_per_cycle_after_stall %.4f", worst);
    if (worst < PROBE_RATE_GOAL) begin
      fail($sformatf("%.4f probes a cycle on four distinct banks after a stall, below %.2f", worst,
                     PROBE_RATE_GOAL));
    end

    for (int b = 0; b < 4; b++) begin
      real rate;
      hot_bank(b, rate);
      if (rate < hot_worst) hot_worst = rate;
    end
    $display("FIGURE probes_per_cycle_hot_bank %.4f", hot_worst);
    held_results();
  endtask

  // RESULTS HELD IN A BANK
  // Inserts to one bucket hold three banks back while a lane probes them, and
  // the lane then probes the fourth bank. The three return the lane's older
  // results together, so the fourth bank's results wait in the front end.
  // Its return credits run out after twelve results and its result queue
  // after four more, so its seventeenth probe waits at issue until the lane
  // has taken the older results.
  function automatic void hold_results(int bank, int probes);
    int lane = bank;
    int held [3];
    int buckets [3];
    for (int j = 0; j < 3; j++) begin
      held[j] = (bank + 1 + j) % 4;
      buckets[j] = random.below(256);
    end
    for (int i = 0; i < 30; i++) begin
      row_begin();
      for (int j = 0; j < 3; j++) row_put((lane + 1 + j) % 4, insert_op(random_key(held[j], buckets[j]), random.next(), random_row()));
      row_end();
    end
    for (int i = 0; i < 36; i++) begin
      row_begin();
      row_put(lane, probe_op(random_key(held[i % 3], (buckets[i % 3] + 1 + random.below(255)) % 256), random.next()));
      row_end();
    end
    for (int i = 0; i < probes; i++) begin
      row_begin();
      row_put(lane, probe_op(random_key(bank, random.below(256)), random.next()));
      row_end();
    end
  endfunction

  // Probes of a bank, three a row on the lanes other than its held lane
  function automatic void bank_probes(int bank, int count);
    for (int n = count; n > 0; n -= 3) begin
      row_begin();
      for (int k = 0; k < 3 && k < n; k++) row_put((bank + 1 + k) % 4, probe_op(random_key(bank, random.below(256)), random.next()));
      row_end();
    end
  endfunction

  // Only probes wait for the result queue. With its probes issued and its
  // result queue full, the bank takes one clear a cycle, so in_ready follows
  // the queue model exactly.
  task automatic held_clear_case(int bank);
    hold_results(bank, 16);
    wait_inputs();
    ready_exact = 1'b1;
    for (int i = 0; i < 24; i++) begin
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, clear_op(4'(1 << bank)));
      row_end();
    end
    wait_inputs();
    ready_exact = 1'b0;
    drain();
  endtask

  // While the seventeenth probe waits, nothing leaves the bank's queue in the
  // front end once eleven more operations have filled the bank's input queue.
  // The queue then counts every operation that arrives, and in_ready must
  // fall when thirteen have, since four more can arrive at the next edge.
  // Rows of the rest, then a row of as many operations as are to be hashed
  // and a row of as many as are to be accepted, reach that limit with that
  // split between the input registers and the edge. The row of four that
  // follows must wait.
  task automatic held_queue_case(int bank, int hashed, int accepted);
    hold_results(bank, 17);
    bank_probes(bank, 11);
    idle_rows(12);
    bank_probes(bank, 13 - hashed - accepted);
    for (int p = 0; p < 3; p++) begin
      int count = p == 0 ? hashed : p == 1 ? accepted : 4;
      row_begin();
      for (int k = 0; k < count; k++) row_put(k, probe_op(random_key(bank, random.below(256)), random.next()));
      row_end();
    end
    while (row_queue.size() > 1) tick();
    tick();
    if (row_queue.size() == 0) begin
      fail($sformatf("in_ready rose with bank %0d's queue at its limit (%0d operations at the input registers, %0d accepted)",
                     bank, hashed, accepted));
    end
    drain();
  endtask

  // Each split once, on a bank that moves on with the size of the two rows
  task automatic held_results();
    for (int bank = 0; bank < 4; bank++) held_clear_case(bank);
    for (int hashed = 0; hashed <= 4; hashed++) begin
      for (int accepted = 1; accepted <= 4; accepted++) held_queue_case((hashed + accepted - 1) % 4, hashed, accepted);
    end
  endtask

  // HOT BANK
  // Every lane sends to one bank. With probes alone no bank stalls, so in_ready
  // must follow the queue model exactly while bursts on random sets of lanes
  // start from an idle or a partly filled front end. The first row of a burst
  // takes one to four lanes, which moves the cycle in which the burst meets
  // the queue limit. Full rows then measure the bank's own rate. Last, inserts
  // and probes arrive with random gaps and results held back, so the bank
  // queue fills from every write position.
  task automatic hot_bank(int bank, output real rate);
    logic [39:0] pool [8];
    longint first_row = 0;
    longint start_edge = 0;
    longint end_edge = 0;
    int window = 200;

    ready_exact = 1'b1;
    for (int burst = 0; burst < 32; burst++) begin
      int percent = burst % 2 == 0 ? 100 : 50 + random.below(50);
      int rows = 2 + random.below(14);
      int first_lanes = 1 + (burst / 2) % 4;
      int start = random.below(4);

      if (burst % 2 == 0) drain();
      for (int r = 0; r < rows; r++) begin
        row_begin();
        for (int k = 0; k < 4; k++) begin
          bit used = r == 0 ? (k - start + 4) % 4 < first_lanes : random.chance(percent);
          if (used) row_put(k, probe_op(stored_keys[bank][random.below(64)], random.next()));
        end
        row_end();
      end
      idle_rows(random.below(3));
      wait_inputs();
    end
    drain();

    // Rate of full rows
    first_row = rows_accepted + 40;
    for (int r = 0; r < window + 60; r++) begin
      row_begin();
      for (int k = 0; k < 4; k++) row_put(k, probe_op(stored_keys[bank][random.below(64)], random.next()));
      row_end();
      while (row_queue.size() >= 4) tick_window(first_row, first_row + window, start_edge, end_edge);
    end
    while (end_edge == 0) tick_window(first_row, first_row + window, start_edge, end_edge);
    rate = per_cycle(4 * window, end_edge - start_edge);
    $display("hot bank %0d: %0d probe rows in %0d cycles", bank, window, end_edge - start_edge);
    if (rate < HOT_BANK_RATE_GOAL) begin
      fail($sformatf("%.4f probes a cycle with every lane on bank %0d, below %.2f", rate, bank,
                     HOT_BANK_RATE_GOAL));
    end
    drain();
    ready_exact = 1'b0;

    // Inserts and probes with gaps and held results
    for (int i = 0; i < 8; i++) pool[i] = random_key(bank, i < 3 ? 17 : random.below(256));
    for (int k = 0; k < 4; k++) ready_percent[k] = 20 + random.below(81);
    push(0, watermark_op(32'h4000_0000));
    for (int i = 0; i < 240; i++) begin
      if (i % 30 == 29) push(random.below(4), watermark_op(32'h4000_0000 + 32'(4 * i - 60)));
      for (int k = 0; k < 4; k++) begin
        logic [39:0] key = random.chance(20) ? stored_keys[bank][random.below(64)] : pool[random.below(8)];
        int gap = random.chance(70) ? 0 : random.below(3);
        if (random.chance(40)) push(k, insert_op(key, 32'h4000_0000 + 32'(4 * i + k), random_row()), gap);
        else push(k, probe_op(key, 32'h4000_0000 + 32'(4 * i) - 32'(random.below(20))), gap);
      end
    end
    drain();
    set_ready(100);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(seed);
    model = new();
    key_salt = 14'(random.next());
    drive_reset();

    idle(RESET_EDGES + 2 * RESET_DEPTH);
    case (test_name)
      "workload": begin max_cycles = 8000; run_workload(); end
      "random": begin max_cycles = 6000; run_random(); end
      "latency": begin max_cycles = 8000; run_latency(); end
      "insert_interval": begin max_cycles = 10000; run_insert_interval(); end
      "mixed": begin max_cycles = 12000; run_mixed(); end
      "clear_race": begin max_cycles = 12000; run_clear_race(); end
      "reorder_full": begin max_cycles = 20000; run_reorder_full(); end
      "reset": begin max_cycles = 8000; run_reset(); end
      "versions": begin max_cycles = 10000; run_versions(); end
      "stall": begin max_cycles = 40000; run_stall(); end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // Everything accepted must come back, and nothing more.
    drain();
    set_ready(100);
    idle(40);
    if (work_pending()) fail("operations or results left over at the end");
    if (!failed) begin
      $display("%s: %0d operations, %0d probes (%0d hits, %0d misses, %0d overflows) in %0d cycles",
               test_name, accepted_ops, accepted_probes, flag_count[HIT], flag_count[MISS],
               flag_count[OVERFLOW], cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
