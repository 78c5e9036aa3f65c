// Lock, frame timing, set swap and clear sweep of the corrector.
module fdc_schedule #(
  parameter integer PARTITIONS = 6
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        enable,
  input  wire        swap_request,

  input  wire        in_valid,           // port inputs after their input register
  input  wire [3:0]  in_channel,
  input  wire [15:0] in_sample,

  output wire        status_locked,
  output wire        status_sweep,
  output wire        status_swap_pending,
  output wire        status_active_set,
  output reg         event_sync_error,
  output reg         event_empty,
  output reg         event_relock,
  output reg         event_swap_ignored,

  output reg         flush,
  output wire        sweep_active,
  output wire        sweep_kernels,
  output wire [7:0]  sweep_address,

  output reg         sample_valid,
  output reg  [3:0]  sample_channel,
  output reg  [6:0]  sample_index,
  output reg  [15:0] sample_data,

  output reg         slot_start,         // one cycle ahead of the window read of position 0
  output reg  [4:0]  slot_tag,

  output wire        frame_odd,
  output reg         drain_valid,        // two cycles ahead of the output register
  output reg  [3:0]  drain_channel,
  output reg  [6:0]  drain_index,
  output reg         drain_enable
);

  // UNIT LATENCIES
  // Copies of the units' LATENCY, from slot_start to the bin adder's first output.
  localparam integer WINDOW_LATENCY  = 3;
  localparam integer FORWARD_LATENCY = 144;
  localparam integer SPLIT_LATENCY   = 37;
  localparam integer DELAY_LATENCY   = 2;
  localparam integer ADDER_LEVELS    = (PARTITIONS > 4) ? 3 : ((PARTITIONS > 2) ? 2 : 1);
  localparam integer ADDER_LATENCY   = 5 + ADDER_LEVELS + 1;   // lanes included
  localparam integer FRONT_LATENCY   = WINDOW_LATENCY + FORWARD_LATENCY + SPLIT_LATENCY
                                     + DELAY_LATENCY + ADDER_LATENCY;

  // Pair 0's slot_start comes at frame cycle 899, so its first slot leaves the
  // bin adder at 899 + FRONT_LATENCY, frame cycle 70 of the next frame at
  // P = 6. SWAP_PENDING drops in that cycle.
  localparam integer PENDING_CLEAR = (899 + FRONT_LATENCY) % 1024;
  localparam integer CLEAR_DUE     = (PENDING_CLEAR + 1023) % 1024;

  localparam [1:0] STATE_DISABLED = 2'd0;
  localparam [1:0] STATE_SWEEP    = 2'd1;
  localparam [1:0] STATE_WAIT     = 2'd2;
  localparam [1:0] STATE_LOCKED   = 2'd3;

  localparam [1:0] SWAP_IDLE    = 2'd0;
  localparam [1:0] SWAP_WAIT    = 2'd1;
  localparam [1:0] SWAP_ARMED   = 2'd2;
  localparam [1:0] SWAP_FLIPPED = 2'd3;

  reg [1:0]  state;
  reg        locked;
  reg        sweeping;
  reg        kernel_sweep;
  reg [7:0]  sweep_count;
  reg [8:0]  hold_count;
  reg [10:0] tick;                       // cycles since lock, modulo two frames
  reg [4:0]  stray_age;
  reg [1:0]  swap_state;
  reg        active_set;
  reg        slot_set;
  reg        drain_started;

  wire pending = (swap_state != SWAP_IDLE);

  // INPUT SAMPLE
  // The input register holds the sample of the cycle before, so its due
  // position is tick - 1.
  wire [10:0] in_position = tick - 11'd1;
  wire [3:0]  due_channel = in_position[3:0];

  wire lock_now   = (state == STATE_WAIT) && enable && (hold_count == 9'd0) && in_valid && (in_channel == 4'd0);
  wire mismatch   = locked && in_valid && (in_channel != due_channel);
  wire stray      = locked && in_valid && (in_channel == 4'd0) && (due_channel != 4'd0);
  wire relock_now = stray && (stray_age == 5'd16);
  wire leaving    = locked && (!enable || relock_now);

  always @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_channel <= 4'd0;
      sample_index <= 7'd0;
      sample_data <= 16'd0;
      event_sync_error <= 1'b0;
      event_empty <= 1'b0;
      event_relock <= 1'b0;
    end else begin
      sample_valid <= lock_now || (locked && !leaving);
      sample_channel <= lock_now ? 4'd0 : due_channel;
      sample_index <= lock_now ? 7'd0 : in_position[10:4];
      sample_data <= in_valid ? in_sample : 16'd0;
      event_sync_error <= mismatch;
      event_empty <= locked && !in_valid;
      event_relock <= relock_now;
    end
  end

  // Age of the latest out-of-phase channel-0 sample, 0 for none, stopping at 17.
  always @(posedge clk) begin
    if (reset || !locked)
      stray_age <= 5'd0;
    else if (stray)
      stray_age <= 5'd1;
    else if (stray_age != 5'd0 && stray_age != 5'd17)
      stray_age <= stray_age + 5'd1;
  end

  // STATE
  // A re-lock detected in cycle R + 1 holds the lock off for 300 cycles, so the
  // first sample that can lock is the one at the port in cycle R + 300.
  reg [1:0] next_state;

  always @(*) begin
    next_state = state;
    case (state)
      STATE_DISABLED:
        if (enable)
          next_state = STATE_SWEEP;
      STATE_SWEEP:
        if (sweep_count == 8'd255)
          next_state = enable ? STATE_WAIT : STATE_DISABLED;
      STATE_WAIT:
        if (!enable)
          next_state = STATE_DISABLED;
        else if (lock_now)
          next_state = STATE_LOCKED;
      default:
        if (!enable)
          next_state = STATE_DISABLED;
        else if (relock_now)
          next_state = STATE_SWEEP;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_SWEEP;
      locked <= 1'b0;
      sweeping <= 1'b1;
      kernel_sweep <= 1'b1;
      sweep_count <= 8'd0;
      hold_count <= 9'd0;
      flush <= 1'b0;
    end else begin
      state <= next_state;
      locked <= (next_state == STATE_LOCKED);
      sweeping <= (next_state == STATE_SWEEP);
      flush <= leaving;
      sweep_count <= sweeping ? sweep_count + 8'd1 : 8'd0;
      if (sweeping && sweep_count == 8'd255)
        kernel_sweep <= 1'b0;
      if (relock_now)
        hold_count <= 9'd299;
      else if (hold_count != 9'd0)
        hold_count <= hold_count - 9'd1;
    end
  end

  // FRAME COUNTER
  // tick equals t - T0 in cycle t. The lock is seen in T0 + 1.
  always @(posedge clk) begin
    if (reset || (!locked && !lock_now))
      tick <= 11'd0;
    else if (lock_now)
      tick <= 11'd2;
    else
      tick <= tick + 11'd1;
  end

  assign frame_odd = tick[0];

  // SLOTS
  // The window reads position 0 of pair j's block b in cycle 1024b + 128j + 900,
  // so slot_start is visible at frame cycles 128k + 3. Pair 0 takes the set of
  // the frame and pairs 1 to 7 keep the set of pair 0's block.
  wire [2:0] slot_pair = tick[9:7] + 3'd1;
  wire       slot_due = locked && (tick[6:0] == 7'd2);
  wire       slot_set_now = (slot_pair == 3'd0) ? active_set : slot_set;
  wire       slot_parity = (slot_pair == 3'd0) ? tick[10] : ~tick[10];

  always @(posedge clk) begin
    if (reset) begin
      slot_start <= 1'b0;
      slot_tag <= 5'd0;
      slot_set <= 1'b0;
    end else begin
      slot_start <= slot_due && !leaving;
      if (slot_due)
        slot_tag <= {slot_set_now, slot_parity, slot_pair};
      if (!locked || (slot_due && slot_pair == 3'd0))
        slot_set <= active_set;
    end
  end

  // SET SWAP
  // Armed at the frame start after the request, taken by pair 0's slot at frame
  // cycle 900, pending until that block's first slot leaves the bin adder.
  wire frame_end  = (tick[9:0] == 10'd1023);
  wire pair0_slot = slot_due && (slot_pair == 3'd0);
  wire clear_due  = (tick[9:0] == CLEAR_DUE[9:0]);

  always @(posedge clk) begin
    if (reset) begin
      swap_state <= SWAP_IDLE;
      active_set <= 1'b0;
      event_swap_ignored <= 1'b0;
    end else begin
      event_swap_ignored <= swap_request && pending;
      if (locked && !leaving) begin
        case (swap_state)
          SWAP_IDLE: begin
            if (swap_request)
              swap_state <= SWAP_WAIT;
          end
          SWAP_WAIT: begin
            if (frame_end) begin
              active_set <= ~active_set;
              swap_state <= SWAP_ARMED;
            end
          end
          SWAP_ARMED: begin
            if (pair0_slot)
              swap_state <= SWAP_FLIPPED;
          end
          default: begin
            if (clear_due)
              swap_state <= SWAP_IDLE;
          end
        endcase
      end else begin
        // Unlocked requests take effect at once, and a request still waiting
        // for its frame completes when the lock ends.
        if ((swap_request && !pending) ^ (swap_state == SWAP_WAIT))
          active_set <= ~active_set;
        swap_state <= SWAP_IDLE;
      end
    end
  end

  // DRAIN
  // The command for output cycle T0 + 1648 + 16m + c is visible two cycles
  // before it. drain_enable lags the lock by one cycle, which lets the outputs
  // run to R + 3 after a re-lock seen in R + 1.
  wire [10:0] drain_next = tick + 11'd403;
  wire        drain_due = (tick == 11'd1645);

  always @(posedge clk) begin
    if (reset) begin
      drain_started <= 1'b0;
      drain_valid <= 1'b0;
      drain_channel <= 4'd0;
      drain_index <= 7'd0;
      drain_enable <= 1'b0;
    end else begin
      drain_started <= locked && (drain_started || drain_due);
      drain_valid <= locked && (drain_started || drain_due);
      drain_channel <= drain_next[3:0];
      drain_index <= drain_next[10:4];
      drain_enable <= locked;
    end
  end

  // STATUS
  assign status_locked = locked;
  assign status_sweep = sweeping;
  assign status_swap_pending = pending;
  assign status_active_set = active_set;

  assign sweep_active = sweeping;
  assign sweep_kernels = kernel_sweep;
  assign sweep_address = sweep_count;

endmodule
