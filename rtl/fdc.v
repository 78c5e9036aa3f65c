// Long-tail flux distortion corrector for 16 flux lines.
`include "fdc_partitions.vh"

module fdc #(
  parameter integer PARTITIONS = `FDC_PARTITIONS
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [3:0]  in_channel,
  input  wire [15:0] in_sample,
  output wire        out_valid,
  output wire [3:0]  out_channel,
  output wire [15:0] out_sample,

  input  wire        pclk,
  input  wire        presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  input  wire [2:0]  apb_pprot,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [15:0] scan_in,            // stitched after placement
  output wire [15:0] scan_out
);

  localparam integer LANE_LATENCY = 5;   // LATENCY of fdc_mac_lane

  // RESETS
  wire core_reset;
  wire apb_reset;

  fdc_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  fdc_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset)
  );

  assign scan_out = 16'd0;

  // INPUT REGISTER
  reg        input_valid;
  reg [3:0]  input_channel;
  reg [15:0] input_sample;

  always @(posedge clk) begin
    if (core_reset)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
    input_channel <= in_channel;
    input_sample <= in_sample;
  end

  // SCHEDULE
  wire        enable;
  wire        swap_request;
  wire        status_locked;
  wire        status_sweep;
  wire        status_swap_pending;
  wire        status_active_set;
  wire        event_sync_error;
  wire        event_empty;
  wire        event_relock;
  wire        event_swap_ignored;
  wire        flush;
  wire        sweep_active;
  wire        sweep_kernels;
  wire [7:0]  sweep_address;
  wire        sample_valid;
  wire [3:0]  sample_channel;
  wire [6:0]  sample_index;
  wire [15:0] sample_data;
  wire        slot_start;
  wire [4:0]  slot_tag;
  wire        frame_odd;
  wire        drain_valid;
  wire [3:0]  drain_channel;
  wire [6:0]  drain_index;
  wire        drain_enable;

  fdc_schedule #(
    .PARTITIONS (PARTITIONS)
  ) u_schedule (
    .clk                 (clk),
    .reset               (core_reset),
    .enable              (enable),
    .swap_request        (swap_request),
    .in_valid            (input_valid),
    .in_channel          (input_channel),
    .in_sample           (input_sample),
    .status_locked       (status_locked),
    .status_sweep        (status_sweep),
    .status_swap_pending (status_swap_pending),
    .status_active_set   (status_active_set),
    .event_sync_error    (event_sync_error),
    .event_empty         (event_empty),
    .event_relock        (event_relock),
    .event_swap_ignored  (event_swap_ignored),
    .flush               (flush),
    .sweep_active        (sweep_active),
    .sweep_kernels       (sweep_kernels),
    .sweep_address       (sweep_address),
    .sample_valid        (sample_valid),
    .sample_channel      (sample_channel),
    .sample_index        (sample_index),
    .sample_data         (sample_data),
    .slot_start          (slot_start),
    .slot_tag            (slot_tag),
    .frame_odd           (frame_odd),
    .drain_valid         (drain_valid),
    .drain_channel       (drain_channel),
    .drain_index         (drain_index),
    .drain_enable        (drain_enable)
  );

  // CONTROL AND STATUS REGISTERS
  wire        window_overflow;
  wire        output_overflow;
  wire [7:0]  window_occupancy;
  wire [7:0]  output_occupancy;
  wire        load_request;
  wire        load_write;
  wire [2:0]  load_lane;
  wire        load_set;
  wire [7:0]  load_word;
  wire [1:0]  load_quarter;
  wire [31:0] load_data;
  wire [31:0] load_read_data;
  wire        load_done;

  fdc_csr #(
    .PARTITIONS (PARTITIONS)
  ) u_csr (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_pprot             (apb_pprot),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .enable                (enable),
    .swap_request          (swap_request),
    .status_locked         (status_locked),
    .status_sweep          (status_sweep),
    .status_swap_pending   (status_swap_pending),
    .status_active_set     (status_active_set),
    .event_sync_error      (event_sync_error),
    .event_empty           (event_empty),
    .event_relock          (event_relock),
    .event_swap_ignored    (event_swap_ignored),
    .event_window_overflow (window_overflow),
    .event_output_overflow (output_overflow),
    .window_occupancy      (window_occupancy),
    .output_occupancy      (output_occupancy),
    .load_request          (load_request),
    .load_write            (load_write),
    .load_lane             (load_lane),
    .load_set              (load_set),
    .load_word             (load_word),
    .load_quarter          (load_quarter),
    .load_data             (load_data),
    .load_read_data        (load_read_data),
    .load_done             (load_done)
  );

  // INPUT WINDOW
  wire        window_valid;
  wire        window_first;
  wire [4:0]  window_tag;
  wire [16:0] window_real;
  wire [16:0] window_imag;

  fdc_input_window u_input_window (
    .clk            (clk),
    .reset          (core_reset),
`ifdef FDC_MACRO_GATES
    .scan_en        (scan_en),
`endif
    .flush          (flush),
    .locked         (status_locked),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_index   (sample_index),
    .sample_data    (sample_data),
    .slot_start     (slot_start),
    .slot_tag       (slot_tag),
    .out_valid      (window_valid),
    .out_first      (window_first),
    .out_tag        (window_tag),
    .out_real       (window_real),
    .out_imag       (window_imag),
    .occupancy      (window_occupancy),
    .overflow       (window_overflow)
  );

  // FORWARD TRANSFORM
  wire        forward_valid;
  wire        forward_first;
  wire [16:0] forward_real;
  wire [16:0] forward_imag;

  fdc_fft_forward u_fft_forward (
    .clk          (clk),
    .reset        (core_reset),
    .flush        (flush),
    .in_valid     (window_valid),
    .in_first     (window_first),
    .in_real      (window_real),
    .in_imag      (window_imag),
    .out_valid    (forward_valid),
    .out_first    (forward_first),
    .out_position (),
    .out_real     (forward_real),
    .out_imag     (forward_imag)
  );

  // The transforms carry no tag. Each block's tag waits in a small queue from
  // the transform's first input to its first output and is held over the block.
  reg  [4:0] forward_queue [0:3];
  reg  [1:0] forward_push;
  reg  [1:0] forward_pop;
  reg  [4:0] forward_held;
  wire [4:0] forward_tag = forward_first ? forward_queue[forward_pop] : forward_held;

  always @(posedge clk) begin
    if (core_reset || flush) begin
      forward_push <= 2'd0;
      forward_pop <= 2'd0;
    end else begin
      if (window_valid && window_first)
        forward_push <= forward_push + 2'd1;
      if (forward_first)
        forward_pop <= forward_pop + 2'd1;
    end
    if (window_valid && window_first)
      forward_queue[forward_push] <= window_tag;
    if (forward_first)
      forward_held <= forward_queue[forward_pop];
  end

  // SPLIT
  wire        split_valid;
  wire        split_first;
  wire [4:0]  split_tag;
  wire        split_odd;
  wire [5:0]  split_position;
  wire [5:0]  split_slot;
  wire [31:0] split_spectrum;

  fdc_split u_split (
    .clk          (clk),
    .reset        (core_reset),
    .flush        (flush),
    .in_valid     (forward_valid),
    .in_first     (forward_first),
    .in_tag       (forward_tag),
    .in_real      (forward_real),
    .in_imag      (forward_imag),
    .out_valid    (split_valid),
    .out_first    (split_first),
    .out_tag      (split_tag),
    .out_odd      (split_odd),
    .out_position (split_position),
    .out_slot     (split_slot),
    .out_spectrum (split_spectrum)
  );

  // PAST SPECTRA
  wire         history_valid;
  wire         history_first;
  wire [4:0]   history_tag;
  wire         history_odd;
  wire [5:0]   history_position;
  wire [5:0]   history_slot;
  wire [255:0] history_spectra;

  fdc_spectra_delay u_spectra_delay (
    .clk           (clk),
    .reset         (core_reset),
`ifdef FDC_MACRO_GATES
    .scan_en       (scan_en),
`endif
    .flush         (flush),
    .sweep         (sweep_active),
    .sweep_address (sweep_address),
    .in_valid      (split_valid),
    .in_first      (split_first),
    .in_tag        (split_tag),
    .in_odd        (split_odd),
    .in_position   (split_position),
    .in_slot       (split_slot),
    .in_spectrum   (split_spectrum),
    .out_valid     (history_valid),
    .out_first     (history_first),
    .out_tag       (history_tag),
    .out_odd       (history_odd),
    .out_position  (history_position),
    .out_slot      (history_slot),
    .out_spectra   (history_spectra)
  );

  // LANES
  wire [66*PARTITIONS-1:0] products;
  wire [31:0]              lane_read_data [0:7];
  wire [7:0]               lane_done;
  reg  [7:0]               lane_request;

  genvar p;
  generate
    for (p = 0; p < PARTITIONS; p = p + 1) begin : gen_lane
      fdc_mac_lane #(
        .LANE (p)
      ) u_lane (
        .clk            (clk),
        .reset          (core_reset),
`ifdef FDC_MACRO_GATES
        .scan_en        (scan_en),
`endif
        .in_valid       (history_valid),
        .in_tag         (history_tag),
        .in_odd         (history_odd),
        .in_position    (history_position),
        .in_spectrum    (history_spectra[32*p +: 32]),
        .out_product    (products[66*p +: 66]),
        .load_request   (lane_request[p]),
        .load_write     (load_write),
        .load_set       (load_set),
        .load_word      (load_word),
        .load_quarter   (load_quarter),
        .load_data      (load_data),
        .load_read_data (lane_read_data[p]),
        .load_done      (lane_done[p]),
        .sweep          (sweep_active),
        .sweep_kernels  (sweep_kernels),
        .sweep_address  (sweep_address)
      );
    end
    for (p = PARTITIONS; p < 8; p = p + 1) begin : gen_no_lane
      assign lane_read_data[p] = 32'd0;
      assign lane_done[p] = 1'b0;
    end
  endgenerate

  // KERNEL LOADER
  // The request is decoded into a register here and the answer is registered on
  // its way back, because the lanes sit far from the control unit. The loader
  // fields stay stable from one request to the next, so they need no copy.
  reg [31:0] loader_read_data;
  reg        loader_done;

  always @(posedge clk) begin
    if (core_reset) begin
      lane_request <= 8'd0;
      loader_done <= 1'b0;
    end else begin
      lane_request <= load_request ? (8'd1 << load_lane) : 8'd0;
      loader_done <= |lane_done;
    end
    loader_read_data <= lane_read_data[load_lane];
  end

  assign load_read_data = loader_read_data;
  assign load_done = loader_done;

  // BIN ADDER
  wire        sum_valid;
  wire        sum_first;
  wire [4:0]  sum_tag;
  wire        sum_odd;
  wire [5:0]  sum_slot;
  wire [47:0] sum_value;

  fdc_bin_adder #(
    .PARTITIONS   (PARTITIONS),
    .LANE_LATENCY (LANE_LATENCY)
  ) u_bin_adder (
    .clk         (clk),
    .reset       (core_reset),
    .flush       (flush),
    .in_valid    (history_valid),
    .in_first    (history_first),
    .in_tag      (history_tag),
    .in_odd      (history_odd),
    .in_slot     (history_slot),
    .in_products (products),
    .out_valid   (sum_valid),
    .out_first   (sum_first),
    .out_tag     (sum_tag),
    .out_odd     (sum_odd),
    .out_slot    (sum_slot),
    .out_sum     (sum_value)
  );

  // MERGE
  wire        merge_valid;
  wire        merge_first;
  wire [4:0]  merge_tag;
  wire [24:0] merge_real;
  wire [24:0] merge_imag;

  fdc_merge u_merge (
    .clk       (clk),
    .reset     (core_reset),
    .flush     (flush),
    .in_valid  (sum_valid),
    .in_first  (sum_first),
    .in_tag    (sum_tag),
    .in_odd    (sum_odd),
    .in_slot   (sum_slot),
    .in_sum    (sum_value),
    .out_valid (merge_valid),
    .out_first (merge_first),
    .out_tag   (merge_tag),
    .out_real  (merge_real),
    .out_imag  (merge_imag)
  );

  // INVERSE TRANSFORM
  wire        inverse_valid;
  wire        inverse_first;
  wire [24:0] inverse_real;
  wire [24:0] inverse_imag;

  fdc_fft_inverse u_fft_inverse (
    .clk          (clk),
    .reset        (core_reset),
    .flush        (flush),
    .in_valid     (merge_valid),
    .in_first     (merge_first),
    .in_real      (merge_real),
    .in_imag      (merge_imag),
    .out_valid    (inverse_valid),
    .out_first    (inverse_first),
    .out_position (),
    .out_real     (inverse_real),
    .out_imag     (inverse_imag)
  );

  reg  [4:0] inverse_queue [0:3];
  reg  [1:0] inverse_push;
  reg  [1:0] inverse_pop;
  reg  [4:0] inverse_held;
  wire [4:0] inverse_tag = inverse_first ? inverse_queue[inverse_pop] : inverse_held;

  always @(posedge clk) begin
    if (core_reset || flush) begin
      inverse_push <= 2'd0;
      inverse_pop <= 2'd0;
    end else begin
      if (merge_valid && merge_first)
        inverse_push <= inverse_push + 2'd1;
      if (inverse_first)
        inverse_pop <= inverse_pop + 2'd1;
    end
    if (merge_valid && merge_first)
      inverse_queue[inverse_push] <= merge_tag;
    if (inverse_first)
      inverse_held <= inverse_queue[inverse_pop];
  end

  // OUTPUT BUFFER
  fdc_output_buffer u_output_buffer (
    .clk           (clk),
    .reset         (core_reset),
`ifdef FDC_MACRO_GATES
    .scan_en       (scan_en),
`endif
    .flush         (flush),
    .locked        (status_locked),
    .frame_odd     (frame_odd),
    .in_valid      (inverse_valid),
    .in_first      (inverse_first),
    .in_tag        (inverse_tag),
    .in_real       (inverse_real),
    .in_imag       (inverse_imag),
    .drain_valid   (drain_valid),
    .drain_channel (drain_channel),
    .drain_index   (drain_index),
    .drain_enable  (drain_enable),
    .out_valid     (out_valid),
    .out_channel   (out_channel),
    .out_sample    (out_sample),
    .occupancy     (output_occupancy),
    .overflow      (output_overflow)
  );

endmodule
