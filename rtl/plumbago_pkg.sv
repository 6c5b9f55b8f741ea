// ===========================================================================
// plumbago_pkg.sv : shared constants of plumbago and solver
// ===========================================================================

package plumbago_pkg;

  // Sizing
  localparam int NUM_LANES      = 3;
  localparam int NUM_STATES     = 6;
  localparam int SOLVER_CHAINS  = 27;
  localparam int TOP_CHAINS     = SOLVER_CHAINS + 1;

  // Host word address windows (byte address bits 15:2)
  localparam logic [13:0] WIN_TOP_REGS    = 14'h0000;
  localparam logic [13:0] WIN_SOLVER_REGS = 14'h0040;
  localparam logic [13:0] WIN_EIGEN       = 14'h0400;
  localparam logic [13:0] WIN_EXP_TABLE   = 14'h0800;
  localparam logic [13:0] WIN_SINCOS      = 14'h0C00;
  localparam logic [13:0] WIN_COEF        = 14'h1000;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Power controller states
  localparam logic [2:0] PWR_OFF      = 3'd0;
  localparam logic [2:0] PWR_WAIT_LOW = 3'd1;
  localparam logic [2:0] PWR_RAMP     = 3'd2;
  localparam logic [2:0] PWR_CLOCK    = 3'd3;
  localparam logic [2:0] PWR_RELEASE  = 3'd4;
  localparam logic [2:0] PWR_ON       = 3'd5;
  localparam logic [2:0] PWR_DOWN     = 3'd6;

  localparam int RAMP_CYCLES = 64;

endpackage
