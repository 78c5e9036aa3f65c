// Adds the partitions' products of each bin and scales the sum to 24 bits.
module fdc_bin_adder #(
  parameter integer PARTITIONS = 6,
  parameter integer LANE_LATENCY = 5     // LATENCY of fdc_mac_lane
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      flush,

  input  wire                      in_valid,      // stream at the lanes' input
  input  wire                      in_first,
  input  wire [4:0]                in_tag,
  input  wire                      in_odd,
  input  wire [5:0]                in_slot,
  input  wire [66*PARTITIONS-1:0]  in_products,   // lane p in bits 66p+65:66p, {imag, real}

  output wire                      out_valid,
  output wire                      out_first,
  output reg  [4:0]                out_tag,
  output wire                      out_odd,
  output wire [5:0]                out_slot,
  output wire [47:0]               out_sum        // {imag, real}
);

  localparam integer LEVELS = (PARTITIONS > 4) ? 3 : ((PARTITIONS > 2) ? 2 : 1);
  localparam integer LATENCY = LANE_LATENCY + LEVELS + 1;   // in_first, at the lanes' input, to out_first

  function integer operands;
    input integer level;
    begin
      operands = (PARTITIONS + (1 << level) - 1) >> level;
    end
  endfunction

  // CONTROL DELAY
  // The tag is held from the input first to the output first, which comes long before the next block.
  reg  [LATENCY-1:0]   valid_line;
  reg  [LATENCY-1:0]   first_line;
  reg  [7*LATENCY-1:0] slot_line;        // {odd, slot} per cycle
  reg  [4:0]           block_tag;

  always @(posedge clk) begin
    if (reset || flush) begin
      valid_line <= {LATENCY{1'b0}};
      first_line <= {LATENCY{1'b0}};
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
      first_line <= {first_line[LATENCY-2:0], in_valid && in_first};
    end
  end

  always @(posedge clk) begin
    slot_line <= {slot_line[7*LATENCY-8:0], in_odd, in_slot};
    if (in_valid && in_first)
      block_tag <= in_tag;
    if (first_line[LATENCY-2])
      out_tag <= block_tag;
  end

  assign out_valid = valid_line[LATENCY-1];
  assign out_first = first_line[LATENCY-1];
  assign out_odd = slot_line[7*LATENCY-1];
  assign out_slot = slot_line[7*LATENCY-2 -: 6];

  // ADDER TREES
  // Level l holds operands(l) sums of 33+l bits, kept sign-extended to 36 bits between levels.
  genvar part;
  genvar level;
  genvar n;
  generate
    for (part = 0; part < 2; part = part + 1) begin : gen_part
      wire [35:0] node [0:LEVELS][0:7];

      for (n = 0; n < 8; n = n + 1) begin : gen_input
        if (n < PARTITIONS) begin : gen_lane
          assign node[0][n] = {{3{in_products[66 * n + 33 * part + 32]}}, in_products[66 * n + 33 * part +: 33]};
        end else begin : gen_none
          assign node[0][n] = 36'd0;
        end
      end

      for (level = 1; level <= LEVELS; level = level + 1) begin : gen_level
        for (n = 0; n < 8; n = n + 1) begin : gen_node
          if (n < operands(level)) begin : gen_sum
            reg [32+level:0] value;

            if (2 * n + 1 < operands(level - 1)) begin : gen_add
              always @(posedge clk)
                value <= node[level-1][2 * n][32+level:0] + node[level-1][2 * n + 1][32+level:0];
            end else begin : gen_pass
              always @(posedge clk)
                value <= node[level-1][2 * n][32+level:0];
            end

            if (level < 3) begin : gen_extend
              assign node[level][n] = {{(3 - level){value[32+level]}}, value};
            end else begin : gen_full
              assign node[level][n] = value;
            end
          end else begin : gen_none
            assign node[level][n] = 36'd0;
          end
        end
      end

      // Round half up, drop eight bits, saturate to 24 bits
      wire [35:0] total = node[LEVELS][0];
      wire [35:0] rounded = total + 36'd128;
      reg  [23:0] scaled;

      always @(posedge clk) begin
        if (!rounded[35] && (rounded[34:31] != 4'b0000))
          scaled <= 24'h7fffff;
        else if (rounded[35] && (rounded[34:31] != 4'b1111))
          scaled <= 24'h800000;
        else
          scaled <= rounded[31:8];
      end

      assign out_sum[24 * part +: 24] = scaled;
    end
  endgenerate

endmodule
