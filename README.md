# Lindau-IRC image canceller on IHP SG13G2

Lindau-IRC is the widely-linear adaptive image canceller of a four-band
sampling-downconverter spectrum analyzer. Each band arrives as 100 MS/s
complex samples that carry an image of their mirror frequency. A conjugate
FIR per band removes it, with taps that an LMS loop adapts from the overlap of
neighbouring bands, and one set of converged taps is kept for each of up to
512 sweep segments. The block is a top level, `irc_top`, holding four copies
of one hardened partition, `irc_band`, with 14 SRAM macros in all. It is
ported from sky130 to IHP SG13G2 and closed at 100 MHz. The sky130 build is a
synthesized reference.

![irc_top routed](runs/irc_top_eco_1.2.png)

The routed `irc_top` of release 1.2 (run eco-12, whose DEF run release-12-eco rebuilt): the two turned
accumulator memories facing each other in the west column, the four
partitions in a row with 12.96 um channels, and the south strip with each
band's error former and error-power unit under its partition. The cells
of the release 1.2 ECO are marked in red.

**Status: the tree builds release 1.3, a new base of both levels.**
Release 1.2's change of function, STATUS bits 5 (SWEEP_DONE) and 6
(SEQ_BUSY), is merged into the RTL, model, bench and cases (commit
53f81ea), so the testbench lock now holds release 1.2's patched bench and
cases. Release 1.3 adds spare cells placed by the flow and antenna work on
the top. Neither level of release 1.3 has been built or signed off yet, so
no figure below is release 1.3's.

Release 1.2 is commit c753087 (runs release-12-band, release-12-top and
release-12-eco). It was an ECO of release 1.1's routed top and ended
`SIGNOFF PASS` with its own configuration (32 checks) and with the release
bars on all three levels (30, 31 and 32 checks). Its goals were too loose.
They bounded fill cells and diodes, which sign-off does not count among the
cells added and removed, and they added the patch's nets twice, so they
stood at 1,716 cells added against 47, 2,390 cells removed against 16 and
578 nets routed again against 182 (run eco-12). Release 1.2's sign-off is
not run again, because its commit no longer passes the lock comparison
once the lock holds the merged bench. Release 1.1 (commit 0b0b9ad, runs
release-11b-band and release-11b-top) signed off both levels, the top
within its die-area goal at 6,498,876 um2.

The figures below are those of release 1.2, commit c753087, and every one
names its run in the run table.

## Targets and results

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| sample clock, slow corner, OCV | 100 MHz (WNS >= 0) | partition +0.005 ns, top +2.154 ns, at sign-off | release-12-band, release-12-eco | met |
| hold, every corner | 50 ps uncertainty | partition +0.083 ns, top +0.082 ns, at sign-off in both modes | release-12-band, release-12-eco | met |
| throughput | 12,800 Mb/s each way | 12,800 Mb/s | testbench workload run | met (RTL) |
| loop latency | at most 12 cycles | 11 cycles worst (8 on the output phase), every band, both ports | loop-latency script on the patched RTL | met (RTL) |
| static IR drop | 1.5% per level | partition 0.03%, top 0.09%, at sign-off | release-12-band, release-12-eco | met |
| power | none given | partition 16.40 mW, top 87.03 mW with its partitions and memories, in the workload | release-12-band, release-12-eco | recorded |
| die area (goal) | partition 1,316,000 um2, top 6,571,000 um2 | partition 1,224,862 um2 (915.36 x 1,338.12 um), top 6,498,876 um2 (4,213.92 x 1,542.24 um) | release-12-band, release-12-eco | met |
| utilization | 52% start | partition 0.660 of the free core; top 0.446 | check-levels on release-12-band and release-12-eco | top open (see pending) |
| channels between partitions | 30 um at most | 12.96 um, three channels | check-levels on release-12-eco | met |
| top aspect, long side south | about 2.5:1 | 2.73:1 | check-levels on release-12-eco | met within 10% |
| cells | about 17,000 per partition and 16,000 top, about 84,000 placed | synthesis 26,944 partition and 23,999 top; placed 26,701 per partition and 28,908 top, 135,712 in all | release-12-band, release-12-eco | over the estimate (see the plan) |
| sky130 against routed IHP streams | zero mismatches | 97,600 samples, 0 mismatches, 33,888 cycles on all four bands, against a sky130 reference synthesized from the patched RTL | workload-compare-eco on release-12-eco | met |
| functional tests | bench passes | 16 of 16 items on the patched RTL; gate-level runs on the ECO's synthesized and routed netlists | release-12-eco | met |
| coverage | 90% lines and branches | top 891 of 891 lines, 393 of 393 branches (patched RTL); partition 100% and 100% | ECO coverage run, release-12-band | met |
| mutants | 26 of 30, 14 of 20 | partition 29 of 30 and 20 of 20, top 29 of 30 and 18 of 20 (patched RTL) | release-12-band, release-12-eco | met |

Release 1.1's top (run release-11b-top), for comparison: +2.144 ns, +0.081 ns,
87.02 mW, 28,875 placed cells. Release 1.0's figures: partition +0.114 ns and +0.003 ns,
17.00 mW; top +1.687 ns and +0.081 ns, 91.55 mW, 7,147,058 um2 (runs
release-band and release-top).

## Closed and open

Closed:

- release 1.2's change of function, STATUS bits 5 (SWEEP_DONE) and 6
  (SEQ_BUSY), specified in the interface specification (*Sweep status*,
  the command table, *Where requests meet*, *Reset rules*), reviewed
  (findings ER-1 to ER-5 in the *Lindau-IRC design review*) and merged into
  the project's own RTL, model, bench and cases, whose status run is now
  one of the twelve bench runs;
- on the merged sources (runs at commit 93c58b4 and CI of commit 2341164,
  which hold the same RTL, bench and design file): `make model-test
  check-cases` (17 of 17 model tests, cases equal to the model's), `make
  bench` (16 of 16 items), `make coverage` (100% of lines and branches at
  both levels), `make mutants` (29 of 30, and 18 of 20 in control logic,
  with release 1.1's three survivors below), and `make sim-sky130`, all
  twelve runs on the sky130 netlists synthesized from the merged RTL from
  two start states (24 of 24);
- release 1.2 (commit c753087, run record *Release 1.2 ECO*): the ECO of
  release 1.1's routed top, signed off with its own configuration and the
  release bars, with the project's own checks and hand-off views on the
  ECO top; its patches and design file are kept in `eco/release-1.2`, and
  the ECO scripts stay in `eco/`;
- the top's DRC with the kit's extra rules passed on release 1.1's top in
  93 min (run drc-11-extra) and on the ECO top in 89 min (run eco-12-drc),
  and now runs in `make signoff` beside the top's sign-off
  (`signoff/irc_top_drc.toml`, `--only drc`, 4 threads);
- release 1.1 (commit 0b0b9ad, run record *Release 1.1*): `make signoff`
  from a clean clone rebuilt the partition's databases of run band-11 byte
  for byte, built the top with its views, and signed both off (`SIGNOFF
  PASS`, 30 and 31 checks, runs release-11b-band and release-11b-top),
  both also with the release bars, the top within its die-area goal;
- release 1.1's outline with turned memories (run record *Release 1.1
  outline*, design specification, *Floorplan*), which release 1.3 keeps:
  the partition's bank memories at R90 and MXR90 in its south corners, the
  delay line upright over the main logic, 915.36 x 1,338.12 um; the top's
  accumulator memories facing each other in a 493.44 um west column,
  channels of 12.96 um, no north strip, 4,213.92 x 1,542.24 um;
- the RTL of both levels with per-kit wrappers (NUM_TAPS = 3), frozen at
  commit 8734c68, with each later change and its reason in its commit
  (closure findings C-2, C-3 and C-9, and release 1.2's STATUS bits);
- the specification, review tables, verification plan, reference model,
  generated cases, the self-checking testbench and constraints for both
  modes at both levels;
- the project's own checks (four-state reset simulation, level geometry,
  TopMetal2 spacing, scan shift, flat timing, loop latency, the stream
  comparison between the kits and the hand-off views), each seen to fail
  on a bad input, with their results on every release in the *Lindau-IRC
  verification plan*;
- hand-off views of both levels (`make handoff`) and the sky130 reference
  netlists (`make sky130-netlists`), described in the *Lindau-IRC
  integration notes*;
- release 1.0 (commit 79dd55a, runs release-band and release-top).

Open:

- release 1.3 itself: no database of either level has been built, so
  nothing of release 1.3 is signed off, and the review findings SR-1 to
  SR-9 and ER-6 stay open until their tests and runs have passed (*Lindau-IRC
  design review*, *Release 1.3 findings*);
- CI (`make ci NUM_CORES=4`) of commit 2341164 passed 16 of its 18
  steps in 12 min 12 s. The two spare-check steps (`check-spares-cases` and
  `ci-check-spares-bad`) fail with no rule for their targets until the
  spare check is in the tree, and so will the three spare checks of `make
  signoff`;
- top utilization 0.445 in release 1.1 and 0.446 in release 1.2 against
  the starting figure of 0.52, which the south strip's routing height sets
  (pending list); `make signoff` counts its level check as failed;
- a thin setup margin in the partition, +0.005 ns on a tap register's
  fan-out into the conjugate products (runs band-11 and release-11b-band),
  against the +0.050 ns that release 1.3 aims at (finding SR-3);
- the memory pin-access count was not seen to fail on any bad input (see
  the verification plan), so only the routed layouts show the turned
  memories' pins reached;
- antenna ratios read without diodes that only a higher metal joins (a
  stricter reading of the kit's deck, a probe run by `make strict-antenna`,
  see the verification plan): the partition's own gates at 200.67 to
  206.91, at turned memories' inputs, in releases 1.1 and 1.2; the kit's
  deck and sign-off pass them, and release 1.3's antenna repair is to keep
  its margin on every net (finding SR-2);
- the rule that SWEEP_DONE's set wins over a clearing STATUS write in the
  same cycle is not tested, since the ports do not show the cycle of a
  write; a clear that wins passes the bench. An accepted ACC_CLEAR wins over
  a set in the same cycle, as the interface specification states, so that
  SWEEP_DONE never claims updates that the clear then erases;
- `scan_out[0]` and `scan_out[8]` of the routed tops (release 1.1 and 1.2)
  stay unknown after reset in functional mode, since chains 0 and 8 end on
  the register crossing's holding registers, which have no reset; the
  four-state check counts `scan_out` of the routed netlists as data;
- the next ECO's goals (`eco/goals.py`) bound only what sign-off counts and
  count each net once, but a net that the patch reads and that also feeds
  several partitions is still counted twice, because the patch's plan names
  the synthesized nets and the list of partition nets the routed ones;
  on release 1.2's inputs the bounds are 103, 32 and 315 against the
  measured 47, 16 and 182 (run record *Release 1.2 ECO*);
- the bench never sets MU_SHIFT to 25, so a mutant of that bound survives
  a second draw of the top's mutants;
- the items in `signoff/pending`.

Mutant survivors (each needs a better test, not a design change; the reason
each changes no specified behaviour is in the *Lindau-IRC verification
plan*): in the
partition, `u_bank.u_ram_a.access` stuck at 1 (idle reads only); in the top,
a lost reset of `u_regs.request` and of `u_lms.step_valid`, and a
memory-pin mutant that only changes idle SRAM inputs. The `reg_clk` reset
synchronizer's first stage stuck at 1 is now caught by the `reset_reg` run.

The clock-slew item of the own checks does not apply: neither level's SDC
sets a clock-path slew limit, and sign-off judges clock slew against its own
150 ps at the typical corner and the kit's Liberty limits.

## Building and testing

The project needs the machine's `signoff` command (sign-off), OpenROAD with
ORFS, Yosys, Verilator, Icarus, KLayout and the IHP SG13G2 and sky130 kits at
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The tree builds release 1.3. Earlier releases are built from their release
commits:

| release | commit | release runs |
| --- | --- | --- |
| 1.0 | 79dd55a | release-band, release-top |
| 1.1 | 0b0b9ad | release-11b-band, release-11b-top (the first release runs, release-11-band and release-11-top, were made on 617c831) |
| 1.2 | c753087 | release-12-band, release-12-top, release-12-eco |

Those commits still build, but none of them passes the lock comparison now
that the lock holds the merged bench, so their sign-off stands as recorded
in their release runs and is not run again.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test and the case check, `signoff run --only lock,design,bench`, coverage
and mutants on `irc_top`, the loop-latency script and its bad input, the
partition through placement with its placement check and early sign-off,
the spare check's cases and its bad inputs on the placed partition, the
floorplan check and its bad input, the top's early sign-off on its
synthesized netlist and its floorplan check, the four-state reset
simulation and its bad inputs, and the bad inputs of the level and
TopMetal2 checks. CI takes the partition's views from its placed database,
so they are estimates there. The top is checked at its floorplan stage
(`CHECK_STAGE=2_5_pdn`), where placement and scan chains are not judged
yet, and there the top's utilization, an open item, may fail while every
other item must pass.

| target | what it builds |
| --- | --- |
| `make cases` | the test cases from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks on the RTL |
| `make place-band`, `make place-top` | each level through placement |
| `make route-band`, `make route-top` | each level to GDS, through the ECO rounds |
| `make abstract-band` | the partition's LEF and one Liberty per corner, each in its own session |
| `make signoff` | both levels to GDS, the partition's sign-off beside the top's flow, the top's sign-off beside its DRC with the kit's extra rules (`make drc-extra-top`), then the own checks and the spare checks one at a time, at most about 14 threads at once (214 min 40 s in release 1.0, 194 min 40 s in release 1.1, 215 min 48 s in release 1.2 with its ECO branch) |
| `make release-verdicts` | the sign-off command with the release bars on both levels |
| `make strict-antenna STRICT_GDS=... STRICT_OUT=...` | the stricter antenna reading of a GDS, a probe |
| `make synth-sky130-band`, `make synth-sky130-top`, `make sim-sky130` | the sky130 reference, and the bench runs on its netlists |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels, and their checks on bad inputs |
| `make sky130-netlists` | the sky130 reference netlists of both levels |
| `make workload-compare`, `make workload-compare-bad` | the sustained workload on the sky130 and routed IHP netlists, compared cycle by cycle |
| `make ci` | everything CI runs |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: design specification, with floorplan, power and budgets
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/verification.rst`: testbench runs, the case format and coverage
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for chip integration and the sky130 reference
- `runs/runs.rst`: the run table, and one file for each run record (*Release 1.0* is `runs/release.rst`, *Release 1.1* `runs/release-1.1.rst`, *Release 1.2 ECO* `runs/eco-1.2.rst`)
- `eco/`: the ECO scripts, and release 1.2's patches and design file in `eco/release-1.2`
