diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=errors +seed=8",
       "+test=restore_tile +seed=9",
       "+test=ahb_reset +seed=10",
-      "+test=restore_pair +seed=1"
+      "+test=restore_pair +seed=1",
+      "+test=masking +seed=11"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/mvr_model.sv b/model/mvr_model.sv
--- a/model/mvr_model.sv
+++ b/model/mvr_model.sv
@@ -27,6 +27,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4D56_5201;
   localparam logic [7:0] CTRL_RESET = 8'h6A;
+  localparam logic [6:0] MASK_RESET = 7'h00;
+  localparam logic [23:0] MASKED_FIELD = {3'd0, 2'd3, 19'(RATE_MAX)};
 
   // First stack read of reference r in a window starting in cycle w. At six lanes a window that starts in phase 1 begins
   // with its idle cycle.
@@ -529,6 +531,14 @@
       return {3'(best_pos), 2'(best_mode), 19'(best_rate)};
     endfunction
 
+    // A masked reference is priced as nothing codable, with no signalling cost.
+    static function logic [23:0] price_masked(stack_set st, int r, logic [31:0] best, bit gmv_ctx, logic [7:0] ctrl,
+                                                 logic [6:0] mask, cost_table t);
+      if (mask[r])
+        return MASKED_FIELD;
+      return price_reference(st, r, best, gmv_ctx, ctrl, t);
+    endfunction
+
     // RANK AND RESULT BEATS
     static function void result_beats(logic [23:0] field[REFS], logic [7:0] tag, bit mismatch,
                                          output logic [127:0] beat0, output logic [127:0] beat1);
diff -ruN a/tb/mvr_tb.sv b/tb/mvr_tb.sv
--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -210,6 +210,45 @@
     logic [7:0] value;
   endclass
 
+  // A REF_MASK write loads after its address phase (lo) and before its response (hi). hi stays open while the write waits,
+  // and after an AHB reset cut it until a read shows whether it loaded.
+  localparam longint MASK_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  class mask_event;
+    longint     lo;
+    longint     hi;
+    logic [6:0] value;
+  endclass
+
+  class mask_state;
+    logic [6:0] base = MASK_RESET;
+    mask_event  events[$];
+    logic [6:0] register = MASK_RESET;
+    logic [6:0] cut_value;
+    bit         cut_pending = 0;
+    mask_event  cut_event;
+
+    // directed outcome check
+    bit         fixed_on = 0;
+    logic [6:0] fixed_value;
+    int         fixed_blocks = 0;
+
+    // figures and latency
+    bit         record_done = 0;
+    longint     done[$];
+    bit         latency_record = 0;
+    int         latency_peak = 0;
+    int         latency_checked = 0;
+
+    // address phases by window phase and cycle of the window
+    bit         hits_on = 0;
+    int         window_hits[2][WINDOW];
+    int         took_new = 0;
+    int         kept_old = 0;
+  endclass
+
+  mask_state masks = new();
+
   cdf_set       work;
   cost_table    cur_costs;
   version_rec   versions[$];
@@ -479,9 +518,10 @@
     trace_snapshots = $test$plusargs("trace_snapshots");
     rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h1000_0000_01B3;
     void'(rand32());
-    // hclk edges stay at least 0.1 ns from core_clk edges; the reset runs let the phase drift with a slightly longer period
+    // hclk edges stay at least 0.1 ns from core_clk edges; the reset and mask runs let the phase drift with a slightly longer
+    // period, so that an access can reach the core in a cycle of either parity
     hclk_phase = chance(50) ? 0.3 + 0.001 * real'(range(0, 220)) : 0.73 + 0.001 * real'(range(0, 410));
-    if (test_name == "resets" || test_name == "ahb_reset")
+    if (test_name == "resets" || test_name == "ahb_reset" || test_name.substr(0, 3) == "mask")
       hclk_period = 2.512;
     clocks_set = 1;
     work = new();
diff -ruN a/tb/mvr_tb_ahb.svh b/tb/mvr_tb_ahb.svh
--- a/tb/mvr_tb_ahb.svh
+++ b/tb/mvr_tb_ahb.svh
@@ -38,6 +38,8 @@
     knobs.bridge_accesses++;
     -> ahb_address_event;
     result.core_lo = cycle - 1;
+    if (write && addr == A_REF_MASK && size == 3'd2 && !result.must_error)
+      result.mask = mask_address_phase(wdata[6:0], result.core_lo);
     result.blocks_lo = blocks_done;
     result.symbols_lo = symbols_at(cycle - 12);
     core_falls = core_pin_falls;
@@ -81,6 +83,8 @@
   function void reg_core_reset();
     m_ctrl = CTRL_RESET;
     m_win_ctrl = '0;
+    masks.register = MASK_RESET;
+    masks.cut_pending = 0;
     for (int i = 0; i < 8; i++) begin
       m_win_data[i] = '0;
       m_win_alt_valid[i] = 0;
@@ -88,6 +92,37 @@
     end
   endfunction
 
+  // MASK WRITES
+  function mask_event mask_address_phase(logic [6:0] value, longint lo);
+    mask_event e = new();
+    e.lo = lo;
+    e.hi = MASK_OPEN;
+    e.value = value;
+    masks.events.push_back(e);
+    return e;
+  endfunction
+
+  function void mask_drop(mask_event e);
+    foreach (masks.events[i])
+      if (masks.events[i] == e) begin
+        masks.events.delete(i);
+        return;
+      end
+  endfunction
+
+  // A read after an AHB reset cut a write shows whether the write loaded.
+  function void mask_resolve(logic [6:0] value, longint when);
+    if (!masks.cut_pending)
+      return;
+    masks.cut_pending = 0;
+    if (value == masks.cut_value) begin
+      masks.register = value;
+      masks.cut_event.hi = when;
+    end else begin
+      mask_drop(masks.cut_event);
+    end
+  endfunction
+
   function bit is_mapped(logic [15:0] addr);
     if (addr inside {A_ID, A_CTRL, A_STATUS, A_BLOCKS, A_SYMBOLS, A_REF_MASK, A_WIN_CTRL})
       return 1;
@@ -147,9 +182,13 @@
       A_SYMBOLS:
         if (int'(v) < r.symbols_lo || int'(v) > r.symbols_hi)
           fail($sformatf("SYMBOLS reads %0d, expected %0d to %0d", v, r.symbols_lo, r.symbols_hi));
-      A_REF_MASK:
-        if (v != 0)
-          fail($sformatf("REF_MASK reads %08h", v));
+      A_REF_MASK: begin
+        string other = masks.cut_pending ? $sformatf(" or %08h", {25'd0, masks.cut_value}) : "";
+        logic [31:0] expected = {25'd0, masks.register};
+        mask_resolve(v[6:0], r.core_lo);
+        if (v != {25'd0, masks.register})
+          fail($sformatf("REF_MASK reads %08h, expected %08h%s", v, expected, other));
+      end
       A_WIN_CTRL:
         if (v != {23'd0, m_win_ctrl})
           fail($sformatf("WIN_CTRL reads %08h, expected %08h", v, {23'd0, m_win_ctrl}));
@@ -210,6 +249,10 @@
             status_clear_hi[b] = r.core_hi;
           end
         end
+      A_REF_MASK: begin
+        masks.register = data[6:0];
+        r.mask.hi = r.core_hi;
+      end
       A_WIN_CTRL: begin
         m_win_ctrl = data[8:0];
         window_access(data[8:0]);
@@ -245,6 +288,17 @@
       // A response after the reset has reached the responder is ERROR. The access may have taken effect before it.
       if (r.end_in_reset && !r.error)
         fail($sformatf("AHB %s of %04h cut by %s reset gets OKAY", write ? "write" : "read", addr, r.core_cut ? "core" : "AHB"));
+
+      // A core reset clears the mask whether or not the write loaded. After an AHB reset alone the next read tells.
+      if (r.mask != null) begin
+        if (r.core_cut) begin
+          mask_drop(r.mask);
+        end else begin
+          masks.cut_pending = 1;
+          masks.cut_value = r.mask.value;
+          masks.cut_event = r.mask;
+        end
+      end
       if (write && !r.core_cut && addr >= A_WIN_DATA) begin
         int i = int'(addr - A_WIN_DATA) / 4;
         m_win_alt[i] = wdata;
@@ -259,6 +313,8 @@
     end
     if (r.error) begin
       fail($sformatf("AHB %s of %04h gets ERROR", write ? "write" : "read", addr));
+      if (r.mask != null)
+        mask_drop(r.mask);
       return;
     end
     if (write)
diff -ruN a/tb/mvr_tb_ahb_state.svh b/tb/mvr_tb_ahb_state.svh
--- a/tb/mvr_tb_ahb_state.svh
+++ b/tb/mvr_tb_ahb_state.svh
@@ -90,6 +90,7 @@
     int          symbols_hi;
     int          cycles;
     bit          end_in_reset;  // the responder's flops saw a reset in the cycle before the response
+    mask_event   mask;          // a REF_MASK write's load, from its address phase
   endclass
 
   // symbols applied up to a past cycle
diff -ruN a/tb/mvr_tb_check.svh b/tb/mvr_tb_check.svh
--- a/tb/mvr_tb_check.svh
+++ b/tb/mvr_tb_check.svh
@@ -19,48 +19,66 @@
     return d.data[8 + 32 * r +: 32];
   endfunction
 
-  function logic [23:0] expected_field(desc_rec d, stack_rec s, int r, longint w, logic [7:0] ctrl);
-    return rates::price_reference(s.st, r, best_of(d, r), d.data[232 + r], ctrl, versions[block_version(d, read_at(w, r))].t);
+  function logic [23:0] expected_field(desc_rec d, stack_rec s, int r, longint w, logic [7:0] ctrl, logic [6:0] mask);
+    return rates::price_masked(s.st, r, best_of(d, r), d.data[232 + r], ctrl, mask, versions[block_version(d, read_at(w, r))].t);
   endfunction
 
-  // Windows in [lo, hi] under which the block gives exactly these beats.
+  // Windows in [lo, hi] under which the block gives exactly these beats, with one mask for all seven references.
   function int search_windows(desc_rec d, stack_rec s, logic [127:0] b0, logic [127:0] b1,
-                                        longint lo, longint hi, output longint first, output longint last);
+                                        longint lo, longint hi, output longint first, output longint last,
+                                        output logic [6:0] used_mask);
     int found = 0;
     int cached_vi[REFS];
     logic [7:0] cached_ctrl[REFS];
     logic [23:0] cached[REFS];
     first = -1;
     last = -1;
+    used_mask = masks.base;
     for (int r = 0; r < REFS; r++)
       cached_vi[r] = -1;
     for (longint w = lo; w <= hi; w++) begin
       logic [7:0] ctrls[$];
+      logic [6:0] mask_list[$];
+      bit matched = 0;
       ctrl_candidates(w, ctrls);
+      mask_candidates(w, mask_list);
       foreach (ctrls[c]) begin
-        bit ok = 1;
-        for (int r = 0; r < REFS && ok; r++) begin
-          int vi = block_version(d, read_at(w, r));
-          if (vi != cached_vi[r] || ctrls[c] != cached_ctrl[r]) begin
-            cached[r] = rates::price_reference(s.st, r, best_of(d, r), d.data[232 + r], ctrls[c], versions[vi].t);
-            cached_vi[r] = vi;
-            cached_ctrl[r] = ctrls[c];
+        foreach (mask_list[m]) begin
+          bit ok = 1;
+          logic [23:0] fields[REFS];
+          for (int r = 0; r < REFS && ok; r++) begin
+            if (mask_list[m][r]) begin
+              fields[r] = MASKED_FIELD;
+            end else begin
+              int vi = block_version(d, read_at(w, r));
+              if (vi != cached_vi[r] || ctrls[c] != cached_ctrl[r]) begin
+                cached[r] = rates::price_reference(s.st, r, best_of(d, r), d.data[232 + r], ctrls[c], versions[vi].t);
+                cached_vi[r] = vi;
+                cached_ctrl[r] = ctrls[c];
+              end
+              fields[r] = cached[r];
+            end
+            if (fields[r] != field_of(b0, b1, r))
+              ok = 0;
           end
-          if (cached[r] != field_of(b0, b1, r))
-            ok = 0;
-        end
-        if (ok) begin
-          logic [127:0] e0;
-          logic [127:0] e1;
-          rates::result_beats(cached, d.data[7:0], d.data[7:0] != s.st.tag, e0, e1);
-          if (e0 == b0 && e1 == b1) begin
-            found++;
-            if (first < 0)
-              first = w;
-            last = w;
-            break;
+          if (ok) begin
+            logic [127:0] e0;
+            logic [127:0] e1;
+            rates::result_beats(fields, d.data[7:0], d.data[7:0] != s.st.tag, e0, e1);
+            if (e0 == b0 && e1 == b1) begin
+              found++;
+              if (first < 0) begin
+                first = w;
+                used_mask = mask_list[m];
+              end
+              last = w;
+              matched = 1;
+              break;
+            end
           end
         end
+        if (matched)
+          break;
       end
     end
     return found;
@@ -68,18 +86,25 @@
 
   function void diagnose(desc_rec d, stack_rec s, logic [127:0] b0, logic [127:0] b1, longint w, bit exact);
     logic [7:0] ctrls[$];
+    logic [6:0] mask_list[$];
+    string mask_text = "";
     logic [23:0] f[REFS];
     logic [127:0] e0;
     logic [127:0] e1;
     longint first;
     longint last;
+    logic [6:0] used_mask;
     int found;
     ctrl_candidates(w, ctrls);
+    mask_candidates(w, mask_list);
+    foreach (mask_list[m])
+      mask_text = {mask_text, $sformatf(" %02h", mask_list[m])};
     for (int r = 0; r < REFS; r++)
-      f[r] = expected_field(d, s, r, w, ctrls[0]);
+      f[r] = expected_field(d, s, r, w, ctrls[0], mask_list[0]);
     rates::result_beats(f, d.data[7:0], d.data[7:0] != s.st.tag, e0, e1);
-    fail($sformatf("block %0d tag %0d (stack tag %0d, %0d positions) accepted %0d, last beat %0d, window %0d (%s), ctrl %02h: result differs",
-                   blocks_total, d.data[7:0], s.st.tag, s.st.positions, d.a, s.b, w, exact ? "exact" : "earliest", ctrls[0]));
+    fail($sformatf("block %0d tag %0d (stack tag %0d, %0d positions) accepted %0d, last beat %0d, window %0d (%s), ctrl %02h, mask%s: result differs",
+                   blocks_total, d.data[7:0], s.st.tag, s.st.positions, d.a, s.b, w, exact ? "exact" : "earliest", ctrls[0],
+                   mask_text));
     if (errors > 40)
       return;
     $display("  beat 0 expected %032h", e0);
@@ -135,7 +160,14 @@
                                   sym_log[i][1:0] == 2 ? $sformatf("restore%0d", sym_log[i][5:2]) : "type3")};
       $display("  symbol records accepted:%s", list);
     end
-    found = search_windows(d, s, b0, b1, d.a + 1, beat0_cycle - 1, first, last);
+    begin
+      string list = "";
+      foreach (masks.events[i])
+        list = {list, $sformatf(" %02h in %0d..%0s", masks.events[i].value, masks.events[i].lo,
+                                (masks.events[i].hi == MASK_OPEN) ? "open" : $sformatf("%0d", masks.events[i].hi))};
+      $display("  reads %0d..%0d; mask %02h before these REF_MASK writes:%s", first_read_of(w), last_read_of(w), masks.base, list);
+    end
+    found = search_windows(d, s, b0, b1, d.a + 1, beat0_cycle - 1, first, last, used_mask);
     if (found > 0)
       $display("  the beats match windows %0d..%0d (%0d of them) under the t + 5 rule", first, last, found);
     else
@@ -161,6 +193,7 @@
     longint latency;
     bit eligible;
     bit free_start;
+    logic [6:0] used_mask;
 
     blocks_total++;
     if (descs.size() == 0 || stacks.size() == 0) begin
@@ -191,13 +224,17 @@
       ceiling = floor;
     end
 
-    found = search_windows(d, s, b0, b1, floor, ceiling, first, last);
+    found = search_windows(d, s, b0, b1, floor, ceiling, first, last, used_mask);
     if (found == 0) begin
       diagnose(d, s, b0, b1, floor, exact);
       first = floor;
       last = exact ? floor : ceiling;
     end
     if (exact)
+      check_mask_timing(d, first, used_mask);
+    if (masks.fixed_on)
+      check_fixed_mask(d, b0, b1);
+    if (exact)
       exact_blocks++;
     last_block_exact = exact;
     last_block_window = first;
@@ -215,6 +252,11 @@
         fail($sformatf("block tag %0d: latency %0d cycles over 32 (accepted %0d, last neighbour beat %0d)", d.data[7:0], latency, d.a, s.b));
       if (knobs.latency_record && latency > latency_max)
         latency_max = int'(latency);
+      if (masks.latency_record) begin
+        masks.latency_checked++;
+        if (latency > masks.latency_peak)
+          masks.latency_peak = int'(latency);
+      end
     end
     prev_eligible = eligible;
     prev_a = d.a;
@@ -225,6 +267,8 @@
       void'(done_cycles.pop_front());
     if (knobs.record_done)
       workload_done.push_back(cycle);
+    if (masks.record_done)
+      masks.done.push_back(cycle);
     blocks_done++;
 
     // the restore starts after the last block accepted up to its offer has been priced
@@ -256,6 +300,50 @@
     end
   endfunction
 
+  // MASK AT THE READS
+  // A write answered within one block's reads would have loaded between two of them. The address phases are counted by
+  // the cycle of the window in which they fell, and the blocks whose reads began with a write in flight by the mask they
+  // took.
+  function void check_mask_timing(desc_rec d, longint w, logic [6:0] used_mask);
+    longint first = first_read_of(w);
+    longint last = last_read_of(w);
+    logic [6:0] mask_list[$];
+    bit in_flight = 0;
+    foreach (masks.events[i]) begin
+      if (masks.events[i].lo >= first && masks.events[i].hi <= last)
+        fail($sformatf("block tag %0d: REF_MASK write of %02h with address phase in %0d answered by %0d, within the reads %0d..%0d",
+                       d.data[7:0], masks.events[i].value, masks.events[i].lo, masks.events[i].hi, first, last));
+      if (masks.hits_on && masks.events[i].lo >= w && masks.events[i].lo < w + WINDOW)
+        masks.window_hits[phase_of(w)][masks.events[i].lo - w]++;
+      if (masks.events[i].lo < first && masks.events[i].hi > first)
+        in_flight = 1;
+    end
+    mask_candidates(w, mask_list);
+    if (masks.hits_on && in_flight) begin
+      if (mask_list.size() == 1 || used_mask != mask_list[0])
+        masks.took_new++;
+      else
+        masks.kept_old++;
+    end
+  endfunction
+
+  // With one mask known to be in force, the outcome as the specification states it, apart from the model.
+  function void check_fixed_mask(desc_rec d, logic [127:0] b0, logic [127:0] b1);
+    int best = int'(b0[12:10]);
+    masks.fixed_blocks++;
+    for (int r = 0; r < REFS; r++)
+      if (masks.fixed_value[r] && field_of(b0, b1, r) != MASKED_FIELD)
+        fail($sformatf("block tag %0d, mask %02h: reference %0d gives %s, not the masked field", d.data[7:0],
+                       masks.fixed_value, r, field_text(field_of(b0, b1, r))));
+    if (best != 7 && masks.fixed_value[best])
+      fail($sformatf("block tag %0d, mask %02h: masked reference %0d is the best", d.data[7:0], masks.fixed_value, best));
+    if (masks.fixed_value == 7'h7F && (best != 7 || b0[31:13] != 19'(RATE_MAX)))
+      fail($sformatf("block tag %0d, all references masked: best reference %0d rate %0d", d.data[7:0], best, b0[31:13]));
+    if (b0[7:0] != d.data[7:0] || b1[7:0] != d.data[7:0] || b0[8] || !b1[8])
+      fail($sformatf("block tag %0d, mask %02h: beats carry tag %0d and %0d, beat flags %0b and %0b", d.data[7:0],
+                     masks.fixed_value, b0[7:0], b1[7:0], b0[8], b1[8]));
+  endfunction
+
   function void take_result(logic [127:0] data);
     if (res_beat == 0) begin
       beat0_data = data;
diff -ruN a/tb/mvr_tb_core.svh b/tb/mvr_tb_core.svh
--- a/tb/mvr_tb_core.svh
+++ b/tb/mvr_tb_core.svh
@@ -68,6 +68,10 @@
       ctrl_base = ctrl_events[0].value;
       void'(ctrl_events.pop_front());
     end
+    while (masks.events.size() > 0 && masks.events[0].hi < needed - 400) begin
+      masks.base = masks.events[0].value;
+      void'(masks.events.pop_front());
+    end
   endfunction
 
   // CTRL values that a window starting in cycle w may have used
@@ -83,6 +87,35 @@
         list.push_back(ctrl_events[i].value);
   endfunction
 
+  // MASK VALUES THAT A WINDOW STARTING IN CYCLE w MAY HAVE USED
+  // A block's reads fill consecutive cycles and the mask loads only in a cycle without a read. A write answered by the
+  // last read has therefore loaded before the first, and one whose address phase came at or after the first loads after
+  // the last. The first entry is the value settled before the reads.
+  function longint first_read_of(longint w);
+    return read_at(w, 0);
+  endfunction
+
+  function longint last_read_of(longint w);
+    return read_at(w, REFS - 1) + READS_PER_REF - 1;
+  endfunction
+
+  function void mask_candidates(longint w, ref logic [6:0] list[$]);
+    longint first = first_read_of(w);
+    longint last = last_read_of(w);
+    logic [6:0] settled = masks.base;
+    int next = 0;
+    list.delete();
+    foreach (masks.events[i])
+      if (masks.events[i].hi <= last) begin
+        settled = masks.events[i].value;
+        next = i + 1;
+      end
+    list.push_back(settled);
+    for (int i = next; i < masks.events.size(); i++)
+      if (masks.events[i].lo < first)
+        list.push_back(masks.events[i].value);
+  endfunction
+
   // MODEL RESET
   function void model_core_reset();
     work.reset();
@@ -98,6 +131,8 @@
     prev_eligible = 0;
     ctrl_events.delete();
     ctrl_base = CTRL_RESET;
+    masks.events.delete();
+    masks.base = MASK_RESET;
     blocks_done = 0;
     symbols_good = 0;
     restore_seen = 0;
diff -ruN a/tb/mvr_tb_tests.svh b/tb/mvr_tb_tests.svh
--- a/tb/mvr_tb_tests.svh
+++ b/tb/mvr_tb_tests.svh
@@ -41,6 +41,17 @@
       "restore_tile": test_restore_tile();
       "restore_pair": test_restore_pair();
       "ahb_reset": test_ahb_reset();
+      "mask_window": test_mask_window();
+      "mask_outcomes": test_mask_outcomes();
+      "mask_resets": test_mask_resets();
+      "mask_figures": test_mask_figures();
+      // The resets come last, because the beats that a core reset drops stay counted by the descriptor gate.
+      "masking": begin
+        test_mask_window();
+        test_mask_outcomes();
+        test_mask_figures();
+        test_mask_resets();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     final_checks();
@@ -997,6 +1008,8 @@
     reg_check(A_REF_MASK);
     reg_write(A_REF_MASK, 32'hFFFF_FFFF);
     reg_check(A_REF_MASK);
+    reg_write(A_REF_MASK, 32'hFFFF_FF80);
+    reg_check(A_REF_MASK);
     reg_write(A_ID, 32'h0);
     reg_check(A_ID);
     reg_write(A_BLOCKS, 32'h55);
@@ -1230,3 +1243,299 @@
     if (cover_ahb_error_edges < 30)
       fail("too few address phases fell in reset");
   endtask
+
+  // REFERENCE MASKING
+  task mask_set(logic [6:0] value);
+    reg_write(A_REF_MASK, {25'(rand32()), value});
+    reg_check(A_REF_MASK);
+  endtask
+
+  // Reference r alone holds a nearest candidate equal to its best vector. Every other reference's best vector lies far from
+  // its candidates, so that r wins while it is unmasked.
+  task push_favoured_case(int r);
+    pos_item pos[$];
+    stack_set st;
+    logic [255:0] desc;
+    logic [23:0] fields[REFS];
+    logic [127:0] beat0;
+    logic [127:0] beat1;
+    logic [7:0] tag = 8'(next_tag);
+    logic [31:0] v = random_vector(400);
+    ms_item item = new();
+    next_tag++;
+    for (int i = 0; i < 3; i++)
+      pos.push_back(new_position(r, 7, range(2, 8), i % 2, 0, 1, v, 0));
+    for (int other = 0; other < REFS; other++)
+      if (other != r)
+        pos.push_back(new_position(other, 7, range(1, 4), chance(50), chance(50), 0, offset_vector(v, 400), 0));
+    st = scan_positions(pos);
+    queue_positions(tag, pos, 50);
+    desc = make_descriptor(tag, st);
+    for (int other = 0; other < REFS; other++)
+      desc[8 + 32 * other +: 32] = (other == r) ? v : make_mv(range(-1000, 1000) * 8 + 6000, range(-1000, 1000) * 8 - 6000);
+    for (int other = 0; other < REFS; other++)
+      fields[other] = rates::price_reference(st, other, desc[8 + 32 * other +: 32], desc[232 + other], m_ctrl, cur_costs);
+    rates::result_beats(fields, tag, 0, beat0, beat1);
+    if (beat0[12:10] != 3'(r))
+      fail($sformatf("favoured case: reference %0d does not win unmasked (reference %0d does)", r, beat0[12:10]));
+    item.data = desc;
+    item.need_blocks = nb_blocks_queued;
+    ms_q.push_back(item);
+  endtask
+
+  // MASK WRITES THROUGH THE WINDOWS
+  // Blocks follow back to back with symbols at full rate, so that reads fill 28 of every 30 cycles, and the address phases
+  // of REF_MASK writes step through every cycle of a window. Most writes invert every mask bit, so a block priced with two
+  // masks matches no model result.
+  task test_mask_window();
+    ahb_result r;
+    int quiet = 0;
+    int writes = 0;
+    int held = 0;
+    int longest = 0;
+    int empty_cycles = 0;
+    string counts = "";
+    wait_drain();
+    full_rates();
+    knobs.ms_gate = 1;
+
+    // writes with nothing in flight
+    for (int i = 0; i < 8; i++) begin
+      reg_access(1, A_REF_MASK, {25'(rand32()), 7'(rand32())}, 3'd2, 0, r);
+      if (r.cycles > quiet)
+        quiet = r.cycles;
+      reg_check(A_REF_MASK);
+      push_block(random_kind());
+      wait_drain();
+    end
+    note($sformatf("a REF_MASK write with no block in flight takes at most %0d hclk cycles after its address phase", quiet));
+
+    // writes under back-to-back blocks, with few queued ahead so that fewer than eight stacks wait and every window is
+    // known exactly
+    masks.hits_on = 1;
+    knobs.feed_ms_depth = 2;
+    knobs.feed_symbols = 1;
+    knobs.feed_blocks_left = 500;
+    knobs.feed_on = 1;
+    wait_cycles(30);
+    while (knobs.feed_blocks_left > 0) begin
+      logic [6:0] value = chance(75) ? ~masks.register : 7'(rand32());
+      wait_cycles(writes % 31);
+      reg_access(1, A_REF_MASK, {25'(rand32()), value}, 3'd2, 0, r);
+      writes++;
+      if (r.cycles > quiet + 1)
+        held++;
+      if (r.cycles > longest)
+        longest = r.cycles;
+
+      // 28 core_clk cycles of reads at most, which is 14 hclk cycles, and one more for the crossing
+      if (r.cycles > quiet + 15)
+        fail($sformatf("REF_MASK write answered after %0d hclk cycles, %0d more than with no block in flight", r.cycles,
+                       r.cycles - quiet));
+      if (chance(40))
+        reg_check(A_REF_MASK);
+    end
+    knobs.feed_symbols = 0;
+    wait_drain();
+    masks.hits_on = 0;
+    knobs.feed_ms_depth = 4;
+
+    for (int phase = 0; phase < 2; phase++)
+      for (int i = 0; i < WINDOW; i++) begin
+        counts = {counts, $sformatf(" %0d", masks.window_hits[phase][i])};
+        if (masks.window_hits[phase][i] == 0)
+          empty_cycles++;
+      end
+    note($sformatf("REF_MASK address phases by cycle of an exactly known window (phase 0, then phase 1):%s", counts));
+    note($sformatf("%0d writes under traffic, %0d held beyond the undisturbed length, longest %0d hclk cycles", writes, held,
+                   longest));
+    note($sformatf("blocks with an exactly known window whose reads began with a write in flight: %0d took the new mask, %0d kept the old",
+                   masks.took_new, masks.kept_old));
+    if (empty_cycles > 0)
+      fail($sformatf("%0d cycles of a window had no REF_MASK address phase", empty_cycles));
+    if (held * 4 < writes)
+      fail($sformatf("only %0d of %0d REF_MASK writes under back-to-back reads waited", held, writes));
+    if (masks.took_new == 0 || masks.kept_old == 0)
+      fail("blocks whose reads began with a write in flight did not take both the new and the old mask");
+  endtask
+
+  // OUTCOME OF MASKED REFERENCES
+  // Blocks are spaced by one window with their neighbour beats ahead of the descriptor, so that each must finish within
+  // 32 cycles.
+  task test_mask_outcomes();
+    int blocks = 0;
+    wait_drain();
+    full_rates();
+    knobs.ms_gate = 1;
+    knobs.ms_spacing = WINDOW;
+    masks.latency_record = 1;
+    masks.latency_checked = 0;
+    masks.latency_peak = 0;
+    masks.fixed_blocks = 0;
+
+    // all seven references masked, two blocks with a tag mismatch
+    mask_set(7'h7F);
+    masks.fixed_value = 7'h7F;
+    masks.fixed_on = 1;
+    for (int i = 0; i < 20; i++)
+      push_block(random_kind(), (i % 10 == 9) ? range(1, 255) : 0);
+    blocks += 20;
+    wait_drain();
+    masks.fixed_on = 0;
+    reg_check(A_BLOCKS);
+    reg_check(A_STATUS);
+    reg_write(A_STATUS, 32'h1);
+
+    // one reference masked, including the one that would win
+    for (int r = 0; r < REFS; r++) begin
+      mask_set(7'(1 << r));
+      masks.fixed_value = 7'(1 << r);
+      masks.fixed_on = 1;
+      push_favoured_case(r);
+      push_twin_case();
+      push_block(KIND_16);
+      push_block(random_kind());
+      blocks += 4;
+      wait_drain();
+      masks.fixed_on = 0;
+    end
+    reg_check(A_BLOCKS);
+
+    masks.latency_record = 0;
+    knobs.ms_spacing = 0;
+    note($sformatf("%0d blocks with a known mask, %0d of them held to 32 cycles, largest latency %0d", masks.fixed_blocks,
+                   masks.latency_checked, masks.latency_peak));
+    if (masks.fixed_blocks != blocks)
+      fail($sformatf("%0d blocks with a known mask finished, %0d were sent", masks.fixed_blocks, blocks));
+    if (masks.latency_checked != blocks)
+      fail($sformatf("latency bound checked on %0d of %0d masked blocks", masks.latency_checked, blocks));
+    mask_set(7'h00);
+  endtask
+
+  // REF_MASK THROUGH RESETS
+  // A write and a read are offered while each reset is held, and the first access after it is a write with its read-back
+  // or a read. Then writes are cut by a reset while they wait behind back-to-back reads.
+  task test_mask_resets();
+    ahb_result r;
+    wait_drain();
+    full_rates();
+    knobs.ms_gate = 1;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int order = 0; order < 2; order++) begin
+        logic [6:0] old_mask = 7'(range(1, 126));
+        mask_set(old_mask);
+        for (int i = 0; i < 3; i++)
+          push_block(random_kind());
+        wait_drain();
+        fork
+          pulse_reset(kind != 1, kind != 0);
+          begin
+            if (kind == 1)
+              @(negedge hresetn);
+            else
+              @(negedge core_rst_n);
+            repeat (2) @(posedge hclk);
+            reg_access(1, A_REF_MASK, {25'(rand32()), ~old_mask}, 3'd2, 0, r);
+            if (!r.must_error)
+              fail("REF_MASK write meant for the reset fell outside it");
+            reg_access(0, A_REF_MASK, 32'd0, 3'd2, 0, r);
+            if (!r.must_error)
+              fail("REF_MASK read meant for the reset fell outside it");
+          end
+        join
+        wait_hclk_release();
+        if (order == 0) begin
+          reg_access(1, A_REF_MASK, {25'(rand32()), 7'(range(0, 127))}, 3'd2, 0, r);
+          if (r.must_error || r.error)
+            fail($sformatf("REF_MASK write in the first cycle after reset kind %0d fails", kind));
+          reg_check(A_REF_MASK);
+        end else begin
+          reg_check(A_REF_MASK);
+          mask_set(7'(range(0, 127)));
+        end
+        for (int i = 0; i < 4; i++)
+          push_block(random_kind());
+        wait_drain();
+      end
+    end
+
+    // Descriptors are not held for their beats here, because a core reset drops queued beats.
+    knobs.ms_gate = 0;
+    knobs.feed_symbols = 1;
+    knobs.feed_blocks_left = 100000;
+    knobs.feed_on = 1;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int k = 0; k < 8; k++) begin
+        wait_cycles(range(20, 60));
+        cut_access(kind, 1, k, A_REF_MASK, {25'(rand32()), ~masks.register});
+        wait_hclk_release();
+        reg_check(A_REF_MASK);
+        if (kind == 0) begin
+          knobs.feed_on = 0;
+          rebalance();
+          knobs.feed_on = 1;
+        end
+      end
+    end
+    knobs.feed_on = 0;
+    knobs.feed_blocks_left = 0;
+    knobs.feed_symbols = 0;
+    wait_drain();
+  endtask
+
+  // FIGURES WITH AND WITHOUT A MASK
+  task mask_figures(logic [6:0] value, string name, output real per_block, output int latency);
+    longint first;
+    longint last;
+    int count;
+    wait_drain();
+    mask_set(value);
+    full_rates();
+    knobs.ms_gate = 1;
+    knobs.ms_spacing = 0;
+    knobs.feed_symbols = 1;
+
+    masks.done.delete();
+    masks.record_done = 1;
+    knobs.feed_blocks_left = 300;
+    knobs.feed_on = 1;
+    feed_wait();
+    wait_drain();
+    masks.record_done = 0;
+
+    knobs.ms_spacing = WINDOW;
+    masks.latency_record = 1;
+    masks.latency_peak = 0;
+    masks.latency_checked = 0;
+    knobs.feed_blocks_left = 200;
+    feed_wait();
+    wait_drain();
+    masks.latency_record = 0;
+    knobs.ms_spacing = 0;
+    knobs.feed_on = 0;
+    knobs.feed_symbols = 0;
+
+    count = masks.done.size() - 60;
+    first = masks.done[40];
+    last = masks.done[40 + count - 1];
+    per_block = real'(last - first) / real'(count - 1);
+    latency = masks.latency_peak;
+    $display("FIGURE cycles_per_block_%s %0.2f", name, per_block);
+    $display("FIGURE latency_cycles_%s %0d", name, latency);
+    if (per_block > real'(WINDOW) + 0.05)
+      fail($sformatf("mask %02h: %0.2f cycles a block at full rate, over the window of %0d cycles", value, per_block, WINDOW));
+    if (masks.latency_checked < 150)
+      fail($sformatf("mask %02h: latency bound checked on only %0d blocks", value, masks.latency_checked));
+  endtask
+
+  task test_mask_figures();
+    real plain_rate;
+    real masked_rate;
+    int plain_latency;
+    int masked_latency;
+    mask_figures(7'h00, "unmasked", plain_rate, plain_latency);
+    mask_figures(7'h55, "masked", masked_rate, masked_latency);
+    if (masked_rate > plain_rate + 0.05 || masked_rate < plain_rate - 0.05)
+      fail($sformatf("block rate %0.2f cycles with the mask and %0.2f without", masked_rate, plain_rate));
+    mask_set(7'h00);
+  endtask
