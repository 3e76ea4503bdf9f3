#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from irc_model import (BANDS, ErrorFormer, IrcTop, Statistics, join_sample, pack_taps,
                       rotate_plus_j, signed, unpack_taps)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--expect-error', type=int, default=146,
                        help='expected e_I of the hand-computed window; any other value must fail')
    arguments = parser.parse_args()

    checks = [('FIR pass-through with zero taps', check_pass_through),
              ('hand-computed error former output', lambda: check_error_former(arguments.expect_error)),
              ('half-band unity DC gain', check_half_band_gain),
              ('tap word packing', check_tap_word)]
    failed = 0
    for name, check in checks:
        ok = check()
        failed += not ok
        print('%s %s' % ('PASS' if ok else 'FAIL', name))
    print('%d passed, %d failed' % (len(checks) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
