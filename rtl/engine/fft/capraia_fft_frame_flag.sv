// Per-frame saturation record

module capraia_fft_frame_flag #(
  parameter int  POINTS = 2048,
  parameter int  LATENCY = 0,
  localparam int POSITION_BITS = $clog2(POINTS) + 2
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     advance,
  input  logic [POSITION_BITS-1:0] position,
  input  logic                     saturated,
  input  logic                     clear,
  input  logic [1:0]               clear_frame,
  output logic [3:0]               pending
);

  localparam int INDEX_BITS = $clog2(POINTS);

  localparam int START = capraia_fft_pkg::reset_position(4 * POINTS, LATENCY);

  // Position counts the register that the saturated element enters on this
  // advance, so the element is the one after position
  logic       primed;
  logic       frame_last;
  logic       cycle_last;
  logic       entering_real;
  logic [1:0] entering_frame;
  logic [3:0] sticky;

  // Register the position compares one element ahead
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_last <= START % POINTS == POINTS - 1;
      cycle_last <= START == 4 * POINTS - 1;
    end else if (advance) begin
      frame_last <= position[INDEX_BITS-1:0] == INDEX_BITS'(POINTS - 2);
      cycle_last <= position == POSITION_BITS'(4 * POINTS - 2);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      primed <= START == 0;
    else if (advance && cycle_last)
      primed <= 1'b1;
  end

  assign entering_real = primed || cycle_last;
  assign entering_frame = position[POSITION_BITS-1 -: 2] + {1'b0, frame_last};

  always_comb begin
    pending = sticky;
    if (advance && saturated && entering_real)
      pending[entering_frame] = 1'b1;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      sticky <= '0;
    else if (advance) begin
      sticky <= pending;
      if (clear)
        sticky[clear_frame] <= 1'b0;
    end
  end

endmodule
