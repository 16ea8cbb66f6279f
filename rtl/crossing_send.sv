// Sending half of a held-data crossing under a toggle handshake.
module crossing_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             crossing_rst,
  input  logic             request_clear,
  input  logic             start,
  input  logic [WIDTH-1:0] data,
  input  logic             acknowledge,   // other domain, not synchronized
  output logic             sent,
  output logic             busy,
  output logic             request,
  output logic [WIDTH-1:0] held_data
);

  logic acknowledge_sync;
  logic gated_clk;

  sync_2ff u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign busy = request ^ acknowledge_sync;
  assign sent = start & !busy & !crossing_rst;

  // REQUEST TOGGLE
  always_ff @(posedge clk) begin
    if (request_clear)
      request <= 1'b0;
    else if (sent)
      request <= !request;
  end

  // HELD DATA
  clock_gate u_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_data <= data;
  end

endmodule
