Release 1.1
===========

Release 1.1 is commit 0b0b9ad, the outline with turned memories (run record
*Release 1.1 outline*). Runs release-11b-band and release-11b-top are its
``make signoff`` on a fresh clone of that commit, with ``build/`` empty at
the start, eight threads for every OpenROAD stage and six cores for the
partition's sign-off, which ran beside the top's flow. The two release
verdicts ran on the same databases with the commands of ``make
release-verdicts``, one level at a time (six and seven cores), each into a
folder of its own.

A first attempt
---------------

Runs release-11-band and release-11-top are the same command on a fresh
clone of commit 617c831, the commit before. Every database of the
partition from the floorplan to ``6_final.odb``, and its three timing views
and LEF, were identical byte for byte (``cmp``) to those of run band-11,
but the global-route database, which differs in content. Its sign-off
passed (30 checks), and so did its run with the release bars (30).

The top of run top-11 had been built with the views of run band-t3-build,
so this top, built with band-11's views, came out different from its
placement on: the flow's final setup slack was +2.131 ns against
+2.029 ns. Every check of its sign-off passed but the record of run
top-11's figures::

    fail excepted_endpoints: 6932, recorded as 6930 (within 0.02)
    fail setup_slack_ns: 2.1438, recorded as 1.9191 (within 0.2)
    SIGNOFF FAIL irc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Commit 0b0b9ad records this top's figures, renewed by a run of the
physical and timing checks with ``--record`` (``--only`` placement, macros,
grid, routing, power, ir, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions), and changes nothing that a flow stage reads.
The first attempt's own checks gave the same figures as the release run
below, and the command ended with 17 steps passed and two failed
(``signoff-top`` on the record and ``check-levels-top`` on the pending
utilization) in 2 h 51 min.

The release run
---------------

The command took 3 h 14 min 40 s and ended with 18 steps passed and one failed,
``check-levels-top`` on the top's utilization, which is in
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
partition, synthesis to GDS 1 h 14 min   with its three timing views
partition sign-off          24 min       beside the top's flow, 6 cores
top, synthesis to GDS       65 min       8 threads
top sign-off                22 min
own checks and hand-off     33 min       one at a time
=========================== ============ =====================================

The first attempt took 60 minutes for the partition and 60 for the top
(2 h 51 min in all); this run shared the machine with the stricter antenna
reading, the two release verdicts and a CI run.

Every database of the partition from the floorplan to ``6_final.odb``, its
timing views and its LEF are identical byte for byte to those of the first
attempt and of run band-11, but the global-route database. The top's
databases up to the hold stage (``5_6_hold.odb``) are identical to the
first attempt's; its antenna-stage and final databases differ in 21,467
bytes of the file, but their DEF (placement, wiring and nets) is identical,
and so is every sign-off figure. The GDS files differ in the header's
date.

Sign-off and the release bars
-----------------------------

============ ============================ ============================
level        ``signoff run``              ``signoff run --release``
============ ============================ ============================
``irc_band`` SIGNOFF PASS, 30 passed      SIGNOFF PASS, 30 passed
``irc_top``  SIGNOFF PASS, 31 passed      SIGNOFF PASS, 31 passed
============ ============================ ============================

Before and after
----------------

======================================= ============== ============== ============== ==============
figure                                  partition 1.0  partition 1.1  top 1.0        top 1.1
======================================= ============== ============== ============== ==============
die (um)                                1,064.64 x     915.36 x       4,428.00 x     4,213.92 x
                                        1,149.12       1,338.12       1,614.06       1,542.24
die area (um2)                          1,223,400      1,224,862      7,147,058      6,498,876
aspect, long side south                 n/a            n/a            2.74:1         2.73:1
utilization (level check)               0.675          0.660          0.284          0.445
setup WNS, slow (ns)                    +0.114         +0.005         +1.687         +2.144
hold WNS, worst (ns)                    +0.003         +0.083         +0.081         +0.081
power in the workload (mW)              17.00          16.40          91.55          87.02
wire length (m)                         1.341          1.407          2.567          2.159
static IR drop                          0.11%          0.034%         0.06%          0.089%
placed cells, without fill              26,572         26,701         29,282         28,875
std-cell area (um2)                     363,610        363,673        506,180        497,049
timed endpoints                         10,094         10,094         22,468         22,465
======================================= ============== ============== ============== ==============

Release 1.0's columns are runs release-band and release-top, release 1.1's
runs release-11b-band and release-11b-top. The top's power counts each
partition at its own run's figure.

Own checks
----------

- Flat timing over both levels' sign-off netlists and parasitics: at the
  slow corner setup +0.005 ns and hold +0.112 ns in ``func``, setup
  +2.545 ns and hold +0.247 ns in ``shift``; at the fast corner hold
  +0.081 ns in both modes.
- Scan shift: both partition chains (830 and 829 flip-flops) and all nine
  top chains (1,261 or 1,262 flip-flops on ``clk``, 83 on ``reg_clk``)
  pass.
- Level check: the partition passes; the top fails on its utilization,
  0.445 against 0.52 to 0.75 (pending), and passes its channels, aspect
  (2.732:1) and long side.
- TopMetal2 spacing on the top's GDS passes.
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
- The partition's worst hold slack at a memory input, read with
  ``scripts/memory_hold.tcl`` from sign-off's netlist and fast parasitics:
  +0.109 ns at ``u_bank.u_ram_b.u_macro/A_DIN[14]`` (release 1.0:
  +0.0029 ns at ``A_DIN[61]``). The script's worst hold over all endpoints,
  +0.0830 ns, equals sign-off's.
