# ECO of the kit update on the frozen block's final database
ECO_RESULTS ?= $(BUILD)/avs_fmc_eco
ECO_FROZEN_DB ?= $(FLOW_RESULTS)/6_final.odb
ECO_REPORTS = $(ECO_RESULTS)/reports
ECO_LOGS = $(ECO_RESULTS)/logs
ECO_STAMPS = $(ECO_RESULTS)/stamps
ECO_KIT = $(ECO_RESULTS)/kit

# The flow's own stages (final.tcl, gds.py, views) run on the ECO's folder and
# the updated kit, which mirrors the installed kit's layout.
ECO_ENV = FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) FLOW_LOGS=$(ECO_LOGS) \
	KIT_REF=$(ECO_KIT)/libs.ref PLATFORM_DIR=$(ECO_KIT)/platform
ECO_STAGE = mkdir -p $(ECO_REPORTS) $(ECO_LOGS) && start=$$(date +%s) &&
ECO_STAGE_END = && echo "$@: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_REPORTS)/runtime.txt

# Repair and routing. Nets that the repair makes carry no wire until they
# are routed, so setup is repaired with a margin: without one, 0.005 ns in
# the first trial's repair came out at -0.040 ns in sign-off.
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.03
ECO_HOLD_BUFFER_PERCENT ?= 10
ECO_REPAIR_DESIGN ?= 1
ECO_ROUTE_ITERATIONS ?= 64
ECO_ANTENNA_ROUNDS ?= 3
ECO_SPACING_ROUNDS ?= 3
ECO_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	ECO_SPACING_ROUNDS=$(ECO_SPACING_ROUNDS)

# The updated kit's extraction rules are nominal, like the kit's. The slow
# and fast parasitics are the nominal ones with every capacitance scaled
# through the SPEF's capacitance unit, by the spread that sign-off gives a
# rules file of that name (1.12 and 0.88). At slow the repair takes 5% more
# (1.176), a margin for the incremental route that comes after its checks,
# as in the frozen block's repair: at 1.12 the ECO of run rel-15 left an
# SRAM output at 64.42 fF (limit 64) and an SRAM address at 0.601 ns of
# slew (limit 0.595) in sign-off.
ECO_CAPACITANCE_slow = 1.176
ECO_CAPACITANCE_fast = 0.88

.PHONY: eco eco-kit eco-kit-check eco-kit-check-fault eco-swap eco-extract eco-repair eco-final eco-gds eco-clean

eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/1_synth.v
eco-kit: $(ECO_KIT)/manifest.txt
eco-swap: $(ECO_RESULTS)/6_eco_swap.odb
eco-extract: $(ECO_RESULTS)/6_eco_slow.spef $(ECO_RESULTS)/6_eco_fast.spef
eco-repair: $(ECO_RESULTS)/6_repair.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# Updated kit
ECO_KIT_SOURCES = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(PLATFORM_DIR)/setRC.tcl \
	$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(ECO_KIT)/manifest.txt: flow/eco/kit_update.py $(ECO_KIT_SOURCES)
	rm -rf $(ECO_KIT)
	$(PYTHON) flow/eco/kit_update.py --kit $(KIT_REF) --platform $(PLATFORM_DIR) --out $(ECO_KIT)
	cd $(ECO_KIT) && find . -type f ! -name manifest.txt | sort | xargs sha256sum >manifest.txt

CHECK_KIT = $(PYTHON) flow/eco/check_kit.py --kit $(KIT_REF) --platform $(PLATFORM_DIR)

eco-kit-check: $(ECO_KIT)/manifest.txt
	$(CHECK_KIT) --update $(ECO_KIT)

# The check must fail on a copy of the update in which sg13g2_buf_2 of the
# typical Liberty is renamed sg13g2_buf_1, the extraction rules are the
# kit's own and TopMetal1 has the kit's capacitance again.
ECO_KIT_FAULT = $(ECO_RESULTS)/kit_fault
eco-kit-check-fault: $(ECO_KIT)/manifest.txt
	rm -rf $(ECO_KIT_FAULT)
	cp -a $(ECO_KIT) $(ECO_KIT_FAULT)
	sed -i 's/^\(\s*cell\s*(\)sg13g2_buf_2\()\)/\1sg13g2_buf_1\2/' $(ECO_KIT_FAULT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules $(ECO_KIT_FAULT)/rcx/IHP_rcx_patterns.rules
	sed -i 's/^\(set_layer_rc -layer TopMetal1 .* -capacitance\) .*/\1 0.000110849/' $(ECO_KIT_FAULT)/platform/setRC.tcl
	! $(CHECK_KIT) --update $(ECO_KIT_FAULT) >$(ECO_KIT_FAULT).log 2>&1
	grep -E "^liberty typ_1p20V_25C .*FAIL$$" $(ECO_KIT_FAULT).log
	grep -E "^extraction rules .*FAIL$$" $(ECO_KIT_FAULT).log
	grep -E "^layer RC layer TopMetal1 .*FAIL$$" $(ECO_KIT_FAULT).log
	grep -E "^kit check: FAIL" $(ECO_KIT_FAULT).log

# Banned cells swapped in place, on OpenDB alone, and in the frozen
# synthesised netlist, which is held by its stamp only
ECO_FROZEN_SYNTH ?= $(dir $(ECO_FROZEN_DB))1_synth.v
$(ECO_RESULTS)/6_eco_swap.odb $(ECO_RESULTS)/1_synth.v &: $(ECO_FROZEN_DB) $(ECO_STAMPS)/frozen.sha $(ECO_STAMPS)/swap.sha
	$(ECO_STAGE) ECO_FROZEN_DB=$(ECO_FROZEN_DB) ECO_SWAP_OUT=$(ECO_RESULTS)/6_eco_swap.odb \
		ECO_SWAP_LIST=$(ECO_RESULTS)/6_eco_swap.txt ECO_SYNTH_IN=$(ECO_FROZEN_SYNTH) ECO_SYNTH_OUT=$(ECO_RESULTS)/1_synth.v \
		$(PYTHON_STAGE) flow/eco/swap.py $(ECO_LOGS)/6_eco_swap.log $(ECO_STAGE_END)
	@grep "^swap:" $(ECO_LOGS)/6_eco_swap.log

# Parasitics of the frozen wires with the updated rules
$(ECO_RESULTS)/6_eco_slow.spef $(ECO_RESULTS)/6_eco_fast.spef &: $(ECO_FROZEN_DB) $(ECO_STAMPS)/frozen.sha $(ECO_KIT)/manifest.txt \
		$(ECO_STAMPS)/extract.sha
	$(ECO_STAGE) $(ECO_ENV) ECO_FROZEN_DB=$(ECO_FROZEN_DB) $(OPENROAD) -log $(ECO_LOGS)/6_eco_extract.log flow/eco/extract.tcl $(ECO_STAGE_END)
	for corner in slow fast; do \
		scale=$$([ $$corner = slow ] && echo $(ECO_CAPACITANCE_slow) || echo $(ECO_CAPACITANCE_fast)); \
		sed "1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(ECO_RESULTS)/6_eco_nominal.spef >$(ECO_RESULTS)/6_eco_$$corner.spef.part \
		&& grep -q -m1 "^\*C_UNIT $$scale PF$$" $(ECO_RESULTS)/6_eco_$$corner.spef.part \
		&& mv $(ECO_RESULTS)/6_eco_$$corner.spef.part $(ECO_RESULTS)/6_eco_$$corner.spef || exit 1; \
	done

# Repair, legalisation, incremental routing and antenna rounds
$(ECO_RESULTS)/6_repair.odb: $(ECO_RESULTS)/6_eco_swap.odb $(ECO_RESULTS)/6_eco_slow.spef $(ECO_RESULTS)/6_eco_fast.spef \
		$(ECO_KIT)/manifest.txt $(ECO_STAMPS)/repair.sha
	$(ECO_STAGE) $(ECO_ENV) $(ECO_SETTINGS) $(OPENROAD) -log $(ECO_LOGS)/6_eco_repair.log flow/eco/repair.tcl $(ECO_STAGE_END)
	@cat $(ECO_REPORTS)/6_eco_summary.txt

# Final database, DEF, netlist and GDS by the frozen flow's own scripts
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_repair.odb $(ECO_STAMPS)/final.sha
	$(ECO_STAGE) $(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/6_final.log flow/final.tcl $(ECO_STAGE_END)
	@cat $(ECO_REPORTS)/6_final_summary.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_STAMPS)/gds.sha
	$(ECO_STAGE) GDS_DEF=$(ECO_RESULTS)/6_final.def GDS_OUT=$@ \
		$$PYTHON_EXE flow/gds.py >$(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; } $(ECO_STAGE_END)

eco-clean:
	rm -rf $(ECO_RESULTS)

# Stage inputs by content, as in the frozen flow, with the ECO's own stamps
define eco_stamp
$$(ECO_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(ECO_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: eco $(1) inputs changed"; fi
endef

# The frozen database by content too, since make signoff builds the ECO
# with the frozen database held old (make -o) while the frozen checks run
$(eval $(call eco_stamp,frozen,$(ECO_FROZEN_DB) $(ECO_FROZEN_SYNTH),))
$(eval $(call eco_stamp,swap,flow/eco/swap.py,))
$(eval $(call eco_stamp,extract,$(FLOW_COMMON) flow/eco/extract.tcl,$(ECO_CAPACITANCE_slow) $(ECO_CAPACITANCE_fast)))
$(eval $(call eco_stamp,repair,$(FLOW_COMMON) flow/eco/repair.tcl flow/eco/metal_spacing.tcl flow/antenna_margin.tcl,$(ECO_SETTINGS) $(ANTENNA_PIN_MARGIN) $(NUM_THREADS)))
$(eval $(call eco_stamp,final,$(FLOW_COMMON) flow/final.tcl,))
$(eval $(call eco_stamp,gds,flow/gds.py,))

# Specification targets of the ECO block that sign-off does not measure.
# The SRAM clock lead is the frozen level's measurement (check_targets.py),
# here on the updated Liberty and the ECO's final parasitics.
ECO_TARGETS_DIR ?= $(ECO_RESULTS)/targets
CHECK_ECO = $(ECO_ENV) ECO_FROZEN_DB=$(ECO_FROZEN_DB) TARGETS_SPEF=$(ECO_RESULTS)/6_final.spef \
	openroad -no_init -exit -python flow/eco/check_eco.py

.PHONY: targets-eco targets-eco-fault

targets-eco: $(ECO_RESULTS)/6_final.odb
	ECO_DB=$< TARGETS_OUT=$(ECO_TARGETS_DIR)/targets.txt $(CHECK_ECO)

# The check must fail on a copy of the ECO database in which one inverter
# is a drive-1 inverter again and every eighth cell has moved by one site
ECO_TARGETS_FAULT = $(ECO_TARGETS_DIR)/fault
targets-eco-fault: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_TARGETS_FAULT)
	printf '%s\n' 'import odb' 'database = odb.read_db(odb.dbDatabase.create(), "$<")' \
		'block = database.getChip().getBlock()' \
		'cells = [i for i in block.getInsts() if i.getMaster().getType() == "CORE" and i.getPlacementStatus() == "PLACED"]' \
		'inverter = next(i for i in cells if i.getMaster().getName() == "sg13g2_inv_2")' \
		'assert inverter.swapMaster(database.findMaster("sg13g2_inv_1"))' \
		'for inst in cells[::8]:' '    x, y = inst.getLocation()' '    inst.setLocation(x + 480, y)' \
		'odb.write_db(database, "$(ECO_TARGETS_FAULT)/6_final.odb")' >$(ECO_TARGETS_FAULT)/break.py
	openroad -no_init -exit -python $(ECO_TARGETS_FAULT)/break.py >$(ECO_TARGETS_FAULT)/break.log 2>&1 \
		|| { tail -20 $(ECO_TARGETS_FAULT)/break.log; exit 1; }
	! ECO_DB=$(ECO_TARGETS_FAULT)/6_final.odb TARGETS_OUT=$(ECO_TARGETS_FAULT)/targets.txt $(CHECK_ECO) \
		>$(ECO_TARGETS_FAULT)/targets.log 2>&1
	grep -E "^banned_instances .*FAIL$$" $(ECO_TARGETS_FAULT)/targets.log
	grep -E "^kept_share_pct .*FAIL$$" $(ECO_TARGETS_FAULT)/targets.log

# Hand-off views of the ECO block, on its own results folder and the
# updated Liberty, one corner a session as for the frozen block
.PHONY: views-eco views-flat-eco views-flat-chip-eco views-flat-chip-heavy-eco
# views-eco waits for the ECO block's results before it runs make on them,
# so that no second make builds the ECO stages beside the first (make -j eco
# views-eco built them twice at once in run rel-7)
views-eco: eco
	$(MAKE) views-block VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_RESULTS)/views \
		VIEWS_KIT_REF=$(ECO_KIT)/libs.ref VIEWS_PLATFORM=$(ECO_KIT)/platform

# The ECO block's models against its flat netlist on the updated Liberty
views-flat-eco:
	$(MAKE) views-flat VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_RESULTS)/views \
		VIEWS_KIT_REF=$(ECO_KIT)/libs.ref VIEWS_PLATFORM=$(ECO_KIT)/platform

# The same at a chip's boundary conditions (make views-flat-chip)
views-flat-chip-eco:
	$(MAKE) views-flat-chip VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_RESULTS)/views \
		VIEWS_KIT_REF=$(ECO_KIT)/libs.ref VIEWS_PLATFORM=$(ECO_KIT)/platform

# The second chip point (make views-flat-chip-heavy)
views-flat-chip-heavy-eco:
	$(MAKE) views-flat-chip-heavy VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_RESULTS)/views \
		VIEWS_KIT_REF=$(ECO_KIT)/libs.ref VIEWS_PLATFORM=$(ECO_KIT)/platform
