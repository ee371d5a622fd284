# Fault tests of the egress path
#
# Read this file after the Makefile (make -f Makefile -f tests/egress_faults.mk TARGET) or include it from the Makefile.
# Each test runs at COMPACT_BLOCKS 16 and, through a top of its own named *_8_tb, at 8. A run that gives no verdict,
# through a simulator error, a missing file or the time limit, fails its target.

EGRESS_FAULTS_DIR = $(BUILD)/egress_faults
EGRESS_FAULTS_CPUS ?= 12-13
EGRESS_FAULTS_THREADS ?= 2
# Time limit of one simulation in seconds
EGRESS_FAULTS_TIMEOUT ?= 240
EGRESS_FAULTS_TARGETS = egress-invalid egress-invalid-8 egress-restart egress-restart-8 error-count error-count-8

.PHONY: egress-faults $(EGRESS_FAULTS_TARGETS)

# Pin the simulator, whichever tool file defined its command last
$(EGRESS_FAULTS_TARGETS): CPUS = $(EGRESS_FAULTS_CPUS)
$(EGRESS_FAULTS_TARGETS): CHECK_CPUS = $(EGRESS_FAULTS_CPUS)
$(EGRESS_FAULTS_TARGETS): CHECK_THREADS = $(EGRESS_FAULTS_THREADS)

EGRESS_BENCH_FILES = tb/xcode_tb_pkg.sv tb/xcode_ahb_master.sv tests/egress_bench.sv

# Run a test and judge its verdict: folder, top, verdict, test file, what a pass shows
define egress_fault_run
	@FAULTS_SIM="$(SIM_CMD)" FAULTS_TIMEOUT=$(EGRESS_FAULTS_TIMEOUT) DESIGN_JSON=$(DESIGN_JSON) \
	    bash tests/faults/run.sh $(EGRESS_FAULTS_DIR)/$(1) none $(2) $(3) $(EGRESS_BENCH_FILES) $(4); status=$$?; \
	grep -E '^\[[0-9]+\] [a-z ]+: [0-9]+ (losses|cases|reads)' $(EGRESS_FAULTS_DIR)/$(1)/sim.log | sed 's/^\[[0-9]*\] /  /'; \
	if [ $$status -eq 0 ]; then echo "$(3) PASS: $(5)"; \
	elif [ $$status -eq 1 ]; then grep -m1 'ERROR: ' $(EGRESS_FAULTS_DIR)/$(1)/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "$(3) FAIL: see $(EGRESS_FAULTS_DIR)/$(1)/sim.log"; exit 1; \
	else echo "$(3) FAIL: no verdict, see $(EGRESS_FAULTS_DIR)/$(1)/sim.log"; exit 1; fi
endef

egress-faults: $(EGRESS_FAULTS_TARGETS)

# Invalid blocks of each kind behind a record and data blocks, and in running traffic. Every block ahead of the
# invalid block is written and sent, and the scrambler and BIP3 cover exactly the beats written.
EGRESS_INVALID_PASS = the blocks ahead of each invalid block written and sent, BIP3 and the scrambler over the written beats

egress-invalid:
	@echo "egress-invalid: invalid blocks behind data blocks, COMPACT_BLOCKS 16"
	$(call egress_fault_run,egress_invalid,xcode_egress_invalid_tb,EGRESS-INVALID,tests/egress_invalid_tb.sv,$(EGRESS_INVALID_PASS))

egress-invalid-8:
	@echo "egress-invalid-8: invalid blocks behind data blocks, COMPACT_BLOCKS 8"
	$(call egress_fault_run,egress_invalid_8,xcode_egress_invalid_8_tb,EGRESS-INVALID,tests/egress_invalid_tb.sv,$(EGRESS_INVALID_PASS))

# A start word from one word to long after an invalid block. The stream from the start word is taken, the loss is
# counted once, and line_in_resync does not rise after the start word.
EGRESS_RESTART_PASS = the stream from each start word behind an invalid block taken, one loss counted

egress-restart:
	@echo "egress-restart: start words behind invalid blocks, COMPACT_BLOCKS 16"
	$(call egress_fault_run,egress_restart,xcode_egress_restart_tb,EGRESS-RESTART,tests/egress_restart_tb.sv,$(EGRESS_RESTART_PASS))

egress-restart-8:
	@echo "egress-restart-8: start words behind invalid blocks, COMPACT_BLOCKS 8"
	$(call egress_fault_run,egress_restart_8,xcode_egress_restart_8_tb,EGRESS-RESTART,tests/egress_restart_tb.sv,$(EGRESS_RESTART_PASS))

# Isolated blocks with 0 to 16 slots of code 15 and bursts of 100 to 1,000 blocks back to back. The count of each
# burst is exact, and during it the count stays between the blocks written into the lane FIFOs and those sent.
ERROR_COUNT_PASS = EGRESS_EVENTS[31:16] exact after every block and burst and in step with the blocks during bursts

error-count:
	@echo "error-count: blocks of type code 15 in bursts, COMPACT_BLOCKS 16"
	$(call egress_fault_run,error_count,xcode_error_count_tb,ERROR-COUNT,tests/error_count_tb.sv,$(ERROR_COUNT_PASS))

error-count-8:
	@echo "error-count-8: blocks of type code 15 in bursts, COMPACT_BLOCKS 8"
	$(call egress_fault_run,error_count_8,xcode_error_count_8_tb,ERROR-COUNT,tests/error_count_tb.sv,$(ERROR_COUNT_PASS))
