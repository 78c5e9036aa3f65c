// Output buffer that saturates the kept half of each inverse transform and sends it channel by channel.
module fdc_output_buffer (
  input  wire        clk,
  input  wire        reset,
`ifdef FDC_MACRO_GATES
  input  wire        scan_en,
`endif
  input  wire        flush,
  input  wire        locked,
  input  wire        frame_odd,

  input  wire        in_valid,
  input  wire        in_first,
  input  wire [4:0]  in_tag,
  input  wire [24:0] in_real,
  input  wire [24:0] in_imag,

  input  wire        drain_valid,
  input  wire [3:0]  drain_channel,
  input  wire [6:0]  drain_index,
  input  wire        drain_enable,

  output reg         out_valid,
  output reg  [3:0]  out_channel,
  output reg  [15:0] out_sample,

  output reg  [7:0]  occupancy,
  output reg         overflow
);

  localparam integer LATENCY = 1;  // odd input position to its word register

  function [15:0] saturate;
    input [24:0] value;
    begin
      if (value[24:15] == 10'h000 || value[24:15] == 10'h3FF)
        saturate = value[15:0];
      else
        saturate = value[24] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // POSITION AND RING INDEX
  // Position p of pair j's block b is sample 8j + 64b + p - 64 of both channels,
  // kept from p = 64. The ring index is that sample modulo 128. Writes use the
  // registered position only, because no kept position comes with in_first.
  reg  [6:0] position;
  reg  [6:0] ring_index;
  reg  [2:0] block_pair;
  reg  [7:0] started;                    // pair has had a block since lock
  reg        block_initial;

  always @(posedge clk) begin
    if (reset || flush) begin
      position <= 7'd0;
      ring_index <= 7'd0;
    end else if (in_valid && in_first) begin
      position <= 7'd1;
      ring_index <= {~in_tag[3], in_tag[2:0], 3'd1};
    end else if (in_valid) begin
      position <= position + 7'd1;
      ring_index <= ring_index + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_first) begin
      block_pair <= in_tag[2:0];
      block_initial <= !started[in_tag[2:0]];
    end
  end

  always @(posedge clk) begin
    if (reset || !locked)
      started <= 8'd0;
    else if (in_valid && in_first)
      started[in_tag[2:0]] <= 1'b1;
  end

  // WORD ASSEMBLY
  // The first block of pairs 1 to 7 after lock is block -1, whose samples
  // below 0 have ring index 64 + 8j and up. They are dropped, since no drain
  // read would ever release them.
  reg [31:0] low_half;
  reg [63:0] write_word;
  reg [7:0]  write_address;
  reg        write_macro;
  reg [2:0]  write_pair;
  reg        write_pending;

  wire [31:0] saturated = {saturate(in_imag), saturate(in_real)};
  wire        keep = in_valid && !in_first && position[6];

  always @(posedge clk) begin
    if (keep && !position[0])
      low_half <= saturated;
    if (keep && position[0]) begin
      write_word <= {saturated, low_half};
      write_address <= {block_pair[1:0], ring_index[6:1]};
      write_macro <= block_pair[2];
      write_pair <= block_pair;
    end
  end

  // Words are written in odd frame cycles only, one cycle after assembly at
  // the earliest. Drain reads come in even frame cycles. The first kept word
  // of pair 0 is written by cycle t_s + L + 67 and read in t_s + 746, so the
  // path L from the window read to this input may take up to 678 cycles.
  wire write_now = write_pending && frame_odd;

  always @(posedge clk) begin
    if (reset || flush)
      write_pending <= 1'b0;
    else if (keep && position[0])
      write_pending <= !(block_initial && ring_index[6]);
    else if (write_now)
      write_pending <= 1'b0;
  end

  // MACRO ACCESS
  wire       read_now = drain_valid && !drain_channel[0];
  wire       read_macro = drain_channel[3];
  wire [7:0] read_address = {drain_channel[2:1], drain_index[6:1]};

  wire        ram0_write = write_now && !write_macro;
  wire        ram1_write = write_now && write_macro;
  wire        ram0_enable = ram0_write || read_now && !read_macro;
  wire        ram1_enable = ram1_write || read_now && read_macro;
  wire [63:0] ram0_read_data;
  wire [63:0] ram1_read_data;

  fdc_sram_256x64 u_ram0 (
    .clk        (clk),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_write ? write_address : read_address),
    .write_data (write_word),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (ram0_read_data)
  );

  fdc_sram_256x64 u_ram1 (
    .clk        (clk),
    .enable     (ram1_enable),
    .write      (ram1_write),
    .address    (ram1_write ? write_address : read_address),
    .write_data (write_word),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (ram1_read_data)
  );

  // DRAIN
  // The even channel takes its half of the word straight from the macro and
  // parks the odd channel's half, because a write may change the macro's read
  // data in the cycle between.
  reg        stage_valid;
  reg [3:0]  stage_channel;
  reg        stage_half;
  reg        stage_macro;
  reg [15:0] odd_sample;

  always @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= drain_valid;
    stage_channel <= drain_channel;
    stage_half <= drain_index[0];
    stage_macro <= drain_channel[3];
  end

  wire [63:0] stage_word = stage_macro ? ram1_read_data : ram0_read_data;
  wire [31:0] stage_pair = stage_half ? stage_word[63:32] : stage_word[31:0];
  wire        send = stage_valid && drain_enable;

  always @(posedge clk) begin
    if (send && !stage_channel[0])
      odd_sample <= stage_pair[31:16];
  end

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_channel <= 4'd0;
      out_sample <= 16'd0;
    end else begin
      out_valid <= send;
      out_channel <= send ? stage_channel : 4'd0;
      out_sample <= !send ? 16'd0 : stage_channel[0] ? odd_sample : stage_pair[15:0];
    end
  end

  // OCCUPANCY
  // Both channels of a pair are written and read together, so one count per
  // pair serves. A sample counts from its write to the issue of its drain
  // read. Writes, reads and the report all run one cycle late.
  reg  [7:0] held [0:7];
  reg  [7:0] written;
  reg  [7:0] drained;
  reg        report_valid;
  reg  [2:0] report_pair;

  always @(posedge clk) begin
    if (reset || !locked) begin
      written <= 8'd0;
      drained <= 8'd0;
      report_valid <= 1'b0;
    end else begin
      written <= write_now ? 8'd1 << write_pair : 8'd0;
      drained <= read_now ? 8'd1 << drain_channel[3:1] : 8'd0;
      report_valid <= write_now;
    end
    report_pair <= write_pair;
  end

  integer j;
  always @(posedge clk) begin
    for (j = 0; j < 8; j = j + 1) begin
      if (reset || !locked)
        held[j] <= 8'd0;
      else if (written[j])
        held[j] <= held[j] + (drained[j] ? 8'd1 : 8'd2);
      else if (drained[j])
        held[j] <= held[j] - 8'd1;
    end
  end

  wire [7:0] report_held = held[report_pair];

  always @(posedge clk) begin
    if (reset || !locked) begin
      occupancy <= 8'd0;
      overflow <= 1'b0;
    end else begin
      occupancy <= report_valid ? report_held + 8'd2 : 8'd0;
      overflow <= report_valid && report_held > 8'd126;
    end
  end

endmodule
