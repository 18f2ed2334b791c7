// =============================================================================
// tsf_link_buffer.sv : alignment buffer, core reader and link loss
// =============================================================================

module tsf_link_buffer
  import tsf_pkg::*;
(
  // receive side
  input  logic                      rx_clk,
  input  logic                      write_enable,
  input  logic [9:0]                write_address,
  input  logic [17:0]               write_data,
  input  logic [7:0]                write_count_gray,
  input  logic                      lock_report,
  input  logic [15:0]               crc_error_gray,
  input  logic [15:0]               lock_loss_gray,
  output logic                      retrain_request,

  // core side
  input  logic                      clk,
  input  logic                      reset,
  input  logic [3:0]                tick_cycle,
  input  logic [15:0]               local_tick,
  output logic [LANES_PER_LINK-1:0][HIT_BITS-1:0] lane_hits,
  output logic [LANES_PER_LINK-1:0] lane_ok,
  output logic                      link_lost,
  output logic [15:0]               crc_error_count,
  output logic [15:0]               lock_loss_count,
  output logic [15:0]               link_loss_count
);

  localparam int WINDOW_BITS = 5;

  function automatic logic [7:0] gray_to_binary8(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [15:0] gray_to_binary16(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Block RAM
  // ---------------------------------------------------------------------------
  // CDC: rx -> core : alignment buffer DP16KD, a slot is read only after the write count shows it complete, no timing path
  logic [9:0]  read_address;
  logic [17:0] read_data;
  logic        read_enable;

  DP16KD #(
    .DATA_WIDTH_A (18),
    .DATA_WIDTH_B (18),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("NOREG"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000")
  ) memory (
    .CLKA (rx_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (write_address[9]), .ADA12 (write_address[8]), .ADA11 (write_address[7]),
    .ADA10 (write_address[6]), .ADA9  (write_address[5]), .ADA8  (write_address[4]),
    .ADA7  (write_address[3]), .ADA6  (write_address[2]), .ADA5  (write_address[1]),
    .ADA4  (write_address[0]), .ADA3  (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1),
    .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]),
    .DIA14 (write_data[14]), .DIA13 (write_data[13]), .DIA12 (write_data[12]),
    .DIA11 (write_data[11]), .DIA10 (write_data[10]), .DIA9  (write_data[9]),
    .DIA8  (write_data[8]),  .DIA7  (write_data[7]),  .DIA6  (write_data[6]),
    .DIA5  (write_data[5]),  .DIA4  (write_data[4]),  .DIA3  (write_data[3]),
    .DIA2  (write_data[2]),  .DIA1  (write_data[1]),  .DIA0  (write_data[0]),
    .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (),
    .DOA11 (), .DOA10 (), .DOA9  (), .DOA8  (), .DOA7  (), .DOA6  (),
    .DOA5  (), .DOA4  (), .DOA3  (), .DOA2  (), .DOA1  (), .DOA0  (),

    .CLKB (clk), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (read_address[9]), .ADB12 (read_address[8]), .ADB11 (read_address[7]),
    .ADB10 (read_address[6]), .ADB9  (read_address[5]), .ADB8  (read_address[4]),
    .ADB7  (read_address[3]), .ADB6  (read_address[2]), .ADB5  (read_address[1]),
    .ADB4  (read_address[0]), .ADB3  (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
    .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
    .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0),
    .DIB7  (1'b0), .DIB6  (1'b0), .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0),
    .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
    .DOB17 (read_data[17]), .DOB16 (read_data[16]), .DOB15 (read_data[15]),
    .DOB14 (read_data[14]), .DOB13 (read_data[13]), .DOB12 (read_data[12]),
    .DOB11 (read_data[11]), .DOB10 (read_data[10]), .DOB9  (read_data[9]),
    .DOB8  (read_data[8]),  .DOB7  (read_data[7]),  .DOB6  (read_data[6]),
    .DOB5  (read_data[5]),  .DOB4  (read_data[4]),  .DOB3  (read_data[3]),
    .DOB2  (read_data[2]),  .DOB1  (read_data[1]),  .DOB0  (read_data[0])
  );

  // ---------------------------------------------------------------------------
  // Crossings into the core
  // ---------------------------------------------------------------------------
  // CDC: rx -> core : write_count_gray, 8-bit Gray code, two-stage synchronizer, max delay 2.0 ns to the first stage
  // CDC: rx -> core : lock_report level, two-stage synchronizer, four-phase handshake, max delay 10.8 ns
  // CDC: rx -> core : crc_error_gray and lock_loss_gray, 16-bit Gray codes, two-stage synchronizer, bit skew below 8.3 ns
  logic [7:0]  count_stage;
  logic [7:0]  count_sync;
  logic        report_sync;
  logic [15:0] crc_sync;
  logic [15:0] loss_sync;
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  write_count = '0;
  /* verilator lint_on PROCASSINIT */

  // The first stage of the write count is an instance of its own, so that the
  // floorplan can place it beside its receiver by name. The arrival limit
  // leaves 2.0 ns from the count register to this stage.
  tsf_link_sync #(.WIDTH(8), .STAGES(1)) count_first (
    .clk      (clk),
    .async_in (write_count_gray),
    .sync_out (count_stage)
  );

  tsf_link_sync #(.WIDTH(8), .STAGES(1)) count_second (
    .clk      (clk),
    .async_in (count_stage),
    .sync_out (count_sync)
  );

  tsf_link_sync #(.WIDTH(33)) core_sync (
    .clk      (clk),
    .async_in ({lock_report, crc_error_gray, lock_loss_gray}),
    .sync_out ({report_sync, crc_sync, loss_sync})
  );

  always_ff @(posedge clk) begin
    write_count     <= gray_to_binary8(count_sync);
    crc_error_count <= gray_to_binary16(crc_sync);
    lock_loss_count <= gray_to_binary16(loss_sync);
  end

  // ---------------------------------------------------------------------------
  // Loss detection and retrain handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    LINK_HEALTHY,
    LINK_REQUEST,
    LINK_RELEASE,
    LINK_CONFIRM
  } link_state_t;

  // The count sample is taken at every boundary, in the core reset as well,
  // and an unknown first sample would leave the loss logic unknown for good
  // in a four-state run, so it starts at zero like the count.
  link_state_t state;
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  count_last = '0;
  /* verilator lint_on PROCASSINIT */
  logic        boundary;
  logic        advanced;
  logic        stalled;
  logic        confirm_armed;

  // decisions fall on the last cycle of a tick, so they rule the whole next tick
  assign boundary = tick_cycle == 4'(CORE_CYCLES_PER_TICK - 1);
  assign advanced = write_count != count_last;

  // The retrain request crosses to the receiver, so it is a register of its
  // own, set and cleared with the state. A decode of the state could glitch
  // high on the step from LINK_CONFIRM to LINK_HEALTHY.
  always_ff @(posedge clk) begin
    if (boundary) begin
      count_last <= write_count;
      stalled    <= !advanced;
    end

    case (state)
      LINK_HEALTHY:
        if (boundary && !advanced && stalled) begin
          state           <= LINK_REQUEST;
          retrain_request <= 1'b1;
          link_loss_count <= link_loss_count + 1'b1;
        end
      LINK_REQUEST:
        if (report_sync) begin
          state           <= LINK_RELEASE;
          retrain_request <= 1'b0;
        end
      LINK_RELEASE:
        // The stall sampled during training is cleared, as in reset. The
        // restarted count need not show an advance by the next boundary,
        // and a request made there would retrain a running receiver.
        if (!report_sync) begin
          state         <= LINK_CONFIRM;
          confirm_armed <= 1'b0;
          stalled       <= 1'b0;
        end
      default:
        // The first boundary only takes a fresh count sample. A stall here
        // belongs to training or to a retrain that has not taken yet, so it
        // requests again without counting a loss.
        if (boundary) begin
          confirm_armed <= 1'b1;
          if (confirm_armed && advanced) begin
            state <= LINK_HEALTHY;
          end else if (!advanced && stalled) begin
            state           <= LINK_REQUEST;
            retrain_request <= 1'b1;
          end
        end
    endcase

    if (reset) begin
      state           <= LINK_CONFIRM;
      retrain_request <= 1'b0;
      confirm_armed   <= 1'b0;
      stalled         <= 1'b0;
      link_loss_count <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  // The slot is decided on the count that the first stage takes on the edge
  // that reads its first word (end of cycle 0). A count that shows the slot
  // complete there was written after the slot's last word. The decision
  // passes the synchronizer and sets lane_ok in cycle 4.
  localparam int COUNT_CYCLE  = 3;
  localparam int DECIDE_CYCLE = 4;

  logic [7:0]   read_tick;
  logic         in_window;
  logic [15:0]  tags;
  logic [10:0]  lane_entry;
  logic [197:0] hits;

  assign read_address = {read_tick[5:0], tick_cycle};

  // A lost link is not read at all: the receiver may be clearing its slots,
  // and a read that meets a write to the same word returns undefined data.
  always_ff @(posedge clk) begin
    if (boundary) begin
      read_tick   <= local_tick[7:0] - 8'(BUFFER_READ_DELAY - 1);
      read_enable <= (state == LINK_HEALTHY && !(!advanced && stalled))
                  || (state == LINK_CONFIRM && confirm_armed && advanced);
    end

    if (tick_cycle == 4'd1) tags <= read_data[15:0];
    if (tick_cycle == 4'd2) lane_entry <= read_data[10:0];

    // slot complete and not yet overwritten
    if (tick_cycle == 4'(COUNT_CYCLE)) in_window <= (write_count - read_tick) < 8'(1 << WINDOW_BITS);

    if (tick_cycle == 4'(DECIDE_CYCLE)) begin
      link_lost <= state != LINK_HEALTHY;
      for (int k = 0; k < LANES_PER_LINK; k++) begin
        lane_ok[k] <= lane_entry[8 + k]
                   && (k == 2 ? lane_entry[7:0] : tags[8 * k +: 8]) == read_tick
                   && in_window && read_enable && state == LINK_HEALTHY;
      end
    end

    for (int word = 0; word < 11; word++)
      if (tick_cycle == 4'(word + 3)) hits[18 * word +: 18] <= read_data;

    if (reset) begin
      read_enable <= 1'b0;
      in_window   <= 1'b0;
      lane_ok     <= '0;
      link_lost   <= 1'b1;
    end
  end

  assign lane_hits = hits[191:0];

endmodule
