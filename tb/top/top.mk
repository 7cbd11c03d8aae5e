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
TOP_TB     = tb/top/capraia_top_tb.sv $(wildcard tb/top/*.svh) $(TOP_SDRAM_MODEL)
TOP_SDRAM_MODEL := tb/models/sdram_model.sv
TOP_MODEL  = tb/top/top_case.py $(wildcard model/*.py) $(wildcard rtl/gen/*)
TOP_OBJECTS := tb/top/top_objects.mk

# Lint runs in the flow, so warnings do not stop this build. Small output files keep the long
# test-flow coroutines apart from the design, and $(TOP_OBJECTS) compiles them at -Og. Functions
# are still split only past 20,000 statements, because Verilator 5.046 splits a coroutine at 3,000
# between a fork and its join, and the C++ of that split does not compile.
TOP_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -O3 --x-assign fast --x-initial fast \
  -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module capraia_top_tb -Itb/top \
  +define+CAPRAIA_GEN_DIR=\"$(abspath rtl/gen)\" --output-split 3000 --output-split-cfuncs 20000 \
  -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS -f -MAKEFLAGS $(abspath $(TOP_OBJECTS))

# Both bands restart at the first even epoch after training, epoch 2 in this testbench, so
# these epochs replace those of the shared cases
TOP_RESTART := 2 2
TOP_CAPTURE := 4

# Directed tests of CI. The longer variants run in make full.
TOP_DIRECTED := settings clip_count l1_reset soft_reset clock_stop clock_loss epoch_align overflow_correlator \
  busy overflow_channel epoch_calibrate epoch_unaligned epoch_phase_0 drift first_access protocol late
TOP_DIRECTED_FULL := lost_pulse epoch_phase_1 epoch_phase_2 epoch_phase_3 epoch_phase_4 epoch_align_1 \
  epoch_align_3 epoch_align_4 trigger_clip

# The FT232H model holds RXF# or TXE# high in this share of its cycles
TOP_ARGS_busy := +USB_STALL=20

# Epoch tests. +FE_REFERENCE_DELAY=n makes the front ends see the reference n cycles late, which
# puts the epoch edge at another of the five reference phases of their groups. epoch_align
# moves the epoch back with the calibration that a short run at delay 0 stores.
TOP_EPOCH_TESTS := epoch_calibrate epoch_unaligned epoch_align $(addprefix epoch_align_,1 3 4)
TOP_CALIBRATED := epoch_align $(addprefix epoch_align_,1 3 4)
top_calibration = $(abspath $(TOP_LOGS))/$(1).calibration.txt

$(foreach test,$(TOP_EPOCH_TESTS),$(eval TOP_CASE_$(test) := top_epoch))
$(foreach test,$(TOP_EPOCH_TESTS),$(eval TOP_TIMEOUT_$(test) := 16))
TOP_ARGS_epoch_unaligned := +FE_REFERENCE_DELAY=2
TOP_ARGS_epoch_align := +FE_REFERENCE_DELAY=2 +CALIBRATION=$(call top_calibration,epoch_align)
$(foreach delay,1 3 4,$(eval TOP_TEST_epoch_align_$(delay) := epoch_align))
$(foreach delay,1 3 4,$(eval TOP_ARGS_epoch_align_$(delay) := +FE_REFERENCE_DELAY=$(delay) \
  +CALIBRATION=$(call top_calibration,epoch_align_$(delay))))
$(foreach delay,0 1 2 3 4,$(eval TOP_TEST_epoch_phase_$(delay) := epoch_phase))
$(foreach delay,0 1 2 3 4,$(eval TOP_ARGS_epoch_phase_$(delay) := +FE_REFERENCE_DELAY=$(delay)))
$(foreach delay,0 1 2 3 4,$(eval TOP_TIMEOUT_epoch_phase_$(delay) := 10))

# Tests that fail on the design for a reason in the README known issues are listed in
# tb/top/known_misses.txt with the check that fails. The summary accepts such a test only while it
# fails with that check, and fails when it passes, so the list cannot go stale.

# Overflow flags under host-written schedules, clip counts and host protocol errors
TOP_CASE_overflow_channel := top_overflow_channel
TOP_CASE_overflow_correlator := top_overflow_correlator
TOP_CASE_clip_count := top_clip
TOP_TIMEOUT_overflow_channel := 16
TOP_TIMEOUT_overflow_correlator := 16
TOP_TIMEOUT_clip_count := 20
TOP_TIMEOUT_protocol := 8

# Trace trigger against requantizer clipping, with bridge overflows and a clock loss
TOP_CASE_trigger_clip := top_trigger
TOP_TIMEOUT_trigger_clip := 14

# Cases that the CI runs read
TOP_CI_CASES := ci_short top_directed top_epoch top_overflow_channel top_overflow_correlator top_clip

.PHONY: top-build top-cases top-short top-full top-tests top-tests-full top-xcheck top-xcheck-build

top-build: $(TOP_SIM)

top-cases: $(foreach case,$(TOP_CI_CASES),$(TOP_CASES)/$(case)/meta.txt)

$(TOP_BUILD)/files.f: $(TOP_FILELISTS) | $(TOP_BUILD)
	@echo "top: writing $@"
	@printf '%s\n' $(TOP_DESIGN) > $@

$(TOP_BUILD):
	@mkdir -p $@

# The simulator has no prerequisite that make itself builds, so that a parallel make starts it in
# its first pass instead of after every other job that is ready at the start
$(TOP_SIM): $(TOP_FILELISTS) $(filter-out +%,$(TOP_DESIGN)) $(TOP_TB) $(TOP_OBJECTS)
	@echo "top: building $@"
	@mkdir -p $(TOP_OBJ)
	$(TOP_VERILATOR) -Mdir $(TOP_OBJ) -o capraia_top_tb $(TOP_DESIGN) $(TOP_SDRAM_MODEL) tb/top/capraia_top_tb.sv

# Cases of the added directed tests
$(TOP_CASES)/top_%/meta.txt: tests/cases/top_%.json $(TOP_MODEL)
	python3 tb/top/top_case.py $< --out $(@D)

# Case files from the model
$(TOP_CASES)/ci_short/meta.txt: tests/cases/ci_short.json $(TOP_MODEL)
	python3 tb/top/top_case.py $< --restart $(TOP_RESTART) --capture $(TOP_CAPTURE) --out $(@D)

$(TOP_CASES)/full28/meta.txt: tests/cases/full28.json $(TOP_MODEL)
	python3 tb/top/top_case.py $< --restart $(TOP_RESTART) --capture $(TOP_CAPTURE) --out $(@D)

$(TOP_CASES)/top_directed/meta.txt: tests/cases/top_directed.json $(TOP_MODEL)
	python3 tb/top/top_case.py $< --out $(@D)

# Each run starts in its case directory, where the front-end models find their sample files
top-short: $(TOP_SIM) $(TOP_CASES)/ci_short/meta.txt
	@start=$$(date +%s); cd $(TOP_CASES)/ci_short && timeout 1800 $(abspath $(TOP_SIM)) +TEST=short +TIMEOUT_MS=40; \
	  status=$$?; echo "top-short: exit $$status, wall time $$(( $$(date +%s) - start )) s"; exit $$status

top-full: $(TOP_SIM) $(TOP_CASES)/full28/meta.txt
	cd $(TOP_CASES)/full28 && timeout 14400 $(abspath $(TOP_SIM)) +TEST=full +TIMEOUT_MS=400

# Directed tests run side by side. Each records its outcome and wall time, and the summary fails on
# any failure.
top-test-%: $(TOP_SIM) $(TOP_CASES)/top_directed/meta.txt
	@mkdir -p $(TOP_LOGS)
	@rm -f $(TOP_LOGS)/$*.status
	@{ start=$$(date +%s); $(call top_calibrate,$*) cd $(TOP_CASES)/$(or $(TOP_CASE_$*),top_directed) && \
	   timeout 1800 $(abspath $(TOP_SIM)) +TEST=$(or $(TOP_TEST_$*),$*) +TIMEOUT_MS=$(or $(TOP_TIMEOUT_$*),40) $(TOP_ARGS_$*); \
	   echo $$? > $(abspath $(TOP_LOGS))/$*.status; echo "wall time $$(( $$(date +%s) - start )) s"; } 2>&1 \
	  | tee $(TOP_LOGS)/$*.log | sed -u 's/^/[$*] /'

top-tests: $(addprefix top-test-,$(TOP_DIRECTED))
	@bash tb/top/top_summary.sh top-tests $(TOP_LOGS) $(TOP_DIRECTED)

# Cases of the added tests
$(addprefix top-test-,$(TOP_EPOCH_TESTS)): $(TOP_CASES)/top_epoch/meta.txt
top-test-overflow_channel: $(TOP_CASES)/top_overflow_channel/meta.txt
top-test-overflow_correlator: $(TOP_CASES)/top_overflow_correlator/meta.txt
top-test-clip_count: $(TOP_CASES)/top_clip/meta.txt
top-test-trigger_clip: $(TOP_CASES)/top_trigger/meta.txt

# The epoch_align tests first store their own calibration with a short run at delay 0. The run is
# part of their recipe, because make would start a separate target only in its next pass, after
# every test that is ready now.
top_calibrate = $(if $(filter $(1),$(TOP_CALIBRATED)),( echo "calibration run at delay 0" && \
  cd $(TOP_CASES)/top_epoch && timeout 600 $(abspath $(TOP_SIM)) +TEST=epoch_calibrate +CALIBRATE_ONLY \
  +CALIBRATION=$(call top_calibration,$(1)) +TIMEOUT_MS=4 ) &&)

# Longer variants of the directed tests, outside CI
top-tests-full: $(addprefix top-test-,$(TOP_DIRECTED_FULL))
	@bash tb/top/top_summary.sh top-tests-full $(TOP_LOGS) $(TOP_DIRECTED_FULL)

# Four-state run of the top level: control outputs after reset, register traffic over USB, a
# short trace recording with its dump and a reacquisition of slots 5 and 19. The front-end, FT232H
# and SDRAM models do not run in Icarus 13, so the testbench drives the pins itself.
TOP_XCHECK := $(TOP_BUILD)/xcheck

$(TOP_XCHECK).f: $(TOP_FILELISTS) | $(TOP_BUILD)
	@printf '%s\n' $(filter-out tb/models/fe_model.sv tb/models/ft232h_model.sv,$(TOP_DESIGN)) > $@

# Control outputs are checked for this long at least, and the run goes on until the reacquisition
# captured at epoch 4 has been read back, at about 7,350 us. Icarus runs about 11 us a second.
TOP_XCHECK_US ?= 7000
TOP_XCHECK_TIMEOUT ?= 7200

# Icarus repeats a note for every part-select in an always_comb, so its messages go to a log. CI
# runs the compile alone, because Icarus refuses some constructs that Verilator and Yosys accept.
top-xcheck-build: $(TOP_XCHECK).f
	@echo "top: compiling the four-state run with Icarus, messages in $(TOP_XCHECK)_build.log"
	@rm -f $(TOP_XCHECK).vvp
	@iverilog -g2012 -o $(TOP_XCHECK).vvp -s capraia_top_xcheck_tb \
	  -DCAPRAIA_GEN_DIR=\"$(abspath rtl/gen)\" -c $(TOP_XCHECK).f tb/top/capraia_top_xcheck_tb.sv \
	  > $(TOP_XCHECK)_build.log 2>&1 || { grep -v 'constant selects in always_' $(TOP_XCHECK)_build.log | tail -n 40; \
	  echo "top-xcheck-build: FAILED"; exit 1; }
	@echo "top-xcheck-build: passed"

# The second run plants an unknown on a control output and must fail.
top-xcheck: top-xcheck-build
	@echo "top: four-state run, control outputs checked for $(TOP_XCHECK_US) us, about 11 minutes"
	@rm -f $(TOP_XCHECK).status
	@{ start=$$(date +%s); timeout $(TOP_XCHECK_TIMEOUT) vvp -n $(TOP_XCHECK).vvp +RUN_US=$(TOP_XCHECK_US); echo $$? > $(TOP_XCHECK).status; \
	   echo "wall time $$(( $$(date +%s) - start )) s"; } 2>&1 | tee $(TOP_XCHECK).log
	@[ "$$(cat $(TOP_XCHECK).status)" = 0 ] && grep -q '^[0-9]* passed, 0 failed' $(TOP_XCHECK).log \
	  || { echo "top-xcheck: FAILED (exit $$(cat $(TOP_XCHECK).status), log $(TOP_XCHECK).log)"; exit 1; }
	@echo "top: four-state run with an unknown planted on fe_l1_training_request, which must fail"
	@{ timeout 600 vvp -n $(TOP_XCHECK).vvp +PLANT=control; echo $$? > $(TOP_XCHECK)_plant.status; } \
	  > $(TOP_XCHECK)_plant.log 2>&1
	@[ "$$(cat $(TOP_XCHECK)_plant.status)" != 0 ] && grep -q 'FAIL fe_l1_training_request is x' $(TOP_XCHECK)_plant.log \
	  || { echo "top-xcheck: FAILED, the planted unknown was not reported (log $(TOP_XCHECK)_plant.log)"; exit 1; }
	@echo "top-xcheck: passed, and the planted unknown was reported"

# Trace tests. The testbench builds the top level with an 8-row trace memory, so that both rings
# wrap within about 0.5 ms at full rate. The long recording wraps a 64-row memory (4.1 ms of each
# band) and dumps both rings whole, about 45 ms of prototype time, outside CI.
TOP_TRACE_TESTS := trace_clock_loss trace_meet trace_record trace_triggers trace_resets trace_overflow

# Start order of the top-level runs in CI, longest first across both lists, so that the short runs
# fill the job slots at the end. The order list only orders, and a run missing from it starts later.
TOP_RUN_ORDER := top-test-settings top-short top-test-clip_count top-test-l1_reset top-test-soft_reset \
  top-test-clock_stop top-test-clock_loss top-test-epoch_align top-test-overflow_correlator top-test-busy \
  top-test-overflow_channel top-trace-trace_clock_loss top-trace-trace_meet top-test-epoch_calibrate \
  top-test-epoch_unaligned top-trace-trace_record top-test-epoch_phase_0 top-trace-trace_triggers \
  top-trace-trace_resets top-test-drift top-trace-trace_overflow top-test-first_access top-test-protocol \
  top-test-late
TOP_CI_RUNS = $(filter top-short $(addprefix top-test-,$(TOP_DIRECTED)) $(addprefix top-trace-,$(TOP_TRACE_TESTS)),\
  $(TOP_RUN_ORDER))
TOP_TRACE_ARGS_trace_triggers := +USB_STALL=20
TOP_TRACE_LONG := $(TOP_BUILD)/trace64/obj/capraia_top_tb

.PHONY: top-trace top-trace-long

# Each test records its outcome and wall time, and the summary fails on any failure
top-trace-%: $(TOP_SIM) $(TOP_CASES)/top_directed/meta.txt
	@mkdir -p $(TOP_LOGS)
	@rm -f $(TOP_LOGS)/$*.status
	@{ start=$$(date +%s); cd $(TOP_CASES)/top_directed && \
	   timeout 1200 $(abspath $(TOP_SIM)) +TEST=$* +TIMEOUT_MS=20 $(TOP_TRACE_ARGS_$*); \
	   echo $$? > $(abspath $(TOP_LOGS))/$*.status; echo "wall time $$(( $$(date +%s) - start )) s"; } 2>&1 \
	  | tee $(TOP_LOGS)/$*.log | sed -u 's/^/[$*] /'

top-trace: $(addprefix top-trace-,$(TOP_TRACE_TESTS))
	@failed=0; for test in $(TOP_TRACE_TESTS); do \
	  status=$$(cat $(TOP_LOGS)/$$test.status 2>/dev/null || echo missing); \
	  wall=$$(grep -o 'wall time [0-9]* s' $(TOP_LOGS)/$$test.log 2>/dev/null); \
	  if [ "$$status" = 0 ]; then echo "top-trace: $$test passed ($$wall)"; \
	  else echo "top-trace: $$test FAILED (exit $$status, log $(TOP_LOGS)/$$test.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "top-trace: $$failed of $(words $(TOP_TRACE_TESTS)) failed"; [ $$failed -eq 0 ]

$(TOP_TRACE_LONG): $(TOP_BUILD)/files.f $(filter-out +%,$(TOP_DESIGN)) $(TOP_TB)
	@echo "top: building $@ with 64 trace rows"
	@mkdir -p $(@D)
	$(TOP_VERILATOR) -GTRACE_ROWS=64 -Mdir $(@D) -o capraia_top_tb -f $(TOP_BUILD)/files.f $(TOP_SDRAM_MODEL) \
	  tb/top/capraia_top_tb.sv

top-trace-long: $(TOP_TRACE_LONG) $(TOP_CASES)/top_directed/meta.txt
	@mkdir -p $(TOP_LOGS)
	@cd $(TOP_CASES)/top_directed && bash -o pipefail -c 'timeout 7200 $(abspath $(TOP_TRACE_LONG)) \
	  +TEST=trace_long +TIMEOUT_MS=100 | tee $(abspath $(TOP_LOGS))/trace_long.log'

# Trace recordings across band breaks, on the 64-row build of top-trace-long, so that a ring holds
# the last mark known right before a break and the band's restart. Each writes its rings and its
# expectation into its log folder, and tb/top/trace_break_check.py numbers them with the model's
# dump parser. A test's target fails when the simulation or the checker fails.
TOP_BREAK_CI := clock_stop overflow loss_retrain after_stop stop_held last_epoch
TOP_BREAK_FULL := clock_loss retrain_loss retrain align restart
TOP_BREAK_ARGS ?=
TOP_BREAK_TIMEOUT_MS := 60

.PHONY: top-trace-breaks top-trace-breaks-full top-trace-breaks-plants

top-break-%: $(TOP_TRACE_LONG) $(TOP_CASES)/top_directed/meta.txt
	@mkdir -p $(TOP_LOGS)/trace_break_$*
	@rm -f $(TOP_LOGS)/trace_break_$*.status $(TOP_LOGS)/trace_break_$*/*
	@{ start=$$(date +%s); ( cd $(TOP_CASES)/top_directed && timeout 1800 $(abspath $(TOP_TRACE_LONG)) \
	   +TEST=trace_break_$* +TIMEOUT_MS=$(TOP_BREAK_TIMEOUT_MS) +TRACE_OUT=$(abspath $(TOP_LOGS))/trace_break_$* \
	   $(TOP_BREAK_ARGS) ); status=$$?; echo "simulation: exit $$status, wall time $$(( $$(date +%s) - start )) s"; \
	   PYTHONPATH=$(CURDIR) python3 tb/top/trace_break_check.py $(TOP_LOGS)/trace_break_$* \
	     --case $(TOP_CASES)/top_directed || status=1; \
	   echo $$status > $(abspath $(TOP_LOGS))/trace_break_$*.status; echo "wall time $$(( $$(date +%s) - start )) s"; } \
	  2>&1 | tee $(TOP_LOGS)/trace_break_$*.log | sed -u 's/^/[break_$*] /'
	@[ "$$(cat $(TOP_LOGS)/trace_break_$*.status)" = 0 ] \
	  || { echo "top-break-$*: FAILED (log $(TOP_LOGS)/trace_break_$*.log)"; exit 1; }

top_break_summary = @failed=0; for test in $(1); do \
	  status=$$(cat $(TOP_LOGS)/trace_break_$$test.status 2>/dev/null || echo missing); \
	  wall=$$(grep -o '^wall time [0-9]* s' $(TOP_LOGS)/trace_break_$$test.log 2>/dev/null); \
	  if [ "$$status" = 0 ]; then echo "$(2): trace_break_$$test passed ($$wall)"; \
	  else echo "$(2): trace_break_$$test FAILED (exit $$status)"; failed=$$((failed + 1)); fi; \
	done; echo "$(2): $$failed of $(words $(1)) failed"; [ $$failed -eq 0 ]

top-trace-breaks: $(addprefix top-break-,$(TOP_BREAK_CI)) top-trace-breaks-plants
	$(call top_break_summary,$(TOP_BREAK_CI),top-trace-breaks)

top-trace-breaks-full: $(addprefix top-break-,$(TOP_BREAK_FULL))
	$(call top_break_summary,$(TOP_BREAK_FULL),top-trace-breaks-full)

# Each plant moves one input of the checker, which must then fail
TOP_BREAK_PLANTS := flip span cause mark restart shift trigger missing

top-trace-breaks-plants: top-break-overflow top-break-stop_held
	@for plant in $(TOP_BREAK_PLANTS) gap_epoch; do \
	  test=$$( [ $$plant = gap_epoch ] && echo stop_held || echo overflow ); \
	  if PYTHONPATH=$(CURDIR) python3 tb/top/trace_break_check.py $(TOP_LOGS)/trace_break_$$test \
	       --case $(TOP_CASES)/top_directed --plant $$plant > $(TOP_LOGS)/trace_break_plant_$$plant.log 2>&1; then \
	    echo "top-trace-breaks-plants: plant $$plant on $$test passed the checker"; exit 1; fi; \
	  echo "top-trace-breaks-plants: $$plant on $$test fails: $$(grep -m1 '^FAIL' $(TOP_LOGS)/trace_break_plant_$$plant.log)"; \
	done
