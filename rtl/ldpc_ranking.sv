// Candidate ranking: the least (|APP|, v) among flagged variables of unsatisfied checks, one pick a pass.
module ldpc_ranking
  import ldpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // LIST CONTROL
  input  logic                                 list_clear,
  input  logic                                 pass_start,
  input  logic                                 pass_append,
  output logic                                 pass_found,
  output logic [COL_BITS-1:0]                  found_column,
  output logic [LANE_BITS-1:0]                 found_position,
  output logic                                 active,

  // WRITE-BACK OF A RANKING PASS
  input  logic                                 rank_valid,
  input  logic [COL_BITS-1:0]                  rank_column,
  input  logic [Z*APP_BITS-1:0]                returned,     // |APP| with the check's parity on top
  input  logic [Z-1:0]                         flags,

  // LIST
  output logic [3:0]                           cand_count,
  output logic [CANDIDATES-1:0][VAR_BITS-1:0]  cand_var,
  output logic [CANDIDATES-1:0][4:0]           cand_mag,
  output logic [PINS-1:0][COL_BITS-1:0]        pin_column,
  output logic [PINS-1:0][LANE_BITS-1:0]       pin_position
);

  localparam int LEAVES = 4;
  localparam int BRANCHES = Z / LEAVES;
  localparam int TRIO = BRANCHES / 3;

  typedef struct packed {
    logic       valid;
    logic [4:0] magnitude;
    logic [6:0] position;
  } pick_t;

  function automatic pick_t lesser(pick_t low, pick_t high);
    if (high.valid && (!low.valid || high.magnitude < low.magnitude))
      return high;
    return low;
  endfunction

  // The first valid pick of least magnitude, or the first pick when none is valid, which is what a tree of
  // lesser() gives. Every pair is compared at once and a one-hot select follows, so the depth is one compare
  // rather than one for each level of the tree.
  function automatic pick_t least(pick_t [7:0] pick);
    logic [7:0][7:0] no_greater;
    logic [7:0]      wins;
    pick_t           result;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < i; j++)
        no_greater[j][i] = pick[j].magnitude <= pick[i].magnitude;
    for (int i = 0; i < 8; i++) begin
      wins[i] = pick[i].valid;
      for (int j = 0; j < i; j++)
        if (pick[j].valid && no_greater[j][i])
          wins[i] = 1'b0;
      for (int j = i + 1; j < 8; j++)
        if (pick[j].valid && !no_greater[i][j])
          wins[i] = 1'b0;
    end
    result = (wins == '0) ? pick[0] : '0;
    for (int i = 0; i < 8; i++)
      if (wins[i])
        result = result | pick[i];
    return result;
  endfunction

  // FIRST TREE STAGE, FOUR VARIABLES A BRANCH
  pick_t [BRANCHES-1:0] branch;
  pick_t [BRANCHES-1:0] branch_q;
  logic                 branch_valid_q;
  logic [COL_BITS-1:0]  branch_column_q;

  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      pick_t [7:0] leaf;
      leaf = '0;
      for (int x = 0; x < LEAVES; x++) begin
        leaf[x].valid = flags[b*LEAVES + x] & returned[(b*LEAVES + x)*APP_BITS + APP_BITS - 1];
        leaf[x].magnitude = returned[(b*LEAVES + x)*APP_BITS +: 5];
        leaf[x].position = 7'(b*LEAVES + x);
      end
      branch[b] = least(leaf);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      branch_valid_q <= 1'b0;
    else
      branch_valid_q <= rank_valid;
    branch_q <= branch;
    branch_column_q <= rank_column;
  end

  // SECOND TREE STAGE, EIGHT BRANCHES TO ONE
  pick_t [2:0]          trio;
  pick_t [2:0]          trio_q;
  logic                 trio_valid_q;
  logic [COL_BITS-1:0]  trio_column_q;

  always_comb begin
    for (int x = 0; x < 3; x++)
      trio[x] = least(branch_q[TRIO*x +: TRIO]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      trio_valid_q <= 1'b0;
    else
      trio_valid_q <= branch_valid_q;
    trio_q <= trio;
    trio_column_q <= branch_column_q;
  end

  // THIRD TREE STAGE
  pick_t               column_pick_q;
  logic                column_valid_q;
  logic [COL_BITS-1:0] column_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      column_valid_q <= 1'b0;
    else
      column_valid_q <= trio_valid_q;
    column_pick_q <= lesser(lesser(trio_q[0], trio_q[1]), trio_q[2]);
    column_q <= trio_column_q;
  end

  // BEST OF THE PASS
  logic                 best_valid_q;
  logic [4:0]           best_magnitude_q;
  logic [COL_BITS-1:0]  best_column_q;
  logic [LANE_BITS-1:0] best_position_q;
  logic                 better;

  assign better = column_valid_q & column_pick_q.valid
                & (!best_valid_q
                   | (column_pick_q.magnitude < best_magnitude_q)
                   | ((column_pick_q.magnitude == best_magnitude_q)
                      & ({column_q, column_pick_q.position} < {best_column_q, best_position_q})));

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      best_valid_q <= 1'b0;
    end else if (better) begin
      best_valid_q <= 1'b1;
      best_magnitude_q <= column_pick_q.magnitude;
      best_column_q <= column_q;
      best_position_q <= column_pick_q.position;
    end
  end

  assign pass_found = best_valid_q;
  assign found_column = best_column_q;
  assign found_position = best_position_q;
  assign active = branch_valid_q | trio_valid_q | column_valid_q;

  // LIST
  logic [VAR_BITS-1:0] best_variable;

  assign best_variable = VAR_BITS'({best_column_q, 6'd0}) + VAR_BITS'({best_column_q, 5'd0}) + VAR_BITS'(best_position_q);

  always_ff @(posedge clk) begin
    if (!rst_n || list_clear) begin
      cand_count <= '0;
      cand_var <= '0;
      cand_mag <= '0;
    end else if (pass_append && best_valid_q && cand_count < 4'(CANDIDATES)) begin
      cand_count <= cand_count + 4'd1;
      cand_var[cand_count[2:0]] <= best_variable;
      cand_mag[cand_count[2:0]] <= best_magnitude_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_append && best_valid_q && cand_count < 4'(PINS)) begin
      pin_column[cand_count[1:0]] <= best_column_q;
      pin_position[cand_count[1:0]] <= best_position_q;
    end
  end

endmodule
