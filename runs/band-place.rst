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

After the RTL changes
---------------------

The step shift now splits between S10 and S11, which takes the MU_SHIFT
decode out of the tap path. Run band-place-fixed (commit 114a4d6) placed the
partition at WNS +0.115 ns, and the global-route estimate improved as below.

======================= =========== =================
figure                  band-place  band-place-fixed
======================= =========== =================
GR WNS (ns)             -1.03       -0.693
GR TNS (ns)             -49.6       -17.1
GR overflow             0           0
placed WNS (ns)         +0.092      +0.115
synthesized cells       26,496      26,947
======================= =========== =================

The worst paths at global route now run from the tap registers into the FIR's
products, the fan-out of every tap to the conjugate multipliers that the
requirements name as a risk::

    Startpoint: u_lms.tap_register[2].value[28]$_DFFE_PN0P_
    Endpoint: u_fir.product[241]$_DFF_PN0_
    -0.693   slack (VIOLATED)

The asynchronous group's worst is the partition's ``rst_n`` into its reset
pins (recovery, -0.114 ns), because the port's budget leaves 4 ns for a
reset tree over about 1,700 flip-flops. Both are open for the clock and reset
tree stage, where the tap registers' fan-out will be cloned and the reset
tree built.

Not run: clock tree, routing, IR drop, DRC and LVS.
