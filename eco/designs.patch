--- a/designs/cce_partition.json
+++ b/designs/cce_partition.json
@@ -62,7 +62,9 @@
       "+test=registers",
       "+test=vectors",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=fallback +cases=tests/cases",
+      "+test=fallback_resets"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/cce_top.json
+++ b/designs/cce_top.json
@@ -73,7 +73,9 @@
       "+test=registers",
       "+test=vectors",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=fallback +cases=tests/cases",
+      "+test=fallback_resets"
     ]
   },
   "spec": "doc/specification.rst",
