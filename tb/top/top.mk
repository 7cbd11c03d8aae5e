# Top-level testbench

TOP_BUILD ?= build/top
TOP_OBJ   := $(TOP_BUILD)/obj
TOP_SIM   := $(TOP_OBJ)/capraia_top_tb
TOP_CASES := $(TOP_BUILD)/cases
TOP_LOGS  := $(TOP_BUILD)/logs

TOP_FILELISTS := rtl/engine/files.f rtl/proto/files.f tb/models/files.f

# Expand nested file lists and drop repeats, keeping the order
top_files = $(foreach word,$(shell cat $(1)),$(if $(filter %.f,$(word)),$(call top_files,$(word)),$(filter-out -f,$(word))))
top_unique = $(if $(1),$(firstword $(1)) $(call top_unique,$(filter-out $(firstword $(1)),$(1))))

TOP_DESIGN = $(call top_unique,$(foreach list,$(TOP_FILELISTS),$(call top_files,$(list))) $(wildcard rtl/wrap/fpga/*.sv))
TOP_TB     = tb/top/capraia_top_tb.sv $(wildcard tb/top/*.svh)
TOP_MODEL  = tb/top/top_case.py $(wildcard model/*.py) $(wildcard rtl/gen/*)

# Lint runs in the flow, so warnings do not stop this build
TOP_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -O3 --x-assign fast --x-initial fast \
  -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module capraia_top_tb -Itb/top \
  +define+CAPRAIA_GEN_DIR=\"$(abspath rtl/gen)\" -MAKEFLAGS OPT_FAST=-O2

# Both bands restart at the first even epoch after training, epoch 2 in this testbench, so
# these epochs replace those of the shared cases
TOP_RESTART := 2 2
TOP_CAPTURE := 4

TOP_DIRECTED := busy late settings l1_reset soft_reset clock_stop clock_loss lost_pulse drift first_access

# The FT232H model holds RXF# or TXE# high in this share of its cycles
TOP_ARGS_busy := +USB_STALL=20

.PHONY: top-build top-short top-full top-tests top-xcheck

top-build: $(TOP_SIM)

$(TOP_BUILD)/files.f: $(TOP_FILELISTS) | $(TOP_BUILD)
	@echo "top: writing $@"
	@printf '%s\n' $(TOP_DESIGN) > $@

$(TOP_BUILD):
	@mkdir -p $@

$(TOP_SIM): $(TOP_BUILD)/files.f $(filter-out +%,$(TOP_DESIGN)) $(TOP_TB)
	@echo "top: building $@"
	$(TOP_VERILATOR) -Mdir $(TOP_OBJ) -o capraia_top_tb -f $(TOP_BUILD)/files.f tb/top/capraia_top_tb.sv

# Case files from the model
$(TOP_CASES)/ci_short/meta.txt: tests/cases/ci_short.json $(TOP_MODEL)
	python3 tb/top/top_case.py $< --restart $(TOP_RESTART) --capture $(TOP_CAPTURE) --out $(@D)

$(TOP_CASES)/full28/meta.txt: tests/cases/full28.json $(TOP_MODEL)
	python3 tb/top/top_case.py $< --restart $(TOP_RESTART) --capture $(TOP_CAPTURE) --out $(@D)

$(TOP_CASES)/top_directed/meta.txt: tests/cases/top_directed.json $(TOP_MODEL)
	python3 tb/top/top_case.py $< --out $(@D)

# Each run starts in its case directory, where the front-end models find their sample files
top-short: $(TOP_SIM) $(TOP_CASES)/ci_short/meta.txt
	cd $(TOP_CASES)/ci_short && timeout 1800 $(abspath $(TOP_SIM)) +TEST=short +TIMEOUT_MS=40

top-full: $(TOP_SIM) $(TOP_CASES)/full28/meta.txt
	cd $(TOP_CASES)/full28 && timeout 14400 $(abspath $(TOP_SIM)) +TEST=full +TIMEOUT_MS=400

# Directed tests run side by side; each records its outcome and the summary fails on any failure
top-test-%: $(TOP_SIM) $(TOP_CASES)/top_directed/meta.txt
	@mkdir -p $(TOP_LOGS)
	@rm -f $(TOP_LOGS)/$*.status
	@{ cd $(TOP_CASES)/top_directed && timeout 1800 $(abspath $(TOP_SIM)) +TEST=$* +TIMEOUT_MS=40 $(TOP_ARGS_$*); \
	   echo $$? > $(abspath $(TOP_LOGS))/$*.status; } 2>&1 | tee $(TOP_LOGS)/$*.log | sed -u 's/^/[$*] /'

top-tests: $(addprefix top-test-,$(TOP_DIRECTED))
	@failed=0; for test in $(TOP_DIRECTED); do \
	  status=$$(cat $(TOP_LOGS)/$$test.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then echo "top-tests: $$test passed"; \
	  else echo "top-tests: $$test FAILED (exit $$status, log $(TOP_LOGS)/$$test.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "top-tests: $$failed of $(words $(TOP_DIRECTED)) failed"; [ $$failed -eq 0 ]

# Four-state run of the top level after reset, with the primitive models only
TOP_XCHECK := $(TOP_BUILD)/xcheck

$(TOP_XCHECK).f: $(TOP_FILELISTS) | $(TOP_BUILD)
	@printf '%s\n' $(filter-out tb/models/fe_model.sv tb/models/ft232h_model.sv,$(TOP_DESIGN)) > $@

top-xcheck: $(TOP_XCHECK).f
	iverilog -g2012 -o $(TOP_XCHECK).vvp -s capraia_top_xcheck_tb \
	  -DCAPRAIA_GEN_DIR=\"$(abspath rtl/gen)\" -c $(TOP_XCHECK).f tb/top/capraia_top_xcheck_tb.sv
	timeout 600 vvp -n $(TOP_XCHECK).vvp
