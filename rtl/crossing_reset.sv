// Reset of one domain's half of the clock crossings, agreed with the other domain.
module crossing_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,       // other domain, not synchronized
  input  logic peer_acknowledge,   // other domain, not synchronized
  output logic request,
  output logic acknowledge,
  output logic peer_in_reset,
  output logic crossing_rst,
  output logic request_clear
);

  logic peer_acknowledge_sync;
  logic pending;
  logic crossing_hold;

  // SYNCHRONIZERS
  sync_2ff u_sync_request (
    .clk (clk),
    .d   (peer_request),
    .q   (peer_in_reset)
  );

  sync_2ff u_sync_acknowledge (
    .clk (clk),
    .d   (peer_acknowledge),
    .q   (peer_acknowledge_sync)
  );

  // HANDSHAKE ROUND
  // A round starts only after the previous acknowledge has fallen, so a stale
  // acknowledge never ends a new round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
      request <= request | !peer_acknowledge_sync;
    end else if (request && peer_acknowledge_sync) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (pending && !peer_acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // CROSSING RESET AND ACKNOWLEDGE
  // The acknowledge rises in the cycle after this half's toggles were cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_hold <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      crossing_hold <= pending | request | peer_in_reset;
      acknowledge <= crossing_hold & peer_in_reset;
    end
  end

  assign crossing_rst = crossing_hold | !rst_n;

  // REQUEST CLEAR
  // A sending half clears its request toggle only while the other half holds its crossing reset: at a reset of
  // the other domain, and at a reset of this domain once the other half has acknowledged it. A toggle cleared at
  // the reset's first edge would reach the other half ahead of the reset request and land the held copy again.
  assign request_clear = (crossing_hold & peer_in_reset) | (request & peer_acknowledge_sync);

endmodule
