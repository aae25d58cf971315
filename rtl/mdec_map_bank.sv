// The bank holds the last-transition and period entries of one eighth of the
// cells, one SRAM per map. An event reads both words at edge 1, the words are
// caught in flops at the SRAM pins at edge 2, and the update logic writes both
// new entries at edge 3. A read always takes the port, so a write that meets
// one waits a cycle in the write register, which also forwards its entries to
// an event of the same cell that read the array before they arrived. On port
// cycles that no event or clear takes, a sweep reads the last-transition words
// in turn and moves the stored time of every old entry to 8,192 us before the
// stream time, which keeps the 15-bit times exact. An event that jumps in time
// takes its entry as out of range, and the forced pass after it moves every
// entry but the one that event wrote.

module mdec_map_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rd,
  input  logic [8:0]  word,
  input  logic [1:0]  lane,
  input  logic        pol,
  input  logic [14:0] timestamp,
  input  logic        jump,
  input  logic        clr,
  input  logic [8:0]  clr_word,
  input  logic        sweep_credit,
  input  logic        sweep_start,
  input  logic        sweep_forced,
  input  logic [14:0] sweep_time,
  output logic        sweep_done,
  output logic        res_valid,
  output logic        res_trans,
  output logic [3:0]  res_stab,
  output logic [11:0] res_half,
  output logic        res_wb
);

  logic        valid1;
  logic [8:0]  word1;
  logic [1:0]  lane1;
  logic        pol1;
  logic [14:0] time1;
  logic        jump1;

  logic        valid2;
  logic [8:0]  word2;
  logic [1:0]  lane2;
  logic        pol2;
  logic [14:0] time2;
  logic        jump2;
  logic        forward2;
  logic [63:0] last_word2;
  logic [63:0] period_word2;

  logic        wr_valid;
  logic        wr_pending;
  logic [8:0]  wr_word;
  logic [1:0]  wr_lane;
  logic [15:0] wr_last;
  logic [15:0] wr_period;

  logic [15:0] last_old;
  logic [15:0] period_old;
  logic [14:0] old_time;
  logic [14:0] half;
  logic [14:0] quarter;
  logic [3:0]  stab;
  logic        trans;
  logic [14:0] interval;
  logic [11:0] short_interval;
  logic        out_of_range;

  // Only the sign bit of these sums is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] one_above_low;
  logic [14:0] one_below_high;
  logic [14:0] two_above_low;
  logic [14:0] two_below_high;
  logic [14:0] half_above_low;
  logic [14:0] half_below_high;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        near_one;
  logic        near_two;
  logic        near_half;
  logic [3:0]  stab_up;
  logic [15:0] last_new;
  logic [15:0] period_new;

  logic        write_event;
  logic        sram_en;
  logic        sram_we;
  logic [8:0]  sram_addr;
  logic [1:0]  write_lane;
  logic [15:0] write_period;
  logic [63:0] sram_mask;
  logic [63:0] last_din;
  logic [63:0] period_din;
  logic [63:0] last_dout;
  logic [63:0] period_dout;

  logic        credit_held;
  logic [8:0]  sweep_word;
  logic        sweep_valid1;
  logic        sweep_valid2;
  logic        event_write1;
  logic        port_free;
  logic        sweep_read;
  logic [3:0]  sweep_mark;
  logic        skip_valid;
  logic [8:0]  skip_word;
  logic [1:0]  skip_lane;
  logic        skip_here;

  // Only bit 14 of the age is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] sweep_age [4];
  /* verilator lint_on UNUSEDSIGNAL */

  logic        sweep_write;
  logic        sweep_advance;
  logic [14:0] sweep_entry_time;
  logic        last_en;
  logic        last_we;
  logic [8:0]  last_addr;
  logic [15:0] last_entry;
  logic [63:0] last_mask;

  // Pipeline valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= rd;
      valid2 <= valid1;
    end
  end

  // Clock gates
  // The read data is caught only in the cycle after a read of its array, and
  // the clock gate keeps the straight path from the pins that a load mux
  // would break. The result gate also opens in reset, so that the zero
  // results load on a clock edge as well, because a simulation that starts
  // with the reset already low never sees its falling edge.
  logic issue_clk;
  logic read_clk;
  logic last_clk;
  logic write_clk;
  logic result_clk;

  mdec_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (rd),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  mdec_clock_gate u_read_gate (
    .clk     (clk),
    .en      (valid1),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  mdec_clock_gate u_last_gate (
    .clk     (clk),
    .en      (valid1 | sweep_valid1),
    .test_en (scan_en),
    .gclk    (last_clk)
  );

  mdec_clock_gate u_write_gate (
    .clk     (clk),
    .en      (valid2 | sweep_valid2),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  mdec_clock_gate u_result_gate (
    .clk     (clk),
    .en      (valid2 | res_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  // Event fields
  always_ff @(posedge issue_clk) begin
    word1 <= word;
    lane1 <= lane;
    pol1 <= pol;
    time1 <= timestamp;
    jump1 <= jump;
  end

  always_ff @(posedge read_clk) begin
    word2 <= word1;
    lane2 <= lane1;
    pol2 <= pol1;
    time2 <= time1;
    jump2 <= jump1;
  end

  // Read data straight from the SRAM pins
  // In test mode the bypass turns the update logic into a path into these
  // flops, which capture must meet.
  always_ff @(posedge read_clk) begin
    period_word2 <= period_dout;
  end

  always_ff @(posedge last_clk) begin
    last_word2 <= last_dout;
  end

  // Forwarding. For an event issued in cycle i, the only earlier update that
  // the array can miss at its read (edge i+1) is that of the previous event of
  // this bank when it was issued in cycle i-2: its write met our read and went
  // in at i+2. Cycle i-1 never issues to this bank, and an event of cycle i-3
  // or before wrote by edge i, since the read that could have moved its write
  // would have come from cycle i-1. The write register loads on every update
  // and cycle i+2 brings none here, so it holds the newest entries of the bank
  // and a match on word and lane is exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward2 <= 1'b0;
    end else begin
      forward2 <= wr_valid & (wr_word == word1) & (wr_lane == lane1);
    end
  end

  assign last_old = forward2 ? wr_last : last_word2[lane2*16 +: 16];
  assign period_old = forward2 ? wr_period : period_word2[lane2*16 +: 16];

  // Update of both entries
  assign old_time = last_old[14:0];
  assign half = {3'd0, period_old[11:0]};
  assign quarter = {5'd0, period_old[11:2]};
  assign stab = period_old[15:12];
  assign trans = pol2 ^ last_old[15];
  assign interval = time2 - old_time;
  assign short_interval = interval[11:0];
  assign out_of_range = jump2 | (time2 == old_time) | (interval[14:12] != 3'd0);

  // Each window test |a - b| <= q is done as two signed sums whose sign is
  // bit 14. For an interval of 1 to 4095 every sum lies within 2^14 of zero,
  // so the 15-bit wrap of the time does not matter, and each test costs one
  // carry chain instead of a subtraction followed by a comparison. With half
  // 0 every window is empty for a nonzero interval, which makes the separate
  // test for half 0 unnecessary.
  assign one_above_low = time2 - old_time - half + quarter;
  assign one_below_high = old_time - time2 + half + quarter;
  assign two_above_low = time2 - old_time - (half << 1) + quarter;
  assign two_below_high = old_time - time2 + (half << 1) + quarter;
  assign half_above_low = (time2 << 1) - (old_time << 1) - half + quarter;
  assign half_below_high = (old_time << 1) - (time2 << 1) + half + quarter;
  assign near_one = ~one_above_low[14] & ~one_below_high[14];
  assign near_two = ~two_above_low[14] & ~two_below_high[14];
  assign near_half = ~half_above_low[14] & ~half_below_high[14];
  assign stab_up = (stab == 4'd15) ? 4'd15 : stab + 4'd1;

  always_comb begin
    if (!trans) begin
      period_new = period_old;
    end else if (out_of_range) begin
      period_new = 16'd0;
    end else if (near_one | near_two) begin
      period_new = {stab_up, half[11:0]};
    end else if (near_half) begin
      period_new = {stab_up, short_interval};
    end else begin
      period_new = {4'd0, short_interval};
    end
  end

  assign last_new = trans ? {pol2, time2} : last_old;

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_pending <= 1'b0;
    end else begin
      wr_valid <= wr_valid | valid2;
      wr_pending <= valid2 & rd;
    end
  end

  // A sweep write to the cell in the write register moves its time there
  // too, or a later event of that cell would be forwarded the old time.
  always_ff @(posedge write_clk) begin
    if (valid2) begin
      wr_word <= word2;
      wr_lane <= lane2;
      wr_last <= last_new;
      wr_period <= period_new;
    end else if (sweep_write && wr_word == sweep_word && sweep_mark[wr_lane]) begin
      wr_last[14:0] <= sweep_entry_time;
    end
  end

  // Sweep
  // A word is read on a free port cycle k and judged in k + 2 from
  // last_word2. The write goes in at k + 2 only if that cycle is free too and
  // no event wrote in k + 1, since such a write may have changed the word
  // after our read. Otherwise the credit stays and the word is read again. An
  // event read in k + 1 is harmless, because its own write comes later.
  assign write_event = valid2 | wr_pending;
  assign port_free = ~rd & ~clr & ~write_event;
  assign sweep_read = credit_held & ~sweep_done & ~sweep_valid1 & ~sweep_valid2 & port_free;

  // The jump event's own lane keeps its new entry through the forced pass.
  // A non-transition left the lane old, so it is swept like the rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
    end else if (valid2 && jump2) begin
      skip_valid <= trans;
    end else if (sweep_start && sweep_forced) begin
      skip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2 && jump2) begin
      skip_word <= word2;
      skip_lane <= lane2;
    end
  end

  assign skip_here = skip_valid & (skip_word == sweep_word);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sweep_age[l] = sweep_time - last_word2[l*16 +: 15];
      if (sweep_forced) begin
        sweep_mark[l] = ~(skip_here & (skip_lane == 2'(l)));
      end else begin
        sweep_mark[l] = sweep_age[l][14];
      end
    end
  end

  assign sweep_write = sweep_valid2 & (sweep_mark != 4'd0) & port_free & ~event_write1;
  assign sweep_advance = sweep_valid2 & ((sweep_mark == 4'd0) | sweep_write);
  assign sweep_entry_time = sweep_time - 15'd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_held <= 1'b0;
      sweep_word <= 9'd0;
      sweep_done <= 1'b0;
      sweep_valid1 <= 1'b0;
      sweep_valid2 <= 1'b0;
      event_write1 <= 1'b0;
    end else begin
      event_write1 <= write_event;
      if (sweep_start) begin
        credit_held <= 1'b0;
        sweep_word <= 9'd0;
        sweep_done <= 1'b0;
        sweep_valid1 <= 1'b0;
        sweep_valid2 <= 1'b0;
      end else begin
        credit_held <= (credit_held & ~sweep_advance) | (sweep_credit & ~sweep_done);
        sweep_valid1 <= sweep_read;
        sweep_valid2 <= sweep_valid1;
        if (sweep_advance) begin
          sweep_word <= sweep_word + 9'd1;
          sweep_done <= (sweep_word == 9'd511);
        end
      end
    end
  end

  // Bank port
  assign sram_en = rd | clr | write_event;
  assign sram_we = ~rd;
  assign res_wb = write_event & ~rd;

  always_comb begin
    if (rd) begin
      sram_addr = word;
    end else if (clr) begin
      sram_addr = clr_word;
    end else if (valid2) begin
      sram_addr = word2;
    end else begin
      sram_addr = wr_word;
    end
  end

  assign write_lane = valid2 ? lane2 : wr_lane;
  assign write_period = valid2 ? period_new : wr_period;

  // Every lane gets the entry and the mask picks one, so a clear writes
  // zero to the whole word. The mask is spelled out for each lane because a
  // part-select at a variable base reaches the flattened simulation model as
  // a select with a negative base, which Verilator reads without its offset.
  always_comb begin
    if (clr) begin
      sram_mask = {64{1'b1}};
      period_din = 64'd0;
    end else begin
      case (write_lane)
        2'd0: sram_mask = {48'd0, 16'hffff};
        2'd1: sram_mask = {32'd0, 16'hffff, 16'd0};
        2'd2: sram_mask = {16'd0, 16'hffff, 32'd0};
        default: sram_mask = {16'hffff, 48'd0};
      endcase
      period_din = {4{write_period}};
    end
  end

  // Last-transition port
  // The sweep comes last in every mux, so that the event read keeps its
  // path to the pins. Its mask leaves the polarity bits alone.
  assign last_en = sram_en | sweep_read | sweep_write;
  assign last_we = ~rd & ~sweep_read;

  always_comb begin
    if (rd) begin
      last_addr = word;
    end else if (clr) begin
      last_addr = clr_word;
    end else if (valid2) begin
      last_addr = word2;
    end else if (wr_pending) begin
      last_addr = wr_word;
    end else begin
      last_addr = sweep_word;
    end
  end

  always_comb begin
    if (valid2) begin
      last_entry = last_new;
    end else if (wr_pending) begin
      last_entry = wr_last;
    end else begin
      last_entry = {1'b0, sweep_entry_time};
    end
  end

  always_comb begin
    if (clr) begin
      last_mask = {64{1'b1}};
      last_din = 64'd0;
    end else if (write_event) begin
      last_mask = sram_mask;
      last_din = {4{last_entry}};
    end else begin
      for (int l = 0; l < 4; l++) begin
        last_mask[l*16 +: 16] = {1'b0, {15{sweep_mark[l]}}};
      end
      last_din = {4{last_entry}};
    end
  end

  mdec_sram_512x64 u_last (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (last_en),
    .we        (last_we),
    .addr      (last_addr),
    .din       (last_din),
    .mask      (last_mask),
    .dout      (last_dout)
  );

  mdec_sram_512x64 u_period (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (sram_en),
    .we        (sram_we),
    .addr      (sram_addr),
    .din       (period_din),
    .mask      (sram_mask),
    .dout      (period_dout)
  );

  // Result at edge 3
  // The controller ORs the results of all banks, so the fields go back to
  // zero in the cycle after a result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_trans <= 1'b0;
    end else begin
      res_valid <= valid2;
      res_trans <= valid2 & trans;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_stab <= 4'd0;
      res_half <= 12'd0;
    end else begin
      res_stab <= valid2 ? period_new[15:12] : 4'd0;
      res_half <= valid2 ? period_new[11:0] : 12'd0;
    end
  end

  // Reads in consecutive cycles would drop a waiting write and break the
  // forwarding above, so the issue rule must never let them through. Unknown
  // values before the first reset are not judged, nor test mode, where a
  // scan load leaves the pipeline in states that operation never makes.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(rd === 1'b1 && valid1 === 1'b1))
    else $error("mdec_map_bank: reads in consecutive cycles");

endmodule
