Release 1.3 ECO
===============

Release 1.3 changes the lane front end so that it takes a write header only
once the beat after it is in the elastic buffer (Interface, Receive lanes).
A write whose data beat the sender kept back, which flow control allows,
held STATUS.IDLE at 0 while the disabled lane's pause forbade that beat, so
the map change of Interface, Register port never finished (bench case
map_change_held_write). Like release 1.2, the block is one functional ECO on
the routed database of release 1.1, which ``make start`` builds from commit
dffe2a4 with its own flow. ``make func_eco`` patches it with the synthesis
of the current RTL, so the patch carries the counter changes of release 1.2
and the front end's change together.

The patch
---------

flow/eco_patch.py compared the 9,620 endpoints of the new synthesis with the
routed netlist of the start (run func_eco-53726a1, in the build folder of
signoff-fc17287).

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
   * - differing in simulation (bit 0 of the error counters, part of the drop
       counters)
     - 38
   * - alike in simulation, not proven (the rest of the drop counters, each
       lane's taken and release pointers and output-register valid flag, and
       each lane front end's write flag, whose new case needs a write header
       with no beat behind it)
     - 62
   * - proven equal
     - 9,520

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 345 by the patch and 4 by its repair
   * - cells removed
     - 260 logic cells that drove nothing once the endpoints were rewired,
       with 381 fill cells under the new cells
   * - cells resized or moved by the patch
     - 0, 0
   * - inputs from start nets
     - 469, of which 80 take the nearest buffer of the net's repair tree
   * - nets routed again
     - 570, with no router violation

The first patch of the new front end, on the RTL of commit 59db106 (run
func_eco-59db106), also rewired the held bank, index and status of each
lane's write, 142 endpoints in all, with 457 new cells. Their enable now
included the new condition, and their new cones took the early bank and
opcode nets of the decode as inputs. After routing, the block read -84.7 ps
at SS:

::

   g_lane[0].u_rx.u_read.skid_valid to g_source[0].u_front_end.stage_bank[0]   -84.7 ps
     _38523_ (AOI21x1_R) 19.6 fF, 314 ps slew, 147 ps
   g_lane[1].u_rx.u_buffer.u_regfile to g_source[1].u_front_end.held_bank[0]     -62.0 ps
     eco_cell_406 (AND2x4_R) fanout 32, 41.6 fF, 98 ps

The second round stopped at its limit of 20 swaps with +10.7 ps. Commit
53726a1 makes the held fields load with every offered write header, taken
or not, which is their condition of release 1.1, so they stay out of the
patch. The design keeps its behaviour, since the fields are read only after
the edge that takes the header, whose load is the last.

Timing
------

Repair ran on the start's extracted parasitics, with the changed nets
estimated from placement. The table gives the flow's own timing in the
functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - start (release 1.1)
     - before routing
     - after routing
   * - patched endpoints, setup at SS
     -
     - +116.9 ps
     - +48.9 ps (u_registers.counter[1][32])
   * - patched endpoints, hold at FF
     -
     - +23.5 ps
     - +26.9 ps (g_source[1].u_front_end.expect_data)
   * - block, setup at SS
     - +35.1 ps
     - +35.1 ps
     - -1.1 ps
   * - block, hold at FF
     - +8.0 ps
     - +8.0 ps
     - +8.0 ps

The routed block's worst setup path at SS had no patched cell on it. It ran
from the core reset synchronizer through _27551_ (NOR2x1, fanout 15,
16.4 fF at a 253 ps slew) to the clock gate enable of
g_source[1].u_reorder.g_status[0]. The patch's new pointer and flag logic
takes a reset term from that net, whose loads went from 2 in the start to 15
(13 of them new cells). The second round gave six cells
a faster flavor of the same footprint, _27551_ twice, and ended above the
start's slack with hold at FF where it was:

::

   func_eco: setup -1.136 ps at slow against the start's 35.085, hold 8.044 ps at fast against 8.044
   func_eco: _27551_ from NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_L
   ...
   func_eco: hold5080 from HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   func_eco: setup 35.482 ps at slow against the start's 35.085, hold 8.044 ps at fast against 8.044
   func_eco: 6 cells of the start take a faster flavor

The cells are _27551_, _39732_, place2676, place2651, _33737_ and hold5080.
The frozen check counts them under cells_resized, not as placement changes,
and frozen_except.toml lists the 260 removed cells.

Sign-off
--------

Run signoff-fc17287 is ``make signoff`` on commit fc17287, in a clean
checkout over the build folder of func_eco-53726a1. It ended in SIGNOFF PASS
with 31 checks passed (antenna, levels and faults not applicable), frozen,
equiv, rtl and record among them, and every own check passed (make exited
0). Against release 1.2 (release-3e5f89e):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - signoff-fc17287
   * - setup, transmit outputs at SS
     - +9.429 ps (tx0_data[0])
     - +9.429 ps (tx0_data[0])
   * - setup, register paths at SS
     - +42.1 ps (g_bank[0] wd_in[7])
     - +35.5 ps (g_source[0].u_reorder.g_status[6] clock gate)
   * - setup at TT and FF (reg_addr[11] to access_counter[0])
     - +184.3 and +252.3 ps
     - +184.1 and +253.3 ps
   * - hold, shift at FF, func at FF, func at SS
     - +7.652, +8.044, +11.698 ps
     - +7.662, +8.044, +11.698 ps
   * - output hold, shift at SS
     - +74.734 ps
     - +74.652 ps
   * - cell area
     - 5,339.2 um2
     - 5,344.0 um2
   * - placed cells, synthesized cells
     - 33,128, 29,005
     - 33,185, 28,516
   * - total power on the workload (macros)
     - 74.93 mW (58.86 mW)
     - 74.94 mW (58.86 mW)
   * - clock latency, skew, slew (sign-off)
     - 274.8 ps, 66.9 ps, 53.1 ps
     - 274.8 ps, 66.9 ps, 53.1 ps
   * - static IR drop, VDD and VSS
     - 1.50%, 1.49%
     - 1.50%, 1.49%
   * - frozen: added, removed, resized, moved, nets rerouted
     - 222, 190, 1, 0, 641
     - 349, 260, 6, 0, 966
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20

The register setup at SS is at release 1.1's level, which the second round
restores, and 6.6 ps under release 1.2's, where a single swap overshot. The
shift hold at FF is back at release 1.1's +7.663 ps to within 0.001 ps. The
output hold in shift at SS is 0.08 ps thinner than release 1.2's. The
synthesis of the new RTL has 489 cells fewer than release 1.2's, from ABC's
mapping; the routed block keeps release 1.1's cells outside the patch.

The own checks read the lane and clock figures of release 1.2 to the tenth
of a picosecond, except the receive spread, 28.0 and 31.2 ps at SS (27.9 and
31.6 ps) and 13.6 and 14.4 ps at FF (13.7 and 14.5 ps). The SLVT share is
6.72% (6.57%), scan_shift found the ten chains unchanged (195, 195, 947 and
seven of 946 flops), check_floorplan measured 52.02% at the floorplan, the
views matched the block within 5.0 ps on all 3,240 arcs at SS, TT and FF, and
unloaded_cells found none of 32,756 cells unloaded.

Mutant 11, which survived in this run, makes IDLE ignore the front ends'
busy term. Since the front end takes a write header only with its data beat
in the buffer, that term alone covers just the cycle between the two beats,
and no bench case of commit fc17287 read STATUS in it. The check that caught
it before, IDLE at 0 while a header waited for a withheld data beat, now
reads the other way. Commit 8a50d74 adds the case idle_held_write, and
``signoff run --only design,bench,mutants`` on it caught 30 of 30.
