# Hand-off views of the final database. The GDS comes from the routing stage.
# VIEWS_RESULTS names the block's results folder and VIEWS_KIT_REF and
# VIEWS_PLATFORM its kit: the frozen block's by default, the ECO block's and
# its updated kit from make views-eco.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_KIT_REF ?= $(KIT_REF)
VIEWS_PLATFORM ?= $(PLATFORM_DIR)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_DIR ?= $(VIEWS_RESULTS)/views
VIEWS_REPORTS = $(VIEWS_RESULTS)/reports
VIEWS_LOGS = $(VIEWS_RESULTS)/logs
VIEWS_ENV = FLOW_RESULTS=$(VIEWS_RESULTS) FLOW_REPORTS=$(VIEWS_REPORTS) FLOW_LOGS=$(VIEWS_LOGS) \
	KIT_REF=$(VIEWS_KIT_REF) PLATFORM_DIR=$(VIEWS_PLATFORM)
VIEWS_STAGE = mkdir -p $(VIEWS_REPORTS) $(VIEWS_LOGS) && start=$$(date +%s) &&
VIEWS_STAGE_END = && echo "$@: $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_REPORTS)/runtime.txt
VIEW_CORNERS = slow fast typ
VIEW = $(VIEWS_DIR)/$(FLOW_TOP)
VIEWS_LAYOUT = $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEW)_typ.spef
VIEWS_SPEF = $(VIEW_CORNERS:%=$(VIEW)_%.spef)
VIEWS_FUNC_MODELS = $(VIEW_CORNERS:%=$(VIEW)_%.lib)
VIEWS_SHIFT_MODELS = $(VIEW_CORNERS:%=$(VIEW)_shift_%.lib)
VIEWS_FUNC_MIN = $(VIEW_CORNERS:%=$(VIEW)_%_min.lib)
VIEWS_SHIFT_MIN = $(VIEW_CORNERS:%=$(VIEW)_shift_%_min.lib)
VIEWS = $(sort $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEW).sdc $(VIEW)_shift.sdc $(VIEWS_FUNC_MODELS) $(VIEWS_SHIFT_MODELS) \
	$(VIEWS_FUNC_MIN) $(VIEWS_SHIFT_MIN))
# The model writer's own output and the boundary figures, not delivered
VIEWS_MODELS_DIR = $(VIEWS_RESULTS)/models
MODEL = $(VIEWS_MODELS_DIR)/$(FLOW_TOP)
export VIEWS_DB VIEWS_DIR
# make signoff runs the views' OpenROAD sessions three at a time (make -j3),
# for the ECO block beside the frozen block's sign-off run: VIEWS_THREADS
# threads each keeps three sessions within the cores (with the flow's eight,
# 24 threads ran on 15 cores in runs rel-7 and rel-8). The views written do
# not depend on it (run views-threads-1).
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)

.PHONY: views views-block views-check views-check-fault views-sdc-fault views-antenna-fault views-boundary-fault
views: views-block

views-block: $(VIEWS)
	@missing=0; for view in $(VIEWS); do \
		if [ -s $$view ]; then echo "views: $$view"; else echo "views: $$view is missing or empty"; missing=1; fi; \
	done; exit $$missing
	$(PYTHON) flow/check_views.py --views $(VIEWS_DIR) --design $(FLOW_TOP) --mode func
	$(PYTHON) flow/check_views.py --views $(VIEWS_DIR) --design $(FLOW_TOP) --mode shift
	$(ANTENNA_CHECK) ANTENNA_LEF=$(VIEW).lef $(VIEWS_OPENROAD) -python flow/abstract_antenna.py

# Corner order of the timing models: each view's corner in its header, and
# every clock-to-output arc faster at fast than at typical than at slow
views-check:
	$(PYTHON) flow/check_views.py --views $(VIEWS_DIR) --design $(FLOW_TOP) --mode func
	$(PYTHON) flow/check_views.py --views $(VIEWS_DIR) --design $(FLOW_TOP) --mode shift
	$(ANTENNA_CHECK) ANTENNA_LEF=$(VIEW).lef $(VIEWS_OPENROAD) -python flow/abstract_antenna.py

# The antenna check of the abstract must fail on a copy whose cmd_valid pin
# has lost its gate area
ANTENNA_CHECK = ANTENNA_STEP=check
VIEWS_ANTENNA_FAULT = $(VIEWS_RESULTS)/views_antenna_fault
views-antenna-fault:
	mkdir -p $(VIEWS_ANTENNA_FAULT)
	sed '/^  PIN cmd_valid$$/,/^  END cmd_valid$$/{/ANTENNAGATEAREA/d}' $(VIEW).lef >$(VIEWS_ANTENNA_FAULT)/$(FLOW_TOP).lef
	! cmp -s $(VIEW).lef $(VIEWS_ANTENNA_FAULT)/$(FLOW_TOP).lef
	! $(ANTENNA_CHECK) ANTENNA_LEF=$(VIEWS_ANTENNA_FAULT)/$(FLOW_TOP).lef $(VIEWS_OPENROAD) -python flow/abstract_antenna.py \
		>$(VIEWS_ANTENNA_FAULT)/check.log 2>&1
	grep -E "^abstract antenna: 1 of [0-9]+ signal pins without their antenna area, e.g. cmd_valid \(input\): FAIL$$" \
		$(VIEWS_ANTENNA_FAULT)/check.log

# The check must fail on a copy whose fast view carries the slow view's
# arcs under the fast header, as a view written with every corner loaded
# did (see the hand-off notes), and on a copy whose fast min view does
VIEWS_CHECK_FAULT = $(VIEWS_RESULTS)/views_check_fault
views-check-fault:
	rm -rf $(VIEWS_CHECK_FAULT) && mkdir -p $(VIEWS_CHECK_FAULT)
	cp $(VIEW)_slow.lib $(VIEW)_typ.lib $(VIEW)_slow_min.lib $(VIEW)_typ_min.lib $(VIEW)_fast_min.lib $(VIEWS_CHECK_FAULT)/
	sed -e 's/^\(\s*nom_voltage\s*:\).*/\1 1.32;/' -e 's/^\(\s*nom_temperature\s*:\).*/\1 -40.0;/' \
		$(VIEW)_slow.lib >$(VIEWS_CHECK_FAULT)/$(FLOW_TOP)_fast.lib
	! cmp -s $(VIEW)_slow.lib $(VIEWS_CHECK_FAULT)/$(FLOW_TOP)_fast.lib
	! $(PYTHON) flow/check_views.py --views $(VIEWS_CHECK_FAULT) --design $(FLOW_TOP) --mode func >$(VIEWS_CHECK_FAULT).log 2>&1
	grep -E "^views func fast: .* pass$$" $(VIEWS_CHECK_FAULT).log
	grep -E "^views func: [0-9]+ arcs out of corner order: FAIL$$" $(VIEWS_CHECK_FAULT).log
	grep -x "views check: FAIL" $(VIEWS_CHECK_FAULT).log
	rm -rf $(VIEWS_CHECK_FAULT)_min && mkdir -p $(VIEWS_CHECK_FAULT)_min
	cp $(VIEWS_FUNC_MODELS) $(VIEW)_slow_min.lib $(VIEW)_typ_min.lib $(VIEWS_CHECK_FAULT)_min/
	sed -e 's/^\(\s*nom_voltage\s*:\).*/\1 1.32;/' -e 's/^\(\s*nom_temperature\s*:\).*/\1 -40.0;/' \
		$(VIEW)_slow_min.lib >$(VIEWS_CHECK_FAULT)_min/$(FLOW_TOP)_fast_min.lib
	! cmp -s $(VIEW)_slow_min.lib $(VIEWS_CHECK_FAULT)_min/$(FLOW_TOP)_fast_min.lib
	! $(PYTHON) flow/check_views.py --views $(VIEWS_CHECK_FAULT)_min --design $(FLOW_TOP) --mode func \
		>$(VIEWS_CHECK_FAULT)_min.log 2>&1
	grep -E "^views func fast min: .*, [1-9][0-9]* longer: FAIL$$" $(VIEWS_CHECK_FAULT)_min.log
	grep -x "views check: FAIL" $(VIEWS_CHECK_FAULT)_min.log

# Abstract with the antenna figures of its pins, netlists and nominal
# parasitics
$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/common.tcl flow/views.tcl flow/abstract_antenna.py
	$(VIEWS_STAGE) mkdir -p $(VIEWS_DIR) && $(VIEWS_ENV) VIEWS_STEP=layout $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/7_1_views_layout.log flow/views.tcl \
		&& ANTENNA_LEF=$(VIEW).lef ANTENNA_OUT=$(VIEW).lef.part $(VIEWS_OPENROAD) -python flow/abstract_antenna.py \
		>$(VIEWS_LOGS)/7_1_views_antenna.log 2>&1 && mv $(VIEW).lef.part $(VIEW).lef && tail -1 $(VIEWS_LOGS)/7_1_views_antenna.log \
		|| { rm -f $(VIEWS_LAYOUT) $(VIEW).lef.part; exit 1; } $(VIEWS_STAGE_END)

# The platform's extraction rules hold the nominal model only. The slow and
# fast parasitics are the nominal ones with every capacitance scaled through
# the SPEF's capacitance unit, by 1.12 and 0.88, the mean spread of total
# capacitance between the kit's own max, min and nominal OpenRCX rule sets.
# Resistance stays nominal.
VIEW_CAPACITANCE_slow = 1.12
VIEW_CAPACITANCE_fast = 0.88
$(VIEW)_slow.spef $(VIEW)_fast.spef: $(VIEW)_%.spef: $(VIEW)_typ.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAPACITANCE_$*) PF/' $< >$@.part
	grep -q -m1 '^\*C_UNIT $(VIEW_CAPACITANCE_$*) PF$$' $@.part
	mv $@.part $@

# SDC of each mode as the timer resolved it at all three corners, with no
# sourced procedure left. A fresh session must read it back without a
# warning and get the slack of the source SDC.
VIEW_SDC = $(VIEWS_STAGE) $(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$(1) VIEWS_SDC=$< VIEWS_OUT=$@.part \
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/7_3_views_sdc_$(1).log flow/views.tcl \
	&& $(VIEWS_ENV) VIEWS_STEP=sdc_check VIEWS_MODE=$(1) VIEWS_SDC=$@.part \
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/7_4_views_sdc_$(1)_check.log flow/views.tcl \
	&& mv $@.part $@ || { rm -f $@.part; exit 1; } $(VIEWS_STAGE_END)

$(VIEW).sdc: constraints/func.sdc $(VIEWS_SPEF) $(VIEWS_DB) flow/common.tcl flow/views.tcl
	$(call VIEW_SDC,func)

$(VIEW)_shift.sdc: constraints/shift.sdc $(VIEWS_SPEF) $(VIEWS_DB) flow/common.tcl flow/views.tcl
	$(call VIEW_SDC,shift)

# The read-back check must fail on a copy whose reference pins name no
# register of the block, on one whose clk uncertainty names no clock (only a
# warning to the timer) and on one with a faster clk.
VIEWS_FAULT = $(VIEWS_RESULTS)/views_fault
views-sdc-fault: $(VIEW).sdc
	mkdir -p $(VIEWS_FAULT) $(VIEWS_REPORTS) $(VIEWS_LOGS)
	sed 's/-reference_pin \[get_pins {/&missing_/' $< >$(VIEWS_FAULT)/unknown_pin.sdc
	! cmp -s $< $(VIEWS_FAULT)/unknown_pin.sdc
	! $(VIEWS_ENV) VIEWS_STEP=sdc_check VIEWS_MODE=func VIEWS_SDC=$(VIEWS_FAULT)/unknown_pin.sdc \
		$(VIEWS_OPENROAD) -log $(VIEWS_FAULT)/unknown_pin.log flow/views.tcl >/dev/null
	grep '^\[ERROR FLOW-VIEWS\] .* does not read back' $(VIEWS_FAULT)/unknown_pin.log
	sed 's/^\(set_clock_uncertainty -hold [0-9.]*\) clk$$/\1 clk_missing/' $< >$(VIEWS_FAULT)/unknown_clock.sdc
	! cmp -s $< $(VIEWS_FAULT)/unknown_clock.sdc
	! $(VIEWS_ENV) VIEWS_STEP=sdc_check VIEWS_MODE=func VIEWS_SDC=$(VIEWS_FAULT)/unknown_clock.sdc \
		$(VIEWS_OPENROAD) -log $(VIEWS_FAULT)/unknown_clock.log flow/views.tcl >/dev/null
	grep '^\[ERROR FLOW-VIEWS\] .* does not read back cleanly: \[WARNING' $(VIEWS_FAULT)/unknown_clock.log
	sed 's/^\(create_clock -name clk -period\) 8.4700 /\1 8.0000 /' $< >$(VIEWS_FAULT)/period.sdc
	! cmp -s $< $(VIEWS_FAULT)/period.sdc
	! $(VIEWS_ENV) VIEWS_STEP=sdc_check VIEWS_MODE=func VIEWS_SDC=$(VIEWS_FAULT)/period.sdc \
		$(VIEWS_OPENROAD) -log $(VIEWS_FAULT)/period.log flow/views.tcl >/dev/null
	grep '^\[ERROR FLOW-VIEWS\] .* from the source SDC$$' $(VIEWS_FAULT)/period.log

# The timing models are written from a copy of each mode's SDC without
# set_driving_cell. write_timing_model counts the input driver into every
# arc, and the chip adds its own driver again.
$(VIEWS_RESULTS)/7_views_%_model.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell\b' $< >$@.part
	! grep -q 'set_driving_cell' $@.part
	mv $@.part $@

# Kept, so that a change of the model step alone does not retime the figures
.SECONDARY: $(VIEWS_RESULTS)/7_views_func_model.sdc $(VIEWS_RESULTS)/7_views_shift_model.sdc \
	$(VIEWS_RESULTS)/7_views_func_boundary.sdc $(VIEWS_RESULTS)/7_views_shift_boundary.sdc

# The boundary figures are timed from a copy without the port budgets: each
# data port is timed from and to the clock edge itself, as the model writer
# does (flow/model_boundary.tcl).
$(VIEWS_RESULTS)/7_views_%_boundary.sdc: $(VIEWS_RESULTS)/7_views_%_model.sdc
	grep -Ev '^\s*set_(input|output)_delay\b' $< >$@.part
	! grep -Eq 'set_(input|output)_delay' $@.part
	mv $@.part $@

# Timing models, each mode and corner in OpenROAD sessions of its own: the
# model writer's model, then the boundary figures that it leaves out, then
# flow/model_boundary.py writes the view with derated setup and hold
# constraints and its min view with the shortest clock-to-output paths.
VIEW_MODEL = $(VIEWS_STAGE) mkdir -p $(VIEWS_MODELS_DIR) && $(VIEWS_ENV) VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$* \
	VIEWS_SDC=$(VIEWS_RESULTS)/7_views_$(1)_model.sdc VIEWS_OUT=$@ VIEWS_LIBRARY=$(FLOW_TOP)$(2)_$* \
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/7_2_views_$(1)_$*.log flow/views.tcl || { rm -f $@; exit 1; } $(VIEWS_STAGE_END)
# The slews (ns) that the boundary is timed at, for tables over the data
# inputs' transition and the clock pins' transition: 0 as the model
# writer's, then a chip's range. A timer reads between them linearly, and
# beyond the last from the last two.
VIEWS_INPUT_SLEWS = 0.0 0.1 0.3 0.8
VIEWS_CLOCK_SLEWS = 0.0 0.1 0.3
VIEW_BOUNDARY = $(VIEWS_STAGE) mkdir -p $(VIEWS_MODELS_DIR) && $(VIEWS_ENV) VIEWS_STEP=boundary VIEWS_MODE=$(1) VIEWS_CORNER=$* \
	VIEWS_INPUT_SLEWS="$(VIEWS_INPUT_SLEWS)" VIEWS_CLOCK_SLEWS="$(VIEWS_CLOCK_SLEWS)" \
	VIEWS_SDC=$(VIEWS_RESULTS)/7_views_$(1)_boundary.sdc VIEWS_OUT=$@.part \
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/7_5_views_$(1)_$*_boundary.log flow/views.tcl >/dev/null \
	&& mv $@.part $@ || { rm -f $@.part; exit 1; } $(VIEWS_STAGE_END)
VIEW_FINAL = load=$$(sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' constraints/$(1).sdc) \
	&& [ -n "$$load" ] || { echo "no set_load on all outputs in constraints/$(1).sdc"; exit 1; }; \
	$(PYTHON) flow/model_boundary.py --raw $(MODEL)$(2)_$*.raw.lib --boundary $(MODEL)$(2)_$*.boundary.tsv \
	--load $$load --out $@ --out-min $(VIEW)$(2)_$*_min.lib >$(VIEWS_LOGS)/7_6_views_$(1)_$*_models.log 2>&1 \
	&& cat $(VIEWS_LOGS)/7_6_views_$(1)_$*_models.log \
	|| { cat $(VIEWS_LOGS)/7_6_views_$(1)_$*_models.log; rm -f $@ $(VIEW)$(2)_$*_min.lib; exit 1; }

$(VIEW_CORNERS:%=$(MODEL)_%.raw.lib): $(MODEL)_%.raw.lib: $(VIEW)_%.spef $(VIEWS_RESULTS)/7_views_func_model.sdc \
		$(VIEWS_DB) flow/common.tcl flow/views.tcl
	$(call VIEW_MODEL,func,)

$(VIEW_CORNERS:%=$(MODEL)_shift_%.raw.lib): $(MODEL)_shift_%.raw.lib: $(VIEW)_%.spef $(VIEWS_RESULTS)/7_views_shift_model.sdc \
		$(VIEWS_DB) flow/common.tcl flow/views.tcl
	$(call VIEW_MODEL,shift,_shift)

$(VIEW_CORNERS:%=$(MODEL)_%.boundary.tsv): $(MODEL)_%.boundary.tsv: $(VIEW)_%.spef $(VIEWS_RESULTS)/7_views_func_boundary.sdc \
		$(VIEWS_DB) flow/common.tcl flow/views.tcl flow/model_boundary.tcl
	$(call VIEW_BOUNDARY,func)

$(VIEW_CORNERS:%=$(MODEL)_shift_%.boundary.tsv): $(MODEL)_shift_%.boundary.tsv: $(VIEW)_%.spef $(VIEWS_RESULTS)/7_views_shift_boundary.sdc \
		$(VIEWS_DB) flow/common.tcl flow/views.tcl flow/model_boundary.tcl
	$(call VIEW_BOUNDARY,shift)

$(VIEWS_FUNC_MODELS): $(VIEW)_%.lib: $(MODEL)_%.raw.lib $(MODEL)_%.boundary.tsv flow/model_boundary.py flow/check_views.py
	$(call VIEW_FINAL,func,)

$(VIEWS_SHIFT_MODELS): $(VIEW)_shift_%.lib: $(MODEL)_shift_%.raw.lib $(MODEL)_shift_%.boundary.tsv flow/model_boundary.py flow/check_views.py
	$(call VIEW_FINAL,shift,_shift)

# flow/model_boundary.py must fail, writing nothing, on a copy of the fast
# figures that has lost cmd_valid's rising hold figure, whose first
# shortest clock-to-output path is made longer than its longest, and whose
# second longest path is made 0.1 ns longer than the model's table (each at
# clock slew 0); and on a copy with one figure too few for the slews
VIEWS_BOUNDARY_FAULT = $(VIEWS_RESULTS)/views_boundary_fault
views-boundary-fault:
	rm -rf $(VIEWS_BOUNDARY_FAULT) && mkdir -p $(VIEWS_BOUNDARY_FAULT)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "check" && $$2 == "cmd_valid" && $$3 == "clk" && $$4 == "rise" && $$5 == "hold" { next } \
		$$1 == "output" && n == 0 { split($$6, l, ","); k = index($$5, ","); $$5 = (l[1] + 1) substr($$5, k); n = 1; print; next } \
		$$1 == "output" && n == 1 { split($$6, l, ","); k = index($$6, ","); $$6 = (l[1] + 0.1) substr($$6, k); n = 2 } { print }' \
		$(MODEL)_fast.boundary.tsv >$(VIEWS_BOUNDARY_FAULT)/fault.tsv
	! cmp -s $(MODEL)_fast.boundary.tsv $(VIEWS_BOUNDARY_FAULT)/fault.tsv
	! $(PYTHON) flow/model_boundary.py --raw $(MODEL)_fast.raw.lib --boundary $(VIEWS_BOUNDARY_FAULT)/fault.tsv --load 0.010 \
		--out $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast.lib --out-min $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast_min.lib \
		>$(VIEWS_BOUNDARY_FAULT)/check.log 2>&1
	cat $(VIEWS_BOUNDARY_FAULT)/check.log
	grep -x "model boundary: cmd_valid hold rise to clk: no derated figure" $(VIEWS_BOUNDARY_FAULT)/check.log
	grep -E "^model boundary: .* from clk: shortest [0-9.]+ ns over longest [0-9.]+ ns at a clock slew of 0.000 ns$$" $(VIEWS_BOUNDARY_FAULT)/check.log
	grep -E "^model boundary: .* from clk: the model's [0-9.]+ ns at [0-9.]+ pF under the longest path's [0-9.]+ ns$$" \
		$(VIEWS_BOUNDARY_FAULT)/check.log
	grep -x "model boundary: FAIL" $(VIEWS_BOUNDARY_FAULT)/check.log
	test ! -e $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast.lib && test ! -e $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast_min.lib
	# and on a copy whose first constraint has lost its figure at the last
	# clock slew
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "check" && !n { sub(/,[^,]*$$/, "", $$6); n = 1 } { print }' \
		$(MODEL)_fast.boundary.tsv >$(VIEWS_BOUNDARY_FAULT)/slews.tsv
	! cmp -s $(MODEL)_fast.boundary.tsv $(VIEWS_BOUNDARY_FAULT)/slews.tsv
	! $(PYTHON) flow/model_boundary.py --raw $(MODEL)_fast.raw.lib --boundary $(VIEWS_BOUNDARY_FAULT)/slews.tsv --load 0.010 \
		--out $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast.lib --out-min $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast_min.lib \
		>$(VIEWS_BOUNDARY_FAULT)/slews.log 2>&1
	cat $(VIEWS_BOUNDARY_FAULT)/slews.log
	grep -E "^model boundary: .*slews.tsv:3: does not parse: " $(VIEWS_BOUNDARY_FAULT)/slews.log
	grep -x "model boundary: FAIL" $(VIEWS_BOUNDARY_FAULT)/slews.log
	test ! -e $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast.lib && test ! -e $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast_min.lib
	# and on a copy of the model writer's model with an attribute between
	# the timing groups of hresetn, which then cannot be put in order
	awk '/pin\("hresetn"\)/ { p = 1 } p && /^      }$$/ && !n { print; print "      max_capacitance : 1.0;"; n = 1; next } { print }' \
		$(MODEL)_fast.raw.lib >$(VIEWS_BOUNDARY_FAULT)/order.lib
	! cmp -s $(MODEL)_fast.raw.lib $(VIEWS_BOUNDARY_FAULT)/order.lib
	! $(PYTHON) flow/model_boundary.py --raw $(VIEWS_BOUNDARY_FAULT)/order.lib --boundary $(MODEL)_fast.boundary.tsv --load 0.010 \
		--out $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast.lib --out-min $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast_min.lib \
		>$(VIEWS_BOUNDARY_FAULT)/order.log 2>&1
	cat $(VIEWS_BOUNDARY_FAULT)/order.log
	grep -x "model boundary: .*order.lib: the timing groups of pin hresetn do not stand together" $(VIEWS_BOUNDARY_FAULT)/order.log
	grep -x "model boundary: FAIL" $(VIEWS_BOUNDARY_FAULT)/order.log
	test ! -e $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast.lib && test ! -e $(VIEWS_BOUNDARY_FAULT)/$(FLOW_TOP)_fast_min.lib

# A chip-level antenna check with the abstract (flow/chip_antenna.tcl): a
# chip of the block alone, one chip input routed into one of its pins, and
# check_antennas. A long wire into cmd_valid (no diode inside) must violate
# and a short one not; a long wire into scan_mode, whose net inside has a
# diode, must not; and a short wire into ahb_hwdata[8] passes although the
# pin's own metal would take it over 200 (the check reads the pin's gate
# and diffusion areas but not its metal; see the hand-off notes).
CHIP_ANTENNA_DIR = $(VIEWS_RESULTS)/chip_antenna
CHIP_ANTENNA_CASES = cmd_valid:700:1 cmd_valid:60:0 scan_mode:700:0 ahb_hwdata[8]:60:0
CHIP_ANTENNA_ONE = CA_LEF=$$lef CA_PIN=$${case%%:*} CA_LEN=$$(echo $$case | cut -d: -f2) CA_EXPECT=$${case\#\#*:} \
	CA_OUT=$$dir/$$n $(VIEWS_OPENROAD) flow/chip_antenna.tcl >$$dir/$$n.log 2>&1
.PHONY: views-chip-antenna views-chip-antenna-fault
views-chip-antenna:
	@rm -rf $(CHIP_ANTENNA_DIR) && mkdir -p $(CHIP_ANTENNA_DIR); lef=$(VIEW).lef; dir=$(CHIP_ANTENNA_DIR); \
	fail=0; n=0; for case in $(CHIP_ANTENNA_CASES); do n=$$((n + 1)); \
		$(CHIP_ANTENNA_ONE) || fail=1; \
		grep -E '^chip antenna: ' $$dir/$$n.log || { echo "chip antenna: $$case: no result line: FAIL"; fail=1; }; \
	done; if [ $$fail = 0 ]; then echo "chip antenna: pass"; else echo "chip antenna: FAIL"; fi; exit $$fail

# The first case must fail on a copy of the abstract whose cmd_valid has
# lost its gate area
views-chip-antenna-fault:
	@rm -rf $(CHIP_ANTENNA_DIR)_fault && mkdir -p $(CHIP_ANTENNA_DIR)_fault; dir=$(CHIP_ANTENNA_DIR)_fault; \
	lef=$$dir/$(FLOW_TOP).lef; sed '/^  PIN cmd_valid$$/,/^  END cmd_valid$$/{/ANTENNAGATEAREA/d}' $(VIEW).lef >$$lef; \
	! cmp -s $(VIEW).lef $$lef || exit 1; case=cmd_valid:700:1; n=1; \
	! $(CHIP_ANTENNA_ONE) || exit 1; cat $$dir/$$n.log | grep -E '^chip antenna: '; \
	grep -qE "^chip antenna: cmd_valid: .*no gate area on the pin in the abstract, expected 1 violating net\(s\): FAIL$$" $$dir/$$n.log

# A chip with the abstract inside (flow/chip_route.tcl): a chip port on the
# die edge for each signal pin, CHIP_ROUTE_MARGIN um from the block on the
# block's own tracks, every net routed by the global and detailed routers.
# It fails on any router violation or unrouted net. Not part of make
# signoff; see the hand-off notes.
CHIP_ROUTE_DIR = $(VIEWS_RESULTS)/chip_route
CHIP_ROUTE_MARGIN ?= 100.8
CHIP_ROUTE = CR_MARGIN=$(CHIP_ROUTE_MARGIN) $(VIEWS_OPENROAD) flow/chip_route.tcl
.PHONY: views-chip-route views-chip-route-fault
views-chip-route:
	@test -f $(VIEW).lef || { echo "chip route: $(VIEW).lef is missing"; exit 1; }
	@rm -rf $(CHIP_ROUTE_DIR) && mkdir -p $(CHIP_ROUTE_DIR)
	@CR_LEF=$(VIEW).lef CR_OUT=$(CHIP_ROUTE_DIR) $(CHIP_ROUTE) >$(CHIP_ROUTE_DIR)/chip_route.log 2>&1; status=$$?; \
	grep -E '^chip route: ' $(CHIP_ROUTE_DIR)/chip_route.log || { echo "chip route: no result line: FAIL"; exit 1; }; exit $$status

# The check must fail on a copy of the abstract whose cmd_valid pin stands
# on cmd_ready's place, which the chip cannot reach apart
views-chip-route-fault:
	@test -f $(VIEW).lef || { echo "chip route: $(VIEW).lef is missing"; exit 1; }
	@rm -rf $(CHIP_ROUTE_DIR)_fault && mkdir -p $(CHIP_ROUTE_DIR)_fault; dir=$(CHIP_ROUTE_DIR)_fault; \
	ready=$$(sed -n '/^  PIN cmd_ready$$/,/^  END cmd_ready$$/s/^ *RECT *\(.*\) ;$$/\1/p' $(VIEW).lef); \
	[ -n "$$ready" ] || { echo "chip route fault: no shape of cmd_ready in $(VIEW).lef"; exit 1; }; \
	sed "/^  PIN cmd_valid$$/,/^  END cmd_valid$$/s/^\( *RECT *\).* ;$$/\1$$ready ;/" $(VIEW).lef >$$dir/$(FLOW_TOP).lef; \
	! cmp -s $(VIEW).lef $$dir/$(FLOW_TOP).lef || exit 1; \
	! CR_LEF=$$dir/$(FLOW_TOP).lef CR_OUT=$$dir $(CHIP_ROUTE) >$$dir/chip_route.log 2>&1 || exit 1; \
	grep -E '^chip route: ' $$dir/chip_route.log; \
	grep -qE '^chip route: .*: FAIL$$' $$dir/chip_route.log

# Each min view is written with its view
$(VIEWS_FUNC_MIN): $(VIEW)_%_min.lib: $(VIEW)_%.lib
	@test -s $@ || { echo "$@ was not written with $<"; rm -f $<; exit 1; }

$(VIEWS_SHIFT_MIN): $(VIEW)_shift_%_min.lib: $(VIEW)_shift_%.lib
	@test -s $@ || { echo "$@ was not written with $<"; rm -f $<; exit 1; }

# Boundary timing of every timing model against the flat block it was
# written from (flow/views_flat.py, flow/views_flat.tcl): for each mode and
# corner, the worst setup and hold slack through each data port, with input
# and output delays of 0 and propagated clocks, once on the netlist with the
# view's SPEF and once on the model in a wrapper. It fails where the model's
# slack is off the flat one by more than 20 ps or 2% of the path. Not part
# of make signoff; see the hand-off notes for what it found.
VIEWS_FLAT_DIR = $(VIEWS_RESULTS)/views_flat
VF_BOUNDARY = views
VF_NAME_views = views flat
VF_NAME_chip = views flat chip
VF_NAME_chip_heavy = views flat chip heavy
VIEWS_FLAT_ENV = $(VIEWS_ENV) FLOW_TOP=$(FLOW_TOP) VF_BOUNDARY=$(VF_BOUNDARY)
VF_SUFFIX_func =
VF_SUFFIX_shift = _shift
.PHONY: views-flat views-flat-fault
views-flat:
	@mkdir -p $(VIEWS_FLAT_DIR); rm -f $(VIEWS_FLAT_DIR)/summary.txt; fail=0; \
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		out=$(VIEWS_FLAT_DIR)/$${mode}_$$corner; mkdir -p $$out; \
		model=$(VIEW)$$( [ $$mode = shift ] && echo _shift )_$$corner.lib; model_min=$${model%.lib}_min.lib; \
		$(call VIEWS_FLAT_ONE) >>$(VIEWS_FLAT_DIR)/summary.txt 2>&1 || fail=1; \
	done; done; cat $(VIEWS_FLAT_DIR)/summary.txt; \
	if [ $$fail = 0 ]; then echo "$(VF_NAME_$(VF_BOUNDARY)): pass"; else echo "$(VF_NAME_$(VF_BOUNDARY)): FAIL"; fi; exit $$fail

# The same comparison at a chip's boundary conditions (flow/views_flat.tcl):
# the specification's driver through 50 fF on each data input, 50 fF on each
# output, a slew of 0.15 ns at the clock ports. Not part of make signoff; see
# the hand-off notes for what it found.
.PHONY: views-flat-chip
views-flat-chip:
	$(MAKE) views-flat VF_BOUNDARY=chip VIEWS_FLAT_DIR=$(VIEWS_RESULTS)/views_flat_chip

# A second chip point with both slews larger at once: sg13g2_buf_2 through
# 200 fF on each data input, 150 fF on each output, 0.25 ns at the clock
# ports. Not part of make signoff.
.PHONY: views-flat-chip-heavy
views-flat-chip-heavy:
	$(MAKE) views-flat VF_BOUNDARY=chip_heavy VIEWS_FLAT_DIR=$(VIEWS_RESULTS)/views_flat_chip_heavy

# One mode and corner; $$model, $$mode, $$corner and $$out come from the loop
VIEWS_FLAT_ONE = { $(PYTHON) flow/views_flat.py ports --model $$model --design $(FLOW_TOP) --out $$out \
	&& $(VIEWS_FLAT_ENV) VF_STEP=model VF_CORNER=$$corner VF_MODE=$$mode VF_MODEL=$$model VF_MODEL_MIN=$$model_min VF_PORTS=$$out/ports.tsv \
		VF_WRAPPER=$$out/wrapper.v VF_OUT=$$out/model.tsv sta -no_init -no_splash -exit flow/views_flat.tcl >$$out/model.log 2>&1 \
	&& $(VIEWS_FLAT_ENV) VF_STEP=flat VF_CORNER=$$corner VF_MODE=$$mode VF_MODEL=$$model VF_PORTS=$$out/ports.tsv \
		VF_NETLIST=$(VIEW).v VF_SPEF=$(VIEW)_$$corner.spef VF_OUT=$$out/flat.tsv sta -no_init -no_splash -exit flow/views_flat.tcl >$$out/flat.log 2>&1; \
	$(PYTHON) flow/views_flat.py compare --flat $$out/flat.tsv --model $$out/model.tsv --ports $$out/ports.tsv \
		--mode $$mode --name "$(VF_NAME_$(VF_BOUNDARY)) $$mode $$corner"; }

# The comparison must fail on a copy of the fast functional view whose
# clock-to-output arcs of pred_data[0] are 0.2 ns short, and name that port
# as the most optimistic output for setup
views-flat-fault:
	rm -rf $(VIEWS_FLAT_DIR)/fault && mkdir -p $(VIEWS_FLAT_DIR)/fault
	$(PYTHON) flow/views_flat.py shorten --model $(VIEW)_fast.lib --pin 'pred_data[0]' --by 0.2 \
		--out $(VIEWS_FLAT_DIR)/fault/$(FLOW_TOP)_fast.lib
	! cmp -s $(VIEW)_fast.lib $(VIEWS_FLAT_DIR)/fault/$(FLOW_TOP)_fast.lib
	out=$(VIEWS_FLAT_DIR)/fault; mode=func; corner=fast; model=$$out/$(FLOW_TOP)_fast.lib; model_min=$(VIEW)_fast_min.lib; \
		! $(call VIEWS_FLAT_ONE) >$(VIEWS_FLAT_DIR)/fault/compare.log 2>&1
	cat $(VIEWS_FLAT_DIR)/fault/compare.log
	grep -E "^views flat func fast: output setup: model - flat from .* to \+0\.2[0-9][0-9] ns \(pred_data\[0\]\)$$" \
		$(VIEWS_FLAT_DIR)/fault/compare.log
	grep -x "views flat func fast: FAIL" $(VIEWS_FLAT_DIR)/fault/compare.log
