/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
`include "fdc_partitions.vh"

module fdc_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // REGISTER MAP
  localparam logic [11:0] CTRL              = 12'h000;
  localparam logic [11:0] COMMAND           = 12'h004;
  localparam logic [11:0] STATUS            = 12'h008;
  localparam logic [11:0] PARTITIONS        = 12'h00C;
  localparam logic [11:0] KERNEL_ADDRESS    = 12'h010;
  localparam logic [11:0] KERNEL_DATA       = 12'h014;
  localparam logic [11:0] SYNC_ERRORS       = 12'h018;
  localparam logic [11:0] EMPTY_CYCLES      = 12'h01C;
  localparam logic [11:0] RELOCKS           = 12'h020;
  localparam logic [11:0] SWAPS_IGNORED     = 12'h024;
  localparam logic [11:0] WINDOW_HIGH_WATER = 12'h028;
  localparam logic [11:0] OUTPUT_HIGH_WATER = 12'h02C;

  localparam int LOCKED          = 0;
  localparam int SWEEP           = 1;
  localparam int SWAP_PENDING    = 2;
  localparam int ACTIVE_SET      = 3;
  localparam int SYNC_ERROR      = 4;
  localparam int WINDOW_OVERFLOW = 5;
  localparam int OUTPUT_OVERFLOW = 6;
  localparam int SWAP_IGNORED    = 7;

  localparam int P             = `FDC_PARTITIONS;
  localparam int RELEASE_P     = 6;     // its cases sit in tests/cases, other P in tests/cases/pN
  localparam int FIRST_OUTPUT  = 1648;
  localparam int FRAME         = 1024;
  localparam int RESET_PCLK_CYCLES = 5;    // reset width, 50 ns of pclk
  localparam int RESET_CORE_CYCLES = 70;   // and at least 70 core cycles
  localparam int MAX_LINES     = 16384;
  localparam int MAX_KERNEL    = 8192;

  // PINS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic [3:0]  in_channel = '0;
  logic [15:0] in_sample = '0;
  wire         out_valid;
  wire  [3:0]  out_channel;
  wire  [15:0] out_sample;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;

  fdc dut (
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // pclk is asynchronous to the core: its period is 10 ns off by a small
  // frequency offset, and its first edge comes at an odd femtosecond time.
  // Every expectation below counts core cycles and pclk edges, so any core
  // period and any ratio, 16:1 included, can be given. A passing run stops
  // both clocks and ends when no event is left, because $finish would print a
  // line of its own after BENCH PASS.
  bit  running = 1'b1;
  real period_ns = 0.7143;
  real pclk_ns = 10.0;
  real pclk_ppm = 40.0;
  real pclk_phase_ns = 3.141593;
  real pclk_period;             // APB period with its offset
  real clock_period;            // core period as simulated, after rounding
  real last_clk_edge;
  longint cycle = -1;           // index of the core cycle in progress

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.25;
    while (running) begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("pclk_ppm=%f", pclk_ppm));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    pclk_period = pclk_ns * (1.0 + pclk_ppm * 1.0e-6);
    $display("clocks: clk %0.4f ns, pclk %0.6f ns (%0.1f ppm off %0.3f ns), first pclk edge at %0.6f ns",
             period_ns, pclk_period, pclk_ppm, pclk_ns, pclk_phase_ns);
    #(pclk_phase_ns);
    while (running) begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // FAILURE AND CHECKS
  string test_name = "workload";

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "BENCH FAIL %s", reason);
  endtask

  task automatic check(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
    $display("check %s = 0x%0h ok", what, got);
  endtask

  task automatic check_true(input string what, input bit condition);
    if (!condition)
      fail(what);
    $display("check %s ok", what);
  endtask

  // WATCHDOG
  // A run may take up to watchdog_cycles core cycles of traffic and
  // watchdog_edges pclk cycles of register accesses, so its bound follows
  // both clocks.
  longint watchdog_cycles = 100000;
  longint watchdog_edges = 20000;

  initial begin
    while (running) begin
      #1000;
      if ($realtime > watchdog_cycles * period_ns + watchdog_edges * pclk_period)
        fail($sformatf("watchdog at %0.0f ns in %s (bound %0d core cycles and %0d pclk cycles)",
                       $realtime, test_name, watchdog_cycles, watchdog_edges));
    end
  end

  // CASE FILES
  string       cases_dir = P == RELEASE_P ? "tests/cases" : $sformatf("tests/cases/p%0d", P);
  logic [20:0] input_lines [MAX_LINES];
  logic [20:0] expected_lines [MAX_LINES];
  logic [44:0] kernel_lines [MAX_KERNEL];
  logic [44:0] kernel_next_lines [MAX_KERNEL];
  logic [31:0] params [8];
  int          trace_length;
  int          kernel_count;
  int          kernel_next_count;
  int          swap_frame;
  int          case_lock_line;          // first line with a valid channel-0 sample

  task automatic load_case(input string name);
    string folder = {cases_dir, "/", name, "/"};
    int handle;

    handle = $fopen({folder, "params.hex"}, "r");
    if (handle == 0)
      fail($sformatf("case %s not found under %s", name, cases_dir));
    $fclose(handle);
    $readmemh({folder, "params.hex"}, params);
    trace_length = params[0];
    kernel_count = params[1];
    kernel_next_count = params[2];
    swap_frame = params[3];
    if (trace_length > MAX_LINES || kernel_count > MAX_KERNEL || kernel_next_count > MAX_KERNEL)
      fail($sformatf("case %s is larger than the bench arrays", name));
    if (params[4] != P)
      fail($sformatf("case %s under %s is for %0d partitions, the bench is built for %0d",
                     name, cases_dir, params[4], P));

    for (int i = 0; i < MAX_LINES; i++) begin
      input_lines[i] = '0;
      expected_lines[i] = '0;
    end
    $readmemh({folder, "input.hex"}, input_lines, 0, trace_length - 1);
    $readmemh({folder, "expected.hex"}, expected_lines, 0, trace_length - 1);
    if (kernel_count > 0)
      $readmemh({folder, "kernel.hex"}, kernel_lines, 0, kernel_count - 1);
    if (kernel_next_count > 0)
      $readmemh({folder, "kernel_next.hex"}, kernel_next_lines, 0, kernel_next_count - 1);

    case_lock_line = -1;
    for (int i = 0; i < trace_length && case_lock_line < 0; i++)
      if (input_lines[i][20] && input_lines[i][19:16] == 4'd0)
        case_lock_line = i;
    if (case_lock_line < 0)
      fail($sformatf("case %s never offers a channel-0 sample", name));
    $display("case %s: %0d cycles, %0d kernel words, %0d next, swap frame %0d, lock line %0d",
             name, trace_length, kernel_count, kernel_next_count, swap_frame, case_lock_line);
  endtask

  // SAMPLE STREAM
  // In PLAN mode line first_line of the case is driven in cycle plan_origin.
  // Before it the stream is idle or a sequencer filler aligned to the origin,
  // and after the last line it continues as a clean sequencer in the phase of
  // the block's own lock, so that no counter moves while software reads it.
  typedef enum {STREAM_IDLE, STREAM_SEQUENCER, STREAM_PLAN, STREAM_WINDOW} stream_mode_t;

  stream_mode_t stream_mode = STREAM_IDLE;
  longint plan_origin;
  int     plan_first;
  int     plan_last;
  bit     plan_filler;
  longint sequencer_base;
  longint window_start;         // window_length channel-0 samples in a row from here
  int     window_length = 16;
  longint wrong_channel_cycle = -1;

  // lock of the driven stream
  bit     tracked_locked;
  longint tracked_lock;
  longint tracked_hold;
  longint tracked_stray;
  int     tracked_relocks;

  task automatic track(input longint t, input logic valid, input logic [3:0] channel);
    if (!tracked_locked) begin
      if (valid && channel == 4'd0 && t >= tracked_hold) begin
        tracked_locked = 1'b1;
        tracked_lock = t;
        tracked_stray = -1000;
      end
    end else if (valid && channel == 4'd0 && ((t - tracked_lock) % 16) != 0) begin
      if (tracked_stray == t - 16) begin
        tracked_locked = 1'b0;
        tracked_hold = t + 300;
        tracked_relocks++;
      end else begin
        tracked_stray = t;
      end
    end
  endtask

  function automatic logic [20:0] sequencer_word(input longint t, input longint base);
    sequencer_word = {1'b1, 4'((t - base) % 16), 16'($urandom)};
  endfunction

  function automatic logic [20:0] stream_word(input longint t);
    longint line;
    stream_word = '0;
    case (stream_mode)
      STREAM_SEQUENCER: stream_word = sequencer_word(t, sequencer_base);
      STREAM_WINDOW:
        if (t >= window_start && t < window_start + window_length)
          stream_word = {1'b1, 4'd0, 16'd0};
      STREAM_PLAN: begin
        line = plan_first + (t - plan_origin);
        if (t < plan_origin) begin
          if (plan_filler)
            stream_word = sequencer_word(t, plan_origin);
        end else if (line <= plan_last) begin
          stream_word = input_lines[line];
        end else if (tracked_locked) begin
          stream_word = sequencer_word(t, tracked_lock);
        end
      end
      default: ;
    endcase
  endfunction

  // OUTPUT CHECKER
  // Mode CHECK_TRACE compares every cycle whose case line lies in
  // [compare_first, compare_last] and expects a quiet output before the origin.
  typedef enum {CHECK_OFF, CHECK_QUIET, CHECK_TRACE} check_mode_t;

  check_mode_t check_mode = CHECK_OFF;
  longint quiet_from;
  int     compare_first;
  int     compare_last;
  int     mismatches;
  longint compared;
  longint first_valid = -1;     // first out_valid cycle since armed
  longint last_valid = -1;
  longint valid_count;
  longint valid_window_end;
  longint power_window_start = -1;
  longint power_window_end = -1;

  // latency bookkeeping of the first lock
  longint input_cycle [16][1024];
  longint output_cycle [16][1024];
  int     input_count [16];
  int     output_count [16];

  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= 8)
      $display("mismatch %s", text);
    if (mismatches == 8)
      fail($sformatf("%0d output mismatches, see above", mismatches));
  endtask

  task automatic observe(input longint t);
    longint line;
    logic [20:0] seen;
    logic [20:0] want;

    seen = {out_valid, out_channel, out_sample};
    if (!out_valid && (out_channel != 0 || out_sample != 0))
      mismatch($sformatf("cycle %0d: out_channel/out_sample 0x%0h/0x%0h with out_valid low",
                         t, out_channel, out_sample));

    if (out_valid && first_valid < 0)
      first_valid = t;
    if (out_valid)
      last_valid = t;
    if (out_valid && t <= valid_window_end)
      valid_count++;

    if (out_valid && output_count[out_channel] < 1024) begin
      output_cycle[out_channel][output_count[out_channel]] = t;
      output_count[out_channel]++;
    end

    case (check_mode)
      CHECK_QUIET:
        if (t >= quiet_from && out_valid)
          mismatch($sformatf("cycle %0d: out_valid high where the block must be quiet", t));
      CHECK_TRACE: begin
        line = plan_first + (t - plan_origin);
        if (t < plan_origin) begin
          if (out_valid && t >= quiet_from)
            mismatch($sformatf("cycle %0d: out_valid high before the trace", t));
        end else if (line >= compare_first && line <= compare_last) begin
          want = expected_lines[line];
          compared++;
          if (seen !== want)
            mismatch($sformatf("cycle %0d line %0d: got %0h_%0h_%04h, expected %0h_%0h_%04h",
                               t, line, seen[20], seen[19:16], seen[15:0],
                               want[20], want[19:16], want[15:0]));
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge clk) begin
    logic [20:0] word;

    if (cycle >= 0)
      observe(cycle);

    cycle = cycle + 1;
    if (cycle == 1)
      clock_period = $realtime - last_clk_edge;
    last_clk_edge = $realtime;
    if (cycle == power_window_start)
      $display("FIGURE power_window_start_ns %0.3f", $realtime);
    if (cycle == power_window_end)
      $display("FIGURE power_window_end_ns %0.3f", $realtime);

    word = stream_word(cycle);
    if (cycle == wrong_channel_cycle && word[20])
      word[19:16] = word[19:16] == 4'd5 ? 4'd6 : 4'd5;
    if (stream_mode == STREAM_PLAN && cycle >= plan_origin) begin
      track(cycle, word[20], word[19:16]);
      if (tracked_locked && word[20] && tracked_relocks == 0) begin
        if (word[19:16] == 4'((cycle - tracked_lock) % 16) && input_count[word[19:16]] < 1024) begin
          input_cycle[word[19:16]][input_count[word[19:16]]] = cycle;
          input_count[word[19:16]]++;
        end
      end
    end
    in_valid <= word[20];
    in_channel <= word[20] ? word[19:16] : 4'd0;
    in_sample <= word[20] ? word[15:0] : 16'd0;
  end

  // APB MONITOR
  // apb_prdata must be zero outside a completing read, and apb_pready low
  // while the slave is held in reset.
  int     apb_reset_edges;
  longint pclk_edges;
  real    pclk_simulated;       // APB period as simulated, after rounding
  real    last_pclk_edge;
  longint release_edge;         // pclk edge count when the last reset pulse ended

  // The registers start at random in a netlist, so the checks wait until the
  // first APB reset has acted.
  bit apb_reset_seen;

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges == 2)
      pclk_simulated = $realtime - last_pclk_edge;
    last_pclk_edge = $realtime;
    if (apb_reset_seen && !(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata != 0)
      fail($sformatf("apb_prdata 0x%0h outside a completing read at %0.1f ns", apb_prdata, $realtime));
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    if (apb_reset_edges > 3)
      apb_reset_seen = 1;
    if (apb_reset_edges > 3 && apb_pready)
      fail($sformatf("apb_pready high during the APB reset at %0.1f ns", $realtime));
  end

  // APB MASTER
  // Tasks sample the slave at the falling pclk edge and drive 0.5 ns after the
  // rising edge. Timed tasks resume in no fixed order against the static
  // processes, so nothing here may change on an active edge. Every task starts
  // between edges and returns just after the edge that completes its transfer,
  // so back-to-back calls leave no idle cycle.
  logic        sampled_ready;
  logic        sampled_error;
  logic [31:0] sampled_data;
  logic        sampled_presetn;
  longint      edge_cycle;      // core cycle in progress at the last rising pclk edge
  real         edge_time;
  real         edge_last_clk;

  task automatic next_edge();
    @(negedge pclk);
    sampled_ready = apb_pready;
    sampled_error = apb_pslverr;
    sampled_data = apb_prdata;
    sampled_presetn = presetn;
    @(posedge pclk);
    edge_cycle = cycle;
    edge_time = $realtime;
    edge_last_clk = last_clk_edge;
    #0.5;
  endtask

  bit     apb_dropped;
  int     apb_waits;
  longint apb_setup_cycle;      // core cycle at the edge that samples the setup phase

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    apb_dropped = 1'b0;
    apb_waits = 0;
    rdata = '0;
    error = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom);
    next_edge();
    apb_setup_cycle = edge_cycle;
    if (!sampled_presetn) begin
      apb_dropped = 1'b1;
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;

    forever begin
      next_edge();
      if (!sampled_presetn) begin
        apb_dropped = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (sampled_ready)
        break;
      apb_waits++;
      if (apb_waits > 100 && presetn)
        fail($sformatf("APB access to 0x%03h never completes", address));
    end

    rdata = sampled_data;
    error = sampled_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (error && rdata != 0)
      fail($sformatf("refused access to 0x%03h returns 0x%0h", address, rdata));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, '0, 4'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h refused", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb(1'b1, address, data, 4'hF, unused, error);
    if (error)
      fail($sformatf("write of 0x%0h to 0x%03h refused", data, address));
  endtask

  task automatic expect_refused(input string what, input bit write, input logic [11:0] address,
                                input logic [31:0] data = '0, input logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    bit error;
    apb(write, address, data, strobe, rdata, error);
    if (!error)
      fail($sformatf("%s completes without PSLVERR", what));
    $display("check %s refused ok", what);
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_register(address, data);
    check(name, data, want);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  // Polls STATUS until the bit has the value. Refused reads count as not yet,
  // because the first reads after a core reset are refused.
  task automatic wait_status(input int bit_index, input bit value, input int limit = 4000);
    logic [31:0] status;
    bit error;
    for (int i = 0; i < limit; i++) begin
      apb(1'b0, STATUS, '0, 4'h0, status, error);
      if (!error && status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d never reads %0d", bit_index, value));
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      next_edge();
  endtask

  // KERNEL LOADING
  // KERNEL_ADDRESS is written only where the list leaves the auto-increment.
  int kernel_writes_left;

  function automatic int kernel_writes(input bit next_set);
    int expected_address = -1;
    int count = next_set ? kernel_next_count : kernel_count;
    logic [44:0] line;
    kernel_writes = count;
    for (int i = 0; i < count; i++) begin
      line = next_set ? kernel_next_lines[i] : kernel_lines[i];
      if (int'(line[44:32]) != expected_address)
        kernel_writes++;
      expected_address = (int'(line[44:32]) + 1) % 8192;
    end
  endfunction

  task automatic load_kernel(input bit next_set);
    int expected_address = -1;
    logic [44:0] line;
    int count = next_set ? kernel_next_count : kernel_count;

    kernel_writes_left = kernel_writes(next_set);
    for (int i = 0; i < count; i++) begin
      line = next_set ? kernel_next_lines[i] : kernel_lines[i];
      if (int'(line[44:32]) != expected_address) begin
        write_register(KERNEL_ADDRESS, {19'd0, line[44:32]});
        kernel_writes_left--;
      end
      write_register(KERNEL_DATA, line[31:0]);
      kernel_writes_left--;
      expected_address = (int'(line[44:32]) + 1) % 8192;
    end
  endtask

  // Reads back words spread over the case's kernel list, first to last.
  task automatic check_kernel_cleared(input string when);
    logic [12:0] address;
    for (int k = 0; k <= 8; k++) begin
      address = kernel_lines[k * (kernel_count - 1) / 8][44:32];
      write_register(KERNEL_ADDRESS, {19'd0, address});
      check_register($sformatf("shadow kernel word 0x%04h %s", address, when), KERNEL_DATA, 0);
    end
  endtask

  // RESETS
  // A reset pulse lasts the given multiple of the specification's width in
  // both clocks and ends 1 ns after a pclk edge, as it began.
  task automatic hold_reset(input int multiple);
    longint first_cycle = cycle;
    repeat (RESET_PCLK_CYCLES * multiple) @(posedge pclk);
    while (cycle < first_cycle + RESET_CORE_CYCLES * multiple)
      @(posedge pclk);
    #1;
  endtask

  // Reset pins change 1 ns after a pclk edge, so an access started at the
  // release is sampled as setup by the next edge.
  task automatic power_up();
    logic [31:0] lanes;

    check_mode = CHECK_OFF;
    next_edge();
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    hold_reset(2);
    next_edge();
    #0.5;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(SWEEP, 1'b0);

    read_register(PARTITIONS, lanes);
    $display("PARTITIONS register reads %0d, bench built for %0d", lanes, P);
    check("PARTITIONS after power-up", lanes, P);
  endtask

  longint core_reset_cycle;     // core cycle in which rst_n last fell

  task automatic assert_resets(input bit core, input bit apb_side);
    next_edge();
    #0.5;
    if (core) begin
      rst_n = 1'b0;
      core_reset_cycle = cycle;
      if (check_mode != CHECK_OFF) begin
        check_mode = CHECK_QUIET;
        quiet_from = cycle + 4;
      end
    end
    if (apb_side)
      presetn = 1'b0;
    hold_reset(1);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_edge = pclk_edges;
    sweep_start_cycle = cycle;
  endtask

  // Returns at the moment an access must be issued to start in the given pclk
  // cycle after the last reset release, counting that cycle as the first.
  task automatic wait_release_cycle(input int number);
    if (pclk_edges > release_edge + number - 1)
      fail($sformatf("bench: pclk cycle %0d after the release has passed", number));
    while (pclk_edges < release_edge + number - 1)
      next_edge();
  endtask

  // SWEEP WINDOWS
  // An access that must meet a sweep is followed by a STATUS read, which must
  // reach the core within the 256 cycles of the sweep. The sweep is counted
  // from the setup edge of the enable write or from the reset release, and
  // both that start and the read cross to the core in the same few cycles.
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_MARGIN = 4;
  longint sweep_start_cycle;

  task automatic check_sweep_running(input string what);
    logic [31:0] status;
    read_status(status);
    if (apb_setup_cycle - sweep_start_cycle > SWEEP_CYCLES - SWEEP_MARGIN)
      fail($sformatf("bench: for %s the STATUS read was set up %0d core cycles into the %0d-cycle sweep",
                     what, apb_setup_cycle - sweep_start_cycle, SWEEP_CYCLES));
    $display("STATUS read for %s set up %0d core cycles into the sweep", what, apb_setup_cycle - sweep_start_cycle);
    check(what, status[SWEEP], 1);
  endtask

  // Sets ENABLE and starts counting its sweep
  task automatic enable_with_sweep();
    write_register(CTRL, 32'h1);
    sweep_start_cycle = apb_setup_cycle;
  endtask

  // COMMON STEPS
  task automatic prepare(input string name);
    logic [31:0] status;

    load_case(name);
    power_up();
    load_kernel(1'b0);
    write_register(COMMAND, 32'h1);
    read_status(status);
    check("ACTIVE_SET after the swap while disabled", status[ACTIVE_SET], 1);
    write_register(CTRL, 32'h1);
    wait_status(SWEEP, 1'b0);
  endtask

  task automatic clear_tracking();
    if (mismatches != 0)
      fail($sformatf("%0d output mismatches before cycle %0d", mismatches, cycle));
    tracked_locked = 1'b0;
    tracked_hold = 0;
    tracked_relocks = 0;
    first_valid = -1;
    valid_count = 0;
    valid_window_end = -1;
    mismatches = 0;
    compared = 0;
    for (int c = 0; c < 16; c++) begin
      input_count[c] = 0;
      output_count[c] = 0;
    end
  endtask

  // Starts the case a few cycles ahead so the clock-domain hand-over of the
  // plan variables never races the core clock process.
  task automatic start_trace(input int first_line = 0, input int last_line = -1, input bit filler = 1'b0,
                             input longint origin = -1);
    clear_tracking();
    plan_first = first_line;
    plan_last = last_line < 0 ? trace_length - 1 : last_line;
    plan_filler = filler;
    plan_origin = origin < 0 ? cycle + 4 : origin;
    compare_first = first_line;
    compare_last = plan_last;
    quiet_from = cycle + 4;
    stream_mode = STREAM_PLAN;
    check_mode = CHECK_TRACE;
  endtask

  function automatic longint trace_end();
    return plan_origin + (plan_last - plan_first);
  endfunction

  task automatic finish_trace(input string name);
    wait_cycle(trace_end() + 2);
    if (mismatches != 0)
      fail($sformatf("%0d output mismatches in %s", mismatches, name));
    check_mode = CHECK_OFF;
    $display("check %s outputs: %0d cycles compared ok", name, compared);
  endtask

  task automatic check_counters();
    check_register("SYNC_ERRORS", SYNC_ERRORS, params[5]);
    check_register("EMPTY_CYCLES", EMPTY_CYCLES, params[6]);
    check_register("RELOCKS", RELOCKS, params[7]);
  endtask

  // SWAP DURING THE RUN
  localparam int KERNEL_WRITE_PCLK_CYCLES = 8;   // setup, access and up to 5 wait states, and one spare
  // The next set is loaded from the end of the enable sweep. The trace starts
  // once the writes left fit in the cycles before the request, so the last
  // writes meet live traffic and the request still falls in frame F - 1.
  task automatic run_swap();
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    longint request_cycle;
    int budget;

    prepare("swap");
    if (swap_frame == 0)
      fail("case swap has no swap frame");
    budget = int'((case_lock_line + FRAME * (swap_frame - 1)) * clock_period / (KERNEL_WRITE_PCLK_CYCLES * pclk_simulated));

    kernel_writes_left = kernel_writes(1'b1);
    fork
      load_kernel(1'b1);
      begin
        while (kernel_writes_left > budget)
          next_edge();
        start_trace();
      end
    join
    request_cycle = plan_origin + (case_lock_line - plan_first) + FRAME * (swap_frame - 1) + 300;
    if (cycle >= request_cycle - 20)
      fail("kernel_next still loading at the swap request");
    $display("kernel_next loaded in trace cycle %0d, swap request due in cycle %0d",
             cycle - plan_origin, request_cycle - plan_origin);

    write_register(KERNEL_ADDRESS, {19'd0, kernel_lines[0][44:32]});
    wait_cycle(request_cycle);
    write_register(COMMAND, 32'h1);
    $display("swap requested in trace cycle %0d", apb_setup_cycle - plan_origin);
    read_status(status);
    check("SWAP_PENDING after the request", status[SWAP_PENDING], 1);

    do
      read_status(status);
    while (status[SWAP_PENDING]);
    apb(1'b1, KERNEL_DATA, 32'h7FFF_8001, 4'hF, unused, error);
    $display("SWAP_PENDING seen low in trace cycle %0d", apb_setup_cycle - plan_origin);
    check("PSLVERR of the kernel write right after SWAP_PENDING falls", error, 0);
    check("STATUS.ACTIVE_SET after the swap", status[ACTIVE_SET], 0);

    finish_trace("swap");
    check_counters();
  endtask

  // LATENCY AND THROUGHPUT
  task automatic report_figures();
    longint worst = -1;
    longint best = 64'd1 << 40;
    int blocks = 0;
    longint latency;
    real throughput;

    for (int c = 0; c < 16; c++) begin
      for (int b = 0; ; b++) begin
        int first = 8 * (c / 2) + 64 * b;
        if (first + 63 >= input_count[c] || first >= output_count[c])
          break;
        latency = output_cycle[c][first] - input_cycle[c][first + 63];
        worst = latency > worst ? latency : worst;
        best = latency < best ? latency : best;
        blocks++;
      end
    end
    if (blocks == 0)
      fail("no complete block to measure latency");

    throughput = real'(valid_count) / real'(valid_window_end - first_valid + 1);
    $display("FIGURE throughput_samples_per_cycle %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", worst);
    check_true($sformatf("latency of all %0d blocks is exactly 640 (%0d to %0d)", blocks, best, worst),
               best == 640 && worst == 640);
    check_true("one correction sample per cycle", valid_count == valid_window_end - first_valid + 1);
  endtask

  // POWER WINDOW
  // The last lane multiplies live spectra from block P - 1 on, and pair 7's
  // block P - 1 leaves the output where pair 0's block P enters it, so from
  // the first output of block P every lane of every pair is in the output.
  // The window for power starts there and holds the whole frames up to the
  // end of the trace; its start and end edges are printed as figures.
  localparam int POWER_FRAMES = 4;

  task automatic mark_power_window();
    longint length;

    power_window_start = plan_origin + (case_lock_line - plan_first) + FIRST_OUTPUT + FRAME * P;
    length = trace_end() - power_window_start + 1;
    power_window_end = power_window_start + length - length % FRAME;
    check_true($sformatf("power window of %0d cycles from block %0d to the end of the trace",
                         length, P), length >= 256);
    check_true($sformatf("power window of %0d whole frames of streaming (at least %0d), %0d cycles left after it",
                         length / FRAME, POWER_FRAMES, length % FRAME), length / FRAME >= POWER_FRAMES);
  endtask

  // RUNS

  task automatic run_case(input string name);
    prepare(name);
    start_trace();
    valid_window_end = trace_end();
    if (name == "workload")
      mark_power_window();
    finish_trace(name);
    if (name == "workload")
      report_figures();
    check_counters();
    stream_mode = STREAM_IDLE;
  endtask

  task automatic run_sync();
    logic [31:0] status;
    int flag_offset;
    int counter_offset;

    prepare("sync");
    start_trace();
    finish_trace("sync");
    check_counters();

    read_status(status);
    check("STATUS.SYNC_ERROR after the trace", status[SYNC_ERROR], 1);
    write_register(STATUS, 32'h0);
    read_status(status);
    check("STATUS.SYNC_ERROR after writing 0", status[SYNC_ERROR], 1);
    write_register(STATUS, 32'h1 << SYNC_ERROR);
    read_status(status);
    check("STATUS.SYNC_ERROR after W1C", status[SYNC_ERROR], 0);

    write_register(SYNC_ERRORS, 32'h0);
    write_register(EMPTY_CYCLES, 32'hFFFF_FFFF);
    write_register(RELOCKS, 32'h1234);
    check_register("SYNC_ERRORS after clearing", SYNC_ERRORS, 0);
    check_register("EMPTY_CYCLES after clearing", EMPTY_CYCLES, 0);
    check_register("RELOCKS after clearing", RELOCKS, 0);

    // sync error against its clearing writes
    find_clear_edge();
    calibrated_pattern = edge_pattern;
    first_kept_offset(1'b0, flag_offset);
    first_kept_offset(1'b1, counter_offset);
    wrong_channel_cycle = -1;
    check_true($sformatf("a sync error in the cycle of its W1C write stays set, one in the cycle of the counter clear is not counted (flag kept from offset %0d, count from %0d)",
                         flag_offset, counter_offset), counter_offset == flag_offset + 1);
  endtask

  // Start at every phase. A first enable meets a window of sixteen channel-0
  // samples in a row, which shows the exact cycle of the sweep end relative to
  // the edge that samples the enable write. Later enables are issued only at
  // pclk edges with the same pattern of core edges, so the sweep ends in the
  // same cycle relative to that edge and the stream can be placed around it.
  int  edge_pattern [4];
  int  calibrated_pattern [4];
  longint sweep_delay;          // core cycles from the setup edge to the first cycle a lock can happen

  // Counts the core edges from the last pclk edge to each of the next four.
  // Returns 0 where one of those pclk edges falls within EDGE_GUARD_NS of a
  // core edge. The simulation has no delays, so only edges in one time step
  // race, and the guard need only cover rounding.
  localparam real EDGE_GUARD_NS = 0.001;
  localparam int  EDGE_SEARCH = 1000;

  function automatic bit measure_edges();
    real since = edge_time - edge_last_clk;
    for (int i = 1; i <= 4; i++) begin
      real position = (since + pclk_simulated * i) / clock_period;
      real distance = (position - $floor(position)) * clock_period;
      if (distance < EDGE_GUARD_NS || distance > clock_period - EDGE_GUARD_NS)
        return 1'b0;
      edge_pattern[i - 1] = int'($floor(position));
    end
    return 1'b1;
  endfunction

  task automatic find_clear_edge();
    for (int i = 0; i < EDGE_SEARCH; i++) begin
      next_edge();
      if (measure_edges())
        return;
    end
    fail($sformatf("bench: in %0d pclk edges none is %0.3f ns clear of the core edges", EDGE_SEARCH,
                   EDGE_GUARD_NS));
  endtask

  task automatic wait_calibrated_edge();
    for (int i = 0; i < 5000; i++) begin
      next_edge();
      if (measure_edges() && edge_pattern == calibrated_pattern)
        return;
    end
    fail("no pclk edge matches the calibrated clock pattern");
  endtask

  task automatic calibrate_sweep();
    longint lead = 250;
    longint reference;
    longint lock;

    for (int attempt = 0; attempt < 6; attempt++) begin
      find_clear_edge();
      calibrated_pattern = edge_pattern;
      clear_tracking();
      check_mode = CHECK_OFF;
      window_start = edge_cycle + edge_pattern[0] + lead;
      stream_mode = STREAM_WINDOW;
      write_register(CTRL, 32'h1);
      reference = apb_setup_cycle;
      wait_cycle(window_start + 16 + FIRST_OUTPUT + 40);
      write_register(CTRL, 32'h0);
      wait_status(SWEEP, 1'b0);
      stream_mode = STREAM_IDLE;
      lock = first_valid - FIRST_OUTPUT;
      if (first_valid < 0) begin
        $display("calibration window at +%0d: no lock, moving later", lead);
        lead += 12;
      end else if (lock == window_start) begin
        $display("calibration window at +%0d: lock on its first sample, moving earlier", lead);
        lead -= 12;
      end else begin
        sweep_delay = lock - reference;
        $display("calibration: first possible lock %0d cycles after the enable setup edge", sweep_delay);
        return;
      end
    end
    fail("sweep end not found");
  endtask

  // A single wrong-channel sample goes in at an offset from the setup edge of a
  // write that clears SYNC_ERRORS or STATUS.SYNC_ERROR. The two writes take the
  // same path and the counter and the flag take the same sample, so the first
  // offset that leaves the flag set is the cycle where event and write meet,
  // and the counter must keep the error only from the offset after it.
  task automatic meet_sync_error(input bit counter, input int offset, output bit kept);
    logic [31:0] data;
    longint reference;

    wait_calibrated_edge();
    reference = edge_cycle + edge_pattern[0];
    wrong_channel_cycle = reference + offset;
    if (counter)
      write_register(SYNC_ERRORS, 32'h0);
    else
      write_register(STATUS, 32'h1 << SYNC_ERROR);
    if (apb_setup_cycle != reference)
      fail("bench: clearing write not set up in the predicted cycle");
    wait_cycle(wrong_channel_cycle + 16);

    if (counter) begin
      read_register(SYNC_ERRORS, data);
      if (data > 1)
        fail($sformatf("SYNC_ERRORS is %0d after one sync error at offset %0d", data, offset));
      kept = data[0];
    end else begin
      read_status(data);
      kept = data[SYNC_ERROR];
    end
    $display("%s cleared with a sync error at offset %0d: %s", counter ? "SYNC_ERRORS" : "STATUS.SYNC_ERROR",
             offset, kept ? "kept" : "gone");
  endtask

  task automatic first_kept_offset(input bit counter, output int offset);
    string name = counter ? "SYNC_ERRORS" : "STATUS.SYNC_ERROR";
    int low = -10;
    int high = 100;
    bit kept;

    meet_sync_error(counter, low, kept);
    if (kept)
      fail($sformatf("%s keeps a sync error from before its clearing write", name));
    meet_sync_error(counter, high, kept);
    if (!kept)
      fail($sformatf("%s loses a sync error from after its clearing write", name));
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      meet_sync_error(counter, middle, kept);
      if (kept)
        high = middle;
      else
        low = middle;
    end
    offset = high;
  endtask

  task automatic run_phases();
    logic [31:0] status;
    logic [31:0] data;
    longint reference;
    longint origin;
    int last_line;

    prepare("short");
    write_register(CTRL, 32'h0);
    wait_status(SWEEP, 1'b0);
    calibrate_sweep();

    for (int phase = 0; phase < 16; phase++) begin
      wait_calibrated_edge();
      reference = edge_cycle + edge_pattern[0];
      origin = reference + sweep_delay + phase;
      last_line = phase == 15 ? trace_length - 1 : case_lock_line + FIRST_OUTPUT + 320;
      if (last_line > trace_length - 1)
        last_line = trace_length - 1;
      start_trace(case_lock_line, last_line, 1'b1, origin);
      write_register(CTRL, 32'h1);
      if (apb_setup_cycle != reference)
        fail("bench: enable setup edge not in the predicted cycle");
      wait_cycle(trace_end() + 2);
      check_true($sformatf("phase %0d: lock %0d cycles after the sweep end, first output at T0 + %0d",
                           phase, phase, first_valid - origin), first_valid == origin + FIRST_OUTPUT);
      finish_trace($sformatf("phase %0d", phase));
      write_register(CTRL, 32'h0);
      stream_mode = STREAM_IDLE;
    end

    read_register(WINDOW_HIGH_WATER, data);
    $display("FIGURE window_high_water %0d", data);
    check("WINDOW_HIGH_WATER", data, 121);
    read_register(OUTPUT_HIGH_WATER, data);
    $display("FIGURE output_high_water %0d", data);
    check_true("OUTPUT_HIGH_WATER at most 128", data <= 128);
    read_status(status);
    check("STATUS.WINDOW_OVERFLOW", status[WINDOW_OVERFLOW], 0);
    check("STATUS.OUTPUT_OVERFLOW", status[OUTPUT_OVERFLOW], 0);
  endtask

  task automatic run_start();
    logic [31:0] status;

    load_case("short");
    power_up();
    write_register(KERNEL_ADDRESS, 32'h0042);
    assert_resets(1'b1, 1'b0);
    expect_refused("KERNEL_DATA write in the first cycle after rst_n rises", 1'b1, KERNEL_DATA, 32'h1234_5678);
    wait_release_cycle(4);
    expect_refused("KERNEL_DATA write during the kernel sweep", 1'b1, KERNEL_DATA, 32'h1234_5678);
    check_sweep_running("STATUS.SWEEP after the refused accesses");
    check_register("CTRL after the core reset", CTRL, 0);
    wait_status(SWEEP, 1'b0);
    check_register("KERNEL_ADDRESS after the refused accesses", KERNEL_ADDRESS, 0);

    // Two accesses and a STATUS read take longer than a sweep at 1.6 GHz, so
    // the read meets a sweep of its own.
    assert_resets(1'b1, 1'b0);
    wait_release_cycle(4);
    expect_refused("KERNEL_DATA read during the kernel sweep", 1'b0, KERNEL_DATA);
    check_sweep_running("STATUS.SWEEP after the refused accesses");
    wait_status(SWEEP, 1'b0);
    check_register("KERNEL_ADDRESS after the refused accesses", KERNEL_ADDRESS, 0);

    load_kernel(1'b0);
    write_register(COMMAND, 32'h1);
    read_status(status);
    check("STATUS.ACTIVE_SET right after the swap while disabled", status[ACTIVE_SET], 1);
    check("STATUS.SWAP_PENDING right after the swap while disabled", status[SWAP_PENDING], 0);

    write_register(KERNEL_ADDRESS, 32'h0);
    enable_with_sweep();
    expect_refused("KERNEL_DATA write right after the enable", 1'b1, KERNEL_DATA, 32'h1234_5678);
    check_sweep_running("STATUS.SWEEP after the enable");
    wait_status(SWEEP, 1'b0);
    check_register("KERNEL_ADDRESS after the refused write", KERNEL_ADDRESS, 0);

    start_trace();
    finish_trace("short");
    check_counters();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    bit error;

    // APB reset alone, with the core running
    prepare("short");
    write_register(KERNEL_ADDRESS, 32'h0155);
    start_trace();
    wait_cycle(plan_origin + case_lock_line + FIRST_OUTPUT + 200);
    assert_resets(1'b0, 1'b1);
    apb(1'b0, CTRL, '0, 4'h0, data, error);
    check("PSLVERR of the read in the first cycle after presetn rises", error, 0);
    check("CTRL read in the first cycle after presetn rises", data, 1);
    check_register("KERNEL_ADDRESS after the APB reset", KERNEL_ADDRESS, 32'h0155);
    read_status(status);
    check("STATUS.LOCKED after the APB reset", status[LOCKED], 1);
    check("STATUS.ACTIVE_SET after the APB reset", status[ACTIVE_SET], 1);
    wait_cycle(plan_origin + case_lock_line + FIRST_OUTPUT + 700);
    if (mismatches != 0)
      fail("outputs disturbed by the APB reset");
    $display("check outputs through the APB reset: %0d cycles compared ok", compared);

    // core reset alone
    assert_resets(1'b1, 1'b0);
    apb(1'b0, STATUS, '0, 4'h0, data, error);
    check("PSLVERR of the read in the first cycle after rst_n rises", error, 1);
    wait_release_cycle(4);
    apb(1'b0, CTRL, '0, 4'h0, data, error);
    check("PSLVERR of a read from the fourth cycle after rst_n rises", error, 0);
    check("CTRL after the core reset", data, 0);
    check_register("KERNEL_ADDRESS after the core reset", KERNEL_ADDRESS, 0);
    read_status(status);
    check("STATUS.ACTIVE_SET after the core reset", status[ACTIVE_SET], 0);
    check("STATUS.LOCKED after the core reset", status[LOCKED], 0);
    if (mismatches != 0)
      fail("out_valid not low within 4 cycles of the core reset");
    $display("check out_valid last high %0d cycles after rst_n fell ok", last_valid - core_reset_cycle);

    // back from the core reset
    wait_status(SWEEP, 1'b0);
    stream_mode = STREAM_IDLE;
    check_kernel_cleared("after the core reset");
    load_kernel(1'b0);
    write_register(COMMAND, 32'h1);
    write_register(CTRL, 32'h1);
    wait_status(SWEEP, 1'b0);
    start_trace();
    finish_trace("short after the core reset");
    check_counters();

    // both together, in mid-traffic
    write_register(CTRL, 32'h0);
    stream_mode = STREAM_IDLE;
    write_register(CTRL, 32'h1);
    wait_status(SWEEP, 1'b0);
    start_trace();
    wait_cycle(plan_origin + case_lock_line + FIRST_OUTPUT + 300);
    write_register(KERNEL_ADDRESS, 32'h0155);
    assert_resets(1'b1, 1'b1);
    apb(1'b1, KERNEL_DATA, 32'h5555_AAAA, 4'hF, data, error);
    check("PSLVERR of a KERNEL_DATA write in the first cycle after both resets", error, 1);
    if (mismatches != 0)
      fail("out_valid not low within 4 cycles of the resets");
    $display("check out_valid last high %0d cycles after both resets fell ok", last_valid - core_reset_cycle);
    wait_status(SWEEP, 1'b0);
    stream_mode = STREAM_IDLE;
    check_register("CTRL after both resets", CTRL, 0);
    check_register("STATUS after both resets", STATUS, 0);
    check_register("KERNEL_ADDRESS after both resets", KERNEL_ADDRESS, 0);
    write_register(KERNEL_ADDRESS, {19'd0, kernel_lines[0][44:32]});
    check_register("shadow kernel word after both resets", KERNEL_DATA, 0);
    write_register(COMMAND, 32'h1);
    check_register("other kernel word after both resets", KERNEL_DATA, 0);
    check_register("SYNC_ERRORS after both resets", SYNC_ERRORS, 0);
    check_register("EMPTY_CYCLES after both resets", EMPTY_CYCLES, 0);
  endtask

  // A reset lands in every cycle of one KERNEL_ADDRESS write. The APB reset is
  // tried with the core running the short case, the core reset with the core
  // enabled on set B and idle.
  task automatic transfer_with_reset(input bit core, input int at_cycle, input logic [31:0] new_value,
                                     output bit error, output bit completed);
    logic [31:0] unused;
    bit transfer_error;
    realtime transfer_end;

    fork
      begin
        apb(1'b1, KERNEL_ADDRESS, new_value, 4'hF, unused, transfer_error);
        transfer_end = $realtime;
      end
      begin
        repeat (at_cycle) next_edge();
        #0.5;
        if (core) begin
          rst_n = 1'b0;
          check_mode = CHECK_QUIET;
          quiet_from = cycle + 4;
        end else begin
          presetn = 1'b0;
        end
        hold_reset(1);
        rst_n = 1'b1;
        presetn = 1'b1;
        release_edge = pclk_edges;
      end
    join
    if (transfer_end > $realtime)
      fail("write still in flight when the reset ends");
    error = transfer_error;
    completed = !apb_dropped;
  endtask

  task automatic run_reset_transfer();
    localparam logic [31:0] OLD_VALUE = 32'h0155;
    localparam logic [31:0] NEW_VALUE = 32'h1AAA;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit completed;
    int length = 0;
    string outcome;

    prepare("short");
    for (int i = 0; i < 4; i++) begin
      write_register(KERNEL_ADDRESS, OLD_VALUE);
      length = apb_waits + 2 > length ? apb_waits + 2 : length;
    end
    $display("a KERNEL_ADDRESS write takes up to %0d pclk cycles", length);

    // APB reset in each cycle
    start_trace();
    wait_cycle(plan_origin + case_lock_line + 16);
    for (int i = 0; i < length; i++) begin
      write_register(KERNEL_ADDRESS, OLD_VALUE);
      transfer_with_reset(1'b0, i, NEW_VALUE, error, completed);
      apb(1'b0, KERNEL_ADDRESS, '0, 4'h0, data, error);
      if (error || (data != OLD_VALUE && data != NEW_VALUE))
        fail($sformatf("APB reset in cycle %0d: KERNEL_ADDRESS reads 0x%0h, PSLVERR %0d", i, data, error));
      outcome = completed ? "completed" : "dropped";
      $display("check APB reset in cycle %0d of the write: write %s, KERNEL_ADDRESS 0x%0h, first access ok",
               i, outcome, data);
    end
    read_status(status);
    check("STATUS.LOCKED after the APB resets", status[LOCKED], 1);
    check("STATUS.ACTIVE_SET after the APB resets", status[ACTIVE_SET], 1);
    check_register("CTRL after the APB resets", CTRL, 1);
    if (trace_end() < cycle + 10)
      fail("short case ended before the APB resets were done");
    finish_trace("short through the APB resets");

    // core reset in each cycle
    write_register(CTRL, 32'h0);
    stream_mode = STREAM_IDLE;
    for (int i = 0; i < length; i++) begin
      wait_status(SWEEP, 1'b0);
      check_mode = CHECK_QUIET;
      quiet_from = cycle;
      read_status(status);
      if (!status[ACTIVE_SET])
        write_register(COMMAND, 32'h1);
      write_register(CTRL, 32'h1);
      write_register(KERNEL_ADDRESS, OLD_VALUE);
      read_status(status);
      check("STATUS.ACTIVE_SET before the core reset", status[ACTIVE_SET], 1);
      transfer_with_reset(1'b1, i, NEW_VALUE, error, completed);
      outcome = error ? "refused" : "completed";
      $display("core reset in cycle %0d of the write: write %s", i, outcome);
      wait_release_cycle(1 + i % 2);
      apb(1'b0, STATUS, '0, 4'h0, data, error);
      check($sformatf("PSLVERR of a read started in pclk cycle %0d after the release", 1 + i % 2), error, 1);
      wait_release_cycle(4);
      check_register("KERNEL_ADDRESS after the core reset", KERNEL_ADDRESS, 0);
      check_register("CTRL after the core reset", CTRL, 0);
      read_status(status);
      check("STATUS.ACTIVE_SET after the core reset", status[ACTIVE_SET], 0);
    end
    if (mismatches != 0)
      fail("outputs while the core was reset");
  endtask

  task automatic run_apb_errors();
    logic [31:0] data;
    logic [31:0] status;
    logic [3:0]  strobes [5];

    power_up();

    // reset values
    check_register("CTRL reset value", CTRL, 0);
    check_register("COMMAND read", COMMAND, 0);
    check_register("STATUS reset value", STATUS, 0);
    check_register("PARTITIONS", PARTITIONS, P);
    check_register("KERNEL_ADDRESS reset value", KERNEL_ADDRESS, 0);
    check_register("KERNEL_DATA after the kernel sweep", KERNEL_DATA, 0);
    check_register("SYNC_ERRORS reset value", SYNC_ERRORS, 0);
    check_register("EMPTY_CYCLES reset value", EMPTY_CYCLES, 0);
    check_register("RELOCKS reset value", RELOCKS, 0);
    check_register("SWAPS_IGNORED reset value", SWAPS_IGNORED, 0);
    check_register("WINDOW_HIGH_WATER reset value", WINDOW_HIGH_WATER, 0);
    check_register("OUTPUT_HIGH_WATER reset value", OUTPUT_HIGH_WATER, 0);

    // access types
    write_register(KERNEL_ADDRESS, 32'hFFFF_FFFF);
    check_register("KERNEL_ADDRESS after writing all ones", KERNEL_ADDRESS, 32'h1FFF);
    write_register(KERNEL_ADDRESS, 32'h0005);
    write_register(KERNEL_DATA, 32'hA5A5_5A5A);
    check_register("KERNEL_ADDRESS after a KERNEL_DATA write", KERNEL_ADDRESS, 32'h0006);
    write_register(KERNEL_DATA, 32'h1357_9BDF);
    write_register(KERNEL_ADDRESS, 32'h0005);
    check_register("KERNEL_DATA readback", KERNEL_DATA, 32'hA5A5_5A5A);
    check_register("KERNEL_ADDRESS after a KERNEL_DATA read", KERNEL_ADDRESS, 32'h0005);
    write_register(KERNEL_ADDRESS, 32'h0006);
    check_register("KERNEL_DATA readback of the next word", KERNEL_DATA, 32'h1357_9BDF);
    write_register(COMMAND, 32'h1);
    check_register("STATUS after the swap while disabled", STATUS, 32'h1 << ACTIVE_SET);
    check_register("KERNEL_DATA of the new shadow set", KERNEL_DATA, 0);
    write_register(COMMAND, 32'h0);
    check_register("STATUS after writing 0 to COMMAND", STATUS, 32'h1 << ACTIVE_SET);
    write_register(COMMAND, 32'h1);
    check_register("KERNEL_DATA of set A again", KERNEL_DATA, 32'h1357_9BDF);
    write_register(STATUS, 32'hFFFF_FFFF);
    check_register("STATUS after writing all ones", STATUS, 0);
    write_register(CTRL, 32'hFFFF_FFFF);
    check_register("CTRL after writing all ones", CTRL, 1);
    wait_status(SWEEP, 1'b0);
    write_register(CTRL, 32'h0);

    // disable during the sweep
    enable_with_sweep();
    write_register(CTRL, 32'h0);
    check_sweep_running("STATUS.SWEEP after disabling during the sweep");
    check_register("CTRL after writing 0", CTRL, 0);
    sequencer_base = cycle;
    stream_mode = STREAM_SEQUENCER;
    wait_status(SWEEP, 1'b0);
    repeat (4) read_status(status);
    check("STATUS.LOCKED after the sweep while disabled", status[LOCKED], 0);
    stream_mode = STREAM_IDLE;

    // refused accesses
    write_register(KERNEL_ADDRESS, 32'h0009);
    expect_refused("read of unmapped 0x030", 1'b0, 12'h030);
    expect_refused("write of unmapped 0x030", 1'b1, 12'h030, 32'h1);
    expect_refused("read of unmapped 0xFFC", 1'b0, 12'hFFC);
    expect_refused("write of unmapped 0x800", 1'b1, 12'h800, 32'h1);
    for (int offset = 1; offset < 4; offset++) begin
      expect_refused($sformatf("misaligned read at 0x%03h", KERNEL_DATA + offset), 1'b0, KERNEL_DATA + 12'(offset));
      expect_refused($sformatf("misaligned write at 0x%03h", CTRL + offset), 1'b1, CTRL + 12'(offset), 32'h1);
    end
    expect_refused("misaligned write at 0x011", 1'b1, KERNEL_ADDRESS + 12'h1, 32'h0077);
    strobes = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    foreach (strobes[i]) begin
      expect_refused($sformatf("CTRL write with PSTRB %04b", strobes[i]), 1'b1, CTRL, 32'h1, strobes[i]);
      expect_refused($sformatf("KERNEL_DATA write with PSTRB %04b", strobes[i]), 1'b1, KERNEL_DATA,
                     32'hDEAD_BEEF, strobes[i]);
    end
    check_register("CTRL after the refused writes", CTRL, 0);
    check_register("KERNEL_ADDRESS after the refused writes", KERNEL_ADDRESS, 32'h0009);
    check_register("KERNEL_DATA after the refused writes", KERNEL_DATA, 0);
    expect_refused("write to PARTITIONS", 1'b1, PARTITIONS, 32'h3);
    check_register("PARTITIONS after the refused write", PARTITIONS, P);

    for (int lane = P; lane < 8; lane++) begin
      write_register(KERNEL_ADDRESS, (lane << 10) | 32'h0041);
      expect_refused($sformatf("KERNEL_DATA write at lane %0d", lane), 1'b1, KERNEL_DATA, 32'h1);
      expect_refused($sformatf("KERNEL_DATA read at lane %0d", lane), 1'b0, KERNEL_DATA);
      check_register("KERNEL_ADDRESS after the refused lane", KERNEL_ADDRESS, (lane << 10) | 32'h0041);
    end
    write_register(KERNEL_ADDRESS, ((P - 1) << 10) | 32'h03FF);
    write_register(KERNEL_DATA, 32'h0BAD_F00D);
    check_register("KERNEL_ADDRESS after the last lane's last word", KERNEL_ADDRESS, (P << 10) & 32'h1FFF);

    // kernel access during the enable sweep, one access a sweep
    write_register(KERNEL_ADDRESS, 32'h0009);
    enable_with_sweep();
    expect_refused("KERNEL_DATA write during the sweep", 1'b1, KERNEL_DATA, 32'h1);
    check_sweep_running("STATUS.SWEEP");
    check_register("KERNEL_ADDRESS after the refused sweep accesses", KERNEL_ADDRESS, 32'h0009);
    wait_status(SWEEP, 1'b0);
    write_register(CTRL, 32'h0);
    wait_status(SWEEP, 1'b0);
    enable_with_sweep();
    expect_refused("KERNEL_DATA read during the sweep", 1'b0, KERNEL_DATA);
    check_sweep_running("STATUS.SWEEP");
    check_register("KERNEL_ADDRESS after the refused sweep accesses", KERNEL_ADDRESS, 32'h0009);
    wait_status(SWEEP, 1'b0);

    // kernel access while a swap is pending
    sequencer_base = cycle;
    stream_mode = STREAM_SEQUENCER;
    wait_status(LOCKED, 1'b1);
    write_register(COMMAND, 32'h1);
    read_status(status);
    check("STATUS.SWAP_PENDING", status[SWAP_PENDING], 1);
    expect_refused("KERNEL_DATA write while a swap is pending", 1'b1, KERNEL_DATA, 32'h1);
    expect_refused("KERNEL_DATA read while a swap is pending", 1'b0, KERNEL_DATA);
    write_register(COMMAND, 32'h1);
    write_register(COMMAND, 32'h1);
    check_register("SWAPS_IGNORED", SWAPS_IGNORED, 2);
    read_status(status);
    check("STATUS.SWAP_IGNORED", status[SWAP_IGNORED], 1);
    check("STATUS.SWAP_PENDING", status[SWAP_PENDING], 1);
    check_register("KERNEL_ADDRESS after the refused pending accesses", KERNEL_ADDRESS, 32'h0009);
    wait_status(SWAP_PENDING, 1'b0);
    read_status(status);
    check("STATUS.ACTIVE_SET after the swap", status[ACTIVE_SET], 1);
    check_register("KERNEL_DATA once the swap is done", KERNEL_DATA, 0);
    write_register(STATUS, 32'h1 << SWAP_IGNORED);
    read_status(status);
    check("STATUS.SWAP_IGNORED after W1C", status[SWAP_IGNORED], 0);
    write_register(SWAPS_IGNORED, 32'h0);
    check_register("SWAPS_IGNORED after clearing", SWAPS_IGNORED, 0);

    // swap pending when the block stops
    write_register(COMMAND, 32'h1);
    write_register(CTRL, 32'h0);
    read_status(status);
    check("STATUS.SWAP_PENDING after disabling", status[SWAP_PENDING], 0);
    check("STATUS.ACTIVE_SET after disabling", status[ACTIVE_SET], 0);
    stream_mode = STREAM_IDLE;

    // high-water clearing
    read_register(WINDOW_HIGH_WATER, data);
    check_true($sformatf("WINDOW_HIGH_WATER 0x%0h after running", data), data != 0);
    read_register(OUTPUT_HIGH_WATER, data);
    check_true($sformatf("OUTPUT_HIGH_WATER 0x%0h after running", data), data != 0);
    write_register(WINDOW_HIGH_WATER, 32'h0);
    write_register(OUTPUT_HIGH_WATER, 32'hFFFF_FFFF);
    check_register("WINDOW_HIGH_WATER after clearing", WINDOW_HIGH_WATER, 0);
    check_register("OUTPUT_HIGH_WATER after clearing", OUTPUT_HIGH_WATER, 0);

    // counter saturation
    // One channel-0 sample locks the block on an otherwise idle stream, so
    // every later cycle is empty. Disabling stops the count before it is read.
    write_register(EMPTY_CYCLES, 32'h0);
    write_register(CTRL, 32'h1);
    wait_status(SWEEP, 1'b0);
    window_start = cycle + 16;
    window_length = 1;
    stream_mode = STREAM_WINDOW;
    wait_cycle(window_start + 65536 + 200);
    write_register(CTRL, 32'h0);
    stream_mode = STREAM_IDLE;
    check_register("EMPTY_CYCLES after 65536 empty cycles", EMPTY_CYCLES, 32'hFFFF);
    write_register(EMPTY_CYCLES, 32'h0);
    check_register("EMPTY_CYCLES after clearing", EMPTY_CYCLES, 0);
  endtask

  // DISPATCH
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));

    case (test_name)
      "workload":       begin watchdog_edges = 20000; run_case("workload"); end
      "phases":         begin watchdog_edges = 25000; run_phases(); end
      "review":         begin watchdog_edges = 45000; run_case("review"); run_case("all_lanes"); end
      "last_lane":      begin watchdog_edges = 25000; run_case("last_lane"); end
      "swap":           begin watchdog_edges = 20000; run_swap(); end
      "start":          begin watchdog_edges = 20000; run_start(); end
      "relock":         begin watchdog_edges = 20000; run_case("relock"); end
      "relock_late":    begin watchdog_edges = 20000; run_case("relock_late"); end
      "sync":           begin watchdog_edges = 22000; run_sync(); end
      "resets":         begin watchdog_edges = 38000; run_resets(); end
      "reset_transfer": begin watchdog_edges = 20000; run_reset_transfer(); end
      "apb_errors":     begin watchdog_edges = 12000; run_apb_errors(); end
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    if (mismatches != 0)
      fail($sformatf("%0d output mismatches", mismatches));
    $display("run %s took %0d core cycles and %0d pclk cycles", test_name, cycle, pclk_edges);
    running = 1'b0;
    $display("BENCH PASS");
  end

endmodule
