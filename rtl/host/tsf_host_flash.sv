// =============================================================================
// tsf_host_flash.sv : MAC and IPv4 address record from QSPI flash
// =============================================================================

module tsf_host_flash
  import tsf_host_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  output logic        qspi_sck,
  output logic        qspi_cs_n,
  output logic [3:0]  qspi_dq_out,
  output logic [3:0]  qspi_dq_oe,
  // the READ command samples DQ1 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  qspi_dq_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        done,
  output logic        flash_ok,
  output logic [47:0] mac_address,
  output logic [31:0] ip_address
);

  localparam logic [47:0] FALLBACK_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] FALLBACK_IP  = {8'd192, 8'd168, 8'd1, 8'd200};
  localparam logic [31:0] RECORD_MAGIC = 32'h54534631;

  // READ command and 24-bit address 0, then 20 record bytes
  localparam int COMMAND_BITS = 32;
  localparam int RECORD_BITS  = 160;
  localparam int TOTAL_BITS   = COMMAND_BITS + RECORD_BITS;

  typedef enum logic [1:0] {
    FLASH_SHIFT,
    FLASH_CHECK,
    FLASH_APPLY,
    FLASH_DONE
  } flash_state_t;

  flash_state_t      state_q;
  logic [2:0]        divider_q;
  logic [7:0]        bit_count_q;
  logic [31:0]       command_q;
  logic [159:0]      record_q;
  logic [6:0]        byte_q;
  logic [7:0]        crc_byte_q;
  logic [3:0]        crc_steps_q;
  logic [31:0]       crc_q;
  logic [4:0]        crc_bytes_q;
  logic              sample_q;
  logic              magic_good_q;
  logic              crc_good_q;
  logic              step_q;
  logic              data_q;

  // SCK is the host clock divided by 8, mode 0: DQ0 changes after the
  // falling edge and DQ1 is sampled on the rising edge
  always_ff @(posedge clock) begin
    if (reset) begin
      state_q     <= FLASH_SHIFT;
      divider_q   <= '0;
      bit_count_q <= '0;
      command_q   <= {8'h03, 24'h000000};
      crc_q       <= '1;
      crc_steps_q <= '0;
      crc_bytes_q <= '0;
      step_q      <= 1'b0;
      data_q      <= 1'b0;
      qspi_sck    <= 1'b0;
      qspi_cs_n   <= 1'b1;
      done        <= 1'b0;
      flash_ok    <= 1'b0;
      mac_address <= FALLBACK_MAC;
      ip_address  <= FALLBACK_IP;
    end else begin
      sample_q <= qspi_dq_in[1];

      // the bit step is decoded a cycle ahead, in the last divider cycle
      step_q <= state_q == FLASH_SHIFT && divider_q == 3'd6;

      // bit-serial CRC of each completed record byte, least significant first
      if (crc_steps_q != 0) begin
        crc_q       <= crc32_bit(crc_q, crc_byte_q[0]);
        crc_byte_q  <= crc_byte_q >> 1;
        crc_steps_q <= crc_steps_q - 4'd1;
      end

      case (state_q)
        FLASH_SHIFT: begin
          qspi_cs_n <= 1'b0;
          divider_q <= divider_q + 3'd1;
          if (divider_q == 3'd3) qspi_sck <= 1'b1;
          if (step_q) begin
            qspi_sck    <= 1'b0;
            command_q   <= command_q << 1;
            bit_count_q <= bit_count_q + 8'd1;
            if (bit_count_q == 8'(COMMAND_BITS - 1)) data_q <= 1'b1;
            if (data_q) begin
              record_q <= {record_q[158:0], sample_q};
              byte_q   <= {byte_q[5:0], sample_q};
              if (bit_count_q[2:0] == 3'd7 && crc_bytes_q < 5'd16) begin
                crc_byte_q  <= {byte_q, sample_q};
                crc_steps_q <= 4'd8;
                crc_bytes_q <= crc_bytes_q + 5'd1;
              end
            end
            if (bit_count_q == 8'(TOTAL_BITS - 1)) state_q <= FLASH_CHECK;
          end
        end

        FLASH_CHECK: begin
          qspi_cs_n <= 1'b1;
          if (crc_steps_q == 0) state_q <= FLASH_APPLY;
        end

        // the record compares are registered, see below
        FLASH_APPLY: begin
          state_q <= FLASH_DONE;
          done    <= 1'b1;
          if (magic_good_q && crc_good_q) begin
            flash_ok    <= 1'b1;
            mac_address <= record_q[127:80];
            ip_address  <= record_q[79:48];
          end
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    magic_good_q <= record_q[159:128] == RECORD_MAGIC;
    crc_good_q   <= record_q[31:0] == ~crc_q;
  end

  // DQ2 and DQ3 are WP# and HOLD#, held high
  assign qspi_dq_out = {2'b11, 1'b0, command_q[31]};
  assign qspi_dq_oe  = {2'b11, 1'b0, !qspi_cs_n};

endmodule
