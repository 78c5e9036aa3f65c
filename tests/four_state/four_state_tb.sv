`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.357;      // 0.714 ns core clock
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 50.0;          // the least reset the interface allows
  localparam int IDLE_CYCLES = 300;         // pclk cycles after release before the reads
  localparam int LAST_REGISTER = 'h02C;
  localparam int REPORTED = 10;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         pclk = 1'b0;
  reg         presetn = 1'b0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg  [11:0] apb_paddr = '0;
  wire        out_valid;
  wire [3:0]  out_channel;
  wire [15:0] out_sample;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  fdc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_channel  (4'd0),
    .in_sample   (16'd0),
    .out_valid   (out_valid),
    .out_channel (out_channel),
    .out_sample  (out_sample),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // pclk starts a quarter period late, so that its edges do not meet the core clock's at the start.
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_HALF_NS / 2.0);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // OUTPUTS AT EVERY EDGE
  bit checking = 1'b0;
  int edges = 0;
  int unknown_edges = 0;

  wire [73:0] outputs = {out_valid, out_channel, out_sample, apb_pready, apb_pslverr, apb_prdata, scan_out};

  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin
    if (checking) begin
      edges++;
      if ($isunknown(outputs)) begin
        if (unknown_edges < REPORTED)
          $display("%t: unknown output: out_valid %b out_channel %b out_sample %b apb_pready %b apb_pslverr %b apb_prdata %h scan_out %h",
                   $realtime, out_valid, out_channel, out_sample, apb_pready, apb_pslverr, apb_prdata, scan_out);
        unknown_edges++;
      end
    end
  end

  // APB READ
  // Inputs change on the falling edge, and the response is taken there while PREADY is high.
  int unknown_reads = 0;

  task automatic read_register(input [11:0] address);
    int waited = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (apb_pready !== 1'b1) begin
      $display("read 0x%03h: no PREADY after %0d cycles (%b)", address, waited, apb_pready);
      unknown_reads++;
    end else if ($isunknown({apb_prdata, apb_pslverr})) begin
      $display("read 0x%03h: PRDATA %h PSLVERR %b", address, apb_prdata, apb_pslverr);
      unknown_reads++;
    end else begin
      $display("read 0x%03h: %h%s", address, apb_prdata, apb_pslverr ? " PSLVERR" : "");
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 12);
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge pclk);
    for (int address = 0; address <= LAST_REGISTER; address += 4)
      read_register(address);
    repeat (20) @(posedge pclk);

    $display("four-state: %0d clock edges after reset, %0d with an unknown output; %0d of %0d reads unknown",
             edges, unknown_edges, unknown_reads, LAST_REGISTER / 4 + 1);
    if (unknown_edges != 0 || unknown_reads != 0) begin
      $display("four-state: FAIL");
      $error("unknown outputs after reset");
    end else begin
      $display("four-state: PASS");
    end
    $finish;
  end

endmodule
