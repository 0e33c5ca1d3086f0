// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Retime both edges of the pin
  // Assertion goes through the flops as well, so that logic in the domain and the link outputs
  // change only at a clock edge, whatever the phase of the pin.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Pass the pin straight through in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
