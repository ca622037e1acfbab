// ====================================================================
// sched_model.sv : reference model of the scan scheduler
// ====================================================================

`timescale 1ns/1ps

package sched_model_pkg;

  parameter int CANDIDATES = 36;

  localparam int WINDOW_COLS   = CANDIDATES / 4;
  localparam int WINDOW_RADIUS = (WINDOW_COLS - 1) / 2;
  localparam int GRID_AZ       = 128;
  localparam int GRID_EL       = 64;
  localparam int AGE_AZ        = GRID_AZ / 2;
  localparam int AGE_EL        = GRID_EL / 2;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_INT_STATUS = 12'h00C;
  localparam logic [11:0] REG_INT_ENABLE = 12'h010;
  localparam logic [11:0] REG_START      = 12'h014;
  localparam logic [11:0] REG_LIMITS     = 12'h018;
  localparam logic [11:0] REG_WEIGHTS    = 12'h01C;
  localparam logic [11:0] REG_DWELL      = 12'h020;
  localparam logic [11:0] REG_POWER      = 12'h024;
  localparam logic [11:0] REG_LOOKAHEAD  = 12'h028;
  localparam logic [11:0] REG_SUBFRAMES  = 12'h02C;
  localparam logic [11:0] REG_POINTS     = 12'h030;
  localparam logic [11:0] REG_UNDERRUNS  = 12'h034;
  localparam logic [11:0] REG_RECORDS    = 12'h038;
  localparam logic [11:0] REG_POSITION   = 12'h03C;

  localparam logic [31:0] RESET_START     = 32'h0000_2040;
  localparam logic [31:0] RESET_LIMITS    = 32'h0002_0408;
  localparam logic [31:0] RESET_WEIGHTS   = 32'h0000_0204;
  localparam logic [31:0] RESET_DWELL     = 32'h0080_1004;
  localparam logic [31:0] RESET_POWER     = 32'h0000_C820;
  localparam logic [31:0] RESET_LOOKAHEAD = 32'h0000_0004;

  localparam logic [31:0] MASK_CTRL      = 32'h0000_0001;
  localparam logic [31:0] MASK_START     = 32'h0000_3F7F;
  localparam logic [31:0] MASK_LIMITS    = 32'h0007_070F;
  localparam logic [31:0] MASK_WEIGHTS   = 32'h0000_0F0F;
  localparam logic [31:0] MASK_DWELL     = 32'h00FF_FFFF;
  localparam logic [31:0] MASK_POWER     = 32'h0000_FFFF;
  localparam logic [31:0] MASK_LOOKAHEAD = 32'h0000_000F;

  localparam int INT_SWAP_DONE    = 0;
  localparam int INT_SYNC_MISSED  = 1;
  localparam int INT_NO_CANDIDATE = 2;
  localparam int INT_UNDERRUN     = 3;

  localparam int STATUS_RUNNING        = 0;
  localparam int STATUS_PLAN_COPY      = 1;
  localparam int STATUS_FRAME_COMPLETE = 2;
  localparam int STATUS_SWAP_BUSY      = 3;
  localparam int STATUS_INIT_BUSY      = 4;
  localparam int STATUS_QUEUE_FULL     = 5;
  localparam int STATUS_QUEUE_EMPTY    = 6;

  localparam int QUEUE_POINTS = 258;

  // ------------------------------------------------------------------
  // Common functions
  // ------------------------------------------------------------------

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // ACC_AZ 0 acts as 1, and values beyond the window's reach as R_AZ
  function automatic int acceleration(int acc_az);
    if (acc_az < 1)
      return 1;
    if (acc_az > WINDOW_RADIUS)
      return WINDOW_RADIUS;
    return acc_az;
  endfunction

  function automatic int stop_distance(int step, int acc);
    int distance;
    distance = 0;
    for (int k = 1; step - k * acc > 0; k++)
      distance += step - k * acc;
    return distance;
  endfunction

  function automatic int age_entry(int az, int el);
    return (el >> 1) * AGE_AZ + (az >> 1);
  endfunction

  function automatic logic [31:0] point_word(int az, int el, int dwell, int power);
    logic [31:0] word;
    word        = '0;
    word[6:0]   = az[6:0];
    word[13:8]  = el[5:0];
    word[23:16] = dwell[7:0];
    word[31:24] = power[7:0];
    return word;
  endfunction

  function automatic string point_text(logic [31:0] word);
    return $sformatf("az %0d el %0d dwell %0d power %0d (0x%08h)",
                     word[6:0], word[13:8], word[23:16], word[31:24], word);
  endfunction

  // ------------------------------------------------------------------
  // Track record
  // ------------------------------------------------------------------

  function automatic logic [63:0] make_record(int kind, int az, int el, int width, int height,
                                              int vel_az, int vel_el, int prio, int track = 0);
    logic [63:0] record;
    record        = '0;
    record[63:62] = kind[1:0];
    record[61:55] = az[6:0];
    record[54:49] = el[5:0];
    record[48:45] = width[3:0];
    record[44:41] = height[3:0];
    record[40:34] = vel_az[6:0];
    record[33:28] = vel_el[5:0];
    record[27:20] = prio[7:0];
    record[19:0]  = track[19:0];
    return record;
  endfunction

  // Clipped box of a record, false when nothing is left on the grid
  function automatic bit record_box(logic [63:0] record, int lookahead,
                                    output int az_low, output int az_high,
                                    output int el_low, output int el_high);
    int vel_az;
    int vel_el;
    int az_start;
    int el_start;
    az_low  = 0;
    az_high = -1;
    el_low  = 0;
    el_high = -1;
    if (record[63:62] != 2'd0)
      return 0;
    vel_az   = int'($signed(record[40:34]));
    vel_el   = int'($signed(record[33:28]));
    az_start = int'(record[61:55]) + ((vel_az * lookahead) >>> 2);
    el_start = int'(record[54:49]) + ((vel_el * lookahead) >>> 2);
    az_low   = clamp(az_start, 0, GRID_AZ - 1);
    az_high  = clamp(az_start + int'(record[48:45]), 0, GRID_AZ - 1);
    el_low   = clamp(el_start, 0, GRID_EL - 1);
    el_high  = clamp(el_start + int'(record[44:41]), 0, GRID_EL - 1);
    if (az_start > GRID_AZ - 1 || az_start + int'(record[48:45]) < 0)
      return 0;
    if (el_start > GRID_EL - 1 || el_start + int'(record[44:41]) < 0)
      return 0;
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // One copy of the priority grid
  // ------------------------------------------------------------------

  class sched_frame;
    byte unsigned cells[GRID_AZ * GRID_EL];
    int           serial;

    function new(int number = 0);
      foreach (cells[index])
        cells[index] = 0;
      serial = number;
    endfunction

    function int get(int az, int el);
      return int'(cells[el * GRID_AZ + az]);
    endfunction

    function void raise(int az, int el, int prio);
      if (prio > int'(cells[el * GRID_AZ + az]))
        cells[el * GRID_AZ + az] = byte'(prio);
    endfunction

    function void apply(logic [63:0] record, int lookahead);
      int az_low;
      int az_high;
      int el_low;
      int el_high;
      if (!record_box(record, lookahead, az_low, az_high, el_low, el_high))
        return;
      for (int el = el_low; el <= el_high; el++)
        for (int az = az_low; az <= az_high; az++)
          raise(az, el, int'(record[27:20]));
    endfunction

    function int nonzero_cells();
      int count;
      count = 0;
      foreach (cells[index])
        if (cells[index] != 0)
          count++;
      return count;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Outcome of one decision
  // ------------------------------------------------------------------

  class sched_decision;
    logic [31:0] point;
    bit          fallback;
    int          candidate;
    int          legal;
    int          az0;
    int          el0;
    int          step_az;
    int          step_el;
    int          prio;
    int          el_limit;
    bit          after_reversal;
  endclass

  // ------------------------------------------------------------------
  // Planner, one decision at a time
  // ------------------------------------------------------------------

  class sched_planner;
    bit           revision_a1;

    int           pos_az;
    int           pos_el;
    int           step_az;
    int           step_el;

    int           max_az_step;
    int           max_el_step;
    int           acc_az;
    int           age_weight;
    int           step_weight;
    int           dwell_low;
    int           dwell_high;
    int           threshold;
    int           power_low;
    int           power_high;

    byte unsigned age[AGE_AZ * AGE_EL];
    bit           clear_pending;
    int           clear_index;
    int           sweep_word;

    // Direction of the last nonzero elevation step, upward after reset
    bit           last_el_down;
    bit           reversal;

    sched_frame   plan;
    int           next_change[2];
    longint       decisions;
    int           fallbacks;

    // Set only in a probe copy, to see whether one score bit decides
    int           offset_candidate;
    int           offset_score;

    function new(bit a1 = 0);
      revision_a1      = a1;
      plan             = new();
      offset_candidate = -1;
      offset_score     = 0;
      reset();
    endfunction

    function void reset();
      pos_az        = int'(RESET_START[6:0]);
      pos_el        = int'(RESET_START[13:8]);
      step_az       = 0;
      step_el       = 0;
      set_limits(RESET_LIMITS);
      set_weights(RESET_WEIGHTS);
      set_dwell(RESET_DWELL);
      set_power(RESET_POWER);
      foreach (age[index])
        age[index] = 0;
      clear_pending = 0;
      clear_index   = 0;
      sweep_word    = 0;
      last_el_down  = 0;
      reversal      = 0;
      next_change   = '{0, 0};
      decisions     = 0;
      fallbacks     = 0;
    endfunction

    function void set_limits(logic [31:0] value);
      max_az_step = int'(value[3:0]);
      max_el_step = int'(value[10:8]);
      acc_az      = int'(value[18:16]);
    endfunction

    function void set_weights(logic [31:0] value);
      age_weight  = int'(value[3:0]);
      step_weight = int'(value[11:8]);
    endfunction

    function void set_dwell(logic [31:0] value);
      dwell_low  = int'(value[7:0]);
      dwell_high = int'(value[15:8]);
      threshold  = int'(value[23:16]);
    endfunction

    function void set_power(logic [31:0] value);
      power_low  = int'(value[7:0]);
      power_high = int'(value[15:8]);
    endfunction

    // Fields sampled by the planner at the start of a decision
    function void write_register(logic [11:0] address, logic [31:0] value);
      case (address)
        REG_LIMITS:  set_limits(value);
        REG_WEIGHTS: set_weights(value);
        REG_DWELL:   set_dwell(value);
        REG_POWER:   set_power(value);
        default: ;
      endcase
    endfunction

    function void start(int az, int el);
      pos_az       = az;
      pos_el       = el;
      step_az      = 0;
      step_el      = 0;
      last_el_down = 0;
      reversal     = 0;
    endfunction

    function int age_at(int az, int el);
      return int'(age[age_entry(az, el)]);
    endfunction

    // Age that the next decision scores, after the pending clear
    function int next_age(int az, int el);
      if (clear_pending && clear_index == age_entry(az, el))
        return 0;
      return age_at(az, el);
    endfunction

    function void age_word(int word);
      int entry_az;
      int entry_el;
      entry_az = (word % 16) * 4;
      entry_el = (word / 16) * 2;
      for (int row = 0; row < 2; row++)
        for (int col = 0; col < 4; col++)
          if (age[(entry_el + row) * AGE_AZ + entry_az + col] < 15)
            age[(entry_el + row) * AGE_AZ + entry_az + col]++;
    endfunction

    function sched_decision decide();
      sched_decision result;
      int acc;
      int el_limit;
      int az0;
      int el0;
      int best_score;
      int best_index;
      int new_az;
      int new_el;
      int move_az;
      int move_el;

      result = new();

      // Pending clear of the previous point
      if (clear_pending)
        age[clear_index] = 0;
      clear_pending = 0;

      // Window and limits
      acc      = acceleration(acc_az);
      el_limit = max_el_step;
      if (revision_a1 && reversal)
        el_limit = max_el_step >> 1;
      az0 = clamp(pos_az + step_az - WINDOW_RADIUS, 0, GRID_AZ - WINDOW_COLS);
      el0 = clamp(pos_el + step_el - 1, 0, GRID_EL - 4);

      // Score every legal candidate
      best_score = 0;
      best_index = -1;
      result.legal = 0;
      for (int row = 0; row < 4; row++) begin
        for (int col = 0; col < WINDOW_COLS; col++) begin
          int index;
          int cell_az;
          int cell_el;
          int s_az;
          int s_el;
          int stop_az;
          int stop_el;
          int score;
          index   = WINDOW_COLS * row + col;
          cell_az = az0 + col;
          cell_el = el0 + row;
          s_az    = cell_az - pos_az;
          s_el    = cell_el - pos_el;
          if (magnitude(s_az) > max_az_step)
            continue;
          if (magnitude(s_el) > el_limit)
            continue;
          if (magnitude(s_az - step_az) > acc)
            continue;
          if (magnitude(s_el - step_el) > 1)
            continue;
          stop_az = cell_az + sign_of(s_az) * stop_distance(magnitude(s_az), acc);
          stop_el = cell_el + sign_of(s_el) * stop_distance(magnitude(s_el), 1);
          if (stop_az < 0 || stop_az > GRID_AZ - 1)
            continue;
          if (stop_el < 0 || stop_el > GRID_EL - 1)
            continue;
          result.legal++;
          score = 4 * plan.get(cell_az, cell_el) + age_weight * age_at(cell_az, cell_el)
                  - step_weight * (magnitude(s_az) + magnitude(s_el));
          if (index == offset_candidate)
            score += offset_score;
          if (best_index < 0 || score > best_score) begin
            best_score = score;
            best_index = index;
          end
        end
      end

      result.az0            = az0;
      result.el0            = el0;
      result.el_limit       = el_limit;
      result.after_reversal = reversal;
      result.candidate      = best_index;

      // Take the best, or the step of greatest deceleration
      if (best_index >= 0) begin
        new_az = az0 + best_index % WINDOW_COLS;
        new_el = el0 + best_index / WINDOW_COLS;
        result.fallback = 0;
        result.prio     = plan.get(new_az, new_el);
        if (result.prio >= threshold)
          result.point = point_word(new_az, new_el, dwell_high, power_high);
        else
          result.point = point_word(new_az, new_el, dwell_low, power_low);
      end
      else begin
        move_az = step_az - sign_of(step_az) * ((acc < magnitude(step_az)) ? acc : magnitude(step_az));
        move_el = step_el - sign_of(step_el) * ((magnitude(step_el) > 0) ? 1 : 0);
        new_az  = clamp(pos_az + move_az, 0, GRID_AZ - 1);
        new_el  = clamp(pos_el + move_el, 0, GRID_EL - 1);
        result.fallback = 1;
        result.prio     = plan.get(new_az, new_el);
        result.point    = point_word(new_az, new_el, dwell_low, power_low);
        fallbacks++;
      end

      // New state
      step_az = new_az - pos_az;
      step_el = new_el - pos_el;
      pos_az  = new_az;
      pos_el  = new_el;
      result.step_az = step_az;
      result.step_el = step_el;

      if (step_el != 0) begin
        reversal     = ((step_el < 0) != last_el_down);
        last_el_down = (step_el < 0);
      end
      else
        reversal = 0;

      // Aging sweep, then the clear of this point in the next decision
      age_word(sweep_word);
      sweep_word    = (sweep_word + 1) % 256;
      clear_pending = 1;
      clear_index   = age_entry(new_az, new_el);
      decisions++;
      return result;
    endfunction

    function sched_planner clone();
      sched_planner copy;
      copy = new(revision_a1);
      copy.pos_az        = pos_az;
      copy.pos_el        = pos_el;
      copy.step_az       = step_az;
      copy.step_el       = step_el;
      copy.max_az_step   = max_az_step;
      copy.max_el_step   = max_el_step;
      copy.acc_az        = acc_az;
      copy.age_weight    = age_weight;
      copy.step_weight   = step_weight;
      copy.dwell_low     = dwell_low;
      copy.dwell_high    = dwell_high;
      copy.threshold     = threshold;
      copy.power_low     = power_low;
      copy.power_high    = power_high;
      copy.age           = age;
      copy.clear_pending = clear_pending;
      copy.clear_index   = clear_index;
      copy.sweep_word    = sweep_word;
      copy.last_el_down  = last_el_down;
      copy.reversal      = reversal;
      copy.plan          = plan;
      copy.next_change   = next_change;
      copy.decisions     = decisions;
      copy.fallbacks     = fallbacks;
      return copy;
    endfunction

    // Ages follow from the points taken, which every live copy shares
    function bit same_state(sched_planner other);
      return pos_az == other.pos_az && pos_el == other.pos_el
          && step_az == other.step_az && step_el == other.step_el
          && max_az_step == other.max_az_step && max_el_step == other.max_el_step
          && acc_az == other.acc_az && age_weight == other.age_weight
          && step_weight == other.step_weight && dwell_low == other.dwell_low
          && dwell_high == other.dwell_high && threshold == other.threshold
          && power_low == other.power_low && power_high == other.power_high
          && last_el_down == other.last_el_down && reversal == other.reversal
          && plan == other.plan && next_change == other.next_change;
    endfunction

    function logic [31:0] position_word();
      logic [31:0] word;
      word        = '0;
      word[6:0]   = pos_az[6:0];
      word[13:8]  = pos_el[5:0];
      word[20:16] = step_az[4:0];
      word[27:24] = step_el[3:0];
      return word;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  class sched_registers;
    bit          revision_a1;
    logic [31:0] ctrl;
    logic [31:0] int_status;
    logic [31:0] int_enable;
    logic [31:0] start;
    logic [31:0] limits;
    logic [31:0] weights;
    logic [31:0] dwell;
    logic [31:0] power;
    logic [31:0] lookahead;

    function new(bit a1 = 0);
      revision_a1 = a1;
      reset();
    endfunction

    function void reset();
      ctrl       = '0;
      int_status = '0;
      int_enable = '0;
      start      = RESET_START;
      limits     = RESET_LIMITS;
      weights    = RESET_WEIGHTS;
      dwell      = RESET_DWELL;
      power      = RESET_POWER;
      lookahead  = RESET_LOOKAHEAD;
    endfunction

    function logic [31:0] interrupt_mask();
      return revision_a1 ? 32'h0000_000F : 32'h0000_0007;
    endfunction

    function logic [31:0] id_value();
      return 32'h5343_0100 + 32'(CANDIDATES);
    endfunction

    static function bit mapped(logic [11:0] address);
      return address[1:0] == 2'b00 && address <= REG_POSITION;
    endfunction

    static function bit dynamic(logic [11:0] address);
      return address == REG_STATUS || address == REG_SUBFRAMES || address == REG_POINTS
          || address == REG_UNDERRUNS || address == REG_RECORDS || address == REG_POSITION;
    endfunction

    // Returns the error response
    function bit write(logic [11:0] address, logic [31:0] data);
      if (!mapped(address))
        return 1;
      case (address)
        REG_CTRL:       ctrl       = data & MASK_CTRL;
        REG_INT_STATUS: int_status = int_status & ~(data & interrupt_mask());
        REG_INT_ENABLE: int_enable = data & interrupt_mask();
        REG_START:      start      = data & MASK_START;
        REG_LIMITS:     limits     = data & MASK_LIMITS;
        REG_WEIGHTS:    weights    = data & MASK_WEIGHTS;
        REG_DWELL:      dwell      = data & MASK_DWELL;
        REG_POWER:      power      = data & MASK_POWER;
        REG_LOOKAHEAD:  lookahead  = data & MASK_LOOKAHEAD;
        default: ;
      endcase
      return 0;
    endfunction

    // Value of a register that holds no live state, with its error response
    function bit read(logic [11:0] address, output logic [31:0] data);
      data = '0;
      if (!mapped(address))
        return 1;
      case (address)
        REG_ID:         data = id_value();
        REG_CTRL:       data = ctrl;
        REG_INT_STATUS: data = int_status;
        REG_INT_ENABLE: data = int_enable;
        REG_START:      data = start;
        REG_LIMITS:     data = limits;
        REG_WEIGHTS:    data = weights;
        REG_DWELL:      data = dwell;
        REG_POWER:      data = power;
        REG_LOOKAHEAD:  data = lookahead;
        default:        data = '0;
      endcase
      return 0;
    endfunction

    function void set_event(int bit_number);
      logic [31:0] mask;
      mask = interrupt_mask();
      if (mask[bit_number])
        int_status[bit_number] = 1'b1;
    endfunction

    function bit irq();
      return |(int_status & int_enable);
    endfunction
  endclass

endpackage
