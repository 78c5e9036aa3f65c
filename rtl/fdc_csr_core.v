// Register bank and access sequencer of the corrector, on the core clock.
module fdc_csr_core #(
  parameter PARTITIONS = 6
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        request,            // synchronised
  input  wire [3:0]  request_index,
  input  wire        request_write,
  input  wire [31:0] request_data,
  output reg         acknowledge,
  output reg  [31:0] response_data,
  output reg         response_error,

  output reg         enable,
  output reg         swap_request,
  input  wire        status_locked,
  input  wire        status_sweep,
  input  wire        status_swap_pending,
  input  wire        status_active_set,
  input  wire        event_sync_error,
  input  wire        event_empty,
  input  wire        event_relock,
  input  wire        event_swap_ignored,
  input  wire        event_window_overflow,
  input  wire        event_output_overflow,
  input  wire [7:0]  window_occupancy,
  input  wire [7:0]  output_occupancy,

  output reg         load_request,
  output reg         load_write,
  output reg  [2:0]  load_lane,
  output reg         load_set,
  output reg  [7:0]  load_word,
  output reg  [1:0]  load_quarter,
  output reg  [31:0] load_data,
  input  wire [31:0] load_read_data,
  input  wire        load_done
);

  localparam INDEX_CTRL = 4'd0;
  localparam INDEX_COMMAND = 4'd1;
  localparam INDEX_STATUS = 4'd2;
  localparam INDEX_PARTITIONS = 4'd3;
  localparam INDEX_KERNEL_ADDRESS = 4'd4;
  localparam INDEX_KERNEL_DATA = 4'd5;
  localparam INDEX_SYNC_ERRORS = 4'd6;
  localparam INDEX_EMPTY_CYCLES = 4'd7;
  localparam INDEX_RELOCKS = 4'd8;
  localparam INDEX_SWAPS_IGNORED = 4'd9;
  localparam INDEX_WINDOW_HIGH_WATER = 4'd10;
  localparam INDEX_OUTPUT_HIGH_WATER = 4'd11;

  localparam [3:0] LANES = PARTITIONS[3:0];

  localparam STATE_IDLE = 2'd0;
  localparam STATE_ACCESS = 2'd1;
  localparam STATE_LOAD = 2'd2;
  localparam STATE_DONE = 2'd3;

  // INPUT STAGE
  reg       locked;
  reg       sweep;
  reg       swap_pending;
  reg       active_set;
  reg       sync_error_event;
  reg       empty_event;
  reg       relock_event;
  reg       swap_ignored_event;
  reg       window_overflow_event;
  reg       output_overflow_event;
  reg [7:0] window_level;
  reg [7:0] output_level;

  always @(posedge clk) begin
    if (core_reset) begin
      locked <= 1'b0;
      sweep <= 1'b0;
      swap_pending <= 1'b0;
      active_set <= 1'b0;
      sync_error_event <= 1'b0;
      empty_event <= 1'b0;
      relock_event <= 1'b0;
      swap_ignored_event <= 1'b0;
      window_overflow_event <= 1'b0;
      output_overflow_event <= 1'b0;
      window_level <= 8'd0;
      output_level <= 8'd0;
    end else begin
      locked <= status_locked;
      sweep <= status_sweep;
      swap_pending <= status_swap_pending;
      active_set <= status_active_set;
      sync_error_event <= event_sync_error;
      empty_event <= event_empty;
      relock_event <= event_relock;
      swap_ignored_event <= event_swap_ignored;
      window_overflow_event <= event_window_overflow;
      output_overflow_event <= event_output_overflow;
      window_level <= window_occupancy;
      output_level <= output_occupancy;
    end
  end

  // ACCESS CAPTURE
  reg  [1:0]  state;
  reg  [3:0]  access_index;
  reg         access_write;
  reg  [31:0] access_data;
  wire        capture = (state == STATE_IDLE) && request;
  wire        capture_clk;

  fdc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (core_reset) begin
      access_index <= 4'd0;
      access_write <= 1'b0;
      access_data <= 32'd0;
    end else begin
      access_index <= request_index;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // DECODE
  // A request already dropped by a reset of the APB side is not carried out.
  wire        perform = (state == STATE_ACCESS) && request;
  wire [15:0] selected = 16'd1 << access_index;
  wire [15:0] write_strobe = {16{perform && access_write}} & selected;

  reg  [12:0] kernel_address;
  wire [2:0]  lane = kernel_address[12:10];
  wire [3:0]  channel = kernel_address[9:6];
  wire [5:0]  bin = kernel_address[5:0];
  wire        lane_missing = {1'b0, lane} >= LANES;
  wire        kernel_access = access_index == INDEX_KERNEL_DATA;
  wire        kernel_refused = sweep || swap_pending || lane_missing;
  wire        issue = perform && kernel_access && !kernel_refused;

  // SEQUENCE
  always @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE:
          if (request)
            state <= STATE_ACCESS;
        STATE_ACCESS:
          if (!request)
            state <= STATE_IDLE;
          else if (issue)
            state <= STATE_LOAD;
          else begin
            state <= STATE_DONE;
            acknowledge <= 1'b1;
          end
        STATE_LOAD:
          if (load_done) begin
            state <= STATE_DONE;
            acknowledge <= 1'b1;
          end
        default:
          if (!request) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
      endcase
    end
  end

  // CONTROL AND STICKY FLAGS
  reg  [3:0] flags;                      // STATUS bits 7:4
  wire [3:0] flag_events = {swap_ignored_event, output_overflow_event, window_overflow_event, sync_error_event};

  always @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      swap_request <= 1'b0;
      flags <= 4'd0;
    end else begin
      if (write_strobe[INDEX_CTRL])
        enable <= access_data[0];
      swap_request <= write_strobe[INDEX_COMMAND] && access_data[0];
      flags <= flag_events | (flags & ~({4{write_strobe[INDEX_STATUS]}} & access_data[7:4]));
    end
  end

  // KERNEL ADDRESS
  wire address_load = write_strobe[INDEX_KERNEL_ADDRESS] || (issue && access_write);
  wire address_clk;

  fdc_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk) begin
    if (core_reset)
      kernel_address <= 13'd0;
    else if (write_strobe[INDEX_KERNEL_ADDRESS])
      kernel_address <= access_data[12:0];
    else
      kernel_address <= kernel_address + 13'd1;
  end

  // KERNEL LOADER
  function [5:0] slot_of_bin;
    input [5:0] value;
    begin
      case (value)
        0: slot_of_bin = 0;     1: slot_of_bin = 63;    2: slot_of_bin = 31;    3: slot_of_bin = 32;
        4: slot_of_bin = 15;    5: slot_of_bin = 47;    6: slot_of_bin = 16;    7: slot_of_bin = 48;
        8: slot_of_bin = 7;     9: slot_of_bin = 55;    10: slot_of_bin = 23;   11: slot_of_bin = 40;
        12: slot_of_bin = 8;    13: slot_of_bin = 39;   14: slot_of_bin = 24;   15: slot_of_bin = 56;
        16: slot_of_bin = 3;    17: slot_of_bin = 59;   18: slot_of_bin = 27;   19: slot_of_bin = 36;
        20: slot_of_bin = 11;   21: slot_of_bin = 43;   22: slot_of_bin = 20;   23: slot_of_bin = 52;
        24: slot_of_bin = 4;    25: slot_of_bin = 51;   26: slot_of_bin = 19;   27: slot_of_bin = 44;
        28: slot_of_bin = 12;   29: slot_of_bin = 35;   30: slot_of_bin = 28;   31: slot_of_bin = 60;
        32: slot_of_bin = 1;    33: slot_of_bin = 61;   34: slot_of_bin = 29;   35: slot_of_bin = 34;
        36: slot_of_bin = 13;   37: slot_of_bin = 45;   38: slot_of_bin = 18;   39: slot_of_bin = 50;
        40: slot_of_bin = 5;    41: slot_of_bin = 53;   42: slot_of_bin = 21;   43: slot_of_bin = 42;
        44: slot_of_bin = 10;   45: slot_of_bin = 37;   46: slot_of_bin = 26;   47: slot_of_bin = 58;
        48: slot_of_bin = 2;    49: slot_of_bin = 57;   50: slot_of_bin = 25;   51: slot_of_bin = 38;
        52: slot_of_bin = 9;    53: slot_of_bin = 41;   54: slot_of_bin = 22;   55: slot_of_bin = 54;
        56: slot_of_bin = 6;    57: slot_of_bin = 49;   58: slot_of_bin = 17;   59: slot_of_bin = 46;
        60: slot_of_bin = 14;   61: slot_of_bin = 33;   62: slot_of_bin = 30;   63: slot_of_bin = 62;
      endcase
    end
  endfunction

  wire [5:0] slot = slot_of_bin(bin);
  wire       loader_clk;

  fdc_clock_gate u_loader_gate (
    .clk       (clk),
    .enable    (issue),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (loader_clk)
  );

  always @(posedge loader_clk) begin
    if (core_reset) begin
      load_write <= 1'b0;
      load_lane <= 3'd0;
      load_set <= 1'b0;
      load_word <= 8'd0;
      load_quarter <= 2'd0;
      load_data <= 32'd0;
    end else begin
      load_write <= access_write;
      load_lane <= lane;
      load_set <= ~active_set;
      load_word <= {channel[3:1], slot[5:1]};
      load_quarter <= {slot[0], channel[0]};
      load_data <= access_data;
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      load_request <= 1'b0;
    else
      load_request <= issue;
  end

  // COUNTERS AND HIGH-WATER MARKS
  wire [15:0] sync_errors;
  wire [15:0] empty_cycles;
  wire [15:0] relocks;
  wire [15:0] swaps_ignored;
  wire [7:0]  window_high_water;
  wire [7:0]  output_high_water;

  fdc_csr_counter u_sync_errors (
    .clk (clk), .reset (core_reset), .scan_en (scan_en),
    .increment (sync_error_event), .clear (write_strobe[INDEX_SYNC_ERRORS]), .count (sync_errors)
  );

  fdc_csr_counter u_empty_cycles (
    .clk (clk), .reset (core_reset), .scan_en (scan_en),
    .increment (empty_event), .clear (write_strobe[INDEX_EMPTY_CYCLES]), .count (empty_cycles)
  );

  fdc_csr_counter u_relocks (
    .clk (clk), .reset (core_reset), .scan_en (scan_en),
    .increment (relock_event), .clear (write_strobe[INDEX_RELOCKS]), .count (relocks)
  );

  fdc_csr_counter u_swaps_ignored (
    .clk (clk), .reset (core_reset), .scan_en (scan_en),
    .increment (swap_ignored_event), .clear (write_strobe[INDEX_SWAPS_IGNORED]), .count (swaps_ignored)
  );

  fdc_csr_high_water u_window_high_water (
    .clk (clk), .reset (core_reset), .scan_en (scan_en),
    .level (window_level), .clear (write_strobe[INDEX_WINDOW_HIGH_WATER]), .mark (window_high_water)
  );

  fdc_csr_high_water u_output_high_water (
    .clk (clk), .reset (core_reset), .scan_en (scan_en),
    .level (output_level), .clear (write_strobe[INDEX_OUTPUT_HIGH_WATER]), .mark (output_high_water)
  );

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (access_index)
      INDEX_CTRL:              read_value = {31'd0, enable};
      INDEX_STATUS:            read_value = {24'd0, flags, active_set, swap_pending, sweep, locked};
      INDEX_PARTITIONS:        read_value = {28'd0, LANES};
      INDEX_KERNEL_ADDRESS:    read_value = {19'd0, kernel_address};
      INDEX_SYNC_ERRORS:       read_value = {16'd0, sync_errors};
      INDEX_EMPTY_CYCLES:      read_value = {16'd0, empty_cycles};
      INDEX_RELOCKS:           read_value = {16'd0, relocks};
      INDEX_SWAPS_IGNORED:     read_value = {16'd0, swaps_ignored};
      INDEX_WINDOW_HIGH_WATER: read_value = {24'd0, window_high_water};
      INDEX_OUTPUT_HIGH_WATER: read_value = {24'd0, output_high_water};
      default:                 read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // No reset here: the APB side may sample the response just as the core
  // enters reset, so it is held until the next access completes.
  always @(posedge clk) begin
    if (!core_reset) begin
      if (perform && !issue) begin
        response_data <= (access_write || kernel_access) ? 32'd0 : read_value;
        response_error <= kernel_access;
      end else if (state == STATE_LOAD && load_done) begin
        response_data <= access_write ? 32'd0 : load_read_data;
        response_error <= 1'b0;
      end
    end
  end

endmodule
