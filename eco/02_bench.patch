diff --git a/design.json b/design.json
index 072f798..f47e047 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=edges",
       "+test=power",
       "+test=bist",
-      "+test=axi"
+      "+test=axi",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/solver.json b/designs/solver.json
index aae6847..1d9505d 100644
--- a/designs/solver.json
+++ b/designs/solver.json
@@ -61,7 +61,8 @@
       "+test=edges",
       "+test=power",
       "+test=bist",
-      "+test=axi"
+      "+test=axi",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/plumbago_tb.sv b/tb/plumbago_tb.sv
index f091553..6d94dfb 100644
--- a/tb/plumbago_tb.sv
+++ b/tb/plumbago_tb.sv
@@ -46,6 +46,10 @@ module plumbago_tb;
   localparam int ST_BIST_FAIL              = 7;
   localparam int ST_ORDER_ERROR            = 8;
   localparam int ST_SAMPLE_STALL           = 9;
+  localparam int ST_SATURATED              = 10;
+
+  // STATUS bits 15:10, SATURATED0 to SATURATED5 (release 1.3)
+  localparam logic [31:0] SAT_BITS         = 32'h0000_FC00;
 
   localparam int PS_RAIL_GOOD              = 4;
   localparam int PS_ISO                    = 5;
@@ -74,6 +78,7 @@ module plumbago_tb;
   localparam int MAX_WRITES    = 16384;
   localparam int MAX_EVENTS    = 32768;
   localparam int MAX_STEPS     = 8192;
+  localparam int MAX_SUBS      = 16384;
   localparam int AXI_TIMEOUT   = 4000;
   localparam int MAX_ERRORS    = 20;
 
@@ -173,6 +178,7 @@ module plumbago_tb;
   string  test_name  = "";
   string  feed_name  = "";
   int     errors     = 0;
+  int     sat_checks = 0;
 
   // axi_clk toggles on every rising edge of clk, so both rise together.
   initial begin
@@ -216,6 +222,7 @@ module plumbago_tb;
     if (sram_activity::violations != 0)
       fail($sformatf("%0d macro activity violations", sram_activity::violations));
     note($sformatf("at most %0d clock edges in a row with a macro disabled", sram_activity::largest_idle_run()));
+    note($sformatf("%0d checks of the SATURATED bits against the expected flags", sat_checks));
     if (errors == 0) $display("BENCH PASS");
     else             $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
     $finish;
@@ -372,6 +379,9 @@ module plumbago_tb;
   logic [31:0] r_data_q     = '0;
   longint      b_cycle_q    = 0;
   longint      r_cycle_q    = 0;
+  longint      aw_hs_cycle  = 0;
+  longint      w_hs_cycle   = 0;
+  longint      ar_hs_cycle  = 0;
 
   initial begin : axi_driver
     bit          b_hold;
@@ -436,15 +446,18 @@ module plumbago_tb;
           aw_pend = 0;
           aw_count++;
           b_open++;
+          aw_hs_cycle = cycle;
         end
         if (s_axi_wvalid && s_axi_wready) begin
           w_pend = 0;
           w_count++;
+          w_hs_cycle = cycle;
         end
         if (s_axi_arvalid && s_axi_arready) begin
           ar_pend = 0;
           ar_count++;
           r_open++;
+          ar_hs_cycle = cycle;
         end
         if (s_axi_bvalid && s_axi_bready) begin
           if (b_open == 0 && monitors_on) fail("write response with no write outstanding");
@@ -607,6 +620,7 @@ module plumbago_tb;
   longint      edge_when[$];
   int          edges_taken = 0;
   bit          edge_hs     = 0;
+  longint      edge_hs_cycle = 0;
   bit          run_flag    = 0;
 
   // Expected sequencer state, advanced by every event the design accepts
@@ -666,6 +680,7 @@ module plumbago_tb;
       end
       #(settle_ns);
       edge_hs = edge_valid && edge_ready;
+      if (edge_hs) edge_hs_cycle = cycle;
       if (monitors_on && edge_ready && !rail_req) fail("edge_ready high while rail_req is low");
       if (monitors_on && edge_ready && !run_flag) fail("edge_ready high while RUN is clear");
     end
@@ -801,6 +816,86 @@ module plumbago_tb;
     end
   end
 
+  // =========================================================================
+  // Saturation flags (release 1.3)
+  // =========================================================================
+
+  // The model's flags of every sub-interval of a case stand in its flags.hex,
+  // bit i for SATURATED<i>. sat_cum_lo[n] and sat_cum_hi[n] are the flags
+  // that the first n sub-intervals set, the least and the most over the files
+  // loaded: the swap case has a file for each step at which the swap may land.
+  // sat_expected is STATUS[15:10] as the runs so far leave it.
+  logic [15:0] flags_mem  [0:MAX_SUBS];
+  logic [5:0]  sat_cum_lo [0:MAX_SUBS];
+  logic [5:0]  sat_cum_hi [0:MAX_SUBS];
+  int          sat_subs       = 0;
+  logic [5:0]  sat_expected   = '0;
+  int          sat_steps_seen = 0;
+  int          sat_subs_seen  = 0;
+  bit          host_run       = 0;
+
+  // The case files stand beside this file, in the tree that the design
+  // files name (an ECO's patched copy, or the project itself).
+  string       case_root      = "tests/cases/";
+
+  function automatic string tree_root();
+    string here = `__FILE__;
+    string tail = "tb/plumbago_tb.sv";
+    if (here.len() > tail.len() && here.substr(here.len() - tail.len(), here.len() - 1) == tail)
+      return here.substr(0, here.len() - tail.len() - 1);
+    return "";
+  endfunction
+
+  function automatic void check_sat(logic [31:0] status, logic [5:0] expected, string what);
+    sat_checks++;
+    if (status[15:10] !== expected)
+      fail($sformatf("%s: SATURATED5..0 %06b, expected %06b (STATUS 0x%08h)", what, status[15:10], expected,
+                     status));
+  endfunction
+
+  // A read while sub-intervals run: at least lo and at most hi of the case's
+  // sub-intervals have written their states.
+  function automatic void check_sat_bracket(logic [31:0] status, int lo, int hi, string what);
+    logic [5:0] least;
+    logic [5:0] most;
+    if (lo > sat_subs) lo = sat_subs;
+    if (hi > sat_subs) hi = sat_subs;
+    least = sat_expected | sat_cum_lo[lo];
+    most  = sat_expected | sat_cum_hi[hi];
+    sat_checks++;
+    if (status[15:10] !== (status[15:10] & most) || (status[15:10] & least) !== least)
+      fail($sformatf("%s: SATURATED5..0 %06b with %0d to %0d sub-intervals run, expected at least %06b, at most %06b",
+                     what, status[15:10], lo, hi, least, most));
+  endfunction
+
+  task automatic load_flags(string path, bit first);
+    int count;
+    if (!file_exists(path)) begin
+      fail($sformatf("case file %s is missing", path));
+      return;
+    end
+    flags_mem[0] = '1;
+    $readmemh(path, flags_mem);
+    count = int'(flags_mem[0]);
+    if (flags_mem[0] == '1 || count > MAX_SUBS || (!first && count != sat_subs)) begin
+      fail($sformatf("%s: bad count 0x%0h", path, flags_mem[0]));
+      return;
+    end
+    sat_subs = count;
+    if (first) begin
+      sat_cum_lo[0] = '0;
+      sat_cum_hi[0] = '0;
+    end
+    begin
+      logic [5:0] cum = '0;
+      for (int n = 1; n <= count; n++) begin
+        cum = cum | flags_mem[n][5:0];
+        sat_cum_lo[n] = first ? cum : (sat_cum_lo[n] & cum);
+        sat_cum_hi[n] = first ? cum : (sat_cum_hi[n] | cum);
+      end
+    end
+  endtask
+
   // =========================================================================
   // Register helpers
   // =========================================================================
@@ -828,12 +923,18 @@ module plumbago_tb;
     end while (status[ST_BUSY]);
   endtask
 
+  // The SATURATED bits are checked before they are cleared, so that every
+  // run's flags, and any that a host access set, are seen.
   task automatic clear_sticky();
-    reg_write(REG_STATUS, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL), OKAY,
-              "(clear ORDER_ERROR and SAMPLE_STALL)");
-    expect_read(REG_STATUS, 32'h0, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL),
+    logic [31:0] status;
+    read_status(status);
+    check_sat(status, sat_expected, "before the sticky bits are cleared");
+    reg_write(REG_STATUS, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL) | SAT_BITS, OKAY,
+              "(clear ORDER_ERROR, SAMPLE_STALL and SATURATED)");
+    expect_read(REG_STATUS, 32'h0, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL) | SAT_BITS,
                 "sticky bits after W1C");
     model_order_err = 0;
+    sat_expected    = '0;
   endtask
 
   function automatic logic [15:0] coef_addr(int row, int mode, int entry);
@@ -864,6 +965,7 @@ module plumbago_tb;
     clk_wait(8);
     monitors_on = 1;
     model_reset();
+    sat_expected = '0;
     arm_macro_checks();
   endtask
 
@@ -894,6 +996,7 @@ module plumbago_tb;
     end
     run_flag = 0;
     model_reset();
+    sat_expected = '0;
   endtask
 
   task automatic power_off();
@@ -936,6 +1039,7 @@ module plumbago_tb;
     if (status[ST_RUN] || status[ST_BUSY] || status[ST_SWAP_PENDING] || status[ST_TABLES_VALID] ||
         status[ST_BIST_BUSY] || status[19:16] != 4'd0)
       fail($sformatf("STATUS 0x%08h after power-up", status));
+    check_sat(status, 6'h0, "after power-up");
   endtask
 
   // =========================================================================
@@ -1000,7 +1104,7 @@ module plumbago_tb;
   endtask
 
   task automatic load_case(string name, bit with_results = 1);
-    string dir = {"tests/cases/", name, "/"};
+    string dir = {case_root, name, "/"};
     case_name = name;
     require_file({dir, "axi.hex"});
     require_file({dir, "init.hex"});
@@ -1028,6 +1132,7 @@ module plumbago_tb;
     if (with_results) begin
       load_samples({dir, "samples.hex"}, case_steps);
       load_states({dir, "states.hex"}, case_steps);
+      load_flags({dir, "flags.hex"}, 1);
     end
   endtask
 
@@ -1041,7 +1146,7 @@ module plumbago_tb;
   // =========================================================================
 
   task automatic load_tables();
-    load_writes("tests/cases/tables/axi.hex");
+    load_writes({case_root, "tables/axi.hex"});
     write_all("(tables)");
     ctrl_write(CTRL_LOADED, OKAY, "(TABLES_LOADED)");
     expect_read(REG_STATUS, 32'h1 << ST_TABLES_VALID, 32'h1 << ST_TABLES_VALID, "TABLES_VALID after loading");
@@ -1109,6 +1214,8 @@ module plumbago_tb;
     base_steps  = model_steps;
     base_subs   = model_subs;
     base_sample = got_sample.size();
+    sat_steps_seen = 0;
+    sat_subs_seen  = 0;
     mark_macros();
     ctrl_write(CTRL_RUN, OKAY, "(RUN)");
   endtask
@@ -1139,9 +1246,30 @@ module plumbago_tb;
     if (status[ST_SAMPLE_STALL] != expect_stall)
       fail($sformatf("%s: SAMPLE_STALL %0d, expected %0d", what, status[ST_SAMPLE_STALL], expect_stall));
     if (status[19:16] != 4'd0) fail($sformatf("%s: edge FIFO level %0d after the run", what, status[19:16]));
+    check_sat(status, sat_expected, {what, ": after the run"});
     check_table_reads(model_subs - base_subs, what);
   endtask
 
+  // Sub-intervals of the current run whose step has given its sample, and
+  // which have therefore written their states
+  function automatic int subs_done();
+    while (sat_steps_seen < got_sample.size() - base_sample && base_steps + sat_steps_seen < model_step_subs.size()) begin
+      sat_subs_seen += model_step_subs[base_steps + sat_steps_seen];
+      sat_steps_seen++;
+    end
+    return sat_subs_seen;
+  endfunction
+
+  // One read of STATUS while a case runs, against the model's flags of the
+  // sub-intervals that have certainly run and of those that may have
+  task automatic sat_monitor_read(string what);
+    logic [31:0] status;
+    int          lo;
+    lo = subs_done();
+    reg_read(REG_STATUS, status, OKAY, "(STATUS while stepping)");
+    check_sat_bracket(status, lo, model_subs - base_subs, what);
+  endtask
+
   // =========================================================================
   // Model cases
   // =========================================================================
@@ -1151,7 +1279,7 @@ module plumbago_tb;
   task automatic case_begin(string name, bit with_results = 1);
     logic [191:0] states;
     load_case(name, with_results);
-    load_writes({"tests/cases/", name, "/axi.hex"});
+    load_writes({case_root, name, "/axi.hex"});
     write_all({"(", name, " operating point)"});
     swap_in();
     for (int i = 0; i < 6; i++) states[32*i +: 32] = init_mem[i + 1];
@@ -1178,7 +1306,18 @@ module plumbago_tb;
     push_case_events(paced);
   endtask
 
+  // STATUS is read over and over while the case runs, unless the workload's
+  // host traffic holds the port, which reads it itself.
+  localparam int SAT_POLL_GAP = 6;
+
   task automatic case_wait();
+    longint start = cycle;
+    longint limit = 4000 + 600 * case_steps;
+    if (!host_run)
+      while (got_sample.size() < base_sample + case_steps && cycle - start < limit) begin
+        sat_monitor_read(case_name);
+        clk_wait(SAT_POLL_GAP);
+      end
     wait_samples(base_sample + case_steps, 4000 + 600 * case_steps, case_name);
   endtask
 
@@ -1196,6 +1335,11 @@ module plumbago_tb;
   endtask
 
   task automatic case_finish(bit expect_stall);
+    if (sat_subs != model_subs - base_subs)
+      fail($sformatf("%s: the flags file holds %0d sub-intervals, the run %0d", case_name, sat_subs,
+                     model_subs - base_subs));
+    if (sat_cum_lo[sat_subs] !== sat_cum_hi[sat_subs]) fail($sformatf("%s: flags of more than one file", case_name));
+    sat_expected = sat_expected | sat_cum_hi[sat_subs];
     finish(expect_stall, case_name);
     check_case_samples();
     check_states(states_mem[case_steps], {case_name, " final state"});
@@ -1437,8 +1581,8 @@ module plumbago_tb;
   // Run: workload
   // =========================================================================
 
-  bit     host_run     = 0;
   bit     host_idle    = 1;
+  localparam int SAT_HOST_EVERY = 32;
   int     host_writes  = 0;
   longint host_last    = 0;
   longint host_gap_max = 0;
@@ -1450,6 +1594,7 @@ module plumbago_tb;
     logic [31:0] back;
     logic [1:0]  resp;
     int          window;
+    int          sat_lo;
     host_idle    = 0;
     host_last    = cycle;
     host_gap_max = 0;
@@ -1468,6 +1613,15 @@ module plumbago_tb;
       if (resp !== OKAY || back !== data)
         fail($sformatf("shadow read 0x%04h: %s 0x%08h, expected 0x%08h", addr, resp_name(resp), back, data));
       host_writes++;
+      // The saturation flags against the model while the case runs, at a
+      // rate that leaves the shadow traffic, and so the workload's power,
+      // nearly as it was
+      if (host_writes % SAT_HOST_EVERY == 0) begin
+        sat_lo = subs_done();
+        axi_read(REG_STATUS, back, resp);
+        if (resp !== OKAY) fail($sformatf("STATUS read during the workload: %s", resp_name(resp)));
+        else check_sat_bracket(back, sat_lo, model_subs - base_subs, case_name);
+      end
     end
     host_idle = 1;
   endtask
@@ -1894,7 +2048,7 @@ module plumbago_tb;
     logic [31:0] active0;
     logic [15:0] probe_addr;
     logic [31:0] probe_data;
-    string       dir = "tests/cases/swap/";
+    string       dir = {case_root, "swap/"};
     int          swap_base;
     int          k;
     int          trigger;
@@ -1903,6 +2057,7 @@ module plumbago_tb;
     for (int i = 0; i < 8; i++) begin
       require_file($sformatf("%ssamples_%0d.hex", dir, i));
       require_file($sformatf("%sstates_%0d.hex", dir, i));
+      require_file($sformatf("%sflags_%0d.hex", dir, i));
     end
     require_file({dir, "axi_b.hex"});
     require_file({dir, "swap_base.hex"});
@@ -1927,6 +2082,7 @@ module plumbago_tb;
       fail($sformatf("first write of the swap point, 0x%04h, is not a shadow word", probe_addr));
     load_writes({dir, "axi_b.hex"});
     write_all("(swap point B)");
+    for (int i = 0; i < 8; i++) load_flags($sformatf("%sflags_%0d.hex", dir, i), i == 0);
 
     case_go(paced);
     // Queued events land the swap at k = 0, and events in real time, with a
@@ -1959,6 +2115,7 @@ module plumbago_tb;
     end
     load_samples($sformatf("%ssamples_%0d.hex", dir, k), case_steps);
     load_states($sformatf("%sstates_%0d.hex", dir, k), case_steps);
+    load_flags($sformatf("%sflags_%0d.hex", dir, k), 1);
     case_finish(0);
     read_status(status);
     if (status[ST_ACTIVE_BANK] != active0[ST_ACTIVE_BANK] ^ 1'b1 || status[ST_SWAP_PENDING])
@@ -2047,6 +2204,15 @@ module plumbago_tb;
     go();
     push_event(ev_edge(0, 3));
     for (int s = 0; s < steps; s++) push_event(ev_end());
+    // Each step is one state write; a state it leaves at an end is flagged
+    begin
+      logic [191:0] after = states;
+      for (int s = 0; s < steps; s++) begin
+        after = sat_step(after);
+        for (int r = 0; r < 6; r++)
+          if (after[32*r +: 32] == 32'h7FFF_FFFF || after[32*r +: 32] == 32'h8000_0000) sat_expected[r] = 1'b1;
+      end
+    end
     finish(0, "saturation");
 
     for (int s = 0; s < steps && base_sample + s < got_sample.size(); s++) begin
@@ -2436,6 +2602,11 @@ module plumbago_tb;
     ctrl_write(32'h0, OKAY, "(stop)");
     wait_idle();
 
+    // The steps above read coefficient banks that nothing has loaded, so
+    // their states, and any flag that they set, are not predicted.
+    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED after the steps on unloaded banks)");
+    sat_expected = '0;
+
     // BIST over all macros
     mark_macros();
     ctrl_write(CTRL_BIST, OKAY, "(BIST_START)");
@@ -2482,6 +2653,415 @@ module plumbago_tb;
     end
   endtask
 
+  // =========================================================================
+  // Run: saturation (release 1.3)
+  // =========================================================================
+
+  // The saturation case runs uncoupled real modes that the model clamps at
+  // both ends, lands exactly on both ends, holds at an end and walks off an
+  // end again. Its step 0 is one whole sub-interval of switch mode 0 that
+  // leaves a state of each row of lanes at an end; the probes below repeat
+  // it to place host accesses around both state writes.
+  localparam int SAT_LEAD_MAX = 400;
+
+  logic [191:0] sat_init   = '0;
+  logic [191:0] sat_after  = '0;
+  logic [5:0]   sat_first  = '0;
+  int           sat_row_a  = -1;
+  int           sat_row_b  = -1;
+  int           sat_offset = 0;
+  bit           sat_offset_known = 0;
+  int           sat_lead_a = 0;
+
+  // Step 0's changed states back at their start, and the flags cleared
+  task automatic sat_restart();
+    for (int i = 0; i < 6; i++)
+      if (sat_after[32*i +: 32] !== sat_init[32*i +: 32])
+        reg_write(REG_STATE0 + 16'(4 * i), sat_init[32*i +: 32], OKAY, "(state at the start of step 0)");
+    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED)");
+    sat_expected = '0;
+  endtask
+
+  // One run of step 0 with one host access placed by advance: the end event
+  // meets the edge port advance cycles before the access is offered on AXI.
+  // d counts the cycles from the event's handshake to the access's AXI
+  // handshake, after which the clk side takes the access at a fixed latency
+  // (specification, section 6.2). value is the read data or, for a write,
+  // STATUS once the step is done.
+  task automatic sat_probe(bit is_write, logic [15:0] addr, logic [31:0] data, int advance,
+                           output logic [31:0] value);
+    longint     launch;
+    logic [1:0] resp;
+    int         target;
+    int         first = got_sample.size();
+    int         d;
+    ctrl_write(CTRL_RUN, OKAY, "(RUN for a probe)");
+    axi_tick();
+    #(2.0 * settle_ns);
+    launch = cycle + 2 * (SAT_LEAD_MAX / 2 + 2);
+    push_event(ev_end(), launch - advance);
+    repeat (SAT_LEAD_MAX / 2 + 1) axi_tick();
+    #(2.0 * settle_ns);
+    if (is_write) begin
+      target = b_count + 1;
+      start_write(addr, data);
+      wait_b(target, resp);
+      d = int'(((aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle) - edge_hs_cycle);
+    end else begin
+      target = r_count + 1;
+      start_read(addr);
+      wait_r(target, value, resp);
+      d = int'(ar_hs_cycle - edge_hs_cycle);
+    end
+    if (resp !== OKAY) fail($sformatf("probe %s 0x%04h at advance %0d: %s", is_write ? "write" : "read", addr, advance,
+                                      resp_name(resp)));
+    if (!sat_offset_known) begin
+      sat_offset       = d - advance;
+      sat_offset_known = 1;
+    end else if (d - advance != sat_offset) begin
+      fail($sformatf("probe at advance %0d: %0d cycles from the event to the access, expected %0d", advance, d,
+                     advance + sat_offset));
+    end
+    wait_samples(first + 1, 2000, "probe step");
+    ctrl_write(32'h0, OKAY, "(stop after a probe)");
+    wait_idle();
+    if (is_write) read_status(value);
+  endtask
+
+  // Whether a read of STATE<row> at advance returns the state after step 0
+  task automatic sat_state_probe(int row, int advance, output bit is_new);
+    logic [31:0] value;
+    sat_probe(0, REG_STATE0 + 16'(4 * row), '0, advance, value);
+    sat_restart();
+    is_new = (value === sat_after[32*row +: 32]);
+    if (!is_new && value !== sat_init[32*row +: 32])
+      fail($sformatf("STATE%0d read during step 0 at advance %0d: 0x%08h, neither 0x%08h nor 0x%08h", row, advance, value,
+                     sat_init[32*row +: 32], sat_after[32*row +: 32]));
+  endtask
+
+  // Finds the state write cycles W of both rows of lanes from reads of a
+  // state of each (new from a read acting in W + 1 on), then sweeps reads of
+  // STATUS and clearing writes over the cycles around both: a read sees a
+  // flag from a read acting in W + 2, and a clearing write taking effect at
+  // the end of W + 1, with the set, leaves the flag set.
+  task automatic sat_sweeps();
+    int          lo = 0;
+    int          hi = SAT_LEAD_MAX;
+    int          mid;
+    int          lead_a;
+    int          lead_b;
+    bit          is_new;
+    logic [31:0] value;
+    logic [5:0]  group_a = sat_first & 6'h07;
+    logic [5:0]  group_b = sat_first & 6'h38;
+    logic [5:0]  expected;
+
+    sat_state_probe(sat_row_a, lo, is_new);
+    if (is_new) fail("STATE read at advance 0 already new: the probes cannot find the state write");
+    sat_state_probe(sat_row_a, hi, is_new);
+    if (!is_new) fail($sformatf("STATE%0d still old %0d cycles after the event", sat_row_a, hi));
+    while (hi - lo > 1) begin
+      mid = (lo + hi) / 2;
+      sat_state_probe(sat_row_a, mid, is_new);
+      if (is_new) hi = mid;
+      else        lo = mid;
+    end
+    lead_a = hi;
+    lead_b = lead_a + ((LANES == 6) ? 0 : 12);
+    sat_lead_a = lead_a;
+    note($sformatf("state write of rows 0 to 2 seen at advance %0d, %0d cycles from the event's handshake to the read's",
+                   lead_a, lead_a + sat_offset));
+    sat_state_probe(sat_row_b, lead_b - 1, is_new);
+    if (is_new) fail($sformatf("STATE%0d new at advance %0d, before the second row's state write", sat_row_b, lead_b - 1));
+    sat_state_probe(sat_row_b, lead_b, is_new);
+    if (!is_new) fail($sformatf("STATE%0d old at advance %0d: rows 3 to 5 are not written %0d cycles after rows 0 to 2",
+                                sat_row_b, lead_b, lead_b - lead_a));
+
+    for (int advance = lead_a - 2; advance <= lead_b + 3; advance++) begin
+      sat_probe(0, REG_STATUS, '0, advance, value);
+      expected = ((advance >= lead_a + 1) ? group_a : 6'h0) | ((advance >= lead_b + 1) ? group_b : 6'h0);
+      check_sat(value, expected, $sformatf("STATUS read acting %0d cycles after the first state write, %0d after the second",
+                                           advance - lead_a + 1, advance - lead_b + 1));
+      sat_restart();
+    end
+    for (int advance = lead_a - 2; advance <= lead_b + 3; advance++) begin
+      sat_probe(1, REG_STATUS, SAT_BITS, advance, value);
+      expected = ((advance <= lead_a) ? group_a : 6'h0) | ((advance <= lead_b) ? group_b : 6'h0);
+      check_sat(value, expected, $sformatf("clearing write acting %0d cycles after the first state write, %0d after the second",
+                                           advance - lead_a + 1, advance - lead_b + 1));
+      sat_restart();
+    end
+  endtask
+
+  // Every sub-interval of the case run alone, with STATUS checked against
+  // the model once its states are written and a pattern of clearing writes
+  // between sub-intervals
+  task automatic sat_stepwise();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [5:0]  mask;
+    logic [5:0]  flags;
+    int          n = 0;
+    int          subs_before;
+    int          polls;
+    go();
+    for (int i = 1; i <= case_events; i++) begin
+      subs_before = model_subs;
+      push_event(events_mem[i]);
+      wait_edges_sent(2000);
+      if (model_subs == subs_before) continue;
+      n++;
+      flags = flags_mem[n][5:0];
+      polls = 0;
+      forever begin
+        read_status(status);
+        sat_checks++;
+        if ((status[15:10] & sat_expected) !== sat_expected || (status[15:10] & ~(sat_expected | flags)) !== 6'h0)
+          fail($sformatf("saturation sub-interval %0d in flight: SATURATED5..0 %06b, expected %06b, and %06b at most",
+                         n - 1, status[15:10], sat_expected, sat_expected | flags));
+        if (!status[ST_BUSY] && status[19:16] == 4'd0) begin
+          reg_read(REG_SUB_COUNT, count);
+          if (count - base_sub_reg == 32'(n)) break;
+        end
+        if (++polls > 100) begin
+          fail($sformatf("saturation sub-interval %0d not done after %0d polls", n - 1, polls));
+          break;
+        end
+      end
+      read_status(status);
+      check_sat(status, sat_expected | flags, $sformatf("saturation: after the state writes of sub-interval %0d", n - 1));
+      sat_expected = sat_expected | flags;
+      case (n % 4)
+        0:       mask = 6'h00;
+        1:       mask = 6'h3F;
+        2:       mask = 6'(1 << (n % 6));
+        default: mask = 6'h38;
+      endcase
+      if (mask != 6'h00) begin
+        reg_write(REG_STATUS, 32'(mask) << ST_SATURATED, OKAY, "(clear some SATURATED bits)");
+        sat_expected = sat_expected & ~mask;
+        read_status(status);
+        check_sat(status, sat_expected, $sformatf("saturation: after clearing %06b", mask));
+      end
+    end
+    if (n != sat_subs) fail($sformatf("saturation: %0d sub-intervals run, the flags file holds %0d", n, sat_subs));
+    finish(0, case_name);
+    check_case_samples();
+    check_states(states_mem[case_steps], {case_name, " final state"});
+  endtask
+
+  // Host writes of every STATE register at an end of the range set no flag
+  task automatic sat_host_writes(string what);
+    logic [191:0] ends;
+    logic [31:0]  status;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int i = 0; i < 6; i++) ends[32*i +: 32] = ((i + pass) % 2 == 0) ? 32'h7FFF_FFFF : 32'h8000_0000;
+      write_states(ends);
+      read_status(status);
+      check_sat(status, sat_expected, $sformatf("%s: host writes of STATE0..5 at the ends", what));
+    end
+    ctrl_write(SAT_BITS, OKAY, "(CTRL with bits 15:10 set)");
+    read_status(status);
+    check_sat(status, sat_expected, $sformatf("%s: a CTRL write with bits 15:10 set", what));
+  endtask
+
+  // Switch mode 0 of the case's operating point, into the shadow bank
+  task automatic sat_mode0_point();
+    logic [15:0] addr;
+    for (int i = 1; i <= case_writes; i++) begin
+      addr = writes_mem[i][47:32];
+      if ((addr >= WIN_COEF && addr[10:6] == 5'd0) || (addr < WIN_EXP && addr[11:7] == 5'd0))
+        reg_write(addr, writes_mem[i][31:0], OKAY, "(saturation point, mode 0)");
+    end
+  endtask
+
+  // After a power-up: tables, mode 0 of the point and the start of step 0
+  task automatic sat_reload();
+    load_min_tables();
+    sat_mode0_point();
+    swap_in();
+    write_states(sat_init);
+  endtask
+
+  // rst_n alone while step 0 runs, cut with a STATUS read in flight, and
+  // another STATUS read waiting on AXI, which is taken in the first cycle
+  // after rst_n ends and refused, since the solver is off. The first
+  // access after the next power-up reads STATUS: no flag survives.
+  task automatic sat_core_reset(int advance);
+    logic [31:0] value;
+    logic [1:0]  resp;
+    int          target;
+    longint      launch;
+    ctrl_write(CTRL_RUN, OKAY, "(RUN before a core reset)");
+    axi_tick();
+    #(2.0 * settle_ns);
+    launch = cycle + 2 * (SAT_LEAD_MAX / 2 + 2);
+    push_event(ev_end(), launch - advance);
+    repeat (SAT_LEAD_MAX / 2 + 1) axi_tick();
+    #(2.0 * settle_ns);
+    cut_by_core_reset(0, REG_STATUS, 32'h0, "STATUS read");
+    clk_wait(2);
+    edge_flush();
+    target = r_count + 1;
+    start_read(REG_STATUS);
+    clk_wait(10);
+    @(negedge clk);
+    #(1.5 * settle_ns);
+    rst_n = 1'b1;
+    wait_r(target, value, resp);
+    if (resp !== SLVERR || value !== 32'h0)
+      fail($sformatf("STATUS read taken in the first cycle after rst_n (advance %0d): %s 0x%08h, expected SLVERR 0",
+                     advance, resp_name(resp), value));
+    clk_wait(4);
+    power_on();
+    read_status(value);
+    check_sat(value, 6'h0, $sformatf("first access after a core reset in step 0 at advance %0d", advance));
+    check_states('0, "after a core reset");
+    sat_reload();
+  endtask
+
+  // Flags set by step 0, an ordered power-down, and a power-up with STATUS
+  // read back to back from shortly before the solver leaves reset and
+  // isolation. Every read is refused until then; the first one taken reads
+  // no flag. The load switch's hook holds rail_good low past the rail's rise
+  // and lets it rise a cycle later in each power-up, and the reads start a
+  // cycle later every second one, so that over the runs the first read taken
+  // meets the first cycle in which the solver takes accesses.
+  task automatic sat_power_cycles();
+    logic [31:0] value;
+    logic [1:0]  resp;
+    longint      rose;
+    longint      refused_last = 0;
+    longint      taken_first  = 0;
+    int          polls;
+    bit          any = 0;
+    for (int k = 0; k < 12; k++) begin
+      ctrl_write(CTRL_RUN, OKAY, "(RUN for step 0)");
+      push_event(ev_end());
+      wait_samples(got_sample.size() + 1, 2000, "step 0 before a power-down");
+      ctrl_write(32'h0, OKAY, "(stop)");
+      wait_idle();
+      sat_expected = sat_first;
+      expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED before the rail is turned off)");
+      power_off();
+      wait_rail_good(0, 400);
+      clk_wait(4);
+      rail_drop = 1;
+      power_on_requested = 1;
+      reg_write(REG_POWER_CTRL, 32'h1, OKAY, "(POWER_CTRL.ON)");
+      clk_wait(60 + k);
+      #(1.7 * settle_ns);
+      rail_drop = 0;
+      wait_rail_good(1, 400);
+      rose = cycle;
+      while (cycle < rose + RAMP_CYCLES - 12 + k / 2) @(negedge clk);
+      polls = 0;
+      forever begin
+        axi_read(REG_STATUS, value, resp);
+        if (resp === OKAY) break;
+        if (resp !== SLVERR) fail($sformatf("STATUS read during power-up: %s", resp_name(resp)));
+        if (ar_hs_cycle - rose > refused_last) refused_last = ar_hs_cycle - rose;
+        if (++polls > 100) begin
+          fail("STATUS reads still refused 100 reads into the power-up");
+          break;
+        end
+      end
+      if (polls == 0) fail($sformatf("power-up %0d: the first STATUS read was already taken; start earlier", k));
+      if (!any || ar_hs_cycle - rose < taken_first) taken_first = ar_hs_cycle - rose;
+      any = 1;
+      check_sat(value, 6'h0, $sformatf("first STATUS read taken after power-up %0d", k));
+      power_on();
+      sat_reload();
+    end
+    note($sformatf("power-ups: STATUS reads refused up to %0d cycles after rail_good rose, first taken at %0d",
+                   refused_last, taken_first));
+    if (taken_first - refused_last != 1)
+      fail($sformatf("no power-up placed a STATUS read near the first cycle the solver takes: refused up to %0d, taken from %0d",
+                     refused_last, taken_first));
+  endtask
+
+  task automatic run_saturation();
+    logic [31:0] status;
+    int          polls;
+    bring_up();
+    load_tables();
+    case_begin("saturation");
+    for (int i = 0; i < 6; i++) sat_init[32*i +: 32] = init_mem[i + 1];
+    sat_after = states_mem[1];
+    sat_first = flags_mem[1][5:0];
+    for (int i = 0; i < 6; i++)
+      if (sat_after[32*i +: 32] !== sat_init[32*i +: 32]) begin
+        if (i < 3 && sat_row_a < 0) sat_row_a = i;
+        if (i >= 3 && sat_row_b < 0) sat_row_b = i;
+      end
+    if (sat_row_a < 0 || sat_row_b < 0 || (sat_first & 6'h07) == 0 || (sat_first & 6'h38) == 0 ||
+        events_mem[1] !== ev_end())
+      fail("saturation case: step 0 must be one sub-interval that moves and flags a state of each row of lanes");
+    expect_read(REG_STATUS, 32'h0, SAT_BITS, "(no flag after the host wrote the case's states)");
+
+    // Host writes at the ends, with no flag set
+    sat_host_writes("no flag set");
+    write_states(sat_init);
+
+    // Accesses around both state writes of step 0
+    sat_sweeps();
+
+    // The whole case, one sub-interval at a time
+    write_states(sat_init);
+    sat_stepwise();
+    note($sformatf("case saturation: %0d sub-intervals checked one by one", sat_subs));
+    if (sat_expected == 6'h0) fail("saturation: no flag left set after the case");
+
+    // A whole run of the case sets every flag again, so that the writes below
+    // are seen to leave each of them, whatever bit of the data they carry.
+    case_full("saturation");
+    if (sat_expected != 6'h3F) fail($sformatf("saturation: flags %06b after a whole run, expected 111111", sat_expected));
+
+    // A swap, RUN and host writes at the ends leave the flags as they are
+    swap_in();
+    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED after a swap)");
+    ctrl_write(CTRL_RUN, OKAY, "(RUN with no events)");
+    clk_wait(20);
+    ctrl_write(32'h0, OKAY, "(stop)");
+    wait_idle();
+    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED after RUN)");
+    sat_host_writes("flags set");
+
+    // The rail off and on loses them
+    power_off();
+    power_on();
+    read_status(status);
+    check_sat(status, 6'h0, "first access after the rail was turned off and on");
+    sat_reload();
+    sat_power_cycles();
+
+    // rst_n alone around both state writes of step 0
+    for (int advance = sat_lead_a; advance <= sat_lead_a + 20; advance += 2) sat_core_reset(advance);
+
+    // Memory BIST leaves them
+    ctrl_write(CTRL_RUN, OKAY, "(RUN for step 0)");
+    push_event(ev_end());
+    wait_samples(got_sample.size() + 1, 2000, "step 0 before BIST");
+    ctrl_write(32'h0, OKAY, "(stop)");
+    wait_idle();
+    sat_expected = sat_first;
+    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED before BIST)");
+    ctrl_write(CTRL_BIST, OKAY, "(BIST_START)");
+    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0} | (32'h1 << ST_BIST_BUSY),
+                SAT_BITS | (32'h1 << ST_BIST_BUSY), "(SATURATED while BIST runs)");
+    clk_wait(BIST_CYCLES - 300);
+    polls = 0;
+    do begin
+      read_status(status);
+      if (++polls > 400) begin
+        fail("BIST_DONE not set");
+        break;
+      end
+    end while (!status[ST_BIST_DONE]);
+    check_sat(status, sat_expected, "after BIST");
+    clear_sticky();
+  endtask
+
   // =========================================================================
   // Run: axi
   // =========================================================================
@@ -2714,7 +3294,9 @@ module plumbago_tb;
     rng_state        = 32'h2545_F491;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("feed=%s", feed_name)) feed_name = "queued";
-    if (!(test_name inside {"workload", "resets", "swap", "modes", "lossless", "edges", "power", "bist", "axi"})) begin
+    case_root = {tree_root(), "tests/cases/"};
+    if (!(test_name inside {"workload", "resets", "swap", "modes", "lossless", "edges", "power", "bist", "axi",
+                            "saturation"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_bench();
     end
@@ -2804,4 +3386,13 @@ module plumbago_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "saturation") begin
+      run_saturation();
+      clk_wait(10);
+      finish_bench();
+    end
+  end
+
 endmodule
