--- a/rtl/fdc_csr_core.v
+++ b/rtl/fdc_csr_core.v
@@ -137,6 +137,7 @@
   wire        perform = (state == STATE_ACCESS) && request;
   wire [15:0] selected = 16'd1 << access_index;
   wire [15:0] write_strobe = {16{perform && access_write}} & selected;
+  wire [15:0] access_strobe = {16{perform}} & selected;     // reads too, for the counters
 
   reg  [12:0] kernel_address;
   wire [2:0]  lane = kernel_address[12:10];
@@ -289,22 +290,22 @@
 
   fdc_csr_counter u_sync_errors (
     .clk (clk), .reset (core_reset), .scan_en (scan_en),
-    .increment (sync_error_event), .clear (write_strobe[INDEX_SYNC_ERRORS]), .count (sync_errors)
+    .increment (sync_error_event), .clear (access_strobe[INDEX_SYNC_ERRORS]), .count (sync_errors)
   );
 
   fdc_csr_counter u_empty_cycles (
     .clk (clk), .reset (core_reset), .scan_en (scan_en),
-    .increment (empty_event), .clear (write_strobe[INDEX_EMPTY_CYCLES]), .count (empty_cycles)
+    .increment (empty_event), .clear (access_strobe[INDEX_EMPTY_CYCLES]), .count (empty_cycles)
   );
 
   fdc_csr_counter u_relocks (
     .clk (clk), .reset (core_reset), .scan_en (scan_en),
-    .increment (relock_event), .clear (write_strobe[INDEX_RELOCKS]), .count (relocks)
+    .increment (relock_event), .clear (access_strobe[INDEX_RELOCKS]), .count (relocks)
   );
 
   fdc_csr_counter u_swaps_ignored (
     .clk (clk), .reset (core_reset), .scan_en (scan_en),
-    .increment (swap_ignored_event), .clear (write_strobe[INDEX_SWAPS_IGNORED]), .count (swaps_ignored)
+    .increment (swap_ignored_event), .clear (access_strobe[INDEX_SWAPS_IGNORED]), .count (swaps_ignored)
   );
 
   fdc_csr_high_water u_window_high_water (
--- a/rtl/fdc_csr_counter.v
+++ b/rtl/fdc_csr_counter.v
@@ -18,10 +18,10 @@
     .gated_clk (gated_clk)
   );
 
-  // The clear wins over an increment in the same cycle.
+  // An increment in the cycle of a clear is kept, so the count restarts at 1.
   always @(posedge gated_clk) begin
     if (reset || clear)
-      count <= 16'd0;
+      count <= {15'd0, increment && !reset};
     else if (count != 16'hFFFF)
       count <= count + 16'd1;
   end
--- a/tb/fdc_tb.sv
+++ b/tb/fdc_tb.sv
@@ -264,6 +264,30 @@
     end
   endtask
 
+  // Counter events on the stream: event_count empty cycles or wrong channels from event_cycle on, or a
+  // re-lock in event_cycle by stray channel-0 samples there and 16 cycles before
+  typedef enum {EVENT_EMPTY, EVENT_WRONG, EVENT_RELOCK} event_kind_t;
+
+  event_kind_t event_kind = EVENT_EMPTY;
+  longint event_cycle = -1;
+  longint event_count = 0;
+
+  function automatic logic [20:0] with_event(input longint t, input logic [20:0] word);
+    with_event = word;
+    case (event_kind)
+      EVENT_EMPTY:
+        if (t >= event_cycle && t < event_cycle + event_count)
+          with_event = '0;
+      EVENT_WRONG:
+        if (t >= event_cycle && t < event_cycle + event_count && word[20])
+          with_event[19:16] = word[19:16] == 4'd5 ? 4'd6 : 4'd5;
+      EVENT_RELOCK:
+        if (event_count != 0 && (t == event_cycle - 16 || t == event_cycle))
+          with_event = {1'b1, 4'd0, word[15:0]};
+      default: ;
+    endcase
+  endfunction
+
   function automatic logic [20:0] sequencer_word(input longint t, input longint base);
     sequencer_word = {1'b1, 4'((t - base) % 16), 16'($urandom)};
   endfunction
@@ -385,6 +409,7 @@
     word = stream_word(cycle);
     if (cycle == wrong_channel_cycle && word[20])
       word[19:16] = word[19:16] == 4'd5 ? 4'd6 : 4'd5;
+    word = with_event(cycle, word);
     if (stream_mode == STREAM_PLAN && cycle >= plan_origin) begin
       track(cycle, word[20], word[19:16]);
       if (tracked_locked && word[20] && tracked_relocks == 0) begin
@@ -902,8 +927,8 @@
     first_kept_offset(1'b0, flag_offset);
     first_kept_offset(1'b1, counter_offset);
     wrong_channel_cycle = -1;
-    check_true($sformatf("a sync error in the cycle of its W1C write stays set, one in the cycle of the counter clear is not counted (flag kept from offset %0d, count from %0d)",
-                         flag_offset, counter_offset), counter_offset == flag_offset + 1);
+    check_true($sformatf("a sync error in the cycle of its W1C write stays set, and one in the cycle of the counter clear is counted (flag kept from offset %0d, count from %0d)",
+                         flag_offset, counter_offset), counter_offset == flag_offset);
   endtask
 
   // Start at every phase. A first enable meets a window of sixteen channel-0
@@ -991,7 +1016,7 @@
   // write that clears SYNC_ERRORS or STATUS.SYNC_ERROR. The two writes take the
   // same path and the counter and the flag take the same sample, so the first
   // offset that leaves the flag set is the cycle where event and write meet,
-  // and the counter must keep the error only from the offset after it.
+  // and the counter must keep the error from that offset on as well.
   task automatic meet_sync_error(input bit counter, input int offset, output bit kept);
     logic [31:0] data;
     longint reference;
@@ -1477,6 +1502,193 @@
     check_register("EMPTY_CYCLES after clearing", EMPTY_CYCLES, 0);
   endtask
 
+  // COUNTER CLEARS
+  // One event goes in at an offset from the setup edge of a read or write of its counter, on pclk edges
+  // with the calibrated clock pattern. The first offset at which the read no longer returns the event
+  // is the cycle of the clear, and a write to the same register clears in the same cycle.
+  function automatic logic [11:0] counter_of(input event_kind_t kind);
+    case (kind)
+      EVENT_EMPTY: return EMPTY_CYCLES;
+      EVENT_WRONG: return SYNC_ERRORS;
+      default:     return RELOCKS;
+    endcase
+  endfunction
+
+  function automatic string counter_name(input event_kind_t kind);
+    case (kind)
+      EVENT_EMPTY: return "EMPTY_CYCLES";
+      EVENT_WRONG: return "SYNC_ERRORS";
+      default:     return "RELOCKS";
+    endcase
+  endfunction
+
+  // Returns once the events are counted and the block is locked again
+  task automatic settle_events();
+    wait_cycle(event_cycle + (event_kind == EVENT_RELOCK ? 1 : event_count) + 16);
+    if (event_kind == EVENT_RELOCK)
+      wait_status(LOCKED, 1'b1);
+  endtask
+
+  // A re-lock moves to the next cycle whose due channel is not 0
+  task automatic make_events(input event_kind_t kind, input longint first, input longint count);
+    while (kind == EVENT_RELOCK && (first - sequencer_base) % 16 == 0)
+      first++;
+    event_kind = kind;
+    event_cycle = first;
+    event_count = count;
+    settle_events();
+  endtask
+
+  // A re-lock event must fall off the stream's channel-0 phase. Calibrated edges that keep the same
+  // phase, as at a 16:1 clock ratio, never find one, so after PHASE_TRIES edges the stream moves by half
+  // a frame. The block locks to it again, and a read clears that re-lock from RELOCKS.
+  localparam int PHASE_TRIES = 8;
+
+  task automatic move_stream_phase();
+    logic [31:0] count;
+    longint moved;
+
+    event_count = 0;
+    sequencer_base = sequencer_base + 8;
+    moved = cycle;
+    wait_cycle(moved + 48);
+    wait_status(LOCKED, 1'b1);
+    read_register(RELOCKS, count);
+    check("RELOCKS after the stream moved by half a frame", count, 1);
+  endtask
+
+  // The access is set up on the second edge after the calibrated one, so that the first stray
+  // sample of a re-lock can go in 16 cycles ahead of the event.
+  task automatic meet_counter(input event_kind_t kind, input bit write, input int offset,
+                              output logic [31:0] returned, output logic [31:0] after);
+    longint reference;
+
+    for (int attempt = 0; ; attempt++) begin
+      wait_calibrated_edge();
+      reference = edge_cycle + edge_pattern[1];
+      if (kind != EVENT_RELOCK || (reference + offset - sequencer_base) % 16 != 0)
+        break;
+      if (attempt == 2 * PHASE_TRIES)
+        fail($sformatf("bench: no access puts a re-lock at offset %0d off the stream's channel-0 phase", offset));
+      if (attempt % PHASE_TRIES == PHASE_TRIES - 1)
+        move_stream_phase();
+    end
+    event_kind = kind;
+    event_cycle = reference + offset;
+    event_count = 1;
+    next_edge();
+
+    returned = '0;
+    if (write)
+      write_register(counter_of(kind), 32'h0);
+    else
+      read_register(counter_of(kind), returned);
+    if (apb_setup_cycle != reference)
+      fail("bench: counter access not set up in the predicted cycle");
+    settle_events();
+    read_register(counter_of(kind), after);
+  endtask
+
+  task automatic read_meets(input event_kind_t kind, input int offset, output bit seen);
+    logic [31:0] returned;
+    logic [31:0] after;
+
+    meet_counter(kind, 1'b0, offset, returned, after);
+    $display("%s read with an event at offset %0d: returns %0d, then %0d", counter_name(kind), offset,
+             returned, after);
+    if (returned > 1 || returned + after != 1)
+      fail($sformatf("%s counts one event at offset %0d as %0d in the read and %0d after it",
+                     counter_name(kind), offset, returned, after));
+    seen = returned[0];
+  endtask
+
+  task automatic find_clear_offset(input event_kind_t kind, output int offset);
+    int low = -8;
+    int high = 40;
+    bit seen;
+
+    read_meets(kind, low, seen);
+    if (!seen)
+      fail($sformatf("%s read misses an event from before it", counter_name(kind)));
+    read_meets(kind, high, seen);
+    if (seen)
+      fail($sformatf("%s read returns an event from after it", counter_name(kind)));
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      read_meets(kind, middle, seen);
+      if (seen)
+        low = middle;
+      else
+        high = middle;
+    end
+    offset = high;
+    $display("check %s: an event in the cycle of a clearing read (offset %0d) is counted after it ok",
+             counter_name(kind), offset);
+  endtask
+
+  task automatic run_counters();
+    event_kind_t kinds [3] = '{EVENT_WRONG, EVENT_EMPTY, EVENT_RELOCK};
+    string name;
+    logic [11:0] address;
+    logic [31:0] returned;
+    logic [31:0] after;
+    int clear_offset;
+
+    power_up();
+    write_register(CTRL, 32'h1);
+    wait_status(SWEEP, 1'b0);
+    sequencer_base = cycle;
+    stream_mode = STREAM_SEQUENCER;
+    wait_status(LOCKED, 1'b1);
+    find_clear_edge();
+    calibrated_pattern = edge_pattern;
+
+    // ignored swaps
+    // The event of an ignored swap comes a few cycles after its COMMAND write, long before the next
+    // access reaches the core, so it never meets a clear here. The CSR unit bench covers that, and
+    // saturation, which would take 65535 writes.
+    write_register(COMMAND, 32'h1);
+    write_register(COMMAND, 32'h1);
+    write_register(COMMAND, 32'h1);
+    expect_refused("read of SWAPS_IGNORED at 0x026", 1'b0, SWAPS_IGNORED + 12'h2);
+    check_register("SWAPS_IGNORED after the refused read", SWAPS_IGNORED, 2);
+    check_register("SWAPS_IGNORED after its read", SWAPS_IGNORED, 0);
+    wait_status(SWAP_PENDING, 1'b0);
+
+    foreach (kinds[k]) begin
+      name = counter_name(kinds[k]);
+      address = counter_of(kinds[k]);
+
+      // read and refused read
+      if (kinds[k] == EVENT_RELOCK) begin
+        make_events(kinds[k], cycle + 40, 1);
+        make_events(kinds[k], cycle + 40, 1);
+      end else begin
+        make_events(kinds[k], cycle + 40, 2);
+      end
+      expect_refused($sformatf("read of %s at 0x%03h", name, address + 12'h2), 1'b0, address + 12'h2);
+      check_register($sformatf("%s after the refused read", name), address, 2);
+      check_register($sformatf("%s after its read", name), address, 0);
+
+      // event in the cycle of a clear
+      find_clear_offset(kinds[k], clear_offset);
+      meet_counter(kinds[k], 1'b1, clear_offset - 1, returned, after);
+      check($sformatf("%s after a write with an event one cycle before it", name), after, 0);
+      meet_counter(kinds[k], 1'b1, clear_offset, returned, after);
+      check($sformatf("%s after a write with an event in its cycle", name), after, 1);
+
+      // read at saturation
+      // Re-locks take over 300 cycles each, far too long to reach 0xFFFF here, and the CSR unit
+      // bench covers them.
+      if (kinds[k] != EVENT_RELOCK) begin
+        make_events(kinds[k], cycle + 40, 65536 + 10);
+        meet_counter(kinds[k], 1'b0, clear_offset, returned, after);
+        check($sformatf("%s read at saturation with an event in its cycle", name), returned, 32'hFFFF);
+        check($sformatf("%s after that read", name), after, 1);
+      end
+    end
+  endtask
+
   // DISPATCH
   int seed = 1;
 
@@ -1500,6 +1712,8 @@
       "resets":         begin watchdog_edges = 38000; run_resets(); end
       "reset_transfer": begin watchdog_edges = 20000; run_reset_transfer(); end
       "apb_errors":     begin watchdog_edges = 12000; run_apb_errors(); end
+      "counters":       begin watchdog_edges = 22000; run_counters(); end
+      "registers":      begin watchdog_edges = 34000; run_apb_errors(); run_counters(); end
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/unit/csr/tb_fdc_csr.sv
+++ b/tests/unit/csr/tb_fdc_csr.sv
@@ -400,20 +400,20 @@
   endtask
 
   // Raises the given events (or occupancy) exactly in the cycle in which the
-  // core applies the write that is in flight.
+  // core carries out the access that is in flight.
   logic [5:0] coincide_events = 6'd0;
   logic [7:0] coincide_window = 8'd0;
   logic [7:0] coincide_output = 8'd0;
   bit         coincide_seen;
 
-  task automatic coincide_with_write();
+  task automatic coincide_with_access(input bit write);
     coincide_seen = 1'b0;
     do @(negedge clk); while (!dut.u_core.capture);
     tb_events = coincide_events;
     window_occupancy = coincide_window;
     output_occupancy = coincide_output;
     @(negedge clk);
-    coincide_seen = dut.u_core.perform && dut.u_core.access_write;
+    coincide_seen = dut.u_core.perform && dut.u_core.access_write == write;
     tb_events = 6'd0;
     window_occupancy = 8'd0;
     output_occupancy = 8'd0;
@@ -422,12 +422,21 @@
   task automatic write_with_coincidence(input logic [11:0] address, input logic [31:0] data);
     fork
       expect_write(address, data);
-      coincide_with_write();
+      coincide_with_access(1'b1);
     join
     if (!coincide_seen)
       fail("event did not meet the write in the same cycle");
   endtask
 
+  task automatic read_with_coincidence(input logic [11:0] address, input logic [31:0] want);
+    fork
+      expect_read(address, want);
+      coincide_with_access(1'b0);
+    join
+    if (!coincide_seen)
+      fail("event did not meet the read in the same cycle");
+  endtask
+
   task automatic wait_sweep_done();
     while (status_sweep) @(negedge clk);
     clk_cycles(4);
@@ -591,29 +600,37 @@
     logic [11:0] counters [4] = '{SYNC_ERRORS, EMPTY_CYCLES, RELOCKS, SWAPS_IGNORED};
     logic [5:0]  sources [4] = '{SYNC, EMPTY, RELOCK, IGNORED};
 
-    begin_test("counters count their own events");
+    begin_test("counters count their own events and clear on a read");
     for (int i = 0; i < 4; i++)
       expect_write(counters[i], 32'd0);
     for (int i = 0; i < 4; i++) begin
       pulse_events(sources[i], i + 3);
       for (int j = 0; j < 4; j++)
         expect_read(counters[j], (j == i) ? i + 3 : 0);
+      expect_read(counters[i], 32'd0);
+      pulse_events(sources[i], 2);
+      expect_refused(1'b0, counters[i] + 12'h2, 32'd0, 4'd0);
+      expect_read(counters[i], 32'd2);
+      pulse_events(sources[i], 2);
       expect_write(counters[i], 32'h1234_5678);
       expect_read(counters[i], 32'd0);
     end
     expect_write(STATUS, 32'hF0);
     end_test();
 
-    begin_test("counters stop at 0xFFFF");
+    begin_test("counters stop at 0xFFFF and a read there clears them");
     pulse_events(SYNC | EMPTY | RELOCK | IGNORED, 65535 + 20);
-    for (int i = 0; i < 4; i++)
-      expect_read(counters[i], 32'h0000_FFFF);
-    pulse_events(SYNC | EMPTY | RELOCK | IGNORED, 3);
     for (int i = 0; i < 4; i++) begin
       expect_read(counters[i], 32'h0000_FFFF);
-      expect_write(counters[i], 32'd0);
       expect_read(counters[i], 32'd0);
     end
+    pulse_events(SYNC | EMPTY | RELOCK | IGNORED, 65535 + 20);
+    for (int i = 0; i < 4; i++) begin
+      coincide_events = sources[i];
+      read_with_coincidence(counters[i], 32'h0000_FFFF);
+      coincide_events = 6'd0;
+      expect_read(counters[i], 32'd1);
+    end
     expect_write(STATUS, 32'hF0);
     end_test();
 
@@ -623,6 +640,17 @@
       coincide_events = sources[i];
       write_with_coincidence(counters[i], 32'd0);
       coincide_events = 6'd0;
+      expect_read(counters[i], 32'd1);
+    end
+    end_test();
+
+    begin_test("counter increment meets its clearing read");
+    for (int i = 0; i < 4; i++) begin
+      pulse_events(sources[i], 5);
+      coincide_events = sources[i];
+      read_with_coincidence(counters[i], 32'd5);
+      coincide_events = 6'd0;
+      expect_read(counters[i], 32'd1);
       expect_read(counters[i], 32'd0);
     end
     expect_write(STATUS, 32'hF0);
