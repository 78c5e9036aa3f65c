// Saturating 16-bit event counter on its own gated clock.
module fdc_csr_counter (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        increment,
  input  wire        clear,
  output reg  [15:0] count
);

  wire gated_clk;

  fdc_clock_gate u_gate (
    .clk       (clk),
    .enable    (increment | clear),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The clear wins over an increment in the same cycle.
  always @(posedge gated_clk) begin
    if (reset || clear)
      count <= 16'd0;
    else if (count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
