module memories_clock;

  // The gated clocks are modelled by clk2fflogic, so every proof step is half a dclk cycle. The clock toggles
  // at every step because a stopped clock would let the induction repeat one state without limit.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  `TOP u_top (.clk(clk));

endmodule
