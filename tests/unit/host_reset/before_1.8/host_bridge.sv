// Release 1.8 (449cb41), kept as a bad input of the host reset test
// ===========================================================================
// host_bridge.sv : host access transfer, decode and always-on registers
// ===========================================================================

module host_bridge
  import plumbago_pkg::*;
(
  input  logic        axi_clk,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_clear,
  input  logic        axi_core_down,
  input  logic        request,
  input  logic        access_write,
  input  logic [13:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic        access_full,
  output logic        pending,
  output logic [1:0]  response,
  output logic [31:0] response_rdata,

  output logic        on_write,
  output logic        on_wdata,
  output logic        fault_clear,
  output logic        irq_enable_write,
  output logic        irq_enable_wdata,
  input  logic        power_on,
  input  logic        rail_lost,
  input  logic        irq_enable,
  input  logic [2:0]  power_state,
  input  logic        rail_good_sync,
  input  logic        isolation,
  input  logic        solver_reset,
  input  logic        rail_req,
  input  logic        solver_on,

  output logic        host_valid,
  output logic        host_write,
  output logic [13:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata,
  input  logic        host_error
);

  localparam logic [31:0] ID_VALUE = 32'h504C_4D01;

  localparam logic [5:0] REG_ID           = 6'd0;
  localparam logic [5:0] REG_POWER_CTRL   = 6'd1;
  localparam logic [5:0] REG_POWER_STATUS = 6'd2;
  localparam logic [5:0] REG_FAULT        = 6'd3;
  localparam logic [5:0] REG_IRQ_ENABLE   = 6'd4;

  localparam logic [5:0] REG_SWAP_STEP    = 6'd6;
  localparam logic [5:0] REG_STATE0       = 6'd8;
  localparam logic [5:0] REG_STATE5       = 6'd13;

  logic        rst_q;
  logic        core_clear;
  logic        link_up;
  logic        req_q;
  logic        ack_q;
  logic        active_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        busy_q;
  logic        host_valid_q;
  logic        host_write_q;
  logic [13:0] host_addr_q;
  logic [31:0] host_wdata_q;

  logic        in_top;
  logic        top_mapped;
  logic        in_solver_regs;
  logic        solver_regs_mapped;
  logic        in_eigen;
  logic        in_exp_table;
  logic        in_sincos;
  logic        in_coef;
  logic        solver_mapped;
  logic [5:0]  offset;
  logic        take;
  logic        take_solver;
  logic        take_top;
  logic        finish_now;
  logic [1:0]  now_resp;
  logic [31:0] now_rdata;
  logic [31:0] top_rdata;
  logic        solver_end;
  logic        top_write;

  // Link resets
  // rst_n asserts asynchronously, so the link registers below clear
  // synchronously from its registered copy alone, so that all of them see
  // an assertion at the same edge, the cycle after a release included. While
  // one side is in reset, the other side's toggle follows it, which drops an
  // access that was not taken and leaves no stale request. Both clear when
  // both sides are in reset.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign core_clear = ~rst_q;
  assign link_up    = ~core_clear & ~axi_clear;

  // Request toggle on axi_clk
  // axi_clk is clk / 2 in phase, so both sides read each other's toggle
  // directly.
  always_ff @(posedge axi_clk) begin
    if (axi_clear & axi_core_down)
      req_q <= 1'b0;
    else if (axi_clear)
      req_q <= ack_q;
    else if (request)
      req_q <= ~req_q;
  end

  assign pending = req_q ^ ack_q;

  // Address decode
  assign offset             = access_addr[5:0];
  assign in_top             = (access_addr[13:6] == WIN_TOP_REGS[13:6]);
  assign top_mapped         = in_top & (offset <= REG_IRQ_ENABLE);
  assign in_solver_regs     = (access_addr[13:6] == WIN_SOLVER_REGS[13:6]);
  assign solver_regs_mapped = in_solver_regs
                            & ((offset <= REG_SWAP_STEP) | ((offset >= REG_STATE0) & (offset <= REG_STATE5)));
  assign in_eigen           = (access_addr[13:10] == WIN_EIGEN[13:10]);
  assign in_exp_table       = (access_addr[13:9] == WIN_EXP_TABLE[13:9]);
  assign in_sincos          = (access_addr[13:10] == WIN_SINCOS[13:10]);
  assign in_coef            = (access_addr[13:12] == WIN_COEF[13:12]) & (access_addr[11:10] != 2'b11);
  assign solver_mapped      = solver_regs_mapped | in_eigen | in_exp_table | in_sincos | in_coef;

  // Always-on registers
  always_comb begin
    case (offset)
      REG_ID:           top_rdata = ID_VALUE;
      REG_POWER_CTRL:   top_rdata = {31'd0, power_on};
      REG_POWER_STATUS: top_rdata = {24'd0, rail_req, solver_reset, isolation, rail_good_sync, 1'b0, power_state};
      REG_FAULT:        top_rdata = {31'd0, rail_lost};
      REG_IRQ_ENABLE:   top_rdata = {31'd0, irq_enable};
      default:          top_rdata = '0;
    endcase
  end

  // Access taken on clk
  assign take        = pending & ~busy_q & link_up;
  assign take_top    = take & top_mapped & (~access_write | access_full);
  assign take_solver = take & solver_mapped & (~access_write | access_full) & solver_on;
  assign finish_now  = take & ~take_solver;

  always_comb begin
    if (!(top_mapped | solver_mapped)) begin
      now_resp  = RESP_DECERR;
      now_rdata = '0;
    end else if (access_write & ~access_full) begin
      now_resp  = RESP_SLVERR;
      now_rdata = '0;
    end else if (top_mapped) begin
      now_resp  = RESP_OKAY;
      now_rdata = access_write ? 32'd0 : top_rdata;
    end else begin
      now_resp  = RESP_SLVERR;
      now_rdata = '0;
    end
  end

  assign top_write        = take_top & access_write;
  assign on_write         = top_write & (offset == REG_POWER_CTRL);
  assign on_wdata         = access_wdata[0];
  assign fault_clear      = top_write & (offset == REG_FAULT) & access_wdata[0];
  assign irq_enable_write = top_write & (offset == REG_IRQ_ENABLE);
  assign irq_enable_wdata = access_wdata[0];

  // Solver access
  // An access that isolation or reset cuts off is ended with SLVERR, since the
  // clamped host_done would never arrive.
  assign solver_end = busy_q & (host_done | ~solver_on);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      host_valid_q <= 1'b0;
      host_write_q <= 1'b0;
      host_addr_q  <= '0;
      host_wdata_q <= '0;
    end else begin
      host_valid_q <= take_solver;

      if (take_solver) begin
        busy_q       <= 1'b1;
        host_write_q <= access_write;
        host_addr_q  <= access_addr;
        host_wdata_q <= access_wdata;
      end else if (solver_end) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Acknowledge and response
  // A core reset answers the access in flight with the reset response,
  // SLVERR with zero data. active_q marks an access still owned by the AXI
  // side. After an AXI reset the access runs to its end on clk, but its
  // response is dropped and the toggle left alone.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      ack_q    <= axi_clear ? 1'b0 : req_q;
      active_q <= 1'b0;
      resp_q   <= RESP_SLVERR;
      rdata_q  <= '0;
    end else if (axi_clear) begin
      active_q <= 1'b0;
    end else if (finish_now) begin
      ack_q   <= ~ack_q;
      resp_q  <= now_resp;
      rdata_q <= now_rdata;
    end else if (take_solver) begin
      active_q <= 1'b1;
    end else if (solver_end) begin
      active_q <= 1'b0;
      if (active_q) begin
        ack_q <= ~ack_q;
        if (host_done & ~host_error) begin
          resp_q  <= RESP_OKAY;
          rdata_q <= host_write_q ? 32'd0 : host_rdata;
        end else begin
          resp_q  <= RESP_SLVERR;
          rdata_q <= '0;
        end
      end
    end
  end

  assign response       = resp_q;
  assign response_rdata = rdata_q;

  assign host_valid = host_valid_q;
  assign host_write = host_write_q;
  assign host_addr  = host_addr_q;
  assign host_wdata = host_wdata_q;

endmodule
