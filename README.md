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

The picture shows the routed `irc_top` with fill (run top-next): the four
partitions in a row, the accumulator memories in the north strip, and each
band's error former and error-power unit in the south strip under its
partition.

**Status: the partition is signed off; the top is not.** The partition
passed the whole sign-off run (run band-rc, `SIGNOFF PASS`: setup
+0.083 ns, hold +0.075 ns, DRC and LVS clean, 17.02 mW). The top was
rebuilt against the partition's signed-off views (run top-next) and its
whole sign-off run ends `SIGNOFF OPEN`: 26 checks pass, among them DRC (the
kit's main rules, 0 markers), LVS, equivalence, rtl, crossings, IR drop,
hold at every corner in both modes, port-register skew (0.477 ns against
0.5 ns) and the port buffers, and every miss stands in `signoff/pending`
with its figure: setup -0.566 ns on 22 endpoints, recovery -0.262 ns, one
output at -0.005 ns, clock slew 225 ps at the typical corner on 8 pins, one
pin at 301.7 fF and 15 antenna nets. The top's DRC leaves out the kit's extra rules, as sign-off's release
bars do above 10,000 cells: on the earlier top they had run for over five
hours without finishing. RTL is frozen at commit 8734c68; the one change
since, at commit 96c8077, ties the partitions' scan inputs to the scan
pins (reason: the top-final equivalence report). Partition figures come
from commit 828ea40 and the top's from commit 1013705; each names its run
in `runs/runs.rst`.

## Targets and results

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| sample clock, slow corner, OCV | 100 MHz (WNS >= 0) | partition +0.083 ns; top -0.566 ns on 22 endpoints; both at sign-off | band-rc, top-next | partition met, top open |
| hold, every corner | 50 ps uncertainty | partition +0.075 ns, top +0.070 ns, at sign-off in both modes | band-rc, top-next | met |
| throughput | 12,800 Mb/s each way | 12,800 Mb/s | testbench workload run | met (RTL) |
| loop latency | at most 12 cycles | 11 cycles worst (8 on the output phase), every band, both ports | loop-latency script on RTL | met (RTL) |
| static IR drop | 1.5% per level | partition passes; top 0.097% (1.16 mV) at sign-off | band-rc, top-next | met |
| power | none given | partition 17.02 mW, top 94.4 mW with its partitions and memories, in the workload | band-rc, top-next | recorded |
| utilization | 52% start | partition 0.675 of the free core; top 0.263 | check-levels on band-rc and top-next | top open (see pending) |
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
- the top's back end to GDS against the signed-off partition (run
  top-next): a clock tree that clocks the partitions' pins ahead of the
  registers by the latency in their views, with trunk repeaters every
  300 um; global route without overflow; detailed route without
  violations; two ECO rounds (antenna diodes, the memories' and port
  registers' clock steps, clock fanout and span, then long wires, recovery
  and hold on the routed clock nets) and a last stage for the remaining
  hold misses; GDS; and the whole sign-off run, in
  which bench, coverage, mutants, gate-level simulation, equivalence, rtl,
  crossings, grid, routing, power, IR drop, DRC (main rules), LVS and
  port-register skew pass (`SIGNOFF OPEN`);
- the register port's clock and reset crossings, listed with their schemes
  and passing on the routed top (run top-crossings);
- the project's own checks: four-state reset simulation (24 of 24 items),
  level geometry, TopMetal2 spacing (passes on the top's GDS, 33 wide
  polygons, run top-next), scan shift (both chains of the routed partition, and all nine
  chains of the routed top through the partitions, runs scan-top and
  top-next), flat timing and loop latency, each seen to fail on a bad
  input;
- the sky130 reference synthesis of both levels, the kit-element table and
  the list of constraint differences (`doc/integration.rst`);
- CI (`make ci`): 15 of 15 steps passed in 8 min 28 s on a clean checkout
  of commit ad5d69f with an empty HOME (8 threads).

Open:

- top setup, -0.566 ns on 22 endpoints (run top-next): the accumulator's
  clear_busy into its memory address registers and error former 2's swap
  flags; the register bridge's read path (-1.204 ns in run top-final) is
  no longer among the 20 worst, but the ECO's first round still lengthens
  its nets once rerouted (-0.256 ns before the ECO, about -1.7 ns after the
  first round);
- top recovery, -0.262 ns on error former 1's registers at the far end of
  the strip from the reset synchronizer;
- the top's clock slew (225 ps against 150 ps at the typical corner on
  8 pins), one pin at 301.7 fF against 300 fF, one output 5 ps late, and
  15 antenna nets (72 in run top-final);
- the memories' clock at the top leads the registers by 2.75 ns against the
  planned 0.7 ns (first ECO round of run top-next-eco1, the flow's
  extraction): their early branch hangs on the clock port's net, which then
  carries about 0.8 pF to the memories and the tree's root;
- flat timing across the hierarchy (run top-next): setup -0.602 ns, the
  reset's recovery into partition 3's registers; hold passes (+0.121 ns
  slow, +0.037 ns fast); the port budgets now count from the top's own
  registers, as sign-off's do;
- the top's DRC without the kit's extra rules (latch-up, wells), which ran
  over five hours on the earlier top without finishing; the partition's DRC
  runs them;
- top utilization 0.263 against the starting figure of 0.52, which the
  strips' size sets (pending list);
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
