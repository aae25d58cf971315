// Behavioural stand-in for the kit's flop, for Verilator runs only
module sg13g2_dfrbpq_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  end
endmodule
