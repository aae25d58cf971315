// Scan shift through every chain of a gate netlist, in the tester's sequence
`timescale 1ns/1ps

module scan_flush_tb;
  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = CHAINS / GROUPS;
  localparam time CLK_HALF = 5ns;
  localparam time TCK_HALF = 25ns;
  localparam int SHOWN_ERRORS = 20;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] evt_data = '0;
  logic [1:0]  evt_type = '0;
  logic        evt_valid = 1'b0;
  wire         evt_ready;
  wire  [63:0] rpt_data;
  wire         rpt_last;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;
  logic        test_tck = 1'b0;
  logic        test_trst_n = 1'b0;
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

  // Chains as the tester sees them
  // Each model holds what its chain should hold, scan_in side first, with -1
  // for contents that no load has set yet. The value is kept apart from X,
  // which a two-state simulator does not keep.
  int   length [CHAINS];
  int   model [CHAINS][$];
  int   longest;
  int   shortest;
  int   loads;
  int   seed;
  int   checked;
  int   expected_checks;
  int   errors;
  int   unknown;
  int   unloaded_unknown;
  int   chain_errors [CHAINS];
  int   toggles;
  int   bits;
  logic last_bit [CHAINS];

  task automatic tck_cycle(input logic tms, input logic tdi);
    test_tms = tms;
    test_tdi = tdi;
    #TCK_HALF test_tck = 1'b1;
    #TCK_HALF test_tck = 1'b0;
  endtask

  task automatic clk_cycle();
    #CLK_HALF clk = 1'b1;
    #CLK_HALF clk = 1'b0;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR %s", text);
  endtask

  // Phase g is high for two clk edges in every four, from edge g + 1 on.
  function automatic logic [3:0] phases_after(input int edges);
    logic [3:0] phases;
    for (int group = 0; group < GROUPS; group++) begin
      phases[group] = edges >= group + 1 && (edges - group - 1) % 4 < 2;
    end
    return phases;
  endfunction

  // Chain lengths, one line per chain
  task automatic read_lengths(input string file_name);
    int file;
    int count;
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "cannot open %s", file_name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d", length[chain]);
      if (count != 1 || length[chain] < 1) $fatal(1, "%s gives no length for chain %0d", file_name, chain);
    end
    $fclose(file);
  endtask

  initial begin
    string chains_file;
    string vcd_file;
    int    shifts;

    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("loads=%d", loads)) loads = 3;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (loads < 2) $fatal(1, "+loads must be 2 or more, so that one unload is checked");
    read_lengths(chains_file);
    longest = 0;
    shortest = length[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      repeat (length[chain]) model[chain].push_back(-1);
      chain_errors[chain] = 0;
      last_bit[chain] = 1'b0;
    end
    expected_checks = 0;
    for (int chain = 0; chain < CHAINS; chain++) expected_checks += loads * longest - length[chain];
    shifts = loads * longest;
    void'($urandom(seed));

    // Activity of the whole run for the shift power analysis. The first load
    // replaces the reset contents, so the activity is steady from the second
    // load on.
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end

    // Test mode through the test register
    // The first edge with test_tms high loads the shift register, eight
    // edges shift in bit 0 first, and the edge with test_tms low updates.
    #20ns test_trst_n = 1'b1;
    tck_cycle(1'b1, 1'b0);
    for (int index = 0; index < 8; index++) tck_cycle(1'b1, index == 0);
    tck_cycle(1'b0, 1'b0);
    #TCK_HALF;

    // The core copy of test_mode passes its synchronizer, then the tester
    // holds rst_n high for the whole shift with clk stopped low.
    repeat (4) clk_cycle();
    #CLK_HALF rst_n = 1'b1;
    #CLK_HALF;
    if (scan_out !== 16'd0) fail($sformatf("scan_out %h before shift, not 0", scan_out));
    if (scan_phase !== 4'd0) fail($sformatf("scan_phase %b before shift, not 0", scan_phase));

    // Shift
    // Group g moves on clk edges g + 1, g + 5 and so on, so its scan_out is
    // read and its scan_in set while clk is low ahead of each such edge.
    scan_en = 1'b1;
    #CLK_HALF;
    for (int edge_index = 1; edge_index <= GROUPS * shifts; edge_index++) begin
      int group;
      int shift;
      group = (edge_index - 1) % GROUPS;
      shift = (edge_index - 1) / GROUPS;
      if (scan_phase !== phases_after(edge_index - 1)) begin
        fail($sformatf("scan_phase %b before clk edge %0d, not %b", scan_phase, edge_index, phases_after(edge_index - 1)));
      end
      for (int index = 0; index < CHAINS_PER_GROUP; index++) begin
        int   chain;
        int   expected;
        logic bit_in;
        chain = CHAINS_PER_GROUP * group + index;
        expected = model[chain][$];
        if (expected >= 0) begin
          checked++;
          unknown += int'($isunknown(scan_out[chain]));
          if (scan_out[chain] !== 1'(expected)) begin
            chain_errors[chain]++;
            fail($sformatf("chain %0d load %0d shift %0d: scan_out %b, expected %0d",
              chain, shift / longest, shift % longest, scan_out[chain], expected));
          end
        end else begin
          unloaded_unknown += int'($isunknown(scan_out[chain]));
        end
        bit_in = 1'($urandom);
        if (shift > 0) begin
          bits++;
          toggles += int'(bit_in != last_bit[chain]);
        end
        last_bit[chain] = bit_in;
        scan_in[chain] = bit_in;
        model[chain].push_front(int'(bit_in));
        void'(model[chain].pop_back());
      end
      clk_cycle();
    end

    // Leave shift with clk stopped low
    scan_en = 1'b0;
    #CLK_HALF;
    if (scan_out !== 16'd0) fail($sformatf("scan_out %h after shift, not 0", scan_out));
    if (scan_phase !== 4'd0) fail($sformatf("scan_phase %b after shift, not 0", scan_phase));

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] > 0) $display("CHAIN %0d wrong bits %0d of %0d", chain, chain_errors[chain], loads * longest - length[chain]);
    end
    $display("chains %0d to %0d flops, %0d loads, %0d bits checked of %0d expected, %0d errors, %0d unknown",
      shortest, longest, loads, checked, expected_checks, errors, unknown);
    $display("unknown in the first unload %0d bits", unloaded_unknown);
    $display("FIGURE scan_toggle_pct %0.1f", 100.0 * toggles / bits);
    if (errors == 0 && checked == expected_checks) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d errors, %0d of %0d bits checked", errors, checked, expected_checks);
    end
  end

endmodule
