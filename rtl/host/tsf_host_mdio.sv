// =============================================================================
// tsf_host_mdio.sv : MDIO management frame master
// =============================================================================

module tsf_host_mdio (
  input  logic        clock,
  input  logic        reset,

  // start: 31:30 operation (1 write, 2 read), 29:25 PHY, 24:20 register
  input  logic        start,
  // bits 19:16 unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] command,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // MDC is the host clock divided by 64 (1.95 MHz)
  logic [5:0]  divider_q;
  logic [6:0]  bit_count_q;
  logic [63:0] shift_q;
  logic        read_q;
  logic        sample_q;
  logic        step_q;
  logic        start_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy      <= 1'b0;
      start_q   <= 1'b0;
      divider_q <= '0;
      mdc       <= 1'b0;
      mdio_oe   <= 1'b0;
      read_data <= '0;
    end else begin
      step_q   <= busy && divider_q == 6'd62;
      start_q  <= start && command[31:30] != 2'b00 && !busy;
      if (!busy) begin
        if (start_q) begin
          busy        <= 1'b1;
          read_q      <= command[31];
          bit_count_q <= '0;
          divider_q   <= '0;
          // preamble, start, operation, PHY, register, turnaround, data
          shift_q     <= {32'hFFFF_FFFF, 2'b01, command[31:30], command[29:20],
                          command[31] ? 2'b11 : 2'b10, command[15:0]};
          mdio_oe     <= 1'b1;
        end
      end else begin
        divider_q <= divider_q + 6'd1;
        if (divider_q == 6'd31) mdc <= 1'b1;

        // The PHY may change MDIO up to 300 ns after MDC rises, so read data
        // are taken one host cycle before the next rising edge.
        if (divider_q == 6'd30) sample_q <= mdio_in;

        if (step_q) begin
          mdc         <= 1'b0;
          shift_q     <= {shift_q[62:0], 1'b1};
          bit_count_q <= bit_count_q + 7'd1;
          if (read_q && bit_count_q >= 7'd48) read_data <= {read_data[14:0], sample_q};
          // release the line from the turnaround on for a read
          if (read_q && bit_count_q == 7'd45) mdio_oe <= 1'b0;
          if (bit_count_q == 7'd63) begin
            busy    <= 1'b0;
            mdio_oe <= 1'b0;
          end
        end
      end
    end
  end

  assign mdio_out = shift_q[63];

endmodule
