# Place and route of capraia_top

The whole prototype was taken through synthesis, packing and full place and route on the LFE5U-85F, speed grade 8, CABGA756, with the committed pin plan (`constraints/capraia.lpf`). Every seed ran in its own nextpnr process, side by side, with no allow-fail or allow-unconstrained option. The tools were Yosys 0.69 and nextpnr-ecp5 0.11.1.

```
make synth pack
make pnr-seeds SEEDS="1 2 3 4"
PNR_PLACER=heap make pnr SEED=1
```

Two source trees were run:

- Run A used the sources of commit b84bc25 (engine control, register file and top) together with the band datapath, correlator and prototype units as they stood shortly before their own commits. The branch-packed prototype table was read from a folder given by `CAPRAIA_GEN_DIR`, because the working tree did not yet hold `rtl/gen/chan_proto_branch.mem`. Its words are identical to the file committed later. Run A used the static placer on seeds 1 to 4.
- Run B used commit 6db69c9 with the flow scripts added. The static placer stalled on all four seeds (see below), so seed 1 was run again with the HeAP placer.

## Results

Synthesis (`synth_ecp5 -nowidelut`) gave the following cells. The LUT4 total counts each CCU2C as two LUT4s.

| Resource | Run A | Run B | Device |
|---|---:|---:|---:|
| LUT4 total | 31,261 | 31,298 | 83,640 |
| TRELLIS_FF | 31,429 | 31,590 | 83,640 |
| DP16KD | 138 | 138 | 208 |
| MULT18X18D | 114 | 114 | 156 |
| TRELLIS_DPR16X4 | 446 | 446 | |

After packing, run B placed 36,204 TRELLIS_COMB, 31,590 TRELLIS_FF, 446 TRELLIS_RAMW, 138 DP16KD, 114 MULT18X18D, 2 EHXPLLL and 91 of 365 I/O.

Every seed that finished met every clock:

| Clock | Target (MHz) | A, seed 1 | A, seed 2 | A, seed 4 | B, seed 1 (HeAP) |
|---|---:|---:|---:|---:|---:|
| clk_engine | 54.00 | 55.56 | 58.02 | 55.70 | 66.43 |
| clk_fe_l1 | 72.00 | 77.65 | 80.46 | 73.75 | 76.61 |
| clk_fe_l2 | 56.00 | 79.71 | 84.37 | 73.50 | 85.70 |
| clk_usb | 60.00 | 153.12 | 162.79 | 185.63 | 141.90 |
| clk_ref | 10.00 | 209.12 | 205.85 | 163.03 | 147.93 |

clk_sdram only clocks the output DDR register of the SDRAM clock pin in this release, so nextpnr reports no Fmax for it.

In run A the worst engine path ran from the capture unit's write slot into the requantizer saturation flags of the snapshot array (18.00 ns with 40 logic levels in seed 1):

```
Info: Critical path report for clock '$glbnet$cfg_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_engine.g_band[0].u_band.u_capture.snap_write_slot_TRELLIS_FF_Q_3.Q
Info:    routing  1.05  1.44 Net u_engine.snap_write_slot[3] (71,76) -> (73,74)
Info: 5.47 ns logic, 12.53 ns routing
```

Commit 6f9b310 registers the written slot's gain ahead of the requantizer, and in run B that path no longer leads. The worst engine path of run B runs from the L1 bridge's epoch number through the link status into the register file's read data, 15.05 ns:

```
Info:   clk-to-q  0.40  0.40 Source g_band[0].u_bridge.out_epoch_number_TRELLIS_FF_Q_12.Q
Info: 3.35 ns logic, 11.70 ns routing
```

The front-end clocks are limited by paths inside the receivers, with 73 and 74 logic levels (12.88 ns on L1 and 12.55 ns on L2 in run A, seed 1).

Hold was checked by `flow/hold_check.py` on the routed SDF, because nextpnr-ecp5 prints no hold analysis. In every finished seed it covered about 78,400 register inputs that have a launch register on the same clock, with no violation. The smallest slack was 0.317 ns (run A) and 0.359 ns (run B). Note that nextpnr models the global clock network with zero skew, so this slack is mostly the flop's clock-to-out (0.329 ns minimum) against its 0.231 ns hold.

![Placement, run A, seed 1](pnr_capraia_top_seed1.png)

The picture shows run A, seed 1, one tile per 4 pixels, coloured by the unit whose cells are most numerous there: red the correlator, green and yellow the L2 and L1 band datapaths, blue the snapshot array, orange the prototype top level. The grouping follows cell names, which Yosys sometimes takes from a net of another unit.

## Clock crossings

`flow/cdc_check.py` matched all 6,360 cross-clock register inputs of each finished seed against `constraints/crossings.csv`. Every crossing is listed, and every routed delay is within its bound (one period of the faster clock, or two destination periods for held data). The longest were the held host request data into the register file (11.73 to 12.61 ns against 37.04 ns) and the sample FIFO read data (7.71 to 10.80 ns against 37.04 ns).

Four rows fail in every seed, because logic sits in front of a two-flop synchronizer:

| Synchronizer | Logic in front | Cause in the RTL |
|---|---|---|
| `g_band[0].u_bridge.u_level_sync` (clk_fe_l1 to clk_engine) | 3 levels | `training_request` is decoded from the receiver state |
| `g_band[1].u_bridge.u_level_sync` (clk_fe_l2 to clk_engine) | 4 levels | the same decode |
| `g_band[0].u_bridge.u_running_sync` (clk_engine to clk_fe_l1) | 1 level | `band_running` is decoded from the band control state |
| `g_band[1].u_bridge.u_running_sync` (clk_engine to clk_fe_l2) | 1 level | the same decode |

A decoded level can glitch while its state register changes, and the synchronizer can catch the glitch. Each level must be registered in its own clock domain before it crosses.

## What failed or was not checked

The static placer stalled on seed 3 of run A and on all four seeds of run B. In each the RAM overlap stayed between 17.4 and 18.8 % for thousands of iterations:

```
Info: overlap: COMB=1.5%, FF=0.6%, RAM=18.1%, MUL=0.0%
```

Seed 3 of run A was stopped after 4,351 s. The run B seeds were stopped by the new `PNR_TIMEOUT` limit of `flow/pnr.sh` (7,200 s by default), which reports such a run as failed. `PNR_PLACER` selects another placer, and the HeAP placer finished run B, seed 1, in 725 s of placement, 810 s of annealing and 2,727 s of routing.

Run times were long. Run A took 3,018 s (seed 1), 7,141 s (seed 2) and 9,703 s (seed 4). The wrapper reported exit code 127 for run A because `flow/pnr.sh` was edited while the seeds ran. nextpnr itself finished normally in each, and the checks above were run on its outputs.

Not checked by these runs: the input and output timing of the pins (nextpnr reports the pin paths only as `<async>` maximum delays, so the USB FIFO and front-end budgets are not covered), hold on paths that start at a pin, the release rule on the committed seed for run B (only seed 1 finished, with the HeAP placer), and the bitstream on a board.
