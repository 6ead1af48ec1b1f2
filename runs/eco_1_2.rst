Release 1.2 ECO
===============

Release 1.2 changes two register behaviours (Interface, Register Map and
Register accesses during traffic). An error counter keeps an event that
comes in the cycle of its clear and reads 1, and LANE0_DROPS and LANE1_DROPS
stop at 0xFFFF. The change is made as a functional ECO on the routed database
of release 1.1. ``make start`` extracts commit dffe2a4 into build/start and
builds it with its own flow, and ``make func_eco`` patches that database with
the new synthesis (``make synth``, the flow's own script).

The patch
---------

flow/eco_patch.py reads the new synthesis and the routed netlist of the start
and compares every register, clock gate and macro input and every output
port, 9,620 endpoints, by random simulation and then by ABC's fraig. A
fraig over both whole netlists was needed because ABC restructures the
logic of the whole block when any of it changes. A first comparison by
structure against the start's synthesis marked 4,015 endpoints as changed.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
   * - differing in simulation (bit 0 of the eight error counters, part of
       the drop counters)
     - 38
   * - alike in simulation, not proven (the rest of the drop counters,
       whose new cases need a full counter, and one reorder buffer flop)
     - 33
   * - proven equal
     - 9,549

The 71 endpoints get the new cones. Within them, 126 nets of the new
synthesis are proven equal to nets of the routed block and take those nets,
and synthesis buffers are left out. The reorder buffer flop
(g_source[0].u_reorder.marker_pending) takes a net that is proven equal to its
own D net, so 70 endpoints are rewired.

flow/func_eco.tcl then applies the patch to the start's database. Run
func_eco-8511abf (inside the whole sign-off run signoff-8511abf) and the
first build gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells_added
     - 222 (38 for the error counters, 89 and 95 for the lanes' drop counters)
   * - cells_removed
     - 190 logic cells that drove nothing once the endpoints were rewired,
       with 259 fill cells under the new cells
   * - cells_resized, cells_moved
     - 0, 0
   * - inputs from start nets
     - 308, of which 72 take the nearest buffer of the net's repair tree
   * - nets_rerouted
     - 353
   * - router violations after the incremental route
     - 0
   * - cells added by repair
     - 0

The patch is over 100 cells because ABC maps a saturating counter as one
carry tree gated by the saturation, which shares no net with the start's
wrapping counter. Each lane's 16 counter bits and 15 Gray bits come over with
their incrementer, about 90 cells a lane. The error counters take about five
cells each.

Timing
------

Repair ran on the start's extracted parasitics, with the nets whose pins
changed taken out of the start's SPEF and estimated from placement. No
patched path needed repair. After routing, extraction and a new timing run,
the patched endpoints and the whole block read as follows (the flow's own
SPEF, slow and fast corners, functional mode).

.. list-table::
   :header-rows: 1

   * - figure
     - start (release 1.1)
     - before routing
     - after routing
   * - patched endpoints, setup at SS
     - 
     - +129.3 ps
     - +77.0 ps (u_registers.counter[1][32])
   * - patched endpoints, hold at FF
     - 
     - +21.1 ps
     - +28.8 ps (u_registers.counter[0][0])
   * - block, setup at SS
     - +35.1 ps
     - +35.1 ps
     - +35.0 ps
   * - block, hold at SS and FF
     - +33.2 and +8.0 ps
     - +31.1 and +8.0 ps
     - +33.3 and +8.0 ps

The setup of the patched error counter path fell by 52 ps from the placement
estimate to the routed wire. It keeps 77 ps, which is more than the block's
worst path.

Second round
------------

The block's worst setup path at SS, from
g_source[0].g_queue[3].u_queue.read_select[3] to wd_in[60] of bank 3, has no
patched cell, yet it read +35.008 ps against the start's +35.085 ps, thinner
than release 1.1's +35.1 ps. A timing run of both hand-off netlists at SS
put the cause on the loads of nets whose neighbouring wires the router
moved. The output net of place3650 on that path grew by 0.02 fF, so the data
arrives 0.06 ps later, and the capture clock reaches the macro 0.02 ps
earlier. The stage therefore has a second round
(flow/func_eco.tcl, steps start_timing and restore). It times the start and
the patched block alike, and while the patched block's worst setup path at SS
is thinner than the start's, the cell with the longest delay on it takes the
next faster threshold flavor of the same footprint and pins, as long as the
worst hold at FF does not fall. No wire changes, so the extracted parasitics
stay valid.

::

   func_eco: setup 35.008 ps at slow against the start's 35.085, hold 8.044 ps at fast against 8.044
   func_eco: hold5080 from HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   func_eco: setup 42.114 ps at slow against the start's 35.085, hold 8.044 ps at fast against 8.044

hold5080 is a hold cell of 158 ps at SS in front of the macro pin, whose
hold at FF went from +50.9 ps to +42.1 ps, far above the block's +8.0 ps.
The new worst setup path at SS ends at wd_in[7] of bank 0 (+42.1 ps). The
round was made on the database of func_eco-8511abf and then in a rebuild of
the whole stage on the same start, which gave the same lines.

The frozen check counts the change under cells_resized, but not as a
placement change, since the cell keeps its footprint and place. Listed under
except, hold5080 failed the check as a name that matches no change, so
frozen_except.toml lists only the removed cells.

Three other slack items of sign-off are thinner than release 1.1's. The
second round restores only the worst setup at SS, and they were left:

* Hold in the shift mode at FF, from rx0_data[63] to its capture flop,
  +7.652 ps against +7.663 ps. Both read +7.7 ps at the tenth of a
  picosecond of the job's figure. The leaf net of the capture flop's clock
  grew by 0.013 fF and the input's net lost 0.004 fF, beside moved wires,
  so the clock arrives 0.004 ps later and the data 0.004 ps earlier. Both
  cells of the data path, the input buffer and an HB2 delay cell, already
  have the slowest flavor (RVT).
* Setup at TT and FF from reg_addr[11] to u_registers.access_counter[0],
  +184.3 ps against +184.9 ps at TT and +252.3 ps against +253.3 ps at FF.
  The register address decode now also drives the new clear logic of the
  error counters. At SS this path is not the worst. Faster flavors on it
  were not tried, since the path keeps 184 ps and more.
* Output hold in the shift mode at SS, +74.734 ps against +74.746 ps.

Run signoff-3e5f89e is ``make signoff`` on commit 3e5f89e, with the second
round, over the build folder of signoff-8511abf, where make rebuilt the ECO
stage, the views and everything after them. It ended in SIGNOFF PASS with 31
checks passed, and every own check passed with the lane and clock figures of
signoff-8511abf. Sign-off's frozen figures became 222 cells added, 190
removed, 1 resized, 0 moved and 641 nets rerouted; cell area (5,339.2 um2),
total power (74.93 mW) and the clock figures did not move.

Sign-off
--------

Run signoff-8511abf is ``make signoff`` on commit 8511abf, whose flow, RTL
and bench equal those of the later commits, over the build folder that held
the start and the new synthesis. The command ended in SIGNOFF PASS with 31
checks passed (antenna, levels and faults not applicable), frozen, equiv and
rtl among them. Its figures against release 1.1 (record-f1b6149):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - signoff-8511abf
   * - setup, worst (transmit outputs, SS)
     - +9.4 ps
     - +9.4 ps
   * - hold, shift at FF, func at FF, func at SS
     - +7.7, +8.0, +11.7 ps
     - +7.7, +8.0, +11.7 ps
   * - cell area
     - 5,334.4 um2
     - 5,339.2 um2
   * - standard-cell power (clock, registers, logic)
     - 16.07 mW
     - 16.07 mW (3.64, 6.85, 5.58)
   * - placed cells
     - 33,096
     - 33,128
   * - clock latency, skew, slew (sign-off)
     - 275 ps, 66.9 ps, 53.1 ps
     - 274.8 ps, 66.9 ps, 53.1 ps
   * - static IR drop
     - 1.50%
     - 1.50%
   * - frozen: cells_added, removed, resized, moved
     - 
     - 222, 190, 0, 0
   * - frozen: nets_rerouted
     - 
     - 641

Every own check that make signoff ran after the command passed (make exited
0). They read the lane and
clock figures of release 1.1 to the tenth of a picosecond: receive spread
27.9 and 31.6 ps, lane clock skew 20.1 and 19.1 ps, core clock insertion
332.2 ps and skew 70.6 ps at SS. scan_shift found all ten chains unchanged
(946 or 947 flops in each core chain), and the views matched the block
within 5.0 ps on all 3,240 arcs at SS and TT. The SLVT share rose from 6.32%
to 6.57%, since synthesis mapped part of the new logic to SLVT cells.

Sign-off counts 641 rerouted nets against the stage's 353, because the
router also moved wires of neighbouring nets. The clock figures did not
move. The cell area grew by 4.8 um2 and the placed cells by 32, which is the
patch's own difference.

runs/routed_1_2_eco.png (``make routed_picture`` on build/eco, then
renamed) shows the patched block of func_eco-8511abf. It looks like release
1.1, because the new cells sit in the fill beside the register block and the
lanes' write sides.

Release run
-----------

The clean-checkout run release-3e5f89e built the start from dffe2a4, the
ECO with its second round, the views, sign-off and the own checks, and
ended in SIGNOFF PASS with the figures of signoff-3e5f89e (runs/release.rst).
Release 1.2 is commit 3e5f89e.
