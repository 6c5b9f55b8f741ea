// ===========================================================================
// stub_sequencer.sv : sequencer stand-in driven by the bank testbench
// ===========================================================================

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic [31:0] edge_data,
  input  logic        run,
  output logic [3:0]  fifo_level,
  output logic        order_error,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [4:0]  desc_mode,
  output logic [16:0] desc_dt,
  output logic        desc_last,
  output logic        desc_first
);

  assign edge_ready  = 1'b0;
  assign fifo_level  = tb.fifo_level;
  assign order_error = tb.order_error;
  assign desc_valid  = tb.desc_valid;
  assign desc_mode   = 5'd0;
  assign desc_dt     = 17'd1;
  assign desc_last   = 1'b0;
  assign desc_first  = tb.desc_first;

endmodule
