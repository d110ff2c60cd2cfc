// Behavioural stand-in for the kit's four-input multiplexer, for unit simulation only.
module sg13g2_mux4_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic A2,
  input  logic A3,
  input  logic S0,
  input  logic S1
);

  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);

endmodule
