// One bit chosen by a late input. Synthesis keeps this module whole, so the
// late input stays the last select before the register. Kept wires alone
// did not hold that: ABC, which sees no input arrival times, took the
// select into the logic ahead of it.
(* keep_hierarchy *)
module dls_late_select (
  input  logic select,
  input  logic when_high,
  input  logic when_low,
  output logic y
);

  assign y = select ? when_high : when_low;

endmodule
