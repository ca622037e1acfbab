// ====================================================================
// sched_slice.sv : one elevation phase of both grid copies
// ====================================================================

module sched_slice #(
  parameter int COLUMNS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          plan_b,
  input  logic                          clear_a,
  input  logic                          clear_b,
  input  logic [7:0]                    clear_addr,
  input  logic [5:1]                    phase,
  input  logic                          plan_men,
  input  logic [7:0]                    plan_addr,
  input  logic [2:0]                    rotate,
  input  logic [COLUMNS-1:0]            column_legal,
  input  logic [8*COLUMNS-1:0]          column_cost,
  input  logic                          row_legal,
  input  logic [7:0]                    row_cost,
  input  logic [4*COLUMNS-1:0]          ages,
  input  logic [3:0]                    age_weight,
  input  logic [7:0]                    threshold,
  input  logic                          cmd_valid,
  input  logic [3:0]                    cmd_group,
  input  logic [3:0]                    cmd_word,
  input  logic [7:0]                    cmd_mask,
  input  logic [7:0]                    cmd_prio,
  output logic [11:0]                   best_score,
  output logic                          best_legal,
  output logic                          best_high,
  output logic [$clog2(COLUMNS)-1:0]    best_column
);

  // ------------------------------------------------------------------
  // Read-modify-write of the build copy
  // ------------------------------------------------------------------

  logic       rmw_read;
  logic       rmw_capture;
  logic       rmw_write;
  logic [7:0] rmw_addr;
  logic [7:0] rmw_mask;
  logic [7:0] rmw_prio;

  assign rmw_read = cmd_valid & (|cmd_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_capture <= 1'b0;
      rmw_write   <= 1'b0;
    end else begin
      rmw_capture <= rmw_read;
      rmw_write   <= rmw_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_read) begin
      rmw_addr <= {cmd_group, cmd_word};
      rmw_mask <= cmd_mask;
      rmw_prio <= cmd_prio;
    end
  end

  // ------------------------------------------------------------------
  // Bank inputs by role
  // ------------------------------------------------------------------

  logic        build_men;
  logic [7:0]  build_addr;
  logic        men_a;
  logic        wen_a;
  logic [7:0]  addr_a;
  logic        men_b;
  logic        wen_b;
  logic [7:0]  addr_b;
  logic        capture_a;
  logic        capture_b;
  logic [63:0] q_a;
  logic [63:0] q_b;
  logic [63:0] build_q;
  logic [63:0] lanes;
  logic [63:0] lane_mask;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        clearing;

  assign build_men  = rmw_read | rmw_write;
  assign build_addr = rmw_write ? rmw_addr : {cmd_group, cmd_word};

  assign men_a  = clear_a | (plan_b ? build_men : plan_men);
  assign wen_a  = clear_a | (plan_b & rmw_write);
  assign addr_a = clear_a ? clear_addr : (plan_b ? build_addr : plan_addr);

  assign men_b  = clear_b | (plan_b ? plan_men : build_men);
  assign wen_b  = clear_b | (~plan_b & rmw_write);
  assign addr_b = clear_b ? clear_addr : (plan_b ? plan_addr : build_addr);

  // Bytewise maximum lanes
  assign build_q = plan_b ? q_a : q_b;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lanes[8*lane +: 8]     = (build_q[8*lane +: 8] > rmw_prio) ? build_q[8*lane +: 8] : rmw_prio;
      lane_mask[8*lane +: 8] = {8{rmw_mask[lane]}};
    end
  end

  // Clearing writes zeros through every bit
  assign clearing   = clear_a | clear_b;
  assign write_data = clearing ? 64'd0 : lanes;
  assign write_mask = clearing ? {64{1'b1}} : lane_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a <= 1'b0;
      capture_b <= 1'b0;
    end else begin
      capture_a <= men_a & ~wen_a;
      capture_b <= men_b & ~wen_b;
    end
  end

  sched_sram_256x64 u_bank_a (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (men_a),
    .wen       (wen_a),
    .addr      (addr_a),
    .din       (write_data),
    .bm        (write_mask),
    .capture   (capture_a),
    .q         (q_a)
  );

  sched_sram_256x64 u_bank_b (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (men_b),
    .wen       (wen_b),
    .addr      (addr_b),
    .din       (write_data),
    .bm        (write_mask),
    .capture   (capture_b),
    .q         (q_b)
  );

  // ------------------------------------------------------------------
  // Scorer group words
  // ------------------------------------------------------------------

  logic [63:0] plan_q;
  logic        word0_clk;
  logic        word1_clk;
  logic [63:0] word0;
  logic [63:0] word1;

  assign plan_q = plan_b ? q_b : q_a;

  sched_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_mode),
    .gclk        (word0_clk)
  );

  sched_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_mode),
    .gclk        (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0 <= plan_q;
  end

  always_ff @(posedge word1_clk) begin
    word1 <= plan_q;
  end

  // ------------------------------------------------------------------
  // Window row, rotated by the origin within its word
  // ------------------------------------------------------------------

  logic [127:0]           word_pair;
  logic [8*COLUMNS-1:0]   window;
  logic                   window_clk;

  assign word_pair = {word1, word0};

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      window[8*column +: 8] = word_pair[8*(4'(rotate) + 4'(column)) +: 8];
    end
  end

  sched_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (scan_mode),
    .gclk        (window_clk)
  );

  // ------------------------------------------------------------------
  // Scores
  // ------------------------------------------------------------------

  logic [12*COLUMNS-1:0] score_next;
  logic [COLUMNS-1:0]    legal_next;
  logic [COLUMNS-1:0]    high_next;
  logic [12*COLUMNS-1:0] scores;
  logic [COLUMNS-1:0]    legal;
  logic [COLUMNS-1:0]    high;
  logic                  score_clk;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_scorer
    sched_scorer u_scorer (
      .window_clk   (window_clk),
      .prio         (window[8*column +: 8]),
      .column_cost  (column_cost[8*column +: 8]),
      .row_cost     (row_cost),
      .threshold    (threshold),
      .age          (ages[4*column +: 4]),
      .age_weight   (age_weight),
      .column_legal (column_legal[column]),
      .row_legal    (row_legal),
      .score        (score_next[12*column +: 12]),
      .legal        (legal_next[column]),
      .high         (high_next[column])
    );
  end

  sched_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (phase[4]),
    .test_enable (scan_mode),
    .gclk        (score_clk)
  );

  always_ff @(posedge score_clk) begin
    scores <= score_next;
    legal  <= legal_next;
    high   <= high_next;
  end

  // ------------------------------------------------------------------
  // Best of the row
  // ------------------------------------------------------------------

  logic [11:0]                  select_score;
  logic                         select_legal;
  logic                         select_high;
  logic [$clog2(COLUMNS)-1:0]   select_column;
  logic                         best_clk;

  sched_select #(
    .COLUMNS (COLUMNS)
  ) u_select (
    .scores      (scores),
    .legal       (legal),
    .high        (high),
    .best_score  (select_score),
    .best_legal  (select_legal),
    .best_high   (select_high),
    .best_column (select_column)
  );

  sched_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (phase[5]),
    .test_enable (scan_mode),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score  <= select_score;
    best_legal  <= select_legal;
    best_high   <= select_high;
    best_column <= select_column;
  end

endmodule
