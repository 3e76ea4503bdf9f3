Lindau-IRC design review
========================

The design was read against the customer's requirements in two rounds, first
as the original architecture (findings DR-1 to DR-12) and again once the
design specification had fixed the pipeline to the cycle (findings R2-1 to
R2-4). Each round worked concrete cases through the pipeline, the registers
and the floorplan step by step, and recomputed the latency, timing, area,
track and power budgets from the kit's data. Only faults that could be shown
with a failing case were kept. Findings S-1 to S-5 are faults that turned up
while the specification was being written.

Every fix below is in the current design and interface specifications.
Severity is high where the block would give wrong results or miss a target
in normal operation, medium where it would do so only after a rare event, a
reset or a host mistake, or where it costs area or timing, and low otherwise.
The last column names the testbench run and case that shows each fix.
Every one of them passes in sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - The regressor was rotated the same way as the error, by (-j)^n. The
       gradient of the error power needs j^n, so on odd centre indices every
       step had the wrong sign and the tap ran into saturation, depending on
       the decimation phase at start.
     - high
     - The regressor is j^phi times x[c - t], with phi = c mod 4 sent to the
       partition on ``err_phase``.
     - stream/converge
   * - DR-2
     - A fixed hold-off of 12 cycles after a tap swap ignored the half-band's
       tail and the neighbour's delay. With DELAY of 100 and SEG_LEN of 64,
       every error of the new segment still held old samples of band k+1 and
       adapted the new taps with them.
     - high
     - A per-band hold-off of DELAY_(k+1) + 11 valid samples, counted at the
       error former's input, for both adaptation and error-power summing. A
       segment shorter than its hold-off does not adapt and leaves its
       error-power entry unchanged.
     - stream/segments
   * - DR-3
     - After reset the delay line returned words that had never been written.
       With DELAY of 1,024 and init done at cycle 512, error former 0 used
       unknown values for about 500 cycles and band 0's taps became unknown,
       which then spread to every output.
     - high
     - ``ref_valid`` stays low until DELAY_k samples have been written since
       reset or since the last DELAY_k write.
     - stream/delay_long, stream/gaps
   * - DR-4
     - A DELAY of 1,024 read the address written in the same cycle, which the
       two-port memory does not resolve, and a DELAY of 1 could not be served
       through a registered read at all.
     - high
     - DELAY is defined at the partition's output register and is the same at
       the error former's input. Writes pass a one-word register and short
       delays are served from registers, so read and write addresses never
       meet. The memory wrapper asserts on equal addresses.
     - stream/delay_short, stream/delay_long
   * - DR-5
     - The accumulator clear re-ran the init engine, which also zeroed all 512
       tap sets and held the taps at zero in mid-sweep. A clear of entry s
       between the segment-end read and write of s was lost.
     - high
     - A separate accumulator clear, accepted only while the sequencer is
       idle and init has finished, and otherwise refused with CMD_ERROR. The
       segment-end update of one entry is atomic.
     - stream/registers
   * - DR-6
     - The four ``chn_valid`` bits are separate ports. One cycle of 4'b1101
       shifts band 1 by one sample against the others, and the LMS then
       adapts to misaligned overlaps.
     - medium
     - Unequal valids set the sticky MISMATCH bit, and while it is set no
       error is valid, so adaptation and error-power summing stop in every
       band (see also S-4).
     - stream/mismatch
   * - DR-7
     - With SEG_COUNT of 1 the read-ahead returned the word stored one
       boundary earlier, so each segment's adaptation was thrown away. With
       SEG_COUNT of 2 the result depended on the order of the accesses.
     - medium
     - The next entry is read after the same boundary's store, and the word
       just stored is forwarded when the two entries are equal.
     - stream/segments
   * - DR-8
     - With an asynchronous clear on the crossing's address and data
       registers, a reset of one domain could change them while the other
       side's handshake level still marked them stable.
     - medium
     - The holding registers have no reset. Only the handshake levels are
       reset.
     - reset_clk/short, reset_reg/short, reset_both/short
   * - DR-9
     - A west column of 60 um offered 276 vertical tracks against about 226
       link nets and about 100 west-pin routes, and the busiest cut of the
       south strip carried about 360 nets.
     - high
     - The four error-power sums share one 32-bit link, the sequencer sits in
       the south strip, the column is 100 um wide and the west pins stay
       within the south strip's height. Every cut is kept under two thirds of
       its usable tracks (329 of 535 at the busiest cut, 94 of 353 in the
       column, both estimates).
     - floorplan check, global route of the top
   * - DR-10
     - A 70 um band between the bank memories could not hold 271 registers,
       their buffers and two halos at 52%.
     - high
     - The band is at least 100 um high and holds the address and capture
       registers. The write register is placed in the east column. The north
       strip's band under the accumulator memories follows the same rule.
     - floorplan check, global route of the partition
   * - DR-11
     - The memories' inputs need about 1.0 ns of hold at the slow corner and
       0.4 ns at the fast corner. Without care, about 150 delay cells would be
       placed around each memory.
     - medium
     - The clock tree places each memory's clock pin about 0.7 ns ahead of
       the registers around it.
     - timing at both corners
   * - DR-12
     - The latency table followed only the direct path. The reference path
       had two stages, and an error updates its second tap one cycle after
       the first, so the worst case was 12 cycles with no margin.
     - medium
     - The reference reaches any error former in one cycle, rounding is part
       of the half-band stage, and the count runs to the second tap from
       either port. With the seven-tap half-band the worst case is 11 cycles.
     - loop-latency script
   * - R2-1
     - With an 11-tap half-band, a sample that misses the output phase first
       counts five samples later, at the centre tap, so the loop took 14
       cycles against the limit of 12.
     - high
     - A seven-tap half-band, where such a sample counts three samples later,
       and an error former of three stages. The worst case is 11 cycles.
     - loop-latency script (8 and 11 cycles measured on every band, both ports
       and both phases)
   * - R2-2
     - The sign of the overlap difference depends on the parity of the sample
       count. A ``rst_n`` on an odd count, or a rotation index that counts
       only paired samples, turned the subtraction into an addition, and the
       LMS adapted to the sum.
     - high
     - The rotation index counts every valid sample of band k. A NEGATE bit
       per error former is set by the host from the measured error power, and
       every ``rst_n`` clears all ADAPT bits, so no band adapts before the
       host has chosen NEGATE again.
     - stream/negate, stream/gaps, reset_clk/short
   * - R2-3
     - A reset of ``clk`` alone repeated a register write that had already
       been acknowledged, because the ``reg_clk`` side kept its request raised
       and the fresh ``clk`` side took it as new.
     - medium
     - The ``reg_clk`` side drops its internal request when the acknowledge
       arrives, and ``reg_ack`` stays high until ``reg_req`` falls. Minimum
       lengths are given for both resets.
     - reset_clk/short, reset_reg/short, reset_both/short
   * - R2-4
     - An acknowledged host write to the tap bank could be overwritten without
       notice by the read-ahead word, by the next boundary's store or by the
       init engine.
     - medium
     - Tap-bank writes are refused unless the sequencer is idle and init has
       finished, and every start of the sequencer reads the first segment's
       entry again.
     - stream/registers
   * - S-1
     - Errors still in the LMS pipeline at a tap swap would update the new
       segment's taps with the old segment's errors.
     - medium
     - Every update that has not yet been written is dropped at the swap
       edge.
     - stream/segments
   * - S-2
     - The hold-off counted only the window and the neighbour's delay. The
       five samples in flight between the pin register and the error former's
       input at the boundary were missed.
     - medium
     - The hold-off is DELAY_(k+1) + 11 valid samples, loaded two cycles after
       the boundary decision.
     - stream/segments
   * - S-3
     - The partition has no sample index on its error port, so it could not
       tell which stored samples form the regressor of an error.
     - high
     - The regressor is aligned by the fixed distance of six cycles from the
       partition's input register (S2) to its error register (S8).
     - stream/converge, workload/workload
   * - S-4
     - One cycle of unequal valids leaves the bands misaligned for good, so
       clearing MISMATCH alone would restart adaptation on misaligned
       overlaps.
     - medium
     - The specification requires the host to reset the block with ``rst_n``
       after MISMATCH.
     - stream/mismatch
   * - S-5
     - A sweep started on an arbitrary cycle placed its segment boundaries
       without regard to the traffic, so segments did not line up with the
       channelizer's samples.
     - medium
     - The first boundary is the first cycle, at least 8 cycles after arming,
       with all four ``chn_valid`` bits set.
     - stream/segments

Closure findings
----------------

Findings C-1 to C-12 came from the whole sign-off runs of the top (run
top-next) and the partition (run band-rc), and from the trials that
followed them. The runs are in the run table, each with its record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Finding
     - Fix, or reason for none
     - Test or run
   * - C-1
     - The memories' early clock branch hung on the clock port's net, so the
       memories led the top's registers by about 2.75 ns instead of 0.7 ns,
       and the port drove about 0.8 pF. The stock tree put the registers
       5.3 ns after the port, and 8 register clock pins had 225 ps of slew
       at the typical corner.
     - An own clock trunk built from the floorplan: a root buffer at the
       clock pin, a balanced trunk along the south strip with a rule of
       double width and spacing, one tap for each band, and a branch to the
       memories at the planned lead. The tree builder makes only the leaves.
     - top-clock, top-close
   * - C-2
     - The reset's release missed recovery by 0.262 ns at the far end of the
       strip and by 0.602 ns into partition 3 (flat timing).
     - A release stage for each band and for the shared units, each band's
       fixed under its partition's ``rst_n`` pin. The block's ``clk`` logic
       now leaves reset one edge later, as both specifications say.
     - reset_clk, reset_both, reset-xprop, top-close, flat-timing
   * - C-3
     - Setup misses from the accumulator's ``clear_busy`` into its memory
       address registers and from error former 2's swap flags.
     - The memory side takes its pass state from a flop of its own, and each
       byte of each rotated component has its own swap select.
     - top-close
   * - C-4
     - The ECO's first round let unchanged cells move in its legalization and
       routed 1,416 nets again, and long paths came back slower.
     - Unchanged cells are locked in that legalization too.
     - top-close
   * - C-5
     - ``det_valid[3]`` missed its output budget by 5 ps behind a delay cell
       ahead of its pin register's clock pin.
     - The trunk balances the port registers' groups with the rest, so the
       ECO needs no delay cell at a pin register.
     - top-close
   * - C-6
     - One pin drove 301.7 fF against 300 fF after the ECO.
     - The ECO's repair of loads and slews on the routed nets.
     - top-close
   * - C-7
     - 15 nets broke the antenna ratio after the last stage.
     - A last antenna stage gives each pin still over the ratio a diode,
       at a macro's pin too, and routes only those nets again.
     - top-antenna-fix, top-close
   * - C-8
     - The top was 12.6% over its die-area goal.
     - Three smaller outlines tried at global route; none meets the goal with
       the partition's width, the row of four and the aspect bound. The
       outline with a 60 um west column and a lower band under the
       memories is kept, and the goal stays open.
     - top-o0 to top-o4, band-e200, band-e150
   * - C-9
     - Every smaller outline lengthened the register bridge's read path, whose
       address selected the partitions' answers across the strip.
     - The answers are cleared when a transfer goes out and ORed together.
     - bench, top-close
   * - C-10
     - The flow's fast-corner SPEF held 0.786 of the typical capacitance,
       against sign-off's 0.88, because the second scaling was taken from
       the first.
     - The fast corner is the extraction scaled by 0.88.
     - band-next, top-close
   * - C-11
     - The partition was signed off before the ECO, the eviction and the port
       registers' steps changed.
     - The partition is rebuilt from the current flow and signed off again.
     - band-next
   * - C-12
     - Five mutants survived the testbench.
     - The ``reset_reg`` run checks the release of ``reg_rst_n`` and kills the
       synchronizer mutant. The other four change no port behaviour; the
       verification plan gives the reason for each.
     - mutants


Release 1.1 findings
--------------------

Findings RR-1 to RR-7 came from a reading of the plan to turn the memories
and bring the top within its die-area goal. Each has a test or a run that
shows its fix, named in the last column. The runs are in the run table and
the run record *Release 1.1 outline*.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Finding
     - Fix, or reason for none
     - Test or run
   * - RR-1
     - A west column of only the two turned accumulator memories leaves no
       rows for their capture registers, output buffers and tie cells, and
       puts mid-edge outputs far from any row.
     - The memories face each other across a band of 100 um with rows,
       which holds the capture registers (fixed level with their pins), the
       tie cells (put back beside their pins after global placement) and the
       output buffers. The column is 493.44 um wide and the channels
       12.96 um.
     - top-t2 (placement legal, worst memory output 10.2 fF and 0.080 ns),
       top-11
   * - RR-2
     - The top's level check counts its cells over a free core that the
       south strip's routing height sets, so utilization stays under 0.52 in
       any 1.1 outline.
     - No fix: the figure and its cause, the strip's 48 rows, are recorded
       in the pending row ``levels_utilization_top``.
     - check-levels on top-11
   * - RR-3
     - A turned memory's pins sit under its Metal3 blockage on a vertical
       edge and can only be left along Metal2.
     - The detailed router's pin access runs on the placed partition before
       the build (``make -f flow/flow.mk pin-access``), and each memory sits
       so that a Metal2 track runs through its pins.
     - pin-access on band-t3: no macro pin without an access point (a
       count that was not seen to fail, see the verification plan); LVS of
       band-11 and top-11
   * - RR-4
     - TopMetal1 straps at a 50.4 um pitch can miss a turned memory's VDD!
       stripes, which reach only 38.8 um from its pin edge.
     - TopMetal1 straps join the stripes by stacked vias, and each memory's
       x puts a VDD strap across its VDD! stripes; the placement script
       stops where none does, and the top's grid script stops on a supply
       shape without a via.
     - sign-off LVS and IR drop of band-11 (0.03%) and top-11 (0.08%)
   * - RR-5
     - The early clock buffer of each memory was put at the memory's end,
       far from a turned memory's mid-edge clock pin.
     - The buffer goes outside the halo at the clock pin, on the pin's own
       edge.
     - band-11: the memories' clocks lead their capture registers by 0.50
       to 0.57 ns at the slow corner; top-t2's tree stage: 0.802 ns
   * - RR-6
     - The floorplan targets and the placement check allowed R0 and MX only.
     - Each outline's targets name its orientations, by memory type for
       1.1, and both checks read them; both still fail on R180.
     - check-floorplan-bad (both outlines), check-place on a turned copy
   * - RR-7
     - At 2.5:1 the partition narrows the logic beside an upright delay line
       to the width that overflowed in run band-e150.
     - The top aims at 2.73:1, and the partition's main logic lies between
       the two bank memories, 472.5 um wide, with the delay line over it.
     - band-t3 (no overflow at global route)


Release 1.2 findings
--------------------

Findings ER-1 to ER-5 came from a reading of the release 1.2 change, two
STATUS bits made as an ECO of release 1.1's routed top with antenna values
on the partition's pins, in its first form: a sticky SWEEP_DONE set on
entry SEG_COUNT - 1 and on a stop's final update, with the bench locked.
The bench runs named below were those of the ECO's design file (patched
bench, cases under build/eco/src), in sign-off's bench check on the patched
RTL and its gate-level check on the ECO netlist (run eco-12). The change is
now merged into the project's own RTL, model, bench and cases, so the
status run and the changed STATUS reads are the project's own bench runs.
``eco-check-cases`` stays with release 1.2's commit, c753087.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - ER-1
     - high
     - The locked cases read STATUS with a full mask, so the patched RTL
       fails them (``segments`` reads 0x21 at cycle 1720 where its case
       holds 0x01), and a bench run from a copy under build/ finds no lock
       to compare.
     - The model patch gives the case copies the patched model's STATUS
       values and keeps every stream file. Six reads change: two in
       ``segments`` (SWEEP_DONE) and two each in ``registers`` and
       ``mismatch`` (SEQ_BUSY). The read at 4445 in ``registers`` keeps
       0x09, since that stop's final boundary ends entry 1 of 3. The bench
       takes its case folder as ``+cases``, and the ECO configuration names
       ``eco/design.json`` from the project's root.
     - eco-check-cases and its bad inputs; the twelve bench runs on the
       patched RTL and the ECO netlist; ``signoff lock`` in CI
   * - ER-2
     - high
     - No race-free wait for a stop: a host that clears the bit before or
       after RUN = 0 can read before the final update or poll for ever, and
       a stop while armed never sets the bit.
     - SWEEP_DONE marks only the update of entry SEG_COUNT - 1. SEQ_BUSY
       (armed, running, or an update not yet written) is what a stopping
       host waits on. It falls in the cycle in which the last write is taken
       and SWEEP_DONE can rise, so no STATUS read shows both bits at 0
       after a full sweep.
     - ``test=status``: stop while armed, stop in mid-sweep, STATUS polled
       across the final boundary (41 offsets), ACCUM reads after SEQ_BUSY
   * - ER-3
     - high
     - A SEG_COUNT write while running is used from the next start, so a
       bit keyed to the register sets early or never.
     - The last entry is SEG_COUNT - 1 as taken at arming, compared in the
       cycle after the boundary (``u_sequencer.last_update``), so that an
       arming before the update is written does not change it.
     - ``test=status``: SEG_COUNT of 4 rewritten to 2 and to 8 in segment
       1; RUN = 1 written while the final update is in flight
   * - ER-4
     - medium
     - After a stop the bit is 1, and an accepted ACC_CLEAR zeroes the
       entries while the bit still claims the updates.
     - An accepted ACC_CLEAR clears SWEEP_DONE. A clear that waited for an
       update in flight is accepted in the cycle of that update's last
       write, so there the clear wins over the set. Against a STATUS write
       of bit 5 the set wins, which the ports cannot show, since they do not
       tell the cycle in which a write is performed (a design in which the
       clear wins passes the bench).
     - ``test=status``: ACC_CLEAR with the bit set, refused and accepted;
       ``registers``: clear against the last boundary
   * - ER-5
     - high
     - The antenna fallback could put diodes on up to 53 nets and 212
       partition pins against goals bounded from the patch alone; the flow's
       ECO rounds split clock leaves over 150 um; TopMetal1 was called
       unchanged with no layer entry to hold it.
     - Two scripted steps, each with bounds set before the run by
       eco/goals.py (patch; diodes and nets from the 52 top nets, 150
       partition pins, that feed several partitions). New flip-flops take an
       existing leaf buffer by load and span with the new flop, no clock cell
       is added and the patch step stops on one. The frozen table holds
       the wires on TopMetal1 and TopMetal2.
     - ECO sign-off (run eco-12): frozen, goals, clocks; scan-shift-top-eco

Release 1.2 record finding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Finding ER-6 came from reading the release 1.2 record against what
sign-off counts.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - State
   * - ER-6
     - medium
     - The ECO's goals bounded fill cells and diodes, which sign-off does
       not count among the cells added and removed, and counted the
       patch's nets in both steps. They stood at 1,716 cells added against
       47, 2,390 removed against 16 and 578 nets against 182 (run eco-12),
       loose enough to pass a patch that ran away.
     - The release 1.2 record and README say so, and release 1.2's
       sign-off is not run again. ``eco/goals.py`` now bounds only the
       patch's cells and buffers, its removed cells, and its nets with the
       shared partition nets, each net once by its routed name. On release
       1.2's inputs it gives 101, 32 and 251 (run eco-goals-12), and
       ``make eco-goals-bad`` fails on a bound under the measured counts.
     - sign-off goals of the next ECO, derived before its run
     - open

Release 1.3 findings
--------------------

Findings SR-1 to SR-9 came from one reading of the plan for release 1.3, a
new base of both levels with release 1.2's function in the RTL and spare
cells placed by the flow. The reading covered operation, limits, mode
changes and the budgets. Each fix below is part of that plan. A row is
closed once its test or run has passed on the release 1.3 databases: the
partition's of run band-13 and the top's of run top-13c, both signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - State
   * - SR-1
     - high
     - A change made in metal alone cannot add a diode. Release 1.2's
       change broke the antenna ratio on two rerouted nets (230.48 at
       ``_1519_/B1`` and 295.26 at ``cfg_wdata[28]``), and both needed new
       diodes, so the same change in metal alone would fail the antenna
       check.
     - Every spare group holds two unconnected antenna diodes. A metal-only
       change may also move a net up a layer to break an antenna.
     - spare check (contents of every group); antenna check of the next
       metal-only change
     - closed (check-spares: two unconnected diodes in each of the 42 groups of band-13 and the 53 of top-13c)
   * - SR-2
     - high
     - The top's flow reads the partition's abstract without antenna values,
       and its pre-route step puts a diode at each partition input without
       measuring the net, so the repair never sees a gate inside the
       partition (release 1.1's net to ``cfg_wdata[28]`` read 354.66 in the
       stricter reading). The repair's 10% margin applies only once a net
       breaks the rule, so nets between 180 and 200 stay as they are.
     - The top's flow reads the abstract with the pins' antenna gate and
       diffusion areas and adds the partition's own metal, as release 1.2's
       antenna step did. The repair of both levels keeps its margin on
       every net.
     - sign-off antenna check of the release 1.3 top; stricter antenna
       reading of both levels' GDS (a probe, recorded)
     - closed in release 1.3.1: partition (band-13: sign-off antenna pass, stricter reading 0 gates over 200) and top (release-131-top: sign-off antenna pass, stricter reading 0 gates flagged). Release 1.3's top (top-13c) had 53 gates over 200, all inputs driven by a partition output, which joins the net only on Metal4; release 1.3.1's top flow puts a diode beside each such gate before global routing
   * - SR-3
     - high
     - On the partition's worst path (a tap register's fan-out, +0.005 ns)
       a metal-only fix through a spare NAND2 150 um away adds about 28 fF
       and 0.3 ns, which a 50 ps margin cannot take.
     - A metal-only change is costed at about 0.4 ns at the slow corner, and
       cones with less slack take base-layer changes only. The integration
       notes name those cones. The partition still closes with at least
       +0.050 ns of setup and hold slack, for rerouted nets near those
       paths.
     - setup and hold slack of the partition's release 1.3 sign-off; the
       list of cones in the integration notes
     - closed (band-13: setup +0.126 ns, hold +0.081 ns; cones in the integration notes)
   * - SR-4
     - medium
     - The top has six reset release stages. A spare flip-flop reset from a
       stage's own flop output toggles during shift, and one reset from the
       synchronizer is released a cycle early.
     - Each group takes the released reset net of the logic around it,
       never a synchronizer stage.
     - spare check (reset of every spare flip-flop); scan shift and
       four-state reset simulation on the release 1.3 netlists
     - closed (check-spares, scan shift and the four-state check of the routed netlists pass on band-13 and top-13c)
   * - SR-5
     - medium
     - No spare sits in the ``reg_clk`` domain, so the register port's
       ``reg_clk`` logic cannot be changed in metal.
     - One group of the top, beside the register port, has its flip-flops on
       ``reg_clk`` with that domain's released reset.
     - spare check of the top
     - closed (top-13c, check-spares: the ``reg_clk`` group's flops on a ``reg_clk`` leaf with that domain's released reset)
   * - SR-6
     - medium
     - No group holds a delay cell, so a hold miss caused by a metal-only
       change has nothing to mend it with.
     - One delay cell in every group.
     - spare check (function mix)
     - closed (band-13 and top-13c: one delay cell in every group)
   * - SR-7
     - medium
     - A spare flip-flop marked dont-touch stops the clock tree builder
       (ODB-0370).
     - The flow keeps the spares without a dont-touch.
     - clock tree stage of the release 1.3 build; spare check (flip-flops
       on a clock leaf)
     - closed (band-13 and top-13c: every spare flop on a leaf of its domain's tree)
   * - SR-8
     - low
     - The spare count was never checked against a real change.
     - Release 1.2's change (43 gates, two flip-flops and two buffers) is
       mapped onto the groups near the register bridge, which are placed at
       double density.
     - the spare-cell derivation in the design specification
     - closed (design specification, section "Spare cells")
   * - SR-9
     - low
     - Spares written in the RTL would be mutant sites that no test can
       observe.
     - Spares are inserted by the flow after synthesis. Sign-off's rtl,
       equiv and mutants checks are tried on a placed trial before the full
       build.
     - rtl and equiv on a placed trial with spares; mutants
     - closed (equiv and rtl passed on placed trials of both levels; sign-off's mutants on band-13 29 of 30 and 20 of 20)

Two points of the reading were not taken at the time. The stricter
antenna reading stayed a probe up to release 1.4; since release 1.4.1 it
is a check of ``make signoff`` with a bad case (verification plan,
*Antenna ratios read without diodes that a higher metal joins*). Once the testbench lock holds the merged bench, the commits of releases 1.0
to 1.2 still build but no longer pass the lock comparison, so their
sign-off stands as recorded in their release runs and is not run again.

Release 1.4 findings
--------------------

Finding RP-1 is the reset-domain crossing that release 1.4 mends in the
register port. Findings RP-2 to RP-4 came from one reading of the mended
reset rules against the requirements and the plan alone, with both clocks'
phases, every reset time and length at or above the minimum, and requests
in the first allowed cycles worked through edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - State
   * - RP-1
     - medium
     - The acknowledge synchronizer of the register port was cleared by the
       ``clk`` domain's synchronized reset, which asserts as soon as
       ``rst_n`` falls. Its output then fell anywhere in a ``reg_clk``
       period and reached ``request``, ``reg_ack`` and the enables of the
       read-data and holding-register clock gates after different delays.
       A ``rst_n`` inside the window of the arrive edge could leave
       ``reg_ack`` high with the request still up, so the acknowledged
       write was performed again after the reset, and one inside the window
       after a re-raised request could start a stale transfer.
     - The synchronizer is cleared by the ``reg_clk`` reset alone, and a
       ``clk`` reset reaches it as the falling acknowledge at its first
       stage. The bridge starts no transfer before the eleventh ``clk``
       edge after ``rst_n`` rises, so that a request dropped on an
       acknowledge taken just before the reset is seen low first.
     - timed reset test of the register crossing on the gate netlist with
       its bad inputs
     - closed (``make reg-crossing`` 152 of 152 trials on commit ef06cae;
       the port before the mend failed 8 and the bridge without its
       hold-off 6)
   * - RP-2
     - low
     - The rules said both that no ``reg_ack`` rises while ``rst_n`` is
       asserted and that an acknowledge on its way may still complete its
       transfer, and they called such a transfer both not yet acknowledged
       (so performed after the reset) and not performed again.
     - The rules give the bound in ``reg_clk`` edges (the third edge after
       the assertion) and call a transfer unacknowledged only when it has
       no ``reg_ack`` by then.
     - testbench reset runs; timed reset test
     - closed (bench 16 of 16 and ``make reg-crossing`` 152 of 152 on the
       mended RTL)
   * - RP-3
     - low
     - With ``reg_clk`` stopped after the first stage had taken the
       acknowledge, a 4-cycle ``rst_n`` ends before the request falls, and
       the bridge performs the acknowledged write again. The plan said
       that neither reset needs the other clock to run.
     - The rules state that both clocks run through a reset and for three
       ``reg_clk`` cycles after ``rst_n`` asserts, and the plan derives the
       hold-off's margin (one ``reg_clk`` period at 25 MHz).
     - none: a stopped clock is outside the stated operation
     - closed (interface specification, reset rules)
   * - RP-4
     - low
     - Read without the design, a ``reg_rst_n`` during a transfer that
       waits for a memory looked able to give the next request the old
       transfer's acknowledge and data.
     - No fault in the design: the bridge takes the address and data once,
       when it starts a transfer, and raises no acknowledge for one whose
       request fell. The rules now say so.
     - testbench ``reg_rst_n`` runs in each cycle of a transfer
     - closed (interface specification, reset rules)

Points of the reading that concern the rest of the interface (edge counts
after an asynchronous release, the reset value of ``reg_rdata``, what counts
as a transfer in flight, a maximum transfer time, commands refused during
the init pass) were not taken in this release.
