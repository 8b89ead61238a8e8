diff --git a/model/frx_ref.py b/model/frx_ref.py
index e5f7d37..4969e3f 100644
--- a/model/frx_ref.py
+++ b/model/frx_ref.py
@@ -532,11 +532,11 @@ class Receiver:
                 if self.read_row is None:
                     self.queued_flag = False
 
-        # go-back NAK when row X frees up, timer
+        # go-back NAK when row X frees up, timer; NAK_TIMEOUT 0 turns the timer off
         if self.dropping and not old_x_free and self.distance(self.x) < 64:
             self.goback_due = True
         self.timer += 1
-        if self.timer >= self.nak_timeout:
+        if self.nak_timeout != 0 and self.timer >= self.nak_timeout:
             self.timer = 0
             for row in range(64):
                 if self.rows[row] == RESERVED:
@@ -1026,6 +1026,7 @@ def selftest(seed):
         dict(seed=4, flits=500, error_rate=0.05, replay_delay=400),
         dict(seed=5, flits=500, error_rate=0.05, replay_delay=40, gap_every=20, gap_slots=4),
         dict(seed=6, flits=1500, error_rate=0.02, replay_delay=100),
+        dict(seed=8, flits=600, error_rate=0.05, replay_delay=400, nak_timeout=0),
     ]
     # one bad flit under sustained traffic: DIRECT must come back through the drain pauses
     problems, rx, tx = link_run(seed=7, flits=1500, error_rate=0.0, replay_delay=80,
@@ -1034,6 +1035,20 @@ def selftest(seed):
     tally.check(not problems and len(tail) >= 150,
                 "sustained traffic returns to DIRECT after one bad flit (%d of the last 200 released)"
                 % len(tail))
+
+    # timer off: a reserved row's NAK goes out once, and a timeout of 200 repeats it
+    rx = Receiver(nak_timeout=0)
+    rx.reserve(5)
+    for _ in range(70000):
+        rx.step()
+    tally.check(len(rx.naks) == 1, "%d NAKs of one reserved row in 70000 cycles with the timer off"
+                % len(rx.naks))
+    naks = len(rx.naks)
+    rx.nak_timeout = 200
+    for _ in range(200):
+        rx.step()
+    tally.check(len(rx.naks) == naks + 1, "NAK repeated within 200 cycles of a timeout of 200")
+
     for run in runs:
         problems, rx, tx = link_run(**run)
         for problem in problems[:5]:
diff --git a/rtl/frx_apb.sv b/rtl/frx_apb.sv
index cefa2f1..12e8a57 100644
--- a/rtl/frx_apb.sv
+++ b/rtl/frx_apb.sv
@@ -133,7 +133,7 @@ module frx_apb (
 
   // Clamp written values to their minimum
   assign skp_written = (apb_pwdata[11:0] < 12'd16) ? 12'd16 : apb_pwdata[11:0];
-  assign nak_written = (apb_pwdata[15:0] == 16'd0) ? 16'd1 : apb_pwdata[15:0];
+  assign nak_written = apb_pwdata[15:0];
 
   // Synchronize the acknowledges from the core
   frx_sync #(
diff --git a/rtl/frx_verdict.sv b/rtl/frx_verdict.sv
index 3602f99..c6a5d3d 100644
--- a/rtl/frx_verdict.sv
+++ b/rtl/frx_verdict.sv
@@ -688,7 +688,7 @@ module frx_verdict #(
   end
 
   assign timer_restart = deliver_now | read_go | (verdict.valid & verdict.write);
-  assign timer_expired = ~timer_restart & (timer >= timer_last);
+  assign timer_expired = ~timer_restart & (timer >= timer_last) & (nak_timeout != 16'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/tb/frx_tb.sv b/tb/frx_tb.sv
index fb2194d..26c0f0c 100644
--- a/tb/frx_tb.sv
+++ b/tb/frx_tb.sv
@@ -17,6 +17,11 @@ module frx_tb;
   localparam int TX_WINDOW = 384;
   // cycles from the odd half that frees row X mod 64 to the go-back NAK for X
   localparam int GOBACK_LIMIT = 8;
+  // cycles from the end of a configuration write until the core's new value can show at the NAK port
+  localparam int CONFIG_CYCLES = 16;
+  // NAK_TIMEOUT after an apb reset, and a silence four times as long that shows the timer off
+  localparam int NAK_RESET = 2048;
+  localparam int TIMER_OFF_CYCLES = 4 * NAK_RESET;
 
   localparam logic [11:0] A_ID = 12'h000;
   localparam logic [11:0] A_CTRL = 12'h004;
@@ -276,6 +281,7 @@ module frx_tb;
   nak_req_t tx_naks [$];
   real replay_delay_ns = 0.0;
   bit tx_ignore_nak [int];
+  bit tx_deaf = 0;
 
   // unit being sent
   int unit_kind = 0;
@@ -1062,7 +1068,7 @@ module frx_tb;
       nak_seen[abs_seq] = 1;
       nak_first_cycle[abs_seq] = cycle;
     end
-    if (tx_ignore_nak.exists(abs_seq)) begin
+    if (tx_deaf || tx_ignore_nak.exists(abs_seq)) begin
       tx_ignore_nak.delete(abs_seq);
       note($sformatf("NAK of seq %0d left unanswered", nak_seq));
       return;
@@ -1495,6 +1501,7 @@ module frx_tb;
   function automatic real run_limit_for(string name);
     case (name)
       "workload": return 20000.0;
+      "replay": return 160000.0;
       "resets": return 120000.0;
       "align": return 100000.0;
       "ppm": return 60000.0;
@@ -2071,12 +2078,158 @@ module frx_tb;
     wait_delivered(tx_new_limit, 3000, "the flits after the stale copy");
     note("unreadable stale copy in DIRECT done");
 
+    run_timer_off();
+
     finish_traffic(4000);
     check_idle_status();
     check_counters(1, untrusted_copies() + duplicates);
     check_realigns(0, 0, "replay traffic");
   endtask
 
+  // Wait for the first NAK of a flit
+  task automatic wait_first_nak(int abs_seq, int limit_cycles, string what);
+    longint start;
+    start = core_cycle;
+    while (!nak_seen.exists(abs_seq) && core_cycle - start < limit_cycles) begin
+      @(posedge core_clk);
+    end
+    if (!nak_seen.exists(abs_seq)) begin
+      fail($sformatf("%s: flit %0d not NAKed within %0d cycles", what, abs_seq % 1024, limit_cycles));
+    end
+  endtask
+
+  // Check that the NAK port stays quiet
+  task automatic expect_no_nak(int cycles, string what);
+    int naks_start;
+    naks_start = naks_selective + naks_goback;
+    wait_core_cycles(cycles);
+    if (naks_selective + naks_goback != naks_start) begin
+      fail($sformatf("%s: %0d NAKs in %0d cycles, expected none", what, naks_selective + naks_goback - naks_start,
+                     cycles));
+    end else begin
+      note($sformatf("%s: no NAK in %0d cycles", what, cycles));
+    end
+  endtask
+
+  // Write NAK_TIMEOUT and check that the waiting flit is NAKed again within the timeout
+  task automatic expect_repeat_on_write(int abs_seq, int timeout, string what);
+    int count;
+    longint written;
+    count = nak_seen.exists(abs_seq) ? nak_seen[abs_seq] : 0;
+    apb_write(A_NAK_TIMEOUT, timeout);
+    written = core_cycle;
+    while (nak_seen[abs_seq] == count && core_cycle - written < timeout + CONFIG_CYCLES) begin
+      @(posedge core_clk);
+    end
+    if (nak_seen[abs_seq] == count) begin
+      fail($sformatf("%s: flit %0d not NAKed again within %0d cycles of the write", what, abs_seq % 1024,
+                     timeout + CONFIG_CYCLES));
+    end else begin
+      note($sformatf("%s: flit %0d NAKed again %0d cycles after the write", what, abs_seq % 1024,
+                     core_cycle - written));
+    end
+  endtask
+
+  // NAK_TIMEOUT 0: no NAK repeats for want of an answer, and the NAKs that events call for still go out
+  task automatic run_timer_off();
+    int target;
+    int goback_abs;
+    int goback_before;
+    longint start;
+
+    // 0 is stored as written
+    apb_write(A_NAK_TIMEOUT, 0);
+    apb_expect(A_NAK_TIMEOUT, 32'd0, "NAK_TIMEOUT after writing 0");
+
+    // an unanswered selective NAK is never repeated, past the 16-bit count of the timer,
+    // until NAK_TIMEOUT is written back to 200
+    wait_delivered(tx_new_limit, 3000, "the flits before the timer-off cases");
+    target = tx_next_abs + 5;
+    tx_force_kind[target] = ERR_UNCORR_ODD;
+    tx_ignore_nak[target] = 1;
+    send_flits(20);
+    wait_first_nak(target, 2000, "selective NAK with NAK_TIMEOUT 0");
+    expect_no_nak(70000, "unanswered selective NAK with NAK_TIMEOUT 0");
+    expect_repeat_on_write(target, 200, "NAK_TIMEOUT written from 0 to 200");
+    wait_delivered(tx_new_limit, 3000, "the flit NAKed again after the write");
+
+    // a write of 0 stops the repeats of an unanswered selective NAK
+    target = tx_next_abs + 5;
+    tx_force_kind[target] = ERR_UNCORR_ODD;
+    tx_deaf = 1;
+    send_flits(20);
+    wait_first_nak(target, 2000, "selective NAK with NAK_TIMEOUT 200");
+    start = core_cycle;
+    while (nak_seen[target] < 3 && core_cycle - start < 1000) begin
+      @(posedge core_clk);
+    end
+    if (nak_seen[target] < 3) begin
+      fail($sformatf("flit %0d NAKed %0d times in 1000 cycles with NAK_TIMEOUT 200", target % 1024,
+                     nak_seen[target]));
+    end
+    apb_write(A_NAK_TIMEOUT, 0);
+    wait_core_cycles(CONFIG_CYCLES);
+    expect_no_nak(8000, "NAK_TIMEOUT written from 200 to 0");
+
+    // each power of two up to the reset value turns the timer on, since the zero test sees every bit
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
+      apb_write(A_NAK_TIMEOUT, 0);
+      wait_core_cycles(CONFIG_CYCLES);
+      expect_repeat_on_write(target, 1 << bit_index,
+                             $sformatf("NAK_TIMEOUT written from 0 to %0d", 1 << bit_index));
+    end
+    apb_write(A_NAK_TIMEOUT, 0);
+    wait_core_cycles(CONFIG_CYCLES);
+    tx_deaf = 0;
+    expect_repeat_on_write(target, 200, "NAK_TIMEOUT written from 0 to 200 again");
+    wait_delivered(tx_new_limit, 3000, "the flit NAKed again after the second write");
+
+    // an unreadable replay is NAKed again at once, and no more
+    apb_write(A_NAK_TIMEOUT, 0);
+    target = tx_next_abs + 5;
+    tx_force_kind[target] = ERR_UNCORR_ODD;
+    tx_force_replay_kind[target] = ERR_HDR_BAD;
+    send_flits(40);
+    wait_delivered(tx_new_limit, 3000, "the unreadable replay with NAK_TIMEOUT 0");
+    if (!nak_seen.exists(target) || nak_seen[target] != 2) begin
+      fail($sformatf("flit %0d NAKed %0d times with an unreadable replay and NAK_TIMEOUT 0, expected 2",
+                     target % 1024, nak_seen.exists(target) ? nak_seen[target] : 0));
+    end else if (nak_second_cycle[target] - nak_first_cycle[target] > 400) begin
+      fail($sformatf("flit %0d NAKed again %0d cycles after the first NAK, not after its unreadable replay",
+                     target % 1024, nak_second_cycle[target] - nak_first_cycle[target]));
+    end else begin
+      note("unreadable replay NAKed again with NAK_TIMEOUT 0");
+    end
+
+    // an unanswered go-back NAK is not repeated, and an unreadable flit while dropping repeats it
+    replay_delay_ns = 400.0;
+    goback_before = naks_goback;
+    target = tx_next_abs + 5;
+    goback_abs = target + 64;
+    tx_force_kind[target] = ERR_UNCORR_ODD;
+    tx_ignore_nak[goback_abs] = 1;
+    send_flits(300);
+    wait_first_nak(goback_abs, 6000, "go-back NAK with NAK_TIMEOUT 0");
+    expect_no_nak(8000, "unanswered go-back NAK with NAK_TIMEOUT 0");
+    tx_priority.push_back(goback_abs);
+    tx_priority_kind.push_back(ERR_HDR_BAD);
+    start = core_cycle;
+    while (nak_seen[goback_abs] < 2 && core_cycle - start < 1000) begin
+      @(posedge core_clk);
+    end
+    if (nak_seen[goback_abs] < 2 || naks_goback - goback_before != 2) begin
+      fail($sformatf("go-back NAK of %0d sent %0d times, %0d go-back NAKs in all, expected 2 after an unreadable flit",
+                     goback_abs % 1024, nak_seen[goback_abs], naks_goback - goback_before));
+    end else begin
+      note($sformatf("go-back NAK repeated %0d cycles after an unreadable flit while dropping",
+                     nak_second_cycle[goback_abs] - start));
+    end
+    wait_delivered(tx_new_limit, 6000, "the go-back case with NAK_TIMEOUT 0");
+    replay_delay_ns = 80.0;
+    apb_write(A_NAK_TIMEOUT, 2048);
+    note("NAK_TIMEOUT 0 cases done");
+  endtask
+
   task automatic wait_rx_cycle(longint target);
     while (rx_cycle < target) begin
       @(posedge rx_pclk);
@@ -2327,11 +2480,102 @@ module frx_tb;
     send_flits(200);
     wait_recovered(tx_new_limit, 12000, "traffic after all resets");
     set_error_mix(0);
+
+    run_reset_timer_off();
+
     finish_traffic(6000);
     check_idle_status();
     check_counters(0, 0);
   endtask
 
+  // Leave a selective NAK unanswered, check that it is not repeated, then release it with a write of 200.
+  // The flit's number may have been NAKed before the core reset restarted the count, so its old NAKs
+  // are forgotten first.
+  task automatic expect_timer_off(string what);
+    int target;
+    apb_expect(A_NAK_TIMEOUT, 32'd0, $sformatf("NAK_TIMEOUT after the %s", what));
+    target = tx_next_abs + 5;
+    nak_seen.delete(target);
+    tx_force_kind[target] = ERR_UNCORR_ODD;
+    tx_ignore_nak[target] = 1;
+    send_flits(20);
+    wait_first_nak(target, 2000, $sformatf("selective NAK after the %s", what));
+    expect_no_nak(TIMER_OFF_CYCLES, $sformatf("unanswered selective NAK after the %s", what));
+    expect_repeat_on_write(target, 200, $sformatf("NAK_TIMEOUT written from 0 to 200 after the %s", what));
+    wait_delivered(tx_new_limit, 3000, $sformatf("the flit NAKed again after the %s", what));
+  endtask
+
+  // A reset of one domain alone at NAK_TIMEOUT 0: the core's copy must follow the APB register once
+  // the handshake has run
+  task automatic run_reset_timer_off();
+    int target;
+    longint first;
+
+    // core reset alone: the copy restarts at 2048 and the handshake carries 0 again
+    apb_write(A_NAK_TIMEOUT, 0);
+    wait_core_cycles(CONFIG_CYCLES);
+    note("core reset alone at NAK_TIMEOUT 0");
+    assert_core_reset();
+    #(20.0);
+    release_core_reset();
+    clear_counts();
+    send_flits(100);
+    wait_recovered(tx_new_limit, 8000, "traffic after the core reset at NAK_TIMEOUT 0");
+    expect_timer_off("core reset alone");
+
+    // rx reset alone: neither copy changes
+    apb_write(A_NAK_TIMEOUT, 0);
+    wait_core_cycles(CONFIG_CYCLES);
+    note("rx reset alone at NAK_TIMEOUT 0");
+    rx_rst_n = 1'b0;
+    #(20.0);
+    rx_rst_n = 1'b1;
+    send_flits(100);
+    wait_recovered(tx_new_limit, 8000, "traffic after the rx reset at NAK_TIMEOUT 0");
+    expect_timer_off("rx reset alone");
+
+    // apb reset alone: the register returns to 2048, and the handshake turns the timer on again
+    apb_write(A_NAK_TIMEOUT, 0);
+    wait_core_cycles(CONFIG_CYCLES);
+    note("apb reset alone at NAK_TIMEOUT 0");
+    apb_rst_n = 1'b0;
+    #(50.0);
+    @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_expect(A_NAK_TIMEOUT, NAK_RESET, "NAK_TIMEOUT after the apb reset alone");
+    cfg_map = 64'hFEDC_BA98_7654_3210;
+    cfg_reverse = 0;
+    cfg_skp = 256;
+    link_follow_config(300.0);
+    send_flits(100);
+    wait_recovered(tx_new_limit, 12000, "traffic after the apb reset at NAK_TIMEOUT 0");
+    target = tx_next_abs + 5;
+    nak_seen.delete(target);
+    tx_force_kind[target] = ERR_UNCORR_ODD;
+    tx_ignore_nak[target] = 1;
+    send_flits(20);
+    wait_first_nak(target, 2000, "selective NAK after the apb reset alone");
+
+    // The flits stored behind the NAKed one restart the timer for some 30 cycles after its first NAK, so
+    // the repeat is looked for from 64 cycles before the timeout to 200 cycles after it.
+    first = nak_first_cycle[target];
+    while (nak_seen[target] < 2 && core_cycle - first < NAK_RESET + 200) begin
+      @(posedge core_clk);
+    end
+    if (nak_seen[target] < 2) begin
+      fail($sformatf("apb reset alone: flit %0d not NAKed again within %0d cycles of its first NAK", target % 1024,
+                     NAK_RESET + 200));
+    end else if (nak_second_cycle[target] - first < NAK_RESET - 64) begin
+      fail($sformatf("apb reset alone: flit %0d NAKed again %0d cycles after its first NAK, before the timeout of %0d",
+                     target % 1024, nak_second_cycle[target] - first, NAK_RESET));
+    end else begin
+      note($sformatf("apb reset alone: flit %0d NAKed again %0d cycles after its first NAK", target % 1024,
+                     nak_second_cycle[target] - first));
+    end
+    wait_delivered(tx_new_limit, 3000, "the flit NAKed again after the apb reset");
+    note("resets alone at NAK_TIMEOUT 0 done");
+  endtask
+
   // Reset sweep: a schedule error on one lane starts a flush, and the reset under test is asserted
   // for exactly its minimum length one cycle later in each round, across the whole handshake
   localparam real RESET_MIN_NS = 20.0;
@@ -2520,7 +2764,7 @@ module frx_tb;
     apb_write(A_SKP, 32'hFFFF_FFFF);
     apb_expect(A_SKP, 32'hFFF, "SKP_INTERVAL after writing all ones");
     apb_write(A_NAK_TIMEOUT, 0);
-    apb_expect(A_NAK_TIMEOUT, 32'd1, "NAK_TIMEOUT after writing 0");
+    apb_expect(A_NAK_TIMEOUT, 32'd0, "NAK_TIMEOUT after writing 0");
     apb_write(A_NAK_TIMEOUT, 32'hFFFF_FFFF);
     apb_expect(A_NAK_TIMEOUT, 32'hFFFF, "NAK_TIMEOUT after writing all ones");
     apb_write(A_CTRL, 32'hFFFF_FFFF);
