// Revision tie cells

module seq_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Keep both cells and their nets, so that a metal change can move the
  // loads from one to the other. Synthesis and the placement stage's tie
  // repair would otherwise remove the unused cell.
  (* keep *) logic high;
  (* keep *) logic low;

  (* keep *) TIEHIx1_ASAP7_75t_L u_high (
    .H(high)
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
