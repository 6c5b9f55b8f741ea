// Release 1.8 (449cb41), kept as a bad input of the host reset test
// ===========================================================================
// axi_slave.sv : AXI4-Lite slave and access staging
// ===========================================================================

module axi_slave
  import plumbago_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        clear,
  output logic        core_down,
  output logic        request,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_full,
  input  logic        pending,
  input  logic [1:0]  response,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        rst_q;
  logic        core_rst_q;
  logic        core_up_q;
  logic        cut_q;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        write_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;
  logic        full_q;
  logic        write_taken;
  logic        read_taken;

  // Reset views
  // Both resets assert asynchronously, so the registers here read them only
  // through rst_q and core_up_q, which sample the synchronizers' outputs on
  // core_clk. core_clk is clk at plumbago, twice axi_clk's rate and in
  // phase, so each view changes only at a clock edge, the cycle after a
  // release included, and still passes a release on to the next axi_clk
  // edge. core_rst_q is the core reset's registered copy on axi_clk.
  always_ff @(posedge core_clk) begin
    rst_q     <= rst_n;
    core_up_q <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    core_rst_q <= core_rst_n;
  end

  assign clear     = ~rst_q;
  assign core_down = ~core_rst_q;

  // Handshakes
  assign write_taken = write_ready_q & s_axi_awvalid & s_axi_wvalid;
  assign read_taken  = read_ready_q & s_axi_arvalid;

  // Access sequence
  // Readies are registered, so a channel is opened one cycle after its valid
  // is seen. A write waits until address and data are both valid, which keeps
  // a master that holds back write data behind a read from locking up.
  always_ff @(posedge clk) begin
    if (clear) begin
      state_q       <= IDLE;
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
      rvalid_q      <= 1'b0;
      rresp_q       <= RESP_OKAY;
      rdata_q       <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (core_up_q & s_axi_awvalid & s_axi_wvalid) begin
            write_ready_q <= 1'b1;
            state_q       <= TAKE_WRITE;
          end else if (core_up_q & s_axi_arvalid) begin
            read_ready_q <= 1'b1;
            state_q      <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          if (write_taken) begin
            write_ready_q <= 1'b0;
            state_q       <= WAIT;
          end
        end

        TAKE_READ: begin
          if (read_taken) begin
            read_ready_q <= 1'b0;
            state_q      <= WAIT;
          end
        end

        WAIT: begin
          if (!pending || cut_q) begin
            if (write_q) begin
              bvalid_q <= 1'b1;
              bresp_q  <= response;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q  <= response;
              rdata_q  <= response_rdata;
            end
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          if (bvalid_q & s_axi_bready) begin
            bvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
          if (rvalid_q & s_axi_rready) begin
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Core reset cut
  // An access that the core reset meets before its response is offered is
  // answered SLVERR with zero data. The AXI side's own view of the core
  // reset is sampled here by this one register, which then overrides the
  // response that the bridge gave, so the answer never mixes a response
  // from before the reset with one from after it.
  always_ff @(posedge clk) begin
    if (clear)
      cut_q <= 1'b0;
    else if (state_q == WAIT)
      cut_q <= cut_q | ~core_rst_n;
    else if (state_q != RESPOND)
      cut_q <= 1'b0;
  end

  // Staging
  // Loaded while a channel is open, from the state alone, so that the clk
  // side finds the whole access whenever the request toggle has moved.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
      full_q  <= 1'b0;
    end else if (state_q == TAKE_WRITE) begin
      write_q <= 1'b1;
      addr_q  <= s_axi_awaddr[15:2];
      wdata_q <= s_axi_wdata;
      full_q  <= &s_axi_wstrb;
    end else if (state_q == TAKE_READ) begin
      write_q <= 1'b0;
      addr_q  <= s_axi_araddr[15:2];
      full_q  <= 1'b1;
    end
  end

  // Bridge side
  assign request      = ((state_q == TAKE_WRITE) & write_taken) | ((state_q == TAKE_READ) & read_taken);
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;
  assign access_full  = full_q;

  // Ports
  // Held low while the AXI reset is asserted, ahead of the synchronous clear
  assign s_axi_awready = write_ready_q & rst_n;
  assign s_axi_wready  = write_ready_q & rst_n;
  assign s_axi_arready = read_ready_q & rst_n;
  assign s_axi_bvalid  = bvalid_q & rst_n;
  assign s_axi_bresp   = (cut_q ? RESP_SLVERR : bresp_q) & {2{rst_n}};
  assign s_axi_rvalid  = rvalid_q & rst_n;
  assign s_axi_rresp   = (cut_q ? RESP_SLVERR : rresp_q) & {2{rst_n}};
  assign s_axi_rdata   = (cut_q ? 32'd0 : rdata_q) & {32{rst_n}};

endmodule
