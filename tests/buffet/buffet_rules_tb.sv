// Buffet shrink rules

`timescale 1ns / 1ps

module buffet_rules_tb;
  import glb_pkg::*;

  localparam real PERIOD = 0.943;
  localparam int N_COL = 10;
  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 40;
  localparam int LATE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 20000;

  // Issue cycles, counted from the cycle at whose end a line is counted or an update written
  // A read issues in the next cycle. A shrink is checked in the next cycle and issues in the one
  // after, and a shrink that fits when it enters the command register issues in its second cycle.
  localparam int READ_DELAY = 1;
  localparam int SHRINK_DELAY = 2;
  localparam int SHRINK_AT_ONCE = 1;

  // Line tags
  localparam int TAG_FILLED = 'h1f;
  localparam int TAG_UPDATED = 'hd0;

  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  int    failures = 0;
  string label = "start";

  always #(PERIOD / 2) clk = ~clk;

  buffet_harness #(
    .KIND  (BUFFET_INPUT),
    .N_COL (N_COL)
  ) input_buffet (
    .clk   (clk),
    .rst_n (rst_n)
  );

  buffet_harness #(
    .KIND  (BUFFET_PSUM),
    .N_COL (N_COL)
  ) psum_buffet (
    .clk   (clk),
    .rst_n (rst_n)
  );

  function automatic bit check(bit condition, string message);
    if (!condition) begin
      failures++;
      $display("buffet rules: %s: FAIL %s", label, message);
    end
    return condition;
  endfunction

  function automatic void note(string message);
    $display("buffet rules: %s: %s", label, message);
  endfunction

  function automatic int case_failures();
    return failures + input_buffet.failures + psum_buffet.failures;
  endfunction

  // Give every slice of every line its own value
  function automatic logic [LINE_BITS-1:0] make_line(int tag, int test, int index);
    logic [LINE_BITS-1:0] line;

    for (int slice = 0; slice < SLICES; slice++) begin
      line[SLICE_BITS*slice +: SLICE_BITS] = {8'(tag), 4'(test), 12'(index), 8'(slice)};
    end
    return line;
  endfunction

  // Reset both buffets and start a case
  task automatic restart(string name);
    label = name;
    @(negedge clk);
    rst_n = 1'b0;
    input_buffet.start(name);
    psum_buffet.start(name);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic finish_case(int failures_before);
    int found = case_failures() - failures_before;

    if (found == 0) begin
      note("pass");
    end else begin
      note($sformatf("%0d failures", found));
    end
  endtask

  // Shrink the input buffet with some lines filled
  // The lines that the shrink lacks are filled late cycles after it enters, the last one in two
  // halves far apart when split is set. A new line then serves the read behind the shrink.
  task automatic shrink_before_fill(string name, int test, int filled, int amount, int late, bit split);
    int failures_before = case_failures();
    int issued;
    int delivered;
    int counted;
    int remaining;
    int shrink_cycle;
    logic [1:0] kind;
    int cycle;
    int entered;
    logic [LINE_BITS-1:0] line;

    restart(name);
    note($sformatf("input buffet with %0d lines filled gets a shrink of %0d", filled, amount));

    // Fill and read back the held lines
    for (int index = 0; index < filled; index++) begin
      input_buffet.fill_line(make_line(TAG_FILLED, test, index));
    end
    input_buffet.wait_fills();
    for (int index = 0; index < filled; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        input_buffet.command(COMMAND_READ, index, slice);
      end
    end
    input_buffet.wait_issues();
    input_buffet.wait_deliveries();
    note($sformatf("read back %0d lines", filled));

    // Shrink, with a read of offset 0 behind it
    issued = input_buffet.issues.size();
    delivered = input_buffet.deliveries;
    input_buffet.command(COMMAND_SHRINK, amount);
    input_buffet.command(COMMAND_READ, 0, 0);

    if (amount <= filled) begin
      input_buffet.wait_issue(issued, kind, cycle, entered);
      if (check(kind == COMMAND_SHRINK && cycle == entered + SHRINK_AT_ONCE,
                $sformatf("shrink of %0d with %0d lines counted entered in cycle %0d and issued in cycle %0d, expected %0d",
                          amount, filled, entered, cycle, entered + SHRINK_AT_ONCE))) begin
        note($sformatf("shrink of %0d issued at once in cycle %0d", amount, cycle));
      end
    end else begin
      // Hold the shrink short of its lines
      input_buffet.idle_cycles(late);
      if (check(input_buffet.issues.size() == issued,
                $sformatf("shrink of %0d or the read behind it issued with %0d lines counted", amount, filled))) begin
        note($sformatf("shrink of %0d and the read behind it held for %0d cycles with %0d lines counted",
                       amount, late, filled));
      end
      void'(check(input_buffet.deliveries == delivered, "a line was read while the shrink waited"));

      // Fill the missing lines
      for (int index = filled; index < amount; index++) begin
        line = make_line(TAG_FILLED, test, index);
        if (split && index == amount - 1) begin
          input_buffet.fill_half(1'b0, line[BEAT_BITS-1:0]);
          input_buffet.wait_fills();
          input_buffet.idle_cycles(WATCH_CYCLES);
          if (check(input_buffet.issues.size() == issued,
                    $sformatf("shrink of %0d issued with only the low half of line %0d written", amount, index))) begin
            note($sformatf("shrink still held %0d cycles after the low half of line %0d", WATCH_CYCLES, index));
          end
          input_buffet.fill_half(1'b1, line[LINE_BITS-1:BEAT_BITS]);
        end else begin
          input_buffet.fill_line(line);
        end
      end
      input_buffet.wait_fills();
      counted = input_buffet.count_cycle;
      input_buffet.wait_issue(issued, kind, cycle, entered);
      void'(check(kind == COMMAND_SHRINK, "the first command to issue was not the shrink"));
      if (check(cycle > counted,
                $sformatf("shrink of %0d issued in cycle %0d, before line %0d was counted in cycle %0d",
                          amount, cycle, amount - 1, counted))
          && check(cycle == counted + SHRINK_DELAY,
                   $sformatf("shrink of %0d issued in cycle %0d, expected %0d", amount, cycle, counted + SHRINK_DELAY))) begin
        note($sformatf("shrink issued in cycle %0d, %0d after line %0d was counted", cycle, cycle - counted, amount - 1));
      end
    end
    shrink_cycle = cycle;

    // Read offset 0 after the shrink
    remaining = ((filled > amount) ? filled : amount) - amount;
    if (remaining == 0) begin
      input_buffet.idle_cycles(WATCH_CYCLES);
      if (check(input_buffet.issues.size() == issued + 1, "read of offset 0 issued in an empty buffet")) begin
        note($sformatf("read of offset 0 held for %0d cycles in the empty buffet", WATCH_CYCLES));
      end
      void'(check(input_buffet.deliveries == delivered, "a line was read from an empty buffet"));

      input_buffet.fill_line(make_line(TAG_FILLED, test, amount));
      input_buffet.wait_fills();
      counted = input_buffet.count_cycle;
      input_buffet.wait_issue(issued + 1, kind, cycle, entered);
      if (check(kind == COMMAND_READ && cycle == counted + READ_DELAY,
                $sformatf("read of offset 0 issued in cycle %0d, expected %0d after the new line",
                          cycle, counted + READ_DELAY))) begin
        note($sformatf("read of offset 0 issued in cycle %0d, %0d after the new line was counted", cycle, cycle - counted));
      end
    end else begin
      // Check the read again in its own cycle after the shrink
      input_buffet.wait_issue(issued + 1, kind, cycle, entered);
      void'(check(kind == COMMAND_READ && cycle == shrink_cycle + 2,
                  $sformatf("read of offset 0 issued in cycle %0d, expected %0d", cycle, shrink_cycle + 2)));
    end

    // Read the rest of the line at the head
    for (int slice = 1; slice < SLICES; slice++) begin
      input_buffet.command(COMMAND_READ, 0, slice);
    end
    input_buffet.wait_issues();
    input_buffet.wait_deliveries();
    void'(check(input_buffet.idle, "the buffet is not idle at the end"));
    note("read the line at the head");
    finish_case(failures_before);
  endtask

  // Shrink the partial-sum buffet without any update outstanding
  task automatic psum_shrink(int amount);
    int issued = psum_buffet.issues.size();
    int head = psum_buffet.model_head;
    logic [1:0] kind;
    int cycle;
    int entered;

    psum_buffet.command(COMMAND_SHRINK, amount);
    psum_buffet.wait_issue(issued, kind, cycle, entered);
    if (check(kind == COMMAND_SHRINK && cycle == entered + SHRINK_AT_ONCE,
              $sformatf("head %0d: shrink of %0d entered in cycle %0d and issued in cycle %0d, expected %0d",
                        head, amount, entered, cycle, entered + SHRINK_AT_ONCE))) begin
      note($sformatf("head %0d: shrink of %0d issued at once", head, amount));
    end
  endtask

  // Take a line for update at an offset and check the staged line
  task automatic psum_take(int offset);
    int issued = psum_buffet.issues.size();
    logic [1:0] kind;
    int cycle;
    int entered;

    psum_buffet.command(COMMAND_UPDATE, offset);
    psum_buffet.wait_issue(issued, kind, cycle, entered);
    void'(check(kind == COMMAND_UPDATE, $sformatf("read+update of offset %0d did not issue", offset)));
    psum_buffet.wait_deliveries();
  endtask

  // Write the oldest outstanding update and return its cycle
  task automatic psum_update(int entry, output int cycle);
    psum_buffet.update(make_line(TAG_UPDATED, 0, entry));
    cycle = psum_buffet.update_cycle;
  endtask

  // Hold a shrink for the update at an offset and check its issue
  task automatic shrink_held(int head, int amount, int offset, int issued, int delay);
    int updated;
    logic [1:0] kind;
    int cycle;
    int entered;

    psum_buffet.idle_cycles(WATCH_CYCLES);
    void'(check(psum_buffet.issues.size() == issued,
                $sformatf("head %0d: shrink of %0d issued with an outstanding update at offset %0d", head, amount, offset)));
    psum_update((head + offset) % 128, updated);
    psum_buffet.wait_issue(issued, kind, cycle, entered);
    if (check(kind == COMMAND_SHRINK && cycle == updated + delay,
              $sformatf("head %0d: shrink of %0d issued in cycle %0d, expected %0d after the update at offset %0d",
                        head, amount, cycle, updated + delay, offset))) begin
      note($sformatf("head %0d: shrink of %0d held %0d cycles by the update at offset %0d, issued %0d after it",
                     head, amount, cycle - entered, offset, cycle - updated));
    end
  endtask

  // Hold a read of an entry for its update and check its issue
  task automatic read_held(int head, int offset, int issued);
    int updated;
    logic [1:0] kind;
    int cycle;
    int entered;

    psum_buffet.idle_cycles(WATCH_CYCLES);
    void'(check(psum_buffet.issues.size() == issued,
                $sformatf("read of offset %0d issued with its update outstanding", offset)));
    psum_update((head + offset) % 128, updated);
    psum_buffet.wait_issue(issued, kind, cycle, entered);
    psum_buffet.wait_deliveries();
    if (check(kind == COMMAND_READ && cycle == updated + READ_DELAY,
              $sformatf("read of offset %0d issued in cycle %0d, expected %0d after its update",
                        offset, cycle, updated + READ_DELAY))) begin
      note($sformatf("read of offset %0d held by its update, issued %0d after it", offset, cycle - updated));
    end
  endtask

  // Shrink across an outstanding update
  task automatic shrink_waits(int offset, int amount);
    int head = psum_buffet.model_head;
    int issued;

    psum_take(offset);
    issued = psum_buffet.issues.size();
    psum_buffet.command(COMMAND_SHRINK, amount);
    shrink_held(head, amount, offset, issued, SHRINK_DELAY);
  endtask

  // Shrink short of an outstanding update, then read the updated entry
  task automatic shrink_passes(int offset, int amount);
    int head = psum_buffet.model_head;
    int issued;
    logic [1:0] kind;
    int cycle;
    int entered;

    psum_take(offset);
    issued = psum_buffet.issues.size();
    psum_buffet.command(COMMAND_SHRINK, amount);
    psum_buffet.command(COMMAND_READ, offset - amount);
    psum_buffet.wait_issue(issued, kind, cycle, entered);
    if (check(kind == COMMAND_SHRINK && cycle == entered + SHRINK_AT_ONCE,
              $sformatf("head %0d: shrink of %0d issued in cycle %0d, expected %0d with the update at offset %0d staying",
                        head, amount, cycle, entered + SHRINK_AT_ONCE, offset))) begin
      note($sformatf("head %0d: shrink of %0d issued at once past the update at offset %0d", head, amount, offset));
    end
    read_held(head + amount, offset - amount, issued + 1);
  endtask

  // Shrink with one update in the freed entries and one past them
  task automatic shrink_between(int first, int second, int amount);
    int head = psum_buffet.model_head;
    int failures_before = case_failures();
    int issued;

    psum_take(first);
    psum_take(second);
    issued = psum_buffet.issues.size();
    psum_buffet.command(COMMAND_SHRINK, amount);
    psum_buffet.command(COMMAND_READ, second - amount);
    shrink_held(head, amount, first, issued, SHRINK_DELAY);
    if (case_failures() == failures_before) begin
      note($sformatf("head %0d: shrink of %0d issued with the update at offset %0d outstanding", head, amount, second));
    end
    read_held(head + amount, second - amount, issued + 1);
  endtask

  // Shrinks of the partial-sum buffet against outstanding updates
  task automatic psum_rules();
    int failures_before = case_failures();

    restart("case 3");
    note("partial-sum buffet with 40 lines filled");
    for (int index = 0; index < 40; index++) begin
      psum_buffet.fill_line(make_line(TAG_FILLED, 4, index));
    end
    psum_buffet.wait_fills();

    // Update in the freed entries, even head and shrink
    shrink_waits(0, 4);
    shrink_waits(3, 4);
    shrink_waits(2, 4);

    // Update in the freed entries, odd head or shrink
    psum_shrink(1);
    shrink_waits(0, 3);
    shrink_waits(4, 5);
    shrink_waits(1, 3);
    shrink_waits(0, 1);
    shrink_waits(2, 3);

    // Update just past the freed entries
    shrink_passes(3, 3);
    shrink_passes(1, 1);
    shrink_between(0, 2, 2);

    // Free entries across the end of the ring
    for (int index = 40; index < 130; index++) begin
      psum_buffet.fill_line(make_line(TAG_FILLED, 4, index));
    end
    psum_buffet.wait_fills();
    psum_shrink(91);
    shrink_waits(4, 5);

    psum_buffet.wait_deliveries();
    void'(check(psum_buffet.idle, "the buffet is not idle at the end"));
    finish_case(failures_before);
  endtask

  initial begin
    $display("buffet rules: %0d columns, input buffet of 256 lines, partial-sum buffet of 128 lines", N_COL);
    shrink_before_fill("case 1", 1, 2, 3, WATCH_CYCLES, 1'b1);
    shrink_before_fill("case 2a", 2, 2, 2, 0, 1'b0);
    shrink_before_fill("case 2b", 3, 2, 3, LATE_CYCLES, 1'b0);
    psum_rules();

    if (case_failures() == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("buffet rules: %0d failures", case_failures());
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

  // Stop a case that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("buffet rules: %s: FAIL timed out after %0d cycles", label, TIMEOUT_CYCLES);
    $display("UNIT FAIL");
    $fatal(1);
  end

endmodule
