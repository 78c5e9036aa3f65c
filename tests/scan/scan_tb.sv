`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int WALK = LONGEST + 32;           // cycles of the walking one, then random bits
  localparam int CYCLES = WALK + 2 * LONGEST + 32;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg  [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // DESIGN IN SHIFT MODE
  // Both clocks run in phase at 10 ns, the resets are off, and every functional input is held low.
  fdc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'b0),
    .in_channel  (4'd0),
    .in_sample   (16'd0),
    .out_valid   (),
    .out_channel (),
    .out_sample  (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // PATTERN
  // A one at a cycle of its own for each chain, then a random word that differs from chain to chain.
  bit stream [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] lfsr;
      lfsr = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK) begin
          stream[chain][cycle] = (cycle == chain);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][cycle] = lfsr[0];
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // The input changes on the falling edge, and the output is read there just before it, so after
  // n rising edges a chain of length L shows the bit driven at cycle n - L.
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int failed;
    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $display("chain %0d: FAIL, %0d of %0d bits wrong, the first at cycle %0d",
                 chain, errors[chain], CYCLES - CHAIN_LENGTH[chain], first_error[chain]);
      end
    end
    $display("scan shift: %0d cycles, %0d chains of %0d to %0d flops", CYCLES, CHAINS, CHAIN_LENGTH.min()[0],
             LONGEST);
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
