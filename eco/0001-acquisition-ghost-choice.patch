ECO 1, part 1: ghost choice of the acquisition

The peak filter and the reference model take the ghost of a run of starts
that pass the ghost test by the key of the specification, section 15,
instead of the largest P, and a start whose weaker neighbour lies below
half of its P passes only with 8 E < P. Unit tests of the model for the
two failing cases of the design review (DR-11, DR-12).

diff --git a/model/acquisition.py b/model/acquisition.py
index ac92aca..a2cafb0 100644
--- a/model/acquisition.py
+++ b/model/acquisition.py
@@ -39,13 +39,29 @@ def correlate(samples, m, first, last):
     return (re, im)
 
 
-def is_ghost(correlation, metric, m):
+def ghost_deviation(correlation, m):
     before = correlation[m - 1] if m > 0 else (0, 0)
     after = correlation[m + 1]
     ghost_re = rshift_round(9 * (before[0] + after[0]), 4)
     ghost_im = rshift_round(9 * (before[1] + after[1]), 4)
     value = correlation[m]
-    return 4 * (abs(value[0] - ghost_re) + abs(value[1] - ghost_im)) < metric[m]
+    return abs(value[0] - ghost_re) + abs(value[1] - ghost_im)
+
+
+# Rank of a start that passes the ghost test, None when it fails. A start
+# whose weaker neighbour lies below half its P must pass with half the
+# deviation, since the stronger start of a burst between two samples passes
+# the normal test by a small margin. A weaker neighbour of 5/8 of P or more
+# marks a start between two real peaks, whose outer neighbours are their own
+# half-sample copies at 0.555, so it ranks first.
+def ghost_key(correlation, metric, m):
+    deviation = ghost_deviation(correlation, m)
+    weaker = min(metric[m - 1] if m > 0 else 0, metric[m + 1])
+    close = 8 * deviation < metric[m]
+    balanced = 4 * deviation < metric[m] and 2 * weaker >= metric[m]
+    if not close and not balanced:
+        return None
+    return (8 * weaker >= 5 * metric[m], metric[m] - 4 * deviation)
 
 
 def side_lobe_level(metric):
@@ -102,14 +118,17 @@ def acquire(samples, threshold, engine_count):
     metric = [abs(c[0]) + abs(c[1]) for c in correlation]
 
     # Ghosts
-    # A start that passes the ghost test next to a stronger start that also
-    # passes it is a real burst beside a ghost, so it stays a candidate.
-    explained = [is_ghost(correlation, metric, m) for m in range(STARTS)] + [False]
+    # Of a run of starts that pass the ghost test, only the one with the
+    # largest key is a ghost, so the real peaks beside it stay candidates.
+    key = [ghost_key(correlation, metric, m) for m in range(STARTS)] + [None]
     ghost = []
     for m in range(STARTS):
-        stronger_before = m > 0 and explained[m - 1] and metric[m - 1] > metric[m]
-        stronger_after = explained[m + 1] and metric[m + 1] > metric[m]
-        ghost.append(explained[m] and not stronger_before and not stronger_after)
+        if key[m] is None:
+            ghost.append(False)
+            continue
+        above_before = m > 0 and key[m - 1] is not None and key[m - 1] > key[m]
+        above_after = key[m + 1] is not None and key[m + 1] > key[m]
+        ghost.append(not above_before and not above_after)
 
     # Candidates
     candidate = [metric[m] >= threshold and not ghost[m] for m in range(STARTS)]
diff --git a/rtl/peak_filter.sv b/rtl/peak_filter.sv
index 7be74c0..274d019 100644
--- a/rtl/peak_filter.sv
+++ b/rtl/peak_filter.sv
@@ -38,13 +38,21 @@ module peak_filter
   logic [6:0]         previous_start;
   logic               previous_above;
   logic               previous_rising;
-  logic               previous_falling;
+  logic               previous_balanced;
+  logic               previous_flanked;
   logic signed [23:0] older_weighted_re;
   logic signed [23:0] older_weighted_im;
 
   logic               first_result;
 
-  assign first_result = result_start == 7'd0;
+  // Weaker-neighbour flags (2N >= P, 8N >= 5P) of start k against P[k-1],
+  // completed against P[k+1] a stage later. Start 0 clears both. Its
+  // neighbour P[-1] is 0, so they could hold only for P[0] = 0, which never
+  // passes the ghost test.
+  logic [21:0]        result_fivefold;
+
+  assign first_result    = result_start == 7'd0;
+  assign result_fivefold = 22'(result_metric) + 22'({result_metric, 2'b00});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -54,7 +62,8 @@ module peak_filter
       previous_start       <= '0;
       previous_above       <= 1'b0;
       previous_rising      <= 1'b0;
-      previous_falling     <= 1'b0;
+      previous_balanced    <= 1'b0;
+      previous_flanked     <= 1'b0;
       older_weighted_re    <= '0;
       older_weighted_im    <= '0;
     end else if (result_valid) begin
@@ -64,7 +73,8 @@ module peak_filter
       previous_start       <= result_start;
       previous_above       <= result_metric >= threshold;
       previous_rising      <= result_metric > previous_metric;
-      previous_falling     <= result_metric < previous_metric;
+      previous_balanced    <= ~first_result & ({previous_metric, 1'b0} >= 20'(result_metric));
+      previous_flanked     <= ~first_result & ({previous_metric, 3'b000} >= result_fivefold);
       older_weighted_re    <= first_result ? 24'sd8 : 24'(signed'(previous_correlation[18:0])) * 24'sd9 + 24'sd8;
       older_weighted_im    <= first_result ? 24'sd8 : 24'(signed'(previous_correlation[37:19])) * 24'sd9 + 24'sd8;
     end
@@ -96,7 +106,11 @@ module peak_filter
   logic [18:0]        estimate_metric;
   logic               estimate_above;
   logic               estimate_rising;
-  logic               estimate_falling;
+  logic               estimate_balanced;
+  logic               estimate_flanked;
+  logic [21:0]        previous_fivefold;
+
+  assign previous_fivefold = 22'(previous_metric) + 22'({previous_metric, 2'b00});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -109,7 +123,8 @@ module peak_filter
       estimate_metric      <= '0;
       estimate_above       <= 1'b0;
       estimate_rising      <= 1'b0;
-      estimate_falling     <= 1'b0;
+      estimate_balanced    <= 1'b0;
+      estimate_flanked     <= 1'b0;
     end else begin
       estimate_valid       <= result_valid & ~first_result & ~clear;
       estimate_start       <= previous_start;
@@ -120,7 +135,8 @@ module peak_filter
       estimate_metric      <= previous_metric;
       estimate_above       <= previous_above;
       estimate_rising      <= previous_rising;
-      estimate_falling     <= previous_falling;
+      estimate_balanced    <= previous_balanced & ({result_metric, 1'b0} >= 20'(previous_metric));
+      estimate_flanked     <= previous_flanked & ({result_metric, 3'b000} >= previous_fivefold);
     end
   end
 
@@ -155,7 +171,8 @@ module peak_filter
   logic [18:0]        deviation_metric;
   logic               deviation_above;
   logic               deviation_rising;
-  logic               deviation_falling;
+  logic               deviation_balanced;
+  logic               deviation_flanked;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -167,7 +184,8 @@ module peak_filter
       deviation_metric      <= '0;
       deviation_above       <= 1'b0;
       deviation_rising      <= 1'b0;
-      deviation_falling     <= 1'b0;
+      deviation_balanced    <= 1'b0;
+      deviation_flanked     <= 1'b0;
     end else begin
       deviation_valid       <= estimate_valid & ~clear;
       deviation_start       <= estimate_start;
@@ -177,7 +195,8 @@ module peak_filter
       deviation_metric      <= estimate_metric;
       deviation_above       <= estimate_above;
       deviation_rising      <= estimate_rising;
-      deviation_falling     <= estimate_falling;
+      deviation_balanced    <= estimate_balanced;
+      deviation_flanked     <= estimate_flanked;
     end
   end
 
@@ -185,38 +204,63 @@ module peak_filter
   // Ghost test
   // --------------------------------------------------------------------------
 
+  logic        close;
+  logic        near;
+  logic [19:0] key;
+
+  assign close  = {deviation, 3'b000} < 23'(deviation_metric);
+  assign near   = {deviation, 2'b00} < 22'(deviation_metric);
+
+  // Keys are compared only between starts that both pass, where P - 4E lies
+  // between 0 and P, so the margin is kept to 19 bits.
+  assign key    = {deviation_flanked, deviation_metric - 19'({deviation, 2'b00})};
+
+  // Key of the start before, held over gaps between results
+  logic [19:0] earlier_key;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      earlier_key <= '0;
+    end else if (deviation_valid) begin
+      earlier_key <= key;
+    end
+  end
+
   logic        test_valid;
   logic [6:0]  test_start;
   logic        test;
   logic        test_above;
   logic        test_rising;
-  logic        test_falling;
+  logic        test_key_rising;
+  logic        test_key_falling;
   logic [35:0] test_first;
   logic [35:0] test_second;
   logic [18:0] test_metric;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      test_valid   <= 1'b0;
-      test_start   <= '0;
-      test         <= 1'b0;
-      test_above   <= 1'b0;
-      test_rising  <= 1'b0;
-      test_falling <= 1'b0;
-      test_first   <= '0;
-      test_second  <= '0;
-      test_metric  <= '0;
+      test_valid       <= 1'b0;
+      test_start       <= '0;
+      test             <= 1'b0;
+      test_above       <= 1'b0;
+      test_rising      <= 1'b0;
+      test_key_rising  <= 1'b0;
+      test_key_falling <= 1'b0;
+      test_first       <= '0;
+      test_second      <= '0;
+      test_metric      <= '0;
     end else begin
-      test_valid   <= deviation_valid & ~clear;
-      test_start   <= deviation_start;
-      test         <= ({deviation, 2'b00} < 22'(deviation_metric))
-                      & (deviation_start <= LAST_CANDIDATE);
-      test_above   <= deviation_above & (deviation_start <= LAST_CANDIDATE);
-      test_rising  <= deviation_rising;
-      test_falling <= deviation_falling;
-      test_first   <= deviation_first;
-      test_second  <= deviation_second;
-      test_metric  <= deviation_metric;
+      test_valid       <= deviation_valid & ~clear;
+      test_start       <= deviation_start;
+      test             <= (close | (near & deviation_balanced))
+                          & (deviation_start <= LAST_CANDIDATE);
+      test_above       <= deviation_above & (deviation_start <= LAST_CANDIDATE);
+      test_rising      <= deviation_rising;
+      test_key_rising  <= key > earlier_key;
+      test_key_falling <= key < earlier_key;
+      test_first       <= deviation_first;
+      test_second      <= deviation_second;
+      test_metric      <= deviation_metric;
     end
   end
 
@@ -225,11 +269,11 @@ module peak_filter
   // --------------------------------------------------------------------------
 
   // The arrival of test m + 1 decides whether start m, held here, is a ghost:
-  // only the strongest start of a run that passes the test is one
+  // only the start with the largest key in a run that passes the test is one
   logic        middle_test;
   logic        middle_above;
   logic        middle_rising;
-  logic        middle_falling;
+  logic        middle_key_falling;
   logic [6:0]  middle_start;
   logic [35:0] middle_first;
   logic [35:0] middle_second;
@@ -241,25 +285,25 @@ module peak_filter
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      middle_test    <= 1'b0;
-      middle_above   <= 1'b0;
-      middle_rising  <= 1'b0;
-      middle_falling <= 1'b0;
-      middle_start   <= '0;
-      middle_first   <= '0;
-      middle_second  <= '0;
-      middle_metric  <= '0;
-      earlier_test   <= 1'b0;
+      middle_test        <= 1'b0;
+      middle_above       <= 1'b0;
+      middle_rising      <= 1'b0;
+      middle_key_falling <= 1'b0;
+      middle_start       <= '0;
+      middle_first       <= '0;
+      middle_second      <= '0;
+      middle_metric      <= '0;
+      earlier_test       <= 1'b0;
     end else if (test_valid) begin
-      middle_test    <= test;
-      middle_above   <= test_above;
-      middle_rising  <= test_rising;
-      middle_falling <= test_falling;
-      middle_start   <= test_start;
-      middle_first   <= test_first;
-      middle_second  <= test_second;
-      middle_metric  <= test_metric;
-      earlier_test   <= ~first_test & middle_test;
+      middle_test        <= test;
+      middle_above       <= test_above;
+      middle_rising      <= test_rising;
+      middle_key_falling <= test_key_falling;
+      middle_start       <= test_start;
+      middle_first       <= test_first;
+      middle_second      <= test_second;
+      middle_metric      <= test_metric;
+      earlier_test       <= ~first_test & middle_test;
     end
   end
 
@@ -269,8 +313,8 @@ module peak_filter
 
   assign candidate_valid = test_valid & ~first_test;
   assign ghost           = middle_test
-                         & ~(earlier_test & middle_falling)
-                         & ~(test & test_rising);
+                         & ~(earlier_test & middle_key_falling)
+                         & ~(test & test_key_rising);
   assign candidate       = middle_above & ~ghost;
 
   // --------------------------------------------------------------------------
diff --git a/tests/test_model.py b/tests/test_model.py
index 6ce93ef..e9c64cc 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -216,6 +216,32 @@ def test_earliest_early_start_keeps_the_last_place():
     assert side_lobes == [10, 18]
 
 
+# ----------------------------------------------------------------------------
+# Ghost selection
+# ----------------------------------------------------------------------------
+
+# Start 68 passes the ghost test by a small margin, and its weaker neighbour
+# (start 67, a side lobe) lies below half its P, so it stays a candidate
+def test_burst_between_two_samples_seeds_one_engine():
+    rng = rng_for(1151)
+    burst = make_burst(rng, 68.5625, 2 / 65536, 1400 * cmath.exp(18.87j))
+    acquisition = acquire(make_slot(rng, [burst], generate_cases.NOISE_SIGMA), Settings().threshold, 2)
+    starts = seeded_starts(acquisition)
+    assert len(starts) == 1
+    assert abs(starts[0] - burst.start) < 1
+
+
+# The ghost at 31 is weaker than the peak at 30, but only it has two
+# neighbours above 5/8 of its P
+def test_equal_bursts_two_samples_apart_keep_both_peaks():
+    rng = rng_for(1202)
+    first = make_burst(rng, 30.0, 1 / 65536, 700 * cmath.exp(0.6j))
+    second = make_burst(rng, 32.0, -1 / 65536, 700 * cmath.exp(0.05j))
+    acquisition = acquire(make_slot(rng, [first, second], generate_cases.NOISE_SIGMA), Settings().threshold, 2)
+    assert acquisition.ghosts[31]
+    assert sorted(seeded_starts(acquisition)) == [30, 32]
+
+
 # ----------------------------------------------------------------------------
 # Estimation quality
 # ----------------------------------------------------------------------------
