// Fabric reset release with one flop late

`timescale 1ns / 1ps

// Wire delay ahead of one flop that the reset pin reaches
module reset_skew_delay #(
  parameter int INDEX = 0
) (
  input  wire  in,
  output logic out
);

  import reset_skew_pkg::*;

  always @(in) begin
    if (skewed == INDEX) begin
      out <= #(skew) in;
    end else begin
      out <= in;
    end
  end

endmodule

module reset_skew_tb;

  import reset_skew_pkg::*;

  localparam real CORE_PERIOD = 0.943;
  localparam real FAB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 40;
  localparam int PULSE_CYCLES = 10;
  localparam int READ_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 64;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  // Release times before a fabric edge, in ps
  localparam int OFFSETS = 5;
  localparam int OFFSET_PS [OFFSETS] = '{45, 35, 25, 15, 5};

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  wire          fill_ready;
  wire          drain_valid;
  wire  [127:0] drain_data;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [7:0]   scan_out;

  glb_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_tag      (2'd0),
    .fill_data     (128'd0),
    .drain_valid   (drain_valid),
    .drain_ready   (1'b1),
    .drain_data    (drain_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  // Master state
  bit reading = 1'b0;
  bit data_phase = 1'b0;
  int waited = 0;
  int transfers = 0;
  int served = 0;
  int errors = 0;
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("reset skew: %t: %s", $realtime, message);
    end
  endtask

  // Drive a STATUS read into every address phase while reading
  // The outputs change only at rising edges, so their values at the falling edge are those that the
  // next rising edge samples, and inputs set here are sampled at that edge.
  always @(negedge fab_clk) begin
    if (data_phase) begin
      if (ahb_hresp !== 1'b0) begin
        errors++;
        fail($sformatf("STATUS read answered ERROR (hreadyout %b, hresp %b)", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hreadyout === 1'b1) begin
        transfers++;
        if (waited > 0) begin
          served++;
        end
        waited = 0;
      end else if (++waited == TIMEOUT_CYCLES) begin
        fail("STATUS read did not complete");
        waited = 0;
      end
    end
    if (ahb_hreadyout === 1'b1) begin
      ahb_hsel = reading;
      ahb_htrans = reading ? 2'b10 : 2'b00;
      ahb_haddr = STATUS_ADDRESS;
      data_phase = reading;
    end
  end

  // Pulse the fabric reset and release it before an edge, then read
  task automatic pulse_fabric_reset(int offset_ps);
    int served_before;
    int transfers_before;

    @(posedge fab_clk);
    #(0.3);
    fab_rst_n = 1'b0;
    repeat (PULSE_CYCLES - 2) @(posedge fab_clk);
    reading = 1'b1;
    repeat (2) @(posedge fab_clk);
    served_before = served;
    transfers_before = transfers;
    #(FAB_PERIOD - offset_ps / 1000.0);
    fab_rst_n = 1'b1;
    repeat (READ_CYCLES) @(posedge fab_clk);
    reading = 1'b0;
    while (data_phase) begin
      @(posedge fab_clk);
    end
    if (served == served_before) begin
      fail("no STATUS read was served after the release");
    end
    $display("reset skew: release %0d ps before an edge, %0d reads, %0d served, %0d errors so far",
             offset_ps, transfers - transfers_before, served - served_before, errors);
    repeat (IDLE_CYCLES) @(posedge fab_clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Reset both domains, then let the tile idle
    #(1.0);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #(0.7);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge fab_clk);
    $display("reset skew: %s reaches %0d flops, each delayed by %0.0f ps in turn", PIN, FLOPS, skew * 1000.0);

    // Release with no flop delayed, then with each one
    for (int index = -1; index < FLOPS; index++) begin
      skewed = index;
      if (index < 0) begin
        $display("reset skew: no flop delayed");
      end else begin
        $display("reset skew: %s (clock %s) delayed", FLOP_NAMES[index], FLOP_CLOCKS[index]);
      end
      for (int offset = 0; offset < OFFSETS; offset++) begin
        pulse_fabric_reset(OFFSET_PS[offset]);
      end
    end

    $display("reset skew: %0d reads, %0d served, %0d answered ERROR, %0d failures", transfers, served, errors, failures);
    if (failures != 0) begin
      $error("reset skew: FAIL, %0d failures", failures);
    end else begin
      $display("reset skew: PASS");
    end
    $finish;
  end

endmodule
