diff --git a/rtl/lsc.sv b/rtl/lsc.sv
index 5111c27..649f14e 100644
--- a/rtl/lsc.sv
+++ b/rtl/lsc.sv
@@ -46,6 +46,7 @@ module lsc
   logic                 cfg_log_en;
   logic [7:0]           cfg_skew_limit;
   logic [2:0]           cfg_mask;
+  logic                 cfg_inject;
 
   // Packers
   logic [1:0]           port_valid0;
@@ -207,6 +208,7 @@ module lsc
     .cfg_log_en       (cfg_log_en),
     .cfg_skew_limit   (cfg_skew_limit),
     .cfg_mask         (cfg_mask),
+    .cfg_inject       (cfg_inject),
     .port_valid0      (port_valid0),
     .port_valid1      (port_valid1),
     .holding0         (holding0),
@@ -299,6 +301,7 @@ module lsc
     .cfg_log_en     (cfg_log_en),
     .cfg_skew_limit (cfg_skew_limit),
     .cfg_mask       (cfg_mask),
+    .cfg_inject     (cfg_inject),
     .status         (status),
     .fault_pair     (fault_pair),
     .skew           (skew),
diff --git a/rtl/lsc_apb.sv b/rtl/lsc_apb.sv
index f03f5a7..9710794 100644
--- a/rtl/lsc_apb.sv
+++ b/rtl/lsc_apb.sv
@@ -24,6 +24,7 @@ module lsc_apb #(
   output logic cfg_log_en,
   output logic [7:0] cfg_skew_limit,
   output logic [2:0] cfg_mask,
+  output logic cfg_inject,
 
   input  logic [9:0] status,
   input  logic [31:0] fault_pair,
@@ -56,6 +57,8 @@ module lsc_apb #(
   logic log_en;
   logic [7:0] skew_limit;
   logic [2:0] mask;
+  logic inject;
+  logic inject_hold;
   logic cfg_pending;
   logic cfg_req;
   logic cfg_ack;
@@ -168,7 +171,7 @@ module lsc_apb #(
   always_comb begin
     local_data = 32'd0;
     if (select_ctrl) begin
-      local_data = {30'd0, log_en, fault_en};
+      local_data = {29'd0, inject, log_en, fault_en};
     end
     if (select_skew_limit) begin
       local_data = {24'd0, skew_limit};
@@ -202,6 +205,19 @@ module lsc_apb #(
     end
   end
 
+  // Clear INJECT while the clk_core domain is in reset
+  // The transfer after the reset then carries 0, so the reset that answers
+  // an injected fault also ends the injection.
+  always_ff @(posedge pclk or negedge reset_n) begin
+    if (!reset_n) begin
+      inject <= 1'b0;
+    end else if (!core_ready) begin
+      inject <= 1'b0;
+    end else if (cfg_write && select_ctrl) begin
+      inject <= apb_pwdata[2];
+    end
+  end
+
   // Request a configuration transfer
   // Pending from reset, so that presetn release sends the word again.
   assign cfg_start = cfg_pending & ~cfg_req & ~cfg_ack & core_ready;
@@ -227,6 +243,14 @@ module lsc_apb #(
     end
   end
 
+  // Hold INJECT without reset, as the rest of the word, so that presetn
+  // cannot change it while clk_core takes it
+  always_ff @(posedge pclk) begin
+    if (cfg_start) begin
+      inject_hold <= inject;
+    end
+  end
+
   // Request a clk_core read
   assign read_idle = ~read_req & ~read_ack;
   assign read_returning = ~read_req & read_ack;
@@ -293,12 +317,13 @@ module lsc_apb #(
     .cfg_reset_n    (cfg_reset_n),
     .core_running   (core_running),
     .cfg_req        (cfg_req),
-    .cfg_word       (cfg_hold),
+    .cfg_word       ({inject_hold, cfg_hold}),
     .cfg_ack        (cfg_ack_core),
     .cfg_fault_en   (cfg_fault_en),
     .cfg_log_en     (cfg_log_en),
     .cfg_skew_limit (cfg_skew_limit),
     .cfg_mask       (cfg_mask),
+    .cfg_inject     (cfg_inject),
     .read_req       (read_req),
     .read_address   (read_address),
     .read_ack       (read_ack_core),
diff --git a/rtl/lsc_cdc.sv b/rtl/lsc_cdc.sv
index e9290ab..1697e11 100644
--- a/rtl/lsc_cdc.sv
+++ b/rtl/lsc_cdc.sv
@@ -9,12 +9,13 @@ module lsc_cdc #(
   output logic core_running,
 
   input  logic cfg_req,
-  input  logic [12:0] cfg_word,
+  input  logic [13:0] cfg_word,
   output logic cfg_ack,
   output logic cfg_fault_en,
   output logic cfg_log_en,
   output logic [7:0] cfg_skew_limit,
   output logic [2:0] cfg_mask,
+  output logic cfg_inject,
 
   input  logic read_req,
   input  logic [9:0] read_address,
@@ -104,6 +105,17 @@ module lsc_cdc #(
     end
   end
 
+  // Load the copy of INJECT with the word, and clear it in the checker reset
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      cfg_inject <= 1'b0;
+    end else if (!cfg_reset_n) begin
+      cfg_inject <= 1'b0;
+    end else if (cfg_load) begin
+      cfg_inject <= cfg_word[13];
+    end
+  end
+
   // Synchronize the read request
   // The read handshake has no reset on clk_core, so that rst_core_n cannot
   // pulse the sample enable while pclk takes the held value.
diff --git a/rtl/lsc_compare.sv b/rtl/lsc_compare.sv
index 9dad372..5e7ecb8 100644
--- a/rtl/lsc_compare.sv
+++ b/rtl/lsc_compare.sv
@@ -10,6 +10,7 @@ module lsc_compare
   input  logic                  cfg_log_en,
   input  logic [7:0]            cfg_skew_limit,
   input  logic [2:0]            cfg_mask,
+  input  logic                  cfg_inject,
 
   // Packers
   input  logic [1:0]            port_valid0,
@@ -193,7 +194,7 @@ module lsc_compare
 
   // Compare pair CRCs
   always_comb begin
-    reg_differ = compare_q && reg_crc0 != reg_crc1;
+    reg_differ = compare_q && (reg_crc0 != reg_crc1 || cfg_inject);
     store_differ = compare_q && store_crc0 != store_crc1;
     reg_raise = reg_differ && cfg_fault_en && !cfg_mask[0];
     store_raise = store_differ && cfg_fault_en && !cfg_mask[1];
