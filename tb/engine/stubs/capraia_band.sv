// Band datapath stand-in for the engine testbench

module capraia_band #(
  parameter int BAND = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [capraia_pkg::BAND_ENABLES-1:0]  clk_enable,
  input  logic [capraia_pkg::BAND_RESTARTS-1:0] restart,
  input  logic             in_valid,
  input  logic [7:0]       in_i,
  input  logic [7:0]       in_q,
  input  logic [5:0]       sched_chan,
  input  logic [13:0][5:0] bin_map,
  input  logic [13:0][31:0] freq,
  input  logic [13:0][31:0] bias_phase,
  input  logic [13:0][13:0] bias_delay,
  input  logic             capture_arm,
  input  logic [15:0]      capture_offset,
  input  logic [13:0]      capture_mask,
  input  logic             capture_abort,
  output logic             capturing,
  output logic             capture_done,
  output logic             snap_write_enable,
  output logic [3:0]       snap_write_slot,
  output logic [12:0]      snap_write_address,
  output logic [13:0]      snap_write_re,
  output logic [13:0]      snap_write_im,
  output logic [2:0]       fft_overflow,
  output logic             mixer_overflow,
  output logic             farrow_overflow
);

  import engine_tb_pkg::*;

  localparam int SAMPLES_PER_EPOCH = BAND == 0 ? 36000 : 28000;

  // Settings seen at the last restart, for the testbench to inspect
  logic [13:0][31:0] restart_freq;
  logic [13:0][31:0] restart_bias_phase;
  logic [13:0][13:0] restart_bias_delay;
  logic [13:0][5:0]  restart_bin_map;
  logic [5:0]        restart_sched_chan;
  int unsigned       restarts;

  longint unsigned input_index;
  logic            armed;
  logic [15:0]     offset;
  logic [13:0]     mask;
  logic [7:0]      stamp;
  int              write_slot;
  int              write_sample;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_index        <= 0;
      armed              <= 1'b0;
      capturing          <= 1'b0;
      capture_done       <= 1'b0;
      snap_write_enable  <= 1'b0;
      fft_overflow       <= '0;
      restarts           <= 0;
      restart_freq       <= '0;
      restart_bias_phase <= '0;
      restart_bias_delay <= '0;
      restart_bin_map    <= '0;
      restart_sched_chan <= '0;
    end else if (clk_enable[0]) begin
      capture_done      <= 1'b0;
      snap_write_enable <= 1'b0;
      fft_overflow      <= {2'b00, in_valid && in_q == 8'h7F};

      if (restart[0]) begin
        input_index        <= 0;
        armed              <= 1'b0;
        capturing          <= 1'b0;
        restarts           <= restarts + 1;
        restart_freq       <= freq;
        restart_bias_phase <= bias_phase;
        restart_bias_delay <= bias_delay;
        restart_bin_map    <= bin_map;
        restart_sched_chan <= sched_chan;
      end else begin
        if (in_valid)
          input_index <= input_index + 1;

        if (capture_abort) begin
          armed     <= 1'b0;
          capturing <= 1'b0;
        end else if (capture_arm) begin
          armed     <= 1'b1;
          capturing <= 1'b0;
          offset    <= capture_offset;
          mask      <= capture_mask;
        end else if (armed && in_valid && input_index == longint'(offset) * SAMPLES_PER_EPOCH) begin
          armed        <= 1'b0;
          capturing    <= 1'b1;
          stamp        <= in_i;
          write_slot   <= 0;
          write_sample <= 0;
        end else if (capturing) begin
          if (!mask[write_slot]) begin
            if (write_slot == 13) begin
              capturing    <= 1'b0;
              capture_done <= 1'b1;
            end
            write_slot <= write_slot + 1;
          end else begin
            snap_write_enable  <= 1'b1;
            snap_write_slot    <= 4'(write_slot);
            snap_write_address <= 13'(write_sample);
            snap_write_re      <= stub_output(stamp, 14 * BAND + write_slot, write_sample, 1'b0);
            snap_write_im      <= stub_output(stamp, 14 * BAND + write_slot, write_sample, 1'b1);
            if (write_sample == 6143) begin
              write_sample <= 0;
              write_slot   <= write_slot + 1;
              if (write_slot == 13) begin
                capturing    <= 1'b0;
                capture_done <= 1'b1;
              end
            end else begin
              write_sample <= write_sample + 1;
            end
          end
        end
      end
    end
  end

  assign mixer_overflow  = 1'b0;
  assign farrow_overflow = 1'b0;

endmodule
