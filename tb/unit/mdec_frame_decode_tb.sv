// Unit test of the frame decoder against a cycle model

`timescale 1ns / 1ps

module mdec_frame_decode_tb;

  localparam int         N_ENGINES = 48;
  localparam int         DEPTH = 8;
  localparam int         CLEAR_WORDS = 64;
  localparam int         FRAME_BITS = 48;
  localparam logic [7:0] SYNC = 8'hB2;
  localparam logic [7:0] CRC_POLY = 8'h07;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         clear_busy = 1'b0;
  logic         spawn_valid = 1'b0;
  logic [5:0]   spawn_engine = '0;
  logic         bit_valid = 1'b0;
  logic         bit_value = 1'b0;
  logic [5:0]   bit_engine = '0;
  logic [3:0]   bit_class = '0;
  logic [10:0]  bit_x = '0;
  logic [10:0]  bit_y = '0;
  logic [31:0]  bit_time = '0;
  logic         bit_drop;
  logic         frame_valid;
  logic [127:0] frame_record;
  logic         frame_ready = 1'b1;

  mdec_frame_decode dut (.*);

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  typedef struct {
    bit        value;
    bit        first;
    bit [5:0]  engine;
    bit [3:0]  cls;
    bit [10:0] x;
    bit [10:0] y;
    bit [31:0] time_full;
  } bit_entry_t;

  typedef struct {
    bit [127:0] record;
    longint     cycle;
  } entered_t;

  // model state, as it stands after the last rising edge
  bit_entry_t queue [$];
  bit_entry_t work;
  bit         reading;
  bit         updating;
  bit         clear_done;
  int         clear_count;
  bit         marked [N_ENGINES];
  bit [63:0]  history [N_ENGINES];
  int         count [N_ENGINES];
  bit         offered;
  bit [127:0] offered_record;
  bit         drop_expected;
  int         waited;

  // records that entered at the port, and bits dropped
  entered_t   entered [$];
  bit_entry_t dropped [$];
  int         drops_seen = 0;

  // stimulus
  bit_entry_t none;
  bit_entry_t last_sent [N_ENGINES];
  int         ready_hold = 0;
  int         stamp = 0;

  // results and cases reached
  longint     cycles = 0;
  int         errors = 0;
  int         errors_at_start = 0;
  int         entered_at_start = 0;
  int         passed = 0;
  int         failed = 0;
  int         frames_found = 0;
  int         first_bits_dropped = 0;
  int         spawns_with_bits_queued = 0;
  int         held_offers = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycles, message);
  endfunction

  function automatic bit [7:0] crc_of(input bit [31:0] id);
    bit [7:0] crc;
    crc = 8'd0;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ id[i]) ? CRC_POLY : 8'd0);
    end
    return crc;
  endfunction

  // Bit k of a frame, oldest first
  function automatic bit frame_bit(input bit [31:0] id, input int k);
    bit [47:0] frame;
    frame = {SYNC, id, crc_of(id)};
    return frame[FRAME_BITS - 1 - k];
  endfunction

  function automatic bit [127:0] record_of(input bit_entry_t entry, input bit [31:0] id);
    bit [127:0] record;
    record = '0;
    record[31:0] = id;
    record[63:32] = entry.time_full;
    record[74:64] = entry.x;
    record[90:80] = entry.y;
    record[101:96] = entry.engine;
    record[107:104] = entry.cls;
    return record;
  endfunction

  function automatic bit_entry_t new_entry(input int engine, input bit value);
    bit_entry_t entry;
    stamp++;
    entry.value = value;
    entry.first = 1'b0;
    entry.engine = 6'(engine);
    entry.cls = 4'(engine ^ 5);
    entry.x = 11'(stamp * 37);
    entry.y = 11'(stamp * 91 + 5);
    entry.time_full = 32'h4000_0000 + 32'(stamp * 250);
    return entry;
  endfunction

  function automatic void model_reset();
    queue.delete();
    reading = 1'b0;
    updating = 1'b0;
    clear_done = 1'b0;
    clear_count = 0;
    offered = 1'b0;
    drop_expected = 1'b0;
    waited = 0;
    for (int e = 0; e < N_ENGINES; e++) begin
      marked[e] = 1'b0;
      history[e] = '0;
      count[e] = 0;
    end
  endfunction

  // Registered outputs of the last edge
  function automatic void check_outputs();
    if (bit_drop === 1'b1) begin
      drops_seen++;
    end
    if (bit_drop !== drop_expected) begin
      fail($sformatf("bit_drop %b, expected %b", bit_drop, drop_expected));
    end
    if (frame_valid !== offered) begin
      fail($sformatf("frame_valid %b, expected %b", frame_valid, offered));
    end else if (offered && frame_record !== offered_record) begin
      fail($sformatf("frame_record %h, expected %h", frame_record, offered_record));
    end
  endfunction

  // The rising edge, with the inputs of this cycle
  function automatic void model_edge();
    bit         take;
    bit         push;
    bit         found;
    bit         load;
    bit [63:0]  updated;
    int         next_count;
    bit_entry_t entry;

    if (frame_valid === 1'b1 && frame_ready) begin
      entered.push_back('{frame_record, cycles});
    end

    // bit queue
    take = clear_done && queue.size() != 0 && !reading && !updating;
    push = bit_valid && queue.size() < DEPTH;
    drop_expected = bit_valid && queue.size() >= DEPTH;
    entry = '{bit_value, 1'b0, bit_engine, bit_class, bit_x, bit_y, bit_time};
    if (bit_valid) begin
      entry.first = marked[bit_engine];
    end
    if (drop_expected) begin
      dropped.push_back(entry);
      if (entry.first) begin
        first_bits_dropped++;
      end
    end

    // decode of the bit taken two edges ago
    found = 1'b0;
    if (updating) begin
      if (work.first) begin
        next_count = 1;
      end else begin
        next_count = (count[work.engine] == 63) ? 63 : count[work.engine] + 1;
      end
      updated = {history[work.engine][62:0], work.value};
      found = next_count >= FRAME_BITS && updated[47:40] == SYNC && updated[7:0] == crc_of(updated[39:8]);
      history[work.engine] = updated;
      count[work.engine] = found ? 0 : next_count;
    end

    // report register
    load = updating && found;
    if (load) begin
      frames_found++;
      if (offered && !frame_ready) begin
        fail($sformatf("model: a waiting record was overwritten by one of engine %0d", work.engine));
      end
      offered = 1'b1;
      offered_record = record_of(work, updated[39:8]);
    end else if (frame_ready) begin
      offered = 1'b0;
    end
    if (load || (frame_valid === 1'b1 && frame_ready)) begin
      waited = 0;
    end else if (frame_valid === 1'b1) begin
      waited++;
      held_offers++;
    end

    // spawn marks, a spawn before a push of the same engine
    if (push) begin
      marked[bit_engine] = 1'b0;
    end
    if (spawn_valid) begin
      foreach (queue[k]) begin
        if (queue[k].engine == spawn_engine) begin
          spawns_with_bits_queued++;
          break;
        end
      end
      marked[spawn_engine] = 1'b1;
    end

    updating = reading;
    reading = take;
    if (take) begin
      work = queue.pop_front();
    end
    if (push) begin
      queue.push_back(entry);
    end

    if (clear_busy && !clear_done) begin
      clear_count++;
      clear_done = clear_count == CLEAR_WORDS;
    end
  endfunction

  // One cycle: the outputs of the last edge are checked at the falling edge,
  // then this cycle's inputs are set and the model takes the coming edge.
  task automatic cycle_with(input bit send, input bit_entry_t entry, input bit spawn, input int spawn_id);
    @(negedge clk);
    cycles++;
    check_outputs();
    bit_valid = send;
    bit_value = entry.value;
    bit_engine = entry.engine;
    bit_class = entry.cls;
    bit_x = entry.x;
    bit_y = entry.y;
    bit_time = entry.time_full;
    spawn_valid = spawn;
    spawn_engine = 6'(spawn_id);
    frame_ready = !(frame_valid === 1'b1 && waited < ready_hold);
    if (send) begin
      last_sent[entry.engine] = entry;
    end
    #1;
    model_edge();
  endtask

  task automatic idle(input int cycles_to_run);
    repeat (cycles_to_run)
      cycle_with(1'b0, none, 1'b0, 0);
  endtask

  task automatic push_bit(input int engine, input bit value);
    cycle_with(1'b1, new_entry(engine, value), 1'b0, 0);
  endtask

  task automatic spawn(input int engine);
    cycle_with(1'b0, none, 1'b1, engine);
  endtask

  // A bit in the first cycle that starts with space in the queue
  task automatic push_when_space(input int engine, input bit value);
    while (queue.size() >= DEPTH)
      idle(1);
    push_bit(engine, value);
  endtask

  // Frame bits from..to of one engine, one bit every three cycles
  task automatic send_frame(input int engine, input bit [31:0] id, input int from, input int to);
    for (int k = from; k <= to; k++) begin
      push_bit(engine, frame_bit(id, k));
      idle(2);
    end
  endtask

  task automatic drain();
    while (queue.size() != 0 || reading || updating)
      idle(1);
    idle(4);
  endtask

  // The first edge after the reset is modelled here, since rst_n rises at
  // a falling edge.
  task automatic reset_decoder();
    @(negedge clk);
    rst_n = 1'b0;
    clear_busy = 1'b0;
    bit_valid = 1'b0;
    spawn_valid = 1'b0;
    frame_ready = 1'b1;
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    clear_busy = 1'b1;
    #1;
    model_edge();
    idle(CLEAR_WORDS + 6);
    clear_busy = 1'b0;
    idle(2);
    if (!clear_done) begin
      fail("history clear did not end");
    end
  endtask

  task automatic start_test();
    drain();
    errors_at_start = errors;
    entered_at_start = entered.size();
  endtask

  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    if (seen != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, wanted));
    end
  endtask

  task automatic expect_case(input string what, input int seen);
    if (seen == 0) begin
      fail($sformatf("case not reached: %s", what));
    end
  endtask

  function automatic int records_of(input int engine);
    int found;
    found = 0;
    for (int k = entered_at_start; k < entered.size(); k++) begin
      if (entered[k].record[101:96] == 6'(engine)) begin
        found++;
      end
    end
    return found;
  endfunction

  // The records that entered since the test started, in order
  task automatic expect_records(input string what, input bit [127:0] wanted [$]);
    expect_equal({what, ": records"}, entered.size() - entered_at_start, wanted.size());
    for (int k = 0; k < wanted.size() && entered_at_start + k < entered.size(); k++) begin
      if (entered[entered_at_start + k].record !== wanted[k]) begin
        fail($sformatf("%s: record %0d is %h, expected %h", what, k, entered[entered_at_start + k].record, wanted[k]));
      end
    end
  endtask

  task automatic finish_test(input string name);
    drain();
    if (errors == errors_at_start) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  // Frames found back to back, with frame_ready low for the given number of
  // cycles at each offer. Sixteen engines get 47 bits of a frame each, then
  // their last bits are pushed as fast as the queue takes them, so a take
  // that slips a cycle drops a bit.
  task automatic back_to_back(input int hold, input bit [31:0] seed);
    bit [31:0]  id [N_ENGINES];
    bit [127:0] wanted [$];
    int         drops_before;
    longint     gap;
    string      cycles_word;

    cycles_word = (hold == 1) ? "cycle" : "cycles";
    start_test();
    for (int e = 10; e < 26; e++) begin
      id[e] = seed ^ (32'(e) * 32'h0101_0101);
    end
    for (int k = 0; k < FRAME_BITS - 1; k++) begin
      for (int e = 10; e < 26; e++) begin
        push_when_space(e, frame_bit(id[e], k));
      end
    end
    drain();
    expect_records("primed engines", {});
    drops_before = drops_seen;
    ready_hold = hold;
    for (int e = 10; e < 26; e++) begin
      push_when_space(e, frame_bit(id[e], FRAME_BITS - 1));
      wanted.push_back(record_of(last_sent[e], id[e]));
    end
    drain();
    ready_hold = 0;
    expect_records($sformatf("frame_ready low for %0d %s", hold, cycles_word), wanted);
    expect_equal("bits dropped", drops_seen - drops_before, 0);
    for (int k = entered_at_start + 1; k < entered.size(); k++) begin
      gap = entered[k].cycle - entered[k - 1].cycle;
      if (gap != 3) begin
        fail($sformatf("record %0d entered %0d cycles after the one before, not 3", k - entered_at_start, gap));
      end
    end
    finish_test($sformatf("frame_ready low for %0d %s at back-to-back frames", hold, cycles_word));
  endtask

  // Engine spawned several times with no bit in between, in the middle of a
  // frame
  task automatic respawn_in_frame(input int engine, input int spawns, input bit [31:0] id, input bit [31:0] next_id);
    start_test();
    spawn(engine);
    idle(2);
    send_frame(engine, id, 0, 19);
    drain();
    repeat (spawns) begin
      spawn(engine);
      idle(3);
    end
    send_frame(engine, id, 20, FRAME_BITS - 1);
    drain();
    expect_equal($sformatf("records of engine %0d from bits before and after %0d spawns", engine, spawns),
                 records_of(engine), 0);
    send_frame(engine, next_id, 0, FRAME_BITS - 1);
    drain();
    expect_records("next frame", {record_of(last_sent[engine], next_id)});
    finish_test($sformatf("engine spawned %0d times in a frame", spawns));
  endtask

  int          hold_run;
  bit [31:0]   id_a;
  bit [31:0]   id_b;
  bit_entry_t  frame_end;
  int          queued;
  int          dropped_before;
  int          position [N_ENGINES];
  bit [31:0]   random_id [N_ENGINES];
  int          busy;
  int          length;
  int          engine;
  int          other;

  initial begin
    // Bad input for the replacement assertion
    if ($value$plusargs("ready_hold=%d", hold_run)) begin
      reset_decoder();
      back_to_back(hold_run, 32'h3C5A_9E01);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    reset_decoder();

    // One frame, and the count from 0 after it
    // The second frame's first bit equals the first frame's last, so its
    // 47 further bits match a whole frame one bit short of the count.
    start_test();
    id_a = 32'h5A3C_0F80;
    while (frame_bit(id_a, FRAME_BITS - 1) != frame_bit(32'h0, 0))
      id_a++;
    spawn(3);
    idle(2);
    send_frame(3, id_a, 0, FRAME_BITS - 1);
    drain();
    frame_end = last_sent[3];
    expect_records("one frame", {record_of(frame_end, id_a)});
    id_b = 32'h0BAD_F00D;
    send_frame(3, id_b, 1, FRAME_BITS - 1);
    drain();
    expect_equal("records of 47 bits after a frame", records_of(3), 1);
    send_frame(4, id_b, 0, FRAME_BITS - 2);
    push_bit(4, !frame_bit(id_b, FRAME_BITS - 1));
    drain();
    expect_equal("records with a wrong CRC", records_of(4), 0);
    finish_test("one frame");

    respawn_in_frame(5, 16, 32'hA5A5_1234, 32'h1357_9BDF);
    respawn_in_frame(6, 17, 32'h6B0C_22E4, 32'h2468_ACE0);

    // Old bits in the queue at a spawn complete the old frame
    start_test();
    id_a = 32'h7E57_0001;
    id_b = 32'h7E57_0002;
    spawn(7);
    idle(2);
    send_frame(7, id_a, 0, FRAME_BITS - 5);
    drain();
    for (int k = FRAME_BITS - 4; k < FRAME_BITS; k++) begin
      push_bit(7, frame_bit(id_a, k));
    end
    frame_end = last_sent[7];
    queued = spawns_with_bits_queued;
    spawn(7);
    expect_case("a spawn with bits of the engine queued", spawns_with_bits_queued - queued);
    idle(2);
    send_frame(7, id_b, 0, FRAME_BITS - 1);
    drain();
    expect_records("old frame ended from the queue, new frame after the spawn",
                   {record_of(frame_end, id_a), record_of(last_sent[7], id_b)});
    finish_test("bits queued before a spawn end the old frame");

    // Old bits in the queue at a spawn do not open the new count
    // The last queued bit and the 47 after the spawn form a whole frame,
    // which must not be found, since the new count reaches only 47.
    start_test();
    id_a = 32'h0F1E_2D3C;
    spawn(8);
    idle(2);
    for (int k = 0; k < 40; k++) begin
      push_bit(8, 1'b0);
      idle(2);
    end
    drain();
    for (int k = 0; k < 3; k++) begin
      push_bit(8, 1'b0);
    end
    push_bit(8, frame_bit(id_a, 0));
    queued = spawns_with_bits_queued;
    spawn(8);
    expect_case("a spawn with bits of the engine queued", spawns_with_bits_queued - queued);
    idle(2);
    send_frame(8, id_a, 1, FRAME_BITS - 1);
    drain();
    expect_equal("records from a queued old bit and 47 new bits", records_of(8), 0);
    finish_test("bits queued before a spawn do not open the new count");

    // A first bit dropped at a full queue leaves the mark
    // Without the mark the count would reach 48 on a whole frame, since the
    // dropped bit is not in the history.
    start_test();
    id_a = 32'hD00D_0042;
    spawn(9);
    idle(2);
    send_frame(9, id_a, 0, 30);
    drain();
    spawn(9);
    while (queue.size() < DEPTH)
      push_bit(40, 1'b0);
    dropped_before = first_bits_dropped;
    push_bit(9, 1'b1);
    idle(1);
    expect_equal("first bits of engine 9 dropped", first_bits_dropped - dropped_before, 1);
    drain();
    send_frame(9, id_a, 31, FRAME_BITS - 1);
    drain();
    expect_equal("records of engine 9 after the dropped first bit", records_of(9), 0);
    finish_test("first bit after a spawn dropped");

    back_to_back(1, 32'h91C3_0000);
    back_to_back(2, 32'h52E7_0000);

    // Random traffic: six engines sending frames, spawns at random, the queue
    // full at times and frame_ready low for up to two cycles at each offer
    start_test();
    for (int e = 30; e < 36; e++) begin
      position[e] = 0;
      random_id[e] = $urandom;
    end
    for (int burst = 0; burst < 400; burst++) begin
      ready_hold = $urandom_range(2);
      if ($urandom_range(9) == 0) begin
        busy = $urandom_range(60, 90);
        length = $urandom_range(10, 40);
      end else begin
        busy = $urandom_range(5, 30);
        length = $urandom_range(20, 200);
      end
      repeat (length) begin
        engine = 30 + $urandom_range(5);
        other = 30 + (engine - 30 + 1 + $urandom_range(4)) % 6;
        if ($urandom_range(399) == 0) begin
          position[engine] = 0;
          random_id[engine] = $urandom;
          if ($urandom_range(1) == 0) begin
            cycle_with(1'b1, new_entry(other, frame_bit(random_id[other], position[other])), 1'b1, engine);
            position[other] = (position[other] + 1) % FRAME_BITS;
          end else begin
            spawn(engine);
          end
        end else if ($urandom_range(99) < busy) begin
          push_bit(engine, frame_bit(random_id[engine], position[engine]));
          position[engine] = (position[engine] + 1) % FRAME_BITS;
          if (position[engine] == 0) begin
            random_id[engine] = $urandom;
          end
        end else begin
          idle(1);
        end
      end
    end
    ready_hold = 0;
    drain();
    expect_case("records in random traffic", entered.size() - entered_at_start);
    expect_case("offers held by frame_ready", held_offers);
    finish_test("random traffic");

    expect_case("first bits after a spawn dropped", first_bits_dropped);
    $display("%0d cycles: %0d frames found, %0d records entered, %0d bits dropped (%0d first after a spawn)",
             cycles, frames_found, entered.size(), dropped.size(), first_bits_dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "mdec_frame_decode_tb: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
