// Reference model of perdido_mdec as seen at its ports
//
// The testbench hands the model every accepted word with the cycle of its
// acceptance. The model works out the word's issue cycle from the input
// buffer rule and then runs it through the maps, the classifier, the engine
// stage and the frame decoder, in issue order and at once. Engine changes are
// kept as timed effects so that each event sees exactly the engine states that
// its issue cycle allows. The map sweep never delays an accepted word, so its
// holds only enter the check of evt_ready. Expected records collect in two
// ordered queues.

package mdec_model_pkg;

  localparam int MAX_ENGINES = 64;
  localparam int CELLS = 128 * 128;
  localparam int QUEUE_RECORDS = 64;
  localparam int SETTLE_CYCLES = 64;

  // map sweep holds
  // A jump holds evt_ready low from the cycle after its acceptance until
  // 2,066 cycles after its issue. The pass rule may hold it while the stream
  // time runs 12,288 us or more past the start of the last completed pass,
  // for at most two passes of 2,053 cycles. It must hold it after an event
  // that runs that far past the stream time of one pass before.
  localparam longint JUMP_REACH = 4096;
  localparam int JUMP_HOLD = 2066;
  localparam longint PASS_REACH = 12288;
  localparam int PASS_HOLD_LIMIT = 2 * 2053 + 64;
  // Three sweep passes in traffic. The stream time at the start of the last
  // completed pass is no older than this, so a shorter look back would flag a
  // legal hold.
  localparam int SWEEP_LOOK_BACK = 3 * 4096;
  // A pass takes at least this long while no hold speeds the sweep up. The
  // margin covers the cycles between issue, the pass end and evt_ready.
  localparam int PASS_CYCLES = 4096;
  localparam int PASS_MARGIN = 64;

  // bit queue
  localparam int BIT_QUEUE = 8;
  localparam int BIT_ARRIVAL = 9;
  localparam int BIT_TAKE_CYCLES = 3;

  typedef struct {
    bit        in_use;
    bit [3:0]  gen;
    bit [3:0]  cls;
    bit [11:0] half;
    bit [10:0] px;
    bit [10:0] py;
    bit [10:0] sx;
    bit [10:0] sy;
    bit [2:0]  n;
    bit [31:0] last_t;
    bit        edge_pol;
    bit [14:0] edge_t;
    bit        locked;
    bit        mid;
    longint    freed_at;
    int        epoch;
    int        spawned;
  } engine_t;

  typedef struct {
    longint  at;
    int      engine;
    bit      free;
    engine_t state;
  } effect_t;

  typedef struct {
    longint   cycle;
    int       engine;
    bit [3:0] cls;
    bit [7:0] x;
    bit [7:0] y;
  } spawn_t;

  typedef struct {
    int        engine;
    engine_t   state;
    bit        value;
    bit [31:0] full_time;
    longint    arrival;
  } bit_record_t;

  typedef struct {
    int        kind;
    bit [31:0] data;
    longint    accepted;
    longint    earliest;
    longint    expected;
    longint    from;
    longint    to;
  } hold_t;

  typedef struct {
    longint    cycle;
    bit [31:0] stream_time;
  } stream_mark_t;

  typedef struct {
    bit [63:0] beat0;
    bit [63:0] beat1;
    longint    issue;
    bit [6:0]  addr;
    bit [23:0] low;
    bit [23:0] high;
    int        markers_low;
    int        markers_high;
  } record_t;

  function automatic bit [7:0] crc8(bit [31:0] id);
    bit [7:0] crc;
    bit       feedback;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ id[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [47:0] frame_bits(bit [31:0] id);
    return {8'hB2, id, crc8(id)};
  endfunction

  function automatic int distance(int ax, int ay, int bx, int by);
    int dx;
    int dy;
    dx = ax > bx ? ax - bx : bx - ax;
    dy = ay > by ? ay - by : by - ay;
    return dx + dy;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit [15:0] saturating_increment(bit [15:0] value);
    return value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  function automatic bit [2:0] bank_of(bit [31:0] word);
    return {word[24], word[17:16]};
  endfunction

  class mdec_model;

    int        n_engines;
    bit        gen_check = 1'b1;
    bit        four_bit_gen = 1'b0;
    bit        history_survives_reset = 1'b0;

    // configuration
    bit [23:0] window [16];
    bit [7:0]  match_radius;
    bit [7:0]  merge_radius;
    bit [3:0]  stable_min;
    bit [14:0] retire_time;
    bit [16:0] base;

    // counters
    bit [15:0] bit_drops;
    bit [15:0] report_drops;
    bit [15:0] type_drops;
    bit [15:0] spawn_drops;
    bit [15:0] read_drops;

    // maps over full-width time
    bit        last_pol [CELLS];
    bit [31:0] last_time [CELLS];
    int        last_stream [CELLS];
    bit [15:0] period_map [CELLS];
    bit [31:0] stream_time;
    int        stream;
    stream_mark_t stream_marks [$];
    stream_mark_t pass_marks [$];

    // sweep holds in progress
    bit        jump_active;
    hold_t     jump_hold;
    bit        pass_active;
    hold_t     pass_hold;
    hold_t     holds [$];
    longint    last_hold_end;
    longint    pass_due;
    longint    pass_due_accepted;
    bit [31:0] pass_due_time;
    bit [31:0] pass_due_start;

    // input buffer
    longint    held_accept [$];
    longint    held_issue [$];
    bit [1:0]  held_kind [$];
    longint    last_issue;
    bit        issued_any;
    bit        last_was_event;
    bit [2:0]  last_bank;

    // engines
    engine_t   engine [MAX_ENGINES];
    effect_t   pending [$];
    spawn_t    spawn_log [$];

    // bit queue and frame decoder
    bit_record_t bit_queue [$];
    longint    next_take;
    int        bits_dropped;
    bit [63:0] history [MAX_ENGINES];
    bit [3:0]  history_gen [MAX_ENGINES];
    int        history_spawned [MAX_ENGINES];
    int        history_count [MAX_ENGINES];
    longint    respawn_at [MAX_ENGINES];
    int        respawn_serial [MAX_ENGINES];
    int        queue_peak;
    int        late_bits;
    longint    frame_at [$];

    // report queue
    record_t   markers [$];
    record_t   statuses [$];
    longint    marker_issue [$];
    bit        stalled;
    int        stall_fill;
    bit        read_pending;
    record_t   pending_status;
    bit        lost;

    // activity, for checks on the stimulus
    int        events;
    int        transitions;
    int        classified;
    int        spawns;
    int        joins;
    int        updates;
    int        merges;
    int        retires;
    int        stale_drops;
    int        self_retired_drops;
    int        bits;
    int        frames;
    int        sweep_holds;
    int        pass_holds;
    int        pass_holds_due;
    bit [31:0] ids [$];

    function new(int engines = 0);
      n_engines = engines;
      reset();
    endfunction

    // reset and map clear
    function void reset();
      for (int k = 0; k < 16; k++)
        window[k] = '0;
      match_radius = 8'd16;
      merge_radius = 8'd4;
      stable_min = 4'd3;
      retire_time = 15'd8000;
      base = '0;
      bit_drops = '0;
      report_drops = '0;
      type_drops = '0;
      spawn_drops = '0;
      read_drops = '0;
      for (int c = 0; c < CELLS; c++) begin
        last_pol[c] = 1'b0;
        last_time[c] = '0;
        last_stream[c] = 0;
        period_map[c] = '0;
      end
      stream_time = '0;
      stream = 0;
      stream_marks.delete();
      stream_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: 0});
      pass_marks.delete();
      pass_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: 0});
      jump_active = 1'b0;
      pass_active = 1'b0;
      last_hold_end = -(longint'(1) << 60);
      pass_due = -1;
      bit_queue.delete();
      next_take = 0;
      held_accept.delete();
      held_issue.delete();
      held_kind.delete();
      last_issue = 0;
      issued_any = 1'b0;
      last_was_event = 1'b0;
      last_bank = '0;
      for (int e = 0; e < MAX_ENGINES; e++) begin
        engine[e] = '{default: '0};
        engine[e].freed_at = -1000;
        respawn_at[e] = -1;
        respawn_serial[e] = 0;
        if (!history_survives_reset) begin
          history[e] = '0;
          history_gen[e] = '0;
          history_spawned[e] = 0;
          history_count[e] = 0;
        end
      end
      pending.delete();
      spawn_log.delete();
      markers.delete();
      statuses.delete();
      marker_issue.delete();
      stalled = 1'b0;
      stall_fill = 0;
      read_pending = 1'b0;
      lost = 1'b0;
    endfunction

    // input buffer and issue rule
    function longint accept(bit [1:0] kind, bit [31:0] data, longint cycle);
      longint at;
      bit     jump;
      if (kind == 2'd3) begin
        type_drops = saturating_increment(type_drops);
        widen_type_reads(cycle);
        return -1;
      end
      at = cycle + 1;
      if (issued_any && at <= last_issue)
        at = last_issue + 1;
      if (kind == 2'd2 && issued_any && at < last_issue + 11)
        at = last_issue + 11;
      if (kind == 2'd0 && issued_any && last_was_event && last_bank == bank_of(data) && at == last_issue + 1)
        at = at + 1;
      jump = kind == 2'd0 && ({base, data[14:0]} < stream_time
                              || longint'({base, data[14:0]}) >= longint'(stream_time) + JUMP_REACH);
      if (kind == 2'd0 && !jump && pass_hold_due(cycle, {base, data[14:0]})) begin
        pass_due = cycle + 1;
        pass_due_accepted = cycle;
        pass_due_time = {base, data[14:0]};
        pass_due_start = pass_marks[0].stream_time;
        pass_holds_due++;
      end
      held_accept.push_back(cycle);
      held_kind.push_back(kind);
      held_issue.push_back(at);
      issue(kind, data, at);
      if (jump) begin
        jump_active = 1'b1;
        jump_hold = '{kind: 1, data: data, accepted: cycle, earliest: at, expected: at + JUMP_HOLD,
                      from: cycle + 1, to: -1};
        sweep_holds++;
      end
      return at;
    endfunction

    function void issue(bit [1:0] kind, bit [31:0] data, longint at);
      issued_any = 1'b1;
      last_issue = at;
      last_was_event = kind == 2'd0;
      last_bank = bank_of(data);
      case (kind)
        2'd0: process_event(data, at);
        2'd1: base = data[16:0];
        default: process_config(data, at);
      endcase
    endfunction

    // whether the pass rule may hold evt_ready; stream time only grows
    // within a stream, so the oldest mark inside the look back is the lowest
    function bit pass_hold_allowed(longint cycle);
      while (stream_marks.size() > 1 && stream_marks[1].cycle <= cycle - SWEEP_LOOK_BACK)
        void'(stream_marks.pop_front());
      return longint'(stream_time) >= longint'(stream_marks[0].stream_time) + PASS_REACH;
    endfunction

    // whether the pass rule must hold evt_ready after an event accepted in
    // this cycle. With no hold in the last pass, every pass that ended by now
    // started at least one pass ago, at a stream time no later than the one
    // then.
    function bit pass_hold_due(longint cycle, bit [31:0] full);
      while (pass_marks.size() > 1 && pass_marks[1].cycle <= cycle - PASS_CYCLES + PASS_MARGIN)
        void'(pass_marks.pop_front());
      if (jump_active || pass_active || cycle - last_hold_end < PASS_CYCLES + PASS_MARGIN)
        return 1'b0;
      return longint'(full) >= longint'(pass_marks[0].stream_time) + PASS_REACH;
    endfunction

    // evt_ready in a cycle, against the input buffer rule and the sweep
    // holds; an empty string when it is right
    function string check_ready(longint cycle, logic ready);
      bit expected;
      if (pass_due >= 0 && cycle >= pass_due) begin
        pass_due = -1;
        if (ready === 1'b1)
          return $sformatf("evt_ready 1 in cycle %0d, after the event of %0d us accepted in cycle %0d, 12,288 us or more past %0d us a pass before",
                           cycle, pass_due_time, pass_due_accepted, pass_due_start);
      end
      expected = ready_expected(cycle);
      if (jump_active && cycle < jump_hold.expected)
        expected = 1'b0;
      if (jump_active && cycle == jump_hold.expected) begin
        // The forced pass leaves every entry near the jump's time, which
        // starts the next pass.
        jump_active = 1'b0;
        jump_hold.to = cycle;
        holds.push_back(jump_hold);
        stream_marks.delete();
        stream_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: stream_time});
        pass_marks.delete();
        pass_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: stream_time});
        last_hold_end = cycle;
        if (ready !== 1'b1)
          return $sformatf("evt_ready %b in cycle %0d, expected to rise 2,066 cycles after the jump issued in %0d",
                           ready, cycle, jump_hold.earliest);
      end
      if (ready === expected) begin
        if (pass_active) begin
          pass_active = 1'b0;
          pass_hold.to = cycle;
          holds.push_back(pass_hold);
          last_hold_end = cycle;
        end
        return "";
      end
      if (expected && ready === 1'b0 && pass_hold_allowed(cycle)) begin
        if (!pass_active) begin
          pass_active = 1'b1;
          pass_hold = '{kind: 2, data: '0, accepted: -1, earliest: cycle, expected: -1, from: cycle, to: -1};
          pass_holds++;
        end
        if (cycle - pass_hold.from > PASS_HOLD_LIMIT)
          return $sformatf("sweep pass hold from cycle %0d longer than two passes", pass_hold.from);
        return "";
      end
      if (jump_active)
        return $sformatf("evt_ready %b in cycle %0d, during the hold after the jump accepted in cycle %0d",
                         ready, cycle, jump_hold.accepted);
      return $sformatf("evt_ready %b with %0d words in the input buffer (oldest of type %0d), expected %b",
                       ready, occupancy(cycle), oldest_kind(cycle), expected);
    endfunction

    // words issued long ago
    function void forget_issued(longint cycle);
      while (held_issue.size() > 0 && held_issue[0] < cycle - 16) begin
        void'(held_issue.pop_front());
        void'(held_accept.pop_front());
        void'(held_kind.pop_front());
      end
    endfunction

    // words in the buffer during a cycle
    function int occupancy(longint cycle);
      int count;
      forget_issued(cycle);
      count = 0;
      foreach (held_issue[k])
        if (held_accept[k] < cycle && held_issue[k] >= cycle)
          count++;
      return count;
    endfunction

    // evt_ready in a cycle: high when the input buffer is empty at the start
    // of the cycle or its word is issued in that cycle
    function bit ready_expected(longint cycle);
      forget_issued(cycle);
      foreach (held_issue[k])
        if (held_accept[k] < cycle && held_issue[k] >= cycle)
          return held_issue[k] == cycle;
      return 1'b1;
    endfunction

    // kind of the oldest word in the buffer during a cycle, or -1
    function int oldest_kind(longint cycle);
      foreach (held_issue[k])
        if (held_accept[k] < cycle && held_issue[k] >= cycle)
          return held_kind[k];
      return -1;
    endfunction

    // a reserved word accepted while a read of type_drops waits for issue
    function void widen_type_reads(longint cycle);
      for (int k = statuses.size() - 1; k >= 0; k--)
        if (statuses[k].addr == 7'h22 && statuses[k].issue > cycle + 1)
          statuses[k].high = statuses[k].high + 1;
      if (read_pending && pending_status.addr == 7'h22 && pending_status.issue > cycle + 1)
        pending_status.high = pending_status.high + 1;
    endfunction

    // configuration words
    function void process_config(bit [31:0] data, longint at);
      bit [6:0]  addr;
      bit [23:0] value;
      addr = data[30:24];
      value = data[23:0];
      if (data[31]) begin
        make_status(addr, at);
        return;
      end
      if (addr < 7'h10)
        window[addr[3:0]] = value;
      else if (addr == 7'h10)
        match_radius = value[7:0];
      else if (addr == 7'h11)
        merge_radius = value[7:0];
      else if (addr == 7'h12)
        stable_min = value[3:0];
      else if (addr == 7'h13)
        retire_time = value[14:0];
    endfunction

    function bit decoded(bit [31:0] id);
      foreach (ids[k])
        if (ids[k] == id)
          return 1'b1;
      return 1'b0;
    endfunction

    // engines in use once every change already decided has taken effect
    function int engines_in_use();
      engine_t after [MAX_ENGINES];
      int      count;
      after = engine;
      foreach (pending[k])
        apply_effect(pending[k], after);
      count = 0;
      for (int e = 0; e < n_engines; e++)
        if (after[e].in_use)
          count++;
      return count;
    endfunction

    function int engines_counted();
      int count;
      count = 0;
      for (int e = 0; e < n_engines; e++)
        if (engine[e].in_use)
          count++;
      return count;
    endfunction

    function void make_status(bit [6:0] addr, longint at);
      record_t   record;
      bit [23:0] value;
      apply_until(at);
      take_bits(at);
      value = '0;
      if (addr < 7'h10)
        value = window[addr[3:0]];
      else case (addr)
        7'h10: value = {16'd0, match_radius};
        7'h11: value = {16'd0, merge_radius};
        7'h12: value = {20'd0, stable_min};
        7'h13: value = {9'd0, retire_time};
        7'h20: value = {8'd0, bit_drops};
        7'h21: value = {8'd0, report_drops};
        7'h22: value = {8'd0, type_drops};
        7'h23: value = {8'd0, spawn_drops};
        7'h24: value = {8'd0, read_drops};
        7'h25: value = engines_counted();
        7'h26: value = n_engines;
        default: value = '0;
      endcase
      record = '{default: '0};
      record.issue = at;
      record.addr = addr;
      record.low = value;
      record.high = value;
      if (addr == 7'h26 && n_engines == 0) begin
        record.low = 24'd16;
        record.high = 24'd48;
      end
      record.beat1 = {2'b01, 62'd0};
      record.markers_high = marker_issue.size();
      record.markers_low = 0;
      foreach (marker_issue[k])
        if (marker_issue[k] <= at - SETTLE_CYCLES)
          record.markers_low = k + 1;
      if (!stalled) begin
        statuses.push_back(record);
      end else if (stall_fill < QUEUE_RECORDS) begin
        // A frame taken in the cycle before the issue or later is offered
        // to the queue after this status record enters.
        record.markers_high = 0;
        foreach (marker_issue[k])
          if (marker_issue[k] < at - 1)
            record.markers_high = k + 1;
        record.markers_low = record.markers_high;
        statuses.push_back(record);
        stall_fill++;
      end else if (read_pending) begin
        read_drops = saturating_increment(read_drops);
      end else begin
        read_pending = 1'b1;
        pending_status = record;
      end
    endfunction

    // report queue held by the host
    function void stall_begin();
      stalled = 1'b1;
      stall_fill = 0;
    endfunction

    // The host takes one record while the queue is full, and a waiting
    // status record takes its place ahead of any marker report.
    function void stall_take();
      stall_fill--;
      if (read_pending) begin
        pending_status.markers_low = marker_issue.size();
        pending_status.markers_high = marker_issue.size();
        statuses.push_back(pending_status);
        read_pending = 1'b0;
        stall_fill++;
      end
    endfunction

    function void stall_end();
      stalled = 1'b0;
      if (read_pending) begin
        pending_status.markers_low = marker_issue.size();
        pending_status.markers_high = marker_issue.size();
        statuses.push_back(pending_status);
        read_pending = 1'b0;
      end
    endfunction

    function void make_marker(bit [31:0] id, bit [31:0] full_time, bit [10:0] px, bit [10:0] py,
                              int engine_number, bit [3:0] cls, longint at);
      record_t record;
      frames++;
      ids.push_back(id);
      if (stalled && stall_fill >= QUEUE_RECORDS) begin
        report_drops = saturating_increment(report_drops);
        lost = 1'b1;
        return;
      end
      if (stalled)
        stall_fill++;
      record = '{default: '0};
      record.issue = at;
      record.beat0 = {full_time, id};
      record.beat1 = {2'b00, 18'd0, cls, 1'b0, lost, 6'(engine_number), 5'd0, py, 5'd0, px};
      lost = 1'b0;
      markers.push_back(record);
      marker_issue.push_back(at);
    endfunction

    // maps and classifier
    function void process_event(bit [31:0] word, longint at);
      bit        polarity;
      bit [7:0]  x;
      bit [7:0]  y;
      bit [14:0] t;
      bit [31:0] full;
      int        place;
      bit [15:0] period;
      longint    dt;
      bit        in_range;
      int        h;
      int        s;
      int        q;
      bit        is_classified;
      int        cls;
      bit        step_back;
      polarity = word[31];
      y = word[30:23];
      x = word[22:15];
      t = word[14:0];
      full = {base, t};
      place = {y[7:1], x[7:1]};

      // an earlier event starts a new stream, with every entry out of range
      step_back = full < stream_time;
      if (step_back) begin
        stream++;
        stream_marks.delete();
        stream_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: full});
        pass_marks.delete();
        pass_marks.push_back('{cycle: -(longint'(1) << 60), stream_time: full});
      end
      stream_time = full;
      stream_marks.push_back('{cycle: at, stream_time: full});
      pass_marks.push_back('{cycle: at, stream_time: full});

      period = period_map[place];
      events++;
      is_classified = 1'b0;
      cls = 0;
      if (polarity != last_pol[place]) begin
        transitions++;
        in_range = last_stream[place] == stream;
        dt = longint'(full) - longint'(last_time[place]);
        last_pol[place] = polarity;
        last_time[place] = full;
        last_stream[place] = stream;
        h = period[11:0];
        s = period[15:12];
        q = h >> 2;
        if (!in_range || dt == 0 || dt > 4095)
          period = '0;
        else if (h != 0 && magnitude(int'(dt) - h) <= q)
          period = {4'(s == 15 ? 15 : s + 1), 12'(h)};
        else if (h != 0 && magnitude(int'(dt) - 2 * h) <= q)
          period = {4'(s == 15 ? 15 : s + 1), 12'(h)};
        else if (h != 0 && magnitude(2 * int'(dt) - h) <= q)
          period = {4'(s == 15 ? 15 : s + 1), 12'(dt)};
        else
          period = {4'd0, 12'(dt)};
        period_map[place] = period;
        if (period[15:12] >= stable_min) begin
          for (int k = 15; k >= 0; k--)
            if (window[k][11:0] != 0 && period[11:0] >= window[k][11:0] && period[11:0] <= window[k][23:12]) begin
              is_classified = 1'b1;
              cls = k;
            end
        end
      end
      if (is_classified)
        classified++;
      engine_stage(at, polarity, x, y, full, step_back, is_classified, 4'(cls), period[11:0]);
    endfunction

    // timed engine changes
    function void add_effect(longint at, int number, bit free, engine_t state);
      effect_t effect;
      int      k;
      effect.at = at;
      effect.engine = number;
      effect.free = free;
      effect.state = state;
      k = pending.size();
      while (k > 0 && pending[k - 1].at > at)
        k--;
      pending.insert(k, effect);
    endfunction

    function void apply_effect(effect_t effect, ref engine_t table_ [MAX_ENGINES]);
      if (effect.free) begin
        if (table_[effect.engine].in_use) begin
          table_[effect.engine].in_use = 1'b0;
          table_[effect.engine].freed_at = effect.at;
          table_[effect.engine].epoch++;
        end
      end else begin
        table_[effect.engine] = effect.state;
      end
    endfunction

    function void apply_until(longint at);
      while (pending.size() > 0 && pending[0].at <= at) begin
        apply_effect(pending[0], engine);
        void'(pending.pop_front());
      end
    endfunction

    // Ages are taken over the full 32-bit time, and a step back expires
    // every engine whatever its age.
    function bit expired(engine_t state, bit [31:0] full, bit step_back);
      return step_back || longint'(full) - longint'(state.last_t) > longint'(retire_time);
    endfunction

    function void engine_stage(longint i, bit polarity, bit [7:0] x, bit [7:0] y, bit [31:0] full,
                               bit step_back, bit is_classified, bit [3:0] cls, bit [11:0] half);
      engine_t seen [MAX_ENGINES];
      engine_t latest [MAX_ENGINES];
      bit      merge_free [MAX_ENGINES];
      engine_t state;
      int      winner;
      int      best;
      int      d;
      bit      joined;
      bit      updated;

      // state at the end of i + 5 and of i + 7
      apply_until(i + 5);
      seen = engine;
      latest = engine;
      foreach (merge_free[e])
        merge_free[e] = 1'b0;
      foreach (pending[k]) begin
        if (pending[k].at <= i + 7)
          apply_effect(pending[k], latest);
        else if (pending[k].at == i + 8 && pending[k].free)
          merge_free[pending[k].engine] = 1'b1;
      end

      // match
      winner = -1;
      joined = 1'b0;
      updated = 1'b0;
      if (is_classified) begin
        best = 1 << 20;
        for (int e = 0; e < n_engines; e++) begin
          if (!seen[e].in_use || seen[e].cls != cls || expired(seen[e], full, step_back))
            continue;
          d = distance(x, y, seen[e].px >> 3, seen[e].py >> 3);
          if (d <= match_radius && d < best) begin
            best = d;
            winner = e;
          end
        end
        if (winner >= 0 && (!latest[winner].in_use || latest[winner].epoch != seen[winner].epoch
                            || merge_free[winner])) begin
          stale_drops++;
          winner = -2;
        end else if (winner >= 0 && expired(latest[winner], full, step_back)) begin
          self_retired_drops++;
          winner = -2;
        end
      end

      // join a spawn of the two cycles before
      if (is_classified && winner == -1) begin
        best = 1 << 20;
        foreach (spawn_log[k]) begin
          if (spawn_log[k].cycle != i - 1 && spawn_log[k].cycle != i - 2)
            continue;
          if (spawn_log[k].cls != cls || !latest[spawn_log[k].engine].in_use)
            continue;
          d = distance(x, y, spawn_log[k].x, spawn_log[k].y);
          if (d <= match_radius && (d < best || (d == best && spawn_log[k].engine < winner))) begin
            best = d;
            winner = spawn_log[k].engine;
          end
        end
        // the join target is chosen without the age
        if (winner >= 0 && expired(latest[winner], full, step_back)) begin
          self_retired_drops++;
          winner = -2;
        end else if (winner >= 0) begin
          joined = 1'b1;
          joins++;
        end
      end

      // update, join or spawn
      if (winner >= 0) begin
        update(i, winner, latest[winner], polarity, x, y, full);
        updated = 1'b1;
      end else if (is_classified && winner == -1) begin
        for (int e = 0; e < n_engines; e++) begin
          if (!latest[e].in_use && latest[e].freed_at <= i + 5) begin
            winner = e;
            break;
          end
        end
        if (winner >= 0) begin
          state = latest[winner];
          state.in_use = 1'b1;
          state.gen = state.gen + 4'd1;
          state.cls = cls;
          state.half = half;
          state.px = 11'(x) << 3;
          state.py = 11'(y) << 3;
          state.sx = '0;
          state.sy = '0;
          state.n = '0;
          state.last_t = full;
          state.edge_t = full[14:0];
          state.edge_pol = polarity;
          state.locked = 1'b0;
          state.mid = 1'b0;
          state.epoch = state.epoch + 1;
          state.spawned = state.spawned + 1;
          respawn_at[winner] = i + 8;
          respawn_serial[winner] = state.spawned;
          add_effect(i + 8, winner, 1'b0, state);
          spawn_log.push_back('{cycle: i, engine: winner, cls: cls, x: x, y: y});
          spawns++;
        end else begin
          spawn_drops = saturating_increment(spawn_drops);
        end
      end
      while (spawn_log.size() > 0 && spawn_log[0].cycle < i - 2)
        void'(spawn_log.pop_front());

      // retire
      for (int e = 0; e < n_engines; e++) begin
        if (latest[e].in_use && expired(latest[e], full, step_back)) begin
          add_effect(i + 8, e, 1'b1, latest[e]);
          retires++;
        end
      end

      // merge, against the states at the end of i + 8
      if (updated)
        merge_check(i, winner);
    endfunction

    function void update(longint i, int w, engine_t state, bit polarity, bit [7:0] x, bit [7:0] y,
                         bit [31:0] full);
      int d;
      int q;
      int h;
      bit emit;
      bit long_edge;
      bit short_edge;
      if (state.n == 3'd7) begin
        state.px = state.sx + 11'(x);
        state.py = state.sy + 11'(y);
        state.sx = '0;
        state.sy = '0;
        state.n = '0;
      end else begin
        state.sx = state.sx + 11'(x);
        state.sy = state.sy + 11'(y);
        state.n = state.n + 3'd1;
      end
      state.last_t = full;
      emit = 1'b0;
      if (polarity != state.edge_pol) begin
        d = (int'(full[14:0]) - int'(state.edge_t)) & 32'h7FFF;
        state.edge_t = full[14:0];
        state.edge_pol = polarity;
        h = state.half;
        q = h >> 2;
        long_edge = magnitude(d - 2 * h) <= q;
        short_edge = magnitude(d - h) <= q;
        if (long_edge) begin
          emit = 1'b1;
          state.locked = 1'b1;
          state.mid = 1'b1;
        end else if (short_edge) begin
          if (state.locked && state.mid) begin
            state.mid = 1'b0;
          end else if (state.locked) begin
            emit = 1'b1;
            state.mid = 1'b1;
          end
        end else begin
          state.locked = 1'b0;
          state.mid = 1'b0;
        end
      end
      updates++;
      add_effect(i + 8, w, 1'b0, state);
      if (emit)
        decode_bit(w, state, polarity, full, i);
    endfunction

    function void merge_check(longint i, int w);
      engine_t after [MAX_ENGINES];
      int      d;
      after = engine;
      foreach (pending[k])
        if (pending[k].at <= i + 8)
          apply_effect(pending[k], after);
      if (!after[w].in_use)
        return;
      for (int e = 0; e < n_engines; e++) begin
        if (e == w || !after[e].in_use || after[e].cls != after[w].cls)
          continue;
        d = (magnitude(int'(after[w].px) - int'(after[e].px)) >> 3)
            + (magnitude(int'(after[w].py) - int'(after[e].py)) >> 3);
        if (d <= merge_radius) begin
          add_effect(i + 10, w, 1'b1, after[w]);
          merges++;
          return;
        end
      end
    endfunction

    // bit queue
    // A bit arrives at the end of cycle i + 9. The decoder takes the oldest
    // bit at most once every BIT_TAKE_CYCLES cycles, from the cycle after its
    // arrival on. A bit taken in the cycle of an arrival still fills its
    // entry when the arriving bit is counted against the eight.
    function void decode_bit(int w, engine_t state, bit value, bit [31:0] full_time, longint i);
      bit_record_t record;
      bits++;
      record = '{engine: w, state: state, value: value, full_time: full_time, arrival: i + BIT_ARRIVAL};
      take_bits(record.arrival - 1);
      if (bit_queue.size() >= BIT_QUEUE) begin
        bit_drops = saturating_increment(bit_drops);
        bits_dropped++;
        return;
      end
      bit_queue.push_back(record);
      if (bit_queue.size() > queue_peak)
        queue_peak = bit_queue.size();
    endfunction

    // every take up to the end of a cycle
    function void take_bits(longint cycle);
      bit_record_t record;
      longint      take;
      while (bit_queue.size() > 0) begin
        take = bit_queue[0].arrival + 1;
        if (take < next_take)
          take = next_take;
        if (take > cycle)
          return;
        record = bit_queue.pop_front();
        next_take = take + BIT_TAKE_CYCLES;
        frame_bit(record.engine, record.state, record.value, record.full_time, take);
      end
    endfunction

    // Take cycle of the first queued bit that completes a frame, or -1,
    // worked out on copies of the histories so that nothing is taken.
    function longint frame_due();
      bit [63:0] last [int];
      int        count [int];
      bit [3:0]  gen [int];
      int        spawned [int];
      longint    take;
      longint    earliest;
      int        w;
      earliest = next_take;
      foreach (bit_queue[k]) begin
        w = bit_queue[k].engine;
        take = bit_queue[k].arrival + 1;
        if (take < earliest)
          take = earliest;
        earliest = take + BIT_TAKE_CYCLES;
        if (!last.exists(w)) begin
          last[w] = history[w];
          count[w] = history_count[w];
          gen[w] = history_gen[w];
          spawned[w] = history_spawned[w];
        end
        if (gen_check && (bit_queue[k].state.gen != gen[w]
                          || (!four_bit_gen && bit_queue[k].state.spawned != spawned[w]))) begin
          gen[w] = bit_queue[k].state.gen;
          spawned[w] = bit_queue[k].state.spawned;
          count[w] = 0;
        end
        last[w] = {last[w][62:0], bit_queue[k].value};
        if (count[w] < 64)
          count[w]++;
        if (count[w] >= 48 && last[w][47:40] == 8'hB2 && crc8(last[w][39:8]) == last[w][7:0])
          return take;
      end
      return -1;
    endfunction

    // frame decoder
    // The count restarts with the first bit of each spawn, however many
    // spawns came between two bits, so the 4-bit gen alone cannot tell. A bit
    // still queued when its engine spawns again belongs to the old count.
    // With four_bit_gen set the model compares the gen alone.
    function void frame_bit(int w, engine_t state, bit value, bit [31:0] full_time, longint at);
      bit [47:0] last48;
      if (state.spawned < respawn_serial[w] && respawn_at[w] <= at)
        late_bits++;
      if (gen_check && (state.gen != history_gen[w] || (!four_bit_gen && state.spawned != history_spawned[w]))) begin
        history_gen[w] = state.gen;
        history_spawned[w] = state.spawned;
        history_count[w] = 0;
      end
      history[w] = {history[w][62:0], value};
      if (history_count[w] < 64)
        history_count[w]++;
      last48 = history[w][47:0];
      if (history_count[w] >= 48 && last48[47:40] == 8'hB2 && crc8(last48[39:8]) == last48[7:0]) begin
        frame_at.push_back(at);
        make_marker(last48[39:8], full_time, state.px, state.py, w, state.cls, at);
        history_count[w] = 0;
      end
    endfunction

  endclass

endpackage
