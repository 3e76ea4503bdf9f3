Lindau-IRC integration notes
============================

The image canceller is delivered as one hard block, ``irc_top``, for IHP
SG13G2. It contains four copies of the hardened partition ``irc_band``, one
per band, and 14 SRAM macros. It takes four 32-bit sample streams from the
channelizer, returns the corrected streams to the sweep detector six cycles
later, and is set up and read through a register port. The block runs on a
single supply and two asynchronous clocks.

Release 1.1 is commit 0b0b9ad. Its ``make signoff`` from a clean clone
(runs release-11b-band and release-11b-top, run record *Release 1.1*)
built both levels to GDS and signed both off: the top is 4,213.92 x
1,542.24 um (6,498,876 um2, within its die-area goal), its partitions
915.36 x 1,338.12 um, and both sign-off runs end ``SIGNOFF PASS``, with the
release bars too. The hand-off views were built from those databases and
pass their checks. Release 1.0 (commit 79dd55a) had the same pins, clocks,
resets and supply straps on a top of 7,147,058 um2.

Clocks
------

=========== ========== =========== ===================================================
clock       ``func``   ``shift``   notes
=========== ========== =========== ===================================================
``clk``     100 MHz    25 MHz      sample clock, streams and all processing
``reg_clk`` 25 MHz     25 MHz      register port only, asynchronous to ``clk``
=========== ========== =========== ===================================================

Both clocks enter on the west edge and are buffered inside the block. No
phase relation between them is needed. The only crossings are the register
handshake and the reset synchronizers.

Resets
------

================ ================ ========================================================
reset            domain           minimum length
================ ================ ========================================================
``rst_n``        ``clk``          4 ``clk`` cycles
``reg_rst_n``    ``reg_clk``      4 ``reg_clk`` cycles
================ ================ ========================================================

Both are active low, assert asynchronously and are released through a
two-flop synchronizer inside the block. The ``clk`` reset then passes one
release stage beside each partition, so the block's ``clk`` logic leaves
reset at the third ``clk`` edge after ``rst_n`` rises. They may be asserted and released in
any order. Both clocks must run while either reset is asserted and for
three ``reg_clk`` cycles after ``rst_n`` asserts, since the register
handshake's bounds count their edges. ``reg_req`` must be low when
``reg_rst_n`` is released.

While ``rst_n`` is asserted, ``det_valid`` is low and register requests wait,
except that an acknowledge already on its way can still complete its
transfer, whose write the reset has then undone.
While ``reg_rst_n`` is asserted, ``reg_ack`` is low and no request is taken.
After ``rst_n`` the init engine zeroes the tap banks and the accumulators,
512 entries at one per cycle. STATUS.INIT_DONE rises when it has finished,
and until then the samples pass through uncorrected.

A ``rst_n`` reset also clears all configuration, including every ADAPT and
NEGATE bit, so the host must set the block up again after it.

Streams
-------

``chn_valid``, ``chn_data``, ``det_valid`` and ``det_data`` are on the south
edge in the channelizer's bit-interleaved order (``chn_data[4*i+b]`` is bit i of
band b). Every bit has a register at its pin. The channelizer must present
``chn_*`` within 4.0 ns of the ``clk`` edge, and the detector gets ``det_*``
with 4.5 ns of the period left. There is no backpressure. The four
``chn_valid`` bits must be equal in every cycle, because the bands are blanked
together. A cycle in which they differ sets STATUS.MISMATCH, and the host
must then reset the block with ``rst_n``.

Register port
-------------

The port is a four-phase level handshake synchronous to ``reg_clk``, with a
budget of 20 ns each way outside the block.

============== ====== ===== ============================================
port           dir    width function
============== ====== ===== ============================================
``reg_req``    in     1     request level
``reg_we``     in     1     1 for a write
``reg_addr``   in     12    word address
``reg_wdata``  in     32    write data
``reg_ack``    out    1     acknowledge level
``reg_rdata``  out    32    read data, valid while ``reg_ack`` is high
============== ====== ===== ============================================

The host raises ``reg_req`` with stable fields, waits for ``reg_ack``, drops
``reg_req`` and waits for ``reg_ack`` to fall before the next request. The
register map, the commands and their outcomes, and what a reset does to a
transfer in flight are in the *Lindau-IRC interface specification*, sections
"Register port" and "Reset rules".

After each ``rst_n`` the host brings the block up as follows:

1. Poll STATUS until INIT_DONE is set.
2. Write DELAY and MU_SHIFT for each band, SEG_LEN and SEG_COUNT.
3. Choose NEGATE for each error former. With ADAPT off, run a sweep, stop
   it, wait for SEQ_BUSY to fall and read the error power. Clear the
   accumulators, wait for CLEAR_BUSY to fall, repeat with the NEGATE bit
   inverted and keep the setting with the lower error power. The overlaps cancel only with the right sign.
4. Write NEGATE, set ADAPT in each band and set RUN.

Test
----

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are low.
In ``shift`` both are high and both clocks run at 25 MHz. ``scan_mode`` is
static and routes each reset from its pin past its synchronizer.
``scan_en`` is also the test enable of every clock gate, and it holds the
memory enables off.

========== =========== ===========================================================
chains     clock       contents
========== =========== ===========================================================
0 to 7     ``clk``     one partition chain, then a segment of the top's flip-flops
                       (chain c runs through ``u_band(c/2)`` chain c mod 2)
8          ``reg_clk`` every ``reg_clk`` flip-flop
========== =========== ===========================================================

Every flip-flop is on a chain. Chains 0 to 7 hold 1,261 or 1,262 flip-flops
each, 829 or 830 of them in the partition's chain, and chain 8 holds 83
(scan shift on runs release-11b-band and release-11b-top, as in release
1.0). The memories are not on the
chains and their BIST ports are tied inactive, so memory test is not
reachable from the block's pins.

Power
-----

The block has one supply pair, VDD and VSS. The memories' array supply is
tied to VDD inside the block. The supply pins are the top's TopMetal2 straps,
which run east and west over the whole block. They reach the partitions'
TopMetal1 straps, which are the partitions' own supply pins.

The block routes signals on Metal1 to TopMetal1 and keeps TopMetal2 for its
grid, so chip signals must not cross it. The grid is planned for a feed at
both the west and the east end of every TopMetal2 strap.

The block takes the whole static drop of 3% per rail between its TopMetal2
pins and any cell, 1.5% in the partitions and 1.5% in the top. The chip's
grid up to those pins needs its own budget. Chip TopMetal2 lines next to the
block must keep 5 um from the block's straps wherever either line is wider
than 5 um and they run side by side for more than 50 um.

Measured figures
----------------

The figures come from the whole sign-off run of each level, which reads the
routed database with its own extraction, as recorded in its report and in
the run table. Setup slack is at the slow corner and hold slack at the worst
corner, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``irc_band`` (run release-11b-band)
     - ``irc_top`` (run release-11b-top)
   * - sign-off verdict
     - ``SIGNOFF PASS``, and with the release bars
     - ``SIGNOFF PASS``, and with the release bars
   * - die
     - 915.36 x 1,338.12 um (1.225 mm2)
     - 4,213.92 x 1,542.24 um (6.499 mm2)
   * - placed cells without fill
     - 26,701
     - 28,875, partitions not included
   * - standard-cell area
     - 363,673 um2
     - 497,049 um2, partitions not included
   * - worst setup slack
     - +0.005 ns
     - +2.144 ns (``func``); +2.545 ns in ``shift``
   * - setup slack in ``func``, typical and fast
     - +1.562 ns, +2.333 ns
     - +3.427 ns, +4.050 ns
   * - worst hold slack
     - +0.083 ns (fast, register ``u_regs.word_part[2].value[22]``);
       +0.109 ns at the memories' inputs
     - +0.081 ns (fast)
   * - mean clock arrival at the port registers, slow
     - 1.746 ns (``clk``)
     - 3.227 ns (``clk``), 0.913 ns (``reg_clk``)
   * - clock slew, sign-off's figure
     - 79 ps
     - 71 ps
   * - power in the workload run
     - 16.40 mW
     - 87.02 mW, partitions and memories included
   * - static IR drop
     - 0.034% (0.41 mV)
     - 0.089% (1.07 mV)
   * - DRC
     - 0 markers, main and extra rules
     - 0 markers, main rules only
   * - LVS
     - clean
     - clean

Neither level leaves an item open in its sign-off run. The partition's
setup margin, +0.005 ns on a tap register's fan-out into the conjugate
products, is thin. Its worst hold slack at a memory input, +0.109 ns at
``u_bank.u_ram_b.u_macro/A_DIN[14]`` at the fast corner, was read with
OpenSTA from sign-off's netlist and fast parasitics
(``scripts/memory_hold.tcl``, whose worst hold over all endpoints,
+0.0830 ns, equals sign-off's); release 1.0 held ``A_DIN[61]`` by 2.9 ps.

Flat timing across both levels (the project's own check on the sign-off
netlists and parasitics of runs release-11b-band and release-11b-top)
passes at both corners in both modes: setup +0.005 ns and hold +0.112 ns
at the slow corner in ``func``, hold +0.081 ns at the fast corner.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/irc_band`` and ``build/handoff/irc_top``. They come from the
level's closed database (``6_final.odb`` and ``6_final.gds``) and from the
parasitics of the sign-off run that judged it. ``HANDOFF_BAND_DB``,
``HANDOFF_TOP_DB``, ``HANDOFF_BAND_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF`` name
other folders, and every OpenROAD session runs on ``HANDOFF_THREADS`` (3).
In the table, NAME is the level.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - view
     - files
     - how it is made
     - how it is checked
   * - GDS
     - ``NAME.gds``
     - The level's stream-out, copied. The top's already contains the
       partition's signed-off layout and the memories' layouts, merged at
       stream-out.
     - It is the layout that sign-off read (same hash). It has one top cell,
       no empty cell except the memories' bit cells, and as many instances
       of every cell as the physical netlist. The top's merged partition is
       the partition's hand-off GDS.
   * - LEF
     - ``NAME.lef``
     - ``write_abstract_lef`` with every used layer obstructed. The
       partition's pins carry their antenna gate area and the partition's
       own metal behind them by layer (``flow/scripts/partition_antenna.py``)
       and claim no diffusion: an output's driver may join its pin only
       through Metal5, so the level above gives a diode to each partition
       pin and to each gate that a partition output drives (*Antenna
       diodes* below).
     - Its size equals the GDS bounding box. Its signal pins and their
       directions equal the netlist's ports, and its supply pins the
       physical netlist's.
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - ``write_timing_model`` in one OpenROAD session per corner, with that
       corner's sign-off SPEF and the clock ports' driving cell taken off.
       The supply pins are then written as ``pg_pin`` groups at the
       corner's voltage.
     - Pins and directions equal the netlist's, and the supply pins are the
       LEF's. The mean output delay rises from fast to typical to slow. Each
       view reads back in OpenSTA.
   * - netlist
     - ``NAME.v``, ``NAME.pg.v``
     - ``write_verilog``. ``NAME.v`` is the logical netlist, without fill
       cells and supply pins, for simulation, timing and equivalence.
       ``NAME.pg.v`` holds every placed cell, fill included, with the supply
       connections, for LVS.
     - Each defines one module, named after the level. Every cell is a kit
       cell, a memory or the partition, and ``NAME.pg.v`` adds only cells
       without a signal pin.
   * - SPEF
     - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - Sign-off's extraction of the same database, copied.
     - Every net, instance pin and port is in ``NAME.v``, and every net with
       two or more pins has parasitics. The total capacitance rises from
       fast to slow. OpenSTA reads each file without a warning.
   * - SDC
     - ``NAME_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast`` (six files)
     - The level's constraints, read with ``SIGNOFF_MODE`` set to the mode
       on the routed database with one corner and its parasitics loaded,
       then written out by ``write_sdc``. The port budgets count from the
       clock arrival of a reference register, which sign-off picks at each
       corner alone, so each corner has its own file.
     - Plain SDC commands only, and every port, pin, cell and clock named is
       in ``NAME.v``. ``scan_en`` is held at 0 in every ``func`` file and
       at 1 in every ``shift`` file.

The top's netlist instantiates ``irc_band`` four times, and the partition's
own views describe it.

We also time each level from its views alone. OpenSTA reads ``NAME.v``, the
SPEF and the SDC of one mode and corner, in one session per mode and corner,
and the worst setup and hold slack must equal sign-off's within 5 ps. On
release 1.3's routed databases (run release-13-band and release-13-top) the
per-corner files give sign-off's setup and hold to the picosecond in every
mode and corner at both levels (the partition +0.098241 ns at the slow
corner). The single SDC for all three corners that the release run wrote
took its port reference register from the three corners together and read
+0.1065 ns there, 8.3 ps from sign-off.

``make handoff-bad`` puts 18 faults, one view at a time, into copies of the
partition's views (a wrong LEF size, a flipped pin direction, a stray
module, an unknown cell, a missing fill cell, a dropped GDS instance, an
empty cell, a Liberty with another corner's delays, a renamed or missing
SPEF net, an SDC that sources a file, a shorter clock period and others) and
requires the check to fail on each. It then gives the top's check a
partition GDS and a partition timing view that the top's sign-off never
read, and requires both to fail.

Reading the views
~~~~~~~~~~~~~~~~~

- The Liberty views are written with ``scan_en`` free, so each holds the
  arcs of both modes. Case analysis at the chip can't reach inside a timing
  view.
- The Liberty views hold the corner's delays without the 5% derates.
  ``write_timing_model`` leaves derates out (its tables stayed the same
  with derates of 0.5 and 1.5 in a trial on the partition's database), so a
  chip-level run applies its own derates to the views once.
- The SPEF files keep sign-off's corner scaling in their unit, as
  ``*C_UNIT 1.12 PF`` at slow and ``*C_UNIT 0.88 PF`` at fast on the nominal
  extraction. A reader that takes only whole units must scale the values
  itself.
- The top's SPEF takes ``|`` as its divider, and the names of the strip
  units' cells contain a slash (``u_error_former0/_1597_``), as they do in
  ``irc_top.v``. OpenSTA maps them onto the netlist with its own divider
  left at ``/``.
- The top's Liberty and its timing check read the partition's views that the
  top was signed off with (``build/irc_band/abstract``), which rest on the
  flow's own extraction. The partition's hand-off Liberty rests on
  sign-off's. In releases 1.0 and 1.1 the two agree to 0.0 ps over all
  3,298 table values at each of the three corners (hand-off check of each
  release run).
- Sign-off times with recovery, removal and clock-gating checks enabled and
  with on-chip variation, which are tool settings rather than constraints.
  The SDC carries the 5% derates.

Antenna diodes
~~~~~~~~~~~~~~

The process counts, for each gate, the metal joined to it on the layer
being etched and below, and a driver or diode only from the metal that
joins it there. A level that holds the partition or a memory cannot see
from their LEFs where their wires and drivers join their pins, so both
levels' flows put an ``sg13g2_antennanp`` diode before global routing:

- in the partition and in the top, at each memory input that logic drives
  (a tie cell's own diffusion, placed by the pin, serves the tied inputs);
- in the top, 8 um south of each partition pin, input and output, and
  beside each gate input on a net that a partition output drives.

The partition's LEF claims no diffusion on its pins, so the top's antenna
stages read those gates with the top's own diodes alone and give another
diode to each gate over 0.9 of its limit. A design that places the
partition should give its pins and the gates on its outputs diodes in the
same way. ``make strict-antenna-band`` and ``make strict-antenna-top`` read
each level's GDS with the kit's antenna deck counting a diode or driver only
on the layers where it is joined, and fail on any gate shape at 200 or over.

Changes after hand-off
----------------------

Both levels carry spare cells for changes in the metal layers alone
(design specification, section "Spare cells"). A group holds two scan
flip-flops with reset, two NAND2, two NOR2, an A21OI, an O21AI, a MUX2, an
XOR2, two inverters, a buffer of drive 4, a delay cell and two antenna
diodes, with four tie-low cells that hold every input. Outputs are open.
Groups are named ``spare_gNN_`` followed by the cell's role (``flop_0``,
``nand2_1``, ``tie_3`` and so on), and are fixed, so that placement and
repair leave them.

A metal-only change works as follows:

- Any input pin of a spare gate may be taken off its tie net and put on a
  signal net, and any output pin may drive a net. Tie nets that lose all
  their loads are left as they are, since removing a tie cell is a base
  layer change.
- The spare flip-flops already have their clock from a leaf of their
  domain's tree, their reset from the reset net of the flops around them,
  and their place in a scan chain. A change rewires only D and Q (Q keeps
  driving the chain's next scan input), so the tree and the chains stay as
  they are.
- The delay cell is for a hold repair, and the buffer for an ECO net longer
  than about 300 um.
- An antenna violation on a rewired net is mended with one of the group's
  diodes, by connecting its pin to the net, or by moving the net up a
  layer. No new diode can be placed.
- The change's sign-off configuration holds it to metal with
  ``keep = ["base_layers", ...]`` in its ``[frozen]`` table, beside the
  usual ports, pins, outline and placement items.

A change costs its path about 0.4 ns at the slow corner: one spare gate
into about 28 fF and two wires of 150 um. Paths with less setup slack than
that take base-layer changes only (see below).

Spare groups
~~~~~~~~~~~~

Every group holds the cells listed in the design specification (section
"Spare cells"), named ``spare_gNN_`` and the role: ``flop_0``,
``flop_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``a21oi``,
``o21ai``, ``mux2``, ``xor2``, ``inv_0``, ``inv_1``, ``buf``, ``delay``,
``diode_0``, ``diode_1`` and ``tie_0`` to ``tie_3``. The partition's four
copies carry the same groups under their instance names (``u_band0/...``).
The centres below are those of the spare stage's report
(``reports/spare_groups.txt``). The groups are fixed, so the routed
databases keep them there. The top's accumulator band (``spare_g07`` to
``spare_g10``) has groups of four rows, 24 um wide.

.. list-table:: Spare groups of irc_band
   :header-rows: 1

   * - group
     - centre (um)
     - clock
     - group
     - centre (um)
     - clock
   * - ``spare_g00``
     - 65.76, 869.40
     - ``clk``
     - ``spare_g21``
     - 516.48, 347.76
     - ``clk``
   * - ``spare_g01``
     - 177.60, 869.40
     - ``clk``
     - ``spare_g22``
     - 516.48, 480.06
     - ``clk``
   * - ``spare_g02``
     - 280.32, 79.38
     - ``clk``
     - ``spare_g23``
     - 516.48, 616.14
     - ``clk``
   * - ``spare_g03``
     - 280.32, 211.68
     - ``clk``
     - ``spare_g24``
     - 516.48, 748.44
     - ``clk``
   * - ``spare_g04``
     - 280.32, 347.76
     - ``clk``
     - ``spare_g25``
     - 575.52, 143.64
     - ``clk``
   * - ``spare_g05``
     - 280.32, 480.06
     - ``clk``
     - ``spare_g26``
     - 575.52, 279.72
     - ``clk``
   * - ``spare_g06``
     - 280.32, 616.14
     - ``clk``
     - ``spare_g27``
     - 625.44, 869.40
     - ``clk``
   * - ``spare_g07``
     - 280.32, 748.44
     - ``clk``
     - ``spare_g28``
     - 634.56, 79.38
     - ``clk``
   * - ``spare_g08``
     - 289.44, 869.40
     - ``clk``
     - ``spare_g29``
     - 634.56, 211.68
     - ``clk``
   * - ``spare_g09``
     - 398.40, 79.38
     - ``clk``
     - ``spare_g30``
     - 634.56, 347.76
     - ``clk``
   * - ``spare_g10``
     - 398.40, 211.68
     - ``clk``
     - ``spare_g31``
     - 634.56, 480.06
     - ``clk``
   * - ``spare_g11``
     - 398.40, 347.76
     - ``clk``
     - ``spare_g32``
     - 634.56, 616.14
     - ``clk``
   * - ``spare_g12``
     - 398.40, 480.06
     - ``clk``
     - ``spare_g33``
     - 634.56, 748.44
     - ``clk``
   * - ``spare_g13``
     - 398.40, 616.14
     - ``clk``
     - ``spare_g34``
     - 737.28, 869.40
     - ``clk``
   * - ``spare_g14``
     - 398.40, 748.44
     - ``clk``
     - ``spare_g35``
     - 762.72, 990.36
     - ``clk``
   * - ``spare_g15``
     - 401.28, 869.40
     - ``clk``
     - ``spare_g36``
     - 762.72, 1122.66
     - ``clk``
   * - ``spare_g16``
     - 457.44, 143.64
     - ``clk``
     - ``spare_g37``
     - 762.72, 1258.74
     - ``clk``
   * - ``spare_g17``
     - 457.44, 279.72
     - ``clk``
     - ``spare_g38``
     - 849.12, 869.40
     - ``clk``
   * - ``spare_g18``
     - 513.60, 869.40
     - ``clk``
     - ``spare_g39``
     - 857.76, 990.36
     - ``clk``
   * - ``spare_g19``
     - 516.48, 79.38
     - ``clk``
     - ``spare_g40``
     - 857.76, 1122.66
     - ``clk``
   * - ``spare_g20``
     - 516.48, 211.68
     - ``clk``
     - ``spare_g41``
     - 857.76, 1258.74
     - ``clk``

.. list-table:: Spare groups of irc_top
   :header-rows: 1

   * - group
     - centre (um)
     - clock
     - group
     - centre (um)
     - clock
   * - ``spare_g00``
     - 60.00, 86.94
     - ``reg_clk``
     - ``spare_g27``
     - 1389.60, 102.06
     - ``clk``
   * - ``spare_g01``
     - 64.80, 102.06
     - ``clk``
     - ``spare_g28``
     - 1499.52, 102.06
     - ``clk``
   * - ``spare_g02``
     - 120.48, 56.70
     - ``clk``
     - ``spare_g29``
     - 1609.92, 102.06
     - ``clk``
   * - ``spare_g03``
     - 120.48, 147.42
     - ``clk``
     - ``spare_g30``
     - 1720.32, 102.06
     - ``clk``
   * - ``spare_g04``
     - 175.20, 102.06
     - ``clk``
     - ``spare_g31``
     - 1830.72, 102.06
     - ``clk``
   * - ``spare_g05``
     - 230.88, 56.70
     - ``clk``
     - ``spare_g32``
     - 1941.12, 102.06
     - ``clk``
   * - ``spare_g06``
     - 230.88, 147.42
     - ``clk``
     - ``spare_g33``
     - 2051.52, 102.06
     - ``clk``
   * - ``spare_g07``
     - 251.52, 298.62
     - ``clk``
     - ``spare_g34``
     - 2161.92, 102.06
     - ``clk``
   * - ``spare_g08``
     - 251.52, 506.52
     - ``clk``
     - ``spare_g35``
     - 2272.32, 102.06
     - ``clk``
   * - ``spare_g09``
     - 251.52, 710.64
     - ``clk``
     - ``spare_g36``
     - 2382.72, 102.06
     - ``clk``
   * - ``spare_g10``
     - 251.52, 918.54
     - ``clk``
     - ``spare_g37``
     - 2493.12, 102.06
     - ``clk``
   * - ``spare_g11``
     - 285.60, 102.06
     - ``clk``
     - ``spare_g38``
     - 2603.52, 102.06
     - ``clk``
   * - ``spare_g12``
     - 341.28, 56.70
     - ``clk``
     - ``spare_g39``
     - 2713.92, 102.06
     - ``clk``
   * - ``spare_g13``
     - 341.28, 147.42
     - ``clk``
     - ``spare_g40``
     - 2823.84, 102.06
     - ``clk``
   * - ``spare_g14``
     - 396.00, 102.06
     - ``clk``
     - ``spare_g41``
     - 2934.24, 102.06
     - ``clk``
   * - ``spare_g15``
     - 451.68, 56.70
     - ``clk``
     - ``spare_g42``
     - 3044.64, 102.06
     - ``clk``
   * - ``spare_g16``
     - 451.68, 147.42
     - ``clk``
     - ``spare_g43``
     - 3155.04, 102.06
     - ``clk``
   * - ``spare_g17``
     - 506.40, 102.06
     - ``clk``
     - ``spare_g44``
     - 3265.44, 102.06
     - ``clk``
   * - ``spare_g18``
     - 562.08, 56.70
     - ``clk``
     - ``spare_g45``
     - 3375.84, 102.06
     - ``clk``
   * - ``spare_g19``
     - 562.08, 147.42
     - ``clk``
     - ``spare_g46``
     - 3486.24, 102.06
     - ``clk``
   * - ``spare_g20``
     - 616.80, 102.06
     - ``clk``
     - ``spare_g47``
     - 3596.64, 102.06
     - ``clk``
   * - ``spare_g21``
     - 727.20, 102.06
     - ``clk``
     - ``spare_g48``
     - 3707.04, 102.06
     - ``clk``
   * - ``spare_g22``
     - 837.60, 102.06
     - ``clk``
     - ``spare_g49``
     - 3817.44, 102.06
     - ``clk``
   * - ``spare_g23``
     - 948.00, 102.06
     - ``clk``
     - ``spare_g50``
     - 3927.84, 102.06
     - ``clk``
   * - ``spare_g24``
     - 1058.40, 102.06
     - ``clk``
     - ``spare_g51``
     - 4038.24, 102.06
     - ``clk``
   * - ``spare_g25``
     - 1168.80, 102.06
     - ``clk``
     - ``spare_g52``
     - 4148.64, 102.06
     - ``clk``
   * - ``spare_g26``
     - 1279.20, 102.06
     - ``clk``
     -
     -
     -

Cones that take base-layer changes only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change made in metal alone costs its path about 0.4 ns at the slow
corner, so every setup endpoint with less slack than that takes base-layer
changes only. ``make margin-cones-band`` lists them for the partition, on
its routed database and sign-off's slow extraction in the functional mode,
and ``make margin-cones`` for the whole block from the flat timing run.
In the partition of run band-13 they are 12 endpoints in three cones:

============================================================ ========= ==========
cone (start to end)                                          endpoints worst (ns)
============================================================ ========= ==========
``err_data`` port into the LMS factor ``u_lms.factor_i``     6         +0.103
``err_data`` port into the LMS factor ``u_lms.factor_q``     5         +0.152
tap registers ``u_lms.tap_register[*].value`` into the       1         +0.324
conjugate products ``u_fir.product``
============================================================ ========= ==========

The first two start at the partition's error input, whose budget the top
sets, so the error former's output registers in the top count as part of
those cones. In release 1.2 the tap registers' cone held 32 endpoints
under 0.4 ns in the four copies, down to +0.005 ns, and the LMS operands
into ``u_lms.product_qi`` 8 at +0.321 ns (flat run on release 1.2's
netlists). The top's own endpoints of release 1.2 all had more than
0.4 ns. In the flat run of release 1.3's release run (``make
margin-cones``) only the tap registers' cone is left under 0.4 ns: 8
endpoints in the four copies, the worst at +0.261 ns (+0.324 ns, 4
endpoints, on runs band-13 and top-13c); the ``err_data`` cones above
rest on the partition's port budget, which the flat run replaces with the
error formers' real paths. The top's own endpoints all have more than
2 ns.

Changes as ECOs
~~~~~~~~~~~~~~~

A change that needs more than the spares, or one on a cone above, is made
as an ECO of the released routed top. The released RTL, scripts and
databases stay as they are, so that ``make`` still rebuilds them, and the
change is a patch in ``eco/`` with scripted stages on the routed database.
Release 1.2 added the STATUS bits SWEEP_DONE and SEQ_BUSY (interface
specification, section "Sweep status") in this way to release 1.1's top,
which had no spare cells.

Release 1.2's ECO
~~~~~~~~~~~~~~~~~

Release 1.2's ECO top is built from its release commit, c753087, where
``make eco-top`` builds it in ``build/irc_top_eco``. Release 1.2's function
has since been merged into the RTL, model, bench and cases, and the tree
builds release 1.3. The patches and the ECO's design file are kept in
``eco/release-1.2``, and the ECO's scripts stay in ``eco/`` for the next
change. The make targets below are those of commit c753087.

The ECO starts from release 1.1's synthesized and routed top in
``build/irc_top``, which ``make route-top`` builds. The stages are:

1. ``eco-source`` copies ``rtl``, ``model``, ``tb`` and ``tests/cases`` to
   ``build/eco/src`` and applies ``eco/rtl.patch``, ``eco/model.patch`` and
   ``eco/bench.patch`` to the copy. A hunk that does not apply stops the
   build.
2. ``eco-synth`` synthesizes the patched top with the top's own flow
   settings.
3. ``eco/cone_diff.py`` compares release 1.1's synthesized top with the
   patched one. Gate and net names differ between two syntheses, so every
   input of a register, memory or partition and every output port is
   compared by the structure of its fan-in back to registers, ports,
   memories and partitions, with buffers left out. Where the structure
   differs, the function is compared over every pattern of up to 16 inputs,
   or else over 65,536 random patterns, and an input that the patterns do
   not tell apart is proved with Z3. The script writes a plan with the new
   registers, the gates to copy and the register inputs that move to new
   nets. Where a net of the routed top already has the same fan-in, in
   structure or in function, the plan takes that net instead of a copy. The
   script stops if a kept module or an output port changes, or if a changed
   input is not a register's.
4. ``eco/patch.tcl`` applies the plan to release 1.1's ``6_final.odb``. It
   takes out the fill, adds each new register as a scan flip-flop, adds the
   copied gates, moves the changed register inputs to their new nets and
   removes the gates that then drive nothing, with their diodes. Each input
   of a new cell joins the nearest net of its signal (the signal's own net
   or one behind its repair buffers) that is under the fanout limit of 8.
   Where every net of a signal is full, a new buffer takes over the nearest
   load of the nearest net and drives the new cell too. A new gate whose
   output net spans more than 500 um takes the next drive strength.
5. Each new flip-flop takes its clock from an existing leaf buffer that
   already clocks registers of the same clock source, drives only scan
   flip-flops and has a load to spare. Of those, the leaf whose span with the new flop is least is taken, and it
   must lie within ``CLOCK_LEAF_SPAN`` (150 um). The flop takes its reset
   from the nearest register on the same reset and joins the scan chain
   ahead of the nearest scan flip-flop on its leaf. The script stops if the
   set of cells that drive clock nets has changed, so no clock cell is
   added.
6. The new cells are legalized with every unchanged cell locked. Every net
   with a new, moved or removed pin loses its wire and is routed again by
   incremental global and detailed routing.
7. The antenna step (``eco/antenna.tcl``) reads each partition pin's gate
   and diffusion areas from a copy of the partition's abstract, which
   ``eco/partition_antenna.py`` writes from release 1.1's partition
   database, so that the top's antenna check sees the gates behind the
   partition's pins. It gives diodes to the nets that break a rule and to
   every partition pin that only the partition's own wire takes over the
   ratio, legalizes only the new diodes and routes only their nets again.
   Release 1.1's abstract is not changed. The partition's hand-off LEF of
   release 1.2 (``make handoff-eco``, in ``build/handoff/eco``) is release
   1.1's with the same antenna values.
8. ``eco/fill.tcl`` puts each fill cell that the patch took out back under
   its own name where no new cell covers it, and fills the remaining gaps
   with new fill cells, so that the base layers differ from release 1.1's
   only where the ECO added or removed cells.
9. The flow's final stage writes ``6_final.odb``, the DEF and the netlist,
   and its GDS step streams out ``6_final.gds`` with release 1.1's partition
   layout merged in.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO had its own sign-off configuration, ``signoff/irc_top_eco.toml``
(commit c753087).
It includes the top's limits file, so its limits are release 1.1's, and
its design file (``eco/design.json``) names the patched RTL, bench and cases
under ``build/eco/src``. It runs from the project's root, so that ``signoff
lock`` still compares release 1.1's bench and cases. The patched top's
synthesized netlist is its ``files.synth``, and sign-off's equivalence check
holds the ECO layout to it.

Its ``[frozen]`` table takes release 1.1's final top database as the start
and keeps the ports, the pins and their order, the outline, the place of
every start cell, the clock tree and the wires on TopMetal1 and TopMetal2.
The cells that the patch removes and the new flip-flops, which are new
clock sinks, are named as exceptions with their reason. Sign-off counts the
cells added, removed, resized and moved and the nets routed again, and the
configuration's goals bound each, from ``eco/goals.py``. The base layers
can't be among the items kept, since the ECO adds cells. Release 1.2's
goals also bounded fill cells and diodes, which sign-off does not count,
and counted the patch's nets twice (run record *Release 1.2 ECO*).
``eco/goals.py`` now bounds only what sign-off counts, for the next ECO,
and counts each net once by its name in the ECO base's routed netlist. A
net that the patch reads is one net even where a removed gate or a shared
partition net holds it too, and a new flip-flop's output counts as a new
net only. ``make eco-goals`` compares the bounds with the counts of an
earlier ECO's sign-off and fails where a bound lies under one. On release
1.2's inputs the bounds are 101 cells added, 32 removed and 251 nets routed
again (run eco-goals-12), against the 47, 16 and 182 that sign-off counted
in run eco-12.

The ECO top's DRC with the kit's extra rules ran from a configuration of
its own with ``--only drc``. The project's own checks ran on the ECO top
with release 1.1's partition, from the make targets that end in ``-eco``.
The figures of the ECO are in its run record. In release 1.3 the top's DRC
with the extra rules runs in ``make signoff`` beside the top's sign-off
(``make drc-extra-top``, ``signoff/irc_top_drc.toml``).

sky130 reference
----------------

The same core RTL also builds for sky130, with the wrappers in
``rtl/sky130`` in place of those in ``rtl/ihp``. That build stops at
synthesis and an OpenSTA estimate. Its netlists of both levels are a
hand-off item (``make sky130-netlists``), the reference for the stream
comparison, and not a view for a sky130 layout. All twelve testbench runs
pass on the sky130 netlists in a simulation without cell delays. The cell
counts, areas, slacks and simulation results are in the run record *sky130
reference synthesis* (run sky130-ref). A sustained workload of 24,400 cycles
on all four bands gave the same ``det_*`` streams on the sky130 netlists and
on the routed IHP netlists of runs top-next and band-rc, 97,600 samples with
no mismatch (run record *Sustained workload on both kits*, run
workload-compare), and again on those of release 1.0 and of release 1.1
(33,888 cycles, 97,600 samples, no mismatch; run records *Release 1.0* and
*Release 1.1*).

Kit elements
~~~~~~~~~~~~

Every kit cell or macro that the RTL names sits behind a wrapper, and the
flow settings name the rest. The IHP names are those in ``rtl/ihp``, the flow
settings and the placed databases. The sky130 names are those in
``rtl/sky130`` and the synthesized netlists, with the kit's LEF for the
physical cells.

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - element
     - wrapper or setting
     - IHP SG13G2
     - sky130
   * - 1024x32 two-port (delay line)
     - ``irc_sram_2p_1024x32``, ``SRAM_MASTERS``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, port A writes and port B reads
     - 4 x ``sky130_sram_1kbyte_1rw1r_8x1024_8``, one byte each, port 0
       writes and port 1 reads
   * - 512x64 single-port (tap bank, accumulators)
     - ``irc_sram_1p_512x64``, ``SRAM_MASTERS``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, bit write mask
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8`` on port 0, port 1 off. Each
       byte is written by the lowest mask bit of the byte
   * - memory macros in the block
     -
     - 14
     - 36
   * - clock gate
     - ``irc_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - synchronizer
     - ``irc_sync``
     - two ``sg13g2_dfrbpq_1``, scan flip-flops after scan insertion
     - two ``sky130_fd_sc_hd__dfrtp_1``
   * - clock-tree buffers and the top's trunk repeaters
     - ``CTS_BUF_LIST``, ``CTS_ROOT_BUF``
     - ``sg13g2_buf_4``, ``_8``, ``_16``, with ``sg13g2_buf_16`` at the
       root and for the repeaters
     - none, no clock tree is built
   * - clock-tree dummy loads
     - chosen by the tree builder
     - ``sg13g2_inv_1``, ``_2``, ``_4``, ``_8``, ``_16``, ``sg13g2_buf_8``,
       ``_16``
     - none
   * - memory clock branch
     - ``MEMORY_CLOCK_BUF``
     - ``sg13g2_buf_8``, one per memory
     - none, the memories share the clock of their registers
   * - memory clock lead
     - ``MEMORY_CLOCK_DELAY``
     - ``sg13g2_dlygate4sd3_1``, one per memory
     - none, the read data follow the falling edge
   * - port register clock delay
     - ``PORT_CLOCK_DELAYS``
     - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
     - none
   * - hold delay cell
     - chosen by the hold repair, ``HOLD_FIX_CELL`` in the top's last stage
     - ``sg13g2_dlygate4sd3_1``
     - none, no hold repair is made
   * - scan flip-flop
     - ``scan_replace``
     - ``sg13g2_sdfrbpq_1`` (the top also has ``sg13g2_sdfrbpq_2`` after
       sizing)
     - ``sky130_fd_sc_hd__sdfrbp_1``, and ``sky130_fd_sc_hd__sedfxbp_1`` for
       the capture registers
   * - tie cells
     - ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``
     - ``sg13g2_tiehi`` (``L_HI``), ``sg13g2_tielo`` (``L_LO``)
     - ``sky130_fd_sc_hd__conb_1`` (``HI`` and ``LO`` on one cell)
   * - antenna diode
     - ``ANTENNA_DIODE``
     - ``sg13g2_antennanp``
     - ``sky130_fd_sc_hd__diode_2``
   * - fill
     - ``FILL_CELLS``
     - ``sg13g2_fill_1``, ``sg13g2_fill_2``
     - ``sky130_fd_sc_hd__fill_1``, ``_2``, ``_4``, ``_8``
   * - well tap
     - ``TAP_CELL_NAME``
     - none, the kit has no tap cell
     - ``sky130_fd_sc_hd__tapvpwrvgnd_1``

Both clock gates have the same pins (``GATE``, ``SCE``, ``CLK``, ``GCLK``).
The sky130 scan flip-flops are what ``scan_replace`` chose in a trial on the
synthesized partition. The sky130 build does not insert scan, and it places
no antenna, fill or tap cell.

The IHP library has no cells made for clocks, so its trees are built from
ordinary buffers and inverters. In the routed databases of release 1.1
(runs release-11b-band and release-11b-top, counted in each ``6_final.odb``
by ``scripts/count_cells.tcl``) the clock nets are driven by ``sg13g2_buf_16`` tree
buffers (500 in the partition, the clock port's buffer included, and 979 in
the top) and by the clock gates (25 and 86 ``sg13g2_slgcp_1``). The
partition's memory clock lead adds three ``sg13g2_buf_8`` and three
``sg13g2_dlygate4sd3_1``; the leads of the top's own trunk add 108
``sg13g2_buf_2`` and 68 delay cells (``clock_delay_*``, 57
``sg13g2_dlygate4sd1_1`` and 11 ``sg13g2_dlygate4sd3_1``). The partition
has 138 dummy loads and 335 hold delay cells. The top has 132 dummy loads
and 310 hold delay cells, 21 of them with names inside the strip units.
In the sky130 netlists the clock nets
are driven only by the clock pins and the clock gates, and none of the kit's
clock cells (``sky130_fd_sc_hd__clkbuf_*``, ``clkinv_*``, ``clkdlybuf4s*``)
is on them.

The memory wrappers keep one cycle contract on both kits (*Lindau-IRC image
canceller: design specification*, section Memories), but they get there
differently. The IHP
memories hold their output from one read to the next, so the capture
register loads in every cycle. The sky130 memories drive their output after
the falling edge and lose it soon after the next rising edge, so the capture
register loads only in the cycle after a read, under a read flag without
reset.

The sky130 reference netlists of both levels are delivered with the block.
``make sky130-netlists`` synthesizes them and copies them with their cell
counts to ``build/handoff/sky130``. The counts below come from Yosys's
statistics of that synthesis (run workload-compare). The top's own logic is
counted without its four partitions.

============== =============== ========
netlist        standard cells  memories
============== =============== ========
``irc_band``   17,290          8
``irc_top``    17,737          4
block          86,897          36
============== =============== ========

Constraint and flow differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sky130 build reuses the IHP clock, mode, port and crossing constraints.
The period, the uncertainties, the 5% derates, the port budgets, the
crossing bounds and the case analysis of each mode are therefore the same on
both kits. What differs, as far as the sky130 build runs:

- Libraries. IHP is timed with ``sg13g2_stdcell`` at slow (1.08 V, 125 C),
  fast and typical, and each memory has its own Liberty at the same corners.
  sky130 uses ``sky130_fd_sc_hd`` at ss_100C_1v60 and tt_025C_1v80. The kit
  has no 125 C library, so its slow corner is 100 C. No fast corner is set
  up, since the sky130 build makes no hold repair.
- Memory Liberty. The sky130 memories come with a typical Liberty only,
  which also stands in at the slow corner. Their paths at that corner are
  estimates.
- Synthesis library. Both kits map against their slow library. The sky130
  platform sets its typical library after the design settings are read, so
  the sky130 settings override it.
- Quick ABC pass. On sky130, Yosys's own quick ABC pass leaves the product
  sums as ripple chains of full-adder cells, so ``SYNTH_ARGS = -noabc``
  leaves it out. IHP keeps the pass.
- Adder cells. The sky130 platform maps full and half adders to
  ``sky130_fd_sc_hd__fa_1`` and ``ha_1``. IHP has no such cells.
- ABC driver and load. These are the platforms' own settings:
  ``sg13g2_buf_4`` with 6 fF on IHP, ``sky130_fd_sc_hd__buf_1`` with 5 fF on
  sky130.
- Port driver. The port constraints drive every input from ``sg13g2_buf_4``.
  The sky130 constraint files read the same files with
  ``sky130_fd_sc_hd__buf_4`` in its place, and keep the 0.020 pF load.
- Modes timed. IHP is timed in ``func`` and ``shift`` at sign-off, and its
  flow stages read the constraints in their own mode with ``scan_en`` free.
  The sky130 timing reads them in ``func`` only, because that build inserts
  no scan chains for ``shift`` to time. Its synthesis reads them in the
  flow's mode, as on IHP.
- Clock propagation. On IHP the clocks are propagated once the clock tree is
  built, and every port budget counts from the mean clock arrival at the
  level's registers. The sky130 build has no clock tree, so its clocks stay
  ideal and the same budgets count from the clock edge itself.
- Fanout limit. The limit of 8 is the IHP library's default fanout. The
  sky130 library sets none, but the constraints keep 8 on both kits, so the
  unbuffered sky130 netlist reports fanout violations.
- Memory input pins. The IHP memories need a long input hold time at the
  slow corner, so the clock reaches them earlier than the registers around
  them (design specification, section Timing budgets). The sky130 memories need no hold
  time in their typical Liberty. They limit the slew on their address and
  mask pins to 0.04 ns, which no cell of the kit meets, so those pins stay in
  the slew violations. The IHP memories allow 0.595 ns on their inputs.
- Memory read. The IHP read runs from the rising edge, and the capture
  register sits at the memory's pin edge. The sky130 read data follows the
  falling edge, so the capture register has half a cycle. Neither needs a
  timing exception.
- Tie cells, well taps and do-not-use lists follow each platform. The IHP
  list names ``sg13g2_slgcp_1``. That only keeps the tools from choosing the
  cell, and the wrapper instantiates it directly.

The floorplan, pins, routing layers, power grid, scan insertion, clock tree
and the antenna, fill and stream-out settings have no sky130 counterpart,
because that build stops at synthesis.
