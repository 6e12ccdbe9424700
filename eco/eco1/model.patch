--- a/model/pec_model.py
+++ b/model/pec_model.py
@@ -287,7 +287,8 @@
     last = len(records) - 1
     for sequence, (record, dose) in enumerate(zip(records, final)):
         error = record.excluded or (sequence == last and discarded)
-        words.append(output_word(sequence, (dose >> 1) & 0xFF, last=sequence == last, error=error))
+        # ECO 1: class rounded to the nearest and held at 255
+        words.append(output_word(sequence, min(255, (dose + 1) >> 1), last=sequence == last, error=error))
     return words
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -60,8 +60,8 @@
     assert trace[1]["density"] == [[564]]
     assert trace[1]["exposure"] == [[158]]
     assert trace[1]["new"] == [141]
-    assert words == [pm.output_word(0, 70, last=True)]
-    assert words == [0x146000]
+    assert words == [pm.output_word(0, 71, last=True)]
+    assert words == [0x147000]
 
 
 # words and records
@@ -249,7 +249,7 @@
     assert trace[0]["doses"] == [shot.dose for shot in shots]
     assert trace[1]["doses"] == trace[0]["new"]
     assert trace[2]["doses"] == trace[1]["new"]
-    assert [pm.decode_output(word)["dose_class"] for word in words] == [(dose >> 1) & 0xFF for dose in trace[2]["new"]]
+    assert [pm.decode_output(word)["dose_class"] for word in words] == [min(255, (dose + 1) >> 1) for dose in trace[2]["new"]]
 
 
 # taps
@@ -603,7 +603,7 @@
         "figure tile_cycles",
     ]
     expected, mismatches = pm.run_commands(lines)
-    assert pm.expected_lines(expected) == ["00146000", "flush"]
+    assert pm.expected_lines(expected) == ["00147000", "flush"]
     assert mismatches == []
     expected, mismatches = pm.run_commands(lines[:2] + ["reg R 1a 00000011"])
     assert len(mismatches) == 1
