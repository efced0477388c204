--- a/model/cmt_model.py
+++ b/model/cmt_model.py
@@ -40,6 +40,9 @@
 VETO_BITS = 0x81FF
 VETOES = 0x76
 
+# revision that the generators build cases for
+REVISION = 3
+
 
 class ModelError(Exception):
     pass
@@ -155,14 +158,13 @@
 
 
 class Model:
-    def __init__(self, strict=True, veto=False):
+    def __init__(self, strict=True, revision=1):
         self.strict = strict
-        self.veto = veto
+        self.revision = revision
+        self.veto = revision >= 2
         self.counter_names = dict(COUNTERS)
         self.fitter_settings = FITTER_SETTINGS
-        self.revision = 1
-        if veto:
-            self.revision = 2
+        if self.veto:
             self.counter_names[VETOES] = "vetoes"
             self.fitter_settings += ("veto_ratio",)
         self.now = -1
@@ -372,7 +374,9 @@
                 self.count("vetoes")
         if fitting is not None and fitting["end"] <= edge:
             if fitting["record"] is None:
-                self.count("fit_rejects")
+                # from revision 3 a candidate dropped by the veto counts in VETOES alone
+                if not (fitting["dropped"] and self.revision >= 3):
+                    self.count("fit_rejects")
                 self.fitting = None
                 self.free_at = edge + 2
             elif not busy and self.room(edge):
@@ -418,10 +422,16 @@
         record, reason, veto = fit(entry, hits)
         limit = entry.end - window + RING
         exceeded = veto is not None and veto["exceeded"]
-        self.fitting = {"end": edge + FIT_CYCLES, "record": record, "limit": limit, "exceeded": exceeded}
+        dropped = exceeded and record is None
+        self.fitting = {"end": edge + FIT_CYCLES, "record": record, "limit": limit, "exceeded": exceeded,
+                        "dropped": dropped}
+        outcome = "reject"
+        if record is not None:
+            outcome = "record %016x" % record
+        elif dropped:
+            outcome = "drop"
         self.trace.append((edge, "fit angle %d rho %d votes %d age %d window %d: %s %s" % (
-            entry.angle, entry.rho, entry.votes, age, window,
-            "record %016x" % record if record is not None else "reject", reason)))
+            entry.angle, entry.rho, entry.votes, age, window, outcome, reason)))
 
     def idle(self):
         return not (self.queue or self.pending or self.fitting or self.waiting)
@@ -523,10 +533,14 @@
 
 
 def main():
-    arguments = [argument for argument in sys.argv[1:] if argument != "--veto"]
+    arguments = sys.argv[1:]
+    revision = REVISION
+    if arguments[:1] == ["--revision"] and len(arguments) == 3 and arguments[1] in ("1", "2", "3"):
+        revision = int(arguments[1])
+        arguments = arguments[2:]
     if len(arguments) != 1:
-        sys.exit("usage: cmt_model.py [--veto] stim.txt")
-    model = Model(veto="--veto" in sys.argv).run(load(arguments[0]))
+        sys.exit("usage: cmt_model.py [--revision 1|2|3] stim.txt")
+    model = Model(revision=revision).run(load(arguments[0]))
     for line in expect_lines(model):
         print(line)
     for edge, text in model.trace:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,7 +5,7 @@
 import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
-from cmt_model import BINS, FIT_GUARD, LANES, RING, WINDOW, Model, expect_lines, fit, signed
+from cmt_model import BINS, FIT_GUARD, LANES, REVISION, RING, WINDOW, Model, expect_lines, fit, signed
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -214,8 +214,8 @@
 
 class Tracer(Model):
     # keeps every hit and the entries in the order of their takes
-    def __init__(self):
-        super().__init__(veto=True)
+    def __init__(self, revision=REVISION):
+        super().__init__(revision=revision)
         self.stored = []
         self.taken = []
         self.depths = []
@@ -376,7 +376,7 @@
     for answer in model.answers:
         check((answer >> 32) & 0xFFFFFF == 0, "readback: bits 55:32 set")
         answers.setdefault(answer >> 56, []).append(answer & 0xFFFFFFFF)
-    check(answers[ID] == [0x0200 + LANES] * len(answers[ID]), "readback: ID %s" % answers[ID])
+    check(answers[ID] == [0x0300 + LANES] * len(answers[ID]), "readback: ID %s" % answers[ID])
     check(answers[VETO_RATIO] == [0, 0x81FF, 1, 1], "readback: VETO_RATIO %s" % answers[VETO_RATIO])
     check(answers[HITS][-1] == 10 and answers[SLICE][-1] == 3, "readback: counters")
     for address in unused:
--- /dev/null
+++ b/model/gen_r3_cases.py
@@ -0,0 +1,257 @@
+#!/usr/bin/env python3
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+from cmt_model import LANES, VETOES, expect_lines, signed
+from gen_cases import FIT_REJECTS, HALF, ID, RECORDS, CASES, Track, Tracer, check, decode, distance, slope
+from gen_veto_cases import (DROP, VetoStim, charges_for, exceeded, expected_flags, model_sums, readings, segments,
+                             sums_of)
+
+HEADER = "# generated by model/gen_r3_cases.py from the reference model, do not edit"
+COUNTED = [FIT_REJECTS, VETOES, RECORDS]
+
+
+class CountStim(VetoStim):
+    def __init__(self, seed):
+        super().__init__(seed)
+        self.lines[0] = HEADER
+
+    def counters(self):
+        for address in COUNTED:
+            self.read(address)
+
+
+# Builds one slice after another. Each candidate is planned with the outcome that
+# the fit must give: a record, a drop by the veto, or a reject named as in the
+# model's trace (span, line1, line2).
+class Slices:
+    def __init__(self, stim):
+        self.stim = stim
+        self.plan = []
+
+    def shower(self, points):
+        return [511 if place == 4 else self.stim.rng.randrange(60, 140) for place in segments(points)]
+
+    def even(self, points):
+        return [self.stim.rng.randrange(60, 140) for _ in points]
+
+    # tracks of one marker share the window, so they go after the noise and keep their lane order
+    def batch(self, note, setting, tracks, noise=300, **fitter):
+        stim = self.stim
+        stim.note(note)
+        stim.ratio(setting)
+        stim.setup(**fitter)
+        planted = []
+        for angle, first, count, step, charge, outcome, options in tracks:
+            # a track of the batch must put no hit in the band of another
+            for attempt in range(50):
+                rho, points = stim.plant(angle, first, count, step=step, **options)
+                if not any(crosses(angle, rho, points, other) for other in planted):
+                    break
+            else:
+                raise AssertionError("%s: angle %d crosses its batch" % (note, angle))
+            charges = charge(points) if callable(charge) else charge
+            planted.append((angle, rho, points, charges, outcome))
+        stim.hits([stim.noise() for _ in range(max(0, noise - sum(len(points) for a, r, points, c, o in planted)))])
+        for angle, rho, points, charges, outcome in planted:
+            stim.charged(points, charges)
+            self.plan.append((angle, rho, sums_of(points, charges), setting, outcome, len(points)))
+        stim.marker()
+        stim.idle(200 + 1300 * len(tracks))
+        stim.counters()
+
+    # angle bin 9 with its wire coefficient at 0 votes one bin for hits at one
+    # tick, so its fit has D = 0 with every hit in band
+    def level(self, note, setting, wires, charge):
+        stim = self.stim
+        angle = 9
+        stim.note(note)
+        stim.ratio(setting)
+        stim.write(angle, 0)
+        rho = stim.rng.randrange(128)
+        tick = rho * 128 + 64
+        center = rho * (1 << 14) + (1 << 13)
+        noise = []
+        while len(noise) < 300 - len(wires):
+            point = stim.noise()
+            if abs(signed(point[1] * 128 - center, 21)) > 4 * 8192:
+                noise.append(point)
+        stim.hits(noise)
+        stim.charged([(wire, tick) for wire in wires], [charge] * len(wires))
+        stim.marker()
+        stim.write(angle, -128 * slope(angle))
+        stim.idle(1500)
+        stim.counters()
+        self.plan.append((angle, rho, None, setting, "line1", len(wires)))
+
+
+def crosses(angle, rho, points, other):
+    other_angle, other_rho, other_points = other[:3]
+    return any(distance(Track(angle, rho, points), point) <= 1 for point in other_points) or any(
+        distance(Track(other_angle, other_rho, other_points), point) <= 1 for point in points)
+
+
+def outcomes(model, plan):
+    seen = []
+    for angle, rho, sums, setting, outcome, count in plan:
+        fits = [text for edge, text in model.trace if text.startswith("fit angle %d rho %d " % (angle, rho))]
+        check(len(fits) == 1, "angle %d rho %d: fits %s" % (angle, rho, fits))
+        text = fits[0].split(": ", 1)[1]
+        if text.startswith("record"):
+            found = "record"
+        elif text.startswith("drop"):
+            found = "drop"
+        else:
+            found = text.split()[1]
+        check(found == outcome, "angle %d rho %d: %s, planned %s" % (angle, rho, text, outcome))
+        if outcome in ("record", "drop"):
+            entry = [entry for entry in model.taken if (entry.angle, entry.rho) == (angle, rho)][0]
+            check(model_sums(model, entry) == sums, "angle %d rho %d: sums %s, planned %s" % (
+                angle, rho, model_sums(model, entry), sums))
+            check(exceeded(sums, setting) == (outcome == "drop" or expected_flags(sums, setting) == 3),
+                  "angle %d rho %d: planned sums %s at 0x%04x" % (angle, rho, sums, setting))
+        if outcome == "line1" and sums is None:
+            check(text == "reject line1 n=%d" % count and count >= 16, "angle %d rho %d: %s, planned D = 0" % (
+                angle, rho, text))
+        seen.append(found)
+    return seen
+
+
+def flags_of(model):
+    return [decode(record)["flags"] for record in model.records]
+
+
+# cases
+def case_veto_counters():
+    stim = CountStim(41)
+    stim.note("configuration")
+    stim.program(threshold=24, decay=3, band=8192, trim=32, min_hits=16, span_min=2000)
+    slices = Slices(stim)
+    shower = slices.shower
+    even = slices.even
+
+    slices.batch("shower dropped", DROP | 48, [(1, 60, 60, 5, shower, "drop", {})])
+    slices.batch("no hit kept by the refit", DROP | 16, [(3, 60, 40, 5, shower, "line2", {"jitter": 12})], trim=0)
+    stim.setup(trim=32)
+    slices.batch("too few hits for MIN_HITS, then a shower dropped", DROP | 48, [
+        (2, 60, 30, 3, shower, "line1", {}),
+        (10, 100, 60, 1, shower, "drop", {})], min_hits=40)
+    stim.setup(min_hits=16)
+    slices.level("every hit at one tick, D = 0", DROP | 16, range(100, 460, 15), 300)
+    slices.batch("shower dropped, then a short shower rejected for its span", DROP | 48, [
+        (5, 40, 40, 2, shower, "drop", {}),
+        (HALF + 1, 200, 40, 1, shower, "span", {})])
+    slices.batch("clean muon with DROP set", DROP | 48, [(6, 50, 50, 2, even, "record", {})])
+    slices.batch("shower kept at DROP 0", 48, [(HALF + 3, 60, 46, 4, shower, "record", {})])
+
+    # 15 segments of 90 and one of 250 meet ratio 40 exactly; one more charge exceeds it
+    def boundary(extra):
+        def charges(points):
+            values = [90] * 16
+            values[7] = 250 + extra
+            return charges_for(points, values)
+        return charges
+
+    slices.batch("spread exactly at ratio 40 with DROP set", DROP | 40, [(2, 40, 46, 5, boundary(0), "record", {})])
+    slices.batch("one more charge in the largest segment", DROP | 40, [(2, 40, 46, 5, boundary(1), "drop", {})])
+    slices.batch("shower with ratio 0 and DROP set", DROP, [(HALF + 1, 70, 60, 5, shower, "record", {})])
+    slices.batch("short shower with ratio 0 and DROP set", DROP, [(HALF + 2, 200, 40, 1, shower, "span", {})])
+    stim.read(ID)
+    stim.end()
+
+    model = Tracer().run(stim.lines)
+    seen = outcomes(model, slices.plan)
+    check(seen.count("drop") == 4 and seen.count("record") == 4, "veto_counters: outcomes %s" % seen)
+    check(flags_of(model) == [1, 3, 1, 0], "veto_counters: flags %s" % flags_of(model))
+
+    # counters after each slice: FIT_REJECTS counts failed fits alone, VETOES every exceeded spread
+    rejects = [0, 1, 2, 3, 4, 4, 4, 4, 4, 4, 5]
+    vetoes = [1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 5]
+    sent = [0, 0, 0, 0, 0, 1, 2, 3, 3, 4, 4]
+    check(readings(model, FIT_REJECTS) == rejects, "veto_counters: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
+    check(readings(model, VETOES) == vetoes, "veto_counters: VETOES %s" % readings(model, VETOES))
+    check(readings(model, RECORDS) == sent, "veto_counters: RECORDS %s" % readings(model, RECORDS))
+    check(readings(model, ID) == [0x0300 + LANES], "veto_counters: ID %s" % readings(model, ID))
+
+    # revision 2 counted every drop in FIT_REJECTS too, and differs nowhere else
+    earlier = Tracer(revision=2).run(stim.lines)
+    dropped = [sum(outcome == "drop" for outcome in seen[:end]) for end in (1, 2, 4, 5, 7, 8, 9, 10, 11, 12, 13)]
+    check(readings(earlier, FIT_REJECTS) == [count + drop for count, drop in zip(rejects, dropped)],
+          "veto_counters: revision 2 FIT_REJECTS %s" % readings(earlier, FIT_REJECTS))
+    check(readings(earlier, ID) == [0x0200 + LANES] and earlier.records == model.records, "veto_counters: revision 2")
+    same = [answer for answer in model.answers if answer >> 56 not in (FIT_REJECTS, ID)]
+    check(same == [answer for answer in earlier.answers if answer >> 56 not in (FIT_REJECTS, ID)],
+          "veto_counters: revision 2 answers")
+    return stim, model
+
+
+def case_veto_unchanged():
+    stim = CountStim(42)
+    stim.note("configuration")
+    stim.program(threshold=24, decay=3, band=8192, trim=32, min_hits=16, span_min=2000)
+    slices = Slices(stim)
+    shower = slices.shower
+    even = slices.even
+
+    slices.batch("showers kept at DROP 0", 48, [
+        (1, 60, 60, 5, shower, "record", {}),
+        (5, 40, 40, 2, shower, "record", {})])
+    slices.batch("short shower at DROP 0", 48, [(HALF + 1, 200, 40, 1, shower, "span", {})])
+    slices.batch("too few hits at DROP 0, then a shower kept", 32, [
+        (2, 60, 30, 3, shower, "line1", {}),
+        (10, 100, 60, 1, shower, "record", {})], min_hits=40)
+    stim.setup(min_hits=16)
+    slices.level("every hit at one tick at DROP 0", 16, range(100, 460, 15), 300)
+    slices.batch("showers with ratio 0 and DROP set", DROP, [
+        (6, 50, 50, 2, shower, "record", {}),
+        (HALF + 3, 60, 46, 4, even, "record", {})])
+    slices.batch("no hit kept by the refit, ratio 0 and DROP set", DROP, [
+        (3, 60, 40, 5, shower, "line2", {"jitter": 12})], trim=0)
+    stim.setup(trim=32)
+    slices.batch("short shower with ratio 0 and DROP set", DROP, [(HALF + 2, 200, 40, 1, shower, "span", {})])
+    stim.end()
+
+    model = Tracer().run(stim.lines)
+    seen = outcomes(model, slices.plan)
+    check(seen.count("record") == 5 and "drop" not in seen, "veto_unchanged: outcomes %s" % seen)
+    check(flags_of(model) == [3, 3, 3, 0, 0], "veto_unchanged: flags %s" % flags_of(model))
+    check(readings(model, FIT_REJECTS) == [0, 1, 2, 3, 3, 4, 5], "veto_unchanged: FIT_REJECTS %s" % readings(
+        model, FIT_REJECTS))
+    check(readings(model, VETOES) == [2, 2, 3, 3, 3, 3, 3], "veto_unchanged: VETOES %s" % readings(model, VETOES))
+
+    # without a drop, revision 2 gives the same words
+    earlier = Tracer(revision=2).run(stim.lines)
+    check(expect_lines(earlier) == expect_lines(model), "veto_unchanged: revision 2 differs")
+    return stim, model
+
+
+CASE_LIST = [
+    ("veto_counters", case_veto_counters),
+    ("veto_unchanged", case_veto_unchanged),
+]
+
+
+def write_case(name, stim, model):
+    folder = os.path.join(CASES, name)
+    os.makedirs(folder, exist_ok=True)
+    with open(os.path.join(folder, "stim.txt"), "w") as handle:
+        handle.write("\n".join(stim.lines) + "\n")
+    with open(os.path.join(folder, "expect.txt"), "w") as handle:
+        handle.write("\n".join([HEADER] + expect_lines(model)) + "\n")
+
+
+def main():
+    wanted = sys.argv[1:]
+    for name, build in CASE_LIST:
+        if wanted and name not in wanted:
+            continue
+        stim, model = build()
+        write_case(name, stim, model)
+        count = model.counters
+        print("%-14s records %3d  answers %3d  fit_rejects %d  vetoes %d  edges %d" % (
+            name, len(model.records), len(model.answers), count["fit_rejects"], count["vetoes"], model.now))
+
+
+if __name__ == "__main__":
+    main()
--- a/model/gen_veto_cases.py
+++ b/model/gen_veto_cases.py
@@ -348,9 +348,8 @@
     dropped = sum(exceeded(sums, setting) and setting & DROP != 0 for angle, rho, sums, setting in plan)
     check(readings(model, VETOES) == [2, before - 1, before, before, vetoes],
           "veto_tracks: VETOES %s" % readings(model, VETOES))
-    check(readings(model, FIT_REJECTS) == [2, 2, 3, dropped + 2],
-          "veto_tracks: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
-    check(model.counters["fit_rejects"] == dropped + 2 == 4 and model.counters["fit_drops"] == 0, "veto_tracks: rejects")
+    check(readings(model, FIT_REJECTS) == [1, 1, 2, 2], "veto_tracks: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
+    check(model.counters["fit_rejects"] == 2 and dropped == 2 and model.counters["fit_drops"] == 0, "veto_tracks: rejects")
     check(vetoes - before == 4, "veto_tracks: %d vetoes after the status" % (vetoes - before))
     short = [text for edge, text in model.trace if text.startswith("fit angle 1 rho %d " % short_rho)]
     check(len(short) == 1 and "reject" in short[0] and "span" in short[0], "veto_tracks: short shower %s" % short)
@@ -419,7 +418,8 @@
     verify("veto_ordering", model, plan)
     flags = [decode(record)["flags"] for record in model.records]
     check(flags == [3, 3, 0], "veto_ordering: flags %s" % flags)
-    check(model.counters["fit_rejects"] == 2, "veto_ordering: rejects %d" % model.counters["fit_rejects"])
+    check(model.counters["fit_rejects"] == 0 and model.counters["vetoes"] == 4,
+          "veto_ordering: rejects %d, vetoes %d" % (model.counters["fit_rejects"], model.counters["vetoes"]))
     starts = [edge for edge, text in model.trace if text.startswith("fit ")]
     check(len(starts) == 5 and starts[1] - starts[0] >= 1280, "veto_ordering: takes %s" % starts)
     return stim, model
@@ -466,8 +466,8 @@
     wanted = [0, 0x81FF, 0x0155, 0x80AA, 0, 0, 0x8000, 0x01FF, 0x0100, 0x0001, 0, 0, 0x8010, 0]
     check(readings(model, VETO_RATIO) == wanted, "veto_readback: VETO_RATIO %s" % readings(model, VETO_RATIO))
     check(readings(model, VETOES) == [0, 0, 2, 0], "veto_readback: VETOES %s" % readings(model, VETOES))
-    check(readings(model, FIT_REJECTS) == [2, 0], "veto_readback: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
-    check(readings(model, ID) == [0x0200 + LANES] and not model.records, "veto_readback: ID or records")
+    check(readings(model, FIT_REJECTS) == [0, 0], "veto_readback: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
+    check(readings(model, ID) == [0x0300 + LANES] and not model.records, "veto_readback: ID or records")
     return stim, model
 
 
@@ -645,7 +645,7 @@
           "veto_span: spans %s" % spans)
     check(vetoes == 8 and dropped == 4, "veto_span: %d vetoes, %d dropped" % (vetoes, dropped))
     check(readings(model, VETOES) == [0, vetoes], "veto_span: VETOES %s" % readings(model, VETOES))
-    check(readings(model, FIT_REJECTS) == [dropped], "veto_span: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
+    check(readings(model, FIT_REJECTS) == [0], "veto_span: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
     check(readings(model, RECORDS) == [len(plan) - dropped], "veto_span: RECORDS %s" % readings(model, RECORDS))
     return stim, model
 
--- a/tb/alewife_cmt_tb.sv
+++ b/tb/alewife_cmt_tb.sv
@@ -1007,7 +1007,7 @@
       8'h49: return 32'd32;
       8'h4A: return 32'd16;
       8'h4B: return 32'd4096;
-      8'h7F: return 32'h0200 + LANES;
+      8'h7F: return 32'h0300 + LANES;
       default: return 32'd0;
     endcase
   endfunction
