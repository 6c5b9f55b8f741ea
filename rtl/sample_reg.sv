// ===========================================================================
// sample_reg.sv : always-on sample register with isolation zero
// ===========================================================================

module sample_reg
  import plumbago_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     isolation,

  input  logic                     solver_valid,
  input  logic [NUM_STATES*16-1:0] solver_data,
  output logic                     solver_ready,

  output logic                     sample_valid,
  output logic [NUM_STATES*16-1:0] sample_data,
  input  logic                     sample_ready
);

  localparam int WIDTH = NUM_STATES * 16;

  logic             full_q;
  logic             empty_q;
  logic             zero_due_q;
  logic             iso_q;
  logic [WIDTH-1:0] data_q;
  logic             iso_rise;
  logic             zero_wanted;
  logic             load_zero;
  logic             load_sample;
  logic             take;
  logic             full_next;
  logic             zero_due_next;

  // Load and hand-over
  assign iso_rise    = isolation & ~iso_q;
  assign zero_wanted = zero_due_q | iso_rise;
  assign load_zero   = ~full_q & zero_wanted;
  assign load_sample = empty_q & solver_valid & ~load_zero;
  assign take        = full_q & sample_ready;

  assign full_next     = load_zero | load_sample | (full_q & ~take);
  assign zero_due_next = zero_wanted & ~load_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q     <= 1'b0;
      empty_q    <= 1'b1;
      zero_due_q <= 1'b0;
      iso_q      <= 1'b1;
    end else begin
      full_q     <= full_next;
      zero_due_q <= zero_due_next;
      iso_q      <= isolation;

      // Counts as full while a zero sample is due, so that the solver never
      // hands over a sample that the zero would displace.
      empty_q <= ~full_next & ~zero_due_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_q <= '0;
    else if (load_zero)
      data_q <= '0;
    else if (load_sample)
      data_q <= solver_data;
  end

  assign solver_ready = empty_q;
  assign sample_valid = full_q;
  assign sample_data  = data_q;

endmodule
