// Global buffer tile

module glb_tile
  import glb_pkg::*;
#(
  parameter int N_COL = 10
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [1:0]           fill_tag,
  input  logic [BEAT_BITS-1:0] fill_data,
  output logic                 drain_valid,
  input  logic                 drain_ready,
  output logic [BEAT_BITS-1:0] drain_data,
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // The chains are stitched into the netlist after placement, so scan_in has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  localparam int COLUMN_BITS = N_COL * SLICE_BITS;
  localparam int GROUPS = (N_COL + GROUP_COLUMNS - 1) / GROUP_COLUMNS;

  // Check the size
  if (N_COL < 6 || N_COL > 10) begin : gen_size_error
    $error("glb_tile: N_COL must be 6 to 10");
  end

  // Resets
  logic core_reset_n;
  logic fab_reset_n;
  logic core_reset_fab_n;
  logic fab_reset_core_n;
  logic cdc_core_reset_n;
  logic cdc_fab_reset_n;

  // Register access
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic [31:0] response_data;
  logic        register_valid;
  logic        register_write;
  logic [9:0]  register_word;
  logic [31:0] register_wdata;
  logic [31:0] register_rdata;

  // Fill
  logic                 fill_input_valid;
  logic                 fill_weight_valid;
  logic                 fill_psum_valid;
  logic                 beat_high;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 input_take;
  logic                 weight_take;
  logic                 psum_take;
  logic                 tag_error;

  // Commands
  logic       input_command_valid;
  logic [1:0] input_command_kind;
  logic [7:0] input_command_amount;
  logic [2:0] input_command_slice;
  logic [7:0] input_command_next_amount;
  logic       input_command_issue;
  // The input buffet serves every column at once, so only its first group flags are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0] input_arrival;
  logic [GROUPS-1:0] input_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] input_credit_return;
  logic       weight_command_valid;
  logic [1:0] weight_command_kind;
  logic [7:0] weight_command_amount;
  logic       weight_command_group;
  logic [7:0] weight_command_next_amount;
  logic       weight_command_issue;
  logic [GROUPS-1:0] weight_arrival;
  logic [1:0] weight_credit_return;
  logic       psum_command_valid;
  logic [1:0] psum_command_kind;
  logic [7:0] psum_command_amount;
  logic       psum_command_group;
  logic [7:0] psum_command_next_amount;
  logic       psum_command_issue;
  logic [GROUPS-1:0] psum_arrival;

  logic       column_valid;
  logic [2:0] column_input_offset;
  logic [1:0] column_input_shrink;
  logic [2:0] column_weight_offset;
  logic [1:0] column_weight_shrink;
  logic       column_first;
  logic       column_last;

  // Buffet outputs
  logic [COLUMN_BITS-1:0] input_data;
  logic [GROUPS-1:0]      weight_valid;
  logic [COLUMN_BITS-1:0] weight_data;
  logic [GROUPS-1:0]      staging_valid;
  logic [COLUMN_BITS-1:0] staging_data;
  logic                   line_valid;
  logic [LINE_BITS-1:0]   line_data;
  logic                   input_idle;
  logic                   weight_idle;
  logic                   psum_idle;
  logic                   input_line_valid_unused;
  logic [LINE_BITS-1:0]   input_line_data_unused;
  logic                   weight_line_valid_unused;
  logic [LINE_BITS-1:0]   weight_line_data_unused;

  // Updates and drain
  logic [N_COL-1:0]       update_valid;
  logic [COLUMN_BITS-1:0] update_data;
  logic                   line_update_valid;
  logic                   line_update_write;
  logic                   line_update_group;
  logic [LINE_BITS-1:0]   line_update_data;
  logic                   line_freed;
  logic                   line_sent;

  // Synchronize the resets
  // Each pin has one reset_sync in each domain, and every reset of a domain is formed from those.
  // Two synchronizers of one pin in one domain can take its release one edge apart.
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fab_reset_core (
    .clk       (core_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_reset_core_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_reset_n)
  );

  reset_sync u_core_reset_fab (
    .clk       (fab_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_fab_n)
  );

  // Reset both sides of the crossing on either pin
  assign cdc_core_reset_n = core_reset_n & fab_reset_core_n;
  assign cdc_fab_reset_n = fab_reset_n & core_reset_fab_n;

  // AHB slave and crossing
  glb_ahb #(
    .N_COL (N_COL)
  ) u_ahb (
    .clk            (fab_clk),
    .rst_n          (fab_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_data  (response_data),
    .core_ready     (cdc_fab_reset_n)
  );

  glb_cdc u_cdc (
    .fab_clk        (fab_clk),
    .fab_rst_n      (cdc_fab_reset_n),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_data  (response_data),
    .core_clk       (core_clk),
    .core_rst_n     (cdc_core_reset_n),
    .register_valid (register_valid),
    .register_write (register_write),
    .register_word  (register_word),
    .register_wdata (register_wdata),
    .register_rdata (register_rdata)
  );

  // Sequencer
  glb_sequencer #(
    .GROUPS (GROUPS)
  ) u_seq (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .register_valid        (register_valid),
    .register_write        (register_write),
    .register_word         (register_word),
    .register_wdata        (register_wdata),
    .register_rdata        (register_rdata),
    .tag_error             (tag_error),
    .input_command_valid   (input_command_valid),
    .input_command_kind    (input_command_kind),
    .input_command_amount  (input_command_amount),
    .input_command_slice   (input_command_slice),
    .input_command_next_amount (input_command_next_amount),
    .input_command_issue   (input_command_issue),
    .input_arrival         (input_arrival[0]),
    .input_credit_return   (input_credit_return),
    .weight_command_valid  (weight_command_valid),
    .weight_command_kind   (weight_command_kind),
    .weight_command_amount (weight_command_amount),
    .weight_command_group  (weight_command_group),
    .weight_command_next_amount (weight_command_next_amount),
    .weight_command_issue  (weight_command_issue),
    .weight_arrival        (weight_arrival),
    .weight_credit_return  (weight_credit_return),
    .psum_command_valid    (psum_command_valid),
    .psum_command_kind     (psum_command_kind),
    .psum_command_amount   (psum_command_amount),
    .psum_command_group    (psum_command_group),
    .psum_command_next_amount (psum_command_next_amount),
    .psum_command_issue    (psum_command_issue),
    .psum_arrival          (psum_arrival),
    .column_valid          (column_valid),
    .column_input_offset   (column_input_offset),
    .column_input_shrink   (column_input_shrink),
    .column_weight_offset  (column_weight_offset),
    .column_weight_shrink  (column_weight_shrink),
    .column_first          (column_first),
    .column_last           (column_last),
    .buffets_idle          (input_idle & weight_idle & psum_idle),
    .line_sent             (line_sent)
  );

  // Fill link
  glb_fill u_fill (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_tag     (fill_tag),
    .fill_data    (fill_data),
    .input_valid  (fill_input_valid),
    .weight_valid (fill_weight_valid),
    .psum_valid   (fill_psum_valid),
    .beat_high    (beat_high),
    .beat_data    (beat_data),
    .input_take   (input_take),
    .weight_take  (weight_take),
    .psum_take    (psum_take),
    .tag_error    (tag_error)
  );

  // Global buffets
  glb_buffet #(
    .KIND  (BUFFET_INPUT),
    .N_COL (N_COL)
  ) u_input (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .command_valid  (input_command_valid),
    .command_kind   (input_command_kind),
    .command_amount (input_command_amount),
    .command_next_amount (input_command_next_amount),
    .command_slice  (input_command_slice),
    .command_group  (1'b0),
    .command_issue  (input_command_issue),
    .fill_valid     (fill_input_valid),
    .fill_high      (beat_high),
    .fill_data      (beat_data),
    .fill_take      (input_take),
    .credit_return  (input_credit_return),
    .update_valid   (1'b0),
    .update_write   (1'b0),
    .update_group   (1'b0),
    .update_data    ('0),
    .arrival        (input_arrival),
    .column_valid   (input_valid),
    .column_data    (input_data),
    .line_valid     (input_line_valid_unused),
    .line_data      (input_line_data_unused),
    .idle           (input_idle)
  );

  glb_buffet #(
    .KIND  (BUFFET_WEIGHT),
    .N_COL (N_COL)
  ) u_weight (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .command_valid  (weight_command_valid),
    .command_kind   (weight_command_kind),
    .command_amount (weight_command_amount),
    .command_next_amount (weight_command_next_amount),
    .command_slice  (3'd0),
    .command_group  (weight_command_group),
    .command_issue  (weight_command_issue),
    .fill_valid     (fill_weight_valid),
    .fill_high      (beat_high),
    .fill_data      (beat_data),
    .fill_take      (weight_take),
    .credit_return  (weight_credit_return),
    .update_valid   (1'b0),
    .update_write   (1'b0),
    .update_group   (1'b0),
    .update_data    ('0),
    .arrival        (weight_arrival),
    .column_valid   (weight_valid),
    .column_data    (weight_data),
    .line_valid     (weight_line_valid_unused),
    .line_data      (weight_line_data_unused),
    .idle           (weight_idle)
  );

  glb_buffet #(
    .KIND  (BUFFET_PSUM),
    .N_COL (N_COL)
  ) u_psum (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .command_valid  (psum_command_valid),
    .command_kind   (psum_command_kind),
    .command_amount (psum_command_amount),
    .command_next_amount (psum_command_next_amount),
    .command_slice  (3'd0),
    .command_group  (psum_command_group),
    .command_issue  (psum_command_issue),
    .fill_valid     (fill_psum_valid),
    .fill_high      (beat_high),
    .fill_data      (beat_data),
    .fill_take      (psum_take),
    .credit_return  ({1'b0, line_freed}),
    .update_valid   (line_update_valid),
    .update_write   (line_update_write),
    .update_group   (line_update_group),
    .update_data    (line_update_data),
    .arrival        (psum_arrival),
    .column_valid   (staging_valid),
    .column_data    (staging_data),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .idle           (psum_idle)
  );

  // MAC columns
  for (genvar column = 0; column < N_COL; column++) begin : gen_col
    localparam int GROUP = column / GROUP_COLUMNS;

    pe_column u_col (
      .clk                   (core_clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .input_fill_valid      (input_valid[0]),
      .input_fill_data       (input_data[SLICE_BITS*column +: SLICE_BITS]),
      .weight_fill_valid     (weight_valid[GROUP]),
      .weight_fill_data      (weight_data[SLICE_BITS*column +: SLICE_BITS]),
      .command_valid         (column_valid),
      .command_input_offset  (column_input_offset),
      .command_input_shrink  (column_input_shrink),
      .command_weight_offset (column_weight_offset),
      .command_weight_shrink (column_weight_shrink),
      .command_first         (column_first),
      .command_last          (column_last),
      .psum_fill_valid       (staging_valid[GROUP]),
      .psum_fill_data        (staging_data[SLICE_BITS*column +: SLICE_BITS]),
      .update_valid          (update_valid[column]),
      .update_data           (update_data[SLICE_BITS*column +: SLICE_BITS])
    );
  end

  // Send the updates to the partial-sum buffet
  // Every column finishes a pixel in the same cycle, but the buffet writes one line a cycle. The
  // second group's update waits a cycle in a register of its own, which also carries it from the
  // east end of the array to bank 0, and so reaches the buffet after the first group's as the
  // update table expects.
  // The scoreboard and the fill take their flag from column 1 and from a copy of the second
  // group's flag, so that the flags that select the write data don't also drive the decisions.
  // The columns run in lockstep, so the flags are equal.
  if (GROUPS > 1) begin : gen_second_update
    localparam int SECOND_BITS = (N_COL - GROUP_COLUMNS) * SLICE_BITS;

    logic                   second_valid;
    logic                   second_write;
    logic [SECOND_BITS-1:0] second_data;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        second_valid <= 1'b0;
        second_write <= 1'b0;
      end else begin
        second_valid <= update_valid[GROUP_COLUMNS];
        second_write <= update_valid[GROUP_COLUMNS + 1 < N_COL ? GROUP_COLUMNS + 1 : GROUP_COLUMNS];
      end
    end

    always_ff @(posedge core_clk) begin
      if (update_valid[GROUP_COLUMNS]) begin
        second_data <= update_data[COLUMN_BITS-1:GROUP_COLUMNS*SLICE_BITS];
      end
    end

    // Select only the slices that the second group writes
    assign line_update_valid = update_valid[0] | second_valid;
    assign line_update_write = update_valid[1] | second_write;
    assign line_update_group = second_valid;
    assign line_update_data[SECOND_BITS-1:0] = second_valid ? second_data : update_data[SECOND_BITS-1:0];
    assign line_update_data[LINE_BITS-1:SECOND_BITS] = update_data[GROUP_COLUMNS*SLICE_BITS-1:SECOND_BITS];

    one_update_a_cycle: assert property (
      @(posedge core_clk) disable iff (core_reset_n !== 1'b1)
      !(update_valid[0] && second_valid)
    );

    second_flags_equal: assert property (
      @(posedge core_clk) disable iff (core_reset_n !== 1'b1)
      second_valid == second_write
    );
  end else begin : gen_one_update
    assign line_update_valid = update_valid[0];
    assign line_update_write = update_valid[1];
    assign line_update_group = 1'b0;
    assign line_update_data = LINE_BITS'(update_data);
  end

  // Drain link
  glb_drain u_drain (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_freed  (line_freed),
    .line_sent   (line_sent),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // The columns run in lockstep, so the first one's update flag stands for all of them.
  columns_in_lockstep: assert property (
    @(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    update_valid == '0 || update_valid == '1
  );

endmodule
