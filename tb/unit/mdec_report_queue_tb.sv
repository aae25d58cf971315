// Unit test of the report queue against a cycle scoreboard

`timescale 1ns / 1ps

module mdec_report_queue_tb;

  localparam int DEPTH = 64;
  localparam int LOST_BIT = 102;
  // Writes take the SRAM ahead of reads, so a record can wait while the
  // queue fills.
  localparam int STALL_LIMIT = DEPTH + 16;

  logic         clk;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         frame_valid = 1'b0;
  logic [127:0] frame_record = '0;
  logic         frame_ready;
  logic         status_valid = 1'b0;
  logic [6:0]   status_addr = '0;
  logic [23:0]  status_value = '0;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic         report_drop;
  logic         read_drop;

  mdec_report_queue dut (.*);

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // scoreboard state, as it stands after the last rising edge
  int           count;
  bit           pending;
  bit [6:0]     pending_addr;
  bit [23:0]    pending_value;
  bit           lost;
  bit           report_drop_expected;
  bit           read_drop_expected;
  bit           freed;
  bit           frame_taken;
  bit [127:0]   expected [$];
  bit           second_beat;
  bit           stalled_before;
  bit [63:0]    stalled_data;
  bit           stalled_last;
  int           waiting;

  // events seen, for the cases that a run must reach
  int           errors = 0;
  int           cycles = 0;
  int           entered_markers = 0;
  int           entered_statuses = 0;
  int           lost_markers = 0;
  int           kept_markers = 0;
  int           report_drops = 0;
  int           read_drops = 0;
  int           repeat_drops = 0;
  int           drops_while_pending = 0;
  int           statuses_while_lost = 0;
  int           read_drops_alone = 0;
  int           resets_while_lost = 0;
  int           resets_done = 0;
  int           markers_after_reset = 0;
  bit           after_lost_reset = 1'b0;
  bit           read_drop_since_marker;

  // stimulus settings
  int           frame_percent = 50;
  int           status_percent = 5;
  int           ready_percent = 100;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycles, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void clear_scoreboard();
    count = 0;
    pending = 1'b0;
    lost = 1'b0;
    report_drop_expected = 1'b0;
    read_drop_expected = 1'b0;
    freed = 1'b0;
    frame_taken = 1'b0;
    expected.delete();
    second_beat = 1'b0;
    stalled_before = 1'b0;
    waiting = 0;
    read_drop_since_marker = 1'b0;
  endfunction

  function automatic bit [127:0] random_frame();
    bit [127:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    record[127:126] = 2'b00;
    record[LOST_BIT] = 1'b0;
    return record;
  endfunction

  // output beats, in order, against the records that entered
  function automatic void check_beat();
    bit [127:0] head;
    if (rpt_valid !== 1'b1 || rpt_ready !== 1'b1)
      return;
    if (expected.size() == 0) begin
      fail($sformatf("beat %h with no record in the queue", rpt_data));
      return;
    end
    head = expected[0];
    if (rpt_last !== second_beat)
      fail($sformatf("rpt_last %b on beat %0d of a record", rpt_last, second_beat));
    if (rpt_data !== (second_beat ? head[127:64] : head[63:0]))
      fail($sformatf("beat %0d is %h, expected %h", second_beat, rpt_data,
                     second_beat ? head[127:64] : head[63:0]));
    if (second_beat) begin
      void'(expected.pop_front());
      if (head[127:126] == 2'b00) begin
        if (head[LOST_BIT])
          lost_markers++;
        else
          kept_markers++;
      end
    end
    second_beat = ~second_beat;
  endfunction

  // One cycle: inputs are set at the falling edge, then the scoreboard takes
  // the rising edge that follows.
  function automatic void step();
    bit         space;
    bit         status_enter;
    bit         frame_take;
    bit         frame_enter;
    bit         status_take;
    bit         sent_last;
    bit [127:0] record;

    // registered outputs of the last edge
    if (report_drop !== report_drop_expected)
      fail($sformatf("report_drop %b, expected %b", report_drop, report_drop_expected));
    if (read_drop !== read_drop_expected)
      fail($sformatf("read_drop %b, expected %b", read_drop, read_drop_expected));
    if ($isunknown(rpt_valid) || (rpt_valid && ($isunknown(rpt_data) || $isunknown(rpt_last))))
      fail($sformatf("unknown report port: %b %b %h", rpt_valid, rpt_last, rpt_data));
    if (stalled_before && (rpt_valid !== 1'b1 || rpt_data !== stalled_data || rpt_last !== stalled_last))
      fail("report beat changed while rpt_ready was low");

    // write side
    space = count < DEPTH;
    status_enter = pending && space;
    if (frame_ready !== !status_enter)
      fail($sformatf("frame_ready %b with a status record %s", frame_ready,
                     status_enter ? "entering" : "not entering"));
    frame_take = frame_valid && !status_enter;
    frame_taken = frame_take;
    frame_enter = frame_take && space;
    status_take = status_valid && (!pending || status_enter);

    if (status_enter) begin
      expected.push_back({2'b01, 62'd0, 25'd0, pending_addr, 8'd0, pending_value});
      entered_statuses++;
      if (lost)
        statuses_while_lost++;
    end
    if (frame_enter) begin
      record = frame_record;
      record[LOST_BIT] = lost;
      expected.push_back(record);
      entered_markers++;
      if (after_lost_reset)
        markers_after_reset++;
      after_lost_reset = 1'b0;
      if (read_drop_since_marker && !lost)
        read_drops_alone++;
      lost = 1'b0;
      read_drop_since_marker = 1'b0;
    end
    if (frame_take && !space) begin
      report_drops++;
      if (lost)
        repeat_drops++;
      if (pending)
        drops_while_pending++;
      lost = 1'b1;
    end
    if (status_valid && !status_take) begin
      read_drops++;
      read_drop_since_marker = 1'b1;
    end
    report_drop_expected = frame_take && !space;
    read_drop_expected = status_valid && !status_take;
    if (status_take) begin
      pending_addr = status_addr;
      pending_value = status_value;
    end
    pending = status_take || (pending && !status_enter);

    // read side
    // A record counts until the cycle after its second beat is taken.
    sent_last = rpt_valid === 1'b1 && rpt_ready && rpt_last === 1'b1;
    check_beat();
    count = count + (status_enter || frame_enter) - freed;
    freed = sent_last;
    stalled_before = rpt_valid === 1'b1 && !rpt_ready;
    stalled_data = rpt_data;
    stalled_last = rpt_last;

    // a waiting record must reach the port while the host is ready
    if (expected.size() > 0 && rpt_ready && !(rpt_valid === 1'b1))
      waiting++;
    else
      waiting = 0;
    if (waiting > STALL_LIMIT)
      fail($sformatf("%0d records in the queue and none sent for %0d cycles", expected.size(), waiting));
  endfunction

  // one cycle of random stimulus
  task automatic tick();
    @(negedge clk);
    cycles++;
    if (frame_taken)
      frame_valid = 1'b0;
    if (!frame_valid && $urandom_range(99) < frame_percent) begin
      frame_valid = 1'b1;
      frame_record = random_frame();
    end
    status_valid = $urandom_range(99) < status_percent;
    status_addr = 7'($urandom);
    status_value = 24'($urandom);
    rpt_ready = $urandom_range(99) < ready_percent;
    #1;
    step();
  endtask

  task automatic run(int cycles_to_run);
    repeat (cycles_to_run)
      tick();
  endtask

  task automatic set_traffic(int frames, int statuses, int ready);
    frame_percent = frames;
    status_percent = statuses;
    ready_percent = ready;
  endtask

  // empty the queue with no new records
  task automatic drain();
    set_traffic(0, 0, 100);
    run(5 * DEPTH);
    if (expected.size() != 0 || count != 0)
      fail($sformatf("%0d records left after the drain", expected.size()));
  endtask

  // rpt_ready high and no new records until a few entries are free
  task automatic release_space();
    set_traffic(0, 0, 100);
    while (count > DEPTH - 4)
      tick();
  endtask

  // rst_n in the middle of a cycle, held for two edges
  task automatic reset_queue();
    @(negedge clk);
    #1;
    if (lost)
      resets_while_lost++;
    after_lost_reset = lost;
    rst_n = 1'b0;
    frame_valid = 1'b0;
    status_valid = 1'b0;
    #1;
    if (rpt_valid !== 1'b0 || report_drop !== 1'b0 || read_drop !== 1'b0)
      fail("outputs not cleared by rst_n");
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    clear_scoreboard();
    resets_done++;
  endtask

  task automatic expect_case(string what, int seen);
    if (seen == 0)
      fail($sformatf("case not reached: %s", what));
  endtask

  initial begin
    clear_scoreboard();
    rst_n = 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    clear_scoreboard();

    // fill with rpt_ready low, several drops, then a read while full and a
    // second read that is dropped
    set_traffic(100, 0, 0);
    run(DEPTH + 8);
    set_traffic(0, 100, 0);
    run(1);
    set_traffic(60, 0, 0);
    run(6);
    set_traffic(0, 100, 0);
    run(1);

    // release: the status record goes first, then the marker with the flag
    // and one without
    release_space();
    set_traffic(100, 0, 100);
    run(2);
    drain();

    // a dropped read alone leaves the flag clear
    set_traffic(100, 0, 0);
    run(DEPTH);
    set_traffic(0, 100, 0);
    run(4);
    release_space();
    set_traffic(100, 0, 100);
    run(2);
    drain();

    // a reset with the flag set clears it
    set_traffic(100, 0, 0);
    run(DEPTH + 4);
    reset_queue();
    set_traffic(100, 0, 100);
    run(10);
    drain();

    // random traffic with long stalls and resets now and then
    for (int burst = 0; burst < 200; burst++) begin
      case ($urandom_range(4))
        0: set_traffic(90, 10, 0);
        1: set_traffic(70, 5, 30);
        2: set_traffic(40, 20, 60);
        3: set_traffic(95, 2, 50);
        default: set_traffic(20, 40, 100);
      endcase
      run($urandom_range(10, 150));
      if ($urandom_range(49) == 0)
        reset_queue();
    end
    drain();

    expect_case("marker reports with the lost flag", lost_markers);
    expect_case("marker reports without the lost flag", kept_markers);
    expect_case("marker reports dropped", report_drops);
    expect_case("a drop with the flag already set", repeat_drops);
    expect_case("a drop while a status record waits", drops_while_pending);
    expect_case("a status record entering with the flag set", statuses_while_lost);
    expect_case("a read dropped and the next marker without the flag", read_drops_alone);
    expect_case("reads dropped", read_drops);
    expect_case("a reset with the flag set", resets_while_lost);
    expect_case("a marker after a reset without the flag", markers_after_reset);
    $display("%0d cycles: %0d marker reports entered (%0d with the lost flag checked at the port, %0d without), %0d status records, %0d reports and %0d reads dropped, %0d resets",
             cycles, entered_markers, lost_markers, kept_markers, entered_statuses, report_drops, read_drops,
             resets_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
