# Trace unit testbench and out-of-context run, from the repository root:
#   make -f tb/trace/trace.mk trace-test    lint, both configurations and the negative runs
#   make -f tb/trace/trace.mk trace-ooc     synthesis, place and route of capraia_trace
#   make -f tb/trace/trace.mk trace-ooc TRACE_SEEDS="1 2 3 4"

TRACE_BUILD ?= build/trace
TRACE_JOBS ?= 8
TRACE_SEEDS ?= 1

TRACE_RTL = $(shell cat rtl/proto/trace/files.f)
TRACE_LINT = rtl/proto/lint.vlt rtl/proto/trace/lint.vlt
TRACE_SOURCES = rtl/proto/trace/files.f $(TRACE_RTL) $(TRACE_LINT) tb/trace/lint.vlt \
  tb/models/ecp5_io_models.sv tb/models/sdram_model.sv tb/trace/tb_trace.sv
TRACE_VERILATOR = verilator --binary --timing --timescale 1ns/1fs -Wall -O2 -j $(TRACE_JOBS) --top-module tb_trace \
  $(TRACE_LINT) tb/trace/lint.vlt -f rtl/proto/trace/files.f tb/models/ecp5_io_models.sv tb/models/sdram_model.sv \
  tb/trace/tb_trace.sv

# Reduced memory of 32 rows, so that both rings wrap within milliseconds,
# and the full 8,192 rows at CAS latency 2
TRACE_SMALL = $(TRACE_BUILD)/sim/rows32_cl3/Vtb_trace
TRACE_LARGE = $(TRACE_BUILD)/sim/rows8192_cl2/Vtb_trace

.PHONY: trace-test trace-lint trace-test-small trace-test-large trace-test-negative trace-ooc \
  trace-test-negative-gap trace-test-negative-checks trace-model-faults trace-model-faults-full

trace-test: trace-lint trace-test-small trace-test-large trace-test-negative trace-test-negative-gap \
  trace-test-negative-checks trace-model-faults
	@echo "trace: every check passed"

trace-lint:
	@echo "trace: lint capraia_trace at 8,192 and 32 rows"
	@for rows in 8192 32; do \
	  verilator --lint-only -Wall --top-module capraia_trace -GROWS=$$rows $(TRACE_LINT) \
	    -f rtl/proto/trace/files.f tb/models/ecp5_io_models.sv || exit 1; \
	done

$(TRACE_SMALL): $(TRACE_SOURCES)
	@echo "trace: building the testbench, 32 rows, CAS latency 3"
	@mkdir -p $(@D)
	@$(TRACE_VERILATOR) -GROWS=32 -GCAS_LATENCY=3 --Mdir $(@D) > $(@D)/build.log 2>&1 \
	  || (tail -n 40 $(@D)/build.log; exit 1)

$(TRACE_LARGE): $(TRACE_SOURCES)
	@echo "trace: building the testbench, 8,192 rows, CAS latency 2"
	@mkdir -p $(@D)
	@$(TRACE_VERILATOR) -GROWS=8192 -GCAS_LATENCY=2 --Mdir $(@D) > $(@D)/build.log 2>&1 \
	  || (tail -n 40 $(@D)/build.log; exit 1)

trace-test-small: $(TRACE_SMALL)
	@echo "trace: every scenario at 32 rows"
	@bash -o pipefail -c 'timeout 1200 $(TRACE_SMALL) +scenario=full | tee $(TRACE_BUILD)/sim/rows32_cl3.log'

trace-test-large: $(TRACE_LARGE)
	@echo "trace: clock loss, SDRAM reset and ring boundary at 8,192 rows"
	@bash -o pipefail -c 'timeout 1200 $(TRACE_LARGE) +scenario=short | tee $(TRACE_BUILD)/sim/rows8192_cl2.log'

# One word flipped in the SDRAM model must fail the run
trace-test-negative: $(TRACE_SMALL)
	@echo "trace: negative run, one stored word corrupted"
	@if timeout 1200 $(TRACE_SMALL) +scenario=short +sdram_flip_write=20000 > $(TRACE_BUILD)/sim/negative.log 2>&1; then \
	  echo "trace: FAIL, the corrupted word went unnoticed"; exit 1; fi
	@grep -E "FAIL .*differ from the tap" $(TRACE_BUILD)/sim/negative.log \
	  || (echo "trace: FAIL, the negative run stopped for another reason"; tail -n 20 $(TRACE_BUILD)/sim/negative.log; exit 1)
	@echo "trace: negative run failed as it must"

# A gap header checked against a wrong epoch must fail the run
trace-test-negative-gap: $(TRACE_SMALL)
	@echo "trace: negative run, gap headers checked against a wrong epoch"
	@if timeout 1200 $(TRACE_SMALL) +scenario=gap +bad=gap_epoch > $(TRACE_BUILD)/sim/negative_gap.log 2>&1; then \
	  echo "trace: FAIL, the wrong gap epoch went unnoticed"; exit 1; fi
	@grep -E "FAIL .*gap headers where the band broke" $(TRACE_BUILD)/sim/negative_gap.log \
	  || (echo "trace: FAIL, the negative gap run stopped for another reason"; tail -n 20 $(TRACE_BUILD)/sim/negative_gap.log; exit 1)
	@echo "trace: negative gap run failed as it must"

# Each check of the stream format expects a wrong value once and must fail
# with its own message. Each entry is the +bad value, the scenario and that
# message.
TRACE_NEGATIVE_CHECKS = \
  "gap_causes|checks|gap headers where the band broke" \
  "gap_mark|checks|gap headers where the band broke" \
  "gap_position|checks|gap headers where the band broke" \
  "epoch_restart|checks|epoch headers at the marks" \
  "epoch_indexed|checks|epoch headers at the marks" \
  "pad|checks|pad bits, counts and header order" \
  "stop_early|checks|stream ends with the stop header at the next indexed mark" \
  "stop_epoch|checks|stream ends with" \
  "index|checks|as the band control indexed them" \
  "truth|checks|numbered samples differ from the front end" \
  "trigger_epoch|gap|trigger header names epoch" \
  "trigger_position|gap|trigger header after the samples of cycle"

trace-test-negative-checks: $(TRACE_SMALL)
	@missed=0; for entry in $(TRACE_NEGATIVE_CHECKS); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; scenario=$${rest%%|*}; message=$${rest#*|}; \
	  log=$(TRACE_BUILD)/sim/negative_$$name.log; \
	  echo "trace: negative run, +scenario=$$scenario +bad=$$name"; \
	  if timeout 1200 $(TRACE_SMALL) +scenario=$$scenario +bad=$$name > $$log 2>&1; then \
	    echo "trace: $$name MISSED, the run passed (log $$log)"; missed=$$((missed + 1)); \
	  elif grep -q "FAIL .*$$message" $$log; then \
	    echo "trace: $$name caught: $$(grep -m1 "FAIL .*$$message" $$log | sed 's/^ *//')"; \
	  else \
	    echo "trace: $$name MISSED, the run failed for another reason (log $$log)"; missed=$$((missed + 1)); \
	  fi; \
	done; echo "trace: $$missed of 12 negative runs missed"; [ $$missed -eq 0 ]

# Timings planted in the SDRAM model, each of which a check must catch. The
# full form also builds the testbench with faults planted in copies of the
# controller (initialization order, tMRD, CAS latency, DQ contention).
TRACE_PLANT_VERILATOR = verilator --binary --timing --timescale 1ns/1fs -Wall -Wno-fatal -O2 -j 2 \
  --top-module tb_trace -GROWS=32 -GCAS_LATENCY=3 $(TRACE_LINT) tb/trace/lint.vlt tb/models/ecp5_io_models.sv \
  tb/models/sdram_model.sv tb/trace/tb_trace.sv

trace-model-faults: $(TRACE_SMALL)
	@tb/trace/model_faults.sh $(TRACE_SMALL) $(TRACE_BUILD)/model_faults

trace-model-faults-full: $(TRACE_SMALL)
	@tb/trace/model_faults.sh $(TRACE_SMALL) $(TRACE_BUILD)/model_faults "$(TRACE_PLANT_VERILATOR)"

trace-ooc:
	@tb/trace/trace_ooc.sh $(TRACE_SEEDS)
