# Epoch wrap and engine reset tests of the top level

# The wrap cases are written in time epochs and renumbered as the design counts them
TOP_WRAP_CASES := top_wrap_full top_wrap_reacq

$(foreach case,$(TOP_WRAP_CASES),$(TOP_CASES)/$(case)/meta.txt): $(TOP_CASES)/%/meta.txt: tests/cases/%.json \
  tb/top/top_wrap_case.py $(TOP_MODEL)
	python3 tb/top/top_wrap_case.py $< --out $(@D)

TOP_CASE_wrap_full := top_wrap_full
TOP_CASE_wrap_reacq := top_wrap_reacq
TOP_TIMEOUT_wrap_full := 30
TOP_TIMEOUT_wrap_reacq := 30
TOP_TIMEOUT_engine_reset_access := 3

top-test-wrap_full: $(TOP_CASES)/top_wrap_full/meta.txt
top-test-wrap_reacq: $(TOP_CASES)/top_wrap_reacq/meta.txt
top-cases: $(foreach case,$(TOP_WRAP_CASES),$(TOP_CASES)/$(case)/meta.txt)

# Into CI with the directed tests. top-tests took its prerequisites when top.mk was read, so
# they are added here. The two wrap runs are among the longest and start early.
TOP_WRAP_TESTS := wrap_full wrap_reacq engine_reset_access
TOP_DIRECTED += $(TOP_WRAP_TESTS)
top-tests: $(addprefix top-test-,$(TOP_WRAP_TESTS))
TOP_RUN_ORDER := $(firstword $(TOP_RUN_ORDER)) top-test-wrap_full top-test-wrap_reacq \
  $(wordlist 2,$(words $(TOP_RUN_ORDER)),$(TOP_RUN_ORDER)) top-test-engine_reset_access
