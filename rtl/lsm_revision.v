// Metal revision of the ID register

// Each bit comes from a tie cell of its own, so that a metal-only fix can move the bit to a tie-high cell
// beside it. Synthesis keeps the cells and their nets apart.
module lsm_revision (
  output [3:0] revision
);

  sg13g2_tielo u_bit0 (
    .L_LO(revision[0])
  );

  sg13g2_tielo u_bit1 (
    .L_LO(revision[1])
  );

  sg13g2_tielo u_bit2 (
    .L_LO(revision[2])
  );

  sg13g2_tielo u_bit3 (
    .L_LO(revision[3])
  );

endmodule
