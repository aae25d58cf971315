// Two track engines side by side, each seen as the engine bus reads it

module engine_miter (
  input  logic        clk,
  input  logic        dist_clk,
  input  logic        rst_n,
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
  input  logic [3:0]  other_class,
  input  logic [11:0] other_half,
  input  logic [7:0]  other_x,
  input  logic [7:0]  other_y,
  input  logic        other_pol,
  input  logic        update_en,
  input  logic        spawn_en,
  input  logic        merge_valid,
  input  logic [3:0]  merge_class,
  input  logic [10:0] merge_x,
  input  logic [10:0] merge_y,
  input  logic [7:0]  merge_radius,
  input  logic        others_close
);

  // Power-up with the reset low
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Close flags of the other engines, reset like every close_q
  logic others_close_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      others_close_q <= 1'b0;
    end else begin
      others_close_q <= others_close;
    end
  end

  // Event fields of the second copy
  logic [3:0]  b_class;
  logic [11:0] b_half;
  logic [7:0]  b_x;
  logic [7:0]  b_y;
  logic        b_pol;

`ifdef EVENT_FIELDS
  // Free while the engine has no enable, as stage 7 of the cluster before its
  // first load after a reset
  assign b_class = other_class;
  assign b_half = other_half;
  assign b_x = other_x;
  assign b_y = other_y;
  assign b_pol = other_pol;

  logic fields_read;

`ifdef SPAWN_ONLY
  assign fields_read = spawn_en;
`else
  assign fields_read = spawn_en | update_en;
`endif

  always_comb begin
    if (fields_read) begin
      assume ({b_class, b_half, b_x, b_y, b_pol} == {event_class, event_half, event_x, event_y, event_pol});
    end
  end
`else
  assign b_class = event_class;
  assign b_half = event_half;
  assign b_x = event_x;
  assign b_y = event_y;
  assign b_pol = event_pol;

  logic [32:0] unused_other;

  assign unused_other = {other_class, other_half, other_x, other_y, other_pol};
`endif

  logic        a_match_q, b_match_q;
  logic [8:0]  a_dist_q, b_dist_q;
  logic        a_in_use, b_in_use;
  logic        a_commit_q, b_commit_q;
  logic        a_emit_q, b_emit_q;
  logic        a_close_q, b_close_q;
  logic [3:0]  a_cls, b_cls;
  logic [10:0] a_px, b_px;
  logic [10:0] a_py, b_py;

  mdec_track_engine a (
    .clk          (clk),
    .dist_clk     (dist_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .match_hit    (match_hit),
    .match_class  (match_class),
    .match_x      (match_x),
    .match_y      (match_y),
    .match_far    (match_far),
    .match_time   (match_time),
    .match_radius (match_radius),
    .retire_time  (retire_time),
    .event_valid  (event_valid),
    .event_class  (event_class),
    .event_half   (event_half),
    .event_x      (event_x),
    .event_y      (event_y),
    .event_pol    (event_pol),
    .event_far    (event_far),
    .event_time   (event_time),
    .update_en    (update_en),
    .spawn_en     (spawn_en),
    .merge_valid  (merge_valid),
    .merge_class  (merge_class),
    .merge_x      (merge_x),
    .merge_y      (merge_y),
    .merge_radius (merge_radius),
    .merge_close  (a_close_q | others_close_q),
    .match_q      (a_match_q),
    .dist_q       (a_dist_q),
    .in_use       (a_in_use),
    .commit_q     (a_commit_q),
    .emit_q       (a_emit_q),
    .close_q      (a_close_q),
    .cls          (a_cls),
    .px           (a_px),
    .py           (a_py)
  );

  `ENGINE_B b (
    .clk          (clk),
    .dist_clk     (dist_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .match_hit    (match_hit),
    .match_class  (match_class),
    .match_x      (match_x),
    .match_y      (match_y),
    .match_far    (match_far),
    .match_time   (match_time),
    .match_radius (match_radius),
    .retire_time  (retire_time),
    .event_valid  (event_valid),
    .event_class  (b_class),
    .event_half   (b_half),
    .event_x      (b_x),
    .event_y      (b_y),
    .event_pol    (b_pol),
    .event_far    (event_far),
    .event_time   (event_time),
    .update_en    (update_en),
    .spawn_en     (spawn_en),
    .merge_valid  (merge_valid),
    .merge_class  (merge_class),
    .merge_x      (merge_x),
    .merge_y      (merge_y),
    .merge_radius (merge_radius),
    .merge_close  (b_close_q | others_close_q),
    .match_q      (b_match_q),
    .dist_q       (b_dist_q),
    .in_use       (b_in_use),
    .commit_q     (b_commit_q),
    .emit_q       (b_emit_q),
    .close_q      (b_close_q),
    .cls          (b_cls),
    .px           (b_px),
    .py           (b_py)
  );

  // The bus reads cls, px and py only through the commit gather, so they
  // count in the cycles of a commit alone.
  logic [25:0] a_view;
  logic [25:0] b_view;

  assign a_view = {26{a_commit_q}} & {a_cls, a_px, a_py};
  assign b_view = {26{b_commit_q}} & {b_cls, b_px, b_py};

  always_comb begin
    if (started) begin
      assert (a_match_q == b_match_q);
      assert (a_dist_q == b_dist_q);
      assert (a_in_use == b_in_use);
      assert (a_commit_q == b_commit_q);
      assert (a_emit_q == b_emit_q);
      assert (a_close_q == b_close_q);
      assert (a_view == b_view);
    end
  end

endmodule
