// Clock edges and enabled edges of each macro port inside a time window.
module fdc_enable_count (
  input wire clock,
  input wire enable
);

  real    from_ns = -1.0;
  real    to_ns = -1.0;
  longint edges = 0;
  longint enabled = 0;

  initial begin
    void'($value$plusargs("count_from_ns=%f", from_ns));
    void'($value$plusargs("count_to_ns=%f", to_ns));
  end

  // The bench prints the window's edges to the picosecond, so half of one is allowed either way.
  always @(posedge clock) begin
    if ($realtime > from_ns - 0.0005 && $realtime < to_ns - 0.0005) begin
      edges <= edges + 1;
      if (enable)
        enabled <= enabled + 1;
    end
  end

  final
    $display("ENABLE_COUNT %m edges %0d enabled %0d", edges, enabled);

endmodule

// PORTS
bind fakeram_256x128 fdc_enable_count u_count_clk (.clock(clk), .enable(ce_in));
bind fakeram7_256x256 fdc_enable_count u_count_clk (.clock(clk), .enable(ce_in));
bind fakeram_256x64 fdc_enable_count u_count_clk (.clock(clk), .enable(ce_in));
bind fakeregfile_128x64 fdc_enable_count u_count_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 fdc_enable_count u_count_wclk (.clock(wclk), .enable(wen_in));
bind fakeregfile_64x64 fdc_enable_count u_count_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_64x64 fdc_enable_count u_count_wclk (.clock(wclk), .enable(wen_in));
