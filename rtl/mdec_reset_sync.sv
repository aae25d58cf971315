// Reset synchronizer with a hold input and the test-mode bypass

module mdec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic meta;
  logic released;

  assign clear_n = rst_n & ~hold;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Scan needs the flop resets under tester control, so in test mode the
  // port reset goes straight through while the chain above is held cleared.
  // The bypass is a mux cell that synthesis keeps whole. As plain logic it
  // was built as (rst_n & released) | ..., where holding test_mode at 0
  // still leaves a path from the port reset into the core in func.
  sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
