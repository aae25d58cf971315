// Configuration registers, drop counters and the status read

module mdec_config #(
  parameter int N_ENGINES = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_we,
  input  logic             cfg_re,
  input  logic [6:0]       cfg_addr,
  input  logic [23:0]      cfg_wdata,
  output logic [15:0][11:0] window_lo,
  output logic [15:0][11:0] window_hi,
  output logic [3:0]       stable_min,
  output logic [7:0]       match_radius,
  output logic [7:0]       merge_radius,
  output logic [14:0]      retire_time,
  input  logic             bit_drop,
  input  logic             report_drop,
  input  logic             type_drop,
  input  logic             spawn_drop,
  input  logic             read_drop,
  input  logic [5:0]       engines_used,
  output logic             status_valid,
  output logic [6:0]       status_addr,
  output logic [23:0]      status_value
);

  localparam logic [6:0] ADDR_MATCH = 7'h10;
  localparam logic [6:0] ADDR_MERGE = 7'h11;
  localparam logic [6:0] ADDR_STABLE = 7'h12;
  localparam logic [6:0] ADDR_RETIRE = 7'h13;
  localparam logic [6:0] ADDR_BIT_DROPS = 7'h20;
  localparam logic [6:0] ADDR_REPORT_DROPS = 7'h21;
  localparam logic [6:0] ADDR_TYPE_DROPS = 7'h22;
  localparam logic [6:0] ADDR_SPAWN_DROPS = 7'h23;
  localparam logic [6:0] ADDR_READ_DROPS = 7'h24;
  localparam logic [6:0] ADDR_ENGINES_USED = 7'h25;
  localparam logic [6:0] ADDR_ENGINES = 7'h26;
  localparam logic [5:0] ENGINES = 6'(N_ENGINES);

  logic [4:0]       drop;
  logic [4:0][15:0] drops;
  logic [23:0]      read_value;

  // Clock gates
  // The write and drop gates also open in reset, so that the reset values
  // load on a clock edge as well. A simulation that starts with the reset
  // already low never sees its falling edge.
  logic write_clk;
  logic drop_clk;
  logic status_clk;

  assign drop = {read_drop, spawn_drop, type_drop, report_drop, bit_drop};

  mdec_clock_gate u_write_gate (
    .clk     (clk),
    .en      (cfg_we | ~rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  mdec_clock_gate u_drop_gate (
    .clk     (clk),
    .en      ((|drop) | ~rst_n),
    .test_en (scan_en),
    .gclk    (drop_clk)
  );

  mdec_clock_gate u_status_gate (
    .clk     (clk),
    .en      (cfg_re),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  // Writable registers
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lo <= '0;
      window_hi <= '0;
      match_radius <= 8'd16;
      merge_radius <= 8'd4;
      stable_min <= 4'd3;
      retire_time <= 15'd8000;
    end else begin
      if (cfg_addr[6:4] == 3'd0) begin
        window_lo[cfg_addr[3:0]] <= cfg_wdata[11:0];
        window_hi[cfg_addr[3:0]] <= cfg_wdata[23:12];
      end
      if (cfg_addr == ADDR_MATCH) begin
        match_radius <= cfg_wdata[7:0];
      end
      if (cfg_addr == ADDR_MERGE) begin
        merge_radius <= cfg_wdata[7:0];
      end
      if (cfg_addr == ADDR_STABLE) begin
        stable_min <= cfg_wdata[3:0];
      end
      if (cfg_addr == ADDR_RETIRE) begin
        retire_time <= cfg_wdata[14:0];
      end
    end
  end

  // Drop counters, saturating
  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (drop[k] && drops[k] != 16'hffff) begin
          drops[k] <= drops[k] + 16'd1;
        end
      end
    end
  end

  // Status read
  always_comb begin
    read_value = 24'd0;
    case (cfg_addr)
      ADDR_MATCH: read_value = {16'd0, match_radius};
      ADDR_MERGE: read_value = {16'd0, merge_radius};
      ADDR_STABLE: read_value = {20'd0, stable_min};
      ADDR_RETIRE: read_value = {9'd0, retire_time};
      ADDR_BIT_DROPS: read_value = {8'd0, drops[0]};
      ADDR_REPORT_DROPS: read_value = {8'd0, drops[1]};
      ADDR_TYPE_DROPS: read_value = {8'd0, drops[2]};
      ADDR_SPAWN_DROPS: read_value = {8'd0, drops[3]};
      ADDR_READ_DROPS: read_value = {8'd0, drops[4]};
      ADDR_ENGINES_USED: read_value = {18'd0, engines_used};
      ADDR_ENGINES: read_value = {18'd0, ENGINES};
      default: begin
        if (cfg_addr[6:4] == 3'd0) begin
          read_value = {window_hi[cfg_addr[3:0]], window_lo[cfg_addr[3:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= cfg_re;
    end
  end

  always_ff @(posedge status_clk) begin
    status_addr <= cfg_addr;
    status_value <= read_value;
  end

endmodule
