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

![routed dmu](runs/routed.png)

The picture shows the routed block (run signoff-7cb1493): the four banks in a
2 by 2 array around the bus channel, the lane macros on the west edge and the
local reorder buffer on the east edge.

## Targets and results

The block is **signed off**. The whole sign-off run signoff-7cb1493
(`signoff run signoff/dmu.toml` on the database that `make gds` builds with
the flow at commit 7cb1493, RTL frozen at 143a93e) ends in SIGNOFF PASS: 29
checks pass and five have nothing to judge (no frozen table, no antenna rules
in the kit, no hardened level, no listed fault, and the record written by
that run). signoff/pending is empty. The project's own checks pass on the same
database. Figures at the SRAM macros rest on their typical-only timing and
power views and are estimates.

This is release 1.0, tagged v1.0. Its `make signoff` from a clean checkout
(run release-13f8965, runs/release.rst) rebuilt the same netlists and DEF,
ended in SIGNOFF PASS with every own check passing and gave every figure
below again; `signoff run --release` on that database passed as well.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | +2.8 ps worst (transmit outputs), +25.8 ps on register paths; positive at SS, TT and FF in func and shift | signoff-7cb1493 |
| hold | SS and FF | +4.7 ps worst (shift, FF), +5.1 ps in func at FF | signoff-7cb1493 |
| size | about 46,000 instances, QUEUE_DEPTH 4 planned | 36,118 placed standard cells at QUEUE_DEPTH 4 (29,134 synthesized) | signoff-7cb1493 |
| SRAM macros | 9 | 9 (4 fakeram_256x64, 5 fakeregfile_64x64) | signoff-7cb1493 |
| outline | rectangle, H = 1.2 W, 52% at start; die 16,600 to 16,940 um2 | die 118.80 x 142.56 um (16,936 um2), 52.0% at the floorplan, 62.3% routed | signoff-7cb1493 |
| routing | M1 to M7 | 0 router violations, 0 DRC violations, LVS clean | signoff-7cb1493 |
| static IR drop | 3% per rail | 1.50% | signoff-7cb1493 |
| power | | 76.5 mW on the workload (58.9 mW in the macros, estimates) | signoff-7cb1493 |
| core clock tree | insertion 350 ps, skew 80 ps, clock slew 60 ps | 260 ps mean latency, 63 ps skew, 50 ps slew | signoff-7cb1493 |
| port registers | 5% of the period or 30 ps of the mean | 29.0 ps band | signoff-7cb1493 |
| SLVT share | at most 35% of cells | 9.28% | make slvt_share on signoff-7cb1493's netlist |
| throughput, evenly hashed | at least 2,700 accesses per 1,000 cycles | 2,869 | testbench run workload, signoff-7cb1493 |
| one bank, all sources | no reply over 48 cycles | 22 (local port), 42 (lane, from the pointer edge) | testbench runs one_bank, signoff-7cb1493 |
| uncontended reply | within 9 cycles | 6 | testbench run idle, signoff-7cb1493 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants caught | 100% and 100%; 30 of 30 and 18 of 20 | signoff-7cb1493 |
| receive lanes | spread 50 ps, window 380 ps to 80 ps after the next edge | spread 15.9 and 11.9 ps at SS, window met at SS and FF | make lane_report on signoff-7cb1493's database |
| transmit lanes | every bit within 60 ps of the forwarded edge | -38.8 to +29.2 ps at SS | make lane_report |
| lane clock trees | insertion 150 ps, skew 25 ps | 99 to 113 ps, 15.1 and 15.2 ps at SS | make lane_report |
| core clock report | insertion 350 ps, skew 80 ps, port registers within 30 ps of their mean | 317.7 ps, 71.2 ps, -26.4 to +18.3 ps at SS | make clock_report |
| scan and reset | ten chains shift; no control output unknown after reset | all ten chains shift 256 bits (195, 195, seven of 946 and 947 flops); all nine control outputs known at 313 checked cycles, on the synthesized netlist and the RTL | make scan_shift, make reset_xsim |
| timing model | Liberty arcs against the extracted block | 3,240 arcs per corner within 0.4 ps at SS, TT and FF | make views_check |

The bank clocks arrive about 30 ps before the core register mean, so the
macros' 50 ps hold is met by the clock tree rather than by delay cells on the
write paths (runs/closure_banks.rst). The thinnest margins are the transmit
outputs at SS (+2.8 ps, limited by the 84 ps window against a data spread of
63 ps) and hold at FF (+4.7 ps, the ECO stage's 5 ps repair margin).

QUEUE_DEPTH stays at 4. No allowed depth reaches 46,000 instances (depth 6
would route at about 41,500), and depths 5 and 6 break the one-bank bound of
a lane request in the worst case that the specification derives. The design
is neither padded nor cut to reach a size. runs/synth_depth.rst has the
figures for every depth.

The RTL is frozen at commit 143a93e (doc/plan.rst, RTL freeze). A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit.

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
exactly at the pinned thread count (NUM_THREADS = 8). `make eco` repairs
setup, hold, slew and capacitance once more on the extracted parasitics of the
routed block, routes the changed nets again and hands its database to fill.
`make views` builds the hand-off views (GDS, LEF abstract, Liberty at SS, TT
and FF, netlist, SPEF, SDC of both modes and the west-edge pin order) into
build/views. `make signoff` rebuilds every result from a clean checkout to
GDS, builds the views, and runs `signoff run signoff/dmu.toml` and the
project's own checks: `lane_report`, `clock_report`, `scan_shift`,
`reset_xsim`, `slvt_share`, `check_floorplan`, `views_check` and
`bank_report` (each check has a `_test` target that shows it failing on a bad
input, and `bank_report` is a report without a verdict). `make bench_faults`
shows each directed protocol case failing on a faulty copy of the RTL, and
`make model` runs the protocol models (both outside CI).

## Required tools

- `signoff`, the machine's sign-off command, which judges everything the
  project builds. Only its SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog, KLayout, and
  the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur for `make model`.

## Open items

signoff/pending lists every open sign-off item with its figure and cause, and
is empty. doc/test_plan.rst lists the two surviving mutants and why no test
within the interface can see them.
