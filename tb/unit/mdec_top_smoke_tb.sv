// Smoke test of the top level, from reset through status reads, a shift and a second clear

`timescale 1ns / 1ps

module mdec_top_smoke_tb;

  localparam int N_ENGINES = 48;
  localparam realtime HALF_PERIOD = 3.9215;
  localparam int CLEAR_LIMIT = 2100;
  localparam int JUMP_HOLD = 2067;
  localparam int AHEAD_HOLD = 4104;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] evt_data = '0;
  logic [1:0]  evt_type = '0;
  logic        evt_valid = 1'b0;
  logic        evt_ready;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic        test_tck = 1'b0;
  logic        test_trst_n = 1'b1;
  logic        test_tms = 1'b0;
  logic        test_tdi = 1'b0;
  logic        test_tdo;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0]  scan_phase;

  perdido_mdec dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #300us;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Word source
  // evt_ready only changes at the clock edge, so its value at the falling
  // edge tells whether the next rising edge takes the word.
  task automatic send(input logic [1:0] kind, input logic [31:0] data);
    logic taken;
    @(negedge clk);
    evt_type = kind;
    evt_data = data;
    evt_valid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      taken = evt_ready;
      @(negedge clk);
    end
    evt_valid = 1'b0;
  endtask

  function automatic logic [31:0] event_word(input logic pol, input logic [7:0] x, input logic [7:0] y,
                                             input logic [14:0] stamp);
    return {pol, y, x, stamp};
  endfunction

  // Report sink with random back-pressure
  logic [63:0] held_data;
  logic        held_last;
  logic        held;
  logic [63:0] beats [$];
  logic        lasts [$];

  always @(posedge clk) begin
    if (held && !(rpt_valid && rpt_data == held_data && rpt_last == held_last)) begin
      $display("ERROR cycle %0d: report beat changed before it was taken", cycle);
      errors++;
    end
    held <= rpt_valid & ~rpt_ready;
    held_data <= rpt_data;
    held_last <= rpt_last;
    if (rpt_valid && rpt_ready) begin
      beats.push_back(rpt_data);
      lasts.push_back(rpt_last);
    end
    rpt_ready <= 1'($urandom_range(0, 2) != 0);
  end

  initial held = 1'b0;

  // Sweep holds: from the cycle that takes the marked event to the next
  // cycle with evt_ready high
  logic hold_mark = 1'b0;
  int   hold_start = -1;
  int   hold_cycles = -1;

  always @(posedge clk) begin
    if (evt_valid && evt_ready && hold_mark && hold_start < 0) begin
      hold_start <= cycle;
    end else if (hold_start >= 0 && hold_cycles < 0 && evt_ready) begin
      hold_cycles <= cycle - hold_start;
    end
  end

  task automatic check_hold(input string name, input int expected);
    int waited = 0;
    while (hold_cycles < 0 && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    if (hold_cycles != expected) begin
      $display("ERROR: %s hold: evt_ready rose %0d cycles after the event was taken, expected %0d", name, hold_cycles, expected);
      errors++;
    end else begin
      $display("%s hold: evt_ready rose %0d cycles after the event was taken", name, hold_cycles);
    end
    hold_mark = 1'b0;
    hold_start = -1;
    hold_cycles = -1;
  endtask

  // Test control register on a 20 MHz TCK
  always #25 test_tck = ~test_tck;

  task automatic write_test_register(input logic [7:0] value, output logic [7:0] old_value);
    @(negedge test_tck);
    test_tms = 1'b1;
    @(negedge test_tck);
    for (int k = 0; k < 8; k++) begin
      old_value[k] = test_tdo;
      test_tdi = value[k];
      @(negedge test_tck);
    end
    test_tms = 1'b0;
    @(negedge test_tck);
  endtask

  task automatic expect_status(input logic [6:0] address, input logic [23:0] value);
    logic [63:0] low;
    logic [63:0] high;
    int wait_cycles;
    wait_cycles = 0;
    while (beats.size() < 2 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (beats.size() < 2) begin
      $display("ERROR: no status record for address %h", address);
      errors++;
      return;
    end
    low = beats.pop_front();
    high = beats.pop_front();
    if (lasts.pop_front() !== 1'b0 || lasts.pop_front() !== 1'b1) begin
      $display("ERROR: rpt_last wrong on the status record for address %h", address);
      errors++;
    end
    if (low !== {25'd0, address, 8'd0, value} || high !== {2'b01, 62'd0}) begin
      $display("ERROR: status record %h %h, expected address %h value %h", high, low, address, value);
      errors++;
    end else begin
      $display("status record for address %h: value %0d", address, value);
    end
  endtask

  localparam logic [3:0] PHASE_ORDER [8] = '{4'b0001, 4'b0011, 4'b0110, 4'b1100,
                                               4'b1001, 4'b0011, 4'b0110, 4'b1100};

  initial begin
    int clear_cycles;
    logic [7:0] test_value;

    // Both resets fall after time 0, so that a four-state simulator sees
    // the edges.
    #1;
    rst_n = 1'b0;
    test_trst_n = 1'b0;
    repeat (3) @(negedge clk);
    test_trst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Map clear
    clear_cycles = 0;
    while (!evt_ready && clear_cycles < CLEAR_LIMIT) begin
      @(negedge clk);
      clear_cycles++;
    end
    if (!evt_ready) begin
      $display("ERROR: evt_ready still low %0d cycles after reset", clear_cycles);
      errors++;
    end else begin
      $display("evt_ready after %0d cycles", clear_cycles);
    end
    if (rpt_valid !== 1'b0 || scan_phase !== 4'd0 || scan_out !== 16'd0) begin
      $display("ERROR: outputs not idle after the clear");
      errors++;
    end

    // Events in distinct banks, one in the same bank twice, a reserved word
    send(2'd1, 32'd5);
    for (int k = 0; k < 8; k++) begin
      send(2'd0, event_word(1'(k), 8'(2 * k + 1), 8'(3 * k), 15'(100 * k)));
    end
    send(2'd0, event_word(1'b1, 8'd1, 8'd0, 15'd900));
    send(2'd0, event_word(1'b0, 8'd1, 8'd0, 15'd1400));
    send(2'd3, 32'hdead_beef);
    repeat (20) @(posedge clk);

    // Status reads
    send(2'd2, {8'h80 | 8'h26, 24'd0});
    expect_status(7'h26, 24'(N_ENGINES));
    send(2'd2, {8'h80 | 8'h22, 24'd0});
    expect_status(7'h22, 24'd1);
    send(2'd2, 32'h1000_0009);
    send(2'd2, {8'h80 | 8'h10, 24'd0});
    expect_status(7'h10, 24'd9);
    repeat (20) @(posedge clk);

    // A jump of the stream time: the event goes on, and evt_ready stays low
    // through the drain and the forced pass
    send(2'd1, 32'd40);
    hold_mark = 1'b1;
    send(2'd0, event_word(1'b1, 8'd9, 8'd4, 15'd77));
    check_hold("jump", JUMP_HOLD);

    // Right after the forced pass, events 4,000 us apart. The fourth runs
    // 16,000 us ahead of the last pass start and stops evt_ready until two
    // pass ends have moved it up, the first of a pass that has only just
    // begun.
    fork
      check_hold("pass rule", AHEAD_HOLD);
      begin
        for (int k = 1; k <= 4; k++) begin
          hold_mark = (k == 4);
          send(2'd0, event_word(1'(k), 8'(2 * k + 9), 8'd4, 15'(77 + 4000 * k)));
        end
        send(2'd0, event_word(1'b0, 8'd11, 8'd4, 15'd16100));
      end
    join
    repeat (20) @(posedge clk);

    if (beats.size() != 0) begin
      $display("ERROR: %0d unexpected report beats", beats.size());
      errors++;
    end

    // Shift phases, rising on edges 1 to 4 after scan_en and every fourth
    write_test_register(8'ha5, test_value);
    write_test_register(8'h01, test_value);
    if (test_value !== 8'ha5) begin
      $display("ERROR: test register read back %h, expected a5", test_value);
      errors++;
    end
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    foreach (PHASE_ORDER[k]) begin
      @(negedge clk);
      if (scan_phase !== PHASE_ORDER[k]) begin
        $display("ERROR: scan_phase %b after shift edge %0d, expected %b", scan_phase, k + 1, PHASE_ORDER[k]);
        errors++;
      end
    end
    scan_en = 1'b0;
    #1;
    if (scan_phase !== 4'd0) begin
      $display("ERROR: scan_phase %b after shift", scan_phase);
      errors++;
    end

    // Leaving test mode by test_trst_n reruns the clear
    test_trst_n = 1'b0;
    repeat (4) @(negedge clk);
    test_trst_n = 1'b1;
    if (evt_ready !== 1'b0) begin
      $display("ERROR: evt_ready high after test mode ended");
      errors++;
    end
    clear_cycles = 0;
    while (!evt_ready && clear_cycles < CLEAR_LIMIT) begin
      @(negedge clk);
      clear_cycles++;
    end
    if (clear_cycles < 2040 || clear_cycles >= CLEAR_LIMIT) begin
      $display("ERROR: clear after test mode took %0d cycles", clear_cycles);
      errors++;
    end
    send(2'd2, {8'h80 | 8'h22, 24'd0});
    expect_status(7'h22, 24'd0);
    repeat (10) @(negedge clk);
    if (beats.size() != 0) begin
      $display("ERROR: %0d unexpected report beats", beats.size());
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
