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
sizing parameter             ``NUM_TAPS`` (3 to 5), set to 4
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

===== ============================================ ===========
stage register                                     level
===== ============================================ ===========
S0    pin register of ``chn_valid`` and ``chn_data`` top, south edge
S1    strip register, drives ``in_*`` of each partition top
S2    partition input register (x)                  partition
S3    FIR product register                         partition
S4    output register (``out_*``, y) and reference register (``ref_*``)  partition
S5    error former input register; detector strip register  top
S6    error former window; ``det_*`` pin register   top
S7    error former output register, drives ``err_*``  top
S8    partition error register                     partition
S9    LMS product, first stage                     partition
S10   LMS product, second stage (update step)      partition
S11   first tap that the error updates             partition
S12   second tap that the error updates            partition
===== ============================================ ===========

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

===== ================================================ ==========
cycle step                                             where
===== ================================================ ==========
0     y in the output register, or delayed y in the reference register  partition
1     error former input register; the reference arrives from any partition in one cycle  top
2     rotation, difference and window shift            top
3     half-band sum, rounding and saturation           top
4     partition error register                         partition
5, 6  complex product e * r_t and step                 partition
7     first tap updated                                partition
8     second tap updated                               partition
===== ================================================ ==========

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
floor(64 / NUM_TAPS)) bits (16 for four taps). Component c (c = 2t for I,
c = 2t+1 for Q) occupies word bits B*c+B-1 down to B*c. A load restores
W = {stored bits, zeros}. Unused word bits are written as zero.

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
boundary and the six older samples of the window. A segment shorter than its
hold-off does not adapt, and its error-power entry is left unchanged.

Error power
-----------

Error power unit k sums e_I^2 + e_Q^2 over every error of band k with
``err_valid`` set whose newest sample was at S5 in cycles P_j + 1 to
P_(j+1) of segment j, saturating at 2^32 - 1. At the end of the segment the
four sums travel to the north strip over one 32-bit link, one band per cycle,
and each is added, saturating at 32 bits, to the segment's entry in the
accumulator memories (two 512x64 single-port; band 0 in bits 31:0 and band 1
in bits 63:32 of memory A, bands 2 and 3 likewise in memory B). The read and
the write of one entry form one atomic update.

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
and is released through a two-flop synchronizer in its own domain. The
synchronized ``clk`` reset drives the partitions' ``rst_n`` directly, as a
synchronous-release signal timed for recovery and removal.

Minimum reset lengths are 4 cycles of the domain's own clock for both
``rst_n`` and ``reg_rst_n``. Both assert every register of their domain at
once, and the handshake is built so that neither reset needs the other
clock to run (interface specification, reset rules).

Clock gates (``sg13g2_slgcp_1`` on IHP, ``sky130_fd_sc_hd__sdlclkp_1`` on
sky130) are instantiated through the clock gate wrapper for enable groups: the
tap registers, the valid-qualified pipelines and the configuration registers.
Their test enable is ``scan_en``.

Every flip-flop is on a scan chain. Top chains 0 to 7 each run through a
segment of the top's own ``clk`` flops and then one partition chain (top chain
c goes through ``u_band(c/2)`` chain c mod 2). Chain 8 holds the ``reg_clk``
flops. No chain ends on a synchronizer's first stage. In ``shift`` both clocks
run at 25 MHz, ``scan_en`` and ``scan_mode`` are high, and ``scan_mode`` routes
each reset from its pin past the synchronizer. In ``func`` both are low. Memory
enables are held off while ``scan_en`` is high.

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
