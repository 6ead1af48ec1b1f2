# Curaray-DMU

Curaray-DMU (`dmu`) is the sharded design-memory unit of the emulator
interconnect chip. It serves one shard of the emulated memories to two
source-synchronous receive lanes and the local emulation-processor port. A
seeded hash steers each request into per-source, per-bank queues in front of
four 256x64 single-port SRAM banks, and three reorder buffers return the
replies of each source in request order, on two forwarded-clock transmit lanes
and the local port. A register port holds the shard map and the error
counters, and the 256-bit design-signal bus crosses the block through two
register stages. The block is one flat hard macro in ASAP7 at 1.06 GHz with
nine SRAM macros.

![routed dmu](runs/routed_1_3.png)

The picture shows the routed block of the current release, 1.3 (run
signoff-fc17287): the four banks in a 2 by 2 array around the bus channel,
the lane macros on the west edge and the local reorder buffer on the east
edge. runs/routed_1_2.png is the block of release 1.2 (run
release-3e5f89e), runs/routed_1_1.png that of release 1.1 (run
release-dffe2a4) and runs/routed.png that of release 1.0 (run
signoff-7cb1493).

## Targets and results

Four releases stand, each named by its commit and buildable from it
(runs/release.rst). Release 1.0 is commit 9ac8b40: its figures come from the
whole sign-off run signoff-7cb1493, which its clean-checkout run
release-13f8965 gave again. Release 1.1 is commit dffe2a4: its
clean-checkout run release-dffe2a4 ended in SIGNOFF PASS with 30 checks
passed and gave byte for byte the netlists and DEF of the run
signoff-f1b6149, whose figures the table gives.

Release 1.3 is commit c6edf6d. Its lane front end takes a write header
only once the beat after it is in the elastic buffer, so a write whose data
beat the sender keeps back waits in the buffer, does not count for IDLE, and
is decoded under the map in force when its header is read (Interface,
Receive lanes and Register port). The map change of Interface, Register
port then finishes with every sender that obeys flow control. Release 1.3
keeps the register behaviours of release 1.2: an error counter keeps an
event that comes in the cycle of its clear (the counter reads 1), and
LANE0_DROPS and LANE1_DROPS saturate at 0xFFFF. Its block is one functional
ECO on the routed block of release 1.1, which make rebuilds from commit
dffe2a4, and the ECO carries both RTL changes (runs/eco_1_3.rst). The ECO
stage adds 349 cells and removes 260, moves none, and routes 570 nets again
with no router violation. Its second round gives six cells of the start a
faster flavor in place, which restores the worst setup path at SS to
release 1.1's. The whole sign-off run signoff-fc17287 (make signoff over
that build: the views, sign-off and the own checks) ended in SIGNOFF PASS
with 31 checks passed, frozen, equiv, rtl and record among them, every own
check passing and nothing pending. The clean-checkout run release-c6edf6d
(make signoff into an empty build folder, 120 minutes) ended in SIGNOFF PASS
with 31 checks passed and gave byte for byte the netlists, DEF and views of
signoff-fc17287, the GDS and SPEF apart from their date records
(runs/release.rst). The bench case map_change_held_write
follows the map change with a held lane write, idle_held_write reads IDLE
through the life of lane writes, and late_allowance resets a lane between a
taken write header and its data beat. make bench_faults shows each failing
on its faulty copy (doc/test_plan.rst).

Release 1.2 (commit 3e5f89e) is the functional ECO of the two register
behaviours alone, whose clean-checkout run release-3e5f89e ended in SIGNOFF
PASS with 31 checks passed (runs/eco_1_2.rst). What stays open is under Open
items.

Release 1.1 orders the scan chains along the clock tree, meets scan-input
hold in the smallest delay cells, recovers power at global route, gates the
clocks of the reorder buffers' status codes, of the register block and of
the last local reply entry, sizes each clock leaf buffer to its load, builds
the scan_en tree from small buffers, and on the routed block re-centers the
transmit leaves, bank clocks and register file clocks, meets the receive
inputs' shift-mode hold with their own delay cells, runs the ECO round twice
and balances the forwarded clock branches and each transmit bit's path cells
(runs/hold_power.rst, runs/power_margins.rst, runs/status_gates.rst,
runs/area_recovery.rst). Releases 1.2 and 1.3 keep all of it. Every sign-off target is met,
and signoff/pending is empty. Figures at the SRAM macros rest on their
typical-only timing and power views and are estimates.

| target | specification or job | release 1.0 (9ac8b40), signoff-7cb1493 | release 1.1 (dffe2a4), signoff-f1b6149 and release-dffe2a4 | release 1.2 (3e5f89e), release-3e5f89e | release 1.3 (c6edf6d), signoff-fc17287 and release-c6edf6d |
|---|---|---|---|---|---|
| setup, transmit outputs | positive at SS, TT and FF; not thinner than 1.0 | +2.8 ps at SS | +9.4 ps at SS (tx0_data[0]) | +9.4 ps at SS (tx0_data[0]) | +9.4 ps at SS (tx0_data[0]) |
| setup, register paths | 943 ps at SS, 0.63 V, 100 C, 5% OCV | +25.8 ps | +35.1 ps (g_bank[3] wd_in) | +42.1 ps (g_bank[0] wd_in) | +35.5 ps (g_source[0] reorder status clock gate) |
| hold | SS and FF, func and shift | +4.7 ps (shift, FF), +5.1 ps (func, FF) | +7.7 ps (shift, FF), +8.0 ps (func, FF), +11.7 ps (func, SS) | +7.7 ps (shift, FF), +8.0 ps (func, FF), +11.7 ps (func, SS) | +7.7 ps (shift, FF), +8.0 ps (func, FF), +11.7 ps (func, SS) |
| delay cells on scan-input paths | at most 350 | 3,534 | 295 (292 HB1) | 295 (292 HB1) | 295 (292 HB1) |
| all hold delay cells | | 4,627 (4,495 HB4) | 1,626 (1,197 HB4) | 1,626 (1,197 HB4) | 1,626 (1,197 HB4) |
| cell area | at most 5,475 um2 | 5,762.8 um2 | 5,334.4 um2 | 5,339.2 um2 | 5,344.0 um2 |
| standard-cell power on the workload | at most 16.77 mW | 17.66 mW | 16.07 mW | 16.07 mW | 16.07 mW |
| total power on the workload | | 76.5 mW (58.9 mW in the macros, estimates) | 74.9 mW (58.9 mW in the macros, estimates) | 74.9 mW (58.9 mW in the macros, estimates) | 74.9 mW (58.9 mW in the macros, estimates) |
| size | about 46,000 instances, QUEUE_DEPTH 4 planned | 36,118 placed standard cells (29,134 synthesized) | 33,096 placed (28,763 synthesized) | 33,128 placed (29,005 synthesized) | 33,185 placed (28,516 synthesized) |
| SRAM macros | 9 | 9 (4 fakeram_256x64, 5 fakeregfile_64x64) | 9 | 9 | 9 |
| outline | rectangle, H = 1.2 W, 52% at start; unchanged | die 118.80 x 142.56 um (16,936 um2), 52.0% at the floorplan | same die and pins; 52.02% of the core at the floorplan by cell footprint (4,252.9 um2 of cells and 3,979.4 um2 of macros), 51.5% by the synthesis areas, against the floorplan check's 52% within one point | same die, pins and floorplan as 1.1 | same die, pins and floorplan as 1.1 |
| routing | M1 to M7 | 0 router violations, 0 DRC violations, LVS clean | 0 router violations, 0 DRC violations, LVS clean | 0 router violations, 0 DRC violations, LVS clean | 0 router violations, 0 DRC violations, LVS clean |
| static IR drop | 3% per rail | 1.50% | 1.50% | 1.50% | 1.50% |
| core clock tree (sign-off) | insertion 350 ps, skew 80 ps, clock slew 60 ps | 260 ps, 63 ps, 50 ps | 275 ps, 66.9 ps, 53.1 ps | 275 ps, 66.9 ps, 53.1 ps | 275 ps, 66.9 ps, 53.1 ps |
| core clock report | insertion 350 ps, skew 80 ps, port registers within 30 ps of their mean | 317.7 ps, 71.2 ps, -26.4 to +18.3 ps at SS | 332.2 ps, 70.6 ps, -27.6 to +19.0 ps at SS | 332.2 ps, 70.6 ps, -27.5 to +19.0 ps at SS | 332.2 ps, 70.6 ps, -27.5 to +19.0 ps at SS |
| receive lanes | spread 50 ps, window 380 ps to 80 ps after the next edge | 15.9 and 11.9 ps at SS, window met | 27.9 and 31.6 ps at SS, window met at SS and FF | 27.9 and 31.6 ps at SS, window met at SS and FF | 28.0 and 31.2 ps at SS, window met at SS and FF |
| transmit lanes | every bit within 60 ps of the forwarded edge | -38.8 to +29.2 ps at SS | -40.3 to +22.6 ps at SS | -40.3 to +22.6 ps at SS | -40.3 to +22.6 ps at SS |
| lane clock trees | insertion 150 ps, skew 25 ps | 99 to 113 ps, 15.1 and 15.2 ps at SS | 114.7 and 120.0 ps, 20.1 and 19.1 ps at SS | 114.7 and 120.0 ps, 20.1 and 19.1 ps at SS | 114.7 and 120.0 ps, 20.1 and 19.1 ps at SS |
| throughput, evenly hashed | at least 2,700 accesses per 1,000 cycles | 2,869 | 2,869 | 2,869 | 2,869 |
| one bank, all sources | no reply over 48 cycles | 22 (local), 42 (lane) | 22, 42 | 22, 42 | 22, 42 |
| uncontended reply | within 9 cycles | 6 | 6 | 6 | 6 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants caught | 100%, 100%; 30 of 30 and 18 of 20 | 100%, 100%; 30 of 30 and 18 of 20 | 100%, 100%; 30 of 30 and 18 of 20 | 100%, 100%; 30 of 30 and 18 of 20 on commit 8a50d74, 29 of 30 in signoff-fc17287, whose bench had no idle_held_write |
| SLVT share | at most 35% of cells | 9.28% | 6.32% | 6.57% | 6.72% |
| scan and reset | ten chains shift; no control output unknown after reset | all ten chains shift 256 bits; all nine control outputs known at 313 checked cycles | scan_shift and reset_xsim pass (195, 195, 947 and seven chains of 946 flops) | scan_shift and reset_xsim pass (195, 195, 947 and seven chains of 946 flops, as in 1.1) | scan_shift and reset_xsim pass (195, 195, 947 and seven chains of 946 flops, as in 1.1) |
| timing model | Liberty arcs against the extracted block | 3,240 arcs per corner within 0.4 ps | 3,240 arcs per corner within 0.1 ps at SS, TT and FF | 3,240 arcs per corner within 0.1 ps at SS, TT and FF | 3,240 arcs per corner within 0.1 ps at SS, TT and FF |
| functional ECO | tens of cells; frozen ports, pins, outline, clock tree and placement | | | 222 cells added, 190 removed, 0 moved, 1 resized (a change of flavor in place), 641 nets routed again; frozen, equiv and rtl pass | 349 cells added (345 by the patch, 4 by its repair), 260 removed, 0 moved, 6 resized (changes of flavor in place), 570 nets routed again by the stage, 966 counted by sign-off; frozen, equiv and rtl pass |

The lane, clock, scan, reset, SLVT and model figures of release 1.1 come
from the project's own checks that make signoff ran on the database of
signoff-f1b6149 and again in release-dffe2a4, with the flow's own extracted
parasitics; both runs read the same figures. Those of release 1.2 come from
the own checks of release-3e5f89e, and those of release 1.3 from the own
checks of signoff-fc17287. The patch of release 1.2 is over 100 cells because
ABC maps each lane's saturating drop counter as a new carry tree of about 90
cells (runs/eco_1_2.rst). That of release 1.3 has 345 cells, since each
lane's taken and release pointers, output-register valid flag and write flag
come over as well, their enable having changed (runs/eco_1_3.rst).

The bank clocks arrive about 30 ps before the core register mean, so the
macros' 50 ps hold is met by the clock tree rather than by delay cells on the
write paths (runs/closure_banks.rst).

QUEUE_DEPTH stays at 4. No allowed depth reaches 46,000 instances (depth 6
would route at about 41,500), and depths 5 and 6 break the one-bank bound of
a lane request in the worst case that the specification derives. The design
is neither padded nor cut to reach a size. runs/synth_depth.rst has the
figures for every depth.

The RTL is frozen at commit 143a93e (doc/plan.rst, RTL freeze). A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit. Release 1.1 holds two such changes, the clock gate
of the last local reply entry, for which the power report of signoff-7cb1493
gave reason, and the gates of the reorder buffers' status codes and of the
register block, for which run power-37e465b gave reason (doc/plan.rst, RTL
freeze). Release 1.2 changes the error counters' clear and the drop
counters' wrap, and release 1.3 the lane front end's taking of a write
header, for which the bench case map_change_held_write gave reason. Gates on reply_data and the stage payload were tried and taken
out again (runs/power_margins.rst).

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | the RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| macros/ | behavioural models of the two SRAM macros |
| model/ | the reference model used by the testbench, and the protocol models |
| tb/ | the self-checking top-level testbench |
| tests/ | unit tests, and the inputs that show each project check failing |
| constraints/ | the SDC of the functional and scan-shift modes |
| flow/ | synthesis, floorplan, power grid, scan, placement and later stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification (plan), interface, design review, protocol models, test plan, integration notes |
| views/ | the committed west-edge pin order, held to the rebuilt one by sign-off |
| runs/ | the table of runs, run records and the layout picture |

## Building and testing

The test command, which CI runs on every change:

    bash .ci/run

It runs the sign-off checks of lock, design, testbench, mutants and coverage, the flow
through global placement, the early constraint and tap check on the placed
database, and the floorplan and scan check.

Stages are make targets: `make synth`, `floorplan`, `pdn`, `place_global`,
`place`, `cts`, `global_route`, `route`, `eco`, `finish` and `gds`. Each stage
reruns only when the content of its inputs or settings changes, and repeats
exactly at the pinned thread count (NUM_THREADS = 8). `make eco` puts a
buffer on each scan link longer than 20 um that starts at a transmit flop or
costs functional setup time, repairs setup, hold, slew and capacitance once
more on the extracted parasitics of the routed block, gives the transmit
leaves, bank clocks and late register file clocks the threshold flavor that
re-centers them where they are off, grows the receive delay cells for the shift-mode hold,
removes buffers that drive nothing, routes
the changed nets again in a session of its own and hands its database to
fill. `make finish` fills the rows, extracts the block, and then times the
transmit outputs at SS, TT and FF, one corner per session, to give each
forwarded clock branch and each bit's inverter and port buffer the threshold
flavors with the widest margin over +2.8 ps of setup and +4.7 ps of hold.
`make start` extracts release 1.1 (commit dffe2a4) into build/start and
builds its routed block there with that commit's own flow; a checkout
without that commit in its history stops with a plain error. `make
func_eco` synthesizes the current RTL, compares it with that routed netlist
endpoint by endpoint (flow/eco_patch.py, with ABC's fraig for the pairs that
simulate alike), copies only the changed next-state cones into the routed
database, sweeps the gates that then drive nothing, places the new cells in
the fill beside their registers with every other cell locked, repairs the
new nets on the start's extracted parasitics, routes the changed nets, fills,
extracts and times the block into build/eco (flow/func_eco.tcl). Its second
round then times the start and the patched block alike, and while the
block's worst setup path at SS is thinner than the start's, gives the longest
cell on it the next faster flavor of the same footprint, as long as hold at
FF stays. `make
frozen_except` copies the list of removed cells into
signoff/frozen_except.toml, which sign-off holds to the rebuilt one.
`make views` builds the hand-off views (GDS, LEF abstract, Liberty at SS, TT
and FF, netlist, SPEF, SDC of both modes and the west-edge pin order) into
build/views. `make signoff` rebuilds every result from a clean checkout to
GDS, the start of release 1.1 and the ECO included, builds the views of
build/eco, and runs `signoff run signoff/dmu.toml` and the
project's own checks: `lane_report`, `clock_report`, `scan_shift`,
`reset_xsim`, `slvt_share`, `check_floorplan` (on the routed database),
`views_check`, and the reports `bank_report`, `scan_links` (each scan link
at FF in shift, with its clocks and delay cells), `hold_cells` (every other
delay cell by endpoint, with the hold it covers and the setup room where it
sits), `power_classes` (sign-off's workload power by class) and
`unloaded_cells` (every cell whose outputs reach no pin or port). `make
area_classes` reports the cell area by class. Each of them has a `_test`
target that shows it failing on a bad input. `make bench_faults`
shows each directed protocol case failing on a faulty copy of the RTL, and
`make model` runs the protocol models (both outside CI).

## Required tools

- `signoff`, the machine's sign-off command, which judges everything the
  project builds. Only its SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog, KLayout, and
  the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur for `make model`.

## Open items

signoff/pending lists every open item with its figure and cause, and is
empty for releases 1.1, 1.2 and 1.3: the cell area, the last open item of the
candidate of 1.1, is met since commit f1b6149 (runs/area_recovery.rst).

Four of sign-off's 36 slack items of release 1.3 are thinner than in
release 1.1 or 1.2, all positive (runs/eco_1_3.rst, Sign-off). The ECO's
second round restores only the worst setup at SS, to release 1.1's level,
and these stay:

* Setup of the register paths at SS reads +35.5 ps, at release 1.1's
  +35.1 ps and under release 1.2's +42.1 ps, where one flavor swap
  overshot.
* Setup at TT from reg_addr[11] to access_counter[0] reads +184.1 ps
  against +184.9 ps in release 1.1, because the address decode also drives
  the clear logic of the error counters.
* Output hold in shift at SS reads +74.652 ps against +74.746 ps in
  release 1.1 and +74.734 ps in release 1.2.
* Hold in shift at FF (rx0_data[63]) reads +7.662 ps against +7.663 ps in
  release 1.1, both +7.7 ps at the tenth of a picosecond of the job's
  figure.

Two control mutants survive (rtl/local_port.sv:116 and rtl/rx_lane_read.sv:188), as in release
1.1, and have no better test yet; doc/test_plan.rst gives the reason that no
test within the interface sees them. The case clear_event_lane has always
hit the event's cycle, so its recovery from a missed aim has never run
(runs/bench_1_2.rst).
