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

  // SIZING CHECK
  if (LANES != 96) begin : g_lanes_check
    $fatal(1, "ldpc_engine is built for LANES = 96 only");
  end

  // RESETS
  logic drst_sync_n;
  logic frst_sync_n;

  reset_sync u_reset_sync_dclk (
    .clk       (dclk),
    .rst_n_in  (drst_n),
    .test_mode (test_mode),
    .rst_n_out (drst_sync_n)
  );

  reset_sync u_reset_sync_fclk (
    .clk       (fclk),
    .rst_n_in  (frst_n),
    .test_mode (test_mode),
    .rst_n_out (frst_sync_n)
  );

  // DECODER
  logic                                cfg_valid;
  logic [3:0]                          cfg_trial_limit;
  logic                                load_start;
  logic                                load_open;
  logic [TAG_BITS-1:0]                 load_tag;
  logic                                ld_wr_valid;
  logic [COL_BITS-1:0]                 ld_wr_col;
  logic [LLR_WORD-1:0]                 ld_wr_llr;
  logic                                load_done;
  logic                                load_error;
  logic                                unl_valid;
  logic                                unl_ready;
  logic [Z-1:0]                        unl_bits;
  logic [TAG_BITS-1:0]                 unl_tag;
  logic                                unl_done;
  logic                                ev_stall;
  logic [3:0]                          cand_count;
  logic [CANDIDATES-1:0][VAR_BITS-1:0] cand_var;
  logic [CANDIDATES-1:0][4:0]          cand_mag;

  ldpc_decoder u_decoder (
    .clk             (dclk),
    .rst_n           (drst_sync_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_tag         (cmd_tag),
    .cmd_max_iter    (cmd_max_iter),
    .cmd_fixed_iter  (cmd_fixed_iter),
    .cmd_no_trials   (cmd_no_trials),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_tag         (sts_tag),
    .sts_result      (sts_result),
    .sts_trial       (sts_trial),
    .sts_iterations  (sts_iterations),
    .rpl_valid       (rpl_valid),
    .rpl_ready       (rpl_ready),
    .cfg_valid       (cfg_valid),
    .cfg_trial_limit (cfg_trial_limit),
    .load_start      (load_start),
    .load_open       (load_open),
    .load_tag        (load_tag),
    .ld_wr_valid     (ld_wr_valid),
    .ld_wr_col       (ld_wr_col),
    .ld_wr_llr       (ld_wr_llr),
    .load_done       (load_done),
    .load_error      (load_error),
    .unl_valid       (unl_valid),
    .unl_ready       (unl_ready),
    .unl_bits        (unl_bits),
    .unl_tag         (unl_tag),
    .unl_done        (unl_done),
    .ev_stall        (ev_stall),
    .cand_count      (cand_count),
    .cand_var        (cand_var),
    .cand_mag        (cand_mag)
  );

  // LOAD AND UNLOAD
  load_unit u_load_unit (
    .clk         (dclk),
    .rst_n       (drst_sync_n),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_tag     (llr_tag),
    .llr_col     (llr_col),
    .llr_data    (llr_data),
    .load_start  (load_start),
    .load_open   (load_open),
    .load_tag    (load_tag),
    .ld_wr_valid (ld_wr_valid),
    .ld_wr_col   (ld_wr_col),
    .ld_wr_llr   (ld_wr_llr),
    .load_done   (load_done),
    .load_error  (load_error)
  );

  unload_gearbox u_unload_gearbox (
    .clk       (dclk),
    .rst_n     (drst_sync_n),
    .unl_valid (unl_valid),
    .unl_ready (unl_ready),
    .unl_bits  (unl_bits),
    .unl_tag   (unl_tag),
    .unl_done  (unl_done),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_tag   (dec_tag),
    .dec_last  (dec_last),
    .dec_data  (dec_data)
  );

  // REGISTERS AND CROSSINGS
  engine_registers u_registers (
    .dclk            (dclk),
    .fclk            (fclk),
    .drst_n          (drst_sync_n),
    .frst_n          (frst_sync_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_tag         (sts_tag),
    .sts_result      (sts_result),
    .sts_trial       (sts_trial),
    .sts_iterations  (sts_iterations),
    .ev_stall        (ev_stall),
    .cand_count      (cand_count),
    .cand_var        (cand_var),
    .cand_mag        (cand_mag),
    .cfg_valid       (cfg_valid),
    .cfg_trial_limit (cfg_trial_limit)
  );

  // SCAN
  // Chains are stitched after synthesis and drive scan_out there.
  assign scan_out = '0;

endmodule
