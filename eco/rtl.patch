diff --git a/rtl/mdec_classifier.sv b/rtl/mdec_classifier.sv
index 7f7b55a..6fe07c8 100644
--- a/rtl/mdec_classifier.sv
+++ b/rtl/mdec_classifier.sv
@@ -9,6 +9,7 @@ module mdec_classifier (
   input  logic [11:0]       map_half,
   input  logic [31:0]       map_data,
   input  logic [16:0]       map_base,
+  input  logic              map_far,
   input  logic [15:0][11:0] window_lo,
   input  logic [15:0][11:0] window_hi,
   input  logic [3:0]        stable_min,
@@ -20,7 +21,8 @@ module mdec_classifier (
   output logic [7:0]        cls_y,
   output logic              cls_pol,
   output logic [14:0]       cls_time,
-  output logic [16:0]       cls_base
+  output logic [16:0]       cls_base,
+  output logic              cls_far
 );
 
   logic [15:0] window_match;
@@ -66,6 +68,7 @@ module mdec_classifier (
     cls_x <= map_data[22:15];
     cls_time <= map_data[14:0];
     cls_base <= map_base;
+    cls_far <= map_far;
   end
 
 endmodule
diff --git a/rtl/mdec_engine_bus.sv b/rtl/mdec_engine_bus.sv
index 51d94ca..8d6b899 100644
--- a/rtl/mdec_engine_bus.sv
+++ b/rtl/mdec_engine_bus.sv
@@ -22,6 +22,7 @@ module mdec_engine_bus #(
   input  logic        cls_pol,
   input  logic [14:0] cls_time,
   input  logic [16:0] cls_base,
+  input  logic        cls_far,
 
   input  logic [7:0]  match_radius,
   input  logic [7:0]  merge_radius,
@@ -70,6 +71,10 @@ module mdec_engine_bus #(
   logic [CLUSTERS-1:0][7:0]            near_radius;
   logic [CLUSTERS-1:0][7:0]            close_radius;
   logic [CLUSTERS-1:0][14:0]           retire_after;
+  logic [CLUSTERS-1:0]                 far5;
+  logic [CLUSTERS-1:0]                 far7;
+  logic [CLUSTERS-1:0]                 time_high5;
+  logic [CLUSTERS-1:0]                 time_high7;
   logic [CLUSTERS-1:0]                 best_valid;
   logic [CLUSTERS-1:0][8:0]            best_dist;
   logic [CLUSTERS-1:0][2:0]            best_slot;
@@ -93,7 +98,8 @@ module mdec_engine_bus #(
   logic [N_ENGINES-1:0][3:0]           engine_match_class;
   logic [N_ENGINES-1:0][7:0]           engine_match_x;
   logic [N_ENGINES-1:0][7:0]           engine_match_y;
-  logic [N_ENGINES-1:0][14:0]          engine_match_time;
+  logic [N_ENGINES-1:0]                engine_match_far;
+  logic [N_ENGINES-1:0][15:0]          engine_match_time;
   logic [N_ENGINES-1:0][7:0]           engine_match_radius;
   logic [N_ENGINES-1:0][14:0]          engine_retire_time;
   logic [N_ENGINES-1:0]                engine_event_valid;
@@ -102,7 +108,8 @@ module mdec_engine_bus #(
   logic [N_ENGINES-1:0][7:0]           engine_event_x;
   logic [N_ENGINES-1:0][7:0]           engine_event_y;
   logic [N_ENGINES-1:0]                engine_event_pol;
-  logic [N_ENGINES-1:0][14:0]          engine_event_time;
+  logic [N_ENGINES-1:0]                engine_event_far;
+  logic [N_ENGINES-1:0][15:0]          engine_event_time;
   logic [N_ENGINES-1:0][7:0]           engine_merge_radius;
 
   // Manager plan and the merged view of the committed engine
@@ -124,6 +131,8 @@ module mdec_engine_bus #(
     localparam int SIZE = (N_ENGINES - FIRST < 8) ? N_ENGINES - FIRST : 8;
 
     cluster_event_t event6;
+    logic           far6;
+    logic           time_high6;
 
     // Event and settings at the cluster, edges 5 to 7
     // The settings are copied a cycle late. Events ahead of a configuration
@@ -147,6 +156,25 @@ module mdec_engine_bus #(
       end
     end
 
+    // Far step and time bit 15 beside the event, edges 5 to 7
+    always_ff @(posedge cluster_clk[c] or negedge rst_n) begin
+      if (!rst_n) begin
+        far5[c]       <= 1'b0;
+        far6          <= 1'b0;
+        far7[c]       <= 1'b0;
+        time_high5[c] <= 1'b0;
+        time_high6    <= 1'b0;
+        time_high7[c] <= 1'b0;
+      end else begin
+        far5[c]       <= cls_far;
+        far6          <= far5[c];
+        far7[c]       <= far6;
+        time_high5[c] <= cls_base[0];
+        time_high6    <= time_high5[c];
+        time_high7[c] <= time_high6;
+      end
+    end
+
     // Nearest matching engine of the cluster, lowest slot on a tie
     // Every pair is compared at once, so a single compare lies on the path.
     logic [7:0]      slot_valid;
@@ -222,7 +250,8 @@ module mdec_engine_bus #(
     assign engine_match_class[e]  = event5[C].cls;
     assign engine_match_x[e]      = event5[C].x;
     assign engine_match_y[e]      = event5[C].y;
-    assign engine_match_time[e]   = event5[C].time_low;
+    assign engine_match_far[e]    = far5[C];
+    assign engine_match_time[e]   = {time_high5[C], event5[C].time_low};
     assign engine_match_radius[e] = near_radius[C];
     assign engine_retire_time[e]  = retire_after[C];
     assign engine_event_valid[e]  = event7[C].valid;
@@ -231,7 +260,8 @@ module mdec_engine_bus #(
     assign engine_event_x[e]      = event7[C].x;
     assign engine_event_y[e]      = event7[C].y;
     assign engine_event_pol[e]    = event7[C].pol;
-    assign engine_event_time[e]   = event7[C].time_low;
+    assign engine_event_far[e]    = far7[C];
+    assign engine_event_time[e]   = {time_high7[C], event7[C].time_low};
     assign engine_merge_radius[e] = close_radius[C];
 
     assign update_en[e] = (cluster_wins[C] & (best_slot[C] == 3'(e % 8)))
@@ -247,6 +277,7 @@ module mdec_engine_bus #(
     .match_class  (engine_match_class),
     .match_x      (engine_match_x),
     .match_y      (engine_match_y),
+    .match_far    (engine_match_far),
     .match_time   (engine_match_time),
     .match_radius (engine_match_radius),
     .retire_time  (engine_retire_time),
@@ -256,6 +287,7 @@ module mdec_engine_bus #(
     .event_x      (engine_event_x),
     .event_y      (engine_event_y),
     .event_pol    (engine_event_pol),
+    .event_far    (engine_event_far),
     .event_time   (engine_event_time),
     .update_en    (update_en),
     .spawn_en     (spawn_en),
diff --git a/rtl/mdec_ingress.sv b/rtl/mdec_ingress.sv
index dfe5097..dd8346f 100644
--- a/rtl/mdec_ingress.sv
+++ b/rtl/mdec_ingress.sv
@@ -25,6 +25,7 @@ module mdec_ingress (
   output logic [31:0] iss_data,
   output logic [16:0] iss_base,
   output logic        iss_jump,
+  output logic        iss_far,
   output logic        cfg_we,
   output logic        cfg_re,
   output logic [6:0]  cfg_addr,
@@ -95,6 +96,8 @@ module mdec_ingress (
   logic        bank_wait_next;
   logic        drain_wait_next;
   logic        ready_next;
+  logic [32:0] head_step;
+  logic        head_far;
 
   // Issue rule
   assign head_event = head_kind == KIND_EVENT;
@@ -247,11 +250,19 @@ module mdec_ingress (
     head_jump <= evt_ready ? port_jump : head_jump;
   end
 
+  // Far step
+  // An event that issues 32,768 us or more after the event issued before it,
+  // or earlier than it, retires every engine. The engines keep 16 time bits,
+  // which tell every shorter step exactly.
+  assign head_step = {1'b0, head_time} - {1'b0, now};
+  assign head_far = head_step[32] | (head_step[31:15] != 17'd0);
+
   // Issue register
   always_ff @(posedge clk) begin
     iss_kind <= head_kind;
     iss_data <= head_data;
     iss_jump <= head_jump;
+    iss_far <= head_far;
   end
 
   // The base register changes only when a time-base word issues, so for
diff --git a/rtl/mdec_map_ctrl.sv b/rtl/mdec_map_ctrl.sv
index f599337..719ccb4 100644
--- a/rtl/mdec_map_ctrl.sv
+++ b/rtl/mdec_map_ctrl.sv
@@ -14,6 +14,7 @@ module mdec_map_ctrl (
   input  logic [31:0]      iss_data,
   input  logic [16:0]      iss_base,
   input  logic             iss_jump,
+  input  logic             iss_far,
   input  logic             sweep_hold,
   input  logic             sweep_force,
   input  logic [14:0]      stream_time,
@@ -43,6 +44,7 @@ module mdec_map_ctrl (
   output logic [11:0]      map_half,
   output logic [31:0]      map_data,
   output logic [16:0]      map_base,
+  output logic             map_far,
   output logic [7:0]       map_wb
 );
 
@@ -55,6 +57,8 @@ module mdec_map_ctrl (
   logic [31:0] data2;
   logic [16:0] base1;
   logic [16:0] base2;
+  logic        far1;
+  logic        far2;
   logic [2:0]  credit_count;
   logic        pass_complete;
 
@@ -149,6 +153,9 @@ module mdec_map_ctrl (
     base1 <= iss_base;
     base2 <= base1;
     map_base <= base2;
+    far1 <= iss_far;
+    far2 <= far1;
+    map_far <= far2;
   end
 
   // Bank results, zero where not valid
diff --git a/rtl/mdec_track_engine.sv b/rtl/mdec_track_engine.sv
index 84254ad..ea52dcc 100644
--- a/rtl/mdec_track_engine.sv
+++ b/rtl/mdec_track_engine.sv
@@ -14,7 +14,8 @@ module mdec_track_engine (
   input  logic [3:0]  match_class,
   input  logic [7:0]  match_x,
   input  logic [7:0]  match_y,
-  input  logic [14:0] match_time,
+  input  logic        match_far,
+  input  logic [15:0] match_time,
   input  logic [7:0]  match_radius,
   input  logic [14:0] retire_time,
 
@@ -24,7 +25,8 @@ module mdec_track_engine (
   input  logic [7:0]  event_x,
   input  logic [7:0]  event_y,
   input  logic        event_pol,
-  input  logic [14:0] event_time,
+  input  logic        event_far,
+  input  logic [15:0] event_time,
 
   input  logic        update_en,
   input  logic        spawn_en,
@@ -52,7 +54,7 @@ module mdec_track_engine (
   logic [10:0] sum_x;
   logic [10:0] sum_y;
   logic [2:0]  count;
-  logic [14:0] last_time;
+  logic [15:0] last_time;
   logic        edge_pol;
   logic [14:0] edge_time;
   logic        locked;
@@ -64,7 +66,7 @@ module mdec_track_engine (
   logic [7:0]  match_dx;
   logic [7:0]  match_dy;
   logic [8:0]  match_dist;
-  logic [14:0] match_age;
+  logic [15:0] match_age;
   logic        match_now;
 
   assign match_dx = (match_x >= px[10:3]) ? match_x - px[10:3] : px[10:3] - match_x;
@@ -76,7 +78,8 @@ module mdec_track_engine (
                    & in_use
                    & (cls == match_class)
                    & (match_dist <= {1'b0, match_radius})
-                   & (match_age <= retire_time);
+                   & ~match_far
+                   & (match_age <= {1'b0, retire_time});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -89,13 +92,16 @@ module mdec_track_engine (
   end
 
   // Retire, merge free and commit
-  logic [14:0] event_age;
+  // An engine older than the retire time is retired by the next event. Ages
+  // over 16 bits are exact, because a far step retires every engine and each
+  // shorter step leaves an engine that survives it under 2^16.
+  logic [15:0] event_age;
   logic        retire;
   logic        free_now;
   logic        commit;
 
   assign event_age = event_time - last_time;
-  assign retire = event_valid & in_use & (event_age > retire_time);
+  assign retire = event_valid & in_use & (event_far | (event_age > {1'b0, retire_time}));
   assign free_now = retire | (merge_pending & merge_close);
 
   // A winner freed after its match is still free here, because a freed engine
@@ -119,7 +125,7 @@ module mdec_track_engine (
   logic        emit;
 
   assign edge_seen = event_pol != edge_pol;
-  assign edge_gap = {1'b0, event_time - edge_time};
+  assign edge_gap = {1'b0, event_time[14:0] - edge_time};
   assign one_half = {4'b0, half};
   assign two_halves = {3'b0, half, 1'b0};
   assign quarter = {6'b0, half[11:2]};
@@ -187,7 +193,7 @@ module mdec_track_engine (
       sum_x_d = window_full ? 11'd0 : sum_x_next;
       sum_y_d = window_full ? 11'd0 : sum_y_next;
       count_d = count + 3'd1;
-      edge_time_d = edge_seen ? event_time : edge_time;
+      edge_time_d = edge_seen ? event_time[14:0] : edge_time;
       locked_d = next_locked;
       mid_d = next_mid;
     end else begin
@@ -199,7 +205,7 @@ module mdec_track_engine (
       sum_x_d = '0;
       sum_y_d = '0;
       count_d = '0;
-      edge_time_d = event_time;
+      edge_time_d = event_time[14:0];
       locked_d = 1'b0;
       mid_d = 1'b0;
     end
diff --git a/rtl/perdido_mdec.sv b/rtl/perdido_mdec.sv
index 6c3f78b..b613ea7 100644
--- a/rtl/perdido_mdec.sv
+++ b/rtl/perdido_mdec.sv
@@ -106,6 +106,7 @@ module perdido_mdec #(
   logic [31:0] iss_data;
   logic [16:0] iss_base;
   logic        iss_jump;
+  logic        iss_far;
   logic        cfg_we;
   logic        cfg_re;
   logic [6:0]  cfg_addr;
@@ -130,6 +131,7 @@ module perdido_mdec #(
     .iss_data     (iss_data),
     .iss_base     (iss_base),
     .iss_jump     (iss_jump),
+    .iss_far      (iss_far),
     .cfg_we       (cfg_we),
     .cfg_re       (cfg_re),
     .cfg_addr     (cfg_addr),
@@ -162,6 +164,7 @@ module perdido_mdec #(
   logic [11:0]      map_half;
   logic [31:0]      map_data;
   logic [16:0]      map_base;
+  logic             map_far;
   logic [7:0]       map_wb;
 
   mdec_map_ctrl u_map_ctrl (
@@ -172,6 +175,7 @@ module perdido_mdec #(
     .iss_data      (iss_data),
     .iss_base      (iss_base),
     .iss_jump      (iss_jump),
+    .iss_far       (iss_far),
     .sweep_hold    (sweep_hold),
     .sweep_force   (sweep_force),
     .stream_time   (stream_time),
@@ -201,6 +205,7 @@ module perdido_mdec #(
     .map_half      (map_half),
     .map_data      (map_data),
     .map_base      (map_base),
+    .map_far       (map_far),
     .map_wb        (map_wb)
   );
 
@@ -284,6 +289,7 @@ module perdido_mdec #(
   logic        cls_pol;
   logic [14:0] cls_time;
   logic [16:0] cls_base;
+  logic        cls_far;
 
   mdec_classifier u_classifier (
     .clk        (gclk[GROUP_CLASSIFIER]),
@@ -294,6 +300,7 @@ module perdido_mdec #(
     .map_half   (map_half),
     .map_data   (map_data),
     .map_base   (map_base),
+    .map_far    (map_far),
     .window_lo  (window_lo),
     .window_hi  (window_hi),
     .stable_min (stable_min),
@@ -305,7 +312,8 @@ module perdido_mdec #(
     .cls_y      (cls_y),
     .cls_pol    (cls_pol),
     .cls_time   (cls_time),
-    .cls_base   (cls_base)
+    .cls_base   (cls_base),
+    .cls_far    (cls_far)
   );
 
   // Engines
@@ -343,6 +351,7 @@ module perdido_mdec #(
     .cls_pol      (cls_pol),
     .cls_time     (cls_time),
     .cls_base     (cls_base),
+    .cls_far      (cls_far),
     .match_radius (match_radius),
     .merge_radius (merge_radius),
     .retire_time  (retire_time),
diff --git a/rtl/mdec_map_bank.sv b/rtl/mdec_map_bank.sv
index 241226d..7a8b5d5 100644
--- a/rtl/mdec_map_bank.sv
+++ b/rtl/mdec_map_bank.sv
@@ -340,14 +340,20 @@ module mdec_map_bank (
   assign write_period = valid2 ? period_new : wr_period;
 
   // Every lane gets the entry and the mask picks one, so a clear writes
-  // zero to the whole word.
+  // zero to the whole word. The mask is spelled out for each lane because a
+  // part-select at a variable base reaches the flattened simulation model as
+  // a select with a negative base, which Verilator reads without its offset.
   always_comb begin
     if (clr) begin
       sram_mask = {64{1'b1}};
       period_din = 64'd0;
     end else begin
-      sram_mask = 64'd0;
-      sram_mask[write_lane*16 +: 16] = 16'hffff;
+      case (write_lane)
+        2'd0: sram_mask = {48'd0, 16'hffff};
+        2'd1: sram_mask = {32'd0, 16'hffff, 16'd0};
+        2'd2: sram_mask = {16'd0, 16'hffff, 32'd0};
+        default: sram_mask = {16'hffff, 48'd0};
+      endcase
       period_din = {4{write_period}};
     end
   end
