Lindau-IRC interface specification
==================================

This note gives what is seen at the ports and registers of ``irc_top`` and
``irc_band``, fully enough to verify the block from. Arithmetic and pipeline
timing are in the design specification (*Lindau-IRC image canceller: design
specification*), whose stage names (S0 to S12) are used here.

Top-level ports
---------------

============== ====== ===== ========= ===================================================
port           dir    width clock     function
============== ====== ===== ========= ===================================================
clk            in     1               sample clock, 100 MHz
rst_n          in     1     async     reset of the ``clk`` domain, active low
reg_clk        in     1               register-port clock, 25 MHz
reg_rst_n      in     1     async     reset of the ``reg_clk`` domain, active low
reg_req        in     1     reg_clk   request level
reg_we         in     1     reg_clk   1 for a write
reg_addr       in     12    reg_clk   word address
reg_wdata      in     32    reg_clk   write data
reg_ack        out    1     reg_clk   acknowledge level
reg_rdata      out    32    reg_clk   read data
scan_en        in     1     clk       scan shift enable, also the clock gates' test enable
scan_mode      in     1     static    test mode, routes resets past their synchronizers
scan_in        in     9     clk/reg   scan chain inputs (chain 8 on ``reg_clk``)
scan_out       out    9     clk/reg   scan chain outputs
chn_valid      in     4     clk       channelizer sample valid, one bit per band
chn_data       in     128   clk       channelizer samples, bit-interleaved
det_valid      out    4     clk       corrected sample valid, one bit per band
det_data       out    128   clk       corrected samples, bit-interleaved
============== ====== ===== ========= ===================================================

``chn_data[4*i+b]`` and ``det_data[4*i+b]`` are bit i of band b's sample
word (I in bits 15:0, Q in bits 31:16).

Stream behaviour
~~~~~~~~~~~~~~~~

- The block takes one sample per band per cycle, with no backpressure. A
  ``chn_*`` value captured at an edge leaves on ``det_*`` after the sixth edge
  that follows, so ``det_valid`` is ``chn_valid`` delayed by six cycles.
- While ``det_valid[k]`` is low, band k's ``det_data`` bits keep the last valid
  sample. All are zero after ``rst_n``.
- While ``rst_n`` is asserted, and for nine cycles after its release (three
  for the reset's release and six in the pipeline), ``det_valid`` is low.
- Until the init engine has finished, y equals x for every band.

Register port
-------------

The port is a four-phase level handshake, all signals synchronous to
``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block raises ``reg_ack``. For a read ``reg_rdata`` is valid from then
   until ``reg_ack`` falls.
3. The host drops ``reg_req``. It must keep the request fields stable until
   then.
4. The block drops ``reg_ack``. The host may raise ``reg_req`` again from the
   cycle after it sees ``reg_ack`` low.

``reg_ack`` rises only while ``reg_req`` is high and stays high until
``reg_req`` is low. ``reg_rdata`` changes only when ``reg_ack`` rises, and
becomes zero for a write. A transfer takes about ten ``reg_clk`` cycles when no
access holds its resource. Each transfer is performed exactly once, except as
the reset rules below state.

Top registers
~~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes. A write to a read-only field has no effect. Bits outside a register's
fields are ignored on a write, and the clamps of SEG_LEN, SEG_COUNT and DELAY
and the decode of TAP_CMD act on the field's bits alone.

========== ========== ====== ======= ==========================================================
address    name       bits   reset   function
========== ========== ====== ======= ==========================================================
0x000      CTRL       0      0       RUN: write 1 to start, 0 to stop; reads the last accepted value; a RUN = 1 that has no effect (armed, running, or running to a pending stop) is not accepted
                      1      0       ACC_CLEAR: write 1 to clear the accumulators; reads 0
0x001      STATUS     0      0       INIT_DONE, read-only
                      1      0       RUNNING: sequencer armed or running, read-only
                      2      0       MISMATCH: unequal ``chn_valid`` seen, sticky, write 1 to clear
                      3      0       CMD_ERROR: a command was refused, sticky, write 1 to clear
                      4      0       CLEAR_BUSY: clear in progress, read-only
                      5      0       SWEEP_DONE: last entry's update written, sticky, write 1 to clear
                      6      0       SEQ_BUSY: armed, running or update in flight, read-only
0x002      SEG_LEN    15:0   256     cycles per segment; a write below 64 stores 64
0x003      SEG_COUNT  9:0    1       segments per sweep; 0 stores 1, above 512 stores 512
0x004      SEG_INDEX  8:0    0       entry of the current segment, read-only; 0 after reset and while armed; after a stop, the entry of the last segment
0x005      NEGATE     3:0    0       bit k: error former k adds the reference instead of subtracting it
0x400+     BAND       ..     ..      band k register r at 0x400 + 0x100*k + r (table below)
0x800+     ACCUM      31:0   0       error power of segment s, band k at 0x800 + 4*s + k, read-only
========== ========== ====== ======= ==========================================================

Sweep status
~~~~~~~~~~~~

A sweep's error power is in the accumulators only after the segment-end
update of its last entry has been written, which happens after RUNNING has
fallen at a stop. Two STATUS bits tell the host when that is.

SWEEP_DONE is set when the segment-end update of entry SEG_COUNT - 1 has been
written into both accumulator memories. SEG_COUNT is the value taken when the
sequencer armed, so a SEG_COUNT write while running changes neither the last
entry nor the set. An update is judged by the SEG_COUNT of the run that
stored it, also when the sequencer is armed again before that update is
written. The rules that follow from this:

- With SEG_COUNT of 1 every boundary after the first updates entry 0, so the
  bit is set after every segment.
- A stop in mid-sweep sets the bit only if its final boundary ends a segment
  of entry SEG_COUNT - 1. A stop while armed never sets it, because nothing is
  stored.
- A band whose segment was shorter than its hold-off leaves its entry
  unchanged. The entry is still written back, and the update counts as
  written.
- The bit is sticky. A STATUS write with bit 5 set clears it, and so does an
  accepted ACC_CLEAR.

SEQ_BUSY rises with RUNNING when the sequencer arms. It stays 1 while the
sequencer is armed or running, and after a final boundary until the last
write of that boundary's segment-end update has been taken by the memories.
A stop while armed stores nothing, so SEQ_BUSY then falls with RUNNING.

Timing. For a storing boundary decided in cycle P (``seg_start`` high at the
partition ports in cycle P+2), the update of the ending segment's entry writes
its last word, band 3, into memory B at edge P+14. SWEEP_DONE reads 1 from
cycle P+14 when that entry is SEG_COUNT - 1. At a final boundary SEQ_BUSY
reads 0 from the same cycle P+14, so a STATUS read never shows SEQ_BUSY at 0
before that update's SWEEP_DONE. Any ACCUM read reaches the memories after
that write.

Band registers
~~~~~~~~~~~~~~

Each partition holds these, reached through the top at 0x400 + 0x100*k + r.

======= ========= ==== ===== ============================================================================================================================
r       name      bits reset function
======= ========= ==== ===== ============================================================================================================================
0x00    LMS       0    0     ADAPT: the band adapts on valid errors
                  12:8 16    MU_SHIFT: step size mu_k = 2^-MU_SHIFT (as the LMS update defines)
0x01    DELAY     10:0 1     DELAY_k in valid samples; 0 stores 1, above 1024 stores 1024
0x02    TAP_INDEX 8:0  0     tap-bank entry for TAP_CMD
0x03    TAP_CMD   1:0  0     write 1: read entry TAP_INDEX into TAP_WORD; write 2: write TAP_WORD into entry TAP_INDEX; other values are ignored; reads 0
0x04+i  TAP_WORD  31:0 0     bits 32*i+31 to 32*i of the 128-bit tap word, i = 0 to 3; TAP_CMD = 2 writes the word as TAP_WORD holds it
0x10+2t TAP_I     17:0 0     live W_I of tap t, sign-extended to 32 bits, read-only
0x11+2t TAP_Q     17:0 0     live W_Q of tap t, sign-extended to 32 bits, read-only
======= ========= ==== ===== ============================================================================================================================

Commands and their outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands that are refused set CMD_ERROR and change nothing else. The transfer
is still acknowledged.

============================================== ==============================================================
request                                        outcome
============================================== ==============================================================
RUN = 1, sequencer idle, init done, no clear   sequencer arms
RUN = 1 before init done or during a clear     refused
RUN = 1 while armed or running                 no effect
RUN = 0 while armed                            sequencer idle at once, nothing stored, SEQ_BUSY falls with RUNNING
RUN = 0 while running                          sweep ends at the next boundary, which stores the last segment
ACC_CLEAR, sequencer idle, init done, no clear accumulators cleared, 512 cycles, SWEEP_DONE cleared
ACC_CLEAR otherwise                            refused
TAP_CMD = 2, sequencer idle and init done      entry written
TAP_CMD = 2 otherwise (armed, running, init)   refused
TAP_CMD = 1                                    always performed, waits for the memory
SEG_LEN, SEG_COUNT write while running         stored, used from the next start
STATUS write with bit 5 set                    SWEEP_DONE cleared, unless it is set in the same cycle
============================================== ==============================================================

A CTRL write gives both commands. RUN is taken first and ACC_CLEAR is judged
after it, so CTRL = 2 while armed or running also stops the sequencer and
refuses the clear, and CTRL = 3 while idle arms it and refuses the clear.

An ACC_CLEAR that is accepted while a segment-end update is in flight starts
its pass once the update has been written. SEQ_BUSY falls as CLEAR_BUSY
rises.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Each memory serves the init and clear engines first, then the sequencer's
boundary accesses, then the register port. A register access to a memory that
another access holds waits, and the handshake waits with it.

- Tap read at a boundary: the boundary's store and read-ahead come first. A
  read of the entry being stored returns the stored word if the store is
  issued in the same cycle or earlier, and the old word otherwise. The order
  between a register read and a boundary in different cycles is free.
- Tap write and re-arm against a stop's final store: a TAP_CMD = 2 accepted
  after a stop, while that stop's final store is still in flight, is written
  after the store, and a re-arm reads entry 0 after that store too.
- Accumulator read against a segment-end update of the same entry: the
  update is atomic, so the read returns the entry either before or after the
  whole update, never between its read and its write. Which one is free.
- Accumulator read during a clear or the init pass: waits until the pass has
  finished and returns zero.
- Accumulator read after SWEEP_DONE: a read of any entry that is requested
  after STATUS was read with SWEEP_DONE = 1 returns a value that includes
  every update written before the bit was set. Updates of later segments may
  also be included. Which ones is free.
- Stop and wait: a host that writes RUN = 0 and then polls STATUS until
  SEQ_BUSY = 0 can read every entry of the run with all of its updates
  included. This holds after a stop while armed and a stop in mid-sweep, and
  needs no SWEEP_DONE clear ordered against the stop.
- SWEEP_DONE set against a STATUS write with bit 5 set in the same cycle: the
  set wins, and the bit reads 1 afterwards.
- SWEEP_DONE against an accepted ACC_CLEAR: the clear is ordered after any
  segment-end update in flight, so SWEEP_DONE reads 0 after the clear even
  when that update set it. It reads 0 from the cycle after the clear is
  accepted.
- Tap read during the init pass: waits until the pass has finished and
  returns zero.
- Live tap read (TAP_I, TAP_Q): returns the register in the cycle of the read.
  The order against LMS updates is free.
- DELAY write in mid-traffic: takes effect in the partition in one cycle. The
  band's ``ref_valid`` drops and stays low until DELAY_k new samples have been
  written, so error former k-1 stops forming errors until its window holds
  seven new pairs. The hold-off of error former k-1 uses the new value from
  the next boundary on.
- LMS, NEGATE or DELAY write while errors are in flight: takes effect from the
  cycle in which the register changes. The order against errors is free. Each
  tap update takes MU_SHIFT as it stands while its product is at S9, so a
  write between them can give an error's two taps different step sizes.

Reset rules
~~~~~~~~~~~

``rst_n`` resets the ``clk`` domain: all configuration, the sequencer, the
init engine (which then runs again), the status bits, every pipeline and the
``clk`` side of the handshake. ``reg_rst_n`` resets the ``reg_clk`` domain:
``reg_ack``, ``reg_rdata`` and the ``reg_clk`` side of the handshake, its
copy of the acknowledge included. Neither reset clears a register of the
other domain. It reaches the other domain only as a handshake level that
falls, and that level is taken at the other domain's clock edges. The
address and data of the crossing are held in registers without reset and are
qualified by the handshake levels only.

- While ``rst_n`` is asserted the ``clk`` side performs no transfer and
  raises no acknowledge. ``reg_ack`` can still rise for an acknowledge that
  the ``clk`` side raised before the assertion, as the next rule states, and
  for no other request.
- An acknowledge raised before ``rst_n`` asserts can still complete its
  transfer, with ``reg_ack`` rising at the latest at the third ``reg_clk``
  edge after the assertion. That transfer was performed before the reset,
  which the reset then undid, and it is not performed again.
- A transfer that has no ``reg_ack`` by then is performed after the reset
  ends, on the reset registers, whether its request was raised before or
  during the reset. It may also have been performed before the reset, which
  the reset then undid. The ``clk`` side starts no transfer before the
  eleventh ``clk`` edge after ``rst_n`` rises, so that a request dropped on
  an acknowledge taken before the reset is seen low first.
- A transfer that was already acknowledged is never performed again: the
  ``reg_clk`` side drops its internal request when the acknowledge arrives,
  and ``reg_ack`` stays high until ``reg_req`` falls, whatever ``rst_n`` does.
- While ``reg_rst_n`` is asserted ``reg_ack`` is low and no request is taken.
  A transfer in flight is abandoned, and whether it was performed is unknown
  to the host. The ``clk`` side finishes an abandoned transfer without an
  acknowledge and takes the address and data of the next transfer only when
  it starts that transfer. ``reg_req`` must be low when ``reg_rst_n`` is
  released. A request held high across the release is taken as a new
  transfer once the ``clk`` side has finished the old one.
- A ``rst_n`` reset clears every ADAPT bit, so adaptation stays off until the
  host has set NEGATE and ADAPT again.
- SWEEP_DONE and SEQ_BUSY are in the ``clk`` domain. ``rst_n`` sets both to 0
  and drops any segment-end update in flight, and the init pass then zeroes
  every entry. ``reg_rst_n`` alone changes neither bit.
- Minimum lengths: 4 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for
  ``reg_rst_n``. The resets may be asserted and released in any order. Both
  clocks run at their stated rates while either reset is asserted and for
  three ``reg_clk`` cycles after ``rst_n`` asserts, since the bounds above
  count their edges.
- A request may be raised in the first ``reg_clk`` cycle after ``reg_rst_n``
  is released. Samples may arrive in the first ``clk`` cycle after ``rst_n``
  is released. Samples at the first three ``clk`` edges after ``rst_n``
  rises, before the ``clk`` domain leaves reset, are dropped in every band
  alike, and the fourth edge takes the first sample.
- Clearing MISMATCH restarts adaptation and error-power summing but does not
  realign the bands. Only ``rst_n`` does, so the host resets the block after a
  mismatch.

Partition ports
---------------

All ports of ``irc_band`` are on its south edge, in the ``clk`` domain, and
registered on both sides of the boundary.

============= ====== ===== ===========================================================
port          dir    width function
============= ====== ===== ===========================================================
clk           in     1     sample clock
rst_n         in     1     reset, active low, synchronous release from the top
scan_en       in     1     scan shift enable, clock gates' test enable
scan_in       in     2     scan chain inputs
scan_out      out    2     scan chain outputs
in_valid      in     1     input sample valid (S1 of the top)
in_data       in     32    input sample
out_valid     out    1     corrected sample valid (S4)
out_data      out    32    corrected sample y
ref_valid     out    1     delayed sample valid (S4)
ref_data      out    32    y delayed by DELAY_k samples
err_valid     in     1     error valid for adaptation (S7 of the top)
err_data      in     24    error, Q in bits 23:12, I in bits 11:0
err_phase     in     2     centre sample index mod 4
seg_index     in     9     entry of the segment that starts at the next boundary
seg_start     in     1     boundary strobe, one cycle
seg_run       in     1     sequencer armed or running; low with seg_start marks the final boundary
cfg_req       in     1     configuration request strobe, one cycle
cfg_we        in     1     1 for a write, valid with cfg_req
cfg_addr      in     8     band register address r, valid with cfg_req
cfg_wdata     in     32    write data, valid with cfg_req
cfg_rdata     out    32    read data, valid with cfg_ack; zero for a write
cfg_ack       out    1     acknowledge strobe, one cycle
============= ====== ===== ===========================================================

Configuration bus. The top sends at most one request to a partition at a
time: a one-cycle ``cfg_req`` with its fields, then it waits for the one-cycle
``cfg_ack``. The partition answers no earlier than the cycle after it
registers the request, and later when a tap command waits for its memory. The
top refuses TAP_CMD = 2 itself, as the table of commands says, and never
forwards it then. The top keeps its own copy of each DELAY_k for the error
formers' hold-off, written by the same transfer.

Segment signals. ``seg_start``, ``seg_run`` and ``seg_index`` reach all four
partitions in the same cycle (P+3 for a boundary decided at P). ``seg_run``
rises when the sequencer arms, with ``seg_index`` at 0, and falls in the cycle
of the final boundary's ``seg_start``, or with no ``seg_start`` when the
sequencer is disarmed before its first boundary. The partition reads entry
``seg_index`` into its holding register when ``seg_run`` rises and after
each boundary's store.
