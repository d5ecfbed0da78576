--- a/model/jute_rsp_model.py
+++ b/model/jute_rsp_model.py
@@ -364,7 +364,9 @@
         self.predictions = 0
         config = frame.config
 
-        self.detections = self._search(config)
+        self.detections, offered = self._search(config)
+        if len(offered) > LIST_LENGTH:
+            self.events.append(("detections_dropped", index, frame.number))
         power_map = self.map.copy()
         info = self._tracker(config, predictions)
         self._records(frame, predictions)
@@ -374,6 +376,7 @@
             skipped=False,
             detections=len(self.detections),
             predictions=predictions,
+            offered=offered,
             map=power_map,
             stats=dict(self.stats),
         )
@@ -381,10 +384,12 @@
         self.events.append(("frame_done", index, frame.number))
 
     def _search(self, config):
+        """The detection list and every local maximum offered to it, as (range, beam) in search order."""
         beams = config.beams
         scale = config.scale
         cells = self.map.tolist()
         detections = []
+        offered = []
         for a in range(1, beams - 1):
             for r in range(5, BINS - 5):
                 power = cells[r][a]
@@ -405,8 +410,9 @@
                     if all(power >= other for other in earlier):
                         self.stats["cfar_tie_rejects"] += 1
                     continue
+                offered.append((r, a))
                 self._insert(detections, Detection(r, a, power))
-        return detections
+        return detections, offered
 
     def _insert(self, detections, detection):
         if len(detections) == LIST_LENGTH and detection.power <= detections[-1].power:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -643,6 +643,63 @@
     return exposed
 
 
+DROP_COLUMNS = (3, 9, 15, 21, 27)
+DROP_FRAMES = {3: (0,) * 9, 9: (0,) * 7 + (2, 2), 15: (1,) + (2,) * 8, 21: (2,) * 9, 27: (2,) * 9}
+
+
+def build_detections_dropped(lanes):
+    stream = Stream(lanes)
+    # Nine targets in each of five beams, in rows 6 apart, so that under this noise and SCALE each target is one local
+    # maximum and nothing else is. A target joins in the frame DROP_FRAMES gives for its row: frame 1 has 16 maxima,
+    # frame 2 has 17 and frames 3 and 4 have all 45. The beams alternate between odd and even rows, so the first
+    # maximum offered to a full list sits in an odd row in frame 2 (row 7 of beam 15) and in an even row in frames 3
+    # and 4 (row 50 of beam 9), and the event meets both aclk phases. In frames 3 and 4, 27 more maxima follow it
+    # from beam 11 on.
+    rng = np.random.default_rng(101)
+    targets = []
+    for column_index, beam in enumerate(DROP_COLUMNS):
+        for row_index, frame in enumerate(DROP_FRAMES[beam]):
+            targets.append(
+                Target(
+                    7 + 6 * row_index + column_index % 2,
+                    beam,
+                    rng.uniform(270, 330),
+                    phase=rng.uniform(0, 2 * np.pi),
+                    doppler=rng.choice((-1, 1)) * rng.uniform(0.6 * np.pi, 0.9 * np.pi),
+                    start=8 * frame,
+                )
+            )
+    scene = Scene(101, targets, noise=50)
+    for number in range(4):
+        if number:
+            stream.idle()
+        stream.frame(scene)
+    return Case("detections_dropped", stream, registers={"SCALE": 0xC0})
+
+
+def first_drop_displaces(search):
+    """Whether the first maximum offered to the full list takes the place of the weakest entry."""
+    offered = search["offered"]
+    weakest = min(search["map"][r][a] for r, a in offered[:16])
+    r, a = offered[16]
+    return search["map"][r][a] > weakest
+
+
+def check_detections_dropped(case):
+    model, stream = case.model, case.stream
+    searches = searched(model)
+    assert len(searches) == 4 and not frame_errors(model)
+    assert [len(search["offered"]) for search in searches] == [16, 17, 45, 45]
+    assert searches[1]["offered"][16] == (7, 15) and not first_drop_displaces(searches[1])
+    assert searches[2]["offered"][16] == searches[3]["offered"][16] == (50, 9)
+    assert first_drop_displaces(searches[2]) and first_drop_displaces(searches[3])
+    assert sum(1 for _, a in searches[2]["offered"][17:] if a >= 11) == 27
+    dropped = [event[2] for event in model.events if event[0] == "detections_dropped"]
+    assert dropped == [search["frame"] for search in searches[1:]]
+    ends = [search["complete_index"] for search in searches]
+    assert (stream.times[ends[3]] - stream.times[ends[2]]) % 2 == 0
+
+
 TESTS = (
     (build_workload, check_workload),
     (build_beams16, check_beams16),
@@ -654,6 +711,7 @@
     (build_tables, check_tables),
     (build_association, check_association),
     (build_predictions, check_predictions),
+    (build_detections_dropped, check_detections_dropped),
 )
 
 
@@ -718,6 +776,14 @@
     if case.map_after is not None:
         write_hex(folder / "map.hex", map_words(searched(model)[case.map_after]["map"]), 8)
 
+    # one line for each searched frame: its last sample, the maxima offered and the first offered to a full list
+    drops = []
+    for search in searched(model):
+        offered = search["offered"]
+        first = offered[16][0] << 5 | offered[16][1] if len(offered) > 16 else 0
+        drops.append(search["complete_index"] << 32 | len(offered) << 16 | first)
+    write_hex(folder / "drops.hex", drops, 12)
+
 
 def summary(case):
     model = case.model
@@ -731,7 +797,8 @@
             continue
         lines.append(
             f"  frame {search['frame']}: predictions {search['predictions']}"
-            f"{' (all dropped)' if search['dropped'] else ''}, detections {search['detections']}, "
+            f"{' (all dropped)' if search['dropped'] else ''}, maxima {len(search['offered'])}, "
+            f"detections {search['detections']}, "
             f"live tracks {search['live_before']} before, {search['live_after']} after "
             f"({search['updated']} updated, {search['started']} new)"
         )
