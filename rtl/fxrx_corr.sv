// Alignment marker correlator over one group of rotation offsets.
module fxrx_corr
  import fxrx_pkg::*;
#(
  parameter int CORR_OFFSETS = 40
) (
  input  logic                    clk_core,
  input  logic                    scan_en,
  input  logic                    enable,
  // The top symbols and, with a single group, the group select are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAT_BITS-1:0]    current_data,    // C
  input  logic [BEAT_BITS-1:0]    previous_data,   // P
  input  logic [1:0]              group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]              threshold,
  output logic [CORR_OFFSETS-1:0] hit,
  output logic [1:0]              hit_group
);

  localparam int GROUPS = (OFFSETS + CORR_OFFSETS - 1) / CORR_OFFSETS;
  localparam int WINDOW_SYMBOLS = CORR_OFFSETS + AM_SYMBOLS - 1;
  localparam int WINDOW_BITS = WINDOW_SYMBOLS * SYMBOL_BITS;
  localparam int PARTS = 4;
  localparam int PART_BITS = AM_BITS / PARTS;
  localparam int LAST_GROUP_SLOTS = OFFSETS - (GROUPS - 1) * CORR_OFFSETS;
  localparam int REACH_BITS = (GROUPS - 1) * CORR_OFFSETS * SYMBOL_BITS + WINDOW_BITS;
  localparam int STREAM_BITS = (REACH_BITS > 2 * BEAT_BITS) ? REACH_BITS : 2 * BEAT_BITS;

  // Partial counts saturate at 16, above any threshold.
  function automatic logic [4:0] saturated_count(input logic [PART_BITS-1:0] bits);
    logic [7:0] total;
    total = '0;
    for (int i = 0; i < PART_BITS; i++) begin
      total = total + 8'(bits[i]);
    end
    return (total >= 8'd16) ? 5'd16 : total[4:0];
  endfunction

  initial begin
    assert (CORR_OFFSETS >= 10 && CORR_OFFSETS <= 40);
  end

  // CLOCK GATE
  // Outside a hunt only the counts around the expected marker are used.
  logic count_clock;

  fxrx_clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  // GROUP WINDOW
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STREAM_BITS-1:0] stream;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WINDOW_BITS-1:0] window;

  // Slots past offset 39 see zeros and are masked at the threshold.
  assign stream = STREAM_BITS'({current_data, previous_data});

  if (GROUPS == 1) begin : g_single_group
    assign window = stream[WINDOW_BITS-1:0];
  end else begin : g_group_select
    logic [WINDOW_BITS-1:0] candidate [4];
    for (genvar g = 0; g < 4; g++) begin : g_candidate
      if (g < GROUPS) begin : g_used
        assign candidate[g] = stream[g*CORR_OFFSETS*SYMBOL_BITS +: WINDOW_BITS];
      end else begin : g_unused
        assign candidate[g] = '0;
      end
    end
    assign window = candidate[group];
  end

  // STAGE A: PARTIAL COUNTS
  logic [PARTS-1:0][4:0] part_count [CORR_OFFSETS];

  for (genvar slot = 0; slot < CORR_OFFSETS; slot++) begin : g_slot_count
    logic [AM_BITS-1:0] mismatch;
    assign mismatch = window[slot*SYMBOL_BITS +: AM_BITS] ^ AM_PATTERN;
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      always_ff @(posedge count_clock) begin
        part_count[slot][part] <= saturated_count(mismatch[part*PART_BITS +: PART_BITS]);
      end
    end
  end

  // STAGE B: THRESHOLD
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] count_group;                         // unused with a single group
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar slot = 0; slot < CORR_OFFSETS; slot++) begin : g_slot_hit
    logic [7:0] total;
    logic       in_range;
    always_comb begin
      total = '0;
      for (int part = 0; part < PARTS; part++) begin
        total = total + 8'(part_count[slot][part]);
      end
    end
    if (slot < LAST_GROUP_SLOTS) begin : g_always_in_range
      assign in_range = 1'b1;
    end else begin : g_last_group_short
      assign in_range = (count_group != 2'(GROUPS - 1));
    end
    always_ff @(posedge count_clock) begin
      hit[slot] <= in_range && (total <= 8'(threshold));
    end
  end

  // GROUP PIPELINE
  if (GROUPS == 1) begin : g_no_group
    assign count_group = 2'd0;
    assign hit_group = 2'd0;
  end else begin : g_group_pipeline
    always_ff @(posedge count_clock) begin
      count_group <= group;
      hit_group <= count_group;
    end
  end

endmodule
