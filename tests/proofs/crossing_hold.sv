module crossing_hold_equivalence (
  input  logic clk,
  input  logic rst_n,

  // OTHER DOMAIN LEFT FREE
  input  logic peer_request,
  input  logic peer_acknowledge
);

  typedef struct packed {
    logic request;
    logic acknowledge;
    logic peer_in_reset;
    logic crossing_rst;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  crossing_reset u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .peer_request     (peer_request),
    .peer_acknowledge (peer_acknowledge),
    .request          (original.request),
    .acknowledge      (original.acknowledge),
    .peer_in_reset    (original.peer_in_reset),
    .crossing_rst     (original.crossing_rst)
  );

  crossing_reset_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .peer_request     (peer_request),
    .peer_acknowledge (peer_acknowledge),
    .request          (mutant.request),
    .acknowledge      (mutant.acknowledge),
    .peer_in_reset    (mutant.peer_in_reset),
    .crossing_rst     (mutant.crossing_rst)
  );

  // RESET LENGTH
  // The synchronized reset stays low for at least two edges, since each reset pin must stay low for three
  // fclk cycles and the synchronizer passes every edge at which it sampled the pin low.
  logic low_q;     // rst_n was low at the last edge
  logic first_q;   // that edge was the first of a reset

  always_ff @(posedge clk) begin
    low_q <= !rst_n;
    first_q <= !rst_n & !low_q;
  end

  always_comb assume (!(first_q && rst_n));

  // OUTPUTS AGREE
  logic holds_differ;

  assign holds_differ = u_mutant.crossing_hold != u_original.crossing_hold;

  always_comb assert (mutant == original);

  // INDUCTION STRENGTHENING
  // crossing_hold may differ only after the first edge of a reset, when pending is already set in both.
  always_comb begin
    assert (u_mutant.pending == u_original.pending);
    assert (u_mutant.peer_acknowledge_sync == u_original.peer_acknowledge_sync);
    assert (u_mutant.u_sync_request.meta == u_original.u_sync_request.meta);
    assert (u_mutant.u_sync_acknowledge.meta == u_original.u_sync_acknowledge.meta);
    assert (!holds_differ || first_q);
    assert (!first_q || (low_q && u_original.pending));
  end

endmodule
