# Release run of release 1.0

Release 1.0 is commit 9a28eca. The release run was `make -k -j12 full PNR_TIMEOUT=5400` once on a clean clone of it, with the CI Python packages in a virtual environment under `build/`, on a 15-core machine, from 11:50 to 13:44 UTC (6,847 s). Make ended with status 2, because `pnr-seeds` failed on seed 1; every other target passed.

| Target | Outcome | Wall time | Figures |
|---|---|---:|---|
| `model-test-full` | 184 passed | 545 s | every model test, the slow ones included |
| `engine-overflow-full` | passed | | 18 single-stage overflow cases on the FPGA and ASIC wrapper bodies, results and flag vector equal to the model's |
| `top-full` | 95 passed, 0 failed | 2,612 s | 28 slots x 41 bins, search time 135.699 ms from the CAPTURE write to the last result (0.2 s allowed) |
| `top-tests-full` | 8 of 8 passed | 257 to 495 s each | `lost_pulse`, `epoch_phase_1` to `_4`, `epoch_align_1/3/4` |
| `top-xcheck` | 215 passed, 0 failed; the planted unknown failed | 598 s | Icarus four-state run, `runs/icarus_top.md` |
| `top-trace-long` | 39 passed, 0 failed | 1,103 s | 64-row trace recording with a full dump |
| `trace-model-faults-full` | 0 of 10 model plants and 0 of 5 controller plants missed | | |
| `top-trace-full` | 55 passed, 0 failed | 4,473 s | 8,192 rows, 554 ms simulated, `runs/trace_full.md` |
| `netlist-smoke` | 17 passed, 0 failed | 268 s after a 630 s build | `runs/netlist_smoke.md`, run C |
| `netlist-smoke-fault` | the planted fault failed the two results, as it must | 265 s after a 634 s build | |
| `pnr-seeds` | seeds 2, 3 and 4 met every clock and check; seed 1 failed (router1 timed out) | 2,732 to 6,308 s per seed | `runs/pnr_capraia_top.md`, run I |

## What failed and why

- Seed 1 of the place and route stops in router1 on this netlist. It had 62,020 arcs left when the 5,400 s limit stopped it, and in run H (commit 8fdf4a3, the same netlist) 54,811 after 10,671 s. The cause was not found. The committed seed is 2, which met every clock in runs G, H and I; seeds 3 and 4 met too.
- A first attempt of the release run on commit 8fdf4a3 failed `netlist-smoke-fault`: both netlist targets wrote the same netlist file at once. Commit b975289 fixed the make rule, and its simulations passed in a partial run on a clean clone (`top-xcheck` 215 passed, `top-full` 135.699 ms, the netlist targets, the directed tests) before commit 9a28eca made seed 2 the committed seed.
- Run G (commit 4c18f7d) was cut off by a machine stop while seeds 1 and 3 were routing.

## Not run here

Line coverage is measured by `make coverage`, not by `make full` (`runs/coverage.md`, RTL of release 1.0). The bitstreams were packed and not loaded into a device. `make ci` passed on a clean clone of commit b975289 in 926 s with an empty environment while this run shared the machine; commit 9a28eca changes only the default seed of `flow/flow.mk`, which CI does not use.
