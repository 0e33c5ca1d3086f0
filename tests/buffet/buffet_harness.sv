// Global buffet harness

module buffet_harness
  import glb_pkg::*;
#(
  parameter int KIND = BUFFET_INPUT,
  parameter int N_COL = 10,
  localparam int GROUPS = (N_COL + GROUP_COLUMNS - 1) / GROUP_COLUMNS,
  localparam int LINES = (KIND == BUFFET_PSUM) ? 128 : 256,
  localparam int RING = 512
) (
  input logic clk,
  input logic rst_n
);

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] amount;
    logic [2:0] slice;
  } command_t;

  typedef struct packed {
    logic                 high;
    logic [BEAT_BITS-1:0] data;
  } half_t;

  typedef struct {
    logic [1:0] kind;
    int         amount;
    int         entered;
    int         cycle;
  } issue_t;

  typedef struct {
    logic [1:0]           kind;
    int                   address;
    int                   slice;
    logic [LINE_BITS-1:0] data;
  } read_t;

  logic                        command_valid;
  logic [1:0]                  command_kind;
  logic [7:0]                  command_amount;
  logic [7:0]                  command_next_amount;
  logic [2:0]                  command_slice;
  logic                        command_issue;
  logic                        fill_valid;
  logic                        fill_high;
  logic [BEAT_BITS-1:0]        fill_data;
  logic                        fill_take;
  logic [1:0]                  credit_return;
  logic                        update_valid = 1'b0;
  logic [LINE_BITS-1:0]        update_data = '0;
  logic [GROUPS-1:0]           arrival;
  logic [GROUPS-1:0]           column_valid;
  logic [N_COL*SLICE_BITS-1:0] column_data;
  logic                        line_valid;
  logic [LINE_BITS-1:0]        line_data;
  logic                        idle;

  glb_buffet #(
    .KIND  (KIND),
    .N_COL (N_COL)
  ) u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .command_valid       (command_valid),
    .command_kind        (command_kind),
    .command_amount      (command_amount),
    .command_next_amount (command_next_amount),
    .command_slice       (command_slice),
    .command_group       (1'b0),
    .command_issue       (command_issue),
    .fill_valid          (fill_valid),
    .fill_high           (fill_high),
    .fill_data           (fill_data),
    .fill_take           (fill_take),
    .credit_return       (credit_return),
    .update_valid        (update_valid),
    .update_write        (update_valid),
    .update_group        (1'b0),
    .update_data         (update_data),
    .arrival             (arrival),
    .column_valid        (column_valid),
    .column_data         (column_data),
    .line_valid          (line_valid),
    .line_data           (line_data),
    .idle                (idle)
  );

  // Cycle count and failures
  int    cycle = 0;
  int    failures = 0;
  string label = "";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    failures++;
    $display("buffet rules: %s: FAIL %s", label, message);
  endfunction

  // Command register
  // The test writes the ring at its tail, and the register takes the ring's head when it is empty
  // or its command issues, as the sequencer's command register does. The next amount is offered
  // a cycle ahead from the ring, so the test must add a command before the edge that loads it.
  command_t command_ring [RING];
  int       command_head = 0;
  int       command_tail = 0;
  int       command_entered = 0;

  assign command_next_amount = (command_head != command_tail) ? command_ring[command_head % RING].amount : 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_kind <= COMMAND_READ;
      command_amount <= '0;
      command_slice <= '0;
      command_head <= 0;
    end else if (!command_valid || command_issue) begin
      command_valid <= command_head != command_tail;
      if (command_head != command_tail) begin
        command_kind <= command_ring[command_head % RING].kind;
        command_amount <= command_ring[command_head % RING].amount;
        command_slice <= command_ring[command_head % RING].slice;
        command_entered <= cycle + 1;
        command_head <= command_head + 1;
      end
    end
  end

  // Fill driver
  // A half is offered until it is taken, then the next one follows at once.
  half_t fill_ring [RING];
  int    fill_head = 0;
  int    fill_tail = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_high <= 1'b0;
      fill_data <= '0;
      fill_head <= 0;
    end else begin
      automatic int head = fill_head + int'(fill_valid && fill_take);

      fill_head <= head;
      fill_valid <= head != fill_tail;
      fill_high <= fill_ring[head % RING].high;
      fill_data <= fill_ring[head % RING].data;
    end
  end

  // Reference model and monitor
  // The model follows every issue, fill and update at the edge that samples it. Each read takes its
  // expected data at issue. An L0 or drain read returns its credit in the cycle after delivery,
  // while a staged line returns its credit through the update.
  logic [LINE_BITS-1:0] model_line [LINES];
  logic [LINES-1:0]     model_filled;
  logic [BEAT_BITS-1:0] model_low;
  int                   model_head;
  int                   model_tail;
  int                   model_occupancy;
  int                   update_table [$];
  read_t                reads [$];
  issue_t               issues [$];
  int                   count_cycle = -1;
  int                   update_cycle = -1;
  int                   deliveries = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_head = 0;
      model_tail = 0;
      model_occupancy = 0;
      model_filled = '0;
      update_table.delete();
      reads.delete();
      issues.delete();
      deliveries = 0;
      credit_return <= 2'd0;
    end else begin
      automatic logic delivered = 1'b0;
      automatic logic freed = 1'b0;

      // Follow the issued command
      if (command_issue) begin
        automatic int address = (model_head + int'(command_amount)) % LINES;

        issues.push_back('{command_kind, int'(command_amount), command_entered, cycle});
        case (command_kind)
          COMMAND_READ, COMMAND_UPDATE: begin
            if (!model_filled[address]) begin
              fail($sformatf("read of offset %0d issued in cycle %0d, but entry %0d holds no line",
                             command_amount, cycle, address));
            end
            if (address inside {update_table}) begin
              fail($sformatf("read of offset %0d issued in cycle %0d with an outstanding update of entry %0d",
                             command_amount, cycle, address));
            end
            reads.push_back('{command_kind, address, int'(command_slice), model_line[address]});
            if (command_kind == COMMAND_UPDATE) begin
              update_table.push_back(address);
            end
          end
          COMMAND_SHRINK: begin
            if (int'(command_amount) > model_occupancy) begin
              fail($sformatf("shrink of %0d issued in cycle %0d with %0d lines counted",
                             command_amount, cycle, model_occupancy));
            end
            for (int offset = 0; offset < int'(command_amount); offset++) begin
              automatic int freed = (model_head + offset) % LINES;

              if (freed inside {update_table}) begin
                fail($sformatf("shrink of %0d issued in cycle %0d with an outstanding update at offset %0d",
                               command_amount, cycle, offset));
              end
              model_filled[freed] = 1'b0;
            end
            model_head = address;
            model_occupancy -= int'(command_amount);
          end
          default: fail($sformatf("unknown command kind %0d issued", command_kind));
        endcase
      end

      // Write the updated line
      if (update_valid) begin
        if (update_table.size() == 0) begin
          fail("update without an outstanding read+update");
        end else begin
          model_line[update_table.pop_front()] = update_data;
        end
        update_cycle = cycle;
      end

      // Count a line at its high half
      if (fill_valid && fill_take) begin
        if (fill_high) begin
          model_line[model_tail] = {fill_data, model_low};
          model_filled[model_tail] = 1'b1;
          model_tail = (model_tail + 1) % LINES;
          model_occupancy++;
          count_cycle = cycle;
        end else begin
          model_low = fill_data;
        end
      end

      // Compare the delivered data
      if (KIND == BUFFET_INPUT && column_valid[0]) begin
        delivered = 1'b1;
        freed = 1'b1;
        if (reads.size() == 0) begin
          fail("L0 data delivered without a read");
        end else begin
          automatic read_t read = reads.pop_front();
          automatic logic [SLICE_BITS-1:0] expected = read.data[SLICE_BITS*read.slice +: SLICE_BITS];

          if (column_data[SLICE_BITS-1:0] !== expected) begin
            fail($sformatf("read of entry %0d slice %0d returned %h, expected %h",
                           read.address, read.slice, column_data[SLICE_BITS-1:0], expected));
          end
        end
      end
      if (KIND == BUFFET_PSUM && (line_valid || column_valid[0])) begin
        delivered = 1'b1;
        freed = line_valid;
        if (reads.size() == 0) begin
          fail("partial-sum line delivered without a read");
        end else begin
          automatic read_t read = reads.pop_front();
          automatic logic [LINE_BITS-1:0] data = line_valid ? line_data : column_data[LINE_BITS-1:0];

          if (line_valid != (read.kind == COMMAND_READ)) begin
            fail($sformatf("line of entry %0d went to the wrong destination", read.address));
          end
          if (data !== read.data) begin
            fail($sformatf("read of entry %0d returned %h, expected %h", read.address, data, read.data));
          end
        end
      end
      if (delivered) begin
        deliveries++;
      end
      credit_return <= {1'b0, freed};
    end
  end

  // Preload stale words into every bank
  // A read of an entry before its fill then returns data that no test line carries.
  if (KIND == BUFFET_INPUT) begin : gen_stale_single_port
    initial begin
      for (int entry = 0; entry < 256; entry++) begin
        u_dut.gen_single_port.gen_bank[0].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0000};
        u_dut.gen_single_port.gen_bank[1].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0001};
        u_dut.gen_single_port.gen_bank[2].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0002};
        u_dut.gen_single_port.gen_bank[3].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0003};
      end
    end
  end else begin : gen_stale_two_port
    initial begin
      for (int entry = 0; entry < 128; entry++) begin
        u_dut.gen_two_port.gen_bank[0].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0000};
        u_dut.gen_two_port.gen_bank[1].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0001};
        u_dut.gen_two_port.gen_bank[2].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0002};
        u_dut.gen_two_port.gen_bank[3].u_bank.u_macro.memory[entry] = {32'h57a1e000 | 32'(entry), 32'h0bad0003};
      end
    end
  end

  // Test steps
  // Every step is called between edges, from the falling edge on.
  task automatic start(string name);
    label = name;
    command_tail = 0;
    fill_tail = 0;
    update_valid = 1'b0;
  endtask

  task automatic command(logic [1:0] kind, int amount, int slice = 0);
    command_ring[command_tail % RING] = '{kind, 8'(amount), 3'(slice)};
    command_tail++;
  endtask

  task automatic fill_half(logic high, logic [BEAT_BITS-1:0] data);
    fill_ring[fill_tail % RING] = '{high, data};
    fill_tail++;
  endtask

  task automatic fill_line(logic [LINE_BITS-1:0] line);
    fill_half(1'b0, line[BEAT_BITS-1:0]);
    fill_half(1'b1, line[LINE_BITS-1:BEAT_BITS]);
  endtask

  task automatic update(logic [LINE_BITS-1:0] line);
    update_valid = 1'b1;
    update_data = line;
    @(negedge clk);
    update_valid = 1'b0;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every half is taken
  task automatic wait_fills(int limit = 200);
    int waited = 0;

    while ((fill_head != fill_tail || fill_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("%0d fill halves still waiting after %0d cycles", fill_tail - fill_head, limit));
    end
  endtask

  // Wait until the command ring is empty and the register has issued
  task automatic wait_issues(int limit = 200);
    int waited = 0;

    while ((command_head != command_tail || command_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("commands still waiting after %0d cycles", limit));
    end
  endtask

  // Wait for the issue of command number index since reset
  task automatic wait_issue(int index, output logic [1:0] kind, output int issued, output int entered,
                            input int limit = 400);
    int waited = 0;

    while (issues.size() <= index && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (issues.size() <= index) begin
      fail($sformatf("command %0d not issued after %0d cycles", index, limit));
      kind = 2'd3;
      issued = -1;
      entered = -1;
    end else begin
      kind = issues[index].kind;
      issued = issues[index].cycle;
      entered = issues[index].entered;
    end
  endtask

  // Wait until every read has delivered and its credit is back
  task automatic wait_deliveries(int limit = 100);
    int waited = 0;

    while (reads.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (reads.size() != 0) begin
      fail($sformatf("%0d reads not delivered after %0d cycles", reads.size(), limit));
    end
    idle_cycles(2);
  endtask

endmodule
