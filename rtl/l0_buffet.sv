// L0 buffet

module l0_buffet #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_valid,
  input  logic [31:0] fill_data,
  input  logic        read_valid,
  input  logic [2:0]  read_offset,
  input  logic [1:0]  read_shrink,
  output logic [31:0] read_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [INDEX_WIDTH:0] CAPACITY = (INDEX_WIDTH + 1)'(DEPTH);

  // The pointers carry one wrap bit above the index so that full and empty differ.
  logic [31:0]            entries [DEPTH];
  logic [INDEX_WIDTH:0]   head;
  logic [INDEX_WIDTH:0]   tail;
  logic [INDEX_WIDTH:0]   occupancy;
  logic [INDEX_WIDTH-1:0] read_index;

  // Read at the offset from the head
  assign read_index = head[INDEX_WIDTH-1:0] + INDEX_WIDTH'(read_offset);
  assign read_data = entries[read_index];

  // Write a fill at the tail
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      entries[tail[INDEX_WIDTH-1:0]] <= fill_data;
    end
  end

  // Advance the tail on a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (fill_valid) begin
      tail <= tail + 1'b1;
    end
  end

  // Free the head entries after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (read_valid) begin
      head <= head + (INDEX_WIDTH + 1)'(read_shrink);
    end
  end

  // Check the fills and reads against the filled entries
  assign occupancy = tail - head;

  no_fill_while_full: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    fill_valid |-> occupancy < CAPACITY
  );

  no_read_beyond_fill: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid |-> (INDEX_WIDTH + 1)'(read_offset) < occupancy
  );

  no_shrink_beyond_fill: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid |-> (INDEX_WIDTH + 1)'(read_shrink) <= occupancy
  );

endmodule
