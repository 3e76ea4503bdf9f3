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

![irc_band routed](runs/irc_band_final_1.3.png)

The routed `irc_band` of release 1.3 (run band-13, the same floorplan and flow as release 1.3.1's): the delay-line memory in
the north-west, the two turned bank memories in the south corners, the
logic between them and in the strip, and the 42 spare groups in red. The
top keeps release 1.1's floorplan (run record *Release 1.1*).

![irc_top routed](runs/irc_top_final_1.4.1.png)

The routed `irc_top` of release 1.4.1 (run release-141-top): the four
partitions in a row, the two turned accumulator memories in the west
column, the south strip with the top's logic, and in red the diodes at the
partitions' pins, beside the gates on their outputs and at the memories'
inputs.

**Status: release 1.4.1 (commit 8575572) is signed off on both levels on its build (runs release-141-band and release-141-top): `SIGNOFF PASS` (29 and 30 checks), the top at +2.273 ns setup and +0.0860 ns hold, and the release bars pass on both levels (`make release-verdicts`: 30 and 31 checks). The stricter antenna reading, now a check of `make signoff`, flags no gate shape on either level (release 1.4's top had two flops over 200). The build was made in phases, and `make signoff` was not run as one command; of its 29 own-check steps all passed on the final build but the top's utilization, 0.494 (pending), those that read the top's last stage run again on it (run record *Release 1.4.1*). The top's DRC with the kit's extra rules passed on run top-141a and was not run again after the last stage, which routed two reset nets again. Open: the top's utilization (pending) and the items below.**

Release 1.4.1 gives a diode to each memory input that logic drives in both
levels, and in the top to each partition pin and each gate on a partition
output's net; the partition's abstract claims no diffusion on its pins; the
stricter antenna reading is a check with a bad case; and the top votes its
spare flops' resets again on its routed database (run record *Release
1.4.1*). Its RTL, constraints and floorplans are release 1.4's.

Release 1.4 clears the register port's acknowledge synchronizer with the
`reg_clk` reset alone and has the register bridge start no transfer before
the eleventh `clk` edge after `rst_n` rises (commit 2e82936; interface
specification, reset rules; run record *Release 1.4*). It adds the timed
reset test of the register crossing (`make reg-crossing`) and builds the
spare flops' resets voted by source (commit d8d1dfc). The partition's RTL,
flow and floorplan are release 1.3.1's, and its sign-off gave release
1.3.1's figures to the last digit.

Release 1.3 merged release 1.2's STATUS bits 5 (SWEEP_DONE) and 6
(SEQ_BUSY) into the RTL, model, bench and cases (commit 53f81ea), added
spare cells that the flow places in both levels (42 groups in the
partition, 53 in the top), gave the partition setup margin for changes in
metal, kept an antenna margin on every net of both levels, and gave the
top's long nets repeaters before global routing (commit 7eb0fc1, run record
*Release 1.3 base*). Release 1.3.1 (commit 890b955, run record *Release
1.3.1*) added the top's flow repairing setup to 2.25 ns and hold to 0.09 ns
in its last rounds, a diode beside every top gate that a partition output
drives, the `reg_clk` spare group level with the register port's pins, and
a hand-off SDC for each mode and corner. The figures below are release
1.4's release build's unless a row names another run.

Release 1.2 is commit c753087 (runs release-12-band, release-12-top and
release-12-eco), an ECO of release 1.1's routed top, signed off with its
own configuration (32 checks) and the release bars on all three levels.
Its goals were too loose: they bounded fill cells and diodes, which
sign-off does not count among the cells added and removed, and added the
patch's nets twice, so they stood at 1,716 cells added against 47, 2,390
removed against 16 and 578 nets routed again against 182 (run eco-12).
Release 1.2's sign-off is not run again. Release 1.1 is commit 0b0b9ad
(runs release-11b-band and release-11b-top), both levels signed off, the
top within its die-area goal at 6,498,876 um2.

## Targets and results

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| sample clock, slow corner, OCV | 100 MHz (WNS >= 0) | partition +0.237 ns, top +2.273 ns, at sign-off | release-141-band, release-141-top | met |
| partition setup margin (release 1.3 target) | at least +0.050 ns | +0.237 ns (release 1.4: +0.098 ns), worst on an input port's budget (`err_data[13]`); the tap registers' cone at +0.272 ns in the flat run | release-141-band, flat timing | met |
| top setup (release 1.3 target) | at least release 1.1's +2.144 ns | +2.273 ns, a bit of the register bridge's `negate` register across the strip to error former 2 (release 1.4: +2.329 ns) | release-141-top | met |
| hold, every corner | 50 ps uncertainty; release 1.3: partition at least +0.050 ns, top at least release 1.1's +0.081 ns | partition +0.0717 ns, top +0.0860 ns (`u_accum.ram_wdata[0]` to accumulator memory A's `A_DIN[0]`, fast corner), at sign-off in both modes | release-141-band, release-141-top | met (release 1.1: +0.0809 ns; release 1.4: +0.081 ns and +0.0902 ns) |
| throughput | 12,800 Mb/s each way | 12,800 Mb/s | testbench workload run | met (RTL) |
| loop latency | at most 12 cycles | 11 cycles worst (8 on the output phase), every band, both ports | loop-latency script on the merged RTL | met (RTL) |
| static IR drop | 1.5% per level | partition 0.057%, top 0.088%, at sign-off | release-141-band, release-141-top | met |
| power | none given | partition 17.92 mW, top 96.35 mW with its partitions and memories, in the workload | release-141-band, release-141-top | recorded |
| die area (goal) | partition 1,316,000 um2, top 6,571,000 um2 | partition 1,224,862 um2 (915.36 x 1,338.12 um), top 6,498,876 um2 (4,213.92 x 1,542.24 um) | release-141-band, release-141-top | met |
| utilization | 52% start | partition 0.684 of the free core; top 0.494 | check-levels on the release build | top open (see pending) |
| channels between partitions | 30 um at most | 12.96 um, three channels | check-levels | met |
| top aspect, long side south | about 2.5:1 | 2.73:1 | check-levels | met within 10% |
| cells | about 17,000 per partition and 16,000 top, about 84,000 placed; ceilings 34,000 and 32,000 | placed 27,579 per partition and 32,076 top, spares, repeaters and diodes included; synthesized 26,944 and 23,998 | release-141-band, release-141-top | over the estimate (see the plan), under the ceilings |
| spare cells (release 1.3) | about 40 groups in the partition and 52 in the top, every logic cell within 150 um, flops on the reset of the logic around them | 42 groups, farthest logic cell within 150 um, 343 of 343 items; top 53 groups, farthest logic cell 143.8 um, every `reg_*` pin within 127.1 um of the `reg_clk` group, 432 of 432 items | check-spares on the release build | met |
| antennas, stricter reading | no gate over 200 | no gate shape flagged on either level (release 1.4's top: two flops at 333.66 and 247.76 on Metal4) | strict-antenna-band and strict-antenna-top on release-141-band and release-141-top | met |
| sky130 against routed IHP streams | zero mismatches | 97,600 samples over 33,888 cycles, 0 mismatches, on the release build's routed netlists against the sky130 netlists of the same RTL | workload-compare on the release build | met |
| functional tests | bench passes | 16 of 16 items; gate-level runs on the synthesized and routed netlists; the timed reset test of the register crossing 152 of 152 trials | release-141-band, release-141-top, reg-crossing | met |
| coverage | 90% lines and branches | top 896 of 896 lines, 396 of 396 branches; partition 323 of 323 and 152 of 152 | release-141-band, release-141-top | met |
| mutants | 26 of 30, 14 of 20 | partition 29 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | release-141-band, release-141-top | met |

Release 1.3.1's figures (runs release-131-band and release-131-top):
partition the same; top +2.264 ns and +0.0818 ns, 95.64 mW, 31,134 placed
cells. Release 1.3's figures (runs release-13-band and release-13-top):
partition the same; top +2.102 ns and +0.0800 ns, 94.93 mW, 30,458 placed
cells.
Release 1.2's figures (runs release-12-band and release-12-eco): partition
+0.005 ns and +0.083 ns, 16.40 mW, 26,701 placed cells; ECO top +2.154 ns
and +0.082 ns, 87.03 mW, 28,908 placed cells. Release 1.1's top (run
release-11b-top): +2.144 ns, +0.081 ns, 87.02 mW, 28,875 placed cells.

## Closed and open

Closed:

- release 1.4.1 (commit 8575572, runs release-141-band and
  release-141-top): both levels signed off (`SIGNOFF PASS`, 29 and 30
  checks, figures recorded), the release bars on both (`make release-verdicts`: partition 30 checks, top 31); the own checks on the same build
  (run record *Release 1.4.1*); the stricter antenna reading with no gate
  shape flagged on either level (partition 259 s, top 641 s on three or
  four threads); the spare check 343 of 343 and 432 of 432;
- release 1.4 (commit ef06cae, runs release-14-band and release-14-top):
  the register port's reset-domain crossing mended (commit 2e82936), both
  levels signed off (`SIGNOFF PASS`: the partition with 29 checks when its
  figures were recorded, equal to release 1.3.1's; the top with 30) and the
  release bars on both (`make release-verdicts`: partition 30 checks, top
  31, in 16 min 45 s on four threads each); the own checks on the same
  build: scan shift through every chain, flat timing +0.261 ns and
  +0.129 ns at the slow corner and +0.081 ns hold at the fast one, the
  margin cones (8 endpoints in one cone), the four-state checks (24 of 24 on
  the synthesized netlists, 10 of 10 on the routed ones), the timed reset
  test, loop latency, the stream comparison, the hand-off views (46 and 48
  items at sign-off's slack to the picosecond), the spare checks and every
  bad input;
- the timed reset test of the register crossing (`make reg-crossing`, in CI
  and `make signoff`): 152 of 152 trials on the release, with the port
  before the mend failing 8 and the bridge without its hold-off 6
  (`make reg-crossing-bad`); the mend's findings RP-1 to RP-4 in the design
  review;
- the spare check's stricter reading on both levels of the release: 343 of
  343 and 432 of 432 items, with the spare flops' resets voted by source
  (commit d8d1dfc; release 1.3.1 failed `g36/reset`);
- release 1.3.1 (commit 890b955, runs release-131-band and
  release-131-top), signed off on both levels with the release bars in its
  release run (`make signoff`, 24 of 27 steps; run record *Release 1.3.1*);
- the top's setup and hold against release 1.1's, a target of release
  1.3: +2.329 ns and +0.0902 ns in release 1.4 (release 1.3.1: +2.264 ns
  and +0.0818 ns) against +2.144 ns and +0.0809 ns, from the
  first ECO round repairing setup to 2.25 ns and the last hold stage to
  0.09 ns (release 1.3: +2.102 ns and +0.0800 ns);
- the hand-off SDC, written for each mode and corner with that corner
  alone loaded, gives sign-off's setup and hold to the picosecond at both
  levels (run handoff-13 on release 1.3's databases, 46 and 48 items, and
  all 18 faults caught; in the release run 46 and 48 items, the top's
  slow setup +2.263968 ns from the views as from sign-off, and all faults
  caught); release 1.3's single SDC read the
  partition's slow setup 8.3 ps from sign-off's;
- release 1.3 (commit 7eb0fc1, runs release-13-band and release-13-top),
  signed off on both levels with the release bars, its record and
  hand-off views failing as its run record says;
- the partition's margin (release 1.3 target +0.050 ns): +0.098 ns
  in the release run and +0.126 ns in run band-13 (release 1.2:
  +0.005 ns), from timing-driven placement and a 0.3 ns repair margin;
  the tap registers' cone, release 1.2's worst, at +0.261 ns in the flat
  run;
- the top's closure: with the partition's pin antenna values read and no
  blind diodes at its inputs, four attempts stalled in the detailed
  router's pass over the violating nets' guides, on the nets that every
  partition reads; their far ends broke the slew limit once routed
  (2.83 ns against 2.51 ns) although their placement estimate did not,
  and each ECO round's repair rebuilt them across the strip. Repeaters on
  every net over 600 um before global routing (commit 7eb0fc1) let every
  route converge (run top-13c: first ECO round 164 nets, last antenna
  stage 69 diodes in two rounds), and the top signed off;
- spare cells inserted by the flow after synthesis in both levels (stage
  `2_6_spares`), fixed before global placement, with the flops on leaves of
  the ungated tree, the reset of the flops around them and a place in the
  chains; `check-spares` reads each spare flop's reset against its eight
  nearest flops and the `reg_clk` group against the register port's pins,
  and catches its ten faults in the partition and two in the top; the grid and counts are derived in the
  design specification (*Spare cells*) and each group is listed in the
  integration notes, with how a metal-only change uses them and the cones
  that take base-layer changes only;
- the stricter antenna reading as a check (`make strict-antenna-band`,
  `make strict-antenna-top`, steps of `make signoff`): the kit's antenna
  deck with a diode or driver counted only on the layers where it is
  joined, failing on any gate shape at 200 or over; its bad case
  (`make strict-antenna-bad`, in CI too) fails on a generated inverter
  whose diode only Metal3 joins. Release 1.4.1's partition and top have no
  gate shape flagged at all (runs release-141-band and release-141-top). The cause of release 1.4's two
  flops (run record *Release 1.4.1*): the partition's output wire ran
  267 um on Metal4 and Metal3 from its pin before a Metal5 jog to its
  driver, the top's diode was joined to the flop only through Metal5, and
  the partition's abstract claimed its driver's diffusion. Both levels
  now give a diode to each memory input that logic drives, the top one
  to each partition pin and to each gate on a partition output's net, and
  the abstract claims no diffusion (integration notes, *Antenna diodes*);
- both levels' antenna stages give a diode to every gate pin over 0.9 of
  its limit, with a memory's or the partition's own metal behind a pin
  added;
- release 1.2's change of function, STATUS bits 5 (SWEEP_DONE) and 6
  (SEQ_BUSY), specified in the interface specification as the block's
  behaviour and merged into the project's own RTL, model, bench and cases,
  whose status run is one of the twelve bench runs; `signoff lock` passes;
- on the merged sources: model tests (17 of 17), case comparison, bench
  (16 of 16 items), coverage (100% of lines and branches at both levels),
  mutants (29 of 30, and 18 of 20 in control logic, with release 1.1's
  three survivors below), and all twelve runs on the sky130 netlists
  synthesized from the merged RTL from two start states (24 of 24);
- the rule that SWEEP_DONE's set wins over a clearing STATUS write in the
  same cycle, tested on the register bridge alone (`make sweep-done`, in
  CI), which a copy with the clear ahead of the set fails on exactly its
  two same-cycle checks (`make sweep-done-bad`);
- review findings SR-1 to SR-9 of release 1.3 (design review), SR-2 with release 1.3.1;
- CI on a clean clone with an empty HOME: 23 of 23 steps in 6 min 44 s
  on commit 25a866f, whose flow and checks are release 1.4.1's (later
  commits change documents only);
- release 1.2 (commit c753087, run record *Release 1.2 ECO*), release 1.1
  (commit 0b0b9ad, run record *Release 1.1*) and release 1.0 (commit
  79dd55a), each signed off on both levels with the release bars in its
  release runs;
- release 1.1's outline with turned memories, which release 1.3 keeps;
- the specification, review tables, verification plan, reference model,
  generated cases, the self-checking testbench and constraints for both
  modes at both levels;
- the project's own checks, each seen to fail on a bad input, with their
  results on every release in the *Lindau-IRC verification plan*.

Open:

- top utilization 0.486 (release 1.3.1: 0.488, release 1.2: 0.446) against the starting
  figure of 0.52, which the south strip's routing height sets (pending
  list);
- the memory pin-access count fails on an obstruction put into a memory's
  own master (`pin-access-bad`, run pin-access-13), but a blockage made by
  the layout around a memory is not seen by it, and the second bank
  memory (MXR90) is judged only by the router's count; it runs by hand,
  not in CI or `make signoff`;
- `scan_out[0]` and `scan_out[8]` of the routed tops stay unknown after
  reset in functional mode, since chains 0 and 8 end on the register
  crossing's holding registers, which have no reset; the four-state check
  counts `scan_out` of the routed netlists as data;
- the next ECO's goals (`eco/goals.py`) count each net once by its routed
  name (101, 32 and 251 against the measured 47, 16 and 182 on release
  1.2's inputs, run eco-goals-12); the nets that the router moves to make
  room are not modelled, so the goals bound them only through their slack,
  and `make eco-goals` catches only a bound under release 1.2's counts;
- the case `mu_bound` (MU_SHIFT 24 to 26) runs only as an extra bench run
  of the top's sign-off configuration, because the design file already
  holds the twelve runs that sign-off allows; sign-off's bench check and
  the release bars leave it out, so at a release the mutant of the
  MU_SHIFT bound at 25 (second draw, `--seed 2`) still counts as a
  survivor; on the release's RTL that draw no longer holds it, and its
  survivors (`u_band1.u_fir.x_valid` never reset, `command_is_read` stuck
  at 1 in `u_band1.u_regs`, `init_entry[2]` inverted in `u_band3.u_bank`)
  have no test yet;
- the mutant of release 1.3.1's second draw that kept the reset of
  `u_reg_port.u_ack_sync` at 1, applied by hand to the release's RTL,
  passes the bench and the timed reset test: it now removes only the
  `reg_rst_n` clear of a synchronizer whose input has fallen long before
  that reset ends, so no specified behaviour depends on it;
- the timed reset test covers the register crossing's units synthesized
  alone, with no delay in the combinational cells and one phase between
  the clocks; a probe on the top's synthesized netlist with its SDF (run
  reset-window-probe, in the run record *Release 1.4*) agreed, but is not
  kept; it also found that `scripts/workload_sdf.tcl` writes the SDF
  without OpenSTA's reset-to-output arcs (`sta_preset_clear_arcs_enabled`),
  so the workload's delayed run gives asynchronous resets no delay;
- `make signoff` has not been run as one command on releases 1.4 and
  1.4.1; their builds were phased and their steps run one at a time (run
  records *Release 1.4* and *Release 1.4.1*); release 1.4.1's partition
  was built from release 1.4's placed and clock-tree databases, which its
  changes do not reach;
- the top's DRC with the kit's extra rules was not run on release 1.4.1's
  final GDS (it passed on run top-141a, before the last stage routed two
  reset nets again);
- the partition's last repairs route again two nets that sign-off's
  extraction found shorted where the router and the kit's deck passed them
  (`LIMITS_REROUTE_NETS`); the cause inside the layout was not found;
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

Release 1.4.1 is built by its release commit, 8575572, and later commits
change documents only. Earlier releases are built from their release
commits:

| release | commit | release runs |
| --- | --- | --- |
| 1.0 | 79dd55a | release-band, release-top |
| 1.1 | 0b0b9ad | release-11b-band, release-11b-top (the first release runs, release-11-band and release-11-top, were made on 617c831) |
| 1.2 | c753087 | release-12-band, release-12-top, release-12-eco |
| 1.3 | 7eb0fc1 | release-13-band, release-13-top |
| 1.3.1 | 890b955 | release-131-band, release-131-top |
| 1.4 | ef06cae | release-14-band, release-14-top |
| 1.4.1 | 8575572 | release-141-band, release-141-top |

Releases 1.0 to 1.2 still build, but none of them passes the lock
comparison now that the lock holds the merged bench, so their sign-off
stands as recorded in their release runs and is not run again.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test and the case check, `signoff run --only lock,design,bench`, coverage
and mutants on `irc_top`, the loop-latency script and its bad input, the
SWEEP_DONE priority test and its bad input, the
partition through placement with its placement check and early sign-off,
the spare check's cases and its bad inputs on the placed partition, the
floorplan check and its bad input, the top's early sign-off on its
synthesized netlist and its floorplan check, the four-state reset
simulation and its bad inputs, the timed reset test of the register
crossing and its bad inputs, and the bad inputs of the level, TopMetal2
and stricter antenna checks. CI takes the partition's views from its placed database,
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
| `make signoff` | both levels to GDS, the partition's sign-off beside the top's flow, the top's sign-off beside its DRC with the kit's extra rules (`make drc-extra-top`), then the own checks and the spare checks one at a time, at most about 14 threads at once (214 min 40 s in release 1.0, 194 min 40 s in release 1.1, 215 min 48 s in release 1.2 with its ECO branch, 268 min 54 s in release 1.3, 213 min 0 s in release 1.3.1; in release 1.4 its steps were run one at a time on a phased build) |
| `make release-verdicts` | the sign-off command with the release bars on both levels |
| `make strict-antenna-band`, `make strict-antenna-top`, `make strict-antenna-bad` | the stricter antenna reading of each level's GDS, failing on any gate shape at 200 or over, and its bad case |
| `make check-spares-band`, `make check-spares-top`, `make check-spares-bad`, `make check-spares-bad-top` | the spare check on each level's final DEF and netlist, and on faults put into the partition's and the top's |
| `make margin-cones-band`, `make margin-cones` | the setup endpoints under 0.4 ns, by cone, of the partition and of the flat run |
| `make synth-sky130-band`, `make synth-sky130-top`, `make sim-sky130` | the sky130 reference, and the bench runs on its netlists |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels (an SDC for each mode and corner), and their checks on bad inputs |
| `make reg-crossing`, `make reg-crossing-bad` | the timed reset test of the register crossing's gate netlist, and the same on the port before the mend and on the bridge without its hold-off |
| `make sweep-done`, `make sweep-done-bad` | the register bridge's SWEEP_DONE set against a clearing write in the same cycle, and the same on a copy where the clear wins |
| `make -f flow/flow.mk pin-access-bad RUN_DIR=...` | the memory pin-access count on a placed level and on a copy with one memory pin obstructed |
| `make eco-goals`, `make eco-goals-bad` | the ECO goals against an earlier ECO's sign-off counts, with `ECO_GOALS_BUILD` naming that build |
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
- `runs/runs.rst`: the run table, and one file for each run record (*Release 1.0* is `runs/release.rst`, *Release 1.1* `runs/release-1.1.rst`, *Release 1.2 ECO* `runs/eco-1.2.rst`, *Release 1.3 base* `runs/release-1.3.rst`, *Release 1.3.1* `runs/release-1.3.1.rst`, *Release 1.4* `runs/release-1.4.rst`)
- `eco/`: the ECO scripts, and release 1.2's patches and design file in `eco/release-1.2`; they build release 1.2's ECO at its commit, c753087, and are outside `make signoff` and CI (release 1.4 is a new run, not an ECO)
