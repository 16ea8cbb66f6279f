// Trial tree: trial count from the candidates and the limit, and the pins of each trial.
module ldpc_trial_scheduler
  import ldpc_pkg::*;
(
  input  logic [3:0]             cand_count,
  input  logic [3:0]             trial_limit,      // 14 at most
  output logic [TRIAL_BITS-1:0]  trials_planned,

  input  logic [TRIAL_BITS-1:0]  trial,            // 1 to 14
  output logic [PINS-1:0]        pin_valid,
  output logic [PINS-1:0]        pin_negative
);

  // TRIAL COUNT
  logic [TRIAL_BITS-1:0] available;

  always_comb begin
    case (cand_count)
      4'd0:    available = 4'd0;
      4'd1:    available = 4'd2;
      4'd2:    available = 4'd6;
      default: available = 4'd14;
    endcase
    trials_planned = (trial_limit < available) ? trial_limit : available;
  end

  // PINS, BREADTH FIRST
  logic [1:0] level;
  logic [2:0] combination;

  always_comb begin
    if (trial <= 4'd2) begin
      level = 2'd1;
      combination = 3'(trial - 4'd1);
    end else if (trial <= 4'd6) begin
      level = 2'd2;
      combination = 3'(trial - 4'd3);
    end else begin
      level = 2'd3;
      combination = 3'(trial - 4'd7);
    end
    case (level)
      2'd1: begin
        pin_valid = 3'b001;
        pin_negative = {2'b00, combination[0]};
      end
      2'd2: begin
        pin_valid = 3'b011;
        pin_negative = {1'b0, combination[0], combination[1]};
      end
      default: begin
        pin_valid = 3'b111;
        pin_negative = {combination[0], combination[1], combination[2]};
      end
    endcase
  end

endmodule
