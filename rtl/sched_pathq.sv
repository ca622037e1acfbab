// ====================================================================
// sched_pathq.sv : point queue over its macro, output register
// ====================================================================

module sched_pathq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        decision_start,
  input  logic        point_valid,
  input  logic [31:0] point_data,
  output logic        room,
  output logic        path_valid,
  input  logic        path_ready,
  output logic [31:0] path_data,
  input  logic        enable,
  output logic        underrun,
  output logic        full,
  output logic        empty
);

  localparam int CAPACITY = 258;

  logic [1:0]  output_valid;
  logic [31:0] output_data [2];

  // ==================================================================
  // Occupancy and reservation
  // ==================================================================

  // Points stored anywhere plus the point of the decision in flight.
  logic [8:0] occupancy;
  logic [8:0] occupancy_next;
  logic       transfer;

  assign transfer = path_valid & path_ready;

  always_comb begin
    occupancy_next = occupancy;
    if (decision_start && !transfer) begin
      occupancy_next = occupancy + 9'd1;
    end
    else if (transfer && !decision_start) begin
      occupancy_next = occupancy - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 9'd0;
      room      <= 1'b1;
    end
    else begin
      occupancy <= occupancy_next;
      room      <= occupancy_next < 9'(CAPACITY);
    end
  end

  assign full = ~room;

  // ==================================================================
  // Memory port
  // ==================================================================

  // A point goes to memory unless it can go straight to the output
  // register. Writes win the port, and a read waits for a free cycle.
  logic [8:0]  stored;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        memory_empty;
  logic        bypass;
  logic        write;
  logic        read;
  logic        read_pending;
  logic        held_valid;
  logic [31:0] held_data;
  logic        output_space;
  logic        downstream_full;

  assign memory_empty = stored == 9'd0;

  assign output_space = ~output_valid[1] | transfer;

  assign bypass = point_valid
                & memory_empty
                & ~read_pending
                & ~held_valid
                & output_space;

  assign write = point_valid & ~bypass;

  // At most three points sit past the memory (read pending, held at
  // the macro, output register), which lets reads follow path_ready in
  // the same cycle and keeps the stream at one point a cycle.
  assign downstream_full = (3'(output_valid[0]) + 3'(output_valid[1]) + 3'(held_valid) + 3'(read_pending)) == 3'd3;

  assign read = ~memory_empty & ~write & (~downstream_full | transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored        <= 9'd0;
      write_address <= 8'd0;
      read_address  <= 8'd0;
      read_pending  <= 1'b0;
    end
    else begin
      if (write && !read) begin
        stored <= stored + 9'd1;
      end
      else if (read && !write) begin
        stored <= stored - 9'd1;
      end
      if (write) begin
        write_address <= write_address + 8'd1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      read_pending <= read;
    end
  end

  sched_sram_256x32 u_memory (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (write | read),
    .wen       (write),
    .addr      (write ? write_address : read_address),
    .din       (point_data),
    .bm        (32'hFFFF_FFFF),
    .capture   (read_pending),
    .q         (held_data)
  );

  // ==================================================================
  // Held read data
  // ==================================================================

  logic held_move;

  assign held_move = held_valid & output_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end
    else begin
      held_valid <= read_pending | (held_valid & ~held_move);
    end
  end

  // ==================================================================
  // Output register
  // ==================================================================

  logic        arrive;
  logic [31:0] arrive_data;

  assign arrive      = held_move | bypass;
  assign arrive_data = held_move ? held_data : point_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 2'b00;
    end
    else if (transfer) begin
      output_valid[0] <= output_valid[1] | arrive;
      output_valid[1] <= output_valid[1] & arrive;
    end
    else if (arrive) begin
      output_valid[0] <= 1'b1;
      output_valid[1] <= output_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && output_valid[1]) begin
      output_data[0] <= output_data[1];
    end
    else if (arrive && (transfer || !output_valid[0])) begin
      output_data[0] <= arrive_data;
    end
    if (arrive && output_valid[0] && (output_valid[1] || !transfer)) begin
      output_data[1] <= arrive_data;
    end
  end

  assign path_valid = output_valid[0];
  assign path_data  = output_data[0];

  // ==================================================================
  // Status
  // ==================================================================

  assign empty    = memory_empty & ~read_pending & ~held_valid & ~output_valid[0];
  assign underrun = enable & path_ready & ~path_valid;

  // a capture never lands on a held point
  assert property (@(posedge clk) disable iff (!rst_n) (read_pending & held_valid) |-> held_move);
  // the memory never takes a 257th point
  assert property (@(posedge clk) disable iff (!rst_n) write |-> (stored != 9'd256));

endmodule
