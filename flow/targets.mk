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
# original.
TARGETS_FAULT_DIR = $(TARGETS_DIR)/fault
targets-fault: $(TARGETS_ODB) $(TARGETS_FLOORPLAN_ODB)
	mkdir -p $(TARGETS_FAULT_DIR)
	FAULT_IN=$(TARGETS_ODB) FAULT_OUT=$(TARGETS_FAULT_DIR)/final.odb openroad -no_init -exit flow/targets_fault.tcl \
		>$(TARGETS_FAULT_DIR)/faults.log 2>&1 || { tail -20 $(TARGETS_FAULT_DIR)/faults.log; exit 1; }
	! TARGETS_ODB=$(TARGETS_FAULT_DIR)/final.odb TARGETS_OUT=$(TARGETS_FAULT_DIR)/targets.txt $(CHECK_TARGETS) \
		>$(TARGETS_FAULT_DIR)/targets.log 2>&1
	grep "pred_valid is off" $(TARGETS_FAULT_DIR)/targets.log
	grep -E "^pin_sides .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log
	grep -E "^sram_clock_lead_slow +-?[0-9.]+ ns .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log
	grep -E "^sram_clock_lead_fast +-?[0-9.]+ ns .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log
