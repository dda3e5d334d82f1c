// Revision number from tie cells, a TIEHI and a TIELO for every bit
module dfu_revision_straps #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Both cells of a bit are kept, and the bit's net reaches one of them. A
  // later metal change flips the bit by moving that strap to the other
  // cell's output, so neither cell may be removed while it has no load.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
