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
    expect_equal("L after a repeated polarity", model.last_map[0], {1'b1, 15'd5000});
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
    expect_equal("bits", model.bits, 3);
    expect_equal("history", model.history[0][2:0], 3'b001);

    // frame decoder and generations
    frame = frame_bits(32'hDEADBEEF);
    model = new(1);
    state = '{default: '0};
    state.gen = 1;
    state.px = 100;
    state.py = 200;
    for (int k = 0; k < 48; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
    expect_equal("frame decoded", model.markers.size(), 1);
    expect_equal("frame beat 0", model.markers[0].beat0, {32'h1234, 32'hDEADBEEF});
    expect_equal("frame beat 1", model.markers[0].beat1, {2'b00, 18'd0, 4'd0, 2'b00, 6'd0, 5'd0, 11'd200, 5'd0, 11'd100});
    for (int k = 0; k < 30; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
    state.gen = 2;
    for (int k = 30; k < 48; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
    expect_equal("no frame across generations", model.markers.size(), 1);
    model.gen_check = 0;
    state.gen = 1;
    for (int k = 0; k < 30; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
    state.gen = 2;
    for (int k = 30; k < 48; k++)
      model.decode_bit(0, state, frame[47 - k], 32'h1234, 0);
    expect_equal("frame across generations without the check", model.markers.size(), 2);

    if (failures == 0)
      $display("MODEL TEST PASS");
    else
      $display("MODEL TEST FAIL (%0d)", failures);
    $finish;
  end
endmodule
