# Correlator test, lint and out-of-context timing, run from the repository root:
#   make -f tb/corr/corr.mk corr-test

CORR_BUILD ?= build/corr
CORR_WRAP ?= fpga
# One compile job per Verilator build when make runs jobs side by side
CORR_JOBS ?= $(if $(filter -j%,$(MAKEFLAGS)),1,8)
CORR_SEED_A ?= 1
CORR_SEED_B ?= 2
CORR_BINS_A ?= 3
CORR_BINS_B ?= 2
CORR_SLOT_A ?= 3
CORR_SLOT_B ?= 20
CORR_START_DELAY ?= 1234
CORR_READ_LATENCY ?= 4
CORR_FREQ ?= 72
CORR_SEED ?= 1
CORR_GEN_DIR ?= $(CURDIR)/rtl/gen

CORR_WRAPPERS = rtl/wrap/$(CORR_WRAP)/capraia_ram_1r1w.sv rtl/wrap/$(CORR_WRAP)/capraia_rom.sv
CORR_SOURCES = $(wildcard rtl/engine/fft/*.sv rtl/engine/corr/*.sv) rtl/engine/capraia_defines.svh tb/corr/tb_corr.sv
CORR_TB = $(CORR_BUILD)/$(CORR_WRAP)/latency$(CORR_READ_LATENCY)/tb_corr

.PHONY: corr-test corr-test-plain corr-test-flags corr-vectors corr-lint corr-synth corr-pnr corr-ooc

$(CORR_TB): $(CORR_SOURCES)
	@echo "corr: building testbench with the $(CORR_WRAP) wrappers, read latency $(CORR_READ_LATENCY)"
	@mkdir -p $(@D)
	verilator --binary --timing -Wall -j $(CORR_JOBS) --top-module tb_corr -GSNAP_READ_LATENCY=$(CORR_READ_LATENCY) \
	  +define+CAPRAIA_GEN_DIR=\"$(CORR_GEN_DIR)\" -f rtl/engine/corr/files.f $(CORR_WRAPPERS) tb/corr/tb_corr.sv \
	  --Mdir $(@D) -o tb_corr > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

corr-vectors:
	@echo "corr: model vectors, seeds $(CORR_SEED_A) and $(CORR_SEED_B), and a saturating case"
	rm -rf $(CORR_BUILD)/vectors/corr_a $(CORR_BUILD)/vectors/corr_b $(CORR_BUILD)/vectors/stress
	python3 -m model.vectors corr --seed $(CORR_SEED_A) --bins $(CORR_BINS_A) --out $(CORR_BUILD)/vectors/corr_a
	python3 -m model.vectors corr --seed $(CORR_SEED_B) --bins $(CORR_BINS_B) --out $(CORR_BUILD)/vectors/corr_b
	PYTHONPATH=. python3 tb/corr/stress_case.py --seed $(CORR_SEED_A) --bins 2 --out $(CORR_BUILD)/vectors/stress

corr-test: corr-test-plain corr-test-flags

corr-test-plain: $(CORR_TB) corr-vectors
	@echo "corr: two model cases back to back"
	$(CORR_TB) +case_a=$(CORR_BUILD)/vectors/corr_a +case_b=$(CORR_BUILD)/vectors/corr_b \
	  +slot_a=$(CORR_SLOT_A) +slot_b=$(CORR_SLOT_B) +delay=$(CORR_START_DELAY)

# Run the saturating case before and after a clean one, so that flags must stay with their slot
corr-test-flags: $(CORR_TB) corr-vectors
	@echo "corr: saturating case, then a clean one, after a reset in mid-search"
	$(CORR_TB) +case_a=$(CORR_BUILD)/vectors/stress +case_b=$(CORR_BUILD)/vectors/corr_b \
	  +slot_a=27 +slot_b=0 +delay=0 +reset_after=5000
	@echo "corr: clean case, then a saturating one"
	$(CORR_TB) +case_a=$(CORR_BUILD)/vectors/corr_b +case_b=$(CORR_BUILD)/vectors/stress \
	  +slot_a=14 +slot_b=13 +delay=2047

corr-lint:
	@for wrap in fpga asic; do \
	  echo "corr: lint with the $$wrap wrappers"; \
	  verilator --lint-only -Wall --top-module capraia_correlator -f rtl/engine/corr/files.f \
	    rtl/wrap/$$wrap/capraia_ram_1r1w.sv rtl/wrap/$$wrap/capraia_rom.sv || exit 1; \
	done

corr-synth:
	@echo "corr: synthesizing capraia_correlator"
	@mkdir -p $(CORR_BUILD)
	yosys -q -l $(CORR_BUILD)/synth.log -p "read_slang -D CAPRAIA_GEN_DIR=\"$(CORR_GEN_DIR)\" \
	  -f rtl/engine/corr/files.f rtl/wrap/fpga/capraia_ram_1r1w.sv rtl/wrap/fpga/capraia_rom.sv \
	  --top capraia_correlator; \
	  synth_ecp5 -nowidelut -top capraia_correlator -json $(CORR_BUILD)/corr.json; \
	  tee -o $(CORR_BUILD)/utilization.txt stat"
	@grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|ALU54B" $(CORR_BUILD)/utilization.txt | tail -n 8

corr-pnr:
	@echo "corr: placing and routing out of context at $(CORR_FREQ) MHz, seed $(CORR_SEED)"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq $(CORR_FREQ) \
	  --seed $(CORR_SEED) --json $(CORR_BUILD)/corr.json --report $(CORR_BUILD)/report_seed$(CORR_SEED).json \
	  --log $(CORR_BUILD)/pnr_seed$(CORR_SEED).log --quiet
	@grep -E "Max frequency for clock" $(CORR_BUILD)/pnr_seed$(CORR_SEED).log | tail -n 1
	@python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); f=min(e["achieved"] for e in r["fmax"].values()); \
	  print("corr: Fmax %.2f MHz against %s MHz" % (f, sys.argv[2])); sys.exit(0 if f >= float(sys.argv[2]) else 1)' \
	  $(CORR_BUILD)/report_seed$(CORR_SEED).json $(CORR_FREQ)

corr-ooc: corr-synth corr-pnr
