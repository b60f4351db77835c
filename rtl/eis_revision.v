// Revision: the version byte of the ID register (bits 7:0), 0x03, one kit tie cell per bit.
//
// Each bit is driven by its own tie cell, the one that gives the bit's value (bits 0 and 1 tie
// high, bits 2 to 7 tie low), named u_bit0 to u_bit7 and kept by synthesis, so that the netlist
// holds eight tie cells, each driving the read logic of its bit. The layout places the opposite
// tie of each bit beside it as a spare; a metal-only revision moves a bit's load from one tie to
// the other, and the byte read changes with no change to the base layers.
//
// Two forms of one function. With EIS_KIT_TIES defined (only the synthesis script defines it)
// the bits are the kit's TIEHI and TIELO cells. Without it (the benches, the lint, coverage and
// mutants readers, and the reference of the equivalence check) each bit is the same constant,
// assigned: the simulators have no model of the tie cells, and a constant is all that a tie cell
// does. The equivalence of the synthesised and the final netlist with this constant form proves
// that the two forms give the same byte.
module eis_revision (
  output wire [7:0] version
);

`ifdef EIS_KIT_TIES
  (* keep *) TIEHIx1_ASAP7_75t_L u_bit0 (
    .H (version[0])
  );

  (* keep *) TIEHIx1_ASAP7_75t_L u_bit1 (
    .H (version[1])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_bit2 (
    .L (version[2])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_bit3 (
    .L (version[3])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_bit4 (
    .L (version[4])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_bit5 (
    .L (version[5])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_bit6 (
    .L (version[6])
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_bit7 (
    .L (version[7])
  );
`else
  assign version[0] = 1'b1;
  assign version[1] = 1'b1;
  assign version[2] = 1'b0;
  assign version[3] = 1'b0;
  assign version[4] = 1'b0;
  assign version[5] = 1'b0;
  assign version[6] = 1'b0;
  assign version[7] = 1'b0;
`endif

endmodule
