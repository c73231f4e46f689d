package mcol_pkg;

  // sizes
  localparam int TILES = 8;
  localparam int GENERATORS = 4;
  localparam int BANKS = 8;
  localparam int BANK_DEPTH = 48;
  localparam int WORD_BITS = 16;
  localparam int QUEUE_DEPTH = 4;

  // tile ports: generators 0 to 3, then the fill port
  localparam int PORTS = GENERATORS + 1;
  localparam int FILL_PORT = GENERATORS;
  localparam int ADDR_BITS = 16;
  localparam int BANK_BITS = 3;
  localparam int RETURN_SLOTS = 2;

  // scan chains, at most 400 flops each
  localparam int TILE_SCAN_CHAINS = 24;
  localparam int ROW_SCAN_CHAINS = 14;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + ROW_SCAN_CHAINS;

  // descriptor word 1 control bits
  localparam int CTL_STORE = 48;
  localparam int CTL_LAST = 49;
  localparam int CTL_NEXT_LSB = 56;
  localparam int CTL_NEXT_MSB = 62;

endpackage
