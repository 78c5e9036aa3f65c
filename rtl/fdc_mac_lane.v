// One partition of the spectral product, with the kernel memory of both sets.
module fdc_mac_lane #(
  parameter integer LANE = 0             // partition p, fed with X(k-p)
) (
  input  wire         clk,
  input  wire         reset,
`ifdef FDC_MACRO_GATES
  input  wire         scan_en,
`endif

  input  wire         in_valid,
  input  wire [4:0]   in_tag,
  input  wire         in_odd,
  input  wire [5:0]   in_position,
  input  wire [31:0]  in_spectrum,       // X(k-LANE), {imag, real}
  output wire [65:0]  out_product,       // {imag, real}, 33 bits each

  input  wire         load_request,
  input  wire         load_write,
  input  wire         load_set,
  input  wire [7:0]   load_word,
  input  wire [1:0]   load_quarter,
  input  wire [31:0]  load_data,
  output reg  [31:0]  load_read_data,
  output reg          load_done,

  input  wire         sweep,
  input  wire         sweep_kernels,
  input  wire [7:0]   sweep_address
);

  localparam integer LATENCY = 5;        // in_spectrum to out_product

  // Sign extension of the sixteen partial products, folded into one constant.
  localparam [32:0] SIGN_CONSTANT = 33'd0 - (33'd21845 << 17);

  // Radix-4 Booth digits of a 16-bit multiplier, each {negative, two, one}.
  function [23:0] booth_encode;
    input [15:0] value;
    reg   [16:0] bits;
    integer i;
    begin
      bits = {value, 1'b0};
      for (i = 0; i < 8; i = i + 1) begin
        booth_encode[3 * i] = bits[2 * i + 1] ^ bits[2 * i];
        booth_encode[3 * i + 1] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
        booth_encode[3 * i + 2] = bits[2 * i + 2];
      end
    end
  endfunction

  // Partial product of one digit as {increment, one's complement row}.
  function [17:0] booth_row;
    input [15:0] multiplicand;
    input [2:0]  digit;
    input        negate;
    reg          negative;
    reg   [16:0] magnitude;
    begin
      negative = digit[2] ^ negate;
      if (digit[0])
        magnitude = {multiplicand[15], multiplicand};
      else if (digit[1])
        magnitude = {multiplicand, 1'b0};
      else
        magnitude = 17'd0;
      booth_row = {negative, magnitude ^ {17{negative}}};
    end
  endfunction

  function [32:0] carry_save_sum;
    input [32:0] a;
    input [32:0] b;
    input [32:0] c;
    begin
      carry_save_sum = a ^ b ^ c;
    end
  endfunction

  function [32:0] carry_save_carry;
    input [32:0] a;
    input [32:0] b;
    input [32:0] c;
    begin
      carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // KERNEL PORTS
  // Sweep first, then the datapath on the block's set, then the loader on the other set.
  wire         set_b = in_tag[4];
  wire [7:0]   kernel_address = {in_tag[2:0], in_position[5:1]};
  wire         clear = sweep && sweep_kernels;

  reg          pending;
  reg          pending_write;
  reg          pending_set;
  reg  [7:0]   pending_word;
  reg  [1:0]   pending_quarter;
  reg  [31:0]  pending_data;

  wire [127:0] set_a_read;
  wire [127:0] set_b_read;

  wire         datapath_a = in_valid && !set_b;
  wire         datapath_b = in_valid && set_b;
  wire         loader_read_a = load_request && !load_set;
  wire         loader_read_b = load_request && load_set;
  wire         loader_write_a = pending && pending_write && !pending_set;
  wire         loader_write_b = pending && pending_write && pending_set;

  wire [3:0]   pending_select = 4'b0001 << pending_quarter;
  wire [127:0] merged_a;
  wire [127:0] merged_b;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : gen_quarter
      assign merged_a[32 * q +: 32] = pending_select[q] ? pending_data : set_a_read[32 * q +: 32];
      assign merged_b[32 * q +: 32] = pending_select[q] ? pending_data : set_b_read[32 * q +: 32];
    end
  endgenerate

  wire         enable_a = clear || datapath_a || loader_write_a || loader_read_a;
  wire         write_a = clear || (!datapath_a && loader_write_a);
  wire [7:0]   address_a = clear ? sweep_address : (datapath_a ? kernel_address : (loader_write_a ? pending_word : load_word));
  wire         enable_b = clear || datapath_b || loader_write_b || loader_read_b;
  wire         write_b = clear || (!datapath_b && loader_write_b);
  wire [7:0]   address_b = clear ? sweep_address : (datapath_b ? kernel_address : (loader_write_b ? pending_word : load_word));

  fdc_sram_256x128 u_set_a (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (clear ? 128'd0 : merged_a),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (set_a_read)
  );

  fdc_sram_256x128 u_set_b (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (clear ? 128'd0 : merged_b),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (set_b_read)
  );

  // LOADER
  // A request reads the whole word, and the next cycle writes it back with one quarter replaced or returns that quarter.
  always @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      load_done <= 1'b0;
    end else begin
      pending <= load_request;
      load_done <= pending;
    end
  end

  always @(posedge clk) begin
    if (load_request) begin
      pending_write <= load_write;
      pending_set <= load_set;
      pending_word <= load_word;
      pending_quarter <= load_quarter;
      pending_data <= load_data;
    end
    if (pending && !pending_write)
      load_read_data <= pending_set ? set_b_read[32 * pending_quarter +: 32] : set_a_read[32 * pending_quarter +: 32];
  end

  // KERNEL SELECT
  // The macro output runs through the quarter and set select straight into the operand register.
  reg          select_odd;
  reg          select_upper;             // odd position of the word
  reg          select_set;
  reg          select_packed;            // slot 0
  reg  [31:0]  select_spectrum;

  always @(posedge clk) begin
    select_odd <= in_odd;
    select_upper <= in_position[0];
    select_set <= set_b;
    select_packed <= (in_position == 6'd0);
    select_spectrum <= in_spectrum;
  end

  wire [31:0]  quarter_a = select_upper ? (select_odd ? set_a_read[127:96] : set_a_read[95:64]) : (select_odd ? set_a_read[63:32] : set_a_read[31:0]);
  wire [31:0]  quarter_b = select_upper ? (select_odd ? set_b_read[127:96] : set_b_read[95:64]) : (select_odd ? set_b_read[63:32] : set_b_read[31:0]);
  wire [31:0]  kernel = select_set ? quarter_b : quarter_a;

  // OPERANDS
  // Slot 0 takes Xr Hr and Xi Hi only, so Xi leaves the cross terms and takes the place of Xr in the imaginary sum.
  wire [15:0]  spectrum_real = select_spectrum[15:0];
  wire [15:0]  spectrum_imag = select_spectrum[31:16];
  wire [15:0]  operand_imag = select_packed ? 16'd0 : spectrum_imag;
  wire [15:0]  operand_cross = select_packed ? spectrum_imag : spectrum_real;

  reg  [15:0]  kernel_real;
  reg  [15:0]  kernel_imag;
  reg  [23:0]  digits_real;              // Xr
  reg  [23:0]  digits_imag;              // Xi, or zero in slot 0
  reg  [23:0]  digits_cross;             // Xr, or Xi in slot 0

  always @(posedge clk) begin
    kernel_real <= kernel[15:0];
    kernel_imag <= kernel[31:16];
    digits_real <= booth_encode(spectrum_real);
    digits_imag <= booth_encode(operand_imag);
    digits_cross <= booth_encode(operand_cross);
  end

  // PRODUCT TREES
  // Real = Xr Hr - Xi Hi and imaginary = Xc Hi + Xi Hr, each summed as 18 rows in one carry-save tree.
  wire [65:0]  product;

  genvar part;
  genvar i;
  generate
    for (part = 0; part < 2; part = part + 1) begin : gen_part
      wire [23:0] first_digits = (part == 0) ? digits_real : digits_cross;
      wire [15:0] first_kernel = (part == 0) ? kernel_real : kernel_imag;
      wire [15:0] second_kernel = (part == 0) ? kernel_imag : kernel_real;
      wire        second_negate = (part == 0);

      // Rows carry their sign bit inverted, and SIGN_CONSTANT makes up the difference.
      wire [32:0] rows [0:17];
      wire [15:0] first_increment;
      wire [15:0] second_increment;

      for (i = 0; i < 8; i = i + 1) begin : gen_row
        wire [17:0] first_row = booth_row(first_kernel, first_digits[3 * i +: 3], 1'b0);
        wire [17:0] second_row = booth_row(second_kernel, digits_imag[3 * i +: 3], second_negate);

        assign rows[i] = {16'd0, ~first_row[16], first_row[15:0]} << (2 * i);
        assign rows[8 + i] = {16'd0, ~second_row[16], second_row[15:0]} << (2 * i);
        assign first_increment[2 * i +: 2] = {1'b0, first_row[17]};
        assign second_increment[2 * i +: 2] = {1'b0, second_row[17]};
      end

      assign rows[16] = SIGN_CONSTANT | {17'd0, first_increment};
      assign rows[17] = {17'd0, second_increment};

      // Stage 1, from 18 rows to 4
      wire [32:0] level1 [0:11];
      wire [32:0] level2 [0:7];
      wire [32:0] level3 [0:5];
      wire [32:0] level4 [0:3];

      for (i = 0; i < 6; i = i + 1) begin : gen_level1
        assign level1[2 * i] = carry_save_sum(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
        assign level1[2 * i + 1] = carry_save_carry(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      end

      for (i = 0; i < 4; i = i + 1) begin : gen_level2
        assign level2[2 * i] = carry_save_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
        assign level2[2 * i + 1] = carry_save_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      end

      for (i = 0; i < 2; i = i + 1) begin : gen_level3
        assign level3[2 * i] = carry_save_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
        assign level3[2 * i + 1] = carry_save_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      end
      assign level3[4] = level2[6];
      assign level3[5] = level2[7];

      for (i = 0; i < 2; i = i + 1) begin : gen_level4
        assign level4[2 * i] = carry_save_sum(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
        assign level4[2 * i + 1] = carry_save_carry(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
      end

      reg  [131:0] stage1;

      always @(posedge clk)
        stage1 <= {level4[3], level4[2], level4[1], level4[0]};

      // Stage 2, from 4 rows to 2
      wire [32:0] level5 [0:2];
      wire [32:0] level6 [0:1];

      assign level5[0] = carry_save_sum(stage1[32:0], stage1[65:33], stage1[98:66]);
      assign level5[1] = carry_save_carry(stage1[32:0], stage1[65:33], stage1[98:66]);
      assign level5[2] = stage1[131:99];

      assign level6[0] = carry_save_sum(level5[0], level5[1], level5[2]);
      assign level6[1] = carry_save_carry(level5[0], level5[1], level5[2]);

      reg  [32:0] stage2_sum;
      reg  [32:0] stage2_carry;

      always @(posedge clk) begin
        stage2_sum <= level6[0];
        stage2_carry <= level6[1];
      end

      // Stage 3, carry-propagate add
      reg  [32:0] total;

      always @(posedge clk)
        total <= stage2_sum + stage2_carry;

      assign product[33 * part +: 33] = total;
    end
  endgenerate

  assign out_product = product;

endmodule
