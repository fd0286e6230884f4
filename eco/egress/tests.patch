--- a/tests/fault/echidna_ce_fault_tb.sv
+++ b/tests/fault/echidna_ce_fault_tb.sv
@@ -266,8 +266,12 @@
           u_env.report($sformatf("unit %0d has %0d zero blocks, expected 256", i, unit.dropped_blocks.size()));
       end
     end
-    if (u_env.alarm_pulses != 0)
-      u_env.report($sformatf("%0d alarm pulses, expected none", u_env.alarm_pulses));
+    // The egress fault gives one pulse, which no lane's count includes.
+    if (u_env.alarm_pulses != 1)
+      u_env.report($sformatf("%0d alarm pulses, expected 1", u_env.alarm_pulses));
+
+    u_env.wait_ns(1500);
+    u_env.check_registers();
 
     clean_after_reset(4);
   endtask
@@ -334,8 +338,8 @@
         end
       end
     end
-    if (u_env.alarm_pulses != 0)
-      u_env.report($sformatf("%0d alarm pulses, expected none", u_env.alarm_pulses));
+    if (u_env.alarm_pulses != 1)
+      u_env.report($sformatf("%0d alarm pulses, expected 1", u_env.alarm_pulses));
 
     // The counts are read before the core reset clears them.
     u_env.wait_ns(1500);
