// Self-checking top-level testbench of perdido_mdec
`timescale 1ns/1ps

module mdec_tb;
  import mdec_model_pkg::*;

  localparam int FLOW_DIRECT = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_ROTATE = 2;
  localparam int FLOW_BURST = 3;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int SHAPE_SINGLE = 0;
  localparam int SHAPE_BLOB = 1;
  localparam int SHAPE_TILE = 2;

  localparam int CLEAR_CYCLES = 2048;
  localparam int TAKE_BURSTS = 36;
  localparam int MEET_BURSTS = 6;
  localparam int TCK_HALF_NS = 25;
  localparam real SHIFT_HALF_NS = 5.0;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] evt_data = '0;
  logic [1:0]  evt_type = '0;
  logic        evt_valid = 1'b0;
  wire         evt_ready;
  wire  [63:0] rpt_data;
  wire         rpt_last;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;
  logic        test_tck = 1'b0;
  logic        test_trst_n = 1'b1;
  logic        test_tms = 1'b0;
  logic        test_tdi = 1'b0;
  wire         test_tdo;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [3:0]  scan_phase;

  perdido_mdec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .evt_data    (evt_data),
    .evt_type    (evt_type),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .test_tck    (test_tck),
    .test_trst_n (test_trst_n),
    .test_tms    (test_tms),
    .test_tdi    (test_tdi),
    .test_tdo    (test_tdo),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_phase  (scan_phase)
  );

  // clock, stopped low on request
  real period_ns = 7.843;
  real half_ns = 7.843 / 2.0;
  bit  clock_stop = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.843;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      if (clk || !clock_stop)
        clk = ~clk;
    end
  end

  // random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // emitters: a blinking LED seen on a few pixels
  class emitter;
    int        xs [$];
    int        ys [$];
    int        half;
    longint    start;
    bit        bits [$];
    bit [31:0] id;
    int        slot;
    int        transitions_left;

    function new(int half_us, longint start_us, bit [31:0] marker_id);
      half = half_us;
      start = start_us;
      id = marker_id;
      slot = 0;
      transitions_left = -1;
    endfunction

    function void add_pixel(int x, int y);
      xs.push_back(x);
      ys.push_back(y);
    endfunction

    function void add_bit(bit value);
      bits.push_back(value);
    endfunction

    function void add_frames(int count);
      bit [47:0] frame;
      frame = frame_bits(id);
      repeat (count)
        for (int k = 47; k >= 0; k--)
          bits.push_back(frame[k]);
    endfunction

    function void add_preamble();
      repeat (4)
        bits.push_back(1'b1);
      bits.push_back(1'b0);
    endfunction

    // light level in a half-bit slot: a 1 is dark then bright
    function bit level(int s);
      if (s < 0 || s / 2 >= bits.size())
        return 1'b0;
      return s % 2 == 1 ? bits[s / 2] : !bits[s / 2];
    endfunction

    function int next_slot();
      if (transitions_left == 0)
        return -1;
      for (int s = slot; s <= 2 * bits.size(); s++)
        if (level(s) != level(s - 1))
          return s;
      return -1;
    endfunction

    function longint next_time();
      int s;
      s = next_slot();
      return s < 0 ? -1 : start + longint'(s) * half;
    endfunction
  endclass

  // bench state
  mdec_model   model;
  mdec_model   shadow;
  string       test_name;
  int          seed;
  longint      cycle = 0;
  longint      cycle_limit = 400000;
  int          errors = 0;
  bit          verbose = 1'b0;
  bit          judging = 1'b0;
  bit          blocked = 1'b1;
  longint      release_cycle = -1;
  int          ready_delay_low = CLEAR_CYCLES + 1;
  int          ready_delay_high = CLEAR_CYCLES + 6;
  longint      ready_cycle = -1;
  longint      first_accept_cycle = -1;

  // input side
  bit [1:0]    offer_kind [$];
  bit [31:0]   offer_data [$];
  bit          holding = 1'b0;
  longint      accepted_words = 0;
  longint      accepted_events = 0;

  // report side
  int          ready_mode = READY_HIGH;
  bit          previous_stall = 1'b0;
  logic [63:0] previous_data;
  logic        previous_last;
  bit          second_beat = 1'b0;
  bit [63:0]   first_beat;
  int          markers_seen = 0;
  int          lost_seen = 0;
  int          kept_seen = 0;
  int          statuses_seen = 0;
  bit          watch_lost = 1'b0;
  bit          watched_lost [$];
  longint      watched_cycle [$];
  int          records_seen = 0;
  bit [23:0]   status_value [128];
  int          status_count [128];
  bit [31:0]   forbidden_id;
  bit          forbid = 1'b0;
  int          reports_of [bit [31:0]];
  bit [63:0]   report_beat0 [bit [31:0]];
  bit [63:0]   report_beat1 [bit [31:0]];
  bit          in_test_mode = 1'b0;
  bit          test_traffic = 1'b0;
  longint      host_take_at = -1;
  longint      last_event_issue = -1;
  int          shift_edges = 0;
  int          hold_followers = 0;

  // workload measurement
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_events = 0;
  bit          delivered [MAX_ENGINES];
  int          least_in_use = 1 << 20;

  // stimulus
  emitter      emitters [$];
  bit [31:0]   pool [8][$];
  longint      now_us = 1000;
  longint      base_sent = -1;
  int          flow = FLOW_DIRECT;
  int          spacing = 0;
  int          gap = 0;
  int          gap_left = 0;
  int          space_left = 0;
  int          cycles_at_now = 0;
  int          min_cycles_per_us = 1;
  int          last_bank = 0;
  int          burst_left = 0;
  int          probe_every = 0;
  bit [6:0]    probe_register = 7'h25;
  int          probe_count = 0;
  bit          probe_pending = 1'b0;
  bit [31:0]   sent_ids [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  // words to the block
  function automatic bit [31:0] event_word(bit polarity, int x, int y, longint t);
    return {polarity, 8'(y), 8'(x), 15'(t)};
  endfunction

  function automatic void offer(bit [1:0] kind, bit [31:0] data);
    offer_kind.push_back(kind);
    offer_data.push_back(data);
  endfunction

  function automatic void write_register(bit [6:0] addr, bit [23:0] data);
    offer(2'd2, {1'b0, addr, data});
  endfunction

  function automatic void ask_register(bit [6:0] addr);
    offer(2'd2, {1'b1, addr, 24'(random_word())});
  endfunction

  function automatic void offer_event(bit polarity, int x, int y);
    if ((now_us >> 15) != base_sent) begin
      base_sent = now_us >> 15;
      offer(2'd1, {15'(random_word()), 17'(base_sent)});
    end
    offer(2'd0, event_word(polarity, x, y, now_us));
  endfunction

  // one cycle, decided at the falling edge of clk
  function automatic void step();
    string  message;
    longint issue;

    if (judging) begin
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out %h outside shift", scan_out));
      if (scan_phase !== 4'h0)
        fail($sformatf("scan_phase %h outside shift", scan_phase));
      if (!test_traffic && ($isunknown(evt_ready) || $isunknown(rpt_valid)))
        fail($sformatf("evt_ready %b, rpt_valid %b", evt_ready, rpt_valid));
    end

    // reset and map clear
    // The functional ports are not specified in test mode.
    if (judging && blocked && !in_test_mode) begin
      if (rpt_valid === 1'b1)
        fail("rpt_valid high during reset or map clear");
      if (evt_ready === 1'b1) begin
        if (release_cycle < 0) begin
          fail("evt_ready high while the core is held in reset");
        end else begin
          ready_cycle = cycle;
          blocked = 1'b0;
          $display("cycle %0d: evt_ready rose %0d cycles after the reset ended", cycle, cycle - release_cycle);
          if (cycle - release_cycle < ready_delay_low || cycle - release_cycle > ready_delay_high)
            fail($sformatf("evt_ready rose %0d cycles after the reset ended, expected %0d to %0d",
                           cycle - release_cycle, ready_delay_low, ready_delay_high));
        end
      end
    end

    // report stream
    case (ready_mode)
      READY_LOW: rpt_ready = cycle == host_take_at || cycle == host_take_at + 1;
      READY_HIGH: rpt_ready = 1'b1;
      default: rpt_ready = random_below(2) == 1;
    endcase
    if (judging && !blocked) begin
      if (previous_stall && (rpt_valid !== 1'b1 || rpt_data !== previous_data || rpt_last !== previous_last))
        fail($sformatf("report beat changed while rpt_ready was low: %b %h %b, was %h %b",
                       rpt_valid, rpt_data, rpt_last, previous_data, previous_last));
      if (rpt_valid === 1'b1) begin
        if ($isunknown(rpt_data) || $isunknown(rpt_last))
          fail($sformatf("unknown report beat %h %b", rpt_data, rpt_last));
        else if (rpt_ready)
          take_beat(rpt_data, rpt_last);
      end
      previous_stall = rpt_valid === 1'b1 && !rpt_ready;
      previous_data = rpt_data;
      previous_last = rpt_last;
    end

    // input stream
    if (!holding && offer_kind.size() > 0) begin
      holding = 1'b1;
      evt_type = offer_kind[0];
      evt_data = offer_data[0];
    end
    if (!holding) begin
      evt_type = 2'(random_word());
      evt_data = random_word();
    end
    // Nothing is specified at the functional ports in test mode, so the
    // words offered there are not checked. Most are events a microsecond
    // or so apart, which keep the stream time close enough to flow without
    // sweep holds.
    if (in_test_mode && test_traffic) begin
      case (random_below(8))
        0: evt_type = 2'd2;
        1: evt_type = 2'(random_word());
        default: evt_type = 2'd0;
      endcase
      evt_data = random_word();
      if (evt_type == 2'd0) begin
        now_us += random_below(2);
        evt_data[14:0] = 15'(now_us);
      end else if (evt_type == 2'd1) begin
        evt_data[16:0] = 17'(now_us >> 15);
      end
      evt_valid = random_below(4) != 0;
    end else begin
      evt_valid = holding && !in_test_mode;
    end
    if (verbose && judging && !blocked && evt_ready !== 1'b1)
      $display("cycle %0d: evt_ready %b, %0d words in the input buffer", cycle, evt_ready, model.occupancy(cycle));
    if (judging && !blocked) begin
      message = model.check_ready(cycle, evt_ready);
      if (message != "")
        fail(message);
      model.take_bits(cycle);
      if (shadow != null) begin
        void'(shadow.check_ready(cycle, evt_ready));
        shadow.take_bits(cycle);
      end
    end
    if (holding && evt_ready === 1'b1 && !blocked && !in_test_mode) begin
      issue = model.accept(evt_type, evt_data, cycle);
      if (verbose)
        $display("cycle %0d: accepted type %0d word %h, issue in cycle %0d", cycle, evt_type, evt_data, issue);
      if (shadow != null)
        void'(shadow.accept(evt_type, evt_data, cycle));
      if (model.occupancy(cycle + 1) > 1)
        fail("word accepted into a full input buffer");
      if (model.holds.size() > 0 && model.holds[$].to == cycle) begin
        hold_followers++;
        if (evt_type == 2'd0 && bank_of(evt_data) != bank_of(model.holds[$].data) && issue != cycle + 1)
          fail($sformatf("event accepted as a sweep hold ended issues in cycle %0d", issue));
      end
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      accepted_words++;
      if (evt_type == 2'd0) begin
        accepted_events++;
        last_event_issue = issue;
        if (window_start >= 0 && window_end < 0)
          window_events++;
      end
      void'(offer_kind.pop_front());
      void'(offer_data.pop_front());
      holding = 1'b0;
    end
  endfunction

  task automatic tick();
    @(negedge clk);
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
    step();
  endtask

  // records
  function automatic void take_beat(bit [63:0] data, bit last);
    if (!second_beat) begin
      if (last)
        fail($sformatf("first beat of a record with rpt_last high: %h", data));
      first_beat = data;
      second_beat = 1'b1;
    end else begin
      if (!last)
        fail($sformatf("second beat of a record with rpt_last low: %h", data));
      second_beat = 1'b0;
      take_record(first_beat, data);
    end
  endfunction

  function automatic void take_record(bit [63:0] beat0, bit [63:0] beat1);
    record_t   expected;
    bit [23:0] value;
    bit [6:0]  addr;
    records_seen++;
    case (beat1[63:62])
      2'd0: begin
        if (forbid && beat0[31:0] == forbidden_id)
          fail($sformatf("report carries ID %h of a retired marker", forbidden_id));
        if (!reports_of.exists(beat0[31:0]))
          reports_of[beat0[31:0]] = 0;
        reports_of[beat0[31:0]]++;
        report_beat0[beat0[31:0]] = beat0;
        report_beat1[beat0[31:0]] = beat1;
        if (model.markers.size() == 0) begin
          fail($sformatf("unexpected marker report %h %h", beat1, beat0));
          return;
        end
        expected = model.markers.pop_front();
        markers_seen++;
        if (beat1[38])
          lost_seen++;
        else
          kept_seen++;
        if (watch_lost) begin
          watched_lost.push_back(beat1[38]);
          watched_cycle.push_back(cycle);
        end
        if (beat0 == expected.beat0 && beat1 != expected.beat1 && (beat1 ^ expected.beat1) == 64'd1 << 38) begin
          fail($sformatf("marker report %h %h carries lost = %b, expected %b (frame taken in cycle %0d)",
                         beat1, beat0, beat1[38], expected.beat1[38], expected.issue));
          return;
        end
        if (beat0 != expected.beat0 || beat1 != expected.beat1) begin
          fail($sformatf("marker report %h %h, expected %h %h (event issued in cycle %0d)",
                         beat1, beat0, expected.beat1, expected.beat0, expected.issue));
          return;
        end
        if (window_start >= 0 && window_end < 0)
          for (int m = 0; m < sent_ids.size(); m++)
            if (sent_ids[m] == beat0[31:0])
              delivered[beat1[37:32]] = 1'b1;
      end
      2'd1: begin
        if (model.statuses.size() == 0) begin
          fail($sformatf("unexpected status record %h %h", beat1, beat0));
          return;
        end
        expected = model.statuses.pop_front();
        statuses_seen++;
        value = beat0[23:0];
        addr = beat0[38:32];
        if (addr != expected.addr || beat0[31:24] != 0 || beat0[63:39] != 0 || beat1 != expected.beat1)
          fail($sformatf("status record %h %h, expected register %h", beat1, beat0, expected.addr));
        else if (value < expected.low || value > expected.high)
          fail($sformatf("register %h reads %0d, expected %0d to %0d", addr, value, expected.low, expected.high));
        if (markers_seen < expected.markers_low || markers_seen > expected.markers_high)
          fail($sformatf("status record of register %h after %0d marker reports, expected %0d to %0d",
                         addr, markers_seen, expected.markers_low, expected.markers_high));
        status_value[addr] = value;
        status_count[addr]++;
      end
      default: fail($sformatf("record of kind %0d: %h %h", beat1[63:62], beat1, beat0));
    endcase
  endfunction

  // stimulus sources
  function automatic int bank_of_pixel(int x, int y);
    return ((y >> 1) & 1) * 4 + ((x >> 1) & 3);
  endfunction

  function automatic emitter add_emitter(int shape, int x, int y, int half, longint start, bit [31:0] id);
    emitter source;
    source = new(half, start, id);
    case (shape)
      SHAPE_SINGLE: source.add_pixel(x, y);
      SHAPE_BLOB: begin
        source.add_pixel(x, y);
        source.add_pixel(x + 1, y);
        source.add_pixel(x + 2, y);
        source.add_pixel(x, y + 2);
      end
      default: begin
        for (int row = 0; row < 2; row++)
          for (int column = 0; column < 4; column++) begin
            source.add_pixel(x + 2 * column, y + 2 * row);
            if (column % 2 == row)
              source.add_pixel(x + 2 * column + 1, y + 2 * row + 1);
          end
      end
    endcase
    emitters.push_back(source);
    sent_ids.push_back(id);
    return source;
  endfunction

  function automatic int pool_size();
    int count;
    count = 0;
    for (int b = 0; b < 8; b++)
      count += pool[b].size();
    return count;
  endfunction

  function automatic void enqueue_due();
    int s;
    for (int m = 0; m < emitters.size(); m++) begin
      while (emitters[m].next_time() == now_us) begin
        s = emitters[m].next_slot();
        for (int p = 0; p < emitters[m].xs.size(); p++)
          pool[bank_of_pixel(emitters[m].xs[p], emitters[m].ys[p])].push_back(
            event_word(emitters[m].level(s), emitters[m].xs[p], emitters[m].ys[p], now_us));
        emitters[m].slot = s + 1;
        if (emitters[m].transitions_left > 0)
          emitters[m].transitions_left--;
      end
    end
  endfunction

  function automatic longint next_emitter_time();
    longint best;
    longint t;
    best = -1;
    for (int m = 0; m < emitters.size(); m++) begin
      t = emitters[m].next_time();
      if (t >= 0 && (best < 0 || t < best))
        best = t;
    end
    return best;
  endfunction

  function automatic bit sources_done();
    return pool_size() == 0 && next_emitter_time() < 0;
  endfunction

  function automatic bit [31:0] filler_word(int bank);
    int x;
    int y;
    x = (random_below(256) & 8'hF9) | ((bank & 3) << 1);
    y = (248 | random_below(8)) & 8'hFD | (((bank >> 2) & 1) << 1);
    return event_word(1'b0, x, y, now_us);
  endfunction

  function automatic bit produce(output bit [1:0] kind, output bit [31:0] data);
    int     bank;
    longint t;
    kind = 2'd0;
    data = '0;
    if ((now_us >> 15) != base_sent) begin
      base_sent = now_us >> 15;
      kind = 2'd1;
      data = {15'(random_word()), 17'(base_sent)};
      return 1'b1;
    end
    if (flow == FLOW_DIRECT) begin
      if (space_left > 0) begin
        space_left--;
        return 1'b0;
      end
      if (pool_size() == 0) begin
        if (probe_pending) begin
          probe_pending = 1'b0;
          probe_count++;
          if (probe_count % probe_every == 1) begin
            kind = 2'd2;
            data = {1'b1, probe_register, 24'd0};
            return 1'b1;
          end
        end
        t = next_emitter_time();
        if (t < 0)
          return 1'b0;
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        now_us = t;
        enqueue_due();
        gap_left = gap;
        probe_pending = probe_every > 0;
        if ((now_us >> 15) != base_sent)
          return produce(kind, data);
      end
      bank = -1;
      for (int k = 0; k < 8; k++)
        if (pool[k].size() > 0 && (bank < 0 || (bank == last_bank && k != last_bank)))
          bank = k;
      data = pool[bank].pop_front();
      last_bank = bank;
      space_left = spacing;
      return 1'b1;
    end
    case (flow)
      FLOW_ROTATE: bank = (last_bank + 1) % 8;
      FLOW_BURST: begin
        if (burst_left > 0) begin
          bank = last_bank;
          burst_left--;
        end else begin
          bank = (last_bank + 1 + random_below(7)) % 8;
          burst_left = 1 + random_below(4);
        end
      end
      default: bank = (last_bank + 1 + random_below(7)) % 8;
    endcase
    if (pool[bank].size() > 0)
      data = pool[bank].pop_front();
    else
      data = filler_word(bank);
    last_bank = bank;
    cycles_at_now++;
    if (pool_size() == 0 && cycles_at_now >= min_cycles_per_us) begin
      now_us++;
      cycles_at_now = 0;
      enqueue_due();
    end
    return 1'b1;
  endfunction

  function automatic void stop_sources();
    emitters.delete();
    for (int b = 0; b < 8; b++)
      pool[b].delete();
    space_left = 0;
  endfunction

  // cycle loops
  task automatic pump(int count);
    bit [1:0]  kind;
    bit [31:0] data;
    repeat (count) begin
      if (offer_kind.size() == 0 && produce(kind, data))
        offer(kind, data);
      tick();
    end
  endtask

  task automatic pump_all(int limit);
    bit [1:0]  kind;
    bit [31:0] data;
    longint    deadline;
    deadline = cycle + limit;
    while (!sources_done() || offer_kind.size() > 0 || holding) begin
      if (offer_kind.size() == 0 && produce(kind, data))
        offer(kind, data);
      tick();
      if (cycle > deadline) begin
        fail("stimulus not taken in time");
        return;
      end
    end
  endtask

  task automatic idle(int count);
    repeat (count)
      tick();
  endtask

  task automatic drain(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (offer_kind.size() > 0 || holding) begin
      tick();
      if (cycle > deadline) begin
        fail("input words not accepted in time");
        return;
      end
    end
  endtask

  // quiet the stream and wait for every expected record
  task automatic settle();
    longint deadline;
    drain(4000);
    idle(SETTLE_CYCLES);
    deadline = cycle + 4000;
    while (model.markers.size() > 0 || model.statuses.size() > 0 || second_beat) begin
      tick();
      if (cycle > deadline) begin
        fail($sformatf("%0d marker reports and %0d status records never arrived",
                       model.markers.size(), model.statuses.size()));
        if (model.markers.size() > 0)
          $display("first missing report: %h %h", model.markers[0].beat1, model.markers[0].beat0);
        markers_seen += model.markers.size();
        model.markers.delete();
        model.statuses.delete();
        return;
      end
    end
    idle(8);
  endtask

  task automatic read_register(bit [6:0] addr, output bit [23:0] value);
    int     earlier;
    longint deadline;
    earlier = status_count[addr];
    ask_register(addr);
    deadline = cycle + 4000;
    while (status_count[addr] == earlier) begin
      tick();
      if (cycle > deadline) begin
        fail($sformatf("no answer to a read of register %h", addr));
        value = '0;
        return;
      end
    end
    value = status_value[addr];
  endtask

  // one late event retires every engine
  task automatic retire_all();
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    settle();
  endtask

  task automatic check_counters();
    settle();
    for (int addr = 'h20; addr <= 'h25; addr++)
      ask_register(7'(addr));
    settle();
  endtask

  task automatic wait_ready(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (blocked) begin
      tick();
      if (cycle > deadline) begin
        fail("evt_ready never rose after reset");
        return;
      end
    end
  endtask

  function automatic void forget_records();
    second_beat = 1'b0;
    previous_stall = 1'b0;
    markers_seen = 0;
  endfunction

  // test control port, on its own clock
  bit [7:0] tdo_seen;
  bit       tck_busy = 1'b0;

  task automatic test_shift(bit [7:0] value);
    tck_busy = 1'b1;
    test_tms = 1'b1;
    test_tdi = value[0];
    #(TCK_HALF_NS) test_tck = 1'b1;
    #(TCK_HALF_NS) test_tck = 1'b0;
    for (int k = 0; k < 8; k++) begin
      test_tdi = value[k];
      #(TCK_HALF_NS - 1);
      tdo_seen[k] = test_tdo;
      #1 test_tck = 1'b1;
      #(TCK_HALF_NS) test_tck = 1'b0;
    end
    test_tms = 1'b0;
    #(TCK_HALF_NS) test_tck = 1'b1;
    #(TCK_HALF_NS) test_tck = 1'b0;
    tck_busy = 1'b0;
  endtask

  // A shift that test_trst_n cuts after its load and two shift edges, with
  // test_tms held high through the reset. The next rising edge must load the
  // cleared control register, so tdo_seen reads 00; test_tdi is 1 at that
  // edge and 0 after it, so an edge that shifted instead of loading would
  // bring the 1 out as bit 7. The shift then writes 00.
  task automatic test_shift_cut_by_trst();
    tck_busy = 1'b1;
    test_tms = 1'b1;
    test_tdi = 1'b1;
    repeat (3) begin
      #(TCK_HALF_NS) test_tck = 1'b1;
      #(TCK_HALF_NS) test_tck = 1'b0;
    end
    #(TCK_HALF_NS / 2) test_trst_n = 1'b0;
    #(TCK_HALF_NS) test_trst_n = 1'b1;
    #(TCK_HALF_NS / 2) test_tck = 1'b1;
    #(TCK_HALF_NS) test_tck = 1'b0;
    for (int k = 0; k < 8; k++) begin
      test_tdi = 1'b0;
      #(TCK_HALF_NS - 1);
      tdo_seen[k] = test_tdo;
      #1 test_tck = 1'b1;
      #(TCK_HALF_NS) test_tck = 1'b0;
    end
    test_tms = 1'b0;
    #(TCK_HALF_NS) test_tck = 1'b1;
    #(TCK_HALF_NS) test_tck = 1'b0;
    tck_busy = 1'b0;
  endtask

  // shift in the background while the core runs
  task automatic shift_during_traffic(bit [7:0] value);
    fork
      test_shift(value);
    join_none
    #1;
    while (tck_busy)
      pump(1);
  endtask

  task automatic shift_while_idle(bit [7:0] value);
    fork
      test_shift(value);
    join_none
    #1;
    while (tck_busy)
      tick();
  endtask

  // power-on reset and the first read
  longint clear_end_cycle = 0;

  task automatic power_on();
    bit [23:0] engines;
    // Both resets fall after time 0, so that every flop sees the edge of its
    // asynchronous reset whatever its power-up state.
    #1;
    rst_n = 1'b0;
    test_trst_n = 1'b0;
    repeat (4)
      tick();
    test_trst_n = 1'b1;
    repeat (4)
      tick();
    judging = 1'b1;
    blocked = 1'b1;
    tick();
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_ready(CLEAR_CYCLES + 64);
    clear_end_cycle = cycle;
    read_register(7'h26, engines);
    if (engines < 16 || engines > 48)
      fail($sformatf("N_ENGINES reads %0d", engines));
    model.n_engines = engines;
    $display("N_ENGINES %0d", engines);
  endtask

  function automatic void narrow_windows();
    for (int k = 0; k < 16; k++)
      write_register(7'(k), {12'(16 + k), 12'(16 + k)});
  endfunction

  function automatic bit [31:0] new_id();
    return random_word();
  endfunction

  // Five edges of one pixel at the target's rate. The last repeats the
  // polarity of the target's edge in the sync byte, one microsecond before
  // the next edge of a long interval, so it must change no slicer state.
  function automatic void add_stray(emitter target, int x, int y);
    emitter source;
    int     edge_slot;
    edge_slot = -1;
    for (int b = 8; b + 1 < target.bits.size() && edge_slot < 0; b++)
      if (target.bits[b] && !target.bits[b + 1])
        edge_slot = 2 * b + 1;
    source = new(target.half, target.start + longint'(edge_slot - 3) * target.half - 1, 0);
    source.add_pixel(x, y);
    source.transitions_left = 5;
    repeat (3)
      source.add_bit(1'b1);
    emitters.push_back(source);
  endfunction

  function automatic emitter add_marker(int shape, int x, int y, int half, int frames);
    emitter    source;
    bit [31:0] id;
    longint    start;
    // The ID is drawn before the start, each in its own statement, because
    // simulators differ in the order in which they evaluate a call's arguments.
    id = new_id();
    start = now_us + 1 + random_below(half);
    source = add_emitter(shape, x, y, half, start, id);
    source.add_preamble();
    source.add_frames(frames);
    return source;
  endfunction

  function automatic string model_summary();
    return $sformatf("%0d events, %0d classified, %0d spawns, %0d joins, %0d merges, %0d retires, %0d dropped in flight, %0d dropped by their own retire, %0d bits, %0d frames",
                     model.events, model.classified, model.spawns, model.joins, model.merges, model.retires,
                     model.stale_drops, model.self_retired_drops, model.bits, model.frames);
  endfunction

  function automatic void expect_model(string what, int seen, int low, int high);
    if (seen < low || seen > high)
      fail($sformatf("stimulus: %s is %0d, expected %0d to %0d (model: %s)", what, seen, low, high, model_summary()));
  endfunction

  // run 1: sustained workload
  task automatic run_workload();
    emitter    source;
    int        rewrite;
    int        engines;
    int        tracking;
    bit [23:0] value;
    engines = model.n_engines;
    narrow_windows();
    drain(1000);
    now_us = (5 << 15) + 20000;
    for (int m = 0; m < engines; m++)
      void'(add_marker(SHAPE_BLOB, 8 + 30 * (m % 8), 8 + 38 * (m / 8), 16 + m % 16, 2));
    flow = FLOW_RANDOM;
    min_cycles_per_us = 1;
    foreach (delivered[e])
      delivered[e] = 1'b0;
    while (window_end < 0) begin
      pump(1);
      if (window_start < 0 && model.engines_in_use() == engines) begin
        window_start = cycle;
        window_events = 0;
      end
      if (window_start >= 0) begin
        if (model.engines_in_use() < least_in_use)
          least_in_use = model.engines_in_use();
        tracking = 0;
        foreach (delivered[e])
          tracking += delivered[e];
        if (tracking == engines || cycle - window_start > 120000)
          window_end = cycle;
      end
      if (window_start < 0 && cycle > 40000) begin
        fail($sformatf("only %0d of %0d engines ever in use", model.engines_in_use(), engines));
        window_start = cycle;
      end
    end
    stop_sources();
    tracking = 0;
    foreach (delivered[e])
      tracking += delivered[e];
    $display("FIGURE event_rate_pct %0.2f", 100.0 * window_events / (window_end - window_start));
    $display("FIGURE engines_tracking %0d", tracking);
    $display("FIGURE cycles %0d", window_end - window_start);
    $display("FIGURE window_from_ns %0.1f", window_start * period_ns);
    $display("FIGURE window_to_ns %0.1f", window_end * period_ns);
    $display("FIGURE clear_from_ns %0.1f", release_cycle * period_ns);
    $display("FIGURE clear_to_ns %0.1f", clear_end_cycle * period_ns);
    rewrite = -1;
    foreach (model.holds[k])
      if (rewrite < 0 && model.holds[k].kind == 1)
        rewrite = k;
    if (rewrite < 0) begin
      fail("no sweep hold after the jump to the workload's start time");
    end else begin
      $display("FIGURE rewrite_from_ns %0.1f", model.holds[rewrite].from * period_ns);
      $display("FIGURE rewrite_to_ns %0.1f", model.holds[rewrite].to * period_ns);
    end
    if (100.0 * window_events / (window_end - window_start) < 99.5)
      fail("event rate under 99.5% in the workload window");
    if (tracking != engines)
      fail($sformatf("%0d of %0d engines delivered a correct report in the window", tracking, engines));
    if (least_in_use != engines)
      fail($sformatf("stimulus: only %0d engines in use during the window", least_in_use));
    check_counters();
    read_register(7'h25, value);
  endtask

  // run 2: banks
  task automatic run_banks();
    emitter source;
    int     x;
    int     y;
    int     half;
    int     frames;
    int     spawns;
    int     classified;
    int     transitions;
    longint start;
    narrow_windows();
    now_us = 3000;
    for (int m = 0; m < 6; m++)
      void'(add_marker(SHAPE_BLOB, 20 + 36 * m, 30 + 24 * (m % 3), 16 + 3 * m, 2));
    flow = FLOW_ROTATE;
    while (model.frames < 6 && cycle < 100000)
      pump(1);
    expect_model("frames in rotation", model.frames, 6, 12);
    ask_register(7'h25);
    flow = FLOW_BURST;
    pump_all(100000);
    settle();
    ask_register(7'h25);

    // two events to one cell back to back
    flow = FLOW_DIRECT;
    now_us += 50;
    half = 20;
    for (int c = 0; c < 4; c++) begin
      x = 100 + 40 * c;
      y = 200;
      for (int k = 0; k < 10; k += 2) begin
        offer_event(1'b1, x, y);
        if (c % 2 == 1)
          offer_event(1'b1, x + 1, y + 1);
        now_us += half;
        offer_event(1'b0, x, y);
        now_us += half;
      end
      drain(200);
    end
    settle();
    ask_register(7'h25);
    expect_model("spawns from cell pairs", model.spawns, 10, 40);

    // cells one address bit apart
    // Each bank holds a marker and eleven slow flickering cells, each one word
    // or lane bit away from the marker's cell. An address fault merges two
    // entries, and the marker then loses its frame.
    retire_all();
    frames = model.frames;
    spawns = model.spawns;
    now_us = (((now_us >> 15) + 1) << 15) + 5000;
    for (int b = 0; b < 8; b++) begin
      x = 40 + 50 * (b & 3);
      y = b < 4 ? 104 : 170;
      source = add_emitter(SHAPE_SINGLE, x, y, 16 + 2 * b, now_us + 1 + b, new_id());
      source.add_preamble();
      source.add_frames(1);
      for (int k = 0; k < 11; k++) begin
        // The start is drawn in a statement of its own, because Verilator
        // 5.046 reads a function called in the arguments of new as zero.
        start = now_us + random_below(80);
        source = new(80 + 8 * k, start, 0);
        if (k < 5)
          source.add_pixel(x ^ (8 << k), y);
        else
          source.add_pixel(x, y ^ (4 << (k - 5)));
        repeat (20)
          source.add_bit(random_below(2) == 1);
        emitters.push_back(source);
      end
    end
    pump_all(100000);
    settle();
    expect_model("spawns beside the flickering cells", model.spawns - spawns, 8, 8);
    expect_model("frames beside the flickering cells", model.frames - frames, 8, 8);

    // stability counts past 7
    // With 12 needed for classification, a lamp in every bank toggles 12
    // times, so its entry reaches stability 10 and no engine may start. A
    // count that skipped from 7 to 15 would classify its last three edges.
    retire_all();
    classified = model.classified;
    transitions = model.transitions;
    write_register(7'h12, 24'd12);
    drain(1000);
    now_us += 1000;
    for (int b = 0; b < 8; b++) begin
      source = add_lamp(32 * b + 2 * (b & 3), 200 + 2 * (b >> 2), 20, now_us + 50 + 3 * b, 12, 1'b0);
      repeat (4)
        source.add_bit(1'b1);
    end
    pump_all(100000);
    settle();
    expect_model("transitions of the lamps", model.transitions - transitions, 96, 96);
    expect_model("classified at stability 10", model.classified - classified, 0, 0);
    ask_register(7'h25);
    write_register(7'h12, 24'd3);
    check_counters();
  endtask

  // run 3: one marker at full rate, then every engine in a crowd
  task automatic run_marker();
    emitter marker;
    emitter neighbour;
    int     x;
    int     y;
    int     pairs;
    int     frames;
    int     spawns;
    narrow_windows();
    now_us = 7000;
    void'(add_marker(SHAPE_TILE, 64, 64, 20, 3));
    flow = FLOW_DIRECT;
    spacing = 0;
    pump_all(100000);
    settle();
    expect_model("decoded frames", model.frames, 3, 3);
    expect_model("updates", model.updates, 500, 10000);
    ask_register(7'h25);

    // pairs of markers of two classes, one pixel apart
    // The single-pixel neighbour lies nearer than its blob to one of the blob's
    // pixels, but only the blob's engine may take that event. The pairs start
    // 200 us apart, so each takes two engines in turn. Every cell has its first
    // edge 5000 us or more into a time-base period, so the interval from its
    // cleared entry is out of range and no cell starts with a false period.
    // Two idle cycles after each word keep the bit queue from overflowing.
    retire_all();
    frames = model.frames;
    spawns = model.spawns;
    pairs = model.n_engines / 2;
    now_us = (((now_us >> 15) + 1) << 15) + 5000;
    for (int k = 0; k < pairs; k++) begin
      x = 12 + 30 * (k % 8);
      y = 24 + 80 * (k / 8);
      marker = add_emitter(SHAPE_BLOB, x, y, 16 + k % 8, now_us + 200 * k, new_id());
      marker.add_preamble();
      marker.add_frames(1);
      add_stray(marker, x + 1, y + 7);
      neighbour = add_emitter(SHAPE_SINGLE, x + 2, y - 1, 24 + k % 8, now_us + 200 * k + 100, new_id());
      neighbour.add_preamble();
      neighbour.add_frames(1);
      add_stray(neighbour, x + 6, y - 5);
    end
    spacing = 2;
    pump_all(200000);
    settle();
    expect_model("spawns in the crowd", model.spawns - spawns, 2 * pairs, 2 * pairs);
    expect_model("frames in the crowd", model.frames - frames, 2 * pairs, 2 * pairs);
    expect_model("engines in use in the crowd", model.engines_in_use(), 2 * pairs, 2 * pairs);
    ask_register(7'h25);
    check_counters();
  endtask

  // run 4: spawn with one engine left, and a merge with events in flight
  task automatic run_spawn();
    emitter source;
    int     engines;
    int     drops;
    longint    oldest_last;
    longint    fifth;
    int        frames;
    int        joins;
    int        spawns;
    bit [31:0] id;
    engines = model.n_engines;
    narrow_windows();
    write_register(7'h13, 24'h7FFF);
    now_us = 9000;
    oldest_last = now_us + 10 + 5 * 24;
    for (int m = 0; m < engines - 1; m++) begin
      source = add_emitter(SHAPE_SINGLE, 16 + 28 * (m % 8), 16 + 36 * (m / 8), 24, now_us + (m == 0 ? 10 : 12), new_id());
      source.transitions_left = 5;
      repeat (3)
        source.add_bit(1'b1);
    end
    flow = FLOW_DIRECT;
    pump_all(20000);
    settle();
    expect_model("engines in use", model.engines_in_use(), engines - 1, engines - 1);
    ask_register(7'h25);

    // a new marker, its first events back to back
    void'(add_marker(SHAPE_BLOB, 230, 224, 24, 1));
    pump_all(40000);
    settle();
    expect_model("engines in use", model.engines_in_use(), engines, engines);
    expect_model("joins", model.joins, 2, 1000);
    expect_model("spawn drops", model.spawn_drops, 0, 0);
    expect_model("decoded frames", model.frames, 1, 1);
    ask_register(7'h25);
    ask_register(7'h23);
    settle();

    // the oldest engine retires just before a new marker wants it
    drops = model.spawn_drops;
    fifth = now_us + 300;
    write_register(7'h13, 24'(fifth - oldest_last - 1));
    id = new_id();
    source = new(24, fifth - 5 * 24, id);
    source.add_pixel(230, 150);
    source.add_pixel(232, 150);
    source.add_pixel(230, 152);
    source.add_pixel(232, 152);
    source.transitions_left = 6;
    repeat (3)
      source.add_bit(1'b1);
    emitters.push_back(source);
    pump_all(20000);
    settle();
    expect_model("spawn drops while the engine frees", model.spawn_drops - drops, 3, 3);
    ask_register(7'h23);
    ask_register(7'h25);
    settle();

    // everything retires
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    settle();
    expect_model("engines in use", model.engines_in_use(), 0, 0);
    ask_register(7'h25);

    // an event as near to two spawns of the cycles before it
    frames = model.frames;
    joins = model.joins;
    now_us += 100;
    id = new_id();
    source = new(20, now_us + 1, id);
    source.add_pixel(104, 180);
    source.add_pixel(124, 180);
    source.add_pixel(114, 182);
    source.add_pixel(100, 186);
    source.add_preamble();
    source.add_frames(1);
    emitters.push_back(source);
    pump_all(20000);
    settle();
    expect_model("joins of the pair", model.joins - joins, 1, 1);
    expect_model("frames of the pair", model.frames - frames, 2, 2);
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    write_register(7'h10, 24'd5);
    settle();

    // the same with a small match radius: four spawns in four cycles
    frames = model.frames;
    spawns = model.spawns;
    gap = 16;
    now_us += 100;
    id = new_id();
    source = new(20, now_us + 1, id);
    source.add_pixel(104, 180);
    source.add_pixel(124, 180);
    source.add_pixel(114, 182);
    source.add_pixel(100, 186);
    source.add_preamble();
    source.add_frames(1);
    emitters.push_back(source);
    pump_all(20000);
    settle();
    gap = 0;
    expect_model("spawns of the four", model.spawns - spawns, 4, 4);
    expect_model("frames of the four", model.frames - frames, 4, 4);
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    settle();

    // two anchors, then movers that drag the first into the second
    now_us += 100;
    source = add_emitter(SHAPE_SINGLE, 100, 100, 24, now_us + 1, new_id());
    source.transitions_left = 5;
    repeat (3)
      source.add_bit(1'b1);
    source = add_emitter(SHAPE_SINGLE, 108, 100, 24, now_us + 2, new_id());
    source.transitions_left = 5;
    repeat (3)
      source.add_bit(1'b1);
    pump_all(20000);
    settle();
    expect_model("anchors", model.engines_in_use(), 2, 2);
    id = new_id();
    source = new(24, now_us + 5, id);
    source.add_pixel(103, 99);
    source.add_pixel(104, 99);
    source.add_pixel(103, 100);
    source.add_pixel(104, 100);
    source.add_preamble();
    source.add_frames(2);
    emitters.push_back(source);
    sent_ids.push_back(source.id);
    probe_every = 2;
    probe_count = 0;
    pump_all(40000);
    probe_every = 0;
    settle();
    expect_model("merges", model.merges, 1, 1000);
    expect_model("events dropped in flight", model.stale_drops, 2, 1000);
    ask_register(7'h25);
    check_counters();
  endtask

  // run 5: configuration in mid-traffic and every kind of drop
  task automatic run_config();
    emitter    source;
    int        engines;
    int        burst;
    int        bits_before;
    int        drops_before;
    int        count;
    int        frames_before;
    bit [23:0] value;
    bit [6:0]  reads [$];
    int        step_count;
    engines = model.n_engines;
    narrow_windows();
    now_us = 11000;
    void'(add_marker(SHAPE_BLOB, 40, 40, 20, 2));
    void'(add_marker(SHAPE_BLOB, 120, 40, 25, 2));
    flow = FLOW_DIRECT;
    spacing = 1;
    for (int addr = 0; addr < 'h14; addr++)
      reads.push_back(7'(addr));
    for (int addr = 'h20; addr <= 'h27; addr++)
      reads.push_back(7'(addr));
    reads.push_back(7'h14);
    reads.push_back(7'h40);
    reads.push_back(7'h7F);
    step_count = 0;
    while (!sources_done()) begin
      pump(120);
      case (step_count % 12)
        0: write_register(7'h10, 24'd20);
        1: write_register(7'h11, 24'd3);
        2: write_register(7'h12, 24'hABCDE3);
        3: write_register(7'h13, 24'hFF9000);
        4: write_register(7'h0F, {12'd200, 12'd100});
        5: write_register(7'h25, 24'd5);
        6: write_register(7'h26, 24'd7);
        7: write_register(7'h30, 24'd1);
        8: offer(2'd3, random_word());
        9: write_register(7'h10, 24'd16);
        10: write_register(7'h12, 24'd3);
        default: write_register(7'h11, 24'd4);
      endcase
      if (reads.size() > 0)
        ask_register(reads.pop_front());
      step_count++;
    end
    while (reads.size() > 0)
      ask_register(reads.pop_front());
    offer(2'd3, random_word());
    offer(2'd3, random_word());
    settle();
    expect_model("decoded frames", model.frames, 4, 4);
    expect_model("type drops", model.type_drops, 3, 100);

    // every bit of every emitter window, both ways, read back
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int k = 0; k < 16; k++)
        write_register(7'(k), {12'hA5A ^ 12'(k), 12'h5A5 ^ 12'(k)} ^ {24{pattern[0]}});
      for (int k = 0; k < 16; k++)
        ask_register(7'(k));
      settle();
    end
    narrow_windows();

    // more emitters than engines
    write_register(7'h13, 24'h7FFF);
    now_us += 100;
    for (int m = 0; m < engines + 3; m++) begin
      source = add_emitter(SHAPE_SINGLE, 16 + 26 * (m % 9), 16 + 36 * (m / 9), 24, now_us + 10, new_id());
      source.transitions_left = 6;
      repeat (3)
        source.add_bit(1'b1);
    end
    spacing = 0;
    pump_all(20000);
    settle();
    expect_model("spawn drops", model.spawn_drops, 3, 1000);
    ask_register(7'h23);
    ask_register(7'h25);
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    settle();
    ask_register(7'h25);

    // a bit on every cycle from many locked engines
    burst = engines < 32 ? engines : 32;
    now_us += 100;
    for (int m = 0; m < burst; m++) begin
      source = add_emitter(SHAPE_SINGLE, 16 + 28 * (m % 8), 16 + 36 * (m / 8), 20, now_us + 10, new_id());
      repeat (4)
        source.add_bit(1'b1);
      repeat (8) begin
        source.add_bit(1'b0);
        source.add_bit(1'b1);
      end
    end
    bits_before = model.bits;
    drops_before = model.bits_dropped;
    pump_all(20000);
    settle();
    burst = model.bits - bits_before;
    expect_model("bits in the burst", burst, 8 * engines, 100000);
    expect_model("bits dropped in the burst", model.bits_dropped - drops_before, 1, burst);
    read_register(7'h20, value);
    $display("bit_drops %0d after a burst of %0d bits", value, burst);
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    settle();

    // report queue full, a read waits, a second read is dropped
    ready_mode = READY_LOW;
    model.stall_begin();
    now_us += 100;
    count = engines < 20 ? engines : 20;
    frames_before = model.frames;
    for (int m = 0; m < count; m++)
      void'(add_marker(SHAPE_SINGLE, 16 + 28 * (m % 8), 16 + 36 * (m / 8), 16 + m % 16, (80 + count - 1) / count));
    spacing = 3;
    pump_all(100000);
    idle(400);
    expect_model("reports made while full", model.frames - frames_before, 70, 100);
    ask_register(7'h21);
    drain(100);
    idle(SETTLE_CYCLES);
    ask_register(7'h24);
    drain(100);
    idle(SETTLE_CYCLES);
    if (records_seen != statuses_seen + markers_seen)
      fail("record count");
    ready_mode = READY_HIGH;
    model.stall_end();
    settle();
    read_register(7'h24, value);
    read_register(7'h21, value);
    report_after_drops(1);
    check_counters();
  endtask

  // One marker of two frames after the queue has dropped reports. With the
  // flag set, its first report carries it and clears it, so the second has
  // none.
  task automatic report_after_drops(int lost_expected);
    int lost_before;
    int kept_before;
    lost_before = lost_seen;
    kept_before = kept_seen;
    now_us += 100;
    void'(add_marker(SHAPE_BLOB, 236, 236, 20, 2));
    flow = FLOW_DIRECT;
    spacing = 1;
    pump_all(100000);
    settle();
    if (lost_seen - lost_before != lost_expected || kept_seen - kept_before != 2 - lost_expected)
      fail($sformatf("%0d reports with the lost flag and %0d without after the drops, expected %0d and %0d",
                     lost_seen - lost_before, kept_seen - kept_before, lost_expected, 2 - lost_expected));
  endtask

  // a run that fills the report queue must see both values of the flag
  function automatic void expect_lost_flags();
    $display("%0d marker reports with the lost flag, %0d without", lost_seen, kept_seen);
    if (lost_seen == 0 || kept_seen == 0)
      fail($sformatf("%0d marker reports with the lost flag and %0d without, expected some of each",
                     lost_seen, kept_seen));
  endfunction

  // run 6: host backpressure
  task automatic run_backpressure();
    bit [23:0] value;
    int        earlier;
    int        made;
    narrow_windows();
    now_us = 13000;
    for (int m = 0; m < 6; m++)
      void'(add_marker(SHAPE_BLOB, 20 + 36 * m, 100, 16 + 2 * m, 2));
    flow = FLOW_DIRECT;
    spacing = 1;
    ready_mode = READY_RANDOM;
    pump_all(100000);
    settle();
    ready_mode = READY_HIGH;
    settle();

    earlier = markers_seen;
    fill_report_queue(made);
    if (markers_seen != earlier)
      fail("report sent while rpt_ready was low");
    ready_mode = READY_HIGH;
    model.stall_end();
    settle();
    if (markers_seen - earlier != QUEUE_RECORDS)
      fail($sformatf("%0d records after the release, expected %0d", markers_seen - earlier, QUEUE_RECORDS));
    read_register(7'h21, value);
    if (value != made - QUEUE_RECORDS)
      fail($sformatf("report_drops %0d, expected %0d", value, made - QUEUE_RECORDS));
    report_after_drops(1);
    check_counters();

    // a reset with the flag set clears it
    fill_report_queue(made);
    if (!model.lost)
      fail("stimulus: no marker report dropped before the reset");
    core_reset(6);
    ready_mode = READY_HIGH;
    wait_ready(CLEAR_CYCLES + 64);
    narrow_windows();
    base_sent = -1;
    report_after_drops(0);
    check_counters();
  endtask

  // With rpt_ready low, 70 to 100 marker reports, so that the queue fills
  // and drops the rest
  task automatic fill_report_queue(output int made);
    int frames_before;
    int count;
    ready_mode = READY_LOW;
    model.stall_begin();
    frames_before = model.frames;
    count = model.n_engines < 20 ? model.n_engines : 20;
    now_us += 9000;
    for (int m = 0; m < count; m++)
      void'(add_marker(SHAPE_SINGLE, 16 + 28 * (m % 8), 150 + 30 * (m / 8), 16 + m % 16, (80 + count - 1) / count));
    spacing = 3;
    pump_all(100000);
    idle(400);
    made = model.frames - frames_before;
    expect_model("reports made while full", made, 70, 100);
  endtask

  // the first 30 bits of a frame, then dark
  function automatic emitter partial_marker(int x, int y, int half, bit [31:0] id, int first, int count);
    emitter    source;
    bit [47:0] frame;
    frame = frame_bits(id);
    source = new(half, now_us + 1, id);
    source.add_pixel(x, y);
    source.add_pixel(x + 1, y);
    source.add_pixel(x + 2, y);
    source.add_pixel(x, y + 2);
    repeat (5)
      source.add_bit(!frame[47 - first]);
    for (int k = first; k < first + count; k++)
      source.add_bit(frame[47 - k]);
    emitters.push_back(source);
    return source;
  endfunction

  // assert rst_n at a falling edge of clk, or later while clk is low, with a
  // word still offered
  task automatic core_reset(int hold, real delay_ns = 0.0);
    @(negedge clk);
    cycle++;
    if (delay_ns > 0.0)
      #(delay_ns);
    rst_n = 1'b0;
    blocked = 1'b1;
    release_cycle = -1;
    $display("cycle %0d: rst_n asserted with %0d records outstanding", cycle, model.markers.size());
    model.reset();
    if (shadow != null)
      shadow.reset();
    forget_records();
    stop_sources();
    offer_kind.delete();
    offer_data.delete();
    holding = 1'b0;
    #1;
    step();
    idle(hold);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_accept_cycle = -1;
  endtask

  // run 7: core reset in mid-traffic
  task automatic run_rst();
    emitter    source;
    bit [31:0] first_id;
    longint    deadline;
    int        frames_before;
    shadow = new(model.n_engines);
    shadow.history_survives_reset = 1'b1;
    narrow_windows();
    now_us = 15000;
    first_id = new_id();
    void'(partial_marker(40, 40, 20, first_id, 0, 30));
    void'(add_marker(SHAPE_BLOB, 150, 100, 22, 3));
    offer(2'd3, random_word());
    write_register(7'h10, 24'd20);
    flow = FLOW_DIRECT;
    spacing = 1;
    deadline = cycle + 60000;
    while ((markers_seen < 1 || model.markers.size() == 0) && cycle < deadline)
      pump(1);
    pump(7);
    expect_model("bits of the partial frame", model.history_count[0], 30, 30);
    if (offer_kind.size() == 0)
      offer_event(1'b0, 3, 250);

    // reset with a word offered and records in flight
    core_reset(6);
    write_register(7'h13, 24'd1234);
    ask_register(7'h13);
    ask_register(7'h10);
    ask_register(7'h22);
    ask_register(7'h25);
    wait_ready(CLEAR_CYCLES + 64);
    if (first_accept_cycle != ready_cycle)
      fail($sformatf("word offered through the reset accepted in cycle %0d, evt_ready rose in %0d",
                     first_accept_cycle, ready_cycle));
    settle();
    if (status_value[7'h13] != 1234)
      fail("first word after the reset lost");

    // the rest of the old frame on the same engine and generation
    narrow_windows();
    forbidden_id = first_id;
    forbid = 1'b1;
    base_sent = -1;
    frames_before = model.frames;
    source = partial_marker(60, 120, 20, first_id, 30, 18);
    source.id = new_id();
    source.add_frames(2);
    pump_all(60000);
    settle();
    expect_model("frames after the reset", model.frames - frames_before, 2, 2);
    if (model.decoded(first_id))
      fail("model decoded the frame cut by the reset");
    if (!shadow.decoded(first_id))
      fail("stimulus: with the history kept the old frame would not complete");
    check_counters();
  endtask

  // shift in test mode, clk at the tester's rate
  // Phase g must rise on the (g + 1)th clk edge after scan_en rose and on every
  // fourth edge after that, and fall two edges after each rise.
  // With report_stalled, a two-beat record waits at the report port, and
  // rpt_ready rises for the shift. Shift clocks every register on its group's
  // phase, so the port's registers must change within the shift. At RTL, which
  // has no chain, the report queue is in group 2 and sends its two beats on the
  // first two rises of scan_phase[2]. In the final netlist the same registers
  // take chain data instead, on the phases of the groups that the scan stage
  // gave them, so the bench asks only for a change.
  task automatic shift_phases(int edges, bit report_stalled = 1'b0);
    bit [3:0]   expected;
    logic [3:0] seen;
    int         moves;
    logic [65:0] port_seen;
    clock_stop = 1'b1;
    #(4 * half_ns);
    half_ns = SHIFT_HALF_NS;
    scan_en = 1'b1;
    #(2 * SHIFT_HALF_NS);
    if (scan_phase !== 4'h0)
      fail($sformatf("scan_phase %h before the first shift edge", scan_phase));
    moves = 0;
    if (report_stalled) begin
      if (rpt_valid !== 1'b1 || rpt_last !== 1'b0)
        fail($sformatf("no record waiting at the report port before the shift: rpt_valid %b, rpt_last %b",
                       rpt_valid, rpt_last));
      port_seen = {rpt_valid, rpt_last, rpt_data};
      rpt_ready = 1'b1;
    end
    clock_stop = 1'b0;
    for (int n = 1; n <= edges; n++) begin
      for (int g = 0; g < 4; g++)
        expected[g] = n >= g + 1 && (n - 1 - g) % 4 < 2;
      @(posedge clk);
      #1;
      seen = scan_phase;
      if (seen !== expected)
        fail($sformatf("scan_phase %b after shift edge %0d, expected %b", seen, n, expected));
      if (report_stalled && {rpt_valid, rpt_last, rpt_data} !== port_seen) begin
        moves++;
        port_seen = {rpt_valid, rpt_last, rpt_data};
      end
      @(negedge clk);
      #1;
      if (scan_phase !== seen)
        fail($sformatf("scan_phase %b changed to %b at the falling clk edge after shift edge %0d", seen, scan_phase, n));
      shift_edges++;
    end
    if (report_stalled && moves == 0)
      fail($sformatf("report port unchanged through %0d shift edges: its registers took no shift clock", edges));
    clock_stop = 1'b1;
    #(4 * SHIFT_HALF_NS);
    scan_en = 1'b0;
    #(2 * SHIFT_HALF_NS);
    if (scan_phase !== 4'h0)
      fail($sformatf("scan_phase %h after scan_en fell", scan_phase));
    half_ns = period_ns / 2.0;
    clock_stop = 1'b0;
    tick();
  endtask

  // leave test mode by a test_trst_n pulse that starts just after a falling
  // clk edge, and return the cycles from the pulse to evt_ready
  task automatic leave_test_mode(real width_ns, output longint delay);
    fork
      begin
        #(period_ns * 0.1);
        test_trst_n = 1'b0;
        #(width_ns);
        test_trst_n = 1'b1;
      end
    join_none
    tick();
    in_test_mode = 1'b0;
    release_cycle = cycle;
    first_accept_cycle = -1;
    wait_ready(CLEAR_CYCLES + 64);
    delay = ready_cycle - release_cycle;
    if (first_accept_cycle != ready_cycle)
      fail("word offered through the map clear not accepted when evt_ready rose");
  endtask

  task automatic enter_test_mode();
    shift_while_idle(8'h01);
    $display("cycle %0d: test_mode written 1", cycle);
    in_test_mode = 1'b1;
    idle(8);
    model.reset();
    forget_records();
    blocked = 1'b1;
    release_cycle = -1;
  endtask

  // run 8: test reset and test mode
  task automatic run_trst();
    int     frames_before;
    longint long_delay;
    longint short_delay;
    narrow_windows();
    now_us = 17000;
    void'(add_marker(SHAPE_BLOB, 90, 90, 21, 3));
    flow = FLOW_DIRECT;
    spacing = 1;
    pump(3000);

    // test reset alone with test mode off
    fork
      begin
        #(period_ns * 3.3);
        test_trst_n = 1'b0;
        #(TCK_HALF_NS * 5);
        test_trst_n = 1'b1;
      end
    join_none
    pump(40);
    shift_during_traffic(8'hFE);
    shift_during_traffic(8'hFE);
    if (tdo_seen != 8'hFE)
      fail($sformatf("test register read back %h, expected fe", tdo_seen));

    // a test reset in the middle of a shift, with test_tms high through it:
    // the next edge loads the cleared register instead of shifting
    fork
      test_shift_cut_by_trst();
    join_none
    #1;
    while (tck_busy)
      pump(1);
    if (tdo_seen != 8'h00)
      fail($sformatf("test register read %h after a test reset in mid-shift, expected 00", tdo_seen));
    shift_during_traffic(8'h00);
    if (tdo_seen != 8'h00)
      fail($sformatf("test register read back %h after the shift cut by a test reset, expected 00", tdo_seen));
    pump(2000);
    shift_during_traffic(8'h00);
    pump_all(100000);
    settle();
    expect_model("decoded frames", model.frames, 3, 3);

    // a status record left waiting at the report port for the first shift
    ready_mode = READY_LOW;
    ask_register(7'h26);
    drain(100);
    idle(SETTLE_CYCLES);
    if (rpt_valid !== 1'b1)
      fail("no record waiting at the report port with rpt_ready low");

    // enter test mode through the register, then shift twice
    enter_test_mode();
    write_register(7'h13, 24'd4321);
    ask_register(7'h13);
    idle(100);
    shift_while_idle(8'h03);
    if (tdo_seen != 8'h01)
      fail($sformatf("test register read back %h in test mode, expected 01", tdo_seen));
    idle(20);
    shift_phases(22, 1'b1);
    ready_mode = READY_HIGH;
    idle(5);
    shift_phases(9);
    idle(20);

    // leave it by a long test reset, which spans several clk edges
    ready_delay_high = CLEAR_CYCLES + 10;
    leave_test_mode(TCK_HALF_NS * 2, long_delay);
    settle();
    if (status_value[7'h13] != 4321)
      fail("first word after test mode lost");

    // The same from a pulse between two rising clk edges. Both flops of the
    // test_mode synchronizer must clear at once, or a stale 1 delays the core
    // reset by a cycle.
    enter_test_mode();
    write_register(7'h13, 24'd1234);
    ask_register(7'h13);
    idle(50);
    leave_test_mode(period_ns * 0.3, short_delay);
    $display("evt_ready rose %0d cycles after a long test reset and %0d after a short one", long_delay, short_delay);
    if (short_delay != long_delay)
      fail($sformatf("evt_ready rose %0d cycles after a short test reset, %0d after a long one",
                     short_delay, long_delay));
    settle();
    if (status_value[7'h13] != 1234)
      fail("first word after the short test reset lost");

    narrow_windows();
    base_sent = -1;
    frames_before = model.frames;
    void'(add_marker(SHAPE_BLOB, 90, 90, 21, 2));
    pump_all(100000);
    settle();
    expect_model("decoded frames", model.frames - frames_before, 2, 2);
    if (shift_edges != 31)
      fail($sformatf("%0d shift edges checked, expected 31", shift_edges));
    check_counters();
  endtask

  // engine retired in mid-frame and reused, the first part of run 9
  task automatic run_reuse();
    emitter    source;
    bit [31:0] first_id;
    longint    boundary;
    shadow = new(model.n_engines);
    shadow.gen_check = 1'b0;
    narrow_windows();
    now_us = 19000;
    first_id = new_id();
    source = partial_marker(60, 60, 20, first_id, 0, 30);
    flow = FLOW_DIRECT;
    spacing = 1;
    pump_all(40000);
    settle();
    expect_model("engine of the partial frame", model.history_count[0], 30, 30);
    expect_model("engines in use", model.engines_in_use(), 1, 1);

    // an event exactly the retire time after the last one keeps the engine
    boundary = longint'(model.engine[0].last_t) + 8000;
    now_us = boundary;
    offer_event(1'b0, 5, 250);
    ask_register(7'h25);
    now_us = boundary + 1;
    offer_event(1'b0, 7, 250);
    ask_register(7'h25);
    settle();
    expect_model("retires at the boundary", model.retires, 1, 1);
    now_us += 100;
    forbidden_id = first_id;
    forbid = 1'b1;
    source = partial_marker(180, 150, 22, first_id, 30, 18);
    source.id = new_id();
    source.add_frames(2);
    pump_all(60000);
    settle();
    expect_model("spawns", model.spawns, 2, 2);
    expect_model("frames", model.frames, 2, 2);
    if (!shadow.decoded(first_id))
      fail("stimulus: without the generation check the old frame would not complete");
    check_counters();
  endtask

  // the last report of an ID against the fields that its marker fixes: the
  // engine, the class, a centroid on the blob at (x, y) and the time of one
  // of its events
  function automatic void check_report(string label, bit [31:0] id, int count, int engine_number, int cls,
                                       int x, int y, longint from, longint to);
    bit [63:0] beat0;
    bit [63:0] beat1;
    int        seen;
    seen = reports_of.exists(id) ? reports_of[id] : 0;
    if (seen != count) begin
      fail($sformatf("%s: %0d reports of ID %h, expected %0d", label, seen, id, count));
      return;
    end
    if (count == 0)
      return;
    beat0 = report_beat0[id];
    beat1 = report_beat1[id];
    if (beat1[37:32] != 6'(engine_number))
      fail($sformatf("%s: ID %h reported from engine %0d, expected %0d", label, id, beat1[37:32], engine_number));
    if (beat1[43:40] != 4'(cls))
      fail($sformatf("%s: ID %h reported with class %0d, expected %0d", label, id, beat1[43:40], cls));
    if (beat1[63:62] != 2'd0 || beat1[61:44] != 0 || beat1[39:38] != 0 || beat1[31:27] != 0 || beat1[15:11] != 0)
      fail($sformatf("%s: report of ID %h has kind or unused bits set: %h", label, id, beat1));
    if (beat1[10:0] < 11'(8 * x) || beat1[10:0] > 11'(8 * (x + 2))
        || beat1[26:16] < 11'(8 * y) || beat1[26:16] > 11'(8 * (y + 2)))
      fail($sformatf("%s: ID %h reported at centroid (%0d, %0d)/8, off the blob at (%0d, %0d)",
                     label, id, beat1[10:0], beat1[26:16], x, y));
    if (longint'(beat0[63:32]) < from || longint'(beat0[63:32]) > to)
      fail($sformatf("%s: ID %h reported at %0d us, expected %0d to %0d", label, id, beat0[63:32], from, to));
  endfunction

  // run 9: the reuse run, then retire after long silences and at steps back
  // In each case a blob marker stops after 30 bits of its frame, and after a
  // silence (or a step back) a marker of the same class resumes at the same
  // place with the other 18 bits of that frame, then two frames of its own.
  // Both spawn into engine 0. An engine that survives completes the old
  // frame. A retired one comes back with a new generation, which restarts
  // its bit history, so the old ID never appears. The silences lie 1,000 us
  // either side of the retire time past one, two and three multiples of
  // 32,768 us, where 15-bit ages alias under the retire time.
  //
  // The cases run through the same few waiting calls in a loop, because
  // each such call adds a copy of the cycle code to the compiled bench.
  task automatic run_retire();
    int        retires [$];
    longint    steps [$];
    longint    strays [$];
    bit        survivals [$];
    string     label;
    int        retire;
    emitter    source;
    bit [31:0] old_id;
    bit [31:0] id;
    bit [23:0] value;
    longint    last;
    longint    resume;
    longint    spawned;
    int        spawns;
    int        drops;
    int        errors_before;
    int        x;
    int        y;
    int        half;
    bit        join_case;

    // cases
    for (int r = 0; r < 2; r++) begin
      retire = r == 0 ? 8000 : 32767;
      for (int m = 1; m <= 3; m++)
        for (int side = -1; side <= 1; side += 2) begin
          retires.push_back(retire);
          steps.push_back(32768 * m + retire + 1000 * side);
          strays.push_back(0);
          survivals.push_back(1'b0);
        end
      // The first classified event after the silence is the fifth edge of a
      // cell, four half-bits on, so it comes 20 us under the retire time.
      retires.push_back(retire);
      steps.push_back(retire - 5 * 20);
      strays.push_back(0);
      survivals.push_back(1'b1);
    end
    // two steps under 32,768 us each, so no far step, but 60,000 us in all
    retires.push_back(32767);
    steps.push_back(60000);
    strays.push_back(30000);
    survivals.push_back(1'b0);
    // steps back: a long one aliases to 1,000 us in 15 bits, a short one to 32,668 us
    retires.push_back(8000);
    steps.push_back(-31768);
    strays.push_back(0);
    survivals.push_back(1'b0);
    retires.push_back(32767);
    steps.push_back(-100);
    strays.push_back(0);
    survivals.push_back(1'b0);

    half = 20;
    y = 120;
    for (int k = 0; k <= steps.size(); k++)
      for (int phase = 0; phase < 2; phase++) begin
        join_case = k == steps.size();
        x = 20 + 12 * k;

        // one event retires every engine
        if (phase == 0) begin
          errors_before = errors;
          spawns = model.spawns;
          drops = model.self_retired_drops;
          write_register(7'h13, 24'd100);
          now_us += 1000;
          offer_event(1'b0, 1, 249);
        end

        // stimulus
        // The join case is an event that joins the spawn of the cycle before
        // it 101 us later, with a retire time of 100 us. A join is tested
        // without the age, so the event is dropped and retires the engine.
        if (join_case && phase == 0) begin
          label = "join 101 us after its spawn, retire time 100";
          write_register(7'h0F, {12'd200, 12'd200});
          spawned = now_us + 2000;
          if ((spawned - 1000) >> 15 != (spawned + 101) >> 15)
            spawned += 2000;
          spacing = 0;
          for (int pixel = 0; pixel < 2; pixel++) begin
            source = new(200, spawned + 101 * pixel - 5 * 200, 0);
            source.add_pixel(30 + 4 * pixel, 200);
            repeat (3)
              source.add_bit(1'b1);
            source.transitions_left = 5;
            emitters.push_back(source);
          end
        end else if (join_case) begin
          narrow_windows();
          write_register(7'h13, 24'd8000);
        end else if (phase == 0) begin
          if (steps[k] < 0)
            label = $sformatf("step back of %0d us, retire time %0d", -steps[k], retires[k]);
          else if (strays[k] > 0)
            label = $sformatf("silence of %0d us broken at %0d us, retire time %0d", steps[k], strays[k], retires[k]);
          else
            label = $sformatf("silence of %0d us, retire time %0d", steps[k], retires[k]);
          write_register(7'h13, 24'(retires[k]));
          now_us += 100;
          old_id = new_id();
          void'(partial_marker(x, y, half, old_id, 0, 30));
        end else begin
          last = now_us;
          resume = last + steps[k];
          spawns = model.spawns;
          if (strays[k] > 0) begin
            now_us = last + strays[k];
            offer_event(1'b0, 1, 249);
          end
          source = partial_marker(x, y, half, old_id, 30, 18);
          id = new_id();
          source.id = id;
          source.add_frames(2);
          source.start += resume - source.next_time();
          forbidden_id = old_id;
          forbid = !survivals[k];
        end

        pump_all(60000);
        settle();
        forbid = 1'b0;
        read_register(7'h25, value);

        // expected outcome
        if (join_case && phase == 0) begin
          expect_model("spawns of the joined pair", model.spawns - spawns, 1, 1);
          expect_model("events dropped by their own retire", model.self_retired_drops - drops, 1, 1);
          if (value != 0)
            fail($sformatf("%s: %0d engines in use after the event, expected 0", label, value));
        end else if (phase == 0 && !join_case) begin
          expect_model({label, ": bits of the partial frame"}, model.history_count[0], 30, 30);
          if (value != 1)
            fail($sformatf("%s: %0d engines in use before the silence, expected 1", label, value));
        end else if (!join_case) begin
          if (value != 1)
            fail($sformatf("%s: %0d engines in use after the marker resumed, expected 1", label, value));
          if (survivals[k]) begin
            check_report({label, ", old frame on the surviving engine"}, old_id, 1, 0, half - 16, x, y, resume, now_us);
          end else begin
            check_report({label, ", old frame after the retire"}, old_id, 0, 0, half - 16, x, y, resume, now_us);
            if (!shadow.decoded(old_id))
              fail($sformatf("stimulus: %s: without the generation check the old frame would not complete", label));
          end
          check_report({label, ", new frames"}, id, 2, 0, half - 16, x, y, resume, now_us);
          expect_model({label, ": spawns after the silence"}, model.spawns - spawns, !survivals[k], !survivals[k]);
        end

        if (join_case != (phase == 0))
          continue;
        if (errors != errors_before)
          $display("%s: outcome not as specified", label);
        else if (join_case)
          $display("%s: event dropped, engine retired", label);
        else if (survivals[k])
          $display("%s: engine survived, old frame completed", label);
        else
          $display("%s: new generation, old frame dropped", label);
      end
    check_counters();
  endtask

  // run 10: Manchester runs of one and two half-bits
  task automatic run_manchester();
    emitter source;
    narrow_windows();
    now_us = 21000;
    source = add_emitter(SHAPE_BLOB, 50, 50, 16, now_us + 3, 32'h3333_3333);
    source.add_preamble();
    source.add_frames(2);
    source = add_emitter(SHAPE_BLOB, 150, 120, 31, now_us + 7, 32'hCC33_CC33);
    source.add_preamble();
    source.add_frames(2);

    source = add_emitter(SHAPE_SINGLE, 100, 200, 24, now_us + 5, 32'h0000_0000);
    source.add_preamble();
    source.add_frames(2);

    // long intervals first, so the stored period is two half-bits until the first short one
    source = add_emitter(SHAPE_BLOB, 200, 40, 20, now_us + 11, new_id());
    repeat (4) begin
      source.add_bit(1'b1);
      source.add_bit(1'b0);
    end
    source.add_bit(1'b1);
    source.add_bit(1'b1);
    source.add_bit(1'b0);
    source.add_frames(2);
    flow = FLOW_DIRECT;
    spacing = 1;
    pump_all(100000);
    settle();
    expect_model("decoded frames", model.frames, 8, 8);
    if (!model.decoded(32'h3333_3333) || !model.decoded(32'hCC33_CC33))
      fail("stimulus: the model did not decode both IDs");
    check_counters();
  endtask

  // a lamp that toggles at a fixed interval, its first edge at a given time
  function automatic emitter add_lamp(int x, int y, int interval, longint first, int edges, bit pair);
    emitter source;
    source = new(interval, first - interval, 0);
    source.add_pixel(x, y);
    if (pair)
      source.add_pixel(x + 2, y);
    source.add_bit(1'b1);
    source.add_bit(1'b1);
    source.transitions_left = edges;
    emitters.push_back(source);
    return source;
  endfunction

  // one event at a chosen stream time after a silence
  task automatic event_after_silence(int silence, longint t, bit polarity, int x, int y);
    idle(silence);
    now_us = t;
    offer_event(polarity, x, y);
    drain(4000);
  endtask

  // run 11: intervals around 4,096 us and their 32,768 us aliases
  // Window 0 takes a valid interval of 4,094 us and window 1 any other
  // nonzero one, and no stability is needed, so a single aliased interval
  // would be classified at once.
  task automatic run_wrap();
    bit [23:0] value;
    int        interval;
    int        spawns;
    int        classified;
    int        holds;
    int        due;
    longint    stream_time;
    longint    back;
    longint    step_cycle;
    int        x;
    int        y;
    write_register(7'h00, {12'd4095, 12'd4090});
    write_register(7'h01, {12'd4095, 12'd1});
    write_register(7'h12, 24'd0);
    drain(1000);

    // steady traffic at about 1 us a cycle over every bank
    now_us = (3 << 15) + 1000;
    for (int k = 0; k < 4; k++)
      for (int over = 0; over < 2; over++) begin
        interval = 4094 + 2 * over + 32768 * k;
        void'(add_lamp(20 + 28 * (2 * k + over), 60, interval, now_us + 50 + 7 * (2 * k + over), k < 2 ? 3 : 2, 1'b0));
      end
    flow = FLOW_RANDOM;
    min_cycles_per_us = 1;
    pump_all(300000);
    stop_sources();
    settle();
    expect_model("classified in steady traffic", model.classified, 2, 2);
    expect_model("spawns in steady traffic", model.spawns, 1, 1);
    read_register(7'h25, value);
    $display("steady traffic: %0d sweep holds, %0d engines in use", model.sweep_holds, value);

    // the same intervals after silences, each lamp on two cells
    // The second cell is in another bank, so its event waits at the port
    // through every sweep hold and must be taken in the cycle evt_ready rises.
    flow = FLOW_DIRECT;
    spacing = 0;
    spawns = model.spawns;
    classified = model.classified;
    holds = model.sweep_holds;
    hold_followers = 0;
    for (int k = 0; k < 4; k++)
      for (int over = 0; over < 2; over++) begin
        interval = 4094 + 2 * over + 32768 * k;
        gap = over == 0 ? 40 : 700;
        void'(add_lamp(20 + 28 * (2 * k + over), 140, interval, now_us + 100, 3, 1'b1));
        pump_all(40000);
        settle();
        ask_register(7'h25);
      end
    gap = 0;
    expect_model("classified after silences", model.classified - classified, 4, 4);
    expect_model("spawns after silences", model.spawns - spawns, 1, 1);
    expect_model("holds after silences", model.sweep_holds - holds, 14, 14);
    if (hold_followers < 14)
      fail($sformatf("%0d words taken as a sweep hold ended, expected 14 or more", hold_followers));
    ask_register(7'h25);

    // just under and at the reach of a jump, after silences longer than any
    // pass, so that only the second step may hold
    holds = model.sweep_holds;
    stream_time = model.stream_time;
    event_after_silence(SWEEP_LOOK_BACK + 200, stream_time + 4095, 1'b1, 200, 200);
    expect_model("holds at 4,095 us", model.sweep_holds - holds, 0, 0);
    event_after_silence(SWEEP_LOOK_BACK + 200, stream_time + 4095 + 4096, 1'b0, 200, 200);
    expect_model("holds at 4,096 us", model.sweep_holds - holds, 1, 1);
    settle();

    // A step back in time starts a new stream. Both cells below would see an
    // interval of 4,094 us in 15 bits, and both must be out of range. Their
    // next intervals are valid again.
    classified = model.classified;
    spawns = model.spawns;
    holds = model.sweep_holds;
    now_us += 1000;
    offer_event(1'b1, 60, 220);
    now_us += 10;
    offer_event(1'b1, 120, 220);
    drain(4000);
    idle(20);
    back = now_us - 10 + 4094 - 32768;
    now_us = back;
    offer_event(1'b0, 60, 220);
    now_us = back + 10;
    offer_event(1'b0, 120, 220);
    drain(4000);
    expect_model("classified after the step back", model.classified - classified, 0, 0);
    now_us = back + 4094;
    offer_event(1'b1, 60, 220);
    now_us = back + 4104;
    offer_event(1'b1, 120, 220);
    settle();
    expect_model("holds at the step back", model.sweep_holds - holds, 1, 1);
    expect_model("classified in the new stream", model.classified - classified, 2, 2);
    expect_model("spawns in the new stream", model.spawns - spawns, 2, 2);

    // A step back across a time-base boundary, with the time-base word
    // issued well before the event, so that the event meets the stream time
    // alone. Its low time bits are above those of the stream time.
    now_us = (((now_us >> 15) + 1) << 15) + 100;
    offer_event(1'b1, 60, 230);
    drain(4000);
    idle(2100);
    holds = model.sweep_holds;
    now_us = now_us - 32768 + 100;
    base_sent = now_us >> 15;
    offer(2'd1, {15'(random_word()), 17'(base_sent)});
    drain(100);
    idle(20);
    offer_event(1'b0, 60, 230);
    drain(4000);
    expect_model("holds at the step back across a base", model.sweep_holds - holds, 1, 1);

    // The pass rule within one pass. After a silence three events in other
    // banks step the stream time up by 4,095 us each, and one more event
    // comes 3 us later and 3,900 cycles on. The last completed pass then
    // still started before the steps, so that event must be held. A sweep
    // that ran ahead of its credits would have finished a pass since the
    // steps and not hold it.
    idle(SWEEP_LOOK_BACK + 200);
    holds = model.pass_holds;
    due = model.pass_holds_due;
    stream_time = model.stream_time;
    step_cycle = cycle;
    for (int k = 1; k <= 3; k++) begin
      now_us = stream_time + 4095 * k;
      offer_event(1'b1, 40 + 50 * k, 180);
    end
    drain(100);
    idle(int'(step_cycle + 3900 - cycle));
    now_us = stream_time + PASS_REACH;
    offer_event(1'b1, 40, 180);
    drain(100);
    idle(PASS_HOLD_LIMIT);
    expect_model("events that the pass rule must hold", model.pass_holds_due - due, 1, 1);
    expect_model("holds by the pass rule", model.pass_holds - holds, 1, 1);

    // The pass rule after a pass that one busy bank drew out. A jump's forced
    // pass ends as evt_ready rises, and the next pass starts then, at the
    // jump's time. Events to bank 1 come first, one every two cycles for
    // about 2,000 cycles, so that bank has no free cycle for its sweep in that
    // time, and the stream time rises 2 us an event. A sweep reads at most one
    // word of a bank for every 8 cycles in traffic, so that pass needs about
    // 4,096 cycles more once bank 1 is free again, and the pass after it
    // cannot end before about 10,100 cycles after the jump's pass unless a
    // hold speeds it up. About 5,000 cycles in, two events step the stream
    // time up by 4,000 us each, and about 9,000 cycles in one more event steps
    // it up by 4,000 us again. That event is 12,288 us or more past the jump's
    // time, where the last completed pass started, so it must be held. A bank
    // that swept faster than its credits once it was free would have ended
    // the pass at about 4,100 cycles and the next at about 8,200, which
    // started with the busy events in (2,000 us on), and would not hold it.
    holds = model.pass_holds;
    idle(SWEEP_LOOK_BACK + 200);
    stream_time = model.stream_time + 8000;
    now_us = stream_time;
    offer_event(1'b1, 10, 190);
    drain(100);
    step_cycle = cycle + JUMP_HOLD;
    for (int k = 1; k <= 1000; k++) begin
      now_us = stream_time + 2 * k;
      offer_event(1'b1, 2 + 8 * ((k - 1) % 32) + ((k - 1) / 32) % 2, 4 * ((k - 1) / 64));
    end
    drain(JUMP_HOLD + 4000);
    if (cycle > step_cycle + 2100)
      fail($sformatf("busy bank events taken by cycle %0d, expected by %0d", cycle, step_cycle + 2100));
    idle(int'(step_cycle + 5000 - cycle));
    for (int k = 1; k <= 2; k++) begin
      now_us = stream_time + 2000 + 4000 * k;
      offer_event(1'b1, 40 + 50 * k, 184);
    end
    drain(100);
    idle(int'(step_cycle + 9000 - cycle));
    now_us = stream_time + 2000 + 12000;
    offer_event(1'b1, 200, 184);
    drain(100);
    idle(PASS_HOLD_LIMIT);
    expect_model("holds by the pass rule after a busy bank", model.pass_holds - holds, 1, 1);

    // The forced pass in every bank and lane. The three other lanes of one
    // word get an edge, then a jump 32,818 us later lands in lane 0 of that
    // word. 50 us after the jump the three lanes see their opposite edge,
    // whose interval is out of range but only 100 us in 15 bits, so each of
    // them must have been rewritten. 100 us after the jump lane 0 sees its
    // opposite edge, a valid interval, so the jump's own entry must have been
    // left alone.
    spawns = model.spawns;
    for (int b = 0; b < 8; b++) begin
      x = 32 * b + 2 * (b & 3);
      y = 120 + 2 * (b >> 2);
      now_us = model.stream_time + 100;
      for (int lane = 1; lane < 4; lane++)
        offer_event(1'b1, x + 8 * (lane & 1), y + 4 * (lane >> 1));
      drain(100);
      now_us += 32768 + 50;
      offer_event(1'b1, x, y);
      drain(100);
      idle(JUMP_HOLD + 10);
      now_us += 50;
      for (int lane = 1; lane < 4; lane++)
        offer_event(1'b0, x + 8 * (lane & 1), y + 4 * (lane >> 1));
      settle();
      ask_register(7'h25);
      now_us += 50;
      offer_event(1'b0, x, y);
      settle();
      ask_register(7'h25);
    end
    expect_model("spawns after a jump in every bank", model.spawns - spawns, 8, 8);
    $display("wrap: %0d sweep holds, %0d holds until a pass ended, %0d words taken as a hold ended",
             model.sweep_holds, model.pass_holds, hold_followers);
    check_counters();
  endtask

  // run 12: bursts of bits into the eight-entry bit queue
  task automatic run_bits();
    emitter    source;
    bit [23:0] value;
    int        engines;
    int        drops;
    int        frames;
    engines = model.n_engines;
    narrow_windows();
    now_us = 9000;

    // every engine locked at one rate, all edges in the same microsecond,
    // beside a marker whose bits land in the bursts and one that starts
    // after them
    for (int m = 0; m < engines - 2; m++) begin
      source = add_emitter(SHAPE_SINGLE, 16 + 28 * (m % 8), 16 + 36 * (m / 8), 20, now_us + 10, new_id());
      repeat (4)
        source.add_bit(1'b1);
      repeat (10) begin
        source.add_bit(1'b0);
        source.add_bit(1'b1);
      end
    end
    source = add_emitter(SHAPE_SINGLE, 60, 240, 20, now_us + 10, new_id());
    source.add_preamble();
    source.add_frames(2);
    now_us += 1500;
    void'(add_marker(SHAPE_SINGLE, 200, 240, 23, 2));
    now_us -= 1500;
    // The idle cycles between two stream times keep the markers' own bits
    // from filling the queue.
    flow = FLOW_DIRECT;
    spacing = 0;
    gap = 4;
    pump_all(100000);
    settle();
    gap = 0;
    drops = model.bits_dropped;
    frames = model.frames;
    expect_model("bits dropped at one word a cycle", drops, engines, 100000);
    expect_model("frames beside the bursts", frames, 2, 3);
    read_register(7'h20, value);
    $display("bit_drops %0d after %0d bits, %0d frames", value, model.bits, frames);

    // the same with an idle cycle after every word
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    settle();
    now_us += 100;
    for (int m = 0; m < engines; m++) begin
      source = add_emitter(SHAPE_SINGLE, 16 + 28 * (m % 8), 34 + 36 * (m / 8), 24, now_us + 10, new_id());
      repeat (4)
        source.add_bit(1'b1);
      repeat (6) begin
        source.add_bit(1'b0);
        source.add_bit(1'b1);
      end
    end
    spacing = 1;
    pump_all(100000);
    settle();
    expect_model("bits dropped at one word in two cycles", model.bits_dropped - drops, 1, 100000);
    read_register(7'h20, value);
    $display("bit_drops %0d after %0d bits", value, model.bits);

    // Frames completing while status records enter the report queue. A read
    // goes in at every new stream time, so some status records meet a
    // marker report in the same cycle, and neither may be lost.
    write_register(7'h13, 24'd100);
    now_us += 1000;
    offer_event(1'b0, 1, 249);
    write_register(7'h13, 24'd8000);
    settle();
    frames = model.frames;
    now_us += 100;
    for (int m = 0; m < engines / 2; m++)
      void'(add_marker(SHAPE_SINGLE, 30 + 28 * (m % 8), 20 + 72 * (m / 8), 16 + m % 8, 3));
    spacing = 0;
    probe_every = 2;
    probe_count = 0;
    pump_all(400000);
    probe_every = 0;
    settle();
    expect_model("frames beside status records", model.frames - frames, 3 * (engines / 2), 3 * (engines / 2));
    check_counters();
  endtask

  // A run that follows another in one simulation starts from free engines,
  // the settings at their reset values, no emitter window and a stream time
  // far enough on that every map entry is out of range.
  task automatic start_fresh();
    ready_mode = READY_HIGH;
    forbid = 1'b0;
    shadow = null;
    flow = FLOW_DIRECT;
    spacing = 0;
    gap = 0;
    probe_every = 0;
    stop_sources();
    retire_all();
    write_register(7'h10, 24'd16);
    write_register(7'h11, 24'd4);
    write_register(7'h12, 24'd3);
    for (int k = 0; k < 16; k++)
      write_register(7'(k), 24'd0);
    now_us += 10000;
    settle();
  endtask

  // Entry m of twelve single-pixel emitters whose events at one stream time
  // issue in consecutive cycles. It lies in bank m >> 1 for m < 8, else in
  // bank m - 4, so entry 11 is the last of each burst. row must be a
  // multiple of 4.
  function automatic emitter add_in_step(int m, int row, int half, longint start, bit [31:0] id);
    int bank;
    int y;
    bank = m < 8 ? m >> 1 : m - 4;
    y = row + 2 * (bank >> 2) + (m < 8 ? 40 * (m & 1) : 0);
    return add_emitter(SHAPE_SINGLE, 32 * bank + 2 * (bank & 3), y, half, start, id);
  endfunction

  // run 13: engine 0's gen wraps between two markers
  // X reports once and goes dark 25 bits into its next frame. Engine 0 then
  // takes fifteen spawns that emit no bit, so its 4-bit gen comes back to
  // X's when Y spawns there, and Y sends the other 23 bits of X's frame
  // before frames of its own. Every spawn restarts the count, so X's ID must
  // not come back.
  task automatic run_generation();
    emitter    source;
    bit [47:0] frame;
    bit [31:0] old_id;
    bit [31:0] id;
    bit [3:0]  stored_gen;
    bit        polarity;
    longint    start;
    int        spawns;
    int        x;
    start_fresh();
    old_id = 32'h8C51_E37A;
    frame = frame_bits(old_id);
    write_register(7'h00, {12'd26, 12'd22});
    write_register(7'h01, {12'd299, 12'd200});

    // X
    start = now_us;
    source = add_emitter(SHAPE_SINGLE, 40, 40, 24, now_us + 10, old_id);
    source.add_preamble();
    source.add_frames(1);
    for (int k = 0; k < 25; k++)
      source.add_bit(frame[47 - k]);
    flow = FLOW_DIRECT;
    spacing = 1;
    pump_all(60000);
    settle();
    check_report("X before it went dark", old_id, 1, 0, 0, 40, 40, start, now_us);
    expect_model("bits of X's next frame", model.history_count[0], 25, 25);
    stored_gen = model.history_gen[0];
    forbidden_id = old_id;
    forbid = 1'b1;

    // retire X, then fifteen spawns into engine 0
    // A fresh cell is classified at its second transition, 250 us after the
    // first, once no stability is needed. An event 1 us and about 12 cycles
    // later retires the new engine.
    write_register(7'h13, 24'd0);
    now_us += 100;
    offer_event(1'b0, 1, 249);
    settle();
    expect_model("engines in use after X retired", model.engines_in_use(), 0, 0);
    write_register(7'h12, 24'd0);
    spawns = model.spawns;
    for (int k = 0; k < 15; k++) begin
      x = 40 + 8 * k;
      polarity = !model.last_pol[{7'(244 >> 1), 7'(x >> 1)}];
      now_us += 100;
      offer_event(polarity, x, 244);
      now_us += 250;
      offer_event(!polarity, x, 244);
      drain(100);
      idle(11);
      now_us += 1;
      offer_event(1'b0, 1, 249);
      drain(100);
      idle(20);
    end
    settle();
    expect_model("spawns that emit no bit", model.spawns - spawns, 15, 15);
    expect_model("engines in use after the spawns", model.engines_in_use(), 0, 0);

    // Y
    write_register(7'h13, 24'd8000);
    write_register(7'h12, 24'd3);
    now_us += 100;
    start = now_us;
    id = new_id();
    source = new(24, now_us + 10, id);
    source.add_pixel(200, 40);
    repeat (24)
      source.add_bit(!frame[47 - 25]);
    for (int k = 25; k < 48; k++)
      source.add_bit(frame[47 - k]);
    source.add_frames(2);
    emitters.push_back(source);
    pump_all(100000);
    settle();
    forbid = 1'b0;
    expect_model("spawns up to Y's", model.spawns - spawns, 16, 16);
    if (model.engine[0].gen != stored_gen)
      fail($sformatf("stimulus: Y spawned with gen %0d, X's bits were stored with gen %0d", model.engine[0].gen, stored_gen));
    check_report("X after it went dark", old_id, 1, 0, 0, 40, 40, 0, start);
    check_report("Y after the gen wrap", id, 2, 0, 0, 200, 40, start, now_us);

    generation_queued_bit();
    check_counters();
  endtask

  // Z's last bit is the twelfth of a burst, so it still waits in the bit
  // queue when W spawns into Z's engine, and with W's first 47 bits it would
  // make frame F. It belongs to Z's count, so F must not be reported. The
  // retire time of 100 us frees every engine at the event 101 us after Z's
  // last edge, and W's period of 300 us lets its first four edges fall
  // before Z's last bit.
  task automatic generation_queued_bit();
    emitter    source;
    bit [47:0] frame;
    bit [31:0] frame_id;
    bit [31:0] own_id;
    longint    start;
    longint    last_bit;
    longint    spawn_time;
    int        late;
    retire_all();
    write_register(7'h0F, {12'd300, 12'd300});
    write_register(7'h13, 24'd100);
    now_us += 10000;
    start = now_us + 1000;
    last_bit = start + 33 * 24;
    spawn_time = last_bit + 24 + 102;

    // Z starts a bit early, so that it spawns first, into engine 0
    source = add_in_step(11, 140, 24, start - 48, new_id());
    source.add_bit(1'b1);
    source.add_preamble();
    repeat (11)
      source.add_bit(random_below(2) == 1);
    source.add_bit(1'b1);
    for (int m = 0; m < 11; m++) begin
      source = add_in_step(m, 140, 24, start, new_id());
      source.add_preamble();
      repeat (11)
        source.add_bit(random_below(2) == 1);
      source.add_bit(1'b0);
    end

    // the event that retires all twelve, then W
    source = new(24, last_bit + 24 + 101, 0);
    source.add_pixel(3, 249);
    source.add_bit(1'b0);
    source.transitions_left = 1;
    emitters.push_back(source);
    frame_id = new_id();
    own_id = new_id();
    frame = frame_bits(frame_id);
    source = new(300, spawn_time - 5 * 300, own_id);
    source.add_pixel(100, 236);
    repeat (3)
      source.add_bit(1'b1);
    for (int k = 1; k < 48; k++)
      source.add_bit(frame[47 - k]);
    source.add_frames(1);
    emitters.push_back(source);

    // Idle cycles keep the bursts apart until Z's last bit, then only
    // three separate the next events, so that W spawns within the wait.
    late = model.late_bits;
    flow = FLOW_DIRECT;
    spacing = 0;
    gap = 26;
    while (now_us < last_bit)
      pump(1);
    gap = 3;
    gap_left = 3;
    while (now_us < spawn_time)
      pump(1);
    write_register(7'h13, 24'd8000);
    pump_all(200000);
    gap = 0;
    settle();
    expect_model("bits taken after their engine spawned again", model.late_bits - late, 1, 1);
    check_report("frame F opened by a queued bit of the old generation", frame_id, 0, 0, 15, 100, 236, 0, 0);
    check_report("W after the queued bit", own_id, 1, 0, 15, 100, 236, spawn_time, now_us);
  endtask

  // run 14: frame decoder takes beside a status record that enters the queue
  // Twelve markers in step put twelve bits into the bit queue in consecutive
  // cycles, which fill it to exactly eight when every take comes on time.
  // The host holds 64 status records in the report queue and a read waits.
  // In each burst that completes frames the host takes one record 0 to 8
  // cycles after the first to fourth report of the burst is made, so the
  // waiting status record enters in every cycle near the takes.
  task automatic run_takes();
    emitter    source;
    bit [1:0]  kind;
    bit [31:0] data;
    bit [23:0] value;
    longint    deadline;
    longint    last_frame;
    longint    take_at;
    int        seen;
    int        index;
    int        burst;
    int        frames;
    bit [23:0] drops;
    bit [23:0] reports_dropped;
    bit        read_due;
    start_fresh();
    narrow_windows();
    read_register(7'h20, drops);
    read_register(7'h21, reports_dropped);

    // queue full, one read waiting
    ready_mode = READY_LOW;
    model.stall_begin();
    for (int k = 0; k < QUEUE_RECORDS; k++)
      ask_register(7'h26);
    drain(QUEUE_RECORDS * 16);
    idle(SETTLE_CYCLES);
    ask_register(7'h23);
    drain(100);
    idle(SETTLE_CYCLES);
    if (!model.read_pending)
      fail("stimulus: no read waits with the report queue full");

    // the bursts
    for (int m = 0; m < 12; m++) begin
      source = add_in_step(m, 40, 24, now_us + 100, new_id());
      source.add_preamble();
      source.add_frames(TAKE_BURSTS);
    end
    frames = model.frames;
    model.queue_peak = 0;
    seen = model.frame_at.size();
    last_frame = -100;
    index = 0;
    burst = 0;
    take_at = -1;
    read_due = 1'b0;
    flow = FLOW_DIRECT;
    spacing = 0;
    gap = 26;
    deadline = cycle + 300000;
    while (!sources_done() || offer_kind.size() > 0 || holding) begin
      if (offer_kind.size() == 0 && produce(kind, data))
        offer(kind, data);
      tick();
      while (seen < model.frame_at.size()) begin
        index = model.frame_at[seen] > last_frame + 6 ? 1 : index + 1;
        last_frame = model.frame_at[seen];
        seen++;
        // A frame completed by the take in cycle t is offered to the report
        // queue in cycle t + 3.
        if (take_at < 0 && burst < TAKE_BURSTS && index == 1 + burst / 9) begin
          if (!model.read_pending)
            fail($sformatf("stimulus: no read waits at burst %0d", burst));
          take_at = last_frame + 3 + burst % 9;
          host_take_at = take_at;
        end
      end
      if (take_at >= 0 && cycle > take_at + 1) begin
        model.stall_take();
        take_at = -1;
        burst++;
        read_due = burst < TAKE_BURSTS;
      end
      // The next read goes in at the start of an idle gap, so that its
      // issue delays no burst.
      if (read_due && pool_size() == 0 && gap_left > 16 && offer_kind.size() == 0 && !holding) begin
        ask_register(7'h23);
        read_due = 1'b0;
      end
      if (cycle > deadline) begin
        fail("stimulus not taken in time");
        break;
      end
    end
    // The last burst's frames are still in the decoder, and they too must
    // meet the full queue.
    idle(SETTLE_CYCLES);
    gap = 0;
    host_take_at = -1;
    ready_mode = READY_HIGH;
    model.stall_end();
    settle();
    expect_model("bursts with a record taken", burst, TAKE_BURSTS, TAKE_BURSTS);
    expect_model("frames in the bursts", model.frames - frames, 12 * TAKE_BURSTS, 12 * TAKE_BURSTS);
    expect_model("bits queued at the end of a burst", model.queue_peak, BIT_QUEUE, BIT_QUEUE);
    read_register(7'h20, value);
    $display("bit_drops %0d before and %0d after %0d bursts with a status record entering", drops, value, burst);
    if (value != drops)
      fail($sformatf("bit_drops %0d after the bursts, expected %0d as before them", value, drops));

    // Every report of the bursts found the queue full, including those
    // that met the status record and waited a cycle in the decoder.
    read_register(7'h21, value);
    $display("report_drops %0d before and %0d after %0d marker reports made with the queue full",
             reports_dropped, value, model.frames - frames);
    if (value != reports_dropped + model.frames - frames)
      fail($sformatf("report_drops %0d after the bursts, expected %0d, one for each marker report made",
                     value, reports_dropped + model.frames - frames));
    check_counters();
    takes_with_space();
    for (int offset = -2; offset <= 2; offset++)
      lost_at_meeting(offset);
  endtask

  // The bursts again with rpt_ready high and so space in the queue. A read
  // follows the first frame of each burst by 12 to 17 cycles, so that its
  // status record enters in every phase of the takes. A marker report
  // offered in the cycle the status record enters goes in one cycle later,
  // so every report must arrive, and only the first carries the lost flag
  // left by the drops before.
  task automatic takes_with_space();
    emitter    source;
    bit [1:0]  kind;
    bit [31:0] data;
    bit [23:0] reports_dropped;
    bit [23:0] value;
    longint    deadline;
    longint    last_frame;
    longint    read_at;
    int        seen;
    int        burst;
    int        frames;
    int        markers_before;
    int        lost_before;
    retire_all();
    read_register(7'h21, reports_dropped);
    if (!model.lost)
      fail("stimulus: no lost flag left by the bursts with the queue full");
    markers_before = markers_seen;
    lost_before = lost_seen;

    for (int m = 0; m < 12; m++) begin
      source = add_in_step(m, 40, 24, now_us + 100, new_id());
      source.add_preamble();
      source.add_frames(MEET_BURSTS);
    end
    frames = model.frames;
    seen = model.frame_at.size();
    last_frame = -100;
    burst = 0;
    read_at = -1;
    flow = FLOW_DIRECT;
    spacing = 0;
    gap = 26;
    deadline = cycle + 200000;
    while (!sources_done() || offer_kind.size() > 0 || holding) begin
      if (offer_kind.size() == 0 && produce(kind, data))
        offer(kind, data);
      tick();
      while (seen < model.frame_at.size()) begin
        if (model.frame_at[seen] > last_frame + 6) begin
          read_at = model.frame_at[seen] + 12 + burst;
          burst++;
        end
        last_frame = model.frame_at[seen];
        seen++;
      end
      if (read_at >= 0 && cycle >= read_at) begin
        ask_register(7'h21);
        read_at = -1;
      end
      if (cycle > deadline) begin
        fail("stimulus not taken in time");
        break;
      end
    end
    gap = 0;
    settle();
    expect_model("bursts with a read", burst, MEET_BURSTS, MEET_BURSTS);
    expect_model("frames in the bursts with space", model.frames - frames, 12 * MEET_BURSTS, 12 * MEET_BURSTS);
    read_register(7'h21, value);
    $display("%0d marker reports, %0d with the lost flag, after %0d bursts with reads and space in the queue",
             markers_seen - markers_before, lost_seen - lost_before, burst);
    if (markers_seen - markers_before != 12 * MEET_BURSTS)
      fail($sformatf("%0d marker reports beside status records with space in the queue, expected %0d",
                     markers_seen - markers_before, 12 * MEET_BURSTS));
    if (lost_seen - lost_before != 1)
      fail($sformatf("%0d marker reports with the lost flag after the drops, expected 1", lost_seen - lost_before));
    if (value != reports_dropped)
      fail($sformatf("report_drops %0d after the bursts with space, expected %0d as before them", value, reports_dropped));
    check_counters();
  endtask

  // The first marker report after drops meets a status record that enters
  // with space left in the queue. The full queue drops the first of three
  // frames, the host then takes three records, and a read is timed so that
  // its status record enters offset cycles after the second frame is offered.
  // The status record of a read issued in cycle r enters in the cycle in
  // which a frame taken in cycle r - 1 is offered, so offset 0 is the
  // meeting. Four lamps ahead of the marker in every burst of bits delay its
  // takes, because a read cannot issue sooner than 11 cycles after the
  // marker's event.
  task automatic lost_at_meeting(int offset);
    emitter    source;
    emitter    marker;
    bit [1:0]  kind;
    bit [31:0] data;
    bit [23:0] reports_dropped;
    bit [23:0] value;
    longint    deadline;
    longint    take_at;
    longint    last_take;
    longint    due;
    longint    read_issue;
    int        frames;
    int        drops;
    int        taken;
    int        records_before;
    bit        read_waiting;
    retire_all();
    read_register(7'h21, reports_dropped);

    // queue full of status records
    ready_mode = READY_LOW;
    model.stall_begin();
    for (int k = 0; k < QUEUE_RECORDS; k++)
      ask_register(7'h26);
    drain(QUEUE_RECORDS * 16);
    idle(SETTLE_CYCLES);

    for (int m = 0; m < 8; m += 2) begin
      source = add_in_step(m, 40, 24, now_us + 100, new_id());
      repeat (4)
        source.add_bit(1'b1);
      repeat (50) begin
        source.add_bit(1'b0);
        source.add_bit(1'b1);
      end
    end
    marker = add_in_step(11, 40, 24, now_us + 100, new_id());
    marker.add_preamble();
    marker.add_frames(3);

    frames = model.frames;
    drops = -1;
    taken = 0;
    take_at = -1;
    last_take = -1;
    due = -1;
    read_issue = -1;
    read_waiting = 1'b0;
    watched_lost.delete();
    watched_cycle.delete();
    watch_lost = 1'b1;
    flow = FLOW_DIRECT;
    spacing = 0;
    gap = 26;
    deadline = cycle + 100000;
    while (!sources_done() || offer_kind.size() > 0 || holding) begin
      if (offer_kind.size() == 0 && produce(kind, data))
        offer(kind, data);
      tick();

      // three records taken after the first frame is dropped
      if (model.frames > frames && taken < 3 && take_at < 0 && cycle > model.frame_at[$] + 8
          && cycle > last_take + 12) begin
        if (drops < 0)
          drops = model.frames - frames;
        take_at = cycle + 1;
        host_take_at = take_at;
        records_before = records_seen;
      end
      if (take_at >= 0 && cycle > take_at + 1) begin
        if (records_seen != records_before + 1)
          fail("stimulus: the host took no record");
        model.stall_take();
        last_take = take_at;
        take_at = -1;
        taken++;
      end

      // the read, timed against the second frame
      if (taken == 3 && due < 0 && model.frames == frames + 1) begin
        due = model.frame_due();
        if (due >= 0 && due + offset - 1 < cycle)
          fail($sformatf("stimulus: frame taken in cycle %0d leaves no time for a read", due));
      end
      if (due >= 0 && read_issue < 0 && !read_waiting && cycle == due + offset - 1) begin
        if (offer_kind.size() > 0 || holding)
          fail("stimulus: a word waits ahead of the read");
        ask_register(7'h23);
        read_waiting = 1'b1;
      end else if (read_waiting && offer_kind.size() == 0 && !holding) begin
        read_issue = model.last_issue;
        read_waiting = 1'b0;
        $display("cycle %0d: read issued in cycle %0d, status record enters %0d cycles after the report is offered",
                 cycle, read_issue, read_issue - due - 1);
        if (read_issue != due + offset + 1)
          fail($sformatf("stimulus: read issued in cycle %0d, planned for %0d", read_issue, due + offset + 1));
      end

      if (cycle > deadline) begin
        fail("stimulus not taken in time");
        break;
      end
    end
    gap = 0;
    host_take_at = -1;
    ready_mode = READY_HIGH;
    model.stall_end();
    settle();
    watch_lost = 1'b0;
    expect_model("frames of the marker", model.frames - frames, 3, 3);
    expect_model("reports dropped before the takes", drops, 1, 1);
    if (read_issue < 0)
      fail("stimulus: no read timed against the second frame");

    // first report after the drops carries the flag, the next one not
    if (watched_lost.size() != 2) begin
      fail($sformatf("%0d marker reports after the drops at offset %0d, expected 2", watched_lost.size(), offset));
    end else begin
      if (watched_lost[0] !== 1'b1)
        fail($sformatf("marker report taken in cycle %0d, the first after %0d drops, has lost = 0, expected 1 (offset %0d)",
                       watched_cycle[0], drops, offset));
      if (watched_lost[1] !== 1'b0)
        fail($sformatf("marker report taken in cycle %0d, the second after the drops, has lost = 1, expected 0 (offset %0d)",
                       watched_cycle[1], offset));
    end
    read_register(7'h21, value);
    if (value != reports_dropped + drops)
      fail($sformatf("report_drops %0d after the meeting at offset %0d, expected %0d", value, offset,
                     reports_dropped + drops));
  endtask

  // run 15: rst_n falls between clk edges with events in the engine stage
  // Three markers in step issue classified events in consecutive cycles
  // i, i + 1 and i + 2, in banks 0 to 2, and rst_n falls while clk is low in
  // cycle i + 2 to i + 14. The same follows with the three in bank 0, where
  // each event waits a cycle behind the one before and so meets its latency
  // bound exactly.
  task automatic run_rst_async();
    emitter source;
    longint last;
    longint start;
    int     classified;
    start_fresh();
    for (int same_bank = 0; same_bank < 2; same_bank++)
      for (int offset = 0; offset <= 12; offset++) begin
        narrow_windows();
        for (int m = 0; m < 3; m++) begin
          source = add_emitter(SHAPE_SINGLE, same_bank ? 32 * m : 34 * m, 100, 20, now_us + 10, new_id());
          source.add_preamble();
          source.add_frames(1);
        end
        flow = FLOW_DIRECT;
        spacing = 0;
        gap = 4;
        classified = model.classified;
        while (model.classified - classified < 12)
          pump(1);
        last = last_event_issue;
        while (cycle < last + offset - 1)
          pump(1);
        $display("rst_n falls in cycle i + %0d, events issued in cycles i to i + %0d in %0d banks",
                 offset + (same_bank ? 4 : 2), same_bank ? 4 : 2, same_bank ? 1 : 3);
        core_reset(6, half_ns * (0.15 + 0.15 * (offset % 4)));
        wait_ready(CLEAR_CYCLES + 64);
        base_sent = -1;
        now_us = 1000;
      end

    // a frame after the last reset
    narrow_windows();
    gap = 0;
    spacing = 1;
    start = now_us;
    source = add_marker(SHAPE_BLOB, 90, 90, 21, 2);
    pump_all(100000);
    settle();
    check_report("marker after the resets", source.id, 2, 0, 5, 90, 90, start, now_us);
    check_counters();
  endtask

  // leave test mode by writing 0 into the test control register, and
  // return the cycles from the register's update to evt_ready
  task automatic leave_test_mode_by_write(output longint delay);
    longint copied;
    copied = -1;
    fork
      test_shift(8'h00);
      begin
        repeat (10)
          @(posedge test_tck);
        copied = cycle;
      end
    join_none
    #1;
    while (tck_busy)
      tick();
    in_test_mode = 1'b0;
    release_cycle = copied;
    first_accept_cycle = -1;
    wait_ready(CLEAR_CYCLES + 64);
    delay = ready_cycle - release_cycle;
    if (first_accept_cycle != ready_cycle)
      fail("word offered through the map clear not accepted when evt_ready rose");
  endtask

  // run 16: scan shifts and capture with traffic, then a frame
  // Each round shifts 4 to 40 clk edges, then captures 1 to 40 clk pulses
  // while random words are offered and the host takes beats at random.
  // The first session leaves test mode by test_trst_n, the second by
  // writing 0 into the test control register.
  task automatic run_capture();
    emitter source;
    longint delay;
    longint start;
    start_fresh();
    ready_delay_high = CLEAR_CYCLES + 10;
    for (int session = 0; session < 2; session++) begin
      // The stream time must be close to the test-mode traffic's and no
      // sweep hold may still run, or evt_ready stays low in capture.
      offer_event(1'b0, 1, 249);
      drain(100);
      idle(JUMP_HOLD + 20);
      enter_test_mode();
      test_traffic = 1'b1;
      ready_mode = READY_RANDOM;
      for (int round = 0; round < 40; round++) begin
        shift_phases(4 + random_below(37));
        idle(1 + random_below(40));
      end
      test_traffic = 1'b0;
      ready_mode = READY_HIGH;
      write_register(7'h13, 24'(1000 + session));
      ask_register(7'h13);
      if (session == 0)
        leave_test_mode(TCK_HALF_NS * 2, delay);
      else
        leave_test_mode_by_write(delay);
      $display("evt_ready rose %0d cycles after test mode was left", delay);
      settle();
      if (status_value[7'h13] != 1000 + session)
        fail("first word after test mode lost");

      narrow_windows();
      base_sent = -1;
      now_us = 1000;
      start = now_us;
      flow = FLOW_DIRECT;
      spacing = 1;
      source = add_marker(SHAPE_BLOB, 90, 90, 21, 2);
      pump_all(100000);
      settle();
      check_report($sformatf("marker after test mode session %0d", session), source.id, 2, 0, 5, 90, 90, start, now_us);
    end
    check_counters();
  endtask

  // main
  // +test names one run, or several separated by commas that run one after
  // another in one simulation.
  event  powered;
  event  turn_passed;
  string tests [$];
  int    turn = 0;

  function automatic void parse_tests();
    int from;
    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name.getc(k) == ",") begin
        tests.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  function automatic bit selected(string name);
    foreach (tests[k])
      if (tests[k] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_turn(string name);
    while (tests[turn] != name)
      @(turn_passed);
  endtask

  task automatic end_turn();
    turn++;
    if (turn == tests.size())
      finish_test();
    ->turn_passed;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    foreach (status_count[a])
      status_count[a] = 0;
    model = new(0);
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
    power_on();
    parse_tests();
    foreach (tests[k]) begin
      if (!(tests[k] inside {"workload", "banks", "marker", "spawn", "config", "backpressure", "rst", "trst", "reuse", "retire",
                             "manchester", "wrap", "bits", "generation", "takes", "rst_async", "capture"})
          || tests.find_index(name) with (name == tests[k]).size() != 1) begin
        $display("BENCH FAIL %s: no test named %s, or named twice", test_name, tests[k]);
        $finish;
      end
    end
    ->powered;
  end

  // Each test runs in a process of its own. One process that holds every test
  // makes a C++ function too large to compile in reasonable time.
  initial begin
    @(powered);
    if (selected("workload")) begin
      take_turn("workload");
      run_workload();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("banks")) begin
      take_turn("banks");
      run_banks();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("marker")) begin
      take_turn("marker");
      run_marker();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("spawn")) begin
      take_turn("spawn");
      run_spawn();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("config")) begin
      take_turn("config");
      run_config();
      expect_lost_flags();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("backpressure")) begin
      take_turn("backpressure");
      run_backpressure();
      expect_lost_flags();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("rst")) begin
      take_turn("rst");
      run_rst();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("trst")) begin
      take_turn("trst");
      run_trst();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("reuse") || selected("retire")) begin
      take_turn(selected("retire") ? "retire" : "reuse");
      run_reuse();
      if (selected("retire"))
        run_retire();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("manchester")) begin
      take_turn("manchester");
      run_manchester();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("wrap")) begin
      take_turn("wrap");
      run_wrap();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("bits")) begin
      take_turn("bits");
      run_bits();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("generation")) begin
      take_turn("generation");
      run_generation();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("takes")) begin
      take_turn("takes");
      run_takes();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("rst_async")) begin
      take_turn("rst_async");
      run_rst_async();
      end_turn();
    end
  end

  initial begin
    @(powered);
    if (selected("capture")) begin
      take_turn("capture");
      run_capture();
      end_turn();
    end
  end

  task automatic finish_test();
    idle(100);
    if (model.markers.size() != 0 || model.statuses.size() != 0)
      fail("records still expected at the end");
    $display("%0d words accepted in %0d cycles; %0d marker reports and %0d status records checked",
             accepted_words, cycle, markers_seen, statuses_seen);
    $display("model: %s", model_summary());
    foreach (model.holds[k])
      $display("sweep hold %0d: word accepted in cycle %0d, evt_ready low from %0d to %0d, %0d cycles",
               model.holds[k].kind, model.holds[k].accepted, model.holds[k].from, model.holds[k].to,
               model.holds[k].to - model.holds[k].from);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

endmodule
