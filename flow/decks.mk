# The kit's own KLayout decks on a block's GDS, beyond what sign-off runs.
# Not part of make signoff or CI: on the full block each antenna deck takes
# about 20 minutes and the DRC over 3 hours, most of it the extra rules on
# one core (record *The kit's full decks on rel-2*).
# DECKS_LEVEL=eco judges the ECO block's GDS.
#
#   make drc-full        the kit's DRC with its extra rules (sign-off leaves
#                        them out over 10,000 cells), without the density
#                        rules (a chip's, after its fill) and without the
#                        recommended rules (no rule of the kit's to meet)
#   make antenna-kit     the kit's antenna deck as it is
#   make antenna-strict  the kit's antenna deck with a diffusion counted as
#                        protection only from the layer on which it joins
#                        the gate's net, as the metal stack is made from the
#                        bottom up; the kit's deck counts it on every layer
#                        once any layer joins it
#
# flow/deck_report.py counts the markers and fails on any in the block's own
# layout (see there for the kit's SRAM macros). The decks are read from the
# kit at each run; the strict deck is a copy written into the build folder
# by the three substitutions below, each of which must apply exactly once.
DECKS_LEVEL ?= frozen
ifeq ($(DECKS_LEVEL),eco)
DECKS_GDS ?= $(ECO_RESULTS)/6_final.gds
else
DECKS_GDS ?= $(FLOW_RESULTS)/6_final.gds
endif
DECKS_TOP ?= $(FLOW_TOP)
DECKS_DIR ?= $(BUILD)/decks/$(DECKS_LEVEL)
DECKS_PROCESSES ?= 6
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DECK_REPORT = $$PYTHON_EXE flow/deck_report.py --gds $(DECKS_GDS) --top $(DECKS_TOP)

.PHONY: drc-full antenna-kit antenna-strict decks-fault

drc-full:
	@test -f $(DECKS_GDS) || { echo "drc full: $(DECKS_GDS) is missing"; exit 1; }
	rm -rf $(DECKS_DIR)/drc_full && mkdir -p $(DECKS_DIR)/drc_full
	python3 $(KIT_DRC)/run_drc.py --path=$(abspath $(DECKS_GDS)) --topcell=$(DECKS_TOP) --mp=$(DECKS_PROCESSES) \
		--run_dir=$(abspath $(DECKS_DIR))/drc_full --no_density --no_recommended >$(DECKS_DIR)/drc_full.log 2>&1; \
	status=$$?; echo "kit DRC runner exit status $$status (1 also on markers inside the kit's macros)"
	! grep -E "generated an exception|Traceback|did not generate any result" $(DECKS_DIR)/drc_full.log
	logs=$$(ls $(DECKS_DIR)/drc_full/*.log | grep -v '/drc_run_' | wc -l); \
	done=$$(grep -l "KLayout DRC run for .* completed in" $(DECKS_DIR)/drc_full/*.log | wc -l); \
	echo "kit DRC: $$done of $$logs rule sets completed"; [ $$logs -gt 30 ] && [ $$done = $$logs ]
	grep -q "KLayout DRC run for maximum ruleSet completed in" $(DECKS_DIR)/drc_full/*_sg13g2_maximal.log
	$(DECK_REPORT) --kind drc --name "drc full $(DECKS_LEVEL)" --out $(DECKS_DIR)/drc_full.txt \
		$(DECKS_DIR)/drc_full/*_full.lyrdb

antenna-kit:
	@test -f $(DECKS_GDS) || { echo "antenna kit: $(DECKS_GDS) is missing"; exit 1; }
	rm -rf $(DECKS_DIR)/antenna_kit && mkdir -p $(DECKS_DIR)/antenna_kit
	klayout -b -r $(KIT_DRC)/rule_decks/antenna.drc -rd input=$(abspath $(DECKS_GDS)) -rd topcell=$(DECKS_TOP) \
		-rd report=$(abspath $(DECKS_DIR))/antenna_kit/antenna.lyrdb >$(DECKS_DIR)/antenna_kit.log 2>&1 \
		|| { tail -20 $(DECKS_DIR)/antenna_kit.log; exit 1; }
	$(DECK_REPORT) --kind antenna --name "antenna kit $(DECKS_LEVEL)" --out $(DECKS_DIR)/antenna_kit.txt \
		$(DECKS_DIR)/antenna_kit/antenna.lyrdb

STRICT_DECK = $(DECKS_DIR)/antenna_strict/antenna_strict.drc
antenna-strict:
	@test -f $(DECKS_GDS) || { echo "antenna strict: $(DECKS_GDS) is missing"; exit 1; }
	rm -rf $(DECKS_DIR)/antenna_strict && mkdir -p $(DECKS_DIR)/antenna_strict
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_DRC)/rule_decks/antenna.drc >$(STRICT_DECK)
	[ "$$(diff $(KIT_DRC)/rule_decks/antenna.drc $(STRICT_DECK) | grep -c '^>')" = 4 ]
	[ "$$(grep -c "put('has_diode', 0)" $(STRICT_DECK))" = 1 ]
	[ "$$(grep -c '{ "d" => diode, var => eval(layer.to_s) }' $(STRICT_DECK))" = 1 ]
	[ "$$(grep -c "area(d) > 0.16 ? 0 : area(#{var}) / area" $(STRICT_DECK))" = 1 ]
	klayout -b -r $(STRICT_DECK) -rd input=$(abspath $(DECKS_GDS)) -rd topcell=$(DECKS_TOP) \
		-rd report=$(abspath $(DECKS_DIR))/antenna_strict/antenna.lyrdb >$(DECKS_DIR)/antenna_strict.log 2>&1 \
		|| { tail -20 $(DECKS_DIR)/antenna_strict.log; exit 1; }
	$(DECK_REPORT) --kind antenna --name "antenna strict $(DECKS_LEVEL)" --out $(DECKS_DIR)/antenna_strict.txt \
		$(DECKS_DIR)/antenna_strict/antenna.lyrdb

# Each of the three must fail on a small layout of our own
# (flow/deck_fault_gds.py): a Metal2 wire 0.10 um wide, under the 0.20 um of
# rule M2.a, and a gate of 0.065 um2 whose only diffusion-free net carries
# 100 um2 of Metal2 (ratio 1538 against 200).
DECKS_FAULT_DIR = $(BUILD)/decks/fault
decks-fault:
	rm -rf $(DECKS_FAULT_DIR) && mkdir -p $(DECKS_FAULT_DIR)
	$$PYTHON_EXE flow/deck_fault_gds.py $(DECKS_FAULT_DIR)/fault.gds
	! $(MAKE) --no-print-directory drc-full DECKS_GDS=$(DECKS_FAULT_DIR)/fault.gds DECKS_TOP=fault \
		DECKS_DIR=$(DECKS_FAULT_DIR) DECKS_LEVEL=fault >$(DECKS_FAULT_DIR)/drc_full_make.log 2>&1
	grep -E "^drc full fault: M2.a 1 markers in the block's own layout$$" $(DECKS_FAULT_DIR)/drc_full.txt
	grep -x "drc full fault: FAIL" $(DECKS_FAULT_DIR)/drc_full.txt
	! $(MAKE) --no-print-directory antenna-kit DECKS_GDS=$(DECKS_FAULT_DIR)/fault.gds DECKS_TOP=fault \
		DECKS_DIR=$(DECKS_FAULT_DIR) DECKS_LEVEL=fault >$(DECKS_FAULT_DIR)/antenna_kit_make.log 2>&1
	grep -E "^antenna kit fault: net with cumulative ratio 15[0-9][0-9]\.[0-9] " $(DECKS_FAULT_DIR)/antenna_kit.txt
	grep -x "antenna kit fault: FAIL" $(DECKS_FAULT_DIR)/antenna_kit.txt
	! $(MAKE) --no-print-directory antenna-strict DECKS_GDS=$(DECKS_FAULT_DIR)/fault.gds DECKS_TOP=fault \
		DECKS_DIR=$(DECKS_FAULT_DIR) DECKS_LEVEL=fault >$(DECKS_FAULT_DIR)/antenna_strict_make.log 2>&1
	grep -E "^antenna strict fault: net with cumulative ratio 15[0-9][0-9]\.[0-9] " $(DECKS_FAULT_DIR)/antenna_strict.txt
	grep -x "antenna strict fault: FAIL" $(DECKS_FAULT_DIR)/antenna_strict.txt
	@echo "decks fault: the three checks fail on the fault layout"
