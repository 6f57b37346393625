// Clock gate model for the frozen-RTL proof (scripts/frozen_equal.sh): the
// gated clock is the clock itself. Every register of fxrx_corr runs on its one
// gated clock, so the gate only picks which cycles the registers see; two
// versions that agree for every input sequence on the ungated clock agree on
// any subsequence of it too.
module fxrx_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
