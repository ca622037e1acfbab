// ====================================================================
// sched_check.sv : point stream checker and frame tracker
// ====================================================================

`timescale 1ns/1ps

package sched_check_pkg;

  import sched_model_pkg::*;

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL %s", text);
  endfunction

  // ------------------------------------------------------------------
  // Change that reaches the planner at an unknown decision
  // ------------------------------------------------------------------

  class sched_event;
    bit          swap;
    logic [11:0] address;
    logic [31:0] data;
    sched_frame  frame;
    longint      earliest;
    longint      must_by;
    string       name;

    function new(string text, longint first);
      name     = text;
      earliest = first;
      must_by  = -1;
    endfunction

    function void apply(sched_planner planner);
      if (swap)
        planner.plan = frame;
      else
        planner.write_register(address, data);
      planner.next_change[swap]++;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Set of planner states that agree with every point so far
  // ------------------------------------------------------------------

  class sched_stream;
    bit            revision_a1;
    sched_planner  live[$];
    // Swaps and register writes each keep their order, but not with each other
    sched_event    changes[2][$];
    longint        observed;
    longint        last_cycle;
    int            most_live;
    int            limit_live;

    // Coverage of what the points went through
    bit            origin_seen[8][4];
    int            fallbacks;
    int            reversals_unhalved;
    int            bottom_row_three;
    sched_decision last;

    function new(bit a1 = 0);
      revision_a1        = a1;
      limit_live         = 4000;
      fallbacks          = 0;
      reversals_unhalved = 0;
      bottom_row_three   = 0;
      last               = null;
      foreach (origin_seen[az, el])
        origin_seen[az][el] = 0;
      reset();
    endfunction

    function void reset(sched_frame plan = null);
      sched_planner first;
      first = new(revision_a1);
      if (plan != null)
        first.plan = plan;
      live.delete();
      live.push_back(first);
      changes[0].delete();
      changes[1].delete();
      observed   = 0;
      most_live  = 1;
    endfunction

    function sched_event add_register(logic [11:0] address, logic [31:0] data);
      sched_event change;
      change = new($sformatf("write 0x%03h = 0x%08h", address, data), observed);
      change.swap    = 0;
      change.address = address;
      change.data    = data;
      changes[0].push_back(change);
      return change;
    endfunction

    function sched_event add_swap(sched_frame frame);
      sched_event change;
      change = new($sformatf("swap to frame %0d", frame.serial), observed);
      change.swap  = 1;
      change.frame = frame;
      changes[1].push_back(change);
      return change;
    endfunction

    // Applies every event, for a planner that is stopped and drained
    function void settle();
      foreach (live[index])
        for (int kind = 0; kind < 2; kind++)
          while (live[index].next_change[kind] < changes[kind].size())
            changes[kind][live[index].next_change[kind]].apply(live[index]);
      merge();
    endfunction

    function void restart(int az, int el);
      settle();
      foreach (live[index])
        live[index].start(az, el);
    endfunction

    function void merge();
      sched_planner kept[$];
      foreach (live[index]) begin
        bit found;
        found = 0;
        foreach (kept[other])
          if (kept[other].same_state(live[index])) begin
            found = 1;
            break;
          end
        if (!found)
          kept.push_back(live[index]);
      end
      live = kept;
    endfunction

    function void expand(sched_planner planner, logic [31:0] got, ref sched_planner next[$],
                         ref sched_decision taken);
      bit ready[2];
      bit due;
      due = 0;
      for (int kind = 0; kind < 2; kind++) begin
        int number;
        number      = planner.next_change[kind];
        ready[kind] = number < changes[kind].size() && changes[kind][number].earliest <= observed;
        if (ready[kind] && changes[kind][number].must_by >= 0 && observed >= changes[kind][number].must_by)
          due = 1;
      end
      if (!due) begin
        sched_planner trial;
        sched_decision result;
        trial  = (ready[0] || ready[1]) ? planner.clone() : planner;
        result = trial.decide();
        if (result.point == got) begin
          next.push_back(trial);
          if (taken == null)
            taken = result;
        end
      end
      for (int kind = 0; kind < 2; kind++)
        if (ready[kind]) begin
          sched_planner changed;
          changed = planner.clone();
          changes[kind][planner.next_change[kind]].apply(changed);
          expand(changed, got, next, taken);
        end
    endfunction

    // Returns false on a point that no state explains
    function bit observe(logic [31:0] got, longint cycle);
      sched_planner  next[$];
      sched_decision taken;
      sched_planner  snapshot[$];
      taken = null;
      if (live.size() <= 4)
        foreach (live[index])
          snapshot.push_back(live[index].clone());
      foreach (live[index])
        expand(live[index], got, next, taken);
      if (next.size() == 0) begin
        fail($sformatf("point %0d at core cycle %0d: got %s", observed, cycle, point_text(got)));
        foreach (snapshot[index]) begin
          sched_decision expected;
          expected = snapshot[index].decide();
          $display("  expected %s (candidate %0d of %0d legal, origin %0d,%0d, fallback %0d, prio %0d, frame %0d)",
                   point_text(expected.point), expected.candidate, expected.legal,
                   expected.az0, expected.el0, expected.fallback, expected.prio, snapshot[index].plan.serial);
        end
        if (snapshot.size() == 0)
          $display("  %0d model states, none matches", live.size());
        for (int kind = 0; kind < 2; kind++)
          foreach (changes[kind][index])
            if (changes[kind][index].must_by < 0 || changes[kind][index].must_by + 8 > observed)
              $display("  change %0d: %s, from point %0d, due by point %0d", index, changes[kind][index].name,
                       changes[kind][index].earliest, changes[kind][index].must_by);
        foreach (live[index])
          $display("  state %0d: next write %0d, next swap %0d, frame %0d", index, live[index].next_change[0],
                   live[index].next_change[1], live[index].plan.serial);
        // Resume from the observed point so that later points are still judged
        foreach (live[index]) begin
          int old_az;
          int old_el;
          old_az = live[index].pos_az;
          old_el = live[index].pos_el;
          void'(live[index].decide());
          live[index].pos_az      = int'(got[6:0]);
          live[index].pos_el      = int'(got[13:8]);
          live[index].step_az     = live[index].pos_az - old_az;
          live[index].step_el     = live[index].pos_el - old_el;
          live[index].clear_index = age_entry(live[index].pos_az, live[index].pos_el);
        end
        merge();
        observed++;
        last_cycle = cycle;
        return 0;
      end
      live = next;
      if (live.size() > 1)
        merge();
      if (live.size() > most_live)
        most_live = live.size();
      if (live.size() > limit_live) begin
        sched_planner first;
        fail($sformatf("%0d model states alive at point %0d", live.size(), observed));
        first = live[0];
        live.delete();
        live.push_back(first);
      end
      note(taken);
      observed++;
      last_cycle = cycle;
      return 1;
    endfunction

    function void note(sched_decision result);
      last = result;
      origin_seen[result.az0 % 8][result.el0 % 4] = 1;
      if (result.fallback)
        fallbacks++;
      if (!result.fallback && result.el0 == GRID_EL - 4 && result.candidate / WINDOW_COLS == 3)
        bottom_row_three++;
      if (result.after_reversal && magnitude(result.step_el) > (live[0].max_el_step >> 1))
        reversals_unhalved++;
    endfunction

    function int origins_covered();
      int count;
      count = 0;
      foreach (origin_seen[az, el])
        if (origin_seen[az][el])
          count++;
      return count;
    endfunction

    function sched_planner state();
      return live[0];
    endfunction

    // Every event is in the past for every state
    function bit settled();
      foreach (live[index])
        for (int kind = 0; kind < 2; kind++)
          if (live[index].next_change[kind] != changes[kind].size())
            return 0;
      return live.size() == 1;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Copies of the priority grid and frame state, cycle by cycle
  // ------------------------------------------------------------------

  typedef enum int {FRAME_INIT, FRAME_IDLE, FRAME_SWAP} frame_state_t;

  class sched_frames;
    sched_frame   build;
    sched_frame   plan;
    sched_frame   copies[2];
    frame_state_t state;
    bit           complete;
    bit           plan_copy;
    int           serial;
    longint       records;
    longint       subframes;
    int           swaps;
    int           missed;
    longint       sync_cycle;
    longint       ready_low_cycle;
    bit           swap_done_event;
    bit           sync_missed_event;
    bit           memories_held;

    function new();
      reset();
    endfunction

    function void reset();
      serial    = 0;
      plan      = new(serial++);
      build     = new(serial++);
      restart();
    endfunction

    // Core reset in test mode, which leaves both copies as they are
    function void reset_holding_copies();
      plan  = copies[0];
      build = copies[1];
      restart();
    endfunction

    function void restart();
      copies    = '{plan, build};
      state     = FRAME_INIT;
      complete  = 0;
      plan_copy = 0;
      records   = 0;
      subframes = 0;
      swaps     = 0;
      missed    = 0;
      swap_done_event   = 0;
      sync_missed_event = 0;
    endfunction

    // Returns the frame that becomes the plan copy, or null
    function sched_frame sync(longint cycle);
      subframes++;
      if (state == FRAME_IDLE && complete) begin
        sched_frame ready;
        ready      = build;
        plan       = build;
        state      = FRAME_SWAP;
        complete   = 0;
        plan_copy  = !plan_copy;
        sync_cycle = cycle;
        swaps++;
        return ready;
      end
      missed++;
      sync_missed_event = 1;
      return null;
    endfunction

    function void accept(logic [63:0] record, int lookahead, longint cycle);
      records++;
      if (state == FRAME_SWAP && cycle != sync_cycle)
        fail($sformatf("record 0x%016h accepted at cycle %0d, during the swap of cycle %0d",
                       record, cycle, sync_cycle));
      if (!memories_held)
        build.apply(record, lookahead);

      // A frame end taken with the swapping sync closes the old frame
      if (record[63:62] == 2'd1 && state != FRAME_SWAP)
        complete = 1;
    endfunction

    // trk_ready rising ends the clear after reset or after a swap
    function void ready_rose(longint cycle);
      if (state == FRAME_SWAP) begin
        build = new(serial++);
        copies[!plan_copy] = build;
        swap_done_event = 1;
      end
      state = FRAME_IDLE;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Records for the stimulus
  // ------------------------------------------------------------------

  class sched_records;
    static function logic [63:0] box(int az, int el, int width, int height, int vel_az, int vel_el,
                                     int prio, int track = 0);
      return make_record(0, az, el, width, height, vel_az, vel_el, prio, track);
    endfunction

    static function logic [63:0] frame_end();
      return make_record(1, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom);
    endfunction

    static function logic [63:0] box_near(int az, int el, int size, int prio);
      int width;
      int height;
      width  = $urandom_range(size - 1);
      height = $urandom_range(size - 1);
      return make_record(0, clamp(az - width / 2 + $urandom_range(6) - 3, 0, 127),
                         clamp(el - height / 2 + $urandom_range(4) - 2, 0, 63),
                         width, height, 0, 0, prio, $urandom);
    endfunction

    static function logic [63:0] still_box(int prio_low, int prio_high);
      return make_record(0, $urandom_range(127), $urandom_range(63), $urandom_range(15), $urandom_range(15),
                         0, 0, $urandom_range(prio_high, prio_low), $urandom);
    endfunction

    // Kind 2 or 3, which is accepted and counted but changes no cell
    static function logic [63:0] ignored();
      return make_record(2 + $urandom_range(1), $urandom, $urandom, $urandom, $urandom, $urandom,
                         $urandom, $urandom, $urandom);
    endfunction

    // Any kind, with velocities and sizes over their whole ranges
    static function logic [63:0] any();
      if ($urandom_range(99) < 3)
        return ignored();
      return make_record(0, $urandom_range(127), $urandom_range(63), $urandom_range(15), $urandom_range(15),
                         int'($urandom_range(127)) - 64, int'($urandom_range(63)) - 32,
                         $urandom_range(255), $urandom);
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Hand-worked cases of the model
  // ------------------------------------------------------------------

  function automatic void expect_point(string name, sched_decision result, int az, int el,
                                       int dwell, int power, bit fallback);
    logic [31:0] wanted;
    wanted = point_word(az, el, dwell, power);
    if (result.point !== wanted || result.fallback !== fallback)
      fail($sformatf("model case %s: got %s fallback %0d, expected %s fallback %0d", name,
                     point_text(result.point), result.fallback, point_text(wanted), fallback));
  endfunction

  function automatic void model_self_test(int seed);
    sched_planner   planner;
    sched_decision  result;
    sched_frame     frame;
    sched_registers registers;
    logic [31:0]    value;
    int             az_low;
    int             az_high;
    int             el_low;
    int             el_high;
    int             failures;

    failures = error_count;

    // Corner window from reset settings
    planner = new();
    planner.start(0, 0);
    result = planner.decide();
    expect_point("corner", result, 0, 0, 4, 8'h20, 0);
    if (result.legal != 6 || result.az0 != 0 || result.el0 != 0)
      fail($sformatf("model case corner: %0d legal at %0d,%0d, expected 6 at 0,0",
                     result.legal, result.az0, result.el0));

    // Tie between candidates 1 and W
    planner = new();
    frame = new();
    frame.raise(1, 0, 1);
    frame.raise(0, 1, 1);
    planner.plan = frame;
    planner.set_weights(32'h0);
    planner.start(0, 0);
    result = planner.decide();
    expect_point("tie", result, 1, 0, 4, 8'h20, 0);

    // Moving window in mid-grid, least step cost
    planner = new();
    planner.start(64, 32);
    planner.step_az = 3;
    planner.step_el = 1;
    result = planner.decide();
    expect_point("moving", result, 65, 32, 4, 8'h20, 0);
    if (result.legal != 15 || result.az0 != 67 - WINDOW_RADIUS || result.el0 != 32)
      fail($sformatf("model case moving: %0d legal at %0d,%0d", result.legal, result.az0, result.el0));

    // Slew limit lowered under the current step
    planner = new();
    planner.start(64, 32);
    planner.step_az = 8;
    planner.set_limits(32'h0002_0404);
    result = planner.decide();
    expect_point("fallback", result, 70, 32, 4, 8'h20, 1);
    if (planner.step_az != 6 || planner.step_el != 0)
      fail($sformatf("model case fallback: step %0d,%0d", planner.step_az, planner.step_el));

    // Fallback clamped at the grid edge
    planner = new();
    planner.start(126, 62);
    planner.step_az = 8;
    planner.step_el = 3;
    planner.set_limits(32'h0001_0101);
    result = planner.decide();
    expect_point("fallback at edge", result, 127, 63, 4, 8'h20, 1);
    if (planner.step_az != 1 || planner.step_el != 1)
      fail($sformatf("model case fallback at edge: step %0d,%0d", planner.step_az, planner.step_el));

    // Stopping distance at the east edge, slew 4 and acceleration 1
    planner = new();
    planner.start(120, 32);
    planner.step_az = 4;
    planner.set_limits(32'h0001_0004);
    planner.set_weights(32'h0000_0000);
    frame = new();
    for (int az = 0; az < GRID_AZ; az++)
      for (int el = 0; el < GRID_EL; el++)
        frame.raise(az, el, az + 1);
    planner.plan = frame;
    result = planner.decide();
    expect_point("stop 1", result, 123, 32, 4, 8'h20, 0);
    result = planner.decide();
    expect_point("stop 2", result, 125, 32, 4, 8'h20, 0);
    result = planner.decide();
    expect_point("stop 3", result, 126, 32, 4, 8'h20, 0);
    result = planner.decide();
    expect_point("stop 4", result, 127, 32, 16, 8'hC8, 0);
    result = planner.decide();
    expect_point("stop 5", result, 127, 32, 16, 8'hC8, 0);

    // Elevation reversal, halved in A1 only
    for (int revision = 0; revision < 2; revision++) begin
      planner = new(revision);
      planner.set_limits(32'h0002_0308);
      planner.set_weights(32'h0);
      planner.start(120, 60);
      result = planner.decide();
      expect_point("reversal 1", result, 118, 59, 4, 8'h20, 0);
      result = planner.decide();
      expect_point(revision ? "reversal 2 in A1" : "reversal 2 in A0", result, 114,
                   revision ? 58 : 57, 4, 8'h20, 0);
    end

    // ACC_AZ above R_AZ acts as R_AZ in the east stopping distance
    for (int acc_az = 0; acc_az < 8; acc_az++) begin
      planner = new();
      planner.start(117, 32);
      planner.step_az = 8;
      planner.set_limits({13'h0, 3'(acc_az), 16'h070F});
      planner.set_weights(32'h0);
      frame = new();
      for (int az = 0; az < GRID_AZ; az++)
        for (int el = 0; el < GRID_EL; el++)
          frame.raise(az, el, az + 1);
      planner.plan = frame;
      result = planner.decide();
      if (acc_az < 3)
        expect_point($sformatf("ACC_AZ %0d stop", acc_az), result, (acc_az == 2) ? 123 : 124, 32, 4, 8'h20, 1);
      else
        expect_point($sformatf("ACC_AZ %0d stop", acc_az), result, (acc_az == 3) ? 123 : 124, 31, 4, 8'h20, 0);
    end

    // Fallback decelerates by the clamped A
    planner = new();
    planner.start(60, 20);
    planner.step_az = -12;
    planner.set_limits(32'h0007_0004);
    result = planner.decide();
    expect_point("fallback ACC_AZ 7", result, 60 - 8, 20, 4, 8'h20, 1);

    // Age clear, aging and forwarding
    planner = new();
    planner.start(0, 0);
    result = planner.decide();
    if (planner.age_at(0, 0) != 1 || planner.age_at(6, 3) != 1 || planner.age_at(8, 0) != 0)
      fail("model case aging: word 0 not aged once");
    result = planner.decide();
    expect_point("clear", result, 0, 0, 4, 8'h20, 0);
    if (planner.age_at(0, 0) != 0 || planner.age_at(2, 0) != 1)
      fail("model case clear: entry 0 not cleared ahead of the aging of word 0");
    planner.sweep_word = 0;
    result = planner.decide();
    if (planner.age_at(0, 0) != 1 || planner.age_at(2, 0) != 2)
      fail($sformatf("model case clear and aging: ages %0d and %0d, expected 1 and 2",
                     planner.age_at(0, 0), planner.age_at(2, 0)));

    // Older cell wins over the cleared one
    planner = new();
    planner.start(8, 4);
    planner.set_weights(32'h0000_0001);
    for (int index = 0; index < 3; index++)
      planner.age_word(16);
    planner.age_word(17);
    result = planner.decide();
    expect_point("age", result, 6, 4, 4, 8'h20, 0);

    // Projection and clip, with rounding toward minus infinity
    if (!record_box(make_record(0, 10, 10, 3, 2, -3, 5, 9), 1, az_low, az_high, el_low, el_high)
        || az_low != 9 || az_high != 12 || el_low != 11 || el_high != 13)
      fail($sformatf("model case projection: box %0d..%0d x %0d..%0d", az_low, az_high, el_low, el_high));
    if (!record_box(make_record(0, 126, 62, 15, 15, 0, 0, 9), 4, az_low, az_high, el_low, el_high)
        || az_low != 126 || az_high != 127 || el_low != 62 || el_high != 63)
      fail("model case clip: far corner");
    if (!record_box(make_record(0, 2, 1, 3, 4, -1, -1, 9), 15, az_low, az_high, el_low, el_high)
        || az_low != 0 || az_high != 1 || el_low != 0 || el_high != 1)
      fail($sformatf("model case clip: box %0d..%0d x %0d..%0d", az_low, az_high, el_low, el_high));
    if (record_box(make_record(0, 120, 0, 3, 0, 63, 0, 9), 4, az_low, az_high, el_low, el_high))
      fail("model case clip: a box off the grid is kept");
    if (record_box(make_record(1, 0, 0, 0, 0, 0, 0, 9), 4, az_low, az_high, el_low, el_high))
      fail("model case clip: a frame end raises cells");

    // Register file
    registers = new();
    if (registers.read(REG_ID, value) || value != 32'h5343_0100 + CANDIDATES)
      fail($sformatf("model case ID: 0x%08h", value));
    void'(registers.write(REG_LIMITS, 32'hFFFF_FFFF));
    void'(registers.read(REG_LIMITS, value));
    if (value != 32'h0007_070F)
      fail($sformatf("model case LIMITS mask: 0x%08h", value));
    if (!registers.write(12'h040, 0) || !registers.write(12'h006, 0))
      fail("model case: unmapped or misaligned write without error");

    // No fallback from a legal state while the registers hold
    for (int trial = 0; trial < 8; trial++) begin
      int limit;
      int count;
      planner = new();
      frame = new();
      for (int box = 0; box < 40; box++)
        frame.apply(make_record(0, $urandom_range(127), $urandom_range(63), $urandom_range(15),
                                $urandom_range(15), 0, 0, $urandom_range(255)), 0);
      planner.plan = frame;
      limit = {13'h0, 3'(trial), 5'h0, 3'($urandom_range(7)), 4'h0, 4'($urandom_range(15))};
      planner.set_limits(32'(limit));
      planner.set_weights({20'h0, 4'($urandom_range(15)), 4'h0, 4'($urandom_range(15))});
      planner.start($urandom_range(127), $urandom_range(63));
      count = 0;
      for (int step = 0; step < 400; step++) begin
        result = planner.decide();
        if (result.fallback)
          count++;
      end
      if (count != 0)
        fail($sformatf("model case: %0d fallbacks with fixed limits 0x%08h", count, limit));
    end

    if (error_count == failures)
      $display("model self-test passed (seed %0d)", seed);
  endfunction

endpackage
