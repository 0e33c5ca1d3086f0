// glb_tile port-level scenarios

package glb_scenario_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // One job with its traffic on both links
  typedef struct {
    string name;
    int groups;
    int height;
    int width;
    int data_kind;          // 0 random, 1 extreme bytes and sums
    int start_order;        // 0 START before the first beat, 1 every line queued before START,
                            // 2 START once the link has held for 100 cycles with lines still queued
    int fill_gap_pct;       // chance of 1 to 4 idle cycles before a beat
    int fill_pause_permille;
    int fill_pause_min;
    int fill_pause_max;
    int input_delay;        // idle cycles before every input line
    int weight_delay;       // idle cycles before every weight line
    int psum_delay;         // idle cycles before every partial-sum line
    int psum_row_pause;     // idle cycles before the partial-sum lines of each output row from 1 on
    int psum_pause_line;    // line of the row that the pause precedes (1: between the lines of pixel 0)
    int drain_low_pct;      // chance of drain_ready low in a cycle
    int drain_pause_permille;
    int drain_pause_min;
    int drain_pause_max;
    int drain_row_hold_min; // drain_ready low for min to max cycles from the end of each
                            // partial-sum row pause
    int drain_row_hold_max;
    int split_pct;          // chance that a line's high half follows the next line
    int reserved_beats;     // tag 3 beats mixed into the stream
    int queue_next;         // 1: the next scenario's lines follow this job's on the link before it ends
    int hold_sweep;         // n > 0: drain_ready held low from START, released at each of 2n+1 cycles
                            // from 4 before the first drain beat
  } scenario_t;

  function automatic scenario_t scenario(string name, int groups, int height, int width);
    scenario_t s;
    s.name = name;
    s.groups = groups;
    s.height = height;
    s.width = width;
    s.data_kind = 0;
    s.start_order = 0;
    s.fill_gap_pct = 0;
    s.fill_pause_permille = 0;
    s.fill_pause_min = 0;
    s.fill_pause_max = 0;
    s.input_delay = 0;
    s.weight_delay = 0;
    s.psum_delay = 0;
    s.psum_row_pause = 0;
    s.psum_pause_line = 0;
    s.drain_low_pct = 0;
    s.drain_pause_permille = 0;
    s.drain_pause_min = 0;
    s.drain_pause_max = 0;
    s.drain_row_hold_min = 0;
    s.drain_row_hold_max = 0;
    s.split_pct = 0;
    s.reserved_beats = 0;
    s.queue_next = 0;
    s.hold_sweep = 0;
    return s;
  endfunction

  // Scenarios of the scoreboard run, in order. Widths above 32/L are cut to 32/L.
  function automatic void scoreboard_scenarios(ref scenario_t list[$]);
    scenario_t s;

    // Fill lines back to back, the next job's weights right behind (fill line counted at its bank write)
    s = scenario("back_to_back_lines", 8, 2, 4);
    s.queue_next = 1;
    list.push_back(s);
    s = scenario("back_to_back_lines_next_job", 8, 2, 4);
    s.data_kind = 1;
    list.push_back(s);

    // Widest legal job, both links ready, then with long drain stalls (send order at the capacity limit)
    s = scenario("widest_job", 8, 2, 32);
    list.push_back(s);
    s = scenario("widest_job_drain_stalls", 8, 2, 32);
    s.drain_pause_permille = 3;
    s.drain_pause_min = 100;
    s.drain_pause_max = 400;
    list.push_back(s);

    // One-pixel rows: each pass updates the line that the pass before updated
    s = scenario("one_pixel_rows", 8, 3, 1);
    list.push_back(s);
    s = scenario("one_pixel_rows_drain_toggling", 8, 3, 1);
    s.drain_low_pct = 50;
    list.push_back(s);

    // Stalled columns, released at each cycle across the first row boundary. Row 0 has more
    // lines than the drain line buffer, so the held drain stalls the psum stream and then the columns.
    s = scenario("stalled_columns", 1, 2, 4);
    s.start_order = 1;
    s.hold_sweep = 12;
    list.push_back(s);

    // Reads of one line back to back behind its own update
    s = scenario("update_then_read_w1", 8, 4, 1);
    s.drain_low_pct = 40;
    list.push_back(s);

    // Shrink of a row while its last updates are in flight
    s = scenario("shrink_against_update_w2", 3, 8, 2);
    s.drain_pause_permille = 30;
    s.drain_pause_min = 20;
    s.drain_pause_max = 120;
    list.push_back(s);

    // Reads that wait for partial-sum fills
    s = scenario("read_waits_for_psum_fill", 2, 3, 12);
    s.psum_delay = 25;
    list.push_back(s);

    // Reads that wait for input fills at every pass
    s = scenario("read_waits_for_input_fill", 1, 3, 32);
    s.input_delay = 12;
    s.data_kind = 1;
    list.push_back(s);

    // Partial sums of each row held back, so the last tap of the row's first pixel waits for its read+update
    s = scenario("late_psum_rows_g8_w16", 8, 3, 16);
    s.psum_row_pause = 1500;
    list.push_back(s);
    s = scenario("late_psum_rows_g1_w16", 1, 4, 16);
    s.psum_row_pause = 300;
    list.push_back(s);
    s = scenario("late_psum_rows_g1_w1", 1, 8, 1);
    s.psum_row_pause = 200;
    list.push_back(s);

    // Pause between the two lines of the first pixel, so group 0's read+update issues and group 1's waits
    s = scenario("late_psum_second_line_g8_w1", 8, 3, 1);
    s.psum_row_pause = 300;
    s.psum_pause_line = 1;
    list.push_back(s);
    s = scenario("late_psum_second_line_g1_w16", 1, 4, 16);
    s.psum_row_pause = 300;
    s.psum_pause_line = 1;
    list.push_back(s);

    // Partial sums of each row held back, and drain_ready held low once they arrive, so the read+update
    // of the next row's first pixel waits both for its own late lines and behind the held drain reads
    s = scenario("late_psum_drain_held_g1_w16", 1, 6, 16);
    s.psum_row_pause = 300;
    s.drain_row_hold_min = 150;
    s.drain_row_hold_max = 450;
    list.push_back(s);
    s = scenario("late_psum_drain_held_g8_w16", 8, 3, 16);
    s.psum_row_pause = 1500;
    s.drain_row_hold_min = 200;
    s.drain_row_hold_max = 1000;
    list.push_back(s);
    s = scenario("late_psum_drain_held_g1_w1", 1, 8, 1);
    s.psum_row_pause = 200;
    s.drain_row_hold_min = 100;
    s.drain_row_hold_max = 300;
    list.push_back(s);

    // Partial-sum buffet full before START, so every shrink is refilled at once behind the last drain read
    s = scenario("full_psum_buffet_w1", 1, 90, 1);
    s.start_order = 2;
    list.push_back(s);
    s = scenario("full_psum_buffet_w1_drain_toggling", 1, 90, 1);
    s.start_order = 2;
    s.drain_low_pct = 50;
    list.push_back(s);
    s = scenario("full_psum_buffet_w2_drain_stalls", 2, 45, 2);
    s.start_order = 2;
    s.drain_pause_permille = 20;
    s.drain_pause_min = 10;
    s.drain_pause_max = 60;
    list.push_back(s);

    // Columns stalled on late inputs while every weight is in, so the L0 weight buffets stay full
    s = scenario("weights_ahead_inputs_late_w2", 8, 2, 2);
    s.input_delay = 40;
    list.push_back(s);
    s = scenario("weights_ahead_inputs_late_w1", 8, 2, 1);
    s.input_delay = 60;
    list.push_back(s);

    // Long drain stalls, so the staging credits of both groups run out
    s = scenario("drain_held_w1_g1", 1, 8, 1);
    s.drain_pause_permille = 100;
    s.drain_pause_min = 100;
    s.drain_pause_max = 300;
    list.push_back(s);
    s = scenario("drain_held_w16_g8", 8, 2, 16);
    s.drain_pause_permille = 20;
    s.drain_pause_min = 200;
    s.drain_pause_max = 500;
    list.push_back(s);
  endfunction

endpackage
