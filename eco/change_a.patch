--- a/rtl/pte.sv
+++ b/rtl/pte.sv
@@ -66,9 +66,10 @@
   logic [1:0]       ram_read_enable;
   logic [1:0][8:0]  ram_read_address;
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [3:0][31:0] ram_read_word;  // the marks stored in bits 27:24 are not read back
+  logic [3:0][31:0] ram_read_word;  // of the marks in bits 27:24 only the erased mark of even words is read
   /* verilator lint_on UNUSEDSIGNAL */
   logic [3:0][23:0] ram_read_sample;
+  logic [1:0]       ram_read_erased;
 
   // block control, scrambler and interpolator
   logic        scrambler_load;
@@ -86,6 +87,7 @@
   logic        held_bank;
   logic [1:0]  held_index;
   logic        interp_busy;
+  logic        slot_erased;
 
   // symbol bus
   logic        sym_valid;
@@ -290,6 +292,8 @@
     end
   end
 
+  assign ram_read_erased = {ram_read_word[2][26], ram_read_word[0][26]};
+
   // BLOCK CONTROL, SCRAMBLER, INTERPOLATOR
   pte_block_ctrl #(.LANES(LANES)) u_block_ctrl (
     .clk                 (clk),
@@ -341,29 +345,31 @@
   );
 
   pte_interp u_interp (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .slot_valid    (slot_valid),
-    .slot_symbol   (slot_symbol),
-    .slot_delay    (slot_delay),
-    .slot_group    (slot_group),
-    .slot_set      (slot_set),
-    .slot_bank     (slot_bank),
-    .held_valid    (held_valid),
-    .held_bank     (held_bank),
-    .held_index    (held_index),
-    .rotation      (rotation),
-    .ram_read_data (ram_read_sample),
-    .interp_busy   (interp_busy),
-    .sym_valid     (sym_valid),
-    .sym_first     (sym_first),
-    .sym_last      (sym_last),
-    .sym_i         (sym_i),
-    .sym_q         (sym_q),
-    .sym_group     (sym_group),
-    .sym_delay     (sym_delay),
-    .sym_set       (sym_set)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .slot_valid      (slot_valid),
+    .slot_symbol     (slot_symbol),
+    .slot_delay      (slot_delay),
+    .slot_group      (slot_group),
+    .slot_set        (slot_set),
+    .slot_bank       (slot_bank),
+    .held_valid      (held_valid),
+    .held_bank       (held_bank),
+    .held_index      (held_index),
+    .rotation        (rotation),
+    .ram_read_data   (ram_read_sample),
+    .ram_read_erased (ram_read_erased),
+    .interp_busy     (interp_busy),
+    .slot_erased     (slot_erased),
+    .sym_valid       (sym_valid),
+    .sym_first       (sym_first),
+    .sym_last        (sym_last),
+    .sym_i           (sym_i),
+    .sym_q           (sym_q),
+    .sym_group       (sym_group),
+    .sym_delay       (sym_delay),
+    .sym_set         (sym_set)
   );
 
   // DOPPLER LANES
@@ -428,6 +434,7 @@
     .sym_valid         (sym_valid),
     .frame_shift       (frame_shift),
     .frame_begin       (frame_begin),
+    .slot_erased       (slot_erased),
     .datapath_busy     (datapath_busy),
     .sum_valid         (chain_sum_valid[LANES]),
     .sum_i             (chain_sum_i[LANES]),
--- a/rtl/pte_energy.sv
+++ b/rtl/pte_energy.sv
@@ -8,6 +8,7 @@
   input  logic               sym_valid,
   input  logic [3:0]         frame_shift,
   input  logic               frame_begin,
+  input  logic               slot_erased,
   output logic               datapath_busy,
 
   input  logic               sum_valid,
@@ -93,6 +94,7 @@
   logic       access_valid;
   logic       sampled_valid;
   logic       captured_valid;
+  logic       write_erased;  // the block of the sums in flight is erased
   logic [1:0] access_bank;
   logic [1:0] sampled_bank;
   logic [1:0] captured_bank;
@@ -110,7 +112,23 @@
       input_valid    <= sum_valid;
       access_valid   <= input_valid;
       sampled_valid  <= access_valid;
-      captured_valid <= sampled_valid;
+      captured_valid <= write_erased ? 1'b0 : sampled_valid;
+    end
+  end
+
+  // ERASED BLOCKS
+  // The mark is taken while the sums of delay indices 0 to 7 arrive (input_address[6] is delay bit 3). The
+  // slot stage then holds the block that these sums belong to, and moves on only during the block's last
+  // pass, after the last such sum.
+  logic write_erased_next;
+
+  assign write_erased_next = (input_valid && !input_address[6]) ? slot_erased : write_erased;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_erased <= 1'b0;
+    end else begin
+      write_erased <= write_erased_next;
     end
   end
 
--- a/rtl/pte_interp.sv
+++ b/rtl/pte_interp.sv
@@ -16,7 +16,9 @@
   input  logic [1:0]       rotation,  // one cycle after the slot
   // sample RAM read data, index {buffer, odd}
   input  logic [3:0][23:0] ram_read_data,
+  input  logic [1:0]       ram_read_erased,  // bit 26 of the even words, index buffer
   output logic             interp_busy,
+  output logic             slot_erased,      // erased mark of the block in the slot stage
   // symbol bus
   output logic             sym_valid,
   output logic             sym_first,
@@ -173,6 +175,29 @@
     end
   end
 
+  // ERASED MARKS
+  // A window's mark is bit 26 of its first sample, which comes with held pair 0, and is kept per held bank.
+  // These flops run on the free-running clock, because the spare flops that take them in the respin do.
+  logic [1:0] held_erased;
+  logic [1:0] held_erased_next;
+  logic       read_erased;
+  logic       erased_load;
+
+  assign read_erased = read_set ? ram_read_erased[1] : ram_read_erased[0];
+  assign erased_load = read_held_valid && (read_held_index == 2'd0);
+  assign held_erased_next[0] = (erased_load && !read_held_bank) ? read_erased : held_erased[0];
+  assign held_erased_next[1] = (erased_load && read_held_bank) ? read_erased : held_erased[1];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_erased <= 2'b00;
+    end else begin
+      held_erased <= held_erased_next;
+    end
+  end
+
+  assign slot_erased = slot_bank ? held_erased[1] : held_erased[0];
+
   // TAP WINDOW
   // A pass at delay index di holds pairs k + di[3] to k + di[3] + 2 for symbol k. It starts on three
   // held pairs and shifts in one pair per symbol, the held pair 3 first when di[3] is 0. Sample 0 of
