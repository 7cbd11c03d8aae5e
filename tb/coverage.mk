# Line coverage of the RTL by the CI testbenches, outside CI

COVERAGE_BUILD ?= build/coverage
COVERAGE_JOBS ?= 3
COVERAGE_TARGET ?= 90
COVERAGE_TESTS ?= fft-test corr-test band-test engine-test proto-test trace-test top-short top-tests top-trace

COVERAGE_DIR = $(abspath $(COVERAGE_BUILD))
COVERAGE_REAL_VERILATOR := $(shell command -v verilator)

.PHONY: coverage coverage-report

# Every verilator call of the CI targets goes through tb/coverage_verilator.sh, which adds
# --coverage-line and gives each run its own coverage file. The tests run side by side with
# one compile job each, and every test runs even after another has failed.
coverage:
	@echo "coverage: $(COVERAGE_TESTS) into $(COVERAGE_BUILD)"
	@[ -n "$(COVERAGE_REAL_VERILATOR)" ] || { echo "coverage: verilator not found"; exit 1; }
	@rm -rf $(COVERAGE_DIR)
	@mkdir -p $(COVERAGE_DIR)/bin $(COVERAGE_DIR)/dat
	@ln -s $(abspath tb/coverage_verilator.sh) $(COVERAGE_DIR)/bin/verilator
	@{ PATH=$(COVERAGE_DIR)/bin:$$PATH COVERAGE_VERILATOR=$(COVERAGE_REAL_VERILATOR) COVERAGE_DAT=$(COVERAGE_DIR)/dat \
	   COVERAGE_JOBS=1 PROTO_BUILD=$(COVERAGE_DIR)/proto \
	   $(MAKE) --no-print-directory -k -j$(COVERAGE_JOBS) $(COVERAGE_TESTS) \
	   FFT_BUILD=$(COVERAGE_DIR)/fft CORR_BUILD=$(COVERAGE_DIR)/corr BAND_BUILD=$(COVERAGE_DIR)/band \
	   ENGINE_OUT=$(COVERAGE_DIR)/engine TRACE_BUILD=$(COVERAGE_DIR)/trace TOP_BUILD=$(COVERAGE_DIR)/top; \
	   echo $$? > $(COVERAGE_DIR)/tests.status; } 2>&1 | tee $(COVERAGE_DIR)/tests.log
	@status=0; \
	[ "$$(cat $(COVERAGE_DIR)/tests.status)" = 0 ] || { echo "coverage: a test failed, log $(COVERAGE_BUILD)/tests.log"; status=1; }; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	[ $$status -eq 0 ] || { echo "coverage: FAILED"; exit 1; }

# Merge the runs and sum the lines of rtl/
coverage-report:
	@ls $(COVERAGE_DIR)/dat/*.dat > /dev/null 2>&1 || { echo "coverage: no coverage files in $(COVERAGE_BUILD)/dat"; exit 1; }
	@echo "coverage: merging $$(ls $(COVERAGE_DIR)/dat | wc -l) runs"
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/dat/*.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	@python3 tb/coverage_report.py $(COVERAGE_DIR)/merged.info --target $(COVERAGE_TARGET) \
	  --missed $(COVERAGE_DIR)/missed_lines.txt --points $(COVERAGE_DIR)/merged.dat > $(COVERAGE_DIR)/summary.txt; \
	  status=$$?; cat $(COVERAGE_DIR)/summary.txt; exit $$status
