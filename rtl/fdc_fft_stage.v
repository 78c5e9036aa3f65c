// Radix-2 butterfly stage of a single-path delay feedback transform, delay line outside.
module fdc_fft_stage #(
  parameter integer WIDTH        = 17,
  parameter integer SPAN         = 1,
  parameter integer ROTATION     = 0,   // 0 none, 1 times -j, 2 times +j
  parameter integer ROTATION_BIT = 0,   // position bit that selects the rotated quarter
  parameter integer ARRIVAL      = 1    // cycles from the unit input to this stage
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    start,
  input  wire signed [WIDTH-1:0] input_real,
  input  wire signed [WIDTH-1:0] input_imag,
  input  wire signed [WIDTH-1:0] delayed_real,
  input  wire signed [WIDTH-1:0] delayed_imag,
  output reg  signed [WIDTH-1:0] feedback_real,
  output reg  signed [WIDTH-1:0] feedback_imag,
  output reg  signed [WIDTH-1:0] output_real,
  output reg  signed [WIDTH-1:0] output_imag
);

  localparam integer SPAN_BIT = (SPAN == 64) ? 6 : (SPAN == 32) ? 5 : (SPAN == 16) ? 4 :
                                (SPAN == 8) ? 3 : (SPAN == 4) ? 2 : (SPAN == 2) ? 1 : 0;
  localparam integer START_POSITION = (1025 - ARRIVAL) % 128;
  localparam signed [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH-1){1'b1}}};
  localparam signed [WIDTH+1:0] ONE = {{(WIDTH+1){1'b0}}, 1'b1};

  // POSITION OF THE INPUT SAMPLE
  reg [6:0] position;

  always @(posedge clk) begin
    if (reset)
      position <= 7'd0;
    else if (start)
      position <= START_POSITION[6:0];
    else
      position <= position + 7'd1;
  end

  wire bottom = position[SPAN_BIT];
  wire rotate = (ROTATION != 0) && position[ROTATION_BIT];

  // OPERANDS
  wire signed [WIDTH+1:0] top_real    = {{2{delayed_real[WIDTH-1]}}, delayed_real};
  wire signed [WIDTH+1:0] top_imag    = {{2{delayed_imag[WIDTH-1]}}, delayed_imag};
  wire signed [WIDTH+1:0] bottom_real = {{2{input_real[WIDTH-1]}}, input_real};
  wire signed [WIDTH+1:0] bottom_imag = {{2{input_imag[WIDTH-1]}}, input_imag};

  // SUM
  // The halved sum of two words always fits, so it needs no saturation.
  wire signed [WIDTH+1:0] sum_real_full = top_real + bottom_real + ONE;
  wire signed [WIDTH+1:0] sum_imag_full = top_imag + bottom_imag + ONE;
  wire signed [WIDTH-1:0] sum_real = sum_real_full[WIDTH:1];
  wire signed [WIDTH-1:0] sum_imag = sum_imag_full[WIDTH:1];

  // DIFFERENCE
  wire signed [WIDTH+1:0] difference_real_full = top_real - bottom_real + ONE;
  wire signed [WIDTH+1:0] difference_imag_full = top_imag - bottom_imag + ONE;
  wire signed [WIDTH-1:0] difference_real = (difference_real_full[WIDTH+1:WIDTH] == 2'b01) ?
                                            LARGEST : difference_real_full[WIDTH:1];
  wire signed [WIDTH-1:0] difference_imag = (difference_imag_full[WIDTH+1:WIDTH] == 2'b01) ?
                                            LARGEST : difference_imag_full[WIDTH:1];

  // NEGATED DIFFERENCE
  // The negated halved difference is floor((bottom - top) / 2), taken from its own
  // subtractor to keep the negation out of the difference path. Its one value below
  // -LARGEST stands for the saturated difference and is moved up by one.
  wire signed [WIDTH+1:0] negated_real_full = bottom_real - top_real;
  wire signed [WIDTH+1:0] negated_imag_full = bottom_imag - top_imag;
  wire negated_real_low = negated_real_full[WIDTH] & ~|negated_real_full[WIDTH-1:1];
  wire negated_imag_low = negated_imag_full[WIDTH] & ~|negated_imag_full[WIDTH-1:1];
  wire signed [WIDTH-1:0] negated_real = {negated_real_full[WIDTH:2], negated_real_full[1] | negated_real_low};
  wire signed [WIDTH-1:0] negated_imag = {negated_imag_full[WIDTH:2], negated_imag_full[1] | negated_imag_low};

  // FEEDBACK INTO THE DELAY LINE
  always @* begin
    if (!bottom) begin
      feedback_real = input_real;
      feedback_imag = input_imag;
    end else if (rotate && ROTATION == 1) begin
      feedback_real = difference_imag;
      feedback_imag = negated_real;
    end else if (rotate && ROTATION == 2) begin
      feedback_real = negated_imag;
      feedback_imag = difference_real;
    end else begin
      feedback_real = difference_real;
      feedback_imag = difference_imag;
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    output_real <= bottom ? sum_real : delayed_real;
    output_imag <= bottom ? sum_imag : delayed_imag;
  end

endmodule
