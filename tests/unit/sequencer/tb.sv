// ===========================================================================
// tb.sv : sequencer testbench against the solver model
// ===========================================================================

`timescale 1ns / 1ps

module tb;

  localparam int MAX_EVENTS = 50000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        edge_valid;
  logic        edge_ready;
  logic [31:0] edge_data;
  logic        run;
  logic [3:0]  fifo_level;
  logic        order_error;
  logic        desc_valid;
  logic        desc_ready;
  logic [4:0]  desc_mode;
  logic [16:0] desc_dt;
  logic        desc_last;
  logic        desc_first;

  always #3.7035 clk = ~clk;

  sequencer dut (.*);

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0] events [MAX_EVENTS];
  logic [63:0] expected [MAX_EVENTS];

  int errors;
  int checks;
  int event_count;
  int descriptor_count;
  int late_count;
  int taken;
  int received;
  int order_errors;
  int run_percent;
  int ready_percent;
  int valid_percent;
  bit checking;

  function automatic void fail(string what, longint got, longint want);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s: got %0d expected %0d (descriptor %0d)", what, got, want, received);
    end
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      fail(what, got, want);
    end
  endfunction

  // ===========================================================================
  // Edge port driver
  // ===========================================================================

  // Inputs change just after the rising edge and are checked on the falling
  // edge, where the handshake of the coming edge is also seen. edge_valid
  // and edge_data hold until the event is taken.
  bit accepted;

  always @(negedge clk) begin
    accepted = rst_n && edge_valid && edge_ready;
  end

  always @(posedge clk) begin
    #1;
    if (!rst_n) begin
      edge_valid = 1'b0;
    end else begin
      if (accepted) begin
        taken++;
        edge_valid = 1'b0;
      end
      if (!edge_valid && (taken < event_count) && (($urandom() % 100) < valid_percent)) begin
        edge_valid = 1'b1;
        edge_data  = events[taken];
      end
    end
  end

  // ===========================================================================
  // Monitor
  // ===========================================================================

  logic [3:0]  level_before;
  logic        run_before;
  logic        pending;
  logic [63:0] held;

  always @(negedge clk) begin
    logic [63:0] word;
    if (!rst_n) begin
      pending = 1'b0;
    end else if (checking) begin
      // Port rules
      expect_equal("edge_ready", edge_ready, (fifo_level != 4'd8) && run);
      if (fifo_level > 4'd8) begin
        fail("fifo_level", fifo_level, 8);
      end
      if (!run_before && (fifo_level < level_before)) begin
        fail("pop while run is clear", fifo_level, level_before);
      end
      run_before   = run;
      if ((fifo_level > level_before + 4'd1) || (fifo_level + 4'd1 < level_before)) begin
        fail("fifo_level step", fifo_level, level_before);
      end
      level_before = fifo_level;

      // Descriptors hold while they wait
      word = {30'd0, desc_last, desc_first, 7'd0, desc_dt, 3'd0, desc_mode};
      if (pending) begin
        expect_equal("held descriptor", (desc_valid ? word : 64'd0), held);
      end
      pending = desc_valid && !desc_ready;
      held    = word;
      if (desc_valid && desc_ready) begin
        if (received < descriptor_count) begin
          expect_equal("descriptor", word, expected[received]);
        end else begin
          fail("extra descriptor", received, descriptor_count);
        end
        received++;
      end
      if (order_error) begin
        order_errors++;
      end

      // The registered decision of the head against the direct compare
      if (dut.take) begin
        expect_equal("head issue", dut.head_issue_q,
                     dut.end_event || (dut.event_time > dut.time_q));
      end
    end
  end

  // ===========================================================================
  // Segments
  // ===========================================================================

  task automatic run_segment(string folder, int index, int e, int d, int l);
    int idle;
    int last_received;
    $readmemh($sformatf("%s/events%0d.hex", folder, index), events, 0, e - 1);
    if (d > 0) begin
      $readmemh($sformatf("%s/descriptors%0d.hex", folder, index), expected, 0, d - 1);
    end
    event_count      = e;
    descriptor_count = d;
    late_count       = l;
    taken            = 0;
    received         = 0;
    order_errors     = 0;
    level_before     = fifo_level;
    checking         = 1'b1;
    idle             = 0;
    last_received    = 0;
    run_before       = run;
    while (((received < d) || (taken < e) || (fifo_level != 4'd0)) && (idle < 5000)) begin
      @(posedge clk);
      #1;
      idle++;
      if (received != last_received) begin
        idle = 0;
      end
      last_received = received;
      // Phases of the run: mostly running, sometimes stopped, with the
      // descriptor side fast or slow.
      if (($urandom() % 400) == 0) begin
        run_percent   = ($urandom() % 2) ? 100 : 70;
        ready_percent = 5 + ($urandom() % 96);
        valid_percent = 10 + ($urandom() % 91);
      end
      run        = (($urandom() % 100) < run_percent);
      desc_ready = (($urandom() % 100) < ready_percent);
    end
    @(negedge clk);
    checking = 1'b0;
    expect_equal("descriptors received", received, d);
    expect_equal("events taken", taken, e);
    expect_equal("order errors", order_errors, l);
  endtask

  initial begin
    string folder;
    int counts [6];
    int handle;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    handle = $fopen({folder, "/counts.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "no counts.txt in %s", folder);
    end
    void'($fscanf(handle, "%d %d %d %d %d %d", counts[0], counts[1], counts[2],
                  counts[3], counts[4], counts[5]));
    $fclose(handle);

    errors        = 0;
    checks        = 0;
    checking      = 1'b0;
    run_percent   = 100;
    ready_percent = 50;
    valid_percent = 80;
    event_count   = 0;
    rst_n         = 1'b1;
    run           = 1'b0;
    desc_ready    = 1'b0;
    edge_valid    = 1'b0;
    edge_data     = '0;

    // Reset falls after time zero, so that registers behind closed clock
    // gates see its edge.
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expect_equal("desc_valid in reset", desc_valid, 0);
    expect_equal("fifo_level in reset", fifo_level, 0);
    expect_equal("edge_ready in reset", edge_ready, 0);
    rst_n = 1'b1;
    @(negedge clk);
    run_segment(folder, 0, counts[0], counts[1], counts[2]);

    // Reset with events queued and a descriptor waiting
    run        = 1'b1;
    desc_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      events[i] = 32'h0001_0100 * 32'(i + 1);
    end
    event_count = 4;
    taken       = 0;
    repeat (12) @(negedge clk);
    rst_n       = 1'b0;
    event_count = 0;
    @(negedge clk);
    expect_equal("desc_valid after reset", desc_valid, 0);
    expect_equal("fifo_level after reset", fifo_level, 0);
    expect_equal("order_error after reset", order_error, 0);
    rst_n = 1'b1;
    run   = 1'b0;
    @(negedge clk);
    run_segment(folder, 1, counts[3], counts[4], counts[5]);

    $display("sequencer: %0d events, %0d descriptors, %0d out of order",
             counts[0] + counts[3], counts[1] + counts[4], counts[2] + counts[5]);
    if (errors == 0) begin
      $display("PASS");
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("FAIL: %0d errors", errors);
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "sequencer bench failed");
    end
    $finish;
  end

endmodule
