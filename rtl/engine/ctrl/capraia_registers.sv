// Engine register file

module capraia_registers
  import capraia_pkg::*;
#(
  parameter int SNAP_READ_LATENCY = 6
) (
  input  logic                  clk,
  input  logic                  cfg_clk,
  input  logic                  cfg_enable,
  input  logic                  reset_n,

  // Register port, cfg domain
  input  logic                  reg_request,
  input  logic                  reg_write,
  input  logic [11:0]           reg_address,
  input  logic [31:0]           reg_write_data,
  output logic                  reg_acknowledge,
  output logic [31:0]           reg_read_data,
  output logic [7:0]            reg_status,

  // Engine status, clk domain levels
  input  logic [15:0]           epoch_number,
  input  band_state_t [1:0]     band_state,
  input  logic [1:0][15:0]      restart_epoch,
  input  logic [1:0]            link_trained,
  input  logic [1:0]            link_clock_lost,
  input  logic [1:0][31:0]      link_status,
  input  logic [1:0][15:0]      clock_loss_count,
  input  logic [1:0][15:0]      slip_count,
  input  logic [2:0]            scheduler_state,
  input  logic                  scheduler_idle,
  input  logic [15:0]           capture_epoch,
  input  logic [5:0]            result_count,
  input  logic [4:0]            head_slot,
  input  logic [4:0]            head_flags,
  input  logic [15:0]           head_epoch,
  input  logic [25:0]           head_peak,
  input  logic [10:0]           head_phase,
  input  logic [5:0]            head_bin,
  input  logic [47:0]           head_noise,
  input  logic [4:0]            head_window,
  input  logic                  table_walk,
  input  logic                  table_busy,
  input  logic [27:0][13:0]     clip_count,

  // Flag events, clk domain pulses
  input  logic [1:0][5:0]       band_events,
  input  logic [25:0]           overflow_events,
  input  logic [27:0]           requant_events,
  output logic                  flags_pending,

  // Settings, cfg domain
  output logic [27:0]           slot_mask,
  output logic [5:0]            num_bins,
  output logic [31:0]           doppler_first,
  output logic [31:0]           doppler_step,
  output logic [4:0]            pow_shift,
  output logic [1:0][5:0]       sched_chan,
  output logic [11:0]           sched_fwd,
  output logic [11:0]           sched_inv,
  output logic [27:0][31:0]     freq,
  output logic [27:0][31:0]     bias_phase,
  output logic [27:0][13:0]     bias_delay,
  output logic [27:0][3:0]      gain,
  output logic [27:0][5:0]      bin_map,
  output logic                  reacq_mode,
  output logic [3:0]            reacq_num_bins,
  output logic [31:0]           reacq_doppler_step,
  output logic                  table_reset,

  // Commands to the engine, clk domain pulses
  output logic                  capture_request,
  output logic [15:0]           capture_request_epoch,
  input  logic [7:0]            capture_status,
  output logic                  abort_request,
  output logic                  pop_request,
  output logic [1:0]            restart_request,
  output logic [1:0]            retrain_request,
  output logic                  epoch_align_request,
  output logic [2:0]            epoch_align_cycles,
  output logic                  soft_reset,

  // Host side of the snapshot read port, clk domain
  output logic                  snap_read_active,
  output logic                  snap_read_enable,
  output logic [4:0]            snap_read_slot,
  output logic [12:0]           snap_read_address,
  input  logic [7:0]            snap_read_data,

  // External register window, clk domain
  output logic                  external_select,
  output logic                  external_write,
  output logic [3:0]            external_address,
  output logic [31:0]           external_write_data,
  input  logic [31:0]           external_read_data,
  input  logic                  external_error,

  // Window table port, clk domain
  output logic                  table_request,
  output logic                  table_write,
  output logic [5:0]            table_address,
  output logic [31:0]           table_write_data,
  input  logic                  table_done,
  input  logic [31:0]           table_read_data
);

  typedef enum logic [2:0] {
    COMMAND_CAPTURE,
    COMMAND_CONTROL,
    COMMAND_POP,
    COMMAND_ALIGN,
    COMMAND_SNAPSHOT,
    COMMAND_EXTERNAL,
    COMMAND_TABLE
  } command_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_MIRROR,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_state_t;

  typedef enum logic [2:0] {
    EXECUTE_IDLE,
    EXECUTE_ANSWER,
    EXECUTE_SNAPSHOT,
    EXECUTE_EXTERNAL,
    EXECUTE_TABLE
  } execute_state_t;

  // cfg domain state
  access_state_t  access_state;
  logic [31:0]    scratch;
  logic [2:0]     epoch_align;
  logic [12:0]    snap_address;
  logic [4:0]     snap_slot;
  logic [1:0][5:0] events;
  logic [25:0]    overflow;
  logic [27:0]    requant_flags;
  logic           command_toggle;
  command_t       command_code;
  logic [31:0]    command_data;
  logic           command_write;
  logic [5:0]     command_address;
  logic           soft_reset_pending;
  logic           soft_reset_toggle;

  // clk domain state
  execute_state_t execute_state;
  logic           response_toggle;
  logic [7:0]     response_status;
  logic [31:0]    response_data;
  logic           soft_reset_seen;
  logic [1:0][5:0] band_events_held;
  logic [25:0]    overflow_events_held;
  logic [27:0]    requant_events_held;

  // Stretch flag events over two engine cycles so that exactly one cfg edge sees
  // each, whichever phase the divider has against the event
  logic [1:0][5:0] band_events_set;
  logic [25:0]     overflow_events_set;
  logic [27:0]     requant_events_set;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_events_held     <= '0;
      overflow_events_held <= '0;
      requant_events_held  <= '0;
    end else begin
      band_events_held     <= band_events;
      overflow_events_held <= overflow_events;
      requant_events_held  <= requant_events;
    end
  end

  assign band_events_set     = band_events | band_events_held;
  assign overflow_events_set = overflow_events | overflow_events_held;
  assign requant_events_set  = requant_events | requant_events_held;

  // Register the status words in clk, so that no path runs from the bridges
  // or the result queue RAM through the read multiplexer. A read therefore
  // shows the status of one engine cycle earlier.
  logic [31:0]      status_word;
  logic [15:0]      epoch_word;
  logic [31:0]      restart_word;
  logic [1:0][31:0] link_word;
  logic [1:0][31:0] link_counts_word;
  logic [15:0]      capture_epoch_word;
  logic [5:0]       result_count_word;
  logic [31:0]      result_head_word;
  logic [25:0]      result_peak_word;
  logic [31:0]      result_position_word;
  logic [47:0]      result_noise_word;
  logic [1:0]       table_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_word          <= '0;
      epoch_word           <= '0;
      restart_word         <= '0;
      link_word            <= '0;
      link_counts_word     <= '0;
      capture_epoch_word   <= '0;
      result_count_word    <= '0;
      result_head_word     <= '0;
      result_peak_word     <= '0;
      result_position_word <= '0;
      result_noise_word    <= '0;
      table_word           <= 2'b11;
    end else begin
      status_word          <= {capture_epoch, 4'd0, ~link_clock_lost, link_trained, result_count != '0,
                               scheduler_state, band_state[1], band_state[0]};
      epoch_word           <= epoch_number;
      restart_word         <= {restart_epoch[1], restart_epoch[0]};
      link_word            <= link_status;
      link_counts_word[0]  <= {slip_count[0], clock_loss_count[0]};
      link_counts_word[1]  <= {slip_count[1], clock_loss_count[1]};
      capture_epoch_word   <= capture_epoch;
      result_count_word    <= result_count;
      result_head_word     <= {head_epoch, 3'd0, head_flags, 3'd0, head_slot};
      result_peak_word     <= head_peak;
      result_position_word <= {3'd0, head_window, 2'd0, head_bin, 5'd0, head_phase};
      result_noise_word    <= head_noise;
      table_word           <= {table_busy, table_walk};
    end
  end

  // Decode the address
  logic        address_known;
  logic        address_writable;
  logic        address_command;
  command_t    address_command_code;
  logic [31:0] read_value;
  logic [4:0]  slot_index;
  logic [11:0] slot_offset;
  logic [11:0] bin_offset;
  logic        in_slot_space;
  logic        in_bin_space;
  logic        in_clip_space;
  logic        in_external;
  logic        in_table;

  assign slot_offset   = reg_address - REG_SLOT_BASE;
  assign bin_offset    = reg_address - REG_BIN_MAP_BASE;
  assign in_slot_space = reg_address >= REG_SLOT_BASE && slot_offset < 12'(4 * SLOTS);
  assign in_bin_space  = reg_address >= REG_BIN_MAP_BASE && bin_offset < 12'(SLOTS);
  assign in_clip_space = reg_address[11:5] == REG_CLIP_COUNT_BASE[11:5] && reg_address[4:0] < 5'(SLOTS);
  assign in_external   = reg_address[11:4] == REG_EXTERNAL_BASE[11:4];
  assign in_table      = reg_address[11:6] == REG_WINDOW_BASE[11:6] && reg_address[5:0] < 6'(WINDOW_WORDS);
  assign slot_index    = in_slot_space ? slot_offset[6:2] : bin_offset[4:0];

  always_comb begin
    address_known        = 1'b1;
    address_writable     = 1'b0;
    address_command      = 1'b0;
    address_command_code = COMMAND_CONTROL;
    read_value           = '0;

    unique case (reg_address)
      REG_ID:              read_value = ID_VALUE;
      REG_VERSION:         read_value = VERSION_VALUE;
      REG_CONTROL: begin
        address_command = 1'b1;
        address_command_code = COMMAND_CONTROL;
      end
      REG_STATUS:          read_value = status_word;
      REG_EPOCH:           read_value = {16'd0, epoch_word};
      REG_RESTART_EPOCH:   read_value = restart_word;
      REG_EVENTS: begin
        address_writable = 1'b1;
        read_value = {16'd0, 2'd0, events[1], 2'd0, events[0]};
      end
      REG_OVERFLOW: begin
        address_writable = 1'b1;
        read_value = {6'd0, overflow};
      end
      REG_REQUANT_FLAGS: begin
        address_writable = 1'b1;
        read_value = {4'd0, requant_flags};
      end
      REG_SCRATCH: begin
        address_writable = 1'b1;
        read_value = scratch;
      end
      REG_CAPTURE: begin
        address_command = 1'b1;
        address_command_code = COMMAND_CAPTURE;
      end
      REG_SLOT_MASK: begin
        address_writable = 1'b1;
        read_value = {4'd0, slot_mask};
      end
      REG_NUM_BINS: begin
        address_writable = 1'b1;
        read_value = {26'd0, num_bins};
      end
      REG_DOPPLER_FIRST: begin
        address_writable = 1'b1;
        read_value = doppler_first;
      end
      REG_DOPPLER_STEP: begin
        address_writable = 1'b1;
        read_value = doppler_step;
      end
      REG_POW_SHIFT: begin
        address_writable = 1'b1;
        read_value = {27'd0, pow_shift};
      end
      REG_SCHED_CHAN_L1: begin
        address_writable = 1'b1;
        read_value = {26'd0, sched_chan[0]};
      end
      REG_SCHED_CHAN_L2: begin
        address_writable = 1'b1;
        read_value = {26'd0, sched_chan[1]};
      end
      REG_SCHED_FWD: begin
        address_writable = 1'b1;
        read_value = {20'd0, sched_fwd};
      end
      REG_SCHED_INV: begin
        address_writable = 1'b1;
        read_value = {20'd0, sched_inv};
      end
      REG_CAPTURE_EPOCH:   read_value = {16'd0, capture_epoch_word};
      REG_SEARCH_MODE: begin
        address_writable = 1'b1;
        read_value = {31'd0, reacq_mode};
      end
      REG_REACQ_NUM_BINS: begin
        address_writable = 1'b1;
        read_value = {28'd0, reacq_num_bins};
      end
      REG_REACQ_DOPPLER_STEP: begin
        address_writable = 1'b1;
        read_value = reacq_doppler_step;
      end
      REG_TABLE_STATUS: begin
        address_writable = 1'b1;
        read_value = {30'd0, table_word[1], table_reset};
      end
      REG_RESULT_COUNT:    read_value = {26'd0, result_count_word};
      REG_RESULT_HEAD:     read_value = result_head_word;
      REG_RESULT_PEAK:     read_value = {6'd0, result_peak_word};
      REG_RESULT_POSITION: read_value = result_position_word;
      REG_RESULT_NOISE_LO: read_value = result_noise_word[31:0];
      REG_RESULT_NOISE_HI: read_value = {16'd0, result_noise_word[47:32]};
      REG_RESULT_POP: begin
        address_command = 1'b1;
        address_command_code = COMMAND_POP;
      end
      REG_LINK_L1:         read_value = link_word[0];
      REG_LINK_COUNTS_L1:  read_value = link_counts_word[0];
      REG_LINK_L2:         read_value = link_word[1];
      REG_LINK_COUNTS_L2:  read_value = link_counts_word[1];
      REG_EPOCH_ALIGN: begin
        address_command = 1'b1;
        address_command_code = COMMAND_ALIGN;
        read_value = {29'd0, epoch_align};
      end
      REG_SNAP_ADDRESS: begin
        address_writable = 1'b1;
        read_value = {11'd0, snap_slot, 3'd0, snap_address};
      end
      REG_SNAP_DATA: begin
        address_command_code = COMMAND_SNAPSHOT;
      end
      default:
        if (in_slot_space || in_bin_space) begin
          address_writable = 1'b1;
        end else if (in_clip_space) begin
          read_value = {18'd0, clip_count[reg_address[4:0]]};
        end else if (in_external) begin
          address_writable     = 1'b1;
          address_command_code = COMMAND_EXTERNAL;
        end else if (in_table) begin
          address_writable     = 1'b1;
          address_command_code = COMMAND_TABLE;
        end else begin
          address_known = 1'b0;
        end
    endcase
  end

  // Start an access on a new request
  logic access_start;
  logic write_now;
  logic clear_events;
  logic clear_overflow;
  logic clear_requant;
  logic clear_table_reset;
  logic response_arrived;

  assign access_start     = access_state == ACCESS_IDLE && reg_request;
  assign write_now        = access_start && reg_write && address_writable;
  assign clear_events     = write_now && reg_address == REG_EVENTS;
  assign clear_overflow   = write_now && reg_address == REG_OVERFLOW;
  assign clear_requant    = write_now && reg_address == REG_REQUANT_FLAGS;
  assign clear_table_reset = write_now && reg_address == REG_TABLE_STATUS && reg_write_data[TABLE_STATUS_RESET];
  assign response_arrived = response_toggle == command_toggle;

  // Serve host reads of slot words from a RAM copy, because a read multiplexer
  // over the 140 shadow words costs about 1,600 LUTs. A word not written since
  // reset reads as its reset value, since the RAM itself is not reset.
  logic        slot_word;
  logic [7:0]  mirror_address;
  logic [31:0] mirror_write_data;
  logic [31:0] mirror_read_data;
  logic [31:0] mirror_default;
  logic [255:0] mirror_written;
  logic [13:0][5:0] bin_map_reset;

  assign bin_map_reset = capraia_tables_pkg::BIN_MAP_DEFAULT;

  assign slot_word      = in_slot_space || in_bin_space;
  assign mirror_address = reg_address[7:0];

  always_comb begin
    mirror_write_data = reg_write_data;
    mirror_default    = '0;
    if (in_bin_space) begin
      mirror_write_data = {26'd0, reg_write_data[5:0]};
      mirror_default    = {26'd0, bin_map_reset[bin_offset[4:0] % 5'(SLOTS_PER_BAND)]};
    end else if (slot_offset[1:0] == 2'(SLOT_BIAS_DELAY)) begin
      mirror_write_data = {18'd0, reg_write_data[13:0]};
    end else if (slot_offset[1:0] == 2'(SLOT_GAIN)) begin
      mirror_write_data = {28'd0, reg_write_data[3:0]};
      mirror_default    = {28'd0, capraia_tables_pkg::GAIN_DEFAULT};
    end
  end

  capraia_ram_1r1w #(
    .WIDTH (32),
    .DEPTH (256)
  ) u_slot_mirror (
    .clk           (cfg_clk),
    .write_enable  (cfg_enable && write_now && slot_word),
    .write_address (mirror_address),
    .write_data    (mirror_write_data),
    .read_enable   (cfg_enable && access_start && !reg_write && slot_word),
    .read_address  (mirror_address),
    .read_data     (mirror_read_data)
  );

  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n)
      mirror_written <= '0;
    else if (cfg_enable && write_now && slot_word)
      mirror_written[mirror_address] <= 1'b1;
  end

  // Handshake and commands
  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      access_state       <= ACCESS_IDLE;
      reg_acknowledge    <= 1'b0;
      reg_read_data      <= '0;
      reg_status         <= STATUS_OK;
      command_toggle     <= 1'b0;
      command_code       <= COMMAND_CONTROL;
      command_data       <= '0;
      command_write      <= 1'b0;
      command_address    <= '0;
      soft_reset_pending <= 1'b0;
      soft_reset_toggle  <= 1'b0;
    end else if (cfg_enable) begin
      unique case (access_state)
        ACCESS_IDLE:
          if (reg_request) begin
            if (address_known && ((reg_write && address_command) || in_external || in_table ||
                                  (!reg_write && reg_address == REG_SNAP_DATA))) begin
              command_toggle  <= ~command_toggle;
              command_code    <= address_command_code;
              command_data    <= reg_write_data;
              command_write   <= reg_write;
              command_address <= reg_address[5:0];
              if (reg_write && reg_address == REG_CONTROL && reg_write_data[CONTROL_SOFT_RESET])
                soft_reset_pending <= 1'b1;
              access_state   <= ACCESS_WAIT;
            end else if (address_known && !reg_write && slot_word) begin
              access_state <= ACCESS_MIRROR;
            end else begin
              reg_read_data   <= reg_write ? 32'd0 : read_value;
              reg_status      <= (!address_known || (reg_write && !address_writable)) ? STATUS_ADDRESS : STATUS_OK;
              reg_acknowledge <= 1'b1;
              access_state    <= ACCESS_DONE;
            end
          end

        ACCESS_MIRROR: begin
          reg_read_data   <= mirror_written[mirror_address] ? mirror_read_data : mirror_default;
          reg_status      <= STATUS_OK;
          reg_acknowledge <= 1'b1;
          access_state    <= ACCESS_DONE;
        end

        ACCESS_WAIT:
          if (response_arrived) begin
            reg_read_data   <= response_data;
            reg_status      <= response_status;
            reg_acknowledge <= 1'b1;
            access_state    <= ACCESS_DONE;
          end

        ACCESS_DONE:
          if (!reg_request) begin
            reg_acknowledge <= 1'b0;
            access_state    <= ACCESS_IDLE;

            // Send the soft reset only once the handshake is over, so the
            // request is not performed again after the reset
            if (soft_reset_pending) begin
              soft_reset_pending <= 1'b0;
              soft_reset_toggle  <= ~soft_reset_toggle;
            end
          end

        default:
          access_state <= ACCESS_IDLE;
      endcase
    end
  end

  // Write slot and bin map words into their 2,300 shadow flip-flops from a
  // registered copy of the field, slot and data for each band, kept apart by
  // synthesis so that the register bus does not spread over both bands. The
  // write lands one cfg cycle after the acknowledge rises, before the next
  // access can start, so no access and no command sees the old value. Host
  // reads of slot words come from the mirror RAM.
  logic [BANDS-1:0]       shadow_write;
  logic [BANDS-1:0]       shadow_bin;
  logic [BANDS-1:0][1:0]  shadow_field;
  logic [BANDS-1:0][3:0]  shadow_slot;
  logic [BANDS-1:0][31:0] shadow_data;

  for (genvar band = 0; band < BANDS; band++) begin : g_shadow_write
    (* keep *) always_ff @(posedge cfg_clk or negedge reset_n) begin
      if (!reset_n)
        shadow_write[band] <= 1'b0;
      else if (cfg_enable)
        shadow_write[band] <= write_now && slot_word && (slot_index >= 5'(SLOTS_PER_BAND)) == (band == 1);
    end

    (* keep *) always_ff @(posedge cfg_clk) begin
      if (cfg_enable) begin
        shadow_bin[band]   <= in_bin_space;
        shadow_field[band] <= slot_offset[1:0];
        shadow_slot[band]  <= 4'(slot_index - 5'(SLOTS_PER_BAND * band));
        shadow_data[band]  <= reg_write_data;
      end
    end
  end

  // Writable registers
  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      scratch       <= '0;
      epoch_align   <= '0;
      snap_address  <= '0;
      snap_slot     <= '0;
      slot_mask     <= capraia_tables_pkg::SLOT_MASK_DEFAULT;
      num_bins      <= capraia_tables_pkg::NUM_BINS_DEFAULT;
      doppler_first <= capraia_tables_pkg::DOPPLER_FIRST_DEFAULT;
      doppler_step  <= capraia_tables_pkg::DOPPLER_STEP_DEFAULT;
      pow_shift     <= capraia_tables_pkg::POW_SHIFT_DEFAULT;
      sched_chan[0] <= capraia_tables_pkg::SCHED_CHAN_L1_DEFAULT;
      sched_chan[1] <= capraia_tables_pkg::SCHED_CHAN_L2_DEFAULT;
      sched_fwd     <= capraia_tables_pkg::SCHED_FWD_DEFAULT;
      sched_inv     <= capraia_tables_pkg::SCHED_INV_DEFAULT;
      freq          <= '0;
      bias_phase    <= '0;
      bias_delay    <= '0;
      gain          <= {SLOTS{capraia_tables_pkg::GAIN_DEFAULT}};
      bin_map       <= {capraia_tables_pkg::BIN_MAP_L2_DEFAULT, capraia_tables_pkg::BIN_MAP_L1_DEFAULT};
      reacq_mode         <= 1'b0;
      reacq_num_bins     <= REACQ_NUM_BINS_DEFAULT;
      reacq_doppler_step <= REACQ_DOPPLER_STEP_DEFAULT;
    end else if (cfg_enable) begin
      if (write_now) begin
        unique case (reg_address)
          REG_SCRATCH:       scratch       <= reg_write_data;
          REG_SLOT_MASK:     slot_mask     <= reg_write_data[27:0];
          REG_NUM_BINS:      num_bins      <= reg_write_data[5:0];
          REG_DOPPLER_FIRST: doppler_first <= reg_write_data;
          REG_DOPPLER_STEP:  doppler_step  <= reg_write_data;
          REG_POW_SHIFT:     pow_shift     <= reg_write_data[4:0];
          REG_SCHED_CHAN_L1: sched_chan[0] <= reg_write_data[5:0];
          REG_SCHED_CHAN_L2: sched_chan[1] <= reg_write_data[5:0];
          REG_SCHED_FWD:     sched_fwd     <= reg_write_data[11:0];
          REG_SCHED_INV:     sched_inv     <= reg_write_data[11:0];
          REG_SEARCH_MODE:   reacq_mode    <= reg_write_data[0];
          REG_REACQ_NUM_BINS: reacq_num_bins <= reg_write_data[3:0];
          REG_REACQ_DOPPLER_STEP: reacq_doppler_step <= reg_write_data;
          REG_SNAP_ADDRESS: begin
            snap_address <= reg_write_data[12:0];
            snap_slot    <= reg_write_data[20:16];
          end
          default: ;
        endcase
      end

      // Slot words one cycle later, from the band's registered copy
      for (int band = 0; band < BANDS; band++) begin
        for (int slot = 0; slot < SLOTS_PER_BAND; slot++) begin
          if (shadow_write[band] && shadow_slot[band] == 4'(slot)) begin
            if (shadow_bin[band]) begin
              bin_map[SLOTS_PER_BAND * band + slot] <= 6'(shadow_data[band]);
            end else begin
              unique case (shadow_field[band])
                2'(SLOT_FREQ):       freq[SLOTS_PER_BAND * band + slot]       <= shadow_data[band];
                2'(SLOT_BIAS_PHASE): bias_phase[SLOTS_PER_BAND * band + slot] <= shadow_data[band];
                2'(SLOT_BIAS_DELAY): bias_delay[SLOTS_PER_BAND * band + slot] <= 14'(shadow_data[band]);
                default:             gain[SLOTS_PER_BAND * band + slot]       <= 4'(shadow_data[band]);
              endcase
            end
          end
        end
      end

      if (access_start && reg_write && reg_address == REG_EPOCH_ALIGN)
        epoch_align <= reg_write_data[2:0];

      // Advance the snapshot address after a read that was served
      if (access_state == ACCESS_WAIT && response_arrived && command_code == COMMAND_SNAPSHOT &&
          response_status == STATUS_OK)
        snap_address <= (14'(snap_address) + 14'd4 >= 14'(SNAPSHOT_DEPTH))
                        ? 13'(14'(snap_address) + 14'd4 - 14'(SNAPSHOT_DEPTH))
                        : snap_address + 13'd4;
    end
  end

  // Sticky flags, where a set wins over a clear in the same cycle. TABLE_RESET
  // is set from reset to the end of the window table walk.
  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      events        <= '0;
      overflow      <= '0;
      requant_flags <= '0;
      table_reset   <= 1'b1;
    end else if (cfg_enable) begin
      table_reset   <= (table_reset && !clear_table_reset) || table_word[0];
      events[0]     <= (events[0] & ~(clear_events ? reg_write_data[5:0] : 6'd0)) | band_events_set[0];
      events[1]     <= (events[1] & ~(clear_events ? reg_write_data[13:8] : 6'd0)) | band_events_set[1];
      overflow      <= (overflow & ~(clear_overflow ? reg_write_data[25:0] : 26'd0)) | overflow_events_set;
      requant_flags <= (requant_flags & ~(clear_requant ? reg_write_data[27:0] : 28'd0)) | requant_events_set;
    end
  end

  assign flags_pending = events != '0 || overflow != '0 || requant_flags != '0;

  // Execute commands in the engine clock. Each command crosses as a toggle and is
  // answered with one, so it runs exactly once whatever phase the divider has.
  logic [1:0]  issue_index;
  logic        issue_busy;
  logic [13:0] issue_address;
  logic        issue_in_range;
  logic [SNAP_READ_LATENCY-1:0]      tag_valid;
  logic [SNAP_READ_LATENCY-1:0]      tag_in_range;
  logic [SNAP_READ_LATENCY-1:0][1:0] tag_index;
  logic [2:0][7:0] snap_bytes;

  assign issue_address    = 14'(snap_address) + 14'(issue_index);
  assign issue_in_range   = snap_slot < 5'(SLOTS) && issue_address < 14'(SNAPSHOT_DEPTH);
  assign snap_read_active = execute_state == EXECUTE_SNAPSHOT;
  assign snap_read_enable = snap_read_active && issue_busy && issue_in_range;
  assign snap_read_slot   = snap_slot;
  assign snap_read_address = issue_address[12:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      execute_state         <= EXECUTE_IDLE;
      response_toggle       <= 1'b0;
      response_status       <= STATUS_OK;
      response_data         <= '0;
      capture_request       <= 1'b0;
      capture_request_epoch <= '0;
      abort_request         <= 1'b0;
      pop_request           <= 1'b0;
      restart_request       <= '0;
      retrain_request       <= '0;
      epoch_align_request   <= 1'b0;
      epoch_align_cycles    <= '0;
      soft_reset            <= 1'b0;
      soft_reset_seen       <= 1'b0;
      external_select       <= 1'b0;
      external_write        <= 1'b0;
      external_address      <= '0;
      external_write_data   <= '0;
      table_request         <= 1'b0;
      table_write           <= 1'b0;
      table_address         <= '0;
      table_write_data      <= '0;
      issue_index           <= '0;
      issue_busy            <= 1'b0;
      tag_valid             <= '0;
      tag_in_range          <= '0;
      tag_index             <= '0;
      snap_bytes            <= '0;
    end else begin
      capture_request     <= 1'b0;
      abort_request       <= 1'b0;
      pop_request         <= 1'b0;
      restart_request     <= '0;
      retrain_request     <= '0;
      epoch_align_request <= 1'b0;
      external_select     <= 1'b0;
      soft_reset          <= soft_reset_toggle != soft_reset_seen;
      soft_reset_seen     <= soft_reset_toggle;

      unique case (execute_state)
        EXECUTE_IDLE:
          if (command_toggle != response_toggle) begin
            unique case (command_code)
              COMMAND_CAPTURE: begin
                capture_request       <= 1'b1;
                capture_request_epoch <= command_data[15:0];
                execute_state         <= EXECUTE_ANSWER;
              end
              COMMAND_CONTROL: begin
                restart_request <= {command_data[CONTROL_RESTART_L2], command_data[CONTROL_RESTART_L1]};
                retrain_request <= {command_data[CONTROL_RETRAIN_L2], command_data[CONTROL_RETRAIN_L1]};
                abort_request   <= command_data[CONTROL_ABORT];
                execute_state   <= EXECUTE_ANSWER;
              end
              COMMAND_POP: begin
                pop_request   <= 1'b1;
                execute_state <= EXECUTE_ANSWER;
              end
              COMMAND_ALIGN: begin
                epoch_align_request <= 1'b1;
                epoch_align_cycles  <= command_data[2:0];
                execute_state       <= EXECUTE_ANSWER;
              end
              COMMAND_EXTERNAL: begin
                external_select     <= 1'b1;
                external_write      <= command_write;
                external_address    <= command_address[3:0];
                external_write_data <= command_data;
                execute_state       <= EXECUTE_EXTERNAL;
              end
              // Refuse at once during the walk, and wait for the scheduler otherwise
              COMMAND_TABLE:
                if (table_walk) begin
                  response_status <= STATUS_NOT_READY;
                  response_data   <= '0;
                  response_toggle <= command_toggle;
                end else begin
                  table_request    <= 1'b1;
                  table_write      <= command_write;
                  table_address    <= command_address;
                  table_write_data <= command_address[0] ? command_data & WINDOW_CODE_MASK : command_data;
                  execute_state    <= EXECUTE_TABLE;
                end
              default:
                if (!scheduler_idle) begin
                  response_status <= STATUS_BUSY;
                  response_data   <= '0;
                  response_toggle <= command_toggle;
                end else begin
                  issue_index   <= '0;
                  issue_busy    <= 1'b1;
                  snap_bytes    <= '0;
                  execute_state <= EXECUTE_SNAPSHOT;
                end
            endcase
          end

        EXECUTE_ANSWER: begin
          response_status <= command_code == COMMAND_CAPTURE ? capture_status : STATUS_OK;
          response_data   <= '0;
          response_toggle <= command_toggle;
          execute_state   <= EXECUTE_IDLE;
        end

        // Take the window's answer in the one cycle of external_select
        EXECUTE_EXTERNAL: begin
          response_status <= external_error ? STATUS_ADDRESS : STATUS_OK;
          response_data   <= (external_write || external_error) ? 32'd0 : external_read_data;
          response_toggle <= command_toggle;
          execute_state   <= EXECUTE_IDLE;
        end

        EXECUTE_TABLE:
          if (table_done) begin
            table_request   <= 1'b0;
            response_status <= STATUS_OK;
            response_data   <= table_write ? 32'd0 : table_read_data;
            response_toggle <= command_toggle;
            execute_state   <= EXECUTE_IDLE;
          end

        EXECUTE_SNAPSHOT: begin
          if (issue_busy) begin
            issue_index <= issue_index + 2'd1;
            if (issue_index == 2'd3)
              issue_busy <= 1'b0;
          end

          if (tag_valid[SNAP_READ_LATENCY-1]) begin
            if (tag_index[SNAP_READ_LATENCY-1] != 2'd3) begin
              snap_bytes[tag_index[SNAP_READ_LATENCY-1]] <= tag_in_range[SNAP_READ_LATENCY-1] ? snap_read_data : 8'd0;
            end else begin
              response_status <= STATUS_OK;
              response_data   <= {tag_in_range[SNAP_READ_LATENCY-1] ? snap_read_data : 8'd0, snap_bytes[2:0]};
              response_toggle <= command_toggle;
              execute_state   <= EXECUTE_IDLE;
            end
          end
        end

        default:
          execute_state <= EXECUTE_IDLE;
      endcase

      // Track each snapshot read until its data returns
      tag_valid    <= {tag_valid[SNAP_READ_LATENCY-2:0], snap_read_active && issue_busy};
      tag_in_range <= {tag_in_range[SNAP_READ_LATENCY-2:0], issue_in_range};
      tag_index    <= {tag_index[SNAP_READ_LATENCY-2:0], issue_index};
    end
  end

endmodule
