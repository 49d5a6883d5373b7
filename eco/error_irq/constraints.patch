--- a/constraints/spmv_cluster.sdc
+++ b/constraints/spmv_cluster.sdc
@@ -42,14 +42,19 @@
 # and hold their power-up value. In shift mode the test enable opens the gate, which the
 # timer does not see past the tied enable. The layout flow, with the test controls free,
 # times the gates as in shift mode.
-set spare_gates [get_cells -quiet spare_*_gate]
+# The error interrupt takes both flops of spare_cfg_03 as functional registers and ties its
+# gate's enable high, so that group is left out: its flops, gate and new paths are timed as
+# logic in both modes.
+set used_spare_group spare_cfg_03
+set spare_gates [get_cells -quiet spare_*_gate -filter "full_name !~ ${used_spare_group}_*"]
 if {[llength $spare_gates]} {
   if {$mode eq "shift" || $test_controls eq "free"} {
     # the open gate passes the clock as an enable held high would
-    set_case_analysis 1 [get_pins spare_*_gate/ENA]
+    set_case_analysis 1 [get_pins -of_objects $spare_gates -filter "lib_pin_name == ENA"]
   } else {
     # the scan inputs after the unclocked flops hold their value
-    set_case_analysis 0 [get_pins spare_*_dff_*/QN]
+    set spare_flops [get_cells spare_*_dff_* -filter "full_name !~ ${used_spare_group}_*"]
+    set_case_analysis 0 [get_pins -of_objects $spare_flops -filter "lib_pin_name == QN"]
   }
 }
 
