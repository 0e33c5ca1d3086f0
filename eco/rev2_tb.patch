--- a/tb/glb_ref_pkg.sv
+++ b/tb/glb_ref_pkg.sv
@@ -28,6 +28,10 @@
   localparam logic [31:0] STATUS_DONE = 32'h2;
   localparam logic [31:0] STATUS_TAG_ERROR = 32'h4;
   localparam logic [31:0] STATUS_SHAPE_ERROR = 32'h8;
+  localparam logic [31:0] STATUS_DRAIN_STALL = 32'h10;
+
+  // A STATUS read executed this many core cycles after a held drain beat shows DRAIN_STALL
+  localparam int DRAIN_STALL_DELAY = 2;
 
   localparam logic [31:0] SHAPE_FIELDS = 32'h000F_FF3F;
 
@@ -40,8 +44,10 @@
 
   // Register values
 
+  localparam logic [7:0] REVISION = 8'd2;
+
   function automatic logic [31:0] id_value(int columns);
-    return 32'h474C_0100 | 32'(columns);
+    return {16'h474C, REVISION, 8'(columns)};
   endfunction
 
   function automatic logic [31:0] shape_word(int width, int height, int groups);
--- a/tb/glb_tile_tb.sv
+++ b/tb/glb_tile_tb.sv
@@ -149,6 +149,113 @@
     end
   end
 
+  // Held drain beats and clears of STATUS.DRAIN_STALL
+
+  // Half the time precision, as the margin in comparisons of edge times
+  localparam realtime TIME_STEP = 0.0005;
+
+  // Runs of consecutive core_clk edges at which drain_valid was high and drain_ready low, by the
+  // time of their first and last edge
+  realtime stall_first_t[$];
+  realtime stall_last_t[$];
+  realtime stall_dropped_t = -1.0;
+  longint stall_last_edge = -2;
+  int stall_edges = 0;
+  int ready_low_edges = 0;
+
+  // Clears by a write of 1 or by the core reset, from the time that the write is issued until a
+  // later read shows that the core has executed it (-1 until then)
+  realtime clear_from_t[$];
+  realtime clear_until_t[$];
+
+  always @(core_pre) begin
+    if (drain_valid === 1'b1 && drain_ready === 1'b0) begin
+      if (stall_last_edge == core_edges && stall_last_t.size() > 0) begin
+        stall_last_t[stall_last_t.size() - 1] = $realtime + SAMPLE_LEAD;
+      end else begin
+        stall_first_t.push_back($realtime + SAMPLE_LEAD);
+        stall_last_t.push_back($realtime + SAMPLE_LEAD);
+      end
+      stall_last_edge = core_edges + 1;
+      stall_edges++;
+    end else if (drain_ready === 1'b0) begin
+      ready_low_edges++;
+    end
+
+    // Keep the recent runs and the last edge of those dropped
+    if (stall_first_t.size() > 1024) begin
+      void'(stall_first_t.pop_front());
+      stall_dropped_t = stall_last_t.pop_front();
+    end
+  end
+
+  function automatic void stall_clear(realtime from_t, realtime until_t);
+    clear_from_t.push_back(from_t);
+    clear_until_t.push_back(until_t);
+    if (clear_from_t.size() > 16) begin
+      void'(clear_from_t.pop_front());
+      void'(clear_until_t.pop_front());
+    end
+  endfunction
+
+  // Last stall edge at or before t, or -1 where there is none
+  function automatic realtime stall_edge_before(realtime t);
+    for (int i = stall_first_t.size() - 1; i >= 0; i--) begin
+      if (stall_first_t[i] <= t + TIME_STEP) begin
+        if (stall_last_t[i] <= t + TIME_STEP)
+          return stall_last_t[i];
+        return stall_first_t[i] + core_period * $floor((t + TIME_STEP - stall_first_t[i]) / core_period);
+      end
+    end
+    if (stall_dropped_t > t + TIME_STEP)
+      fail("the record of held drain beats is too short for a STATUS check");
+    return stall_dropped_t;
+  endfunction
+
+  // Whether one run of stall edges takes in every core_clk edge from from_t to before until_t
+  function automatic bit stall_held(realtime from_t, realtime until_t);
+    for (int i = stall_first_t.size() - 1; i >= 0; i--) begin
+      if (stall_first_t[i] <= from_t + TIME_STEP)
+        return stall_last_t[i] + core_period > until_t - TIME_STEP;
+    end
+    return 1'b0;
+  endfunction
+
+  // DRAIN_STALL as a STATUS read issued at issued_t and answered at answered_t must show it, and
+  // whether the bench knows it. The read executes between the two times, after every clear issued
+  // before it, and shows every edge at least DRAIN_STALL_DELAY cycles before it.
+  function automatic void stall_status(realtime issued_t, realtime answered_t, output bit known, output bit value);
+    int k;
+    realtime delay;
+    realtime from_t;
+    realtime until_t;
+    realtime seen_t;
+    realtime last_t;
+    delay = DRAIN_STALL_DELAY * core_period;
+    from_t = -1.0e9;
+    until_t = -1.0e9;
+
+    // Find the last clear issued before the read, and bound its execution by the answer
+    k = clear_from_t.size() - 1;
+    while (k >= 0 && clear_from_t[k] >= issued_t)
+      k--;
+    if (k >= 0) begin
+      if (clear_until_t[k] < 0.0)
+        clear_until_t[k] = answered_t;
+      from_t = clear_from_t[k];
+      until_t = clear_until_t[k];
+    end
+
+    // Set by an edge after the clear that the read must show, or by a beat held through every cycle
+    // in which the clear can execute, because the edge of the clear itself then sets the bit
+    seen_t = stall_edge_before(issued_t - delay);
+    value = (seen_t >= 0.0 && seen_t >= until_t) || (k >= 0 && stall_held(from_t - delay, answered_t));
+
+    // Clear when no edge from delay cycles before the clear to the answer was a stall
+    last_t = stall_edge_before(answered_t - 2.0 * TIME_STEP);
+    known = value || last_t < 0.0 || last_t < from_t - delay;
+  endfunction
+
   // Resets and the checks they enable
 
   localparam realtime SYNC_WINDOW = 0.050;
@@ -246,6 +353,10 @@
     end else if (level === 1'b1 && core_rst_level === 1'b0 && $realtime - core_rst_fall_t < 4.0 * FAB_PERIOD) begin
       fail($sformatf("core_rst_n released %0.3f ns after it fell, under 4 fab_clk cycles", $realtime - core_rst_fall_t));
     end
+
+    // Count the core reset as a clear of DRAIN_STALL at its release, since no beat is offered in between
+    if (level === 1'b1 && core_rst_level === 1'b0)
+      stall_clear($realtime, $realtime);
     core_rst_level = level;
     ->core_rst_drive;
   endfunction
@@ -572,6 +683,8 @@
   int drain_pause_min = 0;
   int drain_pause_max = 0;
   int drain_pause = 0;
+  int drain_idle_low_pct = 0;
+  bit drain_single_stall = 1'b0;
 
   // A hold at a full partial-sum buffet, in progress before the last drain read of a row, ends with
   // the row's shrink. drain_valid first shows the low half of the row's last line at edge
@@ -679,6 +792,13 @@
       if (drain_pause > 0) begin
         drain_pause--;
         drain_ready = 1'b0;
+      end else if (drain_single_stall && drain_valid === 1'b1) begin
+        // Hold the beat now offered for one edge
+        drain_single_stall = 1'b0;
+        drain_ready = 1'b0;
+      end else if (drain_idle_low_pct > 0) begin
+        // Lower drain_ready only while no beat is offered, so that every beat is taken at its first edge
+        drain_ready = drain_valid === 1'b1 || !traffic_rng.chance(drain_idle_low_pct);
       end else if (drain_pause_permille > 0 && traffic_rng.range(0, 999) < drain_pause_permille) begin
         drain_pause = traffic_rng.range(drain_pause_min, drain_pause_max);
         drain_ready = 1'b0;
@@ -913,8 +1033,10 @@
     // Expected STATUS for a read issued at issued_t and answered at answered_t, with a mask of the bits known
     function void predict_status(realtime issued_t, realtime answered_t, output logic [31:0] value, output logic [31:0] known);
       realtime end_t;
+      bit stall_known;
+      bit stall_value;
       value = '0;
-      known = 32'hFFFF_FFF0;
+      known = 32'hFFFF_FFE0;
       if (st_running) begin
         end_t = job_end_t.exists(st_job) ? job_end_t[st_job] : -1.0;
         if (end_t < 0.0 || end_t > answered_t) begin
@@ -938,6 +1060,11 @@
       known |= STATUS_SHAPE_ERROR;
       if (st_shape_error)
         value |= STATUS_SHAPE_ERROR;
+      stall_status(issued_t, answered_t, stall_known, stall_value);
+      if (stall_known)
+        known |= STATUS_DRAIN_STALL;
+      if (stall_value)
+        value |= STATUS_DRAIN_STALL;
     endfunction
 
     // Fill and drain queues
@@ -1030,6 +1157,8 @@
       fill_junk = 1'b0;
       fill_withdraw_pct = 0;
       drain_low_pct = 0;
+      drain_idle_low_pct = 0;
+      drain_single_stall = 1'b0;
       drain_pause_permille = 0;
       drain_pause = 0;
       drain_row_hold_min = 0;
@@ -1089,7 +1218,7 @@
         fail($sformatf("write of %h to %h: %s", data, addr, resp_name(t.resp)));
       else if (idle && t.waits != 0)
         fail($sformatf("write to %h with an idle crossing took %0d wait states", addr, t.waits));
-      model_write(addr, data);
+      model_write(addr, data, t.addr_t);
     endtask
 
     task reg_read(logic [11:0] addr, output logic [31:0] data, output ahb_txn t);
@@ -1109,8 +1238,9 @@
         fail($sformatf("read of %h took %0d wait states", addr, t.waits));
     endtask
 
-    // Effect of an accepted write on the expected registers
-    function void model_write(logic [11:0] addr, logic [31:0] data);
+    // Effect of an accepted write on the expected registers. A clear of DRAIN_STALL takes effect no
+    // sooner than issued_t, or than the oldest access that may still wait where that is not given.
+    function void model_write(logic [11:0] addr, logic [31:0] data, realtime issued_t = -1.0);
       case (addr)
         REG_SHAPE: st_shape = data;
         REG_STATUS: begin
@@ -1120,6 +1250,8 @@
             st_tag_t = -1.0;
           if (data[3])
             st_shape_error = 1'b0;
+          if (data[4])
+            stall_clear(issued_t >= 0.0 ? issued_t : $realtime - 64.0 * FAB_PERIOD, -1.0);
         end
         REG_CTRL: begin
           if (data[0] && !st_running) begin
@@ -1228,7 +1360,7 @@
         fail($sformatf("%s: ERROR more than 4 fabric cycles after the core reset release", where));
       if (t.resp == RESP_OKAY) begin
         if (write)
-          model_write(addr, data);
+          model_write(addr, data, t.addr_t);
         else
           check_read(addr, t.rdata, t, where);
       end else if (t.resp != RESP_ERROR) begin
@@ -1553,11 +1685,14 @@
       logic [31:0] data;
       ahb_txn t;
       reg_read(REG_ID, data, t);
-      if (data[31:8] !== 24'h474C01 || data[7:0] < 6 || data[7:0] > 10) begin
+      if (data[31:16] !== 16'h474C || data[7:0] < 6 || data[7:0] > 10) begin
         fail($sformatf("ID reads %h", data));
       end else begin
         columns = int'(data[7:0]);
-        note($sformatf("ID %h, %0d columns, %0d lines a pixel", data, columns, lines_per_pixel(columns)));
+        if (data[15:8] !== REVISION)
+          fail($sformatf("ID reads %h, revision %0d, expected %0d", data, data[15:8], REVISION));
+        note($sformatf("ID %h, revision %0d, %0d columns, %0d lines a pixel", data, data[15:8], columns,
+                       lines_per_pixel(columns)));
       end
     endtask
 
@@ -1582,7 +1717,7 @@
       if (write.resp != RESP_OKAY)
         fail($sformatf("%s: write to %h answered %s", where, write_addr, resp_name(write.resp)));
       else
-        model_write(write_addr, write_data);
+        model_write(write_addr, write_data, write.addr_t);
       ahb_wait(read);
       if (read.resp != RESP_OKAY)
         fail($sformatf("%s: read of %h answered %s", where, read_addr, resp_name(read.resp)));
@@ -2030,7 +2165,7 @@
           fail($sformatf("write %0d of a long burst answered %s", i, resp_name(burst[i].resp)));
         if (i < 4 && burst[i].waits != 0)
           fail($sformatf("write %0d of a long burst took %0d wait states", i, burst[i].waits));
-        model_write(burst[i].addr, burst[i].wdata);
+        model_write(burst[i].addr, burst[i].wdata, burst[i].addr_t);
       end
       check_registers("after a long burst");
     endtask
@@ -2320,6 +2455,334 @@
       run_job(new_job(2, 3, 6, 1), 0, 0);
     endtask
 
+    // DRAIN_STALL
+
+    // Read STATUS where the bench knows DRAIN_STALL, and check the read against it
+    task stall_check(bit expected, string where);
+      logic [31:0] data;
+      ahb_txn t;
+      reg_read(REG_STATUS, data, t);
+      if (t.resp != RESP_OKAY)
+        return;
+      stall_read_check(t, expected, where);
+    endtask
+
+    function void stall_read_check(ahb_txn t, bit expected, string where);
+      logic [31:0] value;
+      logic [31:0] known;
+      predict_status(t.addr_t, t.done_t, value, known);
+      if (known[4] !== 1'b1 || value[4] !== expected)
+        fail($sformatf("%s: the bench does not know DRAIN_STALL to be %0d at this read", where, expected));
+      check_read(REG_STATUS, t.rdata, t, where);
+      note($sformatf("%s: STATUS %h, %0d held drain edges so far", where, t.rdata, stall_edges));
+    endfunction
+
+    // Hold the next drain beat for exactly one edge
+    task hold_one_beat();
+      int start_count;
+      start_count = stall_edges;
+      drain_single_stall = 1'b1;
+      while (drain_single_stall)
+        @(posedge core_clk);
+      if (stall_edges != start_count + 1)
+        fail($sformatf("%0d held drain edges where one was driven", stall_edges - start_count));
+    endtask
+
+    // Hold drain_ready low until a beat is offered, and then for hold_cycles more
+    task hold_beat(int hold_cycles);
+      int waited;
+      drain_pause = 1 << 30;
+      waited = 0;
+      while (drain_valid !== 1'b1 && waited < STALL_LIMIT) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (drain_valid !== 1'b1)
+        fail("no drain beat was offered to hold");
+      wait_core(hold_cycles);
+    endtask
+
+    task test_drain_stall();
+      glb_job j;
+      ahb_txn write;
+      ahb_txn read;
+      int start_count;
+      int start_held;
+      watchdog_ns = 60000.0;
+      quiet_links();
+      read_check(REG_ID, "ID of revision 2");
+      stall_check(1'b0, "STATUS after power-on");
+
+      // Beats taken at their first edge, with drain_ready low only between beats
+      note("every drain beat taken at once, drain_ready low between beats");
+      drain_idle_low_pct = 60;
+      fill_gap_pct = 30;
+      start_count = ready_low_edges;
+      start_held = stall_edges;
+      j = new_job(2, 3, 6, 0);
+      job_expect(j);
+      job_start(j);
+      job_fill(j, 0, 0);
+      job_finish(j, 1'b1, 1'b0);
+      note($sformatf("drain_ready low at %0d edges without a beat", ready_low_edges - start_count));
+      if (ready_low_edges == start_count || stall_edges != start_held)
+        fail($sformatf("%0d edges with drain_ready low and %0d held beats, expected some and none", ready_low_edges - start_count,
+                       stall_edges - start_held));
+      stall_check(1'b0, "STATUS after a job with no held beat");
+
+      // One beat held for one edge
+      note("one drain beat held for one edge");
+      quiet_links();
+      j = new_job(1, 2, 4, 0);
+      job_expect(j);
+      job_start(j);
+      job_fill(j, 0, 0);
+      hold_one_beat();
+      stall_check(1'b1, "STATUS after one held edge");
+      job_finish(j, 1'b0, 1'b0);
+      stall_check(1'b1, "STATUS after the job");
+
+      // Writes of 0 leave it, a write of 1 clears it
+      note("writes to DRAIN_STALL");
+      reg_write(REG_STATUS, STATUS_DONE | STATUS_TAG_ERROR | STATUS_SHAPE_ERROR);
+      stall_check(1'b1, "STATUS after writing 1 to the other W1C bits");
+      write_then_read(REG_STATUS, STATUS_DRAIN_STALL, REG_STATUS, "clear DRAIN_STALL, then STATUS", write, read);
+      stall_read_check(read, 1'b0, "STATUS right after clearing DRAIN_STALL");
+      stall_check(1'b0, "STATUS after clearing DRAIN_STALL");
+
+      // A held beat sets it again once the clear is known to be done
+      note("one drain beat held after the clear");
+      j = new_job(1, 1, 3, 1);
+      job_expect(j);
+      job_start(j);
+      job_fill(j, 0, 0);
+      hold_one_beat();
+      stall_check(1'b1, "STATUS after a held edge that follows a clear");
+      job_finish(j, 1'b0, 1'b0);
+      reg_write(REG_STATUS, STATUS_DRAIN_STALL);
+      stall_check(1'b0, "STATUS after the second clear");
+
+      // A beat held in every cycle in which the clear can execute, so that the clear meets a set
+      note("drain beat held through a clearing write");
+      j = new_job(1, 2, 4, 1);
+      job_expect(j);
+      job_start(j);
+      job_fill(j, 0, 0);
+      hold_beat(8);
+      write_then_read(REG_STATUS, STATUS_DRAIN_STALL, REG_STATUS, "clear DRAIN_STALL while a beat is held, then STATUS",
+                      write, read);
+      stall_read_check(read, 1'b1, "STATUS right after a clear that met a held beat");
+      wait_core(6);
+      drain_pause = 0;
+      stall_check(1'b1, "STATUS after the held beat is taken");
+      job_finish(j, 1'b0, 1'b0);
+      reg_write(REG_STATUS, STATUS_DRAIN_STALL);
+      stall_check(1'b0, "STATUS after the last clear");
+      read_check(REG_ID, "ID at the end");
+    endtask
+
+    // Read STATUS from the first fabric edge after a core reset release until the read is answered
+    // OKAY, which must come within 4 fabric cycles of the release
+    task status_after_core_release(string where);
+      ahb_txn first;
+      int reads;
+      first = new(1'b0, REG_STATUS, '0);
+      core_reset_release(first);
+      ahb_wait(first);
+      note($sformatf("%s: STATUS at the first fabric edge after the release answered %s", where, resp_name(first.resp)));
+      reads = 1;
+      while (first.resp == RESP_ERROR && first.addr_t <= core_release_t + 4.0 * FAB_PERIOD) begin
+        first = new(1'b0, REG_STATUS, '0);
+        ahb_access(first);
+        reads++;
+      end
+      if (first.resp != RESP_OKAY)
+        fail($sformatf("%s: STATUS read %0d after the release answered %s", where, reads, resp_name(first.resp)));
+      else
+        stall_read_check(first, 1'b0, $sformatf("%s: first STATUS answered after the release (read %0d)", where, reads));
+    endtask
+
+    task test_stall_core_reset();
+      real phases[2];
+      glb_job a;
+      glb_job b;
+      glb_job c;
+      int base;
+      watchdog_ns = 60000.0;
+      phases = '{0.27, 0.71};
+      for (int i = 0; i < 2; i++) begin
+        quiet_links();
+        if (i == 0)
+          note("core reset 1 in mid-job, drain_ready low at random");
+        else
+          note("core reset 2 in mid-job, while a drain beat is held");
+        fill_gap_pct = 10;
+        a = new_job(2, 6, 8, 0);
+        b = new_job(1, 4, 8, 0);
+        c = new_job(1, 2, 4, 1);
+        job_expect(a);
+        job_start(a);
+        job_fill(a, 0, 0);
+        job_fill(b, 0, 0);
+        base = drain_count;
+        while (drain_count < base + 8)
+          @(posedge core_clk);
+        hold_one_beat();
+        stall_check(1'b1, "STATUS before the core reset");
+        drain_low_pct = 30;
+        base = drain_count;
+        while (drain_count < base + 8)
+          @(posedge core_clk);
+        if (i == 1)
+          hold_beat(3);
+        while (drain_valid !== 1'b1 && drain_count < job_drain_end[a.id])
+          @(posedge core_clk);
+        if (fill_q.size() == 0 || drain_valid !== 1'b1)
+          fail("the links are not busy at the core reset");
+        note($sformatf("drain_valid %b, drain_ready %b, fill_valid %b at the reset", drain_valid, drain_ready, fill_valid));
+
+        // Beats held at edges 1 and 2 of the reset must not set it after the reset
+        core_reset_assert(phases[i]);
+        job_fill(c, 0, 0);
+        wait_core(4);
+        drain_low_pct = 0;
+        drain_pause = 0;
+        wait_crossing_reset();
+        error_access(1'b0, REG_STATUS, '0, 3'd2, "read of STATUS in core reset");
+        wait_core(6);
+        status_after_core_release($sformatf("core reset %0d", i + 1));
+        check_registers("after the core reset");
+
+        // The next job runs with every beat taken at once, then one held edge sets the bit again
+        job_expect(c);
+        job_start(c);
+        job_finish(c, 1'b0, 1'b0);
+        stall_check(1'b0, "STATUS after a job with no held beat");
+      end
+
+      note("DRAIN_STALL after the core resets");
+      c = new_job(1, 1, 4, 0);
+      job_expect(c);
+      job_start(c);
+      job_fill(c, 0, 0);
+      hold_one_beat();
+      job_finish(c, 1'b0, 1'b0);
+      stall_check(1'b1, "STATUS after a held edge");
+      reg_write(REG_STATUS, STATUS_DRAIN_STALL);
+      stall_check(1'b0, "STATUS after the clear");
+    endtask
+
+    // Release the fabric reset with a write of 1 to DRAIN_STALL and three STATUS reads at the first four
+    // fabric edges after it. The first two are ignored, the third may be, and the fourth is answered.
+    task status_after_fab_release(bit expected, string where);
+      realtime delay;
+      ahb_txn clear;
+      ahb_txn second;
+      ahb_txn third;
+      ahb_txn fourth;
+      clear = new(1'b1, REG_STATUS, STATUS_DRAIN_STALL);
+      second = new(1'b0, REG_STATUS, '0);
+      third = new(1'b0, REG_STATUS, '0);
+      fourth = new(1'b0, REG_STATUS, '0);
+      @(posedge fab_clk);
+      ahb_q.push_back(clear);
+      ahb_q.push_back(second);
+      ahb_q.push_back(third);
+      ahb_q.push_back(fourth);
+      delay = 0.15 + 2.2 * test_rng.range(0, 1000) / 1000.0;
+      #(delay * 1ns);
+      drive_fab_reset(1'b1);
+      ahb_wait(fourth);
+      ignored_after_release(clear);
+      ignored_after_release(second);
+      if (second.addr_edge - clear.addr_edge != 1 || third.addr_edge - clear.addr_edge != 2)
+        fail($sformatf("%s: the accesses after the fabric release were not back to back", where));
+      if (third.resp != RESP_OKAY)
+        fail($sformatf("%s: STATUS read 3 fabric cycles after the release answered %s", where, resp_name(third.resp)));
+      else if (third.waits == 0 && third.rdata !== 32'h0)
+        fail($sformatf("%s: STATUS read 3 fabric cycles after the release returned %h with no wait state", where,
+                       third.rdata));
+      else if (third.waits != 0)
+        stall_read_check(third, expected, $sformatf("%s: STATUS read 3 fabric cycles after the release", where));
+      if (third.waits == 0)
+        note($sformatf("%s: STATUS read 3 fabric cycles after the release was ignored", where));
+      else
+        note($sformatf("%s: STATUS read 3 fabric cycles after the release was answered", where));
+      if (fourth.resp != RESP_OKAY || fourth.waits == 0)
+        fail($sformatf("%s: STATUS read after the release answered %s after %0d wait states", where, resp_name(fourth.resp),
+                       fourth.waits));
+      else
+        stall_read_check(fourth, expected, $sformatf("%s: STATUS read after the release", where));
+    endtask
+
+    // Assert the fabric reset, then write 1 to DRAIN_STALL and read STATUS while it is asserted
+    task fab_reset_with_clear(string where);
+      ahb_txn t;
+      #((200 + test_rng.range(0, 2000)) * 1ps);
+      drive_fab_reset(1'b0);
+      note($sformatf("%s: fab_rst_n asserted", where));
+      wait_fab_reset();
+      t = new(1'b1, REG_STATUS, STATUS_DRAIN_STALL);
+      ahb_access(t);
+      if (t.resp != RESP_OKAY || t.waits != 0)
+        fail($sformatf("%s: a write in fabric reset answered %s after %0d wait states", where, resp_name(t.resp), t.waits));
+      t = new(1'b0, REG_STATUS, '0);
+      ahb_access(t);
+      if (t.resp != RESP_OKAY || t.waits != 0 || t.rdata !== 32'h0)
+        fail($sformatf("%s: a STATUS read in fabric reset answered %s, %h after %0d wait states", where, resp_name(t.resp),
+                       t.rdata, t.waits));
+      wait_fab(2);
+    endtask
+
+    task test_stall_fab_reset();
+      glb_job a;
+      glb_job b;
+      watchdog_ns = 60000.0;
+
+      // Set by one held edge, then every beat taken at once through a fabric reset
+      note("fabric reset in mid-job with DRAIN_STALL set");
+      quiet_links();
+      fill_gap_pct = 20;
+      fill_junk = 1'b1;
+      a = new_job(3, 5, 10, 0);
+      job_expect(a);
+      job_start(a);
+      job_fill(a, 20, 0);
+      while (drain_count < 12)
+        @(posedge core_clk);
+      hold_one_beat();
+      stall_check(1'b1, "STATUS before the fabric reset");
+      fab_reset_with_clear("fabric reset 1");
+      status_after_fab_release(1'b1, "fabric reset 1");
+      if (drain_count >= job_drain_end[a.id])
+        fail("the job ended before the fabric reset was released");
+      stall_check(1'b1, "STATUS after fabric reset 1");
+      job_finish(a, 1'b1, 1'b0);
+
+      // Clear, then a fabric reset while idle leaves it clear
+      note("fabric reset while idle with DRAIN_STALL clear");
+      quiet_links();
+      reg_write(REG_STATUS, STATUS_DRAIN_STALL);
+      stall_check(1'b0, "STATUS after the clear");
+      fab_reset_with_clear("fabric reset 2");
+      status_after_fab_release(1'b0, "fabric reset 2");
+
+      // A beat held through a fabric reset sets it, since the core side runs on
+      note("drain beat held through a fabric reset");
+      b = new_job(1, 3, 6, 0);
+      job_expect(b);
+      job_start(b);
+      job_fill(b, 0, 0);
+      hold_beat(4);
+      fab_reset_with_clear("fabric reset 3");
+      status_after_fab_release(1'b1, "fabric reset 3");
+      drain_pause = 0;
+      job_finish(b, 1'b0, 1'b0);
+      stall_check(1'b1, "STATUS after the held beat is taken");
+      reg_write(REG_STATUS, STATUS_DRAIN_STALL);
+      stall_check(1'b0, "STATUS after the last clear");
+    endtask
+
     // Start one scenario's job. A job whose lines the scenario before has queued comes with queued set.
     task run_scenario(scenario_t s, glb_job j, bit queued, int hold, output longint start_edge);
       if (!queued) begin
@@ -2462,6 +2925,9 @@
       "fab_reset": steps.test_fab_reset();
       "idle_reset": steps.test_idle_reset();
       "scoreboard": steps.test_scoreboard();
+      "drain_stall": steps.test_drain_stall();
+      "stall_core_reset": steps.test_stall_core_reset();
+      "stall_fab_reset": steps.test_stall_fab_reset();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
