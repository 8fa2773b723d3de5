// Prints the broadcast words at the first slice and the search phases of the top, for the power windows.
module power_word_probe (
  input logic        clk,
  input logic        valid,
  input logic [63:0] data
);

  bit first_slice;

  initial first_slice = $sformatf("%m") == "srch_tb.dut.u_slice_0.u_power_word_probe";

  // TIME, KIND, IN WINDOW, FIRST PERIOD, LAST PERIOD, OPCODE
  always @(posedge clk)
    if (first_slice && valid)
      $display("POWER WORD %0.3f %0d %0d %0d %0d %0d", $realtime, data[63:62], data[58], data[59], data[60],
               data[61:58]);

endmodule

module power_phase_probe (
  input logic       clk,
  input logic [1:0] phase
);

  always @(posedge clk)
    if (phase !== $past(phase)) $display("POWER PHASE %0.3f %0d", $realtime, phase);

endmodule

bind srch_slice power_word_probe u_power_word_probe (
  .clk   (clk),
  .valid (bc_in_valid),
  .data  (bc_in_data)
);

bind srch_top power_phase_probe u_power_phase_probe (
  .clk   (clk),
  .phase (phase)
);
