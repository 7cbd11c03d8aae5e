// Trace dump port, clk_usb side

module capraia_trace_dump (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        link_up,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [23:0] address,
  input  logic [24:0] length,
  output logic        response_valid,
  output logic        response_accepted,
  output logic        busy,

  output logic        sdram_request,
  output logic [23:0] sdram_start,
  output logic [24:0] sdram_length,
  input  logic        sdram_acknowledge,
  input  logic        sdram_accepted,

  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_take,

  output logic        dump_valid,
  output logic [31:0] dump_data,
  input  logic        dump_take,
  output logic [7:0]  dump_byte,
  input  logic        dump_byte_take
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ASK,
    STATE_RELEASE
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic [24:0] words_left;
  logic [1:0]  byte_index;

  capraia_sync2 u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (sdram_acknowledge),
    .data_out (acknowledge_seen)
  );

  assign request_ready = state == STATE_IDLE && !busy && link_up;

  // Hold the request for the four-phase handshake into clk_sdram.
  // sdram_accepted is stable while the acknowledge is high. A link that
  // goes down drops the request unanswered, as a reset of this domain does.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      sdram_request <= 1'b0;
      sdram_start <= '0;
      sdram_length <= '0;
      response_valid <= 1'b0;
      response_accepted <= 1'b0;
    end else if (!link_up) begin
      state <= STATE_IDLE;
      sdram_request <= 1'b0;
      sdram_start <= '0;
      sdram_length <= '0;
      response_valid <= 1'b0;
      response_accepted <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_valid && request_ready) begin
            sdram_start <= address;
            sdram_length <= length;
            sdram_request <= 1'b1;
            state <= STATE_ASK;
          end
        end

        STATE_ASK: begin
          if (acknowledge_seen) begin
            response_valid <= 1'b1;
            response_accepted <= sdram_accepted;
            sdram_request <= 1'b0;
            state <= STATE_RELEASE;
          end
        end

        default: begin
          if (!acknowledge_seen)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Count the words of an accepted dump out of the port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      words_left <= '0;
    end else if (!link_up) begin
      busy <= 1'b0;
      words_left <= '0;
    end else if (state == STATE_ASK && acknowledge_seen) begin
      busy <= sdram_accepted && sdram_length != '0;
      words_left <= sdram_length;
    end else if (fifo_take) begin
      words_left <= words_left - 25'd1;
      if (words_left == 25'd1)
        busy <= 1'b0;
    end
  end

  // Word and byte views of the same FIFO head, least significant byte first
  assign dump_valid = fifo_valid;
  assign dump_data = fifo_data;
  assign dump_byte = fifo_data[8 * byte_index +: 8];
  assign fifo_take = fifo_valid && (dump_take || (dump_byte_take && byte_index == 2'd3));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      byte_index <= '0;
    else if (!link_up)
      byte_index <= '0;
    else if (fifo_valid && dump_take)
      byte_index <= '0;
    else if (fifo_valid && dump_byte_take)
      byte_index <= byte_index + 2'd1;
  end

endmodule
