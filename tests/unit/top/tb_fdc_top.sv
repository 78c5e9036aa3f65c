`timescale 1ps/1ps

module tb_fdc_top;

  parameter int PARTITIONS = 6;

  localparam int CLK_HALF = 357;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_PHASE = 3217;
  localparam int FIRST_OUTPUT = 1648;
  localparam int FRAME = 1024;
  localparam int RUN_CYCLES = 6000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] KERNEL_ADDRESS = 12'h010;
  localparam logic [11:0] KERNEL_DATA = 12'h014;
  localparam logic [11:0] RELOCKS = 12'h020;
  localparam logic [11:0] WINDOW_HIGH_WATER = 12'h028;
  localparam logic [11:0] OUTPUT_HIGH_WATER = 12'h02C;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #CLK_HALF clk = ~clk;

  initial begin
    #PCLK_PHASE;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic [3:0]  in_channel = 4'd0;
  logic [15:0] in_sample = 16'd0;
  wire         out_valid;
  wire  [3:0]  out_channel;
  wire  [15:0] out_sample;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [15:0] scan_out;

  fdc #(
    .PARTITIONS (PARTITIONS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_channel  (in_channel),
    .in_sample   (in_sample),
    .out_valid   (out_valid),
    .out_channel (out_channel),
    .out_sample  (out_sample),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (4'hF),
    .apb_pprot   (3'd0),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // APB MASTER
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (!pready);
    rdata = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb(1'b1, address, data, rdata, error);
    check($sformatf("write 0x%03h accepted", address), !error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, 32'd0, data, error);
    check($sformatf("read 0x%03h accepted", address), !error);
  endtask

  // SAMPLE STREAM AND OUTPUT MONITOR
  // The stream runs from cycle stream_start in channel order. Stray channel-0
  // samples in cycles R - 16 and R force a re-lock, and the outputs of the
  // first lock must stop after R + 3.
  localparam longint NEVER = 64'd1 << 40;

  longint cycle = -1;
  longint stream_start = -1;
  longint first_lock = NEVER;
  longint relock_at = NEVER;
  longint second_lock = NEVER;
  longint first_valid = -1;
  longint early_outputs = 0;
  longint missing_outputs = 0;
  longint wrong_channels = 0;
  longint unknown_outputs = 0;
  longint dirty_outputs = 0;

  // SWAP_PENDING must fall in the cycle in which the first product of the
  // new set leaves the bin adder.
  longint pending_fall = -1;
  longint new_set_first = -1;
  bit     pending_last = 1'b0;

  function automatic bit stray_now(input longint t);
    return t == relock_at - 16 || t == relock_at;
  endfunction

  function automatic bit expected_valid(input longint t);
    return (t >= first_lock + FIRST_OUTPUT && t <= relock_at + 3) || t >= second_lock + FIRST_OUTPUT;
  endfunction

  always @(posedge clk) begin
    if (cycle >= 0) begin
      // The reset takes four cycles from rst_n to the output registers.
      if (cycle >= 4 && $isunknown({out_valid, out_channel, out_sample, scan_out}))
        unknown_outputs++;
      if (!out_valid && (out_channel != 4'd0 || out_sample != 16'd0))
        dirty_outputs++;
      if (out_valid && first_valid < 0)
        first_valid = cycle;
      if (out_valid && !expected_valid(cycle))
        early_outputs++;
      if (!out_valid && expected_valid(cycle))
        missing_outputs++;
      if (out_valid && out_channel != 4'((cycle - stream_start) % 16))
        wrong_channels++;

      if (pending_last && !dut.status_swap_pending && pending_fall < 0)
        pending_fall = cycle;
      pending_last = dut.status_swap_pending;
      if (dut.sum_valid && dut.sum_first && dut.sum_tag[4] && new_set_first < 0)
        new_set_first = cycle;
    end

    cycle = cycle + 1;
    if (stream_start >= 0 && cycle >= stream_start) begin
      in_valid <= 1'b1;
      in_channel <= stray_now(cycle) ? 4'd0 : 4'((cycle - stream_start) % 16);
      in_sample <= 16'($urandom);
    end
  end

  // IDLE ACTIVITY
  // Watched from cycle 8, when the reset has reached every register.
  longint idle_ticks = 0;
  longint reset_writes = 0;
  bit     reset_met_odd_sum = 1'b0;
  bit     locked_last = 1'b0;
  bit     reset_last = 1'b0;

  always @(posedge clk) begin
    if (cycle >= 8) begin
      // The counter clears on the first edge after the lock ends, so it may
      // still count in the first unlocked cycle.
      if (!dut.status_locked && !locked_last && dut.u_schedule.tick != 11'd0)
        idle_ticks++;

      // Registers take the reset on its first edge, so the merge may still
      // write its reorder memory in the first reset cycle.
      if (dut.core_reset && reset_last && dut.u_merge.u_reorder.u_macro.wen_in)
        reset_writes++;
      if (dut.core_reset && !reset_last && dut.sum_valid && dut.sum_odd)
        reset_met_odd_sum = 1'b1;
    end
    locked_last = dut.status_locked;
    reset_last = dut.core_reset;
  end

  // KERNEL MACRO ENABLES
  // A kernel macro is enabled for the kernel sweep, for the datapath when the
  // block in the lane carries its set, and for the loader, which reads in the
  // request cycle and writes back in the next.
  longint enable_errors [PARTITIONS][2];
  longint enable_first [PARTITIONS][2];

  initial begin
    for (int lane = 0; lane < PARTITIONS; lane++)
      for (int set = 0; set < 2; set++) begin
        enable_errors[lane][set] = 0;
        enable_first[lane][set] = -1;
      end
  end

  for (genvar lane = 0; lane < PARTITIONS; lane++) begin : gen_kernel_watch
    wire  [1:0] enabled = {dut.gen_lane[lane].u_lane.u_set_b.u_macro.ce_in, dut.gen_lane[lane].u_lane.u_set_a.u_macro.ce_in};
    logic [1:0] write_back = 2'b00;

    always @(posedge clk) begin
      bit due;
      for (int set = 0; set < 2; set++) begin
        due = (dut.sweep_active && dut.sweep_kernels)
           || (dut.history_valid && dut.history_tag[4] == set)
           || (dut.lane_request[lane] && dut.load_set == set)
           || write_back[set];
        if (cycle >= 8 && enabled[set] != due) begin
          if (enable_errors[lane][set] == 0)
            enable_first[lane][set] = cycle;
          enable_errors[lane][set]++;
        end
        write_back[set] <= !dut.core_reset && dut.lane_request[lane] && dut.load_write && dut.load_set == set;
      end
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;

    repeat (100) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (400) @(posedge clk);

    check("latency copy of the forward transform", dut.u_schedule.FORWARD_LATENCY == dut.u_fft_forward.LATENCY);
    check("latency copy of the split", dut.u_schedule.SPLIT_LATENCY == dut.u_split.LATENCY);
    check("latency copy of the spectra delay", dut.u_schedule.DELAY_LATENCY == dut.u_spectra_delay.LATENCY);
    check("latency copy of the bin adder", dut.u_schedule.ADDER_LATENCY == dut.u_bin_adder.LATENCY);
    check("latency copy of the lanes", dut.LANE_LATENCY == dut.gen_lane[0].u_lane.LATENCY);
    check("latency copy of the window", dut.u_schedule.WINDOW_LATENCY == dut.u_input_window.LATENCY);

    // kernel words through the loader of the first and last lane
    for (int lane = 0; lane < PARTITIONS; lane += PARTITIONS - 1) begin
      automatic logic [31:0] word = {16'(lane * 4099 + 17), 16'hA5C3 ^ 16'(lane)};
      automatic logic [12:0] address = {3'(lane), 4'd9, 6'd37};
      write_register(KERNEL_ADDRESS, {19'd0, address});
      write_register(KERNEL_DATA, word);
      write_register(KERNEL_ADDRESS, {19'd0, address});
      read_register(KERNEL_DATA, data);
      check($sformatf("kernel word of lane %0d reads back", lane), data == word);
    end

    // enable, sweep, lock
    write_register(CTRL, 32'd1);
    @(posedge clk);
    while (dut.status_sweep || !dut.enable) @(posedge clk);
    repeat (37) @(posedge clk);
    stream_start = cycle + 1;
    first_lock = stream_start;
    wait (cycle == first_lock + FIRST_OUTPUT + 16);
    check($sformatf("out_valid rises at T0 + %0d", first_valid - first_lock), first_valid == first_lock + FIRST_OUTPUT);
    read_register(STATUS, data);
    check("STATUS.LOCKED set", data[0] == 1'b1);

    // swap while locked
    write_register(COMMAND, 32'd1);
    wait (pending_fall >= 0);
    $display("SWAP_PENDING falls at frame cycle %0d", (pending_fall - first_lock) % FRAME);
    check("SWAP_PENDING falls at PENDING_CLEAR", (pending_fall - first_lock) % FRAME == dut.u_schedule.PENDING_CLEAR);
    check("SWAP_PENDING falls with the first new-set product", pending_fall == new_set_first);

    wait (cycle == first_lock + RUN_CYCLES);
    read_register(WINDOW_HIGH_WATER, data);
    $display("window high water %0d", data);
    check("window high water is 121", data == 32'd121);
    read_register(OUTPUT_HIGH_WATER, data);
    $display("output high water %0d", data);
    check("output high water within the ring", data > 32'd64 && data <= 32'd128);
    read_register(STATUS, data);
    check("no overflow flags", data[6:5] == 2'b00);

    // re-lock; the stream goes on in the old phase, so the new lock is its
    // first channel-0 sample at or after R + 300
    relock_at = cycle + 40;
    while (((relock_at - stream_start) % 16) == 0) relock_at++;
    second_lock = relock_at + 300;
    while (((second_lock - stream_start) % 16) != 0) second_lock++;
    wait (cycle == relock_at + 8);
    first_valid = -1;
    wait (cycle == second_lock + FIRST_OUTPUT + 200);
    check($sformatf("out_valid rises again at T0 + %0d", first_valid - second_lock), first_valid == second_lock + FIRST_OUTPUT);
    read_register(RELOCKS, data);
    check("one re-lock counted", data == 32'd1);

    check("outputs known in every cycle", unknown_outputs == 0);
    check("outputs zero while out_valid is low", dirty_outputs == 0);
    check($sformatf("no unexpected output (%0d)", early_outputs), early_outputs == 0);
    check($sformatf("no missing output (%0d)", missing_outputs), missing_outputs == 0);
    check("output channels in order", wrong_channels == 0);

    // core reset in the stream
    // The bin sums alternate even and odd, and the synchroniser adds two edges,
    // so rst_n falls on the edge after an even sum to start the reset on an odd one.
    wait (dut.sum_valid && !dut.sum_odd);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (100) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    check("core reset met an odd bin sum at the merge", reset_met_odd_sum);
    check($sformatf("no merge reorder write after the first reset cycle (%0d)", reset_writes), reset_writes == 0);

    check($sformatf("frame counter at zero while unlocked (%0d)", idle_ticks), idle_ticks == 0);
    for (int lane = 0; lane < PARTITIONS; lane++)
      for (int set = 0; set < 2; set++)
        check($sformatf("kernel macro enable of lane %0d set %s (%0d cycles wrong, first %0d)", lane, set ? "B" : "A",
                        enable_errors[lane][set], enable_first[lane][set]), enable_errors[lane][set] == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
