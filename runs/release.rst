Release 1.0
===========

Release 1.0 was built by ``make signoff`` from a clean checkout of commit
13f8965 into an empty build folder, at eight threads: synthesis, the flow to
GDS with the ECO stage, the hand-off views, ``signoff run
signoff/dmu.toml`` and the project's own checks took 44 minutes to GDS and 38
more for the rest. Release 1.0 is commit 9ac8b40. The commits between
13f8965 and 9ac8b40 change only documents and run records, so the release
commit builds the same database. No tag names the release in the repository.

The run ended in SIGNOFF PASS with 30 checks passed, the record check among
them (the 20 main figures within 2% of runs/signoff.csv), and four checks
with nothing to judge:

::

   PASS  slack        36 of 36 items passed, 107 s
   PASS  clocks       22 of 22 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1073 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed: lane_report, clock_report, scan_shift, reset_xsim,
slvt_share, check_floorplan and views_check, and bank_report wrote its
tables. The synthesized netlist, the final netlist and the final DEF are
byte for byte those of the run signoff-7cb1493, which the README's table
names, and every figure in that table was read again from this run and found
equal. ``signoff run signoff/dmu.toml --release`` on the same database, with
nothing pending, also ended in SIGNOFF PASS (30 passed).

Not run for the release: the protocol models (``make model``) and the
directed fault cases (``make bench_faults``), which ran earlier on the same
RTL and testbench, and any timing of the hand-off views at a chip level.

Candidate 1.1
=============

Commit 4789c88 was built by ``make signoff`` in a checkout that was cloned at
commit a062f56 and brought forward by ``git pull`` to 2bb2133 and then
4789c88, into a build folder that held only that checkout's own stages. make
rebuilt each stage whose inputs' content had changed, which were the ECO stage
and the ones after it, and 4789c88 differs from 2bb2133 only in
runs/signoff.csv and signoff/pending. A second, empty checkout of 2bb2133
built from synthesis to GDS with ``make gds`` at eight threads gave the
synthesized netlist, the final netlist and the final DEF byte for byte again;
``make signoff`` was not run in it.

The whole sign-off run signoff-2bb2133 on that database ended in SIGNOFF PASS
with 28 checks passed and six with nothing to judge (the lock, which its
checkout could not see, no frozen table, no antenna rules, no hardened level,
no listed fault, and the record it wrote), and wrote runs/signoff.csv. The run
release-4789c88 then gave:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  clocks       22 of 22 items passed, 546 s
   PASS  power        5 of 5 items passed, 637 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed: lane_report, clock_report, scan_shift, reset_xsim,
slvt_share, check_floorplan on the routed database and views_check, and
bank_report, scan_links, hold_cells and power_classes wrote their reports.

The candidate is not released. Standard-cell power on the workload is
18.10 mW against the job's 16.77, and transmit setup (+1.5 ps) and hold
(+3.4 ps) are thinner than in release 1.0; signoff/pending lists all three,
and runs/hold_power.rst gives the figures and causes.

Release 1.1
===========

Release 1.1 was built by ``make signoff`` from a clean checkout of commit
dffe2a4 into an empty build folder, at eight threads, with an empty HOME:
synthesis and the flow to GDS took 63 minutes, and the hand-off views,
``signoff run signoff/dmu.toml`` and the project's own checks 39 more
(run release-dffe2a4). Release 1.1 is commit dffe2a4; the commits after it
change only documents and run records. Release 1.0 stays buildable from
its commit, 9ac8b40.

The run ended in SIGNOFF PASS with 30 checks passed, the record check among
them (the 20 main figures within their tolerance of runs/signoff.csv, which
record-f1b6149 wrote), and four checks with nothing to judge:

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       22 of 22 items passed, 550 s
   PASS  drc          3 of 3 items passed, 951 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of make signoff passed on its database: lane_report,
clock_report (core skew 70.6 ps and insertion 332.2 ps at SS), scan_shift,
reset_xsim, slvt_share (6.32%), check_floorplan on the routed database,
views_check (3,240 arcs a corner within 5.0 ps), bank_report, scan_links,
hold_cells, power_classes (16.065 mW in the standard cells) and
unloaded_cells. The synthesized netlist, the final netlist and the final DEF
are byte for byte those of the run signoff-f1b6149, which the README's table
names. runs/routed_1_1.png is the routed block of this run.

``signoff run signoff/dmu.toml --release`` on the same database, with nothing
pending, also ended in SIGNOFF PASS (30 passed; not applicable: frozen,
antenna, levels, faults).

Not run for the release: the protocol models (``make model``) and the
directed fault cases (``make bench_faults``), which ran earlier on the same
RTL and testbench, and any timing of the hand-off views at a chip level.

Release 1.2
===========

Release 1.2 was built by ``make signoff`` from a clean checkout of commit
3e5f89e into an empty build folder, at eight threads, with an empty HOME
(run release-3e5f89e). make first extracted commit dffe2a4 and built the
routed block of release 1.1 with that commit's own flow (66 minutes). The
DEF that it wrote is byte for byte that of release-dffe2a4. The ECO stage
then synthesized the RTL of release 1.2, patched the block, routed, filled,
extracted and ran its second round (12 minutes), and the hand-off views,
``signoff run signoff/dmu.toml`` and the project's own checks took
41 minutes more. Release 1.2 is commit 3e5f89e; the commits after it
change only documents and run records. Releases 1.0 (9ac8b40) and 1.1
(dffe2a4) stay buildable from their commits.

The run ended in SIGNOFF PASS with 31 checks passed, frozen, equiv, rtl
and the record check among them (the 20 main figures within their tolerance
of runs/signoff.csv, which record-1abafd5 wrote), and three checks with
nothing to judge:

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  frozen       7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  rtl          6 of 6 items passed, 1105 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults

Every own check of make signoff passed on the patched database: lane_report,
clock_report (core skew 70.6 ps and insertion 332.2 ps at SS), scan_shift
(ten chains, 256 bits each), reset_xsim (nine control outputs known at 313
cycles, on the new synthesis and on the RTL), slvt_share (6.57%),
check_floorplan, views_check (3,240 arcs a corner within 5.0 ps),
bank_report, scan_links, hold_cells, power_classes and unloaded_cells
(32,699 cells, none unloaded). make exited 0 after 119 minutes.
runs/routed_1_2.png (``make routed_picture`` in the release checkout, then
renamed) is the routed block of this run.

The synthesized netlist, the patched netlist and DEF and the hand-off views
are byte for byte those of the run signoff-3e5f89e, and its extracted
parasitics differ only in the date line. The second round gave hold5080 the
LVT flavor, as in that run, and every figure of the README's column for
release 1.2 was read from this run.

``signoff run signoff/dmu.toml --release`` on the same database, with
nothing pending, also ended in SIGNOFF PASS (31 passed; not applicable:
antenna, levels, faults). Its size check noted 27,422 of 92,000 planned
cells and passed.

Not run for the release: ``make model`` and ``make bench_faults``, which ran
on the same RTL, models and testbench in runs model-770aedc and
bench_faults-37cc14d, and any timing of the hand-off views at a chip
level.

Release 1.3
===========

Release 1.3 was built by ``make signoff`` from a clean checkout of commit
c6edf6d into an empty build folder, at eight threads, with an empty HOME
(run release-c6edf6d). make synthesized the RTL of release 1.3, extracted
commit dffe2a4 and built the routed block of release 1.1 with that commit's
own flow (63 minutes, whose DEF is byte for byte that of the start of
signoff-fc17287), patched it with the functional ECO and ran the second
round (10 minutes), and built the views, ran ``signoff run
signoff/dmu.toml`` and the project's own checks (48 minutes). make exited 0
after 120 minutes. Release 1.3 is commit c6edf6d; the commits after it change
only the testbench, documents and run records.

The run ended in SIGNOFF PASS with 31 checks passed, frozen, equiv, rtl and
record among them, and three checks with nothing to judge:

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  frozen       7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  rtl          6 of 6 items passed, 1553 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults

Every own check of make signoff passed on the patched database, with the
figures of signoff-fc17287: lane_report, clock_report (core skew 70.6 ps and
insertion 332.2 ps at SS), scan_shift (ten chains, 256 bits each),
reset_xsim (nine control outputs known at 313 cycles, on the new synthesis
and on the RTL), slvt_share (6.72%), check_floorplan (52.02% at the
floorplan), views_check (3,240 arcs a corner within 5.0 ps), bank_report,
scan_links, hold_cells, power_classes and unloaded_cells (32,756 cells, none
unloaded).

The synthesized netlist, the start's netlist and DEF, the patched netlist
and DEF, the second round's list, the frozen list and every Liberty, LEF,
SDC and netlist view are byte for byte those of signoff-fc17287. The
extracted parasitics differ only in their date line, and the GDS only in the
date fields of its library and structure records. The mutants check of this
run, on the bench of c6edf6d, let mutant 11 survive (29 of 30), as in
signoff-fc17287. Commit 8a50d74 adds the bench case that catches it
(runs/eco_1_3.rst).

Not run for the release: ``signoff run --release``, ``make model``, whose
message model does not follow the front end's new rule (Protocol Models,
Message model), and any timing of the hand-off views at a chip level. ``make bench_faults`` ran on commit 8a50d74 as
bench_faults-8a50d74.
