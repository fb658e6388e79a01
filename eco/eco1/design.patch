The constant run takes the place of the second random run (seed 7), so that the bench stays at twelve
runs. The random test has no directed steps, and its run with seed 2 stays, while the config, errors,
reset and backpressure runs also draw their tiles from every kind at random, so a second random seed
adds the least. Every other test keeps its runs. The vectors run names its folder, so that a patched
copy reads its own vectors.

--- a/design.json
+++ b/design.json
@@ -48,8 +48,8 @@
       "+test=errors +seed=4",
       "+test=reset +seed=5",
       "+test=backpressure +seed=6",
-      "+test=vectors",
-      "+test=random +seed=7",
+      "+test=vectors +cases=tests/cases",
+      "+test=constant +seed=7",
       "+test=reset +seed=8",
       "+test=errors +seed=9",
       "+test=config +seed=10",
--- a/design_1200.json
+++ b/design_1200.json
@@ -48,8 +48,8 @@
       "+test=errors +seed=4 +period_ns=0.833",
       "+test=reset +seed=5 +period_ns=0.833",
       "+test=backpressure +seed=6 +period_ns=0.833",
-      "+test=vectors +period_ns=0.833",
-      "+test=random +seed=7 +period_ns=0.833",
+      "+test=vectors +cases=tests/cases +period_ns=0.833",
+      "+test=constant +seed=7 +period_ns=0.833",
       "+test=reset +seed=8 +period_ns=0.833",
       "+test=errors +seed=9 +period_ns=0.833",
       "+test=config +seed=10 +period_ns=0.833",
