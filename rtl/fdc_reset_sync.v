// Reset synchroniser whose output both asserts and releases on the clock.
module fdc_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire reset
);

  // ASYNCHRONOUS STAGES
  reg [1:0] async_stage;

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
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

  // In scan mode the pin drives the reset directly, so the tester controls it.
  assign reset = scan_mode ? ~reset_n_in : ~sync_stage[1];

endmodule
