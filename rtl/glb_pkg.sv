// Global buffer constants

package glb_pkg;

  // Line and beat geometry
  localparam int SLICE_BITS = 32;
  localparam int SLICES = 8;
  localparam int LINE_BITS = SLICES * SLICE_BITS;
  localparam int BEAT_BITS = LINE_BITS / 2;
  localparam int BANKS = 4;
  localparam int BANK_BITS = LINE_BITS / BANKS;

  // Column groups
  // A line holds the slices of 8 columns, so a tap or a pixel of more columns takes a second line.
  localparam int GROUP_COLUMNS = SLICES;

  // Buffet kinds
  localparam int BUFFET_INPUT = 0;
  localparam int BUFFET_WEIGHT = 1;
  localparam int BUFFET_PSUM = 2;

  // Fill tags
  localparam logic [1:0] TAG_INPUT = 2'd0;
  localparam logic [1:0] TAG_WEIGHT = 2'd1;
  localparam logic [1:0] TAG_PSUM = 2'd2;
  localparam logic [1:0] TAG_RESERVED = 2'd3;

  // Buffet commands
  // A read goes to the buffet's own destination: the L0 buffets, or the drain for partial sums.
  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_UPDATE = 2'd1;
  localparam logic [1:0] COMMAND_SHRINK = 2'd2;

  // Credits of each destination
  localparam int L0_CREDITS = 8;
  localparam int STAGING_CREDITS = 4;
  // The drain buffer holds three lines, so that it keeps pace with two lines a pixel in pass 0.
  localparam int DRAIN_CREDITS = 3;
  localparam int UPDATE_SLOTS = 8;

endpackage
