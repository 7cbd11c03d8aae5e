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

# Further top-level test files. top_objects.mk belongs to the Verilator build of the testbench.
include $(filter-out tb/top/top.mk tb/top/top_objects.mk,$(sort $(wildcard tb/top/*.mk)))
include tb/netlist/netlist.mk

.PHONY: ci full gen-check model-test model-test-full proto-test pin-check doc-check

# Generated tables
gen-check:
	$(PYTHON) -m model.gen_tables --check

# Model tests
model-test:
	$(PYTHON) -m pytest

model-test-full:
	$(PYTHON) -m pytest -m ""

# Prototype unit testbenches, one make job each, from the default list of the script
PROTO_TESTS := $(filter tb_%,$(shell sed -n '/^ *tests=(tb_/,/)/p' tb/proto/run_tests.sh | tr '()' '  '))

proto-test: $(addprefix proto-test-,$(PROTO_TESTS))
	@[ -n "$(PROTO_TESTS)" ] || { echo "proto-test: FAIL no default test list in tb/proto/run_tests.sh"; exit 1; }
	@echo "proto-test: all $(words $(PROTO_TESTS)) passed"

proto-test-%:
	bash tb/proto/run_tests.sh $*

# Documents
doc-check:
	$(PYTHON) scripts/check_docs.py

# Pin plan
pin-check:
	$(PYTHON) scripts/pinplan.py --check

# Everything CI runs. Make starts ready prerequisites in this order, so the top-level simulator,
# its cases and the synthesis chain start first, and the long simulations take the free job
# slots as soon as the simulator is built.
ci: top-build top-cases flow-ci $(TOP_CI_RUNS) top-short top-tests top-trace top-trace-breaks faults model-test proto-test \
  engine-test engine-trigger engine-slotmask band-test trace-test corr-test fft-test gen-check doc-check pin-check top-xcheck-build
	@echo "make ci: every step passed"

# Full-size runs, outside CI. Routing is judged by router1's iteration count, which does not
# depend on the machine's load, so the time limit of each place and route run is fixed here.
full: override export PNR_TIMEOUT = 5400
full: model-test-full engine-overflow-full engine-reacq-full top-full top-tests-full top-xcheck top-trace-long \
  top-trace-breaks-full trace-model-faults-full \
  netlist-smoke netlist-smoke-fault pnr-seeds
	@echo "make full: every step passed"
