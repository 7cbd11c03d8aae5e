// Engine constants and register map

package capraia_pkg;

  // Units import only some of these names, so unused ones are not a lint fault
  /* verilator lint_off UNUSEDPARAM */

  // Bands and slots
  localparam int BANDS           = 2;
  localparam int SLOTS_PER_BAND  = 14;
  localparam int SLOTS           = BANDS * SLOTS_PER_BAND;
  localparam int BAND_L1         = 0;
  localparam int BAND_L2         = 1;

  localparam int SAMPLES_PER_EPOCH_L1 = 36000;
  localparam int SAMPLES_PER_EPOCH_L2 = 28000;
  localparam int RESAMPLE_STEP_L1     = 1125;
  localparam int RESAMPLE_STEP_L2     = 875;

  localparam int SNAPSHOT_DEPTH = 6144;
  localparam int PERIOD_LENGTH  = 2048;

  // Datapath widths
  localparam int SAMPLE_WIDTH   = 8;
  localparam int CHANNEL_WIDTH  = 18;
  localparam int SLOT_WIDTH     = 14;
  localparam int SNAPSHOT_WIDTH = 4;
  localparam int EPOCH_WIDTH    = 16;

  // Copies of a band's clock enable and restart, each driving one group of
  // flip-flops, so that no single net spans a whole band. The copies are
  // equal in every cycle. Channelizer: control, filter, FFT stages 0 to 2
  // and the FFT output. Slot processor: sequencer and position ring, phase
  // ring, frequency ring, mixer stages, Farrow stages.
  localparam int CHAN_ENABLES  = 6;
  localparam int SLOT_ENABLES  = 5;
  localparam int SLOT_RESTARTS = 3;
  localparam int BAND_ENABLE_SELECT  = CHAN_ENABLES;
  localparam int BAND_ENABLE_SLOT    = CHAN_ENABLES + 1;
  localparam int BAND_ENABLE_CAPTURE = BAND_ENABLE_SLOT + SLOT_ENABLES;
  localparam int BAND_ENABLES        = BAND_ENABLE_CAPTURE + 1;
  localparam int BAND_RESTART_CHAN    = 0;
  localparam int BAND_RESTART_SELECT  = 1;
  localparam int BAND_RESTART_SLOT    = 2;
  localparam int BAND_RESTART_CAPTURE = BAND_RESTART_SLOT + SLOT_RESTARTS;
  localparam int BAND_RESTARTS        = BAND_RESTART_CAPTURE + 1;

  // Register bus
  localparam int REG_ADDRESS_WIDTH = 12;
  localparam int REG_DATA_WIDTH    = 32;

  localparam logic [31:0] ID_VALUE      = 32'h4341_5051;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // General
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_VERSION         = 12'h001;
  localparam logic [11:0] REG_CONTROL         = 12'h002;
  localparam logic [11:0] REG_STATUS          = 12'h003;
  localparam logic [11:0] REG_EPOCH           = 12'h004;
  localparam logic [11:0] REG_RESTART_EPOCH   = 12'h005;
  localparam logic [11:0] REG_EVENTS          = 12'h006;
  localparam logic [11:0] REG_OVERFLOW        = 12'h007;
  localparam logic [11:0] REG_REQUANT_FLAGS   = 12'h008;
  localparam logic [11:0] REG_SCRATCH         = 12'h009;

  // Search
  localparam logic [11:0] REG_CAPTURE         = 12'h010;
  localparam logic [11:0] REG_SLOT_MASK       = 12'h011;
  localparam logic [11:0] REG_NUM_BINS        = 12'h012;
  localparam logic [11:0] REG_DOPPLER_FIRST   = 12'h013;
  localparam logic [11:0] REG_DOPPLER_STEP    = 12'h014;
  localparam logic [11:0] REG_POW_SHIFT       = 12'h015;
  localparam logic [11:0] REG_SCHED_CHAN_L1   = 12'h016;
  localparam logic [11:0] REG_SCHED_CHAN_L2   = 12'h017;
  localparam logic [11:0] REG_SCHED_FWD       = 12'h018;
  localparam logic [11:0] REG_SCHED_INV       = 12'h019;
  localparam logic [11:0] REG_CAPTURE_EPOCH   = 12'h01A;
  localparam logic [11:0] REG_SEARCH_MODE     = 12'h01F;
  localparam logic [11:0] REG_REACQ_NUM_BINS  = 12'h01C;
  localparam logic [11:0] REG_REACQ_DOPPLER_STEP = 12'h01D;
  localparam logic [11:0] REG_TABLE_STATUS    = 12'h01E;

  // Result queue
  localparam logic [11:0] REG_RESULT_COUNT    = 12'h020;
  localparam logic [11:0] REG_RESULT_HEAD     = 12'h021;
  localparam logic [11:0] REG_RESULT_PEAK     = 12'h022;
  localparam logic [11:0] REG_RESULT_POSITION = 12'h023;
  localparam logic [11:0] REG_RESULT_NOISE_LO = 12'h024;
  localparam logic [11:0] REG_RESULT_NOISE_HI = 12'h025;
  localparam logic [11:0] REG_RESULT_POP      = 12'h026;

  // Links, one pair per band
  localparam logic [11:0] REG_LINK_L1         = 12'h030;
  localparam logic [11:0] REG_LINK_COUNTS_L1  = 12'h031;
  localparam logic [11:0] REG_LINK_L2         = 12'h032;
  localparam logic [11:0] REG_LINK_COUNTS_L2  = 12'h033;
  localparam logic [11:0] REG_EPOCH_ALIGN     = 12'h034;

  // Snapshot reads
  localparam logic [11:0] REG_SNAP_ADDRESS    = 12'h040;
  localparam logic [11:0] REG_SNAP_DATA       = 12'h041;

  // External window, served outside the engine (the trace on the prototype)
  localparam logic [11:0] REG_EXTERNAL_BASE   = 12'h050;

  // Window table, host copy, two words per slot
  localparam logic [11:0] REG_WINDOW_BASE     = 12'h240;
  localparam int          WINDOW_WORDS        = 2 * SLOTS;

  // Reacquisition defaults
  localparam logic [3:0]  REACQ_NUM_BINS_DEFAULT     = 4'd5;
  localparam logic [31:0] REACQ_DOPPLER_STEP_DEFAULT = 32'd1048576;
  localparam logic [31:0] WINDOW_CODE_DEFAULT        = 32'h0400_0000;
  localparam logic [31:0] WINDOW_CODE_MASK           = 32'h07FF_07FF;

  // Per-slot settings, four words per slot
  localparam logic [11:0] REG_SLOT_BASE       = 12'h100;
  localparam int          SLOT_FREQ           = 0;
  localparam int          SLOT_BIAS_PHASE     = 1;
  localparam int          SLOT_BIAS_DELAY     = 2;
  localparam int          SLOT_GAIN           = 3;

  // Bin map, one word per slot
  localparam logic [11:0] REG_BIN_MAP_BASE    = 12'h180;

  // Requantizer clip counts, one word per slot
  localparam logic [11:0] REG_CLIP_COUNT_BASE = 12'h1A0;
  localparam int          CLIP_COUNT_WIDTH    = 14;

  // Control register bits
  localparam int CONTROL_SOFT_RESET = 0;
  localparam int CONTROL_RESTART_L1 = 1;
  localparam int CONTROL_RESTART_L2 = 2;
  localparam int CONTROL_RETRAIN_L1 = 3;
  localparam int CONTROL_RETRAIN_L2 = 4;
  localparam int CONTROL_ABORT      = 5;

  // Band states
  typedef enum logic [1:0] {
    BAND_HELD    = 2'd0,
    BAND_ARMED   = 2'd1,
    BAND_RUNNING = 2'd2
  } band_state_t;

  // Table status bits
  localparam int TABLE_STATUS_RESET = 0;
  localparam int TABLE_STATUS_BUSY  = 1;

  // Result flags
  localparam int RESULT_FLAG_FORWARD   = 0;
  localparam int RESULT_FLAG_CODE      = 1;
  localparam int RESULT_FLAG_INVERSE   = 2;
  localparam int RESULT_FLAG_POWER     = 3;
  localparam int RESULT_FLAG_REQUANT   = 4;

  // Host protocol
  localparam logic [7:0] HOST_REQUEST_SYNC  = 8'hA5;
  localparam logic [7:0] HOST_RESPONSE_SYNC = 8'h5A;
  localparam logic [7:0] HOST_WRITE         = 8'h01;
  localparam logic [7:0] HOST_READ          = 8'h02;
  localparam logic [7:0] HOST_READ_REPEAT   = 8'h03;
  localparam logic [7:0] HOST_TRACE_DUMP    = 8'h04;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS     = 8'h01;
  localparam logic [7:0] STATUS_BUSY        = 8'h02;
  localparam logic [7:0] STATUS_COMMAND     = 8'h03;
  localparam logic [7:0] STATUS_NOT_READY   = 8'h04;
  localparam logic [7:0] STATUS_REJECTED    = 8'h05;
  localparam logic [7:0] STATUS_TIMEOUT     = 8'h06;
  localparam logic [7:0] STATUS_ABORTED     = 8'h07;

  /* verilator lint_on UNUSEDPARAM */

endpackage
