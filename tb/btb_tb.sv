`timescale 1ns/1ps

module btb_tb;

  import btb_model_pkg::*;

  localparam logic [5:0] NODE = 6'd1;
  localparam int CLEAR_CYCLES = 256;
  localparam int QUEUE_DEPTH = 16;

  // clocks

  logic clk = 0;
  logic ring_clk = 0;
  real  clk_period = 1.111;
  real  ring_period = 10.0;

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    half = clk_period / 2.0;
    forever #(half) clk = ~clk;
  end

  initial begin
    #(3.3);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ports

  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        fetch_valid = 0;
  logic [47:0] fetch_addr = '0;
  wire         fetch_ready;
  wire         pred_valid;
  wire         pred_hit;
  wire  [3:0]  pred_position;
  wire  [47:0] pred_target;
  logic        upd_valid = 0;
  logic [47:0] upd_pc = '0;
  logic [47:0] upd_target = '0;
  logic        upd_taken = 0;
  wire         upd_ready;
  logic        ring_in_valid = 0;
  logic [47:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  logic        scan_enable = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Signoff builds the bench with no define, so the design keeps its own parameters there;
  // make bench-configs (tb/bench.mk) builds it at each allowed REGION_ENTRIES value.
`ifdef BENCH_REGION_ENTRIES
  btb #(.REGION_ENTRIES(`BENCH_REGION_ENTRIES)) dut (
`else
  btb dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .fetch_valid   (fetch_valid),
    .fetch_addr    (fetch_addr),
    .fetch_ready   (fetch_ready),
    .pred_valid    (pred_valid),
    .pred_hit      (pred_hit),
    .pred_position (pred_position),
    .pred_target   (pred_target),
    .upd_valid     (upd_valid),
    .upd_pc        (upd_pc),
    .upd_target    (upd_target),
    .upd_taken     (upd_taken),
    .upd_ready     (upd_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // results

  string test_name = "";
  int    errors = 0;
  int    max_errors = 30;
  int    checks = 0;
  int    cycle = 0;
  int    ring_cycle = 0;
  int    trace_from = -1;
  real   trace_from_ns = -1.0;
  real   trace_to_ns = -1.0;
  int    trace_to = -1;

  logic        last_pred_hit = 0;
  logic [3:0]  last_pred_position = 0;
  logic [47:0] last_pred_target = 0;

  function void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // watchdog

  real watchdog_us = 600.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog expired after %0.1f us in %s", watchdog_us, test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // random numbers, kept apart from the simulator's own generator

  logic [63:0] rng = 64'h2545F4914F6CDD1D;

  function logic [63:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function int unsigned urange(int unsigned n);
    if (n == 0)
      return 0;
    return int'(rnd() % 64'(n));
  endfunction

  function bit chance(int unsigned percent);
    return urange(100) < percent;
  endfunction

  // model and address helpers

  btb_model model;
  int region_entries = 64;
  int tag_bits = 9;

  function logic [47:0] make_pc(int set, int tag, int slot);
    logic [47:0] pc;
    pc = rnd();
    pc[1:0] = 2'b00;
    pc[5:2] = slot[3:0];
    pc[16:6] = set[10:0];
    if (tag_bits == 8)
      pc[24:17] = tag[7:0];
    else
      pc[25:17] = tag[8:0];
    return pc;
  endfunction

  function logic [47:0] make_target(logic [33:0] region);
    logic [47:0] target;
    target = rnd();
    target[47:14] = region;
    return target;
  endfunction

  function int tag_of(logic [47:0] address);
    return (tag_bits == 8) ? int'(address[24:17]) : int'(address[25:17]);
  endfunction

  // core cycle bookkeeping

  typedef enum int {CORE_RESET, CORE_CLEARING, CORE_RUN} core_state_t;

  core_state_t core_state = CORE_RESET;
  bit          core_reset_low = 1;
  int          core_fall_cycle = 0;
  int          core_rise_cycle = -1;
  int          clear_start_cycle = 0;
  realtime     core_change_time = 0;
  bit          clear_pending = 0;
  realtime     clear_pending_time = 0;
  bit          clear_answered = 0;
  int          clear_answered_cycle = 0;
  int          clears_seen = 0;
  int          resets_seen = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  typedef struct {
    logic [47:0] pc;
    logic [47:0] target;
    logic        taken;
  } branch_t;

  // lookups in flight

  class lookup_rec;
    int unsigned accept;
    logic [47:0] address;
    answer_t     answers[$];
    int unsigned seqs[$];
    bit          optional;
    bit          lenient;
  endclass

  lookup_rec pending_lookups[$];
  int unsigned seen_floor[2048];

  // A prediction that could only come from the version of its set after update k shows that
  // update k was visible in the cycle that lookup read the array. Updates are processed one at
  // a time in the order accepted, so every update up to k was visible then too, to lookups of
  // every set accepted after that one.
  typedef struct {
    int unsigned accept;
    int unsigned seq;
  } proof_t;

  proof_t      proofs[$];
  int unsigned proofs_made = 0;
  int unsigned exact_predictions = 0;

  // updates in flight

  typedef struct {
    int unsigned seq;
    int          cycle;
    int          bank;
  } update_log_t;

  update_log_t update_log[$];
  branch_t     accepted_updates[$];
  update_log_t unapplied[$];
  update_log_t timed[$];

  int unsigned seq_counter = 0;
  int unsigned epoch = 0;
  int unsigned epoch_seq = 0;
  int unsigned floor_seq = 0;
  int unsigned visible_seq = 0;
  int unsigned applied_base = 0;
  bit          base_valid = 1;
  int unsigned accepted_since_reset = 0;
  bit          timed_floor_enable = 1;
  bit          lenient_lookups = 0;
  bit          auto_finish_reclaim = 0;

  int unsigned lookups_accepted = 0;
  int unsigned predictions_seen = 0;
  int unsigned hits_matched = 0;
  int unsigned expected_hits_matched = 0;
  int          max_latency = 0;
  int unsigned stall_count = 0;
  int unsigned upd_full_cycles = 0;
  int unsigned upd_ready_cycles = 0;
  logic [72:0] sampled_outputs = '0;
  int          lookup_bank_history[32];
  int          last_lookup_on_bank[8];
  bit          fetch_ready_last = 1;
  bit          fetch_ready_before = 1;
  bit          clear_maybe = 0;

  function void raise_floor(int unsigned s);
    if (s > seq_counter)
      s = seq_counter;
    if (s > floor_seq)
      floor_seq = s;
    while (unapplied.size() > 0 && unapplied[0].seq <= floor_seq)
      void'(unapplied.pop_front());
  endfunction

  function void new_epoch();
    epoch++;
    epoch_seq = seq_counter;
    floor_seq = seq_counter;
    visible_seq = seq_counter;
    update_log.delete();
    unapplied.delete();
    timed.delete();
    proofs.delete();
  endfunction

  // stimulus sources

  typedef enum int {FETCH_NONE, FETCH_QUEUE, FETCH_STREAM, FETCH_HAMMER, FETCH_HOT, FETCH_ROTATE} fetch_mode_t;
  typedef enum int {UPD_NONE, UPD_QUEUE, UPD_RANDOM} upd_mode_t;

  fetch_mode_t fetch_mode = FETCH_NONE;
  upd_mode_t   upd_mode = UPD_NONE;
  logic [47:0] fetch_q[$];
  branch_t     upd_q[$];
  int unsigned fetch_percent = 100;
  int unsigned upd_percent = 100;
  int          upd_interval = 0;
  bit          noisy_inputs = 1;
  bit          fickle_valid = 0;
  bit          fetch_held = 0;
  logic [47:0] fetch_next;
  bit          upd_held = 0;
  branch_t     upd_next;

  // generator settings
  logic [47:0] stream_pc;
  logic [47:0] code_base;
  logic [33:0] region_pool[$];
  int          hammer_bank = 0;
  int          hot_sets[$];
  int          hot_tags[$];
  branch_t     known[$];
  branch_t     last_update;
  int          rotate_block = 0;
  int          rotate_set = 0;

  function logic [47:0] next_stream_address();
    logic [47:0] address;
    if (chance(12))
      stream_pc = code_base + {rnd() % 48'h20000} & ~48'h3;
    else
      stream_pc = {stream_pc[47:6] + 42'd1, 6'd0};
    if (stream_pc[47:17] != code_base[47:17])
      stream_pc = code_base;
    address = stream_pc;
    return address;
  endfunction

  function logic [47:0] next_fetch_address();
    logic [47:0] address;
    int set;
    case (fetch_mode)
      FETCH_STREAM:
        address = next_stream_address();
      FETCH_HAMMER: begin
        set = (urange(256) << 3) | hammer_bank;
        if (known.size() > 0 && chance(50)) begin
          address = known[urange(known.size())].pc;
          address[8:6] = hammer_bank[2:0];
        end else begin
          address = make_pc(set, hot_tags[urange(hot_tags.size())], urange(16));
        end
      end
      FETCH_HOT: begin
        if (known.size() > 0 && chance(40)) begin
          address = known[urange(known.size())].pc;
          if (chance(50))
            address[5:2] = urange(16);
        end else begin
          address = make_pc(hot_sets[urange(hot_sets.size())], hot_tags[urange(hot_tags.size())], urange(16));
        end
        address[47:26] = rnd();
      end
      FETCH_ROTATE: begin
        rotate_block++;
        address = make_pc((rotate_set & ~7) | (rotate_block & 7), hot_tags[0], urange(16));
      end
      default:
        address = rnd();
    endcase
    return address;
  endfunction

  function branch_t next_random_branch();
    branch_t b;
    int set;
    int k;
    k = urange(100);
    if (test_name == "workload") begin
      b.pc = code_base + {rnd() % 48'h20000} & ~48'h3;
      b.target = make_target(region_pool[urange(region_pool.size())]);
      b.taken = chance(85);
    end else if (test_name == "hammer") begin
      set = (urange(256) << 3) | hammer_bank;
      b.pc = make_pc(set, hot_tags[urange(hot_tags.size())], urange(16));
      b.target = make_target(region_pool[urange(region_pool.size())]);
      b.taken = chance(90);
    end else if (test_name == "reclaim") begin
      b.pc = make_pc(urange(2048), urange(1 << tag_bits), urange(16));
      b.target = make_target(region_pool[urange(region_pool.size())]);
      b.taken = chance(90);
      if (known.size() > 0 && k < 30) begin
        b.pc = known[urange(known.size())].pc;
        b.taken = chance(70);
      end
    end else begin
      if (known.size() > 0 && k < 15) begin
        b = last_update;
      end else if (known.size() > 0 && k < 50) begin
        b = known[urange(known.size())];
        if (chance(50))
          b.target = make_target(region_pool[urange(region_pool.size())]);
        b.taken = 1;
      end else if (known.size() > 0 && k < 65) begin
        b = known[urange(known.size())];
        b.taken = 0;
      end else begin
        set = hot_sets[urange(hot_sets.size())];
        b.pc = make_pc(set, hot_tags[urange(hot_tags.size())], urange(16));
        b.target = make_target(region_pool[urange(region_pool.size())]);
        b.taken = chance(95);
      end
    end
    b.target[1:0] = rnd();
    if (b.taken && known.size() < 400)
      known.push_back(b);
    last_update = b;
    return b;
  endfunction

  // per-cycle work at the falling edge: outputs of this cycle are stable, and inputs
  // driven here are sampled at the rising edge that ends the cycle

  task automatic core_cycle();
    int c;
    bit judge;
    bit fetch_now;
    bit upd_now;
    branch_t b;
    c = cycle;
    judge = (c >= 3);
`ifdef BTB_WHITEBOX
    whitebox_cycle(c);
`endif

    if (c >= trace_from && c <= trace_to)
      $display("trace cycle %0d: fetch %b/%b %h pred %b %b %0d %h upd %b/%b %h %h %b", c, fetch_valid, fetch_ready, fetch_addr,
               pred_valid, pred_hit, pred_position, pred_target, upd_valid, upd_ready, upd_pc, upd_target, upd_taken);

    // scan outputs
    if (judge && scan_out !== 16'h0000)
      fail($sformatf("scan_out = %h with scan_enable at 0", scan_out));

    // update visibility bounds
    while (update_log.size() > 0 && update_log[0].cycle <= c - 3) begin
      visible_seq = update_log[0].seq;
      void'(update_log.pop_front());
    end
    while (timed.size() > 0 && timed[0].cycle + 12 <= c) begin
      if (timed_floor_enable && !clear_pending && last_lookup_on_bank[timed[0].bank] < timed[0].cycle - 1)
        raise_floor(timed[0].seq);
      void'(timed.pop_front());
    end

    // predictions
    if (judge)
      check_prediction_port(c);

    // readies and reset state
    if (judge)
      check_readies(c);

    // drive the next inputs
    scan_in = rnd();
    fetch_now = 0;
    upd_now = 0;

    if (!fetch_held) begin
      case (fetch_mode)
        FETCH_QUEUE:
          if (fetch_q.size() > 0) begin
            fetch_next = fetch_q.pop_front();
            fetch_held = 1;
          end
        FETCH_NONE: ;
        default:
          if (chance(fetch_percent)) begin
            fetch_next = next_fetch_address();
            fetch_held = 1;
          end
      endcase
    end
    if (fickle_valid && fetch_held && chance(3))
      fetch_held = 0;
    if (fetch_held && !(fickle_valid && chance(10))) begin
      fetch_valid = 1;
      fetch_addr = fetch_next;
      fetch_now = 1;
    end else begin
      fetch_valid = 0;
      fetch_addr = noisy_inputs ? rnd() : '0;
    end

    if (!upd_held) begin
      case (upd_mode)
        UPD_QUEUE:
          if (upd_q.size() > 0) begin
            upd_next = upd_q.pop_front();
            upd_held = 1;
          end
        UPD_RANDOM:
          if ((upd_interval > 0) ? (c % upd_interval == 0) : chance(upd_percent)) begin
            upd_next = next_random_branch();
            upd_held = 1;
          end
        default: ;
      endcase
    end
    if (upd_held && !(fickle_valid && chance(10))) begin
      upd_valid = 1;
      upd_pc = upd_next.pc;
      upd_target = upd_next.target;
      upd_taken = upd_next.taken;
      upd_now = 1;
    end else begin
      upd_valid = 0;
      upd_pc = noisy_inputs ? rnd() : '0;
      upd_target = noisy_inputs ? rnd() : '0;
      upd_taken = noisy_inputs ? rnd() : 0;
    end

    // transfers in this cycle
    lookup_bank_history[c % 32] = -1;
    if (fetch_now && fetch_ready === 1'b1) begin
      fetch_held = 0;
      if (!core_reset_low)
        accept_lookup(c, fetch_next);
    end
    if (upd_now && upd_ready === 1'b1) begin
      upd_held = 0;
      if (!core_reset_low)
        accept_update(c, upd_next);
    end
    fetch_ready_before = fetch_ready_last;
    fetch_ready_last = (fetch_ready === 1'b1);
    if (upd_ready === 1'b1)
      upd_ready_cycles++;
    sampled_outputs = {fetch_ready, upd_ready, pred_valid, pred_hit, pred_position, pred_target, scan_out};
  endtask

  // outputs come from registers, so they hold between edges whatever the inputs do
  always @(negedge clk) begin
    #(clk_period * 0.3);
    if (cycle >= 3 && rst_n === 1'b1 &&
        {fetch_ready, upd_ready, pred_valid, pred_hit, pred_position, pred_target, scan_out} !== sampled_outputs)
      fail("core outputs changed between clock edges after the inputs changed");
  end

  function void accept_lookup(int c, logic [47:0] address);
    lookup_rec rec;
    rec = new;
    rec.accept = c;
    rec.address = address;
    rec.optional = 0;
    rec.lenient = lenient_lookups;
    if (!lenient_lookups)
      model.candidates(address, floor_seq, visible_seq, rec.answers, rec.seqs);
    pending_lookups.push_back(rec);
    lookup_bank_history[c % 32] = int'(address[8:6]);
    last_lookup_on_bank[address[8:6]] = c;
    lookups_accepted++;
`ifdef BTB_WHITEBOX
    wb_next_lookup = 1;
    wb_next_bank = int'(address[8:6]);
    wb_next_row = address[16:9];
`endif
  endfunction

  function void accept_update(int c, branch_t b);
    update_log_t entry;
    bit reclaiming;
    reclaiming = model.reclaim_active;
    seq_counter++;
    accepted_since_reset++;
    accepted_updates.push_back(b);
    if (c >= trace_from && c <= trace_to)
      $display("trace cycle %0d: update %0d accepted: pc %h target %h taken %b", c, seq_counter, b.pc, b.target, b.taken);
    void'(model.update(seq_counter, b.pc, b.target, b.taken));
    // a reclaim ends when the count of its entry reaches 0, here by an update rather than the walk
    if (auto_finish_reclaim && model.reclaim_active && model.table_entries[model.reclaim_entry].count == 0)
      model.finish_reclaim();
    entry.seq = seq_counter;
    entry.cycle = c;
    entry.bank = int'(b.pc[8:6]);
    update_log.push_back(entry);
    unapplied.push_back(entry);
`ifdef BTB_WHITEBOX
    whitebox_expect(b, reclaiming);
`endif
    if (timed_floor_enable && floor_seq == seq_counter - 1)
      timed.push_back(entry);
  endfunction

  function string answer_text(answer_t a);
    return $sformatf("hit %0d position %0d target %h", a.hit, a.position, a.target);
  endfunction

  task automatic check_prediction_port(int c);
    lookup_rec rec;
    answer_t seen;
    int found;
    int allowed;
    int unsigned shown;
    int s;
    string text;

    // a missing prediction is reported once and kept for three cycles, so a late one shows its latency
    while (pending_lookups.size() > 0 &&
           (pending_lookups[0].optional ? pending_lookups[0].accept + 5 < c : pending_lookups[0].accept + 8 < c))
      void'(pending_lookups.pop_front());

    seen.hit = pred_hit;
    seen.position = pred_position;
    seen.target = pred_target;

    if (pred_valid !== 1'b1) begin
      if (pred_valid !== 1'b0 || pred_hit !== 1'b0 || pred_position !== 4'd0 || pred_target !== 48'd0)
        fail($sformatf("pred_valid %b with hit %b position %h target %h", pred_valid, pred_hit, pred_position, pred_target));
      if (pending_lookups.size() > 0 && pending_lookups[0].accept + 5 == c) begin
        if (pending_lookups[0].optional)
          void'(pending_lookups.pop_front());
        else
          fail($sformatf("no prediction for the lookup of %h accepted in cycle %0d", pending_lookups[0].address,
                         pending_lookups[0].accept));
      end
      return;
    end

    if (pending_lookups.size() == 0) begin
      fail($sformatf("prediction (%s) with no lookup outstanding", answer_text(seen)));
      return;
    end
    rec = pending_lookups.pop_front();
    predictions_seen++;
    last_pred_hit = pred_hit;
    last_pred_position = pred_position;
    last_pred_target = pred_target;
    if (c - int'(rec.accept) > max_latency)
      max_latency = c - int'(rec.accept);
    if (c - int'(rec.accept) != 5) begin
      fail($sformatf("prediction for the lookup of cycle %0d came after %0d cycles", rec.accept, c - int'(rec.accept)));
      return;
    end
    checks++;

    if (pred_target[1:0] != 2'b00)
      fail($sformatf("pred_target %h has low bits set", pred_target));
    if (!pred_hit && (pred_position != 0 || pred_target != 0))
      fail($sformatf("miss with position %0d target %h", pred_position, pred_target));
    if (rec.lenient) begin
      if (pred_hit)
        hits_matched++;
      return;
    end

    s = int'(rec.address[16:6]);
    // updates shown visible to a lookup accepted before this one
    shown = 0;
    foreach (proofs[j])
      if (proofs[j].accept < rec.accept && proofs[j].seq > shown)
        shown = proofs[j].seq;
    // a version is allowed if no later one was seen on this set, and no update shown visible replaced it
    found = -1;
    allowed = 0;
    for (int i = 0; i < rec.answers.size(); i++)
      if (rec.seqs[i] >= seen_floor[s] && (i + 1 == rec.answers.size() || rec.seqs[i + 1] > shown)) begin
        allowed++;
        if (found < 0 && rec.answers[i] == seen)
          found = i;
      end
    if (found < 0) begin
      text = "";
      for (int i = 0; i < rec.answers.size(); i++)
        text = {text, $sformatf(" [after update %0d: %s]", rec.seqs[i], answer_text(rec.answers[i]))};
      fail($sformatf("lookup of %h accepted in cycle %0d: seen %s, expected one of%s (not before update %0d, none replaced by update %0d)",
                     rec.address, rec.accept, answer_text(seen), text, seen_floor[s], shown));
      return;
    end
    if (allowed == 1)
      exact_predictions++;
    seen_floor[s] = rec.seqs[found];
    if (found > 0) begin
      proofs.push_back('{rec.accept, rec.seqs[found]});
      proofs_made++;
      raise_floor(rec.seqs[found]);
    end
    while (proofs.size() > 0 && proofs[0].accept + 16 < rec.accept)
      void'(proofs.pop_front());
    if (seen.hit) begin
      hits_matched++;
      if (rec.answers.size() == 1)
        expected_hits_matched++;
    end
  endtask

  task automatic check_readies(int c);
    bit fr;
    bit ur;
    int busiest;
    int best;
    int count;
    bit bank_pending;
    fr = (fetch_ready === 1'b1);
    ur = (upd_ready === 1'b1);
    if (fetch_ready !== 1'b0 && fetch_ready !== 1'b1)
      fail("fetch_ready unknown");
    if (upd_ready !== 1'b0 && upd_ready !== 1'b1)
      fail("upd_ready unknown");

    case (core_state)
      CORE_RESET, CORE_CLEARING: begin
        if (core_state == CORE_RESET && c < core_fall_cycle + 2)
          return;
        if (core_reset_low) begin
          if (fr || ur)
            fail($sformatf("ready %b/%b while the core reset is asserted (fell in cycle %0d)", fr, ur, core_fall_cycle));
          return;
        end
        if (fr != ur)
          fail($sformatf("fetch_ready %b and upd_ready %b differ at the end of a clear", fr, ur));
        if (fr && ur) begin
          if (core_state == CORE_RESET && c < core_rise_cycle + 2 + CLEAR_CYCLES)
            fail($sformatf("ready in cycle %0d, before the clear after the reset released in cycle %0d could end", c, core_rise_cycle));
          if (core_state == CORE_CLEARING && c < clear_start_cycle + CLEAR_CYCLES)
            fail($sformatf("ready in cycle %0d, before the clear started in cycle %0d could end", c, clear_start_cycle));
          core_state = CORE_RUN;
          core_change_time = $realtime;
`ifdef BTB_WHITEBOX
          whitebox_clear_done(c);
`endif
        end else if ((core_state == CORE_RESET && c == core_rise_cycle + 2 + CLEAR_CYCLES + 64) ||
                     (core_state == CORE_CLEARING && c == clear_start_cycle + CLEAR_CYCLES + 64)) begin
          fail("readies still 0 64 cycles after the clear should have ended");
        end
      end
      CORE_RUN: begin
        // A stall cycle while the queue is full also shows both readies at 0, so a clear is
        // taken to have started only when fetch_ready stays 0 in the next cycle too.
        if (clear_pending && !fr && !ur && !clear_maybe) begin
          clear_maybe = 1;
          return;
        end
        if (clear_maybe) begin
          clear_maybe = 0;
          if (fr || ur) begin
            // the cycle before was a stall
            stall_count++;
            if (!fetch_ready_before)
              fail("fetch_ready 0 for two cycles in a row outside a clear");
          end
        end
        if (clear_pending && !fr && !ur) begin
          core_state = CORE_CLEARING;
          clear_start_cycle = c - 1;
          core_change_time = $realtime;
          clear_pending = 0;
          clear_answered = 0;
          clears_seen++;
`ifdef BTB_WHITEBOX
          whitebox_clear_seen();
`endif
          model.clear();
          new_epoch();
          base_valid = 0;
          return;
        end
        if (clear_answered && c > clear_answered_cycle + 64) begin
          fail("no clear followed the answered CONTROL.CLEAR write");
          clear_answered = 0;
          clear_pending = 0;
        end
        if (!fr && (!clear_pending || ur)) begin
          // a stall: one cycle, after lookups held one bank, with an update waiting for it
          if (!fetch_ready_last)
            fail("fetch_ready 0 for two cycles in a row outside a clear");
          best = 0;
          busiest = -1;
          for (int bank = 0; bank < 8; bank++) begin
            count = 0;
            for (int k = 1; k <= 20; k++)
              if (lookup_bank_history[(c - k + 64) % 32] == bank)
                count++;
            if (count > best) begin
              best = count;
              busiest = bank;
            end
          end
          bank_pending = 0;
          foreach (unapplied[i])
            if (unapplied[i].bank == busiest)
              bank_pending = 1;
          if (best < 15 || !bank_pending)
            fail($sformatf("fetch_ready 0 with %0d of the last 20 lookups on bank %0d and %0s update waiting for it",
                           best, busiest, bank_pending ? "an" : "no"));
          stall_count++;
        end
        if (!ur && !clear_pending) begin
          upd_full_cycles++;
          if (seq_counter - floor_seq < QUEUE_DEPTH)
            fail($sformatf("upd_ready 0 with at most %0d updates queued", seq_counter - floor_seq));
        end
      end
    endcase
  endtask

  always @(negedge clk)
    core_cycle();

  // core reset edges

  always @(negedge rst_n) begin
    core_reset_low = 1;
    core_fall_cycle = cycle;
    core_state = CORE_RESET;
    core_change_time = $realtime;
    clear_pending = 0;
    clear_maybe = 0;
    clear_answered = 0;
    resets_seen++;
    // lookups accepted from this cycle on are discarded, and none answered after
    // the second edge from now may appear
    for (int i = pending_lookups.size() - 1; i >= 0; i--) begin
      if (pending_lookups[i].accept >= core_fall_cycle || pending_lookups[i].accept + 5 >= core_fall_cycle + 3)
        pending_lookups.delete(i);
      else if (pending_lookups[i].accept + 5 == core_fall_cycle + 2)
        pending_lookups[i].optional = 1;
    end
    if (model != null)
      model.reset();
`ifdef BTB_WHITEBOX
    whitebox_reset_seen();
`endif
    new_epoch();
    applied_base = 0;
    base_valid = 1;
    accepted_since_reset = 0;
    accepted_updates.delete();
    stall_count = 0;
    fetch_held = 0;
    upd_held = 0;
  end

  always @(posedge rst_n) begin
    core_reset_low = 0;
    core_rise_cycle = cycle;
  end

  // ring side

  bit      ring_reset_low = 1;
  int      ring_fall_cycle = 0;
  int      ring_rise_cycle = -1;
  bit      ring_noise = 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  typedef struct {
    int          due;
    logic [47:0] data;
    bit          optional;
  } forward_t;

  forward_t    forwards[$];
  logic [47:0] ring_tx[$];
  int unsigned forwards_checked = 0;

  bit          req_active = 0;
  bit          req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_data;
  realtime     req_send_time;
  int          req_send_cycle;
  bit          req_forgettable = 0;
  bit          req_maybe = 0;
  bit          resp_seen = 0;
  bit          resp_error;
  logic [31:0] resp_data;
  realtime     resp_time;
  bit          req_forgotten = 0;
  int unsigned second_requests = 0;
  int unsigned requests_sent = 0;
  int unsigned responses_seen = 0;

  function bit for_this_node(logic [47:0] packet);
    return packet[47] == 1'b0 && packet[46:41] == NODE;
  endfunction

  task automatic ring_step();
    int q;
    bit judge;
    bit consumed;
    forward_t f;
    logic [47:0] packet;
    q = ring_cycle;
    judge = (q >= 3);
    consumed = 0;

    if ($realtime >= trace_from_ns && $realtime <= trace_to_ns)
      $display("ring trace %0.1f ns cycle %0d: rst %b in %b %h out %b %h", $realtime, q, ring_rst_n, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data);
    if (judge && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid unknown");

    // ring reset window
    if (ring_reset_low && q >= ring_fall_cycle + 3 && req_active && !resp_seen && req_forgettable) begin
      req_active = 0;
      req_forgotten = 1;
    end
    if (judge && (ring_reset_low ? q >= ring_fall_cycle + 3 : q <= ring_rise_cycle + 1) && ring_out_valid === 1'b1)
      fail($sformatf("ring_out_valid during the ring reset (packet %h)", ring_out_data));

    // forwarded packets
    while (forwards.size() > 0 && forwards[0].due < q) begin
      f = forwards.pop_front();
      if (!f.optional)
        fail($sformatf("ring packet %h was not passed on in ring cycle %0d", f.data, f.due));
    end
    if (forwards.size() > 0 && forwards[0].due == q) begin
      f = forwards.pop_front();
      if (ring_out_valid === 1'b1 && ring_out_data === f.data) begin
        consumed = 1;
        forwards_checked++;
      end else if (!f.optional) begin
        fail($sformatf("ring packet %h not passed on one cycle after it arrived (out valid %b data %h)",
                       f.data, ring_out_valid, ring_out_data));
        consumed = 1;
      end
    end

    // responses
    if (judge && !consumed && ring_out_valid === 1'b1) begin
      packet = ring_out_data;
      if (!req_active || resp_seen) begin
        fail($sformatf("unexpected ring packet %h", packet));
      end else begin
        if (packet[47] !== 1'b1 || packet[46:41] !== NODE)
          fail($sformatf("response %h does not carry the response bit and node %0d", packet, NODE));
        if (packet[39:32] !== req_addr)
          fail($sformatf("response %h to the request at address %h carries another address", packet, req_addr));
        if ((packet[40] || req_write) && packet[31:0] !== 32'd0)
          fail($sformatf("response %h to a write or with an error carries data", packet));
        resp_seen = 1;
        resp_error = packet[40];
        resp_data = packet[31:0];
        resp_time = $realtime;
        responses_seen++;
        if (req_write && req_addr == 8'h01 && req_data[0]) begin
          if (resp_error) begin
            clear_pending = 0;
          end else if (clear_pending) begin
            clear_answered = 1;
            clear_answered_cycle = cycle;
          end
        end
      end
    end

    // next packet in
    if (ring_tx.size() > 0) begin
      packet = ring_tx.pop_front();
      ring_in_valid = 1;
      ring_in_data = packet;
      if (for_this_node(packet)) begin
        if (req_active && !resp_seen) begin
          second_requests++;
        end else begin
          req_active = 1;
          requests_sent++;
          req_write = packet[40];
          req_addr = packet[39:32];
          req_data = packet[31:0];
          req_send_time = $realtime;
          req_send_cycle = q;
          req_forgettable = ring_reset_low;
          req_maybe = !ring_reset_low && q <= ring_rise_cycle + 1;
          resp_seen = 0;
          req_forgotten = 0;
          if (req_write && req_addr == 8'h01 && req_data[0]) begin
            clear_pending = 1;
            clear_pending_time = $realtime;
          end
        end
      end else begin
        f.due = q + 1;
        f.data = packet;
        f.optional = ring_reset_low || q <= ring_rise_cycle + 1;
        forwards.push_back(f);
      end
    end else begin
      ring_in_valid = 0;
      ring_in_data = ring_noise ? rnd() : '0;
    end
  endtask

  always @(negedge ring_clk)
    ring_step();

  always @(negedge ring_rst_n) begin
    ring_reset_low = 1;
    ring_fall_cycle = ring_cycle;
    for (int i = 0; i < forwards.size(); i++)
      if (forwards[i].due >= ring_fall_cycle)
        forwards[i].optional = 1;
    if (req_active && !resp_seen)
      req_forgettable = 1;
  end

  always @(posedge ring_rst_n) begin
    ring_reset_low = 0;
    ring_rise_cycle = ring_cycle;
  end

  // ring requests

  bit ring_lock = 0;
  bit ring_wanted = 0;

  typedef struct {
    bit          got;
    bit          error;
    logic [31:0] data;
    bit          forgotten;
    bit          run_window;
    bit          busy_window;
  } ring_result_t;

  function logic [47:0] request_packet(bit write, logic [7:0] address, logic [31:0] data);
    return {1'b0, NODE, write, address, write ? data : 32'd0};
  endfunction

  task automatic ring_tick();
    @(negedge ring_clk);
    #0.1;
  endtask

  task automatic ring_acquire();
    ring_wanted = 1;
    while (ring_lock)
      ring_tick();
    ring_lock = 1;
    ring_wanted = 0;
  endtask

  task automatic ring_release();
    ring_lock = 0;
  endtask

  // the node's copy of the core state lags by a few ring cycles
  localparam realtime STATE_MARGIN = 40.0;

  task automatic ring_transfer(bit write, logic [7:0] address, logic [31:0] data, output ring_result_t r,
                               input int timeout_cycles = 100);
    realtime sent;
    int unsigned sent_before;
    core_state_t state_at_send;
    realtime change_at_send;
    r = '{default: 0};
    while (req_active && !resp_seen)
      ring_tick();
    req_active = 0;
    sent_before = requests_sent;
    ring_tx.push_back(request_packet(write, address, data));
    ring_tick();
    while (requests_sent == sent_before)
      ring_tick();
    sent = req_send_time;
    state_at_send = core_state;
    change_at_send = core_change_time;
    for (int i = 0; i < timeout_cycles; i++) begin
      if (resp_seen || req_forgotten)
        break;
      ring_tick();
    end
    if (!resp_seen && !req_forgotten && req_maybe)
      req_forgotten = 1;
    r.got = resp_seen;
    r.error = resp_error;
    r.data = resp_data;
    r.forgotten = req_forgotten;
    r.run_window = state_at_send == CORE_RUN && core_state == CORE_RUN && core_change_time == change_at_send &&
                   change_at_send < sent - STATE_MARGIN && !clear_pending && !core_reset_low;
    r.busy_window = state_at_send != CORE_RUN && core_state != CORE_RUN && core_change_time == change_at_send &&
                    change_at_send < sent - STATE_MARGIN;
    if (!resp_seen && !req_forgotten)
      fail($sformatf("no response to the ring %s of address %h", write ? "write" : "read", address));
    req_active = 0;
  endtask

  task automatic ring_op(bit write, logic [7:0] address, logic [31:0] data, output ring_result_t r);
    ring_acquire();
    ring_transfer(write, address, data, r);
    ring_release();
  endtask

  // a register read that must succeed
  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    ring_result_t r;
    ring_op(0, address, 0, r);
    value = r.data;
    checks++;
    if (!r.got || r.error)
      fail($sformatf("read of register %h answered with %s", address, r.got ? "an error" : "nothing"));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    ring_result_t r;
    ring_op(1, address, value, r);
    checks++;
    if (!r.got || r.error)
      fail($sformatf("write of register %h answered with %s", address, r.got ? "an error" : "nothing"));
  endtask

  task automatic expect_error(bit write, logic [7:0] address, logic [31:0] data, string why);
    ring_result_t r;
    ring_op(write, address, data, r);
    checks++;
    if (!r.got || !r.error)
      fail($sformatf("%s at address %h answered with %s", why, address, r.got ? "success" : "nothing"));
  endtask

  // background read of UPDATES_APPLIED to learn which updates are in the array

  bit poll_enable = 0;
  int unsigned polls = 0;

  function void learn_applied(logic [15:0] value);
    int unsigned processed;
    if (value == 16'hFFFF || value < applied_base)
      return;
    processed = value - applied_base;
    if (processed > seq_counter - epoch_seq) begin
      fail($sformatf("UPDATES_APPLIED %0d exceeds the %0d updates accepted", value, applied_base + seq_counter - epoch_seq));
      return;
    end
    raise_floor(epoch_seq + processed);
  endfunction

  initial begin
    ring_result_t r;
    int unsigned e;
    forever begin
      if (poll_enable && base_valid && !ring_lock && !ring_wanted && core_state == CORE_RUN && !core_reset_low) begin
        ring_lock = 1;
        e = epoch;
        ring_transfer(0, 8'h08, 0, r);
        ring_lock = 0;
        polls++;
        if (r.got && !r.error && e == epoch && base_valid)
          learn_applied(r.data[15:0]);
        else if (r.got && r.error && r.run_window)
          fail("UPDATES_APPLIED read answered with an error while the core runs");
      end
      ring_tick();
    end
  end

  // waiting helpers

  task automatic clocks(int n);
    repeat (n) @(negedge clk);
    #0.01;
  endtask

  task automatic ring_clocks(int n);
    repeat (n) @(negedge ring_clk);
    #0.1;
  endtask

  task automatic wait_running(int limit = 2000);
    for (int i = 0; i < limit; i++) begin
      if (core_state == CORE_RUN && !core_reset_low) begin
        // the ring node learns of the end of a clear a few ring cycles later
        ring_clocks(5);
        return;
      end
      clocks(1);
    end
    fail("core did not leave reset or clear");
  endtask

  task automatic drain_fetch(int limit = 200000);
    for (int i = 0; i < limit; i++) begin
      if (fetch_q.size() == 0 && !fetch_held)
        break;
      clocks(1);
    end
    if (fetch_q.size() != 0 || fetch_held)
      fail("lookups were not accepted in time");
    clocks(8);
  endtask

  task automatic drain_updates(int limit = 400000);
    for (int i = 0; i < limit; i++) begin
      if (upd_q.size() == 0 && !upd_held)
        break;
      clocks(1);
    end
    if (upd_q.size() != 0 || upd_held)
      fail("updates were not accepted in time");
  endtask

  task automatic wait_idle(int limit_reads = 400);
    logic [31:0] status;
    int unsigned seq_at_send;
    for (int i = 0; i < limit_reads; i++) begin
      seq_at_send = seq_counter;
      reg_read(8'h02, status);
      if (status[0]) begin
        raise_floor(seq_at_send);
        return;
      end
    end
    fail("STATUS.IDLE never read 1");
  endtask

  // after a clear the count of applied updates restarts from what is read at idle
  task automatic resync_base();
    logic [31:0] value;
    upd_mode_t saved;
    saved = upd_mode;
    upd_mode = UPD_NONE;
    clocks(2);
    reg_read(8'h08, value);
    applied_base = value[15:0];
    base_valid = 1;
    upd_mode = saved;
  endtask

  // register checks against the model at idle

  task automatic check_counters(bit exact_drops = 1, int reclaim_entry = -1);
    logic [31:0] value;
    logic [31:0] applied;
    logic [31:0] discarded;

    reg_read(8'h02, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[20:16] !== 5'd0 || value[7:2] !== 0 || value[15] !== 0 || value[31:21] !== 0)
      fail($sformatf("STATUS %h at idle", value));
    if (reclaim_entry >= 0 && value[14:8] != reclaim_entry[6:0])
      fail($sformatf("STATUS.RECLAIM_ENTRY %0d, expected %0d", value[14:8], reclaim_entry));

    reg_read(8'h03, value);
    if (value !== model.valid_entries)
      fail($sformatf("VALID_ENTRIES %0d, model %0d", value, model.valid_entries));

    reg_read(8'h08, applied);
    reg_read(8'h06, discarded);
    if (applied[31:16] !== 0 || discarded[31:16] !== 0)
      fail("counter reserved bits set");
    // counters saturate at 65,535, so the sum is exact only while neither has
    if (applied[15:0] != 16'hFFFF && discarded[15:0] != 16'hFFFF) begin
      if (applied[15:0] + discarded[15:0] != accepted_since_reset)
        fail($sformatf("UPDATES_APPLIED %0d + UPDATES_DISCARDED %0d differ from the %0d accepted",
                       applied, discarded, accepted_since_reset));
    end else if (applied[15:0] + discarded[15:0] > accepted_since_reset) begin
      fail($sformatf("UPDATES_APPLIED %0d + UPDATES_DISCARDED %0d exceed the %0d accepted",
                     applied, discarded, accepted_since_reset));
    end
    if (clears_seen == 0 && discarded != 0)
      fail($sformatf("UPDATES_DISCARDED %0d with no clear", discarded));

    reg_read(8'h04, value);
    if (exact_drops && value !== saturated(model.dropped))
      fail($sformatf("UPDATES_DROPPED %0d, model %0d", value, model.dropped));
    reg_read(8'h05, value);
    if (exact_drops && value !== saturated(model.invalidated))
      fail($sformatf("UPDATES_INVALIDATED %0d, model %0d", value, model.invalidated));
    reg_read(8'h07, value);
    if (exact_drops && value !== saturated(model.reclaims))
      fail($sformatf("RECLAIMS %0d, model %0d", value, model.reclaims));
    reg_read(8'h09, value);
    if (value !== saturated(stall_count))
      fail($sformatf("LOOKUP_STALLS %0d, %0d stall cycles seen", value, stall_count));
  endtask

  function logic [31:0] saturated(int unsigned events);
    return (events > 65535) ? 32'd65535 : 32'(events);
  endfunction

  // region counts as a multiset of values, since entry numbers are not visible at the ports
  task automatic read_regions(ref int unsigned counts[logic [33:0]], ref int unsigned total);
    logic [31:0] state;
    logic [31:0] low;
    logic [33:0] value;
    counts.delete();
    total = 0;
    for (int i = 0; i < region_entries; i++) begin
      reg_read(8'h90 + i[7:0], state);
      if (state[30:18] !== 0 || state[15] !== 0)
        fail($sformatf("REGION_STATE[%0d] %h has reserved bits set", i, state));
      if (state[31])
        fail($sformatf("REGION_STATE[%0d] %h marked as reclaimed at idle", i, state));
      if (state[14:0] != 0) begin
        reg_read(8'h40 + i[7:0], low);
        value = {state[17:16], low};
        total += state[14:0];
        if (counts.exists(value))
          counts[value] += state[14:0];
        else
          counts[value] = state[14:0];
      end
    end
  endtask

  task automatic check_regions();
    int unsigned counts[logic [33:0]];
    int unsigned expected[logic [33:0]];
    int unsigned total;
    read_regions(counts, total);
    model.region_multiset(expected);
    if (total != model.valid_entries)
      fail($sformatf("region counts add up to %0d, model has %0d valid ways", total, model.valid_entries));
    foreach (expected[v])
      if (!counts.exists(v) || counts[v] != expected[v])
        fail($sformatf("region %h: count %0d, model %0d", v, counts.exists(v) ? counts[v] : 0, expected[v]));
    foreach (counts[v])
      if (!expected.exists(v))
        fail($sformatf("region %h: count %0d, model has none", v, counts[v]));
    checks++;
  endtask

  task automatic quiesce();
    upd_mode_t saved_upd;
    saved_upd = upd_mode;
    upd_mode = UPD_NONE;
    drain_updates();
    upd_mode = saved_upd;
  endtask

  task automatic check_state(bit regions, bit exact_drops = 1, int reclaim_entry = -1);
    upd_mode_t saved_upd;
    fetch_mode_t saved_fetch;
    saved_upd = upd_mode;
    saved_fetch = fetch_mode;
    upd_mode = UPD_NONE;
    drain_updates();
    fetch_mode = FETCH_NONE;
    fetch_held = 0;
    clocks(10);
    wait_idle();
    check_counters(exact_drops, reclaim_entry);
    if (regions)
      check_regions();
    upd_mode = saved_upd;
    fetch_mode = saved_fetch;
  endtask

  // start-up

  task automatic read_id();
    logic [31:0] id;
    reg_read(8'h00, id);
    if (id[31:24] !== 8'h4A || id[15:8] !== 8'd8 || id[7:0] !== 8'd11 || id[23:16] < 48 || id[23:16] > 80)
      fail($sformatf("ID %h", id));
    else
      region_entries = id[23:16];
    tag_bits = (region_entries > 64) ? 8 : 9;
  endtask

  task automatic start_up(int core_cycles = 6, int ring_cycles = 6);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1;
      end
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        #(2.7);
        ring_rst_n = 1;
      end
    join
    wait_running();
    ring_clocks(4);
    read_id();
    model = new(region_entries);
    model.reset();
  endtask

  // install a list of branches and wait for the array to take them
  task automatic install(branch_t list[$]);
    foreach (list[i])
      upd_q.push_back(list[i]);
    upd_mode = UPD_QUEUE;
    drain_updates();
  endtask

  task automatic look_up(logic [47:0] list[$]);
    foreach (list[i])
      fetch_q.push_back(list[i]);
    fetch_mode = FETCH_QUEUE;
    drain_fetch();
  endtask

  task automatic install_one(branch_t b);
    upd_q.push_back(b);
    upd_mode = UPD_QUEUE;
    drain_updates();
  endtask

  function branch_t branch(logic [47:0] pc, logic [47:0] target, bit taken);
    branch_t b;
    b.pc = pc;
    b.target = target;
    b.taken = taken;
    return b;
  endfunction

  function void make_region_pool(int n);
    region_pool.delete();
    for (int i = 0; i < n; i++)
      region_pool.push_back(rnd());
  endfunction

  // a lookup whose answer must be exact, so the bench's view of the array is known
  task automatic strict_lookup(logic [47:0] address, string why);
    lookup_rec rec;
    fetch_q.push_back(address);
    fetch_mode = FETCH_QUEUE;
    while (fetch_q.size() > 0 || fetch_held)
      clocks(1);
    rec = pending_lookups[pending_lookups.size() - 1];
    if (rec.answers.size() != 1)
      fail($sformatf("bench: %s has %0d possible answers", why, rec.answers.size()));
    clocks(7);
  endtask

  // runs

  // first-taken pick over full sets of one tag, slots in random order, with each ordered
  // pair of ways found next to each other in slot order in some set of every bank
  task automatic first_taken_orders();
    branch_t list[$];
    logic [47:0] addresses[$];
    int sets[$];
    bit next_to[8][8];
    int slots[16];
    int by_slot[16];
    int ways_in_order[$];
    int pairs;
    int row;
    int set;
    int pick;
    int swap;
    int tag;

    tag = 300;
    for (int bank = 0; bank < 8; bank++) begin
      foreach (next_to[a, b])
        next_to[a][b] = 0;
      pairs = 0;

      // rows from 160 up are left empty by the rest of the run
      for (row = 160; row < 256 && pairs < 56; row++) begin
        set = row * 8 + bank;
        foreach (slots[i])
          slots[i] = i;
        for (int i = 15; i > 0; i--) begin
          pick = urange(i + 1);
          swap = slots[i];
          slots[i] = slots[pick];
          slots[pick] = swap;
        end

        foreach (by_slot[i])
          by_slot[i] = -1;
        for (int w = 0; w < 8; w++) begin
          by_slot[slots[w]] = w;
          list.push_back(branch(make_pc(set, tag, slots[w]), make_target(region_pool[urange(6)]), 1));
        end
        ways_in_order = by_slot.find(x) with (x >= 0);
        for (int i = 0; i < 7; i++)
          if (!next_to[ways_in_order[i]][ways_in_order[i + 1]]) begin
            next_to[ways_in_order[i]][ways_in_order[i + 1]] = 1;
            pairs++;
          end
        sets.push_back(set);
      end
      if (pairs < 56)
        fail($sformatf("bench: only %0d of 56 ordered way pairs placed in bank %0d", pairs, bank));
    end

    // ways are taken in order in an empty set, so way w holds the w-th branch of its set
    install(list);
    wait_idle();

    foreach (sets[i])
      for (int offset = 0; offset < 16; offset++)
        addresses.push_back(make_pc(sets[i], tag, offset));
    look_up(addresses);
    $display("latency: first-taken pick checked on %0d full sets", sets.size());
  endtask

  task automatic run_latency();
    branch_t list[$];
    logic [47:0] addresses[$];
    logic [47:0] pc;
    logic [33:0] region;
    int tag;
    int set;
    int unsigned earlier;

    start_up();
    make_region_pool(6);
    region = region_pool[0];

    // the first taken branch in a block: slots 3, 7 and 12 of one tag, slot 5 of another
    tag = 37;
    set = 300;
    list.push_back(branch(make_pc(set, tag, 12), make_target(region_pool[1]), 1));
    list.push_back(branch(make_pc(set, tag, 3), make_target(region_pool[0]), 1));
    list.push_back(branch(make_pc(set, tag, 7), make_target(region_pool[2]), 1));
    list.push_back(branch(make_pc(set, tag + 1, 5), make_target(region_pool[0]), 1));
    list.push_back(branch(make_pc(set + 1, tag, 15), make_target(region_pool[3]), 1));
    list.push_back(branch(make_pc(set + 1, tag, 0), make_target(region_pool[4]), 1));
    for (int w = 0; w < 8; w++)
      list.push_back(branch(make_pc(1000, 100 + w, w * 2), make_target(region_pool[w % 6]), 1));
    install(list);
    wait_idle();

    // back-to-back lookups at every offset, with no update in flight
    for (int offset = 0; offset < 16; offset++) begin
      addresses.push_back(make_pc(set, tag, offset));
      addresses.push_back(make_pc(set, tag + 1, offset));
      addresses.push_back(make_pc(set, tag + 2, offset));
      addresses.push_back(make_pc(set + 1, tag, offset));
      addresses.push_back(make_pc(1000, 100 + offset % 8, offset));
    end
    for (int i = 0; i < 200; i++)
      addresses.push_back(make_pc(urange(2048), urange(512), urange(16)));
    look_up(addresses);
    addresses.delete();

    // an update is not seen by a lookup accepted within two cycles of it
    set = 1201;
    pc = make_pc(set, 9, 4);
    upd_q.push_back(branch(pc, make_target(region_pool[5]), 1));
    upd_mode = UPD_QUEUE;
    for (int i = 0; i < 14; i++)
      fetch_q.push_back(make_pc(set, 9, 0));
    fetch_mode = FETCH_QUEUE;
    drain_fetch();
    wait_idle();

    // with an empty queue and its bank left alone, an update is seen within 12 cycles
    for (int trial = 0; trial < 8; trial++) begin
      set = 40 + trial * 8 + trial;
      pc = make_pc(set, 200 + trial, trial);
      earlier = hits_matched;
      upd_q.push_back(branch(pc, make_target(region_pool[trial % 6]), 1));
      while (upd_q.size() > 0 || upd_held)
        clocks(1);
      for (int i = 0; i < 11; i++)
        fetch_q.push_back(make_pc(set ^ 1, 5, 0));
      fetch_mode = FETCH_QUEUE;
      while (fetch_q.size() > 0 || fetch_held)
        clocks(1);
      strict_lookup(pc, "a lookup 12 cycles after an update");
      if (hits_matched != earlier + 1)
        fail("the update was not seen 12 cycles after it was accepted");

      // not-taken invalidation, then a lookup
      upd_q.push_back(branch(pc, make_target(region_pool[0]), 0));
      while (upd_q.size() > 0 || upd_held)
        clocks(1);
      for (int i = 0; i < 11; i++)
        fetch_q.push_back(make_pc(set ^ 2, 5, 0));
      while (fetch_q.size() > 0 || fetch_held)
        clocks(1);
      strict_lookup(pc, "a lookup after a not-taken invalidation");
      if (hits_matched != earlier + 1)
        fail("the invalidated branch still hits");
      wait_idle();
    end

    first_taken_orders();
    check_state(1);
    $display("latency: %0d lookups, %0d predictions, %0d hits, latency %0d cycles", lookups_accepted,
             predictions_seen, hits_matched, max_latency);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
  endtask

  task automatic run_capacity();
    branch_t list[$];
    logic [47:0] addresses[$];
    branch_t first[$];
    int slot;
    int extra_sets[$];
    int set;

    start_up();
    make_region_pool(4);

    // eight distinct branches to every set, banks interleaved
    for (int s = 0; s < 2048; s++) begin
      for (int w = 0; w < 8; w++) begin
        slot = urange(16);
        list.push_back(branch(make_pc(s, 0, slot), make_target(region_pool[urange(4)]), 1));
      end
    end
    // spread the eight tags of a set apart
    foreach (list[i])
      if (tag_bits == 9)
        list[i].pc[25:17] = 9'((i % 8) * 61 + (i / 8) % 50);
      else
        list[i].pc[24:17] = 8'((i % 8) * 31 + (i / 8) % 30);
    for (int i = 0; i < list.size(); i++)
      upd_q.push_back(list[i]);
    upd_mode = UPD_QUEUE;
    poll_enable = 1;
    drain_updates();
    poll_enable = 0;
    wait_idle();

    for (int i = 0; i < list.size(); i++)
      addresses.push_back(list[i].pc);
    hits_matched = 0;
    expected_hits_matched = 0;
    look_up(addresses);
    clocks(10);
    if (model.valid_entries != 16384)
      fail($sformatf("bench: model holds %0d branches after the fill", model.valid_entries));
    $display("FIGURE capacity_entries %0d", expected_hits_matched);
    check_state(1);

    // replacement: more branches into full sets evict the tree's victim
    first = list;
    list.delete();
    for (int k = 0; k < 96; k++) begin
      set = urange(2048);
      extra_sets.push_back(set);
      for (int n = 0; n < 1 + k % 4; n++)
        list.push_back(branch(make_pc(set, 250 + n, urange(16)), make_target(region_pool[urange(4)]), 1));
      if (k % 3 == 0)
        list.push_back(branch(make_pc(set, 250, urange(16)), make_target(region_pool[urange(4)]), 1));
    end
    install(list);
    wait_idle();
    addresses.delete();
    foreach (extra_sets[k])
      for (int w = 0; w < 8; w++)
        addresses.push_back(first[extra_sets[k] * 8 + w].pc);
    foreach (list[i])
      addresses.push_back(list[i].pc);
    look_up(addresses);
    check_state(1);
    $display("capacity: %0d lookups after the replacement checks, %0d hits", lookups_accepted, hits_matched);
  endtask

  task automatic run_workload();
    int unsigned start_lookups;
    int start_cycle;
    int unsigned accepted;

    start_up();
    make_region_pool(16);
    code_base = {rnd()} & ~48'h1FFFF;
    stream_pc = code_base;

    // warm the table, then a fetch stream with an update in one cycle of eight
    upd_mode = UPD_RANDOM;
    upd_interval = 8;
    fetch_mode = FETCH_STREAM;
    fetch_percent = 100;
    poll_enable = 1;
    clocks(2000);
    start_lookups = lookups_accepted;
    start_cycle = cycle;
    clocks(20000);
    accepted = lookups_accepted - start_lookups;
    $display("workload: %0d lookups accepted in %0d cycles, %0d stalls, %0d updates", accepted, cycle - start_cycle,
             stall_count, seq_counter);
    $display("FIGURE lookups_per_kcycle %0d", accepted * 1000 / 20000);
    $display("FIGURE cycles %0d", 20000);
    poll_enable = 0;
    check_state(1);
  endtask

  task automatic backpressure();
    int unsigned earlier;
    int unsigned accepted;
    int held;
    int unsigned ready_ones;
    logic [31:0] status;
    int set;

    // lookups on one bank hold the updates to it, so the queue fills
    hammer_bank = 3;
    fetch_mode = FETCH_HAMMER;
    fetch_percent = 100;
    upd_mode = UPD_NONE;
    clocks(30);
    earlier = seq_counter;
    for (int i = 0; i < 40; i++) begin
      set = (urange(256) << 3) | hammer_bank;
      upd_q.push_back(branch(make_pc(set, hot_tags[i % hot_tags.size()], urange(16)),
                             make_target(region_pool[urange(region_pool.size())]), 1));
    end
    upd_mode = UPD_QUEUE;
    held = 0;
    for (int i = 0; i < 400; i++) begin
      clocks(1);
      if (upd_ready === 1'b0 && upd_valid === 1'b1)
        held++;
      if (upd_ready === 1'b0 && held == 1) begin
        accepted = seq_counter - earlier;
        if (accepted < QUEUE_DEPTH || accepted > QUEUE_DEPTH + 2)
          fail($sformatf("upd_ready fell after %0d updates were accepted", accepted));
      end
    end
    if (held == 0)
      fail("upd_ready never fell with the queue held by lookups");
    ready_ones = upd_ready_cycles;
    reg_read(8'h02, status);
    if (status[20:16] > QUEUE_DEPTH || status[0])
      fail($sformatf("STATUS %h with the queue held", status));
    if (upd_ready_cycles == ready_ones && status[20:16] != QUEUE_DEPTH)
      fail($sformatf("STATUS.QUEUED %0d while upd_ready stayed 0", status[20:16]));
    fetch_mode = FETCH_NONE;
    drain_updates();
    $display("backpressure: upd_ready held 0 for %0d offered cycles", held);
  endtask

  task automatic run_random(int cycles);
    logic [47:0] pc;
    int set;

    start_up();
    make_region_pool(24);
    for (int i = 0; i < 12; i++)
      hot_sets.push_back(((urange(256)) << 3) | (1 + i % 3));
    for (int i = 0; i < 3; i++)
      hot_tags.push_back(urange(1 << tag_bits));

    // not-taken invalidation followed by a lookup
    set = hot_sets[0];
    pc = make_pc(set, hot_tags[0], 6);
    install_one(branch(pc, make_target(region_pool[0]), 1));
    wait_idle();
    strict_lookup(pc, "a lookup of an installed branch");
    install_one(branch(pc, make_target(region_pool[0]), 0));
    wait_idle();
    strict_lookup(pc, "a lookup after a not-taken invalidation");
    strict_lookup({pc[47:6], 4'd0, 2'd0}, "a lookup after a not-taken invalidation");

    // same-set traffic: lookups and updates meet on a few sets
    fickle_valid = 1;
    fetch_mode = FETCH_HOT;
    fetch_percent = 80;
    upd_mode = UPD_RANDOM;
    upd_percent = 45;
    poll_enable = 1;
    clocks(cycles / 2);
    upd_percent = 90;
    fetch_percent = 50;
    clocks(cycles / 2);
    fickle_valid = 0;
    check_state(1);

    backpressure();
    poll_enable = 0;
    check_state(1);
    $display("random: %0d lookups, %0d updates, %0d hits, %0d stalls, %0d queue-full cycles", lookups_accepted,
             seq_counter, hits_matched, stall_count, upd_full_cycles);
  endtask

  task automatic run_hammer();
    logic [31:0] value;
    int unsigned target_count;
    start_up();
    make_region_pool(8);
    for (int i = 0; i < 4; i++)
      hot_tags.push_back(urange(1 << tag_bits));
    hammer_bank = 5;

    // lookups alone never stall
    fetch_mode = FETCH_HAMMER;
    clocks(200);
    if (stall_count != 0)
      fail("stall with no update waiting");

    // updates to the hammered bank
    upd_mode = UPD_RANDOM;
    upd_interval = 6;
    poll_enable = 1;
    clocks(3000);
    upd_mode = UPD_NONE;
    drain_updates();
    target_count = seq_counter;

    // every update completes while the lookups go on
    for (int i = 0; i < 60 && floor_seq < target_count; i++)
      clocks(100);
    if (floor_seq < target_count)
      fail($sformatf("only %0d of %0d updates completed under the lookup stream", floor_seq, target_count));
    poll_enable = 0;
    if (stall_count == 0)
      fail("lookups were never held off");
    fetch_mode = FETCH_NONE;
    check_state(1);
    $display("hammer: %0d lookups on bank %0d, %0d updates, %0d stall cycles", lookups_accepted, hammer_bank,
             seq_counter, stall_count);
  endtask

  // lookups of every branch sent, to judge an array whose reclaim walk timing is not known
  task automatic end_state_audit(branch_t sent[$]);
    branch_t last[logic [47:0]];
    logic [47:0] key;
    logic [47:0] addresses[$];
    int unsigned counts[logic [33:0]];
    int unsigned expected[logic [33:0]];
    int unsigned total;
    int unsigned present;
    logic [31:0] valid_entries;
    logic [47:0] probe;
    lookup_rec rec;
    int index;

    foreach (sent[i]) begin
      key = {sent[i].pc[16:2], 2'b00};
      key[47:17] = tag_of(sent[i].pc);
      last[key] = sent[i];
    end

    lenient_lookups = 1;
    present = 0;
    foreach (last[k]) begin
      probe = last[k].pc;
      fetch_q.push_back(probe);
      fetch_mode = FETCH_QUEUE;
      while (fetch_q.size() > 0 || fetch_held)
        clocks(1);
      clocks(6);
      // the prediction of this lookup was the last one checked
      if (last_pred_hit && last_pred_position == probe[5:2]) begin
        if (!last[k].taken)
          fail($sformatf("branch %h hits after a not-taken update", probe));
        else if (last_pred_target != {last[k].target[47:2], 2'b00})
          fail($sformatf("branch %h predicts %h, last taken target %h", probe, last_pred_target, last[k].target));
        else begin
          present++;
          if (expected.exists(last[k].target[47:14]))
            expected[last[k].target[47:14]]++;
          else
            expected[last[k].target[47:14]] = 1;
        end
      end
    end
    lenient_lookups = 0;

    reg_read(8'h03, valid_entries);
    if (valid_entries != present)
      fail($sformatf("VALID_ENTRIES %0d, %0d branches still hit", valid_entries, present));
    read_regions(counts, total);
    foreach (expected[v])
      if (!counts.exists(v) || counts[v] != expected[v])
        fail($sformatf("region %h: count %0d, %0d branches hit", v, counts.exists(v) ? counts[v] : 0, expected[v]));
    foreach (counts[v])
      if (!expected.exists(v))
        fail($sformatf("region %h: count %0d, no branch of it hits", v, counts[v]));
    $display("reclaim: %0d branches hit at the end, VALID_ENTRIES %0d", present, valid_entries);
  endtask

  task automatic run_reclaim();
    branch_t list[$];
    branch_t sent[$];
    logic [33:0] values[$];
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] pc;
    logic [47:0] lone;
    branch_t late;
    branch_t in_reclaimed;
    branch_t retarget;
    bit seen_running;
    bit reclaim_seen;
    logic [31:0] reclaims_before;
    int unsigned dropped_before;

    start_up();
    timed_floor_enable = 0;
`ifdef BTB_WHITEBOX
    // the bench ends reclaims in the model at times of its own, so the model's outcome of a branch
    // may differ from the design's here; the bank and row of each branch are still checked
    wb_exact_updates = 0;
`endif
    for (int i = 0; i < region_entries + 40; i++)
      values.push_back(rnd());

    // entry 0 holds a region used across every bank and row, the rest one branch each
    for (int row = 0; row < 256; row += 5)
      list.push_back(branch(make_pc(row * 8 + row % 8, 11, urange(16)), make_target(values[0]), 1));
    list.push_back(branch(make_pc(2047, 11, 3), make_target(values[0]), 1));
    for (int i = 1; i < region_entries; i++)
      list.push_back(branch(make_pc(i * 7 + 3, 12, i % 16), make_target(values[i]), 1));
    lone = list[list.size() - 1].pc;
    install(list);
    sent = list;
    check_state(1);

    // a region more: dropped, and entry 0 is reclaimed
    late = branch(make_pc(1500, 13, 9), make_target(values[region_entries]), 1);
    install_one(late);
    sent.push_back(late);
    seen_running = 0;
    for (int i = 0; i < 20; i++) begin
      reg_read(8'h02, status);
      if (status[1]) begin
        seen_running = 1;
        if (status[14:8] != 0)
          fail($sformatf("reclaim of entry %0d, expected entry 0", status[14:8]));
        if (status[0])
          fail("STATUS.IDLE with a reclaim running");
        reg_read(8'h90, value);
        if (!value[31])
          fail("REGION_STATE[0].RECLAIM is 0 during its reclaim");
        break;
      end
    end
    if (!seen_running)
      fail("no reclaim seen after a failed allocation");

    // while it runs, free the last region and give a branch of the reclaimed one a new entry
    install_one(branch(lone, make_target(values[0]), 0));
    sent.push_back(branch(lone, make_target(values[0]), 0));
    clocks(40);
    in_reclaimed = branch(make_pc(1700, 14, 2), make_target(values[0]), 1);
    reg_read(8'h02, status);
    install_one(in_reclaimed);
    sent.push_back(in_reclaimed);
    wait_idle(2000);
    model.finish_reclaim();
    check_state(1, 1, 0);

    // the dropped branch is installed once a region is free
    install_one(late);
    sent.push_back(late);
    wait_idle();
    strict_lookup(late.pc, "a lookup of a branch installed after the reclaim");
    strict_lookup(in_reclaimed.pc, "a lookup of a branch given a new region entry");
    check_state(1, 1, 0);

    // a taken hit that finds no region entry invalidates its way, and the pointer moves on to entry 1
    retarget = sent[52 + 3];
    retarget.target = make_target(values[region_entries + 2]);
    install_one(retarget);
    sent.push_back(retarget);
    wait_idle(2000);
    model.finish_reclaim();
    check_state(1, 1, 1);
    strict_lookup(retarget.pc, "a lookup of a branch invalidated for want of a region");
    $display("reclaim: directed part passed with %0d errors", errors);

    // many regions at random: drops and reclaims at times the ports do not fix
    dropped_before = model.dropped;
    region_pool.delete();
    foreach (values[i])
      region_pool.push_back(values[i]);
    known = sent;
    for (int i = 0; i < 16; i++)
      hot_sets.push_back(urange(2048));
    hot_tags.push_back(11);
    hot_tags.push_back(12);
    lenient_lookups = 1;
    fetch_mode = FETCH_HOT;
    fetch_percent = 50;
    upd_mode = UPD_RANDOM;
    upd_percent = 30;
    clocks(6000);
    upd_mode = UPD_NONE;
    drain_updates();
    fetch_mode = FETCH_NONE;
    wait_idle(4000);
    reg_read(8'h07, value);
    if (value < 2)
      fail($sformatf("RECLAIMS %0d after the random part", value));
    reg_read(8'h04, value);
    if (value <= dropped_before)
      fail("no branch dropped in the random part");
    end_state_audit(accepted_updates);

    // a clear abandons a running reclaim
    lenient_lookups = 0;
    reg_write(8'h01, 32'h1);
    for (int i = 0; i < 2000 && core_state == CORE_RUN; i++)
      clocks(1);
    wait_running();
    resync_base();
    install(sent[0:region_entries + 51]);
    wait_idle();
    reg_read(8'h07, reclaims_before);
    install_one(branch(make_pc(77, 15, 1), make_target(values[region_entries + 1]), 1));
    reclaim_seen = 0;
    for (int i = 0; i < 10 && !reclaim_seen; i++) begin
      reg_read(8'h02, status);
      reclaim_seen = status[1];
    end
    if (!reclaim_seen)
      fail("no reclaim seen to abandon");
    reg_write(8'h01, 32'h1);
    for (int i = 0; i < 2000 && core_state == CORE_RUN; i++)
      clocks(1);
    wait_running();
    resync_base();
    reg_read(8'h02, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("STATUS %h after a clear during a reclaim", status));
    reg_read(8'h07, value);
    if (value != reclaims_before)
      fail($sformatf("RECLAIMS went from %0d to %0d with the reclaim abandoned", reclaims_before, value));
    check_state(1, 0);

    // after the clear, the next reclaim starts again from entry 0
    list.delete();
    for (int i = 0; i < region_entries; i++)
      list.push_back(branch(make_pc(i * 13 + 1, 16, i % 16), make_target(values[i + 1]), 1));
    install(list);
    wait_idle();
    late = branch(make_pc(1900, 17, 4), make_target(values[0]), 1);
    install_one(late);
    wait_idle(2000);
    model.finish_reclaim();
    reg_read(8'h07, value);
    if (value != reclaims_before + 1)
      fail($sformatf("RECLAIMS %0d after one more reclaim, expected %0d", value, reclaims_before + 1));
    check_state(1, 0, 0);
    install_one(late);
    wait_idle();
    strict_lookup(late.pc, "a lookup of a branch installed after the second reclaim");
    strict_lookup(list[0].pc, "a lookup of a branch of the reclaimed region");
    check_state(1, 0, 0);
    $display("reclaim: a running reclaim was abandoned by a clear");

    reclaim_rotation();
  endtask

  // each region is given eight branches 256 sets apart, so a walk cannot finish before the
  // register reads are done, and not-taken updates of the eight end the reclaim instead
  task automatic reclaim_rotation();
    branch_t list[$];
    logic [47:0] homes[128][8];
    logic [31:0] status;
    logic [31:0] state;
    logic [31:0] value;
    logic [31:0] rtl_base;
    logic [33:0] region;
    int unsigned model_base;
    int scan[$];
    int entry;
    int steps;
    bit stopped;

    reg_write(8'h01, 32'h1);
    for (int i = 0; i < 2000 && core_state == CORE_RUN; i++)
      clocks(1);
    wait_running();
    resync_base();
    reg_read(8'h07, rtl_base);
    model_base = model.reclaims;

    // entry e gets the e-th region, used by eight branches
    for (int e = 0; e < region_entries; e++) begin
      region = rnd();
      for (int k = 0; k < 8; k++) begin
        homes[e][k] = make_pc(k * 256 + e * 4 + k % 4, 20, e % 16);
        list.push_back(branch(homes[e][k], make_target(region), 1));
      end
    end
    install(list);
    wait_idle();

    stopped = 0;
    steps = 0;
    for (int step = 0; step <= region_entries && !stopped; step++) begin
      install_one(branch(make_pc(5, 21, step % 16), make_target(rnd()), 1));
      entry = model.reclaim_entry;
      if (!model.reclaim_active)
        fail("bench: the model started no reclaim");

      // the reclaim is seen running on the entry after the last one
      status = 0;
      for (int i = 0; i < 20; i++) begin
        reg_read(8'h02, status);
        if (status[1] || status[0])
          break;
      end
      if (!status[1]) begin
        fail($sformatf("no reclaim running after failed allocation %0d (STATUS %h)", step, status));
        stopped = 1;
        break;
      end
      if (status[14:8] != entry[6:0])
        fail($sformatf("reclaim %0d runs on entry %0d, expected entry %0d", step, status[14:8], entry));

      // the RECLAIM bit of the reclaimed entry, of the entries one index bit away, and at times of all
      scan.delete();
      scan.push_back(entry);
      for (int b = 0; b < 7; b++)
        if ((entry ^ (1 << b)) < region_entries)
          scan.push_back(entry ^ (1 << b));
      if (step % 16 == 0)
        for (int j = 0; j < region_entries; j++)
          if (j != entry)
            scan.push_back(j);
      foreach (scan[i]) begin
        reg_read(8'h90 + 8'(scan[i]), state);
        if (state[31] != (scan[i] == entry))
          fail($sformatf("REGION_STATE[%0d].RECLAIM is %0d during the reclaim of entry %0d", scan[i], state[31], entry));
      end
      reg_read(8'h02, status);
      if (!status[1] || status[14:8] != entry[6:0])
        fail($sformatf("bench: the reclaim of entry %0d ended before its %0d register reads (STATUS %h)", entry,
                       scan.size(), status));

      // end it by hand, then give the entry a new region
      model.finish_reclaim();
      list.delete();
      for (int k = 0; k < 8; k++)
        list.push_back(branch(homes[entry][k], make_target(rnd()), 0));
      install(list);
      wait_idle();
      reg_read(8'h02, status);
      if (status[1:0] !== 2'b01 || status[14:8] != entry[6:0])
        fail($sformatf("STATUS %h after the reclaim of entry %0d", status, entry));
      reg_read(8'h07, value);
      if (value[15:0] != 16'(rtl_base + model.reclaims - model_base))
        fail($sformatf("RECLAIMS %0d after reclaim %0d, expected %0d", value[15:0], step,
                       rtl_base + model.reclaims - model_base));
      if (!status[0])
        stopped = 1;

      list.delete();
      region = rnd();
      for (int k = 0; k < 8; k++)
        list.push_back(branch(homes[entry][k], make_target(region), 1));
      install(list);
      steps++;
    end

    wait_idle();
    check_state(1, 0, entry);
    $display("reclaim: %0d reclaims in turn, last on entry %0d", steps, entry);
  endtask

  int clear_iterations = 27;

  task automatic run_clear();
    logic [31:0] value;
    logic [31:0] earlier[10];
    branch_t list[$];
    logic [47:0] addresses[$];
    int set;
    int unsigned misses_before;

    start_up();
    make_region_pool(8);
    hot_tags.push_back(77);
    set = 5;

    for (int iteration = 0; iteration < clear_iterations; iteration++) begin
      // a few branches in bank 5 row 0 and around it
      list.delete();
      for (int k = 0; k < 6; k++)
        list.push_back(branch(make_pc(set, 77, k * 3), make_target(region_pool[k]), 1));
      list.push_back(branch(make_pc(set + 8, 77, 1), make_target(region_pool[6]), 1));
      install(list);

      // traffic on the set, then a clear at a phase that moves with the iteration
      @(negedge ring_clk);
      clocks(iteration % 27);
      rotate_set = set;
      fetch_mode = FETCH_ROTATE;
      fetch_percent = 100;
      for (int k = 0; k < 12; k++)
        upd_q.push_back(branch(make_pc(set, 77, urange(16)), make_target(region_pool[urange(8)]), chance(80)));
      upd_mode = UPD_QUEUE;
      clocks(4 + iteration % 5);
      reg_write(8'h01, 32'h1);
      for (int i = 0; i < 2000 && core_state == CORE_RUN; i++)
        clocks(1);
      upd_q.delete();
      upd_mode = UPD_NONE;
      upd_held = 0;
      fetch_mode = FETCH_NONE;
      fetch_held = 0;

      // requests while clearing are refused
      if (iteration % 4 == 0)
        expect_error(0, 8'h03, 0, "read during a clear");

      wait_running();
      resync_base();

      // no hit after the clear
      addresses.delete();
      foreach (list[i])
        addresses.push_back(list[i].pc);
      for (int k = 0; k < 16; k++)
        addresses.push_back(make_pc(set, 77, k));
      misses_before = hits_matched;
      look_up(addresses);
      if (hits_matched != misses_before)
        fail("a lookup hit after the clear");
      check_state(iteration % 9 == 0);
    end

    // a clear with CLEAR at 0 does nothing, and a clear keeps the counters
    install_one(branch(make_pc(9, 3, 3), make_target(region_pool[0]), 1));
    wait_idle();
    for (int a = 2; a <= 9; a++)
      reg_read(8'(a), earlier[a]);
    reg_write(8'h01, 32'hFFFF_FFFE);
    clocks(400);
    if (core_state != CORE_RUN || clears_seen != clear_iterations)
      fail("a write of CONTROL with CLEAR at 0 started a clear");
    reg_read(8'h03, value);
    if (value != 1)
      fail($sformatf("VALID_ENTRIES %0d after a write of CLEAR at 0", value));
    reg_write(8'h01, 32'h1);
    for (int i = 0; i < 2000 && core_state == CORE_RUN; i++)
      clocks(1);
    wait_running();
    resync_base();
    for (int a = 4; a <= 9; a++) begin
      reg_read(8'(a), value);
      if (a != 6 && a != 8 && value != earlier[a])
        fail($sformatf("register %h changed from %0d to %0d across a clear", a, earlier[a], value));
    end
    check_state(1);
    $display("clear: %0d clears, %0d lookups, %0d updates", clears_seen, lookups_accepted, seq_counter);
  endtask

  function bit is_mapped(logic [7:0] address);
    if (address <= 8'h09)
      return 1;
    if (address >= 8'h40 && address < 8'h40 + 8'(region_entries))
      return 1;
    return address >= 8'h90 && 9'(address) < 9'h90 + 9'(region_entries);
  endfunction

  // registers right after a reset
  task automatic read_all_registers();
    logic [31:0] value;
    logic [7:0] unmapped[$];
    reg_read(8'h00, value);
    if (value[31:24] !== 8'h4A || value[23:16] != region_entries || value[15:0] !== 16'h080B)
      fail($sformatf("ID %h after reset", value));
    expect_error(0, 8'h01, 0, "read of CONTROL");
    reg_read(8'h02, value);
    if (value[1:0] !== 2'b01 || value[20:16] !== 0 || value[31:21] !== 0 || value[7:2] !== 0 || value[15] !== 0)
      fail($sformatf("STATUS %h after reset", value));
    for (int a = 3; a <= 9; a++) begin
      reg_read(8'(a), value);
      if (value !== 0)
        fail($sformatf("register %h is %h after reset", a, value));
    end
    for (int i = 0; i < region_entries; i++) begin
      reg_read(8'h90 + 8'(i), value);
      if (value[14:0] !== 0 || value[31:18] !== 0 || value[15] !== 0)
        fail($sformatf("REGION_STATE[%0d] %h after reset", i, value));
      reg_read(8'h40 + 8'(i), value);
    end
    unmapped = '{8'h0A, 8'h3F, 8'h40 + 8'(region_entries), 8'h8F, 8'h90 + 8'(region_entries), 8'hFF};
    unmapped = unmapped.find(a) with (!is_mapped(a));
    foreach (unmapped[i])
      expect_error(0, unmapped[i], 0, "read of an unmapped address");
  endtask

  task automatic traffic_on();
    fetch_mode = FETCH_HOT;
    fetch_percent = 90;
    upd_mode = UPD_RANDOM;
    upd_percent = 40;
  endtask

  task automatic traffic_off();
    fetch_mode = FETCH_NONE;
    upd_mode = UPD_NONE;
    fetch_held = 0;
    upd_held = 0;
  endtask

  // core reset, held for the given number of clk cycles from a point between edges
  task automatic pulse_core_reset(int length, real phase);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(clk_period * phase);
    rst_n = 1;
  endtask

  task automatic pulse_ring_reset(int length, real phase);
    @(posedge ring_clk);
    #(ring_period * phase);
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    #(ring_period * phase);
    ring_rst_n = 1;
  endtask

  // the first transfer in the first cycle the readies are 1 again
  task automatic first_access_after_reset();
    logic [47:0] pc;
    int unsigned earlier;
    pc = make_pc(hot_sets[1], hot_tags[1], 2);
    traffic_off();
    if (core_state == CORE_RUN)
      fail("bench: the core left reset before the first transfer was set up");
    fetch_held = 0;
    upd_held = 0;
    upd_q.push_back(branch(pc, make_target(region_pool[1]), 1));
    fetch_q.push_back(make_pc(hot_sets[2], hot_tags[0], 0));
    fetch_mode = FETCH_QUEUE;
    upd_mode = UPD_QUEUE;
    while (core_state != CORE_RUN)
      clocks(1);
    if (fetch_held || upd_held)
      fail("the transfers offered in the first ready cycle after a reset were not accepted");
    if (seq_counter != epoch_seq + 1)
      fail("the first update after the reset was not accepted in the first ready cycle");
    clocks(20);
    wait_idle();
    earlier = hits_matched;
    strict_lookup(pc, "a lookup of the first branch after a reset");
    if (hits_matched != earlier + 1)
      fail("the branch accepted in the first cycle after the reset was lost");
  endtask

  task automatic ring_reset_first_access();
    ring_result_t r;
    logic [47:0] foreign;
    // the packet for another node and the request arrive in the first cycles after the reset ends
    ring_acquire();
    while (ring_reset_low || ring_cycle < ring_rise_cycle + 1)
      ring_tick();
    foreign = {1'b0, 6'd9, 1'b0, 8'h55, 32'hCAFE_0001};
    ring_tx.push_back(foreign);
    ring_transfer(0, 8'h00, 0, r);
    ring_release();
    checks++;
    if (!r.got)
      fail("no response to the first request after a ring reset");
    else if (r.busy_window ? !r.error : r.run_window && (r.error || r.data[31:24] != 8'h4A))
      fail($sformatf("the first request after a ring reset got %s %h", r.error ? "an error" : "data", r.data));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] counters[10];
    ring_result_t r;
    real phase;

    // both resets at their minimum length, from whatever state the start gave
    start_up(4, 4);
    make_region_pool(12);
    for (int i = 0; i < 8; i++)
      hot_sets.push_back(urange(2048));
    for (int i = 0; i < 3; i++)
      hot_tags.push_back(urange(1 << tag_bits));
    read_all_registers();

    for (int trial = 0; trial < 6; trial++) begin
      phase = 0.1 + 0.13 * trial;

      // core reset alone in mid-traffic
      traffic_on();
      clocks(300 + trial * 37);
      fork
        pulse_core_reset(4 + (trial % 2) * 3, phase);
        begin
          clocks(6);
          expect_error(0, 8'h03, 0, "read during a core reset");
        end
      join
      if (trial == 0) begin
        traffic_off();
        wait_running();
        read_all_registers();
      end else begin
        first_access_after_reset();
        check_state(trial % 3 == 0);
      end

      // ring reset alone: the core carries on
      traffic_on();
      clocks(200);
      for (int a = 4; a <= 9; a++)
        reg_read(8'(a), counters[a]);
      poll_enable = 1;
      clocks(20);
      pulse_ring_reset(4, phase);
      ring_reset_first_access();
      poll_enable = 0;
      traffic_off();
      check_state(trial % 2 == 0);
      reg_read(8'h04, value);
      if (value < counters[4])
        fail("UPDATES_DROPPED went back across a ring reset");
      reg_read(8'h08, value);
      if (value < counters[8])
        fail("UPDATES_APPLIED went back across a ring reset");

      // both together, at their minimum lengths
      traffic_on();
      clocks(150);
      fork
        pulse_core_reset(4, phase);
        pulse_ring_reset(4, 1.0 - phase);
      join
      ring_reset_first_access();
      first_access_after_reset();
      check_state(0);
    end
    $display("resets: %0d core resets, %0d lookups, %0d updates", resets_seen, lookups_accepted, seq_counter);
  endtask

  // a core reset, and then a ring reset, at each point of a ring transfer
  task automatic run_reset_transfer();
    ring_result_t r;
    real offset;
    int successes;
    int refusals;
    int forgotten;
    int clears_before;
    bit clear_write;

    start_up();
    make_region_pool(8);
    for (int i = 0; i < 4; i++)
      hot_sets.push_back(urange(2048));
    hot_tags.push_back(21);
    successes = 0;
    refusals = 0;

    for (int step = 0; step < 70; step++) begin
      offset = step * 1.05;
      traffic_on();
      fetch_percent = 60;
      upd_percent = 20;
      ring_acquire();
      fork
        ring_transfer(0, 8'h00, 0, r);
        begin
          #(offset);
          rst_n = 0;
          repeat (4) @(posedge clk);
          #(clk_period * 0.4);
          rst_n = 1;
        end
      join
      ring_release();
      if (!r.got)
        fail($sformatf("no response to a request caught by a core reset %0.2f ns after it was sent", offset));
      else if (r.error)
        refusals++;
      else begin
        successes++;
        if (r.data[31:24] != 8'h4A)
          fail($sformatf("ID read as %h across a core reset", r.data));
      end
      traffic_off();
      // every request during the reset and the clear after it is refused
      if (core_state != CORE_RUN && step % 5 == 0)
        expect_error(0, 8'h00, 0, "read during the clear after a reset");
      wait_running();
      ring_clocks(6);
      reg_read(8'h03, r.data);
      if (r.data != 0)
        fail($sformatf("VALID_ENTRIES %0d after a core reset", r.data));
    end
    if (successes == 0 || refusals == 0)
      fail($sformatf("core reset sweep gave %0d successes and %0d errors", successes, refusals));

    forgotten = 0;
    for (int step = 0; step < 60; step++) begin
      offset = step * 1.5;
      clear_write = (step % 10 == 3);
      traffic_on();
      fetch_percent = 60;
      upd_percent = 20;
      poll_enable = 0;
      ring_acquire();
      fork
        ring_transfer(clear_write, clear_write ? 8'h01 : 8'h07, clear_write ? 32'h1 : 32'h0, r);
        begin
          #(offset);
          ring_rst_n = 0;
          repeat (4) @(posedge ring_clk);
          #(ring_period * 0.4);
          ring_rst_n = 1;
        end
      join
      ring_release();
      clears_before = clears_seen;
      if (r.forgotten)
        forgotten++;
      else if (r.got && r.error && !clear_write)
        fail("a read of RECLAIMS refused with the core running");
      ring_reset_first_access();
      traffic_off();
      clocks(500);
      // a clear write lost to the ring reset never starts
      if (clear_pending) begin
        clear_pending = 0;
      end
      wait_running();
      if (clears_seen != clears_before)
        resync_base();
    end
    if (forgotten == 0)
      fail("no request was forgotten by a ring reset");
    check_state(1);
    $display("reset_transfer: %0d answered and %0d refused across core resets, %0d forgotten by ring resets",
             successes, refusals, forgotten);
  endtask

  task automatic run_ring();
    ring_result_t r;
    logic [47:0] packet;
    logic [31:0] value;
    logic [7:0] read_only[$];
    logic [7:0] unmapped[$];
    int unsigned forwards_before;
    int unsigned seconds_before;

    start_up();
    make_region_pool(4);

    // packets for other nodes, and responses of any node, go round in one cycle
    ring_acquire();
    for (int i = 0; i < 200; i++) begin
      packet = rnd();
      if (for_this_node(packet))
        packet[47] = 1;
      if (i % 7 == 0)
        packet = {1'b1, NODE, 41'(rnd())};
      if (i % 11 == 0)
        packet = {1'b0, 6'(NODE + 1 + urange(62)), 41'(rnd())};
      ring_tx.push_back(packet);
      if (i % 13 == 5)
        ring_clocks(urange(3));
    end
    while (ring_tx.size() > 0)
      ring_tick();
    ring_clocks(3);
    ring_release();
    if (forwards_checked < 200)
      fail($sformatf("%0d of 200 packets passed on", forwards_checked));

    // a response waits while packets are being passed on
    ring_acquire();
    forwards_before = forwards_checked;
    req_active = 0;
    seconds_before = requests_sent;
    ring_tx.push_back(request_packet(0, 8'h00, 0));
    for (int i = 0; i < 30; i++)
      ring_tx.push_back({1'b0, 6'd2, 41'(rnd())});
    while (requests_sent == seconds_before)
      ring_tick();
    for (int i = 0; i < 80 && !resp_seen; i++)
      ring_tick();
    if (!resp_seen || resp_error || resp_data[31:24] != 8'h4A)
      fail("read of ID under passing traffic failed");
    else if (resp_time < req_send_time + 30 * ring_period)
      fail("response sent while packets were being passed on");
    req_active = 0;
    ring_release();

    // errors
    read_only = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h40, 8'h40 + 8'(region_entries - 1),
                  8'h90, 8'h90 + 8'(region_entries - 1)};
    foreach (read_only[i])
      expect_error(1, read_only[i], rnd(), "write to a read-only register");
    expect_error(0, 8'h01, 0, "read of CONTROL");
    unmapped = '{8'h0A, 8'h10, 8'h3F, 8'h40 + 8'(region_entries), 8'h8F, 8'h90 + 8'(region_entries), 8'hD0, 8'hFF};
    unmapped = unmapped.find(a) with (!is_mapped(a));
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 0, "read of an unmapped address");
      expect_error(1, unmapped[i], rnd(), "write to an unmapped address");
    end
    reg_read(8'h00, value);
    if (value[31:24] != 8'h4A)
      fail("ID changed after refused writes");
    check_state(1);

    // a second request before the first is answered gets no response
    ring_acquire();
    seconds_before = second_requests;
    req_active = 0;
    forwards_before = requests_sent;
    ring_tx.push_back(request_packet(0, 8'h00, 0));
    ring_tx.push_back(request_packet(0, 8'h07, 0));
    while (requests_sent == forwards_before)
      ring_tick();
    for (int i = 0; i < 60 && !resp_seen; i++)
      ring_tick();
    ring_clocks(40);
    if (!resp_seen)
      fail("the first of two back-to-back requests was not answered");
    if (second_requests != seconds_before + 1)
      fail("the bench did not send the second request");
    req_active = 0;
    ring_release();

    // a clear, and requests while it runs
    install_one(branch(make_pc(3, 3, 3), make_target(region_pool[0]), 1));
    wait_idle();
    reg_write(8'h01, 32'h1);
    while (core_state == CORE_RUN)
      clocks(1);
    expect_error(0, 8'h00, 0, "read during a clear");
    expect_error(1, 8'h01, 32'h1, "clear during a clear");
    wait_running();
    ring_clocks(6);
    resync_base();
    reg_read(8'h03, value);
    if (value != 0)
      fail($sformatf("VALID_ENTRIES %0d after a clear", value));
    if (clears_seen != 1)
      fail($sformatf("%0d clears seen, expected 1", clears_seen));
    check_state(1);
    $display("ring: %0d packets passed on, %0d responses", forwards_checked, responses_seen);
  endtask

  // Counter saturation: each 16-bit counter is driven to 65,535 and past it, where it must
  // hold while the other counters go on counting. The specification allows no preset, so
  // every count comes from events at the ports. The sign-off run takes UPDATES_APPLIED there
  // (65,535 not-taken misses, about 330,000 cycles), then sees the five others count; the
  // run with +counters=all (make bench-configs) takes all six there, in a few minutes.

  logic [47:0] region_home[128];
  int unsigned sat_sets = 0;

  function branch_t fresh_branch(int tag, bit taken);
    // sets go round all 2,048 so that no set's history grows long in the model
    sat_sets++;
    return branch(make_pc(sat_sets % 2048, tag, urange(16)), make_target(rnd()), taken);
  endfunction

  task automatic counter_is(logic [7:0] address, int unsigned expected, string why);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== saturated(expected))
      fail($sformatf("counter %h reads %0d, expected %0d (%0d events) %s", address, value, saturated(expected),
                     expected, why));
  endtask

  // UPDATES_APPLIED: not-taken misses change nothing and take five cycles each
  task automatic saturate_applied();
    branch_t list[$];
    logic [31:0] value;
    int unsigned applied;
    int unsigned chunk;
    wait_idle();
    reg_read(8'h08, value);
    applied = value[15:0];
    while (applied < 65532) begin
      list.delete();
      chunk = (65532 - applied > 4096) ? 4096 : 65532 - applied;
      repeat (chunk)
        list.push_back(fresh_branch(40, 0));
      install(list);
      applied += chunk;
    end
    wait_idle();
    counter_is(8'h08, applied, "three short of saturation");
    list.delete();
    repeat (3)
      list.push_back(fresh_branch(40, 0));
    install(list);
    wait_idle();
    counter_is(8'h08, 65535, "at saturation");
    list.delete();
    repeat (40)
      list.push_back(fresh_branch(40, 0));
    install(list);
    wait_idle();
    reg_read(8'h08, value);
    if (value !== 32'hFFFF)
      fail($sformatf("UPDATES_APPLIED %0d after 40 more branches past saturation", value));
    $display("saturate: UPDATES_APPLIED held at 65535 after %0d branches", applied + 43);
  endtask

  // one branch in each region entry, entry e holding region_home[e]
  task automatic fill_regions();
    branch_t list[$];
    for (int e = 0; e < region_entries; e++) begin
      list.push_back(branch(make_pc(e * 16 + 7, 41, e % 16), make_target(rnd()), 1));
      region_home[e] = list[e].pc;
    end
    install(list);
    wait_idle();
    if (model.entries_in_use() != region_entries)
      fail($sformatf("bench: %0d region entries in use after the fill", model.entries_in_use()));
  endtask

  // With every entry held by one branch: a taken miss to a new region is dropped and starts the
  // reclaim of the next entry in turn, a taken hit on that entry's branch to a new region is
  // invalidated and ends the reclaim, and the branch taken again refills the entry.
  task automatic reclaim_rounds(int unsigned rounds);
    branch_t list[$];
    int e;
    auto_finish_reclaim = 1;
    for (int unsigned r = 0; r < rounds; r++) begin
      e = model.reclaim_pointer;
      list.delete();
      list.push_back(fresh_branch(42, 1));
      list.push_back(branch(region_home[e], make_target(rnd()), 1));
      list.push_back(branch(region_home[e], make_target(rnd()), 1));
      install(list);
      // the three take 17 cycles, so the queue empties between rounds and never fills, and no
      // walk step can run between the drop and the invalidation
      clocks(18);
    end
    auto_finish_reclaim = 0;
    wait_idle();
  endtask

  // lookups hold bank 6 while updates to it queue, then a clear discards what is queued
  task automatic discard_round(output int unsigned accepted);
    int unsigned prior;
    hammer_bank = 6;
    fetch_mode = FETCH_HAMMER;
    fetch_percent = 100;
    clocks(4);
    prior = seq_counter;
    for (int i = 0; i < 24; i++)
      upd_q.push_back(branch(make_pc((urange(256) << 3) | 6, 43, urange(16)), make_target(rnd()), 0));
    upd_mode = UPD_QUEUE;
    clocks(20);
    reg_write(8'h01, 32'h1);
    for (int i = 0; i < 2000 && core_state == CORE_RUN; i++)
      clocks(1);
    upd_q.delete();
    upd_mode = UPD_NONE;
    upd_held = 0;
    fetch_mode = FETCH_NONE;
    fetch_held = 0;
    wait_running();
    accepted = seq_counter - prior;
    resync_base();
  endtask

  // UPDATES_DISCARDED: about 17 a clear, while UPDATES_APPLIED has not saturated
  task automatic saturate_discarded();
    logic [31:0] value;
    int unsigned accepted;
    int rounds;
    rounds = 0;
    do begin
      discard_round(accepted);
      rounds++;
      if (rounds % 512 == 0) begin
        wait_idle();
        check_counters(1);
      end
      reg_read(8'h06, value);
    end while (value[15:0] < 65500);
    wait_idle();
    check_counters(1);
    while (value[15:0] != 16'hFFFF) begin
      discard_round(accepted);
      rounds++;
      wait_idle();
      check_counters(1);
      reg_read(8'h06, value);
    end
    repeat (3) begin
      discard_round(accepted);
      reg_read(8'h06, value);
      if (value !== 32'hFFFF)
        fail($sformatf("UPDATES_DISCARDED %0d after a clear past saturation", value));
    end
    $display("saturate: UPDATES_DISCARDED saturated after %0d clears", rounds);
  endtask

  // LOOKUP_STALLS: each update to a bank that lookups hold waits 16 cycles for its read and its write
  task automatic stall_phase(int unsigned stalls);
    hammer_bank = 2;
    fetch_mode = FETCH_HAMMER;
    fetch_percent = 100;
    upd_mode = UPD_QUEUE;
    while (stall_count < stalls) begin
      while (upd_q.size() < 8)
        upd_q.push_back(branch(make_pc((urange(256) << 3) | 2, 44, urange(16)), make_target(rnd()), 0));
      clocks(16);
    end
    upd_q.delete();
    upd_mode = UPD_NONE;
    drain_updates();
    fetch_mode = FETCH_NONE;
    fetch_held = 0;
    clocks(4);
  endtask

  task automatic run_saturate();
    bit all;
    int unsigned accepted;
    logic [31:0] prior;
    logic [31:0] value;
    int unsigned stalls_before;
    string which;
    all = $value$plusargs("counters=%s", which) && which == "all";
    start_up();
    for (int i = 0; i < 4; i++)
      hot_tags.push_back(50 + i);
    timed_floor_enable = 0;

    if (all) begin
      saturate_discarded();
    end
    saturate_applied();
    wait_idle();
    check_counters(1);

    // the five others still count with UPDATES_APPLIED held
    fill_regions();
    reclaim_rounds(all ? 65532 : 2);
    check_counters(1);
    if (all) begin
      reclaim_rounds(8);
      check_counters(1);
    end
    if (model.dropped < (all ? 65536 : 2) || model.invalidated != model.dropped || model.reclaims != model.dropped)
      fail($sformatf("bench: %0d drops, %0d lost regions and %0d reclaims", model.dropped, model.invalidated, model.reclaims));
    if (all) begin
      // three short, at, and past saturation
      stall_phase(65532);
      wait_idle();
      check_counters(1);
      stall_phase(65540);
      wait_idle();
      check_counters(1);
    end else begin
      stalls_before = stall_count;
      stall_phase(stall_count + 3);
      wait_idle();
      check_counters(1);
    end
    reg_read(8'h06, prior);
    discard_round(accepted);
    reg_read(8'h06, value);
    if (prior != 32'hFFFF && (value <= prior || value - prior > accepted))
      fail($sformatf("UPDATES_DISCARDED went from %0d to %0d with %0d branches accepted prior the clear",
                     prior, value, accepted));
    wait_idle();
    check_counters(1);
    reg_read(8'h08, value);
    if (value !== 32'hFFFF)
      fail($sformatf("UPDATES_APPLIED %0d at the end", value));
    $display("saturate: %0s; drops %0d, lost regions %0d, reclaims %0d, stalls %0d, %0d clears", all ? "all six counters" :
             "UPDATES_APPLIED", model.dropped, model.invalidated, model.reclaims, stall_count, clears_seen);
  endtask

`ifdef BTB_WHITEBOX
  // White-box checks, built only by make bench-configs (tools/bench.sh): sign-off forbids a bench
  // that reaches inside the design, and runs its bench on flattened netlists where these names do
  // not exist. Two kinds of check:
  //   - every cycle, the chip enable, write enable and address of all 17 macros against what the
  //     lookups seen at the ports, the model's updates in order and the clears call for
  //     (doc/memory_map.rst, Macro accesses);
  //   - at the end of every core and ring reset, every register that the reset sets or loads
  //     (doc/interface.rst, State after reset), and after every clear, all memory words.

  wire [7:0] wb_low_ce, wb_low_we, wb_high_ce, wb_high_we;
  wire [7:0] wb_low_addr [8];
  wire [7:0] wb_high_addr [8];
  wire       wb_plru_ce = dut.u_update.u_plru.u_macro.ce_in;
  wire       wb_plru_we = dut.u_update.u_plru.u_macro.we_in;
  wire [7:0] wb_plru_addr = dut.u_update.u_plru.u_macro.addr_in;

  for (genvar k = 0; k < 8; k++) begin : wb_pins
    assign wb_low_ce[k] = dut.gen_bank[k].u_bank.u_mem_low.u_macro.ce_in;
    assign wb_low_we[k] = dut.gen_bank[k].u_bank.u_mem_low.u_macro.we_in;
    assign wb_low_addr[k] = dut.gen_bank[k].u_bank.u_mem_low.u_macro.addr_in;
    assign wb_high_ce[k] = dut.gen_bank[k].u_bank.u_mem_high.u_macro.ce_in;
    assign wb_high_we[k] = dut.gen_bank[k].u_bank.u_mem_high.u_macro.we_in;
    assign wb_high_addr[k] = dut.gen_bank[k].u_bank.u_mem_high.u_macro.addr_in;
  end

  typedef struct {
    int         bank;
    logic [7:0] row;
    logic [7:0] written;
    bit         use_way;
    bit         exact;
  } wb_access_t;

  bit          wb_next_lookup = 0;
  int          wb_next_bank = 0;
  logic [7:0]  wb_next_row = 0;
  wb_access_t  wb_expected[$];
  wb_access_t  wb_current;
  bit          wb_write_due = 0;
  bit          wb_write_maybe = 0;
  bit          wb_walk_write_ok = 0;
  int          wb_walk_set = 0;
  int          wb_clear_next = 0;
  bit          wb_clearing = 1;
  bit          wb_exact_updates = 1;
  int unsigned wb_cycles_checked = 0;
  int unsigned wb_macro_reads = 0;
  int unsigned wb_reset_checks = 0;

  function void whitebox_expect(branch_t b, bit reclaiming);
    wb_access_t a;
    a.bank = int'(b.pc[8:6]);
    a.row = b.pc[16:9];
    a.written = model.last_changed;
    a.use_way = model.last_use;
    // the model decides like the design except where a reclaim's timing is not known to it
    a.exact = wb_exact_updates && !lenient_lookups && ((!reclaiming && !model.reclaim_active) || auto_finish_reclaim);
    wb_expected.push_back(a);
  endfunction

  function void whitebox_reset_seen();
    wb_expected.delete();
    wb_write_due = 0;
    wb_write_maybe = 0;
    wb_walk_write_ok = 0;
    wb_walk_set = 0;
    wb_clear_next = 0;
    wb_clearing = 1;
    wb_next_lookup = 0;
  endfunction

  // the branch whose read is done is written before the clear, the queued ones are discarded
  function void whitebox_clear_seen();
    if (!wb_clearing) begin
      wb_clearing = 1;
      wb_clear_next = 0;
    end
  endfunction

  function void whitebox_clear_done(int c);
    if (wb_clear_next != 256)
      fail($sformatf("white-box: the clear wrote %0d rows in order, not 256", wb_clear_next));
    wb_clearing = 0;
    wb_clear_next = 0;
    check_memories_zero();
  endfunction

  function string wb_pins_text(int k);
    return $sformatf("bank %0d low ce/we/addr %b%b/%h high %b%b/%h, replacement %b%b/%h", k, wb_low_ce[k], wb_low_we[k],
                     wb_low_addr[k], wb_high_ce[k], wb_high_we[k], wb_high_addr[k], wb_plru_ce, wb_plru_we, wb_plru_addr);
  endfunction

  function void whitebox_cycle(int c);
    bit due;
    int lb;
    logic [7:0] lrow;
    int ub;
    logic [7:0] urow;
    bit walk;
    wb_access_t a;
    due = wb_next_lookup;
    lb = wb_next_bank;
    lrow = wb_next_row;
    wb_next_lookup = 0;

    // the pins are judged from three cycles after a reset falls until it ends, from any start
    if (core_reset_low || c <= core_fall_cycle + 3 || c < 3)
      return;
    if ($isunknown({wb_low_ce, wb_low_we, wb_high_ce, wb_high_we, wb_plru_ce, wb_plru_we})) begin
      fail("white-box: unknown macro enable");
      return;
    end
    wb_cycles_checked++;

    // a clear writes all 17 macros at one row, rows 0 to 255 in order
    if ((&wb_low_ce) && (&wb_low_we) && (&wb_high_ce) && (&wb_high_we) && wb_plru_ce && wb_plru_we) begin
      for (int k = 0; k < 8; k++)
        if (wb_low_addr[k] !== wb_plru_addr || wb_high_addr[k] !== wb_plru_addr)
          fail($sformatf("white-box: clear write at row %h with %s", wb_plru_addr, wb_pins_text(k)));
      // the clear may start writing in the cycle in which the bench sees that it started
      if (!wb_clearing && (clear_pending || clear_maybe)) begin
        wb_clearing = 1;
        wb_clear_next = 0;
      end
      if (!wb_clearing)
        fail("white-box: every macro written outside a reset or a clear");
      if (due)
        fail("white-box: a lookup reads during a clear write");
      if (wb_write_due)
        fail($sformatf("white-box: the clear started before the write of the branch of bank %0d row %h", wb_current.bank,
                       wb_current.row));
      wb_write_due = 0;
      wb_write_maybe = 0;
      wb_expected.delete();
      if (core_state == CORE_RESET && wb_plru_addr == 0)
        wb_clear_next = 1;
      else if (wb_plru_addr == 8'(wb_clear_next) && wb_clear_next < 256)
        wb_clear_next++;
      else
        fail($sformatf("white-box: clear write at row %h, expected row %h", wb_plru_addr, wb_clear_next));
      return;
    end

    // a lookup reads both macros of its bank in the cycle after it is accepted, and nothing else
    if (due) begin
      wb_macro_reads += 2;
      if (wb_low_ce[lb] !== 1'b1 || wb_high_ce[lb] !== 1'b1 || wb_low_we[lb] !== 1'b0 || wb_high_we[lb] !== 1'b0 ||
          wb_low_addr[lb] !== lrow || wb_high_addr[lb] !== lrow)
        fail($sformatf("white-box: lookup of bank %0d row %h: %s", lb, lrow, wb_pins_text(lb)));
    end

    // at most one update access in any other bank
    ub = -1;
    for (int k = 0; k < 8; k++)
      if (!(due && k == lb) && (wb_low_ce[k] || wb_high_ce[k])) begin
        if (ub >= 0)
          fail($sformatf("white-box: banks %0d and %0d both enabled with %0s", ub, k,
                         due ? $sformatf("a lookup on bank %0d", lb) : "no lookup"));
        ub = k;
      end
    if (ub < 0) begin
      if (wb_plru_ce)
        fail($sformatf("white-box: replacement macro enabled (we %b row %h) with no update access", wb_plru_we, wb_plru_addr));
      return;
    end
    urow = wb_low_ce[ub] ? wb_low_addr[ub] : wb_high_addr[ub];
    walk = dut.u_update.step_walk;

    if (!wb_low_we[ub] && !wb_high_we[ub]) begin
      // a read: both macros of the bank and the replacement row, for a branch or a walk step
      wb_macro_reads += 3;
      if (!wb_low_ce[ub] || !wb_high_ce[ub] || wb_low_addr[ub] !== wb_high_addr[ub] || !wb_plru_ce || wb_plru_we ||
          wb_plru_addr !== urow)
        fail($sformatf("white-box: update read that is not both macros and the replacement row: %s", wb_pins_text(ub)));
      if (wb_write_due)
        fail($sformatf("white-box: read of bank %0d row %h before the write of the branch of bank %0d row %h", ub, urow,
                       wb_current.bank, wb_current.row));
      wb_write_due = 0;
      wb_write_maybe = 0;
      wb_walk_write_ok = walk;
      if (walk) begin
        if (ub != (wb_walk_set & 7) || urow != 8'(wb_walk_set >> 3))
          fail($sformatf("white-box: walk step reads bank %0d row %h, expected set %0d", ub, urow, wb_walk_set));
        wb_walk_set = (wb_walk_set + 1) % 2048;
      end else if (wb_expected.size() == 0) begin
        fail($sformatf("white-box: update read of bank %0d row %h with no branch to process", ub, urow));
      end else begin
        a = wb_expected.pop_front();
        if (a.bank != ub || a.row != urow)
          fail($sformatf("white-box: update read of bank %0d row %h, the next branch is in bank %0d row %h", ub, urow,
                         a.bank, a.row));
        wb_current = a;
        wb_write_due = a.exact && a.written != 0;
        wb_write_maybe = !a.exact;
      end
    end else begin
      // a write: the macros that hold a written way, and the replacement row for a use
      if (wb_low_ce[ub] != wb_low_we[ub] || wb_high_ce[ub] != wb_high_we[ub] ||
          (wb_low_ce[ub] && wb_high_ce[ub] && wb_low_addr[ub] !== wb_high_addr[ub]) ||
          (wb_plru_ce && (!wb_plru_we || wb_plru_addr !== urow)))
        fail($sformatf("white-box: update write enables a macro it does not write: %s", wb_pins_text(ub)));
      if (walk) begin
        if (!wb_walk_write_ok || wb_plru_ce)
          fail($sformatf("white-box: walk write out of turn or with the replacement macro: %s", wb_pins_text(ub)));
        wb_walk_write_ok = 0;
      end else if (!wb_write_due && !wb_write_maybe) begin
        fail($sformatf("white-box: update write with no branch read to write back: %s", wb_pins_text(ub)));
      end else begin
        if (ub != wb_current.bank || urow != wb_current.row)
          fail($sformatf("white-box: write of bank %0d row %h for the branch read in bank %0d row %h", ub, urow,
                         wb_current.bank, wb_current.row));
        if (wb_current.exact &&
            (wb_low_ce[ub] != (|wb_current.written[3:0]) || wb_high_ce[ub] != (|wb_current.written[7:4]) ||
             wb_plru_ce != wb_current.use_way))
          fail($sformatf("white-box: write with ways %b written and use %b expected: %s", wb_current.written,
                         wb_current.use_way, wb_pins_text(ub)));
        wb_write_due = 0;
        wb_write_maybe = 0;
      end
    end
  endfunction

  // every word of every macro is zero after a clear
`define WB_ZERO_BANK(k) \
    for (int r = 0; r < 256; r++) begin \
      if (dut.gen_bank[k].u_bank.u_mem_low.u_macro.mem[r] !== 128'd0) nonzero++; \
      if (dut.gen_bank[k].u_bank.u_mem_high.u_macro.mem[r] !== 128'd0) nonzero++; \
    end

  function void check_memories_zero();
    int nonzero;
    nonzero = 0;
    `WB_ZERO_BANK(0) `WB_ZERO_BANK(1) `WB_ZERO_BANK(2) `WB_ZERO_BANK(3)
    `WB_ZERO_BANK(4) `WB_ZERO_BANK(5) `WB_ZERO_BANK(6) `WB_ZERO_BANK(7)
    for (int r = 0; r < 256; r++)
      if (dut.u_update.u_plru.u_macro.mem[r] !== 64'd0)
        nonzero++;
    if (nonzero != 0)
      fail($sformatf("white-box: %0d memory words not zero after a clear", nonzero));
  endfunction

  // State after reset (doc/interface.rst). Checked just after the last edge with the reset
  // applied, so every register has taken its reset at least twice.
`ifdef BENCH_REGION_ENTRIES
  localparam int WB_ENTRIES = `BENCH_REGION_ENTRIES;
`else
  localparam int WB_ENTRIES = 80;
`endif
  localparam int WB_PC_W = 15 - ((WB_ENTRIES > 64) ? 7 : 6) + 15;
  logic [WB_PC_W+46:0] wb_input_before;
  logic [34*4-1:0]     wb_search_before;

  always @(negedge clk) begin
    wb_input_before = dut.u_update.u_queue.input_data;
    wb_search_before = dut.u_update.target_value;
  end

  function void wb_expect(string name, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected)
      fail($sformatf("white-box: %s is %h after reset, expected %h", name, seen, expected));
  endfunction

`define WB_BANK_RESET(k) \
    wb_expect(`"bank k compare_valid`", dut.gen_bank[k].u_bank.compare_valid, 0); \
    wb_expect(`"bank k result_hit`", dut.gen_bank[k].u_bank.result_hit, 0); \
    wb_expect(`"bank k update_read`", dut.gen_bank[k].u_bank.update_read, 0); \
    wb_expect(`"bank k update_match_ways`", dut.gen_bank[k].u_bank.update_match_ways, 0);

`define WB_QUEUE_ENTRY(i) \
    wb_expect(`"queue entry i`", dut.u_update.u_queue.gen_entry[i].data, wb_input_before);

  task automatic check_core_reset_state();
    logic [33:0] value;
    wb_reset_checks++;
    // lookup pipe and prediction port
    wb_expect("port_valid", dut.u_lookup.port_valid, 0);
    wb_expect("fetch_ready_reg", dut.u_lookup.fetch_ready_reg, 0);
    wb_expect("lookup compare_valid", dut.u_lookup.compare_valid, 0);
    wb_expect("select_valid", dut.u_lookup.select_valid, 0);
    wb_expect("target_valid", dut.u_lookup.target_valid, 0);
    `WB_BANK_RESET(0) `WB_BANK_RESET(1) `WB_BANK_RESET(2) `WB_BANK_RESET(3)
    `WB_BANK_RESET(4) `WB_BANK_RESET(5) `WB_BANK_RESET(6) `WB_BANK_RESET(7)
    wb_expect("target_hit", dut.u_select.target_hit, 0);
    wb_expect("pred_valid, pred_hit, pred_position, target_word",
              {dut.u_target.pred_valid, dut.u_target.pred_hit, dut.u_target.pred_position, dut.u_target.target_word}, 0);
    wb_expect("read_pending, bank_result_valid", {dut.read_pending, dut.bank_result_valid}, 0);
    // update path
    wb_expect("bank_request, bank_write, waiting, deciding, step_walk",
              {dut.u_update.bank_request, dut.u_update.bank_write, dut.u_update.waiting, dut.u_update.deciding,
               dut.u_update.step_walk}, 0);
    wb_expect("walk_set", dut.u_update.walk_set, 0);
    wb_expect("wait_count, stall_request", {dut.u_update.wait_count, dut.u_update.stall_request}, 0);
    wb_expect("reclaim_active, reclaim_entry, reclaim_next",
              {dut.u_update.reclaim_active, dut.u_update.reclaim_entry, dut.u_update.reclaim_next}, 0);
    wb_expect("write_done", dut.u_update.write_done, 0);
    wb_expect("valid_entries", dut.u_update.valid_entries, 0);
    wb_expect("clear_active, clear_write, clear_row, first_drain",
              {dut.u_update.clear_active, dut.u_update.clear_write, dut.u_update.clear_row, dut.u_update.first_drain},
              {1'b1, 1'b1, 8'd0, 1'b0});
    // queue: pointers and counts reset; the input stage and every entry loaded from the port
    wb_expect("input_valid, write_pointer, read_pointer, occupancy, upd_ready_reg",
              {dut.u_update.u_queue.input_valid, dut.u_update.u_queue.write_pointer, dut.u_update.u_queue.read_pointer,
               dut.u_update.u_queue.occupancy, dut.u_update.u_queue.upd_ready_reg}, 0);
    `WB_QUEUE_ENTRY(0) `WB_QUEUE_ENTRY(1) `WB_QUEUE_ENTRY(2) `WB_QUEUE_ENTRY(3)
    `WB_QUEUE_ENTRY(4) `WB_QUEUE_ENTRY(5) `WB_QUEUE_ENTRY(6) `WB_QUEUE_ENTRY(7)
    `WB_QUEUE_ENTRY(8) `WB_QUEUE_ENTRY(9) `WB_QUEUE_ENTRY(10) `WB_QUEUE_ENTRY(11)
    `WB_QUEUE_ENTRY(12) `WB_QUEUE_ENTRY(13) `WB_QUEUE_ENTRY(14) `WB_QUEUE_ENTRY(15)
    // region table: counts reset, values loaded with the search value
    for (int i = 0; i < WB_ENTRIES; i++) begin
      if (dut.u_update.u_region.counts[15*i +: 15] !== 15'd0)
        fail($sformatf("white-box: region count %0d is %0d after reset", i, dut.u_update.u_region.counts[15*i +: 15]));
      value = dut.u_update.u_region.values[34*i +: 34];
      if (value !== wb_search_before[34*(i*4/WB_ENTRIES) +: 34])
        fail($sformatf("white-box: region value %0d is %h after reset, the search value was %h", i, value,
                       wb_search_before[34*(i*4/WB_ENTRIES) +: 34]));
    end
    // registers of the ring's core side
    wb_expect("command_write, command_addr, command_clear, region_ring_index",
              {dut.u_regs.command_write, dut.u_regs.command_addr, dut.u_regs.command_clear, dut.u_regs.region_ring_index}, 0);
    wb_expect("event_pulse, discarded_count", {dut.u_regs.event_pulse, dut.u_regs.discarded_count}, 0);
    wb_expect("counters", dut.u_regs.event_counts, 0);
    wb_expect("reading, core_ack, clear_pending, clear_request, core_busy",
              {dut.u_regs.reading, dut.u_regs.core_ack, dut.u_regs.clear_pending, dut.u_regs.clear_request,
               dut.u_regs.core_busy}, 5'b00001);
  endtask

  task automatic check_ring_reset_state();
    wb_reset_checks++;
    wb_expect("request_held, ring_req, answer_ready, ring_out_valid",
              {dut.u_ring.request_held, dut.u_ring.ring_req, dut.u_ring.answer_ready, dut.u_ring.ring_out_valid}, 0);
    wb_expect("ring_out_data", dut.u_ring.ring_out_data, 0);
  endtask

  always @(negedge dut.reset) begin
    #0.01;
    check_core_reset_state();
  end

  always @(negedge dut.ring_reset) begin
    #0.01;
    check_ring_reset_state();
  end

`endif

  // main

  initial begin
    int seed;
    int cycles;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(rnd());
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    cycles = 8000;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
    void'($value$plusargs("trace_to_ns=%f", trace_to_ns));
    void'($value$plusargs("cycles=%d", cycles));
    foreach (lookup_bank_history[i])
      lookup_bank_history[i] = -1;
    foreach (last_lookup_on_bank[i])
      last_lookup_on_bank[i] = -100;
    foreach (seen_floor[i])
      seen_floor[i] = 0;
    model = new(64);

    case (test_name)
      "latency":        run_latency();
      "capacity":       run_capacity();
      "workload":       run_workload();
      "random":         run_random(cycles);
      "hammer":         run_hammer();
      "reclaim":        run_reclaim();
      "clear":          run_clear();
      "resets":         run_resets();
      "reset_transfer": run_reset_transfer();
      "ring":           run_ring();
      "saturate":       run_saturate();
      default:          fail({"unknown test ", test_name});
    endcase

    traffic_off();
    clocks(20);
    if (pending_lookups.size() != 0)
      fail($sformatf("%0d lookups left unanswered", pending_lookups.size()));
    $display("%s: %0d predictions with one allowed answer, %0d that showed an update visible", test_name,
             exact_predictions, proofs_made);
`ifdef BTB_WHITEBOX
    $display("%s: white-box: %0d cycles of macro pins checked, %0d macro reads, %0d reset states checked", test_name,
             wb_cycles_checked, wb_macro_reads, wb_reset_checks);
    if (wb_cycles_checked == 0 || wb_reset_checks == 0)
      fail("white-box: nothing checked");
`endif
    $display("%s: %0d checks, %0d errors, %0d cycles", test_name, checks, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
