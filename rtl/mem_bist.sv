// ===========================================================================
// mem_bist.sv : March C- memory BIST over the sixteen macros
// ===========================================================================

module mem_bist (
  input  logic              clk,
  input  logic              rst_n,

  // Control and result
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic [15:0]       fail,

  // Wrapper BIST ports, macro n in bit n
  output logic [15:0]       bist_en,
  output logic [15:0]       bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic [63:0]       bist_din,
  input  logic [15:0][63:0] rdata
);

  // ---------------------------------------------------------------------------
  // Groups and widths
  // ---------------------------------------------------------------------------

  // Macros 0 to 11 are the coefficient banks, 12 and 13 the eigen banks,
  // 14 the exponential table and 15 the sine-cosine table.
  localparam logic [15:0] WIDE_MACROS = 16'b1011_0000_0000_0000;
  localparam logic [2:0]  LAST_GROUP  = 3'd6;
  localparam int          LATENCY     = 3;
  localparam logic [2:0]  DRAIN_LAST  = 3'(LATENCY - 1);

  function automatic logic [15:0] group_mask(input logic [2:0] group);
    case (group)
      3'd0:    group_mask = 16'h0007;
      3'd1:    group_mask = 16'h0038;
      3'd2:    group_mask = 16'h01C0;
      3'd3:    group_mask = 16'h0E00;
      3'd4:    group_mask = 16'h5000;
      3'd5:    group_mask = 16'h2000;
      3'd6:    group_mask = 16'h8000;
      default: group_mask = 16'h0000;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_LEAVE,
    PHASE_DRAIN
  } phase_t;

  phase_t      phase_q;
  logic [2:0]  group_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [8:0]  address_q;
  logic        guard_q;
  logic [2:0]  drain_q;

  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_value;
  logic        last_address;
  logic [2:0]  next_element;

  // March C- elements:
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign two_ops      = (element_q != 3'd0) && (element_q != 3'd5);
  assign descending   = (element_q >= 3'd3);
  assign op_read      = two_ops ? !second_q : (element_q == 3'd5);
  assign op_value     = ((element_q == 3'd2) || (element_q == 3'd4)) ^ second_q;
  assign last_address = descending ? (address_q == 9'd0) : (address_q == 9'd511);
  assign next_element = element_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= PHASE_IDLE;
      group_q   <= 3'd0;
      element_q <= 3'd0;
      second_q  <= 1'b0;
      address_q <= 9'd0;
      guard_q   <= 1'b0;
      drain_q   <= 3'd0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (start) begin
            phase_q <= PHASE_ENTER;
            group_q <= 3'd0;
            guard_q <= 1'b0;
          end
        end

        // BIST enable raised, no access for this cycle and the next
        PHASE_ENTER: begin
          guard_q <= !guard_q;
          if (guard_q) begin
            phase_q   <= PHASE_MARCH;
            element_q <= 3'd0;
            second_q  <= 1'b0;
            address_q <= 9'd0;
          end
        end

        PHASE_MARCH: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
            end else if (element_q == 3'd5) begin
              phase_q <= PHASE_LEAVE;
              guard_q <= 1'b0;
            end else begin
              element_q <= next_element;
              address_q <= (next_element >= 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end

        // No access for a cycle, then BIST enable dropped
        PHASE_LEAVE: begin
          guard_q <= !guard_q;
          if (guard_q) begin
            if (group_q == LAST_GROUP) begin
              phase_q <= PHASE_DRAIN;
              drain_q <= 3'd0;
            end else begin
              phase_q <= PHASE_ENTER;
              group_q <= group_q + 3'd1;
            end
          end
        end

        PHASE_DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == DRAIN_LAST) begin
            phase_q <= PHASE_IDLE;
          end
        end

        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        access;
  logic        enabled;
  logic [15:0] mask;

  assign access  = (phase_q == PHASE_MARCH);
  assign enabled = (phase_q == PHASE_ENTER)
                 || (phase_q == PHASE_MARCH)
                 || ((phase_q == PHASE_LEAVE) && !guard_q);
  assign mask    = group_mask(group_q);

  logic        data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 16'h0000;
      bist_men  <= 16'h0000;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= 9'd0;
      data_q    <= 1'b0;
    end else begin
      bist_en   <= enabled ? mask : 16'h0000;
      bist_men  <= access ? mask : 16'h0000;
      bist_wen  <= access && !op_read;
      bist_ren  <= access && op_read;
      bist_addr <= address_q;
      data_q    <= op_value;
    end
  end

  assign bist_din = {64{data_q}};

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Expected word and group follow each read through the wrapper latency.
  logic [LATENCY:0] check_pipe;
  logic [LATENCY:0] expect_pipe;
  logic [2:0]       group_pipe [LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
      for (int i = 0; i <= LATENCY; i++) begin
        group_pipe[i] <= 3'd0;
      end
    end else begin
      check_pipe[0]  <= access && op_read;
      expect_pipe[0] <= op_value;
      group_pipe[0]  <= group_q;
      for (int i = 1; i <= LATENCY; i++) begin
        check_pipe[i]  <= check_pipe[i-1];
        expect_pipe[i] <= expect_pipe[i-1];
        group_pipe[i]  <= group_pipe[i-1];
      end
    end
  end

  logic [15:0] mismatch_q;
  logic [15:0] checked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 16'h0000;
      checked_q  <= 16'h0000;
    end else begin
      for (int m = 0; m < 16; m++) begin
        mismatch_q[m] <= |((rdata[m] ^ {64{expect_pipe[LATENCY]}})
                           & (WIDE_MACROS[m] ? {64{1'b1}} : {{32{1'b0}}, {32{1'b1}}}));
      end
      checked_q <= check_pipe[LATENCY] ? group_mask(group_pipe[LATENCY]) : 16'h0000;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 16'h0000;
      done <= 1'b0;
    end else begin
      if (start && (phase_q == PHASE_IDLE)) begin
        fail <= 16'h0000;
        done <= 1'b0;
      end else begin
        fail <= fail | (mismatch_q & checked_q);
        if ((phase_q == PHASE_DRAIN) && (drain_q == DRAIN_LAST)) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign busy = (phase_q != PHASE_IDLE);

endmodule
