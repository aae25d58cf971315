// Perdido-MDEC top level. Events from the readout pass the ingress, both
// per-cell maps in eight banks and the classifier, and the engine bus tracks
// the blinking markers whose bits the frame decoder turns into reports. Every
// unit runs on the group clock of its region of the strip, so that in shift
// the four groups can be clocked on staggered phases.

module perdido_mdec #(
  parameter int N_ENGINES = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] evt_data,
  input  logic [1:0]  evt_type,
  input  logic        evt_valid,
  output logic        evt_ready,

  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic        test_tck,
  input  logic        test_trst_n,
  input  logic        test_tms,
  input  logic        test_tdi,
  output logic        test_tdo,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic [3:0]  scan_phase
);

  // Phase group of each unit, 0 at the west end of the strip
  localparam int GROUP_INGRESS = 1;
  localparam int GROUP_MAP_CTRL = 1;
  localparam int GROUP_CONFIG = 1;
  localparam int GROUP_FRAME = 1;
  localparam int GROUP_CLASSIFIER = 2;
  localparam int GROUP_REPORT = 2;
  localparam int GROUP_ENGINES = 2;
  localparam int GROUP_BANK [8] = '{0, 0, 1, 2, 3, 3, 0, 3};
  localparam int CLUSTERS = (N_ENGINES + 7) / 8;

  // Test control and core reset
  logic test_mode_tck;
  logic test_mode;
  logic core_rst_n;

  mdec_test_ctrl u_test_ctrl (
    .test_tck      (test_tck),
    .test_trst_n   (test_trst_n),
    .test_tms      (test_tms),
    .test_tdi      (test_tdi),
    .test_tdo      (test_tdo),
    .test_mode_tck (test_mode_tck)
  );

  // test_trst_n clears the core copy at once, and its release is safe
  // because the control register holds 0 then.
  mdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_test_sync (
    .clk   (clk),
    .rst_n (test_trst_n),
    .d     (test_mode_tck),
    .q     (test_mode)
  );

  mdec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (test_mode),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Group clocks
  logic [3:0] gclk;

  mdec_clock_phase u_clock_phase (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (gclk),
    .phase     (scan_phase)
  );

  // Chains are stitched after placement, so nothing reads the scan inputs yet.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 16'd0;

  // Ingress
  logic        clear_busy;
  logic        pass_end;
  logic        sweep_forced;
  logic        sweep_hold;
  logic        sweep_force;
  logic [14:0] stream_time;
  logic        iss_valid;
  logic [1:0]  iss_kind;
  logic [31:0] iss_data;
  logic [16:0] iss_base;
  logic        iss_jump;
  logic        iss_far;
  logic        cfg_we;
  logic        cfg_re;
  logic [6:0]  cfg_addr;
  logic [23:0] cfg_wdata;
  logic        type_drop;

  mdec_ingress u_ingress (
    .clk          (gclk[GROUP_INGRESS]),
    .rst_n        (core_rst_n),
    .evt_data     (evt_data),
    .evt_type     (evt_type),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .clear_busy   (clear_busy),
    .pass_end     (pass_end),
    .sweep_forced (sweep_forced),
    .sweep_hold   (sweep_hold),
    .sweep_force  (sweep_force),
    .stream_time  (stream_time),
    .iss_valid    (iss_valid),
    .iss_kind     (iss_kind),
    .iss_data     (iss_data),
    .iss_base     (iss_base),
    .iss_jump     (iss_jump),
    .iss_far      (iss_far),
    .cfg_we       (cfg_we),
    .cfg_re       (cfg_re),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .type_drop    (type_drop)
  );

  // Map controller and banks
  logic [7:0]       bank_clk;
  logic [7:0]       bank_rd;
  logic [8:0]       bank_word;
  logic [1:0]       bank_lane;
  logic             bank_pol;
  logic [14:0]      bank_time;
  logic             bank_jump;
  logic [7:0]       bank_clr;
  logic [8:0]       bank_clr_word;
  logic [7:0]       bank_credit;
  logic             sweep_start;
  logic [14:0]      sweep_time;
  logic [7:0]       bank_done;
  logic [7:0]       res_valid;
  logic [7:0]       res_trans;
  logic [7:0][3:0]  res_stab;
  logic [7:0][11:0] res_half;
  logic [7:0]       res_wb;
  logic             map_valid;
  logic             map_trans;
  logic [3:0]       map_stab;
  logic [11:0]      map_half;
  logic [31:0]      map_data;
  logic [16:0]      map_base;
  logic             map_far;
  logic [7:0]       map_wb;

  mdec_map_ctrl u_map_ctrl (
    .clk           (gclk[GROUP_MAP_CTRL]),
    .rst_n         (core_rst_n),
    .iss_valid     (iss_valid),
    .iss_kind      (iss_kind),
    .iss_data      (iss_data),
    .iss_base      (iss_base),
    .iss_jump      (iss_jump),
    .iss_far       (iss_far),
    .sweep_hold    (sweep_hold),
    .sweep_force   (sweep_force),
    .stream_time   (stream_time),
    .clear_busy    (clear_busy),
    .pass_end      (pass_end),
    .sweep_forced  (sweep_forced),
    .bank_rd       (bank_rd),
    .bank_word     (bank_word),
    .bank_lane     (bank_lane),
    .bank_pol      (bank_pol),
    .bank_time     (bank_time),
    .bank_jump     (bank_jump),
    .bank_clr      (bank_clr),
    .bank_clr_word (bank_clr_word),
    .bank_credit   (bank_credit),
    .sweep_start   (sweep_start),
    .sweep_time    (sweep_time),
    .bank_done     (bank_done),
    .res_valid     (res_valid),
    .res_trans     (res_trans),
    .res_stab      (res_stab),
    .res_half      (res_half),
    .res_wb        (res_wb),
    .map_valid     (map_valid),
    .map_trans     (map_trans),
    .map_stab      (map_stab),
    .map_half      (map_half),
    .map_data      (map_data),
    .map_base      (map_base),
    .map_far       (map_far),
    .map_wb        (map_wb)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank_clock
    assign bank_clk[b] = gclk[GROUP_BANK[b]];
  end

  mdec_map_bank u_bank [7:0] (
    .clk          (bank_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rd           (bank_rd),
    .word         (bank_word),
    .lane         (bank_lane),
    .pol          (bank_pol),
    .timestamp    (bank_time),
    .jump         (bank_jump),
    .clr          (bank_clr),
    .clr_word     (bank_clr_word),
    .sweep_credit (bank_credit),
    .sweep_start  (sweep_start),
    .sweep_forced (sweep_forced),
    .sweep_time   (sweep_time),
    .sweep_done   (bank_done),
    .res_valid    (res_valid),
    .res_trans    (res_trans),
    .res_stab     (res_stab),
    .res_half     (res_half),
    .res_wb       (res_wb)
  );

  // Configuration and status
  logic [15:0][11:0] window_lo;
  logic [15:0][11:0] window_hi;
  logic [3:0]        stable_min;
  logic [7:0]        match_radius;
  logic [7:0]        merge_radius;
  logic [14:0]       retire_time;
  logic              bit_drop;
  logic              report_drop;
  logic              spawn_drop;
  logic              read_drop;
  logic [5:0]        engines_used;
  logic              status_valid;
  logic [6:0]        status_addr;
  logic [23:0]       status_value;

  mdec_config #(
    .N_ENGINES (N_ENGINES)
  ) u_config (
    .clk          (gclk[GROUP_CONFIG]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_we       (cfg_we),
    .cfg_re       (cfg_re),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .window_lo    (window_lo),
    .window_hi    (window_hi),
    .stable_min   (stable_min),
    .match_radius (match_radius),
    .merge_radius (merge_radius),
    .retire_time  (retire_time),
    .bit_drop     (bit_drop),
    .report_drop  (report_drop),
    .type_drop    (type_drop),
    .spawn_drop   (spawn_drop),
    .read_drop    (read_drop),
    .engines_used (engines_used),
    .status_valid (status_valid),
    .status_addr  (status_addr),
    .status_value (status_value)
  );

  // Classifier
  logic        cls_valid;
  logic        cls_hit;
  logic [3:0]  cls_class;
  logic [11:0] cls_half;
  logic [7:0]  cls_x;
  logic [7:0]  cls_y;
  logic        cls_pol;
  logic [14:0] cls_time;
  logic [16:0] cls_base;
  logic        cls_far;

  mdec_classifier u_classifier (
    .clk        (gclk[GROUP_CLASSIFIER]),
    .rst_n      (core_rst_n),
    .map_valid  (map_valid),
    .map_trans  (map_trans),
    .map_stab   (map_stab),
    .map_half   (map_half),
    .map_data   (map_data),
    .map_base   (map_base),
    .map_far    (map_far),
    .window_lo  (window_lo),
    .window_hi  (window_hi),
    .stable_min (stable_min),
    .cls_valid  (cls_valid),
    .cls_hit    (cls_hit),
    .cls_class  (cls_class),
    .cls_half   (cls_half),
    .cls_x      (cls_x),
    .cls_y      (cls_y),
    .cls_pol    (cls_pol),
    .cls_time   (cls_time),
    .cls_base   (cls_base),
    .cls_far    (cls_far)
  );

  // Engines
  logic        bit_valid;
  logic        bit_value;
  logic [5:0]  bit_engine;
  logic        spawn_valid;
  logic [5:0]  spawn_engine;
  logic [3:0]  bit_class;
  logic [10:0] bit_x;
  logic [10:0] bit_y;
  logic [31:0] bit_time;
  logic        trk_done;

  // Engine clusters stand west to east along the band, so each takes the
  // group of the quarter that holds its centre.
  logic [CLUSTERS-1:0] cluster_clk;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster_clock
    assign cluster_clk[c] = gclk[(8 * c + 4) / (2 * CLUSTERS)];
  end

  mdec_engine_bus #(
    .N_ENGINES (N_ENGINES)
  ) u_engines (
    .clk          (gclk[GROUP_ENGINES]),
    .cluster_clk  (cluster_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cls_valid    (cls_valid),
    .cls_hit      (cls_hit),
    .cls_class    (cls_class),
    .cls_half     (cls_half),
    .cls_x        (cls_x),
    .cls_y        (cls_y),
    .cls_pol      (cls_pol),
    .cls_time     (cls_time),
    .cls_base     (cls_base),
    .cls_far      (cls_far),
    .match_radius (match_radius),
    .merge_radius (merge_radius),
    .retire_time  (retire_time),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .bit_engine   (bit_engine),
    .bit_class    (bit_class),
    .bit_x        (bit_x),
    .bit_y        (bit_y),
    .bit_time     (bit_time),
    .trk_done     (trk_done),
    .engines_used (engines_used),
    .spawn_valid  (spawn_valid),
    .spawn_engine (spawn_engine),
    .spawn_drop   (spawn_drop)
  );

  // Frame decoder and report queue
  logic         frame_valid;
  logic [127:0] frame_record;
  logic         frame_ready;

  mdec_frame_decode #(
    .N_ENGINES (N_ENGINES)
  ) u_frame (
    .clk          (gclk[GROUP_FRAME]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .clear_busy   (clear_busy),
    .spawn_valid  (spawn_valid),
    .spawn_engine (spawn_engine),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .bit_engine   (bit_engine),
    .bit_class    (bit_class),
    .bit_x        (bit_x),
    .bit_y        (bit_y),
    .bit_time     (bit_time),
    .bit_drop     (bit_drop),
    .frame_valid  (frame_valid),
    .frame_record (frame_record),
    .frame_ready  (frame_ready)
  );

  mdec_report_queue u_report (
    .clk          (gclk[GROUP_REPORT]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .frame_valid  (frame_valid),
    .frame_record (frame_record),
    .frame_ready  (frame_ready),
    .status_valid (status_valid),
    .status_addr  (status_addr),
    .status_value (status_value),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .report_drop  (report_drop),
    .read_drop    (read_drop)
  );

  // Latency checks
  // The counts live in the pass actions of assertions, so that they go
  // wherever the assertions go and synthesis keeps nothing of them. A reset
  // loses the events in flight, so the clear sets the later counts equal to
  // the accepted one.
  int events_accepted;
  int events_written;
  int events_tracked;

  count_accepted: assert property (@(posedge clk) 1'b1)
    events_accepted = events_accepted + int'($sampled(evt_valid & evt_ready & (evt_type == 2'd0)));

  count_written: assert property (@(posedge clk) 1'b1)
    events_written = $sampled(clear_busy) ? events_accepted : events_written + $countones($sampled(map_wb));

  count_tracked: assert property (@(posedge clk) 1'b1)
    events_tracked = $sampled(clear_busy) ? events_accepted : events_tracked + int'($sampled(trk_done));

  // map_wb is high in the cycle whose edge writes the SRAMs, but trk_done
  // only in the cycle after the update edge, so its count takes this cycle's
  // value as well. A core reset clears trk_done at once but the counts only
  // at the next edge, so neither check is judged while it is asserted.
  write_back_in_time: assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    events_written >= $past(events_accepted, 6));

  track_update_in_time: assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    events_tracked + int'(trk_done) >= $past(events_accepted, 10));

endmodule
