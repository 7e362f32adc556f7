# Physical flow of avs_fmc on IHP SG13G2, through global routing
FLOW_TOP ?= avs_fmc
DESIGN_JSON ?= design.json
BUILD ?= build
NUM_THREADS ?= 8
PYTHON ?= python3
FLOW_RESULTS ?= $(BUILD)/$(FLOW_TOP)
FLOW_REPORTS ?= $(FLOW_RESULTS)/reports
FLOW_LOGS ?= $(FLOW_RESULTS)/logs
STAMPS = $(FLOW_RESULTS)/stamps

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Synthesis
CLOCK_PERIOD ?= 8.47
SYNTH_PARAMETERS ?=
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Floorplan. The outline is the one frozen at RTL freeze, 56% starting
# utilisation at 1.5:1; CORE_UTILISATION is the target that the checks hold.
CORE_WIDTH ?= 2263.20
CORE_HEIGHT ?= 1512.00
CORE_UTILISATION ?= 0.56
CORE_MARGIN ?= 10.0
MACRO_HALO ?= 20.0

# Scan
SCAN_CHAINS_CLK ?= 7
SCAN_CHAINS_HCLK ?= 1
# um; flops further than this from the rest of their clock leaf are
# restitched with their neighbours
SCAN_LEAF_REACH ?= 60

# Routing layers, also read by placement and timing
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= TopMetal1

# Placement
PLACE_DENSITY ?= 0.64

# Clock tree trial
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE ?= 100

export FLOW_TOP FLOW_RESULTS FLOW_REPORTS FLOW_LOGS FLOW_MACROS NUM_THREADS PYTHON
export KIT_REF PLATFORM_DIR CLOCK_PERIOD SYNTH_PARAMETERS CORE_WIDTH CORE_HEIGHT CORE_UTILISATION CORE_MARGIN MACRO_HALO
export SCAN_CHAINS_CLK SCAN_CHAINS_HCLK SCAN_LEAF_REACH MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE
export FLOW_SDC = constraints/func.sdc
FLOW_COMMON = flow/common.tcl $(FLOW_SDC)

OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)
STAGE = mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS) && start=$$(date +%s) &&
PYTHON_STAGE = $(SHELL) -c 'openroad -no_init -exit -threads $(NUM_THREADS) -python "$$0" >"$$1" 2>&1 || { tail -20 "$$1"; exit 1; }'
STAGE_END = && echo "$@: $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_REPORTS)/runtime.txt

.PHONY: synth floorplan pdn place cts_trial floorcheck floorcheck-final floorcheck-fault early flow-clean

synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pdn: $(FLOW_RESULTS)/3_pdn.odb
place: $(FLOW_RESULTS)/4_place.odb
cts_trial: $(FLOW_RESULTS)/5_cts_trial.odb

$(FLOW_RESULTS)/1_synth.v: $(STAMPS)/synth.sha
	$(STAGE) RTL_FILES="$(RTL_FILES)" yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl $(STAGE_END)
	@sed -n '/Chip area/p;/cells$$/p' $(FLOW_REPORTS)/synth_stat.txt | head -2
	@sed -n '/Chip area/p;/cells$$/p' $(FLOW_REPORTS)/synth_logic.txt | head -2 | sed 's/^/without buffers, ties and macros: /'

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(STAMPS)/floorplan.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/2_1_synth.log flow/floorplan.tcl \
	&& SCAN_STEP=swap SCAN_IN=$(FLOW_RESULTS)/2_1_synth.odb SCAN_OUT=$(FLOW_RESULTS)/2_2_scan.odb \
		$(PYTHON_STAGE) flow/scan.py $(FLOW_LOGS)/2_2_scan.log \
	&& FLOORPLAN_IN=$(FLOW_RESULTS)/2_2_scan.odb FLOORPLAN_OUT=$@ \
		$(PYTHON_STAGE) flow/floorplan.py $(FLOW_LOGS)/2_3_floorplan.log $(STAGE_END)
	@grep -E "^floorplan: (core|cells)" $(FLOW_LOGS)/2_3_floorplan.log

$(FLOW_RESULTS)/3_pdn.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/pdn.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/3_pdn.log flow/pdn.tcl $(STAGE_END)

$(FLOW_RESULTS)/4_1_global.odb: $(FLOW_RESULTS)/3_pdn.odb $(STAMPS)/place.sha
	$(STAGE) PLACE_STEP=global $(OPENROAD) -log $(FLOW_LOGS)/4_1_global.log flow/place.tcl $(STAGE_END)

$(FLOW_RESULTS)/4_2_scan.odb: $(FLOW_RESULTS)/4_1_global.odb $(STAMPS)/place.sha
	$(STAGE) SCAN_STEP=stitch SCAN_IN=$< SCAN_OUT=$@ $(PYTHON_STAGE) flow/scan.py $(FLOW_LOGS)/4_2_scan.log $(STAGE_END)

$(FLOW_RESULTS)/4_place.odb: $(FLOW_RESULTS)/4_2_scan.odb $(STAMPS)/place.sha
	$(STAGE) PLACE_STEP=detail $(OPENROAD) -log $(FLOW_LOGS)/4_3_detail.log flow/place.tcl $(STAGE_END)
	@cat $(FLOW_REPORTS)/4_place_summary.txt

$(FLOW_RESULTS)/5_1_cts_registers.odb: $(FLOW_RESULTS)/4_place.odb $(STAMPS)/cts_trial.sha
	$(STAGE) CTS_STEP=registers $(OPENROAD) -log $(FLOW_LOGS)/5_1_cts_registers.log flow/cts_trial.tcl $(STAGE_END)

$(FLOW_RESULTS)/5_cts_trial.odb: $(FLOW_RESULTS)/5_1_cts_registers.odb
	$(STAGE) CTS_STEP=sram $(OPENROAD) -log $(FLOW_LOGS)/5_2_cts_sram.log flow/cts_trial.tcl $(STAGE_END)
	@cat $(FLOW_REPORTS)/5_cts_trial.txt | grep -v "u_macro"

# Clock tree with timing repair, and global routing
CTS_HOLD_MARGIN ?= 0.05
CTS_SETUP_MARGIN ?= 0.15
SRAM_LEAD_SLOW ?= 1.75
SRAM_LEAD_TOLERANCE ?= 0.15

export CTS_HOLD_MARGIN CTS_SETUP_MARGIN SRAM_LEAD_SLOW SRAM_LEAD_TOLERANCE

.PHONY: cts groute
cts: $(FLOW_RESULTS)/5_cts.odb
groute: $(FLOW_RESULTS)/6_groute.odb

$(FLOW_RESULTS)/5_1_cts_tree.odb: $(FLOW_RESULTS)/4_place.odb $(STAMPS)/cts_tree.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/5_1_cts_tree.log flow/cts.tcl $(STAGE_END)

$(FLOW_RESULTS)/5_2_cts_branches.odb: $(FLOW_RESULTS)/5_1_cts_tree.odb $(STAMPS)/cts_branches.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/5_2_cts_branches.log flow/cts_branches.tcl $(STAGE_END)
	@grep -E "^cts( SRAM| balance|:)" $(FLOW_LOGS)/5_2_cts_branches.log | tail -6

# Scan chains in the order of the clock leaves
$(FLOW_RESULTS)/5_3_cts_scan.odb: $(FLOW_RESULTS)/5_2_cts_branches.odb $(STAMPS)/cts_scan.sha
	$(STAGE) SCAN_STEP=leaf SCAN_IN=$< SCAN_OUT=$@ $(PYTHON_STAGE) flow/scan.py $(FLOW_LOGS)/5_3_cts_scan.log $(STAGE_END)

$(FLOW_RESULTS)/5_cts.odb: $(FLOW_RESULTS)/5_3_cts_scan.odb $(STAMPS)/cts_repair.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/5_4_cts_repair.log flow/cts_repair.tcl $(STAGE_END)
	@cat $(FLOW_REPORTS)/5_cts_summary.txt

$(FLOW_RESULTS)/6_groute.odb: $(FLOW_RESULTS)/5_cts.odb $(STAMPS)/groute.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/6_groute.log flow/groute.tcl $(STAGE_END)
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/6_groute.log
	@cat $(FLOW_REPORTS)/6_groute_summary.txt

# Floorplan and scan targets of the placed design
CHECK_FLOORPLAN = CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -exit -python flow/check_floorplan.py

floorcheck: $(FLOW_RESULTS)/4_place.odb
	CHECK_PLACE_ODB=$< $(CHECK_FLOORPLAN)

# The same check on the final database, whose chains are restitched by clock
# leaf and carry hold cells (made without a prerequisite, so that it never
# starts the flow; a missing database fails it)
floorcheck-final:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "floorcheck: $(FLOW_RESULTS)/6_final.odb is missing"; exit 1; }
	CHECK_PLACE_ODB=$(FLOW_RESULTS)/6_final.odb $(CHECK_FLOORPLAN)

# The check must fail on a placed database with data way 0 moved 40 um south
FAULT_DIR = $(BUILD)/flow/fault
floorcheck-fault: $(FLOW_RESULTS)/4_place.odb
	mkdir -p $(FAULT_DIR)
	printf '%s\n' 'import os' 'from openroad import Design, Tech' 'tech = Tech()' 'design = Design(tech)' \
		'design.readDb(os.environ["FAULT_IN"])' 'block = design.getBlock()' \
		'way = next(i for i in block.getInsts() if i.getMaster().getName().endswith("512x64_c2_bm_bist"))' \
		'x, y = way.getLocation()' 'way.setPlacementStatus("PLACED")' \
		'way.setLocation(x, y - 40 * block.getDbUnitsPerMicron())' 'way.setPlacementStatus("FIRM")' \
		'design.writeDb(os.environ["FAULT_OUT"])' >$(FAULT_DIR)/move_macro.py
	FAULT_IN=$< FAULT_OUT=$(FAULT_DIR)/4_place.odb \
		openroad -no_init -exit -python $(FAULT_DIR)/move_macro.py >$(FAULT_DIR)/move_macro.log 2>&1
	! CHECK_PLACE_ODB=$(FAULT_DIR)/4_place.odb $(CHECK_FLOORPLAN) >$(FAULT_DIR)/floorcheck.log 2>&1
	grep -E "^FAIL .*not flush" $(FAULT_DIR)/floorcheck.log

# The SDC held to the specification's limits on the placed design
EARLY_OUT ?= $(BUILD)/flow/early
early: $(FLOW_RESULTS)/4_place.odb
	signoff run signoff/avs_fmc.toml --early $< --out $(EARLY_OUT)

flow-clean:
	rm -rf $(FLOW_RESULTS)

# Detailed routing, final database and GDS
.PHONY: route repair final gds
route: $(FLOW_RESULTS)/6_route.odb
repair: $(FLOW_RESULTS)/6_repair.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_route.odb: $(FLOW_RESULTS)/6_groute.odb $(STAMPS)/route.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/6_route.log flow/route.tcl $(STAGE_END)
	@cat $(FLOW_REPORTS)/6_route_summary.txt

# The detailed router's limit of optimisation rounds (its own default) and
# the antenna rounds after it
ROUTE_ITERATIONS ?= 64
ROUTE_ANTENNA_ROUNDS ?= 4
# After them, a diode at each gate pin that comes within this fraction of
# the limit once the pin's own metal is counted (flow/antenna_margin.tcl)
ANTENNA_PIN_MARGIN ?= 0.05
export ROUTE_ITERATIONS ROUTE_ANTENNA_ROUNDS ANTENNA_PIN_MARGIN

# The repair on the routed database runs (1) or is left out (0).
# REPAIR_SPEF_DIR may name a sign-off run's parasitics folder, whose
# slow*.spef and fast*.spef are then used instead of the flow's extraction.
REPAIR_SPEF_DIR ?=
REPAIR_ROUTE_ITERATIONS ?= 64
REPAIR ?= 1
export REPAIR_SPEF_DIR REPAIR_ROUTE_ITERATIONS REPAIR

$(FLOW_RESULTS)/6_repair.odb: $(FLOW_RESULTS)/6_route.odb $(STAMPS)/repair.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/6_repair.log flow/repair_routed.tcl $(STAGE_END)
	@cat $(FLOW_REPORTS)/6_repair_summary.txt

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_repair.odb $(STAMPS)/final.sha
	$(STAGE) $(OPENROAD) -log $(FLOW_LOGS)/6_final.log flow/final.tcl $(STAGE_END)
	@cat $(FLOW_REPORTS)/6_final_summary.txt

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/gds.sha
	$(STAGE) GDS_DEF=$(FLOW_RESULTS)/6_final.def GDS_OUT=$@ \
		$$PYTHON_EXE flow/gds.py >$(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; } $(STAGE_END)

# Stage inputs by content. A new checkout gives every file a new date, so a
# stage depends on a hash of its scripts, inputs and settings, which changes
# only when their content does.
define stamp
$$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl,$(CLOCK_PERIOD) $(SYNTH_PARAMETERS)))
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan.py flow/floorplan.py,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO)))
$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl,))
$(eval $(call stamp,place,$(FLOW_COMMON) flow/place.tcl flow/scan.py,$(PLACE_DENSITY) $(SCAN_CHAINS_CLK) $(SCAN_CHAINS_HCLK) $(NUM_THREADS)))
$(eval $(call stamp,cts_trial,$(FLOW_COMMON) flow/cts_trial.tcl,$(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE)))
$(eval $(call stamp,cts_tree,$(FLOW_COMMON) flow/cts.tcl,$(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(NUM_THREADS)))
$(eval $(call stamp,cts_branches,$(FLOW_COMMON) flow/cts_branches.tcl,$(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(SRAM_LEAD_SLOW) $(SRAM_LEAD_TOLERANCE) $(NUM_THREADS)))
$(eval $(call stamp,cts_scan,flow/scan.py,$(SCAN_LEAF_REACH) $(NUM_THREADS)))
$(eval $(call stamp,cts_repair,$(FLOW_COMMON) flow/cts_repair.tcl,$(CTS_HOLD_MARGIN) $(CTS_SETUP_MARGIN) $(NUM_THREADS)))
$(eval $(call stamp,groute,$(FLOW_COMMON) flow/groute.tcl,$(NUM_THREADS)))
$(eval $(call stamp,route,$(FLOW_COMMON) flow/route.tcl,$(ROUTE_ITERATIONS) $(ROUTE_ANTENNA_ROUNDS) $(NUM_THREADS)))
$(eval $(call stamp,repair,$(FLOW_COMMON) flow/repair_routed.tcl flow/antenna_margin.tcl,$(REPAIR) $(REPAIR_SPEF_DIR) $(REPAIR_ROUTE_ITERATIONS) $(ROUTE_ANTENNA_ROUNDS) $(ANTENNA_PIN_MARGIN) $(NUM_THREADS)))
$(eval $(call stamp,final,$(FLOW_COMMON) flow/final.tcl,))
$(eval $(call stamp,gds,flow/gds.py,))

.PHONY: FORCE
FORCE:
