// Bits from the engines wait in an eight-entry queue and are decoded one at a
// time in three cycles. The engine's words in both history SRAMs are read,
// caught at the SRAM pins and written back with the bit appended, and in the
// same cycle the last 48 bits are checked for the sync byte, an ID and its
// CRC-8. The history SRAMs are cleared while the map clear runs, so their
// contents at power-up never reach a frame. A spawn marks its engine, and the
// first bit of that engine to enter the queue afterwards restarts the count.

module mdec_frame_decode #(
  parameter int N_ENGINES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         clear_busy,
  input  logic         spawn_valid,
  input  logic [5:0]   spawn_engine,
  input  logic         bit_valid,
  input  logic         bit_value,
  input  logic [5:0]   bit_engine,
  input  logic [3:0]   bit_class,
  input  logic [10:0]  bit_x,
  input  logic [10:0]  bit_y,
  input  logic [31:0]  bit_time,
  output logic         bit_drop,
  output logic         frame_valid,
  output logic [127:0] frame_record,
  input  logic         frame_ready
);

  localparam logic [7:0] SYNC = 8'hB2;
  localparam logic [7:0] CRC_POLY = 8'h07;
  localparam int         FRAME_BITS = 48;

  // Bit queue
  logic [65:0] queue_entry [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_full;
  logic        push;
  logic        take;
  logic [65:0] head_entry;
  logic [5:0]  head_engine;

  assign queue_full = queue_count[3];
  assign push = bit_valid & ~queue_full;
  assign head_entry = queue_entry[queue_head];
  assign head_engine = head_entry[63:58];

  // Respawned engines
  // A bit that was queued before the spawn still belongs to the old frame, so
  // the mark is taken by the next bit of that engine to enter the queue. A
  // dropped bit leaves it in place.
  logic [N_ENGINES-1:0] respawned;
  logic                 bit_first;

  always_comb begin
    bit_first = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      bit_first = bit_first | (respawned[e] & (bit_engine == 6'(e)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      respawned <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        if (spawn_valid && spawn_engine == 6'(e)) begin
          respawned[e] <= 1'b1;
        end else if (push && bit_engine == 6'(e)) begin
          respawned[e] <= 1'b0;
        end
      end
    end
  end

  // One clock gate an entry, opened by a push to it. Each entry is a variable
  // of its own, because parts of one array on different gated clocks race in
  // the RTL simulation.
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry_q;

    mdec_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push & (queue_tail == 3'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {bit_value, bit_first, bit_engine, bit_class, bit_x, bit_y, bit_time};
    end

    assign queue_entry[k] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      bit_drop <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (take) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, push} - {3'd0, take};
      bit_drop <= bit_valid & queue_full;
    end
  end

  // History clear
  logic       clear_done;
  logic [5:0] clear_word;
  logic       clearing;

  assign clearing = clear_busy & ~clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_word <= 6'd0;
    end else if (clearing) begin
      clear_word <= clear_word + 6'd1;
      clear_done <= &clear_word;
    end
  end

  // Decode steps
  logic        reading;
  logic        updating;
  logic        frame_found;
  logic        work_value;
  logic        work_first;
  logic [5:0]  work_engine;
  logic [3:0]  work_class;
  logic [10:0] work_x;
  logic [10:0] work_y;
  logic [31:0] work_time;

  assign take = clear_done & (queue_count != 4'd0) & ~reading & ~updating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      updating <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      reading <= take;
      updating <= reading;
      if (updating && frame_found) begin
        frame_valid <= 1'b1;
      end else if (frame_ready) begin
        frame_valid <= 1'b0;
      end
    end
  end

  logic work_clk;

  mdec_clock_gate u_work_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    {work_value, work_first, work_engine, work_class, work_x, work_y, work_time} <= head_entry;
  end

  // History SRAMs
  logic [63:0] bits_dout;
  logic [63:0] meta_dout;
  logic [63:0] bits_din;
  logic [63:0] meta_din;
  logic        hist_en;
  logic        hist_we;
  logic [5:0]  hist_addr;
  logic [62:0] history;
  logic [5:0]  stored_count;

  always_comb begin
    if (clearing) begin
      hist_en = 1'b1;
      hist_we = 1'b1;
      hist_addr = clear_word;
    end else if (updating) begin
      hist_en = 1'b1;
      hist_we = 1'b1;
      hist_addr = work_engine;
    end else begin
      hist_en = take;
      hist_we = 1'b0;
      hist_addr = head_engine;
    end
  end

  // u_hist[0] keeps the last 64 bits of each engine, u_hist[1] its count.
  mdec_sram_64x64 u_hist [1:0] (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (hist_en),
    .we        (hist_we),
    .addr      (hist_addr),
    .din       ({meta_din, bits_din}),
    .mask      ({64{1'b1}}),
    .dout      ({meta_dout, bits_dout})
  );

  // The oldest bit and the spare bits of the count word are never read back.
  logic        unused_oldest_bit;
  logic [57:0] unused_meta_bits;

  assign unused_oldest_bit = bits_dout[63];
  assign unused_meta_bits = meta_dout[63:6];

  logic history_clk;

  mdec_clock_gate u_history_gate (
    .clk     (clk),
    .en      (reading),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= bits_dout[62:0];
    stored_count <= meta_dout[5:0];
  end

  // Frame check
  logic [63:0] new_history;
  logic [5:0]  count_next;
  logic [5:0]  count_store;
  logic [7:0]  crc;
  logic        sync_match;
  logic        crc_match;

  assign new_history = {history, work_value};

  always_comb begin
    crc = 8'd0;
    for (int i = 39; i >= 8; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ new_history[i]) ? CRC_POLY : 8'd0);
    end
  end

  // The count saturates at 63, which is enough to tell 48.
  always_comb begin
    if (work_first) begin
      count_next = 6'd1;
    end else if (stored_count == 6'd63) begin
      count_next = 6'd63;
    end else begin
      count_next = stored_count + 6'd1;
    end
  end

  assign sync_match = new_history[47:40] == SYNC;
  assign crc_match = new_history[7:0] == crc;
  assign frame_found = (count_next >= 6'(FRAME_BITS)) & sync_match & crc_match;
  assign count_store = frame_found ? 6'd0 : count_next;

  assign bits_din = clearing ? 64'd0 : new_history;
  assign meta_din = clearing ? 64'd0 : {58'd0, count_store};

  // Marker report
  // A found frame waits here while a status record enters the report queue,
  // so the next take keeps its cycle. Takes are three cycles apart and a
  // status record holds the queue for two cycles at most, so a waiting
  // report has always entered or been dropped before the next one is found.
  logic        report_clk;
  logic [31:0] report_id;
  logic [31:0] report_time;
  logic [10:0] report_x;
  logic [10:0] report_y;
  logic [5:0]  report_engine;
  logic [3:0]  report_class;

  mdec_clock_gate u_report_gate (
    .clk     (clk),
    .en      (updating & frame_found),
    .test_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_id <= history[38:7];
    report_time <= work_time;
    report_x <= work_x;
    report_y <= work_y;
    report_engine <= work_engine;
    report_class <= work_class;
  end

  assign frame_record[31:0] = report_id;
  assign frame_record[63:32] = report_time;
  assign frame_record[74:64] = report_x;
  assign frame_record[79:75] = 5'd0;
  assign frame_record[90:80] = report_y;
  assign frame_record[95:91] = 5'd0;
  assign frame_record[101:96] = report_engine;
  assign frame_record[103:102] = 2'd0;
  assign frame_record[107:104] = report_class;
  assign frame_record[127:108] = 20'd0;

  // Unknown values before the first reset are not judged.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(updating === 1'b1 && frame_found === 1'b1 && frame_valid === 1'b1 && frame_ready === 1'b0))
    else $error("mdec_frame_decode: a found frame would replace one that waits");

endmodule
