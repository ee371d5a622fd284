# Self-tests of the fault tests on the units of release 1.6
#
# Read this file after tests/egress_faults.mk and tests/ingress_faults.mk. Each fault test must fail on release 1.6,
# whose units with the faults stand in tests/faults/release_1_6 (written there by fetch.sh), and a self-test passes
# only when its test runs to its verdict and fails there.

RELEASE_1_6_DIR = $(BUILD)/release_1_6
RELEASE_1_6_SELFTESTS = egress-invalid-selftest egress-invalid-8-selftest egress-restart-selftest egress-restart-8-selftest \
                        error-count-selftest error-count-8-selftest marker-overflow-selftest overflow-realign-selftest \
                        late-lock-selftest

.PHONY: release-1-6-selftests $(RELEASE_1_6_SELFTESTS)

$(RELEASE_1_6_SELFTESTS): CPUS = $(EGRESS_FAULTS_CPUS)
$(RELEASE_1_6_SELFTESTS): CHECK_CPUS = $(EGRESS_FAULTS_CPUS)
$(RELEASE_1_6_SELFTESTS): CHECK_THREADS = $(EGRESS_FAULTS_THREADS)

# Run a test on release 1.6 and require it to fail: folder, top, verdict, files
define release_1_6_selftest
	@echo "$(3)-SELFTEST: $(2) on $$(python3 tests/faults/mutants.py describe release_1_6)"
	@FAULTS_SIM="$(SIM_CMD)" FAULTS_TIMEOUT=$(EGRESS_FAULTS_TIMEOUT) DESIGN_JSON=$(DESIGN_JSON) \
	    bash tests/faults/run.sh $(RELEASE_1_6_DIR)/$(1) release_1_6 $(2) $(3) $(4); status=$$?; \
	if [ $$status -eq 1 ]; then grep -m1 'ERROR: ' $(RELEASE_1_6_DIR)/$(1)/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "$(3)-SELFTEST PASS: the test failed on release 1.6"; \
	elif [ $$status -eq 0 ]; then echo "$(3)-SELFTEST FAIL: the test passed on release 1.6"; exit 1; \
	else echo "$(3)-SELFTEST FAIL: no verdict on release 1.6, see $(RELEASE_1_6_DIR)/$(1)/sim.log"; exit 1; fi
endef

release-1-6-selftests: $(RELEASE_1_6_SELFTESTS)

egress-invalid-selftest:
	$(call release_1_6_selftest,egress_invalid,xcode_egress_invalid_tb,EGRESS-INVALID,$(EGRESS_BENCH_FILES) tests/egress_invalid_tb.sv)

egress-invalid-8-selftest:
	$(call release_1_6_selftest,egress_invalid_8,xcode_egress_invalid_8_tb,EGRESS-INVALID,$(EGRESS_BENCH_FILES) tests/egress_invalid_tb.sv)

egress-restart-selftest:
	$(call release_1_6_selftest,egress_restart,xcode_egress_restart_tb,EGRESS-RESTART,$(EGRESS_BENCH_FILES) tests/egress_restart_tb.sv)

egress-restart-8-selftest:
	$(call release_1_6_selftest,egress_restart_8,xcode_egress_restart_8_tb,EGRESS-RESTART,$(EGRESS_BENCH_FILES) tests/egress_restart_tb.sv)

error-count-selftest:
	$(call release_1_6_selftest,error_count,xcode_error_count_tb,ERROR-COUNT,$(EGRESS_BENCH_FILES) tests/error_count_tb.sv)

error-count-8-selftest:
	$(call release_1_6_selftest,error_count_8,xcode_error_count_8_tb,ERROR-COUNT,$(EGRESS_BENCH_FILES) tests/error_count_tb.sv)

marker-overflow-selftest:
	$(call release_1_6_selftest,marker_overflow,xcode_marker_overflow_tb,MARKER-OVERFLOW,$(INGRESS_FAULTS_FILES) tests/marker_overflow_tb.sv)

overflow-realign-selftest:
	$(call release_1_6_selftest,overflow_realign,xcode_overflow_realign_tb,OVERFLOW-REALIGN,$(INGRESS_FAULTS_FILES) tests/overflow_realign_tb.sv)

late-lock-selftest:
	$(call release_1_6_selftest,late_lock,xcode_late_lock_tb,LATE-LOCK,$(INGRESS_FAULTS_FILES) tests/late_lock_tb.sv)
