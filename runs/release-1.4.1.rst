Release 1.4.1
=============

Release 1.4.1 is release 1.4 with diodes at the partitions' and memories'
pins, a partition abstract that claims no diffusion on its pins, the
stricter antenna reading as a check of ``make signoff``, and the top's
spare flops' resets voted again on its routed database. The RTL, the
constraints and both floorplans are release 1.4's.

The two flops over the antenna limit
------------------------------------

The stricter antenna reading of release 1.4's top GDS (run
release-14-top) flagged ``u_error_former0/u_own.data_out[27]`` (333.66) and
``u_error_former1/u_own.data_out[30]`` (247.76), both on Metal4 and both
on partition outputs. Both levels were built again at commit cdf59f4
(runs band-141-base and top-141-base, eight threads; the top's flow read
+2.329 ns, release 1.4's figure) and the first flop's net read from the
databases (OpenROAD's Python, wire paths by layer):

- In the partition, ``out_data[27]`` leaves its pin on the south edge on
  Metal4 and Metal3 and reaches its driver, an ``sg13g2_buf_4`` 870 um to
  the north, only after Metal5 jogs at 267 um. On Metal4 the pin's own
  piece holds that wire and no driver.
- In the top, the net's diode ``driven_diode_76`` was legalized 44 um from
  the flop and joined to the flop's piece only through two Metal5 jogs.
- The partition's abstract gave each pin the diffusion of every driver and
  diode on its net, so the flow's antenna check and sign-off's counted the
  partition's driver on Metal4 and passed the flop.

Changes
-------

- Diodes before global routing (``flow/scripts/macro_diodes.tcl``): in
  the partition, at each memory input that logic drives (212); in the top,
  8 um south of each partition input (472) and output (404), beside each
  gate input on a partition output's net (573), and at each memory input
  that logic drives (282). Inputs that a tie cell drives have the tie
  cell's diffusion beside them.
- The partition's abstract claims no diffusion on its pins
  (``flow/scripts/partition_antenna.py``), so the top's antenna stages
  read the gates on partition nets with the top's own diodes alone. The
  last antenna stage of run top-141a gave 41 gate pins a diode more in one
  round; the partition's first antenna stage 37 in two.
- The stricter reading (``make strict-antenna-band``,
  ``make strict-antenna-top``) fails on any gate shape at 200 or over, and
  ``make strict-antenna-bad`` on a generated GDS whose inverter's diode only
  Metal3 joins; all three are steps of ``make signoff``, the bad case runs
  in CI too.
- The diodes and the repairs after the chain stage moved the flops around
  the top's spare groups, and the spare check of run top-141a failed one
  item: ``g14/reset``, ``spare_g14_flop_1`` on ``control_rst_n``, the
  source of 3 of its 8 nearest flops where ``accum_rst_n`` had 5. The vote
  now lives in ``flow/scripts/spare_resets.tcl``; the chain stage calls it
  as before (both levels' ``3_2_chains.odb`` byte for byte the same), and a
  last stage of the top, ``5_9_resets``, votes every spare flop again on
  the routed database and routes the reset nets that change: 45 spare
  flops moved, mostly to another leaf of the same reset tree, 66 nets
  routed again, no router or antenna violation (run release-141-top).

Builds
------

The partition (run release-141-band) was built on the branch's flow at
eight threads, from release 1.4's placed and clock-tree databases of run
band-141-base, which the changed files do not reach (the diodes come at
global routing). The top was built on it (run top-141a) and its last stage
added by itself (run release-141-top, the same database up to
``5_7_antenna``).

Results
-------

Sign-off with ``--record`` (partition six threads, top seven)::

    SIGNOFF PASS irc_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst paths::

    setup/func/slow_1p08V_125C 2.2725 ns (at least 0), u_reg_bridge.negate[2]$_DFFE_PN0P_/Q to u_error_former2/w0_q[16]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.085992 ns (at least 0), u_accum.ram_wdata[0]$_DFF_PN0_/Q to u_accum.u_ram_a.u_macro/A_DIN[0]

=============================== ================ ================
figure                          release 1.4      release 1.4.1
=============================== ================ ================
partition setup, hold (ns)      +0.098, +0.081   +0.237, +0.0717
partition power (mW)            17.91            17.92
partition placed cells          27,387           27,579
top setup (ns)                  +2.329           +2.273
top hold (ns)                   +0.0902          +0.0860
top power (mW)                  95.31            96.35
top wire length (um)            2,225,720        2,253,950
top IR drop                     0.082%           0.088%
top placed cells                31,028           32,076
top cell area (um2)             542,823          551,068
top utilization                 0.486            0.494
stricter antenna reading        top: two flops   no gate shape on
                                over 200         either level
top spare items                 432 of 432       432 of 432
=============================== ================ ================

The stricter antenna reading (``make strict-antenna-band`` and
``make strict-antenna-top``) listed no gate shape at all on either level:
the partition in 259 s on three threads, the top's final GDS in 641 s on
three threads (and run top-141a's in 637 s). Its bad case failed as it
must, on the two gate shapes of the inverter whose diode only Metal3 joins
(248.80). The kit's own deck run by hand on that case flags nothing.

A first sign-off of run top-141a, started beside the partition's, failed
its DRC, LVS and levels checks, because no run of the partition had yet
judged its GDS, so the partition was read flat; run after the partition's,
the top passed. A first version of the last stage, which voted by net,
moved 45 spare flops and put 14 loads on one reset leaf, and sign-off's
fanout check failed 29 pins; the stage now keeps a flop's reset when its
source wins (commit 8575572).

The steps of ``make signoff`` ran one at a time: all 29 on run top-141a
(27 passed; the top's utilization, 0.494, pending, and the spare check's
``g14/reset`` failed), then on run release-141-top those that read the
top's last stage: the level check (only the utilization fails), the spare
check (432 of 432), the scan shift of the top's chains, flat timing at
both corners (setup +0.272 ns, hold +0.090 ns slow, +0.082 ns fast), the
margin cones (12 endpoints in one cone), the routed four-state check (10
of 10), the hand-off views (46 and 48 items), the stream comparison
(97,600 samples, 0 mismatches) and the stricter antenna reading. The
bad inputs ran on run top-141a and are not affected by the last stage.

The release bars (``make release-verdicts``, six threads each)::

    irc_band release: SIGNOFF PASS irc_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    irc_top release: SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, rebuilt, faults

CI (``.ci/run`` on a clean clone of commit 25a866f with an empty HOME):
23 of 23 steps in 6 min 44 s.

.. image:: irc_top_final_1.4.1.png

The routed top of run release-141-top with the diodes at the partitions'
pins, beside the gates on their outputs and at the memories' inputs in red
(``flow/scripts/picture.tcl`` with ``PICTURE_STAGE=6_final`` and
``PICTURE_MARK="input_diode_* output_diode_* driven_diode_* memory_diode_*"``,
then ``flow/scripts/picture.py``).

Not run
-------

- ``make signoff`` as one command on the release.
- The top's DRC with the kit's extra rules on run release-141-top's GDS;
  it passed on run top-141a's, whose layout differs by two reset nets.
