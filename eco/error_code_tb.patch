--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=backpressure +tags=192",
       "+test=tap +tags=192",
       "+test=reset +tags=192",
-      "+test=restore +tags=192",
+      "+test=restore +metal_tests=metal_first,metal_done,metal_after_done,metal_clean,metal_reset,metal_last_response,metal_order +tags=192",
       "+test=fills +tags=192",
       "+test=random +seed=1 +tags=192",
       "+test=random +seed=2 +tags=192",
--- /dev/null
+++ b/tb/pdr_metal_status.svh
@@ -0,0 +1,190 @@
+// Error code of the metal revision
+
+  localparam int CLOSE_CAUSES = 4;
+  localparam int SHARE_SETTLE = 16;
+
+  // window state
+  bit           window_set;
+  logic [2:0]   window_code;
+  int           dead_edges;
+
+  // The unit may report close errors in one pulse or one by one. An error
+  // close to the one that a pulse took waits in shared_q for a pulse of its
+  // own, and after SHARE_SETTLE cycles without one it counts as reported.
+  // It then stays in absorbed_q, from where a late pulse can still take it.
+  error_entry_t shared_q   [$];
+  int           shared_at  [$];
+  error_entry_t absorbed_q [$];
+
+  initial begin
+    window_set  = 0;
+    window_code = 3'd0;
+    dead_edges  = 0;
+  end
+
+  // Tell whether two errors may share one pulse. A fill outside the image
+  // can wait in the fill pipeline for as long as its wait for a pulse.
+  function automatic bit close_causes(input error_entry_t first, input error_entry_t second);
+    int gap;
+    gap = first.cycle > second.cycle ? first.cycle - second.cycle : second.cycle - first.cycle;
+    if (first.code == 6 || second.code == 6) begin
+      return gap <= ERROR_WAIT;
+    end
+    return gap <= CLOSE_CAUSES;
+  endfunction
+
+  // Let the close errors of a pulse share it. A pulse that shows its code
+  // can cover only errors of that code or higher.
+  function automatic void share_pulse(input error_entry_t taken, input int lowest);
+    for (int n = 0; n < error_q.size(); n++) begin
+      if (error_q[n].code >= lowest && close_causes(error_q[n], taken)) begin
+        int place;
+        place = shared_q.size();
+        while (place > 0 && shared_q[place - 1].cycle > error_q[n].cycle) begin
+          place--;
+        end
+        shared_q.insert(place, error_q[n]);
+        shared_at.insert(place, cycle);
+        error_q.delete(n);
+        n--;
+      end
+    end
+  endfunction
+
+  // Take the awaited error of one code that was caused first
+  function automatic bit take_code(input int code, output error_entry_t taken);
+    foreach (error_q[n]) begin
+      if (error_q[n].code == code) begin
+        taken = error_q[n];
+        error_q.delete(n);
+        return 1;
+      end
+    end
+    foreach (shared_q[n]) begin
+      if (shared_q[n].code == code) begin
+        taken = shared_q[n];
+        shared_q.delete(n);
+        shared_at.delete(n);
+        return 1;
+      end
+    end
+    foreach (absorbed_q[n]) begin
+      if (absorbed_q[n].code == code) begin
+        taken = absorbed_q[n];
+        absorbed_q.delete(n);
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Take the error that was caused first, of any code
+  function automatic bit take_oldest(output error_entry_t taken);
+    if (error_q.size() > 0 && (shared_q.size() == 0 || error_q[0].cycle <= shared_q[0].cycle)) begin
+      taken = error_q.pop_front();
+      return 1;
+    end
+    if (shared_q.size() > 0) begin
+      taken = shared_q.pop_front();
+      void'(shared_at.pop_front());
+      return 1;
+    end
+    if (absorbed_q.size() > 0) begin
+      taken = absorbed_q.pop_front();
+      return 1;
+    end
+    return 0;
+  endfunction
+
+  // Judge one error pulse against the window
+  function automatic void metal_pulse();
+    error_entry_t taken;
+    if (!window_set) begin
+      if (!take_code(int'(stat_error_code), taken)) begin
+        fail($sformatf("first error pulse of the window shows code %0d, which no awaited error has (%0d awaited)",
+                       stat_error_code, error_q.size()));
+      end else begin
+        share_pulse(taken, int'(stat_error_code));
+      end
+      window_set  = 1;
+      window_code = stat_error_code;
+      return;
+    end
+
+    if (stat_error_code !== window_code) begin
+      fail($sformatf("stat_error_code changed from %0d to %0d on a later error pulse of the window",
+                     window_code, stat_error_code));
+      window_code = stat_error_code;
+    end
+    if (!take_oldest(taken)) begin
+      fail("unexpected error pulse, no error awaited");
+    end else begin
+      share_pulse(taken, 0);
+    end
+  endfunction
+
+  // Judge the status port of the metal revision at one live edge
+  function automatic void metal_status();
+    // Check E4', the first edge after a reset
+    if (dead_edges > 0) begin
+      if (stat_done !== 1'b0 || stat_error !== 1'b0 || stat_error_code !== 3'd0) begin
+        fail($sformatf("stat_done %b, stat_error %b, stat_error_code %0d at E4' of a reset, expected low and 0",
+                       stat_done, stat_error, stat_error_code));
+      end
+      dead_edges  = 0;
+      window_set  = 0;
+      window_code = stat_error_code;
+    end
+
+    if (stat_error === 1'b1) begin
+      metal_pulse();
+    end else if (stat_error_code !== window_code) begin
+      fail($sformatf("stat_error_code changed from %0d to %0d without an error pulse", window_code, stat_error_code));
+      window_code = stat_error_code;
+    end
+
+    // Close the window. A save's own write and fill errors must have pulsed by now.
+    if (stat_done === 1'b1) begin
+      for (int n = error_q.size() - 1; n >= 0; n--) begin
+        if (error_q[n].code == 4 || error_q[n].code == 6) begin
+          fail($sformatf("error %0d caused at cycle %0d not reported by the stat_done pulse", error_q[n].code, error_q[n].cycle));
+          error_q.delete(n);
+        end
+      end
+      window_set = 0;
+    end
+
+    // Count as reported the shared errors that no pulse of their own took
+    for (int n = 0; n < shared_q.size(); n++) begin
+      if (cycle - shared_at[n] > SHARE_SETTLE || cycle - shared_q[n].cycle >= error_wait(shared_q[n].code)) begin
+        absorbed_q.push_back(shared_q[n]);
+        shared_q.delete(n);
+        shared_at.delete(n);
+        n--;
+      end
+    end
+    for (int n = absorbed_q.size() - 1; n >= 0; n--) begin
+      if (cycle - absorbed_q[n].cycle > 2 * error_wait(absorbed_q[n].code)) begin
+        absorbed_q.delete(n);
+      end
+    end
+  endfunction
+
+  // Check the status port at each edge in reset. Pulses up to E4 belong to the
+  // old window, and from E5 on the port is quiet with a code of 0.
+  function automatic void metal_reset_edge();
+    if (!METAL_REVISION) begin
+      return;
+    end
+    dead_edges++;
+    if (judging && dead_edges >= 2 &&
+        (stat_done !== 1'b0 || stat_error !== 1'b0 || stat_error_code !== 3'd0)) begin
+      fail($sformatf("stat_done %b, stat_error %b, stat_error_code %0d at E%0d of a reset, expected low and 0",
+                     stat_done, stat_error, stat_error_code, dead_edges + 3));
+    end
+    window_set  = 0;
+    window_code = 3'd0;
+    shared_q.delete();
+    shared_at.delete();
+    absorbed_q.delete();
+  endfunction
--- /dev/null
+++ b/tb/pdr_metal_tests.svh
@@ -0,0 +1,529 @@
+// Metal revision runs
+
+  // Watch the status port and the causes that the runs place in time
+  int metal_error_pulses;
+  int metal_done_shared;
+  int metal_adjacent;
+  int metal_error_cycle;
+  int metal_done_cycle;
+  int metal_done_code;
+  int metal_preempt_cycle;
+  int metal_tap_cycle;
+  int metal_fill_cycle;
+  int metal_bad_response_cycle;
+
+  initial begin
+    metal_error_pulses       = 0;
+    metal_done_shared        = 0;
+    metal_adjacent           = 0;
+    metal_error_cycle        = -10;
+    metal_done_cycle         = -10;
+    metal_done_code          = 0;
+    metal_preempt_cycle      = -10;
+    metal_tap_cycle          = -10;
+    metal_fill_cycle         = -10;
+    metal_bad_response_cycle = -10;
+  end
+
+  always @(posedge clk) begin
+    if (stat_error === 1'b1) begin
+      if (metal_error_cycle == cycle - 1) begin
+        metal_adjacent++;
+      end
+      if (stat_done === 1'b1) begin
+        metal_done_shared++;
+      end
+      metal_error_pulses++;
+      metal_error_cycle = cycle;
+    end
+    if (stat_done === 1'b1) begin
+      metal_done_cycle = cycle;
+      metal_done_code  = int'(stat_error_code);
+    end
+    if (tap_valid === 1'b1) begin
+      metal_tap_cycle = cycle;
+      if (tap_first === 1'b1 && tap_data[63:60] == 4'd9) begin
+        metal_preempt_cycle = cycle;
+      end
+    end
+    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
+      metal_fill_cycle = cycle;
+    end
+    if (img_bvalid === 1'b1 && img_bready === 1'b1 && img_bresp != 2'b00) begin
+      metal_bad_response_cycle = cycle;
+    end
+  end
+
+  // Reset the unit alone and return the bench to a quiet start
+  task automatic metal_restart(input int low_edges);
+    wait_fills_sent(400);
+    rst_n = 1'b0;
+    tick(low_edges);
+    forget_tags();
+    forget_config();
+    calm_ports();
+    tap_q.delete();
+    tap_pushed = tap_sent;
+    drain_q.delete();
+    if (drain_valid === 1'b1) begin
+      drain_abandon = 1;
+    end
+    save_on         = 0;
+    save_extra      = 0;
+    drain_extra     = 0;
+    b_error_next    = 0;
+    stray_b_request = 0;
+    axi_stall_until = 0;
+    gather_pct      = 0;
+    rst_n = 1'b1;
+    tick(8);
+  endtask
+
+  task automatic metal_begin(input int budget);
+    watchdog_cycles = cycle + budget;
+    metal_restart(4);
+  endtask
+
+  // Cause errors at the ports
+  function automatic void ignored_packet();
+    void'(tap_push(1'b1, {4'd0, 60'(rand64())}));
+  endfunction
+
+  function automatic void third_record(input int tag);
+    void'(tap_push(1'b1, record_header(KIND_LOAD, 1'b0, tag, 0, tag, 0, 16'h0004, 4'd0, 4'd1)));
+  endfunction
+
+  // A stray response needs the image port to have no write outstanding.
+  function automatic void stray_response();
+    stray_b_request = 1;
+  endfunction
+
+  // End a window with a save of a few rows or a restore of an empty log
+  task automatic metal_save(input string what);
+    preempt_and_wait(0, 1 << 30);
+    finish_save(2000, what);
+  endtask
+
+  task automatic metal_boundary();
+    if (stat_state === 2'(HELD)) begin
+      restore_all(100, 200);
+    end else begin
+      metal_save("save that ends a window");
+    end
+  endtask
+
+  // Check the code that the window holds
+  function automatic void expect_code(input int code, input string what);
+    if (stat_error_code !== 3'(code)) begin
+      u_model.fail($sformatf("%s: stat_error_code %0d, expected %0d", what, stat_error_code, code));
+    end else begin
+      note($sformatf("%s: code %0d", what, code));
+    end
+  endfunction
+
+  function automatic void expect_either(input int first, input int second, input string what);
+    if (stat_error_code !== 3'(first) && stat_error_code !== 3'(second)) begin
+      u_model.fail($sformatf("%s: stat_error_code %0d, expected %0d or %0d", what, stat_error_code, first, second));
+    end else begin
+      note($sformatf("%s: code %0d, of %0d or %0d", what, stat_error_code, first, second));
+    end
+  endfunction
+
+  // Send a later error of the window, which must leave the code
+  task automatic later_error(input bit on_tap);
+    int code;
+    code = int'(stat_error_code);
+    if (on_tap) begin
+      ignored_packet();
+    end else begin
+      stray_response();
+    end
+    tick(30);
+    expect_code(code, on_tap ? "later ignored packet" : "later stray response");
+  endtask
+
+  // Wait for the next error pulse
+  task automatic wait_error_pulse(input int limit, input string what);
+    int start;
+    int pulses;
+    start  = cycle;
+    pulses = metal_error_pulses;
+    while (metal_error_pulses == pulses) begin
+      if (cycle - start > limit) begin
+        fatal($sformatf("%s: no error pulse after %0d cycles", what, limit));
+      end
+      tick(1);
+    end
+  endtask
+
+  // First error of a window, back to back and together
+  task automatic test_metal_first();
+    int adjacent;
+    int shared;
+    metal_begin(12000);
+    config_write(8'h02, 2);
+    wait_tap_empty();
+    adjacent = metal_adjacent;
+    shared   = 0;
+
+    note("errors in consecutive cycles: preempt refused in HELD, then an ignored packet");
+    metal_save("first save");
+    preempt(0);
+    ignored_packet();
+    tick(40);
+    expect_either(2, 3, "refused preempt and ignored packet");
+    later_error(1'b0);
+    metal_boundary();
+
+    // The fill is taken OFFSET cycles after the packet, each pair in a window of its own.
+    note("a stray fill and an ignored packet taken -6 to 6 cycles apart");
+    for (int offset = -6; offset <= 6; offset++) begin
+      int pulses;
+      pulses = metal_error_pulses;
+      stray_fill(100 + offset, 1'b1, cycle + 6);
+      tap_idle(6 - offset);
+      ignored_packet();
+      tick(40);
+      if (metal_error_pulses - pulses == 1) begin
+        shared++;
+        expect_code(1, $sformatf("offset %0d, both errors in one pulse", offset));
+      end else if (metal_error_pulses - pulses == 2) begin
+        expect_either(1, 3, $sformatf("offset %0d, two pulses", offset));
+      end else begin
+        u_model.fail($sformatf("offset %0d: %0d error pulses for two errors", offset, metal_error_pulses - pulses));
+      end
+      later_error(1'b0);
+      metal_boundary();
+    end
+
+    note("two windows whose first errors have the same code");
+    for (int window = 0; window < 2; window++) begin
+      ignored_packet();
+      tick(30);
+      expect_code(3, $sformatf("window %0d, first error", window));
+      if (window == 0) begin
+        stray_fill(120, 1'b1, cycle);
+        tick(30);
+        expect_code(3, "later stray fill");
+      end else begin
+        later_error(1'b0);
+      end
+      metal_boundary();
+    end
+
+    note($sformatf("%0d pulses with two errors, %0d pulses in the cycle after another", shared, metal_adjacent - adjacent));
+    if (shared == 0) begin
+      u_model.fail("no offset gave one pulse for both errors, so the code of a shared pulse went unchecked");
+    end
+    if (metal_adjacent == adjacent) begin
+      u_model.fail("no two error pulses came in consecutive cycles, so back-to-back pulses went unchecked");
+    end
+  endtask
+
+  // Error pulse in the cycle of stat_done
+  task automatic test_metal_done();
+    int delay;
+    int reached [2];
+    metal_begin(16000);
+    config_write(8'h02, 2);
+    wait_tap_empty();
+
+    note("measure the cycles from a preempt to the stat_done pulse of its save");
+    preempt(0);
+    save_begin();
+    finish_save(2000, "measured save");
+    delay = metal_done_cycle - metal_preempt_cycle;
+    note($sformatf("stat_done %0d cycles after the preempt", delay));
+    restore_all(100, 200);
+
+    // The packet is taken OFFSET cycles after the preempt, so some offset
+    // puts its pulse in the cycle of stat_done whatever its latency.
+    for (int earlier = 0; earlier < 2; earlier++) begin
+      reached[earlier] = 0;
+      note(earlier ? "ignored packet near the end of a save, after a stray fill" : "ignored packet near the end of a save, alone");
+      for (int offset = delay - 10; offset <= delay + 2; offset++) begin
+        int shared;
+        if (offset < 1) begin
+          continue;
+        end
+        // Start each save alone in its window from a code of 0, so that a pulse
+        // just after stat_done must show its own code.
+        if (!earlier) begin
+          metal_restart(4);
+          config_write(8'h02, 2);
+        end
+        shared = metal_done_shared;
+        preempt(0);
+        save_begin();
+        if (earlier) begin
+          stray_fill(110, 1'b1, cycle);
+        end
+        tap_idle(offset - 1);
+        ignored_packet();
+        finish_save(2000, "save with an error at its end");
+        tick(10);
+        if (metal_done_shared > shared) begin
+          reached[earlier]++;
+          expect_code(earlier ? 1 : 3, $sformatf("offset %0d, error pulse with stat_done", offset));
+          stray_response();
+          tick(30);
+          expect_code(5, "first error of the next window");
+        end else begin
+          stray_response();
+          tick(30);
+        end
+        later_error(1'b1);
+        restore_all(100, 200);
+      end
+      if (reached[earlier] == 0) begin
+        u_model.fail("no offset put an error pulse in the cycle of stat_done");
+      end
+    end
+  endtask
+
+  // Refused preempt in the first cycle after stat_done (review case M1)
+  task automatic test_metal_after_done();
+    int delay;
+    metal_begin(8000);
+    config_write(8'h02, 24);
+    wait_tap_empty();
+
+    note("measure the cycles from a preempt to the stat_done pulse of its save");
+    preempt(0);
+    save_begin();
+    finish_save(2000, "measured save");
+    delay = metal_done_cycle - metal_preempt_cycle;
+    restore_all(100, 200);
+
+    note("save with error 4 on its first write and a stray fill after it, then a preempt");
+    b_error_next = 1;
+    preempt(0);
+    save_begin();
+    tap_idle(delay);
+    preempt(0);
+    wait_error_pulse(400, "error response");
+    stray_fill(130, 1'b1, cycle);
+    finish_save(2000, "save with an error response");
+    tick(20);
+    if (metal_done_code != 4) begin
+      u_model.fail($sformatf("stat_error_code %0d at stat_done, expected 4 from the first error", metal_done_code));
+    end
+    if (metal_preempt_cycle <= metal_done_cycle) begin
+      u_model.fail($sformatf("preempt taken %0d cycles before stat_done, not after it", metal_done_cycle - metal_preempt_cycle));
+    end
+    note($sformatf("preempt taken %0d cycle after stat_done", metal_preempt_cycle - metal_done_cycle));
+    expect_code(2, "refused preempt after stat_done replaces the code");
+    later_error(1'b0);
+
+    note("a restore and a save with no error show the code of the refused preempt");
+    restore_all(100, 200);
+    expect_code(2, "after the restore");
+    metal_save("save with no error");
+    expect_code(2, "after the save");
+    restore_all(100, 200);
+  endtask
+
+  // Save with no error (review case M2)
+  task automatic test_metal_clean();
+    metal_begin(8000);
+    config_write(8'h02, 16);
+    wait_tap_empty();
+
+    note("save and restore with no error right after reset");
+    expect_code(0, "after reset");
+    metal_save("save after reset");
+    expect_code(0, "after the save");
+    restore_all(100, 200);
+    expect_code(0, "after the restore");
+
+    note("save with error 4 on its first write and a stray fill after it");
+    b_error_next = 1;
+    preempt(0);
+    save_begin();
+    wait_error_pulse(400, "error response");
+    stray_fill(131, 1'b1, cycle);
+    finish_save(2000, "save with an error response");
+    expect_code(4, "after the save");
+
+    note("restore and save with no error keep the code");
+    restore_all(100, 200);
+    expect_code(4, "after the restore");
+    metal_save("save with no error");
+    expect_code(4, "after the save");
+    restore_all(100, 200);
+    expect_code(4, "after the restore");
+  endtask
+
+  // Reset in the middle of a window (review case M5)
+  task automatic test_metal_reset();
+    metal_begin(8000);
+    for (int round = 0; round < 2; round++) begin
+      int low_edges;
+      low_edges = round == 0 ? 3 : 1;
+      note($sformatf("save with code 3 held, reset for %0d edges", low_edges));
+      config_write(8'h02, 512);
+      wait_tap_empty();
+      preempt_and_wait(0, 1 << 30);
+      wait_rows(40, 1000);
+      ignored_packet();
+      tick(20);
+      stray_fill(140, 1'b1, cycle);
+      tick(20);
+      expect_code(3, "held through a later stray fill");
+
+      // The stray fill is taken two edges before E1, so that its pulse can fall up to E4.
+      stray_fill(141, 1'b1, cycle);
+      tick(3);
+      rst_n = 1'b0;
+      tick(low_edges);
+      forget_tags();
+      forget_config();
+      save_on = 0;
+      rst_n = 1'b1;
+
+      // The first beat arrives at E3', which the unit must not take, and the second at E4'.
+      tick(1);
+      ignored_packet();
+      void'(tap_push(1'b0, rand64()));
+      tick(3);
+      if (u_model.live_edges != 1 || u_model.error_q.size() != 1) begin
+        u_model.fail($sformatf("beat at E4' not taken as the first input (%0d live edges, %0d errors awaited)",
+                               u_model.live_edges, u_model.error_q.size()));
+      end
+      tick(20);
+      expect_code(3, "error taken at E4'");
+      stray_fill(142, 1'b1, cycle);
+      tick(20);
+      expect_code(3, "later stray fill");
+      tick(10);
+    end
+  endtask
+
+  // Error of the last write and of the last fill of a save (review case M3)
+  task automatic test_metal_last_response();
+    int marked;
+    metal_begin(8000);
+    config_write(8'h02, 12);
+    wait_tap_empty();
+
+    note("ignored packet, then a save whose last write has an error response");
+    ignored_packet();
+    tick(20);
+    b_latency = 2;
+    preempt_and_wait(0, 1 << 30);
+    marked = 0;
+    while (!marked) begin
+      if (pairs - b_due.size() >= 12) begin
+        fatal("every response went out before the last could be marked");
+      end
+      if (pairs == 12 && pairs - b_due.size() == 11) begin
+        b_error_next = 1;
+        marked = 1;
+      end
+      tick(1);
+    end
+    finish_save(2000, "save with an error on its last write");
+    tick(20);
+    if (metal_error_cycle < metal_bad_response_cycle || metal_error_cycle > metal_done_cycle) begin
+      u_model.fail($sformatf("error response at cycle %0d, its pulse at %0d, stat_done at %0d",
+                             metal_bad_response_cycle, metal_error_cycle, metal_done_cycle));
+    end
+    note($sformatf("error response at cycle %0d, pulse at %0d, stat_done at %0d",
+                   metal_bad_response_cycle, metal_error_cycle, metal_done_cycle));
+    expect_code(3, "after the save");
+    restore_all(100, 200);
+
+    note("stray response, then a save whose last event is a fill row outside the image");
+    b_latency = 0;
+    stray_response();
+    tick(20);
+    void'(record_at(10, 100, 16'h0001, KIND_LOAD, 0));
+    wait_tap_empty();
+    tick(12);
+    preempt_and_wait(0, 1 << 30);
+    while (u_model.save_writes < 12 || u_model.b_accepted < u_model.writes_applied) begin
+      tick(1);
+    end
+    tick(10);
+    schedule_fill(10, 1'b0, cycle);
+    finish_save(2000, "save with a fill outside the image");
+    tick(20);
+    if (metal_error_cycle < metal_fill_cycle || metal_error_cycle > metal_done_cycle) begin
+      u_model.fail($sformatf("fill at cycle %0d, its pulse at %0d, stat_done at %0d",
+                             metal_fill_cycle, metal_error_cycle, metal_done_cycle));
+    end
+    note($sformatf("fill at cycle %0d, pulse at %0d, stat_done at %0d", metal_fill_cycle, metal_error_cycle, metal_done_cycle));
+    expect_code(5, "after the save");
+    restore_all(100, 200);
+  endtask
+
+  // Close errors in either order (review case M4)
+  task automatic test_metal_order();
+    metal_begin(8000);
+    for (int order = 0; order < 2; order++) begin
+      note(order == 0 ? "error 7, and error 3 a cycle later" : "error 3, and error 7 a cycle later");
+      void'(record_at(20, 20, 16'h0001, KIND_LOAD, 0));
+      void'(record_at(20, 21, 16'h0002, KIND_LOAD, 0));
+      wait_tap_empty();
+      tick(20);
+      if (order == 0) begin
+        third_record(20);
+        ignored_packet();
+      end else begin
+        ignored_packet();
+        third_record(20);
+      end
+      tick(40);
+      expect_either(3, 7, "held code");
+      later_error(1'b0);
+      metal_restart(4);
+    end
+
+    note("error 7, and a stray fill two cycles later");
+    void'(record_at(21, 30, 16'h0001, KIND_LOAD, 0));
+    void'(record_at(21, 31, 16'h0002, KIND_LOAD, 0));
+    wait_tap_empty();
+    tick(20);
+    third_record(21);
+    stray_fill(30, 1'b1, cycle + 2);
+    tick(40);
+    if (metal_fill_cycle - metal_tap_cycle != 2) begin
+      u_model.fail($sformatf("stray fill taken %0d cycles after the record, expected 2", metal_fill_cycle - metal_tap_cycle));
+    end
+    expect_either(1, 7, "held code");
+    later_error(1'b0);
+  endtask
+
+  // Play the runs listed in +metal_tests, one after another
+  task automatic play_metal(input string name);
+    note($sformatf("test %s", name));
+    test = name;
+    case (name)
+      "metal_first":         test_metal_first();
+      "metal_done":          test_metal_done();
+      "metal_after_done":    test_metal_after_done();
+      "metal_clean":         test_metal_clean();
+      "metal_reset":         test_metal_reset();
+      "metal_last_response": test_metal_last_response();
+      "metal_order":         test_metal_order();
+      default:               fatal($sformatf("unknown test %s", name));
+    endcase
+    note($sformatf("test %s played, %0d failures so far", name, u_model.failures));
+  endtask
+
+  task automatic play_metal_tests();
+    string list;
+    string name;
+    if (!$value$plusargs("metal_tests=%s", list)) begin
+      return;
+    end
+    name = "";
+    for (int n = 0; n <= list.len(); n++) begin
+      if (n == list.len() || list[n] == ",") begin
+        play_metal(name);
+        name = "";
+      end else begin
+        name = {name, list.substr(n, n)};
+      end
+    end
+  endtask
--- a/tb/pdr_model.sv
+++ b/tb/pdr_model.sv
@@ -1,6 +1,8 @@
 // Reference model and scoreboard
 
-module pdr_model (
+module pdr_model #(
+  parameter bit METAL_REVISION = 1'b0
+) (
   input logic         clk,
   input logic         rst_n,
   input logic         test_mode,
@@ -665,6 +667,8 @@
     end
   endfunction
 
+  `include "pdr_metal_status.svh"
+
   // Check the status outputs against the expected state
   function automatic void check_status();
     int s;
@@ -697,7 +701,9 @@
       done_early = 0;
     end
 
-    if (stat_error === 1'b1) begin
+    if (METAL_REVISION) begin
+      metal_status();
+    end else if (stat_error === 1'b1) begin
       int found;
       found = -1;
       for (int n = 0; n < error_q.size(); n++) begin
@@ -789,6 +795,7 @@
         resets_seen++;
       end
       reset_unit();
+      metal_reset_edge();
       live_edges = 0;
     end else if (judging) begin
       live_edges++;
--- a/tb/pdr_tb.sv
+++ b/tb/pdr_tb.sv
@@ -95,7 +95,7 @@
     .stat_error_code (stat_error_code)
   );
 
-  pdr_model u_model (
+  pdr_model #(.METAL_REVISION(1'b1)) u_model (
     .clk             (clk),
     .rst_n           (rst_n),
     .test_mode       (test_mode),
@@ -875,6 +875,7 @@
 
   // Include the runs
   `include "pdr_tests.svh"
+  `include "pdr_metal_tests.svh"
 
   // Set up and start the run
   initial begin
@@ -988,6 +989,7 @@
       "xcheck":       test_xcheck();
       default:        fatal($sformatf("unknown test %s", test));
     endcase
+    play_metal_tests();
     finish_run();
   end
 
