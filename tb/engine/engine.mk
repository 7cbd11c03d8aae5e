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

engine-test: engine-control engine-model engine-overflow engine-reacq engine-bodies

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

# Trace trigger against requantizer clipping, OVERFLOW saturations, bridge overflows and a clock loss,
# on the case of the top-level trigger test
TRIGGER_CASE = top_trigger

.PHONY: engine-trigger engine-trigger-fpga engine-trigger-asic
.SECONDARY: $(foreach body,fpga asic,$(ENGINE_OUT)/trigger_$(body)/Vtb_engine_trigger) $(ENGINE_OUT)/trigger/results.txt

$(ENGINE_OUT)/trigger/results.txt: tests/cases/$(TRIGGER_CASE).json $(wildcard model/*.py) $(wildcard rtl/gen/*)
	@echo "engine: model files for $(TRIGGER_CASE)"
	rm -rf $(@D)
	$(PYTHON) -m model.scenario $< --out $(@D)

$(ENGINE_OUT)/trigger_%/Vtb_engine_trigger: $(ENGINE_RTL) $(ENGINE_HARNESS) tb/engine/tb_engine_trigger.sv
	@echo "engine: build the trigger testbench, $* wrapper bodies"
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine_trigger --Mdir $(@D) -o Vtb_engine_trigger \
		$(call engine_sources,$*) tb/engine/tb_engine_trigger.sv

engine-trigger-fpga engine-trigger-asic: engine-trigger-%: $(ENGINE_OUT)/trigger_%/Vtb_engine_trigger \
		$(ENGINE_OUT)/trigger/results.txt
	@echo "engine: run the trigger testbench, $* wrapper bodies"
	$(ENGINE_OUT)/trigger_$*/Vtb_engine_trigger +case=$(ENGINE_OUT)/trigger $(call reacq_plusargs,$(TRIGGER_CASE))

engine-trigger: engine-trigger-fpga engine-trigger-asic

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

# Register port of the two wrapper bodies compared cycle for cycle under one stimulus. The ASIC
# bodies are read from ENGINE_ASIC_WRAP, and each folder gets a build of its own.
ENGINE_ASIC_WRAP ?= rtl/wrap/asic
BODIES_OUT       = $(ENGINE_OUT)/bodies
BODIES_ASIC_TAG  = $(if $(filter rtl/wrap/asic,$(ENGINE_ASIC_WRAP:%/=%)),asic,asic_$(subst /,_,$(ENGINE_ASIC_WRAP:%/=%)))
BODIES_FPGA_SIM  = $(BODIES_OUT)/fpga/Vtb_engine_bodies
BODIES_ASIC_SIM  = $(BODIES_OUT)/$(BODIES_ASIC_TAG)/Vtb_engine_bodies

bodies_sources = $(shell $(PYTHON) flow/sources.py --tool verilator rtl/gen/capraia_tables_pkg.sv rtl/engine/files.f) \
	$(sort $(wildcard $(1)/*.sv))

.PHONY: engine-bodies engine-bodies-flip
.SECONDARY: $(BODIES_FPGA_SIM) $(BODIES_ASIC_SIM)

$(BODIES_FPGA_SIM): $(ENGINE_RTL) $(ENGINE_HARNESS) tb/engine/tb_engine_bodies.sv
	@echo "engine: build the bodies testbench, fpga wrapper bodies"
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine_bodies --Mdir $(@D) -o Vtb_engine_bodies \
		$(call bodies_sources,rtl/wrap/fpga) tb/engine/tb_engine_bodies.sv > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

$(BODIES_ASIC_SIM): $(ENGINE_RTL) $(ENGINE_HARNESS) tb/engine/tb_engine_bodies.sv $(wildcard $(ENGINE_ASIC_WRAP)/*.sv)
	@echo "engine: build the bodies testbench, asic wrapper bodies from $(ENGINE_ASIC_WRAP)"
	@test -f $(ENGINE_ASIC_WRAP)/capraia_clock_divider.sv || { echo "engine: FAIL no wrapper bodies in $(ENGINE_ASIC_WRAP)"; exit 1; }
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine_bodies --Mdir $(@D) -o Vtb_engine_bodies \
		$(call bodies_sources,$(ENGINE_ASIC_WRAP)) tb/engine/tb_engine_bodies.sv > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

# Run one simulator into its record; a failing run shows the end of its log
define bodies_run
	@echo "engine: bodies testbench, $(2)"
	@$(1) +record=$(3)/record.txt > $(3)/run.log 2>&1 || { tail -20 $(3)/run.log; echo "engine: FAIL the $(2) run"; exit 1; }
	@grep -E "CAPTURE .* status 0$$|results queued|CLIP_COUNT|checks," $(3)/run.log | sed 's|^|  $(2): |'
endef

engine-bodies: engine-bodies-flip $(BODIES_FPGA_SIM) $(BODIES_ASIC_SIM) tb/engine/compare_records.py
	$(call bodies_run,$(BODIES_FPGA_SIM),fpga,$(BODIES_OUT)/fpga)
	$(call bodies_run,$(BODIES_ASIC_SIM),asic from $(ENGINE_ASIC_WRAP),$(BODIES_OUT)/$(BODIES_ASIC_TAG))
	@echo "engine: register port of the fpga and asic wrapper bodies compared cycle for cycle"
	@$(PYTHON) tb/engine/compare_records.py $(BODIES_OUT)/fpga/record.txt $(BODIES_OUT)/$(BODIES_ASIC_TAG)/record.txt \
		--names fpga asic || { echo "engine: FAIL the wrapper bodies differ on the register port"; exit 1; }

# A record with one acknowledge moved by a cycle must fail the comparison at that cycle
BODIES_FLIP_DIR = $(BODIES_OUT)/flip

engine-bodies-flip: $(BODIES_FPGA_SIM) tb/engine/compare_records.py
	@echo "engine: bodies comparison against a record with one acknowledge a cycle late, which must fail"
	@mkdir -p $(BODIES_FLIP_DIR)
	$(call bodies_run,$(BODIES_FPGA_SIM),fpga,$(BODIES_FLIP_DIR))
	@awk 'NR > 1 && $$2 == "1" && !done { $$1 = $$1 + 1; done = 1; cycle = $$1 } { print } \
		END { print cycle > "$(BODIES_FLIP_DIR)/cycle.txt" }' $(BODIES_FLIP_DIR)/record.txt > $(BODIES_FLIP_DIR)/late.txt
	@if $(PYTHON) tb/engine/compare_records.py $(BODIES_FLIP_DIR)/record.txt $(BODIES_FLIP_DIR)/late.txt \
		> $(BODIES_FLIP_DIR)/compare.log 2>&1; then \
		echo "engine: FAIL the comparison passed a late acknowledge"; exit 1; fi
	@grep -q "first difference at engine cycle $$(( $$(cat $(BODIES_FLIP_DIR)/cycle.txt) - 1 ))" $(BODIES_FLIP_DIR)/compare.log \
		&& grep -q "reg_acknowledge: reference 1, other 0" $(BODIES_FLIP_DIR)/compare.log || \
		{ echo "engine: FAIL the late acknowledge was not named"; cat $(BODIES_FLIP_DIR)/compare.log; exit 1; }
	@sed 's/^/  /' $(BODIES_FLIP_DIR)/compare.log
	@echo "engine: the late acknowledge failed the comparison at its cycle, as it must"

# The same comparison in Icarus, outside CI: about 14 minutes a run, the two runs side by side
BODIES_ICARUS_OUT = $(BODIES_OUT)/icarus

.PHONY: engine-bodies-icarus

engine-bodies-icarus: tb/engine/compare_records.py
	@mkdir -p $(BODIES_ICARUS_OUT)/fpga $(BODIES_ICARUS_OUT)/$(BODIES_ASIC_TAG)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j2 \
		$(BODIES_ICARUS_OUT)/fpga/record.txt $(BODIES_ICARUS_OUT)/$(BODIES_ASIC_TAG)/record.txt
	@echo "engine: register port of the fpga and asic wrapper bodies compared cycle for cycle, Icarus"
	@$(PYTHON) tb/engine/compare_records.py $(BODIES_ICARUS_OUT)/fpga/record.txt \
		$(BODIES_ICARUS_OUT)/$(BODIES_ASIC_TAG)/record.txt --names fpga asic \
		|| { echo "engine: FAIL the wrapper bodies differ on the register port in Icarus"; exit 1; }

# Compile and run one body in Icarus; the record is written only by a run that passed
$(BODIES_ICARUS_OUT)/%/record.txt: $(ENGINE_RTL) tb/engine/tb_engine_bodies.sv $(wildcard $(ENGINE_ASIC_WRAP)/*.sv)
	@echo "engine: bodies testbench in Icarus, $(if $(filter fpga,$*),fpga wrapper bodies,asic wrapper bodies from $(ENGINE_ASIC_WRAP))"
	@iverilog -g2012 -o $(@D)/tb.vvp -s tb_engine_bodies -DCAPRAIA_GEN_DIR=\"$(CURDIR)/rtl/gen\" \
		$(call bodies_sources,$(if $(filter fpga,$*),rtl/wrap/fpga,$(ENGINE_ASIC_WRAP))) tb/engine/tb_engine_bodies.sv \
		> $(@D)/build.log 2>&1 || { grep -v 'constant selects in always_' $(@D)/build.log | tail -n 30; exit 1; }
	@start=$$(date +%s); vvp -n $(@D)/tb.vvp +record=$(@D)/record.tmp > $(@D)/run.log 2>&1 \
		|| { tail -n 20 $(@D)/run.log; echo "engine: FAIL the Icarus run of $*"; exit 1; }; \
		grep -q "engine_bodies_tb: PASSED" $(@D)/run.log || { tail -n 20 $(@D)/run.log; exit 1; }; \
		echo "engine: Icarus run of $* passed in $$(( $$(date +%s) - start )) s"
	@mv $(@D)/record.tmp $@

# Yosys netlist of the engine with the ASIC wrapper bodies in generic cells, simulated in Verilator
# and compared with the FPGA bodies in RTL, outside CI. Memories stay arrays in the netlist, as
# macros would in a gate-level netlist, because the snapshot RAMs alone would map to 1.4 million
# flip-flops. Synthesis takes about 4 minutes, the Verilator build 6 and the run 3.
BODIES_NETLIST_OUT = $(BODIES_OUT)/netlist_$(BODIES_ASIC_TAG)
BODIES_NETLIST     = $(BODIES_NETLIST_OUT)/engine_netlist.v
BODIES_NETLIST_SIM = $(BODIES_NETLIST_OUT)/obj/Vtb_engine_bodies

.PHONY: engine-bodies-netlist
.SECONDARY: $(BODIES_NETLIST) $(BODIES_NETLIST_SIM)

$(BODIES_NETLIST): $(ENGINE_RTL) $(wildcard $(ENGINE_ASIC_WRAP)/*.sv)
	@echo "engine: synthesis of the engine with the asic wrapper bodies from $(ENGINE_ASIC_WRAP), log in $(@D)/synth.log"
	@mkdir -p $(@D)
	@start=$$(date +%s); yosys -q -l $(@D)/synth.log -p "read_slang -D CAPRAIA_GEN_DIR=\"$(CURDIR)/rtl/gen\" \
		$(shell $(PYTHON) flow/sources.py --tool slang rtl/gen/capraia_tables_pkg.sv rtl/engine/files.f) \
		$(sort $(wildcard $(ENGINE_ASIC_WRAP)/*.sv)) --top capraia_engine; \
		synth -flatten -top capraia_engine -run begin:fine; opt -fast -full; opt -full; techmap; opt -fast; abc; \
		opt -fast; stat; write_verilog -noattr $@.tmp" > /dev/null || { tail -n 20 $(@D)/synth.log; exit 1; }; \
		echo "engine: synthesized in $$(( $$(date +%s) - start )) s"
	@mv $@.tmp $@

$(BODIES_NETLIST_SIM): $(BODIES_NETLIST) tb/engine/tb_engine_bodies.sv
	@echo "engine: build the bodies testbench on the netlist, log in $(@D)/build.log"
	@mkdir -p $(@D)
	@start=$$(date +%s); $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(ENGINE_JOBS) -Wno-fatal -Wno-lint \
		-Wno-style -Wno-MULTIDRIVEN --x-assign fast --x-initial fast --output-split-cfuncs 5000 -MAKEFLAGS OPT_FAST=-O1 \
		--top-module tb_engine_bodies --Mdir $(@D) -o Vtb_engine_bodies rtl/engine/capraia_pkg.sv $< \
		tb/engine/tb_engine_bodies.sv > $(@D)/build.log 2>&1 || { grep %Error $(@D)/build.log | head -n 20; exit 1; }; \
		echo "engine: built in $$(( $$(date +%s) - start )) s"

engine-bodies-netlist: $(BODIES_FPGA_SIM) $(BODIES_NETLIST_SIM) tb/engine/compare_records.py
	$(call bodies_run,$(BODIES_FPGA_SIM),fpga,$(BODIES_OUT)/fpga)
	$(call bodies_run,$(BODIES_NETLIST_SIM),asic netlist from $(ENGINE_ASIC_WRAP),$(BODIES_NETLIST_OUT))
	@echo "engine: register port of the fpga bodies and the asic netlist compared cycle for cycle"
	@$(PYTHON) tb/engine/compare_records.py $(BODIES_OUT)/fpga/record.txt $(BODIES_NETLIST_OUT)/record.txt \
		--names fpga netlist || { echo "engine: FAIL the asic netlist differs from the fpga bodies on the register port"; exit 1; }

# CAPTURE with SLOT_MASK 0 in both search modes, and one slot as a control. SLOTMASK_SCHEDULER
# swaps in another scheduler source, which gets a build folder of its own.
SLOTMASK_SCHEDULER ?= rtl/engine/ctrl/capraia_scheduler.sv
SLOTMASK_TAG        = $(if $(filter rtl/engine/ctrl/capraia_scheduler.sv,$(SLOTMASK_SCHEDULER)),,_$(subst /,_,$(basename $(SLOTMASK_SCHEDULER))))

.PHONY: engine-slotmask engine-slotmask-fpga engine-slotmask-asic
.SECONDARY: $(foreach body,fpga asic,$(ENGINE_OUT)/slotmask_$(body)$(SLOTMASK_TAG)/Vtb_engine_slotmask)

$(ENGINE_OUT)/slotmask_%$(SLOTMASK_TAG)/Vtb_engine_slotmask: $(ENGINE_RTL) $(ENGINE_HARNESS) $(SLOTMASK_SCHEDULER) \
		tb/engine/tb_engine_slotmask.sv
	@echo "engine: build the slot mask testbench, $* wrapper bodies, scheduler $(SLOTMASK_SCHEDULER)"
	@mkdir -p $(@D)
	$(VERILATOR) $(ENGINE_TB_FLAGS) --top-module tb_engine_slotmask --Mdir $(@D) -o Vtb_engine_slotmask \
		$(patsubst rtl/engine/ctrl/capraia_scheduler.sv,$(SLOTMASK_SCHEDULER),$(call engine_sources,$*)) \
		tb/engine/tb_engine_slotmask.sv

engine-slotmask-fpga engine-slotmask-asic: engine-slotmask-%: $(ENGINE_OUT)/slotmask_%$(SLOTMASK_TAG)/Vtb_engine_slotmask
	@echo "engine: run the slot mask testbench, $* wrapper bodies"
	$(ENGINE_OUT)/slotmask_$*$(SLOTMASK_TAG)/Vtb_engine_slotmask

engine-slotmask: engine-slotmask-fpga engine-slotmask-asic
