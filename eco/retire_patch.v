// Gate-level patch for the retire over full-width time, laid onto the
// release 1.0 database by eco/retire.tcl. Each output replaces the net on one
// pin of the 1.0 netlist, and each *_old input is the net that was there.

module mdec_eco_far (
  input  logic [16:0] base,
  input  logic [14:0] head_low,
  input  logic [31:0] now,
  output logic        far
);

  logic [32:0] step;

  assign step = {1'b0, base, head_low} - {1'b0, now};
  assign far = step[32] | (step[31:15] != 17'd0);

endmodule

module mdec_eco_spawn #(
  parameter int N_ENGINES = 48,
  parameter int CLUSTERS = 6
) (
  input  logic                 plan_spawn,
  input  logic [CLUSTERS-1:0]  best_valid,
  input  logic [5:0]           plan_engine,
  output logic [N_ENGINES-1:0] spawn_en
);

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      spawn_en[e] = plan_spawn & ~(|best_valid) & (plan_engine == 6'(e));
    end
  end

endmodule

// Age tests of one engine, beside its time registers. An engine is stale for
// the match when the event is a far step or its 16-bit age has bit 15 set,
// and it has expired for the event at edge 7 likewise if it is in use.
module mdec_eco_age (
  input  logic [15:0] match_time,
  input  logic        match_far,
  input  logic [15:0] event_time,
  input  logic        event_far,
  input  logic [15:0] last_time,
  input  logic        event_valid,
  input  logic        in_use,
  output logic        match_stale,
  output logic        expired
);

  logic [15:0] match_age;
  logic [15:0] event_age;

  assign match_age = match_time - last_time;
  assign event_age = event_time - last_time;
  assign match_stale = match_far | match_age[15];
  assign expired = event_valid & in_use & (event_far | event_age[15]);

endmodule

// New next-state and enable inputs of one engine, on top of the 15-bit tests
// that the 1.0 logic makes, beside the registers and clock gates they feed
module mdec_eco_gate (
  input  logic match_stale,
  input  logic expired,
  input  logic spawn_en,
  input  logic match_d_old,
  input  logic in_use_d_old,
  input  logic commit_d_old,
  input  logic emit_d_old,
  input  logic state_en_old,
  input  logic life_en_old,
  output logic match_d,
  output logic in_use_d,
  output logic commit_d,
  output logic emit_d,
  output logic state_en,
  output logic life_en
);

  assign match_d = match_d_old & ~match_stale;
  assign in_use_d = in_use_d_old & ~expired;
  assign commit_d = commit_d_old & ~expired;
  assign emit_d = emit_d_old & ~expired;
  assign state_en = (state_en_old & ~expired) | spawn_en;
  assign life_en = life_en_old | expired;

endmodule

module mdec_eco_patch #(
  parameter int N_ENGINES = 48,
  parameter int CLUSTERS = 6
) (
  input  logic [16:0]                 base,
  input  logic [14:0]                 head_low,
  input  logic [31:0]                 now,
  output logic                        head_far,
  input  logic                        plan_spawn,
  input  logic [CLUSTERS-1:0]         best_valid,
  input  logic [5:0]                  plan_engine,
  input  logic [N_ENGINES-1:0][15:0]  match_time,
  input  logic [N_ENGINES-1:0]        match_far,
  input  logic [N_ENGINES-1:0][15:0]  event_time,
  input  logic [N_ENGINES-1:0]        event_far,
  input  logic [N_ENGINES-1:0][15:0]  last_time,
  input  logic [N_ENGINES-1:0]        event_valid,
  input  logic [N_ENGINES-1:0]        in_use,
  input  logic [N_ENGINES-1:0]        match_d_old,
  input  logic [N_ENGINES-1:0]        in_use_d_old,
  input  logic [N_ENGINES-1:0]        commit_d_old,
  input  logic [N_ENGINES-1:0]        emit_d_old,
  input  logic [N_ENGINES-1:0]        state_en_old,
  input  logic [N_ENGINES-1:0]        life_en_old,
  output logic [N_ENGINES-1:0]        match_d,
  output logic [N_ENGINES-1:0]        in_use_d,
  output logic [N_ENGINES-1:0]        commit_d,
  output logic [N_ENGINES-1:0]        emit_d,
  output logic [N_ENGINES-1:0]        state_en,
  output logic [N_ENGINES-1:0]        life_en
);

  logic [N_ENGINES-1:0] spawn_en;

  mdec_eco_far u_far (
    .base     (base),
    .head_low (head_low),
    .now      (now),
    .far      (head_far)
  );

  mdec_eco_spawn #(.N_ENGINES(N_ENGINES), .CLUSTERS(CLUSTERS)) u_spawn (
    .plan_spawn  (plan_spawn),
    .best_valid  (best_valid),
    .plan_engine (plan_engine),
    .spawn_en    (spawn_en)
  );

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    logic match_stale;
    logic expired;

    mdec_eco_age u_age (
      .match_time  (match_time[e]),
      .match_far   (match_far[e]),
      .event_time  (event_time[e]),
      .event_far   (event_far[e]),
      .last_time   (last_time[e]),
      .event_valid (event_valid[e]),
      .in_use      (in_use[e]),
      .match_stale (match_stale),
      .expired     (expired)
    );

    mdec_eco_gate u_gate (
      .match_stale  (match_stale),
      .expired      (expired),
      .spawn_en     (spawn_en[e]),
      .match_d_old  (match_d_old[e]),
      .in_use_d_old (in_use_d_old[e]),
      .commit_d_old (commit_d_old[e]),
      .emit_d_old   (emit_d_old[e]),
      .state_en_old (state_en_old[e]),
      .life_en_old  (life_en_old[e]),
      .match_d      (match_d[e]),
      .in_use_d     (in_use_d[e]),
      .commit_d     (commit_d[e]),
      .emit_d       (emit_d[e]),
      .state_en     (state_en[e]),
      .life_en      (life_en[e])
    );
  end

endmodule
