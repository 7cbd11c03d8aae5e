// Trace tests

  localparam logic [11:0] ADDRESS_TRACE_CONTROL      = 12'h050;
  localparam logic [11:0] ADDRESS_TRACE_STATUS       = 12'h051;
  localparam logic [11:0] ADDRESS_TRACE_TRIGGER_MASK = 12'h052;
  localparam logic [11:0] ADDRESS_TRACE_POST_LENGTH  = 12'h053;
  localparam logic [11:0] ADDRESS_TRACE_STOP_L1      = 12'h054;
  localparam logic [11:0] ADDRESS_TRACE_TRIGGER_L1   = 12'h056;
  localparam logic [7:0]  DUMP_NOT_READY             = 8'h04;
  localparam logic [7:0]  DUMP_ABORTED               = 8'h07;

  localparam int TRACE_IDLE      = 0;
  localparam int TRACE_STARTING  = 1;
  localparam int TRACE_RECORDING = 2;
  localparam int TRACE_TRIGGERED = 3;
  localparam int TRACE_STOPPED   = 5;

  localparam int     TRACE_MEMORY_WORDS = TRACE_ROWS * 2048;
  localparam longint TRACE_RING_BASE [2] = '{0, longint'(TRACE_MEMORY_WORDS / 64 * 36)};
  localparam longint TRACE_RING_WORDS [2] = '{longint'(TRACE_MEMORY_WORDS / 64 * 36),
                                              longint'(TRACE_MEMORY_WORDS / 64 * 28)};
  localparam longint EPOCH_SAMPLES [2] = '{36000, 28000};

  // Trigger sources in the order of TRACE_STATUS[12:8]
  typedef enum int {
    SOURCE_HOST,
    SOURCE_CAPTURE,
    SOURCE_L1_LOST,
    SOURCE_L2_LOST,
    SOURCE_OVERFLOW
  } trace_source_t;

  function automatic string band_name(input int band);
    return band == BAND_L1 ? "L1" : "L2";
  endfunction

  // Front-end sample of an absolute number, as the model sends it. The model
  // repeats its sample memory every FE_SAMPLE_WORDS samples, which only the
  // long recordings reach.
  int trace_offset [2] = '{0, 0};

  function automatic logic [15:0] trace_sample(input int band, input longint index);
    longint word = index - longint'(trace_offset[band]);
    if (word < 0)
      return 16'h0000;
    word = word % longint'(FE_SAMPLE_WORDS);
    return band == BAND_L1 ? fe_l1.samples[int'(word)] : fe_l2.samples[int'(word)];
  endfunction

  // Restart epoch of both bands after start-up, which the epoch headers carry
  int trace_restart [2] = '{2, 2};

  // +TRACE_BAD=name,name makes the named checks expect a wrong value, to show that they can fail
  string trace_bad = "";

  initial
    void'($value$plusargs("TRACE_BAD=%s", trace_bad));

  function automatic bit bad(input string name);
    string list = {",", trace_bad, ","};
    string item = {",", name, ","};
    for (int at = 0; at + item.len() <= list.len(); at++)
      if (list.substr(at, at + item.len() - 1) == item)
        return 1'b1;
    return 1'b0;
  endfunction

  // Follow the samples that the speed bridges deliver to the trace. Each
  // epoch mark gives the absolute number of its sample, 36,000 e or
  // 28,000 e, and later samples count on from it.
  longint     tap_last [2] = '{-1, -1};
  bit         source_armed [5] = '{default: 1'b0};
  bit         source_seen [5] = '{default: 1'b0};
  longint     source_low [5][2];
  longint     source_high [5][2];
  int         source_cycles [5] = '{default: -1};
  logic [4:0] source_previous = '0;

  // A clock loss while the trace records. The samples that a band delivers
  // after it are numbered at its next epoch mark.
  int     losses [2] = '{0, 0};
  longint lost_last [2] = '{-1, -1};
  longint resumed_first [2] = '{-1, -1};
  longint resumed_count [2] = '{0, 0};
  bit     loss_open [2] = '{1'b0, 1'b0};

  function automatic void clear_losses();
    losses = '{0, 0};
    lost_last = '{-1, -1};
    resumed_first = '{-1, -1};
    resumed_count = '{0, 0};
    loss_open = '{1'b0, 1'b0};
  endfunction

  always @(posedge dut.clk_engine) begin
    logic [4:0] level;
    logic [4:0] rise;

    // Find trigger sources at the trace's own ports. Only a recording trace takes them.
    level = {dut.u_trace.overflow_event === 1'b1, dut.u_trace.clock_lost[1] === 1'b1,
             dut.u_trace.clock_lost[0] === 1'b1, dut.u_trace.capture_start === 1'b1, 1'b0};
    rise = level & ~source_previous;
    source_previous = level;

    // Note each clock loss of a recording trace
    for (int band = 0; band < 2; band++)
      if (rise[SOURCE_L1_LOST + band] && (dut.u_trace.state === 3'(TRACE_RECORDING)
                                          || dut.u_trace.state === 3'(TRACE_TRIGGERED))) begin
        losses[band]++;
        lost_last[band] = tap_last[band];
        resumed_first[band] = -1;
        resumed_count[band] = 0;
        loss_open[band] = 1'b1;
      end
    rise[SOURCE_HOST] = dut.u_trace.register_select === 1'b1 && dut.u_trace.register_write === 1'b1
                        && dut.u_trace.register_address == 4'd0 && dut.u_trace.register_write_data[1] === 1'b1;
    for (int source = 0; source < 5; source++) begin
      if (source_armed[source] && rise[source] && dut.u_trace.state === 3'(TRACE_RECORDING)) begin
        source_armed[source] = 1'b0;
        source_seen[source] = 1'b1;
        source_cycles[source] = 0;
        source_low[source] = tap_last;
      end
    end

    // Count the samples of this cycle
    for (int band = 0; band < 2; band++)
      if (dut.sample_valid[band] === 1'b1) begin
        if (dut.sample_epoch[band] === 1'b1) begin
          tap_last[band] = longint'(dut.sample_epoch_number[band]) * EPOCH_SAMPLES[band];
          if (loss_open[band])
            resumed_first[band] = tap_last[band] - resumed_count[band];
          loss_open[band] = 1'b0;
        end else begin
          if (tap_last[band] >= 0)
            tap_last[band]++;
          if (loss_open[band] && resumed_count[band] == 0)
            note($sformatf("%s delivers again after its clock loss, clock_lost %0d", band_name(band),
                           dut.u_trace.clock_lost[band]));
          if (loss_open[band])
            resumed_count[band]++;
        end
      end

    // Close each window three cycles after its source
    for (int source = 0; source < 5; source++)
      if (source_cycles[source] >= 0) begin
        if (source_cycles[source] == 3) begin
          source_high[source] = tap_last;
          source_cycles[source] = -1;
        end else begin
          source_cycles[source]++;
        end
      end
  end

  task automatic arm_source(input trace_source_t source);
    source_seen[source] = 1'b0;
    source_armed[source] = 1'b1;
  endtask

  // Register accesses of the trace tests, all made by one process, because the
  // simulator inlines read_ok and write_ok at each of their calls
  bit          access_busy = 1'b0;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;

  initial begin
    forever begin
      wait (access_busy);
      if (access_write)
        write_ok(access_address, access_data);
      else
        read_ok(access_address, access_data);
      access_busy = 1'b0;
    end
  end

  task automatic trace_read(input logic [11:0] address, output logic [31:0] data);
    wait (!access_busy);
    access_write = 1'b0;
    access_address = address;
    access_busy = 1'b1;
    wait (!access_busy);
    data = access_data;
  endtask

  task automatic trace_write(input logic [11:0] address, input logic [31:0] data);
    wait (!access_busy);
    access_write = 1'b1;
    access_address = address;
    access_data = data;
    access_busy = 1'b1;
    wait (!access_busy);
  endtask

  // Registers
  task automatic trace_status(output logic [31:0] status);
    trace_read(ADDRESS_TRACE_STATUS, status);
  endtask

  task automatic wait_trace_state(input int state, input realtime limit, input string what);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      trace_status(status);
      if (int'(status[2:0]) == state)
        break;
      if ($realtime - start > limit)
        abort_run($sformatf("%s: trace state %0d after %0.0f us (TRACE_STATUS 0x%08x), expected %0d", what,
                            status[2:0], limit / 1us, status, state));
      #(10us);
    end
  endtask

  // A recording with a hardware trigger can stop before the next poll
  task automatic wait_trace_past_start(input realtime limit);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      trace_status(status);
      if (int'(status[2:0]) >= TRACE_RECORDING)
        break;
      if ($realtime - start > limit)
        abort_run($sformatf("start: trace state %0d after %0.0f us (TRACE_STATUS 0x%08x)", status[2:0],
                            limit / 1us, status));
      #(10us);
    end
  endtask

  task automatic wait_sdram_ready();
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      trace_status(status);
      if (status[16] || $realtime - start > 400us)
        break;
      #(10us);
    end
    check(status[16], "SDRAM set up", $sformatf("TRACE_STATUS 0x%08x", status));
  endtask

  // Start a recording with a trigger mask and a post-trigger length
  task automatic trace_start(input logic [3:0] mask, input int post_words);
    clear_losses();
    trace_write(ADDRESS_TRACE_TRIGGER_MASK, 32'(mask));
    trace_write(ADDRESS_TRACE_POST_LENGTH, 32'(post_words));
    trace_write(ADDRESS_TRACE_CONTROL, 32'h1);
    wait_trace_past_start(100us);
    note($sformatf("recording, trigger mask %04b, %0d words after the trigger", mask, post_words));
  endtask

  task automatic trace_host_trigger();
    arm_source(SOURCE_HOST);
    trace_write(ADDRESS_TRACE_CONTROL, 32'h2);
    note("host trigger");
  endtask

  // SDRAM contents through the model's backdoor
  function automatic logic [31:0] memory_word(input longint address);
    longint wrapped = address % TRACE_MEMORY_WORDS;
    return sdram.peek(int'(wrapped[10:9]), int'(wrapped >> 11), int'(wrapped[8:0]));
  endfunction

  // TRACE_DUMP over the USB FIFO. The host side must not be used by another
  // process meanwhile, because this exchange bypasses its queue.
  int dump_words_received = 0;

  function automatic void dump_request(input longint start, input longint length, ref logic [7:0] bytes[$]);
    logic [31:0] start_word = 32'(start);
    logic [31:0] length_word = 32'(length);
    bytes.push_back(HOST_REQUEST_SYNC);
    bytes.push_back(HOST_TRACE_DUMP);
    for (int b = 0; b < 4; b++)
      bytes.push_back(start_word[8*b +: 8]);
    for (int b = 0; b < 4; b++)
      bytes.push_back(length_word[8*b +: 8]);
  endfunction

  task automatic dump_response_body(input longint length, output logic [7:0] first_status,
                               output logic [7:0] second_status, output logic [31:0] words[$]);
    logic [7:0]  value;
    logic [31:0] word;
    host_what = $sformatf("TRACE_DUMP of %0d words", length);
    words.delete();
    dump_words_received = 0;
    usb_receive(value);
    if (value != HOST_RESPONSE_SYNC)
      abort_run($sformatf("%s: response sync 0x%02x", host_what, value));
    usb_receive(value);
    if (value != HOST_TRACE_DUMP)
      abort_run($sformatf("%s: response command 0x%02x", host_what, value));
    usb_receive(first_status);
    second_status = 8'hFF;
    if (first_status != STATUS_OK)
      return;
    for (longint k = 0; k < length; k++) begin
      for (int b = 0; b < 4; b++) begin
        usb_receive(value);
        word[8*b +: 8] = value;
      end
      words.push_back(word);
      dump_words_received++;
    end
    usb_receive(second_status);
  endtask

  // Send request bytes that begin with a TRACE_DUMP, clearing the count of its words first
  task automatic send_dump_bytes(input logic [7:0] bytes[$]);
    wait (!host_busy);
    dump_words_received = 0;
    usb.send_bytes(bytes);
  endtask

  task automatic trace_dump(input longint start, input longint length, output logic [7:0] first_status,
                            output logic [7:0] second_status, output logic [31:0] words[$]);
    logic [7:0] bytes[$];
    dump_request(start, length, bytes);
    send_dump_bytes(bytes);
    dump_response_body(length, first_status, second_status, words);
  endtask

  // Count dumped words that differ from the SDRAM
  function automatic int memory_mismatches(input longint start, ref logic [31:0] words[$]);
    int mismatches = 0;
    foreach (words[k])
      if (words[k] !== memory_word(start + k))
        mismatches++;
    return mismatches;
  endfunction

  // Dump a range that must come back whole and equal to the SDRAM
  task automatic dump_checked(input longint start, input longint length, input string what,
                              output logic [31:0] words[$]);
    logic [7:0] first_status, second_status;
    int mismatches;
    trace_dump(start, length, first_status, second_status, words);
    if (first_status != STATUS_OK || second_status != STATUS_OK)
      abort_run($sformatf("%s: TRACE_DUMP of %0d words from 0x%06x answered status %0d, then %0d", what, length,
                          start, first_status, second_status));
    mismatches = memory_mismatches(start, words);
    check(mismatches == 0, $sformatf("%s: %0d dumped words equal the SDRAM", what, length),
          $sformatf("%0d differ", mismatches));
  endtask

  // The last span words of a band's ring, ending at the stop pointer
  task automatic fetch_tail(input int band, input longint stop, input longint span,
                            output logic [31:0] tail[$], output longint start);
    logic [31:0] words[$];
    longint base = TRACE_RING_BASE[band];
    longint size = TRACE_RING_WORDS[band];
    start = stop - span < base ? stop - span + size : stop - span;
    tail.delete();
    if (start + span <= base + size) begin
      dump_checked(start, span, $sformatf("%s ring", band_name(band)), words);
      tail = words;
    end else begin
      dump_checked(start, base + size - start, $sformatf("%s ring end", band_name(band)), words);
      tail = words;
      dump_checked(base, stop - base, $sformatf("%s ring start", band_name(band)), words);
      foreach (words[k])
        tail.push_back(words[k]);
    end
  endtask

  // What a band's stream must show. gaps counts the gaps that no header
  // marks. An open end is a window that ends at an epoch header instead of
  // the stop header.
  typedef struct {
    longint span;
    bit     whole;
    int     gaps;
    int     gap_headers;
    bit     triggered;
    trace_source_t source;
    longint post_words;
    bit     quiet_stop;
    bit     open_end;
    int     restart_after;
  } expect_t;

  typedef struct {
    int     mismatches;
    longint samples;
    int     epoch_headers;
    int     gaps;
    longint first_sample;
    longint last_sample;
    longint trigger_offset;
    longint after_trigger;
    longint first_after_trigger;
    longint resumed_at;
    longint resumed_mark;
    int     triggers;
    int     gap_headers;
    longint gap_before;
    longint gap_after;
    longint gap_mark;
    int     gap_epoch;
    bit     gap_pad;
    longint gap_count;
    longint gap_previous_first;
    logic [15:0] gap_high;
  } stream_t;

  localparam stream_t STREAM_EMPTY = '{mismatches: 0, samples: 0, epoch_headers: 0, gaps: 0, first_sample: -1,
                                       last_sample: -1, trigger_offset: -1, after_trigger: 0,
                                       first_after_trigger: -1, resumed_at: -1, resumed_mark: -1, triggers: 0,
                                       gap_headers: 0, gap_before: -1, gap_after: -1, gap_mark: -1, gap_epoch: -1,
                                       gap_pad: 1'b0, gap_count: -1, gap_previous_first: -1,
                                       gap_high: '0};

  typedef struct {
    int     kind;
    bit     pad;
    int     epoch;
    longint count;
    longint first;
    longint words;
    bit     complete;
    logic [15:0] high;
  } segment_t;

  localparam int KIND_GAP     = 0;
  localparam int KIND_EPOCH   = 1;
  localparam int KIND_TRIGGER = 2;
  localparam int KIND_STOP    = 3;

  // Find where a run of samples starts in the front-end stream, -1 if nowhere
  function automatic longint find_run(input int band, ref logic [15:0] samples[$], input longint first,
                                      input longint length);
    longint size = band == BAND_L1 ? longint'(l1_samples.size()) : longint'(l2_samples.size());
    longint found = -1;
    int match_count = 0;
    for (longint start = 0; start + length <= size; start++) begin
      bit same = 1'b1;
      for (longint k = 0; k < length && same; k++)
        same = samples[first + k] == trace_sample(band, start + k);
      if (same) begin
        if (match_count == 0)
          found = start;
        match_count++;
      end
    end
    return match_count == 1 ? found : -1;
  endfunction

  // Walk the header chain back from the stop pointer and unpack the samples, oldest first
  task automatic unpack_stream(input int band, ref logic [31:0] tail[$], input bit whole, input bit open_end,
                               ref segment_t segments[$], ref logic [15:0] samples[$], ref int header_at[$],
                               output bit chain_ok, ref stream_t result);
    string  name = band_name(band);
    longint position = tail.size();
    bit     pads_ok = 1'b1;
    int     triggers = 0;
    string  detail = "";
    string  newest = "stop header";
    if (open_end)
      newest = "last epoch header";
    chain_ok = 1'b1;
    segments.delete();
    samples.delete();
    header_at.delete();
    while (position >= 2) begin
      segment_t    segment;
      logic [31:0] word_a = tail[position - 2];
      logic [31:0] word_b = tail[position - 1];
      if (word_a[31:28] != 4'hE || word_a[24] != 1'(band) || (word_a[27] && word_b[31:16] != 16'h0)) begin
        chain_ok = 1'b0;
        detail = $sformatf("no header at tail offset %0d (%08x %08x)", position - 2, word_a, word_b);
        break;
      end
      segment.kind = int'(word_a[27:26]);
      segment.pad = word_a[25];
      segment.epoch = int'(word_b[15:0]);
      segment.high = word_b[31:16];
      segment.count = longint'(word_a[23:0]);
      segment.complete = segment.count <= position - 2;
      segment.words = segment.complete ? segment.count : position - 2;
      segment.first = position - 2 - segment.words;
      segments.push_front(segment);
      position = segment.first;
    end
    if (chain_ok && whole && (position != 0 || !segments[0].complete)) begin
      chain_ok = 1'b0;
      detail = $sformatf("the oldest header does not reach the ring start (%0d words left)", position);
    end
    if (chain_ok && (segments.size() == 0
                     || segments[segments.size() - 1].kind != (open_end ? KIND_EPOCH : KIND_STOP))) begin
      chain_ok = 1'b0;
      detail = {"the newest header is not ", newest};
    end
    check(chain_ok, $sformatf("%s header chain from the %s", name, newest), detail);
    if (!chain_ok)
      return;

    foreach (segments[index]) begin
      for (longint word = 0; word < segments[index].words; word++) begin
        logic [31:0] value = tail[segments[index].first + word];
        samples.push_back(value[15:0]);
        if (word == segments[index].words - 1 && segments[index].pad) begin
          if (value[31:16] != 16'h0)
            pads_ok = 1'b0;
        end else begin
          samples.push_back(value[31:16]);
          if (triggers != 0)
            result.after_trigger++;
        end
      end
      header_at.push_back(samples.size());
      if (segments[index].kind == KIND_TRIGGER) begin
        triggers++;
        result.trigger_offset = segments[index].first + segments[index].words;
        result.first_after_trigger = samples.size();
      end
    end
    result.triggers = triggers;
    check(pads_ok, $sformatf("%s pad words hold one sample", name), "a pad word has a second sample");
  endtask

  // Rebuild a band's samples from the tail of its ring and compare each with
  // what its front end sent
  task automatic check_stream_body(input int band, ref logic [31:0] tail[$], input expect_t expect_band,
                                   output stream_t result);
    string       name = band_name(band);
    segment_t    segments[$];
    logic [15:0] samples[$];
    longint      absolute[$];
    int          header_at[$];
    bit          chain_ok;
    bit          epochs_ok = 1'b1;
    int          triggers;

    result = STREAM_EMPTY;
    unpack_stream(band, tail, expect_band.whole, expect_band.open_end, segments, samples, header_at, chain_ok,
                  result);
    if (!chain_ok)
      return;
    triggers = result.triggers;

    // Number the samples run by run, a run lying between two epoch or gap
    // headers. A run counts on from the epoch header before it and back from
    // the one after it. Where the two disagree, the samples that neither
    // numbering explains are a gap that no header marks, and the run must
    // split into a part that counts on and a part that counts back. A run
    // after a gap header only counts back. The run ahead of the first epoch
    // header counts on from where its first samples lie in the front-end
    // stream, and so does a run between a gap header and the end.
    for (int k = 0; k < samples.size(); k++)
      absolute.push_back(-1);
    begin
      int     starts[$];
      longint marks[$];
      starts.push_back(0);
      marks.push_back(-1);
      foreach (segments[index])
        if (segments[index].kind == KIND_EPOCH) begin
          result.epoch_headers++;
          starts.push_back(header_at[index]);
          marks.push_back(longint'(segments[index].epoch) * EPOCH_SAMPLES[band]);
        end else if (segments[index].kind == KIND_GAP) begin
          starts.push_back(header_at[index]);
          marks.push_back(-2);
        end
      starts.push_back(samples.size());
      for (int run = 0; run + 1 < starts.size(); run++) begin
        int     first = starts[run];
        int     last = starts[run + 1];
        longint on = marks[run] >= 0 ? marks[run] : -1;
        longint back = run + 1 < marks.size() && marks[run + 1] >= 0 ? marks[run + 1] - (last - first) : -1;
        int     on_end = first;
        int     back_start = last;
        if (first == last)
          continue;
        if (on < 0 && back >= 0 && samples[first] == trace_sample(band, back))
          on = back;
        if (on < 0)
          on = find_run(band, samples, first, last - first < 64 ? last - first : 64);
        if (on >= 0)
          while (on_end < last && samples[on_end] == trace_sample(band, on + (on_end - first)))
            on_end++;
        if (back >= 0 && on_end < last)
          while (back_start > on_end && samples[back_start - 1] == trace_sample(band, back + (back_start - 1 - first)))
            back_start--;
        for (int k = first; k < last; k++)
          absolute[k] = k < on_end || back < 0 ? on + (k - first) : back + (k - first);
        if (on_end >= back_start && (on_end < last || (back >= 0 && on != back))) begin
          result.gaps++;
          result.resumed_at = on_end < last ? back + (on_end - first) : back + (last - first);
          result.resumed_mark = back + (last - first);
          note($sformatf("%s stream resumes at sample %0d after sample %0d", name, result.resumed_at,
                         on_end > first ? on + (on_end - 1 - first) : -1));
        end
      end
    end

    // Compare every sample with the front end
    foreach (samples[k]) begin
      if (absolute[k] < 0 || samples[k] !== trace_sample(band, absolute[k])) begin
        if (result.mismatches < 3)
          note($sformatf("%s sample %0d of the dump is %04x, front-end sample %0d is %04x", name, k, samples[k],
                         absolute[k], trace_sample(band, absolute[k])));
        result.mismatches++;
      end
    end
    result.samples = samples.size();
    if (samples.size() != 0) begin
      result.first_sample = absolute[0];
      result.last_sample = absolute[samples.size() - 1];
    end
    check(samples.size() != 0 && result.mismatches == 0,
          $sformatf("%s %0d samples equal the front end's, samples %0d to %0d", name, samples.size(),
                    result.first_sample, result.last_sample),
          $sformatf("%0d differ", result.mismatches));
    check(result.gaps == expect_band.gaps, $sformatf("%s stream has %0d unmarked gaps", name, expect_band.gaps),
          $sformatf("%0d unmarked gaps", result.gaps));

    // Gap headers, with the samples around the last one
    foreach (segments[index])
      if (segments[index].kind == KIND_GAP) begin
        int at = header_at[index];
        result.gap_headers++;
        result.gap_before = at > 0 ? absolute[at - 1] : -1;
        result.gap_after = at < samples.size() ? absolute[at] : -1;
        result.gap_epoch = segments[index].epoch;
        result.gap_pad = segments[index].pad;
        result.gap_high = segments[index].high;
        result.gap_count = segments[index].complete && index > 0 ? segments[index].count : -1;
        result.gap_previous_first = index > 0 && header_at[index - 1] < samples.size()
                                    ? absolute[header_at[index - 1]] : -1;
        result.gap_mark = -1;
        for (int later = index + 1; later < segments.size() && result.gap_mark < 0; later++)
          if (segments[later].kind == KIND_EPOCH)
            result.gap_mark = longint'(segments[later].epoch) * EPOCH_SAMPLES[band];
        note($sformatf("%s gap header between samples %0d and %0d, epoch %0d, pad %0d, %0d words after the header before",
                       name, result.gap_before, result.gap_after, result.gap_epoch, result.gap_pad,
                       segments[index].count));
      end
    check(result.gap_headers == expect_band.gap_headers,
          $sformatf("%s stream has %0d gap headers", name, expect_band.gap_headers),
          $sformatf("%0d gap headers", result.gap_headers));

    // Trigger, stop and gap headers carry the epoch of the latest mark. A
    // stream that ends running has its stop header at the check of the mark
    // after its last sample.
    foreach (segments[index])
      if (segments[index].kind != KIND_EPOCH && header_at[index] > 0) begin
        longint latest = absolute[header_at[index] - 1] / EPOCH_SAMPLES[band];
        if (segments[index].kind == KIND_STOP && !(index > 0 && segments[index - 1].kind == KIND_GAP
                                                   && segments[index].words == 0))
          latest += 1 + longint'(bad("stop_epoch"));
        if (longint'(segments[index].epoch) != latest) begin
          epochs_ok = 1'b0;
          note($sformatf("%s header of type %0d carries epoch %0d after sample %0d", name, segments[index].kind,
                         segments[index].epoch, absolute[header_at[index] - 1]));
        end
      end
    check(epochs_ok, $sformatf("%s trigger, stop and gap headers carry the latest epoch", name), "see above");

    // Epoch headers carry R and are indexed while the band runs. After a gap
    // header they are not indexed until the restart mark.
    begin
      int  gaps_before = 0;
      bit  restart_ok = 1'b1;
      foreach (segments[index]) begin
        if (segments[index].kind == KIND_GAP)
          gaps_before++;
        if (segments[index].kind == KIND_EPOCH) begin
          int          restart = gaps_before == 0 ? trace_restart[band] : expect_band.restart_after;
          bit          indexed = gaps_before == 0 || segments[index].epoch >= expect_band.restart_after;
          logic [15:0] high = indexed ? 16'(restart + 2 * int'(bad("epoch_restart"))) | 16'h0001 : segments[index].high;
          if (indexed && (segments[index].high != high || (gaps_before != 0 && expect_band.restart_after < 0))
              || !indexed && segments[index].high[0]) begin
            restart_ok = 1'b0;
            note($sformatf("%s epoch header %0d carries B[31:16] 0x%04x, expected R %0d %0s", name,
                           segments[index].epoch, segments[index].high, restart, indexed ? "indexed" : "not indexed"));
          end
        end
      end
      check(restart_ok, $sformatf("%s epoch headers carry R and the indexed bit", name), "see above");
    end

    // Trigger header and the words after it
    if (expect_band.triggered) begin
      longint low = source_low[expect_band.source][band] + 1;
      longint high = source_high[expect_band.source][band] + 1;
      longint first;
      check(triggers == 1, $sformatf("%s one trigger header", name), $sformatf("%0d", triggers));
      if (triggers == 1) begin
        first = result.first_after_trigger < samples.size() ? absolute[result.first_after_trigger]
                                                             : absolute[samples.size() - 1] + 1;
        check(source_seen[expect_band.source] && first >= low && first <= high,
              $sformatf("%s trigger header before sample %0d, within three engine cycles of the source", name, first),
              $sformatf("source seen %0d, samples %0d to %0d delivered then", source_seen[expect_band.source],
                        low, high));
        if (expect_band.quiet_stop)
          check(result.after_trigger < expect_band.post_words,
                $sformatf("%s stopped quiet after %0d of %0d words", name, result.after_trigger,
                          expect_band.post_words), "");
        else
          check(result.after_trigger == expect_band.post_words,
                $sformatf("%s %0d sample words after the trigger", name, expect_band.post_words),
                $sformatf("%0d", result.after_trigger));
      end
    end else begin
      check(triggers == 0, $sformatf("%s no trigger header", name), $sformatf("%0d", triggers));
    end
    note($sformatf("%s stream: %0d samples, %0d headers, %0d of them epoch headers", name, samples.size(),
                   segments.size(), result.epoch_headers));
  endtask

  // Dump a stopped trace's band and check its stream and pointers
  task automatic check_band_dump_body(input int band, input expect_t expect_band, output stream_t result);
    logic [31:0] status, stop, trigger;
    logic [31:0] tail[$];
    longint      start;
    longint      base = TRACE_RING_BASE[band];
    longint      size = TRACE_RING_WORDS[band];
    trace_status(status);
    trace_read(ADDRESS_TRACE_STOP_L1 + 12'(band), stop);
    trace_read(ADDRESS_TRACE_TRIGGER_L1 + 12'(band), trigger);
    check(longint'(stop) >= base && longint'(stop) < base + size,
          $sformatf("%s stop pointer 0x%06x inside its ring", band_name(band), stop), "");
    if (expect_band.whole || expect_band.span > size)
      expect_band.span = status[4 + band] ? size : longint'(stop) - base;
    expect_band.whole = 1'b0;
    if (!status[4 + band] && expect_band.span >= longint'(stop) - base) begin
      expect_band.span = longint'(stop) - base;
      expect_band.whole = 1'b1;
    end
    note($sformatf("dumping the %0d words of %s before its stop pointer 0x%06x", expect_band.span,
                   band_name(band), stop));
    fetch_tail(band, longint'(stop), expect_band.span, tail, start);
    check_stream_body(band, tail, expect_band, result);
    if (expect_band.triggered && result.trigger_offset >= 0) begin
      longint address = start + result.trigger_offset;
      if (address >= base + size)
        address -= size;
      check(longint'(trigger) == address, $sformatf("TRACE_TRIGGER_%s points at the trigger header",
                                                    band_name(band)),
            $sformatf("0x%06x, header at 0x%06x", trigger, address));
    end
  endtask

  function automatic expect_t expect_tail(input longint span, input bit triggered, input trace_source_t source,
                                          input longint post_words);
    return '{span: span, whole: 1'b0, gaps: 0, gap_headers: 0, triggered: triggered, source: source,
             post_words: post_words, quiet_stop: 1'b0, open_end: 1'b0, restart_after: -1};
  endfunction

  function automatic expect_t expect_whole(input trace_source_t source, input longint post_words);
    expect_t result = expect_tail(0, 1'b1, source, post_words);
    result.whole = 1'b1;
    return result;
  endfunction

  // Start-up for the trace tests
  task automatic trace_start_up(input case_t base, input logic [31:0] chan_l2_schedule);
    start_up();
    write_settings(base.directory);
    if (chan_l2_schedule != '1) begin
      trace_write(REG_SCHED_CHAN_L2, chan_l2_schedule);
      note($sformatf("L2 channel FFT schedule 0x%02x from the restart", chan_l2_schedule));
    end
    wait_bands_running(3ms, "start-up");
    check_restart(base);
    wait_sdram_ready();
  endtask

  // Wrapped bits are not checked when wrapped is -1
  task automatic expect_status(input string what, input int state, input logic [4:0] source, input int wrapped,
                               input logic [1:0] overflow);
    logic [31:0] status;
    trace_status(status);
    check(int'(status[2:0]) == state && status[12:8] == source && (wrapped < 0 || status[5:4] == 2'(wrapped))
          && status[7:6] == overflow && !status[3] && status[16],
          $sformatf("%s: TRACE_STATUS state %0d, source %05b, wrapped %0s, FIFO overflow %02b", what, state, source,
                    wrapped < 0 ? "either" : $sformatf("%02b", 2'(wrapped)), overflow),
          $sformatf("0x%08x", status));
  endtask

  // Record both bands until both rings have wrapped, then dump both rings whole
  task automatic test_trace_record(input case_t base);
    logic [7:0]  first_status, second_status;
    logic [31:0] words[$];
    stream_t     result;
    expect_t     whole = expect_whole(SOURCE_HOST, 2000);
    realtime     ring_time = real'(TRACE_RING_WORDS[0]) / 18.0 * 1us;
    trace_start_up(base, '1);
    trace_start(4'b0000, 2000);

    // A dump while recording is refused
    trace_dump(0, 16, first_status, second_status, words);
    check(first_status == STATUS_BUSY && words.size() == 0, "TRACE_DUMP while recording answers BUSY",
          $sformatf("status %0d, %0d words", first_status, words.size()));

    // Wait until both rings have wrapped, and trigger just after an epoch edge
    #(ring_time * 1.15);
    wait_until(real'($ceil($realtime / 1ms)) * 1ms + 50us, "host trigger after an epoch edge");
    expect_status("recording before the trigger", TRACE_RECORDING, 5'b00000, -1, 2'b00);
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop");
    expect_status("stopped", TRACE_STOPPED, 5'b00001, 3, 2'b00);
    for (int band = 0; band < 2; band++) begin
      check_band_dump(band, whole, result);
      check(result.epoch_headers > 0 || TRACE_RING_WORDS[band] < EPOCH_SAMPLES[band],
            $sformatf("%s ring holds an epoch header", band_name(band)), "none");
    end
  endtask

  // One process runs the long dump and check steps of every test. The
  // simulator inlines a task at each of its calls, and these steps are large.
  typedef enum int {
    WORK_NONE,
    WORK_DUMP_RESPONSE,
    WORK_CHECK_STREAM,
    WORK_CHECK_BAND,
    WORK_CHECK_ORDER,
    WORK_CHECK_WINDOW
  } work_t;

  work_t       work = WORK_NONE;
  int          work_band;
  longint      work_length;
  expect_t     work_expect;
  stream_t     work_result;
  logic [31:0] work_words[$];
  logic [7:0]  work_first_status;
  logic [7:0]  work_second_status;
  int          work_gaps;
  int          work_disorder;
  string       work_what;
  int          work_mismatches;

  initial begin
    forever begin
      wait (work != WORK_NONE);
      case (work)
        WORK_DUMP_RESPONSE: dump_response_body(work_length, work_first_status, work_second_status, work_words);
        WORK_CHECK_STREAM:  check_stream_body(work_band, work_words, work_expect, work_result);
        WORK_CHECK_BAND:    check_band_dump_body(work_band, work_expect, work_result);
        WORK_CHECK_WINDOW:  check_window_body(work_band, work_words, work_what, work_mismatches);
        default:            check_order_body(work_band, work_words, work_gaps, work_disorder);
      endcase
      work = WORK_NONE;
    end
  end

  task automatic run_work(input work_t what);
    if (work != WORK_NONE)
      abort_run("trace test steps overlap");
    work = what;
    wait (work == WORK_NONE);
  endtask

  task automatic dump_response(input longint length, output logic [7:0] first_status,
                               output logic [7:0] second_status, output logic [31:0] words[$]);
    work_length = length;
    run_work(WORK_DUMP_RESPONSE);
    first_status = work_first_status;
    second_status = work_second_status;
    words = work_words;
  endtask

  task automatic check_stream(input int band, ref logic [31:0] tail[$], input expect_t expect_band,
                              output stream_t result);
    work_band = band;
    work_words = tail;
    work_expect = expect_band;
    run_work(WORK_CHECK_STREAM);
    result = work_result;
  endtask

  task automatic check_band_dump(input int band, input expect_t expect_band, output stream_t result);
    work_band = band;
    work_expect = expect_band;
    run_work(WORK_CHECK_BAND);
    result = work_result;
  endtask

  task automatic check_window(input int band, ref logic [31:0] words[$], input string what, output int mismatches);
    work_band = band;
    work_words = words;
    work_what = what;
    run_work(WORK_CHECK_WINDOW);
    mismatches = work_mismatches;
  endtask

  task automatic check_order(input int band, ref logic [31:0] tail[$], output int gaps, output int disorder);
    work_band = band;
    work_words = tail;
    run_work(WORK_CHECK_ORDER);
    gaps = work_gaps;
    disorder = work_disorder;
  endtask

  // Each trigger source stops the recording its post-trigger words later,
  // dumped while the FT232H model stalls. The L2 channel FFT runs without
  // shifts from the restart, so its overflows pulse the engine's trigger.
  task automatic test_trace_triggers(input case_t base);
    localparam int     POST_WORDS = 1000;
    localparam longint SPAN = 2000;
    stream_t     result;
    logic [31:0] epoch_now;
    logic [7:0]  status;
    trace_start_up(base, 32'h0);
    trace_read(REG_EPOCH, epoch_now);
    capture(int'(epoch_now[15:0]) + 3, status);
    check(status == STATUS_OK, $sformatf("CAPTURE %0d accepted", epoch_now[15:0] + 3), $sformatf("status %0d", status));

    note("trigger source: host");
    trace_start(4'b0000, POST_WORDS);
    #(50us);
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");
    expect_status("host trigger", TRACE_STOPPED, 5'b00001, -1, 2'b00);
    for (int band = 0; band < 2; band++)
      check_band_dump(band, expect_tail(SPAN, 1'b1, SOURCE_HOST, POST_WORDS), result);

    note("trigger source: snapshot start");
    trace_start(4'b0001, POST_WORDS);
    arm_source(SOURCE_CAPTURE);
    wait_trace_state(TRACE_STOPPED, 4ms, "stop after the snapshot start");
    expect_status("snapshot start", TRACE_STOPPED, 5'b00010, -1, 2'b00);
    for (int band = 0; band < 2; band++)
      check_band_dump(band, expect_tail(SPAN, 1'b1, SOURCE_CAPTURE, POST_WORDS), result);

    note("trigger source: overflow flag");
    arm_source(SOURCE_OVERFLOW);
    trace_start(4'b1000, POST_WORDS);
    wait_trace_state(TRACE_STOPPED, 3ms, "stop after an overflow");
    expect_status("overflow flag", TRACE_STOPPED, 5'b10000, -1, 2'b00);
    for (int band = 0; band < 2; band++)
      check_band_dump(band, expect_tail(SPAN, 1'b1, SOURCE_OVERFLOW, POST_WORDS), result);
  endtask

  // A band's clock lost during a recording, first without its trigger and then as the trigger
  task automatic test_trace_clock_loss(input case_t base);
    localparam int POST_WORDS = 1000;
    stream_t     result;
    expect_t     expect_band;
    logic [31:0] status;
    longint      before_loss;
    trace_start_up(base, '1);

    // Stop the L2 clock early in epoch 3 for long enough that L2 delivers
    // again late in the epoch and restarts at epoch 4. The small L2 ring then
    // still holds the epoch 3 header ahead of the gap.
    note("L2 clock lost during a recording without its trigger");
    trace_start(4'b0000, POST_WORDS);
    wait_until(3.05ms, "L2 clock stop");
    stop_fe_clock(BAND_L2, 550us);
    #(20us);
    trace_status(status);
    check(int'(status[2:0]) == TRACE_RECORDING, "recording goes on after the L2 clock loss",
          $sformatf("TRACE_STATUS 0x%08x", status));
    wait_until(4.05ms, "host trigger after the L2 restart");
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");
    check(losses[1] == 1 && lost_last[1] >= 0 && resumed_first[1] > lost_last[1],
          $sformatf("L2 delivered sample %0d before the loss and sample %0d first after it", lost_last[1],
                    resumed_first[1]),
          $sformatf("%0d losses seen", losses[1]));
    expect_band = expect_tail(TRACE_RING_WORDS[1], 1'b1, SOURCE_HOST, POST_WORDS);
    expect_band.gap_headers = 1;
    expect_band.restart_after = 4;
    check_band_dump(BAND_L2, expect_band, result);

    // The gap header sits between the last sample before the loss and the first after it
    if (result.gap_headers == 1) begin
      longint expected_after = resumed_first[1] + longint'(bad("gap_position"));
      longint expected_epoch = lost_last[1] / EPOCH_SAMPLES[1] + longint'(bad("gap_epoch"));
      before_loss = lost_last[1] + 1 - result.gap_previous_first;
      check(result.gap_before == lost_last[1] && result.gap_after == expected_after,
            $sformatf("L2 gap header between samples %0d and %0d", lost_last[1], expected_after),
            $sformatf("between samples %0d and %0d", result.gap_before, result.gap_after));
      check(longint'(result.gap_epoch) == expected_epoch,
            $sformatf("L2 gap header carries epoch %0d of the latest mark", expected_epoch),
            $sformatf("epoch %0d", result.gap_epoch));
      check(result.gap_count >= 0 && result.gap_previous_first >= 0,
            "L2 header ahead of the gap header held in the ring", "the gap header's count runs past the dump");
      check(result.gap_pad == (before_loss[0] ^ bad("gap_pad")),
            $sformatf("L2 gap header pad bit %0d after %0d samples since the header before", before_loss[0] ^ bad("gap_pad"),
                      before_loss),
            $sformatf("pad %0d", result.gap_pad));
      check(result.gap_count == (before_loss + 1) / 2 + longint'(bad("gap_count")),
            $sformatf("L2 gap header counts %0d words since the header before", (before_loss + 1) / 2
                      + longint'(bad("gap_count"))),
            $sformatf("%0d words", result.gap_count));
      check(result.gap_mark == 4 * EPOCH_SAMPLES[1] && result.gap_after < result.gap_mark,
            "L2 samples after the gap header count back from the epoch header of its restart at epoch 4",
            $sformatf("next epoch header numbers sample %0d", result.gap_mark));
      check_gap_high(BAND_L2, result, lost_last[1] / EPOCH_SAMPLES[1]);
      note($sformatf("L2 stored %0d samples between its retraining and its restart", result.gap_mark - result.gap_after));
    end
    check_band_dump(BAND_L1, expect_tail(2000, 1'b1, SOURCE_HOST, POST_WORDS), result);

    // Keep L1 quiet past the 65,536-cycle limit after its loss triggers the
    // trace. The recording stops before L1 delivers again, and L1, held with
    // a gap header owed, writes it right ahead of its stop header. L2 runs
    // from its restart at epoch 4.
    trace_restart[1] = 4;
    note("L1 clock loss as the trigger, L1 quiet for 1.3 ms");
    trace_start(4'b0010, POST_WORDS);
    #(100us);
    arm_source(SOURCE_L1_LOST);
    stop_fe_clock(BAND_L1, 1.3ms);
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the L1 clock loss");
    expect_status("L1 clock loss", TRACE_STOPPED, 5'b00100, -1, 2'b00);
    check(losses[0] == 1, "L1 loss seen while recording", $sformatf("%0d losses", losses[0]));
    check_band_dump(BAND_L2, expect_tail(2000, 1'b1, SOURCE_L1_LOST, POST_WORDS), result);
    expect_band = expect_tail(2000, 1'b1, SOURCE_L1_LOST, POST_WORDS);
    expect_band.quiet_stop = 1'b1;
    expect_band.gap_headers = 1;
    check_band_dump(BAND_L1, expect_band, result);
    if (result.gap_headers == 1) begin
      check(result.gap_before == lost_last[0] && result.gap_after < 0,
            $sformatf("L1 gap header after sample %0d, right ahead of the stop header", lost_last[0]),
            $sformatf("between samples %0d and %0d", result.gap_before, result.gap_after));
      check_gap_high(BAND_L1, result, lost_last[0] / EPOCH_SAMPLES[0]);
    end
  endtask

  // A clock loss gives exactly its cause bit, and M is the latest mark ahead of the loss
  function automatic void check_gap_high(input int band, input stream_t result, input longint mark);
    logic [15:0] expected = {8'h01 << (bad("gap_causes") ? 1 : 0), 8'(mark)};
    check(result.gap_high == expected,
          $sformatf("%s gap header causes 0x%02x (clock loss) and M low %0d", band_name(band), expected[15:8],
                    expected[7:0]),
          $sformatf("causes 0x%02x, M low %0d", result.gap_high[15:8], result.gap_high[7:0]));
  endfunction

  // Find where a run of stored samples continues in the front-end stream
  task automatic check_order_body(input int band, ref logic [31:0] tail[$], output int gaps, output int disorder);
    segment_t    segments[$];
    logic [15:0] samples[$];
    int          header_at[$];
    bit          chain_ok;
    stream_t     result;
    longint      expected;
    gaps = 0;
    disorder = 0;
    result = STREAM_EMPTY;
    unpack_stream(band, tail, 1'b1, 1'b0, segments, samples, header_at, chain_ok, result);
    if (!chain_ok || samples.size() < 64) begin
      disorder = 1;
      return;
    end
    expected = find_run(band, samples, 0, 64);
    if (expected < 0) begin
      disorder = 1;
      return;
    end
    for (longint k = 0; k < samples.size(); k++) begin
      if (samples[k] != trace_sample(band, expected)) begin
        longint length = samples.size() - k < 64 ? samples.size() - k : 64;
        longint found = find_run(band, samples, k, length);
        if (found > expected) begin
          gaps++;
          note($sformatf("%s stored samples skip from %0d to %0d", band_name(band), expected, found));
          expected = found;
        end else begin
          disorder++;
          note($sformatf("%s stored sample %0d (%04x) is not in order after sample %0d", band_name(band), k,
                         samples[k], expected - 1));
          break;
        end
      end
      expected++;
    end
  endtask

  // Hold the controller off the L1 band FIFO until the FIFO overflows. The
  // force makes the FIFO look empty to the controller, which then serves
  // only L2 and refresh.
  task automatic test_trace_overflow(input case_t base);
    localparam int POST_WORDS = 1000;
    stream_t     result;
    logic [31:0] status, stop;
    logic [31:0] tail[$];
    longint      start;
    int          gaps, disorder;
    trace_start_up(base, '1);
    trace_start(4'b0000, POST_WORDS);
    #(100us);
    note("holding the SDRAM controller off the L1 band FIFO for 60 us");
    force dut.u_trace.g_band_fifo[0].u_fifo.read_valid = 1'b0;
    force dut.u_trace.g_band_fifo[0].u_fifo.read_level = '0;
    #(60us);
    release dut.u_trace.g_band_fifo[0].u_fifo.read_valid;
    release dut.u_trace.g_band_fifo[0].u_fifo.read_level;
    #(100us);
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");
    expect_status("L1 held off", TRACE_STOPPED, 5'b00001, -1, 2'b01);
    check_band_dump(BAND_L2, expect_tail(2500, 1'b1, SOURCE_HOST, POST_WORDS), result);

    // The L1 stream may miss words, but what it holds must be in order
    trace_read(ADDRESS_TRACE_STOP_L1, stop);
    fetch_tail(BAND_L1, longint'(stop), longint'(stop) - TRACE_RING_BASE[0], tail, start);
    check_order(BAND_L1, tail, gaps, disorder);
    check(disorder == 0 && gaps >= 1, "L1 stream after the FIFO overflow is in order, with the lost words as a gap",
          $sformatf("%0d gaps, %0d out of order", gaps, disorder));
  endtask

  // An access on the trace's register port, forced for one engine cycle over
  // what the engine's external window drives. The host link cannot reach the
  // trace while a dump response is being sent, so the tests that meet a dump
  // use this.
  task automatic forced_trace_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data);
    @(negedge dut.clk_engine);
    force dut.external_select = 1'b1;
    force dut.external_write = write;
    force dut.external_address = address;
    force dut.external_write_data = data;
    @(posedge dut.clk_engine);
    read_data = dut.external_read_data;
    @(negedge dut.clk_engine);
    release dut.external_select;
    release dut.external_write;
    release dut.external_address;
    release dut.external_write_data;
  endtask

  task automatic forced_pulse(input trace_source_t source);
    @(negedge dut.clk_engine);
    if (source == SOURCE_CAPTURE)
      force dut.capture_start = 1'b1;
    else
      force dut.trigger = 1'b1;
    @(negedge dut.clk_engine);
    if (source == SOURCE_CAPTURE)
      release dut.capture_start;
    else
      release dut.trigger;
  endtask

  // SDRAM commands at the pins, for the order of dump reads and recording writes
  realtime last_read_time = 0;
  realtime first_write_time = 0;
  bit      watch_first_write = 1'b0;
  int      commands_in_reset = 0;
  bit      watch_reset = 1'b0;

  always @(posedge sdram_clk) begin
    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0) begin
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b101)
        last_read_time = $realtime;
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b100 && watch_first_write) begin
        first_write_time = $realtime;
        watch_first_write = 1'b0;
      end
      if (watch_reset && {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111)
        commands_in_reset++;
    end
  end

  // Dumps during a capture and a search, a start during a dump and triggers while it waits
  task automatic test_trace_meet(input case_t base);
    result_t     expected[$];
    result_t     got;
    logic [7:0]  bytes[$];
    logic [7:0]  first_status, second_status, value, status;
    logic [31:0] words[$];
    logic [31:0] stop, state_word, count, flags, read_data;
    logic [31:0] earlier[$];
    int          mismatches;
    stream_t     result;
    expect_t     whole = expect_whole(SOURCE_HOST, 1000);
    trace_start_up(base, '1);
    load_results(base.directory, expected);
    trace_write(REG_OVERFLOW, 32'hFFFF_FFFF);
    trace_write(REG_REQUANT_FLAGS, 32'hFFFF_FFFF);
    capture(base.capture, status);
    if (status != STATUS_OK)
      abort_run($sformatf("CAPTURE %0d answered status %0d", base.capture, status));
    note($sformatf("CAPTURE %0d written", base.capture));

    // A short recording to dump later
    trace_start(4'b0000, 1000);
    #(50us);
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");

    // Dump L1 during the capture, with a READ of STATUS queued behind the request
    forever begin
      trace_read(REG_STATUS, state_word);
      if (state_word[6:4] == 3'd2)
        break;
      if ($realtime > real'(base.capture + 1) * 1ms)
        abort_run($sformatf("no capture by epoch %0d (STATUS 0x%08x)", base.capture + 1, state_word));
      #(20us);
    end
    note("dumping L1 during the capture, a READ of STATUS queued behind it");
    trace_read(ADDRESS_TRACE_STOP_L1, stop);
    bytes.delete();
    dump_request(TRACE_RING_BASE[0], longint'(stop) - TRACE_RING_BASE[0], bytes);
    bytes.push_back(HOST_REQUEST_SYNC);
    bytes.push_back(HOST_READ);
    bytes.push_back(REG_STATUS[7:0]);
    bytes.push_back({4'd0, REG_STATUS[11:8]});
    send_dump_bytes(bytes);
    dump_response(longint'(stop) - TRACE_RING_BASE[0], first_status, second_status, words);
    check(first_status == STATUS_OK && second_status == STATUS_OK, "TRACE_DUMP during a capture accepted",
          $sformatf("status %0d, then %0d", first_status, second_status));
    check(memory_mismatches(TRACE_RING_BASE[0], words) == 0, "dump during the capture equals the SDRAM",
          "words differ");
    check_stream(BAND_L1, words, whole, result);
    usb_receive(value);
    check(value == HOST_RESPONSE_SYNC, "READ queued behind the dump answered after it", $sformatf("0x%02x", value));
    usb_receive(value);
    usb_receive(status);
    state_word = '0;
    for (int b = 0; b < 4; b++) begin
      usb_receive(value);
      state_word[8*b +: 8] = value;
    end
    check(status == STATUS_OK && state_word[6:4] == 3'd2, "scheduler still capturing after the dump",
          $sformatf("status %0d, STATUS 0x%08x", status, state_word));

    // Dump L2 during the search. A start meets the dump, and triggers meet the start.
    forever begin
      trace_read(REG_STATUS, state_word);
      if (state_word[6:4] == 3'd3)
        break;
      if ($realtime > real'(base.capture + 5) * 1ms)
        abort_run($sformatf("no search by epoch %0d (STATUS 0x%08x)", base.capture + 5, state_word));
      #(20us);
    end
    trace_write(ADDRESS_TRACE_TRIGGER_MASK, 32'hF);
    trace_write(ADDRESS_TRACE_POST_LENGTH, 32'd1000);
    trace_read(ADDRESS_TRACE_STOP_L1 + 12'd1, stop);
    note("dumping L2 during the search, starting a recording once 500 words have arrived");
    earlier.delete();
    for (longint k = 0; k < longint'(stop) - TRACE_RING_BASE[1]; k++)
      earlier.push_back(memory_word(TRACE_RING_BASE[1] + k));
    bytes.delete();
    dump_request(TRACE_RING_BASE[1], longint'(stop) - TRACE_RING_BASE[1], bytes);
    send_dump_bytes(bytes);
    fork
      dump_response(longint'(stop) - TRACE_RING_BASE[1], first_status, second_status, words);
      begin
        wait (dump_words_received >= 500);
        forced_trace_access(1'b1, 4'h0, 32'h1, read_data);
        watch_first_write = 1'b1;
        #(2us);
        forced_trace_access(1'b0, 4'h1, '0, read_data);
        check(int'(read_data[2:0]) == TRACE_STARTING, "start during a dump waits in starting",
              $sformatf("TRACE_STATUS 0x%08x", read_data));
        note("host trigger, snapshot start and overflow pulses while the trace starts");
        forced_trace_access(1'b1, 4'h0, 32'h2, read_data);
        forced_pulse(SOURCE_CAPTURE);
        forced_pulse(SOURCE_OVERFLOW);
        forced_trace_access(1'b1, 4'h2, 32'h0, read_data);
        #(1us);
        forced_trace_access(1'b0, 4'h1, '0, read_data);
        check(int'(read_data[2:0]) == TRACE_STARTING && read_data[12:8] == 5'd0,
              "triggers while starting are ignored", $sformatf("TRACE_STATUS 0x%08x", read_data));
      end
    join
    check(first_status == STATUS_OK && second_status == STATUS_OK, "TRACE_DUMP during a search accepted",
          $sformatf("status %0d, then %0d", first_status, second_status));
    // The new recording overwrites the ring once the dump has read it, so compare with the contents before
    mismatches = 0;
    foreach (words[k])
      if (k >= earlier.size() || words[k] !== earlier[k])
        mismatches++;
    check(words.size() == earlier.size() && mismatches == 0, "dump during the search equals the SDRAM before it",
          $sformatf("%0d of %0d words differ", mismatches, words.size()));
    check_stream(BAND_L2, words, whole, result);
    check(first_write_time > last_read_time && last_read_time > 0,
          "recording writes only after the dump's last READ",
          $sformatf("last READ at %0.3f us, first WRITE at %0.3f us", last_read_time / 1us, first_write_time / 1us));
    expect_status("start after the dump", TRACE_RECORDING, 5'b00000, -1, 2'b00);
    trace_read(REG_STATUS, state_word);
    check(state_word[6:4] == 3'd3, "scheduler still searching after the dump", $sformatf("STATUS 0x%08x", state_word));

    // The capture and search go on unchanged
    forever begin
      trace_read(REG_RESULT_COUNT, count);
      if (int'(count[5:0]) >= expected.size())
        break;
      if ($realtime > real'(base.capture + 8) * 1ms)
        abort_run($sformatf("%0d of %0d results by epoch %0d", count[5:0], expected.size(), base.capture + 8));
      #(20us);
    end
    foreach (expected[k]) begin
      result_read(got);
      check_result(got, expected[k]);
      result_pop();
    end
    trace_read(REG_OVERFLOW, flags);
    check(flags == 32'(base.overflow), "OVERFLOW register", $sformatf("0x%08x, expected 0x%08x", flags, base.overflow));
    trace_read(REG_REQUANT_FLAGS, flags);
    check(flags == 32'(base.requant), "REQUANT_FLAGS register",
          $sformatf("0x%08x, expected 0x%08x", flags, base.requant));

    // The recording started during the dump holds what came after it
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");
    expect_status("recording started during the dump", TRACE_STOPPED, 5'b00001, -1, 2'b00);
    for (int band = 0; band < 2; band++)
      check_band_dump(band, expect_tail(2000, 1'b1, SOURCE_HOST, 1000), result);
  endtask

  // Resets of clk_sdram and clk_usb alone, each through a force on the
  // input of its domain's reset synchronizer
  task automatic hold_sdram_reset(input bit asserted);
    if (asserted)
      force dut.u_sdram_reset.data_in = 1'b0;
    else
      release dut.u_sdram_reset.data_in;
  endtask

  task automatic test_trace_resets(input case_t base);
    localparam int POST_WORDS = 1000;
    stream_t     result;
    logic [7:0]  bytes[$];
    logic [7:0]  first_status, second_status, value;
    logic [7:0]  queued_first, queued_second;
    bit          queued_done;
    logic [31:0] words[$];
    logic [31:0] second_words[$];
    logic [31:0] status, stop_before[2], stop_after[2];
    bit          ok;
    int          cut;
    int          ready_in_reset;
    realtime     limit;
    trace_start_up(base, '1);

    // clk_sdram reset in mid-recording, with a start waiting as it ends
    trace_start(4'b0000, POST_WORDS);
    #(100us);
    note("resetting clk_sdram alone in mid-recording");
    hold_sdram_reset(1'b1);
    repeat (4) @(posedge dut.clk_sdram);
    watch_reset = 1'b1;
    #(1us);
    trace_status(status);
    check(int'(status[2:0]) == TRACE_IDLE && status[3], "recording abandoned, TRACE_STATUS idle and aborted",
          $sformatf("0x%08x", status));
    trace_write(ADDRESS_TRACE_CONTROL, 32'h1);
    trace_status(status);
    check(int'(status[2:0]) == TRACE_STARTING, "start during the clk_sdram reset waits",
          $sformatf("0x%08x", status));
    #(1us);
    hold_sdram_reset(1'b0);
    @(posedge dut.u_sdram_reset.data_out);
    watch_reset = 1'b0;
    check(commands_in_reset == 0, "no SDRAM command during the clk_sdram reset", $sformatf("%0d", commands_in_reset));
    wait_trace_state(TRACE_RECORDING, 100us, "recording after the clk_sdram reset");
    #(200us);
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");
    expect_status("recording after the clk_sdram reset", TRACE_STOPPED, 5'b00001, -1, 2'b00);
    for (int band = 0; band < 2; band++) begin
      check_band_dump(band, expect_tail(2000, 1'b1, SOURCE_HOST, POST_WORDS), result);
      trace_read(ADDRESS_TRACE_STOP_L1 + 12'(band), stop_before[band]);
    end

    // clk_sdram reset late in a dump, with the next dump queued behind it. The
    // reset must stay shorter than the refresh slack, so it comes 100 words
    // before the end and ends once the queued dump has its answer.
    note("resetting clk_sdram alone in mid-dump, a second TRACE_DUMP queued");
    bytes.delete();
    dump_request(TRACE_RING_BASE[0], 2000, bytes);
    dump_request(TRACE_RING_BASE[1], 1000, bytes);
    send_dump_bytes(bytes);
    ready_in_reset = 0;
    queued_done = 1'b0;
    fork
      begin
        dump_response(2000, first_status, second_status, words);
        dump_response(1000, queued_first, queued_second, second_words);
        queued_done = 1'b1;
      end
      begin
        wait (dump_words_received >= 1900);
        hold_sdram_reset(1'b1);
        limit = $realtime + 50us;
        while (!queued_done && $realtime < limit) begin
          @(posedge dut.clk_usb);
          if (dut.dump_request_valid === 1'b1 && dut.dump_request_ready === 1'b1)
            ready_in_reset++;
        end
        check(queued_done, "queued TRACE_DUMP answered while clk_sdram is still in reset",
              "no answer within 50 us of the reset");
        hold_sdram_reset(1'b0);
      end
    join
    check(ready_in_reset == 0, "no dump request taken during the clk_sdram reset", $sformatf("%0d", ready_in_reset));
    cut = 0;
    while (cut < words.size() && words[cut] === memory_word(TRACE_RING_BASE[0] + cut))
      cut++;
    ok = first_status == STATUS_OK && second_status == DUMP_ABORTED && words.size() == 2000 && cut >= 1900 && cut < 2000;
    for (int k = cut; k < words.size(); k++)
      ok &= words[k] == 32'h0;
    check(ok, "dump cut by the clk_sdram reset: the SDRAM's words, then zeros, then ABORTED",
          $sformatf("status %0d, then %0d, %0d words, %0d from the SDRAM", first_status, second_status, words.size(),
                    cut));
    note($sformatf("%0d of 2000 words came from the SDRAM before the reset", cut));
    check(queued_first == (bad("not_ready") ? 8'h05 : DUMP_NOT_READY) && queued_second == 8'hFF
          && second_words.size() == 0,
          "TRACE_DUMP queued behind the cut dump answers 5A 04 04 in the clk_sdram reset",
          $sformatf("status %0d, then %0d, %0d words", queued_first, queued_second, second_words.size()));

    // The next dump after the reset is complete
    trace_dump(TRACE_RING_BASE[1], 1000, first_status, second_status, second_words);
    check(first_status == STATUS_OK && second_status == STATUS_OK
          && memory_mismatches(TRACE_RING_BASE[1], second_words) == 0,
          "TRACE_DUMP after the clk_sdram reset is complete",
          $sformatf("status %0d, then %0d", first_status, second_status));
    trace_status(status);
    for (int band = 0; band < 2; band++)
      trace_read(ADDRESS_TRACE_STOP_L1 + 12'(band), stop_after[band]);
    check(int'(status[2:0]) == TRACE_STOPPED && stop_after[0] == stop_before[0] && stop_after[1] == stop_before[1],
          "stopped trace keeps its state and pointers through the clk_sdram reset",
          $sformatf("TRACE_STATUS 0x%08x", status));

    // clk_usb reset in mid-dump, with the next dump queued in the FT232H
    note("resetting clk_usb alone in mid-dump");
    bytes.delete();
    dump_request(TRACE_RING_BASE[1], 4000, bytes);
    send_dump_bytes(bytes);
    for (int k = 0; k < 3 + 4 * 1000; k++)
      usb_receive(value);
    hold_usb_reset(1'b1);
    #(1us);
    usb.flush();
    bytes.delete();
    dump_request(TRACE_RING_BASE[0], 2000, bytes);
    send_dump_bytes(bytes);
    hold_usb_reset(1'b0);
    dump_response(2000, first_status, second_status, words);
    check(first_status == STATUS_OK && second_status == STATUS_OK
          && memory_mismatches(TRACE_RING_BASE[0], words) == 0,
          "TRACE_DUMP in the first cycles after the clk_usb reset is complete, with no stale word",
          $sformatf("status %0d, then %0d", first_status, second_status));
    trace_status(status);
    check(int'(status[2:0]) == TRACE_STOPPED, "trace still stopped after the clk_usb reset",
          $sformatf("0x%08x", status));
    for (int band = 0; band < 2; band++)
      check_band_dump(band, expect_tail(2000, 1'b1, SOURCE_HOST, POST_WORDS), result);
  endtask

  // TRACE_DUMP and clk_sdram reset: a dump that waits as the reset comes, a
  // dump sent during the reset, and a dump right after it
  task automatic test_trace_dump_reset(input case_t base);
    logic [7:0]  bytes[$];
    logic [7:0]  first_status, second_status;
    logic [7:0]  answer[$];
    logic [31:0] words[$];
    logic [31:0] status, value, stop;
    stream_t     result;
    realtime     taken;
    int          taken_before;
    answer = '{HOST_RESPONSE_SYNC, HOST_TRACE_DUMP, bad("not_ready") ? 8'h05 : DUMP_NOT_READY};

    // A dump during the SDRAM power-up wait waits for the set-up
    start_up();
    trace_status(status);
    check(!status[16], "SDRAM not set up yet", $sformatf("TRACE_STATUS 0x%08x", status));
    note("TRACE_DUMP during the SDRAM power-up wait, then clk_sdram reset while the bridge waits");
    bytes.delete();
    dump_request(TRACE_RING_BASE[0], 16, bytes);
    send_dump_bytes(bytes);
    expect_silence(20us, "TRACE_DUMP not answered before the SDRAM is set up");
    hold_sdram_reset(1'b1);
    expect_raw(answer, 2us, "TRACE_DUMP waiting as clk_sdram enters reset answers 5A 04 04 at once");
    expect_silence(5us, "no word and no second status after NOT_READY");
    trace_read(REG_ID, value);
    check(value == ID_VALUE, "READ after NOT_READY served", $sformatf("ID 0x%08x", value));
    hold_sdram_reset(1'b0);

    // Start the bands and make a short recording to dump later
    write_settings(base.directory);
    wait_bands_running(3ms, "start-up");
    check_restart(base);
    wait_sdram_ready();
    trace_start(4'b0000, 1000);
    #(150us);
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");
    trace_read(ADDRESS_TRACE_STOP_L1, stop);

    // The reset stays well under the refresh slack of the SDRAM
    note("holding clk_sdram in reset, TRACE_DUMP sent during the reset");
    hold_sdram_reset(1'b1);
    #(1us);
    bytes.delete();
    dump_request(longint'(stop) - 2000, 2000, bytes);
    taken_before = usb.bytes_to_device;
    send_dump_bytes(bytes);
    wait_bytes_taken(taken_before, bytes.size(), taken);
    expect_raw(answer, 2us, "TRACE_DUMP during the clk_sdram reset answers 5A 04 04 at once");
    note($sformatf("NOT_READY %0.3f us after the last request byte", ($realtime - taken) / 1us));
    expect_silence(5us, "no word and no second status after NOT_READY");
    trace_read(REG_ID, value);
    check(value == ID_VALUE && dut.u_sdram_reset.data_out === 1'b0, "READ during the clk_sdram reset served",
          $sformatf("ID 0x%08x", value));
    trace_status(status);
    check(int'(status[2:0]) == TRACE_STOPPED, "stopped trace stays stopped in the clk_sdram reset",
          $sformatf("TRACE_STATUS 0x%08x", status));

    // A dump in the first cycle after the reset is served once the SDRAM is set up again
    hold_sdram_reset(1'b0);
    @(posedge dut.u_sdram_reset.data_out);
    note("TRACE_DUMP as the clk_sdram reset ends");
    trace_dump(longint'(stop) - 2000, 2000, first_status, second_status, words);
    check(first_status == STATUS_OK && second_status == STATUS_OK && words.size() == 2000,
          "TRACE_DUMP after the clk_sdram reset served in full",
          $sformatf("status %0d, then %0d, %0d words", first_status, second_status, words.size()));
    check(memory_mismatches(longint'(stop) - 2000, words) == 0, "dump after the clk_sdram reset equals the SDRAM",
          "words differ");
    check_stream(BAND_L1, words, expect_tail(2000, 1'b1, SOURCE_HOST, 1000), result);
    check_band_dump(BAND_L2, expect_tail(2000, 1'b1, SOURCE_HOST, 1000), result);
  endtask

  // Flip one bit of a stored word, for the runs that must fail
  function automatic void plant_word(input longint address);
    longint wrapped = address % TRACE_MEMORY_WORDS;
    longint key = sdram.word_key(int'(wrapped[10:9]), int'(wrapped >> 11), int'(wrapped[8:0]));
    sdram.memory[key] = memory_word(address) ^ 32'h1;
    note($sformatf("planted a wrong word at 0x%06x", address));
  endfunction

  // Check a window that need not end at a header. The words up to its last
  // epoch header are checked as a tail ending there, and the words after it
  // count on from that header. A window without an epoch header is found in
  // the front-end stream by its first samples.
  task automatic check_window_body(input int band, ref logic [31:0] words[$], input string what,
                                   output int mismatches);
    string       name = band_name(band);
    int          anchor = -1;
    longint      mark = -1;
    logic [31:0] head[$];
    logic [15:0] samples[$];
    expect_t     expect_band;
    stream_t     result;

    // Find the last epoch header by its form and the samples after it
    for (int at = words.size() - 2; at >= 0 && anchor < 0; at--) begin
      logic [31:0] word_a = words[at];
      logic [31:0] word_b = words[at + 1];
      bit          same = 1'b1;
      if (word_a[31:28] != 4'hE || word_a[27:26] != 2'(KIND_EPOCH) || word_a[24] != 1'(band)
          || word_b[31:16] != (16'(trace_restart[band]) | 16'h0001))
        continue;
      mark = longint'(word_b[15:0]) * EPOCH_SAMPLES[band];
      for (int k = 0; k < 4 && at + 2 + k < words.size(); k++)
        same &= words[at + 2 + k] == {trace_sample(band, mark + 2 * k + 1), trace_sample(band, mark + 2 * k)};
      if (at + 2 >= words.size() && at > 0)
        same = word_a[25] ? words[at - 1] == {16'h0, trace_sample(band, mark - 1)}
                          : words[at - 1] == {trace_sample(band, mark - 1), trace_sample(band, mark - 2)};
      if (same)
        anchor = at;
    end

    mismatches = 0;
    if (anchor >= 0) begin
      for (int k = 0; k < anchor + 2; k++)
        head.push_back(words[k]);
      expect_band = expect_tail(head.size(), 1'b0, SOURCE_HOST, 0);
      expect_band.open_end = 1'b1;
      check_stream_body(band, head, expect_band, result);
      mismatches = result.mismatches;
      for (int k = anchor + 2; k < words.size(); k++) begin
        longint number = mark + 2 * (k - anchor - 2);
        logic [31:0] expected = {trace_sample(band, number + 1), trace_sample(band, number)};
        if (words[k] !== expected) begin
          if (mismatches < 3)
            note($sformatf("%s %s word %0d is %08x, front-end samples %0d and %0d are %08x", name, what, k, words[k],
                           number, number + 1, expected));
          mismatches++;
        end
      end
      check(mismatches == 0 && result.samples > 0,
            $sformatf("%s %s: %0d words after the last epoch header equal the front end's, up to sample %0d", name,
                      what, words.size() - anchor - 2, mark + 2 * (words.size() - anchor - 2) - 1),
            $sformatf("%0d differ", mismatches));
    end else begin
      longint first;
      foreach (words[k]) begin
        samples.push_back(words[k][15:0]);
        samples.push_back(words[k][31:16]);
      end
      first = find_run(band, samples, 0, samples.size() < 64 ? samples.size() : 64);
      foreach (samples[k])
        if (first < 0 || samples[k] !== trace_sample(band, first + k))
          mismatches++;
      check(first >= 0 && mismatches == 0,
            $sformatf("%s %s holds no epoch header, and its %0d samples equal the front end's from sample %0d", name,
                      what, samples.size(), first),
            $sformatf("%0d differ", mismatches));
    end
  endtask

  // Run the front ends of the full-size recording without pair skew and
  // without random bits around the edges. Both add simulator events on every
  // forwarded edge and have no bearing on the trace. The change is made
  // before the first group, so the receivers train on the even edges.
  initial begin
    #(10ns);
    if (test_name == "trace_full") begin
      fe_l1.eye_ps = 100000;
      fe_l2.eye_ps = 100000;
      for (int pair = 0; pair < 4; pair++) begin
        fe_l1.skew_adjust_ps[pair] = -fe_l1.PAIR_SKEW_PS[pair];
        fe_l2.skew_adjust_ps[pair] = -fe_l2.PAIR_SKEW_PS[pair];
      end
    end
  end

  // Record both bands at full rate until both rings have wrapped, then dump
  // the windows around each ring's wrap point and around each trigger header
  task automatic test_trace_full(input case_t base);
    localparam int POST_WORDS = 1000;
    realtime     ring_time = real'(TRACE_RING_WORDS[0]) / 18.0 * 1us;
    realtime     margin = ring_time * 0.3 < 2ms ? ring_time * 0.3 : 2ms;
    realtime     step = ring_time / 20.0;
    realtime     started, due;
    logic [31:0] status, stop;
    logic [31:0] words[$];
    logic [31:0] part[$];
    stream_t     result;
    int          mismatches;
    trace_start_up(base, '1);

    // Start so that the rings wrap 30 us after an epoch edge, which puts an
    // epoch header just ahead of each wrap point even in a small ring
    started = real'($ceil(($realtime + ring_time) / 1ms)) * 1ms + 30us - ring_time;
    if (started < $realtime + 10us)
      started += 1ms;
    wait_until(started, "start of the recording");
    trace_start(4'b0000, POST_WORDS);
    started = $realtime;
    due = started + ring_time + margin;
    note($sformatf("both rings wrap after about %0.3f ms, host trigger at %0.3f ms", ring_time / 1ms, due / 1ms));
    while ($realtime + step < due) begin
      #(step);
      trace_status(status);
      if (int'(status[2:0]) != TRACE_RECORDING || status[7:6] != 2'b00)
        abort_run($sformatf("recording broke off after %0.3f ms (TRACE_STATUS 0x%08x)", ($realtime - started) / 1ms,
                            status));
      note($sformatf("recording for %0.3f ms", ($realtime - started) / 1ms));
    end
    wait_until(due, "host trigger after both rings have wrapped");
    trace_host_trigger();
    wait_trace_state(TRACE_STOPPED, 2ms, "stop after the host trigger");
    expect_status("stopped after both rings wrapped", TRACE_STOPPED, 5'b00001, 3, 2'b00);

    for (int band = 0; band < 2; band++) begin
      longint base_address = TRACE_RING_BASE[band];
      longint size = TRACE_RING_WORDS[band];
      longint span = EPOCH_SAMPLES[band] / 2 + POST_WORDS + 2000;
      longint half = EPOCH_SAMPLES[band] / 4 + 1000;
      span = span < size / 4 ? span : size / 4;
      half = half < size / 8 ? half : size / 8;

      // Trigger header, with an epoch header ahead of it, up to the stop header
      trace_read(ADDRESS_TRACE_STOP_L1 + 12'(band), stop);
      if (bad("trigger_word"))
        plant_word(longint'(stop) - span / 2 < base_address ? longint'(stop) - span / 2 + size
                                                             : longint'(stop) - span / 2);
      check_band_dump(band, expect_tail(span, 1'b1, SOURCE_HOST, POST_WORDS), result);

      // Both sides of the wrap point. The stop pointer must lie past the window.
      check(longint'(stop) - base_address > half, $sformatf("%s stop pointer 0x%06x past the window at the ring start",
                                                           band_name(band), stop), "");
      if (bad("wrap_word"))
        plant_word(base_address + half / 2);
      note($sformatf("dumping %0d words on each side of the %s wrap point", half, band_name(band)));
      dump_checked(base_address + size - half, half, $sformatf("%s ring end", band_name(band)), part);
      words = part;
      dump_checked(base_address, half, $sformatf("%s ring start", band_name(band)), part);
      foreach (part[k])
        words.push_back(part[k]);
      check_window(band, words, "window around the wrap point", mismatches);
    end
  endtask

  // Each trace test runs in a process of its own, so that its inlined code
  // is compiled apart from that of the other tests. The processes wait on a
  // number, because the simulator cannot wait on a string comparison.
  int    trace_test = 0;
  bit    trace_test_done = 1'b0;
  case_t trace_test_case;

  initial begin
    wait (trace_test == 1);
    test_trace_record(trace_test_case);
    trace_test_done = 1'b1;
  end

  initial begin
    wait (trace_test == 2);
    test_trace_triggers(trace_test_case);
    trace_test_done = 1'b1;
  end

  initial begin
    wait (trace_test == 3);
    test_trace_clock_loss(trace_test_case);
    trace_test_done = 1'b1;
  end

  initial begin
    wait (trace_test == 4);
    test_trace_overflow(trace_test_case);
    trace_test_done = 1'b1;
  end

  initial begin
    wait (trace_test == 5);
    test_trace_meet(trace_test_case);
    trace_test_done = 1'b1;
  end

  initial begin
    wait (trace_test == 6);
    test_trace_resets(trace_test_case);
    trace_test_done = 1'b1;
  end

  initial begin
    wait (trace_test == 7);
    test_trace_dump_reset(trace_test_case);
    trace_test_done = 1'b1;
  end

  initial begin
    wait (trace_test == 8);
    test_trace_full(trace_test_case);
    trace_test_done = 1'b1;
  end

  task automatic run_trace_test(input case_t base);
    trace_test_case = base;
    trace_restart = base.restart;
    trace_offset = base.offset;
    case (test_name)
      "trace_record", "trace_long": trace_test = 1;
      "trace_triggers":             trace_test = 2;
      "trace_clock_loss":           trace_test = 3;
      "trace_overflow":             trace_test = 4;
      "trace_meet":                 trace_test = 5;
      "trace_dump_reset":           trace_test = 7;
      "trace_full":                 trace_test = 8;
      default:                      trace_test = 6;
    endcase
    wait (trace_test_done);
  endtask
