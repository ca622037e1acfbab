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
  output logic       plan_b,
  output logic       clear_a,
  output logic       clear_b,
  output logic       clear_age,
  output logic [7:0] clear_addr,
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
  logic [7:0] count;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT;
    end else begin
      case (state)
        INIT: begin
          if (clear_last) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (swap_start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (swap_now) begin
            state <= CLEAR;
          end
        end
        default: begin
          if (clear_last) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // Count wraps to 0 as each clear ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if ((state == INIT) | (state == CLEAR)) begin
      count <= count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_b <= 1'b0;
    end else if (swap_now) begin
      plan_b <= ~plan_b;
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
  assign clear_age  = state == INIT;
  assign clear_a    = (state == INIT) | ((state == CLEAR) & plan_b);
  assign clear_b    = (state == INIT) | ((state == CLEAR) & ~plan_b);
  assign clear_addr = count;

  assign st_plan_copy      = plan_b;
  assign st_frame_complete = frame_complete;
  assign st_swap_busy      = (state == DRAIN) | (state == CLEAR);
  assign st_init_busy      = state == INIT;

endmodule
