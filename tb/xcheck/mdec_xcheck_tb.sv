// Four-state check: no control output is unknown once the resets have acted

`timescale 1ns / 1ps

module mdec_xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] evt_data = '0;
  logic [1:0]  evt_type = '0;
  logic        evt_valid = 1'b0;
  logic        evt_ready;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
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

  always #3.9215 clk = ~clk;
  always #25 test_tck = ~test_tck;

  logic [24:0] controls;
  assign controls = {evt_ready, rpt_valid, rpt_last, test_tdo, scan_out, scan_phase};

  int unsigned unknown_cycles = 0;
  bit          checking = 1'b0;
  bit          skip_reset;

  always @(posedge clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("XCHECK unknown control output at %0t: %b", $time, controls);
      end
    end
  end

  initial begin
    skip_reset = $test$plusargs("no_reset");

    // Both resets, apart from each other
    #20;
    if (!skip_reset) begin
      rst_n = 1'b0;
      test_trst_n = 1'b0;
    end
    #100;
    test_trst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // Through the map clear and a few words
    repeat (2100) @(posedge clk);
    evt_data = {1'b1, 8'd10, 8'd20, 15'd100};
    evt_valid = 1'b1;
    repeat (8) @(posedge clk);
    evt_type = 2'd2;
    evt_data = {8'h a6, 24'd0};
    @(posedge clk);
    evt_valid = 1'b0;
    repeat (100) @(posedge clk);

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d cycles", 2212);
    end else begin
      $error("XCHECK FAIL: unknown control outputs in %0d cycles", unknown_cycles);
    end
    $finish;
  end

endmodule
