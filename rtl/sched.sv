// ====================================================================
// sched.sv : foveated scan scheduler top level
// ====================================================================

module sched #(
  parameter int CANDIDATES = 36
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [63:0] trk_data,
  output logic        path_valid,
  input  logic        path_ready,
  output logic [31:0] path_data,
  input  logic        path_sync,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int COLUMNS     = CANDIDATES / 4;
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic rst_core;
  logic rst_apb;

  sched_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core)
  );

  sched_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_apb)
  );

  // ------------------------------------------------------------------
  // Registers and APB bridge
  // ------------------------------------------------------------------

  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        irq;

  logic        ctrl_enable;
  logic [6:0]  start_az;
  logic [5:0]  start_el;
  logic [3:0]  max_az_step;
  logic [2:0]  max_el_step;
  logic [2:0]  acc_az;
  logic [3:0]  age_weight;
  logic [3:0]  step_weight;
  logic [7:0]  dwell_low;
  logic [7:0]  dwell_high;
  logic [7:0]  threshold;
  logic [7:0]  power_low;
  logic [7:0]  power_high;
  logic [3:0]  lookahead;

  logic        evt_swap_done;
  logic        evt_sync_missed;
  logic        evt_no_candidate;
  logic        evt_point;
  logic        record_accepted;
  logic        underrun;
  logic        st_running;
  logic        st_plan_copy;
  logic        st_frame_complete;
  logic        st_swap_busy;
  logic        st_init_busy;
  logic        queue_full;
  logic        queue_empty;
  logic [6:0]  pos_az;
  logic [5:0]  pos_el;
  logic [4:0]  step_az;
  logic [3:0]  step_el;

  sched_apb_bridge u_bridge (
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err),
    .core_rst_n (rst_core),
    .irq        (irq)
  );

  sched_regs #(
    .CANDIDATES (CANDIDATES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (rst_core),
    .req               (req),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_err           (ack_err),
    .irq               (irq),
    .enable            (ctrl_enable),
    .start_az          (start_az),
    .start_el          (start_el),
    .max_az_step       (max_az_step),
    .max_el_step       (max_el_step),
    .acc_az            (acc_az),
    .age_weight        (age_weight),
    .step_weight       (step_weight),
    .dwell_low         (dwell_low),
    .dwell_high        (dwell_high),
    .threshold         (threshold),
    .power_low         (power_low),
    .power_high        (power_high),
    .lookahead         (lookahead),
    .evt_swap_done     (evt_swap_done),
    .evt_sync_missed   (evt_sync_missed),
    .evt_no_candidate  (evt_no_candidate),
    .evt_point         (evt_point),
    .evt_record        (record_accepted),
    .evt_underrun      (underrun),
    .path_sync         (path_sync),
    .st_running        (st_running),
    .st_plan_copy      (st_plan_copy),
    .st_frame_complete (st_frame_complete),
    .st_swap_busy      (st_swap_busy),
    .st_init_busy      (st_init_busy),
    .st_queue_full     (queue_full),
    .st_queue_empty    (queue_empty),
    .pos_az            (pos_az),
    .pos_el            (pos_el),
    .step_az           (step_az),
    .step_el           (step_el)
  );

  // ------------------------------------------------------------------
  // Ingest and frame control
  // ------------------------------------------------------------------

  logic        accept_en;
  logic        frame_end;
  logic        ingest_idle;
  logic        cmd_valid;
  logic [3:0]  cmd_group;
  logic [3:0]  cmd_word;
  logic [31:0] cmd_mask;
  logic [7:0]  cmd_prio;

  logic        init_done;
  logic [3:0]  plan_b;
  logic [3:0]  clear_a;
  logic [3:0]  clear_b;
  logic [31:0] clear_addr;
  logic        clear_age;
  logic [7:0]  age_clear_addr;
  logic        role_free;

  sched_ingest u_ingest (
    .clk             (clk_core),
    .rst_n           (rst_core),
    .trk_valid       (trk_valid),
    .trk_ready       (trk_ready),
    .trk_data        (trk_data),
    .accept_en       (accept_en),
    .lookahead       (lookahead),
    .record_accepted (record_accepted),
    .frame_end       (frame_end),
    .idle            (ingest_idle),
    .cmd_valid       (cmd_valid),
    .cmd_group       (cmd_group),
    .cmd_word        (cmd_word),
    .cmd_mask        (cmd_mask),
    .cmd_prio        (cmd_prio)
  );

  sched_frame u_frame (
    .clk               (clk_core),
    .rst_n             (rst_core),
    .path_sync         (path_sync),
    .frame_end         (frame_end),
    .ingest_idle       (ingest_idle),
    .cmd_valid         (cmd_valid),
    .role_free         (role_free),
    .accept_en         (accept_en),
    .init_done         (init_done),
    .plan_b            (plan_b),
    .clear_a           (clear_a),
    .clear_b           (clear_b),
    .clear_addr        (clear_addr),
    .clear_age         (clear_age),
    .age_clear_addr    (age_clear_addr),
    .evt_swap_done     (evt_swap_done),
    .evt_sync_missed   (evt_sync_missed),
    .st_plan_copy      (st_plan_copy),
    .st_frame_complete (st_frame_complete),
    .st_swap_busy      (st_swap_busy),
    .st_init_busy      (st_init_busy)
  );

  // ------------------------------------------------------------------
  // Planner loop
  // ------------------------------------------------------------------

  logic [7:0]                 phase;
  logic                       plan_men;
  logic [31:0]                plan_addr;
  logic                       tile_men;
  logic [7:0]                 tile_addr;
  logic [6:0]                 origin_az;
  logic [5:0]                 origin_el;
  logic [COLUMNS-1:0]         column_legal;
  logic [8*COLUMNS-1:0]       column_cost;
  logic [3:0]                 row_legal;
  logic [31:0]                row_cost;
  logic [3:0]                 score_age_weight;
  logic [7:0]                 score_threshold;
  logic [32*COLUMNS-1:0]      age_terms;
  logic [4*COLUMNS-1:0]       column_word0;
  logic [29:0]                row_origin;
  logic [3:0]                 fallback_word0;
  logic [51:0]                slice_key;
  logic [3:0]                 slice_high;
  logic [4*COLUMN_BITS-1:0]   slice_column;
  logic [15:0]                slice_word0;
  logic                       room;
  logic                       decision_start;
  logic                       point_valid;
  logic [31:0]                point_data;

  sched_planner #(
    .COLUMNS (COLUMNS)
  ) u_planner (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .scan_mode        (scan_mode),
    .enable           (ctrl_enable),
    .init_done        (init_done),
    .room             (room),
    .start_az         (start_az),
    .start_el         (start_el),
    .max_az_step      (max_az_step),
    .max_el_step      (max_el_step),
    .acc_az           (acc_az),
    .age_weight       (age_weight),
    .step_weight      (step_weight),
    .dwell_low        (dwell_low),
    .dwell_high       (dwell_high),
    .threshold        (threshold),
    .power_low        (power_low),
    .power_high       (power_high),
    .decision_phase   (phase),
    .role_free        (role_free),
    .plan_men         (plan_men),
    .plan_addr        (plan_addr),
    .tile_men         (tile_men),
    .tile_addr        (tile_addr),
    .origin_az        (origin_az),
    .origin_el        (origin_el),
    .column_legal     (column_legal),
    .column_cost      (column_cost),
    .row_legal        (row_legal),
    .row_cost         (row_cost),
    .score_age_weight (score_age_weight),
    .score_threshold  (score_threshold),
    .column_word0     (column_word0),
    .row_origin_table (row_origin),
    .fallback_word0   (fallback_word0),
    .slice_key        (slice_key),
    .slice_high       (slice_high),
    .slice_column     (slice_column),
    .decision_start   (decision_start),
    .point_valid      (point_valid),
    .point_data       (point_data),
    .evt_no_candidate (evt_no_candidate),
    .evt_point        (evt_point),
    .st_running       (st_running),
    .pos_az           (pos_az),
    .pos_el           (pos_el),
    .step_az          (step_az),
    .step_el          (step_el)
  );

  sched_age #(
    .COLUMNS (COLUMNS)
  ) u_age (
    .clk          (clk_core),
    .rst_n        (rst_core),
    .scan_mode    (scan_mode),
    .phase          (phase[4:0]),
    .aging_step     (phase[6]),
    .last_step      (phase[7]),
    .tile_men       (tile_men),
    .tile_addr      (tile_addr),
    .origin_az      (origin_az),
    .origin_el      (origin_el),
    .age_weight     (score_age_weight),
    .point_valid    (point_valid),
    .point_column   (pos_az[6:1]),
    .point_row      (pos_el[5:1]),
    .clear_all      (clear_age),
    .clear_addr     (age_clear_addr),
    .age_terms      (age_terms),
    .row_keys       (slice_key),
    .row_words      (slice_word0),
    .row_origin     (row_origin),
    .fallback_word0 (fallback_word0)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    sched_slice #(
      .COLUMNS (COLUMNS),
      .SLICE   (slice)
    ) u_slice (
      .clk            (clk_core),
      .rst_n          (rst_core),
      .scan_mode      (scan_mode),
      .plan_b         (plan_b[slice]),
      .clear_a        (clear_a[slice]),
      .clear_b        (clear_b[slice]),
      .clear_addr     (clear_addr[8*slice +: 8]),
      .phase          (phase[7:1]),
      .plan_men       (plan_men),
      .plan_addr      (plan_addr[8*slice +: 8]),
      .rotate         (origin_az[2:0]),
      .column_legal   (column_legal),
      .column_cost    (column_cost),
      .row_legal      (row_legal[slice]),
      .row_cost       (row_cost[8*slice +: 8]),
      .age_terms      (age_terms[8*COLUMNS*slice +: 8*COLUMNS]),
      .threshold      (score_threshold),
      .column_word0   (column_word0),
      .cmd_valid      (cmd_valid),
      .cmd_group      (cmd_group),
      .cmd_word       (cmd_word),
      .cmd_mask       (cmd_mask[8*slice +: 8]),
      .cmd_prio       (cmd_prio),
      .best_key       (slice_key[13*slice +: 13]),
      .best_high      (slice_high[slice]),
      .best_column    (slice_column[COLUMN_BITS*slice +: COLUMN_BITS]),
      .best_word0     (slice_word0[4*slice +: 4]),
      .row_keys       (slice_key),
      .row_words      (slice_word0),
      .window_base    (origin_el[1:0]),
      .row_origin     (row_origin),
      .fallback_word0 (fallback_word0)
    );
  end

  // ------------------------------------------------------------------
  // Path queue
  // ------------------------------------------------------------------

  sched_pathq u_pathq (
    .clk            (clk_core),
    .rst_n          (rst_core),
    .scan_mode      (scan_mode),
    .decision_start (decision_start),
    .point_valid    (point_valid),
    .point_data     (point_data),
    .room           (room),
    .path_valid     (path_valid),
    .path_ready     (path_ready),
    .path_data      (path_data),
    .enable         (ctrl_enable),
    .underrun       (underrun),
    .full           (queue_full),
    .empty          (queue_empty)
  );

  // Chains are stitched in the layout, which rewires these outputs
  assign scan_out = 12'd0;

endmodule
