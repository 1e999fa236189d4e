// Shared parameters and constants of drumlin_rast
package drumlin_pkg;

  // cell lanes (3 or 4)
  parameter int LANES = 3;

  // tile geometry
  parameter int TILE_PIXELS = 64;
  parameter int TILE_UNITS = 16384;
  parameter int WORDS_PER_TILE = 256;

  // dose and coverage
  parameter int FULL_DOSE = 4096;
  parameter logic [15:0] DOSE_SCALE_DEFAULT = 16'h8000;

  // level quantizer
  parameter int LEVELS = 16;
  parameter int ERROR_MIN = -8192;
  parameter int ERROR_MAX = 8191;

  // NOMINAL[L] = (8192*L + 15) div 30, NOMINAL[0] in bits 15:0
  parameter logic [255:0] NOMINAL = {
    16'd4096, 16'd3823, 16'd3550, 16'd3277,
    16'd3004, 16'd2731, 16'd2458, 16'd2185,
    16'd1911, 16'd1638, 16'd1365, 16'd1092,
    16'd819,  16'd546,  16'd273,  16'd0
  };

  // THRESHOLD_i = ((2i-1)*4096 + 15) div 30, THRESHOLD_1 in bits 15:0
  parameter logic [239:0] THRESHOLDS_DEFAULT = {
    16'd3959, 16'd3686, 16'd3413, 16'd3140, 16'd2867,
    16'd2594, 16'd2321, 16'd2048, 16'd1775, 16'd1502,
    16'd1229, 16'd956,  16'd683,  16'd410,  16'd137
  };

  // register ring layout
  parameter int RING_BITS = 288;
  parameter int RING_HOLD_BITS = 257;
  parameter int RING_BIST_START = 256;
  parameter int RING_BIST_DONE = 257;
  parameter int RING_BIST_REFUSED = 258;
  parameter int RING_COORD_CLAMPED = 259;
  parameter int RING_DOSE_SATURATED = 260;
  parameter int RING_COVERAGE_WRAPPED = 261;
  parameter int RING_BIST_FAIL = 262;
  parameter int RING_TILE_COUNT = 272;

  // status word sent from core to ring (SR[287:257])
  parameter int STATUS_BITS = 31;

  // macro count for BIST_FAIL
  parameter int MACROS = 10;

endpackage
