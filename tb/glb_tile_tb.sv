// glb_tile testbench

module glb_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import glb_ref_pkg::*;
  import glb_scenario_pkg::*;

  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime LINK_DRIVE = 0.1;
  localparam realtime SAMPLE_LEAD = 0.010;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 6000;

  // Ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [1:0] fill_tag = 2'd0;
  logic [127:0] fill_data = '0;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [127:0] drain_data;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  glb_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings

  string test_name = "workload";
  int seed = 1;
  realtime core_period = 0.943;
  int columns = 8;
  int errors = 0;
  realtime watchdog_ns = 100000.0;

  glb_rng data_rng;
  glb_rng traffic_rng;
  glb_rng test_rng;

  function automatic void fail(string message);
    errors++;
    $display("%t BENCH ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("%t stopping after %0d errors", $realtime, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks

  event core_pre;
  event fab_pre;
  longint core_edges = 0;
  longint fab_edges = 0;
  realtime core_edge_t = -1.0;
  realtime fab_edge_t = -1.0;
  realtime core_first_edge_t = 0.0;
  bit fab_run = 1'b1;

  // Sample every output shortly before the rising edge, where it is settled for that edge
  initial begin : core_clock
    int period_ps;
    int high_ps;
    int low_ps;
    #(1ps);
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #((low_ps - 10) * 1ps);
      ->core_pre;
      #(SAMPLE_LEAD * 1ns);
      core_edge_t = $realtime;
      core_edges++;
      if (core_edges == 1)
        core_first_edge_t = $realtime;
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    #(0.337ns);
    forever begin
      #(1240ps);
      while (!fab_run) begin
        if (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1)
          fail("fab_clk stopped while a reset is asserted");
        #(1ns);
      end
      ->fab_pre;
      #(SAMPLE_LEAD * 1ns);
      fab_edge_t = $realtime;
      fab_edges++;
      fab_clk = 1'b1;
      #(1250ps);
      fab_clk = 1'b0;
    end
  end

  // Resets and the checks they enable

  localparam realtime SYNC_WINDOW = 0.050;

  realtime core_rst_fall_t = -1.0;
  realtime core_release_t = -1.0;
  realtime fab_rst_fall_t = -1.0;
  realtime reset_pin_t = -1.0;
  bit core_checks_on = 1'b0;
  bit fab_checks_on = 1'b0;

  // Edge 1 of the last assertion of each pin, as the earliest and the latest edge that may
  // sample it low: core_clk edges for core_rst_n, fab_clk edges for the crossing and for fab_rst_n
  longint core_reset_edge_min = 0;
  longint core_reset_edge_max = 0;
  longint core_reset_fab_edge_min = 0;
  longint core_reset_fab_edge_max = 0;
  longint fab_reset_edge_min = 0;
  longint fab_reset_edge_max = 0;
  bit core_reset_direct = 1'b0;
  bit fab_reset_direct = 1'b0;
  bit fab_reset_acted = 1'b0;

  // Transfers at edges 1 and 2 of the last core reset
  int reset_fill_discarded = 0;
  int reset_drain_ended = 0;

  // Edge 1 is the first edge after the pin change. A change within SYNC_WINDOW of an edge
  // is in that edge's setup and hold window, so either that edge or the next may be edge 1.
  function automatic void first_edges(longint count, realtime last_t, realtime period,
                                      output longint earliest, output longint latest);
    earliest = count + 1;
    latest = count + 1;
    if (last_t >= 0.0 && $realtime - last_t < SYNC_WINDOW)
      earliest = count;
    else if (last_t >= 0.0 && last_t + period - $realtime < SYNC_WINDOW)
      latest = count + 2;
  endfunction

  // Drive the reset pins from module processes, because a write made inside a class
  // method does not wake the continuous assignments that read the pin in the simulator
  logic core_rst_level = 1'b1;
  logic fab_rst_level = 1'b1;
  event core_rst_drive;
  event fab_rst_drive;

  // Note the time before the pin moves, so that the output checks see it in the same time step
  initial begin : core_reset_pin
    forever begin
      @(core_rst_drive);
      reset_pin_t = $realtime;
      core_rst_n = core_rst_level;
    end
  end

  initial begin : fab_reset_pin
    forever begin
      @(fab_rst_drive);
      reset_pin_t = $realtime;
      fab_rst_n = fab_rst_level;
    end
  end

  // Drive scan_mode the same way, because the reset bypass reads it in a continuous assignment
  logic scan_mode_level = 1'b0;
  event scan_mode_drive;

  initial begin : scan_mode_pin
    forever begin
      @(scan_mode_drive);
      scan_mode = scan_mode_level;
    end
  end

  function automatic void drive_scan_mode(logic level);
    scan_mode_level = level;
    ->scan_mode_drive;
  endfunction

  // Take the edges of an assertion here, so that a step that waits for them right after the call sees them
  function automatic void drive_core_reset(logic level);
    if (level === 1'b0 && core_rst_level !== 1'b0) begin
      if (!fab_run)
        fail("core_rst_n asserted while fab_clk is stopped");
      core_rst_fall_t = $realtime;
      core_reset_direct = scan_mode === 1'b1;
      first_edges(core_edges, core_edge_t, core_period, core_reset_edge_min, core_reset_edge_max);
      first_edges(fab_edges, fab_edge_t, FAB_PERIOD, core_reset_fab_edge_min, core_reset_fab_edge_max);
      if (core_reset_edge_min != core_reset_edge_max)
        note("core_rst_n falls at a core_clk edge, so edge 1 may be that edge or the next");
      if (core_reset_fab_edge_min != core_reset_fab_edge_max)
        note("core_rst_n falls at a fab_clk edge, so edge 1 of the crossing may be that edge or the next");
      reset_fill_discarded = 0;
      reset_drain_ended = 0;
    end else if (level === 1'b1 && core_rst_level === 1'b0 && $realtime - core_rst_fall_t < 4.0 * FAB_PERIOD) begin
      fail($sformatf("core_rst_n released %0.3f ns after it fell, under 4 fab_clk cycles", $realtime - core_rst_fall_t));
    end
    core_rst_level = level;
    ->core_rst_drive;
  endfunction

  function automatic void drive_fab_reset(logic level);
    if (level === 1'b0 && fab_rst_level !== 1'b0) begin
      if (!fab_run)
        fail("fab_rst_n asserted while fab_clk is stopped");
      fab_rst_fall_t = $realtime;
      fab_reset_direct = scan_mode === 1'b1;
      fab_reset_acted = 1'b0;
      first_edges(fab_edges, fab_edge_t, FAB_PERIOD, fab_reset_edge_min, fab_reset_edge_max);
      if (fab_reset_edge_min != fab_reset_edge_max)
        note("fab_rst_n falls at a fab_clk edge, so edge 1 may be that edge or the next");
    end else if (level === 1'b1 && fab_rst_level === 1'b0 && $realtime - fab_rst_fall_t < 4.0 * FAB_PERIOD) begin
      fail($sformatf("fab_rst_n released %0.3f ns after it fell, under 4 fab_clk cycles", $realtime - fab_rst_fall_t));
    end
    fab_rst_level = level;
    ->fab_rst_drive;
  endfunction

  // A core reset holds fill_ready and drain_valid low from edge 2, so they are low when
  // sampled at edge 3 and later. With scan_mode high it holds them low from the pin.
  function automatic bit core_reset_holds(longint edge_number);
    return core_rst_n === 1'b0 && (core_reset_direct || edge_number >= core_reset_edge_max + 2);
  endfunction

  // Edges 1 and 2, at which a fill beat may still be taken and discarded, and a drain beat of
  // the ended job transferred
  function automatic bit core_reset_window(longint edge_number);
    return core_rst_n === 1'b0 && !core_reset_direct && edge_number >= core_reset_edge_min &&
           edge_number <= core_reset_edge_max + 1;
  endfunction

  // A fabric reset idles the AHB outputs from edge 2
  function automatic bit fab_reset_holds(longint edge_number);
    return fab_rst_n === 1'b0 && (fab_reset_direct || edge_number >= fab_reset_edge_max + 2);
  endfunction

  // The crossing answers ERROR for core registers from edge 3 of fab_clk after core_rst_n falls,
  // so a transfer in its data phase at that edge ends with ERROR at edge 5 at the earliest
  function automatic bit crossing_reset_holds(longint edge_number);
    return core_rst_n === 1'b0 && fab_rst_n === 1'b1 && !core_reset_direct && edge_number >= core_reset_fab_edge_max + 2;
  endfunction

  // Outputs change only at an edge of their clock. With scan_mode high the reset pins
  // bypass the synchronizers, so an output may also change where a reset pin does.
  function automatic bit reset_pin_now();
    return scan_mode === 1'b1 && $realtime == reset_pin_t;
  endfunction

  always @(fill_ready or drain_valid or drain_data) begin
    if (core_checks_on && $realtime != core_edge_t && !reset_pin_now())
      fail("a core link output changed away from a core_clk edge");
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if (fab_checks_on && $realtime != fab_edge_t && !reset_pin_now())
      fail("an AHB output changed away from a fab_clk edge");
  end

  // Scan inputs carry noise in functional mode
  bit scan_noise = 1'b0;

  always @(posedge core_clk) begin
    if (scan_noise)
      scan_in <= 8'(traffic_rng.word());
  end

  // Register state the bench expects

  bit st_running = 1'b0;
  int st_job = -1;
  int st_next_job = -1;
  bit st_done = 1'b0;
  bit st_shape_error = 1'b0;
  realtime st_tag_t = -1.0;
  logic [31:0] st_shape = '0;
  int st_mac_cycles = 0;
  longint st_cycles_low = 0;
  longint st_cycles_high = 0;
  realtime st_start_issue_t = 0.0;
  realtime st_start_seen_t = 0.0;
  longint st_live_cycles = 0;
  longint st_live_mac_cycles = 0;

  realtime job_end_t[int];
  longint job_end_edge[int];
  longint job_first_edge[int];
  int job_drain_end[int];
  int job_mac_cycles[int];

  // Fill link driver

  typedef struct {
    logic [1:0] tag;
    logic [127:0] data;
    int serial;
    bit high;
    int pause;
  } beat_t;

  beat_t fill_q[$];
  int fill_serial = 0;
  int fill_gen = 0;
  int fill_hold = 0;
  int fill_head_serial = -1;
  bit fill_offering = 1'b0;
  beat_t fill_offer;
  int fill_offer_gen = 0;
  int fill_accepts = 0;
  int fill_reserved_queued = 0;
  bit fill_measure = 1'b0;
  longint fill_first_edge = -1;

  int fill_gap_pct = 0;
  int fill_pause_permille = 0;
  int fill_pause_min = 0;
  int fill_pause_max = 0;
  int fill_tag_delay[4] = '{0, 0, 0, 0};
  bit fill_junk = 1'b0;
  int fill_withdraw_pct = 0;
  int drain_row_hold_min = 0;
  int drain_row_hold_max = 0;
  int drain_hold_request = 0;

  // Link timing fixed by the interface

  // fill_ready, and how long the link has held at a partial-sum beat, at the last 16 edges
  logic fill_ready_at[16];
  int psum_hold_at[16];
  int psum_hold = 0;
  int psum_room_checks[int];

  // Tags of the last two beats that the tile stored. While fill_ready is low the tile holds both,
  // and the older one is the beat that waits.
  logic [1:0] stored_tag_last = TAG_RESERVED;
  logic [1:0] stored_tag_before = TAG_RESERVED;

  // Beats in the tile that no finished job has used
  int beats_owed = 0;

  // Weight beats of a job started on an idle tile
  int weight_watch_job = -1;
  bit weight_counting = 1'b0;
  bit weight_clean = 1'b0;
  int weight_beats_left = 0;
  int weight_stalls = 0;

  // Count the cycles with fill_ready low between the job's first and last weight beat, which must be
  // offered in every cycle
  function automatic void weight_timing(bit taken, logic [1:0] tag, logic ready);
    if (weight_watch_job < 0)
      return;
    if (!weight_counting) begin
      if (taken && tag == TAG_WEIGHT) begin
        weight_counting = 1'b1;
        weight_clean = 1'b1;
        weight_beats_left--;
        weight_stalls = 0;
      end else if (taken) begin
        weight_watch_job = -1;
      end
      return;
    end
    if (taken && tag == TAG_WEIGHT)
      weight_beats_left--;
    else if (taken || ready === 1'b1)
      weight_clean = 1'b0;
    else
      weight_stalls++;
    if (weight_beats_left > 0)
      return;

    if (!weight_clean)
      note($sformatf("job %0d: weight beats not offered in every cycle, weight read stalls not counted", weight_watch_job));
    else if (weight_stalls != weight_start_stalls(columns))
      fail($sformatf("job %0d: fill_ready low in %0d cycles among the weight beats, expected %0d", weight_watch_job,
                     weight_stalls, weight_start_stalls(columns)));
    else
      note($sformatf("job %0d: fill_ready low in %0d cycles among the weight beats, as expected", weight_watch_job,
                     weight_stalls));
    weight_watch_job = -1;
    weight_counting = 1'b0;
  endfunction

  function automatic void fill_timing(longint edge_number, logic ready, bit taken, logic [1:0] tag);
    if (ready === 1'b0 && stored_tag_before == TAG_PSUM)
      psum_hold++;
    else
      psum_hold = 0;
    fill_ready_at[edge_number % 16] = ready;
    psum_hold_at[edge_number % 16] = psum_hold;
    if (taken && tag != TAG_RESERVED) begin
      stored_tag_before = stored_tag_last;
      stored_tag_last = tag;
      beats_owed++;
    end
    weight_timing(taken, tag, ready);
  endfunction

  function automatic int fill_delay(beat_t beat);
    int delay;
    delay = 0;
    if (fill_gap_pct > 0 && traffic_rng.chance(fill_gap_pct))
      delay += traffic_rng.range(1, 4);
    if (fill_pause_permille > 0 && traffic_rng.range(0, 999) < fill_pause_permille)
      delay += traffic_rng.range(fill_pause_min, fill_pause_max);
    if (!beat.high)
      delay += fill_tag_delay[beat.tag];
    return delay + beat.pause;
  endfunction

  initial begin : fill_link
    longint edge_number;
    logic ready;
    bit in_reset;
    bit ready_now;
    bit drain_hold_due;
    bit taken;
    logic [1:0] taken_tag;
    drain_hold_due = 1'b0;
    forever begin
      @(core_pre);
      edge_number = core_edges + 1;
      ready = fill_ready;
      in_reset = core_reset_holds(edge_number);
      taken = 1'b0;
      taken_tag = TAG_RESERVED;
      if (core_checks_on) begin
        if (ready !== 1'b0 && ready !== 1'b1)
          fail("fill_ready is unknown");
        if (in_reset && ready !== 1'b0)
          fail($sformatf("fill_ready is high at edge %0d of a core reset", edge_number - core_reset_edge_max + 1));
      end
      if (fill_valid === 1'b1 && ready === 1'b1 && core_checks_on) begin
        if (!fill_offering) begin
          fail("a beat offered while fill_ready was low was taken");
        end else if (core_reset_window(edge_number)) begin
          // Taken at edge 1 or 2 of a core reset and discarded by it. A beat queued after the
          // reset stays at the head and is offered again after the release.
          reset_fill_discarded++;
        end else if (fill_offer_gen != fill_gen) begin
          fail("a beat offered before a core reset was taken after edge 2 of it");
        end else begin
          void'(fill_q.pop_front());
          fill_accepts++;
          taken = 1'b1;
          taken_tag = fill_offer.tag;
          if (fill_measure && fill_first_edge < 0)
            fill_first_edge = core_edges + 1;
          if (fill_offer.tag == TAG_RESERVED) begin
            fill_reserved_queued--;
            if (st_tag_t < 0.0)
              st_tag_t = $realtime;
          end
        end
        fill_offering = 1'b0;
      end
      fill_timing(edge_number, ready, taken, taken_tag);

      @(posedge core_clk);
      #(LINK_DRIVE * 1ns);
      ready_now = fill_ready === 1'b1;
      fill_offering = 1'b0;
      if (fill_q.size() > 0) begin
        if (fill_q[0].serial != fill_head_serial) begin
          fill_head_serial = fill_q[0].serial;
          fill_hold = fill_delay(fill_q[0]);
          drain_hold_due = fill_q[0].pause > 0 && drain_row_hold_max > 0;
        end
        if (fill_hold > 0)
          fill_hold--;
        else if (!ready_now && fill_withdraw_pct > 0 && traffic_rng.chance(fill_withdraw_pct))
          fill_offering = 1'b0;
        else
          fill_offering = 1'b1;

        // Hold the drain link from the first offer of a row's late partial sums
        if (fill_offering && drain_hold_due) begin
          drain_hold_request = traffic_rng.range(drain_row_hold_min, drain_row_hold_max);
          drain_hold_due = 1'b0;
        end
      end
      if (fill_offering) begin
        fill_offer = fill_q[0];
        fill_offer_gen = fill_gen;
        fill_valid = 1'b1;
        fill_tag = fill_offer.tag;
        fill_data = fill_offer.data;
      end else if (fill_junk) begin
        // Offer junk only while fill_ready is low, which it stays until the next edge
        fill_tag = 2'(traffic_rng.word());
        fill_data = {traffic_rng.next(), traffic_rng.next()};
        fill_valid = !ready_now && fill_reset_safe() && traffic_rng.chance(50);
      end else begin
        fill_valid = 1'b0;
      end
    end
  end

  function automatic bit fill_reset_safe();
    return core_rst_n === 1'b1;
  endfunction

  // Drain link driver and checker

  typedef struct {
    logic [127:0] data;
    int job;
    int index;
    bit last;
    int row;
    bit row_first;
    bit row_last_low;
  } expect_t;

  expect_t drain_q[$];
  expect_t drain_ended_q[$];
  int drain_expected = 0;
  int drain_count = 0;
  int drain_low_pct = 0;
  int drain_pause_permille = 0;
  int drain_pause_min = 0;
  int drain_pause_max = 0;
  int drain_pause = 0;

  // A hold at a full partial-sum buffet, in progress before the last drain read of a row, ends with
  // the row's shrink. drain_valid first shows the low half of the row's last line at edge
  // offer_edge, so fill_ready stays low until psum_room_lead() edges before it.
  function automatic void psum_room_check(longint offer_edge, expect_t e);
    longint before_read;
    before_read = offer_edge - 1 - DRAIN_OFFER_AFTER_READ;

    // Take only a hold of 5 cycles or more. Update writes delay a partial-sum half by 2 cycles at most,
    // so only a full buffet holds it longer.
    if (psum_hold_at[before_read % 16] < 5)
      return;
    psum_room_checks[e.job] = psum_room_checks.exists(e.job) ? psum_room_checks[e.job] + 1 : 1;
    for (longint at = before_read + 1; at < offer_edge - psum_room_lead(); at++) begin
      if (fill_ready_at[at % 16] !== 1'b0) begin
        fail($sformatf("job %0d row %0d: fill_ready high %0d cycles before the low half of the row's last line %s",
                       e.job, e.row, offer_edge - at, "while the partial-sum buffet was full"));
        return;
      end
    end
  endfunction

  initial begin : drain_link
    longint edge_number;
    logic valid;
    logic [127:0] data;
    bit in_reset;
    bit may_drop;
    bit hold_pending;
    logic [127:0] hold_data;
    expect_t expected;
    bit row_clean;
    logic valid_before;
    hold_pending = 1'b0;
    hold_data = '0;
    row_clean = 1'b0;
    valid_before = 1'b0;
    forever begin
      @(core_pre);
      edge_number = core_edges + 1;
      valid = drain_valid;
      data = drain_data;
      in_reset = core_reset_holds(edge_number);
      may_drop = core_reset_window(edge_number) && edge_number >= core_reset_edge_min + 2;
      if (core_checks_on) begin
        if (valid !== 1'b0 && valid !== 1'b1)
          fail("drain_valid is unknown");
        if (in_reset) begin
          if (valid !== 1'b0)
            fail($sformatf("drain_valid is high at edge %0d of a core reset", edge_number - core_reset_edge_max + 1));
          hold_pending = 1'b0;
        end else begin
          if (hold_pending && ((valid !== 1'b1 && !may_drop) || (valid === 1'b1 && data !== hold_data)))
            fail("a drain beat was not held while drain_ready was low");

          // Follow a row's drain from an idle link with drain_ready high
          if (valid === 1'b1 && !hold_pending && drain_q.size() > 0) begin
            if (drain_q[0].row_first)
              row_clean = valid_before !== 1'b1;
            if (drain_q[0].row_last_low && row_clean)
              psum_room_check(edge_number, drain_q[0]);
          end
          if (drain_ready !== 1'b1)
            row_clean = 1'b0;
          if (valid === 1'b1 && drain_ready === 1'b1 && core_reset_window(edge_number)) begin
            // Transferred at edge 1 or 2 of a core reset, so it belongs to the job that the reset ends
            if (drain_ended_q.size() == 0) begin
              fail($sformatf("drain beat %h at edge %0d of a core reset, with no beat of the ended job left", data,
                             edge_number - core_reset_edge_min + 1));
            end else begin
              expected = drain_ended_q.pop_front();
              reset_drain_ended++;
              if (data !== expected.data)
                fail($sformatf("job %0d drain beat %0d at a core reset: got %h, expected %h", expected.job, expected.index,
                               data, expected.data));
            end
          end else if (valid === 1'b1 && drain_ready === 1'b1) begin
            if (drain_q.size() == 0) begin
              fail($sformatf("unexpected drain beat %h", data));
            end else begin
              expected = drain_q.pop_front();
              drain_count++;
              if (data !== expected.data)
                fail($sformatf("job %0d drain beat %0d: got %h, expected %h", expected.job, expected.index, data, expected.data));
              if (expected.index == 0)
                job_first_edge[expected.job] = core_edges + 1;
              if (expected.last) begin
                job_end_t[expected.job] = $realtime;
                job_end_edge[expected.job] = core_edges + 1;
              end
            end
          end
          hold_pending = valid === 1'b1 && drain_ready !== 1'b1;
          hold_data = data;
        end
        valid_before = valid;
      end

      @(posedge core_clk);
      #(LINK_DRIVE * 1ns);
      if (drain_hold_request > 0) begin
        drain_pause = drain_hold_request;
        drain_hold_request = 0;
      end
      if (drain_pause > 0) begin
        drain_pause--;
        drain_ready = 1'b0;
      end else if (drain_pause_permille > 0 && traffic_rng.range(0, 999) < drain_pause_permille) begin
        drain_pause = traffic_rng.range(drain_pause_min, drain_pause_max);
        drain_ready = 1'b0;
      end else begin
        drain_ready = !(drain_low_pct > 0 && traffic_rng.chance(drain_low_pct));
      end
    end
  end

  // AHB-Lite master

  class ahb_txn;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
    int other_waits;
    bit done;
    int resp;
    logic [31:0] rdata;
    int waits;
    realtime addr_t;
    realtime done_t;
    longint addr_edge;
    longint done_edge;
    longint prior_core_edge;

    function new(bit write, logic [11:0] addr, logic [31:0] wdata);
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      size = 3'd2;
      trans = 2'b10;
      select = 1'b1;
      other_waits = 0;
      done = 1'b0;
      resp = -1;
      rdata = 'x;
      waits = 0;
      addr_t = -1.0;
      done_t = -1.0;
      addr_edge = -1;
      done_edge = -1;
    endfunction
  endclass

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  ahb_txn ahb_q[$];
  ahb_txn ahb_ap;
  ahb_txn ahb_dp;
  bit ahb_dp_ours = 1'b0;
  int ahb_other_left = 0;
  bit ahb_idle_select = 1'b1;
  longint ahb_last_core_edge = -100;

  assign ahb_hready = ahb_other_left > 0 ? 1'b0 : (ahb_dp_ours ? ahb_hreadyout : 1'b1);

  initial begin : ahb_master
    longint edge_number;
    logic ready_in;
    logic readyout;
    logic resp;
    logic [31:0] rdata;
    bit held_reset;
    bit okay_read;
    bit error_first;
    bit idle_check;
    bit next_ours;
    int next_other;
    error_first = 1'b0;
    idle_check = 1'b0;
    forever begin
      @(fab_pre);
      edge_number = fab_edges + 1;
      ready_in = ahb_hready;
      readyout = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      held_reset = fab_reset_holds(edge_number);
      okay_read = 1'b0;
      next_ours = ahb_dp_ours;
      next_other = ahb_other_left;

      // A fabric reset drops the transfer in its data phase where it idles the port
      if (fab_rst_n === 1'b0 && !fab_reset_acted && (fab_reset_direct || edge_number >= fab_reset_edge_min + 2)) begin
        fab_reset_acted = 1'b1;
        if (ahb_dp != null) begin
          ahb_dp.resp = RESP_ABORT;
          ahb_dp.done_edge = edge_number;
          ahb_dp.done = 1'b1;
        end
        ahb_dp = null;
        error_first = 1'b0;
        idle_check = 1'b0;
      end

      if (fab_checks_on) begin
        if ((readyout !== 1'b0 && readyout !== 1'b1) || (resp !== 1'b0 && resp !== 1'b1))
          fail("ahb_hreadyout or ahb_hresp is unknown");
        if (held_reset && (readyout !== 1'b1 || resp !== 1'b0 || rdata !== 32'h0))
          fail("the AHB port is not idle in fabric reset");
      end
      if (ahb_dp != null) begin
        if (readyout === 1'b1) begin
          if (resp === 1'b1) begin
            if (!error_first)
              fail($sformatf("ERROR to %h without its first cycle", ahb_dp.addr));
            ahb_dp.resp = RESP_ERROR;
          end else begin
            if (error_first)
              fail($sformatf("ERROR to %h ends with OKAY", ahb_dp.addr));
            ahb_dp.resp = RESP_OKAY;
            if (!ahb_dp.write) begin
              ahb_dp.rdata = rdata;
              okay_read = 1'b1;
            end
          end
          ahb_dp.done_t = $realtime;
          ahb_dp.done_edge = edge_number;
          ahb_dp.done = 1'b1;
          if (fab_checks_on && ahb_dp.addr != REG_ID && ahb_dp.resp != RESP_ERROR && crossing_reset_holds(edge_number - 1))
            fail($sformatf("access to %h answered OKAY at fab_clk edge %0d of a core reset", ahb_dp.addr,
                           edge_number - core_reset_fab_edge_max + 1));
          if (ahb_dp.addr != REG_ID)
            ahb_last_core_edge = fab_edges + 1;
          ahb_dp = null;
          error_first = 1'b0;
        end else begin
          if (error_first)
            fail($sformatf("ERROR to %h: second cycle missing", ahb_dp.addr));
          error_first = resp === 1'b1;
          ahb_dp.waits++;
          if (ahb_dp.waits > 64) begin
            fail($sformatf("access to %h hangs", ahb_dp.addr));
            ahb_dp.resp = RESP_ABORT;
            ahb_dp.done_edge = edge_number;
            ahb_dp.done = 1'b1;
            ahb_dp = null;
          end
        end
      end else if (fab_checks_on && !held_reset && (readyout !== 1'b1 || resp !== 1'b0)) begin
        if (idle_check)
          fail("an IDLE or BUSY transfer was not answered with a zero-wait OKAY");
        else
          fail("ahb_hreadyout low or ahb_hresp ERROR with no transfer in its data phase");
      end
      idle_check = 1'b0;
      if (fab_checks_on && !okay_read && rdata !== 32'h0)
        fail($sformatf("ahb_hrdata is %h outside the last cycle of an OKAY read", rdata));
      if (ahb_other_left > 0)
        next_other = ahb_other_left - 1;
      if (ready_in === 1'b1) begin
        if (ahb_ap != null) begin
          ahb_ap.addr_t = $realtime;
          ahb_ap.addr_edge = fab_edges + 1;
          ahb_ap.prior_core_edge = ahb_last_core_edge;
          if (!ahb_ap.select) begin
            next_ours = 1'b0;
            next_other = ahb_ap.other_waits;
            ahb_ap.resp = RESP_OKAY;
            ahb_ap.done = 1'b1;
          end else if (ahb_ap.trans[1]) begin
            ahb_dp = ahb_ap;
            ahb_dp.waits = 0;
            next_ours = 1'b1;
            if (ahb_ap.addr != REG_ID)
              ahb_last_core_edge = fab_edges + 1;
          end else begin
            idle_check = 1'b1;
            next_ours = 1'b1;
            ahb_ap.resp = RESP_OKAY;
            ahb_ap.done = 1'b1;
          end
          ahb_ap = null;
        end else begin
          idle_check = ahb_idle_select;
          next_ours = ahb_idle_select;
        end
      end

      @(posedge fab_clk);
      #(LINK_DRIVE * 1ns);
      ahb_dp_ours = next_ours;
      ahb_other_left = next_other;
      if (ahb_dp != null && ahb_dp.write)
        ahb_hwdata = ahb_dp.wdata;
      else
        ahb_hwdata = test_rng.word();
      if (ahb_ap == null && ahb_q.size() > 0)
        ahb_ap = ahb_q.pop_front();
      if (ahb_ap != null) begin
        ahb_hsel = ahb_ap.select;
        ahb_haddr = ahb_ap.addr;
        ahb_htrans = ahb_ap.trans;
        ahb_hwrite = ahb_ap.write;
        ahb_hsize = ahb_ap.size;
      end else begin
        ahb_hsel = ahb_idle_select;
        ahb_haddr = 12'(test_rng.word());
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'(test_rng.word());
        ahb_hsize = 3'd2;
      end
    end
  end

  int job_serial = 0;

  // Test steps, kept in a class so that each is compiled once

  class bench_steps;

    // Expected registers

    function void model_core_reset();
      st_running = 1'b0;
      st_job = -1;
      st_done = 1'b0;
      st_shape_error = 1'b0;
      st_tag_t = -1.0;
      st_shape = '0;
      st_mac_cycles = 0;
      st_cycles_low = 0;
      st_cycles_high = 0;
    endfunction

    // Expected STATUS for a read issued at issued_t and answered at answered_t, with a mask of the bits known
    function void predict_status(realtime issued_t, realtime answered_t, output logic [31:0] value, output logic [31:0] known);
      realtime end_t;
      value = '0;
      known = 32'hFFFF_FFF0;
      if (st_running) begin
        end_t = job_end_t.exists(st_job) ? job_end_t[st_job] : -1.0;
        if (end_t < 0.0 || end_t > answered_t) begin
          value |= STATUS_BUSY;
          known |= STATUS_BUSY | STATUS_DONE;
        end else if (end_t + 3.0 * core_period <= issued_t) begin
          value |= STATUS_DONE;
          known |= STATUS_BUSY | STATUS_DONE;
        end
      end else begin
        known |= STATUS_BUSY | STATUS_DONE;
        if (st_done)
          value |= STATUS_DONE;
      end
      if (st_tag_t < 0.0) begin
        known |= STATUS_TAG_ERROR;
      end else if (st_tag_t + 12.0 * core_period <= issued_t) begin
        known |= STATUS_TAG_ERROR;
        value |= STATUS_TAG_ERROR;
      end
      known |= STATUS_SHAPE_ERROR;
      if (st_shape_error)
        value |= STATUS_SHAPE_ERROR;
    endfunction

    // Fill and drain queues

    function void fill_flush();
      fill_q.delete();
      fill_gen++;
      stored_tag_last = TAG_RESERVED;
      stored_tag_before = TAG_RESERVED;
      beats_owed = 0;
      weight_watch_job = -1;
      weight_counting = 1'b0;
      fill_hold = 0;
      fill_head_serial = -1;
      fill_reserved_queued = 0;
    endfunction

    function void push_beat(logic [1:0] tag, logic [127:0] data, bit high, int pause = 0);
      beat_t beat;
      beat.tag = tag;
      beat.data = data;
      beat.serial = fill_serial++;
      beat.high = high;
      beat.pause = pause;
      fill_q.push_back(beat);
      if (tag == TAG_RESERVED)
        fill_reserved_queued++;
    endfunction

    // Queue lines as beats. A line's high half may follow the next line of the other
    // tag (inputs and partial sums only), and tag 3 beats may fall between any two beats.
    function void push_lines(ref fill_line_t lines[$], input int split_pct, input int reserved_beats);
      int no_pause[int];
      push_lines_paused(lines, split_pct, reserved_beats, no_pause);
    endfunction

    // Same, with idle cycles before the lines whose index is in pause_at
    function void push_lines_paused(ref fill_line_t lines[$], input int split_pct, input int reserved_beats,
                                    input int pause_at[int]);
      int i;
      int reserved_at[$];
      int beat_count;
      beat_count = 0;
      for (int k = 0; k < reserved_beats; k++)
        reserved_at.push_back(traffic_rng.range(0, 2 * lines.size()));
      i = 0;
      while (i < lines.size()) begin
        if (pause_at.exists(i)) begin
          push_with_reserved(lines[i].tag, lines[i].data[127:0], 1'b0, beat_count, reserved_at, pause_at[i]);
          push_with_reserved(lines[i].tag, lines[i].data[255:128], 1'b1, beat_count, reserved_at);
          i += 1;
        end else if (split_pct > 0 && i + 1 < lines.size() && lines[i].tag != TAG_WEIGHT && lines[i + 1].tag != TAG_WEIGHT &&
            lines[i].tag != lines[i + 1].tag && !pause_at.exists(i + 1) && traffic_rng.chance(split_pct)) begin
          push_with_reserved(lines[i].tag, lines[i].data[127:0], 1'b0, beat_count, reserved_at);
          push_with_reserved(lines[i + 1].tag, lines[i + 1].data[127:0], 1'b0, beat_count, reserved_at);
          push_with_reserved(lines[i + 1].tag, lines[i + 1].data[255:128], 1'b1, beat_count, reserved_at);
          push_with_reserved(lines[i].tag, lines[i].data[255:128], 1'b1, beat_count, reserved_at);
          i += 2;
        end else begin
          push_with_reserved(lines[i].tag, lines[i].data[127:0], 1'b0, beat_count, reserved_at);
          push_with_reserved(lines[i].tag, lines[i].data[255:128], 1'b1, beat_count, reserved_at);
          i += 1;
        end
      end
    endfunction

    function void push_with_reserved(logic [1:0] tag, logic [127:0] data, bit high, ref int beat_count, ref int reserved_at[$],
                                     input int pause = 0);
      foreach (reserved_at[k]) begin
        if (reserved_at[k] == beat_count)
          push_beat(TAG_RESERVED, {traffic_rng.next(), traffic_rng.next()}, 1'b0);
      end
      push_beat(tag, data, high, pause);
      beat_count++;
    endfunction

    function void drain_flush();
      drain_ended_q = drain_q;
      drain_q.delete();
      drain_expected = 0;
      drain_count = 0;
    endfunction

    // Link traffic settings

    function void quiet_links();
      fill_gap_pct = 0;
      fill_pause_permille = 0;
      fill_tag_delay = '{0, 0, 0, 0};
      fill_junk = 1'b0;
      fill_withdraw_pct = 0;
      drain_low_pct = 0;
      drain_pause_permille = 0;
      drain_pause = 0;
      drain_row_hold_min = 0;
      drain_row_hold_max = 0;
      drain_hold_request = 0;
    endfunction

    function void scenario_links(scenario_t s);
      fill_gap_pct = s.fill_gap_pct;
      fill_pause_permille = s.fill_pause_permille;
      fill_pause_min = s.fill_pause_min;
      fill_pause_max = s.fill_pause_max;
      fill_tag_delay = '{s.input_delay, s.weight_delay, s.psum_delay, 0};
      fill_junk = 1'b1;
      fill_withdraw_pct = 20;
      drain_low_pct = s.drain_low_pct;
      drain_pause_permille = s.drain_pause_permille;
      drain_pause_min = s.drain_pause_min;
      drain_pause_max = s.drain_pause_max;
      drain_row_hold_min = s.drain_row_hold_min;
      drain_row_hold_max = s.drain_row_hold_max;
    endfunction

    // AHB accesses

    task ahb_wait(ahb_txn t);
      while (!t.done)
        @(posedge fab_clk);
    endtask

    task ahb_access(ahb_txn t);
      ahb_q.push_back(t);
      ahb_wait(t);
    endtask

    function string resp_name(int resp);
      return resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : resp == RESP_ABORT ? "aborted" : "none";
    endfunction

    // The crossing is idle when no core register was accessed in the last 8 fabric cycles
    function bit crossing_idle(ahb_txn t);
      return t.addr_edge - t.prior_core_edge >= 8;
    endfunction

    // Register accesses that must succeed

    task reg_write(logic [11:0] addr, logic [31:0] data);
      ahb_txn t;
      bit idle;
      t = new(1'b1, addr, data);
      ahb_q.push_back(t);
      while (t.addr_t < 0.0 && !t.done)
        @(posedge fab_clk);
      idle = crossing_idle(t);
      ahb_wait(t);
      if (t.resp != RESP_OKAY)
        fail($sformatf("write of %h to %h: %s", data, addr, resp_name(t.resp)));
      else if (idle && t.waits != 0)
        fail($sformatf("write to %h with an idle crossing took %0d wait states", addr, t.waits));
      model_write(addr, data);
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data, output ahb_txn t);
      bit idle;
      t = new(1'b0, addr, '0);
      ahb_q.push_back(t);
      while (t.addr_t < 0.0 && !t.done)
        @(posedge fab_clk);
      idle = crossing_idle(t);
      ahb_wait(t);
      data = t.rdata;
      if (t.resp != RESP_OKAY)
        fail($sformatf("read of %h: %s", addr, resp_name(t.resp)));
      else if (addr == REG_ID && t.waits != 0)
        fail($sformatf("read of ID took %0d wait states", t.waits));
      else if (idle && t.waits > 8)
        fail($sformatf("read of %h took %0d wait states", addr, t.waits));
    endtask

    // Effect of an accepted write on the expected registers
    function void model_write(logic [11:0] addr, logic [31:0] data);
      case (addr)
        REG_SHAPE: st_shape = data;
        REG_STATUS: begin
          if (data[1])
            st_done = 1'b0;
          if (data[2])
            st_tag_t = -1.0;
          if (data[3])
            st_shape_error = 1'b0;
        end
        REG_CTRL: begin
          if (data[0] && !st_running) begin
            if (shape_legal(st_shape, columns)) begin
              st_running = 1'b1;
              st_job = st_next_job;
              st_done = 1'b0;
              st_next_job = -1;
              st_live_cycles = 0;
              st_live_mac_cycles = 0;
            end else begin
              st_shape_error = 1'b1;
            end
          end
        end
        default: ;
      endcase
    endfunction

    function void check_read(logic [11:0] addr, logic [31:0] data, ahb_txn t, string where);
      logic [31:0] value;
      logic [31:0] known;
      case (addr)
        REG_ID: begin
          value = id_value(columns);
          known = '1;
        end
        REG_CTRL: begin
          value = '0;
          known = '1;
        end
        REG_SHAPE: begin
          value = shape_read(st_shape);
          known = '1;
        end
        REG_STATUS: predict_status(t.addr_t, t.done_t, value, known);
        REG_MAC_CYCLES: begin
          value = 32'(st_mac_cycles);
          known = st_running ? '0 : '1;
          if (st_running)
            check_live_counter(addr, data, t, where);
        end
        default: begin
          value = '0;
          known = '0;
        end
      endcase
      if (addr == REG_CYCLES) begin
        if (st_running)
          check_live_counter(addr, data, t, where);
        else if (longint'(data) < st_cycles_low || longint'(data) > st_cycles_high)
          fail($sformatf("%s: CYCLES is %0d, expected %0d to %0d", where, data, st_cycles_low, st_cycles_high));
      end else if (((data ^ value) & known) != 0 || $isunknown(data)) begin
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", where, addr, data, value, known));
      end
    endfunction

    // CYCLES or MAC_CYCLES read during a job. The read executes between its address phase and its
    // answer, START between its address phase and the STATUS read that saw BUSY, and both counters
    // stop at the last drain beat.
    function void check_live_counter(logic [11:0] addr, logic [31:0] data, ahb_txn t, string where);
      realtime end_t;
      longint low;
      longint high;
      longint value;
      end_t = job_end_t.exists(st_job) ? job_end_t[st_job] : t.done_t;
      if (end_t > t.done_t)
        end_t = t.done_t;
      high = longint'((end_t - st_start_issue_t) / core_period) + 3;
      low = longint'(((end_t < t.addr_t ? end_t : t.addr_t) - st_start_seen_t) / core_period) - 3;
      value = longint'(data);
      if (addr == REG_CYCLES) begin
        if (value < low || value > high || value < st_live_cycles)
          fail($sformatf("%s: CYCLES is %0d during job %0d, expected %0d to %0d and at least %0d", where, value, st_job,
                         low, high, st_live_cycles));
        st_live_cycles = value;
      end else begin
        if (job_mac_cycles.exists(st_job) && high > job_mac_cycles[st_job])
          high = job_mac_cycles[st_job];
        if (value > high || value < st_live_mac_cycles)
          fail($sformatf("%s: MAC_CYCLES is %0d during job %0d, expected at most %0d and at least %0d", where, value, st_job,
                         high, st_live_mac_cycles));
        st_live_mac_cycles = value;
      end
    endfunction

    task read_check(logic [11:0] addr, string where);
      logic [31:0] data;
      ahb_txn t;
      reg_read(addr, data, t);
      if (t.resp == RESP_OKAY)
        check_read(addr, data, t, where);
    endtask

    task status_check(string where);
      read_check(REG_STATUS, where);
    endtask

    // An access that may end in ERROR, and whose effect or data then follow the answer
    task loose_access(bit write, logic [11:0] addr, logic [31:0] data, string where, output int resp);
      ahb_txn t;
      t = new(write, addr, data);
      ahb_access(t);
      resp = t.resp;
      if (t.resp == RESP_ERROR && core_rst_n === 1'b1 && t.addr_t > core_release_t + 4.0 * FAB_PERIOD)
        fail($sformatf("%s: ERROR more than 4 fabric cycles after the core reset release", where));
      if (t.resp == RESP_OKAY) begin
        if (write)
          model_write(addr, data);
        else
          check_read(addr, t.rdata, t, where);
      end else if (t.resp != RESP_ERROR) begin
        fail($sformatf("%s: access to %h %s", where, addr, resp_name(t.resp)));
      end
    endtask

    // An access that must be answered with ERROR and change nothing
    task error_access(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size, string where);
      ahb_txn t;
      t = new(write, addr, data);
      t.size = size;
      ahb_access(t);
      if (t.resp != RESP_ERROR)
        fail($sformatf("%s: %s of %h size %0d answered %s", where, write ? "write" : "read", addr, size, resp_name(t.resp)));
    endtask

    // Jobs
    function glb_job new_job(int groups, int height, int width, int kind);
      glb_job j;
      j = new(job_serial++, groups, height, width, columns, data_rng, kind);
      return j;
    endfunction

    function void job_expect(glb_job j);
      expect_t e;
      line_t line;
      int index;
      index = 0;
      for (int y = 0; y < j.height; y++) begin
        for (int x = 0; x < j.width; x++) begin
          for (int k = 0; k < j.lines; k++) begin
            line = j.out_line(y, x, k);
            for (int half = 0; half < 2; half++) begin
              e.data = line[128*half +: 128];
              e.job = j.id;
              e.index = index++;
              e.last = y == j.height - 1 && x == j.width - 1 && k == j.lines - 1 && half == 1;
              e.row = y;
              e.row_first = x == 0 && k == 0 && half == 0;
              e.row_last_low = y < j.height - 1 && x == j.width - 1 && k == j.lines - 1 && half == 0;
              drain_q.push_back(e);
              drain_expected++;
            end
          end
        end
      end
      job_drain_end[j.id] = drain_expected;
      job_mac_cycles[j.id] = j.mac_cycles();
    endfunction

    function void job_fill(glb_job j, int split_pct, int reserved_beats);
      fill_line_t lines[$];
      watch_weights(j);
      j.fill_order(lines);
      push_lines(lines, split_pct, reserved_beats);
    endfunction

    // Watch the weight beats of a started job whose lines are the only ones that the tile will hold
    function void watch_weights(glb_job j);
      if (st_running && st_job == j.id && fill_q.size() == 0 && beats_owed == 0 && !weight_counting) begin
        weight_watch_job = j.id;
        weight_beats_left = 2 * j.weight.size();
      end
    endfunction

    // Fill a scenario's job, pausing before the partial-sum lines of every output row from 1 on
    function void scenario_fill(scenario_t s, glb_job j);
      fill_line_t lines[$];
      int pause_at[int];
      int first;
      watch_weights(j);
      j.fill_order(lines);
      if (s.psum_row_pause > 0) begin
        first = j.weight.size() + j.width * j.lines + 3 * (j.width + 2);
        for (int y = 1; y < j.height; y++)
          pause_at[first + (y - 1) * (j.width * j.lines + j.width + 2) + s.psum_pause_line] = s.psum_row_pause;
      end
      push_lines_paused(lines, s.split_pct, s.reserved_beats, pause_at);
    endfunction

    task job_start(glb_job j);
      job_start_word(j, j.shape());
    endtask

    task job_start_word(glb_job j, logic [31:0] shape);
      ahb_txn t;
      logic [31:0] data;
      if (st_shape !== shape)
        reg_write(REG_SHAPE, shape);
      st_next_job = j.id;
      t = new(1'b1, REG_CTRL, 32'h1);
      ahb_access(t);
      if (t.resp != RESP_OKAY)
        fail($sformatf("START of job %0d: %s", j.id, resp_name(t.resp)));
      model_write(REG_CTRL, 32'h1);
      st_start_issue_t = t.addr_t;
      reg_read(REG_STATUS, data, t);
      check_read(REG_STATUS, data, t, $sformatf("STATUS after START of job %0d", j.id));
      if (data[0] !== 1'b1)
        fail($sformatf("job %0d did not start", j.id));
      st_start_seen_t = t.done_t;
      note($sformatf("job %0d started: G %0d, H %0d, W %0d", j.id, j.groups, j.height, j.width));
    endtask

    // Wait for a job's last drain beat with a read now and then, then check the counters
    task job_finish(glb_job j, bit random_reads, bit keep_done);
      int idle;
      int last_progress;
      logic [31:0] data;
      ahb_txn t;
      realtime end_t;
      int polls;
      idle = 0;
      last_progress = fill_accepts + drain_count;
      while (drain_count < job_drain_end[j.id] || !job_end_t.exists(j.id)) begin
        if (random_reads && test_rng.chance(3))
          random_read();
        else
          @(posedge core_clk);
        if (fill_accepts + drain_count != last_progress || (drain_valid === 1'b1 && drain_ready !== 1'b1) ||
            (fill_q.size() > 0 && fill_valid !== 1'b1)) begin
          last_progress = fill_accepts + drain_count;
          idle = 0;
        end else begin
          idle++;
        end
        if (idle > STALL_LIMIT) begin
          fail($sformatf("job %0d: no progress for %0d cycles, %0d of %0d beats drained, %0d fill beats queued",
                         j.id, STALL_LIMIT, drain_count, job_drain_end[j.id], fill_q.size()));
          return;
        end
      end
      end_t = job_end_t[j.id];

      // BUSY clears in the cycle after the last beat
      polls = 0;
      do begin
        reg_read(REG_STATUS, data, t);
        check_read(REG_STATUS, data, t, $sformatf("STATUS at the end of job %0d", j.id));
        polls++;
      end while (data[0] === 1'b1 && polls < 6);
      if (data[0] !== 1'b0 || data[1] !== 1'b1)
        fail($sformatf("job %0d: STATUS %h after its last beat", j.id, data));
      st_running = 1'b0;
      st_done = 1'b1;
      beats_owed -= 2 * j.fill_line_count();
      st_mac_cycles = j.mac_cycles();
      st_cycles_low = longint'((end_t - st_start_seen_t) / core_period) - 2;
      st_cycles_high = longint'((end_t - st_start_issue_t) / core_period) + 3;
      if (st_cycles_low < longint'(st_mac_cycles))
        st_cycles_low = longint'(st_mac_cycles);

      read_check(REG_MAC_CYCLES, $sformatf("MAC_CYCLES of job %0d", j.id));
      read_check(REG_CYCLES, $sformatf("CYCLES of job %0d", j.id));
      if (!keep_done) begin
        reg_write(REG_STATUS, STATUS_DONE);
        status_check($sformatf("STATUS after clearing DONE of job %0d", j.id));
      end
      note($sformatf("job %0d done, %0d beats drained", j.id, job_drain_end[j.id]));
      if (psum_room_checks.exists(j.id))
        note($sformatf("job %0d: fill_ready checked against %0d row shrinks at a full partial-sum buffet", j.id,
                       psum_room_checks[j.id]));
    endtask

    task random_read();
      logic [11:0] addr;
      case (test_rng.range(0, 7))
        0: addr = REG_ID;
        1: addr = REG_CTRL;
        2: addr = REG_SHAPE;
        3: addr = REG_CYCLES;
        4: addr = REG_MAC_CYCLES;
        default: addr = REG_STATUS;
      endcase
      read_check(addr, "read during a job");
    endtask

    task run_job(glb_job j, int split_pct, int reserved_beats);
      job_expect(j);
      job_start(j);
      job_fill(j, split_pct, reserved_beats);
      job_finish(j, 1'b0, 1'b0);
    endtask

    // Wait until the fill link has taken nothing for a while with beats queued
    task wait_link_holds(int quiet_cycles, int limit_cycles);
      int last;
      int quiet;
      int waited;
      last = fill_accepts;
      quiet = 0;
      waited = 0;
      while (quiet < quiet_cycles && waited < limit_cycles) begin
        @(posedge core_clk);
        waited++;
        if (fill_accepts != last || fill_q.size() == 0) begin
          last = fill_accepts;
          quiet = 0;
        end else begin
          quiet++;
        end
      end
      if (quiet < quiet_cycles)
        fail("the fill link did not hold");
    endtask

    // Resets

    task core_reset_assert(real phase);
      @(posedge core_clk);
      #(phase * core_period * 1ns);
      drive_core_reset(1'b0);
      note("core_rst_n asserted");
      model_core_reset();
      fill_flush();
      drain_flush();

      // Check the pin's direct effect with the synchronizers bypassed
      if (scan_mode === 1'b1) begin
        #(1ps);
        if (fill_ready !== 1'b0 || drain_valid !== 1'b0)
          fail("fill_ready or drain_valid is high 1 ps after core_rst_n fell with scan_mode high");
      end
    endtask

    // Wait for the fab_clk edge after which a transfer's address phase falls at edge 3 or later
    // of the last core reset, where the crossing answers ERROR for core registers
    task wait_crossing_reset();
      while (fab_edges < core_reset_fab_edge_max + 1)
        @(posedge fab_clk);
    endtask

    // Same for the last fabric reset, which ignores transfers from edge 2
    task wait_fab_reset();
      while (fab_edges < fab_reset_edge_max + 1)
        @(posedge fab_clk);
    endtask

    // Release the core reset between two fabric edges, with a transfer due at the first edge after it
    task core_reset_release(ahb_txn first_access);
      realtime delay;
      bit seen;
      longint earliest;
      longint latest;
      @(posedge fab_clk);
      if (first_access != null)
        ahb_q.push_back(first_access);
      delay = 0.15 + 2.2 * test_rng.range(0, 1000) / 1000.0;
      #(delay * 1ns);
      drive_core_reset(1'b1);
      core_release_t = $realtime;
      note($sformatf("core_rst_n released, %0d fill beats discarded and %0d drain beats of the ended job at edges 1 and 2",
                     reset_fill_discarded, reset_drain_ended));
      first_edges(core_edges, core_edge_t, core_period, earliest, latest);
      do begin
        @(core_pre);
        seen = fill_ready === 1'b1;
      end while (!seen && core_edges + 1 < latest + 4);
      if (!seen)
        fail("fill_ready not high within 4 cycles of the core reset release");
    endtask

    // Release the fabric reset between two fabric edges, with transfers due at the first two edges
    // after it and ID reads at the third and fourth. The third may still fall in the window in
    // which transfers are ignored, the fourth must be answered.
    task fab_reset_release(ahb_txn first_access, ahb_txn second_access);
      realtime delay;
      ahb_txn third;
      ahb_txn fourth;
      third = new(1'b0, REG_ID, '0);
      fourth = new(1'b0, REG_ID, '0);
      @(posedge fab_clk);
      ahb_q.push_back(first_access);
      ahb_q.push_back(second_access);
      ahb_q.push_back(third);
      ahb_q.push_back(fourth);
      delay = 0.15 + 2.2 * test_rng.range(0, 1000) / 1000.0;
      #(delay * 1ns);
      drive_fab_reset(1'b1);
      ahb_wait(fourth);
      if (third.resp != RESP_OKAY || third.waits != 0 || (third.rdata !== 32'h0 && third.rdata !== id_value(columns)))
        fail($sformatf("ID read 3 fabric cycles after the release answered %s, %h after %0d wait states",
                       resp_name(third.resp), third.rdata, third.waits));
      if (fourth.resp != RESP_OKAY || fourth.waits != 0 || fourth.rdata !== id_value(columns))
        fail($sformatf("ID read 4 fabric cycles after the release answered %s, %h after %0d wait states",
                       resp_name(fourth.resp), fourth.rdata, fourth.waits));
      if (fourth.addr_edge - first_access.addr_edge != 3)
        fail("the accesses after the fabric release were not back to back");
      note($sformatf("ID read 3 fabric cycles after the release was %s", third.rdata === 32'h0 ? "ignored" : "answered"));
    endtask

    task wait_fab(int cycles);
      repeat (cycles)
        @(posedge fab_clk);
    endtask

    task wait_core(int cycles);
      repeat (cycles)
        @(posedge core_clk);
    endtask

    // Assert both resets before the first edge of either clock
    task power_on_reset();
      #(0.1ns);
      drive_core_reset(1'b0);
      drive_fab_reset(1'b0);
      wait_core(2);
      core_checks_on = 1'b1;
      wait_fab(2);
      fab_checks_on = 1'b1;
      wait_fab(3);
      #(0.4ns);
      drive_fab_reset(1'b1);
      wait_core(3);
      #(0.3ns);
      drive_core_reset(1'b1);
      wait_fab(8);
    endtask

    task check_id();
      logic [31:0] data;
      ahb_txn t;
      reg_read(REG_ID, data, t);
      if (data[31:8] !== 24'h474C01 || data[7:0] < 6 || data[7:0] > 10) begin
        fail($sformatf("ID reads %h", data));
      end else begin
        columns = int'(data[7:0]);
        note($sformatf("ID %h, %0d columns, %0d lines a pixel", data, columns, lines_per_pixel(columns)));
      end
    endtask

    task check_registers(string where);
      read_check(REG_CTRL, where);
      read_check(REG_STATUS, where);
      read_check(REG_SHAPE, where);
      read_check(REG_CYCLES, where);
      read_check(REG_MAC_CYCLES, where);
    endtask

    // Tests

    // Issue a write and a read back to back, so that the read's address phase is the write's data phase
    task write_then_read(logic [11:0] write_addr, logic [31:0] write_data, logic [11:0] read_addr, string where,
                         output ahb_txn write, output ahb_txn read);
      write = new(1'b1, write_addr, write_data);
      read = new(1'b0, read_addr, '0);
      ahb_q.push_back(write);
      ahb_q.push_back(read);
      ahb_wait(write);
      if (write.resp != RESP_OKAY)
        fail($sformatf("%s: write to %h answered %s", where, write_addr, resp_name(write.resp)));
      else
        model_write(write_addr, write_data);
      ahb_wait(read);
      if (read.resp != RESP_OKAY)
        fail($sformatf("%s: read of %h answered %s", where, read_addr, resp_name(read.resp)));
      else
        check_read(read_addr, read.rdata, read, where);
    endtask

    // Clear TAG_ERROR once no reserved beat is queued and the last one has been seen
    task clear_tag_error();
      if (st_tag_t < 0.0)
        return;
      while (fill_reserved_queued > 0 || $realtime < st_tag_t + 12.0 * core_period)
        @(posedge core_clk);
      reg_write(REG_STATUS, STATUS_TAG_ERROR);
      status_check("after clearing TAG_ERROR");
    endtask

    task prefill_until_hold(ref fill_line_t lines[$], input string what);
      int fit;
      int base;
      fit = lines_that_fit(lines);
      base = fill_accepts;
      push_lines(lines, 0, 0);
      wait_link_holds(300, 6000);
      note($sformatf("%s: link holds after %0d beats, %0d lines fit", what, fill_accepts - base, fit));
      if (fill_accepts - base < 2 * fit)
        fail($sformatf("%s: the link held after %0d beats, before the %0d beats that fit", what, fill_accepts - base, 2 * fit));
      if (fill_q.size() == 0)
        fail($sformatf("%s: every beat was taken, none should wait", what));
    endtask

    task test_workload();
      glb_job j;
      longint cycles;
      real utilization;
      watchdog_ns = 60000.0;
      quiet_links();
      j = new_job(8, 16, 16, 0);
      job_expect(j);
      job_start(j);
      fill_measure = 1'b1;
      fill_first_edge = -1;
      job_fill(j, 0, 0);
      job_finish(j, 1'b0, 1'b0);
      cycles = job_end_edge[j.id] - fill_first_edge + 1;
      utilization = 100.0 * real'(j.macs()) / (4.0 * real'(columns) * real'(cycles));
      $display("FIGURE mac_util_pct %0.2f", utilization);
      $display("FIGURE cycles %0d", cycles);
      note($sformatf("%0d multiply-accumulates in %0d cycles, %0.2f%% of peak", j.macs(), cycles, utilization));
      if (utilization < 87.5)
        fail($sformatf("mac_util_pct %0.2f is below 87.5", utilization));
    endtask

    task test_limits();
      glb_job j;
      glb_job queued[$];
      fill_line_t lines[$];
      logic [31:0] illegal[$];
      watchdog_ns = 80000.0;

      // Empty buffets: START first, then one beat every 8 to 24 cycles, with tag 3 beats
      note("empty buffets, trickled fill, tag 3 beats");
      quiet_links();
      fill_pause_permille = 1000;
      fill_pause_min = 8;
      fill_pause_max = 24;
      j = new_job(1, 2, 3, 0);
      job_expect(j);
      job_start(j);
      job_fill(j, 0, 3);
      job_finish(j, 1'b0, 1'b0);
      quiet_links();
      reg_write(REG_STATUS, 32'h0);
      status_check("after writing 0 to STATUS");
      reg_write(REG_STATUS, 32'hFFFF_FFF1);
      status_check("after writing BUSY and the unused STATUS bits");
      clear_tag_error();

      // Illegal shapes start nothing
      note("illegal SHAPE values");
      illegal = '{shape_word(0, 1, 1), shape_word(max_width(columns) + 1, 1, 1), shape_word(33, 1, 1),
                  shape_word(63, 255, 8), shape_word(1, 0, 1), shape_word(1, 1, 0), shape_word(1, 1, 9),
                  shape_word(max_width(columns), 255, 15)};
      foreach (illegal[i]) begin
        reg_write(REG_SHAPE, illegal[i]);
        reg_write(REG_CTRL, 32'h1);
        status_check($sformatf("after START with SHAPE %h", illegal[i]));
        reg_write(REG_STATUS, STATUS_SHAPE_ERROR);
        status_check("after clearing SHAPE_ERROR");
      end
      reg_write(REG_SHAPE, shape_word(1, 1, 1));
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      status_check("after a CTRL write without START");

      // A legal shape with every unused bit set
      note("smallest job, unused SHAPE bits set");
      j = new_job(1, 1, 1, 1);
      job_expect(j);
      job_start_word(j, 32'hFFF0_00C0 | j.shape());
      read_check(REG_SHAPE, "SHAPE with unused bits");
      job_fill(j, 0, 0);
      job_finish(j, 1'b0, 1'b0);

      // Partial-sum buffet full before START, START while BUSY, partial sums wrap
      note("partial-sum buffet filled before START");
      j = new_job(1, 5, max_width(columns), 0);
      lines.delete();
      j.fill_order(lines);
      prefill_until_hold(lines, "partial-sum buffet full");
      job_expect(j);
      job_start(j);
      reg_write(REG_SHAPE, shape_word(4, 2, 2));
      reg_write(REG_CTRL, 32'h1);
      read_check(REG_SHAPE, "SHAPE written while BUSY");
      status_check("after START while BUSY");
      reg_write(REG_SHAPE, shape_word(0, 0, 9));
      reg_write(REG_CTRL, 32'h1);
      read_check(REG_SHAPE, "illegal SHAPE written while BUSY");
      status_check("after START with an illegal SHAPE while BUSY");
      read_check(REG_CYCLES, "CYCLES while BUSY");
      read_check(REG_MAC_CYCLES, "MAC_CYCLES while BUSY");
      job_finish(j, 1'b0, 1'b0);

      // Input buffet full before START with thirteen queued jobs of W = 1, inputs wrap
      note("input buffet filled by queued jobs with W = 1");
      lines.delete();
      queued.delete();
      for (int k = 0; k < 13; k++) begin
        queued.push_back(new_job(1, 5, 1, k % 2));
        queued[k].fill_order(lines);
      end
      prefill_until_hold(lines, "input buffet full");
      foreach (queued[k]) begin
        job_expect(queued[k]);
        job_start(queued[k]);
        job_finish(queued[k], 1'b0, 1'b0);
      end

      // Updates and shrinks of the same lines close together under drain stalls
      note("W = 2 with drain stalls");
      drain_low_pct = 30;
      j = new_job(2, 20, 2, 1);
      run_job(j, 0, 0);
      quiet_links();

      // Weight buffet full with jobs of G = 8 queued, weights wrap
      note("weight buffet filled by queued jobs with G = 8");
      lines.delete();
      queued.delete();
      for (int k = 0; k < WEIGHT_LINES / (72 * lines_per_pixel(columns)) + 1; k++) begin
        queued.push_back(new_job(8, 1, 1, 0));
        queued[k].fill_order(lines);
      end
      prefill_until_hold(lines, "weight buffet full");
      foreach (queued[k]) begin
        job_expect(queued[k]);
        job_start(queued[k]);
        job_finish(queued[k], 1'b0, 1'b0);
      end
    endtask

    task test_random();
      glb_job jobs[$];
      int count;
      int pushed;
      int order;
      int groups;
      int height;
      int width;
      watchdog_ns = 150000.0;
      scan_noise = 1'b1;
      count = 6;
      for (int k = 0; k < count; k++) begin
        groups = test_rng.range(1, 8);
        width = test_rng.range(1, max_width(columns));
        height = test_rng.range(1, 6);
        while (height > 1 && 9 * groups * width * height > 2600)
          height--;
        jobs.push_back(new_job(groups, height, width, test_rng.chance(25) ? 1 : 0));
      end
      pushed = 0;
      for (int k = 0; k < count; k++) begin
        fill_gap_pct = test_rng.range(0, 40);
        fill_pause_permille = test_rng.range(0, 15);
        fill_pause_min = 20;
        fill_pause_max = 300;
        fill_tag_delay = '{0, 0, 0, 0};
        if (test_rng.chance(30))
          fill_tag_delay[TAG_INPUT] = test_rng.range(1, 8);
        if (test_rng.chance(30))
          fill_tag_delay[TAG_PSUM] = test_rng.range(1, 8);
        fill_junk = 1'b1;
        fill_withdraw_pct = 20;
        drain_low_pct = test_rng.range(0, 50);
        drain_pause_permille = test_rng.range(2, 8);
        drain_pause_min = 100;
        drain_pause_max = 600;
        order = test_rng.range(0, 2);
        note($sformatf("job %0d of %0d: fill gaps %0d%%, drain low %0d%%, %s", k + 1, count, fill_gap_pct, drain_low_pct,
                       order == 0 ? "START first" : order == 1 ? "lines first" : "next job's lines queued behind"));
        if (pushed <= k && order == 1) begin
          job_fill(jobs[k], 30, test_rng.range(0, 2));
          pushed = k + 1;
          wait_core(test_rng.range(0, 300));
        end
        job_expect(jobs[k]);
        job_start(jobs[k]);
        if (pushed <= k) begin
          job_fill(jobs[k], 30, test_rng.range(0, 2));
          pushed = k + 1;
        end
        if (order == 2 && k + 1 < count) begin
          job_fill(jobs[k + 1], 30, test_rng.range(0, 2));
          pushed = k + 2;
        end
        if (k == 2) begin
          wait_core(test_rng.range(50, 400));
          note("fabric clock stopped");
          fab_run = 1'b0;
          wait_core(700);
          fab_run = 1'b1;
        end
        job_finish(jobs[k], 1'b1, 1'b0);
        if (test_rng.chance(50))
          clear_tag_error();
      end
      quiet_links();
      clear_tag_error();
      scan_noise = 1'b0;
    endtask

    task test_ahb();
      ahb_txn t;
      ahb_txn other;
      ahb_txn burst[$];
      logic [31:0] values[$];
      logic [31:0] data;
      int eighths[8];
      real position;
      glb_job j;
      watchdog_ns = 60000.0;
      quiet_links();

      // Register map and SHAPE fields
      note("register map and SHAPE fields");
      values = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, test_rng.word(), test_rng.word()};
      foreach (values[i]) begin
        reg_write(REG_SHAPE, values[i]);
        read_check(REG_SHAPE, "SHAPE fields");
      end
      read_check(REG_ID, "ID");
      read_check(REG_CTRL, "CTRL");
      reg_write(REG_STATUS, 32'h0);

      // Every kind of ERROR, each with no effect
      note("error responses");
      reg_write(REG_SHAPE, shape_word(7, 9, 3));
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        error_access(1'b1, REG_SHAPE, test_rng.word(), 3'(size), "write of a bad size");
        error_access(1'b0, REG_SHAPE, '0, 3'(size), "read of a bad size");
        error_access(1'b0, REG_ID, '0, 3'(size), "read of ID with a bad size");
      end
      values = '{32'h001, 32'h002, 32'h003, 32'h00D, 32'h00E, 32'h00F, 32'h013,
                 32'h018, 32'h01C, 32'h020, 32'h040, 32'h100, 32'h400, 32'h800, 32'hFFC};
      foreach (values[i]) begin
        error_access(1'b1, values[i][11:0], test_rng.word(), 3'd2, "write of an unmapped or unaligned address");
        error_access(1'b0, values[i][11:0], '0, 3'd2, "read of an unmapped or unaligned address");
      end
      error_access(1'b1, REG_ID, test_rng.word(), 3'd2, "write to ID");
      error_access(1'b1, REG_CYCLES, test_rng.word(), 3'd2, "write to CYCLES");
      error_access(1'b1, REG_MAC_CYCLES, test_rng.word(), 3'd2, "write to MAC_CYCLES");
      read_check(REG_SHAPE, "SHAPE after the error responses");
      check_registers("after the error responses");

      // W1C bits, each alone
      note("W1C bits of STATUS");
      j = new_job(1, 1, 2, 0);
      job_expect(j);
      job_start(j);
      job_fill(j, 0, 1);
      job_finish(j, 1'b0, 1'b1);
      reg_write(REG_SHAPE, shape_word(0, 1, 1));
      reg_write(REG_CTRL, 32'h1);
      wait_core(20);
      status_check("with DONE, TAG_ERROR and SHAPE_ERROR set");
      values = '{STATUS_BUSY, STATUS_SHAPE_ERROR, STATUS_DONE, STATUS_TAG_ERROR};
      foreach (values[i]) begin
        reg_write(REG_STATUS, values[i]);
        status_check($sformatf("after writing %h to STATUS", values[i]));
      end

      // Write then read of one register, at many phases of fab_clk against core_clk
      note("write then read at many phase offsets");
      eighths = '{default: 0};
      for (int i = 0; i < 48; i++) begin
        wait_fab(test_rng.range(0, 3));
        case (i % 4)
          0, 1: begin
            write_then_read(REG_SHAPE, test_rng.word(), REG_SHAPE, "SHAPE write then read", t, other);
          end
          2: begin
            reg_write(REG_SHAPE, shape_word(test_rng.chance(50) ? 0 : 40, 1, 1));
            write_then_read(REG_CTRL, 32'h1, REG_STATUS, "START with an illegal SHAPE, then STATUS", t, other);
            write_then_read(REG_STATUS, STATUS_SHAPE_ERROR, REG_STATUS, "clear SHAPE_ERROR, then STATUS", t, other);
          end
          default: begin
            j = new_job(1, 1, 1, 0);
            job_expect(j);
            reg_write(REG_SHAPE, j.shape());
            st_next_job = j.id;
            write_then_read(REG_CTRL, 32'h1, REG_STATUS, "START, then STATUS", t, other);
            st_start_issue_t = t.addr_t;
            st_start_seen_t = other.done_t;
            if (other.rdata[0] !== 1'b1)
              fail("job did not start");
            job_fill(j, 0, 0);
            job_finish(j, 1'b0, 1'b0);
          end
        endcase
        if (i % 4 != 3) begin
          position = (t.addr_t + SAMPLE_LEAD - core_first_edge_t) / core_period;
          position = position - $floor(position);
          eighths[int'($floor(position * 8.0)) % 8]++;
        end
      end
      note($sformatf("write edges by eighth of the core_clk period: %0d %0d %0d %0d %0d %0d %0d %0d",
                     eighths[0], eighths[1], eighths[2], eighths[3], eighths[4], eighths[5], eighths[6], eighths[7]));

      // Back-to-back accesses
      note("back-to-back accesses");
      wait_fab(10);
      burst.delete();
      for (int i = 0; i < 8; i++) begin
        t = new(1'b1, REG_SHAPE, test_rng.word());
        burst.push_back(t);
      end
      t = new(1'b0, REG_SHAPE, '0);
      burst.push_back(t);
      foreach (burst[i])
        ahb_q.push_back(burst[i]);
      foreach (burst[i]) begin
        ahb_wait(burst[i]);
        if (burst[i].resp != RESP_OKAY)
          fail($sformatf("burst access %0d answered %s", i, resp_name(burst[i].resp)));
        if (i < 4 && burst[i].waits != 0)
          fail($sformatf("burst write %0d took %0d wait states with room in the crossing", i, burst[i].waits));
        if (burst[i].write)
          model_write(burst[i].addr, burst[i].wdata);
        else
          check_read(burst[i].addr, burst[i].rdata, burst[i], "read after a burst of writes");
      end
      burst.delete();
      for (int i = 0; i < 12; i++) begin
        case (i % 3)
          0: t = new(1'b1, REG_SHAPE, test_rng.word());
          1: t = new(1'b0, REG_SHAPE, '0);
          default: t = new(1'b0, REG_ID, '0);
        endcase
        burst.push_back(t);
      end
      foreach (burst[i])
        ahb_q.push_back(burst[i]);
      foreach (burst[i]) begin
        ahb_wait(burst[i]);
        if (burst[i].resp != RESP_OKAY)
          fail($sformatf("mixed burst access %0d answered %s", i, resp_name(burst[i].resp)));
        if (burst[i].addr == REG_ID && burst[i].waits != 0)
          fail("ID read in a burst took wait states");
        if (burst[i].write)
          model_write(burst[i].addr, burst[i].wdata);
        else
          check_read(burst[i].addr, burst[i].rdata, burst[i], "read in a mixed burst");
      end

      // Transfer types, select and ready
      note("IDLE, BUSY and SEQ transfers, HSEL and HREADY low");
      reg_write(REG_SHAPE, shape_word(3, 3, 3));
      t = new(1'b1, REG_SHAPE, shape_word(4, 4, 4));
      t.trans = 2'b00;
      ahb_access(t);
      t = new(1'b1, REG_SHAPE, shape_word(5, 5, 5));
      t.trans = 2'b01;
      ahb_access(t);
      t = new(1'b1, REG_CTRL, 32'h1);
      t.trans = 2'b01;
      ahb_access(t);
      t = new(1'b1, REG_SHAPE, shape_word(6, 6, 6));
      t.select = 1'b0;
      ahb_access(t);
      wait_fab(10);
      read_check(REG_SHAPE, "SHAPE after IDLE, BUSY and unselected writes");
      status_check("STATUS after a BUSY transfer to CTRL");
      other = new(1'b1, REG_SHAPE, shape_word(7, 7, 7));
      other.select = 1'b0;
      other.other_waits = 3;
      t = new(1'b1, REG_SHAPE, shape_word(8, 8, 8));
      ahb_q.push_back(other);
      ahb_q.push_back(t);
      ahb_wait(t);
      if (t.resp != RESP_OKAY)
        fail("write behind another slave's wait states failed");
      model_write(REG_SHAPE, t.wdata);
      read_check(REG_SHAPE, "SHAPE written behind another slave's wait states");
      t = new(1'b1, REG_SHAPE, shape_word(9, 9, 1));
      t.trans = 2'b11;
      ahb_access(t);
      if (t.resp != RESP_OKAY)
        fail("SEQ write failed");
      model_write(REG_SHAPE, t.wdata);
      t = new(1'b0, REG_SHAPE, '0);
      t.trans = 2'b11;
      ahb_access(t);
      if (t.resp != RESP_OKAY)
        fail("SEQ read failed");
      else
        check_read(REG_SHAPE, t.rdata, t, "SEQ read");
      ahb_idle_select = 1'b0;
      reg_write(REG_SHAPE, shape_word(10, 10, 2));
      read_check(REG_SHAPE, "SHAPE with HSEL low between transfers");
      read_check(REG_ID, "ID with HSEL low between transfers");
      ahb_idle_select = 1'b1;

      // Fabric clock stopped, then accesses go on
      note("fabric clock stopped while idle");
      fab_run = 1'b0;
      wait_core(400);
      fab_run = 1'b1;
      read_check(REG_SHAPE, "SHAPE after the fabric clock stopped");

      // More writes than the crossing holds
      note("crossing full");
      wait_fab(10);
      burst.delete();
      for (int i = 0; i < 12; i++) begin
        t = new(1'b1, i % 2 == 0 ? REG_SHAPE : REG_STATUS, test_rng.word() & (i % 2 == 0 ? 32'hFFFF_FFFF : 32'hFFFF_FFF1));
        burst.push_back(t);
      end
      foreach (burst[i])
        ahb_q.push_back(burst[i]);
      foreach (burst[i]) begin
        ahb_wait(burst[i]);
        if (burst[i].resp != RESP_OKAY)
          fail($sformatf("write %0d of a long burst answered %s", i, resp_name(burst[i].resp)));
        if (i < 4 && burst[i].waits != 0)
          fail($sformatf("write %0d of a long burst took %0d wait states", i, burst[i].waits));
        model_write(burst[i].addr, burst[i].wdata);
      end
      check_registers("after a long burst");
    endtask

    task test_core_reset();
      real phases[4];
      glb_job a;
      glb_job b;
      glb_job c;
      ahb_txn t;
      ahb_txn first;
      fill_line_t lines[$];
      int base;
      int resp;
      watchdog_ns = 80000.0;
      phases = '{0.08, 0.33, 0.58, 0.83};
      for (int i = 0; i < 4; i++) begin
        quiet_links();
        note($sformatf("core reset %0d at %0.2f of the core_clk period", i + 1, phases[i]));
        if (i == 3) begin
          // The largest legal shape starts; only its first lines are sent
          a = new_job(8, 255, max_width(columns), 0);
          b = new_job(1, 4, 8, 0);
          c = new_job(1, 2, 4, i % 2);
          job_start(a);
          lines.delete();
          a.fill_order(lines);
          lines = lines[0:599];
          push_lines(lines, 0, 1);
          wait_core(800);
        end else begin
          a = new_job(2, 6, 8, 0);
          b = new_job(1, 4, 8, 0);
          c = new_job(1, 2, 4, i % 2);
          job_expect(a);
          job_start(a);
          job_fill(a, 0, 1);
          job_fill(b, 0, 0);
          base = drain_count;
          while (drain_count < base + 6)
            @(posedge core_clk);
        end
        if (fill_valid !== 1'b1 || drain_ready !== 1'b1)
          fail("the links are not busy at the core reset");

        if (i == 1) begin
          // A read in progress at the reset ends with ERROR once the reset reaches the crossing at
          // fab_clk edge 3. An answer before that is the STATUS of the running job.
          t = new(1'b0, REG_STATUS, '0);
          ahb_q.push_back(t);
          while (t.addr_t < 0.0)
            @(posedge fab_clk);
          core_reset_assert(phases[i]);
          ahb_wait(t);
          note($sformatf("read in progress answered %s at fab_clk edge %0d of the reset", resp_name(t.resp),
                         t.done_edge - core_reset_fab_edge_min + 1));
          if (t.done_t < core_rst_fall_t && t.resp != RESP_OKAY)
            fail($sformatf("a read finished before the core reset answered %s", resp_name(t.resp)));
          if (t.done_edge >= core_reset_fab_edge_max + 3 && t.resp != RESP_ERROR)
            fail($sformatf("a read in progress at the core reset answered %s", resp_name(t.resp)));
          if (t.resp == RESP_ERROR && t.done_edge < core_reset_fab_edge_min + 4)
            fail("a read in progress ended with ERROR before the core reset reached the crossing");
          if (t.resp == RESP_OKAY && t.rdata[0] !== 1'b1)
            fail($sformatf("a read answered before the core reset reached the crossing shows STATUS %h", t.rdata));
        end else begin
          core_reset_assert(phases[i]);
        end

        // The next job's beats are offered through the reset
        job_fill(c, 0, 0);
        wait_crossing_reset();
        error_access(1'b0, REG_STATUS, '0, 3'd2, "read of STATUS in core reset");
        read_check(REG_ID, "ID in core reset");
        error_access(1'b1, REG_SHAPE, c.shape(), 3'd2, "write of SHAPE in core reset");
        wait_core(4 * i);

        case (i)
          0: first = new(1'b0, REG_STATUS, '0);
          1: first = new(1'b1, REG_SHAPE, c.shape());
          2: first = new(1'b0, REG_SHAPE, '0);
          default: first = new(1'b1, REG_CTRL, 32'h1);
        endcase
        core_reset_release(first);
        ahb_wait(first);
        if (first.resp == RESP_OKAY) begin
          if (first.write)
            model_write(first.addr, first.wdata);
          else
            check_read(first.addr, first.rdata, first, "access in the first cycle after the core reset");
        end else if (first.resp != RESP_ERROR) begin
          fail($sformatf("access in the first cycle after the core reset answered %s", resp_name(first.resp)));
        end
        note($sformatf("access in the first fabric cycle after the release answered %s", resp_name(first.resp)));
        for (int k = 0; k < 3; k++)
          loose_access(1'b0, REG_STATUS, '0, "STATUS soon after the core reset", resp);
        wait_fab(6);
        check_registers("after core reset");
        if (st_shape_error) begin
          reg_write(REG_STATUS, STATUS_SHAPE_ERROR);
          status_check("after clearing SHAPE_ERROR");
        end
        job_expect(c);
        job_start(c);
        job_finish(c, 1'b0, 1'b0);
      end
    endtask

    // A transfer in the first two fabric cycles after the release is ignored with a zero-wait OKAY
    task ignored_after_release(ahb_txn t);
      ahb_wait(t);
      if (t.resp != RESP_OKAY || t.waits != 0 || (!t.write && t.rdata !== 32'h0))
        fail($sformatf("%s of %h just after the fabric reset answered %s after %0d wait states",
                       t.write ? "write" : "read", t.addr, resp_name(t.resp), t.waits));
    endtask

    task test_fab_reset();
      glb_job a;
      glb_job b;
      ahb_txn t;
      ahb_txn first;
      ahb_txn second;
      logic [31:0] posted;
      logic [31:0] data;
      watchdog_ns = 80000.0;

      // Fabric reset in mid-job with traffic on both links
      note("fabric reset in mid-job");
      quiet_links();
      fill_gap_pct = 20;
      fill_junk = 1'b1;
      drain_low_pct = 20;
      a = new_job(3, 5, 10, 0);
      job_expect(a);
      job_start(a);
      job_fill(a, 20, 1);
      while (drain_count < job_drain_end[a.id] - 2 * a.height * a.width + 10)
        @(posedge core_clk);

      // A write posted just before the reset is executed or lost
      posted = shape_word(5, 3, 2);
      t = new(1'b1, REG_SHAPE, posted);
      ahb_access(t);
      if (t.resp != RESP_OKAY)
        fail("posted write before the fabric reset failed");
      #((200 + test_rng.range(0, 2000)) * 1ps);
      drive_fab_reset(1'b0);
      wait_fab_reset();
      t = new(1'b1, REG_SHAPE, shape_word(9, 9, 1));
      ahb_access(t);
      if (t.resp != RESP_OKAY || t.waits != 0)
        fail($sformatf("a write in fabric reset answered %s after %0d wait states, not a zero-wait OKAY", resp_name(t.resp),
                       t.waits));
      t = new(1'b0, REG_SHAPE, '0);
      ahb_access(t);
      if (t.resp != RESP_OKAY || t.waits != 0 || t.rdata !== 32'h0)
        fail($sformatf("a read in fabric reset answered %s, %h after %0d wait states, not a zero-wait OKAY and 0",
                       resp_name(t.resp), t.rdata, t.waits));
      wait_fab(3);
      first = new(1'b1, REG_SHAPE, shape_word(11, 4, 4));
      second = new(1'b1, REG_SHAPE, shape_word(12, 5, 5));
      fab_reset_release(first, second);
      ignored_after_release(first);
      ignored_after_release(second);
      wait_fab(8);
      reg_read(REG_SHAPE, data, t);
      if (data !== shape_read(posted) && data !== shape_read(a.shape()))
        fail($sformatf("SHAPE reads %h after the fabric reset", data));
      st_shape = data;
      if (data === shape_read(posted))
        note("the write posted before the fabric reset was executed");
      else
        note("the write posted before the fabric reset was lost");
      status_check("STATUS after the fabric reset");
      job_finish(a, 1'b1, 1'b0);

      // A read in progress at the fabric reset, then the fabric clock stops
      note("fabric reset during a read, fabric clock stopped");
      quiet_links();
      b = new_job(2, 4, 12, 1);
      job_expect(b);
      job_start(b);
      job_fill(b, 0, 0);
      wait_core(300);
      t = new(1'b0, REG_STATUS, '0);
      ahb_q.push_back(t);
      while (t.addr_t < 0.0)
        @(posedge fab_clk);
      #(0.3ns);
      drive_fab_reset(1'b0);
      ahb_wait(t);
      if (t.resp == RESP_OKAY)
        check_read(REG_STATUS, t.rdata, t, "read answered before the fabric reset idled the port");
      wait_fab(4);
      first = new(1'b1, REG_SHAPE, shape_word(13, 6, 6));
      second = new(1'b0, REG_STATUS, '0);
      fab_reset_release(first, second);
      ignored_after_release(first);
      ignored_after_release(second);
      wait_fab(8);
      read_check(REG_SHAPE, "SHAPE after the second fabric reset");
      status_check("STATUS after the second fabric reset");
      fab_run = 1'b0;
      wait_core(600);
      fab_run = 1'b1;
      job_finish(b, 1'b1, 1'b0);

      // Fabric reset while idle leaves the core registers
      note("fabric reset while idle");
      drive_fab_reset(1'b0);
      wait_fab(3);
      first = new(1'b1, REG_SHAPE, shape_word(1, 1, 1));
      second = new(1'b1, REG_CTRL, 32'h1);
      fab_reset_release(first, second);
      ignored_after_release(first);
      ignored_after_release(second);
      wait_fab(8);
      check_registers("after a fabric reset while idle");
      run_job(new_job(1, 2, 5, 0), 0, 0);

      // Reset the fabric side with the crossing's pointers at each position
      // Writes done 10 cycles before have been executed. A core side left out of the reset would execute old entries again.
      note("fabric resets after 1 to 8 writes");
      for (int writes = 1; writes <= 8; writes++) begin
        for (int i = 1; i <= writes; i++)
          reg_write(REG_SHAPE, shape_word(i, writes, 1 + (i + writes) % 8));
        wait_fab(10);
        drive_fab_reset(1'b0);
        wait_fab(4);
        first = new(1'b1, REG_SHAPE, shape_word(2, 2, 2));
        second = new(1'b1, REG_CTRL, 32'h1);
        fab_reset_release(first, second);
        ignored_after_release(first);
        ignored_after_release(second);
        wait_fab(8);
        check_registers($sformatf("after %0d writes and a fabric reset", writes));
      end
    endtask

    task test_idle_reset();
      glb_job a;
      ahb_txn first;
      int resp;
      watchdog_ns = 40000.0;
      quiet_links();
      for (int i = 0; i < 2; i++) begin
        note($sformatf("core reset %0d while idle after a finished job", i + 1));
        a = new_job(2, 2, 4, 0);
        job_expect(a);
        job_start(a);
        job_fill(a, 0, i);
        job_finish(a, 1'b0, 1'b1);
        if (i == 1) begin
          reg_write(REG_SHAPE, shape_word(0, 1, 1));
          reg_write(REG_CTRL, 32'h1);
        end
        wait_core(60);
        status_check("STATUS before the reset");
        core_reset_assert(i == 0 ? 0.21 : 0.67);
        wait_core(20);
        first = new(1'b0, REG_STATUS, '0);
        core_reset_release(first);
        ahb_wait(first);
        if (first.resp == RESP_OKAY)
          check_read(REG_STATUS, first.rdata, first, "STATUS in the first cycle after the release");
        else if (first.resp != RESP_ERROR)
          fail($sformatf("STATUS in the first cycle after the release answered %s", resp_name(first.resp)));
        for (int k = 0; k < 6; k++)
          loose_access(1'b0, REG_STATUS, '0, "STATUS soon after the release", resp);
        check_registers("after a core reset while idle");
      end

      // Reset once more with the synchronizers bypassed in scan mode
      note("core reset with scan_mode high");
      drive_scan_mode(1'b1);
      wait_core(4);
      if (fill_ready !== 1'b1)
        fail("fill_ready is not high while idle with scan_mode high");
      core_reset_assert(0.4);
      wait_core(11);
      if (fill_ready !== 1'b0 || drain_valid !== 1'b0)
        fail("fill_ready or drain_valid is high in a core reset with scan_mode high");
      core_reset_release(null);
      wait_core(4);
      drive_scan_mode(1'b0);
      wait_core(4);
      check_registers("after a core reset with scan_mode high");
      run_job(new_job(2, 3, 6, 1), 0, 0);
    endtask

    // Start one scenario's job. A job whose lines the scenario before has queued comes with queued set.
    task run_scenario(scenario_t s, glb_job j, bit queued, int hold, output longint start_edge);
      if (!queued) begin
        if (s.start_order == 1) begin
          scenario_fill(s, j);
          while (fill_q.size() > 0)
            @(posedge core_clk);
        end else if (s.start_order == 2) begin
          scenario_fill(s, j);
          wait_link_holds(100, 20000);
          note($sformatf("link holds with %0d beats queued", fill_q.size()));
        end
      end
      job_expect(j);
      job_start(j);
      start_edge = core_edges;
      if (hold > 0)
        drain_pause = hold;
      if (!queued && s.start_order == 0)
        scenario_fill(s, j);
    endtask

    task test_scoreboard();
      scenario_t list[$];
      glb_job j;
      glb_job next;
      bit queued;
      longint boundary;
      longint start_edge;
      watchdog_ns = 150000.0;
      scoreboard_scenarios(list);
      select_scenarios(list);
      next = null;
      foreach (list[i]) begin
        note($sformatf("scenario %s: G %0d, H %0d, W %0d", list[i].name, list[i].groups, list[i].height, list[i].width));
        quiet_links();
        scenario_links(list[i]);
        queued = next != null;
        j = queued ? next : scenario_job(list[i]);
        next = null;
        if (list[i].hold_sweep > 0) begin
          // Find the first drain beat with drain_ready high, then release a held drain_ready around it
          run_scenario(list[i], j, queued, 0, start_edge);
          job_finish(j, 1'b0, 1'b0);
          boundary = job_first_edge[j.id] - start_edge;
          note($sformatf("first drain beat %0d cycles after START", boundary));
          for (int k = -4; k <= 2 * list[i].hold_sweep - 4; k++) begin
            j = scenario_job(list[i]);
            run_scenario(list[i], j, 1'b0, int'(boundary) + k, start_edge);
            job_finish(j, 1'b0, 1'b0);
          end
        end else begin
          run_scenario(list[i], j, queued, 0, start_edge);
          if (list[i].queue_next != 0 && i + 1 < list.size()) begin
            next = scenario_job(list[i + 1]);
            scenario_fill(list[i + 1], next);
          end
          job_finish(j, 1'b1, 1'b0);
        end
        clear_tag_error();
      end

      // One column wider than the widest legal job starts nothing
      quiet_links();
      reg_write(REG_SHAPE, shape_word(max_width(columns) + 1, 2, 8));
      reg_write(REG_CTRL, 32'h1);
      status_check("after START one pixel wider than the widest legal job");
      reg_write(REG_STATUS, STATUS_SHAPE_ERROR);
      status_check("after clearing SHAPE_ERROR");
    endtask

    // Keep only the scenarios whose name starts with +scenario=NAME, or the one named exactly NAME,
    // to repeat some of them
    function void select_scenarios(ref scenario_t list[$]);
      string prefix;
      scenario_t kept[$];
      if (!$value$plusargs("scenario=%s", prefix))
        return;
      foreach (list[i]) begin
        if (list[i].name == prefix)
          kept.push_back(list[i]);
      end
      if (kept.size() == 0) begin
        foreach (list[i]) begin
          if (list[i].name.substr(0, prefix.len() - 1) == prefix)
            kept.push_back(list[i]);
        end
      end
      list = kept;
      note($sformatf("%0d scenarios start with %s", list.size(), prefix));
    endfunction

    function glb_job scenario_job(scenario_t s);
      return new_job(s.groups, s.height, s.width > max_width(columns) ? max_width(columns) : s.width, s.data_kind);
    endfunction

  endclass

  // Port trace for comparing two builds
  bit port_trace = 1'b0;

  always @(core_pre) begin
    if (port_trace) begin
      if (fill_valid === 1'b1 && fill_ready === 1'b1)
        $display("TRACE %0d fill %h %h", core_edges, fill_tag, fill_data);
      if (drain_valid === 1'b1 && drain_ready === 1'b1)
        $display("TRACE %0d drain %h", core_edges, drain_data);
    end
  end

  always @(fab_pre) begin
    if (port_trace)
      $display("TRACE %0d ahb %b %b %h", fab_edges, ahb_hreadyout, ahb_hresp, ahb_hrdata);
  end

  bench_steps steps;

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    port_trace = $test$plusargs("trace");
    data_rng = new(seed, 1);
    traffic_rng = new(seed, 2);
    test_rng = new(seed, 3);
    $display("glb_tile_tb: test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period, FAB_PERIOD);

    steps = new;
    steps.power_on_reset();
    steps.check_id();
    steps.check_registers("after power-on reset");

    case (test_name)
      "workload": steps.test_workload();
      "limits": steps.test_limits();
      "random": steps.test_random();
      "ahb": steps.test_ahb();
      "core_reset": steps.test_core_reset();
      "fab_reset": steps.test_fab_reset();
      "idle_reset": steps.test_idle_reset();
      "scoreboard": steps.test_scoreboard();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    steps.wait_core(20);
    if (drain_q.size() != 0)
      fail($sformatf("%0d drain beats never arrived", drain_q.size()));
    $display("%t %s finished with %0d errors", $realtime, test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #(1ns);
    while ($realtime < watchdog_ns)
      #(1000ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
