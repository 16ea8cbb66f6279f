// APP memory of nine register-file macros, with the load and write-back port and the pin override.
module ldpc_app_memory
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // READ
  input  logic                        read_next,
  input  logic [COL_BITS-1:0]         read_column,
  output logic [Z*APP_BITS-1:0]       app_read,

  // LOAD
  input  logic                        load_open,
  input  logic                        load_valid,
  input  logic [COL_BITS-1:0]         load_column,
  input  logic [Z*LLR_BITS-1:0]       load_llr,

  // WRITE-BACK
  input  logic                        back_valid,
  input  logic [COL_BITS-1:0]         back_column,
  input  logic [Z*APP_BITS-1:0]       back_data,

  // PINS
  input  logic [PINS-1:0]             pin_valid,
  input  logic [PINS-1:0][COL_BITS-1:0]  pin_column,
  input  logic [PINS-1:0][LANE_BITS-1:0] pin_position,
  input  logic [PINS-1:0]             pin_negative,

  // HARD DECISIONS OF A LOADED COLUMN
  output logic [Z-1:0]                load_signs
);

  localparam int MACROS = 9;

  // READ PORT
  logic                  read_q;
  logic [COL_BITS-1:0]   read_address_q;
  logic [MACROS*64-1:0]  read_data;
  logic [Z*APP_BITS-1:0] app_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= read_next;
    read_address_q <= read_column;
    app_q <= read_data;
  end

  assign app_read = app_q;

  // WRITE SOURCE
  // A register copy of load_open steers the port, because a load and a write-back never overlap.
  logic                  loading_q;
  logic [COL_BITS-1:0]   column;
  logic [Z*APP_BITS-1:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      loading_q <= 1'b0;
    else
      loading_q <= load_open;
  end

  always_comb begin
    column = loading_q ? load_column : back_column;
    for (int j = 0; j < Z; j++)
      word[j*APP_BITS +: APP_BITS] = loading_q ? APP_BITS'($signed(load_llr[j*LLR_BITS +: LLR_BITS])) : back_data[j*APP_BITS +: APP_BITS];
  end

  // PIN OVERRIDE
  logic [PINS-1:0]       pin_hit;
  logic [PINS-1:0][Z-1:0] pin_place;
  logic [Z-1:0]          forced;
  logic [Z-1:0]          forced_negative;
  logic [Z*APP_BITS-1:0] pinned_word;

  always_comb begin
    for (int p = 0; p < PINS; p++) begin
      pin_hit[p] = pin_valid[p] & (loading_q ? (pin_column[p] == load_column) : (pin_column[p] == back_column));
      for (int j = 0; j < Z; j++)
        pin_place[p][j] = (pin_position[p] == LANE_BITS'(j));
    end
    for (int j = 0; j < Z; j++) begin
      forced[j] = 1'b0;
      forced_negative[j] = 1'b0;
      for (int p = 0; p < PINS; p++) begin
        forced[j] = forced[j] | (pin_hit[p] & pin_place[p][j]);
        forced_negative[j] = forced_negative[j] | (pin_hit[p] & pin_place[p][j] & pin_negative[p]);
      end
      pinned_word[j*APP_BITS +: APP_BITS] = forced[j] ? (forced_negative[j] ? -6'sd31 : 6'sd31) : word[j*APP_BITS +: APP_BITS];
      load_signs[j] = forced[j] ? forced_negative[j] : load_llr[j*LLR_BITS + LLR_BITS - 1];
    end
  end

  // WRITE PORT
  logic                  write_q;
  logic [COL_BITS-1:0]   write_address_q;
  logic [Z*APP_BITS-1:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 1'b0;
    else
      write_q <= load_valid | back_valid;
    write_address_q <= column;
    write_data_q <= pinned_word;
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_1r1w_128x64 u_regfile (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (read_q),
      .read_addr  (read_address_q),
      .read_data  (read_data[m*64 +: 64]),
      .write_en   (write_q),
      .write_addr (write_address_q),
      .write_data (write_data_q[m*64 +: 64])
    );
  end

  // The load port is opened only once no write-back is pending, so the two never share a cycle.
  port_shared : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(loading_q && back_valid) && (loading_q || !load_valid));

endmodule
