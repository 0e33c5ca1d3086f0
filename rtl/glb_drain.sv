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

  logic [LINE_BITS-1:0] lines [DRAIN_CREDITS];
  logic                 write_index;
  logic                 read_index;
  logic [1:0]           count;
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
  assign load = (count != 2'd0) & (~valid_q | drain_ready);
  assign line_freed = load & second_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      second_half <= 1'b0;
    end else begin
      if (line_valid) begin
        write_index <= ~write_index;
      end
      if (load) begin
        second_half <= ~second_half;
      end
      if (line_freed) begin
        read_index <= ~read_index;
      end
      count <= count + 2'(line_valid) - 2'(line_freed);
    end
  end

  // Hold the beat until the router takes it
  // drain_valid leaves this flop through an AND with the synchronized core reset, whose assertion is asynchronous.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      high_q <= 1'b0;
    end else if (~valid_q | drain_ready) begin
      valid_q <= count != 2'd0;
      high_q <= second_half;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      drain_data <= second_half ? lines[read_index][LINE_BITS-1:BEAT_BITS] : lines[read_index][BEAT_BITS-1:0];
    end
  end

  assign drain_valid = valid_q & rst_n;
  assign line_sent = valid_q & drain_ready & high_q;

  no_line_buffer_overwrite: assert property (
    @(posedge clk) disable iff (!rst_n)
    line_valid |-> count < 2'(DRAIN_CREDITS)
  );

endmodule
