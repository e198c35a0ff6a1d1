--- a/rtl/ces_pi.sv
+++ b/rtl/ces_pi.sv
@@ -279,7 +279,8 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic        integ_high;
   logic        integ_low;
-  logic [31:0] integ_next;
+  (* keep *)
+  logic [31:0] integ_next;      // the base's limited sum, which the ECO reads
 
   for (genvar k = 0; k < 4; k++) begin : g_read
     assign integ_read[8*k +: 8] = p2_bypass[k] ? p3_integ[8*k +: 8] : p2_entry[8*k +: 8];
@@ -290,7 +291,8 @@
   logic integ_hold;
 
   assign integ_hold = cfg_lops_hold & |(pl_lops & p2_select);
-  assign integ_step = p2_error_ki & {32{~integ_hold}};
+  // The hold selects the old value behind the adder, which equals a zero step.
+  assign integ_step = p2_error_ki;
 
   ces_prefix_adder #(
     .WIDTH (32)
@@ -341,7 +343,7 @@
       p3_path <= p2_path;
       p3_select <= p2_select;
       p3_fnom <= fnom_bypass ? fnom_value : fnom_read;
-      p3_integ <= integ_next;
+      p3_integ <= integ_hold ? integ_read : integ_next;
       p3_error_kp <= p2_error_kp;
     end
   end
