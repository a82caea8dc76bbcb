// Behavioural model of the tie-high cell

module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule
