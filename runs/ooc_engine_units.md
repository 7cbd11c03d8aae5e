# Engine units out of context

Every engine unit must reach 72 MHz alone, a third above the 54 MHz engine clock, so that the full device has room to take some of it back. The units below were synthesized from commit 67e78ae with `flow/ooc.sh` (`read_slang`, `synth_ecp5 -nowidelut`, FPGA wrapper bodies) and placed and routed with `nextpnr-ecp5 --out-of-context --freq 72`, seed 1, one process each, side by side:

```
flow/ooc.sh capraia_correlator 72 1
OOC_PLACER=heap flow/ooc.sh capraia_snapshot_array 72 1
flow/ooc.sh capraia_registers 72 1
flow/ooc.sh capraia_scheduler 72 1
flow/ooc.sh capraia_band_control 72 1
```

The band datapaths and the receivers have their own records with two seeds each. LUTs are LUT4 plus two per CCU2C, and LUT RAM (TRELLIS_DPR16X4) is listed on its own.

| Unit | Placer | LUTs | DPR16X4 | FF | EBR | MULT18 | Fmax | Source |
|---|---|---:|---:|---:|---:|---:|---:|---|
| L1 band (channelizer, slot processor, capture) | static | 6,845 | | 6,548 | 7 | 32 | 99.07 / 101.02 MHz | `runs/ooc_band.md` |
| L2 band | static | 6,851 | | 6,548 | 7 | 32 | 99.25 / 100.72 MHz | `runs/ooc_band.md` |
| Correlator | static | 11,395 | 344 | 10,102 | 20 | 50 | 93.50 MHz | this run |
| Snapshot array, 28 units with clip counters | HeAP | 2,684 | 0 | 2,010 | 84 | 0 | 94.39 MHz | this run, clip bits registered (below) |
| Register file | static | 2,037 | 0 | 3,625 | 1 | 0 | 121.11 MHz | this run |
| Scheduler and result queue | static | 833 | 60 | 506 | 0 | 0 | 104.28 MHz | this run |
| Band control | static | 164 | 0 | 1,309 | 0 | 0 | 136.84 MHz | this run |
| L1 receiver and bridge (clk_fe_l1, 96 MHz target) | static | 587 | | 546 | | | 183.05 / 178.99 MHz | `runs/ooc_receivers.md` |
| L2 receiver and bridge (clk_fe_l2, 75 MHz target) | static | 586 | | 546 | | | 169.03 / 180.25 MHz | `runs/ooc_receivers.md` |

Every unit meets its target. The register file's clock is `cfg_clk`, which on the FPGA is `clk_engine` with an enable.

## Snapshot array

The snapshot array first met 72 MHz with little to spare. Before the per-slot clip counters it reached 108.83 MHz (HeAP, `runs/ooc_band.md`). Its worst path now runs from the registered gain of the written slot through the requantizer's rounding adder and saturation compare into the 14-bit clip counter of that slot:

```
Info:   clk-to-q  0.40  0.40 Source g_band[1].held_gain_TRELLIS_FF_Q_1.Q
Info: Max frequency for clock 'clk': 73.15 MHz (PASS at 72.00 MHz)
```

### Clip bits registered

The clip bits, the written slot, the write strobe and the restart at sample 0 now pass one more register before the counters, so the requantizer and the counter's adder fall in separate cycles. A count trails its write by one cycle, which the host never sees, because the capture reports done long after its last write. The same run as above on the working tree that became the next commit (`OOC_PLACER=heap flow/ooc.sh capraia_snapshot_array 72 1`):

| Snapshot array | Before | After |
|---|---:|---:|
| LUTs | 2,687 | 2,684 |
| FF | 2,004 | 2,010 |
| Fmax (72 MHz target) | 73.15 MHz | 94.39 MHz |

The worst path now runs from the registered gain through the requantizer's rounding adder into the written sample register (10.59 ns, 27 logic levels). The snapshot testbench (`make band-test-snap`) and the engine tests (`make engine-test`) pass with the change.

## Units changed for release 1.0

The units that changed after the runs above were timed alone again on the RTL of commit 6b72667, one seed or two, side by side with other work on the machine (the results of nextpnr do not depend on the load):

```
flow/ooc.sh capraia_band_control 72 1        # and seed 2
flow/ooc.sh capraia_correlator 72 1          # and seed 2
flow/ooc.sh capraia_band 72 1
flow/ooc.sh receiver_l1 96 1
flow/ooc.sh receiver_l2 75 1
TRACE_OOC_OUT=build/trace/ooc tb/trace/trace_ooc.sh 1 2
```

| Unit | Change | LUTs | FF | Fmax | Target |
|---|---|---:|---:|---:|---:|
| Band control | restart decision without the index comparison, slot settings follow the shadow while armed | 169 | 1,309 | 158.93 / 157.63 MHz | 72 MHz |
| Correlator | ring descriptors read whole (one source for every tool) | 11,394 | 10,102 | 83.06 / 85.90 MHz | 72 MHz |
| L1 band | slot processor loads whole position entries | 6,828 | 6,548 | 98.09 MHz | 72 MHz |
| L1 receiver and bridge | flat tables; running level through a reset synchronizer | 554 | 538 | clk_fe 185.39 MHz, clk_engine 271.81 MHz | 96 / 72 MHz |
| L2 receiver and bridge | the same | 568 | 538 | clk_fe 175.16 MHz, clk_engine 302.48 MHz | 75 / 72 MHz |
| Trace | SDRAM pin registers, gap header, 36-bit band FIFO entries | 2,352 | 1,348 | clk_sdram 146.43 / 156.62, clk_engine 121.26 / 124.41, clk_usb 186.74 / 187.20 MHz | 133.33 / 72 / 80 MHz |

Every changed unit meets its target. The correlator was 93.50 MHz on seed 1 before the change with one LUT more; the descriptors are read through a copy of the whole ring entry now, which Yosys maps to one LUT fewer with other wiring, and the worst path of seed 1 runs from a twiddle ROM address of inverse stage 3 into its enable. The trace is placed without pins here, so its SDRAM pin registers stay in the fabric for this run (the `syn_useioff` attribute is removed before synthesis), and the full place and route checks them in the I/O cells. The host bridge has no run of its own.

## Units changed for release 2.0

The units that release 2.0 changes were timed alone again on the RTL of commit f6a46e2 (band control, L1 and L2 bands as on eb3d032, which f6a46e2 leaves unchanged), seed 1, side by side with other work on the machine:

```
FLOW_OUT=build/ooc-r3 flow/ooc.sh capraia_correlator 72 1
FLOW_OUT=build/ooc-r3 flow/ooc.sh capraia_registers 72 1
OOC_PLACER=heap FLOW_OUT=build/ooc-r2 flow/ooc.sh capraia_snapshot_array 72 1
FLOW_OUT=build/ooc-r2 flow/ooc.sh capraia_band_control 72 1
make -f tb/band.mk band-ooc-band BAND_BUILD=build/band-r2 BAND_OOC_SEEDS=1
```

| Unit | Change | LUTs | DPR16X4 | FF | Fmax, before | Fmax, after |
|---|---|---:|---:|---:|---:|---:|
| Band control | 13 copies of the band clock enable, 6 of the restart, 5 of the armed-state enable of the slot settings | 165 | 0 | 1,331 | 158.93 MHz | 159.08 MHz |
| L1 band | copies of the enable and restart per group of flip-flops, FFT enable per stage | 6,848 | 106 | 6,548 | 98.09 MHz | 104.80 MHz |
| L2 band | the same | 6,810 | 106 | 6,548 | | 105.97 MHz |
| Correlator | 7 copies of the inverse FFT's input valid, peak register reset | 11,556 | 362 | 10,137 | 95.25 MHz | 92.76 MHz |
| Snapshot array | requantizer shift ahead of the held register (HeAP) | 2,649 | 0 | 2,006 | 94.39 MHz | 112.98 MHz |
| Register file | slot-word writes from a registered copy per band | 2,147 | 0 | 3,794 | 134.39 MHz (`cfg_clk`) | 131.32 MHz (`cfg_clk`) |

Every unit stays more than a third faster than the 54 MHz engine clock. The "before" figures come from the records above and from `runs/reacq_growth.md` (correlator and register file on d143bf8), and the L2 band had no earlier seed 1 figure in this form. The correlator with LUT RAM is 13,004 LUTs (11,556 + 4 x 362) and 10,137 flip-flops, within the limits of 14,047 and 11,112 that `runs/reacq_growth.md` derives from release 1.0. The register file's 80 extra flip-flops are the two registered copies of the write data, field, slot and strobe. The snapshot array's worst path had run from the registered gain through the shift, rounding adder and saturation compare into a clip bit. The shift and the rounding increment now come before the register that holds the write, so the gain select and the shift share one cycle and the adder and the saturation the next, and the outputs keep their cycle.

## Units changed for release 3.0

The units that release 3.0 changes were timed alone on the RTL of commit 15023e7, two or three seeds side by side with other work on the machine. The correlator's record is `runs/ooc_correlator_multipliers.md`. The receivers were run with their speed bridges as in `runs/ooc_receivers.md`, and the trace with `flow/ooc.sh capraia_trace`, whose clk_engine, clk_sdram and clk_usb targets are 72, 133.33 and 80 MHz.

| Unit | Change | LUTs | FF | Fmax, seeds 1 / 2 (/ 3) | Target |
|---|---|---:|---:|---|---:|
| Correlator | span-8 twiddles in two products, mixer in three | 11,708 | 10,043 | 89.53 / 99.06 / 89.96 MHz | 72 MHz |
| L1 receiver and bridge | receiver reset applied synchronously, bridge running level through two flops, stale entries dropped after a clock loss | 567 | 543 | clk_fe 187.76 / 181.59 MHz, clk_engine 259.27 / 255.04 MHz | 96 / 72 MHz |
| L2 receiver and bridge | the same | 572 | 543 | clk_fe 183.12 / 176.62 MHz, clk_engine 229.52 / 291.46 MHz | 75 / 72 MHz |
| Trace | FIFO link handshake, SDRAM and dump sides cleared at their own edges | 2,859 | 1,925 | clk_engine 109.75 / 117.00, clk_sdram 149.97 / 150.20, clk_usb 189.43 / 186.85 MHz | 72 / 133.33 / 80 MHz |

Every changed unit stays more than a third faster than its clock. Before the change the receivers reached 190.73 / 170.79 MHz (L1) and 177.27 / 172.18 MHz (L2) on clk_fe, and the trace 108.91 / 112.35 MHz on clk_engine and 149.43 / 153.14 MHz on clk_sdram. The epoch counter, whose EPOCH_ALIGN count is now held one-hot, was not timed alone; it runs on clk_ref at 10 MHz and met 200 MHz and more in every routed seed of the release 3.0 run.

## Not checked

Only seed 1 was run for most units of this record, the static placer was not tried again on the snapshot array, and hold was not examined out of context.

## Units changed for release 3.1

Release 3.1 changes the scheduler (a reacquisition slot is offered only while one remains) and the trace (the clk_sdram reset is applied synchronously in the SDRAM controller and on the clk_sdram sides of the FIFOs). Both were timed alone on the RTL of commit 0b9442b, two seeds side by side with other work on the machine, with `flow/ooc.sh capraia_scheduler 72 SEED` and `TRACE_OOC_OUT=build/lead-ooc/trace tb/trace/trace_ooc.sh 1 2`.

| Unit | LUTs | DPR16X4 | FF | Fmax, seeds 1 / 2 | Target |
|---|---:|---:|---:|---|---:|
| Scheduler and result queue | 950 | 54 | 545 | 95.53 / 97.14 MHz | 72 MHz |
| Trace | 2,697 | 26 | 1,929 | clk_engine 114.29 / 123.93, clk_sdram 138.39 / 134.03, clk_usb 189.39 / 188.08 MHz | 72 / 133.33 / 80 MHz |

Both units meet their targets. The trace's clk_sdram figure fell from 149.97 / 150.20 MHz in release 3.0 and now has little room above the 133.33 MHz target. The worst path of seed 2 runs from a band FIFO's prefetch count through its read valid, the controller's write strobe and the FIFO's take into the RAM read carry chain. The release 3.0 run did not record its worst trace path, so which part of the change costs the time was not determined. The routed full design is the figure that counts for clk_sdram (100 MHz).
