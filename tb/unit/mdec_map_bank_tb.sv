// Unit test of one map bank: forwarding, write register, sweep and jumps against a per-cell model

`timescale 1ns / 1ps

module mdec_map_bank_tb;

  logic        clk;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        rd = 1'b0;
  logic [8:0]  word = '0;
  logic [1:0]  lane = '0;
  logic        pol = 1'b0;
  logic [14:0] timestamp = '0;
  logic        jump = 1'b0;
  logic        clr = 1'b0;
  logic [8:0]  clr_word = '0;
  logic        sweep_credit = 1'b0;
  logic        sweep_start = 1'b0;
  logic        sweep_forced = 1'b0;
  logic [14:0] sweep_time = '0;
  logic        sweep_done;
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
  longint      model_time [512][4];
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

  // The same table over full time, as the sweep must make it
  function automatic result_t model_event_full(input logic [8:0] w, input logic [1:0] l, input logic p, input longint t,
                                               input logic jumped);
    result_t     result;
    logic [15:0] period;
    longint      dt;
    int          h;
    int          s;
    int          q;

    period = model_period[w][l];
    result.trans = (p != model_last[w][l][15]);
    if (result.trans) begin
      dt = t - model_time[w][l];
      h = int'(period[11:0]);
      s = int'(period[15:12]);
      q = h >> 2;
      if (jumped || dt <= 0 || dt > 4095) begin
        period = 16'd0;
        rows[0]++;
      end else if (h != 0 && distance(int'(dt), h) <= q) begin
        period = {4'((s < 15) ? s + 1 : 15), 12'(h)};
        rows[1]++;
      end else if (h != 0 && distance(int'(dt), 2 * h) <= q) begin
        period = {4'((s < 15) ? s + 1 : 15), 12'(h)};
        rows[2]++;
      end else if (h != 0 && distance(2 * int'(dt), h) <= q) begin
        period = {4'((s < 15) ? s + 1 : 15), 12'(dt)};
        rows[3]++;
      end else begin
        period = {4'd0, 12'(dt)};
        rows[4]++;
      end
      model_last[w][l] = {p, 15'(t)};
      model_time[w][l] = t;
    end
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
      jump = 1'b0;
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
        model_time[w][l] = 0;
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

  // Sweep pacing as the map controller and ingress do it: a credit every 8
  // cycles, every 4 while evt_ready is held, the stream time a cycle late,
  // and a new pass as soon as the bank is done. sweep_forced rises and falls
  // a cycle after sweep_start, as in the controller.
  longint      now_time;
  longint      pass_start;
  longint      last_pass_start;
  logic        pacing;
  logic        fast;
  logic        force_request;
  logic        credits_off;
  logic        credit_request;
  int          credit_count;
  int          passes;
  int          forced_cycles;
  int          force_cycle;
  logic        force_next;
  int          forced_passes;

  initial begin
    now_time = 0;
    pass_start = 0;
    last_pass_start = 0;
    pacing = 1'b0;
    fast = 1'b0;
    force_request = 1'b0;
    credits_off = 1'b0;
    credit_request = 1'b0;
    credit_count = 0;
    passes = 0;
    forced_cycles = 0;
    force_cycle = 0;
    force_next = 1'b0;
    forced_passes = 0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    sweep_time <= 15'(now_time);
    if (!pacing) begin
      sweep_credit <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      credit_count = credit_count + 1;
      if (credits_off) begin
        sweep_credit <= credit_request;
        credit_request = 1'b0;
      end else begin
        sweep_credit <= (credit_count % (fast ? 4 : 8)) == 0;
      end
      if (sweep_start) begin
        sweep_forced <= force_next;
        force_next = 1'b0;
      end
      if (force_request) begin
        force_request = 1'b0;
        force_next = 1'b1;
        sweep_start <= 1'b1;
        force_cycle = cycle;
        credit_count = 0;
      end else if (sweep_done && !sweep_start) begin
        sweep_start <= 1'b1;
        passes++;
        last_pass_start = pass_start;
        pass_start = now_time;
        if (sweep_forced) begin
          forced_cycles = cycle - force_cycle;
        end
      end else begin
        sweep_start <= 1'b0;
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  // After a jump event the ingress waits for the drain and then forces a
  // pass, which moves every entry 8,192 us before the new stream time except
  // the one that a jump transition wrote.
  task automatic forced_pass(input longint t, input int w, input logic [1:0] l, input logic own);
    idle(11);
    pass_start = t;
    last_pass_start = t;
    fast = 1'b1;
    force_request = 1'b1;
    idle(2);
    while (sweep_forced) begin
      idle(1);
    end
    fast = 1'b0;
    forced_passes++;
    for (int v = 0; v < 512; v++) begin
      for (int k = 0; k < 4; k++) begin
        if (!(own && v == w && k == int'(l))) begin
          model_time[v][k] = t - 8192;
        end
      end
    end
  endtask

  // The ingress rules, then the event. evt_ready stays low while the event
  // before runs 12,288 us or more ahead of the last pass start, and an event
  // 4,096 us or more after the one before, or earlier, is a jump. Time also
  // moves for events of other banks, which a negative word leaves out of
  // this bank.
  task automatic send_full(input int w, input logic [1:0] l, input logic p, input longint t, input int gap);
    logic jumped;
    logic own;
    fast = 1'b1;
    while (now_time - last_pass_start >= 12288) begin
      idle(1);
    end
    fast = 1'b0;
    jumped = t < now_time || t - now_time >= 4096;
    own = 1'b0;
    @(negedge clk);
    now_time = t;
    if (w >= 0) begin
      rd = 1'b1;
      word = 9'(w);
      lane = l;
      pol = p;
      timestamp = 15'(t);
      jump = jumped;
      own = jumped && p != model_last[w][l][15];
      expected.push_back(model_event_full(9'(w), l, p, t, jumped));
      events++;
    end else begin
      rd = 1'b0;
    end
    clr = 1'b0;
    if (jumped) begin
      forced_pass(t, w, l, own);
    end else begin
      idle(gap - 1);
    end
  endtask

  // Array after a sweep run: the polarity and period as in the model, and
  // the time either the model's or one that the sweep moved, which only an
  // entry 16,384 us old can get and which is then 8,192 to 24,576 us old.
  task automatic compare_swept(input logic forced);
    int mismatches = 0;
    for (int w = 0; w < 512; w++) begin
      for (int l = 0; l < 4; l++) begin
        logic [15:0] last = dut.u_last.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w][l*16 +: 16];
        logic [15:0] period = dut.u_period.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w][l*16 +: 16];
        logic [14:0] age = 15'(now_time) - last[14:0];
        logic        good;
        if (forced) begin
          good = last[14:0] == 15'(model_time[w][l]);
        end else begin
          good = last[14:0] == 15'(model_time[w][l])
               || (now_time - model_time[w][l] >= 16384 && age >= 15'd8192 && age <= 15'd24576);
        end
        if (!good || last[15] !== model_last[w][l][15] || period !== model_period[w][l]) begin
          if (mismatches < 10) begin
            $error("word %0d lane %0d: array %h %h, model pol %b time %0d period %h", w, l, last, period, model_last[w][l][15], model_time[w][l], model_period[w][l]);
          end
          mismatches++;
        end
      end
    end
    errors += mismatches;
  endtask

  // Sweep hazards seen, judged in the cycle k + 2 of each sweep read
  int          read_before_write;
  int          retry_after_write;
  int          retry_port_busy;
  int          mixed_words;
  int          clean_words;
  int          swept_register;
  int          swept_forwards;
  int          forced_words;
  int          forced_first;
  int          forced_span;
  logic        forced_seen;
  logic        rd_last;
  logic        register_swept;
  int          retry_count;

  initial begin
    read_before_write = 0;
    retry_after_write = 0;
    retry_port_busy = 0;
    mixed_words = 0;
    clean_words = 0;
    swept_register = 0;
    swept_forwards = 0;
    forced_words = 0;
    forced_first = 0;
    forced_span = 0;
    forced_seen = 1'b0;
    rd_last = 1'b0;
    register_swept = 1'b0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (dut.sweep_valid2) begin
      if (dut.sweep_write) begin
        if (rd_last) begin
          read_before_write++;
        end
        if (dut.sweep_mark != 4'hf) begin
          mixed_words++;
        end
        if (sweep_forced && !sweep_start) begin
          forced_words++;
          if (!forced_seen) begin
            forced_first = cycle;
            forced_seen = 1'b1;
          end
          forced_span = cycle - forced_first;
        end
      end else if (dut.sweep_mark != 4'd0) begin
        if (dut.event_write1) begin
          retry_after_write++;
        end else begin
          retry_port_busy++;
        end
      end else begin
        clean_words++;
      end
    end
    if (dut.forward2 && dut.valid2 && register_swept) begin
      swept_forwards++;
    end
    if (dut.valid2) begin
      register_swept = 1'b0;
    end else if (dut.sweep_write && dut.wr_valid && dut.wr_word == dut.sweep_word && dut.sweep_mark[dut.wr_lane] && !sweep_forced) begin
      register_swept = 1'b1;
      swept_register++;
    end
    rd_last = rd;
    if (!sweep_forced) begin
      forced_seen = 1'b0;
    end
  end
  /* verilator lint_on BLKSEQ */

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

    // Sweep on a cleared map. Lanes 0 and 1 of words 100 and 101 are hit
    // every few cycles and lanes 2 and 3 at intervals of 9,000 to 40,000 us,
    // among them the 33,768 us that a 15-bit interval takes for 1,000 us.
    clear_maps();
    pacing = 1'b1;
    t = 15'd0;
    begin
      longint stamp;
      longint rare [2][2];
      stamp = 0;
      for (int w = 0; w < 2; w++) begin
        for (int l = 0; l < 2; l++) begin
          rare[w][l] = 9000 + 7000 * (2 * w + l);
        end
      end
      for (int k = 0; k < 30000; k++) begin
        int w;
        int l;
        stamp = stamp + longint'($urandom_range(1, 6));
        gap = ($urandom_range(0, 3) == 0) ? int'($urandom_range(3, 9)) : 2;
        w = int'($urandom_range(0, 1));
        l = int'($urandom_range(0, 1));
        if (stamp >= rare[w][l] + model_time[100 + w][2 + l]) begin
          send_full(100 + w, 2'(2 + l), ~model_last[100 + w][2 + l][15], stamp, gap);
          rare[w][l] = (k % 3 == 0) ? 33768 : longint'($urandom_range(9000, 40000));
        end else if ($urandom_range(0, 9) == 0) begin
          send_full(-1, 2'd0, 1'b0, stamp, 1);
        end else begin
          send_full(100 + w, 2'(l), 1'($urandom_range(0, 1)), stamp, gap);
        end
      end
      idle(8);
      compare_swept(1'b0);

      // Forwarding after a sweep write. Lane 2 of word 200 stays in the
      // write register while only other banks see events, until the sweep
      // has moved its time, and its next event comes 33,768 us later.
      stamp = stamp + 10;
      send_full(200, 2'd2, ~model_last[200][2][15], stamp, 2);
      for (int k = 0; k < 33768 / 8; k++) begin
        send_full(-1, 2'd0, 1'b0, stamp + 8 * k, 1);
      end
      send_full(200, 2'd2, ~model_last[200][2][15], stamp + 33768, 2);
      stamp = stamp + 33768;
      idle(8);

      // Jump events and their forced passes, after a jump forward and after
      // a new stream that starts earlier, each followed by events on the
      // moved entries
      stamp = stamp + 100000;
      send_full(100, 2'd0, ~model_last[100][0][15], stamp, 2);
      compare_swept(1'b1);
      idle(8);
      compare_swept(1'b0);
      $display("mdec_map_bank_tb: forced pass of %0d cycles from start to done, %0d from its first write to its last", forced_cycles, forced_span);
      stamp = 5000;
      send_full(101, 2'd3, ~model_last[101][3][15], stamp, 2);
      for (int k = 0; k < 40; k++) begin
        stamp = stamp + 300;
        send_full(100 + (k % 2), 2'(k % 4), ~model_last[100 + (k % 2)][k % 4][15], stamp, 2);
      end
      idle(8);
      compare_swept(1'b0);

      // Jumps whose 15-bit interval is in range, so that only the jump flag
      // puts the entry out of range. Lane 1 of word 150 gets a period of
      // 1,000 us, then a transition 33,768 us later (1,000 us in 15 bits),
      // whose new entry the forced pass must keep. A jump that is no
      // transition leaves its lane old, and the pass moves it with the rest.
      // Last, a new stream starts 700 us after that lane's moved time, in
      // 15 bits.
      stamp = stamp + 10;
      send_full(150, 2'd1, ~model_last[150][1][15], stamp, 2);
      send_full(150, 2'd1, ~model_last[150][1][15], stamp + 1000, 2);
      stamp = stamp + 1000 + 33768;
      send_full(150, 2'd1, ~model_last[150][1][15], stamp, 2);
      compare_swept(1'b1);
      stamp = stamp + 5000;
      send_full(150, 2'd1, model_last[150][1][15], stamp, 2);
      compare_swept(1'b1);
      stamp = longint'(15'(stamp - 8192)) + 700;
      send_full(150, 2'd1, ~model_last[150][1][15], stamp, 2);
      compare_swept(1'b1);
      for (int k = 0; k < 20; k++) begin
        stamp = stamp + 250;
        send_full(150, 2'(k % 4), ~model_last[150][k % 4][15], stamp, 2);
      end
      idle(8);
      compare_swept(1'b0);

      retry_count = retry_after_write;

      // An event write in k + 1 to a lane that the sweep read in k as old.
      // After a forced pass every entry is 8,192 us old, so once time has
      // moved on 8,200 us the sweep marks every lane of the word at its
      // pointer. The credit comes a cycle before the event's read, so the
      // sweep reads the word in the cycle after it and the event writes in
      // the cycle after that.
      stamp = stamp + 100000;
      send_full(100, 2'd1, ~model_last[100][1][15], stamp, 2);
      credits_off = 1'b1;
      idle(20);
      begin
        int target;
        target = int'(dut.sweep_word);
        for (int k = 1; k <= 8200 / 8; k++) begin
          send_full(-1, 2'd0, 1'b0, stamp + 8 * k, 1);
        end
        stamp = stamp + 8200;
        idle(4);
        credit_request = 1'b1;
        send_full(target, 2'd3, ~model_last[target][3][15], stamp, 2);
        idle(8);
        if (retry_after_write == retry_count) begin
          $error("no retry after an event write to word %0d", target);
          errors++;
        end
        credits_off = 1'b0;
        send_full(target, 2'd3, ~model_last[target][3][15], stamp + 500, 2);
        idle(8);
      end
      compare_swept(1'b0);
    end
    pacing = 1'b0;
    idle(4);

    $display("mdec_map_bank_tb: %0d sweep passes, hazards: read before write %0d, retry after write %0d, retry port busy %0d",
             passes, read_before_write, retry_after_write, retry_port_busy);
    $display("mdec_map_bank_tb: sweep words: mixed %0d, clean %0d, forced %0d, write register swept %0d, forwarded after it %0d",
             mixed_words, clean_words, forced_words, swept_register, swept_forwards);
    if (read_before_write == 0 || retry_after_write == 0 || retry_port_busy == 0 || mixed_words == 0
        || clean_words == 0 || forced_words != forced_passes * 512 || swept_forwards == 0) begin
      $error("a sweep hazard was never reached");
      errors++;
    end
    // Held and drained, a forced pass writes one word every 4 cycles
    if (forced_span != 511 * 4) begin
      $error("forced writes spread over %0d cycles, expected %0d", forced_span, 511 * 4);
      errors++;
    end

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
