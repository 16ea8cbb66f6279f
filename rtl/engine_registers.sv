// AHB-Lite registers with their counters and the crossings between fclk and dclk.
module engine_registers
  import ldpc_pkg::*;
(
  input  logic                                 dclk,
  input  logic                                 fclk,
  input  logic                                 drst_n,   // synchronized to dclk
  input  logic                                 frst_n,   // synchronized to fclk
  input  logic                                 scan_en,

  // AHB-LITE
  input  logic                                 ahb_hsel,
  input  logic [11:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,
  output logic [31:0]                          ahb_hrdata,

  // DECODER, ON DCLK
  input  logic                                 sts_valid,
  input  logic                                 sts_ready,
  input  logic [TAG_BITS-1:0]                  sts_tag,
  input  logic [1:0]                           sts_result,
  input  logic [TRIAL_BITS-1:0]                sts_trial,
  input  logic [ITER_BITS-1:0]                 sts_iterations,
  input  logic                                 ev_stall,
  input  logic [3:0]                           cand_count,
  input  logic [CANDIDATES-1:0][VAR_BITS-1:0]  cand_var,
  input  logic [CANDIDATES-1:0][4:0]           cand_mag,
  output logic                                 cfg_valid,
  output logic [3:0]                           cfg_trial_limit
);

  localparam int SNAPSHOT_BITS = 5 * 32 + 1 + TAG_BITS + 2 + TRIAL_BITS + ITER_BITS
                               + 4 + CANDIDATES * (VAR_BITS + 5);
  localparam int CONFIG_BITS = 5;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {1'b0, 4'd14};

  // CROSSING RESETS
  logic dclk_request;
  logic dclk_acknowledge;
  logic dclk_crossing_rst;
  logic dclk_request_clear;
  logic fclk_request;
  logic fclk_acknowledge;
  logic fclk_crossing_rst;
  logic fclk_request_clear;
  logic dclk_in_reset;
  logic fclk_in_reset;

  crossing_reset u_crossing_reset_dclk (
    .clk              (dclk),
    .rst_n            (drst_n),
    .peer_request     (fclk_request),
    .peer_acknowledge (fclk_acknowledge),
    .request          (dclk_request),
    .acknowledge      (dclk_acknowledge),
    .peer_in_reset    (fclk_in_reset),
    .crossing_rst     (dclk_crossing_rst),
    .request_clear    (dclk_request_clear)
  );

  crossing_reset u_crossing_reset_fclk (
    .clk              (fclk),
    .rst_n            (frst_n),
    .peer_request     (dclk_request),
    .peer_acknowledge (dclk_acknowledge),
    .request          (fclk_request),
    .acknowledge      (fclk_acknowledge),
    .peer_in_reset    (dclk_in_reset),
    .crossing_rst     (fclk_crossing_rst),
    .request_clear    (fclk_request_clear)
  );

  // COUNTERS
  logic                  counter_clear;
  logic [31:0]           decoded_count;
  logic [31:0]           rescued_count;
  logic [31:0]           failed_count;
  logic [31:0]           load_error_count;
  logic [31:0]           stall_cycles;
  logic                  last_valid;
  logic [TAG_BITS-1:0]   last_tag;
  logic [1:0]            last_result;
  logic [TRIAL_BITS-1:0] last_trial;
  logic [ITER_BITS-1:0]  last_iterations;

  status_counters u_status_counters (
    .clk              (dclk),
    .rst_n            (drst_n),
    .counter_clear    (counter_clear),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_tag          (sts_tag),
    .sts_result       (sts_result),
    .sts_trial        (sts_trial),
    .sts_iterations   (sts_iterations),
    .ev_stall         (ev_stall),
    .decoded_count    (decoded_count),
    .rescued_count    (rescued_count),
    .failed_count     (failed_count),
    .load_error_count (load_error_count),
    .stall_cycles     (stall_cycles),
    .last_valid       (last_valid),
    .last_tag         (last_tag),
    .last_result      (last_result),
    .last_trial       (last_trial),
    .last_iterations  (last_iterations)
  );

  // CONFIGURATION CROSSING
  logic [3:0]             trial_limit;
  logic                   clear_request;
  logic                   config_pending;
  logic                   config_sent;
  logic                   config_busy;
  logic                   config_request;
  logic [CONFIG_BITS-1:0] config_held;
  logic                   config_acknowledge;
  logic                   config_landed;
  logic                   config_valid;
  logic [CONFIG_BITS-1:0] config_dclk;

  crossing_send #(
    .WIDTH (CONFIG_BITS)
  ) u_config_send (
    .clk           (fclk),
    .scan_en       (scan_en),
    .crossing_rst  (fclk_crossing_rst),
    .request_clear (fclk_request_clear),
    .start         (config_pending),
    .data          ({clear_request, trial_limit}),
    .acknowledge   (config_acknowledge),
    .sent          (config_sent),
    .busy          (config_busy),
    .request       (config_request),
    .held_data     (config_held)
  );

  crossing_receive #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_receive (
    .clk          (dclk),
    .scan_en      (scan_en),
    .crossing_rst (dclk_crossing_rst),
    .request      (config_request),
    .held_data    (config_held),
    .acknowledge  (config_acknowledge),
    .landed       (config_landed),
    .valid        (config_valid),
    .data         (config_dclk)
  );

  // An fclk reset closes the command port as soon as its request is synchronized, two edges ahead of the
  // crossing reset, so that cmd_ready falls within 16 dclk cycles of frst_n at 625 ps as well.
  assign cfg_valid = config_valid & !fclk_in_reset;
  assign cfg_trial_limit = config_dclk[3:0];
  assign counter_clear = config_landed & config_dclk[4];

  // SNAPSHOT CROSSING
  logic [SNAPSHOT_BITS-1:0]            snapshot;
  logic                                snapshot_request;
  logic [SNAPSHOT_BITS-1:0]            snapshot_held;
  logic                                snapshot_acknowledge;
  logic                                snapshot_valid;
  logic [SNAPSHOT_BITS-1:0]            snapshot_fclk;
  logic [31:0]                         decoded_count_fclk;
  logic [31:0]                         rescued_count_fclk;
  logic [31:0]                         failed_count_fclk;
  logic [31:0]                         load_error_count_fclk;
  logic [31:0]                         stall_cycles_fclk;
  logic                                last_valid_fclk;
  logic [TAG_BITS-1:0]                 last_tag_fclk;
  logic [1:0]                          last_result_fclk;
  logic [TRIAL_BITS-1:0]               last_trial_fclk;
  logic [ITER_BITS-1:0]                last_iterations_fclk;
  logic [3:0]                          cand_count_fclk;
  logic [CANDIDATES-1:0][VAR_BITS-1:0] cand_var_fclk;
  logic [CANDIDATES-1:0][4:0]          cand_mag_fclk;

  // A new snapshot is taken as soon as the previous one has been acknowledged.
  assign snapshot = {decoded_count, rescued_count, failed_count, load_error_count, stall_cycles,
                     last_valid, last_tag, last_result, last_trial, last_iterations,
                     cand_count, cand_var, cand_mag};

  crossing_send #(
    .WIDTH (SNAPSHOT_BITS)
  ) u_snapshot_send (
    .clk           (dclk),
    .scan_en       (scan_en),
    .crossing_rst  (dclk_crossing_rst),
    .request_clear (dclk_request_clear),
    .start         (1'b1),
    .data          (snapshot),
    .acknowledge   (snapshot_acknowledge),
    .sent          (),
    .busy          (),
    .request       (snapshot_request),
    .held_data     (snapshot_held)
  );

  crossing_receive #(
    .WIDTH (SNAPSHOT_BITS)
  ) u_snapshot_receive (
    .clk          (fclk),
    .scan_en      (scan_en),
    .crossing_rst (fclk_crossing_rst),
    .request      (snapshot_request),
    .held_data    (snapshot_held),
    .acknowledge  (snapshot_acknowledge),
    .landed       (),
    .valid        (snapshot_valid),
    .data         (snapshot_fclk)
  );

  assign {decoded_count_fclk, rescued_count_fclk, failed_count_fclk, load_error_count_fclk,
          stall_cycles_fclk, last_valid_fclk, last_tag_fclk, last_result_fclk, last_trial_fclk,
          last_iterations_fclk, cand_count_fclk, cand_var_fclk, cand_mag_fclk} = snapshot_fclk;

  // AHB-LITE SLAVE
  ahb_registers u_ahb_registers (
    .clk              (fclk),
    .rst_n            (frst_n),
    .crossing_rst     (fclk_crossing_rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .trial_limit      (trial_limit),
    .counter_clear    (clear_request),
    .config_pending   (config_pending),
    .config_sent      (config_sent),
    .config_busy      (config_busy),
    .dclk_in_reset    (dclk_in_reset),
    .snapshot_valid   (snapshot_valid),
    .decoded_count    (decoded_count_fclk),
    .rescued_count    (rescued_count_fclk),
    .failed_count     (failed_count_fclk),
    .load_error_count (load_error_count_fclk),
    .stall_cycles     (stall_cycles_fclk),
    .last_valid       (last_valid_fclk),
    .last_tag         (last_tag_fclk),
    .last_result      (last_result_fclk),
    .last_trial       (last_trial_fclk),
    .last_iterations  (last_iterations_fclk),
    .cand_count       (cand_count_fclk),
    .cand_var         (cand_var_fclk),
    .cand_mag         (cand_mag_fclk)
  );

endmodule
