// Optional one-beat slip and packing of two beats into a half-rate word.
module fxrx_gearbox
  import fxrx_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_div2,
  input  logic                   core_reset_n,
  input  logic                   div2_reset_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,        // read by the checks alone
  input  logic                   phase_div2,       // cycle ends on a clk_div2 edge
  input  logic                   slip,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic                   beat_valid,
  input  logic                   beat_start,
  output logic [2*BEAT_BITS-1:0] wrd_data,
  output logic [1:0]             wrd_valid,
  output logic [1:0]             wrd_sof
);

  // CONTROL
  logic slip_request;
  logic slip_active;
  logic phase_after_word;                          // cycle ends between words

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      slip_request <= 1'b0;
      slip_active <= 1'b0;
    end else begin
      slip_request <= slip;
      slip_active <= slip_request;
    end
  end

  always_ff @(posedge clk_core) begin
    phase_after_word <= phase_div2;
  end

  // SLIP REGISTER
  // The slip register loads one cycle ahead of its selection, so that no
  // stale beat reaches the word when the slip is switched on.
  logic                 slip_clock;
  logic [BEAT_BITS-1:0] slip_data;
  logic                 slip_valid;
  logic                 slip_start;

  fxrx_clock_gate u_slip_gate (
    .clk         (clk_core),
    .enable      (slip_request || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (slip_clock)
  );

  always_ff @(posedge slip_clock) begin
    slip_data <= beat_data;
  end

  always_ff @(posedge slip_clock) begin
    if (!core_reset_n) begin
      slip_valid <= 1'b0;
      slip_start <= 1'b0;
    end else begin
      slip_valid <= beat_valid;
      slip_start <= beat_start;
    end
  end

  // BEAT B
  logic [BEAT_BITS-1:0] second_data;
  logic                 second_valid;
  logic                 second_start;

  assign second_data = slip_active ? slip_data : beat_data;
  assign second_valid = slip_active ? slip_valid : beat_valid;
  assign second_start = slip_active ? slip_start : beat_start;

  // BEAT A HOLD
  // Loaded only in cycles that end between words, so beat A stands still
  // for a whole cycle around every clk_div2 edge.
  logic                 hold_clock;
  logic [BEAT_BITS-1:0] first_data;
  logic                 first_valid;
  logic                 first_start;

  fxrx_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (phase_after_word || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    first_data <= second_data;
  end

  always_ff @(posedge hold_clock) begin
    if (!core_reset_n) begin
      first_valid <= 1'b0;
      first_start <= 1'b0;
    end else begin
      first_valid <= second_valid;
      first_start <= second_start;
    end
  end

  // WORD REGISTER
  logic [2*BEAT_BITS-1:0] word_next;

  for (genvar k = 0; k < INSTANCES; k++) begin : g_instance
    assign word_next[(2*k)*INSTANCE_BITS +: INSTANCE_BITS] = first_data[k*INSTANCE_BITS +: INSTANCE_BITS];
    assign word_next[(2*k+1)*INSTANCE_BITS +: INSTANCE_BITS] = second_data[k*INSTANCE_BITS +: INSTANCE_BITS];
  end

  always_ff @(posedge clk_div2) begin
    wrd_data <= word_next;
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_reset_n) begin
      wrd_valid <= 2'b00;
      wrd_sof <= 2'b00;
    end else begin
      wrd_valid <= {second_valid, first_valid};
      wrd_sof <= {second_start, first_start};
    end
  end

  // CHECKS
  // A check is judged only after this block has been held in reset for seven
  // edges in a row. From a random start the reset retiming registers of both
  // levels hold random values for up to five edges, and a random low among
  // them is no reset: the checked registers still hold their start values.
  // A shift disarms the checks until the next such reset. Under scan_mode
  // every clock mux passes clk_scan, so clk_core and clk_div2 are one clock,
  // and when scan_mode falls the clk_div2 mux returns to the held divider,
  // which rests high, and gives one edge while this block's retimed reset is
  // still released. Nothing but the checks reads these registers, so
  // synthesis removes them.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk_core) begin
    if (core_reset_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (scan_mode) begin
      checks_armed <= 1'b0;
    end else if (reset_edges == 3'd7) begin
      checks_armed <= 1'b1;
    end
  end

  // The phase register leaves its reset on the same edge as this block, so the
  // first sample after release still holds the reset value.
  phase_alternates : assert property (@(posedge clk_core) disable iff (!core_reset_n || !checks_armed || scan_mode) $past(core_reset_n) |-> phase_after_word != $past(phase_after_word));

  // The hold gate is closed at every clk_div2 edge, so beat A never changes on
  // an edge where the word register takes it. The constraints time that hold
  // check against the next clk_core edge.
  beat_a_still_at_word_edge : assert property (@(posedge clk_div2) disable iff (!core_reset_n || !checks_armed || scan_mode) !phase_after_word);

endmodule
