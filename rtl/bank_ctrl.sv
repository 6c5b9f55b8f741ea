// ===========================================================================
// bank_ctrl.sv : host port, solver registers and bank selection
// ===========================================================================

module bank_ctrl
  import plumbago_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Host port
  input  logic              host_valid,
  input  logic              host_write,
  input  logic [13:0]       host_addr,
  input  logic [31:0]       host_wdata,
  output logic              host_done,
  output logic [31:0]       host_rdata,
  output logic              host_error,

  // Sequencer
  output logic              run,
  input  logic [3:0]        fifo_level,
  input  logic              order_error,
  input  logic              desc_valid,
  input  logic              desc_ready,
  input  logic              desc_first,
  output logic              desc_tag,

  // Exponential unit
  input  logic              exp_busy,
  input  logic              eig_req,
  input  logic [8:0]        eig_addr,
  input  logic              eig_tag,
  output logic [63:0]       eig_rdata,
  input  logic              exp_req,
  input  logic [8:0]        exp_addr,
  output logic [31:0]       exp_rdata,
  input  logic              sc_req,
  input  logic [8:0]        sc_addr,
  output logic [63:0]       sc_rdata,

  // Lane array
  input  logic              coef_req,
  input  logic [8:0]        coef_addr,
  input  logic              coef_tag,
  output logic [5:0][31:0]  coef_rdata,
  input  logic              state_write,
  input  logic              write_tag,
  input  logic              write_last,
  input  logic              lanes_busy,
  input  logic              sample_stall,
  input  logic [15:0]       loop_max,
  output logic              loop_clear,
  output logic              state_we,
  output logic [2:0]        state_index,
  output logic [31:0]       state_wdata,
  input  logic [191:0]      state_all,
  input  logic [5:0]        saturate,

  // Memory BIST
  output logic              bist_start,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [15:0]       bist_fail,

  // Coefficient banks: A rows 0 to 5, then B rows 0 to 5
  output logic [11:0]       coef_mem_req,
  output logic [1:0]        coef_mem_we,
  output logic [1:0][8:0]   coef_mem_addr,
  output logic [31:0]       coef_mem_wdata,
  input  logic [11:0][31:0] coef_mem_rdata,

  // Eigen banks A and B
  output logic [1:0]        eigen_mem_req,
  output logic [1:0]        eigen_mem_we,
  output logic [1:0][8:0]   eigen_mem_addr,
  output logic [63:0]       eigen_mem_wdata,
  output logic [63:0]       eigen_mem_wmask,
  input  logic [1:0][63:0]  eigen_mem_rdata,

  // Exponential table
  output logic              exp_mem_req,
  output logic              exp_mem_we,
  output logic [8:0]        exp_mem_addr,
  output logic [31:0]       exp_mem_wdata,
  input  logic [31:0]       exp_mem_rdata,

  // Sine-cosine table
  output logic              sc_mem_req,
  output logic              sc_mem_we,
  output logic [8:0]        sc_mem_addr,
  output logic [63:0]       sc_mem_wdata,
  output logic [63:0]       sc_mem_wmask,
  input  logic [63:0]       sc_mem_rdata
);

  localparam int READ_LATENCY = 3;

  // Register word offsets in the solver window
  localparam logic [5:0] REG_CTRL        = 6'h00;
  localparam logic [5:0] REG_STATUS      = 6'h01;
  localparam logic [5:0] REG_BIST_RESULT = 6'h02;
  localparam logic [5:0] REG_STEP_COUNT  = 6'h03;
  localparam logic [5:0] REG_LOOP_MAX    = 6'h04;
  localparam logic [5:0] REG_SUBINTERVAL = 6'h05;
  localparam logic [5:0] REG_SWAP_STEP   = 6'h06;
  localparam logic [5:0] REG_STATE0      = 6'h08;

  // CTRL bits
  localparam int CTRL_RUN           = 0;
  localparam int CTRL_SWAP          = 1;
  localparam int CTRL_BIST_START    = 2;
  localparam int CTRL_TABLES_LOADED = 3;
  localparam int CTRL_HALT_SAT      = 4;

  typedef enum logic [1:0] {
    SWAP_NONE,
    SWAP_WAIT,
    SWAP_CLOSE
  } swap_t;

  // ---------------------------------------------------------------------------
  // Host request register
  // ---------------------------------------------------------------------------

  logic        request_q;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
      address_q <= 14'd0;
      wdata_q   <= 32'd0;
    end else begin
      request_q <= host_valid;
      if (host_valid) begin
        write_q   <= host_write;
        address_q <= host_addr;
        wdata_q   <= host_wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Solver state
  // ---------------------------------------------------------------------------

  logic        run_q;
  logic        halt_sat_q;
  logic        tables_valid_q;
  logic        bist_start_q;
  logic        order_error_q;
  logic        sample_stall_q;
  logic [5:0]  saturated_q;
  logic        active_q;
  swap_t       swap_q;
  logic [31:0] step_count_q;
  logic [31:0] subinterval_count_q;
  logic [31:0] swap_step_q;
  logic [1:0]  outstanding_q [2];

  logic        handshake;
  logic        busy;
  logic        stopped;
  logic        bist_active;
  logic        swap_pending;

  assign handshake    = desc_valid && desc_ready;
  assign busy         = desc_valid
                     || (outstanding_q[0] != 2'd0)
                     || (outstanding_q[1] != 2'd0)
                     || exp_busy
                     || lanes_busy;
  assign stopped      = !run_q && !busy;
  assign bist_active  = bist_start_q || bist_busy;
  assign swap_pending = (swap_q != SWAP_NONE);

  // A pending swap gives the new tag to a step's first descriptor.
  assign desc_tag = active_q ^ ((swap_q == SWAP_WAIT) && desc_first);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       hit_regs;
  logic       hit_eigen;
  logic       hit_exp;
  logic       hit_sincos;
  logic       hit_coef;
  logic [2:0] row;
  logic [5:0] offset;
  logic       shadow;

  assign hit_regs   = (address_q[13:6] == WIN_SOLVER_REGS[13:6]);
  assign hit_eigen  = (address_q[13:10] == WIN_EIGEN[13:10]);
  assign hit_exp    = (address_q[13:9] == WIN_EXP_TABLE[13:9]);
  assign hit_sincos = (address_q[13:10] == WIN_SINCOS[13:10]);
  assign hit_coef   = (address_q[13:12] == WIN_COEF[13:12]) && (address_q[11:9] <= 3'd5);
  assign row        = address_q[11:9];
  assign offset     = address_q[5:0];
  assign shadow     = !active_q;

  // ---------------------------------------------------------------------------
  // Window access
  // ---------------------------------------------------------------------------

  logic window_hit;
  logic window_open;
  logic window_go;
  logic window_refused;
  logic read_issue;
  logic host_coef;
  logic host_eigen;
  logic host_exp;
  logic host_sincos;

  assign window_hit     = hit_eigen || hit_exp || hit_sincos || hit_coef;
  assign window_open    = (hit_eigen || hit_coef)
                        ? (!bist_active && !swap_pending)
                        : (!bist_active && stopped);
  assign window_go      = request_q && window_hit && window_open;
  assign window_refused = request_q && window_hit && !window_open;
  assign read_issue     = window_go && !write_q;
  assign host_coef      = window_go && hit_coef;
  assign host_eigen     = window_go && hit_eigen;
  assign host_exp       = window_go && hit_exp;
  assign host_sincos    = window_go && hit_sincos;

  // ---------------------------------------------------------------------------
  // Macro port selection
  // ---------------------------------------------------------------------------

  logic [63:0] half_mask;

  assign half_mask = address_q[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // Coefficient banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      coef_mem_we[bank]   = host_coef && (shadow == bank[0]) && write_q;
      coef_mem_addr[bank] = (host_coef && (shadow == bank[0])) ? address_q[8:0] : coef_addr;
      for (int r = 0; r < 6; r++) begin
        coef_mem_req[6*bank + r] = (coef_req && (coef_tag == bank[0]))
                                 || (host_coef && (shadow == bank[0]) && (row == r[2:0]));
      end
    end
  end

  assign coef_mem_wdata = wdata_q;

  // Eigen banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      eigen_mem_req[bank]  = (eig_req && (eig_tag == bank[0]))
                          || (host_eigen && (shadow == bank[0]));
      eigen_mem_we[bank]   = host_eigen && (shadow == bank[0]) && write_q;
      eigen_mem_addr[bank] = (host_eigen && (shadow == bank[0])) ? address_q[9:1] : eig_addr;
    end
  end

  assign eigen_mem_wdata = {wdata_q, wdata_q};
  assign eigen_mem_wmask = half_mask;

  // Tables
  assign exp_mem_req   = exp_req || host_exp;
  assign exp_mem_we    = host_exp && write_q;
  assign exp_mem_addr  = host_exp ? address_q[8:0] : exp_addr;
  assign exp_mem_wdata = wdata_q;

  assign sc_mem_req   = sc_req || host_sincos;
  assign sc_mem_we    = host_sincos && write_q;
  assign sc_mem_addr  = host_sincos ? address_q[9:1] : sc_addr;
  assign sc_mem_wdata = {wdata_q, wdata_q};
  assign sc_mem_wmask = half_mask;

  // ---------------------------------------------------------------------------
  // Read data to the units
  // ---------------------------------------------------------------------------

  // The tag of each read follows it through the wrapper, because the next
  // sub-interval can switch banks while a read is still on its way. The last
  // coefficient stage is held once per row, so that no single register drives
  // the 192 selects on the lanes' multiplier path.
  logic [READ_LATENCY-2:0] coef_tag_pipe;
  logic [5:0]              coef_select;
  logic [READ_LATENCY-1:0] eig_tag_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_tag_pipe <= '0;
      coef_select   <= '0;
      eig_tag_pipe  <= '0;
    end else begin
      coef_tag_pipe <= {coef_tag_pipe[READ_LATENCY-3:0], coef_tag};
      coef_select   <= {6{coef_tag_pipe[READ_LATENCY-2]}};
      eig_tag_pipe  <= {eig_tag_pipe[READ_LATENCY-2:0], eig_tag};
    end
  end

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      coef_rdata[r] = coef_select[r] ? coef_mem_rdata[6 + r] : coef_mem_rdata[r];
    end
  end

  assign eig_rdata = eig_tag_pipe[READ_LATENCY-1] ? eigen_mem_rdata[1] : eigen_mem_rdata[0];
  assign exp_rdata = exp_mem_rdata;
  assign sc_rdata  = sc_mem_rdata;

  // ---------------------------------------------------------------------------
  // Host read return
  // ---------------------------------------------------------------------------

  // Sources are numbered as the BIST_RESULT bits.
  logic [3:0]              source;
  logic [3:0]              source_q;
  logic                    half_q;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [63:0]             source_word;
  logic [31:0]             window_rdata;

  always_comb begin
    if (hit_coef) begin
      source = shadow ? 4'd6 + {1'b0, row} : {1'b0, row};
    end else if (hit_eigen) begin
      source = shadow ? 4'd13 : 4'd12;
    end else if (hit_exp) begin
      source = 4'd14;
    end else begin
      source = 4'd15;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_q  <= 4'd0;
      half_q    <= 1'b0;
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_issue};
      if (read_issue) begin
        source_q <= source;
        half_q   <= address_q[0] && (hit_eigen || hit_sincos);
      end
    end
  end

  logic [15:0][63:0] source_words;

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      source_words[m] = {32'd0, coef_mem_rdata[m]};
    end
    source_words[12] = eigen_mem_rdata[0];
    source_words[13] = eigen_mem_rdata[1];
    source_words[14] = {32'd0, exp_mem_rdata};
    source_words[15] = sc_mem_rdata;
  end

  assign source_word = source_words[source_q];

  assign window_rdata = half_q ? source_word[63:32] : source_word[31:0];

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  logic        reg_write;
  logic        ctrl_write;
  logic        ctrl_refused;
  logic        ctrl_accepted;
  logic        state_hit;
  logic        state_refused;
  logic [2:0]  state_select;
  logic        reg_refused;
  logic [31:0] status_word;
  logic [31:0] reg_rdata;
  logic        halt_sat_next;
  logic        halt;

  assign reg_write     = request_q && hit_regs && write_q;
  assign ctrl_write    = reg_write && (offset == REG_CTRL);
  assign ctrl_refused  = bist_active
                      || (wdata_q[CTRL_BIST_START] && (run_q || wdata_q[CTRL_RUN] || busy))
                      || (wdata_q[CTRL_RUN] && !tables_valid_q && !wdata_q[CTRL_TABLES_LOADED]);
  assign ctrl_accepted = ctrl_write && !ctrl_refused;
  assign state_select  = offset[2:0];
  assign state_hit     = (offset[5:3] == REG_STATE0[5:3]) && (state_select <= 3'd5);
  assign state_refused = state_hit && !stopped;
  assign reg_refused   = write_q && (((offset == REG_CTRL) && ctrl_refused) || state_refused);

  // The halt reads HALT_SAT as this cycle leaves it, so a write that sets RUN
  // and HALT_SAT while a flag is set never starts a cycle.
  assign halt_sat_next = ctrl_accepted ? wdata_q[CTRL_HALT_SAT] : halt_sat_q;
  assign halt          = halt_sat_next && (saturated_q != 6'd0);

  assign status_word = {12'd0,
                        fifo_level,
                        saturated_q,
                        sample_stall_q,
                        order_error_q,
                        (bist_fail != 16'd0),
                        bist_done,
                        bist_active,
                        tables_valid_q,
                        active_q,
                        swap_pending,
                        busy,
                        run_q};

  logic [7:0][31:0] state_words;

  assign state_words = {64'd0, state_all};

  always_comb begin
    reg_rdata = 32'd0;
    if (state_hit) begin
      reg_rdata = state_words[state_select];
    end else begin
      case (offset)
        REG_CTRL:        reg_rdata = {27'd0, halt_sat_q, 3'd0, run_q};
        REG_STATUS:      reg_rdata = status_word;
        REG_BIST_RESULT: reg_rdata = {16'd0, bist_fail};
        REG_STEP_COUNT:  reg_rdata = step_count_q;
        REG_LOOP_MAX:    reg_rdata = {16'd0, loop_max};
        REG_SUBINTERVAL: reg_rdata = subinterval_count_q;
        REG_SWAP_STEP:   reg_rdata = swap_step_q;
        default:         reg_rdata = 32'd0;
      endcase
    end
  end

  // Control, status and state writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q          <= 1'b0;
      halt_sat_q     <= 1'b0;
      tables_valid_q <= 1'b0;
      bist_start_q   <= 1'b0;
      order_error_q  <= 1'b0;
      sample_stall_q <= 1'b0;
      loop_clear     <= 1'b0;
      state_we       <= 1'b0;
      state_index    <= 3'd0;
      state_wdata    <= 32'd0;
    end else begin
      bist_start_q <= ctrl_accepted && wdata_q[CTRL_BIST_START];
      loop_clear   <= reg_write && (offset == REG_LOOP_MAX);
      state_we     <= reg_write && state_hit && stopped;

      halt_sat_q <= halt_sat_next;

      if (halt) begin
        run_q <= 1'b0;
      end else if (ctrl_accepted) begin
        run_q <= wdata_q[CTRL_RUN];
      end

      // BIST overwrites the tables, so it wins over TABLES_LOADED.
      if (ctrl_accepted && wdata_q[CTRL_BIST_START]) begin
        tables_valid_q <= 1'b0;
      end else if (ctrl_accepted && wdata_q[CTRL_TABLES_LOADED]) begin
        tables_valid_q <= 1'b1;
      end

      if (order_error) begin
        order_error_q <= 1'b1;
      end else if (reg_write && (offset == REG_STATUS) && wdata_q[8]) begin
        order_error_q <= 1'b0;
      end

      if (sample_stall) begin
        sample_stall_q <= 1'b1;
      end else if (reg_write && (offset == REG_STATUS) && wdata_q[9]) begin
        sample_stall_q <= 1'b0;
      end

      if (reg_write && state_hit) begin
        state_index <= state_select;
        state_wdata <= wdata_q;
      end
    end
  end

  // Saturation flags, STATUS bits 15:10. A set wins over a clearing write in
  // the same cycle, as for ORDER_ERROR and SAMPLE_STALL.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= 6'd0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (saturate[i]) begin
          saturated_q[i] <= 1'b1;
        end else if (reg_write && (offset == REG_STATUS) && wdata_q[10 + i]) begin
          saturated_q[i] <= 1'b0;
        end
      end
    end
  end

  assign run        = run_q;
  assign bist_start = bist_start_q;

  // ---------------------------------------------------------------------------
  // Host response
  // ---------------------------------------------------------------------------

  logic respond_now;
  logic refused;

  assign respond_now = request_q && !read_issue;
  assign refused     = window_refused || (request_q && hit_regs && reg_refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done  <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      host_done  <= respond_now || read_pipe[READ_LATENCY-1];
      host_error <= respond_now && refused;
      if (read_pipe[READ_LATENCY-1]) begin
        host_rdata <= window_rdata;
      end else if (respond_now && hit_regs && !write_q) begin
        host_rdata <= reg_rdata;
      end else begin
        host_rdata <= 32'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Swap and counters
  // ---------------------------------------------------------------------------

  logic swap_request;

  assign swap_request = ctrl_accepted && wdata_q[CTRL_SWAP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q              <= SWAP_NONE;
      active_q            <= 1'b0;
      swap_step_q         <= 32'd0;
      step_count_q        <= 32'd0;
      subinterval_count_q <= 32'd0;
      outstanding_q[0]    <= 2'd0;
      outstanding_q[1]    <= 2'd0;
    end else begin
      // Sub-intervals of each tag between u_exp and the state write
      for (int tag = 0; tag < 2; tag++) begin
        outstanding_q[tag] <= outstanding_q[tag]
                            + {1'b0, handshake && (desc_tag == tag[0])}
                            - {1'b0, state_write && (write_tag == tag[0])};
      end

      if (state_write) begin
        subinterval_count_q <= subinterval_count_q + 32'd1;
      end
      if (state_write && write_last) begin
        step_count_q <= step_count_q + 32'd1;
      end

      case (swap_q)
        SWAP_NONE: begin
          if (swap_request && stopped) begin
            active_q    <= !active_q;
            swap_step_q <= step_count_q;
          end else if (swap_request) begin
            swap_q <= SWAP_WAIT;
          end
        end

        SWAP_WAIT: begin
          if (handshake && desc_first) begin
            active_q <= !active_q;
            swap_q   <= SWAP_CLOSE;
          end else if (stopped) begin
            active_q    <= !active_q;
            swap_step_q <= step_count_q;
            swap_q      <= SWAP_NONE;
          end
        end

        // Old bank in use until its last state write
        SWAP_CLOSE: begin
          if (outstanding_q[!active_q] == 2'd0) begin
            swap_step_q <= step_count_q;
            swap_q      <= SWAP_NONE;
          end
        end

        default: begin
          swap_q <= SWAP_NONE;
        end
      endcase
    end
  end

endmodule
