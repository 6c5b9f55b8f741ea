// ===========================================================================
// tb.sv : host path across a reset of one domain
// ===========================================================================

`timescale 1ns/1ps

module bench #(
  parameter string   ORDER               = "equal delays",
  parameter realtime CORE_SYNC_DELAY     = 0.2,
  parameter realtime CORE_AXI_SYNC_DELAY = 0.2,
  parameter realtime CLK_SIDE_DELAY      = 0.2,
  parameter realtime AXI_SIDE_DELAY      = 0.2,
  parameter realtime STAGING_DELAY       = 0.2,
  parameter bit      GATES               = 1'b0,
  parameter realtime READY_DELAY         = 0.0,
  parameter realtime STATE_DELAY         = 0.0
) (
  input  logic clk,
  input  logic axi_clk,
  output int   passed,
  output int   failed,
  output logic done
);
  import plumbago_pkg::*;

  localparam realtime SYNC_DELAY = 0.2;
  localparam longint  AXI_PERIOD = 14814;
  localparam int      TIMEOUT    = 64;
  localparam int      READY_WAIT = 2;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_FAULT      = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_CTRL       = 16'h0100;
  localparam logic [15:0] ADDR_STATE0     = 16'h0120;
  localparam logic [15:0] ADDR_STATE1     = 16'h0124;
  localparam logic [15:0] ADDR_STATE2     = 16'h0128;
  localparam logic [31:0] ID_VALUE        = 32'h504C_4D01;

  typedef struct packed {
    logic        write;
    logic [13:0] addr;
    logic [31:0] data;
  } access_t;

  typedef enum logic [1:0] {
    TOP_POWER_CTRL = 2'd1,
    TOP_FAULT      = 2'd2,
    TOP_IRQ_ENABLE = 2'd3
  } top_kind_t;

  typedef struct packed {
    top_kind_t kind;
    logic      data;
  } top_write_t;

  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        core_rst_n;

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        on_write;
  logic        on_wdata;
  logic        fault_clear;
  logic        irq_enable_write;
  logic        irq_enable_wdata;
  logic        irq_enable;

  logic        host_valid;
  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;

  host_path #(
    .SYNC_DELAY          (SYNC_DELAY),
    .CORE_SYNC_DELAY     (CORE_SYNC_DELAY),
    .CORE_AXI_SYNC_DELAY (CORE_AXI_SYNC_DELAY),
    .CLK_SIDE_DELAY      (CLK_SIDE_DELAY),
    .AXI_SIDE_DELAY      (AXI_SIDE_DELAY),
    .STAGING_DELAY       (STAGING_DELAY),
    .GATES               (GATES),
    .READY_DELAY         (READY_DELAY),
    .STATE_DELAY         (STATE_DELAY)
  ) u_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_rst_n         (core_rst_n),
    .on_write           (on_write),
    .on_wdata           (on_wdata),
    .fault_clear        (fault_clear),
    .irq_enable_write   (irq_enable_write),
    .irq_enable_wdata   (irq_enable_wdata),
    .power_on           (1'b1),
    .rail_lost          (1'b0),
    .irq_enable         (irq_enable),
    .power_state        (PWR_ON),
    .rail_good_sync     (1'b1),
    .isolation          (1'b0),
    .power_solver_reset (1'b0),
    .rail_req           (1'b1),
    .solver_on          (1'b1),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_done          (host_done),
    .host_rdata         (host_rdata),
    .host_error         (1'b0)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  string      point;
  int         point_errors;
  bit         armed;

  access_t    accepted[$];
  access_t    solver_seen[$];
  longint     solver_taken_at[$];
  longint     solver_done_at[$];
  top_write_t top_seen[$];
  bit         outstanding[$];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string what);
    point_errors++;
    if (point_errors <= 3)
      $display("host_reset: FAIL %s, %s: %s", point, ORDER, what);
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      2'b01:       return "EXOKAY";
      default:     return $sformatf("%b", resp);
    endcase
  endfunction

  function automatic logic [31:0] solver_data(logic [13:0] addr);
    return {14'h1695, addr, 4'hC};
  endfunction

  function automatic string describe(access_t access);
    if (access.write)
      return $sformatf("write of 0x%08h to 0x%04h", access.data, {access.addr, 2'b00});
    return $sformatf("read of 0x%04h", {access.addr, 2'b00});
  endfunction

  function automatic string top_name(top_write_t entry);
    case (entry.kind)
      TOP_POWER_CTRL: return $sformatf("POWER_CTRL write (on_write, ON = %0d)", entry.data);
      TOP_FAULT:      return "FAULT clear (fault_clear)";
      default:        return $sformatf("IRQ_ENABLE write (irq_enable_write, %0d)", entry.data);
    endcase
  endfunction

  // ==========================================================================
  // Solver host port
  // ==========================================================================

  logic        solver_rst_n;
  int          solver_latency;
  int          solver_count;
  logic        solver_write;
  logic [13:0] solver_addr;

  assign #(CLK_SIDE_DELAY) solver_rst_n = core_rst_n;

  // Held in reset with the core, which drops an access in flight
  always @(posedge clk or negedge solver_rst_n) begin
    if (!solver_rst_n) begin
      solver_count <= 0;
      host_done    <= 1'b0;
      host_rdata   <= '0;
    end else begin
      host_done  <= 1'b0;
      host_rdata <= '0;
      if (host_valid) begin
        solver_count <= solver_latency;
        solver_write <= host_write;
        solver_addr  <= host_addr;
      end else if (solver_count == 1) begin
        solver_count <= 0;
        host_done    <= 1'b1;
        host_rdata   <= solver_write ? 32'd0 : solver_data(solver_addr);
      end else if (solver_count > 1) begin
        solver_count <= solver_count - 1;
      end
    end
  end

  // ==========================================================================
  // IRQ_ENABLE
  // ==========================================================================

  logic irq_rst_n;

  assign #(CLK_SIDE_DELAY) irq_rst_n = core_rst_n;

  // As at the power controller, cleared by the core reset
  always @(posedge clk or negedge irq_rst_n) begin
    if (!irq_rst_n)
      irq_enable <= 1'b0;
    else if (irq_enable_write)
      irq_enable <= irq_enable_wdata;
  end

  // ==========================================================================
  // Recorders
  // ==========================================================================

  always @(posedge clk) begin
    if (armed) begin
      if (host_valid === 1'b1) begin
        solver_seen.push_back('{host_write, host_addr, host_write ? host_wdata : 32'd0});
        solver_taken_at.push_back(now_ps());
      end
      if (host_done === 1'b1)
        solver_done_at.push_back(now_ps());
      if (on_write === 1'b1)
        top_seen.push_back('{TOP_POWER_CTRL, on_wdata});
      if (fault_clear === 1'b1)
        top_seen.push_back('{TOP_FAULT, 1'b1});
      if (irq_enable_write === 1'b1)
        top_seen.push_back('{TOP_IRQ_ENABLE, irq_enable_wdata});
      if (host_valid === 1'bx || on_write === 1'bx || fault_clear === 1'bx || irq_enable_write === 1'bx)
        fail("unknown strobe toward the solver or the always-on registers");
    end
  end

  // Every solver access and always-on write must belong to an accepted access,
  // in order, each at most once
  function automatic void check_records();
    top_write_t expected[$];
    int         next;
    int         found;

    next = 0;
    foreach (solver_seen[i]) begin
      found = -1;
      for (int j = next; j < accepted.size(); j++)
        if (accepted[j].addr[13:6] != 0 && accepted[j] == solver_seen[i]) begin
          found = j;
          break;
        end
      if (found < 0)
        fail($sformatf("solver received a %s that no accepted access accounts for", describe(solver_seen[i])));
      else
        next = found + 1;
    end

    foreach (accepted[i])
      if (accepted[i].write && accepted[i].addr[13:6] == 0)
        case (accepted[i].addr[5:0])
          6'd1: expected.push_back('{TOP_POWER_CTRL, accepted[i].data[0]});
          6'd3: if (accepted[i].data[0]) expected.push_back('{TOP_FAULT, 1'b1});
          6'd4: expected.push_back('{TOP_IRQ_ENABLE, accepted[i].data[0]});
          default: ;
        endcase

    next = 0;
    foreach (top_seen[i]) begin
      found = -1;
      for (int j = next; j < expected.size(); j++)
        if (expected[j] == top_seen[i]) begin
          found = j;
          break;
        end
      if (found < 0)
        fail($sformatf("%s that no accepted access accounts for", top_name(top_seen[i])));
      else
        next = found + 1;
    end

    if (outstanding.size() != 0)
      fail($sformatf("%0d accepted access(es) never answered", outstanding.size()));
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================

  longint core_fall;
  longint core_arrival;
  longint core_release;
  longint rvalid_rise;
  longint bvalid_rise;
  int     core_edges;
  int     release_edges;
  bit     core_ready_check;
  bit     axi_reset_seen;
  bit     held_b;
  bit     held_r;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  always @(negedge axi_rst_n) begin
    axi_reset_seen = 1'b1;
    outstanding.delete();
  end

  // A response is offered at the edge that loads it. The gate netlist's
  // outputs change a clock-to-output delay after that edge, so the edge's
  // time is kept rather than that of the output.
  longint axi_edge;

  always @(posedge axi_clk)
    axi_edge = now_ps();

  always @(posedge s_axi_rvalid)
    if (rvalid_rise < 0)
      rvalid_rise = axi_edge;

  always @(posedge s_axi_bvalid)
    if (bvalid_rise < 0)
      bvalid_rise = axi_edge;

  always @(posedge axi_clk) begin
    if (armed) begin
      if (held_b && !axi_reset_seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail($sformatf("write response %s changed to BVALID %b %s before it was taken",
                       resp_name(held_bresp), s_axi_bvalid, resp_name(s_axi_bresp)));
      if (held_r && !axi_reset_seen
          && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
        fail($sformatf("read response %s 0x%08h changed to RVALID %b %s 0x%08h before it was taken",
                       resp_name(held_rresp), held_rdata, s_axi_rvalid, resp_name(s_axi_rresp), s_axi_rdata));

      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("AWREADY %b and WREADY %b differ", s_axi_awready, s_axi_wready));
      if (core_ready_check && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        if (rst_n === 1'b0)
          fail($sformatf("AWREADY %b WREADY %b ARREADY %b after the edge %0d after the core reset reached the AXI side",
                         s_axi_awready, s_axi_wready, s_axi_arready, core_edges));
        else
          fail($sformatf("AWREADY %b WREADY %b ARREADY %b after the edge %0d after rst_n rose, expected low until the third",
                         s_axi_awready, s_axi_wready, s_axi_arready, release_edges));
      end

      if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1) begin
        accepted.push_back('{1'b1, s_axi_awaddr[15:2], s_axi_wdata});
        outstanding.push_back(1'b1);
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        accepted.push_back('{1'b0, s_axi_araddr[15:2], 32'd0});
        outstanding.push_back(1'b0);
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (outstanding.size() == 0 || outstanding[0] != 1'b1)
          fail($sformatf("write response %s with no accepted write", resp_name(s_axi_bresp)));
        else
          void'(outstanding.pop_front());
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (outstanding.size() == 0 || outstanding[0] != 1'b0)
          fail($sformatf("read response %s 0x%08h with no accepted read", resp_name(s_axi_rresp), s_axi_rdata));
        else
          void'(outstanding.pop_front());
      end
    end

    held_b     = s_axi_bvalid === 1'b1 && !s_axi_bready;
    held_bresp = s_axi_bresp;
    held_r     = s_axi_rvalid === 1'b1 && !s_axi_rready;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;

    axi_reset_seen = !axi_rst_n;

    // Readies low from the second edge after the core reset reaches the AXI
    // side until the third after rst_n rises. Edges after the arrival count
    // even once rst_n has risen again, so that a pulse shorter than two
    // cycles is held to the same rule.
    if (now_ps() > core_arrival)
      core_edges++;
    if (rst_n === 1'b1 && now_ps() > core_release)
      release_edges++;
    core_ready_check = core_edges >= 2 && release_edges < 3;
  end

  // Every AXI output low while axi_rst_n is low, past the tree's delay
  logic axi_rst_late_n;

  assign #(SYNC_DELAY + STAGING_DELAY + 0.05) axi_rst_late_n = axi_rst_n;

  always @(axi_rst_late_n or s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp
           or s_axi_arready or s_axi_rvalid or s_axi_rresp or s_axi_rdata)
    if (armed && axi_rst_n === 1'b0 && axi_rst_late_n === 1'b0
        && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
            s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata} !== '0)
      fail("an AXI output is not low while axi_rst_n is low");

  // ==========================================================================
  // Master
  // ==========================================================================

  longint ar_edge;
  longint aw_edge;
  longint b_edge;

  task automatic wait_until(longint when);
    if (when > now_ps())
      #((when - now_ps()) / 1000.0);
  endtask

  task automatic master_idle();
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // Responses are taken READY_WAIT cycles after they are offered, so that
  // an offered response is seen to hold
  task automatic write_access(input logic [15:0] addr, input logic [31:0] data,
                              output logic [1:0] resp, output bit answered);
    int waited;

    answered = 1'b0;
    resp     = 'x;
    @(posedge axi_clk);
    #1;
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < TIMEOUT);
    bvalid_rise = -1;
    aw_edge     = now_ps();
    b_edge      = now_ps();
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (waited >= TIMEOUT) begin
      fail($sformatf("write of 0x%08h to 0x%04h never accepted", data, addr));
      return;
    end

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT);
    if (s_axi_bvalid !== 1'b1)
      return;
    repeat (READY_WAIT) @(posedge axi_clk);
    #1 s_axi_bready = 1'b1;
    @(posedge axi_clk);
    b_edge   = now_ps();
    resp     = s_axi_bresp;
    answered = s_axi_bvalid === 1'b1;
    #1 s_axi_bready = 1'b0;
  endtask

  task automatic read_access(input logic [15:0] addr, output logic [1:0] resp,
                             output logic [31:0] data, output bit answered);
    int waited;

    answered = 1'b0;
    resp     = 'x;
    data     = 'x;
    @(posedge axi_clk);
    #1;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < TIMEOUT);
    rvalid_rise = -1;
    ar_edge     = now_ps();
    #1 s_axi_arvalid = 1'b0;
    if (waited >= TIMEOUT) begin
      fail($sformatf("read of 0x%04h never accepted", addr));
      return;
    end

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT);
    if (s_axi_rvalid !== 1'b1)
      return;
    repeat (READY_WAIT) @(posedge axi_clk);
    #1 s_axi_rready = 1'b1;
    @(posedge axi_clk);
    resp     = s_axi_rresp;
    data     = s_axi_rdata;
    answered = s_axi_rvalid === 1'b1;
    #1 s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    bit         answered;

    write_access(addr, data, resp, answered);
    if (!answered)
      fail($sformatf("write of 0x%08h to 0x%04h never answered", data, addr));
    else if (resp !== expected)
      fail($sformatf("write of 0x%08h to 0x%04h answered %s, expected %s",
                     data, addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [1:0] expected, input logic [31:0] value);
    logic [1:0]  resp;
    logic [31:0] data;
    bit          answered;

    read_access(addr, resp, data, answered);
    if (!answered)
      fail($sformatf("read of 0x%04h never answered", addr));
    else if (resp !== expected || data !== value)
      fail($sformatf("read of 0x%04h answered %s 0x%08h, expected %s 0x%08h",
                     addr, resp_name(resp), data, resp_name(expected), value));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic full_reset();
    @(posedge axi_clk);
    #2;
    master_idle();
    test_mode    = 1'b0;
    core_fall    = now_ps();
    core_arrival = core_fall + longint'((CORE_SYNC_DELAY + AXI_SIDE_DELAY) * 1000.0);
    core_edges   = 0;
    rst_n        = 1'b0;
    axi_rst_n    = 1'b0;
    repeat (5) @(posedge axi_clk);
    #2;
    core_release  = now_ps();
    release_edges = 0;
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    repeat (5) @(posedge axi_clk);
    #1;
    accepted.delete();
    solver_seen.delete();
    solver_taken_at.delete();
    solver_done_at.delete();
    top_seen.delete();
    outstanding.delete();
    solver_latency = 3;
  endtask

  // Cases 1 and 3: rst_n alone while a solver read (case 1) or write (case
  // 3) waits. The core reset falls at the axi_clk edge `edges` after the
  // access's handshake plus `offset` ps, and the other kind of access to
  // 0x0124 is presented from the next edge. A negative `edges` runs the
  // sequence without the reset.
  localparam logic [31:0] CUT_WDATA = 32'h0000_0555;

  int response_edges [2];

  task automatic core_reset_case(input bit cut_write, input int edges, input longint offset);
    logic [1:0]  cut_resp;
    logic [31:0] cut_data;
    bit          cut_answered;
    logic [1:0]  other_resp;
    logic [31:0] other_data;
    bit          other_answered;
    logic [31:0] expected_data;
    longint      handshake;
    longint      offered_at;
    string       name;
    string       other_name;
    string       offered;
    string       answer;

    full_reset();
    read_expect(ADDR_STATE0, RESP_OKAY, solver_data(ADDR_STATE0[15:2]));
    read_expect(ADDR_STATE2, RESP_OKAY, solver_data(ADDR_STATE2[15:2]));
    solver_latency = 14;
    ar_edge        = -1;
    aw_edge        = -1;

    fork
      if (cut_write)
        write_access(ADDR_STATE1, CUT_WDATA, cut_resp, cut_answered);
      else
        read_access(ADDR_STATE1, cut_resp, cut_data, cut_answered);

      if (edges >= 0) begin
        wait ((cut_write ? aw_edge : ar_edge) >= 0);
        wait_until((cut_write ? aw_edge : ar_edge) + edges * AXI_PERIOD + offset);
        drive_rst_n(1'b0);
        repeat (6) @(posedge axi_clk);
        #2 drive_rst_n(1'b1);
      end

      if (edges >= 0) begin
        wait (rst_n === 1'b0);
        if (cut_write)
          read_access(ADDR_STATE1, other_resp, other_data, other_answered);
        else
          write_access(ADDR_STATE1, 32'h0000_0777, other_resp, other_answered);
      end
    join
    solver_latency = 3;

    handshake  = cut_write ? aw_edge : ar_edge;
    offered_at = cut_write ? bvalid_rise : rvalid_rise;
    name       = cut_write ? "write to 0x0124" : "read of 0x0124";
    other_name = cut_write ? "read" : "write";

    // Writes answer with zero data, so the data compare holds for them too
    expected_data = cut_write ? 32'd0 : solver_data(ADDR_STATE1[15:2]);
    if (cut_write)
      cut_data = 32'd0;
    answer = cut_write ? resp_name(cut_resp) : $sformatf("%s 0x%08h", resp_name(cut_resp), cut_data);

    if (edges < 0) begin
      response_edges[cut_write] = int'((offered_at - handshake) / AXI_PERIOD);
      if (!cut_answered || cut_resp !== RESP_OKAY || cut_data !== expected_data)
        fail($sformatf("slow %s without a reset answered %s, expected OKAY", name, answer));
      return;
    end

    // A response offered before the core reset reaches the AXI side may
    // still be the solver's own
    if (offered_at < core_fall)
      offered = $sformatf("offered %0.3f ns before rst_n fell", (core_fall - offered_at) / 1000.0);
    else
      offered = $sformatf("offered %0.3f ns after rst_n fell", (offered_at - core_fall) / 1000.0);

    if (!cut_answered)
      fail($sformatf("%s cut off by the core reset never answered", name));
    else if (offered_at < core_fall) begin
      if (cut_resp !== RESP_OKAY || cut_data !== expected_data)
        fail($sformatf("%s answered %s (%s), expected OKAY%s", name, answer, offered,
                       cut_write ? "" : $sformatf(" 0x%08h", expected_data)));
    end else if (offered_at <= core_arrival) begin
      if (!(cut_resp === RESP_SLVERR && cut_data === 32'd0)
          && !(cut_resp === RESP_OKAY && cut_data === expected_data))
        fail($sformatf("%s answered %s (%s), expected SLVERR%s or OKAY%s", name, answer, offered,
                       cut_write ? "" : " 0", cut_write ? "" : $sformatf(" 0x%08h", expected_data)));
    end else if (cut_resp !== RESP_SLVERR || cut_data !== 32'd0)
      fail($sformatf("%s answered %s (%s), expected SLVERR%s", name, answer, offered, cut_write ? "" : " 0"));

    if (!other_answered)
      fail($sformatf("%s presented during the core reset never answered", other_name));
    else if (other_resp !== RESP_OKAY
             || (cut_write && other_data !== solver_data(ADDR_STATE1[15:2])))
      fail($sformatf("%s presented during the core reset answered %s, expected OKAY",
                     other_name, resp_name(other_resp)));

    read_expect(ADDR_STATE2, RESP_OKAY, solver_data(ADDR_STATE2[15:2]));
    repeat (8) @(posedge axi_clk);
    check_records();
  endtask

  // Case 2: axi_rst_n alone after a completed write, `offset` ps from the
  // axi_clk edge four cycles after the write's response was taken
  task automatic axi_reset_case(input bit fault, input longint offset);
    full_reset();
    if (fault)
      write_expect(ADDR_FAULT, 32'h0000_0001, RESP_OKAY);
    else
      write_expect(ADDR_CTRL, 32'h0000_0002, RESP_OKAY);

    wait_until(b_edge + 4 * AXI_PERIOD + offset);
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #2 axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);

    if (fault)
      read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
    else
      read_expect(ADDR_STATE2, RESP_OKAY, solver_data(ADDR_STATE2[15:2]));
    repeat (8) @(posedge axi_clk);
    check_records();
  endtask

  // Solver accesses of a kind and address seen by the solver stub
  function automatic int solver_count_of(access_t access);
    int count;

    count = 0;
    foreach (solver_seen[i])
      if (solver_seen[i] == access)
        count++;
    return count;
  endfunction

  // Case 4: axi_rst_n `offset` ps after the handshake of a solver write,
  // before the clk edge that takes it. The write must still reach the
  // solver, once, and its response is dropped.
  localparam logic [31:0] TAKE_WDATA = 32'h0000_0999;

  task automatic axi_take_case(input longint offset);
    logic [1:0] resp;
    bit         answered;
    access_t    write;
    int         count;

    full_reset();
    aw_edge = -1;

    fork
      write_access(ADDR_STATE1, TAKE_WDATA, resp, answered);

      begin
        wait (aw_edge >= 0);
        wait_until(aw_edge + offset);
        axi_rst_n = 1'b0;
        repeat (4) @(posedge axi_clk);
        #2 axi_rst_n = 1'b1;
      end
    join

    if (answered)
      fail($sformatf("write cut by axi_rst_n answered %s, expected no response", resp_name(resp)));

    write = '{1'b1, ADDR_STATE1[15:2], TAKE_WDATA};
    count = solver_count_of(write);
    if (count != 1)
      fail($sformatf("solver received the write taken before axi_rst_n %0d times, expected once", count));

    repeat (4) @(posedge axi_clk);
    read_expect(ADDR_STATE2, RESP_OKAY, solver_data(ADDR_STATE2[15:2]));
    repeat (8) @(posedge axi_clk);
    check_records();
  endtask

  // Case 5: axi_rst_n while a solver write runs, `offset` ps from the second
  // axi_clk edge after its handshake. A read presented after the release
  // must wait for the write's host_done.
  localparam int          LONG_LATENCY = 40;
  localparam logic [31:0] LONG_WDATA   = 32'h0000_0bbb;

  task automatic axi_running_case(input longint offset);
    logic [1:0]  write_resp;
    bit          write_answered;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    bit          read_answered;
    access_t     write;
    access_t     read;
    longint      write_taken;
    longint      write_done;
    longint      read_taken;

    full_reset();
    solver_latency = LONG_LATENCY;
    aw_edge        = -1;

    fork
      write_access(ADDR_STATE1, LONG_WDATA, write_resp, write_answered);

      begin
        wait (aw_edge >= 0);
        wait_until(aw_edge + 2 * AXI_PERIOD + offset);
        axi_rst_n = 1'b0;
        repeat (4) @(posedge axi_clk);
        #2 axi_rst_n = 1'b1;
        solver_latency = 3;
        read_access(ADDR_STATE2, read_resp, read_data, read_answered);
      end
    join
    solver_latency = 3;

    if (write_answered)
      fail($sformatf("write running at axi_rst_n answered %s, expected no response", resp_name(write_resp)));

    write       = '{1'b1, ADDR_STATE1[15:2], LONG_WDATA};
    read        = '{1'b0, ADDR_STATE2[15:2], 32'd0};
    write_taken = -1;
    read_taken  = -1;
    write_done  = -1;
    foreach (solver_seen[i]) begin
      if (solver_seen[i] == write && write_taken < 0)
        write_taken = solver_taken_at[i];
      if (solver_seen[i] == read && read_taken < 0)
        read_taken = solver_taken_at[i];
    end
    foreach (solver_done_at[i])
      if (write_taken >= 0 && solver_done_at[i] > write_taken && write_done < 0)
        write_done = solver_done_at[i];

    if (solver_count_of(write) != 1)
      fail($sformatf("solver received the running write %0d times, expected once", solver_count_of(write)));
    else if (write_done < 0)
      fail("write running at axi_rst_n never completed on clk");
    if (solver_count_of(read) != 1)
      fail($sformatf("solver received the read after axi_rst_n %0d times, expected once", solver_count_of(read)));
    else if (write_done >= 0 && read_taken < write_done)
      fail($sformatf("read after axi_rst_n taken %0.3f ns before the running write ended",
                     (write_done - read_taken) / 1000.0));

    if (!read_answered)
      fail("read after axi_rst_n never answered");
    else if (read_resp !== RESP_OKAY || read_data !== solver_data(ADDR_STATE2[15:2]))
      fail($sformatf("read after axi_rst_n answered %s 0x%08h, expected OKAY 0x%08h",
                     resp_name(read_resp), read_data, solver_data(ADDR_STATE2[15:2])));

    repeat (8) @(posedge axi_clk);
    check_records();
  endtask

  // Case 6: test_mode high. Accesses complete with both resets high, and
  // each reset is pulsed `offset` ps after an axi_clk edge while the
  // synchronizer taps are compared.
  task automatic test_mode_case(input longint offset);
    full_reset();
    test_mode = 1'b1;
    repeat (2) @(posedge axi_clk);
    read_expect(ADDR_STATE0, RESP_OKAY, solver_data(ADDR_STATE0[15:2]));
    write_expect(ADDR_STATE1, 32'h0000_0ccc, RESP_OKAY);
    read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);

    @(posedge axi_clk);
    wait_until(now_ps() + offset);
    rst_n = 1'b0;
    repeat (2) @(posedge axi_clk);
    wait_until(now_ps() + offset);
    rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);

    wait_until(now_ps() + offset);
    axi_rst_n = 1'b0;
    repeat (2) @(posedge axi_clk);
    wait_until(now_ps() + offset);
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);

    read_expect(ADDR_STATE2, RESP_OKAY, solver_data(ADDR_STATE2[15:2]));
    write_expect(ADDR_CTRL, 32'h0000_0002, RESP_OKAY);
    repeat (8) @(posedge axi_clk);
    test_mode = 1'b0;
    check_records();
  endtask

  // rst_n with the bookkeeping of the readies' check. An assertion also
  // restarts the count of edges after the release, so that the readies are
  // checked when it comes after the third.
  task automatic drive_rst_n(input logic level);
    if (level) begin
      core_release = now_ps();
    end else begin
      core_fall    = now_ps();
      core_arrival = core_fall + longint'((CORE_SYNC_DELAY + AXI_SIDE_DELAY) * 1000.0);
      core_edges   = 0;
    end
    release_edges = 0;
    rst_n         = level;
  endtask

  // Case 7: rst_n alone while a write of 1 to IRQ_ENABLE or a read of ID
  // waits. rst_n rises 3 ns after an axi_clk edge and falls again so that
  // u_rst_core's output falls `offset` ps from the third edge after that
  // one, the edge at which the readies may rise again.
  task automatic release_again_case(input bit read, input longint offset);
    logic [1:0]  resp;
    logic [31:0] data;
    bit          answered;
    longint      rise_edge;
    longint      again_arrival;
    longint      handshake;
    string       name;
    string       answer;
    string       normal;
    bit          is_normal;
    bit          is_error;
    top_write_t  irq_write;
    int          irq_writes;

    full_reset();
    ar_edge = -1;
    aw_edge = -1;
    data    = '0;

    @(posedge axi_clk);
    #2 drive_rst_n(1'b0);

    fork
      if (read)
        read_access(ADDR_ID, resp, data, answered);
      else
        write_access(ADDR_IRQ_ENABLE, 32'h0000_0001, resp, answered);

      begin
        repeat (4) @(posedge axi_clk);
        rise_edge = now_ps();
        #3 drive_rst_n(1'b1);
        wait_until(rise_edge + 3 * AXI_PERIOD + offset - longint'(CORE_SYNC_DELAY * 1000.0));
        drive_rst_n(1'b0);
        again_arrival = core_arrival;
        repeat (6) @(posedge axi_clk);
        #2 drive_rst_n(1'b1);
      end
    join

    handshake = read ? ar_edge : aw_edge;
    name      = read ? "read of ID" : "write of 1 to IRQ_ENABLE";
    normal    = read ? $sformatf("OKAY 0x%08h", ID_VALUE) : "OKAY";
    answer    = read ? $sformatf("%s 0x%08h", resp_name(resp), data) : resp_name(resp);
    is_normal = resp === RESP_OKAY && (!read || data === ID_VALUE);
    is_error  = resp === RESP_SLVERR && data === 32'd0;

    irq_write  = '{TOP_IRQ_ENABLE, 1'b1};
    irq_writes = 0;
    foreach (top_seen[i])
      if (top_seen[i] == irq_write)
        irq_writes++;

    // The port checks record the handshake, and one that never came was
    // reported by the access itself. An access accepted before the
    // assertion reaches the AXI side may be answered either way, and one
    // that a ready still high at the second edge after it accepts is cut off.
    if (accepted.size() != 0) begin
      if (!answered)
        fail($sformatf("%s accepted %0.3f ns after the assertion reached the AXI side never answered",
                       name, (handshake - again_arrival) / 1000.0));
      else if (handshake > core_release && !is_normal)
        fail($sformatf("%s accepted after the release answered %s, expected %s", name, answer, normal));
      else if (handshake > core_release && !read && irq_writes != 1)
        fail($sformatf("%s answered OKAY reached IRQ_ENABLE %0d times, expected once", name, irq_writes));
      else if (handshake < again_arrival && !is_normal && !is_error)
        fail($sformatf("%s accepted before the assertion reached the AXI side answered %s, expected %s or SLVERR%s",
                       name, answer, normal, read ? " 0" : ""));
      else if (handshake > again_arrival && handshake < core_release && !is_error)
        fail($sformatf("%s accepted at the edge %0d after the assertion reached the AXI side answered %s, expected SLVERR%s",
                       name, (handshake - again_arrival) / AXI_PERIOD + 1, answer, read ? " 0" : ""));
    end

    read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
    repeat (8) @(posedge axi_clk);
    check_records();
  endtask

  // Case 8: rst_n pulsed low once while a write of 1 to IRQ_ENABLE or a read
  // of ID waits. One or two reads of ID come first, so that the request and
  // acknowledge toggles stand at odd or even parity. The access is presented
  // 1 ns after an axi_clk edge, and rst_n falls `offset` ps after that edge
  // and rises `width` ps later.
  task automatic short_reset_case(input bit read, input bit odd, input longint offset, input longint width);
    logic [1:0]  resp;
    logic [31:0] data;
    bit          answered;
    int          reads;
    longint      start;
    longint      first_edge;
    longint      handshake;
    int          edge_number;
    bit          released_early;
    bit          cut;
    string       name;
    string       answer;
    string       normal;
    string       when;
    bit          is_normal;
    bit          is_error;
    top_write_t  irq_write;
    int          irq_writes;

    full_reset();
    reads = odd ? 1 : 2;
    repeat (reads) read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
    ar_edge = -1;
    aw_edge = -1;
    data    = '0;

    fork
      if (read)
        read_access(ADDR_ID, resp, data, answered);
      else
        write_access(ADDR_IRQ_ENABLE, 32'h0000_0001, resp, answered);

      begin
        @(posedge axi_clk);
        start = now_ps();
        wait_until(start + offset);
        drive_rst_n(1'b0);
        wait_until(start + offset + width);
        drive_rst_n(1'b1);
      end
    join

    // The exception for a release before the first edge is judged as
    // u_rst_core sees rst_n
    first_edge     = start + ((core_fall + longint'(CORE_SYNC_DELAY * 1000.0) - start) / AXI_PERIOD + 1) * AXI_PERIOD;
    released_early = core_release + longint'(CORE_SYNC_DELAY * 1000.0) < first_edge;

    handshake   = read ? ar_edge : aw_edge;
    edge_number = handshake > core_arrival ? int'((handshake - core_arrival) / AXI_PERIOD) + 1 : 0;
    name        = read ? "read of ID" : "write of 1 to IRQ_ENABLE";
    normal      = read ? $sformatf("OKAY 0x%08h", ID_VALUE) : "OKAY";
    answer      = read ? $sformatf("%s 0x%08h", resp_name(resp), data) : resp_name(resp);
    is_normal   = resp === RESP_OKAY && (!read || data === ID_VALUE);
    is_error    = resp === RESP_SLVERR && data === 32'd0;
    cut         = edge_number == 1 || (edge_number == 2 && !released_early) || handshake < core_release;
    if (edge_number == 0)
      when = "before the assertion reached the AXI side";
    else
      when = $sformatf("at the edge %0d after the assertion reached the AXI side (rst_n released %s the first edge)",
                       edge_number, released_early ? "before" : "after");

    irq_write  = '{TOP_IRQ_ENABLE, 1'b1};
    irq_writes = 0;
    foreach (top_seen[i])
      if (top_seen[i] == irq_write)
        irq_writes++;

    // An access accepted at the first or second edge after the assertion
    // reaches the AXI side, or before the release, is cut off. The exception
    // is one that a ready still high at the second edge accepts after a
    // release before the first.
    if (accepted.size() > reads) begin
      if (!answered)
        fail($sformatf("%s accepted %s never answered", name, when));
      else if (edge_number == 0 && !is_normal && !is_error)
        fail($sformatf("%s accepted %s answered %s, expected %s or SLVERR%s",
                       name, when, answer, normal, read ? " 0" : ""));
      else if (edge_number != 0 && cut && !is_error)
        fail($sformatf("%s accepted %s answered %s, expected SLVERR%s", name, when, answer, read ? " 0" : ""));
      else if (edge_number != 0 && !cut && !is_normal)
        fail($sformatf("%s accepted %s answered %s, expected %s", name, when, answer, normal));
      else if (!read && is_normal && irq_writes != 1)
        fail($sformatf("%s answered OKAY reached IRQ_ENABLE %0d times, expected once", name, irq_writes));
      else if (!read && is_error && irq_writes != 0)
        fail($sformatf("%s answered SLVERR reached IRQ_ENABLE %0d times, expected never", name, irq_writes));
    end

    read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
    repeat (8) @(posedge axi_clk);
    check_records();
  endtask

  // Case 9: a write of 1 to IRQ_ENABLE is presented 1 ns after an axi_clk
  // edge, with IRQ_ENABLE at 0 and the slave idle, and rst_n is pulsed low
  // `width` ps so that it rises `rise` ps from the next edge, the first at
  // which the write's ready can open. IRQ_ENABLE is read back after the
  // write's answer.
  task automatic skew_pulse_case(input longint rise, input longint width);
    logic [1:0]  resp;
    bit          answered;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    bit          read_answered;
    longint      start;
    longint      first_edge;
    int          edge_number;
    bit          released_early;
    bit          cut;
    string       when;
    bit          is_normal;
    bit          is_error;
    top_write_t  irq_write;
    int          irq_writes;

    full_reset();
    if (irq_enable !== 1'b0)
      fail($sformatf("IRQ_ENABLE %b after the reset, expected 0", irq_enable));
    aw_edge = -1;

    fork
      write_access(ADDR_IRQ_ENABLE, 32'h0000_0001, resp, answered);

      begin
        @(posedge axi_clk);
        start = now_ps();
        wait_until(start + AXI_PERIOD + rise - width);
        drive_rst_n(1'b0);
        wait_until(start + AXI_PERIOD + rise);
        drive_rst_n(1'b1);
      end
    join

    first_edge     = start + ((core_fall + longint'(CORE_SYNC_DELAY * 1000.0) - start) / AXI_PERIOD + 1) * AXI_PERIOD;
    released_early = core_release + longint'(CORE_SYNC_DELAY * 1000.0) < first_edge;
    edge_number    = aw_edge > core_arrival ? int'((aw_edge - core_arrival) / AXI_PERIOD) + 1 : 0;
    cut            = edge_number == 1 || (edge_number == 2 && !released_early) || aw_edge < core_release;
    is_normal      = resp === RESP_OKAY;
    is_error       = resp === RESP_SLVERR;
    if (edge_number == 0)
      when = "before the assertion reached the AXI side";
    else
      when = $sformatf("at the edge %0d after the assertion reached the AXI side (u_rst_core saw rst_n rise %s the first edge)",
                       edge_number, released_early ? "before" : "after");

    irq_write  = '{TOP_IRQ_ENABLE, 1'b1};
    irq_writes = 0;
    foreach (top_seen[i])
      if (top_seen[i] == irq_write)
        irq_writes++;

    if (accepted.size() != 0) begin
      if (!answered)
        fail($sformatf("write of 1 to IRQ_ENABLE accepted %s never answered", when));
      else if (!is_normal && !is_error)
        fail($sformatf("write of 1 to IRQ_ENABLE accepted %s answered %s, expected OKAY or SLVERR",
                       when, resp_name(resp)));
      else if (edge_number != 0 && cut && !is_error)
        fail($sformatf("write of 1 to IRQ_ENABLE accepted %s answered %s, expected SLVERR", when, resp_name(resp)));
      else if (edge_number != 0 && !cut && !is_normal)
        fail($sformatf("write of 1 to IRQ_ENABLE accepted %s answered %s, expected OKAY", when, resp_name(resp)));

      if (answered && is_normal && irq_writes != 1)
        fail($sformatf("write of 1 to IRQ_ENABLE answered OKAY reached it %0d times, expected once", irq_writes));
      if (answered && is_error && irq_writes != 0)
        fail($sformatf("write of 1 to IRQ_ENABLE answered SLVERR reached it %0d times, expected never", irq_writes));

      read_access(ADDR_IRQ_ENABLE, read_resp, read_data, read_answered);
      if (!read_answered)
        fail("read of IRQ_ENABLE after the write never answered");
      else if (answered && (is_normal || is_error)
               && (read_resp !== RESP_OKAY || read_data !== {31'd0, is_normal}))
        fail($sformatf("read of IRQ_ENABLE after the write answered %s answered %s 0x%08h, expected OKAY 0x%08h",
                       resp_name(resp), resp_name(read_resp), read_data, {31'd0, is_normal}));
    end

    repeat (8) @(posedge axi_clk);
    check_records();
  endtask

  int failed_in_case [1:9];

  task automatic finish_point(input int number);
    if (point_errors == 0) begin
      passed++;
    end else begin
      failed++;
      failed_in_case[number]++;
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // Reset times in ps from an axi_clk edge: 0.1 ns steps around the edge and
  // around the clk edge between, and points across the rest of the period
  longint offsets[$];
  longint take_offsets[$];
  longint test_offsets[$] = '{100, 3700, 7300, 7500, 11000};

  // Falls of u_rst_core's output in ps from the third edge after the
  // release, in 10 ps steps. The points lie 5 ps off the 10 ps grid, so that
  // neither that output nor the slave's input falls at the same time as an
  // edge, where the simulator's order of events would decide the outcome.
  longint again_offsets[$];

  // Falls of rst_n in ps from the edge before the waiting access, 5 ps off
  // the 10 ps grid for the same reason. The steps are 0.25 ns, and 0.05 ns
  // where the fall reaches the slave or the bridge near the clk edge between
  // two axi_clk edges or near the next axi_clk edge.
  longint short_offsets[$];
  longint short_widths[$] = '{500, 2500, 5000, 15000};

  // Rises of rst_n in ps from the edge at which the write's ready can open,
  // 5 ps off the 10 ps grid. The steps are 0.01 ns from 0.9 ns before to
  // 0.4 ns after that edge and the clk edges either side of it, where the
  // rise reaches a synchronizer near its clock edge, and 0.25 ns elsewhere.
  // Every fall comes at least 0.5 ns after the write is presented.
  localparam longint CLK_EDGES [3] = '{-AXI_PERIOD / 2, 0, AXI_PERIOD / 2};

  longint skew_rises[$];
  longint skew_widths[$] = '{500, 2500, 5000, 7500};
  longint rise;
  bit     kept;
  string  summary;

  initial begin
    passed = 0;
    failed = 0;
    done   = 1'b0;
    armed  = 1'b0;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    core_fall    = 0;
    core_arrival = 0;
    core_release = 0;
    core_edges   = 0;
    release_edges = 0;
    rvalid_rise  = -1;
    bvalid_rise  = -1;
    solver_latency = 3;
    master_idle();

    for (longint step = -1000; step <= 1000; step += 100)
      offsets.push_back(step);
    for (longint step = 6400; step <= 8400; step += 100)
      offsets.push_back(step);
    for (longint step = 2000; step <= 13000; step += 1000)
      if (step < 6000 || step > 9000)
        offsets.push_back(step);

    // Between the handshake edge and the clk edge 7.407 ns after it
    for (longint step = 100; step <= 1000; step += 100)
      take_offsets.push_back(step);
    for (longint step = 2000; step <= 6000; step += 1000)
      take_offsets.push_back(step);
    for (longint step = 6400; step <= 7400; step += 100)
      take_offsets.push_back(step);

    for (longint step = -655; step <= 655; step += 10)
      again_offsets.push_back(step);

    for (longint step = 5; step < AXI_PERIOD; step += 50)
      if (step % 250 == 5 || (step > 6500 && step < 7500) || step > 14000)
        short_offsets.push_back(step);

    for (longint step = 5; step < 16500; step += 10) begin
      rise = step - 8500;
      kept = step % 250 == 5;
      foreach (CLK_EDGES[i])
        if (rise > CLK_EDGES[i] - 900 && rise < CLK_EDGES[i] + 400)
          kept = 1'b1;
      if (kept)
        skew_rises.push_back(rise);
    end

    point = "start";
    full_reset();
    armed = 1'b1;

    for (int kind = 0; kind < 2; kind++) begin
      point        = kind ? "case 3 without reset" : "case 1 without reset";
      point_errors = 0;
      core_reset_case(kind, -1, 0);
      finish_point(kind ? 3 : 1);

      foreach (offsets[i]) begin
        point        = $sformatf("case %0d offset %0.1f ns from wait edge 3", kind ? 3 : 1, offsets[i] / 1000.0);
        point_errors = 0;
        core_reset_case(kind, 3, offsets[i]);
        finish_point(kind ? 3 : 1);
      end

      for (longint step = -1000; step <= 1000; step += 100) begin
        point        = $sformatf("case %0d offset %0.1f ns from response edge %0d", kind ? 3 : 1,
                                 step / 1000.0, response_edges[kind]);
        point_errors = 0;
        core_reset_case(kind, response_edges[kind], step);
        finish_point(kind ? 3 : 1);
      end
    end

    foreach (offsets[i]) begin
      point        = $sformatf("case 2 CTRL offset %0.1f ns", offsets[i] / 1000.0);
      point_errors = 0;
      axi_reset_case(1'b0, offsets[i]);
      finish_point(2);
    end

    foreach (offsets[i]) begin
      point        = $sformatf("case 2 FAULT offset %0.1f ns", offsets[i] / 1000.0);
      point_errors = 0;
      axi_reset_case(1'b1, offsets[i]);
      finish_point(2);
    end

    foreach (take_offsets[i]) begin
      point        = $sformatf("case 4 offset %0.1f ns after the write handshake", take_offsets[i] / 1000.0);
      point_errors = 0;
      axi_take_case(take_offsets[i]);
      finish_point(4);
    end

    foreach (offsets[i]) begin
      point        = $sformatf("case 5 offset %0.1f ns from running edge 2", offsets[i] / 1000.0);
      point_errors = 0;
      axi_running_case(offsets[i]);
      finish_point(5);
    end

    foreach (test_offsets[i]) begin
      point        = $sformatf("case 6 test_mode offset %0.1f ns", test_offsets[i] / 1000.0);
      point_errors = 0;
      test_mode_case(test_offsets[i]);
      finish_point(6);
    end

    for (int kind = 0; kind < 2; kind++)
      foreach (again_offsets[i]) begin
        point        = $sformatf("case 7 %s offset %0.3f ns from release edge 3", kind ? "read" : "write",
                                 again_offsets[i] / 1000.0);
        point_errors = 0;
        release_again_case(kind, again_offsets[i]);
        finish_point(7);
      end

    for (int kind = 0; kind < 2; kind++)
      for (int odd = 0; odd < 2; odd++)
        foreach (short_widths[j])
          foreach (short_offsets[i]) begin
            point        = $sformatf("case 8 %s %s, fall %0.3f ns, width %0.1f ns", kind ? "read" : "write",
                                     odd ? "odd" : "even", short_offsets[i] / 1000.0, short_widths[j] / 1000.0);
            point_errors = 0;
            short_reset_case(kind, odd, short_offsets[i], short_widths[j]);
            finish_point(8);
          end

    foreach (skew_widths[j])
      foreach (skew_rises[i])
        if (AXI_PERIOD + skew_rises[i] - skew_widths[j] >= 1500) begin
          point        = $sformatf("case 9 rise %0.3f ns, width %0.1f ns", skew_rises[i] / 1000.0,
                                   skew_widths[j] / 1000.0);
          point_errors = 0;
          skew_pulse_case(skew_rises[i], skew_widths[j]);
          finish_point(9);
        end

    summary = "";
    foreach (failed_in_case[number])
      if (failed_in_case[number] != 0)
        summary = {summary, $sformatf(", case %0d: %0d", number, failed_in_case[number])};
    $display("host_reset: %s: %0d passed, %0d failed%s", ORDER, passed, failed, summary);
    done = 1'b1;
  end

endmodule

// ===========================================================================
// Synchronizer bypass
// ===========================================================================

// Bound into every reset_sync of the path, so that each synchronizer the
// wiring has is checked under its own instance name
module sync_bypass_check (
  input logic rst_n_in,
  input logic test_mode,
  input logic rst_n_out
);

  string name;

  initial begin
    string path;
    int    last;
    int    first;

    path = $sformatf("%m");
    last = path.len() - 1;
    while (path[last] != "." && last > 0)
      last--;
    first = last - 1;
    while (path[first] != "." && first > 0)
      first--;
    name = path.substr(first + 1, last - 1);
  end

  always @(test_mode or rst_n_in or rst_n_out) begin
    #0.001;
    if (bench.armed && test_mode === 1'b1 && rst_n_out !== rst_n_in)
      bench.fail($sformatf("%s gives rst_n_out %b for rst_n_in %b with test_mode high",
                           name, rst_n_out, rst_n_in));
  end

endmodule

module tb;

  localparam int BENCHES = 13;

  logic clk;
  logic axi_clk;
  int   passed [BENCHES];
  int   failed [BENCHES];
  logic done [BENCHES];

  // axi_clk rises on every second rising edge of clk
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    #1;
    forever begin
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #3.704;
      clk = 1'b0;
      #3.703;
    end
  end

  // Reset tree orders, with the RTL units
  bench #(
    .ORDER ("equal delays")
  ) u_equal (.clk(clk), .axi_clk(axi_clk), .passed(passed[0]), .failed(failed[0]), .done(done[0]));

  bench #(
    .ORDER          ("clk side late 0.2"),
    .CLK_SIDE_DELAY (0.4)
  ) u_clk_late (.clk(clk), .axi_clk(axi_clk), .passed(passed[1]), .failed(failed[1]), .done(done[1]));

  bench #(
    .ORDER          ("AXI side late 0.2"),
    .AXI_SIDE_DELAY (0.4),
    .STAGING_DELAY  (0.4)
  ) u_axi_late (.clk(clk), .axi_clk(axi_clk), .passed(passed[2]), .failed(failed[2]), .done(done[2]));

  bench #(
    .ORDER          ("staging late 0.2"),
    .STAGING_DELAY  (0.4)
  ) u_staging_late (.clk(clk), .axi_clk(axi_clk), .passed(passed[3]), .failed(failed[3]), .done(done[3]));

  bench #(
    .ORDER          ("clk side and staging late 0.2"),
    .CLK_SIDE_DELAY (0.4),
    .STAGING_DELAY  (0.4)
  ) u_clk_staging_late (.clk(clk), .axi_clk(axi_clk), .passed(passed[4]), .failed(failed[4]), .done(done[4]));

  bench #(
    .ORDER          ("staging first, AXI side 0.2 later, clk side 0.4 later"),
    .STAGING_DELAY  (0.2),
    .AXI_SIDE_DELAY (0.4),
    .CLK_SIDE_DELAY (0.6)
  ) u_staging_first (.clk(clk), .axi_clk(axi_clk), .passed(passed[5]), .failed(failed[5]), .done(done[5]));

  // rst_n reaching the core reset's synchronizers 0.1 ns apart
  bench #(
    .ORDER               ("rst_n at the clk synchronizer first by 0.1"),
    .CORE_SYNC_DELAY     (0.2),
    .CORE_AXI_SYNC_DELAY (0.3)
  ) u_clk_sync_first (.clk(clk), .axi_clk(axi_clk), .passed(passed[11]), .failed(failed[11]), .done(done[11]));

  bench #(
    .ORDER               ("rst_n at the AXI synchronizer first by 0.1"),
    .CORE_SYNC_DELAY     (0.3),
    .CORE_AXI_SYNC_DELAY (0.2)
  ) u_axi_sync_first (.clk(clk), .axi_clk(axi_clk), .passed(passed[12]), .failed(failed[12]), .done(done[12]));

  // Data paths inside the slave's gate netlist, with equal tree delays
  bench #(
    .ORDER ("gates, equal data"),
    .GATES (1'b1)
  ) u_gates_equal (.clk(clk), .axi_clk(axi_clk), .passed(passed[6]), .failed(failed[6]), .done(done[6]));

  bench #(
    .ORDER       ("gates, readies late 0.1"),
    .GATES       (1'b1),
    .READY_DELAY (0.1)
  ) u_readies_late_1 (.clk(clk), .axi_clk(axi_clk), .passed(passed[7]), .failed(failed[7]), .done(done[7]));

  bench #(
    .ORDER       ("gates, readies late 0.2"),
    .GATES       (1'b1),
    .READY_DELAY (0.2)
  ) u_readies_late_2 (.clk(clk), .axi_clk(axi_clk), .passed(passed[8]), .failed(failed[8]), .done(done[8]));

  bench #(
    .ORDER       ("gates, state late 0.1"),
    .GATES       (1'b1),
    .STATE_DELAY (0.1)
  ) u_state_late_1 (.clk(clk), .axi_clk(axi_clk), .passed(passed[9]), .failed(failed[9]), .done(done[9]));

  bench #(
    .ORDER       ("gates, state late 0.2"),
    .GATES       (1'b1),
    .STATE_DELAY (0.2)
  ) u_state_late_2 (.clk(clk), .axi_clk(axi_clk), .passed(passed[10]), .failed(failed[10]), .done(done[10]));

  bind reset_sync sync_bypass_check u_bypass_check (.*);

  int total_passed;
  int total_failed;

  initial begin
    foreach (done[i])
      wait (done[i] === 1'b1);
    total_passed = 0;
    total_failed = 0;
    foreach (passed[i]) begin
      total_passed += passed[i];
      total_failed += failed[i];
    end
    $display("host_reset: %0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0)
      $error("host_reset: %0d sweep points failed", total_failed);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("host_reset: FAIL watchdog: the sweep did not finish");
    $error("host_reset: watchdog");
    $finish;
  end

endmodule
