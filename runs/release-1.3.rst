Release 1.3 base
================

Release 1.3 is a new base of both levels. Release 1.2's STATUS bits are
merged into the RTL, model, bench and cases (commit 53f81ea), both levels
carry spare cells that the flow places, the partition keeps setup margin
for changes in metal, and both levels' antenna stages keep a margin on
every net. The floorplans are release 1.1's. The runs below were made in
one build folder, stage by stage, with the flow of commits 331e040 to
7eb0fc1 (runs band-13 and top-13c); the release run from a clean
checkout is described at the end.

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
farthest logic cell                    125.2 um     144.0 um
``check-spares`` items                 343 of 343   431 of 431
====================================== ============ =================

The partition's figures are those of its routed database (run band-13).
The top's come from its routed database (run top-13c), where the
farthest logic cell is ``u_error_power2/_4593_``, 144.0 um from group
g37 (144.0 um on the placed trial top-13-t1 too).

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
of its limit after each.

On the top's GDS of run top-13c (25 min 49 s, two threads, beside other
runs) the stricter reading lists 106 gate shapes over 200, two for each
of 53 gates, from 200.36 to 675.32; the list is kept in
``runs/strict-antenna-top-13c.txt``. The six worst gates lie in strip
registers whose ``D`` input a partition output drives (``out_data``,
``ref_data``), for example::

    irc_top 1907.47,176.33                   Ant.b_Metal4     ratio   675.32  largest m4_ratio    582.55
    u_error_former1/u_own.data_out[3]  D <- irc_band/out_data[3]

A partition's output joins the top's net only on the pin's layer, Metal4,
so on the layers below it the gate has no diffusion of its own, which
this reading counts and the flow's check (and sign-off's) does not:
sign-off's antenna check passes on the same database. Releases 1.1 and
1.2 put a diode beside every gate that a partition drives before routing,
unmeasured, and release 1.2's ECO top read no such gate over 200 (run
record *Release 1.2 ECO*). Release 1.3 dropped those diodes with the blind ones
at the partition's inputs, and its antenna stages, which measure each net
as the flow's check does, do not see these gates.

Run top-13e rebuilds run top-13c from its tree with a diode beside each
gate input on a net that a partition output drives, put in before global
routing with the broadcast nets' diodes (568 diodes; 4 threads, the
release's margins). Its routes converged as run top-13c's did (first ECO
round 161 nets, last antenna stage 55 diodes in two rounds), sign-off's
slack, electrical and antenna checks passed (+2.034 ns, +0.0793 ns; a
partial run), and the stricter reading of its GDS (19 min 21 s, four
threads) lists two gates over 200::

    irc_top 1887.79,155.57                   Ant.b_Metal4     ratio   587.50  largest m4_ratio    442.74
    irc_top 996.14,259.595                   Ant.b_Metal4     ratio   223.29  largest m4_ratio    214.90

the first in ``u_error_former1/u_own.data_out[6]``, on ``out_data[6]`` of
partition 1, which kept its ratio with a diode placed beside it (why
was not traced), and the second inside partition 0's own cell (the partition's own reading
has none over 200), which was not traced further. The top's
pre-route step takes these diodes after the release (see README); no
clean build with them has been signed off.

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

Top
---

The top's first four attempts stalled in the detailed router; the fifth
(run top-13c) signed off. All ran with the partition's views of run
band-13 and from run top-13's placement and tree: placement +2.586 ns,
tree +2.288 ns and +0.080 ns of hold, in the flow's own mode.

Run top-13 routed with no violation (+2.101 ns and +0.078 ns before the
ECO rounds). Two routes then stalled in the detailed router's fourth pass,
the one that builds its workers on the guides of the violating nets. The
first ECO round's route sat at 30% of that pass for over 30 min with 95
violations and 13 GB; a second seed followed it exactly. Without the
round's antenna diodes (``ECO_ANTENNA_FIRST = 0``) the round routed clean
in four passes (run top-13-s3), and the last antenna stage's second round,
24 gate pins on 17 nets, stalled in the same pass at 90% with 21
violations and 11 GB. Those pins were all partition inputs on nets that
every partition reads (``cfg_wdata``, ``seg_run``, ``seg_index``), which
run the length of the strip. A third attempt gave every partition input of
such a net its diode in the first round, and stalled in the same pass at
40% with 78 violations. A fourth (run top-13b) put 190 diodes at those
inputs before global routing: no overflow, no antenna violation
(+1.846 ns and +0.085 ns at global route), a clean detailed route
(+2.075 ns and +0.062 ns), but the first ECO round's route, 273 nets,
reached the same pass with 91 violations and sat at 90% of it.

The cause was read from run top-13b's routed database and extraction
(``report_check_types``): seven of those diodes, at the far partitions'
inputs, saw 2.58 to 2.83 ns of slew against the limit of 2.51 ns. Each
net ran 3.7 mm from one ``sg13g2_buf_4`` at the strip's west end, and its
placement estimate, 0.77 pF of wire, showed no miss::

    broadcast_diode_167/A                   2.51    2.83   -0.33 (VIOLATED)
    ...
    Net net4445
     Wire capacitance: 0.77
     Driver pins
      place4445/X output (sg13g2_buf_4) (204, 172)

The first ECO round's repair (15% slew and load margins on the
extraction) found 42 slew and 21 load misses there and buffered those
nets, so that its route rebuilt nets that span the strip, and the
router's pass over their guides stalled. Run top-13c puts the repeaters in
before global routing: the top's pre-route step repairs every net over
``ECO_MAX_WIRE`` (600 um) on placement parasitics, with the ECO's 15%
margins (1,302 buffers on 594 nets, 579 of them long wires). Global route:
+1.777 ns and +0.081 ns, no overflow. Detailed route: no violation after
five passes (+2.178 ns and +0.068 ns on its extraction). Every later route
converged:

=========================== ============== ======================
stage (run top-13c)         nets routed    route
=========================== ============== ======================
first ECO round             164            0 violations, 4 passes
second ECO round (hold)     90             0 violations, 4 passes
last hold repairs           6              0 violations, 4 passes
last antenna stage          65             69 diodes in 2 rounds
=========================== ============== ======================

The first round found no slew or load miss and no setup miss; the second
gave 45 hold buffers. The antenna stage's first round gave 68 diodes
(33 violations and 68 gate pins over 0.9 of their limit) and routed in
537 s, its second one diode on ``reg_addr[11]`` (a hold buffer's input,
ratio 284.85) in 465 s, and then no gate was over 0.9 of its limit. The
route from global route to GDS took 75 min on 8 threads.

Sign-off of run top-13c (``--record``, 26 min 49 s on 6 threads)::

    SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +2.066 ns, from a bit of the register bridge's ``negate``
register across the strip to error former 2::

     3  157.6928    0.5150    0.7297    4.5118 ^ u_reg_bridge.negate[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     1  106.1204    0.1198    0.3651    4.8769 ^ u_error_former2/wire6889/X (sg13g2_buf_8)
     ...
     1  125.0425    0.1210    0.2603    5.6729 ^ u_error_former2/wire6798/X (sg13g2_buf_8)
     ...
                                        2.0660   slack (MET)

The release's target for the top is release 1.1's +2.144 ns: run top-13c
misses it by 0.078 ns. The register drives 158 fF of wire before its first
repeater, and four ``sg13g2_buf_8`` repeaters carry the bit 1.16 ns along
the strip; the flow repairs setup only to its margin (0.1 ns at placement,
0.15 ns in the first ECO round), so it left this path alone. Hold is
+0.0808 ns at the fast corner (``u_chn_pin3.data_out[12]`` to the strip's
input register), against release 1.1's +0.0809 ns: equal at the
reported three digits, 0.05 ps under in the fourth. IR drop 0.081% (VDD),
power 95.47 mW in the workload, of which 71.70 mW in the partitions and
memories (each partition counted with the 17.91 mW of run band-13, 1.51 mW
more than release 1.2's) and 10.41 mW in the top's clock.

Top setup and hold against release 1.1
--------------------------------------

The release's target for the top is release 1.1's +2.144 ns of setup and
+0.081 ns (+0.0809) of hold. Run top-13c read +2.066 ns and +0.0808 ns,
and the release run +2.102 ns and +0.0800 ns (below). In both the worst
setup path runs from a bit of the register bridge's ``negate`` register
across the strip to an error former; the flow repairs setup only to its
margin (0.1 ns at placement, 0.15 ns in the first ECO round), far below
these paths' slack, so nothing worked on them. Hold ends at the last hold
stage's margin, 0.08 ns in the flow's own extraction, which sign-off reads
0.1 to 1 ps lower.

Run top-13d repeats run top-13c's ECO rounds from its detailed route with
the first round repairing setup to 2.25 ns (``ECO_SETUP_MARGIN``, 4
threads). In the round's functional extraction two endpoints lay under
that margin; two buffers and two larger cells took them to +2.268 ns, and
175 nets were routed again, clean in four passes. Sign-off's timing
checks on its final database (``--only slack,electrical,antenna``, a
partial run)::

    setup/func/slow_1p08V_125C 2.253 ns (at least 0), u_reg_bridge.negate[3]$_DFFE_PN0P_/Q to u_error_former3/w0_q[16]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.080027 ns (at least 0), u_error_former2/w0_i[16]$_DFF_PN0_/Q to u_det_pin2.data_out[31]$_DFF_PN0_/SCD

so the setup target is met there, with hold still at the stage's margin.
Run top-13d2 continues run top-13d from its second ECO round with the last
hold stage's margin at 0.09 ns (``HOLD_FIX_MARGIN``): 28 endpoints under
it got a delay cell each (3 in run top-13c at 0.08 ns), and the same partial sign-off
read::

    setup/func/slow_1p08V_125C 2.2512 ns (at least 0), u_reg_bridge.negate[3]$_DFFE_PN0P_/Q to u_error_former3/w0_q[16]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.087334 ns (at least 0), u_det_strip0.data_out[6]$_DFF_PN0_/Q to u_det_pin0.data_out[6]$_DFF_PN0_/D

with antenna and electrical passing: both of release 1.1's figures are
met there. Runs top-13d and top-13d2 were made with the settings on
make's command line (``ECO_SETUP_MARGIN=2.25``, ``HOLD_FIX_MARGIN=0.09``,
``NUM_CORES=4``) from committed files, and were judged by three of
sign-off's checks, not by a whole sign-off. Neither setting is in release
1.3's build (commit 7eb0fc1), whose release run had been started before
these runs; the top's configuration takes them after the release (see
README).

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
the 1.2 mW of clock power.

================================ ================ ================
figure (top)                     release 1.2      release 1.3
================================ ================ ================
setup WNS, slow (ns)             +2.154           +2.066
hold WNS, fast (ns)              +0.082           +0.081
power in the workload (mW)       87.03            95.47
wire length (um)                 2,165,660        2,208,710
static IR drop (VDD)             0.09%            0.081%
placed cells                     28,908           30,554
spare and tie cells              0                1,060
cell area (um2)                  497,481          540,729
utilization of the free core     0.446            0.485
timed endpoints                  22,477           22,897
================================ ================ ================

Release 1.2's top is its ECO top (run release-12-eco); release 1.3's is
run top-13c. Of the 8.44 mW more, 6.04 mW are the four partitions'
(1.51 mW each); the rest is the top's spare flops on its tree and the
1,302 repeaters on its long nets. The repeaters and the spare groups also
give most of the 43,248 um2 of cell area.

Layouts
-------

.. image:: irc_band_final_1.3.png

The routed partition of run band-13 with its spare groups in red.

.. image:: irc_top_final_1.3.png

The routed top of run top-13c with its 53 spare groups in red: a row
along the middle of the south strip, the denser pair of rows at its west
end, and the column between the accumulator memories.

The release run
---------------

Release 1.3 is commit 7eb0fc1. Runs release-13-band and release-13-top
are its ``make signoff`` on a fresh clone of that commit with ``build/``
empty at the start, eight threads for every OpenROAD stage, six cores for
the partition's sign-off beside the top's flow, ten for the top's
sign-off and four for its extra-rule DRC beside it. Before the top's
sign-off the clone was brought forward to commit 36058a3, which changes
only ``runs/signoff.csv`` (run top-13c's recorded figures) and the top's
picture; the flow never reads either. The command took 268 min 54 s and ended
with 22 steps passed and four failed::

    PASS route-band (4792 s)
    PASS signoff-band (1456 s)
    PASS route-top (4392 s)
    FAIL signoff-top (1375 s)
    FAIL  record       16 of 17 items passed, 0 s
    PASS drc-extra-top (5373 s)
    PASS check-levels-band (2 s)
    FAIL check-levels-top (2 s)
    PASS check-topmetal2 (2 s)
    PASS scan-shift-band (32 s)
    PASS scan-shift-top (124 s)
    PASS scan-shift-bad (49 s)
    PASS flat-timing (183 s)
    PASS margin-cones (1 s)
    PASS flat-timing-fast (185 s)
    PASS flat-timing-bad (149 s)
    PASS reset-xprop (32 s)
    PASS reset-xprop-routed (58 s)
    PASS reset-xprop-routed-bad (54 s)
    PASS loop-latency (13 s)
    PASS workload-compare (461 s)
    PASS workload-compare-bad (3 s)
    FAIL handoff (150 s)
    FAIL handoff-bad (9 s)
    PASS check-spares-band (4 s)
    PASS check-spares-top (7 s)
    PASS check-spares-bad (57 s)
    signoff: 22 passed, 4 failed

The partition, built from an empty folder, differs a little from run
band-13, which was built stage by stage while the flow changed: setup
+0.098 ns against +0.126 ns, on the same input port's budget
(``err_data[2]`` to ``u_lms.factor_i[7]``), hold +0.0807 ns, 27,387
placed cells, 1,385,209 um of wire, 17.91 mW; its sign-off passed, the
record check included (within 2% of run band-13's figures, and 2% of the
period for slack).

The top, built from synthesis with the partition's final views, differs
from run top-13c, which kept run top-13's placement and tree: 192
broadcast diodes and 1,295 repeaters before global routing (190 and
1,302), a detailed route clean after eight passes, one antenna round
(63 diodes). Its sign-off passed every check but the record: the count of
excepted endpoints, which the record compares exactly, was 7,138 against
run top-13c's 7,140. The two builds' diodes differ (63 and 69 in the last
antenna stage), and a diode on a reset net is an endpoint (top-13c's
shift-mode setup ends at ``antenna_fix_1_9/A`` from ``rst_n``); which two
endpoints differ was not traced. The same database was then
signed off again in the clone with ``--record`` (26 min 1 s, six
threads), which passed and wrote its figures; they are committed in
commit 295930b::

    SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C 2.1015 ns (at least 0), u_reg_bridge.negate[3]$_DFFE_PN0P_/Q to u_error_former3/w0_q[16]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.07997 ns (at least 0), spare_g44_flop_1/Q to u_error_former2/w2_q[6]$_DFF_PN0_/SCD

With that record, the release bars (``make release-verdicts``, five cores
each, in folders of their own) gave::

    irc_band release: SIGNOFF PASS irc_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    irc_top release: SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, rebuilt, faults

in 26 min 19 s. The four failed steps: the top's first sign-off (its
record, above); ``check-levels-top`` on the top's utilization, 0.482,
which is in ``signoff/pending``; and ``handoff`` with ``handoff-bad``. The
partition's hand-off views passed 36 of 38 items: read alone in OpenSTA,
its netlist, SPEF and hand-off SDC give setup +0.1065 ns at the slow
corner in both modes where sign-off reads +0.0982 ns, 8.3 ps apart
against the check's 5 ps. The hand-off SDC counts the port budgets from
one reference register chosen over the three corners, where sign-off
takes one a corner, and the partition's worst path is on an input port's
budget (``err_data[2]``); on run band-13 the two agreed within 5 ps and
all 38 items passed. ``handoff-bad`` starts from those views and stopped
with them. The top's hand-off views were not reached in that step.

The own checks' figures in the release run: scan shift through every
chain of both levels (the top's nine chains, 1,318 flops in the longest),
flat timing +0.261 ns and +0.266 ns at the slow corner and +4.307 ns and
+0.080 ns at the fast one, eight setup endpoints under 0.4 ns in one
cone (the tap registers' products, four copies, +0.261 ns), the routed
four-state check 10 of 10 items, loop latency 11 cycles, the stream
comparison 97,600 samples over 33,888 cycles with 0 mismatches, and
``check-spares`` 343 and 431 items with the farthest logic cell at
125.2 um and 143.8 um, all ten faults caught.

What was not run
----------------

- The hand-off views' faults (``handoff-bad``) and the top's hand-off
  views in the release run, since the partition's views stopped the step
  (above); both passed on runs band-13 and top-13c.
- The stricter antenna reading of the release run's top; it was read on
  runs top-13c and top-13e.
- A clean build and a whole sign-off of the top's flow after the release
  (the two margins of runs top-13d and top-13d2 and the diodes of run
  top-13e together); each was judged on its own run by three of
  sign-off's checks.
- Why one gate beside its diode and one gate inside partition 0 stay over
  200 in run top-13e's stricter reading.
- CI ran on commit 295930b on a clean clone with an empty HOME: 18 of 18
  steps in 13 min 18 s; it does not reach the top's routing stages.
