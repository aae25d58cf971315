// Directed unit test of the engine bus, track engines and track manager

`timescale 1ns / 1ps

module mdec_engines_tb;

  localparam int N_ENGINES = 40;

  logic        clk;
  logic [(N_ENGINES+7)/8-1:0] cluster_clk;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        cls_valid = 1'b0;
  logic        cls_hit = 1'b0;
  logic [3:0]  cls_class = '0;
  logic [11:0] cls_half = '0;
  logic [7:0]  cls_x = '0;
  logic [7:0]  cls_y = '0;
  logic        cls_pol = 1'b0;
  logic [14:0] cls_time = '0;
  logic [16:0] cls_base = '0;
  logic        cls_far = 1'b0;
  logic [7:0]  match_radius = 8'd16;
  logic [7:0]  merge_radius = 8'd4;
  logic [14:0] retire_time = 15'd8000;
  logic        bit_valid;
  logic        bit_value;
  logic [5:0]  bit_engine;
  logic [3:0]  bit_class;
  logic [10:0] bit_x;
  logic [10:0] bit_y;
  logic [31:0] bit_time;
  logic        trk_done;
  logic [5:0]  engines_used;
  logic        spawn_valid;
  logic [5:0]  spawn_engine;
  logic        spawn_drop;

  assign cluster_clk = {((N_ENGINES + 7) / 8){clk}};

  mdec_engine_bus #(.N_ENGINES(N_ENGINES)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // Bit records and counters
  typedef struct packed {
    logic        value;
    logic [5:0]  engine;
    logic [3:0]  cls;
    logic [10:0] x;
    logic [10:0] y;
    logic [31:0] time_full;
  } bit_record_t;

  bit_record_t bits [$];
  int          events_sent;
  int          tracks_done;
  int          spawn_drops;
  int          spawns [N_ENGINES];
  int          errors;
  int          errors_at_start;
  int          passed;
  int          failed;

  initial begin
    events_sent = 0;
    tracks_done = 0;
    spawn_drops = 0;
    errors = 0;
    errors_at_start = 0;
    passed = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    if (bit_valid) begin
      bits.push_back('{bit_value, bit_engine, bit_class, bit_x, bit_y, bit_time});
    end
    if (trk_done) begin
      tracks_done <= tracks_done + 1;
    end
    if (spawn_drop) begin
      spawn_drops <= spawn_drops + 1;
    end
    if (spawn_valid) begin
      spawns[spawn_engine] <= spawns[spawn_engine] + 1;
    end
  end

  // Stimulus
  task automatic send(input logic hit, input logic [3:0] k, input logic [7:0] x, input logic [7:0] y, input logic p, input logic [14:0] t);
    @(negedge clk);
    cls_valid = 1'b1;
    cls_hit = hit;
    cls_class = k;
    cls_half = 12'd500;
    cls_x = x;
    cls_y = y;
    cls_pol = p;
    cls_time = t;
    cls_far = 1'b0;
    events_sent++;
  endtask

  task automatic send_far(input logic hit, input logic [3:0] k, input logic [7:0] x, input logic [7:0] y, input logic p, input logic [14:0] t);
    send(hit, k, x, y, p, t);
    cls_far = 1'b1;
  endtask

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      cls_valid = 1'b0;
      cls_hit = 1'b0;
      cls_far = 1'b0;
    end
  endtask

  task automatic restart();
    idle(2);
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(2);
    bits.delete();
    events_sent = 0;
    tracks_done = 0;
    spawn_drops = 0;
    spawns = '{default: 0};
    match_radius = 8'd16;
    merge_radius = 8'd4;
    retire_time = 15'd8000;
    cls_base = '0;
    errors_at_start = errors;
  endtask

  task automatic expect_equal(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("ERROR %s is %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic finish_test(input string name);
    idle(12);
    expect_equal({name, ": trk_done pulses"}, tracks_done, events_sent);
    expect_equal({name, ": spawn drops"}, spawn_drops, 0);
    if (errors == errors_at_start) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  // Tests
  initial begin
    restart();

    // Back to back events of one marker
    send(1'b1, 4'd3, 8'd100, 8'd50, 1'b1, 15'd1000);
    idle(10);
    expect_equal("spawned engine 0 in use", int'(dut.in_use[0]), 1);
    expect_equal("engine 0 spawns", spawns[0], 1);
    expect_equal("engine 0 px", int'(dut.px[0]), 800);
    send(1'b1, 4'd3, 8'd102, 8'd51, 1'b0, 15'd1500);
    send(1'b1, 4'd3, 8'd104, 8'd49, 1'b1, 15'd2000);
    idle(10);
    expect_equal("engine 0 count after two", int'(dut.u_engine[0].count), 2);
    expect_equal("engine 0 sum x after two", int'(dut.u_engine[0].sum_x), 206);
    expect_equal("engine 0 sum y after two", int'(dut.u_engine[0].sum_y), 100);
    expect_equal("engine 0 last time", int'(dut.u_engine[0].last_time), 2000);
    expect_equal("engine 0 edge time", int'(dut.u_engine[0].edge_time), 2000);
    for (int k = 0; k < 6; k++) begin
      send(1'b1, 4'd3, 8'd100, 8'd50, 1'b1, 15'(2001 + k));
    end
    idle(10);
    expect_equal("engine 0 px after a window", int'(dut.px[0]), 806);
    expect_equal("engine 0 py after a window", int'(dut.py[0]), 400);
    expect_equal("engine 0 count after a window", int'(dut.u_engine[0].count), 0);
    expect_equal("engines in use", int'(engines_used), 1);
    expect_equal("bits", bits.size(), 0);
    finish_test("back to back updates");

    // Joins with spawns one and two cycles earlier
    restart();
    send(1'b1, 4'd5, 8'd30, 8'd200, 1'b1, 15'd100);
    send(1'b1, 4'd5, 8'd31, 8'd201, 1'b1, 15'd101);
    send(1'b1, 4'd5, 8'd32, 8'd199, 1'b1, 15'd102);
    send(1'b1, 4'd5, 8'd33, 8'd200, 1'b1, 15'd103);
    idle(10);
    expect_equal("engines in use after a burst", int'(engines_used), 1);
    expect_equal("engine 0 spawns", spawns[0], 1);
    expect_equal("engine 0 count", int'(dut.u_engine[0].count), 3);
    expect_equal("engine 0 sum x", int'(dut.u_engine[0].sum_x), 96);
    expect_equal("engine 0 sum y", int'(dut.u_engine[0].sum_y), 600);
    expect_equal("engine 1 spawns", spawns[1], 0);
    send(1'b1, 4'd5, 8'd120, 8'd120, 1'b1, 15'd200);
    send(1'b1, 4'd5, 8'd200, 8'd20, 1'b1, 15'd201);
    send(1'b1, 4'd5, 8'd121, 8'd120, 1'b1, 15'd202);
    send(1'b1, 4'd5, 8'd201, 8'd21, 1'b1, 15'd203);
    idle(10);
    expect_equal("engines in use after two new markers", int'(engines_used), 3);
    expect_equal("engine 1 count", int'(dut.u_engine[1].count), 1);
    expect_equal("engine 1 sum x", int'(dut.u_engine[1].sum_x), 121);
    expect_equal("engine 2 count", int'(dut.u_engine[2].count), 1);
    expect_equal("engine 2 sum x", int'(dut.u_engine[2].sum_x), 201);
    expect_equal("engine 0 count unchanged", int'(dut.u_engine[0].count), 3);
    finish_test("joins");

    // Nearest winner across clusters, lower engine on a tie
    restart();
    send(1'b1, 4'd1, 8'd50, 8'd50, 1'b1, 15'd100);
    for (int k = 1; k < 8; k++) begin
      send(1'b1, 4'd9, 8'(25 * k), 8'd200, 1'b1, 15'd100);
    end
    send(1'b1, 4'd1, 8'd80, 8'd50, 1'b1, 15'd100);
    idle(10);
    expect_equal("engines in use after nine spawns", int'(engines_used), 9);
    expect_equal("engine 7 x", int'(dut.px[7]), 8 * 175);
    expect_equal("engine 8 x", int'(dut.px[8]), 8 * 80);
    send(1'b1, 4'd1, 8'd65, 8'd50, 1'b1, 15'd200);
    idle(10);
    expect_equal("tie goes to engine 0", int'(dut.u_engine[0].count), 1);
    expect_equal("tie, engine 8", int'(dut.u_engine[8].count), 0);
    send(1'b1, 4'd1, 8'd66, 8'd50, 1'b1, 15'd300);
    idle(10);
    expect_equal("nearer engine 8 wins", int'(dut.u_engine[8].count), 1);
    expect_equal("engine 0 not updated", int'(dut.u_engine[0].count), 1);
    finish_test("nearest winner");

    // Merge with commits in flight
    restart();
    merge_radius = 8'd30;
    send(1'b1, 4'd2, 8'd60, 8'd60, 1'b1, 15'd100);
    idle(10);
    send(1'b1, 4'd2, 8'd80, 8'd60, 1'b1, 15'd200);
    idle(12);
    expect_equal("engines in use before the merge", int'(engines_used), 2);
    for (int k = 0; k < 5; k++) begin
      send(1'b1, 4'd2, 8'd81, 8'd60, 1'b1, 15'(300 + k));
    end
    idle(12);
    expect_equal("engine 1 in use after the merge", int'(dut.in_use[1]), 0);
    expect_equal("engine 1 count, two commits before the free", int'(dut.u_engine[1].count), 2);
    expect_equal("engine 1 sum x", int'(dut.u_engine[1].sum_x), 162);
    expect_equal("engine 1 last time", int'(dut.u_engine[1].last_time), 301);
    expect_equal("engine 0 in use", int'(dut.in_use[0]), 1);
    expect_equal("engine 0 count", int'(dut.u_engine[0].count), 0);
    send(1'b1, 4'd2, 8'd81, 8'd60, 1'b1, 15'd400);
    idle(10);
    expect_equal("engine 1 respawned", int'(dut.in_use[1]), 1);
    expect_equal("engine 1 spawns", spawns[1], 2);
    expect_equal("engine 1 px", int'(dut.px[1]), 648);
    expect_equal("engine 1 count after respawn", int'(dut.u_engine[1].count), 0);
    finish_test("merge with commits in flight");

    // Retire
    restart();
    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1000);
    idle(10);
    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd9000);
    idle(10);
    expect_equal("engine 0 at the retire time", int'(dut.in_use[0]), 1);
    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd9001);
    idle(10);
    expect_equal("engine 0 retired", int'(dut.in_use[0]), 0);
    expect_equal("engine 0 not spawned again", spawns[0], 1);
    expect_equal("expired engine not matched, engine 1 spawned", int'(dut.in_use[1]), 1);
    expect_equal("engine 1 last time", int'(dut.u_engine[1].last_time), 9001);
    expect_equal("engines in use", int'(engines_used), 1);
    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd17002);
    idle(10);
    expect_equal("engines in use after the last retire", int'(engines_used), 0);
    finish_test("retire");

    // Ages over 16 time bits: 32,768 us alias to 0 in 15 bits
    restart();
    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1000);
    idle(10);
    cls_base = 17'd1;
    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1000);
    idle(10);
    expect_equal("engine 0 retired 32768 us on", int'(dut.in_use[0]), 0);
    retire_time = 15'h7FFF;
    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1001);
    idle(10);
    cls_base = 17'd2;
    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1000);
    idle(10);
    expect_equal("engine 0 respawned and kept 32767 us on", int'(dut.in_use[0]), 1);
    expect_equal("engine 0 spawns after the respawn", spawns[0], 2);
    send(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1002);
    idle(10);
    expect_equal("engine 0 retired 32769 us on", int'(dut.in_use[0]), 0);
    expect_equal("engines in use", int'(engines_used), 0);
    finish_test("retire over 16 bits");

    // A far step retires every engine, and a classified far event at an
    // engine's own place spawns into a free one instead of matching it
    restart();
    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1000);
    send(1'b1, 4'd6, 8'd200, 8'd10, 1'b1, 15'd1001);
    idle(10);
    expect_equal("engines in use before the far steps", int'(engines_used), 2);
    send_far(1'b0, 4'd0, 8'd90, 8'd90, 1'b0, 15'd1002);
    idle(10);
    expect_equal("engines in use after an unclassified far step", int'(engines_used), 0);
    expect_equal("engine 0 not spawned again", spawns[0], 1);
    expect_equal("engine 1 not spawned again", spawns[1], 1);
    send(1'b1, 4'd4, 8'd10, 8'd10, 1'b1, 15'd1003);
    idle(10);
    expect_equal("engine 0 respawned", spawns[0], 2);
    send_far(1'b1, 4'd4, 8'd10, 8'd10, 1'b0, 15'd1004);
    idle(10);
    expect_equal("engine 0 retired by the far event", int'(dut.in_use[0]), 0);
    expect_equal("engine 0 spawns after the far event", spawns[0], 2);
    expect_equal("engine 1 spawned by the far event", int'(dut.in_use[1]), 1);
    expect_equal("engine 1 spawns", spawns[1], 2);
    expect_equal("engine 1 last time", int'(dut.u_engine[1].last_time), 1004);
    expect_equal("engines in use after the far event", int'(engines_used), 1);
    finish_test("far step");

    // Slicer on Manchester bits 0,0,1,1,0,0 at 500 us a half-bit
    // The two leading zeros come before the first long edge and are not
    // sliced, so the record carries 1,1,0,0.
    restart();
    cls_base = 17'h1a5c3;
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b1, 15'd20000);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b0, 15'd20500);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b1, 15'd21000);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b0, 15'd21500);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b1, 15'd22500);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b0, 15'd23000);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b1, 15'd23500);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b0, 15'd24500);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b1, 15'd25000);
    send(1'b1, 4'd7, 8'd120, 8'd120, 1'b0, 15'd25500);
    idle(12);
    expect_equal("bits emitted", bits.size(), 4);
    if (bits.size() == 4) begin
      expect_equal("bit 0", int'(bits[0].value), 1);
      expect_equal("bit 1", int'(bits[1].value), 1);
      expect_equal("bit 2", int'(bits[2].value), 0);
      expect_equal("bit 3", int'(bits[3].value), 0);
      expect_equal("bit engine", int'(bits[0].engine), 0);
      expect_equal("engine spawned once", spawns[0], 1);
      expect_equal("bit class", int'(bits[0].cls), 7);
      expect_equal("bit x", int'(bits[3].x), 960);
      expect_equal("bit y", int'(bits[3].y), 960);
      expect_equal("bit 0 time", int'(bits[0].time_full), int'({17'h1a5c3, 15'd22500}));
      expect_equal("bit 3 time", int'(bits[3].time_full), int'({17'h1a5c3, 15'd25500}));
    end
    finish_test("slicer");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mdec_engines_tb: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
