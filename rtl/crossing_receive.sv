// Receiving half of a held-data crossing under a toggle handshake.
module crossing_receive #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             crossing_rst,
  input  logic             request,       // other domain, not synchronized
  input  logic [WIDTH-1:0] held_data,     // other domain, stable while requested
  output logic             acknowledge,
  output logic             landed,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic request_sync;
  logic capture;
  logic gated_clk;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = (request_sync ^ acknowledge) & !crossing_rst;

  // ACKNOWLEDGE TOGGLE
  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      acknowledge <= 1'b0;
      landed <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (capture)
        acknowledge <= request_sync;
      landed <= capture;
      valid <= valid | capture;
    end
  end

  // CAPTURED DATA
  clock_gate u_gate (
    .clk         (clk),
    .enable      (capture | crossing_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (crossing_rst)
      data <= RESET_VALUE;
    else
      data <= held_data;
  end

endmodule
