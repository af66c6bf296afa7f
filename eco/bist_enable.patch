--- a/rtl/jxr_core.sv
+++ b/rtl/jxr_core.sv
@@ -51,6 +51,7 @@
   logic scan_en_i;
   logic func_enable;
   logic bist_en;
+  logic macro_bist_en;
   logic mbist_start;
   logic mbist_done;
   logic mbist_fail;
@@ -347,7 +348,7 @@
     .c_ram        (c_ram),
     .c_addr       (c_addr),
     .c_rdata      (c_rdata),
-    .bist_en      (bist_en),
+    .bist_en      (macro_bist_en),
     .bist_men     (bist_men),
     .bist_we      (bist_we),
     .bist_re      (bist_re),
@@ -370,7 +371,7 @@
     .qm_raddr    (qm_raddr),
     .qm_rvalid   (qm_rvalid),
     .qm_rdata    (qm_rdata),
-    .bist_en     (bist_en),
+    .bist_en     (macro_bist_en),
     .bist_men    (bist_men64),
     .bist_we     (bist_we),
     .bist_re     (bist_re),
@@ -604,6 +605,7 @@
     .scan_en_i     (scan_en_i),
     .func_enable   (func_enable),
     .bist_en       (bist_en),
+    .macro_bist_en (macro_bist_en),
     .mbist_start   (mbist_start),
     .mbist_done    (mbist_done),
     .mbist_fail    (mbist_fail),
--- a/rtl/jxr_tac.sv
+++ b/rtl/jxr_tac.sv
@@ -9,6 +9,7 @@
   output logic       func_enable,
 
   output logic       bist_en,
+  output logic       macro_bist_en,
   output logic       mbist_start,
   input  logic       mbist_done,
   input  logic       mbist_fail,
@@ -85,6 +86,11 @@
     end
   end
 
+  // Macro BIST enable
+  // The register follows the scan chain in capture, so the macros see it only in BIST mode, and A_BIST_EN stays
+  // low in every other mode. A capture cycle then never changes it next to an access.
+  assign macro_bist_en = bist_en && bist_mode;
+
   assign mbist_start = state == T_START;
   assign bist_fail = mbist_fail;
 
