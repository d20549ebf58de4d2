// Shared sizes of the ravine-psc engine.
package psc_pkg;

  // PIXEL STORAGE
  localparam int BANKS = 8;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int BANK_WORDS = 256;
  localparam int WORD_BITS = 64;
  localparam int BANK_ADDRESS_BITS = $clog2(BANK_WORDS);
  localparam int PIXELS = WORD_BITS / 8;

  // CREDIT LOOPS
  localparam int UPDATE_CREDITS = 16;
  localparam int RASTER_CREDITS = 32;

  // DECAY
  localparam int MIN_SWEEP_INTERVAL = 11264;
  localparam int FACTOR_ONE = 256;

  // SCAN
  localparam int QUADRANT_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * QUADRANT_CHAINS + TOP_CORE_CHAINS + TOP_APB_CHAINS;

endpackage
