diff -ruN a/designs/fme_engine.json b/designs/fme_engine.json
--- a/designs/fme_engine.json
+++ b/designs/fme_engine.json
@@ -72,7 +72,8 @@
       "+test=phases +aclk_phase=1",
       "+test=core_reset",
       "+test=axil_reset",
-      "+test=registers"
+      "+test=registers",
+      "+test=illegal"
     ]
   },
   "spec": "doc/spec.rst",
