// Reset synchroniser whose output both asserts and releases on the clock.
module fdc_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire reset
);

  // ASYNCHRONOUS STAGES
  // Scan mode holds off the asynchronous clear, so the tester drives the
  // domain's reset through the plain stages below, which are on a chain.
  wire clear_n = reset_n_in | scan_mode;

  reg [1:0] async_stage;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      async_stage <= 2'b00;
    else
      async_stage <= {async_stage[0], 1'b1};
  end

  // SYNCHRONOUS STAGES
  // The two plain flops make the assertion synchronous as well, so that every
  // register of the domain enters reset on the same edge.
  reg [1:0] sync_stage;

  always @(posedge clk) begin
    sync_stage <= {sync_stage[0], async_stage[1]};
  end

  assign reset = ~sync_stage[1];

endmodule
