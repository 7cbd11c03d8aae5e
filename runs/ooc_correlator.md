# Correlator out of context

The shared correlator (`capraia_correlator` with both 2,048-point FFTs, the Doppler mixer, the code product, the power stage and the accumulator) was synthesized alone with the FPGA wrapper bodies. It was then placed and routed out of context on the LFE5U-85F, speed 8, CABGA756. The target is 72 MHz, a third above the 54 MHz engine clock. You can repeat the runs from the repository root:

```
make -f tb/corr/corr.mk corr-ooc                  # synthesis, then seed 1
make -f tb/corr/corr.mk corr-pnr CORR_SEED=3      # another seed on the same netlist
```

Synthesis is `read_slang` of `rtl/engine/corr/files.f` followed by `synth_ecp5 -nowidelut`, and place and route is `nextpnr-ecp5 --out-of-context --placer static --freq 72`. LUTs below are LUT4 plus two per CCU2C, as in `flow/utilization.py`. LUT RAM (TRELLIS_DPR16X4) is listed on its own.

## Results

| Run | RTL | LUT4 | CCU2C | LUTs | FF | DPR16X4 | EBR | MULT18 | Fmax, seed 1 |
|---|---|---|---|---|---|---|---|---|---|
| 1 | first version | 7,353 | 4,216 | 15,785 | 9,019 | 164 | 39 | 50 | 62.78 MHz, failed |
| 2 | requantizer rewritten | 6,215 | 2,303 | 10,821 | 8,796 | 164 | 39 | 50 | not placed |
| 3 | butterfly sums registered | 6,014 | 2,253 | 10,520 | 9,284 | 164 | 39 | 50 | 87.60 MHz |
| 4 | frame-start compares registered | 6,052 | 2,253 | 10,558 | 9,325 | 164 | 39 | 50 | 88.15 MHz |

Runs 3 and 4 on four placer seeds:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 3 | 87.60 MHz | 91.38 MHz | 83.76 MHz | 81.57 MHz |
| 4 | 88.15 MHz | 95.29 MHz | 91.12 MHz | 91.07 MHz |

Run 4 is the committed RTL, except for a later edit that only removed unused shift registers in the power stage. That edit synthesizes to 6,050 LUT4 with the other counts unchanged, and it was not placed again. The seed 1 report of run 4:

```
Info:               DP16KD:      39/    208    18%
Info:           MULT18X18D:      50/    156    32%
Info:           TRELLIS_FF:    9325/  83640    11%
Info:         TRELLIS_COMB:   12480/  83640    14%
Info: Max frequency for clock 'clk': 88.15 MHz (PASS at 72.00 MHz)
```

## Cause and fix

Run 1 missed by 13%. Its critical path (15.9 ns, of which 10.6 ns routing) started at a first-butterfly register of forward stage 4. It ran through the second butterfly's subtraction, the rounding adder and the range comparators of the requantizer, and back into the feedback delay. Every requantizer was built from a full-width rounding adder and two magnitude comparators, so the requantizers also took most of the 4,216 carry cells.

Run 2 rounds by shifting first and adding a single round-up bit. It detects saturation from the bits above bit 17, so each requantizer has one incrementer and no comparator. Each butterfly now stores its raw difference (20 bits) in the delay line and requantizes once, at its output, so each feedback loop holds a single adder. Saturations are recorded per frame at each stage output from shared position counters instead of global advance counts. This removed 1,913 carry cells.

Run 3 adds a register between each second-butterfly sum and its requantizer. It also folds the −j of the forward stages into swapped operands instead of a negation, and registers the inverse FFT's schedule look-up. Its worst paths ran from an output-position comparator through the shift select into a requantizer (11.4 to 12.7 ns over the seeds). Run 4 registers those comparisons one element ahead. The worst path of run 4 is the shift select of forward stage 0 into its requantizer (11.3 ns, of which 8.3 ns routing). After each change, the FFT and correlator testbenches were run again and still matched the model bit for bit.

## Memory

The 39 EBR exceed the correlator's budget of about 20. Each FFT takes 15:

| Use | EBR per FFT |
|---|---|
| Twiddle ROMs of span 2,048, 512 and 128, full tables | 4 + 1 + 1 |
| 1,024-deep delay, 38 or 40 bits | 3 |
| 512-deep delay, 38 or 40 bits | 2 |
| 256-deep and 128-deep delays, 38 or 40 bits | 2 + 2 |

The code spectrum takes 4 more, the Doppler table 2 and the accumulator 3. A first-butterfly difference needs 19 bits, and a second-butterfly sum needs 20 bits before its requantization. No delay line of 128 words or more therefore fits the 36-bit EBR width, and each takes one block more than its depth alone would need. The twiddle files hold every W_L^m, and the ROM wrapper must be as deep as its file, so the RTL alone cannot fold the tables. The generated tables are exactly octant-symmetric, which was checked over all five spans. Octant files from `model/gen_tables.py` would therefore bring each FFT's twiddle ROMs from 6 EBR to about 2. A half-length code spectrum (the code is real) would save 2 more.

## Not checked

Hold timing was not examined. The runs are out of context, with no I/O and no floorplan. Yosys does not pack pipeline registers into MULT18X18D for ECP5, so all 50 multipliers run without their internal registers, and the registers around them are in the fabric. The synthesized netlist was not simulated.
