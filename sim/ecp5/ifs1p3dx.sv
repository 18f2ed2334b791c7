// =============================================================================
// ifs1p3dx.sv : input register model for simulation only
// =============================================================================

module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  timeunit 1ps;
  timeprecision 1ps;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
