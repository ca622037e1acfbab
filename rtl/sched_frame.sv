// ====================================================================
// sched_frame.sv : copy roles, frame swap and clear sequencer
// ====================================================================

module sched_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       path_sync,
  input  logic       frame_end,
  input  logic       ingest_idle,
  input  logic       cmd_valid,
  input  logic       role_free,
  output logic       accept_en,
  output logic       init_done,
  output logic [3:0]  plan_b,
  output logic [3:0]  clear_a,
  output logic [3:0]  clear_b,
  output logic [31:0] clear_addr,
  output logic        clear_age,
  output logic [7:0]  age_clear_addr,
  output logic       evt_swap_done,
  output logic       evt_sync_missed,
  output logic       st_plan_copy,
  output logic       st_frame_complete,
  output logic       st_swap_busy,
  output logic       st_init_busy
);

  localparam logic [1:0] INIT  = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;

  logic [1:0] state;
  logic [1:0] state_next;
  logic [7:0] count;
  logic [7:0] count_next;
  logic       plan_role;
  logic       plan_next;
  logic       clear_next;
  logic       frame_complete;
  logic       command_1;
  logic       command_2;
  logic       drained;
  logic       swap_start;
  logic       swap_now;
  logic       clear_last;

  // A command writes its bank two cycles after it is issued
  assign drained    = ingest_idle & ~cmd_valid & ~command_1 & ~command_2;
  assign swap_start = path_sync & (state == RUN) & frame_complete;
  assign swap_now   = (state == DRAIN) & drained & role_free;
  assign clear_last = count == 8'hFF;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (clear_last) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (swap_start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (swap_now) begin
          state_next = CLEAR;
        end
      end
      default: begin
        if (clear_last) begin
          state_next = RUN;
        end
      end
    endcase
  end

  // Count wraps to 0 as each clear ends
  assign count_next  = ((state == INIT) | (state == CLEAR)) ? count + 8'd1 : count;
  assign plan_next   = swap_now ? ~plan_role : plan_role;
  assign clear_next  = (state_next == INIT) | (state_next == CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= INIT;
      count     <= 8'd0;
      plan_role <= 1'b0;
    end else begin
      state     <= state_next;
      count     <= count_next;
      plan_role <= plan_next;
    end
  end

  // Bank controls, one register set per slice
  // The copy and clear selects steer every bank input, so each slice
  // gets its own registers, loaded from the next state, to keep these
  // wide selects off the wires along the macro column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_b         <= 4'b0000;
      clear_a        <= 4'b1111;
      clear_b        <= 4'b1111;
      clear_addr     <= 32'd0;
      clear_age      <= 1'b1;
      age_clear_addr <= 8'd0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        plan_b[slice]             <= plan_next;
        clear_a[slice]            <= (state_next == INIT) | (clear_next & plan_next);
        clear_b[slice]            <= (state_next == INIT) | (clear_next & ~plan_next);
        clear_addr[8*slice +: 8]  <= count_next;
      end
      clear_age      <= state_next == INIT;
      age_clear_addr <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_complete <= 1'b0;
    end else if (swap_now) begin
      frame_complete <= 1'b0;
    end else if (frame_end) begin
      frame_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_1       <= 1'b0;
      command_2       <= 1'b0;
      evt_swap_done   <= 1'b0;
      evt_sync_missed <= 1'b0;
    end else begin
      command_1       <= cmd_valid;
      command_2       <= command_1;
      evt_swap_done   <= (state == CLEAR) & clear_last;
      evt_sync_missed <= path_sync & ~swap_start;
    end
  end

  // Outputs
  assign accept_en  = state == RUN;
  assign init_done  = state != INIT;

  assign st_plan_copy      = plan_role;
  assign st_frame_complete = frame_complete;
  assign st_swap_busy      = (state == DRAIN) | (state == CLEAR);
  assign st_init_busy      = state == INIT;

endmodule
