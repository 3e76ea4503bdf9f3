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

![irc_top after placement](runs/irc_top_place.png)

The picture shows `irc_top` after placement: the four partitions in a row,
the accumulator memories in the north strip and the top's logic in the south
strip (run top-place).

**Status: not signed off.** The partition is placed at the slow corner with
positive slack. The top was placed within 5% of the period at commit a1cd8c7
(WNS -0.388 ns) against the four-tap partition. Against the current partition
it reads -0.895 ns placed and -1.430 ns at the global-route estimate, with
the error-to-square path of the error-power unit worst (runs/top-place.rst). The clock trees,
routing, GDS and the whole sign-off run are still to come. Figures below come
from the commit that adds run top-place-reverted unless a row says otherwise, and each names its run in
`runs/runs.rst`.

## Targets and results

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| sample clock, slow corner, OCV | 100 MHz (WNS >= 0) | partition +0.115 ns placed, -0.693 ns at the global-route estimate; top -0.895 ns placed, -1.430 ns at the estimate | band-place-fixed (114a4d6), top-place-reverted | open: tap fan-out in the partition, error-power placement at the top |
| throughput | 12,800 Mb/s each way | 12,800 Mb/s | testbench workload run, commit 11dce48 | met (RTL) |
| hold, fast corner | 50 ps uncertainty | +0.52 ns partition, +0.41 ns top, ideal clocks | band-place-fixed, top-place-reverted | open until the clock tree |
| loop latency | at most 12 cycles | 11 cycles worst (8 on the output phase), every band, both ports | loop-latency script on RTL | met (RTL) |
| utilization | 52% start | partition 0.621 after repair, top 0.207 | band-place, top-place (a1cd8c7) | top open (see pending) |
| channels between partitions | at most 30 um | 29.76 um | top-place (placed database) | met |
| top aspect, long side south | about 2.5:1 | 4,468 x 1,648 um, 2.71:1 | top-place | met within the plan's tolerance |
| static IR drop | 1.5% per level | not measured | none | open |
| register-port clock, scan shift | 25 MHz | constrained, not yet timed on a layout | none | open |
| cells | 34,000 per partition, 32,000 top | 26,947 partition, 23,113 top (synthesis, with ABC buffers) | band-place-fixed, top-place-reverted | met |
| functional tests | bench passes on RTL | 12 of 12 runs pass, bit-exact against the model | `signoff run --only lock,design,bench,mutants` on this commit's RTL | met (RTL) |
| mutants | 26 of 30, 14 of 20 | passed, 5 survivors listed below | this commit's RTL | met |

## Closed and open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the verification plan;
- the bit-accurate reference model and its nine generated cases;
- the RTL of both levels with per-kit wrappers, NUM_TAPS set to 3;
- the self-checking testbench, passing all twelve runs, with mutants passing;
- the loop-latency script, which measures 11 cycles at worst;
- constraints for both modes at both levels, and the flow through placement
  on both levels with its placement and floorplan checks;
- CI (`make ci`), which passed 10 of 10 steps in 32 minutes on a clean
  checkout of commit 114a4d6 with an empty HOME.

Open:

- the top's placed timing (see the status above), the partition's tap
  fan-out at the global-route estimate, and the partition's `rst_n` recovery;
- clock trees (with the memories' early clock branch), routing, GDS, the
  partition's abstract from a routed database, and the whole sign-off run;
- coverage, gate-level simulation, equivalence, crossings, IR drop, DRC and
  LVS have not been run;
- the project's own scripts for flat timing, scan shift simulation, four-state
  reset simulation and TopMetal2 spacing are not written yet;
- the sky130 reference netlist, the memory and clock-cell mapping table and
  the list of constraints that differ from sky130;
- the items in `signoff/pending`.

Mutant survivors (each needs a better test, not a design change): a lost
reset of `u_regs.request` in the partition and of `u_lms.step_valid`, the
reset synchronizer's first stage stuck at 1, and two memory-pin mutants that
only change idle SRAM inputs.

## Building and testing

The project needs the machine's `signoff` command (sign-off), OpenROAD with
ORFS, Yosys, Verilator, Icarus, KLayout and the IHP SG13G2 and sky130 kits at
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, checks that the committed cases equal what the model writes,
runs `signoff run --only lock,design,bench` and the mutants on `irc_top`,
takes the partition through placement with its placement check and early
sign-off, checks both floorplans and the floorplan check's bad input, and runs
the top's early sign-off on its synthesized netlist.

| target | what it builds |
| --- | --- |
| `make cases` | the test cases from the reference model |
| `make bench` | the sign-off function checks on the RTL |
| `make place-band`, `make place-top` | each level through placement |
| `make route-estimate-band`, `make picture-band` | global-route estimate, placement picture (and `-top`) |
| `make abstract-band` | the partition's LEF and one Liberty per corner |
| `make ci` | everything CI runs |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: design specification, with floorplan, power and budgets
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/verification.rst`: testbench runs and the case format
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and a record of each run that decided something
