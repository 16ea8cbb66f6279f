// Layered offset min-sum LDPC decoder engine with trial-tree bit pinning.
module ldpc_engine
  import ldpc_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                    dclk,
  input  logic                    fclk,
  input  logic                    drst_n,
  input  logic                    frst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,

  // LLR INPUT
  input  logic                    llr_valid,
  output logic                    llr_ready,
  input  logic [TAG_BITS-1:0]     llr_tag,
  input  logic [COL_BITS-1:0]     llr_col,
  input  logic [LLR_WORD-1:0]     llr_data,

  // DECODED DATA
  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [TAG_BITS-1:0]     dec_tag,
  output logic                    dec_last,
  output logic [DEC_WORD-1:0]     dec_data,

  // REPLAY
  output logic                    rpl_valid,
  input  logic                    rpl_ready,

  // COMMAND
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [TAG_BITS-1:0]     cmd_tag,
  input  logic [ITER_BITS-1:0]    cmd_max_iter,
  input  logic                    cmd_fixed_iter,
  input  logic                    cmd_no_trials,

  // STATUS
  output logic                    sts_valid,
  input  logic                    sts_ready,
  output logic [TAG_BITS-1:0]     sts_tag,
  output logic [1:0]              sts_result,
  output logic [TRIAL_BITS-1:0]   sts_trial,
  output logic [ITER_BITS-1:0]    sts_iterations,

  // AHB-LITE
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata
);

endmodule
