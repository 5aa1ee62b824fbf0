--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -264,6 +264,70 @@
   bit          fetch_ready_before = 1;
   bit          clear_maybe = 0;
 
+  // DISABLE (release 1.1)
+  // A prediction follows a write from cycle w + 2 and a branch from the edge that ends cycle w + 1, where the
+  // write edge ends cycle w. Only the white-box build sees that edge. The port build knows that it lies between
+  // the request's arrival and the response's departure, and places it afterwards from what the transfers showed.
+  typedef struct {
+    int cycle;
+    bit fits_old;
+    bit fits_new;
+  } disable_seen_t;
+
+  typedef struct {
+    int      cycle;
+    branch_t b;
+    int      setting;
+  } deferred_t;
+
+  logic [1:0]    disable_setting = 2'b00;
+  logic [1:0]    disable_old = 2'b00;
+  logic [1:0]    disable_new = 2'b00;
+  bit            disable_pending = 0;
+  logic [47:0]   disable_packet = '0;
+  int            disable_arrive = -1;
+  int            disable_leave = -1;
+  int            disable_edge = -1;
+  int            ring_edge_cycle = 0;
+  int            window_low = 0;
+  int            window_high = 0;
+  bit            window_open = 0;
+  disable_seen_t window_predictions[$];
+  disable_seen_t window_branches[$];
+  deferred_t     deferred[$];
+  bit            safe_branches = 0;
+  int            edge_predicted[64];
+  int            edge_accepted[64];
+  logic [1:0]    window_from = 2'b00;
+  int unsigned   predictions_off = 0;
+  int unsigned   branches_dropped = 0;
+  int unsigned   edges_placed = 0;
+  logic [1:0]    disable_before_reset = 2'b00;
+  logic [1:0]    disable_data = 2'b00;
+  bit            disable_reset_seen = 0;
+  bit            burst_at_push = 0;
+
+  // setting of field f (0 PREDICTION, 1 LEARNING) for a prediction driven in cycle c, or a branch accepted at the
+  // edge that ends it: 0 or 1, or 2 where the ports leave it open
+  function int disable_applies(int f, int c);
+    int lag;
+    // predictions up to two cycles after the core reset falls come before the reset acts
+    if (f == 0 && core_state == CORE_RESET && c >= core_fall_cycle && c <= core_fall_cycle + 2)
+      return disable_before_reset[0];
+    if (!disable_pending || disable_old[f] == disable_new[f])
+      return disable_setting[f];
+    lag = (f == 0) ? 1 : 0;
+`ifdef BTB_WHITEBOX
+    return (disable_edge >= 0 && c > disable_edge + lag) ? disable_new[f] : disable_old[f];
+`else
+    if (disable_arrive < 0 || c <= disable_arrive + lag)
+      return disable_old[f];
+    if (disable_leave >= 0 && c >= disable_leave + lag)
+      return disable_new[f];
+    return 2;
+`endif
+  endfunction
+
   function void raise_floor(int unsigned s);
     if (s > seq_counter)
       s = seq_counter;
@@ -308,6 +372,7 @@
   logic [47:0] code_base;
   logic [33:0] region_pool[$];
   int          hammer_bank = 0;
+  int          hammer_rows = 256;
   int          hot_sets[$];
   int          hot_tags[$];
   branch_t     known[$];
@@ -334,7 +399,7 @@
       FETCH_STREAM:
         address = next_stream_address();
       FETCH_HAMMER: begin
-        set = (urange(256) << 3) | hammer_bank;
+        set = (urange(hammer_rows) << 3) | hammer_bank;
         if (known.size() > 0 && chance(50)) begin
           address = known[urange(known.size())].pc;
           address[8:6] = hammer_bank[2:0];
@@ -366,6 +431,8 @@
     branch_t b;
     int set;
     int k;
+    if (safe_branches)
+      return safe_branch();
     k = urange(100);
     if (test_name == "workload") begin
       b.pc = code_base + {rnd() % 48'h20000} & ~48'h3;
@@ -422,6 +489,7 @@
     judge = (c >= 3);
 `ifdef BTB_WHITEBOX
     whitebox_cycle(c);
+    whitebox_disable(c, !core_reset_low && c > core_fall_cycle + 3 && c >= 3);
 `endif
 
     if (c >= trace_from && c <= trace_to)
@@ -557,7 +625,25 @@
 `endif
   endfunction
 
+  // a branch accepted while LEARNING is 1 is dropped; where the ports leave the setting open, it waits with every
+  // branch after it until the queue is idle and UPDATES_APPLIED tells
   function void accept_update(int c, branch_t b);
+    int setting;
+    setting = disable_applies(1, c);
+    edge_accepted[c % 64] = c;
+    if (setting == 1) begin
+      model.drop_branch();
+      branches_dropped++;
+      if (c >= trace_from && c <= trace_to)
+        $display("trace cycle %0d: branch dropped: pc %h target %h taken %b", c, b.pc, b.target, b.taken);
+    end else if (setting == 2 || deferred.size() > 0) begin
+      deferred.push_back('{c, b, setting});
+    end else begin
+      sequence_update(c, b);
+    end
+  endfunction
+
+  function void sequence_update(int c, branch_t b);
     update_log_t entry;
     bit reclaiming;
     reclaiming = model.reclaim_active;
@@ -590,6 +676,8 @@
     lookup_rec rec;
     answer_t seen;
     int found;
+    int found_off;
+    int setting;
     int allowed;
     int unsigned shown;
     int s;
@@ -638,7 +726,12 @@
       fail($sformatf("pred_target %h has low bits set", pred_target));
     if (!pred_hit && (pred_position != 0 || pred_target != 0))
       fail($sformatf("miss with position %0d target %h", pred_position, pred_target));
+    setting = disable_applies(0, c);
+    if (setting != 2)
+      edge_predicted[c % 64] = c;
     if (rec.lenient) begin
+      if (setting == 1 && pred_hit)
+        fail($sformatf("lookup of %h accepted in cycle %0d hits while DISABLE.PREDICTION is 1", rec.address, rec.accept));
       if (pred_hit)
         hits_matched++;
       return;
@@ -652,13 +745,31 @@
         shown = proofs[j].seq;
     // a version is allowed if no later one was seen on this set, and no update shown visible replaced it
     found = -1;
+    found_off = -1;
     allowed = 0;
     for (int i = 0; i < rec.answers.size(); i++)
       if (rec.seqs[i] >= seen_floor[s] && (i + 1 == rec.answers.size() || rec.seqs[i + 1] > shown)) begin
         allowed++;
-        if (found < 0 && rec.answers[i] == seen)
+        if (found < 0 && model.shown(rec.answers[i], 0) == seen)
           found = i;
+        if (found_off < 0 && model.shown(rec.answers[i], 1) == seen)
+          found_off = i;
       end
+
+    // a prediction with PREDICTION at 1 shows nothing of the array, nor does a miss that it may explain
+    if (setting == 1) begin
+      predictions_off++;
+      if (found_off < 0)
+        fail($sformatf("lookup of %h accepted in cycle %0d: seen %s while DISABLE.PREDICTION is 1", rec.address,
+                       rec.accept, answer_text(seen)));
+      return;
+    end
+    if (setting == 2) begin
+      window_predictions.push_back('{c, disable_old[0] ? found_off >= 0 : found >= 0,
+                                     disable_new[0] ? found_off >= 0 : found >= 0});
+      if (found_off >= 0 && !seen.hit)
+        return;
+    end
     if (found < 0) begin
       text = "";
       for (int i = 0; i < rec.answers.size(); i++)
@@ -750,6 +861,8 @@
 `ifdef BTB_WHITEBOX
           whitebox_clear_seen();
 `endif
+          if (deferred.size() > 0)
+            fail("bench: a clear started with branches around a DISABLE write still to be placed");
           model.clear();
           new_epoch();
           base_valid = 0;
@@ -787,8 +900,8 @@
         end
         if (!ur && !clear_pending) begin
           upd_full_cycles++;
-          if (seq_counter - floor_seq < QUEUE_DEPTH)
-            fail($sformatf("upd_ready 0 with at most %0d updates queued", seq_counter - floor_seq));
+          if (seq_counter - floor_seq + deferred.size() < QUEUE_DEPTH)
+            fail($sformatf("upd_ready 0 with at most %0d updates queued", seq_counter - floor_seq + deferred.size()));
         end
       end
     endcase
@@ -819,6 +932,19 @@
     if (model != null)
       model.reset();
 `ifdef BTB_WHITEBOX
+    disable_before_reset = (disable_pending && disable_edge >= 0) ? disable_new : disable_setting;
+`else
+    disable_before_reset = disable_setting;
+`endif
+    disable_reset_seen = disable_pending;
+    disable_setting = 2'b00;
+    disable_old = 2'b00;
+    disable_new = 2'b00;
+    deferred.delete();
+    window_predictions.delete();
+    window_branches.delete();
+    window_open = 0;
+`ifdef BTB_WHITEBOX
     whitebox_reset_seen();
 `endif
     new_epoch();
@@ -936,6 +1062,8 @@
         resp_data = packet[31:0];
         resp_time = $realtime;
         responses_seen++;
+        if (disable_pending && req_write && req_addr == 8'h0A)
+          disable_leave = ring_edge_cycle + 1;
         if (req_write && req_addr == 8'h01 && req_data[0]) begin
           if (resp_error) begin
             clear_pending = 0;
@@ -952,6 +1080,10 @@
       packet = ring_tx.pop_front();
       ring_in_valid = 1;
       ring_in_data = packet;
+      if (burst_at_push && disable_pending && packet === disable_packet) begin
+        upd_mode = UPD_RANDOM;
+        burst_at_push = 0;
+      end
       if (for_this_node(packet)) begin
         if (req_active && !resp_seen) begin
           second_requests++;
@@ -987,6 +1119,13 @@
   always @(negedge ring_clk)
     ring_step();
 
+  // the margin of one cycle covers a core edge that coincides with the ring edge
+  always @(posedge ring_clk) begin
+    ring_edge_cycle = cycle;
+    if (disable_pending && disable_arrive < 0 && ring_in_valid === 1'b1 && ring_in_data === disable_packet)
+      disable_arrive = cycle - 1;
+  end
+
   always @(negedge ring_rst_n) begin
     ring_reset_low = 1;
     ring_fall_cycle = ring_cycle;
@@ -1117,7 +1256,7 @@
 
   function void learn_applied(logic [15:0] value);
     int unsigned processed;
-    if (value == 16'hFFFF || value < applied_base)
+    if (value == 16'hFFFF || value < applied_base || deferred.size() > 0)
       return;
     processed = value - applied_base;
     if (processed > seq_counter - epoch_seq) begin
@@ -2223,7 +2362,7 @@
   endtask
 
   function bit is_mapped(logic [7:0] address);
-    if (address <= 8'h09)
+    if (address <= 8'h0A)
       return 1;
     if (address >= 8'h40 && address < 8'h40 + 8'(region_entries))
       return 1;
@@ -2241,7 +2380,7 @@
     reg_read(8'h02, value);
     if (value[1:0] !== 2'b01 || value[20:16] !== 0 || value[31:21] !== 0 || value[7:2] !== 0 || value[15] !== 0)
       fail($sformatf("STATUS %h after reset", value));
-    for (int a = 3; a <= 9; a++) begin
+    for (int a = 3; a <= 10; a++) begin
       reg_read(8'(a), value);
       if (value !== 0)
         fail($sformatf("register %h is %h after reset", a, value));
@@ -2574,6 +2713,8 @@
     reg_read(8'h00, value);
     if (value[31:24] != 8'h4A)
       fail("ID changed after refused writes");
+    write_disable(32'hFFFF_FFFC);
+    read_disable("after a write with its fields at 0");
     check_state(1);
 
     // a second request before the first is answered gets no response
@@ -2845,6 +2986,660 @@
              "UPDATES_APPLIED", model.dropped, model.invalidated, model.reclaims, stall_count, clears_seen);
   endtask
 
+  // DISABLE (release 1.1)
+
+  logic [33:0] anchor_region;
+  branch_t     pool[$];
+  branch_t     safe_sent[$];
+  int          safe_count = 0;
+
+  // a taken branch in the anchor's region to a set of rows 192 to 255 outside bank 0, which no other traffic reads
+  // or writes, so that its outcome may wait until the queue is idle
+  function branch_t safe_branch();
+    branch_t b;
+    safe_count++;
+    b = branch(make_pc(((192 + (safe_count / 7) % 64) << 3) | (1 + safe_count % 7), urange(1 << tag_bits), urange(16)),
+               make_target(anchor_region), 1);
+    safe_sent.push_back(b);
+    return b;
+  endfunction
+
+  task automatic disable_read(string why);
+    logic [31:0] value;
+    reg_read(8'h0A, value);
+    if (value !== model.read_disable())
+      fail($sformatf("DISABLE reads %h %s, expected %h", value, why, model.read_disable()));
+  endtask
+
+  // the transfers that the ports left open must fit one write edge between the request and the response
+  function void place_edge();
+    bit fits;
+    fits = 0;
+    for (int w = window_low; w <= window_high && !fits; w++) begin
+      fits = 1;
+      foreach (window_predictions[i])
+        if (!((window_predictions[i].fits_old && window_predictions[i].cycle <= w + 1) ||
+              (window_predictions[i].fits_new && window_predictions[i].cycle >= w + 2)))
+          fits = 0;
+      foreach (window_branches[i])
+        if (window_branches[i].fits_old ? window_branches[i].cycle > w : window_branches[i].cycle < w + 1)
+          fits = 0;
+    end
+    if (!fits)
+      fail($sformatf("%0d predictions and %0d branches around a DISABLE write fit no write edge between cycles %0d and %0d",
+                     window_predictions.size(), window_branches.size(), window_low, window_high));
+    if (window_predictions.size() + window_branches.size() > 0)
+      edges_placed++;
+    window_predictions.delete();
+    window_branches.delete();
+    window_open = 0;
+  endfunction
+
+  // answer: 0 success, 1 an error, 2 either, when a core reset meets the request
+  task automatic disable_write(logic [31:0] data, int answer = 0);
+    ring_result_t r;
+    bit open;
+    if (window_open)
+      fail("bench: a DISABLE write while branches around the last one are still to be placed");
+    ring_acquire();
+    disable_old = disable_setting;
+    disable_new = data[1:0];
+    disable_data = data[1:0];
+    disable_reset_seen = 0;
+    disable_packet = request_packet(1, 8'h0A, data);
+    disable_arrive = -1;
+    disable_leave = -1;
+    disable_edge = -1;
+    disable_pending = 1;
+    ring_transfer(1, 8'h0A, data, r);
+    ring_release();
+    checks++;
+
+    if (r.got && !r.error) begin
+      disable_setting = disable_new;
+      model.write_disable({30'd0, disable_new});
+      window_low = disable_arrive;
+      window_high = disable_leave - 1;
+    end else begin
+      // nothing changed, so every transfer must have followed the old setting
+      disable_new = disable_old;
+      window_low = 1 << 30;
+      window_high = 1 << 30;
+      foreach (deferred[i])
+        if (deferred[i].setting == 2)
+          deferred[i].setting = disable_old[1];
+    end
+`ifdef BTB_WHITEBOX
+    if (r.got && !r.error && disable_edge < 0 && !disable_reset_seen)
+      fail("white-box: DISABLE write answered with success and no write edge");
+    if (disable_edge >= 0 && disable_leave >= 0 && disable_edge >= disable_leave)
+      fail($sformatf("white-box: DISABLE write edge in cycle %0d, after the response left in cycle %0d", disable_edge,
+                     disable_leave - 1));
+`endif
+    open = 0;
+    foreach (deferred[i])
+      if (deferred[i].setting == 2)
+        open = 1;
+    window_from = disable_old;
+    disable_pending = 0;
+    window_open = 1;
+    if (!open)
+      place_edge();
+    if (!r.got || (answer == 0 && r.error) || (answer == 1 && !r.error))
+      fail($sformatf("DISABLE write of %h answered with %s", data, !r.got ? "nothing" : r.error ? "an error" : "success"));
+  endtask
+
+  // With the queue idle, UPDATES_APPLIED tells how many of the waiting branches the array took. The setting changes
+  // once, so with LEARNING going from 0 to 1 the first of the open ones were taken, and from 1 to 0 the last.
+  task automatic disable_resolve();
+    logic [31:0] applied;
+    logic [31:0] discarded;
+    logic [1:0]  from;
+    int taken_up;
+    int open;
+    int certain;
+    int index;
+    bit take;
+    if (deferred.size() == 0) begin
+      if (window_open)
+        place_edge();
+      return;
+    end
+    reg_read(8'h08, applied);
+    reg_read(8'h06, discarded);
+    from = window_from;
+    taken_up = int'(applied[15:0]) + int'(discarded[15:0]) - int'(accepted_since_reset);
+    open = 0;
+    certain = 0;
+    foreach (deferred[i])
+      if (deferred[i].setting == 2)
+        open++;
+      else if (deferred[i].setting == 0)
+        certain++;
+    if (taken_up < certain || taken_up > certain + open) begin
+      fail($sformatf("UPDATES_APPLIED shows %0d of %0d waiting branches taken, expected %0d to %0d", taken_up,
+                     deferred.size(), certain, certain + open));
+      taken_up = (taken_up < certain) ? certain : certain + open;
+    end
+    index = 0;
+    foreach (deferred[i]) begin
+      if (deferred[i].setting == 2) begin
+        take = from[1] ? index >= open - (taken_up - certain) : index < taken_up - certain;
+        window_branches.push_back('{deferred[i].cycle, take ^ from[1], !(take ^ from[1])});
+        index++;
+      end else begin
+        take = deferred[i].setting == 0;
+      end
+      if (take) begin
+        sequence_update(deferred[i].cycle, deferred[i].b);
+      end else begin
+        model.drop_branch();
+        branches_dropped++;
+      end
+    end
+    deferred.delete();
+    raise_floor(seq_counter);
+    if (window_open)
+      place_edge();
+  endtask
+
+  task automatic disable_quiet();
+    traffic_off();
+    fetch_q.delete();
+    upd_q.delete();
+    burst_at_push = 0;
+  endtask
+
+  // idle, branches placed, counters against the model
+  task automatic disable_settle(bit regions);
+    disable_quiet();
+    clocks(10);
+    wait_idle();
+    disable_resolve();
+    safe_branches = 0;
+    check_counters();
+    if (regions)
+      check_regions();
+  endtask
+
+  // lookups at idle, each with one allowed answer, with PREDICTION at 0 meanwhile
+  task automatic disable_probe(branch_t list[$]);
+    logic [47:0] addresses[$];
+    logic [1:0]  kept;
+    kept = disable_setting;
+    if (kept[0])
+      disable_write({30'd0, kept[1], 1'b0});
+    foreach (list[i])
+      addresses.push_back(list[i].pc);
+    look_up(addresses);
+    if (kept[0])
+      disable_write({30'd0, kept});
+  endtask
+
+  task automatic disable_clear(logic [31:0] data);
+    reg_write(8'h01, data);
+    for (int i = 0; i < 2000 && core_state == CORE_RUN; i++)
+      clocks(1);
+    disable_quiet();
+  endtask
+
+  task automatic disable_running();
+    wait_running();
+    resync_base();
+  endtask
+
+  // the anchor, whose region the waiting branches use, and the pool that edge lookups hit in bank 0
+  task automatic disable_refill();
+    branch_t list[$];
+    pool.delete();
+    list.push_back(branch(make_pc(191 * 8, 3, 15), make_target(anchor_region), 1));
+    for (int row = 160; row < 176; row++) begin
+      pool.push_back(branch(make_pc(row * 8, 5, 15), make_target(region_pool[row % 4]), 1));
+      list.push_back(pool[pool.size() - 1]);
+    end
+    install(list);
+    wait_idle();
+  endtask
+
+  // Every ring access of the DISABLE runs goes through this one process. The simulator expands a task at each place
+  // that calls it, and the bench would otherwise take far longer to build.
+  typedef enum int {DO_WRITE, DO_READ, DO_SETTLE, DO_PROBE, DO_REGISTER, DO_ERROR, DO_CLEAR, DO_RUNNING, DO_REFILL,
+                    DO_IDLE, DO_INSTALL, DO_LOOKUP} disable_op_t;
+
+  disable_op_t op_kind;
+  bit          op_go = 0;
+  bit          op_flag;
+  int          op_answer;
+  logic [7:0]  op_address;
+  logic [31:0] op_data;
+  string       op_text;
+  branch_t     op_list[$];
+  logic [47:0] op_addresses[$];
+
+  initial
+    forever begin
+      @(negedge clk);
+      if (op_go) begin
+        case (op_kind)
+          DO_WRITE:    disable_write(op_data, op_answer);
+          DO_READ:     disable_read(op_text);
+          DO_SETTLE:   disable_settle(op_flag);
+          DO_PROBE:    disable_probe(op_list);
+          DO_REGISTER: reg_read(op_address, op_data);
+          DO_ERROR:    expect_error(op_flag, op_address, op_data, op_text);
+          DO_CLEAR:    disable_clear(op_data);
+          DO_RUNNING:  disable_running();
+          DO_REFILL:   disable_refill();
+          DO_IDLE:     wait_idle();
+          DO_INSTALL:  install(op_list);
+          DO_LOOKUP:   look_up(op_addresses);
+        endcase
+        op_go = 0;
+      end
+    end
+
+  task automatic disable_do(disable_op_t kind);
+    op_kind = kind;
+    op_go = 1;
+    while (op_go)
+      clocks(1);
+  endtask
+
+  task automatic write_disable(logic [31:0] data, int answer = 0);
+    op_data = data;
+    op_answer = answer;
+    disable_do(DO_WRITE);
+  endtask
+
+  task automatic read_disable(string why);
+    op_text = why;
+    disable_do(DO_READ);
+  endtask
+
+  task automatic settle(bit regions);
+    op_flag = regions;
+    disable_do(DO_SETTLE);
+  endtask
+
+  task automatic probe(branch_t list[$]);
+    op_list = list;
+    disable_do(DO_PROBE);
+  endtask
+
+  task automatic read_register(logic [7:0] address, output logic [31:0] value);
+    op_address = address;
+    disable_do(DO_REGISTER);
+    value = op_data;
+  endtask
+
+  task automatic refused_request(bit write, logic [7:0] address, string why);
+    op_flag = write;
+    op_address = address;
+    op_data = write ? 32'h3 : 32'h0;
+    op_text = why;
+    disable_do(DO_ERROR);
+  endtask
+
+  task automatic install_branches(branch_t list[$]);
+    op_list = list;
+    disable_do(DO_INSTALL);
+  endtask
+
+  task automatic look_up_all(logic [47:0] list[$]);
+    op_addresses = list;
+    disable_do(DO_LOOKUP);
+  endtask
+
+  // CONTROL written, and the clear that it starts seen to begin
+  task automatic clear_now(logic [31:0] data = 32'h1);
+    op_data = data;
+    disable_do(DO_CLEAR);
+  endtask
+
+  task automatic disable_traffic();
+    fetch_mode = FETCH_HOT;
+    fetch_percent = 100;
+    upd_mode = UPD_RANDOM;
+    upd_interval = 0;
+    upd_percent = 100;
+  endtask
+
+  // read-back, reserved bits, and no effect on CONTROL or from it
+  task automatic disable_registers();
+    logic [31:0] patterns[$];
+    int clears;
+    read_disable("after start-up");
+    patterns = '{32'hFFFF_FFFF, 32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFFC, 32'hAAAA_AAAA, 32'h5555_5555, 32'h8000_0001,
+                 32'h7FFF_FFFE};
+    repeat (6)
+      patterns.push_back(rnd());
+    foreach (patterns[i]) begin
+      write_disable(patterns[i]);
+      read_disable($sformatf("after a write of %h", patterns[i]));
+    end
+
+    write_disable(32'h1);
+    clears = clears_seen;
+    clear_now(32'h2);
+    clocks(400);
+    if (core_state != CORE_RUN || clears_seen != clears)
+      fail("a write of DISABLE or of CONTROL with CLEAR at 0 started a clear");
+    read_disable("after a write of CONTROL with bit 1 at 1");
+    settle(0);
+    clear_now(32'h3);
+    disable_do(DO_RUNNING);
+    read_disable("after a clear");
+    disable_do(DO_REFILL);
+    refused_request(0, 8'h0B, "read of an unmapped address");
+    refused_request(1, 8'h0B, "write to an unmapped address");
+    read_disable("after a write to 0x0B");
+    write_disable(32'h0);
+    $display("disable: read-back of %0d patterns", patterns.size());
+  endtask
+
+  // A lookup in every cycle around the write edge, and a branch in every cycle from the request on. The white-box
+  // build checks each against the table, the port build that one write edge fits them all.
+  task automatic disable_edge_case(logic [1:0] from, logic [1:0] to);
+    logic [47:0] address;
+    if (disable_setting != from)
+      write_disable({30'd0, from});
+    safe_sent.delete();
+    for (int i = 0; i < 160; i++) begin
+      address = pool[urange(pool.size())].pc;
+      address[5:2] = urange(16);
+      fetch_q.push_back(address);
+    end
+    fetch_mode = FETCH_QUEUE;
+    clocks(20);
+    safe_branches = 1;
+    upd_interval = 0;
+    upd_percent = 100;
+    burst_at_push = 1;
+    write_disable({30'd0, to});
+`ifdef BTB_WHITEBOX
+    for (int c = disable_edge - 4; c <= disable_edge + 4; c++)
+      if (edge_predicted[c % 64] != c || edge_accepted[c % 64] != c)
+        fail($sformatf("bench: no %0s in cycle %0d, around the write edge of cycle %0d",
+                       edge_predicted[c % 64] != c ? "prediction" : "branch accepted", c, disable_edge));
+`endif
+    settle(0);
+    probe(safe_sent);
+  endtask
+
+  // each field alone and both, set and cleared, with a lookup and a branch offered in every cycle
+  task automatic disable_traffic_writes();
+    logic [1:0] values[$];
+    values = '{2'b01, 2'b00, 2'b10, 2'b00, 2'b11, 2'b00, 2'b01, 2'b11, 2'b10, 2'b01, 2'b00, 2'b11, 2'b01, 2'b00};
+    foreach (values[i]) begin
+      disable_traffic();
+      poll_enable = 1;
+      clocks(150);
+`ifndef BTB_WHITEBOX
+      // the port build cannot tell at once which branches a LEARNING change drops
+      if (values[i][1] != disable_setting[1]) begin
+        safe_branches = 1;
+        upd_held = 0;
+      end
+`endif
+      write_disable({30'd0, values[i]});
+      clocks(150);
+      poll_enable = 0;
+      if (safe_branches || i % 3 == 2)
+        settle(i % 6 == 2);
+    end
+    settle(1);
+    $display("disable: %0d writes in traffic", values.size());
+  endtask
+
+  // dropped branches change no counter, STATUS, way or region, under lookups that would hold their bank
+  task automatic disable_counted_nowhere();
+    branch_t fill[$];
+    branch_t list[$];
+    logic [47:0] addresses[$];
+    logic [7:0]  addresses_read[$];
+    logic [31:0] earlier[$];
+    logic [31:0] value;
+    int free;
+    int row;
+
+    // every region entry in use
+    free = region_entries - model.entries_in_use();
+    for (int i = 0; i < free; i++)
+      fill.push_back(branch(make_pc(i * 8, 7, i % 16), make_target(rnd()), 1));
+    install_branches(fill);
+    disable_do(DO_IDLE);
+    if (model.entries_in_use() != region_entries || fill.size() == 0)
+      fail($sformatf("bench: %0d region entries in use after the fill", model.entries_in_use()));
+
+    write_disable(32'h2);
+    addresses_read = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A};
+    foreach (addresses_read[i]) begin
+      read_register(addresses_read[i], value);
+      earlier.push_back(value);
+    end
+
+    // misses to new regions, hits to new regions, not-taken hits, overwrites and installs, all in bank 0
+    foreach (fill[i]) begin
+      row = 80 + urange(80);
+      list.push_back(branch(make_pc(row * 8, 9, urange(16)), make_target(rnd()), 1));
+      list.push_back(branch(fill[i].pc, make_target(rnd()), 1));
+      list.push_back(branch(fill[(i + 7) % fill.size()].pc, fill[0].target, 0));
+      list.push_back(fill[(i + 3) % fill.size()]);
+      list.push_back(branch(make_pc(row * 8, 10, urange(16)), make_target(anchor_region), 1));
+    end
+    foreach (list[i])
+      upd_q.push_back(list[i]);
+    for (int i = 0; i < 400; i++)
+      addresses.push_back(fill[urange(fill.size())].pc);
+    foreach (addresses[i])
+      fetch_q.push_back(addresses[i]);
+    fetch_mode = FETCH_QUEUE;
+    upd_mode = UPD_QUEUE;
+    while (upd_q.size() > list.size() / 2) begin
+      read_register(8'h02, value);
+      if (value[20:16] !== 0 || value[1:0] !== 2'b01)
+        fail($sformatf("STATUS %h while branches are dropped", value));
+    end
+    drain_updates();
+    drain_fetch();
+    settle(1);
+    foreach (addresses_read[i]) begin
+      read_register(addresses_read[i], value);
+      if (value !== earlier[i])
+        fail($sformatf("register %h went from %h to %h while every branch was dropped", addresses_read[i], earlier[i],
+                       value));
+    end
+    look_up_all(addresses[0:63]);
+
+    // a clear leaves DISABLE, and discards nothing that was dropped
+    traffic_on();
+    upd_percent = 100;
+    clocks(100);
+    clear_now();
+    disable_do(DO_RUNNING);
+    read_disable("after a clear with LEARNING at 1");
+    read_register(8'h06, value);
+    if (value !== earlier[4])
+      fail($sformatf("UPDATES_DISCARDED went from %0d to %0d with every branch dropped", earlier[4], value));
+    disable_traffic();
+    clocks(200);
+    settle(1);
+    write_disable(32'h0);
+    disable_do(DO_REFILL);
+    $display("disable: %0d branches dropped", branches_dropped);
+  endtask
+
+  // branches queued before LEARNING goes to 1 are all applied, and upd_ready keeps its rule
+  task automatic disable_queued();
+    branch_t list[$];
+    int closed;
+    int seen_open;
+    int after_open;
+    hammer_bank = 4;
+    hammer_rows = 160;
+    fetch_mode = FETCH_HAMMER;
+    fetch_percent = 100;
+    clocks(20);
+    while (list.size() < 24)
+      list.push_back(branch(make_pc((urange(160) << 3) | 4, 11, urange(16)), make_target(anchor_region), 1));
+    foreach (list[i])
+      upd_q.push_back(list[i]);
+    upd_mode = UPD_QUEUE;
+    closed = 0;
+    for (int i = 0; i < 400 && closed < 8; i++) begin
+      clocks(1);
+      closed = (upd_ready === 1'b0) ? closed + 1 : 0;
+    end
+    if (closed < 8)
+      fail("bench: the queue did not fill under the lookups");
+
+    // the rest of the branches may be dropped
+    upd_q.delete();
+    upd_held = 0;
+    safe_sent.delete();
+    safe_branches = 1;
+    upd_mode = UPD_RANDOM;
+    upd_interval = 0;
+    upd_percent = 100;
+    write_disable(32'h2);
+
+    // once the queue has room, it never fills again
+    seen_open = 0;
+    after_open = 0;
+    for (int i = 0; i < 300; i++) begin
+      clocks(1);
+      if (upd_ready === 1'b1)
+        seen_open = 1;
+      else if (seen_open)
+        after_open++;
+    end
+    if (!seen_open)
+      fail("upd_ready stayed 0 with LEARNING at 1 and branches leaving the queue");
+    if (after_open != 0)
+      fail($sformatf("upd_ready fell for %0d cycles with LEARNING at 1 after the queue had room", after_open));
+    fetch_mode = FETCH_NONE;
+    fetch_held = 0;
+    hammer_rows = 256;
+    settle(1);
+    probe(list);
+    probe(safe_sent);
+    write_disable(32'h0);
+    $display("disable: queued branches applied with LEARNING at 1");
+  endtask
+
+  // a core reset sets DISABLE to 0, a clear and a ring reset leave it, and requests during a reset or a clear fail
+  task automatic disable_resets();
+    branch_t list[$];
+    logic [47:0] addresses[$];
+    real offsets[$];
+    while (list.size() < 8)
+      list.push_back(branch(make_pc(hot_sets[list.size()], hot_tags[0], list.size()), make_target(region_pool[list.size() % 4]),
+                            1));
+    foreach (list[i])
+      addresses.push_back(list[i].pc);
+
+    // PREDICTION across a clear
+    write_disable(32'h1);
+    install_branches(list);
+    disable_do(DO_IDLE);
+    look_up_all(addresses);
+    disable_traffic();
+    clocks(80);
+    clear_now();
+    write_disable(32'h0, 1);
+    refused_request(0, 8'h0A, "read of DISABLE during a clear");
+    disable_do(DO_RUNNING);
+    read_disable("after a clear with PREDICTION at 1");
+    disable_do(DO_REFILL);
+    install_branches(list);
+    disable_do(DO_IDLE);
+    look_up_all(addresses);
+    write_disable(32'h0);
+    look_up_all(addresses);
+
+    // both fields across a core reset
+    write_disable(32'h3);
+    disable_traffic();
+    clocks(100);
+    fork
+      pulse_core_reset(30, 0.3);
+      begin
+        clocks(6);
+        write_disable(32'h3, 1);
+      end
+    join
+    disable_quiet();
+    write_disable(32'h1, 1);
+    disable_do(DO_RUNNING);
+    read_disable("after a core reset");
+    disable_do(DO_REFILL);
+    install_branches(list);
+    disable_do(DO_IDLE);
+    look_up_all(addresses);
+    settle(1);
+
+    // a core reset at each point of a write's transfer: answered either way, and DISABLE at 0 after it
+    offsets = '{0.0, 9.5, 19.0, 28.5, 38.0, 47.5, 57.0, 66.5, 76.0, 85.5, 95.0};
+    foreach (offsets[i]) begin
+      fork
+        write_disable(32'h3, 2);
+        begin
+          #(offsets[i]);
+          rst_n = 0;
+          repeat (4) @(posedge clk);
+          #(clk_period * 0.4);
+          rst_n = 1;
+        end
+      join
+      disable_do(DO_RUNNING);
+      read_disable($sformatf("after a core reset %0.1f ns into a write", offsets[i]));
+    end
+    disable_do(DO_REFILL);
+
+    // a ring reset
+    write_disable(32'h1);
+    disable_traffic();
+    clocks(50);
+    pulse_ring_reset(4, 0.5);
+    ring_reset_first_access();
+    read_disable("after a ring reset");
+    settle(0);
+    look_up_all(addresses);
+    write_disable(32'h0);
+    look_up_all(addresses);
+    $display("disable: across clears and resets");
+  endtask
+
+  task automatic run_disable();
+    logic [1:0] cases[$];
+    anchor_region = rnd();
+    make_region_pool(10);
+    hot_sets.delete();
+    hot_tags.delete();
+    known.delete();
+    while (hot_sets.size() < 12)
+      hot_sets.push_back((urange(128) << 3) | (1 + hot_sets.size() % 3));
+    while (hot_tags.size() < 3)
+      hot_tags.push_back(urange(1 << tag_bits));
+    disable_do(DO_REFILL);
+
+    disable_registers();
+
+    cases = '{2'b00, 2'b01, 2'b01, 2'b00, 2'b00, 2'b10, 2'b10, 2'b00, 2'b00, 2'b11, 2'b11, 2'b00, 2'b01, 2'b10, 2'b10,
+              2'b01, 2'b01, 2'b11, 2'b11, 2'b10};
+    for (int i = 0; i < cases.size(); i += 2)
+      disable_edge_case(cases[i], cases[i + 1]);
+    $display("disable: %0d writes with a lookup and a branch in every cycle around them", cases.size() / 2);
+
+    disable_traffic_writes();
+    disable_queued();
+    disable_counted_nowhere();
+    disable_resets();
+    settle(1);
+    $display("disable: %0d predictions with PREDICTION at 1, %0d branches dropped, %0d write edges placed from the ports",
+             predictions_off, branches_dropped, edges_placed);
+  endtask
+
 `ifdef BTB_WHITEBOX
   // White-box checks, built only by make bench-configs (tools/bench.sh): sign-off forbids a bench
   // that reaches inside the design, and runs its bench on flattened netlists where these names do
@@ -3068,6 +3863,29 @@
     end
   endfunction
 
+  // DISABLE loads at the edge that ends the reading cycle of a write to 0x0A, and at no other
+  function void whitebox_disable(int c, bit judge);
+    logic [1:0] expected;
+    if (dut.u_regs.reading === 1'b1 && dut.u_regs.command_write === 1'b1 && dut.u_regs.command_addr === 8'h0A) begin
+      if (!disable_pending || disable_edge >= 0) begin
+        fail("white-box: DISABLE written with no write of it in flight");
+      end else begin
+        disable_edge = c;
+        if (disable_arrive < 0)
+          fail("white-box: DISABLE written before its request arrived");
+        if ({dut.u_regs.command_learning, dut.u_regs.command_clear} !== disable_data)
+          fail($sformatf("white-box: command_learning, command_clear %b%b for a write of %b", dut.u_regs.command_learning,
+                         dut.u_regs.command_clear, disable_data));
+      end
+    end
+    if (!judge)
+      return;
+    expected = (disable_pending && disable_edge >= 0 && c > disable_edge) ? disable_new : disable_setting;
+    if ({dut.u_regs.disable_learning, dut.u_regs.disable_prediction} !== expected)
+      fail($sformatf("white-box: disable_learning, disable_prediction %b%b in cycle %0d, expected %b",
+                     dut.u_regs.disable_learning, dut.u_regs.disable_prediction, c, expected));
+  endfunction
+
   // every word of every macro is zero after a clear
 `define WB_ZERO_BANK(k) \
     for (int r = 0; r < 256; r++) begin \
@@ -3165,6 +3983,8 @@
     // registers of the ring's core side
     wb_expect("command_write, command_addr, command_clear, region_ring_index",
               {dut.u_regs.command_write, dut.u_regs.command_addr, dut.u_regs.command_clear, dut.u_regs.region_ring_index}, 0);
+    wb_expect("command_learning, disable_prediction, disable_learning",
+              {dut.u_regs.command_learning, dut.u_regs.disable_prediction, dut.u_regs.disable_learning}, 0);
     wb_expect("event_pulse, discarded_count", {dut.u_regs.event_pulse, dut.u_regs.discarded_count}, 0);
     wb_expect("counters", dut.u_regs.event_counts, 0);
     wb_expect("reading, core_ack, clear_pending, clear_request, core_busy",
@@ -3227,7 +4047,8 @@
       "clear":          run_clear();
       "resets":         run_resets();
       "reset_transfer": run_reset_transfer();
-      "ring":           run_ring();
+      "ring":           begin run_ring(); run_disable(); end
+      "disable":        begin start_up(); run_disable(); end
       "saturate":       run_saturate();
       default:          fail({"unknown test ", test_name});
     endcase
