Release 1.3 base
================

Release 1.3 is a new base of both levels. Release 1.2's STATUS bits are
merged into the RTL, model, bench and cases (commit 53f81ea), both levels
carry spare cells that the flow places, the partition keeps setup margin
for changes in metal, and both levels' antenna stages keep a margin on
every net. The floorplans are release 1.1's. The runs below were made in
one build folder, stage by stage, from commits 331e040 to HEAD; the release
run from a clean checkout has not been made yet.

Spare groups
------------

The spare stage (``2_6_spares``) fixes the groups before global placement
on each level's grid (design specification, section "Spare cells"):

====================================== ============ =================
figure                                 partition    top
====================================== ============ =================
groups on the grid                     42           53
groups added for reach                 0            0
spare and tie cells                    840          1,060
farthest row point, at insertion       124.5 um     144.0 um
farthest logic cell                    125.2 um     144.0 um (placed)
``check-spares`` items                 343 of 343   431 of 431 (placed)
====================================== ============ =================

The partition's figures are those of its routed database (run band-13).
The top's come from its placed database of trial top-13-t1, since the
routed top of run top-13 was not finished (see below).

The first check of the partition after its clock tree failed 31 groups,
because the rule then asked that a spare flop's leaf also clock a
functional flop. The tree builder clusters sinks by place, and a fixed pair
far from other flops gets a leaf of its own, which is still a balanced leaf
of the tree. With the rule read as a net that feeds no further buffer
(dummy loads aside), seven groups still failed: their flops hung on
level-4 nets above the leaves (run band-13a)::

    FAIL g15/clock: spare_g15_flop_0/CLK on clknet_4_11_0_clk_regs, which drives clkbuf_leaf_8_clk_regs of the tree, not a leaf

The tree stage now gives such a pair a buffer like its sibling leaves', at
the leaves' depth (six leaves for ten flops in run band-13c), and the
partition passed 343 of 343 items after its tree.

The placed trials passed sign-off's ``equiv`` and ``rtl`` on both levels
(``--only equiv,rtl``): the partition 6 and 6 items, the top 6 and 7, with
96 of 11,853 compare points of the top resting on random cycles, as
before. A first trial of the partition stopped in ``equiv``, because a
tie net had the name of its tie cell, which Yosys refuses::

    ERROR: Cannot add cell `\spare_g00_tie_0' because a signal with the same name was already created

Partition margin
----------------

Release 1.2's partition closed at +0.005 ns on a tap register's fan-out
into the conjugate products (run release-12-band)::

     4  181.5290    0.5917    0.7516    2.5383 ^ u_lms.tap_register[2].value[10]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     5   40.1703    0.2634    0.4437    2.9820 ^ fanout3562/X (sg13g2_buf_1)
     ...
     8   62.4748    0.4005    0.4842    5.4479 ^ fanout1704/X (sg13g2_buf_1)
                                        0.0047   slack (MET)

With the spare groups and the flow as it was, the partition read
-0.408 ns at global route (run band-13-t1). The tap register reached its
products through a string of ``sg13g2_buf_1`` fan-out buffers, one of them
driving 236 fF, and it was clocked 0.32 ns after the product register::

     9    0.236    1.488    1.116    3.569 ^ fanout1879/X (sg13g2_buf_1)
     ...
                                   -0.408   slack (VIOLATED)

Placement by wire length alone had left the registers where their update
logic was, and the 0.1 ns repair margin had let the fan-out trees stay
weak. Run band-13-t2 placed timing-driven with a repair margin of 0.3 ns
(placement +0.201 ns, tree +0.162 ns) and read +0.003 ns at global route,
with no overflow and 1.898 m of wire against release 1.2's 1.891 m. The
first ECO round now repairs to 0.25 ns, since release 1.2's round came back
from +0.159 ns to -0.181 ns through its route. In run band-13 the routed
partition read +0.111 ns before the ECO rounds, and sign-off read
+0.126 ns, on an input port's budget (``err_data[2]``), with the tap registers' cone at +0.324 ns.

============================== =============== =============== ===============
stage (setup, ns)              release 1.2     band-13-t1      band-13
============================== =============== =============== ===============
placement                      +0.160          +0.107          +0.201
clock tree                     +0.139          +0.072          +0.174
global route                   -0.185          -0.408          -0.030
after detailed routing         -0.096          not routed      +0.111
sign-off                       +0.005          not routed      +0.126
============================== =============== =============== ===============

Run band-13 is band-13c's tree (with the spare leaves) continued; its
global route read -0.030 ns on an input port's budget (``err_data[2]``).

Late repairs
------------

The first sign-off of run band-13 failed two items that the flow's stages
passed:

- ``u_bank.u_ram_a.u_macro/A_DOUT[13]`` drove 64.72 fF against the
  memory's 64 fF. Its capture register stands 290 um from the pin, and the
  hold stage's extraction had read 46.4 fF on the same route. The antenna
  stage's routes changed its neighbours. The last repairs now run once
  more on the antenna stage's extraction (``5_8_limits``), and gave this
  output a buffer at the pin.
- LVS found two nets on pins B and C of one ``sg13g2_nor3_1`` shorted,
  where the router's check (0 violations in every stage) and the kit's
  deck passed. Routed again, the layout matched its netlist (run
  band-13-reroute, ``--only lvs``). ``5_8_limits`` routes them again
  (``LIMITS_REROUTE_NETS``).

The partition's views after ``5_8_limits`` differ from those the top was
built with by at most 4.6 ps, and its LEF is the same, so the top was not
built again.

Antennas
--------

Both levels' antenna stages give a diode to every gate pin over 0.9 of its
limit, with a memory or partition pin's own metal added, and the top reads
the partition's LEF with its pins' antenna values.

The stricter reading (``make strict-antenna-band``, a probe, one thread)
of the partition's GDS found no gate over 200, both on run band-13's first
final database and on its last (9 min 27 s), where release 1.2's
partition had five gates at 200.67 to 206.45. The partition's antenna
stage gave 32 diodes in one round (20 violations and 32 gate pins over 0.9
of their limit), and its last antenna stage 6, with every gate under 0.9
of its limit after each. The top's stricter reading has not been made,
since the top was not finished.

Sign-off
--------

The partition's first sign-off failed LVS, the memory output's load and
the record; after ``5_8_limits`` it passed (``--record``, which wrote its
figures to ``runs/signoff.csv``)::

    SIGNOFF PASS irc_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================= ====================== ======================
check                   band-13, first         band-13, final
======================= ====================== ======================
lvs                     1 short                pass, 11 of 11
electrical              64.72 fF on A_DOUT[13]  pass
drc (extra rules)       pass, 19 min 30 s      pass, 22 min 52 s
slack                   pass                   pass, setup +0.126 ns
======================= ====================== ======================

The top did not reach sign-off. Its flow ran with the partition's views of
run band-13 (run top-13): placement +2.586 ns, tree +2.288 ns and
+0.080 ns of hold, global route +1.859 ns with no overflow and 2.625 m of
wire (release 1.2: 2.625 m), and a detailed route with no violation. Two
routes then stalled in the detailed router's fourth pass, the one that
works on tiles of the violating nets' guides. The first ECO round's route
sat at 30% of that pass for over 30 min with 95 violations and 13 GB, in
the set-up of one worker's design-rule check, where release 1.2's round
took under 2 min a pass; a second run with another seed followed it
exactly and was stopped too. Without the round's antenna diodes
(``ECO_ANTENNA_FIRST = 0``) the same round routed clean in four passes
(run top-13-s3), and the top went on to its last antenna stage. That
stage's first round gave 133 diodes on 110 nets (57 violations after
routing) and routed clean in 492 s; its second, for 24 gate pins on 17
nets, stalled in the same pass at 90% with 21 violations and 11 GB.
Those 24 pins were all partition inputs on nets that every partition
reads: the register write data (``cfg_wdata``), ``seg_run`` and
``seg_index``, which run the length of the strip (the worst at 434.64,
``u_band0/cfg_wdata[29]``, after the first round's diodes on the other
partitions' pins of the same net). A third attempt gave every partition
input on such a net its diode in the first round; that round stalled in
the same pass at 40% with 78 violations, and the change was taken out
again. The pass builds its workers on the guides of the violating nets,
and a worker on a net that spans the strip covers much of the top. The
stalls came only after the partition's pin antenna values were read and
the blind diodes at the partition's inputs were taken out, which had
routed those nets' diodes in the main detailed route. The fourth attempt puts a diode at each partition input of a net that
reaches more than one partition before global routing (190 diodes), and
measures the rest after routing. From run top-13's tree, its global route
(run top-13b) gave +1.846 ns and +0.085 ns, no overflow, 2.627 m of wire
and no antenna violation after the stage's repair (7 diodes, from 149
violations before it). Its detailed route ended with no violation
(+2.075 ns and +0.062 ns on its extraction), but the first ECO round's
route, 273 nets with no antenna diodes, reached the same pass with 91
violations and sat at 90% of it (30 violations, 6 GB) for over five
minutes when the session's runs were stopped. The pass, not the antenna
diodes alone, is what stalls: it follows whenever a route ends its third
pass with some tens of violations on nets whose guides span the strip.
Routes that converge within three passes (runs top-13-s3 and band-13)
never reach it.

Before and after
----------------

================================ ================ ================
figure (partition)               release 1.2      release 1.3
================================ ================ ================
setup WNS, slow (ns)             +0.005           +0.126
hold WNS, fast (ns)              +0.083           +0.081
power in the workload (mW)       16.40            17.91
of it, clock (mW)                4.39             5.59
wire length (um)                 1,406,722        1,384,761
static IR drop                   0.034%           0.044%
placed cells                     26,701           27,396
spare and tie cells              0                840
cell area (um2)                  363,673          375,679
utilization of the free core     0.660            0.682
timed endpoints                  10,094           10,430
================================ ================ ================

The spare flops add 84 sinks to the clock tree, and the tree grew by six
spare leaves, which with the timing-driven placement account for most of
the 1.2 mW of clock power. The top's column is left out until its run
finishes.

Layouts
-------

.. image:: irc_band_final_1.3.png

The routed partition of run band-13 with its spare groups in red.

The top has no routed picture of release 1.3 yet.

What was not run
----------------

- The top's sign-off, its extra-rule DRC, its stricter antenna reading,
  and the own checks that read the top (flat timing, the top's scan shift,
  the four-state check of the routed netlists, the stream comparison, the
  hand-off views, ``check-spares-top`` on the routed top), since the top's
  last antenna stage stalled.
- ``make signoff`` from a clean checkout of release 1.3.
- The partition's own checks ran on run band-13: level geometry (every
  item, utilization 0.682), scan shift through both chains (872 and 871
  flops, the 84 spare flops among them) with its three faults caught,
  ``check-spares-band`` and ``check-spares-bad`` (all ten faults caught).
- CI of commit 63afc5f on a clean clone with an empty HOME: 18 of 18 steps
  in 12 min 34 s.
