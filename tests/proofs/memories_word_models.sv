// MACRO MODELS REDUCED TO ONE WORD
// Each model keeps the word at address tracked as the simulation model does, read register and old word on a
// write to the read address included. A read of any other address returns other. Both are left undriven here,
// and the wrapper ties tracked to one free address that stays fixed and gives the original and the mutant the
// same other. A difference at the outputs comes from the read of one word, so a run with that word tracked
// shows it, while the other words' contents never reach control or a write.

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  wire [5:0] tracked;
  wire [255:0] other;
  reg   [255:0] word;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == tracked) ? word : other;
      if (we_in && addr_in == tracked)
        word <= wd_in;
    end
  end

endmodule

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  wire [7:0] tracked;
  wire [127:0] other;
  reg   [127:0] word;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == tracked) ? word : other;
      if (we_in && addr_in == tracked)
        word <= wd_in;
    end
  end

endmodule

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [63:0] wdata_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             wclk
);

  wire [6:0] tracked;
  wire [63:0] other;
  reg   [63:0] word;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (raddr_in == tracked) ? word : other;
  end

  always @(posedge wclk) begin
    if (wen_in && waddr_in == tracked)
      word <= (wdata_in & wmask_in) | (word & ~wmask_in);
  end

endmodule
