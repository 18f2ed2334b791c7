// =============================================================================
// tsf_sram_zbt.sv : ZBT SRAM command and data pipeline
// =============================================================================

module tsf_sram_zbt #(
  parameter int READ_LATENCY = 4
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        cancel,

  // commands
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [18:0] command_address,
  output logic        read_ready,
  output logic        write_ready,
  input  logic [71:0] write_data,
  output logic        read_valid,
  output logic [71:0] read_data,

  // I/O ring
  output logic [18:0] sram_address,
  output logic        sram_write_n,
  output logic        sram_advance_n,
  output logic        sram_enable_n,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n,
  output logic [7:0]  sram_byte_write_n,
  output logic [71:0] sram_write_data,
  output logic [7:0]  sram_float,
  input  logic [71:0] sram_read_data
);

  logic                  last_write, last_read;
  /* verilator lint_off PROCASSINIT */
  logic [1:0]            write_stage = '0;
  logic [7:0]            float_replica = '1;
  /* verilator lint_on PROCASSINIT */
  logic [READ_LATENCY:0] read_stage;
  logic                  issue_read, issue_write;

  // Bus turnaround. A read right after a write would turn the SRAM drivers
  // on while the FPGA still drives the write data, and a write right after a
  // read would turn the FPGA drivers on before the SRAM drivers are off at
  // its pins. Either command waits one cycle.
  assign read_ready  = !last_write;
  assign write_ready = !last_read;
  assign issue_write = command_valid && command_write && write_ready;
  assign issue_read  = command_valid && !command_write && read_ready;

  // ===========================================================================
  // Address and controls
  // ===========================================================================
  always_ff @(posedge clock) begin
    if (reset) begin
      sram_address         <= '0;
      sram_write_n         <= 1'b1;
      sram_advance_n       <= 1'b1;
      sram_enable_n        <= 1'b1;
      sram_output_enable_n <= 1'b1;
      sram_byte_write_n    <= '1;
      last_write           <= 1'b0;
      last_read            <= 1'b0;
    end else begin
      sram_address         <= command_address;
      sram_write_n         <= !issue_write;
      sram_advance_n       <= 1'b0;
      sram_enable_n        <= !(issue_write || issue_read);
      sram_output_enable_n <= 1'b0;
      sram_byte_write_n    <= issue_write ? 8'h00 : 8'hFF;
      last_write           <= issue_write;
      last_read            <= issue_read;
    end
  end

  // ===========================================================================
  // Write data, two cycles behind the command
  // ===========================================================================

  // The SRAM clock stays enabled and the write data path is left out of
  // reset, so a write already taken by the SRAM still gets its data and
  // never stores a floating bus.
  always_ff @(posedge clock) begin
    sram_clock_enable_n <= 1'b0;
    write_stage         <= {write_stage[0], issue_write};
  end

  // One inverted copy per byte lane, so that each copy sits beside the
  // tristate registers of its nine pads.
  always_ff @(posedge clock) float_replica <= {8{!write_stage[1]}};

  assign sram_float = float_replica;

  always_ff @(posedge clock) sram_write_data <= write_data;

  // ===========================================================================
  // Read return
  // ===========================================================================
  always_ff @(posedge clock) begin
    if (reset || cancel) begin
      read_stage <= '0;
      read_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[READ_LATENCY-1:0], issue_read};
      read_valid <= read_stage[READ_LATENCY];
    end
  end

  always_ff @(posedge clock) read_data <= sram_read_data;

endmodule
