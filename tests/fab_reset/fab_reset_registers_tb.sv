// Core registers across a fabric reset

`timescale 1ns / 1ps

module fab_reset_registers_tb;

  localparam real FAB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 20;
  localparam int PULSE_CYCLES = 10;
  localparam int MAX_WRITES = 9;
  localparam int TIMEOUT_CYCLES = 64;
  localparam logic [11:0] SHAPE_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  real core_period = 0.943;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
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
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("fab reset registers: %t: %s", $realtime, message);
  endtask

  // Run one AHB transfer and return its last data cycle
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response);
    int waited;
    @(posedge fab_clk);
    #(0.3);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TIMEOUT_CYCLES);
    #(0.3);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout === 1'b1 || waited == TIMEOUT_CYCLES) begin
        break;
      end
      waited++;
    end
    if (waited == TIMEOUT_CYCLES) begin
      fail($sformatf("AHB transfer to %h did not complete", address));
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
  endtask

  // Stop a run that hangs
  initial begin
    #(100000.0);
    $display("fab reset registers: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    logic        response;

    $timeformat(-9, 3, " ns", 0);

    // Reset both domains, then release between edges
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #(0.7);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge fab_clk);

    // Move the crossing's pointers by 1 to 9 writes, then reset the fabric alone
    for (int writes = 1; writes <= MAX_WRITES; writes++) begin
      for (int index = 0; index < writes; index++) begin
        value = {12'd0, 4'(index % 8 + 1), 8'(writes), 2'd0, 6'(index + 1)};
        ahb_transfer(1'b1, SHAPE_ADDRESS, value, rdata, response);
        if (response !== 1'b0) begin
          fail($sformatf("SHAPE write %0d of %0d answered ERROR", index + 1, writes));
        end
      end
      repeat (SETTLE_CYCLES) @(posedge fab_clk);
      #(0.7);
      fab_rst_n = 1'b0;
      repeat (PULSE_CYCLES) @(posedge fab_clk);
      #(0.7);
      fab_rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge fab_clk);

      // The fabric reset leaves the core registers unchanged
      ahb_transfer(1'b0, SHAPE_ADDRESS, '0, rdata, response);
      if (response !== 1'b0 || rdata !== value) begin
        fail($sformatf("after %0d writes and a fabric reset, SHAPE read %b with %h, expected 0 with %h",
                       writes, response, rdata, value));
      end
      ahb_transfer(1'b0, STATUS_ADDRESS, '0, rdata, response);
      if (response !== 1'b0 || rdata !== 32'd0) begin
        fail($sformatf("after %0d writes and a fabric reset, STATUS read %b with %h, expected 0 with 0",
                       writes, response, rdata));
      end
      $display("fab reset registers: %0d writes, fabric reset, SHAPE %h", writes, value);
    end

    $display("fab reset registers: %0d failures", failures);
    if (failures != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
