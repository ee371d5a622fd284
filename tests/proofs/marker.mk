# Proof targets of survivor 23 of the mutant draw

# Unbounded proof that survivor 23, u_marker_remove's marker_fault held at 0 in scrambled_beat_valid, changes no
# output of the ingress units from u_crossbar to u_assembly, in three steps that each prove what the next assumes.
# The stream proof shows the stream rules at the ports of u_deskew_read: beats only while aligned, alignment lost only
# through an abort or a reset, and every stream opened by a record with its start flag. The descrambler proof takes
# the stream rules at the same ports and shows that a copy of u_crossbar, u_marker_remove and u_descrambler with the
# survivor agrees with the design on the outputs that leave the group and keeps the beat rules at the ports to
# u_assembly: equal aborts and records, and a beat of the copy alone only beside an abort. The assembly proof takes
# the beat rules at those ports and shows that both copies of u_assembly agree on every output that u_compact reads.
# The self-test gives each proof a bad copy that it must refuse: a deskew read whose streams open without a start
# flag, a marker removal with marker_fault at 0 everywhere, and beat rules without the rule for a lone beat.
.PHONY: proof-marker-fault proof-marker-fault-selftest

# Time limit of each proof run in seconds; a run that reaches it fails its target
MARKER_TIMEOUT ?= 1200

MARKER_STREAM_FILES = rtl/xcode_deskew_read.sv tests/proofs/marker_stream_rules.sv tests/proofs/marker_stream_proof.sv \
                      tests/proofs/marker_stream.sby
MARKER_DESCRAMBLER_FILES = rtl/xcode_reset_stage.sv rtl/xcode_clock_gate.sv rtl/xcode_lane_crossbar.sv \
                           rtl/xcode_marker_remove.sv rtl/xcode_descrambler.sv tests/proofs/marker_clock_cell.sv \
                           tests/proofs/marker_stream_rules.sv tests/proofs/marker_beat_rules.sv \
                           tests/proofs/marker_descrambler_proof.sv tests/proofs/marker_descrambler.sby
MARKER_ASSEMBLY_FILES = rtl/xcode_clock_gate.sv rtl/xcode_assembly.sv tests/proofs/marker_clock_cell.sv \
                        tests/proofs/marker_beat_rules.sv tests/proofs/marker_assembly_proof.sv tests/proofs/marker_assembly.sby

# Make a fresh folder for one proof: $(1) folder, $(2) files
define marker_folder
	@rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)
	@cp $(2) $(PROOF_DIR)/$(1)/
endef

# Run one proof in its folder: $(1) folder, $(2) sby file
define marker_run
	@echo "$(2): running in $(PROOF_DIR)/$(1)"
	@cd $(PROOF_DIR)/$(1) && { timeout $(MARKER_TIMEOUT) sby -f $(2) > sby.log 2>&1; echo $$? > sby.status; }
	@grep -E 'summary: Elapsed clock|summary: engine|DONE' $(PROOF_DIR)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'
endef

# Pass only a proof that ended with PASS, and take as refused only a proof that ended with FAIL
marker_passed = test "$$(cat $(PROOF_DIR)/$(1)/sby.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/$(1)/sby.log
marker_refused = test "$$(cat $(PROOF_DIR)/$(1)/sby.status)" = 2 && grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/$(1)/sby.log

proof-marker-fault:
	$(call marker_folder,marker_stream,$(MARKER_STREAM_FILES))
	$(call marker_run,marker_stream,marker_stream.sby)
	@$(call marker_passed,marker_stream) \
	    && echo "PROOF PASS: u_deskew_read keeps the stream rules" \
	    || { echo "PROOF FAIL: see $(PROOF_DIR)/marker_stream/sby.log"; exit 1; }
	$(call marker_folder,marker_descrambler,$(MARKER_DESCRAMBLER_FILES))
	@python3 tests/proofs/marker_fault.py rtl/xcode_marker_remove.sv $(PROOF_DIR)/marker_descrambler/xcode_marker_remove_fault.sv
	$(call marker_run,marker_descrambler,marker_descrambler.sby)
	@$(call marker_passed,marker_descrambler) \
	    && echo "PROOF PASS: under the stream rules, survivor 23 keeps the beat rules and changes no other output from u_crossbar to u_descrambler" \
	    || { echo "PROOF FAIL: see $(PROOF_DIR)/marker_descrambler/sby.log"; exit 1; }
	$(call marker_folder,marker_assembly,$(MARKER_ASSEMBLY_FILES))
	$(call marker_run,marker_assembly,marker_assembly.sby)
	@$(call marker_passed,marker_assembly) \
	    && echo "PROOF PASS: under the beat rules, u_assembly gives u_compact the same slots and records" \
	    || { echo "PROOF FAIL: see $(PROOF_DIR)/marker_assembly/sby.log"; exit 1; }
	@echo "PROOF PASS: survivor 23, marker_fault at 0 in scrambled_beat_valid, changes no output from u_crossbar to u_assembly"

proof-marker-fault-selftest:
	$(call marker_folder,marker_stream_bad,$(filter-out rtl/xcode_deskew_read.sv,$(MARKER_STREAM_FILES)))
	@python3 tests/proofs/marker_stream.py rtl/xcode_deskew_read.sv $(PROOF_DIR)/marker_stream_bad/xcode_deskew_read.sv
	$(call marker_run,marker_stream_bad,marker_stream.sby)
	@$(call marker_refused,marker_stream_bad) \
	    && echo "PROOF-SELFTEST PASS: the deskew read whose streams open without a start flag was refused" \
	    || { echo "PROOF-SELFTEST FAIL: the stream proof did not refuse the bad copy, see $(PROOF_DIR)/marker_stream_bad/sby.log"; exit 1; }
	$(call marker_folder,marker_descrambler_bad,$(MARKER_DESCRAMBLER_FILES))
	@python3 tests/proofs/marker_fault.py --bad rtl/xcode_marker_remove.sv $(PROOF_DIR)/marker_descrambler_bad/xcode_marker_remove_fault.sv
	$(call marker_run,marker_descrambler_bad,marker_descrambler.sby)
	@$(call marker_refused,marker_descrambler_bad) \
	    && echo "PROOF-SELFTEST PASS: the marker removal with marker_fault at 0 everywhere was refused" \
	    || { echo "PROOF-SELFTEST FAIL: the descrambler proof did not refuse the bad copy, see $(PROOF_DIR)/marker_descrambler_bad/sby.log"; exit 1; }
	$(call marker_folder,marker_assembly_bad,$(filter-out tests/proofs/marker_beat_rules.sv,$(MARKER_ASSEMBLY_FILES)))
	@python3 tests/proofs/marker_rules.py tests/proofs/marker_beat_rules.sv $(PROOF_DIR)/marker_assembly_bad/marker_beat_rules.sv
	$(call marker_run,marker_assembly_bad,marker_assembly.sby)
	@$(call marker_refused,marker_assembly_bad) \
	    && echo "PROOF-SELFTEST PASS: the beat rules without the rule for a lone beat were refused" \
	    || { echo "PROOF-SELFTEST FAIL: the assembly proof did not refuse the bad rules, see $(PROOF_DIR)/marker_assembly_bad/sby.log"; exit 1; }
