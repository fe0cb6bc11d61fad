// ============================================================================
// fab_pkg.sv  Fabric parameters and types
// ============================================================================
package fab_pkg;

  // fabric size
  localparam int PORTS         = 8;
  localparam int PLANES        = 4;
  localparam int TILES         = 4;
  localparam int TILE_PORTS    = 2;
  localparam int PORT_BITS     = 3;

  // cells and links
  localparam int BEAT_WIDTH    = 128;
  localparam int CELL_BEATS    = 4;
  localparam int LINK_WIDTH    = 32;
  localparam int CELL_CHUNKS   = 16;

  // slot schedule
  localparam int SLOT_CYCLES   = 16;
  localparam int PHASE_BITS    = 4;

  // input buffer: cell slots per input, 4 words of 128 bits each
  localparam int INGRESS_DEPTH = 32;
  localparam int CELL_BITS     = 5;
  localparam int BUFFER_ADDR   = 7;

  // output queue: stripe slots per output, 16 words of 128 bits each
  localparam int STRIPE_SLOTS  = 4;
  localparam int QUEUE_ADDR    = 6;

  // requests and match
  localparam int WEIGHT_BITS   = 4;
  localparam int COUNT_BITS    = 3;
  localparam int PARTIAL_BITS  = 2;
  localparam int TIMEOUT_BITS  = 8;
  localparam int TIMEOUT_RESET = 16;

  // match passes: iterations of grant and accept
  localparam int ITER_AGED     = 0;
  localparam int ITER_FULL     = 2;
  localparam int ITER_PARTIAL  = 2;
  localparam int KEY_AGED      = 16;

  // slot phases seen at the tile ports
  localparam int PHASE_GRANT   = 10;
  localparam int PHASE_SERVED  = 12;

endpackage
