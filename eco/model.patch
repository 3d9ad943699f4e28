Made by make eco-patch AREA=model NAME=model: diff -u of model/README.rst model/make_cases.py model/rpe_model.py
--- a/model/README.rst
+++ b/model/README.rst
@@ -13,6 +13,12 @@
 order, exactly as the hardware sees the cells. The result is the frame's
 candidate words, or its single empty beat.
 
+The ECO revision rounds instead of truncating when ``FRAME_SHAPE`` bit 31 is
+set. The model then adds half an output LSB, ``1 << (shift - 1)``, to every sum
+before the shift, and nothing at shift 0, so that each output is the nearest
+integer and a tie goes up. It adds it in exact arithmetic at every shift from
+0 to 31, so above shift 20 every rounded output is 0.
+
 The model also covers the registers as far as they are a matter of state. The
 ``RegisterFile`` class holds the reset values, masks reserved bits, clears
 ``ERROR`` bits written with 1, refuses guarded writes and weight words through
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -32,8 +32,36 @@
      "threshold": 127,
      "layers": [{"groups": 1, "shift": 6, "relu": 0, "scale": 24}],
      "scene": "reader", "weights_from": "tiny", "score_limit": 126},
+    {"name": "round", "width": 256, "height": 32, "frames": 2, "seed": 5505,
+     "threshold": -20, "rounding": 1,
+     "layers": [{"groups": 2, "shift": 1, "relu": 0, "scale": 1},
+                {"groups": 1, "shift": 0, "relu": 1, "scale": 1},
+                {"groups": 1, "shift": 4, "relu": 0, "scale": 6}],
+     "scene": "reader"},
+    {"name": "round_extreme", "width": 128, "height": 32, "frames": 1, "seed": 8808,
+     "threshold": -128, "rounding": 1, "weights": "corners",
+     "layers": [{"groups": 1, "shift": 31, "relu": 0},
+                {"groups": 1, "shift": 0, "relu": 0}],
+     "scene": "corners"},
 ]
 
+# Twins that differ only in FRAME_SHAPE bit 31
+CASES.append(dict(CASES[0], name="workload_round", rounding=1))
+CASES.append(dict(CASES[4], name="round_off", rounding=0))
+
+# One layer at every shift, with the same pixels and weights, and one truncating twin
+SWEEP = {"width": 128, "height": 16, "frames": 1, "seed": 6606, "threshold": -128, "rounding": 1,
+         "scene": "reader"}
+for sweep_shift in range(32):
+    CASES.append(dict(SWEEP, name="round_shift%d" % sweep_shift,
+                      layers=[{"groups": 1, "shift": sweep_shift, "relu": 0, "density": 0.25,
+                               "scale": min(127, 1 << max(0, sweep_shift - 5))}]))
+CASES.append(dict(CASES[-1], name="round_shift31_off", rounding=0))
+
+# Shifts and saturation events that the rounding cases must reach together
+ROUNDING_SHIFTS = set(range(32))
+ROUNDING_EVENTS = ("rounded_up", "saturated_high", "saturated_low", "pushed_high", "pulled_low")
+
 README = """\
 Test cases
 ==========
@@ -58,15 +86,24 @@
                         field counting from 0
 ======================  ================================================================
 
-============  ==========  ======  ===========================================  =========
-Case          Frame       Frames  Network                                      Threshold
-============  ==========  ======  ===========================================  =========
-``workload``  1024 x 16   3       4 to 32 (3 x 3, ReLU), 32 to 32 (ReLU),      {workload}
-                                  32 to 32 (ReLU), 32 to 8, 108 weight sets
-``small``     128 x 128   3       4 to 16 (3 x 3, ReLU), 16 to 8, 22 sets      {small}
-``tiny``      256 x 16    2       4 to 8 (3 x 3), 9 sets                       {tiny}
-``empty``     256 x 16    1       as ``tiny``, no score can reach 127          {empty}
-============  ==========  ======  ===========================================  =========
+======================  ==========  ======  ===========================================  ==============
+Case                    Frame       Frames  Network                                      Threshold
+======================  ==========  ======  ===========================================  ==============
+``workload``            1024 x 16   3       4 to 32 (3 x 3, ReLU), 32 to 32 (ReLU),      {workload}
+                                            32 to 32 (ReLU), 32 to 8, 108 weight sets
+``small``               128 x 128   3       4 to 16 (3 x 3, ReLU), 16 to 8, 22 sets      {small}
+``tiny``                256 x 16    2       4 to 8 (3 x 3), 9 sets                       {tiny}
+``empty``               256 x 16    1       as ``tiny``, no score can reach 127          {empty}
+``workload_round``      1024 x 16   3       as ``workload``, rounding                    {workload_round}
+``round``               256 x 32    2       4 to 16 (3 x 3, shift 1), 16 to 8 (shift 0,  {round}
+                                            ReLU), 8 to 8 (shift 4), 24 sets, rounding
+``round_off``           256 x 32    2       as ``round``, truncating                     {round_off}
+``round_shift0`` to     128 x 16    1       4 to 8 (3 x 3, shift 0 to 31), 9 sets,       {round_shift0}
+``round_shift31``                           a quarter of the weights set, rounding
+``round_shift31_off``   128 x 16    1       as ``round_shift31``, truncating             {round_shift31_off}
+``round_extreme``       128 x 32    1       4 to 8 (3 x 3, shift 31), 8 to 8 (shift 0),  {round_extreme}
+                                            11 sets, set weights, rounding
+======================  ==========  ======  ===========================================  ==============
 
 The scenes are synthetic reader images: a smooth background with a little
 noise, barcode-like stripe patches and 2D-code-like module patches, different
@@ -80,6 +117,25 @@
 list's last entry. The ``tiny`` case gives a few candidates per frame. The
 ``empty`` case scales the objectness weights of ``tiny`` down until no input
 can reach the threshold, so its frame sends the single empty beat.
+
+The rounding cases set ``FRAME_SHAPE`` bit 31. ``workload_round``,
+``round_off`` and ``round_shift31_off`` differ from ``workload``, ``round`` and
+``round_shift31`` in that bit alone, with the same pixels and weights. The 32
+cases ``round_shift0`` to ``round_shift31`` share one frame, and every
+shift that the ``LAYER`` register can hold is run with rounding. Their weights
+grow with the shift, from -1 to 1 up to shift 5 to -127 to 127 from shift 12
+on, so that the outputs neither all saturate nor all vanish. Above shift
+20 every rounded output is 0, because no sum reaches half an output LSB. The
+generator checks that every rounding case with a shift above 0 gives other
+candidates when the same frames are truncated, and that the rounding cases
+together reach both ends of the INT8 range after rounding, including outputs
+that rounding pushes over 127 and outputs that it pulls back to -128.
+
+The ``round_extreme`` case lights the top left quarter pixel of every grid
+cell. Layer 0 weighs channel 0 with 127 and the other channels with -127, so
+every cell inside the frame sums to -289,179, below -2^18, and at shift 31
+rounds to 0. Layer 1 scores output 0 of layer 0 at -100 times its value, so an
+output of -1 from layer 0 would show as a candidate of score 100.
 """
 
 
@@ -168,7 +224,12 @@
     return frame
 
 
-SCENES = {"reader": reader_scene, "dense": dense_scene}
+def corners_scene(width, height, rng):
+    # Light only the top left quarter pixel of every grid cell
+    return [[255 if x % 8 < 4 and y % 8 < 4 else 0 for x in range(width)] for y in range(height)]
+
+
+SCENES = {"reader": reader_scene, "dense": dense_scene, "corners": corners_scene}
 
 
 # Weights
@@ -177,16 +238,36 @@
     return [[rng.randint(-scale, scale) for _ in range(inputs)] for _ in range(outputs)]
 
 
+def sparse_matrix(outputs, inputs, scale, density, rng):
+    # Keep about that fraction of the weights, so that sums stay small at low shifts
+    return [[rng.randint(-scale, scale) if rng.random() < density else 0 for _ in range(inputs)]
+            for _ in range(outputs)]
+
+
 def make_matrices(case):
     rng = random.Random(case["seed"] * 7 + 1)
     groups = [layer["groups"] for layer in case["layers"]]
     matrices = []
     for index, layer in enumerate(case["layers"]):
         inputs = model.ROWS * model.passes_of_layer(index, groups)
-        matrices.append(random_matrix(model.COLS * layer["groups"], inputs, layer["scale"], rng))
+        if "density" in layer:
+            matrices.append(sparse_matrix(model.COLS * layer["groups"], inputs, layer["scale"],
+                                          layer["density"], rng))
+        else:
+            matrices.append(random_matrix(model.COLS * layer["groups"], inputs, layer["scale"], rng))
     return matrices
 
 
+def corner_matrices(case):
+    # Give output 0 of layer 0 a sum of 127 * (ch0 - ch1 - ch2 - ch3) over the taps, which is
+    # -289,179 inside a field of corner cells, and let layer 1 score it at -100 times its value
+    first = [[0] * (model.ROWS * 9) for _ in range(model.COLS)]
+    first[0] = [127 if index % model.ROWS == 0 else -127 for index in range(model.ROWS * 9)]
+    second = [[0] * (model.ROWS * 2) for _ in range(model.COLS)]
+    second[0][0] = -100
+    return [first, second]
+
+
 def limit_objectness(matrices, shift, limit):
     # Scale the objectness weights down until no input can push the score past the limit
     weights = matrices[-1][0]
@@ -197,7 +278,7 @@
 # Files
 
 def register_pairs(case):
-    shape = (case["width"] // 128 - 1) | (case["height"] // 16 - 1) << 8
+    shape = (case["width"] // 128 - 1) | (case["height"] // 16 - 1) << 8 | case.get("rounding", 0) << 31
     pairs = [(model.ADDR_FRAME_SHAPE, shape),
              (model.ADDR_THRESHOLD, case["threshold"] & 0xFF),
              (model.ADDR_LAYERS, len(case["layers"]) - 1)]
@@ -261,6 +342,37 @@
     return won, lost, in_list
 
 
+def check_rounding_matters(name, frames, config, network):
+    # The same frames with truncation must give other candidates, or the bench cannot tell the modes apart
+    truncating = [dict(layer, rounding=0) for layer in network]
+    for number, frame in enumerate(frames):
+        if (model.run_frame(frame, config, truncating, number)["words"]
+                != model.run_frame(frame, config, network, number)["words"]):
+            return
+    raise AssertionError("case %s gives the same candidates with rounding off" % name)
+
+
+def check_rounding_coverage(tallies):
+    # The rounding cases together must reach every listed shift and event
+    shifts = set()
+    events = dict.fromkeys(ROUNDING_EVENTS, 0)
+    for case, counts in tallies:
+        if not case.get("rounding"):
+            continue
+        shifts.update(layer["shift"] for layer in case["layers"])
+        for key in ROUNDING_EVENTS:
+            events[key] += counts.get(key, 0)
+    missing = sorted(ROUNDING_SHIFTS - shifts)
+    if missing:
+        raise AssertionError("no rounding case uses shift %s" % missing)
+    unreached = [key for key in ROUNDING_EVENTS if not events[key]]
+    if unreached:
+        raise AssertionError("the rounding cases never reach %s" % ", ".join(unreached))
+    print("rounding cases: shifts %s, %s"
+          % (" ".join(str(shift) for shift in sorted(shifts)),
+             ", ".join("%d %s" % (events[key], key.replace("_", " ")) for key in ROUNDING_EVENTS)))
+
+
 def generate_case(case, directory):
     name = case["name"]
     width = case["width"]
@@ -271,7 +383,7 @@
     source = case
     if "weights_from" in case:
         source = next(other for other in CASES if other["name"] == case["weights_from"])
-    matrices = make_matrices(source)
+    matrices = corner_matrices(case) if case.get("weights") == "corners" else make_matrices(source)
     if "score_limit" in case:
         limit_objectness(matrices, case["layers"][-1]["shift"], case["score_limit"])
     words = model.pack_weight_store(matrices, groups)
@@ -299,6 +411,8 @@
     counts = {"outputs": 0, "saturated": 0}
     results = [model.run_frame(frame, config, network, number, counts)
                for number, frame in enumerate(loaded_frames)]
+    if config["rounding"] and max(config["shifts"]) > 0:
+        check_rounding_matters(name, loaded_frames, config, network)
     for result in results:
         result["full_list"] = check_list(result, config["threshold"])
     if "score_limit" in case:
@@ -336,17 +450,23 @@
     print("          scores %d to %d, threshold %d" % (min(scores), max(scores), case["threshold"]))
     print("          equal scores: %d maxima kept and %d dropped against a neighbour, %d adjacent list entries"
           % tuple(ties))
+    if case.get("rounding"):
+        print("          rounding: %d outputs rounded up, %d saturated high and %d low, %d pushed over 127, %d pulled back to -128"
+              % tuple(counts.get(key, 0) for key in ROUNDING_EVENTS))
 
 
 def generate_all(directory, quiet=False):
     names = []
+    tallies = []
     for case in CASES:
         print("generating %s" % case["name"])
         results, counts, meta = generate_case(case, directory)
+        tallies.append((case, counts))
         if not quiet:
             summarize(case, results, counts, meta)
         names.extend(case["name"] + suffix for suffix in
                      ("_meta.hex", "_regs.hex", "_weights.hex", "_pixels.hex", "_cands.hex"))
+    check_rounding_coverage(tallies)
     thresholds = {case["name"]: str(case["threshold"]) for case in CASES}
     with open(os.path.join(directory, "README.rst"), "w") as handle:
         handle.write(README.format(**thresholds))
--- a/model/rpe_model.py
+++ b/model/rpe_model.py
@@ -109,18 +109,41 @@
     return total
 
 
-def requantize(total, shift, relu, counts=None):
-    shifted = total >> shift
+def half_lsb(shift, rounding):
+    # Preload half an output LSB when rounding, and nothing at shift 0
+    return 1 << (shift - 1) if rounding and shift > 0 else 0
+
+
+def requantize(total, shift, relu, counts=None, rounding=0):
+    truncated = total >> shift
+    shifted = (total + half_lsb(shift, rounding)) >> shift
     value = min(127, max(-128, shifted))
     if counts is not None:
         counts["outputs"] += 1
         if value != shifted:
             counts["saturated"] += 1
+        count_rounding(counts, truncated, shifted)
     if relu and value < 0:
         value = 0
     return value
 
 
+def count_rounding(counts, truncated, shifted):
+    # Tally what rounding changed, and saturation at either end of the INT8 range
+    for key in ("rounded_up", "saturated_high", "saturated_low", "pushed_high", "pulled_low"):
+        counts.setdefault(key, 0)
+    if shifted != truncated:
+        counts["rounded_up"] += 1
+    if shifted > 127:
+        counts["saturated_high"] += 1
+    if shifted < -128:
+        counts["saturated_low"] += 1
+    if truncated <= 127 < shifted:
+        counts["pushed_high"] += 1
+    if truncated < -128 <= shifted:
+        counts["pulled_low"] += 1
+
+
 def window_3x3(grid, x, y):
     # Gather taps in raster order, four channels per tap, zero outside the grid
     height = len(grid)
@@ -138,20 +161,20 @@
     return inputs
 
 
-def run_layer0(grid, matrix, shift, relu, counts=None):
+def run_layer0(grid, matrix, shift, relu, counts=None, rounding=0):
     output = []
     for y in range(len(grid)):
         row = []
         for x in range(len(grid[0])):
             inputs = window_3x3(grid, x, y)
-            row.append([requantize(accumulate(weights, inputs), shift, relu, counts)
+            row.append([requantize(accumulate(weights, inputs), shift, relu, counts, rounding)
                         for weights in matrix])
         output.append(row)
     return output
 
 
-def run_layer_1x1(features, matrix, shift, relu, counts=None):
-    return [[[requantize(accumulate(weights, cell), shift, relu, counts) for weights in matrix]
+def run_layer_1x1(features, matrix, shift, relu, counts=None, rounding=0):
+    return [[[requantize(accumulate(weights, cell), shift, relu, counts, rounding) for weights in matrix]
              for cell in row]
             for row in features]
 
@@ -160,10 +183,12 @@
     # Apply layer 0 and then every 1x1 layer, returning the head outputs
     features = None
     for index, layer in enumerate(network):
+        rounding = layer.get("rounding", 0)
         if index == 0:
-            features = run_layer0(grid, layer["matrix"], layer["shift"], layer["relu"], counts)
+            features = run_layer0(grid, layer["matrix"], layer["shift"], layer["relu"], counts, rounding)
         else:
-            features = run_layer_1x1(features, layer["matrix"], layer["shift"], layer["relu"], counts)
+            features = run_layer_1x1(features, layer["matrix"], layer["shift"], layer["relu"], counts,
+                                     rounding)
     return features
 
 
@@ -427,7 +452,7 @@
             self.error |= ERROR_CONFIG
             return "refused"
         if address == ADDR_FRAME_SHAPE:
-            self.frame_shape = value & 0x3F07
+            self.frame_shape = value & 0x80003F07
         elif address == ADDR_THRESHOLD:
             self.threshold = value & 0xFF
         elif address == ADDR_LAYERS:
@@ -445,7 +470,8 @@
 
     def config(self):
         groups = self.layer_groups()
-        return {"width": 128 * ((self.frame_shape & 0x7) + 1),
+        return {"rounding": self.frame_shape >> 31,
+                "width": 128 * ((self.frame_shape & 0x7) + 1),
                 "height": 16 * (((self.frame_shape >> 8) & 0x3F) + 1),
                 "threshold": to_signed(self.threshold, 8),
                 "groups": groups,
@@ -455,7 +481,7 @@
     def network(self):
         config = self.config()
         matrices = unpack_weight_store(self.store, config["groups"])
-        return [{"matrix": matrix, "shift": shift, "relu": relu}
+        return [{"matrix": matrix, "shift": shift, "relu": relu, "rounding": config["rounding"]}
                 for matrix, shift, relu in zip(matrices, config["shifts"], config["relu"])]
 
 
