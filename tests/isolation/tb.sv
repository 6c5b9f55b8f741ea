// ===========================================================================
// tb.sv : solver isolation with the switched domain unknown
// ===========================================================================

`timescale 1ns / 1ps

module isolation_tb;

  `include "harness.svh"
  `include "solver_state.svh"

  localparam int MAX_WRITES = 4096;
  localparam int MAX_EVENTS = 32768;
  localparam int MAX_STEPS  = 8192;

  // =========================================================================
  // Solver domain
  // =========================================================================

  bit solver_unknown = 0;

  task automatic spoil_solver();
    force dut.u_solver.edge_ready   = 1'bx;
    force dut.u_solver.sample_valid = 1'bx;
    force dut.u_solver.sample_data  = 'x;
    force dut.u_solver.host_done    = 1'bx;
    force dut.u_solver.host_rdata   = 'x;
    force dut.u_solver.host_error   = 1'bx;
    force dut.u_solver.scan_out     = 'x;
    force_solver_flops();
    clear_solver_macros();
    solver_unknown = 1;
  endtask

  task automatic free_solver();
    release dut.u_solver.edge_ready;
    release dut.u_solver.sample_valid;
    release dut.u_solver.sample_data;
    release dut.u_solver.host_done;
    release dut.u_solver.host_rdata;
    release dut.u_solver.host_error;
    release dut.u_solver.scan_out;
    release_solver_flops();
    solver_unknown = 0;
  endtask

  // The domain goes unknown when the rail falls and is freed when it is up
  // again; its flops then hold what the model left, until the solver reset.
  bit rail_watch = 0;

  always @(negedge rail_good) begin
    if (rail_watch) begin
      spoil_solver();
      note("rail down: solver outputs and flops forced unknown");
    end
  end

  always @(posedge rail_good) begin
    if (solver_unknown) begin
      free_solver();
      note("rail up: solver released");
    end
  end

  // =========================================================================
  // Clamp monitor
  // =========================================================================

  // While clamped, edge_ready and the solver scan outputs are low. The sample
  // port may finish offering the sample it held, then offers one zero
  // sample, and then stays empty with zero data.
  bit          clamped       = 0;
  bit          zero_taken    = 0;
  logic [95:0] clamp_samples [$];
  logic [95:0] samples       [$];
  int          edges_taken   = 0;

  always @(negedge clk) begin
    if (clamped) begin
      if (edge_ready !== 1'b0 && !reported.exists("clamp edge_ready")) begin
        reported["clamp edge_ready"] = 1;
        fail($sformatf("edge_ready %b while the solver is isolated", edge_ready));
      end
      if (scan_out[30:1] !== '0 && !reported.exists("clamp scan_out")) begin
        reported["clamp scan_out"] = 1;
        fail($sformatf("scan_out 0x%h while the solver is isolated", scan_out));
      end
      if (zero_taken && (sample_valid !== 1'b0 || sample_data !== '0) &&
          !reported.exists("clamp sample")) begin
        reported["clamp sample"] = 1;
        fail($sformatf("sample port valid %b data 0x%h while isolated, expected empty and zero",
                       sample_valid, sample_data));
      end
    end

    if (sample_valid === 1'b1 && sample_ready === 1'b1) begin
      if (clamped) begin
        clamp_samples.push_back(sample_data);
        if (sample_data === '0) zero_taken = 1;
      end else begin
        samples.push_back(sample_data);
      end
    end

    if (edge_valid === 1'b1 && edge_ready === 1'b1) edges_taken++;
  end

  task automatic clamp_begin(bit nothing_due);
    clamped    = 1;
    zero_taken = nothing_due;
    clamp_samples.delete();
    samples.delete();
  endtask

  // The controller holds isolation for at least the 64-cycle ramp wait after
  // rail_good rises, so the clamp check may run that far.
  task automatic clamp_end_after_rail();
    wait (rail_good === 1'b1);
    repeat (60) @(negedge clk);
    clamped = 0;
  endtask

  // =========================================================================
  // Refused solver accesses
  // =========================================================================

  task automatic solver_refused(string when);
    logic [31:0] data;
    expect_read(REG_ID, ID_VALUE, '1, {"(ID, ", when, ")"});
    reg_read(REG_STATUS, data, SLVERR, {"(STATUS, ", when, ")"});
    reg_read(REG_STATE0, data, SLVERR, {"(STATE0, ", when, ")"});
    reg_write(REG_CTRL, CTRL_RUN | CTRL_LOADED, SLVERR, {"(CTRL, ", when, ")"});
    reg_read(WIN_EIGEN, data, SLVERR, {"(eigen window, ", when, ")"});
    reg_write(WIN_EXP, 32'h1234_5678, SLVERR, {"(exponential table, ", when, ")"});
    reg_read(WIN_SINCOS + 16'h4, data, SLVERR, {"(sine-cosine table, ", when, ")"});
    reg_write(WIN_COEF + 16'h0800, 32'h8765_4321, SLVERR, {"(coefficient window, ", when, ")"});
    reg_read(UNMAPPED, data, DECERR, {"(unmapped, ", when, ")"});
  endtask

  // Edge event offered while isolated
  task automatic offer_edge_while_clamped(int cycles);
    int earlier = edges_taken;
    edge_data  = 32'h8000_0000;
    edge_valid = 1'b1;
    repeat (cycles) @(negedge clk);
    edge_valid = 1'b0;
    if (edges_taken != earlier)
      fail($sformatf("%0d edge events taken while isolated", edges_taken - earlier));
  endtask

  // =========================================================================
  // Restart
  // =========================================================================

  task automatic check_restart(string when);
    logic [31:0] status;
    logic [31:0] data;
    if (samples.size() != 0 || sample_valid !== 1'b0)
      fail($sformatf("%0d samples taken and sample_valid %b %s", samples.size(), sample_valid, when));
    read_status(status);
    if ($isunknown(status))
      fail($sformatf("STATUS 0x%08h %s holds unknown bits", status, when));
    else if ((status & 32'h000F_03F7) != 32'h0)
      fail($sformatf("STATUS 0x%08h %s: run, busy, swap, tables, BIST or FIFO bits set",
                     status, when));
    reg_read(REG_STEP_COUNT, data, OKAY, when);
    if (data !== 32'h0) fail($sformatf("STEP_COUNT %s: 0x%08h, expected 0", when, data));
    reg_read(REG_SUB_COUNT, data, OKAY, when);
    if (data !== 32'h0) fail($sformatf("SUBINTERVAL_COUNT %s: 0x%08h, expected 0", when, data));
    reg_read(REG_BIST_RESULT, data, OKAY, when);
    if ($isunknown(data)) fail($sformatf("BIST_RESULT 0x%08h %s holds unknown bits", data, when));
    reg_write(REG_CTRL, CTRL_RUN, SLVERR, {"(RUN without tables, ", when, ")"});
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATE0 + 16'(4 * i), data, OKAY, when);
      if ($isunknown(data)) fail($sformatf("STATE%0d 0x%08h %s holds unknown bits", i, data, when));
    end
    for (int i = 0; i < 6; i++)
      reg_write(REG_STATE0 + 16'(4 * i), 32'hA5C3_0000 + 32'(i), OKAY, when);
    for (int i = 0; i < 6; i++)
      expect_read(REG_STATE0 + 16'(4 * i), 32'hA5C3_0000 + 32'(i), '1, when);
  endtask

  // =========================================================================
  // Case files
  // =========================================================================

  logic [47:0]  table_writes [0:MAX_WRITES];
  logic [47:0]  point_writes [0:MAX_WRITES];
  logic [31:0]  events       [0:MAX_EVENTS];
  logic [31:0]  initial_states [0:6];
  logic [95:0]  expected_samples [0:MAX_STEPS];
  logic [191:0] expected_states  [0:MAX_STEPS];

  string tables_path = "tests/cases/tables/axi.hex";
  string case_dir    = "tests/cases/workload";
  int    steps       = 8;
  bit    case_ready  = 0;
  int    event_count = 0;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Every file starts with its count of entries
  task automatic load_cases();
    string paths[6];
    string missing = "";
    paths = '{tables_path, {case_dir, "/axi.hex"}, {case_dir, "/events.hex"},
              {case_dir, "/init.hex"}, {case_dir, "/samples.hex"}, {case_dir, "/states.hex"}};
    foreach (paths[i])
      if (!file_exists(paths[i])) missing = {missing, " ", paths[i]};
    if (missing != "") begin
      note({"stepping: NOT RUN, missing", missing});
      fail("stepping not run");
      return;
    end

    table_writes[0]     = '1;
    point_writes[0]     = '1;
    events[0]           = '1;
    initial_states[0]   = '1;
    expected_samples[0] = '1;
    expected_states[0]  = '1;
    $readmemh(tables_path, table_writes);
    $readmemh({case_dir, "/axi.hex"}, point_writes);
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/init.hex"}, initial_states);
    $readmemh({case_dir, "/samples.hex"}, expected_samples);
    $readmemh({case_dir, "/states.hex"}, expected_states);

    if (table_writes[0] > MAX_WRITES || point_writes[0] > MAX_WRITES || events[0] > MAX_EVENTS ||
        initial_states[0] != 6 || expected_samples[0] < steps + 1 ||
        expected_states[0] != expected_samples[0]) begin
      fail($sformatf("case files unreadable or too short: counts %0h %0h %0h %0h %0h %0h",
                     table_writes[0], point_writes[0], events[0], initial_states[0],
                     expected_samples[0], expected_states[0]));
      return;
    end
    event_count = int'(events[0]);
    case_ready  = 1;
  endtask

  // Event ending step n, counted from 0
  function automatic int step_end(int n);
    int ends = 0;
    for (int i = 1; i <= event_count; i++) begin
      if (events[i][31]) begin
        if (ends == n) return i;
        ends++;
      end
    end
    return 0;
  endfunction

  // =========================================================================
  // Steps
  // =========================================================================

  task automatic push_events(int first, int last);
    for (int i = first; i <= last; i++) begin
      int waited = 0;
      @(negedge clk);
      edge_data  = events[i];
      edge_valid = 1'b1;
      while (edge_ready !== 1'b1) begin
        @(negedge clk);
        if (++waited > 20000) begin
          fail($sformatf("edge event %0d (0x%08h) not taken", i, events[i]));
          edge_valid = 1'b0;
          return;
        end
      end
    end
    @(negedge clk);
    edge_valid = 1'b0;
  endtask

  task automatic wait_samples(int count, int cycles);
    int waited = 0;
    while (samples.size() < count) begin
      @(negedge clk);
      if (++waited > cycles) begin
        fail($sformatf("%0d samples after %0d cycles, expected %0d", samples.size(), cycles, count));
        return;
      end
    end
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_status(status);
      if (++polls > 200) begin
        fail($sformatf("solver still busy after stop: STATUS 0x%08h", status));
        return;
      end
    end while (status[ST_BUSY] !== 1'b0 || status[ST_RUN] !== 1'b0);
  endtask

  // Tables, operating point, states and steps
  task automatic run_steps(string when);
    logic [31:0] status;
    logic [31:0] data;
    int          bad = 0;

    if (!case_ready) begin
      note({"stepping ", when, ": NOT RUN, no case files"});
      fail({"stepping not run ", when});
      return;
    end

    for (int i = 1; i <= int'(table_writes[0]); i++)
      reg_write(table_writes[i][47:32], table_writes[i][31:0], OKAY, "(tables)");
    reg_write(REG_CTRL, CTRL_LOADED, OKAY, "(TABLES_LOADED)");
    for (int i = 1; i <= int'(point_writes[0]); i++)
      reg_write(point_writes[i][47:32], point_writes[i][31:0], OKAY, "(operating point)");

    read_status(status);
    reg_write(REG_CTRL, CTRL_SWAP, OKAY, "(swap while stopped)");
    read_status(data);
    if (status[ST_TABLES_VALID] !== 1'b1 || data[ST_ACTIVE_BANK] === status[ST_ACTIVE_BANK] ||
        data[ST_SWAP_PENDING] !== 1'b0)
      fail($sformatf("STATUS 0x%08h before the swap and 0x%08h after", status, data));

    for (int i = 0; i < 6; i++)
      reg_write(REG_STATE0 + 16'(4 * i), initial_states[i + 1], OKAY, "(initial state)");
    for (int i = 0; i < 6; i++)
      expect_read(REG_STATE0 + 16'(4 * i), initial_states[i + 1], '1, "(initial state)");

    samples.delete();
    reg_write(REG_CTRL, CTRL_RUN, OKAY, "(RUN)");
    push_events(1, step_end(steps - 1));
    wait_samples(steps, 1000 * steps);
    reg_write(REG_CTRL, 32'h0, OKAY, "(stop)");
    wait_stopped();

    for (int n = 0; n < steps && n < samples.size(); n++) begin
      if (samples[n] !== expected_samples[n + 1]) begin
        if (++bad <= 4)
          fail($sformatf("step %0d %s: sample 0x%h, expected 0x%h", n, when, samples[n],
                         expected_samples[n + 1]));
      end
    end
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATE0 + 16'(4 * i), data, OKAY, "(state after the steps)");
      if (data !== expected_states[steps][32 * i +: 32])
        fail($sformatf("STATE%0d after %0d steps %s: 0x%08h, expected 0x%08h", i, steps, when,
                       data, expected_states[steps][32 * i +: 32]));
    end
    expect_read(REG_STEP_COUNT, 32'(steps), '1, "(STEP_COUNT)");
    if (bad == 0 && samples.size() == steps)
      note($sformatf("stepping %s: %0d samples and the states match %s", when, steps, case_dir));
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int          waited;
    logic [95:0] held;
    bit          holding;
    bench_name = "isolation";
    void'($value$plusargs("tables=%s", tables_path));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("steps=%d", steps));
    load_cases();

    // Rail off from the start
    spoil_solver();
    reset_all();
    rail_watch    = 1;
    watch_control = 1;
    watch_data    = 1;
    clamp_begin(1);
    note("reset done, solver unknown and isolated");
    solver_refused("rail off after reset");
    offer_edge_while_clamped(100);

    // First power-up and restart
    fork
      clamp_end_after_rail();
    join_none
    power_up();
    wait fork;
    if (solver_unknown) fail("solver still forced after power-up");
    note("first power-up done");
    check_restart("after the first power-up");
    run_steps("after the first power-up");

    // Power-down mid-step with a sample held
    holding = 0;
    if (case_ready && step_end(steps + 1) != 0) begin
      sample_ready = 1'b0;
      reg_write(REG_CTRL, CTRL_RUN, OKAY, "(RUN)");
      push_events(step_end(steps - 1) + 1, step_end(steps + 1) - 1);
      waited = 0;
      while (sample_valid !== 1'b1 && waited++ < 4000) @(negedge clk);
      if (sample_valid !== 1'b1) fail("no sample offered before the power-down");
      held    = sample_data;
      holding = 1;
      if (held !== expected_samples[steps + 1])
        fail($sformatf("held sample 0x%h, expected 0x%h", held, expected_samples[steps + 1]));
    end
    reg_write(REG_POWER_CTRL, 32'h0, OKAY, "(POWER_CTRL off)");
    clamp_begin(0);
    wait_power_off();
    wait (solver_unknown);
    repeat (100) @(negedge clk);
    if (holding && (sample_valid !== 1'b1 || sample_data !== held))
      fail($sformatf("held sample not kept through isolation: valid %b data 0x%h", sample_valid,
                     sample_data));
    sample_ready = 1'b1;
    repeat (20) @(negedge clk);
    if (clamp_samples.size() != holding + 1 || (holding && clamp_samples[0] !== held) ||
        clamp_samples[clamp_samples.size() - 1] !== '0)
      fail($sformatf("%0d samples while isolated, expected %s one zero sample",
                     clamp_samples.size(), holding ? "the held sample and" : "only"));
    else
      note($sformatf("%s one zero sample while isolated",
                     holding ? "held sample kept and taken, then" : "only"));
    solver_refused("rail off after power-down");
    offer_edge_while_clamped(100);
    repeat (200) @(negedge clk);

    // Second power-up and restart
    fork
      clamp_end_after_rail();
    join_none
    power_up();
    wait fork;
    note("second power-up done");
    check_restart("after the second power-up");
    run_steps("after the second power-up");

    repeat (100) @(negedge clk);
    finish_bench();
  end

endmodule
