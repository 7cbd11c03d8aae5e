# Four-state run of the top level in Icarus

A release needs a short four-state run in Icarus that shows no unknown control output after reset. `make top-xcheck` compiles `tb/top/capraia_top_xcheck_tb.sv` with the top level, the ECP5 primitive models and the FPGA wrapper bodies under Icarus Verilog 13 and checks every one of the 36 control outputs at each change from the end of the reset button pulse. It also fails if a clock domain is still in reset at the end, or if a run longer than 200 us ends with a receiver still training, and a second run with an unknown planted on a control output must fail.

## Release 2.0: a reacquisition of one slot per band

The run now ends with a reacquisition. Once the recording has been dumped, the testbench waits for the window table walk, clears TABLE_RESET, writes SLOT_MASK for slot 5 (L1) and slot 19 (L2), one bin, SEARCH_MODE 1 and a window of w = 8 around code phase 100 (slot 5) and 2,044 (slot 19, so that the window runs through code phase 0), reads every setting back and writes CAPTURE for EPOCH + 2. It then reads RESULT_COUNT until both results are queued and reads the five words of each over USB. Every word must come back with status OK and no unknown bit, with the slot and epoch in RESULT_HEAD, the mode bit, bin 0 and both edge bits set in RESULT_POSITION, a code phase inside the window and the c - w and c + w flags set exactly at the window's edges. The queue must be empty and the scheduler idle at the end. The front ends still send only their training word, so the peaks are not compared with the model, which the netlist smoke test and the Verilator tests do. `+PLANT=result` flips the slot of the first RESULT_HEAD and makes the mode bit of the first RESULT_POSITION unknown on the register port, and that run must fail those checks. It is not part of `make top-xcheck`, because it runs to the end.

The first runs of the new phase found two faults in the RTL:

| Run | Outcome | Cause and fix |
|---|---|---|
| commit 062739f with the new testbench | 1,637 passed, 6 failed: RESULT_PEAK and RESULT_POSITION of slot 5 with unknown bits, and the checks that follow from them | The correlator's peak register had no reset. A window that does not hold code phase 0, which is the first cell visited, leaves `peak_held` low, so in two-state logic the compare's top bit decides, but in four-state logic an unknown `peak` makes the whole compare unknown, and the peak register never loads. The peak now has an asynchronous reset (commit f6a46e2), which adds no logic to the compare. Hardware and the Verilator tests were not affected. |
| commit 8872089 | did not compile: "Array index expressions must be constant here" in `capraia_registers.sv` | Part-selects of a packed array element picked by a loop variable, in the slot-word writes of commit eb3d032. They are size casts of the element now (f6a46e2). CI now runs the Icarus compile alone (`make top-xcheck-build`), because `make ci` did not compile the four-state run. |
| working tree of f6a46e2 | 1,643 passed, 0 failed; the planted control unknown failed | |
| the same, `+PLANT=result` | 1,639 passed, 4 failed: the slot check of RESULT_HEAD, the unknown-bit and mode-bit checks of RESULT_POSITION and one unknown response byte | |
| the same, `+PLANT=sdram` | stopped at the dump with 3 failures, as it must | |

The release run (`make top-xcheck` in the `make full` run of commit 71974f7, `runs/release_2_0.md`) passed in 848 s of wall time, 7,350 us simulated:

```
xcheck: scheduler state 3 at 7034.177 us
xcheck: scheduler state 0 at 7327.665 us
xcheck: 2 results 4922.370 us after the CAPTURE write
xcheck: slot 5 result 00040005 00000000 0f00005c 00000000 00000000
xcheck: slot 19 result 00040013 00000000 07000000 00000000 00000000
xcheck: 1543853 changes of 36 control outputs after the reset
1643 passed, 0 failed
top-xcheck: passed, and the planted unknown was reported
```

Slot 5's peak lies at code phase 92, the window's lower edge, with the c - w flag set, and slot 19's at code phase 0. The peak and noise words read zero from snapshots of the constant training word. The run does not check them against the model.

## Release 1.0: one source for every tool

Commits 3a6ed2d (engine, receiver, tables) and 6b72667 (the trace's SDRAM controller) removed every `ifdef __ICARUS__` branch from `rtl/`, so Icarus, Verilator and Yosys read the same text (`grep -rn ICARUS rtl tb flow` finds nothing on the release commit). The forms now used are:

| Construct | Form read by every tool |
|---|---|
| `requantize` with an output argument for its clip bit | the function returns the clip bit above the value |
| a member or bit range of an element picked by a signal (correlator rings, slot processor positions, trace band pointers) | the whole descriptor or position entry is read into a variable first, and its field is taken from that |
| packed array parameters and a two-level variable select (receiver margin tables, default bin map) | flat tables read with indexed part-selects; the trace's ring bounds are scalar parameters inside each band's generate block |

Flat synthesis moved by 43 LUT4 of 34,697, which is ABC's ordering, and the FFT stages and slot processor synthesized to the same netlist as before (commit 3a6ed2d). Bit-exactness rests on the Verilator tests, which passed on the new source in CI and in the release run (`runs/release_1_0.md`).

The testbench now also drives the USB pins: register reads and writes from 123 us, the SDRAM set-up, a short recording of both bands around an epoch tick with a host trigger, and a dump of both rings over TRACE_DUMP, each dumped word checked for unknown bits and against what the SDRAM stand-in stored.

The release run (`make top-xcheck` in the `make full` run of commit 9a28eca, `runs/release_1_0.md`) passed; the same target on commit b975289 took 312 s of wall time:

```
xcheck: register reads and writes over USB from 123.000 us
xcheck: SDRAM set up by 206.100 us
xcheck: recording from 1975.002 us, host trigger at 1990.429 us
xcheck: stopped by 2021.027 us, stop pointers 0000020e 009001dd
xcheck: L1 dump of 526 words, 3 headers, 0 unknown words
xcheck: L2 dump of 477 words, 3 headers, 0 unknown words
xcheck: both bands running by 2381.180 us, epoch 2
xcheck: 516883 changes of 36 control outputs after the reset
xcheck: domain resets engine 1, USB 1, SDRAM 1, front ends 11 at the end
xcheck: SDRAM 1003 writes, 1003 reads, 288 refreshes
215 passed, 0 failed
```

The run with the planted unknown failed as it must (`xcheck: FAIL fe_l1_training_request is x at 50.001 us`, `0 passed, 1 failed`), and the target then passed.

### What the release run leaves out

- The FT232H and the SDRAM are stand-ins written in the testbench file, because Icarus 13 cannot run `tb/models/ft232h_model.sv` (a parameter as `$urandom` seed, tasks with queue arguments) or `tb/models/sdram_model.sv` (associative arrays). The stand-ins report bus conflicts and unknown values but check no interface timing, which the Verilator top-level tests do.
- The front ends send only their training word, so no snapshot or search result is checked under four states, and no clock loss, drift or single domain reset is made.
- Checks start when the reset button is released; what the outputs do while it is held was not checked.
- The clock frequencies are not checked, only that every domain leaves reset.

## Earlier runs

The figures below come from the RTL of commit c82c9fa (the same RTL as 67e78ae) with the changes in the table.

### Constructs that Icarus 13 could not elaborate

| Construct | Files | Icarus 13 | Form now used |
|---|---|---|---|
| `parameter string` given a concatenation (`{`CAPRAIA_GEN_DIR, "/slot_nco.mem"}`) | ROM wrappers, FFT stages and twiddle ROM, `capraia_chan`, `capraia_slot_processor` | internal error, "I don't know how to elaborate(ivl_type_t) this expression" | untyped file-name parameters |
| Twiddle file name built with `string'(8'(48 + TABLE))` and a suffix chosen by `?:` | `capraia_fft_core` | as above | digit as a byte, suffix sized to its own length |
| Packed array parameters | `rtl/gen/capraia_tables_pkg.sv`, `capraia_trace_sdram`, `capraia_receiver` | "sorry: packed array parameters are not supported yet" | under `__ICARUS__` only, constant variables of the same value |
| Variable select two levels deep (`MARGIN_TENTHS[capture][measured_interval]`) | `capraia_receiver` | "Array index expressions must be constant here" | under `__ICARUS__` only, a 64-entry table read with `{capture, measured_interval}` |
| Bit range or member of an element picked by a signal or a loop index (`band_pointer[plan_band][10:9]`, `ring[forward_frame].active`, `position_ring[k].skip`) | `capraia_trace_sdram`, `capraia_correlator`, `capraia_slot_processor` | as above, or an assertion in `elab_expr.cc` | a size cast where Yosys builds the same netlist (`9'(band_pointer[band])`), otherwise under `__ICARUS__` only a shift, a whole descriptor or a whole element |
| Ternary of enum values assigned to an enum | `capraia_host_bridge`, `capraia_slot_processor`, `capraia_trace_sdram` | "This assignment requires an explicit cast" | cast to the enum type |
| Function with an output argument (`requantize`) | `capraia_fft_pkg` and the three stage types | "Function arguments must be input ports" | under `__ICARUS__` only, the flag is returned above the value |
| `parameter string` compared with strings of other lengths | `tb/models/ecp5_models.sv` | `eval_tree.cc:570: failed assertion lv.len() == rv.len()` | untyped parameters, and the feedback path compared at 48 bits |

The `__ICARUS__` branches are used only where the tool-neutral form changed the Yosys netlist. Out of context, flat receiver tables read with `+:` gave 376 LUT4 against 375, a packed view of them gave 378, and the shift form of the three `plan_band` selects changed the connections of `capraia_trace_sdram` at the same cell counts. In the whole design the descriptor and element forms of the correlator and slot processor, together, gave 24,613 LUT4 against 24,633, and which of the two causes it was not separated.

The EHXPLLL model forked each output from an automatic task. In Icarus 13 the forked thread took arguments of the task's next call, so CLKOP never toggled and CLKOS ran at the CLKOP rate. The engine clock therefore ran at 270 MHz instead of 54 MHz in every earlier Icarus run, and the SDRAM clock (CLKOP of its PLL) was stopped, which held the SDRAM domain in reset. The model now forks each output from its edge process. A 20 us run of both PLLs alone counts 1,985 SDRAM clock edges (none before) and 1,072 engine clock edges (5,285 before).

### Yosys and Verilator unchanged

`flow/synth.sh` was run on a copy of commit 67e78ae (`FLOW_OUT=build/engH/flow_before`) and on a copy with the changes above (`FLOW_OUT=build/engH/flow_after3`). The netlists were compared after cell and net names and `src` attributes were dropped: the multiset of cell types, parameters and attributes, and six rounds of neighbourhood labels over the connections.

| Cell | Before | After |
|---|---|---|
| LUT4 | 24,633 | 24,633 |
| CCU2C | 4,975 | 4,975 |
| TRELLIS_DPR16X4 | 652 | 652 |
| TRELLIS_FF | 34,881 | 34,881 |
| DP16KD | 122 | 122 |
| MULT18X18D | 114 | 114 |

The two `stat -json` outputs are identical, and the comparison finds every one of the 65,475 cells of `capraia_top` matched (61,732 distinct labels, 0 cells without a match). The same comparison against the netlist of the tool-neutral correlator and slot processor forms reports 20 fewer LUT4 and fails, as it did out of context for the receiver and trace forms above.

`flow/lint.sh` gives 0 messages for the engine with both bodies and for the top level. On the changed tree these Verilator targets passed with their build folders under `build/engH`: `make proto-test` (all 6 testbenches, including the top-level smoke test with the trace dump), `make trace-test`, `make corr-test` (three runs bit-exact), `make engine-test` (control and model testbenches with both wrapper bodies) and `make -f tb/band.mk band-test` (every band testbench and its negative runs).

### The run

The four-state run was made with `make top-xcheck` on the changed tree. Icarus repeats 486 notes that it makes an `always_comb` sensitive to a whole vector where it reads a part of it, which does not change the result, and 12 that it ignores `unique` on a case. The run reached its full 2,300 us and passed:

```
xcheck: 130 us, training requests 00, LEDs 0000, 25807 output changes, 0 unknown outputs so far
xcheck: 2010 us, training requests 00, LEDs 0011, 402291 output changes, 0 unknown outputs so far
xcheck: 460367 changes of 36 control outputs after the reset
xcheck: domain resets engine 1, USB 1, SDRAM 1, front ends 11 at the end
36 passed, 0 failed
```

| Run | Simulated | Wall clock | Speed | Result |
|---|---|---|---|---|
| PLL model as before, tool-neutral RTL forms | 2,300 us | 1,579 s | 1.5 us/s | 35 passed, 1 failed: SDRAM domain still in reset, no unknown output |
| PLL model fixed, tool-neutral RTL forms | 2,300 us | 645 s | 3.6 us/s | 36 passed, 0 failed |
| PLL model fixed, forms of the table above | 2,300 us | 725 s | 3.2 us/s | 36 passed, 0 failed |

Wall clock is that of the whole target, and the machine was running synthesis and place-and-route jobs at the same time. Both receivers finished training by 130 us and both bands were running (LEDs 0011) by 2,010 us. No control output was unknown or high impedance from the end of the button pulse (1 us) to 2,300 us, so this run shows the release requirement for the outputs that the testbench checks.

Two faults of an earlier testbench can still be shown. With the button low from time zero it reports `led[3]` as `x` at 1.094 us, and without the pull-ups on the USB strobes it reports them as `z` at 1 us. Neither was repeated on this tree.

### What that run left out

- The testbench checks that every domain leaves reset but not the clock frequencies, so it did not notice the engine clock at 270 MHz in the earlier runs.
- The checks begin at the end of the button pulse. What the outputs do while the button is held, and under each clock domain's own reset, was not checked.
- The run checks control outputs only. `tb/top/capraia_top_tb.sv` does not compile in Icarus 13 (the front-end model's unpacked array parameter, unpacked structures and task arguments in `top_scenario.svh`), so no snapshot or result is checked under four states, and no host access or trace dump is made.
- No SDRAM model is connected and the USB FIFO stays idle, so `sdram_dq` floats and the trace never records in this run.
- Icarus compiled a different text from Yosys and Verilator in the `__ICARUS__` branches of that tree (receiver tables, three trace selects, correlator descriptors, slot position load, `requantize`). Release 1.0 has none of them.
- The tool-neutral forms that were tried were compared with the netlist only by LUT4 count and connections, and the cause of the 20 LUT4 in the correlator or slot processor was not separated.
