// =============================================================================
// tsf_reference_monitor.sv : PLL UL input selection from edge counts
// =============================================================================

module tsf_reference_monitor
  import tsf_pkg::*;
#(
  parameter int          WINDOW_CYCLES        = 256,
  parameter int          REFERENCE_BITS       = 8,
  parameter int          LINK_BITS            = 10,
  parameter int          REFERENCE_MINIMUM    = 45,
  parameter int          LINK_MINIMUM         = 235,
  parameter int          SWITCH_HOLD_WINDOWS  = 64,
  // assumed PLL lock-in time of 15 ms, rounded up in windows
  parameter int          LOCK_WAIT_WINDOWS    = 8192,
  parameter logic [15:0] RETURN_DELAY_DEFAULT = 16'd512
) (
  input  logic                                 clock,
  input  logic                                 board_reset,

  input  logic [REFERENCE_BITS-1:0]            reference_gray,
  input  logic [LINKS-1:0][LINK_BITS-1:0]      link_gray,
  input  logic                                 pll_ul_lock,

  input  logic                                 settings_write,
  input  logic [15:0]                          settings_data,
  output logic [15:0]                          return_delay,
  input  logic [1:0]                           mode,
  input  logic [LINKS-1:0]                     link_preference,

  output logic [1:0]                           ref_select,
  output logic [1:0]                           substitute_link,
  output logic                                 reference_live,
  output logic [LINKS-1:0]                     link_live,
  output logic                                 substitute_flag,
  output logic                                 link_settled
);

  localparam logic [1:0] SELECT_REFERENCE  = 2'd0;
  localparam logic [1:0] SELECT_LINK       = 2'd1;
  localparam logic [1:0] SELECT_OSCILLATOR = 2'd2;

  localparam logic [1:0] MODE_AUTOMATIC  = 2'd0;
  localparam logic [1:0] MODE_REFERENCE  = 2'd1;
  localparam logic [1:0] MODE_LINK       = 2'd2;
  localparam logic [1:0] MODE_OSCILLATOR = 2'd3;

  function automatic logic [LINK_BITS-1:0] gray_to_binary(input logic [LINK_BITS-1:0] gray);
    logic [LINK_BITS-1:0] binary;
    binary[LINK_BITS-1] = gray[LINK_BITS-1];
    for (int i = LINK_BITS - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------
  logic [$clog2(WINDOW_CYCLES)-1:0] window_q;
  logic                             window_end;

  always_ff @(posedge clock) begin
    if (board_reset) window_q <= '0;
    else             window_q <= window_q + 1'b1;
  end

  assign window_end = window_q == '1;

  // ---------------------------------------------------------------------------
  // Reference judgement after PLL UL lock
  // ---------------------------------------------------------------------------
  // The reference edges are counted on the tx clock, which runs only once PLL
  // UL has locked after its reset. The reference is therefore judged from the
  // window after the first one in which PLL UL stayed locked throughout. A
  // reference too poor for PLL UL to lock on is judged after the lock wait.
  logic        lock_host;
  logic        lock_window_q;
  logic        judged_q;
  logic [15:0] live_windows_q;

  tsf_bit_sync #(.STAGES(2)) lock_sync (
    .clock (clock),
    .in    (pll_ul_lock),
    .out   (lock_host)
  );

  always_ff @(posedge clock) begin
    if (board_reset) begin
      lock_window_q <= 1'b0;
      judged_q      <= 1'b0;
    end else begin
      if (window_end)      lock_window_q <= lock_host;
      else if (!lock_host) lock_window_q <= 1'b0;

      if (window_end && ((lock_window_q && lock_host) || live_windows_q >= 16'(LOCK_WAIT_WINDOWS - 1)))
        judged_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge counts, reference in slot LINKS
  // ---------------------------------------------------------------------------
  // Counts cross as Gray code through two flops. Every source starts live
  // after board reset, so PLL UL stays on a good reference through the first
  // window, and the reference stays live until it is judged.
  logic [LINKS:0][LINK_BITS-1:0] gray;
  logic [LINKS:0][LINK_BITS-1:0] gray_host;
  logic [LINKS:0]                live_q;

  assign gray = {LINK_BITS'(reference_gray), link_gray};

  tsf_bit_sync #(.WIDTH((LINKS + 1) * LINK_BITS), .STAGES(2)) gray_sync (
    .clock (clock),
    .in    (gray),
    .out   (gray_host)
  );

  for (genvar s = 0; s <= LINKS; s++) begin : g_source
    localparam int MINIMUM = s == LINKS ? REFERENCE_MINIMUM : LINK_MINIMUM;
    localparam int WRAP    = s == LINKS ? REFERENCE_BITS : LINK_BITS;

    logic [LINK_BITS-1:0] count_q;
    logic [LINK_BITS-1:0] last_q;
    logic [LINK_BITS-1:0] edges;

    // decoded into a flop, a cycle behind the synchronizer
    always_ff @(posedge clock) count_q <= gray_to_binary(gray_host[s]);

    assign edges = (count_q - last_q) & LINK_BITS'((1 << WRAP) - 1);

    always_ff @(posedge clock) begin
      if (board_reset) begin
        last_q    <= count_q;
        live_q[s] <= 1'b1;
      end else if (window_end) begin
        last_q    <= count_q;
        live_q[s] <= (s == LINKS && !judged_q) || edges >= LINK_BITS'(MINIMUM);
      end
    end
  end

  assign reference_live = live_q[LINKS];
  assign link_live      = live_q[LINKS-1:0];

  // ---------------------------------------------------------------------------
  // Return timer in windows
  // ---------------------------------------------------------------------------
  logic        returned;

  always_ff @(posedge clock) begin
    if (board_reset)                         live_windows_q <= '0;
    else if (window_end && !reference_live)  live_windows_q <= '0;
    else if (window_end && live_windows_q != '1) live_windows_q <= live_windows_q + 16'd1;
  end

  assign returned = reference_live && live_windows_q >= return_delay;

  // ---------------------------------------------------------------------------
  // Substitute choice
  // ---------------------------------------------------------------------------
  // The lowest live link of the preferred mask, otherwise the lowest live
  // link. An empty mask allows every link.
  logic [LINKS-1:0] allowed;
  logic [LINKS-1:0] preferred_live;
  logic             any_live;
  logic [1:0]       first_preferred;
  logic [1:0]       first_live;
  logic [1:0]       choice;

  assign allowed        = link_preference == '0 ? '1 : link_preference;
  assign preferred_live = link_live & allowed;
  assign any_live       = |link_live;

  always_comb begin
    first_preferred = '0;
    first_live      = '0;
    for (int i = LINKS - 1; i >= 0; i--) begin
      if (preferred_live[i]) first_preferred = 2'(i);
      if (link_live[i])      first_live      = 2'(i);
    end
  end

  assign choice = preferred_live != '0 ? first_preferred : first_live;

  // The selection reads the live flags, choice, return and mode from flops
  // of one cycle, so it acts one cycle after the window end that changed
  // them.
  logic [LINKS:0]   live_seen_q;
  logic [LINKS-1:0] link_seen;
  logic [1:0]       choice_q;
  logic             any_live_q;
  logic             returned_q;

  always_ff @(posedge clock) begin
    live_seen_q <= live_q;
    choice_q    <= choice;
    any_live_q  <= any_live;
    returned_q  <= returned;
  end

  assign link_seen = live_seen_q[LINKS-1:0];

  // The mode is taken at a window end, so a write never lands in the middle
  // of a switch.
  logic [1:0] mode_q;
  logic [1:0] mode_seen_q;

  always_ff @(posedge clock) begin
    if (board_reset)     mode_q <= MODE_AUTOMATIC;
    else if (window_end) mode_q <= mode;
  end

  always_ff @(posedge clock) mode_seen_q <= mode_q;

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------
  // Cleared by board reset only. A host-domain reset must leave PLL UL on the
  // input it is running from.
  logic [1:0] select_q;
  logic [1:0] link_q;
  logic [1:0] select_d;
  logic [1:0] link_d;

  always_comb begin
    select_d = select_q;
    link_d   = link_q;
    unique case (mode_seen_q)
      MODE_REFERENCE:
        select_d = SELECT_REFERENCE;
      MODE_OSCILLATOR:
        select_d = SELECT_OSCILLATOR;
      MODE_LINK:
        if (select_q != SELECT_LINK || !link_seen[link_q]) begin
          select_d = any_live_q ? SELECT_LINK : SELECT_OSCILLATOR;
          if (any_live_q) link_d = choice_q;
        end
      default:
        unique case (select_q)
          SELECT_REFERENCE:
            if (!live_seen_q[LINKS]) begin
              select_d = any_live_q ? SELECT_LINK : SELECT_OSCILLATOR;
              if (any_live_q) link_d = choice_q;
            end
          SELECT_LINK:
            if (returned_q)
              select_d = SELECT_REFERENCE;
            else if (!link_seen[link_q]) begin
              select_d = any_live_q ? SELECT_LINK : SELECT_OSCILLATOR;
              if (any_live_q) link_d = choice_q;
            end
          default:
            if (returned_q)
              select_d = SELECT_REFERENCE;
            else if (any_live_q) begin
              select_d = SELECT_LINK;
              link_d   = choice_q;
            end
        endcase
    endcase
  end

  logic [$clog2(SWITCH_HOLD_WINDOWS+1)-1:0] hold_q;

  always_ff @(posedge clock) begin
    if (board_reset) begin
      select_q     <= SELECT_REFERENCE;
      link_q       <= '0;
      hold_q       <= '0;
      return_delay <= RETURN_DELAY_DEFAULT;
    end else begin
      select_q <= select_d;
      link_q   <= link_d;
      if (select_d != select_q || link_d != link_q)
        hold_q <= ($bits(hold_q))'(SWITCH_HOLD_WINDOWS);
      else if (window_end && hold_q != '0)
        hold_q <= hold_q - 1'b1;
      if (settings_write) return_delay <= settings_data;
    end
  end

  // Both flags leave from flops, because they cross into the tx domain.
  // A link substitute counts as settled once its switch hold has run out with
  // PLL UL locked.
  always_ff @(posedge clock) begin
    if (board_reset) begin
      substitute_flag <= 1'b1;
      link_settled    <= 1'b0;
    end else begin
      substitute_flag <= select_q != SELECT_REFERENCE || hold_q != '0 || !lock_host || !reference_live;
      link_settled    <= select_q == SELECT_LINK && hold_q == '0 && lock_host;
    end
  end

  assign ref_select      = select_q;
  assign substitute_link = link_q;

endmodule
