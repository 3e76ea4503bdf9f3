Release 1.1 outline
===================

Release 1.0's top was 8.8% over its die-area goal because the upright bank
memory (784.48 um) set the partition's width. Release 1.1 turns the
single-port memories, whose views allow R90, at both levels. The outline is
derived in the design specification (section *Floorplan*). All trials and builds below ran with the same synthesized
netlists as release 1.0, the partition with eight threads and the top's
trials with four.

Partition trials
----------------

Each trial is the partition's placement and the flow's outline trial, a
global route of that placement with ideal clocks at the slow corner
(``make -f flow/flow.mk outline-trial``).

- *band-t1*. The bank memories stand turned in the north-west, A at R90
  and B at MXR90 with a band of 100 um between them, the delay line lies
  upright under them, and the main logic fills a column of 392 um east of
  the memories and a strip of 112 um along the south edge. Placement missed
  setup by 0.921 ns (the FIR's output registers sat at the ports, 400 um
  from the FIR), and global routing ended with 22,470 overflows at
  -7.069 ns. The band opened only into the 11 um gap above the delay line,
  so the bank's traffic crossed memory B, where global routing finds almost
  no room: 0 to 8 horizontal tracks a 7.2 um tile on Metal5, and none on
  the layers below. Release 1.0's global route took no wire over any
  memory either.
- *band-t2*. The same pair moved to the south-west with a band of 140 um,
  the delay line in the north-west, and a strip of 28 rows between them
  that joins the band to the east column. The ports moved under the column.
  Placement met setup (+0.104 ns), but global routing still ended with
  19,927 overflows at -10.373 ns, because the placer put the taps beside
  the band in the column, across memory B, and the route went straight
  over B.
- *band-t3*. Memory A at R90 in the south-west corner with its pins east,
  memory B at MXR90 in the south-east corner with its pins west, and the
  main logic between them, 472.5 um wide and open to the strip under the
  delay line. The ports are on the south edge between the memories. Setup
  +0.160 ns at placement; global routing with no overflow, 1.757 m of
  wire, and -1.049 ns with ideal clocks (-0.861 ns for release 1.0's
  partition in the same trial, run band-rc-trial).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           57622         37516           65.11%             0 /  0 /  0
    Metal3          100440         50970           50.75%             0 /  0 /  0
    Metal4          137995         66919           48.49%             0 /  0 /  0
    Metal5          189809         26307           13.86%             0 /  0 /  0

The worst path of band-t3's trial runs from a tap register through the
tap's fan-out to a conjugate product register, as in release 1.0.

The detailed router's pin access on band-t3's placement found every memory
pin reachable (``#macroNoAp = 0``; 1,457 planar access points, none by
via), and every connected signal pin of memory A (R90) and of the delay
line has an access point. The router writes no access points back for
memory B (MXR90), so its pins are covered by the router's count alone. In
band-t1 memory A's pin column lay between two Metal2 tracks, and 133 of its
pins had none on the routing grid (DRT-0418); each memory is now placed so
that a track runs through its pins.

A query of band-t3's grid found every supply stripe of the three memories
under a via from Metal4.

Top trials
----------

The top's trials read the partition's views estimated from band-t3's
placement.

- *top-t1*. The west column holds both turned accumulator memories facing
  each other across a 100 um band, with the capture registers fixed level
  with their pins and the tie cells put back beside their pins after global
  placement. Global routing has no overflow, but setup with ideal clocks
  was -0.221 ns: at a placement density of 0.60 the placer spread error
  former 0's half-band logic 650 um west of its registers.
- *top-t2*. Placement density 0.70. No overflow and +1.046 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - top-t1
     - top-t2
   * - die (um2)
     - 7,147,058
     - 6,498,876
     - 6,498,876
   * - global-route overflow
     - 0
     - 0
     - 0
   * - busiest strip cut
     - 63%
     - 56%
     - 57%
   * - setup at global route, ideal clocks (ns)
     - +1.533
     - -0.221
     - +1.046
   * - wire length at global route (m)
     - 2.90
     - 2.80
     - 2.48

In top-t2 the worst memory output carries 10.2 fF against its limit of
64 fF, with 0.080 ns of slew, every tie cell sits in the band, and the
placement check passes. Its clock-tree stage, run as a trial, gave the
memories a lead of 0.802 ns against the planned 0.7 ns.

Builds
------

*band-t3-build* is band-t3's partition built to GDS with the flow of
commit f7ce504 in 70 minutes. Detailed routing ended with no violation, but
sign-off failed on setup, hold and antennas::

    fail setup/func/slow_1p08V_125C: -0.45843 ns (at least 0), u_lms.tap_register[2].value[10]$_DFFE_PN0P_/Q to u_fir.product[197]$_DFF_PN0_/D; 5 of 3551 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.03469 ns (at least 0), u_bank.u_ram_a.capture[31]$_DFF_P_/Q to u_bank.holding[31]$_DFF_PN0_/D; 7 of 3551 endpoints miss
    fail nets: 4 nets break an antenna rule: ... bank_word[26] on Metal4 at hold_fix_24/A (ratio 225.41, at most 200.00) ...

The first ECO round had repaired setup to +0.159 ns on its estimate, but
its legalization moved unchanged cells, and after its route the second
round read -1.282 ns on the tap registers' long fan-out nets. The hold stage
repaired 27 endpoints to zero margin, and its own route moved seven others
up to 35 ps under it. Its new cells' nets carried the four antenna
violations.

*band-11* rebuilt the ECO stages from the same route (commit c721bd2): the
first round's legalization moves only new and resized cells, as the top's
does since run top-close, the hold stage repairs to a 50 ps margin, and a
last antenna stage follows it. The second round then started from
-0.181 ns instead of -1.282 ns, the hold stage found nothing under its
margin, and sign-off passed:

    SIGNOFF PASS irc_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

LVS passed with every memory supply pin joined, and the static drop was
0.03% on each supply. With the release bars the partition passes too
(30 checks).

*top-11* is the top of top-t2's outline built to GDS (commit b487bbd) with
the partition views of band-t3-build, in 57 minutes, and signed off with
those of band-11. Every check passed, DRC (the kit's main rules), LVS and
IR drop included; the run failed only on its pending row for the die-area
goal, which nothing failed under any more, and on the record of release
1.0's figures. With the row removed and the figures recorded, the top's
run ends ``SIGNOFF PASS irc_top: 30 passed``, and its run with the release
bars ``SIGNOFF PASS irc_top: 31 passed``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 partition
     - band-11
     - release 1.0 top
     - top-11
   * - die (um)
     - 1,064.64 x 1,149.12
     - 915.36 x 1,338.12
     - 4,428.00 x 1,614.06
     - 4,213.92 x 1,542.24
   * - die area (um2)
     - 1,223,400
     - 1,224,862
     - 7,147,058
     - 6,498,876
   * - aspect
     - 
     - 
     - 2.74
     - 2.73
   * - utilization (level check)
     - 0.675
     - 0.660
     - 0.284
     - 0.447
   * - setup / hold at sign-off (ns)
     - +0.114 / +0.003
     - +0.005 / +0.083
     - +1.687 / +0.081
     - +1.919 / +0.080
   * - power (mW)
     - 17.00
     - 16.40
     - 91.55
     - 87.43
   * - wire length (m)
     - 1.341
     - 1.407
     - 2.567
     - 2.147
   * - static IR drop
     - 0.11%
     - 0.03%
     - 0.06%
     - 0.08%
   * - placed cells
     - 26,572
     - 26,701
     - 29,282
     - 28,859

The top's power counts each partition at its own run's figure. The
partition's setup margin is 5 ps, on the same tap fan-out path that limits
every trial. Flat timing across both levels passes at both corners in both
modes (slow: setup +0.005 ns, hold +0.194 ns in ``func``; fast: hold
+0.080 ns).

Layout pictures: ``irc_band_place_1.1.png`` (band-t3's placement),
``irc_band_final_1.1.png`` (band-11, whose database release 1.1 rebuilt)
and ``irc_top_final_1.1.png`` (the top of run release-11b-top).

The stream comparison between the sky130 and the routed IHP netlists found
0 mismatches in 97,600 samples (33,888 cycles), and failed on its planted
sample. The hand-off views built from band-11 and top-11 pass 38 and 40
check items, and the partition's hand-off Liberty equals the view that the
top was signed off with to 0.0 ps at every corner.

The stricter antenna reading of the verification plan found eight gates
at 200.67 to 206.91 against 200 on these layouts. ``make signoff`` from a
clean clone, which rebuilds the top with band-11's views, is the run
record *Release 1.1*; its top differs from top-11 (setup +2.144 ns, hold
+0.081 ns, 87.02 mW).
