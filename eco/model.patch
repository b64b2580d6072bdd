diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -172,7 +172,8 @@
         bits = (int(detector.loaded) | (int(detector.framing) << 1) |
                 (int(detector.log_armed) << 2) | (int(detector.log_full) << 3))
         return [detector.beat_count, detector.cw_count, detector.cw_dropped,
-                detector.log_count | (detector.log_lost << 16), detector.cfg_beat, bits]
+                detector.log_count | (detector.log_lost << 16), detector.cfg_beat, bits,
+                detector.erased_count]
 
     def result(self):
         detector = self.detector
@@ -349,7 +350,7 @@
         count = len(base["holds"]) - (1 if last else 0)
         for h in range(count):
             mask = 0
-            for field in range(6):
+            for field in range(len(base["holds"][h])):
                 if all(run["holds"][h][field] == base["holds"][h][field] for run in every):
                     mask |= 1 << field
             hold_lines.append(hex_line([(mask, 32)] +
@@ -395,7 +396,7 @@
     write_file(os.path.join(outdir, "snapshots.hex"), snapshot_lines or ["0" * 80])
     write_file(os.path.join(outdir, "log.hex"), log_lines or ["0" * 24])
     write_file(os.path.join(outdir, "configs.hex"), config_lines)
-    write_file(os.path.join(outdir, "holds.hex"), hold_lines or ["0" * 56])
+    write_file(os.path.join(outdir, "holds.hex"), hold_lines or ["0" * 64])
     write_file(os.path.join(outdir, "params.hex"), [format(p, "08x") for p in params])
     return len(expect_lines)
 
@@ -414,7 +415,7 @@
 
 def case_lock():
     case = Case(seed=12, sigma=2.6)
-    case.add_config(config(LEVELS, burst=4, shift=1, erase=10))
+    case.add_config(config(LEVELS, burst=4, shift=1, erase=30))
     seg = case.segment(case.configs[0])
     first = (23, 5)
     drop = first[0] + 85 * 2 + 41                  # in the second codeword
@@ -488,9 +489,10 @@
 
 
 def case_dsp_reset():
-    case = Case(seed=14)
+    case = Case(seed=14, sigma=1.4)
     case.add_config(config(LEVELS, burst=15, shift=3, erase=8))
     seg = case.segment(case.configs[0])
+    acquire = (3, 10)
 
     # every beat before the reset disagrees with the DFE at symbol 31
     def wrong_last(_, samples, dfe):
@@ -509,16 +511,22 @@
             stale.detector.kept_flags = [0] * 14 + [1]
             assert stale.advance(after.loads).result()["records"][0] != result["records"][0]
 
-    case.beats(seg, 120, dfe_error=wrong_last)
+    # A quiet channel up to the reset, so that the codeword before it has RS symbols below T
+    # despite the marking. The bench reads the count once that codeword is counted.
+    case.beats(seg, 250, dfe_error=wrong_last)
+    seg.acquire.append(acquire)
     case.check = flag_matters
+    case.params = {0: 210}
     after = case.segment(case.configs[0])
+    after.held_lock = (acquire[0] % 85, acquire[1])
+    case.channel.sigma = channel.SIGMA
     case.beats(after, 60)
     return case
 
 
 def case_ahb_reset():
-    case = Case(seed=15, sigma=2.8)
-    base = config(LEVELS, burst=5, shift=2, erase=9)
+    case = Case(seed=15, sigma=2.2)
+    base = config(LEVELS, burst=5, shift=2, erase=20)
     late = config(LEVELS_D, burst=7, shift=1, erase=9)
     case.add_config(base)
     case.add_config(late)
@@ -532,42 +540,50 @@
         dfe[s] = (dfe[s] + 2) % 4
         return dfe
 
-    # AHB resets alone in the first segment, a dsp reset during a log read before each later one
+    # AHB resets alone in the first segment, once a codeword has been counted, and a dsp reset
+    # during a log read before each later one
     points = 4
+    acquire = (2, 19)
     seg = case.segment(base)
-    case.beats(seg, 150, dfe_error=force)
+    case.beats(seg, 250, dfe_error=force)
+    seg.acquire.append(acquire)
+    case.channel.sigma = 2.8
     for _ in range(points - 1):
         seg = case.segment(base)
+        seg.held_lock = (acquire[0] % 85, acquire[1])
         case.beats(seg, 40, dfe_error=force)
 
     # AHB reset during a commit in the last segment
     commit = 30
     window = 24
     seg = case.segment(base)
+    seg.held_lock = (acquire[0] % 85, acquire[1])
     case.beats(seg, commit + window + 30, dfe_error=force)
     case.variables = [[] for _ in range(points)] + [[
         ([{}] + [{b: late} for b in range(commit, commit + window)],
          [0] + [b for b in range(commit, commit + window)]),
     ]]
-    case.params = {0: 40, 1: 90, 2: commit}
+    case.params = {0: 205, 1: 225, 2: commit}
     return case
 
 
 def case_hist():
-    case = Case(seed=21, sigma=2.8)
+    case = Case(seed=21, sigma=2.2)
     case.add_config(config(LEVELS, burst=8, shift=2, erase=16))
     seg = case.segment(case.configs[0])
     acquire = (3, 26)
-    case.beats(seg, acquire[0] + 85 * 5 + 2 + 2)
+    case.beats(seg, acquire[0] + 85 * 6 + 2 + 2)
     seg.acquire.append(acquire)
 
-    # The driver holds before the beats that complete codewords 2 and 3, which are written
-    # once the beat after a codeword's last one is accepted.
+    # The driver holds before the beats that complete codewords 2 to 5, which are written
+    # once the beat after a codeword's last one is accepted. The first two holds aim HIST0
+    # reads at the snapshot, the last two ERASED_COUNT reads.
     first = acquire[0] + 85
-    holds = {number: first + 85 * (number - 1) + 86 for number in (2, 3)}
+    numbers = (2, 3, 4, 5)
+    holds = {number: first + 85 * (number - 1) + 86 for number in numbers}
     for beat in holds.values():
         case.mark(seg, beat, CTRL_HOLD)
-    case.params = {0: 2, 1: 3}
+    case.params = dict(enumerate(numbers))
 
     def completed_by_holds(s, result):
         for number, beat in holds.items():
@@ -592,7 +608,7 @@
 
 def case_gaps():
     case = Case(seed=17, sigma=2.4)
-    case.add_config(config(LEVELS, burst=5, shift=2, erase=14))
+    case.add_config(config(LEVELS, burst=5, shift=2, erase=24))
     seg = case.segment(case.configs[0])
     acquire = (12, 9)
     frame = acquire[0] + 85
@@ -647,23 +663,69 @@
 
 
 def case_params():
-    case = Case(seed=19, sigma=3.0)
+    case = Case(seed=19, sigma=2.2)
     cfgs = [config(LEVELS, burst=1, shift=3, erase=0),
-            config(LEVELS, burst=15, shift=0, erase=30, log_arm=0),
+            config(LEVELS, burst=15, shift=0, erase=31, log_arm=0),
             config(LEVELS, burst=15, shift=3, erase=30, log_arm=0),
             config(LEVELS, burst=1, shift=0, erase=0, log_arm=0)]
-    for cfg in cfgs:
+    counting = config(LEVELS, burst=1, shift=3, erase=31, log_arm=0)
+    for cfg in cfgs + [counting]:
         case.add_config(cfg)
     seg = case.segment(cfgs[0])
     acquire = (4, 13)
     frame = acquire[0] + 85
-    switches = [frame + 30, frame + 85 + 30, frame + 170 + 30]
+    switches = [frame + 30, frame + 85 + 30, frame + 170 + 30, frame + 255 - 6]
     case.beats(seg, frame + 85 * 3 + 2 + 3)
     seg.acquire.append(acquire)
     for index, beat in enumerate(switches):
         case.mark(seg, beat, CTRL_HOLD)
-        seg.loads[beat] = cfgs[index + 1]
-    case.params = {0: len(switches)}
+        seg.loads[beat] = case.configs[index + 1]
+
+    # LONG COUNT
+    # From the fourth codeword on, E = 31 on a quiet channel, with a disagreement in every 17th
+    # RS symbol, 31 to a codeword. B = 1 and S = 3 take the next symbol's reliabilities to 0 or
+    # 1, so that each codeword adds 31 to ERASED_COUNT, which passes 2048 before the last.
+    codewords = 70
+    marked = set()
+    for n in range(3, codewords):
+        start = (frame + 85 * n) * 32 + acquire[1]
+        marked.update(start + 5 * (17 * i + 8) + 1 for i in range(31))
+
+    def disagree(k, samples, dfe):
+        dfe = list(dfe)
+        for s in range(32):
+            if 32 * k + s in marked:
+                dfe[s] = (case.channel.symbols[s - 32] + 2) % 4
+        return dfe
+
+    case.channel.sigma = 1.0
+    case.beats(seg, frame + 85 * codewords + 2 + 3 - len(seg.beats), dfe_error=disagree)
+
+    # A paused commit of the same configuration after the codeword that first carries into each
+    # bit from 7 to 11. The hold reads the count there with the pipeline empty.
+    total = 0
+    carries = {}
+    for number, threshold, bins in run_segment(seg)["snapshots"]:
+        before = total
+        total += sum(bins[:threshold])
+        for bit in range(7, 12):
+            if before < 1 << bit <= total:
+                carries[bit] = number
+    assert sorted(carries) == list(range(7, 12)), ("ERASED_COUNT ends at", total)
+    for bit, number in sorted(carries.items()):
+        beat = frame + 85 * number + 40
+        case.mark(seg, beat, CTRL_HOLD)
+        seg.loads[beat] = counting
+        case.add_config(counting)
+        switches.append(beat)
+
+    def carried_at_holds(s, result):
+        counts = [hold[6] for hold in result["holds"][-len(carries) - 1:-1]]
+        for bit, before, after in zip(range(7, 12), [0] + counts, counts):
+            assert before < 1 << bit <= after, (bit, before, after)
+
+    case.check = carried_at_holds
+    case.params = {0: len(switches), 1: 500}
     return case
 
 
diff -ru a/model/mlsd.py b/model/mlsd.py
--- a/model/mlsd.py
+++ b/model/mlsd.py
@@ -161,7 +161,7 @@
 
 class Codeword:
     __slots__ = ("erase_max", "records", "minimums", "dropped", "complete", "number",
-                 "threshold", "bins")
+                 "threshold", "bins", "erased")
 
     def __init__(self, erase_max):
         self.erase_max = erase_max
@@ -172,6 +172,7 @@
         self.number = None
         self.threshold = None
         self.bins = None
+        self.erased = None
 
 
 class Record:
@@ -247,6 +248,7 @@
         self.beat_count = 0
         self.cw_count = 0
         self.cw_dropped = 0
+        self.erased_count = 0
         self.log_count = 0
         self.log_lost = 0
         self.cfg_beat = 0
@@ -420,6 +422,7 @@
         for value in rs_minimums:
             bins[value] += 1
         threshold = erase_threshold(bins, codeword.erase_max)
+        erased = sum(1 for value in rs_minimums if value < threshold)
 
         # erasure flags
         for i, record in enumerate(codeword.records):
@@ -430,8 +433,10 @@
             record.erase = erase
 
         self.cw_count = (self.cw_count + 1) & MASK32
+        self.erased_count = (self.erased_count + erased) & MASK32
         codeword.number = self.cw_count
         codeword.threshold = threshold
+        codeword.erased = erased
         codeword.bins = bins
         codeword.complete = True
         self.snapshots.append((self.cw_count & 0xFFFF, threshold, bins))
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,6 +202,66 @@
     assert all(out.erase == 0 for out in codewords[86:170])
 
 
+def marked_codewords(counts, offset=7):
+    """Clean beats framed from beat 2 at offset, with the first 'count' RS symbols of each
+    codeword at a minimum of 1 and every other one at 15."""
+    beats = clean_beats(random_symbols((4 + 85 * len(counts)) * 32, 5))
+    for index, count in enumerate(counts):
+        for r in range(count):
+            # B = 1 marks the symbol after a disagreement, the third of RS symbol r
+            start = (2 + 85 * index) * 32 + offset + 5 * r + 1
+            samples, dfe = beats[start // 32]
+            dfe = list(dfe)
+            dfe[start % 32] ^= 2
+            beats[start // 32] = (samples, dfe)
+    return beats
+
+
+def framed_run(beats, erase_max, lost_at=None, erased_count=0):
+    detector = mlsd.Detector()
+    detector.erased_count = erased_count
+    detector.load(base_config(burst_len=1, shift=3, erase_max=erase_max))
+    end = len(beats) if lost_at is None else lost_at
+    run(detector, beats[:1], lock=0)
+    run(detector, beats[1:end], lock=1, cw_beat=2, cw_offset=7)
+    run(detector, beats[end:], lock=0)
+    codewords = []
+    for record in detector.records:
+        codeword = record.codeword
+        if codeword is not None and codeword not in codewords and (codeword.complete or codeword.dropped):
+            codewords.append(codeword)
+    return detector, codewords
+
+
+def test_erased_count():
+    beats = marked_codewords([31, 32, 5])
+
+    # E = 31: 32 symbols at 1 saturate past the limit, so T = 1 and none is below it
+    detector, codewords = framed_run(beats, 31)
+    assert [codeword.threshold for codeword in codewords] == [15, 1, 15]
+    assert [codeword.erased for codeword in codewords] == [31, 0, 5]
+    assert detector.erased_count == 36 and detector.cw_count == 3
+    for codeword in codewords:
+        flags = sum(bin(record.erase).count("1") for record in codeword.records)
+        assert flags == 10 * codeword.erased
+
+    # E = 0: T = 1 in every codeword, with no symbol below it
+    detector, codewords = framed_run(beats, 0)
+    assert [codeword.threshold for codeword in codewords] == [1, 1, 1]
+    assert detector.erased_count == 0 and detector.cw_count == 3
+
+    # a codeword dropped by loss of lock adds nothing, and the dsp reset clears the count
+    detector, codewords = framed_run(beats, 31, lost_at=2 + 85 + 40)
+    assert detector.cw_dropped == 1 and detector.cw_count == 1
+    assert codewords[1].dropped and detector.erased_count == 31
+    detector.reset()
+    assert detector.erased_count == 0
+
+    # 32 bits, wrapping
+    detector, _ = framed_run(beats, 31, erased_count=mlsd.MASK32 - 9)
+    assert detector.erased_count == 26
+
+
 def test_framing_random_phase():
     generator = random.Random(21)
     cw_beat = generator.randrange(85)
@@ -232,6 +292,7 @@
     for number, threshold, bins in detector.snapshots:
         assert sum(bins) == 544
         assert threshold == mlsd.erase_threshold(bins, 12)
+    assert detector.erased_count == sum(sum(bins[:threshold]) for _, threshold, bins in detector.snapshots)
 
 
 def test_lock_lost_mid_codeword():
