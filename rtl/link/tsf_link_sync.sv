// =============================================================================
// tsf_link_sync.sv : synchronizer stages for levels and Gray codes
// =============================================================================

module tsf_link_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= async_in;
    for (int i = 1; i < STAGES; i++) stage[i] <= stage[i - 1];
  end

  assign sync_out = stage[STAGES-1];

endmodule
