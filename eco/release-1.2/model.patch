diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -298,13 +298,18 @@
                                    % (case.name, boundary, op.start))
 
 
+def recorded(case, result):
+    ops = case.pre + case.mid + case.post
+    return [value & op.mask for op, value in zip(ops, result.reads) if op.kind == 'R']
+
+
 def simulate(case):
     # Transfers are timed early and late to show that no result hangs on their timing
     result = run(case, 40, False)
     check_quiet(case, result)
     for transfer, late in ((150, True), (90, False)):
         other = run(case, transfer, late)
-        if other.det != result.det or other.reads != result.reads:
+        if other.det != result.det or recorded(case, other) != recorded(case, result):
             raise RuntimeError('%s: result depends on transfer timing' % case.name)
     return result
 
diff -ruN a/model/irc_model.py b/model/irc_model.py
--- a/model/irc_model.py
+++ b/model/irc_model.py
@@ -4,6 +4,7 @@
 BANK_ENTRIES = 512
 INIT_CYCLES = 512
 CLEAR_CYCLES = 512
+UPDATE_CYCLES = 14       # boundary to the update's last write, band 3 into memory B
 WINDOW = 7
 HALF_BAND = (-1, 0, 9, 16, 9, 0, -1)
 WORD_MASK = 0xFFFFFFFF
@@ -425,6 +426,7 @@
         self.start_entry = None if final else segment % seg_count
         self.next_entry = (segment + 1) % seg_count
         self.ending_entry = self.store_entry
+        self.sweep_end = self.store_entry == seg_count - 1
 
 
 class Sequencer:
@@ -494,6 +496,8 @@
         self.mismatch = False
         self.cmd_error = False
         self.clear_until = 0
+        self.clear_waiting = False
+        self.sweep_done = False
         self.delays = [1] * BANDS       # top copy for the hold-off
 
         # ERROR POWER
@@ -509,7 +513,16 @@
 
     @property
     def clear_busy(self):
-        return self.cycle < self.clear_until
+        return self.clear_waiting or self.cycle < self.clear_until
+
+    def update_within(self, cycles):
+        return any(b.ending is not None and b.cycle + cycles > self.cycle for b in self.recent)
+
+    # SEQ_BUSY falls when the update's last write has been taken by the
+    # memories, in the cycle in which SWEEP_DONE can be set.
+    @property
+    def seq_busy(self):
+        return self.sequencer.state != Sequencer.IDLE or self.update_within(UPDATE_CYCLES)
 
     # CLOCK
 
@@ -528,11 +541,14 @@
         for boundary in self.recent:
             if boundary.cycle + 1 == previous:
                 strobe = True
-            if boundary.cycle + 3 == edge and boundary.ending is not None:
+            if boundary.cycle + UPDATE_CYCLES == edge and boundary.ending is not None:
                 self.accumulate(boundary)
             if boundary.cycle + 4 == edge:
                 swap = (boundary.store_entry, boundary.start_entry, boundary.next_entry)
-        self.recent = [b for b in self.recent if b.cycle + 4 > edge]
+        self.recent = [b for b in self.recent if b.cycle + UPDATE_CYCLES > edge]
+        if self.clear_waiting and not self.update_within(UPDATE_CYCLES):
+            self.clear_waiting = False
+            self.clear_accumulators(edge)
         segment = self.sequencer.active
         mismatch = self.mismatch
         init_done = self.init_done
@@ -580,6 +596,13 @@
         entry = self.accumulators[boundary.ending_entry]
         for k in range(BANDS):
             entry[k] = min(entry[k] + sums[k], WORD_MASK)
+        if boundary.sweep_end:
+            self.sweep_done = True
+
+    def clear_accumulators(self, cycle):
+        self.accumulators = [[0] * BANDS for _ in range(BANK_ENTRIES)]
+        self.clear_until = cycle + CLEAR_CYCLES
+        self.sweep_done = False
 
     # REGISTER PORT
 
@@ -604,8 +627,13 @@
                     sequencer.stop = True
             if data & 2:
                 if sequencer.state == Sequencer.IDLE and self.init_done and not self.clear_busy:
-                    self.accumulators = [[0] * BANDS for _ in range(BANK_ENTRIES)]
-                    self.clear_until = self.cycle + CLEAR_CYCLES
+                    # A clear behind the final boundary starts once that
+                    # update is written, so the update cannot set SWEEP_DONE
+                    # again over cleared entries.
+                    if self.update_within(UPDATE_CYCLES):
+                        self.clear_waiting = True
+                    else:
+                        self.clear_accumulators(self.cycle)
                 else:
                     self.cmd_error = True
         elif address == STATUS:
@@ -613,6 +641,8 @@
                 self.mismatch = False
             if data & 8:
                 self.cmd_error = False
+            if data & 0x20:
+                self.sweep_done = False
         elif address == SEG_LEN:
             sequencer.seg_len_register = max(data & 0xFFFF, 64)
         elif address == SEG_COUNT:
@@ -646,7 +676,9 @@
                     | int(sequencer.state != Sequencer.IDLE) << 1
                     | int(self.mismatch) << 2
                     | int(self.cmd_error) << 3
-                    | int(self.clear_busy) << 4)
+                    | int(self.clear_busy) << 4
+                    | int(self.sweep_done) << 5
+                    | int(self.seq_busy) << 6)
         if address == SEG_LEN:
             return sequencer.seg_len_register
         if address == SEG_COUNT:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,14 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from irc_model import (BANDS, ErrorFormer, IrcTop, Statistics, join_sample, pack_taps,
-                       rotate_plus_j, signed, unpack_taps)
+from irc_model import (BANDS, CTRL, DELAY, INIT_CYCLES, SEG_COUNT, SEG_LEN, STATUS, UPDATE_CYCLES,
+                       ErrorFormer, IrcTop, Statistics, accum_address, band_address, join_sample,
+                       pack_taps, rotate_plus_j, signed, unpack_taps)
+
+RUNNING = 0x02
+CLEAR_BUSY = 0x10
+SWEEP_DONE = 0x20
+SEQ_BUSY = 0x40
 
 
 def feed_window(differences):
@@ -70,6 +76,160 @@
             and loaded_q == [w & ~3 for w in w_q])
 
 
+# SWEEP_DONE AND SEQ_BUSY
+
+class Sweep:
+    """A top after init with random samples on every band and a STATUS trace."""
+
+    def __init__(self, seg_len, seg_count, seed=1):
+        self.top = IrcTop()
+        self.random = random.Random(seed)
+        self.trace = {}
+        self.idle(INIT_CYCLES + 4)
+        self.top.write(SEG_LEN, seg_len)
+        self.top.write(SEG_COUNT, seg_count)
+
+    def status(self):
+        return self.top.read(STATUS)
+
+    def idle(self, count):
+        for _ in range(count):
+            self.top.clock()
+            self.trace[self.top.cycle] = self.status()
+
+    def traffic(self, count):
+        for _ in range(count):
+            self.top.clock(0xF, [self.random.getrandbits(32) for _ in range(BANDS)])
+            self.trace[self.top.cycle] = self.status()
+
+    def first_set(self, bit, since=0):
+        return min((cycle for cycle, value in self.trace.items() if cycle >= since and value & bit),
+                   default=None)
+
+    def boundary(self, number):
+        return self.top.boundaries[number].cycle
+
+    def entry(self, entry):
+        return [self.top.read(accum_address(entry, k)) for k in range(BANDS)]
+
+
+def check_full_sweep(seg_count, seg_len=64):
+    # Boundary n ends segment n - 1, so boundary SEG_COUNT writes the last entry
+    sweep = Sweep(seg_len, seg_count)
+    sweep.top.write(CTRL, 1)
+    sweep.traffic(seg_len * seg_count + 40)
+    done_at = sweep.boundary(seg_count) + UPDATE_CYCLES
+    if sweep.first_set(SWEEP_DONE) != done_at:
+        return False
+    if any(not value & SEQ_BUSY for cycle, value in sweep.trace.items() if cycle > sweep.boundary(0)):
+        return False
+
+    # The last entry must hold its update once the bit reads 1, and not before
+    before = Sweep(seg_len, seg_count)
+    before.top.write(CTRL, 1)
+    before.traffic(done_at - 1 - before.top.cycle)
+    last = before.entry(seg_count - 1)
+    before.traffic(1)
+    return before.status() & SWEEP_DONE and before.entry(seg_count - 1) != last
+
+
+def check_count_written_while_running(written):
+    # SEG_COUNT as taken at arming decides the last entry
+    sweep = Sweep(100, 4)
+    sweep.top.write(CTRL, 1)
+    sweep.traffic(150)
+    sweep.top.write(SEG_COUNT, written)
+    sweep.traffic(4 * 100 + 40 - 150)
+    return sweep.first_set(SWEEP_DONE) == sweep.boundary(4) + UPDATE_CYCLES
+
+
+def check_short_segment():
+    # Band 1's DELAY of 1024 puts error former 0 in hold-off for the whole segment
+    sweep = Sweep(64, 1)
+    sweep.top.write(band_address(1, DELAY), 1024)
+    sweep.top.write(CTRL, 1)
+    sweep.traffic(64 + 40)
+    entry = sweep.entry(0)
+    return entry[0] == 0 and entry[2] != 0 and sweep.first_set(SWEEP_DONE) == sweep.boundary(1) + UPDATE_CYCLES
+
+
+def check_stop_while_armed():
+    sweep = Sweep(64, 2)
+    sweep.top.write(CTRL, 1)
+    sweep.idle(20)
+    armed = sweep.status()
+    sweep.top.write(CTRL, 0)
+    stopped = sweep.status()
+    sweep.traffic(200)
+    return (armed & (RUNNING | SEQ_BUSY) == RUNNING | SEQ_BUSY
+            and stopped & (RUNNING | SEQ_BUSY | SWEEP_DONE) == 0
+            and sweep.first_set(SEQ_BUSY | SWEEP_DONE, since=sweep.top.cycle - 199) is None)
+
+
+def check_stop_in_mid_sweep():
+    # The final boundary writes entry 0 of three, so SWEEP_DONE stays 0
+    sweep = Sweep(200, 3)
+    sweep.top.write(CTRL, 1)
+    sweep.traffic(100)
+    sweep.top.write(CTRL, 0)
+    sweep.traffic(150)
+    final = sweep.boundary(1)
+    written = final + UPDATE_CYCLES
+    for cycle in range(final - 5, written + 5):
+        value = sweep.trace[cycle]
+        if bool(value & SEQ_BUSY) != (cycle < written) or value & SWEEP_DONE:
+            return False
+        if bool(value & RUNNING) != (cycle <= final):
+            return False
+    entry = sweep.entry(0)
+    sweep.idle(600)
+    return entry == sweep.entry(0) and entry != [0] * BANDS
+
+
+def check_set_against_clear(clear_before):
+    # A write of 1 to bit 5 in the cycle of the set leaves the bit set
+    sweep = Sweep(64, 1)
+    sweep.top.write(CTRL, 1)
+    sweep.traffic(20)
+    done_at = sweep.boundary(0) + 64 + UPDATE_CYCLES
+    sweep.traffic(done_at - clear_before - sweep.top.cycle)
+    sweep.top.write(STATUS, SWEEP_DONE)
+    sweep.traffic(1)
+    return bool(sweep.status() & SWEEP_DONE) == (clear_before == 1)
+
+
+def check_acc_clear():
+    # Bit set, sequencer stopped, then an accepted ACC_CLEAR
+    sweep = Sweep(64, 1)
+    sweep.top.write(CTRL, 1)
+    sweep.traffic(100)
+    sweep.top.write(CTRL, 0)
+    sweep.traffic(100)
+    if not sweep.status() & SWEEP_DONE:
+        return False
+    sweep.top.write(CTRL, 2)
+    return sweep.status() & (SWEEP_DONE | CLEAR_BUSY) == CLEAR_BUSY
+
+
+def check_acc_clear_behind_update(after):
+    # A clear written before the final update is written waits for it and
+    # starts in the cycle of its last write, so the entry reads zero and
+    # SWEEP_DONE, set by the update, reads 0 from then on
+    sweep = Sweep(64, 1)
+    sweep.top.write(CTRL, 1)
+    sweep.traffic(100)
+    sweep.top.write(CTRL, 0)
+    final = sweep.boundary(0) + 2 * 64
+    sweep.traffic(final + after - sweep.top.cycle)
+    if sweep.status() & RUNNING or bool(sweep.status() & SEQ_BUSY) != (after < UPDATE_CYCLES):
+        return False
+    sweep.top.write(CTRL, 2)
+    sweep.idle(max(after, UPDATE_CYCLES - 1) + 1 - after)
+    cleared = sweep.status() & SWEEP_DONE == 0
+    sweep.idle(600)
+    return cleared and sweep.status() & (SWEEP_DONE | CLEAR_BUSY | SEQ_BUSY) == 0 and sweep.entry(0) == [0] * BANDS
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument('--expect-error', type=int, default=146,
@@ -79,7 +239,20 @@
     checks = [('FIR pass-through with zero taps', check_pass_through),
               ('hand-computed error former output', lambda: check_error_former(arguments.expect_error)),
               ('half-band unity DC gain', check_half_band_gain),
-              ('tap word packing', check_tap_word)]
+              ('tap word packing', check_tap_word),
+              ('SWEEP_DONE after a sweep of 1', lambda: check_full_sweep(1)),
+              ('SWEEP_DONE after a sweep of 2', lambda: check_full_sweep(2)),
+              ('SWEEP_DONE after a sweep of 512', lambda: check_full_sweep(512)),
+              ('SEG_COUNT of 4 written to 2 while running', lambda: check_count_written_while_running(2)),
+              ('SEG_COUNT of 4 written to 8 while running', lambda: check_count_written_while_running(8)),
+              ('last segment shorter than a hold-off', check_short_segment),
+              ('stop while armed', check_stop_while_armed),
+              ('stop in mid-sweep, SEQ_BUSY until the update', check_stop_in_mid_sweep),
+              ('SWEEP_DONE cleared in the cycle of its set', lambda: check_set_against_clear(1)),
+              ('SWEEP_DONE cleared after its set', lambda: check_set_against_clear(0)),
+              ('ACC_CLEAR with SWEEP_DONE set', check_acc_clear),
+              ('ACC_CLEAR behind the final update', lambda: check_acc_clear_behind_update(1)),
+              ('ACC_CLEAR with SEQ_BUSY just fallen', lambda: check_acc_clear_behind_update(UPDATE_CYCLES - 1))]
     failed = 0
     for name, check in checks:
         ok = check()
diff -ruN a/tests/cases/mismatch/ops.txt b/tests/cases/mismatch/ops.txt
--- a/tests/cases/mismatch/ops.txt
+++ b/tests/cases/mismatch/ops.txt
@@ -13,9 +13,9 @@
 pre W 002 000002bc ffffffff -
 pre W 003 00000002 ffffffff -
 pre W 000 00000001 ffffffff -
-@741 R 001 00000007 ffffffff 866
+@741 R 001 00000047 ffffffff 866
 @866 W 001 00000004 ffffffff 991
-@991 R 001 00000003 ffffffff 1116
+@991 R 001 00000043 ffffffff 1116
 post W 000 00000000 ffffffff -
 post P 001 00000000 00000002 -
 post R 800 0027c98c ffffffff -
diff -ruN a/tests/cases/registers/ops.txt b/tests/cases/registers/ops.txt
--- a/tests/cases/registers/ops.txt
+++ b/tests/cases/registers/ops.txt
@@ -76,11 +76,11 @@
 pre W 003 00000003 ffffffff -
 pre W 000 00000001 ffffffff -
 @370 W 000 00000003 ffffffff 495
-@495 R 001 0000000b ffffffff 620
+@495 R 001 0000004b ffffffff 620
 @620 W 001 00000008 ffffffff 745
 @745 W 402 00000002 ffffffff 870
 @870 W 403 00000002 ffffffff 995
-@995 R 001 0000000b ffffffff 1120
+@995 R 001 0000004b ffffffff 1120
 @1120 W 001 00000008 ffffffff 1245
 @1740 R 004 00000001 ffffffff 1865
 @1865 W 602 00000000 ffffffff 1990
diff -ruN a/tests/cases/segments/ops.txt b/tests/cases/segments/ops.txt
--- a/tests/cases/segments/ops.txt
+++ b/tests/cases/segments/ops.txt
@@ -15,7 +15,7 @@
 pre W 000 00000001 ffffffff -
 @1260 R 004 00000001 ffffffff 1385
 @1385 W 000 00000000 ffffffff 1510
-@1720 R 001 00000001 ffffffff 1845
+@1720 R 001 00000021 ffffffff 1845
 @1845 W 003 00000001 ffffffff 1970
 @1970 W 002 000007d0 ffffffff 2095
 @2095 W 005 0000000f ffffffff 2220
@@ -25,7 +25,7 @@
 @4827 R 802 a2543cf5 ffffffff 4952
 @4952 R 803 ffffffff ffffffff 5077
 @5077 W 000 00000000 ffffffff 5202
-@6397 R 001 00000001 ffffffff 6522
+@6397 R 001 00000021 ffffffff 6522
 @6522 W 005 00000000 ffffffff 6647
 @6647 W 002 00000040 ffffffff 6772
 @6772 W 000 00000001 ffffffff 6897
