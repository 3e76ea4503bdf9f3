Lindau-IRC integration notes
============================

The image canceller is delivered as one hard block, ``irc_top``, for IHP
SG13G2. It contains four copies of the hardened partition ``irc_band``, one
per band, and 14 SRAM macros. It takes four 32-bit sample streams from the
channelizer, returns the corrected streams to the sweep detector six cycles
later, and is set up and read through a register port. The block runs on a
single supply and two asynchronous clocks.

Area, timing slack, power and IR drop of the delivered views have not been
measured yet. They will be added here from the sign-off runs, each with the
run that made it.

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
two-flop synchronizer inside the block. They may be asserted and released in
any order, and neither needs the other clock to run. ``reg_req`` must be low
when ``reg_rst_n`` is released.

While ``rst_n`` is asserted, ``det_valid`` is low and register requests wait.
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
   it, wait for RUNNING to fall and read the error power. Clear the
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
0 to 7     ``clk``     a segment of the top's flip-flops, then one partition chain
                       (chain c runs through ``u_band(c/2)`` chain c mod 2)
8          ``reg_clk`` every ``reg_clk`` flip-flop
========== =========== ===========================================================

Every flip-flop is on a chain. The chain lengths will be given from the scan
insertion run. The memories are not on the chains and their BIST ports are
tied inactive, so memory test is not reachable from the block's pins.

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

Hand-off views
--------------

The Makefile builds these views from the final routed database:

============== ==================================================================
view           contents
============== ==================================================================
GDS            layout of ``irc_top`` with the partitions and memories
LEF            abstract of ``irc_top``: outline, pins and routing obstructions
Liberty        timing model of ``irc_top``, one per corner (slow at 1.08 V and
               125 C, fast at 1.32 V)
netlist        gate-level Verilog of ``irc_top`` and ``irc_band``
SPEF           parasitics of the routed block
SDC            the block's constraints for ``func`` and ``shift``
============== ==================================================================

The sky130 netlist is kept only as a synthesized reference for the stream
comparison and is not a view for integration.
