// Shift phase divider and the group clock muxes

module mdec_clock_phase (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic [3:0] gclk,
  output logic [3:0] phase
);

  logic shift;

  assign shift = scan_en & test_mode;

  // Flops 0 and 1 form a twisted ring that divides clk by four, and flops 2
  // and 3 repeat flop 1 one and two clk periods later. The clear outside
  // shift makes group 0 the first to move when a shift starts.
  always_ff @(posedge clk or negedge shift) begin
    if (!shift) begin
      phase <= 4'd0;
    end else begin
      phase[0] <= ~phase[1];
      phase[1] <= phase[0];
      phase[2] <= phase[1];
      phase[3] <= phase[2];
    end
  end

  // Group clock muxes
  for (genvar g = 0; g < 4; g++) begin : g_group
    mdec_clock_mux u_mux (
      .clk0    (clk),
      .clk1    (phase[g]),
      .sel     (shift),
      .clk_out (gclk[g])
    );
  end

endmodule
