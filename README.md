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

**Status: release 1.2 is commit c753087. It adds STATUS bits SWEEP_DONE and
SEQ_BUSY as an ECO of release 1.1's routed top (run record *Release 1.2
ECO*), and its `make signoff` from a clean clone rebuilt release 1.1's
databases unchanged, built the ECO top and signed it off (runs
release-12-band, release-12-top and release-12-eco).** The ECO top ends
`SIGNOFF PASS` with its own configuration (32 checks, a frozen table against
release 1.1's top and goals set before the run), and so do all three levels
with the release bars (30, 31 and 32 checks). The partition is release
1.1's. The command's only failed step of 38 is release 1.1's top level check
on its pending utilization. Release 1.1 (commit 0b0b9ad, runs
release-11b-band and release-11b-top) signed off both levels, the top within
its die-area goal at 6,498,876 um2. Every figure below names its run in the
run table; the figures of the runs release-12 are those of commit c753087,
and run eco-12 gave the same.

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
  the command table, *Where requests meet*, *Reset rules*) and reviewed
  (findings ER-1 to ER-5 in the *Lindau-IRC design review*);
- release 1.2's patches in `eco/` (RTL, model with the case copies, bench
  with its status tests), applied by `make eco-source` to a copy; release
  1.1's RTL, bench and cases are unchanged and locked. On the patched RTL
  the bench passes 16 of 16 items, coverage is 100% of lines and branches,
  mutants 29 of 30 and 18 of 20, and the case copies and the patched model
  are checked in CI with their bad inputs;
- the ECO of release 1.1's routed top (`make eco-top`, run record *Release
  1.2 ECO*): the changed registers' fan-in cones found by comparing the
  synthesized netlists and copied into the routed database (43 gates, two
  flip-flops, two buffers; 16 dead cells removed), the new flops on
  existing clock leaves and in scan chains 0 and 1, incremental placement
  with every other cell locked and incremental routing, an antenna step
  that reads the partition pins' antenna values, fill put back; rebuilt
  byte for byte from an empty folder (runs eco-12a and eco-12);
- the ECO top's sign-off (`signoff/irc_top_eco.toml`): `SIGNOFF PASS`, 31
  checks in run eco-12, which wrote its record, and 32 in run
  release-12-eco, with frozen ports, pins, outline, placement, clock tree and
  TopMetal1 and TopMetal2 wires against release 1.1's top and every goal
  met, and `SIGNOFF PASS` with the release bars (runs eco-12 and
  release-12-eco);
- the partition pins' antenna values: the top's antenna step counts the
  partitions' input gates, and the net to `cfg_wdata[28]` of all four
  partitions (354.66 against 200 in release 1.1's stricter reading) got its
  diode, which the stricter reading of the ECO top's GDS counts (run
  eco-12); the partition's hand-off LEF of release 1.2 carries the values;
- the project's own checks on the ECO top (`make eco-checks`, runs eco-12
  and release-12-eco):
  level geometry (but the pending utilization), TopMetal2 spacing, scan
  shift through every chain, flat timing at both corners in both modes,
  four-state reset simulation, loop latency (11) and the stream comparison
  against a sky130 reference synthesized from the patched RTL (97,600
  samples, 0 mismatches), each with its bad input, and the hand-off views
  of release 1.2 (38 and 40 items in run release-12-eco, the partition's LEF
  with its pins' antenna values);
- the design specification describes release 1.1's floorplan as the
  current one, with release 1.0's as history, and the integration notes
  say how a change after hand-off is made and how the ECO is rebuilt;
- the specification, review table, verification plan, reference model and
  generated cases;
- the RTL of both levels with per-kit wrappers (NUM_TAPS = 3), frozen at
  commit 8734c68. Changes since, each with its reason in its commit: the
  partitions' scan inputs tied to the scan pins (commit 96c8077), a reset
  release stage for each band and for the shared units, one flop for the
  accumulator's memory commands, one swap select per byte in the error
  formers, and the register bridge's answers ORed without an address
  select (closure findings C-2, C-3 and C-9 in the *Lindau-IRC design review*);
- the self-checking testbench, 100% line and branch coverage, mutants;
- constraints for both modes at both levels;
- release 1.1's outline with turned memories (run record *Release 1.1
  outline*, design specification, *Floorplan*): the partition's bank
  memories at R90 and MXR90 in its south corners facing the main logic,
  the delay line upright over it, 915.36 x 1,338.12 um; the top's
  accumulator memories facing each other in a 493.44 um west column,
  channels of 12.96 um, no north strip, 4,213.92 x 1,542.24 um;
- release 1.1 (commit 0b0b9ad, run record *Release 1.1*): `make signoff`
  from a clean clone rebuilt the partition's databases of run band-11 byte
  for byte, built the top with its views, and signed both off (`SIGNOFF
  PASS`, 30 and 31 checks, runs release-11b-band and release-11b-top);
  both also pass with the release bars (`make release-verdicts`), the top
  within its die-area goal. The command's only failed step is the top's
  level check on its pending utilization;
- the project's own checks on the release 1.1 databases: scan shift through all
  chains, flat timing at both corners in both modes, TopMetal2 spacing,
  four-state reset simulation, loop latency, level geometry (the top fails
  on its pending utilization) and the stream comparison between the kits,
  each with its bad input (*Lindau-IRC verification plan*), and the
  hand-off views of both levels built from these databases (38 and 40
  check items pass, and their bad inputs fail);
- the memories' supplies under TopMetal1 straps with stacked vias (every
  supply pin joined in LVS at both levels), each memory's early clock
  buffer at the middle of its pin edge, and the partition's clock port
  behind one buffer;
- release 1.0's outline still builds with `OUTLINE=1.0`, and CI runs the
  floorplan checks of both outlines;
- the review findings of the plan to turn the memories (RR-1 to RR-7), each
  with its test or run in the *Lindau-IRC design review*;
- the project's own checks: four-state reset simulation, level geometry,
  TopMetal2 spacing, scan shift, flat timing, loop latency, the stream
  comparison between the kits and the hand-off views, each seen to fail on a
  bad input (results in the *Lindau-IRC verification plan*);
- hand-off views of both levels (`make handoff`) and the sky130 reference
  netlists (`make sky130-netlists`), described in the *Lindau-IRC integration notes*;
- release 1.0 (commit 79dd55a): `make signoff` from a clean clone rebuilt
  the final databases of runs band-next and top-rebuild byte for byte, ran
  both sign-off runs, both runs with the release bars (`make
  release-verdicts` commands) and the own checks, and built the hand-off
  views from the release databases (38 and 40 check items pass; the
  partition's hand-off Liberty equals the view the top was signed off with
  to 0.0 ps at every corner);
- CI (`make ci`): 24 of 24 steps passed on clean clones with an empty HOME,
  in 16 min 38 s on commit c753087 (8 threads, beside the release run of
  release 1.2) and in 11 min 55 s on commit 7121412, the ECO's bench,
  case and model checks among them; the last commit changes README alone.

Open:

- top utilization 0.445 in release 1.1 and 0.446 in release 1.2 against
  the starting figure of 0.52, which the
  south strip's routing height sets (pending list); `make signoff` counts
  its level check as failed;
- the top's sign-off DRC runs without the kit's extra rules (latch-up,
  wells), as the release bars do for a design of this size. Run on its own
  (`signoff/irc_top_eco_drc.toml`, `--only drc`, 4 threads), the extra rules
  passed on release 1.1's top GDS in 93 min (run drc-11-extra) and on the
  ECO top's GDS in 89 min (run eco-12-drc, 4 threads), so the item is open
  only in that `make signoff` leaves them out for their run time;
- a thin setup margin in the partition: +0.005 ns on a tap register's
  fan-out into the conjugate products (runs band-11 and release-11b-band),
  also the worst path of the flat timing of the ECO top;
- the memory pin-access count was not seen to fail on any bad input (see
  the verification plan), so only the routed layouts show the turned
  memories' pins reached;
- antenna ratios read without diodes that only a higher metal joins (a
  stricter reading of the kit's deck, a probe run by `make strict-antenna`,
  see the verification plan): the partition's own gates at 200.67 to
  206.91, at turned memories' inputs, stay, since the partition is frozen;
  the kit's deck and sign-off pass them;
- the rule that SWEEP_DONE's set wins over a clearing STATUS write in the
  same cycle is not tested, since the ports do not show the cycle of a
  write; a clear that wins passes the bench. An accepted ACC_CLEAR wins over
  a set in the same cycle, as the interface specification states, so that
  SWEEP_DONE never claims updates that the clear then erases;
- `scan_out[0]` and `scan_out[8]` of the routed tops (release 1.1 and 1.2)
  stay unknown after reset in functional mode, since chains 0 and 8 end on
  the register crossing's holding registers, which have no reset; the
  four-state check counts `scan_out` of the routed netlists as data;
- the ECO's two steps (patch and antenna repair) have their bounds derived
  one by one (`eco/goals.py`), but sign-off measures the ECO as a whole, so
  its goals bound the sums of the two steps' cells and nets;
- the bench never sets MU_SHIFT to 25, so a mutant of that bound survives
  a second draw of the patched top's mutants;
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

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test and the case check, `signoff run --only lock,design,bench`, coverage
and mutants on `irc_top`, the loop-latency script and its bad input, the
partition through placement with its placement check and early sign-off, both
floorplan checks and the bad input, the top's early sign-off on its
synthesized netlist, the four-state reset simulation and its bad inputs, and
the bad inputs of the level and TopMetal2 checks, and release 1.2's
`signoff run --only lock,design,bench` of the ECO configuration on the
patched copy with the patched model's and cases' checks and their bad
inputs. CI takes the partition's views from its placed database, so they
are estimates there.

| target | what it builds |
| --- | --- |
| `make cases` | the test cases from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks on the RTL |
| `make place-band`, `make place-top` | each level through placement |
| `make route-band`, `make route-top` | each level to GDS, through the ECO rounds |
| `make abstract-band` | the partition's LEF and one Liberty per corner, each in its own session |
| `make signoff` | both levels to GDS, the sign-off command on each and the own checks, and release 1.2's ECO branch beside release 1.1's sign-off and checks (214 min 40 s in release 1.0, 194 min 40 s in release 1.1, 215 min 48 s and 38 steps in release 1.2) |
| `make release-verdicts` | the sign-off command with the release bars on both levels and on the ECO top |
| `make eco-source` | release 1.2's patched RTL, model, cases and bench in `build/eco/src` |
| `make eco-top` | the ECO of release 1.1's routed top, to GDS, in `build/irc_top_eco` |
| `make eco-bench`, `make eco-check-cases`, `make eco-model-test` | sign-off's lock, design and bench checks on the patched copy, and the patched model's checks |
| `make eco-checks` | the own checks on the ECO top, each with its bad input |
| `make strict-antenna STRICT_GDS=... STRICT_OUT=...` | the stricter antenna reading of a GDS, a probe |
| `make synth-sky130-band`, `make synth-sky130-top` | the sky130 reference |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels, and their checks on bad inputs |
| `make sky130-netlists` | the sky130 reference netlists of both levels |
| `make workload-compare`, `make workload-compare-bad` | the sustained workload on the sky130 and routed IHP netlists, compared cycle by cycle |
| `make ci` | everything CI runs |

Release 1.1's outline, with the turned memories, is the default. Release
1.0's outline is built with `OUTLINE=1.0` on any target (as in `make
place-band OUTLINE=1.0`), into `build/irc_band-outline-1.0` and
`build/irc_top-outline-1.0`. Its scripts, settings and floorplan targets lie
in `flow/irc_band/outline-1.0` and `flow/irc_top/outline-1.0` and take the
place of the level's files of the same name, and every other file is shared.
CI runs the floorplan checks of both outlines. The partition is checked on
its placed database and the top at its floorplan stage
(`CHECK_STAGE=2_5_pdn`), where placement and scan chains are not judged yet.
There the top's utilization, an open item, may fail while every other item
must pass.

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: design specification, with floorplan, power and budgets
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/verification.rst`: testbench runs, the case format and coverage
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for chip integration and the sky130 reference
- `runs/runs.rst`: the run table, and one file for each run record (*Release 1.0* is `runs/release.rst`, *Release 1.1* `runs/release-1.1.rst`, *Release 1.2 ECO* `runs/eco-1.2.rst`)
- `eco/`: release 1.2's patches and ECO scripts; `signoff/irc_top_eco.toml` is the ECO top's sign-off configuration
