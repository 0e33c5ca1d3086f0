// Single-port bank, 256 x 128: the bank of glb_tile_wide, two 256x64 banks side by side

module sram_sp_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic         data_load,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] data_q;
  logic         read_pending;
  logic [127:0] macro_data;

  // Register the access beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= read_enable | write_enable;
      write_q <= write_enable;
      read_pending <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable || write_enable) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      data_q <= write_data;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (macro_data)
  );

  // Capture the read data beside the macro
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  one_access_a_cycle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(read_enable && write_enable)
  );

endmodule
