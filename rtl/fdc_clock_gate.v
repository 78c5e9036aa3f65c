// Clock gate whose enable is forced while its domain is in reset.
module fdc_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset,
  input  wire scan_en,
  output wire gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
