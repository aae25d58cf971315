// Behavioural stand-in for the kit's scan flop, for Verilator runs only
module sg13g2_sdfrbpq_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B, input logic SCD, input logic SCE);
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule
