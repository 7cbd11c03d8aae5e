// Scenario files and checks

  typedef struct {
    string directory;
    int    restart[2];
    int    capture;
    int    slot_mask;
    int    num_bins;
    real   phase_ns[2];
    int    offset[2];
    longint overflow;
    longint requant;
    int    period_epochs;
    int    shift[2];
    int    reference_delay;
  } case_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
  } register_write_t;

  // Front-end samples {i, q} from absolute sample 0
  logic [15:0] l1_samples[$];
  logic [15:0] l2_samples[$];

  function automatic int open_file(input string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      abort_run($sformatf("cannot open %s", path));
    return fd;
  endfunction

  // Read a case's epochs, slot mask and front-end timing
  task automatic load_meta(input string directory, output case_t meta);
    int fd = open_file({directory, "/meta.txt"});
    string name, value;
    int found = 0;
    meta.directory = directory;
    meta.phase_ns = '{0.0, 0.0};
    meta.offset = '{0, 0};
    meta.period_epochs = 0;
    meta.shift = '{0, 0};
    meta.reference_delay = 0;
    while ($fscanf(fd, "%s %s", name, value) == 2) begin
      found++;
      case (name)
        "restart_l1":  meta.restart[0] = value.atoi();
        "restart_l2":  meta.restart[1] = value.atoi();
        "capture":     meta.capture    = value.atoi();
        "slot_mask":   meta.slot_mask  = value.atoi();
        "num_bins":    meta.num_bins   = value.atoi();
        "phase_l1_ns": meta.phase_ns[0] = value.atoreal();
        "phase_l2_ns": meta.phase_ns[1] = value.atoreal();
        "offset_l1":   meta.offset[0]  = value.atoi();
        "offset_l2":   meta.offset[1]  = value.atoi();
        "overflow":    meta.overflow   = value.atoi();
        "requant":     meta.requant    = value.atoi();
        "period_epochs": meta.period_epochs = value.atoi();
        "shift_l1":    meta.shift[0]   = value.atoi();
        "shift_l2":    meta.shift[1]   = value.atoi();
        "reference_delay": meta.reference_delay = value.atoi();
        default:       found--;
      endcase
    end
    $fclose(fd);
    if (found < 7)
      abort_run($sformatf("%s/meta.txt holds %0d of its 7 capture fields", directory, found));
  endtask

  // Load one band's samples
  task automatic load_samples(input string directory, input int band);
    string path = {directory, band == BAND_L1 ? "/fe_L1.txt" : "/fe_L2.txt"};
    int fd = open_file(path);
    int i, q;
    int count = 0;
    while ($fscanf(fd, "%d %d", i, q) == 2) begin
      if (band == BAND_L1)
        l1_samples.push_back({i[7:0], q[7:0]});
      else
        l2_samples.push_back({i[7:0], q[7:0]});
      count++;
    end
    $fclose(fd);
    if (count == 0)
      abort_run($sformatf("%s holds no samples", path));
    note($sformatf("loaded %0d samples from %s", count, path));
  endtask

  // Sample at an absolute index, zero past the end of the file
  function automatic logic [15:0] sample_at(input int band, input longint index);
    logic [15:0] value = 16'd0;
    longint size = band == BAND_L1 ? longint'(l1_samples.size()) : longint'(l2_samples.size());
    if (index >= 0 && index < size) begin
      if (band == BAND_L1)
        value = l1_samples[index];
      else
        value = l2_samples[index];
    end
    return value;
  endfunction

  task automatic load_writes(input string directory, output register_write_t writes[$]);
    int fd = open_file({directory, "/regs.txt"});
    longint address, data;
    writes.delete();
    while ($fscanf(fd, "%d %d", address, data) == 2)
      writes.push_back('{address: address[11:0], data: data[31:0]});
    $fclose(fd);
  endtask

  task automatic load_results(input string directory, output result_t results[$]);
    int fd = open_file({directory, "/results.txt"});
    result_t result;
    results.delete();
    while ($fscanf(fd, "%d %d %d %d %d %d %d", result.slot, result.epoch, result.peak,
                   result.phase, result.bin, result.noise, result.flags) == 7)
      results.push_back(result);
    $fclose(fd);
  endtask

  // Per-slot clip counts of a capture, slot and count per line
  task automatic load_clip_counts(input string directory, output int counts[int]);
    int fd = open_file({directory, "/clip_counts.txt"});
    int slot, count;
    counts.delete();
    while ($fscanf(fd, "%d %d", slot, count) == 2)
      counts[slot] = count;
    $fclose(fd);
    if (counts.size() == 0)
      abort_run($sformatf("%s/clip_counts.txt holds no count", directory));
  endtask

  // Samples of a snapshot file that differ from a snapshot read through the host bridge
  function automatic int snapshot_differences(input string directory, input int slot,
                                              input logic [7:0] samples[$]);
    int fd = open_file($sformatf("%s/snap_%02d.txt", directory, slot));
    int q_re, q_im;
    int count = 0;
    int differences = 0;
    while ($fscanf(fd, "%d %d", q_re, q_im) == 2) begin
      if (count >= samples.size() || samples[count] !== {q_re[3:0], q_im[3:0]})
        differences++;
      count++;
    end
    $fclose(fd);
    return differences;
  endfunction

  // Compare a snapshot read through the host bridge with its expected file
  task automatic check_snapshot(input string directory, input int slot,
                                input logic [7:0] samples[$]);
    string path = $sformatf("%s/snap_%02d.txt", directory, slot);
    int fd = open_file(path);
    int q_re, q_im;
    int count = 0;
    int mismatches = 0;
    string first = "";
    logic [7:0] expected;
    while ($fscanf(fd, "%d %d", q_re, q_im) == 2) begin
      expected = {q_re[3:0], q_im[3:0]};
      if (count >= samples.size() || samples[count] !== expected) begin
        if (mismatches < 4)
          first = {first, $sformatf(" n=%0d got 0x%02x expected 0x%02x", count,
                                    count < samples.size() ? samples[count] : 8'h00, expected)};
        mismatches++;
      end
      count++;
    end
    $fclose(fd);
    if (count != SNAPSHOT_DEPTH)
      abort_run($sformatf("%s holds %0d samples", path, count));
    check(mismatches == 0, $sformatf("snapshot slot %0d", slot),
          $sformatf("%0d of %0d samples differ:%s", mismatches, count, first));
  endtask

  // Compare one result with its expected line
  function automatic void check_result(input result_t got, input result_t expected);
    string detail = $sformatf("got slot %0d E %0d peak %0d phase %0d bin %0d noise %0d flags 0x%02x, expected slot %0d E %0d peak %0d phase %0d bin %0d noise %0d flags 0x%02x",
                              got.slot, got.epoch, got.peak, got.phase, got.bin, got.noise, got.flags,
                              expected.slot, expected.epoch, expected.peak, expected.phase,
                              expected.bin, expected.noise, expected.flags);
    bit same = got.slot == expected.slot && got.epoch == expected.epoch && got.peak == expected.peak &&
               got.phase == expected.phase && got.bin == expected.bin &&
               got.noise == expected.noise && got.flags == expected.flags;
    check(same, $sformatf("result slot %0d", expected.slot), detail);
  endfunction
