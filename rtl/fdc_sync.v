// Two-stage synchroniser for levels entering a clock domain.
module fdc_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] stage_first;
  reg [WIDTH-1:0] stage_second;

  always @(posedge clk) begin
    if (reset) begin
      stage_first <= {WIDTH{1'b0}};
      stage_second <= {WIDTH{1'b0}};
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
