CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# timing of the routed block
# signoff's extracted corners win over the flow's own SPEF, and
# TIMING_SPEF=estimate times a placed database on placement estimates
TIMING_DB ?= $(PHYS_DIR)/6_final.odb
SIGNOFF_PARASITICS ?= build/signoff_full/parasitics
FINAL_SPEF ?= $(PHYS_DIR)/6_final.spef
SPEF_SLOW ?= $(or $(TIMING_SPEF),$(wildcard $(SIGNOFF_PARASITICS)/slow.spef),$(FINAL_SPEF))
SPEF_FAST ?= $(or $(TIMING_SPEF),$(wildcard $(SIGNOFF_PARASITICS)/fast.spef),$(FINAL_SPEF))

.PHONY: lane_report lane_report_test clock_report clock_report_test

# one session per corner, and both corners run even when the first misses
define timing_sessions
	@mkdir -p $(CHECKS_DIR)
	@command -v openroad > /dev/null || { echo "$@: openroad is not on PATH"; exit 2; }
	@set -o pipefail; failed=0; \
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo '$(SPEF_SLOW)' || echo '$(SPEF_FAST)'); \
	  TIMING_DB=$(TIMING_DB) TIMING_CORNER=$$corner TIMING_SPEF=$$spef \
	    timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/$@.tcl 2>&1 | tee $(CHECKS_DIR)/$@_$$corner.rpt; \
	  status=$$?; \
	  [ $$status -eq 124 ] && echo "$@: the $$corner session timed out after $(CHECK_TIMEOUT) s"; \
	  [ $$status -gt 2 ] && echo "$@: the $$corner session stopped with status $$status"; \
	  [ $$status -ne 0 ] && failed=1; \
	done; \
	exit $$failed
endef

lane_report:
	$(timing_sessions)

clock_report:
	$(timing_sessions)

# faulty timing case
# the faults sit on a placed database and are timed on estimates, since no
# SPEF covers their new nets. The database is no prerequisite, so that a test
# never starts the flow
FAULT_BASE_DB ?= $(PHYS_DIR)/3_place.odb
TIMING_FAULTS := $(CHECKS_DIR)/timing_faults.odb

define timing_faults
	@test -f $(FAULT_BASE_DB) || { echo "$@: $(FAULT_BASE_DB) is missing, run make place first"; exit 2; }
	@mkdir -p $(CHECKS_DIR)
	BASE_DB=$(FAULT_BASE_DB) FAULTY_DB=$(TIMING_FAULTS) $(CHECK_OPENROAD) tests/cases/timing_faults.tcl > $(CHECKS_DIR)/timing_faults.log
endef

lane_report_test:
	$(timing_faults)
	TIMING_DB=$(TIMING_FAULTS) TIMING_SPEF=estimate TIMING_CORNER=slow \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/lane_report.tcl > $(CHECKS_DIR)/lane_faults.log; test $$? -eq 1
	grep -q '^FAIL: slow lane 0 receive spread .*latest at g_lane\[0\]\.u_rx\.u_write\.data_captured\[7\]' $(CHECKS_DIR)/lane_faults.log
	grep -q '^FAIL: slow lane 0 transmit offset .*(tx0_data\[9\]), within' $(CHECKS_DIR)/lane_faults.log
	TIMING_DB=$(TIMING_FAULTS) TIMING_SPEF=tests/cases/truncated.spef TIMING_CORNER=slow \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/lane_report.tcl > $(CHECKS_DIR)/lane_truncated.log; test $$? -eq 2
	grep -q '^ERROR: lane_report: .*truncated.spef has no DIVIDER line' $(CHECKS_DIR)/lane_truncated.log
	@echo "lane_report rejects the late capture flop, the late transmit bit and the truncated SPEF"

clock_report_test:
	$(timing_faults)
	TIMING_DB=$(TIMING_FAULTS) TIMING_SPEF=estimate TIMING_CORNER=slow \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_faults.log; test $$? -eq 1
	grep -q '^FAIL: slow port registers .*farthest u_registers\.reg_ack' $(CHECKS_DIR)/clock_faults.log
	@echo "clock_report rejects the late register port flop"
