// ----------------------------------------------------------------------------
// rob_pkg.sv : shared sizes of the reorder buffer
// ----------------------------------------------------------------------------

package rob_pkg;

  // Ordering
  localparam int NUM_DOMAINS   = 16;
  localparam int DOMAIN_BITS   = $clog2(NUM_DOMAINS);
  localparam int DOMAIN_W      = 6;

  // Tags
  localparam int TAG_W         = 10;
  localparam int BANK_TAG_W    = 8;
  localparam int NUM_BANKS     = 4;
  localparam int NUM_LINKS     = 4;
  localparam int NUM_TAGS      = 1024;
  localparam int BANK_TAGS     = 256;

  // Scan chains: four in each bank, each continued by a top segment
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS      = NUM_BANKS * BANK_SCAN_CHAINS;

  // Completion format
  localparam int BEAT_W        = 128;
  localparam int BEATS         = 4;
  localparam int LINE_W        = BEAT_W * BEATS;
  localparam int LENGTH_W      = 7;
  localparam int HOST_ID_W     = 16;
  localparam int LINK_W        = 2;

  // Buffers
  localparam int RX_DEPTH      = 4;
  localparam int SLOTS_PER_LINK = 2;
  localparam int OUT_CAPACITY  = 5;
  localparam int WBUF_DEPTH    = 5;

  // Tag context entry
  localparam int CTX_W         = 34;

  // Register port
  localparam int AHB_DATA_W    = 32;
  localparam int AHB_ADDR_W    = 32;
  localparam int COUNT_W       = 16;

endpackage
