Placed timing of the forwarded clocks
=====================================

The first placement of the full netlist (flow at fda9b09, QUEUE_DEPTH 4)
ended 109 ps short at SS after setup repair. Every failing endpoint was a
transmit output. With ideal clocks the forwarded clock tx_fclkN reaches its
pin at the same instant as the clock of the transmit flops, while the data
still needs the flop's clock-to-output and the port buffer, about 105 ps.
The window closes 32 ps after the edge (60 ps less 28 ps of uncertainty), so
every bit failed. The core_clk paths had 77 ps to spare.

::

   tx0_pause (output)        32.00  141.42 -109.42 (VIOLATED)
   tx0_data[44] (output)     32.00  108.67  -76.67 (VIOLATED)
   tx1_data[14] (output)     32.00  107.40  -75.40 (VIOLATED)

In the block the forwarded branch is taken from the core tree beside the
transmit flops and is built to their clock-to-pin delay, so these paths are
set by the clock tree and not by placement. The placement stage now times
the forwarded clocks with a latency of 100 ps, the planned delay of the
branch past the flops' clock, and the lane clocks with the planned lane tree
insertion of 150 ps, because the receive inputs are timed against the lane
clock at the pin. core_clk stays ideal, since its port budgets count from
the mean register arrival. Repair then leaves these paths to the tree.

.. list-table::
   :header-rows: 1

   * - run
     - transmit worst (ps)
     - core_clk worst (ps)
     - lane worst (ps)
     - WNS (ps)
     - TNS (ps)
   * - place-fda9b09-ideal
     - -109.4
     - +77.4
     -
     - -109.4
     - -9,418.5
   * - place-e7d7a08-latency
     - -2.5
     -
     -
     - -2.5
     - -2.5
   * - place-3c62bd6
     - -15.7
     - +76.5
     - +130.7
     - -15.7
     - -15.7

The last run (RTL and constraints at 3c62bd6) has 34,157 instances, of which
30,273 are standard cells (4,963 um2), 3,875 taps and 9 macros, at 57.2%
utilization of the core. The placer's density overflow ended at 0.098.

The one remaining miss is tx0_pause. Its flop also feeds the STATUS
register at the east edge, so placement pulls it away from its west pin and
45 ps of wire remain after the last buffer. The data bits, which drive only
their pins, arrive at 122 ps.

::

   g_lane[0].u_tx.tx_pause$_SDFF_PN1_/QN (SDFHx1_ASAP7_75t_L)    60.09
   _42833_/Y (INVx1_ASAP7_75t_SL)                                  75.57
   place3569/Y (BUFx6f_ASAP7_75t_SL)                              100.48
   place2039/Y (BUFx12f_ASAP7_75t_SL)                             145.40
   tx0_pause (out)                                                147.73
   slack (VIOLATED)                                               -15.73

Taking STATUS from a copy of the pause flag, or from the flop's input,
leaves the pin flop with its port alone. Until that RTL change lands the
miss stays.

Not checked at this stage: hold, which is repaired after the clock tree
(the ideal hold figure at FF is -8.5 ps), the ±60 ps transmit window and
the lane skew, which depend on the built branches, and routing congestion,
since no global route was run.
