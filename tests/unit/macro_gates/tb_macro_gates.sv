`timescale 1ps/1ps

package macro_gates_stimulus;

  // The bench keeps its own xorshift generator, so a seed gives the same
  // sequence in every simulator.
  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'd1 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + next() % (high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Enable at a duty cycle that changes every 50 to 400 cycles
  class Duty;
    Random       random;
    int unsigned percent;
    int          left = 0;

    function new(Random random);
      this.random = random;
    endfunction

    function bit next();
      int unsigned duties [7] = '{0, 5, 25, 50, 75, 95, 100};
      if (left == 0) begin
        percent = duties[random.range(0, 6)];
        left = random.range(50, 400);
      end
      left--;
      return random.chance(percent);
    endfunction
  endclass

  // Pulses of random length, begun with a chance per thousand cycles
  class Stretch;
    Random       random;
    int unsigned per_mille;
    int unsigned shortest;
    int unsigned longest;
    int          left = 0;
    int          count = 0;

    function new(Random random, int unsigned per_mille, int unsigned shortest, int unsigned longest);
      this.random = random;
      this.per_mille = per_mille;
      this.shortest = shortest;
      this.longest = longest;
    endfunction

    function bit next();
      if (left == 0 && random.range(0, 999) < per_mille) begin
        left = random.range(shortest, longest);
        count++;
      end
      if (left == 0)
        return 1'b0;
      left--;
      return 1'b1;
    endfunction
  endclass

endpackage

module sram_bench #(
  parameter int    WIDTH = 128,
  parameter int    SALT = 1,
  parameter string NAME = "sram"
) (
  input  logic clk,
  output bit   done,
  output int   passed,
  output int   failed
);

  import macro_gates_stimulus::*;

  localparam int DETAILS = 5;            // mismatches printed per check

  // DEVICE AND REFERENCE
  logic             enable = 1'b0;
  logic             write = 1'b0;
  logic [7:0]       address = 8'd0;
  logic [WIDTH-1:0] write_data = '0;
  logic             reset = 1'b0;
  logic             scan_en = 1'b0;
  wire  [WIDTH-1:0] read_data;
  wire  [WIDTH-1:0] reference_data;
  wire              macro_clock;

  generate
    if (WIDTH == 64) begin : gen_macro
      fdc_sram_256x64 dut (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );

      fakeram_256x64 reference (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (reference_data)
      );
    end else if (WIDTH == 128) begin : gen_macro
      fdc_sram_256x128 dut (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );

      fakeram_256x128 reference (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (reference_data)
      );
    end else begin : gen_macro
      fdc_sram_256x256 dut (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );

      fakeram7_256x256 reference (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (reference_data)
      );
    end
  endgenerate

  assign macro_clock = gen_macro.dut.u_macro.clk;

  // MACRO CLOCK EDGES
  int edges = 0;

  always @(posedge macro_clock)
    edges++;

  // RESULTS
  function automatic void check(input bit condition, input string what);
    if (condition)
      passed++;
    else
      failed++;
    $display("%s %s %s", condition ? "PASS" : "FAIL", NAME, what);
  endfunction

  function automatic logic [WIDTH-1:0] random_word(Random random);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32)
      word[i +: 32] = random.next();
    return word;
  endfunction

  // SEQUENCE
  int unsigned seed = 1;
  int          cycles = 6000;
  int          edge_errors = 0;
  int          data_errors = 0;
  int          content_errors = 0;
  int          closed_cycles = 0;
  int          reset_only = 0;           // enable low, gate open by reset
  int          scan_only = 0;            // enable low, gate open by scan_en

  // Inputs change at the falling edge and are checked at the next one.
  initial begin
    Random            random;
    Duty              duty;
    Stretch           resets;
    Stretch           scans;
    bit               open;
    int               edges_before;
    logic [WIDTH-1:0] word;

    done = 1'b0;
    passed = 0;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random = new(seed * 32'h9E3779B9 + SALT);
    duty = new(random);
    resets = new(random, 4, 1, 6);
    scans = new(random, 3, 8, 64);

    for (int a = 0; a < 256; a++) begin
      word = random_word(random);
      gen_macro.dut.u_macro.mem[a] = word;
      gen_macro.reference.mem[a] = word;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      reset = (cycle < 3) | resets.next();
      scan_en = scans.next();
      enable = duty.next();
      write = random.chance(40);
      address = 8'(random.next());
      write_data = random_word(random);
      open = enable | reset | scan_en;
      edges_before = edges;

      @(negedge clk);

      if (edges - edges_before != int'(open)) begin
        if (edge_errors < DETAILS)
          $display("- %s cycle %0d: %0d macro clock edges with enable %b, reset %b, scan_en %b",
                   NAME, cycle, edges - edges_before, enable, reset, scan_en);
        edge_errors++;
      end

      if (read_data !== reference_data) begin
        if (data_errors < DETAILS)
          $display("- %s cycle %0d: read data %h, reference %h", NAME, cycle, read_data, reference_data);
        data_errors++;
      end

      if (!enable && !reset && !scan_en)
        closed_cycles++;
      if (!enable && reset && !scan_en)
        reset_only++;
      if (!enable && !reset && scan_en)
        scan_only++;
    end

    for (int a = 0; a < 256; a++) begin
      if (gen_macro.dut.u_macro.mem[a] !== gen_macro.reference.mem[a]) begin
        if (content_errors < DETAILS)
          $display("- %s word %0d: %h, reference %h", NAME, a, gen_macro.dut.u_macro.mem[a], gen_macro.reference.mem[a]);
        content_errors++;
      end
    end

    check(closed_cycles > 0 && reset_only > 0 && scan_only > 0,
          $sformatf("stimulus: %0d cycles, %0d closed, %0d reset pulses (%0d cycles with enable low), %0d scan stretches (%0d)",
                    cycles, closed_cycles, resets.count, reset_only, scans.count, scan_only));
    check(edge_errors == 0, $sformatf("macro clock edges, %0d cycles wrong", edge_errors));
    check(data_errors == 0, $sformatf("read data, %0d cycles wrong", data_errors));
    check(content_errors == 0, $sformatf("contents, %0d words wrong", content_errors));
    done = 1'b1;
  end

endmodule

module tb_macro_gates;

  localparam int CLK_HALF = 500;

  logic clk = 1'b0;

  initial forever #CLK_HALF clk = ~clk;

  // BENCHES
  bit done_128;
  bit done_256;
  bit done_64;
  int passed_128;
  int passed_256;
  int passed_64;
  int failed_128;
  int failed_256;
  int failed_64;

  sram_bench #(.WIDTH (128), .SALT (1), .NAME ("sram_256x128")) u_sram_256x128 (
    .clk    (clk),
    .done   (done_128),
    .passed (passed_128),
    .failed (failed_128)
  );

  sram_bench #(.WIDTH (256), .SALT (2), .NAME ("sram_256x256")) u_sram_256x256 (
    .clk    (clk),
    .done   (done_256),
    .passed (passed_256),
    .failed (failed_256)
  );

  sram_bench #(.WIDTH (64), .SALT (3), .NAME ("sram_256x64")) u_sram_256x64 (
    .clk    (clk),
    .done   (done_64),
    .passed (passed_64),
    .failed (failed_64)
  );

  // RESULT
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    wait (done_128 && done_256 && done_64);
    $display("%0d passed, %0d failed", passed_128 + passed_256 + passed_64,
             failed_128 + failed_256 + failed_64);
    $finish;
  end

endmodule
