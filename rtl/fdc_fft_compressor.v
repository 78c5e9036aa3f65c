// One level of full-adder compression over rows of a carry-save sum.
module fdc_fft_compressor #(
  parameter integer WIDTH = 33,
  parameter integer ROWS  = 3
) (
  input  wire [ROWS*WIDTH-1:0]                 rows,
  output wire [(2*(ROWS/3)+ROWS%3)*WIDTH-1:0] reduced
);

  localparam integer GROUPS = ROWS / 3;
  localparam integer LEFT   = ROWS % 3;

  genvar group;
  genvar index;

  // FULL ADDER GROUPS
  // Carries out of the top bit are dropped, since the sum is taken modulo 2^WIDTH.
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
      wire [WIDTH-1:0] first  = rows[(3*group)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] second = rows[(3*group+1)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] third  = rows[(3*group+2)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] carry  = (first & second) | (first & third) | (second & third);

      assign reduced[(2*group)*WIDTH +: WIDTH]   = first ^ second ^ third;
      assign reduced[(2*group+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
    end

    // PASSED ROWS
    for (index = 0; index < LEFT; index = index + 1) begin : gen_left
      assign reduced[(2*GROUPS+index)*WIDTH +: WIDTH] = rows[(3*GROUPS+index)*WIDTH +: WIDTH];
    end
  endgenerate

endmodule
