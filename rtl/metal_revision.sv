// Wrapper of the metal revision ties
// Each bit has a tie-low and a tie-high cell side by side. The bit reads the
// tie-low cell, and a fix in metal alone moves its wire to the tie-high cell.
// Both cells are kept, because synthesis would drop the unloaded tie-high.
module metal_revision #(
  parameter int BITS = 4
) (
  output logic [BITS-1:0] revision
);

  for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : tie
    logic spare_high;

    (* keep *)
    TIELOx1_ASAP7_75t_R low (
      .L(revision[bit_index])
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_R high (
      .H(spare_high)
    );
  end

endmodule
