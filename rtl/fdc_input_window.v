// Input window of the last 128 samples of every channel, read out pair by pair for the forward transform.
module fdc_input_window (
  input  wire        clk,
  input  wire        reset,
`ifdef FDC_MACRO_GATES
  input  wire        scan_en,
`endif
  input  wire        flush,
  input  wire        locked,

  input  wire        sweep_active,
  input  wire [7:0]  sweep_address,

  input  wire        sample_valid,
  input  wire [3:0]  sample_channel,
  input  wire [6:0]  sample_index,
  input  wire [15:0] sample_data,

  input  wire        slot_start,
  input  wire [4:0]  slot_tag,

  output reg         out_valid,
  output reg         out_first,
  output reg  [4:0]  out_tag,
  output reg  [16:0] out_real,
  output reg  [16:0] out_imag,

  output reg  [7:0]  occupancy,
  output reg         overflow
);

  localparam integer LATENCY = 3;  // slot_start to out_first

  // GATHER
  // Channels 4g to 4g + 2 wait here and go into the macro with channel 4g + 3.
  reg [47:0] gather;
  reg [63:0] write_word;
  reg [7:0]  write_address;
  reg        write_macro;
  reg        write_pending;

  always @(posedge clk) begin
    if (sample_valid) begin
      case (sample_channel[1:0])
        2'd0: gather[15:0] <= sample_data;
        2'd1: gather[31:16] <= sample_data;
        2'd2: gather[47:32] <= sample_data;
        default: ;
      endcase
    end
    if (sample_valid && sample_channel[1:0] == 2'd3) begin
      write_word <= {sample_data, gather};
      write_address <= {sample_channel[3:2], sample_index[6:1]};
      write_macro <= sample_index[0];
    end
  end

  // READ SEQUENCE
  // Position p of pair j's block b is sample 8j + 64b - 64 + p, always even at
  // p = 0, so macro 0 is read in even cycles from T0 and macro 1 in odd ones.
  reg       read_active;
  reg       read_first;
  reg [6:0] read_position;
  reg [6:0] read_sample;                 // sample index modulo 128
  reg [4:0] read_tag;

  always @(posedge clk) begin
    if (reset || flush) begin
      read_active <= 1'b0;
      read_first <= 1'b0;
      read_position <= 7'd0;
      read_sample <= 7'd0;
      read_tag <= 5'd0;
    end else if (slot_start) begin
      read_active <= 1'b1;
      read_first <= 1'b1;
      read_position <= 7'd0;
      read_sample <= {~slot_tag[3], slot_tag[2:0], 3'd0};
      read_tag <= slot_tag;
    end else begin
      if (read_position == 7'd127)
        read_active <= 1'b0;
      read_first <= 1'b0;
      read_position <= read_position + 7'd1;
      read_sample <= read_sample + 7'd1;
    end
  end

  // MACRO ACCESS
  // Sample n of group g is complete in write_word in cycle 16n + 4g + 6 and
  // is written then if n is odd, or one cycle later if n is even, when macro 0
  // is free. The newest sample of pair 7 (n = 64b + 119, g = 3) is thus written
  // in cycle 1024b + 1922 and read at position 127 in cycle 1024b + 1923. A
  // sample is overwritten at least 131 cycles after its last read.
  wire       read_macro = read_sample[0];
  wire [7:0] read_address = {read_tag[2:1], read_sample[6:1]};
  wire       write_blocked = read_active && (read_macro == write_macro);
  wire       write_now = write_pending && !write_blocked;

  always @(posedge clk) begin
    if (reset || flush)
      write_pending <= 1'b0;
    else if (sample_valid && sample_channel[1:0] == 2'd3)
      write_pending <= 1'b1;
    else if (write_now)
      write_pending <= 1'b0;
  end

  wire [63:0] ram0_read_data;
  wire [63:0] ram1_read_data;
  reg         ram0_enable, ram0_write, ram1_enable, ram1_write;
  reg  [7:0]  ram0_address, ram1_address;
  reg  [63:0] ram0_write_data, ram1_write_data;

  always @(*) begin
    if (sweep_active) begin
      ram0_enable = 1'b1;
      ram0_write = 1'b1;
      ram0_address = sweep_address;
      ram0_write_data = 64'd0;
      ram1_enable = 1'b1;
      ram1_write = 1'b1;
      ram1_address = sweep_address;
      ram1_write_data = 64'd0;
    end else begin
      ram0_write = write_now && !write_macro;
      ram0_enable = ram0_write || read_active && !read_macro;
      ram0_address = ram0_write ? write_address : read_address;
      ram0_write_data = write_word;
      ram1_write = write_now && write_macro;
      ram1_enable = ram1_write || read_active && read_macro;
      ram1_address = ram1_write ? write_address : read_address;
      ram1_write_data = write_word;
    end
  end

  fdc_sram_256x64 u_ram0 (
    .clk        (clk),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_write_data),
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
    .address    (ram1_address),
    .write_data (ram1_write_data),
`ifdef FDC_MACRO_GATES
    .reset      (reset),
    .scan_en    (scan_en),
`endif
    .read_data  (ram1_read_data)
  );

  // READ DATA
  reg       data_valid;
  reg       data_first;
  reg       data_macro;
  reg       data_older;                  // position 0 to 63, the sample's last read
  reg [4:0] data_tag;

  always @(posedge clk) begin
    if (reset || flush) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
    end else begin
      data_valid <= read_active;
      data_first <= read_active && read_first;
    end
    data_macro <= read_macro;
    data_older <= !read_position[6];
    data_tag <= read_tag;
  end

  wire [63:0] data_word = data_macro ? ram1_read_data : ram0_read_data;
  wire [31:0] data_pair = data_tag[0] ? data_word[63:32] : data_word[31:0];

  always @(posedge clk) begin
    if (reset || flush) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_tag <= 5'd0;
      out_real <= 17'd0;
      out_imag <= 17'd0;
    end else begin
      out_valid <= data_valid;
      out_first <= data_first;
      if (data_valid) begin
        out_tag <= data_tag;
        out_real <= {data_pair[15], data_pair[15:0]};
        out_imag <= {data_pair[31], data_pair[31:16]};
      end
    end
  end

  // OCCUPANCY
  // One count per pair follows the even channel. It counts samples from the
  // cycle after they are at the port to the cycle that issues their last read
  // (position 0 to 63). The samples before T0 are the cleared window, 64 for
  // pair 0 and 128 - 8j for pair j, whose first slot is block -1. Arrivals,
  // releases and the report all run one cycle late, which keeps the counts exact.
  reg  [7:0] held [0:7];
  reg  [7:0] arrived;
  reg  [7:0] released;
  reg        report_valid;
  reg        report_even;
  reg  [2:0] report_pair;

  wire [2:0] sample_pair = sample_channel[3:1];
  wire       sample_even = sample_valid && !sample_channel[0];
  wire       read_done = data_valid && data_older;

  always @(posedge clk) begin
    if (reset || !locked) begin
      arrived <= 8'd0;
      released <= 8'd0;
      report_valid <= 1'b0;
    end else begin
      arrived <= sample_even ? 8'd1 << sample_pair : 8'd0;
      released <= read_done ? 8'd1 << data_tag[2:0] : 8'd0;
      report_valid <= sample_valid;
    end
    report_even <= !sample_channel[0];
    report_pair <= sample_pair;
  end

  integer j;
  always @(posedge clk) begin
    for (j = 0; j < 8; j = j + 1) begin
      if (reset || !locked)
        held[j] <= (j == 0) ? 8'd64 : 8'd128 - 8'd8 * j[7:0];
      else if (arrived[j] && !released[j])
        held[j] <= held[j] + 8'd1;
      else if (released[j] && !arrived[j])
        held[j] <= held[j] - 8'd1;
    end
  end

  wire [7:0] report_held = held[report_pair];

  always @(posedge clk) begin
    if (reset || !locked) begin
      occupancy <= 8'd0;
      overflow <= 1'b0;
    end else begin
      occupancy <= report_valid ? report_held + {7'd0, report_even} : 8'd0;
      overflow <= report_valid && report_even && report_held[7];
    end
  end

endmodule
