--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -36,6 +36,7 @@
     inputs: list
     check: object
     records: list = None
+    bands: list = None
 
 
 class Stream:
@@ -352,6 +353,57 @@
     return single_frame("decim13", 13, table, [33, Fraction(-907, 10)], [15000, 12000], 8)
 
 
+def band_input(table):
+    # Every bin of both lanes passes the open coherence settings, so each edge of the band has passing bins
+    # on both sides.
+    settings = make_settings(len(table), 8, 1, 0, 0, 0, table)
+    count = settings.pairs_per_step()
+    inputs = []
+    for step in range(settings.steps()):
+        a = [0] * count
+        b = [0] * count
+        for index in model.lane_indices(settings, step):
+            generator = random.Random(50 + index)
+            a = add(a, multitone(count, table[index], 8, random.Random(generator.random()), 190, 0))
+            b = add(b, multitone(count, table[index], 8, random.Random(generator.random()), 171, 0x01000000))
+        inputs.append(join(a, b))
+    records = model.run_sweep(settings, inputs)
+    for step in range(settings.steps()):
+        for index in model.lane_indices(settings, step):
+            bins = [entry["bin"] for entry in lane_records([records[step]], index)]
+            require(bins == list(range(model.POINTS)), f"entry {index}: not every bin passes without the band")
+    return settings, inputs
+
+
+def band_check(table, bands):
+    def check(records):
+        for step, band in enumerate(bands):
+            for index in range(model.LANES * step, min(model.LANES * (step + 1), len(table))):
+                found = [entry["bin"] for entry in lane_records([records[step]], index)]
+                wanted = [k for k in range(model.POINTS) if model.in_band(k, band)]
+                require(found == wanted, f"entry {index}: {len(found)} records, {len(wanted)} bins within BAND {band}")
+    return check
+
+
+def band_cases():
+    table = [offset_word(2, 16, 0x4B1D3), offset_word(10, 16, 0x27C65)]
+    settings, inputs = band_input(table)
+    cases = []
+    for band in (0, 90, 127, 128, 255):
+        case_settings = make_settings(2, 8, 1, 0, 0, 0, table)
+        case_settings.band = band
+        cases.append(Case(f"band_{band}", case_settings, inputs, band_check(table, [band]), bands=[band]))
+
+    # BAND written during step 0 takes effect at step 1
+    table = [offset_word(6, 16, 0x3E2A7), offset_word(14, 16, 0x1B6D5),
+             offset_word(2, 16, 0x52C19), offset_word(10, 16, 0x0F4B3)]
+    settings, inputs = band_input(table)
+    bands = [255, 6]
+    settings.band = bands[0]
+    cases.append(Case("band_step", settings, inputs, band_check(table, bands), bands=bands))
+    return cases
+
+
 def standard_cases():
     yield workload
     yield one_lane
@@ -363,6 +415,7 @@
     yield threshold
     yield decim64
     yield decim13
+    yield from band_cases()
 
 
 # Files
@@ -370,7 +423,7 @@
 def write_case(case, folder):
     settings = case.settings
     model.saturations.clear()
-    case.records = model.run_sweep(settings, case.inputs)
+    case.records = model.run_sweep(settings, case.inputs, case.bands)
     require(not model.saturations, f"saturation reached: {dict(model.saturations)}")
     case.check(case.records)
 
@@ -382,6 +435,12 @@
         output.write(HEADER + "\n")
         output.writelines(f"{word:08x}\n" for word in words)
 
+    # The band limit of each step stands in a file of its own, so that the settings file keeps its layout
+    if case.bands is not None:
+        with open(folder / f"{case.name}.band.hex", "w") as output:
+            output.write(HEADER + "\n")
+            output.writelines(f"{band:08x}\n" for band in case.bands)
+
     with open(folder / f"{case.name}.in.hex", "w") as output:
         output.write(HEADER + "\n")
         for step, pairs in enumerate(case.inputs):
@@ -412,7 +471,7 @@
     for builder in builders:
         for case in [builder() if callable(builder) else builder]:
             write_case(case, folder)
-            size = sum((folder / f"{case.name}.{kind}.hex").stat().st_size for kind in ("cfg", "in", "exp"))
+            size = sum(path.stat().st_size for path in folder.glob(f"{case.name}.*.hex"))
             cycles = estimated_cycles(case)
             total_bytes += size
             total_cycles += cycles
