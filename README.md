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

The picture shows the routed block (run signoff-633661b): the four banks in a
2 by 2 array around the bus channel, the lane macros on the west edge and the
local reorder buffer on the east edge.

## Targets and results

The design is **not signed off**. The third whole sign-off run
(signoff-633661b, `make signoff` on the flow at commit 633661b, RTL frozen at
143a93e) ends in SIGNOFF FAIL on one item, setup at SS in the functional mode,
which signoff/pending lists. All other 27 checks that apply pass. Figures at
the SRAM macros rest on their typical-only timing views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, 0.63 V, 100 C, 5% OCV | WNS -9.5 ps on 5 endpoints (open) | signoff-633661b |
| hold | SS and FF | +0.3 ps worst | signoff-633661b |
| size | about 46,000 instances, QUEUE_DEPTH 4 planned | 35,421 standard cells without taps or fill at QUEUE_DEPTH 4 (29,134 synthesized) | signoff-633661b |
| SRAM macros | 9 | 9 (4 fakeram_256x64, 5 fakeregfile_64x64) | signoff-633661b |
| outline | rectangle, H = 1.2 W, 52% at start | core 114.48 x 138.24 um, 52.0% at the floorplan, 61.8% routed | signoff-633661b |
| routing | M1 to M7 | 0 router violations, 0 DRC markers, LVS clean | signoff-633661b |
| static IR drop | 3% per rail | 1.50% | signoff-633661b |
| core clock tree | insertion 350 ps, skew 80 ps, clock slew 60 ps | 255 ps mean latency, 66 ps skew, 55 ps slew | signoff-633661b |
| port registers | 5% of the period or 30 ps of the mean | 30.3 ps band (passes 47 ps) | signoff-633661b |
| SLVT share | at most 35% of cells | 9.3% | make slvt_share on the routed netlist |
| throughput, evenly hashed | at least 2,700 accesses per 1,000 cycles | 2,869 | testbench run workload |
| one bank, all sources | no reply over 48 cycles | 22 (local port), 42 (lane, from the pointer edge) | testbench run one_bank |
| uncontended reply | within 9 cycles | 6 | testbench run idle |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants caught | 100% and 100%; 30 of 30 and 18 of 20 | signoff-633661b |
| receive lanes | spread 50 ps, window 380 ps to 80 ps after the next edge | spread 15.2 and 13.4 ps at SS, window met at SS and FF | make lane_report on signoff-633661b's database |
| transmit lanes | every bit within 60 ps of the forwarded edge | -38.7 to +28.9 ps | make lane_report |
| lane clock trees | insertion 150 ps, skew 25 ps | 100 to 112 ps, 14 to 15 ps at SS | make lane_report |
| core clock report | insertion 350 ps, skew 80 ps, port registers within 30 ps of their mean | 314.8 ps, 73.2 ps, -26.8 to +19.7 ps at SS | make clock_report |
| scan and reset | ten chains shift; no control output unknown after reset | all ten chains shift; every control output known | make scan_shift, make reset_xsim |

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
| doc/ | specification (plan), interface, design review, protocol models |
| runs/ | the table of runs, run records and the layout picture |

## Building and testing

The test command, which CI runs on every change:

    bash .ci/run

It runs the sign-off checks of lock, design, testbench, mutants and coverage, the flow
through global placement, the early constraint and tap check on the placed
database, and the floorplan and scan check.

Stages are make targets: `make synth`, `floorplan`, `pdn`, `place_global`,
`place`, `cts`, `global_route`, `route`, `finish` and `gds`. Each stage reruns
only when the content of its inputs changes. `make signoff` rebuilds every
result from a clean checkout to GDS and runs `signoff run signoff/dmu.toml`
and the project's own checks: `lane_report`, `clock_report`, `scan_shift`,
`reset_xsim`, `slvt_share` and `check_floorplan` (each has a `_test` target
that shows it failing on a bad input). `make model` runs the protocol models
(outside CI).

## Required tools

- `signoff`, the machine's sign-off command, which judges everything the
  project builds. Only its SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog, KLayout, and
  the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur for `make model`.

## Open items

signoff/pending lists every open sign-off item with its figure and cause.
