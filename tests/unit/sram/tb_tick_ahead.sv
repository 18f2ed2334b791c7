// =============================================================================
// tb_tick_ahead.sv : tsf_tick_ahead against the tick schedule of the shell
// =============================================================================
// tsf_tick_crossing makes the tick schedule from a tx tick phase that runs on
// its own clock. The phase steps at random, the tx and core resets pulse at
// random and the two clocks drift, so the schedule shows regular ticks,
// realigned starts, the wait after a core reset and free-running ticks.
// Every core cycle except the first of a core reset must show the cycle that
// tsf_tick_ahead gave in the cycle before, or cycle 0 with tick_start.

`timescale 1ps / 1ps

module tb_tick_ahead
  import tsf_pkg::*;
;

  localparam longint CORE_CYCLES = 2_000_000;

  logic core_clock = 1'b0, tx_clock = 1'b0;
  int   tx_half = 4167;

  initial forever #5556 core_clock = ~core_clock;
  initial forever #(tx_half) tx_clock = ~tx_clock;

  logic        tx_reset = 1'b1, core_reset = 1'b1;
  logic [4:0]  tx_phase = '0;

  logic        tick_start;
  logic [3:0]  tick_cycle;
  logic [3:0]  next_cycle;

  tsf_tick_crossing crossing (
    .tx_clock            (tx_clock),
    .tx_reset            (tx_reset),
    .tx_tick_phase       (tx_phase),
    .tx_next_tick_number (16'd0),
    .tx_next_flag        (1'b0),
    .tx_accept           (1'b0),
    .tx_accept_tick      (16'd0),
    .tx_accept_event     (24'd0),
    .tx_command_valid    (1'b0),
    .tx_command          (8'd0),
    .tx_argument         (8'd0),
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .tick_start          (tick_start),
    .tick_cycle          (tick_cycle),
    .local_tick          (),
    .tick_flag           (),
    .accept              (),
    .accept_tick         (),
    .accept_event        (),
    .command_valid       (),
    .command             (),
    .argument            ()
  );

  tsf_tick_ahead dut (
    .tick_start (tick_start),
    .tick_cycle (tick_cycle),
    .next_cycle (next_cycle)
  );

  // tx side: the phase counts 0 to LINK_CYCLES_PER_TICK - 1, and now and then
  // jumps to a random phase; tx resets hold it at 0
  always @(posedge tx_clock) begin
    if ($urandom_range(0, 49_999) == 0) tx_reset <= 1'b1;
    else if (tx_reset && $urandom_range(0, 39) == 0) tx_reset <= 1'b0;

    if (tx_reset)
      tx_phase <= '0;
    else if ($urandom_range(0, 9_999) == 0)
      tx_phase <= 5'($urandom_range(0, LINK_CYCLES_PER_TICK - 1));
    else
      tx_phase <= tx_phase == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : tx_phase + 5'd1;

    // drift of the tx clock around 120 MHz, up to about 1,000 ppm either way
    if ($urandom_range(0, 999) == 0) tx_half <= 4163 + int'($urandom_range(0, 8));
  end

  longint cycles = 0, errors = 0, starts = 0, regular = 0, realigned = 0, waits = 0, reset_cycles = 0;
  logic   reset_before = 1'b1;
  logic   start_before = 1'b0;
  logic [3:0] cycle_before = '0, next_before = '0;

  always @(posedge core_clock) begin
    cycles++;

    if ($urandom_range(0, 29_999) == 0) core_reset <= 1'b1;
    else if (core_reset && $urandom_range(0, 19) == 0) core_reset <= 1'b0;

    if (!reset_before) begin
      if (tick_start ? tick_cycle != 4'd0 : tick_cycle != next_before) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: cycle %0d: shown %0d with start %0b, ahead gave %0d", cycles, tick_cycle, tick_start,
                   next_before);
      end
      if (tick_start) begin
        starts++;
        if (cycle_before == 4'(CORE_CYCLES_PER_TICK - 1)) regular++;
        else if (cycle_before == 4'd0 && !start_before) waits++;
        else realigned++;
      end
    end else begin
      reset_cycles++;
    end

    reset_before <= core_reset;
    start_before <= tick_start;
    cycle_before <= tick_cycle;
    next_before  <= next_cycle;

    if (cycles == CORE_CYCLES) begin
      $display("tb_tick_ahead: %0d core cycles, %0d in reset, %0d tick starts: %0d after a tick end, %0d realigned, %0d after a wait",
               cycles, reset_cycles, starts, regular, realigned, waits);
      if (regular == 0 || realigned == 0 || waits == 0 || reset_cycles == 0) begin
        $display("ERROR: a kind of tick start or reset was not seen");
        errors++;
      end
      if (errors == 0) $display("PASS tick_ahead");
      else             $display("FAIL tick_ahead: %0d errors", errors);
      $finish;
    end
  end

endmodule
