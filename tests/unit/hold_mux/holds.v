// ===========================================================================
// holds.v : registers with and without hold multiplexers
// ===========================================================================

module holds (clk, rst_n, en, d, t, q);
  input clk;
  input rst_n;
  input en;
  input [7:0] d;
  input t;
  output [7:0] q;
  wire en_n;
  wire [7:0] next;
  wire mix_n;
  wire load_n;
  wire keep_n;
  wire deep_a;
  wire deep_b;
  wire low_q_n;
  wire low_q;

  sg13g2_inv_1 en_inverter (.Y(en_n), .A(en));

  // mux2 hold
  sg13g2_mux2_1 mux_hold (.X(next[0]), .A0(q[0]), .A1(d[0]), .S(en));
  sg13g2_dfrbpq_1 \u_front.mux_q$_DFFE_PP_ (.Q(q[0]), .CLK(clk), .D(next[0]), .RESET_B(rst_n));

  // AND-OR hold through a22oi and inverter
  sg13g2_a22oi_1 mix (.Y(mix_n), .A1(en), .A2(d[1]), .B1(en_n), .B2(q[1]));
  sg13g2_inv_1 mix_inverter (.Y(next[1]), .A(mix_n));
  sg13g2_dfrbpq_1 \u_front.and_or_q$_DFFE_PP_ (.Q(q[1]), .CLK(clk), .D(next[1]), .RESET_B(rst_n));

  // o21ai with nand2 hold
  sg13g2_nand2_1 keep (.Y(keep_n), .A(en_n), .B(q[2]));
  sg13g2_o21ai_1 load (.Y(next[2]), .A1(en_n), .A2(d[2]), .B1(keep_n));
  sg13g2_dfrbpq_1 \u_front.nand_q$_DFFE_PP_ (.Q(q[2]), .CLK(clk), .D(next[2]), .RESET_B(rst_n));

  // set and hold
  sg13g2_or2_1 sticky (.X(next[3]), .A(q[3]), .B(en));
  sg13g2_dfrbpq_1 \u_back.sticky_q$_DFFE_PP_ (.Q(q[3]), .CLK(clk), .D(next[3]), .RESET_B(rst_n));

  // hold through Q_N
  sg13g2_inv_1 low_inverter (.Y(low_q), .A(low_q_n));
  sg13g2_mux2_1 low_hold (.X(next[4]), .A0(low_q), .A1(d[4]), .S(en));
  sg13g2_dfrbp_1 \u_back.low_q$_DFFE_PP_ (.Q(q[4]), .Q_N(low_q_n), .CLK(clk), .D(next[4]), .RESET_B(rst_n));

  // toggle, not a hold
  sg13g2_xor2_1 toggle (.X(next[5]), .A(q[5]), .B(t));
  sg13g2_dfrbpq_1 \u_back.toggle_q$_DFF_P_ (.Q(q[5]), .CLK(clk), .D(next[5]), .RESET_B(rst_n));

  // inverted feedback, not a hold
  sg13g2_a22oi_1 flip (.Y(next[6]), .A1(en), .A2(d[6]), .B1(en_n), .B2(q[6]));
  sg13g2_dfrbpq_1 \u_back.flip_q$_DFF_P_ (.Q(q[6]), .CLK(clk), .D(next[6]), .RESET_B(rst_n));

  // hold three cells back, outside the window
  sg13g2_buf_1 deep_first (.X(deep_a), .A(q[7]));
  sg13g2_buf_1 deep_second (.X(deep_b), .A(deep_a));
  sg13g2_mux2_1 deep_hold (.X(next[7]), .A0(deep_b), .A1(d[7]), .S(en));
  sg13g2_dfrbpq_1 \u_back.deep_q$_DFFE_PP_ (.Q(q[7]), .CLK(clk), .D(next[7]), .RESET_B(rst_n));

  // loads every cycle
  sg13g2_dfrbpq_1 \u_back.pipe_q$_DFF_P_ (.Q(), .CLK(clk), .D(d[5]), .RESET_B(rst_n));
endmodule
