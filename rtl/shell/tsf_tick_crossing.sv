// =============================================================================
// tsf_tick_crossing.sv : local tick from tx into core domain
// =============================================================================

module tsf_tick_crossing
  import tsf_pkg::*;
#(
  // tx phase at which the record of the next tick is published
  parameter int PUBLISH_PHASE = 18
) (
  // tx domain
  input  logic        tx_clock,
  input  logic        tx_reset,
  input  logic [4:0]  tx_tick_phase,
  input  logic [15:0] tx_next_tick_number,
  input  logic        tx_next_flag,
  input  logic        tx_accept,
  input  logic [15:0] tx_accept_tick,
  input  logic [23:0] tx_accept_event,
  input  logic        tx_command_valid,
  input  logic [7:0]  tx_command,
  input  logic [7:0]  tx_argument,

  // core domain
  input  logic        core_clock,
  input  logic        core_reset,
  output logic        tick_start,
  output logic [3:0]  tick_cycle,
  output logic [15:0] local_tick,
  output logic        tick_flag,
  output logic        accept,
  output logic [15:0] accept_tick,
  output logic [23:0] accept_event,
  output logic        command_valid,
  output logic [7:0]  command,
  output logic [7:0]  argument
);

  typedef struct packed {
    logic        valid;
    logic        serial;
    logic [15:0] number;
    logic        flag;
    logic        accept;
    logic [15:0] accept_tick;
    logic [23:0] accept_event;
    logic        command_valid;
    logic [7:0]  command;
    logic [7:0]  argument;
  } record_t;

  // ---------------------------------------------------------------------------
  // tx side
  // ---------------------------------------------------------------------------
  logic        marker_q;
  logic        accept_pending_q;
  logic [15:0] accept_tick_q;
  logic [23:0] accept_event_q;
  logic        command_pending_q;
  logic [7:0]  command_q;
  logic [7:0]  argument_q;

  logic publish;
  assign publish = tx_tick_phase == 5'(PUBLISH_PHASE - 1);

  always_ff @(posedge tx_clock) begin
    if (tx_reset) begin
      marker_q          <= 1'b0;
      accept_pending_q  <= 1'b0;
      accept_tick_q     <= '0;
      accept_event_q    <= '0;
      command_pending_q <= 1'b0;
      command_q         <= '0;
      argument_q        <= '0;
    end else begin
      marker_q <= tx_tick_phase < 5'(LINK_CYCLES_PER_TICK / 2);

      if (tx_accept) begin
        accept_pending_q <= 1'b1;
        accept_tick_q    <= tx_accept_tick;
        accept_event_q   <= tx_accept_event;
      end
      if (tx_command_valid) begin
        command_pending_q <= 1'b1;
        command_q         <= tx_command;
        argument_q        <= tx_argument;
      end

      if (publish) begin
        accept_pending_q  <= 1'b0;
        command_pending_q <= 1'b0;
      end
    end
  end

  // The core samples the record without a synchronizer, so a tx reset must
  // not clear it on an arbitrary edge. The record has no reset and loads only
  // on its publish edge. During a tx reset the local phase is cleared, so the
  // publish edge is kept by a copy of the phase that runs on through the
  // reset, and the records loaded there are invalid.
  /* verilator lint_off PROCASSINIT */
  record_t    record_q       = '0;
  logic [4:0] record_phase_q = '0;
  /* verilator lint_on PROCASSINIT */
  record_t    record_d;
  logic       record_load;

  always_ff @(posedge tx_clock) begin
    if (tx_reset) record_phase_q <= record_phase_q == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : record_phase_q + 5'd1;
    else          record_phase_q <= tx_tick_phase == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : tx_tick_phase + 5'd1;
  end

  assign record_load = tx_reset ? record_phase_q == 5'(PUBLISH_PHASE - 1) : publish;

  always_comb begin
    record_d.valid         = !tx_reset;
    record_d.serial        = !record_q.serial;
    record_d.number        = tx_next_tick_number;
    record_d.flag          = tx_next_flag;
    record_d.accept        = accept_pending_q || tx_accept;
    record_d.accept_tick   = tx_accept ? tx_accept_tick : accept_tick_q;
    record_d.accept_event  = tx_accept ? tx_accept_event : accept_event_q;
    record_d.command_valid = command_pending_q || tx_command_valid;
    record_d.command       = tx_command_valid ? tx_command : command_q;
    record_d.argument      = tx_command_valid ? tx_argument : argument_q;
  end

  always_ff @(posedge tx_clock)
    if (record_load) record_q <= record_d;

  // ---------------------------------------------------------------------------
  // core side
  // ---------------------------------------------------------------------------
  // The record is published two to three core cycles ahead of the marker and
  // held for a whole tick, so it is sampled without a synchronizer at the
  // core tick boundary. Only the marker goes through flops.
  logic marker_core;
  logic marker_last_q;

  tsf_bit_sync #(.STAGES(2)) marker_sync (
    .clock (core_clock),
    .in    (marker_q),
    .out   (marker_core)
  );

  // The first tick start after a core reset takes any valid record, because
  // the serial of the record it last took is lost in the reset.
  logic       serial_q;
  logic       primed_q;
  logic       fresh;
  assign fresh = record_q.valid && (!primed_q || record_q.serial != serial_q);

  logic       marker_rise;
  logic [3:0] cycle_q;
  logic       aligned_q;
  logic       on_time;
  logic       realign;
  logic [3:0] cycle_d;
  logic       start_q;

  // After reset the count waits up to two ticks for the first marker, so that
  // the core never sees a short first tick. Without a marker it free-runs.
  localparam int WAIT_CYCLES = 2 * CORE_CYCLES_PER_TICK;

  logic                             running_q;
  logic [$clog2(WAIT_CYCLES+1)-1:0] wait_q;

  assign marker_rise = marker_core && !marker_last_q;
  assign on_time     = cycle_q == 4'(CORE_CYCLES_PER_TICK - 2)
                    || cycle_q == 4'(CORE_CYCLES_PER_TICK - 1)
                    || cycle_q == 4'd0;
  assign realign     = marker_rise && !(aligned_q && on_time);
  always_comb begin
    if (realign || (!running_q && wait_q == ($bits(wait_q))'(WAIT_CYCLES)))
      cycle_d = 4'd0;
    else if (!running_q)
      cycle_d = cycle_q;
    else
      cycle_d = cycle_q == 4'(CORE_CYCLES_PER_TICK - 1) ? 4'd0 : cycle_q + 4'd1;
  end

  logic start_d;
  assign start_d = realign || (running_q && cycle_q == 4'(CORE_CYCLES_PER_TICK - 1))
                || (!running_q && wait_q == ($bits(wait_q))'(WAIT_CYCLES));

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      marker_last_q <= 1'b1;
      serial_q      <= 1'b0;
      primed_q      <= 1'b0;
      running_q     <= 1'b0;
      wait_q        <= '0;
      start_q       <= 1'b0;
      cycle_q       <= '0;
      aligned_q     <= 1'b0;
      local_tick    <= '0;
      tick_flag     <= 1'b1;
      accept        <= 1'b0;
      accept_tick   <= '0;
      accept_event  <= '0;
      command_valid <= 1'b0;
      command       <= '0;
      argument      <= '0;
    end else begin
      marker_last_q <= marker_core;
      cycle_q       <= cycle_d;
      start_q       <= start_d;
      if (start_d) running_q <= 1'b1;
      if (!running_q) wait_q <= wait_q + 1'b1;
      accept        <= 1'b0;
      command_valid <= 1'b0;

      if (realign) aligned_q <= 1'b1;

      if (start_d) begin
        local_tick  <= fresh ? record_q.number : local_tick + 16'd1;
        tick_flag   <= record_q.flag || !fresh || !aligned_q || realign;
        serial_q    <= record_q.serial;
        primed_q    <= 1'b1;
        if (fresh) begin
          accept        <= record_q.accept;
          accept_tick   <= record_q.accept_tick;
          accept_event  <= record_q.accept_event;
          command_valid <= record_q.command_valid;
          command       <= record_q.command;
          argument      <= record_q.argument;
        end
      end
    end
  end

  assign tick_start = start_q;
  assign tick_cycle = cycle_q;

endmodule
