--- a/rtl/fdc_output_buffer.v
+++ b/rtl/fdc_output_buffer.v
@@ -199,7 +199,9 @@
   // OCCUPANCY
   // Both channels of a pair are written and read together, so one count per
   // pair serves. A sample counts from its write to the issue of its drain
-  // read. Writes, reads and the report all run one cycle late.
+  // read. Writes, reads and the report all run one cycle late. A count rises
+  // only at a write and falls only at a drain read, so the report gives the
+  // pair's count after each write and before each drain read.
   reg  [7:0] held [0:7];
   reg  [7:0] written;
   reg  [7:0] drained;
@@ -214,9 +216,9 @@
     end else begin
       written <= write_now ? 8'd1 << write_pair : 8'd0;
       drained <= read_now ? 8'd1 << drain_channel[3:1] : 8'd0;
-      report_valid <= write_now;
+      report_valid <= write_now || read_now;
     end
-    report_pair <= write_pair;
+    report_pair <= write_now ? write_pair : drain_channel[3:1];
   end
 
   integer j;
@@ -231,15 +233,18 @@
     end
   end
 
+  // Writes come in odd frame cycles and drain reads in even ones, so a report
+  // in an even cycle is a write's and adds the word's two samples.
   wire [7:0] report_held = held[report_pair];
+  wire       report_write = report_valid && !frame_odd;
 
   always @(posedge clk) begin
     if (reset || !locked) begin
       occupancy <= 8'd0;
       overflow <= 1'b0;
     end else begin
-      occupancy <= report_valid ? report_held + 8'd2 : 8'd0;
-      overflow <= report_valid && report_held > 8'd126;
+      occupancy <= !report_valid ? 8'd0 : report_write ? report_held + 8'd2 : report_held;
+      overflow <= report_write && report_held > 8'd126;
     end
   end
 
--- a/rtl/fdc_schedule.v
+++ b/rtl/fdc_schedule.v
@@ -77,6 +77,7 @@
   reg [4:0]  stray_age;
   reg [1:0]  swap_state;
   reg        active_set;
+  wire       active_set_next;
   reg        slot_set;
   reg        drain_started;
 
@@ -191,7 +192,9 @@
   // SLOTS
   // The window reads position 0 of pair j's block b in cycle 1024b + 128j + 900,
   // so slot_start is visible at frame cycles 128k + 3. Pair 0 takes the set of
-  // the frame and pairs 1 to 7 keep the set of pair 0's block.
+  // the frame and pairs 1 to 7 keep the set of pair 0's block. Pair 0's tag may
+  // read active_set itself, because while locked the set changes only at frame
+  // cycle 1023, and a slot in the edge that leaves the lock does not start.
   wire [2:0] slot_pair = tick[9:7] + 3'd1;
   wire       slot_due = locked && (tick[6:0] == 7'd2);
   wire       slot_set_now = (slot_pair == 3'd0) ? active_set : slot_set;
@@ -207,7 +210,7 @@
       if (slot_due)
         slot_tag <= {slot_set_now, slot_parity, slot_pair};
       if (!locked || (slot_due && slot_pair == 3'd0))
-        slot_set <= active_set;
+        slot_set <= active_set_next;
     end
   end
 
@@ -218,10 +221,23 @@
   wire pair0_slot = slot_due && (slot_pair == 3'd0);
   wire clear_due  = (tick[9:0] == CLEAR_DUE[9:0]);
 
+  // Unlocked requests take effect at once, and a request still waiting for
+  // its frame completes when the lock ends. The slots load the set that
+  // active_set takes at the same edge, so that a request in the lock cycle
+  // reaches every block of the lock.
+  wire flip_locked   = (swap_state == SWAP_WAIT) && frame_end;
+  wire flip_unlocked = (swap_request && !pending) ^ (swap_state == SWAP_WAIT);
+  wire flip          = (locked && !leaving) ? flip_locked : flip_unlocked;
+
+  assign active_set_next = !reset && (active_set ^ flip);
+
+  always @(posedge clk) begin
+    active_set <= active_set_next;
+  end
+
   always @(posedge clk) begin
     if (reset) begin
       swap_state <= SWAP_IDLE;
-      active_set <= 1'b0;
       event_swap_ignored <= 1'b0;
     end else begin
       event_swap_ignored <= swap_request && pending;
@@ -232,10 +248,8 @@
               swap_state <= SWAP_WAIT;
           end
           SWAP_WAIT: begin
-            if (frame_end) begin
-              active_set <= ~active_set;
+            if (frame_end)
               swap_state <= SWAP_ARMED;
-            end
           end
           SWAP_ARMED: begin
             if (pair0_slot)
@@ -247,10 +261,6 @@
           end
         endcase
       end else begin
-        // Unlocked requests take effect at once, and a request still waiting
-        // for its frame completes when the lock ends.
-        if ((swap_request && !pending) ^ (swap_state == SWAP_WAIT))
-          active_set <= ~active_set;
         swap_state <= SWAP_IDLE;
       end
     end
--- a/tests/unit/top/run.sh
+++ b/tests/unit/top/run.sh
@@ -20,16 +20,19 @@
     failed=$((failed + 1))
     continue
   fi
-  "$work/obj/sim" +verilator+rand+reset+2 > "$work/sim.log" 2>&1
-  grep -v '^PASS ' "$work/sim.log" | grep -v '^- '
-  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
-  if [ -z "$result" ]; then
-    echo "simulation stopped without a result"
-    failed=$((failed + 1))
-    continue
-  fi
-  passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
-  failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
+  for sequence in stream lock; do
+    echo "-- $sequence sequence"
+    "$work/obj/sim" +verilator+rand+reset+2 +sequence=$sequence > "$work/$sequence.log" 2>&1
+    grep -v '^PASS ' "$work/$sequence.log" | grep -v '^- '
+    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$sequence.log" | tail -n 1)
+    if [ -z "$result" ]; then
+      echo "simulation stopped without a result"
+      failed=$((failed + 1))
+      continue
+    fi
+    passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
+    failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
+  done
 done
 
 echo "$passed passed, $failed failed"
--- a/tests/unit/top/tb_fdc_top.sv
+++ b/tests/unit/top/tb_fdc_top.sv
@@ -21,14 +21,21 @@
   localparam logic [11:0] OUTPUT_HIGH_WATER = 12'h02C;
 
   // CLOCKS
-  logic clk = 1'b0;
-  logic pclk = 1'b0;
+  // The lock sequence runs pclk at exactly 16 clk periods, so that every
+  // register access is carried out in a known core cycle.
+  logic  clk = 1'b0;
+  logic  pclk = 1'b0;
+  string sequence_name = "stream";
+  int    pclk_half = PCLK_HALF;
 
   initial forever #CLK_HALF clk = ~clk;
 
   initial begin
+    void'($value$plusargs("sequence=%s", sequence_name));
+    if (sequence_name == "lock")
+      pclk_half = 16 * CLK_HALF;
     #PCLK_PHASE;
-    forever #PCLK_HALF pclk = ~pclk;
+    forever #pclk_half pclk = ~pclk;
   end
 
   // DEVICE
@@ -154,6 +161,68 @@
     return (t >= first_lock + FIRST_OUTPUT && t <= relock_at + 3) || t >= second_lock + FIRST_OUTPUT;
   endfunction
 
+  // LOCK SEQUENCE PROBES
+  // Each kernel set is a single tap at delay 0 on lane 0, with a gain per
+  // channel, so an output is the input sample of 1648 cycles before times the
+  // gain of the set its lock runs on. The two sets differ in sign.
+  localparam int LOCKS = 3;
+  localparam int HISTORY = 4096;
+  localparam int TOLERANCE = 64;           // rounding in the transforms reaches about 25
+
+  logic [15:0] sent [HISTORY];
+  longint stream_end = NEVER;
+  int     lock_count = 0;
+  longint lock_start [LOCKS];
+  bit     lock_set [LOCKS];
+  longint value_checked [LOCKS][16];
+  longint value_wrong [LOCKS][16];
+  longint value_other [LOCKS][16];
+  longint value_first [LOCKS][16];       // sample index of the first wrong output
+
+  longint swap_cycle = -1;
+  bit     swap_at_lock = 1'b0;
+  bit     pending_seen = 1'b0;
+  longint access_cycle = -1;             // core cycle of the latest access
+  logic [10:0] access_tick;
+
+  function automatic logic [15:0] gain(input bit set, input int channel);
+    return set ? 16'(-(4096 + 512 * channel)) : 16'(8192 + 1024 * channel);
+  endfunction
+
+  function automatic logic [31:0] kernel_word(input bit set, input int channel, input int bin);
+    return {bin == 0 ? gain(set, channel) : 16'd0, gain(set, channel)};
+  endfunction
+
+  function automatic int scaled(input logic [15:0] sample, input logic [15:0] coefficient);
+    int x = $signed(sample);
+    int g = $signed(coefficient);
+    return (x * g + 16384) >>> 15;
+  endfunction
+
+  task automatic check_value(input longint t);
+    int lock = lock_count - 1;
+    int channel = out_channel;
+    int sample = $signed(out_sample);
+    int want;
+    int other;
+
+    while (lock > 0 && t < lock_start[lock] + FIRST_OUTPUT)
+      lock--;
+    if (t < lock_start[lock] + FIRST_OUTPUT)
+      return;
+
+    want = scaled(sent[(t - FIRST_OUTPUT) % HISTORY], gain(lock_set[lock], channel));
+    other = scaled(sent[(t - FIRST_OUTPUT) % HISTORY], gain(!lock_set[lock], channel));
+    value_checked[lock][channel]++;
+    if (sample > want + TOLERANCE || sample < want - TOLERANCE) begin
+      if (value_wrong[lock][channel] == 0)
+        value_first[lock][channel] = (t - lock_start[lock] - FIRST_OUTPUT) / 16;
+      value_wrong[lock][channel]++;
+      if (sample <= other + TOLERANCE && sample >= other - TOLERANCE)
+        value_other[lock][channel]++;
+    end
+  endtask
+
   always @(posedge clk) begin
     if (cycle >= 0) begin
       // The reset takes four cycles from rst_n to the output registers.
@@ -175,13 +244,31 @@
       pending_last = dut.status_swap_pending;
       if (dut.sum_valid && dut.sum_first && dut.sum_tag[4] && new_set_first < 0)
         new_set_first = cycle;
+
+      if (out_valid && lock_count > 0)
+        check_value(cycle);
+      if (dut.u_schedule.swap_request) begin
+        swap_cycle = cycle;
+        swap_at_lock = dut.u_schedule.lock_now && !dut.u_schedule.locked;
+      end
+      if (dut.status_swap_pending)
+        pending_seen = 1'b1;
+      if (dut.u_csr.u_core.perform) begin
+        access_cycle = cycle;
+        access_tick = dut.u_schedule.tick;
+      end
     end
 
     cycle = cycle + 1;
-    if (stream_start >= 0 && cycle >= stream_start) begin
+    if (stream_start >= 0 && cycle >= stream_start && cycle < stream_end) begin
+      logic [15:0] sample;
+      sample = 16'($urandom);
       in_valid <= 1'b1;
       in_channel <= stray_now(cycle) ? 4'd0 : 4'((cycle - stream_start) % 16);
-      in_sample <= 16'($urandom);
+      in_sample <= sample;
+      sent[cycle % HISTORY] = sample;
+    end else begin
+      in_valid <= 1'b0;
     end
   end
 
@@ -247,15 +334,10 @@
     end
   end
 
-  // SEQUENCE
-  initial begin
+  // STREAM SEQUENCE
+  task automatic stream_sequence();
     logic [31:0] data;
 
-    repeat (100) @(posedge clk);
-    rst_n <= 1'b1;
-    presetn <= 1'b1;
-    repeat (400) @(posedge clk);
-
     check("latency copy of the forward transform", dut.u_schedule.FORWARD_LATENCY == dut.u_fft_forward.LATENCY);
     check("latency copy of the split", dut.u_schedule.SPLIT_LATENCY == dut.u_split.LATENCY);
     check("latency copy of the spectra delay", dut.u_schedule.DELAY_LATENCY == dut.u_spectra_delay.LATENCY);
@@ -339,12 +421,241 @@
       for (int set = 0; set < 2; set++)
         check($sformatf("kernel macro enable of lane %0d set %s (%0d cycles wrong, first %0d)", lane, set ? "B" : "A",
                         enable_errors[lane][set], enable_first[lane][set]), enable_errors[lane][set] == 0);
+  endtask
+
+  // ACCESSES IN A CHOSEN CORE CYCLE
+  // With pclk at 16 clk periods, the core carries out an access access_delay
+  // cycles after the pclk edge that samples its setup phase. The delay is
+  // measured on the swap while disabled.
+  longint access_delay = -1;
+
+  // Waits for the pclk edge before the first one at or after cycle setup. A
+  // transfer started then has its setup phase sampled by that edge, whose
+  // cycle is returned. pclk rises 4 ps after clk here, so cycle is already
+  // the cycle the edge falls in.
+  task automatic wait_for_setup(input longint setup, output longint setup_edge);
+    do begin
+      @(posedge pclk);
+      setup_edge = cycle + 16;
+    end while (setup_edge < setup);
+  endtask
+
+  task automatic wait_for_sweep_end();
+    logic [31:0] data;
+    do read_register(STATUS, data); while (data[1]);
+  endtask
+
+  // KERNEL SETS
+  task automatic load_kernel_set(input bit set);
+    logic [31:0] unused;
+    bit error;
+    int refused = 0;
+
+    write_register(KERNEL_ADDRESS, 32'd0);
+    for (int channel = 0; channel < 16; channel++)
+      for (int bin = 0; bin < 64; bin++) begin
+        apb(1'b1, KERNEL_DATA, kernel_word(set, channel, bin), unused, error);
+        refused += error;
+      end
+    check($sformatf("kernel set %s loaded (%0d writes refused)", set ? "B" : "A", refused), refused == 0);
+  endtask
+
+  // Puts back the words of channel 15 that the shadow-set accesses of a lock overwrite.
+  task automatic restore_shadow(input bit set);
+    write_register(KERNEL_ADDRESS, {19'd0, 3'd0, 4'd15, 6'd0});
+    for (int bin = 0; bin < 4; bin++)
+      write_register(KERNEL_DATA, kernel_word(set, 15, bin));
+  endtask
+
+  // SWAP IN THE LOCK CYCLE
+  // The COMMAND write is carried out in T0, so the swap request reaches the
+  // schedule in T0 + 1, where lock_now is true and locked is still low.
+  task automatic swap_in_lock_cycle(input longint lock_cycle, input bit new_set);
+    string       name = $sformatf("lock %0d", lock_count + 1);
+    longint      setup_edge;
+    longint      first_access = -1;
+    logic [31:0] data;
+    bit          error;
+
+    lock_start[lock_count] = lock_cycle;
+    lock_set[lock_count] = new_set;
+    lock_count++;
+    write_register(KERNEL_ADDRESS, {19'd0, 3'd0, 4'd15, 6'd0});
+
+    wait_for_setup(lock_cycle - access_delay, setup_edge);
+    write_register(COMMAND, 32'd1);
+    $display("%s: COMMAND write carried out in T0 + %0d, swap request in T0 + %0d", name,
+             access_cycle - lock_cycle, swap_cycle - lock_cycle);
+    check($sformatf("%s: swap request in the lock cycle", name), swap_cycle == lock_cycle + 1 && swap_at_lock);
+
+    // shadow set early in the lock
+    // Writes advance KERNEL_ADDRESS and reads do not, so the four words are
+    // written in a row and each read sets its address again.
+    for (int bin = 0; bin < 4; bin++) begin
+      apb(1'b1, KERNEL_DATA, 32'h7FFF_8000 - bin, data, error);
+      if (first_access < 0)
+        first_access = access_cycle;
+      check($sformatf("%s: shadow write of bin %0d accepted", name, bin), !error);
+    end
+    for (int bin = 0; bin < 4; bin++) begin
+      write_register(KERNEL_ADDRESS, {19'd0, 3'd0, 4'd15, 6'(bin)});
+      apb(1'b0, KERNEL_DATA, 32'd0, data, error);
+      check($sformatf("%s: shadow read of bin %0d accepted", name, bin), !error);
+      check($sformatf("%s: shadow word of bin %0d reads back 0x%08h (0x%08h)", name, bin, 32'h7FFF_8000 - bin, data),
+            data == 32'h7FFF_8000 - bin);
+    end
+    $display("%s: shadow accesses from T0 + %0d to T0 + %0d", name, first_access - lock_cycle, access_cycle - lock_cycle);
+    check($sformatf("%s: shadow accesses within 1500 cycles of T0", name), access_cycle - lock_cycle < 1500);
+
+    read_register(STATUS, data);
+    check($sformatf("%s: STATUS.LOCKED set", name), data[0]);
+    check($sformatf("%s: STATUS.ACTIVE_SET is set %s", name, new_set ? "B" : "A"), data[3] == new_set);
+    check($sformatf("%s: STATUS.SWAP_PENDING clear", name), !data[2]);
+  endtask
+
+  task automatic check_lock_values(input int lock);
+    string set_name = lock_set[lock] ? "B" : "A";
+
+    for (int channel = 0; channel < 16; channel++) begin
+      longint checked = value_checked[lock][channel];
+      longint wrong = value_wrong[lock][channel];
+
+      if (wrong == 0)
+        check($sformatf("lock %0d: channel %0d outputs on set %s (%0d checked)", lock + 1, channel, set_name, checked),
+              checked >= 128);
+      else
+        check($sformatf("lock %0d: channel %0d outputs on set %s (%0d of %0d wrong, %0d on the other set, first at sample %0d)",
+                        lock + 1, channel, set_name, wrong, checked, value_other[lock][channel], value_first[lock][channel]), 1'b0);
+    end
+  endtask
+
+  // HIGH-WATER MARKS AFTER A CLEAR
+  // The clearing write is carried out at frame cycle frame_cycle of the last
+  // lock, and the read follows it back to back.
+  task automatic mark_after_clear(input logic [11:0] address, input int frame_cycle, output int mark,
+                                  output int cleared_at, output int read_after);
+    longint setup_edge;
+    longint setup;
+    longint clear_cycle;
+    logic [31:0] data;
+
+    @(posedge pclk);
+    setup = cycle + 64;
+    setup += ((frame_cycle - (setup + access_delay - lock_start[lock_count - 1])) % FRAME + FRAME) % FRAME;
+    wait_for_setup(setup, setup_edge);
+    write_register(address, 32'd0);
+    clear_cycle = access_cycle;
+    cleared_at = access_tick[9:0];
+    read_register(address, data);
+    read_after = access_cycle - clear_cycle;
+    mark = data;
+  endtask
+
+  task automatic high_water_after_clear();
+    int output_mark;
+    int window_mark;
+    int cleared_at;
+    int read_after;
+
+    for (int half = 0; half < 2; half++)
+      for (int slot = 0; slot < 8; slot++) begin
+        int frame_cycle = 32 + 64 * half + 128 * slot;
+
+        mark_after_clear(OUTPUT_HIGH_WATER, frame_cycle, output_mark, cleared_at, read_after);
+        check($sformatf("OUTPUT_HIGH_WATER cleared at frame cycle %0d (%0d)", frame_cycle, cleared_at),
+              cleared_at == frame_cycle);
+        check($sformatf("OUTPUT_HIGH_WATER %0d cycles after a clear at frame cycle %0d is 70 to 78 (%0d)",
+                        read_after, frame_cycle, output_mark), output_mark >= 70 && output_mark <= 78);
+
+        mark_after_clear(WINDOW_HIGH_WATER, frame_cycle, window_mark, cleared_at, read_after);
+        check($sformatf("WINDOW_HIGH_WATER cleared at frame cycle %0d (%0d)", frame_cycle, cleared_at),
+              cleared_at == frame_cycle);
+        $display("high water %0d cycles after a clear at frame cycle %0d: output %0d, window %0d",
+                 read_after, frame_cycle, output_mark, window_mark);
+      end
+  endtask
+
+  // LOCK SEQUENCE
+  task automatic lock_sequence();
+    logic [31:0] data;
+    longint      setup_edge;
+    longint      lock_cycle;
+
+    wait_for_sweep_end();
+
+    // set B, swap while disabled, set A
+    load_kernel_set(1'b1);
+    wait_for_setup(cycle + 64, setup_edge);
+    write_register(COMMAND, 32'd1);
+    access_delay = access_cycle - setup_edge;
+    $display("accesses carried out %0d cycles after their setup edge", access_delay);
+    read_register(STATUS, data);
+    check("swap while disabled makes set B active", data[3:2] == 2'b10);
+    check("SWAP_PENDING never set by the swap while disabled", !pending_seen);
+    load_kernel_set(1'b0);
+
+    // lock 1 after an enable
+    // T0 is placed 12 pclk periods ahead to leave room for the KERNEL_ADDRESS
+    // write that comes before the COMMAND write.
+    write_register(CTRL, 32'd1);
+    wait_for_sweep_end();
+    wait_for_setup(0, setup_edge);
+    lock_cycle = setup_edge + 192 + access_delay;
+    stream_start = lock_cycle;
+    swap_in_lock_cycle(lock_cycle, 1'b0);
+    restore_shadow(1'b1);
+    wait (cycle == lock_cycle + FIRST_OUTPUT + 16 * 160);
+
+    // lock 2 after a re-lock
+    // The stream keeps its phase, so the new T0 is as far from a pclk edge as
+    // the first one.
+    relock_at = cycle + 40;
+    while (((relock_at - stream_start) % 16) == 0) relock_at++;
+    lock_cycle = relock_at + 300;
+    while (((lock_cycle - stream_start) % 16) != 0) lock_cycle++;
+    swap_in_lock_cycle(lock_cycle, 1'b1);
+    check_lock_values(0);
+    restore_shadow(1'b0);
+    wait (cycle == lock_cycle + FIRST_OUTPUT + 16 * 160);
+
+    // lock 3 after a disable and an enable
+    write_register(CTRL, 32'd0);
+    stream_end = cycle;
+    repeat (20) @(posedge clk);
+    check_lock_values(1);
+    write_register(CTRL, 32'd1);
+    wait_for_sweep_end();
+    wait_for_setup(0, setup_edge);
+    lock_cycle = setup_edge + 192 + access_delay;
+    stream_start = lock_cycle;
+    stream_end = NEVER;
+    swap_in_lock_cycle(lock_cycle, 1'b0);
+    wait (cycle == lock_cycle + 2 * FRAME + FIRST_OUTPUT);
+
+    high_water_after_clear();
+    check_lock_values(2);
+    check("SWAP_PENDING never set in the lock sequence", !pending_seen);
+  endtask
+
+  // SEQUENCE
+  initial begin
+    repeat (100) @(posedge clk);
+    rst_n <= 1'b1;
+    presetn <= 1'b1;
+    repeat (400) @(posedge clk);
+
+    if (sequence_name == "lock")
+      lock_sequence();
+    else
+      stream_sequence();
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
 
   initial begin
     #20000000;
+    if (sequence_name == "lock")
+      #400000000;
     $display("FAIL watchdog");
     $display("%0d passed, %0d failed", passed, failed + 1);
     $finish;
