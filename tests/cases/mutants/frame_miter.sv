// Two frame decoders side by side. The second sees the generations of one
// engine renamed, as the mutated count of that engine gives them.

module frame_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_busy,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [5:0]  bit_engine,
  input  logic [3:0]  bit_gen,
  input  logic [3:0]  bit_class,
  input  logic [10:0] bit_x,
  input  logic [10:0] bit_y,
  input  logic [31:0] bit_time,
  input  logic        frame_ready,
  input  logic [63:0] bits_data,
  input  logic [63:0] meta_data,
  input  logic [63:0] bits_other,
  input  logic [63:0] meta_other
);

  localparam logic [5:0] ENGINE = 6'd38;

  function automatic logic [3:0] rename(input logic [3:0] gen);
    return gen ^ {gen[0], 3'd0};
  endfunction

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both copies power up alike, so the registers without a reset start
  // equal.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (a.history == b.history);
      assume (a.stored_gen == b.stored_gen);
      assume (a.stored_count == b.stored_count);
      assume ({a.work_value, a.work_engine, a.work_gen, a.work_class, a.work_x, a.work_y, a.work_time}
              == {b.work_value, b.work_engine, b.work_gen, b.work_class, b.work_x, b.work_y, b.work_time});
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_entry
    always_comb begin
      if (!started) begin
        assume (a.g_entry[k].entry_q == b.g_entry[k].entry_q);
      end
    end
  end

  logic [3:0] b_bit_gen;

  assign b_bit_gen = (bit_engine == ENGINE) ? rename(bit_gen) : bit_gen;

  logic         a_bit_drop, b_bit_drop;
  logic         a_frame_valid, b_frame_valid;
  logic [127:0] a_frame_record, b_frame_record;

  mdec_frame_decode a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .clear_busy   (clear_busy),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .bit_engine   (bit_engine),
    .bit_gen      (bit_gen),
    .bit_class    (bit_class),
    .bit_x        (bit_x),
    .bit_y        (bit_y),
    .bit_time     (bit_time),
    .bit_drop     (a_bit_drop),
    .frame_valid  (a_frame_valid),
    .frame_record (a_frame_record),
    .frame_ready  (frame_ready)
  );

  `FRAME_B b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .clear_busy   (clear_busy),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .bit_engine   (bit_engine),
    .bit_gen      (b_bit_gen),
    .bit_class    (bit_class),
    .bit_x        (bit_x),
    .bit_y        (bit_y),
    .bit_time     (bit_time),
    .bit_drop     (b_bit_drop),
    .frame_valid  (b_frame_valid),
    .frame_record (b_frame_record),
    .frame_ready  (frame_ready)
  );

  // History SRAMs
  // Read data are valid in the cycle after a read and free in any other.
  // The engine's meta word holds renamed generations in the second copy
  // once either copy has written it, and the same power-up contents before.
  logic       a_on;
  logic       a_write;
  logic [5:0] a_addr;
  logic       read_last;
  logic       renamed_read;
  logic       written = 1'b0;

  assign a_on = a.u_hist[0].u_macro.A_MEN;
  assign a_write = a.u_hist[0].u_macro.A_WEN;
  assign a_addr = a.u_hist[0].u_macro.A_ADDR;

  always_ff @(posedge clk) begin
    read_last <= a_on & ~a_write;
    renamed_read <= a_on & ~a_write & (a_addr == ENGINE) & written;
    if (a_on && a_write && a_addr == ENGINE) begin
      written <= 1'b1;
    end
  end

  logic [63:0] b_meta;

  assign b_meta = renamed_read ? {meta_data[63:10], rename(meta_data[9:6]), meta_data[5:0]} : meta_data;

  assign a.u_hist[0].u_macro.read_data = bits_data;
  assign a.u_hist[1].u_macro.read_data = meta_data;
  assign b.u_hist[0].u_macro.read_data = read_last ? bits_data : bits_other;
  assign b.u_hist[1].u_macro.read_data = read_last ? b_meta : meta_other;

  logic [63:0] a_meta_din;
  logic [63:0] b_meta_din_seen;

  assign a_meta_din = a.u_hist[1].u_macro.A_DIN;
  assign b_meta_din_seen = (a_addr == ENGINE)
                         ? {b.u_hist[1].u_macro.A_DIN[63:10], rename(b.u_hist[1].u_macro.A_DIN[9:6]), b.u_hist[1].u_macro.A_DIN[5:0]}
                         : b.u_hist[1].u_macro.A_DIN;

  // Induction helpers: entries, work and stored generation of the engine
  // are renamed in the second copy once loaded, and the clear writes the
  // engine's meta word before any read.
`ifdef HELPERS
  function automatic logic [68:0] rename_entry(input logic [68:0] entry);
    return (entry[67:62] == ENGINE) ? {entry[68:62], rename(entry[61:58]), entry[57:0]} : entry;
  endfunction

  logic [7:0] entry_loaded = 8'd0;
  logic       work_loaded = 1'b0;
  logic       stored_renamed = 1'b0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (a.push && a.queue_tail == 3'(k)) begin
        entry_loaded[k] <= 1'b1;
      end
    end
    if (a.take) begin
      work_loaded <= 1'b1;
    end
    if (a.reading) begin
      stored_renamed <= renamed_read;
    end
  end

  logic [68:0] a_work;
  logic [68:0] b_work;

  assign a_work = {a.work_value, a.work_engine, a.work_gen, a.work_class, a.work_x, a.work_y, a.work_time};
  assign b_work = {b.work_value, b.work_engine, b.work_gen, b.work_class, b.work_x, b.work_y, b.work_time};

  for (genvar k = 0; k < 8; k++) begin : g_entry_check
    always_comb begin
      begin
        assert (b.g_entry[k].entry_q == (entry_loaded[k] ? rename_entry(a.g_entry[k].entry_q) : a.g_entry[k].entry_q));
      end
    end
  end

  always_comb begin
    begin
      assert ({a.queue_head, a.queue_tail, a.queue_count, a.clear_done, a.clear_word, a.reading, a.updating}
              == {b.queue_head, b.queue_tail, b.queue_count, b.clear_done, b.clear_word, b.reading, b.updating});
      assert ({a.history, a.stored_count} == {b.history, b.stored_count});
      assert (b_work == (work_loaded ? rename_entry(a_work) : a_work));
      assert (b.stored_gen == (stored_renamed ? rename(a.stored_gen) : a.stored_gen));
      assert (!(a.clear_done || a.clear_word > 6'(ENGINE)) || written);
      assert (!a.reading || (renamed_read == ((a.work_engine == ENGINE) && written)));
      assert (!a.updating || (stored_renamed == ((a.work_engine == ENGINE) && written)));
      assert (a.queue_count[2:0] == 3'(a.queue_tail - a.queue_head));
      assert (!a.queue_count[3] || a.queue_count[2:0] == 3'd0);
      for (int k = 0; k < 8; k++) begin
        assert (!(3'(k - a.queue_head) < a.queue_count[2:0] || a.queue_count[3]) || entry_loaded[k]);
      end
      assert (!(a.reading || a.updating) || work_loaded);
      assert (!(a.reading || a.updating) || a.clear_done);
      assert (!a.reading || read_last);
      if (started) begin
        assert ({a.u_work_gate.u_cell.enable, a.u_history_gate.u_cell.enable}
                == {b.u_work_gate.u_cell.enable, b.u_history_gate.u_cell.enable});
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_gate_check
    always_comb begin
      if (started) begin
        assert (a.g_entry[k].u_entry_gate.u_cell.enable == b.g_entry[k].u_entry_gate.u_cell.enable);
      end
    end
  end
`endif

  always_comb begin
    if (started) begin
      assert (a_bit_drop == b_bit_drop);
      assert (a_frame_valid == b_frame_valid);
      assert (a_frame_record == b_frame_record);

      assert (a_on == b.u_hist[0].u_macro.A_MEN);
      assert (a.u_hist[1].u_macro.A_MEN == b.u_hist[1].u_macro.A_MEN);
      if (a_on) begin
        assert (a_write == b.u_hist[0].u_macro.A_WEN);
        assert (a_write == b.u_hist[1].u_macro.A_WEN);
        assert (a_addr == b.u_hist[0].u_macro.A_ADDR);
        assert (a_addr == b.u_hist[1].u_macro.A_ADDR);
        if (a_write) begin
          assert (a.u_hist[0].u_macro.A_DIN == b.u_hist[0].u_macro.A_DIN);
          assert (a_meta_din == b_meta_din_seen);
        end
      end
    end
  end

endmodule
