`timescale 1ps/1ps

module tb_fdc_csr;

  parameter int PARTITIONS = 6;
  parameter int LOAD_LATENCY = 4;

  localparam int CLK_HALF = 357;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_PHASE = 3217;
  localparam int RESET_LENGTH = 50000;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWAP_CYCLES = 400;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PARTITIONS_REGISTER = 12'h00C;
  localparam logic [11:0] KERNEL_ADDRESS = 12'h010;
  localparam logic [11:0] KERNEL_DATA = 12'h014;
  localparam logic [11:0] SYNC_ERRORS = 12'h018;
  localparam logic [11:0] EMPTY_CYCLES = 12'h01C;
  localparam logic [11:0] RELOCKS = 12'h020;
  localparam logic [11:0] SWAPS_IGNORED = 12'h024;
  localparam logic [11:0] WINDOW_HIGH_WATER = 12'h028;
  localparam logic [11:0] OUTPUT_HIGH_WATER = 12'h02C;

  // event bits of the stand-in
  localparam logic [5:0] SYNC = 6'b000001;
  localparam logic [5:0] EMPTY = 6'b000010;
  localparam logic [5:0] RELOCK = 6'b000100;
  localparam logic [5:0] IGNORED = 6'b001000;
  localparam logic [5:0] WINDOW = 6'b010000;
  localparam logic [5:0] OUTPUT = 6'b100000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire  core_reset;
  wire  apb_reset;

  initial forever #CLK_HALF clk = ~clk;

  initial begin
    #PCLK_PHASE;
    forever #PCLK_HALF pclk = ~pclk;
  end

  fdc_reset_sync u_core_reset (.clk (clk), .reset_n_in (rst_n), .scan_mode (1'b0), .reset (core_reset));
  fdc_reset_sync u_apb_reset (.clk (pclk), .reset_n_in (presetn), .scan_mode (1'b0), .reset (apb_reset));

  // DEVICE
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [3:0]  pstrb = 4'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  wire         enable;
  wire         swap_request;
  wire         status_locked;
  wire         status_sweep;
  wire         status_swap_pending;
  wire         status_active_set;
  logic [5:0]  tb_events = 6'd0;
  logic [7:0]  window_occupancy = 8'd0;
  logic [7:0]  output_occupancy = 8'd0;

  wire         load_request;
  wire         load_write;
  wire  [2:0]  load_lane;
  wire         load_set;
  wire  [7:0]  load_word;
  wire  [1:0]  load_quarter;
  wire  [31:0] load_data;
  logic [31:0] load_read_data = 32'd0;
  logic        load_done = 1'b0;
  logic        swap_ignored_pulse = 1'b0;

  fdc_csr #(
    .PARTITIONS (PARTITIONS)
  ) dut (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .apb_psel              (psel),
    .apb_penable           (penable),
    .apb_pwrite            (pwrite),
    .apb_paddr             (paddr),
    .apb_pwdata            (pwdata),
    .apb_pstrb             (pstrb),
    .apb_pprot             (3'd0),
    .apb_prdata            (prdata),
    .apb_pready            (pready),
    .apb_pslverr           (pslverr),
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (1'b0),
    .enable                (enable),
    .swap_request          (swap_request),
    .status_locked         (status_locked),
    .status_sweep          (status_sweep),
    .status_swap_pending   (status_swap_pending),
    .status_active_set     (status_active_set),
    .event_sync_error      (tb_events[0]),
    .event_empty           (tb_events[1]),
    .event_relock          (tb_events[2]),
    .event_swap_ignored    (tb_events[3] | swap_ignored_pulse),
    .event_window_overflow (tb_events[4]),
    .event_output_overflow (tb_events[5]),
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

  // SCHEDULE STAND-IN
  logic tb_locked = 1'b0;
  logic tb_sweep = 1'b0;
  logic tb_swap_pending = 1'b0;
  logic enable_before;
  logic swap_pending;
  logic active_set;
  int   sweep_left;
  int   swap_left;
  int   swap_requests = 0;

  assign status_locked = tb_locked;
  assign status_sweep = tb_sweep || (sweep_left != 0);
  assign status_swap_pending = tb_swap_pending || swap_pending;
  assign status_active_set = active_set;

  always @(posedge clk) begin
    swap_ignored_pulse <= 1'b0;
    if (core_reset) begin
      enable_before <= 1'b0;
      swap_pending <= 1'b0;
      active_set <= 1'b0;
      sweep_left <= SWEEP_CYCLES;
      swap_left <= 0;
    end else begin
      enable_before <= enable;
      if (enable && !enable_before)
        sweep_left <= SWEEP_CYCLES;
      else if (sweep_left != 0)
        sweep_left <= sweep_left - 1;

      if (swap_request) begin
        swap_requests <= swap_requests + 1;
        if (!tb_locked)
          active_set <= !active_set;
        else if (swap_pending)
          swap_ignored_pulse <= 1'b1;
        else begin
          swap_pending <= 1'b1;
          swap_left <= SWAP_CYCLES;
        end
      end else if (swap_pending) begin
        if (swap_left == 1) begin
          swap_pending <= 1'b0;
          active_set <= !active_set;
        end
        swap_left <= swap_left - 1;
      end
    end
  end

  // LANE LOADER STAND-IN
  logic [31:0] kernel_memory [0:1][0:7][0:255][0:3];
  int          load_left = 0;
  logic        held_write;
  logic [2:0]  held_lane;
  logic        held_set;
  logic [7:0]  held_word;
  logic [1:0]  held_quarter;
  logic [31:0] held_data;
  int          kernel_writes = 0;
  int          kernel_reads = 0;
  int          loader_errors = 0;
  logic        memory_cleared = 1'b0;

  always @(posedge clk) begin
    load_done <= 1'b0;
    load_read_data <= 32'd0;
    if (core_reset) begin
      load_left <= 0;
      if (!memory_cleared) begin
        for (int s = 0; s < 2; s++)
          for (int l = 0; l < 8; l++)
            for (int w = 0; w < 256; w++)
              for (int q = 0; q < 4; q++)
                kernel_memory[s][l][w][q] <= 32'd0;
        memory_cleared <= 1'b1;
      end
    end else begin
      memory_cleared <= 1'b0;
      if (load_request) begin
        if (load_left != 0 || 32'(load_lane) >= PARTITIONS)
          loader_errors <= loader_errors + 1;
        held_write <= load_write;
        held_lane <= load_lane;
        held_set <= load_set;
        held_word <= load_word;
        held_quarter <= load_quarter;
        held_data <= load_data;
        load_left <= LOAD_LATENCY;
      end else if (load_left != 0) begin
        if ({held_write, held_lane, held_set, held_word, held_quarter, held_data} !==
            {load_write, load_lane, load_set, load_word, load_quarter, load_data})
          loader_errors <= loader_errors + 1;
        if (load_left == 1) begin
          load_done <= 1'b1;
          load_read_data <= kernel_memory[held_set][held_lane][held_word][held_quarter];
          if (held_write) begin
            kernel_memory[held_set][held_lane][held_word][held_quarter] <= held_data;
            kernel_writes <= kernel_writes + 1;
          end else
            kernel_reads <= kernel_reads + 1;
        end
        load_left <= load_left - 1;
      end
    end
  end

  // MONITORS
  // prdata must be zero outside a completing read, pready only in an access
  // phase, and the two core pulses one cycle long.
  int   apb_protocol_errors = 0;
  int   core_protocol_errors = 0;
  wire  [31:0] protocol_errors = apb_protocol_errors + core_protocol_errors;
  logic swap_request_before = 1'b0;
  logic load_request_before = 1'b0;

  always @(negedge pclk) begin
    if (!apb_reset) begin
      if (prdata != 32'd0 && !(pready && psel && penable && !pwrite))
        apb_protocol_errors <= apb_protocol_errors + 1;
      if ((pready || pslverr) && !(psel && penable))
        apb_protocol_errors <= apb_protocol_errors + 1;
      if (pslverr && !pready)
        apb_protocol_errors <= apb_protocol_errors + 1;
    end
  end

  always @(posedge clk) begin
    swap_request_before <= swap_request;
    load_request_before <= load_request;
    if ((swap_request && swap_request_before) || (load_request && load_request_before))
      core_protocol_errors <= core_protocol_errors + 1;
  end

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  string test_name;
  int    test_errors;
  int    test_protocol_start;
  int    test_loader_start;

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    test_protocol_start = protocol_errors;
    test_loader_start = loader_errors;
  endtask

  task automatic fail(input string message);
    test_errors++;
    if (test_errors <= 6)
      $display("  %s: %s", test_name, message);
  endtask

  task automatic end_test();
    if (protocol_errors != test_protocol_start)
      fail($sformatf("%0d protocol errors", protocol_errors - test_protocol_start));
    if (loader_errors != test_loader_start)
      fail($sformatf("%0d loader port errors", loader_errors - test_loader_start));
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s is %h, expected %h", what, got, want));
  endtask

  // APB MASTER
  // The master drives just after the rising edge and samples at the falling
  // edge. With drop_on_reset it abandons the transfer once the slave side is
  // in reset, as a master reset with it would.
  logic [31:0] last_data;
  logic        last_error;
  int          last_waits;
  bit          last_completed;
  bit          drop_on_reset = 1'b0;
  bit          keep_select = 1'b0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     input logic [3:0] strobe);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = strobe;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    last_waits = 0;
    last_completed = 1'b0;
    last_data = 32'hDEADBEEF;
    last_error = 1'b0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        last_completed = 1'b1;
        last_data = prdata;
        last_error = pslverr;
        break;
      end
      if ((drop_on_reset && apb_reset) || last_waits > 200)
        break;
      last_waits++;
    end
    if (!(keep_select && last_completed)) begin
      @(posedge pclk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb(1'b0, address, 32'd0, 4'd0);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb(1'b1, address, data, 4'b1111);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
    apb_read(address);
    if (!last_completed)
      fail($sformatf("read of %h did not complete", address));
    else if (last_error)
      fail($sformatf("read of %h refused", address));
    else
      check($sformatf("read of %h", address), last_data, want);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    apb_write(address, data);
    if (!last_completed)
      fail($sformatf("write of %h did not complete", address));
    else if (last_error)
      fail($sformatf("write of %h refused", address));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe);
    apb(write, address, data, strobe);
    if (!last_completed)
      fail($sformatf("%s of %h did not complete", write ? "write" : "read", address));
    else begin
      if (!last_error)
        fail($sformatf("%s of %h strobe %b not refused", write ? "write" : "read", address, strobe));
      check($sformatf("data of refused access to %h", address), last_data, 32'd0);
    end
  endtask

  // STIMULUS TASKS
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_events(input logic [5:0] mask, input int cycles);
    @(negedge clk);
    tb_events = mask;
    repeat (cycles) @(negedge clk);
    tb_events = 6'd0;
  endtask

  // Raises the given events (or occupancy) exactly in the cycle in which the
  // core applies the write that is in flight.
  logic [5:0] coincide_events = 6'd0;
  logic [7:0] coincide_window = 8'd0;
  logic [7:0] coincide_output = 8'd0;
  bit         coincide_seen;

  task automatic coincide_with_write();
    coincide_seen = 1'b0;
    do @(negedge clk); while (!dut.u_core.capture);
    tb_events = coincide_events;
    window_occupancy = coincide_window;
    output_occupancy = coincide_output;
    @(negedge clk);
    coincide_seen = dut.u_core.perform && dut.u_core.access_write;
    tb_events = 6'd0;
    window_occupancy = 8'd0;
    output_occupancy = 8'd0;
  endtask

  task automatic write_with_coincidence(input logic [11:0] address, input logic [31:0] data);
    fork
      expect_write(address, data);
      coincide_with_write();
    join
    if (!coincide_seen)
      fail("event did not meet the write in the same cycle");
  endtask

  task automatic wait_sweep_done();
    while (status_sweep) @(negedge clk);
    clk_cycles(4);
  endtask

  // Every register at its reset value, the stand-in being idle
  task automatic check_reset_values();
    expect_read(CTRL, 32'd0);
    expect_read(COMMAND, 32'd0);
    expect_read(STATUS, 32'd0);
    expect_read(PARTITIONS_REGISTER, PARTITIONS);
    expect_read(KERNEL_ADDRESS, 32'd0);
    expect_read(KERNEL_DATA, 32'd0);
    expect_read(SYNC_ERRORS, 32'd0);
    expect_read(EMPTY_CYCLES, 32'd0);
    expect_read(RELOCKS, 32'd0);
    expect_read(SWAPS_IGNORED, 32'd0);
    expect_read(WINDOW_HIGH_WATER, 32'd0);
    expect_read(OUTPUT_HIGH_WATER, 32'd0);
    check("enable", 32'(enable), 32'd0);
  endtask

  // KERNEL ADDRESS MAPPING
  int slot_order [64] = '{0, 32, 48, 16, 24, 40, 56, 8, 12, 52, 44, 20, 28, 36, 60, 4,
                          6, 58, 38, 26, 22, 42, 54, 10, 14, 50, 46, 18, 30, 34, 62, 2,
                          3, 61, 35, 29, 19, 45, 51, 13, 11, 53, 43, 21, 27, 37, 59, 5,
                          7, 57, 39, 25, 23, 41, 55, 9, 15, 49, 47, 17, 31, 33, 63, 1};
  int slot_of_bin [64];

  function automatic logic [31:0] pattern(input int address, input int salt);
    return {address[15:0] ^ 16'hA5C3, address[15:0] + salt[15:0]};
  endfunction

  function automatic logic [31:0] stored(input bit set, input int address);
    int lane = address >> 10;
    int channel = (address >> 6) & 15;
    int slot = slot_of_bin[address & 63];
    int word = ((channel >> 1) << 5) | (slot >> 1);
    int quarter = ((slot & 1) << 1) | (channel & 1);
    return kernel_memory[set][lane][word][quarter];
  endfunction

  // TESTS
  int lanes_words;
  int writes_before;
  int address_before;
  logic [31:0] value;
  int register_waits [2];
  int kernel_waits [2];

  task automatic test_reset_values();
    begin_test("reset values after power-up");
    check_reset_values();
    end_test();
  endtask

  task automatic test_control();
    int requests;
    begin_test("CTRL read and write");
    expect_write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'd1);
    check("enable", 32'(enable), 32'd1);
    expect_write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'd0);
    check("enable", 32'(enable), 32'd0);
    wait_sweep_done();
    end_test();

    begin_test("COMMAND write and read");
    requests = swap_requests;
    expect_write(COMMAND, 32'hFFFF_FFFE);
    check("swap requests after writing 0", swap_requests - requests, 0);
    expect_write(COMMAND, 32'd1);
    check("swap requests after writing 1", swap_requests - requests, 1);
    check("active set after an unlocked swap", 32'(status_active_set), 32'd1);
    expect_read(COMMAND, 32'd0);
    expect_write(COMMAND, 32'd1);
    check("active set after a second swap", 32'(status_active_set), 32'd0);
    end_test();

    begin_test("PARTITIONS read");
    expect_read(PARTITIONS_REGISTER, PARTITIONS);
    end_test();

    begin_test("KERNEL_ADDRESS read and write");
    expect_write(KERNEL_ADDRESS, 32'hFFFF_FFFF);
    expect_read(KERNEL_ADDRESS, 32'h1FFF);
    expect_write(KERNEL_ADDRESS, 32'h0000_0A5A);
    expect_read(KERNEL_ADDRESS, 32'h0A5A);
    expect_write(KERNEL_ADDRESS, 32'd0);
    end_test();
  endtask

  task automatic test_status();
    begin_test("STATUS live bits");
    tb_locked = 1'b1;
    expect_read(STATUS, 32'h01);
    tb_locked = 1'b0;
    tb_sweep = 1'b1;
    expect_read(STATUS, 32'h02);
    tb_sweep = 1'b0;
    tb_swap_pending = 1'b1;
    expect_read(STATUS, 32'h04);
    tb_swap_pending = 1'b0;
    expect_write(COMMAND, 32'd1);
    expect_read(STATUS, 32'h08);
    expect_write(STATUS, 32'h0F);
    expect_read(STATUS, 32'h08);
    expect_write(COMMAND, 32'd1);
    expect_read(STATUS, 32'h00);
    end_test();

    begin_test("STATUS sticky flags and W1C");
    pulse_events(SYNC, 1);
    expect_read(STATUS, 32'h10);
    pulse_events(WINDOW, 1);
    pulse_events(OUTPUT, 1);
    pulse_events(IGNORED, 1);
    expect_read(STATUS, 32'hF0);
    expect_write(STATUS, 32'h0000_000F);
    expect_read(STATUS, 32'hF0);
    expect_write(STATUS, 32'hFFFF_FF20);
    expect_read(STATUS, 32'hD0);
    expect_write(STATUS, 32'h10);
    expect_read(STATUS, 32'hC0);
    expect_write(STATUS, 32'hC0);
    expect_read(STATUS, 32'h00);
    end_test();

    begin_test("sticky flag event meets its W1C write");
    pulse_events(SYNC | WINDOW | OUTPUT | IGNORED, 1);
    expect_read(STATUS, 32'hF0);
    coincide_events = SYNC | OUTPUT;
    write_with_coincidence(STATUS, 32'hF0);
    coincide_events = 6'd0;
    expect_read(STATUS, 32'h50);
    expect_write(STATUS, 32'hF0);
    expect_read(STATUS, 32'h00);
    end_test();

    begin_test("swap while locked, pending and ignored");
    expect_write(SWAPS_IGNORED, 32'd0);
    tb_locked = 1'b1;
    expect_write(COMMAND, 32'd1);
    expect_read(STATUS, 32'h05);
    expect_write(COMMAND, 32'd1);
    expect_read(STATUS, 32'h85);
    expect_read(SWAPS_IGNORED, 32'd1);
    while (status_swap_pending) @(negedge clk);
    expect_read(STATUS, 32'h89);
    tb_locked = 1'b0;
    expect_write(COMMAND, 32'd1);
    expect_write(STATUS, 32'h80);
    expect_write(SWAPS_IGNORED, 32'd0);
    expect_read(STATUS, 32'h00);
    expect_read(SWAPS_IGNORED, 32'd0);
    end_test();
  endtask

  task automatic test_counters();
    logic [11:0] counters [4] = '{SYNC_ERRORS, EMPTY_CYCLES, RELOCKS, SWAPS_IGNORED};
    logic [5:0]  sources [4] = '{SYNC, EMPTY, RELOCK, IGNORED};

    begin_test("counters count their own events");
    for (int i = 0; i < 4; i++)
      expect_write(counters[i], 32'd0);
    for (int i = 0; i < 4; i++) begin
      pulse_events(sources[i], i + 3);
      for (int j = 0; j < 4; j++)
        expect_read(counters[j], (j == i) ? i + 3 : 0);
      expect_write(counters[i], 32'h1234_5678);
      expect_read(counters[i], 32'd0);
    end
    expect_write(STATUS, 32'hF0);
    end_test();

    begin_test("counters stop at 0xFFFF");
    pulse_events(SYNC | EMPTY | RELOCK | IGNORED, 65535 + 20);
    for (int i = 0; i < 4; i++)
      expect_read(counters[i], 32'h0000_FFFF);
    pulse_events(SYNC | EMPTY | RELOCK | IGNORED, 3);
    for (int i = 0; i < 4; i++) begin
      expect_read(counters[i], 32'h0000_FFFF);
      expect_write(counters[i], 32'd0);
      expect_read(counters[i], 32'd0);
    end
    expect_write(STATUS, 32'hF0);
    end_test();

    begin_test("counter increment meets its clearing write");
    for (int i = 0; i < 4; i++) begin
      pulse_events(sources[i], 5);
      coincide_events = sources[i];
      write_with_coincidence(counters[i], 32'd0);
      coincide_events = 6'd0;
      expect_read(counters[i], 32'd0);
    end
    expect_write(STATUS, 32'hF0);
    expect_read(STATUS, 32'h00);
    end_test();
  endtask

  task automatic test_high_water();
    begin_test("high-water marks keep the maximum");
    @(negedge clk);
    window_occupancy = 8'd5;
    output_occupancy = 8'd9;
    @(negedge clk);
    window_occupancy = 8'd20;
    output_occupancy = 8'd3;
    @(negedge clk);
    window_occupancy = 8'd7;
    output_occupancy = 8'd200;
    @(negedge clk);
    window_occupancy = 8'd0;
    output_occupancy = 8'd0;
    expect_read(WINDOW_HIGH_WATER, 32'd20);
    expect_read(OUTPUT_HIGH_WATER, 32'd200);
    @(negedge clk);
    window_occupancy = 8'd255;
    output_occupancy = 8'd255;
    @(negedge clk);
    window_occupancy = 8'd0;
    output_occupancy = 8'd0;
    expect_read(WINDOW_HIGH_WATER, 32'd255);
    expect_read(OUTPUT_HIGH_WATER, 32'd255);
    expect_write(WINDOW_HIGH_WATER, 32'hFFFF_FFFF);
    expect_read(WINDOW_HIGH_WATER, 32'd0);
    expect_read(OUTPUT_HIGH_WATER, 32'd255);
    expect_write(OUTPUT_HIGH_WATER, 32'd0);
    expect_read(OUTPUT_HIGH_WATER, 32'd0);
    end_test();

    begin_test("high-water update meets its clearing write");
    coincide_window = 8'd77;
    write_with_coincidence(WINDOW_HIGH_WATER, 32'd0);
    coincide_window = 8'd0;
    coincide_output = 8'd66;
    write_with_coincidence(OUTPUT_HIGH_WATER, 32'd0);
    coincide_output = 8'd0;
    expect_read(WINDOW_HIGH_WATER, 32'd0);
    expect_read(OUTPUT_HIGH_WATER, 32'd0);
    end_test();
  endtask

  task automatic test_refusals();
    logic [11:0] bad_addresses [7] = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h810, 12'hFFC};
    logic [11:0] misaligned [5] = '{12'h001, 12'h002, 12'h003, 12'h011, 12'h016};
    logic [3:0]  strobes [6] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011, 4'b1000};

    expect_write(CTRL, 32'd1);
    wait_sweep_done();
    expect_write(KERNEL_ADDRESS, 32'h0155);

    begin_test("PSLVERR for an address outside the map");
    foreach (bad_addresses[i]) begin
      expect_refused(1'b0, bad_addresses[i], 32'd0, 4'd0);
      expect_refused(1'b1, bad_addresses[i], 32'hFFFF_FFFF, 4'b1111);
    end
    expect_read(CTRL, 32'd1);
    expect_read(KERNEL_ADDRESS, 32'h0155);
    end_test();

    begin_test("PSLVERR for a misaligned address");
    foreach (misaligned[i]) begin
      expect_refused(1'b0, misaligned[i], 32'd0, 4'd0);
      expect_refused(1'b1, misaligned[i], 32'd0, 4'b1111);
    end
    expect_read(CTRL, 32'd1);
    expect_read(KERNEL_ADDRESS, 32'h0155);
    end_test();

    begin_test("PSLVERR for a partial write");
    writes_before = kernel_writes;
    foreach (strobes[i]) begin
      expect_refused(1'b1, CTRL, 32'd0, strobes[i]);
      expect_refused(1'b1, KERNEL_ADDRESS, 32'd0, strobes[i]);
      expect_refused(1'b1, KERNEL_DATA, 32'd0, strobes[i]);
      expect_refused(1'b1, SYNC_ERRORS, 32'd0, strobes[i]);
    end
    expect_read(CTRL, 32'd1);
    expect_read(KERNEL_ADDRESS, 32'h0155);
    check("kernel writes", kernel_writes - writes_before, 0);
    end_test();

    begin_test("PSLVERR for a write to PARTITIONS");
    expect_refused(1'b1, PARTITIONS_REGISTER, 32'd0, 4'b1111);
    expect_read(PARTITIONS_REGISTER, PARTITIONS);
    end_test();

    begin_test("PSLVERR for KERNEL_DATA during a sweep");
    writes_before = kernel_writes;
    tb_sweep = 1'b1;
    expect_refused(1'b1, KERNEL_DATA, 32'h1111_1111, 4'b1111);
    expect_refused(1'b0, KERNEL_DATA, 32'd0, 4'd0);
    tb_sweep = 1'b0;
    expect_read(KERNEL_ADDRESS, 32'h0155);
    check("kernel writes", kernel_writes - writes_before, 0);
    end_test();

    begin_test("PSLVERR for KERNEL_DATA during a pending swap");
    writes_before = kernel_writes;
    tb_swap_pending = 1'b1;
    expect_refused(1'b1, KERNEL_DATA, 32'h2222_2222, 4'b1111);
    expect_refused(1'b0, KERNEL_DATA, 32'd0, 4'd0);
    tb_swap_pending = 1'b0;
    expect_read(KERNEL_ADDRESS, 32'h0155);
    check("kernel writes", kernel_writes - writes_before, 0);
    end_test();

    begin_test("PSLVERR for KERNEL_DATA on a lane of P or more");
    writes_before = kernel_writes;
    for (int lane = PARTITIONS; lane < 8; lane++) begin
      expect_write(KERNEL_ADDRESS, (lane << 10) | 32'h2A);
      expect_refused(1'b1, KERNEL_DATA, 32'h3333_3333, 4'b1111);
      expect_refused(1'b0, KERNEL_DATA, 32'd0, 4'd0);
      expect_read(KERNEL_ADDRESS, (lane << 10) | 32'h2A);
    end
    expect_write(KERNEL_ADDRESS, ((PARTITIONS - 1) << 10) | 32'h2A);
    expect_write(KERNEL_DATA, 32'h4444_4444);
    expect_read(KERNEL_ADDRESS, ((PARTITIONS - 1) << 10) | 32'h2B);
    check("kernel writes", kernel_writes - writes_before, 1);
    end_test();

    expect_write(CTRL, 32'd0);
  endtask

  task automatic test_kernel();
    bit set;

    begin_test("kernel write mapping and auto-increment");
    lanes_words = PARTITIONS * 1024;
    set = !status_active_set;
    writes_before = kernel_writes;
    expect_write(KERNEL_ADDRESS, 32'd0);
    for (int address = 0; address < lanes_words; address++)
      expect_write(KERNEL_DATA, pattern(address, 1));
    check("kernel writes", kernel_writes - writes_before, lanes_words);
    expect_read(KERNEL_ADDRESS, lanes_words & 32'h1FFF);
    for (int address = 0; address < lanes_words; address++)
      if (stored(set, address) !== pattern(address, 1))
        fail($sformatf("coefficient %h stored as %h", address, stored(set, address)));
    end_test();

    begin_test("kernel read-back leaves the address");
    for (int address = 0; address < lanes_words; address++) begin
      expect_write(KERNEL_ADDRESS, address);
      expect_read(KERNEL_DATA, pattern(address, 1));
      if (address % 97 == 0)
        expect_read(KERNEL_ADDRESS, address);
    end
    end_test();

    begin_test("kernel access goes to the shadow set");
    expect_write(COMMAND, 32'd1);
    set = !status_active_set;
    expect_write(KERNEL_ADDRESS, 32'h0041);
    expect_read(KERNEL_DATA, 32'd0);
    expect_write(KERNEL_DATA, 32'hCAFE_F00D);
    check("shadow set word", stored(set, 32'h41), 32'hCAFE_F00D);
    check("other set word", stored(!set, 32'h41), pattern(32'h41, 1));
    expect_write(COMMAND, 32'd1);
    expect_write(KERNEL_ADDRESS, 32'h0041);
    expect_read(KERNEL_DATA, pattern(32'h41, 1));
    end_test();

    if (PARTITIONS == 8) begin
      begin_test("kernel address wraps from 0x1FFF to 0");
      expect_write(KERNEL_ADDRESS, 32'h1FFF);
      expect_write(KERNEL_DATA, 32'h7777_0001);
      expect_read(KERNEL_ADDRESS, 32'd0);
      check("last coefficient", stored(!status_active_set, 32'h1FFF), 32'h7777_0001);
      end_test();
    end
  endtask

  task automatic test_latency();
    begin_test("access latency");
    expect_write(KERNEL_ADDRESS, 32'h0003);
    register_waits = '{1000, 0};
    kernel_waits = '{1000, 0};
    for (int i = 0; i < 40; i++) begin
      expect_read(CTRL, 32'd0);
      register_waits[0] = (last_waits < register_waits[0]) ? last_waits : register_waits[0];
      register_waits[1] = (last_waits > register_waits[1]) ? last_waits : register_waits[1];
      expect_write(KERNEL_ADDRESS, 32'h0003);
      expect_read(KERNEL_DATA, pattern(3, 1));
      kernel_waits[0] = (last_waits < kernel_waits[0]) ? last_waits : kernel_waits[0];
      kernel_waits[1] = (last_waits > kernel_waits[1]) ? last_waits : kernel_waits[1];
      clk_cycles(i % 7);
    end
    $display("  wait states: register %0d to %0d, kernel coefficient %0d to %0d",
             register_waits[0], register_waits[1], kernel_waits[0], kernel_waits[1]);
    if (register_waits[1] > 4 || kernel_waits[1] > 5)
      fail("more wait states than specified");
    for (int i = 0; i < 5; i++)
      expect_refused(1'b1, PARTITIONS_REGISTER, 32'd0, 4'b1111);
    check("wait states of a decode error", last_waits, 0);
    end_test();

    begin_test("back-to-back transfers");
    keep_select = 1'b1;
    register_waits = '{1000, 0};
    for (int i = 0; i < 6; i++) begin
      expect_write(KERNEL_ADDRESS, 32'h0100 + i);
      expect_read(KERNEL_ADDRESS, 32'h0100 + i);
      register_waits[0] = (last_waits < register_waits[0]) ? last_waits : register_waits[0];
      register_waits[1] = (last_waits > register_waits[1]) ? last_waits : register_waits[1];
      expect_read(KERNEL_DATA, pattern(32'h0100 + i, 1));
    end
    keep_select = 1'b0;
    $display("  wait states back to back: register %0d to %0d", register_waits[0], register_waits[1]);
    expect_read(CTRL, 32'd0);
    end_test();
  endtask

  // CORE RESET
  bit reset_released;

  task automatic core_reset_at(input int cycle, input int offset);
    reset_released = 1'b0;
    @(posedge pclk);
    repeat (cycle) @(posedge pclk);
    #(offset);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reset_released = 1'b1;
  endtask

  // A transfer meets a core reset that starts in its given cycle. It must end
  // either normally with the right data or refused with zero data.
  task automatic core_reset_during(input int kind, input int cycle, input int offset);
    logic [31:0] want;
    string       outcome;
    expect_write(KERNEL_ADDRESS, 32'h02BC);
    reset_released = 1'b0;
    fork
      core_reset_at(cycle, offset);
    join_none
    case (kind)
      0: begin apb_read(KERNEL_ADDRESS); want = 32'h02BC; end
      1: begin apb_write(KERNEL_ADDRESS, 32'h0123); want = 32'd0; end
      default: begin apb_write(KERNEL_DATA, 32'h5555_AAAA); want = 32'd0; end
    endcase
    outcome = !last_completed ? "not completed" : last_error ? "refused" : "completed";
    $display("  %s: %s", test_name, outcome);
    if (!last_completed)
      fail("transfer in flight did not complete");
    else if (last_error)
      check("data of the refused transfer", last_data, 32'd0);
    else
      check("data of the completed transfer", last_data, want);
    if (cycle == 0 && !last_error)
      fail("transfer started with the reset was not refused");
    if (reset_released)
      fail("transfer in flight outlasted the reset");
    wait (reset_released);
    expect_refused(1'b0, PARTITIONS_REGISTER, 32'd0, 4'd0);
    wait_sweep_done();
    check_reset_values();
  endtask

  task automatic test_core_reset();
    string kinds [3] = '{"register read", "register write", "kernel write"};
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle < 7; cycle++) begin
        begin_test($sformatf("core reset in cycle %0d of a %s", cycle, kinds[kind]));
        core_reset_during(kind, cycle, 1100 + 1300 * cycle);
        end_test();
      end

    for (int offset = 300; offset < 10000; offset += 2350) begin
      begin_test($sformatf("access around a core reset released %0d ps into a cycle", offset));
      reset_released = 1'b0;
      fork
        core_reset_at(0, offset);
      join_none
      wait (!rst_n);
      @(posedge pclk);
      @(posedge pclk);
      expect_refused(1'b0, CTRL, 32'd0, 4'd0);
      wait (reset_released);
      expect_refused(1'b0, PARTITIONS_REGISTER, 32'd0, 4'd0);
      wait_sweep_done();
      for (int cycle = 1; cycle <= 5; cycle++) begin
        if (cycle == 3)
          continue;
        core_reset_then_read(offset, cycle);
        if (!last_completed)
          fail($sformatf("access in cycle %0d did not complete", cycle));
        else if (cycle <= 2 && !last_error)
          fail($sformatf("access in cycle %0d after release not refused", cycle));
        else if (cycle >= 4 && (last_error || last_data !== PARTITIONS))
          fail($sformatf("access in cycle %0d after release did not reach the core", cycle));
        expect_refused(1'b1, KERNEL_DATA, 32'h1, 4'b1111);
        expect_refused(1'b0, KERNEL_DATA, 32'h0, 4'd0);
        wait_sweep_done();
        expect_read(KERNEL_DATA, 32'd0);
      end
      end_test();
    end
  endtask

  // An access starting in the given pclk cycle after the pin is released
  task automatic core_reset_then_read(input int offset, input int cycle);
    reset_released = 1'b0;
    fork
      core_reset_at(0, offset);
    join_none
    wait (reset_released);
    repeat (cycle - 1) @(posedge pclk);
    apb_read(PARTITIONS_REGISTER);
  endtask

  // APB RESET
  bit apb_released;

  task automatic apb_reset_at(input int cycle, input int offset);
    apb_released = 1'b0;
    @(posedge pclk);
    repeat (cycle) @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    apb_released = 1'b1;
  endtask

  // The core keeps its registers, and the dropped transfer either took
  // effect once or not at all.
  task automatic apb_reset_during(input int kind, input int cycle, input int offset);
    int  writes;
    logic [31:0] address;
    expect_write(KERNEL_ADDRESS, 32'h0204);
    writes = kernel_writes;
    pulse_events(EMPTY, 3);
    apb_released = 1'b0;
    fork
      apb_reset_at(cycle, offset);
    join_none
    drop_on_reset = 1'b1;
    case (kind)
      0: apb_read(KERNEL_ADDRESS);
      1: apb_write(KERNEL_ADDRESS, 32'h0123);
      default: apb_write(KERNEL_DATA, 32'h6666_9999);
    endcase
    drop_on_reset = 1'b0;
    if (last_completed && last_error)
      fail("transfer refused");
    if (last_completed && kind == 0)
      check("data of the completed read", last_data, 32'h0204);
    if (apb_released)
      fail("transfer in flight outlasted the reset");
    check("enable during the reset", 32'(enable), 32'd1);
    wait (apb_released);
    if (kind == 0) begin
      expect_read(KERNEL_ADDRESS, 32'h0204);
    end else begin
      apb_read(KERNEL_ADDRESS);
      address = last_data;
      if (last_error || !last_completed)
        fail("first read after the reset did not complete normally");
      if (kind == 1 && address != 32'h0204 && address != 32'h0123)
        fail($sformatf("address %h after a dropped write", address));
      if (kind == 2 && !((address == 32'h0204 && kernel_writes == writes) ||
                         (address == 32'h0205 && kernel_writes == writes + 1)))
        fail($sformatf("address %h after %0d kernel writes", address, kernel_writes - writes));
    end
    check("core side idle", 32'({dut.u_core.state, dut.u_core.acknowledge}), 32'd0);
    expect_read(CTRL, 32'd1);
    expect_read(EMPTY_CYCLES, 32'd3);
    expect_write(EMPTY_CYCLES, 32'd0);
  endtask

  task automatic test_apb_reset();
    string kinds [3] = '{"register read", "register write", "kernel write"};
    expect_write(CTRL, 32'd1);
    wait_sweep_done();
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle < 7; cycle++) begin
        begin_test($sformatf("APB reset in cycle %0d of a %s", cycle, kinds[kind]));
        apb_reset_during(kind, cycle, 2900 + 1100 * cycle);
        end_test();
      end

    begin_test("access held through an APB reset");
    fork
      apb_reset_at(0, 4000);
    join_none
    wait (apb_reset);
    apb_read(CTRL);
    if (!last_completed || last_error || last_data !== 32'd1)
      fail("held read did not complete normally");
    if (last_waits < 3)
      fail($sformatf("held read waited only %0d cycles", last_waits));
    wait (apb_released);
    end_test();

    begin_test("access in the first cycle after an APB reset");
    fork
      apb_reset_at(0, 7000);
    join_none
    wait (apb_released);
    expect_write(KERNEL_ADDRESS, 32'h0321);
    expect_read(KERNEL_ADDRESS, 32'h0321);
    expect_read(CTRL, 32'd1);
    end_test();

    expect_write(CTRL, 32'd0);
    wait_sweep_done();
  endtask

  task automatic test_both_resets();
    begin_test("both resets together");
    expect_write(CTRL, 32'd1);
    expect_write(KERNEL_ADDRESS, 32'h0777);
    pulse_events(SYNC | RELOCK, 2);
    @(posedge pclk);
    #2500;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_read(CTRL);
    if (!last_completed)
      fail("first access after both resets did not complete");
    wait_sweep_done();
    check_reset_values();
    end_test();

    begin_test("APB side released before the core");
    presetn = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    fork
      expect_refused(1'b1, CTRL, 32'd1, 4'b1111);
      #(2 * RESET_LENGTH) rst_n = 1'b1;
    join
    wait (rst_n);
    repeat (4) @(posedge pclk);
    wait_sweep_done();
    check_reset_values();
    end_test();

    // The core leaves reset half a cycle after the APB side could first start
    // a transfer, so a refused write must not have reached it.
    begin_test("core released just after the APB side");
    presetn = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    fork
      apb_write(KERNEL_ADDRESS, 32'h0456);
      begin
        @(negedge apb_reset);
        @(posedge pclk);
        #2000;
        rst_n = 1'b1;
      end
    join
    if (!last_completed)
      fail("write did not complete");
    repeat (4) @(posedge pclk);
    expect_read(KERNEL_ADDRESS, last_error ? 32'd0 : 32'h0456);
    wait_sweep_done();
    end_test();
  endtask

  // SEQUENCE
  initial begin
    for (int m = 0; m < 64; m++)
      slot_of_bin[slot_order[m]] = m;

    #(RESET_LENGTH + 1234);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    wait_sweep_done();

    test_reset_values();
    test_control();
    test_status();
    test_counters();
    test_high_water();
    test_refusals();
    test_kernel();
    test_latency();
    test_core_reset();
    test_apb_reset();
    test_both_resets();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
