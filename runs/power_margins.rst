Power and margins after the candidate 1.1
=========================================

The candidate of commit 2bb2133 (run signoff-2bb2133) passed sign-off with
18.10 mW of standard-cell power, transmit setup at +1.5 ps and hold at
+3.4 ps, all three worse than release 1.0. This pass reads the causes from
that run's power and timing reports and fixes them in the flow and the RTL.
The result is run signoff-98f6ac6, a whole sign-off run on the database of
commit 98f6ac6, which ended in SIGNOFF PASS with 29 checks passed.

Causes
------

* The six clock gates of reply_data and of the front ends' stage payload fed
  registers that load in about 92% of the workload's cycles. Their own tree
  buffers drew 0.74 mW in signoff-2bb2133, against 0.82 mW in the 546 flops
  behind them. The gate of the last local reply entry, which loads only on a
  fill, left its 72 flops at 0.012 mW.
* Two chains of 14 BUFx16f delay buffers drove nothing. The tree builder had
  balanced each lane's transmit leaf with one, and the tree stage then moved
  the transmit flops to a leaf of their own. They toggled in every cycle
  (0.26 mW). Release 1.0 had one such chain of 15.
* The transmit outputs were left to sign-off, so nothing balanced the
  forwarded edge against the data once the block was routed. At SS lane 1 had
  +1.5 ps of setup and +13.8 ps of hold.
* ECO hold repair kept 5 ps, and sign-off read up to 1.6 ps less.

Fixes
-----

* RTL: the reply_data and stage payload gates are taken out again (commit
  85edbac). Bench, coverage and mutants were rerun in run function-85edbac
  with the figures unchanged.
* Tree stage: every buffer or inverter left without a load after the hand
  edits is removed, up the chain that fed it (30 in this run). The own check
  ``unloaded_cells`` now fails any such cell.
* Finish stage: each corner is timed in a session of its own with every
  buffer of the forwarded branch in each other threshold flavor, and each
  lane takes the flavors whose worst of setup and hold over SS, TT and FF is
  largest. A generated clock keeps the latency of its first timing in
  OpenSTA, so every change recomputes the delays and the generated clocks.
* ECO: hold keeps 8 ps, and the ECO round runs a second time on its own
  result. The whole sign-off run signoff-581d48b, without the second round,
  failed only on one hold path at -2.6 ps at FF
  (u_local.g_reply_entry[2].value[0] to entry 1), which the first round's
  new wires had moved.

In transmit.log of the flow at 98f6ac6, lane 0 came out of the ECO at
-6.2 ps setup and +15.7 ps hold at SS, and lane 1 at +5.1 and +14.6 ps.
Lane 0 took RVT on its port buffer and first branch buffer and SLVT on the
other two, lane 1 RVT on its port buffer and SLVT on two branch buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, signoff-7cb1493
     - candidate, signoff-2bb2133
     - signoff-98f6ac6
   * - standard-cell power on the workload
     - 17.66 mW
     - 18.10 mW
     - 17.50 mW
   * - clock tree, sign-off's class
     - 4.15 mW
     - 4.85 mW
     - 4.16 mW
   * - sequential, sign-off's class
     - 8.01 mW
     - 7.86 mW
     - 7.93 mW
   * - combinational, sign-off's class
     - 5.50 mW
     - 5.39 mW
     - 5.41 mW
   * - cell area
     - 5,762.8 um2
     - 5,370.0 um2
     - 5,463.5 um2
   * - setup, transmit outputs at SS
     - +2.8 ps
     - +1.5 ps
     - +4.7 ps (tx0_data[47])
   * - setup, register paths at SS
     - +25.8 ps
     - +40.3 ps
     - +40.7 ps (u_registers.access_select[0])
   * - hold, func
     - +5.1 ps (FF)
     - +4.0 ps (FF)
     - +3.9 ps (SS, tx0_data[53]), +8.0 ps at FF
   * - hold, shift
     - +4.7 ps (FF)
     - +3.4 ps (FF)
     - +4.6 ps (FF, rx1 data_captured[60])
   * - placed cells (synthesized)
     - 36,118 (29,134)
     - 32,036 (27,746)
     - 33,188 (29,151)
   * - core clock skew, slew (sign-off)
     - 63 ps, 50 ps
     - 66 ps, 58.7 ps
     - 56.6 ps, 48.5 ps

Power by class
--------------

From ``make power_classes`` on the database and workload power of
signoff-98f6ac6 (TT):

::

   class                         cells   internal  switching    leakage   total mW
   clock tree                     1150      1.775      2.340      0.009      4.125
   registers and clock gates      8010      6.828      1.115      0.022      7.965
   combinational                 22756      1.435      3.777      0.025      5.237
   hold cells, scan input          191      0.005      0.004      0.000      0.010
   hold cells, functional         1081      0.076      0.084      0.000      0.160
   standard cells                82674     10.120      7.321      0.056     17.497

In signoff-2bb2133 the same classes were 4.799, 7.910, 5.154, 0.012 and
0.227 mW. Every own check of make signoff passed on this database, run one by
one with sign-off's parasitics: lane_report, clock_report, scan_shift,
reset_xsim, slvt_share (7.16%), check_floorplan, views_check (3,240 arcs per
corner within 0.1 ps), bank_report, scan_links (187 links with a delay cell,
186 of them HB1), hold_cells, power_classes and unloaded_cells (none
unloaded, 338 dummy clock loads). make signoff from a clean checkout was not
run.

What failed or stayed open
--------------------------

* Standard-cell power is 17.50 mW, 0.73 mW above the job's 16.77. The gate
  removal and the dead buffers gave 0.60 mW back. A move of the flops to RVT
  where setup allowed (about 3% less internal power, 7,249 flops) stopped the
  global route stage twice on EST-0104 (inconsistent parasitics state) in the
  first repair after the swaps, although the same steps on a database read
  back from 5_1_grt.odb had passed. It was taken out again (commit a67e96d).
* Hold is +3.9 ps at SS on tx0_data[53]. The balance maximizes the smaller of
  setup and hold on each lane, and lane 0 has only about 9.5 ps between its
  setup and hold at SS, so it ends at +4.7 ps setup and +3.9 ps hold. Hold in
  shift at FF is +4.6 ps on a receive capture flop, 0.1 ps under release 1.0.
* signoff/pending lists both.
