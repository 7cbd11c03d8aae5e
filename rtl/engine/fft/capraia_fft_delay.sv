// FFT feedback delay line

module capraia_fft_delay #(
  parameter int WIDTH = 38,
  parameter int DELAY = 16,
  parameter int RAM_MIN_DELAY = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             advance,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DELAY < RAM_MIN_DELAY) begin : g_registers

    logic [WIDTH-1:0] taps [DELAY];

    always_ff @(posedge clk) begin
      if (advance) begin
        taps[0] <= in_data;
        for (int i = 1; i < DELAY; i++)
          taps[i] <= taps[i-1];
      end
    end

    assign out_data = taps[DELAY-1];

    // reset_n only serves the RAM pointer
    logic unused;
    assign unused = reset_n;

  end else begin : g_ram

    // The input and output registers take two advances of the delay
    localparam int DEPTH = DELAY - 2;
    localparam int ADDR_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0]      write_data;
    logic [WIDTH-1:0]      read_data;
    logic [ADDR_WIDTH-1:0] pointer;
    logic [ADDR_WIDTH-1:0] pointer_next;
    logic [ADDR_WIDTH-1:0] read_address;

    assign pointer_next = (pointer == ADDR_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;

    // Read one entry ahead so that read_data always shows the entry at pointer,
    // which is the next to be overwritten. Reads never hit the written address.
    assign read_address = advance ? pointer_next : pointer;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        pointer <= '0;
      else if (advance)
        pointer <= pointer_next;
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        write_data <= in_data;
        out_data <= read_data;
      end
    end

    capraia_ram_1r1w #(
      .WIDTH(WIDTH),
      .DEPTH(DEPTH)
    ) u_ram (
      .clk          (clk),
      .write_enable (advance),
      .write_address(pointer),
      .write_data   (write_data),
      .read_enable  (1'b1),
      .read_address (read_address),
      .read_data    (read_data)
    );

  end

endmodule
