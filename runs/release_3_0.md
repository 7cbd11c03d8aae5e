# Release run of release 3.0

Release 3.0 is commit efaaee5. The release run was `make -k -j12 full` once on a clean clone of it (`full` fixes PNR_TIMEOUT at 5,400 s), with the CI Python packages in a virtual environment inside the clone, on a 15-core machine, from 05:38 UTC. For its first 22 minutes a clean-clone `.ci/run` of 15023e7 shared the machine, from 06:00 to 07:07 a line-coverage run (`make coverage COVERAGE_JOBS=4`, niced), and from 07:07 to 07:28 a `.ci/run` of 0db259e, which was stopped during its last step so that the 8,192-row trace could finish; every earlier step of that run had passed.

| Target | Outcome | Wall time | Figures |
|---|---|---:|---|
| `model-test-full` | 425 passed | 387 s | every model test, the slow ones included |
| `engine-overflow-full` | passed | | 18 single-stage overflow cases on the FPGA and ASIC wrapper bodies; the planted wrong vector failed, as it must |
| `engine-reacq-full` | passed | | long reacquisition case on both wrapper bodies (159,725 checks on the FPGA bodies); the planted wrong window flag failed, as it must |
| `top-full` | 95 passed, 0 failed | 4,300 s | 28 slots x 41 bins, search time 135.699 ms from the CAPTURE write to the last result (0.2 s allowed), as in releases 1.0 and 2.0 |
| `top-reacq-full` | 44 passed, 0 failed | 743 s | 28 slots x 5 bins, last result 20.782 ms after the CAPTURE write (25 ms allowed) |
| `top-tests-full` | 9 of 9 passed | 279 to 497 s each | `lost_pulse`, `epoch_phase_1` to `_4`, `epoch_align_1/3/4`, and `trigger_clip` (42 passed: no `trigger_out` pulse during a capture at GAIN 4 that clips, CLIP_COUNT equal to the model, the trace still recording, then one pulse and an overflow trigger for a bridge overflow and one pulse each for a second overflow and a clock loss) |
| `top-xcheck` | 2,123 passed, 0 failed; the planted unknown failed | 1,277 s | Icarus four-state run with a reacquisition of slots 5 and 19 |
| `top-trace-long` | 41 passed, 0 failed | 1,576 s | 64-row trace recording with a full dump |
| `top-trace-breaks-full` | 5 of 5 passed | 185 to 328 s each | `clock_loss`, `retrain_loss`, `retrain`, `align`, `restart`, 25 to 33 checker checks each |
| `trace-model-faults-full` | 0 of 10 model plants and 0 of 5 controller plants missed | | |
| `top-trace-full` | 59 passed, 0 failed | 7,927 s | 8,192 rows, 555 ms simulated at 72.3 us/s: both rings wrap at full rate with refresh running and no FIFO overflow, every dumped window word equal to the SDRAM and front-end models, no unmarked gap or gap header, epoch headers with R and the indexed bit |
| `netlist-smoke` | 24 passed, 0 failed | 571 s after the build | full search of two slots (5.536 ms) and a reacquisition of slots 6 and 23 (6.470 ms), every result word against the model |
| `netlist-smoke-fault` | the planted fault at `u_engine.u_correlator.peak[0]` failed 4 result checks, as it must | 565 s after the build | |
| `pnr-seeds` | all four seeds met every clock and passed every check | 1,114 to 1,280 s per seed | below |

## Place and route

The four seeds ran side by side with the committed floorplan (`constraints/floorplan.csv`, every block RAM fixed by `constraints/floorplan_sites.csv`), the static placer and router1, and a 5,400 s limit per nextpnr run. Each seed went through every check of `flow/pnr.sh`: nextpnr's timing report, hold on the routed SDF (`flow/hold_check.py`), the crossing table against routed delays (`flow/cdc_check.py`), the epoch capture spread (`flow/capture_spread.py`), the SDRAM registers in their I/O cells (`flow/io_registers.py`) and the bitstream (`ecppack`). No allow-fail or allow-unconstrained option was given.

| Seed | clk_engine (54) | clk_sdram (100) | clk_fe_l1 (72) | clk_fe_l2 (56) | clk_usb (60) | clk_ref (10) | Place | Place and route | Router1 iterations | Router1 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 77.51 | 145.35 | 144.43 | 163.21 | 100.91 | 218.82 | 606 s | 1,114 s | 257,358 | 316 s |
| 2 (committed) | 80.11 | 155.69 | 153.14 | 166.06 | 105.93 | 200.24 | 733 s | 1,222 s | 251,597 | 264 s |
| 3 | 81.41 | 140.31 | 142.69 | 174.52 | 102.65 | 204.71 | 713 s | 1,280 s | 261,370 | 345 s |
| 4 | 78.00 | 162.71 | 154.13 | 164.39 | 103.33 | 214.73 | 708 s | 1,206 s | 255,732 | 291 s |

Fmax in MHz, targets in the header. Every seed met every clock. The committed seed 2 routed in 251,597 router1 iterations, against 688,391 for release 2.0's committed seed and a target of at most 458,927 (two thirds). Router1 is deterministic for one placement; its time depends on the machine's load.

| Seed | Hold: endpoints, violations, smallest slack | Crossings: rows, routed inputs, failures | Capture spread L1 / L2 (bound 2.886 / 4.076 ns) | SDRAM I/O cells | Bitstream |
|---|---|---|---|---|---|
| 1 | 94,829, 0, 0.317 ns | 38, 1,849, 0 | 0.947 / 0.668 ns | 57 outputs, 32 enables, 32 inputs | packed |
| 2 | 94,829, 0, 0.258 ns | 38, 1,849, 0 | 1.303 / 0.926 ns | 57 outputs, 32 enables, 32 inputs | packed |
| 3 | 94,829, 0, 0.317 ns | 38, 1,849, 0 | 1.059 / 1.086 ns | 57 outputs, 32 enables, 32 inputs | packed |
| 4 | 94,829, 0, 0.317 ns | 38, 1,849, 0 | 0.927 / 0.849 ns | 57 outputs, 32 enables, 32 inputs | packed |

Router1's remaining arcs (`scripts/router_progress.py`):

| Seed | Arcs | 100k | 200k | Iterations to completion |
|---|---:|---:|---:|---:|
| 1 | 197,437 | 116,066 | 38,943 | 257,358 |
| 2 | 197,422 | 115,788 | 37,087 | 251,597 |
| 3 | 197,394 | 116,822 | 42,094 | 261,370 |
| 4 | 197,366 | 116,860 | 39,871 | 255,732 |

Column spread of the logic (`scripts/placement_spread.py --summary`, X at 50% / X at 95% / share at X96 and up):

| Seed | All logic | L1 band | L2 band | Correlator |
|---|---|---|---|---|
| 1 | 63 / 112 / 18.3% | 21 / 55 / 0.0% | 95 / 117 / 49.3% | 65 / 112 / 18.0% |
| 2 | 63 / 113 / 18.2% | 21 / 55 / 0.0% | 96 / 118 / 50.3% | 64 / 111 / 17.0% |
| 3 | 62 / 112 / 19.5% | 22 / 55 / 0.0% | 95 / 118 / 49.8% | 64 / 111 / 21.6% |
| 4 | 63 / 112 / 18.4% | 22 / 55 / 0.0% | 96 / 118 / 50.1% | 64 / 110 / 18.0% |

`runs/release_3_0_placement.png` is the placement of seed 2 (`flow/placement.py`). The correlator's 45 MULT18X18D sit in row Y58 and the bands' 64 in rows Y10 and Y34 on seed 2.

Synthesis (`flow/synth.sh`): 36,034 LUTs (LUT4 plus two per CCU2C) of 83,640, 35,801 flip-flops, 664 TRELLIS_DPR16X4, 123 of 208 DP16KD and 109 of 156 MULT18X18D. The hierarchical synthesis of `make ci` on a clean clone of 15023e7 gives each band 32 MULT18X18D and the correlator 45.

## What failed and why

Nothing failed. Make ended with status 0 after 8,757 s ("make full: every step passed").

## Not run here

Line coverage is measured by `make coverage`, not by `make full` (`runs/coverage.md`). The units changed for the release were timed out of context separately (`runs/ooc_engine_units.md`, `runs/ooc_correlator_multipliers.md`). The reset-domain crossing check (`make reset-check`) runs in CI on the synthesized netlist; on the clean clone of 15023e7 it reported no unwaived crossing and the 87 pairs of known issue 21 as a listed miss. `make engine-bodies-netlist`, which compares a Yosys netlist of the engine with the ASIC wrapper bodies, is outside `make full` and was not run here. The bitstreams were packed and not loaded into a device.
