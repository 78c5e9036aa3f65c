// Streaming 128-point forward FFT, radix-2^2 single-path delay feedback, bit-reversed output.
module fdc_fft_forward (
  input  wire        clk,
  input  wire        reset,
  input  wire        flush,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire [16:0] in_real,
  input  wire [16:0] in_imag,
  output wire        out_valid,
  output wire        out_first,
  output wire [6:0]  out_position,
  output wire [16:0] out_real,
  output wire [16:0] out_imag
);

  localparam integer LATENCY = 144;  // 127 cycles of delay lines and 17 registers

  localparam integer WIDTH = 17;

  // ARRIVAL CYCLE OF EACH STAGE
  localparam integer AT_SPAN64   = 1;
  localparam integer AT_SPAN32   = AT_SPAN64 + 65;
  localparam integer AT_TWIDDLE1 = AT_SPAN32 + 33;
  localparam integer AT_SPAN16   = AT_TWIDDLE1 + 3;
  localparam integer AT_SPAN8    = AT_SPAN16 + 17;
  localparam integer AT_TWIDDLE2 = AT_SPAN8 + 9;
  localparam integer AT_SPAN4    = AT_TWIDDLE2 + 3;
  localparam integer AT_SPAN2    = AT_SPAN4 + 5;
  localparam integer AT_TWIDDLE3 = AT_SPAN2 + 3;
  localparam integer AT_SPAN1    = AT_TWIDDLE3 + 3;

  localparam integer OUTPUT_START = (1025 - LATENCY) % 128;

  wire start = in_valid & in_first & ~flush;

  // INPUT REGISTER
  reg [WIDTH-1:0] sample_real;
  reg [WIDTH-1:0] sample_imag;

  always @(posedge clk) begin
    sample_real <= in_real;
    sample_imag <= in_imag;
  end

  // TRANSFORM VALID TRACKING
  // One bit per transform is pushed at its input position 0 and read back a cycle before
  // its output position 0. LATENCY lies between 131 and 258, so that is always bit 1.
  reg       running;
  reg       sample_valid;
  reg [6:0] sample_position;
  reg [1:0] transform_valid;
  reg [6:0] output_position;
  reg       output_valid;
  reg       output_first;

  always @(posedge clk) begin
    if (reset || flush) begin
      running <= 1'b0;
      sample_valid <= 1'b0;
      transform_valid <= 2'b00;
      output_valid <= 1'b0;
      output_first <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      sample_valid <= in_valid & (start | running);
      if (sample_position == 7'd0)
        transform_valid <= {transform_valid[0], sample_valid};
      if (output_position == 7'd127)
        output_valid <= transform_valid[1];
      output_first <= (output_position == 7'd127) & transform_valid[1];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      sample_position <= 7'd0;
      output_position <= 7'd0;
    end else if (start) begin
      sample_position <= 7'd0;
      output_position <= OUTPUT_START[6:0];
    end else begin
      sample_position <= sample_position + 7'd1;
      output_position <= output_position + 7'd1;
    end
  end

  // SPAN 64 WITH THE REGISTER FILE
  // The line is registered on both sides of the macro. Reads run 61 cycles behind the
  // writes, so the register file holds 62 of the 64 cycles of delay.
  wire [WIDTH-1:0] feedback64_real;
  wire [WIDTH-1:0] feedback64_imag;
  wire [WIDTH-1:0] span64_real;
  wire [WIDTH-1:0] span64_imag;
  reg  [2*WIDTH-1:0] line64_write;
  reg  [2*WIDTH-1:0] line64_read;
  reg  [5:0] write_address;
  reg  [5:0] read_address;
  wire [63:0] read_word;

  fdc_fft_stage #(
    .WIDTH (WIDTH), .SPAN (64), .ROTATION (1), .ROTATION_BIT (5), .ARRIVAL (AT_SPAN64)
  ) u_span64 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (sample_real), .input_imag (sample_imag),
    .delayed_real (line64_read[WIDTH-1:0]), .delayed_imag (line64_read[2*WIDTH-1:WIDTH]),
    .feedback_real (feedback64_real), .feedback_imag (feedback64_imag),
    .output_real (span64_real), .output_imag (span64_imag)
  );

  always @(posedge clk) begin
    if (reset) begin
      write_address <= 6'd0;
      read_address <= 6'd3;
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= read_address + 6'd1;
    end
  end

  always @(posedge clk) begin
    line64_write <= {feedback64_imag, feedback64_real};
    line64_read <= read_word[2*WIDTH-1:0];
  end

  fdc_regfile_64x64 u_delay (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_word),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    ({{(64-2*WIDTH){1'b0}}, line64_write})
  );

  // SPAN 32 AND FIRST TWIDDLE
  wire [WIDTH-1:0] feedback32_real, feedback32_imag, delayed32_real, delayed32_imag;
  wire [WIDTH-1:0] span32_real, span32_imag, twiddle1_real, twiddle1_imag;

  fdc_fft_stage #(
    .WIDTH (WIDTH), .SPAN (32), .ARRIVAL (AT_SPAN32)
  ) u_span32 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (span64_real), .input_imag (span64_imag),
    .delayed_real (delayed32_real), .delayed_imag (delayed32_imag),
    .feedback_real (feedback32_real), .feedback_imag (feedback32_imag),
    .output_real (span32_real), .output_imag (span32_imag)
  );

  fdc_fft_delay #(.WIDTH (2*WIDTH), .DEPTH (32)) u_line32 (
    .clk (clk), .data_in ({feedback32_imag, feedback32_real}), .data_out ({delayed32_imag, delayed32_real})
  );

  fdc_fft_rotator #(
    .WIDTH (WIDTH), .SPAN (32), .INVERSE (0), .ARRIVAL (AT_TWIDDLE1)
  ) u_twiddle1 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (span32_real), .input_imag (span32_imag),
    .output_real (twiddle1_real), .output_imag (twiddle1_imag)
  );

  // SPAN 16 AND 8, SECOND TWIDDLE
  wire [WIDTH-1:0] feedback16_real, feedback16_imag, delayed16_real, delayed16_imag;
  wire [WIDTH-1:0] span16_real, span16_imag;
  wire [WIDTH-1:0] feedback8_real, feedback8_imag, delayed8_real, delayed8_imag;
  wire [WIDTH-1:0] span8_real, span8_imag, twiddle2_real, twiddle2_imag;

  fdc_fft_stage #(
    .WIDTH (WIDTH), .SPAN (16), .ROTATION (1), .ROTATION_BIT (3), .ARRIVAL (AT_SPAN16)
  ) u_span16 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (twiddle1_real), .input_imag (twiddle1_imag),
    .delayed_real (delayed16_real), .delayed_imag (delayed16_imag),
    .feedback_real (feedback16_real), .feedback_imag (feedback16_imag),
    .output_real (span16_real), .output_imag (span16_imag)
  );

  fdc_fft_delay #(.WIDTH (2*WIDTH), .DEPTH (16)) u_line16 (
    .clk (clk), .data_in ({feedback16_imag, feedback16_real}), .data_out ({delayed16_imag, delayed16_real})
  );

  fdc_fft_stage #(
    .WIDTH (WIDTH), .SPAN (8), .ARRIVAL (AT_SPAN8)
  ) u_span8 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (span16_real), .input_imag (span16_imag),
    .delayed_real (delayed8_real), .delayed_imag (delayed8_imag),
    .feedback_real (feedback8_real), .feedback_imag (feedback8_imag),
    .output_real (span8_real), .output_imag (span8_imag)
  );

  fdc_fft_delay #(.WIDTH (2*WIDTH), .DEPTH (8)) u_line8 (
    .clk (clk), .data_in ({feedback8_imag, feedback8_real}), .data_out ({delayed8_imag, delayed8_real})
  );

  fdc_fft_rotator #(
    .WIDTH (WIDTH), .SPAN (8), .INVERSE (0), .ARRIVAL (AT_TWIDDLE2)
  ) u_twiddle2 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (span8_real), .input_imag (span8_imag),
    .output_real (twiddle2_real), .output_imag (twiddle2_imag)
  );

  // SPAN 4 AND 2, THIRD TWIDDLE
  wire [WIDTH-1:0] feedback4_real, feedback4_imag, delayed4_real, delayed4_imag;
  wire [WIDTH-1:0] span4_real, span4_imag;
  wire [WIDTH-1:0] feedback2_real, feedback2_imag, delayed2_real, delayed2_imag;
  wire [WIDTH-1:0] span2_real, span2_imag, twiddle3_real, twiddle3_imag;

  fdc_fft_stage #(
    .WIDTH (WIDTH), .SPAN (4), .ROTATION (1), .ROTATION_BIT (1), .ARRIVAL (AT_SPAN4)
  ) u_span4 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (twiddle2_real), .input_imag (twiddle2_imag),
    .delayed_real (delayed4_real), .delayed_imag (delayed4_imag),
    .feedback_real (feedback4_real), .feedback_imag (feedback4_imag),
    .output_real (span4_real), .output_imag (span4_imag)
  );

  fdc_fft_delay #(.WIDTH (2*WIDTH), .DEPTH (4)) u_line4 (
    .clk (clk), .data_in ({feedback4_imag, feedback4_real}), .data_out ({delayed4_imag, delayed4_real})
  );

  fdc_fft_stage #(
    .WIDTH (WIDTH), .SPAN (2), .ARRIVAL (AT_SPAN2)
  ) u_span2 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (span4_real), .input_imag (span4_imag),
    .delayed_real (delayed2_real), .delayed_imag (delayed2_imag),
    .feedback_real (feedback2_real), .feedback_imag (feedback2_imag),
    .output_real (span2_real), .output_imag (span2_imag)
  );

  fdc_fft_delay #(.WIDTH (2*WIDTH), .DEPTH (2)) u_line2 (
    .clk (clk), .data_in ({feedback2_imag, feedback2_real}), .data_out ({delayed2_imag, delayed2_real})
  );

  fdc_fft_rotator #(
    .WIDTH (WIDTH), .SPAN (2), .INVERSE (0), .ARRIVAL (AT_TWIDDLE3)
  ) u_twiddle3 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (span2_real), .input_imag (span2_imag),
    .output_real (twiddle3_real), .output_imag (twiddle3_imag)
  );

  // SPAN 1
  wire [WIDTH-1:0] feedback1_real, feedback1_imag, delayed1_real, delayed1_imag;

  fdc_fft_stage #(
    .WIDTH (WIDTH), .SPAN (1), .ARRIVAL (AT_SPAN1)
  ) u_span1 (
    .clk (clk), .reset (reset), .start (start),
    .input_real (twiddle3_real), .input_imag (twiddle3_imag),
    .delayed_real (delayed1_real), .delayed_imag (delayed1_imag),
    .feedback_real (feedback1_real), .feedback_imag (feedback1_imag),
    .output_real (out_real), .output_imag (out_imag)
  );

  fdc_fft_delay #(.WIDTH (2*WIDTH), .DEPTH (1)) u_line1 (
    .clk (clk), .data_in ({feedback1_imag, feedback1_real}), .data_out ({delayed1_imag, delayed1_real})
  );

  assign out_valid = output_valid;
  assign out_first = output_first;
  assign out_position = output_position;

endmodule
