# Specification targets that sign-off does not measure, on the final database
TARGETS_ODB ?= $(FLOW_RESULTS)/6_final.odb
TARGETS_SPEF ?= $(dir $(TARGETS_ODB))6_final.spef
TARGETS_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
TARGETS_SYNTH_REPORT ?= $(FLOW_REPORTS)/synth_logic.txt
TARGETS_LIMITS ?= signoff/avs_fmc.limits.toml
TARGETS_DIR ?= $(BUILD)/targets
CHECK_TARGETS = TARGETS_FLOORPLAN_ODB=$(TARGETS_FLOORPLAN_ODB) TARGETS_SYNTH_REPORT=$(TARGETS_SYNTH_REPORT) \
	TARGETS_SPEF=$(TARGETS_SPEF) TARGETS_LIMITS=$(TARGETS_LIMITS) \
	openroad -no_init -exit -python flow/check_targets.py

.PHONY: targets targets-fault

targets: $(TARGETS_ODB) $(TARGETS_FLOORPLAN_ODB)
	TARGETS_ODB=$(TARGETS_ODB) TARGETS_OUT=$(TARGETS_DIR)/targets.txt $(CHECK_TARGETS)

# The check must fail on a copy of the final database whose pred_valid pin
# has moved from the east edge to the west edge, and whose SRAM clock pins
# hang on the leaf net that clocks the pred_valid register, so that the
# macros lose their lead. The copy is timed with the parasitics of the
# original. An empty pending list turns the size miss into a failure.
TARGETS_FAULT_DIR = $(TARGETS_DIR)/fault
targets-fault: $(TARGETS_ODB) $(TARGETS_FLOORPLAN_ODB)
	mkdir -p $(TARGETS_FAULT_DIR)
	FAULT_IN=$(TARGETS_ODB) FAULT_OUT=$(TARGETS_FAULT_DIR)/final.odb openroad -no_init -exit flow/targets_fault.tcl \
		>$(TARGETS_FAULT_DIR)/faults.log 2>&1 || { tail -20 $(TARGETS_FAULT_DIR)/faults.log; exit 1; }
	! TARGETS_ODB=$(TARGETS_FAULT_DIR)/final.odb TARGETS_OUT=$(TARGETS_FAULT_DIR)/targets.txt TARGETS_PENDING=/dev/null \
		$(CHECK_TARGETS) >$(TARGETS_FAULT_DIR)/targets.log 2>&1
	grep -E "^size_cells_logic .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log
	grep "pred_valid is off" $(TARGETS_FAULT_DIR)/targets.log
	grep -E "^pin_sides .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log
	grep -E "^sram_clock_lead_slow +-?[0-9.]+ ns .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log
	grep -E "^sram_clock_lead_fast +-?[0-9.]+ ns .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log

# Timing window of the SRAM clock lead on the final database: the worst
# slack of the macros' read and input paths at slow and fast, with the
# hand-off views' parasitics of each corner, and the lead range that they
# leave around the lead that make targets measured. It fails if any of the
# four kinds of path fails at either corner, or if a file is missing.
# WINDOW_LEVEL_ENV gives the ECO level its updated kit (make sram-window-eco).
WINDOW_ODB ?= $(TARGETS_ODB)
WINDOW_VIEWS ?= $(dir $(WINDOW_ODB))views
WINDOW_TARGETS ?= $(TARGETS_DIR)/targets.txt
WINDOW_OUT ?= $(dir $(WINDOW_ODB))reports/sram_window.txt
.PHONY: sram-window sram-window-eco sram-window-fault
sram-window:
	@test -f $(WINDOW_TARGETS) || { echo "sram window: $(WINDOW_TARGETS) is missing (make targets)"; exit 1; }
	mkdir -p $(dir $(WINDOW_OUT))
	lead_slow=$$(sed -n 's/^sram_clock_lead_slow_ns=//p' $(WINDOW_TARGETS)); \
	lead_fast=$$(sed -n 's/^sram_clock_lead_fast_ns=//p' $(WINDOW_TARGETS)); \
	[ -n "$$lead_slow" ] && [ -n "$$lead_fast" ] || { echo "sram window: no lead in $(WINDOW_TARGETS)"; exit 1; }; \
	$(WINDOW_LEVEL_ENV) WINDOW_ODB=$(WINDOW_ODB) WINDOW_SPEF_SLOW=$(WINDOW_VIEWS)/$(FLOW_TOP)_slow.spef \
		WINDOW_SPEF_FAST=$(WINDOW_VIEWS)/$(FLOW_TOP)_fast.spef WINDOW_LEAD_SLOW=$$lead_slow WINDOW_LEAD_FAST=$$lead_fast \
		WINDOW_OUT=$(WINDOW_OUT) openroad -no_init -exit -threads $(NUM_THREADS) flow/sram_window.tcl >$(WINDOW_OUT:.txt=.log) 2>&1; \
	status=$$?; grep "^sram window" $(WINDOW_OUT:.txt=.log) || tail -20 $(WINDOW_OUT:.txt=.log); exit $$status

sram-window-eco:
	$(MAKE) sram-window WINDOW_ODB=$(BUILD)/avs_fmc_eco/6_final.odb WINDOW_TARGETS=$(BUILD)/avs_fmc_eco/targets/targets.txt \
		WINDOW_LEVEL_ENV="KIT_REF=$(BUILD)/avs_fmc_eco/kit/libs.ref PLATFORM_DIR=$(BUILD)/avs_fmc_eco/kit/platform"

# The window must fail on the database of make targets-fault, whose SRAM
# clock pins hang on a register leaf net, so that the macros lose their lead
# and the macro inputs' hold at fast goes negative (timed with the
# parasitics of the original)
sram-window-fault: targets-fault
	! $(MAKE) --no-print-directory sram-window WINDOW_ODB=$(TARGETS_FAULT_DIR)/final.odb WINDOW_VIEWS=$(dir $(TARGETS_ODB))views \
		WINDOW_OUT=$(TARGETS_FAULT_DIR)/sram_window.txt >$(TARGETS_FAULT_DIR)/sram_window_make.log 2>&1
	grep -E "^sram window (slow|fast): .*: FAIL$$" $(TARGETS_FAULT_DIR)/sram_window.txt
	grep -x "sram window: FAIL" $(TARGETS_FAULT_DIR)/sram_window.txt
