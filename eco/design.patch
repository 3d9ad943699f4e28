Rounding ECO, bench runs: diff -u of design.json against its ECO revision, applied to the copy in build/eco before its paths are rewritten (apply with patch -p1)
--- a/design.json
+++ b/design.json
@@ -56,18 +56,18 @@
     ],
     "seconds": 20,
     "plusargs": [
-      "+test=workload",
-      "+test=small +seed=1",
-      "+test=tiny_empty +seed=2",
-      "+test=ring +seed=3",
-      "+test=guard +seed=4",
-      "+test=core_reset +seed=5",
-      "+test=core_reset +seed=11",
-      "+test=ring_reset +seed=6",
-      "+test=ring_reset +seed=10",
-      "+test=stream +seed=8",
-      "+test=min_reset +seed=7",
-      "+test=min_reset +seed=9"
+      "+test=workload +cases=build/eco/tests/cases",
+      "+test=small +seed=1 +cases=build/eco/tests/cases",
+      "+test=tiny_empty +seed=2 +cases=build/eco/tests/cases",
+      "+test=ring +seed=3 +cases=build/eco/tests/cases",
+      "+test=guard,rounding +seed=4 +cases=build/eco/tests/cases",
+      "+test=core_reset +seed=5 +cases=build/eco/tests/cases",
+      "+test=core_reset +seed=11 +cases=build/eco/tests/cases",
+      "+test=ring_reset +seed=6 +cases=build/eco/tests/cases",
+      "+test=ring_reset +seed=10 +cases=build/eco/tests/cases",
+      "+test=stream +seed=8 +cases=build/eco/tests/cases",
+      "+test=min_reset +seed=7 +cases=build/eco/tests/cases",
+      "+test=min_reset +seed=9 +cases=build/eco/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
