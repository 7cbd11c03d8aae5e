Capraia-acq raw-sample trace
============================

The trace records the raw 8-bit samples of both bands in the 64 MB SDR
SDRAM, so that you can replay exactly what the channelizers saw around an
event. It taps each band after its speed bridge in the ``clk_engine``
domain, packs two samples into each 32-bit word and marks every epoch in
the stream. A FIFO per band carries the words into the 100 MHz ``clk_sdram``
domain, where the controller writes each band into its own ring in bursts
of up to 256 words. A trigger (the host, a snapshot start, a front-end
clock loss or an overflow flag) freezes both rings a programmable number of
words later, and you then dump them over USB through a third FIFO into
``clk_usb``.

The unit is ``capraia_trace`` in ``rtl/proto/trace``, and ``capraia_top``
holds one instance of it. `Integration`_ describes how it is connected.

Recording
---------

A recording runs from a start command until both bands have written their
stop header. Every sample that a band's speed bridge delivers while the
recording runs is stored, in order and without gaps, together with an epoch
header in front of every sample that carries the epoch mark and a gap
header after every break of the band's numbering (a clock loss, an index
slip, a bridge overflow, a retrain, a restart). Each ring
keeps the newest data, so after a stop it holds the last 0.52 s before the
stop, or everything since the start if the ring has not wrapped.

=========== ============== =========== =============== ==================
Band        Rate           Words/s     Ring (words)    Ring time
=========== ============== =========== =============== ==================
L1          36 MS/s        18 M        0 to 0x8FFFFF   0.524 s
L2          28 MS/s        14 M        0x900000 to     0.524 s
                                       0xFFFFFF
=========== ============== =========== =============== ==================

The ring sizes follow the rates: 36/64 of the 16,777,216 words (9,437,184)
for L1 and 28/64 (7,340,032) for L2. Both ring boundaries are row aligned.
Headers take two or three words per millisecond per band, so they do not
change the ring times at the precision given.

A recording is started, triggered and stopped as follows:

1. Write TRACE_TRIGGER_MASK with the hardware sources you want and
   TRACE_POST_LENGTH with the number of words to record after the trigger.
2. Write TRACE_CONTROL bit 0. TRACE_STATUS shows starting and then
   recording, usually within a microsecond. The start waits while a dump
   is running and while the SDRAM is being set up.
3. The first enabled source, or TRACE_CONTROL bit 1, triggers the trace.
   TRACE_STATUS shows triggered and records which source it was.
4. Each band records TRACE_POST_LENGTH more sample words and writes its
   stop header after the band control has checked its next epoch mark,
   about 1 ms later at most. When both have done so and the FIFOs are drained,
   TRACE_STATUS shows stopped and the stop and trigger pointers are valid.

TRACE_CONTROL bit 2 ends a recording with or without a trigger. Each band
stores no sample after it and writes its stop header as at the end of a
post-trigger length. A band that delivers no sample for 65,536 engine
cycles (1.2 ms) after the trigger stops storing there, so a band whose
clock has been lost does not hold up the end of the recording. Note that the post-trigger length counts words
of each band, so L1 reaches it in 28/36 of the time that L2 takes.

Trigger sources
~~~~~~~~~~~~~~~

The hardware sources act on their rising edge in ``clk_engine``, and only
while the trace is recording. A second trigger is ignored. The trigger is
placed in each band's stream in the first cycle after the source in which
the band writes no other entry and its packer queue is down to its last
entry. It follows every sample delivered in the cycle of the source, and
in simulation at the bands' own rates it came before every sample
delivered more than two engine cycles after the source, or four when a
gap header and an epoch header fell due together.

===== ================== ===================================================
Mask  Source             Port
===== ================== ===================================================
[0]   snapshot start     ``capture_start``
[1]   L1 clock loss      ``clock_lost[0]``, the bridge's ``link_clock_lost``
[2]   L2 clock loss      ``clock_lost[1]``
[3]   overflow flag      ``overflow_event``, see below
===== ================== ===================================================

The host trigger (TRACE_CONTROL bit 1) is always enabled. The engine's
``trigger`` output is a one-cycle pulse in the first cycle of every run of
consecutive cycles in which an OVERFLOW saturation, a bridge overflow or a
clock loss occurs, whether or not its flag is already set, so if it drives
``overflow_event``, mask bit 3 catches all three.

Stream format
-------------

Each ring holds a sequence of 32-bit words of two kinds. A sample word
holds two consecutive samples, the earlier one in bits 15:0 and the later
one in bits 31:16, each as ``{I[7:0], Q[7:0]}``. A header is two words,
A and B:

====== ======= ===========================================================
Word   Bits    Contents
====== ======= ===========================================================
A      31:28   0xE
A      27:26   type: 0 gap, 1 epoch, 2 trigger, 3 stop
A      25      pad: the word just before this header holds one sample, in
               bits 15:0, and bits 31:16 are zero
A      24      band: 0 for L1, 1 for L2
A      23:0    words since the previous header, the pad word included
               (saturates at 16,777,215)
B      31:16   by type, see below
B      15:0    epoch number. For an epoch header it is the epoch that starts
               with the marked sample. For the other types it is the epoch
               of the latest mark that the band delivered before the header.
====== ======= ===========================================================

Bits B[31:16] depend on the header type:

============ ======= =========================================================
Type         Bits    Contents
============ ======= =========================================================
Epoch        31:17   R[15:1], the band's restart epoch (R is always even)
Epoch        16      indexed: the band runs at this mark and indexes the
                     marked sample, because it restarts at the mark or its
                     index check at the mark passed
Gap          31:24   causes, see `Breaks in a band's stream`_
Gap          23:16   the low 8 bits of M, the last mark that the band
                     control knows was right before the break
Trigger      31:16   zero
Stop         31:16   zero
============ ======= =========================================================

An epoch header comes just before the marked sample, which is the first
sample of the next word. A sample still waiting for its pair when any
header is due goes into a pad word ahead of the header. Release 2.0 wrote
zero in B[31:16] of every header, so a parser of that format reads every
epoch header as not indexed.

Finding the headers
~~~~~~~~~~~~~~~~~~~

Headers cannot be told from samples by their contents. You find them by
walking back from the stop pointer (TRACE_STOP_L1 or TRACE_STOP_L2), which
points one past the stop header, with all arithmetic modulo the ring:

1. The stop header occupies the two words before the stop pointer.
2. Header A gives the number of words ``n`` between it and the previous
   header of any type, so that header's word B is ``n + 1`` words before A.
3. Repeat until you reach the start of the ring (ring not wrapped) or have
   used up the whole ring (ring wrapped). In a wrapped ring the oldest
   header is overwritten, and its count runs past the oldest word. A lone
   word left at the oldest end is part of an overwritten header, and the
   words after it up to the first whole header are sample words.

The count in A serves only to find the headers. No sample index is ever
derived from the number of words between two headers.

Numbering the samples
~~~~~~~~~~~~~~~~~~~~~

Every stored sample either has a band index, with the restart epoch R that
applies to it, or is marked unknown. The band index is the one that the
band control gives the sample, counted from index zero at the band's last
restart, and the sample that has band index ``n`` after a restart at
epoch R is the sample ``(R x N + n)`` counted from the epoch edge of epoch
0 at the front end, when the front end keeps N samples per epoch
(N = 36,000 on L1 and 28,000 on L2). Take the samples of a band's ring in
stream order, a pad word holding one sample, and apply these rules:

1. An epoch header of epoch ``e`` with the indexed bit set gives its marked
   sample the band index ``((e - R) mod 65,536) x N``, with the R of its
   B[31:17]. Each later sample adds one, up to the next epoch or gap header.
   Trigger and stop headers do not interrupt the count.
2. After an epoch header with the indexed bit clear, the samples up to the
   next epoch or gap header are unknown.
3. After a gap header, the samples up to the next epoch header are unknown.
4. A gap header also marks samples ahead of it unknown. Look back from the
   gap header, no further than the previous gap header, for the latest
   epoch header whose indexed bit is set and whose epoch has the low 8 bits
   of M in B[23:16]. Every sample from that header's marked sample up to
   the gap header is unknown. If no such header is found, every sample
   ahead of the gap header, back to the previous gap header or to the
   oldest sample of the ring, is unknown.
5. The samples ahead of the first epoch or gap header of the ring are
   numbered back from that header when it is an epoch header with the
   indexed bit set and ``e`` differs from its R: the sample ``d`` places
   ahead of the marked sample has band index ``((e - R) mod 65,536) x N - d``,
   for ``d`` from 1 to N. Any other sample ahead of the first such header is
   unknown.

Rule 4 can mark unknown a sample that rule 1 numbered, and then the sample
is unknown. Rule 4 includes the marked sample of M, and a sample numbered
ahead of M's header keeps its index. A trigger header does not interrupt
rule 5 either, and a ring that holds no epoch or gap header holds only
unknown samples. In a wrapped ring the pad word of the oldest header may be
overwritten, and then it gives no sample. Epoch numbers are taken modulo 65,536 throughout, so the rules
hold when the epoch number wraps between M and the gap. The gap header
goes ahead of the sample at which the band broke, also when that sample is
a mark whose check failed, so M's header is the latest epoch header ahead of
the gap header and its low 8 bits find it without doubt.

The rules rest on what the band control guarantees. An epoch header is
indexed only while the band runs and its count of samples since the last
mark is exactly N, so the N samples ahead of an indexed mark that is not
the restart mark are the band's own. A band that stops running for any
reason owes a gap header, and a band that runs again has restarted at an
indexed mark with ``e`` equal to R. The index of a sample between the last
mark known right and the break is not known, because a loss found only
later (a clock stop shorter than the 32-cycle watchdog shows as an index
slip at the next mark, and a bridge overflow drops samples before the band
is held) can lie anywhere in that span.

Breaks in a band's stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace follows each band's state from the band control. A band breaks
its numbering when it stops running for any cause, and while it is held or
armed every further cause is a break too. Each break makes the band owe a
gap header, which goes just before the first sample that the band stores
and does not index, that is the sample delivered in the cycle of the break
or the first one after it. The causes seen from the first break until the gap header
is written accumulate in it, so a clock loss declared during a retrain does
not hide the index slip that started it. M is the last mark known right at
the first of those breaks.

===== ======================== ===============================================
Bit   Cause                    Source
===== ======================== ===============================================
B[24] clock loss               the bridge's ``link_clock_lost`` rose (no clock
                               for 32 cycles)
B[25] index slip               the band's index check failed at a mark, or
                               the receiver flagged a slip. An EPOCH_ALIGN
                               write shows here, because both receivers see
                               the moved epoch edge as a slip.
B[26] bridge overflow          the speed bridge dropped samples
B[27] host retrain             CONTROL retrain bit of the band
B[28] host restart             CONTROL restart bit of a running band
B[29] link down                the band stopped running because its receiver
                               was no longer trained, with no cause above
B[30] held at start            the band was not running when the recording
                               started
B[31] no final check           the stream ended without the epoch check that
                               follows its last sample, see below
===== ======================== ===============================================

If the first sample after a break carries an epoch mark, the gap header
comes first and the epoch header follows it. When the band restarts, its
first indexed epoch header is the one whose epoch equals its R.

A band ends its stream with its stop header only after the band control has
checked the next mark that follows its last stored sample. Once the band has
stored its last sample (after TRACE_POST_LENGTH words, a host stop or its
quiet limit), it stores no more samples and writes:

- the stop header at the next mark if the band is still running and that
  mark's check passes,
- its gap header and then the stop header if the band breaks before that
  mark or at it, or is held or armed and owes a gap header,
- the stop header at once if the band is held or armed and owes no gap
  header, because every sample since its last gap header is unknown anyway,
- a gap header with cause B[31] and then the stop header if neither a mark
  nor a break comes within 65,536 engine cycles.

A stream therefore ends up to one epoch (about 1 ms) after its last sample,
and the samples of its last epoch are either indexed by a check or covered
by a gap header.

=========================================== ==================================================
Case                                        Outcome
=========================================== ==================================================
Two breaks before the band delivers again   One gap header with the causes of both and the M
                                            of the first.
Clock loss during a retrain                 One gap header with host retrain (or index slip)
                                            and clock loss when no sample lies between the two
                                            breaks. A sample that the bridge still delivers
                                            after the first takes its gap header, and the clock
                                            loss then has one of its own.
Break while the trace is triggered          The gap header goes into the stream as usual. A
                                            trigger header owed at the same time goes first
                                            when no sample is waiting, because a gap header
                                            waits for the band's next sample.
Break while the trace is stopping           The band writes its gap header and then its stop
                                            header, as above.
Restart or EPOCH_ALIGN of one band while    Each band's stream is marked by its own state. The
the other delivers                          other band's stream is unchanged.
Band restarting after its stop header       Nothing more is written. Its last epoch headers
                                            carry the R that applies to them, so RESTART_EPOCH,
                                            which has moved on, is not needed.
Gap header due with an epoch header         Gap header first, then the epoch header, then the
                                            marked sample.
Gap header due with a trigger or stop       Trigger header first when no sample arrives. Gap
header                                      header first, then the stop header, at the end of
                                            the stream.
Pad word                                    It goes ahead of the first header of the group and
                                            holds the one waiting sample.
Ring wrap overwriting the header that       The oldest samples are numbered back from the first
numbered the oldest samples                 epoch header by rule 5, or are unknown.
Epoch number wrapping between M and the     Epochs count modulo 65,536, so M is found and the
gap                                         index of a later restart is unchanged.
Recording started while the band is held    A gap header with cause B[30] before its first
or armed                                    sample.
=========================================== ==================================================

Registers
---------

The register port sits in ``clk_engine`` and serves word addresses 0x050
to 0x057. Addresses 0x058 to 0x05F are unlisted and answer with
``register_error``, as does a write to a read-only register.

======== =================== ===== ================ ======================================================
Address  Name                Type  Reset            Contents
======== =================== ===== ================ ======================================================
0x050    TRACE_CONTROL       WO                     [0] start, [1] trigger, [2] stop. Reads as zero.
0x051    TRACE_STATUS        RO                     [2:0] state (0 idle, 1 starting, 2 recording,
                                                    3 triggered, 4 stopping, 5 stopped), [3] aborted,
                                                    [4] L1 wrapped, [5] L2 wrapped (both set only once
                                                    stopped), [6] L1 FIFO overflow,
                                                    [7] L2 FIFO overflow, [12:8] trigger source (host,
                                                    snapshot start, L1 clock loss, L2 clock loss,
                                                    overflow), [16] SDRAM ready
0x052    TRACE_TRIGGER_MASK  RW    0                [3:0] hardware sources, see `Trigger sources`_
0x053    TRACE_POST_LENGTH   RW    half the L2 ring [23:0] sample words per band after the trigger
                                   (3,670,016 with
                                   8,192 rows)
0x054    TRACE_STOP_L1       RO    0                [23:0] word address one past the L1 stop header
0x055    TRACE_STOP_L2       RO    0                [23:0] word address one past the L2 stop header
0x056    TRACE_TRIGGER_L1    RO    0                [23:0] word address of the L1 trigger header (word A)
0x057    TRACE_TRIGGER_L2    RO    0                [23:0] word address of the L2 trigger header (word A)
======== =================== ===== ================ ======================================================

By default the L2 trigger therefore sits in the middle of its ring. The wrap, overflow, aborted
and source fields and the four pointers are cleared by a start, and the
pointers are loaded when the state becomes stopped. The trigger pointers
are meaningful only when the source field is not zero. A FIFO overflow
cannot happen at the design rates, and if it is ever set the stream of that
band is not parseable.

Dumping
-------

You can dump any range of the SDRAM once the trace is idle or stopped. A
dump request names a start word address (taken modulo the memory size) and
a length of 0 to 16,777,216 words. The controller reads the range in bursts
and passes the words through the dump FIFO to the dump port, which delivers
them word by word or byte by byte (least significant byte first). A request
while a recording is starting, running or stopping is refused.

To dump a stopped trace, read TRACE_STATUS and the stop pointer of the band,
then dump the whole ring if it has wrapped, or the words from the ring start
to the stop pointer if it has not.

Over USB you request a dump with TRACE_DUMP, as the interface document
gives it under Host protocol. The host bridge sends each word least
significant byte first as soon as it reaches the head of the dump FIFO. It
delivers 3.0 M words/s (5 ``clk_usb`` cycles per byte) when the FT232H
never stalls, against 2.4 M words/s for READ_REPEAT on the same link
(``tb/proto/run_tests.sh tb_host_bridge``, 4,000-word dump). A full memory of
16,777,216 words therefore takes about 5.6 s.

Ports
-----

============================ ====== ============ ===================================================
Port                         Dir    Clock        Use
============================ ====== ============ ===================================================
``sample_valid[1:0]``        in     clk_engine   per band, from the speed bridge outputs
``sample_i``, ``sample_q``   in     clk_engine   ``[1:0][7:0]``, per band
``sample_epoch[1:0]``        in     clk_engine   epoch mark of the sample
``sample_epoch_number``      in     clk_engine   ``[1:0][15:0]``, epoch of the latest mark
``band_running[1:0]``        in     clk_engine   the band control's state is running
``band_indexed[1:0]``        in     clk_engine   the band indexed the sample of the cycle before
``band_causes``              in     clk_engine   ``[1:0][5:0]``, causes B[29:24] of a break seen in
                                                 the cycle before, one-cycle pulses
``band_mark_right``          in     clk_engine   ``[1:0][15:0]``, last mark known right (M)
``band_restart_epoch``       in     clk_engine   ``[1:0][15:0]``, the band's restart epoch R
``capture_start``            in     clk_engine   snapshot start
``clock_lost[1:0]``          in     clk_engine   per band clock loss
``overflow_event``           in     clk_engine   any overflow flag
``engine_reset_n``           in     clk_engine   domain reset, released synchronously
``register_select``          in     clk_engine   one cycle per access
``register_write``           in     clk_engine   write when high
``register_address[3:0]``    in     clk_engine   word address minus 0x050
``register_write_data``      in     clk_engine   32 bits
``register_read_data``       out    clk_engine   32 bits, valid in the cycle of the access
``register_error``           out    clk_engine   unlisted address or write to a read-only one
``sdram_reset_n``            in     clk_sdram    domain reset, asserted and released synchronously
``sdram_cke``                out    clk_sdram    clock enable, high from halfway through power-up
``sdram_cs_n``               out    clk_sdram    chip select
``sdram_ras_n``              out    clk_sdram    row strobe
``sdram_cas_n``              out    clk_sdram    column strobe
``sdram_we_n``               out    clk_sdram    write enable
``sdram_ba[1:0]``            out    clk_sdram    bank address
``sdram_a[12:0]``            out    clk_sdram    address
``sdram_dq[31:0]``           inout  clk_sdram    data, tri-state
``sdram_dqm[3:0]``           out    clk_sdram    byte masks, high until the SDRAM is set up
``usb_reset_n``              in     clk_usb      domain reset, released synchronously
``dump_request_valid``       in     clk_usb      request held until ``dump_request_ready``
``dump_request_ready``       out    clk_usb      request taken in a cycle with both high
``dump_address[23:0]``       in     clk_usb      first word
``dump_length[24:0]``        in     clk_usb      number of words
``dump_response_valid``      out    clk_usb      one cycle, the answer to a request
``dump_response_accepted``   out    clk_usb      valid with ``dump_response_valid``
``dump_link_up``             out    clk_usb      both sides of the dump FIFO are out of reset,
                                                 low while ``clk_sdram`` is in reset
``dump_busy``                out    clk_usb      an accepted dump has words still to deliver
``dump_valid``               out    clk_usb      a word is at the head of the dump FIFO
``dump_data[31:0]``          out    clk_usb      that word
``dump_take``                in     clk_usb      take the word
``dump_byte[7:0]``           out    clk_usb      next byte of the head word
``dump_byte_take``           in     clk_usb      take the byte, the word after its fourth byte
============================ ====== ============ ===================================================

The band inputs come from each band's controller in the engine, which
registers them from the same bridge sample that the sample ports carry, so
they describe the sample ports of the cycle before. The trace registers the
sample ports once to line them up.

Use either ``dump_take`` or ``dump_byte_take`` for a dump, not both. The
clocks ``clk_engine``, ``clk_sdram`` and ``clk_usb`` are inputs of the same
names. The ``clk_engine`` and ``clk_usb`` resets are expected to come from
their own ``capraia_reset_sync``, and the ``clk_sdram`` reset from a
``capraia_sync2`` that asserts and releases it at ``clk_sdram`` edges, as in
the top level.

SDRAM controller
----------------

The controller drives a 32-bit SDR SDRAM of 16M x 32 words (4 banks, 8,192
rows, 512 columns) with burst length 1 and a WRITE or READ command in every
cycle of a burst. Word address bits [8:0] are the column, [10:9] the bank
and [23:11] the row. Each burst opens one row, writes or reads up to 256
words without leaving it, and closes it again, so every bank is idle
between bursts. A band is served once its FIFO holds 128 entries, or any
entry while the recording is ending, and the fuller band goes first. A
refresh goes ahead of both when one is due. Reads for a dump are issued
only when the dump FIFO has room for every word in flight.

After configuration the controller waits 200 us (CKE rises halfway), then
precharges all banks, issues eight refreshes and sets the mode register
(burst length 1, sequential, CAS latency 2 or 3 from the ``CAS_LATENCY``
parameter). It then issues one refresh every 780 cycles (7.80 us), against
the 7.81 us that 8,192 refreshes in 64 ms allow.

The part timings below are assumed for a 143 MHz grade part at 100 MHz.
Replace them with the chosen part's figures. The cycle counts are
parameters of ``capraia_trace``.

========= ================== ======= ==============================================
Timing    Assumed value      Cycles  Met by
========= ================== ======= ==============================================
tRCD      20 ns              2       ACTIVATE to the first WRITE or READ
tRP       20 ns              2       PRECHARGE to the next command
tRAS      42 ns to 100 us    5       PRECHARGE no earlier, bursts last under 3 us
tRC       63 ns              7       tRAS plus tRP
tWR       15 ns              2       last WRITE to PRECHARGE
tRFC      70 ns              7       REFRESH to the next command
tMRD      2 cycles           2       MODE to the next command
tRRD      14 ns                      one row open at a time
tREF      64 ms, 8,192 rows          one REFRESH every 780 cycles
tAC       6.0 ns (CL 2),             read data valid after the clock
          5.4 ns (CL 3)
tOH       2.7 ns                     read data hold after the clock
tIS, tIH  1.5 ns, 0.8 ns             command and data setup and hold
Power-up  100 us                     200 us wait
========= ================== ======= ==============================================

Pin timing
~~~~~~~~~~

Every SDRAM output leaves a register on ``clk_sdram``, and ``sdram_dq`` is
sampled by a register on the same clock. The SDRAM clock pin carries the
copy of ``clk_sdram`` that PLL B shifts by 180 degrees (5 ns), forwarded
through an output DDR register. The budget below assumes 3.0 to 5.0 ns from
a clock edge to any SDRAM pin through the I/O registers, the same for the
clock pin and the other outputs to within 1.0 ns, 0.5 ns of board delay each
way, and 0.5 ns setup and 1.0 ns hold at the DQ input register. These
figures are assumed and must be replaced by the routed delays of the top
level.

Commands and write data reach the SDRAM 5 ns before the SDRAM clock edge
that takes them, within the 1.0 ns skew, which leaves 2.5 ns over tIS and
3.2 ns over tIH. The data of a READ are sampled at the rising edge
``CAS_LATENCY + 1`` cycles after the READ leaves its register. Counting from
that launch edge, the SDRAM clock edge of the READ reaches the SDRAM 8.5 to
10.5 ns later, and the data are valid at the FPGA pins from at most
``10 CL + 6.4`` ns (CL 3) or ``10 CL + 7.0`` ns (CL 2) until at least
``10 CL + 11.7`` ns. The capture edge at ``10 CL + 10`` ns therefore has
3.1 ns (CL 3) or 2.5 ns (CL 2) of setup margin and 0.7 ns of hold margin.

Bandwidth and sizes
-------------------

The trace needs 36 + 28 = 64 MS/s of 16-bit samples, 1,024 Mb/s or 32 M
words/s, against 3,200 Mb/s at one word per cycle. A burst of ``L`` words
takes ``L + 5`` cycles (ACTIVATE, one cycle of tRCD, ``L`` WRITEs, two
cycles of tWR, PRECHARGE and one cycle of tRP), so a 128-word burst keeps
96% of its cycles busy with data. Refresh takes 7 of every 780 cycles. At
the design rates the controller is therefore busy about a third of the
time, and a row is opened about 250,000 times a second. An interleaved
single FIFO would change rows about 15 M times a second.

Each band FIFO holds 512 entries of 36 bits in one EBR. An entry is a word
of the ring or a whole header, and the controller expands a header entry
into its words A and B as it writes the ring:

============ ======= ==========================================================
Entry        Bits    Contents
============ ======= ==========================================================
Sample word  35:32   zero
Sample word  31:0    the word, two samples
Pad word     35:16   zero, written as a sample word just before its header
Pad word     15:0    the waiting sample
Header       35      one
Header       34:33   type, as in word A
Header       32      pad, as in word A
Header       31:0    word B
============ ======= ==========================================================

Word A takes the band and the count from the controller, which counts every
sample and pad word since the previous header. A pad word and two headers
can fall due with one sample, and the FIFO takes one entry per cycle, so
each packer queues its entries. The queue has four slots and holds only the
kind of each entry. The data wait in registers, each loaded only for its own
kind of entry: two for pad and sample words and two for gap headers, each
pair used in turn, one for the epoch header and one for the epoch of a
trigger or stop header. The kind at the head selects the register that the
FIFO entry is built from. A sample word takes at least two cycles of
samples, and a trigger or stop header waits until the queue holds at most
one entry. A search over every sequence of samples, marks, breaks, triggers
and stream ends shows that the queue never holds more than three entries,
and no register is loaded again while its entry is still queued, when the
samples that bring headers are at least four cycles apart. Two of them may
come closer when at most one carries a mark and both are at least six
cycles from any other. Since marks are N samples apart, only breaks that
meet by chance, three samples with headers within a few cycles, can lose an
entry. An entry lost to a full queue or to a register loaded again sets the
FIFO overflow bit of the band in TRACE_STATUS. A band waits at most for one
burst of the other band (261 cycles), one refresh (7 cycles) and its own
planning (4 cycles), which is 2.7 us, or about 50 entries of L1, on top of
the 128 that start a burst.
The dump FIFO holds 512 words in one EBR. The unit uses 3 of its 6 EBR.

Resets
------

Each side of a band FIFO or the dump FIFO is reset by its own domain only.
The two sides exchange an up and a linked level through two flops each
way. A side that sees the other side go down clears its pointers at its
next clock edge and stays down until it sees the other side unlinked, so a
reset of either domain, however short, empties the FIFO on both sides. A
side takes transfers again three of its own cycles after it has seen the
other side linked. The controller therefore sees a reset of ``clk_engine``
or ``clk_usb`` only as a band or dump link falling at a ``clk_sdram`` edge,
and ends a burst in progress there. No register or tap is taken while the
logic behind it is in reset. Because a side learns of the other domain's
reset through two flops, it can still take a FIFO entry, and the dump port
a request, in the first four of its own cycles after that reset asserts.
Such an entry is lost with the rest of the FIFO, and such a request is
dropped without an answer, which the host bridge reports as NOT_READY.

=========== =========================================================================
Domain      What its reset alone does
=========== =========================================================================
clk_engine  A recording in progress ends without a stop header, and the words in the
            band FIFOs are lost. The trace registers return to their reset values.
            The SDRAM keeps its contents, which you can still dump.
clk_sdram   The controller stops at the third or fourth edge and sets the SDRAM up
            again without the power-up wait. A recording in progress is abandoned,
            and TRACE_STATUS shows idle with the aborted bit set. A stopped trace
            stays stopped, and its data and pointers stay valid. A dump in progress
            ends with ``dump_busy`` falling before the last word, and the host bridge
            sends the missing words as zero followed by ABORTED. A dump request taken
            but not yet answered is dropped without an answer, and ``dump_link_up``
            stays low until both sides of the dump FIFO have linked again. The host
            bridge answers such a request NOT_READY.
clk_usb     A dump in progress is abandoned and the dump FIFO is emptied. The
            recording and the SDRAM contents are not affected.
=========== =========================================================================

The ``clk_sdram`` reset is asserted and released at ``clk_sdram`` edges, and
every register of that domain, the ``clk_sdram`` sides of the FIFOs
included, takes it synchronously. The controller stops at the third
``clk_sdram`` edge after the reset button is pressed, or the fourth if the
first flop misses the press (20 to 40 ns at 100 MHz), and the SDRAM pins
show NOP with DQ floated from the next edge.
Until then each command leaves whole, so the SDRAM never receives a
command, address or data word that mixes two. A loss of PLL B lock resets
the domain in the same way, but only at the edges the PLL still gives. Its
clock is then outside its rating, so the commands at those edges are not
covered.

Note that no refresh is issued while ``clk_sdram`` is in reset. The
contents survive a reset of a few microseconds, but a reset longer than
about 60 us can lose data, because the rows then miss their refresh
interval.

Requests that meet
------------------

==================================== =====================================================
Case                                 Outcome
==================================== =====================================================
Dump request while the trace is      Refused. The order is decided in ``clk_sdram``, and
starting, recording or stopping      a dump that reaches it before the start is accepted.
                                     The start then waits for that dump.
Start while a dump runs              The trace stays in starting until the dump has
                                     delivered its last word from the SDRAM, then records.
Start while starting, recording,     Ignored.
triggered or stopping
Trigger while idle, starting or      Ignored.
after the first trigger
Stop while idle or starting          Ignored.
Trigger and stop in the same cycle   The trigger header comes first, then the stop header.
Write of TRACE_TRIGGER_MASK or       Accepted. The mask applies at once. The post-trigger
TRACE_POST_LENGTH while recording    length applies at the next start.
Trigger source in the cycle of a     The header follows that sample, because each source
sample word                          waits for a cycle without a word.
==================================== =====================================================

Verification
------------

The testbench ``tb/trace/tb_trace.sv`` drives both bands at their exact
average rates with random gaps and catch-up bursts, and marks an epoch every
36,000 (L1) or 28,000 (L2) samples. In the scenarios kept from release 2.0
every fifth L2 epoch is one sample short. A model of the band control in the
testbench drives the band inputs from the samples it delivers, registered
one cycle after each sample as the engine registers them. It follows the
band control's rules. A band restarts at the next even mark once its
receiver has trained again, indexes every sample while it runs, checks its
count at every mark and loads M there when the check passes, and reports
each cause of a break as a one-cycle pulse. Its receiver drops trained for
1,500 cycles after every retrain request. The testbench can also drop
samples ahead of the port, as a bridge overflow or a clock stop shorter
than the watchdog would, pause a band just before a mark, and renumber a
band's epochs while it is held.

It runs the trace against the SDRAM model
``tb/models/sdram_model.sv``, which stores the data and fails on any
violation of tRCD, tRP, tRAS (both limits), tRC, tRRD, tWR, tRFC or tMRD
with the assumed values above, on a refresh more than eight intervals late,
on a command before the power-up wait, before the PRECHARGE ALL that opens
initialization or, for ACTIVATE, before the mode register is set, on a mode
word other than burst length 1 with CAS latency 2 or 3, and on bus
contention (the DQ lines differ from what the model drives). It presents
read data only from ``tAC`` after one clock edge until ``tOH`` after the
next, and inverted data in between, so a controller that captures at the
wrong CAS latency reads wrong words. The
testbench places the SDRAM clock 5 ns after ``clk_sdram`` and adds 4 ns to
the read data (the clock output and the board both ways), which puts the
read window at ``10 CL + 4.4`` to ``10 CL + 11.7`` ns (CL 3).

Every dump is rebuilt as described in `Stream format`_ and
`Finding the headers`_, compared word for word with the model's memory, and
checked as follows:

- Each rebuilt sample equals the sample tapped at its position, and the
  samples are the contiguous run that the packer wrote into its FIFO.
- Every mark has an epoch header just before its sample, with the R and the
  indexed bit that the band model gave that sample.
- Every break has its gap header just before the first sample stored after
  it, with the causes accumulated since the first break, the low 8 bits of
  M at that break and the epoch of the latest mark before the header. The
  sample delivered in the cycle of a break is the first one that the band
  does not index, so the gap header goes ahead of it. No other gap header
  is found.
- Each header's pad bit and count match the samples since the header before
  it. An epoch header is the last header before its sample, and a trigger
  header goes ahead of a gap header before the same sample.
- The stream ends as `Breaks in a band's stream`_ gives it. The testbench
  works out from its own stimulus which ending applies and at which cycle,
  and checks the cycle at which the stop header enters the band FIFO to
  within 12 cycles, the gap header ahead of it with its causes and M, the
  epoch in both headers, and that the band writes nothing after its stop
  header.
- The trigger header follows every sample delivered in the cycle in which
  the trace takes the source, and comes before every sample delivered more
  than two engine cycles later, or four when a gap header and an epoch
  header fell due with one sample from that cycle on. It names the epoch of
  the latest mark before it, and TRACE_POST_LENGTH whole words follow it.
- Every sample is numbered by the rules of `Numbering the samples`_ from the
  ring alone, and the result is compared with the stimulus. A sample must
  have an index exactly when the band model indexed it, the check at its
  next mark passed before the stream ended and a stored epoch header
  numbers it. That index and its R must be the ones the band model gave,
  and the index must agree with the front end's own count of samples since
  its epoch 0.

A run of every scenario also fails unless it has checked, at least once, a
gap header with each cause alone and one with accumulated causes, each
header type after a pad word, a gap header together with an epoch header
and with a trigger header, each of the five endings, a gap header with M
255 and epoch 0, an indexed epoch header whose epoch is below its R, a gap
header whose M is found and one whose M is not, numbered, unknown and
back-numbered samples, and a band that restarts after its stop header.
Run the testbench from the repository root:

.. code-block:: text

   make -f tb/trace/trace.mk trace-test
   make -f tb/trace/trace.mk trace-ooc TRACE_SEEDS="1 2 3 4"

``trace-test`` lints the unit, runs every scenario with a 32-row memory,
so that both rings wrap within about 2 ms, and runs the clock-loss,
SDRAM-reset and ring-boundary scenarios with the full 8,192 rows at CAS
latency 2. It then runs the 32-row testbench again with one stored word
flipped in the model, and fails unless that run fails on a sample that
differs from the tap. It runs it once more for each wrong value below,
which a check expects through ``+bad=``, and fails unless each run fails
that check. The ``checks`` scenario is the first recording of band breaks
alone (L1 host retrain, L2 bridge overflow), and ``gap`` is the scenario of
one clock loss in each band. Last, ``tb/trace/model_faults.sh`` runs the
32-row testbench once for each of ten timings planted in the model, and
fails unless each run fails with that check's message.

==================== ========== ==================================================
``+bad=``            Scenario   Check that must fail
==================== ========== ==================================================
``gap_epoch``        gap        gap headers, epoch one higher
``gap_causes``       checks     gap headers, clock loss bit inverted
``gap_mark``         checks     gap headers, M one higher
``gap_position``     checks     gap headers, one sample later
``epoch_restart``    checks     epoch headers, R two higher
``epoch_indexed``    checks     epoch headers, indexed bit inverted
``pad``              checks     pad bits, counts and header order
``stop_early``       checks     stream end, stop header at the host stop instead
                                   of after the next mark check
``stop_epoch``       checks     stream end, stop header epoch one lower
``index``            checks     numbering, every band index one higher
``truth``            checks     numbering, front end's count one higher
``trigger_epoch``    gap        trigger header, epoch one higher
``trigger_position`` gap        trigger header, source cycle taken 8 cycles early
==================== ========== ==================================================

The ring-boundary scenario shows the full-size rings wrap. Each band's
write pointer is moved to about 3,000 words before the end of its ring, so
that the L1 ring wraps from 0x8FFFFF to 0 and the L2 ring from 0xFFFFFF to
0x900000 within a few hundred microseconds. The words from the moved pointer
to the ring end and from the ring start to the stop pointer are dumped, and
the stream is rebuilt across the wrap and compared with the tap. A forced
pointer only holds while it is forced, so the force spans the last WRITE of
one of the band's bursts, which loads the moved pointer plus one. That
WRITE keeps its row and column, so the moved address itself is never
written and the rebuilt stream starts after it.

``make -f tb/trace/trace.mk trace-model-faults-full``, which ``make full``
runs, also builds the testbench with five faults planted in copies of the
controller, for the checks that no planted model timing reaches:

=================================== ================================================
Plant                               Caught by
=================================== ================================================
``+sdram_t_rcd=25``                 tRCD, WRITE 20.0 ns after ACTIVATE
``+sdram_t_rp=25``                  tRP before REFRESH
``+sdram_t_ras=60``                 tRAS, bank precharged 50.0 ns after ACTIVATE
``+sdram_t_ras_max=1000``           tRAS max, bank open for 1,310 ns
``+sdram_t_rc=100``                 tRC, bank activated 70.0 ns after ACTIVATE
``+sdram_t_rrd=100``                tRRD between ACTIVATE commands
``+sdram_t_wr=25``                  tWR, bank precharged 20.0 ns after WRITE
``+sdram_t_rfc=80``                 tRFC, command 70.0 ns after REFRESH
``+sdram_t_refi=5000``              refresh late, 9 refreshes owed
``+sdram_power_up=300000``          command 200.0 us into the power-up wait
Controller without its first        REFRESH before the PRECHARGE ALL of
PRECHARGE ALL                       initialization
Controller going idle with a        tMRD, REFRESH 1 cycle after MODE
refresh owed right after MODE
Mode word with CAS latency 1        unsupported CAS latency 1
Read data captured one cycle early  dump differs from the SDRAM contents
DQ driven while read data are due   DQ contention
=================================== ================================================

At the top level the trace records through the real receivers and speed
bridges into the same SDRAM model on the SDRAM pins and is dumped over USB
through the FT232H model. The top-level testbench document, Trace tests,
describes those tests (``make -f tb/top/top.mk top-trace``, in CI, and
``top-trace-long``, in ``make full``).

============================================= ====================================
Scenario (32 rows, CAS latency 3)             Checked
============================================= ====================================
Both bands at full rate for 2.2 ms, then 300  Efficiency, FIFO levels, both rings
us at one sample per engine cycle, masked     wrapped, masked sources ignored,
sources, snapshot start trigger               dump refused while recording
Dump across the end of the memory             Words equal the SDRAM contents
L1 clock loss after an odd number of          Gap header with clock loss at each
samples, L2 after an even number              resume point, pad and count
L2 clock loss trigger, L2 quiet               L1 stops after TRACE_POST_LENGTH
                                              and its next mark, L2 writes its
                                              trigger, gap and stop headers at
                                              the quiet limit
``clk_engine`` reset in mid-recording, start  Write during the reset ignored,
in the first cycle after it, host trigger     reset values, held at start
``clk_sdram`` reset in mid-recording, dump    Aborted bit, SDRAM set up again,
request in the first cycle after it,          contents kept, overflow trigger
overflow trigger
``clk_usb`` reset in mid-dump, dump request   No stale word, dump after the reset
in the first cycle after it                   is complete
Zero-length dump, start during a dump, host   Start waits for the dump, stop
stop                                          header after the next mark check
L1 host retrain, L2 bridge overflow with 5    One cause in each gap header,
samples dropped, late in an odd epoch         restart at the next mark
L1 one sample dropped, L2 host restart with   Index slip at the next mark,
its stream continuing                         host restart
L1 link down, L2 host retrain and clock loss  Link down, causes of both L2
before it delivers again                      breaks in one gap header
L2 clock loss ending at a mark, L1 host       Gap and epoch header before one
restart while paused before the even mark     sample, M of the break and not of
it restarts at                                the restart
Start with L1 held and without a clock and    Held at start, L1 restarting at its
L2 retrained, then a receiver slip of the     first sample, a break while armed,
armed L2                                      L2 stopping at once
Host stop with L1 held by a clock loss and    Gap and stop headers at once (L1)
L2 one sample short                           and at the failed final check (L2)
Host trigger with L2 quiet, L1 bridge         Trigger header ahead of the gap
overflow after it, L1 restarting after its    header, break after the trigger,
stop header                                   nothing written after a stop header
Host stop with L1 quiet without a clock loss  Gap header with no final check
                                              after 65,536 cycles
Both bands restarting at epoch 65,534, L1     M 255 with gap epoch 0, then L2
slipping at its final check at epoch 0, a     indexed past the wrap with R 65,534
second recording past the wrap
============================================= ====================================

The results of the last run of ``make -f tb/trace/trace.mk trace-test``, on
the working tree of commit 2d92460, with the changes to the packer, the SDRAM
controller and ``capraia_trace`` for the band inputs not yet committed:

====================================================== ==================================
Figure                                                 Result
====================================================== ==================================
Checks, 32 rows, CAS latency 3                         849 passed, 0 failed
Checks, 8,192 rows, CAS latency 2 (L1 clock loss,      209 passed, 0 failed
SDRAM reset, ring boundary)
Data rate at full rate, 2.2 ms with 282 refreshes      32.02 M words/s (1,025 Mb/s)
Busy cycles that carry data, full rate                 93.7%
Busy cycles that carry data, one sample per cycle      94.7% (1,725 Mb/s)
SDRAM cycles busy, full rate                           34.2%
Row activations, full rate                             250,000 per second
Highest band FIFO level (L1, L2)                       154 and 142 of 512 entries
Samples numbered and unknown, 32 rows                  552,359 and 610,962
Negative runs failing as they must                     14 of 14
Planted model timings caught                           10 of 10
Planted controller faults caught (``make full``)       5 of 5
====================================================== ==================================

Four faults planted earlier in copies of the sources each made the
testbench fail: tRAS and tRC one and two cycles short (model timing
errors), a refresh every 2,000 cycles (refresh late), the FIFO level
computed from the unwidened pointer difference (write bursts that found
their FIFO empty) and the read data 4 ns earlier (dump differs from the
SDRAM and no header chain).

Faults planted in copies of the packer each made the testbench fail. M taken
when the gap header is written instead of at the first break failed the gap
and numbering checks. A stop header written at once instead of after the
next mark check failed the end and numbering checks. A missing time-out gap
header failed the end check and the coverage. R of the epoch headers taken
from M failed the epoch and numbering checks in the scenarios of band
breaks, though not in the ``checks`` scenario alone, whose only marks are a
restart and the mark after it, where R and M agree in bits 15:1. A pad word
with a bit set in its upper half failed the pad-word and FIFO-format checks.
A band model that never reports link down failed its own check that a band
never stops running without a cause, and the coverage.

Synthesis and timing
~~~~~~~~~~~~~~~~~~~~

``tb/trace/trace_ooc.sh`` synthesizes ``capraia_trace`` alone with
``read_slang`` and ``synth_ecp5 -nowidelut``, maps the DQ tri-state to BB
cells and runs ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static`` with each clock a third above its
frequency (``tb/trace/trace_clocks.sdc``). LUTs are counted as LUT4 plus
two per CCU2C.

============ ========= ========== ======= ========= ===== =====================
Resource     LUT4      CCU2C      LUTs    FF        EBR   DPR16X4
============ ========= ========== ======= ========= ===== =====================
Used         2,098     258        2,614   1,811     3     26
Budget                            4,000             6
============ ========= ========== ======= ========= ===== =====================

============ ========== ========== ==========
Clock        Target     Seed 1     Seed 2
============ ========== ========== ==========
clk_engine   72 MHz     108.91 MHz 112.35 MHz
clk_sdram    133.3 MHz  149.43 MHz 153.14 MHz
clk_usb      80 MHz     186.67 MHz 188.08 MHz
============ ========== ========== ==========

Release 2.0 used 2,148 LUTs and 1,241 flip-flops and reached 134.6, 166.8
and 189.4 MHz on seed 1. The 466 LUTs and 570 flip-flops added are in the
two packers, mostly in their entry data registers and queues of entry
kinds, and in the registers that line the samples up with the band inputs. A
packer queue of four whole entries, loaded up to three at a time, had
needed 3,519 LUTs and 1,721 flip-flops and reached 88.81 MHz on
``clk_engine``. The worst ``clk_engine`` path now runs from the registered
band inputs through a packer's gap, trigger and end-of-stream decisions
into its queue. The ``clk_sdram`` side is unchanged, and its lower figures
come from a different placement. Seeds 3 and 4 were not run for this
release.

The first placement reached 112.9 MHz on ``clk_sdram``. Its worst path ran
from the dump FIFO's read pointer through a combinational gray-to-binary
conversion and two subtractions into the burst plan. The write-side level
is now registered and the plan is built in two stages.

Not checked
~~~~~~~~~~~

The runs are out of context, so the pin timing above is not checked against
routed delays, and hold timing was not examined. The synthesized netlist
was not simulated. The unit testbench drives the unit's ports directly,
and the top-level tests use 8 or 64 rows, so the full-size rings wrap only
in the ring-boundary scenario, after a forced pointer move, and never in a
recording of 0.52 s. No real SDRAM part was tested, and the timings are
the assumed ones above. The band inputs of the unit testbench come from its
own model of the band control, not from ``capraia_band_control``, so the
unit testbench relies on that model following the band control's rules.

Integration
-----------

In ``capraia_top`` the trace is connected as follows:

- ``clk_sdram`` is CLKOP of PLL B (``capraia_pll_sdram``), and its reset
  comes from a two-flop synchronizer (``capraia_sync2``) that asserts and
  releases it at ``clk_sdram`` edges, by the reset button or while PLL B is
  not locked. The CLKOS copy, 5 ns later, reaches
  ``sdram_clk`` through an ODDRX1F.
- The sample ports take the outputs of both speed bridges, the same ones
  the engine sees, and ``clock_lost`` takes the bridges' ``link_clock_lost``.
- The band inputs take the engine's outputs ``trace_running``,
  ``trace_indexed``, ``trace_causes``, ``trace_mark_right`` and
  ``trace_restart_epoch``, which come straight from the two band
  controllers. All of them are in ``clk_engine``, so the trace adds no clock
  crossing.
- ``capture_start`` is the engine's own pulse, one cycle after the first
  snapshot write of a capture, and ``overflow_event`` is the engine's
  ``trigger`` output.
- The register port is the engine's external window. The engine passes
  every access to word addresses 0x050 to 0x05F through it for one
  ``clk_engine`` cycle and answers ADDRESS when ``register_error`` is set.
- The host bridge drives the dump request and takes the words through
  ``dump_take``. The byte view is not used. The bridge takes
  ``dump_link_up`` through a two-flop synchronizer and answers a
  TRACE_DUMP NOT_READY while it is low.
- The top parameters ``TRACE_ROWS`` (8,192) and ``TRACE_CAS_LATENCY`` (3)
  set ``ROWS`` and ``CAS_LATENCY``, so that a testbench can use small rings.

Every SDRAM output, output enable and input register sits in its pin's I/O
cell on every routed seed (Capraia-acq pin and bank plan, SDRAM timing
budget).
