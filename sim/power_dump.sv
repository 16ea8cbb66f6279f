// Dump of the engine's own nets for the power report, written when +power_vcd names the file.
module power_dump;

  string file;

  // Level 1 holds the netlist's nets and leaves the cell models' insides out.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, ldpc_engine_tb.dut);
    end
  end

endmodule
