// Ingress takes words from the readout into the input register and issues
// them in order, at most one a cycle, into the issue register (edge 0). An
// event waits a cycle behind an event of the same bank, and a configuration
// word waits until 11 cycles have passed since the last issue, so that nothing
// before it is still on its way to the engines. Events are never held for the
// map sweep. Instead evt_ready stays low after an event that jumps in time,
// until the drain and a forced sweep pass are over, and while the next head
// runs too far ahead of the last completed pass.

module mdec_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] evt_data,
  input  logic [1:0]  evt_type,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic        clear_busy,
  input  logic        pass_end,
  input  logic        sweep_forced,
  output logic        sweep_hold,
  output logic        sweep_force,
  output logic [14:0] stream_time,
  output logic        iss_valid,
  output logic [1:0]  iss_kind,
  output logic [31:0] iss_data,
  output logic [16:0] iss_base,
  output logic        iss_jump,
  output logic        iss_far,
  output logic        cfg_we,
  output logic        cfg_re,
  output logic [6:0]  cfg_addr,
  output logic [23:0] cfg_wdata,
  output logic        type_drop
);

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_BASE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;
  localparam logic [32:0] JUMP_WINDOW = 33'd4096;
  localparam logic [32:0] AHEAD_WINDOW = 33'd12288;

  logic        head_valid;
  logic [31:0] head_data;
  logic [1:0]  head_kind;
  logic        head_jump;
  logic [3:0]  idle_cycles;
  logic [16:0] base;

  logic [31:0] now;
  logic [31:0] pass_start;
  logic [31:0] last_pass_start;
  logic        jump_hold;
  logic        ahead_hold;
  logic        forced_busy;

  logic        head_event;
  logic [31:0] head_time;
  logic        bank_wait;
  logic        drain_wait;
  logic        issue;
  logic        issue_event;
  logic        force_start;
  logic        forced_end;
  logic        accept;
  logic        take;

  logic        head_valid_next;
  logic [31:0] head_data_next;
  logic [1:0]  head_kind_next;
  logic        head_event_valid;
  logic        port_event;
  logic [3:0]  idle_next;
  logic [16:0] base_next;
  logic [31:0] now_next;
  logic [31:0] pass_start_next;
  logic [31:0] last_pass_start_next;
  logic        forced_busy_next;
  logic [32:0] head_jump_limit;
  logic [32:0] now_jump_limit;
  logic [32:0] pass_ahead_limit;
  logic [32:0] last_pass_ahead_limit;
  logic [32:0] ahead_limit;
  logic        head_base;
  logic        port_jump_head;
  logic        port_jump_now;
  logic        port_jump_new_base;
  logic        port_ahead_new_base;
  logic        port_jump;
  logic        port_ahead;
  logic        head_ahead;
  logic        now_ahead;
  logic        jump_hold_next;
  logic        ahead_next;
  logic        bank_wait_next;
  logic        drain_wait_next;
  logic        ready_next;
  logic [32:0] head_step;
  logic        head_far;

  // Issue rule
  assign head_event = head_kind == KIND_EVENT;
  assign head_time = {base, head_data[14:0]};
  assign bank_wait = iss_valid & (iss_kind == KIND_EVENT) & head_event
                   & ({head_data[24], head_data[17:16]} == {iss_data[24], iss_data[17:16]});
  assign drain_wait = (head_kind == KIND_CONFIG) & (idle_cycles < DRAIN_CYCLES);
  assign issue = head_valid & ~bank_wait & ~drain_wait;
  assign issue_event = issue & head_event;

  // Input register
  // While evt_ready is high the register is free at the end of the cycle, so
  // it loads the port unconditionally and only head_valid waits for a word.
  assign accept = evt_valid & evt_ready;
  assign take = accept & (evt_type != KIND_RESERVED);
  assign head_valid_next = take | (head_valid & ~issue);
  assign head_data_next = evt_ready ? evt_data : head_data;
  assign head_kind_next = evt_ready ? evt_type : head_kind;
  assign head_event_valid = head_valid & head_event;
  assign port_event = take & (evt_type == KIND_EVENT);
  assign idle_next = issue ? 4'd1 : (idle_cycles == DRAIN_CYCLES) ? DRAIN_CYCLES : idle_cycles + 4'd1;

  // Stream time and pass starts
  // A time-base word never waits, so the base needs no issue term.
  assign base_next = head_base ? head_data[16:0] : base;
  assign now_next = issue_event ? head_time : now;

  always_comb begin
    if (force_start) begin
      pass_start_next = now;
      last_pass_start_next = now;
    end else if (pass_end) begin
      pass_start_next = now;
      last_pass_start_next = pass_start;
    end else begin
      pass_start_next = pass_start;
      last_pass_start_next = last_pass_start;
    end
  end

  // Forced pass
  // It starts once the jump event has issued and nothing else has for 11
  // cycles, so that its map write has landed. The head is empty by then,
  // because evt_ready fell right after the jump event was taken.
  assign force_start = jump_hold & ~forced_busy & ~head_valid & (idle_cycles == DRAIN_CYCLES);
  assign forced_end = pass_end & sweep_forced;
  assign forced_busy_next = force_start | (forced_busy & ~forced_end);

  // Time limits
  // Everything here comes from registers except the port word, which only
  // meets the limits with its 15 time bits, in a 15-bit compare. The upper
  // bits are compared with the base apart. A port word is only taken while
  // the head is empty or issues, so the event before it is the head event if
  // there is one and otherwise the last issued event.
  function automatic logic at_or_above(input logic [32:0] limit, input logic [16:0] upper, input logic [14:0] low);
    return ({1'b0, upper} > limit[32:15]) | (({1'b0, upper} == limit[32:15]) & (low >= limit[14:0]));
  endfunction

  assign head_jump_limit = {1'b0, head_time} + JUMP_WINDOW;
  assign now_jump_limit = {1'b0, now} + JUMP_WINDOW;
  assign pass_ahead_limit = {1'b0, pass_start} + AHEAD_WINDOW;
  assign last_pass_ahead_limit = {1'b0, last_pass_start} + AHEAD_WINDOW;
  assign ahead_limit = pass_end ? pass_ahead_limit : last_pass_ahead_limit;

  // Jump rule, on the port word against the event before it. A time-base
  // word at the head gives the port word its base, and both bases are
  // compared ahead of the select.
  assign head_base = head_valid & (head_kind == KIND_BASE);
  assign port_jump_head = ~at_or_above({1'b0, head_time}, base, evt_data[14:0])
                        | at_or_above(head_jump_limit, base, evt_data[14:0]);
  assign port_jump_now = ~at_or_above({1'b0, now}, base, evt_data[14:0])
                       | at_or_above(now_jump_limit, base, evt_data[14:0]);
  assign port_jump_new_base = ~at_or_above({1'b0, now}, head_data[16:0], evt_data[14:0])
                            | at_or_above(now_jump_limit, head_data[16:0], evt_data[14:0]);

  always_comb begin
    if (head_event_valid) begin
      port_jump = port_jump_head;
    end else if (head_base) begin
      port_jump = port_jump_new_base;
    end else begin
      port_jump = port_jump_now;
    end
  end

  assign jump_hold_next = (port_event & port_jump) | (jump_hold & ~forced_end);

  // Pass rule, on the next head event, else on the stream time. Both are
  // the head's time while the head is an event, whether it issues or not.
  // The forced pass start is left out of the limit, because the jump rule
  // holds evt_ready low then anyway.
  assign port_ahead_new_base = at_or_above(ahead_limit, head_data[16:0], evt_data[14:0]);
  assign port_ahead = head_base ? port_ahead_new_base : at_or_above(ahead_limit, base, evt_data[14:0]);
  assign head_ahead = at_or_above(ahead_limit, base, head_data[14:0]);
  assign now_ahead = at_or_above(ahead_limit, now[31:15], now[14:0]);

  always_comb begin
    if (port_event) begin
      ahead_next = port_ahead;
    end else if (head_event_valid) begin
      ahead_next = head_ahead;
    end else begin
      ahead_next = now_ahead;
    end
  end

  // The issue rule one cycle ahead, on the next state, so that evt_ready
  // comes from a register and still rises in the cycle that the head issues.
  assign bank_wait_next = issue_event & (head_kind_next == KIND_EVENT)
                        & ({head_data_next[24], head_data_next[17:16]} == {head_data[24], head_data[17:16]});
  assign drain_wait_next = (head_kind_next == KIND_CONFIG) & (idle_next < DRAIN_CYCLES);
  assign ready_next = ~clear_busy & ~jump_hold_next & ~ahead_next
                    & (~head_valid_next | (~bank_wait_next & ~drain_wait_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      evt_ready <= 1'b0;
      type_drop <= 1'b0;
      idle_cycles <= DRAIN_CYCLES;
      iss_valid <= 1'b0;
      base <= 17'd0;
      now <= 32'd0;
      pass_start <= 32'd0;
      last_pass_start <= 32'd0;
      jump_hold <= 1'b0;
      ahead_hold <= 1'b0;
      forced_busy <= 1'b0;
      sweep_force <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      evt_ready <= ready_next;
      type_drop <= accept & (evt_type == KIND_RESERVED);
      idle_cycles <= idle_next;
      iss_valid <= issue;
      base <= base_next;
      now <= now_next;
      pass_start <= pass_start_next;
      last_pass_start <= last_pass_start_next;
      jump_hold <= jump_hold_next;
      ahead_hold <= ahead_next;
      forced_busy <= forced_busy_next;
      sweep_force <= force_start;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= head_data_next;
    head_kind <= head_kind_next;
    head_jump <= evt_ready ? port_jump : head_jump;
  end

  // Far step
  // An event that issues 32,768 us or more after the event issued before it,
  // or earlier than it, retires every engine. The engines keep 16 time bits,
  // which tell every shorter step exactly.
  assign head_step = {1'b0, head_time} - {1'b0, now};
  assign head_far = head_step[32] | (head_step[31:15] != 17'd0);

  // Issue register
  always_ff @(posedge clk) begin
    iss_kind <= head_kind;
    iss_data <= head_data;
    iss_jump <= head_jump;
    iss_far <= head_far;
  end

  // The base register changes only when a time-base word issues, so for
  // every later word it already is the base in force.
  assign iss_base = base;

  assign cfg_we = iss_valid & (iss_kind == KIND_CONFIG) & ~iss_data[31];
  assign cfg_re = iss_valid & (iss_kind == KIND_CONFIG) & iss_data[31];
  assign cfg_addr = iss_data[30:24];
  assign cfg_wdata = iss_data[23:0];

  // Sweep controls
  assign sweep_hold = jump_hold | ahead_hold;
  assign stream_time = now[14:0];

endmodule
