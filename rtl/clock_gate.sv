// Clock gate wrapper: the only place where a clock is gated.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  // Latch-based kit cell, RVT here and swapped to SLVT by the flow
  ICGx4_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(clk_gated)
  );

endmodule
