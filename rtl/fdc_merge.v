// Packs two channels' bin sums into one spectrum for the inverse transform, in bit-reversed order.
module fdc_merge (
  input  wire         clk,
  input  wire         reset,
  input  wire         flush,

  input  wire         in_valid,
  input  wire         in_first,
  input  wire [4:0]   in_tag,
  input  wire         in_odd,
  input  wire [5:0]   in_slot,
  input  wire [47:0]  in_sum,            // {imag, real}

  output reg          out_valid,
  output reg          out_first,
  output reg  [4:0]   out_tag,
  output reg  [24:0]  out_real,
  output reg  [24:0]  out_imag
);

  localparam integer LATENCY = 66;       // in_first to out_first

  function [6:0] bit_reverse;
    input [6:0] index;
    integer i;
    begin
      for (i = 0; i < 7; i = i + 1)
        bit_reverse[i] = index[6 - i];
    end
  endfunction

  // INPUT SIDE
  reg  [6:0]  input_count;
  reg         input_open;                // a first has arrived since the flush
  reg  [4:0]  block_tag;

  wire [6:0]  input_position = in_first ? 7'd0 : input_count;
  wire        read_start = in_valid && input_open && (input_position == 7'd63);

  always @(posedge clk) begin
    if (reset || flush) begin
      input_count <= 7'd0;
      input_open <= 1'b0;
    end else if (in_valid) begin
      input_count <= input_position + 7'd1;
      if (in_first)
        input_open <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_first)
      block_tag <= in_tag;
  end

  // PACKING
  // The sums are 24 bits, so every packed bin fits in 25 bits and the saturation never acts.
  reg  [47:0] even_sum;

  always @(posedge clk) begin
    if (in_valid && !in_odd)
      even_sum <= in_sum;
  end

  wire [24:0] even_real = {even_sum[23], even_sum[23:0]};
  wire [24:0] even_imag = {even_sum[47], even_sum[47:24]};
  wire [24:0] odd_real = {in_sum[23], in_sum[23:0]};
  wire [24:0] odd_imag = {in_sum[47], in_sum[47:24]};
  wire        packed_slot = (in_slot == 6'd0);

  // Slot 0 unpacks into bins 0 and 64, and slot k fills bins k and 128-k.
  wire [24:0] upper_real = packed_slot ? even_real : even_real - odd_imag;
  wire [24:0] upper_imag = packed_slot ? odd_real : even_imag + odd_real;
  wire [24:0] mirror_real = packed_slot ? even_imag : even_real + odd_imag;
  wire [24:0] mirror_imag = packed_slot ? odd_imag : odd_real - even_imag;
  wire [6:0]  upper_bin = {1'b0, in_slot};
  wire [6:0]  mirror_bin = packed_slot ? 7'd64 : 7'd0 - {1'b0, in_slot};

  // WRITE
  // Bin k is written in the cycle the odd channel's sum arrives and bin 128-k in the next.
  // One cycle later for bin k would push the first read from 64 to 65 cycles after the first.
  wire        write_upper = in_valid && in_odd;
  reg         write_mirror;
  reg  [6:0]  mirror_address;
  reg  [49:0] mirror_word;

  always @(posedge clk) begin
    if (reset || flush)
      write_mirror <= 1'b0;
    else
      write_mirror <= write_upper;
  end

  always @(posedge clk) begin
    mirror_address <= mirror_bin;
    mirror_word <= {mirror_real, mirror_imag};
  end

  // READ SEQUENCE
  reg         read_active;
  reg  [6:0]  read_step;

  always @(posedge clk) begin
    if (reset || flush)
      read_active <= 1'b0;
    else if (read_start)
      read_active <= 1'b1;
    else if (read_step == 7'd127)
      read_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (read_start)
      read_step <= 7'd0;
    else if (read_active)
      read_step <= read_step + 7'd1;
  end

  wire [63:0] read_data;

  fdc_regfile_128x64 u_reorder (
    .clk           (clk),
    .read_enable   (read_active),
    .read_address  (bit_reverse(read_step)),
    .read_data     (read_data),
    .write_enable  (write_upper || write_mirror),
    .write_address (write_mirror ? mirror_address : upper_bin),
    .write_data    (write_mirror ? {14'd0, mirror_word} : {14'd0, upper_real, upper_imag})
  );

  // OUTPUT
  reg         fetch_valid;
  reg         fetch_first;

  always @(posedge clk) begin
    if (reset || flush) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      fetch_first <= read_active && (read_step == 7'd0);
      out_valid <= fetch_valid;
      out_first <= fetch_first;
    end
  end

  always @(posedge clk) begin
    if (fetch_first)
      out_tag <= block_tag;
    out_real <= read_data[49:25];
    out_imag <= read_data[24:0];
  end

endmodule
