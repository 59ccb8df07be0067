package ecu_pkg;

  // frame geometry
  localparam int BLOCKS_PER_ROW = 180;
  localparam int MAX_BLOCK_ROWS = 144;
  localparam int PICTURE_WIDTH = 720;

  // band memory
  localparam int BAND_ROWS = 22;
  localparam int BAND_WORDS = 495;
  localparam int BAND_BANKS = 8;
  localparam int WORDS_PER_BAND_ROW = 45;

  // band word fields
  localparam int VX_LSB = 0;
  localparam int VX_BITS = 13;
  localparam int VALID_BIT = 13;
  localparam int WEIGHT_LSB = 14;
  localparam int WEIGHT_BITS = 9;
  localparam int VY_LSB = 23;
  localparam int VY_BITS = 9;

  // vertical clip in quarter-pels
  localparam int VY_LIMIT = 128;

  // compensator sizing
  localparam int LANES = 4;
  localparam int SAMPLES_PER_BLOCK = 24;
  localparam int WRITER_BLOCKS = 8;

  // configuration set as it crosses into clk_core
  localparam int ADDR_BITS = 26;
  localparam int STRIDE_BITS = 10;
  localparam int HEIGHT_BITS = 8;

  typedef struct packed {
    logic committed;
    logic valid;
    logic [ADDR_BITS-1:0] vec_base;
    logic [ADDR_BITS-1:0] prev_y_base;
    logic [ADDR_BITS-1:0] prev_c_base;
    logic [ADDR_BITS-1:0] before_y_base;
    logic [ADDR_BITS-1:0] before_c_base;
    logic [ADDR_BITS-1:0] out_y_base;
    logic [ADDR_BITS-1:0] out_c_base;
    logic [STRIDE_BITS-1:0] stride;
    logic [HEIGHT_BITS-1:0] height;
  } config_t;

  typedef struct packed {
    logic refused;
    logic read_error;
    logic write_error;
    logic [31:0] frame_cycles;
    logic [31:0] block_cycles;
  } status_t;

endpackage
