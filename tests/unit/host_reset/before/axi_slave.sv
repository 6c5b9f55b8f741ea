// Release before the reset mend, kept as the bad input of the host reset test
// ===========================================================================
// axi_slave.sv : AXI4-Lite slave and access staging
// ===========================================================================

module axi_slave
  import plumbago_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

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

  // Access sequence
  // Readies are registered, so a channel is opened one cycle after its valid
  // is seen. A write waits until address and data are both valid, which keeps
  // a master that holds back write data behind a read from locking up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
      rvalid_q      <= 1'b0;
      rresp_q       <= RESP_OKAY;
      rdata_q       <= '0;
      write_q       <= 1'b0;
      addr_q        <= '0;
      wdata_q       <= '0;
      full_q        <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (link_up & s_axi_awvalid & s_axi_wvalid) begin
            write_ready_q <= 1'b1;
            state_q       <= TAKE_WRITE;
          end else if (link_up & s_axi_arvalid) begin
            read_ready_q <= 1'b1;
            state_q      <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          write_ready_q <= 1'b0;
          write_q       <= 1'b1;
          addr_q        <= s_axi_awaddr[15:2];
          wdata_q       <= s_axi_wdata;
          full_q        <= &s_axi_wstrb;
          state_q       <= WAIT;
        end

        TAKE_READ: begin
          read_ready_q <= 1'b0;
          write_q      <= 1'b0;
          addr_q       <= s_axi_araddr[15:2];
          full_q       <= 1'b1;
          state_q      <= WAIT;
        end

        // A core reset clears the link registers, which ends the wait with
        // the bridge's reset response, SLVERR.
        WAIT: begin
          if (!pending) begin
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

  // Bridge side
  assign request      = (state_q == TAKE_WRITE) | (state_q == TAKE_READ);
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;
  assign access_full  = full_q;

  // Ports
  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

endmodule
