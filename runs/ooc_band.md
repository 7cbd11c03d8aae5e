# Band datapath and snapshot array out of context

The band datapath (`capraia_band`: channelizer with its 64-point FFT and slot selection, slot processor, capture window) and the snapshot array (`capraia_snapshot_array`: 28 snapshot units, two requantizers and the read tree) were each synthesized alone with the FPGA wrapper bodies and placed and routed out of context on the LFE5U-85F, speed 8, CABGA756, at 72 MHz, a third above the 54 MHz engine clock. The first runs placed the L1 band only, and the runs under Registered filter taps placed L1 and L2 on two seeds each. You can repeat the runs from the repository root:

```
make -j3 -f tb/band.mk band-ooc-band                       # L1 and L2 on seeds 1 and 2, static placer
make -f tb/band.mk band-ooc-snapshot BAND_SNAPSHOT_PLACER=heap
```

`band-ooc` runs both targets, and `BAND_OOC_SEEDS` and `BAND_OOC_PLACER` choose the band runs.

Synthesis is `read_slang` of the unit's file lists followed by `synth_ecp5 -nowidelut`, and place and route is `nextpnr-ecp5 --out-of-context --freq 72` with the static placer unless stated. LUTs are counted as LUT4 plus two per CCU2C, and LUT RAM (TRELLIS_DPR16X4) is listed on its own. The budgets of one band are half of the figures for two channelizers and two slot processors.

## Results

| Run | RTL | LUTs | DPR16X4 | FF | EBR | MULT18 | Fmax, seed 1 |
|---|---|---|---|---|---|---|---|
| Band 1 | first version | 8,070 | 58 | 6,258 | 9 | 42 | not placed |
| Band 2 | final | 7,040 | 106 | 6,328 | 7 | 32 | 83.55 MHz |
| Snapshot 1 | first version | 1,495 | 0 | 558 | 84 | 0 | 120.90 MHz |
| Snapshot 2 | final | 1,894 | 0 | 1,512 | 84 | 0 | static placer did not finish; 108.83 MHz with HeAP |

The fixed band netlist before the two simulation findings below placed at 84.20 MHz.

The final band split by unit, from a hierarchical synthesis of the same RTL:

| Unit | LUTs | Budget | EBR | Budget | MULT18 | Budget |
|---|---|---|---|---|---|---|
| Channelizer (FIR, FFT, slot selection) | 4,450 + 78 DPR16X4 | 6,000 | 5 | 6 | 24 | 24 |
| Slot processor (NCO, mixer, Farrow, capture) | 2,885 + 28 DPR16X4 | 3,500 | 2 | 2 | 8 | 8 |
| Snapshot array, 28 units | 1,894 | 4,200 | 84 | 84 | 0 | 0 |

```
Info:               DP16KD:       7/    208     3%
Info:           MULT18X18D:      32/    156    20%
Info:           TRELLIS_FF:    6328/  83640     7%
Info:         TRELLIS_COMB:    8038/  83640     9%
Info: Max frequency for clock 'clk': 83.55 MHz (PASS at 72.00 MHz)
```

The band's worst path (11.97 ns, 4.44 ns of it routing) runs from a history EBR of the polyphase filter through the wrapper's output select and the tap mask into a FIR multiplier. The snapshot array's worst path with HeAP (9.19 ns) runs from an EBR through the code-period select of its unit into the unit's output register.

## Cause and fix

The first band netlist used 42 multipliers against 32. The Farrow coefficients c2 and c3 were written as products by 2, 3, 4 and 5, and synthesis put ten of them in MULT18X18D. The second and third Farrow products took 20-bit sums, so each needed two multipliers. The coefficients are now shifts and adds, and the sums c2 + t3 and c1 + t2 are held in 18 bits, which their bound for s14 taps allows (the specification, section Resampler), so each product fits one 18 x 18 multiplier.

The same run used 9 EBR against 8. The 128 x 16 input buffer took a block RAM, the seven history lanes (112 bits) took four, and the slot processor held the NCO table (2) and the 128 x 36 channel frame buffer (1). The input buffer is now two 64 x 16 banks and the oldest history lane a separate 64 x 16 memory, both in LUT RAM, so the six middle lanes fit three EBR. The frame buffer moved into `capraia_chan_select`, the channelizer's slot selection, so the channelizer holds 5 EBR and the slot processor only the NCO table.

Each band's write bus carries one sample per cycle, so the array requantizes on that bus, with the gain of the written slot, instead of in every unit. One requantizer part synthesizes alone to 105 LUT4 and 28 CCU2C (161 LUTs), so a pair in each of the 28 units would take about 9,000 LUTs of the 4,200. The flag still goes to the written slot's bit.

In the first snapshot array, synthesis merged the duplicated address and data registers of the read broadcast and of each unit, because they had identical inputs, and one register per band drove all of its EBRs (558 FF in total). Each copy now loads only when its own group or unit is addressed, which keeps the copies apart (1,512 FF).

The final band RTL also follows two simulation findings. With the ASIC wrapper bodies, the channelizer testbench showed that at one sample per cycle the polyphase pass read position 0 of an input bank in the cycle the next block but one wrote it, so each pass now starts in the cycle after the last sample of its block. The band's pulse outputs are also qualified with `clk_enable`, so a pulse lasts one enabled cycle when the FPGA clock gate holds the band.

## Registered filter taps

The full place and route of commit 9dd765c (`runs/pnr_capraia_top.md`, run C) found its worst engine path from a history block RAM of the L2 channelizer into a FIR multiplier register, with 4.26 ns of clock-to-out, 7.69 ns of logic and 10.24 ns of routing. The same path limited the band out of context. Its logic is the block RAM's clock-to-out, two LUTs (one in the wrapper's read port and the tap mask) and the 3.07 ns of the combinational MULT18X18D, because Yosys packs no register into the multiplier.

The channelizer now registers the eight taps after the mask and the eight coefficients from the prototype ROM, so a block RAM output passes only those two LUTs before a flip-flop and every multiplier starts from registers. The FIR flag went at the same time. With `s8` input no branch sum can saturate (the specification, section Polyphase filter), so the sums are 26 bits wide and the rounding has no saturation. The valid pipeline gained the same stage, so the FIR output arrives one cycle later. Every piece of band state still follows the sample index, so the pin-to-snapshot latency in samples does not change. The history write-back still takes the unregistered RAM output, so the read and write addresses of the history memories keep their spacing.

Runs 3 and 4 were placed with the static placer, each on seeds 1 and 2 side by side (`make -j3 -f tb/band.mk band-ooc-band`). Run 3 is commit 0d6ec3a. Run 4 is the same commit with the registered taps and without the FIR flag.

| Run | Band | LUTs | DPR16X4 | FF | EBR | MULT18 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 3, before | L1 | 7,042 | 106 | 6,328 | 7 | 32 | 84.78 MHz | 82.28 MHz |
| 3, before | L2 | 7,030 | 106 | 6,328 | 7 | 32 | 84.08 MHz | 84.16 MHz |
| 4, after | L1 | 6,845 | 106 | 6,548 | 7 | 32 | 99.07 MHz | 101.02 MHz |
| 4, after | L2 | 6,851 | 106 | 6,548 | 7 | 32 | 99.25 MHz | 100.72 MHz |

All four placements of run 3 have the same worst path, from a history EBR through the two LUTs and a multiplier (11.80 to 12.15 ns):

```
Info:   clk-to-q  4.26  4.26 Source u_chan.u_history.memory.0.1.DOB6
Info:      setup  0.00  12.15 Source u_chan.product_i[1]_TRELLIS_FF_Q_6.M
Info: 7.69 ns logic, 4.46 ns routing
```

In run 4 no path from a block RAM or a multiplier is the worst any more. The worst paths (9.90 to 10.09 ns) are mostly routing and end at overflow flags. In L1 seed 1 the path starts at the channelizer's latched schedule and runs through the first FFT stage's requantizer into its saturation flag. In L1 seed 2 and L2 seed 2 it starts at the second FFT stage's schedule register and ends at the band's FFT flag output register. In L2 seed 1 it runs from the slot mixer's sum into the mixer flag.

```
Info:   clk-to-q  0.40  0.40 Source sched_chan_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.09 Source u_chan.u_fft.u_core.g_stage[0].g_dif.u_stage.g_twiddle.result_clipped_TRELLIS_FF_Q.DI
Info: 2.72 ns logic, 7.38 ns routing
```

The other paths of the same kind already end in a register. The FIR products are registered, the prototype ROM sits in LUTs and now feeds the coefficient register, and the twiddle ROM of the first channel FFT stage (one EBR) passes only its quadrant rotation before the multiplier's operand register in `capraia_fft_twiddle`. nextpnr reports only the worst path of each clock, so the paths behind it were not listed, and the twiddle path was not timed on its own.

## Not checked

The static placer did not finish the final snapshot array alone. Its RAM overlap stayed between 25% and 31% and never fell below the 15% at which it legalizes block RAMs, for 13 minutes on seed 1 and 20 minutes each on seeds 2 and 3, and also on the first version when it was synthesized again. The HeAP figure above stands in for it until the snapshot array is placed with the rest of the engine. The snapshot array was not placed again for runs 3 and 4. Hold timing and seeds 3 and 4 were not run, and the registered taps have not yet been through a full place and route. Out of context there is no floorplan, so the snapshot EBRs sit closer together than across the whole die. The netlists were not simulated.
