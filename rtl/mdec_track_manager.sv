// Track manager. It follows the event down the spine to edge 8 and, one cycle
// ahead of each commit, decides where the event goes if no engine matches it:
// a join with a spawn of the two previous events, or a spawn into the lowest
// engine free since edge 5. It also counts drops and engines in use and
// registers the bit record at edge 9.

module mdec_track_manager #(
  parameter int N_ENGINES = 40
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cls_valid,
  input  logic                 cls_hit,
  input  logic [3:0]           cls_class,
  input  logic [7:0]           cls_x,
  input  logic [7:0]           cls_y,
  input  logic                 cls_pol,
  input  logic [14:0]          cls_time,
  input  logic [16:0]          cls_base,
  input  logic [7:0]           match_radius,

  input  logic                 match_any,
  input  logic [N_ENGINES-1:0] engine_busy,

  output logic                 plan_join,
  output logic                 plan_spawn,
  output logic [5:0]           plan_engine,

  input  logic                 emit_any,
  input  logic [5:0]           commit_engine,
  input  logic [3:0]           commit_class,
  input  logic [10:0]          commit_x,
  input  logic [10:0]          commit_y,

  output logic                 bit_valid,
  output logic                 bit_value,
  output logic [5:0]           bit_engine,
  output logic [3:0]           bit_class,
  output logic [10:0]          bit_x,
  output logic [10:0]          bit_y,
  output logic [31:0]          bit_time,
  output logic                 trk_done,
  output logic [5:0]           engines_used,
  output logic                 spawn_valid,
  output logic [5:0]           spawn_engine,
  output logic                 spawn_drop
);

  typedef struct packed {
    logic [3:0]  cls;
    logic [7:0]  x;
    logic [7:0]  y;
    logic        pol;
    logic [14:0] time_low;
    logic [16:0] base;
  } spine_event_t;

  spine_event_t event_in;
  spine_event_t event5;
  spine_event_t event6;
  spine_event_t event7;
  spine_event_t event8;
  logic         valid5;
  logic         valid6;
  logic         valid7;
  logic         valid8;
  logic         hit5;
  logic         hit6;
  logic         hit7;
  logic         hit8;
  logic [7:0]   radius;

  assign event_in = '{
    cls:      cls_class,
    x:        cls_x,
    y:        cls_y,
    pol:      cls_pol,
    time_low: cls_time,
    base:     cls_base
  };

  // Event along the spine, edges 5 to 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      hit5 <= 1'b0;
      hit6 <= 1'b0;
      hit7 <= 1'b0;
      hit8 <= 1'b0;
      radius <= '0;
    end else begin
      valid5 <= cls_valid;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
      hit5 <= cls_valid & cls_hit;
      hit6 <= hit5;
      hit7 <= hit6;
      hit8 <= hit7;
      radius <= match_radius;
    end
  end

  assign trk_done = valid8;

  // Every read of a stage's fields is qualified by its hit, or by a commit or
  // spawn that needs one, so each stage loads only behind a hit. Nearly every
  // cycle carries a valid event in the workload, but fewer than a quarter a
  // hit.
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;
  logic stage8_clk;

  mdec_clock_gate u_stage5_gate (
    .clk     (clk),
    .en      (cls_valid & cls_hit),
    .test_en (scan_en),
    .gclk    (stage5_clk)
  );

  mdec_clock_gate u_stage6_gate (
    .clk     (clk),
    .en      (hit5),
    .test_en (scan_en),
    .gclk    (stage6_clk)
  );

  mdec_clock_gate u_stage7_gate (
    .clk     (clk),
    .en      (hit6),
    .test_en (scan_en),
    .gclk    (stage7_clk)
  );

  mdec_clock_gate u_stage8_gate (
    .clk     (clk),
    .en      (hit7),
    .test_en (scan_en),
    .gclk    (stage8_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      event5 <= '0;
    end else begin
      event5 <= event_in;
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      event6 <= '0;
    end else begin
      event6 <= event5;
    end
  end

  always_ff @(posedge stage7_clk or negedge rst_n) begin
    if (!rst_n) begin
      event7 <= '0;
    end else begin
      event7 <= event6;
    end
  end

  always_ff @(posedge stage8_clk or negedge rst_n) begin
    if (!rst_n) begin
      event8 <= '0;
    end else begin
      event8 <= event7;
    end
  end

  // Outcome of the event at edge 7
  // The plan registers belong to the event in event7. match_any comes from the
  // cluster winners of that same event.
  logic spawn_now;
  logic drop_now;

  assign spawn_now = plan_spawn & ~match_any;
  assign drop_now = hit7 & ~match_any & ~plan_join & ~plan_spawn;

  // Spawn history
  logic       spawned_q;
  logic [5:0] spawned_engine_q;

  // Engines free since edge 5 of the event in event6
  // The spawn being made now is taken out here, a cycle ahead, so that the
  // search below starts from a register.
  logic [N_ENGINES-1:0] busy_q;
  logic [N_ENGINES-1:0] spare_q;
  logic [N_ENGINES-1:0] spare_next;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      spare_next[e] = ~engine_busy[e] & ~(spawn_now & (plan_engine == 6'(e)));
    end
  end

  // Lowest two spare engines
  // A binary tree keeps this shallow: each node holds how many spare engines
  // lie below it (0, 1, or 2 and more) and the lowest two of them.
  typedef struct packed {
    logic [1:0] count;
    logic [5:0] first;
    logic [5:0] second;
  } spare_node_t;

  spare_node_t node [1:127];

  always_comb begin
    for (int leaf = 0; leaf < 64; leaf++) begin
      node[64 + leaf] = '0;
      if (leaf < N_ENGINES && spare_q[leaf]) begin
        node[64 + leaf].count = 2'd1;
        node[64 + leaf].first = 6'(leaf);
      end
    end
    for (int k = 63; k >= 1; k--) begin
      if (node[2*k].count == 2'd0) begin
        node[k] = node[2*k+1];
      end else if (node[2*k].count == 2'd1) begin
        node[k].count = (node[2*k+1].count == 2'd0) ? 2'd1 : 2'd2;
        node[k].first = node[2*k].first;
        node[k].second = node[2*k+1].first;
      end else begin
        node[k] = node[2*k];
      end
    end
  end

  logic       first_ok;
  logic [5:0] first;
  logic       second_ok;
  logic [5:0] second;

  assign first_ok = node[1].count != 2'd0;
  assign first = node[1].first;
  assign second_ok = node[1].count == 2'd2;
  assign second = node[1].second;

  // The spawn being made now takes the lowest spare engine if it is that one
  logic       pick_ok;
  logic [5:0] pick;

  always_comb begin
    if (spawn_now && plan_engine == first) begin
      pick_ok = second_ok;
      pick = second;
    end else begin
      pick_ok = first_ok;
      pick = first;
    end
  end

  // Join test against the spawns of the two previous events
  logic [7:0] near_dx;
  logic [7:0] near_dy;
  logic [8:0] near_dist;
  logic [7:0] far_dx;
  logic [7:0] far_dy;
  logic [8:0] far_dist;
  logic       join_near;
  logic       join_far;
  logic       take_near;

  assign near_dx = (event6.x >= event7.x) ? event6.x - event7.x : event7.x - event6.x;
  assign near_dy = (event6.y >= event7.y) ? event6.y - event7.y : event7.y - event6.y;
  assign near_dist = {1'b0, near_dx} + {1'b0, near_dy};
  assign far_dx = (event6.x >= event8.x) ? event6.x - event8.x : event8.x - event6.x;
  assign far_dy = (event6.y >= event8.y) ? event6.y - event8.y : event8.y - event6.y;
  assign far_dist = {1'b0, far_dx} + {1'b0, far_dy};

  assign join_near = spawn_now & (event6.cls == event7.cls) & (near_dist <= {1'b0, radius});
  assign join_far = spawned_q & hit8 & (event6.cls == event8.cls) & (far_dist <= {1'b0, radius});

  assign take_near = join_near
                   & (~join_far
                      | (near_dist < far_dist)
                      | ((near_dist == far_dist) & (plan_engine < spawned_engine_q)));

  // Plan for the event in event6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_join        <= 1'b0;
      plan_spawn       <= 1'b0;
      plan_engine      <= '0;
      spawned_q        <= 1'b0;
      spawned_engine_q <= '0;
      spawn_drop       <= 1'b0;
      busy_q           <= '0;
      spare_q          <= '1;
    end else begin
      plan_join        <= hit6 & (join_near | join_far);
      plan_spawn       <= hit6 & ~(join_near | join_far) & pick_ok;
      plan_engine      <= (join_near | join_far) ? (take_near ? plan_engine : spawned_engine_q) : pick;
      spawned_q        <= spawn_now;
      spawned_engine_q <= plan_engine;
      spawn_drop       <= drop_now;
      busy_q           <= engine_busy;
      spare_q          <= spare_next;
    end
  end

  // The frame decoder restarts the count of each engine spawned here
  assign spawn_valid = spawned_q;
  assign spawn_engine = spawned_engine_q;

  // Engines in use
  always_comb begin
    engines_used = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      engines_used = engines_used + 6'(busy_q[e]);
    end
  end

  // Bit record, edge 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid  <= 1'b0;
      bit_value  <= 1'b0;
      bit_engine <= '0;
      bit_class  <= '0;
      bit_x      <= '0;
      bit_y      <= '0;
      bit_time   <= '0;
    end else begin
      bit_valid  <= emit_any;
      bit_value  <= event8.pol;
      bit_engine <= commit_engine;
      bit_class  <= commit_class;
      bit_x      <= commit_x;
      bit_y      <= commit_y;
      bit_time   <= {event8.base, event8.time_low};
    end
  end

endmodule
