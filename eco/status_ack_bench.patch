--- a/tb/tangiero_fa_tb.sv
+++ b/tb/tangiero_fa_tb.sv
@@ -569,6 +569,7 @@
             if (got !== regs.read(dp_op.address))
               fail($sformatf("read of %03h gave %08h, expected %08h", dp_op.address, got, regs.read(dp_op.address)));
         endcase
+        check_release_read(h - 1, hclk_edge_ns, dp_op.address, got);
       end else if (ahb_hrdata !== 32'h0) begin
         fail($sformatf("ahb_hrdata %08h outside a read data phase (hclk edge %0d)", ahb_hrdata, h));
       end
@@ -1686,6 +1687,235 @@
     drain();
   endtask
 
+  // Read the status words from the first cycle after a fabric reset
+
+  localparam logic [11:0] STATUS_WORDS [3] = '{REG_STATUS, REG_LOCK_COUNT, REG_MISS_COUNT};
+  localparam int RELEASE_READS = 30;
+
+  bit          release_checking;
+  int          release_reads;
+  int          release_stale [3];
+  bit          release_seen [3];
+  logic [31:0] release_first [3];
+  longint      release_first_edge [3];
+  real         release_first_lag [3];
+  longint      release_current_edge [3];
+  real         release_lag_max;
+  real         release_ns;
+
+  function automatic string status_word_name(int n);
+    return (n == 0) ? "STATUS" : (n == 1) ? "LOCK_COUNT" : "MISS_COUNT";
+  endfunction
+
+  // STATUS leaves out image_pending and core_in_reset, which the fabric adds. The run of misses
+  // after a loss is not taken from status_alt, because miss_run reads 0 outside the locked state.
+  function automatic bit entry_shows(status_entry_t entry, int n, logic [31:0] got);
+    case (n)
+      0: return (got & 32'hffff_ffe7) === entry.status;
+      1: return got === entry.lock_count;
+      default: return got === entry.miss_count;
+    endcase
+  endfunction
+
+  // Give how long before a_ns the lock unit left the last state that the value shows, 0 while
+  // that state holds and -1 if no state in the history shows it. The model dates a change at the
+  // edge of its word, so it is moved to the sideband ports, which show it SIDEBAND_LATENCY edges later.
+  function automatic real shown_lag(int n, logic [31:0] got, real a_ns);
+    for (int e = model.history.size() - 1; e >= 0; e--) begin
+      real left_ns;
+      if (model.history[e].time_ns > a_ns || !entry_shows(model.history[e], n, got))
+        continue;
+      if (e + 1 >= model.history.size() || model.history[e + 1].time_ns > a_ns)
+        return 0.0;
+      left_ns = model.history[e + 1].time_ns + SIDEBAND_LATENCY * period_ns;
+      return (a_ns > left_ns) ? a_ns - left_ns : 0.0;
+    end
+    return -1.0;
+  endfunction
+
+  function automatic logic [31:0] expected_word(int n, real a_ns, logic [31:0] got);
+    status_entry_t entry;
+    entry = model.history[0];
+    foreach (model.history[e])
+      if (model.history[e].time_ns <= a_ns)
+        entry = model.history[e];
+    case (n)
+      0: return entry.status | (got & 32'h0000_0008);
+      1: return entry.lock_count;
+      default: return entry.miss_count;
+    endcase
+  endfunction
+
+  function automatic void check_release_read(longint a_edge, real a_ns, logic [11:0] address, logic [31:0] got);
+    int n;
+    real lag;
+    if (!release_checking)
+      return;
+    n = -1;
+    foreach (STATUS_WORDS[w])
+      if (address == STATUS_WORDS[w])
+        n = w;
+    if (n < 0)
+      return;
+    if (release_reads == 0) begin
+      release_ns = a_ns;
+      if (a_edge != fabric_rose)
+        fail($sformatf("first status read after the fabric reset taken at hclk edge %0d, hresetn high from edge %0d",
+                       a_edge, fabric_rose));
+    end
+    release_reads++;
+
+    // The end of the reset marks the image dirty, and no transfer is acknowledged within two cycles
+    if (n == 0 && a_edge <= fabric_rose + 2 && got[3] !== 1'b1)
+      fail($sformatf("STATUS %08h in cycle %0d after the fabric reset, image_pending clear", got, a_edge - fabric_rose + 1));
+
+    lag = shown_lag(n, got, a_ns);
+    if (!release_seen[n]) begin
+      release_seen[n] = 1;
+      release_first[n] = got;
+      release_first_edge[n] = a_edge;
+      release_first_lag[n] = lag;
+      release_current_edge[n] = -1;
+    end
+    if (release_current_edge[n] < 0 && got === expected_word(n, a_ns, got))
+      release_current_edge[n] = a_edge;
+    if (lag < 0.0 || lag > STATUS_LAG_NS) begin
+      if (release_stale[n] == 0)
+        fail($sformatf("%s reads %08h in cycle %0d after the fabric reset, expected %08h: %s", status_word_name(n), got,
+                       a_edge - fabric_rose + 1, expected_word(n, a_ns, got), (lag < 0.0) ?
+                       "no recent state of the lock unit gives it" :
+                       $sformatf("it shows the lock unit as it was %0.1f ns before the read, limit %0.0f ns", lag,
+                                 STATUS_LAG_NS)));
+      release_stale[n]++;
+    end else if (lag > release_lag_max) begin
+      release_lag_max = lag;
+    end
+  endfunction
+
+  task automatic enter_fabric_reset();
+    fabric_fall_at = hclk_edges + 2;
+    while (!fabric_reset_at(hclk_edges))
+      @(negedge hclk);
+  endtask
+
+  task automatic wait_locked_port(bit level, string what);
+    int n;
+    n = 0;
+    while (sb_locked !== level) begin
+      @(negedge clk);
+      n++;
+      if (n > 2 * SUBFRAME_WORDS)
+        give_up($sformatf("timed out waiting for %s", what));
+    end
+  endtask
+
+  // Release the reset hold_ns after the change seen at the ports at changed_ns, then read the
+  // three words back to back, starting with word first in the first cycle.
+  task automatic read_after_release(string what, int first, real changed_ns, real hold_ns);
+    int tag;
+    longint rise;
+    string text;
+    while ($realtime < changed_ns + hold_ns)
+      @(negedge clk);
+    if (!fabric_reset_at(hclk_edges))
+      fail("the fabric left reset before the status reads");
+    release_checking = 1;
+    release_reads = 0;
+    release_stale = '{0, 0, 0};
+    release_seen = '{0, 0, 0};
+    release_lag_max = 0.0;
+    while (ops.size() > 0)
+      @(negedge hclk);
+    rise = hclk_edges + 2;
+    fabric_rise_at = rise;
+    for (int r = 0; r < RELEASE_READS; r++)
+      tag = ahb_issue(OP_READ, STATUS_WORDS[(first + r) % 3], 0, rise + r);
+    ahb_wait(tag);
+    release_checking = 0;
+
+    text = "";
+    for (int k = 0; k < 3; k++) begin
+      int n;
+      n = (first + k) % 3;
+      if (release_seen[n])
+        text = {text, $sformatf(", %s %08h in cycle %0d (%s), current from cycle %0d", status_word_name(n),
+                                release_first[n], release_first_edge[n] - rise + 1, (release_first_lag[n] < 0.0) ?
+                                "no recent state" : $sformatf("%0.1f ns behind", release_first_lag[n]),
+                                release_current_edge[n] - rise + 1)};
+    end
+    note($sformatf("%s %0.1f ns before the release%s", what, release_ns - changed_ns, text));
+    if (release_reads != RELEASE_READS)
+      fail($sformatf("%s: %0d of %0d status reads checked", what, release_reads, RELEASE_READS));
+    foreach (release_stale[n])
+      if (release_stale[n] > 0)
+        note($sformatf("%s: %s more than %0.0f ns behind in %0d reads", what, status_word_name(n), STATUS_LAG_NS,
+                       release_stale[n]));
+    note($sformatf("%s: %0d reads in %0d cycles, the others at most %0.1f ns behind the lock unit", what, release_reads,
+                   RELEASE_READS, release_lag_max));
+    settle();
+  endtask
+
+  // Run from reset, or after another test with traffic stopped
+  task automatic test_fabric_reset_status(bit from_reset);
+    hypothesis_t h;
+    logic [31:0] value;
+    int missed;
+    real missed_ns;
+    if (from_reset)
+      bring_up();
+    else
+      stream_on = 1;
+    stream.random_errors = 2;
+    h = make_hypothesis(4, 1, 3, 1);
+    stream.start_subframes(stream.count + 10, h);
+    expect_lock(h, 800);
+    wait_delivered(SUBFRAME_WORDS);
+    ahb_read(REG_STATUS, value);
+    note($sformatf("STATUS %08h before the fabric reset", value));
+
+    // The line carries no alignment words while the fabric is in reset
+    note("lock lost while the fabric is in reset");
+    enter_fabric_reset();
+    stream.stop_subframes();
+    wait_state(HUNT, 6 * SUBFRAME_WORDS, "loss of lock with the fabric in reset");
+    wait_locked_port(0, "sb_locked to fall");
+    read_after_release("lock lost", 0, $realtime, 2.0 * STATUS_LAG_NS);
+
+    note("lock acquired while the fabric is in reset");
+    h = make_hypothesis(11, 0, 2, 0);
+    enter_fabric_reset();
+    stream.start_subframes(stream.count + 10, h);
+    expect_lock(h, 800);
+    wait_locked_port(1, "sb_locked to rise");
+    read_after_release("lock acquired", 1, $realtime, 2.0 * STATUS_LAG_NS);
+
+    // Swap the polarizations for one sub-frame, one miss under the miss limit
+    note("sub-frame missed while the fabric is in reset");
+    wait_checks(1);
+    missed = model.missed;
+    enter_fabric_reset();
+    stream.channel.swap = !stream.channel.swap;
+    wait_checks(1);
+    missed_ns = $realtime + SIDEBAND_LATENCY * period_ns;
+    stream.channel.swap = !stream.channel.swap;
+    wait_checks(1);
+    if (model.state != LOCKED || model.missed != missed + 1)
+      fail("one swapped sub-frame in the fabric reset did not give one miss with lock kept");
+    read_after_release("sub-frame missed", 2, missed_ns, 2.0 * STATUS_LAG_NS);
+    wait_delivered(SUBFRAME_WORDS);
+    if (model.state != LOCKED || sb_locked !== 1'b1)
+      fail("lock not kept after the fabric resets");
+
+    // Reads from the release on must follow a loss seen at the ports just before it
+    note("lock lost just before the end of the fabric reset");
+    enter_fabric_reset();
+    stream.stop_subframes();
+    wait_state(HUNT, 6 * SUBFRAME_WORDS, "loss of lock with the fabric in reset");
+    wait_locked_port(0, "sb_locked to fall");
+    read_after_release("lock lost", 0, $realtime, 10.0);
+    drain();
+  endtask
+
   // Run one test
 
   initial begin
@@ -1764,6 +1994,7 @@
     fabric_fell = 1;
 
     case (test_name)
+      "resets": watchdog_ns = 16000.0;
       "sweep":  watchdog_ns = 40000.0;
       "lanes":  watchdog_ns = 12000.0;
       "counts": watchdog_ns = 40000.0;
@@ -1800,9 +2031,13 @@
       "slips":    test_slips();
       "config":   test_config();
       "ahb":      test_ahb();
-      "resets":   test_resets();
+      "resets": begin
+        test_resets();
+        test_fabric_reset_status(0);
+      end
       "counts":   test_counts();
       "forced_slip": test_forced_slip();
+      "fabric_reset_status": test_fabric_reset_status(1);
       default:    give_up({"unknown test ", test_name});
     endcase
 
