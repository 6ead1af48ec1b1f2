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

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
