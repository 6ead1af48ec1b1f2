# directed protocol cases on faulty copies of the RTL
# the bench is built as signoff builds it, with Verilator and the same
# warnings, defines and x settings. Each case must pass on the RTL and report
# its own failure on the copy with its fault. EVENT_PROBE is added for the
# lane counter case, which reads the register block's event strobe
BENCH_FAULTS_DIR ?= build/bench_faults
BENCH_TIMEOUT ?= 300
BENCH_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_CASES := bypass_overtake late_allowance marker_in_reset clear_event_local clear_event_lane drops_saturate \
  map_change_held_write idle_held_write
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DEVENT_PROBE \
  --x-initial unique --x-assign unique --top-module dmu_tb -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

fault_message_bypass_overtake := bypass_overtake: local replies lost or out of order
fault_message_late_allowance := late_allowance: lane 0 write split by a reset, .*FRAMING_ERRORS from [0-9]* to [0-9]*
fault_message_marker_in_reset := marker_in_reset: tx0 reset marker launched .* into the second reset
fault_message_clear_event_local := clear_event_local: local ADDRESS_ERRORS reads 0000 after a clear in the cycle of its event, from 0000, expected 0001
fault_message_clear_event_lane := clear_event_lane: lane 0 FRAMING_ERRORS reads 0000 after a clear in the cycle of its event, from 0000, expected 0001
fault_message_drops_saturate := drops_saturate: LANE0_DROPS reads 0080 after 65664 drops, expected ffff
fault_message_map_change_held_write := map_change_held_write: STATUS reads 0000000c after 100 reads, IDLE never 1
fault_message_idle_held_write := idle_held_write: IDLE is 0 in 4 of [0-9]* STATUS reads across a lane 0 write, .*expected 5 consecutive reads

.PHONY: bench_faults bench_on_rtl

# build the bench on a copy of the RTL, with the patch $(2) applied when given
define bench_copy
	@command -v verilator > /dev/null || { echo "$@: verilator is not on PATH"; exit 2; }
	rm -rf $(BENCH_FAULTS_DIR)/$(1)
	mkdir -p $(BENCH_FAULTS_DIR)/$(1)
	cp -r rtl $(BENCH_FAULTS_DIR)/$(1)/rtl
	$(if $(2),patch -s -p1 -d $(BENCH_FAULTS_DIR)/$(1) < $(2))
	$(BENCH_VERILATOR) --Mdir $(BENCH_FAULTS_DIR)/$(1)/obj $(addprefix $(BENCH_FAULTS_DIR)/$(1)/,$(BENCH_RTL)) \
	  macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv tests/unit/kit_cells.sv $(BENCH_FILES) \
	  > $(BENCH_FAULTS_DIR)/$(1)/build.log 2>&1 || { echo "$@: the $(1) build failed"; exit 2; }
endef

bench_run = timeout $(BENCH_TIMEOUT) $(BENCH_FAULTS_DIR)/$(1)/obj/bench +verilator+seed+1 +test=$(2) \
  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_FAULTS_DIR)/$(1)/$(2).log 2>&1

# the builds run one after another, each on 4 threads
bench_faults:
	$(MAKE) --no-print-directory bench_on_rtl
	for case in $(BENCH_CASES); do $(MAKE) --no-print-directory bench_fault_$$case || exit 1; done
	@echo "bench_faults: each case passes on the RTL and fails on its faulty copy with the expected message"

bench_on_rtl:
	$(call bench_copy,design,)
	for case in $(BENCH_CASES); do \
	  $(call bench_run,design,$$case) || { echo "$@: $$case stopped with status $$?"; exit 1; }; \
	  tail -n 20 $(BENCH_FAULTS_DIR)/design/$$case.log | grep -q '^BENCH PASS' || { echo "$@: $$case fails on the RTL"; exit 1; }; \
	done

bench_fault_%:
	$(call bench_copy,$*,tests/cases/$*.patch)
	$(call bench_run,$*,$*)
	! grep -q '^BENCH PASS' $(BENCH_FAULTS_DIR)/$*/$*.log
	grep -q '^BENCH FAIL: ' $(BENCH_FAULTS_DIR)/$*/$*.log
	grep -q '^BENCH FAIL at [0-9.]* ns: $(fault_message_$*)' $(BENCH_FAULTS_DIR)/$*/$*.log
