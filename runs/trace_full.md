# Full-size trace recording at the top level

The top level had never been simulated with its full trace memory, so the full-size rings had only been shown to wrap in the trace unit testbench, after a forced pointer move. This run builds `capraia_top` with all 8,192 trace rows (`-GTRACE_ROWS=8192`) and runs the top-level test `trace_full` with `make top-trace-full` (`tb/top/trace_full.mk`). Both bands record at full rate through the real receivers and speed bridges into the SDRAM model until both rings have wrapped (524.3 ms each), a host trigger stops the recording, and TRACE_DUMP reads four windows over the FT232H model. The windows hold each ring's wrap point (10,000 L1 or 8,000 L2 words on each side) and the words before each stop pointer (21,000 L1 or 17,000 L2 words), which take in the trigger header, an epoch header ahead of it and the stop header. Every dumped word is compared with the SDRAM model, and every sample with the front-end model of its band.

The case is `tests/cases/top_trace_full.json`, with 58 epochs of samples, so that the front-end models repeat their 2,097,152-word sample memory with few unloaded words. No capture is written, so the correlator stays idle.

## Source state

The run used the RTL, the wrapper bodies and the ECP5, SDRAM and FT232H models of commit 3b090e8. The testbench files `tb/top/capraia_top_tb.sv`, `tb/top/top_trace.svh` and `tb/top/trace_full.mk` and the front-end model `tb/models/fe_model.sv` were those that come with this record, apart from later changes of `top_trace.svh` that touch only `trace_clock_loss` and `trace_resets`. The trace changes for the gap header and for NOT_READY (`capraia_trace_packer`, `capraia_trace`, `capraia_host_bridge`) and the later changes of the SDRAM controller's I/O registers were not in it. The test needs neither of the first two, because the recording has no clock loss and no domain reset. With all of these changes the same test passes at 8 rows (55 checks, 217 s).

## Simulator speed

The first measurement, a recording at 8,192 rows with the front-end models as they were, ran at 33.6 us of prototype time per second, which would have taken about 4.6 hours. A `perf` profile of that recording put the scheduler's trigger and coroutine work far ahead of the design's own logic (`_eval_nba` 4% of the samples). The front-end models put every data bit of every pair at its own skew and add random bits for 300 ps around it. Counted from the models' delays, that is about 2.8 G distinct simulator time steps per second of prototype time, against about 1.0 G with equal pairs and no random bits. The trace does not depend on either, so `trace_full` sets the models' run-time eye above the bit time and cancels the pair skews before the first group is sent, and the receivers train on that clean eye.

| `trace_full`, 8 rows, commit 3b090e8 RTL | Simulated | CPU time | Speed |
|---|---|---|---|
| Front ends with pair skew and unstable bits | 5.5 ms | 164.6 s | 33.5 us/s |
| Front ends with equal pairs and a full eye | 6.0 ms | 91.3 s | 65.9 us/s |

## Result

`make top-trace-full` passed, 55 checks and no failure, after 8,954 s of wall time (8,937 s of CPU, 554 ms of prototype time at 62.0 us/s, 1,055 MB). The machine was shared with other builds and runs throughout.

```
[    2.747 ms] both rings wrap after about 524.288 ms, host trigger at 529.035 ms
[  529.118 ms] PASS stopped after both rings wrapped: TRACE_STATUS state 5, source 00001, wrapped 11, FIFO overflow 00
[  536.124 ms] PASS L1 41984 samples equal the front end's, samples 19005276 to 19047259
[  542.793 ms] PASS L1 window around the wrap point: 9538 words after the last epoch header equal the front end's, up to sample 18991075
[  548.466 ms] PASS L2 33983 samples equal the front end's, samples 14780996 to 14814978
[  553.801 ms] PASS L2 window around the wrap point: 7407 words after the last epoch header equal the front end's, up to sample 14770813
[  553.801 ms] PASS SDRAM timing and protocol
55 passed, 0 failed
```

| Window | Words dumped | Samples checked | Headers |
|---|---|---|---|
| L1, before the stop pointer 0x0094D4 | 21,000 | 41,984 | 2 epoch, trigger, stop |
| L1, around the wrap from 0x8FFFFF to 0 | 20,000 | 39,996 | 1 epoch |
| L2, before the stop pointer 0x90758B | 17,000 | 33,983 | 2 epoch, trigger, stop |
| L2, around the wrap from 0xFFFFFF to 0x900000 | 16,000 | 31,996 | 1 epoch |

Both trigger headers lie within three engine cycles of the host write, both rings hold exactly 1,000 sample words after them, and TRACE_TRIGGER_L1 and TRACE_TRIGGER_L2 point at them. The epoch headers in the windows number their samples from 36,000 e and 28,000 e, and the samples across each wrap point follow on without a gap. The SDRAM model found no timing or refresh error in the whole recording.

## Checks of the test itself

The same test at 8 rows finds each ring's wrap point and its trigger header (55 checks). With `+TRACE_BAD=wrap_word,trigger_word` the testbench flips one bit of a stored word inside each of the four windows before it dumps them, and each window fails:

```
[    4.046 ms] FAIL L1 4599 samples equal the front end's, samples 112190 to 116788: 1 differ
[    4.815 ms] FAIL L1 window around the wrap point: 1738 words after the last epoch header equal the front end's, up to sample 111475: 1 differ
[    5.419 ms] FAIL L2 3575 samples equal the front end's, samples 87704 to 91278: 1 differ
[    6.018 ms] FAIL L2 window around the wrap point: 1351 words after the last epoch header equal the front end's, up to sample 86701: 1 differ
```

## Not checked

Only the windows were dumped. A whole-ring dump of both bands is 16,777,216 words, 5.6 s of prototype time at 3.0 M words/s. The front ends ran without pair skew or unstable bits, so this run says nothing about the receivers' deskew. The long run was made once, on the commit 3b090e8 RTL, and was not repeated with the gap-header and NOT_READY changes.

## Release 1.0

`make top-trace-full` in the release run of commit 9a28eca (`runs/release_1_0.md`), with the gap header, NOT_READY and the SDRAM I/O registers, passed: 55 passed, 0 failed, 554 ms simulated in 4,473 s of wall time (128.7 us/s), with the same stop pointers, windows and sample numbers as the run above and no SDRAM model error.
