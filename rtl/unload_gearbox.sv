// Packs decoded 96-bit column groups into 256-bit beats of the decoded-data port.
module unload_gearbox
  import ldpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // DECODER
  input  logic                unl_valid,
  output logic                unl_ready,
  input  logic [Z-1:0]        unl_bits,
  input  logic [TAG_BITS-1:0] unl_tag,
  output logic                unl_done,

  // DECODED DATA PORT
  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [TAG_BITS-1:0] dec_tag,
  output logic                dec_last,
  output logic [DEC_WORD-1:0] dec_data
);

  // Eight groups of 96 bits fill exactly three beats, so the packing repeats
  // with the low three bits of the group number.
  localparam int GROUP_BITS = 7;
  localparam int HELD_BITS = 224;

  logic [GROUP_BITS-1:0] group;
  logic [GROUP_BITS-1:0] group_next;
  logic [2:0]            phase;
  logic                  beat_ends;
  logic                  beat_ends_next;
  logic                  beat_full_next;
  logic                  accept;
  logic                  load_beat;
  logic                  beat_full;
  logic [HELD_BITS-1:0]  held;
  logic [DEC_WORD-1:0]   beat;

  assign phase = group[2:0];
  assign beat_ends = (phase == 3'd2) | (phase == 3'd5) | (phase == 3'd7);
  assign accept = unl_valid & unl_ready;
  assign load_beat = accept & beat_ends;

  // GROUP COUNT AND READY
  // unl_ready is registered: a group that ends a beat is taken only when the
  // output register will be empty in that cycle.
  always_comb begin
    group_next = group;
    if (accept)
      group_next = (group == GROUP_BITS'(DATA_COLUMNS - 1)) ? '0 : group + 1'b1;
  end

  assign beat_ends_next = (group_next[2:0] == 3'd2) | (group_next[2:0] == 3'd5) | (group_next[2:0] == 3'd7);
  assign beat_full_next = load_beat | (beat_full & !dec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      unl_ready <= 1'b1;
    end else begin
      group <= group_next;
      unl_ready <= !beat_ends_next | !beat_full_next;
    end
  end

  // PARTIAL BEAT
  always_ff @(posedge clk) begin
    if (accept) begin
      case (phase)
        3'd0: held[95:0] <= unl_bits;
        3'd1: held[191:96] <= unl_bits;
        3'd2: held[31:0] <= unl_bits[95:64];
        3'd3: held[127:32] <= unl_bits;
        3'd4: held[223:128] <= unl_bits;
        3'd5: held[63:0] <= unl_bits[95:32];
        3'd6: held[159:64] <= unl_bits;
        default: ;
      endcase
    end
  end

  always_comb begin
    case (phase)
      3'd2: beat = {unl_bits[63:0], held[191:0]};
      3'd5: beat = {unl_bits[31:0], held[223:0]};
      default: beat = {unl_bits, held[159:0]};
    endcase
  end

  // OUTPUT REGISTERS
  // A beat is loaded only into an empty output register, which costs a cycle
  // after each transfer but keeps dec_ready off the data enables. Groups come
  // at most once a cycle, so beats are due at most every second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_full <= 1'b0;
    else
      beat_full <= beat_full_next;
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      dec_data <= beat;
      dec_tag <= unl_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_last <= 1'b0;
    else if (load_beat)
      dec_last <= group == GROUP_BITS'(DATA_COLUMNS - 1);
  end

  assign dec_valid = beat_full & rst_n;

  // LAST BEAT TRANSFERRED
  always_ff @(posedge clk) begin
    if (!rst_n)
      unl_done <= 1'b0;
    else
      unl_done <= beat_full & dec_ready & dec_last;
  end

endmodule
