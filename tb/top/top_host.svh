// Host driver over the USB FIFO

  localparam realtime RESPONSE_TIMEOUT = 5ms;

  // One process talks to the FT232H model and the access tasks hand it their requests
  logic [7:0]  host_request[$];
  logic [7:0]  host_command;
  int          host_count;
  string       host_what;
  logic [31:0] host_words[$];
  logic [7:0]  host_status;
  bit          host_busy = 1'b0;

  task automatic usb_receive(output logic [7:0] value);
    logic ok;
    usb.receive_byte(value, int'(RESPONSE_TIMEOUT / USB_PERIOD), ok);
    if (!ok)
      abort_run($sformatf("no response byte from the host bridge within %0.1f ms (%s)",
                          RESPONSE_TIMEOUT / 1ms, host_what));
  endtask

  initial begin
    logic [7:0]  value;
    logic [31:0] word;
    forever begin
      wait (host_busy);
      usb.send_bytes(host_request);

      // Check the response header
      usb_receive(value);
      if (value != HOST_RESPONSE_SYNC)
        abort_run($sformatf("%s: response sync 0x%02x, expected 0x5a", host_what, value));
      usb_receive(value);
      if (value != host_command)
        abort_run($sformatf("%s: response command 0x%02x, expected 0x%02x", host_what, value,
                            host_command));

      // Take the status and data words in the command's order
      host_words.delete();
      if (host_command != HOST_READ_REPEAT)
        usb_receive(host_status);
      for (int k = 0; k < host_count; k++) begin
        for (int b = 0; b < 4; b++) begin
          usb_receive(value);
          word[8*b +: 8] = value;
        end
        host_words.push_back(word);
      end
      if (host_command == HOST_READ_REPEAT)
        usb_receive(host_status);
      host_busy = 1'b0;
    end
  end

  // Send a request now and collect its response later
  task automatic host_start(input logic [7:0] command, input logic [11:0] address,
                            input logic [31:0] data, input int count);
    wait (!host_busy);
    host_command = command;
    host_request = '{HOST_REQUEST_SYNC, command, address[7:0], {4'd0, address[11:8]}};
    case (command)
      HOST_WRITE: begin
        host_request.push_back(data[7:0]);
        host_request.push_back(data[15:8]);
        host_request.push_back(data[23:16]);
        host_request.push_back(data[31:24]);
        host_count = 0;
        host_what = $sformatf("WRITE 0x%03x", address);
      end
      HOST_READ: begin
        host_count = 1;
        host_what = $sformatf("READ 0x%03x", address);
      end
      default: begin
        host_request.push_back(8'(count));
        host_request.push_back(8'(count >> 8));
        host_count = count;
        host_what = $sformatf("READ_REPEAT 0x%03x x %0d", address, count);
      end
    endcase
    host_busy = 1'b1;
  endtask

  task automatic host_finish(output logic [7:0] status, output logic [31:0] words[$]);
    wait (!host_busy);
    status = host_status;
    words = host_words;
  endtask

  // Register accesses
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    logic [31:0] words[$];
    host_start(HOST_WRITE, address, data, 0);
    host_finish(status, words);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    logic [31:0] words[$];
    host_start(HOST_READ, address, '0, 1);
    host_finish(status, words);
    data = words[0];
  endtask

  task automatic reg_read_repeat(input logic [11:0] address, input int count,
                                 output logic [31:0] words[$], output logic [7:0] status);
    host_start(HOST_READ_REPEAT, address, '0, count);
    host_finish(status, words);
  endtask

  // Accesses that must succeed
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [7:0] status;
    reg_write(address, data, status);
    if (status != STATUS_OK)
      abort_run($sformatf("WRITE 0x%03x = 0x%08x answered status %0d", address, data, status));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [7:0] status;
    reg_read(address, data, status);
    if (status != STATUS_OK)
      abort_run($sformatf("READ 0x%03x answered status %0d", address, status));
  endtask

  // Snapshot of one slot, 6,144 samples
  task automatic snapshot_read(input int slot, output logic [7:0] samples[$],
                               output logic [7:0] status);
    logic [31:0] words[$];
    write_ok(REG_SNAP_ADDRESS, {11'd0, 5'(slot), 16'd0});
    reg_read_repeat(REG_SNAP_DATA, SNAPSHOT_DEPTH / 4, words, status);
    samples.delete();
    foreach (words[k])
      for (int b = 0; b < 4; b++)
        samples.push_back(words[k][8*b +: 8]);
  endtask

  // Head of the result queue
  typedef struct {
    int          slot;
    int          epoch;
    longint      peak;
    int          phase;
    int          bin;
    longint      noise;
    int          flags;
  } result_t;

  task automatic result_read(output result_t result);
    logic [31:0] head, peak, position, noise_low, noise_high;
    read_ok(REG_RESULT_HEAD, head);
    read_ok(REG_RESULT_PEAK, peak);
    read_ok(REG_RESULT_POSITION, position);
    read_ok(REG_RESULT_NOISE_LO, noise_low);
    read_ok(REG_RESULT_NOISE_HI, noise_high);
    result.slot  = int'(head[4:0]);
    result.flags = int'(head[12:8]);
    result.epoch = int'(head[31:16]);
    result.peak  = longint'(peak[25:0]);
    result.phase = int'(position[10:0]);
    result.bin   = int'(position[21:16]);
    result.noise = longint'({noise_high[15:0], noise_low});
  endtask

  task automatic result_pop();
    write_ok(REG_RESULT_POP, 32'd1);
  endtask

  // Capture command
  task automatic capture(input int epoch, output logic [7:0] status);
    reg_write(REG_CAPTURE, 32'(epoch[15:0]), status);
  endtask

  // Band state from STATUS
  task automatic read_status(output logic [31:0] status_word);
    read_ok(REG_STATUS, status_word);
  endtask

  function automatic bit both_running(input logic [31:0] status_word);
    return status_word[1:0] == BAND_RUNNING && status_word[3:2] == BAND_RUNNING;
  endfunction

  task automatic wait_bands_running(input realtime limit, input string what);
    logic [31:0] status_word;
    realtime start = $realtime;
    forever begin
      read_status(status_word);
      if (both_running(status_word))
        break;
      if ($realtime - start > limit)
        abort_run($sformatf("%s: bands not running after %0.2f ms (STATUS 0x%08x)",
                            what, limit / 1ms, status_word));
      #(20us);
    end
    note($sformatf("both bands running (STATUS 0x%08x)", status_word));
  endtask

  // Status codes and limits of the host protocol
  localparam logic [7:0] HOST_STATUS_OK      = 8'h00;
  localparam logic [7:0] HOST_STATUS_ADDRESS = 8'h01;
  localparam logic [7:0] HOST_STATUS_COMMAND = 8'h03;
  localparam logic [7:0] HOST_STATUS_TIMEOUT = 8'h06;
  localparam int         REQUEST_TIMEOUT_CYCLES = 65536;

  function automatic string byte_text(input logic [7:0] bytes[$]);
    string text = "";
    foreach (bytes[k])
      text = {text, $sformatf(" %02x", bytes[k])};
    return bytes.size() == 0 ? " nothing" : text;
  endfunction

  // Queue raw request bytes once the driver is idle
  task automatic send_raw(input logic [7:0] bytes[$]);
    wait (!host_busy);
    usb.send_bytes(bytes);
  endtask

  // Take as many response bytes as expected, each within the limit, and compare them
  task automatic expect_raw(input logic [7:0] expected[$], input realtime limit, input string name);
    logic [7:0] got[$];
    logic [7:0] value;
    logic ok;
    bit same;
    for (int k = 0; k < expected.size(); k++) begin
      usb.receive_byte(value, int'(limit / USB_PERIOD), ok);
      if (!ok)
        break;
      got.push_back(value);
    end
    same = got.size() == expected.size();
    foreach (got[k])
      same &= got[k] === expected[k];
    check(same, name, $sformatf("got%s, expected%s", byte_text(got), byte_text(expected)));
  endtask

  // No response byte may come for a while
  task automatic expect_silence(input realtime length, input string name);
    int taken_before = usb.bytes_from_device;
    #(length);
    check(usb.bytes_from_device == taken_before && usb.transmit_queue.size() == 0, name,
          $sformatf("%0d unexpected bytes", usb.bytes_from_device - taken_before + usb.transmit_queue.size()));
    usb.transmit_queue.delete();
  endtask

  // Wait until the bridge has taken a number of bytes since a count, and return when
  task automatic wait_bytes_taken(input int taken_before, input int count, output realtime when);
    realtime start = $realtime;
    while (usb.bytes_to_device < taken_before + count) begin
      if ($realtime - start > 100us)
        abort_run($sformatf("the bridge took %0d of %0d request bytes", usb.bytes_to_device - taken_before, count));
      @(posedge usb_clkout);
    end
    when = $realtime;
  endtask

  // Link registers
  task automatic read_links(output logic [31:0] link[2]);
    read_ok(REG_LINK_L1, link[0]);
    read_ok(REG_LINK_L2, link[1]);
  endtask

  task automatic wait_links_trained(input realtime limit);
    logic [31:0] link[2];
    realtime start = $realtime;
    forever begin
      read_links(link);
      if (link[0][0] && link[1][0])
        break;
      if ($realtime - start > limit)
        abort_run($sformatf("receivers not trained after %0.2f ms (LINK_L1 0x%08x, LINK_L2 0x%08x)",
                            limit / 1ms, link[0], link[1]));
      #(20us);
    end
  endtask
