--- a/designs/cce_partition.json
+++ b/designs/cce_partition.json
@@ -69,7 +69,9 @@
       "+test=restore_tail +zero_groups=1 +extra_rows=1 +then=restore",
       "+test=restore_tail +extra_rows=2 +then=save",
       "+test=restore_tail +extra_rows=6 +then=restore",
-      "+test=early_credits"
+      "+test=early_credits",
+      "+test=fallback +cases=tests/cases",
+      "+test=fallback_resets"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/cce_top.json
+++ b/designs/cce_top.json
@@ -80,7 +80,9 @@
       "+test=restore_tail +zero_groups=1 +extra_rows=1 +then=restore",
       "+test=restore_tail +extra_rows=2 +then=save",
       "+test=restore_tail +extra_rows=6 +then=restore",
-      "+test=early_credits"
+      "+test=early_credits",
+      "+test=fallback +cases=tests/cases",
+      "+test=fallback_resets"
     ]
   },
   "spec": "doc/specification.rst",
