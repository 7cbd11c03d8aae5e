# Band datapath and snapshot testbenches, run from the repository root:
#   make -f tb/band.mk band-test    lint and every testbench
#   make -f tb/band.mk band-ooc     out-of-context synthesis, place and route

BAND_BUILD ?= build/band
BAND_WRAP ?= fpga
BAND_SEED ?= 1
# One compile job per Verilator build when make runs jobs side by side
BAND_JOBS ?= $(if $(filter -j%,$(MAKEFLAGS)),1,8)
BAND_GEN_DIR ?= $(CURDIR)/rtl/gen

BAND_COMMON = tb/chan/lint.vlt rtl/engine/capraia_pkg.sv rtl/gen/capraia_tables_pkg.sv \
  rtl/wrap/$(BAND_WRAP)/capraia_ram_1r1w.sv rtl/wrap/$(BAND_WRAP)/capraia_rom.sv
BAND_GATE = rtl/wrap/$(BAND_WRAP)/capraia_clock_gate.sv
BAND_CHAIN = $(BAND_COMMON) -f rtl/engine/fft/files.f -f rtl/engine/chan/files.f -f rtl/engine/slot/files.f
BAND_SNAP = $(BAND_COMMON) -f rtl/engine/snap/files.f
BAND_SOURCES = $(wildcard rtl/engine/fft/*.sv rtl/engine/chan/*.sv rtl/engine/slot/*.sv rtl/engine/snap/*.sv) \
  $(wildcard rtl/engine/*/files.f) rtl/engine/capraia_pkg.sv rtl/engine/capraia_defines.svh tb/chan/lint.vlt
BAND_VERILATOR = verilator --binary --timing -Wall -j $(BAND_JOBS) +incdir+rtl/engine \
  +define+CAPRAIA_GEN_DIR=\"$(BAND_GEN_DIR)\"
BAND_BIN = $(BAND_BUILD)/$(BAND_WRAP)

.PHONY: band-test band-lint band-gen band-ooc band-test-chan band-test-slot band-test-snap band-test-band \
  band-test-negative

band-test: band-lint band-test-chan band-test-slot band-test-snap band-test-band band-test-negative
	@echo "band: every testbench passed with the $(BAND_WRAP) wrappers"

# Generated tables
band-gen:
	@[ -e rtl/gen/chan_proto_branch.mem ] || { echo "band: rtl/gen/chan_proto_branch.mem is missing, run python3 -m model.gen_tables"; exit 1; }

band-lint:
	@for wrap in fpga asic; do \
	  echo "band: lint capraia_band L1 and L2 with the $$wrap wrappers"; \
	  for band in 0 1; do \
	    verilator --lint-only -Wall +incdir+rtl/engine --top-module capraia_band -GBAND=$$band \
	      $(subst $(BAND_WRAP),$$wrap,$(BAND_CHAIN)) || exit 1; \
	  done; \
	  echo "band: lint capraia_snapshot_array with the $$wrap wrappers"; \
	  verilator --lint-only -Wall +incdir+rtl/engine --top-module capraia_snapshot_array \
	    $(subst $(BAND_WRAP),$$wrap,$(BAND_SNAP)) || exit 1; \
	done

# Testbench binaries
$(BAND_BIN)/chan/tb_chan: $(BAND_SOURCES) tb/chan/tb_chan.sv
	@echo "band: building tb_chan with the $(BAND_WRAP) wrappers"
	@mkdir -p $(@D)
	@$(BAND_VERILATOR) --top-module tb_chan $(BAND_CHAIN) $(BAND_GATE) tb/chan/tb_chan.sv --Mdir $(@D) -o tb_chan \
	  > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

$(BAND_BIN)/slot%/tb_slot: $(BAND_SOURCES) tb/slot/tb_slot.sv
	@echo "band: building tb_slot for band $* with the $(BAND_WRAP) wrappers"
	@mkdir -p $(@D)
	@$(BAND_VERILATOR) --top-module tb_slot -GBAND=$* $(BAND_CHAIN) $(BAND_GATE) tb/slot/tb_slot.sv --Mdir $(@D) -o tb_slot \
	  > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

$(BAND_BIN)/band%/tb_band: $(BAND_SOURCES) tb/slot/tb_band.sv
	@echo "band: building tb_band for band $* with the $(BAND_WRAP) wrappers"
	@mkdir -p $(@D)
	@$(BAND_VERILATOR) --top-module tb_band -GBAND=$* $(BAND_CHAIN) tb/slot/tb_band.sv --Mdir $(@D) -o tb_band \
	  > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

$(BAND_BIN)/snap/tb_snap: $(BAND_SOURCES) tb/snap/tb_snap.sv
	@echo "band: building tb_snap with the $(BAND_WRAP) wrappers"
	@mkdir -p $(@D)
	@$(BAND_VERILATOR) --top-module tb_snap $(BAND_SNAP) tb/snap/tb_snap.sv --Mdir $(@D) -o tb_snap \
	  > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

# Channelizer: L1 at 2 samples per 3 cycles with gated cycles and a restart
# inside a block, L2 at 28 samples per 54 cycles with a reset and a restart,
# and a saturating schedule at one sample per cycle
band-test-chan: $(BAND_BIN)/chan/tb_chan band-gen
	@echo "band: channelizer L1, seed $(BAND_SEED)"
	@rm -rf $(BAND_BUILD)/vectors/chan_l1
	python3 -m model.vectors chan --band L1 --seed $(BAND_SEED) --frames 2 --out $(BAND_BUILD)/vectors/chan_l1
	$< +vectors=$(BAND_BUILD)/vectors/chan_l1 +pace_num=2 +pace_den=3 +holds=5 +restart_after=2500 +seed=$(BAND_SEED)
	@echo "band: channelizer L2, seed $(BAND_SEED)"
	@rm -rf $(BAND_BUILD)/vectors/chan_l2
	python3 -m model.vectors chan --band L2 --seed $(BAND_SEED) --frames 2 --out $(BAND_BUILD)/vectors/chan_l2
	$< +vectors=$(BAND_BUILD)/vectors/chan_l2 +pace_num=28 +pace_den=54 +reset_after=1000 +restart_after=700 \
	  +seed=$(BAND_SEED)
	@echo "band: channelizer L1 with schedule 0, seed $(BAND_SEED)"
	@rm -rf $(BAND_BUILD)/vectors/chan_sat
	python3 -m model.vectors chan --band L1 --sched 0 --seed $(BAND_SEED) --frames 1 --out $(BAND_BUILD)/vectors/chan_sat
	$< +vectors=$(BAND_BUILD)/vectors/chan_sat +seed=$(BAND_SEED)

# Slot processor and capture: 10,240 outputs per slot at the real-time frame
# rate, L1 with gated cycles
band-test-slot: $(BAND_BIN)/slot0/tb_slot $(BAND_BIN)/slot1/tb_slot band-gen
	@for band in 0 1; do \
	  echo "band: slot processor band $$band, seed $(BAND_SEED)"; \
	  rm -rf $(BAND_BUILD)/vectors/slot$$band; \
	  python3 -m model.vectors slot --band L$$((band + 1)) --seed $(BAND_SEED) --frames 5 \
	    --out $(BAND_BUILD)/vectors/slot$$band || exit 1; \
	  $(BAND_BIN)/slot$$band/tb_slot +vectors=$(BAND_BUILD)/vectors/slot$$band +holds=$$((10 - 10 * band)) \
	    +seed=$(BAND_SEED) || exit 1; \
	done

# Whole band at the worst-case input rate, every slot on the same delay, with
# a capture checked against the model
band-test-band: $(BAND_BIN)/band0/tb_band $(BAND_BIN)/band1/tb_band band-gen
	@for band in 0 1; do \
	  echo "band: band $$band at the real-time input rate, seed $(BAND_SEED)"; \
	  rm -rf $(BAND_BUILD)/vectors/band$$band; \
	  PYTHONPATH=$(CURDIR) python3 tb/slot/band_vectors.py --band L$$((band + 1)) --seed $(BAND_SEED) \
	    --out $(BAND_BUILD)/vectors/band$$band || exit 1; \
	done
	$(BAND_BIN)/band0/tb_band +vectors=$(BAND_BUILD)/vectors/band0 +pace_num=2 +pace_den=3 +seed=$(BAND_SEED)
	$(BAND_BIN)/band1/tb_band +vectors=$(BAND_BUILD)/vectors/band1 +pace_num=28 +pace_den=54 +seed=$(BAND_SEED)

# Snapshot array: requantizer at every gain, read tree latency
band-test-snap: $(BAND_BIN)/snap/tb_snap
	@echo "band: snapshot array, seed $(BAND_SEED)"
	@rm -rf $(BAND_BUILD)/vectors/snap
	PYTHONPATH=$(CURDIR) python3 tb/snap/requant_vectors.py --seed $(BAND_SEED) --out $(BAND_BUILD)/vectors/snap
	$< +vectors=$(BAND_BUILD)/vectors/snap +seed=$(BAND_SEED)

# Each testbench must fail on a corrupted vector and on a missing file
BAND_NEGATIVE = $(BAND_BUILD)/negative

# Wait for the passing runs, which write the vectors that this copies
band-test-negative: band-test-chan band-test-slot band-test-band band-test-snap
	@rm -rf $(BAND_NEGATIVE)
	@mkdir -p $(BAND_NEGATIVE)
	@for case in chan_l1:out.txt:4:tb_chan:chan slot0:out.txt:4:tb_slot:slot0 band0:snap.txt:4:tb_band:band0 \
	    snap:requant.txt:4:tb_snap:snap; do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  [ -d $(BAND_BUILD)/vectors/$$1 ] || { echo "band: vectors $$1 are missing, run band-test first"; exit 1; }; \
	  cp -r $(BAND_BUILD)/vectors/$$1 $(BAND_NEGATIVE)/$$1; \
	  awk -v column=$$3 'NR == 200 { $$column = $$column + 1 } { print }' $(BAND_BUILD)/vectors/$$1/$$2 \
	    > $(BAND_NEGATIVE)/$$1/$$2; \
	  echo "band: $$4 with line 200 of $$2 changed must fail"; \
	  if $(BAND_BIN)/$$5/$$4 +vectors=$(BAND_NEGATIVE)/$$1 +pace_num=2 +pace_den=3 > $(BAND_NEGATIVE)/$$1.log 2>&1; then \
	    echo "band: $$4 passed a corrupted $$2"; exit 1; fi; \
	  grep -m 1 "FAIL\|Fatal" $(BAND_NEGATIVE)/$$1.log; \
	  rm $(BAND_NEGATIVE)/$$1/$$2; \
	  echo "band: $$4 without $$2 must fail"; \
	  if $(BAND_BIN)/$$5/$$4 +vectors=$(BAND_NEGATIVE)/$$1 +pace_num=2 +pace_den=3 > $(BAND_NEGATIVE)/$$1.log 2>&1; then \
	    echo "band: $$4 passed without $$2"; exit 1; fi; \
	  grep -m 1 "FAIL\|Fatal" $(BAND_NEGATIVE)/$$1.log; \
	done
	@echo "band: every testbench failed on its corrupted and missing vectors"

# Out-of-context runs, outside CI: capraia_band for L1 and L2 on each seed of
# BAND_OOC_SEEDS, side by side under make -j, and the snapshot array, each
# placed and routed alone at 72 MHz, a third above the engine clock. A run
# past BAND_OOC_TIMEOUT seconds fails. The static placer does not finish the
# snapshot array alone, so BAND_SNAPSHOT_PLACER=heap gives its figures.
BAND_OOC = $(BAND_BUILD)/ooc
BAND_READ = read_slang -D CAPRAIA_GEN_DIR=\"$(BAND_GEN_DIR)\" -I rtl/engine rtl/engine/capraia_pkg.sv \
  rtl/gen/capraia_tables_pkg.sv rtl/wrap/fpga/capraia_ram_1r1w.sv rtl/wrap/fpga/capraia_rom.sv
BAND_OOC_TIMEOUT ?= 1800
BAND_OOC_SEEDS ?= 1 2
BAND_OOC_PLACER ?= static
BAND_SNAPSHOT_PLACER ?= static
BAND_NEXTPNR = timeout $(BAND_OOC_TIMEOUT) nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 72
BAND_OOC_RUNS = $(foreach band,0 1,$(foreach seed,$(BAND_OOC_SEEDS),$(BAND_OOC)/pnr_band$(band)_seed$(seed).log))

.PHONY: band-ooc-band band-ooc-snapshot

band-ooc: band-ooc-band band-ooc-snapshot

band-ooc-band: $(BAND_OOC_RUNS)
	@for log in $(BAND_OOC_RUNS); do \
	  echo "band: $$(basename $$log .log)"; \
	  grep -E "Max frequency for clock|TRELLIS_COMB:|MULT18X18D:|DP16KD:|TRELLIS_FF:" $$log | tail -n 5; \
	done

$(BAND_OOC)/band%.json: $(BAND_SOURCES) | band-gen
	@mkdir -p $(@D)
	@echo "band: synthesizing capraia_band for band $*"
	yosys -q -l $(BAND_OOC)/synth_band$*.log -p "$(BAND_READ) -f rtl/engine/fft/files.f \
	  -f rtl/engine/chan/files.f -f rtl/engine/slot/files.f --top capraia_band -G BAND=$*; \
	  synth_ecp5 -nowidelut -top capraia_band -json $@.tmp; \
	  tee -q -o $(BAND_OOC)/stat_band$*.txt stat"
	@mv $@.tmp $@

# Place and route one band on one seed
define BAND_OOC_RUN
$(BAND_OOC)/pnr_band$(1)_seed$(2).log: $(BAND_OOC)/band$(1).json
	@echo "band: placing and routing band $(1), seed $(2), $(BAND_OOC_PLACER) placer"
	@rm -f $$@
	@$(BAND_NEXTPNR) --placer $(BAND_OOC_PLACER) --seed $(2) --json $$< \
	  --report $(BAND_OOC)/report_band$(1)_seed$(2).json -l $$@.tmp > /dev/null 2>&1 \
	  || { tail -n 20 $$@.tmp; echo "band: band $(1), seed $(2) FAILED"; exit 1; }
	@grep -q "Max frequency for clock" $$@.tmp || { echo "band: no Fmax in $$@.tmp"; exit 1; }
	@grep "Max frequency for clock" $$@.tmp | tail -n 1 | grep -q "PASS at" \
	  || { grep "Max frequency for clock" $$@.tmp | tail -n 1; echo "band: band $(1), seed $(2) missed its target"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach band,0 1,$(foreach seed,$(BAND_OOC_SEEDS),$(eval $(call BAND_OOC_RUN,$(band),$(seed)))))

band-ooc-snapshot: band-gen
	@mkdir -p $(BAND_OOC)
	@echo "band: synthesizing capraia_snapshot_array"
	yosys -q -l $(BAND_OOC)/synth_snapshot.log -p "$(BAND_READ) -f rtl/engine/snap/files.f \
	  --top capraia_snapshot_array; synth_ecp5 -nowidelut -top capraia_snapshot_array \
	  -json $(BAND_OOC)/snapshot.json; tee -q -o $(BAND_OOC)/stat_snapshot.txt stat"
	@echo "band: placing and routing capraia_snapshot_array"
	$(BAND_NEXTPNR) --placer $(BAND_SNAPSHOT_PLACER) --json $(BAND_OOC)/snapshot.json --report $(BAND_OOC)/report_snapshot.json \
	  -l $(BAND_OOC)/pnr_snapshot.log > /dev/null 2>&1 || (tail -n 20 $(BAND_OOC)/pnr_snapshot.log; exit 1)
	@grep -E "Max frequency for clock|TRELLIS_COMB:|MULT18X18D:|DP16KD:|TRELLIS_FF:" $(BAND_OOC)/pnr_snapshot.log \
	  | tail -n 5
