// ===========================================================================
// tb_lane_array.sv : unit testbench of the lane array
// ===========================================================================

module tb;
  import plumbago_pkg::*;

  parameter int LANES     = NUM_LANES;
  parameter int MAX_SUBS  = 20000;
  parameter int MAX_INITS = 256;

  // The exponential unit stand-in answers up to one loop after ex_start, the
  // latest that still meets the lanes at their next start. The real unit
  // takes its next sub-interval a cycle after ex_start, so that is 64 cycles
  // after it accepts the sub-interval at three lanes.
  localparam int LOOP_EXPECTED = (LANES == 6) ? 39 : 65;
  localparam int LATE_MAX      = LOOP_EXPECTED;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     ex_valid = 1'b0;
  logic                     ex_busy  = 1'b0;
  logic                     ex_start;
  logic [4:0]               ex_mode = '0;
  logic                     ex_tag = 1'b0;
  logic                     ex_last = 1'b0;
  logic [NUM_STATES*16-1:0] ex_dre_m = '0;
  logic [NUM_STATES*10-1:0] ex_dre_e = '0;
  logic [NUM_STATES*16-1:0] ex_dim_m = '0;
  logic [NUM_STATES*10-1:0] ex_dim_e = '0;
  logic [NUM_STATES*16-1:0] ex_f_m = '0;
  logic [NUM_STATES*10-1:0] ex_f_e = '0;
  logic [NUM_STATES*16-1:0] ex_g_re = '0;
  logic [NUM_STATES*16-1:0] ex_g_im = '0;
  logic [NUM_STATES*8-1:0]  ex_g_e = '0;
  logic [NUM_STATES-1:0]    ex_real = '0;
  logic                     coef_req;
  logic [8:0]               coef_addr;
  logic                     coef_tag;
  logic [NUM_STATES*32-1:0] coef_rdata;
  logic                     state_write;
  logic                     write_tag;
  logic                     write_last;
  logic                     lanes_busy;
  logic                     sample_stall;
  logic [15:0]              loop_max;
  logic                     loop_clear = 1'b0;
  logic                     state_we = 1'b0;
  logic [2:0]               state_index = '0;
  logic [31:0]              state_wdata = '0;
  logic [NUM_STATES*32-1:0] state_all;
  logic                     sample_valid;
  logic                     sample_ready = 1'b1;
  logic [NUM_STATES*16-1:0] sample_data;

  always #4 clk = ~clk;

  lane_array #(
    .LANES (LANES)
  ) dut (
    .test_mode (1'b0),
    .*
  );

  // ===========================================================================
  // Coefficient banks: data three cycles after the request, held until the
  // next
  // ===========================================================================

  logic [31:0] coef_memory [2][NUM_STATES][512];
  logic [1:0]  read_pending = '0;
  logic [8:0]  read_addr [2];
  logic        read_tag [2];

  always_ff @(posedge clk) begin
    read_pending <= {read_pending[0], coef_req};
    read_addr[0] <= coef_addr;
    read_addr[1] <= read_addr[0];
    read_tag[0]  <= coef_tag;
    read_tag[1]  <= read_tag[0];
    if (read_pending[1]) begin
      for (int r = 0; r < NUM_STATES; r++) begin
        coef_rdata[32*r +: 32] <= coef_memory[read_tag[1]][r][read_addr[1]];
      end
    end
  end

  // ===========================================================================
  // Vectors
  // ===========================================================================

  typedef struct packed {
    logic [15:0] dre_m;
    logic [9:0]  dre_e;
    logic [15:0] dim_m;
    logic [9:0]  dim_e;
    logic [15:0] f_m;
    logic [9:0]  f_e;
    logic [15:0] g_re;
    logic [15:0] g_im;
    logic [7:0]  g_e;
    logic        is_real;
  } mode_t;

  mode_t ex_fields [MAX_SUBS][NUM_STATES];

  typedef struct {
    logic [4:0]                mode;
    logic                      tag;
    logic                      last;
    logic [NUM_STATES-1:0][31:0] expect_states;
    int                        init_before;
    logic                      back_to_back;
    logic                      after_last;
  } sub_t;

  sub_t                         subs [MAX_SUBS];
  logic [NUM_STATES-1:0][31:0]  inits [MAX_INITS];
  int                           sub_count  = 0;
  int                           init_count = 0;
  int                           errors     = 0;

  function automatic logic [15:0] sample_of(logic [31:0] x);
    logic signed [32:0] rounded;
    rounded = ($signed({x[31], x}) + 33'sd32768) >>> 16;
    if (rounded > 33'sd32767) begin
      return 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  task automatic read_vectors(string path);
    int    fd;
    string key;
    int    code;
    int    tag;
    int    row;
    int    addr;
    int    word;
    int    pending_init;
    logic [31:0] value [10];
    pending_init = -1;
    for (int t = 0; t < 2; t++) begin
      for (int r = 0; r < NUM_STATES; r++) begin
        for (int a = 0; a < 512; a++) begin
          coef_memory[t][r][a] = '0;
        end
      end
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      code = $fscanf(fd, "%s", key);
      if (code != 1 || key == "end") begin
        break;
      end
      if (key == "coef") begin
        code = $fscanf(fd, "%d %d %h %h", tag, row, addr, word);
        coef_memory[tag][row][addr] = word;
      end else if (key == "init") begin
        for (int i = 0; i < NUM_STATES; i++) begin
          code = $fscanf(fd, "%h", word);
          inits[init_count][i] = word;
        end
        pending_init = init_count;
        init_count++;
      end else if (key == "sub") begin
        code = $fscanf(fd, "%d %d %d", addr, tag, row);
        subs[sub_count].mode        = 5'(addr);
        subs[sub_count].tag         = 1'(tag);
        subs[sub_count].last        = 1'(row);
        subs[sub_count].init_before  = pending_init;
        subs[sub_count].back_to_back = 1'b0;
        subs[sub_count].after_last   = (sub_count > 0) && subs[sub_count - 1].last && subs[sub_count].last;
        pending_init = -1;
        for (int k = 0; k < NUM_STATES; k++) begin
          code = $fscanf(fd, "%s", key);
          for (int f = 0; f < 10; f++) begin
            code = $fscanf(fd, "%h", value[f]);
          end
          ex_fields[sub_count][k] = '{value[0][15:0], value[1][9:0], value[2][15:0], value[3][9:0],
                                     value[4][15:0], value[5][9:0], value[6][15:0], value[7][15:0],
                                     value[8][7:0], value[9][0]};
        end
        code = $fscanf(fd, "%s", key);
        for (int i = 0; i < NUM_STATES; i++) begin
          code = $fscanf(fd, "%h", word);
          subs[sub_count].expect_states[i] = word;
        end
        sub_count++;
      end
    end
    $fclose(fd);
  endtask

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int          starts       = 0;
  int          writes       = 0;
  int          samples      = 0;
  int          stalls       = 0;
  int          expect_count = 0;
  logic [95:0] expect_samples [MAX_SUBS];

  always @(posedge clk) begin
    if (ex_start) begin
      starts <= starts + 1;
    end
    if (sample_stall) begin
      stalls <= stalls + 1;
    end
    if (coef_req && coef_addr[3:0] > 4'd12) begin
      $display("ERROR: coefficient read of entry %0d", coef_addr[3:0]);
      errors++;
    end
  end

  // Own measure of LOOP_MAX, and the gap of each back-to-back sub-interval.
  // state_write follows the write by a cycle, so ex_busy is taken one cycle
  // late.
  int   cycle        = 0;
  int   last_write   = 0;
  int   gap_max      = 0;
  logic busy_before  = 1'b0;
  logic measure_next = 1'b0;

  always @(posedge clk) begin
    cycle++;
    busy_before <= ex_busy;
    if (loop_clear) begin
      gap_max = 0;
    end
    if (state_write) begin
      if (subs[writes].back_to_back && cycle - last_write != LOOP_EXPECTED + int'(subs[writes].after_last)) begin
        $display("ERROR: sub-interval %0d: %0d cycles after the previous write", writes, cycle - last_write);
        errors++;
      end
      if (measure_next && cycle - last_write > gap_max) begin
        gap_max = cycle - last_write;
      end
      measure_next <= busy_before;
      last_write = cycle;
    end
  end

  // No control output is unknown once reset is released
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({ex_start, coef_req, coef_tag, state_write, write_tag, write_last,
                      lanes_busy, sample_stall, loop_max, sample_valid, state_all})) begin
        $display("ERROR: unknown control output");
        errors++;
      end
      if (coef_req && $isunknown(coef_addr)) begin
        $display("ERROR: unknown coefficient address");
        errors++;
      end
      if (sample_valid && $isunknown(sample_data)) begin
        $display("ERROR: unknown sample");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (state_write) begin
      if (state_all !== subs[writes].expect_states) begin
        $display("ERROR: sub-interval %0d: states %h, expected %h", writes, state_all, subs[writes].expect_states);
        errors++;
      end
      if (write_tag !== subs[writes].tag || write_last !== subs[writes].last) begin
        $display("ERROR: sub-interval %0d: tag %b last %b", writes, write_tag, write_last);
        errors++;
      end
      writes <= writes + 1;
    end
  end

  always @(posedge clk) begin
    if (sample_valid && sample_ready) begin
      if (samples >= expect_count) begin
        $display("ERROR: sample %0d offered with none expected", samples);
        errors++;
      end else if (sample_data !== expect_samples[samples]) begin
        $display("ERROR: sample %0d: %h, expected %h", samples, sample_data, expect_samples[samples]);
        errors++;
      end
      samples <= samples + 1;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int random_ready = 0;

  task automatic host_write_states(int index);
    for (int i = 0; i < NUM_STATES; i++) begin
      @(negedge clk);
      state_we    = 1'b1;
      state_index = 3'(i);
      state_wdata = inits[index][i];
    end
    @(negedge clk);
    state_we = 1'b0;
    @(negedge clk);
    if (state_all !== inits[index]) begin
      $display("ERROR: host state write: %h, expected %h", state_all, inits[index]);
      errors++;
    end
  endtask

  task automatic drain();
    while (writes < starts || lanes_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic offer(int index);
    int taken;
    ex_mode = subs[index].mode;
    ex_tag  = subs[index].tag;
    ex_last = subs[index].last;
    for (int k = 0; k < NUM_STATES; k++) begin
      ex_dre_m[16*k +: 16] = ex_fields[index][k].dre_m;
      ex_dre_e[10*k +: 10] = ex_fields[index][k].dre_e;
      ex_dim_m[16*k +: 16] = ex_fields[index][k].dim_m;
      ex_dim_e[10*k +: 10] = ex_fields[index][k].dim_e;
      ex_f_m[16*k +: 16]   = ex_fields[index][k].f_m;
      ex_f_e[10*k +: 10]   = ex_fields[index][k].f_e;
      ex_g_re[16*k +: 16]  = ex_fields[index][k].g_re;
      ex_g_im[16*k +: 16]  = ex_fields[index][k].g_im;
      ex_g_e[8*k +: 8]     = ex_fields[index][k].g_e;
      ex_real[k]           = ex_fields[index][k].is_real;
    end
    ex_busy  = 1'b1;
    ex_valid = 1'b1;
    taken    = starts;
    while (starts == taken) begin
      @(negedge clk);
    end
    ex_valid = 1'b0;
    ex_busy  = 1'b0;
  endtask

  always @(negedge clk) begin
    if (random_ready == 1) begin
      sample_ready <= ($urandom_range(0, 9) < 6);
    end else if (random_ready == 2) begin
      sample_ready <= ($urandom_range(0, 299) == 0);
    end else begin
      sample_ready <= 1'b1;
    end
  end

  initial begin
    string path;
    int    first_phase;
    int    late;
    int    late_count;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    read_vectors(path);
    first_phase = sub_count / 3;
    late_count  = 0;

    // Samples follow the last sub-intervals in order
    for (int index = 0; index < sub_count; index++) begin
      if (subs[index].last) begin
        for (int i = 0; i < NUM_STATES; i++) begin
          expect_samples[expect_count][16*i +: 16] = sample_of(subs[index].expect_states[i]);
        end
        expect_count++;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < sub_count; index++) begin
      if (subs[index].init_before >= 0) begin
        drain();
        host_write_states(subs[index].init_before);
      end

      // Back to back with the sample always taken, then random gaps and a
      // slow sample receiver
      if (index == first_phase) begin
        drain();
        if (loop_max != 16'(gap_max) || gap_max < LOOP_EXPECTED || gap_max > LOOP_EXPECTED + 1) begin
          $display("ERROR: LOOP_MAX %0d, measured %0d", loop_max, gap_max);
          errors++;
        end else begin
          $display("LOOP_MAX %0d after %0d back-to-back sub-intervals, %0d answered %0d cycles late",
                   loop_max, index, late_count, LATE_MAX);
        end
        if (stalls != 0) begin
          $display("ERROR: sample_stall with the receiver always ready");
          errors++;
        end
        if (late_count == 0) begin
          $display("ERROR: no results arrived %0d cycles late", LATE_MAX);
          errors++;
        end
        @(negedge clk);
        loop_clear = 1'b1;
        @(negedge clk);
        loop_clear = 1'b0;
        if (loop_max != 16'd0) begin
          $display("ERROR: LOOP_MAX not cleared");
          errors++;
        end
      end
      if (index >= first_phase) begin
        random_ready = (index % 50 < 25) ? 1 : 2;
        if ($urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(0, 60)) @(negedge clk);
        end
      end else if (index > 0) begin
        // Results 1 to LATE_MAX cycles after ex_start, half of them at the
        // latest. The stand-in holds the next sub-interval from that start on.
        ex_busy = (subs[index].init_before < 0);
        late = ($urandom_range(0, 1) == 0) ? LATE_MAX : $urandom_range(1, LATE_MAX);
        if (late == LATE_MAX) begin
          late_count++;
        end
        repeat (late - 1) @(negedge clk);
        subs[index].back_to_back = (subs[index].init_before < 0);
      end
      offer(index);
    end

    random_ready = 0;
    drain();
    repeat (10) @(negedge clk);

    if (writes != sub_count) begin
      $display("ERROR: %0d state writes for %0d sub-intervals", writes, sub_count);
      errors++;
    end
    if (samples != expect_count) begin
      $display("ERROR: %0d samples taken, %0d expected", samples, expect_count);
      errors++;
    end
    if (loop_max != 16'(gap_max)) begin
      $display("ERROR: LOOP_MAX %0d, measured %0d", loop_max, gap_max);
      errors++;
    end
    if (stalls == 0) begin
      $display("ERROR: no sample stall was seen");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d sub-intervals, %0d samples, %0d stall cycles, LOOP_MAX %0d, %0d lanes",
             sub_count, samples, stalls, loop_max, LANES);
    $finish;
  end

endmodule
