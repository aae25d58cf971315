diff --git a/design.json b/design.json
index aa4d49e..79fb413 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=backpressure +seed=6",
       "+test=rst +seed=7",
       "+test=trst +seed=8",
-      "+test=reuse +seed=9",
+      "+test=retire +seed=9",
       "+test=manchester +seed=10",
       "+test=wrap +seed=11",
       "+test=bits +seed=12"
diff --git a/tb/mdec_model.sv b/tb/mdec_model.sv
index 3cbc471..6ac63a9 100644
--- a/tb/mdec_model.sv
+++ b/tb/mdec_model.sv
@@ -20,7 +20,8 @@ package mdec_model_pkg;
   // A jump holds evt_ready low from the cycle after its acceptance until
   // 2,066 cycles after its issue. The pass rule may hold it while the stream
   // time runs 12,288 us or more past the start of the last completed pass,
-  // for at most two passes of 2,053 cycles.
+  // for at most two passes of 2,053 cycles. It must hold it after an event
+  // that runs that far past the stream time of one pass before.
   localparam longint JUMP_REACH = 4096;
   localparam int JUMP_HOLD = 2066;
   localparam longint PASS_REACH = 12288;
@@ -29,6 +30,10 @@ package mdec_model_pkg;
   // completed pass is no older than this, so a shorter look back would flag a
   // legal hold.
   localparam int SWEEP_LOOK_BACK = 3 * 4096;
+  // A pass takes at least this long while no hold speeds the sweep up. The
+  // margin covers the cycles between issue, the pass end and evt_ready.
+  localparam int PASS_CYCLES = 4096;
+  localparam int PASS_MARGIN = 64;
 
   // bit queue
   localparam int BIT_QUEUE = 8;
@@ -45,7 +50,7 @@ package mdec_model_pkg;
     bit [10:0] sx;
     bit [10:0] sy;
     bit [2:0]  n;
-    bit [14:0] last_t;
+    bit [31:0] last_t;
     bit        edge_pol;
     bit [14:0] edge_t;
     bit        locked;
@@ -169,6 +174,7 @@ package mdec_model_pkg;
     bit [31:0] stream_time;
     int        stream;
     stream_mark_t stream_marks [$];
+    stream_mark_t pass_marks [$];
 
     // sweep holds in progress
     bit        jump_active;
@@ -176,6 +182,11 @@ package mdec_model_pkg;
     bit        pass_active;
     hold_t     pass_hold;
     hold_t     holds [$];
+    longint    last_hold_end;
+    longint    pass_due;
+    longint    pass_due_accepted;
+    bit [31:0] pass_due_time;
+    bit [31:0] pass_due_start;
 
     // input buffer
     longint    held_accept [$];
@@ -218,10 +229,12 @@ package mdec_model_pkg;
     int        merges;
     int        retires;
     int        stale_drops;
+    int        self_retired_drops;
     int        bits;
     int        frames;
     int        sweep_holds;
     int        pass_holds;
+    int        pass_holds_due;
     bit [31:0] ids [$];
 
     function new(int engines = 0);
@@ -253,8 +266,12 @@ package mdec_model_pkg;
       stream = 0;
       stream_marks.delete();
       stream_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: 0});
+      pass_marks.delete();
+      pass_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: 0});
       jump_active = 1'b0;
       pass_active = 1'b0;
+      last_hold_end = -(longint'(1) << 60);
+      pass_due = -1;
       bit_queue.delete();
       next_take = 0;
       held_accept.delete();
@@ -301,6 +318,13 @@ package mdec_model_pkg;
         at = at + 1;
       jump = kind == 2'd0 && ({base, data[14:0]} < stream_time
                               || longint'({base, data[14:0]}) >= longint'(stream_time) + JUMP_REACH);
+      if (kind == 2'd0 && !jump && pass_hold_due(cycle, {base, data[14:0]})) begin
+        pass_due = cycle + 1;
+        pass_due_accepted = cycle;
+        pass_due_time = {base, data[14:0]};
+        pass_due_start = pass_marks[0].stream_time;
+        pass_holds_due++;
+      end
       held_accept.push_back(cycle);
       held_kind.push_back(kind);
       held_issue.push_back(at);
@@ -334,10 +358,28 @@ package mdec_model_pkg;
       return longint'(stream_time) >= longint'(stream_marks[0].stream_time) + PASS_REACH;
     endfunction
 
+    // whether the pass rule must hold evt_ready after an event accepted in
+    // this cycle. With no hold in the last pass, every pass that ended by now
+    // started at least one pass ago, at a stream time no later than the one
+    // then.
+    function bit pass_hold_due(longint cycle, bit [31:0] full);
+      while (pass_marks.size() > 1 && pass_marks[1].cycle <= cycle - PASS_CYCLES + PASS_MARGIN)
+        void'(pass_marks.pop_front());
+      if (jump_active || pass_active || cycle - last_hold_end < PASS_CYCLES + PASS_MARGIN)
+        return 1'b0;
+      return longint'(full) >= longint'(pass_marks[0].stream_time) + PASS_REACH;
+    endfunction
+
     // evt_ready in a cycle, against the input buffer rule and the sweep
     // holds; an empty string when it is right
     function string check_ready(longint cycle, logic ready);
       bit expected;
+      if (pass_due >= 0 && cycle >= pass_due) begin
+        pass_due = -1;
+        if (ready === 1'b1)
+          return $sformatf("evt_ready 1 in cycle %0d, after the event of %0d us accepted in cycle %0d, 12,288 us or more past %0d us a pass before",
+                           cycle, pass_due_time, pass_due_accepted, pass_due_start);
+      end
       expected = ready_expected(cycle);
       if (jump_active && cycle < jump_hold.expected)
         expected = 1'b0;
@@ -349,6 +391,9 @@ package mdec_model_pkg;
         holds.push_back(jump_hold);
         stream_marks.delete();
         stream_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: stream_time});
+        pass_marks.delete();
+        pass_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: stream_time});
+        last_hold_end = cycle;
         if (ready !== 1'b1)
           return $sformatf("evt_ready %b in cycle %0d, expected to rise 2,066 cycles after the jump issued in %0d",
                            ready, cycle, jump_hold.earliest);
@@ -358,6 +403,7 @@ package mdec_model_pkg;
           pass_active = 1'b0;
           pass_hold.to = cycle;
           holds.push_back(pass_hold);
+          last_hold_end = cycle;
         end
         return "";
       end
@@ -378,14 +424,19 @@ package mdec_model_pkg;
                        ready, occupancy(cycle), oldest_kind(cycle), expected);
     endfunction
 
-    // words in the buffer during a cycle
-    function int occupancy(longint cycle);
-      int count;
+    // words issued long ago
+    function void forget_issued(longint cycle);
       while (held_issue.size() > 0 && held_issue[0] < cycle - 16) begin
         void'(held_issue.pop_front());
         void'(held_accept.pop_front());
         void'(held_kind.pop_front());
       end
+    endfunction
+
+    // words in the buffer during a cycle
+    function int occupancy(longint cycle);
+      int count;
+      forget_issued(cycle);
       count = 0;
       foreach (held_issue[k])
         if (held_accept[k] < cycle && held_issue[k] >= cycle)
@@ -396,6 +447,7 @@ package mdec_model_pkg;
     // evt_ready in a cycle: high when the input buffer is empty at the start
     // of the cycle or its word is issued in that cycle
     function bit ready_expected(longint cycle);
+      forget_issued(cycle);
       foreach (held_issue[k])
         if (held_accept[k] < cycle && held_issue[k] >= cycle)
           return held_issue[k] == cycle;
@@ -573,6 +625,7 @@ package mdec_model_pkg;
       int        q;
       bit        is_classified;
       int        cls;
+      bit        step_back;
       polarity = word[31];
       y = word[30:23];
       x = word[22:15];
@@ -581,13 +634,17 @@ package mdec_model_pkg;
       place = {y[7:1], x[7:1]};
 
       // an earlier event starts a new stream, with every entry out of range
-      if (full < stream_time) begin
+      step_back = full < stream_time;
+      if (step_back) begin
         stream++;
         stream_marks.delete();
         stream_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: full});
+        pass_marks.delete();
+        pass_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: full});
       end
       stream_time = full;
       stream_marks.push_back('{cycle: at, stream_time: full});
+      pass_marks.push_back('{cycle: at, stream_time: full});
 
       period = period_map[place];
       events++;
@@ -624,7 +681,7 @@ package mdec_model_pkg;
       end
       if (is_classified)
         classified++;
-      engine_stage(at, polarity, x, y, t, is_classified, 4'(cls), period[11:0]);
+      engine_stage(at, polarity, x, y, full, step_back, is_classified, 4'(cls), period[11:0]);
     endfunction
 
     // timed engine changes
@@ -660,12 +717,14 @@ package mdec_model_pkg;
       end
     endfunction
 
-    function bit expired(engine_t state, bit [14:0] t);
-      return ((int'(t) - int'(state.last_t)) & 32'h7FFF) > int'(retire_time);
+    // Ages are taken over the full 32-bit time, and a step back expires
+    // every engine whatever its age.
+    function bit expired(engine_t state, bit [31:0] full, bit step_back);
+      return step_back || longint'(full) - longint'(state.last_t) > longint'(retire_time);
     endfunction
 
-    function void engine_stage(longint i, bit polarity, bit [7:0] x, bit [7:0] y, bit [14:0] t,
-                               bit is_classified, bit [3:0] cls, bit [11:0] half);
+    function void engine_stage(longint i, bit polarity, bit [7:0] x, bit [7:0] y, bit [31:0] full,
+                               bit step_back, bit is_classified, bit [3:0] cls, bit [11:0] half);
       engine_t seen [MAX_ENGINES];
       engine_t latest [MAX_ENGINES];
       bit      merge_free [MAX_ENGINES];
@@ -696,7 +755,7 @@ package mdec_model_pkg;
       if (is_classified) begin
         best = 1 << 20;
         for (int e = 0; e < n_engines; e++) begin
-          if (!seen[e].in_use || seen[e].cls != cls || expired(seen[e], t))
+          if (!seen[e].in_use || seen[e].cls != cls || expired(seen[e], full, step_back))
             continue;
           d = distance(x, y, seen[e].px >> 3, seen[e].py >> 3);
           if (d <= match_radius && d < best) begin
@@ -708,6 +767,9 @@ package mdec_model_pkg;
                             || merge_free[winner])) begin
           stale_drops++;
           winner = -2;
+        end else if (winner >= 0 && expired(latest[winner], full, step_back)) begin
+          self_retired_drops++;
+          winner = -2;
         end
       end
 
@@ -725,7 +787,11 @@ package mdec_model_pkg;
             winner = spawn_log[k].engine;
           end
         end
-        if (winner >= 0) begin
+        // the join target is chosen without the age
+        if (winner >= 0 && expired(latest[winner], full, step_back)) begin
+          self_retired_drops++;
+          winner = -2;
+        end else if (winner >= 0) begin
           joined = 1'b1;
           joins++;
         end
@@ -733,7 +799,7 @@ package mdec_model_pkg;
 
       // update, join or spawn
       if (winner >= 0) begin
-        update(i, winner, latest[winner], polarity, x, y, t);
+        update(i, winner, latest[winner], polarity, x, y, full);
         updated = 1'b1;
       end else if (is_classified && winner == -1) begin
         for (int e = 0; e < n_engines; e++) begin
@@ -753,8 +819,8 @@ package mdec_model_pkg;
           state.sx = '0;
           state.sy = '0;
           state.n = '0;
-          state.last_t = t;
-          state.edge_t = t;
+          state.last_t = full;
+          state.edge_t = full[14:0];
           state.edge_pol = polarity;
           state.locked = 1'b0;
           state.mid = 1'b0;
@@ -771,7 +837,7 @@ package mdec_model_pkg;
 
       // retire
       for (int e = 0; e < n_engines; e++) begin
-        if (latest[e].in_use && expired(latest[e], t)) begin
+        if (latest[e].in_use && expired(latest[e], full, step_back)) begin
           add_effect(i + 8, e, 1'b1, latest[e]);
           retires++;
         end
@@ -783,7 +849,7 @@ package mdec_model_pkg;
     endfunction
 
     function void update(longint i, int w, engine_t state, bit polarity, bit [7:0] x, bit [7:0] y,
-                         bit [14:0] t);
+                         bit [31:0] full);
       int d;
       int q;
       int h;
@@ -801,11 +867,11 @@ package mdec_model_pkg;
         state.sy = state.sy + 11'(y);
         state.n = state.n + 3'd1;
       end
-      state.last_t = t;
+      state.last_t = full;
       emit = 1'b0;
       if (polarity != state.edge_pol) begin
-        d = (int'(t) - int'(state.edge_t)) & 32'h7FFF;
-        state.edge_t = t;
+        d = (int'(full[14:0]) - int'(state.edge_t)) & 32'h7FFF;
+        state.edge_t = full[14:0];
         state.edge_pol = polarity;
         h = state.half;
         q = h >> 2;
@@ -830,7 +896,7 @@ package mdec_model_pkg;
       updates++;
       add_effect(i + 8, w, 1'b0, state);
       if (emit)
-        decode_bit(w, state, polarity, {base, t}, i);
+        decode_bit(w, state, polarity, full, i);
     endfunction
 
     function void merge_check(longint i, int w);
diff --git a/tb/mdec_tb.sv b/tb/mdec_tb.sv
index a1ab10e..fbde6b5 100644
--- a/tb/mdec_tb.sv
+++ b/tb/mdec_tb.sv
@@ -197,6 +197,9 @@ module mdec_tb;
   int          status_count [128];
   bit [31:0]   forbidden_id;
   bit          forbid = 1'b0;
+  int          reports_of [bit [31:0]];
+  bit [63:0]   report_beat0 [bit [31:0]];
+  bit [63:0]   report_beat1 [bit [31:0]];
   bit          in_test_mode = 1'b0;
   int          shift_edges = 0;
   int          hold_followers = 0;
@@ -402,6 +405,11 @@ module mdec_tb;
       2'd0: begin
         if (forbid && beat0[31:0] == forbidden_id)
           fail($sformatf("report carries ID %h of a retired marker", forbidden_id));
+        if (!reports_of.exists(beat0[31:0]))
+          reports_of[beat0[31:0]] = 0;
+        reports_of[beat0[31:0]]++;
+        report_beat0[beat0[31:0]] = beat0;
+        report_beat1[beat0[31:0]] = beat1;
         if (model.markers.size() == 0) begin
           fail($sformatf("unexpected marker report %h %h", beat1, beat0));
           return;
@@ -831,9 +839,9 @@ module mdec_tb;
   endfunction
 
   function automatic string model_summary();
-    return $sformatf("%0d events, %0d classified, %0d spawns, %0d joins, %0d merges, %0d retires, %0d dropped in flight, %0d bits, %0d frames",
+    return $sformatf("%0d events, %0d classified, %0d spawns, %0d joins, %0d merges, %0d retires, %0d dropped in flight, %0d dropped by their own retire, %0d bits, %0d frames",
                      model.events, model.classified, model.spawns, model.joins, model.merges, model.retires,
-                     model.stale_drops, model.bits, model.frames);
+                     model.stale_drops, model.self_retired_drops, model.bits, model.frames);
   endfunction
 
   function automatic void expect_model(string what, int seen, int low, int high);
@@ -917,6 +925,8 @@ module mdec_tb;
     int     half;
     int     frames;
     int     spawns;
+    int     classified;
+    int     transitions;
     longint start;
     narrow_windows();
     now_us = 3000;
@@ -985,6 +995,28 @@ module mdec_tb;
     settle();
     expect_model("spawns beside the flickering cells", model.spawns - spawns, 8, 8);
     expect_model("frames beside the flickering cells", model.frames - frames, 8, 8);
+
+    // stability counts past 7
+    // With 12 needed for classification, a lamp in every bank toggles 12
+    // times, so its entry reaches stability 10 and no engine may start. A
+    // count that skipped from 7 to 15 would classify its last three edges.
+    retire_all();
+    classified = model.classified;
+    transitions = model.transitions;
+    write_register(7'h12, 24'd12);
+    drain(1000);
+    now_us += 1000;
+    for (int b = 0; b < 8; b++) begin
+      source = add_lamp(32 * b + 2 * (b & 3), 200 + 2 * (b >> 2), 20, now_us + 50 + 3 * b, 12, 1'b0);
+      repeat (4)
+        source.add_bit(1'b1);
+    end
+    pump_all(100000);
+    settle();
+    expect_model("transitions of the lamps", model.transitions - transitions, 96, 96);
+    expect_model("classified at stability 10", model.classified - classified, 0, 0);
+    ask_register(7'h25);
+    write_register(7'h12, 24'd3);
     check_counters();
   endtask
 
@@ -1486,9 +1518,18 @@ module mdec_tb;
   // shift in test mode, clk at the tester's rate
   // Phase g must rise on the (g + 1)th clk edge after scan_en rose and on every
   // fourth edge after that, and fall two edges after each rise.
-  task automatic shift_phases(int edges);
+  // With report_stalled, a two-beat record waits at the report port, and
+  // rpt_ready rises for the shift. Shift clocks every register on its group's
+  // phase, so the port's registers must change within the shift. At RTL, which
+  // has no chain, the report queue is in group 2 and sends its two beats on the
+  // first two rises of scan_phase[2]. In the final netlist the same registers
+  // take chain data instead, on the phases of the groups that the scan stage
+  // gave them, so the bench asks only for a change.
+  task automatic shift_phases(int edges, bit report_stalled = 1'b0);
     bit [3:0]   expected;
     logic [3:0] seen;
+    int         moves;
+    logic [65:0] port_seen;
     clock_stop = 1'b1;
     #(4 * half_ns);
     half_ns = SHIFT_HALF_NS;
@@ -1496,6 +1537,14 @@ module mdec_tb;
     #(2 * SHIFT_HALF_NS);
     if (scan_phase !== 4'h0)
       fail($sformatf("scan_phase %h before the first shift edge", scan_phase));
+    moves = 0;
+    if (report_stalled) begin
+      if (rpt_valid !== 1'b1 || rpt_last !== 1'b0)
+        fail($sformatf("no record waiting at the report port before the shift: rpt_valid %b, rpt_last %b",
+                       rpt_valid, rpt_last));
+      port_seen = {rpt_valid, rpt_last, rpt_data};
+      rpt_ready = 1'b1;
+    end
     clock_stop = 1'b0;
     for (int n = 1; n <= edges; n++) begin
       for (int g = 0; g < 4; g++)
@@ -1505,12 +1554,18 @@ module mdec_tb;
       seen = scan_phase;
       if (seen !== expected)
         fail($sformatf("scan_phase %b after shift edge %0d, expected %b", seen, n, expected));
+      if (report_stalled && {rpt_valid, rpt_last, rpt_data} !== port_seen) begin
+        moves++;
+        port_seen = {rpt_valid, rpt_last, rpt_data};
+      end
       @(negedge clk);
       #1;
       if (scan_phase !== seen)
         fail($sformatf("scan_phase %b changed to %b at the falling clk edge after shift edge %0d", seen, scan_phase, n));
       shift_edges++;
     end
+    if (report_stalled && moves == 0)
+      fail($sformatf("report port unchanged through %0d shift edges: its registers took no shift clock", edges));
     clock_stop = 1'b1;
     #(4 * SHIFT_HALF_NS);
     scan_en = 1'b0;
@@ -1586,6 +1641,14 @@ module mdec_tb;
     settle();
     expect_model("decoded frames", model.frames, 3, 3);
 
+    // a status record left waiting at the report port for the first shift
+    ready_mode = READY_LOW;
+    ask_register(7'h26);
+    drain(100);
+    idle(SETTLE_CYCLES);
+    if (rpt_valid !== 1'b1)
+      fail("no record waiting at the report port with rpt_ready low");
+
     // enter test mode through the register, then shift twice
     enter_test_mode();
     write_register(7'h13, 24'd4321);
@@ -1595,7 +1658,8 @@ module mdec_tb;
     if (tdo_seen != 8'h01)
       fail($sformatf("test register read back %h in test mode, expected 01", tdo_seen));
     idle(20);
-    shift_phases(22);
+    shift_phases(22, 1'b1);
+    ready_mode = READY_HIGH;
     idle(5);
     shift_phases(9);
     idle(20);
@@ -1635,7 +1699,7 @@ module mdec_tb;
     check_counters();
   endtask
 
-  // run 9: engine retired in mid-frame and reused
+  // engine retired in mid-frame and reused, the first part of run 9
   task automatic run_reuse();
     emitter    source;
     bit [31:0] first_id;
@@ -1654,7 +1718,7 @@ module mdec_tb;
     expect_model("engines in use", model.engines_in_use(), 1, 1);
 
     // an event exactly the retire time after the last one keeps the engine
-    boundary = now_us + ((int'(model.engine[0].last_t) + 8000 - int'(now_us[14:0])) & 32'h7FFF);
+    boundary = longint'(model.engine[0].last_t) + 8000;
     now_us = boundary;
     offer_event(1'b0, 5, 250);
     ask_register(7'h25);
@@ -1678,6 +1742,213 @@ module mdec_tb;
     check_counters();
   endtask
 
+  // the last report of an ID against the fields that its marker fixes: the
+  // engine, the class, a centroid on the blob at (x, y) and the time of one
+  // of its events
+  function automatic void check_report(string label, bit [31:0] id, int count, int engine_number, int cls,
+                                       int x, int y, longint from, longint to);
+    bit [63:0] beat0;
+    bit [63:0] beat1;
+    int        seen;
+    seen = reports_of.exists(id) ? reports_of[id] : 0;
+    if (seen != count) begin
+      fail($sformatf("%s: %0d reports of ID %h, expected %0d", label, seen, id, count));
+      return;
+    end
+    if (count == 0)
+      return;
+    beat0 = report_beat0[id];
+    beat1 = report_beat1[id];
+    if (beat1[37:32] != 6'(engine_number))
+      fail($sformatf("%s: ID %h reported from engine %0d, expected %0d", label, id, beat1[37:32], engine_number));
+    if (beat1[43:40] != 4'(cls))
+      fail($sformatf("%s: ID %h reported with class %0d, expected %0d", label, id, beat1[43:40], cls));
+    if (beat1[63:62] != 2'd0 || beat1[61:44] != 0 || beat1[39:38] != 0 || beat1[31:27] != 0 || beat1[15:11] != 0)
+      fail($sformatf("%s: report of ID %h has kind or unused bits set: %h", label, id, beat1));
+    if (beat1[10:0] < 11'(8 * x) || beat1[10:0] > 11'(8 * (x + 2))
+        || beat1[26:16] < 11'(8 * y) || beat1[26:16] > 11'(8 * (y + 2)))
+      fail($sformatf("%s: ID %h reported at centroid (%0d, %0d)/8, off the blob at (%0d, %0d)",
+                     label, id, beat1[10:0], beat1[26:16], x, y));
+    if (longint'(beat0[63:32]) < from || longint'(beat0[63:32]) > to)
+      fail($sformatf("%s: ID %h reported at %0d us, expected %0d to %0d", label, id, beat0[63:32], from, to));
+  endfunction
+
+  // run 9: the reuse run, then retire after long silences and at steps back
+  // In each case a blob marker stops after 30 bits of its frame, and after a
+  // silence (or a step back) a marker of the same class resumes at the same
+  // place with the other 18 bits of that frame, then two frames of its own.
+  // Both spawn into engine 0. An engine that survives completes the old
+  // frame. A retired one comes back with a new generation, which restarts
+  // its bit history, so the old ID never appears. The silences lie 1,000 us
+  // either side of the retire time past one, two and three multiples of
+  // 32,768 us, where 15-bit ages alias under the retire time.
+  //
+  // The cases run through the same few waiting calls in a loop, because
+  // each such call adds a copy of the cycle code to the compiled bench.
+  task automatic run_retire();
+    int        retires [$];
+    longint    steps [$];
+    longint    strays [$];
+    bit        survivals [$];
+    string     label;
+    int        retire;
+    emitter    source;
+    bit [31:0] old_id;
+    bit [31:0] id;
+    bit [23:0] value;
+    longint    last;
+    longint    resume;
+    longint    spawned;
+    int        spawns;
+    int        drops;
+    int        errors_before;
+    int        x;
+    int        y;
+    int        half;
+    bit        join_case;
+
+    // cases
+    for (int r = 0; r < 2; r++) begin
+      retire = r == 0 ? 8000 : 32767;
+      for (int m = 1; m <= 3; m++)
+        for (int side = -1; side <= 1; side += 2) begin
+          retires.push_back(retire);
+          steps.push_back(32768 * m + retire + 1000 * side);
+          strays.push_back(0);
+          survivals.push_back(1'b0);
+        end
+      // The first classified event after the silence is the fifth edge of a
+      // cell, four half-bits on, so it comes 20 us under the retire time.
+      retires.push_back(retire);
+      steps.push_back(retire - 5 * 20);
+      strays.push_back(0);
+      survivals.push_back(1'b1);
+    end
+    // two steps under 32,768 us each, so no far step, but 60,000 us in all
+    retires.push_back(32767);
+    steps.push_back(60000);
+    strays.push_back(30000);
+    survivals.push_back(1'b0);
+    // steps back: a long one aliases to 1,000 us in 15 bits, a short one to 32,668 us
+    retires.push_back(8000);
+    steps.push_back(-31768);
+    strays.push_back(0);
+    survivals.push_back(1'b0);
+    retires.push_back(32767);
+    steps.push_back(-100);
+    strays.push_back(0);
+    survivals.push_back(1'b0);
+
+    half = 20;
+    y = 120;
+    for (int k = 0; k <= steps.size(); k++)
+      for (int phase = 0; phase < 2; phase++) begin
+        join_case = k == steps.size();
+        x = 20 + 12 * k;
+
+        // one event retires every engine
+        if (phase == 0) begin
+          errors_before = errors;
+          spawns = model.spawns;
+          drops = model.self_retired_drops;
+          write_register(7'h13, 24'd100);
+          now_us += 1000;
+          offer_event(1'b0, 1, 249);
+        end
+
+        // stimulus
+        // The join case is an event that joins the spawn of the cycle before
+        // it 101 us later, with a retire time of 100 us. A join is tested
+        // without the age, so the event is dropped and retires the engine.
+        if (join_case && phase == 0) begin
+          label = "join 101 us after its spawn, retire time 100";
+          write_register(7'h0F, {12'd200, 12'd200});
+          spawned = now_us + 2000;
+          if ((spawned - 1000) >> 15 != (spawned + 101) >> 15)
+            spawned += 2000;
+          spacing = 0;
+          for (int pixel = 0; pixel < 2; pixel++) begin
+            source = new(200, spawned + 101 * pixel - 5 * 200, 0);
+            source.add_pixel(30 + 4 * pixel, 200);
+            repeat (3)
+              source.add_bit(1'b1);
+            source.transitions_left = 5;
+            emitters.push_back(source);
+          end
+        end else if (join_case) begin
+          narrow_windows();
+          write_register(7'h13, 24'd8000);
+        end else if (phase == 0) begin
+          if (steps[k] < 0)
+            label = $sformatf("step back of %0d us, retire time %0d", -steps[k], retires[k]);
+          else if (strays[k] > 0)
+            label = $sformatf("silence of %0d us broken at %0d us, retire time %0d", steps[k], strays[k], retires[k]);
+          else
+            label = $sformatf("silence of %0d us, retire time %0d", steps[k], retires[k]);
+          write_register(7'h13, 24'(retires[k]));
+          now_us += 100;
+          old_id = new_id();
+          void'(partial_marker(x, y, half, old_id, 0, 30));
+        end else begin
+          last = now_us;
+          resume = last + steps[k];
+          spawns = model.spawns;
+          if (strays[k] > 0) begin
+            now_us = last + strays[k];
+            offer_event(1'b0, 1, 249);
+          end
+          source = partial_marker(x, y, half, old_id, 30, 18);
+          id = new_id();
+          source.id = id;
+          source.add_frames(2);
+          source.start += resume - source.next_time();
+          forbidden_id = old_id;
+          forbid = !survivals[k];
+        end
+
+        pump_all(60000);
+        settle();
+        forbid = 1'b0;
+        read_register(7'h25, value);
+
+        // expected outcome
+        if (join_case && phase == 0) begin
+          expect_model("spawns of the joined pair", model.spawns - spawns, 1, 1);
+          expect_model("events dropped by their own retire", model.self_retired_drops - drops, 1, 1);
+          if (value != 0)
+            fail($sformatf("%s: %0d engines in use after the event, expected 0", label, value));
+        end else if (phase == 0 && !join_case) begin
+          expect_model({label, ": bits of the partial frame"}, model.history_count[0], 30, 30);
+          if (value != 1)
+            fail($sformatf("%s: %0d engines in use before the silence, expected 1", label, value));
+        end else if (!join_case) begin
+          if (value != 1)
+            fail($sformatf("%s: %0d engines in use after the marker resumed, expected 1", label, value));
+          if (survivals[k]) begin
+            check_report({label, ", old frame on the surviving engine"}, old_id, 1, 0, half - 16, x, y, resume, now_us);
+          end else begin
+            check_report({label, ", old frame after the retire"}, old_id, 0, 0, half - 16, x, y, resume, now_us);
+            if (!shadow.decoded(old_id))
+              fail($sformatf("stimulus: %s: without the generation check the old frame would not complete", label));
+          end
+          check_report({label, ", new frames"}, id, 2, 0, half - 16, x, y, resume, now_us);
+          expect_model({label, ": spawns after the silence"}, model.spawns - spawns, !survivals[k], !survivals[k]);
+        end
+
+        if (join_case != (phase == 0))
+          continue;
+        if (errors != errors_before)
+          $display("%s: outcome not as specified", label);
+        else if (join_case)
+          $display("%s: event dropped, engine retired", label);
+        else if (survivals[k])
+          $display("%s: engine survived, old frame completed", label);
+        else
+          $display("%s: new generation, old frame dropped", label);
+      end
+    check_counters();
+  endtask
+
   // run 10: Manchester runs of one and two half-bits
   task automatic run_manchester();
     emitter source;
@@ -1746,8 +2017,12 @@ module mdec_tb;
     int        spawns;
     int        classified;
     int        holds;
+    int        due;
     longint    stream_time;
     longint    back;
+    longint    step_cycle;
+    int        x;
+    int        y;
     write_register(7'h00, {12'd4095, 12'd4090});
     write_register(7'h01, {12'd4095, 12'd1});
     write_register(7'h12, 24'd0);
@@ -1850,6 +2125,103 @@ module mdec_tb;
     offer_event(1'b0, 60, 230);
     drain(4000);
     expect_model("holds at the step back across a base", model.sweep_holds - holds, 1, 1);
+
+    // The pass rule within one pass. After a silence three events in other
+    // banks step the stream time up by 4,095 us each, and one more event
+    // comes 3 us later and 3,900 cycles on. The last completed pass then
+    // still started before the steps, so that event must be held. A sweep
+    // that ran ahead of its credits would have finished a pass since the
+    // steps and not hold it.
+    idle(SWEEP_LOOK_BACK + 200);
+    holds = model.pass_holds;
+    due = model.pass_holds_due;
+    stream_time = model.stream_time;
+    step_cycle = cycle;
+    for (int k = 1; k <= 3; k++) begin
+      now_us = stream_time + 4095 * k;
+      offer_event(1'b1, 40 + 50 * k, 180);
+    end
+    drain(100);
+    idle(int'(step_cycle + 3900 - cycle));
+    now_us = stream_time + PASS_REACH;
+    offer_event(1'b1, 40, 180);
+    drain(100);
+    idle(PASS_HOLD_LIMIT);
+    expect_model("events that the pass rule must hold", model.pass_holds_due - due, 1, 1);
+    expect_model("holds by the pass rule", model.pass_holds - holds, 1, 1);
+
+    // The pass rule after a pass that one busy bank drew out. A jump's forced
+    // pass ends as evt_ready rises, and the next pass starts then, at the
+    // jump's time. Events to bank 1 come first, one every two cycles for
+    // about 2,000 cycles, so that bank has no free cycle for its sweep in that
+    // time, and the stream time rises 2 us an event. A sweep reads at most one
+    // word of a bank for every 8 cycles in traffic, so that pass needs about
+    // 4,096 cycles more once bank 1 is free again, and the pass after it
+    // cannot end before about 10,100 cycles after the jump's pass unless a
+    // hold speeds it up. About 5,000 cycles in, two events step the stream
+    // time up by 4,000 us each, and about 9,000 cycles in one more event steps
+    // it up by 4,000 us again. That event is 12,288 us or more past the jump's
+    // time, where the last completed pass started, so it must be held. A bank
+    // that swept faster than its credits once it was free would have ended
+    // the pass at about 4,100 cycles and the next at about 8,200, which
+    // started with the busy events in (2,000 us on), and would not hold it.
+    holds = model.pass_holds;
+    idle(SWEEP_LOOK_BACK + 200);
+    stream_time = model.stream_time + 8000;
+    now_us = stream_time;
+    offer_event(1'b1, 10, 190);
+    drain(100);
+    step_cycle = cycle + JUMP_HOLD;
+    for (int k = 1; k <= 1000; k++) begin
+      now_us = stream_time + 2 * k;
+      offer_event(1'b1, 2 + 8 * ((k - 1) % 32) + ((k - 1) / 32) % 2, 4 * ((k - 1) / 64));
+    end
+    drain(JUMP_HOLD + 4000);
+    if (cycle > step_cycle + 2100)
+      fail($sformatf("busy bank events taken by cycle %0d, expected by %0d", cycle, step_cycle + 2100));
+    idle(int'(step_cycle + 5000 - cycle));
+    for (int k = 1; k <= 2; k++) begin
+      now_us = stream_time + 2000 + 4000 * k;
+      offer_event(1'b1, 40 + 50 * k, 184);
+    end
+    drain(100);
+    idle(int'(step_cycle + 9000 - cycle));
+    now_us = stream_time + 2000 + 12000;
+    offer_event(1'b1, 200, 184);
+    drain(100);
+    idle(PASS_HOLD_LIMIT);
+    expect_model("holds by the pass rule after a busy bank", model.pass_holds - holds, 1, 1);
+
+    // The forced pass in every bank and lane. The three other lanes of one
+    // word get an edge, then a jump 32,818 us later lands in lane 0 of that
+    // word. 50 us after the jump the three lanes see their opposite edge,
+    // whose interval is out of range but only 100 us in 15 bits, so each of
+    // them must have been rewritten. 100 us after the jump lane 0 sees its
+    // opposite edge, a valid interval, so the jump's own entry must have been
+    // left alone.
+    spawns = model.spawns;
+    for (int b = 0; b < 8; b++) begin
+      x = 32 * b + 2 * (b & 3);
+      y = 120 + 2 * (b >> 2);
+      now_us = model.stream_time + 100;
+      for (int lane = 1; lane < 4; lane++)
+        offer_event(1'b1, x + 8 * (lane & 1), y + 4 * (lane >> 1));
+      drain(100);
+      now_us += 32768 + 50;
+      offer_event(1'b1, x, y);
+      drain(100);
+      idle(JUMP_HOLD + 10);
+      now_us += 50;
+      for (int lane = 1; lane < 4; lane++)
+        offer_event(1'b0, x + 8 * (lane & 1), y + 4 * (lane >> 1));
+      settle();
+      ask_register(7'h25);
+      now_us += 50;
+      offer_event(1'b0, x, y);
+      settle();
+      ask_register(7'h25);
+    end
+    expect_model("spawns after a jump in every bank", model.spawns - spawns, 8, 8);
     $display("wrap: %0d sweep holds, %0d holds until a pass ended, %0d words taken as a hold ended",
              model.sweep_holds, model.pass_holds, hold_followers);
     check_counters();
@@ -1959,7 +2331,7 @@ module mdec_tb;
     model = new(0);
     $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
     power_on();
-    if (!(test_name inside {"workload", "banks", "marker", "spawn", "config", "backpressure", "rst", "trst", "reuse", "manchester", "wrap", "bits"}))
+    if (!(test_name inside {"workload", "banks", "marker", "spawn", "config", "backpressure", "rst", "trst", "reuse", "retire", "manchester", "wrap", "bits"}))
       fail($sformatf("no test named %s", test_name));
     ->powered;
   end
@@ -2032,8 +2404,10 @@ module mdec_tb;
 
   initial begin
     @(powered);
-    if (test_name == "reuse") begin
+    if (test_name == "reuse" || test_name == "retire") begin
       run_reuse();
+      if (test_name == "retire")
+        run_retire();
       finish_test();
     end
   end
diff --git a/tb/unit/mdec_engines_tb.sv b/tb/unit/mdec_engines_tb.sv
index e7c8992..5d90aa5 100644
--- a/tb/unit/mdec_engines_tb.sv
+++ b/tb/unit/mdec_engines_tb.sv
@@ -19,6 +19,7 @@ module mdec_engines_tb;
   logic        cls_pol = 1'b0;
   logic [14:0] cls_time = '0;
   logic [16:0] cls_base = '0;
+  logic        cls_far = 1'b0;
   logic [7:0]  match_radius = 8'd16;
   logic [7:0]  merge_radius = 8'd4;
   logic [14:0] retire_time = 15'd8000;
@@ -96,14 +97,21 @@ module mdec_engines_tb;
     cls_y = y;
     cls_pol = p;
     cls_time = t;
+    cls_far = 1'b0;
     events_sent++;
   endtask
 
+  task automatic send_far(input logic hit, input logic [3:0] k, input logic [7:0] x, input logic [7:0] y, input logic p, input logic [14:0] t);
+    send(hit, k, x, y, p, t);
+    cls_far = 1'b1;
+  endtask
+
   task automatic idle(input int cycles);
     for (int k = 0; k < cycles; k++) begin
       @(negedge clk);
       cls_valid = 1'b0;
       cls_hit = 1'b0;
+      cls_far = 1'b0;
     end
   endtask
 
@@ -120,6 +128,7 @@ module mdec_engines_tb;
     match_radius = 8'd16;
     merge_radius = 8'd4;
     retire_time = 15'd8000;
+    cls_base = '0;
     errors_at_start = errors;
   endtask
 
@@ -264,6 +273,53 @@ module mdec_engines_tb;
     expect_equal("engines in use after the last retire", int'(engines_used), 0);
     finish_test("retire");
 
+    // Ages over 16 time bits: 32,768 us alias to 0 in 15 bits
+    restart();
+    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1000);
+    idle(10);
+    cls_base = 17'd1;
+    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1000);
+    idle(10);
+    expect_equal("engine 0 retired 32768 us on", int'(dut.in_use[0]), 0);
+    retire_time = 15'h7FFF;
+    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1001);
+    idle(10);
+    cls_base = 17'd2;
+    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1000);
+    idle(10);
+    expect_equal("engine 0 respawned and kept 32767 us on", int'(dut.in_use[0]), 1);
+    expect_equal("engine 0 gen after the respawn", int'(dut.gen[0]), 2);
+    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1002);
+    idle(10);
+    expect_equal("engine 0 retired 32769 us on", int'(dut.in_use[0]), 0);
+    expect_equal("engines in use", int'(engines_used), 0);
+    finish_test("retire over 16 bits");
+
+    // A far step retires every engine, and a classified far event at an
+    // engine's own place spawns into a free one instead of matching it
+    restart();
+    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1000);
+    send(1'b1, 4'd6, 8'd200, 8'd10, 1'b1, 15'd1001);
+    idle(10);
+    expect_equal("engines in use before the far steps", int'(engines_used), 2);
+    send_far(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1002);
+    idle(10);
+    expect_equal("engines in use after an unclassified far step", int'(engines_used), 0);
+    expect_equal("engine 0 keeps its gen", int'(dut.gen[0]), 1);
+    expect_equal("engine 1 keeps its gen", int'(dut.gen[1]), 1);
+    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1003);
+    idle(10);
+    expect_equal("engine 0 respawned", int'(dut.gen[0]), 2);
+    send_far(1'b1, 4'd4, 8'd10, 8'd10, 1'b0, 15'd1004);
+    idle(10);
+    expect_equal("engine 0 retired by the far event", int'(dut.in_use[0]), 0);
+    expect_equal("engine 0 gen after the far event", int'(dut.gen[0]), 2);
+    expect_equal("engine 1 spawned by the far event", int'(dut.in_use[1]), 1);
+    expect_equal("engine 1 gen", int'(dut.gen[1]), 2);
+    expect_equal("engine 1 last time", int'(dut.u_engine[1].last_time), 1004);
+    expect_equal("engines in use after the far event", int'(engines_used), 1);
+    finish_test("far step");
+
     // Slicer on Manchester bits 0,0,1,1,0,0 at 500 us a half-bit
     // The two leading zeros come before the first long edge and are not
     // sliced, so the record carries 1,1,0,0.
diff --git a/tests/cases/mdec_model_test.sv b/tests/cases/mdec_model_test.sv
index 8f0cf1d..e2c870c 100644
--- a/tests/cases/mdec_model_test.sv
+++ b/tests/cases/mdec_model_test.sv
@@ -26,6 +26,24 @@ module mdec_model_test;
   mdec_model model;
   engine_t   state;
   bit [47:0] frame;
+  longint    at;
+
+  // a time-base word and an event at a full time
+  function automatic void event_at(bit polarity, int x, int y, int full, int cycle);
+    void'(model.accept(1, 32'(full >> 15), cycle));
+    void'(model.accept(0, event_word(polarity, x, y, full & 32'h7FFF), cycle + 1));
+  endfunction
+
+  // a fresh model with one engine spawned at (10, 10) at a full time
+  function automatic void spawned_at(int full, int retire);
+    model = new(2);
+    model.stable_min = 0;
+    model.window[0] = {12'd4095, 12'd10};
+    model.retire_time = 15'(retire);
+    event_at(1, 10, 10, full - 50, 0);
+    event_at(0, 10, 10, full, 3);
+    model.apply_until(100);
+  endfunction
 
   initial begin
     // CRC-8, polynomial 0x07, values from a bytewise reference
@@ -39,7 +57,8 @@ module mdec_model_test;
     void'(model.accept(0, event_word(1, 0, 0, 5000), 0));
     expect_equal("P after dt > 4095", model.period_map[0], 16'h0000);
     void'(model.accept(0, event_word(1, 1, 0, 5100), 1));
-    expect_equal("L after a repeated polarity", model.last_map[0], {1'b1, 15'd5000});
+    expect_equal("L.pol after a repeated polarity", model.last_pol[0], 1);
+    expect_equal("L.T after a repeated polarity", model.last_time[0], 5000);
     void'(model.accept(0, event_word(0, 0, 0, 5100), 2));
     expect_equal("P first interval", model.period_map[0], {4'd0, 12'd100});
     void'(model.accept(0, event_word(1, 0, 0, 5200), 3));
@@ -68,6 +87,25 @@ module mdec_model_test;
     expect_equal("issue after a gap", model.accept(0, event_word(1, 2, 0, 100), 30), 31);
     expect_equal("issue same bank behind", model.accept(0, event_word(1, 2, 4, 100), 31), 33);
 
+    // pass rule: 12,288 us past the stream time of one pass before
+    model = new(4);
+    void'(model.accept(0, event_word(1, 0, 0, 1000), 100));
+    void'(model.accept(0, event_word(1, 2, 0, 5095), 5000));
+    void'(model.accept(0, event_word(1, 4, 0, 9190), 5001));
+    void'(model.accept(0, event_word(1, 6, 0, 13285), 5002));
+    expect_equal("no hold due 3 us short", model.pass_holds_due, 0);
+    void'(model.accept(0, event_word(1, 0, 0, 13288), 8900));
+    expect_equal("hold due within one pass", model.pass_holds_due, 1);
+    expect_equal("evt_ready high where the hold is due", model.check_ready(8901, 1'b1) != "", 1);
+    model = new(4);
+    void'(model.accept(0, event_word(1, 0, 0, 1000), 100));
+    void'(model.accept(0, event_word(1, 2, 0, 5095), 5000));
+    void'(model.accept(0, event_word(1, 4, 0, 9190), 5001));
+    void'(model.accept(0, event_word(1, 6, 0, 13285), 5002));
+    void'(model.accept(0, event_word(1, 0, 0, 13288), 9100));
+    expect_equal("no hold due a pass after the steps", model.pass_holds_due, 0);
+    expect_equal("evt_ready high a pass after the steps", model.check_ready(9101, 1'b1) == "", 1);
+
     // spawn, two joins, a second spawn and a spawn drop
     model = new(2);
     model.stable_min = 0;
@@ -103,6 +141,91 @@ module mdec_model_test;
     expect_equal("generation", model.engine[0].gen, 2);
     expect_equal("respawned at", model.engine[0].px, 80);
 
+    // retire over the full time, from an engine last updated at 100,000 us
+    spawned_at(100000, 8000);
+    expect_equal("spawned at 100,000 us", model.spawns, 1);
+    expect_equal("last_t", model.engine[0].last_t, 100000);
+    event_at(0, 200, 200, 108000, 200);
+    expect_equal("retires at 108,000 us", model.retires, 0);
+    event_at(1, 200, 200, 108001, 300);
+    expect_equal("retires at 108,001 us", model.retires, 1);
+    spawned_at(100000, 8000);
+    event_at(0, 200, 200, 167000, 200);
+    expect_equal("retires at 167,000 us, 1,464 us in 15 bits", model.retires, 1);
+    spawned_at(100000, 32767);
+    event_at(0, 200, 200, 165546, 200);
+    expect_equal("retires 65,546 us on, retire time 32,767 us", model.retires, 1);
+    spawned_at(100000, 32767);
+    event_at(0, 200, 200, 130000, 200);
+    expect_equal("retires 30,000 us on", model.retires, 0);
+    event_at(1, 200, 200, 160000, 300);
+    expect_equal("retires 60,000 us on in two steps", model.retires, 1);
+    spawned_at(100000, 32767);
+    event_at(0, 200, 200, 99990, 200);
+    expect_equal("retires at a step back of 10 us", model.retires, 1);
+
+    // silences of whole multiples of 32,768 us, which leave the low time bits as they were
+    spawned_at(100000, 8000);
+    event_at(0, 200, 200, 132768, 200);
+    model.apply_until(1000);
+    expect_equal("retires after 32,768 us", model.retires, 1);
+    expect_equal("engine 0 free after 32,768 us", model.engine[0].in_use, 0);
+    spawned_at(100000, 8000);
+    event_at(0, 200, 200, 165536, 200);
+    model.apply_until(1000);
+    expect_equal("retires after 65,536 us", model.retires, 1);
+    expect_equal("engine 0 free after 65,536 us", model.engine[0].in_use, 0);
+    spawned_at(100000, 8000);
+    event_at(0, 200, 200, 198304, 200);
+    model.apply_until(1000);
+    expect_equal("retires after 98,304 us", model.retires, 1);
+    spawned_at(100000, 32767);
+    event_at(0, 200, 200, 132768, 200);
+    model.apply_until(1000);
+    expect_equal("retires after 32,768 us, retire time 32,767 us", model.retires, 1);
+    expect_equal("engine 0 free, retire time 32,767 us", model.engine[0].in_use, 0);
+
+    // a silence just under the retire time keeps the engine
+    spawned_at(100000, 8000);
+    event_at(0, 200, 200, 107999, 200);
+    model.apply_until(1000);
+    expect_equal("retires after 7,999 us", model.retires, 0);
+    expect_equal("engine 0 in use after 7,999 us", model.engine[0].in_use, 1);
+    spawned_at(100000, 32767);
+    event_at(0, 200, 200, 132766, 200);
+    model.apply_until(1000);
+    expect_equal("retires after 32,766 us, retire time 32,767 us", model.retires, 0);
+    expect_equal("engine 0 in use after 32,766 us", model.engine[0].in_use, 1);
+
+    // a classified event does not match an engine that it finds expired
+    spawned_at(100000, 8000);
+    event_at(1, 12, 10, 107990, 200);
+    event_at(0, 12, 10, 108040, 202);
+    model.apply_until(1000);
+    expect_equal("retires by the expired match", model.retires, 1);
+    expect_equal("spawns beside the expired engine", model.spawns, 2);
+    expect_equal("engine 0 free", model.engine[0].in_use, 0);
+    expect_equal("engine 0 gen", model.engine[0].gen, 1);
+    expect_equal("engine 1 in use", model.engine[1].in_use, 1);
+
+    // a join is tested without the age, and an event that retires the
+    // engine that it joins is dropped
+    model = new(2);
+    model.stable_min = 0;
+    model.window[0] = {12'd4095, 12'd10};
+    model.retire_time = 100;
+    void'(model.accept(1, 32'd3, 0));
+    void'(model.accept(0, event_word(1, 10, 10, 99950 & 32'h7FFF), 1));
+    void'(model.accept(0, event_word(1, 14, 10, 99951 & 32'h7FFF), 2));
+    void'(model.accept(0, event_word(0, 10, 10, 100000 & 32'h7FFF), 3));
+    void'(model.accept(0, event_word(0, 14, 10, 100101 & 32'h7FFF), 4));
+    model.apply_until(1000);
+    expect_equal("spawns before the late join", model.spawns, 1);
+    expect_equal("joins that retire their engine", model.joins, 0);
+    expect_equal("drops by their own retire", model.self_retired_drops, 1);
+    expect_equal("retires by the late join", model.retires, 1);
+    expect_equal("engine 0 free after the late join", model.engine[0].in_use, 0);
+
     // merge with events in flight
     model = new(2);
     model.stable_min = 0;
@@ -132,6 +255,7 @@ module mdec_model_test;
     void'(model.accept(0, event_word(0, 10, 10, 1500), 60));
     void'(model.accept(0, event_word(1, 10, 10, 1700), 80));
     model.apply_until(1000);
+    model.take_bits(1000);
     expect_equal("bits", model.bits, 3);
     expect_equal("history", model.history[0][2:0], 3'b001);
 
@@ -142,24 +266,29 @@ module mdec_model_test;
     state.gen = 1;
     state.px = 100;
     state.py = 200;
+    // four cycles a bit, so that the bit queue never fills
+    at = 0;
     for (int k = 0; k < 48; k++)
-      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
+      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
+    model.take_bits(at * 4 + 100);
     expect_equal("frame decoded", model.markers.size(), 1);
     expect_equal("frame beat 0", model.markers[0].beat0, {32'h1234, 32'hDEADBEEF});
     expect_equal("frame beat 1", model.markers[0].beat1, {2'b00, 18'd0, 4'd0, 2'b00, 6'd0, 5'd0, 11'd200, 5'd0, 11'd100});
     for (int k = 0; k < 30; k++)
-      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
+      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
     state.gen = 2;
     for (int k = 30; k < 48; k++)
-      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
+      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
+    model.take_bits(at * 4 + 100);
     expect_equal("no frame across generations", model.markers.size(), 1);
     model.gen_check = 0;
     state.gen = 1;
     for (int k = 0; k < 30; k++)
-      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
+      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
     state.gen = 2;
     for (int k = 30; k < 48; k++)
-      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
+      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
+    model.take_bits(at * 4 + 100);
     expect_equal("frame across generations without the check", model.markers.size(), 2);
 
     if (failures == 0)
