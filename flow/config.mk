# run
export NUM_THREADS ?= 8
export PHYS_DIR ?= build/dmu

# synthesis hand-off
export NETLIST ?= build/synth/dmu.v
export SDC_FUNC ?= constraints/func.sdc

# floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT_RATIO = 1.2
# core of release 1.0, frozen with its outline and pins
export CORE_WIDTH = 114.48
export CORE_HEIGHT = 138.24

# placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN_PS = 10

# clock tree
# the bank clocks arrive before the register mean, which gives the macros'
# 50 ps hold to the tree rather than to delay cells on the write paths. The
# offset is set on placement estimates, which put the routed bank clocks
# about 20 ps further ahead of the mean, next to the earliest registers
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export HOLD_MARGIN_PS = 5
export SCAN_HOLD_MARGIN_PS = 15
export BANK_CLOCK_OFFSET_PS = -10
# core_clk leaf buffers take the smallest size whose slowest clock pin stays
# within this slew at SS on placement estimates: below the 45 ps at which a
# long leaf is split, with room for the routed wire against sign-off's 60 ps
# at TT
export CTS_LEAF_SLEW_PS = 40

# global route repair
# extracted routes read up to 16 ps worse at SS than the global route
# estimate on the bank write paths, and hold at FF about 5 ps worse, so
# each repair keeps that much and a little more
export GRT_SETUP_MARGIN_PS = 20
export GRT_HOLD_MARGIN_PS = 10
# setup repair after power recovery keeps 10 ps more than the repair before
# it, because release 1.0 ended at +25.8 ps on register paths from 20 ps here
export POWER_SETUP_MARGIN_PS = 30

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTING_ADJUSTMENT = 0.25
export DETAILED_ROUTE_ITERATIONS = 64

# eco on extracted parasitics
# setup keeps 30 ps, because the cells that power recovery sized down read up
# to 15 ps slower once extracted than on the global route. In run
# signoff-2bb2133 paths into registers ended at +40.3 ps at SS. The transmit
# outputs are not repaired here and ended at +1.5 ps. Hold kept 5 ps there,
# which ended at +3.4 ps in shift and +4.0 ps in func at FF (+4.7 and +5.1 ps
# in release 1.0), the flow's extraction reading up to 1.6 ps more hold than
# sign-off's, so hold now keeps 8 ps
export ECO_SETUP_MARGIN_PS = 30
export ECO_HOLD_MARGIN_PS = 8
export ECO_SLEW_MARGIN_PCT = 10

# forwarded clock balance
# the branch flavors are chosen for the widest margin above the transmit
# setup and the hold of release 1.0, which the job keeps
export TRANSMIT_SETUP_FLOOR_PS = 2.8
export TRANSMIT_HOLD_FLOOR_PS = 4.7
