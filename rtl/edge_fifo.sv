// ===========================================================================
// edge_fifo.sv : eight-entry FIFO of edge events
// ===========================================================================

module edge_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // Write side
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,

  // Read side
  input  logic        pop,
  output logic [31:0] head,
  output logic        empty,

  output logic [3:0]  level
);

  logic [31:0] entry_q [8];
  logic [2:0]  write_q;
  logic [2:0]  read_q;
  logic [3:0]  level_q;
  logic        full_q;
  logic        write;
  logic        read;
  logic [3:0]  level_next;

  assign write = push && !full_q;
  assign read  = pop && (level_q != 4'd0);

  always_comb begin
    level_next = level_q;
    if (write && !read) begin
      level_next = level_q + 4'd1;
    end else if (read && !write) begin
      level_next = level_q - 4'd1;
    end
  end

  // Pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 3'd0;
      read_q  <= 3'd0;
      level_q <= 4'd0;
      full_q  <= 1'b0;
    end else begin
      if (write) begin
        write_q <= write_q + 3'd1;
      end
      if (read) begin
        read_q <= read_q + 3'd1;
      end
      level_q <= level_next;
      full_q  <= (level_next == 4'd8);
    end
  end

  // Storage, written straight from the port. The free entry at the write
  // pointer takes the port's data in every cycle, so that only the pointer
  // and the level depend on push, which arrives late in the cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!full_q && (write_q == 3'(i))) begin
        entry_q[i] <= push_data;
      end
    end
  end

  assign head  = entry_q[read_q];
  assign empty = (level_q == 4'd0);
  assign full  = full_q;
  assign level = level_q;

endmodule
