// The controller turns each issued event into a read of its bank and carries
// the event beside the bank pipeline until the bank's result comes back at
// edge 3. After reset it clears both maps, one word in two banks of both maps
// each cycle, which is the workload's rate of SRAM accesses. It then paces
// the map sweep: it hands each bank a credit for one word every 8 cycles, or
// every 4 while the ingress holds evt_ready low for the sweep, and ends a
// pass when every bank has swept its last word.

module mdec_map_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             iss_valid,
  input  logic [1:0]       iss_kind,
  input  logic [31:0]      iss_data,
  input  logic [16:0]      iss_base,
  input  logic             iss_jump,
  input  logic             iss_far,
  input  logic             sweep_hold,
  input  logic             sweep_force,
  input  logic [14:0]      stream_time,
  output logic             clear_busy,
  output logic             pass_end,
  output logic             sweep_forced,
  output logic [7:0]       bank_rd,
  output logic [8:0]       bank_word,
  output logic [1:0]       bank_lane,
  output logic             bank_pol,
  output logic [14:0]      bank_time,
  output logic             bank_jump,
  output logic [7:0]       bank_clr,
  output logic [8:0]       bank_clr_word,
  output logic [7:0]       bank_credit,
  output logic             sweep_start,
  output logic [14:0]      sweep_time,
  input  logic [7:0]       bank_done,
  input  logic [7:0]       res_valid,
  input  logic [7:0]       res_trans,
  input  logic [7:0][3:0]  res_stab,
  input  logic [7:0][11:0] res_half,
  input  logic [7:0]       res_wb,
  output logic             map_valid,
  output logic             map_trans,
  output logic [3:0]       map_stab,
  output logic [11:0]      map_half,
  output logic [31:0]      map_data,
  output logic [16:0]      map_base,
  output logic             map_far,
  output logic [7:0]       map_wb
);

  localparam logic [1:0] KIND_EVENT = 2'd0;

  logic [2:0]  bank;
  logic [10:0] clear_count;
  logic        clearing;
  logic [31:0] data1;
  logic [31:0] data2;
  logic [16:0] base1;
  logic [16:0] base2;
  logic        far1;
  logic        far2;
  logic [2:0]  credit_count;
  logic        pass_complete;

  // Cell address: x at [22:15], y at [30:23], cell (x/2, y/2)
  assign bank = {iss_data[24], iss_data[17:16]};
  assign bank_word = {iss_data[30:26], iss_data[22:19]};
  assign bank_lane = {iss_data[25], iss_data[18]};
  assign bank_pol = iss_data[31];
  assign bank_time = iss_data[14:0];
  assign bank_jump = iss_jump;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rd[b] = iss_valid & (iss_kind == KIND_EVENT) & (bank == 3'(b));
    end
  end

  // Map clear
  // clear_busy falls one cycle before the last clear write, so that the
  // registered evt_ready rises in the cycle right after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 11'd0;
      clearing <= 1'b1;
      clear_busy <= 1'b1;
    end else if (clearing) begin
      clear_count <= clear_count + 11'd1;
      clearing <= (clear_count != 11'd2047);
      clear_busy <= (clear_count < 11'd2046);
    end
  end

  // The low count bits pick the pair (b, b+4), so every SRAM sees one write
  // in four cycles.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_clr[b] = clearing & (clear_count[1:0] == 2'(b));
    end
  end

  assign bank_clr_word = clear_count[10:2];

  // Sweep pacing
  // A forced pass hands banks 0 and 4 their first credit in the cycle after
  // the restart, so that every forced pass takes the same number of cycles.
  // Banks b and b + 4 share a credit cycle only at the fast rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 3'd0;
      bank_credit <= 8'd0;
    end else if (sweep_force) begin
      credit_count <= 3'd1;
      bank_credit <= 8'b0001_0001;
    end else begin
      credit_count <= credit_count + 3'd1;
      for (int b = 0; b < 8; b++) begin
        if (sweep_hold | sweep_forced) begin
          bank_credit[b] <= ~clearing & (credit_count[1:0] == 2'(b));
        end else begin
          bank_credit[b] <= ~clearing & (credit_count == 3'(b));
        end
      end
    end
  end

  // Pass end and forced pass
  // A pass end is held back while a forced pass starts, so that the first
  // pass end after sweep_forced rises is the forced pass's own.
  assign pass_complete = &bank_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_forced <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      sweep_forced <= sweep_force | (sweep_forced & ~pass_end);
      pass_end <= pass_complete & ~pass_end & ~sweep_force;
    end
  end

  assign sweep_start = pass_end | sweep_force;

  always_ff @(posedge clk) begin
    sweep_time <= stream_time;
  end

  // Event beside the bank pipeline
  always_ff @(posedge clk) begin
    data1 <= iss_data;
    data2 <= data1;
    map_data <= data2;
    base1 <= iss_base;
    base2 <= base1;
    map_base <= base2;
    far1 <= iss_far;
    far2 <= far1;
    map_far <= far2;
  end

  // Bank results, zero where not valid
  always_comb begin
    map_valid = 1'b0;
    map_trans = 1'b0;
    map_stab = 4'd0;
    map_half = 12'd0;
    for (int b = 0; b < 8; b++) begin
      map_valid = map_valid | res_valid[b];
      map_trans = map_trans | res_trans[b];
      map_stab = map_stab | res_stab[b];
      map_half = map_half | res_half[b];
    end
  end

  assign map_wb = res_wb;

endmodule
