// Two-stage rotation of the previous and current beat to frame alignment.
module fxrx_rotate
  import fxrx_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset_n,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [BEAT_BITS-1:0]   current_data,     // C
  input  logic                   current_valid,
  input  logic                   current_error,
  input  logic [BEAT_BITS-1:0]   previous_data,    // P
  input  logic                   previous_error,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic                   beat_valid,
  output logic                   beat_error
);

  // Offset r = 5 * coarse + fine, coarse step first.
  localparam int FINE_STEPS = 5;
  localparam int COARSE_STEPS = OFFSETS / FINE_STEPS;
  localparam int MIDDLE_SYMBOLS = BEAT_SYMBOLS + FINE_STEPS - 1;
  localparam int MIDDLE_BITS = MIDDLE_SYMBOLS * SYMBOL_BITS;

  // SELECT DECODE
  logic [COARSE_STEPS-1:0] coarse_select;
  logic [FINE_STEPS-1:0]   fine_select;
  logic                    offset_zero;

  always_ff @(posedge clk_core) begin
    for (int a = 0; a < COARSE_STEPS; a++) begin
      coarse_select[a] <= (offset / OFFSET_BITS'(FINE_STEPS)) == OFFSET_BITS'(a);
    end
    for (int b = 0; b < FINE_STEPS; b++) begin
      fine_select[b] <= (offset % OFFSET_BITS'(FINE_STEPS)) == OFFSET_BITS'(b);
    end
    offset_zero <= (offset == '0);
  end

  // STAGE 1: COARSE STEP
  logic [2*BEAT_BITS-1:0] stream;
  logic [MIDDLE_BITS-1:0] coarse_next;
  logic [MIDDLE_BITS-1:0] middle_data;
  logic [FINE_STEPS-1:0]  middle_fine;
  logic                   middle_valid;
  logic                   middle_error;

  assign stream = {current_data, previous_data};

  always_comb begin
    coarse_next = '0;
    for (int a = 0; a < COARSE_STEPS; a++) begin
      coarse_next = coarse_next | ({MIDDLE_BITS{coarse_select[a]}} & stream[a*FINE_STEPS*SYMBOL_BITS +: MIDDLE_BITS]);
    end
  end

  always_ff @(posedge clk_core) begin
    middle_data <= coarse_next;
    middle_fine <= fine_select;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      middle_valid <= 1'b0;
      middle_error <= 1'b0;
    end else begin
      middle_valid <= current_valid;
      middle_error <= previous_error || (current_error && !offset_zero);
    end
  end

  // STAGE 2: FINE STEP
  logic [BEAT_BITS-1:0] fine_next;

  always_comb begin
    fine_next = '0;
    for (int b = 0; b < FINE_STEPS; b++) begin
      fine_next = fine_next | ({BEAT_BITS{middle_fine[b]}} & middle_data[b*SYMBOL_BITS +: BEAT_BITS]);
    end
  end

  always_ff @(posedge clk_core) begin
    beat_data <= fine_next;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= middle_valid;
      beat_error <= middle_error;
    end
  end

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

  coarse_one_hot : assert property (@(posedge clk_core) disable iff (!core_reset_n || !checks_armed) coarse_select != '0 && (coarse_select & (coarse_select - 1'b1)) == '0);
  fine_one_hot : assert property (@(posedge clk_core) disable iff (!core_reset_n || !checks_armed) middle_fine != '0 && (middle_fine & (middle_fine - 1'b1)) == '0);

endmodule
