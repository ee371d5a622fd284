# Fault tests of ingress alignment around the deskew buffers
#
# Read this file after the Makefile (make -f Makefile -f tests/ingress_faults.mk TARGET) or include it from the Makefile.
# A run that gives no verdict, through a simulator error, a missing file or the time limit, fails its target. Each test
# runs at COMPACT_BLOCKS 16, since the deskew units do not depend on it.

.PHONY: marker-overflow overflow-realign late-lock ingress-faults

INGRESS_FAULTS_DIR = $(BUILD)/ingress_faults
INGRESS_FAULTS_CPUS ?= 12-13
INGRESS_FAULTS_THREADS ?= 2
# Time limit of one simulation in seconds
INGRESS_FAULTS_TIMEOUT ?= 240
INGRESS_FAULTS_TARGETS = marker-overflow overflow-realign late-lock

# Pin the simulator, whichever tool file defined its command last
$(INGRESS_FAULTS_TARGETS): CPUS = $(INGRESS_FAULTS_CPUS)
$(INGRESS_FAULTS_TARGETS): CHECK_CPUS = $(INGRESS_FAULTS_CPUS)
$(INGRESS_FAULTS_TARGETS): CHECK_THREADS = $(INGRESS_FAULTS_THREADS)

INGRESS_FAULTS_RUN = FAULTS_SIM="$(SIM_CMD)" FAULTS_TIMEOUT=$(INGRESS_FAULTS_TIMEOUT) \
                     DESIGN_JSON=$(DESIGN_JSON) bash tests/faults/run.sh
INGRESS_FAULTS_FILES = tb/xcode_tb_pkg.sv tb/xcode_client.sv tb/xcode_ingress_check.sv tb/xcode_ahb_master.sv tests/lane_origin.sv

# Judge one run: $(1) folder, $(2) verdict name, $(3) prefix of the test's own failures, $(4) what a pass means
define ingress_fault_verdict
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(2) PASS: $(4)"; \
	elif [ $$status -eq 1 ]; then \
	    { grep -m1 'ERROR: $(3):' $(INGRESS_FAULTS_DIR)/$(1)/sim.log || grep -m1 'ERROR: ' $(INGRESS_FAULTS_DIR)/$(1)/sim.log; } \
	        | sed 's/^\[[0-9]*\] ERROR: /  first failure: /'; \
	    echo "$(2) FAIL: see $(INGRESS_FAULTS_DIR)/$(1)/sim.log"; exit 1; \
	else echo "$(2) FAIL: no verdict, see $(INGRESS_FAULTS_DIR)/$(1)/sim.log"; exit 1; fi
endef

ingress-faults: $(INGRESS_FAULTS_TARGETS)

# Stalls of line_out placed so that a lane's marker is the first block that finds its buffer full, on the earliest
# lane alone and on every lane. The test steers the stall by the deskew pointers and judges line_out and the counters.
marker-overflow:
	@echo "marker-overflow: deskew overflows whose first dropped block is a marker"
	@$(INGRESS_FAULTS_RUN) $(INGRESS_FAULTS_DIR)/marker_overflow none xcode_marker_overflow_tb MARKER-OVERFLOW \
	    $(INGRESS_FAULTS_FILES) tests/marker_overflow_tb.sv; \
	$(call ingress_fault_verdict,marker_overflow,MARKER-OVERFLOW,marker overflow,every such overflow lost the alignment once and started one new stream from a later marker)

# Two stalls ahead of the latest lane's marker, the first overflowing the leading lanes, with skews near DESKEW_MAX:
# the reported input and random periods, lane orders, skews and stalls
overflow-realign:
	@echo "overflow-realign: realignment after deskew overflows"
	@$(INGRESS_FAULTS_RUN) $(INGRESS_FAULTS_DIR)/overflow_realign none xcode_overflow_realign_tb OVERFLOW-REALIGN \
	    $(INGRESS_FAULTS_FILES) tests/overflow_realign_tb.sv; \
	$(call ingress_fault_verdict,overflow_realign,OVERFLOW-REALIGN,overflow realign,every stream after the overflows started from one marker on all four lanes)

# Lanes that come up late by each way, with line_out_ready high throughout
late-lock:
	@echo "late-lock: alignment and start of the stream after a lane locks late"
	@$(INGRESS_FAULTS_RUN) $(INGRESS_FAULTS_DIR)/late_lock none xcode_late_lock_tb LATE-LOCK \
	    $(INGRESS_FAULTS_FILES) tests/late_lock_tb.sv; \
	$(call ingress_fault_verdict,late_lock,LATE-LOCK,late lock,each stream started on time from the first marker that all four lanes hold and held)
	@grep -E 'late lock: .*start word' $(INGRESS_FAULTS_DIR)/late_lock/sim.log | sed 's/^\[[0-9]*\] late lock: /  /'
