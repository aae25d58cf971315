// Emitter class of each stable transition, registered at edge 4

module mdec_classifier (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              map_valid,
  input  logic              map_trans,
  input  logic [3:0]        map_stab,
  input  logic [11:0]       map_half,
  input  logic [31:0]       map_data,
  input  logic [16:0]       map_base,
  input  logic              map_far,
  input  logic [15:0][11:0] window_lo,
  input  logic [15:0][11:0] window_hi,
  input  logic [3:0]        stable_min,
  output logic              cls_valid,
  output logic              cls_hit,
  output logic [3:0]        cls_class,
  output logic [11:0]       cls_half,
  output logic [7:0]        cls_x,
  output logic [7:0]        cls_y,
  output logic              cls_pol,
  output logic [14:0]       cls_time,
  output logic [16:0]       cls_base,
  output logic              cls_far
);

  logic [15:0] window_match;
  logic        stable;
  logic [3:0]  lowest_window;

  // Window test
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      window_match[k] = (window_lo[k] != 12'd0) & (window_lo[k] <= map_half)
                      & (map_half <= window_hi[k]);
    end
  end

  assign stable = map_trans & (map_stab >= stable_min);

  // Lowest matching window
  always_comb begin
    lowest_window = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (window_match[k]) begin
        lowest_window = 4'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
      cls_hit <= 1'b0;
    end else begin
      cls_valid <= map_valid;
      cls_hit <= map_valid & stable & (window_match != 16'd0);
    end
  end

  // Event fields: polarity at [31], y at [30:23], x at [22:15], time at [14:0]
  always_ff @(posedge clk) begin
    cls_class <= lowest_window;
    cls_half <= map_half;
    cls_pol <= map_data[31];
    cls_y <= map_data[30:23];
    cls_x <= map_data[22:15];
    cls_time <= map_data[14:0];
    cls_base <= map_base;
    cls_far <= map_far;
  end

endmodule
