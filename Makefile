include flow/config.mk
include flow/synth.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD := openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
KEYS := $(PHYS_DIR)/keys

# release 1.1's routed block, the start of release 1.2's eco
START_COMMIT := dffe2a403f02f718306d3a549276bc872b6d40d7
START_DIR := build/start
START_PHYS := $(START_DIR)/build/dmu
ECO_DIR := build/eco
ECO_KEYS := $(ECO_DIR)/keys

.PHONY: all floorplan pdn place_global place cts global_route route eco finish gds signoff check_floorplan check_floorplan_test early picture routed_picture FORCE
all: place

# stage keys
# a key is a hash of the stage's inputs and the key of the stage before it,
# and its file is rewritten only when it changes, so a stage reruns on new
# content and never on a new date.
define stage_key
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE start,$^); echo "$(1)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# settings enter the key of each stage that reads them, so that a new
# setting reruns that stage and the ones after it
COMMON := flow/common.tcl

$(KEYS)/floorplan: $(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(COMMON) FORCE
	$(call stage_key,$(NETLIST) $(NUM_THREADS) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_WIDTH) $(CORE_HEIGHT))
$(PHYS_DIR)/2_floorplan.odb: $(KEYS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PHYS_DIR)/floorplan.log

$(KEYS)/pdn: $(KEYS)/floorplan flow/pdn.tcl $(COMMON) FORCE
	$(call stage_key)
$(PHYS_DIR)/2_pdn.odb: $(KEYS)/pdn | $(PHYS_DIR)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PHYS_DIR)/pdn.log

$(KEYS)/global: $(KEYS)/pdn flow/place.tcl flow/scan.tcl flow/scan_chains.tcl $(SDC_FUNC) $(COMMON) FORCE
	$(call stage_key,$(SDC_FUNC) $(PLACE_DENSITY))
$(PHYS_DIR)/3_place_global.odb: $(KEYS)/global | $(PHYS_DIR)/2_pdn.odb
	PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(PHYS_DIR)/global.log

$(KEYS)/place: $(KEYS)/global FORCE
	$(call stage_key,$(SETUP_MARGIN_PS))
$(PHYS_DIR)/3_place.odb: $(KEYS)/place | $(PHYS_DIR)/3_place_global.odb
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(PHYS_DIR)/place.log

$(KEYS)/cts: $(KEYS)/place flow/cts.tcl flow/cts_repair.tcl flow/tree_report.tcl flow/scan_order.tcl flow/scan_chains.tcl $(SDC_FUNC) $(COMMON) FORCE
	$(call stage_key,$(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(HOLD_MARGIN_PS) $(SCAN_HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) $(BANK_CLOCK_OFFSET_PS) $(CTS_LEAF_SLEW_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(PHYS_DIR)/4_cts.odb: $(KEYS)/cts | $(PHYS_DIR)/3_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(PHYS_DIR)/cts.log
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(PHYS_DIR)/cts_repair.log

$(KEYS)/global_route: $(KEYS)/cts flow/route.tcl FORCE
	$(call stage_key,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(GRT_SETUP_MARGIN_PS) $(GRT_HOLD_MARGIN_PS) $(POWER_SETUP_MARGIN_PS))
$(PHYS_DIR)/5_1_grt.odb: $(KEYS)/global_route | $(PHYS_DIR)/4_cts.odb
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(PHYS_DIR)/global_route.log

$(KEYS)/route: $(KEYS)/global_route FORCE
	$(call stage_key,$(DETAILED_ROUTE_ITERATIONS))
$(PHYS_DIR)/5_2_route.odb: $(KEYS)/route | $(PHYS_DIR)/5_1_grt.odb
	ROUTE_STEP=detail $(OPENROAD) flow/route.tcl 2>&1 | tee $(PHYS_DIR)/route.log

# eco on the routed database
# extraction runs in a session of its own, because it drops the router's
# patches from the database in memory
define eco_round
	PHYS_DIR=$(1) ECO_STEP=extract $(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/eco_extract.log
	PHYS_DIR=$(1) ECO_STEP=repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/eco.log
	for attempt in 1 2 3 4; do \
	  PHYS_DIR=$(1) ECO_STEP=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/eco_route_$$attempt.log; \
	  status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; \
	echo "eco: the route stopped on pin access four times"; exit 1
endef

$(KEYS)/eco: $(KEYS)/route flow/eco.tcl flow/extraction.tcl $(SDC_FUNC) $(COMMON) FORCE
	$(call stage_key,$(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SLEW_MARGIN_PCT) $(DETAILED_ROUTE_ITERATIONS))
$(PHYS_DIR)/5_3_eco.odb: $(KEYS)/eco | $(PHYS_DIR)/5_2_route.odb
	$(call eco_round,$(PHYS_DIR))

# second eco round
# the first round's new wires move their neighbours' parasitics, which left
# one hold path at -2.6 ps at FF in the whole sign-off run of 581d48b, so
# the same round runs once more on its result, in a folder of its own
ECO_AGAIN_DIR := $(PHYS_DIR)/eco_again
$(KEYS)/eco_again: $(KEYS)/eco FORCE
	$(call stage_key)
$(PHYS_DIR)/5_4_eco.odb: $(KEYS)/eco_again | $(PHYS_DIR)/5_3_eco.odb
	mkdir -p $(ECO_AGAIN_DIR)
	cp $(PHYS_DIR)/5_3_eco.odb $(ECO_AGAIN_DIR)/5_2_route.odb
	$(call eco_round,$(ECO_AGAIN_DIR))
	cp $(ECO_AGAIN_DIR)/5_3_eco.odb $@

# forwarded clock branches and transmit bits
# each corner is timed in a session of its own, and the branch buffers and
# the cells of each bit's output path then take the threshold flavors that
# leave the transmit outputs the widest setup and hold margin, which changes
# no wire. Each corner is then timed again
$(KEYS)/finish: $(KEYS)/eco_again flow/finish.tcl flow/transmit.tcl flow/extraction.tcl $(SDC_FUNC) $(COMMON) FORCE
	$(call stage_key,$(TRANSMIT_SETUP_FLOOR_PS) $(TRANSMIT_HOLD_FLOOR_PS))
$(PHYS_DIR)/6_final.odb: $(KEYS)/finish | $(PHYS_DIR)/5_4_eco.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(PHYS_DIR)/finish.log
	for corner in SS TT FF; do \
	  TRANSMIT_STEP=measure TRANSMIT_CORNER=$$corner $(OPENROAD) flow/transmit.tcl 2>&1 | tee $(PHYS_DIR)/transmit_$$corner.log || exit 1; \
	done
	TRANSMIT_STEP=apply $(OPENROAD) flow/transmit.tcl 2>&1 | tee $(PHYS_DIR)/transmit.log
	for corner in SS TT FF; do \
	  TRANSMIT_STEP=check TRANSMIT_CORNER=$$corner $(OPENROAD) flow/transmit.tcl 2>&1 | tee -a $(PHYS_DIR)/transmit.log || exit 1; \
	done

$(PHYS_DIR)/6_final.gds: $(PHYS_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(PHYS_DIR)/6_final.def $@ 2>&1 | tee $(PHYS_DIR)/gds.log

# whole sign-off
# the project's own checks run after the command, each one even when
# another fails, and a check that is not defined counts as failed. The
# floorplan check reads the routed database, whose chains were ordered again
# after the clock tree
SIGNOFF_OUT ?= build/signoff_full
FINAL_DIR ?= $(ECO_DIR)
FINAL_FLOORPLAN ?= $(START_PHYS)/2_floorplan.odb
PROJECT_CHECKS := lane_report clock_report scan_shift reset_xsim slvt_share check_floorplan views_check bank_report scan_links hold_cells power_classes unloaded_cells

signoff: $(FINAL_DIR)/6_final.gds $(ECO_DIR)/frozen_except.toml
	@status=0; \
	signoff run signoff/dmu.toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee $(FINAL_DIR)/signoff.log || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) -q $$check > /dev/null 2>&1; test $$? -eq 2; then \
	    echo "signoff: no target $$check"; status=1; \
	  else \
	    $(MAKE) --no-print-directory $$check CHECKED_DB=$(FINAL_DIR)/6_final.odb FLOORPLAN_DB=$(FINAL_FLOORPLAN) || status=1; \
	  fi; \
	done; \
	exit $$status

# release 1.2
# a functional eco on the routed block of release 1.1, which its own commit
# builds again with its own flow in a folder of its own
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: start func_eco frozen_except
start:
	@git cat-file -e $(START_COMMIT)^{commit} 2> /dev/null || { \
	  echo "start: release 1.1 (commit $(START_COMMIT)) is not in this checkout's history, so its routed block can't be built; clone the repository with its history"; exit 1; }
	@if [ "$$(cat $(START_DIR)/commit 2> /dev/null)" != "$(START_COMMIT)" ]; then \
	  rm -rf $(START_DIR) && mkdir -p $(START_DIR) && git archive $(START_COMMIT) | tar -x -C $(START_DIR) && echo $(START_COMMIT) > $(START_DIR)/commit; \
	fi
	cd $(START_DIR) && env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$(PYTHON_EXE)" \
	  TMPDIR="$${TMPDIR:-/tmp}" NUM_THREADS=$(NUM_THREADS) $(MAKE) --no-print-directory gds

$(ECO_KEYS)/patch: start $(NETLIST) flow/eco_patch.py flow/func_eco.tcl flow/spef_without.awk $(SDC_FUNC) $(COMMON) FORCE
	$(call stage_key,$(START_COMMIT) $$(cat $(START_PHYS)/6_final.v $(START_PHYS)/6_final.def | sha256sum) $(NUM_THREADS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SLEW_MARGIN_PCT) $(DETAILED_ROUTE_ITERATIONS) $(ECO_LIBERTY))

# the patch
# scan_out ports are driven by the chains, which synthesis leaves out
$(ECO_DIR)/patch.tsv: $(ECO_KEYS)/patch
	python3 flow/eco_patch.py $(NETLIST) $(START_PHYS)/6_final.v $@ $(ECO_DIR)/patch.rpt $(ECO_DIR)/compare 'scan_out*' $(ECO_LIBERTY) \
	  2>&1 | tee $(ECO_DIR)/eco_patch.log

$(ECO_DIR)/5_1_patched.odb: $(ECO_DIR)/patch.tsv
	PHYS_DIR=$(ECO_DIR) ECO_START_DIR=$(START_PHYS) ECO_PATCH=$< ECO_STEP=patch $(OPENROAD) flow/func_eco.tcl 2>&1 | tee $(ECO_DIR)/patch.log

$(ECO_DIR)/5_2_routed.odb: $(ECO_DIR)/5_1_patched.odb
	for attempt in 1 2 3 4; do \
	  PHYS_DIR=$(ECO_DIR) ECO_START_DIR=$(START_PHYS) ECO_STEP=route $(OPENROAD) flow/func_eco.tcl 2>&1 | tee $(ECO_DIR)/route_$$attempt.log; \
	  status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; \
	echo "func_eco: the route stopped on pin access four times"; exit 1

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_2_routed.odb
	for step in finish extract start_timing restore report; do \
	  PHYS_DIR=$(ECO_DIR) ECO_START_DIR=$(START_PHYS) ECO_STEP=$$step $(OPENROAD) flow/func_eco.tcl 2>&1 | tee $(ECO_DIR)/$$step.log || exit 1; \
	done

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/6_final.def $@ 2>&1 | tee $(ECO_DIR)/gds.log

func_eco: $(ECO_DIR)/6_final.gds

# cells of the start that the patch removes or resizes, for the frozen check,
# which counts no fill, and no flavor change of the second round, which keeps
# the footprint and the place
$(ECO_DIR)/frozen_except.toml: $(ECO_DIR)/6_final.odb
	{ echo "# written by make frozen_except from the lists of the func_eco stage"; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  sort $(ECO_DIR)/removed_cells.txt $(ECO_DIR)/resized_cells.txt | sed '/^$$/d; s/\\/\\\\/g; s/.*/  "&",/'; \
	  echo "]"; } > $@

frozen_except: $(ECO_DIR)/frozen_except.toml
	cp $< signoff/frozen_except.toml

floorplan: $(PHYS_DIR)/2_floorplan.odb
pdn: $(PHYS_DIR)/2_pdn.odb
place_global: $(PHYS_DIR)/3_place_global.odb
place: $(PHYS_DIR)/3_place.odb
cts: $(PHYS_DIR)/4_cts.odb
global_route: $(PHYS_DIR)/5_1_grt.odb
route: $(PHYS_DIR)/5_2_route.odb
eco: $(PHYS_DIR)/5_4_eco.odb
finish: $(PHYS_DIR)/6_final.odb
gds: $(PHYS_DIR)/6_final.gds

# checks
CHECKED_DB ?= $(PHYS_DIR)/3_place_global.odb
FLOORPLAN_DB ?= $(PHYS_DIR)/2_floorplan.odb
check_floorplan: $(CHECKED_DB)
	FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(CHECKED_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# faulty layout and settings for the check
check_floorplan_test: $(CHECKED_DB)
	PLACED_DB=$(CHECKED_DB) FAULTY_DB=$(PHYS_DIR)/faulty.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(PHYS_DIR)/faulty.odb FLOW_CONFIG=tests/cases/floorplan_faults.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PHYS_DIR)/faulty.log; test $$? -eq 1
	grep -q '^FAIL: top routing layer M8' $(PHYS_DIR)/faulty.log
	grep -q '^FAIL: bank .* has its pins on the' $(PHYS_DIR)/faulty.log
	grep -q '^FAIL: 1070 ports on their edges, misplaced: bus_in.7.' $(PHYS_DIR)/faulty.log
	grep -q '^FAIL: chain 5 runs' $(PHYS_DIR)/faulty.log
	grep -q '^pass: chain 0 runs from scan_in.0. through [0-9]* flops' $(PHYS_DIR)/faulty.log
	grep -q '^FAIL: chain 0 does not end on a first synchronizer stage (g_lane.0..u_rx.u_write.g_read_pointer.1..u_sync.stage.0.' $(PHYS_DIR)/faulty.log
	@echo "check_floorplan rejects the faulty layout"

early: $(PHYS_DIR)/3_place.odb
	signoff run signoff/dmu.toml --early $(PHYS_DIR)/3_place.odb --out build/early_place

picture: $(PHYS_DIR)/3_place.odb
	printf '%s\n' 'read_db $(PHYS_DIR)/3_place.odb' \
	  'gui::set_display_controls Nets/Power visible false' \
	  'gui::set_display_controls Nets/Ground visible false' \
	  'gui::set_display_controls Misc/Instances/* visible false' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'save_image -width 600 -area [list 0 0 [expr {[$$die xMax] / 1000.0}] [expr {[$$die yMax] / 1000.0}]] runs/placed.png' \
	  > $(PHYS_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(PHYS_DIR)/picture.tcl

include flow/checks.mk

routed_picture: $(FINAL_DIR)/6_final.odb
	printf '%s\n' 'read_db $(FINAL_DIR)/6_final.odb' \
	  'gui::set_display_controls Nets/Power visible false' \
	  'gui::set_display_controls Nets/Ground visible false' \
	  'gui::set_display_controls Instances/Physical/* visible false' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'save_image -width 600 -area [list 0 0 [expr {[$$die xMax] / 1000.0}] [expr {[$$die yMax] / 1000.0}]] runs/routed.png' \
	  > $(FINAL_DIR)/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FINAL_DIR)/routed_picture.tcl

# protocol models, outside CI
.PHONY: model
model:
	bash model/run.sh
include flow/bench.mk
include flow/views.mk
