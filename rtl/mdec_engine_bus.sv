// Engine bus. The classified event is registered at each cluster of eight
// engines (edge 5), every engine registers its distance (edge 6) and each
// cluster registers its nearest matching engine (edge 7). At edge 8 every
// cluster compares the broadcast cluster winners itself and enables its own
// engine, so no select has to travel to one place and back along the strip.

module mdec_engine_bus #(
  parameter int N_ENGINES = 40,
  parameter int CLUSTERS = (N_ENGINES + 7) / 8
) (
  input  logic        clk,
  input  logic [CLUSTERS-1:0] cluster_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cls_valid,
  input  logic        cls_hit,
  input  logic [3:0]  cls_class,
  input  logic [11:0] cls_half,
  input  logic [7:0]  cls_x,
  input  logic [7:0]  cls_y,
  input  logic        cls_pol,
  input  logic [14:0] cls_time,
  input  logic [16:0] cls_base,
  input  logic        cls_far,

  input  logic [7:0]  match_radius,
  input  logic [7:0]  merge_radius,
  input  logic [14:0] retire_time,

  output logic        bit_valid,
  output logic        bit_value,
  output logic [5:0]  bit_engine,
  output logic [3:0]  bit_class,
  output logic [10:0] bit_x,
  output logic [10:0] bit_y,
  output logic [31:0] bit_time,
  output logic        trk_done,
  output logic [5:0]  engines_used,
  output logic        spawn_valid,
  output logic [5:0]  spawn_engine,
  output logic        spawn_drop
);

  typedef struct packed {
    logic [3:0]  cls;
    logic [11:0] half;
    logic [7:0]  x;
    logic [7:0]  y;
    logic        pol;
  } cluster_event_t;

  cluster_event_t event_in;

  assign event_in = '{
    cls:      cls_class,
    half:     cls_half,
    x:        cls_x,
    y:        cls_y,
    pol:      cls_pol
  };

  // Per cluster
  cluster_event_t [CLUSTERS-1:0]       event5;
  cluster_event_t [CLUSTERS-1:0]       event7;
  logic [CLUSTERS-1:0]                 valid5;
  logic [CLUSTERS-1:0]                 hit5;
  logic [CLUSTERS-1:0]                 valid7;
  logic [CLUSTERS-1:0]                 dist_clk;
  logic [CLUSTERS-1:0][7:0]            near_radius;
  logic [CLUSTERS-1:0][7:0]            close_radius;
  logic [CLUSTERS-1:0][14:0]           retire_after;
  logic [CLUSTERS-1:0]                 far5;
  logic [CLUSTERS-1:0]                 far7;
  logic [CLUSTERS-1:0]                 time_high5;
  logic [CLUSTERS-1:0]                 time_high7;
  logic [CLUSTERS-1:0][14:0]           time_low5;
  logic [CLUSTERS-1:0][14:0]           time_low7;
  logic [CLUSTERS-1:0]                 best_valid;
  logic [CLUSTERS-1:0][8:0]            best_dist;
  logic [CLUSTERS-1:0][2:0]            best_slot;
  logic [CLUSTERS-1:0]                 cluster_wins;

  // Per engine
  logic [N_ENGINES-1:0]                match_q;
  logic [N_ENGINES-1:0][8:0]           dist_q;
  logic [N_ENGINES-1:0]                in_use;
  logic [N_ENGINES-1:0]                commit_q;
  logic [N_ENGINES-1:0]                emit_q;
  logic [N_ENGINES-1:0]                close_q;
  logic [N_ENGINES-1:0][3:0]           cls;
  logic [N_ENGINES-1:0][10:0]          px;
  logic [N_ENGINES-1:0][10:0]          py;
  logic [N_ENGINES-1:0]                update_en;
  logic [N_ENGINES-1:0]                spawn_en;

  logic [N_ENGINES-1:0]                engine_match_hit;
  logic [N_ENGINES-1:0][3:0]           engine_match_class;
  logic [N_ENGINES-1:0][7:0]           engine_match_x;
  logic [N_ENGINES-1:0][7:0]           engine_match_y;
  logic [N_ENGINES-1:0]                engine_match_far;
  logic [N_ENGINES-1:0][15:0]          engine_match_time;
  logic [N_ENGINES-1:0][7:0]           engine_match_radius;
  logic [N_ENGINES-1:0][14:0]          engine_retire_time;
  logic [N_ENGINES-1:0]                engine_event_valid;
  logic [N_ENGINES-1:0][3:0]           engine_event_class;
  logic [N_ENGINES-1:0][11:0]          engine_event_half;
  logic [N_ENGINES-1:0][7:0]           engine_event_x;
  logic [N_ENGINES-1:0][7:0]           engine_event_y;
  logic [N_ENGINES-1:0]                engine_event_pol;
  logic [N_ENGINES-1:0]                engine_event_far;
  logic [N_ENGINES-1:0][15:0]          engine_event_time;
  logic [N_ENGINES-1:0][7:0]           engine_merge_radius;

  // Manager plan and the merged view of the committed engine
  logic                                match_any;
  logic                                plan_join;
  logic                                plan_spawn;
  logic [5:0]                          plan_engine;
  logic                                merge_valid;
  logic                                merge_close;
  logic                                emit_any;
  logic [5:0]                          commit_engine;
  logic [3:0]                          commit_class;
  logic [10:0]                         commit_x;
  logic [10:0]                         commit_y;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    localparam int FIRST = 8 * c;
    localparam int SIZE = (N_ENGINES - FIRST < 8) ? N_ENGINES - FIRST : 8;

    // Each gated register is a variable of its own cluster, because parts of
    // one array on different gated clocks race in the RTL simulation.
    cluster_event_t event5_q;
    cluster_event_t event6;
    cluster_event_t event7_q;
    logic [7:0]     near_radius_q;
    logic [7:0]     close_radius_q;
    logic [14:0]    retire_after_q;
    logic [8:0]     best_dist_q;
    logic [2:0]     best_slot_q;
    logic           valid6;
    logic           hit6;
    logic           far6;
    logic           time_high6;
    logic [14:0]    time_low6;

    // Valid, time and far step at the cluster, edges 5 to 7
    // Every valid event needs its time and far step for the retire test.
    always_ff @(posedge cluster_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        valid5[c]     <= 1'b0;
        hit5[c]       <= 1'b0;
        valid6        <= 1'b0;
        hit6          <= 1'b0;
        valid7[c]     <= 1'b0;
        far5[c]       <= 1'b0;
        far6          <= 1'b0;
        far7[c]       <= 1'b0;
        time_high5[c] <= 1'b0;
        time_high6    <= 1'b0;
        time_high7[c] <= 1'b0;
        time_low5[c]  <= '0;
        time_low6     <= '0;
        time_low7[c]  <= '0;
      end else begin
        valid5[c]     <= cls_valid;
        hit5[c]       <= cls_valid & cls_hit;
        valid6        <= valid5[c];
        hit6          <= hit5[c];
        valid7[c]     <= valid6;
        far5[c]       <= cls_far;
        far6          <= far5[c];
        far7[c]       <= far6;
        time_high5[c] <= cls_base[0];
        time_high6    <= time_high5[c];
        time_high7[c] <= time_high6;
        time_low5[c]  <= cls_time;
        time_low6     <= time_low5[c];
        time_low7[c]  <= time_low6;
      end
    end

    // Clock gates of the cluster
    // The class, period, place and polarity of an event are read only by a
    // match, commit or spawn, which all need a hit, so each stage loads them
    // behind the hit of the stage before. The settings copy only when a
    // setting differs from it.
    logic stage5_clk;
    logic stage6_clk;
    logic stage7_clk;
    logic settings_clk;
    logic settings_change;

    assign settings_change = (near_radius_q != match_radius)
                           | (close_radius_q != merge_radius)
                           | (retire_after_q != retire_time);

    mdec_clock_gate u_stage5_gate (
      .clk     (cluster_clk[c]),
      .en      (cls_valid & cls_hit),
      .test_en (scan_en),
      .gclk    (stage5_clk)
    );

    // Also clocks the distances of the cluster's engines
    mdec_clock_gate u_stage6_gate (
      .clk     (cluster_clk[c]),
      .en      (hit5[c]),
      .test_en (scan_en),
      .gclk    (stage6_clk)
    );

    mdec_clock_gate u_stage7_gate (
      .clk     (cluster_clk[c]),
      .en      (hit6),
      .test_en (scan_en),
      .gclk    (stage7_clk)
    );

    mdec_clock_gate u_settings_gate (
      .clk     (cluster_clk[c]),
      .en      (settings_change),
      .test_en (scan_en),
      .gclk    (settings_clk)
    );

    assign dist_clk[c] = stage6_clk;

    // Event fields at the cluster, edges 5 to 7
    always_ff @(posedge stage5_clk or negedge rst_n) begin
      if (!rst_n) begin
        event5_q <= '0;
      end else begin
        event5_q <= event_in;
      end
    end

    always_ff @(posedge stage6_clk or negedge rst_n) begin
      if (!rst_n) begin
        event6 <= '0;
      end else begin
        event6 <= event5_q;
      end
    end

    always_ff @(posedge stage7_clk or negedge rst_n) begin
      if (!rst_n) begin
        event7_q <= '0;
      end else begin
        event7_q <= event6;
      end
    end

    assign event5[c] = event5_q;
    assign event7[c] = event7_q;

    // Settings at the cluster
    // The settings are copied a cycle late. Events ahead of a configuration
    // word have left the engines before it is issued, and the ones behind it
    // arrive six cycles later, so no event sees the lag.
    always_ff @(posedge settings_clk or negedge rst_n) begin
      if (!rst_n) begin
        near_radius_q  <= '0;
        close_radius_q <= '0;
        retire_after_q <= '0;
      end else begin
        near_radius_q  <= match_radius;
        close_radius_q <= merge_radius;
        retire_after_q <= retire_time;
      end
    end

    assign near_radius[c] = near_radius_q;
    assign close_radius[c] = close_radius_q;
    assign retire_after[c] = retire_after_q;

    // Nearest matching engine of the cluster, lowest slot on a tie
    // Every pair is compared at once, so a single compare lies on the path.
    logic [7:0]      slot_valid;
    logic [7:0][8:0] slot_dist;
    logic [7:0]      slot_wins;
    logic            cluster_valid;
    logic [8:0]      cluster_dist;
    logic [2:0]      cluster_slot;

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        slot_valid[s] = (s < SIZE) ? match_q[FIRST + s] : 1'b0;
        slot_dist[s] = (s < SIZE) ? dist_q[FIRST + s] : 9'd0;
      end
      for (int s = 0; s < 8; s++) begin
        slot_wins[s] = slot_valid[s];
        for (int other = 0; other < 8; other++) begin
          if (other < s && slot_valid[other] && slot_dist[other] <= slot_dist[s]) begin
            slot_wins[s] = 1'b0;
          end
          if (other > s && slot_valid[other] && slot_dist[other] < slot_dist[s]) begin
            slot_wins[s] = 1'b0;
          end
        end
      end
      cluster_valid = |slot_valid;
      cluster_dist = '0;
      cluster_slot = '0;
      for (int s = 0; s < 8; s++) begin
        cluster_dist = cluster_dist | ({9{slot_wins[s]}} & slot_dist[s]);
        cluster_slot = cluster_slot | ({3{slot_wins[s]}} & 3'(s));
      end
    end

    always_ff @(posedge cluster_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        best_valid[c] <= 1'b0;
      end else begin
        best_valid[c] <= cluster_valid;
      end
    end

    // A match at edge 6 needs a hit there.
    always_ff @(posedge stage7_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_dist_q <= '0;
        best_slot_q <= '0;
      end else begin
        best_dist_q <= cluster_dist;
        best_slot_q <= cluster_slot;
      end
    end

    assign best_dist[c] = best_dist_q;
    assign best_slot[c] = best_slot_q;

    // Global winner, seen from this cluster
    // Lower clusters win a tie, so they must be strictly nearer to lose.
    always_comb begin
      cluster_wins[c] = best_valid[c];
      for (int other = 0; other < CLUSTERS; other++) begin
        if (other < c && best_valid[other] && best_dist[other] <= best_dist[c]) begin
          cluster_wins[c] = 1'b0;
        end
        if (other > c && best_valid[other] && best_dist[other] < best_dist[c]) begin
          cluster_wins[c] = 1'b0;
        end
      end
    end
  end

  assign match_any = |best_valid;

  // Engine inputs and enables
  logic [N_ENGINES-1:0] engine_clk;
  logic [N_ENGINES-1:0] engine_dist_clk;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_hookup
    localparam int C = e / 8;

    assign engine_clk[e] = cluster_clk[C];
    assign engine_dist_clk[e] = dist_clk[C];

    assign engine_match_hit[e]    = hit5[C];
    assign engine_match_class[e]  = event5[C].cls;
    assign engine_match_x[e]      = event5[C].x;
    assign engine_match_y[e]      = event5[C].y;
    assign engine_match_far[e]    = far5[C];
    assign engine_match_time[e]   = {time_high5[C], time_low5[C]};
    assign engine_match_radius[e] = near_radius[C];
    assign engine_retire_time[e]  = retire_after[C];
    assign engine_event_valid[e]  = valid7[C];
    assign engine_event_class[e]  = event7[C].cls;
    assign engine_event_half[e]   = event7[C].half;
    assign engine_event_x[e]      = event7[C].x;
    assign engine_event_y[e]      = event7[C].y;
    assign engine_event_pol[e]    = event7[C].pol;
    assign engine_event_far[e]    = far7[C];
    assign engine_event_time[e]   = {time_high7[C], time_low7[C]};
    assign engine_merge_radius[e] = close_radius[C];

    assign update_en[e] = (cluster_wins[C] & (best_slot[C] == 3'(e % 8)))
                        | (plan_join & ~match_any & (plan_engine == 6'(e)));
    assign spawn_en[e]  = plan_spawn & ~match_any & (plan_engine == 6'(e));
  end

  mdec_track_engine u_engine [N_ENGINES-1:0] (
    .clk          (engine_clk),
    .dist_clk     (engine_dist_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .match_hit    (engine_match_hit),
    .match_class  (engine_match_class),
    .match_x      (engine_match_x),
    .match_y      (engine_match_y),
    .match_far    (engine_match_far),
    .match_time   (engine_match_time),
    .match_radius (engine_match_radius),
    .retire_time  (engine_retire_time),
    .event_valid  (engine_event_valid),
    .event_class  (engine_event_class),
    .event_half   (engine_event_half),
    .event_x      (engine_event_x),
    .event_y      (engine_event_y),
    .event_pol    (engine_event_pol),
    .event_far    (engine_event_far),
    .event_time   (engine_event_time),
    .update_en    (update_en),
    .spawn_en     (spawn_en),
    .merge_valid  (merge_valid),
    .merge_class  (commit_class),
    .merge_x      (commit_x),
    .merge_y      (commit_y),
    .merge_radius (engine_merge_radius),
    .merge_close  (merge_close),
    .match_q      (match_q),
    .dist_q       (dist_q),
    .in_use       (in_use),
    .commit_q     (commit_q),
    .emit_q       (emit_q),
    .close_q      (close_q),
    .cls          (cls),
    .px           (px),
    .py           (py)
  );

  // Committed engine, after edge 8
  // At most one engine commits in a cycle, so an OR of the gated fields
  // selects it.
  always_comb begin
    merge_valid = 1'b0;
    emit_any = 1'b0;
    commit_engine = '0;
    commit_class = '0;
    commit_x = '0;
    commit_y = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      merge_valid = merge_valid | commit_q[e];
      emit_any = emit_any | emit_q[e];
      commit_engine = commit_engine | ({6{commit_q[e]}} & 6'(e));
      commit_class = commit_class | ({4{commit_q[e]}} & cls[e]);
      commit_x = commit_x | ({11{commit_q[e]}} & px[e]);
      commit_y = commit_y | ({11{commit_q[e]}} & py[e]);
    end
  end

  assign merge_close = |close_q;

  mdec_track_manager #(
    .N_ENGINES (N_ENGINES)
  ) u_manager (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cls_valid     (cls_valid),
    .cls_hit       (cls_hit),
    .cls_class     (cls_class),
    .cls_x         (cls_x),
    .cls_y         (cls_y),
    .cls_pol       (cls_pol),
    .cls_time      (cls_time),
    .cls_base      (cls_base),
    .match_radius  (match_radius),
    .match_any     (match_any),
    .engine_busy   (in_use),
    .plan_join     (plan_join),
    .plan_spawn    (plan_spawn),
    .plan_engine   (plan_engine),
    .emit_any      (emit_any),
    .commit_engine (commit_engine),
    .commit_class  (commit_class),
    .commit_x      (commit_x),
    .commit_y      (commit_y),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .bit_engine    (bit_engine),
    .bit_class     (bit_class),
    .bit_x         (bit_x),
    .bit_y         (bit_y),
    .bit_time      (bit_time),
    .trk_done      (trk_done),
    .engines_used  (engines_used),
    .spawn_valid   (spawn_valid),
    .spawn_engine  (spawn_engine),
    .spawn_drop    (spawn_drop)
  );

endmodule
