--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
       "+test=reset_all +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
       "+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+29",
       "+test=reset_cross",
-      "+test=stall",
+      "+test=stall_counters",
       "+test=channel",
       "+test=mixed",
       "+test=large",
