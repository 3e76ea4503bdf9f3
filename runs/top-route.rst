Top back end
============

The top went from its clock tree through global and detailed routing,
antenna repair, one ECO round and the GDS stream with the project's own
stages (``make route-top``), against the views of the routed partition.

Global route
------------

Run top-cts (commit f7517f6) ended its global route after 50 rounds with
about 800 edges over capacity, and a later try was stopped after 12 minutes
of rounds that each restarted when the router dropped one more clock net's
non-default rule. The congestion report of a short run on the same
database (five rounds, ``global_route -allow_congestion``) showed two
places:

- under partition 1, x 1,600 to 1,800 um, in the south strip's top rows:
  the clock tree's upper levels and its delay buffers (seven
  ``sg13g2_buf_16`` in a row at y = 185 um, just below the partition's clock
  pin), error former 1 and error-power unit 1;
- straight through partition 0 at x = 800 um, from y = 200 to 1,250 um:
  about eight nets between the south strip and the accumulator logic in the
  north strip (``cfg_we``, the accumulator's address registers and a
  clock-tree branch), which the router carried over the partition's
  obstruction instead of round it.

Only 99 nets run between the strips (a count on the clock-tree database),
against several hundred vertical tracks in the west column and the three
channels, so the second item is the router's
doing, not a lack of tracks. The same run without diodes at the partitions'
pins overflowed as well, so the partition antenna diodes are not the cause.

========================= ============== =============== ==============
figure                    top-cts        top-grt-nondr   top-grt
========================= ============== =============== ==============
clock non-default rules   kept           removed         removed
layer reductions          0.3 all        0.3 all         0.15 all
rounds to no overflow     not in 50      49              19
overflow                  about 800      0               0
wire length (m)           n/a            3.89            3.07
global route time         stopped        9 min 36 s      1 min 51 s
========================= ============== =============== ==============

Run top-grt-nondr is a global route of the clock-tree database alone (commit
none); run top-grt is the flow's stage on the same database with the
committed settings. Without the tree's non-default rules, which double the
clock wires' spacing, the router cleared the overflow, but it sent the
north-south nets round partition 0 and near the router's capacity each
incremental route after the repairs took over 30 minutes. With reductions of
0.15 on every layer in place of 0.3 the route came out at 3.07 m, close to
the 3.11 m of a three-round route of the same database that still had
overflow, before the router starts on detours. The top's cells
fill about a fifth of its core (check-levels), so detailed routing has room
outside the strips' busiest stretches.

The repairs after global routing now estimate the nets that they change by
placement (``GRT_REPAIR_ESTIMATE``), and the router's incremental mode
starts before them so that it learns of every new net; the first attempt in
the other order stopped with a segmentation fault in the router's net
callback. A buffer that the repair put over partition 0 needed more than
the legalizer's default reach, so the top's legalization after the repairs
may move a cell as far as placement may (``GRT_DPL_MAX_DISPLACEMENT``).

After global routing (run top-grt): setup +0.715 ns, hold -0.117 ns on seven
paths from partition 3's ``cfg_rdata`` outputs into the register bridge.
The partitions' clock pins are reached at 1.62 ns at the fast corner and the
top's registers at 3.26 ns: the tree balances the partitions' pins against
the registers through their views, and the views' clock-to-output (1.28 ns)
does not cover the whole difference.

Detailed route and antennas
---------------------------

Detailed routing of the top (run top-grt's database, six threads) took
27 minutes and ended with no violation after five rounds: 12,216, 3,873,
3,531, 100 and 0. The last round, the router's guide-tile round, ran for
5.5 minutes on one thread. The route has 2.59 m of wire and 204,695 vias,
and 48 nets break the antenna rule, most of them long nets into the
partitions' pins (``err_data``, ``ref_data``) and the strips' links.

The antenna stage put diodes on them and routed again. Its first two
rounds went from 1,209 violations to 92, and the guide-tile round then ran
on one worker for over 30 minutes without finishing, with the router's
seed at 1, 2 and 3 alike (run top-antenna). The stack showed that worker
still building its design-rule checker's view of the pins. The top's final
stage therefore takes the detailed route as it stands, without the
antenna stage and without the ECO round that was planned for its hold
misses, since an ECO round routes in the same way.

ECO
---

The top's first ECO round, from the detailed route, took setup from
-1.436 ns to -0.939 ns and hold from -0.239 ns to +0.023 ns with 254 hold
buffers, and the second round, which only cuts nets over their slew or load
limits, cut three nets and left -0.941 ns (run top-eco-1, the flow's own
extraction). The worst path is the register bridge's read path from its
captured address through the read multiplexer into ``answer_value``, a path
that crosses the strip to the partitions' answer registers and back through
nets of up to 300 fF driven by ``sg13g2_buf_2``::

    8  0.302  0.792  0.817   9.463 v place4690/X (sg13g2_buf_2)
    1  0.299  0.950  0.754  10.704 ^ place4624/X (sg13g2_buf_2)
    1  0.157  2.022  1.840  14.502 ^ _1353_/Y (sg13g2_a22oi_1)

The round's repair had judged this path at -0.121 ns on its estimates, so
the routed wires of these nets are far longer than their Steiner trees.

These runs used the partition's views of run band-eco-est. When the views of
run band-eco2 came, the flow rebuilt the top from its floorplan, since the
floorplan stage reads the views (run top-final).

The top against the final partition views
-----------------------------------------

Run top-final rebuilt the top from its floorplan with the views of run
band-eco2 (commit 844860d flow, one change after it: the partition's GDS
is now merged into the top's). Its global route cleared the overflow with
3.04 m of wire in 41 s of rounds, and detailed routing took 15 minutes
with no violation and 2.57 m of wire. In the flow's own extraction:

========================= ========== =========== ===========
figure                    routed     ECO round 1 ECO round 2
========================= ========== =========== ===========
setup WNS (ns)            -2.308     -1.183      -1.204
hold WNS (ns)             -0.059     +0.066      +0.065
antenna violations        n/a        72          72
========================= ========== =========== ===========

The first round added 194 hold buffers and moved 12 registers off trunk
nets; the second, which only cuts nets over their limits, left setup as it
was. Eleven endpoints miss, all of them the register bridge's read path
described above, now through a net of 380 fF on an ``sg13g2_buf_2``. The 72
antenna violations are the detailed route's, left alone by the top's ECO
rounds (``ECO_ANTENNA_REPAIR = 0``). The GDS merges the partition's.

Sign-off
--------

Run top-final is the whole sign-off run on that database (``signoff run
signoff/irc_top.toml``, patience 4). Timing is read with the partitions'
views as given, not flat:

========================== ================================================
check                      result
========================== ================================================
setup, func, slow          -1.204 ns, 11 of 7,849 endpoints, all into
                           ``u_reg_bridge.answer_value``
hold, every corner, mode   met, +0.068 ns at the fast corner
port-register skew         0.694 ns at the slow corner (0.5 allowed), 12 of
                           269 port registers
antenna                    72 nets over the ratio, up to 516 on
                           ``cfg_wdata[23]``
electrical                 ``scan_in[5]`` reaches logic without a port buffer
equivalence, macros        8 partition ``scan_in`` pins stitched by the flow
crossings                  85 unlisted; listed since, 8 of 8 pass (run
                           top-crossings)
rtl                        the same 8 scan pins; 106 registers' next states
                           undecided beside them
LVS, IR drop               pass
bench, coverage, mutants,  pass
gate-level simulation,
grid, routing, power
DRC                        not finished after over an hour in the first
                           run; a second whole run on the same database
                           found 8 M4.d markers (Metal4 minimum area), each
                           a via-stack patch of a partition's ``scan_in[0]``
                           route whose via pads the streamed GDS has and the
                           deck's input lacks; its latch-up and well rules
                           ran for over four hours
========================== ================================================

The register port's crossings had no ``[[crossing]]`` entries, since the
earlier top runs had stopped before sign-off. They are the request and
acknowledge synchronizers, the held address, write data and read data, and
the two reset synchronizers, with the ``clk`` reset also clearing the
acknowledge synchronizer at the ``reg_clk`` end.

Own checks on the routed top
----------------------------

- Scan shift (run scan-top, ``make scan-shift-top``): all nine chains shift
  through the routed top and the partitions' routed netlists, chains 0 to 7
  with 1,257 or 1,258 flops each through one partition chain, and chain 8
  with the 83 ``reg_clk`` flops. SCAN SHIFT PASS.
- TopMetal2 spacing (``make check-topmetal2`` on the top's GDS): 33 wide
  polygons, no place under 5 um beside a line wider than 5 um over a run
  above 50 um. PASS.
- Levels (``make check-levels-top`` on 6_final): channels 29.76 um, aspect
  2.699:1 with the long side south, utilization 0.261 (FAIL, pending).
- Flat timing (run flat-top, ``make flat-timing`` and ``flat-timing-fast``):
  FAIL. The top's SPEF names its divider '|' and writes the slash inside
  the strip units' escaped flat names bare, so the first try left 25,619
  nets unannotated. The script now reads a copy with that slash escaped and
  the divider set to '/', and every net is annotated. Setup is -1.204 ns at
  the slow corner in ``func``, the register bridge's read path as at
  sign-off, and met in ``shift``. Hold misses by up to 0.270 ns (slow) and
  0.155 ns (fast); the ten worst paths of each corner run from
  ``chn_data`` and ``scan_in`` ports into the pin registers, with the
  launch clock taken through ``u_band0``'s tree, since the port budget's
  reference register now lies inside a flattened partition. Sign-off passes
  hold on the same database, so this is the script's port reference, still
  to be mended; no register-to-register path is among the worst.

Wire RC against the extraction
------------------------------

Run top-final's read path was judged at +0.706 ns after global routing and
came out at -2.308 ns once routed and extracted. The nets on it were routed
much as global routing had laid them (``net4635``: 853 um of Metal5 and
233 um of Metal3 against 864 and 252 um in the guides), but the estimate
gave them 0.13 pF where the extraction gave 0.32 pF. A least-squares fit of
each routed signal net's extracted capacitance to its length on each layer
and its via count (``scripts/fit_layer_rc.py``, 8,330 nets of run
top-final, nominal extraction) gives, per um:

========== ============= ============= ============= =============
layer      platform C    top fit C     partition     fit R (ohm)
           (fF)          (fF)          fit C (fF)    both levels
========== ============= ============= ============= =============
Metal2     0.169         0.147         0.164         0.43 to 0.44
Metal3     0.183         0.192         0.169         0.44
Metal4     0.166         0.176         0.174         0.44
Metal5     0.086         0.194         0.154         0.44
========== ============= ============= ============= =============

and 20.1 ohm a via, the kit's value. The platform's Metal5 capacitance is
under half of what signal nets on Metal5 read here, and its wire resistance
(2.5 ohm/um on Metal2) six times the extracted. Each level now reads its own
fitted values (``flow/<level>/layer_rc.tcl``, generated from runs top-final
and band-eco2) after the platform's. On run top-final's global-route
database the read path's nets then read 0.23 to 0.28 pF and the stage's
WNS -0.97 ns, the miss that routing showed.

Preview of the changed flow (run top-rc-preview)
------------------------------------------------

The flow's changes of this round were run through the top against the same
partition views as run top-final (band-eco2), four threads, commit 96c8077
through the first ECO round (its second round ran the explicit diodes of
commit 2f53c69 and stopped, see below): the fitted wire RC, the partition-first
scan chains with the partitions' scan inputs tied to the scan pins in the
RTL, a port buffer on every scan input, diodes for the routed input's
antenna violations inside the ECO, and the port registers' clock ECO.

========================= ============== ===================
figure                    top-final      top-rc-preview
========================= ============== ===================
global route WNS (ns)     +0.706         -1.083
routed WNS (ns)           -2.308         -0.727
routed hold (ns)          -0.059         +0.061
after ECO round 1 (ns)    -1.183, +0.066 -1.024, -0.189
antenna nets (sign-off)   72             49
========================= ============== ===================

Global routing now shows the misses that routing brings, and the routed top
starts 1.6 ns nearer. The ECO's first round then lost 0.3 ns: its hold
repair put delay cells on nets that also carry setup-critical paths (five
``sg13g2_dlygate4sd3_1`` on error former 1's ``a_swap``, whose scan
successor is clocked 1 ns later), and the moves of registers off trunk nets
and the clock-net splits shifted arrivals. Its second round stopped when
three buffers that cut long nets across a partition found no row within
the legalizer's default reach (DPL-0036); the ECO now legalizes with the
level's ``GRT_DPL_MAX_DISPLACEMENT``. ``repair_antennas`` inside the ECO
gave diodes to 20 of 50 violations and left 49; the ECO now puts one
``sg13g2_antennanp`` beside each violating gate pin of the report (51 on
the first round's result, where the second round then stopped); the
preview's GDS is the first round's.

Sign-off on the preview, stopped after its first ECO round (``signoff run
--only slack,clocks,electrical,antenna,equiv,rtl,crossings`` on a copy of
the configuration that names this build):

- equivalence and rtl pass: the partitions' scan pins now match the RTL, and
  the 106 undecided registers of run top-final are gone (96 compare points
  rest on the random runs, as the check allows for rtl);
- ``port_buffers`` passes; crossings 8 of 8;
- setup -1.024 ns (62 endpoints), recovery -0.629 ns (41), hold -0.189 ns
  at the slow corner (9, into a memory capture register's scan input),
  port-register skew 0.615 ns (36 of 272), clock slew 278 ps on 7 pins and
  3 nets over 300 fF: the second ECO round, which cuts long nets, did not
  run.

The preview is therefore no improvement as a whole, and the top stays at
run top-final. The top is to be rebuilt against the partition of run
band-rc with the ECO's hold repair kept off setup-critical nets.

Against the signed-off partition (run top-next)
-----------------------------------------------

A first build of the top with the flow of commit 00d3bf8 against the views
of run band-rc (run top-next-cts-stop; ``make -f flow/flow.mk
LEVEL=irc_top``, 8 threads, its own build folder) placed the top with +1.596 ns of setup and then stopped in the
clock-tree stage: the tree builder's repair of long clock nets
(``-repair_clock_nets``) put a buffer, ``wire6228``, inside a partition's
footprint, and legalization failed on it (DPL-0036), with the default reach
and with placement's 500 x 450 um alike.

Clock tree. Trial trees on that placement, each built by
``clock_tree_synthesis`` in a session of its own and timed on placement
estimates (slow corner, latest arrival), gave:

==================================== =========== ============= ===========
trial                                partitions' registers,    port
                                     clock pins  mean (range)  registers
==================================== =========== ============= ===========
repeaters every 100 um (kit.mk)      3.39-3.49   5.88 (5.45-   5.46-6.25
                                                 6.55)
partitions' pins off the tree        n/a         8.25 (6.54-   6.55-8.69
                                                 8.81)
``-no_insertion_delay``              3.91-4.33   4.58 (3.65-   3.65-4.85
                                                 5.58)
repeaters every 200 um               2.79-3.04   5.42 (5.00-   5.01-5.79
                                                 6.05)
repeaters every 300 um               2.62-2.87   5.26 (4.85-   4.85-5.64
                                                 6.11)
==================================== =========== ============= ===========

The tree builder reads the partitions' clock latency from their views
(1.33 to 2.39 ns at the slow corner) and clocks their pins that much ahead
of the registers, as the plan asks; without the views' latency the
partitions' registers would trail the top's by about 2 ns. Taken off the
tree, the partitions leave the registers' tree deeper, not shallower.
``-balance_levels`` changed nothing here (at 200 um, with and without). The top now spaces its trunk
repeaters 300 um apart (``CTS_BUF_DISTANCE``), and any tree cell left over a
hard placement blockage is moved out beside it before legalization
(``EVICT_FROM_BLOCKAGES``; 53 cells, a few microns each). The setup repair
at global routing crashed the router when it removed a buffer (signal 11 in
``GlobalRouter::removeNet``), so the top's runs it without buffer removal.

With these (commit 4245ddf), from the same placement:

====================== ========= ========= ==========
stage                  WNS (ns)  TNS (ns)  hold (ns)
====================== ========= ========= ==========
clock tree             -0.147    -0.355    +0.076
global route           -0.113    -0.299    +0.069
detailed route         -0.256    n/a       +0.015
====================== ========= ========= ==========

Global routing had no overflow (3.07 m of wire), and detailed routing ended
with no violation after 37 minutes. The routed figures are the flow's own
extraction.

ECO rounds. The first round (repair: the routed input's antenna diodes, the
memories' clock delay cells, the port registers' clock step, 51 clock leaf
nets split, slews, loads and setup) and the second (limits: long wires on
failing setup paths and over their limits, recovery) were run in several
forms from the same routed database, each judged by sign-off's timing,
clock, electrical and antenna checks (``--only``, each with its own
``--out``) before the whole run:

=================== ======================================= ========= ========= ========== ========= =======
run                 ECO                                     setup     hold      recovery   electr.   antenna
                                                            (ns)      (ns)      (ns)       misses    nets
=================== ======================================= ========= ========= ========== ========= =======
top-next-routed     none (final from the detailed route)    -0.256    met       -0.156     81 pins   47
top-next-eco1       first round only, hold in it             -1.717    -0.516    -0.259     42 pins   56
top-next-200        both, hold in the second, cuts at 200   -1.737    -0.468    -0.298     0         5
top-next-hold       as above, hold first in func mode       -1.673    -0.466    n/r        n/r       n/r
top-next-eco2       as above, cuts at 600 um                -0.530    -0.378    -0.264     1 pin     14
=================== ======================================= ========= ========= ========== ========= =======

(top-next-hold's figures are the flow's final report; "n/r" marks a check
not run on it. Run top-next-eco1's first round ran with the port-register
step of commit b50b59a before that commit added the ECO's eviction of cells
over the partitions, so its commit stands as "none".) Without the ECO the read path misses by 0.256 ns, but the
port registers (skew 1.07 ns) and 81 pins over their slew or load limits
fail, and the clock slew reaches 414 ps. The first round alone took the
register bridge's read path from -0.256 to about -1.7 ns: its repairs made
nets of the path longer once routed again (``net4309``, 650 um between its
pins, came out at 1.14 pF), and its hold repair, timed on placement
estimates of the clock nets that it had just split, put delay cells on
paths whose routed hold slack then stood at +1.1 ns. Hold now waits for the
second round (``ECO_HOLD_ROUND``), which times the first round's routed
clock nets, and is first repaired there in the functional mode
(``ECO_HOLD_FUNC``). The second round's cuts every 200 um (``sg13g2_buf_4``
stages of about 0.25 ns at the slow corner) were slower than the uncut wire;
every 600 um they give -0.530 ns. The eight valid flops of the pin stages,
0.6 to 1.1 ns early on shallow leaves, got a delay cell each ahead of their
clock pin, and port-register skew passes.

Run top-next-eco2 is the last row: the flow of commit f564bb7
(``ECO_MAX_WIRE`` given on make's command line for its second round before
that commit set it in the top's configuration), 8 threads up to the first
ECO round and 7 for the second round and the final stage; its whole
sign-off run ended ``SIGNOFF OPEN`` with hold -0.378 ns on 10 scan inputs of
the accumulator's memory capture registers, which the second round's hold
repair had reported met on its estimates.

Last hold stage. Run top-next adds a scripted stage on that routed database
(``flow/scripts/hold_fix.tcl``, stage 5_6_hold, commit 1013705, 8 threads):
on its own extraction, in the functional mode, every endpoint under 0.08 ns
of hold at the slow or the fast corner, with setup to spare at the pin
(over 8 ns on all of them), gets ``sg13g2_dlygate4sd3_1`` cells between pin
and net, placed at the register, and only their nets are routed again. 14
endpoints took 15 cells, in a stage of six minutes. Hold then passes at
every corner in both modes; setup moved from -0.530 to -0.566 ns and the
antenna nets from 14 to 15.

Sign-off of run top-next (``signoff run signoff/irc_top.toml --record``,
whole run, 36 minutes): ``SIGNOFF OPEN``, 26 checks pass and every miss
stands in ``signoff/pending``. Excerpt of its summary:

=============== ======================================================
check           result
=============== ======================================================
equiv, rtl      pass (rtl: 96 of 11,754 compare points rest on 20,000
                random cycles)
crossings       8 of 8
drc             0 markers; the kit's main rules (``extra_rules =
                false``); the partitions as black boxes passed in run
                band-rc
lvs             11 of 11
ir              0.097% (1.16 mV)
power           94.4 mW in the workload (68.1 mW in the memories and
                partitions' views)
clocks          port skew 0.476 ns (at most 0.5); clock slew 225 ps at
                the typical corner on 8 pins (at most 150)
slack           setup -0.566 ns (22 endpoints), recovery -0.262 ns (8),
                det_valid[3] -0.005 ns; hold +0.070 ns fast, +0.100 ns
                typical, +0.174 ns slow, in both modes
electrical      one pin at 301.7 fF (at most 300); slews pass
antenna         15 nets
=============== ======================================================

The project's own checks on the same database: scan shift passes on all
nine chains (1,257 or 1,258 flops on each ``clk`` chain through its
partition, 83 on ``reg_clk``); TopMetal2 spacing passes (33 wide parts);
check-levels gives a utilization of 0.263 and passes the channels (29.76 um)
and the aspect (2.699:1); flat timing (port budgets from the top's own
registers) gives setup -0.602 ns, the reset's recovery into partition 3's
registers, and passes hold (+0.121 ns slow, +0.037 ns fast).

What limits the top now, from these runs: the first ECO round's reroutes
lengthen nets of long paths (the read path loses 1.4 ns there); the
memories' early clock branch hangs on the clock port's net, so the memories
lead the registers by about 2.75 ns instead of 0.7 ns and the port drives
about 0.8 pF; and the ECO's hold repair, timed on estimates, left the
accumulator's capture registers' scan inputs to the last stage. The next
build is to
take the memories' branch from the tree at the planned lead, put a buffer
at the clock port, and keep the first round's repairs off routed nets that
they do not need to change.
