// Shared sizes and constants of Peregrine-MDA.
package mda_pkg;

  // ROTATOR
  localparam int ROT_ITERATIONS = 12;      // 12 to 18 accepted
  localparam int ROT_WIDTH = 22;           // x and y, 4 fraction bits
  localparam int ROT_ANGLE_WIDTH = 20;     // residual angle in turns / 2^20
  localparam int ROT_GAIN = 39797;         // round(2^16 * CORDIC gain correction), 12 to 18 iterations

  // STREAM AND MEASUREMENT
  localparam int BIN_WIDTH = 16;           // one part of a bin
  localparam int MAX_BINS = 512;
  localparam int BIN_INDEX_WIDTH = 9;
  localparam int ACC_WIDTH = 24;           // one part of a period sum
  localparam int UPDATE_WIDTH = 24;        // one part of a cross-spectrum update
  localparam int ASP_WIDTH = 32;
  localparam int BANK_PART_WIDTH = 32;

  // LATENCIES
  localparam int UPDATE_COMMIT_CYCLES = 6; // lane port register to bank write
  localparam int REF_BROADCAST_CYCLES = 4; // ref_out register to ref_in register
  localparam int ASP_READ_CYCLES = 3;      // asp_rd request sampled at t, data held from t+3

  // SCAN
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 21;

endpackage
