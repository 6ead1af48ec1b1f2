Cell area: clock leaves, scan_en and scan links
===============================================

The candidate of commit fd3cb71 (run signoff-fd3cb71) met every target of
the job but the cell area: 5,524.3 um2 against at most 5,475. This record
gives the area by class on that database, the causes read from it, the
fixes and the figures before and after.

Runs
----

* rebuild-d19e0c9: the flow of commit d19e0c9 (the inputs of fd3cb71) built
  again from synthesis on a new machine, at eight threads. Its cell area,
  5,524.3 um2 in 33,495 cells, equals that of signoff-fd3cb71.
* flow-9da54ed: the flow of commit 9da54ed (leaf buffers sized) from the
  tree stage on, on the placement of rebuild-d19e0c9, whose stage keys
  were the same. clock_report was run on its database with the flow's own
  parasitics.
* signoff-f1b6149: the flow of commit f1b6149 from the tree stage on, then
  ``make signoff``, which ran ``signoff run signoff/dmu.toml`` and every
  own check on its database.
* record-f1b6149: ``signoff run signoff/dmu.toml --record`` on the same
  database, which wrote runs/signoff.csv.

Area by class
-------------

``make area_classes`` (scripts/area_classes.tcl) reads a database and sums
the standard-cell area by class; tap and fill cells and the macros are left
out, as in sign-off's cell area. The figures are the final databases of the
three builds, in um2 with the cell count in brackets.

.. list-table::
   :header-rows: 1

   * - class
     - rebuild-d19e0c9
     - flow-9da54ed
     - signoff-f1b6149
   * - clock tree buffers
     - 240.2 (894)
     - 156.9 (888)
     - 156.9 (888)
   * - clock tree dummy loads
     - 59.1 (429)
     - 59.1 (429)
     - 59.1 (429)
   * - registers and clock gates
     - 2,921.5 (8,037)
     - 2,921.5 (8,037)
     - 2,921.5 (8,037)
   * - hold cells HB1 to HB3
     - 24.0 (364)
     - 27.8 (429)
     - 27.8 (429)
   * - hold cells HB4
     - 123.1 (1,206)
     - 119.5 (1,171)
     - 122.2 (1,197)
   * - other buffers and inverters
     - 553.4 (7,884)
     - 554.4 (7,898)
     - 444.1 (7,435)
   * - other logic
     - 1,603.0 (14,681)
     - 1,602.8 (14,681)
     - 1,602.8 (14,681)
   * - standard cells
     - 5,524.3 (33,495)
     - 5,442.1 (33,533)
     - 5,334.4 (33,096)

Causes
------

The same script on each stage's database of rebuild-d19e0c9 showed where
the area above synthesis came in: the tree stage added 300 um2 of clock
tree cells and 122 um2 of other buffers, and the ECO 41 um2 of other
buffers.

* Clock leaves. The tree builder drives each leaf with its characterization
  buffers. Below the 78 clock gates a leaf holds 6 to 24 registers within a
  few microns, yet 623 core_clk leaves were BUFx8, BUFx12f and BUFx16f
  (165 um2 of the 228 um2 of clock buffers that the builder placed). A
  status gate's 24 registers, for instance, hung on four BUFx16f leaves of
  6 to 10 registers each.
* scan_en. The repair after the tree frees scan_en, so that shift paths get
  hold repair, and repair_design then buffers scan_en to the 7,959 SE pins.
  It chose 369 BUFx16f_R for that, 118 um2. Both modes hold scan_en
  constant, so that tree has only Liberty's slew and capacitance to meet.
* Scan links. The ECO put a BUFx2 on every scan link longer than 20 um, 432
  of them (32 um2), because one such link on a transmit flop had put
  tx1_valid 66 ps late. Away from the transmit flops the later setup repair
  sees a link's wire by itself.
* Not changed: the tree builder's 429 dummy loads (59.1 um2), and the 858
  buffers of placement (84 um2), most of them the port buffers that sign-off
  asks for.

Fixes and what failed on the way
--------------------------------

* Tree stage (commit 9da54ed): each core_clk leaf buffer starts at BUFx3 and
  grows one size a round until its slowest clock pin is within
  CTS_LEAF_SLEW_PS, 40 ps at SS on placement estimates. On the tree of
  d19e0c9 that took the clock buffers from 228.3 to 146.3 um2, with the mean
  register arrival at SS 1.7 ps later and its spread unchanged (11.4 ps
  standard deviation against 11.9). The lane trees keep their buffers,
  because their skew limit is 25 ps.
* That build alone (flow-9da54ed) came to 5,442.1 um2, but clock_report
  failed it: core skew 87.3 ps at SS against 80. The latest sink was the read
  clock of lane 1's receive buffer (a register file) at 320.5 ps, 15 ps after
  the latest register, and the earliest were BUFx3 leaves of the last local
  reply entry's gate at 236.3 ps. The register file clocks hang on buffers
  of their own, set on placement estimates. The ECO now gives a register file
  clock on core_clk that comes after the latest register the threshold
  flavor of its buffer nearest the register mean (in signoff-f1b6149 three
  of them went to SLVT, 11 to 13 ps earlier). clock_report then read a core
  skew of 70.6 ps.
* Repair after the tree (commit f1b6149): repair_design runs with buffers up
  to BUFx5, and builds the scan_en tree from 371 BUFx5 (44 um2); the SE pins'
  slew is at most 91 ps at SS.
* ECO (commit f1b6149): a long scan link takes a buffer only on a transmit
  flop, or where the flop's output has less than 30 ps of setup slack over
  the ECO margin at SS with the link's extracted wire. The first build of
  this rule missed every transmit flop, because it compared the timer's
  names with the database's, whose brackets are escaped; the transmit balance
  then expected -29.4 ps of setup and -26.4 ps of hold at SS. With the names
  compared in the database's form, 5 links took a buffer and the transmit
  outputs ended at +9.4 ps setup and +11.7 ps hold at SS.

Results
-------

signoff-f1b6149 ended in SIGNOFF FAIL with 29 checks passed and only
record failed, because runs/signoff.csv still held the cell area of
signoff-fd3cb71 (5,524.3 um2). Every own check of make signoff passed on the
database. record-f1b6149 then wrote runs/signoff.csv from the same database
and ended in SIGNOFF PASS with 29 checks passed, and with record, frozen,
antenna, levels and faults having nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, signoff-7cb1493
     - signoff-fd3cb71
     - signoff-f1b6149
   * - cell area
     - 5,762.8 um2
     - 5,524.3 um2
     - 5,334.4 um2
   * - standard-cell power on the workload
     - 17.66 mW
     - 16.25 mW
     - 16.07 mW
   * - setup, transmit outputs at SS
     - +2.8 ps
     - +7.8 ps
     - +9.4 ps (tx0_data[0])
   * - setup, paths into registers and macros at SS
     - +25.8 ps
     - +32.1 ps
     - +35.1 ps (g_bank[3] wd_in)
   * - hold, func
     - +5.1 ps (FF)
     - +8.3 ps (FF)
     - +8.0 ps (FF), +11.7 ps (SS)
   * - hold, shift
     - +4.7 ps (FF)
     - +8.1 ps (FF)
     - +7.7 ps (FF)
   * - delay cells on scan-input paths (scan_links)
     - 3,534
     - 229
     - 295 (292 HB1)
   * - all hold delay cells
     - 4,627
     - 1,570
     - 1,626
   * - placed cells (synthesized)
     - 36,118 (29,134)
     - 33,495 (28,763)
     - 33,096 (28,763)
   * - core clock, clock_report at SS: insertion, skew
     - 317.7 ps, 71.2 ps
     - 330.5 ps, 70.0 ps
     - 332.2 ps, 70.6 ps
   * - clock slew (sign-off, TT)
     - 50 ps
     - 45.7 ps
     - 53.1 ps

From ``make power_classes`` on the database and workload power of
signoff-f1b6149 (TT), against signoff-fd3cb71:

::

   class                         cells   internal  switching    leakage   total mW   fd3cb71
   clock tree                     1317      1.514      2.064      0.008      3.586     3.772
   registers and clock gates      8037      5.727      1.156      0.022      6.905     6.875
   combinational                 22116      1.447      3.905      0.022      5.375     5.399
   hold cells, scan input          299      0.006      0.005      0.000      0.011     0.012
   hold cells, functional         1327      0.081      0.107      0.000      0.188     0.191
   standard cells                83304      8.775      7.238      0.052     16.065    16.250

The smaller leaves cost the scan links 66 more HB1 cells (the chains are
ordered along the new tree) and left the clock slew at 53.1 ps at TT
against 60. Setup, hold, the lane and clock reports and every other figure
of release 1.0 that the job keeps stay on the right side of their bars.
