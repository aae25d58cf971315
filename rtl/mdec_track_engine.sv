// Track engine. It holds one marker, tests each classified event against it
// at edge 6 and writes its state at edge 8 when it wins, joins, spawns or is
// freed. The next state comes from the live registers and the event of edge 7,
// and the late winner enables only open the clock gates. After its own update
// the other engines compare themselves with its new position, and a close one
// frees it at edge 10.

module mdec_track_engine (
  input  logic        clk,
  input  logic        dist_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        match_hit,
  input  logic [3:0]  match_class,
  input  logic [7:0]  match_x,
  input  logic [7:0]  match_y,
  input  logic        match_far,
  input  logic [15:0] match_time,
  input  logic [7:0]  match_radius,
  input  logic [14:0] retire_time,

  input  logic        event_valid,
  input  logic [3:0]  event_class,
  input  logic [11:0] event_half,
  input  logic [7:0]  event_x,
  input  logic [7:0]  event_y,
  input  logic        event_pol,
  input  logic        event_far,
  input  logic [15:0] event_time,

  input  logic        update_en,
  input  logic        spawn_en,

  input  logic        merge_valid,
  input  logic [3:0]  merge_class,
  input  logic [10:0] merge_x,
  input  logic [10:0] merge_y,
  input  logic [7:0]  merge_radius,
  input  logic        merge_close,

  output logic        match_q,
  output logic [8:0]  dist_q,
  output logic        in_use,
  output logic        commit_q,
  output logic        emit_q,
  output logic        close_q,
  output logic [3:0]  cls,
  output logic [10:0] px,
  output logic [10:0] py
);

  logic [11:0] half;
  logic [10:0] sum_x;
  logic [10:0] sum_y;
  logic [2:0]  count;
  logic [15:0] last_time;
  logic        edge_pol;
  logic [14:0] edge_time;
  logic        locked;
  logic        mid;

  logic        merge_pending;

  // Distance test
  logic [7:0]  match_dx;
  logic [7:0]  match_dy;
  logic [8:0]  match_dist;
  logic [15:0] match_age;
  logic        match_now;

  assign match_dx = (match_x >= px[10:3]) ? match_x - px[10:3] : px[10:3] - match_x;
  assign match_dy = (match_y >= py[10:3]) ? match_y - py[10:3] : py[10:3] - match_y;
  assign match_dist = {1'b0, match_dx} + {1'b0, match_dy};
  assign match_age = match_time - last_time;

  assign match_now = match_hit
                   & in_use
                   & (cls == match_class)
                   & (match_dist <= {1'b0, match_radius})
                   & ~match_far
                   & (match_age <= {1'b0, retire_time});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 1'b0;
    end else begin
      match_q <= match_now;
    end
  end

  // The distance is read only behind match_q, so it loads on the gated clock
  // of the cluster.
  always_ff @(posedge dist_clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_q <= '0;
    end else begin
      dist_q <= match_dist;
    end
  end

  // Retire, merge free and commit
  // An engine older than the retire time is retired by the next event. Ages
  // over 16 bits are exact, because a far step retires every engine and each
  // shorter step leaves an engine that survives it under 2^16.
  logic [15:0] event_age;
  logic        retire;
  logic        free_now;
  logic        commit;

  assign event_age = event_time - last_time;
  assign retire = event_valid & in_use & (event_far | (event_age > {1'b0, retire_time}));
  assign free_now = retire | (merge_pending & merge_close);

  // A winner freed after its match is still free here, because a freed engine
  // waits three cycles for a spawn. So in_use alone drops a stale commit.
  assign commit = in_use & ~free_now & update_en;

  // Slicer
  logic        edge_seen;
  logic [15:0] edge_gap;
  logic [15:0] one_half;
  logic [15:0] two_halves;
  logic [15:0] quarter;
  logic [15:0] long_low;
  logic [15:0] long_high;
  logic [15:0] short_low;
  logic [15:0] short_high;
  logic        edge_long;
  logic        edge_short;
  logic        next_locked;
  logic        next_mid;
  logic        emit;

  assign edge_seen = event_pol != edge_pol;
  assign edge_gap = {1'b0, event_time[14:0] - edge_time};
  assign one_half = {4'b0, half};
  assign two_halves = {3'b0, half, 1'b0};
  assign quarter = {6'b0, half[11:2]};

  // The bounds depend on half alone, so only the gap is on the event path
  assign long_low = two_halves - quarter;
  assign long_high = two_halves + quarter;
  assign short_low = one_half - quarter;
  assign short_high = one_half + quarter;
  assign edge_long = (edge_gap >= long_low) & (edge_gap <= long_high);
  assign edge_short = (edge_gap >= short_low) & (edge_gap <= short_high);

  always_comb begin
    next_locked = locked;
    next_mid = mid;
    emit = 1'b0;
    if (edge_seen) begin
      if (edge_long) begin
        emit = 1'b1;
        next_locked = 1'b1;
        next_mid = 1'b1;
      end else if (edge_short) begin
        if (locked) begin
          emit = ~mid;
          next_mid = ~mid;
        end
      end else begin
        next_locked = 1'b0;
        next_mid = 1'b0;
      end
    end
  end

  // Centroid window
  logic        window_full;
  logic [10:0] sum_x_next;
  logic [10:0] sum_y_next;

  assign window_full = count == 3'd7;
  assign sum_x_next = sum_x + {3'b0, event_x};
  assign sum_y_next = sum_y + {3'b0, event_y};

  // Next state, update or spawn
  // A spawn only goes to a free engine and an update only to one in use, so
  // in_use selects the source and the late enables stay off the data inputs.
  logic [3:0]  cls_d;
  logic [11:0] half_d;
  logic [10:0] px_d;
  logic [10:0] py_d;
  logic [10:0] sum_x_d;
  logic [10:0] sum_y_d;
  logic [2:0]  count_d;
  logic [14:0] edge_time_d;
  logic        locked_d;
  logic        mid_d;

  always_comb begin
    if (in_use) begin
      cls_d = cls;
      half_d = half;
      px_d = window_full ? sum_x_next : px;
      py_d = window_full ? sum_y_next : py;
      sum_x_d = window_full ? 11'd0 : sum_x_next;
      sum_y_d = window_full ? 11'd0 : sum_y_next;
      count_d = count + 3'd1;
      edge_time_d = edge_seen ? event_time[14:0] : edge_time;
      locked_d = next_locked;
      mid_d = next_mid;
    end else begin
      cls_d = event_class;
      half_d = event_half;
      px_d = {event_x, 3'b0};
      py_d = {event_y, 3'b0};
      sum_x_d = '0;
      sum_y_d = '0;
      count_d = '0;
      edge_time_d = event_time[14:0];
      locked_d = 1'b0;
      mid_d = 1'b0;
    end
  end

  // Clock gates
  logic state_write;
  logic life_write;
  logic state_clk;
  logic life_clk;

  assign state_write = commit | spawn_en;
  assign life_write = spawn_en | free_now;

  mdec_clock_gate u_state_gate (
    .clk     (clk),
    .en      (state_write),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  mdec_clock_gate u_life_gate (
    .clk     (clk),
    .en      (life_write),
    .test_en (scan_en),
    .gclk    (life_clk)
  );

  // Engine state
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      cls       <= '0;
      half      <= '0;
      px        <= '0;
      py        <= '0;
      sum_x     <= '0;
      sum_y     <= '0;
      count     <= '0;
      last_time <= '0;
      edge_pol  <= 1'b0;
      edge_time <= '0;
      locked    <= 1'b0;
      mid       <= 1'b0;
    end else begin
      cls       <= cls_d;
      half      <= half_d;
      px        <= px_d;
      py        <= py_d;
      sum_x     <= sum_x_d;
      sum_y     <= sum_y_d;
      count     <= count_d;
      last_time <= event_time;
      edge_pol  <= event_pol;
      edge_time <= edge_time_d;
      locked    <= locked_d;
      mid       <= mid_d;
    end
  end

  always_ff @(posedge life_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= 1'b0;
    end else begin
      in_use <= ~free_now;
    end
  end

  // Merge test
  logic [10:0] merge_dx;
  logic [10:0] merge_dy;
  logic [8:0]  merge_dist;
  logic        close_now;

  assign merge_dx = (px >= merge_x) ? px - merge_x : merge_x - px;
  assign merge_dy = (py >= merge_y) ? py - merge_y : merge_y - py;
  assign merge_dist = 9'(merge_dx >> 3) + 9'(merge_dy >> 3);

  assign close_now = merge_valid
                   & in_use
                   & ~commit_q
                   & (cls == merge_class)
                   & (merge_dist <= {1'b0, merge_radius});

  // Pulses on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q      <= 1'b0;
      emit_q        <= 1'b0;
      merge_pending <= 1'b0;
      close_q       <= 1'b0;
    end else begin
      commit_q      <= commit;
      emit_q        <= commit & emit;
      merge_pending <= commit_q;
      close_q       <= close_now;
    end
  end

endmodule
