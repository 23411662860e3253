--- a/rtl/pte.sv
+++ b/rtl/pte.sv
@@ -42,6 +42,7 @@
   logic [17:0] held_seed;
   logic        status_core_ready;
   logic        status_core_enabled;
+  logic        status_overflow;
 
   // configuration in the core
   logic        ring_in_reset;
@@ -145,6 +146,7 @@
   logic [31:0]  max_value;
   logic [3:0]   max_delay;
   logic [4:0]   max_bin;
+  logic         overflow;
   logic         word_valid;
   logic [31:0]  word_data;
 
@@ -190,6 +192,7 @@
     .read_data           (ring_read_data),
     .status_core_ready   (status_core_ready),
     .status_core_enabled (status_core_enabled),
+    .status_overflow     (status_overflow),
     .commit              (commit),
     .held_enable         (held_enable),
     .held_shift          (held_shift),
@@ -207,9 +210,11 @@
     .held_seed           (held_seed),
     .status_core_ready   (status_core_ready),
     .status_core_enabled (status_core_enabled),
+    .status_overflow     (status_overflow),
     .clk                 (clk),
     .rst_n               (core_rst_n),
     .frame_enabled       (frame_enabled),
+    .overflow            (overflow),
     .ring_in_reset       (ring_in_reset),
     .wait_enable         (wait_enable),
     .wait_shift          (wait_shift),
@@ -452,7 +457,8 @@
     .peak_data_valid   (peak_data_valid),
     .max_value         (max_value),
     .max_delay         (max_delay),
-    .max_bin           (max_bin)
+    .max_bin           (max_bin),
+    .overflow          (overflow)
   );
 
   pte_energy_ram u_energy_ram_0 (
--- a/rtl/pte_cdc.sv
+++ b/rtl/pte_cdc.sv
@@ -13,10 +13,12 @@
   input  logic [17:0] held_seed,
   output logic        status_core_ready,
   output logic        status_core_enabled,
+  output logic        status_overflow,
   // core side
   input  logic        clk,
   input  logic        rst_n,
   input  logic        frame_enabled,
+  input  logic        overflow,
   output logic        ring_in_reset,
   output logic        wait_enable,
   output logic [3:0]  wait_shift,
@@ -111,6 +113,14 @@
     .q     (status_core_enabled)
   );
 
+  // The flag is a sticky level, so a plain synchronizer carries it.
+  pte_sync u_sync_overflow (
+    .clk   (ring_clk),
+    .rst_n (ring_rst_n),
+    .d     (overflow),
+    .q     (status_overflow)
+  );
+
   // CORE SIDE RECEIVER
   pte_sync u_sync_request (
     .clk   (clk),
--- a/rtl/pte_energy.sv
+++ b/rtl/pte_energy.sv
@@ -36,7 +36,8 @@
 
   output logic [31:0]        max_value,
   output logic [3:0]         max_delay,
-  output logic [4:0]         max_bin
+  output logic [4:0]         max_bin,
+  output logic               overflow           // an accumulate has saturated since the core reset
 );
 
   // BUSY COUNT
@@ -296,4 +297,18 @@
     end
   end
 
+  // OVERFLOW FLAG
+
+  logic overflow_next;
+
+  assign overflow_next = overflow | (captured_valid & sat_select);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow <= 1'b0;
+    end else begin
+      overflow <= overflow_next;
+    end
+  end
+
 endmodule
--- a/rtl/pte_regs.sv
+++ b/rtl/pte_regs.sv
@@ -9,6 +9,7 @@
   output logic [7:0]  read_data,
   input  logic        status_core_ready,
   input  logic        status_core_enabled,
+  input  logic        status_overflow,
   output logic        commit,
   output logic        held_enable,
   output logic [3:0]  held_shift,
@@ -84,7 +85,7 @@
       REG_SEED0:  read_data = seed[7:0];
       REG_SEED1:  read_data = seed[15:8];
       REG_SEED2:  read_data = {6'd0, seed[17:16]};
-      REG_STATUS: read_data = {6'd0, status_core_enabled, status_core_ready};
+      REG_STATUS: read_data = {5'd0, status_overflow, status_core_enabled, status_core_ready};
       REG_ID:     read_data = DESIGN_ID;
       default:    read_data = 8'h00;
     endcase
