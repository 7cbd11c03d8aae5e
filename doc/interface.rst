Capraia-acq interfaces
======================

The host sees the prototype through one USB FIFO. Every engine setting,
status bit, result and snapshot sample is a 32-bit register on the engine's
register bus, which the host bridge drives with framed byte commands. This
document gives the host protocol, the register map and what is seen when
two requests meet on one register or resource. The ports of the top level
and of the engine are listed at the end.

Host protocol
-------------

The FT232H runs in synchronous 245 FIFO mode at 60 MHz. The host sends
requests and the bridge answers each one in order. Every multi-byte field
is little-endian. Bytes before a request's sync byte are discarded.

============== ================================================ =============================
Command        Request bytes                                    Response bytes
============== ================================================ =============================
WRITE (0x01)   A5 01 addr[2] data[4]                            5A 01 status
READ (0x02)    A5 02 addr[2]                                    5A 02 status data[4]
READ_REPEAT    A5 03 addr[2] count[2]                           5A 03 data[4] x count, status
(0x03)
TRACE_DUMP     A5 04 start[4] length[4]                         5A 04 status, then with status
(0x04)                                                          OK data[4] x length, status
============== ================================================ =============================

``addr`` is the register's word address (12 bits used). READ_REPEAT reads
the same address ``count`` times (1 to 65,535), which is how snapshots are
read from SNAP_DATA. A count of 0 returns no words. The status byte comes
last and is the first error met.
A word that failed reads as zero. An unknown command byte answers
``5A cmd 03`` and the bridge waits for the next sync byte.

TRACE_DUMP reads ``length`` words (0 to 16,777,216) of the trace SDRAM from
word address ``start`` (taken modulo 16,777,216), as the trace document
describes. The first status is OK when the trace accepts the dump, BUSY
when it refuses it (a recording is starting, running or stopping),
ADDRESS for a length above 16,777,216 and NOT_READY while ``clk_sdram`` is
held in reset. Only with OK do the words and a second status follow. The
second status is OK when every word came from the SDRAM, and ABORTED when
the dump was cut short by a reset of ``clk_sdram``, in which case the
remaining words are sent as zero, so the response always has ``length``
words. Each word is sent least significant byte first. The bridge takes no
new request until the response has been sent.

The bridge answers NOT_READY when ``clk_sdram`` is in reset at the moment
it hands the dump request to the trace, and also when ``clk_sdram`` goes
into reset while the bridge waits for the trace's first answer. The
response is ``5A 04 04`` at once, with no words and no second status, and
the bridge then serves the next request. A dump that the trace has already
accepted keeps the ABORTED behaviour above. The bridge sees the end of
the reset through synchronizers, so a request handed over up to 8
``clk_usb`` cycles after the ``clk_sdram`` domain reset is released can
still be answered NOT_READY. A length above 16,777,216 is answered ADDRESS
whether or not ``clk_sdram`` is in reset. After the reset ends, the trace
answers dumps again once the SDRAM controller has set the device up, which
takes about 1 us without the power-up wait.

A request must arrive in full. When the next byte of a request has not
arrived 65,536 ``clk_usb`` cycles (1.09 ms) after the one before, the bridge
drops the request, answers ``5A cmd 06`` (``cmd`` is 00 when the command
byte itself is missing) and waits for the next sync byte. A sync byte that
arrives inside a request is taken as one of its bytes.

======= ============= ==============================================================
Status  Name          Meaning
======= ============= ==============================================================
0x00    OK
0x01    ADDRESS       no register at that address, or write to a read-only one;
                      TRACE_DUMP length above 16,777,216
0x02    BUSY          CAPTURE or snapshot read while a capture or search runs;
                      TRACE_DUMP while a recording is starting, running or stopping
0x03    COMMAND       unknown command byte
0x04    NOT_READY     TRACE_DUMP while ``clk_sdram`` is held in reset; register
                      access while ``clk_engine`` is held in reset; window
                      table access during the walk after a ``clk_engine`` reset
0x05    REJECTED      a CAPTURE that cannot be honoured (see CAPTURE)
0x06    TIMEOUT       request incomplete after 65,536 ``clk_usb`` cycles
0x07    ABORTED       TRACE_DUMP cut short by a ``clk_sdram`` reset, rest sent as zero
======= ============= ==============================================================

Register bus
------------

The engine register file runs on ``clk_cfg`` (half of ``clk_engine``). On
the FPGA, ``clk_cfg`` is ``clk_engine`` with the enable ``cfg_enable``, and
the port carries both. A transfer is a four-phase handshake in that domain:
the bridge raises ``reg_request`` with address, write flag and data held,
the engine performs the access once and raises ``reg_acknowledge`` with
``reg_read_data`` and ``reg_status`` held, the bridge drops
``reg_request``, and the engine drops ``reg_acknowledge``. The bridge
synchronizes ``reg_acknowledge`` into ``clk_usb`` and the request into
``clk_cfg`` with two-flop synchronizers.

STATUS, EPOCH, RESTART_EPOCH, CAPTURE_EPOCH, the result and the link
registers are read from copies that are loaded in every ``clk_engine``
cycle, so a read shows them as they were one engine cycle before it. A
command's acknowledge reaches the host several engine cycles after the
command has taken effect, so a read that follows an acknowledged write
always shows the effect of that write.

Register map
------------

Addresses are word addresses. RO is read-only, WO write-only (reads as
zero), RW read-write, W1C sticky bits cleared by writing one. Unlisted
addresses answer ADDRESS.

General
~~~~~~~

======== ================= ===== ================ ======================================================
Address  Name              Type  Reset            Contents
======== ================= ===== ================ ======================================================
0x000    ID                RO    0x43415051
0x001    VERSION           RO    0x00010000
0x002    CONTROL           WO                     [0] soft reset, [1] restart L1, [2] restart L2,
                                                  [3] retrain L1, [4] retrain L2, [5] abort search
0x003    STATUS            RO    0 except [11:8]  [1:0] L1 band state, [3:2] L2 band state (0 held,
                                                  1 armed, 2 running), [6:4] scheduler state (0 idle,
                                                  1 waiting for E, 2 capturing, 3 searching,
                                                  4 recapture wait), [7] result queue not empty,
                                                  [8] L1 trained, [9] L2 trained, [10] L1 clock alive,
                                                  [11] L2 clock alive, [31:16] epoch of the current or
                                                  last capture
0x004    EPOCH             RO    0                [15:0] current epoch number
0x005    RESTART_EPOCH     RO    0                [15:0] L1 restart epoch R, [31:16] L2 restart epoch R
0x006    EVENTS            W1C   0                per band, L1 in [7:0] and L2 in [15:8]: [0] clock
                                                  lost, [1] index slip, [2] bridge overflow, [3] epoch
                                                  margin low, [4] epoch capture changed, [5] capture
                                                  invalidated
0x007    OVERFLOW          W1C   0                [3:1] L1 channel FFT stages 0 to 2, [7:5] L2
                                                  channel FFT stages 0 to 2, [8] L1 slot
                                                  mixer, [9] L1 Farrow, [10] L2 slot mixer, [11] L2
                                                  Farrow, [17:12] forward FFT stages 0 to 5, [18] code
                                                  product, [24:19] inverse FFT stages 0 to 5, [25] power.
                                                  Bits [0] and [4] read as zero (no FIR flag, see the
                                                  specification, Polyphase filter)
0x008    REQUANT_FLAGS     W1C   0                [27:0] requantizer saturation, one bit per slot
0x009    SCRATCH           RW    0                free for the host
======== ================= ===== ================ ======================================================

Search
~~~~~~

======== ================== ===== ==================== ============================================
Address  Name               Type  Reset                Contents
======== ================== ===== ==================== ============================================
0x010    CAPTURE            WO                         [15:0] capture epoch E, starts a capture and
                                                       search
0x011    SLOT_MASK          RW    0x0FFFFFFF           [27:0] slots to capture and search
0x012    NUM_BINS           RW    41                   [5:0] Doppler bins, 1 to 63, and 0 searches 64
                                                       bins
0x013    DOPPLER_FIRST      RW    -20,971,520          phase increment of bin 0 (-10 kHz)
0x014    DOPPLER_STEP       RW    1,048,576            increment step per bin (500 Hz)
0x015    POW_SHIFT          RW    generated default    [4:0] power requantization shift
0x016    SCHED_CHAN_L1      RW    generated default    [5:0] L1 channel FFT shift schedule
0x017    SCHED_CHAN_L2      RW    generated default    [5:0] L2 channel FFT shift schedule
0x018    SCHED_FWD          RW    generated default    [11:0] forward FFT shift schedule
0x019    SCHED_INV          RW    generated default    [11:0] inverse FFT shift schedule
0x01A    CAPTURE_EPOCH      RO                         [15:0] epoch of the capture in progress or
                                                       last completed
0x01C    REACQ_NUM_BINS     RW    5                    [3:0] Doppler bins of a reacquisition, 1 to 15
0x01D    REACQ_DOPPLER_STEP RW    1,048,576            increment step per bin of a reacquisition
0x01E    TABLE_STATUS       W1C   0x1                  [0] TABLE_RESET, set by the window table walk
                                                       after a ``clk_engine`` reset, [1] table busy
                                                       (walk or copy running, read-only)
0x01F    SEARCH_MODE        RW    0                    [0] 0 full search, 1 reacquisition
======== ================== ===== ==================== ============================================

SEARCH_MODE, REACQ_NUM_BINS and REACQ_DOPPLER_STEP are latched with the
other search registers at an accepted CAPTURE. A full search uses
NUM_BINS, DOPPLER_FIRST and DOPPLER_STEP. A reacquisition uses
REACQ_NUM_BINS, REACQ_DOPPLER_STEP and the window table instead. SLOT_MASK,
POW_SHIFT, SCHED_FWD, SCHED_INV and GAIN apply to both. The specification,
Reacquisition, gives the search bit for bit.

TABLE_RESET reads 1 after configuration and after every ``clk_engine``
reset, and stays 1 while the walk runs. Write 1 to bit 0 to clear it once
the walk has ended. A write during the walk leaves it set.

Window table
~~~~~~~~~~~~

Slot ``s`` (0 to 27) has two words in the window table. The host reads and
writes the host copy, which keeps every entry until the host changes it.
An accepted CAPTURE, in either mode, copies all 56 words into the search
copy, which only the search reads.

============= ============== ===== ============== =============================================
Address       Name           Type  Reset          Contents
============= ============== ===== ============== =============================================
0x240 + 2 s   WINDOW_FIRST   RW    -20,971,520    phase increment of the slot's bin 0, in the
                                                  units of DOPPLER_FIRST
0x241 + 2 s   WINDOW_CODE    RW    0x04000000     [10:0] code-phase centre ``c`` (0 to 2,047),
                                                  [26:16] half-width ``w`` (0 to 1,024, values
                                                  1,025 to 2,047 act as 1,024 and read back as
                                                  written). Other bits read as zero.
============= ============== ===== ============== =============================================

Addresses 0x278 to 0x27F answer ADDRESS. A table access is performed in
``clk_engine``. It answers NOT_READY at once while the walk runs after a
``clk_engine`` reset (112 engine cycles), and waits while the copy runs
after an accepted CAPTURE (at most 112 engine cycles).

Using reacquisition
~~~~~~~~~~~~~~~~~~~

A reacquisition starts from your prediction of each satellite's Doppler
``f_d`` and code phase, with their uncertainties. The phase increment of a
frequency ``f`` (Hz) is ``round(f x 2^32 / 2,048,000)``, the unit of
DOPPLER_FIRST, so 500 Hz is 1,048,576 and -10 kHz is -20,971,520.

Choose the bins first. Each bin integrates 1 ms coherently, so a signal
half a step from the bin centre loses about 0.9 dB at a 500 Hz step and
about 3.9 dB at 1 kHz. Keep REACQ_DOPPLER_STEP at 1,048,576 (500 Hz)
unless your Doppler is known to better than 100 Hz. Cover three standard
deviations ``s_f`` of the prediction each side, ``N = 2 ceil(3 s_f / 500) + 1``
bins, which is at most 15 (plus or minus 3.5 kHz). Centre the bins on the
prediction by writing

.. code-block:: text

   WINDOW_FIRST = round((f_d - (N - 1) / 2 x 500) x 2^32 / 2,048,000)

so that bin ``(N - 1) / 2`` is the predicted Doppler.

The code phase that a slot reports includes the fixed processing delay of
its band (specification, Processing delay), so predict the centre from
the last reported phase ``tau_last`` at capture epoch ``E_last`` rather than
from the satellite's own code phase. A positive Doppler shortens the code
period, so the phase falls by ``2,048 x f_d / f_c`` samples per epoch, with
``f_c`` the slot's carrier frequency (about 1.28 samples per second for
1 kHz on L1). For a CAPTURE at ``E``

.. code-block:: text

   c = round(tau_last - 2,048 x (f_d / f_c) x (E - E_last)) mod 2048

with ``E - E_last`` in epochs (ms). Set the half-width to three standard
deviations of that prediction plus 2 samples, because a correlation peak
spreads over about one chip (4 samples). A receiver that keeps track of its
clock to a few chips needs ``w`` of 8 to 16. Write 1,024 for a slot whose
code phase you do not know.

After the pass, read RESULT_POSITION [28:24] of each slot. A peak in
bin 0 or bin ``N - 1`` (bits 25 and 26) lies on the edge of the Doppler
window: move WINDOW_FIRST by ``(N - 1) / 2`` steps that way, or raise
``N``. A peak at ``c - w`` or ``c + w`` (bits 27 and 28) lies on the edge of
the code window: centre the next window on the reported phase, or double
``w``. A peak that is on no edge but has a low PNR means the satellite is
not in the window, and a full search is the next step. Clear TABLE_RESET
before you write the table of each pass, as the table above describes.

Result queue
~~~~~~~~~~~~

The queue holds one entry per searched slot, in search order. Reads show
the head entry and RESULT_POP removes it. With the queue empty the result
registers read as zero.

======== ================= ===== ====================================================
Address  Name              Type  Contents
======== ================= ===== ====================================================
0x020    RESULT_COUNT      RO    [5:0] entries in the queue
0x021    RESULT_HEAD       RO    [4:0] slot, [8] forward FFT, [9] code product,
                                 [10] inverse FFT, [11] power, [12] requantizer,
                                 [31:16] epoch E
0x022    RESULT_PEAK       RO    [25:0] peak accumulator value
0x023    RESULT_POSITION   RO    [10:0] code phase, [21:16] Doppler bin, [24] reacquisition,
                                 [25] peak in bin 0, [26] peak in the last bin, [27] peak
                                 at ``c - w``, [28] peak at ``c + w`` (see below)
0x024    RESULT_NOISE_LO   RO    noise sum [31:0]
0x025    RESULT_NOISE_HI   RO    [15:0] noise sum [47:32]
0x026    RESULT_POP        WO    any write removes the head entry
======== ================= ===== ====================================================

Bits [28:24] of RESULT_POSITION are zero for a full search. For a
reacquisition, bit 24 is set, the bin is the index ``b`` within the slot's
window (0 to REACQ_NUM_BINS - 1), and bits 25 to 28 tell you which way to
widen the window. Bits 27 and 28 are set only for ``w`` below 1,024. With
``w = 0`` both are set, and with one bin both 25 and 26 are set.

Links
~~~~~

======== ================= ===== ========== =======================================================
Address  Name              Type  Reset      Contents
======== ================= ===== ========== =======================================================
0x030    LINK_L1           RO    not reset  L1 receiver status (see below)
0x031    LINK_COUNTS_L1    RO    0          [15:0] clock losses, [31:16] index slips
0x032    LINK_L2           RO    not reset  L2 receiver status
0x033    LINK_COUNTS_L2    RO    0          as LINK_COUNTS_L1 for L2
0x034    EPOCH_ALIGN       RW    0          [2:0] reference cycles (0 to 4) by which the next epoch
                                            is lengthened. Values 5 to 7 act as 4 and read back
                                            as written.
======== ================= ===== ========== =======================================================

LINK_Lx holds the receiver's state as last reported to the engine:

======= ===============================================================
Bits     Contents
======= ===============================================================
[0]      trained
[1]      clock alive
[2]      training request asserted
[3]      epoch captured by the falling-edge flop
[11:4]   epoch capture margin in 1/36 (L1) or 1/28 (L2) of a forwarded
         cycle, measured to 1/10 of a cycle
[17:12]  epoch position, forwarded cycles from the group's first-phase
         reference edge to the epoch edge (see below)
[18]     epoch taken from the preceding reference edge with its fixed
         correction
[30:24]  DELAYF tap of pair 0
======= ===============================================================

The epoch position tells you where the epoch edge falls against the
forwarded clock, and so against the front-end samples. Every 36 (L1) or
28 (L2) forwarded cycles hold five reference edges, and exactly one of them
falls less than 0.2 cycle after a forwarded rising edge. The position is
the number of whole forwarded cycles from that rising edge to the epoch
edge. The epoch edge lies 0 to 4 reference cycles after that reference
edge, which is its reference phase, so the field takes one of five values:

=============== ===== ===== ===== ===== =====
Reference phase 0     1     2     3     4
=============== ===== ===== ===== ===== =====
LINK_L1 [17:12] 0     7     14    21    28
LINK_L2 [17:12] 0     5     11    16    22
=============== ===== ===== ===== ===== =====

The receiver derives the position from the reference phase that it
measures to a tenth of a cycle, and updates it with the margin once per
group while the link is up. Its value does not depend on when training
ended, so it repeats after every reset and configuration while the front
end keeps its phase to the reference. Each reference cycle by which an epoch is
lengthened raises the reference phase by one, modulo 5.

An EPOCH_ALIGN write moves every later epoch, so both receivers see it as
an index slip, retrain and restart their bands at the next even epoch. A
write of 0 moves no epoch.

Snapshots
~~~~~~~~~

======== ================= ===== ========== ======================================================
Address  Name              Type  Reset      Contents
======== ================= ===== ========== ======================================================
0x040    SNAP_ADDRESS      RW    0          [12:0] sample address n, [20:16] slot. Slots 28 to 31
                                            read as zero.
0x041    SNAP_DATA         RO    not reset  samples n to n+3, one byte each from [7:0] up, each
                                            byte {I[3:0], Q[3:0]}. The address then becomes
                                            (n + 4) mod 6,144. Addresses past 6,143 read as zero.
======== ================= ===== ========== ======================================================

Trace
~~~~~

The trace registers are served by the trace unit through the engine's
external register window (word addresses 0x050 to 0x05F). Addresses 0x058 to
0x05F answer ADDRESS.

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
0x052    TRACE_TRIGGER_MASK  RW    0                [3:0] snapshot start, L1 clock loss, L2 clock loss,
                                                    overflow flag
0x053    TRACE_POST_LENGTH   RW    half the L2 ring [23:0] sample words per band after the trigger
                                   (3,670,016 with
                                   8,192 rows)
0x054    TRACE_STOP_L1       RO    0                [23:0] word address one past the L1 stop header
0x055    TRACE_STOP_L2       RO    0                [23:0] word address one past the L2 stop header
0x056    TRACE_TRIGGER_L1    RO    0                [23:0] word address of the L1 trigger header
0x057    TRACE_TRIGGER_L2    RO    0                [23:0] word address of the L2 trigger header
======== =================== ===== ================ ======================================================

The trace document gives the recording, the stream format, the trigger
sources and the dump.

Slot settings
~~~~~~~~~~~~~

Slot ``s`` (0 to 27) has four words at ``0x100 + 4 s`` and its bin map word
at ``0x180 + s``. FREQ, BIAS_PHASE, BIAS_DELAY and BIN_MAP are shadowed and
take effect at the band's next restart. GAIN takes effect at the next
capture. BIN_MAP of engine slot ``s`` resets to ``(-(8 + k)) mod 64`` with
``k = (s mod 14) - 7``, so slots 0 to 13 of each band read bins 63 down to 50.

============= ============= ===== ============== ===========================================
Address       Name          Type  Reset          Contents
============= ============= ===== ============== ===========================================
0x100 + 4 s   FREQ          RW    0              NCO frequency, 2^32 per channel sample rate
0x101 + 4 s   BIAS_PHASE    RW    0              NCO phase at the restart, 2^32 per turn
0x102 + 4 s   BIAS_DELAY    RW    0              [13:0] delay in 1/4096 channel sample
0x103 + 4 s   GAIN          RW    5              [3:0] requantizer shift
0x180 + s     BIN_MAP       RW    see below      [5:0] channelizer bin of slot s
0x1A0 + s     CLIP_COUNT    RO    0              [13:0] snapshot parts (I or Q) that saturated
                                                 in the requantizer in the slot's last capture
============= ============= ===== ============== ===========================================

CLIP_COUNT of a slot is cleared when a capture of that slot begins and
counts up to 12,288 (every part of 6,144 samples) during it, so a read
during a capture shows the count so far. The specification, Requantizer,
says how to set GAIN from it.

Requests that meet
------------------

The bridge serves one request at a time and the register file performs one
access at a time, so two host accesses never meet. A host access can meet a
change that the hardware makes, and two hardware events can meet each
other. The tables below give the outcome of each such meeting. Where no
rule fixes which of two events comes first, the table says that the order
is free, and you can see either outcome.

Registers
~~~~~~~~~

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
Host READ and a flag set in the same The read returns the flags before the set. A W1C write
cycle, W1C write of a flag set in    never clears a flag set in the same cycle.
that cycle
Flag set again between the host's    The write clears it, and the second event leaves nothing
read and its W1C write               in the flag. LINK_COUNTS_Lx still counts every clock loss
                                     and index slip.
Host READ of a status word as the    The order is free. STATUS, EPOCH, RESTART_EPOCH,
hardware changes it                  CAPTURE_EPOCH, the result and the link registers show the
                                     value of one engine cycle before the access (see Register
                                     bus). CLIP_COUNT and the trace registers show the value of
                                     the access cycle.
READ of a shadowed or latched        The value last written. A band uses its slot settings and
setting                              SCHED_CHAN only from its next restart, and a search uses
                                     the search registers and GAIN as they were at its CAPTURE.
Slot setting or SCHED_CHAN written   The order is free. The restart takes every setting as it
as its band restarts                 stands in the engine cycle of the restart, so a write
                                     either makes this restart or waits for the next, and a
                                     word is never split. To change several words of a band
                                     together, write them and then set the band's restart bit
                                     in CONTROL. The next restart after that write takes all of
                                     them.
==================================== ==========================================================

Search and results
~~~~~~~~~~~~~~~~~~

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
Search register or GAIN write during Accepted. NUM_BINS, DOPPLER_*, POW_SHIFT, SCHED_FWD,
a capture or search                  SCHED_INV, SLOT_MASK and the GAIN of every slot are
                                     latched at an accepted CAPTURE, so the running capture,
                                     its recapture and its search are unchanged.
Slot setting or SCHED_CHAN write     Accepted into the shadow. The running band is unchanged
while a band runs                    until its next restart.
CAPTURE while the scheduler is not   BUSY, whatever E, while it waits for E, captures, searches
idle                                 or waits to recapture, and until the last result of an
                                     aborted search (STATUS [6:4] not 0).
CAPTURE with SLOT_MASK 0             OK. Nothing is captured or searched, and the scheduler
                                     leaves idle for two clk_engine cycles only.
CAPTURE with E out of range          REJECTED unless both bands are running (also a band with
                                     no slot in SLOT_MASK), E - EPOCH modulo 65,536 is 2 to
                                     32,767, and E lies at least 2 after each band's R. The
                                     answer does not depend on how often the epoch number has
                                     wrapped (specification, Epoch numbers).
CAPTURE written as an epoch passes   The check uses the epoch number of the same engine cycle.
                                     The bands' streams lag the reference counter, so an
                                     accepted E has not reached either band.
CAPTURE in the engine cycle in which The check still sees the band running, so the answer is
a band stops running                 OK, and the capture is invalidated in the next cycle as
                                     below.
CAPTURE while results are queued     Accepted. The queue is cleared.
Band restart or hold during a        The capture is invalidated as soon as either band leaves
capture (CONTROL bits 1 to 4, or a   running, also a band with no slot in SLOT_MASK, and STATUS
link event)                          shows recapture wait. Once both bands run again, the bands
                                     with slots in SLOT_MASK are captured at a new common epoch
                                     E' (the first epoch at least 2 ahead of the current one
                                     and of each band's R), and the search follows.
                                     CAPTURE_EPOCH, STATUS [31:16] and the results then show
                                     E'. EVENTS[5] is set for each band that was not running
                                     when the capture was invalidated.
Band restart or hold during a search Snapshots already captured stay valid and the search goes
                                     on. Results carry the epoch of the capture.
CONTROL restart bit while the band   Ignored. The band restarts at the next even epoch after it
is held or armed                     is armed.
CONTROL restart and retrain bits of  The retrain wins. The band is held and restarts after its
one band in one write                receiver has trained.
CONTROL abort while the scheduler is Ignored, and the write is answered OK.
idle
CONTROL abort while the scheduler    The scheduler is idle at once and no result is queued. The
waits for E, captures or waits to    snapshots of the enabled slots and their CLIP_COUNT hold
recapture                            whatever the capture had written.
CONTROL abort in the cycle in which  The abort wins. There is no recapture, and EVENTS[5] is
a band stops running during a        not set.
capture, or with a restart bit
during a capture
CONTROL abort during a search        No further slot is started, but the correlator finishes
                                     the slot it is searching, the slot it has already accepted
                                     and a slot whose start is waiting for it, so up to three
                                     more results are queued. Each slot takes NUM_BINS x 3 x
                                     2,048 engine cycles (4.7 ms with 41 bins). The scheduler
                                     is idle after the last of them.
RESULT_POP with the queue empty      Ignored, also in the cycle in which the first result
                                     arrives. That result stays at the head.
Result written as the host pops      Both happen. The pop removes the old head.
Head registers read as the first     The order is free. The words read before it arrives are
result arrives                       zero and those read after it belong to the new entry. Read
                                     RESULT_COUNT first and read the head only when it is not
                                     zero. A head that is there does not change until it is
                                     popped.
Snapshot read during a capture or    SNAP_DATA answers BUSY and reads as zero, and the address
search                               does not advance. This holds whenever STATUS [6:4] is not
                                     0. A READ_REPEAT of SNAP_DATA answers every word in that
                                     time the same way and ends with BUSY. SNAP_ADDRESS writes
                                     are accepted.
CAPTURE after a snapshot read        A SNAP_DATA read always finishes before the CAPTURE is
                                     performed, because the register file performs one access
                                     at a time.
==================================== ==========================================================

Reacquisition and the window table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
Window table write after an accepted Accepted into the host copy, also in the first engine
CAPTURE                              cycle after the CAPTURE. The search uses the search copy
                                     made at the CAPTURE, so the running search is unchanged.
Window table access during the copy  Held until the copy ends (at most 112 engine cycles after
at CAPTURE                           the CAPTURE), then performed. A write lands in the host
                                     copy after the copy has read it, so it takes effect at the
                                     next CAPTURE.
Window table access during a capture Accepted. A read returns the host copy.
or search
Window table access after a          NOT_READY, and the table is not changed, until the walk
``clk_engine`` reset                 has ended (112 engine cycles after the reset is released).
                                     An access in the first cycle after the reset is answered
                                     NOT_READY.
Slot not rewritten between two       Searched with its last window written, because the host
reacquisitions                       copy keeps every entry.
Reacquisition CAPTURE while          REJECTED. Clear TABLE_RESET first, then rewrite every
TABLE_RESET is set                   entry and write CAPTURE again, so a reset among the writes
                                     sets the bit again and the CAPTURE is REJECTED. A
                                     full-search CAPTURE is not affected.
Reacquisition CAPTURE with           REJECTED.
REACQ_NUM_BINS 0
SEARCH_MODE or REACQ_* write during  Accepted. The running search keeps the mode and settings
a capture or search                  latched at its CAPTURE. The next CAPTURE takes the new
                                     ones.
CONTROL abort during a               As for a full search. Each slot still to finish takes
reacquisition                        REACQ_NUM_BINS x 3 x 2,048 engine cycles.
Band restart, hold or clock loss     As for a full search. The recapture searches the same
during a reacquisition capture       search copy, so a table write after the CAPTURE is not
                                     used.
Band clock loss during a             The search goes on with its snapshots, as for a full
reacquisition search                 search.
==================================== ==========================================================

Epochs and bands
~~~~~~~~~~~~~~~~

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
Non-zero EPOCH_ALIGN write during a  Both receivers flag an index slip one forwarded cycle
capture                              after the epoch edge was due, and both bands are held. The
                                     capture is invalidated and repeated at E' as for a band
                                     hold, once both bands have retrained and restarted.
Non-zero EPOCH_ALIGN write during a  The search goes on with its snapshots and results carry
search                               the original E. The bands restart at the next even epoch
                                     after their receivers have retrained.
Non-zero EPOCH_ALIGN write while the CAPTURE answers REJECTED until both bands run again.
scheduler is idle
Two EPOCH_ALIGN writes in one epoch  Writes that reach the reference domain during the same
                                     epoch lengthen the next epoch once, by the value of the
                                     last of them. A write of 0 therefore withdraws an earlier
                                     write of the same epoch. At the epoch edge itself the
                                     order is free.
Band event in the engine cycle of a  A clock loss, index slip, bridge overflow or host retrain
band restart                         in that cycle stops the restart. The band is held and
                                     retrains.
==================================== ==========================================================

Trace and dump
~~~~~~~~~~~~~~

The trace document, Requests that meet, gives the outcome when the start,
trigger and stop bits of TRACE_CONTROL meet each other or a recording.

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
TRACE_DUMP while a recording is      BUSY. The order is decided in ``clk_sdram``, so a dump
starting, recording or stopping      that reaches it before the start is accepted and the start
                                     waits for it.
Trace start (TRACE_CONTROL bit 0)    Accepted. TRACE_STATUS stays starting until the dump has
during a dump                        read its last word from the SDRAM, then recording, so the
                                     dump delivers the old recording. The stop and trigger
                                     pointers and the wrapped bits read as zero from the start
                                     on, so read them before you start.
TRACE_DUMP during a capture or       Accepted. The trace and its dump are independent of the
search                               engine, and the capture or search goes on unchanged.
                                     Snapshot reads on the same link wait until the dump
                                     response has been sent.
TRACE_DUMP while ``clk_sdram`` is in NOT_READY at once, also when the reset begins before the
reset                                trace has answered. A dump that the trace has accepted
                                     ends with ABORTED instead (see Host protocol).
TRACE_DUMP while the SDRAM is being  The first status waits until the set-up ends (TRACE_STATUS
set up                               [16]), about 200 us after configuration or 1 us after a
                                     ``clk_sdram`` reset, and is then OK or BUSY as usual.
Trace start while ``clk_sdram`` is   Accepted. TRACE_STATUS stays starting until the SDRAM is
in reset or the SDRAM is being set   set up, then recording.
up
Trigger while the trace is starting  Ignored, from the host and from every hardware source.
                                     Only a recording trace takes a trigger.
Two trigger sources in one engine    One trigger header in each band's stream. TRACE_STATUS
cycle                                [12:8] shows every source that rose in that cycle.
TRACE_TRIGGER_MASK write as a source The rise is judged by the mask before the write. A source
rises                                that is already high when its mask bit is set triggers
                                     only at its next rise.
Snapshot start source and a          Every capture, a recapture included, pulses the snapshot
recapture                            start at its first snapshot write. The trace takes only
                                     the first trigger of a recording.
Band clock lost during a recording   The band stores no sample until its receiver has retrained
                                     and its bridge delivers again. A gap header goes just
                                     before the first sample that the band then stores, with
                                     the clock loss among its causes, and the samples from the
                                     last mark known right up to the band's restart mark are
                                     unknown (trace document, Numbering the samples). Every
                                     other break of the band (index slip, bridge overflow,
                                     retrain, restart, EPOCH_ALIGN) is marked in the same way.
                                     If the recording stops while the band is held, its gap
                                     header goes ahead of its stop header. With the band's
                                     clock-loss source in TRACE_TRIGGER_MASK the loss triggers
                                     the trace, and a band that then stays quiet for 65,536
                                     engine cycles stops storing without its remaining words.
==================================== ==========================================================

Domain resets
~~~~~~~~~~~~~

The specification, Reset of one domain alone, says what each reset does.
The table gives what a host request sees when it meets one.

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
Register access while ``clk_engine`` Answered NOT_READY at once, with zero data for a READ, and
is held in reset (PLL A unlocked,    the bridge then takes the next request. The access reaches
the reset button or a soft reset)    no register, so a WRITE has no effect. The bridge sees the
                                     end of the reset through synchronizers. An access that it
                                     starts up to 5 ``clk_usb`` cycles after the ``clk_engine``
                                     domain reset is released can still be answered NOT_READY,
                                     and one started later is served. The bridge starts an
                                     access 2 ``clk_usb`` cycles after it takes the request's
                                     last byte, and passes it to the engine no earlier than 13
                                     cycles after the release.
``clk_engine`` reset during a        Answered NOT_READY when the reset begins before the engine
register access                      has acknowledged the access. When it begins after the
                                     acknowledge but before the handshake has ended, the access
                                     is answered either NOT_READY or with its result. A READ
                                     answered OK returns the value that the register held when
                                     the engine performed it, never a reset value. A WRITE
                                     answered NOT_READY may or may not have been performed
                                     before the reset. No access is performed after the reset,
                                     and the bridge then takes the next request. Note that the
                                     reset returns the engine registers to their reset values,
                                     so a WRITE performed before it keeps only what it started
                                     outside the engine, such as a retrain or an EPOCH_ALIGN.
                                     A READ_REPEAT that the reset meets sends the words read
                                     before it, then zero for the word that met the reset and
                                     for every later word, which the bridge no longer reads,
                                     and ends with NOT_READY unless an earlier word failed. A
                                     READ_REPEAT of SNAP_DATA therefore returns no sample from
                                     after the reset. Because a valid word can also be zero,
                                     read the whole block again once the engine is up (a
                                     snapshot after a new CAPTURE).
Requests after a soft reset (CONTROL The write is answered first. The engine is then held in
bit 0)                               reset for 9 ``clk_engine`` cycles (0.17 us), from 2 cycles
                                     after the engine has ended the write's handshake. The
                                     other bits of that write have no lasting effect. An access
                                     that the bridge starts before it sees the reset end is
                                     answered NOT_READY as above, which can happen up to 16
                                     ``clk_usb`` cycles after the bridge has ended the write.
                                     The bridge sends the write's answer before it reads the
                                     next request, so it starts the next access at least 41
                                     cycles after the write, and that access is served and sees
                                     reset values. The epoch numbering, the SDRAM contents and
                                     the dump port are not affected, and a recording ends as
                                     the trace document, Resets, describes.
EPOCH read after a ``clk_engine``    0 until the first epoch edge after the reset, up to 1 ms
reset or soft reset                  later. The epoch counter itself runs on, so EPOCH then
                                     shows the same numbering as before the reset.
TRACE_DUMP during a ``clk_engine``   Served as usual, because the dump does not pass through
reset or soft reset                  the engine.
Trace register access during a       Served, because the trace registers are in ``clk_engine``.
``clk_sdram`` reset                  TRACE_STATUS [16] reads 0 until the SDRAM is set up again,
                                     and a recording in progress is abandoned (idle, aborted).
``clk_usb`` reset alone during a     The partial request is dropped. A register access in
request                              flight is performed or not, depending on whether the
                                     engine had taken the request, and its response is not
                                     sent. A dump response is abandoned. A request that starts
                                     in the first cycle after the reset is served.
``clk_fe_l1`` or ``clk_fe_l2`` reset The band is held until its receiver has trained, so the
alone during a capture               capture is invalidated and repeated at E' as for a band
                                     hold.
==================================== ==========================================================

Top-level ports
---------------

The pin, bank and I/O standard of every port are in the pin plan
(``doc/pinplan.rst``). An LVDS port is the true side of its pair.

======================== ====== ===== ===================================================
Port                      Dir    Bits  Function
======================== ====== ===== ===================================================
clk_ref_pin               in     1     10 MHz board reference, PLL input
reset_button_n            in     1     reset button, active low, resets every domain
fe_l1_clock               in     1     L1 forwarded clock, 72 MHz, LVDS
fe_l1_data                in     4     L1 data pairs, DDR at 144 Mb/s, LVDS
fe_l1_training_request    out    1     asks the L1 front end for the training word
fe_l2_clock               in     1     L2 forwarded clock, 56 MHz, LVDS
fe_l2_data                in     4     L2 data pairs, DDR at 112 Mb/s, LVDS
fe_l2_training_request    out    1     asks the L2 front end for the training word
usb_clkout                in     1     FT232H CLKOUT, 60 MHz
usb_data                  inout  8     FT232H data
usb_rxf_n                 in     1     FT232H has a byte for the FPGA
usb_txe_n                 in     1     FT232H can take a byte
usb_rd_n                  out    1     read strobe
usb_wr_n                  out    1     write strobe
usb_oe_n                  out    1     FT232H output enable
usb_siwu_n                out    1     send immediate, low for one clk_usb cycle after the
                                        last byte of each response
led                       out    4     status_leds, registered
trigger_out               out    1     a one-cycle pulse in the first cycle of every run
                                        of consecutive cycles in which an OVERFLOW
                                        saturation, a bridge overflow or a clock loss
                                        occurs, whether or not its flag is already set
sdram_clk                 out    1     SDRAM clock, copy of clk_sdram shifted by PLL B
sdram_cke                 out    1     SDRAM clock enable
sdram_cs_n                out    1     chip select
sdram_ras_n, cas_n, we_n  out    3     command
sdram_ba                  out    2     bank address
sdram_a                   out    13    row and column address
sdram_dq                  inout  32    data
sdram_dqm                 out    4     byte masks, high until the SDRAM is set up
======================== ====== ===== ===================================================

Engine ports
------------

The engine (``capraia_engine``) is the part shared with the ASIC. Indexed
ports carry L1 at index 0 and L2 at index 1. Every port except the register
port is synchronous to ``clk``. The external register window lets a unit
outside the engine serve word addresses 0x050 to 0x05F (the trace on the
prototype). An engine with nothing behind the window ties
``external_error`` high, so those addresses answer ADDRESS.

======================= ====== ======== =========================================================
Port                     Dir    Bits     Function
======================= ====== ======== =========================================================
clk                      in     1        clk_engine, 54 MHz
reset_n                  in     1        engine reset, asserted asynchronously, released in clk
test_enable              in     1        opens every clock gate, 0 on the FPGA
sample_valid             in     2        one sample from each speed bridge
sample_i, sample_q       in     2 x 8    sample parts, ``s8``
sample_epoch             in     2        the sample is the first after an epoch edge
sample_epoch_number      in     2 x 16   number of that epoch
link_trained             in     2        receiver trained
link_clock_lost          in     2        watchdog level, no forwarded clock for 32 cycles
link_overflow            in     2        pulse, bridge overflow
link_slip                in     2        pulse, receiver forwarded-cycle check failed
link_margin_low          in     2        pulse, epoch margin under a quarter cycle
link_capture_changed     in     2        pulse, epoch capture changed at a training
link_status              in     2 x 32   LINK_Lx contents
band_running             out    2        bridge may write: high while the band is armed or
                                          running, registered
retrain_request          out    2        pulse, the receiver must retrain
epoch_tick               in     1        pulse per epoch
epoch_number             in     16       current epoch, stable between ticks
epoch_align_request      out    1        pulse, lengthen the next epoch
epoch_align_cycles       out    3        EPOCH_ALIGN [2:0] as written; the epoch counter takes 5
                                          to 7 as 4
cfg_clk, cfg_enable      out    1, 1     register port clock and its enable
reg_request              in     1        four-phase request
reg_write                in     1        write when set
reg_address              in     12       word address
reg_write_data           in     32       write data
reg_acknowledge          out    1        four-phase acknowledge
reg_read_data            out    32       read data, held with the acknowledge
reg_status               out    8        status code of the access
external_select          out    1        pulse, one register access to the external window
external_write           out    1        the access is a write
external_address         out    4        word address minus 0x050
external_write_data      out    32       write data
external_read_data       in     32       read data, valid in the cycle of ``external_select``
external_error           in     1        the window answers ADDRESS, valid with the read data
capture_start            out    1        pulse as a capture begins writing snapshots
soft_reset               out    1        pulse after a CONTROL soft reset is acknowledged
status_leds              out    4        [0] L1 running, [1] L2 running, [2] a capture is armed
                                          or writing snapshots, [3] a bit of EVENTS, OVERFLOW
                                          or REQUANT_FLAGS is set
trigger                  out    1        a one-cycle pulse in the first cycle of every run of
                                          consecutive cycles in which an OVERFLOW saturation, a
                                          bridge overflow or a clock loss occurs, whether or not
                                          its flag is already set
======================= ====== ======== =========================================================
