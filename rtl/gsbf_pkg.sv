// Sizes and field layouts shared by the beamformer core and its tiles.
package gsbf_pkg;

  // SIZING
  localparam int BEAM_UNITS = 8;                 // beam units per tile, 6 to 8 fit the memories
  localparam int BEAMS = 2 * BEAM_UNITS;         // beams formed per sample
  localparam int TILES = 4;
  localparam int TILE_ELEMENTS = 16;             // 4 x 4 quadrant
  localparam int HISTORY_DEPTH = 8;
  localparam int SCAN_CHAINS = 6;                // core scan chains
  localparam int TILE_SCAN_CHAINS = 2;

  // SAMPLE FORMAT
  localparam int ELEMENT_BITS = 4;               // {Q, I}, each a 2-bit level code
  localparam int BEAT_BITS = 128;
  localparam int FEED_BITS = TILE_ELEMENTS * ELEMENT_BITS;

  // WEIGHT WORD FIELDS
  localparam int PHASE_LSB = 0;                  // unsigned, 1/4096 turn
  localparam int PHASE_GX_LSB = 12;              // signed, 1/4096 turn per element
  localparam int PHASE_GY_LSB = 24;
  localparam int DELAY_LSB = 36;                 // unsigned, 1/16 sample
  localparam int DELAY_GX_LSB = 44;              // signed, 1/16 sample per element
  localparam int DELAY_GY_LSB = 50;
  localparam int RATE_LSB = 56;                  // signed, 2^-20 turn per sample
  localparam int WEIGHT_BITS = 64;
  localparam int BROADCAST_BITS = 56;            // weight word less the rate
  localparam int ACCUMULATOR_BITS = 20;

  // PARTIAL AND FULL SUMS
  localparam int TILE_SUM_BITS = 8;              // -96 to +96
  localparam int CORE_SUM_BITS = 10;             // -384 to +384
  localparam int PARTIAL_BITS = BEAM_UNITS * 2 * TILE_SUM_BITS;
  localparam int BROADCAST_BUS_BITS = BEAM_UNITS * BROADCAST_BITS;

  // MEMORIES
  localparam int POINTINGS = 64;
  localparam int FRAME_SAMPLES = 256;
  localparam int COUNT_BITS = 48;

endpackage
