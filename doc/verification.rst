Lindau-IRC verification plan
============================

The block is verified at the top level by one self-checking testbench,
``tb/irc_tb.sv``, written from the design and interface specifications. Its
expected streams come from the bit-accurate reference model in ``model/``,
which also generates the stimulus. The partition is tested where it stands,
as ``dut.u_band0`` to ``dut.u_band3`` inside the top.

Reference model
---------------

``model/irc_model.py`` simulates the whole block cycle by cycle from reset:
four bands with their FIR, LMS update, delay line and tap bank, the four
error formers, the error-power units and accumulators, the sequencer, the
init engine and the clear command. It follows the stage numbering of the
design specification, so that every register in the adaptation loop is in
the same cycle as in the RTL. ``model/gen_cases.py`` writes the test cases
into ``tests/cases/``. The generated files are committed with it and say so in
their first line where the format allows, and ``make cases`` rebuilds them.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files.

``stim.hex``
    One line per stream cycle, 33 hex digits: ``chn_valid[3:0]`` and then
    ``chn_data[127:0]``, already bit-interleaved. Cycle 0 is the first line.

``ops.txt``
    Register transfers in the order the testbench performs them, one per
    line with six fields: ``phase op address data mask deadline``. Lines
    starting with ``#`` are comments. Numbers are hex except the phase and the
    deadline.

    - phase ``pre``: before the stream. The testbench performs every ``pre``
      line in order, waits 16 ``clk`` cycles and then plays ``stim.hex``.
    - phase ``@N`` (decimal): started when the stream reaches cycle N. The
      transfer must have completed (``reg_ack`` seen low again) before stream
      cycle ``deadline`` (decimal), or the run fails. The generator places such
      transfers in gaps where no sample is in flight and no boundary falls.
    - phase ``post``: after the last stream cycle and 64 more idle cycles.
    - op ``W``: write ``data``.
    - op ``R``: read and require ``(rdata & mask) == (data & mask)``.
    - op ``P``: read until ``(rdata & mask) == (data & mask)``, at most 4,096
      reads, else fail.
    - ``deadline`` is ``-`` for ``pre`` and ``post`` lines.

``expect_band0.hex`` to ``expect_band3.hex``
    The expected ``det_data`` samples of each band in order, one 8-digit
    word per line. The run fails on a mismatch, on a missing sample and on an
    extra one.

``meta.txt``
    ``key value`` lines: ``cycles`` (lines of ``stim.hex``), ``samples_k`` for
    each band, and a one-line ``purpose``.

The testbench also checks that ``det_valid`` is ``chn_valid`` delayed by six
cycles throughout a stream.

Runs
----

The testbench takes ``+test=NAME`` and ``+case=NAME``. Each run has a
watchdog, and all runs together take well under 40 seconds.

============== ================= ============================================================
test           case              what it shows
============== ================= ============================================================
workload       workload          sustained traffic on all bands through several segments with adaptation on; prints FIGURE throughput_mbps; gives the activity for power
stream         converge          convergence of the image rejection from both decimation phases and every err_phase start value (DR-1)
stream         delay_short       DELAY of 1, 2, 3 and 1,024 against the model (DR-4)
stream         delay_long        DELAY of 1,023, 1,024, 4 and 5 (DR-4)
stream         segments          SEG_COUNT of 1 and 2, SEG_LEN below and above the hold-off (DR-2, DR-7); error power that saturates in a segment's sum and in its accumulator entry
stream         mismatch          one cycle of unequal ``chn_valid`` in mid-traffic (DR-6)
stream         gaps              blanking gaps, DELAY and NEGATE writes in mid-traffic (DR-3)
stream         registers         commands that meet the sequencer, a boundary, the clear and the init engine (DR-5, refused tap writes), and MU_SHIFT of 0, 26 and 31; then ACC_CLEAR against the final boundary of a stopped sweep, and tap reads against the store and load of a boundary
reset_clk      short             ``rst_n`` alone at its minimum length, in mid-traffic and in each cycle of a register transfer; access in the first cycle after it; one reset in scan mode
reset_reg      short             ``reg_rst_n`` alone, likewise (DR-8)
reset_both     short             both resets together, likewise, with one pair in scan mode
status         negate            overlaps in opposite phase, as after a reset on an odd sample count: error power with NEGATE clear, then convergence with NEGATE set (R2-2); then the tests of SWEEP_DONE and SEQ_BUSY (see *Sweep status tests*)
stream         mu_bound          MU_SHIFT of 24, 25 and 26 in every band, written before and during traffic, with ADAPT on; every rounded step is zero, so the live taps must read zero at the end
============== ================= ============================================================

The design file holds the twelve runs that sign-off allows, so the
``mu_bound`` run is listed as an extra bench run in the top's sign-off
configuration. Sign-off's coverage and mutants checks run it, but its bench
check and the release bars do not.

On commit 2e82936 (the register port's mend), ``--only lock,design,bench``
passed with its 16 items, and ``--only mutants --seed 2`` (three threads,
353 s) caught 28 of 30 and 19 of 20. Its survivors are
``u_band1.u_fir.x_valid`` never reset, the value after ``command_is_read <=
command_read`` stuck at 1 in ``u_band1.u_regs``, and ``init_entry[2]``
inverted in ``u_band3.u_bank``; they have no test yet. The default draw was
not run on this commit. The mend changed the draw, which no longer holds
the reset of ``u_reg_port.u_ack_sync`` stuck at 1. That mutant, applied by
hand to a copy, passed the bench (16 of 16) and the timed reset test (152 of
152), so it survives. It now removes the ``reg_rst_n`` clear of the
acknowledge synchronizer, whose input, the ``clk`` side's acknowledge, has
fallen within three ``clk`` cycles of the request's clear, well inside the
4-cycle ``reg_rst_n``, so no specified behaviour depends on that clear.

Reset runs
~~~~~~~~~~

A reset run first drives random traffic and random register transfers to
leave the block in an arbitrary state. It then asserts the reset at its
minimum length, once in each ``reg_clk`` cycle of a register transfer from
``reg_req`` rising to ``reg_ack`` falling, checking the reset rules of the
interface specification at each one: no acknowledge while the ``clk`` side is
in reset, ``reg_ack`` held until ``reg_req`` falls, no repeated write, and
``det_valid`` low while ``rst_n`` is asserted. After the last reset the run
performs a transfer in the first cycle after release and then plays the case
``short``, whose streams must match the model exactly.

Before that last reset, the ``rst_n`` and both-resets runs raise
``scan_mode`` with ``scan_en`` low and assert the reset once more under full
traffic. The reset pins then bypass their synchronizers and release stages,
so the samples captured at the first three edges after the release must also
leave on
``det_*`` six cycles later. The run fails if fewer than two such samples were
checked, and the registers must read their reset values afterwards.

Timed reset of the register crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-delay RTL run resolves a reset that falls inside a flop's setup and
hold window the same way every time, so the reset runs cannot show a
reset-domain crossing. ``make reg-crossing`` synthesizes the crossing's units
alone (both reset synchronizers, the control release stage, the register
port and the bridge, connected as in ``irc_top``, with an idle sequencer and
no partitions) to IHP cells with Yosys, and simulates the netlist in Icarus
with models of ``sg13g2_dfrbpq_1`` and ``sg13g2_slgcp_1`` that have a setup
and hold window of 150 ps and 50 ps. A data or enable change inside the
window makes the output unknown, except at the first stage of a two-flop
synchronizer, which settles to a random value with a fixed seed for each
trial. The combinational cells have no delay.

Each trial asserts ``rst_n`` for its minimum length at one offset (-300,
-120, -60, -10 and +20 ps, +1, +10 and +25 ns) from one ``reg_clk`` edge:

- ``arrive``: each of the 14 edges after a SEG_LEN write is raised, which
  include the edge where the acknowledge arrives and the edges where the
  first stage takes it;
- ``stale``: each of the 5 edges after a SEG_COUNT write that is raised in
  the cycle after ``reg_ack`` of a SEG_LEN write is seen low.

The trial then reads SEG_LEN and SEG_COUNT and judges them by the reset
rules: a write whose ``reg_ack`` rose by the third ``reg_clk`` edge after the
assertion was undone by the reset and is not performed again, a later one is
performed once with its own data, and no earlier transfer is repeated. It
also fails on an unknown ``request`` or ``reg_ack`` at any ``reg_clk`` edge,
on a transfer without ``reg_ack``, and on any line of the simulator that it
cannot read.

On commit ef06cae all 152 trials passed in 18 s on four threads. ``make
reg-crossing-bad`` builds two bad inputs, which both failed:

- the register port before the mend, with the acknowledge synchronizer
  also cleared by the ``clk`` reset: 8 of 152 trials failed, each with
  ``request`` and ``reg_ack`` unknown at the arrive edge or after the
  re-raised request;
- the bridge without its hold-off after reset: 6 of 152 failed, each with
  an acknowledged write performed again after the reset (SEG_LEN reads 4660
  where 256 is expected, or SEG_COUNT 5 where 1 is).

The test covers the crossing's units, not the top's netlist, and it gives
the combinational logic no delay, so it shows a reset inside a window as an
unknown rather than as endpoints that split.

Clear against the last boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing of this test depends on a boundary, which the case format cannot
express, so the bench drives it itself after the ``registers`` case. It arms
the sequencer with SEG_LEN of 200 and SEG_COUNT of 2 while the stream is idle.
The first boundary then falls on the first all-valid capture, and the bench
knows every later one. It writes RUN = 0 inside the second segment and
ACC_CLEAR at launch offsets from 24 cycles before to 12 cycles after the final
boundary, one offset per sweep. The checks are:

- A clear raised two or more cycles after the final boundary must be
  accepted, and one acknowledged two or more cycles before it must be refused.
  The specification does not fix the cycle in which the sequencer turns idle,
  so nothing is judged in between.
- After a refusal the entry of the last segment is nonzero in every band,
  because the final boundary stores it.
- After an accepted clear, entries 0 and 1 read zero in every band.
- At least one launch is accepted and one refused.

In the bench run of ``signoff run signoff/irc_top.toml --only
lock,design,bench`` on the working tree, six clears were accepted and four
refused.

Tap reads against a boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap read that meets a boundary's store or load cannot be placed by the case
format either, so the bench drives it after the clear test. Every band first
gets a random word of its own in entries 0 and 1, with the 20 unused bits
zero, and ADAPT is cleared. The live taps are then exactly the word loaded at
the last boundary, and every store writes back the word that the segment
loaded, so the old and the stored word of an entry are equal. The sequencer
runs with SEG_LEN of 600 and SEG_COUNT of 2, so that boundary j stores entry
(j-1) mod 2 and loads entry j mod 2.

For one band at a time, the bench writes TAP_INDEX and then TAP_CMD = 1 for
the entry that the next boundary stores. The request rises at a new offset
from the boundary's all-valid capture at S0 in each segment, until every
offset from 10 cycles before to 1 cycle after it has been raised once. A
request can only rise on a ``reg_clk`` edge, which slides by about 2.5 ``clk``
cycles against each segment, so an offset can take more than one try. The
checks are:

- The four TAP_WORD registers read the entry's word, whichever side of the
  store the read falls on.
- W_I and W_Q of tap 0, read after the boundary, are the word of the entry
  that the boundary loads, also when the tap read finished just before the
  load.
- Every offset of the window is raised in every band, within 36 tries.

A trace of the RTL, taken with a copy of the bench that looked inside the tap
bank, showed that a request raised 5 cycles before the capture reaches the
bank in the cycle before the store, and that one raised 8 or more cycles
before it finishes ahead of the load, so the window holds both cases. In the
bench run above the sweep took 63 boundaries, and in six more runs of the
``registers`` case with other seeds every offset was raised as well.

Code coverage
-------------

The coverage check of the sign-off tool merges the runs of the testbench and
requires 90% of the RTL's lines and of its branches. The partition is measured
where it stands, as ``dut.u_band0``, over the same runs except the status run. No
``[[coverage.exclude]]`` entry is used. The figures come from ``signoff run
signoff/irc_top.toml --only coverage`` and the same command on
``signoff/irc_band.toml`` (signoff 1.6d), before these tests at commit 6e314fd
and after them on the working tree.

========= ================== ====================== =================== ====================
level     lines, before      branches, before       lines, after        branches, after
========= ================== ====================== =================== ====================
irc_top   784 of 784 (100%)  359 of 362 (99.2%)     784 of 784 (100%)   362 of 362 (100%)
irc_band  323 of 323 (100%)  152 of 152 (100%)      323 of 323 (100%)   152 of 152 (100%)
========= ================== ====================== =================== ====================

The three branches that were missing are now reached as follows:

- the saturating add of an accumulator entry, by the ``segments`` case, where
  every former adds its overlaps at three times the usual level for two
  segments of 2,000 cycles into entry 0. The case reads the entry between the
  two segments and at the end, so both the saturation of a segment's sum and
  that of the entry are checked against the model. Before, only the random
  traffic of the ``reg_rst_n`` run saturated a segment's sum, and the reset
  runs do not check the accumulators once a sweep has run.
- the wait of a clear behind the final boundary's accumulator update, by the
  clear against the last boundary.
- the scan-mode path of the reset synchronizers, by the scan-mode reset of the
  reset runs.

Reaching a branch does not mean that it is checked. The wait of a clear behind
the update has no effect at the ports, because the clear pass has priority over
the update in the accumulator memories. A copy of the RTL without the wait
passes the ``registers`` run.

Mutants
-------

The mutants check of the sign-off tool plants one fault at a time in the RTL
and runs every run of the testbench on it. A fault is caught when some run
fails or hangs. The figures come from ``signoff run signoff/irc_band.toml
--only mutants`` and ``signoff run signoff/irc_top.toml --only mutants``
(signoff 1.6d, default seed). The first column is from the sources of commit
f32ed14, before the partition's tests below, and the second from the
sign-off runs band-rc and top-next. The third is from commit 0e87d13, which
adds the check of the first request after ``reg_rst_n``. The fourth is from
the whole sign-off runs of release 1.0 (commit 79dd55a, runs release-band
and release-top).

========= ======== ================== =================== ================== ==================
level     draw     commit f32ed14     band-rc, top-next   commit 0e87d13     release 1.0
========= ======== ================== =================== ================== ==================
irc_band  all      26 of 30 (86.7%)   29 of 30 (96.7%)    29 of 30 (96.7%)   29 of 30 (96.7%)
irc_band  control  19 of 20 (95%)     20 of 20 (100%)     20 of 20 (100%)    20 of 20 (100%)
irc_top   all      28 of 30 (93.3%)   28 of 30 (93.3%)    29 of 30 (96.7%)   29 of 30 (96.7%)
irc_top   control  18 of 20 (90%)     18 of 20 (90%)      18 of 20 (90%)     18 of 20 (90%)
========= ======== ================== =================== ================== ==================

In the top's control draw the tool proved one further mutant equivalent
(``u_error_power1.active`` never reset) and set one aside as a memory pin
seen only in scan mode (``!scan_en`` stuck at 1 in
``u_band2.u_bank.u_ram_a``), and redrew both. With
these tests, ``--only coverage`` at commit 0e87d13 still gives 100% of lines
and branches at both levels (866 lines and 384 branches in the top, 323 and
152 in the partition).

The added tests catch these faults:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - fault
     - run and test
     - behaviour that fails
   * - the tap bank grants a register tap command in the cycle of a
       boundary's store (``!store_access`` stuck at 1 in ``command_grant``)
     - ``registers``, tap reads against a boundary
     - a TAP_CMD = 1 that reaches the bank one cycle before the store returns
       the word of the memory's previous read instead of the entry's
   * - the holding register loads after every memory read (``ahead_stage1``
       stuck at 1)
     - ``registers``, tap reads against a boundary
     - a tap read that finishes just before a boundary replaces the taps that
       the boundary loads
   * - the step is not cleared above a MU_SHIFT of 25, or only above 29
       (``step_zero`` stuck at 0, or bit 2 of its constant inverted)
     - ``registers``, MU_SHIFT of 26 in band 3 and 31 in band 0
     - every update with a negative product adds one to the tap, where the
       rounded step of the design specification is zero, so ``det_data`` and
       the live taps leave the model
   * - no rounding constant at a MU_SHIFT of 25 (bit 0 of the constant 25
       inverted in the rounding term, so its bound is 24)
     - ``mu_bound``, MU_SHIFT of 25 in band 0 after the mid-stream write
     - the step of a negative product is -1 where it should be zero, so
       band 0's live taps read 0x36 to 0x56 at the end instead of zero
       (``--seed 2``, where this mutant used to survive)
   * - the ``reg_clk`` domain leaves reset one edge after ``reg_rst_n`` rises
       instead of two (``u_reg_reset.u_sync.stage1`` stuck at 1, top)
     - ``reset_reg``, first request after ``reg_rst_n``
     - a read raised in the first cycle after the release is acknowledged
       6 ``reg_clk`` cycles after it, where at least 7 are required

First request after reg_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is released through a two-flop synchronizer in its own domain
(*Lindau-IRC image canceller: design specification*, Clocks, resets and
test), and the host may raise a request in the first ``reg_clk`` cycle after
``reg_rst_n`` is released (*Lindau-IRC interface specification*, Reset
rules). The ``reg_clk`` domain therefore takes no request before the third
rising edge of ``reg_clk`` after the release, and a read raised in the first
cycle must come back at least two cycles later than the same read on a
running port. The ``reset_reg`` run checks this before its last resets, with
the stream idle:

- It reads SEG_LEN on a running port and counts the ``reg_clk`` cycles from
  the request to ``reg_ack``. The request is raised where the next
  ``reg_clk`` edge falls 3 to 6 ns after a ``clk`` edge.
- It asserts ``reg_rst_n`` for 4 cycles, released 98 cycles after that
  request, and raises the same read in the first cycle after the release.
  The third edge after the release then comes exactly 100 ``reg_clk`` cycles
  (401 ``clk`` cycles) after the edge that took the first read, at the same
  ``clk`` phase, so both reads cross the handshake in the same number of
  ``clk`` cycles.
- The second read must return SEG_LEN, and the cycles from the release to its
  ``reg_ack`` must be at least the first read's count plus two.

In the bench run of ``signoff run signoff/irc_top.toml --only
lock,design,bench`` at commit 0e87d13 the first read took 5 cycles and the
read after the release 7. Twelve runs of ``reset_reg`` with other seeds and
random start states, with a copy of the bench that printed every transfer and
on the mutants check's build of the RTL, gave 5 and 7 as well, and 6 in place
of 7 with the fault. The check rests on the release
latency of the ``reg_clk`` domain alone. The ``clk`` domain's release does not
enter it, because the ``clk`` side is out of reset throughout.

The check also showed a fault of the bench. When the transfer of a reset
sweep's last step ended before its reset was due, the write was performed but
the register shadow kept the old value. The shadow now takes the written
value.

Survivors
~~~~~~~~~

These survivors remain. We found no legal input sequence in which any of
them changes a port, so no test is written for them. The reasons below come
from reading the RTL against the specifications, not from runs.

- ``irc_top``, ``u_band3.u_regs.request`` and ``u_band2.u_lms.step_valid``
  never reset. Each register loads, at every ``clk`` edge, a value that the
  reset holds at zero (``cfg_req`` from the bridge, and ``product_valid``).
  The fault therefore lasts from the assertion of the partition's reset to
  its first ``clk`` edge, while everything that the register drives is held
  in reset. Every reset of a partition spans at least two edges, because in
  ``func`` it is released through the synchronizer, and in scan mode
  ``rst_n`` lasts at least four cycles (interface specification, Reset
  rules). Even a reset with no edge at all, below that minimum, would leave
  no trace. A held ``request`` reads LMS at the reset address and sends a
  ``cfg_ack`` that the bridge, idle after the same reset, does not wait for,
  and the next transfer to that band reloads the answer register before it is
  used. A held ``step_valid`` writes zero, its reset value, into tap 0,
  because the step registers are reset too. The bench's random start states
  (all ones in the mutants runs, random traffic and transfers before each
  reset in the reset runs) do set both registers, but the first edge of the
  reset clears them like every other register, so another start state would
  not show the fault either.
- ``irc_band``, the tap bank memory wrapper's access enable stuck at 1
  (``u_bank.u_ram_a.access``), and ``irc_top``, ``access && !write`` stuck at
  1 in ``u_band1.u_bank.u_ram_b``. Read data is captured into the wrapper's
  register at the edge after the access and used from there (design
  specification, Memories), and the tap bank takes it only in that cycle: the
  holding register two edges after the read-ahead, TAP_WORD two edges after a
  tap command's read. Any later read, and any word that the memory model
  writes through to its output, reaches the capture register no earlier than
  the edge that takes the word, so it cannot replace it.

  - The stuck access enable adds a read at TAP_INDEX in every idle cycle. The
    tap bank raises its write only together with its enable, so no write is
    added while ``scan_en`` is low.
  - The stuck read enable acts only with the memory enable, so it adds the
    write-through of every init, store and TAP_CMD = 2 write.
  - With ``scan_en`` high the stuck access enable lets the memory write the
    init or store word, against the rule that memory enables are held off
    while ``scan_en`` is high (design specification, Clocks, resets and
    test). The RTL has no scan chains, so ``scan_en`` only opens its clock
    gates, and neither specification defines the registers' state after
    that. The only defined way back is ``rst_n``, whose init pass rewrites
    all 512 entries of the tap bank. No run checks that rule.

Loop latency
------------

``scripts/loop_latency.py`` builds ``tests/loop_latency/loop_latency_tb.sv``,
a testbench of its own that may look inside the design. For every band it
sends one impulse through ``out_*`` and one through ``ref_*``, on both
decimation phases, and counts the cycles from the impulse's S4 register to the
change of the second tap that its first error updates. It fails above 12
cycles or on a missing measurement, and ``make loop-latency-bad`` shows it
failing against a limit of 10. It measured 8 cycles on the output phase and 11
on the other, on every band and both ports.

SWEEP_DONE against a clearing write
-----------------------------------

A STATUS write with bit 5 set clears SWEEP_DONE unless the bit is set in the
same cycle, where the set wins. The ports do not show the cycle in which a
write is performed, so the testbench cannot place a set in it.
``tests/sweep_done/sweep_done_tb.sv`` therefore simulates the register bridge
alone in Icarus (``make sweep-done``), with the sequencer's status inputs held
idle and the set input driven for exactly one cycle. Each trial starts from
reset, raises the write at the same edge and reads STATUS through the
bridge's handshake once all has settled. A first trial with the bit already
set takes the cycle of the write from the bit's own fall, and the others
place the set relative to that cycle:

=============================================== ===============
trial                                           bit 5 read back
=============================================== ===============
no set, no write                                0
set alone                                       1
clear alone, bit set before                     0
set one cycle before the write                  0
set in the cycle of the write, bit set before   1
set in the cycle of the write, bit clear before 1
set one cycle after the write                   1
=============================================== ===============

The test also fails when the fall is not seen inside the transfer.
``make sweep-done-bad`` copies the bridge to ``build/sweep_done/`` with the
clear ahead of the set and requires exactly the two same-cycle trials to
fail. Both targets are CI steps. On the working tree the write clears the
bit at the 13th edge after reset, all eight checks pass, and the copy fails
the two same-cycle trials alone. The test reads the bridge's register that
holds bit 5 by its hierarchical name, so it is tied to the RTL's naming.

Checks on the netlists and the layout
-------------------------------------

Besides the sign-off command, the project runs checks of its own. Each one
fails on a missing input, and each has a bad input that it must fail on.

======================= ============================================== ==========================================
check                   what it reads and judges                       bad input
======================= ============================================== ==========================================
``reset_xprop``         four-state Icarus runs of the top RTL, the     a copy where one control register loses
                        partition RTL and both synthesized netlists;   its reset, in the RTL and in the netlist
                        no control output unknown after reset
``scan_shift``          traces every chain of a routed netlist and     a cut, a swap and a clock gate held shut,
                        shifts a random pattern through it             put into copies of the partition's netlist
``flat_timing``         OpenSTA over both levels' sign-off netlists    every clock cut to 2 ns
                        and parasitics, one corner a session
``check_levels``        utilization, channels and aspect of each       facts that break every target
                        level's database
``check_topmetal2``     5 um between TopMetal2 lines wider than 5 um   two 6 um lines 3 um apart
                        that run side by side for over 50 um
``loop_latency``        the adaptation loop's latency on the RTL       a limit of 10 cycles
``sweep_done``          SWEEP_DONE against a clearing STATUS write in  a copy of the register bridge in which
                        the same cycle, on the register bridge's RTL   the clear wins
``compare_streams``     ``det_*`` of the sustained workload on the     one flipped bit in band 2 at cycle 12,000
                        sky130 and the routed IHP netlists, cycle by
                        cycle
``sim_cells``           every sequential kit cell of the netlists has  the sky130 clock gate without its model
                        a model of the project's own
``handoff_check``       each hand-off view against the database and    faults planted in copies of the views
                        the netlist it was made from
``check_floorplan``     a placed or floorplanned level against its     facts that break every target
                        floorplan targets, the macro orientations by
                        memory type among them
``check_place``         unconstrained endpoints, macro orientation     a placed partition with one memory turned
                        and status, supplies of the placed database    to R180
``pin_access``          the detailed router's count of memory pins     a copy of the placed partition with an
                        without an access point on the placed          obstruction over the delay line's
                        partition                                      ``A_ADDR[0]``
``eco_goals``           the ECO goals' bounds on release 1.2's inputs  a plan without its changed endpoints, so
                        against the counts of run eco-12's sign-off    that no gate is removed
``check_spares``        every spare group of a level's DEF and         ten faults put into copies of the
                        netlist: cells, tie-offs, open outputs, the    partition's DEF and netlist (a group
                        flops' clock leaf and chain, a reset source    removed, a flop off the tree, an input
                        that no other source outvotes among the eight  floating and others), two in the top's (a
                        nearest flops of the clock, every ``reg_*``    spare reset shared by a minority, the
                        pin within 150 um of the ``reg_clk`` group,    ``reg_clk`` group moved off the port), and
                        and the farthest logic cell from a group       60 small levels drawn at run time
``strict_antenna``      each level's final GDS under the kit's antenna a generated GDS with one inverter whose
                        deck with a diode or driver counted only where diode only Metal3 joins, beside its twin
                        it is joined; no gate shape at 200 or over     joined on Metal2
======================= ============================================== ==========================================

The reset simulation passed all 24 of its items on the RTL and on both
synthesized netlists, and on the routed partition netlist as well. The scan
shift passed both chains of the routed partition (894 and 893 bits, runs
band-eco2, band-rc and band-next) and caught all three faults. On the routed top (runs top-final and
top-next) the scan shift passed all nine chains through the partitions'
routed netlists, and the TopMetal2 check passed the top's GDS (33 wide
polygons). Flat timing read every net of both levels once the top's SPEF
was read with the slash of the strip units' flat names escaped. Its port
budgets now count from the top's own registers, with the partitions' and
memories' registers held out while the constraints are read, as sign-off
reads them as blocks (in run flat-top the reference register lay inside a
flattened partition and input ports failed hold). On run top-next it failed
only on the reset's recovery into partition 3's registers (setup
-0.602 ns). On run top-fix, with the reset release stages beside the
partitions, it passes at both corners in both modes: setup +0.084 ns and
hold +0.196 ns at the slow corner, hold +0.015 ns at the fast one (with the
partition of run band-rc, whose layout the top holds). On run top-rebuild,
the top rebuilt with the partition of run band-next, it passes as well:
setup +0.115 ns and hold +0.157 ns at the slow corner, hold +0.022 ns at the
fast one. The scan shift passed all nine chains of runs top-fix and
top-rebuild, and the TopMetal2 check the GDS of runs top-close and
top-rebuild (32 wide polygons). The kit's own TopMetal2 rule in its
DRC deck does not flag two wide lines close together, so ``check_topmetal2``
is the only check of that case.

In release 1.0 (commit 79dd55a, runs release-band and release-top), which
rebuilt the final databases of runs band-next and top-rebuild byte for
byte, ``make signoff`` ran the checks of the table on the release
databases, with the bad inputs of the scan shift, flat timing, the stream
comparison and the hand-off check (the other bad inputs run in CI). Every
check passed and every bad input failed, but for the top's level check,
which fails on its utilization of 0.284 (pending): flat timing
gave setup +0.115 ns and hold +0.157 ns at the slow corner and hold
+0.022 ns at the fast one in ``func``, the scan shift passed both partition
chains and all nine top chains, the reset simulation 24 of 24 items, the
stream comparison 97,600 samples with no mismatch, and the hand-off check
38 items for the partition and 40 for the top.

Release 1.1 outline
-------------------

On the databases of release 1.1's outline (runs band-11 and top-11), the
level check passed the partition and failed the top on its utilization
alone (0.447, pending); the channel target is now at most 30 um, as the
requirements give it, and its bad facts hold one channel over 30 um and
two partitions that overlap. The TopMetal2 check passed the top's GDS (30
wide polygons). The scan shift passed both partition chains (894 and 893
bits) and all nine top chains, and caught its three faults. Flat timing
passed at both corners in both modes: setup +0.005 ns and hold +0.194 ns
in ``func`` and setup +1.919 ns and hold +0.283 ns in ``shift`` at the slow
corner, hold +0.080 ns in both modes at the fast one, and it failed on its
2 ns clocks. The reset simulation passed 24 of 24 items, the loop
latency is 11 cycles (limit 12), and the stream comparison found no
mismatch in 97,600 samples and failed on its planted sample. The hand-off
check passed 38 items for the partition and 40 for the top, and caught its
planted faults.

In release 1.1 (commit 0b0b9ad, runs release-11b-band and release-11b-top)
``make signoff`` ran the same checks on the release databases: the
partition's are those of run band-11, byte for byte, and the top was
rebuilt with their views. Every check passed and every bad input failed,
but for the top's level check on its utilization (0.445, pending). Flat
timing gave setup +0.005 ns and hold +0.112 ns in ``func`` and setup
+2.545 ns and hold +0.247 ns in ``shift`` at the slow corner, and hold
+0.081 ns in both modes at the fast one. The TopMetal2 check passed (30
wide polygons), the scan shift both partition chains (830 and 829
flip-flops) and all nine top chains, the reset simulation 24 of 24 items,
the loop latency 11 cycles, the stream comparison 97,600 samples with no
mismatch, and the hand-off check 38 items for the partition and 40 for the
top. The mutants of both sign-off runs gave release 1.0's figures: 29 of 30
and 20 of 20 in the partition, 29 of 30 and 18 of 20 in the top.

The floorplan check reads each outline's orientations, by memory type in
release 1.1, and fails on the bad facts against the targets of both
outlines (``make check-floorplan-bad``). The placement check read the same
targets and failed once on a copy of a placed partition of each outline
with one memory turned to R180 (``illegal macro: ... R180``, one failure),
and passed the unchanged copies.

The pin-access count (``make -f flow/flow.mk pin-access``) found no memory
pin without an access point on the partition of band-t3, and on the placed
partition of release 1.3's release run (run pin-access-13 on the database
of run release-13-band) it found all 348 connected signal pins of the
delay-line memory and of ``u_bank.u_ram_a`` reached, with ``#macroNoAp``
at 0. The router writes its access points back for one
orientation of each memory master only, so ``u_bank.u_ram_b`` (MXR90) is
judged by the router's count alone.

The router finds the access points of each memory master and orientation
against the master's own shapes. A routing obstruction along a memory's pin
edge, another memory moved over its pins, or the lowest routing layer raised
to Metal3 therefore left every pin reachable in earlier trials. The bad
input puts the obstruction into the master instead: ``make -f flow/flow.mk
pin-access-bad`` runs the count on the level's placed database, then copies
it to ``pin_access_bad`` under the run folder with an obstruction on Metal2
and Metal3 over the delay-line memory's ``A_ADDR[0]``
(``flow/scripts/pin_access_fault.tcl``), and requires the count to fail on
that pin. The delay line's master has one instance, so no other pin is
touched. The router stops at the first pin that it cannot reach (DRT-0073)
before it prints ``#macroNoAp``, and the rule turns that message into its
own line::

    FAIL pin without an access point: u_delay.u_ram.u_macro/A_ADDR[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)

The target runs by hand, outside CI and ``make signoff``, since the two
counts take about nine minutes on two threads. Run pin-access-13 ran it
on a copy of the placed partition of run release-13-band, with the copy's
folder as ``RUN_DIR`` and ``-o RUN_DIR/3_3_place.odb`` so that the
database is not built again. The unchanged copy passed and the bad copy failed on
``A_ADDR[0]`` with the line above. Two limits remain. The count still
can't see a blockage that comes from the layout around a memory rather than
from its master, and the report's own list of pins without an access point
and its ``#macroNoAp`` test were not reached by the bad input, since the
router stops first.

The ECO goals (``eco/goals.py``) are held to the counts of release 1.2's
ECO sign-off (run eco-12) by ``make eco-goals``, which names release 1.2's
build folder in ``ECO_GOALS_BUILD`` and fails where a bound lies under the
measured count. It runs by hand, since no build of the current tree makes
those inputs. On that folder (run eco-goals-12) it gave the bounds below,
and ``make eco-goals-bad`` failed on a plan without its changed endpoints
(``FAIL cells_removed: bound 0 under the measured 16``).

=============== ===== ========
figure          bound eco-12
=============== ===== ========
cells_added     101   47
cells_removed   32    16
nets_rerouted   251   182
=============== ===== ========

Antenna ratios read without diodes that a higher metal joins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck counts a net's diode or driver at every metal level,
even where only a higher metal joins it to the gate, and the flow's antenna
check and sign-off's read the partition and the memories as abstracts,
without their own wires behind the pins or where their drivers join them.
``make strict-antenna-band`` and ``make strict-antenna-top`` write a
stricter copy of the kit's deck at run time from the installed
``antenna.drc``, in which a diode or driver counts only on the levels where
it is already joined to the gate, run it with KLayout on each level's final
GDS, and list every gate shape with its cumulative ratio and the layer that
adds most to it. The check fails on any gate shape at 200 or over, on an
item that it cannot read, and when KLayout fails or writes no report. Both
levels are part of ``make signoff``.

Its bad input (``make strict-antenna-bad``, in CI and ``make signoff``) is
a GDS that ``scripts/strict_antenna_case.py`` writes at run time from the
kit's cells: two ``sg13g2_inv_1`` whose input carries 60 um2 of Metal2,
each with an ``sg13g2_antennanp`` beside it, joined to the gate on Metal2
for the first and only through Metal3 for the second. The check must fail
on the second inverter's two gate shapes (248.80 on Metal2) and flag
nothing of the first; the kit's own deck flags neither (run by hand once).

The releases up to 1.4 ran the reading as a probe outside ``make signoff``.
Release 1.3's top had 53 gates over 200 on nets that a partition output
drives (run top-13c), and release 1.4's top two error-former flops on
partition outputs, 333.66 and 247.76 with Metal4 adding most (run
release-14-top). Both levels were built again at commit cdf59f4 (runs
band-141-base and top-141-base, the top at release 1.4's +2.329 ns) and
the first flop's net read from the database: in the partition the output
``out_data[27]`` runs 267 um of Metal4 and Metal3 from its pin before a
Metal5 jog to its driver 870 um to the north, and in the top the diode
``driven_diode_76`` was legalized 44 um from the flop and joined to it only
through two Metal5 jogs. On Metal4 the flop therefore saw the partition's
wire and the top's with no diffusion, and the flow's check passed it by the
diffusion that the partition's abstract then claimed. Release 1.4.1 gives
each partition pin's own piece a diode and claims no diffusion in its abstract
(integration notes, *Antenna diodes*); its results are under *Checks on
release 1.4.1*.

Sweep status tests*)
stream         mu_bound          MU_SHIFT of 24, 25 and 26 in every band, written before and during traffic, with ADAPT on; every rounded step is zero, so the live taps must read zero at the end
============== ================= ============================================================

The design file holds the twelve runs that sign-off allows, so the
``mu_bound`` run is listed as an extra bench run in the top's sign-off
configuration. Sign-off's coverage and mutants checks run it, but its bench
check and the release bars do not.

On commit 2e82936 (the register port's mend), ``--only lock,design,bench``
passed with its 16 items, and ``--only mutants --seed 2`` (three threads,
353 s) caught 28 of 30 and 19 of 20. Its survivors are
``u_band1.u_fir.x_valid`` never reset, the value after ``command_is_read <=
command_read`` stuck at 1 in ``u_band1.u_regs``, and ``init_entry[2]``
inverted in ``u_band3.u_bank``; they have no test yet. The default draw was
not run on this commit. The mend changed the draw, which no longer holds
the reset of ``u_reg_port.u_ack_sync`` stuck at 1. That mutant, applied by
hand to a copy, passed the bench (16 of 16) and the timed reset test (152 of
152), so it survives. It now removes the ``reg_rst_n`` clear of the
acknowledge synchronizer, whose input, the ``clk`` side's acknowledge, has
fallen within three ``clk`` cycles of the request's clear, well inside the
4-cycle ``reg_rst_n``, so no specified behaviour depends on that clear.

Reset runs
~~~~~~~~~~

A reset run first drives random traffic and random register transfers to
leave the block in an arbitrary state. It then asserts the reset at its
minimum length, once in each ``reg_clk`` cycle of a register transfer from
``reg_req`` rising to ``reg_ack`` falling, checking the reset rules of the
interface specification at each one: no acknowledge while the ``clk`` side is
in reset, ``reg_ack`` held until ``reg_req`` falls, no repeated write, and
``det_valid`` low while ``rst_n`` is asserted. After the last reset the run
performs a transfer in the first cycle after release and then plays the case
``short``, whose streams must match the model exactly.

Before that last reset, the ``rst_n`` and both-resets runs raise
``scan_mode`` with ``scan_en`` low and assert the reset once more under full
traffic. The reset pins then bypass their synchronizers and release stages,
so the samples captured at the first three edges after the release must also
leave on
``det_*`` six cycles later. The run fails if fewer than two such samples were
checked, and the registers must read their reset values afterwards.

Timed reset of the register crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-delay RTL run resolves a reset that falls inside a flop's setup and
hold window the same way every time, so the reset runs cannot show a
reset-domain crossing. ``make reg-crossing`` synthesizes the crossing's units
alone (both reset synchronizers, the control release stage, the register
port and the bridge, connected as in ``irc_top``, with an idle sequencer and
no partitions) to IHP cells with Yosys, and simulates the netlist in Icarus
with models of ``sg13g2_dfrbpq_1`` and ``sg13g2_slgcp_1`` that have a setup
and hold window of 150 ps and 50 ps. A data or enable change inside the
window makes the output unknown, except at the first stage of a two-flop
synchronizer, which settles to a random value with a fixed seed for each
trial. The combinational cells have no delay.

Each trial asserts ``rst_n`` for its minimum length at one offset (-300,
-120, -60, -10 and +20 ps, +1, +10 and +25 ns) from one ``reg_clk`` edge:

- ``arrive``: each of the 14 edges after a SEG_LEN write is raised, which
  include the edge where the acknowledge arrives and the edges where the
  first stage takes it;
- ``stale``: each of the 5 edges after a SEG_COUNT write that is raised in
  the cycle after ``reg_ack`` of a SEG_LEN write is seen low.

The trial then reads SEG_LEN and SEG_COUNT and judges them by the reset
rules: a write whose ``reg_ack`` rose by the third ``reg_clk`` edge after the
assertion was undone by the reset and is not performed again, a later one is
performed once with its own data, and no earlier transfer is repeated. It
also fails on an unknown ``request`` or ``reg_ack`` at any ``reg_clk`` edge,
on a transfer without ``reg_ack``, and on any line of the simulator that it
cannot read.

On commit ef06cae all 152 trials passed in 18 s on four threads. ``make
reg-crossing-bad`` builds two bad inputs, which both failed:

- the register port before the mend, with the acknowledge synchronizer
  also cleared by the ``clk`` reset: 8 of 152 trials failed, each with
  ``request`` and ``reg_ack`` unknown at the arrive edge or after the
  re-raised request;
- the bridge without its hold-off after reset: 6 of 152 failed, each with
  an acknowledged write performed again after the reset (SEG_LEN reads 4660
  where 256 is expected, or SEG_COUNT 5 where 1 is).

The test covers the crossing's units, not the top's netlist, and it gives
the combinational logic no delay, so it shows a reset inside a window as an
unknown rather than as endpoints that split.

Clear against the last boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing of this test depends on a boundary, which the case format cannot
express, so the bench drives it itself after the ``registers`` case. It arms
the sequencer with SEG_LEN of 200 and SEG_COUNT of 2 while the stream is idle.
The first boundary then falls on the first all-valid capture, and the bench
knows every later one. It writes RUN = 0 inside the second segment and
ACC_CLEAR at launch offsets from 24 cycles before to 12 cycles after the final
boundary, one offset per sweep. The checks are:

- A clear raised two or more cycles after the final boundary must be
  accepted, and one acknowledged two or more cycles before it must be refused.
  The specification does not fix the cycle in which the sequencer turns idle,
  so nothing is judged in between.
- After a refusal the entry of the last segment is nonzero in every band,
  because the final boundary stores it.
- After an accepted clear, entries 0 and 1 read zero in every band.
- At least one launch is accepted and one refused.

In the bench run of ``signoff run signoff/irc_top.toml --only
lock,design,bench`` on the working tree, six clears were accepted and four
refused.

Tap reads against a boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap read that meets a boundary's store or load cannot be placed by the case
format either, so the bench drives it after the clear test. Every band first
gets a random word of its own in entries 0 and 1, with the 20 unused bits
zero, and ADAPT is cleared. The live taps are then exactly the word loaded at
the last boundary, and every store writes back the word that the segment
loaded, so the old and the stored word of an entry are equal. The sequencer
runs with SEG_LEN of 600 and SEG_COUNT of 2, so that boundary j stores entry
(j-1) mod 2 and loads entry j mod 2.

For one band at a time, the bench writes TAP_INDEX and then TAP_CMD = 1 for
the entry that the next boundary stores. The request rises at a new offset
from the boundary's all-valid capture at S0 in each segment, until every
offset from 10 cycles before to 1 cycle after it has been raised once. A
request can only rise on a ``reg_clk`` edge, which slides by about 2.5 ``clk``
cycles against each segment, so an offset can take more than one try. The
checks are:

- The four TAP_WORD registers read the entry's word, whichever side of the
  store the read falls on.
- W_I and W_Q of tap 0, read after the boundary, are the word of the entry
  that the boundary loads, also when the tap read finished just before the
  load.
- Every offset of the window is raised in every band, within 36 tries.

A trace of the RTL, taken with a copy of the bench that looked inside the tap
bank, showed that a request raised 5 cycles before the capture reaches the
bank in the cycle before the store, and that one raised 8 or more cycles
before it finishes ahead of the load, so the window holds both cases. In the
bench run above the sweep took 63 boundaries, and in six more runs of the
``registers`` case with other seeds every offset was raised as well.

Code coverage
-------------

The coverage check of the sign-off tool merges the runs of the testbench and
requires 90% of the RTL's lines and of its branches. The partition is measured
where it stands, as ``dut.u_band0``, over the same runs except the status run. No
``[[coverage.exclude]]`` entry is used. The figures come from ``signoff run
signoff/irc_top.toml --only coverage`` and the same command on
``signoff/irc_band.toml`` (signoff 1.6d), before these tests at commit 6e314fd
and after them on the working tree.

========= ================== ====================== =================== ====================
level     lines, before      branches, before       lines, after        branches, after
========= ================== ====================== =================== ====================
irc_top   784 of 784 (100%)  359 of 362 (99.2%)     784 of 784 (100%)   362 of 362 (100%)
irc_band  323 of 323 (100%)  152 of 152 (100%)      323 of 323 (100%)   152 of 152 (100%)
========= ================== ====================== =================== ====================

The three branches that were missing are now reached as follows:

- the saturating add of an accumulator entry, by the ``segments`` case, where
  every former adds its overlaps at three times the usual level for two
  segments of 2,000 cycles into entry 0. The case reads the entry between the
  two segments and at the end, so both the saturation of a segment's sum and
  that of the entry are checked against the model. Before, only the random
  traffic of the ``reg_rst_n`` run saturated a segment's sum, and the reset
  runs do not check the accumulators once a sweep has run.
- the wait of a clear behind the final boundary's accumulator update, by the
  clear against the last boundary.
- the scan-mode path of the reset synchronizers, by the scan-mode reset of the
  reset runs.

Reaching a branch does not mean that it is checked. The wait of a clear behind
the update has no effect at the ports, because the clear pass has priority over
the update in the accumulator memories. A copy of the RTL without the wait
passes the ``registers`` run.

Mutants
-------

The mutants check of the sign-off tool plants one fault at a time in the RTL
and runs every run of the testbench on it. A fault is caught when some run
fails or hangs. The figures come from ``signoff run signoff/irc_band.toml
--only mutants`` and ``signoff run signoff/irc_top.toml --only mutants``
(signoff 1.6d, default seed). The first column is from the sources of commit
f32ed14, before the partition's tests below, and the second from the
sign-off runs band-rc and top-next. The third is from commit 0e87d13, which
adds the check of the first request after ``reg_rst_n``. The fourth is from
the whole sign-off runs of release 1.0 (commit 79dd55a, runs release-band
and release-top).

========= ======== ================== =================== ================== ==================
level     draw     commit f32ed14     band-rc, top-next   commit 0e87d13     release 1.0
========= ======== ================== =================== ================== ==================
irc_band  all      26 of 30 (86.7%)   29 of 30 (96.7%)    29 of 30 (96.7%)   29 of 30 (96.7%)
irc_band  control  19 of 20 (95%)     20 of 20 (100%)     20 of 20 (100%)    20 of 20 (100%)
irc_top   all      28 of 30 (93.3%)   28 of 30 (93.3%)    29 of 30 (96.7%)   29 of 30 (96.7%)
irc_top   control  18 of 20 (90%)     18 of 20 (90%)      18 of 20 (90%)     18 of 20 (90%)
========= ======== ================== =================== ================== ==================

In the top's control draw the tool proved one further mutant equivalent
(``u_error_power1.active`` never reset) and set one aside as a memory pin
seen only in scan mode (``!scan_en`` stuck at 1 in
``u_band2.u_bank.u_ram_a``), and redrew both. With
these tests, ``--only coverage`` at commit 0e87d13 still gives 100% of lines
and branches at both levels (866 lines and 384 branches in the top, 323 and
152 in the partition).

The added tests catch these faults:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - fault
     - run and test
     - behaviour that fails
   * - the tap bank grants a register tap command in the cycle of a
       boundary's store (``!store_access`` stuck at 1 in ``command_grant``)
     - ``registers``, tap reads against a boundary
     - a TAP_CMD = 1 that reaches the bank one cycle before the store returns
       the word of the memory's previous read instead of the entry's
   * - the holding register loads after every memory read (``ahead_stage1``
       stuck at 1)
     - ``registers``, tap reads against a boundary
     - a tap read that finishes just before a boundary replaces the taps that
       the boundary loads
   * - the step is not cleared above a MU_SHIFT of 25, or only above 29
       (``step_zero`` stuck at 0, or bit 2 of its constant inverted)
     - ``registers``, MU_SHIFT of 26 in band 3 and 31 in band 0
     - every update with a negative product adds one to the tap, where the
       rounded step of the design specification is zero, so ``det_data`` and
       the live taps leave the model
   * - no rounding constant at a MU_SHIFT of 25 (bit 0 of the constant 25
       inverted in the rounding term, so its bound is 24)
     - ``mu_bound``, MU_SHIFT of 25 in band 0 after the mid-stream write
     - the step of a negative product is -1 where it should be zero, so
       band 0's live taps read 0x36 to 0x56 at the end instead of zero
       (``--seed 2``, where this mutant used to survive)
   * - the ``reg_clk`` domain leaves reset one edge after ``reg_rst_n`` rises
       instead of two (``u_reg_reset.u_sync.stage1`` stuck at 1, top)
     - ``reset_reg``, first request after ``reg_rst_n``
     - a read raised in the first cycle after the release is acknowledged
       6 ``reg_clk`` cycles after it, where at least 7 are required

First request after reg_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is released through a two-flop synchronizer in its own domain
(*Lindau-IRC image canceller: design specification*, Clocks, resets and
test), and the host may raise a request in the first ``reg_clk`` cycle after
``reg_rst_n`` is released (*Lindau-IRC interface specification*, Reset
rules). The ``reg_clk`` domain therefore takes no request before the third
rising edge of ``reg_clk`` after the release, and a read raised in the first
cycle must come back at least two cycles later than the same read on a
running port. The ``reset_reg`` run checks this before its last resets, with
the stream idle:

- It reads SEG_LEN on a running port and counts the ``reg_clk`` cycles from
  the request to ``reg_ack``. The request is raised where the next
  ``reg_clk`` edge falls 3 to 6 ns after a ``clk`` edge.
- It asserts ``reg_rst_n`` for 4 cycles, released 98 cycles after that
  request, and raises the same read in the first cycle after the release.
  The third edge after the release then comes exactly 100 ``reg_clk`` cycles
  (401 ``clk`` cycles) after the edge that took the first read, at the same
  ``clk`` phase, so both reads cross the handshake in the same number of
  ``clk`` cycles.
- The second read must return SEG_LEN, and the cycles from the release to its
  ``reg_ack`` must be at least the first read's count plus two.

In the bench run of ``signoff run signoff/irc_top.toml --only
lock,design,bench`` at commit 0e87d13 the first read took 5 cycles and the
read after the release 7. Twelve runs of ``reset_reg`` with other seeds and
random start states, with a copy of the bench that printed every transfer and
on the mutants check's build of the RTL, gave 5 and 7 as well, and 6 in place
of 7 with the fault. The check rests on the release
latency of the ``reg_clk`` domain alone. The ``clk`` domain's release does not
enter it, because the ``clk`` side is out of reset throughout.

The check also showed a fault of the bench. When the transfer of a reset
sweep's last step ended before its reset was due, the write was performed but
the register shadow kept the old value. The shadow now takes the written
value.

Survivors
~~~~~~~~~

These survivors remain. We found no legal input sequence in which any of
them changes a port, so no test is written for them. The reasons below come
from reading the RTL against the specifications, not from runs.

- ``irc_top``, ``u_band3.u_regs.request`` and ``u_band2.u_lms.step_valid``
  never reset. Each register loads, at every ``clk`` edge, a value that the
  reset holds at zero (``cfg_req`` from the bridge, and ``product_valid``).
  The fault therefore lasts from the assertion of the partition's reset to
  its first ``clk`` edge, while everything that the register drives is held
  in reset. Every reset of a partition spans at least two edges, because in
  ``func`` it is released through the synchronizer, and in scan mode
  ``rst_n`` lasts at least four cycles (interface specification, Reset
  rules). Even a reset with no edge at all, below that minimum, would leave
  no trace. A held ``request`` reads LMS at the reset address and sends a
  ``cfg_ack`` that the bridge, idle after the same reset, does not wait for,
  and the next transfer to that band reloads the answer register before it is
  used. A held ``step_valid`` writes zero, its reset value, into tap 0,
  because the step registers are reset too. The bench's random start states
  (all ones in the mutants runs, random traffic and transfers before each
  reset in the reset runs) do set both registers, but the first edge of the
  reset clears them like every other register, so another start state would
  not show the fault either.
- ``irc_band``, the tap bank memory wrapper's access enable stuck at 1
  (``u_bank.u_ram_a.access``), and ``irc_top``, ``access && !write`` stuck at
  1 in ``u_band1.u_bank.u_ram_b``. Read data is captured into the wrapper's
  register at the edge after the access and used from there (design
  specification, Memories), and the tap bank takes it only in that cycle: the
  holding register two edges after the read-ahead, TAP_WORD two edges after a
  tap command's read. Any later read, and any word that the memory model
  writes through to its output, reaches the capture register no earlier than
  the edge that takes the word, so it cannot replace it.

  - The stuck access enable adds a read at TAP_INDEX in every idle cycle. The
    tap bank raises its write only together with its enable, so no write is
    added while ``scan_en`` is low.
  - The stuck read enable acts only with the memory enable, so it adds the
    write-through of every init, store and TAP_CMD = 2 write.
  - With ``scan_en`` high the stuck access enable lets the memory write the
    init or store word, against the rule that memory enables are held off
    while ``scan_en`` is high (design specification, Clocks, resets and
    test). The RTL has no scan chains, so ``scan_en`` only opens its clock
    gates, and neither specification defines the registers' state after
    that. The only defined way back is ``rst_n``, whose init pass rewrites
    all 512 entries of the tap bank. No run checks that rule.

Loop latency
------------

``scripts/loop_latency.py`` builds ``tests/loop_latency/loop_latency_tb.sv``,
a testbench of its own that may look inside the design. For every band it
sends one impulse through ``out_*`` and one through ``ref_*``, on both
decimation phases, and counts the cycles from the impulse's S4 register to the
change of the second tap that its first error updates. It fails above 12
cycles or on a missing measurement, and ``make loop-latency-bad`` shows it
failing against a limit of 10. It measured 8 cycles on the output phase and 11
on the other, on every band and both ports.

SWEEP_DONE against a clearing write
-----------------------------------

A STATUS write with bit 5 set clears SWEEP_DONE unless the bit is set in the
same cycle, where the set wins. The ports do not show the cycle in which a
write is performed, so the testbench cannot place a set in it.
``tests/sweep_done/sweep_done_tb.sv`` therefore simulates the register bridge
alone in Icarus (``make sweep-done``), with the sequencer's status inputs held
idle and the set input driven for exactly one cycle. Each trial starts from
reset, raises the write at the same edge and reads STATUS through the
bridge's handshake once all has settled. A first trial with the bit already
set takes the cycle of the write from the bit's own fall, and the others
place the set relative to that cycle:

=============================================== ===============
trial                                           bit 5 read back
=============================================== ===============
no set, no write                                0
set alone                                       1
clear alone, bit set before                     0
set one cycle before the write                  0
set in the cycle of the write, bit set before   1
set in the cycle of the write, bit clear before 1
set one cycle after the write                   1
=============================================== ===============

The test also fails when the fall is not seen inside the transfer.
``make sweep-done-bad`` copies the bridge to ``build/sweep_done/`` with the
clear ahead of the set and requires exactly the two same-cycle trials to
fail. Both targets are CI steps. On the working tree the write clears the
bit at the 13th edge after reset, all eight checks pass, and the copy fails
the two same-cycle trials alone. The test reads the bridge's register that
holds bit 5 by its hierarchical name, so it is tied to the RTL's naming.

Checks on the netlists and the layout
-------------------------------------

Besides the sign-off command, the project runs checks of its own. Each one
fails on a missing input, and each has a bad input that it must fail on.

======================= ============================================== ==========================================
check                   what it reads and judges                       bad input
======================= ============================================== ==========================================
``reset_xprop``         four-state Icarus runs of the top RTL, the     a copy where one control register loses
                        partition RTL and both synthesized netlists;   its reset, in the RTL and in the netlist
                        no control output unknown after reset
``scan_shift``          traces every chain of a routed netlist and     a cut, a swap and a clock gate held shut,
                        shifts a random pattern through it             put into copies of the partition's netlist
``flat_timing``         OpenSTA over both levels' sign-off netlists    every clock cut to 2 ns
                        and parasitics, one corner a session
``check_levels``        utilization, channels and aspect of each       facts that break every target
                        level's database
``check_topmetal2``     5 um between TopMetal2 lines wider than 5 um   two 6 um lines 3 um apart
                        that run side by side for over 50 um
``loop_latency``        the adaptation loop's latency on the RTL       a limit of 10 cycles
``sweep_done``          SWEEP_DONE against a clearing STATUS write in  a copy of the register bridge in which
                        the same cycle, on the register bridge's RTL   the clear wins
``compare_streams``     ``det_*`` of the sustained workload on the     one flipped bit in band 2 at cycle 12,000
                        sky130 and the routed IHP netlists, cycle by
                        cycle
``sim_cells``           every sequential kit cell of the netlists has  the sky130 clock gate without its model
                        a model of the project's own
``handoff_check``       each hand-off view against the database and    faults planted in copies of the views
                        the netlist it was made from
``check_floorplan``     a placed or floorplanned level against its     facts that break every target
                        floorplan targets, the macro orientations by
                        memory type among them
``check_place``         unconstrained endpoints, macro orientation     a placed partition with one memory turned
                        and status, supplies of the placed database    to R180
``pin_access``          the detailed router's count of memory pins     a copy of the placed partition with an
                        without an access point on the placed          obstruction over the delay line's
                        partition                                      ``A_ADDR[0]``
``eco_goals``           the ECO goals' bounds on release 1.2's inputs  a plan without its changed endpoints, so
                        against the counts of run eco-12's sign-off    that no gate is removed
``check_spares``        every spare group of a level's DEF and         ten faults put into copies of the
                        netlist: cells, tie-offs, open outputs, the    partition's DEF and netlist (a group
                        flops' clock leaf and chain, a reset source    removed, a flop off the tree, an input
                        that no other source outvotes among the eight  floating and others), two in the top's (a
                        nearest flops of the clock, every ``reg_*``    spare reset shared by a minority, the
                        pin within 150 um of the ``reg_clk`` group,    ``reg_clk`` group moved off the port), and
                        and the farthest logic cell from a group       60 small levels drawn at run time
======================= ============================================== ==========================================

The reset simulation passed all 24 of its items on the RTL and on both
synthesized netlists, and on the routed partition netlist as well. The scan
shift passed both chains of the routed partition (894 and 893 bits, runs
band-eco2, band-rc and band-next) and caught all three faults. On the routed top (runs top-final and
top-next) the scan shift passed all nine chains through the partitions'
routed netlists, and the TopMetal2 check passed the top's GDS (33 wide
polygons). Flat timing read every net of both levels once the top's SPEF
was read with the slash of the strip units' flat names escaped. Its port
budgets now count from the top's own registers, with the partitions' and
memories' registers held out while the constraints are read, as sign-off
reads them as blocks (in run flat-top the reference register lay inside a
flattened partition and input ports failed hold). On run top-next it failed
only on the reset's recovery into partition 3's registers (setup
-0.602 ns). On run top-fix, with the reset release stages beside the
partitions, it passes at both corners in both modes: setup +0.084 ns and
hold +0.196 ns at the slow corner, hold +0.015 ns at the fast one (with the
partition of run band-rc, whose layout the top holds). On run top-rebuild,
the top rebuilt with the partition of run band-next, it passes as well:
setup +0.115 ns and hold +0.157 ns at the slow corner, hold +0.022 ns at the
fast one. The scan shift passed all nine chains of runs top-fix and
top-rebuild, and the TopMetal2 check the GDS of runs top-close and
top-rebuild (32 wide polygons). The kit's own TopMetal2 rule in its
DRC deck does not flag two wide lines close together, so ``check_topmetal2``
is the only check of that case.

In release 1.0 (commit 79dd55a, runs release-band and release-top), which
rebuilt the final databases of runs band-next and top-rebuild byte for
byte, ``make signoff`` ran the checks of the table on the release
databases, with the bad inputs of the scan shift, flat timing, the stream
comparison and the hand-off check (the other bad inputs run in CI). Every
check passed and every bad input failed, but for the top's level check,
which fails on its utilization of 0.284 (pending): flat timing
gave setup +0.115 ns and hold +0.157 ns at the slow corner and hold
+0.022 ns at the fast one in ``func``, the scan shift passed both partition
chains and all nine top chains, the reset simulation 24 of 24 items, the
stream comparison 97,600 samples with no mismatch, and the hand-off check
38 items for the partition and 40 for the top.

Release 1.1 outline
-------------------

On the databases of release 1.1's outline (runs band-11 and top-11), the
level check passed the partition and failed the top on its utilization
alone (0.447, pending); the channel target is now at most 30 um, as the
requirements give it, and its bad facts hold one channel over 30 um and
two partitions that overlap. The TopMetal2 check passed the top's GDS (30
wide polygons). The scan shift passed both partition chains (894 and 893
bits) and all nine top chains, and caught its three faults. Flat timing
passed at both corners in both modes: setup +0.005 ns and hold +0.194 ns
in ``func`` and setup +1.919 ns and hold +0.283 ns in ``shift`` at the slow
corner, hold +0.080 ns in both modes at the fast one, and it failed on its
2 ns clocks. The reset simulation passed 24 of 24 items, the loop
latency is 11 cycles (limit 12), and the stream comparison found no
mismatch in 97,600 samples and failed on its planted sample. The hand-off
check passed 38 items for the partition and 40 for the top, and caught its
planted faults.

In release 1.1 (commit 0b0b9ad, runs release-11b-band and release-11b-top)
``make signoff`` ran the same checks on the release databases: the
partition's are those of run band-11, byte for byte, and the top was
rebuilt with their views. Every check passed and every bad input failed,
but for the top's level check on its utilization (0.445, pending). Flat
timing gave setup +0.005 ns and hold +0.112 ns in ``func`` and setup
+2.545 ns and hold +0.247 ns in ``shift`` at the slow corner, and hold
+0.081 ns in both modes at the fast one. The TopMetal2 check passed (30
wide polygons), the scan shift both partition chains (830 and 829
flip-flops) and all nine top chains, the reset simulation 24 of 24 items,
the loop latency 11 cycles, the stream comparison 97,600 samples with no
mismatch, and the hand-off check 38 items for the partition and 40 for the
top. The mutants of both sign-off runs gave release 1.0's figures: 29 of 30
and 20 of 20 in the partition, 29 of 30 and 18 of 20 in the top.

The floorplan check reads each outline's orientations, by memory type in
release 1.1, and fails on the bad facts against the targets of both
outlines (``make check-floorplan-bad``). The placement check read the same
targets and failed once on a copy of a placed partition of each outline
with one memory turned to R180 (``illegal macro: ... R180``, one failure),
and passed the unchanged copies.

The pin-access count (``make -f flow/flow.mk pin-access``) found no memory
pin without an access point on the partition of band-t3, and on the placed
partition of release 1.3's release run (run pin-access-13 on the database
of run release-13-band) it found all 348 connected signal pins of the
delay-line memory and of ``u_bank.u_ram_a`` reached, with ``#macroNoAp``
at 0. The router writes its access points back for one
orientation of each memory master only, so ``u_bank.u_ram_b`` (MXR90) is
judged by the router's count alone.

The router finds the access points of each memory master and orientation
against the master's own shapes. A routing obstruction along a memory's pin
edge, another memory moved over its pins, or the lowest routing layer raised
to Metal3 therefore left every pin reachable in earlier trials. The bad
input puts the obstruction into the master instead: ``make -f flow/flow.mk
pin-access-bad`` runs the count on the level's placed database, then copies
it to ``pin_access_bad`` under the run folder with an obstruction on Metal2
and Metal3 over the delay-line memory's ``A_ADDR[0]``
(``flow/scripts/pin_access_fault.tcl``), and requires the count to fail on
that pin. The delay line's master has one instance, so no other pin is
touched. The router stops at the first pin that it cannot reach (DRT-0073)
before it prints ``#macroNoAp``, and the rule turns that message into its
own line::

    FAIL pin without an access point: u_delay.u_ram.u_macro/A_ADDR[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)

The target runs by hand, outside CI and ``make signoff``, since the two
counts take about nine minutes on two threads. Run pin-access-13 ran it
on a copy of the placed partition of run release-13-band, with the copy's
folder as ``RUN_DIR`` and ``-o RUN_DIR/3_3_place.odb`` so that the
database is not built again. The unchanged copy passed and the bad copy failed on
``A_ADDR[0]`` with the line above. Two limits remain. The count still
can't see a blockage that comes from the layout around a memory rather than
from its master, and the report's own list of pins without an access point
and its ``#macroNoAp`` test were not reached by the bad input, since the
router stops first.

The ECO goals (``eco/goals.py``) are held to the counts of release 1.2's
ECO sign-off (run eco-12) by ``make eco-goals``, which names release 1.2's
build folder in ``ECO_GOALS_BUILD`` and fails where a bound lies under the
measured count. It runs by hand, since no build of the current tree makes
those inputs. On that folder (run eco-goals-12) it gave the bounds below,
and ``make eco-goals-bad`` failed on a plan without its changed endpoints
(``FAIL cells_removed: bound 0 under the measured 16``).

=============== ===== ========
figure          bound eco-12
=============== ===== ========
cells_added     101   47
cells_removed   32    16
nets_rerouted   251   182
=============== ===== ========

Antenna ratios read without diodes that a higher metal joins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck counts a net's diode at every metal level, even
where only a higher metal joins it to the gate, and the flow's own antenna
check and sign-off's read the partition as an abstract without antenna
values. A stricter reading of the kit's deck, written at run time from the
installed ``antenna.drc`` so that a diode counts only on the levels where it
is already joined, was run by hand with KLayout (4 threads) on the GDS of
runs top-rebuild and band-next. It is a probe, not a check of the project:
it has no bad input and is not part of ``make signoff``.

========= =========== ======================================================================= ===========
GDS       time        nets over the ratio of 200 (rule Ant.b)                                 worst ratio
========= =========== ======================================================================= ===========
partition 9 min 40 s  one: an input of ``u_bank.holding[77]`` (Metal1 to Metal4)               200.02
top       28 min 47 s the partition's net above, and the input of ``hold6784``, a delay cell   200.2
                      on the input port ``chn_data[41]`` (Metal1 to Metal4)
========= =========== ======================================================================= ===========

Both nets are within a tenth of a percent of the ratio, and no other net of
either level is over it. They are listed as a weakness in README; the next
build of either level can give the flow's antenna repair a ratio margin so
that such nets get a diode joined on Metal1.

The same reading on the GDS of runs band-11 and top-11 (one thread each,
about 10 and 20 minutes) found five gates of the partition and three more
of the top over the ratio, at 200.67 to 206.91. All but one lie at a
turned memory's pin edge, inside the memory, on nets from the bank's and
the accumulator's registers to memory inputs; the other is in the top's
south strip near its west end (204.57). They are listed as a weakness in
README, with the same fix.

On the top's GDS of run release-11-top, whose layout run release-11b-top
rebuilt (the same DEF; 4 threads, 25 minutes), the reading found six
gates over the ratio. Five lie at 200.67 to 206.45: two in ``u_band0`` at
the turned bank memories' input edges and three at accumulator memory A's
inputs. The sixth reads 354.66, 327.8 of it on Metal4: ``hold3314``, the
partition's hold delay cell on its input ``cfg_wdata[28]``, in ``u_band1``,
on the top's net that feeds ``cfg_wdata[28]`` of all four partitions. The
flow puts a diode beside each partition input; the kit's deck counts it at
every level, and this reading only where it is joined, so on this net it is
not joined to the gate below Metal5 (inferred from the reading; the wiring
was not inspected). It is listed in
README as a weakness; the next build of the top needs the partition-input
diodes joined below the pins' layer, or a layer change near the pin on
nets that fan out to several partitions.

Sweep status tests
------------------

STATUS bits 5 (SWEEP_DONE) and 6 (SEQ_BUSY) are specified in the interface
specification, *Sweep status*. Release 1.2 made them as an ECO of release
1.1's top, with the bench, model and cases changed in patched copies (run
record *Release 1.2 ECO*, commit c753087). They are now part of the
project's own RTL, model, bench and cases, and the locked bench and cases
are release 1.2's patched copies byte for byte. The status run and the
changed STATUS reads below are therefore the project's own bench runs,
checked by ``make bench`` and in CI.

Bench and cases
~~~~~~~~~~~~~~~

The bench takes its case folder as ``+cases`` (``tests/cases`` by
default). Six expected STATUS reads changed from release 1.1's cases, and
every stream file stayed as it was:

========= ====== ======== ======== =============================================================
case      cycle  1.1      1.2      why
========= ====== ======== ======== =============================================================
mismatch  741    0x07     0x47     running, so SEQ_BUSY is 1
mismatch  991    0x03     0x43     an update in flight
registers 495    0x0b     0x4b     SEQ_BUSY
registers 995    0x0b     0x4b     SEQ_BUSY
segments  1720   0x01     0x21     entry 1 (SEG_COUNT 2) updated after the boundary at 800
segments  6397   0x01     0x21     a SEG_COUNT 1 sweep, stopped at 6357
========= ====== ======== ======== =============================================================

In release 1.2, ``make eco-check-cases`` held the copies to what the
patched model wrote and to release 1.1's files, where only STATUS read
values could differ, and ``make eco-model-test-bad`` failed the model's
tests with a SEQ_BUSY that ignored the update in flight. Both stay with
commit c753087. Now ``make check-cases`` holds the committed cases to what
the model writes, and ``make model-test`` runs the model's 17 tests.

The twelve runs of the design file keep every release 1.1 check. The last
one, ``+test=status +case=negate``, plays the negate case and then the
status tests, written from the specification:

- full sweeps with SEG_COUNT of 1, 2 and 512 at SEG_LEN 64, with ACCUM reads
  raised right after SWEEP_DONE is seen returning the updated entry;
- SEG_COUNT of 4 rewritten to 2 and to 8 in segment 1;
- segments shorter than the hold-off of two bands, whose entries stay 0
  while the bit still sets;
- a stop while armed (bit 0 and bit 1) and a stop in mid-sweep, each
  followed by a wait on SEQ_BUSY = 0 and ACCUM reads;
- STATUS polled across the final boundary from 41 offsets: RUNNING falls,
  then SEQ_BUSY falls in the cycle in which SWEEP_DONE rises, and no read
  shows both bits at 0;
- RUN = 1 written while the final update is in flight;
- a write of 1 to bit 5 against the set, from 29 offsets;
- STATUS writes of read-only bits, and ACC_CLEAR with the bit set, refused
  and accepted;
- each reset alone with the bit set, and a STATUS read in the first cycle
  after each (``reg_rst_n`` alone keeps the bit, ``rst_n`` clears it).

The ``registers`` run now also waits on SEQ_BUSY in its clear against the
last boundary and holds SWEEP_DONE to the outcome. All runs take 6.7 s
together. On the patched RTL the bench passes 16 of 16 items, coverage is
891 of 891 lines and 393 of 393 branches, and mutants 29 of 30 and 18 of 20
in control logic (default draw; with ``--seed 2``, 27 of 30 and 19 of 20,
where both mutants on SEQ_BUSY were caught by ``reset_reg``). The default
draw puts no mutant in the changed logic; its three survivors are release
1.1's own, explained under *Survivors*. Of the second draw's survivors, the
MU_SHIFT bound turned from 25 to 24 was a gap of the bench, since no run
wrote MU_SHIFT 25. The ``mu_bound`` run now catches it, but only as an extra
bench run, which the release bars leave out. Sign-off's gate-level check runs the
twelve runs on the ECO's synthesized and routed netlists (run eco-12).

The merged sources give the same figures (CI of commit 2341164, 4
threads). The bench passes 16 of 16 items, coverage is 891 of 891 lines
and 393 of 393 branches in the top and 323 of 323 and 152 of 152 in the
partition, and the mutants are 29 of 30 and 18 of 20 in control logic. The
three survivors are release 1.1's own, explained under *Survivors*:
``u_band3.u_regs.request`` and ``u_band2.u_lms.step_valid`` never reset,
and ``access && !write`` stuck at 1 in ``u_band1.u_bank.u_ram_b``. The
model passes its 17 tests, and all twelve runs pass on the sky130 netlists
synthesized from the merged RTL, from a start of zeros and from a random
one (``make sim-sky130``, 24 of 24, at commit 93c58b4, whose RTL, bench
and design file are those of 2341164).

Twelve faults made by hand in scratch copies of the patched RTL, one for
each new check (SWEEP_DONE keyed to entry 0 or to the live SEG_COUNT, no set
on a zero sum, the clear on bit 6, ACC_CLEAR not clearing, SEQ_BUSY equal to
RUNNING or only while an update is pending, either reset wrong, an update
judged again at re-arming, the set at the start of the update, band 3
written one entry off), each failed the bench. A clearing write that wins
over the set in the same cycle passes it, because the ports do not show the
cycle in which a write is performed. That rule is tested on the register
bridge alone (see *SWEEP_DONE against a clearing write*).
The ordering checks assume that the cycle in which a request is sampled
grows with the time it is raised, which the synchronizers give in
simulation but the specification does not state.

Checks on release 1.2's ECO top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2, ``make eco-checks`` ran the project's own checks on the
ECO top with release 1.1's partition, each with its bad input, from the
ECO's sign-off
run: level geometry (utilization pending, as for release 1.1), TopMetal2
spacing, scan shift through every chain (chains 0 and 1 of ``clk`` one
flop longer each, 1,263 flops), flat timing at both corners in both modes, four-state reset
simulation of the patched RTL and of the ECO's synthesized and routed
netlists, loop latency of the patched RTL, the stream comparison against a
sky130 reference synthesized from the patched RTL, and the ECO top's
hand-off views. On run eco-12 every check passed but the hand-off views'
GDS provenance (39 of 40 items), which failed only because the GDS had been
streamed again from the same DEF after sign-off read it. The release run of
release 1.2 (run release-12-eco) repeated them all, and all passed, the
hand-off views with 38 and 40 items (run record *Release 1.2 ECO*).

=========================== ==================================================================
check                       eco-12
=========================== ==================================================================
level geometry              every item but utilization (0.446, pending)
TopMetal2 spacing           pass
scan shift                  9 chains; 1,263 flops in chains 0 and 1, 1,261 or 1,262 in the
                            others of ``clk``, 83 on ``reg_clk``; bad inputs caught
flat timing, slow           func setup +0.005 ns, hold +0.121 ns; shift +2.521 ns, +0.249 ns
flat timing, fast           func hold +0.082 ns; shift hold +0.082 ns; clocks of 2 ns fail
four-state reset            patched RTL, synthesized and routed ECO netlists pass; bad copies
                            fail
loop latency                11 cycles; a limit of 10 fails
sky130 stream comparison    97,600 samples, 0 mismatches, 33,888 cycles; bad input fails
=========================== ==================================================================

In the routed tops of both releases ``scan_out[0]`` and ``scan_out[8]``
stay unknown after reset in functional mode, because chains 0 and 8 end on
the register crossing's holding registers, which have no reset (DR-8). The
four-state check counts ``scan_out`` of the routed netlists as data and
names it in its output; this is listed in README.

The ECO top of release 1.2 reads the partition's abstract with its pins'
antenna values, and its antenna step gave ``net6066`` a diode (run record
*Release 1.2 ECO*). ``make strict-antenna`` now writes the stricter deck at
run time and lists the gates over the ratio, still as a probe. On the GDS of
run eco-12 (4 threads, 25 min 39 s) it lists five gates at 200.67 to
206.45, all inside the partition's own cell, and no longer ``hold3314``.
The five stay listed in README, since the partition is frozen.

Checks on release 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's partition was first built and signed off in run band-13 and
its top in run top-13c, stage by stage in the working folder; both levels
were then built again from an empty folder in the release run (runs
release-13-band and release-13-top, run record *Release 1.3 base*), whose
``make signoff`` ran every own check below, each with its bad input but the
hand-off views (see the table):

=========================== ====================================== ======================================
check                       band-13 and top-13c                    release run
=========================== ====================================== ======================================
level geometry              every item but the top's utilization,  the same; top 0.482
                            0.485 (pending); partition 0.682
scan shift                  both partition chains (872 and 871     every chain of both levels; faults caught
                            flops with the 84 spare flops), their
                            three faults caught; the top's nine
                            chains
spare cells                 343 of 343 and 431 of 431 items;       343 and 431 items, 125.2 and 143.8 um; ten faults caught
                            farthest logic cell 125.2 and 144.0 um
flat timing, both corners   setup +0.324 ns, hold +0.270 ns (slow) setup +0.261 ns, hold +0.266 ns (slow), hold +0.080 ns (fast); bad input caught
margin list (flat)          4 endpoints in one cone, +0.324 ns     8 endpoints in one cone, +0.261 ns
four-state, routed          pass                                   10 of 10 items, bad input caught
hand-off views              pass                                   partition 36 of 38: slow setup 8.3 ps from sign-off's (5 ps allowed); top not reached; faults not run
stream comparison           not run on top-13c                     97,600 samples, 0 mismatches; bad input caught
stricter antenna reading    partition 0 gates over 200; top 53     not run (not part of ``make signoff``)
                            gates over 200, up to 675.32
=========================== ====================================== ======================================

The spare check's 54 small levels, good and bad, run in CI with its ten
faults on the placed partition (commit 295930b, 18 of 18 steps). Loop
latency (11 cycles, and a limit of 10 fails) passed on the merged RTL in
the release run and in CI.

Checks on release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1's release run (runs release-131-band and release-131-top,
run record *Release 1.3.1*) ran every own check in ``make signoff`` on the
new databases:

=========================== ==================================================
check                       release run
=========================== ==================================================
level geometry              every item but the top's utilization, 0.488
                            (pending); partition 0.682
scan shift                  every chain of both levels (the top's longest
                            1,318 flops); faults caught
flat timing, both corners   setup +0.261 ns, hold +0.118 ns (slow); hold
                            +0.081 ns (fast); bad input caught
margin list (flat)          8 endpoints in one cone, +0.261 ns
four-state                  24 of 24 items on the synthesized netlists, 10 of
                            10 on the routed ones; bad inputs caught
TopMetal2 spacing           pass
loop latency                11 cycles
stream comparison           97,600 samples over 33,888 cycles, 0 mismatches;
                            bad input caught
hand-off views              46 and 48 items, sign-off's slack to the
                            picosecond; 18 faults and the top's two caught
spare cells                 343 of 343 and 431 of 432 items (g36's reset,
                            see the run record); faults caught in both levels
stricter antenna reading    0 gates flagged on either level's GDS (a probe,
                            run after the release run on its databases)
=========================== ==================================================

Checks on release 1.4
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's build (runs release-14-band and release-14-top, run record
*Release 1.4*) was made in phases, and the steps of ``make signoff`` ran on
it one at a time:

=========================== ==================================================
check                       release build
=========================== ==================================================
level geometry              every item but the top's utilization, 0.486
                            (pending); partition 0.682
scan shift                  every chain of both levels (the top's longest
                            1,318 flops); faults caught
flat timing, both corners   setup +0.261 ns, hold +0.129 ns (slow); hold
                            +0.081 ns (fast); bad input caught
margin list (flat)          8 endpoints in one cone, +0.261 ns
four-state                  24 of 24 items on the synthesized netlists, 10 of
                            10 on the routed ones; bad inputs caught
timed reset of the crossing 152 of 152 trials; both bad inputs caught
TopMetal2 spacing           pass
loop latency                11 cycles
stream comparison           97,600 samples over 33,888 cycles, 0 mismatches;
                            bad input caught
hand-off views              46 and 48 items, sign-off's slack to the
                            picosecond; faults caught
spare cells                 343 of 343 and 432 of 432 items; faults caught
                            in both levels
stricter antenna reading    partition not read again (same partition); top 4
                            gate shapes over 200 at two error-former flops
                            (a probe, after the release build)
=========================== ==================================================

Checks on release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1's build (runs release-141-band, top-141a and
release-141-top, run record *Release 1.4.1*) was made in phases, and the
steps of ``make signoff`` ran on it one at a time: all of them on run
top-141a, and again on run release-141-top those that read the top's last
stage.

=========================== ==================================================
check                       release build
=========================== ==================================================
level geometry              every item but the top's utilization, 0.494
                            (pending); partition 0.684
scan shift                  every chain of both levels (the top's longest
                            1,318 flops); faults caught
flat timing, both corners   setup +0.272 ns, hold +0.090 ns (slow); hold
                            +0.082 ns (fast); bad input caught
margin list (flat)          12 endpoints in one cone, +0.272 ns
four-state                  24 of 24 items on the synthesized netlists, 10 of
                            10 on the routed ones; bad inputs caught
timed reset of the crossing 152 of 152 trials; both bad inputs caught
TopMetal2 spacing           pass
loop latency                11 cycles
stream comparison           97,600 samples over 33,888 cycles, 0 mismatches;
                            bad input caught
hand-off views              46 and 48 items; faults caught
spare cells                 343 of 343 and 432 of 432 items (431 of 432 on
                            run top-141a: ``g14/reset``); faults caught
stricter antenna reading    no gate shape on either level (259 s and 641 s);
                            bad input caught
=========================== ==================================================
