Hold cells, scan order and power
================================

Release 1.0 spent 4,627 delay cells (4,495 HB4, about 460 µm², 8% of the
cell area) on hold, and 17.66 mW of the workload's power in the standard
cells. This record gives the measurements on that release, the causes, the
fixes of release 1.1 and the figures before and after.

Scan links of release 1.0
-------------------------

``make scan_links`` walks every chain of the routed database and times each
link from one flop's QN to the next flop's SI at FF in shift, on sign-off's
parasitics. The clock difference is the late arrival at the capturing flop
less that at the launching flop.

::

   fast: 7949 links between flops, 3520 with delay cells, 3527 delay cells
   fast: 3527 HB4xp67_ASAP7_75t_R on links

.. list-table::
   :header-rows: 1

   * - links
     - clock difference
     - without delay cells
     - with delay cells
   * - within one leaf
     - -10 to +10 ps
     - 2,269
     - 0
   * - between leaves
     - -40 to -10 ps
     - 325
     - 26
   * - between leaves
     - -10 to 0 ps
     - 1,073
     - 1,413
   * - between leaves
     - 0 to +50 ps
     - 762
     - 2,081

No link within one leaf needed a cell. The chains were stitched by location
at global placement, before the tree existed, and 5,680 of the 7,949 links
ran between leaves. There the uncommon part of the tree carries the 5%
derate on both sides, so even a link whose clocks arrive together missed
hold by a few picoseconds, and repair_timing met each miss with the one cell
it takes for the whole run, the HB4 of best delay per area. Most of these
links then had 40 to 55 ps of hold slack at FF, and shift leaves them 10 ns
of setup.

Functional hold cells of release 1.0
------------------------------------

``make hold_cells`` groups every other delay cell by the endpoint of the
worst hold path through it. Release 1.0 had 1,093 of them (961 HB4 and the
132 HB2 and HB3 of the lane capture flops) at 991 endpoints: 576 flop D pins,
of which 540 are fed from input ports, 290 reorder-buffer wdata_in pins, 97
bank wd_in pins and 28 other macro pins. 914 endpoints had one cell, 77 had
two to four. No endpoint had two cells in series at its pin; the stacks sat
upstream on the bank write data, and only 13 of those 77 endpoints needed
them on the routed block. 284 endpoints needed none of their cells at FF or
SS once routed, and 979 had at least 100 ps of setup slack at SS where their
cells begin.

Fixes
-----

* The chains are ordered again after the tree (flow/scan_order.tcl). Each
  domain's flops are taken in a walk of its tree, every branch and every leaf
  in order of rising arrival at FF, so neighbours share a leaf, and a link
  between leaves runs from one leaf's latest flop to the next leaf's earliest.
  The core walk is cut into eight chains of 946 or 947 flops, each given to
  the scan ports nearest its flops. No chain ends on a first synchronizer
  stage, now also found behind the gate of a synchronous reset.
* A scan input that still misses hold gets the smallest cell that covers it:
  an HB1 beside its flop, grown a size at a time, before the general repair.
  The margin at the tree is 15 ps, so that global route's 10 ps repair finds
  no scan input to take.
* Power recovery (``repair_timing -recover_power``) runs at global route,
  followed by setup repair to 30 ps, and the ECO keeps 30 ps of setup.
* Clock gates in the RTL for reply_data, the front-end stage payload and the
  last local reply entry (897 flops in release 1.0, 1.70 mW on the
  workload). The local request register, its skid and the first two reply
  entries were gated too in a first version and taken back: they load in
  about 93% of the workload's cycles, and three of them are port registers.
* In the ECO stage every scan input more than 20 µm from the flop before it
  is driven through a buffer beside that flop, and the route of the changed
  nets runs in a session of its own, again in a new session after a
  pin-access stop.

Results
-------

The whole sign-off run signoff-2bb2133 on the database of commit 2bb2133
ended in SIGNOFF PASS. ``make signoff`` of commit 4789c88 (run
release-4789c88, runs/release.rst) read the same database again.

::

   fast: 7949 links between flops, 219 with delay cells, 219 delay cells
   fast: 219 HB1xp67_ASAP7_75t_R on links

runs/routed_1_1.png shows the routed candidate of run signoff-98f6ac6, drawn with the commands of
``make routed_picture`` into another file.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, signoff-7cb1493
     - candidate 1.1, signoff-2bb2133
   * - links within one leaf
     - 2,269 of 7,949
     - 7,325 of 7,949
   * - delay cells on scan-input paths
     - 3,534 (HB4)
     - 222 (220 HB1, 1 HB2, 1 HB4)
   * - buffers on scan links
     - 12
     - 445, 401 of them the ECO's link buffers
   * - functional delay cells
     - 1,093
     - 1,054
   * - all delay cells
     - 4,627
     - 1,276
   * - cell area
     - 5,762.8 µm²
     - 5,370.0 µm²
   * - placed standard cells
     - 36,118
     - 32,036
   * - setup, register paths, SS
     - +25.8 ps
     - +40.3 ps
   * - setup, transmit outputs, SS
     - +2.8 ps
     - +1.5 ps
   * - hold, FF
     - +4.7 ps (shift), +5.1 ps (func)
     - +3.4 ps (shift), +4.0 ps (func)

Power by class on the workload at TT, from sign-off's power on the final
netlist (``make power_classes``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 cells
     - mW
     - candidate 1.1 cells
     - mW
   * - clock tree
     - 1,132
     - 4.115
     - 1,244
     - 4.799
   * - registers and clock gates
     - 8,009
     - 8.040
     - 8,016
     - 7.910
   * - combinational logic
     - 22,350
     - 5.299
     - 21,500
     - 5.154
   * - hold cells, scan inputs
     - 3,534
     - 0.040
     - 222
     - 0.012
   * - hold cells, functional
     - 1,093
     - 0.162
     - 1,054
     - 0.227
   * - standard cells
     -
     - 17.655
     -
     - 18.102
   * - macros, Liberty and estimates
     - 9
     - 58.864
     - 9
     - 58.870

The delay cells on scan inputs fell to 222 and the cell area by 6.8%, both
inside the job's targets. Standard-cell power rose by 0.45 mW instead of
falling. The scan hold cells had drawn only 0.04 mW, since a scan input
switches only when the flop before it does, and recovery took 0.15 mW out of
the combinational logic. The seven new clock gates cut the registers' power
by 0.13 mW, but the registers behind them load in about 92% of the
workload's cycles, and their gated subtrees added 112 clock cells and
0.68 mW to the clock tree. The 3,404 registers that no clock gate feeds
still draw 6.15 mW, 1.75 mW of it in the two bus stages, which have no valid
to gate on. The functional delay cells are still placed by repair_timing's
HB4 at the load pins: 430 of the 960 endpoints that hold_cells finds on the
candidate need none of their cells at sign-off, and moving delay to where
setup has room, in smaller cells, was not done.

What failed on the way
----------------------

* The chain order in the tree session made repair_design stop on a pin of a
  removed buffer (``[ERROR ORD-2018] Pin is not ITerm or BTerm or
  modITerm``). The tree stage now writes 4_2_chains.odb, and repair reads it
  in a session of its own.
* Power recovery in the ECO stage (run eco-recover-2dd5ba6) swapped 2,533
  cells to another flavor and resized or added 312. The router's incremental
  run stopped four times on pins without access (DRT-1231) and stayed at
  8,976 violations through its iterations, so the run was stopped and the
  recovery moved before detailed routing.
* ``repair_timing -recover_power`` takes no setup margin: with 46 ps asked it
  left register paths at +10.8 ps at global route. Setup is therefore
  repaired again after it. On the extracted routes the sized-down bank paths
  read up to 15 ps worse than on the global route (bank 1 addr_in at
  +15.9 ps), hence the ECO's 30 ps.
* The whole sign-off run of commit 55eeb08 failed. Equivalence, the RTL
  comparison and the gate-level bench found u_registers.access_data[22],
  hash_seed[22] and shard_base[22] wrong: repair had left a functional load
  on the net of scan_out[6], which still carried the old last flop of chain 6,
  and the chain order moved that net to the new last flop. Transmit setup
  missed by 53 ps at SS on tx1_valid, because recovery took the transmit
  outputs, which the flow leaves as false paths, for paths with unlimited
  room. scan_out now gets a net and buffer of its own, and the transmit cells
  are held with set_dont_touch during recovery.
* The ECO of commit a062f56 stopped on a pin without access
  (``[ERROR DRT-1231] Pin g_source\[2\].g_queue\[0\].u_queue.g_entry\[2\].value\[54\]$_DFF_P_/SE
  does not have access point``), and its second attempt in the same session
  stayed at 1,166 violations (617 shorts, 333 end-of-line keep-outs) through
  64 iterations. A site of padding around the new cells did not keep the stop
  away. In a new session the same second attempt went from 1,467 to 0
  violations in four iterations.
* The record run of commit fece8fd missed transmit setup again, by 66 ps at
  SS on tx1_valid, with the recovery held off those cells. The chain order
  had put the scan successor of g_lane[1].u_tx.tx_valid 70 µm away, and that
  wire on its QN net made the flop's clock to output 128 ps with a 162 ps
  slew. 400 of the 7,949 links ran over 20 µm, 11 of them from transmit
  flops.
