// Receive partition of one 400G FlexO interface.
module fxrx_intf
  import fxrx_pkg::*;
#(
  parameter int CORR_OFFSETS = 40
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,
  input  logic         phase_div2,

  // INGRESS
  input  logic [399:0] ing_data,
  input  logic         ing_valid,
  input  logic         ing_fec_lock,
  input  logic         ing_fec_err,

  // WORD
  output logic [799:0] wrd_data,
  output logic [1:0]   wrd_valid,
  output logic [1:0]   wrd_sof,

  // OVERHEAD
  output logic         oh_valid,
  input  logic         oh_ready,
  output logic [1:0]   oh_instance,
  output logic [63:0]  oh_data,

  // CONTROL
  input  logic [3:0]   cfg_am_threshold,
  input  logic [1:0]   cfg_verify_frames,
  input  logic [3:0]   cfg_miss_limit,
  input  logic         cfg_clear_counters,
  input  logic         ctl_slip,

  // STATUS
  output logic [1:0]   sts_state,
  output logic [5:0]   sts_offset,
  output logic [1:0]   sts_member,
  output logic         sts_member_valid,
  output logic [15:0]  sts_relock_count,
  output logic [15:0]  sts_oh_error_count,
  output logic [15:0]  sts_oh_lost_count,

  // TEST
  // Scan inputs other than scan_en are wired by scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [7:0]   scan_out
);

  // RESET RETIMING
  logic core_reset_n;
  logic div2_reset_n;
  logic div4_reset_n;

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  always_ff @(posedge clk_div2) begin
    div2_reset_n <= rst_div2_n;
  end

  always_ff @(posedge clk_div4) begin
    div4_reset_n <= rst_div4_n;
  end

  // INGRESS REGISTER
  logic [BEAT_BITS-1:0] current_data;
  logic                 current_valid;
  logic                 current_error;
  logic                 fec_lock;
  logic [BEAT_BITS-1:0] previous_data;
  logic                 previous_error;
  logic                 previous_present;
  logic                 pair_valid;

  always_ff @(posedge clk_core) begin
    current_data <= ing_data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      current_valid <= 1'b0;
      current_error <= 1'b0;
      fec_lock <= 1'b0;
    end else begin
      current_valid <= ing_valid;
      current_error <= ing_fec_err;
      fec_lock <= ing_fec_lock;
    end
  end

  always_ff @(posedge clk_core) begin
    if (current_valid) begin
      previous_data <= current_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      previous_error <= 1'b0;
      previous_present <= 1'b0;
    end else if (current_valid) begin
      previous_error <= current_error;
      previous_present <= 1'b1;
    end
  end

  // The first beat after reset has no previous beat, so it leaves as a gap.
  assign pair_valid = current_valid && previous_present;

  // CONFIGURATION SAMPLES
  logic [3:0] am_threshold;
  logic [1:0] verify_frames;
  logic [3:0] miss_limit;
  logic       clear_counters;

  always_ff @(posedge clk_core) begin
    am_threshold <= cfg_am_threshold;
    verify_frames <= cfg_verify_frames;
    miss_limit <= cfg_miss_limit;
    clear_counters <= cfg_clear_counters;
  end

  // CORRELATOR
  logic [CORR_OFFSETS-1:0] hit;
  logic [1:0]              hit_group;
  logic [1:0]              group;
  logic                    search_enable;

  fxrx_corr #(
    .CORR_OFFSETS (CORR_OFFSETS)
  ) u_corr (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .enable        (search_enable),
    .current_data  (current_data),
    .previous_data (previous_data),
    .group         (group),
    .threshold     (am_threshold),
    .hit           (hit),
    .hit_group     (hit_group)
  );

  // LOCK MACHINE
  logic [OFFSET_BITS-1:0]     offset;
  logic [FRAME_BEAT_BITS-1:0] frame_beat;
  logic                       locked;
  logic [BEAT_BITS-1:0]       beat_data;
  logic                       beat_valid;
  logic                       beat_error;

  fxrx_lock #(
    .CORR_OFFSETS (CORR_OFFSETS)
  ) u_lock (
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .fec_lock       (fec_lock),
    .hit            (hit),
    .hit_group      (hit_group),
    .beat_valid     (beat_valid),
    .beat_error     (beat_error),
    .verify_frames  (verify_frames),
    .miss_limit     (miss_limit),
    .clear_counters (clear_counters),
    .group          (group),
    .search_enable  (search_enable),
    .offset         (offset),
    .frame_beat     (frame_beat),
    .state          (sts_state),
    .locked         (locked),
    .relock_count   (sts_relock_count)
  );

  assign sts_offset = offset;

  // ROTATOR
  fxrx_rotate u_rotate (
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .offset         (offset),
    .current_data   (current_data),
    .current_valid  (pair_valid),
    .current_error  (current_error),
    .previous_data  (previous_data),
    .previous_error (previous_error),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_error     (beat_error)
  );

  // DEINTERLEAVER
  logic [BEAT_BITS-1:0] split_data;
  logic                 split_valid;
  logic                 split_start;
  logic                 split_overhead;
  logic                 split_error;

  fxrx_deint u_deint (
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_error     (beat_error),
    .frame_beat     (frame_beat),
    .locked         (locked),
    .split_data     (split_data),
    .split_valid    (split_valid),
    .split_start    (split_start),
    .split_overhead (split_overhead),
    .split_error    (split_error)
  );

  // GEARBOX
  fxrx_gearbox u_gearbox (
    .clk_core     (clk_core),
    .clk_div2     (clk_div2),
    .core_reset_n (core_reset_n),
    .div2_reset_n (div2_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .phase_div2   (phase_div2),
    .slip         (ctl_slip),
    .beat_data    (split_data),
    .beat_valid   (split_valid),
    .beat_start   (split_start),
    .wrd_data     (wrd_data),
    .wrd_valid    (wrd_valid),
    .wrd_sof      (wrd_sof)
  );

  // OVERHEAD EXTRACTION
  fxrx_ohx u_ohx (
    .clk_core       (clk_core),
    .clk_div4       (clk_div4),
    .core_reset_n   (core_reset_n),
    .div4_reset_n   (div4_reset_n),
    .scan_en        (scan_en),
    .locked         (locked),
    .beat_data      (split_data),
    .beat_overhead  (split_overhead),
    .beat_error     (split_error),
    .clear_counters (clear_counters),
    .oh_valid       (oh_valid),
    .oh_ready       (oh_ready),
    .oh_instance    (oh_instance),
    .oh_data        (oh_data),
    .member         (sts_member),
    .member_valid   (sts_member_valid),
    .error_count    (sts_oh_error_count),
    .lost_count     (sts_oh_lost_count)
  );

  // SCAN
  // Chains are stitched after synthesis. Until then the outputs are tied low.
  assign scan_out = 8'h00;

endmodule
