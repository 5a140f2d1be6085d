// Shared sizes and encodings of the demapper.
package dmap_pkg;

  // LANE COUNT
  localparam int LANES = 3;

  // MODULATION CODES
  localparam logic [1:0] MOD_QPSK   = 2'd0;
  localparam logic [1:0] MOD_QAM16  = 2'd1;
  localparam logic [1:0] MOD_QAM64  = 2'd2;
  localparam logic [1:0] MOD_QAM256 = 2'd3;

  // CONFIGURATION WORD, AS IN THE CONFIG REGISTER
  localparam int CFG_W = 9;
  localparam int CFG_ENABLE = 0;
  localparam int CFG_MOD_LSB = 1;
  localparam int CFG_LONG = 3;
  localparam int CFG_ROT = 4;
  localparam int CFG_PASSES_LSB = 5;
  localparam int CFG_LLR_WIDTH_LSB = 7;

  // STATUS WORD: {busy, framing count, block count}
  localparam int STATUS_W = 33;

  // CORE HANDOFF
  // Priors reach the candidate generator this many cycles after their point is issued.
  localparam int PRIOR_LAG = 6;
  // A credit returns 15 cycles after its point is issued, counting the rounded register and the cycle
  // of credit return. QPSK at full rate therefore needs 15 entries at one point a cycle and 8 at one
  // point every two cycles. The port and holding registers count as entries.
  localparam int OUT_FIFO_DEPTH = (LANES >= 4) ? 15 : 8;
  localparam int METRIC_W = 28;
  localparam int LANE_DEPTH = 4;   // lane registers from candidate to metric

  // ROOT CLOCK GATES
  localparam int GATES = 7;
  localparam int GATE_CAND = 0;    // candidates and lanes
  localparam int GATE_FOLD = 1;    // fold and output
  localparam int GATE_INPUT = 2;   // input stage
  localparam int GATE_PWRITE = 3;  // prior write path
  localparam int GATE_CSTORE = 4;  // cell store
  localparam int GATE_PSTORE = 5;  // prior store
  localparam int GATE_MBIST = 6;   // memory self-test

  // MEMORY SELF-TEST
  localparam logic [7:0] MBIST_KEY = 8'hA5;
  localparam int MBIST_LAG = 4;    // operation to compare, through the channel, SRAM, capture and select

endpackage
