# Tests of the mutant draw's survivors 100 and 109
#
# Read this file after the Makefile (make -f Makefile -f tests/survivors.mk TARGET) or include it from the Makefile.
# A run that gives no verdict, through a simulator error, a missing file or the time limit, fails its target, and
# each self-test passes only when its test runs to its verdict and fails on the hand-made copy of its survivor in
# tests/faults/mutants.py.

SURVIVORS_DIR = $(BUILD)/survivors
SURVIVORS_CPUS ?= 12-13
SURVIVORS_THREADS ?= 2
# Time limit of one simulation in seconds
SURVIVORS_TIMEOUT ?= 240
SURVIVORS_TARGETS = realign-spread realign-spread-selftest lock-period lock-period-selftest

.PHONY: survivors $(SURVIVORS_TARGETS)

# Pin the simulator, whichever tool file defined its command last
$(SURVIVORS_TARGETS): CPUS = $(SURVIVORS_CPUS)
$(SURVIVORS_TARGETS): CHECK_CPUS = $(SURVIVORS_CPUS)
$(SURVIVORS_TARGETS): CHECK_THREADS = $(SURVIVORS_THREADS)

SURVIVORS_FILES = tb/xcode_tb_pkg.sv tb/xcode_client.sv tb/xcode_ingress_check.sv tb/xcode_ahb_master.sv tests/lane_origin.sv

# Run a test on the design: folder, top, verdict, test file, what a pass shows
define survivor_test
	@FAULTS_SIM="$(SIM_CMD)" FAULTS_TIMEOUT=$(SURVIVORS_TIMEOUT) DESIGN_JSON=$(DESIGN_JSON) \
	    bash tests/faults/run.sh $(SURVIVORS_DIR)/$(1) none $(2) $(3) $(SURVIVORS_FILES) $(4); status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(3) PASS: $(5)"; \
	elif [ $$status -eq 1 ]; then grep -m1 'ERROR: ' $(SURVIVORS_DIR)/$(1)/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "$(3) FAIL: see $(SURVIVORS_DIR)/$(1)/sim.log"; exit 1; \
	else echo "$(3) FAIL: no verdict, see $(SURVIVORS_DIR)/$(1)/sim.log"; exit 1; fi
endef

# Run a test on a hand-made mutant and require it to fail: folder, mutant, top, verdict, test file
define survivor_selftest
	@echo "$(4)-SELFTEST: $(3) on $$(python3 tests/faults/mutants.py describe $(2))"
	@FAULTS_SIM="$(SIM_CMD)" FAULTS_TIMEOUT=$(SURVIVORS_TIMEOUT) DESIGN_JSON=$(DESIGN_JSON) \
	    bash tests/faults/run.sh $(SURVIVORS_DIR)/$(1) $(2) $(3) $(4) $(SURVIVORS_FILES) $(5); status=$$?; \
	if [ $$status -eq 1 ]; then grep -m1 'ERROR: ' $(SURVIVORS_DIR)/$(1)/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "$(4)-SELFTEST PASS: the test failed on $(2)"; \
	elif [ $$status -eq 0 ]; then echo "$(4)-SELFTEST FAIL: the test passed on $(2)"; exit 1; \
	else echo "$(4)-SELFTEST FAIL: no verdict on $(2), see $(SURVIVORS_DIR)/$(1)/sim.log"; exit 1; fi
endef

survivors: $(SURVIVORS_TARGETS)

# Survivor 100 of the mutant draw never drops a head marker for its spread against a lane that holds its own marker.
# Since a dropped head discards its backlog at once, the check against a lane that still searches refuses the held
# testbench's skew placements by itself. The test aligns the lanes within DESKEW_MAX, lowers DESKEW_MAX 3 or more
# blocks below their spread and overflows every deskew buffer, so that after the loss the lanes search through their
# backlogs and reach the next marker in the same cycle. Ingress must not align again until DESKEW_MAX is raised.
realign-spread:
	@echo "realign-spread: lanes too far apart after a loss of ingress alignment"
	$(call survivor_test,realign_spread,xcode_realign_spread_tb,REALIGN-SPREAD,tests/realign_spread_tb.sv,lanes more than DESKEW_MAX + 2 blocks apart stayed unaligned for four periods after each loss and aligned once DESKEW_MAX covered them)

realign-spread-selftest: realign-spread
	$(call survivor_selftest,realign_spread_survivor100,survivor100,xcode_realign_spread_tb,REALIGN-SPREAD,tests/realign_spread_tb.sv)

# Survivor 109 of the mutant draw inverts bit 8 of the period count of physical lane 2. The count then still closes
# after exactly one period for an even MARKER_PERIOD, such as the held testbench's 1,024, but 256 blocks early or late
# for an odd one, so the lane never locks. The test runs odd and even periods over the whole range, and every lane
# must lock at the second marker that the lane lock rule gives for the blocks at its port and keep its lock.
lock-period:
	@echo "lock-period: lane lock at odd and even marker periods"
	$(call survivor_test,lock_period,xcode_lock_period_tb,LOCK-PERIOD,tests/lock_period_tb.sv,every lane locked at its second marker and held its lock at each period)
	@grep -E 'lock period: .*lock losses' $(SURVIVORS_DIR)/lock_period/sim.log | sed 's/^\[[0-9]*\] lock period: /  /'

lock-period-selftest: lock-period
	$(call survivor_selftest,lock_period_survivor109,survivor109,xcode_lock_period_tb,LOCK-PERIOD,tests/lock_period_tb.sv)
