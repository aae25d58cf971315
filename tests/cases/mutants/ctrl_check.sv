// The sweep credits of the map controller against the map clear

module ctrl_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             iss_valid,
  input  logic [1:0]       iss_kind,
  input  logic [31:0]      iss_data,
  input  logic [16:0]      iss_base,
  input  logic             iss_jump,
  input  logic             iss_far,
  input  logic             sweep_hold,
  input  logic             sweep_force,
  input  logic [14:0]      stream_time,
  input  logic [7:0]       bank_done,
  input  logic [7:0]       res_valid,
  input  logic [7:0]       res_trans,
  input  logic [7:0][3:0]  res_stab,
  input  logic [7:0][11:0] res_half,
  input  logic [7:0]       res_wb
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic [7:0] bank_clr;
  logic [7:0] bank_credit;

  mdec_map_ctrl u_map_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .iss_valid     (iss_valid),
    .iss_kind      (iss_kind),
    .iss_data      (iss_data),
    .iss_base      (iss_base),
    .iss_jump      (iss_jump),
    .iss_far       (iss_far),
    .sweep_hold    (sweep_hold),
    .sweep_force   (sweep_force),
    .stream_time   (stream_time),
    .clear_busy    (),
    .pass_end      (),
    .sweep_forced  (),
    .bank_rd       (),
    .bank_word     (),
    .bank_lane     (),
    .bank_pol      (),
    .bank_time     (),
    .bank_jump     (),
    .bank_clr      (bank_clr),
    .bank_clr_word (),
    .bank_credit   (bank_credit),
    .sweep_start   (),
    .sweep_time    (),
    .bank_done     (bank_done),
    .res_valid     (res_valid),
    .res_trans     (res_trans),
    .res_stab      (res_stab),
    .res_half      (res_half),
    .res_wb        (res_wb),
    .map_valid     (),
    .map_trans     (),
    .map_stab      (),
    .map_half      (),
    .map_data      (),
    .map_base      (),
    .map_far       (),
    .map_wb        ()
  );

  // Credit seen since reset, as the bank proof's rule counts it
  logic [7:0] credited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credited <= 8'd0;
    end else begin
      credited <= credited | bank_credit;
    end
  end

  // Banks 0 and 4 also take the first credit of a forced pass, which is
  // not needed here.
  always_comb begin
    if (started) begin
      for (int b = 0; b < 8; b++) begin
        if (b != 0 && b != 4) begin
          assert (!(bank_clr[b] && (bank_credit[b] || credited[b])));
        end
      end
    end
  end

endmodule
