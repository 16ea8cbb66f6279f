module memories_app_read (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [6:0]  tracked,
  input  logic [63:0] other
);

  logic [63:0] original_data;
  logic [63:0] mutant_data;

  sram_1r1w_128x64 u_original (
    .clk (clk), .scan_en (scan_en), .read_en (read_en), .read_addr (read_addr), .read_data (original_data),
    .write_en (write_en), .write_addr (write_addr), .write_data (write_data)
  );

  sram_1r1w_128x64_mutant u_mutant (
    .clk (clk), .scan_en (scan_en), .read_en (read_en), .read_addr (read_addr), .read_data (mutant_data),
    .write_en (write_en), .write_addr (write_addr), .write_data (write_data)
  );

  // FUNC MODE
  // scan_en is a static input held low in func mode (Athyrium-LDPC engine interface, section Ports).
`ifndef SHIFT_MODE
  always_comb assume (!scan_en);
`endif

  // OUTPUTS AGREE
  (* keep *) logic pins_differ;

  assign pins_differ = u_mutant.u_macro.ren_in != u_original.u_macro.ren_in;

  always_comb assert (mutant_data == original_data);

  // ONE WORD TRACKED
  logic [6:0] tracked_q;
  logic       started_q;

  always_ff @(posedge clk) begin
    tracked_q <= tracked;
    started_q <= 1'b1;
  end

  always_comb begin
    assume (!started_q || tracked == tracked_q);
  end

  assign u_original.u_macro.tracked = tracked;
  assign u_mutant.u_macro.tracked = tracked;
  assign u_original.u_macro.other = other;
  assign u_mutant.u_macro.other = other;

  // INDUCTION STRENGTHENING
  always_comb assert (u_mutant.u_macro.word == u_original.u_macro.word);

endmodule
