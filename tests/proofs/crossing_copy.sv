module crossing_copy #(
  parameter logic [2:0] FCLK_RESET_EDGES = 3'd2,
  parameter logic [3:0] DCLK_RESET_EDGES = 4'd2,
  parameter bit         RESET_SPACING = 1'b1
) (
  input  logic       step,             // formal time base
  input  logic       fclk_rise_choice,
  input  logic       fclk_fall_choice,
  input  logic       frst_choice,
  input  logic       drst_choice,
  input  logic       config_start,
  input  logic [1:0] config_data,
  input  logic       snapshot_start,
  input  logic [1:0] snapshot_data
);

  // CLOCKS
  // Every step is half a dclk cycle. Between two fclk edges fall three to five dclk edges, which covers a dclk
  // period of 625 to 714 ps against fclk's 2.5 ns. An fclk edge can fall on a dclk edge or between two.
  logic       dclk = 1'b0;
  logic       fclk = 1'b0;
  logic [2:0] between = 3'd0;   // dclk edges since the last fclk edge
  logic       dclk_edge;
  logic       fclk_edge;
  logic       fclk_next;

  assign dclk_edge = !dclk;
  assign fclk_edge = !fclk && between >= 3'd3 && (fclk_rise_choice || (between == 3'd5 && dclk_edge));
  assign fclk_next = fclk ? !(fclk_fall_choice || between >= 3'd2) : fclk_edge;

  always_ff @(posedge step) begin
    dclk <= !dclk;
    fclk <= fclk_next;
    between <= fclk_edge ? 3'd0 : between + 3'(dclk_edge);
  end

  // RESETS
  // Each synchronized reset changes at an edge of its own clock and, once low, is sampled low at FCLK_RESET_EDGES
  // fclk edges or DCLK_RESET_EDGES dclk edges at least. Both are two, which a pin held low for three fclk cycles
  // gives at fclk. The flops start at any value with both resets low, and drst_n stays low until frst_n has been
  // released once. At power-up frst_n is sampled low at one more fclk edge, because a synchronizer that starts
  // at any value and resolves late needs three edges to settle.
  logic       frst_n = 1'b0;
  logic [1:0] frst_edges = 2'd0;   // fclk edges that sampled frst_n low, up to three
  logic       powered = 1'b0;
  logic       drst_n = 1'b0;
  logic [3:0] drst_edges = 4'd0;
  logic       frst_used = 1'b1;
  logic       drst_used = 1'b1;

  always_ff @(posedge fclk) begin
    frst_edges <= frst_n ? 2'd0 : frst_edges + 2'(frst_edges != 2'd3);
    if (frst_n)
      frst_n <= frst_choice || frst_used;
    else if (3'(frst_edges) + 3'd1 >= FCLK_RESET_EDGES + 3'(!powered))
      frst_n <= frst_choice;
    powered <= powered | frst_n;
  end

  always_ff @(posedge dclk) begin
    drst_edges <= drst_n ? 4'd0 : drst_edges + 4'(drst_edges != 4'd15);
    if (drst_n)
      drst_n <= drst_choice || drst_used;
    else if (drst_edges + 4'd1 >= DCLK_RESET_EDGES && powered)
      drst_n <= drst_choice;
  end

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

  // RESET SPACING
  // With RESET_SPACING set, a domain enters reset again only once both resets are high and both halves have
  // left their crossing reset. The resets of the two domains can still overlap in any way.
  logic quiet;

  assign quiet = frst_n && drst_n && !fclk_crossing_rst && !dclk_crossing_rst;

  always_ff @(posedge step) begin
    frst_used <= RESET_SPACING && !quiet && (frst_used || !frst_n);
    drst_used <= RESET_SPACING && !quiet && (drst_used || !drst_n);
  end

  // CONFIGURATION CROSSING
  logic       config_sent;
  logic       config_request;
  logic [1:0] config_held;
  logic       config_acknowledge;
  logic       config_landed;
  logic [1:0] config_dclk;

  crossing_send #(
    .WIDTH (2)
  ) u_config_send (
    .clk           (fclk),
    .scan_en       (1'b0),
    .crossing_rst  (fclk_crossing_rst),
    .request_clear (fclk_request_clear),
    .start         (config_start),
    .data          (config_data),
    .acknowledge   (config_acknowledge),
    .sent          (config_sent),
    .busy          (),
    .request       (config_request),
    .held_data     (config_held)
  );

  crossing_receive #(
    .WIDTH (2)
  ) u_config_receive (
    .clk          (dclk),
    .scan_en      (1'b0),
    .crossing_rst (dclk_crossing_rst),
    .request      (config_request),
    .held_data    (config_held),
    .acknowledge  (config_acknowledge),
    .landed       (config_landed),
    .valid        (),
    .data         (config_dclk)
  );

  // SNAPSHOT CROSSING
  logic       snapshot_sent;
  logic       snapshot_request;
  logic [1:0] snapshot_held;
  logic       snapshot_acknowledge;
  logic       snapshot_landed;
  logic [1:0] snapshot_fclk;

  crossing_send #(
    .WIDTH (2)
  ) u_snapshot_send (
    .clk           (dclk),
    .scan_en       (1'b0),
    .crossing_rst  (dclk_crossing_rst),
    .request_clear (dclk_request_clear),
    .start         (snapshot_start),
    .data          (snapshot_data),
    .acknowledge   (snapshot_acknowledge),
    .sent          (snapshot_sent),
    .busy          (),
    .request       (snapshot_request),
    .held_data     (snapshot_held)
  );

  crossing_receive #(
    .WIDTH (2)
  ) u_snapshot_receive (
    .clk          (fclk),
    .scan_en      (1'b0),
    .crossing_rst (fclk_crossing_rst),
    .request      (snapshot_request),
    .held_data    (snapshot_held),
    .acknowledge  (snapshot_acknowledge),
    .landed       (snapshot_landed),
    .valid        (),
    .data         (snapshot_fclk)
  );

  // COPIES OUTSTANDING
  // A copy is outstanding from the sending edge at which sent is high until the receiving edge that starts its
  // landed pulse, and is checked and taken at the first step after that edge, because a faster sending domain
  // can send the next copy while the pulse lasts. A receiving edge that samples the receiving domain's reset
  // loses the copy. A sending edge that samples the sending domain's reset exposes it: it can still land until
  // the receiver next enters its crossing reset, and is lost at the first receiving edge inside it.
  logic       dclk_opened = 1'b0;   // first step after a dclk edge
  logic       fclk_opened = 1'b0;
  logic       fclk_reset_edge;
  logic       dclk_reset_edge;

  assign fclk_reset_edge = fclk_edge && !frst_n;
  assign dclk_reset_edge = dclk_edge && !drst_n;

  always_ff @(posedge step) begin
    dclk_opened <= dclk_edge;
    fclk_opened <= fclk_edge;
  end

  logic       config_outstanding = 1'b0;
  logic       config_exposed = 1'b0;
  logic       config_armed = 1'b0;      // the receiver was out of crossing reset since the exposure
  logic [1:0] config_copy = 2'd0;
  logic       config_taken;
  logic       config_lost;

  assign config_taken = dclk_opened && config_landed;
  assign config_lost = dclk_reset_edge || (dclk_edge && dclk_crossing_rst && config_armed);

  always_ff @(posedge step) begin
    if (fclk_edge && config_sent) begin
      config_outstanding <= 1'b1;
      config_copy <= config_data;
    end else if (config_taken || config_lost) begin
      config_outstanding <= 1'b0;
    end

    if (fclk_edge && config_sent) begin
      config_exposed <= 1'b0;
      config_armed <= 1'b0;
    end else begin
      config_exposed <= config_exposed || fclk_reset_edge;
      config_armed <= config_armed || (config_exposed && dclk_edge && !dclk_crossing_rst);
    end
  end

  logic       snapshot_outstanding = 1'b0;
  logic       snapshot_exposed = 1'b0;
  logic       snapshot_armed = 1'b0;
  logic [1:0] snapshot_copy = 2'd0;
  logic       snapshot_taken;
  logic       snapshot_lost;

  assign snapshot_taken = fclk_opened && snapshot_landed;
  assign snapshot_lost = fclk_reset_edge || (fclk_edge && fclk_crossing_rst && snapshot_armed);

  always_ff @(posedge step) begin
    if (dclk_edge && snapshot_sent) begin
      snapshot_outstanding <= 1'b1;
      snapshot_copy <= snapshot_data;
    end else if (snapshot_taken || snapshot_lost) begin
      snapshot_outstanding <= 1'b0;
    end

    if (dclk_edge && snapshot_sent) begin
      snapshot_exposed <= 1'b0;
      snapshot_armed <= 1'b0;
    end else begin
      snapshot_exposed <= snapshot_exposed || dclk_reset_edge;
      snapshot_armed <= snapshot_armed || (snapshot_exposed && fclk_edge && !fclk_crossing_rst);
    end
  end

  // SCENARIOS REACHED
  logic fclk_alone = 1'b0;   // frst_n was low alone after power-up
  logic dclk_alone = 1'b0;

  always_ff @(posedge step) begin
    fclk_alone <= fclk_alone | (fclk_edge && powered && !frst_n && drst_n);
    dclk_alone <= dclk_alone | (dclk_edge && powered && !drst_n && frst_n);
  end

  // NO DUPLICATE OR PHANTOM, HELD DATA
  always_comb begin
    if (config_taken) begin
      config_single : assert (config_outstanding);
      config_held_data : assert (config_dclk == config_copy);
    end
    if (snapshot_taken) begin
      snapshot_single : assert (snapshot_outstanding);
      snapshot_held_data : assert (snapshot_fclk == snapshot_copy);
    end
  end

  always_comb begin
    config_lands : cover (config_taken);
    config_after_fclk_reset : cover (fclk_alone && config_taken);
    config_after_dclk_reset : cover (dclk_alone && config_taken);
    snapshot_lands : cover (snapshot_taken);
    snapshot_after_dclk_reset : cover (dclk_alone && snapshot_taken);
    snapshot_after_fclk_reset : cover (fclk_alone && snapshot_taken);
    config_exposed_lands : cover (config_exposed && config_taken);
    snapshot_exposed_lands : cover (snapshot_exposed && snapshot_taken);
  end

endmodule

// SYNCHRONIZER
// This model stands in for rtl/sync_2ff.sv. A change of d since the last edge can settle to the old value in the
// first stage and reach q one edge late, so two synchronizers of signals that changed at the same edge can
// resolve one edge apart.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic sampled;   // d at the last edge
  logic late;      // left undriven, free at every step

  always_ff @(posedge clk) begin
    sampled <= d;
    meta <= late ? sampled : d;
    q <= meta;
  end

endmodule
