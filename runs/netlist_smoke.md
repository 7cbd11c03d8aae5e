# Netlist smoke test of the whole prototype

A release needs the top-level smoke test to pass on the synthesized netlist. `make netlist-smoke` takes the JSON netlist of `flow/synth.sh` after `synth_ecp5`, writes it as Verilog with Yosys, and runs the top-level testbench on it in Verilator with the Yosys ECP5 cell models and the testbench's own models for the cells that Yosys does not model (`tb/netlist/README.rst`). The test is `tests/cases/netlist_smoke.json`: reset, training of both receivers, a capture at epoch 4 of slot 6 (L1) and slot 23 (L2) over 2 bins, both results, both snapshots and the two flag registers read through the FT232H model and compared bit for bit with the fixed-point model, and both links trained in LINK_L1 and LINK_L2. `make netlist-smoke-fault` runs the same test on a copy of the netlist with one planted fault and passes only if the test fails with a `FAIL result slot` line.

## Release 2.0

The release run (`make netlist-smoke netlist-smoke-fault` in the `make full` run of commit 71974f7, `runs/release_2_0.md`) passed with the reacquisition pass on the release netlist, which holds the enable copies, the requantizer split and the reset of the correlator's peak register:

```
[netlist_smoke] [    7.559 ms] search time 5.536 ms from the CAPTURE write to the last result
[netlist_smoke] [   15.785 ms] reacquisition search time 6.470 ms from the CAPTURE write to the last result
[netlist_smoke] [   15.791 ms] PASS reacquisition result slot 6, every word
[netlist_smoke] [   15.799 ms] PASS reacquisition result slot 23, every word
[netlist_smoke] 24 passed, 0 failed
[netlist_fault] 20 passed, 4 failed
netlist-smoke-fault: the fault at u_engine.u_correlator.peak[0] was caught:
```

The planted fault still lands on bit 0 of the peak register, which now has a reset, and fails both results of each pass. The simulations took 410 s and 418 s after their builds.

## With a reacquisition pass

The test now follows its full search with a reacquisition of slot 6 (L1, centre 885, half-width 8) and slot 23 (L2, centre 1,540, half-width 20) over 3 bins from -500 Hz, with CAPTURE at epoch 12 (`tests/cases/netlist_smoke_reacq.json`). `tb/netlist/netlist_reacq_case.py` repeats the case's 8 epochs of samples to 16, checks with the model that the first capture is unchanged, and writes the expected results of the pass. Slot 6 peaks inside its window and slot 23 on its lower edge in bin 0 (RESULT_POSITION [28:24] 0x0b), and every word of both results is compared. `make netlist-smoke` and `make netlist-smoke-fault` with `NETLIST_BUILD=build/netlist-reacq` on the working tree of the commit that holds this section:

| Run | Result | Wall time |
|---|---|---|
| `netlist-smoke` | 24 passed, 0 failed | 941 s (build 502 s, 15.8 ms simulated in 433 s) |
| `netlist-smoke-fault` | 20 passed, 4 failed: `FAIL result slot` 6 and 23 of the full search and both reacquisition results, as the target requires | 794 s |

The same test on the RTL passed 24 of 24 checks, and with a wrong window flag in the expected file of slot 23 it failed that result's check. No snapshot of the second capture is read back.

## Release run

Run C is the release run: `make netlist-smoke netlist-smoke-fault` inside the `make full` run of a clean clone of commit 9a28eca (`runs/release_1_0.md`), both targets side by side with the other full-size runs and a place-and-route seed on the 15-core machine. Its netlist has the same cells as run B (LUT4 24,819, CCU2C 4,968, TRELLIS_FF 34,976, TRELLIS_DPR16X4 652, DP16KD 122, MULT18X18D 114, TRELLIS_IO 32, `$_TBUF_` 12; Verilog netlist 57.1 MB).

| Step | Good netlist | Faulty netlist |
|---|---|---|
| Synthesis (`make synth`) | 418 s, shared by both | |
| Verilator build | 630 s | 634 s |
| Smoke test | 17 passed, 0 failed, 9.29 ms simulated, 268 s (34.7 us/s) | 15 passed, 2 failed (the two results), 265 s |
| Target | `netlist-smoke: passed` | `netlist-smoke-fault: the fault at u_engine.u_correlator.peak[0] was caught` |

The failing lines of the faulty run are the same as in runs A and B below. The first attempt of this run, on commit 8fdf4a3, passed the smoke test and then failed the fault target with `mv: cannot stat 'build/netlist/capraia_netlist.v.tmp'`, because both targets started a sub-make that wrote the same netlist file at once. Commit b975289 writes both netlists once before either run starts.

## Earlier runs

Two source states were run. Run A used the netlist of commit 3b090e8, built and run by hand with the commands of the make fragment. Run B used the make targets on commit 5caae0e with the uncommitted changes of the working tree at 04:06 UTC, which put the 32 SDRAM data pins in I/O cells (BB) and changed the trace and host bridge. Both were run with `FLOW_OUT=/var/cache/capraia-build/he/flow` on the shared 15-core machine, whose load average was between 9 and 95 during the runs.

| | Run A (3b090e8) | Run B (5caae0e and working tree) |
|---|---|---|
| Netlist cells | LUT4 24,731, CCU2C 4,983, TRELLIS_FF 34,869, TRELLIS_DPR16X4 652, DP16KD 122, MULT18X18D 114, `$_TBUF_` 44 | LUT4 24,819, CCU2C 4,968, TRELLIS_FF 34,976, TRELLIS_DPR16X4 652, DP16KD 122, MULT18X18D 114, TRELLIS_IO 32, `$_TBUF_` 12 |
| Synthesis (`make synth`) | 315 s | 313 s |
| Verilog netlist | 57.5 MB, 8 s | 57.1 MB |
| Verilator build, good netlist | 7,296 s (default output groups) | 2,008 s |
| Verilator build, faulty netlist | 3,250 s (`--output-groups 0`) | 1,984 s |
| Smoke test, good netlist | 17 passed, 0 failed, 9.29 ms simulated, 1,983 s (7.7 us/s) | 17 passed, 0 failed, 9.29 ms simulated, 988 s (9.4 us/s) |
| Smoke test, faulty netlist | 15 passed, 2 failed (the two results), 1,955 s | 15 passed, 2 failed (the two results), 1,039 s |

Both make targets passed in run B. The lines of the faulty run that fail were the same in runs A and B:

```
[    7.565 ms] FAIL result slot 6: got slot 6 E 4 peak 341738 phase 885 bin 1 noise 32346825 flags 0x10, expected slot 6 E 4 peak 341739 phase 885 bin 1 noise 32346825 flags 0x10
[    7.573 ms] FAIL result slot 23: got slot 23 E 4 peak 373978 phase 1516 bin 0 noise 36734068 flags 0x10, expected slot 23 E 4 peak 373979 phase 1516 bin 0 noise 36734068 flags 0x10
15 passed, 2 failed
```

To see the fault target fail, `netlist-smoke-fault-run` was run once more with `NETLIST_FAULT_SIM` set to the simulator of the good netlist of run B. The test passed (17 passed, 0 failed, 1,281 s) and the target failed with `netlist-smoke-fault: FAILED, the smoke test passed on the faulty netlist`.

The fault inverts the `DI` input of the flip-flop that drives `u_engine.u_correlator.peak[0]`, whose input is the accumulator's write data. Both peaks lose their lowest bit and nothing else changes, which is what that fault must do.

## Simulator

The same case on the RTL in Verilator (`+TEST=netlist_smoke`, 17 passed) took 246 s at 38.7 us/s. The netlist in Verilator ran at 7.7 us/s in run A, about five times slower. Icarus Verilog 13 took 4,049 s to compile the netlist of run A with the four-state testbench (`capraia_top_xcheck_tb`, in a build-folder copy without its three references into the design, since the full testbench does not compile in Icarus) and then ran 20 us in 563 s, 0.036 us/s. The smoke test's 9.3 ms would take about 70 hours in Icarus, so the targets use Verilator. The 20 us Icarus run passed its 36 checks with no unknown control output, but it covers only reset and the start of training.

## Problems found and their fixes

Yosys gives no usable model for three cell types of the netlist. `cells_sim_ecp5.v` declares DP16KD only as a blackbox, so a simulation that read it would run with every block RAM output undriven. MULT18X18D has no model at all. `cell_check.py` now fails on either case, and `tb/netlist/netlist_cells.sv` models both for the modes that Yosys maps to (DP16KD at 9, 18 and 36 bits without output registers, MULT18X18D with every register bypassed) and stops the simulation on any other mode. `cells_sim_ecp5.v` is not read at all, because it also includes the flip-flop and I/O cell files twice, and in a small test Verilator kept the first of two definitions of a module with only a MODDUP warning.

The third is TRELLIS_IO. The first build of run B stopped with `Unsupported: tristate in top-level IO: 'T'` on each of the 32 TRELLIS_IO cells. The Yosys model compares `T` with `1'bz`, which Verilator 5.046 cannot handle inside a module port. The build now reads a copy of `common_sim.vh` without TRELLIS_IO, written by `drop_modules.py` into the build folder, and the replacement in `netlist_cells.sv` drives the pad in the same way.

Verilator's default grouping of the generated C++ put the large scheduling functions of the flat netlist into 8 files, and g++ took 122 minutes for run A. Compiling each file alone (`--output-groups 0`) took 54 minutes, and splitting functions above 5,000 statements as well (`--output-split-cfuncs 5000`) took 33 to 34 minutes in run B. The machine load was different in each case, so these figures show the trend only.

## CI

A netlist smoke test costs about 5 minutes of synthesis, 33 minutes of Verilator build and 16 to 33 minutes of simulation on this machine, depending on its load, and the fault target as much again apart from synthesis. It does not fit in the twenty minutes that CI aims at, so both targets belong to `make full`.

## What fails or was not run

- The netlist is simulated without delays, so the run shows the logic of the netlist and not its timing. Hold and setup rest on nextpnr and `flow/hold_check.py`.
- The DP16KD model follows the pin and INIT layout of the Yosys mapping files. It was not compared with the vendor's simulation model, which is not available here, and a mapping error that Yosys and the model share would not show.
- When both ports of a DP16KD reach the same word in one cycle, the model returns old or new data in whatever order the simulator runs the ports. The run does not show whether that case occurs.
- In netlist mode the testbench cannot force or probe nets inside the design, so the domain resets, the index zero probe and every trace test are left out. Only one capture with the FIFO model not stalling was run, and the trace was never started.
- The netlist keeps the full 8,192-row trace, which no run used.
- After run B only comments of `netlist_cells.sv` and `netlist.mk` were edited, and `NETLIST_YOSYS` became a simple assignment. The targets were not run again after those edits.
- `make full` runs the two targets side by side. Both netlists and the case folder are written once before the runs start (commit b975289); run C is the only run of that order.
