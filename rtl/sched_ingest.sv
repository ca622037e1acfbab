// ====================================================================
// sched_ingest.sv : record skid buffer, projection and commands
// ====================================================================

module sched_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [63:0] trk_data,
  input  logic        accept_en,
  input  logic [3:0]  lookahead,
  output logic        record_accepted,
  output logic        frame_end,
  output logic        idle,
  output logic        cmd_valid,
  output logic [3:0]  cmd_group,
  output logic [3:0]  cmd_word,
  output logic [31:0] cmd_mask,
  output logic [7:0]  cmd_prio
);

  // ==================================================================
  // Record acceptance
  // ==================================================================

  logic room;
  logic accepted;
  logic is_box;

  assign trk_ready       = accept_en & room;
  assign accepted        = trk_valid & trk_ready;
  assign record_accepted = accepted;
  assign frame_end       = accepted & (trk_data[63:62] == 2'd1);
  assign is_box          = trk_data[63:62] == 2'd0;

  // ==================================================================
  // Skid buffer
  // ==================================================================

  // Only box records are stored, and the track number is dropped. The
  // look-ahead is stored with each box, so a record is projected with
  // the value that held when it was accepted.
  localparam int ENTRY_BITS = 46;

  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic                  tail_valid;
  logic                  head_valid_next;
  logic                  tail_valid_next;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] tail;

  assign incoming = {trk_data[61:20], lookahead};
  assign push     = accepted & is_box;

  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end
    else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      room       <= 1'b1;
    end
    else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      room       <= ~(head_valid_next & tail_valid_next);
    end
  end

  // A free entry loads the record port whether or not a record arrives,
  // because its valid bit decides. The port's valid then drives only the
  // valid bits, not the 92 data enables. A full tail never meets a push,
  // since room is low while both entries are held.
  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head <= tail;
    end
    else if (pop || !head_valid) begin
      head <= incoming;
    end
    if (!tail_valid) begin
      tail <= incoming;
    end
  end

  // ==================================================================
  // Motion projection
  // ==================================================================

  logic        [6:0]  head_az;
  logic        [5:0]  head_el;
  logic        [3:0]  head_width;
  logic        [3:0]  head_height;
  logic signed [6:0]  head_vel_az;
  logic signed [5:0]  head_vel_el;
  logic        [7:0]  head_prio;
  logic        [3:0]  head_lookahead;

  assign head_az        = head[45:39];
  assign head_el        = head[38:33];
  assign head_width     = head[32:29];
  assign head_height    = head[28:25];
  assign head_vel_az    = head[24:18];
  assign head_vel_el    = head[17:12];
  assign head_prio      = head[11:4];
  assign head_lookahead = head[3:0];

  // velocity times L, one partial product per bit of L
  logic signed [10:0] vel_az_wide;
  logic signed [9:0]  vel_el_wide;
  logic signed [10:0] az_product;
  logic signed [9:0]  el_product;
  logic signed [8:0]  az_offset;
  logic signed [7:0]  el_offset;

  assign vel_az_wide = 11'(head_vel_az);
  assign vel_el_wide = 10'(head_vel_el);

  assign az_product = (head_lookahead[0] ? vel_az_wide         : 11'sd0)
                    + (head_lookahead[1] ? (vel_az_wide <<< 1) : 11'sd0)
                    + (head_lookahead[2] ? (vel_az_wide <<< 2) : 11'sd0)
                    + (head_lookahead[3] ? (vel_az_wide <<< 3) : 11'sd0);
  assign el_product = (head_lookahead[0] ? vel_el_wide         : 10'sd0)
                    + (head_lookahead[1] ? (vel_el_wide <<< 1) : 10'sd0)
                    + (head_lookahead[2] ? (vel_el_wide <<< 2) : 10'sd0)
                    + (head_lookahead[3] ? (vel_el_wide <<< 3) : 10'sd0);

  assign az_offset = 9'(az_product >>> 2);
  assign el_offset = 8'(el_product >>> 2);

  // projected box, inclusive ends
  logic               project_valid;
  logic signed [9:0]  project_az_start;
  logic signed [9:0]  project_az_end;
  logic signed [8:0]  project_el_start;
  logic signed [8:0]  project_el_end;
  logic        [7:0]  project_prio;
  logic               sequencer_free;

  assign pop = head_valid & sequencer_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      project_valid <= 1'b0;
    end
    else begin
      project_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      project_az_start <= $signed({3'b000, head_az}) + 10'(az_offset);
      project_az_end   <= $signed({3'b000, head_az} + {6'b000000, head_width}) + 10'(az_offset);
      project_el_start <= $signed({3'b000, head_el}) + 9'(el_offset);
      project_el_end   <= $signed({3'b000, head_el} + {5'b00000, head_height}) + 9'(el_offset);
      project_prio     <= head_prio;
    end
  end

  // ==================================================================
  // Clip to the grid
  // ==================================================================

  logic       off_grid;
  logic [6:0] clip_az_low;
  logic [6:0] clip_az_high;
  logic [5:0] clip_el_low;
  logic [5:0] clip_el_high;

  assign off_grid = project_az_end[9]
                  | (project_az_start > 10'sd127)
                  | project_el_end[8]
                  | (project_el_start > 9'sd63);

  assign clip_az_low  = project_az_start[9]          ? 7'd0   : project_az_start[6:0];
  assign clip_az_high = (project_az_end > 10'sd127)  ? 7'd127 : project_az_end[6:0];
  assign clip_el_low  = project_el_start[8]          ? 6'd0   : project_el_start[5:0];
  assign clip_el_high = (project_el_end > 9'sd63)    ? 6'd63  : project_el_end[5:0];

  // ==================================================================
  // Command sequencer
  // ==================================================================

  logic       active;
  logic [1:0] spacing;
  logic [6:0] az_low;
  logic [6:0] az_high;
  logic [5:0] el_low;
  logic [5:0] el_high;
  logic [7:0] box_prio;
  logic [3:0] group;
  logic [3:0] word;
  logic       issue;
  logic       first_group;
  logic       last_group;
  logic       first_word;
  logic       last_word;
  logic       last_command;

  assign first_group  = group == el_low[5:2];
  assign last_group   = group == el_high[5:2];
  assign first_word   = word == az_low[6:3];
  assign last_word    = word == az_high[6:3];
  assign last_command = last_group & last_word;

  // Spacing holds each command to three cycles, the read, capture and
  // write of the slices, also across records.
  assign issue = active & (spacing == 2'd0);

  // The next record is projected while the last command of this one
  // waits out its spacing, so a record costs three cycles a command.
  assign sequencer_free = ~project_valid & (~active | (issue & last_command));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      spacing <= 2'd0;
    end
    else begin
      if (project_valid) begin
        active <= ~off_grid;
      end
      else if (issue && last_command) begin
        active <= 1'b0;
      end

      if (issue) begin
        spacing <= 2'd2;
      end
      else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (project_valid) begin
      az_low   <= clip_az_low;
      az_high  <= clip_az_high;
      el_low   <= clip_el_low;
      el_high  <= clip_el_high;
      box_prio <= project_prio;
      group    <= clip_el_low[5:2];
      word     <= clip_az_low[6:3];
    end
    else if (issue) begin
      if (last_word) begin
        group <= group + 4'd1;
        word  <= az_low[6:3];
      end
      else begin
        word <= word + 4'd1;
      end
    end
  end

  // ==================================================================
  // Command masks
  // ==================================================================

  logic [3:0]  row_inside;
  logic [7:0]  byte_inside;
  logic [31:0] mask;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_inside[row] = (!first_group || row >= int'(el_low[1:0]))
                      && (!last_group || row <= int'(el_high[1:0]));
    end
    for (int column = 0; column < 8; column++) begin
      byte_inside[column] = (!first_word || column >= int'(az_low[2:0]))
                          && (!last_word || column <= int'(az_high[2:0]));
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 8; column++) begin
        mask[8 * row + column] = row_inside[row] & byte_inside[column];
      end
    end
  end

  // ==================================================================
  // Command outputs
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end
    else begin
      cmd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_group <= group;
      cmd_word  <= word;
      cmd_mask  <= mask;
      cmd_prio  <= box_prio;
    end
  end

  // ==================================================================
  // Idle
  // ==================================================================

  // Idle rises on the edge that samples the last masked write, so a swap
  // never meets a command still inside the slices.
  logic busy;

  assign busy = accepted
              | head_valid
              | project_valid
              | active
              | cmd_valid
              | (spacing != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end
    else begin
      idle <= ~busy;
    end
  end

  // clipped boxes never give an empty mask
  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid |-> (cmd_mask != 32'd0));

endmodule
