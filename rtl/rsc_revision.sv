module rsc_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] METAL_REVISION = 8'h01;

  // Each bit is a module of its own that synthesis keeps, so that it leaves as a tie cell of its
  // own feeding a gate of the read path. A metal-only change then moves one connection between
  // the tie's outputs to change one bit.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    rsc_revision_bit #(.VALUE(METAL_REVISION[index])) u_bit (
      .level (revision[index])
    );
  end

endmodule

module rsc_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic level
);

  assign level = VALUE;

endmodule
