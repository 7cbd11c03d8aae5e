# Release run of release 3.1

Release 3.1 is commit 0dc25a0. Its RTL is that of 0b9442b, which mends two defects, and later commits change only testbenches, documents and run records. The release run was `make -k -j12 full` once on a clean clone of 0dc25a0 (`full` fixes PNR_TIMEOUT at 5,400 s), with the CI Python packages in a virtual environment inside the clone, on a 15-core machine, from 14:54 UTC. Two earlier starts of the run were stopped in their first half hour: the first on a top-level testbench that still forced the input of the old clk_sdram reset synchronizer, the second because it ran on the working checkout instead of a clone. Processes left from them wrote into the same console log until 15:26, so every figure below is taken from the clone's own output files (`build/flow`, `build/top/logs`). Out-of-context runs, a `.ci/run` of 0dc25a0 and one of d6bebcb shared the machine for the first hour and a quarter.

## The two mends

**Reacquisition CAPTURE with SLOT_MASK 0.** In its wait and capture states the scheduler offered the first slot of a reacquisition without checking that any slot remained, so with SLOT_MASK 0 it offered slot 0 (the lowest of an empty mask), and with no band to arm it entered the search in the next cycle with that offer standing. The offer now also needs a remaining slot, as in the search state, which already checked it. The new engine testbench `engine-slotmask` makes four CAPTUREs that name no slot (both modes, SLOT_MASK 0 and 0xF0000000) and one reacquisition of slot 17 as a control.

| Scheduler | Reacquisition, SLOT_MASK 0 | Reacquisition, 0xF0000000 | Full search, both | Control | Checks |
|---|---|---|---|---|---|
| before (5c41c59) | RESULT_COUNT 1, RESULT_HEAD 0x00080000 (slot 0) | RESULT_COUNT 1, RESULT_HEAD 0x000d0000 | pass | pass | 2,410, 6 failed, both wrapper bodies |
| after (0b9442b) | pass | pass | pass | pass | 2,408, 0 failed, both wrapper bodies |

**SDRAM pins at a clk_sdram reset.** The command stage of the SDRAM controller was cleared asynchronously by the clk_sdram reset, and the pin registers, which have no reset, take it at every edge. A reset landing inside an edge's setup window could send one command whose strobes, address, data and output enables mixed the old values with the reset ones. The clk_sdram reset now passes two flops both ways (asserted and released at clk_sdram edges), and every register of the domain takes it synchronously: the SDRAM controller, and the clk_sdram sides of the band FIFOs and the dump FIFO, which gained a per-side choice of synchronous reset. A clear that fed the command stage from a FIFO would otherwise have moved the same crossing one register back. The pin registers stay without reset, so they take the command stage whole and show NOP with DQ floated one edge after the controller stops.

| `make reset-check` without the known-miss row | Into no reset | Pairs | Waived | Result |
|---|---|---:|---:|---|
| before (5c41c59) | clk_sdram: sdram_reset_n -> none, 87 destinations from 53 flip-flops (65 in the SDRAM controller, 22 pins) | 87 | 89,629 | FAIL |
| after (0b9442b) | none | 0 | 89,503 | pass |

The waiver rows of the band and dump FIFO memories now name only engine_reset_global and usb_reset_n, because sdram_reset_n no longer clears anything asynchronously. The top-level test `trace_resets` (CI) now watches the SDRAM pins from the fourth clk_sdram edge after the reset, which is where the documented stop puts the first NOP, and passed (72 checks) on d6bebcb.

## Results

| Target | Outcome | Wall time | Figures |
|---|---|---:|---|
| `model-test-full` | 425 passed | | every model test, the slow ones included |
| `engine-overflow-full` | passed | | 18 single-stage overflow cases on the FPGA and ASIC wrapper bodies |
| `engine-reacq-full` | passed | | long reacquisition case on both wrapper bodies, each passed |
| `top-reacq-full` | 44 passed, 0 failed | 934 s | 28 slots x 5 bins, last result 20.782 ms after the CAPTURE write (25 ms allowed) |
| `top-tests-full` | 10 of 10 passed | 277 to 628 s each | `lost_pulse` (26), `epoch_phase_1` to `_4` (23 each), `epoch_align_1/3/4` (20 each), `trigger_clip` (42) |
| `top-xcheck` | 2,123 passed, 0 failed; the planted unknown was reported | | Icarus four-state run with a reacquisition of slots 5 and 19 |
| `top-trace-long` | 41 passed, 0 failed | 2,369 s | 64-row trace recording with a full dump |
| `top-trace-breaks-full` | 5 of 5 passed | 159 to 352 s each | `clock_loss` 25, `retrain_loss` 29, `retrain` 25, `align` 33, `restart` 25 checker checks |
| `trace-model-faults-full` | 0 of 10 model plants and 0 of 5 controller plants missed | | |
| `pnr-seeds` | all four seeds met every clock and passed every check | 2,508 to 2,662 s per seed | below |
| `top-full` | 95 passed, 0 failed | 5,224 s | 28 slots x 41 bins, search time 135.699 ms from the CAPTURE write to the last result (0.2 s allowed), as in releases 1.0 to 3.0 |
| `top-trace-full` | 59 passed, 0 failed | 8,587 s | 8,192 rows, 555 ms simulated at 73.4 us/s: both rings wrap at full rate with refresh running and no FIFO overflow, every dumped window word equal to the SDRAM and front-end models |
| `netlist-smoke` | 24 passed, 0 failed | 492 s after the build | full search of two slots (5.536 ms) and a reacquisition of slots 6 and 23 (6.470 ms), every result word against the model |
| `netlist-smoke-fault` | the planted fault at `u_engine.u_correlator.peak[0]` failed 4 result checks, as it must | | |

Make ended with status 0 at 17:56 UTC, after 10,910 s ("make full: every step passed").

## Place and route

The four seeds ran side by side with the committed floorplan (`constraints/floorplan.csv`, every block RAM fixed by `constraints/floorplan_sites.csv`), the static placer and router1, and a 5,400 s limit per nextpnr run. Each seed went through every check of `flow/pnr.sh`: nextpnr's timing report, hold on the routed SDF (`flow/hold_check.py`), the crossing table against routed delays (`flow/cdc_check.py`), the epoch capture spread (`flow/capture_spread.py`), the SDRAM registers in their I/O cells (`flow/io_registers.py`) and the bitstream (`ecppack`). No allow-fail or allow-unconstrained option was given. Simulations and the `.ci/run` above loaded the machine, so the times are longer than in release 3.0.

| Seed | clk_engine (54) | clk_sdram (100) | clk_fe_l1 (72) | clk_fe_l2 (56) | clk_usb (60) | clk_ref (10) | Place | Place and route | Router1 iterations | Router1 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 75.32 | 143.35 | 149.21 | 156.64 | 104.45 | 224.92 | 1,059 s | 2,662 s | 258,605 | 1,387 s |
| 2 (committed) | 76.24 | 140.85 | 141.18 | 158.68 | 106.68 | 226.50 | 899 s | 2,572 s | 262,393 | 1,403 s |
| 3 | 78.55 | 135.91 | 141.36 | 157.95 | 113.02 | 238.55 | 946 s | 2,631 s | 266,518 | 1,459 s |
| 4 | 75.59 | 134.08 | 161.92 | 153.47 | 106.85 | 244.50 | 901 s | 2,508 s | 257,977 | 1,140 s |

Fmax in MHz, targets in the header. Every seed met every clock. The committed seed 2 routed in 262,393 router1 iterations, within the 458,927 (two thirds of release 2.0's 688,391) that the routing margin allows; release 3.0 needed 251,597. clk_sdram is 134.08 to 143.35 MHz against 140.31 to 162.71 MHz in release 3.0.

| Seed | Hold: endpoints, violations, smallest slack | Crossings: rows, routed inputs, failures | Capture spread L1 / L2 (bound 2.886 / 4.076 ns) | SDRAM I/O cells | Bitstream |
|---|---|---|---|---|---|
| 1 | 94,757, 0, 0.317 ns | 38, 1,849, 0 | 0.843 / 0.679 ns | 57 outputs, 32 enables, 32 inputs | packed |
| 2 | 94,757, 0, 0.317 ns | 38, 1,849, 0 | 0.730 / 1.076 ns | 57 outputs, 32 enables, 32 inputs | packed |
| 3 | 94,757, 0, 0.317 ns | 38, 1,849, 0 | 0.832 / 0.848 ns | 57 outputs, 32 enables, 32 inputs | packed |
| 4 | 94,757, 0, 0.263 ns | 38, 1,849, 0 | 0.917 / 0.959 ns | 57 outputs, 32 enables, 32 inputs | packed |

Router1's remaining arcs (`scripts/router_progress.py`):

| Seed | Arcs | 100k | 200k | Iterations to completion |
|---|---:|---:|---:|---:|
| 1 | 196,714 | 114,068 | 39,447 | 258,605 |
| 2 | 196,703 | 116,625 | 41,915 | 262,393 |
| 3 | 196,649 | 117,312 | 43,170 | 266,518 |
| 4 | 196,745 | 114,378 | 38,244 | 257,977 |

Column spread of the logic (`scripts/placement_spread.py --summary`, X at 50% / X at 95% / share at X96 and up):

| Seed | All logic | L1 band | L2 band | Correlator |
|---|---|---|---|---|
| 1 | 61 / 112 / 18.5% | 23 / 53 / 0.0% | 94 / 116 / 46.6% | 67 / 113 / 20.9% |
| 2 | 61 / 112 / 18.2% | 22 / 53 / 0.0% | 94 / 117 / 47.1% | 69 / 112 / 19.6% |
| 3 | 61 / 112 / 17.7% | 23 / 55 / 0.0% | 95 / 118 / 48.1% | 67 / 112 / 17.5% |
| 4 | 61 / 112 / 17.7% | 22 / 52 / 0.0% | 94 / 118 / 46.0% | 69 / 112 / 18.8% |

`runs/release_3_1_placement.png` is the placement of seed 2 (`flow/placement.py`).

Synthesis (`flow/synth.sh`): 35,863 LUTs (LUT4 plus two per CCU2C) of 83,640, 35,805 flip-flops, 664 TRELLIS_DPR16X4, 123 of 208 DP16KD and 109 of 156 MULT18X18D.

## Not run here

The changed units were timed out of context separately (`runs/ooc_engine_units.md`, release 3.1). The reset-domain crossing check runs in CI, and its before and after figures above come from `make reset-check` on a clone of 5c41c59 with the known-miss row removed and on the working tree of 0b9442b. The new stop timing of a clk_sdram reset (third or fourth edge) follows from the RTL, and `trace_resets` shows the zero-delay case, where the first flop never misses. `make coverage` and `make engine-bodies-netlist` were not run for this release. The bitstreams were packed and not loaded into a device.
