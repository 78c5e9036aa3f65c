// Control and status registers of the corrector, with the APB crossing.
module fdc_csr #(
  parameter PARTITIONS = 6
) (
  input  wire        pclk,
  input  wire        apb_reset,
  input  wire        apb_psel,
  input  wire        apb_penable,        // not used
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  input  wire [2:0]  apb_pprot,          // not used
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  output wire        enable,
  output wire        swap_request,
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

  output wire        load_request,
  output wire        load_write,
  output wire [2:0]  load_lane,
  output wire        load_set,
  output wire [7:0]  load_word,
  output wire [1:0]  load_quarter,
  output wire [31:0] load_data,
  input  wire [31:0] load_read_data,
  input  wire        load_done
);

  // HANDSHAKE
  wire        request;
  wire        request_synced;
  wire [3:0]  request_index;
  wire        request_write;
  wire [31:0] request_data;
  wire        acknowledge;
  wire        acknowledge_synced;
  wire [31:0] response_data;
  wire        response_error;
  wire        core_reset_synced;

  // APB SIDE
  fdc_csr_apb u_apb (
    .pclk           (pclk),
    .apb_reset      (apb_reset),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge_synced),
    .response_data  (response_data),
    .response_error (response_error),
    .core_reset     (core_reset_synced)
  );

  // CROSSING
  // Only the three levels are synchronised. The held access and the response
  // stay stable while their request or acknowledge is up.
  fdc_sync u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (request),
    .data_out (request_synced)
  );

  fdc_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  fdc_sync u_core_reset_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (core_reset),
    .data_out (core_reset_synced)
  );

  // CORE SIDE
  fdc_csr_core #(
    .PARTITIONS (PARTITIONS)
  ) u_core (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .request               (request_synced),
    .request_index         (request_index),
    .request_write         (request_write),
    .request_data          (request_data),
    .acknowledge           (acknowledge),
    .response_data         (response_data),
    .response_error        (response_error),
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
    .event_window_overflow (event_window_overflow),
    .event_output_overflow (event_output_overflow),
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

endmodule
