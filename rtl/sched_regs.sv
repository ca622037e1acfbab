// ====================================================================
// sched_regs.sv : register file, counters and interrupt
// ====================================================================

module sched_regs #(
  parameter int CANDIDATES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        irq,
  output logic        enable,
  output logic [6:0]  start_az,
  output logic [5:0]  start_el,
  output logic [3:0]  max_az_step,
  output logic [2:0]  max_el_step,
  output logic [2:0]  acc_az,
  output logic [3:0]  age_weight,
  output logic [3:0]  step_weight,
  output logic [7:0]  dwell_low,
  output logic [7:0]  dwell_high,
  output logic [7:0]  threshold,
  output logic [7:0]  power_low,
  output logic [7:0]  power_high,
  output logic [3:0]  lookahead,
  input  logic        evt_swap_done,
  input  logic        evt_sync_missed,
  input  logic        evt_no_candidate,
  input  logic        evt_point,
  input  logic        evt_record,
  input  logic        evt_underrun,
  input  logic        path_sync,
  input  logic        st_running,
  input  logic        st_plan_copy,
  input  logic        st_frame_complete,
  input  logic        st_swap_busy,
  input  logic        st_init_busy,
  input  logic        st_queue_full,
  input  logic        st_queue_empty,
  input  logic [6:0]  pos_az,
  input  logic [5:0]  pos_el,
  input  logic [4:0]  step_az,
  input  logic [3:0]  step_el
);

  // ==================================================================
  // Register offsets
  // ==================================================================

  localparam logic [3:0] ID         = 4'h0;
  localparam logic [3:0] CTRL       = 4'h1;
  localparam logic [3:0] STATUS     = 4'h2;
  localparam logic [3:0] INT_STATUS = 4'h3;
  localparam logic [3:0] INT_ENABLE = 4'h4;
  localparam logic [3:0] START      = 4'h5;
  localparam logic [3:0] LIMITS     = 4'h6;
  localparam logic [3:0] WEIGHTS    = 4'h7;
  localparam logic [3:0] DWELL      = 4'h8;
  localparam logic [3:0] POWER      = 4'h9;
  localparam logic [3:0] LOOKAHEAD  = 4'hA;
  localparam logic [3:0] SUBFRAMES  = 4'hB;
  localparam logic [3:0] POINTS     = 4'hC;
  localparam logic [3:0] UNDERRUNS  = 4'hD;
  localparam logic [3:0] RECORDS    = 4'hE;
  localparam logic [3:0] POSITION   = 4'hF;

  // ==================================================================
  // Request handshake
  // ==================================================================

  // A request that is already high when the reset releases belongs to a
  // transfer the bridge has ended with an error, so the core waits to
  // see the request low once before it serves one.
  logic       request_seen;
  logic       armed;
  logic       answered;
  logic       access;
  logic       address_error;
  logic [3:0] index;
  logic       write_strobe;

  sched_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (request_seen)
  );

  assign access        = armed & request_seen & ~answered & ~ack;
  assign index         = req_addr[5:2];
  assign address_error = (req_addr[11:6] != 6'd0) | (req_addr[1:0] != 2'd0);
  assign write_strobe  = access & req_write & ~address_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      answered <= 1'b0;
      ack      <= 1'b0;
    end
    else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      answered <= access;
      if (answered) begin
        ack <= 1'b1;
      end
      else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // ==================================================================
  // Control registers
  // ==================================================================

  logic [2:0] int_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      int_enable  <= 3'd0;
      start_az    <= 7'h40;
      start_el    <= 6'h20;
      max_az_step <= 4'd8;
      max_el_step <= 3'd4;
      acc_az      <= 3'd2;
      age_weight  <= 4'd4;
      step_weight <= 4'd2;
      dwell_low   <= 8'h04;
      dwell_high  <= 8'h10;
      threshold   <= 8'h80;
      power_low   <= 8'h20;
      power_high  <= 8'hC8;
      lookahead   <= 4'd4;
    end
    else if (write_strobe) begin
      case (index)
        CTRL: begin
          enable <= req_wdata[0];
        end
        INT_ENABLE: begin
          int_enable <= req_wdata[2:0];
        end
        START: begin
          start_az <= req_wdata[6:0];
          start_el <= req_wdata[13:8];
        end
        LIMITS: begin
          max_az_step <= req_wdata[3:0];
          max_el_step <= req_wdata[10:8];
          acc_az      <= req_wdata[18:16];
        end
        WEIGHTS: begin
          age_weight  <= req_wdata[3:0];
          step_weight <= req_wdata[11:8];
        end
        DWELL: begin
          dwell_low  <= req_wdata[7:0];
          dwell_high <= req_wdata[15:8];
          threshold  <= req_wdata[23:16];
        end
        POWER: begin
          power_low  <= req_wdata[7:0];
          power_high <= req_wdata[15:8];
        end
        LOOKAHEAD: begin
          lookahead <= req_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==================================================================
  // Interrupt status and line
  // ==================================================================

  // An event in the same cycle as a write of 1 leaves its bit set.
  logic [2:0] int_status;
  logic [2:0] int_clear;
  logic [2:0] int_event;

  assign int_clear = (write_strobe && (index == INT_STATUS)) ? req_wdata[2:0] : 3'd0;
  assign int_event = {evt_no_candidate, evt_sync_missed, evt_swap_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status <= 3'd0;
      irq        <= 1'b0;
    end
    else begin
      int_status <= (int_status & ~int_clear) | int_event;
      irq        <= |(int_status & int_enable);
    end
  end

  // ==================================================================
  // Counters
  // ==================================================================

  // Counter strobes are registered first, which keeps the record and point
  // handshakes and the sync input out of the counters' cycle. Each count shows one
  // cycle after its event. POINTS and RECORDS are held in halves, with a
  // flag set one count before the low half wraps, to avoid a carry through
  // all 32 bits in one cycle.
  logic [15:0] subframes;
  logic [15:0] underruns;
  logic        sync_strobe;
  logic        underrun_strobe;
  logic        point_strobe;
  logic        record_strobe;
  logic [15:0] points_low;
  logic [15:0] points_high;
  logic        points_low_full;
  logic [15:0] records_low;
  logic [15:0] records_high;
  logic        records_low_full;
  logic [31:0] points;
  logic [31:0] records;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_strobe      <= 1'b0;
      underrun_strobe  <= 1'b0;
      point_strobe     <= 1'b0;
      record_strobe    <= 1'b0;
      subframes        <= 16'd0;
      underruns        <= 16'd0;
      points_low       <= 16'd0;
      points_high      <= 16'd0;
      points_low_full  <= 1'b0;
      records_low      <= 16'd0;
      records_high     <= 16'd0;
      records_low_full <= 1'b0;
    end
    else begin
      sync_strobe     <= path_sync;
      underrun_strobe <= evt_underrun;
      point_strobe    <= evt_point;
      record_strobe <= evt_record;
      if (sync_strobe) begin
        subframes <= subframes + 16'd1;
      end
      if (underrun_strobe && (underruns != 16'hFFFF)) begin
        underruns <= underruns + 16'd1;
      end
      if (point_strobe) begin
        points_low      <= points_low + 16'd1;
        points_low_full <= points_low == 16'hFFFE;
        if (points_low_full) begin
          points_high <= points_high + 16'd1;
        end
      end
      if (record_strobe) begin
        records_low      <= records_low + 16'd1;
        records_low_full <= records_low == 16'hFFFE;
        if (records_low_full) begin
          records_high <= records_high + 16'd1;
        end
      end
    end
  end

  assign points  = {points_high, points_low};
  assign records = {records_high, records_low};

  // ==================================================================
  // Read data and response
  // ==================================================================

  logic [31:0] read_data;

  always_comb begin
    case (index)
      ID:         read_data = {24'h534301, 8'(CANDIDATES)};
      CTRL:       read_data = {31'd0, enable};
      STATUS:     read_data = {25'd0, st_queue_empty, st_queue_full, st_init_busy, st_swap_busy,
                               st_frame_complete, st_plan_copy, st_running};
      INT_STATUS: read_data = {29'd0, int_status};
      INT_ENABLE: read_data = {29'd0, int_enable};
      START:      read_data = {18'd0, start_el, 1'b0, start_az};
      LIMITS:     read_data = {13'd0, acc_az, 5'd0, max_el_step, 4'd0, max_az_step};
      WEIGHTS:    read_data = {20'd0, step_weight, 4'd0, age_weight};
      DWELL:      read_data = {8'd0, threshold, dwell_high, dwell_low};
      POWER:      read_data = {16'd0, power_high, power_low};
      LOOKAHEAD:  read_data = {28'd0, lookahead};
      SUBFRAMES:  read_data = {16'd0, subframes};
      POINTS:     read_data = points;
      UNDERRUNS:  read_data = {16'd0, underruns};
      RECORDS:    read_data = records;
      POSITION:   read_data = {4'd0, step_el, 3'd0, step_az, 2'd0, pos_el, 1'b0, pos_az};
      default:    read_data = 32'd0;
    endcase
  end

  // These flops carry no reset, so a read answered just before a core
  // reset still returns its value through the bridge.
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= address_error ? 32'd0 : read_data;
      ack_err   <= address_error;
    end
  end

endmodule
