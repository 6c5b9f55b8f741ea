// ===========================================================================
// sequencer.sv : edge events to sub-interval descriptors
// ===========================================================================

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Edge port
  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic [31:0] edge_data,

  input  logic        run,
  output logic [3:0]  fifo_level,
  output logic        order_error,

  // Descriptor
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [4:0]  desc_mode,
  output logic [16:0] desc_dt,
  output logic        desc_last,
  output logic        desc_first
);

  // ===========================================================================
  // Edge FIFO
  // ===========================================================================

  logic        fifo_full;
  logic        fifo_empty;
  logic        take;
  logic [31:0] event_word;
  logic [31:0] next_word;

  assign edge_ready = !fifo_full && run;

  edge_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (edge_valid && edge_ready),
    .push_data (edge_data),
    .full      (fifo_full),
    .pop       (take),
    .head      (event_word),
    .head_next (next_word),
    .empty     (fifo_empty),
    .level     (fifo_level)
  );

  // ===========================================================================
  // Event decode
  // ===========================================================================

  logic        valid_q;
  logic [15:0] time_q;
  logic [15:0] time_next;
  logic        end_event;
  logic [15:0] event_time;
  logic        late;
  logic        head_issue_q;
  logic        issue;

  assign end_event  = event_word[31];
  assign event_time = event_word[15:0];
  assign late       = !end_event && (event_time < time_q);

  // An event is taken while the descriptor register is free or being freed.
  assign take  = run && !fifo_empty && (!valid_q || desc_ready);
  assign issue = take && head_issue_q;

  // Whether the head is an end or a later edge is decided a cycle ahead on
  // the next head and the next time. The compare through the FIFO's read
  // mux is too deep for the descriptor gate's enable.
  assign time_next = !issue    ? time_q :
                     end_event ? 16'd0  : event_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_issue_q <= 1'b0;
    end else begin
      head_issue_q <= next_word[31] || (next_word[15:0] > time_next);
    end
  end

  // ===========================================================================
  // Mode, valid and order error
  // ===========================================================================

  logic [4:0] current_mode_q;
  logic       order_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_mode_q <= 5'd0;
      valid_q        <= 1'b0;
      order_error_q  <= 1'b0;
    end else begin
      order_error_q <= take && late;
      if (issue) begin
        valid_q <= 1'b1;
      end else if (valid_q && desc_ready) begin
        valid_q <= 1'b0;
      end
      if (take && !end_event) begin
        current_mode_q <= event_word[20:16];
      end
    end
  end

  // ===========================================================================
  // Descriptor and time of the last edge
  // ===========================================================================

  logic        first_q;
  logic [4:0]  desc_mode_q;
  logic [16:0] desc_dt_q;
  logic        desc_last_q;
  logic        desc_first_q;
  logic        descriptor_enable;
  logic        descriptor_clk;

  // The gate is also open while rst_n is low, so that the registers behind it
  // see clock edges during reset as free-running registers do.
  assign descriptor_enable = issue || !rst_n;

  clock_gate u_cg_descriptor (
    .clk       (clk),
    .enable    (descriptor_enable),
    .test_mode (test_mode),
    .gclk      (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q       <= 16'd0;
      first_q      <= 1'b1;
      desc_mode_q  <= 5'd0;
      desc_dt_q    <= 17'd0;
      desc_last_q  <= 1'b0;
      desc_first_q <= 1'b0;
    end else begin
      desc_mode_q  <= current_mode_q;
      desc_last_q  <= end_event;
      desc_first_q <= first_q;
      first_q      <= end_event;
      if (end_event) begin
        desc_dt_q <= 17'h10000 - {1'b0, time_q};
        time_q    <= 16'd0;
      end else begin
        desc_dt_q <= {1'b0, event_time} - {1'b0, time_q};
        time_q    <= event_time;
      end
    end
  end

  assign desc_valid  = valid_q;
  assign desc_mode   = desc_mode_q;
  assign desc_dt     = desc_dt_q;
  assign desc_last   = desc_last_q;
  assign desc_first  = desc_first_q;
  assign order_error = order_error_q;

endmodule
