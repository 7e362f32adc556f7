# Specification targets that sign-off does not measure, on the final database
TARGETS_ODB ?= $(FLOW_RESULTS)/6_final.odb
TARGETS_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
TARGETS_SYNTH_REPORT ?= $(FLOW_REPORTS)/synth_logic.txt
TARGETS_DIR ?= $(BUILD)/targets
CHECK_TARGETS = TARGETS_FLOORPLAN_ODB=$(TARGETS_FLOORPLAN_ODB) TARGETS_SYNTH_REPORT=$(TARGETS_SYNTH_REPORT) \
	openroad -no_init -exit -python flow/check_targets.py

.PHONY: targets targets-fault

targets: $(TARGETS_ODB) $(TARGETS_FLOORPLAN_ODB)
	TARGETS_ODB=$(TARGETS_ODB) TARGETS_OUT=$(TARGETS_DIR)/targets.txt $(CHECK_TARGETS)

# The check must fail on a copy of the final database whose pred_valid pin
# has moved from the east edge to the west edge
TARGETS_FAULT_DIR = $(TARGETS_DIR)/fault
targets-fault: $(TARGETS_ODB) $(TARGETS_FLOORPLAN_ODB)
	mkdir -p $(TARGETS_FAULT_DIR)
	printf '%s\n' 'read_db $(TARGETS_ODB)' \
		'place_pin -pin_name pred_valid -layer Metal3 -location {0 200} -force_to_die_boundary' \
		'write_db $(TARGETS_FAULT_DIR)/final.odb' >$(TARGETS_FAULT_DIR)/move_pin.tcl
	openroad -no_init -exit $(TARGETS_FAULT_DIR)/move_pin.tcl >$(TARGETS_FAULT_DIR)/move_pin.log 2>&1 \
		|| { tail -20 $(TARGETS_FAULT_DIR)/move_pin.log; exit 1; }
	! TARGETS_ODB=$(TARGETS_FAULT_DIR)/final.odb TARGETS_OUT=$(TARGETS_FAULT_DIR)/targets.txt $(CHECK_TARGETS) \
		>$(TARGETS_FAULT_DIR)/targets.log 2>&1
	grep "pred_valid is off" $(TARGETS_FAULT_DIR)/targets.log
	grep -E "^pin_sides .*FAIL$$" $(TARGETS_FAULT_DIR)/targets.log
