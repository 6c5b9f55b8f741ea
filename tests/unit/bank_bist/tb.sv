// ===========================================================================
// tb.sv : unit testbench of bank control, BIST and SRAM wrappers
// ===========================================================================

`define MEMORY(inst) dut.inst.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

`define PINS(index, inst) \
  assign pin_bist_en[index] = dut.inst.bist_en_q; \
  assign pin_men[index]     = dut.inst.men_q | dut.inst.bist_men_q; \
  assign gated_clock[index] = dut.inst.gclk;

module tb;

  import plumbago_pkg::*;

  // ===========================================================================
  // Clock, reset and stand-in inputs
  // ===========================================================================

  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b0;

  always #3.7035 clk = !clk;

  logic [3:0]  fifo_level   = 4'd0;
  logic        order_error  = 1'b0;
  logic        desc_valid   = 1'b0;
  logic        desc_first   = 1'b0;
  logic        desc_ready   = 1'b0;
  logic        exp_busy     = 1'b0;
  logic        eig_req      = 1'b0;
  logic [8:0]  eig_addr     = 9'd0;
  logic        eig_tag      = 1'b0;
  logic        exp_req      = 1'b0;
  logic [8:0]  exp_addr     = 9'd0;
  logic        sc_req       = 1'b0;
  logic [8:0]  sc_addr      = 9'd0;
  logic        coef_req     = 1'b0;
  logic [8:0]  coef_addr    = 9'd0;
  logic        coef_tag     = 1'b0;
  logic        state_write  = 1'b0;
  logic        write_tag    = 1'b0;
  logic        write_last   = 1'b0;
  logic        lanes_busy   = 1'b0;
  logic        sample_stall = 1'b0;
  logic [15:0] loop_max     = 16'd0;

  // ===========================================================================
  // Device
  // ===========================================================================

  logic        host_valid = 1'b0;
  logic        host_write = 1'b0;
  logic [13:0] host_addr  = 14'd0;
  logic [31:0] host_wdata = 32'd0;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        edge_ready;
  logic        sample_valid;
  logic [95:0] sample_data;
  logic [29:0] scan_out;

  solver dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .edge_valid   (1'b0),
    .edge_ready   (edge_ready),
    .edge_data    (32'd0),
    .sample_valid (sample_valid),
    .sample_ready (1'b0),
    .sample_data  (sample_data),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_rdata   (host_rdata),
    .host_error   (host_error),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (30'd0),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors  = 0;
  int checks  = 0;
  int longest = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Monitors count only what they find wrong
  task automatic fault(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Macro pins and gated clocks, numbered as BIST_RESULT
  logic [15:0] pin_bist_en;
  logic [15:0] pin_men;
  logic [15:0] gated_clock;

  `PINS(0, u_coef_a0)
  `PINS(1, u_coef_a1)
  `PINS(2, u_coef_a2)
  `PINS(3, u_coef_a3)
  `PINS(4, u_coef_a4)
  `PINS(5, u_coef_a5)
  `PINS(6, u_coef_b0)
  `PINS(7, u_coef_b1)
  `PINS(8, u_coef_b2)
  `PINS(9, u_coef_b3)
  `PINS(10, u_coef_b4)
  `PINS(11, u_coef_b5)
  `PINS(12, u_eigen_a)
  `PINS(13, u_eigen_b)
  `PINS(14, u_exp_table)
  `PINS(15, u_sincos_table)

  function automatic logic [63:0] peek(input int macro, input int address);
    case (macro)
      0:       peek = {32'd0, `MEMORY(u_coef_a0)[address]};
      1:       peek = {32'd0, `MEMORY(u_coef_a1)[address]};
      2:       peek = {32'd0, `MEMORY(u_coef_a2)[address]};
      3:       peek = {32'd0, `MEMORY(u_coef_a3)[address]};
      4:       peek = {32'd0, `MEMORY(u_coef_a4)[address]};
      5:       peek = {32'd0, `MEMORY(u_coef_a5)[address]};
      6:       peek = {32'd0, `MEMORY(u_coef_b0)[address]};
      7:       peek = {32'd0, `MEMORY(u_coef_b1)[address]};
      8:       peek = {32'd0, `MEMORY(u_coef_b2)[address]};
      9:       peek = {32'd0, `MEMORY(u_coef_b3)[address]};
      10:      peek = {32'd0, `MEMORY(u_coef_b4)[address]};
      11:      peek = {32'd0, `MEMORY(u_coef_b5)[address]};
      12:      peek = `MEMORY(u_eigen_a)[address];
      13:      peek = `MEMORY(u_eigen_b)[address];
      14:      peek = {32'd0, `MEMORY(u_exp_table)[address]};
      default: peek = `MEMORY(u_sincos_table)[address];
    endcase
  endfunction

  // A_MEN and A_BIST_MEN low in the cycles before, of and after every
  // A_BIST_EN change, and BIST accesses confined to one group
  localparam logic [15:0] GROUPS [7] = '{16'h0007, 16'h0038, 16'h01C0, 16'h0E00,
                                         16'h5000, 16'h2000, 16'h8000};

  logic [15:0] enable_last   = '0;
  logic [15:0] enable_before = '0;
  logic [15:0] access_last   = '0;
  logic [15:0] access_before = '0;
  int          enable_changes = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 16; m++) begin
        if (enable_last[m] != enable_before[m]) begin
          enable_changes++;
          if (access_before[m] || access_last[m] || pin_men[m]) begin
            fault($sformatf("macro %0d accessed next to an A_BIST_EN change", m));
          end
        end
      end
      if ((pin_men & pin_bist_en) != 16'h0000) begin
        logic one_group;
        one_group = 1'b0;
        for (int g = 0; g < 7; g++) begin
          one_group |= ((pin_men & pin_bist_en & ~GROUPS[g]) == 16'h0000);
        end
        if (!one_group) begin
          fault($sformatf("BIST accesses outside one group: %h", pin_men & pin_bist_en));
        end
      end
    end
    enable_before <= enable_last;
    enable_last   <= pin_bist_en;
    access_before <= access_last;
    access_last   <= pin_men;
  end

  // Gated clock edges of every macro
  int edges [16];

  for (genvar m = 0; m < 16; m++) begin : g_edges
    always @(posedge gated_clock[m]) begin
      edges[m]++;
    end
  end

  // Lets a write reach the macro before its contents are checked
  task automatic settle();
    repeat (2) @(negedge clk);
  endtask

  task automatic clear_edges();
    for (int m = 0; m < 16; m++) begin
      edges[m] = 0;
    end
  endtask

  // Pulses seen at the lane array
  int loop_clears = 0;

  always @(negedge clk) begin
    if (dut.loop_clear) begin
      loop_clears++;
    end
  end

  // BIST duration
  int bist_cycles = 0;

  always @(negedge clk) begin
    if (dut.bist_start) begin
      bist_cycles <= 0;
    end else if (dut.bist_busy) begin
      bist_cycles <= bist_cycles + 1;
    end
  end

  // Stuck-at faults for the second BIST run
  logic inject = 1'b0;

  always @(negedge clk) begin
    if (inject) begin
      `MEMORY(u_coef_b3)[341][17] = 1'b0;
      `MEMORY(u_sincos_table)[77][40] = 1'b1;
    end
  end

  // ===========================================================================
  // Host access
  // ===========================================================================

  localparam logic [15:0] CTRL        = 16'h0100;
  localparam logic [15:0] STATUS      = 16'h0104;
  localparam logic [15:0] BIST_RESULT = 16'h0108;
  localparam logic [15:0] STEP_COUNT  = 16'h010C;
  localparam logic [15:0] LOOP_MAX    = 16'h0110;
  localparam logic [15:0] SUBINTERVAL = 16'h0114;
  localparam logic [15:0] SWAP_STEP   = 16'h0118;
  localparam logic [15:0] STATE0      = 16'h0120;
  localparam logic [15:0] EIGEN       = 16'h1000;
  localparam logic [15:0] EXP_TABLE   = 16'h2000;
  localparam logic [15:0] SINCOS      = 16'h3000;
  localparam logic [15:0] COEF        = 16'h4000;

  localparam int RUN           = 0;
  localparam int BUSY          = 1;
  localparam int SWAP_PENDING  = 2;
  localparam int ACTIVE_BANK   = 3;
  localparam int TABLES_VALID  = 4;
  localparam int BIST_BUSY     = 5;
  localparam int BIST_DONE     = 6;
  localparam int BIST_FAIL     = 7;

  task automatic host(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                      output logic [31:0] rdata, output logic error);
    int cycles;
    @(negedge clk);
    host_valid <= 1'b1;
    host_write <= write;
    host_addr  <= address[15:2];
    host_wdata <= wdata;
    @(negedge clk);
    host_valid <= 1'b0;
    cycles = 1;
    do begin
      @(negedge clk);
      cycles++;
    end while (!host_done && cycles < 40);
    longest = (cycles > longest) ? cycles : longest;
    if (cycles > 16) begin
      fault($sformatf("access to %h took %0d cycles", address, cycles));
    end
    rdata = host_rdata;
    error = host_error;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    host(1'b1, address, wdata, rdata, error);
    check(!error, $sformatf("write %h refused", address));
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    host(1'b1, address, wdata, rdata, error);
    check(error, $sformatf("write %h not refused", address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    host(1'b0, address, 32'd0, rdata, error);
    check(!error && rdata == expected,
          $sformatf("read %h gave %h error %b, expected %h", address, rdata, error, expected));
  endtask

  task automatic read_refused(input logic [15:0] address);
    logic [31:0] rdata;
    logic        error;
    host(1'b0, address, 32'd0, rdata, error);
    check(error && rdata == 32'd0, $sformatf("read %h not refused", address));
  endtask

  task automatic status_bit(input int position, input logic expected);
    logic [31:0] rdata;
    logic        error;
    host(1'b0, STATUS, 32'd0, rdata, error);
    check(rdata[position] == expected,
          $sformatf("STATUS bit %0d is %b, expected %b", position, rdata[position], expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    logic error;
    host(1'b0, address, 32'd0, rdata, error);
  endtask

  // ===========================================================================
  // Unit reads
  // ===========================================================================

  // The request is held for one cycle and the word is checked three cycles
  // later. The word before must still be there one cycle earlier.
  task automatic lane_read(input logic tag, input logic [8:0] address,
                           input logic [5:0][31:0] expected);
    logic [5:0][31:0] previous;
    @(negedge clk);
    previous  = dut.coef_rdata;
    coef_req  <= 1'b1;
    coef_tag  <= tag;
    coef_addr <= address;
    @(negedge clk);
    coef_req  <= 1'b0;
    @(negedge clk);
    check(dut.coef_rdata === previous, "lane read arrived before its third cycle");
    @(negedge clk);
    for (int r = 0; r < 6; r++) begin
      check(dut.coef_rdata[r] == expected[r],
            $sformatf("lane read row %0d tag %0d gave %h", r, tag, dut.coef_rdata[r]));
    end
  endtask

  task automatic exp_reads(input logic tag, input logic [8:0] address,
                           input logic [63:0] eigen_word, input logic [31:0] exp_word,
                           input logic [63:0] sincos_word);
    @(negedge clk);
    eig_req  <= 1'b1;
    eig_tag  <= tag;
    eig_addr <= address;
    exp_req  <= 1'b1;
    exp_addr <= address;
    sc_req   <= 1'b1;
    sc_addr  <= address;
    @(negedge clk);
    eig_req <= 1'b0;
    exp_req <= 1'b0;
    sc_req  <= 1'b0;
    repeat (2) @(negedge clk);
    check(dut.eig_rdata == eigen_word, $sformatf("eigen read gave %h", dut.eig_rdata));
    check(dut.exp_rdata == exp_word, $sformatf("exp read gave %h", dut.exp_rdata));
    check(dut.sc_rdata == sincos_word, $sformatf("sincos read gave %h", dut.sc_rdata));
  endtask

  // One descriptor taken by the exponential unit, returns the tag it got
  task automatic take_descriptor(input logic first, output logic tag);
    @(negedge clk);
    desc_valid <= 1'b1;
    desc_first <= first;
    desc_ready <= 1'b1;
    #1;
    tag = dut.desc_tag;
    @(negedge clk);
    desc_valid <= 1'b0;
    desc_first <= 1'b0;
    desc_ready <= 1'b0;
  endtask

  // A whole sub-interval with the tag it was given
  task automatic sub_interval(input logic first, input logic last);
    logic given;
    take_descriptor(first, given);
    state_write_pulse(given, last);
  endtask

  task automatic state_write_pulse(input logic tag, input logic last);
    @(negedge clk);
    state_write <= 1'b1;
    write_tag   <= tag;
    write_last  <= last;
    @(negedge clk);
    state_write <= 1'b0;
    write_last  <= 1'b0;
  endtask

  task automatic pulse_order_error();
    @(negedge clk);
    order_error <= 1'b1;
    @(negedge clk);
    order_error <= 1'b0;
  endtask

  task automatic pulse_sample_stall();
    @(negedge clk);
    sample_stall <= 1'b1;
    @(negedge clk);
    sample_stall <= 1'b0;
  endtask

  task automatic run_bist(output logic [31:0] result);
    logic [31:0] status;
    write_ok(CTRL, 32'h4);
    status_bit(BIST_BUSY, 1'b1);
    status_bit(TABLES_VALID, 1'b0);
    write_refused(CTRL, 32'h0);
    write_refused(CTRL, 32'h4);
    write_refused(COEF, 32'h1);
    read_refused(EXP_TABLE);
    read_refused(EIGEN);
    write_refused(SINCOS, 32'h1);
    do begin
      repeat (2000) @(negedge clk);
      read_register(STATUS, status);
    end while (status[BIST_BUSY]);
    check(status[BIST_DONE], "BIST_DONE not set");
    read_register(BIST_RESULT, result);
    check(status[BIST_FAIL] == (result != 32'd0), "BIST_FAIL does not match BIST_RESULT");
    $display("BIST: %0d cycles busy, BIST_RESULT %h", bist_cycles, result);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [5:0][31:0] row_words;
  logic [5:0][31:0] old_words;
  logic [31:0]      value;
  logic [31:0]      step_before;
  logic             tag;

  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // -------------------------------------------------------------------------
    // Registers after reset
    // -------------------------------------------------------------------------

    read_expect(STATUS, 32'h0);
    read_expect(CTRL, 32'h0);
    read_expect(STEP_COUNT, 32'h0);
    read_expect(16'h011C, 32'h0);

    // RUN needs valid tables
    write_refused(CTRL, 32'h1);
    read_expect(CTRL, 32'h0);
    write_ok(CTRL, 32'h9);
    read_expect(CTRL, 32'h1);
    status_bit(RUN, 1'b1);
    status_bit(TABLES_VALID, 1'b1);

    // Refused while running
    write_refused(CTRL, 32'h5);
    write_refused(CTRL, 32'h4);
    write_refused(STATE0 + 16'd8, 32'h1234);
    read_refused(EXP_TABLE + 16'd4);
    write_refused(SINCOS, 32'h1);
    write_ok(CTRL, 32'h0);
    write_refused(CTRL, 32'h5);
    status_bit(BIST_BUSY, 1'b0);

    // Refused while a sub-interval is in flight with RUN clear
    desc_valid <= 1'b1;
    status_bit(BUSY, 1'b1);
    write_refused(CTRL, 32'h4);
    write_refused(EXP_TABLE, 32'h1);
    write_refused(STATE0, 32'h1);
    desc_valid <= 1'b0;
    exp_busy   <= 1'b1;
    write_refused(SINCOS + 16'd4, 32'h1);
    exp_busy   <= 1'b0;
    lanes_busy <= 1'b1;
    write_refused(STATE0, 32'h1);
    lanes_busy <= 1'b0;
    status_bit(BUSY, 1'b0);

    // State window
    for (int i = 0; i < 6; i++) begin
      write_ok(STATE0 + 16'(4 * i), 32'hA000_0000 + 32'(i));
    end
    for (int i = 0; i < 6; i++) begin
      read_expect(STATE0 + 16'(4 * i), 32'hA000_0000 + 32'(i));
    end

    // Sticky flags, edge FIFO level and LOOP_MAX
    fifo_level <= 4'd5;
    loop_max   <= 16'h1234;
    pulse_order_error();
    pulse_sample_stall();
    read_expect(STATUS, 32'h0005_0310);
    write_ok(STATUS, 32'h0000_0100);
    read_expect(STATUS, 32'h0005_0210);
    write_ok(STATUS, 32'h0000_0200);
    read_expect(STATUS, 32'h0005_0010);
    fifo_level <= 4'd0;
    read_expect(LOOP_MAX, 32'h1234);
    write_ok(LOOP_MAX, 32'h0);
    @(negedge clk);
    check(loop_clears == 1, "LOOP_MAX write gave no loop_clear");

    // Counters, and read-only registers ignore writes
    sub_interval(1'b1, 1'b0);
    sub_interval(1'b0, 1'b1);
    sub_interval(1'b1, 1'b1);
    read_expect(SUBINTERVAL, 32'd3);
    read_expect(STEP_COUNT, 32'd2);
    write_ok(STEP_COUNT, 32'h55);
    write_ok(BIST_RESULT, 32'h55);
    read_expect(STEP_COUNT, 32'd2);
    read_expect(BIST_RESULT, 32'd0);

    // -------------------------------------------------------------------------
    // Windows, bank A active
    // -------------------------------------------------------------------------

    for (int r = 0; r < 6; r++) begin
      row_words[r] = 32'hB0B0_0000 + 32'(r << 8) + 32'h35;
      write_ok(COEF + 16'(r * 16'h800) + 16'(9'h035 << 2), row_words[r]);
    end
    settle();
    for (int r = 0; r < 6; r++) begin
      read_expect(COEF + 16'(r * 16'h800) + 16'(9'h035 << 2), row_words[r]);
      check(peek(6 + r, 9'h035) == {32'd0, row_words[r]}, $sformatf("coefficient B%0d not written", r));
    end

    write_ok(EIGEN + 16'(9'h047 << 3), 32'h1111_2222);
    write_ok(EIGEN + 16'(9'h047 << 3) + 16'd4, 32'h3333_4444);
    read_expect(EIGEN + 16'(9'h047 << 3), 32'h1111_2222);
    read_expect(EIGEN + 16'(9'h047 << 3) + 16'd4, 32'h3333_4444);
    check(peek(13, 9'h047) == 64'h3333_4444_1111_2222, "eigen B word wrong");

    write_ok(EXP_TABLE + 16'(9'h047 << 2), 32'h5555_6666);
    read_expect(EXP_TABLE + 16'(9'h047 << 2), 32'h5555_6666);
    check(peek(14, 9'h047) == {32'd0, 32'h5555_6666}, "exp table word wrong");

    write_ok(SINCOS + 16'(9'h047 << 3) + 16'd4, 32'h7777_8888);
    write_ok(SINCOS + 16'(9'h047 << 3), 32'h9999_AAAA);
    read_expect(SINCOS + 16'(9'h047 << 3), 32'h9999_AAAA);
    read_expect(SINCOS + 16'(9'h047 << 3) + 16'd4, 32'h7777_8888);
    check(peek(15, 9'h047) == 64'h7777_8888_9999_AAAA, "sincos word wrong");

    // -------------------------------------------------------------------------
    // Swap while stopped takes effect at once
    // -------------------------------------------------------------------------

    write_ok(CTRL, 32'h2);
    status_bit(ACTIVE_BANK, 1'b1);
    status_bit(SWAP_PENDING, 1'b0);
    read_expect(SWAP_STEP, 32'd2);

    // Bank A is now the shadow
    for (int r = 0; r < 6; r++) begin
      old_words[r] = 32'hA0A0_0000 + 32'(r << 8) + 32'h35;
      write_ok(COEF + 16'(r * 16'h800) + 16'(9'h035 << 2), old_words[r]);
      settle();
      check(peek(r, 9'h035) == {32'd0, old_words[r]}, $sformatf("coefficient A%0d not written", r));
    end
    write_ok(EIGEN + 16'(9'h047 << 3), 32'hCCCC_DDDD);
    write_ok(EIGEN + 16'(9'h047 << 3) + 16'd4, 32'hEEEE_FFFF);

    // Units read either bank by tag, three cycles after the request
    lane_read(1'b1, 9'h035, row_words);
    lane_read(1'b0, 9'h035, old_words);
    exp_reads(1'b1, 9'h047, 64'h3333_4444_1111_2222, 32'h5555_6666, 64'h7777_8888_9999_AAAA);
    exp_reads(1'b0, 9'h047, 64'hEEEE_FFFF_CCCC_DDDD, 32'h5555_6666, 64'h7777_8888_9999_AAAA);

    // Host on the shadow while the lanes read the active bank
    fork
      read_expect(COEF + 16'(2 * 16'h800) + 16'(9'h035 << 2), old_words[2]);
      begin
        lane_read(1'b1, 9'h035, row_words);
        lane_read(1'b1, 9'h035, row_words);
      end
    join

    // Wrapper clocks stop while idle
    repeat (10) @(negedge clk);
    clear_edges();
    repeat (50) @(negedge clk);
    for (int m = 0; m < 16; m++) begin
      check(edges[m] == 0, $sformatf("macro %0d clocked while idle", m));
    end

    // test_mode keeps every wrapper clock running
    test_mode = 1'b1;
    clear_edges();
    repeat (20) @(negedge clk);
    test_mode = 1'b0;
    for (int m = 0; m < 16; m++) begin
      check(edges[m] >= 19, $sformatf("macro %0d not clocked in test mode", m));
    end
    repeat (5) @(negedge clk);

    // A read clocks its wrapper for the request, the access and the capture
    clear_edges();
    lane_read(1'b0, 9'h035, old_words);
    check(edges[0] == 3 && edges[6] == 0, $sformatf("lane read gave %0d and %0d edges", edges[0], edges[6]));

    // -------------------------------------------------------------------------
    // Swap while running: pending, closing, done
    // -------------------------------------------------------------------------

    write_ok(CTRL, 32'h1);
    read_register(STEP_COUNT, step_before);
    take_descriptor(1'b1, tag);
    check(tag == 1'b1, "descriptor without a swap got the wrong tag");
    write_ok(CTRL, 32'h3);
    status_bit(SWAP_PENDING, 1'b1);
    status_bit(ACTIVE_BANK, 1'b1);
    write_refused(COEF, 32'h1);
    read_refused(EIGEN);
    write_ok(CTRL, 32'h3);
    status_bit(SWAP_PENDING, 1'b1);

    // A later sub-interval of the same step keeps the old tag
    state_write_pulse(1'b1, 1'b0);
    take_descriptor(1'b0, tag);
    check(tag == 1'b1, "descriptor inside a step took the new tag");
    status_bit(ACTIVE_BANK, 1'b1);

    // The next step's first sub-interval takes the new tag and closes. The
    // old one can stay in the lanes for a whole loop after that.
    take_descriptor(1'b1, tag);
    check(tag == 1'b0, "first descriptor of a step missed the swap");
    status_bit(ACTIVE_BANK, 1'b0);
    status_bit(SWAP_PENDING, 1'b1);
    write_refused(COEF + 16'h800, 32'h1);
    repeat (65) @(negedge clk);
    status_bit(SWAP_PENDING, 1'b1);
    read_refused(EIGEN);
    state_write_pulse(1'b1, 1'b1);
    status_bit(SWAP_PENDING, 1'b0);
    read_expect(SWAP_STEP, step_before + 32'd1);
    write_ok(COEF + 16'h800, 32'h1);
    state_write_pulse(1'b0, 1'b0);

    // Closing ends at once with no old sub-interval in flight
    write_ok(CTRL, 32'h3);
    take_descriptor(1'b1, tag);
    check(tag == 1'b1, "swap back missed the first descriptor");
    status_bit(SWAP_PENDING, 1'b0);
    status_bit(ACTIVE_BANK, 1'b1);
    state_write_pulse(1'b1, 1'b1);

    // A pending swap takes effect once the solver stops
    write_ok(CTRL, 32'h3);
    status_bit(SWAP_PENDING, 1'b1);
    write_ok(CTRL, 32'h0);
    status_bit(SWAP_PENDING, 1'b0);
    status_bit(ACTIVE_BANK, 1'b0);
    status_bit(BUSY, 1'b0);

    // -------------------------------------------------------------------------
    // BIST
    // -------------------------------------------------------------------------

    write_refused(CTRL, 32'h5);
    clear_edges();
    run_bist(value);
    check(value == 32'd0, "BIST failed on fault-free macros");
    check(edges[0] > 5000 && edges[15] > 5000, "BIST left a macro unclocked");
    write_refused(CTRL, 32'h1);

    inject = 1'b1;
    run_bist(value);
    inject = 1'b0;
    check(value == 32'h0000_8200, $sformatf("BIST_RESULT %h with faults in 9 and 15", value));
    check(enable_changes == 64, $sformatf("%0d A_BIST_EN changes", enable_changes));

    write_ok(CTRL, 32'h9);
    status_bit(TABLES_VALID, 1'b1);
    write_ok(CTRL, 32'h0);

    $display("Longest host access: %0d cycles", longest);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("bank_bist: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("bank_bist: timeout");
    $finish;
  end

endmodule
