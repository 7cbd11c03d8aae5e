// FFT feedback delay line

module capraia_fft_delay #(
  parameter int WIDTH = 38,
  parameter int DELAY = 16,
  parameter int RAM_MIN_DELAY = 16,
  parameter int SPLIT_MIN_DELAY = 128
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

    // A long delay keeps only 36 bits of its word in the RAM, so that the word
    // fits one block RAM port, and passes the bits above through a 16-word ring
    localparam int LOW_WIDTH = (DELAY >= SPLIT_MIN_DELAY && WIDTH > 36) ? 36 : WIDTH;

    // The input and output registers take two advances of the delay
    localparam int DEPTH = DELAY - 2;
    localparam int ADDR_WIDTH = $clog2(DEPTH);

    logic [LOW_WIDTH-1:0]  write_data;
    logic [LOW_WIDTH-1:0]  read_data;
    logic [LOW_WIDTH-1:0]  low_out;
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
        write_data <= in_data[LOW_WIDTH-1:0];
        low_out <= read_data;
      end
    end

    capraia_ram_1r1w #(
      .WIDTH(LOW_WIDTH),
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

    if (LOW_WIDTH < WIDTH) begin : g_ring

      // Each of the 16 ring words holds DELAY / 16 fields of the upper bits.
      // A write shifts its word up by one field, so a field reaches the top
      // after DELAY / 16 visits of the pointer, which is DELAY advances.
      localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;
      localparam int FIELDS = DELAY / 16;
      localparam int RING_WIDTH = FIELDS * HIGH_WIDTH;

      if (DELAY % 16 != 0) begin : g_bad_delay
        $error("capraia_fft_delay splits only delays that are a multiple of 16");
      end

      logic [3:0]            ring_pointer;
      logic [3:0]            ring_read_address;
      logic [RING_WIDTH-1:0] ring_word;
      logic [RING_WIDTH-1:0] ring_write_word;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
          ring_pointer <= '0;
        else if (advance)
          ring_pointer <= ring_pointer + 1'b1;
      end

      // Read ahead as for the block RAM, so ring_word is the word at ring_pointer
      assign ring_read_address = advance ? ring_pointer + 1'b1 : ring_pointer;
      assign ring_write_word = {ring_word[RING_WIDTH-HIGH_WIDTH-1:0], in_data[WIDTH-1:LOW_WIDTH]};

      capraia_ram_1r1w #(
        .WIDTH(RING_WIDTH),
        .DEPTH(16)
      ) u_ring (
        .clk          (clk),
        .write_enable (advance),
        .write_address(ring_pointer),
        .write_data   (ring_write_word),
        .read_enable  (1'b1),
        .read_address (ring_read_address),
        .read_data    (ring_word)
      );

      assign out_data = {ring_word[RING_WIDTH-1 -: HIGH_WIDTH], low_out};

    end else begin : g_whole

      assign out_data = low_out;

    end

  end

endmodule
