# Engine lint and testbenches

ENGINE_OUT     ?= build/engine
ENGINE_BODIES  ?= fpga asic
ENGINE_JOBS    ?= 4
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

engine-test: engine-control engine-model
