# Place and route of capraia_top

The whole prototype was taken through synthesis, packing and full place and route on the LFE5U-85F, speed grade 8, CABGA756, with the committed pin plan (`constraints/capraia.lpf`). Every seed ran in its own nextpnr process, side by side, with no allow-fail or allow-unconstrained option. The tools were Yosys 0.69 and nextpnr-ecp5 0.11.1.

```
make synth pack
make pnr-seeds SEEDS="1 2 3 4"
PNR_PLACER=heap make pnr-seeds SEEDS="1 2"
```

Fourteen source trees and five trial floorplans were run:

| Run | Sources | Placer | Seeds |
|---|---|---|---|
| A | commit b84bc25 with the band datapath, correlator and prototype units as they stood shortly before their own commits | static | 1 to 4 |
| B | commit 6db69c9 | static, then HeAP | 1 to 4, then 1 |
| C | commit 9dd765c (registered crossing levels, folded correlator tables) | HeAP | 1 and 2 |
| D | commit 67e78ae, the complete prototype with the trace | HeAP, router1 and router2 | 1 to 4, and 1 and 2 |
| E | commit 332232a, with the floorplan | HeAP, router1 | 1 to 4 |
| F | the working tree that became commit 6b72667, with a trace region and global enables (trial) | HeAP, router1 | 1 to 4, then 1 and 2 |
| G | commit 4c18f7d, the release sources | HeAP, router1 | 1 to 4 (1 and 3 stopped by a machine stop) |
| H | commit 8fdf4a3 (the same `rtl/` and `flow/` as 4c18f7d, one more crossing row) | HeAP, router1 | 1 to 4 |
| I | commit 9a28eca, release 1.0 (the same `rtl/` and `constraints/` as 8fdf4a3, committed seed 2) | HeAP, router1 | 1 to 4 |
| J | commit d143bf8, the reacquisition mode, the epoch-wrap fix and the host bridge's NOT_READY during a clk_engine reset | HeAP, router1 | 1 to 4 |
| K | commit eb3d032, copies of the high-fanout enables | HeAP, router1 | 1 to 4, and placement trials on its netlist |
| L | commit 71974f7, release 2.0 (requantizer split, peak reset, bands region) | HeAP, router1 | 1 to 4 |
| T1 to T5 | the netlist of run L with five floorplans that split the upper half by band (trials) | HeAP or static, router1 | 1 to 4, T4 also 5 to 8 |
| M | commit 4662a2f, the first trace change of release 3.0, with trial T1's floorplan (trial) | HeAP, router1 | 1 to 4 |
| N | commit 253fd6c, release 3.0's trace, one band in each half and every RAM at a fixed site | static, router1 | 1 to 4 |

In run A the branch-packed prototype table was read from a folder given by `CAPRAIA_GEN_DIR`, because the working tree did not yet hold `rtl/gen/chan_proto_branch.mem`. Its words are identical to the file committed later.

## Run N: release 3.0 closure

Run N placed and routed four seeds of commit 253fd6c side by side, the trace of release 3.0 with its slimmer packer, with the floorplan of trial T4 below (`constraints/floorplan.csv`, one band in each half of the upper half, and `constraints/floorplan_sites.csv`, all 123 block RAMs at fixed sites), the static placer and `flow/floorplan.py` leaving every slice group that spans two regions to the placer. `PNR_TIMEOUT` was 5,400 s, and simulations shared the machine.

`flow/synth.sh` gave 41,970 TRELLIS_COMB and 35,643 TRELLIS_FF after packing (50.2% and 42.6%), with 123 DP16KD and 114 MULT18X18D.

| Seed | Result | clk_engine | clk_sdram | clk_fe_l1 | clk_fe_l2 | clk_usb | clk_ref | Router1 iterations | Place / total s |
|---|---|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | every clock met | 76.13 | 162.07 | 179.21 | 152.58 | 103.66 | 236.74 | 258,460 | 497 / 927 |
| 2 (committed) | every clock met | 79.14 | 152.16 | 163.61 | 150.85 | 101.41 | 206.19 | 259,973 | 398 / 835 |
| 3 | every clock met | 80.95 | 162.07 | 164.72 | 144.15 | 98.78 | 214.22 | 259,470 | 446 / 860 |
| 4 | every clock met | 77.10 | 149.23 | 177.90 | 139.37 | 105.21 | 227.01 | 256,906 | 484 / 891 |
| Target | | 54 | 100 | 72 | 56 | 60 | 10 | 458,927 (seed 2) | |

```
hold: 94687 endpoints checked, 0 violations
io_registers: 57 pins, registers in I/O cells: 57 outputs, 32 output enables, 32 inputs
cdc: 44 table rows, 1849 routed inputs, 0 failures
report: 0 failed, 0 unchecked
```

The committed seed routed in 259,973 router1 iterations, 38% of release 2.0's 688,391 and inside the target of 458,927, and every seed of four routed with every clock met, no hold violation (smallest slack 0.317 ns), no crossing failure and a bitstream packed. Remaining arcs at 100k and 200k iterations were 114,950 to 115,748 and 39,500 to 40,467 on the four seeds, against 140,699 to 154,640 and 91,615 to 115,476 in run L. The worst engine path of seed 2 runs from the L1 band's restart epoch into the scheduler's capture offset (12.64 ns, 49 logic levels, 6.59 ns of routing).

Column spread (`scripts/placement_spread.py --summary`, logic cells, X at the 50th and 95th percentile and the share from X96):

| Placement | All logic | L1 band | L2 band | Correlator |
|---|---|---|---|---|
| Run N seed 1 | 61 / 112 / 19.3% | 22 / 55 / 0.0% | 96 / 118 / 51.2% | 67 / 111 / 20.2% |
| Run N seed 2 | 62 / 113 / 18.8% | 22 / 56 / 0.0% | 96 / 118 / 52.4% | 67 / 112 / 18.1% |
| Run N seed 3 | 61 / 112 / 18.5% | 22 / 56 / 0.0% | 96 / 118 / 50.9% | 67 / 111 / 18.0% |
| Run N seed 4 | 61 / 112 / 18.4% | 22 / 56 / 0.0% | 97 / 118 / 52.7% | 65 / 111 / 16.5% |

Seed 2 by unit:

| Unit | Cells | X 5% | X 50% | X 95% | X max | Y 50% | X96 and up |
|---|---:|---:|---:|---:|---:|---:|---:|
| L1 band and control | 15,976 | 5 | 22 | 56 | 70 | 30 | 0.0% |
| L2 band and control | 15,670 | 72 | 96 | 118 | 124 | 27 | 52.4% |
| Snapshot array | 4,927 | 19 | 58 | 108 | 117 | 44 | 10.9% |
| Correlator | 26,034 | 22 | 67 | 112 | 120 | 72 | 18.1% |
| Scheduler | 1,212 | 63 | 71 | 81 | 83 | 63 | 0.0% |
| Register file | 3,329 | 10 | 67 | 119 | 124 | 44 | 22.0% |
| Trace | 4,417 | 39 | 49 | 67 | 76 | 18 | 0.0% |
| Host bridge | 865 | 56 | 64 | 93 | 96 | 31 | 0.8% |
| L1 receiver and speed bridge | 1,487 | 41 | 49 | 71 | 79 | 37 | 0.0% |
| L2 receiver and speed bridge | 1,362 | 33 | 49 | 75 | 79 | 54 | 0.0% |

The placement of seed 2 is `runs/pnr_capraia_top_run_n.png`, with the correlator in red, the L1 band in green and the L2 band in yellow. No simulation of the routed netlists was run.

## Run M: trial T1 on the first release 3.0 netlist

Run M placed commit 4662a2f (the first trace change, with the packer's queue of whole entries) with trial T1's floorplan and HeAP, before `flow/floorplan.py` freed slice groups whose regions overlap. Seeds 1, 2 and 4 failed placement after about 1,300 s:

```
ERROR: Unable to find legal placement for cell 'u_engine.u_correlator.code_overflow_LUT4_A_Z_LUT4_D_Z_LUT4_Z_9'
```

That LUT, named under the correlator, drives the DI input of a flip-flop that synthesis named under the L2 band control, so the pair could only sit where the correlator region meets the L2 band region, rows Y47 to Y52 of X63 to X126, which the snapshot RAM row Y46 and the correlator crowd. Seed 3 placed and routed in 379,877 iterations with every clock met (clk_engine 77.95 MHz, no hold violation in 94,415 inputs). Since then `flow/floorplan.py` leaves every slice group that spans two regions to the placer, whether or not the regions overlap.

## Routability trials for release 3.0 (T1 to T5)

Run L routed three seeds of four, and the committed seed needed 688,391 router1 iterations. Release 3.0 must route every seed of four with every clock and hold met, the committed seed within two thirds of that count (458,927). Router1 is deterministic for one placement, so its iteration count does not depend on the machine's load, while its time does by a factor of three between runs. `scripts/router_progress.py` reads the remaining arcs at fixed iterations and the count at completion from a routing log, and `scripts/placement_spread.py` gives each unit's column spread from a placed or routed netlist. Both were seen to fail on a corrupted log, a corrupted site and missing files.

Measured on run L, the order of the seeds by iterations (3, 1, 2, 4) is their order by the width of the placement (all logic, X at the 95th percentile and share of cells from X96):

| Run L | X95 | Share from X96 | Remaining arcs at 100k / 200k / 400k | Iterations to completion |
|---|---:|---:|---|---|
| Seed 1 | 109 | 16.7% | 140,699 / 91,615 / 29,836 | 529,616 |
| Seed 2 | 95 | 4.9% | 147,908 / 104,383 / 47,287 | 688,391 |
| Seed 3 | 113 | 20.0% | 148,377 / 97,975 / 15,108 | 437,245 |
| Seed 4 | 96 | 5.9% | 154,640 / 115,476 / 62,367 | not complete, 19,402 left at 691,000 |

Run K's trial of a region per band in its own half of the width had failed on every seed with no legal site for `u_engine.g_band[1].u_control.state_next_..._LUT4_Z`. That LUT computes the L1 band's `index_mismatch || link_slip` (all its inputs come from the L1 band control, and it drives the D input of the L1 `event_index_slip`), but synthesis named it under the L2 band control, so the name rule put it into the L2 region. nextpnr places a flip-flop fed on DI in the slice of the LUT that drives it (all 16,035 such flip-flops of run L's seed 2 share their tile with their LUT), and the two regions share no tile. The release 2.0 netlist holds another such pair, a per-band CONTROL request flip-flop of the register file named under one band and fed by a LUT named under the other. Nothing in the RTL ties a band to a place. `flow/floorplan.py` now groups every cell with the cells that must share its slice (a flip-flop with the LUT on DI, a wide-function mux with its LUTs, a distributed RAM's LUTs with their write cell) and leaves a group that spans two regions to the placer, printing each cell it frees.

Each band holds 7 DP16KD (channelizer history 3, channelizer FFT twiddle 1, frame select 1, slot NCO 2), so the upper half carries 101 block RAMs on its 104 sites. Five floorplans were placed and routed on run L's netlist (commit 71974f7), four seeds side by side with `PNR_TIMEOUT=5400` on a shared machine. Each keeps the correlator region (X0-X126 Y47-Y94) and the snapshots region (X0-X126 Y0-Y52), gives each band a region of half the width of the upper half and fixes each band's 7 RAMs in row Y22 of its half and the RAMs of 14 snapshot units on the other sites of each half.

| Trial | Change | Placer | Routed | X95 / share from X96 | Iterations, seeds 1 to 4 | clk_engine (MHz) |
|---|---|---|---|---|---|---|
| Run L | bands region X0-X126 Y0-Y52 | HeAP | 3 of 4 | 95-113 / 4.9-20.0% | 529,616, 688,391, 437,245, not complete | 71.53-72.43 |
| T1 | L1 band X0-X62, L2 band X63-X126 | HeAP | 4 of 4 | 116-118 / 21.5-22.9% | 343,933, 308,785, 304,820, 294,874 | 72.90-79.34 |
| T2 | as T1 with the bands swapped | HeAP | 4 of 4 | 115-118 / 21.1-23.0% | 301,719, 290,012, 274,359, 273,391 | 73.58-76.31 |
| T3 | T1 with each band's 14 snapshot units and requantizer in its half | HeAP | 4 of 4 | 109-117 / 16.4-22.6% | 320,686, 314,452, 317,839, 316,341 | 70.27-77.97 |
| T4 | T1 with all 123 RAMs fixed (the 22 of the lower half where run L's seed 1 put them) | static | 4 of 4 | 113-114 / 18.1-19.3% | 259,267, 263,953, 263,006, 260,784 | 77.66-79.90 |
| T5 | T2 with all 123 RAMs fixed | static | 4 of 4 | 113-114 / 18.5-19.5% | 270,022, 265,991, 260,233, 259,375 | 75.20-78.29 |

Every band-split trial routed every seed with every clock met, no hold violation in 93,317 register inputs (smallest slack 0.317 ns), no crossing failure in 1,849 routed inputs, every SDRAM register in its I/O cell and a bitstream packed, and at 100k and 200k iterations every seed had fewer arcs left than every seed of run L. With every RAM at a fixed site the static placer no longer stalls (its RAM overlap is 0.0% from the first iteration) and placed in 587 to 691 s, against 875 to 1,283 s for HeAP on the same machine. T4 needed the fewest iterations and gave the fastest clk_engine, and its seeds 5 to 8 routed too (251,706 to 262,344 iterations, clk_engine 76.43 to 79.60 MHz). Splitting the snapshot units (T3) brought nothing. The worst engine paths of T4 are the inverse FFT's schedule into the power stage's clip bit and a band's capture slot into its requantizer (12.52 to 12.88 ns).

## Run L: release 2.0

Run L is the place and route of release 2.0, part of `make -k -j12 full PNR_TIMEOUT=5400` on a clean clone of commit 71974f7 (`runs/release_2_0.md`), four seeds side by side with the simulations of the release run. Against run K it adds the requantizer shift ahead of the snapshot array's held register, the reset of the correlator's peak register, the size casts of the register file's slot-word writes and the bands region of the floorplan (X0-X126 Y0-Y52).

`flow/synth.sh` gave 35,287 LUT4 (each CCU2C counted as two) and 35,278 TRELLIS_FF, with 123 DP16KD and 114 MULT18X18D. After packing, nextpnr placed 41,637 TRELLIS_COMB (49.8%) and 35,158 TRELLIS_FF.

| Seed | Result | clk_engine | clk_sdram | clk_fe_l1 | clk_fe_l2 | clk_usb | clk_ref |
|---|---|---:|---:|---:|---:|---:|---:|
| 1 | every clock, hold and check met | 71.53 | 147.21 | 168.46 | 151.06 | 92.91 | 158.78 |
| 2 (committed) | every clock, hold and check met | 72.22 | 136.72 | 164.31 | 155.06 | 96.02 | 142.51 |
| 3 | every clock, hold and check met | 72.43 | 134.19 | 163.59 | 154.49 | 105.20 | 144.72 |
| 4 | failed: router1 timed out after 5,400 s with 19,402 arcs left | | | | | | |

Targets: clk_engine 54, clk_sdram 100, clk_fe_l1 72, clk_fe_l2 56, clk_usb 60, clk_ref 10 MHz. On seeds 1, 2 and 3, hold on the routed SDF found no violation in 93,317 register inputs (smallest slack 0.359 ns), the crossing check found no failure in 1,849 routed inputs against 44 rows, `flow/io_registers.py` found all 57 SDRAM outputs, 32 output enables and 32 inputs in I/O cells, and ecppack packed the bitstream. The seeds placed in 734 to 834 s. Seed 3 finished in 2,211 s, seed 1 in 2,698 s and seed 2 in 5,290 s, its routing run 844 s inside its 5,400 s limit. Seed 3, which failed in runs J and K, routes.

```
hold: 93317 endpoints checked, 0 violations
io_registers: 57 pins, registers in I/O cells: 57 outputs, 32 output enables, 32 inputs
cdc: 44 table rows, 1849 routed inputs, 0 failures
report: 0 failed, 0 unchecked
pnr: FAIL seed 4 timed out after 5400 s
```

With the bands region every seed kept both bands in the upper half, so the band among the correlator's rows that run K found on its failed seeds is gone. What still tells the fast seeds from the slow ones is the width: the 95th percentile of the bands' and the correlator's columns reaches X105 to X116 on seeds 1 and 3, which finished in 2,211 and 2,698 s, and only X95 to X98 on seeds 2 and 4, which needed 5,290 s or did not finish. No region or placer option tried here makes HeAP use the right quarter of the die (run K's trials), so seed 4 is a failed seed of this run with that cause.

The held gain into a clip bit, the worst engine path of both routed seeds of run K, no longer shows among the worst paths. The worst engine path of seed 2 runs from the scheduler's next-slot choice into the window table RAM (13.85 ns, 15 logic levels, 10.58 ns of it routing), that of seed 3 from a schedule input of the inverse FFT's first stage into the power stage's clip bit (13.81 ns, 27 levels) and that of seed 1 from a bridge's epoch number through the band's restart decision into a copy of the channelizer's filter enable (13.98 ns, 26 levels). The placement of seed 2 is `runs/pnr_capraia_top_run_l.png`, with the correlator in red, the L1 band in green and the L2 band in yellow.

## Run K: copies of the high-fanout enables

Run K placed and routed four seeds of commit eb3d032 side by side from a clean clone (`make -j4 pnr-seeds PNR_TIMEOUT=5400`), with `make ci`, out-of-context runs and placement trials sharing the machine, at times with a load above 20. Commit eb3d032 builds every engine enable that reached more than about a thousand inputs as equal copies, each kept by synthesis and each driving one group of flip-flops (`doc/pinplan.rst`, Floorplan), and writes the register file's slot settings from a registered copy of the write data for each band. After packing, the nets of more than 1,000 inputs fell from nine to one:

| Net, after packing | Run J (seed 3) | Run K (seed 2) |
|---|---:|---:|
| Correlator `product_valid` | 4,219 | 7 copies, largest 1,007 |
| Band clock-gate enable, each band | 2,405 and 2,409 | 13 copies, largest 853 |
| Channelizer FFT advance, each band | 1,892 | 4 copies, largest 933 |
| Band restart (slot and channelizer rings) | 1,169 and 1,179 | 6 copies |
| Armed-state enable of the slot settings | 1,093 and 1,094 | 5 copies, 196 to 224 |
| Nets above 1,000 inputs | 9 | 1 |
| Nets above 500 inputs | 14 | 18 |

`flow/synth.sh` gave 35,246 LUT4 (35,192 in run J) and 35,282 TRELLIS_FF (35,152), and nextpnr placed 41,596 TRELLIS_COMB (49.7%) and 35,162 TRELLIS_FF.

| Seed | Result | clk_engine | clk_sdram | clk_fe_l1 | clk_fe_l2 | clk_usb | clk_ref |
|---|---|---:|---:|---:|---:|---:|---:|
| 1 | every clock, hold and check met | 71.77 | 154.85 | 149.32 | 145.18 | 95.50 | 157.95 |
| 2 (committed) | every clock, hold and check met | 74.42 | 153.61 | 158.20 | 140.49 | 103.84 | 132.94 |
| 3 | failed: stopped by hand after 4,322 s of router1 with 90,210 arcs left | | | | | | |
| 4 | failed: stopped by hand after 4,322 s of router1 with 72,566 arcs left | | | | | | |

Seeds 3 and 4 were stopped 18 minutes before their limit, when they were far from done, to leave the machine to the release run. On seeds 1 and 2, hold on the routed SDF found no violation in 93,295 register inputs (smallest slack 0.359 ns), the crossing check found no failure against 44 rows, `flow/io_registers.py` found every SDRAM register in its I/O cell, and ecppack packed the bitstream. The crossing check now counts 1,849 routed inputs, against 6,697 in run J, because the host's write data cross into the two registered copies of the register file and no longer into the 2,300 slot-setting flip-flops. Seed 2 finished in 1,969 s and seed 1 in 4,002 s. The worst engine path of both seeds runs from the snapshot array's held gain into a clip bit (13.44 ns and 30 logic levels on seed 2, 13.93 ns and 35 on seed 1), which commit 8872089 splits across the held register.

The copies did not change which seeds route. Router1 progressed on seeds 3 and 4 as in run J, with 151,411 and 154,610 arcs left after 100,000 iterations against 143,798 on seed 2. The placements show the difference:

| Seed | L1 band, Y (5% to 95%) | L2 band, Y | Columns X96 to X126 | Routed |
|---|---|---|---|---|
| 1 | 4 to 49 | 11 to 57 | almost empty | yes, 4,002 s |
| 2 | 4 to 32 | 16 to 54 | used | yes, 1,969 s |
| 3 | 7 to 91 | 13 to 84 | almost empty | no |
| 4 | 6 to 79 | 32 to 91 | almost empty | no |

On both failed seeds HeAP pulled a band down among the correlator's rows (Y47 to Y94), and on three seeds it left the right quarter of the die nearly empty, so the design sat at a higher density on the rest. Router2's congestion map of run J's seed 3 puts its overuse in the same place, in X32 to X79 and Y28 to Y69, across the boundary between the bands and the correlator.

Three placement trials ran on run K's netlist, with `CAPRAIA_FLOORPLAN` naming a trial floorplan for `flow/pnr.sh` or, for the first, a working-tree copy of `flow/pnr.sh` that passed the option to the placer:

- HeAP's density limit `--placer-heap-beta` 0.6 and 0.7 on seeds 3 and 4 gave the same wire length and spread figures as the default 0.9 at every iteration compared, so the option does not act on this flow. The runs were stopped during placement.
- A region for each band in its own half of the width (X0-X62 and X63-X126, over the full height) failed on all four seeds: HeAP found no legal site for a cell of the L2 band controller.
- A region for both bands in the upper half (X0-X126 Y0-Y52) placed seeds 1, 3 and 4 with both bands in the region and started routing. The runs were stopped after about 260 s of routing, too early to show whether the seeds route, because router1 progressed per iteration as on the committed floorplan at that point (149,401 arcs left after 100,000 iterations on seed 3).

The placement of seed 3 is `runs/pnr_capraia_top_run_k_seed3.png`: the correlator (red) fills the middle rows, the L1 band (yellow) and the L2 band (green) sit above and below it, and the columns on the right are empty. The bands region is committed in `constraints/floorplan.csv` for the release run, because every seed that routed in run K kept both bands in the upper half and both that failed did not. Its outcome is run L above.

## Run J: the reacquisition mode

Run J placed and routed four seeds of commit d143bf8 side by side from a worktree of that commit (`make -j4 pnr-seeds PNR_TIMEOUT=5400`), with simulations sharing the machine. It adds the window table RAM in the scheduler, the window qualifier of the correlator, the new registers, the epoch-tick counters of the scheduler and the host bridge's reset synchronizer into `clk_usb`, whose row makes 44 in the crossing table. The later commits up to the one that holds this record change the RAM wrapper's block-RAM choice from a string to a bit parameter and drop an unused start parameter of the epoch counter, which leaves the netlist's cells unchanged (the scheduler alone gave the same counts out of context, `runs/reacq_growth.md`).

`flow/synth.sh` gave 35,192 LUT4 (each CCU2C counted as two, 34,755 in release 1.0), 35,152 TRELLIS_FF and 123 DP16KD (122), with 114 MULT18X18D as before. After packing, nextpnr placed 41,534 TRELLIS_COMB (49.7%), 35,032 TRELLIS_FF, 664 TRELLIS_RAMW, 123 DP16KD and 114 MULT18X18D.

| Seed | Result | clk_engine | clk_sdram | clk_fe_l1 | clk_fe_l2 | clk_usb | clk_ref |
|---|---|---:|---:|---:|---:|---:|---:|
| 1 | every clock, hold and check met | 75.92 | 153.89 | 161.63 | 151.15 | 90.87 | 139.30 |
| 2 (committed) | every clock, hold and check met | 72.84 | 149.95 | 159.08 | 152.72 | 91.51 | 156.32 |
| 3 | failed: router1 timed out after 5,400 s with 10,645 arcs left | | | | | | |
| 4 | failed: router1 timed out after 5,400 s with 28,663 arcs left | | | | | | |

Targets: clk_engine 54, clk_sdram 100, clk_fe_l1 72, clk_fe_l2 56, clk_usb 60, clk_ref 10 MHz. On seeds 1 and 2, hold on the routed SDF found no violation in 90,647 register inputs (smallest slack 0.317 ns, into the correlator's accumulator RAM), the crossing check found no failure in 6,697 routed inputs against 44 rows, `flow/io_registers.py` found all 57 SDRAM outputs, 32 output enables and 32 inputs in I/O cells, and ecppack packed the bitstream. The seeds placed in 598 to 799 s. Seed 1 finished in 1,948 s and seed 2 in 3,068 s.

Seed 1, which never routed the release 1.0 netlist, routes this one, and seeds 3 and 4, which routed release 1.0, do not. The committed seed and one other meet every clock, as the release requires, but not every seed routes. Which nets carry the overuse on the seeds that time out was not measured.

The worst engine path of seed 2 runs from a band's restart epoch through the scheduler's recapture-epoch choice into its capture offset (13.73 ns, 44 logic levels). The choice now also asks whether each band is young, and it is still a single cycle of arithmetic on 16-bit epoch numbers, which leaves 4.8 ns to spare at 54 MHz. On seed 1 the worst engine path is the snapshot array's held gain into a clip bit as in release 1.0 (13.17 ns, 33 levels). The placement of seed 2 is `runs/pnr_capraia_top_run_j.png`.

```
clock_check: 7 clocks, 0 failures
hold: 90647 endpoints checked, 0 violations
io_registers: 57 pins, registers in I/O cells: 57 outputs, 32 output enables, 32 inputs
cdc: 44 table rows, 6697 routed inputs, 0 failures
pnr: FAIL seed 3 timed out after 5400 s
```

### Routability of the seeds that time out

The seeds that time out route slowly from the start rather than stall at the end. router1 of seed 3 needed 1,518 s to get below 55,000 arcs and seed 4 2,674 s, where seed 1 needed about 250 s and seed 2 about 420 s, and its batches grew to 10 to 30 s. The machine was shared with a CI run and the `make full` simulations for part of the run, at times with more processes than cores, so the wall times overstate the difference, but the shape of the curves does not depend on the load.

Router1 names no nets, so router2 was run once on the placement of seed 3 (`placed_seed3.json` with its router setting changed to router2, `--router2-heatmap`, same constraints, one thread, time limit 4,200 s). Router2 did not route it either. Its overused wires fell from 65,372 in iteration 1 to 12,325 in iteration 10 and then rose in every iteration, to 24,457 in iteration 24, where the run was stopped after about 40 minutes. Its congestion by net names the same kind of net in every iteration: high-fanout enables and the register bus.

| Net (driver) | Fanout | Overuse, iteration 1 | Overuse, iteration 7 |
|---|---:|---:|---:|
| L2 slot processor enable (`g_band[1].u_band.u_slot`, a flip-flop on the Farrow slot path) | 1,169 | 1,192 | 83 |
| L1 channelizer enable (`g_band[0].u_band.u_chan.u_oldest` write path) | 1,179 | 881 | 33 |
| Correlator `product_valid`, the inverse FFT's input valid | 4,219 | 784 | 80 |
| Register bus `reg_address[1]`, `reg_address[0]` from the host bridge | 355, 339 | 646, 558 | 69 |
| Band clock-gate enables `g_band[0/1].u_control.gate_enable` | 2,405, 2,409 | 373, 336 | 144, 96 |
| Bridge `link_trained` gating in each band | 1,093, 1,094 | 281, 362 | 89, 53 |
| Channelizer FFT `advance` of each band | 1,892 | 320, 315 | 70 |
| Correlator `window_clear`, new with the reacquisition mode | 302 | 150 | 76 |
| Register bus `reg_write_data` bits | 96 to 162 | 197 to 244 | 44 to 65 |

By placement, the correlator's cells sit under 37.5% of the overuse of iteration 7, the two bands under 16.3% and 14.8%, the snapshot array under 10.5% and the register file under 6.6%, which is close to their shares of the cells. The congestion is therefore spread over the engine and follows the high-fanout nets rather than one region. The fixes that this points to are replicating or registering the enables per sub-unit and registering the register bus in the register file before its decode, which were not made in this run. Run F showed that putting three such enables on global lines makes the design unroutable.

## Run I: release 1.0

Run I is the place and route of release 1.0, part of `make full PNR_TIMEOUT=5400` on a clean clone of commit 9a28eca (`runs/release_1_0.md`), four seeds side by side with the simulations of the release run. The netlist, the floorplan and the crossing table are those of run H, and seeds 2, 3 and 4 repeated run H's clock figures to the last digit and seed 2 its placement picture byte for byte, so the table and picture of run H and run G stand for run I.

| Seed | Result | clk_engine | clk_sdram | clk_fe_l1 | clk_fe_l2 | clk_usb | clk_ref |
|---|---|---:|---:|---:|---:|---:|---:|
| 1 | failed: router1 timed out after 5,400 s with 62,020 arcs left | | | | | | |
| 2 (committed) | every clock, hold and check met | 72.42 | 137.63 | 152.51 | 158.98 | 95.39 | 151.38 |
| 3 | every clock, hold and check met | 73.10 | 145.05 | 153.33 | 164.58 | 95.27 | 158.78 |
| 4 | every clock, hold and check met | 73.96 | 148.28 | 143.27 | 161.71 | 92.40 | 136.18 |

Targets: clk_engine 54, clk_sdram 100, clk_fe_l1 72, clk_fe_l2 56, clk_usb 60, clk_ref 10 MHz. On seeds 2, 3 and 4, hold on the routed SDF found no violation in 90,044 register inputs (smallest slack 0.359 ns), the crossing check found no failure in 6,600 routed inputs against 43 rows, `flow/io_registers.py` found all 57 SDRAM outputs, 32 output enables and 32 inputs in I/O cells, and ecppack packed the bitstream. The seeds placed in 781 to 908 s (HeAP 385 to 428 s) and router1 took 1,835 s (seed 2), 2,152 s (seed 3) and 1,774 s (seed 4). `make full` therefore ended with `pnr-seeds` failed on seed 1 and every other target passed.

Seed 1 stalls on this netlist in every run (G, H and I). Which nets carry its overuse was not measured.

## Run H: the release sources on a new machine

Run H placed and routed four seeds of commit 8fdf4a3 side by side from a clean clone on a new machine (`make synth` and then `make pnr-seeds PNR_TIMEOUT=10800`), with the `make full` simulations sharing it. Its `rtl/` and `flow/` are those of run G, and its crossing table has the row of commit 8fdf4a3. Synthesis gave the same cell counts after packing as run G, and seeds 2 and 4 repeated run G's figures to the last digit and seed 2 its placement picture byte for byte.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_engine | 54.00 | timed out | 72.42 | 73.10 | 73.96 |
| clk_sdram | 100.00 | timed out | 137.63 | 145.05 | 148.28 |
| clk_fe_l1 | 72.00 | timed out | 152.51 | 153.33 | 143.27 |
| clk_fe_l2 | 56.00 | timed out | 158.98 | 164.58 | 161.71 |
| clk_usb | 60.00 | timed out | 95.39 | 95.27 | 92.40 |
| clk_ref | 10.00 | timed out | 151.38 | 158.78 | 136.18 |

Seeds 2, 3 and 4 met every clock and passed every check of `flow/pnr.sh`: hold on the routed SDF (90,044 register inputs, no violation, smallest slack 0.359 ns), the crossing check (43 rows, 6,600 routed inputs, no failure), `flow/io_registers.py` (57 SDRAM outputs, 32 output enables and 32 inputs in I/O cells) and the bitstream. They placed in 679, 772 and 710 s (HeAP 344 to 374 s) and router1 took 2,012, 2,463 and 2,042 s. Seed 1 is a failed seed of this run: it placed in 821 s, and router1 still had 54,811 arcs to route when the 10,800 s limit stopped it (191,435 at the start, 66,266 after 6,014 s). It wrote no timing report, hold, crossing or bitstream result.

The worst engine paths are the snapshot array's held gain into a clip bit (13.81 ns and 32 levels on seed 2, 13.52 ns and 29 levels on seed 4) and, on seed 3, an inverse FFT stage's schedule input into the power stage's clip (13.68 ns, 30 levels). The worst `clk_sdram` paths run through the SDRAM controller's band choice into the command bank (6.74 to 7.27 ns).

## Run G: the release sources, first try

Run G placed and routed four seeds of commit 4c18f7d side by side from a clean clone (`make pnr-seeds PNR_TIMEOUT=10800`). The machine was shut down while seeds 1 and 3 were still routing, so run H repeats all four seeds on the release commit. It differs from run E in the SDRAM pins (every output, output enable and input register in its I/O cell), the band's restart decision (no longer behind the index comparison, and the slot settings follow the shadow while the band is armed), the trace gap header and NOT_READY dump status, and the floorplan (correlator and snapshot regions only, the trace FIFO RAMs on fixed sites, clock buffers and I/O cells outside the regions). The crossing check of seeds 2 and 4 first failed two rows, because the crossing table named only the first stage of the new reset synchronizer of the band running level; commit 8fdf4a3 names both, and `PNR_CHECKS_ONLY=1 flow/pnr.sh` ran every check again on the routed outputs with it.

`flow/synth.sh` gave 34,755 LUT4 (each CCU2C counted as two), 34,976 TRELLIS_FF, 652 TRELLIS_DPR16X4, 122 DP16KD and 114 MULT18X18D. After packing, nextpnr placed 41,009 TRELLIS_COMB (49.0%), 34,856 TRELLIS_FF (41.7%), 652 TRELLIS_RAMW, 122 DP16KD, 114 MULT18X18D, 8 DCCA and 91 I/O (seed 2).

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_engine | 54.00 | stopped | 72.42 | stopped | 73.96 |
| clk_sdram | 100.00 | stopped | 137.63 | stopped | 148.28 |
| clk_fe_l1 | 72.00 | stopped | 152.51 | stopped | 143.27 |
| clk_fe_l2 | 56.00 | stopped | 158.98 | stopped | 161.71 |
| clk_usb | 60.00 | stopped | 95.39 | stopped | 92.40 |
| clk_ref | 10.00 | stopped | 151.38 | stopped | 136.18 |

Seeds 2 and 4 met every clock, hold included, and passed every check of `flow/pnr.sh`: the timing report, hold on the routed SDF (90,044 register inputs with a launch register on the same clock, no violation, smallest slack 0.359 ns on every clock), the crossing check (all 6,600 cross-clock register inputs against the 43 rows of `constraints/crossings.csv`, no failure), the SDRAM I/O cells and the bitstream. clk_engine has 34 and 37% of margin against 54 MHz, where run E had 18 to 29%. Seeds 1 and 3 are failed seeds of this run: the machine was shut down while router1 was still working on them. Their last logged state was 1,444 arcs left to route after 6,952 s of router1 on seed 3, and 87,573 arcs left after 6,466 s on seed 1, so seed 1 was routing about three times slower than seeds 2 and 4. Neither produced a timing report, hold, crossing or bitstream result.

Placement took 1,642 s (seed 2), 1,713 s (seed 4), 1,954 s (seed 3) and 2,428 s (seed 1), and router1 took 6,713 s on seed 2 and 6,534 s on seed 4, two to six times run E's routing, with a coverage run, a CI run and the other full-size runs sharing the machine.

`flow/io_registers.py` found all 57 SDRAM output pins driven from registers in their I/O cells, the 32 DQ output enables from their own I/O cell registers and the 32 DQ inputs captured in I/O cell registers, on seeds 2 and 4, so no SDRAM path has a fabric route (`doc/pinplan.rst`, SDRAM timing budget). On run E's routed netlist the same check fails on 69 paths.

The worst engine path now runs from the snapshot array's held gain through the requantizer's rounding and saturation into a clip bit (13.81 ns, 32 logic levels, seed 2). The restart path of run E is gone from the list. The worst clk_sdram path stays in the SDRAM controller's burst planning (7.27 ns, 9 levels).

![Placement, run G, seed 2](pnr_capraia_top_run_g.png)

The picture shows seed 2: red the correlator in its region, now down to about row Y85, green and yellow the L1 and L2 band datapaths, orange the snapshot array, blue the top level, purple the register file.

### Not checked in run G

The bitstreams were packed by ecppack and not loaded into a device. Which nets carry the overuse of a slow or stalled routing was not measured, so the slow routing of seeds 1 and 3 has no diagnosis. router2 was not tried on this netlist. Paths between pins and external clocks are not timed (nextpnr gives them only as `<async>` delays), so the front-end, USB and SDRAM budgets stay arithmetic on assumed figures.

## Run F: trial of the release changes

Run F tried the netlist of the working tree that became commit 6b72667 (SDRAM registers in the I/O cells, the restart decision off the index comparison, before the trace gap header) with two more changes that the release does not keep: a third floorplan region for the whole trace (X0-X90 Y0-Y30, as in run E) and three high-fanout enables carried on global clock lines. The enables were the correlator's `product_valid` (3,891 inputs) and each band's clock enable (2,405 and 2,409 inputs), and a nextpnr script put a DCCA behind each of their flip-flops before packing.

### Placement stopped in the first HeAP iteration

All four seeds entered HeAP's main loop and none had finished its first iteration when they were stopped, 17 to 35 minutes later, where run E and every later run took 1 to 3 minutes. The same netlist on seed 1, one region left out at a time:

| Regions | First HeAP iteration |
|---|---|
| correlator, snapshots, trace | not within 17 to 35 minutes (seeds 1 to 4) |
| correlator, snapshots | 145.75 s |
| snapshots, trace | 152.77 s |
| correlator, trace | not within 8 minutes |
| none | 177.47 s |

The correlator and trace regions together stop the legaliser on this netlist, and the cause inside HeAP was not found. The release therefore drops the trace region and fixes only the trace's three FIFO RAMs on sites X40, X42 and X44 of row Y22, which run D showed to matter for `clk_sdram` (`constraints/floorplan_sites.csv`). Clock buffers and I/O cells are no longer put into regions either.

### Global enables made the design unroutable

With the trace RAM sites and the two regions, seeds 1 and 2 placed in about 25 minutes each. router1 then stopped on both after about 29,000 arcs of 186,464:

```
Warning: Failed to find a route for arc 30 of net u_engine.overflow_events_LUT4_Z_6_C_TRELLIS_FF_Q_DI_LUT4_Z_2_C_..._LUT4_Z_D[1].
ERROR: Routing design failed.
```

On seed 2 the net was another name of the same logic, which feeds a band's clock enable. nextpnr also gives a global line no delay, so the paths through the DCCAs were timed without their distribution. The global enables were dropped, and the three nets stay on general routing in the release.

## Run E: the complete prototype with a floorplan

### Cause

Run D did not route because its placement crowded the upper half of the die. The router2 congestion map of one run D placement (netlist of 67e78ae, HeAP seed 1, `--router2-heatmap`, iteration 8, 22,898 overused wires) put 97.7% of its entries in rows Y0 to Y47, and rows Y55 to Y82 held only 10,859 of the 72,677 logic cells and flip-flops. HeAP had pulled the correlator, both bands, the snapshot array, the register file and the trace toward the SDRAM pins on the top edge, the USB pins on the right edge and the front-end pins on the left edge. The nets with the most overused wires were the high-fanout control nets that cross that area: the engine reset (9,504 reset inputs), each band's clock enable (2,368 clock-enable inputs) and the correlator's `product_valid` (3,613). The same placement put the three trace FIFO RAMs in block RAM row Y70, about 65 tiles from their logic next to the SDRAM pins, which explains the placer's clk_sdram estimates of 79 to 91 MHz.

### Fix

Three changes went in, each tried on its own placement before the next:

- The engine reset leaves its synchronizer active high through a DCCA onto a primary clock network (commit 118f3ff). On its own this did not help: on HeAP seed 1, router2 still had an overuse of 31,468 after four iterations, against 28,437 for run D on the same seed.
- `constraints/floorplan.csv` puts the correlator in X0-X126 Y47-Y94, the snapshot array in Y0-Y52 and the trace in X0-X90 Y0-Y30 next to its pins (commit 332232a, `doc/pinplan.rst`, Floorplan). `flow/floorplan.py` applies the regions before placement.
- `flow/pnr.sh` places and routes in two nextpnr runs and routes with router1, which converged on the floorplanned placement where router2 did not.

The floorplan variants, each on the netlist of the working tree with the DCCA, HeAP seed 1 unless named:

| Regions | Placed wirelength | clk_sdram estimate (MHz) | clk_engine estimate (MHz) | router2 overuse |
|---|---:|---:|---:|---|
| none | 597,077 | 79.10 | 55.17 | overuse 31,468 after 4 iterations, stopped |
| correlator | 449,093 | 121.36 | 58.92 | 3,937 after 14, rising, stopped |
| correlator, snapshots | 430,109 | 127.11 | 56.28 | 2,117 after 25, then rising to 4,873, stopped |
| correlator, trace | 438,887 | 132.22 | 57.65 | 2,458 after 22, then rising, stopped |
| correlator, snapshots, trace (committed), seed 1 | 436,982 | 130.17 | 59.74 | 5,232 after 14, rising, stopped |
| the same, seed 2 | 412,835 | 159.85 | 61.97 | 2,215 after 33, rising to 7,114, stopped |
| L1 band top, correlator middle, L2 band bottom, trace | 422,375 to 425,073 | 111.17, 115.97 | 50.17, 57.32 | 3,809 after 18, stopped |

router1 routed the committed floorplan's seed 2 placement, on the netlist of commit 118f3ff.

A first routing of that placement ran without clock constraints, because the placed netlist had lost them (every clock showed "PASS at 12.00 MHz"), and is not counted. `flow/clock_constraints.py` now puts the figures of `flow/clocks.csv` back on the global nets before routing. It was seen failing on a netlist that carries none of the clocks. The second routing of the same placement, with the constraints, took 1,294 s in router1 and met every clock (clk_engine 67.84 MHz, clk_sdram 153.44 MHz). Its crossing check failed one row, which is how the next fault was found.

With the engine reset on the DCCA, the host bridge's two-flop synchronizer of the reset level into clk_usb saw an inverter and the DCCA in front of its first stage:

```
  FAIL row 24 (clk_engine -> clk_usb, sync2, u_host_bridge\.u_(acknowledge|engine_ready)_sync\.first_stage.* ...):
       1 input(s) pass through logic before the first stage, for example
       engine_reset_local_n_TRELLIS_FF_Q -> u_host_bridge.u_engine_ready_sync.first_stage_TRELLIS_FF_Q
```

Commit 5f46c52 gives the host bridge the synchronizer's own output. The seeds below ran on that RTL, which commit 332232a keeps.

### Results

```
flow/synth.sh
flow/pnr.sh SEED        # seeds 1 to 4 side by side; HeAP, router1, constraints/floorplan.csv
```

`flow/synth.sh` gave 34,629 LUT4 (each CCU2C counted as two), 34,869 TRELLIS_FF, 652 TRELLIS_DPR16X4, 122 DP16KD and 114 MULT18X18D. After packing, nextpnr placed 40,987 TRELLIS_COMB (49.0%), 34,818 TRELLIS_FF (41.6%), 652 TRELLIS_RAMW, 122 of 208 DP16KD, 114 of 156 MULT18X18D, 2 EHXPLLL, 8 DCCA and 91 of 365 I/O (seed 3).

| Clock | Target (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_engine | 54.00 | 67.92 | 63.93 | 69.92 |
| clk_sdram | 100.00 | 149.77 | 152.56 | 156.81 |
| clk_fe_l1 | 72.00 | 146.01 | 168.41 | 161.66 |
| clk_fe_l2 | 56.00 | 153.63 | 137.06 | 157.73 |
| clk_usb | 60.00 | 96.38 | 94.60 | 89.13 |
| clk_ref | 10.00 | 145.86 | 139.18 | 178.67 |

Seeds 1, 3 and 4 met every clock, hold included, and `flow/pnr.sh` passed every check on each (report, hold, crossings, pin delays, bitstream). clk_engine has 18 to 29% of margin against 54 MHz, and clk_sdram 50 to 57% against 100 MHz. Placement took 1,660 to 1,807 s per seed with four seeds side by side, and router1 took 3,353 s (seed 1), 978 s (seed 3) and 2,071 s (seed 4). Seed 2 placed in 1,324 s and still had 27,648 of 190,985 arcs to route after 4,913 s of routing, with 20 to 60% of each batch of 1,000 arcs routed again after a rip-up, when the run was stopped to write this record. It has no figure.

Hold was checked by `flow/hold_check.py` on each routed SDF: 89,823 register inputs with a launch register on the same clock on each seed, no violation. The smallest slack was 0.263 ns (seed 1, clk_engine), and 0.359 ns on every other clock but clk_ref. `flow/cdc_check.py` matched all 6,598 cross-clock register inputs against the 41 rows of `constraints/crossings.csv` with no failure on any routed seed. The 15 trace rows now pass against routed delays, the longest being 3.32 ns (the clk_engine reset into the clk_sdram reset synchronizer) against 10.00 ns on seed 3.

The worst engine path runs from a bridge's epoch number through the band's restart decision into the clock enable of 1,198 flip-flops of the slot processor (14.72 ns with 23 logic levels on seed 1; 15.64 ns on seed 3, 3.84 ns of it on the last net; 14.30 ns on seed 4). The worst clk_sdram path stays inside the SDRAM controller's burst planning (6.56 ns, 16 levels).

`flow/pin_delays.py` took the clock-to-out and routing delay from every fabric SDRAM output flip-flop to its I/O cell from the SDF. The write data, DQM and CKE took 0.84 to 3.05 ns and the DQ output enable, which goes through an inverter in front of each I/O cell, 1.66 to 4.95 ns over seeds 1, 3 and 4. `doc/pinplan.rst` (SDRAM timing budget) adds an assumed output buffer of 2.5 to 4.5 ns, and with it setup misses on both, which known issue 4 of the README lists.

![Placement, run E, seed 3](pnr_capraia_top_run_e.png)

The picture shows run E, seed 3, coloured as before: red the correlator in its region below Y47, green and yellow the L2 and L1 band datapaths, blue the snapshot array, orange the top level, purple the register file. Rows Y72 to Y82 stay almost empty even with the region (9% of their LUTs used, against 71 to 92% in rows Y48 to Y65), because HeAP packs the correlator toward its connections above.

### Not checked in run E

The bitstreams were packed by ecppack and not loaded into a device. The static placer was not tried with the floorplan. router2 was not given more than about 50 iterations on any placement. Paths between pins and external clocks are not timed (nextpnr gives them only as `<async>` delays), so the USB and SDRAM budgets stay arithmetic on assumed figures.

## Run D: the complete prototype with the trace

Commit 67e78ae put the trace and its SDRAM controller into the top level, with clk_sdram from PLL B timed at 100 MHz. Its RTL is unchanged at commit 0d13fb4 (the later commits change testbenches, documents and, for Icarus only, source branches that leave the Yosys netlist identical, `runs/icarus_top.md`). The netlist was synthesized from a clean export of 67e78ae and placed with HeAP, since the static placer stalled on most seeds of run C (it was not tried on this netlist):

```
flow/synth.sh
PNR_PLACER=heap flow/pnr.sh SEED                                   # seeds 1 to 4, router1
PNR_PLACER=heap PNR_ROUTER=router2 PNR_THREADS=3 flow/pnr.sh SEED  # seeds 1 and 2
```

`flow/synth.sh` gave 34,583 LUT4 (counting each CCU2C as two), 34,881 TRELLIS_FF, 652 TRELLIS_DPR16X4, 122 DP16KD and 114 MULT18X18D. After packing, nextpnr placed 40,877 TRELLIS_COMB (48%), 34,830 TRELLIS_FF (41%), 652 TRELLIS_RAMW, 122 of 208 DP16KD, 114 of 156 MULT18X18D, 2 EHXPLLL, 7 DCCA, 91 of 365 I/O, 22 IOLOGIC and 52 SIOLOGIC (the SDRAM command, address and DQ input registers and the clock ODDRX1F).

The placer's estimates after placement, before routing:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_engine (cfg_clk) | 54.00 | 55.32 | 57.28 | 53.89 | 55.46 |
| clk_sdram | 100.00 | 90.62 | 87.19 | 81.47 | 83.15 |
| clk_fe_l1 | 72.00 | 135.65 | 105.49 | 118.68 | 106.88 |
| clk_fe_l2 | 56.00 | 112.08 | 84.93 | 106.18 | 105.49 |
| clk_usb | 60.00 | 86.91 | 80.78 | 78.80 | 85.84 |
| clk_ref | 10.00 | 129.43 | 128.50 | 130.58 | 144.51 |

The receivers, pipelined since run C, no longer limit the front-end clocks. clk_sdram misses 100 MHz on every seed by 9 to 19%, although the trace alone reached 154 to 167 MHz out of context (`doc/trace.rst`). The likely cause is the distance between the trace's logic and its pin registers in banks 0 and 1, which the out-of-context run never had, but the placer prints no path with its estimates, so this was not shown.

### Routing did not finish

No seed finished routing before the runs were stopped, so this run has no routed Fmax, no hold check, no crossing check and no placement picture (nextpnr writes the placed design only at the end). The state at the stop:

| Seed | Router | Arcs or overuse left | Routing time |
|---|---|---|---|
| 1 | router1 | 78,057 of 196,795 arcs, stopped as it stalled | 5,151 s |
| 2 | router1 | 50,865 arcs left | 6,718 s |
| 3 | router1 | stopped after placement to free a core | |
| 4 | router1 | 41,906 arcs left | 6,807 s |
| 1 | router2, 3 threads | overuse 24,178 after 6 iterations | about 30 minutes |
| 2 | router2, 3 threads | overuse 18,676 after 8 iterations, down from 19,250 at the sixth | about 30 minutes |

Run C routed the design without the trace in 1,781 s with router1. In run D router1 still had 53 to 61% of its arcs left after about 1,900 s, and 20 to 45% of each batch of 1,000 arcs was routed again after a rip-up. This points at congestion, possibly from the trace and its SDRAM pins, on a machine that was also running CI for most of the time. The cause was not found. The next run should constrain the trace to a region next to banks 0 and 1, register the paths between the trace and its pin registers once more, and start router2 with more threads on an otherwise idle machine.

### Not checked in run D

Every routed figure: Fmax of each clock against its target, hold (`flow/hold_check.py`), the crossing rows of the trace against routed delays (`flow/cdc_check.py`), the delays of the fabric SDRAM outputs to their pins for the SDRAM budget of `doc/pinplan.rst`, and the bitstream.


## Earlier runs


Synthesis (`synth_ecp5 -nowidelut`) gave the following cells. The LUT4 total counts each CCU2C as two LUT4s.

| Resource | Run A | Run B | Run C | Device |
|---|---:|---:|---:|---:|
| LUT4 total | 31,261 | 31,298 | 32,061 | 83,640 |
| TRELLIS_FF | 31,429 | 31,590 | 32,373 | 83,640 |
| DP16KD | 138 | 138 | 119 | 208 |
| MULT18X18D | 114 | 114 | 114 | 156 |
| TRELLIS_DPR16X4 | 446 | 446 | 626 | |

After packing, run C placed 38,103 TRELLIS_COMB, 32,373 TRELLIS_FF, 626 TRELLIS_RAMW, 119 DP16KD, 114 MULT18X18D, 2 EHXPLLL and 91 of 365 I/O.

Every seed that finished met every clock:

| Clock | Target (MHz) | A, seed 1 | A, seed 2 | A, seed 4 | B, seed 1 | C, seed 1 |
|---|---:|---:|---:|---:|---:|---:|
| clk_engine | 54.00 | 55.56 | 58.02 | 55.70 | 66.43 | 55.76 |
| clk_fe_l1 | 72.00 | 77.65 | 80.46 | 73.75 | 76.61 | 76.07 |
| clk_fe_l2 | 56.00 | 79.71 | 84.37 | 73.50 | 85.70 | 82.89 |
| clk_usb | 60.00 | 153.12 | 162.79 | 185.63 | 141.90 | 146.22 |
| clk_ref | 10.00 | 209.12 | 205.85 | 163.03 | 147.93 | 206.23 |

clk_sdram only clocks the output DDR register of the SDRAM clock pin in this release, so nextpnr reports no Fmax for it.

The worst engine path moved with each tree. In run A it ran from the capture unit's write slot into the requantizer saturation flags of the snapshot array (18.00 ns with 40 logic levels in seed 1). Commit 6f9b310 registers the written slot's gain ahead of the requantizer, and in run B the worst path ran from the L1 bridge's epoch number through the link status into the register file's read data (15.05 ns). In run C it starts at the unregistered output of a channelizer history RAM, whose clock-to-out alone is 4.26 ns:

```
Info: Critical path report for clock '$glbnet$cfg_clk' (posedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source u_engine.g_band[1].u_band.u_chan.u_history.memory.0.1.DOB4
Info:                          Sink u_engine.g_band[1].u_band.u_chan.product_i[1]_TRELLIS_FF_Q_14.M
Info: 7.69 ns logic, 10.24 ns routing
```

The front-end clocks are limited by paths inside the receivers, with 73 and 74 logic levels (12.88 ns on L1 and 12.55 ns on L2 in run A, seed 1).

Hold was checked by `flow/hold_check.py` on the routed SDF, because nextpnr-ecp5 prints no hold analysis. In every finished seed it covered every register input that has a launch register on the same clock (78,397 in run A, 83,011 in run C) with no violation. The smallest slack was 0.317 ns in run A and 0.359 ns in runs B and C. Note that nextpnr models the global clock network with zero skew, so this slack is mostly the flop's clock-to-out (0.329 ns minimum) against its 0.231 ns hold.

![Placement, run C, seed 1](pnr_capraia_top_heap_seed1.png)

The picture shows run C, seed 1, one tile per 4 pixels, coloured by the unit whose cells are most numerous there: red the correlator, green and yellow the L2 and L1 band datapaths, blue the snapshot array, orange the prototype top level. The grouping follows cell names, which Yosys sometimes takes from a net of another unit. `pnr_capraia_top_seed1.png` shows run A, seed 1, placed by the static placer.

### Clock crossings, runs A to C

`flow/cdc_check.py` matched all 6,360 cross-clock register inputs of each finished seed against `constraints/crossings.csv`. Every crossing is listed, and every routed delay is within its bound (one period of the faster clock, or two destination periods for held data). The longest were the held host request data into the register file (11.63 to 12.61 ns against 37.04 ns) and the sample FIFO read data (7.71 to 10.80 ns against 37.04 ns).

In runs A and B, four rows failed in every seed because logic sat in front of a two-flop synchronizer:

| Synchronizer | Logic in front | Cause in the RTL |
|---|---|---|
| `g_band[0].u_bridge.u_level_sync` (clk_fe_l1 to clk_engine) | 3 levels | `training_request` decoded from the receiver state |
| `g_band[1].u_bridge.u_level_sync` (clk_fe_l2 to clk_engine) | 4 levels | the same decode |
| `g_band[0].u_bridge.u_running_sync` (clk_engine to clk_fe_l1) | 1 level | `band_running` decoded from the band control state |
| `g_band[1].u_bridge.u_running_sync` (clk_engine to clk_fe_l2) | 1 level | the same decode |

A decoded level can glitch while its state register changes, and the synchronizer can catch the glitch. Commit d86f557 registers both levels in their own domain, and run C passes every row.

The first check of run C failed one row, because the delay allowance took the largest clock-to-out and logic delay of any reported path, which were a block RAM's 4.26 ns and a multiplier's 3.07 ns. The check now takes them from flip-flops and slice logic only (0.395 ns and 0.355 ns per level), since a crossing path passes nothing else.

| Run C, seed 1 | Before | After |
|---|---:|---:|
| Clock-to-out allowance | 4.263 ns | 0.395 ns |
| Allowance per logic level | 3.066 ns | 0.355 ns |
| Held host data into the register file | 45.32 ns, FAIL | 11.63 ns, pass |
| Failing rows | 1 | 0 |

### What failed or was not checked, runs A to C

The static placer stalled on seed 3 of run A and on all four seeds of run B. In each the RAM overlap stayed between 17.4 and 18.8 % for thousands of iterations:

```
Info: overlap: COMB=1.5%, FF=0.6%, RAM=18.1%, MUL=0.0%
```

Seed 3 of run A was stopped after 4,351 s. The run B seeds were stopped by the `PNR_TIMEOUT` limit of `flow/pnr.sh`, then 7,200 s, which reports such a run as failed. `PNR_PLACER` selects another placer, and the HeAP placer placed every seed it was given.

Run times were long. Run A took 3,018 s (seed 1), 7,141 s (seed 2) and 9,703 s (seed 4), and run C took 3,714 s for seed 1 (759 s HeAP, 698 s annealing, 1,781 s routing). Seed 2 of run C routed in 5,504 s and its log shows every clock met (clk_engine 65.45 MHz), but the 7,200 s limit stopped nextpnr in its post-route steps, so it has no report and counts as failed. The default limit is now 14,400 s. The wrapper reported exit code 127 for run A because `flow/pnr.sh` was edited while the seeds ran. nextpnr itself finished normally in each, and the checks above were run on its outputs.

Not checked by these runs: the release rule on the current tree (only run C, seed 1 has a full report, and it used the HeAP placer), the input and output timing of the pins (nextpnr reports the pin paths only as `<async>` maximum delays, so the USB FIFO and front-end budgets are not covered), hold on paths that start at a pin, and the bitstream on a board.
