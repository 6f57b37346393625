// Frame lock state machine with the frame beat counter.
module fxrx_lock
  import fxrx_pkg::*;
#(
  parameter int CORR_OFFSETS = 40
) (
  input  logic                       clk_core,
  input  logic                       core_reset_n,
  input  logic                       fec_lock,
  input  logic [CORR_OFFSETS-1:0]    hit,
  input  logic [1:0]                 hit_group,
  input  logic                       beat_valid,        // beat leaving the rotator
  input  logic                       beat_error,        // its FEC error flag
  input  logic [1:0]                 verify_frames,
  input  logic [3:0]                 miss_limit,
  input  logic                       clear_counters,
  output logic [1:0]                 group,
  output logic                       search_enable,
  output logic [OFFSET_BITS-1:0]     offset,
  output logic [FRAME_BEAT_BITS-1:0] frame_beat,        // of the beat leaving the rotator
  output logic [1:0]                 state,
  output logic                       locked,
  output logic [15:0]                relock_count
);

  localparam int GROUPS = (OFFSETS + CORR_OFFSETS - 1) / CORR_OFFSETS;
  localparam int SLOT_BITS = $clog2(CORR_OFFSETS);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // HIT SELECTION
  logic [SLOT_BITS-1:0]   first_slot;
  logic                   any_hit;
  logic [OFFSET_BITS-1:0] group_base;
  logic [SLOT_BITS-1:0]   slot;
  logic [2**SLOT_BITS-1:0] slot_table;
  logic                   slot_hit;

  always_comb begin
    first_slot = '0;
    for (int i = CORR_OFFSETS - 1; i >= 0; i--) begin
      if (hit[i]) begin
        first_slot = SLOT_BITS'(i);
      end
    end
  end

  assign any_hit = |hit;
  assign group_base = OFFSET_BITS'(hit_group * CORR_OFFSETS);
  assign slot_table = (2**SLOT_BITS)'(hit);
  assign slot_hit = slot_table[slot];

  // FRAME BEAT COUNTER
  logic marker_beat;
  logic marker_judged;
  logic last_beat;

  assign marker_beat = beat_valid && (frame_beat == '0);
  assign last_beat = beat_valid && (frame_beat == FRAME_BEAT_BITS'(FRAME_BEATS - 1));

  // ERRORED MARKERS
  // A marker that misses in a beat that the decoder flagged says nothing about
  // the alignment, so it leaves the state and the counts as they are.
  assign marker_judged = marker_beat && (slot_hit || !beat_error);

  // LIMITS
  logic [1:0] verify_target;
  logic [3:0] miss_target;

  assign verify_target = (verify_frames == '0) ? 2'd1 : verify_frames;
  assign miss_target = (miss_limit == '0) ? 4'd1 : miss_limit;

  // CORRELATOR ENABLE
  // The correlator registers load in every hunt cycle and for the last beats
  // before each expected marker. A new hunt waits until both stages were
  // loaded, so no old hit is taken.
  localparam int WINDOW_BEATS = 6;

  logic [1:0] hunt_age;

  assign search_enable = (state == HUNT) || (frame_beat == '0) || (frame_beat >= FRAME_BEAT_BITS'(FRAME_BEATS - WINDOW_BEATS));

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || state != HUNT) begin
      hunt_age <= '0;
    end else if (hunt_age != 2'd3) begin
      hunt_age <= hunt_age + 2'd1;
    end
  end

  // LOCK OF THE COUNTED BEAT
  // A hit leaves the correlator two edges after the ingress register took its
  // current beat, so the lock flag of that beat follows it through two
  // registers. A beat taken while the lock was low is never tested, even if
  // the lock has risen by the time its hit arrives. The ingress flag is low in
  // reset, so these registers need no reset of their own.
  logic [1:0] counted_lock;

  always_ff @(posedge clk_core) begin
    counted_lock <= {counted_lock[0], fec_lock};
  end

  // HIT TAKEN IN A HUNT
  logic take_hit;

  assign take_hit = fec_lock && counted_lock[1] && (state == HUNT) && (hunt_age == 2'd3) && beat_valid && any_hit;

  // STATE MACHINE
  logic [1:0]                 state_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                 group_next;          // unused with a single group
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FRAME_BEAT_BITS-1:0] frame_beat_next;
  logic [1:0]                 verify_count;
  logic [3:0]                 miss_count;
  logic                       lock_lost;

  always_comb begin
    state_next = state;
    group_next = group;
    lock_lost = 1'b0;
    frame_beat_next = frame_beat;
    if (beat_valid) begin
      frame_beat_next = last_beat ? '0 : frame_beat + 1'b1;
    end
    if (!fec_lock) begin
      state_next = HUNT;
      group_next = '0;
      frame_beat_next = '0;
      lock_lost = (state == LOCKED);
    end else begin
      case (state)
        VERIFY: begin
          if (marker_judged && !slot_hit) begin
            state_next = HUNT;
          end else if (marker_judged && ({1'b0, verify_count} + 3'd1 >= {1'b0, verify_target})) begin
            state_next = LOCKED;
          end
        end
        LOCKED: begin
          if (marker_judged && !slot_hit && ({1'b0, miss_count} + 5'd1 >= {1'b0, miss_target})) begin
            state_next = HUNT;
            lock_lost = 1'b1;
          end
        end
        default: begin
          if (take_hit) begin
            state_next = VERIFY;
            group_next = hit_group;
            frame_beat_next = FRAME_BEAT_BITS'(1);
          end else if (last_beat) begin
            group_next = (group == 2'(GROUPS - 1)) ? 2'd0 : group + 2'd1;
          end
        end
      endcase
      if (state != HUNT && state_next == HUNT) begin
        group_next = '0;
        frame_beat_next = '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      state <= HUNT;
      frame_beat <= '0;
    end else begin
      state <= state_next;
      frame_beat <= frame_beat_next;
    end
  end

  if (GROUPS == 1) begin : g_single_group
    assign group = 2'd0;
  end else begin : g_group_register
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        group <= '0;
      end else begin
        group <= group_next;
      end
    end
  end

  // OFFSET AND COUNTS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      offset <= '0;
    end else if (take_hit) begin
      offset <= group_base + OFFSET_BITS'(first_slot);
    end
  end

  // With a single group the slot is the offset itself.
  if (GROUPS == 1) begin : g_slot_is_offset
    assign slot = SLOT_BITS'(offset);
  end else begin : g_slot_register
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        slot <= '0;
      end else if (take_hit) begin
        slot <= first_slot;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      verify_count <= '0;
      miss_count <= '0;
    end else if (state == HUNT) begin
      verify_count <= '0;
      miss_count <= '0;
    end else if (marker_judged && slot_hit) begin
      verify_count <= (verify_count == 2'd3) ? verify_count : verify_count + 2'd1;
      miss_count <= '0;
    end else if (marker_judged) begin
      miss_count <= (miss_count == 4'd15) ? miss_count : miss_count + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      relock_count <= '0;
    end else if (clear_counters) begin
      relock_count <= {15'd0, lock_lost};
    end else if (lock_lost && relock_count != 16'hffff) begin
      relock_count <= relock_count + 16'd1;
    end
  end

  assign locked = (state == LOCKED);

  // CHECKS
  // A check is judged only after this block has been held in reset for seven
  // edges in a row. From a random start the reset retiming registers of both
  // levels hold random values for up to five edges, and a random low among
  // them is no reset: the checked registers still hold their start values.
  // Nothing but the checks reads these registers, so synthesis removes them.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk_core) begin
    if (core_reset_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd7) begin
      checks_armed <= 1'b1;
    end
  end

  offset_in_range : assert property (@(posedge clk_core) disable iff (!core_reset_n || !checks_armed) offset < OFFSET_BITS'(OFFSETS));
  state_legal : assert property (@(posedge clk_core) disable iff (!core_reset_n || !checks_armed) state != 2'd3);

endmodule
