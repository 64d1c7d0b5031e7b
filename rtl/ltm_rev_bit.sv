// One bit of the metal revision: a tie-high and a tie-low cell of the kit side
// by side, with the bit on one of them. A metal-only change flips the bit by
// moving its net from one cell to the other, so both cells stay in every
// netlist and layout (dont_touch from synthesis on), the idle one included.
module ltm_rev_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_hi;
  logic tie_lo;

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie_hi (
    .H (tie_hi)
  );

  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie_lo (
    .L (tie_lo)
  );

  assign value = VALUE ? tie_hi : tie_lo;

endmodule
