Release 1.3.1
=============

Release 1.3.1 is release 1.3's base (run record *Release 1.3 base*) with
the changes to the top's flow that were found after release 1.3's run, a
hand-off SDC for each corner, and stricter own checks. The RTL, the
partition's flow and both floorplans are release 1.3's, and the partition
came out of the release run with release 1.3's figures to the last digit.

Changes
-------

- The top's first ECO round repairs setup to 2.25 ns and its last hold
  stage to 0.09 ns (``ECO_SETUP_MARGIN``, ``HOLD_FIX_MARGIN``), as in runs
  top-13d and top-13d2, where the worst setup path had lain far above the
  0.15 ns margin and hold had ended at the stage's 0.08 ns.
- Before global routing the top puts a diode beside every gate input that
  a partition output drives (``driven_diode_N``), as in run top-13e. Such an
  output joins the top's net only on Metal4, so the gate has no diffusion
  below it in the stricter antenna reading.
- The ``reg_clk`` spare group stands at (60, 87 um), level with the middle
  of the register port's pin column, so every ``reg_*`` pin lies within the
  grid's 150 um of it. At (60, 49 um) ``reg_rdata[31]`` lay 164.8 um away.
- The hand-off SDC is written once for each mode and corner, each with its
  corner alone loaded, so the port budgets count from the reference
  register that sign-off picks at that corner. Release 1.3's single SDC
  read the partition's slow setup 8.3 ps from sign-off's.
- The spare check judges a spare flop's reset against its eight nearest
  flops (no other source may have more of them) and the ``reg_clk`` group
  by its distance to the port's pins. ``make signoff`` runs its top faults
  too (``check-spares-bad-top``).

Stricter spare reading on release 1.3
-------------------------------------

Read on release 1.3's routed databases (runs release-13-band and
release-13-top), the stricter spare check passed the partition's 343 items
and failed two of the top's 432:

- ``g00/port``: ``reg_rdata[31]`` lay 164.8 um from the ``reg_clk`` group
  against 150 um, the nearest ``reg_*`` pin 60.7 um.
- ``g36/reset``: ``spare_g36_flop_1`` took band 2's released reset
  (``u_chn_pin2.rst_n``), which three of its eight nearest flops take,
  where five take band 1's.

Counted by net, the flow's vote had split band 1's five flops over three
branches of its reset tree (two, two and one), so band 2's single branch
with three won. Judged by more than half of the eight, as first written,
two more groups failed on four-to-four splits where the accumulator's and
the control logic's resets meet (g06, g19), and so did g36's other flop at
the band boundary. Either reset is then the reset of the logic around the spare,
so the check lets a tie pass and fails a source that another outvotes.
Both faults of the top (a spare reset shared by three of its eight
neighbours, the group moved 200 um east) are caught, and the old reading
passed both.

The release build moves the group (above) but keeps the vote by net. The
vote by source behind the reset buffers, then by net among that source's
flops, came after the release (see the last section).

Hand-off views on release 1.3
-----------------------------

Written again from release 1.3's databases with an SDC for each mode and
corner (run handoff-13), the views give sign-off's slack to the
picosecond:

============= ======================= ======================= =======================
level, mode   slow setup / hold (ns)  typical setup / hold    fast setup / hold
============= ======================= ======================= =======================
partition     +0.098241 / +0.293483   +1.493651 / +0.163702   +2.286145 / +0.080667
func
top func      +2.101499 / +0.266264   +3.797267 / +0.153451   +4.306968 / +0.079970
============= ======================= ======================= =======================

The partition's views passed 46 items and the top's 48, and
``handoff-bad`` caught all 18 faults and both partition faults of the top.

The release run
---------------

The release run is ``make signoff`` in a clean clone with an empty build
folder. Its build was started at commit 5f41c62 (``make route-band
abstract-band``, then ``make route-top``, eight threads), so that the
partition's figures could be recorded before the top's sign-off. The
commits brought into the clone while the partition was built changed no
file that a partition stage reads, and the top's configuration (the
``reg_clk`` group's place) before the top's flow had started.

The first top build stopped in its last hold stage. With the margin at
0.09 ns, 29 endpoints lay under it, among them the output port
``det_data[99]`` (+0.087 ns), which has no instance pin in the database,
and the stage stopped on it::

    Error: hold_fix.tcl, 223 hold endpoint det_data[99] has no pin in the database

Commit 890b955 leaves an output port under the margin, as the stage
already left a memory pin, since its hold rests on the port's budget. On
a copy of that build's last ECO round (run hold-131, four threads) the
stage then gave 27 endpoints a delay cell each, left ``det_data[99]`` and
``u_accum.u_ram_a.u_macro/A_DIN[23]``, and routed clean. The clone was
brought forward to commit 890b955 and ``make signoff`` started there: the
partition was built again from its hold stage (the stage's script had
changed), and the top from its floorplan, with the partition's new views.
The partition's sign-off recorded with ``--record`` before (29 checks)
gave the same figures as run release-13-band, and its sign-off in the run
passed with the record compared::

    SIGNOFF PASS irc_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's route: 763 diodes before global routing (191 at partition inputs
of the broadcast nets, 572 beside gates that a partition drives), a
detailed route clean in 29 min, +2.233 ns and +0.079 ns in the flow's
extraction of it, a first ECO round that took its worst setup endpoint
to +2.298 ns with one resized cell, the last hold stage's 27 delay cells,
and two antenna rounds (54 diodes). Its first sign-off failed only the
record, whose figures were release 1.3's::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 7142, recorded as 7138 (within 0.02)

The same database was signed off again in the clone with ``--record``
(into a folder of its own)::

    SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

in 20 min 46 s on ten threads; its figures are committed in commit
ac5823a. The partition's record had been written the same way before the
run (commit cea46af), and its own sign-off in the run compared it and
passed.

With that record, the release bars (``make release-verdicts``, five
threads each, in folders of their own, 25 min 34 s) gave::

    irc_band release: SIGNOFF PASS irc_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    irc_top release: SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, rebuilt, faults

The worst setup path is again a bit of the register bridge's ``negate``
register across the strip, now to error former 1, and the worst hold is a
memory input that the hold stage leaves::

    setup/func/slow_1p08V_125C 2.264 ns (at least 0), u_reg_bridge.negate[1]$_DFFE_PN0P_/Q to u_error_former1/w0_i[16]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.081828 ns (at least 0), u_accum.ram_wdata[23]$_DFF_PN0_/Q to u_accum.u_ram_a.u_macro/A_DIN[23]

``make signoff`` took 213 min 0 s and passed 24 of its 27 steps::

    PASS route-band (1072 s)
    PASS signoff-band (1385 s)
    PASS route-top (4872 s)
    FAIL signoff-top (1183 s)
    FAIL  record       16 of 17 items passed, 0 s
    PASS drc-extra-top (4854 s)
    FAIL check-levels-top (2 s)
    PASS handoff (434 s)
    FAIL check-spares-top (5 s)
    signoff: 24 passed, 3 failed

(the other steps, all passing, left out). The three failures are the top's
first sign-off (its record, above), the top's utilization (0.488, in
``signoff/pending``) and the top's spare check, 431 of 432 items::

    FAIL g36/reset: spare_g36_flop_0/RESET_B on u_chn_pin2.rst_n, the source of only 2 of the 8 nearest clk flops, the last at 27.2 um (another source has 6; 6 on u_chn_pin1.rst_n, 2 on u_chn_pin2.rst_n)
    PASS g00/port: reg_clk is 127.1 um from the group (limit 150 um), the nearest of the 81 reg_* pins reg_wdata[24] at 59.9 um

The spare flop sits at the boundary between bands 1 and 2, and the
release's flow still votes by the net at the pin (see the last section).
The placed database of the same build had shown the same miss.

The own checks' figures: scan shift through every chain of both levels
(the top's longest 1,318 flops) with its faults caught; flat timing
+0.261 ns setup and +0.118 ns hold at the slow corner and +0.081 ns hold
at the fast one, with its bad input caught; eight setup endpoints under
0.4 ns in one cone (the tap registers' products, +0.261 ns); the
four-state checks 24 of 24 and 10 of 10 items; loop latency 11 cycles;
TopMetal2 spacing passed; the stream comparison 97,600 samples over 33,888
cycles with 0 mismatches; the hand-off views 46 and 48 items, giving
sign-off's slack to the picosecond (the top's slow setup +2.263968 ns),
with all 18 faults and both partition faults of the top caught; the spare
check's faults caught in both levels.

Before and after
----------------

=============================== ================ ================
figure                          release 1.3      release 1.3.1
=============================== ================ ================
partition setup, hold (ns)      +0.098, +0.081   +0.098, +0.081
top setup (ns)                  +2.102           +2.264
top hold (ns)                   +0.0800          +0.0818
top power (mW)                  94.93            95.64
top wire length (um)            2,199,900        2,223,679
top IR drop                     0.082%           0.081%
top placed cells                30,458           31,134
top cell area (um2)             538,215          544,270
top utilization                 0.482            0.488
top gates over 200, stricter    53 (run top-13c) 0
=============================== ================ ================

The stricter antenna reading of the release's top GDS (``make
strict-antenna-top``, four threads, 22 min 30 s) flagged no gate at all,
so none is over 200. Release 1.3's flow had left 53 (run top-13c), and
run top-13e, with the diodes beside partition-driven gates but release
1.3's margins, two (587.50 and 223.29), whose cause was not traced and
which this build does not show.

The top's placed cells grew by 676: the diodes beside partition-driven
gates (572 before routing) and the hold stage's delay cells.

.. image:: irc_top_final_1.3.1.png

The routed top of run release-131-top with its 53 spare groups in red
(``flow/scripts/picture.tcl`` with ``PICTURE_STAGE=6_final`` and
``PICTURE_MARK=spare_*``, then ``flow/scripts/picture.py``).

After the release
-----------------

The flow's vote of a spare flop's reset counts by source after the
release (commit d8d1dfc): the source behind the reset buffers that most of
the eight nearest flops take, then the net that most of those flops sit
on. On the working tree's top at placement (run top-131-t1, four threads)
the spare check passed all 432 items. On run top-13c's global placement
the partition's spare flops kept the same reset net each (84 of 84), while
the top's g11 and g19 moved to the source that five of their eight
neighbours take. No clean build of this flow has been signed off, and the
partition's chains stage reads the changed script, so it is built again
from there.

What was not run
----------------

- A clean build and a whole sign-off of the tip's vote of spare resets by
  source; it was judged at placement (run top-131-t1).
- CI on the release commit; it ran on commit c1573bc (20 of 20 steps,
  16 min), whose own checks and tests are the release's.
