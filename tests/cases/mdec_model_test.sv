// Hand-worked cases for the reference model
module mdec_model_test;
  import mdec_model_pkg::*;

  int failures = 0;

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      $display("MISMATCH %s: %0d, expected %0d", what, seen, wanted);
      failures++;
    end
  endfunction

  function automatic bit [31:0] event_word(bit polarity, int x, int y, int t);
    return {polarity, 8'(y), 8'(x), 15'(t)};
  endfunction

  function automatic bit [31:0] write_word(bit [6:0] addr, bit [23:0] data);
    return {1'b0, addr, data};
  endfunction

  function automatic int cell_of(int x, int y);
    return (y >> 1) * 128 + (x >> 1);
  endfunction

  mdec_model model;
  engine_t   state;
  bit [47:0] frame;
  longint    at;

  // a time-base word and an event at a full time
  function automatic void event_at(bit polarity, int x, int y, int full, int cycle);
    void'(model.accept(1, 32'(full >> 15), cycle));
    void'(model.accept(0, event_word(polarity, x, y, full & 32'h7FFF), cycle + 1));
  endfunction

  // a fresh model with one engine spawned at (10, 10) at a full time
  function automatic void spawned_at(int full, int retire);
    model = new(2);
    model.stable_min = 0;
    model.window[0] = {12'd4095, 12'd10};
    model.retire_time = 15'(retire);
    event_at(1, 10, 10, full - 50, 0);
    event_at(0, 10, 10, full, 3);
    model.apply_until(100);
  endfunction

  initial begin
    // CRC-8, polynomial 0x07, values from a bytewise reference
    expect_equal("crc 0x00000001", crc8(32'h00000001), 8'h07);
    expect_equal("crc 0x12345678", crc8(32'h12345678), 8'h1C);
    expect_equal("crc 0xDEADBEEF", crc8(32'hDEADBEEF), 8'hCA);

    // period map table at one cell
    model = new(4);
    model.window[1] = {12'd50, 12'd50};
    void'(model.accept(0, event_word(1, 0, 0, 5000), 0));
    expect_equal("P after dt > 4095", model.period_map[0], 16'h0000);
    void'(model.accept(0, event_word(1, 1, 0, 5100), 1));
    expect_equal("L.pol after a repeated polarity", model.last_pol[0], 1);
    expect_equal("L.T after a repeated polarity", model.last_time[0], 5000);
    void'(model.accept(0, event_word(0, 0, 0, 5100), 2));
    expect_equal("P first interval", model.period_map[0], {4'd0, 12'd100});
    void'(model.accept(0, event_word(1, 0, 0, 5200), 3));
    expect_equal("P one half-bit", model.period_map[0], {4'd1, 12'd100});
    void'(model.accept(0, event_word(0, 0, 0, 5400), 4));
    expect_equal("P two half-bits", model.period_map[0], {4'd2, 12'd100});
    expect_equal("classified so far", model.classified, 0);
    void'(model.accept(0, event_word(1, 0, 0, 5450), 5));
    expect_equal("P replaced by the shorter", model.period_map[0], {4'd3, 12'd50});
    expect_equal("classified as window 1", model.classified, 1);
    expect_equal("spawned", model.spawns, 1);
    void'(model.accept(0, event_word(0, 0, 0, 5450), 6));
    expect_equal("P after dt == 0", model.period_map[0], 16'h0000);

    // issue rule and buffer occupancy
    model = new(4);
    expect_equal("issue first", model.accept(0, event_word(1, 0, 0, 100), 10), 11);
    expect_equal("issue same bank", model.accept(0, event_word(1, 0, 16, 100), 11), 13);
    expect_equal("issue other bank", model.accept(0, event_word(1, 2, 16, 100), 12), 14);
    expect_equal("occupancy at 13", model.occupancy(13), 2);
    expect_equal("issue configuration", model.accept(2, write_word(7'h10, 16), 13), 25);
    expect_equal("issue after configuration", model.accept(0, event_word(1, 2, 18, 100), 14), 26);
    expect_equal("issue time base", model.accept(1, 32'h1, 15), 27);
    expect_equal("reserved word", model.accept(3, 32'h0, 16), -1);
    expect_equal("type drops", model.type_drops, 1);
    expect_equal("issue after a gap", model.accept(0, event_word(1, 2, 0, 100), 30), 31);
    expect_equal("issue same bank behind", model.accept(0, event_word(1, 2, 4, 100), 31), 33);

    // pass rule: 12,288 us past the stream time of one pass before
    model = new(4);
    void'(model.accept(0, event_word(1, 0, 0, 1000), 100));
    void'(model.accept(0, event_word(1, 2, 0, 5095), 5000));
    void'(model.accept(0, event_word(1, 4, 0, 9190), 5001));
    void'(model.accept(0, event_word(1, 6, 0, 13285), 5002));
    expect_equal("no hold due 3 us short", model.pass_holds_due, 0);
    void'(model.accept(0, event_word(1, 0, 0, 13288), 8900));
    expect_equal("hold due within one pass", model.pass_holds_due, 1);
    expect_equal("evt_ready high where the hold is due", model.check_ready(8901, 1'b1) != "", 1);
    model = new(4);
    void'(model.accept(0, event_word(1, 0, 0, 1000), 100));
    void'(model.accept(0, event_word(1, 2, 0, 5095), 5000));
    void'(model.accept(0, event_word(1, 4, 0, 9190), 5001));
    void'(model.accept(0, event_word(1, 6, 0, 13285), 5002));
    void'(model.accept(0, event_word(1, 0, 0, 13288), 9100));
    expect_equal("no hold due a pass after the steps", model.pass_holds_due, 0);
    expect_equal("evt_ready high a pass after the steps", model.check_ready(9101, 1'b1) == "", 1);

    // spawn, two joins, a second spawn and a spawn drop
    model = new(2);
    model.stable_min = 0;
    model.window[0] = {12'd4095, 12'd10};
    void'(model.accept(0, event_word(1, 10, 10, 100), 0));
    void'(model.accept(0, event_word(1, 12, 10, 100), 1));
    void'(model.accept(0, event_word(1, 10, 12, 100), 2));
    void'(model.accept(0, event_word(1, 200, 200, 100), 3));
    void'(model.accept(0, event_word(1, 100, 100, 100), 4));
    model.apply_until(100);
    expect_equal("spawns", model.spawns, 2);
    expect_equal("joins", model.joins, 2);
    expect_equal("spawn drops", model.spawn_drops, 1);
    expect_equal("engine 0 events", model.engine[0].n, 2);
    expect_equal("engine 0 sum x", model.engine[0].sx, 22);
    expect_equal("engine 0 sum y", model.engine[0].sy, 22);
    expect_equal("engine 0 position", model.engine[0].px, 80);
    expect_equal("engine 1 gen", model.engine[1].gen, 1);

    // retire and the three-cycle rule for a freed engine
    model = new(1);
    model.stable_min = 0;
    model.window[0] = {12'd4095, 12'd10};
    model.retire_time = 50;
    void'(model.accept(0, event_word(1, 10, 10, 100), 0));
    void'(model.accept(0, event_word(0, 100, 100, 200), 10));
    void'(model.accept(0, event_word(1, 200, 10, 200), 12));
    expect_equal("spawn drop while freed lately", model.spawn_drops, 1);
    void'(model.accept(0, event_word(1, 10, 200, 200), 13));
    model.apply_until(100);
    expect_equal("retires", model.retires, 1);
    expect_equal("respawned", model.spawns, 2);
    expect_equal("generation", model.engine[0].gen, 2);
    expect_equal("respawned at", model.engine[0].px, 80);

    // retire over the full time, from an engine last updated at 100,000 us
    spawned_at(100000, 8000);
    expect_equal("spawned at 100,000 us", model.spawns, 1);
    expect_equal("last_t", model.engine[0].last_t, 100000);
    event_at(0, 200, 200, 108000, 200);
    expect_equal("retires at 108,000 us", model.retires, 0);
    event_at(1, 200, 200, 108001, 300);
    expect_equal("retires at 108,001 us", model.retires, 1);
    spawned_at(100000, 8000);
    event_at(0, 200, 200, 167000, 200);
    expect_equal("retires at 167,000 us, 1,464 us in 15 bits", model.retires, 1);
    spawned_at(100000, 32767);
    event_at(0, 200, 200, 165546, 200);
    expect_equal("retires 65,546 us on, retire time 32,767 us", model.retires, 1);
    spawned_at(100000, 32767);
    event_at(0, 200, 200, 130000, 200);
    expect_equal("retires 30,000 us on", model.retires, 0);
    event_at(1, 200, 200, 160000, 300);
    expect_equal("retires 60,000 us on in two steps", model.retires, 1);
    spawned_at(100000, 32767);
    event_at(0, 200, 200, 99990, 200);
    expect_equal("retires at a step back of 10 us", model.retires, 1);

    // silences of whole multiples of 32,768 us, which leave the low time bits as they were
    spawned_at(100000, 8000);
    event_at(0, 200, 200, 132768, 200);
    model.apply_until(1000);
    expect_equal("retires after 32,768 us", model.retires, 1);
    expect_equal("engine 0 free after 32,768 us", model.engine[0].in_use, 0);
    spawned_at(100000, 8000);
    event_at(0, 200, 200, 165536, 200);
    model.apply_until(1000);
    expect_equal("retires after 65,536 us", model.retires, 1);
    expect_equal("engine 0 free after 65,536 us", model.engine[0].in_use, 0);
    spawned_at(100000, 8000);
    event_at(0, 200, 200, 198304, 200);
    model.apply_until(1000);
    expect_equal("retires after 98,304 us", model.retires, 1);
    spawned_at(100000, 32767);
    event_at(0, 200, 200, 132768, 200);
    model.apply_until(1000);
    expect_equal("retires after 32,768 us, retire time 32,767 us", model.retires, 1);
    expect_equal("engine 0 free, retire time 32,767 us", model.engine[0].in_use, 0);

    // a silence just under the retire time keeps the engine
    spawned_at(100000, 8000);
    event_at(0, 200, 200, 107999, 200);
    model.apply_until(1000);
    expect_equal("retires after 7,999 us", model.retires, 0);
    expect_equal("engine 0 in use after 7,999 us", model.engine[0].in_use, 1);
    spawned_at(100000, 32767);
    event_at(0, 200, 200, 132766, 200);
    model.apply_until(1000);
    expect_equal("retires after 32,766 us, retire time 32,767 us", model.retires, 0);
    expect_equal("engine 0 in use after 32,766 us", model.engine[0].in_use, 1);

    // a classified event does not match an engine that it finds expired
    spawned_at(100000, 8000);
    event_at(1, 12, 10, 107990, 200);
    event_at(0, 12, 10, 108040, 202);
    model.apply_until(1000);
    expect_equal("retires by the expired match", model.retires, 1);
    expect_equal("spawns beside the expired engine", model.spawns, 2);
    expect_equal("engine 0 free", model.engine[0].in_use, 0);
    expect_equal("engine 0 gen", model.engine[0].gen, 1);
    expect_equal("engine 1 in use", model.engine[1].in_use, 1);

    // a join is tested without the age, and an event that retires the
    // engine that it joins is dropped
    model = new(2);
    model.stable_min = 0;
    model.window[0] = {12'd4095, 12'd10};
    model.retire_time = 100;
    void'(model.accept(1, 32'd3, 0));
    void'(model.accept(0, event_word(1, 10, 10, 99950 & 32'h7FFF), 1));
    void'(model.accept(0, event_word(1, 14, 10, 99951 & 32'h7FFF), 2));
    void'(model.accept(0, event_word(0, 10, 10, 100000 & 32'h7FFF), 3));
    void'(model.accept(0, event_word(0, 14, 10, 100101 & 32'h7FFF), 4));
    model.apply_until(1000);
    expect_equal("spawns before the late join", model.spawns, 1);
    expect_equal("joins that retire their engine", model.joins, 0);
    expect_equal("drops by their own retire", model.self_retired_drops, 1);
    expect_equal("retires by the late join", model.retires, 1);
    expect_equal("engine 0 free after the late join", model.engine[0].in_use, 0);

    // merge with events in flight
    model = new(2);
    model.stable_min = 0;
    model.match_radius = 5;
    model.window[0] = {12'd4095, 12'd10};
    void'(model.accept(0, event_word(1, 100, 100, 100), 0));
    void'(model.accept(0, event_word(1, 108, 100, 100), 5));
    for (int k = 0; k < 11; k++)
      void'(model.accept(0, event_word(k[0] ? 1'b0 : 1'b1, 104, 100, 200 + 20 * k), 10 + 2 * k));
    model.apply_until(1000);
    expect_equal("merges", model.merges, 1);
    expect_equal("stale drops", model.stale_drops, 2);
    expect_equal("engine 0 free", model.engine[0].in_use, 0);
    expect_equal("engine 0 freed at", model.engine[0].freed_at, 35);
    expect_equal("engine 1 events", model.engine[1].n, 1);
    expect_equal("engine 1 sum x", model.engine[1].sx, 104);

    // slicer: long, boundary, mid, long
    model = new(1);
    model.stable_min = 0;
    model.window[0] = {12'd4095, 12'd10};
    void'(model.accept(0, event_word(1, 10, 10, 1100), 0));
    model.apply_until(100);
    model.engine[0].half = 100;
    void'(model.accept(0, event_word(0, 10, 10, 1300), 20));
    void'(model.accept(0, event_word(1, 10, 10, 1400), 40));
    void'(model.accept(0, event_word(0, 10, 10, 1500), 60));
    void'(model.accept(0, event_word(1, 10, 10, 1700), 80));
    model.apply_until(1000);
    model.take_bits(1000);
    expect_equal("bits", model.bits, 3);
    expect_equal("history", model.history[0][2:0], 3'b001);

    // frame decoder and generations
    frame = frame_bits(32'hDEADBEEF);
    model = new(1);
    state = '{default: '0};
    state.gen = 1;
    state.px = 100;
    state.py = 200;
    // four cycles a bit, so that the bit queue never fills
    at = 0;
    for (int k = 0; k < 48; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
    model.take_bits(at * 4 + 100);
    expect_equal("frame decoded", model.markers.size(), 1);
    expect_equal("frame beat 0", model.markers[0].beat0, {32'h1234, 32'hDEADBEEF});
    expect_equal("frame beat 1", model.markers[0].beat1, {2'b00, 18'd0, 4'd0, 2'b00, 6'd0, 5'd0, 11'd200, 5'd0, 11'd100});
    for (int k = 0; k < 30; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
    state.gen = 2;
    for (int k = 30; k < 48; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
    model.take_bits(at * 4 + 100);
    expect_equal("no frame across generations", model.markers.size(), 1);
    model.gen_check = 0;
    state.gen = 1;
    for (int k = 0; k < 30; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
    state.gen = 2;
    for (int k = 30; k < 48; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
    model.take_bits(at * 4 + 100);
    expect_equal("frame across generations without the check", model.markers.size(), 2);

    // sixteen spawns between two bits bring the 4-bit gen back to its value,
    // and the count still restarts
    for (int four_bit = 0; four_bit < 2; four_bit++) begin
      model = new(1);
      model.four_bit_gen = four_bit;
      state = '{default: '0};
      state.gen = 1;
      state.spawned = 1;
      at = 0;
      for (int k = 0; k < 30; k++)
        model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
      state.spawned = 17;
      for (int k = 30; k < 48; k++)
        model.decode_bit(0, state, frame[47 - k], 32'h1234, at++ * 4);
      model.take_bits(at * 4 + 100);
      expect_equal(four_bit ? "frame across a gen wrap, gen compared alone" : "no frame across a gen wrap",
                   model.markers.size(), four_bit);
    end

    // lost flag: one report enters the last free entry, two are dropped, a
    // read waits and a second read is dropped
    model = new(4);
    model.stall_begin();
    model.stall_fill = QUEUE_RECORDS - 1;
    model.make_marker(32'h11, 32'd5000, 11'd80, 11'd96, 3, 4'd2, 10);
    model.make_marker(32'h12, 32'd5100, 11'd80, 11'd96, 3, 4'd2, 20);
    expect_equal("lost set by a drop", model.lost, 1);
    model.make_marker(32'h13, 32'd5200, 11'd80, 11'd96, 3, 4'd2, 30);
    model.make_status(7'h21, 40);
    model.make_status(7'h24, 50);
    expect_equal("report drops", model.report_drops, 2);
    expect_equal("read drops", model.read_drops, 1);
    expect_equal("lost after a read drop", model.lost, 1);
    expect_equal("reports entered", model.markers.size(), 1);
    expect_equal("beat 1 of the report that filled the queue", model.markers[0].beat1,
                 {2'b00, 18'd0, 4'd2, 2'b00, 6'd3, 5'd0, 11'd96, 5'd0, 11'd80});
    model.make_marker(32'h14, 32'd5300, 11'd80, 11'd96, 3, 4'd2, 60);
    model.stall_end();
    expect_equal("status record after the release", model.statuses.size(), 1);
    expect_equal("status record carries no flag", model.statuses[0].beat1, {2'b01, 62'd0});
    expect_equal("lost kept by the status record", model.lost, 1);
    model.make_marker(32'h15, 32'd5400, 11'd80, 11'd96, 3, 4'd2, 70);
    expect_equal("first report after the drops", model.markers[1].beat1,
                 {2'b00, 18'd0, 4'd2, 2'b01, 6'd3, 5'd0, 11'd96, 5'd0, 11'd80});
    expect_equal("lost cleared by its report", model.lost, 0);
    model.make_marker(32'h16, 32'd5500, 11'd80, 11'd96, 3, 4'd2, 80);
    expect_equal("second report after the drops", model.markers[2].beat1[38], 0);
    expect_equal("report drops at the end", model.report_drops, 3);

    // a dropped read alone leaves the flag clear
    model = new(4);
    model.stall_begin();
    model.stall_fill = QUEUE_RECORDS;
    model.make_status(7'h21, 10);
    model.make_status(7'h22, 20);
    model.stall_end();
    model.make_marker(32'h21, 32'd6000, 11'd8, 11'd8, 0, 4'd0, 30);
    expect_equal("read drops alone", model.read_drops, 1);
    expect_equal("report after a read drop alone", model.markers[0].beat1[38], 0);

    // reset clears the flag
    model = new(4);
    model.stall_begin();
    model.stall_fill = QUEUE_RECORDS;
    model.make_marker(32'h31, 32'd7000, 11'd8, 11'd8, 0, 4'd0, 10);
    expect_equal("lost before the reset", model.lost, 1);
    model.reset();
    model.make_marker(32'h32, 32'd7100, 11'd8, 11'd8, 0, 4'd0, 20);
    expect_equal("report after the reset", model.markers[0].beat1[38], 0);

    // report_drops saturates, and the flag is set all the same
    model = new(4);
    model.report_drops = 16'hFFFF;
    model.stall_begin();
    model.stall_fill = QUEUE_RECORDS;
    model.make_marker(32'h41, 32'd8000, 11'd8, 11'd8, 0, 4'd0, 10);
    expect_equal("report drops saturated", model.report_drops, 16'hFFFF);
    model.stall_end();
    model.make_marker(32'h42, 32'd8100, 11'd8, 11'd8, 0, 4'd0, 20);
    expect_equal("report after a saturated count", model.markers[0].beat1[38], 1);

    if (failures == 0)
      $display("MODEL TEST PASS");
    else
      $display("MODEL TEST FAIL (%0d)", failures);
    $finish;
  end
endmodule
