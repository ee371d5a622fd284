# Continuous integration targets

BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

.PHONY: ci ci-model ci-signoff ci-flow ci-slack ci-early latency

ci: ci-model ci-signoff ci-flow ci-slack ci-early check-floorplan latency
	@echo "CI PASS"

# Check the reference model
ci-model:
	python3 model/test_model.py

# Run the sign-off checks that need only the sources
ci-signoff:
	signoff run signoff/xcode.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

# Build the layout at full size as far as the flow goes
ci-flow: cts

# Hold the flow's slack to the pending list
ci-slack: ci-flow
	python3 scripts/check_slack.py $(PLACE_DIR)/place.log flow_place_setup_slack signoff/pending
	python3 scripts/check_slack.py $(CTS_DIR)/cts.log flow_cts_slack signoff/pending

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
