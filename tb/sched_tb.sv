// ====================================================================
// sched_tb.sv : self-checking top-level testbench of sched
// ====================================================================

`timescale 1ns/1ps

module sched_tb;

  import sched_model_pkg::*;
  import sched_check_pkg::*;

  // ==================================================================
  // Clocks, ports and the design
  // ==================================================================

  localparam real APB_PERIOD = 20.0;

  // Exact delay from the end of the clear after reset to the first point
  localparam int FIRST_POINT_CYCLES = 10;

  // apb_irq after an APB reset in test mode, without the reset synchronizer
  localparam int TEST_IRQ_EDGES = 4;

  real         core_period;
  bit          core_clock_stopped;
  logic        clk_core;
  logic        clk_apb;
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        trk_valid;
  logic        trk_ready;
  logic [63:0] trk_data;
  logic        path_valid;
  logic        path_ready;
  logic [31:0] path_data;
  logic        path_sync;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  sched dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb_n),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_data   (trk_data),
    .path_valid (path_valid),
    .path_ready (path_ready),
    .path_data  (path_data),
    .path_sync  (path_sync),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    core_period = 7.142;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_clock_stopped)
        clk_core = ~clk_core;
    end
  end

  // The odd start offset lets the APB edges drift across the core edges
  initial begin
    clk_apb = 1'b0;
    #3.3;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // ==================================================================
  // Bench state
  // ==================================================================

  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_MANUAL} ready_mode_t;
  typedef enum int {PLANNER_STOPPED, PLANNER_RUNNING, PLANNER_STALLED} planner_mode_t;

  sched_stream    stream;
  sched_frames    frames;
  sched_registers regs;

  string          test_name;
  string          next_test;
  int             seed;
  bit             trace;
  longint         cycle;
  bit             checking;
  bit             in_reset;
  longint         release_cycle;
  int             core_resets;

  ready_mode_t    ready_mode;
  int             ready_percent;
  planner_mode_t  planner_mode;
  bit             quiet;
  bit             gap_check;
  longint         last_point_cycle;
  longint         first_point_cycle;
  longint         init_end_cycle;
  longint         run_points;

  // Port-level limits of the last segment
  bit             limit_check;
  int             previous_az;
  int             previous_el;
  int             previous_step_az;
  int             previous_step_el;
  int             peak_left;
  int             peak_right;
  int             peak_up;
  int             peak_down;
  int             edge_full[4][8];

  bit             underrun_counting;
  bit             underrun_exact;
  longint         underrun_count;

  logic [63:0]    record_queue[$];
  int             record_gap;
  int             record_idle;
  longint         accepted;

  longint         last_sync_cycle;
  realtime        last_sync_time;
  longint         apb_setup_cycle;
  realtime        apb_setup_time;
  longint         apb_ready_cycle;
  event           apb_setup_event;

  sched_event     deadline_event[$];
  longint         deadline_cycle[$];

  bit             hold_valid;
  bit             hold_ready;
  logic [31:0]    hold_data;
  bit             init_late_reported;
  bit             swap_late_reported;

  bit             irq_armed;
  bit             irq_seen_high;
  bit             irq_seen_low;

  bit             traffic_on;

  // ==================================================================
  // Core-side monitor
  // ==================================================================

  function automatic void reset_models(bit hold_copies = 0);
    if (hold_copies)
      frames.reset_holding_copies();
    else
      frames.reset();
    stream.reset(frames.plan);
    regs.reset();
    deadline_event.delete();
    deadline_cycle.delete();
    planner_mode      = PLANNER_STOPPED;
    quiet             = 1;
    gap_check         = 0;
    limit_check       = 0;
    underrun_counting = 0;
    underrun_exact    = 1;
    underrun_count    = 0;
    hold_valid        = 0;
    init_late_reported = 0;
    core_resets++;
  endfunction

  // Decisions that may have started but not shown a point. With path_ready held high since the
  // queue was empty, that is at most one waiting point and one decision in flight.
  function automatic int event_slack();
    return quiet ? 2 : QUEUE_POINTS + 1;
  endfunction

  function automatic void point_seen(logic [31:0] data);
    int az;
    int el;
    int s_az;
    int s_el;
    int acc_az;
    int acc;

    void'(stream.observe(data, cycle));
    if (stream.last != null && stream.last.fallback)
      regs.set_event(INT_NO_CANDIDATE);

    if (data[7] !== 1'b0 || data[15:14] !== 2'b00)
      fail($sformatf("point %0d at cycle %0d has unused bits set: 0x%08h", stream.observed, cycle, data));

    if (gap_check && quiet && run_points > 0 && cycle - last_point_cycle != 8)
      fail($sformatf("points %0d cycles apart at cycle %0d, expected 8 with path_ready held high",
                     cycle - last_point_cycle, cycle));
    if (run_points == 0)
      first_point_cycle = cycle;
    last_point_cycle = cycle;
    run_points++;

    // Slew, acceleration and edge approach
    az   = int'(data[6:0]);
    el   = int'(data[13:8]);
    s_az = az - previous_az;
    s_el = el - previous_el;
    acc_az = int'(regs.limits[18:16]);
    acc    = acceleration(acc_az);
    if (limit_check) begin
      if (magnitude(s_az) > int'(regs.limits[3:0]) || magnitude(s_el) > int'(regs.limits[10:8]))
        fail($sformatf("point az %0d el %0d: step %0d,%0d beyond the slew limits 0x%05h",
                       az, el, s_az, s_el, regs.limits));
      if (magnitude(s_az - previous_step_az) > acc
          || magnitude(s_el - previous_step_el) > 1)
        fail($sformatf("point az %0d el %0d: step %0d,%0d after %0d,%0d breaks the acceleration limits",
                       az, el, s_az, s_el, previous_step_az, previous_step_el));
    end
    if (s_az < 0) begin
      peak_left  = (magnitude(s_az) > peak_left) ? magnitude(s_az) : peak_left;
      peak_right = 0;
    end
    if (s_az > 0) begin
      peak_right = (s_az > peak_right) ? s_az : peak_right;
      peak_left  = 0;
    end
    if (s_el < 0) begin
      peak_up   = (magnitude(s_el) > peak_up) ? magnitude(s_el) : peak_up;
      peak_down = 0;
    end
    if (s_el > 0) begin
      peak_down = (s_el > peak_down) ? s_el : peak_down;
      peak_up   = 0;
    end
    if (az == 0 && s_az < 0 && peak_left >= full_speed(int'(regs.limits[3:0]), 8))
      edge_full[0][acc_az]++;
    if (az == GRID_AZ - 1 && s_az > 0 && peak_right >= full_speed(int'(regs.limits[3:0]), 8))
      edge_full[1][acc_az]++;
    if (el == 0 && s_el < 0 && peak_up >= full_speed(int'(regs.limits[10:8]), 7))
      edge_full[2][acc_az]++;
    if (el == GRID_EL - 1 && s_el > 0 && peak_down >= full_speed(int'(regs.limits[10:8]), 7))
      edge_full[3][acc_az]++;
    previous_az      = az;
    previous_el      = el;
    previous_step_az = s_az;
    previous_step_el = s_el;
  endfunction

  function automatic int full_speed(int limit, int reachable);
    return (limit < reachable) ? limit : reachable;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n !== 1'b1) begin
      if (checking && (trk_ready !== 1'b0 || path_valid !== 1'b0))
        fail($sformatf("trk_ready %b path_valid %b during the core reset at cycle %0d",
                       trk_ready, path_valid, cycle));
      if (!in_reset)
        reset_models();
      in_reset = 1;
    end
    else if (checking) begin
      if (in_reset)
        release_cycle = cycle;
      in_reset = 0;

      if ($isunknown(trk_ready) || $isunknown(path_valid))
        fail($sformatf("trk_ready %b path_valid %b unknown at cycle %0d", trk_ready, path_valid, cycle));

      // Clear after reset and swap, ended by the first trk_ready
      if (frames.state == FRAME_SWAP && cycle == frames.sync_cycle + 1 && trk_ready !== 1'b0)
        fail($sformatf("trk_ready high in the cycle after the path_sync of cycle %0d", frames.sync_cycle));
      if (trk_ready === 1'b1 && frames.state != FRAME_IDLE) begin
        if (frames.state == FRAME_INIT && cycle - 1 - release_cycle < 256)
          fail($sformatf("trk_ready rose %0d cycles after the core reset, before the 256-cycle clear",
                         cycle - 1 - release_cycle));
        if (frames.state == FRAME_SWAP && cycle - 1 - frames.sync_cycle < 256)
          fail($sformatf("trk_ready rose %0d cycles after the path_sync of cycle %0d, before the 256-cycle clear",
                         cycle - 1 - frames.sync_cycle, frames.sync_cycle));
        if (frames.state == FRAME_SWAP && cycle - 1 - frames.sync_cycle > 420)
          fail($sformatf("trk_ready rose %0d cycles after path_sync, more than 420",
                         cycle - 1 - frames.sync_cycle));
        if (frames.state == FRAME_SWAP)
          regs.set_event(INT_SWAP_DONE);
        if (frames.state == FRAME_INIT)
          init_end_cycle = cycle;
        if (trace)
          $display("trace: trk_ready high at cycle %0d ends the clear", cycle);
        frames.ready_rose(cycle);
      end
      if (frames.state == FRAME_INIT && !init_late_reported && cycle - release_cycle > 256 + 64) begin
        fail($sformatf("trk_ready still low %0d cycles after the core reset", cycle - release_cycle));
        init_late_reported = 1;
      end
      if (frames.state == FRAME_SWAP && cycle - frames.sync_cycle > 421 && !swap_late_reported) begin
        fail($sformatf("trk_ready still low 421 cycles after path_sync at cycle %0d", frames.sync_cycle));
        swap_late_reported = 1;
      end
      if (frames.state == FRAME_INIT && path_valid !== 1'b0)
        fail($sformatf("path_valid high during the clear after reset at cycle %0d", cycle));

      // Frame sync, then the record of the same edge
      if (path_sync === 1'b1) begin
        sched_frame ready_frame;
        last_sync_cycle = cycle;
        last_sync_time  = $realtime;
        ready_frame = frames.sync(cycle);
        if (trace)
          $display("trace: sync at cycle %0d, %s, trk_ready %b, state %0d", cycle,
                   (ready_frame != null) ? "swap" : "missed", trk_ready, frames.state);
        if (ready_frame != null) begin
          sched_event change;
          change = stream.add_swap(ready_frame);
          deadline_event.push_back(change);
          deadline_cycle.push_back(cycle + 160);
          swap_late_reported = 0;
        end
        else
          regs.set_event(INT_SYNC_MISSED);
      end
      if (trk_valid === 1'b1 && trk_ready === 1'b1) begin
        frames.accept(trk_data, int'(regs.lookahead[3:0]), cycle);
        if (trace)
          $display("trace: record 0x%016h accepted at cycle %0d into frame %0d, look-ahead %0d", trk_data, cycle,
                   frames.build.serial, regs.lookahead[3:0]);
        accepted++;
      end

      // Points and the hold rule
      if (hold_valid && !hold_ready && (path_valid !== 1'b1 || path_data !== hold_data))
        fail($sformatf("path_data changed from 0x%08h to 0x%08h (valid %b) before it was taken, cycle %0d",
                       hold_data, path_data, path_valid, cycle));
      if (path_valid === 1'b1 && path_ready === 1'b1)
        point_seen(path_data);
      if (path_valid === 1'b1 && path_ready !== 1'b1)
        quiet = 0;
      if (underrun_counting && path_ready === 1'b1 && path_valid === 1'b0) begin
        underrun_count++;
        regs.set_event(INT_UNDERRUN);
      end

      // Change windows that close now
      if (deadline_event.size() > 0 && cycle >= deadline_cycle[0]) begin
        sched_event closing;
        closing = deadline_event.pop_front();
        void'(deadline_cycle.pop_front());
        closing.must_by = stream.observed + event_slack();
      end

      hold_valid     = (path_valid === 1'b1);
      hold_ready     = (path_ready === 1'b1);
      hold_data      = path_data;
    end
  end

  // ==================================================================
  // APB-side monitor
  // ==================================================================

  always @(posedge clk_apb) begin
    if (checking) begin
      if (rst_apb_n !== 1'b1) begin
        if (apb_irq !== 1'b0)
          fail($sformatf("apb_irq %b during the APB reset at %0t", apb_irq, $realtime));
      end
      else if ($isunknown(apb_irq) || $isunknown(apb_ready))
        fail($sformatf("apb_irq %b apb_ready %b unknown at %0t", apb_irq, apb_ready, $realtime));
      if (irq_armed && apb_irq === 1'b1)
        irq_seen_high = 1;
      if (irq_armed && apb_irq !== 1'b1)
        irq_seen_low = 1;
    end
  end

  // ==================================================================
  // Record source and point sink
  // ==================================================================

  always @(posedge clk_core) begin
    if (trk_valid === 1'b1 && trk_ready === 1'b1 && rst_core_n === 1'b1) begin
      if (record_queue.size() > 0 && record_gap == 0)
        trk_data <= #1 record_queue.pop_front();
      else begin
        trk_valid   <= #1 1'b0;
        record_idle  = (record_gap > 0) ? $urandom_range(record_gap) : 0;
      end
    end
    else if (trk_valid !== 1'b1) begin
      if (record_idle > 0)
        record_idle--;
      else if (record_queue.size() > 0) begin
        trk_valid <= #1 1'b1;
        trk_data  <= #1 record_queue.pop_front();
      end
    end
  end

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_LOW:    path_ready <= #1 1'b0;
      READY_HIGH:   path_ready <= #1 1'b1;
      READY_RANDOM: path_ready <= #1 ($urandom_range(99) < ready_percent);
      default: ;
    endcase
  end

  // ==================================================================
  // Basic tasks
  // ==================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge clk_apb);
  endtask

  task automatic send(logic [63:0] record);
    record_queue.push_back(record);
  endtask

  task automatic wait_records_done();
    int guard;
    guard = 0;
    while ((record_queue.size() > 0 || trk_valid === 1'b1) && guard < 200000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 200000)
      fail("records not accepted");
    core_cycles(160);
  endtask

  task automatic pulse_sync();
    @(posedge clk_core);
    path_sync <= #1 1'b1;
    @(posedge clk_core);
    path_sync <= #1 1'b0;
  endtask

  task automatic wait_swap_idle();
    int guard;
    guard = 0;
    while (frames.state != FRAME_IDLE && guard < 4000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 4000)
      fail("the frame clear did not end");
  endtask

  // One APB transfer. limit counts clk_apb cycles from the setup phase to apb_ready.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted,
                            input int limit = 10);
    int cycles;
    string   kind;
    realtime setup_time;
    kind = write ? "write" : "read";
    @(posedge clk_apb);
    while (rst_apb_n !== 1'b1)
      @(posedge clk_apb);
    apb_sel    <= #1 1'b1;
    apb_enable <= #1 1'b0;
    apb_write  <= #1 write;
    apb_addr   <= #1 address;
    apb_wdata  <= #1 wdata;
    @(posedge clk_apb);
    apb_setup_cycle = cycle;
    setup_time      = $realtime;
    apb_setup_time  = setup_time;
    -> apb_setup_event;
    apb_enable <= #1 1'b1;
    cycles  = 1;
    aborted = 0;
    rdata   = '0;
    slverr  = 0;
    forever begin
      @(posedge clk_apb);
      cycles++;
      if (rst_apb_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (apb_ready === 1'b1)
        break;
      if (apb_ready !== 1'b0)
        fail($sformatf("apb_ready %b at %0t", apb_ready, $realtime));
      if (cycles > 400) begin
        fail($sformatf("APB %s of 0x%03h with its setup phase at %0.1f ns has no apb_ready after 400 cycles",
                       kind, address, setup_time));
        aborted = 1;
        break;
      end
    end
    apb_ready_cycle = cycle;
    if (!aborted) begin
      rdata  = apb_rdata;
      slverr = apb_slverr;
      if (cycles == 2)
        fail($sformatf("APB %s of 0x%03h without a wait state", kind, address));
      if (cycles > limit)
        fail($sformatf("APB %s of 0x%03h took %0d clk_apb cycles, limit %0d",
                       kind, address, cycles, limit));
      if ($isunknown(apb_slverr) || (!write && $isunknown(apb_rdata)))
        fail($sformatf("APB %s of 0x%03h: slverr %b rdata 0x%08h unknown", kind,
                       address, apb_slverr, apb_rdata));
    end
    apb_sel    <= #1 1'b0;
    apb_enable <= #1 1'b0;
  endtask

  // Every transfer goes through one driver process, which keeps the bench small to build
  bit          request_pending;
  bit          request_done;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  int          request_limit;
  logic [31:0] response_rdata;
  bit          response_slverr;
  bit          response_aborted;

  int          request_kind;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string       request_name;

  initial begin
    request_pending = 0;
    request_done    = 0;
    forever begin
      wait (request_pending);
      case (request_kind)
        1: serve_write(request_address, request_wdata);
        2: serve_check(request_address, request_expected, request_mask, request_name);
        default: apb_transfer(request_write, request_address, request_wdata, response_rdata, response_slverr,
                              response_aborted, request_limit);
      endcase
      request_pending = 0;
      request_done    = 1;
    end
  end

  task automatic post_request();
    request_done    = 0;
    request_pending = 1;
    wait (request_done);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted,
                            input int limit = 10);
    request_kind    = 0;
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_limit   = limit;
    post_request();
    rdata   = response_rdata;
    slverr  = response_slverr;
    aborted = response_aborted;
  endtask

  function automatic bit planner_field(logic [11:0] address);
    return address == REG_LIMITS || address == REG_WEIGHTS || address == REG_DWELL || address == REG_POWER;
  endfunction

  // Register write, with the model following it
  task automatic serve_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    bit          wanted;
    int          resets;
    sched_event  change;

    resets = core_resets;
    change = null;
    if (planner_field(address)) begin
      change = stream.add_register(address, data);
      if (planner_mode == PLANNER_STALLED) begin
        change.earliest = stream.observed + QUEUE_POINTS;
        change.must_by  = stream.observed + QUEUE_POINTS;
      end
      else if (planner_mode == PLANNER_STOPPED)
        change.must_by = stream.observed;
    end
    apb_transfer(1, address, data, rdata, slverr, aborted, 10);
    if (aborted || resets != core_resets)
      return;
    wanted = regs.write(address, data);
    if (slverr !== wanted)
      fail($sformatf("write of 0x%08h to 0x%03h: slverr %b, expected %b", data, address, slverr, wanted));
    if (change != null && planner_mode == PLANNER_RUNNING)
      change.must_by = stream.observed + event_slack();
  endtask

  task automatic serve_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    apb_transfer(0, address, 0, data, slverr, aborted, 10);
    if (slverr !== 1'b0 || (data & mask) !== (expected & mask))
      fail($sformatf("read %s0x%03h: 0x%08h slverr %b, expected 0x%08h (mask 0x%08h)",
                     name, address, data, slverr, expected, mask));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    request_kind    = 1;
    request_address = address;
    request_wdata   = data;
    post_request();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output bit slverr);
    bit aborted;
    apb_access(0, address, 0, data, slverr, aborted);
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                           string name = "");
    request_kind     = 2;
    request_address  = address;
    request_expected = expected;
    request_mask     = mask;
    request_name     = name;
    post_request();
  endtask

  // ==================================================================
  // Planner control
  // ==================================================================

  task automatic planner_start(int az, int el);
    wait_swap_idle();
    planner_enable(az, el);
  endtask

  task automatic planner_enable(int az, int el);
    reg_write(REG_START, {18'h0, el[5:0], 1'b0, az[6:0]});
    stream.restart(az, el);
    previous_az      = az;
    previous_el      = el;
    previous_step_az = 0;
    previous_step_el = 0;
    peak_left  = 0;
    peak_right = 0;
    peak_up    = 0;
    peak_down  = 0;
    quiet      = (ready_mode == READY_HIGH);
    run_points = 0;
    if (path_ready !== 1'b0)
      underrun_exact = 0;
    reg_write(REG_CTRL, 32'h1);
    if (path_ready !== 1'b0)
      underrun_exact = 0;
    underrun_counting = 1;
    planner_mode = PLANNER_RUNNING;
  endtask

  task automatic drain();
    int idle;
    int guard;
    ready_mode = READY_HIGH;
    idle  = 0;
    guard = 0;
    while (idle < 48 && guard < 20000) begin
      @(posedge clk_core);
      idle = (path_valid === 1'b1) ? 0 : idle + 1;
      guard++;
    end
    if (guard >= 20000)
      fail("the queue does not drain after the planner stops");
  endtask

  task automatic planner_stop();
    if (path_ready !== 1'b0)
      underrun_exact = 0;
    underrun_counting = 0;
    reg_write(REG_CTRL, 32'h0);
    if (path_ready !== 1'b0)
      underrun_exact = 0;
    gap_check  = 0;
    drain();
    planner_mode = PLANNER_STOPPED;
    stream.settle();
  endtask

  task automatic run_points_until(longint count);
    longint guard;
    guard = 0;
    while (stream.observed < count && guard < 400000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 400000)
      fail($sformatf("only %0d of %0d points arrived", stream.observed, count));
  endtask

  function automatic logic [31:0] status_expected();
    logic [31:0] value;
    value = '0;
    value[STATUS_PLAN_COPY]      = frames.plan_copy;
    value[STATUS_FRAME_COMPLETE] = frames.complete;
    value[STATUS_SWAP_BUSY]      = (frames.state == FRAME_SWAP);
    value[STATUS_INIT_BUSY]      = (frames.state == FRAME_INIT);
    value[STATUS_QUEUE_EMPTY]    = 1'b1;
    return value;
  endfunction

  // Registers of a stopped, drained planner with the ingest idle
  task automatic check_quiet(string where);
    core_cycles(40);
    reg_check(REG_POINTS, 32'(stream.observed), '1, "POINTS ");
    if (stream.observed > 0)
      reg_check(REG_POSITION, stream.state().position_word(), 32'h0F1F_3F7F, "POSITION ");
    reg_check(REG_STATUS, status_expected(), 32'h7F, "STATUS ");
    reg_check(REG_INT_STATUS, regs.int_status, '1, "INT_STATUS ");
    reg_check(REG_SUBFRAMES, 32'(frames.subframes & 64'hFFFF), '1, "SUBFRAMES ");
    reg_check(REG_RECORDS, 32'(frames.records), '1, "RECORDS ");
    if (underrun_exact)
      reg_check(REG_UNDERRUNS, (underrun_count > 65535) ? 32'hFFFF : 32'(underrun_count), '1, "UNDERRUNS ");
    apb_cycles(4);
    if (apb_irq !== regs.irq())
      fail($sformatf("%s: apb_irq %b, expected %b", where, apb_irq, regs.irq()));
    $display("%s: %0d points, %0d records, %0d syncs, %0d swaps, at most %0d model states",
             where, stream.observed, frames.records, frames.subframes, frames.swaps, stream.most_live);
  endtask

  task automatic clear_interrupts();
    reg_write(REG_INT_STATUS, 32'hF);
  endtask

  // ==================================================================
  // Records
  // ==================================================================

  // Build a frame, end it and swap it in
  task automatic load_frame(int boxes, int prio_low = 1, int prio_high = 255);
    for (int index = 0; index < boxes; index++)
      send(sched_records::still_box(prio_low, prio_high));
    send(sched_records::frame_end());
    wait_records_done();
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();
  endtask

  task automatic record_traffic(int every, int frame_every, bit near_mirror);
    int count;
    count = 0;
    while (traffic_on) begin
      if (record_queue.size() < 2) begin
        if (near_mirror)
          send(sched_records::box_near(stream.state().pos_az + 4 * stream.state().step_az,
                        stream.state().pos_el + 4 * stream.state().step_el, 16, $urandom_range(255, 1)));
        else
          send(sched_records::any());
        count++;
        if (count % frame_every == 0)
          send(sched_records::frame_end());
      end
      core_cycles(1 + $urandom_range(every));
    end
  endtask

  task automatic sync_traffic(int every);
    while (traffic_on) begin
      core_cycles(every / 2 + $urandom_range(every));
      if (traffic_on)
        pulse_sync();
    end
  endtask

  // ==================================================================
  // Start-up
  // ==================================================================

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #1;
    checking = 1;
    #150;
    rst_apb_n = 1'b1;
    #7.3;
    rst_core_n = 1'b1;
    apb_cycles(4);
  endtask

  task automatic wait_init();
    int guard;
    guard = 0;
    while (frames.state == FRAME_INIT && guard < 1000) begin
      @(posedge clk_core);
      guard++;
    end
  endtask

  task automatic check_reset_values(string where);
    reg_check(REG_ID, 32'h5343_0100 + CANDIDATES, '1, "ID ");
    reg_check(REG_CTRL, 0, '1, "CTRL ");
    reg_check(REG_STATUS, status_expected(), 32'h7F, "STATUS ");
    reg_check(REG_INT_STATUS, regs.int_status, '1, "INT_STATUS ");
    reg_check(REG_INT_ENABLE, 0, '1, "INT_ENABLE ");
    reg_check(REG_START, RESET_START, '1, "START ");
    reg_check(REG_LIMITS, RESET_LIMITS, '1, "LIMITS ");
    reg_check(REG_WEIGHTS, RESET_WEIGHTS, '1, "WEIGHTS ");
    reg_check(REG_DWELL, RESET_DWELL, '1, "DWELL ");
    reg_check(REG_POWER, RESET_POWER, '1, "POWER ");
    reg_check(REG_LOOKAHEAD, RESET_LOOKAHEAD, '1, "LOOKAHEAD ");
    reg_check(REG_SUBFRAMES, 32'(frames.subframes), '1, "SUBFRAMES ");
    reg_check(REG_POINTS, 0, '1, "POINTS ");
    reg_check(REG_UNDERRUNS, 0, '1, "UNDERRUNS ");
    reg_check(REG_RECORDS, 32'(frames.records), '1, "RECORDS ");
    if (apb_irq !== 1'b0)
      fail($sformatf("%s: apb_irq high after reset", where));
  endtask

  // ==================================================================
  // Test: workload
  // ==================================================================

  task automatic test_workload();
    longint target;
    real    per_point;
    target = 5000;
    void'($value$plusargs("points=%d", target));
    load_frame(60);
    ready_mode = READY_HIGH;
    planner_start(64, 32);
    gap_check = 1;
    traffic_on = 1;
    record_gap = 0;
    fork
      record_traffic(40, 24, 0);
      sync_traffic(3000);
    join_none
    run_points_until(target);
    per_point = real'(last_point_cycle - first_point_cycle) / real'(run_points - 1);
    $display("FIGURE cycles_per_point %0.3f", per_point);
    if (per_point > 8.0)
      fail($sformatf("%0.3f cycles per point, the specification allows 8", per_point));
    traffic_on = 0;
    core_cycles(8000);
    planner_stop();
    wait_records_done();
    wait_swap_idle();
    check_quiet("workload");
  endtask

  // ==================================================================
  // Test: mixed traffic, registers and swaps
  // ==================================================================

  task automatic test_mixed();
    bit width_seen[16];
    bit height_seen[16];
    bit lookahead_seen[16];
    int clip_seen[5];
    int segments;
    segments = 24;
    void'($value$plusargs("segments=%d", segments));

    for (int segment = 0; segment < segments; segment++) begin
      int lookahead;
      int points;

      // Look-ahead changes only while the ingest is idle
      wait_records_done();
      lookahead = (segment < 16) ? segment : $urandom_range(15);
      lookahead_seen[lookahead] = 1;
      reg_write(REG_LOOKAHEAD, lookahead);

      // Planner settings of this segment
      reg_write(REG_LIMITS, {13'h0, 3'($urandom_range(7)), 5'h0, 3'($urandom_range(7, 1)), 4'h0,
                             4'($urandom_range(15, 1))});
      if (segment % 3 == 0)
        reg_write(REG_WEIGHTS, 0);
      else
        reg_write(REG_WEIGHTS, {20'h0, 4'($urandom_range(15)), 4'h0, 4'($urandom_range(15))});
      reg_write(REG_DWELL, {8'h0, 8'($urandom_range(3, 1)), 8'($urandom_range(255, 128)),
                            8'($urandom_range(127))});
      ready_mode = (segment % 4 == 3) ? READY_RANDOM : READY_HIGH;
      ready_percent = 30 + $urandom_range(60);
      planner_start($urandom_range(127), $urandom_range(63));
      gap_check = 1;

      // Records of every shape, with frame ends and syncs while planning
      points = 120 + $urandom_range(200);
      for (int index = 0; index < 40; index++) begin
        logic [63:0] record;
        int az_low;
        int az_high;
        int el_low;
        int el_high;
        record = sched_records::any();
        if (index % 7 == 0)
          record = sched_records::box_near(stream.state().pos_az, stream.state().pos_el, 16, $urandom_range(255, 1));
        if (record[63:62] == 0) begin
          width_seen[record[48:45]]  = 1;
          height_seen[record[44:41]] = 1;
          if (!record_box(record, lookahead, az_low, az_high, el_low, el_high))
            clip_seen[4]++;
          else begin
            int az_start;
            int el_start;
            az_start = int'(record[61:55]) + ((int'($signed(record[40:34])) * lookahead) >>> 2);
            el_start = int'(record[54:49]) + ((int'($signed(record[33:28])) * lookahead) >>> 2);
            if (az_start < 0)
              clip_seen[0]++;
            if (az_start + int'(record[48:45]) > 127)
              clip_seen[1]++;
            if (el_start < 0)
              clip_seen[2]++;
            if (el_start + int'(record[44:41]) > 63)
              clip_seen[3]++;
          end
        end
        send(record);
        if ($urandom_range(9) == 0)
          send(sched_records::frame_end());
        if ($urandom_range(5) == 0)
          pulse_sync();
        core_cycles($urandom_range(30));

        // Planner fields while it runs
        if (index == 20) begin
          case ($urandom_range(3))
            0: reg_write(REG_POWER, {16'h0, 8'($urandom), 8'($urandom)});
            1: reg_write(REG_DWELL, {8'h0, 8'($urandom_range(40)), 8'($urandom), 8'($urandom)});
            2: reg_write(REG_WEIGHTS, {20'h0, 4'($urandom_range(15)), 4'h0, 4'($urandom_range(15))});
            default: reg_write(REG_LIMITS, {13'h0, 3'($urandom_range(7)), 5'h0, 3'($urandom_range(7)),
                                            4'h0, 4'($urandom_range(15))});
          endcase
        end
      end
      send(sched_records::frame_end());
      pulse_sync();
      run_points_until(stream.observed + points);
      planner_stop();
      wait_records_done();
      wait_swap_idle();
      check_quiet($sformatf("mixed segment %0d", segment));
    end
    wait_records_done();
    wait_swap_idle();
    check_quiet("mixed");

    foreach (width_seen[index])
      if (!width_seen[index] || !height_seen[index] || !lookahead_seen[index])
        fail($sformatf("mixed: size %0d or look-ahead %0d never used", index + 1, index));
    foreach (clip_seen[index])
      if (clip_seen[index] == 0)
        fail($sformatf("mixed: clip case %0d never met", index));
  endtask

  // ==================================================================
  // Test: window origins and the decision rate
  // ==================================================================

  // Score carry cases
  // Slice s scores rows 4k + s, and each of its scorers one window column.
  // Every slice and column gets one decision whose target has an odd step
  // cost and an odd age term, so the low byte of its score carries from bit
  // 0 through bits 1 to 4. STEP_WEIGHT is set to the target's age and
  // AGE_WEIGHT to its step size, so the two cancel and the score is
  // 4 * CARRY_PRIO, with bit 5 set. A competitor in the same age entry
  // scores 16 plus or minus the age less, and takes the point if the carry
  // is lost.
  localparam int CARRY_PRIO     = 216;
  localparam int CARRY_ROW_STEP = 9;

  function automatic bit carry_across_nibble(int base, int age_term);
    logic [7:0] base_low;
    logic [7:0] term;
    base_low = 8'(base);
    term     = 8'(age_term);
    return base_low[0] && term[0] && ((base_low[4:1] ^ term[4:1]) == 4'hF);
  endfunction

  task automatic score_carry_sweep();
    int last_word;
    int guard;
    int decided;

    // Target and competitor of each column, in one row per slice
    for (int slice = 0; slice < 4; slice++)
      for (int column = 0; column < WINDOW_COLS; column++) begin
        int target_az;
        target_az = 2 + 15 * column + ((column == WINDOW_COLS - 1) ? 1 : 0);
        send(sched_records::box(target_az, CARRY_ROW_STEP * slice, 0, 0, 0, 0, CARRY_PRIO));
        send(sched_records::box(target_az ^ 1, CARRY_ROW_STEP * slice, 0, 0, 0, 0, CARRY_PRIO - 4));
      end
    send(sched_records::frame_end());
    wait_records_done();
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();

    // Age every word of the target rows once, with the mirror held still far
    // below them. The sweep starts at word 0 after the core reset.
    last_word = ((CARRY_ROW_STEP * 3) >> 2) * 16 + 15;
    ready_mode = READY_HIGH;
    reg_write(REG_LIMITS, 32'h0004_0208);
    reg_write(REG_WEIGHTS, 32'h0000_0400);
    planner_start(64, 50);
    guard = 0;
    while (stream.state().sweep_word <= last_word && guard < 4000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 4000)
      fail($sformatf("carry sweep: the aging sweep never passed word %0d", last_word));
    planner_stop();

    decided = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int column = 0; column < WINDOW_COLS; column++) begin
        int            target_az;
        int            target_el;
        int            start_az;
        int            start_el;
        int            az0;
        int            el0;
        int            index;
        int            age;
        int            step;
        int            base;
        int            term;
        logic [31:0]   weights;
        longint        first;
        sched_planner  probe;
        sched_planner  probe_lost;
        sched_decision result;
        sched_decision result_lost;

        // An even step size in azimuth takes a row step as well
        target_az = 2 + 15 * column + ((column == WINDOW_COLS - 1) ? 1 : 0);
        target_el = CARRY_ROW_STEP * slice;
        start_az  = target_az - column + WINDOW_RADIUS;
        start_el  = target_el + ((magnitude(column - WINDOW_RADIUS) % 2 == 0) ? 1 : 0);
        az0       = clamp(start_az - WINDOW_RADIUS, 0, GRID_AZ - WINDOW_COLS);
        el0       = clamp(start_el - 1, 0, GRID_EL - 4);
        index     = WINDOW_COLS * (target_el - el0) + column;
        if (target_az - az0 != column || target_el % 4 != slice || target_el - el0 > 2)
          fail($sformatf("carry sweep: cell %0d,%0d is not column %0d of slice %0d", target_az, target_el,
                         column, slice));

        age     = stream.state().next_age(target_az, target_el);
        step    = magnitude(target_az - start_az) + magnitude(target_el - start_el);
        weights = {20'h0, 4'(age), 4'h0, 4'(step)};
        base    = 4 * CARRY_PRIO - age * step;
        term    = step * age;
        if (!carry_across_nibble(base, term))
          fail($sformatf("carry sweep: slice %0d column %0d, age %0d and step %0d give no carry across bits 1 to 4",
                         slice, column, age, step));

        // The model takes the target, and the competitor once the carry is lost
        probe = stream.state().clone();
        probe.write_register(REG_WEIGHTS, weights);
        probe.start(start_az, start_el);
        probe_lost = probe.clone();
        probe_lost.offset_candidate = index;
        probe_lost.offset_score     = ((base + term) & 32) ? -32 : 32;
        result      = probe.decide();
        result_lost = probe_lost.decide();
        if (result.candidate != index || result_lost.candidate == index)
          fail($sformatf("carry sweep: slice %0d column %0d, model takes %0d and %0d without the carry, target %0d",
                         slice, column, result.candidate, result_lost.candidate, index));

        reg_write(REG_WEIGHTS, weights);
        first = stream.observed;
        planner_start(start_az, start_el);
        run_points_until(first + 1);
        if (stream.observed == first + 1 && stream.last.candidate == index && !stream.last.fallback)
          decided++;
        else
          fail($sformatf("carry sweep: slice %0d column %0d, target %0d,%0d not taken", slice, column,
                         target_az, target_el));
        planner_stop();
      end
    $display("window: carry across bits 1 to 4 of the age sum decided %0d of %0d scorers", decided,
             4 * WINDOW_COLS);
  endtask

  task automatic test_window();
    score_carry_sweep();
    load_frame(80);
    ready_mode = READY_HIGH;
    traffic_on = 1;
    fork
      record_traffic(60, 20, 0);
      sync_traffic(2500);
    join_none
    for (int segment = 0; segment < 12; segment++) begin
      reg_write(REG_LIMITS, {13'h0, 3'(segment % 8), 5'h0, 3'(7 - segment % 3), 4'h0, 4'(15 - segment % 8)});
      reg_write(REG_WEIGHTS, {20'h0, 4'($urandom_range(3)), 4'h0, 4'($urandom_range(2))});
      planner_start($urandom_range(127), $urandom_range(63));
      gap_check = 1;
      run_points_until(stream.observed + 200);
      planner_stop();
    end
    traffic_on = 0;

    // Origin phases the wandering missed, each from a start with a still mirror
    for (int az = 0; az < 8; az++)
      for (int el = 0; el < 4; el++)
        if (!stream.origin_seen[az][el]) begin
          planner_start(WINDOW_RADIUS + az + 8 * $urandom_range(14), 1 + el + 4 * $urandom_range(14));
          gap_check = 1;
          run_points_until(stream.observed + 24);
          planner_stop();
        end

    wait_records_done();
    wait_swap_idle();
    check_quiet("window");
    $display("window: %0d of 32 origin phases seen", stream.origins_covered());
    if (stream.origins_covered() != 32)
      foreach (stream.origin_seen[az, el])
        if (!stream.origin_seen[az][el])
          fail($sformatf("window: origin with az0 mod 8 = %0d, el0 mod 4 = %0d never planned", az, el));
  endtask

  // ==================================================================
  // Test: grid edges at full speed
  // ==================================================================

  task automatic edge_segments(string name, int az, int el);
    int slews[3][2];
    slews = '{'{15, 7}, '{4, 4}, '{8, 3}};
    for (int slew = 0; slew < 3; slew++)
      for (int acc = 0; acc < 8; acc++) begin
        reg_write(REG_LIMITS, {13'h0, 3'(acc), 5'h0, 3'(slews[slew][1]), 4'h0, 4'(slews[slew][0])});
        planner_start(az, el);
        limit_check = 1;
        gap_check   = 1;
        run_points_until(stream.observed + 48);
        planner_stop();
        limit_check = 0;
      end
    reg_check(REG_INT_STATUS, 0, 32'h4, "INT_STATUS.NO_CANDIDATE ");
    $display("edges: %s done", name);
  endtask

  task automatic test_edges();
    int fallbacks;

    reg_write(REG_WEIGHTS, 0);
    ready_mode = READY_HIGH;

    // East gradient for the next frame
    for (int az = 0; az < GRID_AZ; az++)
      send(sched_records::box(az, 0, 0, 15, 0, 0, 2 * az + 1));
    send(sched_records::frame_end());

    // West and north on the empty copy, then east, then south
    edge_segments("empty copy", 120, 60);
    wait_records_done();
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();
    for (int el = 0; el < GRID_EL; el++)
      send(sched_records::box(0, el, 15, 0, 0, 0, 4 * el + 3));
    send(sched_records::frame_end());
    edge_segments("east gradient", 10, 10);
    wait_records_done();
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();
    edge_segments("south gradient", 10, 10);

    if (stream.fallbacks != 0)
      fail($sformatf("edges: %0d fallbacks with unchanged registers", stream.fallbacks));
    for (int side = 0; side < 4; side++)
      for (int acc = 0; acc < 8; acc++)
        if (edge_full[side][acc] == 0)
          fail($sformatf("edges: edge %0d never reached at full speed with ACC_AZ %0d", side, acc));
    $display("edges: %0d points after an elevation reversal took more than half of MAX_EL_STEP",
             stream.reversals_unhalved);
    if (stream.reversals_unhalved == 0)
      fail("edges: no point tested the absence of the elevation halving");

    // Bottom row with an east gradient, where row 63 and its second word decide.
    // Window row 3 wins there, and rows 44 to 47 are raised so that a window
    // read from the wrong row group would change the scores.
    for (int az = 0; az < GRID_AZ; az++)
      send(sched_records::box(az, GRID_EL - 1, 0, 0, 0, 0, 2 * az + 1));
    for (int stripe = 0; stripe < 8; stripe++)
      send(sched_records::box(16 * stripe, 44, 15, 3, 0, 0, 255));
    send(sched_records::frame_end());
    wait_records_done();
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();
    for (int acc = 1; acc <= WINDOW_RADIUS; acc++) begin
      reg_write(REG_LIMITS, {13'h0, 3'(acc), 5'h0, 3'h7, 4'h0, 4'hF});
      planner_start(8 * acc - 6, GRID_EL - 1);
      gap_check = 1;
      run_points_until(stream.observed + 40);
      planner_stop();
    end
    $display("edges: window row 3 taken %0d times with the window at the bottom edge", stream.bottom_row_three);
    if (stream.bottom_row_three == 0)
      fail("edges: window row 3 never taken at the bottom edge");

    // Stripes of 16 columns, high and low, so that a word read from the wrong
    // stripe changes the dwell of the point
    for (int stripe = 0; stripe < 8; stripe++)
      for (int group = 0; group < 4; group++)
        send(sched_records::box(16 * stripe, 16 * group, 15, 15, 0, 0, (stripe % 2) ? 40 : 200));
    send(sched_records::frame_end());
    wait_records_done();
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();

    // Bursts of fallbacks from full speed west, at every phase of the window
    for (int burst = 0; burst < 24; burst++) begin
      reg_write(REG_LIMITS, 32'h0002_0708);
      planner_start(96 + burst, 20 + burst);
      run_points_until(stream.observed + 6);
      reg_write(REG_LIMITS, 32'h0002_0701);
      run_points_until(stream.observed + 10);
      planner_stop();
    end
    if (stream.fallbacks == 0)
      fail("edges: no fallback in the bursts");
    clear_interrupts();

    // A slew limit lowered in motion leaves no candidate
    fallbacks = stream.fallbacks;
    reg_write(REG_LIMITS, 32'h0001_0708);
    reg_write(REG_INT_ENABLE, 32'h4);
    planner_start(120, 60);
    run_points_until(stream.observed + 6);
    reg_write(REG_LIMITS, 32'h0001_0701);
    run_points_until(stream.observed + 30);
    planner_stop();
    if (stream.fallbacks == fallbacks)
      fail("edges: lowering MAX_AZ_STEP in motion gave no fallback");
    check_quiet("edges");
    if (regs.int_status[INT_NO_CANDIDATE] !== 1'b1 || apb_irq !== 1'b1)
      fail("edges: NO_CANDIDATE or its interrupt not raised by the fallback");
  endtask

  // ==================================================================
  // Test: frame sync and swap
  // ==================================================================

  task automatic test_sync();
    longint start_accepted;
    int     offsets;
    offsets = 48;
    void'($value$plusargs("offsets=%d", offsets));

    reg_write(REG_WEIGHTS, 32'h0000_0102);
    reg_write(REG_DWELL, 32'h0001_3005);
    ready_mode = READY_HIGH;
    planner_start(64, 32);
    gap_check = 1;

    // Sync before a complete frame
    send(sched_records::box_near(64, 32, 16, 200));
    wait_records_done();
    pulse_sync();
    core_cycles(50);
    if (frames.swaps != 0 || frames.missed != 1)
      fail("sync: a sync before the frame end was not missed");

    // Sync at every cycle offset of a record's read-modify-writes
    for (int offset = 0; offset < offsets; offset++) begin
      int mirror_az;
      int mirror_el;
      mirror_az = stream.state().pos_az + 6 * stream.state().step_az;
      mirror_el = stream.state().pos_el + 6 * stream.state().step_el;
      send(sched_records::box_near(mirror_az, mirror_el, 16, $urandom_range(255, 1)));
      send(sched_records::frame_end());
      wait_records_done();
      start_accepted = accepted;
      for (int index = 0; index < 3; index++)
        send(sched_records::box(clamp(mirror_az - 8 + $urandom_range(4), 0, 112),
                         clamp(mirror_el - 8 + $urandom_range(4), 0, 48), 15, 15, 0, 0,
                         $urandom_range(255, 1), offset));
      while (accepted == start_accepted)
        @(posedge clk_core);
      core_cycles(offset);
      pulse_sync();
      case (offset % 4)
        1: pulse_sync();
        2: begin
          core_cycles(20);
          pulse_sync();
        end
        3: begin
          core_cycles(250);
          pulse_sync();
        end
        default: ;
      endcase
      core_cycles(2);
      wait_swap_idle();
      run_points_until(stream.observed + 12);
    end

    // Swap with the planner stopped
    planner_stop();
    send(sched_records::box_near(30, 30, 16, 100));
    send(sched_records::frame_end());
    wait_records_done();
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();
    planner_start(30, 30);
    run_points_until(stream.observed + 60);
    planner_stop();
    check_quiet("sync");
    if (frames.swaps != offsets + 1)
      fail($sformatf("sync: %0d swaps, expected %0d", frames.swaps, offsets + 1));
  endtask

  // ==================================================================
  // Test: path queue
  // ==================================================================

  // Ignored records until the low half of RECORDS is margin below 0xFFFF
  task automatic records_to_wrap(int margin = 0);
    longint wrap;
    wrap = frames.records - (frames.records % 65536) + 65535 - margin;
    while (frames.records + record_queue.size() < wrap)
      send(sched_records::ignored());
    while (frames.records < wrap)
      core_cycles(1);
  endtask

  // Ignored records past the wrap of the low half of RECORDS. They pause at 0xFFFF, so the
  // carry into the upper half must wait for the next record. An APB reset in the pause leaves
  // the count and its carry.
  task automatic records_past_wrap();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    records_to_wrap();
    core_cycles(20);
    reg_check(REG_RECORDS, 32'(frames.records), '1, "RECORDS before the low half wraps ");

    @(posedge clk_apb);
    #7.9;
    rst_apb_n = 1'b0;
    #60;
    rst_apb_n = 1'b1;
    apb_access(0, REG_RECORDS, 0, data, slverr, aborted, 24);
    if (aborted || slverr !== 1'b0 || data !== 32'(frames.records))
      fail($sformatf("first read of RECORDS after an APB reset at 0xFFFF: 0x%08h slverr %b%s, expected 0x%08h",
                     data, slverr, aborted ? " (abandoned)" : "", 32'(frames.records)));

    for (int index = 0; index < 40; index++)
      send(sched_records::ignored());
    wait_records_done();
    reg_check(REG_RECORDS, 32'(frames.records), '1, "RECORDS after the carry into the upper half ");
  endtask

  // Core reset alone or both resets in traffic, with the low half of RECORDS at 0xFFFF and its
  // carry pending. The next records wait at trk_valid through the reset and the clear, and then
  // count from 0.
  task automatic records_reset(bit both);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    string       name;
    name = both ? "both resets" : "the core reset";

    // The planner runs only for the last 2000 records, which keeps the run short
    records_to_wrap(2000);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    planner_start(30, 40);
    traffic_on = 1;
    fork
      sync_traffic(300);
    join_none
    records_to_wrap();
    core_cycles(3);
    #(both ? 4.4 : 2.1);

    for (int index = 0; index < 24; index++)
      send(sched_records::ignored());
    rst_core_n = 1'b0;
    if (both) begin
      rst_apb_n = 1'b0;
      #60;
      rst_apb_n = 1'b1;
      #40;
    end
    else
      #100;
    rst_core_n = 1'b1;
    apb_access(0, REG_RECORDS, 0, data, slverr, aborted);
    if (aborted || data !== 32'h0)
      fail($sformatf("first read of RECORDS after %s at 0xFFFF: 0x%08h slverr %b%s, expected 0", name, data,
                     slverr, aborted ? " (abandoned)" : ""));
    traffic_on = 0;
    ready_mode = READY_LOW;

    wait_init();
    wait_records_done();
    reg_check(REG_RECORDS, 32'(frames.records), '1, $sformatf("RECORDS after %s at 0xFFFF ", name));
    check_reset_values($sformatf("queue, %s", name));
    $display("queue: %s at 0xFFFF, first read 0x%08h slverr %b, then %0d records counted at %0.1f us", name,
             data, slverr, frames.records, $realtime / 1000.0);
  endtask

  task automatic test_queue();
    longint taken;
    load_frame(40);
    ready_mode = READY_LOW;
    core_cycles(4);
    planner_start(40, 20);

    // Full at exactly 258 points
    core_cycles(QUEUE_POINTS * 8 + 300);
    if (path_valid !== 1'b1)
      fail("queue: no point offered while full");
    reg_check(REG_POINTS, QUEUE_POINTS, '1, "POINTS when full ");
    reg_check(REG_STATUS, 32'h20, 32'h60, "STATUS when full ");
    core_cycles(200);
    reg_check(REG_POINTS, QUEUE_POINTS, '1, "POINTS when full ");

    // A register written while full acts on the 259th decision
    planner_mode = PLANNER_STALLED;
    reg_write(REG_DWELL, 32'h0000_3311);

    // One point leaves, the next decision follows within 10 cycles
    ready_mode = READY_MANUAL;
    @(posedge clk_core);
    path_ready <= #1 1'b1;
    @(posedge clk_core);
    path_ready <= #1 1'b0;
    taken = cycle;
    planner_mode = PLANNER_RUNNING;
    while (cycle < taken + 19)
      @(posedge clk_core);
    reg_check(REG_POINTS, QUEUE_POINTS + 1, '1, "POINTS after one point left ");
    core_cycles(100);
    reg_check(REG_POINTS, QUEUE_POINTS + 1, '1, "POINTS after one point left ");

    // Drain and run
    ready_mode = READY_HIGH;
    run_points_until(600);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    run_points_until(700);
    ready_mode = READY_LOW;
    core_cycles(4);
    planner_stop();
    check_quiet("queue");

    // UNDERRUNS holds at its maximum
    ready_mode = READY_LOW;
    core_cycles(4);
    planner_start(100, 10);
    ready_mode = READY_HIGH;

    // A sync in every cycle meanwhile, so that SUBFRAMES wraps
    @(posedge clk_core);
    path_sync <= #1 1'b1;
    fork
      while (underrun_count < 65536 + 64)
        core_cycles(64);
      records_past_wrap();
    join
    path_sync <= #1 1'b0;
    ready_mode = READY_LOW;
    core_cycles(4);
    planner_stop();
    check_quiet("queue saturation");
    if (!underrun_exact)
      fail("queue: the underrun count could not be followed");

    // Resets with the RECORDS carry pending
    records_reset(0);
    records_reset(1);

    // First point after a core reset, with the planner enabled during the clear
    ready_mode = READY_HIGH;
    core_cycles(3);
    #2.3;
    rst_core_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    apb_cycles(6);
    planner_enable(90, 40);
    if (frames.state != FRAME_INIT)
      fail("queue: CTRL.ENABLE was set after the clear ended");
    gap_check = 1;
    run_points_until(stream.observed + 40);
    $display("queue: first point %0d cycles after trk_ready rose", first_point_cycle - init_end_cycle);
    if (first_point_cycle - init_end_cycle != FIRST_POINT_CYCLES)
      fail($sformatf("queue: first point %0d cycles after trk_ready rose, expected exactly %0d",
                     first_point_cycle - init_end_cycle, FIRST_POINT_CYCLES));
    planner_stop();
    check_quiet("queue first point");
  endtask

  // ==================================================================
  // Test: test mode
  // ==================================================================

  task automatic core_clock_stop();
    @(posedge clk_core);
    core_clock_stopped = 1;
    @(negedge clk_core);
  endtask

  task automatic core_step();
    core_clock_stopped = 0;
    @(posedge clk_core);
    core_clock_stopped = 1;
  endtask

  task automatic test_test_mode();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    bit          second_done;
    int          edges;

    // Frame in copy B, which test mode must keep
    @(negedge clk_core);
    power_up();
    wait_init();
    load_frame(48);
    if (frames.plan_copy != 1)
      fail("test_mode: copy B is not the plan copy");

    // The low half of RECORDS at 0xFFFF, so that the core reset below must also clear the
    // carry into the upper half without a clk_core edge
    records_to_wrap();

    // Registers and the interrupt
    @(negedge clk_core);
    scan_mode = 1'b1;
    reg_write(REG_START, 32'h0000_1234);
    reg_check(REG_START, 32'h0000_1234, '1, "START in test mode ");
    reg_write(REG_INT_ENABLE, 32'h2);
    pulse_sync();
    apb_cycles(6);
    if (apb_irq !== 1'b1)
      fail("test_mode: apb_irq low with SYNC_MISSED set and enabled");

    // APB reset, with apb_irq back sooner than through the synchronizer
    @(posedge clk_apb);
    #3.1;
    rst_apb_n = 1'b0;
    #60;
    rst_apb_n = 1'b1;
    edges = 0;
    while (apb_irq !== 1'b1 && edges < 10) begin
      @(posedge clk_apb);
      #1;
      edges++;
    end
    $display("test_mode: apb_irq back %0d clk_apb edges after the APB reset", edges);
    if (edges > TEST_IRQ_EDGES)
      fail($sformatf("test_mode: apb_irq back %0d clk_apb edges after the APB reset, limit %0d", edges,
                     TEST_IRQ_EDGES));
    reg_check(REG_START, 32'h0000_1234, '1, "START after an APB reset in test mode ");

    // Core reset with clk_core stopped just after the core took a read. The
    // request passes two flops in clk_core, so the third edge takes the read.
    core_clock_stop();
    fork
      apb_access(0, REG_START, 0, data, slverr, aborted, 100);
      begin
        @(apb_setup_event);
        apb_cycles(1);
        repeat (3)
          core_step();
        #2;
        rst_core_n = 1'b0;
        #100;
        rst_core_n = 1'b1;
      end
    join
    if (!(slverr === 1'b1 && data === 32'h0) && !(slverr === 1'b0 && data === 32'h0000_1234))
      fail($sformatf("test_mode: read across the core reset: slverr %b data 0x%08h", slverr, data));
    // The monitor saw no clk_core edge in the reset, so the models are reset here
    reset_models(1);
    release_cycle = cycle;

    // The next read is answered only once the core has served it
    apb_cycles(4);
    second_done = 0;
    fork
      begin
        apb_access(0, REG_ID, 0, data, slverr, aborted, 100);
        second_done = 1;
      end
      begin
        @(apb_setup_event);
        apb_cycles(1);
        core_step();
        apb_cycles(6);
        if (second_done)
          fail("test_mode: a read answered with one clk_core edge after the core reset");
        core_clock_stopped = 0;
      end
    join
    if (slverr !== 1'b0 || data !== regs.id_value())
      fail($sformatf("test_mode: first read of ID after the core reset: slverr %b data 0x%08h", slverr, data));
    wait_init();
    check_reset_values("test_mode core reset");

    // Records are taken and counted, and change no cell
    frames.memories_held = 1;
    for (int stripe = 0; stripe < 8; stripe++)
      for (int group = 0; group < 4; group++)
        send(sched_records::box(16 * stripe, 16 * group, 15, 15, 0, 0, 255));
    send(sched_records::frame_end());
    wait_records_done();
    frames.memories_held = 0;
    reg_check(REG_RECORDS, 32'(frames.records), '1, "RECORDS in test mode ");

    // Back in functional mode, copy B swaps in as it was loaded
    @(negedge clk_core);
    scan_mode = 1'b0;
    pulse_sync();
    core_cycles(2);
    wait_swap_idle();
    reg_write(REG_DWELL, 32'h0001_2002);
    reg_write(REG_WEIGHTS, 32'h0000_0100);
    ready_mode = READY_HIGH;
    planner_start(64, 32);
    gap_check = 1;
    run_points_until(stream.observed + 300);
    planner_stop();
    check_quiet("test_mode");
  endtask

  // ==================================================================
  // Test: registers and interrupt
  // ==================================================================

  realtime core_edge_time;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  task automatic test_regs();
    logic [11:0] writable[$];
    logic [31:0] masks[$];
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    bit          rose[64];
    longint      ready_at[64];
    longint      pulse_at[64];
    longint      setup_at[64];
    int          early;
    int          between;
    int          late;
    int          before_ready;
    int          after_ready;
    realtime     delay;

    check_reset_values("regs");

    // Read and write masks
    writable = '{REG_INT_ENABLE, REG_START, REG_LIMITS, REG_WEIGHTS, REG_DWELL, REG_POWER, REG_LOOKAHEAD};
    masks    = '{regs.interrupt_mask(), MASK_START, MASK_LIMITS, MASK_WEIGHTS, MASK_DWELL, MASK_POWER, MASK_LOOKAHEAD};
    foreach (writable[index]) begin
      logic [31:0] value;
      reg_write(writable[index], 32'hFFFF_FFFF);
      reg_check(writable[index], masks[index], '1);
      reg_write(writable[index], 32'h0);
      reg_check(writable[index], 32'h0, '1);
      value = $urandom;
      reg_write(writable[index], value);
      reg_check(writable[index], value & masks[index], '1);
    end
    reg_write(REG_INT_ENABLE, 0);
    reg_write(REG_START, RESET_START);
    reg_write(REG_LIMITS, RESET_LIMITS);
    reg_write(REG_WEIGHTS, RESET_WEIGHTS);
    reg_write(REG_DWELL, RESET_DWELL);
    reg_write(REG_POWER, RESET_POWER);
    reg_write(REG_LOOKAHEAD, RESET_LOOKAHEAD);

    // Read-only registers ignore writes without error
    read_only = '{REG_ID, REG_STATUS, REG_SUBFRAMES, REG_POINTS, REG_UNDERRUNS, REG_RECORDS, REG_POSITION};
    foreach (read_only[index]) begin
      logic [31:0] before_value;
      reg_read(read_only[index], before_value, slverr);
      reg_write(read_only[index], 32'hFFFF_FFFF);
      reg_check(read_only[index], before_value, '1);
    end

    // Unmapped and misaligned addresses
    unmapped = '{12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h016, 12'h019,
                 12'h03F};
    foreach (unmapped[index]) begin
      apb_access(0, unmapped[index], 0, data, slverr, aborted);
      if (slverr !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of 0x%03h: slverr %b data 0x%08h, expected an error and 0",
                       unmapped[index], slverr, data));
      reg_write(unmapped[index], 32'h0000_1155);
    end
    reg_check(REG_START, RESET_START, '1, "START after misaligned writes ");
    reg_check(REG_LIMITS, RESET_LIMITS, '1, "LIMITS after misaligned writes ");

    // CTRL mask, with the planner running on the empty copy
    ready_mode = READY_HIGH;
    stream.restart(int'(RESET_START[6:0]), int'(RESET_START[13:8]));
    quiet = 1;
    run_points = 0;
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    planner_mode = PLANNER_RUNNING;
    underrun_exact = 0;
    reg_check(REG_CTRL, 32'h1, '1, "CTRL ");
    planner_stop();
    reg_check(REG_CTRL, 32'h0, '1, "CTRL ");

    // Sync missed: W1C, write of 0, irq latency
    reg_write(REG_INT_ENABLE, 32'h2);
    fork
      pulse_sync();
      begin
        @(posedge apb_irq);
        delay = $realtime - last_sync_time;
      end
    join
    core_cycles(4);
    if (delay > 4 * core_period + 3 * APB_PERIOD)
      fail($sformatf("apb_irq rose %0.1f ns after the event, limit 4 clk_core and 3 clk_apb cycles", delay));
    reg_check(REG_INT_STATUS, 32'h2, '1, "INT_STATUS ");
    reg_write(REG_INT_STATUS, 32'h0);
    reg_check(REG_INT_STATUS, 32'h2, '1, "INT_STATUS after writing 0 ");
    reg_write(REG_INT_STATUS, 32'h5);
    reg_check(REG_INT_STATUS, 32'h2, '1, "INT_STATUS after clearing other bits ");
    reg_write(REG_INT_STATUS, 32'h2);
    fork
      begin
        @(negedge apb_irq);
        delay = $realtime;
      end
      begin
        apb_cycles(10);
        delay = 0;
      end
    join_any
    disable fork;
    if (apb_irq !== 1'b0)
      fail("apb_irq stays high after the status bit is cleared");
    reg_check(REG_INT_STATUS, 32'h0, '1, "INT_STATUS after W1C ");

    // Swap done, then no candidate, each with its enable
    reg_write(REG_INT_ENABLE, 32'h0);
    load_frame(10);
    check_quiet("regs swap done");
    reg_write(REG_INT_ENABLE, 32'h1);
    apb_cycles(4);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with SWAP_DONE enabled");
    reg_write(REG_INT_ENABLE, 32'h6);
    apb_cycles(4);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with SWAP_DONE pending but not enabled");
    clear_interrupts();
    reg_write(REG_WEIGHTS, 0);
    reg_write(REG_LIMITS, 32'h0001_0708);
    planner_start(120, 60);
    run_points_until(stream.observed + 6);
    reg_write(REG_LIMITS, 32'h0001_0701);
    run_points_until(stream.observed + 30);
    planner_stop();
    check_quiet("regs no candidate");
    if (!regs.int_status[INT_NO_CANDIDATE])
      fail("regs: no fallback was planned");
    clear_interrupts();

    // An event in every cycle of a W1C write keeps the bit set
    reg_write(REG_INT_ENABLE, 32'h2);
    pulse_sync();
    apb_cycles(6);
    irq_seen_low = 0;
    fork
      begin
        @(posedge clk_core);
        path_sync <= #1 1'b1;
        core_cycles(200);
        path_sync <= #1 1'b0;
      end
      begin
        apb_cycles(2);
        irq_armed = 1;
        reg_write(REG_INT_STATUS, 32'h2);
        apb_cycles(6);
        irq_armed = 0;
      end
    join
    if (irq_seen_low)
      fail("apb_irq fell while SYNC_MISSED was cleared by a write in a cycle with a sync");
    check_quiet("regs set wins");

    // A status bit set as its enable is cleared never raises apb_irq
    early   = 0;
    between = 0;
    late    = 0;
    for (int offset = 0; offset < 64; offset++) begin
      clear_interrupts();
      reg_write(REG_INT_ENABLE, 32'h2);
      apb_cycles(6);
      irq_seen_high = 0;
      irq_armed = 1;
      @(posedge clk_core);
      fork
        begin
          core_cycles(offset);
          pulse_sync();
          #1;
          pulse_at[offset] = last_sync_cycle;
        end
        begin
          core_cycles(8);
          reg_write(REG_INT_ENABLE, 32'h0);
          setup_at[offset] = apb_setup_cycle;
          ready_at[offset] = apb_ready_cycle;
        end
      join
      apb_cycles(8);
      irq_armed = 0;
      rose[offset] = irq_seen_high;
      if (apb_irq !== 1'b0)
        fail($sformatf("offset %0d: apb_irq high with its enable cleared", offset));
      // The enable clears at least three core cycles after the setup phase
      if (rose[offset] && pulse_at[offset] > ready_at[offset])
        fail($sformatf("offset %0d: apb_irq rose for a status bit set after its enable was cleared", offset));
      if (!rose[offset] && pulse_at[offset] < setup_at[offset])
        fail($sformatf("offset %0d: apb_irq did not rise for a status bit set %0d core cycles before the setup phase",
                       offset, setup_at[offset] - pulse_at[offset]));
      if (pulse_at[offset] < setup_at[offset])
        early++;
      else if (pulse_at[offset] > ready_at[offset])
        late++;
      else
        between++;
    end
    $display("regs: enable cleared with the event %0d times before the setup phase, %0d during, %0d after",
             early, between, late);
    if (early == 0 || between == 0 || late == 0)
      fail("regs: the event never fell before, during or after the enable write");

    // An event after the cycle in which a W1C write takes effect stays set. Cycle n begins on
    // the second or third clk_core edge after the request rises, so an event cycle that begins
    // on the third edge or later is cycle n or a later one.
    before_ready = 0;
    after_ready  = 0;
    for (int offset = 3; offset <= 12; offset++)
      for (int phase = 0; phase < 5; phase++) begin
        realtime request_time;
        realtime event_time;
        realtime ready_time;
        realtime after_edge;
        int      edges;

        // Request on the clk_apb edge two cycles on, placed in one fifth of the core period
        do begin
          @(posedge clk_apb);
          #0.01;
          after_edge = $realtime - 0.01 + 2 * APB_PERIOD - core_edge_time;
          while (after_edge >= core_period)
            after_edge -= core_period;
        end while (after_edge < phase * core_period / 5.0 || after_edge >= (phase + 1) * core_period / 5.0);

        fork
          apb_access(1, REG_INT_STATUS, 32'h2, data, slverr, aborted);
          begin
            @(apb_setup_event);
            request_time = $realtime;
            edges = 0;
            while (edges < offset - 1) begin
              @(posedge clk_core);
              if ($realtime > request_time)
                edges++;
            end
            path_sync <= #1 1'b1;
            @(posedge clk_core);
            event_time = $realtime;
            path_sync <= #1 1'b0;
          end
          begin
            @(posedge apb_ready);
            ready_time = $realtime;
          end
        join
        if (event_time < ready_time)
          before_ready++;
        else
          after_ready++;
        core_cycles(4);
        apb_access(0, REG_INT_STATUS, 0, data, slverr, aborted);
        if (slverr !== 1'b0 || data !== regs.int_status || data[INT_SYNC_MISSED] !== 1'b1)
          fail($sformatf("INT_STATUS 0x%08h slverr %b after a W1C write with the sync-missed event on clk_core edge %0d after the request, request %0.2f ns after a clk_core edge, expected 0x%08h",
                         data, slverr, offset, after_edge, regs.int_status));
      end
    $display("regs: sync missed after the W1C write took effect, %0d times before apb_ready rose, %0d after",
             before_ready, after_ready);
    if (before_ready == 0)
      fail("regs: no sync-missed event fell before apb_ready rose");

    clear_interrupts();
    check_quiet("regs");
  endtask

  // ==================================================================
  // Reset tasks
  // ==================================================================

  // Reset at a core-cycle offset and a fraction after the setup of the next transfer
  task automatic core_reset_during(bit write, int offset, real fraction, logic [31:0] old_value);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    logic [31:0] value;
    value = 32'h0000_1A2B ^ {18'h0, 6'(offset), 8'h0};
    fork
      apb_access(write, REG_START, value, data, slverr, aborted);
      begin
        @(apb_setup_event);
        core_cycles(offset);
        #(fraction);
        rst_core_n = 1'b0;
        #100;
        rst_core_n = 1'b1;
      end
    join
    if (!write) begin
      if (!(slverr === 1'b1 && data === 32'h0) && !(slverr === 1'b0 && data === old_value))
        fail($sformatf("read during a core reset at offset %0d: slverr %b data 0x%08h, expected 0 with an error or 0x%08h",
                       offset, slverr, data, old_value));
    end
    else if (slverr === 1'b0 && offset > 40)
      fail($sformatf("write at offset %0d ended without error during the core reset", offset));
    apb_cycles(4);
    reg_check(REG_START, RESET_START, '1, $sformatf("START after a core reset at offset %0d ", offset));
  endtask

  task automatic busy_state();
    load_frame(20);
    reg_write(REG_LOOKAHEAD, $urandom_range(15));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    planner_start($urandom_range(127), $urandom_range(63));
    traffic_on = 1;
    fork
      record_traffic(20, 12, 0);
      sync_traffic(900);
    join_none
    core_cycles(400 + $urandom_range(800));
  endtask

  task automatic after_reset_operation(string where);
    wait_init();
    check_reset_values(where);
    reg_write(REG_DWELL, 32'h0001_2002);
    reg_write(REG_WEIGHTS, 0);
    ready_mode = READY_HIGH;
    planner_start($urandom_range(127), $urandom_range(63));
    gap_check = 1;
    run_points_until(stream.observed + 200);
    load_frame(20);
    run_points_until(stream.observed + 200);
    planner_stop();
    check_quiet(where);
  endtask

  // ==================================================================
  // Test: core reset alone
  // ==================================================================

  task automatic test_reset_core();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          passes;
    passes = 2;
    void'($value$plusargs("passes=%d", passes));

    // Mid-traffic reset, then a read in the first cycle after it
    busy_state();
    #($urandom_range(7000) / 1000.0);
    rst_core_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    apb_access(0, REG_START, 0, data, slverr, aborted);
    if (!(slverr === 1'b1 && data === 32'h0) && !(slverr === 1'b0 && data === RESET_START))
      fail($sformatf("first read after the core reset: slverr %b data 0x%08h", slverr, data));
    traffic_on = 0;
    reg_check(REG_STATUS, 32'h10, 32'h10, "STATUS.INIT_BUSY during the clear ");
    pulse_sync();
    core_cycles(4);
    if (frames.state != FRAME_INIT || !regs.int_status[INT_SYNC_MISSED])
      fail("reset_core: the sync was not placed in the clear after reset");
    after_reset_operation("reset_core traffic");

    // A write in the first cycle after the reset
    #1.7;
    rst_core_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    apb_access(1, REG_START, 32'h0000_0505, data, slverr, aborted);
    reg_check(REG_START, slverr ? RESET_START : 32'h0000_0505, '1, "START after the first write ");
    reg_write(REG_START, RESET_START);
    wait_init();

    // Reset at every offset of a read and a write
    for (int pass = 0; pass < passes; pass++)
      for (int offset = 0; offset < 32; offset++) begin
        reg_write(REG_START, 32'h0000_3355);
        core_reset_during(0, offset, (pass == 0) ? 1.3 : 4.9, 32'h0000_3355);
        core_reset_during(1, offset, (pass == 0) ? 2.2 : 6.1, RESET_START);
      end
    wait_init();
    after_reset_operation("reset_core");
  endtask

  // ==================================================================
  // Test: APB reset alone
  // ==================================================================

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] current;
    bit          slverr;
    bit          aborted;

    load_frame(30);
    ready_mode = READY_HIGH;
    planner_start(20, 50);
    gap_check = 1;
    traffic_on = 1;
    fork
      record_traffic(30, 16, 1);
    join_none

    // Keep an interrupt pending so that apb_irq is high outside the reset
    reg_write(REG_INT_ENABLE, 32'h2);
    send(sched_records::box_near(60, 30, 4, 9));
    pulse_sync();
    apb_cycles(8);
    current = regs.start;

    // APB reset with the bus idle, then a read in the first cycle after it
    @(posedge clk_apb);
    #3.1;
    rst_apb_n = 1'b0;
    #60;
    rst_apb_n = 1'b1;
    $display("reset_apb: APB reset from %0.1f ns to %0.1f ns with the bus idle", $realtime - 60, $realtime);
    apb_access(0, REG_START, 0, data, slverr, aborted, 24);
    if (aborted || slverr !== 1'b0 || data !== current)
      fail($sformatf("first read after an idle APB reset: 0x%08h slverr %b%s, expected 0x%08h", data, slverr,
                     aborted ? " (abandoned)" : "", current));

    for (int offset = 0; offset < 12; offset++)
      for (int write = 0; write < 2; write++) begin
        string operation;
        operation = write ? "write" : "read";
        value = {18'h0, 6'(offset + 1), 1'b0, 7'(write * 64 + offset)};
        fork
          apb_access(write, REG_START, value, data, slverr, aborted);
          begin
            @(apb_setup_event);
            apb_cycles(offset);
            #((offset % 3) * 4.1 + 1.5);
            rst_apb_n = 1'b0;
            apb_sel    = 1'b0;
            apb_enable = 1'b0;
            #60;
            rst_apb_n = 1'b1;
          end
        join
        if (!aborted && !write && (slverr !== 1'b0 || data !== current))
          fail($sformatf("read before the APB reset at offset %0d: 0x%08h slverr %b", offset, data, slverr));

        // First transfer at once, while apb_irq recovers
        fork
          begin
            for (int edges = 1; edges <= 10; edges++) begin
              @(posedge clk_apb);
              #1;
              if (apb_irq === 1'b1) begin
                if (edges > 6)
                  fail($sformatf("apb_irq followed the interrupt state %0d clk_apb edges after the APB reset at offset %0d, limit 6",
                                 edges, offset));
                break;
              end
              if (edges == 10)
                fail($sformatf("apb_irq still low 10 clk_apb edges after the APB reset at offset %0d", offset));
            end
          end
          begin
            apb_access(0, REG_START, 0, data, slverr, aborted, 24);
            if (aborted || slverr !== 1'b0 || !(data === current || (write && data === value)))
              fail($sformatf("first %s after the APB reset at offset %0d of a %s: 0x%08h slverr %b, expected 0x%08h%s",
                             aborted ? "read (abandoned)" : "read", offset, operation, data, slverr,
                             current, write ? " or the value written" : ""));
            else
              current = data;
          end
        join
        apb_access(0, REG_START, 0, data, slverr, aborted);
        if (!aborted && slverr === 1'b0 && (data === current || (write && data === value)))
          current = data;
        else
          fail($sformatf("second read after the APB reset at offset %0d: 0x%08h slverr %b", offset, data, slverr));
        regs.start = current;
      end

    traffic_on = 0;
    planner_stop();
    wait_records_done();
    wait_swap_idle();
    check_quiet("reset_apb");
    reg_check(REG_INT_ENABLE, 32'h2, '1, "INT_ENABLE after the APB resets ");
  endtask

  // ==================================================================
  // Test: both resets together
  // ==================================================================

  task automatic test_reset_both();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    realtime     asserted;
    realtime     released;
    for (int trial = 0; trial < 3; trial++) begin
      busy_state();
      apb_setup_time = 0;
      fork
        apb_access(1, REG_LOOKAHEAD, 32'h9, data, slverr, aborted);
        begin
          apb_cycles($urandom_range(4));
          #($urandom_range(20000) / 1000.0);
          asserted   = $realtime;
          rst_core_n = 1'b0;
          rst_apb_n  = 1'b0;
          apb_sel    = 1'b0;
          apb_enable = 1'b0;
          $display("reset_both %0d: both resets from %0.1f ns, rst_apb_n released 60 ns and rst_core_n 100 ns later",
                   trial, $realtime);
          #60;
          rst_apb_n  = 1'b1;
          #40;
          rst_core_n = 1'b1;
          released   = $realtime;
        end
      join
      traffic_on = 0;

      // A write that starts inside the core reset ends with an error and no effect
      $display("reset_both %0d: write of LOOKAHEAD with its setup phase at %0.1f ns %s", trial, apb_setup_time,
               aborted ? "abandoned" : $sformatf("ended with slverr %b", slverr));
      if (!aborted && apb_setup_time >= asserted && apb_setup_time < released && slverr !== 1'b1)
        fail($sformatf("write of LOOKAHEAD with its setup phase at %0.1f ns, inside the core reset from %0.1f to %0.1f ns, ended without error",
                       apb_setup_time, asserted, released));
      apb_access(0, REG_LOOKAHEAD, 0, data, slverr, aborted);
      if (!(slverr === 1'b1 && data === 32'h0) && !(slverr === 1'b0 && data === RESET_LOOKAHEAD))
        fail($sformatf("first read after both resets: slverr %b data 0x%08h", slverr, data));
      record_queue.delete();
      after_reset_operation($sformatf("reset_both %0d", trial));
    end
  endtask

  // ==================================================================
  // Test: both resets at every step of a write
  // ==================================================================

  task automatic test_reset_sweep();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    realtime     asserted;
    realtime     released;

    // Both resets at every 5 ns step around a write, the bus otherwise idle
    for (int step = 0; step < 40; step++) begin
      bit in_core_reset;
      apb_setup_time = 0;
      @(posedge clk_apb);
      #1;
      fork
        apb_access(1, REG_LOOKAHEAD, 32'hB, data, slverr, aborted);
        begin
          #(step * 5.0 + 0.7);
          asserted   = $realtime;
          rst_core_n = 1'b0;
          rst_apb_n  = 1'b0;
          apb_sel    = 1'b0;
          apb_enable = 1'b0;
          #60;
          rst_apb_n  = 1'b1;
          #40;
          rst_core_n = 1'b1;
          released   = $realtime;
        end
      join
      in_core_reset = !aborted && apb_setup_time >= asserted && apb_setup_time < released;
      if (in_core_reset && slverr !== 1'b1)
        fail($sformatf("write of LOOKAHEAD with its setup phase at %0.1f ns, inside the core reset from %0.1f to %0.1f ns, ended without error",
                       apb_setup_time, asserted, released));
      apb_access(0, REG_LOOKAHEAD, 0, data, slverr, aborted);
      if (!(slverr === 1'b1 && data === 32'h0) && !(slverr === 1'b0 && data === RESET_LOOKAHEAD))
        fail($sformatf("first read after both resets at step %0d: slverr %b data 0x%08h", step, slverr, data));
      wait_init();
      reg_check(REG_LOOKAHEAD, RESET_LOOKAHEAD, '1, $sformatf("LOOKAHEAD after both resets at step %0d ", step));
    end
    check_reset_values("reset_sweep");
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    trk_valid  = 1'b0;
    trk_data   = '0;
    path_ready = 1'b0;
    path_sync  = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    cycle      = 0;
    checking   = 0;
    in_reset   = 0;
    ready_mode = READY_LOW;
    record_gap  = 0;
    record_idle = 0;
    traffic_on  = 0;
    irq_armed   = 0;
    irq_seen_high = 0;
    irq_seen_low  = 0;
    accepted    = 0;
    core_resets = 0;
    run_points  = 0;
    quiet       = 0;
    gap_check   = 0;
    limit_check = 0;
    underrun_counting  = 0;
    swap_late_reported = 0;
    last_sync_cycle    = 0;
    foreach (edge_full[side, acc])
      edge_full[side][acc] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    trace = $test$plusargs("trace");

    // Planner model
    stream = new($test$plusargs("revision_a1"));
    frames = new();
    model_self_test(seed);

    // Register model
    regs = new($test$plusargs("revision_a1"));

    power_up();
    wait_init();
    run_test(test_name);
    if ($value$plusargs("then=%s", next_test)) begin
      test_name = {test_name, "+", next_test};
      run_test(next_test);
    end
    traffic_on = 0;
    finish_bench();
  end

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "mixed":       test_mixed();
      "window":      test_window();
      "edges":       test_edges();
      "sync":        test_sync();
      "queue":       test_queue();
      "regs":        test_regs();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "reset_sweep": test_reset_sweep();
      "test_mode":   test_test_mode();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_bench();
    core_cycles(20);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  // Watchdog and early stop
  initial begin
    longint limit_ns;
    limit_ns = 6_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: %0d ns reached in %s", limit_ns, test_name));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge clk_core)
    if (error_count >= 30) begin
      $display("BENCH FAIL %0d errors in %s, stopping", error_count, test_name);
      $finish;
    end

endmodule
