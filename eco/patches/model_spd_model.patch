--- a/model/spd_model.py
+++ b/model/spd_model.py
@@ -2,7 +2,7 @@
 
 import math
 from collections import Counter
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 POINTS = 256
 LANES = 2
@@ -276,6 +276,17 @@
     return passed, amag
 
 
+# Band mask
+
+def distance(bin_index):
+    """Bins from the zoom centre; bins 129 to 255 are the negative frequencies, and bin 128 is 128 away."""
+    return bin_index if bin_index <= POINTS // 2 else POINTS - bin_index
+
+
+def in_band(bin_index, band):
+    return distance(bin_index) <= band
+
+
 # Spur record
 
 def record(bin_index, table_index, count, frames, amag, msum):
@@ -311,6 +322,7 @@
     threshold: int = 0
     floor: int = 0
     offset_table: list = field(default_factory=lambda: [0] * TABLE_ENTRIES)
+    band: int = 128
 
     def steps(self):
         return (self.offsets + LANES - 1) // LANES
@@ -338,6 +350,8 @@
         settings.threshold = value & 0x1FFF
     elif address == 0x09:
         settings.floor = value
+    elif address == 0x0A:
+        settings.band = value & 0xFF
     elif 0x10 <= address <= 0x1F:
         settings.offset_table[address - 0x10] = value
 
@@ -361,7 +375,7 @@
     records = []
     for bin_index, entry in enumerate(bank):
         passed, amag = coherence(entry, settings.fraction, settings.threshold, settings.floor)
-        if passed:
+        if passed and in_band(bin_index, settings.band):
             records.append(record(bin_index, table_index, entry[3], settings.frames, amag, entry[2]))
     return records
 
@@ -370,14 +384,20 @@
     return [index for index in range(LANES * step, LANES * step + LANES) if index < settings.offsets]
 
 
-def run_sweep(settings, step_pairs):
-    """Records of every step, lane 0's entry before lane 1's, each in ascending bin order."""
+def run_sweep(settings, step_pairs, step_bands=None):
+    """Records of every step, lane 0's entry before lane 1's, each in ascending bin order.
+
+    step_bands gives the band limit that each step latched, where BAND was written during the sweep.
+    """
     if len(step_pairs) != settings.steps():
         raise ValueError(f"{len(step_pairs)} input blocks for {settings.steps()} steps")
+    if step_bands is not None and len(step_bands) != settings.steps():
+        raise ValueError(f"{len(step_bands)} band limits for {settings.steps()} steps")
     result = []
     for step, pairs in enumerate(step_pairs):
+        latched = settings if step_bands is None else replace(settings, band=step_bands[step])
         records = []
         for index in lane_indices(settings, step):
-            records += coherence_pass(average(pairs, settings, index), settings, index)
+            records += coherence_pass(average(pairs, settings, index), latched, index)
         result.append(records)
     return result
