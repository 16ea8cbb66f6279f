// AHB-Lite register slave on fclk.
module ahb_registers
  import ldpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 crossing_rst,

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

  // CONFIGURATION TO DCLK
  output logic [3:0]                           trial_limit,
  output logic                                 counter_clear,
  output logic                                 config_pending,
  input  logic                                 config_sent,
  input  logic                                 config_busy,

  // SNAPSHOT FROM DCLK
  input  logic                                 dclk_in_reset,
  input  logic                                 snapshot_valid,
  input  logic [31:0]                          decoded_count,
  input  logic [31:0]                          rescued_count,
  input  logic [31:0]                          failed_count,
  input  logic [31:0]                          load_error_count,
  input  logic [31:0]                          stall_cycles,
  input  logic                                 last_valid,
  input  logic [TAG_BITS-1:0]                  last_tag,
  input  logic [1:0]                           last_result,
  input  logic [TRIAL_BITS-1:0]                last_trial,
  input  logic [ITER_BITS-1:0]                 last_iterations,
  input  logic [3:0]                           cand_count,
  input  logic [CANDIDATES-1:0][VAR_BITS-1:0]  cand_var,
  input  logic [CANDIDATES-1:0][4:0]           cand_mag
);

  // WORD ADDRESSES
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONFIG_WORD = 10'h001;
  localparam logic [9:0] SYNC_STATUS_WORD = 10'h002;
  localparam logic [9:0] COUNTER_CLEAR_WORD = 10'h003;
  localparam logic [9:0] DECODED_WORD = 10'h004;
  localparam logic [9:0] RESCUED_WORD = 10'h005;
  localparam logic [9:0] FAILED_WORD = 10'h006;
  localparam logic [9:0] LOAD_ERROR_WORD = 10'h007;
  localparam logic [9:0] STALL_WORD = 10'h008;
  localparam logic [9:0] LAST_STATUS_WORD = 10'h009;
  localparam logic [9:0] CANDIDATE_WORD = 10'h010;   // eight words
  localparam logic [9:0] CANDIDATE_COUNT_WORD = 10'h018;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [3:0] TRIAL_LIMIT_RESET = 4'd14;

  logic        pending;        // data phase of a transfer to this slave
  logic [9:0]  word;
  logic        write;
  logic        size_error;
  logic        transfer;
  logic        transfer_error;
  logic        pending_next;
  logic        ready;
  logic        error;
  logic        waiting;
  logic        completing;
  logic        snapshot_word;
  logic        snapshot_wait;
  logic        config_write;
  logic        clear_write;
  logic [31:0] read_value;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign pending_next = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : pending;

  // ADDRESS PHASE
  // These flops have no reset, so that a transfer taken just before or during
  // a reset is still answered once the registers have left it.
  always_ff @(posedge clk) begin
    pending <= pending_next;
    if (transfer) begin
      word <= ahb_haddr[11:2];
      write <= ahb_hwrite;
      size_error <= transfer_error;
    end
  end

  // DATA PHASE
  // The output is held low while a data phase falls in reset, including the
  // first reset cycle, whose ready was set before the reset was seen. An ERROR
  // response whose first cycle was shown still gets its second cycle, since it
  // touches no register.
  assign ahb_hreadyout = ready & (rst_n | !pending | error);
  assign ahb_hresp = error & (rst_n | ready);
  assign waiting = pending & !ahb_hreadyout;
  assign completing = pending & ahb_hreadyout;

  // After a reset of either domain, a read of a snapshot word waits until the
  // first snapshot has landed, so that it never returns the cleared copy in
  // place of live counters. While dclk is in reset the cleared copy is right.
  assign snapshot_word = ((word >= DECODED_WORD) & (word <= LAST_STATUS_WORD))
                       | ((word >= CANDIDATE_WORD) & (word <= CANDIDATE_COUNT_WORD));
  assign snapshot_wait = !write & snapshot_word & !snapshot_valid & !dclk_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= !pending_next;
      error <= 1'b0;
    end else if (waiting) begin
      if (size_error && !error) begin
        ready <= 1'b0;
        error <= 1'b1;
      end else if (!size_error && snapshot_wait) begin
        ready <= 1'b0;
        error <= 1'b0;
      end else begin
        ready <= 1'b1;
        error <= size_error;
      end
    end else begin
      ready <= !(transfer & (!ahb_hwrite | transfer_error));
      error <= transfer & transfer_error;
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (word)
      ID_WORD:              read_value = ID_VALUE;
      CONFIG_WORD:          read_value[3:0] = trial_limit;
      SYNC_STATUS_WORD:     read_value[1:0] = {dclk_in_reset, crossing_rst | config_pending | config_busy};
      DECODED_WORD:         read_value = decoded_count;
      RESCUED_WORD:         read_value = rescued_count;
      FAILED_WORD:          read_value = failed_count;
      LOAD_ERROR_WORD:      read_value = load_error_count;
      STALL_WORD:           read_value = stall_cycles;
      LAST_STATUS_WORD: begin
        read_value[31] = last_valid;
        read_value[21:16] = last_iterations;
        read_value[15:12] = last_trial;
        read_value[9:8] = last_result;
        read_value[7:0] = last_tag;
      end
      CANDIDATE_COUNT_WORD: read_value[3:0] = cand_count;
      default: begin
        if (word[9:3] == CANDIDATE_WORD[9:3] && cand_count > {1'b0, word[2:0]}) begin
          read_value[31] = 1'b1;
          read_value[20:16] = cand_mag[word[2:0]];
          read_value[13:0] = cand_var[word[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahb_hrdata <= '0;
    else if (waiting && !write)
      ahb_hrdata <= read_value;
  end

  // REGISTER WRITES
  assign config_write = completing & write & !size_error & (word == CONFIG_WORD);
  assign clear_write = completing & write & !size_error & (word == COUNTER_CLEAR_WORD) & ahb_hwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      trial_limit <= TRIAL_LIMIT_RESET;
    else if (config_write)
      trial_limit <= ahb_hwdata[3:0];
  end

  // CONFIGURATION COPY
  // Every reset of either domain sends the whole configuration again.
  always_ff @(posedge clk) begin
    if (crossing_rst)
      config_pending <= 1'b1;
    else
      config_pending <= config_write | clear_write | (config_pending & !config_sent);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      counter_clear <= 1'b0;
    else
      counter_clear <= clear_write | (counter_clear & !config_sent);
  end

endmodule
