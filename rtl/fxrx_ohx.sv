// Overhead capture and hand-off of the OAM words to the clk_div4 port.
module fxrx_ohx
  import fxrx_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_div4,
  input  logic                       core_reset_n,
  input  logic                       div4_reset_n,
  input  logic                       scan_en,
  input  logic                       locked,
  // Only the OAM words and the member number are taken from the beat.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAT_BITS-1:0]       beat_data,        // instance k at [100*k +: 100]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       beat_overhead,
  input  logic                       beat_error,
  input  logic                       clear_counters,
  output logic                       oh_valid,
  input  logic                       oh_ready,
  output logic [1:0]                 oh_instance,
  output logic [OAM_WORD_BITS-1:0]   oh_data,
  output logic [MEMBER_BITS-1:0]     member,
  output logic                       member_valid,
  output logic [15:0]                error_count,
  output logic [15:0]                lost_count
);

  // CLK_DIV4 STATE SEEN ON CLK_CORE
  // Both clocks share edges, so single registers are enough and every path is
  // timed over one clk_core period.
  logic oam_running;
  logic taken_seen;
  logic taken_toggle;

  always_ff @(posedge clk_core) begin
    oam_running <= div4_reset_n;
    taken_seen <= taken_toggle;
  end

  // CAPTURE
  logic good_beat;
  logic word_capture;
  logic capture_clock;
  logic [OAM_WORD_BITS-1:0] held_word [INSTANCES];

  assign good_beat = beat_overhead && !beat_error;
  assign word_capture = good_beat && oam_running;

  fxrx_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (word_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  for (genvar k = 0; k < INSTANCES; k++) begin : g_held
    always_ff @(posedge capture_clock) begin
      held_word[k] <= beat_data[k*INSTANCE_BITS +: OAM_WORD_BITS];
    end
  end

  // MEMBER NUMBER
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      member <= '0;
      member_valid <= 1'b0;
    end else if (good_beat) begin
      member <= beat_data[MEMBER_LSB +: MEMBER_BITS];
      member_valid <= 1'b1;
    end else if (!locked) begin
      member_valid <= 1'b0;
    end
  end

  // TRANSFER SELECT
  logic [INSTANCES-1:0] pending;
  logic [INSTANCES-1:0] sent;
  logic [1:0]           send_instance;
  logic                 send;
  logic                 transfer_toggle;
  logic                 busy;

  always_comb begin
    send_instance = '0;
    for (int k = INSTANCES - 1; k >= 0; k--) begin
      if (pending[k]) begin
        send_instance = 2'(k);
      end
    end
  end

  assign busy = transfer_toggle != taken_seen;
  assign send = !busy && (|pending);
  assign sent = send ? (INSTANCES'(1) << send_instance) : '0;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || !oam_running) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~sent) | {INSTANCES{word_capture}};
    end
  end

  // TRANSFER REGISTER
  // The toggle pair is reset by the clk_div4 reset alone, so a word already
  // handed over is still delivered through a clk_core reset.
  logic [OAM_WORD_BITS-1:0] transfer_data;
  logic [1:0]               transfer_instance;

  always_ff @(posedge clk_core) begin
    if (send) begin
      transfer_data <= held_word[send_instance];
      transfer_instance <= send_instance;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!oam_running) begin
      transfer_toggle <= 1'b0;
    end else if (send) begin
      transfer_toggle <= !transfer_toggle;
    end
  end

  // PORT REGISTER ON CLK_DIV4
  // While its reset is asserted the clk_div4 side takes every offered word
  // and drops it.
  logic offered;

  assign offered = transfer_toggle != taken_toggle;

  always_ff @(posedge clk_div4) begin
    if (!div4_reset_n) begin
      oh_valid <= 1'b0;
      oh_instance <= '0;
      taken_toggle <= transfer_toggle;
    end else if (offered && (!oh_valid || oh_ready)) begin
      oh_valid <= 1'b1;
      oh_instance <= transfer_instance;
      taken_toggle <= transfer_toggle;
    end else if (oh_ready) begin
      oh_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (div4_reset_n && offered && (!oh_valid || oh_ready)) begin
      oh_data <= transfer_data;
    end
  end

  // COUNTERS
  logic                 error_event;
  logic [INSTANCES-1:0] replaced;
  logic [2:0]           lost_amount;
  logic [16:0]          error_sum;
  logic [16:0]          lost_sum;

  assign error_event = beat_overhead && beat_error;

  // Replaced words are counted one cycle late.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      replaced <= '0;
    end else begin
      replaced <= pending & ~sent & {INSTANCES{word_capture}};
    end
  end

  always_comb begin
    lost_amount = '0;
    for (int k = 0; k < INSTANCES; k++) begin
      lost_amount = lost_amount + 3'(replaced[k]);
    end
  end

  assign error_sum = {1'b0, error_count} + 17'(error_event);
  assign lost_sum = {1'b0, lost_count} + 17'(lost_amount);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      error_count <= '0;
      lost_count <= '0;
    end else if (clear_counters) begin
      error_count <= 16'(error_event);
      lost_count <= 16'(lost_amount);
    end else begin
      error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
      lost_count <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
    end
  end

  // CHECKS
  // A check is judged only after this block has been held in reset for three
  // edges in a row. clk_div4 stops while the dividers are held, and the top's
  // synchronizer is cleared meanwhile, so only the retiming register here holds
  // a random start value when the clock restarts, and a random low from it is
  // no reset: the checked registers still hold their start values. Nothing but
  // the checks reads these registers, so synthesis removes them.
  logic [1:0] reset_edges = 2'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk_div4) begin
    if (div4_reset_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (reset_edges == 2'd3) begin
      checks_armed <= 1'b1;
    end
  end

  offer_held : assert property (@(posedge clk_div4) disable iff (!div4_reset_n || !checks_armed) oh_valid && !oh_ready |=> oh_valid && $stable(oh_data) && $stable(oh_instance));

endmodule
