// Trace and SDRAM controller testbench

module tb_trace #(
  parameter int ROWS = 32,
  parameter int CAS_LATENCY = 3,
  parameter int STALL_CYCLES = 65536
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam real ENGINE_PERIOD = 1000.0 / 54.0;
  localparam real SDRAM_PERIOD = 10.0;
  localparam real USB_PERIOD = 1000.0 / 60.0;
  localparam real SDRAM_CLOCK_SHIFT = 5.0;

  localparam int MEMORY_WORDS = ROWS * 2048;
  localparam int ADDRESS_WIDTH = 11 + $clog2(ROWS);
  localparam int L1_WORDS = MEMORY_WORDS / 64 * 36;
  localparam int L2_WORDS = MEMORY_WORDS / 64 * 28;
  localparam int RING_BASE [2] = '{0, L1_WORDS};
  localparam int RING_WORDS [2] = '{L1_WORDS, L2_WORDS};
  localparam int EPOCH_SAMPLES [2] = '{36000, 28000};
  localparam int RATE [2] = '{36, 28};

  localparam int STATE_IDLE = 0;
  localparam int STATE_STARTING = 1;
  localparam int STATE_RECORDING = 2;
  localparam int STATE_STOPPED = 5;

  // Clocks and domain resets
  logic clk_engine = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_usb = 1'b0;
  logic sdram_clock = 1'b0;
  logic engine_async_reset_n = 1'b0;
  logic sdram_async_reset_n = 1'b0;
  logic usb_async_reset_n = 1'b0;
  logic engine_reset_n;
  logic sdram_reset_n;
  logic usb_reset_n;

  always #(ENGINE_PERIOD / 2.0) clk_engine = ~clk_engine;
  always #(SDRAM_PERIOD / 2.0) clk_sdram = ~clk_sdram;
  always #(USB_PERIOD / 2.0) clk_usb = ~clk_usb;

  // The SDRAM clock pin runs 180 degrees behind clk_sdram
  initial begin
    #(SDRAM_CLOCK_SHIFT);
    forever #(SDRAM_PERIOD / 2.0) sdram_clock = ~sdram_clock;
  end

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (engine_async_reset_n),
    .reset_n       (engine_reset_n)
  );

  capraia_reset_sync u_sdram_reset (
    .clk           (clk_sdram),
    .async_reset_n (sdram_async_reset_n),
    .reset_n       (sdram_reset_n)
  );

  capraia_reset_sync u_usb_reset (
    .clk           (clk_usb),
    .async_reset_n (usb_async_reset_n),
    .reset_n       (usb_reset_n)
  );

  // Device under test
  logic [1:0]       sample_valid = '0;
  logic [1:0][7:0]  sample_i = '0;
  logic [1:0][7:0]  sample_q = '0;
  logic [1:0]       sample_epoch = '0;
  logic [1:0][15:0] sample_epoch_number = '0;
  logic             capture_start = 1'b0;
  logic [1:0]       clock_lost = '0;
  logic             overflow_event = 1'b0;
  logic             register_select = 1'b0;
  logic             register_write = 1'b0;
  logic [3:0]       register_address = '0;
  logic [31:0]      register_write_data = '0;
  logic [31:0]      register_read_data;
  logic             register_error;
  logic             sdram_cke;
  logic             sdram_cs_n;
  logic             sdram_ras_n;
  logic             sdram_cas_n;
  logic             sdram_we_n;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  wire  [31:0]      sdram_dq;
  logic [3:0]       sdram_dqm;
  logic             dump_request_valid = 1'b0;
  logic             dump_request_ready;
  logic [23:0]      dump_address = '0;
  logic [24:0]      dump_length = '0;
  logic             dump_response_valid;
  logic             dump_response_accepted;
  logic             dump_link_up;
  logic             dump_busy;
  logic             dump_valid;
  logic [31:0]      dump_data;
  logic             dump_take = 1'b0;
  logic [7:0]       dump_byte;
  logic             dump_byte_take = 1'b0;

  capraia_trace #(
    .ROWS         (ROWS),
    .CAS_LATENCY  (CAS_LATENCY),
    .STALL_CYCLES (STALL_CYCLES)
  ) u_trace (.*);

  sdram_model #(
    .ROWS (8192)
  ) u_sdram (
    .clk   (sdram_clock),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t  FAIL  %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // Band stimulus: exact average rate with random gaps and catch-up bursts
  bit          band_on [2] = '{1'b0, 1'b0};
  bit          saturate = 1'b0;
  bit          slip_epochs = 1'b1;
  int          credit [2] = '{0, 0};
  int          in_epoch [2] = '{0, 0};
  int          epoch_length [2] = '{36000, 28000};
  int          epoch_count [2] = '{100, 100};
  logic [15:0] lfsr [2] = '{16'hACE1, 16'h1D0F};
  int          presented [2] = '{-1, -1};

  logic [15:0] tapped_value [2][$];
  bit          tapped_mark [2][$];
  int          mark_serial [2][int];

  for (genvar band = 0; band < 2; band++) begin : g_stimulus
    always @(negedge clk_engine) begin
      bit emit;
      sample_valid[band] <= 1'b0;
      sample_epoch[band] <= 1'b0;
      presented[band] = -1;
      if (band_on[band]) begin
        credit[band] += RATE[band];
        emit = saturate || (credit[band] >= 54 && ($urandom_range(7) != 0 || credit[band] > 162));
        if (emit) begin
          credit[band] = saturate ? 0 : credit[band] - 54;
          lfsr[band] = {lfsr[band][14:0], lfsr[band][15] ^ lfsr[band][13] ^ lfsr[band][12] ^ lfsr[band][10]};
          sample_valid[band] <= 1'b1;
          {sample_i[band], sample_q[band]} <= lfsr[band];
          presented[band] = tapped_value[band].size();
          tapped_value[band].push_back(lfsr[band]);
          tapped_mark[band].push_back(in_epoch[band] == 0);
          if (in_epoch[band] == 0) begin
            epoch_count[band]++;
            sample_epoch[band] <= 1'b1;
            sample_epoch_number[band] <= 16'(epoch_count[band]);
            mark_serial[band][epoch_count[band]] = presented[band];
            // Every third L2 epoch is one sample short, as after a slip
            epoch_length[band] = EPOCH_SAMPLES[band]
                                 - int'(band == 1 && slip_epochs && epoch_count[band] % 3 == 0);
          end
          in_epoch[band] = in_epoch[band] + 1 == epoch_length[band] ? 0 : in_epoch[band] + 1;
        end
      end else begin
        credit[band] = 0;
      end
    end
  end

  // Samples the packers took, by serial number
  int  taken_first [2];
  int  taken_last [2];
  int  taken_count [2];
  bit  taken_gap [2];

  // Gap headers due in the current recording: the serial of the sample after
  // each, its epoch, its pad bit and its word count
  int  gap_serial [2][$];
  int  gap_epoch [2][$];
  bit  gap_pad [2][$];
  int  gap_words [2][$];

  // +bad=name makes the named check expect a wrong value, to show that it can fail
  string bad_check = "";

  initial
    void'($value$plusargs("bad=%s", bad_check));

  for (genvar band = 0; band < 2; band++) begin : g_taken
    always @(posedge clk_engine) begin
      if (u_trace.g_packer[band].u_packer.taking && sample_valid[band]) begin
        if (taken_count[band] == 0)
          taken_first[band] = presented[band];
        else if (presented[band] != taken_last[band] + 1)
          taken_gap[band] = 1'b1;
        taken_last[band] = presented[band];
        taken_count[band]++;
      end
    end
  end

  task automatic clear_taken();
    for (int band = 0; band < 2; band++) begin
      taken_first[band] = -1;
      taken_last[band] = -1;
      taken_count[band] = 0;
      taken_gap[band] = 1'b0;
      gap_serial[band].delete();
      gap_epoch[band].delete();
      gap_pad[band].delete();
      gap_words[band].delete();
    end
  endtask

  // Invariants checked every cycle
  int overflow_cycles = 0;
  int early_accesses = 0;
  int max_level [2] = '{0, 0};

  always @(posedge clk_engine) begin
    if (u_trace.entry_full != '0 && u_trace.entry_write != '0)
      overflow_cycles++;
  end

  always @(posedge clk_sdram) begin
    for (int band = 0; band < 2; band++)
      if (int'(u_trace.band_level[band]) > max_level[band])
        max_level[band] = int'(u_trace.band_level[band]);
  end

  always @(posedge clk_usb) begin
    if (dump_request_valid && dump_request_ready && (!usb_reset_n || !sdram_reset_n))
      early_accesses++;
  end

  // Controller activity, for the efficiency figures. A write burst must
  // never find its FIFO empty.
  longint sdram_cycles = 0;
  longint idle_cycles = 0;
  int     short_bursts = 0;

  always @(posedge clk_sdram) begin
    sdram_cycles++;
    if (u_trace.u_sdram.state == 5 && u_trace.u_sdram.record_link_up && !u_trace.u_sdram.write_word_valid)
      short_bursts++;
    if (u_trace.u_sdram.state == 3 && !u_trace.u_sdram.plan_band_valid && !u_trace.u_sdram.plan_dump_valid
        && u_trace.u_sdram.refresh_owed == 0)
      idle_cycles++;
  end

  // Register port
  task automatic register_write_word(logic [3:0] address, logic [31:0] value);
    @(negedge clk_engine);
    register_select <= 1'b1;
    register_write <= 1'b1;
    register_address <= address;
    register_write_data <= value;
    @(negedge clk_engine);
    register_select <= 1'b0;
    register_write <= 1'b0;
  endtask

  task automatic register_read_word(logic [3:0] address, output logic [31:0] value);
    @(negedge clk_engine);
    register_select <= 1'b1;
    register_write <= 1'b0;
    register_address <= address;
    #(ENGINE_PERIOD / 4.0);
    value = register_read_data;
    @(negedge clk_engine);
    register_select <= 1'b0;
  endtask

  task automatic read_status(output int state, output logic [31:0] status);
    register_read_word(4'h1, status);
    state = int'(status[2:0]);
  endtask

  task automatic wait_state(int wanted, real timeout_us, string what);
    int state;
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      repeat (50) @(negedge clk_engine);
      read_status(state, status);
    end while (state != wanted && $realtime < limit);
    check(state == wanted, $sformatf("%s: state %0d, expected %0d", what, state, wanted));
  endtask

  task automatic run_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Pulse a trigger source for one engine cycle
  typedef enum int {
    SOURCE_CAPTURE,
    SOURCE_L1_LOST,
    SOURCE_L2_LOST,
    SOURCE_OVERFLOW
  } source_t;

  task automatic pulse(source_t source);
    for (int level = 1; level >= 0; level--) begin
      @(negedge clk_engine);
      case (source)
        SOURCE_CAPTURE: capture_start <= 1'(level);
        SOURCE_L1_LOST: clock_lost[0] <= 1'(level);
        SOURCE_L2_LOST: clock_lost[1] <= 1'(level);
        default:        overflow_event <= 1'(level);
      endcase
    end
  endtask

  // Lose a band's clock during a recording: the samples stop, the clock-loss
  // flag rises 40 cycles later as the bridge watchdog would raise it, and the
  // samples start again some time after it falls. The loss comes after an
  // odd or an even number of samples since the band's last header, so that
  // the gap header has a pad word or none.
  task automatic lose_clock(int band, bit odd, real lost_us);
    int since;
    int latest;
    do begin
      @(posedge clk_engine);
      latest = mark_serial[band][epoch_count[band]];
      since = tapped_value[band].size() - (latest > taken_first[band] ? latest : taken_first[band]);
    end while (since % 2 != int'(odd) || taken_count[band] == 0);
    band_on[band] = 1'b0;
    gap_serial[band].push_back(tapped_value[band].size());
    gap_epoch[band].push_back(epoch_count[band]);
    gap_pad[band].push_back(odd);
    gap_words[band].push_back((since + 1) / 2);
    note($sformatf("clock loss of band %0d after sample %0d, %0d samples since its last header", band,
                   tapped_value[band].size() - 1, since));
    repeat (40) @(negedge clk_engine);
    clock_lost[band] <= 1'b1;
    run_us(lost_us);
    @(negedge clk_engine);
    clock_lost[band] <= 1'b0;
    run_us(5.0);
    band_on[band] = 1'b1;
  endtask

  // Dump port: request, then drain word by word or byte by byte
  task automatic dump_request(int start, int length, output bit accepted, output bit answered,
                              input bit immediate = 1'b0);
    realtime limit;
    if (!immediate)
      @(negedge clk_usb);
    dump_request_valid <= 1'b1;
    dump_address <= 24'(start);
    dump_length <= 25'(length);
    limit = $realtime + 10000.0;
    do @(posedge clk_usb); while (!(dump_request_ready && usb_reset_n) && $realtime < limit);
    @(negedge clk_usb);
    dump_request_valid <= 1'b0;
    limit = $realtime + 10000.0;
    answered = 1'b0;
    accepted = 1'b0;
    while (!answered && $realtime < limit) begin
      @(posedge clk_usb);
      if (dump_response_valid) begin
        answered = 1'b1;
        accepted = dump_response_accepted;
      end
    end
  endtask

  task automatic dump_drain(int length, bit byte_wise, int stall_percent, int stop_after,
                            ref logic [31:0] words[$]);
    int idle;
    int bytes;
    logic [31:0] assembled;
    idle = 0;
    bytes = 0;
    assembled = '0;
    words.delete();
    while (words.size() < length && words.size() < stop_after && idle < 20000) begin
      @(negedge clk_usb);
      dump_take <= 1'b0;
      dump_byte_take <= 1'b0;
      if (dump_valid && $urandom_range(99) >= stall_percent) begin
        idle = 0;
        if (byte_wise) begin
          assembled[8 * bytes +: 8] = dump_byte;
          dump_byte_take <= 1'b1;
          bytes++;
          if (bytes == 4) begin
            words.push_back(assembled);
            bytes = 0;
          end
        end else begin
          words.push_back(dump_data);
          dump_take <= 1'b1;
        end
      end else begin
        idle++;
      end
    end
    @(negedge clk_usb);
    dump_take <= 1'b0;
    dump_byte_take <= 1'b0;
  endtask

  task automatic dump_words(int start, int length, bit byte_wise, ref logic [31:0] words[$], output bit ok);
    bit accepted;
    bit answered;
    dump_request(start, length, accepted, answered);
    ok = answered && accepted;
    check(ok, $sformatf("dump of %0d words from %06h accepted", length, start));
    if (!ok)
      return;
    dump_drain(length, byte_wise, 20, length, words);
    check(words.size() == length, $sformatf("dump delivered %0d of %0d words", words.size(), length));
    repeat (4) @(posedge clk_usb);
    check(!dump_busy && !dump_valid, "dump port idle after the last word");
    ok = words.size() == length;
  endtask

  // Backdoor view of the SDRAM by word address
  function automatic logic [31:0] sdram_word(int address);
    return u_sdram.peek((address >> 9) & 3, address >> 11, address & 511);
  endfunction

  function automatic int compare_backdoor(int start, ref logic [31:0] words[$]);
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < words.size(); index++)
      if (words[index] !== sdram_word((start + index) % MEMORY_WORDS))
        mismatches++;
    return mismatches;
  endfunction

  // Rebuild a band's samples from its ring and check them against the tap
  typedef struct {
    int          kind;
    bit          pad;
    int          epoch;
    int          words;
    bit          complete;
    int          header_offset;
  } segment_t;

  typedef struct {
    int first_after_trigger;
    int trigger_offset;
    int words_after_trigger;
  } parse_result_t;

  task automatic check_band(int band, ref logic [31:0] ring[$], input int stop_offset, input bit wrapped,
                            input int trigger_low, input int trigger_high, input int post_words,
                            input bit expect_trigger, input bit expect_post_stop,
                            output parse_result_t result, input int walk_limit = 0);
    segment_t    segments [$];
    int          position;
    int          remaining;
    int          size;
    bit          format_ok;
    int          mismatches;
    int          mark_errors;
    logic [15:0] samples [$];
    int          events_kind [$];
    int          events_position [$];
    int          events_epoch [$];
    bit          events_pad [$];
    int          events_words [$];
    int          gaps_found;
    int          gap_errors;
    int          base;
    int          leftover;
    int          header_position;
    int          pads;

    size = RING_WORDS[band];
    position = stop_offset;
    remaining = walk_limit > 0 ? walk_limit : wrapped ? size : stop_offset;
    format_ok = 1'b1;
    leftover = 0;
    result.first_after_trigger = -1;
    result.trigger_offset = -1;
    result.words_after_trigger = 0;

    // Walk back from the stop header
    while (remaining > 0) begin
      segment_t    segment;
      logic [31:0] first;
      logic [31:0] second;
      if (remaining < 2) begin
        leftover = remaining;
        break;
      end
      header_position = (position - 2 + size) % size;
      first = ring[header_position];
      second = ring[(position - 1 + size) % size];
      if (first[31:28] != 4'hE || first[24] != 1'(band) || second[31:16] != 16'h0000) begin
        format_ok = 1'b0;
        $display("%t  band %0d: no header at ring offset %0d (%08h %08h)", $realtime, band, header_position,
                 first, second);
        break;
      end
      segment.kind = int'(first[27:26]);
      segment.pad = first[25];
      segment.epoch = int'(second[15:0]);
      segment.header_offset = header_position;
      remaining -= 2;
      segment.complete = int'(first[23:0]) <= remaining;
      segment.words = segment.complete ? int'(first[23:0]) : remaining;
      remaining -= segment.words;
      position = (header_position - segment.words + size) % size;
      segments.push_front(segment);
      if (!wrapped && !segment.complete)
        format_ok = 1'b0;
    end
    check(format_ok, $sformatf("band %0d: header chain parses back from the stop pointer", band));
    check(segments.size() != 0 && segments[segments.size() - 1].kind == 3,
          $sformatf("band %0d: recording ends with a stop header", band));
    if (!format_ok || segments.size() == 0)
      return;

    // Replay the segments oldest first. position is now the oldest word.
    position = (position + leftover) % size;
    foreach (segments[index]) begin
      for (int word = 0; word < segments[index].words; word++) begin
        logic [31:0] value;
        value = ring[position];
        position = (position + 1) % size;
        samples.push_back(value[15:0]);
        if (word == segments[index].words - 1 && segments[index].pad) begin
          if (value[31:16] != 16'h0000)
            format_ok = 1'b0;
        end else begin
          samples.push_back(value[31:16]);
          if (result.trigger_offset >= 0)
            result.words_after_trigger++;
        end
      end
      position = (position + 2) % size;
      events_kind.push_back(segments[index].kind);
      events_position.push_back(samples.size());
      events_epoch.push_back(segments[index].epoch);
      events_pad.push_back(segments[index].pad);
      events_words.push_back(segments[index].complete ? segments[index].words : -1);
      if (segments[index].kind == 2) begin
        result.trigger_offset = segments[index].header_offset;
        result.first_after_trigger = samples.size();
      end
    end
    check(format_ok, $sformatf("band %0d: pad words hold one sample", band));

    // The samples must be the last ones the packer took, in order
    base = taken_last[band] + 1 - samples.size();
    check(!taken_gap[band], $sformatf("band %0d: the packer took a contiguous run", band));
    if (!wrapped)
      check(base == taken_first[band], $sformatf("band %0d: recording starts at sample %0d, took from %0d",
                                                 band, base, taken_first[band]));
    else
      check(base > taken_first[band], $sformatf("band %0d: wrapped ring starts after the first sample", band));
    mismatches = 0;
    foreach (samples[index])
      if (base + index < 0 || base + index >= tapped_value[band].size()
          || samples[index] != tapped_value[band][base + index])
        mismatches++;
    check(mismatches == 0, $sformatf("band %0d: %0d samples rebuilt, %0d differ from the tap",
                                     band, samples.size(), mismatches));

    // Every epoch header sits before its marked sample, and no mark lacks one
    mark_errors = 0;
    foreach (events_kind[index]) begin
      if (events_kind[index] == 1) begin
        if (!mark_serial[band].exists(events_epoch[index])
            || mark_serial[band][events_epoch[index]] != base + events_position[index])
          mark_errors++;
      end
    end
    for (int index = 0; index < samples.size(); index++) begin
      if (base + index >= 0 && base + index < tapped_mark[band].size() && tapped_mark[band][base + index]) begin
        bit found;
        found = 1'b0;
        foreach (events_kind[event_index])
          if (events_kind[event_index] == 1 && events_position[event_index] == index)
            found = 1'b1;
        if (!found)
          mark_errors++;
      end
    end
    check(mark_errors == 0, $sformatf("band %0d: epoch headers match the %0d marks",
                                      band, events_kind.size()));

    // A gap header before the first sample after each clock loss, none elsewhere
    gaps_found = 0;
    gap_errors = 0;
    foreach (events_kind[index])
      if (events_kind[index] == 0) begin
        int serial;
        int due;
        serial = base + events_position[index];
        due = -1;
        foreach (gap_serial[band][gap])
          if (gap_serial[band][gap] == serial)
            due = gap;
        gaps_found++;
        if (due < 0) begin
          gap_errors++;
          $display("%t  band %0d: gap header before sample %0d, where no clock loss ended", $realtime, band, serial);
        end else begin
          int epoch;
          bit pad;
          int words;
          epoch = gap_epoch[band][due] + int'(bad_check == "gap_epoch");
          pad = gap_pad[band][due] ^ (bad_check == "gap_pad");
          words = gap_words[band][due] + int'(bad_check == "gap_count");
          if (events_epoch[index] != epoch || events_pad[index] != pad || events_words[index] != words) begin
            gap_errors++;
            $display("%t  band %0d: gap header before sample %0d carries epoch %0d, pad %0d, %0d words, expected %0d, %0d, %0d",
                     $realtime, band, serial, events_epoch[index], events_pad[index], events_words[index], epoch, pad,
                     words);
          end
        end
      end
    foreach (gap_serial[band][gap])
      if (gap_serial[band][gap] > base && gap_serial[band][gap] <= taken_last[band]) begin
        bit found;
        found = 1'b0;
        foreach (events_kind[index])
          if (events_kind[index] == 0 && base + events_position[index] == gap_serial[band][gap])
            found = 1'b1;
        if (!found) begin
          gap_errors++;
          $display("%t  band %0d: no gap header before sample %0d after a clock loss", $realtime, band,
                   gap_serial[band][gap]);
        end
      end
    check(gap_errors == 0, $sformatf("band %0d: %0d gap headers where the clock losses ended, with epoch, pad and count",
                                     band, gaps_found));

    // Trigger position and post-trigger length
    if (expect_trigger) begin
      int serial;
      serial = base + result.first_after_trigger;
      check(result.first_after_trigger >= 0, $sformatf("band %0d: trigger header present", band));
      check(serial >= trigger_low && serial <= trigger_high,
            $sformatf("band %0d: trigger before sample %0d, pulse between %0d and %0d",
                      band, serial, trigger_low, trigger_high));
      if (expect_post_stop)
        check(result.words_after_trigger == post_words,
              $sformatf("band %0d: %0d whole words after the trigger, POST_LENGTH %0d",
                        band, result.words_after_trigger, post_words));
      else
        check(result.words_after_trigger < post_words,
              $sformatf("band %0d: stopped early, %0d words after the trigger", band, result.words_after_trigger));
    end
    pads = 0;
    foreach (segments[index])
      pads += int'(segments[index].pad);
    if (wrapped)
      note($sformatf("band %0d: %0d samples, %0d headers (%0d after an odd sample) checked, ring wrapped", band,
                     samples.size(), events_kind.size(), pads));
    else
      note($sformatf("band %0d: %0d samples, %0d headers (%0d after an odd sample) checked", band,
                     samples.size(), events_kind.size(), pads));
  endtask

  // Dump a band's ring and check it against the status registers
  task automatic dump_and_check(int band, bit byte_wise, int trigger_low, int trigger_high, int post_words,
                                bit expect_trigger, bit expect_post_stop);
    logic [31:0]   words [$];
    logic [31:0]   stop_register;
    logic [31:0]   trigger_register;
    logic [31:0]   status;
    bit            ok;
    parse_result_t result;
    int            state;
    int            length;

    read_status(state, status);
    register_read_word(4'(4 + band), stop_register);
    register_read_word(4'(6 + band), trigger_register);
    check(int'(stop_register) >= RING_BASE[band] && int'(stop_register) < RING_BASE[band] + RING_WORDS[band],
          $sformatf("band %0d: stop pointer %06h inside the ring", band, stop_register));
    // Dump the whole ring once it has wrapped, otherwise the part written
    length = status[4 + band] ? RING_WORDS[band] : int'(stop_register) - RING_BASE[band];
    note($sformatf("band %0d: dumping %0d words %s", band, length, byte_wise ? "byte-wise" : "word-wise"));
    dump_words(RING_BASE[band], length, byte_wise, words, ok);
    if (!ok)
      return;
    check(compare_backdoor(RING_BASE[band], words) == 0, $sformatf("band %0d: dump equals SDRAM contents", band));
    check_band(band, words, int'(stop_register) - RING_BASE[band], status[4 + band], trigger_low, trigger_high,
               post_words, expect_trigger, expect_post_stop, result);
    if (expect_trigger)
      check(int'(trigger_register) - RING_BASE[band] == result.trigger_offset,
            $sformatf("band %0d: TRACE_TRIGGER %06h points at the trigger header", band, trigger_register));
  endtask

  // Efficiency over a window of full-rate traffic
  longint window_cycles;
  longint window_idle;
  longint window_writes;
  longint window_activates;
  longint window_refreshes;

  task automatic window_open();
    window_cycles = sdram_cycles;
    window_idle = idle_cycles;
    window_writes = u_sdram.writes;
    window_activates = u_sdram.activates;
    window_refreshes = u_sdram.refreshes;
  endtask

  task automatic window_close(string what, real minimum_efficiency);
    real cycles;
    real busy;
    real writes;
    real seconds;
    cycles = real'(sdram_cycles - window_cycles);
    busy = cycles - real'(idle_cycles - window_idle);
    writes = real'(u_sdram.writes - window_writes);
    seconds = cycles * SDRAM_PERIOD * 1.0e-9;
    note($sformatf("%s: %.1f us, %.2f M words/s (%.0f Mb/s), %.1f%% of SDRAM cycles busy", what,
                   seconds * 1.0e6, writes / seconds / 1.0e6, writes * 32.0 / seconds / 1.0e6,
                   100.0 * busy / cycles));
    note($sformatf("%s: %.1f%% of busy cycles carry data, %.0f k ACTIVATE/s, %0d refreshes", what,
                   100.0 * writes / busy, real'(u_sdram.activates - window_activates) / seconds / 1000.0,
                   u_sdram.refreshes - window_refreshes));
    check(writes / busy >= minimum_efficiency,
          $sformatf("%s: efficiency %.1f%% at least %.0f%%", what, 100.0 * writes / busy, 100.0 * minimum_efficiency));
  endtask

  // Start a recording and wait until it runs
  task automatic start_recording(logic [3:0] mask, int post_words);
    clear_taken();
    register_write_word(4'h2, {28'd0, mask});
    register_write_word(4'h3, 32'(post_words));
    register_write_word(4'h0, 32'h1);
    wait_state(STATE_RECORDING, 500.0, "recording started");
  endtask

  task automatic trigger_window(output int low [2]);
    for (int band = 0; band < 2; band++)
      low[band] = tapped_value[band].size() - 1;
  endtask

  task automatic trigger_window_end(output int high [2]);
    repeat (4) @(negedge clk_engine);
    for (int band = 0; band < 2; band++)
      high[band] = tapped_value[band].size();
  endtask

  // Hold one domain's reset for seven of its cycles, starting between edges
  typedef enum int {
    DOMAIN_ENGINE,
    DOMAIN_SDRAM,
    DOMAIN_USB
  } domain_t;

  task automatic reset_domain(domain_t domain);
    real period;
    period = domain == DOMAIN_ENGINE ? ENGINE_PERIOD : domain == DOMAIN_SDRAM ? SDRAM_PERIOD : USB_PERIOD;
    #(period * 0.3);
    for (int level = 0; level < 2; level++) begin
      case (domain)
        DOMAIN_ENGINE: engine_async_reset_n = 1'(level);
        DOMAIN_SDRAM:  sdram_async_reset_n = 1'(level);
        default:       usb_async_reset_n = 1'(level);
      endcase
      if (level == 0)
        #(period * 7.0);
    end
  endtask

  // Register decode: known addresses, read-only ones and unlisted ones
  task automatic register_map_test();
    logic [31:0] value;
    bit          error_seen;
    note("registers: read-back, read-only and unlisted addresses");
    register_write_word(4'h2, 32'hFFFF_FFFF);
    register_read_word(4'h2, value);
    check(value == 32'h0000_000F, $sformatf("TRACE_TRIGGER_MASK reads %08h", value));
    register_write_word(4'h3, 32'hFFFF_FFFF);
    register_read_word(4'h3, value);
    check(value == 32'h00FF_FFFF, $sformatf("TRACE_POST_LENGTH reads %08h", value));
    register_write_word(4'h2, 32'h0);
    for (int address = 0; address < 16; address++) begin
      bit expect_read;
      bit expect_write;
      expect_read = address != 8 && address < 8;
      expect_write = address == 0 || address == 2 || address == 3;
      @(negedge clk_engine);
      register_select <= 1'b1;
      register_write <= 1'b0;
      register_address <= 4'(address);
      #(ENGINE_PERIOD / 4.0);
      error_seen = register_error;
      @(negedge clk_engine);
      register_select <= 1'b0;
      check(error_seen == !expect_read, $sformatf("read of trace register %0d, error %0d", address, error_seen));
      if (address != 0) begin
        register_select <= 1'b1;
        register_write <= 1'b1;
        register_write_data <= 32'h0;
        #(ENGINE_PERIOD / 4.0);
        error_seen = register_error;
        @(negedge clk_engine);
        register_select <= 1'b0;
        register_write <= 1'b0;
        check(error_seen == !expect_write, $sformatf("write of trace register %0d, error %0d", address, error_seen));
      end
    end
  endtask

  // Scenarios
  task automatic scenario_wrap();
    int          low [2];
    int          high [2];
    logic [31:0] status;
    logic [31:0] words [$];
    int          state;
    bit          accepted;
    bit          answered;
    bit          ok;

    note("wrap: both bands at full rate until both rings wrap, trigger on a capture start");
    start_recording(4'b0001, 6000);
    run_us(900.0);
    window_open();
    run_us(2200.0);
    window_close("full rate", 0.70);
    note($sformatf("band FIFOs peaked at %0d (L1) and %0d (L2) entries of 512", max_level[0], max_level[1]));

    note("wrap: a dump request during the recording must be refused");
    dump_request(0, 16, accepted, answered);
    check(answered && !accepted, "dump refused while recording");

    note("wrap: both bands at one sample per engine cycle for 300 us");
    window_open();
    saturate = 1'b1;
    run_us(300.0);
    saturate = 1'b0;
    window_close("saturated", 0.90);
    note($sformatf("band FIFOs peaked at %0d (L1) and %0d (L2) entries of 512", max_level[0], max_level[1]));
    check(max_level[0] < 512 && max_level[1] < 512, "band FIFOs never full");
    run_us(1500.0);

    note("wrap: masked sources must not trigger");
    lose_clock(0, 1'b0, 2.0);
    pulse(SOURCE_OVERFLOW);
    repeat (8) @(negedge clk_engine);
    read_status(state, status);
    check(state == STATE_RECORDING, $sformatf("still recording after masked sources, state %0d", state));

    note("wrap: capture start pulse");
    trigger_window(low);
    pulse(SOURCE_CAPTURE);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 2000.0, "stopped after the post-trigger words");
    read_status(state, status);
    check(status[12:8] == 5'b00010, $sformatf("trigger source %05b is the capture start", status[12:8]));
    check(status[5:4] == 2'b11, "both rings wrapped");
    check(status[7:6] == 2'b00 && !status[3], "no FIFO overflow and not aborted");

    dump_and_check(0, 1'b0, low[0], high[0], 6000, 1'b1, 1'b1);
    dump_and_check(1, 1'b1, low[1], high[1], 6000, 1'b1, 1'b1);

    note("wrap: a dump across the end of the memory");
    dump_words(MEMORY_WORDS - 40, 100, 1'b0, words, ok);
    if (ok)
      check(compare_backdoor(MEMORY_WORDS - 40, words) == 0, "dump wraps from the last word to word 0");
  endtask

  task automatic scenario_clock_loss(int lost);
    int          low [2];
    int          high [2];
    logic [31:0] status;
    int          state;
    int          other;

    other = 1 - lost;
    note($sformatf("clock loss: L%0d stops delivering samples and its clock-loss flag rises", lost + 1));
    start_recording(4'b0110, 4000);
    run_us(1000.0);
    trigger_window(low);
    band_on[lost] = 1'b0;
    pulse(lost == 0 ? SOURCE_L1_LOST : SOURCE_L2_LOST);
    trigger_window_end(high);
    note($sformatf("clock loss: L%0d stops after its post-trigger words, L%0d after the quiet limit",
                   other + 1, lost + 1));
    wait_state(STATE_STOPPED, 2500.0, "stopped with one band quiet");
    band_on[lost] = 1'b1;
    read_status(state, status);
    check(status[12:8] == (lost == 0 ? 5'b00100 : 5'b01000),
          $sformatf("trigger source %05b is the L%0d clock loss", status[12:8], lost + 1));
    check(status[5:4] == 2'b00, "neither ring wrapped");
    dump_and_check(other, 1'b0, low[other], high[other], 4000, 1'b1, 1'b1);
    dump_and_check(lost, 1'b0, low[lost], high[lost], 4000, 1'b1, 1'b0);
  endtask

  // Each band loses its clock once during a recording without its trigger,
  // L1 after an odd number of samples since its last header and L2 after an
  // even number, and the stream resumes behind a gap header
  task automatic scenario_gap();
    int          low [2];
    int          high [2];
    logic [31:0] status;
    int          state;

    note("gap: each band loses its clock once while the trace records");
    start_recording(4'b0000, 2000);
    run_us(1100.0);
    lose_clock(0, 1'b1, 10.0);
    run_us(150.0);
    lose_clock(1, 1'b0, 10.0);
    run_us(150.0);
    read_status(state, status);
    check(state == STATE_RECORDING, $sformatf("still recording after both clock losses, state %0d", state));
    trigger_window(low);
    register_write_word(4'h0, 32'h2);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 1000.0, "stopped after the host trigger");
    read_status(state, status);
    check(status[5:4] == 2'b00, "neither ring wrapped");
    dump_and_check(0, 1'b0, low[0], high[0], 2000, 1'b1, 1'b1);
    dump_and_check(1, 1'b1, low[1], high[1], 2000, 1'b1, 1'b1);
  endtask

  task automatic scenario_engine_reset();
    int          low [2];
    int          high [2];
    logic [31:0] value;
    int          state;

    note("engine reset: reset clk_engine alone in mid-recording");
    start_recording(4'b0000, 3000);
    run_us(700.0);
    fork
      reset_domain(DOMAIN_ENGINE);
      begin
        // A write while the domain is in reset must not land
        @(negedge engine_reset_n);
        register_select <= 1'b1;
        register_write <= 1'b1;
        register_address <= 4'h2;
        register_write_data <= 32'hF;
        @(negedge clk_engine);
        register_select <= 1'b0;
        register_write <= 1'b0;
      end
    join

    // Start in the first cycle after the reset ends
    @(posedge engine_reset_n);
    clear_taken();
    register_select <= 1'b1;
    register_write <= 1'b1;
    register_address <= 4'h0;
    register_write_data <= 32'h1;
    @(posedge clk_engine);
    #0.1;
    register_select <= 1'b0;
    register_write <= 1'b0;
    register_read_word(4'h2, value);
    check(value == 32'h0, "trigger mask written during the reset was ignored");
    register_read_word(4'h3, value);
    check(value == 32'(L2_WORDS / 2), $sformatf("post-trigger length reset to %0d", L2_WORDS / 2));
    read_status(state, value);
    check(state == STATE_STARTING || state == STATE_RECORDING,
          $sformatf("start in the first cycle after the reset taken, state %0d", state));
    wait_state(STATE_RECORDING, 500.0, "recording after the engine reset");
    run_us(600.0);
    note("engine reset: host trigger");
    trigger_window(low);
    register_write_word(4'h0, 32'h2);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 2500.0, "stopped after the host trigger");
    read_status(state, value);
    check(value[12:8] == 5'b00001, $sformatf("trigger source %05b is the host", value[12:8]));
    dump_and_check(0, 1'b1, low[0], high[0], L2_WORDS / 2, 1'b1, 1'b1);
    dump_and_check(1, 1'b0, low[1], high[1], L2_WORDS / 2, 1'b1, 1'b1);
  endtask

  task automatic scenario_sdram_reset();
    int          low [2];
    int          high [2];
    logic [31:0] value;
    logic [31:0] words [$];
    int          state;
    int          errors_before;
    bit          accepted;
    bit          answered;
    int          reference_start;

    note("sdram reset: reset clk_sdram alone in mid-recording");
    start_recording(4'b0001, 5000);
    run_us(800.0);
    errors_before = u_sdram.error_count;
    reset_domain(DOMAIN_SDRAM);
    check(u_sdram.error_count == errors_before, "no SDRAM timing error from the reset itself");

    // Dump request in the first cycle after the reset ends
    @(posedge sdram_reset_n);
    reference_start = MEMORY_WORDS - 256;
    dump_request(reference_start, 512, accepted, answered, 1'b1);
    check(answered && accepted, "dump requested in the first cycle after the reset accepted");
    if (accepted) begin
      dump_drain(512, 1'b0, 0, 512, words);
      check(words.size() == 512 && compare_backdoor(reference_start, words) == 0,
            "SDRAM contents read back after the controller reset");
    end
    read_status(state, value);
    check(state == STATE_IDLE && value[3], $sformatf("recording abandoned and flagged, state %0d", state));
    check(u_sdram.modes >= 2, "controller set the mode register again");

    note("sdram reset: start again and trigger on an overflow flag");
    start_recording(4'b1000, 5000);
    run_us(900.0);
    trigger_window(low);
    pulse(SOURCE_OVERFLOW);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 2500.0, "stopped after the SDRAM reset");
    read_status(state, value);
    check(value[12:8] == 5'b10000, $sformatf("trigger source %05b is the overflow flag", value[12:8]));
    dump_and_check(0, 1'b0, low[0], high[0], 5000, 1'b1, 1'b1);
    dump_and_check(1, 1'b0, low[1], high[1], 5000, 1'b1, 1'b1);
  endtask

  task automatic scenario_usb_reset();
    logic [31:0] words [$];
    bit          accepted;
    bit          answered;
    int          stale;

    note("usb reset: reset clk_usb alone in mid-dump");
    dump_request(RING_BASE[0], RING_WORDS[0], accepted, answered);
    check(answered && accepted, "long dump accepted");
    dump_drain(RING_WORDS[0], 1'b0, 10, 3000, words);
    check(dump_busy, "dump still running when the reset comes");
    check(compare_backdoor(RING_BASE[0], words) == 0, "words before the reset are right");
    reset_domain(DOMAIN_USB);
    stale = 0;
    repeat (2000) begin
      @(posedge clk_usb);
      if (dump_valid || dump_busy)
        stale++;
    end
    check(stale == 0, "no dump words after the usb reset");

    // Ask again in the first cycle after the reset ends, so the request waits for ready
    note("usb reset: dump L1 again, requested in the first cycle after the reset");
    fork
      reset_domain(DOMAIN_USB);
      begin
        @(posedge usb_reset_n);
        dump_request(RING_BASE[0], RING_WORDS[0], accepted, answered, 1'b1);
      end
    join
    check(answered && accepted, "dump requested in the first cycle after the usb reset accepted");
    if (accepted) begin
      logic [31:0]   status;
      logic [31:0]   stop_register;
      int            state;
      parse_result_t result;
      dump_drain(RING_WORDS[0], 1'b0, 10, RING_WORDS[0], words);
      check(words.size() == RING_WORDS[0] && compare_backdoor(RING_BASE[0], words) == 0,
            "L1 ring dumped again after the usb reset");
      read_status(state, status);
      register_read_word(4'h4, stop_register);
      check_band(0, words, int'(stop_register) - RING_BASE[0], status[4], 0, 0, 0, 1'b0, 1'b0, result);
    end
  endtask

  task automatic scenario_dump_then_stop();
    logic [31:0] words [$];
    logic [31:0] status;
    bit          accepted;
    bit          answered;
    int          state;

    note("dump: a zero-length dump is accepted and delivers nothing");
    dump_request(0, 0, accepted, answered);
    check(answered && accepted, "zero-length dump accepted");
    repeat (20) @(posedge clk_usb);
    check(!dump_busy && !dump_valid, "zero-length dump delivers no word");

    note("dump: a start during a dump waits for the dump to end");
    dump_request(RING_BASE[1], 6000, accepted, answered);
    check(answered && accepted, "dump before the start accepted");
    clear_taken();
    register_write_word(4'h2, 32'h0);
    register_write_word(4'h3, 32'h00FF_FFFF);
    register_write_word(4'h0, 32'h1);
    dump_drain(6000, 1'b1, 50, 3000, words);
    read_status(state, status);
    check(state == STATE_STARTING && dump_busy, $sformatf("recording waits for the dump, state %0d", state));
    dump_drain(3000, 1'b1, 0, 3000, words);
    check(compare_backdoor(RING_BASE[1] + 3000, words) == 0, "rest of the dump is right");
    wait_state(STATE_RECORDING, 100.0, "recording once the dump ended");

    note("dump: the host stop command ends the recording without a trigger");
    run_us(500.0);
    register_write_word(4'h0, 32'h4);
    wait_state(STATE_STOPPED, 100.0, "stopped by the host");
    read_status(state, status);
    check(status[12:8] == 5'b00000, "no trigger source after a host stop");
    dump_and_check(0, 1'b0, 0, 0, 0, 1'b0, 1'b0);
    dump_and_check(1, 1'b1, 0, 0, 0, 1'b0, 1'b0);
  endtask

  // Move a band's write pointer close to the end of its ring, so that the
  // full-size ring wraps within microseconds. A forced pointer holds only
  // while it is forced, so the force spans the last WRITE of one of the
  // band's bursts, which then loads the moved pointer plus one. That WRITE
  // keeps its column and row, so the word it stores is valid at the old
  // address and the moved address itself is never written.
  task automatic move_pointer(int band, output int moved);
    logic [1:0][ADDRESS_WIDTH-1:0] pointer;
    do @(negedge clk_sdram);
    while (!(u_trace.u_sdram.state == 5 && u_trace.u_sdram.burst_band == 1'(band) && u_trace.u_sdram.burst_left == 1
             && u_trace.u_sdram.write_strobe));
    pointer = u_trace.u_sdram.band_pointer;
    moved = RING_BASE[band] + RING_WORDS[band] - 6 * 512 + int'(pointer[band][8:0]);
    pointer[band] = ADDRESS_WIDTH'(moved);
    force u_trace.u_sdram.band_pointer = pointer;
    @(posedge clk_sdram);
    #0.1;
    release u_trace.u_sdram.band_pointer;
    check(int'(u_trace.u_sdram.band_pointer[band]) == moved + 1,
          $sformatf("band %0d: write pointer moved to %06h", band, moved + 1));
    moved++;
  endtask

  task automatic scenario_boundary();
    int            moved [2];
    int            low [2];
    int            high [2];
    logic [31:0]   status;
    logic [31:0]   stop_register;
    logic [31:0]   part [$];
    logic [31:0]   ring [$];
    int            state;
    int            written;
    bit            ok;
    parse_result_t result;

    note("boundary: both full-size rings wrap at their last word");
    start_recording(4'b0000, 3000);
    run_us(40.0);
    move_pointer(0, moved[0]);
    move_pointer(1, moved[1]);
    run_us(400.0);
    trigger_window(low);
    register_write_word(4'h0, 32'h2);
    trigger_window_end(high);
    wait_state(STATE_STOPPED, 1000.0, "stopped after the host trigger");
    read_status(state, status);
    check(status[5:4] == 2'b11, $sformatf("both rings wrapped, status %08h", status));

    // Dump from the moved pointer to the ring end, then from the ring start to the stop pointer
    for (int band = 0; band < 2; band++) begin
      register_read_word(4'(4 + band), stop_register);
      written = int'(stop_register) - RING_BASE[band] + RING_BASE[band] + RING_WORDS[band] - moved[band];
      note($sformatf("band %0d: %0d words from %06h through the ring end to the stop pointer %06h", band,
                     written, moved[band], stop_register));
      check(int'(stop_register) > RING_BASE[band] && int'(stop_register) < moved[band],
            $sformatf("band %0d: stop pointer %06h past the ring start", band, stop_register));
      ring.delete();
      for (int index = 0; index < RING_WORDS[band]; index++)
        ring.push_back(32'h0);
      dump_words(moved[band], RING_BASE[band] + RING_WORDS[band] - moved[band], 1'b0, part, ok);
      if (!ok)
        return;
      check(compare_backdoor(moved[band], part) == 0, $sformatf("band %0d: ring end dump equals SDRAM contents", band));
      foreach (part[index])
        ring[moved[band] - RING_BASE[band] + index] = part[index];
      dump_words(RING_BASE[band], int'(stop_register) - RING_BASE[band], 1'b1, part, ok);
      if (!ok)
        return;
      check(compare_backdoor(RING_BASE[band], part) == 0, $sformatf("band %0d: ring start dump equals SDRAM contents", band));
      foreach (part[index])
        ring[index] = part[index];
      check(u_sdram.peek(((RING_BASE[band] + RING_WORDS[band] - 1) >> 9) & 3, (RING_BASE[band] + RING_WORDS[band] - 1) >> 11,
                         (RING_BASE[band] + RING_WORDS[band] - 1) & 511) == ring[RING_WORDS[band] - 1],
            $sformatf("band %0d: last ring word %06h written", band, RING_BASE[band] + RING_WORDS[band] - 1));
      check_band(band, ring, int'(stop_register) - RING_BASE[band], 1'b1, low[band], high[band], 3000, 1'b1, 1'b1,
                 result, written);
    end
  endtask

  initial begin
    string scenario;
    $timeformat(-6, 2, " us", 12);
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "full";
    $display("tb_trace: ROWS %0d, CAS latency %0d, scenario %s", ROWS, CAS_LATENCY, scenario);
    clear_taken();

    // Release every domain, then wait for the SDRAM to be set up
    #(100.0);
    engine_async_reset_n = 1'b1;
    sdram_async_reset_n = 1'b1;
    usb_async_reset_n = 1'b1;
    band_on[0] = 1'b1;
    band_on[1] = 1'b1;
    begin
      logic [31:0] status;
      int state;
      realtime limit;
      limit = 400000.0;
      do begin
        run_us(10.0);
        read_status(state, status);
      end while (!status[16] && $realtime < limit);
      check(status[16], "SDRAM set up after the power-up wait");
      note("SDRAM ready");
    end
    register_map_test();

    if (scenario == "full") begin
      scenario_wrap();
      scenario_gap();
      scenario_clock_loss(1);
      scenario_engine_reset();
      scenario_sdram_reset();
      scenario_usb_reset();
      scenario_dump_then_stop();
    end else if (scenario == "boundary") begin
      scenario_boundary();
    end else if (scenario == "gap") begin
      scenario_gap();
    end else begin
      scenario_clock_loss(0);
      scenario_sdram_reset();
      if (ROWS == 8192)
        scenario_boundary();
    end

    check(u_sdram.error_count == 0, $sformatf("SDRAM model found %0d errors", u_sdram.error_count));
    check(overflow_cycles == 0, "no band FIFO overflow");
    check(short_bursts == 0, $sformatf("%0d write bursts found their FIFO empty", short_bursts));
    check(early_accesses == 0, "no dump request accepted during a reset");
    note($sformatf("SDRAM commands: %0d ACTIVATE, %0d WRITE, %0d READ, %0d REFRESH, %0d MODE",
                   u_sdram.activates, u_sdram.writes, u_sdram.reads, u_sdram.refreshes, u_sdram.modes));
    $display("tb_trace: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_trace: FAILED");
    $finish;
  end

endmodule
