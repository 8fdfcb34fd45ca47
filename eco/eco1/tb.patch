--- a/tb/scanout_reference_pkg.sv
+++ b/tb/scanout_reference_pkg.sv
@@ -1,5 +1,13 @@
+`ifndef SCANOUT_REVISION
+`define SCANOUT_REVISION REV_ECO1
+`endif
+
 package scanout_reference_pkg;
 
+  // the revision whose line records the reference computes
+  typedef enum int {REV_BASE, REV_ECO1} revision_t;
+  localparam revision_t REVISION = `SCANOUT_REVISION;
+
   typedef struct packed {
     int          h_active;
     int          v_active;
@@ -162,6 +170,9 @@
         phase = x % 2;
         for (int layer = 0; layer < 3; layer++) begin
           word[layer] = layer_word(settings, path, layer, line, x, patched);
+
+          // in eco1 a telltale pixel of alpha 0 adds no byte
+          if (layer == 2 && REVISION == REV_ECO1 && word[layer][31:24] == 8'h0) continue;
           state[layer][phase] = crc_bytes(state[layer][phase], word[layer], 4);
         end
         state[3][phase] = crc_bytes(state[3][phase], {8'h0, blend_pixel(word[0], word[1], word[2])}, 3);
--- a/tb/scanout_lockstep_tb.sv
+++ b/tb/scanout_lockstep_tb.sv
@@ -776,6 +776,7 @@
       int offsets [7] = '{-5, -3, -2, -1, 0, 1, 3};
       int early, same, late, a, b;
       longint rise, target, landing;
+      bit unseen;
 
       memories(48, 70, 85);
       setup(timing(256, 320, 40, 44), layout(256, 40, 3'b111, 1), 256);
@@ -834,8 +835,11 @@
       for (int attempt = 0; attempt < 7; attempt++) begin
         a = 17 + 3 * attempt;
         b = a + 1;
+
+        // in eco1 the damage on line 33 selects another telltale entry of alpha 0, which no record shows
+        unseen = REVISION == REV_ECO1 && b == 33;
         expect_fault(a, planned(a, 1), 20000, held);
-        void'(planned(b, 4));
+        void'(planned(b, unseen ? -1 : 4));
         rise = held.at + raster.h_total;
         target = rise + offsets[attempt] - clear_delay;
         if (cycle > target) fail("bench could not place the clear in time");
@@ -846,7 +850,9 @@
         while (cycle < rise + 40) @(posedge clk_core);
         clear_window = 0;
         read(REG_FAULT, value);
-        if (value[0] && value[26:16] == 11'(b) && !value[31]) begin
+        if (unseen) begin
+          if (value != 0) fail($sformatf("clear near line %0d, which has no mismatch: FAULT reads %08x", b, value));
+        end else if (value[0] && value[26:16] == 11'(b) && !value[31]) begin
           if (fault_events.size() != 0 && !fault_events[fault_events.size() - 1].clean) same++;
           else early++;
         end else if (!value[0] && value[31]) begin
@@ -1763,6 +1769,173 @@
       expect_value(REG_STATUS, 32'h0003_0000, 32'h0003_003f);
     endtask
 
+    // telltale entries of alpha 0, which eco1 leaves out of the telltale signature
+
+    static function bit telltale_shown(int line, int phase);
+      logic [31:0] word;
+      for (int x = phase; x < settings.h_active; x += 2) begin
+        word = reference::layer_word(settings, 0, 2, line, x, 1'b0);
+        if (word[31:24] != 8'h0) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // records of a frame that path A renders with the new entries and path B with the old ones
+    static function void plan_telltale(int entries [$], logic [31:0] values [$], output int first_line, output int code,
+                                       output int mismatched, output bit outputs_same);
+      logic [3:0][63:0] record_a, record_b;
+      logic [31:0] old [$];
+      int found;
+      foreach (entries[k]) old.push_back(reference::palette[0][1][entries[k]]);
+      first_line = -1;
+      code = -1;
+      mismatched = 0;
+      outputs_same = 1;
+      for (int line = 0; line < settings.v_active; line++) begin
+        record_b = reference::line_record(settings, 1, line, 1'b0);
+        foreach (entries[k]) reference::palette[0][1][entries[k]] = values[k];
+        record_a = reference::line_record(settings, 0, line, 1'b0);
+        foreach (entries[k]) reference::palette[0][1][entries[k]] = old[k];
+        if (record_a[3] != record_b[3]) outputs_same = 0;
+        found = reference::first_mismatch(record_a, record_b);
+        if (found >= 0) begin
+          mismatched++;
+          if (first_line < 0) begin
+            first_line = line;
+            code = found;
+          end
+        end
+      end
+    endfunction
+
+    // path A's copies change in the safe window of one frame and path B's in the next, so the two paths render
+    // one whole frame with different entries
+    static task stagger_telltale(int entries [$], logic [31:0] values [$], int first_line, int code, int mismatched);
+      fault_event_t seen;
+      faults_allowed = mismatched != 0;
+      wait_frame_line(settings.v_active + trail, 0);
+      foreach (entries[k]) write(palette_register(0, 1, entries[k]), values[k]);
+      if (pixels.line < settings.v_active + trail) fail("bench missed the safe palette window");
+      foreach (entries[k]) reference::palette[0][1][entries[k]] = values[k];
+
+      // every line of the frame in between is checked by now
+      wait_frame_line(settings.v_active + trail, 0);
+      if (mismatched != 0) begin
+        expect_fault(first_line, code, 100, seen);
+        expect_value(REG_FAULT, (mismatched > 1 ? 32'h8000_0000 : 32'h0) | 32'(first_line) << 16 | 32'(code % 2) << 4
+                                | 32'(code / 2) << 2 | 32'h1);
+      end
+      foreach (entries[k]) write(palette_register(1, 1, entries[k]), values[k]);
+      if (pixels.line < settings.v_active + trail) fail("bench missed the safe palette window");
+      foreach (entries[k]) reference::palette[1][1][entries[k]] = values[k];
+      clear_fault(32'h8000_0001);
+      expect_no_faults();
+      faults_allowed = 0;
+      wait_frames(2);
+    endtask
+
+    static task test_telltale();
+      logic [3:0][63:0] record;
+      logic [31:0] word;
+      logic [31:0] values [$];
+      int entries [$];
+      bit hidden [int];
+      bit line_four [int];
+      int uses [int];
+      int entry, first, second, first_line, code, mismatched;
+      bit outputs_same;
+      memories(40, 80, 90);
+      setup(timing(16, 40, 6, 24), layout(16, 6, 3'b111, 0), 64);
+      fault_watch = 1;
+
+      // every telltale entry of line 4 and of the even pixels of line 1 gets alpha 0 in both paths
+      for (int x = 0; x < settings.h_active; x++) begin
+        hidden[int'(reference::layer_index(settings, 2, 4, x, 1'b0))] = 1;
+        if (x % 2 == 0) hidden[int'(reference::layer_index(settings, 2, 1, x, 1'b0))] = 1;
+      end
+      foreach (hidden[k])
+        for (int path = 0; path < 2; path++) begin
+          reference::palette[path][1][k][31:24] = 8'h0;
+          write(palette_register(path, 1, k), reference::palette[path][1][k]);
+        end
+      if (!telltale_shown(0, 0) || !telltale_shown(0, 1) || telltale_shown(1, 0) || !telltale_shown(1, 1)
+          || !telltale_shown(3, 0) || !telltale_shown(3, 1) || telltale_shown(4, 0) || telltale_shown(4, 1))
+        fail("bench plan: lines 0 to 4 do not show the planned telltale pixels");
+      record = reference::line_record(settings, 0, 4, 1'b0);
+      if (REVISION == REV_ECO1 && record[2] != 64'h0)
+        fail($sformatf("bench plan: record word 2 of line 4 is %016x without a visible telltale pixel", record[2]));
+
+      // record words are not seen at the ports, so the empty telltale signatures of lines 1 and 4 show only as
+      // the absence of a mismatch
+      start_path_a(1);
+      start_path_b(2);
+      wait_status(B_CHECK, 1, 40000);
+      wait_frames(2);
+
+      // new colours for every entry of line 4, all of alpha 0
+      for (int x = 0; x < settings.h_active; x++) line_four[int'(reference::layer_index(settings, 2, 4, x, 1'b0))] = 1;
+      foreach (line_four[k]) begin
+        entries.push_back(k);
+        values.push_back(reference::palette[0][1][k] ^ 32'h005a_a55a);
+      end
+      plan_telltale(entries, values, first_line, code, mismatched, outputs_same);
+      if (!outputs_same) fail("bench plan: colours of alpha-0 entries change the output signature");
+      if (REVISION == REV_ECO1 && mismatched != 0)
+        fail($sformatf("bench plan: alpha-0 colours give a mismatch on line %0d in eco1", first_line));
+      if (REVISION == REV_BASE && (mismatched == 0 || code / 2 != 2))
+        fail($sformatf("bench plan: alpha-0 colours give mismatch code %0d in the base revision", code));
+      $display("alpha-0 colours of %0d entries, path A a frame ahead: %0d lines expected to mismatch, first line %0d code %0d",
+               entries.size(), mismatched, first_line, code);
+      stagger_telltale(entries, values, first_line, code, mismatched);
+
+      // a visible entry of line 3 keeps its alpha and changes colour, which both revisions report
+      entry = -1;
+      for (int x = 0; x < settings.h_active && entry < 0; x++) begin
+        word = reference::layer_word(settings, 0, 2, 3, x, 1'b0);
+        if (word[31:24] != 8'h0) entry = int'(reference::layer_index(settings, 2, 3, x, 1'b0));
+      end
+      entries = '{entry};
+      values = '{reference::palette[0][1][entry] ^ 32'h00a5_5aa5};
+      plan_telltale(entries, values, first_line, code, mismatched, outputs_same);
+      if (mismatched == 0 || code / 2 != 2) fail($sformatf("bench plan: visible entry %0d gives mismatch code %0d", entry, code));
+      $display("visible entry %0d, path A a frame ahead: %0d lines expected to mismatch, first line %0d code %0d",
+               entry, mismatched, first_line, code);
+      stagger_telltale(entries, values, first_line, code, mismatched);
+
+      // two neighbouring pixels of a phase whose entries are used nowhere else in the frame
+      for (int line = 0; line < settings.v_active; line++)
+        for (int x = 0; x < settings.h_active; x++) uses[int'(reference::layer_index(settings, 2, line, x, 1'b0))]++;
+      first = -1;
+      for (int line = 0; line < settings.v_active && first < 0; line++)
+        for (int x = 0; x + 2 < settings.h_active && first < 0; x++) begin
+          entry = int'(reference::layer_index(settings, 2, line, x, 1'b0));
+          second = int'(reference::layer_index(settings, 2, line, x + 2, 1'b0));
+          if (entry != second && uses[entry] == 1 && uses[second] == 1) first = entry;
+        end
+      if (first < 0) fail("bench plan: no two telltale entries that a single line uses once each");
+
+      // both paths show the first pixel and hide the second, and then path A swaps the two entries a frame
+      // before path B. the visible bytes move within the phase, which eco1's telltale word cannot see, so
+      // eco1 logs the output word and the base revision the telltale word
+      entries = '{first, second};
+      values = '{reference::palette[0][1][first] | 32'hff00_0000, reference::palette[0][1][second] & 32'h00ff_ffff};
+      wait_frame_line(settings.v_active + trail, 0);
+      foreach (entries[k])
+        for (int path = 0; path < 2; path++) begin
+          write(palette_register(path, 1, entries[k]), values[k]);
+          reference::palette[path][1][entries[k]] = values[k];
+        end
+      if (pixels.line < settings.v_active + trail) fail("bench missed the safe palette window");
+      values = '{values[1], values[0]};
+      plan_telltale(entries, values, first_line, code, mismatched, outputs_same);
+      if (mismatched == 0 || code / 2 != (REVISION == REV_ECO1 ? 3 : 2))
+        fail($sformatf("bench plan: swapped entries %0d and %0d give mismatch code %0d", first, second, code));
+      $display("entries %0d and %0d swapped, path A a frame ahead: %0d lines expected to mismatch, first line %0d code %0d",
+               first, second, mismatched, first_line, code);
+      stagger_telltale(entries, values, first_line, code, mismatched);
+      expect_value(REG_STATUS, 32'h0003_0000, 32'h0003_003f);
+    endtask
+
     static task run();
       power_on_reset();
       case (test)
@@ -1777,6 +1950,7 @@
         "core_reset": test_core_reset();
         "reg_reset": test_reg_reset();
         "scan": test_scan();
+        "telltale": test_telltale();
         default: fail($sformatf("unknown test %s", test));
       endcase
       expect_no_faults();
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=overflow",
       "+test=core_reset",
       "+test=reg_reset",
-      "+test=scan"
+      "+test=scan",
+      "+test=telltale"
     ]
   },
   "spec": "doc/interface.rst",
