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
