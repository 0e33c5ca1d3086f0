// Buffet scoreboard

module glb_scoreboard
  import glb_pkg::*;
#(
  parameter int LINES = 256,
  parameter int READ_CREDITS = L0_CREDITS,
  parameter bit UPDATES = 1'b0,
  parameter int READ_GROUPS = 1,
  parameter int STAGING_GROUPS = 1,
  localparam int ADDRESS_WIDTH = $clog2(LINES)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     command_valid,
  input  logic [1:0]               command_kind,
  input  logic [7:0]               command_amount,
  input  logic                     command_group,
  input  logic [7:0]               command_next_amount,
  output logic                     command_issue,
  output logic                     read_issue,
  output logic                     update_issue,
  output logic [ADDRESS_WIDTH-1:0] read_address,

  input  logic                     fill_valid,
  input  logic                     fill_high,
  input  logic                     fill_conflict,
  input  logic                     write_busy,
  output logic                     fill_take,
  output logic [ADDRESS_WIDTH-1:0] fill_address,

  input  logic [1:0]               read_credit_return,
  input  logic                     update_write,
  // Only a partial-sum buffet of two column groups returns staging credits by group.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     update_group,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ADDRESS_WIDTH-1:0] update_address,
  output logic                     idle
);

  localparam int OCCUPANCY_WIDTH = ADDRESS_WIDTH + 1;
  localparam int CREDIT_WIDTH = $clog2(READ_CREDITS + 1);
  localparam logic [OCCUPANCY_WIDTH-1:0] CAPACITY = OCCUPANCY_WIDTH'(LINES);
  localparam logic [CREDIT_WIDTH-1:0] READ_CREDITS_FULL = CREDIT_WIDTH'(READ_CREDITS);

  logic [ADDRESS_WIDTH-1:0]   head;
  logic [ADDRESS_WIDTH-1:0]   tail;
  logic [OCCUPANCY_WIDTH-1:0] occupancy;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_shrunk;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_grown;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_shrunk_grown;
  logic [CREDIT_WIDTH-1:0]    read_credits [READ_GROUPS];
  logic [READ_GROUPS-1:0]     read_credit_ready;
  logic [READ_GROUPS-1:0]     read_credits_full;
  logic                       group_index;

  logic is_read;
  logic is_update;
  logic is_shrink;
  logic offset_filled;
  logic shrink_fits;
  logic shrink_ready;
  logic command_load;
  logic held_filled;
  logic held_filled_grown;
  logic next_filled;
  logic next_filled_grown;
  logic entry_pending;
  logic range_pending;
  logic update_room;
  logic read_go;
  logic update_go;
  logic shrink_go;
  logic fill_line;
  logic table_empty;

  // Decode the command
  assign is_read = command_kind == COMMAND_READ;
  assign is_update = command_kind == COMMAND_UPDATE;
  assign is_shrink = command_kind == COMMAND_SHRINK;

  // Compare the offset with the filled lines a cycle ahead
  // The command register loads the next command exactly when this one issues or is empty, so the
  // flag is formed for both the held and the next command, with and without this cycle's fill,
  // and the decision only selects. A command after a shrink is checked again in its own cycle.
  assign command_load = ~command_valid | command_issue;
  assign held_filled = {1'b0, command_amount} < 9'(occupancy);
  assign held_filled_grown = {1'b0, command_amount} <= 9'(occupancy);
  assign next_filled = {1'b0, command_next_amount} < 9'(occupancy);
  assign next_filled_grown = {1'b0, command_next_amount} <= 9'(occupancy);

  always_ff @(posedge clk) begin
    if (!rst_n || shrink_go) begin
      offset_filled <= 1'b0;
    end else if (command_load) begin
      offset_filled <= fill_line ? next_filled_grown : next_filled;
    end else begin
      offset_filled <= fill_line ? held_filled_grown : held_filled;
    end
  end

  // Check a shrink in the cycle before it issues
  // While a shrink waits, no other command of its buffet issues, so fills and update writes can
  // only keep the check true.
  assign shrink_fits = {1'b0, command_amount} <= 9'(occupancy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shrink_ready <= 1'b0;
    end else begin
      shrink_ready <= ~command_load & is_shrink & shrink_fits & ~range_pending;
    end
  end

  // Decide the command
  assign group_index = command_group;
  assign read_go = command_valid & is_read & offset_filled & ~entry_pending & read_credit_ready[READ_GROUPS == 1 ? 1'b0 : group_index];
  assign update_go = command_valid & is_update & offset_filled & ~entry_pending & update_room;
  assign shrink_go = command_valid & is_shrink & shrink_ready;
  assign command_issue = read_go | update_go | shrink_go;
  assign read_issue = read_go;
  assign update_issue = update_go;

  // Address the line at the offset from the head
  // The same sum is the new head after a shrink.
  assign read_address = head + command_amount[ADDRESS_WIDTH-1:0];

  // Decide the fill half
  // A read of the same single-port bank goes first, and so does an update write.
  assign fill_take = fill_valid & (occupancy != CAPACITY) & ~((read_go | update_go) & fill_conflict) & ~write_busy;
  assign fill_line = fill_take & fill_high;
  assign fill_address = tail;

  // Move the head on a shrink
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (shrink_go) begin
      head <= read_address;
    end
  end

  // Move the tail when a line is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (fill_line) begin
      tail <= tail + 1'b1;
    end
  end

  // Count the filled lines
  assign occupancy_shrunk = occupancy - OCCUPANCY_WIDTH'(command_amount);
  assign occupancy_grown = occupancy + 1'b1;
  assign occupancy_shrunk_grown = occupancy_shrunk + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      case ({shrink_go, fill_line})
        2'b10: occupancy <= occupancy_shrunk;
        2'b01: occupancy <= occupancy_grown;
        2'b11: occupancy <= occupancy_shrunk_grown;
        default: occupancy <= occupancy;
      endcase
    end
  end

  // Count the read credits of each destination group
  // Both sums and their zero flags are formed ahead of the decision, which only selects one.
  for (genvar group = 0; group < READ_GROUPS; group++) begin : gen_read_credits
    logic [CREDIT_WIDTH-1:0] returned;
    logic [CREDIT_WIDTH-1:0] taken;
    logic                    take;

    assign returned = read_credits[group] + CREDIT_WIDTH'(read_credit_return);
    assign taken = returned - 1'b1;
    assign take = read_go & (READ_GROUPS == 1 || group_index == 1'(group));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_credits[group] <= READ_CREDITS_FULL;
        read_credit_ready[group] <= 1'b1;
      end else if (take) begin
        read_credits[group] <= taken;
        read_credit_ready[group] <= taken != '0;
      end else begin
        read_credits[group] <= returned;
        read_credit_ready[group] <= returned != '0;
      end
    end

    assign read_credits_full[group] = read_credits[group] == READ_CREDITS_FULL;

    read_credits_in_range: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      read_credits[group] <= READ_CREDITS_FULL
    );
  end

  // Track the outstanding updates
  if (UPDATES) begin : gen_updates
    localparam int SLOT_WIDTH = $clog2(UPDATE_SLOTS);
    localparam int STAGING_WIDTH = $clog2(STAGING_CREDITS + 1);
    localparam logic [STAGING_WIDTH-1:0] STAGING_FULL = STAGING_WIDTH'(STAGING_CREDITS);

    logic [UPDATE_SLOTS-1:0]  slot_valid;
    logic [ADDRESS_WIDTH-1:0] slot_offset [UPDATE_SLOTS];
    logic [ADDRESS_WIDTH-1:0] slot_address [UPDATE_SLOTS];
    logic [UPDATE_SLOTS-1:0]  slot_match;
    logic [UPDATE_SLOTS-1:0]  slot_freed;
    logic [SLOT_WIDTH-1:0]    slot_write;
    logic [SLOT_WIDTH-1:0]    slot_read;
    logic [STAGING_WIDTH-1:0] staging_credits [STAGING_GROUPS];
    logic [STAGING_GROUPS-1:0] staging_ready;

    // Match the offset against every slot
    // Slots hold offsets from the head, so neither check needs an adder.
    for (genvar slot = 0; slot < UPDATE_SLOTS; slot++) begin : gen_slot
      assign slot_match[slot] = slot_valid[slot] & (8'(slot_offset[slot]) == command_amount);
      assign slot_freed[slot] = slot_valid[slot] & (8'(slot_offset[slot]) < command_amount);
    end

    assign entry_pending = |slot_match;
    assign range_pending = |slot_freed;
    assign update_room = ~slot_valid[slot_write] & staging_ready[STAGING_GROUPS == 1 ? 1'b0 : group_index];
    assign update_address = slot_address[slot_read];
    assign table_empty = slot_valid == '0;

    // Enter a read+update and free the oldest slot on its update
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        slot_write <= '0;
        slot_read <= '0;
      end else begin
        if (update_go) begin
          slot_valid[slot_write] <= 1'b1;
          slot_write <= slot_write + 1'b1;
        end
        if (update_write) begin
          slot_valid[slot_read] <= 1'b0;
          slot_read <= slot_read + 1'b1;
        end
      end
    end

    // Keep the slot offsets relative to the head
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < UPDATE_SLOTS; slot++) begin
        if (update_go && slot_write == SLOT_WIDTH'(slot)) begin
          slot_offset[slot] <= command_amount[ADDRESS_WIDTH-1:0];
          slot_address[slot] <= read_address;
        end else if (shrink_go) begin
          slot_offset[slot] <= slot_offset[slot] - command_amount[ADDRESS_WIDTH-1:0];
        end
      end
    end

    // Count the staging credits of each column group
    for (genvar group = 0; group < STAGING_GROUPS; group++) begin : gen_staging_credits
      logic [STAGING_WIDTH-1:0] returned;
      logic [STAGING_WIDTH-1:0] taken;
      logic                     take;

      assign returned = staging_credits[group] + STAGING_WIDTH'(update_write & (STAGING_GROUPS == 1 || update_group == 1'(group)));
      assign taken = returned - 1'b1;
      assign take = update_go & (STAGING_GROUPS == 1 || group_index == 1'(group));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          staging_credits[group] <= STAGING_FULL;
          staging_ready[group] <= 1'b1;
        end else if (take) begin
          staging_credits[group] <= taken;
          staging_ready[group] <= taken != '0;
        end else begin
          staging_credits[group] <= returned;
          staging_ready[group] <= returned != '0;
        end
      end

      staging_credits_in_range: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        staging_credits[group] <= STAGING_FULL
      );
    end

    update_table_never_overfilled: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      update_go |-> !slot_valid[slot_write]
    );

    update_only_when_outstanding: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      update_write |-> slot_valid[slot_read]
    );
  end else begin : gen_no_updates
    assign entry_pending = 1'b0;
    assign range_pending = 1'b0;
    assign update_room = 1'b0;
    assign update_address = '0;
    assign table_empty = 1'b1;

    no_update_without_table: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      !update_write
    );
  end

  assign idle = (&read_credits_full) & table_empty;

  // Check the buffet invariants
  offset_flag_exact: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (command_valid && offset_filled) |-> {1'b0, command_amount} < 9'(occupancy)
  );

  read_only_filled_lines: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (read_go || update_go) |-> {1'b0, command_amount} < 9'(occupancy)
  );

  shrink_within_occupancy: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    shrink_go |-> {1'b0, command_amount} <= 9'(occupancy)
  );

  fill_only_with_room: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    fill_take |-> occupancy < CAPACITY
  );

  occupancy_in_range: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    occupancy <= CAPACITY
  );

endmodule
