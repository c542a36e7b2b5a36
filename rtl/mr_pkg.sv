// Shared sizes, tile word, job and completion formats
// Not every unit uses every constant, so unused parameters are expected here.
/* verilator lint_off UNUSEDPARAM */
package mr_pkg;

  // frame and tile geometry
  localparam int MAX_FRAME_WIDTH  = 2048;
  localparam int MAX_FRAME_HEIGHT = 2048;
  localparam int TILE_WIDTH       = 128;
  localparam int TILE_HEIGHT      = 64;
  localparam int REGION_WIDTH     = TILE_WIDTH + 2;
  localparam int REGION_HEIGHT    = TILE_HEIGHT + 2;
  localparam int REGION_WORDS     = REGION_WIDTH * REGION_HEIGHT;
  localparam int LOAD_BEATS       = REGION_WORDS / 2;
  localparam int STORE_BEATS      = TILE_WIDTH * TILE_HEIGHT / 2;
  localparam int TILE_COLUMNS_MAX = MAX_FRAME_WIDTH / TILE_WIDTH;
  localparam int TILE_ROWS_MAX    = MAX_FRAME_HEIGHT / TILE_HEIGHT;

  // engines, contexts, queue
  localparam int ENGINES     = 6;
  localparam int CONTEXTS    = 4;
  localparam int QUEUE_DEPTH = 256;

  // image buffers
  localparam int IMAGE_BUFFERS = 32;

  typedef logic [1:0] context_id_t;
  typedef logic [4:0] buffer_id_t;

  typedef struct packed {
    logic [4:0] row;
    logic [3:0] column;
  } tile_id_t;

  // One region pixel. The two 9-bit halves are the byte lanes of a DP16KD
  // in 1024 x 18 mode, so J and raised are written without touching I.
  typedef struct packed {
    logic       spare;
    logic [7:0] i;
    logic       raised;
    logic [7:0] j;
  } tile_word_t;

  // neighbour flag bits
  localparam int FLAG_N  = 0;
  localparam int FLAG_NE = 1;
  localparam int FLAG_E  = 2;
  localparam int FLAG_SE = 3;
  localparam int FLAG_S  = 4;
  localparam int FLAG_SW = 5;
  localparam int FLAG_W  = 6;
  localparam int FLAG_NW = 7;

  typedef struct packed {
    context_id_t context_id;
    tile_id_t    tile;
  } job_t;

  typedef struct packed {
    context_id_t context_id;
    tile_id_t    tile;
    logic [7:0]  flags;
    logic [7:0]  passes;
    logic [15:0] overflows;
  } completion_t;

  // SDRAM request, one burst within one SDRAM row
  typedef struct packed {
    logic        write;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  column;
    logic [5:0]  last;
    logic [3:0]  tag;
  } sdram_request_t;

  // marker and output modes
  localparam logic [1:0] MARKER_SUBTRACT = 2'd0;
  localparam logic [1:0] MARKER_BORDER   = 2'd1;
  localparam logic [1:0] MARKER_HOST     = 2'd2;

  localparam logic OUTPUT_RECONSTRUCTION = 1'b0;
  localparam logic OUTPUT_RESIDUE        = 1'b1;

endpackage
/* verilator lint_on UNUSEDPARAM */
