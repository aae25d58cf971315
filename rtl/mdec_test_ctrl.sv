// Test control register on test_tck

module mdec_test_ctrl (
  input  logic test_tck,
  input  logic test_trst_n,
  input  logic test_tms,
  input  logic test_tdi,
  output logic test_tdo,
  output logic test_mode_tck
);

  logic       tms_last;
  logic [7:0] shift_reg;
  logic [7:0] control;

  always_ff @(posedge test_tck or negedge test_trst_n) begin
    if (!test_trst_n) begin
      tms_last <= 1'b0;
      shift_reg <= 8'd0;
      control <= 8'd0;
    end else begin
      tms_last <= test_tms;
      // The first edge of a shift loads instead of shifting, so the old
      // value leaves on test_tdo while the new one comes in.
      if (test_tms && !tms_last) begin
        shift_reg <= control;
      end else if (test_tms) begin
        shift_reg <= {test_tdi, shift_reg[7:1]};
      end else if (tms_last) begin
        control <= shift_reg;
      end
    end
  end

  assign test_tdo = shift_reg[0];
  assign test_mode_tck = control[0];

endmodule
