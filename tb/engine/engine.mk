# Engine lint and testbenches

ENGINE_OUT     ?= build/engine
ENGINE_BODIES  ?= fpga asic
# One compile job per Verilator build when make runs jobs side by side
ENGINE_JOBS    ?= $(if $(filter -j%,$(MAKEFLAGS)),1,4)
ENGINE_CASE    ?= tests/cases/ci_short.json
VERILATOR      ?= verilator
PYTHON         ?= python3

ENGINE_TB_FLAGS = --binary --timing --timescale 1ns/1ps -j $(ENGINE_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Itb/engine \
	-DCAPRAIA_GEN_DIR=\"$(CURDIR)/rtl/gen\"

# Whole engine with one set of wrapper bodies
engine_sources = $(shell $(PYTHON) flow/sources.py --tool verilator --wrap $(1) rtl/gen/capraia_tables_pkg.sv \
	rtl/engine/files.f rtl/wrap/$(1)/*.sv)

# Control units with the testbench stand-ins for the datapath
ENGINE_CONTROL_SOURCES = rtl/engine/capraia_pkg.sv rtl/gen/capraia_tables_pkg.sv tb/engine/engine_tb_pkg.sv \
	$(wildcard tb/engine/stubs/*.sv) $(shell cat rtl/engine/ctrl/files.f) rtl/engine/capraia_engine.sv
ENGINE_RTL = $(wildcard rtl/engine/*.sv rtl/engine/*.svh rtl/engine/*/*.sv rtl/engine/*.f rtl/engine/*/*.f) \
	rtl/gen/capraia_tables_pkg.sv $(wildcard rtl/wrap/*/*.sv)
ENGINE_HARNESS = tb/engine/engine_harness.svh tb/engine/engine.mk

.PHONY: engine-lint engine-control engine-model engine-test
.SECONDARY: $(foreach body,$(ENGINE_BODIES),$(ENGINE_OUT)/control_$(body)/Vtb_engine \
	$(ENGINE_OUT)/model_$(body)/Vtb_engine_model) $(ENGINE_OUT)/case/results.txt

engine-lint: $(addprefix engine-lint-,$(ENGINE_BODIES))

engine-lint-%:
	@echo "engine: lint, $* wrapper bodies"
	$(VERILATOR) --lint-only -Wall --timing --top-module capraia_engine $(call engine_sources,$*)
	@echo "engine: lint, $* wrapper bodies, clean"

# Control cases on the stand-in datapath
engine-control: $(addprefix engine-control-,$(ENGINE_BODIES))

$(ENGINE_OUT)/control_%/Vtb_engine: $(ENGINE_RTL) $(ENGINE_HARNESS) tb/engine/tb_engine.sv tb/engine/engine_tb_pkg.sv \
		$(wildcard tb/engine/stubs/*.sv)
	@echo "engine: build the control testbench, $* wrapper bodies"
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine --Mdir $(@D) -o Vtb_engine tb/engine/lint.vlt \
		$(ENGINE_CONTROL_SOURCES) rtl/wrap/$*/*.sv tb/engine/tb_engine.sv

engine-control-%: $(ENGINE_OUT)/control_%/Vtb_engine
	@echo "engine: run the control testbench, $* wrapper bodies"
	$(ENGINE_OUT)/control_$*/Vtb_engine

# Capture and search on the real datapath against the fixed-point model
engine-model: $(addprefix engine-model-,$(ENGINE_BODIES))

$(ENGINE_OUT)/case/results.txt: $(ENGINE_CASE) $(wildcard model/*.py) $(wildcard rtl/gen/*)
	@echo "engine: model files for $(ENGINE_CASE)"
	rm -rf $(ENGINE_OUT)/case
	@mkdir -p $(ENGINE_OUT)
	$(PYTHON) -m model.scenario $(ENGINE_CASE) --out $(ENGINE_OUT)/case

$(ENGINE_OUT)/model_%/Vtb_engine_model: $(ENGINE_RTL) $(ENGINE_HARNESS) tb/engine/tb_engine_model.sv
	@echo "engine: build the model testbench, $* wrapper bodies"
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine_model --Mdir $(@D) -o Vtb_engine_model \
		$(call engine_sources,$*) tb/engine/tb_engine_model.sv

engine-model-%: $(ENGINE_OUT)/model_%/Vtb_engine_model $(ENGINE_OUT)/case/results.txt
	@echo "engine: run the model testbench, $* wrapper bodies"
	$(ENGINE_OUT)/model_$*/Vtb_engine_model +case=$(ENGINE_OUT)/case $$($(PYTHON) -c "from model import scenario; \
		c = scenario.load('$(ENGINE_CASE)'); r = c['restart_epoch']; \
		print('+restart_l1=%d +restart_l2=%d +epochs=%d' % (r['L1'], r['L2'], c['epochs']))")

engine-test: engine-control engine-model engine-overflow engine-reacq

# Overflow flags stage by stage, on crafted cases against the fixed-point model
OVERFLOW_CASES = $(sort $(wildcard tests/cases/overflow_*.json))
OVERFLOW_NAMES = $(basename $(notdir $(OVERFLOW_CASES)))

overflow_runs = $(foreach name,$(OVERFLOW_NAMES),engine-overflow-$(1)-$(name))

.PHONY: engine-overflow engine-overflow-full engine-overflow-flip $(call overflow_runs,fpga) $(call overflow_runs,asic)
.SECONDARY: $(foreach body,fpga asic,$(ENGINE_OUT)/overflow_$(body)/Vtb_engine_overflow) \
	$(foreach name,$(OVERFLOW_NAMES),$(ENGINE_OUT)/overflow/$(name)/overflow.txt)

$(ENGINE_OUT)/overflow/%/overflow.txt: tests/cases/%.json $(wildcard model/*.py) $(wildcard rtl/gen/*)
	@mkdir -p $(@D)
	$(PYTHON) -m model.overflow_cases --tb $< --out $(@D)

$(ENGINE_OUT)/overflow_%/Vtb_engine_overflow: $(ENGINE_RTL) $(ENGINE_HARNESS) tb/engine/tb_engine_overflow.sv
	@echo "engine: build the overflow testbench, $* wrapper bodies"
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine_overflow --Mdir $(@D) -o Vtb_engine_overflow \
		$(call engine_sources,$*) tb/engine/tb_engine_overflow.sv

# One target per case and wrapper body, so that make -j runs them side by side
define overflow_run
engine-overflow-$(1)-$(2): $(ENGINE_OUT)/overflow_$(1)/Vtb_engine_overflow $(ENGINE_OUT)/overflow/$(2)/overflow.txt
	@echo "engine: overflow case $(2), $(1) wrapper bodies"
	@$(ENGINE_OUT)/overflow_$(1)/Vtb_engine_overflow +case=$(ENGINE_OUT)/overflow/$(2) \
		> $(ENGINE_OUT)/overflow/$(2)/run_$(1).log 2>&1 || { cat $(ENGINE_OUT)/overflow/$(2)/run_$(1).log; exit 1; }
	@grep -E " stages [01]*1|PASSED" $(ENGINE_OUT)/overflow/$(2)/run_$(1).log | sed 's/^/  $(2), $(1): /'
endef
$(foreach body,fpga asic,$(foreach name,$(OVERFLOW_NAMES),$(eval $(call overflow_run,$(body),$(name)))))

# A wrong expected flag vector must fail the run
OVERFLOW_FLIP_CASE = overflow_inv_stage3
engine-overflow-flip: $(ENGINE_OUT)/overflow_fpga/Vtb_engine_overflow $(ENGINE_OUT)/overflow/$(OVERFLOW_FLIP_CASE)/overflow.txt
	@echo "engine: overflow case $(OVERFLOW_FLIP_CASE) with a wrong expected vector, which must fail"
	@if $(ENGINE_OUT)/overflow_fpga/Vtb_engine_overflow +case=$(ENGINE_OUT)/overflow/$(OVERFLOW_FLIP_CASE) +flip_bit=21 \
		> $(ENGINE_OUT)/overflow/flip.log 2>&1; then \
		echo "engine: FAIL the overflow testbench passed with a wrong expected vector"; exit 1; fi
	@grep -q "FAIL OVERFLOW reads" $(ENGINE_OUT)/overflow/flip.log || \
		{ echo "engine: FAIL the wrong vector did not fail the OVERFLOW check"; cat $(ENGINE_OUT)/overflow/flip.log; exit 1; }
	@echo "engine: the wrong expected vector failed the OVERFLOW check, as it must"

# CI runs the FPGA wrapper bodies, the full runs add the ASIC bodies
engine-overflow: engine-overflow-flip $(call overflow_runs,fpga)
	@test -n "$(OVERFLOW_NAMES)" || { echo "engine: FAIL no tests/cases/overflow_*.json"; exit 1; }
	@echo "engine: overflow flags, $(words $(OVERFLOW_NAMES)) cases on the fpga wrapper bodies, every one passed"

engine-overflow-full: engine-overflow $(call overflow_runs,asic)
	@echo "engine: overflow flags, $(words $(OVERFLOW_NAMES)) cases on the asic wrapper bodies, every one passed"

# Reacquisition passes against the fixed-point model, and the window table port
REACQ_CI_CASES   = reacq_engine_short
REACQ_FULL_CASES = reacq_engine_long
REACQ_CASE_FILES = $(foreach name,$(REACQ_CI_CASES) $(REACQ_FULL_CASES),$(ENGINE_OUT)/reacq/$(name)/passes.txt)

reacq_runs = $(foreach name,$(2),engine-reacq-$(1)-$(name))

.PHONY: engine-reacq engine-reacq-full engine-reacq-flip $(call reacq_runs,fpga,$(REACQ_CI_CASES) $(REACQ_FULL_CASES)) \
	$(call reacq_runs,asic,$(REACQ_CI_CASES) $(REACQ_FULL_CASES))
.SECONDARY: $(foreach body,fpga asic,$(ENGINE_OUT)/reacq_$(body)/Vtb_engine_reacq) $(REACQ_CASE_FILES)

$(ENGINE_OUT)/reacq/%/passes.txt: tests/cases/%.json tb/engine/reacq_case.py $(wildcard model/*.py) $(wildcard rtl/gen/*)
	@echo "engine: reacquisition case files for $*"
	rm -rf $(@D)
	PYTHONPATH=$(CURDIR) $(PYTHON) tb/engine/reacq_case.py $< --out $(@D)

$(ENGINE_OUT)/reacq_%/Vtb_engine_reacq: $(ENGINE_RTL) $(ENGINE_HARNESS) tb/engine/tb_engine_reacq.sv
	@echo "engine: build the reacquisition testbench, $* wrapper bodies"
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine_reacq --Mdir $(@D) -o Vtb_engine_reacq \
		$(call engine_sources,$*) tb/engine/tb_engine_reacq.sv

# Restart epochs and stream length of a case, as plusargs
reacq_plusargs = $$(PYTHONPATH=$(CURDIR) $(PYTHON) -c "from model import scenario; \
	c = scenario.load('tests/cases/$(1).json'); r = c['restart_epoch']; \
	print('+restart_l1=%d +restart_l2=%d +epochs=%d' % (r['L1'], r['L2'], c['epochs']))")

define reacq_run
engine-reacq-$(1)-$(2): $(ENGINE_OUT)/reacq_$(1)/Vtb_engine_reacq $(ENGINE_OUT)/reacq/$(2)/passes.txt
	@echo "engine: reacquisition case $(2), $(1) wrapper bodies"
	$(ENGINE_OUT)/reacq_$(1)/Vtb_engine_reacq +case=$(ENGINE_OUT)/reacq/$(2) $$(call reacq_plusargs,$(2))
endef
$(foreach body,fpga asic,$(foreach name,$(REACQ_CI_CASES) $(REACQ_FULL_CASES),$(eval $(call reacq_run,$(body),$(name)))))

# A wrong expected window flag in the first result must fail the run
REACQ_FLIP_CASE = reacq_engine_short
REACQ_FLIP_DIR  = $(ENGINE_OUT)/reacq/flip

engine-reacq-flip: $(ENGINE_OUT)/reacq_fpga/Vtb_engine_reacq $(ENGINE_OUT)/reacq/$(REACQ_FLIP_CASE)/passes.txt
	@echo "engine: reacquisition case $(REACQ_FLIP_CASE) with a wrong expected window flag, which must fail"
	@rm -rf $(REACQ_FLIP_DIR) && mkdir -p $(REACQ_FLIP_DIR)
	@for file in $(abspath $(ENGINE_OUT))/reacq/$(REACQ_FLIP_CASE)/*; do ln -s $$file $(REACQ_FLIP_DIR)/; done
	@rm $(REACQ_FLIP_DIR)/passes.txt
	@awk '/^result/ && !done { $$9 = $$9 + 16; done = 1 } { print }' \
		$(ENGINE_OUT)/reacq/$(REACQ_FLIP_CASE)/passes.txt > $(REACQ_FLIP_DIR)/passes.txt
	@if $(ENGINE_OUT)/reacq_fpga/Vtb_engine_reacq +case=$(REACQ_FLIP_DIR) $(call reacq_plusargs,$(REACQ_FLIP_CASE)) \
		> $(REACQ_FLIP_DIR)/run.log 2>&1; then \
		echo "engine: FAIL the reacquisition testbench passed with a wrong expected window flag"; exit 1; fi
	@grep -q "FAIL pass 0 slot [0-9]* RESULT_POSITION" $(REACQ_FLIP_DIR)/run.log || \
		{ echo "engine: FAIL the wrong flag did not fail the RESULT_POSITION check"; tail -20 $(REACQ_FLIP_DIR)/run.log; exit 1; }
	@grep "FAIL\|passed" $(REACQ_FLIP_DIR)/run.log | sed 's/^/  /'
	@echo "engine: the wrong expected window flag failed the RESULT_POSITION check, as it must"

# CI runs the short case on both wrapper bodies, the full runs add the long case
engine-reacq: engine-reacq-flip $(call reacq_runs,fpga,$(REACQ_CI_CASES)) $(call reacq_runs,asic,$(REACQ_CI_CASES))
	@echo "engine: reacquisition, $(words $(REACQ_CI_CASES)) case on both wrapper bodies, every one passed"

engine-reacq-full: engine-reacq $(call reacq_runs,fpga,$(REACQ_FULL_CASES)) $(call reacq_runs,asic,$(REACQ_FULL_CASES))
	@echo "engine: reacquisition, $(words $(REACQ_FULL_CASES)) long case on both wrapper bodies, every one passed"
