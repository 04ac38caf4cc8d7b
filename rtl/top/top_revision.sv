module top_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] REVISION = 8'h04;

  // each bit has a high and a low tie cell side by side, both kept; a metal change moves the bit's wire
  // from one to the other, so the revision can step without new base layers
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep, dont_touch = "true" *)
    sg13g2_tiehi u_tie_high (
      .L_HI (high)
    );

    (* keep, dont_touch = "true" *)
    sg13g2_tielo u_tie_low (
      .L_LO (low)
    );

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
