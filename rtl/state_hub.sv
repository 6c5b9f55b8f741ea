// ===========================================================================
// state_hub.sv : states, broadcasts and sample output of the lanes
// ===========================================================================

module state_hub
  import plumbago_pkg::*;
#(
  parameter int LANES = NUM_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Host state port
  input  logic                        state_we,
  input  logic [2:0]                  state_index,
  input  logic [31:0]                 state_wdata,
  output logic [NUM_STATES*32-1:0]    state_all,

  // Block normalization
  input  logic                        exponent_load,
  output logic [4:0]                  block_exponent,

  // Broadcast to the lanes
  input  logic                        bus_load,
  input  logic                        bus_state,
  input  logic [2:0]                  bus_index,
  input  logic                        bus_imag,
  input  logic [NUM_STATES-1:0][15:0] mode_dz_re_m,
  input  logic [NUM_STATES-1:0][9:0]  mode_dz_re_e,
  input  logic [NUM_STATES-1:0][15:0] mode_dz_im_m,
  input  logic [NUM_STATES-1:0][9:0]  mode_dz_im_e,
  output logic [15:0]                 bus_mantissa,
  output logic [9:0]                  bus_exponent,

  // State write from the lanes
  input  logic                        write,
  input  logic                        write_row,
  input  logic                        write_sample,
  input  logic                        sample_set,
  input  logic [NUM_STATES-1:0][31:0] row_result,
  input  logic [NUM_STATES-1:0][15:0] row_sample,

  // Sample port
  output logic                        sample_valid,
  input  logic                        sample_ready,
  output logic [NUM_STATES*16-1:0]    sample_data
);

  localparam int ROWS = NUM_STATES / LANES;

  logic [NUM_STATES-1:0][31:0] states;

  // ===========================================================================
  // States
  // ===========================================================================

  // Row enables. Each row and sample gate is also open while rst_n is low, so
  // that its reset registers see clock edges during reset as free-running
  // registers do.
  logic [NUM_STATES-1:0] host_write;
  logic [NUM_STATES-1:0] row_enable;
  logic [NUM_STATES-1:0] row_clk;

  always_comb begin
    for (int r = 0; r < NUM_STATES; r++) begin
      host_write[r] = state_we && (int'(state_index) == r);
      row_enable[r] = host_write[r] || (write && (r / LANES == int'(write_row))) || !rst_n;
    end
  end

  clock_gate u_cg_row0 (
    .clk       (clk),
    .enable    (row_enable[0]),
    .test_mode (test_mode),
    .gclk      (row_clk[0])
  );

  clock_gate u_cg_row1 (
    .clk       (clk),
    .enable    (row_enable[1]),
    .test_mode (test_mode),
    .gclk      (row_clk[1])
  );

  clock_gate u_cg_row2 (
    .clk       (clk),
    .enable    (row_enable[2]),
    .test_mode (test_mode),
    .gclk      (row_clk[2])
  );

  clock_gate u_cg_row3 (
    .clk       (clk),
    .enable    (row_enable[3]),
    .test_mode (test_mode),
    .gclk      (row_clk[3])
  );

  clock_gate u_cg_row4 (
    .clk       (clk),
    .enable    (row_enable[4]),
    .test_mode (test_mode),
    .gclk      (row_clk[4])
  );

  clock_gate u_cg_row5 (
    .clk       (clk),
    .enable    (row_enable[5]),
    .test_mode (test_mode),
    .gclk      (row_clk[5])
  );

  // Host data wins over lane data
  for (genvar r = 0; r < NUM_STATES; r++) begin : g_row
    logic [31:0] state_q;

    always_ff @(posedge row_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= '0;
      end else if (host_write[r]) begin
        state_q <= state_wdata;
      end else begin
        state_q <= row_result[r];
      end
    end

    assign states[r] = state_q;
  end

  assign state_all = states;

  // ===========================================================================
  // Block exponent
  // ===========================================================================

  logic [15:0] sign_change;
  logic [4:0]  exponent_next;

  // Bit j is set where some state changes sign between bits j+16 and j+15
  always_comb begin
    sign_change = '0;
    for (int i = 0; i < NUM_STATES; i++) begin
      sign_change = sign_change | (states[i][31:16] ^ states[i][30:15]);
    end
  end

  always_comb begin
    exponent_next = '0;
    for (int j = 0; j < 16; j++) begin
      if (sign_change[j]) begin
        exponent_next = 5'(j + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_exponent <= '0;
    end else if (exponent_load) begin
      block_exponent <= exponent_next;
    end
  end

  // ===========================================================================
  // Broadcast register
  // ===========================================================================

  // Indexes 6 and 7 select zero
  logic [7:0][31:0]   state_choice;
  logic [7:0][15:0]   re_m_choice;
  logic [7:0][9:0]    re_e_choice;
  logic [7:0][15:0]   im_m_choice;
  logic [7:0][9:0]    im_e_choice;
  logic signed [31:0] selected_state;
  logic [15:0]        state_mantissa;
  logic [9:0]         bus_exponent_early;

  always_comb begin
    state_choice = '0;
    re_m_choice  = '0;
    re_e_choice  = '0;
    im_m_choice  = '0;
    im_e_choice  = '0;
    for (int k = 0; k < NUM_STATES; k++) begin
      state_choice[k] = states[k];
      re_m_choice[k]  = mode_dz_re_m[k];
      re_e_choice[k]  = mode_dz_re_e[k];
      im_m_choice[k]  = mode_dz_im_m[k];
      im_e_choice[k]  = mode_dz_im_e[k];
    end
  end

  assign selected_state = state_choice[bus_index];
  assign state_mantissa = 16'(selected_state >>> block_exponent);

  logic bus_clk;

  clock_gate u_cg_bus (
    .clk       (clk),
    .enable    (bus_load),
    .test_mode (test_mode),
    .gclk      (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (bus_state) begin
      bus_mantissa       <= state_mantissa;
      bus_exponent_early <= '0;
    end else if (bus_imag) begin
      bus_mantissa       <= im_m_choice[bus_index];
      bus_exponent_early <= im_e_choice[bus_index];
    end else begin
      bus_mantissa       <= re_m_choice[bus_index];
      bus_exponent_early <= re_e_choice[bus_index];
    end
  end

  // The lanes use the exponent one stage after the mantissa.
  always_ff @(posedge clk) begin
    bus_exponent <= bus_exponent_early;
  end

  // ===========================================================================
  // Sample output
  // ===========================================================================

  // One group of LANES samples for each row of lanes
  logic [ROWS-1:0] sample_enable;
  logic [ROWS-1:0] sample_clk;

  always_comb begin
    for (int q = 0; q < ROWS; q++) begin
      sample_enable[q] = (write && write_sample && (int'(write_row) == q)) || !rst_n;
    end
  end

  clock_gate u_cg_sample0 (
    .clk       (clk),
    .enable    (sample_enable[0]),
    .test_mode (test_mode),
    .gclk      (sample_clk[0])
  );

  if (ROWS == 2) begin : g_upper_sample

    clock_gate u_cg_sample1 (
      .clk       (clk),
      .enable    (sample_enable[1]),
      .test_mode (test_mode),
      .gclk      (sample_clk[1])
    );

  end

  for (genvar r = 0; r < NUM_STATES; r++) begin : g_sample
    logic [15:0] sample_q;

    always_ff @(posedge sample_clk[r / LANES] or negedge rst_n) begin
      if (!rst_n) begin
        sample_q <= '0;
      end else begin
        sample_q <= row_sample[r];
      end
    end

    assign sample_data[16*r +: 16] = sample_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (sample_set) begin
      sample_valid <= 1'b1;
    end else if (sample_ready) begin
      sample_valid <= 1'b0;
    end
  end

endmodule
