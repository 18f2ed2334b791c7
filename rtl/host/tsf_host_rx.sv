// =============================================================================
// tsf_host_rx.sv : RGMII receive MAC and frame ring
// =============================================================================

module tsf_host_rx
  import tsf_host_pkg::*;
#(
  parameter int POINTER_BITS = 12
) (
  // eth_rx domain
  input  logic                    eth_rx_clock,
  input  logic                    eth_rx_reset,
  input  logic [7:0]              rgmii_rx_data,
  input  logic [1:0]              rgmii_rx_control,

  // host domain
  input  logic                    host_clock,
  input  logic [POINTER_BITS-1:0] ring_address,
  output logic [7:0]              ring_data,
  output logic [POINTER_BITS:0]   commit_pointer,
  input  logic [POINTER_BITS:0]   free_pointer,
  output logic                    frame_dropped
);

  localparam int DEPTH     = 1 << POINTER_BITS;
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;

  // ===========================================================================
  // Ring memory
  // ===========================================================================
  logic [7:0]              ring [DEPTH];
  logic                    write_enable;
  logic [POINTER_BITS-1:0] write_address;
  logic [7:0]              write_data;

  always_ff @(posedge eth_rx_clock) begin
    if (write_enable) ring[write_address] <= write_data;
  end

  // CDC: ring contents, eth_rx to host, a byte is read only after the commit
  // pointer that covers it has crossed through tsf_host_word_sync
  always_ff @(posedge host_clock) begin
    ring_data <= ring[ring_address];
  end

  // ===========================================================================
  // Receive, eth_rx domain
  // ===========================================================================
  typedef enum logic [2:0] {
    RX_IDLE,
    RX_DATA,
    RX_LENGTH_HIGH,
    RX_LENGTH_LOW,
    RX_SKIP
  } rx_state_t;

  rx_state_t   state_q;
  logic [7:0]  byte_q;
  logic        valid_q;
  logic        error_q;
  logic [10:0] count_q;
  logic [31:0] crc_q;
  logic        bad_q;

  // The committed frame boundary, the host's free pointer and the drop
  // toggle have no reset, so that a reset of either side leaves the ring and
  // the crossing consistent.
  /* verilator lint_off PROCASSINIT */
  logic [POINTER_BITS:0] commit_q      = '0;
  logic                  drop_toggle_q = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [POINTER_BITS:0] free_rx;
  logic [POINTER_BITS:0] position_q;
  logic [POINTER_BITS:0] used;
  logic                  room;
  logic                  good;

  tsf_host_word_sync #(.WIDTH(POINTER_BITS + 1)) free_sync (
    .source_clock      (host_clock),
    .source_word       (free_pointer),
    .destination_clock (eth_rx_clock),
    .destination_word  (free_rx)
  );

  assign used     = position_q - free_rx;
  assign room     = !used[POINTER_BITS];
  assign good     = !bad_q && crc_q == CRC32_RESIDUE
                 && count_q >= 11'(MIN_FRAME) && count_q <= 11'(MAX_FRAME);

  // DDR pair: rising-edge nibble is the low nibble
  always_ff @(posedge eth_rx_clock) begin
    byte_q  <= rgmii_rx_data;
    valid_q <= rgmii_rx_control[0];
    error_q <= rgmii_rx_control[0] ^ rgmii_rx_control[1];
  end

  always_ff @(posedge eth_rx_clock) begin
    if (eth_rx_reset) begin
      state_q <= RX_SKIP;
      count_q <= '0;
      crc_q   <= '1;
      bad_q   <= 1'b0;
    end else begin
      case (state_q)
        RX_IDLE: begin
          position_q <= commit_q + (POINTER_BITS + 1)'(2);
          count_q    <= '0;
          crc_q      <= '1;
          bad_q      <= 1'b0;
          if (valid_q && byte_q == 8'hD5) state_q <= RX_DATA;
        end

        RX_DATA: begin
          if (valid_q) begin
            crc_q <= crc32_byte(crc_q, byte_q);
            if (count_q <= 11'(MAX_FRAME)) begin
              count_q    <= count_q + 11'd1;
              position_q <= position_q + 1'b1;
            end
            if (error_q || !room) bad_q <= 1'b1;
          end else if (good) begin
            state_q <= RX_LENGTH_HIGH;
          end else begin
            state_q       <= RX_IDLE;
            drop_toggle_q <= !drop_toggle_q;
          end
        end

        RX_LENGTH_HIGH: state_q <= RX_LENGTH_LOW;

        RX_LENGTH_LOW: begin
          commit_q <= position_q;
          state_q  <= RX_IDLE;
        end

        // after reset, wait for the line to go idle before hunting a frame
        default: if (!valid_q) state_q <= RX_IDLE;
      endcase
    end
  end

  always_comb begin
    write_enable  = 1'b0;
    write_address = position_q[POINTER_BITS-1:0];
    write_data    = byte_q;
    case (state_q)
      RX_DATA:        write_enable = valid_q && room && count_q < 11'(MAX_FRAME);
      RX_LENGTH_HIGH: begin
        write_enable  = 1'b1;
        write_address = commit_q[POINTER_BITS-1:0];
        write_data    = {5'd0, count_q[10:8]};
      end
      RX_LENGTH_LOW: begin
        write_enable  = 1'b1;
        write_address = commit_q[POINTER_BITS-1:0] + 1'b1;
        write_data    = count_q[7:0];
      end
      default: ;
    endcase
  end

  // ===========================================================================
  // Crossings to the host domain
  // ===========================================================================
  tsf_host_word_sync #(.WIDTH(POINTER_BITS + 1)) commit_sync (
    .source_clock      (eth_rx_clock),
    .source_word       (commit_q),
    .destination_clock (host_clock),
    .destination_word  (commit_pointer)
  );

  // CDC: drop toggle, eth_rx to host, two flops and edge detect, frames are
  // at least 72 eth_rx cycles apart
  (* async_reg = "true" *) logic [2:0] drop_sync;

  always_ff @(posedge host_clock) begin
    drop_sync <= {drop_sync[1:0], drop_toggle_q};
  end

  assign frame_dropped = drop_sync[2] ^ drop_sync[1];

endmodule
