Queue depth and core size
=========================

QUEUE_DEPTH sets the entries of each of the twelve bank queues. It was swept
over its allowed range with ``make synth-sweep`` at commit 843f44d. Counts are
standard cells in the synthesized netlist, with ties and buffers and without
the nine macros. Area is the Liberty area of those cells. Each step of depth
adds 996 flops (twelve queues of 83 bits) and 12 clock gates.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - standard cells
     - flops
     - cell area (um2)
     - SLVT share
     - placed estimate, +8% to +24%
   * - 2
     - 25,040
     - 5,929
     - 3,412.6
     - 14.8%
     - 27,000 to 31,100
   * - 3
     - 27,514
     - 6,925
     - 3,853.1
     - 15.1%
     - 29,700 to 34,100
   * - 4
     - 28,740
     - 7,933
     - 4,223.2
     - 13.6%
     - 31,000 to 35,600
   * - 5
     - 32,997
     - 8,929
     - 4,708.5
     - 12.9%
     - 35,600 to 40,900
   * - 6
     - 33,931
     - 9,925
     - 5,060.9
     - 11.3%
     - 36,600 to 42,100

The placed estimate adds the growth that repair, the clock tree and hold
fixing bring on ASAP7 (8% to 24% of cells from synthesis to routing, the more
the further timing is missed). The first placement of the real netlist, at
depth 4, held 30,273 standard cells after repair and detailed placement
against 29,137 from synthesis (+3.9%, with 3,875 taps not counted). The clock
trees, hold buffers on the lane inputs and the SRAM pins, and repair after
routing come on top, so the low end of the range is the likely one.

No depth reaches 46,000 placed instances. Depth 6 comes nearest, 4,000 to
9,000 short, and is the proposed value. The design is neither padded nor cut
to close that gap. The testbench was built from commit 6642273 in a scratch
copy, once as committed and once with the RTL default changed to 6. All eleven
runs pass at both depths, with these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - depth 4
     - depth 6
   * - accesses_per_kcycle
     - at least 2,700
     - 2,858
     - 2,939
   * - one_bank_reply_cycles
     - at most 48
     - 22
     - 28
   * - idle_reply_cycles
     - at most 9
     - 6
     - 6

The deeper queues add six cycles to the one-bank bound and leave it 20 cycles
inside the goal. Before placement the worst core_clk slack is +132 ps at
depth 6 and +108 ps at depth 4, with ideal clocks and no wire load.

Core size
---------

The core is sized for 52% utilization of standard cells and macros, with a
height of 1.2 times the width. Macro area comes from the LEF outlines:
4 x 702.24 um2 (fakeram_256x64, 16.72 x 42.0 um) and 5 x 234.08 um2
(fakeregfile_64x64, 8.36 x 28.0 um), 3,979.4 um2 in all.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells + macros (um2)
     - core area at 52% (um2)
     - core width (um)
     - core height (um)
   * - 4
     - 8,202.6
     - 15,774
     - 114.7
     - 137.6
   * - 6
     - 9,040.3
     - 17,385
     - 120.4
     - 144.4

The width is the square root of (cell area + macro area) / 0.52 / 1.2. The
RTL default of QUEUE_DEPTH and the synthesis default move together, because
``flow/synth.mk`` reads the default from ``rtl/dmu.sv``.
