Partition placement
===================

Congestion in the bank band
---------------------------

The first placement of ``irc_band`` filled the logic band between bank memories
A and B with cells, and the global-route estimate then overflowed by 1,757 in
that band. The memories' pins face the band from both sides, and the stock
Metal2 and Metal3 adjustments left too little of it for pin access.

We put a 35% partial placement blockage over the band and a uniform layer
adjustment of 0.3. The overflow fell to 0. The detailed placer then stopped
with DPL-0036, because it takes partial blockages as full ones, so the
blockages are now removed after global placement.

Repair buffer chains
--------------------

Setup repair strung rebuffer cells along side paths. The placement stage now
removes every rebuffer that only drives or is driven by another one, and runs
a second repair pass without buffering.

Result
------

======================== ====== ======
figure                   before after
======================== ====== ======
GR overflow              1,757  0
placed WNS (ns)          n/a    +0.092
placed TNS (ns)          n/a    0.000
fast-corner hold (ns)    n/a    +0.51
utilization of free area n/a    0.621
======================== ====== ======

The global-route timing estimate is worse, WNS -1.03 ns and TNS -49.6 ns. Its
worst path runs from the MU_SHIFT register through buffer trees into the step
shift, subtract and saturation of the tap registers (S11). The RTL was changed
to shorten it, and the next run will show the result. The partition's
``rst_n`` reaches its asynchronous reset pins through a buffer tree with 0.03
ns of recovery slack at global route, which the reset tree must improve.

A later check of the placed database found 4,664 supply pins of repair buffers
unconnected, since nothing ran ``global_connect`` after repair. Placement now
runs it before saving, and the placement check stops the flow on such a pin.

Not run: clock tree, routing, IR drop, DRC and LVS.
