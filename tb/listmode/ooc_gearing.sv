// stand-in for the output gearing in out-of-context runs, where nextpnr requires an ODDRX2F
// to drive a pin; it keeps the four serializer outputs loaded
module ODDRX2F (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);
  always_ff @(posedge SCLK)
    Q <= D0 ^ D1 ^ D2 ^ D3;
endmodule
