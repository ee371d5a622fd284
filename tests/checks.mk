# Netlist checks

CHECK_THREADS ?= 4
CHECK_CPUS ?= 10-13
CHECK_DIR = $(BUILD)/checks

include tools/checks.mk

.PHONY: checks checks-selftest equiv equiv-selftest scan-sim scan-sim-selftest xprop xprop-rtl xprop-selftest latency-netlist latency-netlist-selftest
checks: equiv scan-sim xprop latency-netlist
checks-selftest: equiv-selftest scan-sim-selftest xprop-selftest latency-netlist-selftest

# Kit models for simulation
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAMS:%=$(KIT)/sg13g2_sram/verilog/%.v)

# Newest netlist of the flow: routed, else placed, else synthesized, unless CHECK_NETLIST names one
ROUTED_NETLIST = $(CHECK_DIR)/route/xcode.v
ROUTED = $(if $(wildcard $(FINISH_DIR)/xcode.odb),$(ROUTED_NETLIST))
NEWEST_NETLIST = $(or $(CHECK_NETLIST),$(ROUTED),$(firstword $(wildcard $(PLACE_DIR)/xcode.v $(SYNTH_DIR)/xcode.v)))
STITCHED_NETLIST = $(or $(CHECK_NETLIST),$(ROUTED),$(wildcard $(PLACE_DIR)/xcode.v))
stage_of = $(strip $(if $(CHECK_NETLIST),given,$(if $(filter $(ROUTED_NETLIST),$(1)),routed,$(if $(filter $(PLACE_DIR)/%,$(1)),placed,synthesized))))
CHAIN_REPORT ?= $(PLACE_DIR)/scan_chains.txt
CONTROL_OUTPUTS = line_out_valid line_in_ready line_in_resync ahb_hreadyout line_out_start pcs_tx_lane0_valid

$(ROUTED_NETLIST): $(FINISH_DIR)/xcode.odb tests/checks/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "checks: writing the netlist of $<"
	@NETLIST_DB=$< NETLIST_OUT=$@ $(NETLIST_WRITE_CMD) tests/checks/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -5 $(@D)/write_netlist.log; rm -f $@; exit 1; }

# Equivalence of the newest netlist with the RTL
# Spare flops of a metal-only change and the RTL registers they carry; empty outside a change
EQUIV_REGISTERS ?=
EQUIV_ENV = EQUIV_TOP=$(TOP) EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_PARAMETERS=COMPACT_BLOCKS=$(COMPACT_BLOCKS) EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_REGISTER_MAP=$(EQUIV_REGISTERS)
equiv: $(filter $(ROUTED_NETLIST),$(NEWEST_NETLIST)) $(EQUIV_REGISTERS)
	@test -n "$(NEWEST_NETLIST)" || { echo "equiv: no netlist in $(FINISH_DIR), $(PLACE_DIR) or $(SYNTH_DIR)"; echo "EQUIV FAIL"; exit 1; }
	@echo "equiv: $(call stage_of,$(NEWEST_NETLIST)) netlist $(NEWEST_NETLIST) against the RTL of $(DESIGN_JSON)"
	@$(EQUIV_ENV) $(EQUIV_CMD) $(NEWEST_NETLIST) $(CHECK_DIR)/equiv; status=$$?; \
	if [ $$status -eq 0 ]; then echo "EQUIV PASS: the $(call stage_of,$(NEWEST_NETLIST)) netlist equals the RTL"; \
	elif [ $$status -eq 1 ]; then echo "EQUIV FAIL: the $(call stage_of,$(NEWEST_NETLIST)) netlist differs from the RTL"; exit 1; \
	else echo "EQUIV FAIL: no answer"; exit 1; fi

# The same check on a copy with one gate complemented must find a difference
equiv-selftest: equiv
	@mkdir -p $(CHECK_DIR)/equiv_selftest
	@echo "equiv-selftest: complementing one gate of a copy of $(NEWEST_NETLIST)"
	@python3 tests/checks/netlist_edit.py $(NEWEST_NETLIST) $(CHECK_DIR)/equiv_selftest/changed.v \
	    $(addprefix --complement-before ,$(CONTROL_OUTPUTS)) || { echo "EQUIV-SELFTEST FAIL: no copy"; exit 1; }
	@$(EQUIV_ENV) $(EQUIV_CMD) $(CHECK_DIR)/equiv_selftest/changed.v $(CHECK_DIR)/equiv_selftest/run; status=$$?; \
	if [ $$status -eq 1 ]; then echo "EQUIV-SELFTEST PASS: the changed copy was found to differ"; \
	else echo "EQUIV-SELFTEST FAIL: exit $$status on the changed copy, where a difference was required"; exit 1; fi

# Run a simulation: name, top, files, options; the testbench's own verdict line must follow a clean exit
define run_simulation
	@printf '%s\n' $(3) > $(CHECK_DIR)/$(1).f
	@{ $(SIM_CMD) $(SIM_MODEL_OPTIONS) -f $(CHECK_DIR)/$(1).f --top $(2) $(4); echo $$? > $(CHECK_DIR)/$(1).status; } 2>&1 \
	    | tee $(CHECK_DIR)/$(1).log | { grep -v 'warning:' || true; }
endef
simulation_passed = test "$$(cat $(CHECK_DIR)/$(1).status)" = 0 && grep -qx '$(2): PASS' $(CHECK_DIR)/$(1).log
simulation_failed = ! test "$$(cat $(CHECK_DIR)/$(1).status)" = 0 && grep -qx '$(2): FAIL' $(CHECK_DIR)/$(1).log

# Scan shift through every chain of the stitched netlist
SCAN_DIR = $(CHECK_DIR)/scan
scan-sim: $(filter $(ROUTED_NETLIST),$(STITCHED_NETLIST))
	@test -n "$(STITCHED_NETLIST)" || { echo "scan-sim: no placed or routed netlist"; echo "SCAN-SIM FAIL"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim: $(call stage_of,$(STITCHED_NETLIST)) netlist $(STITCHED_NETLIST), chains of $(CHAIN_REPORT)"
	@python3 tests/checks/chain_lengths.py $(CHAIN_REPORT) $(SCAN_DIR)/lengths.hex || { echo "SCAN-SIM FAIL: no chain lengths"; exit 1; }
	@python3 tests/checks/clock_gates.py $(STITCHED_NETLIST) $(SCAN_DIR)/clock_gates.svh || { echo "SCAN-SIM FAIL: no clock gates"; exit 1; }
	$(call run_simulation,scan/shift,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $(STITCHED_NETLIST) tests/checks/scan_shift_tb.sv,$(SIM_INCLUDE)$(SCAN_DIR) +lengths=$(SCAN_DIR)/lengths.hex)
	@if $(call simulation_passed,scan/shift,scan shift); then echo "SCAN-SIM PASS"; else echo "SCAN-SIM FAIL"; exit 1; fi

# A chain report with one chain a flop short must fail the same simulation
scan-sim-selftest: scan-sim
	@echo "scan-sim-selftest: chain 5 one flop short in a copy of $(CHAIN_REPORT)"
	@awk '$$1 == 5 { last = $$2 } { line[NR] = $$0; chain[NR] = $$1; position[NR] = $$2 } \
	    END { for (i = 1; i <= NR; i++) if (!(chain[i] == 5 && position[i] == last)) print line[i] }' \
	    $(CHAIN_REPORT) > $(SCAN_DIR)/short_chains.txt
	@python3 tests/checks/chain_lengths.py $(SCAN_DIR)/short_chains.txt $(SCAN_DIR)/short_lengths.hex
	$(call run_simulation,scan/short,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $(STITCHED_NETLIST) tests/checks/scan_shift_tb.sv,$(SIM_INCLUDE)$(SCAN_DIR) +lengths=$(SCAN_DIR)/short_lengths.hex)
	@if $(call simulation_failed,scan/short,scan shift); then echo "SCAN-SIM-SELFTEST PASS: the short chain was found"; \
	else echo "SCAN-SIM-SELFTEST FAIL: the short chain went unseen"; exit 1; fi

# Control outputs known after the resets, in the RTL and the newest netlist
XPROP_DIR = $(CHECK_DIR)/xprop
XPROP_RTL = $(call run_simulation,xprop/rtl,xprop_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tests/checks/xprop_tb.sv)
xprop: $(filter $(ROUTED_NETLIST),$(NEWEST_NETLIST))
	@test -n "$(NEWEST_NETLIST)" || { echo "xprop: no netlist"; echo "XPROP FAIL"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@echo "xprop: RTL of $(DESIGN_JSON)"
	$(XPROP_RTL)
	@echo "xprop: $(call stage_of,$(NEWEST_NETLIST)) netlist $(NEWEST_NETLIST)"
	$(call run_simulation,xprop/netlist,xprop_tb,$(CELL_MODELS) $(SRAM_MODELS) $(NEWEST_NETLIST) tests/checks/xprop_tb.sv)
	@failed=""; \
	$(call simulation_passed,xprop/rtl,xprop) || failed="$$failed RTL"; \
	$(call simulation_passed,xprop/netlist,xprop) || failed="$$failed netlist"; \
	if [ -z "$$failed" ]; then echo "XPROP PASS"; else echo "XPROP FAIL:$$failed"; exit 1; fi

xprop-rtl:
	@mkdir -p $(XPROP_DIR)
	@echo "xprop: RTL of $(DESIGN_JSON)"
	$(XPROP_RTL)
	@if $(call simulation_passed,xprop/rtl,xprop); then echo "XPROP-RTL PASS"; else echo "XPROP-RTL FAIL"; exit 1; fi

# An RTL copy with ahb_hresp behind an unreset register must fail
xprop-selftest: xprop-rtl
	@echo "xprop-selftest: ahb_hresp from an unreset register in a copy of $(filter %/xcode_ahb_slave.sv,$(RTL_FILES))"
	@python3 tests/checks/unreset_copy.py $(filter %/xcode_ahb_slave.sv,$(RTL_FILES)) $(XPROP_DIR)/xcode_ahb_slave.sv \
	    --signal ahb_hresp --clock core_clk --enable ahb_hsel
	$(call run_simulation,xprop/unreset,xprop_tb,$(CELL_MODELS) $(SRAM_MODELS) $(patsubst %/xcode_ahb_slave.sv,$(XPROP_DIR)/xcode_ahb_slave.sv,$(RTL_FILES)) tests/checks/xprop_tb.sv)
	@if $(call simulation_failed,xprop/unreset,xprop) && grep -q '^xprop: ahb_hresp unknown' $(CHECK_DIR)/xprop/unreset.log; \
	then echo "XPROP-SELFTEST PASS: the unreset ahb_hresp was found"; else echo "XPROP-SELFTEST FAIL: the unreset ahb_hresp went unseen"; exit 1; fi

# Both latency bounds on the newest netlist, with probes on its registers and SRAM pins
LATENCY_DIR = $(CHECK_DIR)/latency
LATENCY_BENCH = $(filter-out tb/xcode_tb.sv,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON)))
latency-netlist: $(filter $(ROUTED_NETLIST),$(NEWEST_NETLIST))
	@test -n "$(NEWEST_NETLIST)" || { echo "latency-netlist: no netlist"; echo "LATENCY-NETLIST FAIL"; exit 1; }
	@mkdir -p $(LATENCY_DIR)
	@echo "latency-netlist: $(call stage_of,$(NEWEST_NETLIST)) netlist $(NEWEST_NETLIST)"
	@python3 tests/checks/latency_probes.py $(NEWEST_NETLIST) $(LATENCY_DIR)/latency_probes.svh || { echo "LATENCY-NETLIST FAIL: no probes"; exit 1; }
	$(call run_simulation,latency/netlist,xcode_latency_tb,+define+LATENCY_NETLIST $(CELL_MODELS) $(SRAM_MODELS) $(NEWEST_NETLIST) $(LATENCY_BENCH) tests/latency_tb.sv,$(SIM_INCLUDE)$(LATENCY_DIR))
	@grep FIGURE $(CHECK_DIR)/latency/netlist.log || true
	@if test "$$(cat $(CHECK_DIR)/latency/netlist.status)" = 0 && tail -1 $(CHECK_DIR)/latency/netlist.log | grep -q "LATENCY PASS"; \
	then echo "LATENCY-NETLIST PASS"; else echo "LATENCY-NETLIST FAIL"; exit 1; fi

# The same test on the copy of the equivalence self-test, with one gate complemented ahead of a control output, must fail
latency-netlist-selftest: equiv-selftest latency-netlist
	@echo "latency-netlist-selftest: $(CHECK_DIR)/equiv_selftest/changed.v"
	$(call run_simulation,latency/changed,xcode_latency_tb,+define+LATENCY_NETLIST $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_DIR)/equiv_selftest/changed.v $(LATENCY_BENCH) tests/latency_tb.sv,$(SIM_INCLUDE)$(LATENCY_DIR))
	@if test "$$(cat $(CHECK_DIR)/latency/changed.status)" = 0 && tail -1 $(CHECK_DIR)/latency/changed.log | grep -q "LATENCY PASS"; \
	then echo "LATENCY-NETLIST-SELFTEST FAIL: the changed netlist passed"; exit 1; else echo "LATENCY-NETLIST-SELFTEST PASS: the changed netlist failed"; fi

# Hand-off views as a chip reads them, each corner and mode in sessions of its own: the abstract's pins against the
# pin plan and the final DEF, and each model's port slacks in a chip top against the flat block's under the hand-off
# constraints of its mode
.PHONY: views-check views-check-selftest
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
VIEWS_SELFTEST_DIR = $(CHECK_DIR)/views_selftest
VIEWS_MODES = func shift
VIEWS_SDC = $(VIEWS_MODES:%=$(VIEWS_DIR)/xcode_%.sdc)
# The flat block's parasitics at each corner, which the models were written from
VIEWS_SPEF_slow = $(FINISH_DIR)/xcode_slow.spef
VIEWS_SPEF_fast = $(FINISH_DIR)/xcode_fast.spef
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(call view_model_file,$(mode),slow) $(call view_model_file,$(mode),fast))
VIEWS_INPUTS = $(VIEWS_DIR)/xcode.lef $(VIEWS_MODELS) $(VIEWS_SDC) $(call view_derates_file,slow) $(call view_derates_file,fast) \
               $(VIEWS_DIR)/xcode_pin_order.txt $(FINISH_DIR)/xcode.def $(FINISH_DIR)/xcode.odb $(VIEWS_SPEF_slow) $(VIEWS_SPEF_fast)
VIEWS_COMPARE = python3 tests/checks/views_compare.py
VIEWS_MOVED_PIN = pcs_rx_lane0_block[0]
VIEWS_SCALED_PIN = pcs_tx_lane0_block[0]
VIEWS_SCALED_SCAN_PIN = scan_out[0]

views_inputs_present = missing="$$(for file in $(VIEWS_INPUTS); do test -f $$file || echo $$file; done)"; \
	test -z "$$missing" || { echo "views-check: missing" $$missing; echo "$(1) FAIL: missing inputs"; exit 1; }

# Time one mode at one corner in a chip top with the model: folder, corner, mode, abstract, model
# Both views read the mode's hand-off constraints without their driving cells, as the models were written.
define views_top
	@mkdir -p $(1)/$(2)
	@grep -v '^set_driving_cell' $(VIEWS_DIR)/xcode_$(3).sdc > $(1)/$(2)/xcode_$(3).sdc
	@echo "views-check: $(2) $(3) chip top with $(4) and $(5)"
	@VIEWS_OUT=$(1)/$(2) VIEWS_ROLE=$(2) VIEWS_MODE=$(3) VIEWS_CORNER=$(VIEW_CORNER_$(2)) VIEWS_LEF=$(4) VIEWS_MODEL=$(5) \
	VIEWS_CELL_LIB=$(firstword $(VIEW_LIBS_$(2))) VIEWS_SDC=$(1)/$(2)/xcode_$(3).sdc VIEWS_DERATES=$(call view_derates_file,$(2)) \
	VIEWS_PORTS=$(1)/$(2)/model_$(3).txt $(VIEWS_CHECK_CMD) tests/checks/views_top.tcl > $(1)/$(2)/top_$(3).log 2>&1 \
	    || { tail -5 $(1)/$(2)/top_$(3).log; echo "VIEWS-CHECK FAIL: the $(2) $(3) chip top stopped"; exit 1; }
	@grep '^views:' $(1)/$(2)/top_$(3).log
endef

# Time one mode at one corner in the flat block: folder, corner, mode
define views_flat
	@mkdir -p $(1)/$(2)
	@grep -v '^set_driving_cell' $(VIEWS_DIR)/xcode_$(3).sdc > $(1)/$(2)/xcode_$(3).sdc
	@echo "views-check: $(2) $(3) flat block $(FINISH_DIR)/xcode.odb with $(VIEWS_SPEF_$(2))"
	@VIEWS_ROLE=$(2) VIEWS_MODE=$(3) VIEWS_CORNER=$(VIEW_CORNER_$(2)) VIEWS_LIBS="$(VIEW_LIBS_$(2))" VIEWS_DB=$(FINISH_DIR)/xcode.odb \
	VIEWS_SPEF=$(VIEWS_SPEF_$(2)) VIEWS_SDC=$(1)/$(2)/xcode_$(3).sdc VIEWS_DERATES=$(call view_derates_file,$(2)) \
	VIEWS_PORTS=$(1)/$(2)/flat_$(3).txt $(VIEWS_CHECK_CMD) tests/checks/views_flat.tcl > $(1)/$(2)/flat_$(3).log 2>&1 \
	    || { tail -5 $(1)/$(2)/flat_$(3).log; echo "VIEWS-CHECK FAIL: the $(2) $(3) flat block stopped"; exit 1; }
	@grep '^views:' $(1)/$(2)/flat_$(3).log
endef

# Time both views of every mode at every corner: folder, abstract
define views_all
	$(call views_top,$(1),slow,func,$(2),$(call view_model_file,func,slow))
	$(call views_flat,$(1),slow,func)
	$(call views_top,$(1),slow,shift,$(2),$(call view_model_file,shift,slow))
	$(call views_flat,$(1),slow,shift)
	$(call views_top,$(1),fast,func,$(2),$(call view_model_file,func,fast))
	$(call views_flat,$(1),fast,func)
	$(call views_top,$(1),fast,shift,$(2),$(call view_model_file,shift,fast))
	$(call views_flat,$(1),fast,shift)
endef

# Compare both corners of a folder in both modes and write its report
views_compare = $(VIEWS_COMPARE) compare --pin-order $(VIEWS_DIR)/xcode_pin_order.txt --def $(FINISH_DIR)/xcode.def --views $(VIEWS_DIR) \
	--corner slow $(1)/slow --corner fast $(1)/fast $(VIEWS_MODES:%=--mode %) --report $(1)/views_check.txt

views-check:
	@$(call views_inputs_present,VIEWS-CHECK)
	@rm -rf $(VIEWS_CHECK_DIR)
	$(call views_all,$(VIEWS_CHECK_DIR),$(VIEWS_DIR)/xcode.lef)
	@$(call views_compare,$(VIEWS_CHECK_DIR))

# A copy's check must fail with the fault, and the real views' check must not have it: folder, fault, what
define views_found
	@$(call views_compare,$(1)) > $(1)/compare.log; status=$$?; grep -F -m 2 '$(2)' $(1)/compare.log; tail -1 $(1)/compare.log; \
	if [ $$status -ne 1 ] || ! grep -qF '$(2)' $(1)/views_check.txt; then \
	    echo "VIEWS-CHECK-SELFTEST FAIL: exit $$status on $(3), which went unseen"; exit 1; \
	elif grep -qF '$(2)' $(VIEWS_SELFTEST_DIR)/real/views_check.txt; then \
	    echo "VIEWS-CHECK-SELFTEST FAIL: the real views have the fault of $(3) already"; exit 1; \
	else echo "views-check-selftest: $(3) was found"; fi
endef

# Take the flat block's tables of the real views into a copy's folder, since that session reads neither the abstract
# nor a model: folder
define views_flat_copied
	@for role in slow fast; do mkdir -p $(1)/$$role && cp $(VIEWS_MODES:%=$(VIEWS_SELFTEST_DIR)/real/$$role/flat_%.txt) $(1)/$$role/; done
endef

# The same check on a copy of the abstract with one north pin 5 um off, and on copies of the slow functional model and
# the fast shift model with one output's delay tables half as long again, must find the pin and both outputs, which
# the real views' check must not
views-check-selftest:
	@$(call views_inputs_present,VIEWS-CHECK-SELFTEST)
	@rm -rf $(VIEWS_SELFTEST_DIR) && mkdir -p $(VIEWS_SELFTEST_DIR)/real $(VIEWS_SELFTEST_DIR)/moved $(VIEWS_SELFTEST_DIR)/scaled
	@echo "views-check-selftest: the real views"
	$(call views_all,$(VIEWS_SELFTEST_DIR)/real,$(VIEWS_DIR)/xcode.lef)
	@$(call views_compare,$(VIEWS_SELFTEST_DIR)/real) > $(VIEWS_SELFTEST_DIR)/real/compare.log; tail -1 $(VIEWS_SELFTEST_DIR)/real/compare.log
	@echo "views-check-selftest: $(VIEWS_MOVED_PIN) moved 5 um in a copy of $(VIEWS_DIR)/xcode.lef"
	@$(VIEWS_COMPARE) move-pin $(VIEWS_DIR)/xcode.lef $(VIEWS_SELFTEST_DIR)/moved/xcode.lef '$(VIEWS_MOVED_PIN)' 5
	$(call views_flat_copied,$(VIEWS_SELFTEST_DIR)/moved)
	$(call views_top,$(VIEWS_SELFTEST_DIR)/moved,slow,func,$(VIEWS_SELFTEST_DIR)/moved/xcode.lef,$(call view_model_file,func,slow))
	$(call views_top,$(VIEWS_SELFTEST_DIR)/moved,slow,shift,$(VIEWS_SELFTEST_DIR)/moved/xcode.lef,$(call view_model_file,shift,slow))
	$(call views_top,$(VIEWS_SELFTEST_DIR)/moved,fast,func,$(VIEWS_SELFTEST_DIR)/moved/xcode.lef,$(call view_model_file,func,fast))
	$(call views_top,$(VIEWS_SELFTEST_DIR)/moved,fast,shift,$(VIEWS_SELFTEST_DIR)/moved/xcode.lef,$(call view_model_file,shift,fast))
	$(call views_found,$(VIEWS_SELFTEST_DIR)/moved,slow abstract fault: $(VIEWS_MOVED_PIN): at,the moved pin)
	@echo "views-check-selftest: delay tables of $(VIEWS_SCALED_PIN) scaled by 1.5 in a copy of $(call view_model_file,func,slow)"
	@$(VIEWS_COMPARE) scale-arc $(call view_model_file,func,slow) $(VIEWS_SELFTEST_DIR)/scaled/func_slow.lib '$(VIEWS_SCALED_PIN)' 1.5
	@echo "views-check-selftest: delay tables of $(VIEWS_SCALED_SCAN_PIN) scaled by 1.5 in a copy of $(call view_model_file,shift,fast)"
	@$(VIEWS_COMPARE) scale-arc $(call view_model_file,shift,fast) $(VIEWS_SELFTEST_DIR)/scaled/shift_fast.lib '$(VIEWS_SCALED_SCAN_PIN)' 1.5
	$(call views_flat_copied,$(VIEWS_SELFTEST_DIR)/scaled)
	$(call views_top,$(VIEWS_SELFTEST_DIR)/scaled,slow,func,$(VIEWS_DIR)/xcode.lef,$(VIEWS_SELFTEST_DIR)/scaled/func_slow.lib)
	$(call views_top,$(VIEWS_SELFTEST_DIR)/scaled,slow,shift,$(VIEWS_DIR)/xcode.lef,$(call view_model_file,shift,slow))
	$(call views_top,$(VIEWS_SELFTEST_DIR)/scaled,fast,func,$(VIEWS_DIR)/xcode.lef,$(call view_model_file,func,fast))
	$(call views_top,$(VIEWS_SELFTEST_DIR)/scaled,fast,shift,$(VIEWS_DIR)/xcode.lef,$(VIEWS_SELFTEST_DIR)/scaled/shift_fast.lib)
	$(call views_found,$(VIEWS_SELFTEST_DIR)/scaled,slow func timing fault: $(VIEWS_SCALED_PIN): setup slack,the scaled functional output)
	$(call views_found,$(VIEWS_SELFTEST_DIR)/scaled,fast shift timing fault: $(VIEWS_SCALED_SCAN_PIN): setup slack,the scaled scan output)
	@echo "VIEWS-CHECK-SELFTEST PASS: the moved pin and both scaled outputs were found"
