// =============================================================================
// tsf_host_bridge.sv : host to core configuration bus crossing
// =============================================================================

module tsf_host_bridge
  import tsf_host_pkg::*;
#(
  parameter int TIMEOUT_BITS      = 18,
  parameter int LONG_TIMEOUT_BITS = 24
) (
  // host domain
  input  logic        host_clock,
  input  logic        host_reset,
  input  logic        start,
  input  logic        write,
  input  logic [19:0] address,
  input  logic [31:0] data,
  output logic        done,
  output logic [1:0]  status,
  output logic [31:0] read_data,

  // core domain
  input  logic        core_clock,
  input  logic        core_reset,
  output logic        config_write,
  output logic        config_read,
  output logic [19:0] config_address,
  output logic [31:0] config_data,
  input  logic        config_done,
  input  logic [1:0]  config_status,
  input  logic [31:0] config_read_data
);

  // The toggles and held words have no reset, so a reset on one side never
  // leaves the other side waiting for an edge that cannot come.
  /* verilator lint_off PROCASSINIT */
  logic        request_q     = 1'b0;
  logic        acknowledge_q = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        write_q;
  logic [19:0] address_q;
  logic [31:0] data_q;
  logic [1:0]  answer_status_q;
  logic [31:0] answer_data_q;

  // ===========================================================================
  // Host side
  // ===========================================================================
  (* async_reg = "true" *) logic [1:0] acknowledge_sync;
  logic core_held;
  logic waiting_q;

  // CDC: core reset, core to host, two flops, level
  tsf_bit_sync #(.STAGES(2), .INIT(1'b1)) core_reset_sync (
    .clock (host_clock),
    .in    (core_reset),
    .out   (core_held)
  );

  // CDC: acknowledge toggle, core to host, two flops; the answer words are
  // held from before the toggle until the next request
  always_ff @(posedge host_clock) acknowledge_sync <= {acknowledge_sync[0], acknowledge_q};

  always_ff @(posedge host_clock) begin
    done <= 1'b0;
    if (host_reset) begin
      waiting_q <= 1'b0;
    end else if (waiting_q) begin
      if (acknowledge_sync[1] == request_q) begin
        waiting_q <= 1'b0;
        done      <= 1'b1;
        status    <= answer_status_q;
        read_data <= answer_data_q;
      end
    end else if (start) begin
      // a core in reset accepts nothing, so the access is refused here
      if (core_held || acknowledge_sync[1] != request_q) begin
        done      <= 1'b1;
        status    <= CONFIG_BUSY;
        read_data <= '0;
      end else begin
        write_q   <= write;
        address_q <= address;
        data_q    <= data;
        request_q <= !request_q;
        waiting_q <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================
  // The core clock starts after the host side has left reset, so the
  // synchronizer starts at the toggle's own start value.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] request_sync = '0;
  /* verilator lint_on PROCASSINIT */
  logic                         busy_q;
  logic [LONG_TIMEOUT_BITS-1:0] timer_q;
  logic                         expired_q;
  logic                         long_q;

  // CRC_START is answered only after every table copy has been read back, so
  // it gets the long time-out (186 ms at 90 MHz).
  localparam logic [19:0] CRC_START_ADDRESS = 20'h30020;

  // CDC: request toggle, host to core, two flops; write, address and data
  // are held from before the toggle until the acknowledge returns
  always_ff @(posedge core_clock) request_sync <= {request_sync[0], request_q};

  always_ff @(posedge core_clock) begin
    config_write <= 1'b0;
    config_read  <= 1'b0;

    if (core_reset) begin
      busy_q <= 1'b0;
      // refuse a request that arrives or is running during the reset
      if (request_sync[1] != acknowledge_q) begin
        answer_status_q <= CONFIG_BUSY;
        answer_data_q   <= '0;
        acknowledge_q   <= !acknowledge_q;
      end
    end else if (busy_q) begin
      timer_q   <= timer_q + 1'b1;
      expired_q <= long_q ? timer_q == LONG_TIMEOUT_BITS'((1 << LONG_TIMEOUT_BITS) - 2)
                          : timer_q == LONG_TIMEOUT_BITS'((1 << TIMEOUT_BITS) - 2);
      if (config_done || expired_q) begin
        busy_q          <= 1'b0;
        answer_status_q <= config_done ? config_status : CONFIG_BAD_ADDRESS;
        answer_data_q   <= config_read_data;
        acknowledge_q   <= !acknowledge_q;
      end
    end else if (request_sync[1] != acknowledge_q) begin
      busy_q         <= 1'b1;
      timer_q        <= '0;
      expired_q      <= 1'b0;
      long_q         <= write_q && address_q == CRC_START_ADDRESS;
      config_write   <= write_q;
      config_read    <= !write_q;
      config_address <= address_q;
      config_data    <= data_q;
    end
  end

endmodule
