// Update lane of one check: R_old, Q, the min loop, R_new and the write-back sum.
module ldpc_lane
  import ldpc_pkg::*;
(
  input  logic                   clk,

  // R_OLD STAGE
  input  logic [EDGE_BITS-1:0]   old_edge,
  input  logic [1:0]             old_slot,        // slot position inside its edge-sign word
  input  logic                   old_valid,
  input  logic [STATE_BITS-1:0]  old_state,
  input  logic                   sign_load,
  input  logic [3:0]             sign_word,

  // SUB STAGE
  input  logic [APP_BITS-1:0]    app,
  input  logic                   sub_valid,
  input  logic                   sub_first,
  input  logic [1:0]             sub_slot,
  input  logic                   sub_parity,      // edge-sign buffer of this slot
  output logic                   layer_parity,    // parity of the layer so far, this slot included

  // MIN STAGE
  input  logic                   min_valid,
  input  logic                   min_first,
  input  logic [EDGE_BITS-1:0]   min_edge,
  input  logic                   min_pass,
  output logic [STATE_BITS-1:0]  accumulator,
  output logic [APP_BITS-1:0]    fifo_data,
  output logic [7:0]             sign_buffers,

  // WRITE-BACK
  input  logic [EDGE_BITS-1:0]   new_edge,
  input  logic                   new_pass,
  input  logic [STATE_BITS-1:0]  fin_state,
  input  logic                   add_pass,
  input  logic [APP_BITS-1:0]    q_back,
  output logic [APP_BITS-1:0]    app_new
);

  localparam logic [3:0] MAG_TOP = 4'(MAG_MAX);

  function automatic logic [3:0] message(logic [STATE_BITS-1:0] state, logic [EDGE_BITS-1:0] edge_index);
    logic [3:0] magnitude;
    magnitude = (state[5:1] == edge_index) ? state[9:6] : state[13:10];
    return (magnitude == 4'd0) ? 4'd0 : magnitude - 4'd1;
  endfunction

  function automatic logic [APP_BITS-1:0] saturate(logic signed [APP_BITS:0] value);
    if (value > 7'sd31)
      return 6'sd31;
    if (value < -7'sd31)
      return -6'sd31;
    return value[APP_BITS-1:0];
  endfunction

  // R_OLD
  logic [3:0] old_buffer;
  logic       old_negative_q;
  logic [3:0] old_magnitude_q;

  always_ff @(posedge clk) begin
    if (sign_load)
      old_buffer <= sign_word;
    old_negative_q <= old_valid & (old_state[0] ^ old_buffer[old_slot]);
    old_magnitude_q <= old_valid ? message(old_state, old_edge) : 4'd0;
  end

  // SUB
  logic signed [APP_BITS:0] difference;
  logic [APP_BITS-1:0]      q_value;
  logic [APP_BITS-1:0]      q_q;
  logic                     parity_q;
  logic [1:0][3:0]          sign_buffer_q;

  always_comb begin
    if (old_negative_q)
      difference = $signed({app[APP_BITS-1], app}) + $signed({3'b000, old_magnitude_q});
    else
      difference = $signed({app[APP_BITS-1], app}) - $signed({3'b000, old_magnitude_q});
    q_value = saturate(difference);
  end

  assign layer_parity = sub_first ? app[APP_BITS-1] : parity_q ^ app[APP_BITS-1];

  always_ff @(posedge clk) begin
    q_q <= q_value;
    if (sub_valid) begin
      parity_q <= layer_parity;
      sign_buffer_q[sub_parity][sub_slot] <= q_value[APP_BITS-1];
    end
  end

  assign sign_buffers = sign_buffer_q;

  // MIN LOOP
  logic [4:0] q_magnitude;
  logic [3:0] m;
  logic [3:0] base_min1;
  logic [3:0] base_min2;
  logic [4:0] base_index;
  logic       base_sign;
  logic [STATE_BITS-1:0] accumulator_q;

  logic       new_layer;
  logic       q_sign;

  // A bubble enters the loop as magnitude 15 and sign 0, which leaves the state as it is.
  assign q_magnitude = q_q[APP_BITS-1] ? 5'(-q_q) : q_q[4:0];
  assign m = (!min_valid || q_magnitude > 5'(MAG_MAX)) ? MAG_TOP : q_magnitude[3:0];
  assign q_sign = min_valid & q_q[APP_BITS-1];
  assign new_layer = min_valid & min_first;

  always_comb begin
    base_min1 = new_layer ? MAG_TOP : accumulator_q[13:10];
    base_min2 = new_layer ? MAG_TOP : accumulator_q[9:6];
    base_index = new_layer ? 5'd0 : accumulator_q[5:1];
    base_sign = new_layer ? 1'b0 : accumulator_q[0];
  end

  always_ff @(posedge clk) begin
    if (m < base_min1)
      accumulator_q <= {m, base_min1, min_edge, base_sign ^ q_sign};
    else if (m < base_min2)
      accumulator_q <= {base_min1, m, base_index, base_sign ^ q_sign};
    else
      accumulator_q <= {base_min1, base_min2, base_index, base_sign ^ q_sign};
  end

  assign accumulator = accumulator_q;

  // A pass keeps |APP| in the FIFO, and the write-back returns it with the check's parity on top.
  assign fifo_data = min_pass ? {1'b0, q_magnitude} : q_q;

  // R_NEW
  logic [3:0] new_magnitude_q;
  logic       new_sign_q;

  always_ff @(posedge clk) begin
    new_magnitude_q <= new_pass ? 4'd0 : message(fin_state, new_edge);
    new_sign_q <= fin_state[0];
  end

  // WRITE-BACK SUM
  logic signed [APP_BITS:0] sum;

  always_comb begin
    if (new_sign_q ^ q_back[APP_BITS-1])
      sum = $signed({q_back[APP_BITS-1], q_back}) - $signed({3'b000, new_magnitude_q});
    else
      sum = $signed({q_back[APP_BITS-1], q_back}) + $signed({3'b000, new_magnitude_q});
    app_new = add_pass ? {new_sign_q, q_back[4:0]} : saturate(sum);
  end

endmodule
