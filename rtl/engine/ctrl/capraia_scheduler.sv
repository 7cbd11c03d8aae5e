// Capture and search scheduler

module capraia_scheduler
  import capraia_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Reference epoch and band state
  input  logic                  epoch_tick,
  input  logic [15:0]           epoch_number,
  input  logic [1:0]            band_running,
  input  logic [1:0][15:0]      restart_epoch,

  // Host commands, one-cycle pulses
  input  logic                  capture_request,
  input  logic [15:0]           capture_request_epoch,
  output logic [7:0]            capture_status,
  input  logic                  abort_request,
  input  logic                  pop_request,

  // Search settings from the register file
  input  logic [27:0]           slot_mask,
  input  logic [5:0]            num_bins,
  input  logic [31:0]           doppler_first,
  input  logic [31:0]           doppler_step,
  input  logic [4:0]            pow_shift,
  input  logic [11:0]           sched_fwd,
  input  logic [11:0]           sched_inv,
  input  logic [27:0][3:0]      gain,
  input  logic                  reacq_mode,
  input  logic [3:0]            reacq_num_bins,
  input  logic [31:0]           reacq_doppler_step,
  input  logic                  table_reset,

  // Window table port, held by the register file until table_done
  input  logic                  table_request,
  input  logic                  table_write,
  input  logic [5:0]            table_address,
  input  logic [31:0]           table_write_data,
  output logic                  table_done,
  output logic [31:0]           table_read_data,
  output logic                  table_walk,
  output logic                  table_busy,

  // Band captures
  output logic [1:0]            capture_arm,
  output logic [1:0][15:0]      capture_offset,
  output logic [1:0][13:0]      capture_mask,
  output logic [1:0]            capture_abort,
  input  logic [1:0]            capture_done,
  input  logic [27:0]           requant_overflow,
  output logic [27:0][3:0]      capture_gain,
  output logic [1:0]            event_capture_invalid,
  input  logic                  snapshot_write,
  output logic                  capture_start,

  // Correlator
  output logic                  correlator_start,
  input  logic                  correlator_ready,
  output logic [4:0]            correlator_slot,
  output logic [5:0]            search_num_bins,
  output logic [31:0]           search_doppler_first,
  output logic [31:0]           search_doppler_step,
  output logic [4:0]            search_pow_shift,
  output logic [11:0]           search_sched_fwd,
  output logic [11:0]           search_sched_inv,
  output logic                  search_reacq,
  output logic [31:0]           search_reacq_step,
  output logic [31:0]           window_word,
  output logic                  window_code_load,
  output logic                  window_first_load,
  output logic                  window_clear,
  input  logic                  result_valid,
  input  logic [4:0]            result_slot,
  input  logic [25:0]           result_peak,
  input  logic [10:0]           result_phase,
  input  logic [5:0]            result_bin,
  input  logic [47:0]           result_noise,
  input  logic [3:0]            result_window,
  // Correlator flag bits above the requantizer bit are not defined
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            result_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  correlator_busy,

  // Status and result queue head
  output logic [2:0]            state_code,
  output logic                  idle,
  output logic [15:0]           capture_epoch,
  output logic [5:0]            result_count,
  output logic [4:0]            head_slot,
  output logic [4:0]            head_flags,
  output logic [15:0]           head_epoch,
  output logic [25:0]           head_peak,
  output logic [10:0]           head_phase,
  output logic [5:0]            head_bin,
  output logic [47:0]           head_noise,
  output logic [4:0]            head_window
);

  typedef enum logic [2:0] {
    SCHEDULER_IDLE      = 3'd0,
    SCHEDULER_WAIT      = 3'd1,
    SCHEDULER_CAPTURE   = 3'd2,
    SCHEDULER_SEARCH    = 3'd3,
    SCHEDULER_RECAPTURE = 3'd4
  } scheduler_state_t;

  localparam int ENTRY_WIDTH = 4 + 5 + 5 + 26 + 11 + 6 + 48;

  scheduler_state_t state;
  logic [27:0]      search_mask;
  logic [27:0]      remaining;
  logic [1:0]       band_done;
  logic [27:0]      capture_requant;
  logic [5:0]       outstanding;

  logic [15:0]      ahead;
  logic [1:0][15:0] band_offset;
  logic             capture_accept;
  logic [1:0]       request_bands;
  logic [1:0]       search_bands;
  logic [15:0]      recapture_epoch;
  logic [1:0][15:0] recapture_offset;
  logic             capture_broken;
  logic             start_offered;
  logic             start_accepted;
  logic             start_free;
  logic [4:0]       next_slot;
  logic [1:0][1:0]  band_ticks;
  logic [1:0]       band_young;
  logic             window_loading;
  logic             window_half;
  logic [1:0]       window_entries;

  // Check a CAPTURE against the epoch of this cycle
  assign ahead = capture_request_epoch - epoch_number;

  always_comb begin
    for (int band = 0; band < BANDS; band++)
      band_offset[band] = capture_request_epoch - restart_epoch[band];
  end

  // Count epoch ticks since each band entered running, up to 3. An older
  // band's R lies at least 2 epochs before EPOCH, so E - R is not checked,
  // because modulo 65,536 it can look small after the epoch number wraps.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      band_ticks <= '0;
    else
      for (int band = 0; band < BANDS; band++)
        if (!band_running[band])
          band_ticks[band] <= '0;
        else if (epoch_tick && band_ticks[band] != 2'd3)
          band_ticks[band] <= band_ticks[band] + 2'd1;
  end

  always_comb begin
    for (int band = 0; band < BANDS; band++)
      band_young[band] = band_ticks[band] != 2'd3;
  end

  always_comb begin
    capture_status = STATUS_OK;
    if (state != SCHEDULER_IDLE)
      capture_status = STATUS_BUSY;
    else if ($signed(ahead) < 16'sd2 || band_running != 2'b11 ||
             (band_young[0] && band_offset[0] < 16'd2) || (band_young[1] && band_offset[1] < 16'd2) ||
             (reacq_mode && (table_reset || reacq_num_bins == '0)))
      capture_status = STATUS_REJECTED;
  end

  assign capture_accept = capture_request && capture_status == STATUS_OK;

  // Pick the common epoch of a recapture
  always_comb begin
    recapture_epoch = epoch_number + 16'd2;
    for (int band = 0; band < BANDS; band++)
      if (band_young[band] && $signed(restart_epoch[band] + 16'd2 - recapture_epoch) > 16'sd0)
        recapture_epoch = restart_epoch[band] + 16'd2;
    for (int band = 0; band < BANDS; band++)
      recapture_offset[band] = recapture_epoch - restart_epoch[band];
  end

  // Arm only the bands that have a slot in the mask
  assign request_bands = {|slot_mask[27:14], |slot_mask[13:0]};
  assign search_bands  = {|search_mask[27:14], |search_mask[13:0]};

  assign capture_broken = (state == SCHEDULER_WAIT || state == SCHEDULER_CAPTURE) && band_running != 2'b11;

  // Choose the lowest slot still to be searched
  always_comb begin
    next_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (remaining[slot])
        next_slot = 5'(slot);
  end

  // Hold a reacquisition start back until the search has begun and the correlator holds the slot's window
  assign correlator_start = start_offered && (!search_reacq || (state == SCHEDULER_SEARCH && window_entries != '0));
  assign start_accepted   = correlator_start && correlator_ready;
  assign start_free       = !start_offered || start_accepted;

  // Scheduler state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state                 <= SCHEDULER_IDLE;
      capture_epoch         <= '0;
      search_mask           <= '0;
      remaining             <= '0;
      band_done             <= '0;
      capture_arm           <= '0;
      capture_offset        <= '0;
      capture_abort         <= '0;
      event_capture_invalid <= '0;
      start_offered         <= 1'b0;
      correlator_slot       <= '0;
      outstanding           <= '0;
    end else begin
      capture_arm           <= '0;
      capture_abort         <= '0;
      event_capture_invalid <= '0;

      unique case (state)
        SCHEDULER_IDLE:
          if (capture_accept) begin
            state          <= SCHEDULER_WAIT;
            capture_epoch  <= capture_request_epoch;
            search_mask    <= slot_mask;
            remaining      <= slot_mask;
            band_done      <= ~request_bands;
            capture_arm    <= request_bands;
            capture_offset <= band_offset;
          end

        SCHEDULER_WAIT, SCHEDULER_CAPTURE:
          if (abort_request) begin
            state         <= SCHEDULER_IDLE;
            remaining     <= '0;
            capture_abort <= 2'b11;
            start_offered <= 1'b0;
          end else if (capture_broken) begin
            state                 <= SCHEDULER_RECAPTURE;
            capture_abort         <= 2'b11;
            event_capture_invalid <= ~band_running;
          end else begin
            band_done <= band_done | capture_done;
            if (&(band_done | capture_done))
              state <= SCHEDULER_SEARCH;
            else if (state == SCHEDULER_WAIT && epoch_tick && epoch_number == capture_epoch)
              state <= SCHEDULER_CAPTURE;

            // Offer the first slot of a reacquisition during the capture, so
            // that the windows of the first two slots are staged when the
            // search begins and the correlator never waits for them
            if (search_reacq && !start_offered && remaining != '0) begin
              start_offered        <= 1'b1;
              correlator_slot      <= next_slot;
              remaining[next_slot] <= 1'b0;
            end
          end

        SCHEDULER_RECAPTURE:
          if (abort_request) begin
            state         <= SCHEDULER_IDLE;
            remaining     <= '0;
            start_offered <= 1'b0;
          end else if (band_running == 2'b11) begin
            state          <= SCHEDULER_WAIT;
            capture_epoch  <= recapture_epoch;
            band_done      <= ~search_bands;
            capture_arm    <= search_bands;
            capture_offset <= recapture_offset;
          end

        SCHEDULER_SEARCH: begin
          if (start_free) begin
            start_offered   <= remaining != '0 && !abort_request;
            correlator_slot <= next_slot;
            if (!abort_request)
              remaining[next_slot] <= 1'b0;
          end
          if (abort_request)
            remaining <= '0;
          outstanding <= outstanding + 6'(start_accepted) - 6'(result_valid);
          if (remaining == '0 && !start_offered && outstanding == '0 && !correlator_busy)
            state <= SCHEDULER_IDLE;
        end

        default:
          state <= SCHEDULER_IDLE;
      endcase
    end
  end

  // Latch the search settings and gains at CAPTURE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_reacq         <= 1'b0;
      search_reacq_step    <= REACQ_DOPPLER_STEP_DEFAULT;
      search_num_bins      <= capraia_tables_pkg::NUM_BINS_DEFAULT;
      search_doppler_first <= capraia_tables_pkg::DOPPLER_FIRST_DEFAULT;
      search_doppler_step  <= capraia_tables_pkg::DOPPLER_STEP_DEFAULT;
      search_pow_shift     <= capraia_tables_pkg::POW_SHIFT_DEFAULT;
      search_sched_fwd     <= capraia_tables_pkg::SCHED_FWD_DEFAULT;
      search_sched_inv     <= capraia_tables_pkg::SCHED_INV_DEFAULT;
      capture_gain         <= {SLOTS{capraia_tables_pkg::GAIN_DEFAULT}};
    end else if (capture_accept) begin
      search_reacq         <= reacq_mode;
      search_reacq_step    <= reacq_doppler_step;
      search_num_bins      <= reacq_mode ? 6'(reacq_num_bins) : num_bins;
      search_doppler_first <= doppler_first;
      search_doppler_step  <= doppler_step;
      search_pow_shift     <= pow_shift;
      search_sched_fwd     <= sched_fwd;
      search_sched_inv     <= sched_inv;
      capture_gain         <= gain;
    end
  end

  always_comb begin
    for (int band = 0; band < BANDS; band++)
      capture_mask[band] = search_mask[14 * band +: 14];
  end

  // Collect each slot's requantizer flag over its own capture
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      capture_requant <= '0;
    else if (capture_arm != '0)
      capture_requant <= requant_overflow;
    else if (state == SCHEDULER_WAIT || state == SCHEDULER_CAPTURE)
      capture_requant <= capture_requant | requant_overflow;
  end

  // Mark the first snapshot write after each arm
  logic capture_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_pending <= 1'b0;
      capture_start   <= 1'b0;
    end else begin
      capture_start <= capture_pending && snapshot_write;
      if (capture_arm != '0)
        capture_pending <= 1'b1;
      else if (capture_abort != '0 || snapshot_write)
        capture_pending <= 1'b0;
    end
  end

  // Result queue
  logic [4:0]             head_pointer;
  logic [4:0]             tail_pointer;
  logic [5:0]             entries;
  logic                   push;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic                   read_enable;
  logic [4:0]             push_flags;

  assign push = result_valid && state == SCHEDULER_SEARCH && entries != 6'd32;
  assign pop  = pop_request && entries != '0;

  assign push_flags = result_flags[4:0] | (5'(capture_requant[result_slot]) << RESULT_FLAG_REQUANT);
  assign push_entry = {result_window, result_slot, push_flags, result_peak, result_phase, result_bin, result_noise};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      entries      <= '0;
      result_count <= '0;
    end else begin
      if (capture_accept) begin
        head_pointer <= '0;
        tail_pointer <= '0;
        entries      <= '0;
      end else begin
        if (push)
          tail_pointer <= tail_pointer + 5'd1;
        if (pop)
          head_pointer <= head_pointer + 5'd1;
        entries <= entries + 6'(push) - 6'(pop);
      end

      // Show the count one cycle late, when the head entry has been read
      result_count <= entries;
    end
  end

  // Skip the read of an entry being written, which the RAM does not define
  assign read_enable = !(push && tail_pointer == head_pointer);

  capraia_ram_1r1w #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (32)
  ) u_queue (
    .clk           (clk),
    .write_enable  (push),
    .write_address (tail_pointer),
    .write_data    (push_entry),
    .read_enable   (read_enable),
    .read_address  (head_pointer),
    .read_data     (read_entry)
  );

  // The epoch and the mode are the same for every entry, because CAPTURE
  // empties the queue and results are queued only once the capture is over
  always_comb begin
    {head_window, head_slot, head_flags, head_epoch, head_peak, head_phase, head_bin, head_noise} = '0;
    if (result_count != '0)
      {head_window, head_slot, head_flags, head_epoch, head_peak, head_phase, head_bin, head_noise} =
        {read_entry[ENTRY_WIDTH-1 -: 4], search_reacq, read_entry[ENTRY_WIDTH-5 -: 10], capture_epoch,
         read_entry[ENTRY_WIDTH-15:0]};
  end

  // Window table: host copy in words 0 to 55, search copy in words 64 to 119.
  // The walk after reset and the copy at CAPTURE share one 112-cycle count.
  // The walk writes word count / 2 of the host copy on even counts and of the
  // search copy on odd ones. The copy reads a host word on an even count and
  // writes it to the search copy on the odd count after.
  logic [6:0]  table_count;
  logic        table_copy;
  logic        table_end;
  logic        host_access;
  logic        host_read;
  logic        window_read;
  logic        table_write_enable;
  logic [6:0]  table_write_address;
  logic [31:0] table_write_word;
  logic        table_read_enable;
  logic [6:0]  table_read_address;

  assign table_end  = table_count == 7'(2 * WINDOW_WORDS - 1);
  assign table_busy = table_walk || table_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_walk  <= 1'b1;
      table_copy  <= 1'b0;
      table_count <= '0;
    end else if (table_busy) begin
      table_count <= table_end ? '0 : table_count + 7'd1;
      if (table_end) begin
        table_walk <= 1'b0;
        table_copy <= 1'b0;
      end
    end else if (capture_accept) begin
      table_copy <= 1'b1;
    end
  end

  // Serve host accesses between the walk or copy steps, reads before search reads
  assign host_access = table_request && !table_done && !table_busy;
  assign host_read   = host_access && !table_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      table_done <= 1'b0;
    else
      table_done <= host_access;
  end

  // Stage windows in the correlator, which queues two, in the order of the
  // starts: the code word, then the first increment. The first entry is the
  // offered slot's, or the next slot's while none is offered, and the
  // second is the next slot's.
  logic       window_wanted;
  logic [4:0] window_slot;

  assign window_wanted = window_entries == '0 ? (start_offered || remaining != '0)
                                              : (window_entries == 2'd1 && start_offered && remaining != '0);
  assign window_slot   = (window_entries == '0 && start_offered) ? correlator_slot : next_slot;
  assign window_read   = search_reacq && window_wanted && !window_loading && !host_read && !table_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_loading <= 1'b0;
      window_half    <= 1'b0;
      window_entries <= '0;
    end else if (window_clear) begin
      window_loading <= 1'b0;
      window_half    <= 1'b0;
      window_entries <= '0;
    end else begin
      window_loading <= window_read;
      if (window_loading)
        window_half <= !window_half;
      window_entries <= window_entries + 2'(window_first_load) - 2'(start_accepted && search_reacq);
    end
  end

  assign window_word       = table_read_data;
  assign window_code_load  = window_loading && !window_half;
  assign window_first_load = window_loading && window_half;
  assign window_clear      = capture_accept;

  always_comb begin
    table_write_enable  = table_walk || (table_copy && table_count[0]) || (host_access && table_write);
    table_write_address = table_busy ? {table_count[0], table_count[6:1]} : {1'b0, table_address};
    if (table_copy)
      table_write_word = table_read_data;
    else if (table_walk)
      table_write_word = table_count[1] ? WINDOW_CODE_DEFAULT : capraia_tables_pkg::DOPPLER_FIRST_DEFAULT;
    else
      table_write_word = table_write_data;

    table_read_enable  = (table_copy && !table_count[0]) || host_read || window_read;
    table_read_address = {1'b0, table_copy ? table_count[6:1] : table_address};
    if (window_read)
      table_read_address = {1'b1, window_slot, !window_half};
  end

  // The copy writes a word the cycle after reading it, and no reader meets a write of its own address
  capraia_ram_1r1w #(
    .WIDTH (32),
    .DEPTH (128),
    .BLOCK (1'b1)
  ) u_window_table (
    .clk           (clk),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_word),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data)
  );

  assign state_code = state;
  assign idle       = state == SCHEDULER_IDLE && !correlator_busy;

endmodule
