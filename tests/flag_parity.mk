# Fault test of deskew flags whose side parity disagrees
#
# Read this file after the Makefile (make -f Makefile -f tests/flag_parity.mk TARGET) or include it from the Makefile.
# The test runs with the ingress fault tests' CPUs, threads and time limit. A run that gives no verdict, through a
# simulator error, a missing file or the time limit, fails its target, and the self-test passes only when the test
# runs to its verdict and fails on the units of release 1.7, which stand in tests/faults/release_1_7.

.PHONY: flag-parity flag-parity-selftest

FLAG_PARITY_TARGETS = flag-parity flag-parity-selftest
FLAG_PARITY_FILES = tb/xcode_tb_pkg.sv tb/xcode_client.sv tb/xcode_ingress_check.sv tb/xcode_ahb_master.sv \
                    tests/flag_parity_tb.sv
FLAG_PARITY_PASS = each flipped flag or sync header bit was counted once and latched, and ingress kept its alignment and its stream, \
                   and a searching lane passed over a flipped marker flag

# Pin the simulator, whichever tool file defined its command last
$(FLAG_PARITY_TARGETS): CPUS = $(INGRESS_FAULTS_CPUS)
$(FLAG_PARITY_TARGETS): CHECK_CPUS = $(INGRESS_FAULTS_CPUS)
$(FLAG_PARITY_TARGETS): CHECK_THREADS = $(INGRESS_FAULTS_THREADS)

# Print the summary line of each case of a run
flag_parity_cases = grep -E '^\[[0-9]+\] flag parity: .*, (passed|failed)$$' $(INGRESS_FAULTS_DIR)/$(1)/sim.log \
                        | sed 's/^\[[0-9]*\] flag parity: /  /'

# The gap flag of a marker at its predicted beat on one and on two lanes, the marker flag of a data beat on one and
# on every lane, and a sync header bit of a data beat and of a marker beat, each flipped at the read pins of the side
# SRAMs. The test judges the count, ALARMS, the alignment and the stream on line_out. A last case sets the marker flag
# of a data word that a lane reads in the search a few blocks ahead of its marker, and judges the marker that ingress
# aligns on, the first stream and the loss count.
flag-parity:
	@echo "flag-parity: flipped flags and sync header bits at the side SRAM read data in traffic"
	@$(INGRESS_FAULTS_RUN) $(INGRESS_FAULTS_DIR)/flag_parity none xcode_flag_parity_tb FLAG-PARITY $(FLAG_PARITY_FILES); \
	status=$$?; $(call flag_parity_cases,flag_parity); (exit $$status); \
	$(call ingress_fault_verdict,flag_parity,FLAG-PARITY,flag parity,$(FLAG_PARITY_PASS))

flag-parity-selftest:
	@echo "FLAG-PARITY-SELFTEST: xcode_flag_parity_tb on $$(python3 tests/faults/mutants.py describe release_1_7)"
	@$(INGRESS_FAULTS_RUN) $(INGRESS_FAULTS_DIR)/flag_parity_release_1_7 release_1_7 xcode_flag_parity_tb FLAG-PARITY \
	    $(FLAG_PARITY_FILES); status=$$?; \
	if [ $$status -eq 1 ]; then $(call flag_parity_cases,flag_parity_release_1_7); \
	    grep -m1 'ERROR: ' $(INGRESS_FAULTS_DIR)/flag_parity_release_1_7/sim.log | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "FLAG-PARITY-SELFTEST PASS: the test failed on release 1.7"; \
	elif [ $$status -eq 0 ]; then echo "FLAG-PARITY-SELFTEST FAIL: the test passed on release 1.7"; exit 1; \
	else echo "FLAG-PARITY-SELFTEST FAIL: no verdict on release 1.7, see $(INGRESS_FAULTS_DIR)/flag_parity_release_1_7/sim.log"; exit 1; fi
