// Snapshot capture window

module capraia_capture (
  input  logic               clk,
  input  logic               clk_enable,
  input  logic               reset_n,
  input  logic               restart,
  input  logic               capture_arm,
  input  logic [15:0]        capture_offset,
  input  logic [13:0]        capture_mask,
  input  logic               capture_abort,
  input  logic               sample_valid,
  input  logic [3:0]         sample_slot,
  input  logic [26:0]        sample_index,
  input  logic signed [13:0] sample_re,
  input  logic signed [13:0] sample_im,
  output logic               capturing,
  output logic               capture_done,
  output logic               snap_write_enable,
  output logic [3:0]         snap_write_slot,
  output logic [12:0]        snap_write_address,
  output logic signed [13:0] snap_write_re,
  output logic signed [13:0] snap_write_im
);

  localparam int SLOTS = 14;

  logic [15:0]      offset;
  logic [SLOTS-1:0] mask;
  logic [SLOTS-1:0] started;
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] slot_select;
  logic [15:0]      period;
  logic [12:0]      address;
  logic             in_window;
  logic             write;
  logic             cancel;

  // Output j is snapshot sample j - 2048 offset when that lies in 0..6143
  assign period = sample_index[26:11] - offset;
  assign in_window = period < 16'd3;
  assign address = {period[1:0], sample_index[10:0]};

  always_comb begin
    slot_select = '0;
    for (int k = 0; k < SLOTS; k++)
      slot_select[k] = sample_slot == 4'(k);
  end

  // A slot starts only at snapshot sample 0, so a late arm never leaves a
  // snapshot without its beginning
  assign write = capturing && sample_valid && |(slot_select & mask) && in_window &&
                 (|(slot_select & started) || address == '0);

  assign cancel = restart || capture_abort;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capturing    <= 1'b0;
      capture_done <= 1'b0;
      offset       <= '0;
      mask         <= '0;
      started      <= '0;
      finished     <= '0;
    end else if (clk_enable) begin
      capture_done <= 1'b0;
      if (cancel) begin
        capturing <= 1'b0;
      end else if (capture_arm) begin
        capturing <= 1'b1;
        offset    <= capture_offset;
        mask      <= capture_mask;
        started   <= '0;
        finished  <= '0;
      end else if (capturing) begin
        if (write && address == '0)
          started <= started | slot_select;
        if (write && address == 13'(capraia_pkg::SNAPSHOT_DEPTH - 1))
          finished <= finished | slot_select;
        if (&(finished | ~mask)) begin
          capturing    <= 1'b0;
          capture_done <= 1'b1;
        end
      end
    end
  end

  // Register the write bus
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      snap_write_enable <= 1'b0;
    else if (clk_enable)
      snap_write_enable <= write && !cancel && !capture_arm;
  end

  always_ff @(posedge clk) begin
    if (clk_enable) begin
      snap_write_slot    <= sample_slot;
      snap_write_address <= address;
      snap_write_re      <= sample_re;
      snap_write_im      <= sample_im;
    end
  end

endmodule
