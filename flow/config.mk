# run
export NUM_THREADS ?= 8
export PHYS_DIR ?= build/dmu

# synthesis hand-off
export NETLIST ?= build/synth/dmu.v
export SDC_FUNC ?= constraints/func.sdc

# floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT_RATIO = 1.2

# placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN_PS = 10

# clock tree
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export HOLD_MARGIN_PS = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTING_ADJUSTMENT = 0.25
export DETAILED_ROUTE_ITERATIONS = 64
