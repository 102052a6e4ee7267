// a miter output that two different next states drive to 1 for some input
module satisfiable_miter (
  input  logic a,
  input  logic b,
  output logic differ
);

  assign differ = (a & b) ^ (a | b);

endmodule
