// MAC column

module pe_column #(
  parameter int L0_DEPTH = 8,
  parameter int STAGING_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        input_fill_valid,
  input  logic [31:0] input_fill_data,
  input  logic        weight_fill_valid,
  input  logic [31:0] weight_fill_data,
  input  logic        command_valid,
  input  logic [2:0]  command_input_offset,
  input  logic [1:0]  command_input_shrink,
  input  logic [2:0]  command_weight_offset,
  input  logic [1:0]  command_weight_shrink,
  input  logic        command_first,
  input  logic        command_last,
  input  logic        psum_fill_valid,
  input  logic [31:0] psum_fill_data,
  output logic        update_valid,
  output logic [31:0] update_data
);

  localparam int STAGING_INDEX_WIDTH = $clog2(STAGING_DEPTH);
  localparam logic [STAGING_INDEX_WIDTH:0] STAGING_CAPACITY = (STAGING_INDEX_WIDTH + 1)'(STAGING_DEPTH);

  logic        storage_clk;
  logic        pipeline_clk;
  logic        storage_enable;
  logic        pipeline_enable;

  logic [31:0] input_read_data;
  logic [31:0] weight_read_data;

  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [31:0] input_operand;
  logic [31:0] weight_operand;

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic signed [15:0] products [4];

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic signed [17:0] sum;

  logic        accumulate_last;
  logic [31:0] accumulator;

  logic [31:0]                    staging [STAGING_DEPTH];
  logic [STAGING_INDEX_WIDTH:0]   staging_head;
  logic [STAGING_INDEX_WIDTH:0]   staging_tail;
  logic [STAGING_INDEX_WIDTH:0]   staging_occupancy;

  // Gate the L0 storage
  // The enable takes every command as well as the fills, because a shrink moves the head without a fill.
  assign storage_enable = input_fill_valid | weight_fill_valid | command_valid | ~rst_n;

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // Gate the MAC pipeline
  // The staging FIFO sits behind this gate, so a partial-sum fill opens it too.
  assign pipeline_enable = command_valid | operand_valid | product_valid | sum_valid | accumulate_last | update_valid
                         | psum_fill_valid | ~rst_n;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // L0 buffets
  l0_buffet #(
    .DEPTH (L0_DEPTH)
  ) u_input_l0 (
    .clk         (storage_clk),
    .rst_n       (rst_n),
    .fill_valid  (input_fill_valid),
    .fill_data   (input_fill_data),
    .read_valid  (command_valid),
    .read_offset (command_input_offset),
    .read_shrink (command_input_shrink),
    .read_data   (input_read_data)
  );

  l0_buffet #(
    .DEPTH (L0_DEPTH)
  ) u_weight_l0 (
    .clk         (storage_clk),
    .rst_n       (rst_n),
    .fill_valid  (weight_fill_valid),
    .fill_data   (weight_fill_data),
    .read_valid  (command_valid),
    .read_offset (command_weight_offset),
    .read_shrink (command_weight_shrink),
    .read_data   (weight_read_data)
  );

  // Stage the pipeline flags
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      accumulate_last <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      operand_valid <= command_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      accumulate_last <= sum_valid & sum_last;
      update_valid <= accumulate_last;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    operand_first <= command_first;
    operand_last <= command_last;
    product_first <= operand_first;
    product_last <= operand_last;
    sum_first <= product_first;
    sum_last <= product_last;
  end

  // Capture the operands from the L0 read
  always_ff @(posedge pipeline_clk) begin
    input_operand <= input_read_data;
    weight_operand <= weight_read_data;
  end

  // Multiply the four lanes
  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      products[lane] <= $signed(input_operand[8*lane +: 8]) * $signed(weight_operand[8*lane +: 8]);
    end
  end

  // Reduce the four products
  always_ff @(posedge pipeline_clk) begin
    sum <= 18'(products[0]) + 18'(products[1]) + 18'(products[2]) + 18'(products[3]);
  end

  // Accumulate the taps of a pixel
  always_ff @(posedge pipeline_clk) begin
    if (sum_valid) begin
      if (sum_first) begin
        accumulator <= 32'(sum);
      end else begin
        accumulator <= accumulator + 32'(sum);
      end
    end
  end

  // Store the partial sums read for update
  always_ff @(posedge pipeline_clk) begin
    if (psum_fill_valid) begin
      staging[staging_tail[STAGING_INDEX_WIDTH-1:0]] <= psum_fill_data;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      staging_tail <= '0;
    end else if (psum_fill_valid) begin
      staging_tail <= staging_tail + 1'b1;
    end
  end

  // Add the accumulator into the staged partial sum on the last tap
  always_ff @(posedge pipeline_clk) begin
    if (accumulate_last) begin
      update_data <= staging[staging_head[STAGING_INDEX_WIDTH-1:0]] + accumulator;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      staging_head <= '0;
    end else if (accumulate_last) begin
      staging_head <= staging_head + 1'b1;
    end
  end

  // Check the staging against the sequencer's credits
  assign staging_occupancy = staging_tail - staging_head;

  no_staging_write_while_full: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    psum_fill_valid |-> staging_occupancy < STAGING_CAPACITY
  );

  no_update_from_empty_staging: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    accumulate_last |-> staging_occupancy != '0
  );

endmodule
