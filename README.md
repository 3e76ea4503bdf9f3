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

![irc_top routed](runs/irc_top_final.png)

The picture shows the routed `irc_top` with fill (run top-final): the four
partitions in a row, the accumulator memories in the north strip, and each
band's error former and error-power unit in the south strip under its
partition.

**Status: the partition is signed off; the top is not.** The partition was
placed and routed again with wire RC fitted to its own extraction and
passed the whole sign-off run (run band-rc, `SIGNOFF PASS`: setup
+0.083 ns, hold +0.075 ns, DRC and LVS clean, 17.02 mW). The top of record is run top-final, built
against the views of the earlier partition run band-eco2: it is routed
with no design-rule violation from the router, has a GDS that holds the
partitions', and has been through the whole sign-off run, in which LVS,
IR drop, hold and 20 more checks pass; setup (-1.204 ns on the register
bridge's read path), 72 antenna nets, one unbuffered scan port,
port-register skew (0.694 ns against 0.5 ns), the partitions' scan pins
under equivalence and rtl, and 8 Metal4 minimum-area markers miss and
stand in `signoff/pending`. The flow changes made since (fitted wire RC,
partition-first scan chains tied in the RTL, a port buffer on every scan
input, ECO steps for antennas, port registers and long nets) were previewed
on the top (run top-rc-preview): equivalence, rtl and the port buffers pass
there, but its ECO left new hold and recovery misses, so the top is to be
rebuilt against the signed-off partition. RTL is frozen at commit 8734c68;
the one change since, at commit 96c8077, ties the partitions' scan inputs to
the scan pins (reason: the top-final equivalence report). Partition figures
come from commit 828ea40 and the top's from commit a0a83c8 (its DRC
markers from a second whole sign-off run on the same database, whose
latch-up and well rules had not finished at this commit); each names its
run in `runs/runs.rst`.

## Targets and results

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| sample clock, slow corner, OCV | 100 MHz (WNS >= 0) | partition +0.083 ns; top -1.204 ns on 11 endpoints (register bridge read path); both at sign-off | band-rc, top-final | partition met, top open |
| hold, every corner | 50 ps uncertainty | partition +0.075 ns, top +0.068 ns, at sign-off in both modes | band-rc, top-final | met |
| throughput | 12,800 Mb/s each way | 12,800 Mb/s | testbench workload run | met (RTL) |
| loop latency | at most 12 cycles | 11 cycles worst (8 on the output phase), every band, both ports | loop-latency script on RTL | met (RTL) |
| static IR drop | 1.5% per level | partition and top pass at sign-off | band-rc, top-final | met |
| power | none given | partition 17.02 mW in the workload | band-rc | recorded |
| utilization | 52% start | partition 0.675 of the free core; top 0.261 | check-levels on band-rc and top-final | top open (see pending) |
| channels between partitions | 30 um | 29.76 um, three channels | check-levels on the placed top | met |
| top aspect, long side south | about 2.5:1 | 2.70:1 | check-levels on the placed top | met within 10% |
| cells | 34,000 per partition, 32,000 top | 26,944 partition, 23,113 top (synthesis) | band-route, top-place-reverted | met |
| functional tests | bench passes | 12 of 12 runs, bit-exact against the model, on RTL and on the partition's final netlist (gate-level) | band-rc | met |
| coverage | 90% lines and branches | 100% and 100% at both levels | coverage check in CI | met |
| mutants | 26 of 30, 14 of 20 | partition 29 of 30 and 20 of 20, top 28 of 30 and 18 of 20; survivors listed below | band-rc, CI | met |

## Closed and open

Closed:

- the specification, review table, verification plan, reference model and
  generated cases;
- the RTL of both levels with per-kit wrappers (NUM_TAPS = 3), frozen at
  commit 8734c68; later RTL changes need a reason from a report, a review or
  a failing test, written in their commit (one since: the partitions' scan
  inputs tied to the scan pins, commit 96c8077);
- the self-checking testbench, 100% line and branch coverage, mutants;
- constraints for both modes at both levels;
- the partition, signed off: clock tree with the memories' early branch,
  routing, antenna repair, two ECO rounds (a full one, then one for
  recovery, long nets and the failing paths' long wires), a reroute of one
  net that the kit's deck failed, GDS, and a whole sign-off run that passes
  every check (run band-rc, `SIGNOFF PASS`);
- wire RC fitted to each level's routed extraction, read by every stage
  from placement to the ECO (`scripts/fit_layer_rc.py`);
- the top's back end to GDS: clock tree, global route without overflow,
  detailed route without violations, two ECO rounds, and the whole sign-off
  run (run top-final), in which bench, coverage, mutants, gate-level
  simulation, grid, routing, power, IR drop, LVS and hold at every corner
  pass;
- the register port's clock and reset crossings, listed with their schemes
  and passing on the routed top (run top-crossings);
- the project's own checks: four-state reset simulation (24 of 24 items),
  level geometry, TopMetal2 spacing (passes on the top's GDS, 33 wide
  polygons), scan shift (both chains of the routed partition, and all nine
  chains of the routed top through the partitions, run scan-top), flat
  timing and loop latency, each seen to fail on a bad input;
- the sky130 reference synthesis of both levels, the kit-element table and
  the list of constraint differences (`doc/integration.rst`);
- CI (`make ci`): 15 of 15 steps passed in 12 min 9 s on a clean checkout
  of commit ee786eb with an empty HOME (8 threads, beside the top's
  sign-off run).

Open:

- the top is to be rebuilt against the signed-off partition (run band-rc)
  with the flow of this commit; run top-final, the top of record, used the
  views of run band-eco2 and the flow before the fitted wire RC. A first
  such build (run top-next) stopped in the clock-tree stage, where the tree
  builder's long-net repair put a buffer inside a partition's footprint that
  legalization could not place;
- top setup, -1.204 ns on 11 endpoints of the register bridge's read path
  across the strip (run top-final), whose routed nets (up to 380 fF) the
  platform's wire RC put at a third of that; with the fitted RC the global
  route shows the miss (-1.083 ns in run top-rc-preview) and the routed top
  starts at -0.727 ns, but the ECO's hold repair then puts delay cells on
  setup-critical nets whose scan successors are clocked up to 1 ns apart;
- the top's clock tree: registers from 2.2 to 7 ns of insertion (run
  top-rc-preview), which drives both the hold repair above and the
  port-register skew (0.694 ns against 0.5 ns on 12 of 269 port registers
  in run top-final; the valid flops of the pin stages sit on shallow
  leaves); the plan's balanced trunk that clocks the partitions early by
  their own latency is not built: this tree builder has no
  `-insertion_delay`, and a second tree for the partitions' clock pins
  stopped it (CTS-0065);
- the top's antenna nets: 72 in run top-final, 49 in run top-rc-preview;
  the ECO now puts a diode beside each violating gate pin, not yet run
  through to the top's GDS;
- the top's DRC (run top-final): 8 Metal4 minimum-area markers, each
  exactly a via-stack patch of the partitions' `scan_in[0]` route, whose
  via pads the streamed GDS has and the layout that the deck reads lacks;
  the partition's own DRC passes; the latch-up and well rules were still
  running after four hours at this commit;
- the partitions' scan pins under equivalence and rtl, one unbuffered scan
  port and 106 undecided registers in run top-final: closed in the preview
  by the RTL change and the scan-input port buffers, to be closed at the
  top of record by its rebuild;
- flat timing across the hierarchy (run flat-top): setup -1.204 ns, the
  same read path; hold misses only on input ports into the pin registers,
  whose reference register the script takes inside a flattened partition
  (pending list);
- top utilization 0.261 against the starting figure of 0.52, which the strips'
  size sets (pending list);
- the items in `signoff/pending`.

Mutant survivors (each needs a better test, not a design change; the reason
each changes no specified behaviour is in `doc/verification.rst`): in the
partition, `u_bank.u_ram_a.access` stuck at 1 (idle reads only); in the top,
a lost reset of `u_regs.request` and of `u_lms.step_valid`, the `reg_clk`
reset synchronizer's first stage stuck at 1, and a memory-pin mutant that
only changes idle SRAM inputs.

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
the bad inputs of the level and TopMetal2 checks. CI takes the partition's
views from its placed database, so they are estimates there.

| target | what it builds |
| --- | --- |
| `make cases` | the test cases from the reference model |
| `make bench`, `make coverage`, `make mutants` | sign-off's function checks on the RTL |
| `make place-band`, `make place-top` | each level through placement |
| `make route-band`, `make route-top` | each level to GDS, through the ECO rounds |
| `make abstract-band` | the partition's LEF and one Liberty per corner, each in its own session |
| `make signoff` | both levels to GDS, the sign-off command on each, and the own checks |
| `make synth-sky130-band`, `make synth-sky130-top` | the sky130 reference |
| `make ci` | everything CI runs |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: design specification, with floorplan, power and budgets
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/verification.rst`: testbench runs, the case format and coverage
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for chip integration and the sky130 reference
- `runs/runs.rst`: the run table and a record of each run that decided something
