--- a/tests/unit/updater/tb_dose_updater.sv
+++ b/tests/unit/updater/tb_dose_updater.sv
@@ -559,9 +559,10 @@
       handoff_plan.push_back('{tile: t.index, word: word});
       port_plan.push_back('{tile: t.index, word: word});
     end
+    // ECO 1: class rounded to the nearest and held at 255
     for (int s = 0; s < t.shots; s++) begin
       word = {9'd0, 1'b0, records[s].excluded | (s == t.shots - 1 && t.discarded), s == t.shots - 1,
-              records[s].dose[8:1], 12'(s)};
+              (&records[s].dose[8:1]) ? 8'hff : records[s].dose[8:1] + 8'(records[s].dose[0]), 12'(s)};
       handoff_plan.push_back('{tile: t.index, word: word});
       port_plan.push_back('{tile: t.index, word: word});
     end
