Clock trees and forwarded branches
==================================

The trees are built by ``make cts`` on the placed database (flow at the
commit that adds flow/cts.tcl, RTL at eb65f0e). The tree builder makes the
core and lane trees from LVT buffers with clock wires estimated on M5.
Everything else in this record was added after reading the first tree's
arrivals, one cause at a time. Arrivals are the mean of early and late at
each register clock pin, as sign-off reads them (Clock-Tree Synthesis in an
ASIC: Construction and Verification, section Read Latency and Skew
Separately).

Macro clock pins
----------------

The first tree was built, on the placement before the pause fix of 067778d,
with the macro clock pins taken off and hung on the nearest leaf afterwards. A macro clock pin loads 25 fF, as much as about fifty
flop clock pins, so each leaf that took one became the slowest of the tree.
The local reorder buffer and the local port registers on that leaf came 36 ps
after the mean. Each macro clock pin now gets a leaf buffer of its own, fed
from the net that feeds the nearest leaf.

::

   tree core_clk   slow    7569    198.4    287.3    250.7     88.8  (macro pins on register leaves)
   tree core_clk   slow    7569    198.4    274.7    250.9     76.3  (macro pins on own leaf buffers)

Transmit flops and forwarded clocks
-----------------------------------

The tree spread a lane's 67 transmit flops over four leaves whose arrivals
differed by 45 ps, and the offset of the data at the pins spread by 71 ps at
SS with no branch buffer, against a window of 84 ps (60 ps each way less
28 ps and 8 ps of uncertainty). The flops of each lane and its clock_forward
buffer now share one BUFx16f leaf, so that sign-off credits the common path
down to that leaf and only the branch and the data paths differ. The leaf
is fed two levels above the old leaves, because fed one level up it put the
transmit flops 30 ps after the mean.

With two or more corners in one session, OpenSTA gives the generated clock
on tx_fclkN the latency of one corner at both (the setup check showed the
fast clock path against slow data). The flow therefore measures the forwarded
edge at the last branch buffer, where it is still core_clk, subtracts the
shared path's early-late difference by hand, and adds BUFx4 buffers between
clock_forward and the pin until the data sits in the middle of the window.
Repair leaves the transmit outputs alone for the same reason, and sign-off
times them one corner at a time.

.. list-table::
   :header-rows: 1

   * - lane 0 transmit flops
     - branch buffers
     - data after the edge, SS (ps)
     - data after the edge, FF (ps)
   * - four leaves
     - 0
     - 4.3 to 75.7
     - -1.2 to 41.5
   * - one leaf
     - 0
     - 24.0 to 68.4
     - 12.0 to 36.9
   * - one leaf
     - 2
     - -27.0 to 23.1
     - -17.6 to 10.3

Lane 1 ends at -30.6 to 22.5 ps at SS with two buffers.

Early registers and skew
------------------------

One register hung on a fourth-level buffer and arrived 46 ps before the mean,
which alone set the skew. Registers more than 35 ps ahead of the mean now get
a buffer of their own. The core skew at SS went from 86.0 to 68.0 ps after
repair at the tree stage.

Receive capture bits
--------------------

The receive pins spread over half the west edge, so the wires from the pins
to the compact capture cluster differ, and hold repair had delayed some bits
and not others. The data-to-clock arrival must stay within 50 ps across a
lane's capture flops. One HB2 cell on every bit still left 72 and 68 ps on
the hold side at SS (placement estimates). The tree stage now evens the bits
out before repair: every bit that arrives more than 12 ps ahead of the
lane's latest gets an HB cell beside its flop, grown one size per round for
up to five rounds. The same cells meet the receive hold, so repair adds
nothing there.

.. list-table::
   :header-rows: 1

   * - capture bits
     - spread lane 0, SS (ps)
     - spread lane 1, SS (ps)
   * - one HB2 on every bit, placement estimates
     - 72
     - 68
   * - evened out, placement estimates
     - 36
     - 33
   * - evened out, routed and extracted (633661b)
     - 15.2
     - 13.4

The estimates count the setup side too, which the extracted routes narrow.

Hold and scan enable
--------------------

The first hold repair, with a 10 ps margin and plain buffers only, inserted
7,034 buffers and stopped with RSZ-0060. Most endpoints were scan inputs
and the fakeram inputs, which need about 50 ps at every corner. The HB delay
cells (RVT) are now allowed during hold repair only, and the margin is 5 ps.
The repair then took 2,030 buffers.

scan_en is left free in the flow so that shift paths get hold repair. Its own
paths to the lane flops then read -215 ps, because the input delay counts
from the mean core_clk arrival while the crossing bound ignores the capture
latency. Both modes hold scan_en constant, so the flow excludes its setup
paths from repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold FF (ps)
     - core insertion SS (ps)
     - core skew SS / FF (ps)
     - port registers from the mean, SS (ps)
     - lane skew SS (ps)
   * - tree, after repair
     - -8.4
     - +5.0
     - 298.7
     - 68.0 / 54.4
     - -23.6 to +28.8
     - 10.8 and 13.9
   * - global route, after repair
     - +2.2
     - +4.8
     - 309.5
     - 75.1 / 62.9
     - -26.0 to +29.0
     - 11.5 and 15.8

The lane trees reach their flops in 96 to 120 ps at SS. The register
arrivals above leave out the write clock pins of the elastic buffers, which
the lane report includes in the lane skew (15 ps at SS on the routed block).
