# Four-state run of the top level in Icarus

A release needs a short four-state run in Icarus that shows no unknown control output after reset. `make top-xcheck` compiles `tb/top/capraia_top_xcheck_tb.sv` with the top level, the ECP5 primitive models and the FPGA wrapper bodies under Icarus Verilog 13, drives the board clocks and a training word on both front ends with the USB FIFO idle, and checks every control output at each change from the end of the reset button pulse. It also fails if a clock domain is still in reset at the end, or if a run longer than 200 us ends with a receiver still training.

## Constructs that Icarus 13 could not elaborate

| Construct | Files | Icarus 13 | Form now used |
|---|---|---|---|
| `parameter string` given a concatenation (`{`CAPRAIA_GEN_DIR, "/slot_nco.mem"}`) | ROM wrappers, FFT stages and twiddle ROM, `capraia_chan`, `capraia_slot_processor` | internal error, "I don't know how to elaborate(ivl_type_t) this expression" | untyped file-name parameters, which hold the name as a packed string in every tool |
| Twiddle file name built with `string'(8'(48 + TABLE))` and a suffix chosen by `?:` | `capraia_fft_core` | as above | digit as a byte, suffix sized to its own length so that no NUL byte falls inside the name |
| Packed array parameters (`BIN_MAP_DEFAULT`, `RING_BASE`, `RING_LAST`) | `rtl/gen/capraia_tables_pkg.sv` (from `model/gen_tables.py`), `capraia_trace_sdram` | "sorry: packed array parameters are not supported yet" | under `__ICARUS__` only, constant variables of the same type and value |
| Function with an output argument (`requantize`) | `capraia_fft_pkg` and the three stage types | "Function arguments must be input ports" | under `__ICARUS__` only, the flag is returned above the value |

Yosys reads an untyped file-name parameter through `$readmemh` exactly as it read the string parameter. The requantizer keeps its output argument outside Icarus because the packed return, although equal in every value, made Yosys map 38 more LUT4 in the whole design (`capraia_fft_dif` alone: 3,005 against 3,003).

The ECP5 models that Yosys installs (`cells_sim.v`) contain no EHXPLLL, IDDRX1F, DELAYF or DELAYG behaviour, only black boxes in `cells_bb.v`, so the run needs `tb/models/ecp5_models.sv`. Its EHXPLLL compares `string` parameters of different lengths in a constant expression (`FEEDBK_PATH == "CLKOS2"`), which aborts Icarus 13 (`eval_tree.cc:570: failed assertion lv.len() == rv.len()`).

## Verilator and Yosys unchanged

The whole design was synthesized with `flow/synth.sh` on commit 0d6ec3a (`FLOW_OUT=build/engE/flow_before`) and on the same commit with only the changes above (`FLOW_OUT=build/engE/flow_after`). Both trees were copies, because the working tree was changing at the same time. The `stat -json` outputs are identical, and so are the two netlists after their names and source attributes are dropped (60,560 cells in `capraia_top`, each with the same type, parameters and connections).

| Cell | Before | After |
|---|---|---|
| LUT4 | 22,465 | 22,465 |
| CCU2C | 4,798 | 4,798 |
| TRELLIS_DPR16X4 | 626 | 626 |
| TRELLIS_FF | 32,373 | 32,373 |
| DP16KD | 119 | 119 |
| MULT18X18D | 114 | 114 |

On the after tree `make fft-test corr-test band-test engine-test` passed with their build folders under `build/engE/after` (nine FFT runs bit-exact, three correlator runs, every band testbench and its negative runs, and the control and model engine testbenches with both wrapper bodies), and `flow/lint.sh` gave 0 messages for the engine with both bodies and for the top level. `make gen-check` passes. An exhaustive comparison of the old and the Icarus form of `requantize` over all 4,194,304 inputs found no difference, and the same comparison with a planted rounding fault found 131,072.

## The run

The run was made on commit 0d6ec3a with the changes above and three more edits that only Icarus needs: `capraia_correlator` reads a frame descriptor into a variable before taking its fields (`ring[forward_frame].active`), `capraia_slot_processor` casts its sequencer ternary to the enum type and loads its position ring as a whole element, and the EHXPLLL model takes untyped parameters. With them the design elaborates in about 1 s, and Icarus repeats 485 notes that it makes an `always_comb` sensitive to a whole vector where it reads a part of it, which does not change the result, and 12 that it ignores `unique` on a case.

The first version of the testbench flagged two outputs that were testbench faults, and each stays in as the check's failing case:

- With the button held low from time zero, no edge ever reached the asynchronous resets, which then waited for a clock edge. The receivers' status outputs were unknown at their first clock edges, and the speed bridge's event toggles, which have no reset and rely on their configuration value, kept that unknown. The register file's pending flag then drove `led[3]` unknown. The testbench now drops the button 1 ns after time zero. On the FPGA every flip-flop starts at its configuration value, so this does not happen there, but it shows that the event toggles depend on that value.
- `usb_rd_n`, `usb_wr_n`, `usb_oe_n` and `usb_siwu_n` are undriven while the USB domain is in reset, as the pin plan intends, and were high impedance at 1 us. The testbench now pulls them up as the I/O cells do (PULLMODE=UP).

In the first Icarus run of 21 minutes (1.85 ms) neither receiver finished training, and a Verilator build of the same testbench behaved the same way, so the cause was the stimulus and not the four-state model. The training word had its first bit on the falling edge instead of the rising edge, and the front-end clocks were placed by a repeated 1 ps rounding of the half period, which runs the L1 clock at 72.0046 MHz against the reference. With both changed, in Verilator both receivers finish training by 110 us and both bands run by 2.5 ms (LEDs 0011, 158 us of simulated time per second). Which of the two changes was needed was not separated.

The final run was given 25 minutes of wall clock with `+RUN_US=2300` and was stopped by its time limit:

```
xcheck: 100 us, training requests 01, LEDs 0000, 19804 output changes, 0 unknown outputs so far
xcheck: 110 us, training requests 00, LEDs 0000, 21805 output changes, 0 unknown outputs so far
...
xcheck: 1940 us, training requests 00, LEDs 0000, 387805 output changes, 0 unknown outputs so far
```

| Run | Simulated | Wall clock | Speed | Unknown control outputs |
|---|---|---|---|---|
| First testbench, checks from 5 us | 60 us | 20 s | 3 us/s | `led[3]` at the first check (5 us) |
| Reset edge added, checks from 1 us | 60 us | 16 s | 3.8 us/s | four USB strobes high impedance at 1 us |
| Pull-ups added | 60 us | about 16 s | 3.8 us/s | none |
| Pull-ups added, stopped at the limit | 1.85 ms | 1,260 s | 1.5 us/s | none, and neither receiver trained |
| Training word and clocks fixed, stopped at the limit | 1.94 ms | 1,500 s | 1.3 us/s, on a loaded machine | none |

Each fault can still be seen. The final testbench with the button low from time zero reports `xcheck: FAIL led[3] is x at 1.094 us` (35 passed, 1 failed, exit 1), and without the pull-ups it reports the four strobes as `z` at 1.000 us (32 passed, 4 failed, exit 1). Both were 30 us runs.

The receivers trained at the same times as in Verilator (L1 by 90 us, L2 by 110 us), and no control output was unknown or high impedance from the end of the button pulse to 1.94 ms. The run stopped before the bands start at epoch 2, so it shows reset, training and the idle engine, not a running band, and it printed no final verdict. `make top-xcheck` now runs 2,300 us under a one-hour limit, which was not run to its end. The release requirement is therefore not shown yet.

## What fails or was not run

The Icarus run was not made on the working tree. At the time of the run the working tree also stopped Icarus in these places, which need the same kind of rewrite:

- `capraia_receiver`: packed array localparams (`INTERVAL_OF`, `MARGIN_TENTHS`, `BEST_CAPTURE`) and a two-level select of a packed array with variable indices (`MARGIN_TENTHS[capture][measured_interval]`).
- `capraia_host_bridge`: a ternary of enum values assigned to an enum (line 487), as in the slot processor.
- `capraia_trace_sdram`: the same enum ternary (line 270) and variable-index selects of packed arrays of structures (lines 294 to 297, 329 and 422), found by compiling the trace alone.
- The correlator, slot processor and EHXPLLL model constructs above.

`tb/top/capraia_top_tb.sv` does not compile in Icarus 13 at all. The front-end model has an unpacked array parameter (`PAIR_SKEW_PS`), and the testbench uses unpacked structures and a task whose arguments Icarus cannot parse (`top_scenario.svh`, line 98). So the short case (`+TEST=short`) was not run in Icarus, and the four-state run checks control outputs only, not snapshots or results.

The checks began at the end of the button pulse. What the outputs do while the button is held, and under each clock domain's own reset, was not checked.
