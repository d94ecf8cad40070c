// Shared tag codes and field positions of the link and stream words.
package wdec_pkg;

  // LINK TAGS
  localparam logic [3:0] TAG_EMPTY    = 4'h0;
  localparam logic [3:0] TAG_LANE0    = 4'h1;
  localparam logic [3:0] TAG_LANE5    = 4'h6;
  localparam logic [3:0] TAG_GROUP    = 4'h8;
  localparam logic [3:0] TAG_RESIDUAL = 4'h9;
  localparam logic [3:0] TAG_HEADER   = 4'hA;
  localparam logic [3:0] TAG_CODEBOOK = 4'hB;
  localparam logic [3:0] TAG_CODE     = 4'hC;

  // ERROR BITS
  localparam int ERR_UNKNOWN_TAG     = 0;
  localparam int ERR_MALFORMED_CODE  = 1;
  localparam int ERR_TRUNCATED_LAYER = 2;
  localparam int ERR_CREDIT_OVERFLOW = 3;
  localparam int ERR_ORDER           = 4;
  localparam int ERR_BITS            = 5;

  // SIZES
  localparam int WORD_BITS   = 64;
  localparam int TAG_BITS    = 4;
  localparam int SLICES      = 8;
  localparam int MAX_CODE    = 15;
  localparam int CREDITS     = 8;
  localparam int BEATS_BITS  = 24;
  localparam int ELEMENTS    = 8;    // FP8 values per codebook vector
  localparam int RESIDUALS   = 16;
  localparam int GROUP_FIELD = 12;   // residual entry and scale of a group word

  // REORDER SLOTS
  // Slots that an index holds between its decode and its retirement without waiting
  // on the window, so the reorder buffer of each lane has WINDOW + ISSUE_SLOTS entries.
  localparam int ISSUE_SLOTS = 4;

endpackage
