`timescale 1ns / 1ps

module tb_spectral #(
  parameter integer PARTITIONS = 6
);

  localparam integer MAX_BLOCKS = 128;
  localparam integer IMAGE_WORDS = PARTITIONS * 1024;
  localparam integer ZERO_IMAGE = 3;
  localparam integer REPORT_LIMIT = 10;

  // CLOCK AND CONTROL
  logic clk = 1'b0;
  always #0.357 clk = ~clk;

  logic reset = 1'b1;
  logic flush = 1'b0;
  logic sweep = 1'b0;
  logic sweep_kernels = 1'b0;
  logic [7:0] sweep_address = 8'd0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // STREAMS
  logic        fft_valid = 1'b0;
  logic        fft_first = 1'b0;
  logic [4:0]  fft_tag = 5'd0;
  logic [16:0] fft_real = 17'd0;
  logic [16:0] fft_imag = 17'd0;

  logic        split_valid;
  logic        split_first;
  logic [4:0]  split_tag;
  logic        split_odd;
  logic [5:0]  split_position;
  logic [5:0]  split_slot;
  logic [31:0] split_spectrum;

  logic         spectra_valid;
  logic         spectra_first;
  logic [4:0]   spectra_tag;
  logic         spectra_odd;
  logic [5:0]   spectra_position;
  logic [5:0]   spectra_slot;
  logic [255:0] spectra;

  logic [66*PARTITIONS-1:0] products;

  logic        sum_valid;
  logic        sum_first;
  logic [4:0]  sum_tag;
  logic        sum_odd;
  logic [5:0]  sum_slot;
  logic [47:0] sum;

  logic        merge_valid;
  logic        merge_first;
  logic [4:0]  merge_tag;
  logic [24:0] merge_real;
  logic [24:0] merge_imag;

  // LOADER PORTS
  logic        load_request = 1'b0;
  logic        load_write = 1'b0;
  logic        load_set = 1'b0;
  logic [7:0]  load_word = 8'd0;
  logic [1:0]  load_quarter = 2'd0;
  logic [31:0] load_data [PARTITIONS];
  logic [31:0] load_read_data [PARTITIONS];
  logic [PARTITIONS-1:0] load_done;

  // UNITS
  fdc_split u_split (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush),
    .in_valid     (fft_valid),
    .in_first     (fft_first),
    .in_tag       (fft_tag),
    .in_real      (fft_real),
    .in_imag      (fft_imag),
    .out_valid    (split_valid),
    .out_first    (split_first),
    .out_tag      (split_tag),
    .out_odd      (split_odd),
    .out_position (split_position),
    .out_slot     (split_slot),
    .out_spectrum (split_spectrum)
  );

  fdc_spectra_delay u_spectra_delay (
    .clk           (clk),
    .reset         (reset),
    .flush         (flush),
    .sweep         (sweep),
    .sweep_address (sweep_address),
    .in_valid      (split_valid),
    .in_first      (split_first),
    .in_tag        (split_tag),
    .in_odd        (split_odd),
    .in_position   (split_position),
    .in_slot       (split_slot),
    .in_spectrum   (split_spectrum),
    .out_valid     (spectra_valid),
    .out_first     (spectra_first),
    .out_tag       (spectra_tag),
    .out_odd       (spectra_odd),
    .out_position  (spectra_position),
    .out_slot      (spectra_slot),
    .out_spectra   (spectra)
  );

  genvar p;
  generate
    for (p = 0; p < PARTITIONS; p = p + 1) begin : gen_lane
      fdc_mac_lane #(
        .LANE (p)
      ) u_lane (
        .clk            (clk),
        .reset          (reset),
        .in_valid       (spectra_valid),
        .in_tag         (spectra_tag),
        .in_odd         (spectra_odd),
        .in_position    (spectra_position),
        .in_spectrum    (spectra[32 * p +: 32]),
        .out_product    (products[66 * p +: 66]),
        .load_request   (load_request),
        .load_write     (load_write),
        .load_set       (load_set),
        .load_word      (load_word),
        .load_quarter   (load_quarter),
        .load_data      (load_data[p]),
        .load_read_data (load_read_data[p]),
        .load_done      (load_done[p]),
        .sweep          (sweep),
        .sweep_kernels  (sweep_kernels),
        .sweep_address  (sweep_address)
      );
    end
  endgenerate

  fdc_bin_adder #(
    .PARTITIONS (PARTITIONS)
  ) u_bin_adder (
    .clk         (clk),
    .reset       (reset),
    .flush       (flush),
    .in_valid    (spectra_valid),
    .in_first    (spectra_first),
    .in_tag      (spectra_tag),
    .in_odd      (spectra_odd),
    .in_slot     (spectra_slot),
    .in_products (products),
    .out_valid   (sum_valid),
    .out_first   (sum_first),
    .out_tag     (sum_tag),
    .out_odd     (sum_odd),
    .out_slot    (sum_slot),
    .out_sum     (sum)
  );

  fdc_merge u_merge (
    .clk       (clk),
    .reset     (reset),
    .flush     (flush),
    .in_valid  (sum_valid),
    .in_first  (sum_first),
    .in_tag    (sum_tag),
    .in_odd    (sum_odd),
    .in_slot   (sum_slot),
    .in_sum    (sum),
    .out_valid (merge_valid),
    .out_first (merge_first),
    .out_tag   (merge_tag),
    .out_real  (merge_real),
    .out_imag  (merge_imag)
  );

  // VECTORS
  logic [8:0]  tag_memory [0:MAX_BLOCKS-1];
  logic [33:0] input_memory [0:128*MAX_BLOCKS-1];
  logic [44:0] split_memory [0:128*MAX_BLOCKS-1];
  logic [54:0] sum_memory [0:128*MAX_BLOCKS-1];
  logic [49:0] merge_memory [0:128*MAX_BLOCKS-1];
  logic [31:0] kernel0 [0:IMAGE_WORDS-1];
  logic [31:0] kernel1 [0:IMAGE_WORDS-1];
  logic [31:0] kernel2 [0:IMAGE_WORDS-1];
  logic [31:0] plan [0:2];
  integer first_blocks;                  // complete blocks of segment 1, then one flushed block
  integer total_blocks;
  integer second_load_block;
  string  directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "no +vectors=DIRECTORY");
    $readmemh({directory, "/tags.hex"}, tag_memory);
    $readmemh({directory, "/input.hex"}, input_memory);
    $readmemh({directory, "/split.hex"}, split_memory);
    $readmemh({directory, "/sum.hex"}, sum_memory);
    $readmemh({directory, "/merge.hex"}, merge_memory);
    $readmemh({directory, "/kernel0.hex"}, kernel0);
    $readmemh({directory, "/kernel1.hex"}, kernel1);
    $readmemh({directory, "/kernel2.hex"}, kernel2);
    $readmemh({directory, "/plan.hex"}, plan);
    first_blocks = plan[0];
    total_blocks = plan[1];
    second_load_block = plan[2];
  end

  function automatic logic [31:0] kernel_word(input integer image, input integer lane, input integer index);
    case (image)
      0: return kernel0[lane * 1024 + index];
      1: return kernel1[lane * 1024 + index];
      2: return kernel2[lane * 1024 + index];
      default: return 32'd0;
    endcase
  endfunction

  // RESULTS
  integer passed = 0;
  integer failed = 0;
  integer stream_checks [4];
  integer stream_failures [4];
  string  stream_name [4] = '{"split", "spectra", "bin sum", "merge"};

  initial begin
    for (int s = 0; s < 4; s++) begin
      stream_checks[s] = 0;
      stream_failures[s] = 0;
    end
  end

  function automatic void record(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // STREAM DRIVER
  integer blocks_fed = 0;

  task automatic feed_blocks(input integer first_index, input integer end_index, input integer last_length);
    for (int b = first_index; b < end_index; b++) begin
      int length = (b == end_index - 1) ? last_length : 128;
      for (int position = 0; position < length; position++) begin
        @(posedge clk);
        fft_valid <= 1'b1;
        fft_first <= (position == 0);
        fft_tag <= tag_memory[b][4:0];
        {fft_real, fft_imag} <= input_memory[128 * b + position];
        if (position == 0)
          blocks_fed <= b + 1;
      end
    end
    @(posedge clk);
    fft_valid <= 1'b0;
    fft_first <= 1'b0;
  endtask

  task automatic run_sweep(input bit kernels);
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      sweep <= 1'b1;
      sweep_kernels <= kernels;
      sweep_address <= address[7:0];
    end
    @(posedge clk);
    sweep <= 1'b0;
    sweep_kernels <= 1'b0;
  endtask

  // LOADER
  // Requests go out every other cycle, as soon as the previous access is done.
  // The fields change in the request cycle itself, and the lane must take them
  // there, because it keeps its own copy for the write-back. Keep this stimulus.
  // In the block the fields are steady from the cycle before the request, so a
  // lane that took them a cycle early would still pass the block testbench.
  integer read_queue [$];

  task automatic load_image(input bit set, input integer image);
    for (int index = 0; index < 1024; index++) begin
      @(posedge clk);
      load_request <= 1'b1;
      load_write <= 1'b1;
      load_set <= set;
      load_word <= index[9:2];
      load_quarter <= index[1:0];
      for (int lane = 0; lane < PARTITIONS; lane++)
        load_data[lane] <= kernel_word(image, lane, index);
      read_queue.push_back(-1);
      @(posedge clk);
      load_request <= 1'b0;
    end
  endtask

  task automatic read_image(input bit set, input integer image);
    for (int step = 0; step < 64; step++) begin
      int index = (step * 331 + 7) % 1024;
      @(posedge clk);
      load_request <= 1'b1;
      load_write <= 1'b0;
      load_set <= set;
      load_word <= index[9:2];
      load_quarter <= index[1:0];
      read_queue.push_back(image * 4096 + index);
      @(posedge clk);
      load_request <= 1'b0;
    end
    repeat (3) @(posedge clk);
  endtask

  logic [1:0] request_line = 2'd0;
  integer reads_checked = 0;

  always @(posedge clk) begin
    integer entry;
    request_line <= {request_line[0], load_request};
    if (!reset)
      for (int lane = 0; lane < PARTITIONS; lane++)
        if (load_done[lane] || request_line[1])
          record(load_done[lane] == request_line[1], $sformatf("lane %0d load_done out of step", lane));
    if (!reset && load_done[0]) begin
      entry = read_queue.pop_front();
      if (entry >= 0) begin
        reads_checked++;
        for (int lane = 0; lane < PARTITIONS; lane++)
          record(load_read_data[lane] == kernel_word(entry / 4096, lane, entry % 4096),
                 $sformatf("lane %0d kernel read %0d image %0d: %08x, expected %08x", lane, entry % 4096, entry / 4096,
                           load_read_data[lane], kernel_word(entry / 4096, lane, entry % 4096)));
      end
    end
  end

  // The loader must never touch the set that the lanes read.
  integer conflicts = 0;

  always @(posedge clk) begin
    if (spectra_valid && load_request && (load_set == spectra_tag[4]))
      conflicts++;
    if (spectra_valid && gen_lane[0].u_lane.pending && gen_lane[0].u_lane.pending_write && (gen_lane[0].u_lane.pending_set == spectra_tag[4]))
      conflicts++;
  end

  // STREAM CHECKS
  // A flush drops every block in flight, so each check moves on to the first block of segment 2.
  integer split_block = 0;
  integer split_word = 0;
  integer sum_block = 0;
  integer sum_word = 0;
  integer merge_block = 0;
  integer merge_word = 0;

  function automatic void check_stream(input integer index, input integer block, input integer word, input bit first,
                                       input logic [4:0] tag, input logic [54:0] got, input logic [54:0] expected);
    bit good;
    if (block >= blocks_fed) begin
      stream_checks[index]++;
      stream_failures[index]++;
      record(1'b0, $sformatf("%s output with no block fed", stream_name[index]));
      return;
    end
    good = (got == expected) && (first == (word == 0)) && (tag == tag_memory[block][4:0]);
    stream_checks[index]++;
    if (!good)
      stream_failures[index]++;
    record(good, $sformatf("%s block %0d word %0d: %x first %0d tag %02x, expected %x tag %02x", stream_name[index], block, word,
                           got, first, tag, expected, tag_memory[block][4:0]));
  endfunction

  always @(posedge clk) begin
    if (split_valid && !reset) begin
      check_stream(0, split_block, split_word, split_first, split_tag,
                   {10'd0, split_odd, split_position, split_slot, split_spectrum}, {10'd0, split_memory[128 * split_block + split_word]});
      split_word <= (split_word == 127) ? 0 : split_word + 1;
      split_block <= (split_word == 127) ? split_block + 1 : split_block;
    end
    if (sum_valid && !reset) begin
      check_stream(2, sum_block, sum_word, sum_first, sum_tag,
                   {sum_odd, sum_slot, sum}, sum_memory[128 * sum_block + sum_word]);
      sum_word <= (sum_word == 127) ? 0 : sum_word + 1;
      sum_block <= (sum_word == 127) ? sum_block + 1 : sum_block;
    end
    if (merge_valid && !reset) begin
      check_stream(3, merge_block, merge_word, merge_first, merge_tag,
                   {5'd0, merge_real, merge_imag}, {5'd0, merge_memory[128 * merge_block + merge_word]});
      merge_word <= (merge_word == 127) ? 0 : merge_word + 1;
      merge_block <= (merge_word == 127) ? merge_block + 1 : merge_block;
    end
    if (flush) begin
      split_block <= first_blocks + 1;
      split_word <= 0;
      sum_block <= first_blocks + 1;
      sum_word <= 0;
      merge_block <= first_blocks + 1;
      merge_word <= 0;
    end
  end

  // Lane p must see the split output of the same pair p blocks back, or zero before the segment began.
  integer spectra_block = 0;
  integer spectra_word = 0;

  always @(posedge clk) begin
    bit          good;
    integer      segment_start;
    integer      past;
    logic [31:0] expected;
    if (spectra_valid && !reset) begin
      good = (spectra_first == (spectra_word == 0)) && (spectra_tag == tag_memory[spectra_block][4:0]);
      segment_start = (spectra_block > first_blocks) ? first_blocks + 1 : 0;
      for (int lane = 0; lane < 8; lane++) begin
        past = spectra_block - 8 * lane;
        expected = (past >= segment_start) ? split_memory[128 * past + spectra_word][31:0] : 32'd0;
        good &= (spectra[32 * lane +: 32] == expected);
      end
      stream_checks[1]++;
      if (!good)
        stream_failures[1]++;
      record(good, $sformatf("spectra block %0d word %0d", spectra_block, spectra_word));
      spectra_word <= (spectra_word == 127) ? 0 : spectra_word + 1;
      spectra_block <= (spectra_word == 127) ? spectra_block + 1 : spectra_block;
    end
    if (flush) begin
      spectra_block <= first_blocks + 1;
      spectra_word <= 0;
    end
  end

  // LATENCY CHECKS
  longint first_seen [5];

  task automatic check_latency(input integer stage, input integer expected, input string name);
    record(cycle - first_seen[stage] == expected,
           $sformatf("%s latency %0d, expected %0d", name, cycle - first_seen[stage], expected));
  endtask

  always @(posedge clk) begin
    if (fft_valid && fft_first)
      first_seen[0] = cycle;
    if (!reset && split_valid && split_first) begin
      check_latency(0, u_split.LATENCY, "split");
      first_seen[1] = cycle;
    end
    if (!reset && spectra_valid && spectra_first) begin
      check_latency(1, u_spectra_delay.LATENCY, "spectra delay");
      first_seen[2] = cycle;
    end
    if (!reset && sum_valid && sum_first) begin
      check_latency(2, u_bin_adder.LATENCY, "bin adder");
      first_seen[3] = cycle;
    end
    if (!reset && merge_valid && merge_first)
      check_latency(3, u_merge.LATENCY, "merge");
  end

  // SEQUENCE
  initial begin
    for (int lane = 0; lane < PARTITIONS; lane++)
      load_data[lane] = 32'd0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    // Clear after reset, kernels included
    run_sweep(1'b1);
    read_image(1'b0, ZERO_IMAGE);
    read_image(1'b1, ZERO_IMAGE);
    load_image(1'b0, 0);
    read_image(1'b0, 0);

    // Segment 1: set A, set B loaded meanwhile, back to a reloaded set A, then a flush in mid-block
    fork
      feed_blocks(0, first_blocks + 1, 52);
      load_image(1'b1, 1);
      begin
        while (blocks_fed <= second_load_block)
          @(posedge clk);
        load_image(1'b0, 2);
      end
    join
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    repeat (3) @(posedge clk);

    // Segment 2: history cleared, kernels kept
    run_sweep(1'b0);
    repeat (10) @(posedge clk);
    feed_blocks(first_blocks + 1, total_blocks, 128);
    repeat (600) @(posedge clk);
    read_image(1'b1, 1);
    read_image(1'b0, 2);

    // Every block must have come out whole
    record(split_block == total_blocks, $sformatf("split ended at block %0d of %0d", split_block, total_blocks));
    record(spectra_block == total_blocks, $sformatf("spectra ended at block %0d of %0d", spectra_block, total_blocks));
    record(sum_block == total_blocks, $sformatf("bin sum ended at block %0d of %0d", sum_block, total_blocks));
    record(merge_block == total_blocks, $sformatf("merge ended at block %0d of %0d", merge_block, total_blocks));
    record(conflicts == 0, $sformatf("%0d loader accesses met the datapath's set", conflicts));

    for (int s = 0; s < 4; s++)
      $display("%-8s %6d words checked, %0d wrong", stream_name[s], stream_checks[s], stream_failures[s]);
    $display("kernel   %6d reads checked", reads_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "mismatches found");
    $finish;
  end

endmodule
