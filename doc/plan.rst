Lindau-IRC image canceller: design specification
=================================================

The canceller removes the mirror-frequency image from the four bands of a
sampling-downconverter spectrum analyzer. Each band arrives as 100 MS/s complex
samples from a different mixer harmonic. The block is one top level,
``irc_top``, with four copies of one hardened partition, ``irc_band``. Partition
``u_bandk`` serves band k (``u_band0`` to ``u_band3``, west to east). The top
forms the error signals from the overlaps of neighbouring bands, sums the error
power per sweep segment, runs the segment sequencer and holds the register
port.

The design is signed off on IHP SG13G2 at 100 MHz. The same core RTL also
builds for sky130, which stops at synthesis and serves as the reference
netlist. Memories, clock gates and synchronizers sit behind per-kit wrappers
(``rtl/ihp`` and ``rtl/sky130``) with one cycle contract.

Ports, registers and the host-visible rules are in the interface
specification (*Lindau-IRC interface specification*). This document fixes the
arithmetic and the pipeline to the cycle, so that the reference model, the
RTL and the testbench agree bit for bit.

Names
-----

============================ ==================================================
item                         name
============================ ==================================================
levels                       ``irc_top``, ``irc_band``
partition instances          ``u_band0`` to ``u_band3``
clocks (SDC name = port)     ``clk`` 100 MHz, ``reg_clk`` 25 MHz, asynchronous
resets, active low           ``rst_n`` (``clk`` domain), ``reg_rst_n`` (``reg_clk`` domain)
modes                        ``func``, ``shift``
sizing parameter             ``NUM_TAPS`` (3 to 5), set to 3
============================ ==================================================

Word formats
------------

A sample is a 32-bit word with I in bits 15:0 and Q in bits 31:16, both two's
complement. On the top's ports the four bands are bit-interleaved in the
channelizer's bus order: ``chn_data[4*i+b]`` is bit i of band b, and the same
holds for ``det_data``.

We write ``sat_N(v)`` for v clamped to the N-bit signed range, ``v >>> s`` for
an arithmetic right shift (rounding toward minus infinity) and ``v[h:l]`` for a
bit field of a two's complement value.

Pipeline
--------

Every stream is valid-qualified and has no backpressure. Stage numbers count
clock edges from the edge that captures a sample into the top's pin register.
A register "at S5" is loaded at edge 5 and holds its value during cycle 5.

===== ================================================================= ===============
stage register                                                          level
===== ================================================================= ===============
S0    pin register of ``chn_valid`` and ``chn_data``                    top, south edge
S1    strip register, drives ``in_*`` of each partition                 top
S2    partition input register (x)                                      partition
S3    FIR product register                                              partition
S4    output register (``out_*``, y) and reference register (``ref_*``) partition
S5    error former input register, detector strip register              top
S6    error former window, ``det_*`` pin register                       top
S7    error former output register, drives ``err_*``                    top
S8    partition error register                                          partition
S9    LMS product, first stage                                          partition
S10   LMS product, second stage (update step)                           partition
S11   first tap that the error updates                                  partition
S12   second tap that the error updates                                 partition
===== ================================================================= ===============

A sample presented on ``chn_*`` for edge 0 therefore leaves on ``det_*`` after
edge 6. Every data register of a valid-qualified stage loads only when its
valid is set, so data registers hold their last valid sample in idle cycles.
All of them are zero after reset.

FIR
---

The partition filters its band with the conjugate branch

    y[n] = x[n] + sum over t of w_t * conj(x[n-t]),  t = 0 .. NUM_TAPS-1

where n counts the band's valid samples since reset. The history x[n-t] for
t >= 1 holds the previous valid samples and is zero after reset.

Each tap is an 18-bit accumulator pair (W_I, W_Q) and stands for the complex
value (W_I + j W_Q) / 2^19, so taps cover -0.25 to +0.25. The multipliers
take the upper 12 bits of the sample and the upper 10 bits of the tap:

    xi = x_I[15:4], xq = x_Q[15:4], wi = W_I[17:8], wq = W_Q[17:8]
    P_I(t) = xi*wi + xq*wq
    P_Q(t) = xi*wq - xq*wi

At S3 the products are taken with the taps as they stand during the cycle in
which the sample is at S2. At S4

    y_I = sat_16(x_I + (sum_t P_I(t) >>> 7))
    y_Q = sat_16(x_Q + (sum_t P_Q(t) >>> 7))

y leaves on ``out_*`` to the detector output and to error former k, and is
written into the delay line.

Delay line
----------

The delay line returns, on ``ref_*``, the band's own output delayed by
DELAY_k valid samples (1 to 1,024). It is aligned at S4: in the cycle in which
``out_*`` holds y[m], ``ref_*`` holds y[m - DELAY_k]. Since both paths then
pass the same number of registers, DELAY_k is also the delay seen at the
error former's input.

``ref_valid`` is set with ``out_valid`` only once DELAY_k samples have been
written since the last restart, where reset and every write of DELAY_k
restart the count. With f the number of valid samples at S4 since the restart
(the current one not counted), ``ref_valid = out_valid and f >= DELAY_k``.
No unwritten word can therefore leave the partition.

The memory is one 1024x32 two-port. Writes go through a one-word register,
and delays too short for a registered read are served from registers, so a
read never meets the address written in the same cycle. The memory wrapper
carries an assertion on equal read and write addresses.

Error former
------------

Error former k (in the top, under ``u_bandk``) pairs band k with the delayed
output of band k+1 (mod 4). At S5 it holds a = y_k and b = ref_(k+1), each
with its valid.

Rotation index. n_k counts the valid samples of a since reset, paired or not,
modulo 4. Counting every sample keeps the rotation tied to the channelizer's
sample count, so a DELAY write cannot move it by an odd number of samples.
The first valid sample of a after reset has n = 0.

Rotation and difference (S5 to S6). Band k is shifted by -fs/4 and band k+1 by
+fs/4, so both overlaps meet at DC:

    A = a * (-j)^n,  B = b * j^n     (17-bit I and Q)
    d = A - B,  or d = A + B when NEGATE_k is set     (18-bit I and Q)

=== ================ ================
n   A (I, Q)         B (I, Q)
=== ================ ================
0   (a_I, a_Q)       (b_I, b_Q)
1   (a_Q, -a_I)      (-b_Q, b_I)
2   (-a_I, -a_Q)     (-b_I, -b_Q)
3   (-a_Q, a_I)      (b_Q, -b_I)
=== ================ ================

NEGATE_k (a register bit) covers the case in which the two overlaps meet in
opposite phase. Whether they do depends on the parity of the sample count at
reset, so the host sets NEGATE_k from the measured error power before it
enables adaptation, and every reset of ``clk`` clears the adaptation enables.

Window (S6). A pair is a cycle in which both a and b are valid. Each pair
shifts d into a seven-entry window (w0 newest) together with its n and its
clean flag (see the hold-off). A valid a without a valid b empties the window.
Counting pairs since the window was last emptied, an output is formed on the
7th pair and on every second pair after it (the 9th, 11th and so on).

Half-band and output (S7). The decimating half-band has the taps
[-1, 0, 9, 16, 9, 0, -1] / 32 (unity gain at DC). When an output is formed
from the window as it stands after the shift,

    H = -w0 + 9*w2 + 16*w3 + 9*w4 - w6
    e_I = sat_12((H_I + 256) >>> 9),  e_Q likewise

``err_data`` carries e_Q in bits 23:12 and e_I in bits 11:0, and ``err_phase``
carries the n of w3, the centre sample. ``err_valid`` is set for a formed
output only if w0 is clean, the mismatch status is clear and the init engine
has finished (all three as seen during the cycle before S7 loads). Errors that
fail these conditions are not used anywhere.

We use seven taps rather than the planned eleven because of the loop latency:
a sample that misses the output phase first counts at the centre of the
window, three samples later with seven taps and five with eleven.

LMS update
----------

Partition k uses an error at S8 when ``err_valid`` and its ADAPT bit are set.
Each used error updates two taps, one per cycle, in round-robin order: the
tap pointer p starts at 0 after reset, the error updates taps p and p+1
(mod NUM_TAPS), and p advances by 2 (mod NUM_TAPS) as the error moves from S8
to S9.

With c the centre sample's index (its n in the band's sample count) and phi =
``err_phase`` (c mod 4), the regressor of tap t is

    r_t = j^phi * x[c - t],   using the upper 12 bits x_I[15:4], x_Q[15:4]

=== =====================
phi r (I, Q)
=== =====================
0   (x_I, x_Q)
1   (-x_Q, x_I)
2   (-x_I, -x_Q)
3   (x_Q, -x_I)
=== =====================

This rotation is the conjugate of the error former's rotation of band k, as
the gradient of the error power with respect to w_t requires (e * j^n *
x[n-t]). The update is

    p_I = e_I*r_I - e_Q*r_Q,   p_Q = e_I*r_Q + e_Q*r_I    (26-bit)
    step = (p + 2^(s-1)) >>> s   for s >= 1, step = p for s = 0
    W = sat_18(W - step)

where s is the band's MU_SHIFT, so the step size mu_k is a power of two. The
first tap is written at S11 and the second at S12. The 18-bit saturating add
is one cycle, and its result feeds every conjugate multiplier of the band from
the next cycle on.

The partition finds x[c - t] without an index on the port: the newest sample
of an error entered the partition's S2 exactly six cycles before the error
reaches S8, and the centre is three valid samples older than the newest.

Loop latency
------------

An overlap sample that leaves a partition at S4, on ``out_*`` or on
``ref_*``, reaches the last tap that its first error updates within 12 cycles
(the specification's limit). With valid samples in every cycle:

===== =================================================================================== =========
cycle step                                                                                where
===== =================================================================================== =========
0     y in the output register, or delayed y in the reference register                    partition
1     error former input register (the reference arrives from any partition in one cycle) top
2     rotation, difference and window shift                                               top
3     half-band sum, rounding and saturation                                              top
4     partition error register                                                            partition
5, 6  complex product e * r_t and step                                                    partition
7     first tap updated                                                                   partition
8     second tap updated                                                                  partition
===== =================================================================================== =========

A sample that enters the window on an output cycle counts at w0 and reaches
its second tap at cycle 8. A sample that misses the output phase sits at w1
(tap 0) in the next output and first counts at w3, three samples later, so it
reaches its second tap at cycle 11. The worst case is 11 cycles, one under the
limit. The loop-latency script measures both ports and both decimation phases
with an impulse.

Segments and the tap bank
-------------------------

A sweep is divided into segments. The sequencer runs SEG_LEN cycles (64 to
65,535) per segment and SEG_COUNT segments (1 to 512) per sweep, and repeats
the sweep while it is enabled. Every band keeps a set of converged taps per
segment in its tap bank, two 512x64 single-port memories read as one 128-bit
word (memory A holds bits 63:0).

Tap word. Each tap component is stored with its upper B = min(18,
floor(64 / NUM_TAPS)) bits (18 for three taps, 16 for four). Component c (c = 2t for I,
c = 2t+1 for Q) occupies word bits B*c+B-1 down to B*c. A load restores
W = {stored bits, zeros}. A boundary store writes the unused bits as zero,
and TAP_CMD = 2 writes the word as TAP_WORD holds it.

Boundary timing. The sequencer decides a boundary at stage S0 of some cycle
P. Its strobe reaches the error formers during cycle P+1 and the partitions'
``seg_start`` register during cycle P+3. At edge P+4 each partition

- writes its live taps, truncated to B bits, into the entry of the ending
  segment, unless this is the first boundary after a start,
- loads the taps of the starting segment from a holding register, or from the
  word just stored when the two entries are equal (SEG_COUNT of 1), unless this
  is the final boundary of a stop,
- drops every update in its LMS pipeline (S8 to S12) that has not yet been
  written.

The holding register is filled by a read of the next segment's entry, issued
after the same boundary's store, so a SEG_COUNT of 2 reads back the entry just
written one boundary earlier. Samples captured at S0 in cycle P+2 or later are
filtered with the new segment's taps.

Hold-off. After a boundary, band k does not adapt and its error power is not
summed until its error former has seen only samples of the new segment in
both paths. Error former k keeps a counter that loads DELAY_(k+1) + 11 at edge
P+2 and counts down by one for each valid a at S5 from cycle P+2 on. A sample
at S5 is clean when the counter is zero and no boundary strobe is present in
that cycle. The 11 covers five samples still in flight between S0 and S5 at the
boundary and the six older samples of the window. The counter is zero after
reset. A segment shorter than its hold-off does not adapt, and its
error-power entry is left unchanged.

Error power
-----------

Error power unit k sums e_I^2 + e_Q^2 over every error of band k with
``err_valid`` set whose newest sample was at S5 in cycles P_j + 1 to
P_(j+1) of segment j, saturating at 2^32 - 1. At the end of the segment the
four sums travel west along the south strip over one 32-bit link, one band
per cycle, to the accumulator update at the south end of the accumulator
memories' band. Each is added, saturating at 32 bits, to the segment's entry
in the accumulator memories (two 512x64 single-port; band 0 in bits 31:0 and
band 1 in bits 63:32 of memory A, bands 2 and 3 likewise in memory B). The
read and the write of one entry form one atomic update.

Sequencer
---------

The sequencer is idle after reset. Setting RUN (interface specification,
CTRL) arms it, which raises ``seg_run`` with ``seg_index`` at 0, so the
partitions read entry 0 into their holding registers. SEG_LEN and SEG_COUNT are
taken when it arms. The first boundary, which starts segment 0 with no store,
is the first cycle at least 8 cycles after arming in which all four
``chn_valid`` bits are set at S0. Boundary j+1 follows boundary j by exactly
SEG_LEN cycles, and segment j uses entry j mod SEG_COUNT. ``seg_index`` always
carries the entry of the segment that starts at the next boundary.

Clearing RUN while armed returns the sequencer to idle at once. Clearing it
while running ends the sweep at the next boundary, which stores the taps and
the error power of the last segment and loads nothing. The taps then stay live
and go on adapting if ADAPT is set, and no error power is summed until the
next start.

Init engine and clear
---------------------

After ``rst_n`` every partition writes zero into all 512 tap-bank entries and
the top writes zero into all 512 accumulator entries, one entry per cycle.
Until both have finished the taps stay zero, samples pass uncorrected
(y = x), no error is valid and the sequencer cannot be started. The clear
command zeroes the accumulators alone in the same way. It is accepted only
while the sequencer is idle. The init and clear engines hold their memories
for the whole pass, and a register access to a held memory waits.

Mismatched valids
-----------------

The channelizer blanks all four bands together. A cycle in which the four
``chn_valid`` bits differ at S0 sets the sticky MISMATCH status bit at the next
edge. While it is set no error is valid, so adaptation and error-power summing
stop in every band. The bands stay misaligned by the missing samples until the
next ``rst_n``, so the host is expected to reset the block.

Clocks, resets and test
-----------------------

``clk`` and ``reg_clk`` are asynchronous. The only crossings are the register
handshake and the two reset synchronizers. Each reset asserts asynchronously
and is released through a two-flop synchronizer in its own domain.

The synchronized ``clk`` reset does not reach the domain directly. It clears
six release stages, each one flop that loads a constant 1, and each stage
resets one group of units. A partition's ``rst_n`` thus comes from a register
beside it, as a synchronous-release signal timed for recovery and removal, and
no recovery path runs from the synchronizer at the west end across the strip.
``u_releasek`` is placed under ``u_bandk``, and the other two beside their
units.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stage
     - units that it resets
   * - ``u_release0`` to ``u_release3``
     - ``u_bandk``, its pin and strip registers (``u_chn_pink``,
       ``u_in_stripk``, ``u_det_stripk``, ``u_det_pink``), error former k and
       error power k
   * - ``u_release_control``
     - sequencer and register bridge
   * - ``u_release_accum``
     - accumulators with their init and clear engine

Every stage is released at the same edge, so the units that exchange data
across bands (the error formers, the power link, the sequencer and the
configuration bus) all start in the same cycle. Counting the ``clk`` edges
after ``rst_n`` rises, the synchronizer's output rises at the second, the
stages at the third, and the fourth is the first edge at which the domain's
registers load. The register port's acknowledge synchronizer is in the
``reg_clk`` domain and is cleared by that domain's reset alone. A ``clk``
reset reaches it only as the falling acknowledge at its first stage. Such an
acknowledge, taken at the latest at the first ``reg_clk`` edge after the
assertion, drops its request two edges later, 80 ns after the assertion at
25 MHz. With a 4-cycle ``rst_n``, the request synchronizer of the register
bridge takes its first sample after the reset 70 ns after the assertion, so
the bridge counts seven cycles after its release before it starts a
transfer. Its first sample that can start one is then taken at least
120 ns after the assertion, one ``reg_clk`` period after the latest drop.

Minimum reset lengths are 4 cycles of the domain's own clock for both
``rst_n`` and ``reg_rst_n``. Both assert every register of their domain at
once. Each reset clears its own domain without the other clock, but the
handshake's bounds after a ``rst_n`` assertion count ``reg_clk`` edges, so
both clocks must run through a reset (interface specification, reset
rules). The release stages do not
lengthen the minimum, because the synchronizer's output clears them
asynchronously and the release then takes three edges whatever the length of
the pulse.

Clock gates (``sg13g2_slgcp_1`` on IHP, ``sky130_fd_sc_hd__sdlclkp_1`` on
sky130) are instantiated through the clock gate wrapper for enable groups: the
tap registers, the valid-qualified pipelines and the configuration registers.
Their test enable is ``scan_en``.

Every flip-flop is on a scan chain. Top chains 0 to 7 each run through one
partition chain and then a segment of the top's own ``clk`` flops (top chain
c goes through ``u_band(c/2)`` chain c mod 2). The partition comes first
because the RTL ties each partition's scan input to its chain's ``scan_in``
pin, so that the RTL carries every partition connection and the
equivalence checks compare it; the flow stitches the top's flops behind
the partition's scan output. Chain 8 holds the ``reg_clk`` flops. No chain ends on a synchronizer's first stage. In ``shift`` both clocks
run at 25 MHz, ``scan_en`` and ``scan_mode`` are high, and ``scan_mode`` routes
each reset from its pin past the synchronizer and the release stages. In
``func`` both are low. Memory enables are held off while ``scan_en`` is high.

Memories
--------

===================== ========= ===================================== ============================================ ===========
use                   level     IHP SG13G2                            sky130 reference                             IHP count
===================== ========= ===================================== ============================================ ===========
delay line            irc_band  RM_IHPSG13_2P_1024x32_c2_bm_bist      4 x sky130_sram_1kbyte_1rw1r_8x1024_8         4
tap bank              irc_band  2 x RM_IHPSG13_1P_512x64_c2_bm_bist   4 x sky130_sram_2kbyte_1rw1r_32x512_8         8
error power           irc_top   2 x RM_IHPSG13_1P_512x64_c2_bm_bist   4 x sky130_sram_2kbyte_1rw1r_32x512_8         2
===================== ========= ===================================== ============================================ ===========

Every wrapper has one cycle contract on both kits: the address is sampled at
edge E, and the read data is captured into the wrapper's own register at edge
E+1 and used from there. On IHP the read takes up to 7.6 ns (two-port) and
6.7 ns (single-port) at the slow corner, so that register is placed at the
memory's pin edge. On sky130 the data comes after the falling edge and is
captured at the same edge E+1. ``*_DLY`` pins are tied high and BIST pins
inactive.

Floorplan
---------

The memories set most of the floorplan at both levels. They block Metal1 to
Metal4 and have their pins on one long edge, so each memory is placed at the
edge of its logic with the pins facing the registers that use them. Global
routing takes no wire over a memory, so every memory's pins must face logic
that is open towards the rest of its level. A halo of 20 um is kept on
every memory side that faces standard cells.

The single-port memories of the tap bank and the accumulators stand turned,
at R90 or MXR90, which their views allow (SYMMETRY X Y R90). Turned, a
512x64 memory is a column of 191.34 x 784.48 um. The delay-line memory and
the partitions stay at R0. With the bank memories turned the partition is
tall and narrow, and the accumulator memories stand in a column beside the
partition row, so the top needs no strip above the row.

A turned memory's Metal4 supply stripes run east-west, so they are joined by
stacked vias where the TopMetal1 straps (50.4 um pitch) cross them. VDD!
reaches only 38.8 um from the pin edge on some stripes, so each turned
memory is placed where a VDD strap crosses that stretch. It is also placed
so that a Metal2 track runs through the middle of its pins, which can only
be left along Metal2.

Partition
~~~~~~~~~

The partition holds:

- the delay-line memory in the north-west corner (R0, pins facing south),
- a strip of logic under the delay line, into which its pins face,
- bank memory A at R90 in the south-west corner, with its pins east,
- bank memory B at MXR90 in the south-east corner, with its pins west, each
  bit level with A's,
- the main logic between the two bank memories, 895.2 - 2 x (191.34 + 20) =
  472.5 um wide, open north into the strip under the delay line.

The ports are on the south edge between the two bank memories. Placing the
bank's band between the two memories instead, with the main logic east of
them, failed at global route, because the band's traffic crossed a memory
(run record *Release 1.1 outline*).

The partition's height is what its memories need:

=================================================== ==========
partition, north to south                           height (um)
=================================================== ==========
delay-line memory (R0, pins south)                  385.37
halo                                                20.00
strip of logic under the delay line                 105.59
halo                                                20.00
bank memories (turned)                              784.48
=================================================== ==========

That is 1,315.44 um of core (348 rows) and, with margins of 11.34 um,
1,338.12 um of die. The width of 895.2 um of core, 915.36 um of die with
margins of 10.08 um, follows from the top (see below). The memories and
their halos leave 551,560 um2 of free core, which the synthesized cells
(279,670 um2) fill to 0.507. The routed cells fill 0.660 of it (level
check on run release-11b-band).

Top
~~~

The top places the four partitions in one row, ``u_band0`` to ``u_band3``
west to east, all R0 with their pins facing south and 12.96 um apart.
Around the row:

- a south strip of 48 rows (181.44 um) under the row and the column, with
  the pin registers along the edge, error former k and error-power unit k
  under ``u_bandk``, and the registers that carry the streams along the
  strip. The register port, sequencer, reset synchronizers and clock roots
  are at its west end.
- a west column of 493.44 um beside ``u_band0``. Accumulator memory A
  stands in it at R90 and memory B at MXR90, just above the south strip,
  facing each other across a band of 100 um. The band holds their capture
  registers, level with their pins, the output buffers and the tie cells.
  The accumulator's update and clear logic sits at the band's south end,
  beside the register port and the sequencer. The column above the
  memories is kept free of cells.

The channels carry no links, so they take 12.96 um (13 um rounded down to
whole sites) of the 30 um allowed.

The top's height is the partition, the south strip and the margins:
1,338.12 + 181.44 + 2 x 11.34 = 1,542.24 um. The aspect bound of 2.75 then
allows a die at most 4,241.2 um wide, and the die-area goal of 6,571,000 um2
allows 4,260.7 um. The west column is two turned memories, the band of
100 um between them and 10.08 um from memory B to ``u_band0``. Each memory
also moves east by up to one Metal2 pitch to put its pin column on a track
(0.31 and 0.06 um). That is 493.13 um, 493.44 um on whole sites. Four
partitions may then be up to 922 um wide, and we take 915.36 um. This gives
a top of 4,213.92 x 1,542.24 um, 6,498,876 um2 (1.1% under the goal) at
2.73:1.

The south strip's height is set by its routing, not by its cells. Its busiest
cut needs about 166 um (see *Routing budget*), and global routing put 57% of
the Metal3 and Metal5 tracks on that cut in trial top-t2 (run record
*Release 1.1 outline*), so the strip keeps the 48 rows of release 1.0's
outline. The top's own cells therefore fill only 0.445 of its free core
(level check on run release-11b-top), under the starting figure of 0.52.
That item stays open (RR-2).

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later change can be
made in the metal layers alone. A group holds 16 cells and 4 tie cells,
76.3 um of cell width and 288.5 um2:

========================= ======================== =====
cell                      IHP SG13G2               count
========================= ======================== =====
scan flip-flop, reset     ``sg13g2_sdfrbpq_1``     2
NAND2                     ``sg13g2_nand2_1``       2
NOR2                      ``sg13g2_nor2_1``        2
A21OI                     ``sg13g2_a21oi_1``       1
O21AI                     ``sg13g2_o21ai_1``       1
MUX2                      ``sg13g2_mux2_1``        1
XOR2                      ``sg13g2_xor2_1``        1
inverter                  ``sg13g2_inv_1``         2
buffer, drive 4           ``sg13g2_buf_4``         1
delay cell                ``sg13g2_dlygate4sd3_1`` 1
antenna diode             ``sg13g2_antennanp``     2
tie-low                   ``sg13g2_tielo``         4
========================= ======================== =====

Every input is held at one of the group's tie cells, seven pins at most on
each (the kit's fanout limit is 8), and every output is open. The flops
are clocked from the ungated ``clk`` tree, take the reset net of the flops
around them, and are stitched into the scan chains like every other flop.
The diodes are unconnected.

Cells are placed in two rows of at most 40 um, about 39 x 7.6 um, and are
fixed before global placement. A group must reach every logic cell within
150 um (x plus y). On a grid of pitch p_x by p_y the farthest point lies
(p_x + p_y) / 2 from a group, so we keep p_x + p_y near 250 um and let the
flow add a group wherever a row lies further than 145 um from one.

In the partition the free core is 551,560 um2 (see above), in three areas.
The centre column between the bank memories (472 x 805 um) takes a grid of
4 x 6 groups (118 x 134 um), the strip under the delay line (895 x 105 um)
a row of 8 (112 um), and the column east of the delay line (190 x 406 um)
2 x 3 (95 x 135 um). The configuration registers, the partition's end of
the register bridge, lie in the south of the centre column (around
588, 166 um in release 1.2's layout), and a second grid of 2 x 2 groups
offset by half a pitch doubles the density there. That is 42 groups,
840 cells and 12,117 um2, 2.2% of the free core. The farthest row point
lies 124.5 um from a group.

In the top the south strip is 4,194 x 181 um. A cell at the strip's edge
lies 89 um from a row along its middle, so that row may have a pitch of at
most about 2 x (150 - 89 - 5) = 112 um: 38 groups, 110.4 um apart. Its west
end holds the register port, the sequencer and most of the register
bridge, where a second pair of offset rows adds 10 groups between x = 65
and 617 um. The accumulator band has 26.5 um between its capture
registers, which the top fixes at its memories' pins, so its four groups
are 24 um wide in four rows, 206 um apart. One group stands beside the
register port with its flops on ``reg_clk`` and the reset of that domain.
It stands at (60, 87 um), level with the middle of the port's pin column
(19.7 to 154.1 um), so that every ``reg_*`` pin lies within 150 um of it
(about 127 um at most). At (60, 49 um), where release 1.3 placed it,
``reg_rdata[31]`` lay 164.8 um away. That is 53 groups and 1,060 cells, and the farthest row point
lies 144.0 um from a group.

Release 1.2's change (43 gates, two flip-flops and two buffers, integration
notes, section "Changes after hand-off") sets the count near the bridge.
Mapped onto the group's gates (an XNOR2 as XOR2 and inverter, a NAND3 as
two NAND2 and an inverter, an A22OI as A21OI, NAND2 and inverter, and so
on) it needs 31 NAND2, 29 inverters, 10 NOR2, 9 XOR2, 7 A21OI, an O21AI, a
MUX2, two buffers and two flops. NAND2 binds, at 16 groups. The strip
holds 19 groups west of x = 900 um, so the change fits in the groups
around the bridge and the sequencer.

Measured size
~~~~~~~~~~~~~

The estimates of 17,000 cells for the partition and 16,000 for the top hold
for the sky130 reference, whose synthesis gives 17,290 and 17,737 standard
cells. On IHP the same RTL gives 26,944 and 23,968 cells at synthesis,
because ABC's delay script (``ABC_AREA = 1``, which the 10 ns clock needs
here) maps the logic into smaller cells and adds buffers. The partition's
count holds 4,678 such buffers, which the floorplan removes.

The routed databases of release 1.1 hold 26,701 cells per partition and
28,875 in the top, fill not counted (runs release-11b-band and
release-11b-top). The block thus places 4 x 26,701 + 28,875 = 135,679 cells
against the estimate of about 84,000. Nothing was added to reach a size.
The areas that the floorplans are built from are the measured cell areas,
not the estimate.

The breakdown below was counted on release 1.0's databases (runs band-next
and top-rebuild), which were built from the same synthesized netlists.

======================================= ========= =======
cells                                   partition top
======================================= ========= =======
logic                                   20,473    19,958
flip-flops and latches                  1,659     3,497
tie cells                               834       586
repair and port buffers                 2,411     2,726
clock tree and balancing cells          643       990
hold delay cells                        381       394
antenna diodes                          171       1,131
total                                   26,572    29,282
======================================= ========= =======

Pins
~~~~

The 264 stream pins are on the south edge of the top, spread evenly under the
partition row (3,700.32 um, so about 14 um apart). West to east the eight
valids come first, then ``chn_data[j]`` and ``det_data[j]`` alternate for
j = 0 to 127. This is the channelizer's bit-interleaved order, so each
band's 32 bits are spread over the whole width, and each bit has its pin
register at the pin.

The 103 pins of the register port, clocks, resets and scan are on the west
edge within the south strip's height, 1.68 um apart (four Metal3 tracks), from
south to north: ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_en``,
``scan_mode``, ``scan_in``, ``scan_out``. They take 173 um.

All 219 partition ports are on the partition's south edge, on Metal4,
spread over the 472.5 um between the bank memories' halos (about 2.2 um
apart). West to east they are ordered as follows: the reference stream,
which heads west to the neighbour's error former, the input and output
streams, the clock, reset and scan pins at the middle for the tree, the
error, and the segment and configuration signals, which go north to the
bank logic.

Routing budget
~~~~~~~~~~~~~~

No top-level signal crosses a partition. The streams are sorted in the
south strip on the horizontal layers Metal3 and Metal5, and the error-power
link runs west along the strip to the accumulators. We count tracks at the
tech LEF pitches (0.42 um for the horizontal Metal1, Metal3 and Metal5,
0.48 um for the vertical Metal2 and Metal4, 2.28 um for TopMetal1) and take
only part of each layer as usable. Every cut must stay under two thirds of
its usable tracks.

Across the south strip, 180 um gives 428 tracks on each of Metal3 and Metal5.
We count half of Metal3 as usable, because the strip's own cells need the
rest, and three quarters of Metal5, where the grid's via stacks land. That is
535 usable tracks, and two thirds of them are 357.

The busiest cut is between ``u_band1`` and ``u_band2``, because half of every
band's stream pins lie on the far side of it. These counts are estimates from
the pin order and the block diagram:

.. list-table::
   :header-rows: 1
   :widths: 80 10

   * - nets across the cut between ``u_band1`` and ``u_band2``
     - count
   * - ``chn`` and ``det`` bits whose pin is on the far side of the cut
     - 128
   * - reference links (band 2 to former 1, band 0 to former 3)
     - 66
   * - configuration bus (write fields, read return, two requests and two
       acknowledges, one strobe for the formers' own registers)
     - 78
   * - error-power link west to the accumulators
     - 33
   * - segment signals and the formers' boundary strobe
     - 12
   * - mismatch and init-done gates to the formers
     - 2
   * - reset, scan enable and the scan chains of ``u_band2`` and ``u_band3``
     - 10
   * - total
     - 329

That is 61% of the usable tracks. The other two cuts carry about 303
(``u_band0`` to ``u_band1``) and 291 (``u_band2`` to ``u_band3``). The cut alone
would need a strip of 166 um, so 180 um leaves about 8% on the count.

The west column and the channels carry no links. The accumulator memories'
signal pins face the band between them, where the capture registers stand
level with their pins. In trial top-t2 the worst memory output carried
10.2 fF against its limit of 64 fF, every tie cell sat in the band, and
global routing of the whole top ended with no overflow (run record
*Release 1.1 outline*).

Release 1.0 outline
~~~~~~~~~~~~~~~~~~~

Release 1.0 kept every memory at R0 or MX, so that the memories' Metal4
supply pins stood upright under horizontal Metal5 straps. The partition
stacked bank memory A, a bank band of 100 um, bank memory B and the
delay-line memory against its west edge, with a column of 260 um east of
them for the bank's write register and read data, and the main logic south
of the stack. The upright bank memory (784.48 um) and that column set its
width, 1,064.64 x 1,149.12 um in all. The top added a north strip over the
partition row, with the accumulator memories at its west end and their
update logic in a band of 69.4 um under them, joined to the south strip by
a west column of 60 um that held only the links' repeaters. With channels
of 30 um the top came to 4,428.00 x 1,614.06 um (7,147,058 um2, 2.74:1,
run release-top), 8.8% over its die-area goal, and its own cells filled
0.284 of its free core. The excess was the north strip, nearly empty rows
east of the accumulator memories.

Because the row of four partitions set the width and the aspect bound the
height, smaller outlines with upright memories either broke the aspect bound
or overflowed at the partition's own global route (run record *Top
outline*). Turning the single-port memories removed the north strip and
narrowed the partition. Release 1.0 is built from its release commit,
79dd55a.

Power
-----

Partitions carry their grid on Metal5 and TopMetal1 and route signals up to
Metal5. Metal1 rails follow the rows. TopMetal1 straps run north and south
over the whole partition, memories included, and are the partition's supply
pins. Over the upright delay-line memory, Metal5 straps cross its Metal4
supply pins and are tied down to them and up to the TopMetal1 straps. Its
VDD! pins only reach 47.0 um in from the pin edge, and VDDARRAY! covers the
rest, so the Metal5 pitch must put at least one VDD strap inside that first
stretch, which a pair every 20.16 um does. Both pins are on VDD. The turned
bank memories get no Metal5 straps. Their Metal4 stripes run east-west under
the TopMetal1 straps and are joined to them by stacked vias where they
cross, and each memory is placed so that a VDD strap crosses the 38.8 um of
its VDD! stripes (see *Floorplan*).

The top routes signals up to TopMetal1. Its TopMetal2 straps run east and west
over the whole top, reach the partitions' TopMetal1 straps at every crossing,
and are the top's supply pins. The top's strip and column have their own
Metal1 rails and TopMetal1 straps, as in the partitions. Its turned accumulator memories are
joined to the TopMetal1 straps by stacked vias in the same way, and the grid
stage stops on any memory supply shape left without a via.

The static drop is shared out as 1.5% of the supply in the partitions and
1.5% in the top, 16.2 mV each at 1.08 V. TopMetal2 lines wider than 5 um keep
5 um apart where they run side by side for more than 50 um, in straps and
rings alike.

We size the grid from the estimate below. It uses the typical Liberty and an
assumed activity, so all of its figures are estimates until the workload run
gives the activity.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - part
     - power
     - basis
   * - delay-line memory, per partition
     - 10.7 mW
     - a read (48.3 pJ) and a write (58.9 pJ) every cycle
   * - flip-flops and clock, per partition
     - 9 mW
     - 1,600 flip-flops at 0.043 pJ of clock energy per cycle, and the tree
   * - logic, per partition
     - 6 mW
     - 15,400 cells, 0.2 toggles per cycle, 10 fJ per toggle, doubled for
       glitches
   * - partition, planned
     - 30 mW
     - 26 mW rounded up
   * - top
     - 20 mW
     - 2,700 flip-flops, a 4.4 mm clock spine and the strips' logic
   * - block
     - 140 mW
     - 130 mA at 1.08 V

With this current, static drop does not set the partition's grid. We use
TopMetal1 straps 2.2 um wide with VDD and VSS 2.6 um apart and a pair every
50.4 um (a whole number of sites), which feeds every rail every 50 um, and
Metal5 straps 2.0 um wide with a pair every 20.16 um over the delay-line
memory. The worst cases, each taken alone, are:

=========================================================================== ========
path in the partition                                                       drop (mV)
=========================================================================== ========
Metal1 rail midway between straps, at three times the mean current density  0.06
via stack from Metal1 to TopMetal1, about 3 ohm                             0.09
TopMetal1 strap fed only at its two ends (1.4 mA over 1,266 um)             2.0
delay-line memory current through the two Metal5 straps on its VDD! pins    0.12
=========================================================================== ========

In the top the TopMetal2 straps carry the whole block's current along
4,470 um. We assume the chip feeds each strap at both its west and east end.
A strap of width w carrying I then drops I x (0.0145 x 4,470 / w) / 8. With a
VDD strap every 100 um there are 18 of them at 7.2 mA each, and keeping the
drop under 8 mV (half the top's share) needs w of at least 7.3 um. We use
straps 10 um wide, VDD and VSS alternating 50 um apart, which gives 5.8 mV.
They are wider than 5 um, so the spacing rule above applies, and with 40 um
between neighbours it holds with a wide margin. The straps cover 20% of the
top, so the fill step must bring TopMetal2 up to the kit's minimum density of
25%. The drop over both levels is then about 8 mV of the 32 mV allowed, again
an estimate.

These estimates were made on the planned outline, with a partition core
1,266 um high, TopMetal2 straps 4,470 um long and 18 VDD straps. Release
1.1's partition core is 1,315.44 um high, and its top is 4,213.92 um wide
with 15 VDD straps. Sign-off of release 1.1 measured a static drop of
0.41 mV (0.034%) in the partition and 1.07 mV (0.089%) in the top, and the
workload run 16.40 mW per partition and 87.02 mW for the block, partitions
and memories included (runs release-11b-band and release-11b-top).

Timing budgets
--------------

The budgets below are at the slow corner (1.08 V, 125 C) with 5% OCV on cells
and nets, 0.3 ns of setup uncertainty and 50 ps of hold uncertainty. Hold is
also closed at the fast corner.

============================================ ============ ================================================
path                                         budget       derivation
============================================ ============ ================================================
``chn_*`` pin to its pin register            5.7 ns       10 - 4.0 input delay - 0.3 uncertainty
pin register to ``det_*`` pin                5.2 ns       10 - 4.5 output delay - 0.3
``reg_*`` pin to register, register to pin   19.7 ns      40 ns ``reg_clk`` - 20 ns external - 0.3
two-port memory read to capture register     2.1 ns slack 7.6 ns x 1.05 = 8.0 ns, launched 0.7 ns early
single-port memory read to capture register  3.1 ns slack 6.7 ns x 1.05 = 7.0 ns, launched 0.7 ns early
register to memory input                     8.0 ns       10 - 0.7 early clock - 1.0 setup - 0.3
strip crossing (S0 to S1, S4 to S5)          one cycle    up to 3.5 mm of repeated wire
partition port, inside the partition         4.0 ns       40% of the period, the top keeps 6.0 ns
============================================ ============ ================================================

The memory read paths end in the wrapper's capture register at the memory's
pin edge, with 0.3 ns of setup and 0.3 ns of uncertainty taken off the 10 ns.
The clock tree puts each memory's clock pin about 0.7 ns ahead of the
registers around it. This is a deliberate skew. It adds 0.7 ns to the read
paths. Together with the launching register's clock-to-output time it also
covers most of the memories' input hold, about 1.0 ns at the slow corner at
normal slews and 0.4 ns at the fast corner, so little hold repair is left on
the memory inputs. The memory inputs pay for it with 0.7 ns less setup time,
which they can spare because no logic sits between their registers and the
pins.

Both sides of every partition port are registered. The partition's
constraints put 6.0 ns of external delay on each port, so the path between a
port and its register inside takes at most 40% of the period. The top's side
of the same path gets the rest, including the wire across the strip. The
longest such wire carries the reference of ``u_band0`` to error former 3 under
``u_band3``, about 3.5 mm on Metal5 with repeaters.

Sizes
-----

NUM_TAPS was planned at 4. The first synthesis of the partition with four
taps (ORFS synthesis at both corners, run ``synth-band`` of the run table)
gave 31,395 cells, of which about 5,550 are buffers and inverters that the
flow adds, so about 25,850 logic cells against the estimate of 17,000. The
FIR holds about 60% of them (16 multipliers of 12 by 10 bits). Three taps
remove four of those multipliers and two of the LMS products, so NUM_TAPS is
set to 3, the value of 3 to 5 that comes nearest the estimate. The counts with
three taps are in the run table. The top's own logic came to about 17,150 cells
in a first quick synthesis against the slow library, against the estimate of
16,000. The sign-off ceilings are 34,000 cells per partition and 32,000 for the
top.
