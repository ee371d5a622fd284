# Checks of the finished layout that the sign-off command does not make: the slew, capacitance and fanout of every scene
# against the constraints' clock path limit, and the kit's DRC decks on cuts along the SRAMs' edges

.PHONY: design-rules design-rules-selftest drc-cuts drc-cuts-selftest

# Slew, capacitance and fanout of the finished layout in both modes at both corners, as the finish stage reports them
DESIGN_RULES_REPORTS = $(foreach scene,func_slow shift_slow func_fast shift_fast,$(FINISH_DIR)/reports/design_rules_$(scene).rpt)
design-rules: $(FINISH_DIR)/xcode.def
	python3 scripts/check_design_rules.py $(DESIGN_RULES_REPORTS)

# The check must fail on the same layout reported again with the clock path slew limit lowered to 0.2 ns
DESIGN_RULES_SELFTEST_DIR = $(BUILD)/design_rules_selftest
design-rules-selftest: $(FINISH_DIR)/xcode.def
	@rm -rf $(DESIGN_RULES_SELFTEST_DIR) && mkdir -p $(DESIGN_RULES_SELFTEST_DIR)
	STAGE_DIR=$(DESIGN_RULES_SELFTEST_DIR) INPUT_DB=$(FINISH_DIR)/xcode.odb SPEF=$(FINISH_DIR)/xcode.spef CLOCK_SLEW=0.2 FLOW_DIR=flow \
	$(LAYOUT_CHECK_CMD) tests/checks/design_rules_tight.tcl > $(DESIGN_RULES_SELFTEST_DIR)/tight.log 2>&1 \
	    || { tail -5 $(DESIGN_RULES_SELFTEST_DIR)/tight.log; exit 1; }
	@python3 scripts/check_design_rules.py $(DESIGN_RULES_SELFTEST_DIR)/design_rules_*.rpt > $(DESIGN_RULES_SELFTEST_DIR)/check.txt; \
	    status=$$?; tail -3 $(DESIGN_RULES_SELFTEST_DIR)/check.txt; \
	    test $$status -eq 1 && grep -q '^design-rules: func_slow: slew .* over the limit of 0.2$$' $(DESIGN_RULES_SELFTEST_DIR)/check.txt \
	    && echo "design-rules self-test: PASS, the check failed at the lowered clock path limit" \
	    || { echo "design-rules self-test: FAIL, the check passed the lowered clock path limit"; exit 1; }

# The kit's main DRC deck and its extra rules on cuts 6 um wide along every edge of the SRAMs in the merged GDS
DRC_CUTS = $(CHECK_PIN) python3 scripts/drc_cuts.py --threads $(CHECK_THREADS)
drc-cuts: $(FINISH_DIR)/xcode.gds
	$(DRC_CUTS) --gds $< --top $(TOP) --out $(BUILD)/drc_cuts

# The same check must fail on two of the kit's SRAMs abutted top edge to top edge, with NW.b and M2.b, and pass on the
# two 2 um apart, as the floorplan sets them
DRC_CUTS_SELFTEST_DIR = $(BUILD)/drc_cuts_selftest
DRC_CUTS_MACRO = RM_IHPSG13_2P_256x16_c2_bm_bist
drc-cuts-selftest:
	@rm -rf $(DRC_CUTS_SELFTEST_DIR) && mkdir -p $(DRC_CUTS_SELFTEST_DIR)
	@for gap in 0 2; do \
	    klayout -b -rd gds=$(KIT)/sg13g2_sram/gds/$(DRC_CUTS_MACRO).gds -rd cell=$(DRC_CUTS_MACRO) -rd gap=$$gap \
	        -rd out=$(DRC_CUTS_SELFTEST_DIR)/pair$$gap.gds -r scripts/drc_cuts_pair.py || exit 1; \
	done
	@$(DRC_CUTS) --gds $(DRC_CUTS_SELFTEST_DIR)/pair0.gds --top PAIR --out $(DRC_CUTS_SELFTEST_DIR)/abutted > $(DRC_CUTS_SELFTEST_DIR)/abutted.txt; \
	    status=$$?; grep -E '^(drc-cuts: (NW|M2)\.|FAIL|PASS)' $(DRC_CUTS_SELFTEST_DIR)/abutted.txt; \
	    test $$status -eq 1 && grep -q '^drc-cuts: NW\.b: ' $(DRC_CUTS_SELFTEST_DIR)/abutted.txt && grep -q '^drc-cuts: M2\.b: ' $(DRC_CUTS_SELFTEST_DIR)/abutted.txt \
	    || { echo "drc-cuts self-test: FAIL, the abutted pair did not fail on NW.b and M2.b"; exit 1; }
	@$(DRC_CUTS) --gds $(DRC_CUTS_SELFTEST_DIR)/pair2.gds --top PAIR --out $(DRC_CUTS_SELFTEST_DIR)/apart > $(DRC_CUTS_SELFTEST_DIR)/apart.txt; \
	    status=$$?; tail -1 $(DRC_CUTS_SELFTEST_DIR)/apart.txt; \
	    test $$status -eq 0 || { echo "drc-cuts self-test: FAIL, the pair 2 um apart did not pass"; exit 1; }
	@echo "drc-cuts self-test: PASS, the abutted pair failed on NW.b and M2.b and the pair 2 um apart passed"
