Top placement
=============

The first placement of ``irc_top`` read WNS -6.964 ns and TNS -9,214 ns. Its
paths all started at ``scan_en``, which the flow's SDC had given a ``reg_clk``
input delay as well as a ``clk`` one, so every clock gate and scan mux was
timed as a crossing. ``scan_en`` is now timed against ``clk`` alone, and the
next run read WNS -0.388 ns.

======================= ============ ==========
figure                  scan_en fix  before
======================= ============ ==========
placed WNS (ns)         -0.388       -6.964
placed TNS (ns)         -0.62        -9,214
fast-corner hold (ns)   +0.44        n/a
GR overflow             0            n/a
======================= ============ ==========

The worst placed path goes from the error former's output register into the
error-power square, about 1 mm away, with the square in the same cycle. At
global route the worst paths were:

- the sequencer's update strobe to the accumulator's memory address, a
  single cycle from the south strip to the north strip (-5.13 ns),
- the register read multiplexer, which gathers registers from the whole strip
  in one cycle (-2.1 ns in an earlier run),
- the 32-bit saturating sum of the error-power unit.

Each got an added register or a restructured adder in the RTL, none of which
moves a stage that the specification fixes. The next run will show the
result.

The top's standard cells fill 0.207 of the core area left after the
partitions and memories, against the starting figure of 0.52. The strips are
sized by the partition row, the stream-routing tracks and the accumulator
memories rather than by the top's cells, so this stays open in the pending
list. Some top cells were placed in the west column and in the channels
between partitions, which later runs will fence.

Not run: clock tree, routing, IR drop, DRC and LVS.
