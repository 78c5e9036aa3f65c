// Keeps the last eight spectra of every channel and slot and hands the lanes their partitions.
module fdc_spectra_delay (
  input  wire         clk,
  input  wire         reset,
`ifdef FDC_MACRO_GATES
  input  wire         scan_en,
`endif
  input  wire         flush,
  input  wire         sweep,
  input  wire [7:0]   sweep_address,

  input  wire         in_valid,
  input  wire         in_first,
  input  wire [4:0]   in_tag,
  input  wire         in_odd,
  input  wire [5:0]   in_position,
  input  wire [5:0]   in_slot,
  input  wire [31:0]  in_spectrum,

  output reg          out_valid,
  output reg          out_first,
  output reg  [4:0]   out_tag,
  output reg          out_odd,
  output reg  [5:0]   out_position,
  output reg  [5:0]   out_slot,
  output reg  [255:0] out_spectra        // X(k-p) in bits 32p+31:32p
);

  localparam integer LATENCY = 2;        // in_first to out_first

  // BANK SELECT
  // Even channels sit in banks 0 and 1, odd channels in banks 2 and 3, pairs 4 to 7 in the upper one.
  wire [1:0]   in_bank = {in_odd, in_tag[2]};
  wire [7:0]   in_address = {in_tag[1:0], in_position};

  // READ STAGE
  reg          stage_valid;
  reg          stage_first;
  reg  [4:0]   stage_tag;
  reg          stage_odd;
  reg  [5:0]   stage_position;
  reg  [5:0]   stage_slot;
  reg  [31:0]  stage_spectrum;           // X(k), inserted at the write-back

  always @(posedge clk) begin
    if (reset || flush) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_first <= in_valid && in_first;
    end
  end

  always @(posedge clk) begin
    stage_tag <= in_tag;
    stage_odd <= in_odd;
    stage_position <= in_position;
    stage_slot <= in_slot;
    stage_spectrum <= in_spectrum;
  end

  wire [1:0]   stage_bank = {stage_odd, stage_tag[2]};
  wire [7:0]   stage_address = {stage_tag[1:0], stage_position};

  // BANK PORTS
  // A bank read in one cycle is written back in the next, while the other parity's bank is read.
  wire [255:0] bank_read [0:3];
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [7:0]   bank_address [0:3];
  wire [255:0] bank_write_data [0:3];

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_port
      wire read = in_valid && (in_bank == b);
      wire write_back = stage_valid && (stage_bank == b);

      assign bank_enable[b] = sweep || read || write_back;
      assign bank_write[b] = sweep || write_back;
      assign bank_address[b] = sweep ? sweep_address : (write_back ? stage_address : in_address);
      assign bank_write_data[b] = sweep ? 256'd0 : {bank_read[b][223:0], stage_spectrum};
    end
  endgenerate

  fdc_sram_256x256 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (bank_read[0])
  );

  fdc_sram_256x256 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (bank_read[1])
  );

  fdc_sram_256x256 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (bank_read[2])
  );

  fdc_sram_256x256 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (bank_read[3])
  );

  // OUTPUT
  wire [255:0] history = bank_read[stage_bank];

  always @(posedge clk) begin
    if (reset || flush) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      out_first <= stage_first;
    end
  end

  always @(posedge clk) begin
    out_tag <= stage_tag;
    out_odd <= stage_odd;
    out_position <= stage_position;
    out_slot <= stage_slot;
    out_spectra <= {history[223:0], stage_spectrum};
  end

endmodule
