// Shared sizes and transfer formats of the reference fetch cache.
package rfc_pkg;

  // SIZES
  localparam int REFS        = 16;
  localparam int TAG_BANKS   = 4;
  localparam int SETS        = 32;
  localparam int WAYS        = 2;
  localparam int PIX_BANKS   = 8;
  localparam int LINES       = TAG_BANKS * SETS * WAYS;   // 256 line slots
  localparam int TILE_X_BITS = 10;                         // 16384 / 16
  localparam int TILE_Y_BITS = 12;                         // 16384 / 4
  localparam int SIZE_BITS   = 14;                         // picture width or height minus one
  localparam int ADDR_BITS   = 40;
  localparam int PITCH_BITS  = 20;                         // bytes between tile rows, multiple of 64
  localparam int XBAR_SLOTS  = 5;                          // output FIFO entries plus the output register

  // Window geometry, carried from the clamp to the crossbar.
  // bank_sel[k]: tag bank whose line slot pixel bank k (row k/2, half k%2) reads
  // row_sel[j]:  pixel-bank row that feeds window row j
  // col_sel[i]:  byte of the 16-byte tile row that feeds window column i (bit 3 is the half)
  typedef struct packed {
    logic [PIX_BANKS-1:0][1:0] bank_sel;
    logic [3:0][1:0]           row_sel;
    logic [7:0][3:0]           col_sel;
  } window_t;

  // Tile looked up in one tag bank
  typedef struct packed {
    logic [3:0]             ref_index;
    logic [TILE_X_BITS-1:0] tile_x;
    logic [TILE_Y_BITS-1:0] tile_y;
  } tile_t;

  // Line slot within one tag bank; the bank index completes it
  typedef struct packed {
    logic [4:0] set;
    logic       way;
  } slot_t;

  // Reorder buffer entry
  typedef struct packed {
    logic [TAG_BANKS-1:0]       need;
    slot_t [TAG_BANKS-1:0]      slot;
    window_t                    window;
  } rob_entry_t;

  // Picture of one reference, as the clk domain reads it
  typedef struct packed {
    logic [ADDR_BITS-1:6]  base;          // tile-aligned
    logic [PITCH_BITS-1:6] pitch;
    logic [SIZE_BITS-1:0]  width_m1;
    logic [SIZE_BITS-1:0]  height_m1;
  } picture_t;

  // MBIST drive of one SRAM wrapper
  typedef struct packed {
    logic       active;                   // wrapper takes its macro inputs from here
    logic       clear;                    // clear the sticky fail flag
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;                     // background bit, replicated over the word
    logic       check;                    // compare the read data of the previous cycle
    logic       expect_bit;               // expected background of that read
  } bist_t;

endpackage
