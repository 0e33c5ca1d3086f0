// Two-port bank, 128 x 64

module sram_1r1w_128x64 #(
  parameter bit MASKED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  // A bank whose two columns are both present or both absent writes whole words.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  write_slices,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        data_load,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_q;
  logic [6:0]  read_address_q;
  logic        write_q;
  logic [6:0]  write_address_q;
  logic [63:0] mask;
  logic [63:0] data_q;
  logic        read_pending;
  logic [63:0] macro_data;

  // Register both ports beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_q <= read_enable;
      write_q <= write_enable;
      read_pending <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address_q <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address_q <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      data_q <= write_data;
    end
  end

  // Register the write mask where a column of the bank is absent
  if (MASKED) begin : gen_mask
    logic [1:0] slices_q;

    always_ff @(posedge clk) begin
      if (write_enable) begin
        slices_q <= write_slices;
      end
    end

    assign mask = {{32{slices_q[1]}}, {32{slices_q[0]}}};
  end else begin : gen_no_mask
    assign mask = '1;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_q),
    .waddr_in  (write_address_q),
    .wdata_in  (data_q),
    .wmask_in  (mask)
  );

  // Capture the read data beside the macro
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
