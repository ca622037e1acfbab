// ====================================================================
// sched_planner.sv : mirror state, masks and choice of each point
// ====================================================================

module sched_planner #(
  parameter int COLUMNS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,
  input  logic                             enable,
  input  logic                             init_done,
  input  logic                             room,
  input  logic [6:0]                       start_az,
  input  logic [5:0]                       start_el,
  input  logic [3:0]                       max_az_step,
  input  logic [2:0]                       max_el_step,
  input  logic [1:0]                       acc_az,
  input  logic [3:0]                       age_weight,
  input  logic [3:0]                       step_weight,
  input  logic [7:0]                       dwell_low,
  input  logic [7:0]                       dwell_high,
  input  logic [7:0]                       threshold,
  input  logic [7:0]                       power_low,
  input  logic [7:0]                       power_high,
  output logic [6:1]                       decision_phase,
  output logic                             role_free,
  output logic                             plan_men,
  output logic [31:0]                      plan_addr,
  output logic                             tile_men,
  output logic [7:0]                       tile_addr,
  output logic [6:0]                       origin_az,
  output logic [5:0]                       origin_el,
  output logic [COLUMNS-1:0]               column_legal,
  output logic [8*COLUMNS-1:0]             column_cost,
  output logic [3:0]                       row_legal,
  output logic [31:0]                      row_cost,
  output logic [3:0]                       score_age_weight,
  output logic [7:0]                       score_threshold,
  input  logic [47:0]                      slice_score,
  input  logic [3:0]                       slice_legal,
  input  logic [3:0]                       slice_high,
  input  logic [4*$clog2(COLUMNS)-1:0]     slice_column,
  output logic                             decision_start,
  output logic                             point_valid,
  output logic [31:0]                      point_data,
  output logic                             evt_no_candidate,
  output logic                             evt_point,
  output logic                             st_running,
  output logic [6:0]                       pos_az,
  output logic [5:0]                       pos_el,
  output logic [4:0]                       step_az,
  output logic [3:0]                       step_el
);

  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int TABLE_BITS  = $clog2(COLUMNS + 1);
  localparam int REACH       = (COLUMNS - 1) / 2;
  localparam int ORIGIN_MAX  = 128 - COLUMNS;

  // Stopping distance by step size at each acceleration, step 0 lowest
  localparam logic [111:0] STOP_ACCEL_1 = {7'd105, 7'd91, 7'd78, 7'd66, 7'd55, 7'd45, 7'd36, 7'd28,
                                           7'd21,  7'd15, 7'd10, 7'd6,  7'd3,  7'd1,  7'd0,  7'd0};
  localparam logic [111:0] STOP_ACCEL_2 = {7'd49,  7'd42, 7'd36, 7'd30, 7'd25, 7'd20, 7'd16, 7'd12,
                                           7'd9,   7'd6,  7'd4,  7'd2,  7'd1,  7'd0,  7'd0,  7'd0};
  localparam logic [111:0] STOP_ACCEL_3 = {7'd30,  7'd26, 7'd22, 7'd18, 7'd15, 7'd12, 7'd9,  7'd7,
                                           7'd5,   7'd3,  7'd2,  7'd1,  7'd0,  7'd0,  7'd0,  7'd0};

  function automatic logic [6:0] stop_distance(input logic [3:0] size, input logic [1:0] accel);
    case (accel)
      2'd2:    stop_distance = STOP_ACCEL_2[7*size +: 7];
      2'd3:    stop_distance = STOP_ACCEL_3[7*size +: 7];
      default: stop_distance = STOP_ACCEL_1[7*size +: 7];
    endcase
  endfunction

  // Window origin for a position and step
  function automatic logic [6:0] next_origin_az(input logic [6:0] az, input logic signed [7:0] step);
    logic signed [9:0] target;
    target = signed'({3'b000, az}) + 10'(step) - 10'(REACH);
    if (target < 0) begin
      next_origin_az = 7'd0;
    end else if (target > 10'(ORIGIN_MAX)) begin
      next_origin_az = 7'(ORIGIN_MAX);
    end else begin
      next_origin_az = target[6:0];
    end
  endfunction

  function automatic logic [5:0] next_origin_el(input logic [5:0] el, input logic signed [6:0] step);
    logic signed [8:0] target;
    target = signed'({3'b000, el}) + 9'(step) - 9'sd1;
    if (target < 0) begin
      next_origin_el = 6'd0;
    end else if (target > 9'sd60) begin
      next_origin_el = 6'd60;
    end else begin
      next_origin_el = target[5:0];
    end
  endfunction

  // Bank row group of slice b for a window origin row
  function automatic logic [3:0] row_group(input logic [5:0] origin, input logic [1:0] slice);
    row_group = origin[5:2] + 4'(slice < origin[1:0]);
  endfunction

  function automatic logic [3:0] tile_bottom(input logic [5:0] origin);
    tile_bottom = origin[5:2] + 4'(origin[1:0] != 2'd0);
  endfunction

  // ------------------------------------------------------------------
  // Decision phase and start
  // ------------------------------------------------------------------

  logic [7:0] phase;
  logic       running;
  logic       start_now;
  logic       enable_seen;
  logic       load_pending;
  logic       load_wanted;
  logic       load_now;

  assign running     = |phase;
  assign load_wanted = load_pending | (enable & ~enable_seen);
  assign load_now    = load_wanted & ~running;
  assign start_now   = enable & init_done & room & ~load_wanted & (~running | phase[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 8'd0;
      enable_seen  <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      phase        <= {phase[6:0], start_now};
      enable_seen  <= enable;
      load_pending <= load_wanted & ~load_now;
    end
  end

  // Roles change at edge 7, so the next decision reads the new plan copy
  assign role_free = (~running & ~start_now) | phase[6];

  assign decision_phase = phase[6:1];
  assign decision_start = phase[0];
  assign st_running     = running | start_now;

  // ------------------------------------------------------------------
  // Register fields sampled at decision start
  // ------------------------------------------------------------------

  logic       sample_clk;
  logic [3:0] max_az_step_used;
  logic [2:0] max_el_step_used;
  logic [1:0] accel_used;
  logic [3:0] step_weight_used;
  logic [7:0] dwell_low_used;
  logic [7:0] dwell_high_used;
  logic [7:0] power_low_used;
  logic [7:0] power_high_used;

  sched_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_mode),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    max_az_step_used <= max_az_step;
    max_el_step_used <= max_el_step;
    accel_used       <= (acc_az == 2'd0) ? 2'd1 : acc_az;
    score_age_weight <= age_weight;
    step_weight_used <= step_weight;
    score_threshold  <= threshold;
    dwell_low_used   <= dwell_low;
    dwell_high_used  <= dwell_high;
    power_low_used   <= power_low;
    power_high_used  <= power_high;
  end

  // ------------------------------------------------------------------
  // Mirror state and next window addresses
  // ------------------------------------------------------------------

  logic        state_clk;
  logic [3:0]  group [4];
  logic [3:0]  word1;
  logic [3:0]  tile_low;

  logic [6:0]  next_az;
  logic [4:0]  next_step_az;
  logic [6:0]  next_origin_az_sel;
  logic [3:0]  next_word0;
  logic [3:0]  next_word1;
  logic [5:0]  next_el;
  logic [3:0]  next_step_el;
  logic [5:0]  next_origin_el_sel;
  logic [3:0]  next_group [4];
  logic [3:0]  next_tile_low;
  logic        next_high;
  logic        fallback;
  logic [6:0]  start_origin_az;
  logic [5:0]  start_origin_el;

  assign start_origin_az = next_origin_az(start_az, 8'sd0);
  assign start_origin_el = next_origin_el(start_el, 7'sd0);

  sched_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (phase[7] | load_now),
    .test_enable (scan_mode),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_az    <= 7'd0;
      pos_el    <= 6'd0;
      step_az   <= 5'd0;
      step_el   <= 4'd0;
      origin_az <= 7'd0;
      origin_el <= 6'd0;
      word1     <= 4'd1;
      tile_low  <= 4'd0;
      for (int slice = 0; slice < 4; slice++) begin
        group[slice] <= 4'd0;
      end
    end else if (load_now) begin
      pos_az    <= start_az;
      pos_el    <= start_el;
      step_az   <= 5'd0;
      step_el   <= 4'd0;
      origin_az <= start_origin_az;
      origin_el <= start_origin_el;
      word1     <= start_origin_az[6:3] + 4'd1;
      tile_low  <= tile_bottom(start_origin_el);
      for (int slice = 0; slice < 4; slice++) begin
        group[slice] <= row_group(start_origin_el, 2'(slice));
      end
    end else begin
      pos_az    <= next_az;
      pos_el    <= next_el;
      step_az   <= next_step_az;
      step_el   <= next_step_el;
      origin_az <= next_origin_az_sel;
      origin_el <= next_origin_el_sel;
      word1     <= next_word1;
      tile_low  <= next_tile_low;
      for (int slice = 0; slice < 4; slice++) begin
        group[slice] <= next_group[slice];
      end
    end
  end

  // Point formation
  logic [7:0] point_dwell;
  logic [7:0] point_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid      <= 1'b0;
      evt_no_candidate <= 1'b0;
    end else begin
      point_valid      <= phase[7];
      evt_no_candidate <= phase[7] & fallback;
    end
  end

  always_ff @(posedge state_clk) begin
    point_dwell <= next_high ? dwell_high_used : dwell_low_used;
    point_power <= next_high ? power_high_used : power_low_used;
  end

  assign point_data = {point_power, point_dwell, 2'b00, pos_el, 1'b0, pos_az};
  assign evt_point  = point_valid;

  // ------------------------------------------------------------------
  // Bank and tile addresses
  // ------------------------------------------------------------------

  // In the last cycle of a decision the addresses come straight from the
  // choice, because the macros' own input registers are the next stage.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      if (phase[7]) begin
        plan_addr[8*slice +: 8] = {next_group[slice], next_word0};
      end else if (phase[0]) begin
        plan_addr[8*slice +: 8] = {group[slice], word1};
      end else begin
        plan_addr[8*slice +: 8] = {group[slice], origin_az[6:3]};
      end
    end

    if (phase[7]) begin
      tile_addr = {next_origin_el_sel[5:2], next_word0};
    end else if (phase[0]) begin
      tile_addr = {origin_el[5:2], word1};
    end else if (phase[1]) begin
      tile_addr = {tile_low, origin_az[6:3]};
    end else if (phase[2]) begin
      tile_addr = {tile_low, word1};
    end else begin
      tile_addr = {origin_el[5:2], origin_az[6:3]};
    end
  end

  assign plan_men = start_now | phase[0];
  assign tile_men = start_now | phase[0] | phase[1] | phase[2];

  // ------------------------------------------------------------------
  // Steps of the window, first stage
  // ------------------------------------------------------------------

  logic              steps_clk;
  logic [6:0]        column_az        [COLUMNS+1];
  logic signed [7:0] column_step      [COLUMNS+1];
  logic [3:0]        column_size      [COLUMNS];
  logic              column_over      [COLUMNS];
  logic [5:0]        row_el           [5];
  logic signed [6:0] row_step         [5];
  logic [3:0]        row_size         [4];
  logic              row_over         [4];

  logic [6:0]        column_az_next   [COLUMNS+1];
  logic signed [7:0] column_step_next [COLUMNS+1];
  logic [3:0]        column_size_next [COLUMNS];
  logic              column_over_next [COLUMNS];
  logic [5:0]        row_el_next      [5];
  logic signed [6:0] row_step_next    [5];
  logic [3:0]        row_size_next    [4];
  logic              row_over_next    [4];

  always_comb begin
    logic [7:0]        magnitude;
    logic [4:0]        fall_size;
    logic [4:0]        fall_cut;
    logic signed [8:0] fall_target;
    logic signed [5:0] fall_step;
    logic signed [7:0] fall_target_el;

    // Candidate columns
    for (int column = 0; column < COLUMNS; column++) begin
      column_az_next[column]   = origin_az + 7'(column);
      column_step_next[column] = signed'({1'b0, column_az_next[column]}) - signed'({1'b0, pos_az});
      magnitude                = column_step_next[column][7] ? 8'(-column_step_next[column]) : 8'(column_step_next[column]);
      column_size_next[column] = magnitude[3:0];
      column_over_next[column] = |magnitude[7:4];
    end

    // Candidate rows
    for (int row = 0; row < 4; row++) begin
      row_el_next[row]   = origin_el + 6'(row);
      row_step_next[row] = signed'({1'b0, row_el_next[row]}) - signed'({1'b0, pos_el});
      magnitude          = row_step_next[row][6] ? 8'(-row_step_next[row]) : 8'(row_step_next[row]);
      row_size_next[row] = magnitude[3:0];
      row_over_next[row] = |magnitude[7:4];
    end

    // Fallback column at greatest deceleration
    fall_size   = step_az[4] ? 5'(-signed'(step_az)) : step_az;
    fall_cut    = (fall_size < 5'(accel_used)) ? fall_size : 5'(accel_used);
    fall_step   = step_az[4] ? 6'(signed'(step_az)) + 6'(fall_cut) : 6'(signed'(step_az)) - 6'(fall_cut);
    fall_target = signed'({2'b00, pos_az}) + 9'(fall_step);
    if (fall_target < 0) begin
      column_az_next[COLUMNS] = 7'd0;
    end else if (fall_target > 9'sd127) begin
      column_az_next[COLUMNS] = 7'd127;
    end else begin
      column_az_next[COLUMNS] = fall_target[6:0];
    end
    column_step_next[COLUMNS] = signed'({1'b0, column_az_next[COLUMNS]}) - signed'({1'b0, pos_az});

    // Fallback row
    if (step_el == 4'd0) begin
      fall_target_el = signed'({2'b00, pos_el});
    end else if (step_el[3]) begin
      fall_target_el = signed'({2'b00, pos_el}) + 8'(signed'(step_el)) + 8'sd1;
    end else begin
      fall_target_el = signed'({2'b00, pos_el}) + 8'(signed'(step_el)) - 8'sd1;
    end
    if (fall_target_el < 0) begin
      row_el_next[4] = 6'd0;
    end else if (fall_target_el > 8'sd63) begin
      row_el_next[4] = 6'd63;
    end else begin
      row_el_next[4] = fall_target_el[5:0];
    end
    row_step_next[4] = signed'({1'b0, row_el_next[4]}) - signed'({1'b0, pos_el});
  end

  sched_clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gclk        (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    column_az   <= column_az_next;
    column_step <= column_step_next;
    column_size <= column_size_next;
    column_over <= column_over_next;
    row_el      <= row_el_next;
    row_step    <= row_step_next;
    row_size    <= row_size_next;
    row_over    <= row_over_next;
  end

  // ------------------------------------------------------------------
  // Masks, costs and next origins, second stage
  // ------------------------------------------------------------------

  logic       tables_clk;
  logic [6:0] column_origin      [COLUMNS+1];
  logic [3:0] column_word1       [COLUMNS+1];
  logic [5:0] row_origin         [5];
  logic [3:0] row_group_table    [5][4];
  logic [3:0] row_tile_low       [5];

  logic [COLUMNS-1:0]   column_legal_next;
  logic [8*COLUMNS-1:0] column_cost_next;
  logic [3:0]           row_legal_next;
  logic [31:0]          row_cost_next;
  logic [6:0]           column_origin_next [COLUMNS+1];
  logic [3:0]           column_word1_next  [COLUMNS+1];
  logic [5:0]           row_origin_next    [5];
  logic [3:0]           row_group_next     [5][4];
  logic [3:0]           row_tile_low_next  [5];

  always_comb begin
    logic              slew_ok;
    logic              accel_ok;
    logic              stop_ok;
    logic signed [8:0] change;
    logic signed [8:0] accel_limit;
    logic [6:0]        distance;
    logic [7:0]        reach_sum;
    logic [3:0]        cost_size;
    logic [3:0]        row_legal_by_row;
    logic [7:0]        row_cost_by_row [4];
    logic [1:0]        window_row;

    accel_limit = signed'({7'd0, accel_used});

    for (int column = 0; column < COLUMNS; column++) begin
      slew_ok   = ~column_over[column] & (column_size[column] <= max_az_step_used);
      change    = 9'(column_step[column]) - 9'(signed'(step_az));
      accel_ok  = (change <= accel_limit) & (change >= -accel_limit);
      distance  = stop_distance(column_size[column], accel_used);
      reach_sum = {1'b0, column_az[column]} + {1'b0, distance};
      if (column_step[column] > 0) begin
        stop_ok = ~reach_sum[7];
      end else if (column_step[column] < 0) begin
        stop_ok = column_az[column] >= distance;
      end else begin
        stop_ok = 1'b1;
      end
      cost_size = column_over[column] ? 4'd15 : column_size[column];
      column_legal_next[column]        = slew_ok & accel_ok & stop_ok;
      column_cost_next[8*column +: 8]  = {4'd0, step_weight_used} * {4'd0, cost_size};
    end

    for (int row = 0; row < 4; row++) begin
      slew_ok   = ~row_over[row] & (row_size[row] <= {1'b0, max_el_step_used});
      change    = 9'(row_step[row]) - 9'(signed'(step_el));
      accel_ok  = (change <= 9'sd1) & (change >= -9'sd1);
      distance  = stop_distance(row_size[row], 2'd1);
      reach_sum = {2'b00, row_el[row]} + {1'b0, distance};
      if (row_step[row] > 0) begin
        stop_ok = reach_sum <= 8'd63;
      end else if (row_step[row] < 0) begin
        stop_ok = {1'b0, row_el[row]} >= distance;
      end else begin
        stop_ok = 1'b1;
      end
      cost_size = row_over[row] ? 4'd15 : row_size[row];
      row_legal_by_row[row] = slew_ok & accel_ok & stop_ok;
      row_cost_by_row[row]  = {4'd0, step_weight_used} * {4'd0, cost_size};
    end

    // Slice b serves window row (b - el0) mod 4
    for (int slice = 0; slice < 4; slice++) begin
      window_row                  = 2'(slice) - origin_el[1:0];
      row_legal_next[slice]       = row_legal_by_row[window_row];
      row_cost_next[8*slice +: 8] = row_cost_by_row[window_row];
    end

    for (int column = 0; column <= COLUMNS; column++) begin
      column_origin_next[column] = next_origin_az(column_az[column], column_step[column]);
      column_word1_next[column]  = column_origin_next[column][6:3] + 4'd1;
    end

    for (int row = 0; row <= 4; row++) begin
      row_origin_next[row]   = next_origin_el(row_el[row], row_step[row]);
      row_tile_low_next[row] = tile_bottom(row_origin_next[row]);
      for (int slice = 0; slice < 4; slice++) begin
        row_group_next[row][slice] = row_group(row_origin_next[row], 2'(slice));
      end
    end
  end

  sched_clock_gate u_tables_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_mode),
    .gclk        (tables_clk)
  );

  always_ff @(posedge tables_clk) begin
    column_legal    <= column_legal_next;
    column_cost     <= column_cost_next;
    row_legal       <= row_legal_next;
    row_cost        <= row_cost_next;
    column_origin   <= column_origin_next;
    column_word1    <= column_word1_next;
    row_origin      <= row_origin_next;
    row_group_table <= row_group_next;
    row_tile_low    <= row_tile_low_next;
  end

  // ------------------------------------------------------------------
  // Best of each window row
  // ------------------------------------------------------------------

  // Each row best is held as an unsigned key, legal bit on top and the
  // score in offset binary below, so one compare ranks two rows. The row's
  // next bank word is selected here to keep the address stage short.
  logic               best_clk;
  logic [12:0]        best_key        [4];
  logic               best_high       [4];
  logic [COLUMNS-1:0] best_column     [4];
  logic [3:0]         best_word0      [5];
  logic [12:0]        best_key_next    [4];
  logic               best_high_next   [4];
  logic [COLUMNS-1:0] best_column_next [4];
  logic [3:0]         best_word0_next  [5];

  always_comb begin
    logic [1:0]             slice;
    logic [TABLE_BITS-1:0]  column;
    logic [11:0]            score;
    for (int row = 0; row < 4; row++) begin
      slice                 = origin_el[1:0] + 2'(row);
      column                = TABLE_BITS'(slice_column[COLUMN_BITS*slice +: COLUMN_BITS]);
      score                 = slice_score[12*slice +: 12];
      best_key_next[row]    = {slice_legal[slice], ~score[11], score[10:0]};
      best_high_next[row]   = slice_high[slice];
      best_column_next[row] = COLUMNS'(1) << column;
      best_word0_next[row]  = column_origin[column][6:3];
    end
    best_word0_next[4] = column_origin[COLUMNS][6:3];
  end

  sched_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (phase[6]),
    .test_enable (scan_mode),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_key    <= best_key_next;
    best_high   <= best_high_next;
    best_column <= best_column_next;
    best_word0  <= best_word0_next;
  end

  // ------------------------------------------------------------------
  // Best of four and next state
  // ------------------------------------------------------------------

  // Every pair is compared at once, so the row choice is one level of
  // comparators and an AND, and the tables are selected by AND-OR.
  always_comb begin
    logic           beats [4][4];
    logic           win;
    logic           any_legal;
    logic [4:0]     row_hot;
    logic [COLUMNS:0] column_hot;

    for (int upper = 0; upper < 4; upper++) begin
      for (int lower_row = 0; lower_row < 4; lower_row++) begin
        beats[upper][lower_row] = best_key[upper] > best_key[lower_row];
      end
    end

    any_legal = best_key[0][12] | best_key[1][12] | best_key[2][12] | best_key[3][12];

    for (int row = 0; row < 4; row++) begin
      win = any_legal;
      for (int other = 0; other < 4; other++) begin
        if (other < row) begin
          win = win & beats[row][other];
        end else if (other > row) begin
          win = win & ~beats[other][row];
        end
      end
      row_hot[row] = win;
    end
    row_hot[4] = ~any_legal;
    fallback   = ~any_legal;

    column_hot = '0;
    for (int row = 0; row < 4; row++) begin
      column_hot[COLUMNS-1:0] = column_hot[COLUMNS-1:0] | ({COLUMNS{row_hot[row]}} & best_column[row]);
    end
    column_hot[COLUMNS] = ~any_legal;

    next_high = 1'b0;
    for (int row = 0; row < 4; row++) begin
      next_high = next_high | (row_hot[row] & best_high[row]);
    end

    next_az            = 7'd0;
    next_step_az       = 5'd0;
    next_origin_az_sel = 7'd0;
    next_word1         = 4'd0;
    for (int column = 0; column <= COLUMNS; column++) begin
      next_az            = next_az            | ({7{column_hot[column]}} & column_az[column]);
      next_step_az       = next_step_az       | ({5{column_hot[column]}} & column_step[column][4:0]);
      next_origin_az_sel = next_origin_az_sel | ({7{column_hot[column]}} & column_origin[column]);
      next_word1         = next_word1         | ({4{column_hot[column]}} & column_word1[column]);
    end

    next_word0 = 4'd0;
    for (int row = 0; row <= 4; row++) begin
      next_word0 = next_word0 | ({4{row_hot[row]}} & best_word0[row]);
    end

    next_el            = 6'd0;
    next_step_el       = 4'd0;
    next_origin_el_sel = 6'd0;
    next_tile_low      = 4'd0;
    for (int slice = 0; slice < 4; slice++) begin
      next_group[slice] = 4'd0;
    end
    for (int row = 0; row <= 4; row++) begin
      next_el            = next_el            | ({6{row_hot[row]}} & row_el[row]);
      next_step_el       = next_step_el       | ({4{row_hot[row]}} & row_step[row][3:0]);
      next_origin_el_sel = next_origin_el_sel | ({6{row_hot[row]}} & row_origin[row]);
      next_tile_low      = next_tile_low      | ({4{row_hot[row]}} & row_tile_low[row]);
      for (int slice = 0; slice < 4; slice++) begin
        next_group[slice] = next_group[slice] | ({4{row_hot[row]}} & row_group_table[row][slice]);
      end
    end
  end

endmodule
