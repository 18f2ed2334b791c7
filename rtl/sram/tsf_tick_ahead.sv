// =============================================================================
// tsf_tick_ahead.sv : tick cycle of the next core cycle
// =============================================================================
// The tick schedule of the shell (tsf_tick_crossing) starts each tick at
// cycle 0 with tick_start and counts to CORE_CYCLES_PER_TICK - 1. Before its
// first tick it holds cycle 0 without tick_start. Its other moves are a
// realigned start, which shows cycle 0 with tick_start, and a core reset,
// which returns it to cycle 0 without tick_start.
//
// next_cycle is the cycle that the schedule shows in the next core cycle if
// that cycle is not a realigned start and the current cycle is not the first
// cycle of a core reset. A unit registers its cycle decodes from next_cycle
// and takes the decodes of cycle 0 when tick_start is high, which covers the
// realigned start; in the first cycle of a core reset the unit is held in
// reset itself.

module tsf_tick_ahead
  import tsf_pkg::*;
(
  input  logic       tick_start,
  input  logic [3:0] tick_cycle,
  output logic [3:0] next_cycle
);

  always_comb begin
    if (tick_start)
      next_cycle = 4'd1;
    else if (tick_cycle == 4'd0 || tick_cycle == 4'(CORE_CYCLES_PER_TICK - 1))
      next_cycle = 4'd0;
    else
      next_cycle = tick_cycle + 4'd1;
  end

endmodule
