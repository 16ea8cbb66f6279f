// Circulant rotator of one block column, two register stages deep.
module ldpc_rotator #(
  parameter bit INVERSE = 1'b0,                    // lane i to position (i + s) mod 96 when set
  parameter int WIDTH = 6,                         // bits an element
  parameter logic [6:0] FIRST_LEVELS = 7'b1111000  // shift bits applied before the first register
) (
  input  logic                   clk,
  input  logic [6:0]             shift,            // valid in the cycle of the first levels
  input  logic [96*WIDTH-1:0]    data_in,
  output logic [96*WIDTH-1:0]    data_out
);

  localparam int N = 96;

  typedef logic [WIDTH-1:0] element_t;
  typedef element_t [N-1:0] column_t;

  function automatic column_t rotate(column_t value, int distance, logic enable);
    column_t result;
    for (int i = 0; i < N; i++) begin
      if (!enable)
        result[i] = value[i];
      else if (INVERSE)
        result[i] = value[(i + N - distance) % N];
      else
        result[i] = value[(i + distance) % N];
    end
    return result;
  endfunction

  function automatic column_t levels(column_t value, logic [6:0] amount, logic [6:0] mask);
    column_t result;
    result = value;
    for (int level = 0; level < 7; level++) begin
      if (mask[level])
        result = rotate(result, (1 << level) % N, amount[level]);
    end
    return result;
  endfunction

  // FIRST STAGE
  column_t first_q;
  logic [6:0] shift_q;

  always_ff @(posedge clk) begin
    first_q <= levels(data_in, shift, FIRST_LEVELS);
    shift_q <= shift;
  end

  // SECOND STAGE
  column_t second_q;

  always_ff @(posedge clk)
    second_q <= levels(first_q, shift_q, ~FIRST_LEVELS);

  assign data_out = second_q;

endmodule
