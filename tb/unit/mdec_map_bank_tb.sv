// Unit test of one map bank: forwarding and write register against a per-cell model

`timescale 1ns / 1ps

module mdec_map_bank_tb;

  logic        clk;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        rd = 1'b0;
  logic [8:0]  word = '0;
  logic [1:0]  lane = '0;
  logic        pol = 1'b0;
  logic [14:0] timestamp = '0;
  logic        clr = 1'b0;
  logic [8:0]  clr_word = '0;
  logic        res_valid;
  logic        res_trans;
  logic [3:0]  res_stab;
  logic [11:0] res_half;
  logic        res_wb;

  mdec_map_bank dut (.*);

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  typedef struct packed {
    logic        trans;
    logic [15:0] period;
    int          cycle;
  } result_t;

  logic [15:0] model_last [512][4];
  logic [15:0] model_period [512][4];
  result_t     expected [$];
  int          cycle;
  int          events;
  int          writes;
  int          checked;
  int          errors;
  int          forwards;
  int          displaced;
  int          rows [5];

  initial begin
    cycle = 0;
    events = 0;
    writes = 0;
    checked = 0;
    errors = 0;
    forwards = 0;
    displaced = 0;
    rows = '{default: 0};
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference: the map update table, one event at a time
  function automatic int distance(input int a, input int b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic result_t model_event(input logic [8:0] w, input logic [1:0] l, input logic p, input logic [14:0] t);
    result_t     result;
    logic [15:0] last;
    logic [15:0] period;
    int          dt;
    int          h;
    int          s;
    int          q;

    last = model_last[w][l];
    period = model_period[w][l];
    result.trans = (p != last[15]);
    if (result.trans) begin
      dt = (int'(t) - int'(last[14:0])) & 32'h7fff;
      h = int'(period[11:0]);
      s = int'(period[15:12]);
      q = h >> 2;
      last = {p, t};
      if (dt == 0 || dt > 4095) begin
        period = 16'd0;
        rows[0]++;
      end else if (h != 0 && distance(dt, h) <= q) begin
        period = {4'((s < 15) ? s + 1 : 15), 12'(h)};
        rows[1]++;
      end else if (h != 0 && distance(dt, 2 * h) <= q) begin
        period = {4'((s < 15) ? s + 1 : 15), 12'(h)};
        rows[2]++;
      end else if (h != 0 && distance(2 * dt, h) <= q) begin
        period = {4'((s < 15) ? s + 1 : 15), 12'(dt)};
        rows[3]++;
      end else begin
        period = {4'd0, 12'(dt)};
        rows[4]++;
      end
    end
    model_last[w][l] = last;
    model_period[w][l] = period;
    result.period = period;
    result.cycle = cycle;
    return result;
  endfunction

  // Stimulus
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rd = 1'b0;
      clr = 1'b0;
    end
  endtask

  // One event, then gap - 1 idle cycles. The issue rule makes the gap at
  // least 2 between events of one bank.
  task automatic send(input logic [8:0] w, input logic [1:0] l, input logic p, input logic [14:0] t, input int gap);
    @(negedge clk);
    rd = 1'b1;
    word = w;
    lane = l;
    pol = p;
    timestamp = t;
    expected.push_back(model_event(w, l, p, t));
    events++;
    idle(gap - 1);
  endtask

  task automatic clear_maps();
    for (int w = 0; w < 512; w++) begin
      @(negedge clk);
      clr = 1'b1;
      clr_word = 9'(w);
      for (int l = 0; l < 4; l++) begin
        model_last[w][l] = 16'd0;
        model_period[w][l] = 16'd0;
      end
    end
    idle(1);
  endtask

  // Blinks of one cell at a half-bit interval, with Manchester-like double
  // intervals, repeated polarities and out-of-range gaps mixed in
  task automatic blink(input logic [8:0] w, input logic [1:0] l, input int half, input int count, input int gap, inout logic [14:0] t, inout logic p);
    for (int k = 0; k < count; k++) begin
      case (k % 7)
        2: t = t + 15'(2 * half);
        4: t = t + 15'(half + (half >> 3));
        5: t = t + 15'(half - (half >> 3));
        default: t = t + 15'(half);
      endcase
      p = ~p;
      send(w, l, p, t, gap);
      if (k % 5 == 3) begin
        send(w, l, p, t + 15'(3), gap);
      end
    end
  endtask

  // Checker
  // The counters are read only after the run, so blocking updates are safe.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (res_wb) begin
      writes++;
    end
    if (dut.forward2 && dut.valid2) begin
      forwards++;
    end
    if (dut.wr_pending) begin
      displaced++;
    end
    if (res_valid) begin
      if (expected.size() == 0) begin
        $error("result with no event outstanding");
        errors++;
      end else begin
        automatic result_t want = expected.pop_front();
        checked++;
        if (cycle - want.cycle != 3) begin
          $error("result %0d cycles after its read request, expected 3", cycle - want.cycle);
          errors++;
        end
        if (res_trans !== want.trans || (want.trans && {res_stab, res_half} !== want.period)) begin
          $error("event of cycle %0d: trans %b stab %0d half %0d, expected trans %b stab %0d half %0d", want.cycle, res_trans, res_stab, res_half, want.trans, want.period[15:12], want.period[11:0]);
          errors++;
        end
      end
    end
  end

  /* verilator lint_on BLKSEQ */

  // Array against the model after the last write
  task automatic compare_arrays();
    int mismatches = 0;
    for (int w = 0; w < 512; w++) begin
      for (int l = 0; l < 4; l++) begin
        logic [15:0] last = dut.u_last.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w][l*16 +: 16];
        logic [15:0] period = dut.u_period.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w][l*16 +: 16];
        if (last !== model_last[w][l] || period !== model_period[w][l]) begin
          if (mismatches < 10) begin
            $error("word %0d lane %0d: array %h %h, model %h %h", w, l, last, period, model_last[w][l], model_period[w][l]);
          end
          mismatches++;
        end
      end
    end
    errors += mismatches;
  endtask

  initial begin
    logic [14:0] t;
    logic        p;
    int          gap;

    void'($urandom(7));
    #1 rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    clear_maps();

    // Same cell back to back, two cycles apart: every read meets the write
    // of the event before it, and each update forwards from the one before
    t = 15'd100;
    p = 1'b0;
    blink(9'd17, 2'd1, 120, 40, 2, t, p);

    // Same cell after an interval out of range and with a zero interval
    send(9'd17, 2'd1, ~p, t + 15'd5000, 2);
    send(9'd17, 2'd1, p, t + 15'd5000, 2);
    send(9'd17, 2'd1, ~p, t + 15'd5000, 2);
    idle(4);

    // Same word, each lane in turn, two cycles apart: no lane may take
    // another lane's entries, and no mask may spill over
    t = 15'd32700;
    for (int k = 0; k < 48; k++) begin
      t = t + 15'(90 + (k % 3));
      send(9'd300, 2'(k), 1'(k / 4), t, 2);
    end
    idle(4);

    // Two lanes of one word interleaved with a third cell of another word,
    // at gaps of two and three, so that writes are displaced, land and are
    // read again in every order
    t = 15'd20;
    for (int k = 0; k < 60; k++) begin
      gap = (k % 3 == 2) ? 3 : 2;
      t = t + 15'(61 + (k % 2) * 60);
      case (k % 3)
        0: send(9'd5, 2'd0, 1'(k / 3), t, gap);
        1: send(9'd5, 2'd3, 1'(k / 3), t, gap);
        default: send(9'd6, 2'd0, 1'(k / 3), t, gap);
      endcase
    end
    idle(4);

    // Random cells of a small pool at gaps of 2 to 5
    t = 15'd0;
    for (int k = 0; k < 4000; k++) begin
      t = t + 15'($urandom_range(20, 400));
      gap = ($urandom_range(0, 3) == 0) ? int'($urandom_range(3, 5)) : 2;
      send(9'($urandom_range(40, 41)), 2'($urandom_range(0, 3)), 1'($urandom_range(0, 1)), t, gap);
    end

    idle(8);
    compare_arrays();
    if (expected.size() != 0) begin
      $error("%0d events without a result", expected.size());
      errors++;
    end
    if (writes != events) begin
      $error("%0d event writes for %0d events", writes, events);
      errors++;
    end
    $display("mdec_map_bank_tb: %0d events, %0d results checked, %0d forwarded, %0d displaced writes", events, checked, forwards, displaced);
    $display("mdec_map_bank_tb: update table rows hit %0d %0d %0d %0d %0d", rows[0], rows[1], rows[2], rows[3], rows[4]);
    if (rows.min() with (item) [0] == 0) begin
      $error("a row of the update table was never reached");
      errors++;
    end
    if (errors == 0 && checked == events && forwards > 0 && displaced > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "mdec_map_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
