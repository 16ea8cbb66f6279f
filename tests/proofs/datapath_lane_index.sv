module datapath_lane_index
  import ldpc_pkg::*;
(
  input  logic                   clk,

  // LANE INPUTS LEFT FREE
  input  logic [EDGE_BITS-1:0]   old_edge,
  input  logic [1:0]             old_slot,
  input  logic                   old_valid,
  input  logic [STATE_BITS-1:0]  old_state,
  input  logic                   sign_load,
  input  logic [3:0]             sign_word,
  input  logic [APP_BITS-1:0]    app,
  input  logic                   sub_valid,
  input  logic                   sub_first,
  input  logic [1:0]             sub_slot,
  input  logic                   sub_parity,
  input  logic                   min_valid,
  input  logic                   min_first,
  input  logic [EDGE_BITS-1:0]   min_edge,
  input  logic                   min_pass,
  input  logic [EDGE_BITS-1:0]   new_edge,
  input  logic                   new_pass,
  input  logic [STATE_BITS-1:0]  fin_state,
  input  logic                   add_pass,
  input  logic [APP_BITS-1:0]    q_back
);

  logic [STATE_BITS-1:0] accumulator [2];
  logic [APP_BITS-1:0]   fifo_data [2];
  logic [7:0]            sign_buffers [2];
  logic [APP_BITS-1:0]   app_new [2];
  logic                  layer_parity [2];

  ldpc_lane u_original (
    .clk (clk), .old_edge (old_edge), .old_slot (old_slot), .old_valid (old_valid), .old_state (old_state),
    .sign_load (sign_load), .sign_word (sign_word), .app (app), .sub_valid (sub_valid), .sub_first (sub_first),
    .sub_slot (sub_slot), .sub_parity (sub_parity), .layer_parity (layer_parity[0]), .min_valid (min_valid),
    .min_first (min_first), .min_edge (min_edge), .min_pass (min_pass), .accumulator (accumulator[0]),
    .fifo_data (fifo_data[0]), .sign_buffers (sign_buffers[0]), .new_edge (new_edge), .new_pass (new_pass),
    .fin_state (fin_state), .add_pass (add_pass), .q_back (q_back), .app_new (app_new[0])
  );

  ldpc_lane_mutant u_mutant (
    .clk (clk), .old_edge (old_edge), .old_slot (old_slot), .old_valid (old_valid), .old_state (old_state),
    .sign_load (sign_load), .sign_word (sign_word), .app (app), .sub_valid (sub_valid), .sub_first (sub_first),
    .sub_slot (sub_slot), .sub_parity (sub_parity), .layer_parity (layer_parity[1]), .min_valid (min_valid),
    .min_first (min_first), .min_edge (min_edge), .min_pass (min_pass), .accumulator (accumulator[1]),
    .fifo_data (fifo_data[1]), .sign_buffers (sign_buffers[1]), .new_edge (new_edge), .new_pass (new_pass),
    .fin_state (fin_state), .add_pass (add_pass), .q_back (q_back), .app_new (app_new[1])
  );

  // STATE AS ITS READERS SEE IT
  // A check state is read only through the R message of an edge and the sign product, and the index picks
  // between the two minima, so it does not matter where the two are equal.
  function automatic logic same_messages(logic [STATE_BITS-1:0] left, logic [STATE_BITS-1:0] right);
    return left[13:6] == right[13:6] && left[0] == right[0]
           && (left[5:1] == right[5:1] || left[13:10] == left[9:6]);
  endfunction

  (* keep *) logic indices_differ;
  (* keep *) logic outputs_differ;

  assign indices_differ = accumulator[0][5:1] != accumulator[1][5:1];
  assign outputs_differ = !same_messages(accumulator[0], accumulator[1])
                          || fifo_data[0] != fifo_data[1]
                          || sign_buffers[0] != sign_buffers[1]
                          || app_new[0] != app_new[1]
                          || layer_parity[0] != layer_parity[1];

  always_comb
    assert (!outputs_differ);

  // INDUCTION STRENGTHENING
  always_comb begin
    assert (u_mutant.old_buffer == u_original.old_buffer);
    assert (u_mutant.old_negative_q == u_original.old_negative_q);
    assert (u_mutant.old_magnitude_q == u_original.old_magnitude_q);
    assert (u_mutant.q_q == u_original.q_q);
    assert (u_mutant.parity_q == u_original.parity_q);
    assert (u_mutant.sign_buffer_q == u_original.sign_buffer_q);
    assert (u_mutant.new_magnitude_q == u_original.new_magnitude_q);
    assert (u_mutant.new_sign_q == u_original.new_sign_q);
  end

endmodule
