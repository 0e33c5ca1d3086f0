// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // Assert at once and release on the second edge
  // These two flops keep their asynchronous clear, so they are left out of scan.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Bypass the flops in scan mode
  // The pin's low level has already cleared the flops, so an OR is the whole bypass.
  // A multiplexer here was built with a consensus term that left the pin live outside scan.
  assign rst_out_n = stages[1] | (scan_mode & rst_in_n);

endmodule
