// ===========================================================================
// power_ctrl.sv : solver power sequencing and fault latch
// ===========================================================================

module power_ctrl
  import plumbago_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       rail_good_sync,

  input  logic       on_write,
  input  logic       on_wdata,
  input  logic       fault_clear,
  input  logic       irq_enable_write,
  input  logic       irq_enable_wdata,
  output logic       power_on,
  output logic       rail_lost,
  output logic       irq_enable,
  output logic [2:0] state,
  output logic       solver_on,

  output logic       isolation,
  output logic       solver_reset,
  output logic       clock_enable,
  output logic       rail_req,
  output logic       fault_irq
);

  localparam int COUNT_BITS  = $clog2(RAMP_CYCLES);
  localparam int STEP_CYCLES = 4;

  logic [2:0]            state_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  iso_q;
  logic                  reset_q;
  logic                  clock_q;
  logic                  rail_q;
  logic                  on_q;
  logic                  fault_q;
  logic                  irq_enable_q;
  logic                  fault_irq_q;
  logic                  past_ramp;
  logic                  rail_drop;

  // Rail lost
  assign past_ramp = (state_q == PWR_CLOCK)
                   | (state_q == PWR_RELEASE)
                   | (state_q == PWR_ON)
                   | (state_q == PWR_DOWN);
  assign rail_drop = past_ramp & rail_q & ~rail_good_sync;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= PWR_OFF;
      count_q <= '0;
      iso_q   <= 1'b1;
      reset_q <= 1'b1;
      clock_q <= 1'b0;
      rail_q  <= 1'b0;
    end else if (rail_drop) begin
      state_q <= PWR_OFF;
      iso_q   <= 1'b1;
      reset_q <= 1'b1;
      clock_q <= 1'b0;
      rail_q  <= 1'b0;
    end else begin
      case (state_q)
        PWR_OFF: begin
          if (on_q)
            state_q <= PWR_WAIT_LOW;
        end

        PWR_WAIT_LOW: begin
          if (!on_q) begin
            state_q <= PWR_OFF;
          end else if (!rail_good_sync) begin
            state_q <= PWR_RAMP;
            rail_q  <= 1'b1;
            count_q <= '0;
          end
        end

        PWR_RAMP: begin
          if (!on_q) begin
            state_q <= PWR_OFF;
            rail_q  <= 1'b0;
          end else if (!rail_good_sync) begin
            count_q <= '0;
          end else if (count_q == COUNT_BITS'(RAMP_CYCLES - 1)) begin
            state_q <= PWR_CLOCK;
            clock_q <= 1'b1;
            count_q <= '0;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        PWR_CLOCK: begin
          if (!on_q) begin
            state_q <= PWR_DOWN;
          end else if (count_q == COUNT_BITS'(STEP_CYCLES - 1)) begin
            state_q <= PWR_RELEASE;
            reset_q <= 1'b0;
            count_q <= '0;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        PWR_RELEASE: begin
          if (!on_q) begin
            state_q <= PWR_DOWN;
          end else if (count_q == COUNT_BITS'(STEP_CYCLES - 1)) begin
            state_q <= PWR_ON;
            iso_q   <= 1'b0;
            count_q <= '0;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        PWR_ON: begin
          if (!on_q) begin
            state_q <= PWR_DOWN;
            iso_q   <= 1'b1;
          end
        end

        // Power-down, one step a cycle
        PWR_DOWN: begin
          if (!reset_q) begin
            reset_q <= 1'b1;
          end else if (clock_q) begin
            clock_q <= 1'b0;
          end else begin
            rail_q  <= 1'b0;
            state_q <= PWR_OFF;
          end
        end

        default: begin
          state_q <= PWR_OFF;
        end
      endcase
    end
  end

  // Host registers and fault latch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_q         <= 1'b0;
      fault_q      <= 1'b0;
      irq_enable_q <= 1'b0;
      fault_irq_q  <= 1'b0;
    end else begin
      if (rail_drop)
        on_q <= 1'b0;
      else if (on_write)
        on_q <= on_wdata;

      if (rail_drop)
        fault_q <= 1'b1;
      else if (fault_clear)
        fault_q <= 1'b0;

      if (irq_enable_write)
        irq_enable_q <= irq_enable_wdata;

      fault_irq_q <= fault_q & irq_enable_q;
    end
  end

  // Outputs
  // Scan shifts through these flops, so test_mode forces isolation off and
  // rail_req on behind them to keep the solver powered and unclamped.
  assign isolation    = iso_q & ~test_mode;
  assign rail_req     = rail_q | test_mode;
  assign solver_reset = reset_q;
  assign clock_enable = clock_q;
  assign fault_irq    = fault_irq_q;
  assign power_on     = on_q;
  assign rail_lost    = fault_q;
  assign irq_enable   = irq_enable_q;
  assign state        = state_q;
  assign solver_on    = (state_q == PWR_ON);

endmodule
