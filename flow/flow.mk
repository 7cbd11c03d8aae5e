# FPGA flow targets

FLOW_OUT ?= build/flow
export FLOW_OUT
FLOW_STAMP := python3 flow/stamp.py
# The committed seed of release 1.0. Seed 1 met every clock on earlier netlists, but on this one
# router1 was still far from done after 6,000 s in runs G and H, while seed 2 met every clock,
# hold included, in both runs (runs/pnr_capraia_top.md).
SEED ?= 2
SEEDS ?= 1 2 3 4
OOC_SEED ?= 1

# Units are timed alone a third above the 54 MHz engine clock
OOC_FREQ ?= 72
OOC_CORR_TOP ?= capraia_correlator
OOC_BAND_TOP ?= capraia_band

FLOW_RTL := rtl/engine rtl/proto rtl/gen rtl/wrap/fpga

# Generated tables are read from rtl/gen unless CAPRAIA_GEN_DIR names another folder
FLOW_GEN_KEY := --key "gen=$(CAPRAIA_GEN_DIR)"
FLOW_SYNTH_INPUTS := $(FLOW_RTL) flow/synth.sh flow/ecp5_io_cells.v flow/sources.py flow/utilization.py
FLOW_PNR_INPUTS := $(FLOW_OUT)/capraia.json constraints flow/pnr.sh flow/clock_check.py flow/clocks.py \
	flow/clocks.csv flow/crossings_dump.py flow/hold_check.py flow/report.py flow/cdc_check.py flow/placement.py \
	flow/floorplan.py flow/clock_constraints.py flow/io_registers.py flow/nextpnr_netlist.py flow/capture_spread.py

.PHONY: lint synth synth-hierarchy pack pnr pnr-seeds ooc-corr ooc-band cdc-check report faults flow-ci

lint:
	@$(FLOW_STAMP) lint --inputs rtl tb/models flow/lint.sh flow/sources.py flow/lint_waivers.vlt -- flow/lint.sh

synth:
	@$(FLOW_STAMP) synth --inputs $(FLOW_SYNTH_INPUTS) $(FLOW_GEN_KEY) --outputs $(FLOW_OUT)/capraia.json -- flow/synth.sh

synth-hierarchy:
	@$(FLOW_STAMP) synth-hierarchy --inputs $(FLOW_SYNTH_INPUTS) $(FLOW_GEN_KEY) \
		--outputs $(FLOW_OUT)/utilization_hierarchy_capraia.txt -- flow/synth.sh --hierarchy

pack: synth
	@$(FLOW_STAMP) pack --inputs $(FLOW_OUT)/capraia.json constraints flow/pack.sh flow/clock_check.py \
		flow/clocks.py flow/clocks.csv --outputs $(FLOW_OUT)/pack.log -- flow/pack.sh

pnr: synth
	@$(FLOW_STAMP) pnr-seed$(SEED) --inputs $(FLOW_PNR_INPUTS) --key $(SEED) --key "$(PNR_PLACER)" --key "$(PNR_ROUTER)" \
		--outputs $(FLOW_OUT)/report_seed$(SEED).json -- flow/pnr.sh $(SEED)

# Run each seed in its own nextpnr process, since nextpnr places and routes on one core
pnr-seed-%: synth
	@$(FLOW_STAMP) pnr-seed$* --inputs $(FLOW_PNR_INPUTS) --key $* --key "$(PNR_PLACER)" --key "$(PNR_ROUTER)" \
		--outputs $(FLOW_OUT)/report_seed$*.json -- flow/pnr.sh $*

pnr-seeds: synth
	@echo "pnr-seeds: seeds $(SEEDS), time limit $(if $(PNR_TIMEOUT),$(PNR_TIMEOUT),14400) s per run"
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(words $(SEEDS)) \
		$(addprefix pnr-seed-,$(SEEDS)) PNR_TIMEOUT=$(PNR_TIMEOUT) || status=$$?; \
	for seed in $(SEEDS); do \
		echo "== seed $$seed"; \
		python3 flow/report.py $(FLOW_OUT)/report_seed$$seed.json --log $(FLOW_OUT)/pnr_seed$$seed.log \
			--hold $(FLOW_OUT)/hold_seed$$seed.json --sources $(FLOW_OUT)/crossings_seed$$seed.json \
			| grep -E '^  (clk|FAIL|UNCHECKED)|^report:' || echo "seed $$seed: no report"; \
	done; exit $$status

report:
	python3 flow/report.py $(FLOW_OUT)/report_seed$(SEED).json --log $(FLOW_OUT)/pnr_seed$(SEED).log \
		--hold $(FLOW_OUT)/hold_seed$(SEED).json --sources $(FLOW_OUT)/crossings_seed$(SEED).json

cdc-check:
	python3 flow/cdc_check.py $(FLOW_OUT)/crossings_seed$(SEED).json --report $(FLOW_OUT)/report_seed$(SEED).json

# Reset-domain crossings of the synthesized netlist, waivers in constraints/reset_waivers.csv
.PHONY: reset-check
reset-check: synth
	python3 flow/reset_check.py $(FLOW_OUT)/capraia.json --markdown $(FLOW_OUT)/reset_check.md

ooc-corr:
	@$(FLOW_STAMP) ooc-corr --inputs $(FLOW_RTL) flow/ooc.sh flow/ecp5_io_cells.v flow/sources.py flow/utilization.py $(FLOW_GEN_KEY) \
		--key $(OOC_FREQ) --key $(OOC_SEED) --outputs $(FLOW_OUT)/ooc/report_$(OOC_CORR_TOP).json \
		-- flow/ooc.sh $(OOC_CORR_TOP) $(OOC_FREQ) $(OOC_SEED)

ooc-band:
	@$(FLOW_STAMP) ooc-band --inputs $(FLOW_RTL) flow/ooc.sh flow/ecp5_io_cells.v flow/sources.py flow/utilization.py $(FLOW_GEN_KEY) \
		--key $(OOC_FREQ) --key $(OOC_SEED) --outputs $(FLOW_OUT)/ooc/report_$(OOC_BAND_TOP).json \
		-- flow/ooc.sh $(OOC_BAND_TOP) $(OOC_FREQ) $(OOC_SEED)

faults:
	python3 scripts/faults.py run

# Flow steps that CI runs
flow-ci: lint synth synth-hierarchy pack reset-check
