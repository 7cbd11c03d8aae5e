# Receivers out of context

Each receiver was synthesized with its speed bridge, joined as in `capraia_top`, and placed and routed out of context on the LFE5U-85F, speed 8, CABGA756. The targets are a third above the operating clocks: 96 MHz on clk_fe for L1, 75 MHz for L2, and 72 MHz on clk_engine for the bridge read side. You can repeat the runs from the repository root, one seed per process:

```
FLOW_OUT=build/ooc_s1 flow/ooc.sh receiver_l1 96 1
FLOW_OUT=build/ooc_s2 flow/ooc.sh receiver_l1 96 2
FLOW_OUT=build/ooc_s1 flow/ooc.sh receiver_l2 75 1
FLOW_OUT=build/ooc_s2 flow/ooc.sh receiver_l2 75 2
```

Synthesis is `read_slang` followed by `synth_ecp5 -nowidelut`, and place and route is `nextpnr-ecp5 --out-of-context --placer static` with both clocks given in an SDC file (`OOC_PLACER=heap` selects HeAP, which was not needed). nextpnr packs DELAYF and IDDRX1F only into a placed PIO, so the four data inputs get input buffers on their pins of `constraints/capraia.lpf`. The clocks enter on ports without a global buffer. LUTs are LUT4 plus two per CCU2C. Each bridge also holds 5 TRELLIS_DPR16X4 (its 16-entry FIFO), which are listed apart as in the other records. The "before" runs used the receiver and bridge of commit 0d6ec3a with the same script.

## Results

| Run | LUT4 | CCU2C | LUTs | FF | clk_fe, seed 1 | clk_fe, seed 2 | clk_engine, seeds 1 and 2 |
|---|---:|---:|---:|---:|---:|---:|---:|
| L1 before | 492 | 211 | 914 | 544 | 75.48 MHz | 74.76 MHz | 291.80, 270.27 MHz |
| L1 after | 457 | 65 | 587 | 546 | 183.05 MHz | 178.99 MHz | 235.02, 217.25 MHz |
| L2 before | 493 | 215 | 923 | 544 | 84.48 MHz | 82.93 MHz | 235.40, 252.02 MHz |
| L2 after | 450 | 68 | 586 | 546 | 169.03 MHz | 180.25 MHz | 264.13, 270.93 MHz |

Both receivers and bridges now take 1,173 LUTs against the specification's 1,200 (1,837 before). In the hierarchical synthesis of the whole prototype (`flow/synth.sh --hierarchy`, on the working tree of these runs, with the trace being wired in) `g_band[0]` took 591 LUTs and `g_band[1]` 604, 1,195 in total, so only 5 LUTs remain below the budget in context. L1 missed 96 MHz before on both seeds. L2 met 75 MHz before, but the same chain limited clk_fe_l2 in the full place and route (`runs/pnr_capraia_top.md`).

The worst clk_fe path before, L1 seed 1:

```
Info:   clk-to-q  0.40  0.40 Source u_receiver.fall_change_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_B_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  13.25 Source capture_early_TRELLIS_FF_Q.DI
Info: 6.44 ns logic, 6.80 ns routing
ERROR: Max frequency for clock     'clk_fe': 75.48 MHz (FAIL at 96.00 MHz)
```

It has 73 logic levels. L2 seed 1 had 71 (11.84 ns) on the same chain, ending at the capture register. After the fix, L1 seed 1:

```
Info:   clk-to-q  0.40  0.40 Source u_receiver.run_start_next_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_CCU2C_A1_B0_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_S1_LUT4_C_Z_LUT4_D_Z_LUT4_Z_11_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.46 Source u_receiver.run_start_next_LUT4_Z_6_C_TRELLIS_FF_Q.CE
Info: 1.85 ns logic, 3.61 ns routing
Info: Max frequency for clock     'clk_fe': 183.05 MHz (PASS at 96.00 MHz)
```

It has 9 logic levels, from a best_length register through the window check (`best_length >= MIN_WINDOW`) and the STATE_SET_LOAD decode into the enables of the rotating pair registers. The worst path of every seed after the fix runs through the same check (5.46 to 5.92 ns, 9 or 10 levels).

## Cause and fix

The capture choice and the margin were computed at run time by the functions that describe them (`rise_margin`, `fall_margin`, `capture_margin`, `best_capture`). They take `int` arguments, so synthesis built 32-bit subtractions, a remainder by 10 and 32-bit compares on the 4-bit phase interval, chained into the capture register and into the margin fields of LINK_Lx. These chains held most of the 211 carry cells. The functions are now evaluated at elaboration into three tables indexed by the measured halves (32 entries), the phase interval and the capture (16 entries each). The run-time logic reads the tables. With this change alone, the L1 link took 720 LUTs and reached 185.94 to 193.20 MHz (L2 171.17 to 193.16 MHz).

The tap sweep kept a run length, run start, best length and best start for each of the four pairs, each with its own incrementer and comparator, and an adder and a comparator per pair for the final tap. STATE_SWEEP_MOVE, STATE_SET_LOAD and STATE_SET_MOVE now take four cycles per step. The pair registers rotate by one pair per cycle, and one incrementer, one comparator and one adder serve the pair in slot 0. STATE_SET_MOVE issues the DELAYF move of pair k in cycle k of each tap, and LOADN is pulsed in the first cycle of STATE_SET_LOAD, so the first move follows it by 4 cycles instead of 2. The chosen taps are unchanged.

The margin of the previous capture (read while training) and of the chosen capture (read after it) now share one table look-up, whose capture index is switched by STATE_MEASURE. This saved 4 to 6 LUTs per receiver.

The check for a missing epoch compared the 17-bit cycle count with 72,008 (56,008 on L2) and held the count at all ones. It now flags the count equal to 72,009 (56,009), which gives the same single slip pulse, because the slip retrains the receiver and clears the expected epoch before the count can pass that value. The saturation was dropped, since the count is only read while an epoch is expected.

## Latency

No register was added or removed on the sample path (IDDRX1F to `sample_i` and `sample_q`) or on the epoch path (reference capture to `epoch_event` and `sample_epoch`), so the pin-to-snapshot latency in samples is unchanged. Training takes longer: 643 more forwarded cycles for the sweep and tap setting, plus the wait for the next reference group. In the receiver testbench the first training ends 11.0 µs later on L1 and 14.0 µs later on L2. The band still restarts at the first even epoch after training, so a training that ends just before an even epoch can now restart the band one even epoch later.

## Verification

| Check | Result |
|---|---|
| `tb/proto/run_tests.sh` (all six unit testbenches) | every test passed |
| Receiver testbench, both bands, messages against the RTL of commit 0d6ec3a | all 30 check lines per band identical (taps, LINK_Lx, capture, margin, epoch cycle, index offsets, event counts), only the training end times differ |
| New case: an EPOCH_ALIGN of 4 reference cycles lengthens one epoch | slip flagged 125.9 ns (L1) and 70.4 ns (L2) before the late edge, one slip each, index offset unchanged after retraining; the RTL of commit 0d6ec3a gives the same |
| The same case on L1 with the missing-epoch compare moved to 72,040 | fails ("slip in an epoch of 1000000.0 ns") |
| Yosys equivalence (`equiv_simple`, `equiv_induct`) of the table change alone against commit 0d6ec3a | 413 of 413 cells proven on each band |
| Yosys equivalence of the shared margin look-up against the RTL before it | every register and output proven on each band (419 of 425 cells); the 6 unproven cells are the two look-up wires, which differ by design in the states that do not read them |
| `flow/lint.sh` | passed, 0 messages |
| `flow/ooc.sh` on the old RTL at 96 MHz, with a data pin removed from the LPF, and with a placer that nextpnr rejects | exit 1 with "MISSED", "FAIL data pins ... missing" and "FAIL no timing report" |

The equivalence script is not in the repository. The rotation and the missing-epoch compare change the cycle-level behaviour of training and of unreachable counter states, so they were checked by the testbench only. Yosys could not prove the missing-epoch compare by induction (17 counter bits stay unproven, from states that the receiver cannot reach).

## Not checked

`make -f tb/top/top.mk top-short` did not finish. Its Verilator build of the top-level testbench, on the working tree of these runs with the trace being wired in, spent 80 minutes compiling one generated file (`Vcapraia_top_tb___024root__0.cpp`, 11.8 MB) on the shared machine and was stopped, so the short case was not run with these receivers. The smoke test of the prototype top level with the engine stub (`tb_top_smoke`) passed with them. The whole prototype was not placed and routed again with these receivers, so the in-context clk_fe_l1 and clk_fe_l2 figures are those of `runs/pnr_capraia_top.md`. Out of context the clocks run on general routing. Hold was not checked: `flow/hold_check.py` on the routed SDF of seed 1 reported "no register input has a same-clock path", because the clocks enter on ports with no global buffer. The DELAYF pulse spacing of STATE_SET_MOVE (one move per pair every 4 cycles, the first 4 cycles after LOADN) was not compared with the ECP5 data sheet, and the simulation model steps on every rising edge of MOVE. The netlists were not simulated.

## Epoch capture correction and phase position

Two top-level tests failed on the receivers above. With the epoch edge 0.2 ns before the forwarded rising edge that starts a sample, the falling-edge capture saw the edge one cycle after the rising-edge timeline, and index zero fell one sample late (`epoch_phase_0`, `epoch_phase_1`). LINK_Lx [17:12] was a group counter started at the end of training, so it did not follow the reference phase and the host's EPOCH_ALIGN procedure picked 0 (`epoch_align`). A falling-edge choice for an edge in the last two tenths of a cycle now tags the sample one cycle ahead, and [17:12] is read from a table indexed by the measured phase interval (0, 7, 14, 21 or 28 on L1, 0, 5, 11, 16 or 22 on L2). The missing-epoch compare moved to 72,001 (56,001 on L2), because an epoch lengthened by one reference cycle arrives only 7.2 (5.6) cycles late, inside the old 9-cycle slack, and `epoch_align_1` saw that late epoch tagged as index zero before the retrain.

The same flow as above, seed 1, on the working tree that became the next commit:

| Figure | Before | After |
|---|---:|---:|
| Receivers and bridges in the whole design (`flow/synth.sh --hierarchy`) | 1,195 LUTs | 1,155 LUTs |
| L1 receiver alone, LUTs | 587 | 560 |
| L1, clk_fe (target 96 MHz) | 183.05 MHz | 178.06 MHz |
| L2 receiver alone, LUTs | 586 | 568 |
| L2, clk_fe (target 75 MHz) | 169.03 MHz | 165.98 MHz |

Every `epoch_phase_N`, `epoch_align`, `epoch_align_1/3/4`, `epoch_calibrate` and `epoch_unaligned` top-level test passes, and the receiver testbench gained cases 0.2 ns before and after a sample start, which the previous receiver fails on both bands. The missing-epoch case of the unit testbench still lengthens the epoch by four reference cycles only. The one-cycle case is covered at the top level by `epoch_align_1`.
