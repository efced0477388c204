Tests of the 130 MHz speed grade, which reads revision 4 in ID, with a readback case of its own.
diff -ruN a/model/cmt_model.py b/model/cmt_model.py
--- a/model/cmt_model.py
+++ b/model/cmt_model.py
@@ -40,8 +40,9 @@
 VETO_BITS = 0x81FF
 VETOES = 0x76
 
-# revision that the generators build cases for
-REVISION = 3
+# revision that the generators build cases for, where 4 is the 130 MHz grade
+# with revision 3's function
+REVISION = 4
 
 
 class ModelError(Exception):
@@ -535,11 +536,11 @@
 def main():
     arguments = sys.argv[1:]
     revision = REVISION
-    if arguments[:1] == ["--revision"] and len(arguments) == 3 and arguments[1] in ("1", "2", "3"):
+    if arguments[:1] == ["--revision"] and len(arguments) == 3 and arguments[1] in ("1", "2", "3", "4"):
         revision = int(arguments[1])
         arguments = arguments[2:]
     if len(arguments) != 1:
-        sys.exit("usage: cmt_model.py [--revision 1|2|3] stim.txt")
+        sys.exit("usage: cmt_model.py [--revision 1|2|3|4] stim.txt")
     model = Model(revision=revision).run(load(arguments[0]))
     for line in expect_lines(model):
         print(line)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -376,7 +376,7 @@
     for answer in model.answers:
         check((answer >> 32) & 0xFFFFFF == 0, "readback: bits 55:32 set")
         answers.setdefault(answer >> 56, []).append(answer & 0xFFFFFFFF)
-    check(answers[ID] == [0x0300 + LANES] * len(answers[ID]), "readback: ID %s" % answers[ID])
+    check(answers[ID] == [0x0400 + LANES] * len(answers[ID]), "readback: ID %s" % answers[ID])
     check(answers[VETO_RATIO] == [0, 0x81FF, 1, 1], "readback: VETO_RATIO %s" % answers[VETO_RATIO])
     check(answers[HITS][-1] == 10 and answers[SLICE][-1] == 3, "readback: counters")
     for address in unused:
diff -ruN a/model/gen_r3_cases.py b/model/gen_r3_cases.py
--- a/model/gen_r3_cases.py
+++ b/model/gen_r3_cases.py
@@ -122,6 +122,13 @@
     return [decode(record)["flags"] for record in model.records]
 
 
+# the 130 MHz grade has revision 3's function, with ID's revision byte one higher
+def same_as_revision_3(stim, model):
+    earlier = Tracer(revision=3).run(stim.lines)
+    lowered = [answer - 0x0100 if answer >> 56 == ID else answer for answer in model.answers]
+    return earlier.records == model.records and earlier.answers == lowered
+
+
 # cases
 def case_veto_counters():
     stim = CountStim(41)
@@ -172,7 +179,8 @@
     check(readings(model, FIT_REJECTS) == rejects, "veto_counters: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
     check(readings(model, VETOES) == vetoes, "veto_counters: VETOES %s" % readings(model, VETOES))
     check(readings(model, RECORDS) == sent, "veto_counters: RECORDS %s" % readings(model, RECORDS))
-    check(readings(model, ID) == [0x0300 + LANES], "veto_counters: ID %s" % readings(model, ID))
+    check(readings(model, ID) == [0x0400 + LANES], "veto_counters: ID %s" % readings(model, ID))
+    check(same_as_revision_3(stim, model), "veto_counters: revision 3 differs")
 
     # revision 2 counted every drop in FIT_REJECTS too, and differs nowhere else
     earlier = Tracer(revision=2).run(stim.lines)
@@ -226,9 +234,58 @@
     return stim, model
 
 
+def case_f130_readback():
+    stim = CountStim(43)
+    stim.note("ID in the first slot after the reset")
+    stim.read(ID)
+
+    stim.note("ID is read-only")
+    for pattern in (0xFFFFFF, 0x000000, 0x000306, 0x5AA5A5):
+        stim.write(ID, pattern)
+        stim.read(ID)
+
+    stim.note("ID between hits, after a marker and during a fit")
+    stim.program(threshold=24, decay=3, band=8192, trim=32, min_hits=16, span_min=2000)
+    rho, points = stim.plant(5, 60, 50, step=2)
+    stim.hits(stim.mix(points, 150))
+    stim.read(ID)
+    stim.hit(*stim.noise())
+    stim.marker()
+    stim.read(ID)
+    stim.read(ID)
+    stim.idle(600)
+    stim.read(ID)
+    stim.idle(1500)
+    stim.counters()
+
+    stim.note("ID first after a core reset")
+    stim.idle(200)
+    stim.core_reset(8)
+    stim.read(ID)
+
+    stim.note("ID read during a link reset")
+    stim.idle(200)
+    stim.link_reset(200)
+    stim.read(ID)
+    stim.idle(400)
+    stim.read(ID)
+    stim.end()
+
+    model = Tracer().run(stim.lines)
+    reads = sum(1 for line in stim.lines if line.startswith("W 3 %02x" % ID))
+    identities = readings(model, ID)
+    check(reads == 12 and identities == [0x0406] * reads,
+          "f130_readback: ID %s" % ["%04x" % value for value in identities])
+    check([(record["angle"], record["rho"]) for record in map(decode, model.records)] == [(5, rho)],
+          "f130_readback: records %s" % model.records)
+    check(same_as_revision_3(stim, model), "f130_readback: revision 3 differs")
+    return stim, model
+
+
 CASE_LIST = [
     ("veto_counters", case_veto_counters),
     ("veto_unchanged", case_veto_unchanged),
+    ("f130_readback", case_f130_readback),
 ]
 
 
diff -ruN a/model/gen_veto_cases.py b/model/gen_veto_cases.py
--- a/model/gen_veto_cases.py
+++ b/model/gen_veto_cases.py
@@ -467,7 +467,7 @@
     check(readings(model, VETO_RATIO) == wanted, "veto_readback: VETO_RATIO %s" % readings(model, VETO_RATIO))
     check(readings(model, VETOES) == [0, 0, 2, 0], "veto_readback: VETOES %s" % readings(model, VETOES))
     check(readings(model, FIT_REJECTS) == [0, 0], "veto_readback: FIT_REJECTS %s" % readings(model, FIT_REJECTS))
-    check(readings(model, ID) == [0x0300 + LANES] and not model.records, "veto_readback: ID or records")
+    check(readings(model, ID) == [0x0400 + LANES] and not model.records, "veto_readback: ID or records")
     return stim, model
 
 
diff -ruN a/tb/alewife_cmt_tb.sv b/tb/alewife_cmt_tb.sv
--- a/tb/alewife_cmt_tb.sv
+++ b/tb/alewife_cmt_tb.sv
@@ -1007,7 +1007,7 @@
       8'h49: return 32'd32;
       8'h4A: return 32'd16;
       8'h4B: return 32'd4096;
-      8'h7F: return 32'h0300 + LANES;
+      8'h7F: return 32'h0400 + LANES;
       default: return 32'd0;
     endcase
   endfunction
