// Sizes and shared types of the LDPC decoder engine.
package ldpc_pkg;

  // CODE
  localparam int Z = 96;                   // circulant size
  localparam int LAYERS = 12;              // block rows
  localparam int COLUMNS = 100;            // block columns
  localparam int DATA_COLUMNS = 88;        // block columns that carry data bits
  localparam int ROW_WEIGHT = 25;          // block columns in every layer
  localparam int COLUMN_WEIGHT = 3;

  // SIZING
  localparam int LANES = 96;

  // MESSAGE WIDTHS
  localparam int LLR_BITS = 4;
  localparam int APP_BITS = 6;
  localparam int MAG_BITS = 4;
  localparam int APP_MAX = 31;
  localparam int MAG_MAX = 15;

  // ADDRESS AND INDEX WIDTHS
  localparam int COL_BITS = 7;
  localparam int LAYER_BITS = 4;
  localparam int EDGE_BITS = 5;            // position of a column inside its layer
  localparam int SHIFT_BITS = 7;
  localparam int LANE_BITS = 7;
  localparam int VAR_BITS = 14;            // 96 * column + lane
  localparam int TAG_BITS = 8;
  localparam int ITER_BITS = 6;
  localparam int TRIAL_BITS = 4;

  // PORT WIDTHS
  localparam int LLR_WORD = Z * LLR_BITS;  // 384
  localparam int APP_WORD = Z * APP_BITS;  // 576
  localparam int DEC_WORD = 256;
  localparam int DEC_BEATS = 33;

  // CHECK STATE: min, second min, index, sign product
  localparam int STATE_BITS = 2 * MAG_BITS + EDGE_BITS + 1;   // 14

  // TRIALS
  localparam int CANDIDATES = 8;
  localparam int TRIALS = 14;
  localparam int PINS = 3;

  // STATUS RESULT CODES
  localparam logic [1:0] RESULT_DECODED = 2'd0;
  localparam logic [1:0] RESULT_RESCUED = 2'd1;
  localparam logic [1:0] RESULT_FAILED = 2'd2;
  localparam logic [1:0] RESULT_LOAD_ERROR = 2'd3;

endpackage
