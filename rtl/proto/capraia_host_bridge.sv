// USB host bridge

module capraia_host_bridge
  import capraia_pkg::*;
#(
  parameter int REQUEST_TIMEOUT = 65536
) (
  input  logic        clk_usb,
  input  logic        usb_reset_n,

  input  logic [7:0]  data_in,
  input  logic        rxf_n_in,
  input  logic        txe_n_in,
  output logic [7:0]  data_out,
  output logic        drive,
  output logic        rd_strobe_n,
  output logic        wr_strobe_n,
  output logic        oe_strobe_n,
  output logic        siwu_strobe_n,

  input  logic        cfg_clk,
  input  logic        cfg_enable,
  input  logic        cfg_reset_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data,
  input  logic [7:0]  reg_status,

  output logic        dump_request_valid,
  input  logic        dump_request_ready,
  output logic [23:0] dump_address,
  output logic [24:0] dump_length,
  input  logic        dump_response_valid,
  input  logic        dump_response_accepted,
  input  logic        dump_link_up,
  input  logic        dump_busy,
  input  logic        dump_valid,
  input  logic [31:0] dump_data,
  output logic        dump_take
);

  // Register bus crossing, usb side
  logic        request_usb;
  logic        acknowledge_seen;
  logic        engine_up;
  logic        engine_ready;
  logic        engine_settled;
  logic [3:0]  ready_cycles;
  logic [2:0]  capture_age;
  logic        access_start;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [7:0]  access_status;

  // Engine up for this many cycles before a request is raised, so that the
  // cfg side has seen the request low since its reset
  localparam int SETTLE_CYCLES = 8;

  // A reset clears the read data at once but reaches engine_ready only
  // through the synchronizers. A reset seen within this many cycles of taking
  // the acknowledge may have cleared the data before it was taken.
  localparam int CAPTURE_GUARD = 6;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_ACKNOWLEDGE,
    ACCESS_WAIT_RELEASE,
    ACCESS_REFUSE
  } access_state_t;

  access_state_t access_state;

  capraia_sync2 u_acknowledge_sync (
    .clk      (clk_usb),
    .reset_n  (usb_reset_n),
    .data_in  (reg_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Stretch the engine reset to at least two clk_usb edges so that a short
  // one is never missed, then take it out of its asynchronous fall
  capraia_reset_sync u_engine_reset_sync (
    .clk           (clk_usb),
    .async_reset_n (cfg_reset_n),
    .reset_n       (engine_up)
  );

  capraia_sync2 u_engine_ready_sync (
    .clk      (clk_usb),
    .reset_n  (usb_reset_n),
    .data_in  (engine_up),
    .data_out (engine_ready)
  );

  assign engine_settled = ready_cycles == 4'(SETTLE_CYCLES);

  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n)
      ready_cycles <= '0;
    else if (!engine_ready)
      ready_cycles <= '0;
    else if (!engine_settled)
      ready_cycles <= ready_cycles + 4'd1;
  end

  // Address, data and the read result are held through the whole handshake.
  // An access that meets a clk_engine reset is answered NOT_READY and its
  // request withdrawn.
  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      access_state <= ACCESS_IDLE;
      request_usb <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      access_done <= 1'b0;
      access_read_data <= '0;
      access_status <= STATUS_OK;
      capture_age <= '0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start && !engine_ready) begin
            access_read_data <= '0;
            access_status <= STATUS_NOT_READY;
            access_state <= ACCESS_REFUSE;
          end else if (access_start && engine_settled && !acknowledge_seen) begin
            reg_write <= access_write;
            reg_address <= access_address;
            reg_write_data <= access_data;
            request_usb <= 1'b1;
            access_state <= ACCESS_WAIT_ACKNOWLEDGE;
          end
        end

        ACCESS_WAIT_ACKNOWLEDGE: begin
          if (!engine_ready) begin
            request_usb <= 1'b0;
            access_read_data <= '0;
            access_status <= STATUS_NOT_READY;
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (acknowledge_seen) begin
            access_read_data <= reg_read_data;
            access_status <= reg_status;
            request_usb <= 1'b0;
            capture_age <= '0;
            access_state <= ACCESS_WAIT_RELEASE;
          end
        end

        ACCESS_WAIT_RELEASE: begin
          if (capture_age != 3'(CAPTURE_GUARD))
            capture_age <= capture_age + 3'd1;
          if (!engine_ready && capture_age != 3'(CAPTURE_GUARD)) begin
            access_read_data <= '0;
            access_status <= STATUS_NOT_READY;
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (!acknowledge_seen && capture_age == 3'(CAPTURE_GUARD)) begin
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end

        // Leave idle for a cycle so that the parser withdraws the start
        default: begin
          access_done <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Register bus crossing, cfg side: two flops that advance with cfg_enable.
  // They leave reset high and pass a request on only once they have seen it
  // low, so a request left high into an engine reset is never performed
  // after it.
  (* keep *) logic request_meta;
  (* keep *) logic request_cfg;
  logic request_armed;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      request_meta <= 1'b1;
      request_cfg <= 1'b1;
      request_armed <= 1'b0;
    end else if (cfg_enable) begin
      request_meta <= request_usb;
      request_cfg <= request_meta;
      if (!request_cfg)
        request_armed <= 1'b1;
    end
  end

  assign reg_request = request_cfg && request_armed;

  // Bus direction. The FT232H drives DATA while OE# is low, so a cycle is
  // left between OE# and our own drive in each direction.
  typedef enum logic [2:0] {
    BUS_READ,
    BUS_TO_WRITE,
    BUS_TURN_WRITE,
    BUS_WRITE,
    BUS_TO_READ
  } bus_state_t;

  // Strobes start inactive before the first clk_usb edge of the reset
  logic rd_n = 1'b1;
  logic wr_n = 1'b1;
  logic oe_n = 1'b1;
  logic siwu_n = 1'b1;

  assign rd_strobe_n = rd_n;
  assign wr_strobe_n = wr_n;
  assign oe_strobe_n = oe_n;
  assign siwu_strobe_n = siwu_n;

  bus_state_t bus_state;
  logic       want_transmit;
  logic       oe_settled;

  // A strobe register reaches its pin one cycle later through the IO
  // register, and the FT232H reply to it comes back through the input IO
  // register two cycles after that
  localparam int ROUND_TRIP = 3;

  logic [ROUND_TRIP-1:0] rd_history;
  logic [ROUND_TRIP-1:0] wr_history;
  logic [ROUND_TRIP-1:0] oe_history;
  logic                  byte_valid;
  logic                  write_taken;

  assign byte_valid = !rd_history[ROUND_TRIP-1] && !oe_history[ROUND_TRIP-1] && !rxf_n_in;
  assign write_taken = !wr_history[ROUND_TRIP-1] && !txe_n_in;

  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      rd_history <= '1;
      wr_history <= '1;
      oe_history <= '1;
    end else begin
      rd_history <= {rd_history[ROUND_TRIP-2:0], rd_n};
      wr_history <= {wr_history[ROUND_TRIP-2:0], wr_n};
      oe_history <= {oe_history[ROUND_TRIP-2:0], oe_n};
    end
  end

  // Reader: never more reads in flight than bytes the parser still wants
  logic [3:0] want = 4'd1;
  logic [3:0] pending;
  logic       issue_read;

  assign issue_read = bus_state == BUS_READ && oe_settled && !want_transmit
                      && pending < want && !rxf_n_in;

  // Transmitter: one byte per round trip, resent until the FT232H takes it
  logic [55:0] transmit_bytes;
  logic [2:0]  transmit_count;
  logic        write_in_flight;
  logic [2:0]  write_wait;
  logic        response_end;

  assign want_transmit = transmit_count != '0 || write_in_flight;

  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      bus_state <= BUS_READ;
      oe_n <= 1'b1;
      oe_settled <= 1'b0;
      rd_n <= 1'b1;
      wr_n <= 1'b1;
      drive <= 1'b0;
      siwu_n <= 1'b1;
      data_out <= '0;
      pending <= '0;
      write_in_flight <= 1'b0;
      write_wait <= '0;
    end else begin
      rd_n <= 1'b1;
      wr_n <= 1'b1;
      siwu_n <= 1'b1;

      if (!rd_history[ROUND_TRIP-1] && !oe_history[ROUND_TRIP-1])
        pending <= pending - 4'd1 + 4'(issue_read);
      else
        pending <= pending + 4'(issue_read);

      case (bus_state)
        BUS_READ: begin
          oe_n <= 1'b0;
          oe_settled <= !oe_n;
          if (issue_read)
            rd_n <= 1'b0;
          if (want_transmit && pending == '0 && rd_n && rd_history == '1) begin
            oe_n <= 1'b1;
            oe_settled <= 1'b0;
            bus_state <= BUS_TO_WRITE;
          end
        end

        BUS_TO_WRITE: bus_state <= BUS_TURN_WRITE;

        BUS_TURN_WRITE: begin
          drive <= 1'b1;
          bus_state <= BUS_WRITE;
        end

        BUS_WRITE: begin
          if (write_in_flight) begin
            write_wait <= write_wait + 3'd1;
            if (write_wait == 3'(ROUND_TRIP)) begin
              write_wait <= '0;
              if (write_taken) begin
                write_in_flight <= 1'b0;
                if (transmit_count == '0 && response_end)
                  siwu_n <= 1'b0;
              end else begin
                wr_n <= 1'b0;
              end
            end
          end else if (transmit_count != '0) begin
            data_out <= transmit_bytes[7:0];
            wr_n <= 1'b0;
            write_in_flight <= 1'b1;
            write_wait <= '0;
          end else begin
            drive <= 1'b0;
            bus_state <= BUS_TO_READ;
          end
        end

        default: bus_state <= BUS_READ;
      endcase
    end
  end

  // Dump port readiness, low while clk_sdram is in reset. It falls
  // asynchronously with that reset, so it passes two flops before the parser.
  logic dump_ready;

  capraia_sync2 u_dump_link_sync (
    .clk      (clk_usb),
    .reset_n  (usb_reset_n),
    .data_in  (dump_link_up),
    .data_out (dump_ready)
  );

  // Request parser and responses
  typedef enum logic [3:0] {
    PARSE_SYNC,
    PARSE_COMMAND,
    PARSE_ARGUMENTS,
    PARSE_EXECUTE,
    PARSE_ACCESS,
    PARSE_REPEAT_READ,
    PARSE_REPEAT_SEND,
    PARSE_DUMP_REQUEST,
    PARSE_DUMP_SEND,
    PARSE_RESPOND
  } parse_state_t;

  parse_state_t parse_state;
  logic [7:0]   command;
  logic [63:0]  arguments;
  logic [3:0]   argument_index;
  logic [15:0]  repeat_left;
  logic [7:0]   first_error;
  logic         repeat_refused;
  logic         result_ready;
  logic [31:0]  result_word;
  logic [55:0]  load_bytes;
  logic [2:0]   load_count;
  logic         load_end;
  logic         load;
  logic [24:0]  dump_left;
  logic [7:0]   dump_status;
  logic         transmit_free;
  logic [16:0]  idle_cycles;
  logic         request_open;
  logic         timed_out;

  // Hand the next response bytes over as soon as the last one is on the bus,
  // so a dump keeps the bus in the write direction between words
  assign transmit_free = transmit_count == '0 && !load;

  // Drop a request whose next byte has not come within REQUEST_TIMEOUT cycles
  assign request_open = parse_state == PARSE_COMMAND || parse_state == PARSE_ARGUMENTS;
  assign timed_out    = request_open && !byte_valid && idle_cycles == 17'(REQUEST_TIMEOUT - 1);

  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n)
      idle_cycles <= '0;
    else if (!request_open || byte_valid)
      idle_cycles <= '0;
    else
      idle_cycles <= idle_cycles + 17'd1;
  end

  // Take a dump word whenever the transmitter is free
  assign dump_take = parse_state == PARSE_DUMP_SEND && dump_left != '0 && transmit_free && dump_valid;

  function automatic logic [3:0] argument_length(logic [7:0] code);
    case (code)
      HOST_WRITE:       return 4'd6;
      HOST_READ:        return 4'd2;
      HOST_READ_REPEAT: return 4'd4;
      HOST_TRACE_DUMP:  return 4'd8;
      default:          return 4'd0;
    endcase
  endfunction

  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      transmit_bytes <= '0;
      transmit_count <= '0;
      response_end <= 1'b0;
    end else begin
      if (load) begin
        transmit_bytes <= load_bytes;
        transmit_count <= load_count;
        response_end <= load_end;
      end else if (bus_state == BUS_WRITE && !write_in_flight && transmit_count != '0) begin
        transmit_bytes <= transmit_bytes >> 8;
        transmit_count <= transmit_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_usb or negedge usb_reset_n) begin
    if (!usb_reset_n) begin
      parse_state <= PARSE_SYNC;
      want <= 4'd1;
      command <= '0;
      arguments <= '0;
      argument_index <= '0;
      repeat_left <= '0;
      first_error <= STATUS_OK;
      repeat_refused <= 1'b0;
      result_ready <= 1'b0;
      result_word <= '0;
      access_start <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      load <= 1'b0;
      load_bytes <= '0;
      load_count <= '0;
      load_end <= 1'b0;
      dump_request_valid <= 1'b0;
      dump_address <= '0;
      dump_length <= '0;
      dump_left <= '0;
      dump_status <= STATUS_OK;
    end else begin
      load <= 1'b0;
      if (byte_valid)
        want <= want - 4'd1;

      if (timed_out) begin
        load_bytes <= {32'h0, STATUS_TIMEOUT, parse_state == PARSE_COMMAND ? 8'h00 : command, HOST_RESPONSE_SYNC};
        load_count <= 3'd3;
        load_end <= 1'b1;
        load <= 1'b1;
        want <= '0;
        parse_state <= PARSE_RESPOND;
      end else case (parse_state)
        PARSE_SYNC: begin
          if (byte_valid) begin
            want <= 4'd1;
            if (data_in == HOST_REQUEST_SYNC)
              parse_state <= PARSE_COMMAND;
          end
        end

        PARSE_COMMAND: begin
          if (byte_valid) begin
            command <= data_in;
            argument_index <= '0;
            arguments <= '0;
            want <= argument_length(data_in);
            if (argument_length(data_in) == '0) begin
              load_bytes <= {32'h0, STATUS_COMMAND, data_in, HOST_RESPONSE_SYNC};
              load_count <= 3'd3;
              load_end <= 1'b1;
              load <= 1'b1;
              parse_state <= PARSE_RESPOND;
            end else begin
              parse_state <= PARSE_ARGUMENTS;
            end
          end
        end

        PARSE_ARGUMENTS: begin
          if (byte_valid) begin
            arguments[8 * argument_index +: 8] <= data_in;
            argument_index <= argument_index + 4'd1;
            if (want == 4'd1)
              parse_state <= PARSE_EXECUTE;
          end
        end

        PARSE_EXECUTE: begin
          access_address <= arguments[11:0];
          access_data <= arguments[47:16];
          first_error <= STATUS_OK;
          repeat_refused <= 1'b0;
          repeat_left <= arguments[31:16];
          case (command)
            HOST_WRITE: begin
              access_write <= 1'b1;
              access_start <= 1'b1;
              parse_state <= PARSE_ACCESS;
            end
            HOST_READ: begin
              access_write <= 1'b0;
              access_start <= 1'b1;
              parse_state <= PARSE_ACCESS;
            end
            HOST_READ_REPEAT: begin
              access_write <= 1'b0;
              load_bytes <= {40'h0, HOST_READ_REPEAT, HOST_RESPONSE_SYNC};
              load_count <= 3'd2;
              load_end <= 1'b0;
              load <= 1'b1;
              parse_state <= PARSE_REPEAT_READ;
            end
            default: begin
              dump_address <= arguments[23:0];
              dump_length <= arguments[56:32];
              if (arguments[63:32] > 32'h0100_0000 || !dump_ready) begin
                load_bytes <= {32'h0, arguments[63:32] > 32'h0100_0000 ? STATUS_ADDRESS : STATUS_NOT_READY,
                               HOST_TRACE_DUMP, HOST_RESPONSE_SYNC};
                load_count <= 3'd3;
                load_end <= 1'b1;
                load <= 1'b1;
                parse_state <= PARSE_RESPOND;
              end else begin
                dump_request_valid <= 1'b1;
                parse_state <= PARSE_DUMP_REQUEST;
              end
            end
          endcase
        end

        // A clk_sdram reset drops a taken request without an answer. The
        // port stays down for longer than the synchronizer delay, so it
        // cannot take the request again before NOT_READY withdraws it.
        PARSE_DUMP_REQUEST: begin
          if (dump_request_valid && dump_request_ready)
            dump_request_valid <= 1'b0;

          if (dump_response_valid) begin
            dump_request_valid <= 1'b0;
            dump_left <= dump_length;
            dump_status <= STATUS_OK;
            load_bytes <= {32'h0, dump_response_accepted ? STATUS_OK : STATUS_BUSY, HOST_TRACE_DUMP,
                           HOST_RESPONSE_SYNC};
            load_count <= 3'd3;
            load_end <= !dump_response_accepted;
            load <= 1'b1;
            parse_state <= parse_state_t'(dump_response_accepted ? PARSE_DUMP_SEND : PARSE_RESPOND);
          end else if (!dump_ready) begin
            dump_request_valid <= 1'b0;
            load_bytes <= {32'h0, STATUS_NOT_READY, HOST_TRACE_DUMP, HOST_RESPONSE_SYNC};
            load_count <= 3'd3;
            load_end <= 1'b1;
            load <= 1'b1;
            parse_state <= PARSE_RESPOND;
          end
        end

        // Send each word as it arrives, zeros once the dump has ended early
        PARSE_DUMP_SEND: begin
          if (transmit_free) begin
            if (dump_left == '0) begin
              load_bytes <= {48'h0, dump_status};
              load_count <= 3'd1;
              load_end <= 1'b1;
              load <= 1'b1;
              parse_state <= PARSE_RESPOND;
            end else if (dump_valid || !dump_busy) begin
              load_bytes <= {24'h0, dump_valid ? dump_data : 32'h0};
              load_count <= 3'd4;
              load_end <= 1'b0;
              load <= 1'b1;
              dump_left <= dump_left - 25'd1;
              if (!dump_valid)
                dump_status <= STATUS_ABORTED;
            end
          end
        end

        PARSE_ACCESS: begin
          if (access_state != ACCESS_IDLE)
            access_start <= 1'b0;
          if (access_done) begin
            if (command == HOST_WRITE)
              load_bytes <= {32'h0, access_status, HOST_WRITE, HOST_RESPONSE_SYNC};
            else
              load_bytes <= {access_status == STATUS_OK ? access_read_data : 32'h0,
                             access_status, HOST_READ, HOST_RESPONSE_SYNC};
            load_count <= command == HOST_WRITE ? 3'd3 : 3'd7;
            load_end <= 1'b1;
            load <= 1'b1;
            parse_state <= PARSE_RESPOND;
          end
        end

        // Read the next word while the previous one is still being sent. Once
        // a word is answered NOT_READY the rest are sent as zero without an
        // access, because the register state they would read has been reset.
        PARSE_REPEAT_READ: begin
          if (repeat_left == '0) begin
            if (!want_transmit && !load) begin
              load_bytes <= {48'h0, first_error};
              load_count <= 3'd1;
              load_end <= 1'b1;
              load <= 1'b1;
              parse_state <= PARSE_RESPOND;
            end
          end else if (repeat_refused) begin
            result_word <= '0;
            result_ready <= 1'b1;
            parse_state <= PARSE_REPEAT_SEND;
          end else begin
            access_start <= 1'b1;
            result_ready <= 1'b0;
            parse_state <= PARSE_REPEAT_SEND;
          end
        end

        PARSE_REPEAT_SEND: begin
          if (access_state != ACCESS_IDLE)
            access_start <= 1'b0;
          if (access_done) begin
            result_word <= access_status == STATUS_OK ? access_read_data : 32'h0;
            result_ready <= 1'b1;
            if (first_error == STATUS_OK)
              first_error <= access_status;
            if (access_status == STATUS_NOT_READY)
              repeat_refused <= 1'b1;
          end
          if (result_ready && !want_transmit && !load) begin
            load_bytes <= {24'h0, result_word};
            load_count <= 3'd4;
            load_end <= 1'b0;
            load <= 1'b1;
            repeat_left <= repeat_left - 16'd1;
            parse_state <= PARSE_REPEAT_READ;
          end
        end

        default: begin
          if (!want_transmit && !load) begin
            want <= 4'd1;
            parse_state <= PARSE_SYNC;
          end
        end
      endcase
    end
  end

endmodule
