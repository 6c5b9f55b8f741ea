// ===========================================================================
// edge_fifo.sv : eight-entry FIFO of edge events
// ===========================================================================

module edge_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Write side
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,

  // Read side
  input  logic        pop,
  output logic [31:0] head,
  output logic [31:0] head_next,
  output logic        empty,

  output logic [3:0]  level
);

  logic [31:0] entries [8];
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
  // and the level depend on push, which arrives late in the cycle. The entry
  // gates open on the pointer and full_q alone for the same reason.
  logic [7:0] entry_enable;
  logic [7:0] entry_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_enable[i] = !full_q && (write_q == 3'(i));
    end
  end

  clock_gate u_cg_entry0 (
    .clk       (clk),
    .enable    (entry_enable[0]),
    .test_mode (test_mode),
    .gclk      (entry_clk[0])
  );

  clock_gate u_cg_entry1 (
    .clk       (clk),
    .enable    (entry_enable[1]),
    .test_mode (test_mode),
    .gclk      (entry_clk[1])
  );

  clock_gate u_cg_entry2 (
    .clk       (clk),
    .enable    (entry_enable[2]),
    .test_mode (test_mode),
    .gclk      (entry_clk[2])
  );

  clock_gate u_cg_entry3 (
    .clk       (clk),
    .enable    (entry_enable[3]),
    .test_mode (test_mode),
    .gclk      (entry_clk[3])
  );

  clock_gate u_cg_entry4 (
    .clk       (clk),
    .enable    (entry_enable[4]),
    .test_mode (test_mode),
    .gclk      (entry_clk[4])
  );

  clock_gate u_cg_entry5 (
    .clk       (clk),
    .enable    (entry_enable[5]),
    .test_mode (test_mode),
    .gclk      (entry_clk[5])
  );

  clock_gate u_cg_entry6 (
    .clk       (clk),
    .enable    (entry_enable[6]),
    .test_mode (test_mode),
    .gclk      (entry_clk[6])
  );

  clock_gate u_cg_entry7 (
    .clk       (clk),
    .enable    (entry_enable[7]),
    .test_mode (test_mode),
    .gclk      (entry_clk[7])
  );

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [31:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

  // Head of the next cycle. Where this cycle leaves the FIFO empty, it is
  // the port's data, which the free entry takes in every cycle.
  always_comb begin
    if (read) begin
      head_next = (level_q == 4'd1) ? push_data : entries[read_q + 3'd1];
    end else begin
      head_next = (level_q == 4'd0) ? push_data : entries[read_q];
    end
  end

  assign head  = entries[read_q];
  assign empty = (level_q == 4'd0);
  assign full  = full_q;
  assign level = level_q;

endmodule
