diff -ruN a/designs/fme_engine.json b/designs/fme_engine.json
--- a/designs/fme_engine.json
+++ b/designs/fme_engine.json
@@ -72,7 +72,14 @@
       "+test=phases +aclk_phase=1",
       "+test=core_reset",
       "+test=axil_reset",
-      "+test=registers"
+      "+test=registers",
+      "+test=illegal_ops",
+      "+test=illegal_traffic",
+      "+test=illegal_clear",
+      "+test=illegal_irq",
+      "+test=revision",
+      "+test=illegal_core_reset",
+      "+test=illegal_axil_reset"
     ]
   },
   "spec": "doc/spec.rst",
