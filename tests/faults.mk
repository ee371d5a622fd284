# Fault tests of egress alignment and the deskew parity error
#
# Read this file after the Makefile (make -f Makefile -f tests/faults.mk TARGET) or include it from the Makefile.
# A run that gives no verdict, through a simulator error, a missing file or the time limit, fails its target, and
# each self-test passes only when the test runs to its verdict and fails on its mutant.

.PHONY: expand-abort expand-abort-selftest parity-fault parity-fault-selftest parity-fault-mutants

FAULTS_DIR = $(BUILD)/faults
FAULTS_CPUS ?= 12-13
FAULTS_THREADS ?= 2
# Time limit of one simulation in seconds
FAULTS_TIMEOUT ?= 240
FAULTS_TARGETS = expand-abort expand-abort-selftest parity-fault parity-fault-selftest parity-fault-mutants

# Pin the simulator, whichever tool file defined its command last
$(FAULTS_TARGETS): CPUS = $(FAULTS_CPUS)
$(FAULTS_TARGETS): CHECK_CPUS = $(FAULTS_CPUS)
$(FAULTS_TARGETS): CHECK_THREADS = $(FAULTS_THREADS)

FAULTS_RUN = FAULTS_SIM="$(SIM_CMD)" FAULTS_TIMEOUT=$(FAULTS_TIMEOUT) DESIGN_JSON=$(DESIGN_JSON) bash tests/faults/run.sh
FAULTS_MUTANTS_RUN = FAULTS_SIM="$(SIM_CMD)" FAULTS_TIMEOUT=$(FAULTS_TIMEOUT) DESIGN_JSON=$(DESIGN_JSON) bash tests/faults/alarm_mutants.sh

EXPAND_ABORT_FILES = tb/xcode_tb_pkg.sv tb/xcode_ahb_master.sv tests/expand_abort_tb.sv
PARITY_FAULT_FILES = tb/xcode_tb_pkg.sv tb/xcode_client.sv tb/xcode_line_loop.sv tb/xcode_ingress_check.sv \
                     tb/xcode_tx_check.sv tb/xcode_ahb_master.sv tests/parity_fault_tb.sv

# Print the first failed check of a run
faults_first_error = grep -m1 'ERROR: ' $(FAULTS_DIR)/$(1)/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'

# Survivor 10 of the mutant draw sets u_expand.aligned_q to 1 on an abort, so STATUS.EGRESS_ALIGNED would read 1
# after egress lost its alignment. The test reads it after each kind of invalid block on line_in.
expand-abort:
	@echo "expand-abort: egress alignment status after each kind of invalid block"
	@$(FAULTS_RUN) $(FAULTS_DIR)/expand_abort none xcode_expand_abort_tb EXPAND-ABORT $(EXPAND_ABORT_FILES); status=$$?; \
	if [ $$status -eq 0 ]; then echo "EXPAND-ABORT PASS: STATUS.EGRESS_ALIGNED is 0 from each loss of egress alignment to the next start word"; \
	elif [ $$status -eq 1 ]; then $(call faults_first_error,expand_abort); echo "EXPAND-ABORT FAIL: see $(FAULTS_DIR)/expand_abort/sim.log"; exit 1; \
	else echo "EXPAND-ABORT FAIL: no verdict, see $(FAULTS_DIR)/expand_abort/sim.log"; exit 1; fi

expand-abort-selftest: expand-abort
	@echo "expand-abort-selftest: $$(python3 tests/faults/mutants.py describe survivor10)"
	@$(FAULTS_RUN) $(FAULTS_DIR)/expand_abort_survivor10 survivor10 xcode_expand_abort_tb EXPAND-ABORT $(EXPAND_ABORT_FILES); status=$$?; \
	if [ $$status -eq 1 ]; then $(call faults_first_error,expand_abort_survivor10); echo "EXPAND-ABORT-SELFTEST PASS: the test failed on survivor 10"; \
	elif [ $$status -eq 0 ]; then echo "EXPAND-ABORT-SELFTEST FAIL: the test passed on survivor 10"; exit 1; \
	else echo "EXPAND-ABORT-SELFTEST FAIL: no verdict on survivor 10, see $(FAULTS_DIR)/expand_abort_survivor10/sim.log"; exit 1; fi

# No input at the ports causes a deskew parity error, so the test flips one bit of a deskew SRAM's read data in
# traffic and checks the count, ALARMS[2] and the stream on line_out. The self-test never sets ALARMS[2].
parity-fault:
	@echo "parity-fault: single-bit faults at the read data of the deskew SRAMs in traffic"
	@$(FAULTS_RUN) $(FAULTS_DIR)/parity_fault none xcode_parity_fault_tb PARITY-FAULT $(PARITY_FAULT_FILES); status=$$?; \
	grep -E 'parity fault: [0-9]+ parity errors' $(FAULTS_DIR)/parity_fault/sim.log | sed 's/^\[[0-9]*\] //'; \
	if [ $$status -eq 0 ]; then echo "PARITY-FAULT PASS: each fault counted once, ALARMS[2] set, held and cleared as specified, the stream unbroken"; \
	elif [ $$status -eq 1 ]; then $(call faults_first_error,parity_fault); echo "PARITY-FAULT FAIL: see $(FAULTS_DIR)/parity_fault/sim.log"; exit 1; \
	else echo "PARITY-FAULT FAIL: no verdict, see $(FAULTS_DIR)/parity_fault/sim.log"; exit 1; fi

parity-fault-selftest: parity-fault
	@echo "parity-fault-selftest: $$(python3 tests/faults/mutants.py describe never_set)"
	@$(FAULTS_RUN) $(FAULTS_DIR)/parity_fault_never_set never_set xcode_parity_fault_tb PARITY-FAULT $(PARITY_FAULT_FILES); status=$$?; \
	if [ $$status -eq 1 ]; then $(call faults_first_error,parity_fault_never_set); echo "PARITY-FAULT-SELFTEST PASS: the test failed on the copy whose ALARMS[2] is never set"; \
	elif [ $$status -eq 0 ]; then echo "PARITY-FAULT-SELFTEST FAIL: the test passed on the copy whose ALARMS[2] is never set"; exit 1; \
	else echo "PARITY-FAULT-SELFTEST FAIL: no verdict on the copy, see $(FAULTS_DIR)/parity_fault_never_set/sim.log"; exit 1; fi

# Run the test on every hand-made mutant of the ALARMS[2] path in tests/faults/mutants.py
parity-fault-mutants: parity-fault
	@echo "parity-fault-mutants: the parity fault test on each hand-made mutant of the ALARMS[2] path"
	@$(FAULTS_MUTANTS_RUN) $(FAULTS_DIR)/mutants xcode_parity_fault_tb PARITY-FAULT $(PARITY_FAULT_FILES) \
	    && echo "PARITY-FAULT-MUTANTS PASS: the test failed on every mutant" \
	    || { echo "PARITY-FAULT-MUTANTS FAIL: a mutant passed the test or gave no verdict, see $(FAULTS_DIR)/mutants"; exit 1; }
