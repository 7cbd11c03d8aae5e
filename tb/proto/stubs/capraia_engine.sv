// Engine stand-in for prototype tests

module capraia_engine
  import capraia_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic [1:0]       sample_valid,
  input  logic [1:0][7:0]  sample_i,
  input  logic [1:0][7:0]  sample_q,
  input  logic [1:0]       sample_epoch,
  input  logic [1:0][15:0] sample_epoch_number,

  input  logic [1:0]       link_trained,
  input  logic [1:0]       link_clock_lost,
  input  logic [1:0]       link_overflow,
  input  logic [1:0]       link_slip,
  input  logic [1:0]       link_margin_low,
  input  logic [1:0]       link_capture_changed,
  input  logic [1:0][31:0] link_status,
  output logic [1:0]       band_running,
  output logic [1:0]       retrain_request,

  input  logic             epoch_tick,
  input  logic [15:0]      epoch_number,
  output logic             epoch_align_request,
  output logic [2:0]       epoch_align_cycles,

  output logic             cfg_clk,
  output logic             cfg_enable,
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [11:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_acknowledge,
  output logic [31:0]      reg_read_data,
  output logic [7:0]       reg_status,

  output logic             external_select,
  output logic             external_write,
  output logic [3:0]       external_address,
  output logic [31:0]      external_write_data,
  input  logic [31:0]      external_read_data,
  input  logic             external_error,
  output logic             capture_start,

  output logic             soft_reset,
  output logic [3:0]       status_leds,
  output logic             trigger,

  output logic [1:0]       trace_running,
  output logic [1:0]       trace_indexed,
  output logic [1:0][5:0]  trace_causes,
  output logic [1:0][15:0] trace_mark_right,
  output logic [1:0][15:0] trace_restart_epoch
);

  // Test words that sum each band's samples, so that synthesis keeps the
  // sample paths; the engine has no registers at these addresses
  localparam logic [11:0] REG_SAMPLE_SUM_L1 = 12'h0F0;
  localparam logic [11:0] REG_SAMPLE_SUM_L2 = 12'h0F1;

  capraia_clock_divider u_cfg_divider (
    .clk_in     (clk),
    .reset_n    (reset_n),
    .clk_out    (cfg_clk),
    .clk_enable (cfg_enable)
  );

  // Sample sums and link events
  logic [1:0][31:0] sample_sum;
  logic [15:0]      events;
  logic [31:0]      scratch;
  logic [2:0]       align_value;
  logic [1:0]       clock_lost_previous;
  logic [1:0][15:0] clock_losses;
  logic [1:0][15:0] slips;
  logic             control_soft;
  logic [1:0]       control_retrain;
  logic             control_align;
  logic [15:0]      event_set;

  always_comb begin
    event_set = '0;
    for (int band = 0; band < 2; band++) begin
      event_set[8 * band + 0] = link_clock_lost[band] && !clock_lost_previous[band];
      event_set[8 * band + 1] = link_slip[band];
      event_set[8 * band + 2] = link_overflow[band];
      event_set[8 * band + 3] = link_margin_low[band];
      event_set[8 * band + 4] = link_capture_changed[band];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_sum <= '0;
      clock_lost_previous <= '0;
      clock_losses <= '0;
      slips <= '0;
      band_running <= '0;
      retrain_request <= '0;
      trigger <= 1'b0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        if (sample_valid[band])
          sample_sum[band] <= sample_sum[band]
                              + {sample_epoch[band] ? sample_epoch_number[band] : 16'h0,
                                 sample_i[band], sample_q[band]};
        clock_lost_previous[band] <= link_clock_lost[band];
        if (event_set[8 * band])
          clock_losses[band] <= clock_losses[band] + 16'd1;
        if (link_slip[band])
          slips[band] <= slips[band] + 16'd1;
        band_running[band] <= link_trained[band] && !link_clock_lost[band];
        retrain_request[band] <= control_retrain[band]
                                 || (clock_lost_previous[band] && !link_clock_lost[band]);
      end
      trigger <= |link_overflow || |event_set[8] || |event_set[0];
    end
  end

  // Band state for the trace. A band runs from the first even mark after its
  // link comes up, and every mark while it runs is known right.
  logic [1:0] restarted;

  assign trace_running = restarted;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      restarted <= '0;
      trace_indexed <= '0;
      trace_causes <= '0;
      trace_mark_right <= '0;
      trace_restart_epoch <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        trace_indexed[band] <= sample_valid[band] && band_running[band]
                               && (restarted[band] || sample_epoch[band] && !sample_epoch_number[band][0]);
        trace_causes[band] <= {restarted[band] && !band_running[band] && event_set[8 * band +: 3] == '0, 2'b00,
                               event_set[8 * band +: 3]};
        if (!band_running[band]) begin
          restarted[band] <= 1'b0;
        end else if (sample_valid[band] && sample_epoch[band]) begin
          if (!restarted[band] && !sample_epoch_number[band][0]) begin
            restarted[band] <= 1'b1;
            trace_restart_epoch[band] <= sample_epoch_number[band];
          end
          if (restarted[band] || !sample_epoch_number[band][0])
            trace_mark_right[band] <= sample_epoch_number[band];
        end
      end
    end
  end

  // Pass a window access out in one clk cycle and keep its answer until the
  // request falls
  logic        in_window;
  logic        window_pending;
  logic        window_done;
  logic [31:0] window_data;
  logic        window_error;

  assign in_window = reg_address[11:4] == REG_EXTERNAL_BASE[11:4];
  assign capture_start = 1'b0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      external_select <= 1'b0;
      external_write <= 1'b0;
      external_address <= '0;
      external_write_data <= '0;
      window_pending <= 1'b0;
      window_done <= 1'b0;
      window_data <= '0;
      window_error <= 1'b0;
    end else begin
      external_select <= 1'b0;
      if (reg_request && in_window && !reg_acknowledge && !window_pending && !window_done) begin
        external_select <= 1'b1;
        external_write <= reg_write;
        external_address <= reg_address[3:0];
        external_write_data <= reg_write_data;
        window_pending <= 1'b1;
      end else if (window_pending) begin
        window_pending <= 1'b0;
        window_done <= 1'b1;
        window_data <= external_read_data;
        window_error <= external_error;
      end else if (!reg_request) begin
        window_done <= 1'b0;
      end
    end
  end

  // Register port, one access per request. Only the general and link
  // registers are here, and a band runs while its link is trained and its
  // clock alive.
  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_acknowledge <= 1'b0;
      reg_read_data <= '0;
      reg_status <= STATUS_OK;
      scratch <= '0;
      events <= '0;
      align_value <= '0;
      control_soft <= 1'b0;
      control_retrain <= '0;
      control_align <= 1'b0;
    end else begin
      control_soft <= 1'b0;
      control_retrain <= '0;
      control_align <= 1'b0;
      events <= events | event_set;
      if (cfg_enable) begin
        if (reg_request && !reg_acknowledge && (!in_window || window_done)) begin
          reg_acknowledge <= 1'b1;
          reg_status <= STATUS_OK;
          reg_read_data <= '0;
          case (reg_address)
            REG_ID:          reg_read_data <= ID_VALUE;
            REG_VERSION:     reg_read_data <= VERSION_VALUE;
            REG_EPOCH:       reg_read_data <= {16'h0, epoch_number};
            REG_EVENTS: begin
              reg_read_data <= {16'h0, events};
              if (reg_write)
                events <= (events & ~reg_write_data[15:0]) | event_set;
            end
            REG_STATUS:      reg_read_data <= {20'h0, ~link_clock_lost[1], ~link_clock_lost[0],
                                               link_trained, 8'h0};
            REG_SCRATCH: begin
              reg_read_data <= scratch;
              if (reg_write)
                scratch <= reg_write_data;
            end
            REG_CONTROL: begin
              if (reg_write) begin
                control_soft <= reg_write_data[CONTROL_SOFT_RESET];
                control_retrain <= {reg_write_data[CONTROL_RETRAIN_L2],
                                    reg_write_data[CONTROL_RETRAIN_L1]};
              end
            end
            REG_LINK_L1:        reg_read_data <= link_status[0];
            REG_LINK_COUNTS_L1: reg_read_data <= {slips[0], clock_losses[0]};
            REG_LINK_L2:        reg_read_data <= link_status[1];
            REG_LINK_COUNTS_L2: reg_read_data <= {slips[1], clock_losses[1]};
            REG_EPOCH_ALIGN: begin
              reg_read_data <= {29'h0, align_value};
              if (reg_write) begin
                align_value <= reg_write_data[2:0];
                control_align <= 1'b1;
              end
            end
            REG_SAMPLE_SUM_L1: reg_read_data <= sample_sum[0];
            REG_SAMPLE_SUM_L2: reg_read_data <= sample_sum[1];
            default:
              if (in_window) begin
                reg_read_data <= window_error || reg_write ? 32'h0 : window_data;
                reg_status <= window_error ? STATUS_ADDRESS : STATUS_OK;
              end else begin
                reg_status <= STATUS_ADDRESS;
              end
          endcase
          if (reg_write && reg_address inside {REG_ID, REG_VERSION, REG_EPOCH, REG_STATUS,
                                               REG_LINK_L1, REG_LINK_COUNTS_L1, REG_LINK_L2,
                                               REG_LINK_COUNTS_L2})
            reg_status <= STATUS_ADDRESS;
        end else if (!reg_request && reg_acknowledge) begin
          reg_acknowledge <= 1'b0;
        end
      end
    end
  end

  assign soft_reset = control_soft;
  assign epoch_align_request = control_align;
  assign epoch_align_cycles = align_value;
  assign status_leds = {epoch_number[9] & ~test_enable, epoch_tick, link_trained};

endmodule
