// ====================================================================
// sched_age.sv : age grid, window tiles, clear and aging
// ====================================================================

module sched_age #(
  parameter int COLUMNS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,
  input  logic [4:0]                  phase,
  input  logic                        aging_step,
  input  logic                        last_step,
  input  logic                        tile_men,
  input  logic [7:0]                  tile_addr,
  input  logic [6:0]                  origin_az,
  input  logic [5:0]                  origin_el,
  input  logic [3:0]                  age_weight,
  input  logic                        point_valid,
  input  logic [5:0]                  point_column,
  input  logic [4:0]                  point_row,
  input  logic                        clear_all,
  input  logic [7:0]                  clear_addr,
  output logic [32*COLUMNS-1:0]       age_terms,
  input  logic [51:0]                 row_keys,
  input  logic [15:0]                 row_words,
  input  logic [29:0]                 row_origin,
  input  logic [3:0]                  fallback_word0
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
  logic [7:0]  tile_address;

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
      addr = tile_address;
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
  // Weighted ages of the window tiles
  // ------------------------------------------------------------------

  // A table of AGE_WEIGHT * k for every age k is loaded at the start of a
  // decision, and each tile word is weighted entry by entry as it leaves
  // the capture flop, so no multiply is left in the cycle of the last tile.
  logic        table_clk;
  logic [7:0]  weight_table [1:15];
  logic [63:0] weighted;
  logic        tile0_clk;
  logic        tile1_clk;
  logic        tile2_clk;
  logic [63:0] tile0;
  logic [63:0] tile1;
  logic [63:0] tile2;

  sched_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int age = 1; age < 16; age++) begin
      weight_table[age] <= {4'd0, age_weight} * 8'(age);
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      if (q[4*entry +: 4] == 4'd0) begin
        weighted[8*entry +: 8] = 8'd0;
      end else begin
        weighted[8*entry +: 8] = weight_table[q[4*entry +: 4]];
      end
    end
  end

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
    tile0 <= weighted;
  end

  always_ff @(posedge tile1_clk) begin
    tile1 <= weighted;
  end

  always_ff @(posedge tile2_clk) begin
    tile2 <= weighted;
  end

  // ------------------------------------------------------------------
  // Entry selection and forwarding, prepared per decision
  // ------------------------------------------------------------------

  logic [3*COLUMNS-1:0] entry_next;
  logic [COLUMNS-1:0]   forward_column_next;
  logic [3:0]           lower_next;
  logic [3:0]           forward_row_next;
  logic [3*COLUMNS-1:0] entry       [4];
  logic [COLUMNS-1:0]   lower       [4];
  logic [COLUMNS-1:0]   forward_column;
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

  // Entry and tile selects are held once for every slice and candidate,
  // to avoid one flop driving a whole row of selects in the last tile's
  // cycle.
  always_ff @(posedge prepare_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      entry[slice] <= entry_next;
      lower[slice] <= {COLUMNS{lower_next[slice]}};
    end
    forward_column <= forward_column_next;
    forward_row    <= forward_row_next;
  end

  // ------------------------------------------------------------------
  // Age terms by slice
  // ------------------------------------------------------------------

  // The last tile is weighted straight from the capture flop in the cycle
  // after its edge, because the scores are registered at the next edge.
  // A window row takes entries 0 to 3 of its row half from the left tile
  // and 4 to 7 from the right tile.
  always_comb begin
    logic [2:0] place;
    logic [2:0] offset;
    for (int slice = 0; slice < 4; slice++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        place  = entry[slice][3*column +: 3];
        offset = {1'(slice / 2), place[1:0]};
        if (forward_column[column] & forward_row[slice]) begin
          age_terms[8*(COLUMNS*slice + column) +: 8] = 8'd0;
        end else if (place[2]) begin
          age_terms[8*(COLUMNS*slice + column) +: 8] = lower[slice][column] ? weighted[8*offset +: 8] : tile1[8*offset +: 8];
        end else begin
          age_terms[8*(COLUMNS*slice + column) +: 8] = lower[slice][column] ? tile2[8*offset +: 8] : tile0[8*offset +: 8];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Own copy of the four row bests
  // ------------------------------------------------------------------

  logic        copy_clk;
  logic [1:0]  source       [4];
  logic [12:0] copy_key     [4];
  logic [7:0]  copy_address [5];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      source[row] = origin_el[1:0] + 2'(row);
    end
  end

  sched_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (aging_step),
    .test_enable (scan_mode),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int row = 0; row < 4; row++) begin
      copy_key[row]     <= row_keys[13*source[row] +: 13];
      copy_address[row] <= {row_origin[6*row + 2 +: 4], row_words[4*source[row] +: 4]};
    end
    copy_address[4] <= {row_origin[26 +: 4], fallback_word0};
  end

  // ------------------------------------------------------------------
  // Choice of four and next tile word
  // ------------------------------------------------------------------

  logic [3:0] row_wins;
  logic       any_legal;
  logic [4:0] row_hot;
  logic [7:0] next_address;

  sched_select #(
    .ENTRIES (4)
  ) u_choice (
    .keys   ({copy_key[3], copy_key[2], copy_key[1], copy_key[0]}),
    .winner (row_wins)
  );

  assign any_legal = copy_key[0][12] | copy_key[1][12] | copy_key[2][12] | copy_key[3][12];
  assign row_hot   = {~any_legal, row_wins & {4{any_legal}}};

  always_comb begin
    next_address = 8'd0;
    for (int row = 0; row < 5; row++) begin
      next_address = next_address | ({8{row_hot[row]}} & copy_address[row]);
    end
  end

  assign tile_address = last_step ? next_address : tile_addr;

endmodule
