Status gates, transmit bits and receive hold
============================================

The candidate of commit f40d8f3 (run signoff-98f6ac6) passed sign-off with
17.50 mW of standard-cell power and hold at +3.9 ps in func at SS and
+4.6 ps in shift at FF, against the job's 16.77 mW and release 1.0's
+4.7 ps. Its database was rebuilt on a new machine from commit 37e465b and
gave the same power, 17.50 mW, in run power-37e465b. This pass reads the
causes from that run's power by instance and from its timing, and fixes
them in the RTL, the ECO and the finish stage.

Causes
------

* Flops whose clock runs and whose data stays drew 1.33 µW each on the
  workload. The 704 status flops of the three reorder buffers drew
  0.935 mW, although a reply or a marker writes one slot of 64 at a time,
  and the error counters, the shard map and hash seed and the read data of
  the register block drew 0.309 mW in 231 flops that the workload never
  writes.

  ::

     g_source[].u_reorder.status[][]       704   0.935 mW   1.33 uW
     u_registers.counter[][]               128   0.171 mW   1.34 uW
     u_registers.shard map, hash seed       71   0.095 mW   1.34 uW
     u_registers.reg_rdata[]                32   0.043 mW   1.34 uW

* The rx1_data[60] path held +4.6 ps in shift at FF because the shift mode
  times the receive inputs from the mean lane clock arrival with no minimum
  delay, tighter than the functional window, and no stage of the flow
  repaired them.
* Lane 0's transmit data had only about 9.5 ps between setup and hold at SS,
  and the forwarded clock balance split the bare slacks, so hold ended at
  +3.9 ps.

Fixes and what failed on the way
--------------------------------

* RTL (commit e5f0289): each group of eight status slots takes a clock gate
  whose enable is the group's write condition, and the register block's
  counters, shard map and read data take one gate each. 78 clock gates, 5,025
  flops behind them. Bench, coverage and mutants were rerun in run
  function-status-gates with the figures unchanged.
* The first build of the gates met power but lost the transmit window of
  lane 0: power recovery at global route had given single path cells of its
  bits other flavors, and the balance expected 5.0 ps under the floors, with
  tx0_data[9] at -2.0 ps setup and tx0_data[13] at 0.0 ps hold at SS. The
  finish stage now also gives each bit's own inverter and port buffer the
  flavors that center it, and times every corner again (commit 256abf1).
  Lane 0 then read +7.8 ps setup and +9.7 ps hold at SS.
* The ECO repairs the receive inputs at the shift mode's minimum. Left to the
  general hold repair, they took HB4 cells that spread lane 0 over 123.9 ps
  at SS (lane_report, limit 50), so their nets are now kept from it, and a
  capture flop under the margin grows its own delay cell one size as long as
  it arrives no later at SS than its lane's latest bit (14 cells grew).
* In the same whole run clock_report failed: the lane 1 transmit flops came
  35.8 ps before the port register mean at SS (band 30) and bank 2's clock
  83.7 ps before the latest sink (skew 80). The tree stage sets both on
  placement estimates, and routing moved them. The ECO now gives such a
  leaf's buffers the threshold flavor nearest its aim on the extracted
  parasitics: the lane 1 transmit leaves and bank 2 went to RVT, about
  12 ps later (commit 5c9457a).
* unloaded_cells then failed on four BUFx8 leaf buffers that a tree step
  after the tree stage's removal had emptied. The ECO removes such buffers
  too.

Results
-------

Run signoff-fd3cb71 is a whole sign-off run, with --record, on the
database of commit fd3cb71. It ended in SIGNOFF PASS with 29 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, signoff-7cb1493
     - signoff-98f6ac6
     - signoff-fd3cb71
   * - standard-cell power on the workload
     - 17.66 mW
     - 17.50 mW
     - 16.25 mW
   * - clock tree, sign-off's class
     - 4.15 mW
     - 4.16 mW
     - 3.82 mW
   * - sequential, sign-off's class
     - 8.01 mW
     - 7.93 mW
     - 6.82 mW
   * - combinational, sign-off's class
     - 5.50 mW
     - 5.41 mW
     - 5.60 mW
   * - cell area
     - 5,762.8 um2
     - 5,463.5 um2
     - 5,524.3 um2
   * - setup, transmit outputs at SS
     - +2.8 ps
     - +4.7 ps
     - +7.8 ps (tx0_data[9])
   * - setup, register paths at SS
     - +25.8 ps
     - +40.7 ps
     - +32.1 ps (g_source[0].u_front_end.held_status[0])
   * - hold, func
     - +5.1 ps (FF)
     - +3.9 ps (SS)
     - +8.3 ps (FF), +9.7 ps (SS)
   * - hold, shift
     - +4.7 ps (FF)
     - +4.6 ps (FF)
     - +8.1 ps (FF)
   * - placed cells (synthesized)
     - 36,118 (29,134)
     - 33,188 (29,151)
     - 33,495 (28,763)
   * - core clock skew, insertion (clock_report, SS)
     - 71.2 ps, 317.7 ps
     - 67.4 ps, 334.2 ps
     - 70.0 ps, 330.5 ps

The cell area grew by 61 um2 over signoff-98f6ac6 although synthesis gave
19 um2 less. About 50 um2 is clock tree (189 more BUFx12f leaf buffers, 82
fewer BUFx16f), because the 27 new gates and 35 split leaves, against 10,
added leaves, and 26 um2 is 255 more HB4 cells, 205 of them on bank inputs,
whose write paths start at queue entries that the new tree clocks earlier.
The area target is missed by 49 um2.

From ``make power_classes`` on the database and workload power of
signoff-fd3cb71 (TT):

::

   class                         cells   internal  switching    leakage   total mW
   clock tree                     1323      1.677      2.085      0.010      3.772
   registers and clock gates      8037      5.718      1.135      0.022      6.875
   combinational                 22565      1.454      3.925      0.021      5.399
   hold cells, scan input          235      0.006      0.005      0.000      0.012
   hold cells, functional         1335      0.082      0.109      0.000      0.191
   standard cells                82785      8.937      7.259      0.054     16.250

In signoff-98f6ac6 the same classes were 4.125, 7.965, 5.237, 0.010 and
0.160 mW. Every own check of make signoff passed on this database with
sign-off's parasitics: lane_report, clock_report, scan_shift, reset_xsim,
slvt_share (6.12%), check_floorplan, views_check, bank_report, scan_links
(229 links with a delay cell, 228 of them HB1), hold_cells, power_classes
and unloaded_cells.

What stayed open
----------------

* Cell area 5,524.3 um2 against at most 5,475 (signoff/pending). The
  tree stage and the bank hold were not reworked for the new gates in this
  pass.
* The receive hold step reports only the delay cells it adds, not the ones
  it grows.
* make signoff itself was not run from a clean checkout. Its command and
  its own checks were run one by one on the database, the command with
  --record, and all passed.
