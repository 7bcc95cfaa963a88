module rte_revision
  import rte_pkg::*;
(
  output logic [7:0] revision
);

  // one pair of tie cells a bit, kept through synthesis and layout, so that a change of the metal layers alone
  // can move a bit's loads from one tie of its pair to the other
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
