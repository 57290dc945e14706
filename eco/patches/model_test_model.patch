--- a/model/test_model.py
+++ b/model/test_model.py
@@ -404,3 +404,53 @@
     parsed = [model.parse_record(beats) for beats in records[1]]
     assert parsed and all(entry["index"] == 2 and entry["frames"] == 1 for entry in parsed)
     assert max(parsed, key=lambda entry: entry["msum"])["bin"] == 9
+
+
+# Band mask
+
+def test_band_distance():
+    assert [model.distance(k) for k in (0, 1, 127, 128, 129, 255)] == [0, 1, 127, 128, 127, 1]
+
+
+@pytest.mark.parametrize("band,dropped", [
+    (0, set(range(1, 256))),
+    (1, set(range(2, 255))),
+    (90, set(range(91, 166))),
+    (127, {128}),
+    (128, set()),
+    (255, set()),
+])
+def test_band_keeps_bins_near_the_centre(band, dropped):
+    kept = {k for k in range(model.POINTS) if model.in_band(k, band)}
+    assert kept == set(range(model.POINTS)) - dropped
+
+
+def test_band_register():
+    settings = model.Settings()
+    assert settings.band == 128
+    for value, stored in [(0x1FF, 0xFF), (0x100, 0), (0xA5A5A55A, 0x5A), (127, 127)]:
+        model.write_register(settings, 0x0A, value)
+        assert settings.band == stored
+
+
+def test_band_drops_records_only():
+    bank = [(5, 0, 5, 1)] * model.POINTS
+    settings = model.Settings(band=2)
+    records = model.coherence_pass(bank, settings, 3)
+    assert [model.parse_record(beats)["bin"] for beats in records] == [0, 1, 2, 254, 255]
+    assert records == [beats for beats in model.coherence_pass(bank, model.Settings(), 3)
+                       if model.distance(model.parse_record(beats)["bin"]) <= 2]
+
+
+def test_band_latched_per_step():
+    settings = model.Settings(offsets=3, decimation=8, frames=1)
+    settings.offset_table[:3] = [0x30000000, 0x50000000, 0x70000000]
+    block = tone_pairs(settings.pairs_per_step(), 0x70000000 + 9 * (1 << 21), 20000, 20000)
+    steps = [[(0, 0)] * settings.pairs_per_step(), block]
+    bins = {model.parse_record(beats)["bin"] for beats in model.run_sweep(settings, steps, [128, 9])[1]}
+    assert 9 in bins and bins <= set(range(10)) | set(range(247, 256))
+    narrow = model.run_sweep(settings, steps, [9, 8])[1]
+    assert 9 not in {model.parse_record(beats)["bin"] for beats in narrow}
+    assert model.run_sweep(settings, steps, [128, 128]) == model.run_sweep(settings, steps)
+    with pytest.raises(ValueError):
+        model.run_sweep(settings, steps, [128])
