# FFT unit tests, run from the repository root:
#   make -f tb/fft/fft.mk fft-test

FFT_BUILD ?= build/corr/fft
FFT_WRAP ?= fpga
FFT_SEED ?= 1
FFT_FRAMES ?= 8
# One compile job per Verilator build when make runs jobs side by side
FFT_JOBS ?= $(if $(filter -j%,$(MAKEFLAGS)),1,8)
FFT_GEN_DIR ?= $(CURDIR)/rtl/gen

FFT_RTL = rtl/engine/fft/files.f rtl/wrap/$(FFT_WRAP)/capraia_ram_1r1w.sv rtl/wrap/$(FFT_WRAP)/capraia_rom.sv
FFT_SOURCES = $(wildcard rtl/engine/fft/*.sv) rtl/engine/capraia_defines.svh tb/fft/tb_fft.sv
FFT_VERILATOR = verilator --binary --timing -Wall -j $(FFT_JOBS) --top-module tb_fft \
  +define+CAPRAIA_GEN_DIR=\"$(FFT_GEN_DIR)\" -f $(FFT_RTL) tb/fft/tb_fft.sv

fft64_PARAMS = -GN=64 -GINVERSE=0 -GTWIDDLE_PREFIX='"chan_twiddle_s"'
fft2048_PARAMS = -GN=2048 -GINVERSE=0
ifft2048_PARAMS = -GN=2048 -GINVERSE=1

# Cycles before the reset that interrupts the second run
fft64_RESET = 150
fft2048_RESET = 3000
ifft2048_RESET = 3000

FFT_KINDS = fft64 fft2048 ifft2048

.PHONY: fft-test fft-lint $(addprefix fft-test-,$(FFT_KINDS))

fft-test: $(addprefix fft-test-,$(FFT_KINDS))

$(FFT_BUILD)/$(FFT_WRAP)/%/tb_fft: $(FFT_SOURCES)
	@echo "fft: building $* testbench with the $(FFT_WRAP) wrappers"
	@mkdir -p $(@D)
	$(FFT_VERILATOR) $($*_PARAMS) --Mdir $(@D) -o tb_fft > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

$(addprefix fft-test-,$(FFT_KINDS)): fft-test-%: $(FFT_BUILD)/$(FFT_WRAP)/%/tb_fft
	@echo "fft: $* vectors, seed $(FFT_SEED)"
	rm -rf $(FFT_BUILD)/vectors/$*
	python3 -m model.vectors $* --seed $(FFT_SEED) --frames $(FFT_FRAMES) --out $(FFT_BUILD)/vectors/$*
	$(FFT_BUILD)/$(FFT_WRAP)/$*/tb_fft +vectors=$(FFT_BUILD)/vectors/$* +seed=$(FFT_SEED)
	@echo "fft: $* again after a reset in mid-frame, without stalls"
	$(FFT_BUILD)/$(FFT_WRAP)/$*/tb_fft +vectors=$(FFT_BUILD)/vectors/$* +seed=$(FFT_SEED) +reset_after=$($*_RESET) \
	  +gaps=0 +holds=0
	@echo "fft: $* without shifts, so that most frames overflow"
	rm -rf $(FFT_BUILD)/vectors/$*_unshifted
	python3 -m model.vectors $* --seed $(FFT_SEED) --frames 12 --sched 0 --out $(FFT_BUILD)/vectors/$*_unshifted
	$(FFT_BUILD)/$(FFT_WRAP)/$*/tb_fft +vectors=$(FFT_BUILD)/vectors/$*_unshifted +seed=$(FFT_SEED)

fft-lint:
	@for wrap in fpga asic; do for top in capraia_fft_dif capraia_fft_dit_inv; do for n in 64 2048; do \
	  echo "fft: lint $$top N=$$n with the $$wrap wrappers"; \
	  verilator --lint-only -Wall --top-module $$top -GN=$$n -f rtl/engine/fft/files.f \
	    rtl/wrap/$$wrap/capraia_ram_1r1w.sv rtl/wrap/$$wrap/capraia_rom.sv || exit 1; \
	done; done; done
