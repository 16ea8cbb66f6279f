module memories_state_macro (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,

  // MACRO WORD MODEL
  input  logic [7:0]   tracked,
  input  logic [127:0] other
);

  logic [127:0] original_data;
  logic [127:0] mutant_data;

  sram_sp_256x128 u_original (
    .clk (clk), .scan_en (scan_en), .enable (enable), .write_en (write_en), .addr (addr),
    .write_data (write_data), .read_data (original_data)
  );

  sram_sp_256x128_mutant u_mutant (
    .clk (clk), .scan_en (scan_en), .enable (enable), .write_en (write_en), .addr (addr),
    .write_data (write_data), .read_data (mutant_data)
  );

  // ONE WORD TRACKED
  logic [7:0] tracked_q;
  logic       started_q;

  always_ff @(posedge clk) begin
    tracked_q <= tracked;
    started_q <= 1'b1;
  end

  always_comb assume (!started_q || tracked == tracked_q);

  assign u_original.u_macro.tracked = tracked;
  assign u_mutant.u_macro.tracked = tracked;
  assign u_original.u_macro.other = other;
  assign u_mutant.u_macro.other = other;

  // READ ORDER
  // The word is not read a second time before it is written again. The mutant writes it at every read, and the
  // macro model returns the old word in a write cycle, so only a second read could show the extra write. The
  // order is checked on the control that drives the macros by memories_state_order.sv.
  logic read_last_q;

  always_ff @(posedge clk)
    if (enable && addr == tracked)
      read_last_q <= !write_en;

`ifndef ANY_ORDER
  always_comb assume (!(enable && !write_en && addr == tracked && read_last_q));
`endif

  // OUTPUTS AGREE AFTER A READ
  // A write cycle also returns the old word, which may be the extra one, but no user takes the read data after
  // a write.
  logic read_done_q;
  logic words_differ;

  always_ff @(posedge clk)
    if (enable)
      read_done_q <= !write_en;

  assign words_differ = u_mutant.u_macro.word != u_original.u_macro.word;

  always_comb assert (!read_done_q || mutant_data == original_data);

  // INDUCTION STRENGTHENING
  always_comb assert (!words_differ || read_last_q);

endmodule
