// Three-stage complex multiply by the twiddle factor of each stream position.
module fdc_fft_rotator #(
  parameter integer WIDTH   = 17,
  parameter integer SPAN    = 32,
  parameter integer INVERSE = 0,
  parameter integer ARRIVAL = 1   // cycles from the unit input to this rotator
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    start,
  input  wire signed [WIDTH-1:0] input_real,
  input  wire signed [WIDTH-1:0] input_imag,
  output reg  signed [WIDTH-1:0] output_real,
  output reg  signed [WIDTH-1:0] output_imag
);

  localparam integer PRODUCT_WIDTH = WIDTH + 16;
  localparam integer ROWS = 19;

  // The counter runs one position ahead because the twiddle digits are registered.
  localparam integer START_POSITION = (1026 - ARRIVAL) % 128;

  // Each Booth row hides its sign extension behind an inverted top bit, which costs
  // -2^(WIDTH + 2k) per row. All of it is added back in one constant with the rounding.
  localparam [PRODUCT_WIDTH-1:0] ROUNDING    = {{(PRODUCT_WIDTH-14){1'b0}}, 1'b1, 13'd0};
  localparam [PRODUCT_WIDTH-1:0] SIGN_OFFSET = {16'hAAAA, {WIDTH{1'b0}}};
  localparam [PRODUCT_WIDTH-1:0] CORRECTION  = ROUNDING - SIGN_OFFSET;

  localparam [23:0] DIGIT_SIGNS = {8{3'b100}};

  localparam signed [WIDTH-1:0] LARGEST  = {1'b0, {(WIDTH-1){1'b1}}};
  localparam signed [WIDTH-1:0] SMALLEST = {1'b1, {(WIDTH-1){1'b0}}};

  // RADIX-4 BOOTH RECODING
  // Eight digits {negative, double, single} of a 16-bit two's-complement weight.
  function [23:0] booth_digits;
    input [15:0] weight;
    integer digit;
    reg high;
    reg middle;
    reg low;
    begin
      for (digit = 0; digit < 8; digit = digit + 1) begin
        high   = weight[2*digit+1];
        middle = weight[2*digit];
        low    = (digit == 0) ? 1'b0 : weight[2*digit-1];
        booth_digits[3*digit]   = middle ^ low;
        booth_digits[3*digit+1] = (high & ~middle & ~low) | (~high & middle & low);
        booth_digits[3*digit+2] = high;
      end
    end
  endfunction

  // One partial product, without its +1 for a negative digit.
  function [PRODUCT_WIDTH-1:0] booth_row;
    input [WIDTH-1:0] data;
    input [2:0]       digit;
    reg   [WIDTH:0]   selected;
    reg   [WIDTH:0]   signed_row;
    begin
      if (digit[0])
        selected = {data[WIDTH-1], data};
      else if (digit[1])
        selected = {data, 1'b0};
      else
        selected = {(WIDTH+1){1'b0}};
      signed_row = selected ^ {(WIDTH+1){digit[2]}};
      booth_row = {{(PRODUCT_WIDTH-WIDTH-1){1'b0}}, ~signed_row[WIDTH], signed_row[WIDTH-1:0]};
    end
  endfunction

  // POSITION AND TWIDDLE DIGITS
  reg [6:0] position;

  always @(posedge clk) begin
    if (reset)
      position <= 7'd0;
    else if (start)
      position <= START_POSITION[6:0];
    else
      position <= position + 7'd1;
  end

  wire signed [15:0] twiddle_real;
  wire signed [15:0] twiddle_imag;

  fdc_fft_twiddle #(
    .SPAN (SPAN)
  ) u_twiddle (
    .position     (position),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  // The inverse takes the conjugate twiddle by flipping the digit signs of the imaginary part.
  reg [23:0] digits_real;
  reg [23:0] digits_imag;

  always @(posedge clk) begin
    digits_real <= booth_digits(twiddle_real);
    digits_imag <= booth_digits(twiddle_imag) ^ ((INVERSE != 0) ? DIGIT_SIGNS : 24'd0);
  end

  // The real part needs the negated imaginary twiddle, again by flipped digit signs.
  wire [23:0] digits_imag_negated = digits_imag ^ DIGIT_SIGNS;

  // PARTIAL PRODUCTS
  // real = a_r w_r - a_i w_i, imag = a_r w_i + a_i w_r, each with the rounding constant
  wire [ROWS*PRODUCT_WIDTH-1:0] rows_real;
  wire [ROWS*PRODUCT_WIDTH-1:0] rows_imag;
  wire [PRODUCT_WIDTH-1:0]      increments_real_first;
  wire [PRODUCT_WIDTH-1:0]      increments_real_second;
  wire [PRODUCT_WIDTH-1:0]      increments_imag_first;
  wire [PRODUCT_WIDTH-1:0]      increments_imag_second;

  genvar digit;

  generate
    for (digit = 0; digit < 8; digit = digit + 1) begin : gen_digit
      assign rows_real[(2*digit)*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
        booth_row(input_real, digits_real[3*digit +: 3]) << (2*digit);
      assign rows_real[(2*digit+1)*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
        booth_row(input_imag, digits_imag_negated[3*digit +: 3]) << (2*digit);
      assign rows_imag[(2*digit)*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
        booth_row(input_real, digits_imag[3*digit +: 3]) << (2*digit);
      assign rows_imag[(2*digit+1)*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
        booth_row(input_imag, digits_real[3*digit +: 3]) << (2*digit);

      assign increments_real_first[2*digit +: 2]  = {1'b0, digits_real[3*digit+2]};
      assign increments_real_second[2*digit +: 2] = {1'b0, digits_imag_negated[3*digit+2]};
      assign increments_imag_first[2*digit +: 2]  = {1'b0, digits_imag[3*digit+2]};
      assign increments_imag_second[2*digit +: 2] = {1'b0, digits_real[3*digit+2]};
    end
  endgenerate

  assign increments_real_first[PRODUCT_WIDTH-1:16]  = {(PRODUCT_WIDTH-16){1'b0}};
  assign increments_real_second[PRODUCT_WIDTH-1:16] = {(PRODUCT_WIDTH-16){1'b0}};
  assign increments_imag_first[PRODUCT_WIDTH-1:16]  = {(PRODUCT_WIDTH-16){1'b0}};
  assign increments_imag_second[PRODUCT_WIDTH-1:16] = {(PRODUCT_WIDTH-16){1'b0}};

  assign rows_real[16*PRODUCT_WIDTH +: 3*PRODUCT_WIDTH] = {CORRECTION, increments_real_second, increments_real_first};
  assign rows_imag[16*PRODUCT_WIDTH +: 3*PRODUCT_WIDTH] = {CORRECTION, increments_imag_second, increments_imag_first};

  // STAGE 1: 19 ROWS TO 4
  wire [13*PRODUCT_WIDTH-1:0] level_one_real;
  wire [9*PRODUCT_WIDTH-1:0]  level_two_real;
  wire [6*PRODUCT_WIDTH-1:0]  level_three_real;
  wire [4*PRODUCT_WIDTH-1:0]  level_four_real;
  wire [13*PRODUCT_WIDTH-1:0] level_one_imag;
  wire [9*PRODUCT_WIDTH-1:0]  level_two_imag;
  wire [6*PRODUCT_WIDTH-1:0]  level_three_imag;
  wire [4*PRODUCT_WIDTH-1:0]  level_four_imag;

  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(19)) u_real_one   (.rows(rows_real),        .reduced(level_one_real));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(13)) u_real_two   (.rows(level_one_real),   .reduced(level_two_real));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(9))  u_real_three (.rows(level_two_real),   .reduced(level_three_real));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(6))  u_real_four  (.rows(level_three_real), .reduced(level_four_real));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(19)) u_imag_one   (.rows(rows_imag),        .reduced(level_one_imag));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(13)) u_imag_two   (.rows(level_one_imag),   .reduced(level_two_imag));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(9))  u_imag_three (.rows(level_two_imag),   .reduced(level_three_imag));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(6))  u_imag_four  (.rows(level_three_imag), .reduced(level_four_imag));

  reg [4*PRODUCT_WIDTH-1:0] partial_real;
  reg [4*PRODUCT_WIDTH-1:0] partial_imag;

  always @(posedge clk) begin
    partial_real <= level_four_real;
    partial_imag <= level_four_imag;
  end

  // STAGE 2: 4 ROWS TO 2, ADD AND SHIFT
  wire [3*PRODUCT_WIDTH-1:0] level_five_real;
  wire [2*PRODUCT_WIDTH-1:0] level_six_real;
  wire [3*PRODUCT_WIDTH-1:0] level_five_imag;
  wire [2*PRODUCT_WIDTH-1:0] level_six_imag;

  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(4)) u_real_five (.rows(partial_real),    .reduced(level_five_real));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(3)) u_real_six  (.rows(level_five_real), .reduced(level_six_real));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(4)) u_imag_five (.rows(partial_imag),    .reduced(level_five_imag));
  fdc_fft_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS(3)) u_imag_six  (.rows(level_five_imag), .reduced(level_six_imag));

  wire [PRODUCT_WIDTH-1:0] total_real = level_six_real[PRODUCT_WIDTH-1:0] + level_six_real[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
  wire [PRODUCT_WIDTH-1:0] total_imag = level_six_imag[PRODUCT_WIDTH-1:0] + level_six_imag[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];

  reg signed [WIDTH+1:0] rounded_real;
  reg signed [WIDTH+1:0] rounded_imag;

  always @(posedge clk) begin
    rounded_real <= total_real[PRODUCT_WIDTH-1:14];
    rounded_imag <= total_imag[PRODUCT_WIDTH-1:14];
  end

  // STAGE 3: SATURATE
  wire real_fits = (rounded_real[WIDTH+1:WIDTH-1] == 3'b000) || (rounded_real[WIDTH+1:WIDTH-1] == 3'b111);
  wire imag_fits = (rounded_imag[WIDTH+1:WIDTH-1] == 3'b000) || (rounded_imag[WIDTH+1:WIDTH-1] == 3'b111);

  always @(posedge clk) begin
    output_real <= real_fits ? rounded_real[WIDTH-1:0] : (rounded_real[WIDTH+1] ? SMALLEST : LARGEST);
    output_imag <= imag_fits ? rounded_imag[WIDTH-1:0] : (rounded_imag[WIDTH+1] ? SMALLEST : LARGEST);
  end

endmodule
