// ===========================================================================
// sat_flags.sv : saturation set pulses of the six states
// ===========================================================================

// A lane write of a row leaves each of its states in the hub's state
// register one cycle later. That cycle compares the register with the two
// ends of the 32-bit range, so a clamped write and an exact hit of an end
// both give a one-cycle set pulse for STATUS.SATURATED0 to SATURATED5. A host
// write of a state gives none.
module sat_flags
  import plumbago_pkg::*;
#(
  parameter int LANES = NUM_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Host state write, as the state hub takes it
  input  logic                     state_we,
  input  logic [2:0]               state_index,

  // Lane write of a row of states, as the state hub takes it
  input  logic                     write,
  input  logic                     write_row,

  // The hub's state registers
  input  logic [NUM_STATES*32-1:0] state_all,

  // Set pulse of each state's sticky flag
  output logic [NUM_STATES-1:0]    saturate
);

  localparam logic [31:0] STATE_MAX = 32'h7FFF_FFFF;
  localparam logic [31:0] STATE_MIN = 32'h8000_0000;

  logic [NUM_STATES-1:0] lane_write;
  logic [NUM_STATES-1:0] lane_write_q;

  always_comb begin
    for (int r = 0; r < NUM_STATES; r++) begin
      lane_write[r] = write && (r / LANES == int'(write_row))
                   && !(state_we && (int'(state_index) == r));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write_q <= '0;
    end else begin
      lane_write_q <= lane_write;
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_STATES; r++) begin
      saturate[r] = lane_write_q[r]
                 && ((state_all[32*r +: 32] == STATE_MAX) || (state_all[32*r +: 32] == STATE_MIN));
    end
  end

endmodule
