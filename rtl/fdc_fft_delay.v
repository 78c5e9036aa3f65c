// Shift register delay line of a transform stage.
module fdc_fft_delay #(
  parameter integer WIDTH = 34,
  parameter integer DEPTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH*DEPTH-1:0] line;

  generate
    if (DEPTH == 1) begin : gen_single
      always @(posedge clk)
        line <= data_in;
    end else begin : gen_chain
      always @(posedge clk)
        line <= {line[WIDTH*(DEPTH-1)-1:0], data_in};
    end
  endgenerate

  assign data_out = line[WIDTH*DEPTH-1 -: WIDTH];

endmodule
