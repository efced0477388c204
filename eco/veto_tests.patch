--- a/model/cmt_model.py
+++ b/model/cmt_model.py
@@ -10,6 +10,7 @@
 FIT_GUARD = 321
 FIFO_WORDS = 9
 AGE_MARGIN = 8
+SEGMENTS = 16
 
 # latencies the model cannot know exactly, in core cycles
 BANK_CLEAR = 530
@@ -34,6 +35,11 @@
     0x75: "records",
 }
 
+# shower veto of the final revision
+VETO_RATIO = 0x4C
+VETO_BITS = 0x81FF
+VETOES = 0x76
+
 
 class ModelError(Exception):
     pass
@@ -57,10 +63,10 @@
 
 def line_fit(points, min_hits):
     n = len(points)
-    su = sum(u for w, u in points)
-    sw = sum(w for w, u in points)
-    suu = sum(u * u for w, u in points)
-    suw = sum(u * w for w, u in points)
+    su = sum(u for w, u, q in points)
+    sw = sum(w for w, u, q in points)
+    suu = sum(u * u for w, u, q in points)
+    suw = sum(u * w for w, u, q in points)
     d = n * suu - su * su
     if n < min_hits or d <= 0:
         return None
@@ -69,41 +75,70 @@
     return m, c
 
 
+def segment_sums(kept, umin, span):
+    scale = tdiv(1 << 20, span + 1)
+    sums = [0] * SEGMENTS
+    for w, u, charge in kept:
+        sums[((u - umin) * scale) >> 16] += charge
+    return sums
+
+
+def spread_exceeded(sums, ratio):
+    return ratio != 0 and 256 * max(sums) > ratio * sum(sums)
+
+
+# The third value is None for a fit without a record, else the segment sums and
+# whether the veto rejects the candidate. Window hits are (wire, tick, charge).
 def fit(entry, window):
     center = entry.rho * (1 << 14) + (1 << 13)
     inband = []
-    for wire, tick in window:
+    for wire, tick, charge in window:
         d = signed(wire * entry.cos + tick * entry.sin - center, 21)
         if abs(d) <= entry.band:
-            inband.append((wire, tick))
+            inband.append((wire, tick, charge))
     if not inband:
-        return None, "empty"
+        return None, "empty", None
 
     tref = inband[0][1]
-    points = [(wire, signed(tick - tref, 14)) for wire, tick in inband]
+    points = [(wire, signed(tick - tref, 14), charge) for wire, tick, charge in inband]
     line1 = line_fit(points, entry.min_hits)
     if line1 is None:
-        return None, "line1 n=%d" % len(points)
+        return None, "line1 n=%d" % len(points), None
 
     m1, c1 = line1
-    kept = [(w, u) for w, u in points if abs(w * 4096 - (c1 + m1 * u)) <= entry.trim * 256]
+    kept = [(w, u, q) for w, u, q in points if abs(w * 4096 - (c1 + m1 * u)) <= entry.trim * 256]
     line2 = line_fit(kept, entry.min_hits)
     if line2 is None:
-        return None, "line2 n=%d" % len(kept)
+        return None, "line2 n=%d" % len(kept), None
 
     m2, c2 = line2
-    error_sum = sum(abs(w * 4096 - (c2 + m2 * u)) for w, u in kept)
-    umin = min(u for w, u in kept)
-    umax = max(u for w, u in kept)
+    error_sum = sum(abs(w * 4096 - (c2 + m2 * u)) for w, u, q in kept)
+    umin = min(u for w, u, q in kept)
+    umax = max(u for w, u, q in kept)
     span = umax - umin
     if span < entry.span_min:
-        return None, "span %d" % span
+        return None, "span %d" % span, None
 
     t0 = (tref + umin) % (1 << 14)
     residual = min(1023, tdiv(error_sum, len(kept)) >> 8)
     record = (t0 << 50) | (span << 36) | (entry.angle << 31) | (entry.rho << 24)
     record |= (entry.votes << 12) | (residual << 2)
-    return record, "n=%d kept=%d span=%d res=%d" % (len(points), len(kept), span, residual)
+    reason = "n=%d kept=%d span=%d res=%d" % (len(points), len(kept), span, residual)
+
+    # veto, with the ratio copied at the marker; absent before the final revision
+    setting = getattr(entry, "veto_ratio", 0)
+    ratio = setting & 0x1FF
+    sums = segment_sums(kept, umin, span)
+    exceeded = spread_exceeded(sums, ratio)
+    if ratio != 0:
+        record |= 1
+        reason += " qmax=%d qtot=%d ratio=%d" % (max(sums), sum(sums), ratio)
+    if exceeded:
+        record |= 2
+        reason += " vetoed"
+        if setting >> 15:
+            record = None
+    return record, reason, {"sums": sums, "exceeded": exceeded}
 
 
 class Entry:
@@ -120,8 +155,16 @@
 
 
 class Model:
-    def __init__(self, strict=True):
+    def __init__(self, strict=True, veto=False):
         self.strict = strict
+        self.veto = veto
+        self.counter_names = dict(COUNTERS)
+        self.fitter_settings = FITTER_SETTINGS
+        self.revision = 1
+        if veto:
+            self.revision = 2
+            self.counter_names[VETOES] = "vetoes"
+            self.fitter_settings += ("veto_ratio",)
         self.now = -1
         self.offer = 0
         self.last_accept = -4
@@ -151,10 +194,11 @@
         self.cos = [0] * BINS
         self.sin = [0] * BINS
         self.settings = {name: value for name, width, value in SETTINGS.values()}
+        self.settings["veto_ratio"] = 0
         self.slice = 0
         self.markers = 0
         self.hit_count = 0
-        self.counters = {name: 0 for name in COUNTERS.values()}
+        self.counters = {name: 0 for name in self.counter_names.values()}
         self.banks = [[[0, 0, 0] for _ in range(512)] for _ in range(LANES)]
         self.peaks = [None] * LANES
         self.hit_times = []
@@ -172,6 +216,8 @@
         elif address in SETTINGS:
             name, width, reset = SETTINGS[address]
             self.settings[name] = value & ((1 << width) - 1)
+        elif address == VETO_RATIO and self.veto:
+            self.settings["veto_ratio"] = value & VETO_BITS
 
     def read(self, address):
         if address < 0x40:
@@ -179,16 +225,18 @@
             return coefficients[address % 0x20] if address % 0x20 < BINS else 0
         if address in SETTINGS:
             return self.settings[SETTINGS[address][0]]
+        if address == VETO_RATIO and self.veto:
+            return self.settings["veto_ratio"]
         if address == 0x70:
             return self.slice
         if address == 0x71:
             return self.hit_count
-        if address in COUNTERS:
-            name = COUNTERS[address]
+        if address in self.counter_names:
+            name = self.counter_names[address]
             self.samples.append((self.now + 1, name, self.slack))
             return self.counters[name]
         if address == 0x7F:
-            return 0x0100 + LANES
+            return (self.revision << 8) + LANES
         return 0
 
     def count(self, name):
@@ -255,7 +303,7 @@
             tick = (data >> 9) & 0x3FFF
             charge = data & 0x1FF
             self.hit_count = (self.hit_count + 1) % (1 << 24)
-            self.ring[len(self.hit_times) % RING] = (wire, tick)
+            self.ring[len(self.hit_times) % RING] = (wire, tick, charge)
             self.hit_times.append(edge)
             self.hit_edges.append(edge)
             self.vote(wire, tick, charge)
@@ -279,7 +327,7 @@
                 continue
             entry.end = end
             entry.fill = min(RING, end)
-            for name in FITTER_SETTINGS:
+            for name in self.fitter_settings:
                 setattr(entry, name, self.settings[name])
             self.pending.append((edge + 13 + lane, entry))
         self.peaks = [None] * LANES
@@ -320,6 +368,8 @@
             # the window must still be in the ring when the last pass ends
             if bisect.bisect_right(self.hit_times, edge - 2) > fitting["limit"]:
                 self.fail("fit window overwritten before the fit ends")
+            if fitting["exceeded"]:
+                self.count("vetoes")
         if fitting is not None and fitting["end"] <= edge:
             if fitting["record"] is None:
                 self.count("fit_rejects")
@@ -365,9 +415,10 @@
         hits = [self.ring[(entry.end - 1 - index) % RING] for index in range(window)]
         if None in hits:
             self.fail("window reads a ring address never written")
-        record, reason = fit(entry, hits)
+        record, reason, veto = fit(entry, hits)
         limit = entry.end - window + RING
-        self.fitting = {"end": edge + FIT_CYCLES, "record": record, "limit": limit}
+        exceeded = veto is not None and veto["exceeded"]
+        self.fitting = {"end": edge + FIT_CYCLES, "record": record, "limit": limit, "exceeded": exceeded}
         self.trace.append((edge, "fit angle %d rho %d votes %d age %d window %d: %s %s" % (
             entry.angle, entry.rho, entry.votes, age, window,
             "record %016x" % record if record is not None else "reject", reason)))
@@ -472,9 +523,10 @@
 
 
 def main():
-    if len(sys.argv) != 2:
-        sys.exit("usage: cmt_model.py stim.txt")
-    model = Model().run(load(sys.argv[1]))
+    arguments = [argument for argument in sys.argv[1:] if argument != "--veto"]
+    if len(arguments) != 1:
+        sys.exit("usage: cmt_model.py [--veto] stim.txt")
+    model = Model(veto="--veto" in sys.argv).run(load(arguments[0]))
     for line in expect_lines(model):
         print(line)
     for edge, text in model.trace:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -215,14 +215,14 @@
 class Tracer(Model):
     # keeps every hit and the entries in the order of their takes
     def __init__(self):
-        super().__init__()
+        super().__init__(veto=True)
         self.stored = []
         self.taken = []
         self.depths = []
 
     def word(self, kind, data):
         if kind == 0:
-            self.stored.append((data >> 23, (data >> 9) & 0x3FFF))
+            self.stored.append((data >> 23, (data >> 9) & 0x3FFF, data & 0x1FF))
         super().word(kind, data)
 
     def take(self, edge, entry):
@@ -376,8 +376,8 @@
     for answer in model.answers:
         check((answer >> 32) & 0xFFFFFF == 0, "readback: bits 55:32 set")
         answers.setdefault(answer >> 56, []).append(answer & 0xFFFFFFFF)
-    check(answers[ID] == [0x0100 + LANES] * len(answers[ID]), "readback: ID")
-    check(set(answers[VETO_RATIO]) == {0}, "readback: VETO_RATIO")
+    check(answers[ID] == [0x0200 + LANES] * len(answers[ID]), "readback: ID %s" % answers[ID])
+    check(answers[VETO_RATIO] == [0, 0x81FF, 1, 1], "readback: VETO_RATIO %s" % answers[VETO_RATIO])
     check(answers[HITS][-1] == 10 and answers[SLICE][-1] == 3, "readback: counters")
     for address in unused:
         check(set(answers[address]) == {0}, "readback: unused 0x%02x" % address)
--- /dev/null
+++ b/model/gen_veto_cases.py
@@ -0,0 +1,683 @@
+#!/usr/bin/env python3
+import os
+import random
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+from cmt_model import BINS, LANES, SEGMENTS, VETO_RATIO, VETOES, WINDOW, expect_lines, fit, signed, tdiv
+from gen_cases import (BAND, FIT_REJECTS, HALF, ID, MIN_HITS, RECORDS, SPAN_MIN, STATUS, TRIM, CASES, Stim, Tracer,
+                       check, decode, slope)
+
+HEADER = "# generated by model/gen_veto_cases.py from the reference model, do not edit"
+DROP = 0x8000
+
+
+class VetoStim(Stim):
+    def __init__(self, seed):
+        super().__init__(seed)
+        self.lines[0] = HEADER
+        self.filler = random.Random("veto ignored bits %d" % seed)
+
+    # a marker's payload is ignored, so some markers carry what would be a ratio write
+    def marker(self):
+        data = self.filler.getrandbits(32)
+        if self.filler.random() < 0.5:
+            data = (data & 0x00FFFFFF) | (self.filler.choice([VETO_RATIO, BAND, TRIM, MIN_HITS, SPAN_MIN]) << 24)
+        self.word(1, data)
+
+    def ratio(self, value):
+        self.write(VETO_RATIO, value)
+
+    def charged(self, points, charges):
+        for (wire, tick), charge in zip(points, charges):
+            self.hit(wire, tick, charge)
+
+    def status(self):
+        for address in STATUS + [VETOES]:
+            self.read(address)
+
+
+# segment of each track hit, from its ticks, as the fit finds them when every
+# hit of the track is kept and nothing else is in band
+def segments(points):
+    ticks = [tick for wire, tick in points]
+    low = min(ticks)
+    scale = tdiv(1 << 20, max(ticks) - low + 1)
+    return [((tick - low) * scale) >> 16 for tick in ticks]
+
+
+def sums_of(points, charges):
+    sums = [0] * SEGMENTS
+    for segment, charge in zip(segments(points), charges):
+        sums[segment] += charge
+    return sums
+
+
+# charges that give each segment its target sum, spread evenly over its hits
+def charges_for(points, targets):
+    places = segments(points)
+    charges = [0] * len(points)
+    for segment in range(SEGMENTS):
+        members = [index for index, place in enumerate(places) if place == segment]
+        check(targets[segment] == 0 or members, "segment %d has no hit for charge %d" % (segment, targets[segment]))
+        for order, index in enumerate(members):
+            share = targets[segment] // len(members) + (order < targets[segment] % len(members))
+            check(share <= 511, "segment %d: charge %d per hit" % (segment, share))
+            charges[index] = share
+    check(sums_of(points, charges) == targets, "charges miss their targets")
+    return charges
+
+
+def occupied(points):
+    return sorted(set(segments(points)))
+
+
+def exceeded(sums, ratio):
+    return ratio & 0x1FF != 0 and 256 * max(sums) > (ratio & 0x1FF) * sum(sums)
+
+
+def expected_flags(sums, setting):
+    ratio = setting & 0x1FF
+    if ratio == 0:
+        return 0
+    return 3 if exceeded(sums, setting) else 1
+
+
+def run(stim):
+    return Tracer().run(stim.lines)
+
+
+# the model's own segment sums of a taken entry, on the hits since the last core reset
+def model_sums(model, entry):
+    offset = len(model.stored) - len(model.hit_times)
+    window = [model.stored[offset + entry.end - 1 - index] for index in range(min(WINDOW, entry.fill))]
+    record, reason, veto = fit(entry, window)
+    check(veto is not None, "entry of angle %d rho %d gives no record: %s" % (entry.angle, entry.rho, reason))
+    return veto["sums"]
+
+
+# Each planned candidate is (angle, rho, sums, setting). Every one must be taken in
+# this order, with segment sums as planned, and give its record or be dropped.
+def verify(name, model, plan):
+    taken = [entry for entry in model.taken if any((entry.angle, entry.rho) == (a, r) for a, r, s, v in plan)]
+    check(len(taken) == len(plan), "%s: %d of %d candidates taken" % (name, len(taken), len(plan)))
+    wanted = []
+    for entry, (angle, rho, sums, setting) in zip(taken, plan):
+        check((entry.angle, entry.rho) == (angle, rho), "%s: took angle %d rho %d" % (name, entry.angle, entry.rho))
+        check(entry.veto_ratio == setting, "%s: angle %d carries 0x%04x" % (name, angle, entry.veto_ratio))
+        check(model_sums(model, entry) == sums, "%s: angle %d sums %s, planned %s" % (
+            name, angle, model_sums(model, entry), sums))
+        flags = expected_flags(sums, setting)
+        if not (flags == 3 and setting & DROP):
+            wanted.append((angle, rho, flags))
+    seen = [(record["angle"], record["rho"], record["flags"]) for record in map(decode, model.records)]
+    check(seen == wanted, "%s: records %s, expected %s" % (name, seen, wanted))
+    vetoes = sum(exceeded(sums, setting) for angle, rho, sums, setting in plan)
+    check(model.counters["vetoes"] == vetoes, "%s: %d vetoes, expected %d" % (name, model.counters["vetoes"], vetoes))
+    return vetoes
+
+
+def readings(model, address):
+    return [answer & 0xFFFFFFFF for answer in model.answers if answer >> 56 == address]
+
+
+# cases
+def case_veto_tracks():
+    stim = VetoStim(31)
+    stim.note("configuration")
+    stim.program(threshold=30, decay=3, band=8192, trim=32, min_hits=16, span_min=2000)
+    plan = []
+
+    # one candidate per slice, with enough noise that its window holds no other track
+    def candidate(angle, first, count, step=1, note=None, setting=None, targets=None, charges=None, **options):
+        if note:
+            stim.note(note)
+        rho, points = stim.plant(angle, first, count, step=step, **options)
+        if targets is not None:
+            charges = charges_for(points, targets(points))
+        if charges is None:
+            charges = [stim.rng.randrange(60, 140) for _ in points]
+        if callable(charges):
+            charges = charges(points)
+        stim.ratio(setting)
+        stim.hits([stim.noise() for _ in range(max(0, 300 - len(points)))])
+        stim.charged(points, charges)
+        stim.marker()
+        stim.idle(400)
+        sums = sums_of(points, charges)
+        plan.append((angle, rho, sums, setting))
+        return points, sums
+
+    points, sums = candidate(1, 60, 60, step=5, note="muon with even charge, ratio 48", setting=48)
+    check(256 * max(sums) <= 48 * sum(sums), "clean muon is vetoed")
+
+    # a muon with a shower of full-scale hits in its fifth segment
+    def shower(points):
+        places = segments(points)
+        return [511 if place == 4 else stim.rng.randrange(60, 140) for place in places]
+
+    points, sums = candidate(HALF + 1, 70, 60, step=5, note="shower kept and flagged", setting=48, charges=shower)
+    check(exceeded(sums, 48), "shower not vetoed")
+    points, sums = candidate(6, 50, 58, step=2, note="shower dropped", setting=DROP | 48, charges=shower)
+    check(exceeded(sums, 48), "dropped shower not vetoed")
+
+    # the veto is judged only for a fit that gives a record
+    stim.note("short shower, rejected for its span")
+    short_rho, points = stim.plant(1, 200, 40)
+    stim.ratio(16)
+    stim.hits([stim.noise() for _ in range(280)])
+    stim.charged(points, shower(points))
+    stim.marker()
+    stim.idle(1500)
+    stim.read(VETOES)
+    stim.read(FIT_REJECTS)
+
+    # 15 segments of 90 and one of 250: 256 x 250 = 40 x 1,600
+    def boundary(extra):
+        def targets(points):
+            values = [90] * SEGMENTS
+            values[7] = 250 + extra
+            return values
+        return targets
+
+    points, sums = candidate(2, 40, 46, step=5, note="spread exactly at ratio 40", setting=DROP | 40,
+                             targets=boundary(0))
+    check(256 * max(sums) == 40 * sum(sums), "boundary missed: %s" % sums)
+    candidate(2, 40, 46, step=5, note="the same spread at ratio 39", setting=39, targets=boundary(0))
+    points, sums = candidate(2, 40, 46, step=5, note="one more charge in the largest segment, ratio 40",
+                             setting=40, targets=boundary(1))
+    check(256 * max(sums) == 40 * sum(sums) - 40 + 256, "charge step missed: %s" % sums)
+
+    # hits in four groups, so twelve segments stay empty and count 0 in the mean
+    def groups(points):
+        values = [0] * SEGMENTS
+        for segment in occupied(points):
+            values[segment] = 300
+        return values
+
+    wires = [30 + offset for base in (0, 115, 225, 339) for offset in range(base, base + 12)]
+    for setting in (64, 63):
+        stim.note("four groups of hits, twelve empty segments, ratio %d" % setting)
+        rho, points = stim.plant(0, 30, 1, low=1000, high=9000)
+        points = stim.track(0, rho, wires)
+        check(len(occupied(points)) == 4, "groups in segments %s" % occupied(points))
+        charges = charges_for(points, groups(points))
+        stim.ratio(setting)
+        stim.hits([stim.noise() for _ in range(300 - len(points))])
+        stim.charged(points, charges)
+        stim.marker()
+        stim.idle(400)
+        plan.append((0, rho, sums_of(points, charges), setting))
+
+    even = lambda points: [160] * SEGMENTS
+    candidate(3, 100, 46, step=4, note="even segments at ratio 16", setting=16, targets=even)
+    candidate(3, 100, 46, step=4, note="even segments at ratio 15", setting=15, targets=even)
+    candidate(HALF + 3, 100, 46, step=4, note="no charge at ratio 1", setting=DROP | 1,
+              charges=lambda points: [0] * len(points))
+
+    def single(points):
+        values = [0] * SEGMENTS
+        values[11] = 900
+        return values
+
+    for setting in (DROP | 256, 255, 511):
+        candidate(HALF + 2, 120, 46, step=5, note="all charge in one segment, ratio %d" % (setting & 0x1FF),
+                  setting=setting, targets=single)
+    points, sums = candidate(HALF + 1, 70, 60, step=5, note="shower with ratio 0 and DROP set", setting=DROP,
+                             charges=shower)
+    check(256 * max(sums) > 16 * sum(sums), "no spread without the veto")
+    stim.idle(1500)
+    stim.read(VETOES)
+    stim.read(RECORDS)
+
+    # a window of 256 hits at 511, 200 of them in one segment: Qmax = 102,200 and
+    # Qtot = 130,816, so 256 x Qmax = 200 x Qtot, and a sum or product cut to fewer bits
+    # changes the outcome
+    stim.note("largest charges, ratio 200 and 199")
+    stim.setup(threshold=230)
+    wires = [wire for wire in range(20, 40) for _ in range(10)]
+    wires += [48 + 7 * index for index in range(56)]
+    for setting in (DROP | 200, 199):
+        rho, points = stim.plant(HALF, 20, 1, low=500, high=8000)
+        points = stim.track(HALF, rho, wires, jitter=2)
+        places = segments(points)
+        counts = [places.count(segment) for segment in range(SEGMENTS)]
+        check(max(counts) == 200 and min(counts) > 0, "largest: hits per segment %s" % counts)
+        stim.ratio(setting)
+        stim.charged(points, [511] * len(points))
+        stim.marker()
+        stim.idle(1400)
+        plan.append((HALF, rho, sums_of(points, [511] * len(points)), setting))
+    stim.idle(1500)
+    stim.status()
+    earlier = len(plan)
+
+    # TRIM 0 leaves no hit within the trim of a line through scattered hits, so
+    # line 2 has n2 = 0 and the shower's spread must not be judged
+    stim.note("veto on, no hit kept by the refit")
+    stim.setup(threshold=30, trim=0)
+    stim.ratio(16)
+    trimmed_rho, points = stim.plant(4, 60, 40, step=5, jitter=12)
+    stim.hits([stim.noise() for _ in range(260)])
+    stim.charged(points, shower(points))
+    stim.marker()
+    stim.setup(trim=32)
+    stim.idle(1500)
+    stim.read(VETOES)
+    stim.read(FIT_REJECTS)
+
+    # tracks drawn in angle bin 9 with its wire coefficient rewritten, so a short
+    # or dense track votes one bin and spreads over many bins of every other angle
+    redrawn = 9
+
+    def drawn(cos, hits, setting, charge=100, note=None, **fitter):
+        if note:
+            stim.note(note)
+        stim.write(redrawn, cos)
+        stim.ratio(setting)
+        stim.setup(**fitter)
+        raw = sum(wire * cos + offset * 128 for wire, offset in hits) // len(hits)
+        while True:
+            rho = stim.rng.randrange(128)
+            start = (rho * (1 << 14) + (1 << 13) - raw) // 128
+            points = [(wire, start + offset) for wire, offset in hits]
+            if all(0 <= tick < 16384 for wire, tick in points):
+                break
+        center = rho * (1 << 14) + (1 << 13)
+
+        def band(point):
+            return abs(signed(point[0] * cos + point[1] * 128 - center, 21))
+
+        check(max(map(band, points)) <= 2048, "drawn track leaves its band")
+        noise = []
+        while len(noise) < 300 - len(points):
+            point = stim.noise()
+            if band(point) > 4 * 8192:
+                noise.append(point)
+        stim.hits(noise)
+        charges = [charge] * len(points)
+        stim.charged(points, charges)
+        stim.marker()
+
+        stim.write(redrawn, -128 * slope(redrawn))
+        restore = {"span_min": 2000, "trim": 32}
+        stim.setup(**{name: restore[name] for name in fitter})
+        stim.idle(400)
+        sums = sums_of(points, charges)
+        plan.append((redrawn, rho, sums, setting))
+        return points, sums
+
+    # spans below 15: span 7 reaches only the even segments and span 1 only
+    # segments 0 and 8, so even charge is exceeded up to RATIO 31 and 127
+    seven = [(200 + 4 * offset + lane, offset) for offset in range(8) for lane in range(4)]
+    for setting in (31, 32):
+        points, sums = drawn(-32, seven, setting, note="span 7, even charge, ratio %d" % setting, span_min=0)
+        check(occupied(points) == list(range(0, SEGMENTS, 2)), "span 7 in segments %s" % occupied(points))
+        check(exceeded(sums, setting) == (setting < 32), "span 7 at ratio %d: %s" % (setting, sums))
+
+    one = [(200 + 16 * offset + lane, offset) for offset in range(2) for lane in range(16)]
+    for setting in (DROP | 127, 128):
+        points, sums = drawn(-8, one, setting, note="span 1, even charge, setting 0x%04x" % setting,
+                             span_min=0, trim=128)
+        check(occupied(points) == [0, 8], "span 1 in segments %s" % occupied(points))
+        check(exceeded(sums, setting) == (setting & 0x1FF < 128), "span 1 at ratio %d: %s" % (setting & 0x1FF, sums))
+
+    # span 143 splits into 16 equal parts of 9 ticks, but K = 7,281 rounds down
+    # and segment 0 holds 10, so one hit per tick is exceeded at RATIO 16 and 17
+    # and passes at 18, the bound for spans from 128
+    dense = [(100 + offset, offset) for offset in range(144)]
+    for setting in (16, 17, 18):
+        points, sums = drawn(-128, dense, setting, note="span 143, one hit per tick, ratio %d" % setting,
+                             span_min=100)
+        places = segments(points)
+        counts = [places.count(segment) for segment in range(SEGMENTS)]
+        check(counts[0] == 10 and max(counts[1:]) == 9, "span 143: ticks per segment %s" % counts)
+        check(exceeded(sums, setting) == (setting < 18), "span 143 at ratio %d: %s" % (setting, sums))
+
+    stim.idle(1500)
+    stim.read(VETOES)
+    stim.read(FIT_REJECTS)
+    stim.read(RECORDS)
+    stim.end()
+
+    model = run(stim)
+    vetoes = verify("veto_tracks", model, plan)
+    largest = plan[earlier - 2][2]
+    check(max(largest) == 102200 and sum(largest) == 130816, "largest: sums %s" % largest)
+    before = sum(exceeded(sums, setting) for angle, rho, sums, setting in plan[:earlier])
+    dropped = sum(exceeded(sums, setting) and setting & DROP != 0 for angle, rho, sums, setting in plan)
+    check(readings(model, VETOES) == [2, before - 1, before, before, vetoes],
+          "veto_tracks: VETOES %s" % readings(model, VETOES))
+    check(readings(model, FIT_REJECTS) == [2, 2, 3, dropped + 2],
+          "veto_tracks: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
+    check(model.counters["fit_rejects"] == dropped + 2 == 4 and model.counters["fit_drops"] == 0, "veto_tracks: rejects")
+    check(vetoes - before == 4, "veto_tracks: %d vetoes after the status" % (vetoes - before))
+    short = [text for edge, text in model.trace if text.startswith("fit angle 1 rho %d " % short_rho)]
+    check(len(short) == 1 and "reject" in short[0] and "span" in short[0], "veto_tracks: short shower %s" % short)
+    trimmed = [text for edge, text in model.trace if text.startswith("fit angle 4 rho %d " % trimmed_rho)]
+    check(len(trimmed) == 1 and trimmed[0].endswith("reject line2 n=0"), "veto_tracks: trimmed fit %s" % trimmed)
+    return stim, model
+
+
+def case_veto_ordering():
+    stim = VetoStim(32)
+    stim.note("configuration")
+    stim.program(threshold=24, decay=3, band=8192, trim=32, min_hits=10, span_min=500)
+    plan = []
+
+    def shower(points):
+        places = segments(points)
+        return [400 if place == 2 else stim.rng.randrange(60, 140) for place in places]
+
+    # ratio 48 is in force at the marker, and changes in the next slot and during the first fit
+    stim.note("two candidates, the ratio written in the slot after their marker")
+    stim.ratio(48)
+    batch = [(angle, *stim.plant(angle, 60 + 30 * number, 40, step=6)) for number, angle in enumerate((1, HALF + 1))]
+    stim.hits([stim.noise() for _ in range(150)])
+    for angle, rho, points in batch:
+        charges = shower(points)
+        stim.charged(points, charges)
+        plan.append((angle, rho, sums_of(points, charges), 48))
+    stim.marker()
+    stim.ratio(DROP | 300)
+    stim.hits([stim.noise() for _ in range(120)])
+    stim.ratio(DROP | 20)
+
+    stim.note("shower of the next marker, dropped")
+    rho, points = stim.plant(HALF + 3, 100, 40, step=4)
+    charges = shower(points)
+    stim.hits([stim.noise() for _ in range(120)])
+    stim.charged(points, charges)
+    stim.marker()
+    plan.append((HALF + 3, rho, sums_of(points, charges), DROP | 20))
+    stim.ratio(0)
+
+    stim.note("veto off again in the slot after the marker")
+    rho, points = stim.plant(HALF + 7, 100, 40, step=2)
+    charges = shower(points)
+    stim.hits([stim.noise() for _ in range(250)])
+    stim.charged(points, charges)
+    stim.ratio(DROP | 40)
+    stim.marker()
+    stim.ratio(0)
+    plan.append((HALF + 7, rho, sums_of(points, charges), DROP | 40))
+
+    stim.note("ratio 0 in force at the marker")
+    rho, points = stim.plant(HALF + 11, 100, 35, step=2)
+    charges = shower(points)
+    stim.hits([stim.noise() for _ in range(250)])
+    stim.charged(points, charges)
+    stim.marker()
+    stim.ratio(48)
+    plan.append((HALF + 11, rho, sums_of(points, charges), 0))
+    stim.hits([stim.noise() for _ in range(300)])
+    stim.idle(5000)
+    stim.status()
+    stim.end()
+
+    model = run(stim)
+    verify("veto_ordering", model, plan)
+    flags = [decode(record)["flags"] for record in model.records]
+    check(flags == [3, 3, 0], "veto_ordering: flags %s" % flags)
+    check(model.counters["fit_rejects"] == 2, "veto_ordering: rejects %d" % model.counters["fit_rejects"])
+    starts = [edge for edge, text in model.trace if text.startswith("fit ")]
+    check(len(starts) == 5 and starts[1] - starts[0] >= 1280, "veto_ordering: takes %s" % starts)
+    return stim, model
+
+
+def case_veto_readback():
+    stim = VetoStim(33)
+    stim.note("reset values")
+    for address in (VETO_RATIO, VETOES, ID):
+        stim.read(address)
+
+    stim.note("ratio and DROP bits")
+    patterns = [0xFFFFFF, 0x555555, 0xAAAAAA, 0x007E00, 0xFF0000, 0x008000, 0x0001FF, 0x000100, 0x000001, 0x000000]
+    for pattern in patterns:
+        stim.ratio(pattern)
+        stim.read(VETO_RATIO)
+
+    stim.note("VETOES is read-only")
+    stim.write(VETOES, 0xFFFFFF)
+    stim.read(VETOES)
+    stim.read(VETO_RATIO)
+
+    stim.note("two vetoed showers, then a core reset")
+    stim.program(threshold=24, decay=3, band=8192, trim=32, min_hits=10, span_min=500)
+    stim.ratio(DROP | 16)
+    for angle in (2, HALF + 2):
+        rho, points = stim.plant(angle, 80, 40, step=5)
+        places = segments(points)
+        stim.hits([stim.noise() for _ in range(250)])
+        stim.charged(points, [500 if place == 0 else 50 for place in places])
+        stim.marker()
+        stim.idle(1400)
+    stim.idle(1000)
+    stim.write(VETOES, 0)
+    for address in (VETOES, FIT_REJECTS, RECORDS, VETO_RATIO):
+        stim.read(address)
+    stim.idle(200)
+    stim.core_reset(8)
+    for address in (VETO_RATIO, VETOES, FIT_REJECTS):
+        stim.read(address)
+    stim.end()
+
+    model = run(stim)
+    wanted = [0, 0x81FF, 0x0155, 0x80AA, 0, 0, 0x8000, 0x01FF, 0x0100, 0x0001, 0, 0, 0x8010, 0]
+    check(readings(model, VETO_RATIO) == wanted, "veto_readback: VETO_RATIO %s" % readings(model, VETO_RATIO))
+    check(readings(model, VETOES) == [0, 0, 2, 0], "veto_readback: VETOES %s" % readings(model, VETOES))
+    check(readings(model, FIT_REJECTS) == [2, 0], "veto_readback: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
+    check(readings(model, ID) == [0x0200 + LANES] and not model.records, "veto_readback: ID or records")
+    return stim, model
+
+
+def case_veto_workload():
+    stim = VetoStim(34)
+    stim.note("configuration")
+    stim.program(threshold=30, decay=3, band=8192, trim=32, min_hits=16, span_min=4000)
+    stim.ratio(48)
+
+    # showers at slices 4 and 12, DROP set from slice 8 on
+    plan = {1: (1, 40, False), 4: (6, 150, True), 6: (HALF + 2, 120, False), 9: (11, 300, False),
+            12: (BINS - 3, 100, True), 14: (3, 260, False)}
+    planted = []
+    setting = 48
+    stim.note("traffic")
+    for number in range(16):
+        if number == 8:
+            setting = DROP | 48
+            stim.ratio(setting)
+        points = []
+        charges = []
+        if number in plan:
+            angle, first, showering = plan[number]
+            rho, points = stim.plant(angle, first, 4500 // abs(slope(angle)) + 1)
+            places = segments(points)
+            charges = [511 if showering and place == 9 else stim.rng.randrange(60, 140) for place in places]
+            planted.append((angle, rho, sums_of(points, charges), setting))
+        busy = max(220, len(points))
+        stim.hits([stim.noise() for _ in range(300 - busy)])
+        noise = busy - len(points)
+        slots = sorted(stim.rng.randrange(len(points) + 1) for _ in range(noise))
+        for position in range(len(points) + 1):
+            while slots and slots[0] == position:
+                stim.hit(*stim.noise())
+                slots.pop(0)
+            if position < len(points):
+                stim.hit(*points[position], charges[position])
+        stim.marker()
+
+    stim.note("status")
+    stim.idle(4000)
+    stim.status()
+    stim.end()
+
+    model = run(stim)
+    vetoes = verify("veto_workload", model, planted)
+    flags = [decode(record)["flags"] for record in model.records]
+    check(flags.count(1) == 4 and flags.count(3) == 1 and vetoes == 2, "veto_workload: flags %s" % flags)
+    words = sum(1 for line in stim.lines if line.startswith("W"))
+    idles = [line for line in stim.lines if line.startswith("I")]
+    check(4800 <= words <= 5200 and len(idles) == 1, "veto_workload: %d words, %d idles" % (words, len(idles)))
+    return stim, model
+
+
+# A span from 8,192 up has bit 13 set, so a 15-bit divisor that widens the span
+# as a signed value is 16,384 too large, and 0 at a span of 16,383
+def widened_scale(span):
+    divisor = (span + 1 + ((span >> 13) << 14)) % (1 << 15)
+    if divisor == 0 or divisor == span + 1:
+        return None
+    return tdiv(1 << 20, divisor)
+
+
+# that scale where it exists, and one step either side of the right K
+def wrong_scales(span):
+    scale = tdiv(1 << 20, span + 1)
+    return [scale - 1, scale + 1] + [widened for widened in [widened_scale(span)] if widened is not None]
+
+
+# segment sums at another scale, with the segment cut to its 4 bits
+def sums_at(points, charges, scale):
+    ticks = [tick for wire, tick in points]
+    sums = [0] * SEGMENTS
+    for tick, charge in zip(ticks, charges):
+        sums[(((tick - min(ticks)) * scale) >> 16) % SEGMENTS] += charge
+    return sums
+
+
+def least_ratio(sums):
+    return -(-256 * max(sums) // sum(sums))
+
+
+# whether a wrong scale changes the outcome at the least RATIO not exceeded or the one below it
+def caught(points, charges, scale):
+    sums = sums_of(points, charges)
+    moved = sums_at(points, charges, scale)
+    ratio = least_ratio(sums)
+    return any(exceeded(moved, setting) != exceeded(sums, setting) for setting in (ratio, ratio - 1))
+
+
+def case_veto_span():
+    stim = VetoStim(35)
+    plan = []
+
+    # With every coefficient at 0 each hit votes rho 0 in every bin and lies in
+    # band, so each lane releases one candidate of all 17 hits. The span is
+    # 8,192, K = 127, and segment 0 holds the first two hits.
+    stim.note("span 8192 in every lane, ratio 31 with DROP set")
+    stim.setup(threshold=16)
+    stim.ratio(DROP | 31)
+    example = [(100 + index, 1000 + 512 * index) for index in range(17)]
+    stim.charged(example, [100] * len(example))
+    stim.marker()
+    stim.idle(6 * 1300)
+    stim.read(VETOES)
+    sums = sums_of(example, [100] * len(example))
+    check(sums == [200] + [100] * 15 and least_ratio(sums) == 31, "example: sums %s" % sums)
+    check(widened_scale(8192) == 42 and caught(example, [100] * len(example), 42), "example: K = 42 not caught")
+    for lane in range(LANES):
+        plan.append((4 * lane + 3, 0, sums, DROP | 31))
+
+    stim.note("configuration")
+    stim.program(threshold=30, decay=3, band=8192, trim=32, min_hits=16)
+
+    # Each track is a straight line with its hit of greatest tick moved to give
+    # the exact span. Its newest hit fixes tref, and must lie where every other
+    # hit's u stays within the signed 14 bits.
+    def spanned(angle, first, step, count, span):
+        rho, points = stim.plant(angle, first, count, step=step, jitter=0)
+        ticks = [tick for wire, tick in points]
+        far = ticks.index(max(ticks))
+        points[far] = (points[far][0], ticks[far] + span - (max(ticks) - min(ticks)))
+        ticks = [tick for wire, tick in points]
+        check(max(ticks) - min(ticks) == span, "angle %d: span %d" % (angle, max(ticks) - min(ticks)))
+        lowest = min(ticks) + max(0, span - 8191)
+        highest = min(ticks) + min(span, 8192)
+        newest = min(range(count), key=lambda index: abs(2 * ticks[index] - lowest - highest))
+        check(lowest <= ticks[newest] <= highest, "angle %d: no hit for tref at span %d" % (angle, span))
+        return rho, points, newest
+
+    # wire step and count give |slope| x step x (count - 1) within one tick of the span
+    layouts = [(8191, 6, 60, 4, 33), (8192, 2, 40, 2, 129), (8193, HALF + 6, 150, 1, 129),
+               (9000, HALF + 3, 60, 5, 46), (10000, 8, 200, 1, 126), (12000, 3, 30, 3, 101),
+               (16000, HALF + 8, 80, 2, 101), (16383, 6, 20, 2, 129)]
+    for number, (span, angle, first, step, count) in enumerate(layouts):
+        rho, points, newest = spanned(angle, first, step, count, span)
+        for attempt in range(200):
+            charges = [stim.rng.randrange(60, 140) for _ in points]
+            if all(caught(points, charges, scale) for scale in wrong_scales(span)):
+                break
+        else:
+            raise AssertionError("span %d: no charges that every wrong K changes" % span)
+        ratio = least_ratio(sums_of(points, charges))
+
+        # DROP goes with the lower ratio in every second pair, so that one is dropped
+        settings = [ratio, DROP | (ratio - 1)] if number % 2 else [DROP | ratio, ratio - 1]
+        for repeat, setting in enumerate(settings):
+            stim.note("span %d, ratio %d%s" % (span, setting & 0x1FF, " with DROP set" if setting & DROP else ""))
+            if repeat:
+                rho, points, newest = spanned(angle, first, step, count, span)
+            order = [index for index in range(count) if index != newest] + [newest]
+            stim.ratio(setting)
+            stim.hits([stim.noise() for _ in range(300 - count)])
+            stim.charged([points[index] for index in order], [charges[index] for index in order])
+            stim.marker()
+            stim.idle(400)
+            sums = sums_of(points, charges)
+            check(exceeded(sums, setting) == (setting & 0x1FF < ratio), "span %d: sums %s" % (span, sums))
+            plan.append((angle, rho, sums, setting))
+
+    stim.idle(1500)
+    stim.read(VETOES)
+    stim.read(FIT_REJECTS)
+    stim.read(RECORDS)
+    stim.end()
+
+    model = run(stim)
+    vetoes = verify("veto_span", model, plan)
+    dropped = sum(exceeded(sums, setting) and setting & DROP != 0 for angle, rho, sums, setting in plan)
+    lanes = [decode(record) for record in model.records[:LANES]]
+    check(all((record["span"], record["t0"], record["votes"], record["flags"]) == (8192, 1000, 17, 1)
+              for record in lanes), "veto_span: example records %s" % lanes)
+    spans = [int(text.split(" span=")[1].split()[0]) for edge, text in model.trace if text.startswith("fit ")]
+    check(spans == [8192] * LANES + [layout[0] for layout in layouts for repeat in range(2)],
+          "veto_span: spans %s" % spans)
+    check(vetoes == 8 and dropped == 4, "veto_span: %d vetoes, %d dropped" % (vetoes, dropped))
+    check(readings(model, VETOES) == [0, vetoes], "veto_span: VETOES %s" % readings(model, VETOES))
+    check(readings(model, FIT_REJECTS) == [dropped], "veto_span: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
+    check(readings(model, RECORDS) == [len(plan) - dropped], "veto_span: RECORDS %s" % readings(model, RECORDS))
+    return stim, model
+
+CASE_LIST = [
+    ("veto_tracks", case_veto_tracks),
+    ("veto_ordering", case_veto_ordering),
+    ("veto_readback", case_veto_readback),
+    ("veto_workload", case_veto_workload),
+    ("veto_span", case_veto_span),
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
--- a/tb/alewife_cmt_tb.sv
+++ b/tb/alewife_cmt_tb.sv
@@ -36,6 +36,9 @@
   localparam int DRAIN_LIMIT = 40000;
   localparam int QUIET_TAIL = 3000;
 
+  // sustained rate of a workload case, with room for the rounding of the timestamps
+  localparam real CYCLES_PER_WORD_MAX = 4.0005;
+
   // cand_ready policies
   localparam int READY_NEVER = 0;
   localparam int READY_ALWAYS = 1;
@@ -86,6 +89,7 @@
 
   // run control
   string test_name = "workload";
+  string case_root = "tests/cases";
   int seed = 1;
   realtime core_period = 8.695;
   int errors = 0;
@@ -254,6 +258,8 @@
 
   function automatic void take_word(input logic kind, input logic [63:0] data);
     words_taken++;
+    // flags 10 would be a spread exceeded with the veto off
+    if (kind == 1'b0 && data[1:0] == 2'b10) fail($sformatf("record %016h has flags 10", data));
     if (word_mode == WORDS_EXACT) begin
       if (kind == 1'b0) begin
         if (records_seen >= expected_records.size()) fail($sformatf("extra record %016h", data));
@@ -530,16 +536,29 @@
     link_rst_n = 1'b1;
   endtask
 
-  task automatic run_case(input string name);
+  // worst sustained rate over the workload cases of a run
+  real worst_cycles_per_word = 0.0;
+  int workloads_measured = 0;
+
+  task automatic run_case(input string name, input bit first);
     longint estimate;
     realtime stretch_first;
     realtime stretch_last;
     longint stretch_words;
     bit stretch_open;
     real cycles_per_word;
+    longint words_before;
 
-    load_stimulus({"tests/cases/", name, "/stim.txt"});
-    load_expected({"tests/cases/", name, "/expect.txt"});
+    words_before = accepted_words;
+    command_op.delete();
+    command_count.delete();
+    command_data.delete();
+    expected_records.delete();
+    expected_answers.delete();
+    records_seen = 0;
+    answers_seen = 0;
+    load_stimulus({case_root, "/", name, "/stim.txt"});
+    load_expected({case_root, "/", name, "/expect.txt"});
     if (command_op.size() == 0) begin
       fail($sformatf("empty stimulus for %s", name));
       finish_run();
@@ -552,10 +571,20 @@
       if (command_op[i] == "I" || command_op[i] == "C") estimate += command_count[i];
       if (command_op[i] == "C") estimate += CLEAR_BOUND;
     end
-    cycle_limit = 2 * estimate + 2 * DRAIN_LIMIT + 20000;
+    cycle_limit = core_cycle + 2 * estimate + 2 * DRAIN_LIMIT + 20000;
 
+    // a later case of the run starts from both resets at once
     word_mode = WORDS_EXACT;
-    start_up(8);
+    ready_policy = READY_ALWAYS;
+    if (first) begin
+      start_up(8);
+    end else begin
+      // the reset lands away from a clock edge, where the checks would race with it
+      #(SKEW);
+      ports_idle_expected = 1'b1;
+      pulse_reset(1'b1, 1'b1, 8 * core_period);
+      wait_for_ready();
+    end
 
     // sustained rate is measured up to the first idle, because the closing reads follow one
     stretch_open = 1'b1;
@@ -602,17 +631,36 @@
     repeat (QUIET_TAIL) @(posedge core_clk);
 
     $display("%s: %0d words accepted, %0d records and %0d readback words taken, longest bank clear %0d cycles",
-             name, accepted_words, records_seen, answers_seen, clear_longest);
-    if (name == "workload") begin
+             name, accepted_words - words_before, records_seen, answers_seen, clear_longest);
+    if (name.len() >= 8 && name.substr(name.len() - 8, name.len() - 1) == "workload") begin
       if (stretch_words < 2) begin
-        fail("workload accepted too few words to measure");
+        fail($sformatf("%s accepted too few words to measure", name));
       end else begin
         cycles_per_word = ((stretch_last - stretch_first) / core_period) / real'(stretch_words - 1);
-        $display("workload: %0d words in %0.0f cycles of sustained traffic", stretch_words, (stretch_last - stretch_first) / core_period);
-        $display("%0.3f", cycles_per_word);
-        $display("FIGURE cycles_per_word %0.3f", cycles_per_word);
+        $display("%s: %0d words in %0.0f cycles of sustained traffic, %0.3f cycles per word", name, stretch_words,
+                 (stretch_last - stretch_first) / core_period, cycles_per_word);
+        if (cycles_per_word > CYCLES_PER_WORD_MAX) fail($sformatf("%s: %0.3f cycles per word", name, cycles_per_word));
+        if (cycles_per_word > worst_cycles_per_word) worst_cycles_per_word = cycles_per_word;
+        workloads_measured++;
+      end
+    end
+  endtask
+
+  // +test= names one case or several separated by commas, run in that order
+  task automatic run_cases(input string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names.getc(i) == ",") begin
+        if (i == start) begin
+          fail($sformatf("empty case name in %s", names));
+          finish_run();
+        end
+        run_case(names.substr(start, i - 1), start == 0);
+        start = i + 1;
       end
     end
+    if (workloads_measured > 0) $display("FIGURE cycles_per_word %0.3f", worst_cycles_per_word);
   endtask
 
   // tagged readback traffic for the reset runs
@@ -959,7 +1007,7 @@
       8'h49: return 32'd32;
       8'h4A: return 32'd16;
       8'h4B: return 32'd4096;
-      8'h7F: return 32'h0100 + LANES;
+      8'h7F: return 32'h0200 + LANES;
       default: return 32'd0;
     endcase
   endfunction
@@ -1180,6 +1228,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     main_random = main_random ^ {32'(seed), 32'(seed) * 32'h9e3779b9};
     link_random = link_random ^ {32'(seed) * 32'h85ebca6b, 32'(seed)};
     repeat (4) begin
@@ -1195,7 +1244,7 @@
 
     if (test_name == "reset_phase") run_reset_phase();
     else if (test_name == "reset_both") run_reset_both();
-    else run_case(test_name);
+    else run_cases(test_name);
     finish_run();
   end
 
