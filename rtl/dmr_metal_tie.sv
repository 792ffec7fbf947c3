module dmr_metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both cells stay in the layout, side by side, so that the metal layers
  // alone can move the net to the other one.
  logic high;
  logic low;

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
