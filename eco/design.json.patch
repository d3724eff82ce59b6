--- a/design.json
+++ b/design.json
@@ -125,7 +125,8 @@
       "+test=overflow +seed=9",
       "+test=regs +seed=10",
       "+test=lanefaults +seed=11 +ppm=-100 +am_period=65",
-      "+test=fields +seed=12 +ppm=0 +am_period=80"
+      "+test=fields +seed=12 +ppm=0 +am_period=80",
+      "+test=sdo +seed=13"
     ]
   },
   "spec": "doc/spec.rst",
