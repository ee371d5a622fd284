# Probes of the interface figures
#
# Not part of CI. Each probe measures one figure of *xcode interface* in simulation, sweeps the inputs that move it,
# prints FIGURE lines with the inputs that gave them and ends with a verdict line. To probe another RTL tree, point
# DESIGN_JSON at a design JSON that lists its files, by absolute paths or paths from here. The bench files always
# come from this tree's tb/.

.PHONY: probes probe-status-reset probe-tx-reset probe-egress-latency probe-ingress-latency probe-ingress-latency-8 probe-rx-enable

PROBE_DIR = $(BUILD)/probes
PROBE_CPUS ?= 11
PROBE_THREADS ?= 1
# Time limit of one probe in seconds
PROBE_TIMEOUT ?= 600
# Plusargs for every probe, such as +tx_phase_ns=4.1
PROBE_ARGS ?=
PROBE_TARGETS = probe-status-reset probe-tx-reset probe-egress-latency probe-ingress-latency probe-ingress-latency-8 probe-rx-enable
PROBE_BENCH = tb/xcode_tb_pkg.sv tb/xcode_client.sv tb/xcode_line_loop.sv tb/xcode_ingress_check.sv

# Pin the simulator, whichever tool file defined its command last
$(PROBE_TARGETS): CPUS = $(PROBE_CPUS)
$(PROBE_TARGETS): CHECK_CPUS = $(PROBE_CPUS)
$(PROBE_TARGETS): CHECK_THREADS = $(PROBE_THREADS)

probes: $(PROBE_TARGETS)

# Run a probe: name, top, verdict word, further files; a clean exit with the verdict PASS passes
define run_probe
	@rm -rf $(PROBE_DIR)/$(1) && mkdir -p $(PROBE_DIR)/$(1)
	@echo "probe-$(1): $(2) on the RTL of $(DESIGN_JSON)"
	@python3 scripts/sim_files.py $(DESIGN_JSON) $(PROBE_BENCH) $(4) tests/probes/$(2).sv > $(PROBE_DIR)/$(1)/files.f \
	    || { echo "$(3) FAIL: no file list"; exit 1; }
	@{ timeout $(PROBE_TIMEOUT) $(SIM_CMD) $(SIM_INCLUDE)tests/probes -f $(PROBE_DIR)/$(1)/files.f --top $(2) $(PROBE_ARGS); \
	    echo $$? > $(PROBE_DIR)/$(1)/status; } 2>&1 | tee $(PROBE_DIR)/$(1)/probe.log | grep --line-buffered -v -e 'warning:' -e '^FIGURE' -e '^$(3) ' || true
	@grep '^FIGURE' $(PROBE_DIR)/$(1)/probe.log || true
	@if test "$$(cat $(PROBE_DIR)/$(1)/status)" = 0 && grep -qx '$(3) PASS' $(PROBE_DIR)/$(1)/probe.log; \
	then echo "$(3) PASS"; else echo "$(3) FAIL: exit $$(cat $(PROBE_DIR)/$(1)/status), see $(PROBE_DIR)/$(1)/probe.log"; exit 1; fi
endef

# STATUS bits 7 and 8 after the release of core_rst_n
probe-status-reset:
	$(call run_probe,status-reset,status_reset_probe,STATUS-RESET-PROBE)

# Beats written before a core reset that the transmit lanes still send after it
probe-tx-reset:
	$(call run_probe,tx-reset,tx_reset_probe,TX-RESET-PROBE)

# From a bit on line_in_data to its beat on pcs_tx
probe-egress-latency:
	$(call run_probe,egress-latency,egress_latency_probe,EGRESS-LATENCY-PROBE)

# From the last 66b block of a 1027-bit block on pcs_rx to its last bit on line_out_data
probe-ingress-latency:
	$(call run_probe,ingress-latency,ingress_latency_probe,INGRESS-LATENCY-PROBE)

# The same at COMPACT_BLOCKS 8
probe-ingress-latency-8:
	$(call run_probe,ingress-latency-8,ingress_latency_8_probe,INGRESS-LATENCY-PROBE,tests/probes/ingress_latency_probe.sv)

# Lock and alignment losses and the next stream when RX_ENABLE is cleared and set again under traffic
probe-rx-enable:
	$(call run_probe,rx-enable,rx_enable_probe,RX-ENABLE-PROBE)
