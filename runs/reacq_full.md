# Full-size runs with the reacquisition mode

The full-size targets that the reacquisition mode, the epoch-wrap fix and the host bridge's NOT_READY can change were run once on a clean clone of commit 0c2ad81, with the CI Python packages in a virtual environment under `build/`, on the 15-core machine while place and route run J shared it:

```
make -k -j12 model-test-full engine-overflow-full engine-reacq-full top-full top-tests-full top-reacq-full \
  top-xcheck top-trace-long netlist-smoke netlist-smoke-fault
```

Make ended with status 2 only because the netlist build failed in that run (below), and after the fix of commit b022adb the clone was brought to that commit and `make -j4 netlist-smoke netlist-smoke-fault` ran again on it. The 8,192-row trace run, the planted trace faults and the place and route of `make full` were not part of these runs: the trace RTL is unchanged since release 1.0, and the place and route of the mode is run J of `runs/pnr_capraia_top.md`.

| Target | Outcome | Wall time | Figures |
|---|---|---:|---|
| `model-test-full` | 226 passed | 279 s | every model test, the 42 reacquisition tests and the slow ones included |
| `engine-overflow-full` | passed | | 18 single-stage overflow cases on both wrapper bodies, results and flag vector equal to the model's |
| `engine-reacq-full` | passed | | CI case (447 checks) and long case (28 slots, N = 15, N = 1 and the whole period against the full search, 886 checks) on both wrapper bodies; the wrong expected flag fails |
| `top-full` | 95 passed, 0 failed | 2,521 s | 28 slots x 41 bins, full search, 135.699 ms, the release 1.0 figure, from the CAPTURE write to the last result |
| `top-tests-full` | 8 of 8 passed | 116 to 226 s each | `lost_pulse`, `epoch_phase_1` to `_4`, `epoch_align_1/3/4` |
| `top-reacq-full` | 44 passed, 0 failed | 339 s | 28 slots over 5 bins in reacquisition, last result 20.782 ms after the CAPTURE write (25 ms allowed), every result word against the model |
| `top-xcheck` | 215 passed, 0 failed; the planted unknown failed | | Icarus four-state run |
| `top-trace-long` | 39 passed, 0 failed | 795 s | 64-row trace recording with a full dump |
| `netlist-smoke` | 17 passed, 0 failed | 217 s (build 525 s) | on b022adb; search time 5.536 ms in the netlist run |
| `netlist-smoke-fault` | the planted fault failed 2 checks | 217 s (build 520 s) | on b022adb |

## Netlist build

In the first run both netlist builds failed in the C++ compile of the Verilator model: `'__Vtrigprevexpr_hd0a03ab5__0' was not declared in this scope` and six more of the kind in one generated file. The netlist build splits functions at 5,000 statements, and Verilator 5.046 splits the coroutines of the new reacquisition and wrap tests there, which gives C++ that does not compile (the RTL top-level build splits only past 20,000 for the same reason, `tb/top/top.mk`). The netlist smoke test runs only the `netlist_smoke` test, so commit b022adb leaves the reacquisition and wrap tests out of the netlist build, as the trace tests already were, and the rerun passed.

## Four-state run

Before commit 0c2ad81 Icarus 13 aborted while compiling the RAM wrapper (`rtl/wrap/fpga/capraia_ram_1r1w.sv:18: assert: ../eval_tree.cc:570: failed assertion lv.len() == rv.len()`), on the compare of its new string parameter that chose the block RAM. The parameter is now a bit, and the run above compiled and passed.

## Not run

Line coverage was not measured again. The 8,192-row trace run and the planted trace model and controller faults were not run with the mode.

## CI

`.ci/run` with an empty environment (`env -i PATH=$PATH HOME=/tmp/eh CI=true bash .ci/run`) passed on a clean clone of 4e7ed74 in 597 s, with the reacquisition, wrap and engine-reset tests among the 27 top-level directed tests (183 to 370 s each), `first_access` and `tb_host_bridge` failing as listed, and every other step passing.
