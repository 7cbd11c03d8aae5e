# Trace tests of the full-size top level

# A TRACE_DUMP while clk_sdram is in reset, in CI with the other trace tests
TOP_TRACE_TESTS += trace_dump_reset
top-trace: top-trace-trace_dump_reset

# The top level with all 8,192 trace rows, outside CI. Both rings hold about
# 524 ms of their band, so the recording alone is over half a second of
# prototype time. The engine stays idle, because no capture is written.
TOP_TRACE_FULL := $(TOP_BUILD)/trace8192/obj/capraia_top_tb
TOP_TRACE_FULL_TIMEOUT ?= 36000

.PHONY: top-trace-full top-trace-full-build

top-trace-full-build: $(TOP_TRACE_FULL)

$(TOP_TRACE_FULL): $(TOP_BUILD)/files.f $(filter-out +%,$(TOP_DESIGN)) $(TOP_TB)
	@echo "top: building $@ with 8,192 trace rows"
	@mkdir -p $(@D)
	$(TOP_VERILATOR) -GTRACE_ROWS=8192 -Mdir $(@D) -o capraia_top_tb -f $(TOP_BUILD)/files.f $(TOP_SDRAM_MODEL) \
	  tb/top/capraia_top_tb.sv

# The case has 58 epochs of samples, so that the front-end models repeat
# their sample memory only every 2,097,152 samples
top-trace-full: $(TOP_TRACE_FULL) $(TOP_CASES)/top_trace_full/meta.txt
	@mkdir -p $(TOP_LOGS)
	@cd $(TOP_CASES)/top_trace_full && bash -o pipefail -c 'start=$$(date +%s); \
	  timeout $(TOP_TRACE_FULL_TIMEOUT) $(abspath $(TOP_TRACE_FULL)) +TEST=trace_full +TIMEOUT_MS=600 \
	  | tee $(abspath $(TOP_LOGS))/trace_full.log; status=$$?; \
	  echo "wall time $$(( $$(date +%s) - start )) s" | tee -a $(abspath $(TOP_LOGS))/trace_full.log; exit $$status'

full: top-trace-full
