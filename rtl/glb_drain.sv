// Drain link

module glb_drain
  import glb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 line_valid,
  input  logic [LINE_BITS-1:0] line_data,
  output logic                 line_freed,
  output logic                 line_sent,

  output logic                 drain_valid,
  input  logic                 drain_ready,
  output logic [BEAT_BITS-1:0] drain_data
);

  localparam int INDEX_WIDTH = $clog2(DRAIN_CREDITS);
  localparam int COUNT_WIDTH = $clog2(DRAIN_CREDITS + 1);
  localparam logic [INDEX_WIDTH-1:0] INDEX_LAST = INDEX_WIDTH'(DRAIN_CREDITS - 1);

  logic [LINE_BITS-1:0]   lines [DRAIN_CREDITS];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic [LINE_BITS-1:0]   held_line;
  logic                 second_half;
  logic                 valid_q;
  logic                 high_q;
  logic                 load;

  // Store a line read from the partial-sum buffet
  always_ff @(posedge clk) begin
    if (line_valid) begin
      lines[write_index] <= line_data;
    end
  end

  // Load the next half into the link register while it is free or being taken
  assign load = (count != '0) & (~valid_q | drain_ready);
  assign line_freed = load & second_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      second_half <= 1'b0;
    end else begin
      if (line_valid) begin
        write_index <= (write_index == INDEX_LAST) ? '0 : write_index + 1'b1;
      end
      if (load) begin
        second_half <= ~second_half;
      end
      if (line_freed) begin
        read_index <= (read_index == INDEX_LAST) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(line_valid) - COUNT_WIDTH'(line_freed);
    end
  end

  // Hold the beat until the router takes it
  // drain_valid leaves this flop through an AND with the synchronized core reset, so that it is low from the edge that
  // asserts the reset, one edge before this flop is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      high_q <= 1'b0;
    end else if (~valid_q | drain_ready) begin
      valid_q <= count != '0;
      high_q <= second_half;
    end
  end

  // Select the oldest line
  // The index never passes the last entry, and the loop keeps the read within the buffer.
  always_comb begin
    held_line = lines[0];
    for (int entry = 1; entry < DRAIN_CREDITS; entry++) begin
      if (read_index == INDEX_WIDTH'(entry)) begin
        held_line = lines[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      drain_data <= second_half ? held_line[LINE_BITS-1:BEAT_BITS] : held_line[BEAT_BITS-1:0];
    end
  end

  assign drain_valid = valid_q & rst_n;
  assign line_sent = valid_q & drain_ready & high_q;

  no_line_buffer_overwrite: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    line_valid |-> count < COUNT_WIDTH'(DRAIN_CREDITS)
  );

endmodule
