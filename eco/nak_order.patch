diff --git a/tb/frx_tb.sv b/tb/frx_tb.sv
index fb2194d..ae75f71 100644
--- a/tb/frx_tb.sv
+++ b/tb/frx_tb.sv
@@ -779,6 +779,11 @@ module frx_tb;
   bit released_abs [int];
   int nak_log [$];
   bit nak_logging = 0;
+  typedef struct {
+    int abs_seq;
+    bit selective;
+  } nak_entry_t;
+  nak_entry_t nak_order [$];
   longint nak_first_cycle [int];
   longint nak_second_cycle [int];
   longint completed_cycle [int];
@@ -1046,6 +1051,9 @@ module frx_tb;
       naks_goback++;
       last_goback_abs = abs_seq;
     end
+    if (nak_logging) begin
+      nak_order.push_back(nak_entry_t'{abs_seq, nak_selective === 1'b1});
+    end
     if (nak_watch_from >= 0 && nak_selective === 1'b1 && abs_seq >= nak_watch_from) begin
       fail($sformatf("selective NAK of seq %0d at or after the go-back point %0d while dropping", nak_seq,
                      nak_watch_from % 1024));
@@ -1733,11 +1741,65 @@ module frx_tb;
     end
   endtask
 
+  function automatic string nak_name(nak_entry_t entry);
+    return $sformatf("%s%0d", entry.selective ? "S" : "G", entry.abs_seq % 1024);
+  endfunction
+
+  // Check that the selective NAKs of 64 rows reserved at once go out in order of distance with none
+  // skipped, and that the go-back NAK for X, if it comes between two of them, delays none
+  task automatic check_burst_order(int first, int goback_abs, string what, output bit carried);
+    int next;
+    int goback_after;
+    string recent [$];
+    string seen;
+    string expected;
+    next = first;
+    goback_after = -1;
+    carried = 0;
+    foreach (nak_order[index]) begin
+      if (next == first + 64) begin
+        break;
+      end
+      recent.push_back(nak_name(nak_order[index]));
+      if (recent.size() > 4) begin
+        void'(recent.pop_front());
+      end
+      if (nak_order[index].selective && nak_order[index].abs_seq == next) begin
+        next++;
+      end else if (!nak_order[index].selective && nak_order[index].abs_seq == goback_abs && goback_after < 0) begin
+        goback_after = next - 1;
+      end else begin
+        carried = goback_after >= 0;
+        seen = "";
+        expected = "";
+        foreach (recent[position]) begin
+          seen = {seen, " ", recent[position]};
+          if (position < recent.size() - 1) begin
+            expected = {expected, " ", recent[position]};
+          end
+        end
+        fail($sformatf("%s: NAK port sent%s, expected%s S%0d", what, seen, expected, next % 1024));
+        return;
+      end
+    end
+    if (next < first + 64) begin
+      fail($sformatf("%s: %0d of 64 selective NAKs seen, S%0d missing", what, next - first, next % 1024));
+    end else if (goback_after < 0) begin
+      note($sformatf("%s: S%0d to S%0d in order, G%0d after the burst", what, first % 1024,
+                     (first + 63) % 1024, goback_abs % 1024));
+    end else begin
+      carried = 1;
+      note($sformatf("%s: S%0d to S%0d in order, G%0d after S%0d", what, first % 1024, (first + 63) % 1024,
+                     goback_abs % 1024, goback_after % 1024));
+    end
+  endtask
+
   // Replay cases: corrupt replay, duplicate, old flit, full buffer, timeout
   task automatic run_replay();
     int target;
     int duplicates;
     int goback_before;
+    int carried_total;
     inject_t entry;
     bring_up(64, 8, 1);
     clear_counts();
@@ -1892,6 +1954,39 @@ module frx_tb;
     end
     note("lost bursts recovered");
 
+    // a lost burst whose first replay returns while its NAKs still go out, with replay delays of 12 to
+    // 31 ns, so that X's row frees in the middle of the burst and its go-back NAK takes the port there
+    carried_total = 0;
+    for (int round = 0; round < 10; round++) begin
+      bit carried;
+      string what;
+      wait_delivered(tx_new_limit, 3000, "the flits before the NAK burst");
+      replay_delay_ns = real'(12 + round * 19 / 9);
+      what = $sformatf("NAK burst, replay delay %.0f ns", replay_delay_ns);
+      target = tx_next_abs + 5;
+      target = target + (((25 + 23 * round) % 64 - target % 64) + 64) % 64;
+      for (int index = 0; index < 66; index++) begin
+        tx_force_kind[target + index] = ERR_LOST;
+      end
+      nak_order = {};
+      nak_logging = 1;
+      watch_goback_row(target + 64);
+      tx_new_limit = target + 160;
+      wait_delivered(tx_new_limit, 6000, "the NAK burst");
+      nak_logging = 0;
+      check_goback_on_free(target + 64, what);
+      check_burst_order(target, target + 64, what, carried);
+      carried_total += carried;
+    end
+
+    // The longest delays can leave the go-back NAK behind the last selective NAK, so only most of the
+    // bursts must carry it.
+    if (carried_total < 5) begin
+      fail($sformatf("only %0d of 10 NAK bursts carried the go-back NAK", carried_total));
+    end
+    replay_delay_ns = 80.0;
+    note($sformatf("%0d of 10 NAK bursts carried the go-back NAK", carried_total));
+
     // duplicate in DIRECT, right after the original
     target = tx_next_abs + 5;
     entry.after_abs = target;
