# Netlist smoke test

NETLIST_BUILD ?= build/netlist
NETLIST_JSON = $(FLOW_OUT)/capraia.json
NETLIST_VERILOG := $(NETLIST_BUILD)/capraia_netlist.v
NETLIST_SIM := $(NETLIST_BUILD)/obj/capraia_top_tb
NETLIST_CASE := $(NETLIST_BUILD)/cases/netlist_smoke
NETLIST_LOGS := $(NETLIST_BUILD)/logs

# The Yosys models are read where Yosys installs them. cells_sim_ecp5.v itself is left out, because
# its only own module is a blackbox DP16KD and it includes the flip-flop and I/O cells twice, and
# NO_INCLUDES keeps those out of common_sim.vh. The TRELLIS_IO of common_sim.vh tests T === 1'bz,
# which Verilator rejects as a tristate in top-level IO, so the simulator reads a copy of
# common_sim.vh without it and takes TRELLIS_IO from netlist_cells.sv.
NETLIST_YOSYS := $(shell yosys-config --datdir)
NETLIST_COMMON := $(NETLIST_BUILD)/yosys/common_sim.vh
NETLIST_MODELS = $(NETLIST_YOSYS)/simcells.v $(NETLIST_COMMON) $(NETLIST_YOSYS)/lattice/ccu2c_sim.vh \
  tb/models/ecp5_models.sv tb/netlist/netlist_cells.sv
NETLIST_TB := rtl/engine/capraia_pkg.sv tb/models/fe_model.sv tb/models/ft232h_model.sv tb/models/sdram_model.sv
NETLIST_TB_DEPS = $(NETLIST_TB) tb/top/capraia_top_tb.sv $(wildcard tb/top/*.svh) $(filter tb/%,$(NETLIST_MODELS))

# Compile every file alone and split the large functions, because g++ takes over an hour on the
# default groups of the flat netlist
NETLIST_VERILATOR = verilator --binary --timing --timescale 1ns/1fs -O3 --x-assign fast --x-initial fast \
  -j 0 --output-groups 0 --output-split-cfuncs 5000 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module capraia_top_tb -Itb/top -I$(NETLIST_YOSYS)/lattice +define+CAPRAIA_NETLIST +define+NO_INCLUDES \
  -MAKEFLAGS OPT_FAST=-O2

# Every peak of the result queue passes through this flip-flop
NETLIST_FAULT_NET := u_engine.u_correlator.peak[0]
NETLIST_FAULT_CHECK := FAIL result slot
NETLIST_FAULT_VERILOG := $(NETLIST_BUILD)/fault/capraia_netlist.v
NETLIST_FAULT_SIM := $(NETLIST_BUILD)/fault/obj/capraia_top_tb

# The run is 15.8 ms of prototype time, the reacquisition pass included
NETLIST_TIMEOUT_MS := 20
NETLIST_TIMEOUT_S := 14400

.PHONY: netlist-smoke netlist-smoke-fault netlist-smoke-run netlist-smoke-fault-run netlist-verilog

# synth skips itself when its inputs are unchanged, and a second make then sees the JSON's real age.
# The case and both netlists are written here once, before either run starts, because make full
# runs the two side by side and two sub-makes would otherwise write the same netlist file at once.
netlist-smoke: netlist-verilog $(NETLIST_CASE)/meta.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory netlist-smoke-run

netlist-smoke-fault: netlist-verilog $(NETLIST_CASE)/meta.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory netlist-smoke-fault-run

netlist-verilog: synth
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(NETLIST_VERILOG) $(NETLIST_FAULT_VERILOG)

$(NETLIST_COMMON): tb/netlist/drop_modules.py
	@mkdir -p $(@D)
	@python3 tb/netlist/drop_modules.py $(NETLIST_YOSYS)/lattice/common_sim.vh $@ TRELLIS_IO

$(NETLIST_VERILOG): $(NETLIST_JSON) tb/netlist/cell_check.py $(NETLIST_COMMON) $(filter tb/%,$(NETLIST_MODELS))
	@mkdir -p $(@D)
	@echo "netlist: checking the cell models of $<"
	@python3 tb/netlist/cell_check.py $< $(NETLIST_MODELS) --define NO_INCLUDES
	@echo "netlist: writing $@"
	@yosys -q -l $(@D)/write_verilog.log -p "read_json $<; write_verilog -noattr $@.tmp"
	@mv $@.tmp $@

$(NETLIST_FAULT_VERILOG): $(NETLIST_VERILOG) tb/netlist/plant_fault.py
	@mkdir -p $(@D)
	@python3 tb/netlist/plant_fault.py $< $@ --net '$(NETLIST_FAULT_NET)'

# Build a simulator for a netlist in the folder next to it
$(NETLIST_SIM) $(NETLIST_FAULT_SIM): $(NETLIST_BUILD)/%obj/capraia_top_tb: $(NETLIST_BUILD)/%capraia_netlist.v $(NETLIST_TB_DEPS)
	@mkdir -p $(@D)
	@echo "netlist: building $@, Verilator log in $(@D)/verilator.log"
	@start=$$(date +%s); $(NETLIST_VERILATOR) -Mdir $(@D) -o capraia_top_tb $(NETLIST_TB) $(NETLIST_MODELS) $< \
	  tb/top/capraia_top_tb.sv > $(@D)/verilator.log 2>&1 \
	  || { grep -E '%Error' $(@D)/verilator.log | head -n 20; echo "netlist: build FAILED"; exit 1; }; \
	  echo "netlist: built in $$(( $$(date +%s) - start )) s"

# The reacquisition pass repeats the case's samples and writes its own expected results into reacq/
$(NETLIST_CASE)/meta.txt: tests/cases/netlist_smoke.json tests/cases/netlist_smoke_reacq.json tb/top/top_case.py \
  tb/netlist/netlist_reacq_case.py $(wildcard model/*.py) $(wildcard rtl/gen/*)
	python3 tb/top/top_case.py $< --out $(@D)
	python3 tb/netlist/netlist_reacq_case.py $< tests/cases/netlist_smoke_reacq.json --out $(@D) || { rm -f $@; exit 1; }

# Run the smoke test on one build, with its log and exit status in the logs folder
netlist_run = mkdir -p $(NETLIST_LOGS); start=$$(date +%s); \
  { cd $(NETLIST_CASE) && timeout $(NETLIST_TIMEOUT_S) $(abspath $(2)) +TEST=netlist_smoke +TIMEOUT_MS=$(NETLIST_TIMEOUT_MS); \
    echo $$? > $(abspath $(NETLIST_LOGS))/$(1).status; } 2>&1 | tee $(NETLIST_LOGS)/$(1).log | sed -u 's/^/[$(1)] /'; \
  echo "wall time $$(( $$(date +%s) - start )) s" | tee -a $(NETLIST_LOGS)/$(1).log

netlist-smoke-run: $(NETLIST_SIM) $(NETLIST_CASE)/meta.txt
	@$(call netlist_run,netlist_smoke,$(NETLIST_SIM))
	@[ "$$(cat $(NETLIST_LOGS)/netlist_smoke.status)" = 0 ] && grep -Eq '^[0-9]+ passed, 0 failed' $(NETLIST_LOGS)/netlist_smoke.log \
	  && echo "netlist-smoke: passed" \
	  || { echo "netlist-smoke: FAILED (exit $$(cat $(NETLIST_LOGS)/netlist_smoke.status), log $(NETLIST_LOGS)/netlist_smoke.log)"; exit 1; }

# The faulty netlist must fail, and with its check rather than a crash or a time-out
netlist-smoke-fault-run: $(NETLIST_FAULT_SIM) $(NETLIST_CASE)/meta.txt
	@$(call netlist_run,netlist_fault,$(NETLIST_FAULT_SIM))
	@status=$$(cat $(NETLIST_LOGS)/netlist_fault.status); \
	if [ "$$status" = 0 ]; then echo "netlist-smoke-fault: FAILED, the smoke test passed on the faulty netlist"; exit 1; fi; \
	grep -q '$(NETLIST_FAULT_CHECK)' $(NETLIST_LOGS)/netlist_fault.log \
	  || { echo "netlist-smoke-fault: FAILED, exit $$status without a '$(NETLIST_FAULT_CHECK)' line (log $(NETLIST_LOGS)/netlist_fault.log)"; exit 1; }; \
	echo "netlist-smoke-fault: the fault at $(NETLIST_FAULT_NET) was caught:"; \
	grep '$(NETLIST_FAULT_CHECK)' $(NETLIST_LOGS)/netlist_fault.log | cut -c1-160
