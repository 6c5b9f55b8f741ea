// ===========================================================================
// solver.sv : behavioral solver stand-in for the top-level unit bench
// ===========================================================================

module solver
  import plumbago_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     edge_valid,
  output logic                     edge_ready,
  input  logic [31:0]              edge_data,
  output logic                     sample_valid,
  input  logic                     sample_ready,
  output logic [95:0]              sample_data,
  input  logic                     host_valid,
  input  logic                     host_write,
  input  logic [13:0]              host_addr,
  input  logic [31:0]              host_wdata,
  output logic                     host_done,
  output logic [31:0]              host_rdata,
  output logic                     host_error,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SOLVER_CHAINS-1:0] scan_in,
  output logic [SOLVER_CHAINS-1:0] scan_out
);

  // Set by the testbench
  logic        powered       = 1'b1;
  int unsigned latency       = 4;
  int unsigned sample_period = 40;

  // Seen by the testbench
  int unsigned write_count;
  int unsigned read_count;
  int unsigned event_count;
  int unsigned protocol_errors;
  logic [31:0] last_event;
  logic [15:0] sample_seq;

  logic [31:0]              regs [16];
  logic                     busy_q;
  int unsigned              wait_q;
  logic                     write_q;
  logic [13:0]              addr_q;
  logic [31:0]              wdata_q;
  logic                     done_q;
  logic [31:0]              rdata_q;
  logic                     error_q;
  logic                     edge_ready_q;
  logic                     sample_valid_q;
  logic [95:0]              sample_data_q;
  int unsigned              timer_q;
  logic [SOLVER_CHAINS-1:0] scan_q;
  logic [127:0]             noise;

  // Host port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      wait_q  <= 0;
      done_q  <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      done_q <= 1'b0;
      if (host_valid) begin
        if (busy_q)
          protocol_errors <= protocol_errors + 1;
        busy_q  <= 1'b1;
        wait_q  <= latency;
        write_q <= host_write;
        addr_q  <= host_addr;
        wdata_q <= host_wdata;
      end else if (busy_q) begin
        if (wait_q != 0) begin
          wait_q <= wait_q - 1;
        end else begin
          busy_q  <= 1'b0;
          done_q  <= 1'b1;
          error_q <= write_q & (addr_q == 14'h0042);
          rdata_q <= write_q ? 32'd0 : regs[addr_q[3:0]];
          if (write_q & (addr_q != 14'h0042)) begin
            regs[addr_q[3:0]] <= wdata_q;
            write_count       <= write_count + 1;
          end
          if (!write_q)
            read_count <= read_count + 1;
        end
      end
    end
  end

  // Edge port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_ready_q <= 1'b0;
    end else begin
      edge_ready_q <= 1'b1;
      if (edge_valid & edge_ready_q) begin
        event_count <= event_count + 1;
        last_event  <= edge_data;
      end
    end
  end

  // Samples
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_data_q  <= '0;
      timer_q        <= 0;
    end else begin
      if (sample_valid_q & sample_ready)
        sample_valid_q <= 1'b0;
      if (timer_q + 1 >= sample_period) begin
        timer_q <= 0;
        if (!sample_valid_q | sample_ready) begin
          sample_valid_q <= 1'b1;
          sample_data_q  <= {6{sample_seq + 16'd1}};
          sample_seq     <= sample_seq + 16'd1;
        end
      end else begin
        timer_q <= timer_q + 1;
      end
    end
  end

  // Scan, one flop a chain
  always @(posedge clk) begin
    scan_q <= scan_in;
  end

  // An unpowered partition drives noise
  always #3000 noise = {$urandom, $urandom, $urandom, $urandom};

  assign edge_ready   = powered ? edge_ready_q : noise[0];
  assign sample_valid = powered ? sample_valid_q : noise[1];
  assign sample_data  = powered ? sample_data_q : noise[127:32];
  assign host_done    = powered ? done_q : noise[2];
  assign host_rdata   = powered ? rdata_q : noise[63:32];
  assign host_error   = powered ? error_q : noise[3];
  assign scan_out     = powered ? scan_q : noise[14:4];

  initial begin
    write_count     = 0;
    read_count      = 0;
    event_count     = 0;
    protocol_errors = 0;
    sample_seq      = 16'd0;
    for (int i = 0; i < 16; i++)
      regs[i] = 32'd0;
  end

endmodule
