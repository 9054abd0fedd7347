// Shared constants of the tile list writer
package tlw_pkg;

  // Bins
  localparam int TILE_BINS = 1024;
  localparam int BINS_2X2 = 256;
  localparam int BINS_4X4 = 64;
  localparam int BIN_COUNT = 1344;
  localparam int FIRST_FREE_LINE = 1344;

  // Write FIFO, in 64-bit words over both macros
  localparam int FIFO_WORDS = 128;
  localparam int FIFO_FREE_WIDTH = 8;

  // FIFO record header
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_ADDR_MSB = 35;
  localparam int HDR_BEATS_LSB = 36;
  localparam int HDR_BEATS_MSB = 39;
  localparam int HDR_FIRST_LSB = 40;
  localparam int HDR_FIRST_MSB = 44;
  localparam int HDR_LAST_LSB = 45;
  localparam int HDR_LAST_MSB = 49;
  localparam int HDR_ALL_BYTES = 50;
  localparam int HDR_CACHE_LSB = 51;
  localparam int HDR_CACHE_MSB = 54;
  localparam int HDR_PROT_LSB = 55;
  localparam int HDR_PROT_MSB = 57;
  localparam int HDR_STRADDLE = 58;

  // EVENTS register bits
  localparam int EV_PASS_DONE = 0;
  localparam int EV_PASS_DROPPED = 1;
  localparam int EV_HEAP_OVERFLOW = 2;
  localparam int EV_STATELOG_OVERFLOW = 3;
  localparam int EV_AXI_ERROR = 4;
  localparam int EV_PARITY = 5;
  localparam int EV_MARKER = 6;
  localparam int EV_BOX = 7;
  localparam int EV_SEQUENCE = 8;
  localparam int EV_RO_WRITE = 9;
  localparam int EVENT_COUNT = 10;

  // Primitive word markers
  localparam logic [1:0] MARK_PRIM = 2'd0;
  localparam logic [1:0] MARK_BEGIN = 2'd1;
  localparam logic [1:0] MARK_END = 2'd2;
  localparam logic [1:0] MARK_RESERVED = 2'd3;

endpackage
