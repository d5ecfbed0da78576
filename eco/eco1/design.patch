--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=framing",
       "+test=tables",
       "+test=association",
-      "+test=predictions"
+      "+test=predictions",
+      "+test=detections_dropped"
     ]
   },
   "spec": "doc/plan.rst",
