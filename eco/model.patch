--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,6 +11,7 @@
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(REPOSITORY, "tests", "cases")
+CLIP_CASES = os.path.join(REPOSITORY, "eco", "cases")
 
 
 # random source
@@ -655,9 +656,145 @@
         differences.append("metric store")
     if first.energy_register != second.energy_register:
         differences.append("ENERGY")
+    if first.clip != second.clip:
+        differences.append("STATUS[5:4]")
     return differences
 
 
+# Clip flag cases, all on the shared table. Four of them search one pair of
+# symbols and differ in CTRL only, so that a bench run streams the same
+# symbols with each shift setting.
+
+def clip_symbols():
+    source = Source(0x7201)
+    table = shared_table()
+    true_id = source.index(model.SA_IDS)
+    pa_index = source.index(model.PA_SEQUENCES)
+    f = source.index(5) - 2
+    slope = source.uniform(-0.01, 0.01)
+    gains = channel(source, 0.8, 1.2)
+    sa = blank_symbol()
+    add_sa(sa, table, true_id, f, gains, 1400.0, slope)
+    add_noise(sa, source, 400.0)
+    pa = blank_symbol()
+    add_pa(pa, table, pa_index, f, gains, 1400.0, slope)
+    add_noise(pa, source, 400.0)
+    sa_words, sa_clipped = quantize(sa)
+    pa_words, pa_clipped = quantize(pa)
+    return table, sa_words, pa_words, (true_id, pa_index, f), sa_clipped + pa_clipped
+
+
+def clip_case(name, prod_shift, acc_shift, clip, text):
+    case = Case(name)
+    case.table, case.sa, case.pa, case.true, clipped = clip_symbols()
+    case.ctrl = ctrl_value(prod_shift, acc_shift)
+    true_id, pa_index, f = case.true
+    case.note = (
+        "Shared table. Cell %d and PA-preamble %d at offset %+d, 1400 units "
+        "with noise of 400 on every subcarrier, %d samples clipped. %s"
+        % (true_id, pa_index, f, clipped, text))
+
+    def expect(result):
+        assert result.clip == clip, "STATUS[5:4] is %d, planned %d" % (result.clip, clip)
+    case.expect = expect
+    return case
+
+
+def case_clip_both():
+    case = clip_case(
+        "clip_both", 0, 0, 3,
+        "With both shifts 0 the products and the accumulator narrowings "
+        "saturate, the last product of the search and the last drained lane "
+        "included, so a capture that held the last load's condition would "
+        "still be set after the search.")
+    plain = case.expect
+
+    def expect(result):
+        plain(result)
+        assert result.monitor.last_clipped["product"], "the last product of the search does not saturate"
+        assert result.monitor.last_clipped["accumulator"], "the last drained lane does not saturate"
+    case.expect = expect
+    return case
+
+
+def case_clip_product():
+    return clip_case(
+        "clip_product", 0, 8, 1,
+        "The products saturate, but with acc_shift 8 no accumulator narrowing "
+        "can, since 143 x 2^15 / 2^8 = 18304.")
+
+
+def case_clip_accumulator():
+    return clip_case(
+        "clip_accumulator", 10, 0, 2,
+        "prod_shift 10 keeps every product within 2^24 / 2^10 = 16384, so no "
+        "product saturates, while the accumulators pass 32767 with acc_shift 0.")
+
+
+def case_clip_none():
+    case = clip_case(
+        "clip_none", 10, 8, 0,
+        "With prod_shift 10 and acc_shift 8 no narrowing can saturate on any "
+        "input, so this search follows case clip_both to show that the flags "
+        "clear at the start and stay clear.")
+    plain = case.expect
+
+    def expect(result):
+        plain(result)
+        for kind in ("product", "accumulator"):
+            assert result.monitor.saturations[kind] == 0, "a %s saturates" % kind
+    case.expect = expect
+    return case
+
+
+def case_clip_boundary():
+    case = Case("clip_boundary")
+    source = Source(0x7202)
+    case.table = shared_table()
+
+    true_id = source.index(model.SA_IDS)
+    f = source.index(5) - 2
+    slope = source.uniform(-0.01, 0.01)
+    gains = channel(source, 0.8, 1.2)
+    sa = blank_symbol()
+    add_sa(sa, case.table, true_id, f, gains, 700.0, slope)
+    add_noise(sa, source, 120.0)
+    case.sa, _ = quantize(sa)
+
+    # offset -2 ends at subcarrier 377 and offset -1 starts at 131
+    last = model.pa_subcarrier(model.PA_ELEMENTS - 1) - 2
+    first = model.pa_subcarrier(0) - 1
+    corner = ((2047, 2047), (2047, 2047))
+    case.pa = [0] * model.SUBCARRIERS
+    case.pa[last] = model.pack_beat(corner)
+    case.pa[first] = model.pack_beat(corner)
+    case.ctrl = ctrl_value(8, 6)
+    boundary = model.product(model.unpack_beat(case.pa[last]), model.unpack_beat(case.pa[first]))
+
+    case.true = (true_id, 0, f)
+    case.note = (
+        "Shared table. Cell %d at offset %+d with noise. The PA symbol is zero "
+        "except subcarriers %d and %d at I = Q = 2047 on both antennas. The "
+        "PA pass at offset -2 ends at %d and the pass at -1 starts at %d, so "
+        "the first load of that pass is D = (%d, %d), which saturates with "
+        "prod_shift 8, and the lanes discard it. Inside a pass either word "
+        "only meets zero words, and no product that a lane accumulates "
+        "saturates, so STATUS[5:4] stays 0."
+        % (true_id, f, first, last, last, first, boundary[0], boundary[1]))
+
+    def expect(result):
+        assert model.narrow_product(boundary, 8) != (boundary[0] >> 8, boundary[1] >> 8), \
+            "the product across the pass boundary does not saturate"
+        for kind in ("product", "accumulator"):
+            assert result.monitor.saturations[kind] == 0, "a %s saturates" % kind
+        assert result.clip == 0, "STATUS[5:4] is not 0"
+    case.expect = expect
+    return case
+
+
+CLIP_BUILDERS = (case_clip_both, case_clip_product, case_clip_accumulator, case_clip_none, case_clip_boundary)
+
+
 # output
 
 def write_case(case, folder):
@@ -671,6 +808,7 @@
         model.write_hex(os.path.join(folder, model.results_name(lanes)), lane_result.beats, 8)
     model.write_hex(os.path.join(folder, "metric.hex"), result.metric_store, 8)
     model.write_hex(os.path.join(folder, "energy.hex"), [result.energy_register], 8)
+    model.write_clip(folder, result)
 
 
 def counts_text(counter, kinds):
@@ -686,11 +824,11 @@
     true_id, pa_index, f = case.true
     found = " ".join("%d/%d" % entry[1:] for entry in result.final_list)
     return ("%s: true cell %s PA %d f %+d | found PA %d f1 %+d f2 %+d, list %s | "
-            "saturations: %s | ties: %s"
+            "saturations: %s | ties: %s | clip %d"
             % (case.name, "none" if true_id is None else true_id, pa_index, f,
                result.pa[0], result.pa[1], result.pa[2], found,
                counts_text(result.monitor.saturations, SATURATION_KINDS),
-               counts_text(result.monitor.ties, TIE_KINDS)))
+               counts_text(result.monitor.ties, TIE_KINDS), result.clip))
 
 
 README_HEAD = """Test cases
@@ -717,6 +855,7 @@
 results_32.hex  9       8      result beats 0 to 8 at 32 lanes
 metric.hex      768     8      metric store words 0 to 767 after the search
 energy.hex      1       8      ENERGY after both symbols are stored
+clip.hex        1       1      STATUS[5:4] after the search
 =============== ======= ====== ====================================================
 
 Only the order of survivors with equal full metrics depends on the lane
@@ -736,8 +875,36 @@
     return ", ".join("%d/%d" % entry[1:] for entry in result.final_list)
 
 
-def readme(cases):
-    lines = [README_HEAD]
+CLIP_README_HEAD = """Clip flag cases
+===============
+
+Each folder below holds the inputs and the expected outputs of one search
+for the clip flags of release 1.2, STATUS[4] prod_clipped and STATUS[5]
+acc_clipped. The files are generated from fixed seeds by model/gen_cases.py
+with eco/model.patch applied (``gen_cases.py --clip``), and running it again
+gives identical files. They have the format of tests/cases, with one more
+file:
+
+=============== ======= ====== ====================================================
+file            lines   digits content
+=============== ======= ====== ====================================================
+clip.hex        1       1      STATUS[5:4] after the search (1 prod_clipped,
+                               2 acc_clipped)
+=============== ======= ====== ====================================================
+
+Every case uses the shared table of the cases last_offset to weak, so that a
+testbench run loads the table once. The expected flags of the cases in
+tests/cases are written beside them into the build copy
+(``model/psync_model.py CASE --write-clip``), so those folders stay as they
+are.
+
+Cases
+-----
+"""
+
+
+def readme(cases, head=README_HEAD):
+    lines = [head]
     for case in cases:
         result = case.result
         lines.append(case.name)
@@ -757,6 +924,9 @@
                           % (counts_text(result.monitor.saturations, SATURATION_KINDS),
                              counts_text(result.monitor.ties, TIE_KINDS))))
         lines.append("")
+        lines.append(wrap("STATUS[5:4] after the search: %d (prod_clipped %d, acc_clipped %d)."
+                          % (result.clip, result.clip & 1, result.clip >> 1)))
+        lines.append("")
     return "\n".join(lines)
 
 
@@ -775,12 +945,14 @@
 
 def main():
     parser = argparse.ArgumentParser(description="Generate the testbench cases into tests/cases.")
-    parser.add_argument("--output", default=CASES, help="cases folder (default tests/cases)")
+    parser.add_argument("--output", help="cases folder (default tests/cases, or eco/cases with --clip)")
+    parser.add_argument("--clip", action="store_true", help="generate the clip flag cases instead")
     args = parser.parse_args()
+    output = args.output or (CLIP_CASES if args.clip else CASES)
 
     cases = []
     failed = False
-    for builder in CASE_BUILDERS:
+    for builder in (CLIP_BUILDERS if args.clip else CASE_BUILDERS):
         case = builder()
         case.results = {lanes: model.search(case.table, case.sa, case.pa, case.ctrl, lanes=lanes)
                         for lanes in model.LANE_CHOICES}
@@ -794,16 +966,17 @@
             for difference in lane_differences(case.result, result):
                 print("FAIL %s: %s differs at %d lanes" % (case.name, difference, lanes))
                 failed = True
-        write_case(case, os.path.join(args.output, case.name))
+        write_case(case, os.path.join(output, case.name))
         print(summary(case))
         cases.append(case)
 
-    for failure in check_shared(cases[-len(SHARED_BUILDERS):]):
-        print("FAIL shared table cases: %s" % failure)
-        failed = True
+    if not args.clip:
+        for failure in check_shared(cases[-len(SHARED_BUILDERS):]):
+            print("FAIL shared table cases: %s" % failure)
+            failed = True
 
-    with open(os.path.join(args.output, "README.rst"), "w") as stream:
-        stream.write(readme(cases))
+    with open(os.path.join(output, "README.rst"), "w") as stream:
+        stream.write(readme(cases, CLIP_README_HEAD if args.clip else README_HEAD))
     return 1 if failed else 0
 
 
--- a/model/psync_model.py
+++ b/model/psync_model.py
@@ -223,13 +223,15 @@
     return ctrl & 1, (ctrl >> 8) & 15, (ctrl >> 12) & 15
 
 
-# monitor: saturation and tie counts, optional trace
+# monitor: saturation and tie counts, clip flags, optional trace
 
 class Monitor:
 
     def __init__(self, trace_dir=None):
         self.saturations = Counter()
         self.ties = Counter()
+        self.clipped = set()
+        self.last_clipped = {}
         self.trace_dir = trace_dir
         self.stream = None
         if trace_dir:
@@ -256,6 +258,11 @@
             self.saturations[kind] += 1
         return result
 
+    def clip(self, kind, clipped):
+        self.last_clipped[kind] = clipped
+        if clipped:
+            self.clipped.add(kind)
+
     def list_insert(self, kind, entries, candidate):
         if any(entry[0] == candidate[0] for entry in entries):
             self.ties[kind] += 1
@@ -296,6 +303,10 @@
 
 # one pass
 
+# Only the L - 1 products of a pass count for the product clip flag. The
+# product register also loads at read 0, pairing it with the last read of the
+# pass before, but the lanes discard that value with the clear, so the model
+# never forms it.
 def correlate(symbol, subcarriers, words, lanes, prod_shift, monitor):
     """Accumulators of the enabled lanes after one pass of len(words) reads."""
     reads = [unpack_beat(symbol[k]) for k in subcarriers]
@@ -304,6 +315,7 @@
         d = product(reads[m], reads[m + 1])
         p = (monitor.narrow("product", d[0], prod_shift),
              monitor.narrow("product", d[1], prod_shift))
+        monitor.clip("product", p != (d[0] >> prod_shift, d[1] >> prod_shift))
         products.append(p)
         monitor.write("product m=%d k=%d,%d D=(%d,%d) P=(%d,%d)"
                       % (m, subcarriers[m], subcarriers[m + 1], d[0], d[1], p[0], p[1]))
@@ -324,6 +336,7 @@
     for narrowed, component in ((a_i, acc[0]), (a_q, acc[1])):
         if narrowed != component >> acc_shift:
             monitor.saturations["accumulator"] += 1
+    monitor.clip("accumulator", (a_i, a_q) != (acc[0] >> acc_shift, acc[1] >> acc_shift))
     if s != square_sum >> 15:
         monitor.saturations["square sum"] += 1
     if value != (s * recip) >> 12:
@@ -332,6 +345,15 @@
     return value
 
 
+# STATUS[5:4] after a search: bit 4 prod_clipped, bit 5 acc_clipped
+
+CLIP_BITS = (("product", 1), ("accumulator", 2))
+
+
+def clip_field(clipped):
+    return sum(value for kind, value in CLIP_BITS if kind in clipped)
+
+
 # whole search
 
 class Result:
@@ -346,6 +368,7 @@
         self.pa = None
         self.full_passes = 0
         self.lanes = LANES
+        self.clip = 0
         self.monitor = None
 
 
@@ -359,6 +382,10 @@
     result.lanes = lanes
     result.monitor = monitor
 
+    # the clip flags clear at every search start
+    monitor.clipped = set()
+    monitor.last_clipped = {}
+
     # symbol energy
     e_sa = energy(sa_symbol)
     e_pa = energy(pa_symbol)
@@ -428,6 +455,8 @@
     result.final_list = final
     result.full_passes = len(plan)
 
+    result.clip = clip_field(monitor.clipped)
+
     # result beats
     result.beats = [pa_beat(p_star, f1, f2, pa_metric)]
     for number, entry in enumerate(final, start=1):
@@ -435,6 +464,7 @@
     monitor.begin("results")
     for number, beat in enumerate(result.beats):
         monitor.write("beat %d %08x" % (number, beat))
+    monitor.write("clip %x" % result.clip)
     monitor.end()
     return result
 
@@ -466,14 +496,22 @@
     return "results.hex" if lanes == LANES else "results_%d.hex" % lanes
 
 
+def write_clip(folder, result):
+    write_hex(os.path.join(folder, "clip.hex"), [result.clip], 1)
+
+
+# clip.hex is checked where it exists, because the base's cases were made without it
 def check_case(folder, result):
     expected = {
         results_name(result.lanes): result.beats,
         "metric.hex": result.metric_store,
         "energy.hex": [result.energy_register],
+        "clip.hex": [result.clip],
     }
     failures = 0
     for name, values in expected.items():
+        if name == "clip.hex" and not os.path.exists(os.path.join(folder, name)):
+            continue
         if not os.path.exists(os.path.join(folder, name)):
             failures += 1
             print("MISSING %s %s" % (folder, name))
@@ -501,10 +539,12 @@
     parser.add_argument("case", help="folder with table.hex, sa.hex, pa.hex and ctrl.hex")
     parser.add_argument("--trace", metavar="FOLDER", help="write a per-pass trace into FOLDER (under build/)")
     parser.add_argument("--check", action="store_true",
-                        help="compare with results.hex (results_32.hex at 32 lanes), metric.hex and energy.hex "
-                             "in the case folder")
+                        help="compare with results.hex (results_32.hex at 32 lanes), metric.hex, energy.hex "
+                             "and clip.hex in the case folder")
     parser.add_argument("--lanes", type=int, default=LANES, choices=LANE_CHOICES,
                         help="lanes of the engine (default %d)" % LANES)
+    parser.add_argument("--write-clip", action="store_true",
+                        help="write the expected STATUS[5:4] into clip.hex in the case folder")
     args = parser.parse_args()
 
     if args.trace and not trace_folder_allowed(args.trace):
@@ -515,6 +555,10 @@
     for number, beat in enumerate(result.beats):
         print("beat %d %08x" % (number, beat))
     print("energy %08x" % result.energy_register)
+    print("clip %x" % result.clip)
+
+    if args.write_clip:
+        write_clip(args.case, result)
 
     if args.check:
         failures = check_case(args.case, result)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -148,6 +148,7 @@
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(REPOSITORY, "tests", "cases")
+CLIP_CASES = os.path.join(REPOSITORY, "eco", "cases")
 
 
 class CasesAt32Lanes(unittest.TestCase):
@@ -164,6 +165,10 @@
     def test_cases(self):
         self.assertIn("tie_halves", self.check_folders(CASES))
 
+    # clip.hex holds at 32 lanes too
+    def test_clip_cases(self):
+        self.assertIn("clip_both", self.check_folders(CLIP_CASES))
+
     def test_tie_halves_depends_on_lanes(self):
         folder = os.path.join(CASES, "tie_halves")
         inputs = model.load_case(folder)
@@ -174,5 +179,39 @@
         self.assertNotEqual(model.search(*inputs, lanes=32).beats, expected_16)
 
 
+class ClipFlags(unittest.TestCase):
+
+    # PA symbol with full-scale words only at the given subcarriers, every other input zero
+    def search_pa_words(self, subcarriers, ctrl):
+        table = [0] * model.TABLE_WORDS
+        sa_symbol = [0] * model.SUBCARRIERS
+        pa_symbol = [0] * model.SUBCARRIERS
+        for k in subcarriers:
+            pa_symbol[k] = model.pack_beat(((2047, 2047), (2047, 2047)))
+        return model.search(table, sa_symbol, pa_symbol, ctrl)
+
+    def test_pass_boundary_product_not_counted(self):
+        # offset -2 ends at subcarrier 377 and offset -1 starts at 131
+        corner = model.unpack_beat(model.pack_beat(((2047, 2047), (2047, 2047))))
+        self.assertNotEqual(model.narrow_product(model.product(corner, corner), 8)[0],
+                            model.product(corner, corner)[0] >> 8)
+        result = self.search_pa_words((131, 377), 0x4801)
+        self.assertEqual(result.clip, 0)
+        self.assertEqual(result.monitor.saturations["product"], 0)
+
+    def test_accumulated_product_counted(self):
+        result = self.search_pa_words((131, 133), 0xF801)
+        self.assertEqual(result.clip, 1)
+        result = self.search_pa_words((131, 133), 0x0F01)
+        self.assertEqual(result.clip, 0)
+
+    def test_accumulator_counted(self):
+        # three products of 16376 at prod_shift 10 sum past 32767 in every lane
+        result = self.search_pa_words((131, 133, 135, 137), 0x0001)
+        self.assertEqual(result.clip, 3)
+        result = self.search_pa_words((131, 133, 135, 137), 0x0A01)
+        self.assertEqual(result.clip, 2)
+
+
 if __name__ == "__main__":
     unittest.main()
