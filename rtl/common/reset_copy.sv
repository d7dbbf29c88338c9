module reset_copy (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  // A registered copy near its loads. The copies are kept, because merged into one they
  // would again form a single reset net across the die that does not fit one cycle.
  (* keep *) always_ff @(posedge clock)
    reset_out <= reset_in;

endmodule
