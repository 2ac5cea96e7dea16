Sweep COMMITs and STATUS reads across a section's first beat

--- a/tb/saltpan_vrc_tb.sv
+++ b/tb/saltpan_vrc_tb.sv
@@ -1265,11 +1265,14 @@
   int          crossing_edges = -1;
   int          start_points = 0;
   int          start_delay [START_POINTS];
+  bit          start_commit [START_POINTS];
   longint      start_first [START_POINTS];
   longint      start_last [START_POINTS];
   longint      start_next_first [START_POINTS];
   longint      start_rise [START_POINTS];
   longint      start_commit_data [START_POINTS];
+  longint      start_swept_data [START_POINTS];
+  logic        start_swept_error [START_POINTS];
   longint      start_read_data [START_POINTS][2];
   logic [31:0] start_read_status [START_POINTS][2];
   logic        start_read_error [START_POINTS][2];
@@ -1374,17 +1377,20 @@
     return $sformatf("E%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
   endfunction
 
-  // Read STATUS around the first beat of a section
+  // Commit the next set around the first beat of a section
   // Section 1's set is committed with its first beat held back, and vox_ready rises in the second
-  // cycle after the core takes that COMMIT. Then two STATUS reads start at a fixed hclk edge, while the
-  // first beat is released a given number of clk cycles after that edge. The offsets to the first
-  // beat are worked out once the sweep has fixed the crossing (check_section_starts).
-  task automatic status_at_section_start(input int release_delay);
+  // cycle after the core takes that COMMIT. Then the swept transfer and a STATUS read start at a fixed
+  // hclk edge, while the first beat is released a given number of clk cycles after that edge. The
+  // swept transfer is the COMMIT of section 2's set or, at every other point, a STATUS read. The
+  // offsets to the first beat are worked out once the sweep has fixed the crossing
+  // (check_section_starts).
+  task automatic commit_at_section_start(input int release_delay, input bit swept_commit);
     int p;
 
     p = start_points;
     start_points++;
     start_delay[p] = release_delay;
+    start_commit[p] = swept_commit;
     prepare_stream(1, 2);
     status_watch_from_idle();
     source_stop = section_first_beat[1];
@@ -1403,19 +1409,23 @@
     write_geometry(2);
     start_sections[p] = sections_read;
 
-    // Start from an hclk edge in the middle of a clk cycle, so that the reads reach the core the same
-    // number of clk edges after it at every point
+    // Start from an hclk edge in the middle of a clk cycle, so that the swept transfer reaches the
+    // core the same number of clk edges after it at every point
     wait_hclk(START_GAP);
     do begin
       @(posedge hclk);
     end while ($realtime - clk_edge_time < 0.3 * period_ns || $realtime - clk_edge_time > 0.7 * period_ns);
 
-    // Run two STATUS reads apart, each from a handshake at rest
+    // Run the swept transfer and a STATUS read apart, each from a handshake at rest
     fork
       begin
         wait_hclk(2);
         sequence_clear();
-        sequence_read_word(ADDRESS_STATUS);
+        if (swept_commit) begin
+          sequence_write_word(ADDRESS_CONTROL, 32'h1);
+        end else begin
+          sequence_read_word(ADDRESS_STATUS);
+        end
         for (int i = 0; i < START_GAP; i++) begin
           sequence_add(1'b0, TRANS_IDLE, ADDRESS_ID, 1'b0, 3'd2, 32'd0);
         end
@@ -1428,15 +1438,19 @@
         source_stop = section_first_beat[3];
       end
     join
+    start_swept_data[p] = sequence_data_clk[0];
+    start_swept_error[p] = sequence_error[0];
     for (int r = 0; r < 2; r++) begin
       start_read_data[p][r] = sequence_data_clk[r * (START_GAP + 1)];
       start_read_status[p][r] = sequence_rdata[r * (START_GAP + 1)];
       start_read_error[p][r] = sequence_error[r * (START_GAP + 1)];
     end
 
-    // Commit section 2's set once section 1 runs
+    // Commit section 2's set once section 1 runs, unless the swept COMMIT did
     wait_beats(1, 4000);
-    commit_set();
+    if (!swept_commit || start_swept_error[p] !== 1'b0) begin
+      commit_set();
+    end
     wait_readouts(3, 4000);
     start_first[p] = section_first_edge[1];
     start_last[p] = section_last_edge[1];
@@ -1454,10 +1468,14 @@
     longint high;
     longint first;
     longint taken;
+    longint swept;
     longint offset;
     longint sample;
+    bit     commit_okay;
     bit     pending;
     string  point;
+    bit     commit_offsets [int];
+    longint lowest;
     int     reads_at_start;
     int     reads_before_start;
 
@@ -1466,7 +1484,8 @@
     high = 1000;
     for (int p = 0; p < start_points; p++) begin
       for (int r = 0; r < 2; r++) begin
-        if (start_read_data[p][r] < start_last[p] && start_read_error[p][r] === 1'b0) begin
+        if ((r != 0 || !start_commit[p]) && start_read_data[p][r] < start_last[p] &&
+            start_read_error[p][r] === 1'b0) begin
           offset = start_first[p] - start_read_data[p][r];
           if (start_read_status[p][r][1] === 1'b1) begin
             low = offset + 1 > low ? offset + 1 : low;
@@ -1482,47 +1501,66 @@
 
     reads_at_start = 0;
     reads_before_start = 0;
+    lowest = NEVER;
     for (int p = 0; p < start_points; p++) begin
       first = start_first[p];
       taken = start_commit_data[p] + crossing_edges;
-      offset = start_read_data[p][0] + crossing_edges - first;
-      point = $sformatf("release delay %0d, STATUS read taken in the cycle ending at %s", start_delay[p],
-                        edge_name(offset));
-      note($sformatf("%s: first beat at edge E = %0d, STATUS %h", point, first, start_read_status[p][0]));
+      swept = start_swept_data[p] + crossing_edges;
+      offset = swept - first;
+      commit_okay = start_commit[p] && offset > 0;
+      point = $sformatf("release delay %0d, %s taken in the cycle ending at %s", start_delay[p],
+                        start_commit[p] ? "COMMIT" : "STATUS read", edge_name(offset));
+      note($sformatf("%s: first beat at edge E = %0d, %s", point, first,
+                     start_commit[p] ? (start_swept_error[p] === 1'b0 ? "OKAY" : "ERROR") :
+                     $sformatf("STATUS %h", start_read_status[p][0])));
 
       // Check the vox_ready rise after the held-back COMMIT
       check(start_rise[p] == taken + 2,
             $sformatf("%s: vox_ready rises at edge %0d, expected %0d after the COMMIT taken at edge %0d", point,
                       start_rise[p], taken + 2, taken));
 
+      // Check the response of the swept COMMIT
+      if (start_commit[p]) begin
+        commit_offsets[int'(offset)] = 1'b1;
+        lowest = offset < lowest ? offset : lowest;
+        check(start_swept_error[p] === (offset <= 0),
+              $sformatf("%s: ends with hresp %b, expected %s", point, start_swept_error[p],
+                        offset <= 0 ? "ERROR" : "OKAY"));
+      end
+
       // Check PENDING and ACTIVE of every read against the edges
-      // PENDING is not checked in the cycle after the first beat's edge, where release 1.0 still shows
-      // it. The ECO's bench checks it there.
       for (int r = 0; r < 2; r++) begin
-        sample = start_read_data[p][r] + crossing_edges - 1;
-        pending = sample >= taken && sample < first;
-        if (sample == first) begin
-          reads_at_start++;
-        end
-        if (sample == first - 1) begin
-          reads_before_start++;
-        end
-        check(start_read_error[p][r] === 1'b0 && (sample == first || start_read_status[p][r][0] === pending),
-              $sformatf("%s: STATUS read %0d taken in the cycle ending at %s shows PENDING %b hresp %b", point, r,
-                        edge_name(sample + 1 - first), start_read_status[p][r][0], start_read_error[p][r]));
-
-        // Check the other fields up to the last voxel beat, before any readout
-        if (start_read_data[p][r] < start_last[p]) begin
-          check(start_read_status[p][r][1] === (sample >= first),
-                $sformatf("%s: STATUS read %0d taken in the cycle ending at %s shows ACTIVE %b", point, r,
-                          edge_name(sample + 1 - first), start_read_status[p][r][1]));
-          check(start_read_status[p][r][31:16] == 16'(start_sections[p]) && start_read_status[p][r][15:2] == 0,
-                $sformatf("%s: STATUS read %0d gives %h", point, r, start_read_status[p][r]));
+        if (r != 0 || !start_commit[p]) begin
+          sample = start_read_data[p][r] + crossing_edges - 1;
+          pending = (sample >= taken && sample < first) ||
+                    (commit_okay && sample >= swept && sample < start_next_first[p]);
+          if (sample == first) begin
+            reads_at_start++;
+          end
+          if (sample == first - 1) begin
+            reads_before_start++;
+          end
+          check(start_read_error[p][r] === 1'b0 && start_read_status[p][r][0] === pending,
+                $sformatf("%s: STATUS read %0d taken in the cycle ending at %s shows PENDING %b hresp %b", point, r,
+                          edge_name(sample + 1 - first), start_read_status[p][r][0], start_read_error[p][r]));
+
+          // Check the other fields up to the last voxel beat, before any readout
+          if (start_read_data[p][r] < start_last[p]) begin
+            check(start_read_status[p][r][1] === (sample >= first),
+                  $sformatf("%s: STATUS read %0d taken in the cycle ending at %s shows ACTIVE %b", point, r,
+                            edge_name(sample + 1 - first), start_read_status[p][r][1]));
+            check(start_read_status[p][r][31:16] == 16'(start_sections[p]) && start_read_status[p][r][15:2] == 0,
+                  $sformatf("%s: STATUS read %0d gives %h", point, r, start_read_status[p][r]));
+          end
         end
       end
     end
 
     // Check that the sweep met the first beat where it matters
+    for (int k = 0; k <= 4; k++) begin
+      check(commit_offsets.exists(k), $sformatf("no COMMIT taken in the cycle ending at %s", edge_name(k)));
+    end
+    check(lowest < 0, "no COMMIT taken before the cycle of the first beat");
     check(reads_before_start > 0, "no STATUS read taken in the cycle ending at E");
     check(reads_at_start > 0, "no STATUS read taken in the cycle ending at E+1");
     note($sformatf("STATUS reads taken in the cycles ending at E and E+1: %0d and %0d", reads_before_start,
@@ -1949,9 +1987,10 @@
           "case has no two short level-3 sections on the loaded tables");
     check_held_readout();
 
-    note("STATUS around the first beat of a section");
+    note("COMMIT around the first beat of a section");
     for (int release_delay = START_FIRST_DELAY; release_delay <= START_LAST_DELAY; release_delay++) begin
-      status_at_section_start(release_delay);
+      commit_at_section_start(release_delay, 1'b1);
+      commit_at_section_start(release_delay, 1'b0);
     end
     check_section_starts();
 
