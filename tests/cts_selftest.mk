# Clock tree crossing self-test

CTS_CROSSING_DEF ?= $(CTS_DIR)/xcode.def
CTS_SELFTEST_DIR = $(BUILD)/cts_selftest
CTS_CROSSING = $(PNR_CMD) flow/cts_crossing.tcl

.PHONY: cts-crossing-selftest

# The crossing check must pass on the saved clock tree and stop on a copy with one register moved across an SRAM row
# The saved layout is taken as it stands and is no prerequisite, since a stale key would build the tree again.
cts-crossing-selftest:
	@test -f $(CTS_CROSSING_DEF) || { echo "cts crossing self-test: no clock tree layout at $(CTS_CROSSING_DEF)"; exit 1; }
	@mkdir -p $(CTS_SELFTEST_DIR)
	@echo "cts crossing self-test: checking the saved tree $(CTS_CROSSING_DEF)"
	CROSSING_DEF=$(CTS_CROSSING_DEF) $(CTS_CROSSING) > $(CTS_SELFTEST_DIR)/saved.log 2>&1 \
	    || { tail -5 $(CTS_SELFTEST_DIR)/saved.log; echo "cts crossing self-test: the check stopped on the saved tree"; exit 1; }
	@grep '^Clock tree' $(CTS_SELFTEST_DIR)/saved.log

	@echo "cts crossing self-test: moving one register across an SRAM row"
	CROSSING_DEF=$(CTS_CROSSING_DEF) CROSSING_MOVED_DEF=$(CTS_SELFTEST_DIR)/moved.def $(CTS_CROSSING) > $(CTS_SELFTEST_DIR)/move.log 2>&1 \
	    || { tail -5 $(CTS_SELFTEST_DIR)/move.log; exit 1; }
	@grep '^Clock tree: moved' $(CTS_SELFTEST_DIR)/move.log
	@sed -n 's/^Clock tree: moved [^ ]* of \([^ ]*\) from .*/Clock tree: \1 reaches 1 registers /p' $(CTS_SELFTEST_DIR)/move.log \
	    > $(CTS_SELFTEST_DIR)/expected.txt

	@echo "cts crossing self-test: checking the moved copy, where the check must stop"
	CROSSING_DEF=$(CTS_SELFTEST_DIR)/moved.def $(CTS_CROSSING) > $(CTS_SELFTEST_DIR)/moved.log 2>&1; test $$? -ne 0 \
	    || { echo "cts crossing self-test: the check passed the moved register"; exit 1; }
	@grep '^Clock tree' $(CTS_SELFTEST_DIR)/moved.log
	@grep -q -x 'Clock tree: 1 tree nets reach a channel across an SRAM row' $(CTS_SELFTEST_DIR)/moved.log \
	    && grep -q -F -f $(CTS_SELFTEST_DIR)/expected.txt $(CTS_SELFTEST_DIR)/moved.log \
	    || { echo "cts crossing self-test: the check stopped, but not on the moved register's net alone"; exit 1; }
	@echo "cts crossing self-test: passed, the check stopped on the one net that crosses a row"
