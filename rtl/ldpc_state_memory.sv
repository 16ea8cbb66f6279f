// Edge-sign and layer-state memory, three single-port macros of 32 lanes each.
module ldpc_state_memory
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // OPERATION OF THE SLOT AT RD
  input  logic                          op_valid,
  input  logic                          op_write,
  input  logic                          op_state,      // layer state, else edge signs
  input  logic [7:0]                    op_address,
  input  logic [1:0]                    op_subset,
  input  logic                          op_parity,     // edge-sign buffer to store

  // WRITE DATA
  input  logic [Z*8-1:0]                sign_buffers,
  input  logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] store_data,

  // READ DATA, TWO CYCLES BEFORE ITS USE
  output logic                          sign_load_next,
  output logic [Z*4-1:0]                sign_words,
  output logic                          prefetch_next,
  output logic [1:0]                    prefetch_subset_next,
  output logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] prefetch_data
);

  localparam int SUBSET_BITS = SUBSET_CHECKS * STATE_BITS;

  // MACRO INPUT REGISTERS
  logic                                    enable_q;
  logic                                    write_q;
  logic [7:0]                              address_q;
  logic [CHECK_GROUPS-1:0][127:0]          data_q;
  logic                                    read_sign_q;
  logic                                    read_state_q;
  logic [1:0]                              subset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_sign_q <= 1'b0;
      read_state_q <= 1'b0;
      sign_load_next <= 1'b0;
      prefetch_next <= 1'b0;
    end else begin
      enable_q <= op_valid;
      write_q <= op_valid & op_write;
      read_sign_q <= op_valid & !op_write & !op_state;
      read_state_q <= op_valid & !op_write & op_state;
      sign_load_next <= read_sign_q;
      prefetch_next <= read_state_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= op_address;
    subset_q <= op_subset;
    prefetch_subset_next <= subset_q;
    for (int g = 0; g < CHECK_GROUPS; g++) begin
      if (op_state) begin
        data_q[g] <= 128'(store_data[g*SUBSET_BITS +: SUBSET_BITS]);
      end else begin
        for (int b = 0; b < 4; b++)
          for (int x = 0; x < GROUP_LANES; x++)
            data_q[g][32*b + x] <= sign_buffers[8*(g*GROUP_LANES + x) + 4*int'(op_parity) + b];
      end
    end
  end

  // MACROS AND OUTPUT REGISTERS
  logic [CHECK_GROUPS-1:0][127:0] read_data;
  logic [CHECK_GROUPS-1:0][127:0] read_q;

  for (genvar g = 0; g < CHECK_GROUPS; g++) begin : g_macro
    sram_sp_256x128 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable_q),
      .write_en   (write_q),
      .addr       (address_q),
      .write_data (data_q[g]),
      .read_data  (read_data[g])
    );
  end

  always_ff @(posedge clk)
    read_q <= read_data;

  always_comb begin
    for (int g = 0; g < CHECK_GROUPS; g++) begin
      prefetch_data[g*SUBSET_BITS +: SUBSET_BITS] = read_q[g][SUBSET_BITS-1:0];
      for (int x = 0; x < GROUP_LANES; x++)
        for (int b = 0; b < 4; b++)
          sign_words[4*(g*GROUP_LANES + x) + b] = read_q[g][32*b + x];
    end
  end

endmodule
