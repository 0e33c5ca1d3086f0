// Known control outputs after reset

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real FAB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 100;
  localparam int TAIL_CYCLES = 40;
  localparam int READY_WITHIN = 4;
  localparam int TIMEOUT_CYCLES = 64;
  localparam logic [11:0] SHAPE_ADDRESS = 12'h00C;
  localparam logic [31:0] SHAPE_VALUE = 32'h0003_0804;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_tag = 2'd0;
  logic [127:0] fill_data = '0;
  logic         drain_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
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
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_tag      (fill_tag),
    .fill_data     (fill_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  // Checking phases: 0 none, 1 in reset, 2 idle with stated values, 3 known only
  int phase = 0;
  int core_checks = 0;
  int fab_checks = 0;
  int failures = 0;
  int core_since_release = -1;

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("reset x: %t: %s", $realtime, message);
    end
  endtask

  // Check the core outputs between core edges
  always @(negedge core_clk) begin
    if (core_since_release >= 0) begin
      core_since_release++;
    end
    if (phase != 0) begin
      core_checks++;
      if ($isunknown({fill_ready, drain_valid})) begin
        fail($sformatf("fill_ready %b, drain_valid %b", fill_ready, drain_valid));
      end else if (phase == 1 && (fill_ready || drain_valid)) begin
        fail($sformatf("in reset, fill_ready %b and drain_valid %b, expected 0", fill_ready, drain_valid));
      end else if (phase == 2 && drain_valid) begin
        fail("idle, drain_valid 1, expected 0");
      end else if (phase == 2 && core_since_release > READY_WITHIN && !fill_ready) begin
        fail($sformatf("fill_ready still 0 %0d core cycles after release", core_since_release));
      end
    end
  end

  // Check the AHB outputs between fabric edges
  always @(negedge fab_clk) begin
    if (phase != 0) begin
      fab_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end else if (phase != 3 && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)) begin
        fail($sformatf("idle AHB port gives ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end
  end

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
    @(posedge fab_clk);
  endtask

  initial begin
    logic [31:0] rdata;
    logic        response;
    int          waited;

    $timeformat(-9, 3, " ns", 0);

    // Assert both resets from the start, with every flop unknown
    $display("reset x: both resets asserted for %0d fabric cycles", RESET_CYCLES);
    // Wait for two fabric edges, because each synchronizer takes two edges of its clock to assert
    repeat (2) @(posedge fab_clk);
    #(0.1);
    phase = 1;
    repeat (2) @(posedge fab_clk);
    repeat (RESET_CYCLES) @(posedge fab_clk);

    // Release both resets between edges
    #(0.7);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    phase = 2;
    core_since_release = 0;
    $display("reset x: released at %t, idle for %0d fabric cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge fab_clk);
    $display("reset x: idle done, %0d core and %0d fabric checks, %0d failures", core_checks, fab_checks, failures);

    // Write a core register and read it back
    phase = 3;
    ahb_transfer(1'b1, SHAPE_ADDRESS, SHAPE_VALUE, rdata, response);
    if (response !== 1'b0) begin
      fail($sformatf("SHAPE write answered %b", response));
    end
    ahb_transfer(1'b0, SHAPE_ADDRESS, '0, rdata, response);
    if (response !== 1'b0 || rdata !== SHAPE_VALUE) begin
      fail($sformatf("SHAPE read answered %b with %h, expected 0 with %h", response, rdata, SHAPE_VALUE));
    end
    $display("reset x: SHAPE written and read back as %h", rdata);

    // Offer one fill beat until it is taken
    @(posedge core_clk);
    #(0.1);
    fill_valid = 1'b1;
    fill_tag = 2'd0;
    fill_data = {4{32'h1234_5678}};
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (fill_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    #(0.1);
    fill_valid = 1'b0;
    if (waited == TIMEOUT_CYCLES) begin
      fail("fill beat not taken");
    end
    $display("reset x: one fill beat taken after %0d core cycles", waited);

    // Idle again
    repeat (TAIL_CYCLES) @(posedge fab_clk);
    phase = 0;
    $display("reset x: %0d core and %0d fabric checks, %0d failures", core_checks, fab_checks, failures);
    if (failures != 0) begin
      $error("reset x: FAIL, %0d failures", failures);
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
