// ====================================================================
// sched_slice.sv : one elevation phase of both grid copies
// ====================================================================

module sched_slice #(
  parameter int COLUMNS = 8,
  parameter int SLICE   = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          plan_b,
  input  logic                          clear_a,
  input  logic                          clear_b,
  input  logic [7:0]                    clear_addr,
  input  logic [7:1]                    phase,
  input  logic                          plan_men,
  input  logic [7:0]                    plan_addr,
  input  logic [2:0]                    rotate,
  input  logic [COLUMNS-1:0]            column_legal,
  input  logic [8*COLUMNS-1:0]          column_cost,
  input  logic                          row_legal,
  input  logic [7:0]                    row_cost,
  input  logic [8*COLUMNS-1:0]          age_terms,
  input  logic [7:0]                    threshold,
  input  logic [4*COLUMNS-1:0]          column_word0,
  input  logic                          cmd_valid,
  input  logic [3:0]                    cmd_group,
  input  logic [3:0]                    cmd_word,
  input  logic [7:0]                    cmd_mask,
  input  logic [7:0]                    cmd_prio,
  output logic [12:0]                   best_key,
  output logic                          best_high,
  output logic [$clog2(COLUMNS)-1:0]    best_column,
  output logic [3:0]                    best_word0,
  input  logic [51:0]                   row_keys,
  input  logic [15:0]                   row_words,
  input  logic [1:0]                    window_base,
  input  logic [29:0]                   row_origin,
  input  logic [3:0]                    fallback_word0
);

  localparam int COLUMN_BITS = $clog2(COLUMNS);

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
  logic [7:0]  plan_address;

  assign build_men  = rmw_read | rmw_write;
  assign build_addr = rmw_write ? rmw_addr : {cmd_group, cmd_word};

  assign men_a  = clear_a | (plan_b ? build_men : plan_men);
  assign wen_a  = clear_a | (plan_b & rmw_write);
  assign addr_a = clear_a ? clear_addr : (plan_b ? build_addr : plan_address);

  assign men_b  = clear_b | (plan_b ? plan_men : build_men);
  assign wen_b  = clear_b | (~plan_b & rmw_write);
  assign addr_b = clear_b ? clear_addr : (plan_b ? plan_address : build_addr);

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
  logic [2:0]  rotate_copy;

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
    word0       <= plan_q;
    rotate_copy <= rotate;
  end

  // ------------------------------------------------------------------
  // Window row, rotated by the origin within its word
  // ------------------------------------------------------------------

  // The row is rotated as the second word arrives, so the window register
  // replaces a register of that word and the next cycle holds only the
  // score arithmetic.
  logic [127:0]         word_pair;
  logic [8*COLUMNS-1:0] window_next;
  logic [8*COLUMNS-1:0] window;
  logic                 window_clk;

  assign word_pair = {plan_q, word0};

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      window_next[8*column +: 8] = word_pair[8*(4'(rotate_copy) + 4'(column)) +: 8];
    end
  end

  // Local copies of the planner's tables
  // They are taken a cycle before use, so the wires from the planner stay
  // out of the score cycles.
  logic [9*COLUMNS-1:0] cost_copy;
  logic [COLUMNS-1:0]   legal_copy;

  always_ff @(posedge word1_clk) begin
    window <= window_next;
    for (int column = 0; column < COLUMNS; column++) begin
      cost_copy[9*column +: 9] <= {1'b0, column_cost[8*column +: 8]} + {1'b0, row_cost};
      legal_copy[column]       <= column_legal[column] & row_legal;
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

  logic [13*COLUMNS-1:0] partial_next;
  logic [COLUMNS-1:0]    high_next;
  logic [13*COLUMNS-1:0] partials;
  logic [COLUMNS-1:0]    legal;
  logic [COLUMNS-1:0]    high;
  logic                  score_clk;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_scorer
    sched_scorer u_scorer (
      .window_clk (window_clk),
      .prio       (window[8*column +: 8]),
      .cost       (cost_copy[9*column +: 9]),
      .threshold  (threshold),
      .age_term   (age_terms[8*column +: 8]),
      .partial    (partial_next[13*column +: 13]),
      .high       (high_next[column])
    );
  end

  sched_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (phase[4]),
    .test_enable (scan_mode),
    .gclk        (score_clk)
  );

  always_ff @(posedge score_clk) begin
    partials <= partial_next;
    legal    <= legal_copy;
    high     <= high_next;
  end

  // ------------------------------------------------------------------
  // Best of the row
  // ------------------------------------------------------------------

  logic [13*COLUMNS-1:0]        candidate_keys;
  logic [COLUMNS-1:0]           candidate_wins;
  logic [12:0]                  select_key;
  logic                         select_high;
  logic [COLUMN_BITS-1:0]       select_column;
  logic [3:0]                   select_word0;
  logic                         best_clk;

  // Two's complement in 12 bits covers -450 to 1245
  always_comb begin
    logic [11:0] score;
    for (int column = 0; column < COLUMNS; column++) begin
      score[7:0]  = partials[13*column +: 8];
      score[11:8] = partials[13*column + 9 +: 4] + 4'(partials[13*column + 8]);
      candidate_keys[13*column +: 13] = {legal[column], ~score[11], score[10:0]};
    end
  end

  sched_select #(
    .ENTRIES (COLUMNS)
  ) u_select (
    .keys   (candidate_keys),
    .winner (candidate_wins)
  );

  // The bank word of the winner's next window goes along with its key
  always_comb begin
    select_key    = 13'd0;
    select_high   = 1'b0;
    select_column = '0;
    select_word0  = 4'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      select_key    = select_key    | ({13{candidate_wins[column]}} & candidate_keys[13*column +: 13]);
      select_high   = select_high   | (candidate_wins[column] & high[column]);
      select_column = select_column | ({COLUMN_BITS{candidate_wins[column]}} & COLUMN_BITS'(column));
      select_word0  = select_word0  | ({4{candidate_wins[column]}} & column_word0[4*column +: 4]);
    end
  end

  sched_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (phase[5]),
    .test_enable (scan_mode),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_key    <= select_key;
    best_high   <= select_high;
    best_column <= select_column;
    best_word0  <= select_word0;
  end

  // ------------------------------------------------------------------
  // Own copy of the four row bests
  // ------------------------------------------------------------------

  // Every unit that drives a macro address makes the choice of four from
  // its own copy, so the last cycle of a decision has no long wires.
  logic        copy_clk;
  logic [1:0]  source       [4];
  logic [12:0] copy_key     [4];
  logic [7:0]  copy_address [5];

  function automatic logic [3:0] row_group(input logic [5:0] origin);
    row_group = origin[5:2] + 4'(4'(SLICE) < 4'(origin[1:0]));
  endfunction

  // Slice s serves window row (s - el0) mod 4
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      source[row] = window_base + 2'(row);
    end
  end

  sched_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (phase[6]),
    .test_enable (scan_mode),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int row = 0; row < 4; row++) begin
      copy_key[row]     <= row_keys[13*source[row] +: 13];
      copy_address[row] <= {row_group(row_origin[6*row +: 6]), row_words[4*source[row] +: 4]};
    end
    copy_address[4] <= {row_group(row_origin[24 +: 6]), fallback_word0};
  end

  // ------------------------------------------------------------------
  // Choice of four and next bank word
  // ------------------------------------------------------------------

  logic [3:0] row_wins;
  logic       any_legal;
  logic [4:0] row_hot;
  logic [7:0] next_address;

  sched_select #(
    .ENTRIES (4)
  ) u_choice (
    .keys   ({copy_key[3], copy_key[2], copy_key[1], copy_key[0]}),
    .winner (row_wins)
  );

  assign any_legal = copy_key[0][12] | copy_key[1][12] | copy_key[2][12] | copy_key[3][12];
  assign row_hot   = {~any_legal, row_wins & {4{any_legal}}};

  always_comb begin
    next_address = 8'd0;
    for (int row = 0; row < 5; row++) begin
      next_address = next_address | ({8{row_hot[row]}} & copy_address[row]);
    end
  end

  // The macros' own input registers hold the next decision's first word
  assign plan_address = phase[7] ? next_address : plan_addr;

endmodule
