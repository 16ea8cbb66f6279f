// The 96 update lanes with their control registered once per lane group.
module ldpc_lane_array
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // ISSUE SIDE, ONE STAGE AHEAD OF USE
  input  slot_meta_t                  old_next,
  input  slot_meta_t                  sub_next,
  input  slot_meta_t                  min_next,
  input  logic                        sign_load_next,
  input  logic [Z*4-1:0]              sign_words,
  input  logic [Z*STATE_BITS-1:0]     old_states,
  input  logic [Z*APP_BITS-1:0]       app,
  output logic                        layer_bad,
  output logic [Z*STATE_BITS-1:0]     accumulators,
  output logic [Z*APP_BITS-1:0]       fifo_data,
  output logic [Z*8-1:0]              sign_buffers,

  // WRITE-BACK SIDE, ONE STAGE AHEAD OF USE
  input  logic [EDGE_BITS-1:0]        new_edge_next,
  input  logic                        new_pass_next,
  input  logic                        add_pass_next,
  input  logic [Z*STATE_BITS-1:0]     fin_states,
  input  logic [Z*APP_BITS-1:0]       q_back,
  output logic [Z*APP_BITS-1:0]       app_new
);

  localparam int GROUP_SIZE = Z / GROUPS;

  // GROUP CONTROL
  logic [GROUPS-1:0][EDGE_BITS-1:0] old_edge_q;
  logic [GROUPS-1:0][1:0]           old_slot_q;
  logic [GROUPS-1:0]                old_valid_q;
  logic [GROUPS-1:0]                sign_load_q;
  logic [GROUPS-1:0]                sub_valid_q;
  logic [GROUPS-1:0]                sub_first_q;
  logic [GROUPS-1:0][1:0]           sub_slot_q;
  logic [GROUPS-1:0]                sub_parity_q;
  logic [GROUPS-1:0]                min_valid_q;
  logic [GROUPS-1:0]                min_first_q;
  logic [GROUPS-1:0][EDGE_BITS-1:0] min_edge_q;
  logic [GROUPS-1:0]                min_pass_q;
  logic [GROUPS-1:0][EDGE_BITS-1:0] new_edge_q;
  logic [GROUPS-1:0]                new_pass_q;
  logic [GROUPS-1:0]                add_pass_q;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      old_edge_q[g] <= old_next.edge_index;
      old_slot_q[g] <= old_next.slot[1:0];
      old_valid_q[g] <= old_next.old_valid;
      sub_first_q[g] <= sub_next.layer_first;
      sub_slot_q[g] <= sub_next.slot[1:0];
      sub_parity_q[g] <= sub_next.word_parity;
      min_first_q[g] <= min_next.layer_first;
      min_edge_q[g] <= min_next.edge_index;
      min_pass_q[g] <= !min_next.decode;
      new_edge_q[g] <= new_edge_next;
      new_pass_q[g] <= new_pass_next;
      add_pass_q[g] <= add_pass_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        sign_load_q[g] <= 1'b0;
        sub_valid_q[g] <= 1'b0;
        min_valid_q[g] <= 1'b0;
      end else begin
        sign_load_q[g] <= sign_load_next;
        sub_valid_q[g] <= sub_next.valid;
        min_valid_q[g] <= min_next.valid;
      end
    end
  end

  // LANES
  logic [Z-1:0] lane_parity;

  for (genvar i = 0; i < Z; i++) begin : g_lane
    localparam int G = i / GROUP_SIZE;

    ldpc_lane u_lane (
      .clk          (clk),
      .old_edge     (old_edge_q[G]),
      .old_slot     (old_slot_q[G]),
      .old_valid    (old_valid_q[G]),
      .old_state    (old_states[i*STATE_BITS +: STATE_BITS]),
      .sign_load    (sign_load_q[G]),
      .sign_word    (sign_words[i*4 +: 4]),
      .app          (app[i*APP_BITS +: APP_BITS]),
      .sub_valid    (sub_valid_q[G]),
      .sub_first    (sub_first_q[G]),
      .sub_slot     (sub_slot_q[G]),
      .sub_parity   (sub_parity_q[G]),
      .layer_parity (lane_parity[i]),
      .min_valid    (min_valid_q[G]),
      .min_first    (min_first_q[G]),
      .min_edge     (min_edge_q[G]),
      .min_pass     (min_pass_q[G]),
      .accumulator  (accumulators[i*STATE_BITS +: STATE_BITS]),
      .fifo_data    (fifo_data[i*APP_BITS +: APP_BITS]),
      .sign_buffers (sign_buffers[i*8 +: 8]),
      .new_edge     (new_edge_q[G]),
      .new_pass     (new_pass_q[G]),
      .fin_state    (fin_states[i*STATE_BITS +: STATE_BITS]),
      .add_pass     (add_pass_q[G]),
      .q_back       (q_back[i*APP_BITS +: APP_BITS]),
      .app_new      (app_new[i*APP_BITS +: APP_BITS])
    );
  end

  // LAYER PARITY CHECK
  logic sub_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_last_q <= 1'b0;
      layer_bad <= 1'b0;
    end else begin
      sub_last_q <= sub_next.valid & sub_next.layer_last;
      layer_bad <= sub_last_q & (|lane_parity);
    end
  end

endmodule
