// Global buffet

module glb_buffet
  import glb_pkg::*;
#(
  parameter int KIND = BUFFET_INPUT,
  parameter int N_COL = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        command_valid,
  input  logic [1:0]                  command_kind,
  input  logic [7:0]                  command_amount,
  // Only the input buffet reads by channel group, and only the partial-sum buffet takes updates.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  command_slice,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        command_issue,

  input  logic                        fill_valid,
  input  logic                        fill_high,
  input  logic [BEAT_BITS-1:0]        fill_data,
  output logic                        fill_take,

  input  logic [1:0]                  credit_return,
  input  logic                        update_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_COL*SLICE_BITS-1:0] update_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                        arrival,
  output logic                        column_valid,
  output logic [N_COL*SLICE_BITS-1:0] column_data,
  output logic                        line_valid,
  output logic [LINE_BITS-1:0]        line_data,
  output logic                        idle
);

  localparam bit PSUM = KIND == BUFFET_PSUM;
  localparam int LINES = PSUM ? 128 : 256;
  localparam int ADDRESS_WIDTH = $clog2(LINES);
  localparam int READ_CREDITS = PSUM ? DRAIN_CREDITS : L0_CREDITS;
  localparam int USED_BANKS = (N_COL + 1) / 2;
  localparam logic [BANKS-1:0] USED_MASK = BANKS'((1 << USED_BANKS) - 1);

  logic                     read_issue;
  logic                     update_issue;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [ADDRESS_WIDTH-1:0] fill_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDRESS_WIDTH-1:0] update_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0]         read_banks;
  logic [BANKS-1:0]         fill_banks;
  logic [BANKS-1:0]         bank_read;
  logic [BANKS-1:0]         bank_fill;
  logic                     fill_conflict;
  logic [BANK_BITS-1:0]     read_data [BANKS];
  // With fewer than eight columns the weight buffet leaves the top slices of a line unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_BITS-1:0]     read_line;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                     issue_q;
  logic                     access_q;
  logic                     read_valid_q;

  // Find the banks of the command and of the fill half
  if (KIND == BUFFET_INPUT) begin : gen_input_banks
    assign read_banks = BANKS'(1) << command_slice[2:1];
  end else if (KIND == BUFFET_WEIGHT) begin : gen_weight_banks
    assign read_banks = USED_MASK;
  end else begin : gen_psum_banks
    assign read_banks = (command_kind == COMMAND_UPDATE) ? USED_MASK : '1;
  end

  assign fill_banks = fill_high ? 4'b1100 : 4'b0011;
  assign fill_conflict = ~PSUM & |(read_banks & fill_banks);

  // Check and issue the commands
  glb_scoreboard #(
    .LINES        (LINES),
    .READ_CREDITS (READ_CREDITS),
    .UPDATES      (PSUM)
  ) u_scoreboard (
    .clk                (clk),
    .rst_n              (rst_n),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_amount     (command_amount),
    .command_issue      (command_issue),
    .read_issue         (read_issue),
    .update_issue       (update_issue),
    .read_address       (read_address),
    .fill_valid         (fill_valid),
    .fill_high          (fill_high),
    .fill_conflict      (fill_conflict),
    .write_busy         (PSUM & update_valid),
    .fill_take          (fill_take),
    .fill_address       (fill_address),
    .read_credit_return (credit_return),
    .update_write       (PSUM & update_valid),
    .update_address     (update_address),
    .idle               (idle)
  );

  assign bank_read = (read_issue | update_issue) ? read_banks : '0;
  assign bank_fill = fill_take ? fill_banks : '0;

  // Banks
  if (PSUM) begin : gen_two_port
    logic [LINE_BITS-1:0] update_line;

    // Widen the update to a line
    // The write mask keeps the slices of absent columns as they were filled.
    assign update_line = LINE_BITS'(update_data);

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
      localparam logic HIGH = bank >= 2;
      localparam logic [1:0] PRESENT = {2 * bank + 1 < N_COL, 2 * bank < N_COL};

      logic                 write_enable;
      logic [BANK_BITS-1:0] write_data;

      assign write_enable = (update_valid & (PRESENT != 2'b00)) | bank_fill[bank];
      assign write_data = update_valid ? update_line[BANK_BITS*bank +: BANK_BITS] : fill_data[BANK_BITS*(bank%2) +: BANK_BITS];

      sram_1r1w_128x64 #(
        .MASKED (PRESENT == 2'b01)
      ) u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_enable   (bank_read[bank]),
        .read_address  (read_address),
        .write_enable  (write_enable),
        .write_address (update_valid ? update_address : fill_address),
        .write_slices  (update_valid ? PRESENT : 2'b11),
        .data_load     (update_valid | (fill_valid & (fill_high == HIGH))),
        .write_data    (write_data),
        .read_data     (read_data[bank])
      );
    end
  end else begin : gen_single_port
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
      localparam logic HIGH = bank >= 2;

      sram_sp_256x64 u_bank (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_enable  (bank_read[bank]),
        .write_enable (bank_fill[bank]),
        .address      (bank_read[bank] ? read_address : fill_address),
        .data_load    (fill_valid & (fill_high == HIGH)),
        .write_data   (fill_data[BANK_BITS*(bank%2) +: BANK_BITS]),
        .read_data    (read_data[bank])
      );
    end
  end

  assign read_line = {read_data[3], read_data[2], read_data[1], read_data[0]};

  // Follow the reads to their read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      access_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      issue_q <= read_issue | update_issue;
      access_q <= issue_q;
      read_valid_q <= access_q;
    end
  end

  // Hand the read lines to their destinations
  if (KIND == BUFFET_INPUT) begin : gen_input_out
    logic [2:0]            issue_slice;
    logic [2:0]            access_slice;
    logic [2:0]            read_slice;
    logic                  distribution_valid;
    logic [SLICE_BITS-1:0] distribution_data;

    always_ff @(posedge clk) begin
      if (read_issue) begin
        issue_slice <= command_slice;
      end
      access_slice <= issue_slice;
      read_slice <= access_slice;
    end

    // Select the channel group into the distribution register beside the columns
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        distribution_valid <= 1'b0;
      end else begin
        distribution_valid <= read_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid_q) begin
        distribution_data <= read_line[SLICE_BITS*read_slice +: SLICE_BITS];
      end
    end

    assign arrival = read_valid_q;
    assign column_valid = distribution_valid;
    assign column_data = {N_COL{distribution_data}};
    assign line_valid = 1'b0;
    assign line_data = '0;
  end else if (KIND == BUFFET_WEIGHT) begin : gen_weight_out
    assign arrival = access_q;
    assign column_valid = read_valid_q;
    assign column_data = read_line[N_COL*SLICE_BITS-1:0];
    assign line_valid = 1'b0;
    assign line_data = '0;
  end else begin : gen_psum_out
    logic issue_update;
    logic access_update;
    logic read_update;

    always_ff @(posedge clk) begin
      issue_update <= update_issue;
      access_update <= issue_update;
      read_update <= access_update;
    end

    assign arrival = issue_q & issue_update;
    assign column_valid = read_valid_q & read_update;
    assign column_data = read_line[N_COL*SLICE_BITS-1:0];
    assign line_valid = read_valid_q & ~read_update;
    assign line_data = read_line;
  end

endmodule
