diff -ru a/rtl/ces.sv b/rtl/ces.sv
--- a/rtl/ces.sv
+++ b/rtl/ces.sv
@@ -87,6 +87,7 @@
   logic [PATHS-1:0][31:0] cfg_fnom;
   logic [4:0]             cfg_kp;
   logic [4:0]             cfg_ki;
+  logic                   cfg_lops_hold;
   logic [31:0]            cfg_emax;
   logic                   fnom_we;
   logic [4:0]             fnom_path;
@@ -442,11 +443,13 @@
     .tsu_valid       (tsu_valid),
     .cfg_kp          (cfg_kp),
     .cfg_ki          (cfg_ki),
+    .cfg_lops_hold   (cfg_lops_hold),
     .cfg_emax        (cfg_emax),
     .cfg_fnom        (cfg_fnom),
     .fnom_we         (fnom_we),
     .fnom_path       (fnom_path),
     .fnom_value      (fnom_value),
+    .pl_lops         (pl_lops),
     .f_we            (f_we),
     .f_path          (f_path),
     .f_value         (f_value),
@@ -617,6 +620,7 @@
     .cfg_fnom          (cfg_fnom),
     .cfg_kp            (cfg_kp),
     .cfg_ki            (cfg_ki),
+    .cfg_lops_hold     (cfg_lops_hold),
     .cfg_emax          (cfg_emax),
     .fnom_we           (fnom_we),
     .fnom_path         (fnom_path),
diff -ru a/rtl/ces_cfg.sv b/rtl/ces_cfg.sv
--- a/rtl/ces_cfg.sv
+++ b/rtl/ces_cfg.sv
@@ -87,6 +87,7 @@
   output logic [PATHS-1:0][31:0] cfg_fnom,
   output logic [4:0]             cfg_kp,
   output logic [4:0]             cfg_ki,
+  output logic                   cfg_lops_hold,
   output logic [31:0]            cfg_emax,
 
   // nominal frequency load, valid in the cycle before the write edge
@@ -688,9 +689,11 @@
     if (!rst_n) begin
       cfg_kp <= 5'd8;
       cfg_ki <= 5'd16;
+      cfg_lops_hold <= 1'b0;
     end else if (exec_write[G_GAINS]) begin
       cfg_kp <= exec_word1[4:0];
       cfg_ki <= exec_word1[12:8];
+      cfg_lops_hold <= exec_word1[16];
     end
   end
 
@@ -757,7 +760,7 @@
                                    {16'd0, count_value[c * PATHS + p]});
       end
     end
-    read_value = read_value | ({32{decode_register[G_GAINS]}} & {19'd0, cfg_ki, 3'd0, cfg_kp});
+    read_value = read_value | ({32{decode_register[G_GAINS]}} & {15'd0, cfg_lops_hold, 3'd0, cfg_ki, 3'd0, cfg_kp});
     read_value = read_value | ({32{decode_register[G_EMAX]}} & cfg_emax);
     read_value = read_value | ({32{decode_register[G_ID]}} & {8'hCE, 8'h01, 8'(PATHS), 8'(STRIDE)});
     read_value = read_value | ({32{decode_register[G_TIME]}} & tsu_time);
diff -ru a/rtl/ces_pi.sv b/rtl/ces_pi.sv
--- a/rtl/ces_pi.sv
+++ b/rtl/ces_pi.sv
@@ -19,12 +19,16 @@
   // configuration
   input  logic [4:0]             cfg_kp,
   input  logic [4:0]             cfg_ki,
+  input  logic                   cfg_lops_hold,
   input  logic [31:0]            cfg_emax,
   input  logic [PATHS-1:0][31:0] cfg_fnom,
   input  logic                   fnom_we,
   input  logic [4:0]             fnom_path,
   input  logic [31:0]            fnom_value,
 
+  // loss of packets, per path
+  input  logic [PATHS-1:0]       pl_lops,
+
   // frequency word to the NCO bank
   output logic                   f_we,
   output logic [4:0]             f_path,
@@ -281,8 +285,12 @@
     assign integ_read[8*k +: 8] = p2_bypass[k] ? p3_integ[8*k +: 8] : p2_entry[8*k +: 8];
   end
 
-  // Keep the step a separate term, because an integrator hold gates it here.
-  assign integ_step = p2_error_ki;
+  // LOPS hold
+  // The flag is the record's as held in this cycle, selected by the event's path.
+  logic integ_hold;
+
+  assign integ_hold = cfg_lops_hold & |(pl_lops & p2_select);
+  assign integ_step = p2_error_ki & {32{~integ_hold}};
 
   ces_prefix_adder #(
     .WIDTH (32)
