Design review
=============

The plan was reviewed before design work by reading it against the
requirements, once for ordinary operation, once for limits, errors and mode
changes, and once for budgets. A second reading of the plan and the
requirements added cases C1 to C4. Each row gives the failing case, its
severity, the fix in the design and the test or run that covers it. A row
whose test does not exist yet says so. Which of these tests pass at the
current commit is listed in the README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The forwarded clocks and the reference are locked, so the epoch edge
       meets the forwarded clock at the same phase after every reset. Where
       that phase falls in a flop's setup and hold window, index zero moves
       by one sample (27.8 ns on L1, 35.7 ns on L2) after some resets.
     - medium
     - Each receiver measures the reference phase against its forwarded
       clock during training, captures the epoch at least a quarter cycle
       from the edge with a fixed correction for each choice, reports the
       margin and flags a low margin or a changed capture. A falling-edge
       capture of an edge in the half cycle before a rising edge tags the
       sample one cycle earlier.
     - Receiver testbench (``tb/proto``, ``tb_receiver_l1`` and
       ``tb_receiver_l2``): index zero after repeated resets with the epoch
       edge on a rising and on a falling forwarded edge, index zero on the
       first sample after an edge 0.2 ns before a sample's first rising
       edge and on the same sample once the edge moves 0.2 ns after it,
       and margin-low flagged before any slip while the phase drifts;
       top-level directed
       tests ``epoch_phase_0`` to ``epoch_phase_4`` (the epoch edge at each
       of the five reference phases and 0.2 ns from a forwarded edge, index
       zero at every epoch mark after the reset button and a soft reset,
       margin-low flagged while each front end drifts). In Verilator a
       capture flop has no aperture, so the tests show the choice and the
       correction, not metastability. Without the falling-edge correction,
       an edge 0.2 ns before a sample's first rising edge made the next
       sample index zero, and ``epoch_phase_0``, ``epoch_phase_1`` and the
       receiver testbench failed on it.
   * - R2
     - A 4-tap 18-bit interpolator table for all 4,096 fractions needs
       294,912 bits (16 EBR) against 2 EBR per slot processor.
     - medium
     - Cubic Farrow (Catmull-Rom) interpolator driven by the 12-bit
       fraction, six multiplies per output and no table.
     - ``tests/model/test_slot.py::test_farrow_all_fractions`` against the
       kernel in floating point; ``tb/slot`` (every fraction in both bands
       against the model); the slot processor's 2 EBR in
       ``runs/ooc_band.md``.
   * - R3
     - After a reconfiguration, a soft reset or a reset of the forwarded
       clock domain alone, the receiver has lost taps and framing while the
       front end keeps its clock running, so it never sends training.
     - high
     - Training request line to each front end, asserted after
       configuration, after the domain's reset, after a loss or slip and on
       a host command. The band is held until trained.
     - Top-level directed tests ``l1_reset`` and ``soft_reset``
       (``make top-tests``): reset in mid-traffic with the front end
       running, then bit-exact snapshots.
   * - R4
     - A 500 ns clock stop (27 engine cycles, under the 32-cycle watchdog)
       loses 18 L1 samples and every later snapshot starts late. A bridge
       overflow or a drifting clock does the same.
     - high
     - The epoch mark rides with the samples and the engine checks the
       index at every epoch. A mismatch or an overflow is handled as a
       clock loss.
     - ``tb/engine`` test 7 (dropped samples, bridge overflow, receiver
       slip); top-level directed tests ``clock_stop`` (a stop under the
       watchdog) and ``drift`` (+50 ppm).
   * - R5
     - Resetting one side of a gray-pointer FIFO alone makes the other side
       see a false fill level and replay stale entries.
     - high
     - The speed bridges' sample FIFOs reset as a unit, with either side's
       reset asserted on both sides and released by each side's own
       synchronizer. Each side of a trace FIFO is reset by its own domain and
       learns of the other side's reset through a link handshake, which
       empties the FIFO on both sides. No transfer happens until both sides
       report ready.
     - ``tb/proto`` ``tb_speed_bridge``: each side reset alone in
       mid-traffic with a write offered in the first cycle after it ends;
       ``tb/trace`` does the same for the trace FIFOs.
   * - R6
     - An NCO frequency written while the band runs takes effect at a
       channel sample that depends on USB timing, so the phase can no longer
       match the model or the calibration.
     - medium
     - FREQ, BIAS_PHASE, BIAS_DELAY, BIN_MAP and SCHED_CHAN are shadowed
       and take effect at a band restart, which a host command can request.
     - ``tb/slot`` (settings changed mid-run take effect at the restart);
       ``tb/engine`` test 4; top-level directed test ``settings``.
   * - R7
     - A capture command landing between L2's and L1's output index 2,048 m
       captures the bands 1 ms apart, and after a restart the bands count
       from different epochs.
     - medium
     - The epoch number travels with the epoch, CAPTURE names an epoch E at
       least two ahead, both bands start at E, and E is stored with every
       result.
     - ``tb/engine`` test 6 (CAPTURE evaluated in and around the epoch
       tick) and test 8 (common epoch after a restart).
   * - R8
     - An ASIC divider that drives ``clk_cfg`` from the output of its phase
       flop makes every register file flop sample ``clk_engine`` signals as
       they are after the ``clk_engine`` edge in an event-driven simulation,
       and as they were before it in a netlist or in silicon. The register
       port then answers on other cycles in RTL, in the netlist and on the
       FPGA body, which samples with ``clk_engine`` and an enable.
     - medium
     - The ASIC divided clock is ``clk_engine`` passed by a latch-based gate
       on every other edge, the edge at which the FPGA body's enable is
       high, so ``clk_cfg`` rises in the same time step as ``clk_engine``.
     - ``tb/engine`` bodies testbench (``make engine-bodies``): one stimulus
       of register reads and writes, link events swept across EVENTS reads
       and W1C writes, reads across an epoch edge, slot settings written as
       the bands restart, CAPTURE swept across an epoch edge, a capture
       polled through STATUS, CLIP_COUNT and the flags, and a search with
       its results, on both wrapper bodies. Every engine output except
       ``cfg_clk``, ``cfg_enable`` and ``trace_indexed`` is compared in
       every ``clk_engine`` cycle. The divider driven from its flop failed
       it at the first access.
       ``make engine-bodies-netlist`` compares a Yosys netlist of the
       engine with the ASIC bodies the same way, outside CI.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Failing case
     - Fix
     - Covered by
   * - The correlator needs about 50 MULT18, not 46.
     - The twiddle multiplier of each FFT's span-8 stage takes two
       products and the Doppler mixer three, so the correlator uses 45.
     - Synthesis utilization report (``flow/synth.sh --hierarchy``),
       ``runs/ooc_correlator_multipliers.md``.
   * - FT232H outputs can change about 1 ns after CLKOUT.
     - Input delay that removes the input register's hold requirement.
     - USB timing budget in the pin plan.
   * - One trace FIFO interleaving both bands changes SDRAM row on nearly
       every write.
     - One FIFO per band and long bursts per band.
     - ``tb/trace`` at full rate with refresh (250 k row openings per
       second), and the top-level test ``trace_record``, which records both
       bands from the front-end models at full rate with refresh until both
       rings wrap, with no band FIFO overflow.
   * - The host and the correlator share the snapshot read tree.
     - Host snapshot reads only while the scheduler is idle, otherwise BUSY.
     - ``tb/engine`` test 5; top-level directed test ``busy``.
   * - A band's bridge behind its closed clock gate would overflow on resume.
     - Receiver and bridge sit outside the band's gate.
     - Top-level directed test ``clock_loss``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A band restarting at an odd epoch shifts channel ``c`` by
       ``c x 562.5`` cycles per millisecond, so odd channels invert relative
       to even ones after half of all restarts and the calibrated
       interchannel phase is lost without a flag.
     - high
     - A band restarts only at an even epoch. Two milliseconds are 1,125
       (L1) or 875 (L2) channel samples, a whole number of cycles for every
       channel.
     - ``tests/model/test_channelizer.py::test_restart_only_at_even_epochs``;
       ``tb/engine`` test 3.
   * - C2
     - The epoch counter starts on an arbitrary reference edge after
       configuration. One reference cycle is 3.6 L1 or 2.8 L2 samples, so
       the L1 to L2 delay can change by up to 23.7 ns from one configuration
       to the next.
     - high
     - The L1 receiver reports the epoch edge's reference phase (0 to 4)
       as a forwarded-cycle position, derived from the phase that it
       measures against the forwarded clock. At calibration the host
       stores it, and after each configuration it lengthens one epoch by 0
       to 4 reference cycles (EPOCH_ALIGN) until the position matches.
     - ``tb/proto`` ``tb_epoch_counter`` (EPOCH_ALIGN lengthens one epoch
       by 0 to 4 cycles); top-level directed tests ``epoch_calibrate`` and
       ``epoch_align`` (two configurations two reference cycles apart, the
       host aligns from the stored L1 epoch cycle and the snapshots match
       the calibration's bit for bit with the same bias table) and
       ``epoch_unaligned`` (the same without EPOCH_ALIGN shows the shift),
       with ``epoch_align_1``, ``epoch_align_3`` and ``epoch_align_4`` for
       the other reference phases outside CI. The position first counted
       the epoch cycle from the end of training, which does not follow the
       reference phase, and ``epoch_align`` failed on it. An epoch
       lengthened by one reference cycle also arrived before the receiver's
       missing-epoch check and was marked just before the receiver
       retrained, which ``epoch_align_1`` caught. The check now fires one
       cycle after the epoch was due.
   * - C3
     - One lost forwarded-clock pulse moves the sample framing by one cycle
       but can leave the epoch at the same sample index, so the index check
       passes while every sample is built from halves of two.
     - high
     - Each receiver checks the epoch in forwarded cycles (72,000 or 56,000)
       and its position within the sample. A mismatch is an index slip.
     - ``tb/proto`` ``tb_receiver_l1``, ``tb_receiver_l2``; top-level
       directed test ``lost_pulse``.
   * - C4
     - A clock loss during a search restarts the band and recaptures it
       while its snapshots are being searched, mixing two captures in one
       slot's result.
     - high
     - Snapshots are written only inside a capture. A band event during a
       search leaves them valid. A loss during a capture invalidates it and
       both bands are captured again at one new epoch before the search.
     - ``tb/engine`` tests 8 and 9; top-level directed test
       ``clock_loss``.

Reacquisition mode
------------------

The reacquisition mode was reviewed in the same way before its RTL was
written, by reading its plan against the requirements and the rest of the
plan for ordinary operation, for limits and mode changes, and for budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With two window banks, the host writing the unlatched one and
       CAPTURE latching it, a pass that rewrites only the 3 slots that moved
       searches the other 25 with the reset windows, and their results look
       valid.
     - high
     - One host copy keeps every entry. An accepted CAPTURE copies all 56
       words into a search copy that only the search reads.
     - Top-level test ``reacq_update`` (two passes, the second rewriting
       some slots, every result against the model with its latest window,
       and a window write queued behind an accepted CAPTURE that must not
       change that search); ``tb/engine`` reacquisition testbench
       (writes right after CAPTURE, slots not rewritten keep their last
       window).
   * - A2
     - The two 2,048-point FFTs delay each cell by at least 4,094 cycles,
       so the last bin of slot ``s`` is searched while the NCO reads slot
       ``s + 1``. With one bin, slot 0 at ``c = 100, w = 8`` and slot 1 at
       ``c = 1,500, w = 8``, a satellite of slot 0 at ``tau = 102`` would be
       judged against slot 1's window.
     - high
     - The window, its first increment and the mode are latched into the
       slot's configuration bank, whose index travels with every frame to
       the peak stage.
     - Top-level test ``reacq_adjacent`` (that case with ``N = 1`` and
       ``N = 15``); ``tb/engine`` reacquisition testbench, whose run
       against a correlator that used the last started slot's window
       reported phase 1,501 in slot 0 and failed 18 checks.
   * - A3
     - With ``w`` up to 1,023, ``(tau - c) mod 2048`` in ``[-1023, 1023]``
       holds 2,047 residues, so an unwritten entry with ``c = 0`` never
       sees ``tau = 1,024``, and the edge flag asks to widen a window
       already at its maximum.
     - medium
     - ``w`` is 0 to 1,024, the window is ``d <= w`` or ``d >= 2048 - w``,
       1,024 is the whole period and sets no edge flag.
     - ``tests/model/test_reacq.py`` (peak at ``c + 1,024`` found with
       ``w = 1,024`` and missed with 1,023, peaks at ``c + w`` and
       ``c - w``, ``w = 0``, windows through ``tau = 0``, ``w = 1,024``
       equal to the full search); ``tb/engine`` reacquisition testbench
       (the same cases bit for bit, the peak at ``c + 1,024`` included);
       top-level tests ``reacq_pass`` (``w = 0``, both edge flags, windows
       through ``tau = 0``, ``w = 1,500`` acting as 1,024) and
       ``reacq_modes`` (the whole-period window equal to the full
       search).
   * - A4
     - The walk back to reset values takes about 2 us, shorter than the gap
       between USB writes, so a ``clk_engine`` reset between the writes of
       slots 9 and 10 passes unseen and the next pass searches slots 0 to 9
       with default windows.
     - medium
     - The walk sets a sticky TABLE_RESET bit, and a reacquisition CAPTURE
       is REJECTED until the host clears it.
     - Top-level test ``reacq_table_reset`` (a reset between table writes,
       the REJECTED CAPTURE, then a good pass after clearing and rewriting,
       a table access in the first cycle after the reset and during the
       walk); ``tb/engine`` reacquisition testbench (NOT_READY in the first
       cycle after reset and during the walk, reset values of all 56
       words).
   * - A5
     - The window table adds a block RAM to a unit, and the correlator's 50
       MULT18 already exceed its row's 46.
     - medium
     - The table goes into the scheduler, which had no block RAM, so it
       stays within the two of its row. The multiplier count is not
       changed. The scheduler and the correlator each grow by at most a
       tenth in LUTs and flip-flops.
     - ``runs/reacq_growth.md`` (out-of-context figures of the scheduler,
       correlator and register file before and after, in every resource
       column).
   * - T1
     - L2 runs from R = 2, a clock loss at epoch 40,000 triggers the trace,
       L2 writes its stop header after its quiet time and then retrains and
       restarts at R = 40,006 during L1's post-trigger recording. No L2
       sample follows, so no gap header is written, and RESTART_EPOCH now
       numbers epoch 39,999 as 65,529 epochs after R instead of 39,997.
     - high
     - Every epoch header carries the band's R in B[31:17] and an indexed
       bit in B[16] (``doc/trace.rst``, Stream format), so the ring is
       numbered without RESTART_EPOCH.
     - Top-level test ``trace_break_after_stop`` (L2 stops after a clock
       loss and restarts during L1's recording, both rings numbered by the
       model's dump parser and every indexed sample equal to the front
       end's); trace unit testbench scenario of a band restarting after its
       stop header; crafted rings of ``tests/model/test_trace_dump.py``
       with a new R after a stop.
   * - T2
     - Word A uses all 32 bits and B[15:0] holds the epoch, so only
       B[31:16] is free, which cannot hold R and the causes.
     - low
     - R, which is always even, and the indexed bit fill B[31:16] of an
       epoch header. A gap header holds its causes in B[31:24] and the low
       8 bits of the last mark known right in B[23:16], which find that mark
       because it is the latest epoch header ahead of the gap header.
     - The format tables of ``doc/trace.rst``; the 46 crafted rings of
       ``tests/model/test_trace_dump.py`` (every header type, each cause,
       the epoch wrap), each change of a ring or of its expected result
       seen to fail.
   * - T3
     - A clock stop of 0.3 us, shorter than the 32-cycle watchdog, loses
       about 11 samples of epoch e - 1, and the slip is found only at mark
       e. Read as written, the host trusts mark e and numbers the samples
       after the stop 11 too low. A bridge overflow just before a mark
       straddles it, and a single cause code is overwritten when a clock
       loss is declared during the retrain.
     - high
     - The gap header names M, every sample from M's marked sample to the
       gap header is unknown, and the causes accumulate from the first
       break until the gap header is written.
     - Top-level tests ``trace_break_clock_stop``, ``trace_break_overflow``
       and ``trace_break_loss_retrain`` in CI, ``trace_break_retrain_loss``
       in ``make full`` (every indexed sample equal to the front end's,
       every unknown sample inside the span the rule allows, the causes
       exact); trace unit testbench scenarios for each cause and for two
       breaks before the band delivers again.
   * - T4
     - A slip found during the post-trigger recording holds L1 for at least
       2 ms, and its stop header comes after 1.21 ms of quiet, so no sample
       follows the loss and up to 36,000 samples keep forward indices with
       no mark. A host stop during a hold, or a slip found after the stop
       header, does the same.
     - high
     - A band that owes a gap header at the end of its stream writes it
       ahead of its stop header, and a band ends its stream only after the
       check of the mark that follows its last stored sample (or after
       65,536 cycles, with cause B[31]).
     - Top-level tests ``trace_break_stop_held`` and
       ``trace_break_last_epoch``; trace unit testbench scenarios of a stop
       during a hold, a slip at the final mark, a clean end and the end
       time-out.
   * - T5
     - The bands and snapshots regions (Y0 to Y52) hold the EBR rows Y22
       and Y46, 104 sites, for 103 block RAMs, so fixing RAM sites only
       swaps RAMs among them and cannot spread the upper half.
     - high
     - One band's logic and block RAMs go into each half of the upper half's
       width (``constraints/floorplan.csv`` and
       ``constraints/floorplan_sites.csv``). The cell that had no legal site
       in a half-width band region was a flip-flop of one band's controller
       sharing a slice with a LUT that synthesis named under the other
       band; ``flow/floorplan.py`` leaves such slice groups free.
     - Placement trials on the release 2.0 netlist and the closure run of
       release 3.0, with each unit's column spread on every seed
       (``scripts/placement_spread.py``, ``runs/pnr_capraia_top.md``).
   * - T6
     - The same netlist and seed routed to identical figures in 6,713 s and
       1,835 s under different machine loads, and the time limit was a make
       variable.
     - high
     - ``make full`` fixes the limit at 5,400 s, and the routing margin is
       judged by router1's iteration count to completion, the committed
       seed within two thirds of release 2.0's 688,391.
     - Router1 iteration counts of every seed of the trials and of the
       closure and release runs beside release 2.0's
       (``scripts/router_progress.py``, ``runs/pnr_capraia_top.md``).
