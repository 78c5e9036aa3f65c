// Single-port 256x128 SRAM behind the project's own port names.
module fdc_sram_256x128 (
  input  wire             clk,
`ifdef FDC_MACRO_GATES
  input  wire             reset,
  input  wire             scan_en,
`endif
  input  wire             enable,      // read or write in this cycle
  input  wire             write,
  input  wire [7:0]       address,
  input  wire [127:0]     write_data,
  output wire [127:0]     read_data    // one cycle after the read
);

`ifdef FDC_MACRO_GATES
  wire macro_clock;

  fdc_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (macro_clock)
  );

`endif
  fakeram_256x128 u_macro (
`ifdef FDC_MACRO_GATES
    .clk     (macro_clock),
`else
    .clk     (clk),
`endif
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
