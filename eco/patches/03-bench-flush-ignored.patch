--- a/tb/eqi_tb.sv
+++ b/tb/eqi_tb.sv
@@ -172,7 +172,9 @@
     bit [DEQ_W-1:0]        qd;
     bit                    ignored;
     bit                    judged;
+    bit                    served;
     int                    q;
+    int unsigned           noise;
     eqi_ref_port           m;
 
     m         = model.ports[p];
@@ -183,14 +185,16 @@
     judged    = checks_on && cyc > unchecked_until;
 
     // dequeue event
-    qv = 0;
-    qd = DEQ_W'(stim[p].rng.next());
+    qv     = 0;
+    served = 0;
+    qd     = DEQ_W'(stim[p].rng.next());
     if (stim[p].deq_at.exists(cyc)) begin
       qv = 1;
       qd = stim[p].deq_at[cyc];
       if (stim[p].serve_at[cyc]) begin
         if (qm[p].occupancy(qd[4:0]) != 0) begin
-          qd = qm[p].serve(cyc, qd[4:0]);
+          qd     = qm[p].serve(cyc, qd[4:0]);
+          served = 1;
         end else begin
           eqi_log::error("bench", $sformatf("cycle %0d port %0d: nothing to serve in queue %0d",
                                             cyc, p, qd[4:0]));
@@ -201,13 +205,24 @@
     end else if (stim[p].auto_deq && judged && !ignored && stim[p].rng.chance(stim[p].deq_rate)) begin
       q = qm[p].choose(stim[p].rng, out_hold, stim[p].paused);
       if (q >= 0) begin
-        qv = 1;
-        qd = qm[p].serve(cyc, q);
+        qv     = 1;
+        qd     = qm[p].serve(cyc, q);
+        served = 1;
       end
+    end else if (stim[p].flush_rate != 0 && stim[p].rng.chance(stim[p].flush_rate)) begin
+      qv = 1;
+      qd = flush_event(stim[p].rng.range(0, QUEUES - 1));
     end
+
+    // Events that the queue manager model did not serve get random bits in
+    // the unused field [18:5]. Each event takes one draw here, as it did
+    // when bit 19 was random, so every run keeps its stimulus.
     if (qv) begin
       deq_count[p]++;
-      qd[19] = stim[p].rng.next() & 1;
+      noise = stim[p].rng.next();
+      if (!served) begin
+        qd[18:5] = noise[13:0];
+      end
     end
 
     // descriptor
@@ -237,9 +252,10 @@
     m.record(cyc, dv && !ignored, dd, qv && !ignored, qd);
     m.advance(cyc);
     if (p == trace_port && (out_valid === 1'b1 || qv)) begin
-      $display("trace %0d port %0d: out %b serial %0d flow %09h len %0d %s hold %04h | deq %b q%0d",
+      $display("trace %0d port %0d: out %b serial %0d flow %09h len %0d %s hold %04h | deq %b q%0d%s",
                cyc, p, out_valid, desc_serial(out_data[DESC_W-1:0]), flow_key(out_data[DESC_W-1:0]),
-               out_data[45:32], egress_text(out_data[DESC_OUT_W-1:DESC_W]), out_hold, qv, qd[4:0]);
+               out_data[45:32], egress_text(out_data[DESC_OUT_W-1:DESC_W]), out_hold, qv, qd[4:0],
+               qv && qd[DEQ_FLUSH_MARK] ? " flush" : "");
     end
     if (judged) begin
       judge(p, out_valid, out_data, out_hold);
@@ -388,6 +404,18 @@
     stim[p].serve_at[at] = serve;
   endfunction
 
+  function automatic bit [DEQ_W-1:0] flush_event(int queue);
+    bit [DEQ_W-1:0] event_data;
+    event_data                 = DEQ_W'(queue);
+    event_data[DEQ_FLUSH_MARK] = 1'b1;
+    return event_data;
+  endfunction
+
+  function automatic void put_flush(int p, longint at, int queue);
+    put_deq(p, at, queue, 0);
+    stim[p].deq_at[at] = flush_event(queue);
+  endfunction
+
   // Last cycle with a scheduled descriptor or dequeue of the port, or -1.
   function automatic longint last_scheduled(int p);
     longint last;
--- a/tb/eqi_tb_pkg.sv
+++ b/tb/eqi_tb_pkg.sv
@@ -153,6 +153,7 @@
     bit                  auto_deq;
     int unsigned         deq_rate;
     bit [QUEUES-1:0]     paused;
+    int unsigned         flush_rate;
 
     // trace
     int unsigned     serial;
@@ -167,6 +168,7 @@
       auto_deq     = 0;
       deq_rate     = 1024;
       paused       = '0;
+      flush_rate   = 0;
       serial       = 0;
     endfunction
 
--- a/tb/eqi_tests.svh
+++ b/tb/eqi_tests.svh
@@ -1464,6 +1464,195 @@
     for (int p = 0; p < PORTS; p++) begin
       port_registers(p);
     end
+
+    flush_events();
+  endtask
+
+  // ==========================================================================
+  // Flush events (release 2.1)
+  // ==========================================================================
+
+  // Traffic on classes 0 to 3 with random flush events. Classes 4 to 7 are
+  // left to the directed cases and stay paused until they are drained.
+  task automatic flush_traffic();
+    for (int p = 0; p < PORTS; p++) begin
+      stim[p].clear_flows();
+      for (int i = 0; i < 24; i++) begin
+        stim[p].add_flow(flow_hash(stim[p].rng.range(0, 8'h7F), 24'h600 + i), i % 4, 32, 160, 1);
+      end
+      stim[p].paused      = '0;
+      stim[p].paused[7:4] = '1;
+      stim[p].gen_on      = 1;
+      stim[p].gen_rate    = 400;
+      stim[p].auto_deq    = 1;
+      stim[p].deq_rate    = 700;
+      stim[p].flush_rate  = 300;
+    end
+  endtask
+
+  task automatic flush_events();
+    longint release_at;
+
+    // Flushes at E0 to E3 of a core reset in mid-traffic. Those of E0 and
+    // E1 are ignored as every event is, E2 is the first cycle processed.
+    // The real dequeue of E4 finds queue 7 empty and is the only drop.
+    case_note("flush events in the first cycles after a core reset, in mid-traffic", 0);
+    flush_traffic();
+    wait_cycles(100);
+    release_at = cyc + 1 + 160;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int e = 0; e < 4; e++) begin
+        put_flush(p, release_at + e, e == 2 ? 7 : (p + 3 * e) % QUEUES);
+      end
+      put_deq(p, release_at + 4, 7, 0);
+    end
+    core_reset(160);
+    if (cyc != release_at) begin
+      eqi_log::error("bench", $sformatf("core reset released at cycle %0d, planned %0d", cyc, release_at));
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      settle(p);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      reg_check(p, REG_DROPPED);
+    end
+
+    // The flush cases of every port run side by side, as the suites of
+    // run_on_all_ports do, from this one place: a suite in that task's case
+    // would be copied into every call of it when the simulator inlines it.
+    done_count = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      automatic int port = p;
+      fork
+        begin
+          flush_suite(port);
+          done_count++;
+        end
+      join_none
+    end
+    wait (done_count == PORTS);
+
+    for (int p = 0; p < PORTS; p++) begin
+      stim[p].gen_on     = 0;
+      stim[p].flush_rate = 0;
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      drain_port(p);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      port_registers(p);
+    end
+  endtask
+
+  // The cases of one port, each against the depth and drain counters,
+  // the hold bits and DEQ_DROPPED that the model gives.
+  task automatic flush_suite(int p);
+    eqi_ref_port m;
+    longint      base;
+    longint      t;
+    longint      t_m;
+    longint      limit;
+    int          fillers;
+    int          way;
+    int          d;
+    bit [31:0]   hm;
+
+    m = model.ports[p];
+    wait_cycles(3 * p);
+
+    // ---------------------------------------------------------------- beside a send
+    case_note("flush event and a descriptor sent to the same queue in one cycle, at depth 0 and 1", p);
+    base = cyc + 6;
+    void'(put(p, base, flow_hash(8'hB0, 24'hB00 + p), 64, 6));
+    put_flush(p, base + 2, 6);
+    void'(put(p, base + 4, flow_hash(8'hB0, 24'hB00 + p), 64, 6));
+    put_flush(p, base + 6, 6);
+    settle(p);
+    reg_check(p, REG_DEPTH + 6);
+    reg_check(p, REG_DROPPED);
+
+    // ---------------------------------------------------------------- drain copy
+    // Class 5 holds fillers and four descriptors of the flow when it
+    // migrates. A flush of class 5 is applied with the drain copy and
+    // another while the drain counter runs, and the new queue is flushed
+    // while it is held.
+    case_note("flush event of a class queue in the cycle of a migration's drain copy", p);
+    fillers = 1 + p % 3;
+    hm      = flow_hash(8'hB4, 24'hB40 + p);
+    base    = cyc + 6;
+    for (int i = 0; i < fillers; i++) begin
+      void'(put(p, base + i, flow_hash(8'hB8 + i, 24'hB80 + p), 64, 5));
+    end
+    t = base + fillers + 2;
+    for (int i = 0; i < 4; i++) begin
+      void'(put(p, t + 2 * i, hm, 16000, 5));
+    end
+    t_m = t + 8;
+    put_rule(p, t_m, hm, 2000, 5, RULE_MIGRATE);
+    put_flush(p, t_m + 2, 5);
+    put_rule(p, t_m + 3, hm, 64, 5, RULE_OWNED);
+    put_flush(p, t_m + 12, 5);
+    wait_until(t_m + 8);
+    way = m.lookup(8'hB4, 24'hB40 + p, 5);
+    d   = way < 0 ? -1 : m.entry_queue[8'hB4][way];
+    if (d < 0) begin
+      eqi_log::error("bench", $sformatf("port %0d: the flow of set 0xB4 owns no queue", p));
+    end else begin
+      put_flush(p, t_m + 14, CLASS_QUEUES + d);
+    end
+    settle(p);
+    reg_check(p, REG_HOLD);
+    reg_check(p, REG_DEPTH + 5);
+    if (d >= 0) begin
+      reg_check(p, REG_DEPTH + CLASS_QUEUES + d);
+    end
+    stim[p].paused[5] = 0;
+    limit = cyc + 2000;
+    while (qm[p].occupancy(5) != 0 && cyc < limit) begin
+      @(core_tick);
+    end
+    wait_cycles(12);
+    reg_check(p, REG_HOLD);
+
+    // ---------------------------------------------------------------- flush, then dequeue
+    // Four descriptors wait in class 4. Each flush is followed in the next
+    // cycle by a real dequeue, and the fifth real one finds the queue empty.
+    case_note("flush event and a real dequeue of the same queue in the next cycle", p);
+    base = cyc + 6;
+    for (int i = 0; i < 4; i++) begin
+      void'(put(p, base + i, flow_hash(8'hBA, 24'hBA0 + i), 64, 4));
+    end
+    settle(p);
+    t = cyc + 4;
+    for (int i = 0; i < 3; i++) begin
+      put_flush(p, t + 3 * i, 4);
+      put_deq(p, t + 3 * i + 1, 4, 1);
+    end
+    settle(p);
+    reg_check(p, REG_DEPTH + 4);
+    t = cyc + 4;
+    for (int i = 0; i < 2; i++) begin
+      put_flush(p, t + 3 * i, 4);
+      put_deq(p, t + 3 * i + 1, 4, i == 0);
+    end
+    settle(p);
+    reg_check(p, REG_DEPTH + 4);
+    reg_check(p, REG_DROPPED);
+
+    // ---------------------------------------------------------------- empty queues
+    // The queue field holds no number of 8 + DQ or above while DQ is 24, so
+    // queue 31, which is never allocated here, is flushed as the highest.
+    case_note("flush events of empty queues beside a real dequeue that is dropped", p);
+    t = cyc + 4;
+    put_flush(p, t, 7);
+    put_flush(p, t + 1, QUEUES - 1);
+    put_deq(p, t + 2, 7, 0);
+    put_flush(p, t + 3, 7);
+    put_flush(p, t + 4, QUEUES - 1);
+    settle(p);
+    reg_check(p, REG_DROPPED);
+    reg_check(p, REG_DEPTH + 7);
+    reg_check(p, REG_DEPTH + QUEUES - 1);
   endtask
 
   // Deep drain: class 1 holds 300 descriptors and more when the 24 queues
