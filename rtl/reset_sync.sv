// ===========================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_next
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // The value that rst_n_out takes at the next edge of clk. A register that
  // loads it releases with rst_n_out, but asserts at the first edge after
  // rst_n_in falls, so logic fed from that register alone never sees an
  // assertion that is still under way.
  assign rst_n_next = test_mode ? rst_n_in : stage1;

endmodule
