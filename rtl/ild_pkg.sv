// Mangawhai-ILD parameters

package ild_pkg;

  // prefix bytes a lane resolves in one pass (2 to 4)
  localparam int PREFIXES_PER_PASS = 4;

  // scan chains per level
  localparam int BANK_SCAN_CHAINS = 20;
  localparam int QUEUE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = 4 * BANK_SCAN_CHAINS + QUEUE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
