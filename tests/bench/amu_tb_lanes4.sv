// the top's testbench with every bank at four ALU lanes
module amu_tb_lanes4;

  // the bench takes its expected latencies and rates from its own ALU_LANES, since the gate-level
  // bank has no parameter to read
  amu_tb #(.ALU_LANES(4)) bench();

  defparam bench.dut.u_bank0.ALU_LANES = 4;
  defparam bench.dut.u_bank1.ALU_LANES = 4;
  defparam bench.dut.u_bank2.ALU_LANES = 4;
  defparam bench.dut.u_bank3.ALU_LANES = 4;

endmodule
