Release 1.2 ECO
===============

Release 1.2 adds STATUS bits 5 (SWEEP_DONE) and 6 (SEQ_BUSY) to the top's
register bridge (interface specification, *Sweep status*). The change is made
as an ECO of release 1.1's routed top: release 1.1's RTL, bench and scripts
are unchanged, the RTL, model and bench changes are patches in ``eco/`` that
``make eco-source`` applies to a copy under ``build/eco/src``, and the ECO's
stages run on release 1.1's final top database (``make eco-top``). The
partition is release 1.1's. Run eco-12a is the first build of the ECO on the
databases of run release-11b-top, and run eco-12 its rebuild from an empty
ECO folder, eight threads for every stage. Every database, the DEF and the
netlist of eco-12 are identical (``cmp``) to eco-12a's; the GDS differs only
in its header.

The make targets and files named here are those of commit c753087. Release
1.2's function has since been merged into the project's sources, and the
tree builds release 1.3. The patches and the ECO's design file are kept in
``eco/release-1.2``, and the ECO's scripts stay in ``eco/``.

The patch
---------

The RTL patch touches four files and adds two flip-flops:
``u_reg_bridge.sweep_done`` (SWEEP_DONE) and ``u_sequencer.last_update``,
which takes, in the cycle after a boundary, whether the ending entry is
SEG_COUNT - 1 as taken at arming. The accumulator gives its write of band 3
into memory B (the last word of an update) as ``final_write``. SEQ_BUSY is
``!seq_idle || update_pending || final_write``, so it falls in the cycle in
which SWEEP_DONE can rise. No port of either level changes.

The patched RTL is synthesized as the top always is (23,999 cells against
23,968). ``eco/cone_diff.py`` compares every register, memory and
partition input and every output port of the two netlists. Inputs whose
fan-in differs in structure are compared by function, over all patterns of
up to 16 start points or 65,536 random ones, and those still alike are
proved with Z3::

    endpoints restructured with the same function: 118
    endpoints changed: 8
      u_reg_bridge.answer_value\[5\]$_DFF_PN0_/D
      u_reg_bridge.answer_value\[6\]$_DFF_PN0_/D
      u_reg_bridge.sweep_done$_DFFE_PN0P_/CLK, D, RESET_B
      u_sequencer.last_update$_DFFE_PN0P_/CLK, D, RESET_B
    new registers: 2
    nets taken from old nets of the same function: 13
    gates to copy: 43

A first comparison by structure alone found a memory's read enable
changed, where ABC had only regrouped the logic that the new
``final_write`` shares, and random patterns alone missed the STATUS read of
``answer_value[5]``, which differs at one address. Nets of the patched cone
whose signature, or whose function over up to ten start points, an old net
already has are taken from the routed database instead of copied (13 of
them; the OR of the four bands' answers for bit 6 was copied before that).

The patch step
--------------

``eco/patch.tcl`` opens release 1.1's ``6_final.odb`` and takes out its
86,086 fill cells. It adds the two flip-flops as scan flops and the 43
gates, joins each input of a new cell to the nearest net of its signal with
a load to spare (climbing through the repair buffers), and moves the two
changed ``answer_value`` inputs to the new cones. Two signals had every net
full at the fanout limit of 8, so each got a buffer that took over the old
net's nearest load. The old read logic of bits 5 and 6 (14 gates and two
repair buffers) then reads nothing and is removed::

    buffer eco_patch_buffer_0 on _0457_, taking eco_patch_38/B1
    buffer eco_patch_buffer_1 on _0365_, taking _1579_/A
    u_reg_bridge.sweep_done$_DFFE_PN0P_: clock from clksplit_5_4_eco_37_1_net, 5 loads, span 114.0 um
    u_reg_bridge.sweep_done$_DFFE_PN0P_: reset from net3858, as u_reg_bridge.cmd_error$_DFFE_PN0P_
    u_reg_bridge.sweep_done$_DFFE_PN0P_: scan in from u_reg_bridge.capture_wdata\[9\], scan out to u_reg_bridge.state\[1\]$_DFFE_PN0P_
    u_sequencer.last_update$_DFFE_PN0P_: clock from clksplit_5_4_eco_41_0_net, 5 loads, span 130.9 um
    u_sequencer.last_update$_DFFE_PN0P_: reset from net3873, as u_sequencer.store_entry\[1\]$_DFF_PN0_
    u_sequencer.last_update$_DFFE_PN0P_: scan in from cfg_wdata\[7\], scan out to u_sequencer.seg_run$_DFF_PN0_
    sized: eco_patch_42 sg13g2_or4_1 -> sg13g2_or4_2, output net 1518 um
    dead cells removed: 16
    nets routed again: 118

Each flip-flop takes an existing leaf buffer of the ungated ``clk`` tree that
drives scan flops alone, with a load to spare and the least span with the
new flop (at most ``CLOCK_LEAF_SPAN``, 150 um); a first choice that took a
port register's delay cell as a leaf was refused. The flow's clock edits
stay off, and the step stops if the set of cells driving clock nets
changes; it did not. Each flop joins the scan chain ahead of the nearest
scan flop on its leaf. The OR of the four bands' answers for bit 5 spans the
strip (its output net 1,518 um) and takes the next drive strength. New
cells are placed at their neighbours' mean and legalized with every other
cell locked; the 118 nets with a new, moved or removed pin are routed
again, incrementally. The detailed route ended with no violation, and one
net (``net4450``, rerouted, at ``_1519_/B1``) over the antenna ratio.

Antennas at the partition pins
------------------------------

``eco/partition_antenna.py`` writes a copy of the partition's abstract in
which each of its 219 pins carries the gate area (118 pins), the diffusion
(101 pins) and the partition's own metal that it reaches inside the
partition. OpenROAD's antenna check counts the gate and diffusion of a macro
pin but not its partial metal, so ``eco/antenna.tcl`` adds the partition's
own metal itself and puts a diode beside any partition pin that only that
metal takes over the ratio. On the patched top it found::

    round 0: antenna violations 2, partition pins over with their own metal 1
      Pin: u_band1/cfg_wdata[28] (irc_band)   Cumulative area ratio: 295.26   Required ratio: 200.00 (VIOLATED)
      Pin: _1519_/B1 (sg13g2_a22oi_1)         Cumulative area ratio: 230.48   Required ratio: 200.00 (VIOLATED)
    round 1: diodes added 2 (2 by repair_antennas, 0 beside partition pins), nets routed again 2
    round 1: antenna violations 0, partition pins over with their own metal 0

``repair_antennas`` placed the diode of ``net6066`` (``cfg_wdata[28]`` of all
four partitions) beside ``u_band1``'s pin; the antenna check then requires a
ratio of over 40,000 at that pin, that is, it counts the diode as joined at
Metal4. (In the step's trial on release 1.1's top the diode's route ran
through Metal3 and Metal4 to the pin, with no Metal5.) 370 top nets reach partition inputs; 52 of them feed
several partitions, with 150 partition input pins. ``eco/fill.tcl`` then
puts back 85,913 of the fill cells under their own names; 173 lay under new
cells, and 64 new fill cells close the gaps.

Goals and frozen table
----------------------

The ECO's configuration holds the final top to release 1.1's: ports, pins
and their order, the outline, every other cell's place, the clock tree, and
the wires on TopMetal1 and TopMetal2. Its exceptions are the 16 removed cells
and the two new flip-flops, with their reason. The goals are bounds written
by ``eco/goals.py`` from the plan of the synthesized patch and the list of
top nets that reach partition inputs. They were written after run eco-12a
and before run eco-12, from inputs that eco-12a did not change, and its
figures did not enter them.

.. list-table::
   :header-rows: 1
   :widths: 16 56 14 14

   * - figure
     - bound, and how it is derived
     - bound
     - eco-12
   * - cells_added
     - 45 new cells, one buffer for each of the 58 routed nets they read,
       one diode for each of the 150 shared partition pins and each net of
       the patch, fill by sites freed
     - 1,716
     - 47
   * - cells_removed
     - 16 gates that only the changed inputs read and a buffer on each of
       their nets, fill under every new cell
     - 2,390
     - 16
   * - cells_moved
     - every unchanged cell is locked
     - 0
     - 0
   * - cells_resized
     - only new cells are sized
     - 0
     - 0
   * - nets_rerouted
     - nets of the patch (263 at most), the 52 shared nets
     - 578
     - 182

These goals were too loose. They bounded fill cells and diodes, which
sign-off does not count among the cells added and removed, and they added
the patch's nets twice, once for each step. So they stood at 1,716 cells
added against 47, 2,390 cells removed against 16 and 578 nets routed again
against 182 (run eco-12), and a patch that ran away would still have met
them. Release 1.2's sign-off is not run again with tighter goals, since its
commit no longer passes the lock comparison once the testbench lock holds
the merged bench. ``eco/goals.py`` now bounds only what sign-off counts.
Run on release 1.2's inputs (the synthesized top of run release-12-top,
and the plan and the list of partition nets of run release-12-eco) it
first gave 103, 32 and 315. Those bounds still counted some nets twice,
though none of the patch's 56 routed reads lies on one of the 52 nets that
feed several partitions: 19 of the reads are nets that the 16 removed
gates also hold, each removed net was counted again for a repair buffer,
and the two new flip-flops' outputs were counted as routed reads. Counted
once each, by the net's name in the ECO base's routed netlist, the bounds
are those of the last column (``make eco-goals``, run eco-goals-12):

=============== ============ =================== ================ =======
figure          old bound    bound (first count) bound (each net  eco-12
                                                 once)
=============== ============ =================== ================ =======
cells_added     1,716        103                 101              47
cells_removed   2,390        32                  32               16
nets_rerouted   578          315                 251              182
=============== ============ =================== ================ =======

About 62 of the 182 nets that sign-off counted lie outside the patch's and
the antenna steps' own lists, nets that the router moved to make room. The
goals do not model them and cover them only through their slack.

Results
-------

Sign-off of run eco-12 (``signoff/irc_top_eco.toml``) against release 1.1's
top (run release-11b-top):

===================================== ============= =============
figure                                release-11b   eco-12
===================================== ============= =============
setup slack, func, slow               +2.144 ns     +2.154 ns
hold slack, worst corner              +0.081 ns     +0.082 ns
setup slack, shift, slow              +2.545 ns     +2.521 ns
power, workload                       87.02 mW      87.03 mW
wire length                           2,158,951 um  2,165,656 um
vias                                  199,482       200,102
static IR drop                        0.089%        0.089%
placed cells                          28,875        28,908
cell area                             497,049 um2   497,481 um2
registers                             3,541         3,543
wire on TopMetal1                     890.4 um      890.4 um
===================================== ============= =============

The wire length grew by 6,705 um (0.31%), on Metal3 to Metal5, most of it
the OR of the four bands' answers across the strip and the two rerouted
antenna nets.

.. image:: irc_top_eco_1.2.png

The ECO top of run eco-12, each ECO cell a red square: the patch at the
west end of the south strip by the register bridge and the sequencer, and
the OR of the bands' answers further east.

The stricter antenna reading
----------------------------

``make strict-antenna`` writes the stricter reading of the kit's antenna
deck at run time (a diode counts only on the levels where it is already
joined) and lists every gate shape over the ratio. It is a probe, not a
check. On the top's GDS of run eco-12 (4 threads, 25 min 39 s beside other
runs)::

    irc_band 709.5,832.2        Ant.b_Metal4  ratio 200.67  largest m3_ratio  72.25
    irc_band 198.02,773.355     Ant.b_Metal4  ratio 200.82  largest m4_ratio 192.69
    irc_band 193.855,590.435    Ant.b_Metal4  ratio 205.74  largest m4_ratio 110.71
    irc_band 198.02,290.665     Ant.b_Metal4  ratio 202.81  largest m4_ratio 190.88
    irc_band 756.755,407.085    Ant.b_Metal4  ratio 206.45  largest m4_ratio  92.24
    gate shapes over 200: 10

(two shapes each). The five gates lie in the partition's own cell, at
200.67 to 206.45; the partition is frozen, so they stay. ``hold3314`` on
``cfg_wdata[28]`` in ``u_band1``, 354.66 in release 1.1's top (run
release-11-top), is no longer over the ratio.

DRC with the kit's extra rules
------------------------------

The top's sign-off DRC runs the kit's main rules, as the release bars do for
a design of over 10,000 cells. The extra rules (latch-up, wells and the
rest) run on their own, from ``signoff/irc_top_eco_drc.toml``, with
``--only drc`` into a folder of their own. On the top's GDS of run
release-11b-top, from a copy of the top's configuration with the extra
rules on (run drc-11-extra, 4 threads, beside other runs)::

    PASS  drc          3 of 3 items passed, 5591 s

so the extra rules pass on release 1.1's top in 93 min, where an earlier
top had run over five hours without finishing (run top-final). On the ECO
top's GDS of run eco-12a, whose DEF run eco-12 rebuilt, with the ECO's own
configuration (run eco-12-drc, 4 threads, beside other runs)::

    signoff run signoff/irc_top_eco_drc.toml --only drc -j 4 -D top=build/irc_top_eco_run1 --out build/eco/drc-extra/out
    PASS  drc          3 of 3 items passed, 5354 s
            note: black boxes, not checked inside: irc_band (passed in build/signoff/irc_band/report.json)

The extra rules pass on the ECO top in 89 min, so no rule needed a fix in
the ECO. The partition inside is judged by its own sign-off, whose DRC runs
the extra rules.

The release run
---------------

Release 1.2 is commit c753087. Runs release-12-band, release-12-top and
release-12-eco are its ``make signoff`` on a fresh clone of that commit
with ``build/`` empty at the start, eight threads for every OpenROAD stage,
six cores for the partition's sign-off beside the top's flow and six for
the ECO's sign-off. Once the top was routed, release 1.1's sign-off and own
checks ran beside release 1.2's branch (``make eco-top``, the ECO's
sign-off and ``make eco-checks``). The command took 3 h 35 min 48 s and
ended with 37 steps passed and one failed, ``check-levels-top`` on release
1.1's top utilization, which is in ``signoff/pending``::

    PASS route-band
    PASS signoff-band
    PASS route-top
    release 1.1: signoff-top, check-levels-band, (FAIL) check-levels-top,
      check-topmetal2, scan-shift-band, scan-shift-top, scan-shift-bad,
      flat-timing, flat-timing-fast, flat-timing-bad, reset-xprop,
      loop-latency, workload-compare, workload-compare-bad, handoff,
      handoff-bad
    release 1.2: eco-top (1000 s), signoff-eco (1613 s), check-levels-top-eco,
      check-topmetal2-eco, scan-shift-top-eco, scan-shift-bad-eco,
      flat-timing-eco, flat-timing-fast-eco, flat-timing-bad-eco,
      reset-xprop-eco, reset-xprop-bad-eco, loop-latency-eco,
      loop-latency-bad-eco, workload-compare-eco, workload-compare-bad-eco,
      handoff-eco (38 and 40 items), handoff-bad-eco
    signoff: 37 passed, 1 failed

The partition's databases, its three timing views and LEF, and the top's
synthesized netlist and final DEF are identical (``cmp``) to those of runs
release-11b-band and release-11b-top, so ``make`` still rebuilds release
1.1. The ECO's synthesized netlist, plan, final DEF and netlist are
identical to run eco-12's; its ``.odb`` files differ in internal bytes only,
as the top's did between the two release 1.1 runs. The ECO's sign-off ended
``SIGNOFF PASS irc_top_eco: 32 passed`` with every figure of run eco-12 and
its record. The release bars, with the commands of ``make
release-verdicts`` run one level at a time on the same build::

    SIGNOFF PASS irc_band: 30 passed; not applicable: frozen, rebuilt, levels, faults     (14 min 53 s, 4 cores)
    SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, rebuilt, faults              (23 min 27 s, 4 cores)
    SIGNOFF PASS irc_top_eco: 32 passed; not applicable: rebuilt, faults                  (27 min 59 s, 5 cores)

The ECO top's hand-off views pass 40 items and the partition's 38, the GDS
provenance item among them, which failed on run eco-12 only because its
GDS had been streamed again after sign-off.

What was not run or is open
---------------------------

- The rule that SWEEP_DONE's set wins over a clearing STATUS write in the
  same cycle is not tested at the ports (verification plan, *Release 1.2*).
- The top's utilization stays 0.446 (pending row).
- The goals bounded fill cells and diodes and counted the patch's nets
  twice (see *Goals and frozen table*). Release 1.2's sign-off is not run
  again.
