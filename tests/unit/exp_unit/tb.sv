// ===========================================================================
// tb.sv : exponential unit testbench against the solver model
// ===========================================================================

`timescale 1ns / 1ps

module tb;

  localparam int MAX_TESTS   = 20000;
  localparam int LATENCY_MAX = 65;

  // ===========================================================================
  // Unit
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        desc_valid;
  logic        desc_ready;
  logic [4:0]  desc_mode;
  logic [16:0] desc_dt;
  logic        desc_last;
  logic        desc_first;
  logic        desc_tag;
  logic        eig_req;
  logic [8:0]  eig_addr;
  logic        eig_tag;
  logic [63:0] eig_rdata;
  logic        exp_req;
  logic [8:0]  exp_addr;
  logic [31:0] exp_rdata;
  logic        sc_req;
  logic [8:0]  sc_addr;
  logic [63:0] sc_rdata;
  logic        ex_valid;
  logic        ex_start;
  logic [4:0]  ex_mode;
  logic        ex_tag;
  logic        ex_last;
  logic [95:0] ex_dre_m;
  logic [59:0] ex_dre_e;
  logic [95:0] ex_dim_m;
  logic [59:0] ex_dim_e;
  logic [95:0] ex_f_m;
  logic [59:0] ex_f_e;
  logic [95:0] ex_g_re;
  logic [95:0] ex_g_im;
  logic [47:0] ex_g_e;
  logic [5:0]  ex_real;
  logic        busy;

  always #3.7035 clk = ~clk;

  exp_unit dut (.*);

  // ===========================================================================
  // Memories, read data three cycles after the request
  // ===========================================================================

  logic [63:0] eigen_bank [2][512];
  logic [31:0] exp_table [512];
  logic [63:0] sincos_table [512];

  logic [10:0] eig_pipe [2];
  logic [9:0]  exp_pipe [2];
  logic [9:0]  sc_pipe [2];

  always_ff @(posedge clk) begin
    eig_pipe[0] <= {eig_req, eig_tag, eig_addr};
    eig_pipe[1] <= eig_pipe[0];
    exp_pipe[0] <= {exp_req, exp_addr};
    exp_pipe[1] <= exp_pipe[0];
    sc_pipe[0]  <= {sc_req, sc_addr};
    sc_pipe[1]  <= sc_pipe[0];
    if (eig_pipe[1][10]) begin
      eig_rdata <= eigen_bank[eig_pipe[1][9]][eig_pipe[1][8:0]];
    end
    if (exp_pipe[1][9]) begin
      exp_rdata <= exp_table[exp_pipe[1][8:0]];
    end
    if (sc_pipe[1][9]) begin
      sc_rdata <= sincos_table[sc_pipe[1][8:0]];
    end
  end

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [63:0]  descriptors [MAX_TESTS];
  logic [63:0]  eigen_words [MAX_TESTS * 12];
  logic [47:0]  patches [MAX_TESTS * 12];
  logic [127:0] results [MAX_TESTS * 6];
  logic [191:0] probes [MAX_TESTS * 6];

  int count;
  int errors;
  int checks;
  int cycle;
  int test;
  int latency_max;
  bit active;
  int start_cycle;
  int eig_reads;
  int exp_reads;
  int sc_reads;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string what, int k, longint got, longint expected);
    errors++;
    if (errors <= 20) begin
      $display("FAIL test %0d mode %0d %s: got %0d expected %0d", test, k, what, got, expected);
    end
  endfunction

  function automatic void expect_equal(string what, int k, longint got, longint expected);
    checks++;
    if (got != expected) begin
      fail(what, k, got, expected);
    end
  endfunction

  // ===========================================================================
  // Internal values, checked at their step of the schedule
  // ===========================================================================

  // The monitor owns the handshake time and the request counts.
  always @(negedge clk) begin
    int step;
    int k;
    logic [191:0] probe;
    logic [31:0]  half_angle;
    logic [32:0]  turn;
    if (!rst_n || ex_valid) begin
      active = 1'b0;
    end else if (desc_valid && desc_ready) begin
      active      = 1'b1;
      start_cycle = cycle;
      eig_reads   = 0;
      exp_reads   = 0;
      sc_reads    = 0;
    end
    if (active) begin
      step = cycle - start_cycle;
      if ((step >= 8) && (step <= 28) && (step % 4 == 0)) begin
        k = (step - 8) / 4;
        probe = probes[6 * test + k];
        expect_equal("NA", k, longint'(dut.na_q[0]), longint'(probe[80:48]));
      end
      if ((step >= 6) && (step <= 26) && (step % 4 == 2)) begin
        k = (step - 6) / 4;
        probe = probes[6 * test + k];
        half_angle = probe[47:16];
        turn = {1'b0, half_angle} + 33'd4194304;
        expect_equal("PH index", k, longint'(dut.sc_index_q), longint'(turn[31:23]));
        expect_equal("PH residual", k, longint'(dut.residual_q), longint'($signed(half_angle[22:0])));
      end
      if ((step >= 36) && (step <= 57) && (step % 4 == 0)) begin
        k = (step - 36) / 4;
        probe = probes[6 * test + k];
        expect_equal("DIM", k, longint'(dut.d_value), longint'($signed(probe[191:144])));
      end
      if ((step >= 37) && (step <= 57) && (step % 4 == 1)) begin
        k = (step - 37) / 4;
        probe = probes[6 * test + k];
        expect_equal("DRE", k, longint'(dut.d_value), longint'($signed(probe[143:96])));
      end
      if (eig_req) begin
        eig_reads++;
      end
      if (exp_req) begin
        exp_reads++;
      end
      if (sc_req) begin
        sc_reads++;
      end
    end else if (rst_n && (eig_req || exp_req || sc_req)) begin
      fail("read while idle", 0, 1, 0);
    end
  end

  // ===========================================================================
  // Stimulus and results
  // ===========================================================================

  // Inputs change just after the rising edge. The monitor samples on the
  // falling edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Eigen words of the descriptor, and table words that it rewrites
  task automatic load_memories(int index);
    logic [63:0] descriptor;
    logic [47:0] patch;
    descriptor = descriptors[index];
    for (int k = 0; k < 6; k++) begin
      eigen_bank[descriptor[32]][{descriptor[4:0], 4'(k)}]     = eigen_words[12 * index + k];
      eigen_bank[descriptor[32]][{descriptor[4:0], 4'(8 + k)}] = eigen_words[12 * index + 6 + k];
    end
    for (int i = 0; i < 12; i++) begin
      patch = patches[12 * index + i];
      if (patch[44]) begin
        exp_table[patch[40:32]] = patch[31:0];
      end
    end
  endtask

  task automatic offer(int index);
    logic [63:0] descriptor;
    descriptor = descriptors[index];
    desc_valid = 1'b1;
    desc_mode  = descriptor[4:0];
    desc_dt    = descriptor[24:8];
    desc_tag   = descriptor[32];
    desc_last  = descriptor[33];
    desc_first = descriptor[34];
  endtask

  task automatic check_results(int index);
    logic [63:0]  descriptor;
    logic [127:0] result;
    logic [191:0] probe;
    descriptor = descriptors[index];
    expect_equal("ex_mode", 0, longint'(ex_mode), longint'(descriptor[4:0]));
    expect_equal("ex_tag", 0, longint'(ex_tag), longint'(descriptor[32]));
    expect_equal("ex_last", 0, longint'(ex_last), longint'(descriptor[33]));
    for (int k = 0; k < 6; k++) begin
      result = results[6 * index + k];
      probe  = probes[6 * index + k];
      expect_equal("dre_m", k, longint'($signed(ex_dre_m[16*k +: 16])), longint'($signed(result[15:0])));
      expect_equal("dre_e", k, longint'($signed(ex_dre_e[10*k +: 10])), longint'($signed(result[25:16])));
      expect_equal("dim_m", k, longint'($signed(ex_dim_m[16*k +: 16])), longint'($signed(result[47:32])));
      expect_equal("dim_e", k, longint'($signed(ex_dim_e[10*k +: 10])), longint'($signed(result[57:48])));
      expect_equal("f_m", k, longint'($signed(ex_f_m[16*k +: 16])), longint'($signed(result[79:64])));
      expect_equal("f_e", k, longint'($signed(ex_f_e[10*k +: 10])), longint'($signed(result[89:80])));
      expect_equal("g_re", k, longint'(ex_g_re[16*k +: 16]), longint'(result[111:96]));
      expect_equal("g_im", k, longint'(ex_g_im[16*k +: 16]), longint'(result[127:112]));
      expect_equal("g_e", k, longint'(ex_g_e[8*k +: 8]), longint'(probe[7:0]));
      expect_equal("real", k, longint'(ex_real[k]), longint'(probe[8]));
    end
  endtask

  // One descriptor from the offer to ex_start. Returns in the cycle after
  // ex_start. With abort > 0 the unit is reset that many cycles
  // after the handshake instead.
  task automatic run_test(int index, int abort);
    logic [63:0] descriptor;
    int waited;
    int latency;
    int handshake_cycle;
    descriptor = descriptors[index];
    test = index;
    for (int i = 0; i < int'(descriptor[47:40]); i++) begin
      tick();
      if (desc_ready !== 1'b1) begin
        fail("desc_ready while idle", 0, 0, 1);
      end
    end
    load_memories(index);
    offer(index);
    waited = 0;
    while (desc_ready !== 1'b1) begin
      tick();
      waited++;
      if (waited > 100) begin
        $fatal(1, "descriptor %0d never taken", index);
      end
    end

    // Handshake in this cycle
    handshake_cycle = cycle;
    tick();
    desc_valid = 1'b0;
    desc_dt    = 'x;
    desc_mode  = 'x;
    if (abort > 0) begin
      repeat (abort - 1) tick();
      rst_n = 1'b0;
      tick();
      if ((desc_ready !== 1'b1) || (ex_valid !== 1'b0) || (busy !== 1'b0) || (ex_real !== 6'd0)) begin
        fail("state in reset", 0, 0, 1);
      end
      tick();
      rst_n = 1'b1;
      tick();
      return;
    end
    while (ex_valid !== 1'b1) begin
      if (desc_ready !== 1'b0) begin
        fail("desc_ready while busy", 0, 1, 0);
      end
      tick();
      if (cycle - handshake_cycle > 100) begin
        $fatal(1, "no ex_valid for descriptor %0d", index);
      end
    end
    latency = cycle - handshake_cycle;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > LATENCY_MAX) begin
      fail("latency", 0, latency, LATENCY_MAX);
    end
    expect_equal("eigen reads", 0, eig_reads, 12);
    expect_equal("table reads", 0, exp_reads, 12);
    expect_equal("sine-cosine reads", 0, sc_reads, 6);
    check_results(index);

    // The next descriptor may be offered before ex_start and must wait.
    if ((index + 1 < count) && (descriptors[index + 1][47:40] == 8'd0)) begin
      load_memories(index + 1);
      offer(index + 1);
    end
    for (int i = 0; i < int'(descriptor[55:48]); i++) begin
      tick();
      if ((ex_valid !== 1'b1) || (desc_ready !== 1'b0) || (busy !== 1'b1)) begin
        fail("hold before ex_start", 0, 0, 1);
      end
    end
    check_results(index);
    ex_start = 1'b1;
    tick();
    ex_start = 1'b0;
    if (ex_valid !== 1'b0) begin
      fail("ex_valid after ex_start", 0, 1, 0);
    end
  endtask

  initial begin
    string folder;
    int reset_test;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count=N");
    end
    $readmemh({folder, "/exp_table.hex"}, exp_table);
    $readmemh({folder, "/sincos_table.hex"}, sincos_table);
    $readmemh({folder, "/descriptors.hex"}, descriptors, 0, count - 1);
    $readmemh({folder, "/eigen.hex"}, eigen_words, 0, 12 * count - 1);
    $readmemh({folder, "/patches.hex"}, patches, 0, 12 * count - 1);
    $readmemh({folder, "/results.hex"}, results, 0, 6 * count - 1);
    $readmemh({folder, "/probes.hex"}, probes, 0, 6 * count - 1);

    // Both banks start with words that no test expects, so a read from the
    // wrong bank or entry shows.
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 512; a++) begin
        eigen_bank[b][a] = {$urandom(), $urandom()};
      end
    end

    errors      = 0;
    checks      = 0;
    cycle       = 0;
    latency_max = 0;
    rst_n       = 1'b0;
    desc_valid  = 1'b0;
    desc_mode   = '0;
    desc_dt     = '0;
    desc_last   = 1'b0;
    desc_first  = 1'b0;
    desc_tag    = 1'b0;
    ex_start    = 1'b0;
    repeat (3) tick();
    if ((desc_ready !== 1'b1) || (ex_valid !== 1'b0) || (busy !== 1'b0) || (eig_req !== 1'b0)) begin
      fail("state in reset", 0, 0, 1);
    end
    rst_n = 1'b1;
    tick();

    reset_test = count / 2;
    for (int i = 0; i < count; i++) begin
      if (i == reset_test) begin
        run_test(i, 5 + ($urandom() % 56));
      end
      run_test(i, 0);
    end

    $display("exp_unit: %0d descriptors, %0d modes, %0d checks, latency %0d cycles",
             count, 6 * count, checks, latency_max);
    if (errors == 0) begin
      $display("PASS");
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("FAIL: %0d errors", errors);
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "exp_unit bench failed");
    end
    $finish;
  end

endmodule
