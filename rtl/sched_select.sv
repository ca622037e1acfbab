// ====================================================================
// sched_select.sv : best of several ranked keys
// ====================================================================

module sched_select #(
  parameter int ENTRIES = 8
) (
  input  logic [13*ENTRIES-1:0] keys,
  output logic [ENTRIES-1:0]    winner
);

  // Each key is unsigned, legal bit on top and the score in offset binary
  // below, so an illegal entry never beats a legal one. Every pair is
  // compared at once and an entry wins when it beats all lower entries and
  // no higher entry beats it, so ties go to the lower entry.
  logic later_wins [ENTRIES][ENTRIES];

  always_comb begin
    for (int lower = 0; lower < ENTRIES; lower++) begin
      for (int upper = 0; upper < ENTRIES; upper++) begin
        if (upper > lower) begin
          later_wins[lower][upper] = keys[13*upper +: 13] > keys[13*lower +: 13];
        end else begin
          later_wins[lower][upper] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      winner[entry] = 1'b1;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other < entry) begin
          winner[entry] = winner[entry] & later_wins[other][entry];
        end else if (other > entry) begin
          winner[entry] = winner[entry] & ~later_wins[entry][other];
        end
      end
    end
  end

endmodule
