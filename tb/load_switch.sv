// ===========================================================================
// load_switch.sv : board load switch model for the switched rail
// ===========================================================================

`timescale 1ns / 1ps

module load_switch #(
  parameter real RISE_NS = 300.0,
  parameter real FALL_NS = 200.0,
  parameter real STEP_NS = 10.0
) (
  input  logic rail_req,
  input  logic force_low,
  input  logic force_high,
  output logic rail_good
);

  logic supply = 1'b0;
  real  held   = 0.0;

  // The rail follows rail_req once the request has stood for the rise or
  // fall time. A request withdrawn sooner leaves the rail where it was.
  initial begin
    supply = 1'b0;
    held   = 0.0;
    forever begin
      if (rail_req === supply) @(rail_req);
      #(STEP_NS);
      if (rail_req === supply) begin
        held = 0.0;
      end else begin
        held = held + STEP_NS;
        if (held >= (rail_req ? RISE_NS : FALL_NS)) begin
          supply = rail_req;
          held   = 0.0;
        end
      end
    end
  end

  // Test hooks for rail loss and glitches
  assign rail_good = (supply | force_high) & ~force_low;

endmodule
