Bus stage placement and channel blockages
=========================================

Each stage of the design-signal bus must sit a third of the height from its
edge so that the input path, the stage-to-stage path and the output path each
cross a third of the block. The first attempt gave each stage's 256
registers a placement region in the channel between the bank columns,
beside the partial blockages that keep the macro channels and edge strips
half empty. Global placement counted the blockages into the fixed area of
every region, found a negative utilization and diverged.

::

   [INFO GPL-0014] Region name: bus_stage1.
   [INFO GPL-0017] Fixed instances area:         1976.494 um^2
   [INFO GPL-0019] Utilization:                    -3.728 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

The stages are now placed before global placement as fixed arrays in the
channel, row by row outward from their height and around the taps. The
registers take the slots in the order of their ports, so bit order runs west
to east in both the pins and the array. The placer then treats them as fixed.

The blockages were also refused by the detailed placer, which treated a
partial blockage as a hard one and left 4,180 cells unplaced. They are now
soft: global placement still holds them to their density, and legalization
and repair may use them.

::

   Total Placement Failures:       4180
   [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - bus stages
     - blockages
     - outcome
   * - placement regions
     - partial
     - GPL-0307, global placement diverged
   * - fixed arrays
     - partial
     - DPL-0036, 4,180 cells not legalized
   * - fixed arrays
     - soft partial
     - placed, no legalization failure, stage 1 at 94.3 um and stage 2 at 48.2 um

Both failures were reproduced on the netlist at 3c62bd6 from the same
database as the flow's own run. With the arrays in place the bus paths of
that run have ample slack at SS.

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - bus_in to stage 1 (470 ps input budget)
     - +345.3
   * - stage 1 to stage 2
     - +732.6
   * - stage 2 to bus_out (470 ps output budget)
     - +228.7
