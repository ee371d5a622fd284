# Continuous integration targets

BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

.PHONY: ci-faults-netlist ci-cts-crossing proof-assembly-record proof-assembly-record-selftest proof-stall-level proof-stall-level-selftest ci ci-eco ci-model ci-signoff ci-flow ci-slack ci-route ci-checks ci-faults-netlist ci-views ci-early check-route-selftest latency ci-trunk ci-current-selftest ci-layout-checks

ci: ci-model expand-abort expand-abort-selftest egress-faults ingress-faults release-1-6-selftests survivors parity-fault parity-fault-selftest parity-fault-mutants flag-parity flag-parity-selftest proof-assembly-record proof-assembly-record-selftest proof-stall-level proof-stall-level-selftest proof-marker-fault proof-marker-fault-selftest ci-signoff ci-flow ci-slack ci-route ci-checks ci-faults-netlist ci-views ci-early ci-cts-crossing check-floorplan latency check-route-selftest check-trunk-selftest ci-trunk ci-current-selftest ci-layout-checks ci-eco
	@echo "CI PASS"

# Check the reference model
ci-model:
	python3 model/test_model.py

# Run the sign-off checks that need only the sources
ci-signoff:
	signoff run signoff/xcode.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# Build the layout at full size to the merged GDS
ci-flow: finish

# The metal-only test change on the finished layout: its layout held to the base layout by the frozen check, its netlist
# proved equal to its RTL with the spare flops paired with the registers they carry, and its slack and routes to the
# pending list. The held testbench reads revision 0x01, so sign-off's source checks do not run
# on the change
ci-eco: ci-flow
	$(MAKE) eco-finish eco-synth $(ECO_REGISTERS)
	signoff run $(ECO_SIGNOFF) --only frozen --out $(BUILD)/signoff/ci_eco
	$(ECO_MAKE) equiv
	python3 scripts/check_slack.py $(ECO_FINISH_DIR)/finish.log flow_eco_finish_slack signoff/pending
	python3 scripts/check_route.py $(ECO_FINISH_DIR)/reports/drc.rpt $(ECO_FINISH_DIR)/reports/unrouted.txt signoff/pending

# The clock tree stage's crossing check on the built tree and on a copy with one register moved across an SRAM row
ci-cts-crossing: ci-flow
	$(MAKE) cts-crossing-selftest

# Hold the flow's slack to the pending list, stage by stage
ci-slack: ci-flow
	python3 scripts/check_slack.py $(PLACE_DIR)/place.log flow_place_setup_slack signoff/pending
	python3 scripts/check_slack.py $(CTS_DIR)/cts.log flow_cts_slack signoff/pending
	python3 scripts/check_slack.py $(FINISH_DIR)/finish.log flow_finish_slack signoff/pending

# Hold the router's violations and unrouted nets of the finished layout, with the trunks released, to the pending list
ci-route: ci-flow
	python3 scripts/check_route.py $(FINISH_DIR)/reports/drc.rpt $(FINISH_DIR)/reports/unrouted.txt signoff/pending

# The route check must fail on a report with one short that the pending list does not name
check-route-selftest:
	! python3 scripts/check_route.py tests/cases/route/one_short.rpt tests/cases/route/none_unrouted.txt tests/cases/route/pending

# The trunk report on the routed layout, whose misses must stand in the pending list, and the same report as drawn
ci-trunk: ci-flow
	$(MAKE) trunk-report-listed trunk-kept

# Slew, capacitance and fanout of every scene against the clock path limit, and the kit's DRC decks along the SRAMs'
# edges, each with its self-test
ci-layout-checks: ci-flow
	$(MAKE) design-rules design-rules-selftest drc-cuts drc-cuts-selftest

# The current-density check must fail on an overloaded rail of the routed layout
ci-current-selftest: ci-flow
	$(MAKE) current-density-selftest

# Equivalence, scan shift and four-state reset on the routed netlist, in a second make that sees the new files
ci-checks: ci-flow
	$(MAKE) checks checks-selftest

# The fault and survivor tests on the routed netlist, after the equivalence self-test that writes the copy they fail on
ci-faults-netlist: ci-checks
	$(MAKE) faults-netlist faults-netlist-selftest

# Write the hand-off views and read them in a chip top in both modes at both corners, with the check's self-test
ci-views: ci-flow
	$(MAKE) views
	$(MAKE) views-check views-check-selftest

# Judge the constraints on the placed layout
ci-early: ci-flow
	signoff run signoff/xcode.toml --early $(PLACE_DIR)/xcode.def --out $(BUILD)/signoff/ci_early

# Measure both latency bounds with probes
latency:
	@mkdir -p $(BUILD)/latency
	python3 scripts/sim_files.py $(DESIGN_JSON) $(filter-out tb/xcode_tb.sv,$(BENCH_FILES)) tests/latency_tb.sv > $(BUILD)/latency/files.f
	$(SIM_CMD) -f $(BUILD)/latency/files.f --top xcode_latency_tb --seed 1 > $(BUILD)/latency/latency.log 2>&1 || true
	@grep FIGURE $(BUILD)/latency/latency.log || true
	@tail -1 $(BUILD)/latency/latency.log | grep -q "LATENCY PASS" || { echo "latency test failed, see $(BUILD)/latency/latency.log"; exit 1; }

# Unbounded proof that the slot record flag of u_assembly needs no reset: a copy of the unit whose flag is never reset
# agrees with the design on slots_valid always and on slots_record wherever slots_valid is 1, the only way u_compact
# reads it. The self-test gives the proof a copy that loads the flag on every cycle, which it must refuse.
PROOF_DIR = $(BUILD)/proofs
define run_proof
	@rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)
	@cp rtl/xcode_assembly.sv tests/proofs/assembly_record_proof.sv tests/proofs/assembly_record.sby $(PROOF_DIR)/$(1)/
	@python3 tests/proofs/unreset_record.py $(2) rtl/xcode_assembly.sv $(PROOF_DIR)/$(1)/xcode_assembly_unreset.sv
	@cd $(PROOF_DIR)/$(1) && { timeout 600 sby -f assembly_record.sby > sby.log 2>&1; echo $$? > sby.status; }
	@grep -E 'summary: engine|DONE' $(PROOF_DIR)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'
endef
proof-assembly-record:
	$(call run_proof,assembly_record,)
	@test "$$(cat $(PROOF_DIR)/assembly_record/sby.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/assembly_record/sby.log \
	    && echo "PROOF PASS: slots_record_q of u_assembly needs no reset" \
	    || { echo "PROOF FAIL: see $(PROOF_DIR)/assembly_record/sby.log"; exit 1; }
proof-assembly-record-selftest:
	$(call run_proof,assembly_record_bad,--bad)
	@test "$$(cat $(PROOF_DIR)/assembly_record_bad/sby.status)" = 2 && grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/assembly_record_bad/sby.log \
	    && echo "PROOF-SELFTEST PASS: the copy that loads the flag on every cycle was refused" \
	    || { echo "PROOF-SELFTEST FAIL: the proof did not refuse the bad copy, see $(PROOF_DIR)/assembly_record_bad/sby.log"; exit 1; }

# Unbounded proof that bit 1 of u_tx_control's core-side level does not change the stall: a copy of the unit that
# holds the bit at 1 in the comparison with the stall level agrees with the design on every output, on both clocks,
# from a reset of both domains on. The self-test holds bit 2 instead, which the proof must refuse.
define run_stall_proof
	@rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)
	@cp rtl/xcode_sync.sv rtl/xcode_tx_control.sv tests/proofs/stall_level_proof.sv tests/proofs/stall_level.sby $(PROOF_DIR)/$(1)/
	@python3 tests/proofs/stall_level.py $(2) rtl/xcode_tx_control.sv $(PROOF_DIR)/$(1)/xcode_tx_control_held.sv
	@cd $(PROOF_DIR)/$(1) && { timeout 600 sby -f stall_level.sby > sby.log 2>&1; echo $$? > sby.status; }
	@grep -E 'summary: engine|DONE' $(PROOF_DIR)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'
endef
proof-stall-level:
	$(call run_stall_proof,stall_level,)
	@test "$$(cat $(PROOF_DIR)/stall_level/sby.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/stall_level/sby.log \
	    && echo "PROOF PASS: bit 1 of u_tx_control's core-side level does not change the stall" \
	    || { echo "PROOF FAIL: see $(PROOF_DIR)/stall_level/sby.log"; exit 1; }
proof-stall-level-selftest:
	$(call run_stall_proof,stall_level_bad,--bad)
	@test "$$(cat $(PROOF_DIR)/stall_level_bad/sby.status)" = 2 && grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/stall_level_bad/sby.log \
	    && echo "PROOF-SELFTEST PASS: the copy that holds bit 2 at 1 was refused" \
	    || { echo "PROOF-SELFTEST FAIL: the proof did not refuse the bad copy, see $(PROOF_DIR)/stall_level_bad/sby.log"; exit 1; }

include tests/proofs/marker.mk
