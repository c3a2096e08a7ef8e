diff -ru a/tb/lsq_ref_model.sv b/tb/lsq_ref_model.sv
--- a/tb/lsq_ref_model.sv
+++ b/tb/lsq_ref_model.sv
@@ -15,7 +15,7 @@
   localparam int FREE_WINDOW    = 12;   // ack transfer until the bank has freed the store entry
   localparam int RELEASE_WINDOW = 12;   // last condition of a barrier until loads are no longer held
   localparam int KILL_WINDOW    = 3;    // squash until a killed barrier no longer holds new loads
-  localparam int CFG_WINDOW     = 80;   // ring write until the core side uses the new control word
+  localparam int CFG_WINDOW     = 80;   // ring write until the core side uses it, a crossing after the response
   localparam int STATUS_WINDOW  = 80;   // core-side status change until the ring reads it
   localparam int STEAL_RUN      = 3;    // forwarding reads in a row after which a waiting drain may take the port
 
@@ -169,6 +169,7 @@
     int          ack_cycle = -1;
     int          lost;           // 0 no, 1 maybe, 2 yes
     bit          freed;
+    bit          single_early;   // may have taken its tag before the core side saw drain_single
   endclass
 
   class lsq_load;
@@ -234,7 +235,7 @@
 
   // Ring node: registers and the byte stream it must send
   class lsq_ring_model;
-    bit [2:0]    ctrl;
+    bit [3:0]    ctrl;
     bit [7:0]    packet [3];
     int          fill;
     bit [7:0]    expect_byte [$];
@@ -285,10 +286,17 @@
 
     // control word on the core side
     int             cfg_change [$];
-    bit [2:0]       cfg_old [$];
-    bit [2:0]       cfg_new [$];
-    bit [2:0]       cfg_now;
+    bit [3:0]       cfg_old [$];
+    bit [3:0]       cfg_new [$];
+    bit [3:0]       cfg_now;
     int             cfg_unknown_until;
+    int             first_reset_end;
+    int             single_since;     // first cycle of the current run of cycles that surely see drain_single
+    int             single_free;      // tags that were free then and not yet given to a drain marked early
+
+    // drain presented and not yet taken in the last cycle
+    bit             drn_waiting;
+    lsq_cycle_out   drn_last;
 
     // status on the core side: value and bits not yet decided
     bit [4:0]       status;
@@ -331,7 +339,10 @@
       last_reset = -1000;
       reset_end = -1000;
       cfg_now = 0;
-      cfg_unknown_until = -1000;
+      // undefined from power-up until the first ring reset ends
+      cfg_unknown_until = 32'h7fffffff;
+      first_reset_end = -1;
+      single_since = -1;
       status = 0;
       status_loose = 0;
     endfunction
@@ -339,7 +350,7 @@
     function void fail(string text);
       errors++;
       if (errors <= max_errors)
-        $display("BENCH FAIL cycle %0d: %s", now, text);
+        $display("BENCH FAIL cycle %0d (%0.3f ns): %s", now, $realtime, text);
     endfunction
 
     function lsq_cycle_in at(int cycle);
@@ -383,7 +394,7 @@
       return value ? 1 : 0;
     endfunction
 
-    function void ctrl_written(bit [2:0] value, int cycle);
+    function void ctrl_written(bit [3:0] value, int cycle);
       cfg_change.push_back(cycle);
       cfg_old.push_back(cfg_now);
       cfg_new.push_back(value);
@@ -395,19 +406,34 @@
       end
     endfunction
 
-    // The crossing sends the whole word again after a reset: the core side may hold zero for a while.
-    function void ctrl_resent(int cycle);
-      cfg_change.push_back(cycle);
-      cfg_old.push_back(3'b000);
-      cfg_new.push_back(cfg_now);
-    endfunction
-
-    // From an arbitrary start the ring side sends whatever word it holds once the core reset ends, so the core side
-    // is unknown until the word cleared by the first ring reset has crossed.
+    // From an arbitrary start the core side's copy is unknown until the word cleared by the first ring reset has
+    // crossed. The core reset of power-up must last until then, and the copy is kept through every later core reset.
     function void ctrl_unknown_after_start();
       cfg_unknown_until = now + CFG_WINDOW;
     endfunction
 
+    // Single drain mode: track the cycles that surely see drain_single. When such a run starts, the drains that may
+    // already hold a tag are marked: those committed before it, at most as many as there were free tags, the
+    // oldest first.
+    function void single_step();
+      if (cfg_bit(now, 3) != 1) begin
+        single_since = -1;
+        return;
+      end
+      if (single_since >= 0)
+        return;
+      single_since = now;
+      single_free = TAGS - outstanding_count();
+      foreach (drain_order[i])
+        single_mark(drain_order[i]);
+    endfunction
+
+    function void single_mark(lsq_store store);
+      store.single_early = single_since >= 0 && store.commit_port < single_since && single_free > 0;
+      if (store.single_early)
+        single_free--;
+    endfunction
+
     function void status_update(bit [4:0] value, bit [4:0] loose);
       if (value == status && loose == status_loose)
         return;
@@ -519,13 +545,18 @@
         if (last_reset != now - 1)
           core_reset();
         last_reset = now;
+        drn_waiting = 0;
         check_readies(out);
         return;
       end
       if (last_reset == now - 1) begin
         reset_end = now;
         core_reset();
-        ctrl_resent(now);
+        if (first_reset_end < 0) begin
+          first_reset_end = now;
+          if (now < cfg_unknown_until)
+            fail("bench broke the power-up order: the core reset ended before the control word cleared by the ring reset had surely crossed");
+        end
         ptr_seq = in.retire_ptr;
         for (int i = 0; i < HISTORY; i++)
           ptr_hist[i] = ptr_seq;
@@ -544,6 +575,8 @@
       end
 
       // Drains and acknowledgements at the port
+      single_step();
+      check_drain_held(in, out);
       check_drain(in, out);
       if (in.ack_xfer)
         take_ack(in.ack_tag);
@@ -742,6 +775,21 @@
 
     // Drains at the port
 
+    // A drain once presented stays, unchanged, until its transfer.
+    function void check_drain_held(lsq_cycle_in in, lsq_cycle_out out);
+      if (drn_waiting && !predict_only) begin
+        if (!out.drn_valid)
+          fail($sformatf("drn_valid fell before the drain of tag %0d was taken", drn_last.drn_tag));
+        else if (out.drn_tag != drn_last.drn_tag || out.drn_addr != drn_last.drn_addr ||
+                 out.drn_data != drn_last.drn_data || out.drn_be != drn_last.drn_be ||
+                 out.drn_kind != drn_last.drn_kind || out.drn_poison != drn_last.drn_poison)
+          fail($sformatf("drain of tag %0d changed before it was taken: addr %h data %h, was addr %h data %h",
+                         drn_last.drn_tag, out.drn_addr, out.drn_data, drn_last.drn_addr, drn_last.drn_data));
+      end
+      drn_waiting = out.drn_valid && !in.drn_xfer;
+      drn_last = out;
+    endfunction
+
     function void check_drain(lsq_cycle_in in, lsq_cycle_out out);
       lsq_store head;
       if (!out.drn_valid) begin
@@ -766,6 +814,9 @@
       if (head.drn_first < 0) begin
         head.drn_first = now;
         check_drain_order(head);
+        if (single_since >= 0 && !head.single_early && outstanding_count() > 0 && !predict_only)
+          fail($sformatf("single drain mode: drain of rob %0d presented while %0d drains are unacknowledged",
+                         head.rob, outstanding_count()));
       end
       if (!head.data_valid)
         fail($sformatf("drain of rob %0d presented before its store data arrived", head.rob));
@@ -1318,6 +1369,7 @@
 
     function void queue_drain(lsq_store store);
       int position;
+      single_mark(store);
       position = drain_order.size();
       while (position > 0 && drain_order[position - 1].seq > store.seq)
         position--;
@@ -1547,10 +1599,10 @@
         case (ring.packet[1][6:0])
           7'h00: begin
             if (ring.packet[1][7]) begin
-              ring.ctrl = ring.packet[2][2:0];
+              ring.ctrl = ring.packet[2][3:0];
               ctrl_written(ring.ctrl, now);
             end
-            result = {5'b0, ring.ctrl};
+            result = {4'b0, ring.ctrl};
           end
           7'h01: begin
             result = {3'b0, status};
@@ -1580,7 +1632,7 @@
 
     function void ring_reset();
       ring.reset();
-      ctrl_written(3'b000, now);
+      ctrl_written(4'b0000, now);
     endfunction
 
     function string summary();
diff -ru a/tb/lsq_tb.sv b/tb/lsq_tb.sv
--- a/tb/lsq_tb.sv
+++ b/tb/lsq_tb.sv
@@ -286,7 +286,7 @@
   function automatic void fail(string text);
     errors++;
     if (errors <= 20)
-      $display("BENCH FAIL cycle %0d: %s", cycle, text);
+      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
   endfunction
 
   // Clocks
@@ -521,7 +521,8 @@
     out.drn_valid = 0;
     if (emulated_valid) begin
       out.drn_valid = 1;
-    end else if (model.drain_order.size() > 0 && model.outstanding_count() < TAGS) begin
+    end else if (model.drain_order.size() > 0 && model.outstanding_count() < TAGS &&
+                 !(model.cfg_bit(cycle, 3) != 0 && model.outstanding_count() > 0)) begin
       head = model.drain_order[0];
       ok = cycle > head.commit_port + 6 && head.data_valid;
       foreach (model.sent[i])
@@ -1223,6 +1224,13 @@
     end
   endfunction
 
+  // A core reset held by start_core_reset(0) ends here.
+  function automatic void end_core_reset();
+    rst_level = 1;
+    reset_left = 0;
+    ready_cycle = cycle + 3;
+  endfunction
+
   // Returns in the first cycle with the readies high
   task automatic core_reset(int cycles);
     wait_cycles(1);
@@ -1309,6 +1317,7 @@
     core.now = cycle;
     case (generator)
       "workload": gen_workload();
+      "single":   gen_single();
       "quiet":    gen_random(0);
       default:    gen_random(1);
     endcase
@@ -1460,6 +1469,108 @@
     void'(core.retire());
   endfunction
 
+  // Sustained traffic for the single drain mode. Stores go to lines of their own in each bank in turn, with at
+  // most single_stores of them not yet acknowledged, so that a drain always waits and the queues never fill. Every
+  // cycle a load forwards from the last store whose data went out a cycle or more before, and a second load misses
+  // in another bank or takes a replayed load again. Snoops take lines that no load or store uses.
+  int           single_stores = 8;
+  int           single_in_flight = 64;   // operations in the ROB's window
+  lsq_op        single_data_due;
+  lsq_op        single_next_source;
+  lsq_op        single_source;
+  lsq_op        single_reissue [$];
+
+  function automatic void gen_single();
+    lsq_op op;
+    int stores;
+    int forward_bank;
+    bit [8:0] id;
+
+    if (core.squash_now(id)) begin
+      rob_squash_valid = 1;
+      rob_squash_id = id;
+      single_data_due = null;
+      single_next_source = null;
+      single_source = null;
+      single_reissue.delete();
+      return;
+    end
+    if (single_next_source != null)
+      single_source = single_next_source;
+    single_next_source = null;
+
+    // store data a cycle after its address
+    if (single_data_due != null) begin
+      sd_pending.push_back(op_event(single_data_due, EV_SD));
+      single_data_due.state = 2;
+      single_next_source = single_data_due;
+      single_data_due = null;
+    end
+
+    // a store when few are outstanding
+    stores = 0;
+    for (int b = 0; b < BANKS; b++)
+      stores += bank_stores(b);
+    if (stores < single_stores && core.window() < single_in_flight) begin
+      op = core.add(OP_STORE);
+      op.addr = address(wl_line % BANKS, 'h100 + wl_line, rng.range(0, 7), 0);
+      wl_line = (wl_line + 1) % 'h40000;
+      op.size = 3;
+      op.be = 8'hff;
+      op.data = random64();
+      st_pending.push_back(op_event(op, EV_ST));
+      op.state = 1;
+      single_data_due = op;
+    end
+
+    // a load that forwards
+    forward_bank = -1;
+    if (single_source != null && core.window() < single_in_flight) begin
+      int size;
+      int offset;
+      size = rng.range(0, 3);
+      offset = rng.range(0, 7) & ~((1 << size) - 1);
+      op = core.add(OP_LOAD);
+      op.addr = {single_source.addr[47:3], offset[2:0]};
+      op.size = size;
+      op.forwarding = 1;
+      issue_load(op, 0);
+      forward_bank = single_source.addr[8:6];
+    end
+
+    // a load that misses, on another bank, or a replayed load issued again
+    if (single_reissue.size() > 0 && single_reissue[0].addr[8:6] != forward_bank) begin
+      issue_load(single_reissue.pop_front(), 1);
+    end else if (core.window() < single_in_flight) begin
+      op = core.add(OP_LOAD);
+      op.addr = address((forward_bank + 1 + rng.range(0, 5)) % BANKS, 'h400000 + rng.range(0, 1023),
+                        rng.range(0, 7), 0);
+      op.size = 3;
+      issue_load(op, 1);
+    end
+
+    // a snoop to a line no load or store uses
+    begin
+      lsq_event ev;
+      ev = new();
+      ev.kind = EV_SNP;
+      ev.addr = address(rng.range(0, 7), 'h800000 + rng.range(0, 4095), 0, 0);
+      snp_pending.push_back(ev);
+    end
+
+    foreach (core.ops[i])
+      if (core.ops[i].kind == OP_LOAD && core.ops[i].state == 0 && core.ops[i].issues > 0) begin
+        bit queued;
+        queued = 0;
+        foreach (single_reissue[j])
+          if (single_reissue[j] == core.ops[i])
+            queued = 1;
+        if (!queued)
+          single_reissue.push_back(core.ops[i]);
+      end
+    void'(core.retire());
+  endfunction
+
   // Constrained-random traffic on a small set of lines, so that requests meet often
   int  rnd_banks [8];
   int  rnd_bank_count = 4;
@@ -2870,7 +2981,7 @@
     ring_read(1);
   endtask
 
-  // Run 9: core reset alone in mid-traffic
+  // Run 9 (resets): core reset alone in mid-traffic
 
   task automatic run_core_reset();
     bit [8:0] r;
@@ -2881,7 +2992,7 @@
     random_mix(0);
     start_generator("random");
     wait_cycles(200);
-    ring_write(0, 8'h02);
+    ring_write(0, 8'h0a);
     wait_cycles(150);
     core_reset(5);
 
@@ -2906,7 +3017,7 @@
     script_run();
     drain_out(r + 5);
 
-    // the control word survived and reached the core side again
+    // the control word survived the reset on both sides
     ring_read(0);
     ring_read(1);
     r = retire_ptr;
@@ -2931,7 +3042,7 @@
     generated_drain_out();
   endtask
 
-  // Run 10: ring reset alone in mid-traffic, ring registers and hop forwarding
+  // Run 9 (resets): ring reset alone in mid-traffic, ring registers and hop forwarding
 
   task automatic run_ring_reset();
     random_mix(0);
@@ -2948,7 +3059,7 @@
     ring_write(7'h01, 8'hff);
     ring_write(0, 8'hfe);
     ring_read(0);
-    ring_write(0, 8'h02);
+    ring_write(0, 8'h0a);
     ring_request(8'h02, 8'h80, 8'h03);
     ring_request(8'h85, 8'h01, 8'h33);
     ring_request(8'h01, 8'h00, 8'h00);
@@ -2967,6 +3078,333 @@
     generated_drain_out();
   endtask
 
+  // Run 9 (resets): power-up, the control word through core resets
+
+  // A script that starts in this cycle, such as the first cycle with the readies high
+  task automatic script_now(string name);
+    script_start();
+    plan.base = cycle;
+    plan.last = cycle;
+    plan.name = name;
+  endtask
+
+  // In the power-up order the cleared control word is in use from the first cycle: a store and a load that
+  // forwards from it, presented at once.
+  task automatic power_up_forwarding();
+    bit [8:0] r;
+    bit [47:0] a;
+    bit [63:0] d;
+    d = random64();
+    a = address(2, 'h7400, 1, 0);
+    r = retire_ptr;
+    script_now("power-up");
+    store(0, r, a, 3, d);
+    load_expect(2, 0, r + 1, a, 3, OUT_HIT, d);
+    retire(4, r + 2);
+    script_run();
+    drain_out(r + 2);
+    plan.name = test_name;
+  endtask
+
+  // forward_disable set, a core reset of four cycles, and a store and a load that would forward from it in the
+  // first cycles after the reset. The load must replay. Each round puts the reset at another phase of the control
+  // crossing's handshake, which takes 25 to 40 core cycles a round.
+  task automatic run_control_short_reset();
+    bit [8:0] r;
+    bit [47:0] a;
+    bit [63:0] d;
+    ring_write(0, 8'h02);
+    ring_settle();
+    for (int round = 0; round < 12; round++) begin
+      wait_cycles(3 * round);
+      core_reset(4);
+      $display("control_short_reset round %0d: readies high from cycle %0d (%0.3f ns)", round, cycle, $realtime);
+      a = address(round % 8, 'h7500 + round, 0, 0);
+      d = random64();
+      r = retire_ptr;
+      script_now($sformatf("control_short_reset round %0d", round));
+      store(0, r, a, 3, d);
+      load_expect(2, 0, r + 1, a, 3, OUT_REPLAY);
+      retire(4, r + 2);
+      script_run();
+      drain_out(r + 2);
+    end
+    plan.name = test_name;
+    ring_write(0, 8'h00);
+    ring_settle();
+  endtask
+
+  // A CTRL write of drain_single and forward_disable during a core reset of 200 cycles. It is sent 40 cycles into the
+  // reset, late enough that a crossing stopped by the reset would still hold the old word when the reset ends. From
+  // the first cycle after it, stores drain one at a time and a load that would forward from one of them replays.
+  task automatic run_control_long_reset();
+    bit [8:0] r;
+    bit [63:0] d [4];
+    int saved_ack_min;
+    int saved_ack_max;
+    foreach (d[i])
+      d[i] = random64();
+    saved_ack_min = ack_min;
+    saved_ack_max = ack_max;
+    wait_cycles(1);
+    start_core_reset(200);
+    wait_cycles(40);
+    $display("control_long_reset: core reset from cycle %0d, CTRL write 0x0a sent in cycle %0d (%0.3f ns)",
+             cycle - 40, cycle, $realtime);
+    ring_request(0, 8'h80, 8'h0a);
+    while (rst_level == 0 || cycle < ready_cycle)
+      @(cycle_done);
+    $display("control_long_reset: readies high from cycle %0d (%0.3f ns)", cycle, $realtime);
+    ack_min = 20;
+    ack_max = 20;
+    r = retire_ptr;
+    script_now("control_long_reset");
+    for (int i = 0; i < 4; i++)
+      store(i, r + i, address(2 * i, 'h7600 + i, 0, 0), 3, d[i]);
+    load_expect(5, 0, r + 4, address(0, 'h7600, 0, 0), 3, OUT_REPLAY);
+    retire(6, r + 5);
+    script_run();
+    drain_out(r + 5);
+    plan.name = test_name;
+    ring_idle();
+    ring_write(0, 8'h00);
+    ring_settle();
+    ack_min = saved_ack_min;
+    ack_max = saved_ack_max;
+  endtask
+
+  task automatic run_resets();
+    power_up_forwarding();
+    run_core_reset();
+    run_ring_reset();
+    run_control_short_reset();
+    run_control_long_reset();
+  endtask
+
+  // Run 10: single drain mode
+
+  // Drains taken by the L1 since the script's base
+  function automatic int drains_sent();
+    return drain_count - drain_base;
+  endfunction
+
+  task automatic wait_drains_sent(int count, int limit = 400);
+    int waited;
+    waited = 0;
+    while (drains_sent() < count && waited < limit) begin
+      @(cycle_done);
+      waited++;
+    end
+    if (drains_sent() < count)
+      fail($sformatf("%0d drains presented within %0d cycles, expected %0d", drains_sent(), limit, count));
+  endtask
+
+  // CTRL reads back bit 3, and bits 7:4 as zero
+  task automatic single_read_back();
+    ring_write(0, 8'h08);
+    ring_read(0);
+    ring_write(0, 8'hf8);
+    ring_read(0);
+    ring_write(0, 8'hf0);
+    ring_read(0);
+    ring_settle();
+  endtask
+
+  // Sustained traffic with drain_single set, measured over a steady window, and then the bit cleared in
+  // mid-traffic
+  task automatic single_sustained();
+    int start;
+    int held;
+    int most;
+    core.retire_lag = 8;
+    drn_ready_percent = 100;
+    ack_min = 6;
+    ack_max = 6;
+    ring_write(0, 8'h08);
+    ring_settle();
+    start = cycle;
+    start_generator("single");
+    window_start = start + 300;
+    window_end = window_start + 2000;
+    window_on = 1;
+    most = 0;
+    while (cycle < window_end) begin
+      @(cycle_done);
+      held = model.outstanding_count() + (out.drn_valid && !in.drn_xfer);
+      if (cycle > window_start && held > most)
+        most = held;
+    end
+    window_on = 0;
+    $display("FIGURE single_drains_per_kcycle %0d", w_drains * 1000 / (window_end - window_start));
+    $display("SINGLE window of %0d cycles from cycle %0d: %0d drains, at most %0d unacknowledged, %0d forwarding hits (latency %0d to %0d), %0d replays",
+             window_end - window_start, window_start, w_drains, most, w_forwards, w_latency_min, w_latency_max,
+             w_replays);
+    if (most > 1)
+      fail($sformatf("%0d drains unacknowledged at once with drain_single set", most));
+    if (w_drains == 0 || w_forwards == 0)
+      fail($sformatf("%0d drains and %0d forwarding hits in the window with drain_single set", w_drains, w_forwards));
+
+    // cleared with stores waiting: they drain with several outstanding again
+    ring_write(0, 8'h00);
+    wait_cycles(CFG_WINDOW);
+    most = 0;
+    repeat (200) begin
+      @(cycle_done);
+      held = model.outstanding_count() + (out.drn_valid && !in.drn_xfer);
+      if (held > most)
+        most = held;
+    end
+    $display("SINGLE cleared in mid-traffic: at most %0d drains unacknowledged in the next 200 cycles", most);
+    if (most < 2)
+      fail("drains still went one at a time after drain_single was cleared");
+    generated_drain_out();
+  endtask
+
+  // drain_single set with 16 drains unacknowledged: they complete as usual and the stores behind them drain one at
+  // a time. Then the bit is cleared with stores waiting, and 16 go out again.
+  task automatic single_sixteen_outstanding();
+    bit [8:0] r;
+    r = retire_ptr;
+    script_start();
+    manual_ack = 1;
+    for (int i = 0; i < 20; i++)
+      store(i, r + i, address(i % 8, 'h7700 + i, 0, 0), 3, random64());
+    retire(10, r + 20);
+    script_run(0);
+    wait_drains_sent(TAGS);
+    wait_cycles(20);
+    if (model.outstanding_count() != TAGS || drains_sent() != TAGS)
+      fail($sformatf("%0d drains presented and %0d unacknowledged before drain_single, expected 16 and 16",
+                     drains_sent(), model.outstanding_count()));
+    ring_write(0, 8'h08);
+    ring_settle();
+    script_start(1);
+    manual_ack = 1;
+    for (int i = 0; i < TAGS; i++)
+      ack(i, i);
+    for (int i = TAGS; i < 20; i++)
+      ack(TAGS + 20 * (i - TAGS), i);
+    script_run();
+    drain_out(r + 20);
+
+    r = retire_ptr;
+    script_start();
+    manual_ack = 1;
+    for (int i = 0; i < 18; i++)
+      store(i, r + i, address(i % 8, 'h7740 + i, 0, 0), 3, random64());
+    retire(10, r + 18);
+    script_run(0);
+    wait_drains_sent(1);
+    wait_cycles(60);
+    if (drains_sent() != 1)
+      fail($sformatf("%0d drains presented with drain_single set and none acknowledged, expected 1", drains_sent()));
+    ring_write(0, 8'h00);
+    ring_settle();
+    wait_drains_sent(TAGS);
+    wait_cycles(20);
+    if (model.outstanding_count() != TAGS || drains_sent() != TAGS)
+      fail($sformatf("%0d drains presented and %0d unacknowledged after drain_single was cleared, expected 16 and 16",
+                     drains_sent(), model.outstanding_count()));
+    drain_out(r + 18);
+  endtask
+
+  // drain_single arrives while a drain waits for drn_ready: that drain stays presented until it is taken
+  task automatic single_set_while_presented();
+    bit [8:0] r;
+    r = retire_ptr;
+    script_start();
+    drn_ready_at(0, 0);
+    for (int i = 0; i < 4; i++)
+      store(i, r + i, address(i % 8, 'h7780 + i, 0, 0), 3, random64());
+    retire(10, r + 4);
+    script_run(0);
+    while (!out.drn_valid && cycle < plan.last + 200)
+      @(cycle_done);
+    if (!out.drn_valid)
+      fail("no drain presented with drn_ready low");
+    ring_write(0, 8'h08);
+    ring_settle();
+    drn_ready_scripted = 0;
+    drain_out(r + 4);
+
+    // stores after it drain one at a time behind slow acknowledgements
+    ack_min = 20;
+    ack_max = 20;
+    r = retire_ptr;
+    script_start();
+    for (int i = 0; i < 6; i++)
+      store(i, r + i, address(i % 8, 'h77c0 + i, 0, 0), 3, random64());
+    retire(10, r + 6);
+    script_run();
+    drain_out(r + 6);
+    ack_min = 2;
+    ack_max = 6;
+  endtask
+
+  // Fences, a release store, an SC and an AMO under the mode. Each fence w,w waits for three drains made one round
+  // trip at a time, so the barriers fill and fence_ready falls. Loads held by a record replay until it completes.
+  task automatic single_ordering();
+    bit [8:0] r;
+    bit [63:0] d;
+    int slot;
+    int rel;
+    int low;
+    d = random64();
+    ack_min = 10;
+    ack_max = 10;
+    r = retire_ptr;
+    script_start();
+    rel = 0;
+    slot = 0;
+    for (int g = 0; g < 6; g++) begin
+      for (int k = 0; k < 3; k++) begin
+        store(rel, r + slot, address((g + k) % 8, 'h7800 + 8 * g + k, 0, 0), 3, random64());
+        rel++;
+        slot++;
+      end
+      fence(rel, r + slot, 0, 1, 1);
+      rel++;
+      slot++;
+    end
+    fence(rel, r + slot, 2);
+    store(rel + 1, r + slot, address(1, 'h7841, 0, 0), 3, d);
+    slot++;
+    fence(rel + 3, r + slot, 3);
+    store(rel + 4, r + slot, address(2, 'h7842, 0, 4), 2, ~d, 4'd1);
+    slot++;
+    fence(rel + 6, r + slot, 2);
+    store(rel + 7, r + slot, address(3, 'h7843, 0, 0), 3, d, 4'd3);
+    slot++;
+    rel += 9;
+    fence(rel, r + slot, 0, 3, 3);
+    slot++;
+    ld(rel + 2, 0, r + slot, address(5, 'h7840, 0, 0), 3);
+    load_expect(rel + 700, 0, r + slot, address(5, 'h7840, 0, 0), 3, OUT_MISS);
+    slot++;
+    retire(2, r + slot);
+    sort_script();
+    low = 0;
+    while (cycle <= plan.last + 40) begin
+      @(cycle_done);
+      if (rst_level && !out.fence_ready)
+        low++;
+    end
+    $display("SINGLE ordering records: fence_ready low in %0d cycles", low);
+    drain_out(r + slot);
+    ack_min = 2;
+    ack_max = 6;
+  endtask
+
+  task automatic run_single_drain();
+    single_read_back();
+    single_sixteen_outstanding();
+    single_set_while_presented();
+    single_ordering();
+    ring_write(0, 8'h00);
+    ring_settle();
+    single_sustained();
+  endtask
+
   // Run 11: constrained-random mix
 
   // The full mix spreads over every bank with a deep window, so queues fill, drains pile up behind slow
@@ -3173,7 +3611,9 @@
     drn_since = -1;
     outputs_defined = 0;
     ring_reset_edges = 0;
-    start_core_reset(6);
+    // Power-up order: the ring reset first, and core_rst_n low until the control word that it cleared has crossed,
+    // since the core side's copy of CTRL has no reset of its own.
+    start_core_reset(0);
     wait_cycles(2);
     outputs_defined = 1;
     wait_cycles(4);
@@ -3182,9 +3622,11 @@
       @(cycle_done);
     ring_rst_level = 1;
     model.ctrl_unknown_after_start();
-    // Traffic waits until the control word cleared by the ring reset has reached the core side.
+    while (ring_rst_n !== 1'b1)
+      @(cycle_done);
     wait_cycles(CFG_WINDOW);
-    while (rst_level == 0 || cycle < ready_cycle)
+    end_core_reset();
+    while (cycle < ready_cycle)
       @(cycle_done);
     case (test_name)
       "workload":    run_workload();
@@ -3197,6 +3639,10 @@
       "parity":      run_parity();
       "core_reset":  run_core_reset();
       "ring_reset":  run_ring_reset();
+      "resets":      run_resets();
+      "control_short_reset": run_control_short_reset();
+      "control_long_reset":  run_control_long_reset();
+      "single_drain": run_single_drain();
       "random":      run_random();
       "cases":       run_cases();
       default:       fail($sformatf("unknown test %s", test_name));
