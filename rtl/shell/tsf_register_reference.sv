// =============================================================================
// tsf_register_reference.sv : reference monitor registers, board reset only
// =============================================================================

module tsf_register_reference
  import tsf_pkg::*;
(
  input  logic                  clock,
  input  logic                  board_reset,

  // register port of the host
  input  logic                  write,
  input  logic [1:0]            word,
  input  logic [31:0]           write_data,
  input  logic                  hook_write,
  input  logic [15:0]           hook_data,
  output logic [31:0]           control,
  output logic [31:0]           status,
  output logic [31:0]           events,

  // monitor
  output logic                  settings_write,
  output logic [15:0]           settings_data,
  input  logic [15:0]           return_delay,
  output logic [1:0]            mode,
  output logic [LINKS-1:0]      link_preference,
  input  logic [1:0]            ref_select,
  input  logic [1:0]            substitute_link,
  input  logic                  reference_live,
  input  logic [LINKS-1:0]      link_live
);

  localparam logic [1:0] WORD_CONTROL = 2'd0;
  localparam logic [1:0] WORD_EVENTS  = 2'd2;

  // ===========================================================================
  // Control
  // ===========================================================================
  // The return delay lives in the monitor, so a settings write from any
  // source reads back here. The simulation hook writes mode and mask only.
  logic [1:0] mode_q;
  logic [7:0] link_preference_q;

  always_ff @(posedge clock) begin
    if (board_reset) begin
      mode_q            <= '0;
      link_preference_q <= '0;
    end else if (write && word == WORD_CONTROL) begin
      mode_q            <= write_data[1:0];
      link_preference_q <= write_data[15:8];
    end else if (hook_write) begin
      mode_q            <= hook_data[1:0];
      link_preference_q <= hook_data[15:8];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic reserved_unused;
  assign reserved_unused = ^{write_data[7:3], hook_data[7:2]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign settings_write  = write && word == WORD_CONTROL;
  assign settings_data   = write_data[31:16];
  assign control         = {return_delay, link_preference_q, 6'd0, mode_q};
  assign mode            = mode_q;
  assign link_preference = link_preference_q[LINKS-1:0];

  // ===========================================================================
  // Status and events
  // ===========================================================================
  logic [2:0] seen;
  logic [2:0] events_q;

  assign seen   = {ref_select == 2'd2, ref_select == 2'd1, !reference_live};
  assign status = {20'd0, link_live, 3'd0, !reference_live, substitute_link, ref_select};
  assign events = {29'd0, events_q};

  // a source still seen keeps its bit through a clear
  always_ff @(posedge clock) begin
    if (board_reset)
      events_q <= '0;
    else if (write && word == WORD_EVENTS)
      events_q <= (events_q & ~write_data[2:0]) | seen;
    else
      events_q <= events_q | seen;
  end

endmodule
