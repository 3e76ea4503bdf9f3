Release 1.0
===========

Release 1.0 is commit 79dd55a. Runs release-band and release-top are its
``make signoff`` on a fresh clone of that commit, with ``build/`` empty at
the start, eight threads for every OpenROAD stage and six cores for the
partition's sign-off, which ran beside the top's flow. The two release
verdicts ran afterwards on the same databases, with the commands of
``make release-verdicts`` (one level at a time, seven and six cores, each
into a folder of its own).

The whole command took 214 min 40 s and ended with 18 steps passed and one
failed, ``check-levels-top`` on the top's utilization, which is in
``signoff/pending``::

    PASS route-band
    PASS signoff-band
    PASS route-top
    PASS signoff-top
    PASS check-levels-band
    FAIL check-levels-top
    PASS check-topmetal2
    PASS scan-shift-band
    PASS scan-shift-top
    PASS scan-shift-bad
    PASS flat-timing
    PASS flat-timing-fast
    PASS flat-timing-bad
    PASS reset-xprop
    PASS loop-latency
    PASS workload-compare
    PASS workload-compare-bad
    PASS handoff
    PASS handoff-bad
    signoff: 18 passed, 1 failed

=========================== ============ =====================================
stage                       took         note
=========================== ============ =====================================
partition, synthesis to GDS 1 h 43 min   with its three timing views
partition sign-off          21 min       beside the top's flow, 6 cores
top, synthesis to GDS       55 min       8 threads
top sign-off                23 min
own checks and hand-off     33 min       one at a time
=========================== ============ =====================================

Rebuilt from the committed files
--------------------------------

Of the 33 databases of both levels, from the floorplan to ``6_final.odb``,
32 are identical byte for byte (``cmp``) to those of the same stage in runs
band-next and top-rebuild. The partition's global-route database has the
same size and differs in content; its routed database and every later one
are identical again. The GDS files differ from byte 18 on, in the header's
date. The sign-off reports agree with those of runs band-next and
top-rebuild in every check and every figure but the seconds of the RTL
simulation, so every figure of README that names run band-next or
top-rebuild is also the release's.

Sign-off and the release bars
-----------------------------

============ ================================= =====================================================
level        ``signoff run``                   ``signoff run --release``
============ ================================= =====================================================
``irc_band`` SIGNOFF PASS, 30 passed           SIGNOFF PASS, 30 passed
``irc_top``  SIGNOFF OPEN, 30 passed; open:    SIGNOFF FAIL, 30 passed; failed: goals
             goals
============ ================================= =====================================================

The one item that fails the top's release bars is the die-area goal,
7.1471e+06 um2 against at most 6.571e+06 um2, open in ``signoff/pending``
with the three outline attempts of the run record *Top outline*.

========================== ============ ============
figure                     partition    top
========================== ============ ============
setup WNS, slow (ns)       +0.114       +1.687
hold WNS, worst (ns)       +0.003       +0.081
power (mW)                 17.00        91.55
die area (um2)             1,223,400    7,147,058
std-cell area (um2)        363,610      506,180
placed cells               26,572       29,282
timed endpoints            10,094       22,468
========================== ============ ============

Own checks
----------

- Flat timing over both levels' sign-off netlists and parasitics: at the
  slow corner setup +0.115 ns and hold +0.157 ns in ``func``, setup
  +1.687 ns and hold +0.262 ns in ``shift``; at the fast corner hold
  +0.022 ns in ``func`` and +0.080 ns in ``shift``.
- Scan shift: both partition chains (894 and 893 bits) and all nine top
  chains pass.
- Level check: the partition's utilization 0.675 passes; the top's 0.284
  fails against 0.52 to 0.75 (pending), its three channels of 29.76 um, its
  aspect of 2.743:1 and its long side pass.
- TopMetal2 spacing on the top's GDS passes (32 wide polygons).
- Four-state reset simulation: 24 of 24 items. Loop latency: 11 cycles
  against 12.
- Sustained workload on the sky130 reference netlists and the routed IHP
  netlists of this build: 33,888 cycles, 97,600 samples, 0 mismatches.
- Hand-off views from the release databases: 38 of 38 items for the
  partition and 40 of 40 for the top. Each of the partition's hand-off
  Liberty views, written on sign-off's parasitics, equals the view that the
  top was built and signed off with to 0.0 ps over 3,298 table values at
  the slow, typical and fast corners.
- Every bad input of the own checks failed as it must.
