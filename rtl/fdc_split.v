// Separates the two real channels of a packed forward transform, slot by slot.
module fdc_split (
  input  wire         clk,
  input  wire         reset,
  input  wire         flush,

  input  wire         in_valid,
  input  wire         in_first,
  input  wire [4:0]   in_tag,
  input  wire [16:0]  in_real,
  input  wire [16:0]  in_imag,

  output reg          out_valid,
  output reg          out_first,
  output reg  [4:0]   out_tag,
  output reg          out_odd,
  output reg  [5:0]   out_position,
  output reg  [5:0]   out_slot,
  output reg  [31:0]  out_spectrum       // {imag, real}
);

  localparam integer LATENCY = 37;       // in_first to out_first

  // Slot of each position in processing order, both of whose bins have left the transform by then.
  function [5:0] slot_of;
    input [5:0] position;
    begin
      case (position)
      6'd0: slot_of = 6'd0;
      6'd1: slot_of = 6'd32;
      6'd2: slot_of = 6'd48;
      6'd3: slot_of = 6'd16;
      6'd4: slot_of = 6'd24;
      6'd5: slot_of = 6'd40;
      6'd6: slot_of = 6'd56;
      6'd7: slot_of = 6'd8;
      6'd8: slot_of = 6'd12;
      6'd9: slot_of = 6'd52;
      6'd10: slot_of = 6'd44;
      6'd11: slot_of = 6'd20;
      6'd12: slot_of = 6'd28;
      6'd13: slot_of = 6'd36;
      6'd14: slot_of = 6'd60;
      6'd15: slot_of = 6'd4;
      6'd16: slot_of = 6'd6;
      6'd17: slot_of = 6'd58;
      6'd18: slot_of = 6'd38;
      6'd19: slot_of = 6'd26;
      6'd20: slot_of = 6'd22;
      6'd21: slot_of = 6'd42;
      6'd22: slot_of = 6'd54;
      6'd23: slot_of = 6'd10;
      6'd24: slot_of = 6'd14;
      6'd25: slot_of = 6'd50;
      6'd26: slot_of = 6'd46;
      6'd27: slot_of = 6'd18;
      6'd28: slot_of = 6'd30;
      6'd29: slot_of = 6'd34;
      6'd30: slot_of = 6'd62;
      6'd31: slot_of = 6'd2;
      6'd32: slot_of = 6'd3;
      6'd33: slot_of = 6'd61;
      6'd34: slot_of = 6'd35;
      6'd35: slot_of = 6'd29;
      6'd36: slot_of = 6'd19;
      6'd37: slot_of = 6'd45;
      6'd38: slot_of = 6'd51;
      6'd39: slot_of = 6'd13;
      6'd40: slot_of = 6'd11;
      6'd41: slot_of = 6'd53;
      6'd42: slot_of = 6'd43;
      6'd43: slot_of = 6'd21;
      6'd44: slot_of = 6'd27;
      6'd45: slot_of = 6'd37;
      6'd46: slot_of = 6'd59;
      6'd47: slot_of = 6'd5;
      6'd48: slot_of = 6'd7;
      6'd49: slot_of = 6'd57;
      6'd50: slot_of = 6'd39;
      6'd51: slot_of = 6'd25;
      6'd52: slot_of = 6'd23;
      6'd53: slot_of = 6'd41;
      6'd54: slot_of = 6'd55;
      6'd55: slot_of = 6'd9;
      6'd56: slot_of = 6'd15;
      6'd57: slot_of = 6'd49;
      6'd58: slot_of = 6'd47;
      6'd59: slot_of = 6'd17;
      6'd60: slot_of = 6'd31;
      6'd61: slot_of = 6'd33;
      6'd62: slot_of = 6'd63;
      6'd63: slot_of = 6'd1;
      default: slot_of = 6'd0;
      endcase
    end
  endfunction

  function [6:0] bit_reverse;
    input [6:0] index;
    integer i;
    begin
      for (i = 0; i < 7; i = i + 1)
        bit_reverse[i] = index[6 - i];
    end
  endfunction

  function [15:0] saturate;
    input [18:0] value;
    begin
      if (!value[18] && (value[17:15] != 3'b000))
        saturate = 16'h7fff;
      else if (value[18] && (value[17:15] != 3'b111))
        saturate = 16'h8000;
      else
        saturate = value[15:0];
    end
  endfunction

  // INPUT SIDE
  // Reading waits for a block that began with its first position, so a flush cannot leave half a block behind.
  reg  [6:0]  input_count;
  reg         input_open;
  reg  [4:0]  block_tag;

  wire [6:0]  write_position = in_first ? 7'd0 : input_count;
  // Reads begin 33 cycles after the first, the earliest at which both bins of every slot are written in time.
  wire        read_start = in_valid && input_open && (write_position == 7'd32);

  always @(posedge clk) begin
    if (reset || flush) begin
      input_count <= 7'd0;
      input_open <= 1'b0;
    end else if (in_valid) begin
      input_count <= write_position + 7'd1;
      if (in_first)
        input_open <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_first)
      block_tag <= in_tag;
  end

  // READ SEQUENCE
  reg         read_active;
  reg  [6:0]  read_step;                 // 2m reads bin order[m], 2m+1 its mirror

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

  wire [5:0]  read_slot = slot_of(read_step[6:1]);
  wire [6:0]  mirror_bin = (read_slot == 6'd0) ? 7'd64 : 7'd0 - {1'b0, read_slot};
  wire [6:0]  read_bin = read_step[0] ? mirror_bin : {1'b0, read_slot};
  wire [63:0] read_data;

  fdc_regfile_128x64 u_reorder (
    .clk           (clk),
    .read_enable   (read_active),
    .read_address  (read_bin),
    .read_data     (read_data),
    .write_enable  (in_valid),
    .write_address (bit_reverse(write_position)),
    .write_data    ({30'd0, in_real, in_imag})
  );

  // CONTROL PIPELINE
  // Stage 1 has the read data at the macro, stage 2 in read_word, stage 3 drives the output.
  reg         stage1_valid;
  reg         stage2_valid;
  reg         stage3_valid;
  reg  [6:0]  stage1_step;
  reg  [6:0]  stage2_step;
  reg  [6:0]  stage3_step;
  reg  [5:0]  stage1_slot;
  reg  [5:0]  stage2_slot;
  reg  [5:0]  stage3_slot;

  always @(posedge clk) begin
    if (reset || flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= read_active;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    stage1_step <= read_step;
    stage2_step <= stage1_step;
    stage3_step <= stage2_step;
    stage1_slot <= read_slot;
    stage2_slot <= stage1_slot;
    stage3_slot <= stage2_slot;
  end

  // BIN PAIR
  reg  [33:0] read_word;
  reg  [33:0] previous_word;

  always @(posedge clk) begin
    read_word <= read_data[33:0];
    previous_word <= read_word;
  end

  wire signed [18:0] upper_real = {{2{previous_word[33]}}, previous_word[33:17]};
  wire signed [18:0] upper_imag = {{2{previous_word[16]}}, previous_word[16:0]};
  wire signed [18:0] mirror_real = {{2{read_word[33]}}, read_word[33:17]};
  wire signed [18:0] mirror_imag = {{2{read_word[16]}}, read_word[16:0]};

  // SEPARATION
  wire signed [18:0] even_real_sum = upper_real + mirror_real + 19'sd1;
  wire signed [18:0] even_imag_sum = upper_imag - mirror_imag + 19'sd1;
  wire signed [18:0] odd_real_sum = upper_imag + mirror_imag + 19'sd1;
  wire signed [18:0] odd_imag_sum = mirror_real - upper_real + 19'sd1;

  wire [31:0] even_spectrum = {saturate(even_imag_sum >>> 1), saturate(even_real_sum >>> 1)};
  wire [31:0] odd_spectrum = {saturate(odd_imag_sum >>> 1), saturate(odd_real_sum >>> 1)};

  // Slot 0 holds DC and Nyquist as two real values each, so they pass without halving.
  wire [31:0] even_packed = {saturate(mirror_real), saturate(upper_real)};
  wire [31:0] odd_packed = {saturate(mirror_imag), saturate(upper_imag)};

  wire        pair_complete = stage2_valid && stage2_step[0];
  wire        packed_slot = (stage2_slot == 6'd0);
  reg  [31:0] odd_hold;

  // OUTPUT
  always @(posedge clk) begin
    if (reset || flush) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= stage3_valid;
      out_first <= stage3_valid && (stage3_step == 7'd0);
    end
  end

  always @(posedge clk) begin
    if (stage3_valid && (stage3_step == 7'd0))
      out_tag <= block_tag;
    out_odd <= stage3_step[0];
    out_position <= stage3_step[6:1];
    out_slot <= stage3_slot;
    if (pair_complete) begin
      out_spectrum <= packed_slot ? even_packed : even_spectrum;
      odd_hold <= packed_slot ? odd_packed : odd_spectrum;
    end else begin
      out_spectrum <= odd_hold;
    end
  end

endmodule
