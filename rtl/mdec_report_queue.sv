// Records wait in a 64-entry FIFO whose low and high halves are two 64x64
// SRAMs. Each cycle one record can enter, the pending status record before a
// marker report, and in cycles without a write the head record is read into
// a staging register and sent as two beats. The capacity of 64 counts every
// record from its write until the cycle after its second beat is taken.

module mdec_report_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         frame_valid,
  input  logic [127:0] frame_record,
  output logic         frame_ready,
  input  logic         status_valid,
  input  logic [6:0]   status_addr,
  input  logic [23:0]  status_value,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic         report_drop,
  output logic         read_drop
);

  localparam int DEPTH = 64;

  logic [6:0]  record_count;
  logic        space;
  logic        sent_last;

  // Pending status record
  logic        status_pending;
  logic [6:0]  pending_addr;
  logic [23:0] pending_value;
  logic        status_enter;
  logic        status_take;

  assign space = record_count < 7'(DEPTH);
  assign status_enter = status_pending & space;
  assign status_take = status_valid & (~status_pending | status_enter);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      read_drop <= 1'b0;
    end else begin
      status_pending <= status_take | (status_pending & ~status_enter);
      read_drop <= status_valid & ~status_take;
    end
  end

  logic pending_clk;

  mdec_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (status_take),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_addr <= status_addr;
    pending_value <= status_value;
  end

  // Write side. A marker report that meets the status record waits a cycle
  // in the frame decoder, so frame_ready is low only then.
  logic         frame_write;
  logic         write;
  logic [127:0] write_record;

  assign frame_ready = ~status_enter;
  assign frame_write = frame_valid & frame_ready & space;
  assign write = status_enter | frame_write;

  // Lost flag
  // A marker report dropped for a full queue sets the flag, and the next
  // marker report that enters carries it in bit 102 and clears it.
  logic frame_drop;
  logic lost;

  assign frame_drop = frame_valid & frame_ready & ~space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= frame_drop | (lost & ~frame_write);
    end
  end

  always_comb begin
    if (status_enter) begin
      write_record = {2'b01, 62'd0, 25'd0, pending_addr, 8'd0, pending_value};
    end else begin
      write_record = {frame_record[127:103], lost, frame_record[101:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_drop <= 1'b0;
    end else begin
      report_drop <= frame_drop;
    end
  end

  // FIFO pointers, one bit wider than the address
  logic [6:0]  write_ptr;
  logic [6:0]  read_ptr;
  logic        unread;
  logic        read;
  logic        fetching;
  logic        fifo_en;
  logic [5:0]  fifo_addr;
  logic [63:0] low_dout;
  logic [63:0] high_dout;

  assign unread = write_ptr != read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      fetching <= 1'b0;
      record_count <= 7'd0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 7'd1;
      end
      fetching <= read;
      record_count <= record_count + {6'd0, write} - {6'd0, sent_last};
    end
  end

  assign fifo_en = write | read;
  assign fifo_addr = write ? write_ptr[5:0] : read_ptr[5:0];

  // u_fifo[0] holds the low 64 bits of each record, u_fifo[1] the high 64.
  mdec_sram_64x64 u_fifo [1:0] (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (fifo_en),
    .we        (write),
    .addr      (fifo_addr),
    .din       (write_record),
    .mask      ({64{1'b1}}),
    .dout      ({high_dout, low_dout})
  );

  // Staging register at the SRAM pins
  logic        stage_valid;
  logic        stage_beat;
  logic [63:0] stage_low;
  logic [63:0] stage_high;

  assign read = ~write & unread & ~stage_valid & ~fetching;

  // The staging flops sit at the SRAM pins, and the gate keeps their D path
  // free of a load mux.
  logic stage_clk;

  mdec_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (fetching),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_low <= low_dout;
    stage_high <= high_dout;
  end

  // Output registers. The pin rpt_ready reaches only these flops and the
  // staging state, all placed at the north pins, because a sender cannot
  // wait a cycle to learn that a beat was taken. The count sees the transfer
  // one cycle later through sent_last.
  logic advance;

  assign advance = ~rpt_valid | rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_beat <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      rpt_data <= 64'd0;
      sent_last <= 1'b0;
    end else begin
      if (fetching) begin
        stage_valid <= 1'b1;
      end else if (advance & stage_beat) begin
        stage_valid <= 1'b0;
      end
      if (advance & stage_valid) begin
        stage_beat <= ~stage_beat;
        rpt_last <= stage_beat;
        rpt_data <= stage_beat ? stage_high : stage_low;
      end
      if (advance) begin
        rpt_valid <= stage_valid;
      end
      sent_last <= rpt_valid & rpt_last & rpt_ready;
    end
  end

endmodule
