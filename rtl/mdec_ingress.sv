// Ingress takes words from the readout into the input register and issues
// them in order, at most one a cycle, into the issue register (edge 0). An
// event waits a cycle behind an event of the same bank, and a configuration
// word waits until 11 cycles have passed since the last issue, so that nothing
// before it is still on its way to the engines. evt_ready is high only while
// the input register is empty or its word issues in that cycle, so no word
// ever waits behind another and one register is enough.

module mdec_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] evt_data,
  input  logic [1:0]  evt_type,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic        clear_busy,
  output logic        iss_valid,
  output logic [1:0]  iss_kind,
  output logic [31:0] iss_data,
  output logic [16:0] iss_base,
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

  logic        head_valid;
  logic [31:0] head_data;
  logic [1:0]  head_kind;
  logic [3:0]  idle_cycles;
  logic [16:0] base;

  logic        bank_wait;
  logic        drain_wait;
  logic        issue;
  logic        accept;
  logic        take;

  logic        head_valid_next;
  logic [31:0] head_data_next;
  logic [1:0]  head_kind_next;
  logic [3:0]  idle_next;
  logic        bank_wait_next;
  logic        drain_wait_next;
  logic        ready_next;

  // Issue rule
  assign bank_wait = iss_valid & (iss_kind == KIND_EVENT) & (head_kind == KIND_EVENT)
                   & ({head_data[24], head_data[17:16]} == {iss_data[24], iss_data[17:16]});
  assign drain_wait = (head_kind == KIND_CONFIG) & (idle_cycles < DRAIN_CYCLES);
  assign issue = head_valid & ~bank_wait & ~drain_wait;

  // Input register
  // While evt_ready is high the register is free at the end of the cycle, so
  // it loads the port unconditionally and only head_valid waits for a word.
  assign accept = evt_valid & evt_ready;
  assign take = accept & (evt_type != KIND_RESERVED);
  assign head_valid_next = take | (head_valid & ~issue);
  assign head_data_next = evt_ready ? evt_data : head_data;
  assign head_kind_next = evt_ready ? evt_type : head_kind;
  assign idle_next = issue ? 4'd1 : (idle_cycles == DRAIN_CYCLES) ? DRAIN_CYCLES : idle_cycles + 4'd1;

  // The same rule one cycle ahead, on the next state, so that evt_ready comes
  // from a register and still rises in the cycle that the head issues.
  assign bank_wait_next = issue & (head_kind == KIND_EVENT) & (head_kind_next == KIND_EVENT)
                        & ({head_data_next[24], head_data_next[17:16]} == {head_data[24], head_data[17:16]});
  assign drain_wait_next = (head_kind_next == KIND_CONFIG) & (idle_next < DRAIN_CYCLES);
  assign ready_next = ~clear_busy & (~head_valid_next | (~bank_wait_next & ~drain_wait_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      evt_ready <= 1'b0;
      type_drop <= 1'b0;
      idle_cycles <= DRAIN_CYCLES;
      iss_valid <= 1'b0;
      base <= 17'd0;
    end else begin
      head_valid <= head_valid_next;
      evt_ready <= ready_next;
      type_drop <= accept & (evt_type == KIND_RESERVED);
      idle_cycles <= idle_next;
      iss_valid <= issue;
      if (issue && head_kind == KIND_BASE) begin
        base <= head_data[16:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_data <= head_data_next;
    head_kind <= head_kind_next;
  end

  // Issue register
  always_ff @(posedge clk) begin
    iss_kind <= head_kind;
    iss_data <= head_data;
  end

  // The base register changes only when a time-base word issues, so for
  // every later word it already is the base in force.
  assign iss_base = base;

  assign cfg_we = iss_valid & (iss_kind == KIND_CONFIG) & ~iss_data[31];
  assign cfg_re = iss_valid & (iss_kind == KIND_CONFIG) & iss_data[31];
  assign cfg_addr = iss_data[30:24];
  assign cfg_wdata = iss_data[23:0];

endmodule
