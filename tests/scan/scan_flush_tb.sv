// Scan shift through every chain

`timescale 1ns / 1ps

module scan_flush_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD = 10.0;
  localparam real CORE_LAG = 2.5;
  localparam real DRIVE_AT = 6.0;
  localparam real SAMPLE_AT = 9.5;
  localparam int EXTRA_BITS = 64;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire          fill_ready;
  wire          drain_valid;
  wire  [127:0] drain_data;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  glb_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_tag      (2'd0),
    .fill_data     (128'd0),
    .drain_valid   (drain_valid),
    .drain_ready   (1'b0),
    .drain_data    (drain_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift period, the core clock late
  // The core edge comes 2.5 ns after the fabric edge, so a crossing without its lock-up latch
  // would lose a bit.
  initial begin
    forever begin
      fab_clk = 1'b1;
      #(PERIOD / 2);
      fab_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(CORE_LAG);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  initial begin
    int seed;
    int failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Size the run from the longest chain
    longest = 0;
    foreach (LENGTH[chain]) begin
      $display("scan flush: chain %0d, %0d flops, scan_out %s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true");
      if (LENGTH[chain] < 1) begin
        $error("scan flush: chain %0d has no flops", chain);
      end
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    cycles = 2 * longest + EXTRA_BITS;

    // Draw one random pattern a chain
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end
    $display("scan flush: %0d chains, %0d shift cycles at %0.1f ns, seed %0d", CHAINS, cycles, PERIOD, seed);

    // Shift and compare each chain once it is full
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_AT);
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SAMPLE_AT - DRIVE_AT);
      foreach (pattern[chain]) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && mismatches[chain] + unknowns[chain] <= 3) begin
            $display("scan flush: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                     chain, cycle, scan_out[chain], expected, cycle - LENGTH[chain]);
          end
        end
      end
      #(PERIOD - SAMPLE_AT);
      if ((cycle + 1) % 500 == 0) begin
        $display("scan flush: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    foreach (pattern[chain]) begin
      if (compared[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
      end
      $display("scan flush: chain %0d: %0d bits compared, %0d mismatches, %0d unknown, %s", chain,
               compared[chain], mismatches[chain], unknowns[chain],
               (compared[chain] != 0 && mismatches[chain] == 0 && unknowns[chain] == 0) ? "pass" : "FAIL");
    end
    if (failed != 0) begin
      $error("scan flush: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan flush: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
