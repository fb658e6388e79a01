The directed run of a plane limit of 0 (test=limit_zero, seed 12) takes the place of the second
backpressure run (seed 11), because sign-off takes at most twelve runs of the bench. design_1200.json
is written from design.json by scripts/grade_design.py, as before.

--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
       "+test=reset +seed=8",
       "+test=errors +seed=9",
       "+test=config +seed=10",
-      "+test=backpressure +seed=11"
+      "+test=limit_zero +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/design_1200.json
+++ b/design_1200.json
@@ -53,7 +53,7 @@
       "+test=reset +seed=8 +period_ns=0.833",
       "+test=errors +seed=9 +period_ns=0.833",
       "+test=config +seed=10 +period_ns=0.833",
-      "+test=backpressure +seed=11 +period_ns=0.833"
+      "+test=limit_zero +seed=12 +period_ns=0.833"
     ]
   },
   "spec": "doc/plan.rst",
