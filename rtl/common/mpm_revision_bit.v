// One revision bit taken from a pair of the kit's tie cells.
module mpm_revision_bit #(
  parameter VALUE = 0
) (
  output wire value
);

  wire high;
  wire low;

  // Both cells stay, so that a metal-only change can move the bit to the other one.
  (* keep *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
