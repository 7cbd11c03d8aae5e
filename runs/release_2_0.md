# Release run of release 2.0

Release 2.0 is commit 71974f7. The release run was `make -k -j12 full PNR_TIMEOUT=5400` once on a clean clone of it, with the CI Python packages in a virtual environment under `build/`, on a 15-core machine, from 01:20 to 03:08 UTC (6,485 s). A line-coverage run (`make coverage COVERAGE_JOBS=3`, niced) shared the machine for its first hour. Make ended with status 2, because `pnr-seeds` failed on seed 4; every other target passed.

| Target | Outcome | Wall time | Figures |
|---|---|---:|---|
| `model-test-full` | 226 passed | 481 s | every model test, the slow ones and the 42 reacquisition tests included |
| `engine-overflow-full` | passed | | 18 single-stage overflow cases on the FPGA and ASIC wrapper bodies, results and flag vector equal to the model's |
| `engine-reacq-full` | passed | | long reacquisition case on both wrapper bodies; the planted wrong window flag failed, as it must |
| `top-full` | 95 passed, 0 failed | 2,727 s | 28 slots x 41 bins, search time 135.699 ms from the CAPTURE write to the last result (0.2 s allowed), as in release 1.0 |
| `top-reacq-full` | 44 passed, 0 failed | 503 s | 28 slots x 5 bins, last result 20.782 ms after the CAPTURE write (25 ms allowed) |
| `top-tests-full` | 8 of 8 passed | 123 to 351 s each | `lost_pulse`, `epoch_phase_1` to `_4`, `epoch_align_1/3/4` |
| `top-xcheck` | 1,643 passed, 0 failed; the planted unknown failed | 848 s | Icarus four-state run with a reacquisition of slots 5 and 19, `runs/icarus_top.md` |
| `top-trace-long` | 39 passed, 0 failed | 993 s | 64-row trace recording with a full dump |
| `trace-model-faults-full` | 0 of 10 model plants and 0 of 5 controller plants missed | | |
| `top-trace-full` | 55 passed, 0 failed | 5,334 s | 8,192 rows, 554 ms simulated, `runs/trace_full.md` |
| `netlist-smoke` | 24 passed, 0 failed | 410 s after the build | full search of two slots (5.536 ms) and a reacquisition of slots 6 and 23 (6.470 ms), every result word against the model |
| `netlist-smoke-fault` | the planted fault at `u_engine.u_correlator.peak[0]` failed the full-search and reacquisition results, as it must | 418 s after the build | |
| `pnr-seeds` | seeds 1, 2 and 3 met every clock and check; seed 4 failed (router1 timed out) | 2,211 to 6,170 s per seed | `runs/pnr_capraia_top.md`, run L |

## What failed and why

- Seed 4 of the place and route stopped in router1 with 19,402 arcs left when the 5,400 s limit ended its routing run. Its placement keeps both bands in the upper half, as the bands region requires, but packs the design into the columns left of X98, like seed 2, which routed with 844 s to spare, while seeds 1 and 3 spread to X105 to X116 and routed in 2,211 and 2,698 s. No floorplan or placer option tried makes HeAP use the right quarter of the die (`runs/pnr_capraia_top.md`, runs K and L). The committed seed is 2, which met every clock, hold included, as did seeds 1 and 3.

## Not run here

Line coverage is measured by `make coverage`, not by `make full`: 97.3% of RTL lines by all CI testbenches and 96.8% by the top level alone on 71974f7 (`runs/coverage.md`). The units changed for the release were timed out of context separately (`runs/ooc_engine_units.md`). The bitstreams were packed and not loaded into a device. `make ci` passed on a clean clone of commit f6a46e2 in 1,576 s with `-j6` while the placement trials and coverage runs shared the machine; commit 71974f7 changes only the floorplan, the generated pin-plan document and a run record after it.
