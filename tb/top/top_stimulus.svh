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
    if (band == BAND_L1) begin
      force dut.g_fe_reset[0].u_fe_reset.async_reset_n = 1'b0;
      #(length);
      release dut.g_fe_reset[0].u_fe_reset.async_reset_n;
    end else begin
      force dut.g_fe_reset[1].u_fe_reset.async_reset_n = 1'b0;
      #(length);
      release dut.g_fe_reset[1].u_fe_reset.async_reset_n;
    end
  endtask

  task automatic hold_usb_reset(input bit asserted);
    if (asserted)
      force dut.u_usb_reset.async_reset_n = 1'b0;
    else
      release dut.u_usb_reset.async_reset_n;
  endtask

  task automatic hold_engine_reset(input bit asserted);
    if (asserted)
      force dut.u_engine_reset.async_reset_n = 1'b0;
    else
      release dut.u_engine_reset.async_reset_n;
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
