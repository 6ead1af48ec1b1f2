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

![placed dmu](runs/placed.png)

The picture shows the placed block (run place-3c62bd6): the four banks in a
2 by 2 array around the bus channel, the lane macros on the west edge and the
local reorder buffer on the east edge, with the two bus stages as the dense
arrays in the channel.

## Targets and results

The design is **not signed off**. Figures are from the runs named, at the
commit given in the run's name. Figures at the SRAM macros rest on their
typical-only timing views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps at SS, 0.63 V, 100 C, 5% OCV | WNS -15.7 ps after placement, ideal core tree | place-3c62bd6 |
| size | about 46,000 placed instances, QUEUE_DEPTH 4 planned | 34,157 instances (30,273 cells, 3,875 taps, 9 macros) at QUEUE_DEPTH 4 | place-3c62bd6 |
| SRAM macros | 9 | 9 (4 fakeram_256x64, 5 fakeregfile_64x64) | place-3c62bd6 |
| starting utilization | 52%, H = 1.2 W | 52.1%, core 114.48 x 138.24 um | place-3c62bd6 |
| SLVT share | at most 35% of cells | 10.8% | place-3c62bd6 |
| throughput, evenly hashed | at least 2,700 accesses per 1,000 cycles | 2,858 | testbench run workload |
| one bank, all sources | no reply over 48 cycles | 22 (local port) | testbench run one_bank |
| uncontended reply | within 9 cycles | 6 | testbench run idle |
| routing | M1 to M7 | pending | |
| static IR drop | 3% per rail | pending | |
| clock trees, lane report | see doc/plan.rst | pending | |

QUEUE_DEPTH stays at 4. No allowed depth reaches 46,000 placed instances
(depth 6 comes nearest, at about 37,000 to 42,000), and depths 5 and 6 break
the one-bank bound of a lane request in the worst case that the specification
derives. The design is neither padded nor cut to reach a size. The synthesis
record in runs/ has the figures for every depth.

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

It runs the sign-off checks of lock, design, testbench and mutants, the flow
through global placement, the early constraint and tap check on the placed
database, and the floorplan and scan check.

Stages are make targets: `make synth`, `floorplan`, `pdn`, `place_global`,
`place`, and the checks `check_floorplan`, `early` and `picture`. Each stage
reruns only when the content of its inputs changes. `make model` runs the
protocol models (outside CI).

## Required tools

- `signoff`, the machine's sign-off command, which judges everything the
  project builds. Only its SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog, KLayout, and
  the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur for `make model`.

## Open items

signoff/pending lists every open sign-off item with its figure and cause.
