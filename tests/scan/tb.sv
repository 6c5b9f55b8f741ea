// ===========================================================================
// tb.sv : scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 50.0;
  localparam int  EXTRA  = 16;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire rail_req;
  wire solver_rst_n = dut.u_solver.rst_n;

  // Both clock ports shift at the same rate, in phase
  plumbago dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (clk),
    .axi_rst_n     (rst_n),
    .edge_valid    (1'b0),
    .edge_ready    (),
    .edge_data     (32'd0),
    .sample_valid  (),
    .sample_ready  (1'b0),
    .sample_data   (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .rail_req      (rail_req),
    .rail_good     (1'b1),
    .fault_irq     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  solver dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .edge_valid   (1'b0),
    .edge_ready   (),
    .edge_data    (32'd0),
    .sample_valid (),
    .sample_ready (1'b0),
    .sample_data  (),
    .host_valid   (1'b0),
    .host_write   (1'b0),
    .host_addr    (14'd0),
    .host_wdata   (32'd0),
    .host_done    (),
    .host_rdata   (),
    .host_error   (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each chain gets its own stream from a 16-bit LFSR, led by 0110 so
  // that every flop of the chain rises and falls while the stream passes.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [15:0] state;
    if (cycle < 4)
      return (cycle == 1 || cycle == 2);
    state = 16'hACE1 ^ 16'(chain * 16'h1F3B);
    for (int step = 0; step < cycle; step++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  int longest;
  int cycles;
  int errors;
  int mismatches [CHAINS];
  logic [CHAINS-1:0] stream [];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
    cycles = 2 * longest + EXTRA;
    stream = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        stream[cycle][chain] = pattern_bit(chain, cycle);
  end

  // ==========================================================================
  // Watches
  // ==========================================================================

  logic shifting;
  int   rises [WATCHED];
  int   falls [WATCHED];

  for (genvar index = 0; index < WATCHED; index++) begin : watch
    always @(posedge watched_q[index]) if (shifting) rises[index]++;
    always @(negedge watched_q[index]) if (shifting) falls[index]++;
  end

`ifdef SCAN_TOP
  // In test mode the solver reset follows rst_n alone and rail_req stays
  // high, whatever the power controller's flops hold while they shift.
  always @(rail_req or shifting) begin
    if (shifting && rail_req !== 1'b1) begin
      $display("ERROR: scan: t=%t: rail_req is %b while the chains shift", $realtime, rail_req);
      errors++;
    end
  end

  always @(solver_rst_n or shifting) begin
    if (shifting && solver_rst_n !== 1'b1) begin
      $display("ERROR: scan: t=%t: the solver reset is %b while the chains shift", $realtime, solver_rst_n);
      errors++;
    end
  end
`endif

  // ==========================================================================
  // Run
  // ==========================================================================

  initial clk = 1'b0;

  task automatic clock_cycle();
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors    = 0;
    shifting  = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    foreach (mismatches[chain]) mismatches[chain] = 0;
    foreach (rises[index]) begin
      rises[index] = 0;
      falls[index] = 0;
    end

    // Reset with the clocks stopped, then release between edges
    #(PERIOD);
    rst_n = 1'b1;
    #(PERIOD);
    clock_cycle();
    clock_cycle();

    // Shift: twice the longest chain, so that each chain is filled and
    // emptied whole. The input of each cycle is set in the low phase, and
    // each output is read in the low phase after the rising edge.
    scan_en  = 1'b1;
    #(PERIOD / 4);
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream[cycle];
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        from = cycle - LENGTHS[chain] + 1;
        if (from >= 0 && scan_out[chain] !== stream[from][chain]) begin
          if (mismatches[chain] < 3)
            $display("ERROR: scan: chain %0d: shift %0d: scan_out is %b, the bit shifted in %0d cycles before was %b",
                     chain, cycle, scan_out[chain], LENGTHS[chain], stream[from][chain]);
          mismatches[chain]++;
        end
      end
    end
    shifting = 1'b0;
    scan_en  = 1'b0;

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("scan: chain %0d: %0d flops: %0d bits came out unchanged after %0d cycles",
                 chain, LENGTHS[chain], cycles - LENGTHS[chain] + 1, LENGTHS[chain]);
      else
        $display("ERROR: scan: chain %0d: %0d of %0d bits differ after %0d cycles", chain,
                 mismatches[chain], cycles - LENGTHS[chain] + 1, LENGTHS[chain]);
      errors += mismatches[chain];
    end
`ifdef SCAN_TOP
    begin
      int steady;
      steady = 0;
      for (int index = 0; index < WATCHED; index++) begin
        if (rises[index] == 0 || falls[index] == 0) begin
          $display("ERROR: scan: %s rose %0d and fell %0d times while shifting", watched_name(index),
                   rises[index], falls[index]);
          errors++;
        end else begin
          steady++;
        end
      end
      $display("scan: %0d of %0d power controller flops rose and fell while shifting", steady, WATCHED);
      $display("scan: rail_req and the solver reset were checked at every change over %0d shift cycles", cycles);
    end
`endif
    if (errors == 0)
      $display("scan: PASS");
    else
      $display("scan: FAIL (%0d errors)", errors);
    if (errors != 0)
      $error("scan failed");
    $finish;
  end

endmodule
