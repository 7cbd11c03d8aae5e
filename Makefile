# Capraia-acq build and test

PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.DEFAULT_GOAL := ci

include tb/fft/fft.mk
include tb/corr/corr.mk
include tb/band.mk
include tb/engine/engine.mk
include tb/top/top.mk
include tb/trace/trace.mk
include tb/coverage.mk
include flow/flow.mk

.PHONY: ci full gen-check model-test model-test-full proto-test pin-check doc-check

# Generated tables
gen-check:
	$(PYTHON) -m model.gen_tables --check

# Model tests
model-test:
	$(PYTHON) -m pytest

model-test-full:
	$(PYTHON) -m pytest -m ""

# Prototype unit testbenches
proto-test:
	bash tb/proto/run_tests.sh

# Documents
doc-check:
	$(PYTHON) scripts/check_docs.py

# Pin plan
pin-check:
	$(PYTHON) scripts/pinplan.py --check

# Everything CI runs
ci: gen-check doc-check model-test pin-check fft-test corr-test band-test engine-test proto-test trace-test top-short top-tests top-trace flow-ci faults
	@echo "make ci: every step passed"

# Full-size runs, outside CI
full: model-test-full top-full top-tests-full top-xcheck top-trace-long trace-model-faults-full pnr-seeds
	@echo "make full: every step passed"
