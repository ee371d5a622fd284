# Fault tests on the routed netlist
#
# Read this file after the Makefile (make -f Makefile -f tests/faults_netlist.mk TARGET) or include it from the Makefile
# after tests/checks.mk and the fault test files. Each test runs on the newest netlist of the flow, or on the one that
# CHECK_NETLIST names, with the kit's cell and SRAM models, and reads the registers it follows through a probe include
# written from that netlist. A run that gives no verdict, through a simulator error, a missing file, a missing probe or
# the time limit, fails its target.
#
# The egress tests at COMPACT_BLOCKS 8 (egress-invalid-8, egress-restart-8, error-count-8) run on the RTL only, because
# the flow builds the netlist at COMPACT_BLOCKS 16 alone.

FAULTS_NETLIST_DIR = $(BUILD)/faults_netlist
FAULTS_NETLIST_CPUS ?= 10-13
FAULTS_NETLIST_THREADS ?= 4
# Time limit of one simulation in seconds
FAULTS_NETLIST_TIMEOUT ?= 600
FAULTS_NETLIST_TESTS = egress-invalid-netlist egress-restart-netlist error-count-netlist marker-overflow-netlist \
                       overflow-realign-netlist late-lock-netlist flag-parity-netlist realign-spread-netlist \
                       lock-period-netlist
FAULTS_NETLIST_TARGETS = faults-netlist faults-netlist-probes faults-netlist-selftest $(FAULTS_NETLIST_TESTS)

.PHONY: $(FAULTS_NETLIST_TARGETS)

# Pin the simulator, whichever tool file defined its command last
$(FAULTS_NETLIST_TARGETS): CPUS = $(FAULTS_NETLIST_CPUS)
$(FAULTS_NETLIST_TARGETS): CHECK_CPUS = $(FAULTS_NETLIST_CPUS)
$(FAULTS_NETLIST_TARGETS): CHECK_THREADS = $(FAULTS_NETLIST_THREADS)

FAULTS_NETLIST_MODELS = $(CELL_MODELS) $(SRAM_MODELS)

# Write the probe include of a netlist into a folder: netlist, folder, verdict
define faults_netlist_probes
	@mkdir -p $(2)
	@python3 tests/faults/netlist_probes.py $(1) $(2)/faults_probes.svh || { echo "$(3) FAIL: no probes in $(1)"; exit 1; }
endef

# Run a test on a netlist: netlist, probe folder, run folder, top, verdict, files
# Exit 0 passed, 1 ran to its verdict and failed, 2 no verdict; the run time follows the test's own lines.
define faults_netlist_run
	start=$$(date +%s); \
	FAULTS_NETLIST=$(1) FAULTS_MODELS="$(FAULTS_NETLIST_MODELS)" \
	FAULTS_SIM="$(SIM_CMD) $(SIM_MODEL_OPTIONS) +define+FAULTS_NETLIST $(SIM_INCLUDE)$(2)" \
	FAULTS_TIMEOUT=$(FAULTS_NETLIST_TIMEOUT) DESIGN_JSON=$(DESIGN_JSON) \
	    bash tests/faults/run.sh $(3) netlist $(4) $(5) $(6); status=$$?; \
	echo "  run time $$(( $$(date +%s) - start )) s"
endef

# Judge a test on the netlist: folder, top, test verdict, files, what a pass shows
define faults_netlist_test
	@echo "$(3)-NETLIST: $(2) on the $(call stage_of,$(NEWEST_NETLIST)) netlist $(NEWEST_NETLIST)"
	@$(call faults_netlist_run,$(NEWEST_NETLIST),$(FAULTS_NETLIST_DIR),$(FAULTS_NETLIST_DIR)/$(1),$(2),$(3),$(4)); \
	if [ $$status -eq 0 ]; then echo "$(3)-NETLIST PASS: $(5)"; \
	elif [ $$status -eq 1 ]; then grep -m1 'ERROR: ' $(FAULTS_NETLIST_DIR)/$(1)/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "$(3)-NETLIST FAIL: see $(FAULTS_NETLIST_DIR)/$(1)/sim.log"; exit 1; \
	else echo "$(3)-NETLIST FAIL: no verdict, see $(FAULTS_NETLIST_DIR)/$(1)/sim.log"; exit 1; fi
endef

faults-netlist: $(FAULTS_NETLIST_TESTS)
	@echo "FAULTS-NETLIST PASS: every fault test at COMPACT_BLOCKS 16 passed on the $(call stage_of,$(NEWEST_NETLIST)) netlist"

faults-netlist-probes: $(filter $(ROUTED_NETLIST),$(NEWEST_NETLIST))
	@test -n "$(NEWEST_NETLIST)" || { echo "faults-netlist: no netlist"; echo "FAULTS-NETLIST FAIL"; exit 1; }
	@echo "faults-netlist: probes of the $(call stage_of,$(NEWEST_NETLIST)) netlist $(NEWEST_NETLIST)"
	$(call faults_netlist_probes,$(NEWEST_NETLIST),$(FAULTS_NETLIST_DIR),FAULTS-NETLIST)

# Egress tests
egress-invalid-netlist: faults-netlist-probes
	$(call faults_netlist_test,egress_invalid,xcode_egress_invalid_tb,EGRESS-INVALID,$(EGRESS_BENCH_FILES) tests/egress_invalid_tb.sv,$(EGRESS_INVALID_PASS))

egress-restart-netlist: faults-netlist-probes
	$(call faults_netlist_test,egress_restart,xcode_egress_restart_tb,EGRESS-RESTART,$(EGRESS_BENCH_FILES) tests/egress_restart_tb.sv,$(EGRESS_RESTART_PASS))

error-count-netlist: faults-netlist-probes
	$(call faults_netlist_test,error_count,xcode_error_count_tb,ERROR-COUNT,$(EGRESS_BENCH_FILES) tests/error_count_tb.sv,$(ERROR_COUNT_PASS))

# Ingress tests
marker-overflow-netlist: faults-netlist-probes
	$(call faults_netlist_test,marker_overflow,xcode_marker_overflow_tb,MARKER-OVERFLOW,$(INGRESS_FAULTS_FILES) tests/marker_overflow_tb.sv,every such overflow lost the alignment once and started one new stream from a later marker)

overflow-realign-netlist: faults-netlist-probes
	$(call faults_netlist_test,overflow_realign,xcode_overflow_realign_tb,OVERFLOW-REALIGN,$(INGRESS_FAULTS_FILES) tests/overflow_realign_tb.sv,every stream after the overflows started from one marker on all four lanes)

late-lock-netlist: faults-netlist-probes
	$(call faults_netlist_test,late_lock,xcode_late_lock_tb,LATE-LOCK,$(INGRESS_FAULTS_FILES) tests/late_lock_tb.sv,each stream started on time from the first marker that all four lanes hold and held)

# The flips go onto the read data pins of the side SRAM macros, which the probe include names
flag-parity-netlist: faults-netlist-probes
	$(call faults_netlist_test,flag_parity,xcode_flag_parity_tb,FLAG-PARITY,$(FLAG_PARITY_FILES),$(FLAG_PARITY_PASS))

# Survivor tests
realign-spread-netlist: faults-netlist-probes
	$(call faults_netlist_test,realign_spread,xcode_realign_spread_tb,REALIGN-SPREAD,$(SURVIVORS_FILES) tests/realign_spread_tb.sv,lanes more than DESKEW_MAX + 2 blocks apart stayed unaligned for four periods after each loss and aligned once DESKEW_MAX covered them)

lock-period-netlist: faults-netlist-probes
	$(call faults_netlist_test,lock_period,xcode_lock_period_tb,LOCK-PERIOD,$(SURVIVORS_FILES) tests/lock_period_tb.sv,every lane locked at its second marker and held its lock at each period)

# The copy of the equivalence self-test, with one gate complemented ahead of a control output. That target writes it
# again unless it is newer than the netlist.
FAULTS_NETLIST_CHANGED ?= $(CHECK_DIR)/equiv_selftest/changed.v
faults_netlist_changed_fresh = $(shell test -f '$(FAULTS_NETLIST_CHANGED)' && test '$(FAULTS_NETLIST_CHANGED)' -nt '$(NEWEST_NETLIST)' && echo fresh)
FAULTS_NETLIST_SELFTEST_DIR = $(FAULTS_NETLIST_DIR)/selftest

# The late lock test on that copy must fail
faults-netlist-selftest: $(if $(faults_netlist_changed_fresh),,equiv-selftest)
	@test -f '$(FAULTS_NETLIST_CHANGED)' && test '$(FAULTS_NETLIST_CHANGED)' -nt '$(NEWEST_NETLIST)' \
	    || { echo "faults-netlist-selftest: $(FAULTS_NETLIST_CHANGED) is missing or older than $(NEWEST_NETLIST)"; echo "FAULTS-NETLIST-SELFTEST FAIL"; exit 1; }
	@echo "faults-netlist-selftest: xcode_late_lock_tb on $(FAULTS_NETLIST_CHANGED)"
	$(call faults_netlist_probes,$(FAULTS_NETLIST_CHANGED),$(FAULTS_NETLIST_SELFTEST_DIR),FAULTS-NETLIST-SELFTEST)
	@$(call faults_netlist_run,$(FAULTS_NETLIST_CHANGED),$(FAULTS_NETLIST_SELFTEST_DIR),$(FAULTS_NETLIST_SELFTEST_DIR)/late_lock,xcode_late_lock_tb,LATE-LOCK,$(INGRESS_FAULTS_FILES) tests/late_lock_tb.sv); \
	if [ $$status -eq 1 ]; then grep -m1 'ERROR: ' $(FAULTS_NETLIST_SELFTEST_DIR)/late_lock/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "FAULTS-NETLIST-SELFTEST PASS: the late lock test failed on the changed netlist"; \
	elif [ $$status -eq 0 ]; then echo "FAULTS-NETLIST-SELFTEST FAIL: the late lock test passed on the changed netlist"; exit 1; \
	else echo "FAULTS-NETLIST-SELFTEST FAIL: no verdict on the changed netlist, see $(FAULTS_NETLIST_SELFTEST_DIR)/late_lock/sim.log"; exit 1; fi
