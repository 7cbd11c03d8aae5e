# Reacquisition tests of the top level

# Tests of CI and their cases. Every case repeats its first two epochs, so a capture at any even
# epoch sees the same snapshots and the tests choose their capture epochs as they run.
TOP_REACQ_TESTS := reacq_pass reacq_update reacq_adjacent reacq_table_reset reacq_modes reacq_abort \
  reacq_clock_loss
TOP_CASE_reacq_pass        := top_reacq_pass
TOP_CASE_reacq_update      := top_reacq_update
TOP_CASE_reacq_adjacent    := top_reacq_adjacent
TOP_CASE_reacq_table_reset := top_reacq_reset
TOP_CASE_reacq_modes       := top_reacq_modes
TOP_CASE_reacq_abort       := top_reacq_abort
TOP_CASE_reacq_clock_loss  := top_reacq_clock
TOP_CASE_reacq_full28      := top_reacq_full28
TOP_REACQ_CASES := $(foreach test,$(TOP_REACQ_TESTS) reacq_full28,$(TOP_CASE_$(test)))

TOP_TIMEOUT_reacq_pass        := 30
TOP_TIMEOUT_reacq_update      := 30
TOP_TIMEOUT_reacq_adjacent    := 30
TOP_TIMEOUT_reacq_table_reset := 30
TOP_TIMEOUT_reacq_modes       := 40
TOP_TIMEOUT_reacq_abort       := 40
TOP_TIMEOUT_reacq_clock_loss  := 40
TOP_TIMEOUT_reacq_full28      := 45

# The generator writes the expected results of every pass of a case. These explicit rules take
# precedence over the pattern rule of the single-capture cases.
define top_reacq_case_rule
$(TOP_CASES)/$(1)/meta.txt: tests/cases/$(1).json tb/top/top_reacq_case.py $(TOP_MODEL)
	python3 tb/top/top_reacq_case.py $$< --out $$(@D)
top-test-$(2): $(TOP_CASES)/$(1)/meta.txt
endef
$(foreach test,$(TOP_REACQ_TESTS) reacq_full28,$(eval $(call top_reacq_case_rule,$(TOP_CASE_$(test)),$(test))))

# Run the CI tests with the other directed tests, first because they are among the longest
TOP_DIRECTED += $(TOP_REACQ_TESTS)
TOP_RUN_ORDER := $(addprefix top-test-,$(TOP_REACQ_TESTS)) $(TOP_RUN_ORDER)
top-tests: $(addprefix top-test-,$(TOP_REACQ_TESTS))
top-cases: $(foreach case,$(TOP_REACQ_CASES),$(TOP_CASES)/$(case)/meta.txt)

.PHONY: top-reacq top-reacq-full

top-reacq: $(addprefix top-test-,$(TOP_REACQ_TESTS))
	@bash tb/top/top_summary.sh top-reacq $(TOP_LOGS) $(TOP_REACQ_TESTS)

# Reacquisition of all 28 slots over 5 bins, outside CI
top-reacq-full: top-test-reacq_full28
	@bash tb/top/top_summary.sh top-reacq-full $(TOP_LOGS) reacq_full28

full: top-reacq-full
