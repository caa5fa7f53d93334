// ----------------------------------------------------------------------
// prfe_revision.sv    Metal-programmable revision field of PARAMS
// ----------------------------------------------------------------------

// Each bit of the field has a pair of tie cells side by side, one high
// and one low. The bit's net starts on the cell that gives VALUE's bit,
// and the other cell's output stays open. A later metal change moves a
// bit's net from one cell of its pair to the other, in metal and vias
// alone, so the base layers of every revision are the same.
//
// The pairs are instances, not constants, so that synthesis cannot fold
// them into the read selection: the synthesis script keeps them, the
// layout places each pair side by side and fixes it, and a check on the
// routed database finds every pair and its net into the read selection.

module prfe_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_hi (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_lo (
      .L (low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
