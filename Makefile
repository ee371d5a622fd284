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

.PHONY: all synth floorplan place route-check cts route trunk trunk-draw trunk-search-compare trunk-search-compare-selftest eco finish image-final views power-sources current-density current-density-selftest signoff trunk-report-listed trunk-report check-trunk-selftest image check-floorplan early trial-synth clean-flow FORCE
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
PLACE_INPUTS = flow/place.tcl flow/read_design.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/tie_fanout.tcl flow/region_density.tcl $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) \
               $(SDC_FILES) tools/tools.mk $(FLOORPLAN_DIR)/xcode.odb
$(PLACE_DIR)/key: $(FLOORPLAN_DIR)/xcode.odb FORCE
	$(call stage_key,$(PLACE_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS))

$(PLACE_DIR)/xcode.def: $(PLACE_DIR)/key
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/xcode.odb REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" \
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
CTS_INPUTS = flow/cts.tcl flow/read_design.tcl scripts/trunk_masters.py scripts/trunk_report.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) tools/tools.mk $(PLACE_DIR)/xcode.odb
cts: $(CTS_DIR)/xcode.def
$(CTS_DIR)/key: $(PLACE_DIR)/xcode.def FORCE
	$(call stage_key,$(CTS_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS))

$(CTS_DIR)/xcode.def: $(CTS_DIR)/key
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/xcode.odb REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" \
	$(PNR_CMD) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E '^Clock tree' $(CTS_DIR)/cts.log

# Global route, repair, antennas, fill, detailed route, from the clock tree's layout with a stack on every trunk pin
ROUTE_DIRTY ?= 0
ROUTE_INPUTS = flow/route.tcl flow/read_design.tcl flow/extract.tcl scripts/trunk_prestack.py scripts/trunk_stack.py scripts/trunk_masters.py \
               scripts/trunk_report.py scripts/trunk_hold.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) tools/tools.mk \
               $(CTS_DIR)/xcode.def
route: $(ROUTE_DIR)/xcode.def
$(ROUTE_DIR)/key: $(CTS_DIR)/xcode.def FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS) ROUTE_DIRTY=$(ROUTE_DIRTY))

$(ROUTE_DIR)/xcode.def: $(ROUTE_DIR)/key
	python3 scripts/trunk_prestack.py $(TRUNK_LEFS) --def $(CTS_DIR)/xcode.def --out $(ROUTE_DIR)/prestacked.def \
	    > $(ROUTE_DIR)/prestack.log || { tail -5 $(ROUTE_DIR)/prestack.log; exit 1; }
	@grep -E 'pin stacks|without' $(ROUTE_DIR)/prestack.log
	STAGE_DIR=$(ROUTE_DIR) INPUT_DEF=$(ROUTE_DIR)/prestacked.def REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" ROUTE_DIRTY=$(ROUTE_DIRTY) \
	$(PNR_CMD) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E '^(Global route|Route)' $(ROUTE_DIR)/route.log

# Trunk rework: pin stacks moved to their planned tracks and tapered pieces taken to full width on the routed layout,
# the other nets routed around the trunks while they are held, then one route with them released
# Rounds after the first start again from the routed layout with the accesses and pieces near the violations that the
# earlier rounds left kept as routed. With the stacks drawn before routing, two rounds left 191 pieces off the rule against
# 260 for one, and a third changed nothing (run T4R).
TRUNK_DIR = $(BUILD)/trunk
TRUNK_ROUNDS ?= 2
TRUNK_LEFS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
TRUNK_INPUTS = flow/trunk.tcl flow/trunk_hold.tcl flow/trunk_check.tcl flow/read_design.tcl flow/extract.tcl scripts/trunk_stack.py scripts/trunk_widen.py \
               scripts/trunk_hold.py scripts/trunk_report.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) tools/tools.mk \
               $(ROUTE_DIR)/xcode.def
trunk: $(TRUNK_DIR)/xcode.def
$(TRUNK_DIR)/key: $(ROUTE_DIR)/xcode.def FORCE
	$(call stage_key,$(TRUNK_INPUTS),$(TOOL_VERSIONS) TRUNK_ROUNDS=$(TRUNK_ROUNDS))

$(TRUNK_DIR)/xcode.def: $(TRUNK_DIR)/key
	@rm -f $(TRUNK_DIR)/reports/held_*.rpt $(TRUNK_DIR)/reports/released_*.rpt
	@keep=""; for round in $$(seq 1 $(TRUNK_ROUNDS)); do \
	    python3 scripts/trunk_stack.py $(TRUNK_LEFS) --def $(ROUTE_DIR)/xcode.def $$keep --out $(TRUNK_DIR)/stacked.def \
	        && python3 scripts/trunk_widen.py --def $(TRUNK_DIR)/stacked.def $$keep --out $(TRUNK_DIR)/widened.def \
	        && python3 scripts/trunk_hold.py hold $(TRUNK_LEFS) --def $(TRUNK_DIR)/widened.def --held $(TRUNK_DIR)/held.json \
	           --out $(TRUNK_DIR)/held.def \
	        && STAGE_DIR=$(TRUNK_DIR) INPUT_DEF=$(TRUNK_DIR)/held.def TRUNK_ROUND=$$round \
	           $(PNR_CMD) flow/trunk_hold.tcl > $(TRUNK_DIR)/held_$$round.log 2>&1 \
	        || { tail -20 $(TRUNK_DIR)/held_$$round.log; exit 1; }; \
	    python3 scripts/trunk_hold.py release --def $(TRUNK_DIR)/held_routed.def --held $(TRUNK_DIR)/held.json \
	        --out $(TRUNK_DIR)/released.def \
	        && STAGE_DIR=$(TRUNK_DIR) INPUT_DEF=$(TRUNK_DIR)/released.def TRUNK_ROUND=$$round \
	           $(PNR_CMD) flow/trunk_check.tcl > $(TRUNK_DIR)/released_$$round.log 2>&1 \
	        || { tail -20 $(TRUNK_DIR)/released_$$round.log; exit 1; }; \
	    echo "trunk: round $$round, $$(grep -c 'violation type' $(TRUNK_DIR)/reports/held_$$round.rpt) router violations with the trunks held," \
	         "$$(grep -c 'violation type' $(TRUNK_DIR)/reports/released_$$round.rpt) with them released"; \
	    keep="$$keep --keep-mixed $(TRUNK_DIR)/reports/held_$$round.rpt --keep $(TRUNK_DIR)/reports/released_$$round.rpt"; \
	done
	STAGE_DIR=$(TRUNK_DIR) INPUT_DEF=$(TRUNK_DIR)/released.def TRUNK_STEP=released \
	$(PNR_CMD) flow/trunk.tcl > $(TRUNK_DIR)/trunk_released.log 2>&1 || { tail -20 $(TRUNK_DIR)/trunk_released.log; exit 1; }
	@grep -E '^Trunk' $(TRUNK_DIR)/trunk_released.log
	python3 scripts/trunk_widen.py --def $(TRUNK_DIR)/released_routed.def --out $(TRUNK_DIR)/rewidened.def
	STAGE_DIR=$(TRUNK_DIR) INPUT_DEF=$(TRUNK_DIR)/rewidened.def TRUNK_STEP=widened \
	$(PNR_CMD) flow/trunk.tcl > $(TRUNK_DIR)/trunk.log 2>&1 || { tail -20 $(TRUNK_DIR)/trunk.log; exit 1; }
	@grep -E '^Trunk' $(TRUNK_DIR)/trunk.log
	@rm -f $(TRUNK_DIR)/stacked.def $(TRUNK_DIR)/widened.def $(TRUNK_DIR)/held.def $(TRUNK_DIR)/held_routed.def \
	    $(TRUNK_DIR)/released.def $(TRUNK_DIR)/released_routed.def $(TRUNK_DIR)/rewidened.def

# Trunk wiring drawn by script on the clock tree's layout with its pin stacks, and checked alone before any signal net
# is routed: wiring faults and router violations of the trunk nets must both be 0. Not yet a stage of the flow
TRUNK_DRAW_DIR = $(BUILD)/trunk_draw
# The drawing's path search, built from its C source
TRUNK_SEARCH = $(BUILD)/trunk_search/trunk_search.so
$(TRUNK_SEARCH): scripts/trunk_search.c
	@mkdir -p $(@D)
	$(CC) -O2 -Wall -Wextra -Werror -shared -fPIC -o $@ $<
trunk-draw: $(TRUNK_DRAW_DIR)/reports/check.txt
$(TRUNK_DRAW_DIR)/reports/check.txt: $(CTS_DIR)/xcode.def scripts/trunk_prestack.py scripts/trunk_draw.py tools/trunk_draw_check.tcl $(TRUNK_SEARCH)
	@mkdir -p $(TRUNK_DRAW_DIR)/reports
	python3 scripts/trunk_prestack.py $(TRUNK_LEFS) --def $(CTS_DIR)/xcode.def --out $(TRUNK_DRAW_DIR)/prestacked.def \
	    > $(TRUNK_DRAW_DIR)/prestack.log || { tail -5 $(TRUNK_DRAW_DIR)/prestack.log; exit 1; }
	@grep -E 'pin stacks' $(TRUNK_DRAW_DIR)/prestack.log
	$(PIN) python3 scripts/trunk_draw.py $(TRUNK_LEFS) --def $(TRUNK_DRAW_DIR)/prestacked.def --out $(TRUNK_DRAW_DIR)/drawn.def \
	    --search-library $(TRUNK_SEARCH) --trunks-out $(TRUNK_DRAW_DIR)/trunks.def --report $(TRUNK_DRAW_DIR)/reports/trunk_draw.txt > $(TRUNK_DRAW_DIR)/draw.log; \
	    echo $$? > $(TRUNK_DRAW_DIR)/draw.status; test $$(cat $(TRUNK_DRAW_DIR)/draw.status) -le 1 || { tail -5 $(TRUNK_DRAW_DIR)/draw.log; exit 1; }
	@grep -E 'drawn|missed' $(TRUNK_DRAW_DIR)/draw.log
	STAGE_DIR=$(TRUNK_DRAW_DIR) INPUT_DEF=$(TRUNK_DRAW_DIR)/trunks.def \
	$(PNR_CMD) tools/trunk_draw_check.tcl > $(TRUNK_DRAW_DIR)/check.log 2>&1 || { tail -20 $(TRUNK_DRAW_DIR)/check.log; exit 1; }
	@grep '^Trunk draw' $(TRUNK_DRAW_DIR)/check.log | tee $@.new
	@test $$(cat $(TRUNK_DRAW_DIR)/draw.status) -eq 0 || { echo "trunk draw: nets missed, see $(TRUNK_DRAW_DIR)/reports/trunk_draw.txt"; exit 1; }
	@grep -q '^Trunk draw: 0 wiring faults, 0 router violations' $@.new || { echo "trunk draw: the drawn trunks are not clean"; exit 1; }
	@mv $@.new $@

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

# ECO on the reworked layout: timing repair on extracted parasitics
ECO_DIR = $(BUILD)/eco
ECO_INPUTS = flow/eco.tcl flow/read_design.tcl flow/extract.tcl $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) tools/tools.mk $(TRUNK_DIR)/xcode.odb
eco: $(ECO_DIR)/xcode.def
$(ECO_DIR)/key: $(TRUNK_DIR)/xcode.def FORCE
	$(call stage_key,$(ECO_INPUTS),$(TOOL_VERSIONS) $(REPAIR_DESIGN_ARGS))

$(ECO_DIR)/xcode.def: $(ECO_DIR)/key
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(TRUNK_DIR)/xcode.odb REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS)" \
	$(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E '^ECO' $(ECO_DIR)/eco.log

# Finish: final layout, netlist, parasitics, timing reports and the merged GDS
FINISH_INPUTS = flow/finish.tcl flow/clock_report.tcl flow/read_design.tcl scripts/gds_merge.py $(FLOW_SETTINGS) flow/cells.tcl $(FLOW_TRIAL) $(SDC_FILES) \
                tools/tools.mk flow/extract.tcl $(ECO_DIR)/xcode.odb
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds)
finish: $(FINISH_DIR)/xcode.gds
$(FINISH_DIR)/key: $(ECO_DIR)/xcode.def FORCE
	$(call stage_key,$(FINISH_INPUTS),$(TOOL_VERSIONS))

$(FINISH_DIR)/xcode.def: $(FINISH_DIR)/key
	STAGE_DIR=$(FINISH_DIR) INPUT_DB=$(ECO_DIR)/xcode.odb \
	$(PNR_CMD) flow/finish.tcl > $(FINISH_DIR)/finish.log 2>&1 || { tail -20 $(FINISH_DIR)/finish.log; exit 1; }
	@grep -E '^Finish' $(FINISH_DIR)/finish.log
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
$(FINISH_DIR)/xcode.png: $(FINISH_DIR)/xcode.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/image.tcl > $(FINISH_DIR)/image.log 2>&1 || { tail -20 $(FINISH_DIR)/image.log; exit 1; }

# Sign-off power sources where the chip's TopMetal2 straps cross the block's straps, generated from the finished DEF
POWER_WORKLOAD = test=workload,seed=1
power-sources: $(FINISH_DIR)/xcode.def
	python3 scripts/power_sources.py --def $< --layer TopMetal1 --pitch 75.6 --offset 37.8 \
	    --workload "$(POWER_WORKLOAD)" --out signoff/xcode.power.toml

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
# The release bars apply once signoff/pending lists nothing; until then the full sign-off runs without them
PENDING_ROWS = $(shell grep -cv '^\s*\(#\|$$\)' signoff/pending)
SIGNOFF_BARS = $(if $(filter 0,$(PENDING_ROWS)),--release,)
signoff: finish power-sources views
	git diff --exit-code signoff/xcode.power.toml
	@$(if $(SIGNOFF_BARS),echo "signoff: release bars applied",echo "signoff: $(PENDING_ROWS) rows stand in signoff/pending, so the release bars are not applied")
	signoff run signoff/xcode.toml $(SIGNOFF_BARS) --record --out $(SIGNOFF_DIR)
	$(MAKE) current-density current-density-selftest trunk-report-listed check-trunk-selftest checks checks-selftest latency \
	    views-check views-check-selftest

# The trunk report's misses must stand in the pending list
trunk-report-listed:
	@if $(MAKE) -s trunk-report; then echo "trunk report: clean"; \
	else grep -q '^trunk ' signoff/pending && echo "trunk report: segments off the rule, listed in signoff/pending"; fi

# Clock trunks of the routed layout against the layer and width rule
TRUNK_REPORT = python3 scripts/trunk_report.py $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
trunk-report: $(FINISH_DIR)/xcode.def
	$(TRUNK_REPORT) --clock core_clk --clock rx_clk --clock tx_clk --def $< --report $(FINISH_DIR)/reports/trunk.txt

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
    --synth-area $(SYNTH_DIR)/reports/area.txt --limits signoff/xcode.limits.toml $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
check-floorplan: $(PLACE_DIR)/xcode.def
	$(CHECK_FLOORPLAN) --def $<
	@echo "check-floorplan: the same check on a copy with the SRAMs turned upright must fail"
	sed '/RM_IHPSG13_2P/s/) FS ;/) N ;/' $< > $(PLACE_DIR)/upright_srams.def
	! $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/upright_srams.def

# Early sign-off of the placed design
early: $(PLACE_DIR)/xcode.def
	signoff run signoff/xcode.toml --early $<

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(TRUNK_DIR) $(FINISH_DIR) $(VIEWS_DIR) $(VIEWS_WORK)

include tests/ci.mk
include tests/checks.mk
