// Front-end numbering monitor and disturbances

  bit sample_monitor_on [2] = '{1'b1, 1'b1};
  int sample_epochs_checked [2] = '{0, 0};
  int sample_epochs_wrong [2] = '{0, 0};

  // At every epoch edge the first sample after it must be absolute sample 36,000 e or 28,000 e.
  // Past the case's samples only the number is checked, because the models wrap their sample memory.
  task automatic monitor_samples(input int band, input longint offset);
    longint per_epoch = band == BAND_L1 ? 36000 : 28000;
    longint loaded = band == BAND_L1 ? longint'(l1_samples.size()) : longint'(l2_samples.size());
    longint expected;
    for (int epoch = 1; ; epoch++) begin
      wait_until(real'(epoch) * 1ms, "sample monitor");
      if (band == BAND_L1) @(fe_number[0]); else @(fe_number[1]);
      if (!sample_monitor_on[band])
        continue;
      expected = per_epoch * epoch;
      sample_epochs_checked[band]++;
      if (fe_number[band] + offset != expected
          || (!fe_training[band] && expected < loaded
              && {fe_i[band], fe_q[band]} != sample_at(band, expected))) begin
        sample_epochs_wrong[band]++;
        if (sample_epochs_wrong[band] <= 3)
          note($sformatf("%s epoch %0d: front end sends sample %0d (%02x %02x), expected %0d (%04x)",
                         band == BAND_L1 ? "L1" : "L2", epoch, fe_number[band] + offset,
                         fe_i[band], fe_q[band], expected, sample_at(band, expected)));
      end
    end
  endtask

  task automatic start_sample_monitors(input case_t meta);
    fork
      monitor_samples(BAND_L1, longint'(meta.offset[0]));
      monitor_samples(BAND_L2, longint'(meta.offset[1]));
    join_none
  endtask

  function automatic void check_sample_monitors();
    for (int band = 0; band < 2; band++)
      if (sample_monitor_on[band])
        check(sample_epochs_checked[band] > 0 && sample_epochs_wrong[band] == 0,
              $sformatf("%s front-end sample numbering", band == BAND_L1 ? "L1" : "L2"),
              $sformatf("%0d of %0d epochs wrong", sample_epochs_wrong[band],
                        sample_epochs_checked[band]));
  endfunction

  // Hold a domain's reset synchronizer input low
  task automatic pulse_fe_reset(input int band, input realtime length);
    note($sformatf("resetting the %s forwarded-clock domain for %0.0f ns",
                   band == BAND_L1 ? "L1" : "L2", length / 1ns));
`ifdef CAPRAIA_NETLIST
    abort_run("a domain reset reaches into the design, which the netlist does not keep");
`else
    if (band == BAND_L1) begin
      force dut.g_fe_reset[0].u_fe_reset.async_reset_n = 1'b0;
      #(length);
      release dut.g_fe_reset[0].u_fe_reset.async_reset_n;
    end else begin
      force dut.g_fe_reset[1].u_fe_reset.async_reset_n = 1'b0;
      #(length);
      release dut.g_fe_reset[1].u_fe_reset.async_reset_n;
    end
`endif
  endtask

  task automatic hold_usb_reset(input bit asserted);
`ifdef CAPRAIA_NETLIST
    abort_run("a domain reset reaches into the design, which the netlist does not keep");
`else
    if (asserted)
      force dut.u_usb_reset.async_reset_n = 1'b0;
    else
      release dut.u_usb_reset.async_reset_n;
`endif
  endtask

  task automatic hold_engine_reset(input bit asserted);
`ifdef CAPRAIA_NETLIST
    abort_run("a domain reset reaches into the design, which the netlist does not keep");
`else
    if (asserted)
      force dut.u_engine_reset.async_reset_n = 1'b0;
    else
      release dut.u_engine_reset.async_reset_n;
`endif
  endtask

  // Stop a forwarded clock while its data keep running
  task automatic stop_fe_clock(input int band, input realtime length);
    note($sformatf("stopping the %s forwarded clock for %0.0f ns", band == BAND_L1 ? "L1" : "L2",
                   length / 1ns));
    fe_enable[band] = 1'b0;
    #(length);
    fe_enable[band] = 1'b1;
  endtask

  task automatic drop_fe_pulse(input int band);
    note($sformatf("removing one %s forwarded-clock pulse", band == BAND_L1 ? "L1" : "L2"));
    fe_drop[band] = 1'b1;
    #(100ns);
    fe_drop[band] = 1'b0;
  endtask

  // Wait for a training request pin
  task automatic expect_training_request(input int band, input realtime limit);
    realtime start = $realtime;
    logic request;
    forever begin
      request = band == BAND_L1 ? fe_l1_training_request : fe_l2_training_request;
      if (request === 1'b1 || $realtime - start > limit)
        break;
      #(10ns);
    end
    check(request === 1'b1, $sformatf("%s training request asserted", band == BAND_L1 ? "L1" : "L2"),
          $sformatf("not within %0.1f us", limit / 1us));
  endtask

  // Index zero probe

  // The sample that the engine takes as the first after epoch e must be the first sample that
  // the front end started after epoch edge e. Epochs from epoch_shift_from on fall
  // epoch_edge_shift later, after an EPOCH_ALIGN write. The epoch in epoch_skip is not checked,
  // because the write may lengthen the epoch before it or the one after.
  realtime     epoch_edge_shift = 0;
  int          epoch_shift_from = 1 << 30;
  int          epoch_skip = -1;
  logic [15:0] fe_after_epoch [2][int][$];
  int          probe_checked [2] = '{0, 0};
  int          probe_wrong [2] = '{0, 0};
  int          probe_restarts [2] = '{0, 0};
  localparam int PROBE_SAMPLES = 4;

  function automatic realtime epoch_edge_time(input int epoch);
    return real'(epoch) * 1ms + (epoch >= epoch_shift_from ? epoch_edge_shift : 0.0);
  endfunction

  // Record the first front-end samples after every epoch edge
  task automatic record_fe_epochs(input int band);
    realtime edge_time;
    for (int epoch = 1; ; epoch++) begin
      edge_time = epoch_edge_time(epoch);
      if ($realtime > edge_time)
        continue;
      #(edge_time - $realtime);
      if (epoch == epoch_skip)
        continue;
      for (int k = 0; k < PROBE_SAMPLES; k++) begin
        if (band == BAND_L1) @(fe_number[0]); else @(fe_number[1]);
        fe_after_epoch[band][epoch].push_back({fe_i[band], fe_q[band]});
      end
    end
  endtask

  function automatic bit same_words(input logic [15:0] first[$], input logic [15:0] second[$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[k])
      if (first[k] !== second[k])
        return 0;
    return 1;
  endfunction

  // Compare the samples the engine takes at each epoch mark with the record
  task automatic probe_engine_epochs(input int band);
    logic [15:0] got[$];
    logic [15:0] sent[$];
    int epoch;
`ifdef CAPRAIA_NETLIST
    abort_run("the index zero probe reaches into the design, which the netlist does not keep");
`else
    forever begin
      @(negedge dut.clk_engine);
      if (!(dut.sample_valid[band] && dut.sample_epoch[band]))
        continue;
      epoch = int'(dut.sample_epoch_number[band]);
      got.delete();
      got.push_back({dut.sample_i[band], dut.sample_q[band]});
      while (got.size() < PROBE_SAMPLES) begin
        @(negedge dut.clk_engine);
        if (dut.sample_valid[band])
          got.push_back({dut.sample_i[band], dut.sample_q[band]});
      end
      if (!fe_after_epoch[band].exists(epoch) || fe_after_epoch[band][epoch].size() < PROBE_SAMPLES)
        continue;
      sent = fe_after_epoch[band][epoch];
      probe_checked[band]++;
      if (!same_words(got, sent)) begin
        probe_wrong[band]++;
        note($sformatf("%s epoch %0d: engine takes %04x %04x %04x %04x as index zero, the front end sent %04x %04x %04x %04x after the edge",
                       band == BAND_L1 ? "L1" : "L2", epoch, got[0], got[1], got[2], got[3],
                       sent[0], sent[1], sent[2], sent[3]));
      end
    end
`endif
  endtask

  task automatic start_epoch_probe();
    fork
      record_fe_epochs(BAND_L1);
      record_fe_epochs(BAND_L2);
      probe_engine_epochs(BAND_L1);
      probe_engine_epochs(BAND_L2);
    join_none
  endtask

  function automatic void check_epoch_probe(input int least);
    for (int band = 0; band < 2; band++)
      check(probe_checked[band] >= least && probe_wrong[band] == 0,
            $sformatf("%s index zero at every epoch mark", band == BAND_L1 ? "L1" : "L2"),
            $sformatf("%0d of %0d epoch marks wrong, at least %0d needed", probe_wrong[band],
                      probe_checked[band], least));
  endfunction

  // Front-end placement

  localparam real FE_PERIOD_NS [2] = '{500.0 / 36.0, 500.0 / 28.0};
  localparam int  FE_CYCLES [2] = '{36, 28};

  typedef enum {EDGE_SAMPLE_START, EDGE_SECOND_CYCLE, EDGE_FALLING} fe_edge_t;

  // Phase that puts the epoch edge offset_ns after a forwarded edge of the given kind (a
  // negative offset is before it). The epoch edge falls position reference cycles after the
  // start of a front-end group. Rising edge c of a group is at phase + c periods, and c = -1
  // is the last cycle of the group before. Samples start on even cycles.
  function automatic real fe_phase_for(input int band, input int position, input fe_edge_t kind,
                                       input real offset_ns);
    real period = FE_PERIOD_NS[band];
    real phase;
    for (int c = -1; c < FE_CYCLES[band]; c++) begin
      if (kind == EDGE_SAMPLE_START && (c & 1) != 0)
        continue;
      if (kind == EDGE_SECOND_CYCLE && (c & 1) == 0)
        continue;
      phase = 100.0 * position - (real'(c) + (kind == EDGE_FALLING ? 0.5 : 0.0)) * period - offset_ns;
      if (phase >= 5.0 && phase <= 95.0)
        return phase;
    end
    abort_run($sformatf("no front-end phase puts the epoch edge near that edge (band %0d, position %0d)",
                        band, position));
    return 0.0;
  endfunction

  // Placements of the epoch edge for each front-end reference delay, L1 then L2
  fe_edge_t placement_kind [5][2] = '{
    '{EDGE_SAMPLE_START, EDGE_FALLING},
    '{EDGE_SAMPLE_START, EDGE_SAMPLE_START},
    '{EDGE_FALLING,      EDGE_SAMPLE_START},
    '{EDGE_SECOND_CYCLE, EDGE_SECOND_CYCLE},
    '{EDGE_FALLING,      EDGE_FALLING}
  };
  real placement_offset [5][2] = '{
    '{-0.2,  0.2},
    '{ 0.2, -0.2},
    '{-0.2,  0.2},
    '{-0.2,  0.2},
    '{ 0.2, -0.2}
  };

  // Set the front-end phases of the epoch_phase test before the front ends start
  function automatic void place_epoch_edge();
    int delay = 0;
    string kinds [3] = '{"sample-start rising", "second-cycle rising", "falling"};
    if (test_name != "epoch_phase")
      return;
    void'($value$plusargs("FE_REFERENCE_DELAY=%d", delay));
    if (delay < 0 || delay > 4)
      abort_run($sformatf("FE_REFERENCE_DELAY=%0d, 0 to 4 expected", delay));
    for (int band = 0; band < 2; band++) begin
      fe_phase_ns[band] = fe_phase_for(band, 4 - delay, placement_kind[delay][band],
                                       placement_offset[delay][band]);
      note($sformatf("%s epoch edge %0.1f ns %s a %s edge, %0d reference cycles into the front-end group, phase %0.3f ns",
                     band == BAND_L1 ? "L1" : "L2", placement_offset[delay][band] < 0.0 ?
                     -placement_offset[delay][band] : placement_offset[delay][band],
                     placement_offset[delay][band] < 0 ? "before" : "after",
                     kinds[int'(placement_kind[delay][band])], 4 - delay, fe_phase_ns[band]));
    end
  endfunction
