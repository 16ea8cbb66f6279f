// Status counters, stall counter and last status, all on dclk.
module status_counters
  import ldpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  counter_clear,

  // STATUS PORT AND STALL EVENT
  input  logic                  sts_valid,
  input  logic                  sts_ready,
  input  logic [TAG_BITS-1:0]   sts_tag,
  input  logic [1:0]            sts_result,
  input  logic [TRIAL_BITS-1:0] sts_trial,
  input  logic [ITER_BITS-1:0]  sts_iterations,
  input  logic                  ev_stall,

  // COUNTS
  output logic [31:0]           decoded_count,
  output logic [31:0]           rescued_count,
  output logic [31:0]           failed_count,
  output logic [31:0]           load_error_count,
  output logic [31:0]           stall_cycles,

  // LAST STATUS
  output logic                  last_valid,
  output logic [TAG_BITS-1:0]   last_tag,
  output logic [1:0]            last_result,
  output logic [TRIAL_BITS-1:0] last_trial,
  output logic [ITER_BITS-1:0]  last_iterations
);

  logic                  status_transfer;
  logic [TAG_BITS-1:0]   status_tag;
  logic [1:0]            status_result;
  logic [TRIAL_BITS-1:0] status_trial;
  logic [ITER_BITS-1:0]  status_iterations;
  logic                  stall;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_transfer <= 1'b0;
      stall <= 1'b0;
    end else begin
      status_transfer <= sts_valid & sts_ready;
      stall <= ev_stall;
    end
  end

  always_ff @(posedge clk) begin
    status_tag <= sts_tag;
    status_result <= sts_result;
    status_trial <= sts_trial;
    status_iterations <= sts_iterations;
  end

  // COUNTERS
  // A clear and an event in the same cycle leave a count of one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_count <= '0;
      rescued_count <= '0;
      failed_count <= '0;
      load_error_count <= '0;
      stall_cycles <= '0;
    end else begin
      decoded_count <= (counter_clear ? '0 : decoded_count)
                     + 32'(status_transfer & (status_result == RESULT_DECODED));
      rescued_count <= (counter_clear ? '0 : rescued_count)
                     + 32'(status_transfer & (status_result == RESULT_RESCUED));
      failed_count <= (counter_clear ? '0 : failed_count)
                    + 32'(status_transfer & (status_result == RESULT_FAILED));
      load_error_count <= (counter_clear ? '0 : load_error_count)
                        + 32'(status_transfer & (status_result == RESULT_LOAD_ERROR));
      stall_cycles <= (counter_clear ? '0 : stall_cycles) + 32'(stall);
    end
  end

  // LAST STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_tag <= '0;
      last_result <= '0;
      last_trial <= '0;
      last_iterations <= '0;
    end else if (status_transfer) begin
      last_valid <= 1'b1;
      last_tag <= status_tag;
      last_result <= status_result;
      last_trial <= status_trial;
      last_iterations <= status_iterations;
    end
  end

endmodule
