// Tremolite-ZPR package

package zpr_pkg;

  // sizing
  localparam int LANES = 6;
  localparam int BINS = 12;
  localparam int GROUPS = 8;
  localparam int CHANNELS = 8;
  localparam int GROUP_CHAINS = 6;
  localparam int SPINE_CHAINS = 10;
  localparam int SCAN_CHAINS = GROUPS * GROUP_CHAINS + SPINE_CHAINS + 1;

  // sample memory
  localparam int SAMPLES = 1024;
  localparam int WORDS = 256;
  localparam int ADDR_W = 8;
  localparam int WORD_W = 64;
  localparam int SAMPLE_W = 16;
  localparam int PIXEL_W = 8;
  localparam int BIN_W = 10;

  // arithmetic widths
  localparam int COEF_W = 18;
  localparam int STATE_W = 36;
  localparam int REDUCED_W = 24;
  localparam int POWER_W = 48;
  localparam int POS_W = 18;
  localparam int MAG_W = 16;
  localparam int LAT_W = 4;

  // coefficient generator
  localparam int PHASES = 12288;
  localparam int QUADRANT = 3072;
  localparam int ANGLE_W = 30;
  localparam int CORDIC_W = 21;
  localparam int CORDIC_STEPS = 20;
  localparam int ANGLE_STEP = 137258;
  localparam int CORDIC_GAIN = 159188;

  // coarse-peak descriptor
  localparam int CPK_BIN_LSB = 0;
  localparam int CPK_CHIRP = 10;
  localparam int CPK_PEAK = 11;
  localparam int CPK_LAST = 12;
  localparam int CPK_CHANNEL_LSB = 13;
  localparam int CPK_PIXEL_LSB = 16;

  // job word, dispatcher to group
  localparam int JOB_UP_BIN_LSB = 0;
  localparam int JOB_UP_VALID = 10;
  localparam int JOB_DN_BIN_LSB = 11;
  localparam int JOB_DN_VALID = 21;
  localparam int JOB_SLOT_LSB = 22;
  localparam int JOB_BANK_LSB = 24;
  localparam int JOB_BUFFER = 27;
  localparam int JOB_PIXEL_LSB = 28;
  localparam int JOB_INDEX_LSB = 36;
  localparam int JOB_W = 38;

  // result word, group to pairing unit
  localparam int RES_UP_POS_LSB = 0;
  localparam int RES_UP_MAG_LSB = 18;
  localparam int RES_UP_VALID = 34;
  localparam int RES_DN_POS_LSB = 35;
  localparam int RES_DN_MAG_LSB = 53;
  localparam int RES_DN_VALID = 69;
  localparam int RES_INDEX_LSB = 70;
  localparam int RES_PIXEL_LSB = 72;
  localparam int RES_CHANNEL_LSB = 80;
  localparam int RES_BUFFER = 83;
  localparam int RES_LAT_UP_LSB = 84;
  localparam int RES_LAT_DN_LSB = 88;
  localparam int RES_W = 92;

  // point record
  localparam int PTS_MAG_LSB = 0;
  localparam int PTS_DOPPLER_LSB = 12;
  localparam int PTS_RANGE_LSB = 29;
  localparam int PTS_DN_INDEX_LSB = 47;
  localparam int PTS_UP_INDEX_LSB = 49;
  localparam int PTS_KIND_LSB = 51;
  localparam int PTS_PIXEL_LSB = 53;
  localparam int PTS_CHANNEL_LSB = 61;

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_UP = 2'd1;
  localparam logic [1:0] KIND_DOWN = 2'd2;

  // pairing cost of a peak left without a partner
  localparam int MISS_COST = 1 << 19;
  localparam int COST_W = 22;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CFG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_PIXELS_DONE = 12'h010;
  localparam logic [11:0] REG_PIXELS_DROPPED = 12'h014;
  localparam logic [11:0] REG_DESC_DISCARDED = 12'h018;
  localparam logic [11:0] REG_PEAKS_DISCARDED = 12'h01C;
  localparam logic [11:0] REG_POINTS_SENT = 12'h020;
  localparam logic [11:0] REG_JOBS_DONE = 12'h024;
  localparam logic [11:0] REG_BANK_CONFLICTS = 12'h028;
  localparam logic [11:0] REG_LATENCY_BASE = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5A50_0101;
  localparam logic [3:0] STATE_SHIFT_RESET = 4'd12;
  localparam logic [3:0] COST_SHIFT_RESET = 4'd2;

endpackage
