--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -205,6 +205,7 @@
   class frame_data;
     frame_t i;
     frame_t q;
+    logic [WINDOWS-1:0] erased = '0;                  // window marks as the design reads them
 
     function void tone(input logic [17:0] seed, input real delay, input real frequency, input real amplitude,
                        input real noise);
@@ -220,7 +221,7 @@
     endfunction
 
     function result_t evaluate(input config_t cfg);
-      return frame_result(i, q, cfg, LANES);
+      return frame_result(i, q, cfg, LANES, erased);
     endfunction
   endclass
 
@@ -307,6 +308,7 @@
       stored = 0;
       in_window = frame_cfg.enable;
       position = 0;
+      capture.erased[0] = user[2];
       if (frame_open)
         store_sample(si, sq);
       else
@@ -314,8 +316,10 @@
     end else if (user[0]) begin
       in_window = frame_open && stored < WINDOWS;
       position = 0;
-      if (in_window)
+      if (in_window) begin
+        capture.erased[stored] = user[2];
         store_sample(si, sq);
+      end
     end else if (in_window) begin
       store_sample(si, sq);
     end
@@ -627,6 +631,7 @@
   int stream_frame = 0;
   int stream_window = -1;
   bit junk_marks = 1'b0;                              // frame marks and erasures on samples that do not count
+  bit restart_erased = 1'b0;                          // erased mark of the sample that restarts a window
 
   function automatic logic [31:0] pack_sample(input int si, input int sq);
     logic [3:0] junk_low;
@@ -814,7 +819,7 @@
             ABORT: return;
             RESTART_WINDOW: begin
               n = 0;
-              user = {2'b00, 1'b0, 1'b1};
+              user = {1'b0, restart_erased, 1'b0, 1'b1};
             end
             RESTART_FRAME: begin
               n = 0;
@@ -933,6 +938,172 @@
     $display("FIGURE latency_cycles %0d", latency_max);
   endtask
 
+  // ERASED WINDOWS
+  // Change A: the block of an erased window makes no energy write, so the model leaves the window out
+  initial change_a = 1'b1;
+
+  localparam int LATENCY_LIMIT = 2600;
+
+  frame_data decoy = new();
+  frame_data marker = new();
+
+  function automatic void mix_windows(input frame_data source, input logic [WINDOWS-1:0] mask);
+    for (int j = 0; j < window_count; j++)
+      if (mask[j])
+        for (int n = 0; n < sample_count; n++) begin
+          stim.i[j][n] = source.i[j][n];
+          stim.q[j][n] = source.q[j][n];
+        end
+  endfunction
+
+  // A weak tone, with a much stronger decoy in the windows of mask, so that one decoy window that reaches the
+  // energies takes the peak
+  function automatic void erased_frame(input config_t cfg, input logic [WINDOWS-1:0] mask);
+    stim.tone(cfg.seed, -0.9 + 0.6 * uniform(), bin_frequency(3.0 + 9.0 * uniform(), int'(cfg.step)), 400.0, 150.0);
+    decoy.tone(cfg.seed, 0.3 + 0.5 * uniform(), bin_frequency(21.0 + 8.0 * uniform(), int'(cfg.step)), 2000.0, 150.0);
+    mix_windows(decoy, mask);
+  endfunction
+
+  // A window between the tone and the decoy in strength, at a place of its own
+  function automatic void marker_windows(input config_t cfg, input logic [WINDOWS-1:0] mask);
+    marker.tone(cfg.seed, -0.3 + 0.4 * uniform(), bin_frequency(14.0 + 5.0 * uniform(), int'(cfg.step)), 1500.0, 150.0);
+    mix_windows(marker, mask);
+  endfunction
+
+  // The marks that the design must read and a wrong reading of them must give words with the peak in
+  // different places, so the word shows which marks the design used
+  function automatic logic [31:0] expect_marks(input config_t cfg, input logic [WINDOWS-1:0] marks,
+                                               input logic [WINDOWS-1:0] wrong, input string what);
+    result_t right_result;
+    result_t wrong_result;
+    stim.erased = wrong;
+    wrong_result = stim.evaluate(cfg);
+    stim.erased = marks;
+    right_result = stim.evaluate(cfg);
+    $display("%s: marks %03h give %08h (delay index %0d, bin %0d), marks %03h would give %08h (%0d, %0d)", what,
+             marks, right_result.word, right_result.peak_delay, right_result.peak_bin, wrong, wrong_result.word,
+             wrong_result.peak_delay, wrong_result.peak_bin);
+    if (right_result.word == wrong_result.word || (right_result.found && wrong_result.found &&
+        right_result.peak_delay == wrong_result.peak_delay && right_result.peak_bin == wrong_result.peak_bin))
+      fail($sformatf("bench stimulus: %s does not move the peak", what));
+    return right_result.word;
+  endfunction
+
+  task automatic check_latency(input int words_before, input string what);
+    if (words_checked != words_before + 1)
+      fail($sformatf("%s: no word to measure the latency on", what));
+    else if (last_latency > LATENCY_LIMIT)
+      fail($sformatf("%s: corr_valid rose %0d cycles after the last sample of the twelfth window", what, last_latency));
+    else
+      $display("%s: latency %0d cycles", what, last_latency);
+  endtask
+
+  task automatic drain_blocks();
+    for (int waited = 0; expected.size() != 0 && waited < WINDOWS * 2400; waited++)
+      @(posedge clk);
+    drain(0);
+  endtask
+
+  task automatic test_erased();
+    config_t cfg;
+    logic [WINDOWS-1:0] mask;
+    logic [31:0] word;
+    int words;
+    longint spaced;
+    longint block;
+    cfg = make_config(23, 57, 4);
+    apply(cfg);
+    junk_marks = 1'b1;
+
+    // A window restarted by a sample without the mark is not erased, although its first sample had the mark
+    mask = 12'h009 | (12'($urandom) & 12'h6C0);
+    erased_frame(cfg, mask & ~12'h008);
+    marker_windows(cfg, 12'h008);
+    void'(expect_marks(cfg, mask & ~12'h008, mask, "window 3 restarted without the mark"));
+    void'(expect_marks(cfg, mask & ~12'h008, 12'h000, "decoys in the erased windows"));
+    words = words_checked;
+    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, mask, 3, RESTART_WINDOW);
+    drain(0);
+    check_latency(words, "window 3 restarted without the mark");
+
+    // A window restarted by a sample with the mark is erased
+    mask = 12'h800 | (12'($urandom) & 12'h00E);
+    erased_frame(cfg, mask | 12'h020);
+    void'(expect_marks(cfg, mask | 12'h020, mask, "window 5 restarted with the mark"));
+    restart_erased = 1'b1;
+    words = words_checked;
+    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, mask, 5, RESTART_WINDOW);
+    restart_erased = 1'b0;
+    drain(0);
+    check_latency(words, "window 5 restarted with the mark");
+
+    // The block of an erased window keeps its time and length. Window 11 follows window 10 at once the second
+    // time, so its block waits for the whole block of the erased window 10.
+    mask = 12'h400 | (12'($urandom) & 12'h0F0);
+    erased_frame(cfg, mask);
+    void'(expect_marks(cfg, mask, 12'h000, "decoys in the erased windows"));
+    words = words_checked;
+    send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, mask);
+    drain(0);
+    check_latency(words, "window 10 erased");
+    spaced = last_latency;
+    words = words_checked;
+    send_frame(WINDOWS, CLOSE_SPACING, WINDOW_CYCLES, 1'b1, mask);
+    drain(0);
+    block = last_latency - spaced + window_end[WINDOWS - 1] - window_end[WINDOWS - 2];
+    $display("block of the erased window 10: %0d cycles", block);
+    if (words_checked != words + 1 || block != BLOCK_CYCLES)
+      fail($sformatf("the block of the erased window 10 took %0d cycles, not %0d", block, BLOCK_CYCLES));
+
+    // Every window erased, in both sets. The word carries no estimate and the sets serve the frames after them.
+    for (int f = 0; f < 2; f++) begin
+      erased_frame(cfg, 12'hFFF);
+      word = expect_marks(cfg, 12'hFFF, 12'h000, "every window erased");
+      if (word != 32'd0)
+        fail($sformatf("model: a frame with every window erased gives %08h", word));
+      words = words_checked;
+      send_frame(WINDOWS, CLOSE_SPACING, 0, 1'b1, 12'hFFF);
+      drain(0);
+      check_latency(words, "every window erased");
+    end
+
+    // Blocks back to back with alternating marks, so each mark is loaded while the block before runs
+    mask = $urandom_range(1) ? 12'h555 : 12'hAAA;
+    erased_frame(cfg, mask);
+    void'(expect_marks(cfg, mask, 12'h000, "alternating marks"));
+    void'(expect_marks(cfg, mask, {mask[WINDOWS-2:0], 1'b0}, "alternating marks one block late"));
+    send_frame(WINDOWS, WINDOW_CYCLES + 40, 0, 1'b1, mask);
+    drain_blocks();
+
+    // A frame start abandons a frame while the block of its erased window 4 runs. The next frame's first block
+    // follows that block and must count.
+    erased_frame(cfg, 12'h010);
+    send_frame(5, CLOSE_SPACING, 0, 1'b1, 12'h010, -1, NO_ACTION, WINDOW_CYCLES + 400);
+    erased_frame(cfg, 12'h000);
+    marker_windows(cfg, 12'h001);
+    void'(expect_marks(cfg, 12'h000, 12'h001, "strong window 0 after an abandoned erased block"));
+    words = words_checked;
+    send_frame();
+    drain(0);
+    check_latency(words, "frame after an abandoned erased block");
+
+    // A ring reset abandons a frame while the block of its erased window 1 runs, with the erased window 3
+    // stored behind it
+    erased_frame(cfg, 12'h00A);
+    send_frame(WINDOWS, WINDOW_CYCLES + 400, 0, 1'b1, 12'h00A, 5, RING_RESET);
+    reenable(cfg);
+    while (cycle < ring_fall_cycle + RING_FREE_CYCLES)
+      @(negedge clk);
+    erased_frame(cfg, 12'h000);
+    marker_windows(cfg, 12'h001);
+    void'(expect_marks(cfg, 12'h000, 12'h001, "strong window 0 after a ring reset"));
+    words = words_checked;
+    send_frame();
+    drain(0);
+    check_latency(words, "frame after a ring reset in an erased block");
+    junk_marks = 1'b0;
+  endtask
+
   task automatic test_core_reset();
     config_t cfg;
     cfg = make_config(3, 57, 4);
@@ -2084,6 +2255,7 @@
 
     case (test_name)
       "workload",
+      "erased",
       "core_reset",
       "ring_reset",
       "ring_edges",
@@ -2118,6 +2290,14 @@
       test_finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "erased") begin
+      test_erased();
+      test_finished = 1'b1;
+    end
+  end
 
   initial begin
     wait (test_started);
