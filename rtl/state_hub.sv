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

  logic [NUM_STATES-1:0][31:0] states;

  // ===========================================================================
  // States
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      states <= '0;
    end else begin
      for (int r = 0; r < NUM_STATES; r++) begin
        if (state_we && (int'(state_index) == r)) begin
          states[r] <= state_wdata;
        end else if (write && (r / LANES == int'(write_row))) begin
          states[r] <= row_result[r];
        end
      end
    end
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

  always_ff @(posedge clk) begin
    if (bus_load) begin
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
  end

  // The lanes use the exponent one stage after the mantissa.
  always_ff @(posedge clk) begin
    bus_exponent <= bus_exponent_early;
  end

  // ===========================================================================
  // Sample output
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
    end else if (write && write_sample) begin
      for (int r = 0; r < NUM_STATES; r++) begin
        if (r / LANES == int'(write_row)) begin
          sample_data[16*r +: 16] <= row_sample[r];
        end
      end
    end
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
