// ====================================================================
// sched_age.sv : age grid, window tiles, clear and aging
// ====================================================================

module sched_age #(
  parameter int COLUMNS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,
  input  logic [4:1]                  phase,
  input  logic                        aging_step,
  input  logic                        tile_men,
  input  logic [7:0]                  tile_addr,
  input  logic [6:0]                  origin_az,
  input  logic [5:0]                  origin_el,
  input  logic                        point_valid,
  input  logic [5:0]                  point_column,
  input  logic [4:0]                  point_row,
  input  logic                        clear_all,
  input  logic [7:0]                  clear_addr,
  output logic [16*COLUMNS-1:0]       ages
);

  // ------------------------------------------------------------------
  // Pending clear of the last point taken
  // ------------------------------------------------------------------

  logic       clear_pending;
  logic [5:0] clear_az;
  logic [4:0] clear_el;
  logic       clear_write;
  logic [2:0] clear_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (point_valid) begin
      clear_pending <= 1'b1;
    end else if (phase[3]) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      clear_az <= point_column;
      clear_el <= point_row;
    end
  end

  assign clear_write = phase[3] & clear_pending;
  assign clear_entry = {clear_el[0], clear_az[1:0]};

  // ------------------------------------------------------------------
  // Aging sweep
  // ------------------------------------------------------------------

  logic       aging_read;
  logic       aging_write;
  logic [7:0] aging_addr;

  assign aging_read  = phase[4];
  assign aging_write = aging_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging_addr <= 8'd0;
    end else if (aging_write) begin
      aging_addr <= aging_addr + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Macro port
  // ------------------------------------------------------------------

  logic        men;
  logic        wen;
  logic [7:0]  addr;
  logic [31:0] din;
  logic [31:0] bm;
  logic        capture;
  logic [31:0] q;
  logic [31:0] aged;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      aged[4*entry +: 4] = (q[4*entry +: 4] == 4'hF) ? 4'hF : q[4*entry +: 4] + 4'd1;
    end
  end

  assign men = clear_all | tile_men | clear_write | aging_read | aging_write;
  assign wen = clear_all | clear_write | aging_write;

  always_comb begin
    if (clear_all) begin
      addr = clear_addr;
    end else if (tile_men) begin
      addr = tile_addr;
    end else if (clear_write) begin
      addr = {clear_el[4:1], clear_az[5:2]};
    end else begin
      addr = aging_addr;
    end
  end

  // Clears write zeros, the point clear through its own entry only
  assign din = aging_write ? aged : 32'd0;
  assign bm  = clear_write ? (32'hF << {clear_entry, 2'b00}) : 32'hFFFF_FFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= men & ~wen;
    end
  end

  sched_sram_256x32 u_macro (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (men),
    .wen       (wen),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .capture   (capture),
    .q         (q)
  );

  // ------------------------------------------------------------------
  // Window tiles
  // ------------------------------------------------------------------

  logic        tile0_clk;
  logic        tile1_clk;
  logic        tile2_clk;
  logic [31:0] tile0;
  logic [31:0] tile1;
  logic [31:0] tile2;

  sched_clock_gate u_tile0_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_mode),
    .gclk        (tile0_clk)
  );

  sched_clock_gate u_tile1_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_mode),
    .gclk        (tile1_clk)
  );

  sched_clock_gate u_tile2_gate (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (scan_mode),
    .gclk        (tile2_clk)
  );

  always_ff @(posedge tile0_clk) begin
    tile0 <= q;
  end

  always_ff @(posedge tile1_clk) begin
    tile1 <= q;
  end

  always_ff @(posedge tile2_clk) begin
    tile2 <= q;
  end

  // ------------------------------------------------------------------
  // Entry selection and forwarding, prepared per decision
  // ------------------------------------------------------------------

  logic [3*COLUMNS-1:0] entry_next;
  logic [COLUMNS-1:0]   forward_column_next;
  logic [3:0]           lower_next;
  logic [3:0]           forward_row_next;
  logic [3*COLUMNS-1:0] entry;
  logic [COLUMNS-1:0]   forward_column;
  logic [3:0]           lower;
  logic [3:0]           forward_row;
  logic                 prepare_clk;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      entry_next[3*column +: 3]   = 3'((4'(origin_az[2:0]) + 4'(column)) >> 1);
      forward_column_next[column] = clear_pending & (((origin_az + 7'(column)) >> 1) == 7'(clear_az));
    end
    for (int slice = 0; slice < 4; slice++) begin
      lower_next[slice]       = 2'(slice) < origin_el[1:0];
      forward_row_next[slice] = {origin_el[5:2] + 4'(lower_next[slice]), slice[1]} == clear_el;
    end
  end

  sched_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_mode),
    .gclk        (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    entry          <= entry_next;
    forward_column <= forward_column_next;
    lower          <= lower_next;
    forward_row    <= forward_row_next;
  end

  // ------------------------------------------------------------------
  // Age vectors by slice
  // ------------------------------------------------------------------

  // The last tile is used straight from the capture flop in the cycle
  // after its edge, because the scores are registered at the next edge.
  always_comb begin
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] row_entries;
    for (int slice = 0; slice < 4; slice++) begin
      left        = lower[slice] ? tile2 : tile0;
      right       = lower[slice] ? q : tile1;
      row_entries = {right[16*(slice/2) +: 16], left[16*(slice/2) +: 16]};
      for (int column = 0; column < COLUMNS; column++) begin
        if (forward_column[column] & forward_row[slice]) begin
          ages[4*(COLUMNS*slice + column) +: 4] = 4'd0;
        end else begin
          ages[4*(COLUMNS*slice + column) +: 4] = row_entries[4*entry[3*column +: 3] +: 4];
        end
      end
    end
  end

endmodule
