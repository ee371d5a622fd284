# xcode build

THREADS ?= 8
TOP = xcode
COMPACT_BLOCKS ?= 16
DESIGN_JSON ?= design.json
BUILD = build

include tools/tools.mk

# Kit: the platform's standard cells, which sign-off reads, and the kit's SRAMs
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)

# Design
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(error $(DESIGN_JSON) lists the RTL files and is missing))
FLOW_SETTINGS = flow/settings.tcl
# A second settings file, read after the first, for trial runs of the layout stages; empty in the committed flow
FLOW_TRIAL ?=
FUNC_SDC = constraints/xcode_func.sdc
SHIFT_SDC = constraints/xcode_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/xcode_common.sdc
NORTH_PINS = 1055

# Extraction of the routed layout in the open tool that sign-off uses
EXTRACT_CMD = $(PIN) openroad -no_init -exit

export THREADS TOP TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS PLATFORM_DIR FLOW_SETTINGS FLOW_TRIAL FUNC_SDC SHIFT_SDC EXTRACT_CMD

SYNTH_DIR ?= $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
FINISH_DIR = $(BUILD)/finish
VIEWS_DIR = $(BUILD)/views

.PHONY: all synth floorplan place route-check cts route trunk-draw trunk-kept signoff-record trunk-search-compare trunk-search-compare-selftest eco finish image-final views power-sources current-density current-density-selftest signoff trunk-report-listed trunk-report check-trunk-selftest image check-floorplan early trial-synth clean-flow FORCE
all: place

synth: $(SYNTH_DIR)/xcode.v
floorplan: $(FLOORPLAN_DIR)/xcode.odb
place: $(PLACE_DIR)/xcode.def

# Each stage restarts only when the hash of its inputs' content changes
define stage_key
	@mkdir -p $(@D)/reports
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk flow/cells.tcl $(SDC_FILES) $(SLOW_LIBS)
$(SYNTH_DIR)/key: FORCE
	$(call stage_key,$(SYNTH_INPUTS),$(TOOL_VERSIONS) COMPACT_BLOCKS=$(COMPACT_BLOCKS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(SYNTH_DIR)/xcode.v: $(SYNTH_DIR)/key
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) COMPACT_BLOCKS=$(COMPACT_BLOCKS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^logic|^register|^clock_gate|^buffer|^tie|^macro|^cells_|_area_um2' $(SYNTH_DIR)/synth.log

# Trial synthesis of both compaction widths
trial-synth:
	$(MAKE) synth COMPACT_BLOCKS=8 SYNTH_DIR=$(BUILD)/trial/compact_8
	$(MAKE) synth COMPACT_BLOCKS=16 SYNTH_DIR=$(BUILD)/trial/compact_16
	@grep -H cells_without_buffers_and_ties $(BUILD)/trial/compact_*/reports/area.txt

# Floorplan: outline, SRAM block, pins, grid
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/read_design.tcl flow/region_density.tcl flow/pin_order.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) \
                   $(SDC_FILES) tools/tools.mk $(SYNTH_DIR)/xcode.v $(SYNTH_DIR)/reports/area.txt
$(FLOORPLAN_DIR)/key: $(SYNTH_DIR)/xcode.v FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(FLOORPLAN_DIR)/xcode.odb: $(FLOORPLAN_DIR)/key
	python3 flow/pin_order.py $(SYNTH_DIR)/xcode.v $(FLOORPLAN_DIR)/pin_order.txt --expect-north $(NORTH_PINS) \
	    | tee $(FLOORPLAN_DIR)/reports/pin_order.txt
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/xcode.v SYNTH_AREA_REPORT=$(SYNTH_DIR)/reports/area.txt \
	PIN_ORDER=$(FLOORPLAN_DIR)/pin_order.txt \
	$(PNR_CMD) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^(Outline|SRAM block|Grid|worst region)' $(FLOORPLAN_DIR)/floorplan.log

# Placement: scan swap, timing-driven global placement, repair, legalization
PLACE_INPUTS = flow/place.tcl flow/read_design.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/tie_fanout.tcl flow/spares.tcl flow/region_density.tcl $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) \
               $(SDC_FILES) tools/tools.mk $(FLOORPLAN_DIR)/xcode.odb
$(PLACE_DIR)/key: $(FLOORPLAN_DIR)/xcode.odb FORCE
	$(call stage_key,$(PLACE_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS) $(OPT_CONFIG_ARGS))

$(PLACE_DIR)/xcode.def: $(PLACE_DIR)/key
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/xcode.odb REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" OPT_CONFIG_ARGS="$(OPT_CONFIG_ARGS)" \
	$(PNR_CMD) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(Scan swap|Scan chain|Placement|Design area|worst region)' $(PLACE_DIR)/place.log

# Global route of the placed design, which judges a floorplan or placement before the clock tree
# ROUTE_CHECK_STAGE=cts checks the clock-tree layout instead
ROUTE_CHECK_STAGE ?= place
ROUTE_CHECK_DIR = $(BUILD)/$(ROUTE_CHECK_STAGE)
route-check: $(ROUTE_CHECK_DIR)/route_check.txt
$(ROUTE_CHECK_DIR)/route_check.txt: $(ROUTE_CHECK_DIR)/xcode.def flow/route_check.tcl
	STAGE_DIR=$(ROUTE_CHECK_DIR) INPUT_DB=$(ROUTE_CHECK_DIR)/xcode.odb \
	$(PNR_CMD) flow/route_check.tcl > $(ROUTE_CHECK_DIR)/route_check.log 2>&1 || { tail -20 $(ROUTE_CHECK_DIR)/route_check.log; exit 1; }
	grep '^Route check' $(ROUTE_CHECK_DIR)/route_check.log | tee $@

# Clock trees, SRAM clock taps, repair in both modes at both corners
CTS_INPUTS = flow/cts.tcl flow/read_design.tcl scripts/trunk_masters.py scripts/trunk_report.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) tools/tools.mk $(PLACE_DIR)/xcode.odb flow/cts_crossing.tcl flow/gate_place.tcl
cts: $(CTS_DIR)/xcode.def
$(CTS_DIR)/key: $(PLACE_DIR)/xcode.def FORCE
	$(call stage_key,$(CTS_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS) $(OPT_CONFIG_ARGS))

$(CTS_DIR)/xcode.def: $(CTS_DIR)/key
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/xcode.odb REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" OPT_CONFIG_ARGS="$(OPT_CONFIG_ARGS)" \
	$(PNR_CMD) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E '^Clock tree' $(CTS_DIR)/cts.log

# Trunk wiring drawn by script on the clock tree's layout, and checked alone before any signal net is routed: every
# trunk pin gets a stack, every trunk net is drawn, and wiring faults and router violations of the trunks must be 0
# (ROUTE_DIRTY=1 goes on past them). The drawn trunks' parasitics are extracted alone, for the estimates of the route.
TRUNK_LEFS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
# The drawing's path search, built from its C source
TRUNK_SEARCH = $(BUILD)/trunk_search/trunk_search.so
$(TRUNK_SEARCH): scripts/trunk_search.c
	@mkdir -p $(@D)
	$(CC) -O2 -Wall -Wextra -Werror -shared -fPIC -o $@ $<
define draw_trunks
	python3 scripts/trunk_prestack.py $(TRUNK_LEFS) --def $(CTS_DIR)/xcode.def --out $(1)/prestacked.def \
	    > $(1)/prestack.log || { tail -5 $(1)/prestack.log; exit 1; }
	@grep -E 'pin stacks|no clear track' $(1)/prestack.log
	$(PIN) python3 scripts/trunk_draw.py $(TRUNK_LEFS) --def $(1)/prestacked.def --out $(1)/drawn.def \
	    --search-library $(TRUNK_SEARCH) --trunks-out $(1)/trunks.def --report $(1)/reports/trunk_draw.txt > $(1)/draw.log; \
	    echo $$? > $(1)/draw.status; test $$(cat $(1)/draw.status) -le 1 || { tail -5 $(1)/draw.log; exit 1; }
	@grep -E 'drawn|missed' $(1)/draw.log
	STAGE_DIR=$(1) INPUT_DEF=$(1)/trunks.def \
	$(PNR_CMD) tools/trunk_draw_check.tcl > $(1)/check.log 2>&1 || { tail -20 $(1)/check.log; exit 1; }
	@grep '^Trunk draw' $(1)/check.log | tee $(1)/reports/check.txt
	@test $(2) = 1 || test $$(cat $(1)/draw.status) -eq 0 || { echo "trunk draw: nets missed, see $(1)/reports/trunk_draw.txt"; exit 1; }
	@test $(2) = 1 || grep -q '^Trunk draw: 0 wiring faults, 0 router violations, 0 antenna violations' $(1)/reports/check.txt \
	    || { echo "trunk draw: the drawn trunks are not clean"; exit 1; }
endef

# Global route, repair, antennas, fill and detailed route, from the clock tree's layout with every trunk net drawn and
# held as special wiring, which the router keeps as it is; the held nets' statements are put back for extraction
ROUTE_DIRTY ?= 0
ROUTE_INPUTS = flow/route.tcl flow/read_design.tcl flow/extract.tcl scripts/trunk_prestack.py scripts/trunk_stack.py scripts/trunk_masters.py \
               scripts/trunk_draw.py scripts/trunk_search.c tools/trunk_draw_check.tcl \
               scripts/trunk_report.py scripts/trunk_hold.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) tools/tools.mk \
               $(CTS_DIR)/xcode.def
route: $(ROUTE_DIR)/xcode.def
$(ROUTE_DIR)/key: $(CTS_DIR)/xcode.def FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS) $(OPT_CONFIG_ARGS) ROUTE_DIRTY=$(ROUTE_DIRTY))

$(ROUTE_DIR)/xcode.def: $(ROUTE_DIR)/key $(TRUNK_SEARCH)
	@mkdir -p $(ROUTE_DIR)/reports
	$(call draw_trunks,$(ROUTE_DIR),$(ROUTE_DIRTY))
	EXTRACT_DEF=$(ROUTE_DIR)/trunks.def EXTRACT_SPEF=$(ROUTE_DIR)/trunks.spef EXTRACT_RULES=$(PLATFORM_DIR)/$$(awk '$$2 == "extraction_rules" {print $$3}' $(FLOW_SETTINGS)) \
	$(EXTRACT_CMD) flow/extract.tcl > $(ROUTE_DIR)/trunks_extract.log 2>&1 || { tail -5 $(ROUTE_DIR)/trunks_extract.log; exit 1; }
	python3 scripts/trunk_hold.py hold $(TRUNK_LEFS) --def $(ROUTE_DIR)/drawn.def --held $(ROUTE_DIR)/held.json --out $(ROUTE_DIR)/held.def
	STAGE_DIR=$(ROUTE_DIR) INPUT_DEF=$(ROUTE_DIR)/held.def TRUNK_HELD=$(ROUTE_DIR)/held.json TRUNK_SPEF=$(ROUTE_DIR)/trunks.spef \
	REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" OPT_CONFIG_ARGS="$(OPT_CONFIG_ARGS)" ROUTE_DIRTY=$(ROUTE_DIRTY) \
	$(PNR_CMD) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E '^(Global route|Route)' $(ROUTE_DIR)/route.log

# The trunk drawing alone, as the route stage runs it, with its checks; it fails unless every trunk net is drawn clean
TRUNK_DRAW_DIR = $(BUILD)/trunk_draw
trunk-draw: $(TRUNK_DRAW_DIR)/reports/check.txt
$(TRUNK_DRAW_DIR)/reports/check.txt: $(CTS_DIR)/xcode.def scripts/trunk_prestack.py scripts/trunk_draw.py tools/trunk_draw_check.tcl $(TRUNK_SEARCH)
	@mkdir -p $(TRUNK_DRAW_DIR)/reports
	$(call draw_trunks,$(TRUNK_DRAW_DIR),0)

# The C search must draw what the search in Python draws: both draw the 400 shortest trunk nets of the drawing's input,
# and their DEFs must be the same; the self-test gives the C search another weight of its estimate, which must differ
TRUNK_COMPARE_DIR = $(BUILD)/trunk_compare
trunk_compare_draw = $(PIN) python3 scripts/trunk_draw.py $(TRUNK_LEFS) --def $(TRUNK_DRAW_DIR)/prestacked.def --nets 400 \
    --out $(TRUNK_COMPARE_DIR)/$(1).def --report $(TRUNK_COMPARE_DIR)/$(1).txt $(2) > $(TRUNK_COMPARE_DIR)/$(1).log \
    || { tail -5 $(TRUNK_COMPARE_DIR)/$(1).log; exit 1; }
trunk-search-compare: $(TRUNK_DRAW_DIR)/reports/check.txt $(TRUNK_SEARCH)
	@mkdir -p $(TRUNK_COMPARE_DIR)
	$(call trunk_compare_draw,python,)
	$(call trunk_compare_draw,native,--search-library $(TRUNK_SEARCH))
	@cmp -s $(TRUNK_COMPARE_DIR)/python.def $(TRUNK_COMPARE_DIR)/native.def \
	    && echo "trunk search: the C and Python searches drew the same 400 nets" \
	    || { echo "trunk search: the C and Python searches drew differently"; exit 1; }
trunk-search-compare-selftest: $(TRUNK_DRAW_DIR)/reports/check.txt $(TRUNK_SEARCH)
	@mkdir -p $(TRUNK_COMPARE_DIR)
	$(call trunk_compare_draw,python,)
	$(call trunk_compare_draw,greedy,--search-library $(TRUNK_SEARCH) --greed 1.3)
	@! cmp -s $(TRUNK_COMPARE_DIR)/python.def $(TRUNK_COMPARE_DIR)/greedy.def \
	    && echo "trunk search self-test: a search with another weight was found to draw differently" \
	    || { echo "trunk search self-test: the comparison found no difference"; exit 1; }

# ECO on the routed layout, with the trunks still held: timing repair on extracted parasitics; the trunks are then released
ECO_DIR = $(BUILD)/eco
ECO_INPUTS = flow/eco.tcl flow/read_design.tcl flow/extract.tcl scripts/trunk_hold.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) tools/tools.mk \
             $(ROUTE_DIR)/xcode.odb
eco: $(ECO_DIR)/xcode.def
$(ECO_DIR)/key: $(ROUTE_DIR)/xcode.def FORCE
	$(call stage_key,$(ECO_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS) $(OPT_CONFIG_ARGS))

$(ECO_DIR)/xcode.def: $(ECO_DIR)/key
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(ROUTE_DIR)/xcode.odb TRUNK_HELD=$(ROUTE_DIR)/held.json REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" OPT_CONFIG_ARGS="$(OPT_CONFIG_ARGS)" \
	$(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E '^ECO' $(ECO_DIR)/eco.log
	python3 scripts/trunk_hold.py release --def $(ECO_DIR)/xcode.def --held $(ROUTE_DIR)/held.json --out $(ECO_DIR)/released.def

# Finish, from the ECO's layout with the trunks released: the router's check, final layout, netlist, parasitics, timing
# reports and the merged GDS
FINISH_INPUTS = flow/finish.tcl flow/design_rules.tcl flow/clock_report.tcl flow/read_design.tcl scripts/gds_merge.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) \
                tools/tools.mk flow/extract.tcl $(ECO_DIR)/released.def
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds)
finish: $(FINISH_DIR)/xcode.gds
$(FINISH_DIR)/key: $(ECO_DIR)/xcode.def FORCE
	$(call stage_key,$(FINISH_INPUTS),$(TOOL_VERSIONS))

$(FINISH_DIR)/xcode.def: $(FINISH_DIR)/key
	STAGE_DIR=$(FINISH_DIR) INPUT_DEF=$(ECO_DIR)/released.def \
	$(PNR_CMD) flow/finish.tcl > $(FINISH_DIR)/finish.log 2>&1 || { tail -20 $(FINISH_DIR)/finish.log; exit 1; }
	@grep -E '^Finish' $(FINISH_DIR)/finish.log
	@for role in slow fast; do \
	    STAGE_DIR=$(FINISH_DIR) INPUT_DB=$(FINISH_DIR)/xcode.odb CLOCK_ROLE=$$role \
	    $(PNR_CMD) flow/clock_report.tcl > $(FINISH_DIR)/clock_report_$$role.log 2>&1 || { tail -20 $(FINISH_DIR)/clock_report_$$role.log; exit 1; }; \
	    grep -E '^Clock report' $(FINISH_DIR)/clock_report_$$role.log; \
	done

# The clock tree reports of a finished layout alone, by clock and by floorplan region, at both corners
.PHONY: clock-report
clock-report:
	@for role in slow fast; do \
	    STAGE_DIR=$(FINISH_DIR) INPUT_DB=$(FINISH_DIR)/xcode.odb CLOCK_ROLE=$$role \
	    $(PNR_CMD) flow/clock_report.tcl > $(FINISH_DIR)/clock_report_$$role.log 2>&1 || { tail -20 $(FINISH_DIR)/clock_report_$$role.log; exit 1; }; \
	    grep -E '^Clock report' $(FINISH_DIR)/clock_report_$$role.log; \
	done

$(FINISH_DIR)/xcode.gds: $(FINISH_DIR)/xcode.def
	QT_QPA_PLATFORM=offscreen klayout -zz -rd tech=$(KLAYOUT_TECH) -rd in_def=$< -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd top=$(TOP) -rd out=$@ -r scripts/gds_merge.py > $(FINISH_DIR)/gds.log 2>&1 \
	    || { tail -5 $(FINISH_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FINISH_DIR)/gds.log

# Layout picture of the finished design
image-final: $(FINISH_DIR)/xcode.png
$(FINISH_DIR)/xcode.png: $(FINISH_DIR)/xcode.def flow/image.tcl scripts/spare_marks.py
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/image.tcl > $(FINISH_DIR)/image.log 2>&1 || { tail -20 $(FINISH_DIR)/image.log; exit 1; }
	@echo "image: ringing the spare groups"
	marks="$$(python3 scripts/spare_marks.py --def $< --resolution 2.0 $$(identify -format '--width %w --height %h' $@))" \
	    && eval convert $@ $$marks $@

# Sign-off power sources where the chip's TopMetal2 straps cross the block's straps, generated from the finished DEF
POWER_WORKLOAD = test=workload,seed=1
power-sources: $(FINISH_DIR)/xcode.def
	python3 scripts/power_sources.py --def $< --layer TopMetal1 --pitch 75.6 --offset 37.8 \
	    --workload "$(POWER_WORKLOAD)" --out signoff/xcode.power.toml

# Workload power of a sign-off run by group and by unit, from the run's own layout, parasitics and toggle rates
POWER_RUN ?= $(SIGNOFF_DIR)
POWER_NAME ?= $(notdir $(POWER_RUN))
.PHONY: power-breakdown
power-breakdown:
	@test -f $(POWER_RUN)/report.json || { echo "power breakdown: no sign-off run in $(POWER_RUN)"; exit 1; }
	@mkdir -p $(BUILD)/power
	SIGNOFF_RUN=$(POWER_RUN) BREAKDOWN_TSV=$(BUILD)/power/$(POWER_NAME).tsv TYP_STD_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(PIN) openroad -no_init -threads 1 -exit flow/power_breakdown.tcl > $(BUILD)/power/$(POWER_NAME).log 2>&1 \
	    || { tail -5 $(BUILD)/power/$(POWER_NAME).log; exit 1; }
	python3 scripts/power_breakdown.py $(BUILD)/power/$(POWER_NAME).tsv --report $(POWER_RUN)/report.json --run $(POWER_NAME) \
	    | tee $(BUILD)/power/$(POWER_NAME).txt

# Hand-off views: GDS, LEF, netlist, SPEF, pin order, plain SDC of each mode with the derates of each corner apart,
# and Liberty models of both modes at the slow and fast corners, each in a session of its own
views: $(VIEWS_DIR)/done
VIEWS_WORK = $(BUILD)/views_work
VIEW_CORNER_slow = slow_1p08V_125C
VIEW_CORNER_fast = fast_1p32V_m40C
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
# Files of a mode or a corner; the functional models keep the names of release 1.0
view_model_file = $(VIEWS_DIR)/xcode_$(if $(filter shift,$(1)),shift_)$(VIEW_CORNER_$(2)).lib
view_derates_file = $(VIEWS_DIR)/xcode_derates_$(VIEW_CORNER_$(1)).sdc
# Whatever needs the sign-off installation or a Tcl variable, ahead of any comment
VIEW_SDC_LEFTOVERS = ^[^\#]*(\<source\>|SIGNOFF|::|/opt|\$$)

# Write the block's constraints of one mode at one corner: mode, corner
define view_constraints
	INPUT_DB=$(FINISH_DIR)/xcode.odb VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_CORNER=$(VIEW_CORNER_$(2)) VIEW_ROLE=$(2) VIEW_MODE=$(1) \
	VIEW_BLOCK_SDC=constraints/xcode_$(1).sdc VIEW_OUT=$(VIEWS_WORK)/xcode_$(1)_$(2).sdc \
	    $(PNR_CMD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$(1)_$(2).log; exit 1; }
	@grep '^Views' $(VIEWS_WORK)/sdc_$(1)_$(2).log
endef

# Split a mode's constraints into the plain file, which must not differ between the corners, and the derates: mode
define view_split
	@grep -v -e '^set_timing_derate' -e '^# libraries:' $(VIEWS_WORK)/xcode_$(1)_slow.sdc > $(VIEWS_DIR)/xcode_$(1).sdc
	@grep -v -e '^set_timing_derate' -e '^# libraries:' $(VIEWS_WORK)/xcode_$(1)_fast.sdc | cmp -s - $(VIEWS_DIR)/xcode_$(1).sdc \
	    || { echo "views: the $(1) constraints differ between the corners in more than their derates"; exit 1; }
	@for role in slow fast; do grep '^set_timing_derate' $(VIEWS_WORK)/xcode_$(1)_$$role.sdc > $(VIEWS_WORK)/derates_$(1)_$$role.sdc \
	    || { echo "views: no derates in the $(1) constraints at the $$role corner"; exit 1; }; done
endef

# Write the derates of one corner, which both modes must share: corner
define view_derates
	@cmp -s $(VIEWS_WORK)/derates_func_$(1).sdc $(VIEWS_WORK)/derates_shift_$(1).sdc \
	    || { echo "views: the derates of the $(1) corner differ between the modes"; exit 1; }
	@{ echo "# xcode timing derates at $(VIEW_CORNER_$(1))"; cat $(VIEWS_WORK)/derates_func_$(1).sdc; } > $(call view_derates_file,$(1))
endef

# Write the model of one mode at one corner: mode, corner, further settings
define view_model
	INPUT_DB=$(FINISH_DIR)/xcode.odb SPEF=$(FINISH_DIR)/xcode.spef VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_CORNER=$(VIEW_CORNER_$(2)) \
	VIEW_ROLE=$(2) VIEW_MODE=$(1) VIEW_SDC=$(VIEWS_WORK)/xcode_$(1)_model.sdc VIEW_DERATES=$(call view_derates_file,$(2)) \
	VIEW_MODEL=$(call view_model_file,$(1),$(2)) $(3) \
	    $(PNR_CMD) flow/views.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$(1)_$(2).log; exit 1; }
	@grep '^Views' $(VIEWS_WORK)/model_$(1)_$(2).log
endef

$(VIEWS_DIR)/done: $(FINISH_DIR)/xcode.gds flow/views.tcl flow/views_sdc.tcl $(SDC_FILES)
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK) && mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(call view_constraints,func,slow)
	$(call view_constraints,func,fast)
	$(call view_constraints,shift,slow)
	$(call view_constraints,shift,fast)
	$(call view_split,func)
	$(call view_split,shift)
	$(call view_derates,slow)
	$(call view_derates,fast)
	@echo "views: checking the hand-off constraints for anything that needs the sign-off installation or a Tcl variable"
	@if grep -nE '$(VIEW_SDC_LEFTOVERS)' $(VIEWS_DIR)/*.sdc; then echo "views: the hand-off constraints above are not plain SDC"; exit 1; fi
	@for mode in func shift; do grep -v '^set_driving_cell' $(VIEWS_DIR)/xcode_$$mode.sdc > $(VIEWS_WORK)/xcode_$${mode}_model.sdc; done
	$(call view_model,func,slow,VIEW_LEF=$(VIEWS_DIR)/xcode.lef)
	$(call view_model,func,fast)
	$(call view_model,shift,slow)
	$(call view_model,shift,fast)
	cp $(FINISH_DIR)/xcode.gds $(FINISH_DIR)/xcode.v $(FINISH_DIR)/xcode.spef $(FINISH_DIR)/xcode_slow.spef $(FINISH_DIR)/xcode_fast.spef $(VIEWS_DIR)/
	cp $(FLOORPLAN_DIR)/pin_order.txt $(VIEWS_DIR)/xcode_pin_order.txt
	@ls $(VIEWS_DIR) | tee $@

# Current density of the grid in sign-off's current files, at most 70% of the technology LEF's DC limits
SIGNOFF_DIR = $(BUILD)/signoff/xcode
KIT_TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_DENSITY = python3 scripts/current_density.py --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)) \
    --def $(FINISH_DIR)/xcode.def --share 0.7
current-density:
	$(CURRENT_DENSITY) --report $(FINISH_DIR)/reports/current_density.txt $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv

# The same check must fail on a current file with 1 mA on one rail segment
current-density-selftest:
	@mkdir -p $(BUILD)/current_selftest
	! $(CURRENT_DENSITY) --report $(BUILD)/current_selftest/report.txt tests/cases/current/over.csv
	grep -q '^over ' $(BUILD)/current_selftest/report.txt

# Sign-off of the level from the committed files: the flow to GDS, the sign-off command and the project's own checks
# The release bars apply once signoff/pending lists no sign-off item, and then the run compares its figures with the committed
# record (runs/signoff.csv), which a run of its own writes (make signoff-record); until then the full sign-off runs
# without the bars and renews the record
# Only rows with a sign-off key (NAME:CHECK) hold the bars back; the project's own rows list its own checks' misses
PENDING_ROWS = $(shell grep -c '^[^#[:space:]]*:' signoff/pending)
SIGNOFF_BARS = $(if $(filter 0,$(PENDING_ROWS)),--release,--record)
signoff: finish power-sources views
	git diff --exit-code signoff/xcode.power.toml
	@$(if $(filter --release,$(SIGNOFF_BARS)),echo "signoff: release bars applied",echo "signoff: $(PENDING_ROWS) rows stand in signoff/pending, so the release bars are not applied")
	signoff run signoff/xcode.toml $(SIGNOFF_BARS) --out $(SIGNOFF_DIR)
	$(MAKE) current-density current-density-selftest trunk-report-listed check-trunk-selftest checks checks-selftest latency \
	    views-check views-check-selftest design-rules design-rules-selftest drc-cuts drc-cuts-selftest

# The full sign-off without the bars, writing the record of figures that a release run compares with
signoff-record: finish power-sources views
	git diff --exit-code signoff/xcode.power.toml
	signoff run signoff/xcode.toml --record --out $(SIGNOFF_DIR)

# The trunk report's misses must stand in the pending list
trunk-report-listed:
	@if $(MAKE) -s trunk-report; then echo "trunk report: clean"; \
	else grep -q '^trunk ' signoff/pending && echo "trunk report: segments off the rule, listed in signoff/pending"; fi

# Clock trunks of the routed layout against the layer and width rule
TRUNK_REPORT = python3 scripts/trunk_report.py $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
trunk-report: $(FINISH_DIR)/xcode.def
	$(TRUNK_REPORT) --clock core_clk --clock rx_clk --clock tx_clk --def $< --report $(FINISH_DIR)/reports/trunk.txt

# The trunks are kept as drawn through the signal route, the repairs and the ECO: the trunk report of the drawn layout,
# before any signal net is routed, and that of the finished layout must agree line for line. Narrow patches that the
# router adds to a trunk pass only while signoff/pending lists the trunk report's misses, and nothing else may differ.
trunk-kept: $(FINISH_DIR)/xcode.def
	@for stage in drawn finished; do \
	    def=$(ROUTE_DIR)/drawn.def; [ $$stage = drawn ] || def=$(FINISH_DIR)/xcode.def; \
	    $(TRUNK_REPORT) --clock core_clk --clock rx_clk --clock tx_clk --def $$def --report $(BUILD)/trunk_$$stage.txt \
	        > $(BUILD)/trunk_$$stage.log; status=$$?; \
	    [ $$status -le 1 ] || { tail -5 $(BUILD)/trunk_$$stage.log; echo "trunk kept: no trunk report of $$def"; exit 1; }; \
	    tail -n +2 $(BUILD)/trunk_$$stage.txt > $(BUILD)/trunk_$$stage.body; \
	done
	@if cmp -s $(BUILD)/trunk_drawn.body $(BUILD)/trunk_finished.body; then \
	    echo "trunk kept: the trunk reports of the drawn and the finished layout agree line for line"; \
	else \
	    diff $(BUILD)/trunk_drawn.body $(BUILD)/trunk_finished.body | head -20; \
	    other=$$(diff $(BUILD)/trunk_drawn.body $(BUILD)/trunk_finished.body | grep '^[<>]' \
	        | grep -v -e '^> narrow .* patch ' -e '^[<>] # off the rule: ' | wc -l); \
	    if [ "$$other" -eq 0 ] && grep -q '^trunk ' signoff/pending; then \
	        echo "trunk kept: the finished trunks add narrow patches to the drawn ones, listed in signoff/pending"; \
	    else echo "trunk kept: the finished trunks differ from the drawn ones"; exit 1; fi; \
	fi

# The trunk report must pass the clean case on its pin stacks, find each class in the bad case and stop on an unreadable net
check-trunk-selftest:
	@mkdir -p $(BUILD)/trunk_selftest
	$(TRUNK_REPORT) --clock core_clk --def tests/cases/trunk/good.def --report $(BUILD)/trunk_selftest/good.txt
	grep -q '^# cell pins on trunk nets [0-9]*, pin stacks [1-9]' $(BUILD)/trunk_selftest/good.txt
	$(TRUNK_REPORT) --clock core_clk --def tests/cases/trunk/bad.def --report $(BUILD)/trunk_selftest/bad.txt; test $$? -eq 1
	grep -q '^jog  *trunk_clock Metal2 ' $(BUILD)/trunk_selftest/bad.txt
	grep -q '^landing  *trunk_clock Metal2 ' $(BUILD)/trunk_selftest/bad.txt
	grep -q '^off layers  *trunk_clock Metal3 ' $(BUILD)/trunk_selftest/bad.txt
	grep -q '^narrow  *trunk_clock Metal4 .* TAPER' $(BUILD)/trunk_selftest/bad.txt
	grep -q '^narrow  *core_clk Metal5 ' $(BUILD)/trunk_selftest/bad.txt
	grep -q '^unrouted  *idle_clock' $(BUILD)/trunk_selftest/bad.txt
	sed 's/Via1_XY/Via1_XZ/' tests/cases/trunk/good.def > $(BUILD)/trunk_selftest/unreadable.def
	$(TRUNK_REPORT) --clock core_clk --def $(BUILD)/trunk_selftest/unreadable.def --report $(BUILD)/trunk_selftest/unreadable.txt; test $$? -eq 2

# Layout picture of the placed design
image: $(PLACE_DIR)/xcode.png
$(PLACE_DIR)/xcode.png: $(PLACE_DIR)/xcode.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 || { tail -20 $(PLACE_DIR)/image.log; exit 1; }

# Floorplan and scan targets of the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --pin-order $(FLOORPLAN_DIR)/pin_order.txt \
    --synth-area $(SYNTH_DIR)/reports/area.txt --limits signoff/xcode.limits.toml --pending signoff/pending $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
check-floorplan: $(PLACE_DIR)/xcode.def
	$(CHECK_FLOORPLAN) --def $<
	@echo "check-floorplan: the same check on a copy with the SRAMs turned upright must fail"
	sed '/RM_IHPSG13_2P/s/) FS ;/) N ;/' $< > $(PLACE_DIR)/upright_srams.def
	! $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/upright_srams.def

# Early sign-off of the placed design
early: $(PLACE_DIR)/xcode.def
	signoff run signoff/xcode.toml --early $<

# Metal-only change on the finished layout of the base release, named by ECO_NAME: its sources are the committed ones
# with ECO_SOURCE/change.patch applied in a copy, its RTL is synthesized for the equivalence checks, its gates
# (ECO_SOURCE/gates.tcl) are put on spare cells, and only the changed nets are routed, with every other net held.
# The standing change is the test change of tests/cases/eco_revision, which keeps the stage in working order
ECO_NAME ?= revision
ECO_SOURCE ?= tests/cases/eco_$(ECO_NAME)
ECO_BUILD = $(BUILD)/eco_$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_MAP_DIR = $(ECO_BUILD)/map
ECO_ROUTE_DIR = $(ECO_BUILD)/route
ECO_FINISH_DIR = $(ECO_BUILD)/finish
ECO_SOURCE_FILES = $(shell git ls-files rtl tb model tests/cases design.json 2>/dev/null)
.PHONY: eco-source eco-synth eco-map eco-route eco-finish eco-signoff eco-signoff-record eco-frozen
eco-source: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_SOURCE)/change.patch scripts/eco_design.py $(ECO_SOURCE_FILES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_SOURCE)/change.patch
	python3 scripts/eco_design.py $(ECO_SRC)

# The change's RTL, synthesized as the base release's was
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(ECO_BUILD)/synth DESIGN_JSON=$(ECO_SRC)/design.json

# Put the gates on spare cells in the base layout, route the changed nets alone, and finish as a full build does
ECO_SPARE_INPUTS = flow/eco_spares.tcl flow/eco_route.tcl flow/eco_settings.tcl flow/read_design.tcl scripts/trunk_hold.py scripts/trunk_report.py $(FLOW_SETTINGS) \
             flow/cells.tcl $(ECO_SOURCE)/gates.tcl tools/tools.mk $(FINISH_DIR)/xcode.def
eco-map: $(ECO_ROUTE_DIR)/released.def
$(ECO_MAP_DIR)/key: $(FINISH_DIR)/xcode.def FORCE
	$(call stage_key,$(ECO_SPARE_INPUTS),$(TOOL_VERSIONS) ECO_NAME=$(ECO_NAME))

$(ECO_ROUTE_DIR)/released.def: $(ECO_MAP_DIR)/key
	@mkdir -p $(ECO_ROUTE_DIR)/reports
	STAGE_DIR=$(ECO_MAP_DIR) INPUT_DEF=$(FINISH_DIR)/xcode.def ECO_NAME=$(ECO_NAME) ECO_GATES=$(ECO_SOURCE)/gates.tcl \
	$(PNR_CMD) flow/eco_spares.tcl > $(ECO_MAP_DIR)/eco_spares.log 2>&1 || { tail -20 $(ECO_MAP_DIR)/eco_spares.log; exit 1; }
	@grep -E '^ECO' $(ECO_MAP_DIR)/eco_spares.log
	python3 scripts/trunk_hold.py hold $(TRUNK_LEFS) --def $(ECO_MAP_DIR)/patched.def --all-but $(ECO_MAP_DIR)/changed_nets.txt \
	    --clear $(ECO_MAP_DIR)/spare_pins.txt --held $(ECO_ROUTE_DIR)/held.json --out $(ECO_ROUTE_DIR)/held.def \
	    > $(ECO_ROUTE_DIR)/hold.log || { tail -5 $(ECO_ROUTE_DIR)/hold.log; exit 1; }
	@grep -c 'is routed again' $(ECO_ROUTE_DIR)/hold.log | xargs -I{} echo "eco: {} nets over the used spares' pins routed again"
	@tail -1 $(ECO_ROUTE_DIR)/hold.log
	STAGE_DIR=$(ECO_ROUTE_DIR) INPUT_DEF=$(ECO_ROUTE_DIR)/held.def \
	$(PNR_CMD) flow/eco_route.tcl > $(ECO_ROUTE_DIR)/eco_route.log 2>&1 || { tail -20 $(ECO_ROUTE_DIR)/eco_route.log; exit 1; }
	@grep -E '^ECO route' $(ECO_ROUTE_DIR)/eco_route.log
	python3 scripts/trunk_hold.py release --def $(ECO_ROUTE_DIR)/xcode.def --held $(ECO_ROUTE_DIR)/held.json --out $@

eco-finish: $(ECO_FINISH_DIR)/xcode.gds
$(ECO_FINISH_DIR)/xcode.def: $(ECO_ROUTE_DIR)/released.def flow/finish.tcl flow/extract.tcl
	@mkdir -p $(ECO_FINISH_DIR)/reports
	STAGE_DIR=$(ECO_FINISH_DIR) INPUT_DEF=$< \
	$(PNR_CMD) flow/finish.tcl > $(ECO_FINISH_DIR)/finish.log 2>&1 || { tail -20 $(ECO_FINISH_DIR)/finish.log; exit 1; }
	@grep -E '^Finish' $(ECO_FINISH_DIR)/finish.log
	@echo "eco: design-rule violators that the change added to the flow's report, if any:"
	@! grep -v -x -F -f $(FINISH_DIR)/reports/design_rules.rpt $(ECO_FINISH_DIR)/reports/design_rules.rpt | grep VIOLATED
	python3 scripts/eco_layers.py --start $(FINISH_DIR)/xcode.def --final $@ --report $(ECO_FINISH_DIR)/reports/layers.txt

$(ECO_FINISH_DIR)/xcode.gds: $(ECO_FINISH_DIR)/xcode.def
	QT_QPA_PLATFORM=offscreen klayout -zz -rd tech=$(KLAYOUT_TECH) -rd in_def=$< -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd top=$(TOP) -rd out=$@ -r scripts/gds_merge.py > $(ECO_FINISH_DIR)/gds.log 2>&1 \
	    || { tail -5 $(ECO_FINISH_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_FINISH_DIR)/gds.log

# The change's frozen check alone, and its whole sign-off against the base release's finished layout, with the
# project's checks and hand-off views of the changed layout; the release bars apply once signoff/pending lists no sign-off item and
# the record holds the change's figures. The project's equivalence check is left out: it leaves the changed netlist
# undecided, since the new registers stand on spare flops with no partner by name, and sign-off's equiv proves it
# Spare flops of the change and the RTL registers that they carry, from the map and the gate list
ECO_REGISTERS = $(ECO_MAP_DIR)/registers.txt
$(ECO_REGISTERS): $(ECO_ROUTE_DIR)/released.def $(ECO_SOURCE)/gates.tcl scripts/eco_registers.py
	python3 scripts/eco_registers.py map $(ECO_MAP_DIR)/reports/eco_map.txt --gates $(ECO_SOURCE)/gates.tcl -o $@

ECO_SIGNOFF = signoff/xcode_$(ECO_NAME).toml
ECO_SIGNOFF_DIR = $(BUILD)/signoff/xcode-$(ECO_NAME)
ECO_RECORDED = $(shell grep -q '^xcode-$(ECO_NAME),' runs/signoff.csv && echo recorded)
ECO_BARS = $(if $(and $(filter 0,$(PENDING_ROWS)),$(ECO_RECORDED)),--release,--record)
ECO_MAKE = $(MAKE) -o $(ECO_FINISH_DIR)/xcode.def -o $(ECO_FINISH_DIR)/xcode.gds -o $(ECO_ROUTE_DIR)/released.def -o $(ECO_MAP_DIR)/key \
    FINISH_DIR=$(ECO_FINISH_DIR) \
    CHECK_DIR=$(ECO_BUILD)/checks VIEWS_DIR=$(ECO_BUILD)/views VIEWS_WORK=$(ECO_BUILD)/views_work \
    DESIGN_JSON=$(ECO_SRC)/design.json SYNTH_DIR=$(ECO_BUILD)/synth SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
    EQUIV_REGISTERS=$(ECO_REGISTERS)
eco-frozen: eco-finish eco-synth
	signoff run $(ECO_SIGNOFF) --only frozen --out $(BUILD)/signoff/eco_$(ECO_NAME)_frozen

# The change's whole sign-off without the bars, writing its record
eco-signoff-record: eco-finish eco-synth
	signoff run $(ECO_SIGNOFF) --record --out $(ECO_SIGNOFF_DIR)

eco-signoff: eco-finish eco-synth $(ECO_REGISTERS)
	$(ECO_MAKE) views
	@echo "signoff: the change's sign-off runs with $(ECO_BARS)"
	signoff run $(ECO_SIGNOFF) $(ECO_BARS) --out $(ECO_SIGNOFF_DIR)
	$(ECO_MAKE) current-density current-density-selftest trunk-report check-trunk-selftest equiv equiv-selftest scan-sim scan-sim-selftest xprop \
	    xprop-selftest latency-netlist latency views-check views-check-selftest

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINISH_DIR) $(TRUNK_DRAW_DIR) $(VIEWS_DIR) $(VIEWS_WORK)

include tests/ci.mk
include tests/checks.mk
include tests/faults.mk
include tests/cts_selftest.mk
include tests/probes.mk
include tests/egress_faults.mk
include tests/ingress_faults.mk
include tests/release_1_6.mk
include tests/flag_parity.mk
include tests/survivors.mk
include tests/faults_netlist.mk
include tests/layout_checks.mk
