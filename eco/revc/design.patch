diff --git a/design.json b/design.json
index 1638e27..d2ae34d 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=replay",
       "+test=random",
       "+test=registers",
-      "+test=resets"
+      "+test=resets",
+      "+test=inject"
     ]
   },
   "spec": "doc/specification.rst",
