# Line coverage of the RTL

## Release 3.0

`make coverage COVERAGE_JOBS=4` was run in the working tree on the RTL of commit efaaee5, the release 3.0 commit, beside its release run. 93 runs wrote coverage files, and the top-level figure merges the 36 top-level files alone with `verilator_coverage` and `tb/coverage_report.py`. Against release 2.0 the RTL adds the trace's break marks and numbering, the FIFO link handshake, the speed bridges' synchronized running level and stale-entry drop, the receivers' synchronous reset, the one-hot EPOCH_ALIGN count, the gated ASIC divider and the correlator's multiplier rewrites. The engine testbenches now include `engine-bodies`, whose ASIC-body run covers the ASIC wrappers that it uses.

| Figure | All CI testbenches | Top-level testbench alone |
|---|---|---|
| RTL lines hit | 3,560 of 3,633 in 44 files, 98.0% | 3,518 of 3,613 in 40 files, 97.4% |
| Branch points, counted in each instance | 12,784 of 14,584, 87.7% | 2,116 of 2,360, 89.7% |
| Line points, counted in each instance | 8,590 of 9,041, 95.0% | 1,456 of 1,530, 95.2% |

| Unit | All, lines hit | All, % | Top level, lines hit | Top level, % |
|---|---|---|---|---|
| `rtl/engine/corr` | 303 of 303 | 100.0 | 303 of 303 | 100.0 |
| `rtl/engine/fft` | 306 of 306 | 100.0 | 306 of 306 | 100.0 |
| `rtl/engine/ctrl` | 757 of 769 | 98.4 | 747 of 769 | 97.1 |
| `rtl/proto` | 832 of 889 | 93.6 | 826 of 889 | 92.9 |
| `rtl/proto/trace` | 730 of 732 | 99.7 | 724 of 732 | 98.9 |
| `rtl/wrap/asic` | 20 of 20 | 100.0 | not simulated | |

The least covered file is still the receiver (85.0%, 84.4% at the top level), for the reasons given below. The trace packer, 84.3% in release 2.0, is now 100% in all testbenches and 97.7% at the top level, and two lines of the SDRAM controller are the only trace lines that no testbench reaches. The top-level break recordings of `make top-trace-breaks` are not among the coverage runs.

## Release 2.0

`make coverage COVERAGE_JOBS=3` was run on a clean clone of commit 71974f7, the release 2.0 commit, beside its release run. 88 runs wrote coverage files, the same set as on e8557ea, and the top-level figure merges the 35 top-level files alone with `verilator_coverage` and `tb/coverage_report.py`. The release commit adds the copies of the high-fanout enables, the requantizer split, the peak reset and the registered slot-word writes.

| Figure | All CI testbenches | Top-level testbench alone |
|---|---|---|
| RTL lines hit | 3,326 of 3,418 in 44 files, 97.3% | 3,293 of 3,401 in 40 files, 96.8% |
| Branch points, counted in each instance | 10,708 of 12,214, 87.7% | 2,033 of 2,272, 89.5% |
| Line points, counted in each instance | 7,158 of 7,575, 94.5% | 1,373 of 1,451, 94.6% |

| Unit | All, lines hit | All, % | Top level, lines hit | Top level, % |
|---|---|---|---|---|
| `rtl/engine/corr` | 302 of 302 | 100.0 | 302 of 302 | 100.0 |
| `rtl/engine/ctrl` | 743 of 755 | 98.4 | 733 of 755 | 97.1 |
| `capraia_scheduler.sv` | 208 of 214 | 97.2 | 208 of 214 | 97.2 |
| `capraia_registers.sv` | 416 of 420 | 99.0 | 406 of 420 | 96.7 |
| `rtl/engine/slot` | 291 of 293 | 99.3 | 291 of 293 | 99.3 |
| `rtl/engine/snap` | 103 of 103 | 100.0 | 103 of 103 | 100.0 |

The least covered files are the trace packer (84.3%, 83.3% at the top level) and the receiver (84.8%, 84.2%), for the reasons given below. The scheduler misses six lines, as many as on e8557ea.

## With the reacquisition mode

`make coverage COVERAGE_JOBS=8` was run on a clean clone of commit e8557ea, whose RTL holds the reacquisition mode, the epoch-wrap fix and the host bridge's NOT_READY. 88 runs wrote coverage files: the CI testbenches with the engine's reacquisition testbench on both wrapper bodies and 35 top-level runs (`top-short`, the 27 directed tests of CI with the ten reacquisition, wrap and engine-reset tests, and the trace tests). `tb_host_bridge`, which fails as listed (known issue 16), and the planted-flag run of the reacquisition testbench, which must fail, wrote none. The top-level figure merges the 35 top-level files alone with `verilator_coverage` and `tb/coverage_report.py`.

| Figure | All CI testbenches | Top-level testbench alone |
|---|---|---|
| RTL lines hit | 3,282 of 3,374 in 44 files, 97.3% | 3,249 of 3,357 in 40 files, 96.8% |
| Branch points, counted in each instance | 10,495 of 11,996, 87.5% | 1,991 of 2,230, 89.3% |
| Line points, counted in each instance | 7,040 of 7,459, 94.4% | 1,351 of 1,429, 94.5% |

| Unit | All, lines hit | All, % | Top level, lines hit | Top level, % |
|---|---|---|---|---|
| `rtl/engine/corr` (correlator with the window qualifier) | 293 of 293 | 100.0 | 293 of 293 | 100.0 |
| `rtl/engine/ctrl` | 712 of 724 | 98.3 | 702 of 724 | 97.0 |
| `capraia_scheduler.sv` | 208 of 214 | 97.2 | 208 of 214 | 97.2 |
| `capraia_registers.sv` | 401 of 405 | 99.0 | 391 of 405 | 96.5 |
| `capraia_host_bridge.sv` | 338 of 345 | 98.0 | 338 of 345 | 98.0 |

The scheduler lines that no run reaches are an abort during the recapture wait (four lines) and the default branch of its state machine. The register file misses only the default branches of its two state machines in the CI testbenches. The least covered files are again the trace packer (83.3% at the top level) and the receiver (84.2%), for the reasons below.

The release needs the testbenches to cover 90% of the RTL's lines. `make coverage` builds every CI testbench with Verilator `--coverage-line`, runs it exactly as CI does, merges the coverage files of all runs with `verilator_coverage` and sums the lines of `rtl/`. It is not part of `make ci`. You can repeat it from the repository root:

```
make coverage COVERAGE_BUILD=build/coverage COVERAGE_JOBS=2
```

`tb/coverage_verilator.sh` stands in for `verilator` on the path of the CI targets. It adds `--coverage-line`, holds each compile to one job, and replaces each built model with a script that gives every run its own coverage file. The CI recipes themselves are unchanged. Runs that are meant to fail (the corrupted-vector runs of `band-test` and the corrupted-word run of `trace-test`) stop in `$fatal` and write no coverage file, so they count for nothing.

A line here is a source line that holds at least one Verilator line or branch coverage point, and it counts as hit when any of its points was hit in any instance of any run. Verilator places points only in procedural code, so continuous assignments, instances and declarations are not counted. The report also gives the points themselves counted in each instance, where a branch that one parameter setting cannot take counts as missed.

## Release 1.0

`make coverage COVERAGE_BUILD=... COVERAGE_JOBS=6` was run on a clean clone of commit 20f0b31, whose RTL is the RTL of release 1.0 (no RTL file changes after commit 6b72667). Every CI testbench step passed, including the 18 overflow cases of `engine-test`, the eye tests of `proto-test`, `top-short`, the 17 directed tests and the seven trace tests of CI; 78 runs wrote coverage files, and the run took 49 minutes with six jobs while other work shared the machine.

The top-level testbench's own figure merges only its 26 runs (`top-short`, the directed tests and the trace tests), with `verilator_coverage` and `tb/coverage_report.py` as in the recipe:

| Figure | All CI testbenches | Top-level testbench alone |
|---|---|---|
| RTL lines hit | 3,086 of 3,176 in 44 files, 97.2% | 3,036 of 3,159 in 40 files, 96.1% |
| Branch points, counted in each instance | 8,855 of 10,034, 88.2% | 1,925 of 2,168, 88.8% |
| Line points, counted in each instance | 5,906 of 6,247, 94.5% | 1,302 of 1,383, 94.1% |

| Unit | All, lines hit | All, % | Top level, lines hit | Top level, % |
|---|---|---|---|---|
| `rtl/engine` | 26 of 26 | 100.0 | 26 of 26 | 100.0 |
| `rtl/engine/chan` | 161 of 161 | 100.0 | 161 of 161 | 100.0 |
| `rtl/engine/corr` | 256 of 256 | 100.0 | 256 of 256 | 100.0 |
| `rtl/engine/ctrl` | 597 of 609 | 98.0 | 572 of 609 | 93.9 |
| `rtl/engine/fft` | 285 of 285 | 100.0 | 285 of 285 | 100.0 |
| `rtl/engine/slot` | 286 of 288 | 99.3 | 286 of 288 | 99.3 |
| `rtl/engine/snap` | 104 of 104 | 100.0 | 104 of 104 | 100.0 |
| `rtl/proto` | 777 of 834 | 93.2 | 771 of 834 | 92.4 |
| `rtl/proto/trace` | 552 of 571 | 96.7 | 550 of 571 | 96.3 |
| `rtl/wrap/asic` | 17 of 17 | 100.0 | not built | |
| `rtl/wrap/fpga` | 25 of 25 | 100.0 | 25 of 25 | 100.0 |

The least covered files are the trace packer (84.3%, the owed epoch header and the spare sample register used when the first sample after a gap carries an epoch mark, which no CI test produces) and the receiver (84.8%, the table-building functions that run at elaboration and the restarts of training on a pair with no eye). The top level alone reaches fewer register-file and scheduler lines, which the engine testbench covers. `lost_pulse` now runs in `make full` and was not part of this measurement.

## Rerun with the trace at the top level

`make coverage COVERAGE_BUILD=build/coverage COVERAGE_JOBS=4` was run again on the RTL of commit 118f3ff (receivers with the epoch correction and the phase position, clip bits registered in the snapshot array, the engine reset on a DCCA), with every CI testbench step including `top-trace` and the 18 directed top-level tests. Every test passed, 58 runs wrote coverage files, and the run took 42 minutes with four jobs. The next commit, 5f46c52, changes one port connection of the top level and was not measured.

```
coverage: 44 RTL files, 3047 of 3123 lines hit, 97.6%
coverage: v_branch points counted in each instance, 7448 of 8428 hit, 88.4%
coverage: v_line points counted in each instance, 4899 of 5180 hit, 94.6%
coverage: 97.6% of RTL lines meets the 90% release target
```

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| `rtl/engine` | 26 | 26 | 100.0% |
| `rtl/engine/chan` | 161 | 161 | 100.0% |
| `rtl/engine/corr` | 256 | 256 | 100.0% |
| `rtl/engine/ctrl` | 606 | 594 | 98.0% |
| `rtl/engine/fft` | 285 | 285 | 100.0% |
| `rtl/engine/slot` | 290 | 288 | 99.3% |
| `rtl/engine/snap` | 104 | 104 | 100.0% |
| `rtl/proto` | 828 | 769 | 92.9% |
| `rtl/proto/trace` | 525 | 522 | 99.4% |
| `rtl/wrap/asic` | 17 | 17 | 100.0% |
| `rtl/wrap/fpga` | 25 | 25 | 100.0% |
| Total | 3,123 | 3,047 | 97.6% |

The receiver fell from 94.5% to 84.2% (288 of 342 lines), because most of its missed lines are the functions that build its tables at elaboration, and the phase position added one more. Beyond those, only the restarts of training on a pair with no eye and on a missing frame are missed, as before. The slip on a missing epoch is now reached. The other least covered files miss the same default states and aborts as in the first run below, at shifted line numbers.

## First run

### Tree

The run used commit 0d6ec3a with the uncommitted changes that make the RTL elaborate in Icarus (file-name parameters, `capraia_fft_core`, `capraia_fft_pkg`, the generated package and `capraia_trace_sdram`, see `runs/icarus_top.md`) and the coverage make file and scripts. None of the other uncommitted work in progress at the time (the trace at the top level, CLIP_COUNT, request time-outs, the epoch tests) was in the tree, so its RTL and tests are not measured.

The tests were `fft-test corr-test band-test engine-test proto-test trace-test top-short top-tests`, the testbench steps of `make ci` at that commit. `make coverage` now also runs `top-trace`, which `make ci` gained later, and that target has not been run with coverage. Every test passed (the ten directed top-level tests included), 43 runs wrote coverage files, and the whole run took 37 minutes with two jobs.

### Results

```
coverage: 44 RTL files, 2943 of 2984 lines hit, 98.6%
coverage: v_branch points counted in each instance, 7018 of 7934 hit, 88.5%
coverage: v_line points counted in each instance, 4683 of 4886 hit, 95.8%
coverage: 98.6% of RTL lines meets the 90% release target
```

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| `rtl/engine` | 26 | 26 | 100.0% |
| `rtl/engine/chan` | 161 | 161 | 100.0% |
| `rtl/engine/corr` | 256 | 256 | 100.0% |
| `rtl/engine/ctrl` | 550 | 538 | 97.8% |
| `rtl/engine/fft` | 285 | 285 | 100.0% |
| `rtl/engine/slot` | 290 | 288 | 99.3% |
| `rtl/engine/snap` | 89 | 89 | 100.0% |
| `rtl/proto` | 760 | 737 | 97.0% |
| `rtl/proto/trace` | 525 | 521 | 99.2% |
| `rtl/wrap/asic` | 17 | 17 | 100.0% |
| `rtl/wrap/fpga` | 25 | 25 | 100.0% |
| Total | 2,984 | 2,943 | 98.6% |

The least covered files, with the missed lines:

| File | Lines | Hit | Coverage | Missed lines and reason |
|---|---|---|---|---|
| `rtl/proto/capraia_receiver.sv` | 329 | 311 | 94.5% | 105 to 142 are the functions that build the capture and margin tables, which run only at elaboration. 411 to 412 (no eye found on a pair) and 463 to 464 (no frame found) restart the training, and no test sends a bad training word. 650 is the slip on a missing epoch, which no receiver test reaches. |
| `rtl/engine/ctrl/capraia_scheduler.sv` | 136 | 130 | 95.6% | 203 to 205 and 222 are an abort during a recapture and during a search, which no test issues. 228 to 229 is the default state. |
| `rtl/proto/capraia_host_bridge.sv` | 244 | 239 | 98.0% | 291 to 295 are the returns of `argument_length`. The host bridge testbench sends writes, reads, TRACE_DUMP and an unknown code, so these returns run, and why Verilator reports them unhit was not looked into. |
| `rtl/engine/ctrl/capraia_band_control.sv` | 102 | 100 | 98.0% | 114 to 115, the default state. |
| `rtl/proto/trace/capraia_trace_sdram.sv` | 279 | 275 | 98.6% | 326 and 341 close a write or read burst when its link goes down in mid-burst, 363 is the default state and 439 clamps a burst to its longest length. |
| `rtl/engine/ctrl/capraia_registers.sv` | 312 | 308 | 98.7% | 409 to 410 and 611 to 612, the default states of the access and command machines. |
| `rtl/engine/slot/capraia_slot_processor.sv` | 249 | 247 | 99.2% | 121 to 122, the default state. |
| `rtl/engine/capraia_engine.sv` | 26 | 26 | 100.0% | |
| `rtl/engine/chan/capraia_chan.sv` | 121 | 121 | 100.0% | |
| `rtl/engine/chan/capraia_chan_select.sv` | 30 | 30 | 100.0% | |

## Not counted

Twelve RTL files in the first run, and eleven in the rerun, which no longer has the SDRAM stub, have no coverage point in any run and are left out of the figure. Most hold only declarations, instances and continuous assignments (`capraia_pkg`, `capraia_tables_pkg`, `capraia_fft_dif`, `capraia_fft_dit_inv`, `capraia_band`, both PLL wrappers, `capraia_sdram_stub` and the FPGA clock gate). `capraia_fft_pkg` holds the butterfly requantizer, but Verilator places no point in package functions, so that code is not measured. The ASIC bodies of `capraia_reset_sync` and `capraia_sync2` are never instantiated, because only the prototype uses them and it is built with the FPGA bodies.

Only line and branch points were measured. Toggle and expression coverage, and coverage of the netlist, were not run.

## Check of the check

`tb/coverage_report.py` fails on a figure below the target (`--target 99` gives `coverage: FAIL, 98.6% of RTL lines against the 99% release target` and exit 1), on an unreadable line in its input (exit 1), and on an input with no `rtl/` file (exit 1). `make coverage-report` fails when no run wrote a coverage file, and `make coverage` fails when any test fails. The stand-in for `verilator` stops if it would call itself.
