// ==========================================================================
// frc_pkg.sv  Shared sizes of the FRC block
// ==========================================================================

package frc_pkg;

  // fixed-point steps and offsets: 2 integer and 16 fraction bits
  localparam int STEP_BITS     = 18;
  localparam int FRACTION_BITS = 16;

  // source and raster sizes
  localparam int PIXEL_BITS = 12;
  localparam int LINE_BITS  = 11;

  // filters
  localparam int VTAPS     = 4;
  localparam int COEF_BITS = 10;
  localparam int PHASES    = 64;

  // cycles from pixel_request to the pixel at the raster output stage
  localparam int PIXEL_LATENCY = 7;

  // capture FIFO word tags, bits 63:48 of a word
  localparam int TAG_FRAME_START = 0;
  localparam int TAG_LINE_START  = 1;
  localparam int TAG_FRAME_END   = 2;
  localparam int TAG_ABORT       = 3;
  localparam int TAG_OVERFLOW    = 4;
  localparam int TAG_CLOSE       = 5;
  localparam int TAG_USED        = 6;

  // close word fields, line count in bits 10:0
  localparam int CLOSE_HSYNC_HIGH = 12;
  localparam int CLOSE_VSYNC_HIGH = 13;

endpackage
