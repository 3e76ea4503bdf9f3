#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from irc_model import (BANDS, CTRL, DELAY, INIT_CYCLES, SEG_COUNT, SEG_LEN, STATUS, UPDATE_CYCLES,
                       ErrorFormer, IrcTop, Statistics, accum_address, band_address, join_sample,
                       pack_taps, rotate_plus_j, signed, unpack_taps)

RUNNING = 0x02
CLEAR_BUSY = 0x10
SWEEP_DONE = 0x20
SEQ_BUSY = 0x40


def feed_window(differences):
    """Push one difference per pair through an error former, oldest first, and return its output."""
    former = ErrorFormer(0, Statistics())
    outputs = []
    for n, d in enumerate(differences + [None, None]):
        if d is None:
            former.clock(False, 0, False, 0, False, None, False, True, 1)
        else:
            # b is zero, so a must carry j^n * d for A to equal d
            a_i, a_q = rotate_plus_j(d[0], d[1], n)
            former.clock(True, join_sample(a_i, a_q), True, 0, False, None, False, True, 1)
        if former.err_valid:
            outputs.append((signed(former.err_word, 12), signed(former.err_word >> 12, 12),
                            former.err_phase))
    return outputs


def check_pass_through():
    top = IrcTop()
    for _ in range(600):
        top.clock()
    rng = random.Random(1)
    sent = [[] for _ in range(BANDS)]
    for _ in range(200):
        words = [rng.getrandbits(32) for _ in range(BANDS)]
        for k in range(BANDS):
            sent[k].append(words[k])
        top.clock(0xF, words)
    for _ in range(8):
        top.clock()
    return top.det == sent


def check_error_former(expected_i):
    # Newest first w0..w6 = 100, 0, 2000, 3000, 1000, 0, -50 (I) and 0, 0, 0, 64, 0, 0, 0 (Q)
    # H_I = -100 + 9*2000 + 16*3000 + 9*1000 + 50 = 74950, e_I = (74950 + 256) >>> 9
    # H_Q = 16*64 = 1024, e_Q = (1024 + 256) >>> 9
    oldest_first = [(-50, 0), (0, 0), (1000, 0), (3000, 64), (2000, 0), (0, 0), (100, 0)]
    return feed_window(oldest_first) == [(expected_i, 2, 3)]


def check_half_band_gain():
    for value in (-2047, -777, -1, 0, 1, 5, 1234, 2047):
        outputs = feed_window([(16 * value, -16 * value)] * 7)
        if outputs != [(value, -value, 3)]:
            return False
    return True


def check_tap_word():
    w_i = [0x1FFFF, -0x20000, 0x00005, -0x00004]
    w_q = [0x12345, -0x00001, 0x00100, 0x0FFFC]
    word = pack_taps(w_i, w_q)
    expected = 0x3fff_ffff_0040_0001_ffff_8000_48d1_7fff
    loaded_i, loaded_q = unpack_taps(word, 4)
    return (word == expected
            and loaded_i == [w & ~3 for w in w_i]
            and loaded_q == [w & ~3 for w in w_q])


# SWEEP_DONE AND SEQ_BUSY

class Sweep:
    """A top after init with random samples on every band and a STATUS trace."""

    def __init__(self, seg_len, seg_count, seed=1):
        self.top = IrcTop()
        self.random = random.Random(seed)
        self.trace = {}
        self.idle(INIT_CYCLES + 4)
        self.top.write(SEG_LEN, seg_len)
        self.top.write(SEG_COUNT, seg_count)

    def status(self):
        return self.top.read(STATUS)

    def idle(self, count):
        for _ in range(count):
            self.top.clock()
            self.trace[self.top.cycle] = self.status()

    def traffic(self, count):
        for _ in range(count):
            self.top.clock(0xF, [self.random.getrandbits(32) for _ in range(BANDS)])
            self.trace[self.top.cycle] = self.status()

    def first_set(self, bit, since=0):
        return min((cycle for cycle, value in self.trace.items() if cycle >= since and value & bit),
                   default=None)

    def boundary(self, number):
        return self.top.boundaries[number].cycle

    def entry(self, entry):
        return [self.top.read(accum_address(entry, k)) for k in range(BANDS)]


def check_full_sweep(seg_count, seg_len=64):
    # Boundary n ends segment n - 1, so boundary SEG_COUNT writes the last entry
    sweep = Sweep(seg_len, seg_count)
    sweep.top.write(CTRL, 1)
    sweep.traffic(seg_len * seg_count + 40)
    done_at = sweep.boundary(seg_count) + UPDATE_CYCLES
    if sweep.first_set(SWEEP_DONE) != done_at:
        return False
    if any(not value & SEQ_BUSY for cycle, value in sweep.trace.items() if cycle > sweep.boundary(0)):
        return False

    # The last entry must hold its update once the bit reads 1, and not before
    before = Sweep(seg_len, seg_count)
    before.top.write(CTRL, 1)
    before.traffic(done_at - 1 - before.top.cycle)
    last = before.entry(seg_count - 1)
    before.traffic(1)
    return before.status() & SWEEP_DONE and before.entry(seg_count - 1) != last


def check_count_written_while_running(written):
    # SEG_COUNT as taken at arming decides the last entry
    sweep = Sweep(100, 4)
    sweep.top.write(CTRL, 1)
    sweep.traffic(150)
    sweep.top.write(SEG_COUNT, written)
    sweep.traffic(4 * 100 + 40 - 150)
    return sweep.first_set(SWEEP_DONE) == sweep.boundary(4) + UPDATE_CYCLES


def check_short_segment():
    # Band 1's DELAY of 1024 puts error former 0 in hold-off for the whole segment
    sweep = Sweep(64, 1)
    sweep.top.write(band_address(1, DELAY), 1024)
    sweep.top.write(CTRL, 1)
    sweep.traffic(64 + 40)
    entry = sweep.entry(0)
    return entry[0] == 0 and entry[2] != 0 and sweep.first_set(SWEEP_DONE) == sweep.boundary(1) + UPDATE_CYCLES


def check_stop_while_armed():
    sweep = Sweep(64, 2)
    sweep.top.write(CTRL, 1)
    sweep.idle(20)
    armed = sweep.status()
    sweep.top.write(CTRL, 0)
    stopped = sweep.status()
    sweep.traffic(200)
    return (armed & (RUNNING | SEQ_BUSY) == RUNNING | SEQ_BUSY
            and stopped & (RUNNING | SEQ_BUSY | SWEEP_DONE) == 0
            and sweep.first_set(SEQ_BUSY | SWEEP_DONE, since=sweep.top.cycle - 199) is None)


def check_stop_in_mid_sweep():
    # The final boundary writes entry 0 of three, so SWEEP_DONE stays 0
    sweep = Sweep(200, 3)
    sweep.top.write(CTRL, 1)
    sweep.traffic(100)
    sweep.top.write(CTRL, 0)
    sweep.traffic(150)
    final = sweep.boundary(1)
    written = final + UPDATE_CYCLES
    for cycle in range(final - 5, written + 5):
        value = sweep.trace[cycle]
        if bool(value & SEQ_BUSY) != (cycle < written) or value & SWEEP_DONE:
            return False
        if bool(value & RUNNING) != (cycle <= final):
            return False
    entry = sweep.entry(0)
    sweep.idle(600)
    return entry == sweep.entry(0) and entry != [0] * BANDS


def check_set_against_clear(clear_before):
    # A write of 1 to bit 5 in the cycle of the set leaves the bit set
    sweep = Sweep(64, 1)
    sweep.top.write(CTRL, 1)
    sweep.traffic(20)
    done_at = sweep.boundary(0) + 64 + UPDATE_CYCLES
    sweep.traffic(done_at - clear_before - sweep.top.cycle)
    sweep.top.write(STATUS, SWEEP_DONE)
    sweep.traffic(1)
    return bool(sweep.status() & SWEEP_DONE) == (clear_before == 1)


def check_acc_clear():
    # Bit set, sequencer stopped, then an accepted ACC_CLEAR
    sweep = Sweep(64, 1)
    sweep.top.write(CTRL, 1)
    sweep.traffic(100)
    sweep.top.write(CTRL, 0)
    sweep.traffic(100)
    if not sweep.status() & SWEEP_DONE:
        return False
    sweep.top.write(CTRL, 2)
    return sweep.status() & (SWEEP_DONE | CLEAR_BUSY) == CLEAR_BUSY


def check_acc_clear_behind_update(after):
    # A clear written before the final update is written waits for it and
    # starts in the cycle of its last write, so the entry reads zero and
    # SWEEP_DONE, set by the update, reads 0 from then on
    sweep = Sweep(64, 1)
    sweep.top.write(CTRL, 1)
    sweep.traffic(100)
    sweep.top.write(CTRL, 0)
    final = sweep.boundary(0) + 2 * 64
    sweep.traffic(final + after - sweep.top.cycle)
    if sweep.status() & RUNNING or bool(sweep.status() & SEQ_BUSY) != (after < UPDATE_CYCLES):
        return False
    sweep.top.write(CTRL, 2)
    sweep.idle(max(after, UPDATE_CYCLES - 1) + 1 - after)
    cleared = sweep.status() & SWEEP_DONE == 0
    sweep.idle(600)
    return cleared and sweep.status() & (SWEEP_DONE | CLEAR_BUSY | SEQ_BUSY) == 0 and sweep.entry(0) == [0] * BANDS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--expect-error', type=int, default=146,
                        help='expected e_I of the hand-computed window; any other value must fail')
    arguments = parser.parse_args()

    checks = [('FIR pass-through with zero taps', check_pass_through),
              ('hand-computed error former output', lambda: check_error_former(arguments.expect_error)),
              ('half-band unity DC gain', check_half_band_gain),
              ('tap word packing', check_tap_word),
              ('SWEEP_DONE after a sweep of 1', lambda: check_full_sweep(1)),
              ('SWEEP_DONE after a sweep of 2', lambda: check_full_sweep(2)),
              ('SWEEP_DONE after a sweep of 512', lambda: check_full_sweep(512)),
              ('SEG_COUNT of 4 written to 2 while running', lambda: check_count_written_while_running(2)),
              ('SEG_COUNT of 4 written to 8 while running', lambda: check_count_written_while_running(8)),
              ('last segment shorter than a hold-off', check_short_segment),
              ('stop while armed', check_stop_while_armed),
              ('stop in mid-sweep, SEQ_BUSY until the update', check_stop_in_mid_sweep),
              ('SWEEP_DONE cleared in the cycle of its set', lambda: check_set_against_clear(1)),
              ('SWEEP_DONE cleared after its set', lambda: check_set_against_clear(0)),
              ('ACC_CLEAR with SWEEP_DONE set', check_acc_clear),
              ('ACC_CLEAR behind the final update', lambda: check_acc_clear_behind_update(1)),
              ('ACC_CLEAR with SEQ_BUSY just fallen', lambda: check_acc_clear_behind_update(UPDATE_CYCLES - 1))]
    failed = 0
    for name, check in checks:
        ok = check()
        failed += not ok
        print('%s %s' % ('PASS' if ok else 'FAIL', name))
    print('%d passed, %d failed' % (len(checks) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
