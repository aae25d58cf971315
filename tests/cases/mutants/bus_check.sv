// Reads of cluster 0's stage-7 event, and one commit at a time

module bus_check (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic [14:0] retire_time
);

  localparam int N_ENGINES = 48;
  localparam int CLUSTERS = 6;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Outside test mode every group clock is clk.
  mdec_engine_bus #(
    .N_ENGINES (N_ENGINES)
  ) u_engines (
    .clk          (clk),
    .cluster_clk  ({CLUSTERS{clk}}),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cls_valid    (cls_valid),
    .cls_hit      (cls_hit),
    .cls_class    (cls_class),
    .cls_half     (cls_half),
    .cls_x        (cls_x),
    .cls_y        (cls_y),
    .cls_pol      (cls_pol),
    .cls_time     (cls_time),
    .cls_base     (cls_base),
    .cls_far      (cls_far),
    .match_radius (match_radius),
    .merge_radius (merge_radius),
    .retire_time  (retire_time),
    .bit_valid    (),
    .bit_value    (),
    .bit_engine   (),
    .bit_class    (),
    .bit_x        (),
    .bit_y        (),
    .bit_time     (),
    .trk_done     (),
    .engines_used (),
    .spawn_valid  (),
    .spawn_engine (),
    .spawn_drop   ()
  );

  // Stage 7 of cluster 0 loaded since the reset ended
  logic loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (u_engines.g_cluster[0].hit6) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
`ifndef ONE_COMMIT
      for (int e = 0; e < 8; e++) begin
        assert (!(u_engines.spawn_en[e] || u_engines.update_en[e]) || loaded);
      end
`else
      assert ((u_engines.commit_q & (u_engines.commit_q - 48'd1)) == 48'd0);
`endif
    end
  end

endmodule
