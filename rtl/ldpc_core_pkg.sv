// Schedule and pipeline types shared by the decoder core.
package ldpc_core_pkg;

  import ldpc_pkg::*;

  // SCHEDULE
  localparam int SLOTS = LAYERS * ROW_WEIGHT;             // 300 issue slots an iteration
  localparam int SLOT_BITS = 9;
  localparam int SIGN_WORDS = SLOTS / 4;                  // edge-sign words, four slots each
  localparam int STATE_BASE = SIGN_WORDS;                 // first address of the layer states
  localparam int STATE_WORDS = 4;                         // state words a layer
  localparam int CHECK_GROUPS = 3;                        // lanes served by one state macro
  localparam int GROUP_LANES = Z / CHECK_GROUPS;          // 32
  localparam int SUBSET_CHECKS = GROUP_LANES / STATE_WORDS;   // 8 checks of a group in one word
  localparam int HOLD_CYCLES = 4;                         // issue hold at an iteration boundary

  // RUN KINDS
  typedef enum logic [1:0] {
    RUN_DECODE = 2'd0,
    RUN_PARITY = 2'd1,
    RUN_RANK   = 2'd2
  } run_kind_t;

  // FIRST-READ RULES OF THE FLIP TRACKER
  typedef enum logic [1:0] {
    RULE_SET   = 2'd0,                                    // F = sign differs
    RULE_CLEAR = 2'd1,                                    // F = 0 in iteration N - 1
    RULE_MERGE = 2'd2                                     // F |= sign differs in iteration N and passes
  } flip_rule_t;

  // SLOT CARRIED DOWN THE ISSUE PIPELINE
  typedef struct packed {
    logic                  valid;
    logic                  fresh;       // issued before the previous iteration's decision
    logic [COL_BITS-1:0]   column;
    logic [SHIFT_BITS-1:0] shift;
    logic                  first_read;
    logic [SLOT_BITS-1:0]  slot;
    logic [EDGE_BITS-1:0]  edge_index;
    logic [LAYER_BITS-1:0] layer;
    logic                  layer_first;
    logic                  layer_last;
    logic                  word_parity; // parity of the edge-sign word since the run began
    logic                  decode;      // updates on, APP written back
    logic                  old_valid;   // R_old from the stored state
    logic                  tracker;     // flip history updated at the read
    flip_rule_t            rule;
    logic                  rank;
    logic [ITER_BITS-1:0]  iteration;
  } slot_meta_t;

endpackage
