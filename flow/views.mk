# Hand-off views of the final database. The GDS comes from the routing stage.
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DIR ?= $(FLOW_RESULTS)/views
VIEWS_SDC = $(FLOW_RESULTS)/7_views_model.sdc
VIEW_CORNERS = slow fast typ
VIEW = $(VIEWS_DIR)/$(FLOW_TOP)
VIEWS_LAYOUT = $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEW)_typ.spef
VIEWS = $(sort $(VIEWS_LAYOUT) $(VIEW).sdc $(VIEW_CORNERS:%=$(VIEW)_%.spef) $(VIEW_CORNERS:%=$(VIEW)_%.lib))
export VIEWS_DB VIEWS_DIR VIEWS_SDC

.PHONY: views
views: $(VIEWS)
	@missing=0; for view in $(VIEWS); do \
		if [ -s $$view ]; then echo "views: $$view"; else echo "views: $$view is missing or empty"; missing=1; fi; \
	done; exit $$missing

# Abstract, netlists and nominal parasitics
$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/common.tcl flow/views.tcl
	$(STAGE) mkdir -p $(VIEWS_DIR) && VIEWS_STEP=layout $(OPENROAD) -log $(FLOW_LOGS)/7_1_views_layout.log flow/views.tcl \
		|| { rm -f $(VIEWS_LAYOUT); exit 1; } $(STAGE_END)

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

# The timing models are written from a copy of the SDC without
# set_driving_cell. write_timing_model counts the input driver into every
# arc, and the chip adds its own driver again.
$(VIEWS_SDC): $(FLOW_SDC)
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell\b' $< >$@.part
	! grep -q 'set_driving_cell' $@.part
	mv $@.part $@

# Timing models, each corner in an OpenROAD session of its own
$(VIEW)_%.lib: $(VIEW)_%.spef $(VIEWS_DB) $(VIEWS_SDC) flow/common.tcl flow/views.tcl
	$(STAGE) VIEWS_STEP=model VIEWS_CORNER=$* $(OPENROAD) -log $(FLOW_LOGS)/7_2_views_$*.log flow/views.tcl \
		|| { rm -f $@; exit 1; } $(STAGE_END)

$(VIEW).sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
