// High-water mark of an 8-bit occupancy on its own gated clock.
module fdc_csr_high_water (
  input  wire       clk,
  input  wire       reset,
  input  wire       scan_en,
  input  wire [7:0] level,
  input  wire       clear,
  output reg  [7:0] mark
);

  wire gated_clk;
  wire higher = level > mark;

  fdc_clock_gate u_gate (
    .clk       (clk),
    .enable    (higher | clear),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The clear wins over a new maximum in the same cycle.
  always @(posedge gated_clk) begin
    if (reset || clear)
      mark <= 8'd0;
    else
      mark <= level;
  end

endmodule
