# the depth follows the RTL's default, which the testbench and the sign-off
# comparison of netlist and RTL both use
QUEUE_DEPTH ?= $(shell sed -n 's/.*parameter int QUEUE_DEPTH *= *\([0-9]*\).*/\1/p' rtl/dmu.sv)
SYNTH_DIR ?= build/synth
SYNTH_DEPTHS ?= 2 3 4 5 6

# the key file is rewritten only when the content of the sources or the depth
# changes, so a new date alone remakes nothing
# design.json enters with its list of RTL files only, so that a new bench
# run does not synthesize again
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SOURCES := flow/synth.tcl flow/abc.script $(RTL_FILES)
SYNTH_KEY := $(shell { echo $(RTL_FILES); cat $(SYNTH_SOURCES); } | sha256sum | cut -c1-32) QUEUE_DEPTH=$(QUEUE_DEPTH)

.PHONY: synth synth-timing synth-sweep synth-check-test synth-key-refresh

synth: $(SYNTH_DIR)/slvt_share.rpt

synth-key-refresh:

$(SYNTH_DIR)/inputs.key: synth-key-refresh
	@mkdir -p $(@D)
	@echo '$(SYNTH_KEY)' | cmp -s - $@ || echo '$(SYNTH_KEY)' > $@

$(SYNTH_DIR)/dmu.v: $(SYNTH_DIR)/inputs.key
	QUEUE_DEPTH=$(QUEUE_DEPTH) SYNTH_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

$(SYNTH_DIR)/slvt_share.rpt: $(SYNTH_DIR)/dmu.v scripts/slvt_share.py
	python3 scripts/slvt_share.py $< > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# longest paths at the slow corner, before placement
synth-timing: $(SYNTH_DIR)/dmu.v
	SYNTH_DIR=$(SYNTH_DIR) openroad -no_splash -threads 4 -exit flow/synth_timing.tcl > $(SYNTH_DIR)/timing.log
	head -2 $(SYNTH_DIR)/timing_summary.rpt

# cell counts over the allowed queue depths
synth-sweep:
	for depth in $(SYNTH_DEPTHS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth QUEUE_DEPTH=$$depth SYNTH_DIR=build/synth_depth$$depth || exit 1; \
	done

# the share check must reject a netlist over the limit and one that it can't parse
synth-check-test:
	python3 scripts/slvt_share.py tests/cases/slvt_over.v; test $$? -eq 1
	python3 scripts/slvt_share.py tests/cases/slvt_unreadable.v; test $$? -eq 2
