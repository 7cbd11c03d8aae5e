# Correlator multipliers

The correlator's budget is 46 multipliers of the design's 110 (Capraia-acq engine and prototype specification, Budgets), and the correlator used 50 MULT18X18D. It now uses 45, with every result unchanged bit for bit and cycle for cycle. Two exact rewrites remove five multipliers: the twiddle multiplier of the span-8 stage in each FFT takes two products instead of four, and the Doppler mixer takes three instead of four. The fixed-point model and the generated tables are unchanged.

## Where the multipliers are

The correlator was synthesized alone with `make -f flow/flow.mk ooc-corr` (`flow/ooc.sh`, `read_slang`, `synth_ecp5 -nowidelut`, FPGA wrapper bodies), and every MULT18X18D of the netlist was traced to its source line through its `src` attribute. Every product is at most 18 x 18 signed, so none takes more than one MULT18X18D.

| Unit | Products | Widths (signed) | Before | After |
|---|---|---|---:|---:|
| Doppler mixer | sample x cos, sin | 5 x 14 | 4 | 3 |
| Forward FFT, stages of span 2048, 512, 128 and 32 | data x twiddle | 18 x 18 | 16 | 16 |
| Forward FFT, stage of span 8 | data x twiddle | 18 x 18 | 4 | 2 |
| Code product | spectrum x conjugate code | 18 x 18 | 4 | 4 |
| Inverse FFT, stages of span 32 to 2048 | data x conjugate twiddle | 18 x 18 | 16 | 16 |
| Inverse FFT, stage of span 8 | data x conjugate twiddle | 18 x 18 | 4 | 2 |
| Power | two squares | 18 x 18 | 2 | 2 |
| Correlator | | | 50 | 45 |

The mixer after the change multiplies 6 x 14 and two 5 x 15. The 64-point FFTs of the channelizers have no stage of span 8, so the channelizers keep their 48 multipliers.

## The rewrites

At span 8 the twiddle exponent m is 0 to 3, and the generated table holds W_8^0 = 2^16, W_8^1 = 46,341 - j 46,341, W_8^2 = -j 2^16 and W_8^3 = -46,341 - j 46,341. The imaginary part of x W (a wi + b wr, or b wr - a wi for the conjugate, with x = a + j b and W = wr + j wi) needs only the products a wi and b wr, which the stage still forms for every element. At odd m both parts of W have the same magnitude, so the real part is made of the same two products and is negated at m = 1. At even m the twiddle is 1 or -j, and the real part is the data itself, placed above 16 zero bits, so that the rounder gives exactly the value and the clip flag of the product that it replaces. The rounder now takes a negate input and negates after rounding as invert and increment. That is exact, because rounding to nearest with ties to even gives -x exactly the negative result of x. Saturation and the clip flag come after the negation as before, so -(-2^17) still saturates and sets the stage's flag. The rewrite holds only for a W_8 table with exactly these magnitudes, which the FFT testbenches check at every position.

The mixer computes (re + j im)(cos - j sin) as (re + im) cos - im (cos - sin) and (re + im) cos - re (cos + sin). The sums have 6 and 15 bits and are formed in the operand register stage, so every operand still comes from a register and the mixer keeps its latency. The results have always been taken modulo 2^18, and the products are kept to that width.

Both rewrites keep every register stage, so the FFT, correlator and engine latencies are unchanged.

## Results

Synthesis out of context, LUTs as LUT4 plus two per CCU2C (`flow/utilization.py`):

| Run | LUT4 | CCU2C | LUTs | DPR16X4 | FF | EBR | MULT18 |
|---|---:|---:|---:|---:|---:|---:|---:|
| Before (HEAD 9d27036) | 6,750 | 2,403 | 11,556 | 362 | 10,137 | 20 | 50 |
| Span 8 only | 6,872 | 2,403 | 11,678 | 362 | 10,039 | 20 | 46 |
| Span 8 and mixer | 6,872 | 2,418 | 11,708 | 362 | 10,043 | 20 | 45 |

Synthesized alone, one span-8 twiddle multiplier goes from 64 LUT4, 58 CCU2C and 312 flip-flops to 125 LUT4, 58 CCU2C and 263 flip-flops, and the mixer from 19 LUT4 and 24 CCU2C to 19 LUT4 and 41 CCU2C. The correlator grows by 152 LUTs (1.3%) and loses 94 flip-flops. Its budget is 11,500 LUTs, which it already exceeded by 56 before the change and now exceeds by 208, LUT RAM not counted. With LUT RAM counted as four LUTs per DPR16X4 it has 13,156 LUTs.

Synthesis of the whole design (`make -f flow/flow.mk synth`) gave 109 MULT18X18D against 114 before. Its LUT and flip-flop totals are not compared here, because the working tree held changes to the trace and the receivers at the same time.

Place and route out of context at 72 MHz with the static placer, three seeds side by side on one netlist:

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|
| Before | 92.76 MHz | 89.49 MHz | 95.43 MHz |
| Span 8 only | 90.05 MHz | 88.61 MHz | 83.38 MHz |
| Span 8 and mixer, before the mixer's registers were renamed | 80.85 MHz | 94.43 MHz | 92.33 MHz |
| Span 8 and mixer, final | 89.53 MHz | 99.06 MHz | 89.96 MHz |

The seed 1 report of the final netlist:

```
Info:               DP16KD:      20/    208     9%
Info:           MULT18X18D:      45/    156    28%
Info:           TRELLIS_FF:   10043/  83640    12%
Info:         TRELLIS_COMB:   14906/  83640    17%
Info:         TRELLIS_RAMW:     362/  10455     3%
Info: Max frequency for clock 'clk': 89.53 MHz (PASS at 72.00 MHz)
```

Every run meets 72 MHz. The worst paths before and after take 10.1 to 12.4 ns, of which 7.2 to 9.1 ns is routing. Eleven of the twelve start at an FFT stage's schedule register and run through its shift select into a requantizer, as `runs/ooc_correlator.md` describes, and the twelfth starts at the twiddle exponent of inverse stage 2 (span 32). Synthesis names their last cells after other units (`u_power.out_clipped`), and no named cell belongs to the changed logic. The same logic gave 80.85 and 89.53 MHz on seed 1 with only register names changed, so the figures show the spread of placement, not the cost of the change. Synthesis took 30 to 40 s and each seed 183 to 225 s.

You can repeat the runs from the repository root, with seeds 2 and 3 placed from the netlist of the first command:

```
make -f flow/flow.mk ooc-corr FLOW_OUT=build/mult/flow/final OOC_SEED=1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/mult/flow/final/ooc/capraia_correlator.json \
  --out-of-context --freq 72 --placer static --seed 2 --report build/mult/flow/final/ooc/report_seed2.json \
  --log build/mult/flow/final/ooc/pnr_seed2.log --quiet
```

## Checks

Every check passed on the final RTL, with the model and the tables unchanged:

| Command | Result |
|---|---|
| `make -f tb/fft/fft.mk fft-test FFT_BUILD=build/mult/fft` | 9 runs bit-exact (fft64, fft2048, ifft2048, each with stalls, after a reset and without shifts), output identical to the run before the change, cycle counts included |
| `make -f tb/corr/corr.mk corr-test CORR_BUILD=build/mult/corr` | 3 runs bit-exact, every line of the testbench output identical to the run before the change |
| `make -f tb/engine/engine.mk engine-model engine-overflow engine-reacq ENGINE_OUT=build/mult/engine` | model case 14,968 (FPGA) and 14,992 (ASIC) checks, 0 failures, 902,208 cycles as before; 18 overflow cases passed and the wrong vector failed; reacquisition 50,826 and 50,729 passed, 0 failed, and the wrong window flag failed |
| `make -f tb/band.mk band-test-chan BAND_BUILD=build/mult/band` | 3 runs bit-exact |
| `make -f tb/corr/corr.mk corr-lint`, `make -f tb/fft/fft.mk fft-lint`, `make -f flow/flow.mk lint` | no message |
| `make -f tb/top/top.mk top-xcheck-build` | Icarus compiles the top level |

The test times were 15 s (FFT), 12 s (correlator), 139 s (engine) and 7 s (channelizer) with three jobs.

Each rewrite was seen to fail a testbench when altered, in copies of the RTL outside the source tree. The FFT testbench failed with the m = 1 negation inverted, without the negation of the inverse at m = 2, with the two data parts swapped at even m, and with the rounder's negation one short. A copy that changed the result only where the inverse negates -2^17 at m = 2 passed the shifted ifft2048 vectors and failed the unshifted ones, so that saturation is reached. The correlator testbench failed with the mixer's sample sum made a difference and with cos + sin cut to 14 bits.

## Not checked

The whole design was not placed and routed, and hold was not examined out of context. Three seeds were run for each netlist, not four.

Three further rewrites were considered and not built, so their costs below are estimates. The code product in three products, and the general twiddle multipliers in three, each need a sum of two 18-bit data parts, which is 19 bits wide. A 19 x 18 product synthesized alone took one MULT18X18D, 20 CCU2C and 18 LUT4, so with its three sums such a rewrite would cost more than 100 LUTs for one multiplier. One multiplier shared in time at span 8 would fit, because only the elements at m = 1 and m = 3 need a product and they are two cycles apart, but the data of even m would then need its own path to the output in both parts, about another 110 LUTs per stage for one more multiplier. The mixer at 30 LUTs and the span-8 stages at 61 each were the cheapest.
