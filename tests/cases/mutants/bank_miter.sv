// Two map banks side by side, their SRAMs cut at the pins

module bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd,
  input  logic [8:0]  word,
  input  logic [1:0]  lane,
  input  logic        pol,
  input  logic [14:0] timestamp,
  input  logic        jump,
  input  logic        clr,
  input  logic [8:0]  clr_word,
  input  logic        sweep_credit,
  input  logic        sweep_start,
  input  logic        sweep_forced,
  input  logic [14:0] sweep_time,
  input  logic [63:0] last_data,
  input  logic [63:0] period_data
);

  // Power-up with the reset low
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both copies power up alike, so the registers without a reset start
  // equal.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume ({a.word1, a.lane1, a.pol1, a.time1, a.jump1} == {b.word1, b.lane1, b.pol1, b.time1, b.jump1});
      assume ({a.word2, a.lane2, a.pol2, a.time2, a.jump2} == {b.word2, b.lane2, b.pol2, b.time2, b.jump2});
      assume ({a.last_word2, a.period_word2} == {b.last_word2, b.period_word2});
      assume ({a.wr_word, a.wr_lane, a.wr_last, a.wr_period} == {b.wr_word, b.wr_lane, b.wr_last, b.wr_period});
      assume ({a.skip_word, a.skip_lane} == {b.skip_word, b.skip_lane});
    end
  end

  // Input rules of the controller
  // A bank never reads in two cycles in a row, and gets no sweep credit in a
  // clear or before its end: the clear runs only from reset, and the credits
  // of the normal rate are held off while it runs (proved on the controller).
  logic credited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credited <= 1'b0;
    end else if (sweep_credit) begin
      credited <= 1'b1;
    end
  end

  always_comb begin
`ifndef NO_CLEAR_RULE
    assume (!(clr && (sweep_credit || credited)));
`endif
    assume (!(rd && a.valid1));
  end

  logic        a_sweep_done, b_sweep_done;
  logic        a_res_valid, b_res_valid;
  logic        a_res_trans, b_res_trans;
  logic [3:0]  a_res_stab, b_res_stab;
  logic [11:0] a_res_half, b_res_half;
  logic        a_res_wb, b_res_wb;

  mdec_map_bank a (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .rd           (rd),
    .word         (word),
    .lane         (lane),
    .pol          (pol),
    .timestamp    (timestamp),
    .jump         (jump),
    .clr          (clr),
    .clr_word     (clr_word),
    .sweep_credit (sweep_credit),
    .sweep_start  (sweep_start),
    .sweep_forced (sweep_forced),
    .sweep_time   (sweep_time),
    .sweep_done   (a_sweep_done),
    .res_valid    (a_res_valid),
    .res_trans    (a_res_trans),
    .res_stab     (a_res_stab),
    .res_half     (a_res_half),
    .res_wb       (a_res_wb)
  );

  mdec_map_bank_mutant b (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .rd           (rd),
    .word         (word),
    .lane         (lane),
    .pol          (pol),
    .timestamp    (timestamp),
    .jump         (jump),
    .clr          (clr),
    .clr_word     (clr_word),
    .sweep_credit (sweep_credit),
    .sweep_start  (sweep_start),
    .sweep_forced (sweep_forced),
    .sweep_time   (sweep_time),
    .sweep_done   (b_sweep_done),
    .res_valid    (b_res_valid),
    .res_trans    (b_res_trans),
    .res_stab     (b_res_stab),
    .res_half     (b_res_half),
    .res_wb       (b_res_wb)
  );

  // Same array contents while the pins agree, so the same read data
  assign a.u_last.u_macro.read_data = last_data;
  assign b.u_last.u_macro.read_data = last_data;
  assign a.u_period.u_macro.read_data = period_data;
  assign b.u_period.u_macro.read_data = period_data;

  // Induction helpers: the copies hold the same state, and a credit is held
  // only after one came.
`ifdef HELPERS
  always_comb begin
    if (started) begin
      assert (!(a.credit_held || a.sweep_valid1 || a.sweep_valid2) || credited);
      assert ({a.valid1, a.valid2, a.forward2, a.wr_valid, a.wr_pending, a.event_write1}
              == {b.valid1, b.valid2, b.forward2, b.wr_valid, b.wr_pending, b.event_write1});
      assert ({a.credit_held, a.sweep_word, a.sweep_done, a.sweep_valid1, a.sweep_valid2, a.skip_valid}
              == {b.credit_held, b.sweep_word, b.sweep_done, b.sweep_valid1, b.sweep_valid2, b.skip_valid});
      assert ({a.word1, a.lane1, a.pol1, a.time1, a.jump1} == {b.word1, b.lane1, b.pol1, b.time1, b.jump1});
      assert ({a.word2, a.lane2, a.pol2, a.time2, a.jump2} == {b.word2, b.lane2, b.pol2, b.time2, b.jump2});
      assert ({a.last_word2, a.period_word2} == {b.last_word2, b.period_word2});
      assert ({a.wr_word, a.wr_lane, a.wr_last, a.wr_period} == {b.wr_word, b.wr_lane, b.wr_last, b.wr_period});
      assert ({a.skip_word, a.skip_lane} == {b.skip_word, b.skip_lane});
      assert ({a.u_issue_gate.u_cell.enable, a.u_read_gate.u_cell.enable, a.u_last_gate.u_cell.enable,
               a.u_write_gate.u_cell.enable, a.u_result_gate.u_cell.enable}
              == {b.u_issue_gate.u_cell.enable, b.u_read_gate.u_cell.enable, b.u_last_gate.u_cell.enable,
                  b.u_write_gate.u_cell.enable, b.u_result_gate.u_cell.enable});
    end
  end
`endif

  // SRAM pins, compared where the array takes them
  logic a_last_on, a_period_on;

  assign a_last_on = a.u_last.u_macro.A_MEN;
  assign a_period_on = a.u_period.u_macro.A_MEN;

  always_comb begin
    if (started) begin
      assert (a_sweep_done == b_sweep_done);
      assert (a_res_valid == b_res_valid);
      assert (a_res_trans == b_res_trans);
      assert (a_res_stab == b_res_stab);
      assert (a_res_half == b_res_half);
      assert (a_res_wb == b_res_wb);

      assert (a_last_on == b.u_last.u_macro.A_MEN);
      if (a_last_on) begin
        assert (a.u_last.u_macro.A_WEN == b.u_last.u_macro.A_WEN);
        assert (a.u_last.u_macro.A_ADDR == b.u_last.u_macro.A_ADDR);
        if (a.u_last.u_macro.A_WEN) begin
          assert (a.u_last.u_macro.A_BM == b.u_last.u_macro.A_BM);
          assert ((a.u_last.u_macro.A_DIN & a.u_last.u_macro.A_BM) == (b.u_last.u_macro.A_DIN & b.u_last.u_macro.A_BM));
        end
      end

      assert (a_period_on == b.u_period.u_macro.A_MEN);
      if (a_period_on) begin
        assert (a.u_period.u_macro.A_WEN == b.u_period.u_macro.A_WEN);
        assert (a.u_period.u_macro.A_ADDR == b.u_period.u_macro.A_ADDR);
        if (a.u_period.u_macro.A_WEN) begin
          assert (a.u_period.u_macro.A_BM == b.u_period.u_macro.A_BM);
          assert ((a.u_period.u_macro.A_DIN & a.u_period.u_macro.A_BM) == (b.u_period.u_macro.A_DIN & b.u_period.u_macro.A_BM));
        end
      end
    end
  end

endmodule
