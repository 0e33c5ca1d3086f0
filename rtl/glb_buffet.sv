// Global buffet

module glb_buffet
  import glb_pkg::*;
  import glb_banks_pkg::*;
#(
  parameter int KIND = BUFFET_INPUT,
  parameter int N_COL = 10,
  localparam int GROUPS = (N_COL + GROUP_COLUMNS - 1) / GROUP_COLUMNS
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        command_valid,
  input  logic [1:0]                  command_kind,
  input  logic [7:0]                  command_amount,
  input  logic [7:0]                  command_next_amount,
  // Only the input buffet reads by channel group, and only the weight and partial-sum buffets
  // serve column groups and take updates.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  command_slice,
  input  logic                        command_group,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        command_issue,

  input  logic                        fill_valid,
  input  logic                        fill_high,
  input  logic [BEAT_BITS-1:0]        fill_data,
  output logic                        fill_take,

  input  logic [1:0]                  credit_return,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        update_valid,
  input  logic                        update_write,
  input  logic                        update_group,
  input  logic [LINE_BITS-1:0]        update_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [GROUPS-1:0]           arrival,
  output logic [GROUPS-1:0]           column_valid,
  output logic [N_COL*SLICE_BITS-1:0] column_data,
  output logic                        line_valid,
  output logic [LINE_BITS-1:0]        line_data,
  output logic                        idle
);

  localparam bit PSUM = KIND == BUFFET_PSUM;
  localparam int LINES = PSUM ? 128 : 256;
  localparam int ADDRESS_WIDTH = $clog2(LINES);
  localparam int READ_CREDITS = PSUM ? DRAIN_CREDITS : L0_CREDITS;
  localparam int READ_GROUPS = (KIND == BUFFET_WEIGHT) ? GROUPS : 1;
  localparam int STAGING_GROUPS = PSUM ? GROUPS : 1;
  localparam int FIRST_COLUMNS = (N_COL < GROUP_COLUMNS) ? N_COL : GROUP_COLUMNS;
  localparam int SECOND_COLUMNS = N_COL - FIRST_COLUMNS;
  localparam logic [BANKS-1:0] FIRST_BANKS = BANKS'((1 << ((FIRST_COLUMNS + 1) / 2)) - 1);
  localparam logic [BANKS-1:0] SECOND_BANKS = BANKS'((1 << ((SECOND_COLUMNS + 1) / 2)) - 1);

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
  // A line of the second column group holds data only in the banks under its own columns.
  if (KIND == BUFFET_INPUT) begin : gen_input_banks
    assign read_banks = BANKS'(1) << command_slice[2:1];
  end else begin : gen_group_banks
    logic [BANKS-1:0] group_banks;

    assign group_banks = (GROUPS > 1 && command_group) ? SECOND_BANKS : FIRST_BANKS;

    if (KIND == BUFFET_WEIGHT) begin : gen_weight
      assign read_banks = group_banks;
    end else begin : gen_psum
      assign read_banks = (command_kind == COMMAND_UPDATE) ? group_banks : '1;
    end
  end

  assign fill_banks = fill_high ? 4'b1100 : 4'b0011;
  assign fill_conflict = ~PSUM & |(read_banks & fill_banks);

  // Check and issue the commands
  glb_scoreboard #(
    .LINES          (LINES),
    .READ_CREDITS   (READ_CREDITS),
    .UPDATES        (PSUM),
    .READ_GROUPS    (READ_GROUPS),
    .STAGING_GROUPS (STAGING_GROUPS)
  ) u_scoreboard (
    .clk                (clk),
    .rst_n              (rst_n),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_amount     (command_amount),
    .command_group      (command_group),
    .command_next_amount (command_next_amount),
    .command_issue      (command_issue),
    .read_issue         (read_issue),
    .update_issue       (update_issue),
    .read_address       (read_address),
    .fill_valid         (fill_valid),
    .fill_high          (fill_high),
    .fill_conflict      (fill_conflict),
    .write_busy         (PSUM & update_write),
    .fill_take          (fill_take),
    .fill_address       (fill_address),
    .read_credit_return (credit_return),
    .update_write       (PSUM & update_write),
    .update_group       (update_group),
    .update_address     (update_address),
    .idle               (idle)
  );

  assign bank_read = (read_issue | update_issue) ? read_banks : '0;
  assign bank_fill = fill_take ? fill_banks : '0;

  // Banks
  if (PSUM) begin : gen_two_port
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
      localparam logic HIGH = bank >= 2;
      localparam logic [1:0] FIRST_PRESENT = {2 * bank + 1 < FIRST_COLUMNS, 2 * bank < FIRST_COLUMNS};
      localparam logic [1:0] SECOND_PRESENT = {2 * bank + 1 < SECOND_COLUMNS, 2 * bank < SECOND_COLUMNS};

      logic [1:0]           update_slices;
      logic                 write_enable;
      logic [BANK_BITS-1:0] write_data;

      // Write only the slices of present columns
      // The write mask keeps the slices of absent columns as they were filled.
      assign update_slices = (GROUPS > 1 && update_group) ? SECOND_PRESENT : FIRST_PRESENT;
      assign write_enable = (update_valid & (update_slices != 2'b00)) | bank_fill[bank];
      assign write_data = update_valid ? update_data[BANK_BITS*bank +: BANK_BITS] : fill_data[BANK_BITS*(bank%2) +: BANK_BITS];

      sram_1r1w_128x64 #(
        .MASKED (FIRST_PRESENT == 2'b01 || SECOND_PRESENT == 2'b01)
      ) u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_enable   (bank_read[bank]),
        .read_address  (read_address),
        .write_enable  (write_enable),
        .write_address (update_valid ? update_address : fill_address),
        .write_slices  (update_valid ? update_slices : 2'b11),
        .data_load     (update_valid | (fill_valid & (fill_high == HIGH))),
        .write_data    (write_data),
        .read_data     (read_data[bank])
      );
    end
  end else if (!WIDE_BANKS) begin : gen_single_port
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
  end else begin : gen_wide_port
    // Two 256x128 banks, as glb_tile_wide has them: bank b holds bits 128b+127:128b of a line,
    // which are 64-bit banks 2b and 2b+1 above
    // A fill half writes both 64-bit banks of one pair, so each conflict between a fill half and
    // a read falls in the same cycles as with four banks.
    for (genvar bank = 0; bank < BANKS / 2; bank++) begin : gen_bank
      localparam logic HIGH = bank >= 1;

      logic                   read_enable;
      logic [2*BANK_BITS-1:0] wide_read_data;

      assign read_enable = |bank_read[2*bank +: 2];

      sram_sp_256x128 u_bank (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_enable  (read_enable),
        .write_enable (|bank_fill[2*bank +: 2]),
        .address      (read_enable ? read_address : fill_address),
        .data_load    (fill_valid & (fill_high == HIGH)),
        .write_data   (fill_data),
        .read_data    (wide_read_data)
      );

      assign read_data[2*bank] = wide_read_data[BANK_BITS-1:0];
      assign read_data[2*bank+1] = wide_read_data[2*BANK_BITS-1:BANK_BITS];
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

    assign arrival = GROUPS'(read_valid_q);
    assign column_valid = GROUPS'(distribution_valid);
    assign column_data = {N_COL{distribution_data}};
    assign line_valid = 1'b0;
    assign line_data = '0;
  end else begin : gen_group_out
    logic issue_group;
    logic access_group;
    logic read_group;
    logic issue_update;
    logic access_update;
    logic read_update;
    logic deliver;

    always_ff @(posedge clk) begin
      if (read_issue || update_issue) begin
        issue_group <= GROUPS > 1 && command_group;
      end
      access_group <= issue_group;
      read_group <= access_group;
    end

    always_ff @(posedge clk) begin
      issue_update <= update_issue;
      access_update <= issue_update;
      read_update <= access_update;
    end

    // A weight read goes to the L0 weight buffets, a read+update to the staging
    assign deliver = PSUM ? read_valid_q & read_update : read_valid_q;

    // Count an L0 entry one cycle ahead of its write and a staged line from its issue
    if (PSUM) begin : gen_staging_arrival
      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        assign arrival[group] = issue_q & issue_update & (issue_group == 1'(group));
      end
    end else begin : gen_l0_arrival
      assign arrival[0] = access_q & ~access_group;
      if (GROUPS > 1) begin : gen_second
        assign arrival[1] = read_valid_q & read_group;
      end
    end

    // Hand the first group its slices from the read registers
    assign column_valid[0] = deliver & ~read_group;
    assign column_data[FIRST_COLUMNS*SLICE_BITS-1:0] = read_line[FIRST_COLUMNS*SLICE_BITS-1:0];

    // Carry the second group's slices across the array
    // Its slices come from bank 0 at the west end while its columns sit at the east end, so they
    // take a distribution register of their own and arrive one cycle after the first group's.
    if (GROUPS > 1) begin : gen_second_distribution
      logic                                 distribution_valid;
      logic [SECOND_COLUMNS*SLICE_BITS-1:0] distribution_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          distribution_valid <= 1'b0;
        end else begin
          distribution_valid <= deliver & read_group;
        end
      end

      always_ff @(posedge clk) begin
        if (deliver && read_group) begin
          distribution_data <= read_line[SECOND_COLUMNS*SLICE_BITS-1:0];
        end
      end

      assign column_valid[1] = distribution_valid;
      assign column_data[N_COL*SLICE_BITS-1:FIRST_COLUMNS*SLICE_BITS] = distribution_data;
    end

    assign line_valid = PSUM & read_valid_q & ~read_update;
    assign line_data = read_line;
  end

endmodule
