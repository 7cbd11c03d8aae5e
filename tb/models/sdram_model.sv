// SDR SDRAM model, 4 banks x 32 bits

/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module sdram_model #(
  parameter int  ROWS = 8192,
  parameter int  COLUMNS = 512,
  parameter real T_AC_CL2 = 6.0,
  parameter real T_AC_CL3 = 5.4,
  parameter real T_OH = 2.7,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 63.0,
  parameter real T_RRD = 14.0,
  parameter real T_WR = 15.0,
  parameter real T_RFC = 70.0,
  parameter int  T_MRD_CYCLES = 2,
  parameter real T_REFI = 64.0e6 / 8192.0,
  parameter int  REFRESH_SLACK = 8,
  parameter real POWER_UP = 100000.0,
  parameter real BOARD_DELAY = 4.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam logic [31:0] UNWRITTEN = 32'h5A5A_A5A5;
  localparam real         CONTENTION_DELAY = 0.2;

  typedef enum logic [2:0] {
    COMMAND_MODE,
    COMMAND_REFRESH,
    COMMAND_PRECHARGE,
    COMMAND_ACTIVATE,
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_TERMINATE,
    COMMAND_NOP
  } command_t;

  // Timing in force, the parameters unless a run plants another value
  real         t_rcd;
  real         t_rp;
  real         t_ras;
  real         t_ras_max;
  real         t_rc;
  real         t_rrd;
  real         t_wr;
  real         t_rfc;
  real         t_refi;
  real         power_up;
  int          t_mrd_cycles;

  // Device state
  logic [31:0] memory [longint];
  bit          bank_active [4];
  int          bank_row [4];
  realtime     bank_activated [4];
  realtime     bank_precharged [4];
  realtime     bank_written [4];
  realtime     last_activate;
  realtime     last_refresh;
  realtime     last_edge;
  realtime     last_input_change;
  realtime     refresh_start;
  longint      edge_number;
  longint      mode_edge;
  longint      last_read_edge;
  bit          mode_set;
  bit          init_precharged;
  bit          refresh_late;
  int          cas_latency;
  int          refreshes_since_precharge_all;

  // Read data by the edge at which they are presented
  logic [31:0] output_value [longint];
  bit          output_masked [longint];
  logic [3:0]  mask_at [4];
  logic [31:0] drive_value;
  bit          driving;

  // Counters for the testbench
  int          error_count;
  longint      activates;
  longint      precharges;
  longint      writes;
  longint      reads;
  longint      refreshes;
  longint      modes;
  longint      refreshes_counted;
  int          flip_write;
  int          flip_read;

  assign dq = driving ? drive_value : 32'hzzzz_zzzz;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_active[bank] = 1'b0;
      bank_row[bank] = 0;
      bank_activated[bank] = -1.0e9;
      bank_precharged[bank] = -1.0e9;
      bank_written[bank] = -1.0e9;
    end
    last_activate = -1.0e9;
    last_refresh = -1.0e9;
    last_edge = 0.0;
    last_input_change = 0.0;
    refresh_start = 0.0;
    edge_number = 0;
    mode_edge = -100;
    last_read_edge = -100;
    mode_set = 1'b0;
    init_precharged = 1'b0;
    refresh_late = 1'b0;
    cas_latency = 3;
    refreshes_since_precharge_all = 0;
    driving = 1'b0;
    drive_value = '0;
    error_count = 0;
    activates = 0;
    precharges = 0;
    writes = 0;
    reads = 0;
    refreshes = 0;
    modes = 0;
    refreshes_counted = 0;
    if (!$value$plusargs("sdram_flip_write=%d", flip_write))
      flip_write = -1;
    if (!$value$plusargs("sdram_flip_read=%d", flip_read))
      flip_read = -1;

    // Take a planted timing from the command line
    t_rcd = T_RCD;
    t_rp = T_RP;
    t_ras = T_RAS;
    t_ras_max = T_RAS_MAX;
    t_rc = T_RC;
    t_rrd = T_RRD;
    t_wr = T_WR;
    t_rfc = T_RFC;
    t_refi = T_REFI;
    power_up = POWER_UP;
    t_mrd_cycles = T_MRD_CYCLES;
    void'($value$plusargs("sdram_t_rcd=%f", t_rcd));
    void'($value$plusargs("sdram_t_rp=%f", t_rp));
    void'($value$plusargs("sdram_t_ras=%f", t_ras));
    void'($value$plusargs("sdram_t_ras_max=%f", t_ras_max));
    void'($value$plusargs("sdram_t_rc=%f", t_rc));
    void'($value$plusargs("sdram_t_rrd=%f", t_rrd));
    void'($value$plusargs("sdram_t_wr=%f", t_wr));
    void'($value$plusargs("sdram_t_rfc=%f", t_rfc));
    void'($value$plusargs("sdram_t_refi=%f", t_refi));
    void'($value$plusargs("sdram_power_up=%f", power_up));
    void'($value$plusargs("sdram_t_mrd=%d", t_mrd_cycles));
  end

  function automatic void fail(string message);
    error_count++;
    $display("%t  sdram_model: %s", $realtime, message);
  endfunction

  function automatic longint word_key(int bank, int row, int column);
    return (longint'(bank) * ROWS + longint'(row)) * COLUMNS + longint'(column);
  endfunction

  // Backdoor read for the testbench
  function automatic logic [31:0] peek(int bank, int row, int column);
    longint key;
    key = word_key(bank, row, column);
    return memory.exists(key) ? memory[key] : UNWRITTEN;
  endfunction

  function automatic command_t decode();
    case ({ras_n, cas_n, we_n})
      3'b000:  return COMMAND_MODE;
      3'b001:  return COMMAND_REFRESH;
      3'b010:  return COMMAND_PRECHARGE;
      3'b011:  return COMMAND_ACTIVATE;
      3'b100:  return COMMAND_WRITE;
      3'b101:  return COMMAND_READ;
      3'b110:  return COMMAND_TERMINATE;
      default: return COMMAND_NOP;
    endcase
  endfunction

  function automatic bit all_idle();
    for (int bank = 0; bank < 4; bank++)
      if (bank_active[bank])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic realtime latest_precharge();
    realtime latest;
    latest = bank_precharged[0];
    for (int bank = 1; bank < 4; bank++)
      if (bank_precharged[bank] > latest)
        latest = bank_precharged[bank];
    return latest;
  endfunction

  // The bus must carry what the model drives
  function automatic void check_contention();
    if (driving && dq !== drive_value)
      fail($sformatf("DQ contention, the model drives %08h and the bus reads %08h", drive_value, dq));
  endfunction

  // Input setup and hold around the clock edge
  always @(cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    if (cke && $realtime - last_edge < T_IH && $realtime > T_IH)
      fail($sformatf("hold time %.2f ns on the command pins", $realtime - last_edge));
    last_input_change = $realtime;
  end

  function automatic void precharge_bank(int bank, realtime now);
    if (!bank_active[bank])
      return;
    if (now - bank_activated[bank] < t_ras)
      fail($sformatf("tRAS, bank %0d precharged %.1f ns after ACTIVATE", bank, now - bank_activated[bank]));
    if (now - bank_activated[bank] > t_ras_max)
      fail($sformatf("tRAS max, bank %0d open for %.1f ns", bank, now - bank_activated[bank]));
    if (now - bank_written[bank] < t_wr)
      fail($sformatf("tWR, bank %0d precharged %.1f ns after WRITE", bank, now - bank_written[bank]));
    bank_active[bank] = 1'b0;
    bank_precharged[bank] = now;
  endfunction

  function automatic void common_checks(command_t command, realtime now);
    if (now - last_refresh < t_rfc)
      fail($sformatf("tRFC, command %s %.1f ns after REFRESH", command.name(), now - last_refresh));
    if (edge_number - mode_edge < longint'(t_mrd_cycles))
      fail($sformatf("tMRD, command %s %0d cycles after MODE", command.name(), edge_number - mode_edge));
  endfunction

  always @(posedge clk) begin
    realtime  now;
    command_t command;
    int       bank;
    int       row;
    int       column;
    longint   key;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] next_value;
    bit       present_now;
    bit       present_next;
    bit       masked_next;
    logic [1:0] previous_slot;

    now = $realtime;
    edge_number++;
    last_edge = now;
    command = cs_n ? COMMAND_NOP : decode();
    bank = int'(ba);
    mask_at[edge_number[1:0]] = dqm;

    if (command != COMMAND_NOP && now - last_input_change < T_IS)
      fail($sformatf("setup time %.2f ns on the command pins", now - last_input_change));
    if (command != COMMAND_NOP && !cke)
      fail($sformatf("command %s with CKE low", command.name()));
    if (command != COMMAND_NOP && now < power_up)
      fail($sformatf("command %s %.1f us into the power-up wait", command.name(), now / 1000.0));

    // Initialization opens with PRECHARGE ALL
    if (cke && command != COMMAND_NOP && !init_precharged) begin
      if (command == COMMAND_PRECHARGE && a[10])
        init_precharged = 1'b1;
      else
        fail($sformatf("command %s before the PRECHARGE ALL of initialization", command.name()));
    end

    // Refresh account: at most REFRESH_SLACK refreshes may be owed
    if (mode_set) begin
      longint owed;
      owed = longint'((now - refresh_start) / t_refi) - refreshes_counted;
      if (owed > longint'(REFRESH_SLACK) && !refresh_late) begin
        refresh_late = 1'b1;
        fail($sformatf("refresh late, %0d refreshes owed", owed));
      end else if (owed <= longint'(REFRESH_SLACK)) begin
        refresh_late = 1'b0;
      end
    end

    if (cke) begin
      case (command)
        COMMAND_MODE: begin
          common_checks(command, now);
          modes++;
          if (!all_idle())
            fail("MODE with a bank open");
          if (now - latest_precharge() < t_rp)
            fail("tRP before MODE");
          if (!mode_set && refreshes_since_precharge_all < 2)
            fail("MODE before two refreshes after PRECHARGE ALL");
          if (a[2:0] != 3'b000 || a[3] || a[8:7] != 2'b00)
            fail($sformatf("unsupported mode word %04h", a));
          if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
            fail($sformatf("unsupported CAS latency %0d", a[6:4]));
          cas_latency = int'(a[6:4]);
          if (!mode_set) begin
            refresh_start = now;
            refreshes_counted = 0;
          end
          mode_set = 1'b1;
          mode_edge = edge_number;
        end

        COMMAND_REFRESH: begin
          common_checks(command, now);
          refreshes++;
          refreshes_since_precharge_all++;
          if (mode_set)
            refreshes_counted++;
          if (!all_idle())
            fail("REFRESH with a bank open");
          if (now - latest_precharge() < t_rp)
            fail("tRP before REFRESH");
          if (now - last_activate < t_rc)
            fail("tRC before REFRESH");
          last_refresh = now;
        end

        COMMAND_PRECHARGE: begin
          common_checks(command, now);
          precharges++;
          if (a[10]) begin
            for (int index = 0; index < 4; index++)
              precharge_bank(index, now);
            for (int index = 0; index < 4; index++)
              bank_precharged[index] = now;
            refreshes_since_precharge_all = 0;
          end else begin
            precharge_bank(bank, now);
          end
        end

        COMMAND_ACTIVATE: begin
          common_checks(command, now);
          activates++;
          row = int'(a);
          if (!mode_set)
            fail("ACTIVATE before the mode register is set");
          if (bank_active[bank])
            fail($sformatf("ACTIVATE of open bank %0d", bank));
          if (now - bank_precharged[bank] < t_rp)
            fail($sformatf("tRP, bank %0d activated %.1f ns after PRECHARGE", bank, now - bank_precharged[bank]));
          if (now - bank_activated[bank] < t_rc)
            fail($sformatf("tRC, bank %0d activated %.1f ns after ACTIVATE", bank, now - bank_activated[bank]));
          if (now - last_activate < t_rrd)
            fail("tRRD between ACTIVATE commands");
          if (row >= ROWS)
            fail($sformatf("row %0d out of range", row));
          bank_active[bank] = 1'b1;
          bank_row[bank] = row;
          bank_activated[bank] = now;
          last_activate = now;
        end

        COMMAND_WRITE, COMMAND_READ: begin
          common_checks(command, now);
          column = int'(a[8:0]);
          if (!bank_active[bank])
            fail($sformatf("%s to closed bank %0d", command.name(), bank));
          else if (now - bank_activated[bank] < t_rcd)
            fail($sformatf("tRCD, %s %.1f ns after ACTIVATE", command.name(), now - bank_activated[bank]));
          if (a[10])
            fail("auto precharge is not supported by the model");
          key = word_key(bank, bank_row[bank], column);
          if (command == COMMAND_WRITE) begin
            writes++;
            if (edge_number <= last_read_edge + longint'(cas_latency))
              fail("WRITE while read data are on the bus");
            old_value = memory.exists(key) ? memory[key] : UNWRITTEN;
            value = dq;
            for (int lane = 0; lane < 4; lane++)
              if (dqm[lane])
                value[8 * lane +: 8] = old_value[8 * lane +: 8];
            if (writes == longint'(flip_write))
              value[0] = ~value[0];
            memory[key] = value;
            bank_written[bank] = now;
          end else begin
            reads++;
            output_value[edge_number + longint'(cas_latency)] = memory.exists(key) ? memory[key] : UNWRITTEN;
            if (reads == longint'(flip_read))
              output_value[edge_number + longint'(cas_latency)][0] ^= 1'b1;
            last_read_edge = edge_number;
          end
        end

        COMMAND_TERMINATE: fail("BURST TERMINATE is not supported by the model");
        default: ;
      endcase
    end

    // Present read data: the word for the next edge becomes valid tAC after
    // this one, and the current word stays valid until tOH. DQM masks the
    // word two edges after it is sampled.
    present_now = output_value.exists(edge_number);
    present_next = output_value.exists(edge_number + 1);
    next_value = present_next ? output_value[edge_number + 1] : '0;
    previous_slot = edge_number[1:0] - 2'd1;
    masked_next = edge_number > 1 && mask_at[previous_slot] != 4'b0000;
    if (present_now)
      output_value.delete(edge_number);
    if (present_now || present_next || driving) fork
      begin
        #(BOARD_DELAY + T_OH);
        if (present_now || present_next) begin
          driving = present_next && !masked_next;
          drive_value = ~next_value;
        end
        #(CONTENTION_DELAY);
        check_contention();
        #((cas_latency == 2 ? T_AC_CL2 : T_AC_CL3) - T_OH - CONTENTION_DELAY);
        if (present_next && !masked_next) begin
          driving = 1'b1;
          drive_value = next_value;
        end
        #(CONTENTION_DELAY);
        check_contention();
      end
    join_none
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
