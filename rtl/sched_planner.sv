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
  input  logic [2:0]                       acc_az,
  input  logic [3:0]                       age_weight,
  input  logic [3:0]                       step_weight,
  input  logic [7:0]                       dwell_low,
  input  logic [7:0]                       dwell_high,
  input  logic [7:0]                       threshold,
  input  logic [7:0]                       power_low,
  input  logic [7:0]                       power_high,
  output logic [7:0]                       decision_phase,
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
  output logic [4*COLUMNS-1:0]             column_word0,
  output logic [29:0]                      row_origin_table,
  output logic [3:0]                       fallback_word0,
  input  logic [51:0]                      slice_key,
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
  localparam int REACH       = (COLUMNS - 1) / 2;
  localparam int ORIGIN_MAX  = 128 - COLUMNS;

  // Stopping distance by step size at each acceleration, step 0 lowest
  localparam logic [111:0] STOP_ACCEL_1 = {7'd105, 7'd91, 7'd78, 7'd66, 7'd55, 7'd45, 7'd36, 7'd28,
                                           7'd21,  7'd15, 7'd10, 7'd6,  7'd3,  7'd1,  7'd0,  7'd0};
  localparam logic [111:0] STOP_ACCEL_2 = {7'd49,  7'd42, 7'd36, 7'd30, 7'd25, 7'd20, 7'd16, 7'd12,
                                           7'd9,   7'd6,  7'd4,  7'd2,  7'd1,  7'd0,  7'd0,  7'd0};
  localparam logic [111:0] STOP_ACCEL_3 = {7'd30,  7'd26, 7'd22, 7'd18, 7'd15, 7'd12, 7'd9,  7'd7,
                                           7'd5,   7'd3,  7'd2,  7'd1,  7'd0,  7'd0,  7'd0,  7'd0};
  localparam logic [111:0] STOP_ACCEL_4 = {7'd21,  7'd18, 7'd15, 7'd12, 7'd10, 7'd8,  7'd6,  7'd4,
                                           7'd3,   7'd2,  7'd1,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0};

  // The window holds REACH cells on each side of the last step, so a
  // larger acceleration setting acts as REACH.
  localparam logic [2:0] ACCEL_MAX = 3'(REACH);

  function automatic logic [6:0] stop_distance(input logic [3:0] size, input logic [2:0] accel);
    case (accel)
      3'd2:    stop_distance = STOP_ACCEL_2[7*size +: 7];
      3'd3:    stop_distance = STOP_ACCEL_3[7*size +: 7];
      3'd4:    stop_distance = STOP_ACCEL_4[7*size +: 7];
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

  assign decision_phase = phase;
  assign decision_start = phase[0];
  assign st_running     = running | start_now;

  // ------------------------------------------------------------------
  // Register fields sampled at decision start
  // ------------------------------------------------------------------

  logic       sample_clk;
  logic [3:0] max_az_step_used;
  logic [2:0] max_el_step_used;
  logic [2:0] accel_setting;
  logic [2:0] accel_used;
  logic [2:0] accel_column [COLUMNS];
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

  assign accel_setting = (acc_az == 3'd0) ? 3'd1 : ((acc_az > ACCEL_MAX) ? ACCEL_MAX : acc_az);

  always_ff @(posedge sample_clk) begin
    max_az_step_used <= max_az_step;
    max_el_step_used <= max_el_step;
    accel_used       <= accel_setting;
    for (int column = 0; column < COLUMNS; column++) begin
      accel_column[column] <= accel_setting;
    end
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
  logic [6:0]  origin_copy;
  logic [3:0]  group [4];
  logic [3:0]  word1;
  logic [3:0]  tile_low;

  logic [6:0]  next_az;
  logic [4:0]  next_step_az;
  logic [6:0]  next_origin_az_sel;
  logic [5:0]  next_el;
  logic [3:0]  next_step_el;
  logic [5:0]  next_origin_el_sel;
  logic [3:0]  next_word1;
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
      pos_az      <= 7'd0;
      pos_el      <= 6'd0;
      step_az     <= 5'd0;
      step_el     <= 4'd0;
      origin_az   <= 7'd0;
      origin_copy <= 7'd0;
      origin_el   <= 6'd0;
      word1       <= 4'd1;
      tile_low    <= 4'd0;
      for (int slice = 0; slice < 4; slice++) begin
        group[slice] <= 4'd0;
      end
    end else if (load_now) begin
      pos_az      <= start_az;
      pos_el      <= start_el;
      step_az     <= 5'd0;
      step_el     <= 4'd0;
      origin_az   <= start_origin_az;
      origin_copy <= start_origin_az;
      origin_el   <= start_origin_el;
      word1       <= start_origin_az[6:3] + 4'd1;
      tile_low    <= tile_bottom(start_origin_el);
      for (int slice = 0; slice < 4; slice++) begin
        group[slice] <= row_group(start_origin_el, 2'(slice));
      end
    end else begin
      pos_az      <= next_az;
      pos_el      <= next_el;
      step_az     <= next_step_az;
      step_el     <= next_step_el;
      origin_az   <= next_origin_az_sel;
      origin_copy <= next_origin_az_sel;
      origin_el   <= next_origin_el_sel;
      word1       <= next_word1;
      tile_low    <= next_tile_low;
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

  // In the last cycle of a decision each slice and the age unit drive
  // their macros from their own choice, so these addresses serve the
  // other cycles only.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      if (phase[0]) begin
        plan_addr[8*slice +: 8] = {group[slice], word1};
      end else begin
        plan_addr[8*slice +: 8] = {group[slice], origin_az[6:3]};
      end
    end

    if (phase[0]) begin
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
  logic [6:0]        column_az        [COLUMNS];
  logic signed [7:0] column_step      [COLUMNS];
  logic [3:0]        column_size      [COLUMNS];
  logic              column_over      [COLUMNS];
  logic [5:0]        row_el           [4];
  logic signed [6:0] row_step         [4];
  logic [3:0]        row_size         [4];
  logic              row_over         [4];
  logic signed [5:0] fall_step_az;
  logic signed [4:0] fall_step_el;

  logic [6:0]        column_az_next   [COLUMNS];
  logic signed [7:0] column_step_next [COLUMNS];
  logic [3:0]        column_size_next [COLUMNS];
  logic              column_over_next [COLUMNS];
  logic [5:0]        row_el_next      [4];
  logic signed [6:0] row_step_next    [4];
  logic [3:0]        row_size_next    [4];
  logic              row_over_next    [4];
  logic signed [5:0] fall_step_az_next;
  logic signed [4:0] fall_step_el_next;

  always_comb begin
    logic [7:0]        magnitude;
    logic signed [7:0] origin_step;
    logic signed [5:0] accel_signed;
    logic signed [5:0] last_az;

    // Candidate columns, stepped from one shared difference
    origin_step = signed'({1'b0, origin_copy}) - signed'({1'b0, pos_az});
    for (int column = 0; column < COLUMNS; column++) begin
      column_az_next[column]   = origin_copy + 7'(column);
      column_step_next[column] = origin_step + 8'(column);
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

    // Fallback steps at greatest deceleration
    accel_signed = signed'({3'd0, accel_used});
    last_az      = 6'(signed'(step_az));
    if ((last_az <= accel_signed) && (last_az >= -accel_signed)) begin
      fall_step_az_next = 6'sd0;
    end else if (step_az[4]) begin
      fall_step_az_next = last_az + accel_signed;
    end else begin
      fall_step_az_next = last_az - accel_signed;
    end

    if (step_el == 4'd0) begin
      fall_step_el_next = 5'sd0;
    end else if (step_el[3]) begin
      fall_step_el_next = 5'(signed'(step_el)) + 5'sd1;
    end else begin
      fall_step_el_next = 5'(signed'(step_el)) - 5'sd1;
    end
  end

  sched_clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gclk        (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    column_az    <= column_az_next;
    column_step  <= column_step_next;
    column_size  <= column_size_next;
    column_over  <= column_over_next;
    row_el       <= row_el_next;
    row_step     <= row_step_next;
    row_size     <= row_size_next;
    row_over     <= row_over_next;
    fall_step_az <= fall_step_az_next;
    fall_step_el <= fall_step_el_next;
  end

  // ------------------------------------------------------------------
  // Masks, costs and next origins, second stage
  // ------------------------------------------------------------------

  logic       tables_clk;
  logic [6:0] column_origin      [COLUMNS];
  logic [3:0] column_word1       [COLUMNS];
  logic [5:0] row_origin         [4];
  logic [3:0] row_group_table    [4][4];
  logic [3:0] row_tile_low       [4];
  logic [6:0]        fall_az;
  logic signed [7:0] fall_column_step;
  logic [5:0]        fall_el;
  logic signed [6:0] fall_row_step;

  logic [COLUMNS-1:0]   column_legal_next;
  logic [8*COLUMNS-1:0] column_cost_next;
  logic [3:0]           row_legal_next;
  logic [31:0]          row_cost_next;
  logic [6:0]           column_origin_next [COLUMNS];
  logic [3:0]           column_word1_next  [COLUMNS];
  logic [5:0]           row_origin_next    [4];
  logic [3:0]           row_group_next     [4][4];
  logic [3:0]           row_tile_low_next  [4];
  logic [6:0]           fall_az_next;
  logic signed [7:0]    fall_column_step_next;
  logic [5:0]           fall_el_next;
  logic signed [6:0]    fall_row_step_next;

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
    logic signed [8:0] fall_target;
    logic signed [7:0] fall_target_el;

    // Each column has its own copy of the acceleration limit, because it
    // selects a stopping distance table in every column.
    for (int column = 0; column < COLUMNS; column++) begin
      accel_limit = signed'({6'd0, accel_column[column]});
      slew_ok   = ~column_over[column] & (column_size[column] <= max_az_step_used);
      change    = 9'(column_step[column]) - 9'(signed'(step_az));
      accel_ok  = (change <= accel_limit) & (change >= -accel_limit);
      distance  = stop_distance(column_size[column], accel_column[column]);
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
      distance  = stop_distance(row_size[row], 3'd1);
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

    for (int column = 0; column < COLUMNS; column++) begin
      column_origin_next[column] = next_origin_az(column_az[column], column_step[column]);
      column_word1_next[column]  = column_origin_next[column][6:3] + 4'd1;
    end

    for (int row = 0; row < 4; row++) begin
      row_origin_next[row]   = next_origin_el(row_el[row], row_step[row]);
      row_tile_low_next[row] = tile_bottom(row_origin_next[row]);
      for (int slice = 0; slice < 4; slice++) begin
        row_group_next[row][slice] = row_group(row_origin_next[row], 2'(slice));
      end
    end

    // Fallback cell, clamped to the grid, and the step actually taken
    fall_target = signed'({2'b00, pos_az}) + 9'(fall_step_az);
    if (fall_target < 0) begin
      fall_az_next          = 7'd0;
      fall_column_step_next = -signed'({1'b0, pos_az});
    end else if (fall_target > 9'sd127) begin
      fall_az_next          = 7'd127;
      fall_column_step_next = signed'({1'b0, ~pos_az});
    end else begin
      fall_az_next          = fall_target[6:0];
      fall_column_step_next = 8'(fall_step_az);
    end

    fall_target_el = signed'({2'b00, pos_el}) + 8'(fall_step_el);
    if (fall_target_el < 0) begin
      fall_el_next       = 6'd0;
      fall_row_step_next = -signed'({1'b0, pos_el});
    end else if (fall_target_el > 8'sd63) begin
      fall_el_next       = 6'd63;
      fall_row_step_next = signed'({1'b0, ~pos_el});
    end else begin
      fall_el_next       = fall_target_el[5:0];
      fall_row_step_next = 7'(fall_step_el);
    end
  end

  sched_clock_gate u_tables_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_mode),
    .gclk        (tables_clk)
  );

  always_ff @(posedge tables_clk) begin
    column_legal     <= column_legal_next;
    column_cost      <= column_cost_next;
    row_legal        <= row_legal_next;
    row_cost         <= row_cost_next;
    column_origin    <= column_origin_next;
    column_word1     <= column_word1_next;
    row_origin       <= row_origin_next;
    row_group_table  <= row_group_next;
    row_tile_low     <= row_tile_low_next;
    fall_az          <= fall_az_next;
    fall_column_step <= fall_column_step_next;
    fall_el          <= fall_el_next;
    fall_row_step    <= fall_row_step_next;
  end

  // ------------------------------------------------------------------
  // Next origins of the fallback, third stage
  // ------------------------------------------------------------------

  logic       fallback_clk;
  logic [6:0] fall_origin_az;
  logic [3:0] fall_word1;
  logic [5:0] fall_origin_el;
  logic [3:0] fall_tile_low;
  logic [3:0] fall_group [4];

  logic [6:0] fall_origin_az_next;
  logic [5:0] fall_origin_el_next;

  assign fall_origin_az_next = next_origin_az(fall_az, fall_column_step);
  assign fall_origin_el_next = next_origin_el(fall_el, fall_row_step);

  sched_clock_gate u_fallback_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_mode),
    .gclk        (fallback_clk)
  );

  always_ff @(posedge fallback_clk) begin
    fall_origin_az <= fall_origin_az_next;
    fall_word1     <= fall_origin_az_next[6:3] + 4'd1;
    fall_origin_el <= fall_origin_el_next;
    fall_tile_low  <= tile_bottom(fall_origin_el_next);
    for (int slice = 0; slice < 4; slice++) begin
      fall_group[slice] <= row_group(fall_origin_el_next, 2'(slice));
    end
  end

  // Next window words and rows for the units that drive the macros
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_word0[4*column +: 4] = column_origin[column][6:3];
    end
    for (int row = 0; row < 4; row++) begin
      row_origin_table[6*row +: 6] = row_origin[row];
    end
    row_origin_table[24 +: 6] = fall_origin_el;
  end

  assign fallback_word0 = fall_origin_az[6:3];

  // ------------------------------------------------------------------
  // Best of each window row
  // ------------------------------------------------------------------

  // Each row best is held as an unsigned key, legal bit on top and the
  // score in offset binary below, so one compare ranks two rows.
  logic               best_clk;
  logic [12:0]        best_key         [4];
  logic [3:0]         best_high;
  logic [COLUMNS-1:0] best_column      [4];
  logic [12:0]        best_key_next    [4];
  logic [3:0]         best_high_next;
  logic [COLUMNS-1:0] best_column_next [4];

  always_comb begin
    logic [1:0] slice;
    for (int row = 0; row < 4; row++) begin
      slice                 = origin_el[1:0] + 2'(row);
      best_key_next[row]    = slice_key[13*slice +: 13];
      best_high_next[row]   = slice_high[slice];
      best_column_next[row] = COLUMNS'(1) << slice_column[COLUMN_BITS*slice +: COLUMN_BITS];
    end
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
  end

  // ------------------------------------------------------------------
  // Best of four and next state
  // ------------------------------------------------------------------

  // The slices and the age unit make the same choice from their own
  // copies of these keys, with the same compare.
  logic [3:0] row_wins;
  logic       any_legal;
  logic [4:0] row_hot;

  sched_select #(
    .ENTRIES (4)
  ) u_choice (
    .keys   ({best_key[3], best_key[2], best_key[1], best_key[0]}),
    .winner (row_wins)
  );

  assign any_legal = best_key[0][12] | best_key[1][12] | best_key[2][12] | best_key[3][12];
  assign row_hot   = {~any_legal, row_wins & {4{any_legal}}};
  assign fallback  = ~any_legal;

  always_comb begin
    logic [COLUMNS-1:0] column_hot;

    column_hot = '0;
    for (int row = 0; row < 4; row++) begin
      column_hot = column_hot | ({COLUMNS{row_hot[row]}} & best_column[row]);
    end

    next_high = 1'b0;
    for (int row = 0; row < 4; row++) begin
      next_high = next_high | (row_hot[row] & best_high[row]);
    end

    next_az            = {7{fallback}} & fall_az;
    next_step_az       = {5{fallback}} & fall_column_step[4:0];
    next_origin_az_sel = {7{fallback}} & fall_origin_az;
    next_word1         = {4{fallback}} & fall_word1;
    for (int column = 0; column < COLUMNS; column++) begin
      next_az            = next_az            | ({7{column_hot[column]}} & column_az[column]);
      next_step_az       = next_step_az       | ({5{column_hot[column]}} & column_step[column][4:0]);
      next_origin_az_sel = next_origin_az_sel | ({7{column_hot[column]}} & column_origin[column]);
      next_word1         = next_word1         | ({4{column_hot[column]}} & column_word1[column]);
    end

    next_el            = {6{fallback}} & fall_el;
    next_step_el       = {4{fallback}} & fall_row_step[3:0];
    next_origin_el_sel = {6{fallback}} & fall_origin_el;
    next_tile_low      = {4{fallback}} & fall_tile_low;
    for (int slice = 0; slice < 4; slice++) begin
      next_group[slice] = {4{fallback}} & fall_group[slice];
    end
    for (int row = 0; row < 4; row++) begin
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
