// ===========================================================================
// iso_and.sv : isolation clamp to zero
// ===========================================================================

module iso_and #(
  parameter int WIDTH = 1
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = d & ~{WIDTH{iso}};

endmodule
