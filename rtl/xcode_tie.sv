// Kept tie cell

module xcode_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Give the bit a kit tie cell of its own, so that a metal change can move its load to a tie of the other value
  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (value)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (value)
    );
  end

endmodule
