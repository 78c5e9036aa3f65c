module tb_fft;

  parameter int INVERSE = 0;

  localparam int WIDTH = (INVERSE != 0) ? 25 : 17;

  // DUT
  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             flush = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_first = 1'b0;
  logic [WIDTH-1:0] in_real = '0;
  logic [WIDTH-1:0] in_imag = '0;
  wire              out_valid;
  wire              out_first;
  wire  [6:0]       out_position;
  wire  [WIDTH-1:0] out_real;
  wire  [WIDTH-1:0] out_imag;

  if (INVERSE != 0) begin : gen_unit
    fdc_fft_inverse u_dut (
      .clk, .reset, .flush, .in_valid, .in_first, .in_real, .in_imag,
      .out_valid, .out_first, .out_position, .out_real, .out_imag
    );
  end else begin : gen_unit
    fdc_fft_forward u_dut (
      .clk, .reset, .flush, .in_valid, .in_first, .in_real, .in_imag,
      .out_valid, .out_first, .out_position, .out_real, .out_imag
    );
  end

  always #1 clk = ~clk;

  // EXPECTED OUTPUTS
  typedef struct {
    int               transform;
    int               input_cycle;
    int               position;
    logic [WIDTH-1:0] real_part;
    logic [WIDTH-1:0] imag_part;
  } expected_t;

  expected_t expected[$];
  int        transform_errors[int];
  int        transform_checked[int];
  int        unexpected_outputs = 0;
  int        latency;
  int        last_drop = -1;

  task automatic load_expected(input string path);
    int handle;
    expected_t entry;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%d %d %d %h %h\n", entry.transform, entry.input_cycle, entry.position,
                   entry.real_part, entry.imag_part) == 5) begin
      expected.push_back(entry);
      transform_errors[entry.transform] = 0;
      transform_checked[entry.transform] = 0;
    end
    $fclose(handle);
  endtask

  // COMPARE ONE CYCLE
  // A flush or reset in a cycle drops every output due after it whose input came before it.
  task automatic check_cycle(input int cycle);
    expected_t entry;
    bit due;
    due = 0;
    while (expected.size() > 0 && expected[0].input_cycle + latency < cycle) begin
      entry = expected.pop_front();
      if (last_drop < entry.input_cycle) begin
        $display("transform %0d position %0d never appeared", entry.transform, entry.position);
        transform_errors[entry.transform]++;
      end
    end
    if (expected.size() > 0 && expected[0].input_cycle + latency == cycle) begin
      entry = expected.pop_front();
      due = (last_drop < entry.input_cycle);
    end
    if (due) begin
      transform_checked[entry.transform]++;
      if (out_valid !== 1'b1 || out_position !== entry.position[6:0] || out_first !== (entry.position == 0) ||
          out_real !== entry.real_part || out_imag !== entry.imag_part) begin
        if (transform_errors[entry.transform] < 4)
          $display("cycle %0d transform %0d position %0d: got valid %0d first %0d position %0d %h %h, expected %h %h",
                   cycle, entry.transform, entry.position, out_valid, out_first, out_position,
                   out_real, out_imag, entry.real_part, entry.imag_part);
        transform_errors[entry.transform]++;
      end
    end else if (out_valid !== 1'b0 || out_first !== 1'b0) begin
      if (unexpected_outputs < 4)
        $display("cycle %0d: output position %0d with nothing due", cycle, out_position);
      unexpected_outputs++;
    end
  endtask

  // STIMULUS
  initial begin
    string folder;
    string prefix;
    int stimulus;
    int cycle;
    int values[4];
    logic [WIDTH-1:0] data_real;
    logic [WIDTH-1:0] data_imag;
    int passed;
    int failed;
    int partial;
    int dropped;

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    prefix = (INVERSE != 0) ? "inverse" : "forward";
    latency = gen_unit.u_dut.LATENCY;
    load_expected({folder, "/", prefix, "_expected.txt"});
    stimulus = $fopen({folder, "/", prefix, "_stimulus.txt"}, "r");
    if (stimulus == 0) $fatal(1, "cannot open stimulus");

    cycle = 0;
    @(negedge clk);
    while ($fscanf(stimulus, "%d %d %d %d %h %h\n", values[0], values[1], values[2], values[3],
                   data_real, data_imag) == 6) begin
      check_cycle(cycle);
      reset = values[0][0];
      flush = values[1][0];
      in_valid = values[2][0];
      in_first = values[3][0];
      in_real = data_real;
      in_imag = data_imag;
      if (reset || flush) last_drop = cycle;
      @(negedge clk);
      cycle++;
    end
    $fclose(stimulus);

    // drain
    in_valid = 1'b0;
    in_first = 1'b0;
    flush = 1'b0;
    reset = 1'b0;
    repeat (latency + 4) begin
      check_cycle(cycle);
      @(negedge clk);
      cycle++;
    end

    passed = 0;
    failed = 0;
    partial = 0;
    dropped = 0;
    foreach (transform_errors[number]) begin
      if (transform_errors[number] != 0)
        failed++;
      else if (transform_checked[number] == 128)
        passed++;
      else if (transform_checked[number] > 0)
        partial++;
      else
        dropped++;
    end
    if (unexpected_outputs != 0) failed++;
    $display("%s: LATENCY %0d, %0d transforms whole, %0d cut short and %0d dropped by a flush or reset, %0d unexpected outputs",
             prefix, latency, passed, partial, dropped, unexpected_outputs);
    $display("%s: %0d passed, %0d failed", prefix, passed + partial, failed);
    $finish;
  end

endmodule
