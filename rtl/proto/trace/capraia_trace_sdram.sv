// Trace SDRAM controller

module capraia_trace_sdram #(
  parameter int ROWS = 8192,
  parameter int CAS_LATENCY = 3,
  parameter int POWER_UP_CYCLES = 20000,
  parameter int REFRESH_CYCLES = 780,
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RAS = 5,
  parameter int T_RC = 7,
  parameter int T_WR = 2,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2,
  parameter int BURST_THRESHOLD = 128,
  parameter int MAX_BURST = 256,
  parameter int DUMP_DEPTH = 512,
  parameter int LEVEL_WIDTH = 11,
  parameter int ADDRESS_WIDTH = 11 + $clog2(ROWS)
) (
  input  logic                          clk,
  input  logic                          reset_n,
  output logic                          init_done,

  // Recording, from the band FIFOs
  input  logic                          record_link_up,
  input  logic [1:0]                    band_valid,
  input  logic [1:0][35:0]              band_entry,
  output logic [1:0]                    band_take,
  input  logic [1:0][LEVEL_WIDTH-1:0]   band_level,
  input  logic                          run_request,
  output logic [1:0]                    record_state,
  output logic [1:0][ADDRESS_WIDTH-1:0] stop_address,
  output logic [1:0][ADDRESS_WIDTH-1:0] trigger_address,
  output logic [1:0]                    wrapped,

  // Dump, into the dump FIFO
  input  logic                          dump_link_up,
  input  logic                          dump_request,
  input  logic [23:0]                   dump_start,
  input  logic [24:0]                   dump_length,
  output logic                          dump_acknowledge,
  output logic                          dump_accepted,
  output logic                          dump_write,
  output logic [31:0]                   dump_data,
  input  logic [$clog2(DUMP_DEPTH):0]   dump_level,

  // SDRAM pins
  output logic                          sdram_cke,
  output logic                          sdram_cs_n,
  output logic                          sdram_ras_n,
  output logic                          sdram_cas_n,
  output logic                          sdram_we_n,
  output logic [1:0]                    sdram_ba,
  output logic [12:0]                   sdram_a,
  inout  wire  [31:0]                   sdram_dq,
  output logic [3:0]                    sdram_dqm
);

  localparam int MEMORY_WORDS = ROWS * 2048;
  localparam int L1_WORDS = MEMORY_WORDS / 64 * 36;
  localparam int T_RAS_CLOSE = T_RAS > T_RC - T_RP ? T_RAS : T_RC - T_RP;
  localparam int INIT_REFRESHES = 8;
  localparam int RESTART_CYCLES = 16;
  localparam int DUMP_LEVEL_WIDTH = $clog2(DUMP_DEPTH) + 1;
  localparam int READ_LATENCY = CAS_LATENCY + 1;
  localparam logic [3:0] COMMAND_INHIBIT = 4'b1111;

  localparam logic [1:0] RECORD_IDLE    = 2'b00;
  localparam logic [1:0] RECORD_RUNNING = 2'b01;
  localparam logic [1:0] RECORD_STOPPED = 2'b11;

  localparam logic [1:0] KIND_TRIGGER = 2'd2;
  localparam logic [1:0] KIND_STOP    = 2'd3;

  // Commands as {CS#, RAS#, CAS#, WE#}
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVATE  = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // Burst length 1, sequential, CAS latency as set
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 4'b0000};

  localparam int REFRESH_WIDTH = $clog2(REFRESH_CYCLES);

  // Reject settings that the counters below cannot hold
  if (CAS_LATENCY < 2 || CAS_LATENCY > 3) begin : g_latency_check
    $error("capraia_trace_sdram: CAS latency must be 2 or 3");
  end
  if (T_RCD < 2 || T_RP < 2 || T_RFC < 2 || T_MRD < 2 || T_RCD > 17 || T_RP > 17 || T_RFC > 17 || T_MRD > 17)
  begin : g_wait_check
    $error("capraia_trace_sdram: tRCD, tRP, tRFC and tMRD must be 2 to 17 cycles");
  end
  if (T_RAS > 15 || T_RC > 15 || T_WR > 15) begin : g_close_check
    $error("capraia_trace_sdram: tRAS, tRC and tWR must be at most 15 cycles");
  end

  typedef enum logic [2:0] {
    STATE_POWER_UP,
    STATE_INIT_REFRESH,
    STATE_INIT_MODE,
    STATE_IDLE,
    STATE_WAIT,
    STATE_WRITE,
    STATE_READ,
    STATE_CLOSE
  } state_t;

  // Power-up wait, counted once after configuration. CKE rises halfway.
  logic [15:0] power_up_count = '0;
  logic        power_up_done = 1'b0;
  logic        cke_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!power_up_done) begin
      power_up_count <= power_up_count + 16'd1;
      if (power_up_count == 16'(POWER_UP_CYCLES / 2))
        cke_on <= 1'b1;
      if (power_up_count == 16'(POWER_UP_CYCLES - 1))
        power_up_done <= 1'b1;
    end
  end

  // Recording and dump requests, each taken only while its link is up. The
  // recording and dump state is cleared at a clock edge when its link goes
  // down, so that a reset of clk_engine or clk_usb never reaches the command
  // sequencer's inputs between two edges. reset_n is synchronous to clk and
  // every register here takes it at a clock edge for the same reason.
  logic run_request_sync;
  logic dump_request_sync;
  logic run_request_seen;
  logic dump_request_seen;

  capraia_sync2 u_run_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (run_request),
    .data_out (run_request_sync)
  );

  capraia_sync2 u_dump_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (dump_request),
    .data_out (dump_request_sync)
  );

  assign run_request_seen = run_request_sync && record_link_up;
  assign dump_request_seen = dump_request_sync && dump_link_up;

  // Command state
  state_t      state;
  state_t      wait_next;
  logic [3:0]  wait_count;
  logic [3:0]  init_left;
  logic [4:0]  restart_count;
  logic [REFRESH_WIDTH-1:0] refresh_timer;
  logic [3:0]  refresh_owed;
  logic        burst_band;
  logic [1:0]  burst_bank;
  logic [9:0]  burst_left;
  logic [3:0]  since_activate;
  logic [3:0]  since_write;
  logic        write_strobe;
  logic        read_strobe;

  // Registered command, one stage ahead of the pins
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic [31:0] command_data;
  logic        command_drive;
  logic        command_read;

  // Burst plan, refreshed every cycle
  logic                  plan_band_valid;
  logic                  plan_band;
  logic [9:0]            plan_band_length;
  logic                  plan_dump_valid;
  logic [9:0]            plan_dump_length;

  // Band writers
  logic [1:0][ADDRESS_WIDTH-1:0] band_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDRESS_WIDTH-1:0]      plan_pointer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][23:0]              band_count;
  logic [1:0]                    band_second;
  logic [1:0]                    band_done;
  logic [1:0][31:0]              band_word;
  logic [31:0]                   write_word;
  logic                          write_word_valid;

  // Dump reader
  logic                          dump_active;
  logic [ADDRESS_WIDTH-1:0]      dump_address;
  logic [24:0]                   dump_remaining;
  logic [DUMP_LEVEL_WIDTH:0]     dump_in_flight;
  logic                          dump_allowed;

  assign write_word = band_word[burst_band];
  assign plan_pointer = band_pointer[plan_band];
  assign write_word_valid = band_valid[burst_band];

  // Sequence the commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_POWER_UP;
      wait_next <= STATE_IDLE;
      wait_count <= '0;
      init_left <= '0;
      restart_count <= '0;
      refresh_timer <= '0;
      refresh_owed <= '0;
      init_done <= 1'b0;
      burst_band <= 1'b0;
      burst_bank <= '0;
      burst_left <= '0;
      since_activate <= '1;
      since_write <= '1;
      command <= COMMAND_NOP;
      command_bank <= '0;
      command_address <= '0;
      command_data <= '0;
      command_drive <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command <= COMMAND_NOP;
      command_drive <= 1'b0;
      command_read <= 1'b0;
      if (since_activate != '1)
        since_activate <= since_activate + 4'd1;
      if (since_write != '1)
        since_write <= since_write + 4'd1;

      // Owe one refresh every REFRESH_CYCLES once the device is set up
      if (init_done) begin
        if (refresh_timer == REFRESH_WIDTH'(REFRESH_CYCLES - 1)) begin
          refresh_timer <= '0;
          if (refresh_owed != '1)
            refresh_owed <= refresh_owed + 4'd1;
        end else begin
          refresh_timer <= refresh_timer + 1'b1;
        end
      end

      case (state)
        STATE_POWER_UP: begin
          if (restart_count != 5'(RESTART_CYCLES))
            restart_count <= restart_count + 5'd1;
          else if (power_up_done) begin
            command <= COMMAND_PRECHARGE;
            command_address <= 13'h0400;
            init_left <= 4'(INIT_REFRESHES);
            state <= STATE_WAIT;
            wait_count <= 4'(T_RP - 2);
            wait_next <= STATE_INIT_REFRESH;
          end
        end

        STATE_INIT_REFRESH: begin
          command <= COMMAND_REFRESH;
          init_left <= init_left - 4'd1;
          state <= STATE_WAIT;
          wait_count <= 4'(T_RFC - 2);
          wait_next <= state_t'(init_left == 4'd1 ? STATE_INIT_MODE : STATE_INIT_REFRESH);
        end

        STATE_INIT_MODE: begin
          command <= COMMAND_MODE;
          command_bank <= '0;
          command_address <= MODE_WORD;
          init_done <= 1'b1;
          refresh_timer <= '0;
          refresh_owed <= '0;
          state <= STATE_WAIT;
          wait_count <= 4'(T_MRD - 2);
          wait_next <= STATE_IDLE;
        end

        STATE_IDLE: begin
          if (refresh_owed != '0) begin
            command <= COMMAND_REFRESH;
            refresh_owed <= refresh_owed - 4'd1 + 4'(refresh_timer == REFRESH_WIDTH'(REFRESH_CYCLES - 1));
            state <= STATE_WAIT;
            wait_count <= 4'(T_RFC - 2);
            wait_next <= STATE_IDLE;
          end else if (plan_band_valid) begin
            command <= COMMAND_ACTIVATE;
            burst_band <= plan_band;
            command_bank <= plan_pointer[10:9];
            command_address <= 13'(plan_pointer[ADDRESS_WIDTH-1:11]);
            burst_bank <= plan_pointer[10:9];
            burst_left <= plan_band_length;
            since_activate <= 4'd1;
            state <= STATE_WAIT;
            wait_count <= 4'(T_RCD - 2);
            wait_next <= STATE_WRITE;
          end else if (plan_dump_valid) begin
            command <= COMMAND_ACTIVATE;
            command_bank <= dump_address[10:9];
            command_address <= 13'(dump_address[ADDRESS_WIDTH-1:11]);
            burst_bank <= dump_address[10:9];
            burst_left <= plan_dump_length;
            since_activate <= 4'd1;
            state <= STATE_WAIT;
            wait_count <= 4'(T_RCD - 2);
            wait_next <= STATE_READ;
          end
        end

        STATE_WAIT: begin
          if (wait_count == '0)
            state <= wait_next;
          else
            wait_count <= wait_count - 4'd1;
        end

        // End the burst early if its FIFO goes into reset or runs dry
        STATE_WRITE: begin
          if (!record_link_up || !write_word_valid) begin
            state <= STATE_CLOSE;
          end else begin
            command <= COMMAND_WRITE;
            command_address <= {4'b0000, 9'(band_pointer[burst_band])};
            command_data <= write_word;
            command_drive <= 1'b1;
            since_write <= 4'd1;
            burst_left <= burst_left - 10'd1;
            if (burst_left == 10'd1)
              state <= STATE_CLOSE;
          end
        end

        STATE_READ: begin
          if (!dump_link_up) begin
            state <= STATE_CLOSE;
          end else begin
            command <= COMMAND_READ;
            command_address <= {4'b0000, dump_address[8:0]};
            command_read <= 1'b1;
            burst_left <= burst_left - 10'd1;
            if (burst_left == 10'd1)
              state <= STATE_CLOSE;
          end
        end

        STATE_CLOSE: begin
          if (since_activate >= 4'(T_RAS_CLOSE) && since_write >= 4'(T_WR)) begin
            command <= COMMAND_PRECHARGE;
            command_bank <= burst_bank;
            command_address <= '0;
            state <= STATE_WAIT;
            wait_count <= 4'(T_RP - 2);
            wait_next <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign write_strobe = state == STATE_WRITE && record_link_up && write_word_valid;
  assign read_strobe = state == STATE_READ && dump_link_up;

  // Pin registers. They have no reset and take the command stage whole at
  // every edge, so the reset reaches the pins one edge after it clears the
  // command stage, as NOP with DQ floated. Until CKE rises they hold COMMAND
  // INHIBIT, because the command stage has no defined value before its first
  // reset.
  //
  // Every SDRAM output, output enable and input register sits in its pin's
  // I/O cell (syn_useioff), so no fabric route lies in the interface budget.
  // The output enable and the byte masks are one flip-flop per pin, and keep
  // stops synthesis from merging the copies, because an I/O cell register
  // can drive only its own pin.
  (* syn_useioff *) logic [3:0]  pin_command = COMMAND_INHIBIT;
  (* syn_useioff *) logic [1:0]  pin_bank = '0;
  (* syn_useioff *) logic [12:0] pin_address = '0;
  (* syn_useioff *) logic        pin_cke = 1'b0;
  (* syn_useioff *) logic [31:0] pin_data = '0;
  (* syn_useioff *) logic [31:0] pin_capture = '0;
  logic        pin_read = 1'b0;
  logic [31:0] pin_input;

  always_ff @(posedge clk) begin
    pin_command <= cke_on ? command : COMMAND_INHIBIT;
    pin_bank <= command_bank;
    pin_address <= command_address;
    pin_cke <= cke_on;
    pin_data <= command_data;
    pin_read <= command_read;
    pin_capture <= pin_input;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    (* syn_useioff *) logic pin_mask = 1'b1;

    (* keep *) always_ff @(posedge clk)
      pin_mask <= !init_done;

    assign sdram_dqm[lane] = pin_mask;
  end

  // Drive DQ through BB cells, whose T input is high to float the pin
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
    (* syn_useioff *) logic pin_float = 1'b1;

    (* keep *) always_ff @(posedge clk)
      pin_float <= !command_drive;

    BB u_pin (
      .I (pin_data[bit_index]),
      .T (pin_float),
      .O (pin_input[bit_index]),
      .B (sdram_dq[bit_index])
    );
  end

  assign sdram_cke = pin_cke;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = pin_command;
  assign sdram_ba = pin_bank;
  assign sdram_a = pin_address;

  // Plan the next burst from the FIFO levels and the pointers, in two
  // stages. The plan is at most three cycles old when IDLE uses it, and
  // IDLE comes at least three cycles after the last pointer update.
  logic [1:0][9:0]           band_room;
  logic [1:0][9:0]           band_length;
  logic [1:0]                band_ready;
  logic                      second_band;
  logic [9:0]                dump_room;
  logic [9:0]                dump_want;
  logic [DUMP_LEVEL_WIDTH:0] dump_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_room <= '0;
      band_ready <= '0;
      dump_room <= '0;
      dump_want <= '0;
      dump_free <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        band_room[band] <= 10'd512 - 10'(9'(band_pointer[band]));
        band_ready[band] <= record_state == RECORD_RUNNING && !band_done[band]
                            && (band_level[band] >= LEVEL_WIDTH'(BURST_THRESHOLD)
                                || (!run_request_seen && band_level[band] != '0));
      end
      dump_room <= 10'd512 - 10'(dump_address[8:0]);
      dump_want <= dump_remaining < 25'(MAX_BURST) ? 10'(dump_remaining) : 10'(MAX_BURST);
      dump_free <= (DUMP_LEVEL_WIDTH + 1)'(DUMP_DEPTH - 4) - (DUMP_LEVEL_WIDTH + 1)'(dump_level) - dump_in_flight;
    end
  end

  always_comb begin
    for (int band = 0; band < 2; band++) begin
      band_length[band] = band_room[band];
      if (band_level[band] < LEVEL_WIDTH'(band_length[band]))
        band_length[band] = 10'(band_level[band]);
      if (band_length[band] > 10'(MAX_BURST))
        band_length[band] = 10'(MAX_BURST);
    end
    second_band = band_ready == 2'b10 || band_ready == 2'b11 && band_level[1] > band_level[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_band_valid <= 1'b0;
      plan_band <= 1'b0;
      plan_band_length <= '0;
      plan_dump_valid <= 1'b0;
      plan_dump_length <= '0;
    end else begin
      plan_band_valid <= band_ready != '0;
      plan_band <= second_band;
      plan_band_length <= band_length[second_band];
      plan_dump_valid <= dump_active && dump_want != '0
                         && dump_free >= (DUMP_LEVEL_WIDTH + 1)'(dump_want < dump_room ? dump_want : dump_room);
      plan_dump_length <= dump_want < dump_room ? dump_want : dump_room;
    end
  end

  // Recording state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_state <= RECORD_IDLE;
    end else if (!record_link_up) begin
      record_state <= RECORD_IDLE;
    end else begin
      case (record_state)
        RECORD_RUNNING:
          if (band_done == 2'b11 && !run_request_seen)
            record_state <= RECORD_STOPPED;
        default:
          if (run_request_seen && init_done && !dump_active)
            record_state <= RECORD_RUNNING;
      endcase
    end
  end

  // Expand each header entry into its words and advance the ring pointer
  for (genvar band = 0; band < 2; band++) begin : g_band
    localparam logic [ADDRESS_WIDTH-1:0] RING_BASE = ADDRESS_WIDTH'(band == 0 ? 0 : L1_WORDS);
    localparam logic [ADDRESS_WIDTH-1:0] RING_LAST = ADDRESS_WIDTH'(band == 0 ? L1_WORDS - 1 : MEMORY_WORDS - 1);

    logic [1:0]  kind;
    logic        pad;
    logic        header;
    logic        writing;

    assign kind = band_entry[band][34:33];
    assign pad = band_entry[band][32];
    assign header = band_entry[band][35];
    assign writing = write_strobe && burst_band == 1'(band);

    // A header entry gives word A, then its own word B
    always_comb begin
      if (header && !band_second[band])
        band_word[band] = {4'hE, kind, pad, 1'(band), band_count[band]};
      else
        band_word[band] = band_entry[band][31:0];
    end

    assign band_take[band] = writing && (!header || band_second[band]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        band_pointer[band] <= RING_BASE;
        band_count[band] <= '0;
        band_second[band] <= 1'b0;
        band_done[band] <= 1'b0;
        wrapped[band] <= 1'b0;
        trigger_address[band] <= RING_BASE;
      end else if (!record_link_up || record_state != RECORD_RUNNING && run_request_seen) begin
        band_pointer[band] <= RING_BASE;
        band_count[band] <= '0;
        band_second[band] <= 1'b0;
        band_done[band] <= 1'b0;
        wrapped[band] <= 1'b0;
        trigger_address[band] <= RING_BASE;
      end else if (writing) begin
        if (band_pointer[band] == RING_LAST) begin
          band_pointer[band] <= RING_BASE;
          wrapped[band] <= 1'b1;
        end else begin
          band_pointer[band] <= band_pointer[band] + 1'b1;
        end

        // Count sample and pad words since the last header
        if (!header) begin
          if (band_count[band] != '1)
            band_count[band] <= band_count[band] + 24'd1;
        end else if (!band_second[band]) begin
          band_second[band] <= 1'b1;
          if (kind == KIND_TRIGGER)
            trigger_address[band] <= band_pointer[band];
        end else begin
          band_second[band] <= 1'b0;
          band_count[band] <= '0;
          if (kind == KIND_STOP)
            band_done[band] <= 1'b1;
        end
      end
    end

    assign stop_address[band] = band_pointer[band];
  end

  // Answer a dump request once the device is set up. A dump is refused
  // while a recording runs or waits to start.
  assign dump_allowed = record_state != RECORD_RUNNING && !run_request_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dump_acknowledge <= 1'b0;
      dump_accepted <= 1'b0;
      dump_active <= 1'b0;
      dump_address <= '0;
      dump_remaining <= '0;
    end else if (!dump_link_up) begin
      dump_acknowledge <= 1'b0;
      dump_accepted <= 1'b0;
      dump_active <= 1'b0;
    end else begin
      if (dump_request_seen && !dump_acknowledge && init_done) begin
        dump_acknowledge <= 1'b1;
        dump_accepted <= dump_allowed && dump_link_up;
        if (dump_allowed && dump_link_up && dump_length != '0) begin
          dump_active <= 1'b1;
          dump_address <= dump_start[ADDRESS_WIDTH-1:0];
          dump_remaining <= dump_length;
        end
      end else if (!dump_request_seen) begin
        dump_acknowledge <= 1'b0;
      end

      if (read_strobe) begin
        dump_address <= dump_address + 1'b1;
        dump_remaining <= dump_remaining - 25'd1;
        if (dump_remaining == 25'd1)
          dump_active <= 1'b0;
      end
    end
  end

  // Read data reach the input register READ_LATENCY cycles after the READ
  // reaches the pins
  logic [READ_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pipe <= '0;
      dump_in_flight <= '0;
    end else if (!dump_link_up) begin
      read_pipe <= '0;
      dump_in_flight <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], pin_read};
      dump_in_flight <= dump_in_flight + (DUMP_LEVEL_WIDTH + 1)'(read_strobe)
                        - (DUMP_LEVEL_WIDTH + 1)'(read_pipe[READ_LATENCY-1]);
    end
  end

  assign dump_write = read_pipe[READ_LATENCY-1];
  assign dump_data = pin_capture;

endmodule
