# Reacquisition mode: unit growth out of context

The reacquisition mode may grow the scheduler and the correlator by at most a tenth each, in LUTs (LUT RAM included) and in flip-flops, measured out of context with the same flow and seed before and after the change (Capraia-acq engine and prototype specification, Budgets). The correlator adds no multiplier and no block RAM, and the scheduler gains the one block RAM of the window table. The register file's growth is reported beside them.

## Frozen starting figures

The three units were synthesized and placed from the RTL of commit 9a28eca (release 1.0), one seed each, side by side, before any RTL of the mode was written:

```
git worktree add /var/cache/capraia-base 9a28eca
cd /var/cache/capraia-base
FLOW_OUT=/var/cache/base-flow flow/ooc.sh capraia_scheduler 72 1
FLOW_OUT=/var/cache/base-flow flow/ooc.sh capraia_correlator 72 1
FLOW_OUT=/var/cache/base-flow flow/ooc.sh capraia_registers 72 1
```

That is Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`, FPGA wrapper bodies) and nextpnr-ecp5 0.11.1 (`--out-of-context --placer static --freq 72 --seed 1`). LUT4 total counts each CCU2C as two LUT4. A TRELLIS_DPR16X4 (16 x 4 LUT RAM) takes four LUT4 sites, so the LUT figure with LUT RAM is LUT4 total + 4 x DPR16X4. TRELLIS_COMB is nextpnr's count of placed logic cells, which also holds feed-through LUTs and the LUT RAM.

| Unit | LUT4 | CCU2C | LUT4 total | DPR16X4 | LUTs with LUT RAM | TRELLIS_COMB | FF | DP16KD | MULT18 | Fmax (72 MHz target) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Scheduler and result queue | 605 | 114 | 833 | 60 | 1,073 | 1,263 | 506 | 0 | 0 | 104.28 MHz |
| Correlator | 6,632 | 2,381 | 11,394 | 344 | 12,770 | 14,460 | 10,102 | 20 | 50 | 83.06 MHz |
| Register file | 1,977 | 30 | 2,037 | 0 | 2,037 | 2,067 | 3,625 | 1 | 0 | 121.11 MHz (`cfg_clk`), 214.36 MHz (`clk`) |

The limits that follow from them:

| Unit | LUTs with LUT RAM | FF | DP16KD | MULT18 |
|---|---:|---:|---:|---:|
| Scheduler and result queue | 1,180 | 556 | 1 | 0 |
| Correlator | 14,047 | 11,112 | 20 | 50 |

## After the change

The same three runs on commit d143bf8, which holds the mode, the epoch-wrap fix of the scheduler and the register map of the mode (`FLOW_OUT=build/ooc flow/ooc.sh UNIT 72 1` in a worktree of that commit):

| Unit | LUTs with LUT RAM | Growth | FF | Growth | DP16KD | MULT18 | TRELLIS_COMB | Fmax (72 MHz target) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Scheduler, before | 1,073 (833 + 4 x 60) | | 506 | | 0 | 0 | 1,263 | 104.28 MHz |
| Scheduler, after | 1,163 (947 + 4 x 54) | +8.4 % | 545 | +7.7 % | 1 | 0 | 1,345 | 101.53 MHz |
| Correlator, before | 12,770 (11,394 + 4 x 344) | | 10,102 | | 20 | 50 | 14,460 | 83.06 MHz |
| Correlator, after | 13,010 (11,562 + 4 x 362) | +1.9 % | 10,131 | +0.3 % | 20 | 50 | 14,752 | 95.25 MHz |
| Register file, before | 2,037 | | 3,625 | | 1 | 0 | 2,067 | 121.11 MHz (`cfg_clk`) |
| Register file, after | 2,165 | +6.3 % | 3,714 | +2.5 % | 1 | 0 | 2,199 | 134.39 MHz (`cfg_clk`) |

The scheduler and the correlator stay within a tenth in both columns, the scheduler gains exactly the window table's DP16KD, and the correlator adds no block RAM or multiplier. Every unit is more than a third faster than 54 MHz. The scheduler's margin is small (17 LUTs and 11 flip-flops under the limit), and three choices kept it there:

- The table RAM is a `capraia_ram_1r1w` with the block style, which maps to one DP16KD and tells Yosys that the scheduler never reads a word in the cycle it writes it. Without that, Yosys added a read-before-write bypass of about 42 LUTs and 73 flip-flops.
- The next slots' window entries wait in a two-entry queue in the correlator, which latches them into the slot's bank at the start, instead of in staging registers of the scheduler.
- The result queue no longer stores the capture epoch in every entry. Every entry of a search carries the epoch of its CAPTURE, which empties the queue, so the head reads that epoch from the scheduler. This saved 6 DPR16X4 and 16 flip-flops, and RESULT_HEAD reads as before.

The correlator is faster than before on this seed although its logic grew. One seed of each unit was run, so the Fmax figures show that the targets are met, not how the change moved them.
