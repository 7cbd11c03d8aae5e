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
| 5 | quarter tables, half code spectrum, delay rings | 6,633 | 2,381 | 11,395 | 10,102 | 344 | 20 | 50 | 93.50 MHz |

Runs 3 to 5 on four placer seeds:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 3 | 87.60 MHz | 91.38 MHz | 83.76 MHz | 81.57 MHz |
| 4 | 88.15 MHz | 95.29 MHz | 91.12 MHz | 91.07 MHz |
| 4, power stage trimmed | 96.84 MHz | 90.46 MHz | 91.73 MHz | 90.26 MHz |
| 5 | 93.50 MHz | 88.86 MHz | 90.87 MHz | 87.90 MHz |

After run 4 an edit removed unused shift registers in the power stage. It synthesizes to 6,050 LUT4 with the other counts unchanged, and its row above was placed as the starting point of run 5. The seed 1 report of run 4:

```
Info:               DP16KD:      39/    208    18%
Info:           MULT18X18D:      50/    156    32%
Info:           TRELLIS_FF:    9325/  83640    11%
Info:         TRELLIS_COMB:   12480/  83640    14%
Info: Max frequency for clock 'clk': 88.15 MHz (PASS at 72.00 MHz)
```

The seed 1 report of run 5:

```
Info:               DP16KD:      20/    208     9%
Info:           MULT18X18D:      50/    156    32%
Info:           TRELLIS_FF:   10102/  83640    12%
Info:         TRELLIS_COMB:   14461/  83640    17%
Info:         TRELLIS_RAMW:     344/  10455     3%
Info: Max frequency for clock 'clk': 93.50 MHz (PASS at 72.00 MHz)
```

## Cause and fix

Run 1 missed by 13%. Its critical path (15.9 ns, of which 10.6 ns routing) started at a first-butterfly register of forward stage 4. It ran through the second butterfly's subtraction, the rounding adder and the range comparators of the requantizer, and back into the feedback delay. Every requantizer was built from a full-width rounding adder and two magnitude comparators, so the requantizers also took most of the 4,216 carry cells.

Run 2 rounds by shifting first and adding a single round-up bit. It detects saturation from the bits above bit 17, so each requantizer has one incrementer and no comparator. Each butterfly now stores its raw difference (20 bits) in the delay line and requantizes once, at its output, so each feedback loop holds a single adder. Saturations are recorded per frame at each stage output from shared position counters instead of global advance counts. This removed 1,913 carry cells.

Run 3 adds a register between each second-butterfly sum and its requantizer. It also folds the −j of the forward stages into swapped operands instead of a negation, and registers the inverse FFT's schedule look-up. Its worst paths ran from an output-position comparator through the shift select into a requantizer (11.4 to 12.7 ns over the seeds). Run 4 registers those comparisons one element ahead. The worst path of run 4 is the shift select of forward stage 0 into its requantizer (11.3 ns, of which 8.3 ns routing). After each change, the FFT and correlator testbenches were run again and still matched the model bit for bit.

## Memory

Run 4 used 39 EBR against the correlator's budget of about 20. Each FFT took 15. Its twiddle ROMs of span 2,048, 512 and 128 held every W_L^m (4 + 1 + 1), and its four delay lines of 128 words or more took 9. A first-butterfly difference needs 19 bits and a second-butterfly sum needs 20 bits before its requantization, so each 38-bit or 40-bit word took one block more than its depth alone would need. The code spectrum took 4 more, the Doppler table 2 and the accumulator 3.

Run 5 keeps every value that the datapath uses and changes only where it is stored:

- A stage of span 128 or more reads the first quarter of its twiddle table and rotates it by (-j)^q for the quadrant q of the exponent. The parts are swapped and negated as invert and increment in front of the operand register. The quarter of span 2,048 or 512 fills one block, and the 32 words of span 128 go to logic.
- The Doppler table keeps its first quadrant, 256 words in one block. The mixer rotates the snapshot sample instead of the table, and the sample widens to 5 bits.
- The code spectrum keeps C[0] to C[1023] in natural order and reads conj(C[2048 - k]) above bin 1,024, which is exact for a real code. Both C[0] and C[1024] are real, so word 0 holds the two real parts.
- A delay of 128 words or more keeps the low 36 bits of its word in block RAM. The 2 or 4 bits above go through a 16-word ring whose words hold DELAY/16 fields and shift up by one field on every write. The ring fits LUT RAM with no read multiplexer.

The generated tables are exactly quadrant-symmetric and the code spectrum exactly conjugate-symmetric. `model/gen_tables.py` refuses to write a folded table that does not rebuild its whole table, and `model.tables.load` checks the committed files again. The folded files are listed in the specification, section Generated tables.

| Use | Run 4 EBR | Run 5 EBR |
|---|---|---|
| Twiddle ROMs, both FFTs | 12 | 4 |
| Delay lines, both FFTs | 18 | 10 |
| Code spectrum | 4 | 2 |
| Doppler table | 2 | 1 |
| Accumulator | 3 | 3 |
| Total | 39 | 20 |

The forward FFT synthesized alone shows what each change costs. The quarter tables add 212 LUT4 and 54 CCU2C over its three stages. Written as a conditional negation they took 90 LUT4 more, because the swap and the inversion then did not share a LUT. The rings add 21 LUT4, 80 DPR16X4 and 312 flip-flops. A first attempt moved the upper bits to a second 1R1W RAM of the same depth instead. It cost 78 LUT4 and 24 DPR16X4 per FFT, and synthesis still put the upper bits of the 512-word and 1,024-word delays in block RAM, so it stopped at 24 EBR. Octant tables were not built. A 65-word octant ROM for span 512 still synthesizes to one block, so an octant table saves no block over a quarter table and needs an address reflection as well.

The worst paths of run 5 are of the same kind as in run 4. They run from an FFT stage's frame start or schedule through its shift select into a requantizer (10.7 to 11.4 ns over the seeds, about 70% routing), and none of them passes through a folded table or a ring.

After each change the FFT testbenches (fft64, fft2048, ifft2048) and the correlator testbench were run with both wrapper bodies and matched the model bit for bit, and `make -f tb/band.mk band-test-chan` passed with both. The new tables and the ring were also seen to fail a testbench when altered: one bit of `corr_twiddle_s1_quarter.mem` failed fft2048, a Doppler quarter word failed the mixer check, and a ring with one field too few failed fft2048. A change to bit 14 of C_re[1024] in word 0 failed the code product at one bin per frame. A change to its least significant bit passed the correlator testbench, because the product at that bin rounds it away for the test's data, so only the table check in `model.tables.load` covers it.

## Not checked

Hold timing was not examined. The runs are out of context, with no I/O and no floorplan. Yosys does not pack pipeline registers into MULT18X18D for ECP5, so all 50 multipliers run without their internal registers, and the registers around them are in the fabric. The synthesized netlist was not simulated. After run 5 the engine model testbench (`tb/engine/engine.mk engine-model`, case ci_short) passed with both wrapper bodies, but the top-level testbenches, the whole-design synthesis and packing and the planted-fault run were not repeated, so the device total of EBR was not measured again. Run 5 leaves 105 of the correlator's 11,500 LUTs and adds 777 flip-flops, most of them the registered read ports of the rings.
