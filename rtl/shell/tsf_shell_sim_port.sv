// =============================================================================
// tsf_shell_sim_port.sv : simulation-only stand-in for the host port
// =============================================================================

// Only instantiated under SIMULATION. A testbench drives the request
// variables through Verilator public access or hierarchical assignment.
module tsf_shell_sim_port (
  input  logic        host_clock,
  input  logic        host_reset,
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic [31:0] identity,

  output logic        config_write,
  output logic [19:0] config_address,
  output logic [31:0] config_data,
  output logic        table_access,

  output logic [8:0]  reset_request,
  output logic        settings_write,
  output logic [15:0] settings_data,
  output logic        control_write,
  output logic [15:0] control_data
);

  // core domain
  logic        config_write_request   /* verilator public_flat_rw @(posedge core_clock) */ = 1'b0;
  logic [19:0] config_address_request /* verilator public_flat_rw @(posedge core_clock) */ = '0;
  logic [31:0] config_data_request    /* verilator public_flat_rw @(posedge core_clock) */ = '0;
  logic        table_access_request   /* verilator public_flat_rw @(posedge core_clock) */ = 1'b0;

  // host domain
  logic [8:0]  reset_pulse            /* verilator public_flat_rw @(posedge host_clock) */ = '0;
  logic        settings_write_request /* verilator public_flat_rw @(posedge host_clock) */ = 1'b0;
  logic [15:0] settings_data_request  /* verilator public_flat_rw @(posedge host_clock) */ = '0;
  logic        control_write_request  /* verilator public_flat_rw @(posedge host_clock) */ = 1'b0;
  logic [15:0] control_data_request   /* verilator public_flat_rw @(posedge host_clock) */ = '0;
  logic [31:0] identity_seen          /* verilator public_flat_rd */;

  always_ff @(posedge core_clock) begin
    config_write   <= config_write_request && !core_reset;
    config_address <= config_address_request;
    config_data    <= config_data_request;
    table_access   <= table_access_request && !core_reset;
  end

  assign reset_request  = reset_pulse;
  assign settings_write = settings_write_request && !host_reset;
  assign settings_data  = settings_data_request;
  assign control_write  = control_write_request && !host_reset;
  assign control_data   = control_data_request;

  always_ff @(posedge host_clock) identity_seen <= identity;

endmodule
