// Top-level testbench of the FlexO receive deinterleaver.
module fxrx_tb;
  import fxrx_tb_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_LOCK_CONFIG = 8'h03;
  localparam logic [7:0] REG_GROUP_STATUS = 8'h04;
  localparam logic [7:0] REG_GROUP_COUNTS = 8'h05;
  localparam logic [7:0] REG_OAM_LOST = 8'h06;
  localparam logic [7:0] REG_INTF_STATUS = 8'h08;
  localparam logic [7:0] REG_INTF_COUNTS = 8'h0C;
  localparam logic [7:0] REG_INTF_OH_LOST = 8'h10;
  localparam logic [31:0] FAST_LOCK = 32'h0000_0146;   // verify_frames 1, miss_limit 4, am_threshold 6
  localparam int STATE_LOCKED = 2;

  // CLOCKS AND RESETS
  real period_ns = 0.8889;
  logic clk_core = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic rst_core_n = 0;
  logic rst_oam_n = 0;
  logic rst_ring_n = 0;
  longint cycle = 0;                                   // index of the next clk_core edge
  bit clocks_held = 0;                                 // clk_core and clk_ring held low
  bit scan_clock_on = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = clocks_held ? 1'b0 : !clk_core;
  end

  // clk_ring starts off the clk_core grid and keeps no fixed phase to it
  initial begin
    #1.37;
    forever #2.5 clk_ring = clocks_held ? 1'b0 : !clk_ring;
  end

  initial forever #5.0 clk_scan = scan_clock_on ? !clk_scan : 1'b0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // clk_core edge of the latest clk_oam edge, modulo four
  int oam_phase = 0;
  always @(posedge clk_oam)
    oam_phase = int'(cycle % 4);

  // DESIGN
  logic [3:0][399:0] ing_data;
  logic [3:0] ing_valid;
  logic [3:0] ing_fec_lock;
  logic [3:0] ing_fec_err;
  logic [15:0][99:0] egr_data;
  logic [15:0] egr_valid;
  logic [15:0] egr_sof;
  logic clk_oam;
  logic oam_valid;
  logic [3:0] oam_instance;
  logic [63:0] oam_data;
  logic oam_ready;
  logic [15:0] ring_in;
  logic [15:0] ring_out;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_out;

  fxrx dut (
    .clk_core, .clk_ring, .clk_scan, .rst_core_n, .rst_oam_n, .rst_ring_n,
    .ing0_data(ing_data[0]), .ing0_valid(ing_valid[0]), .ing0_fec_lock(ing_fec_lock[0]), .ing0_fec_err(ing_fec_err[0]),
    .ing1_data(ing_data[1]), .ing1_valid(ing_valid[1]), .ing1_fec_lock(ing_fec_lock[1]), .ing1_fec_err(ing_fec_err[1]),
    .ing2_data(ing_data[2]), .ing2_valid(ing_valid[2]), .ing2_fec_lock(ing_fec_lock[2]), .ing2_fec_err(ing_fec_err[2]),
    .ing3_data(ing_data[3]), .ing3_valid(ing_valid[3]), .ing3_fec_lock(ing_fec_lock[3]), .ing3_fec_err(ing_fec_err[3]),
    .egr0_data(egr_data[0]), .egr0_valid(egr_valid[0]), .egr0_sof(egr_sof[0]),
    .egr1_data(egr_data[1]), .egr1_valid(egr_valid[1]), .egr1_sof(egr_sof[1]),
    .egr2_data(egr_data[2]), .egr2_valid(egr_valid[2]), .egr2_sof(egr_sof[2]),
    .egr3_data(egr_data[3]), .egr3_valid(egr_valid[3]), .egr3_sof(egr_sof[3]),
    .egr4_data(egr_data[4]), .egr4_valid(egr_valid[4]), .egr4_sof(egr_sof[4]),
    .egr5_data(egr_data[5]), .egr5_valid(egr_valid[5]), .egr5_sof(egr_sof[5]),
    .egr6_data(egr_data[6]), .egr6_valid(egr_valid[6]), .egr6_sof(egr_sof[6]),
    .egr7_data(egr_data[7]), .egr7_valid(egr_valid[7]), .egr7_sof(egr_sof[7]),
    .egr8_data(egr_data[8]), .egr8_valid(egr_valid[8]), .egr8_sof(egr_sof[8]),
    .egr9_data(egr_data[9]), .egr9_valid(egr_valid[9]), .egr9_sof(egr_sof[9]),
    .egr10_data(egr_data[10]), .egr10_valid(egr_valid[10]), .egr10_sof(egr_sof[10]),
    .egr11_data(egr_data[11]), .egr11_valid(egr_valid[11]), .egr11_sof(egr_sof[11]),
    .egr12_data(egr_data[12]), .egr12_valid(egr_valid[12]), .egr12_sof(egr_sof[12]),
    .egr13_data(egr_data[13]), .egr13_valid(egr_valid[13]), .egr13_sof(egr_sof[13]),
    .egr14_data(egr_data[14]), .egr14_valid(egr_valid[14]), .egr14_sof(egr_sof[14]),
    .egr15_data(egr_data[15]), .egr15_valid(egr_valid[15]), .egr15_sof(egr_sof[15]),
    .clk_oam, .oam_valid, .oam_instance, .oam_data, .oam_ready,
    .ring_in, .ring_out,
    .scan_mode, .scan_en, .scan_in(8'd0), .scan_out
  );

  // MODELS AROUND THE DESIGN
  for (genvar p = 0; p < 4; p++) begin : g_source
    fxrx_tb_source #(.INTERFACE(p)) u_source (
      .clk_core, .cycle,
      .data(ing_data[p]), .valid(ing_valid[p]), .fec_lock(ing_fec_lock[p]), .fec_err(ing_fec_err[p])
    );
  end

  fxrx_tb_egress u_egress (.clk_core, .cycle, .egr_data, .egr_valid, .egr_sof);
  // The tester masks clk_oam while it shifts, so the OAM processor sees no edge then.
  logic oam_processor_clock;
  assign oam_processor_clock = clk_oam && !scan_mode;

  fxrx_tb_oam u_oam (.clk_oam(oam_processor_clock), .rst_oam_n, .oam_valid, .oam_instance, .oam_data, .oam_ready);
  fxrx_tb_ring u_ring (.clk_ring, .rst_ring_n, .ring_in, .ring_out);

  // RUN CONTROL
  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic fatal(string message);
    error(message);
    finish_run();
  endtask

  initial begin
    #2_000_000;
    fatal("watchdog: time-out after 2 ms of simulated time");
  end

  always @(negedge clk_core)
    if (error_count >= ERROR_LIMIT)
      finish_run();

  // The sequence sleeps on one event rather than waking at every edge, which keeps the simulator fast.
  event core_wake;
  longint wake_edge = -1;

  always @(negedge clk_core)
    if (cycle == wake_edge)
      ->core_wake;

  task automatic wait_until(longint edge_index);
    if (cycle < edge_index) begin
      wake_edge = edge_index;
      @(core_wake);
    end
    #0.05;
  endtask

  task automatic wait_edges(int count);
    wait_until(cycle + count);
  endtask

  // a point between two clk_core edges
  task automatic off_edge();
    #(0.1 + 0.6 * period_ns * ($urandom % 100) / 100.0);
  endtask

  // REGISTER ACCESS
  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    logic [2:0] op;
    bit lost;
    u_ring.transfer(3'b001, 4'(NODE), address, '0, op, value, lost);
    if (lost || op != 3'b101)
      error($sformatf("read of register %02h answered with operation %03b%s", address, op, lost ? ", lost" : ""));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    logic [2:0] op;
    logic [31:0] echo;
    bit lost;
    u_ring.transfer(3'b010, 4'(NODE), address, value, op, echo, lost);
    if (lost || op != 3'b110)
      error($sformatf("write of register %02h answered with operation %03b%s", address, op, lost ? ", lost" : ""));
    else if (echo != value)
      error($sformatf("write response of register %02h carries %08h, not the value written %08h", address, echo, value));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      error($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic reg_refused(logic [2:0] op_in, logic [7:0] address, logic [31:0] value_in, string what);
    logic [2:0] op;
    logic [31:0] value;
    bit lost;
    u_ring.transfer(op_in, 4'(NODE), address, value_in, op, value, lost);
    if (lost || op != 3'b111)
      error($sformatf("%s: operation %03b on register %02h answered with %03b, an error response expected", what, op_in,
                      address, op));
  endtask

  task automatic lock_config();
    reg_write(REG_LOCK_CONFIG, FAST_LOCK);
  endtask

  // GROUP CONTROL
  function automatic longint next_marker(int p);
    return cycle + 1 + longint'((FRAME_BEATS - int'(beat_next[p] % FRAME_BEATS)) % FRAME_BEATS);
  endfunction

  function automatic longint next_oh(int p);
    return next_marker(p) + 3;
  endfunction

  // Frame of the next OH beat of an interface.
  function automatic longint next_oh_frame(int p);
    return beat_next[p] % FRAME_BEATS <= 3 ? beat_next[p] / FRAME_BEATS : beat_next[p] / FRAME_BEATS + 1;
  endfunction

  task automatic random_group(output int skew [4], output int offsets [4], input int max_skew);
    int order [4];
    for (int p = 0; p < 4; p++) begin
      skew[p] = $urandom_range(max_skew, 0);
      offsets[p] = $urandom_range(39, 0);
      order[p] = p;
    end
    for (int p = 3; p > 0; p--) begin
      int other;
      int keep;
      other = $urandom_range(p, 0);
      keep = order[p];
      order[p] = order[other];
      order[other] = keep;
    end
    for (int p = 0; p < 4; p++)
      member[p] = 2'(order[p]);
  endtask

  // Skews that differ, so that the reference is not a tie.
  task automatic distinct_skews(output int skew [4], input int max_skew);
    bit clash;
    do begin
      clash = 0;
      for (int p = 0; p < 4; p++)
        skew[p] = $urandom_range(max_skew, 0);
      for (int p = 0; p < 4; p++)
        for (int q = p + 1; q < 4; q++)
          clash |= skew[p] == skew[q];
    end while (clash);
  endtask

  // Decoders restart with their next markers skew[p] edges after a common edge. Early ones have fec_lock
  // before their first marker, late ones before their second.
  task automatic bring_up(int skew [4], int offsets [4], bit late [4]);
    longint first;
    bit any_late;
    first = cycle + 300;
    first += first % 2;
    any_late = 0;
    for (int p = 0; p < 4; p++) begin
      lock_level[p] = 0;
      restart_rotation[p] = offsets[p];
      restart_marker_edge[p] = first + skew[p];
      restart_pending[p] = 1;
    end
    wait_edges(2);
    for (int p = 0; p < 4; p++) begin
      lock_level[p] = !late[p];
      any_late |= late[p];
    end
    if (any_late) begin
      wait_until(first + 140 + 200);
      for (int p = 0; p < 4; p++)
        lock_level[p] = 1;
    end
    $display("INFO %0.3f ns: decoders restarted, skews %0d %0d %0d %0d, offsets %0d %0d %0d %0d, members %0d %0d %0d %0d, late %0d%0d%0d%0d",
             $realtime, skew[0], skew[1], skew[2], skew[3], offsets[0], offsets[1], offsets[2], offsets[3],
             member[0], member[1], member[2], member[3], late[0], late[1], late[2], late[3]);
  endtask

  // One decoder restarts with its marker skew edges after the next marker of interface 0.
  task automatic move_interface(int p, int skew, int offset);
    longint marker;
    marker = next_marker(0);
    if (marker - cycle < 400)
      marker += FRAME_BEATS;
    lock_level[p] = 0;
    restart_rotation[p] = offset;
    restart_marker_edge[p] = marker + skew;
    restart_pending[p] = 1;
    wait_edges(2);
    lock_level[p] = 1;
  endtask

  task automatic wait_aligned(int frames, string what);
    longint limit;
    limit = cycle + longint'(frames) * FRAME_BEATS;
    while (!u_egress.aligned && cycle < limit)
      wait_edges(32);
    if (!u_egress.aligned) begin
      show_status();
      fatal($sformatf("%s: group not aligned within %0d frames", what, frames));
    end
  endtask

  task automatic show_status();
    logic [31:0] group_status;
    logic [31:0] group_counts;
    logic [31:0] value;
    reg_read(REG_GROUP_STATUS, group_status);
    reg_read(REG_GROUP_COUNTS, group_counts);
    $display("  GROUP_STATUS %08h, GROUP_COUNTS %08h, model %s, delays %0d %0d %0d %0d", group_status, group_counts,
             u_egress.model_valid ? "within the buffer" : "beyond the buffer", u_egress.model_delay[0],
             u_egress.model_delay[1], u_egress.model_delay[2], u_egress.model_delay[3]);
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_INTF_STATUS + 8'(p), value);
      $display("  INTF_STATUS %0d %08h: state %0d, offset %0d (sent %0d), member %0d, delay %0d", p, value, value[1:0],
               value[7:2], rotation[p], value[9:8], value[17:11]);
    end
  endtask

  task automatic wait_unaligned(int edges, string what);
    longint limit;
    limit = cycle + edges;
    while (u_egress.aligned && cycle < limit)
      wait_edges(4);
    if (u_egress.aligned)
      fatal($sformatf("%s: group still aligned after %0d edges", what, edges));
  endtask

  task automatic wait_frame_starts(int count);
    int target;
    longint limit;
    target = u_egress.sof_count + count;
    limit = cycle + longint'(count + 1) * FRAME_BEATS;
    while (u_egress.sof_count < target && cycle < limit)
      wait_edges(16);
    if (u_egress.sof_count < target)
      fatal("egress frame starts stopped");
  endtask

  // Poll INTF_STATUS until the lock state is reached; returns the edge where it was seen.
  task automatic wait_state(int p, int state, int frames, output longint seen_edge);
    logic [31:0] value;
    longint limit;
    limit = cycle + longint'(frames) * FRAME_BEATS;
    seen_edge = -1;
    while (seen_edge < 0 && cycle < limit) begin
      reg_read(REG_INTF_STATUS + 8'(p), value);
      if (int'(value[1:0]) == state)
        seen_edge = cycle;
      else
        wait_edges(24);
    end
    if (seen_edge < 0)
      fatal($sformatf("interface %0d did not reach lock state %0d within %0d frames", p, state, frames));
  endtask

  task automatic wait_all_locked(int frames, output longint last_edge);
    longint seen_edge;
    last_edge = -1;
    for (int p = 0; p < 4; p++) begin
      wait_state(p, STATE_LOCKED, frames, seen_edge);
      if (seen_edge > last_edge)
        last_edge = seen_edge;
    end
  endtask

  // Registers agree with the alignment seen at egress.
  task automatic expect_status(string what);
    logic [31:0] value;
    logic [7:0] crossbar;
    logic [3:0] slips;
    for (int j = 0; j < 4; j++)
      crossbar[2*j +: 2] = 2'(u_egress.physical[j]);
    for (int p = 0; p < 4; p++)
      slips[p] = u_egress.delay[p] % 2 == 1;
    reg_expect(REG_GROUP_STATUS, 32'h0000_ffff, {16'd0, slips, crossbar, 4'b0001}, {what, ", GROUP_STATUS"});
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_STATUS + 8'(p), 32'h0003_ffff,
                 {14'd0, 7'(u_egress.delay[p]), 1'b1, member[p], 6'(rotation[p]), 2'd2}, {what, ", INTF_STATUS"});
  endtask

  // Every OH word sent between two edges was taken once.
  task automatic expect_oam(longint from_edge, longint to_edge, string what);
    for (int p = 0; p < 4; p++) begin
      longint first;
      longint last;
      first = -1;
      last = -2;
      for (longint f = 16; f < MAX_FRAMES && f <= beat_next[p] / FRAME_BEATS; f++)
        if (oh_edge[p][f] >= from_edge && oh_edge[p][f] <= to_edge) begin
          if (first < 0)
            first = f;
          last = f;
        end
      u_oam.expect_frames(p, first, last, what);
    end
  endtask

  // Latency seen at the first frame start after each alignment.
  task automatic latency_after_alignment(output int value);
    wait_frame_starts(1);
    value = u_egress.latency_first;
  endtask

  task automatic power_on();
    rst_core_n = 0;
    rst_oam_n = 0;
    rst_ring_n = 0;
    #23.1;
    rst_core_n = 1;
    rst_oam_n = 1;
    #1.9;
    rst_ring_n = 1;
    wait_edges(12);
    u_egress.enable = 1;
    u_oam.enable = 1;
    u_ring.wait_idle();
  endtask

  // TESTS
  task automatic test_workload();
    int skew [4];
    int offsets [4];
    bit late [4];
    longint from_edge;
    longint from_beats;
    real bits;

    lock_config();
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_aligned(12, "workload");
    wait_frame_starts(1);
    from_edge = u_egress.sof_edge;
    from_beats = u_egress.sof_payload_beats;
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    wait_frame_starts(2);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    bits = 100.0 * real'(u_egress.sof_payload_beats - from_beats) / real'(u_egress.sof_edge - from_edge);
    $display("FIGURE payload_bits_per_cycle %0.3f", bits);
    if (bits < 1599.0)
      error($sformatf("payload %0.3f bits per cycle, at least 1599.0 expected", bits));

    expect_status("workload");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "workload, GROUP_COUNTS");
    reg_expect(REG_OAM_LOST, '1, '0, "workload, OAM_LOST");
    expect_oam(u_egress.aligned_edge - 400, cycle - 600, "workload");
  endtask

  task automatic test_relock();
    int forced [3];
    int latency [3];
    int worst;
    int best;
    forced = '{0, 17, 39};
    lock_config();
    for (int round = 0; round < 3; round++) begin
      int skew [4];
      int offsets [4];
      bit late [4];
      int last;
      u_egress.allow_unalign = 1;
      random_group(skew, offsets, 0);
      last = $urandom_range(3, 0);
      // the reference frame start falls in either half of a word in turn
      skew[last] = ($urandom_range(111, 24) & ~1) | round % 2;
      for (int p = 0; p < 4; p++) begin
        if (p != last)
          skew[p] = $urandom_range(skew[last] - 1, 0);
        late[p] = $urandom_range(1, 0) == 1;
      end
      offsets[last] = forced[round];
      bring_up(skew, offsets, late);
      if (round > 0)
        wait_unaligned(300, $sformatf("relock %0d", round));
      wait_aligned(14, $sformatf("relock %0d", round));
      u_egress.allow_unalign = 0;
      if (u_egress.reference != last)
        error($sformatf("relock %0d: reference is interface %0d, the last to arrive is %0d", round, u_egress.reference,
                        last));
      latency_after_alignment(latency[round]);
      expect_status($sformatf("relock %0d", round));
      $display("INFO %0.3f ns: relock %0d, reference offset %0d, latency %0d cycles", $realtime, round, forced[round],
               latency[round]);
    end
    worst = latency[0];
    best = latency[0];
    for (int round = 1; round < 3; round++) begin
      worst = latency[round] > worst ? latency[round] : worst;
      best = latency[round] < best ? latency[round] : best;
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
    if (worst > 12 || worst != best)
      error($sformatf("latency %0d to %0d cycles over the relocks", best, worst));
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'd2, "relock, relock count");
  endtask

  task automatic test_lock_order();
    int skew [4];
    int offsets [4];
    bit late [4];
    longint locked_edge;
    int first_latency;
    int latency;
    int losses;

    lock_config();
    random_group(skew, offsets, 0);
    skew = '{0, 20, 40, 56};
    late = '{0, 0, 1, 0};
    bring_up(skew, offsets, late);
    wait_state(2, STATE_LOCKED, 9, locked_edge);
    wait_aligned(4, "lock order");
    if (u_egress.aligned_edge > locked_edge + 2 * FRAME_BEATS + 160)
      error($sformatf("lock order: aligned %0d edges after interface 2 locked", u_egress.aligned_edge - locked_edge));
    if (u_egress.reference != 3)
      error($sformatf("lock order: reference is interface %0d, not 3", u_egress.reference));
    latency_after_alignment(first_latency);
    expect_status("lock order");

    // each interface relocks in turn
    for (int p = 0; p < 4; p++) begin
      longint marker;
      losses = u_egress.losses;
      marker = next_marker(p);
      if (marker - cycle < 400)
        marker += FRAME_BEATS;
      u_egress.allow_unalign = 1;
      wait_until(marker - 300);
      lock_level[p] = 0;
      wait_edges(100);
      reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_0703, {22'd0, member[p], 8'd0},
                 "fec_lock low, state, member number and member_valid");
      lock_level[p] = 1;
      wait_state(p, STATE_LOCKED, 7, locked_edge);
      wait_aligned(4, $sformatf("relock of interface %0d", p));
      u_egress.allow_unalign = 0;
      if (u_egress.losses == losses)
        error($sformatf("relock of interface %0d did not end alignment", p));
      if (u_egress.aligned_edge > locked_edge + 2 * FRAME_BEATS + 160)
        error($sformatf("relock of interface %0d: aligned %0d edges after it locked", p,
                        u_egress.aligned_edge - locked_edge));
      latency_after_alignment(latency);
      if (latency != first_latency)
        error($sformatf("relock of interface %0d: latency %0d cycles, %0d before", p, latency, first_latency));
    end
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'd1, "lock order, relock count");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "lock order, GROUP_COUNTS");
  endtask

  task automatic test_skew();
    int skew [4];
    int offsets [4];
    bit late [4];
    logic [31:0] value;
    longint last_edge;
    int failed;

    // no skew, so the reference is interface 0 by the tie rule
    lock_config();
    random_group(skew, offsets, 0);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_aligned(12, "skew 0");
    if (u_egress.reference != 0)
      error($sformatf("skew 0: reference is interface %0d, not 0", u_egress.reference));
    expect_status("skew 0");
    wait_frame_starts(1);

    // 113 beats, within the buffer
    u_egress.allow_unalign = 1;
    skew = '{0, 113, 57, 30};
    for (int p = 1; p < 4; p++)
      move_interface(p, skew[p], offsets[p]);
    wait_unaligned(200, "skew 113");
    wait_aligned(8, "skew 113");
    u_egress.allow_unalign = 0;
    if (u_egress.reference != 1)
      error($sformatf("skew 113: reference is interface %0d, not 1", u_egress.reference));
    for (int p = 0; p < 4; p++)
      if (u_egress.delay[p] != 113 - skew[p])
        error($sformatf("skew 113: interface %0d delayed %0d beats, not %0d", p, u_egress.delay[p], 113 - skew[p]));
    expect_status("skew 113");
    wait_frame_starts(1);

    // 130 beats, beyond the buffer
    u_egress.allow_unalign = 1;
    skew = '{0, 130, 65, 20};
    for (int p = 1; p < 4; p++)
      move_interface(p, skew[p], offsets[p]);
    wait_unaligned(200, "skew 130");
    u_egress.forbid_align = 1;
    wait_all_locked(8, last_edge);
    wait_edges(2 * FRAME_BEATS);
    reg_expect(REG_GROUP_STATUS, 32'h0000_000f, 32'h0000_0006, "skew 130, GROUP_STATUS");
    reg_read(REG_GROUP_COUNTS, value);
    failed = int'(value[31:16]);
    if (failed == 0)
      error("skew 130: no failed attempt counted");
    wait_edges(FRAME_BEATS + 200);
    reg_read(REG_GROUP_COUNTS, value);
    if (int'(value[31:16]) <= failed)
      error($sformatf("skew 130: failed attempts stayed at %0d over a frame", failed));
    reg_expect(REG_GROUP_STATUS, 32'h0000_000f, 32'h0000_0006, "skew 130, GROUP_STATUS");
  endtask

  task automatic test_member();
    int skew [4];
    int offsets [4];
    bit late [4];
    logic [31:0] value;
    longint last_edge;
    int frames [2];
    int earliest;

    // colliding member numbers
    lock_config();
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    member = '{2'd2, 2'd0, 2'd2, 2'd1};
    late = '{0, 0, 0, 0};
    u_egress.forbid_align = 1;
    bring_up(skew, offsets, late);
    wait_all_locked(8, last_edge);
    wait_edges(2 * FRAME_BEATS);
    reg_expect(REG_GROUP_STATUS, 32'h0000_000f, 32'h0000_000a, "colliding members, GROUP_STATUS");
    reg_read(REG_GROUP_COUNTS, value);
    if (value[31:16] == 0)
      error("colliding members: no failed attempt counted");

    // a permutation aligns
    member = '{2'd2, 2'd0, 2'd3, 2'd1};
    u_egress.forbid_align = 0;
    last_edge = cycle;
    wait_aligned(3, "members corrected");
    if (u_egress.aligned_edge > last_edge + 2 * FRAME_BEATS + 160)
      error("members corrected: alignment took more than two frames");
    expect_status("members corrected");

    // realign, then realign with one corrupted member number on the earliest interface
    earliest = 0;
    for (int p = 1; p < 4; p++)
      if (skew[p] < skew[earliest])
        earliest = p;
    for (int corrupt = 0; corrupt < 2; corrupt++) begin
      logic [31:0] counts;
      longint start_frame;
      wait_frame_starts(1);
      wait_edges(2000);
      reg_read(REG_GROUP_COUNTS, counts);
      if (corrupt == 1) begin
        bad_member_frame[earliest] = next_oh_frame(earliest);
        bad_member[earliest] = member[(earliest + 1) % 4];
      end
      u_egress.allow_unalign = 1;
      start_frame = u_egress.beat_at(u_egress.reference, cycle - 1 - u_egress.core_latency) / FRAME_BEATS;
      reg_write(REG_CONTROL, 32'h0000_0003);
      wait_unaligned(300, "realign");
      wait_aligned(4, "realign");
      u_egress.allow_unalign = 0;
      frames[corrupt] = int'(u_egress.aligned_frame - start_frame);
      reg_expect(REG_GROUP_COUNTS, 32'h0000_ffff, counts, "realign, realign count");
      reg_expect(REG_GROUP_COUNTS, 32'hffff_0000, counts + (corrupt << 16), "realign, failed attempts");
      reg_expect(REG_CONTROL, '1, 32'h0000_0001, "realign, CONTROL");
      expect_status("realign");
    end
    if (frames[0] > 2 || frames[1] != frames[0] + 1)
      error($sformatf("realign took %0d frames, %0d with a corrupted member number", frames[0], frames[1]));
  endtask

  task automatic test_fec();
    int skew [4];
    int offsets [4];
    bit late [4];
    longint from_edge;
    longint locked_edge;
    longint marker;
    int other;
    int relocked;
    int marked;
    longint frame;
    int first_latency;
    int latency;

    lock_config();
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    marked = $urandom_range(3, 0);
    offsets[marked] = $urandom_range(9, 0);
    // at offset 0 the OH frame beat is built from one ingress beat
    offsets[(marked + 1) % 4] = 0;
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_aligned(12, "fec");
    latency_after_alignment(first_latency);
    from_edge = u_egress.aligned_edge;

    // fec_err on the OH beat of every interface drops its words and keeps the member number
    wait_edges(2000);
    for (int p = 0; p < 4; p++) begin
      error_frame[p] = next_oh_frame(p);
      error_beat[p] = 3;
      bad_member_frame[p] = error_frame[p];
      bad_member[p] = member[p] ^ 2'd1;
    end
    wait_edges(FRAME_BEATS + 1200);
    for (int p = 0; p < 4; p++) begin
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'hffff_0000, 32'h0001_0000, "fec_err, OH errors");
      reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_0700, {21'd0, 1'b1, member[p], 8'd0}, "fec_err, member number");
    end

    // fec_err on the ingress beat after the OH beat counts except at offset 0, and on a payload beat it changes
    // nothing at egress
    other = $urandom_range(3, 0);
    for (int p = 0; p < 4; p++) begin
      error_frame[p] = next_oh_frame(p);
      error_beat[p] = p == other ? 1000 : 4;
    end
    wait_edges(FRAME_BEATS + 1200);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'hffff_0000, 32'(1 + int'(p != other && rotation[p] != 0)) << 16,
                 $sformatf("fec_err after the OH beat at offset %0d, OH errors", rotation[p]));
    expect_oam(from_edge, cycle - 600, "fec_err");

    // Marker bit errors: at the threshold the marker still hits, and one more is a miss, which at miss_limit 1
    // loses lock. The hunt then finds the next marker, and a miss at the one after returns VERIFY to HUNT.
    reg_write(REG_LOCK_CONFIG, 32'h0000_0116);
    marker = next_marker(marked);
    frame = (beat_next[marked] + FRAME_BEATS - 1) / FRAME_BEATS;
    if (marker - cycle < 400) begin
      marker += FRAME_BEATS;
      frame++;
    end
    marker_errors[marked][frame] = 6;
    marker_errors[marked][frame + 1] = 7;
    marker_errors[marked][frame + 3] = 7;
    wait_until(marker + FRAME_BEATS / 2);
    reg_expect(REG_INTF_STATUS + 8'(marked), 32'h0000_0003, 32'd2, "marker with six bit errors, state");
    u_egress.allow_unalign = 1;
    wait_unaligned(FRAME_BEATS, "marker with seven bit errors");
    wait_until(marker + 2 * FRAME_BEATS + 300);
    reg_expect(REG_INTF_STATUS + 8'(marked), 32'h0000_0003, 32'd1, "marker found by the hunt, state");
    wait_until(marker + 3 * FRAME_BEATS + 300);
    reg_expect(REG_INTF_STATUS + 8'(marked), 32'h0000_0003, 32'd0, "marker miss in VERIFY, state");
    wait_state(marked, STATE_LOCKED, 7, locked_edge);
    wait_aligned(4, "marker with seven bit errors");
    u_egress.allow_unalign = 0;
    latency_after_alignment(latency);
    if (latency != first_latency)
      error($sformatf("marker miss: latency %0d cycles, %0d before", latency, first_latency));
    reg_write(REG_LOCK_CONFIG, FAST_LOCK);

    // fec_lock falls and returns
    relocked = $urandom_range(3, 0);
    marker = next_marker(relocked);
    if (marker - cycle < 400)
      marker += FRAME_BEATS;
    u_egress.allow_unalign = 1;
    wait_until(marker - 300);
    lock_level[relocked] = 0;
    wait_edges(100);
    lock_level[relocked] = 1;
    wait_state(relocked, STATE_LOCKED, 7, locked_edge);
    wait_aligned(4, "fec_lock");
    u_egress.allow_unalign = 0;
    if (u_egress.aligned_edge > locked_edge + 2 * FRAME_BEATS + 160)
      error("fec_lock: alignment took more than two frames after the lock");
    latency_after_alignment(latency);
    if (latency != first_latency)
      error($sformatf("fec_lock: latency %0d cycles, %0d before", latency, first_latency));
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'(int'(p == relocked) + int'(p == marked)),
                 "fec_lock and marker miss, relock count");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "fec_lock, GROUP_COUNTS");
    reg_write(REG_CONTROL, 32'h0000_0005);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), '1, '0, "fec, INTF_COUNTS after clear_counters");

    // errored markers on the aligned group
    errored_latency = first_latency;
    errored_sequence();
  endtask

  task automatic test_gaps();
    int skew [4];
    int offsets [4];
    bit late [4];
    int lone;
    int windows;
    logic [31:0] counts;
    longint position;

    // gaps at the frame start, inside the marker, ahead of the first payload beat and on every other cycle
    for (int p = 0; p < 4; p++) begin
      gap_before[p][0] = 1;
      gap_before[p][1] = 1;
      gap_before[p][4] = 1;
      gap_before[p][6655] = 1;
      for (int b = 3000; b < 3200; b++)
        gap_before[p][b] = 1;
      gaps_on[p] = 1;
    end
    lock_config();
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_aligned(12, "gaps");
    wait_frame_starts(2);
    expect_status("gaps");

    // one gap on one interface alone
    lone = $urandom_range(3, 0);
    position = beat_next[lone] % FRAME_BEATS;
    wait_edges(int'(position < 2000 ? 2000 - position : FRAME_BEATS + 2000 - position));
    extra_gaps[lone] = 1;
    wait_unaligned(FRAME_BEATS + 400, "lone gap");
    wait_aligned(4, "lone gap");
    reg_expect(REG_GROUP_COUNTS, '1, 32'h0000_0001, "lone gap, GROUP_COUNTS");
    expect_status("lone gap");
    reg_write(REG_CONTROL, 32'h0000_0005);
    reg_expect(REG_GROUP_COUNTS, '1, '0, "GROUP_COUNTS after clear_counters");

    // a lone gap between a successful attempt and the frame starts that confirm it
    wait_frame_starts(1);
    wait_edges(2000);
    reg_read(REG_GROUP_COUNTS, counts);
    u_egress.allow_unalign = 1;
    reg_write(REG_CONTROL, 32'h0000_0003);
    wait_unaligned(300, "realign");
    windows = u_egress.model_windows;
    while (u_egress.model_windows == windows)
      wait_edges(16);
    wait_edges(500);
    extra_gaps[(lone + 1 + $urandom_range(2, 0)) % 4] = 1;
    wait_aligned(6, "lone gap before confirmation");
    u_egress.allow_unalign = 0;
    reg_expect(REG_GROUP_COUNTS, '1, counts + 32'h0001_0000, "lone gap before confirmation, GROUP_COUNTS");
    expect_status("lone gap before confirmation");
    wait_frame_starts(1);
  endtask

  task automatic test_oam();
    int skew [4];
    int offsets [4];
    bit late [4];
    logic [31:0] value;
    longint locked_edge;
    longint lost_before;
    longint skipped_before;
    longint stall_end;
    longint first_taken;
    longint held_taken;
    longint held_edges;
    longint release_edge;
    logic offered;
    bit phases [4];

    phases = '{0, 0, 0, 0};
    random_group(skew, offsets, 100);
    // no skew, so that the four partitions offer their OH words at once
    skew = '{0, 0, 0, 0};
    late = '{0, 0, 0, 0};
    u_egress.allow_unalign = 1;
    for (int phase = 0; phase < 4; phase++) begin
      // words held in the output and holding registers across the reset of both domains
      if (phase > 0) begin
        wait_until(next_oh(0) - 200);
        u_oam.ready_mode = 1;
        wait_edges(600);
      end
      held_taken = u_oam.taken;

      // both resets, released on different edges of each divider phase
      off_edge();
      rst_core_n = 0;
      rst_oam_n = 0;
      wait_edges(12);
      u_oam.ready_mode = phase < 2 ? 0 : 2;
      while (cycle % 4 != phase)
        wait_edges(1);
      held_edges = u_oam.edges;
      release_edge = cycle;
      if (phase % 2 == 0) begin
        rst_core_n = 1;
        wait_edges(4);
        rst_oam_n = 1;
      end else begin
        rst_oam_n = 1;
        wait_edges(4);
        rst_core_n = 1;
      end

      // clk_oam resumes eight cycles after the dividers restart, with the OAM registers already cleared
      if (u_oam.edges != held_edges)
        error($sformatf("reset phase %0d: clk_oam resumed within four cycles of the first reset release", phase));
      offered = oam_valid;
      while (u_oam.edges == held_edges && cycle < release_edge + 40) begin
        offered = oam_valid;
        wait_edges(1);
      end
      if (u_oam.edges == held_edges)
        error($sformatf("reset phase %0d: clk_oam did not resume", phase));
      else if (offered)
        error($sformatf("reset phase %0d: oam_valid high at the first clk_oam edge after the reset of both domains",
                        phase));
      wait_until(release_edge + 28);
      phases[oam_phase] = 1;
      lock_config();
      bring_up(skew, offsets, late);
      first_taken = u_oam.taken;
      if (first_taken != held_taken)
        error($sformatf("reset phase %0d: %0d OAM words held through the reset of both domains were taken after it",
                        phase, first_taken - held_taken));
      wait_all_locked(8, locked_edge);
      wait_edges(FRAME_BEATS + 700);
      expect_oam(locked_edge, cycle - 600, $sformatf("reset phase %0d", phase));
      // after rst_oam_n partition 0 is served first, then the others in turn
      if (u_oam.taken - first_taken < 4)
        error($sformatf("reset phase %0d: %0d OAM words taken", phase, u_oam.taken - first_taken));
      else
        for (int n = 0; n < 4; n++)
          if (int'(u_oam.order[(first_taken + n) % 16384]) != 4 * n)
            error($sformatf("reset phase %0d: OAM word %0d after the reset came from instance %0d, not %0d", phase, n,
                            u_oam.order[(first_taken + n) % 16384], 4 * n));
    end

    if (!(phases[0] && phases[1] && phases[2] && phases[3]))
      error($sformatf("the resets released clk_oam on phases %b of clk_core only", {phases[3], phases[2], phases[1], phases[0]}));

    // back-pressure over two OH bursts
    u_oam.ready_mode = 0;
    wait_aligned(4, "oam");
    wait_frame_starts(1);
    wait_edges(2000);
    reg_read(REG_OAM_LOST, value);
    lost_before = longint'(value[15:0]);
    skipped_before = u_oam.skipped;
    u_oam.ready_mode = 1;
    wait_edges(FRAME_BEATS + 5000);
    stall_end = cycle;
    first_taken = u_oam.taken;
    u_oam.ready_mode = 0;
    wait_edges(600);

    // The word offered through the stall goes first, then the arbiter takes the lowest instance of each
    // partition in turn, starting after the partition that loaded the output register.
    if (u_oam.taken - first_taken != 17)
      error($sformatf("after back-pressure %0d OAM words were taken, 17 expected", u_oam.taken - first_taken));
    else
      for (int n = 1; n < 17; n++) begin
        int granted;
        int expected;
        granted = int'(u_oam.order[first_taken % 16384]) / 4;
        expected = 4 * ((granted + 1 + (n - 1) % 4) % 4) + (n - 1) / 4;
        if (int'(u_oam.order[(first_taken + n) % 16384]) != expected)
          error($sformatf("after back-pressure word %0d came from instance %0d, round-robin order gives %0d", n,
                          u_oam.order[(first_taken + n) % 16384], expected));
      end
    reg_read(REG_OAM_LOST, value);
    if (longint'(value[15:0]) - lost_before != u_oam.skipped - skipped_before)
      error($sformatf("OAM_LOST counted %0d words, %0d were never delivered", longint'(value[15:0]) - lost_before,
                      u_oam.skipped - skipped_before));
    // The first burst fills the output register and fifteen holding registers, so the second loses fifteen.
    if (u_oam.skipped - skipped_before != 15)
      error($sformatf("back-pressure over two bursts lost %0d words, not 15", u_oam.skipped - skipped_before));
    for (int i = 0; i < 16; i++) begin
      longint newest;
      newest = -1;
      for (longint f = 16; f <= beat_next[i / 4] / FRAME_BEATS; f++)
        if (oh_edge[i / 4][f] >= 0 && oh_edge[i / 4][f] < stall_end - 200)
          newest = f;
      if (u_oam.last_frame[i] != newest)
        error($sformatf("after back-pressure instance %0d delivered frame %0d, the newest was %0d", i,
                        u_oam.last_frame[i], newest));
    end
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_OH_LOST + 8'(p), '1, '0, "oam, INTF_OH_LOST");
    reg_write(REG_CONTROL, 32'h0000_0005);
    reg_expect(REG_OAM_LOST, '1, '0, "OAM_LOST after clear_counters");
    wait_edges(FRAME_BEATS);
    expect_oam(stall_end, cycle - 600, "after back-pressure");
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_OH_LOST + 8'(p), '1, '0, "oam, INTF_OH_LOST after a frame");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [2:0] op;
    bit lost;
    int ids [12];
    int skew [4];
    int offsets [4];
    bit late [4];
    logic [7:0] read_only [15];
    logic [7:0] unmapped [8];

    read_only = '{8'h00, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10, 8'h11, 8'h12};
    unmapped = '{8'h07, 8'h14, 8'h15, 8'h20, 8'h7f, 8'h80, 8'hfe, 8'hff};

    // reset values
    reg_expect(REG_ID, '1, 32'h4658_5258, "ID");
    reg_expect(REG_SCRATCH, '1, '0, "SCRATCH reset");
    reg_expect(REG_CONTROL, '1, 32'h0000_0001, "CONTROL reset");
    reg_expect(REG_LOCK_CONFIG, '1, 32'h0000_0246, "LOCK_CONFIG reset");
    reg_expect(REG_GROUP_STATUS, '1, '0, "GROUP_STATUS reset");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "GROUP_COUNTS reset");
    reg_expect(REG_OAM_LOST, '1, '0, "OAM_LOST reset");
    for (int p = 0; p < 4; p++) begin
      reg_expect(REG_INTF_STATUS + 8'(p), '1, '0, "INTF_STATUS reset");
      reg_expect(REG_INTF_COUNTS + 8'(p), '1, '0, "INTF_COUNTS reset");
      reg_expect(REG_INTF_OH_LOST + 8'(p), '1, '0, "INTF_OH_LOST reset");
    end

    // writable registers
    foreach (unmapped[i])
      reg_refused(3'b001, unmapped[i], '0, "read of an unmapped address");
    reg_write(REG_SCRATCH, 32'ha5a5_5a5a);
    reg_expect(REG_SCRATCH, '1, 32'ha5a5_5a5a, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hffff_ffff);
    reg_expect(REG_SCRATCH, '1, 32'hffff_ffff, "SCRATCH");
    reg_write(REG_SCRATCH, 32'h1234_5678);
    reg_expect(REG_SCRATCH, '1, 32'h1234_5678, "SCRATCH");
    reg_write(REG_LOCK_CONFIG, 32'h0000_03ff);
    reg_expect(REG_LOCK_CONFIG, '1, 32'h0000_03ff, "LOCK_CONFIG");
    reg_write(REG_LOCK_CONFIG, 32'h0000_0000);
    reg_expect(REG_LOCK_CONFIG, '1, 32'h0000_0000, "LOCK_CONFIG");
    reg_write(REG_CONTROL, 32'h0000_0000);
    reg_expect(REG_CONTROL, '1, 32'h0000_0000, "CONTROL");
    reg_write(REG_CONTROL, 32'h0000_0001);
    reg_expect(REG_CONTROL, '1, 32'h0000_0001, "CONTROL");

    // refused writes change nothing
    foreach (read_only[i])
      reg_refused(3'b010, read_only[i], 32'h0000_0001 << i, "write of a read-only register");
    foreach (unmapped[i])
      reg_refused(3'b010, unmapped[i], 32'hffff_ffff, "write of an unmapped address");
    reg_expect(REG_ID, '1, 32'h4658_5258, "ID after refused writes");
    reg_expect(REG_SCRATCH, '1, 32'h1234_5678, "SCRATCH after refused writes");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "GROUP_COUNTS after refused writes");
    reg_expect(REG_INTF_COUNTS, '1, '0, "INTF_COUNTS after refused writes");

    // packets for other nodes and responses pass unchanged, back to back as well
    for (int i = 0; i < 8; i++) begin
      logic [3:0] node;
      node = 4'($urandom_range(15, 0));
      if (node == 4'(NODE))
        node = 4'(NODE + 1);
      ids[i] = u_ring.post({1'b1, i % 2 == 0 ? 3'b001 : 3'b010, node, 8'($urandom)}, $urandom, 0, i < 4 ? 3 : 6);
    end
    ids[8] = u_ring.post({1'b1, 3'b101, 4'(NODE), REG_SCRATCH}, $urandom, 0, 3);
    ids[9] = u_ring.post({1'b1, 3'b110, 4'(NODE), REG_CONTROL}, $urandom, 0, 3);
    ids[10] = u_ring.post({1'b1, 3'b111, 4'(NODE), REG_ID}, '0, 0, 3);
    for (int i = 0; i < 3; i++)
      void'(u_ring.post({1'b1, i == 0 ? 3'b000 : i == 1 ? 3'b011 : 3'b100, 4'(NODE), REG_SCRATCH}, $urandom, 0, 3));
    ids[11] = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_SCRATCH}, '0, 0, 3);
    u_ring.collect(ids[11], op, value, lost);
    if (lost || op != 3'b101 || value != 32'h1234_5678)
      error($sformatf("read after passing packets: operation %03b, value %08h", op, value));

    // requests six slots apart are served
    ids[0] = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_SCRATCH}, '0, 0, 6);
    ids[1] = u_ring.post({1'b1, 3'b010, 4'(NODE), REG_SCRATCH}, 32'h0bad_cafe, 0, 6);
    ids[2] = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_SCRATCH}, '0, 0, 6);
    u_ring.collect(ids[0], op, value, lost);
    if (lost || op != 3'b101 || value != 32'h1234_5678)
      error($sformatf("first of three requests six slots apart: operation %03b, value %08h", op, value));
    u_ring.collect(ids[1], op, value, lost);
    if (lost || op != 3'b110 || value != 32'h0bad_cafe)
      error($sformatf("second of three requests six slots apart: operation %03b, value %08h", op, value));
    u_ring.collect(ids[2], op, value, lost);
    if (lost || op != 3'b101 || value != 32'h0bad_cafe)
      error($sformatf("third of three requests six slots apart: operation %03b, value %08h", op, value));
    reg_write(REG_SCRATCH, 32'h1234_5678);

    // requests closer than six slots: each is served or refused in its own slot
    for (int i = 0; i < 3; i++)
      ids[i] = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_SCRATCH}, '0, 0, 3);
    for (int i = 0; i < 3; i++) begin
      u_ring.collect(ids[i], op, value, lost);
      if (lost || !(op == 3'b101 && value == 32'h1234_5678 || op == 3'b111))
        error($sformatf("close request %0d: operation %03b, value %08h", i, op, value));
    end
    u_ring.wait_idle();

    // status with traffic, locking after two verified markers
    reg_write(REG_LOCK_CONFIG, 32'h0000_0246);
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    for (int p = 0; p < 4; p++)
      offsets[p] = $urandom_range(9, 0);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_until(restart_marker_edge[3] + FRAME_BEATS + 300);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_0003, 32'd1, "one marker verified, state");
    wait_until(restart_marker_edge[3] + 2 * FRAME_BEATS + 300);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_0003, 32'd2, "two markers verified, state");
    wait_aligned(4, "ring");
    expect_status("ring");
    reg_expect(REG_LOCK_CONFIG, '1, 32'h0000_0246, "LOCK_CONFIG with traffic");

    // deskew disabled and enabled
    u_egress.allow_unalign = 1;
    reg_write(REG_CONTROL, 32'h0000_0000);
    wait_unaligned(200, "deskew disabled");
    u_egress.forbid_align = 1;
    reg_expect(REG_GROUP_STATUS, 32'h0000_0003, 32'h0000_0000, "deskew disabled, GROUP_STATUS");
    wait_edges(FRAME_BEATS);
    u_egress.forbid_align = 0;
    reg_write(REG_CONTROL, 32'h0000_0001);
    wait_aligned(3, "deskew enabled");
    u_egress.allow_unalign = 0;
    expect_status("deskew enabled");

    // clear_counters
    error_frame[0] = next_oh_frame(0);
    error_beat[0] = 3;
    wait_until(next_oh(0) + 200);
    reg_expect(REG_INTF_COUNTS, 32'hffff_0000, 32'h0001_0000, "OH error count");
    reg_write(REG_CONTROL, 32'h0000_0005);
    reg_expect(REG_INTF_COUNTS, '1, '0, "INTF_COUNTS after clear_counters");
    reg_expect(REG_CONTROL, '1, 32'h0000_0001, "CONTROL after clear_counters");
    expect_status("after clear_counters");

    // a read answered just ahead of rst_core_n
    ring_core_reset();
  endtask

  // Marker bit errors, spread over the compared symbols or gathered in one quarter of them.
  function automatic logic [159:0] marker_error_bits(int count);
    logic [159:0] bits;
    int quarter;
    bit gathered;
    int placed;
    bits = '0;
    quarter = $urandom_range(3, 0);
    gathered = $urandom_range(1, 0) == 1;
    placed = 0;
    while (placed < count) begin
      int position;
      position = gathered ? 40 * quarter + $urandom_range(39, 0) : $urandom_range(159, 0);
      if (!bits[position]) begin
        bits[position] = 1;
        placed++;
      end
    end
    return bits;
  endfunction

  // Marker bit errors on consecutive positions of one quarter of the compared symbols.
  function automatic logic [159:0] early_error_bits(int quarter, int count, int start);
    logic [159:0] bits;
    bits = '0;
    for (int i = 0; i < count; i++)
      bits[40 * quarter + start + i] = 1;
    return bits;
  endfunction

  // INTF_STATUS of all four interfaces, read with requests six ring cycles apart.
  task automatic read_status(output logic [31:0] status [4]);
    int ids [4];
    logic [2:0] op;
    bit lost;
    for (int p = 0; p < 4; p++)
      ids[p] = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_INTF_STATUS + 8'(p)}, '0, 0, 6);
    for (int p = 0; p < 4; p++) begin
      u_ring.collect(ids[p], op, status[p], lost);
      if (lost || op != 3'b101)
        error($sformatf("read of INTF_STATUS %0d answered with operation %03b%s", p, op, lost ? ", lost" : ""));
    end
  endtask

  function automatic longint next_marker_frame(int p);
    return (beat_next[p] + FRAME_BEATS - 1) / FRAME_BEATS;
  endfunction

  function automatic logic [31:0] lock_setting(int threshold, int miss_limit, int verify_frames);
    return {22'd0, 2'(verify_frames), 4'(miss_limit), 4'(threshold)};
  endfunction

  // Every decoder restarts at its offset with its next marker at the given edge, fec_lock low meanwhile.
  task automatic restart_all(int offsets [4], longint marker [4]);
    for (int p = 0; p < 4; p++) begin
      lock_level[p] = 0;
      restart_rotation[p] = offsets[p];
      restart_marker_edge[p] = marker[p];
      restart_pending[p] = 1;
    end
    wait_edges(2);
    for (int p = 0; p < 4; p++)
      lock_level[p] = 1;
  endtask

  // HUNT AFTER VERIFY
  // A hunt that starts at a missed marker skips the frame beats whose C is sampled at the three edges after the
  // marker's, and one that starts at a one-edge fall of fec_lock skips the frame beat whose C is sampled at the
  // edge after the fall. Each interface gets its moved marker at another edge around that window.
  task automatic hunt_hold(int threshold);
    int offsets [4];
    int moved [4];
    int step [4];
    int shift;
    longint first;
    longint marker [4];
    longint latest;
    longint fall;
    logic [31:0] status [4];

    reg_write(REG_LOCK_CONFIG, lock_setting(threshold, 4, 2));
    u_egress.allow_unalign = 1;
    u_oam.enable = 0;
    for (int round = 0; round < 2; round++) begin
      first = cycle + 300;
      for (int p = 0; p < 4; p++) begin
        offsets[p] = $urandom_range(39, 0);
        marker[p] = first + $urandom_range(100, 0);
      end
      restart_all(offsets, marker);
      wait_until(first + 100 + 150);
      for (int p = 0; p < 4; p++)
        reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_00ff, {24'd0, 6'(offsets[p]), 2'd1},
                   "hunt after VERIFY, first marker, state and offset");

      // round 0: the marker moves 1 to 4 beats past the expected one, so that marker misses
      // round 1: fec_lock falls for one edge and the moved marker's C comes 1 edge before to 2 edges after it
      shift = $urandom_range(3, 0);
      fall = cycle + 400;
      latest = 0;
      for (int p = 0; p < 4; p++) begin
        moved[p] = other_offset(offsets[p], offsets[p]);
        restart_rotation[p] = moved[p];
        if (round == 0) begin
          step[p] = 1 + (p + shift) % 4;
          restart_marker_edge[p] = marker[p] + FRAME_BEATS + step[p];
        end else begin
          step[p] = (p + shift) % 4 - 1;
          restart_marker_edge[p] = fall + step[p] - 1;
        end
        restart_pending[p] = 1;
        latest = restart_marker_edge[p] > latest ? restart_marker_edge[p] : latest;
      end
      if (round == 1) begin
        wait_until(fall - 1);
        for (int p = 0; p < 4; p++)
          lock_level[p] = 0;
        wait_until(fall);
        for (int p = 0; p < 4; p++)
          lock_level[p] = 1;
      end

      wait_until(latest + 150);
      read_status(status);
      for (int p = 0; p < 4; p++) begin
        bit taken;
        string what;
        string expected;
        if (round == 0) begin
          taken = step[p] > 3;
          what = $sformatf("marker moved by %0d beats", step[p]);
        end else begin
          taken = step[p] > 1;
          if (step[p] < 0)
            what = $sformatf("fec_lock low at edge F alone, moved marker's C at F - %0d", -step[p]);
          else
            what = $sformatf("fec_lock low at edge F alone, moved marker's C at F + %0d", step[p]);
        end
        if (taken)
          expected = "VERIFY at the moved offset";
        else
          expected = "HUNT at the old offset";
        if (status[p][7:0] != (taken ? {6'(moved[p]), 2'd1} : {6'(offsets[p]), 2'd0}))
          error($sformatf("%s: INTF_STATUS %0d reads %08h, %s expected", what, p, status[p], expected));
      end
      wait_until(latest + FRAME_BEATS + 150);
      for (int p = 0; p < 4; p++)
        reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_00ff, {24'd0, 6'(moved[p]), 2'd1},
                   "hunt after VERIFY, next moved marker, state and offset");
    end
    u_oam.enable = 1;
  endtask

  task automatic test_offsets();
    int offsets [4];
    int order [4][40];
    int errors [4];
    int threshold;
    longint first;
    longint marker [4];
    longint frame [4];
    int expected [10];
    logic [31:0] status [4];
    int moved [4];
    longint latest;
    longint glitch;

    // A marker that starts in the last beat before rst_core_n and ends in the first beat after it is not found,
    // because that beat has no previous beat.
    for (int p = 0; p < 4; p++) begin
      offsets[p] = $urandom_range(24, 1);
      marker[p] = cycle + 300;
    end
    restart_all(offsets, marker);
    wait_until(marker[0]);
    for (int p = 0; p < 4; p++)
      extra_gaps[p] = 300;
    wait_edges(20);
    off_edge();
    rst_core_n = 0;
    wait_edges(30);
    off_edge();
    rst_core_n = 1;
    wait_until(marker[0] + 300 + 200);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_00ff, '0,
                 $sformatf("marker at offset %0d split by rst_core_n, state and offset", offsets[p]));

    // Every offset on every interface: with no bit error at threshold 0, once at a random threshold with that many
    // errors and once with one more, and at threshold 14 with fifteen errors in a row in each quarter of the
    // marker, from its first bit and from its second, so that the running counts take both parities. Last, at
    // threshold 15 with twenty errors in a row in each quarter, which the quarter's count must hold at its
    // saturation of sixteen: a count that wrapped would read four and find the marker.
    reg_write(REG_CONTROL, 32'h0000_0000);
    u_egress.forbid_align = 1;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 40; i++)
        order[p][i] = i;
      for (int i = 39; i > 0; i--) begin
        int other;
        int keep;
        other = $urandom_range(i, 0);
        keep = order[p][i];
        order[p][i] = order[p][other];
        order[p][other] = keep;
      end
    end
    for (int round = 0; round < 600; round++) begin
      int kind;
      kind = round < 40 ? 0 : round < 120 ? 1 : round < 440 ? 2 : 3;
      threshold = kind == 0 ? 0 : kind == 1 ? $urandom_range(15, 0) : kind == 2 ? 14 : 15;
      if (round == 0 || kind != 2 || round == 120)
        reg_write(REG_LOCK_CONFIG, lock_setting(threshold, round % 3, round % 4));
      first = cycle + 60;
      for (int p = 0; p < 4; p++) begin
        offsets[p] = order[p][round % 40];
        errors[p] = kind == 0 ? 0 : kind == 1 ? threshold + (p + round + round / 40) % 2 : kind == 2 ? 15 : 20;
        marker[p] = first + $urandom_range(20, 0);
      end
      restart_all(offsets, marker);
      for (int p = 0; p < 4; p++)
        marker_flips[p][next_marker_frame(p)] = kind == 2 ? early_error_bits((p + round / 40) % 4, errors[p],
                                                                             (round - 120) / 160)
                                              : kind == 3 ? early_error_bits((p + round / 40) % 4, errors[p], 0)
                                                          : marker_error_bits(errors[p]);
      wait_until(first + 40);
      read_status(status);
      for (int p = 0; p < 4; p++)
        if (errors[p] <= threshold) begin
          if (status[p][7:0] != {6'(offsets[p]), 2'd1})
            error($sformatf("marker at offset %0d with %0d bit errors, threshold %0d: INTF_STATUS %0d reads %08h",
                            offsets[p], errors[p], threshold, p, status[p]));
        end else if (status[p][1:0] != 2'd0) begin
          error($sformatf("marker at offset %0d with %0d bit errors, threshold %0d: INTF_STATUS %0d reads %08h",
                          offsets[p], errors[p], threshold, p, status[p]));
        end
    end

    // verify_frames 3 and miss_limit 3: the hunt's marker and two more stay in VERIFY, the third locks. Then two
    // misses, a hit that clears them, two misses and a third, which returns to HUNT.
    threshold = $urandom_range(12, 2);
    reg_write(REG_LOCK_CONFIG, lock_setting(threshold, 3, 3));
    expected = '{1, 1, 1, 2, 2, 2, 2, 2, 2, 0};
    first = cycle + 300;
    for (int p = 0; p < 4; p++) begin
      offsets[p] = $urandom_range(39, 0);
      marker[p] = first + $urandom_range(100, 0);
    end
    restart_all(offsets, marker);
    for (int p = 0; p < 4; p++) begin
      frame[p] = next_marker_frame(p);
      for (int m = 0; m < 10; m++)
        marker_flips[p][frame[p] + m] = marker_error_bits(m == 4 || m == 5 || m >= 7 ? threshold + 1
                                                                                     : $urandom_range(threshold, 0));
    end
    for (int m = 0; m < 10; m++) begin
      wait_until(first + 100 + longint'(m) * FRAME_BEATS + 150);
      for (int p = 0; p < 4; p++)
        reg_expect(REG_INTF_STATUS + 8'(p), m == 9 ? 32'h0000_0003 : 32'h0000_00ff,
                   {24'd0, 6'(offsets[p]), 2'(expected[m])},
                   $sformatf("marker %0d under verify_frames 3 and miss_limit 3, state and offset", m));
    end
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'd1, "three misses in LOCKED, relock count");

    // verify_frames 0 and miss_limit 0 are taken as 1
    reg_write(REG_LOCK_CONFIG, lock_setting(threshold, 0, 0));
    expected = '{1, 2, 0, 0, 0, 0, 0, 0, 0, 0};
    first = cycle + 300;
    for (int p = 0; p < 4; p++) begin
      offsets[p] = $urandom_range(39, 0);
      marker[p] = first + $urandom_range(100, 0);
    end
    restart_all(offsets, marker);
    for (int p = 0; p < 4; p++) begin
      frame[p] = next_marker_frame(p);
      marker_flips[p][frame[p] + 2] = marker_error_bits(threshold + 1);
    end
    for (int m = 0; m < 3; m++) begin
      wait_until(first + 100 + longint'(m) * FRAME_BEATS + 150);
      for (int p = 0; p < 4; p++)
        reg_expect(REG_INTF_STATUS + 8'(p), m == 2 ? 32'h0000_0003 : 32'h0000_00ff,
                   {24'd0, 6'(offsets[p]), 2'(expected[m])},
                   $sformatf("marker %0d under verify_frames 0 and miss_limit 0, state and offset", m));
    end
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'd2, "one miss in LOCKED, relock count");

    // verify_frames 2 and miss_limit 5: the hunt's marker and one more stay in VERIFY, the next locks, and the
    // fifth miss in a row returns to HUNT.
    reg_write(REG_LOCK_CONFIG, lock_setting(threshold, 5, 2));
    expected = '{1, 1, 2, 2, 2, 2, 2, 0, 0, 0};
    first = cycle + 300;
    for (int p = 0; p < 4; p++) begin
      offsets[p] = $urandom_range(39, 0);
      marker[p] = first + $urandom_range(100, 0);
    end
    restart_all(offsets, marker);
    for (int p = 0; p < 4; p++) begin
      frame[p] = next_marker_frame(p);
      for (int m = 3; m < 8; m++)
        marker_flips[p][frame[p] + m] = marker_error_bits(threshold + 1);
    end
    for (int m = 0; m < 8; m++) begin
      wait_until(first + 100 + longint'(m) * FRAME_BEATS + 150);
      for (int p = 0; p < 4; p++)
        reg_expect(REG_INTF_STATUS + 8'(p), m == 7 ? 32'h0000_0003 : 32'h0000_00ff,
                   {24'd0, 6'(offsets[p]), 2'(expected[m])},
                   $sformatf("marker %0d under verify_frames 2 and miss_limit 5, state and offset", m));
    end
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'd3, "five misses in LOCKED, relock count");
    reg_write(REG_CONTROL, 32'h0000_0004);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), '1, '0, "offsets, INTF_COUNTS after clear_counters");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "offsets, GROUP_COUNTS");

    // verify_frames 2 with one gap in every frame: markers in a row are counted in valid beats, so the hunt's
    // marker and one more still stay in VERIFY, and the next locks.
    reg_write(REG_LOCK_CONFIG, lock_setting(threshold, 4, 2));
    for (int p = 0; p < 4; p++) begin
      gap_before[p][3000] = 1;
      gaps_on[p] = 1;
    end
    expected = '{1, 1, 2, 0, 0, 0, 0, 0, 0, 0};
    first = cycle + 300;
    for (int p = 0; p < 4; p++) begin
      offsets[p] = $urandom_range(39, 0);
      marker[p] = first + $urandom_range(100, 0);
    end
    restart_all(offsets, marker);
    for (int m = 0; m < 3; m++) begin
      wait_until(first + 100 + longint'(m) * (FRAME_BEATS + 1) + 150);
      for (int p = 0; p < 4; p++)
        reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_00ff, {24'd0, 6'(offsets[p]), 2'(expected[m])},
                   $sformatf("marker %0d under verify_frames 2 with a gap in every frame, state and offset", m));
    end
    for (int p = 0; p < 4; p++) begin
      gaps_on[p] = 0;
      gap_before[p][3000] = 0;
    end

    // Nothing is tested while fec_lock is low: a marker at another offset passes, and the offset stays as it was.
    // The hunt finds the marker once fec_lock is high again.
    reg_write(REG_LOCK_CONFIG, lock_setting(threshold, 4, 1));
    first = cycle + 300;
    for (int p = 0; p < 4; p++) begin
      moved[p] = (offsets[p] + 1 + $urandom_range(38, 0)) % 40;
      lock_level[p] = 0;
      restart_rotation[p] = moved[p];
      restart_marker_edge[p] = first + $urandom_range(100, 0);
      restart_pending[p] = 1;
    end
    wait_until(first + 100 + 300);
    read_status(status);
    for (int p = 0; p < 4; p++)
      if (status[p][7:0] != {6'(offsets[p]), 2'd0})
        error($sformatf("marker at offset %0d while fec_lock is low, offset %0d before: INTF_STATUS %0d reads %08h",
                        moved[p], offsets[p], p, status[p]));
    for (int p = 0; p < 4; p++)
      lock_level[p] = 1;
    for (int m = 1; m < 3; m++) begin
      wait_until(first + 100 + longint'(m) * FRAME_BEATS + 150);
      for (int p = 0; p < 4; p++)
        reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_00ff, {24'd0, 6'(moved[p]), 2'(m)},
                   $sformatf("marker %0d after fec_lock returned, state and offset", m));
    end

    // The stream moves one beat later at another offset while LOCKED, and fec_lock drops for one cycle in the
    // middle of the frame. The hunt tests only beats that arrive after it starts, so it stays in HUNT until the
    // next marker and then verifies the new offset.
    // The OH beats that the partitions take in the moved frame are payload, so the OAM words go unchecked.
    u_oam.enable = 0;
    latest = 0;
    for (int p = 0; p < 4; p++) begin
      marker[p] = next_marker(p);
      if (marker[p] - cycle < 400)
        marker[p] += FRAME_BEATS;
      latest = marker[p] > latest ? marker[p] : latest;
      offsets[p] = (moved[p] + 1 + $urandom_range(38, 0)) % 40;
      restart_rotation[p] = offsets[p];
      restart_marker_edge[p] = marker[p] + 1;
      restart_pending[p] = 1;
    end
    glitch = latest + 1000;
    wait_until(glitch);
    for (int p = 0; p < 4; p++)
      lock_level[p] = 0;
    wait_edges(1);
    for (int p = 0; p < 4; p++)
      lock_level[p] = 1;
    wait_until(glitch + 2000);
    read_status(status);
    for (int p = 0; p < 4; p++)
      if (status[p][7:0] != {6'(moved[p]), 2'd0})
        error($sformatf("fec_lock low for one cycle after the stream moved to offset %0d: INTF_STATUS %0d reads %08h",
                        offsets[p], p, status[p]));
    wait_until(latest + 1 + FRAME_BEATS + 150);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_STATUS + 8'(p), 32'h0000_00ff, {24'd0, 6'(offsets[p]), 2'd1},
                 "first marker after the stream moved, state and offset");
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'd2, "fec_lock low twice in LOCKED, relock count");
    u_oam.enable = 1;
    u_egress.forbid_align = 0;

    hunt_hold(threshold);

    // fec_lock rising around a marker
    lock_rise_marker();
  endtask

  task automatic test_resets();
    int skew [4];
    int offsets [4];
    bit late [4];
    logic [31:0] value;
    logic [2:0] op;
    bit lost;
    int id;
    int earliest;
    longint marker;
    longint release_edge;
    longint locked_edge;
    longint reset_frame [4];
    longint first_oh;
    longint last_oh;

    lock_config();
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    earliest = 0;
    for (int p = 1; p < 4; p++)
      if (skew[p] < skew[earliest])
        earliest = p;
    // an offset that the first group of a hunt covers, whatever the correlator width
    offsets[earliest] = $urandom_range(9, 0);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_aligned(12, "resets");

    // rst_ring_n alone, with a request inside the node
    reg_write(REG_SCRATCH, 32'hcafe_f00d);
    id = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_SCRATCH}, '0);
    while (u_ring.header_slot[id] < 0 || u_ring.ring_cycle < u_ring.header_slot[id] + 4)
      @(negedge clk_ring);
    #1.3;
    rst_ring_n = 0;
    u_ring.collect(id, op, value, lost);
    if (!lost)
      error("a request inside the ring node was answered across rst_ring_n");
    repeat (12) @(negedge clk_ring);
    #1.1;
    rst_ring_n = 1;
    @(posedge clk_ring);
    id = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_SCRATCH}, '0, u_ring.reset_to + 5, 0);
    u_ring.collect(id, op, value, lost);
    if (lost || op != 3'b101 || value != 32'hcafe_f00d)
      error($sformatf("first request after rst_ring_n: operation %03b, value %08h", op, value));

    // rst_oam_n alone, over an OH burst, with words waiting and lost
    wait_until(next_oh(earliest) - 200);
    u_oam.ready_mode = 1;
    wait_edges(FRAME_BEATS + 500);
    reg_expect(REG_OAM_LOST, '1, 32'd15, "two bursts under back-pressure, OAM_LOST");
    off_edge();
    rst_oam_n = 0;
    wait_edges(40);
    u_oam.ready_mode = 0;
    for (int p = 0; p < 4; p++)
      reset_frame[p] = next_oh_frame(p);
    last_oh = next_oh(0);
    for (int p = 1; p < 4; p++)
      last_oh = next_oh(p) > last_oh ? next_oh(p) : last_oh;
    wait_until(last_oh + 300);
    off_edge();
    rst_oam_n = 1;
    release_edge = cycle;
    wait_edges(FRAME_BEATS + 300);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++) begin
        if (u_oam.delivered[4 * p + k][reset_frame[p]] != 0)
          error($sformatf("OAM word of interface %0d instance %0d sent during rst_oam_n was delivered", p, k));
        if (u_oam.last_frame[4 * p + k] != reset_frame[p] + 1)
          error($sformatf("after rst_oam_n instance %0d delivered frame %0d, not %0d", 4 * p + k,
                          u_oam.last_frame[4 * p + k], reset_frame[p] + 1));
      end
    reg_expect(REG_OAM_LOST, '1, '0, "rst_oam_n, OAM_LOST");
    reg_expect(REG_SCRATCH, '1, 32'hcafe_f00d, "SCRATCH after rst_oam_n");

    // rst_core_n alone, with words held on the OAM side
    wait_until(next_oh(earliest) - 200);
    u_oam.ready_mode = 1;
    for (int p = 0; p < 4; p++)
      reset_frame[p] = next_oh_frame(p);
    wait_edges(600);
    u_egress.allow_unalign = 1;
    off_edge();
    rst_core_n = 0;
    u_egress.gaps_from = cycle + 4;
    wait_edges(10);
    reg_refused(3'b001, REG_ID, '0, "read during rst_core_n");
    u_oam.ready_mode = 0;
    wait_edges(200);
    for (int i = 0; i < 16; i++)
      if (u_oam.last_frame[i] != reset_frame[i / 4])
        error($sformatf("held OAM word of instance %0d not delivered during rst_core_n", i));
    // the reset spans the next OH burst and ends so that the first beat after it starts a marker
    marker = next_marker(earliest);
    if (marker - cycle < 400)
      marker += FRAME_BEATS;
    wait_until(marker - 5);
    rst_core_n = 1;
    u_egress.gaps_from = -1;
    wait_until(marker);
    @(posedge clk_ring);
    id = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_ID}, '0, u_ring.ring_cycle, 0);
    u_ring.collect(id, op, value, lost);
    if (lost || op != 3'b101 || value != 32'h4658_5258)
      error($sformatf("first request after rst_core_n: operation %03b, value %08h", op, value));
    wait_until(marker + 300);
    reg_expect(REG_INTF_STATUS + 8'(earliest), 32'h0000_00ff, {24'd0, 6'(rotation[earliest]), 2'd1},
               "first ingress beat after rst_core_n");
    for (int i = 0; i < 16; i++)
      if (u_oam.delivered[i][reset_frame[i / 4] + 1] != 0)
        error($sformatf("OAM word of instance %0d arrived during rst_core_n", i));
    reg_expect(REG_SCRATCH, '1, '0, "SCRATCH after rst_core_n");
    reg_expect(REG_LOCK_CONFIG, '1, 32'h0000_0246, "LOCK_CONFIG after rst_core_n");
    reg_expect(REG_CONTROL, '1, 32'h0000_0001, "CONTROL after rst_core_n");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "GROUP_COUNTS after rst_core_n");
    reg_expect(REG_OAM_LOST, '1, '0, "OAM_LOST after rst_core_n");
    lock_config();
    wait_aligned(5, "after rst_core_n");
    u_egress.allow_unalign = 0;
    wait_frame_starts(1);
    expect_status("after rst_core_n");
    expect_oam(u_egress.aligned_edge - 400, cycle - 600, "after rst_core_n");

    // scan shift from the aligned group
    scan_shift();
  endtask

  // Every interface takes more than 255 OH beats with fec_err, a different number each, so that the count's
  // upper byte carries.
  task automatic test_oh_count();
    int skew [4];
    int offsets [4];
    bit late [4];
    longint locked_edge;
    longint latest;
    int errored [4];

    lock_config();
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_all_locked(8, locked_edge);
    for (int p = 0; p < 4; p++) begin
      errored[p] = 256 + p;
      error_beat[p] = 3;
    end

    // start clear of the OH beats, then one errored OH beat a frame
    for (int p = 0; p < 4; p++)
      if (next_oh(p) - cycle < 8)
        wait_edges(16);
    for (int n = 0; n < errored[3]; n++) begin
      latest = 0;
      for (int p = 0; p < 4; p++) begin
        if (n < errored[p])
          error_frame[p] = next_oh_frame(p);
        latest = next_oh(p) > latest ? next_oh(p) : latest;
      end
      wait_until(latest + 8);
    end
    wait_edges(300);

    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), '1, {16'(errored[p]), 16'd0}, $sformatf("%0d OH errors", errored[p]));
    reg_write(REG_CONTROL, 32'h0000_0005);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), '1, '0, "oh_count, INTF_COUNTS after clear_counters");
  endtask

  // ERRORED MARKERS
  localparam int MARKER_MISS = 1;                      // bit errors past the threshold
  localparam int MARKER_FLAG_P = 2;                    // fec_err on the ingress beat that starts the marker
  localparam int MARKER_FLAG_C = 4;                    // fec_err on the ingress beat after it
  localparam int STATE_HUNT = 0;
  localparam int STATE_VERIFY = 1;
  localparam int PLAN_MARKERS = 12;

  int plan_kind [4][PLAN_MARKERS];
  int plan_state [4][PLAN_MARKERS];                    // lock state expected after each marker
  int plan_before [4];
  longint plan_edge [4];                               // edge sampling the start of the first planned marker
  longint plan_frame [4];
  int relocks_before [4];
  int errored_latency = -1;

  // An errored marker takes fec_err on P, on C or on both, in turn over interfaces and markers. At offset 0 the
  // frame beat is P alone, so a flag on C alone is replaced there.
  function automatic int errored_flags(int p, int m);
    int choice;
    choice = (p + m) % 3;
    if (choice == 1 && rotation[p] == 0)
      choice = 2;
    return choice == 0 ? MARKER_FLAG_P : choice == 1 ? MARKER_FLAG_C : MARKER_FLAG_P | MARKER_FLAG_C;
  endfunction

  function automatic string marker_name(int kind);
    string flags;
    flags = (kind & MARKER_FLAG_P) != 0 && (kind & MARKER_FLAG_C) != 0 ? " flagged on P and C"
          : (kind & MARKER_FLAG_P) != 0 ? " flagged on P" : (kind & MARKER_FLAG_C) != 0 ? " flagged on C" : "";
    return {(kind & MARKER_MISS) != 0 ? "miss" : "hit", flags};
  endfunction

  // Bit errors and flags of the next markers of every interface, from plan_kind.
  task automatic plan_markers(int count);
    for (int p = 0; p < 4; p++) begin
      plan_edge[p] = next_marker(p);
      plan_frame[p] = next_marker_frame(p);
      if (plan_edge[p] - cycle < 400) begin
        plan_edge[p] += FRAME_BEATS;
        plan_frame[p]++;
      end
      for (int m = 0; m < count; m++) begin
        marker_errors[p][plan_frame[p] + m] = (plan_kind[p][m] & MARKER_MISS) != 0 ? 7 : 0;
        marker_flags[p][plan_frame[p] + m] = {(plan_kind[p][m] & MARKER_FLAG_C) != 0,
                                              (plan_kind[p][m] & MARKER_FLAG_P) != 0};
      end
    end
  endtask

  // Lock state and offset after each planned marker from first to last - 1, read 150 edges after the latest
  // interface's marker. A marker that ends LOCKED on an aligned group must end the alignment within 40 edges;
  // through every other marker the scoreboard keeps the group aligned.
  task automatic expect_markers(int first, int last, string what);
    logic [31:0] status [4];
    for (int m = first; m < last; m++) begin
      longint latest;
      longint earliest_drop;
      bit was_aligned;
      latest = 0;
      earliest_drop = -1;
      for (int p = 0; p < 4; p++) begin
        longint edge_index;
        int previous_state;
        edge_index = plan_edge[p] + longint'(m) * FRAME_BEATS;
        previous_state = m == 0 ? plan_before[p] : plan_state[p][m - 1];
        latest = edge_index > latest ? edge_index : latest;
        if (previous_state == STATE_LOCKED && plan_state[p][m] != STATE_LOCKED
            && (earliest_drop < 0 || edge_index < earliest_drop))
          earliest_drop = edge_index;
      end
      wait_until(latest - 200);
      was_aligned = u_egress.aligned;
      if (earliest_drop >= 0)
        u_egress.allow_unalign = 1;
      wait_until(latest + 40);
      if (earliest_drop >= 0 && was_aligned && (u_egress.aligned || u_egress.unaligned_edge < earliest_drop))
        error($sformatf("%s, marker %0d: group %s", what, m, u_egress.aligned
                        ? "still aligned 40 edges after the marker that ended LOCKED"
                        : "unaligned ahead of the marker that ended LOCKED"));
      wait_until(latest + 150);
      read_status(status);
      for (int p = 0; p < 4; p++)
        if (status[p][7:0] != {6'(rotation[p]), 2'(plan_state[p][m])})
          error($sformatf("%s, marker %0d (%s) at offset %0d: INTF_STATUS %0d reads %08h, state %0d expected", what,
                          m, marker_name(plan_kind[p][m]), rotation[p], p, status[p], plan_state[p][m]));
    end
  endtask

  task automatic count_relocks();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_INTF_COUNTS + 8'(p), value);
      relocks_before[p] = int'(value[15:0]);
    end
  endtask

  task automatic expect_relocks(int added [4], string what);
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'(relocks_before[p] + added[p]),
                 {what, ", relock count"});
  endtask

  // Every interface locks again and the group realigns with its first latency.
  task automatic relock_group(string what);
    longint seen_edge;
    int latency;
    for (int p = 0; p < 4; p++)
      wait_state(p, STATE_LOCKED, 4, seen_edge);
    wait_aligned(4, what);
    u_egress.allow_unalign = 0;
    latency_after_alignment(latency);
    if (latency != errored_latency)
      error($sformatf("%s: latency %0d cycles after the relock, %0d before", what, latency, errored_latency));
  endtask

  // Offsets below 25, where the compare reads P alone, on interfaces 0 and 1, and above on 2 and 3.
  task automatic split_offsets(output int offsets [4]);
    offsets[0] = $urandom_range(24, 1);
    offsets[1] = $urandom_range(24, 1);
    offsets[2] = $urandom_range(39, 25);
    offsets[3] = $urandom_range(39, 25);
  endtask

  task automatic errored_start(int offsets [4]);
    int skew [4];
    int unused [4];
    bit late [4];
    lock_config();
    random_group(skew, unused, 0);
    distinct_skews(skew, 3);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_aligned(12, "errored markers");
    latency_after_alignment(errored_latency);
  endtask

  task automatic errored_random_start();
    int offsets [4];
    for (int p = 0; p < 4; p++)
      offsets[p] = $urandom_range(39, 0);
    errored_start(offsets);
  endtask

  // Every decoder restarts at its offset, its next marker 600 to 700 edges on.
  task automatic errored_restart(int offsets [4]);
    longint marker [4];
    longint first;
    u_egress.allow_unalign = 1;
    first = cycle + 600;
    for (int p = 0; p < 4; p++)
      marker[p] = first + $urandom_range(100, 0);
    restart_all(offsets, marker);
  endtask

  // Three clean misses, five errored ones past miss_limit 4 with no relock, then one clean miss that relocks on
  // the count of three held through them.
  task automatic errored_held();
    for (int p = 0; p < 4; p++) begin
      plan_before[p] = STATE_LOCKED;
      for (int m = 0; m < 9; m++) begin
        plan_kind[p][m] = m < 3 || m == 8 ? MARKER_MISS : MARKER_MISS | errored_flags(p, m);
        plan_state[p][m] = m == 8 ? STATE_HUNT : STATE_LOCKED;
      end
    end
    count_relocks();
    plan_markers(9);
    expect_markers(0, 9, "errored misses past miss_limit");
    expect_relocks('{1, 1, 1, 1}, "errored misses past miss_limit");
    relock_group("errored misses past miss_limit");
  endtask

  // An errored miss between two clean misses adds nothing, so the fourth clean miss ends LOCKED.
  task automatic errored_between();
    for (int p = 0; p < 4; p++) begin
      plan_before[p] = STATE_LOCKED;
      for (int m = 0; m < 5; m++) begin
        plan_kind[p][m] = m == 1 ? MARKER_MISS | errored_flags(p, m) : MARKER_MISS;
        plan_state[p][m] = m == 4 ? STATE_HUNT : STATE_LOCKED;
      end
    end
    count_relocks();
    plan_markers(5);
    expect_markers(0, 5, "errored miss between clean misses");
    expect_relocks('{1, 1, 1, 1}, "errored miss between clean misses");
    relock_group("errored miss between clean misses");
  endtask

  // Three clean misses, then miss_limit 2: the errored miss that follows keeps LOCKED, and the clean miss after
  // it ends LOCKED.
  task automatic errored_lowered();
    for (int p = 0; p < 4; p++) begin
      plan_before[p] = STATE_LOCKED;
      for (int m = 0; m < 5; m++) begin
        plan_kind[p][m] = m == 3 ? MARKER_MISS | errored_flags(p, m) : MARKER_MISS;
        plan_state[p][m] = m == 4 ? STATE_HUNT : STATE_LOCKED;
      end
    end
    count_relocks();
    plan_markers(5);
    expect_markers(0, 3, "miss_limit lowered below the miss count");
    reg_write(REG_LOCK_CONFIG, lock_setting(6, 2, 1));
    expect_markers(3, 5, "miss_limit lowered below the miss count");
    expect_relocks('{1, 1, 1, 1}, "miss_limit lowered below the miss count");
    lock_config();
    relock_group("miss_limit lowered below the miss count");
  endtask

  // At miss_limit 2 an errored hit clears the count of one clean miss, as any hit does, so the second clean miss
  // after it ends LOCKED.
  task automatic errored_hit();
    reg_write(REG_LOCK_CONFIG, lock_setting(6, 2, 1));
    for (int p = 0; p < 4; p++) begin
      plan_before[p] = STATE_LOCKED;
      for (int m = 0; m < 4; m++) begin
        plan_kind[p][m] = m == 1 ? errored_flags(p, m) : MARKER_MISS;
        plan_state[p][m] = m == 3 ? STATE_HUNT : STATE_LOCKED;
      end
    end
    count_relocks();
    plan_markers(4);
    expect_markers(0, 4, "errored hit");
    expect_relocks('{1, 1, 1, 1}, "errored hit");
    lock_config();
    relock_group("errored hit");
  endtask

  // Errored misses on every interface, and fec_lock falls on one of them between two of its markers. That one is
  // in HUNT at once, and when fec_lock returns it hunts and verifies on errored hits. The others stay LOCKED.
  task automatic errored_fec_lock();
    int fallen;
    int added [4];
    longint fall_edge;
    logic [31:0] status [4];
    fallen = $urandom_range(3, 0);
    for (int p = 0; p < 4; p++) begin
      plan_before[p] = STATE_LOCKED;
      for (int m = 0; m < 7; m++) begin
        plan_kind[p][m] = m >= 5 && p == fallen ? errored_flags(p, m) : MARKER_MISS | errored_flags(p, m);
        plan_state[p][m] = p != fallen || m < 5 ? STATE_LOCKED : m == 5 ? STATE_VERIFY : STATE_LOCKED;
      end
      added[p] = int'(p == fallen);
    end
    count_relocks();
    plan_markers(7);
    expect_markers(0, 5, "errored misses ahead of a fall of fec_lock");
    wait_until(plan_edge[fallen] + 4 * FRAME_BEATS + FRAME_BEATS / 2);
    u_egress.allow_unalign = 1;
    fall_edge = cycle;
    lock_level[fallen] = 0;
    wait_edges(8);
    read_status(status);
    for (int p = 0; p < 4; p++)
      if (status[p][7:0] != {6'(rotation[p]), 2'(p == fallen ? STATE_HUNT : STATE_LOCKED)})
        error($sformatf("fec_lock of interface %0d fell during errored markers: INTF_STATUS %0d reads %08h", fallen, p,
                        status[p]));
    wait_edges(100);
    if (u_egress.aligned || u_egress.unaligned_edge < fall_edge)
      error($sformatf("fec_lock fell during errored markers: group %s", u_egress.aligned
                      ? "still aligned 100 edges later" : "unaligned ahead of the fall"));
    lock_level[fallen] = 1;
    expect_markers(5, 7, "errored markers after fec_lock returned");
    expect_relocks(added, "fall of fec_lock during errored markers");
    relock_group("fall of fec_lock during errored markers");
  endtask

  // At verify_frames 2, errored misses leave VERIFY and its count of one hit as they are, and the second hit
  // after the hunt's marker locks.
  task automatic errored_verify(int offsets [4]);
    count_relocks();
    reg_write(REG_LOCK_CONFIG, lock_setting(6, 4, 2));
    errored_restart(offsets);
    for (int p = 0; p < 4; p++) begin
      plan_before[p] = STATE_HUNT;
      for (int m = 0; m < 5; m++) begin
        plan_kind[p][m] = m % 2 == 1 ? MARKER_MISS | errored_flags(p, m) : 0;
        plan_state[p][m] = m == 4 ? STATE_LOCKED : STATE_VERIFY;
      end
    end
    plan_markers(5);
    expect_markers(0, 5, "errored misses in VERIFY");
    expect_relocks('{1, 1, 1, 1}, "errored misses in VERIFY");
    lock_config();
    relock_group("errored misses in VERIFY");
  endtask

  // At miss_limit 1 an errored miss flagged on P alone or on C alone keeps LOCKED below offset 25 and above it.
  // Below 25 the compare reads P alone, and a flag on C alone still makes the miss errored.
  task automatic errored_beats();
    int flags [4];
    flags = '{MARKER_FLAG_P, MARKER_FLAG_C, MARKER_FLAG_P, MARKER_FLAG_C};
    reg_write(REG_LOCK_CONFIG, lock_setting(6, 1, 1));
    for (int p = 0; p < 4; p++) begin
      if (p < 2 ? rotation[p] == 0 || rotation[p] > 24 : rotation[p] < 25)
        error($sformatf("errored beats: interface %0d at offset %0d", p, rotation[p]));
      plan_before[p] = STATE_LOCKED;
      for (int m = 0; m < 3; m++) begin
        plan_kind[p][m] = m < 2 ? MARKER_MISS | flags[p] : MARKER_MISS;
        plan_state[p][m] = m == 2 ? STATE_HUNT : STATE_LOCKED;
      end
    end
    count_relocks();
    plan_markers(3);
    expect_markers(0, 3, "errored misses flagged on one beat");
    expect_relocks('{1, 1, 1, 1}, "errored misses flagged on one beat");
    lock_config();
    relock_group("errored misses flagged on one beat");
  endtask

  // At offset 0 the frame beat takes P's flag alone, so misses flagged on C alone are clean and the second one
  // ends LOCKED at miss_limit 2.
  task automatic errored_offset0();
    int offsets [4];
    offsets = '{0, 0, 0, 0};
    count_relocks();
    reg_write(REG_LOCK_CONFIG, lock_setting(6, 2, 1));
    errored_restart(offsets);
    for (int p = 0; p < 4; p++) begin
      plan_before[p] = STATE_HUNT;
      for (int m = 0; m < 4; m++) begin
        plan_kind[p][m] = m < 2 ? 0 : MARKER_MISS | MARKER_FLAG_C;
        plan_state[p][m] = m == 0 ? STATE_VERIFY : m == 3 ? STATE_HUNT : STATE_LOCKED;
      end
    end
    plan_markers(4);
    expect_markers(0, 4, "misses flagged on C at offset 0");
    expect_relocks('{2, 2, 2, 2}, "misses flagged on C at offset 0");
    lock_config();
  endtask

  // Every case above in turn, on a group that is aligned at the fast lock setting.
  task automatic errored_sequence();
    int offsets [4];
    errored_held();
    errored_between();
    errored_lowered();
    errored_hit();
    errored_fec_lock();
    split_offsets(offsets);
    errored_verify(offsets);
    errored_beats();
    errored_offset0();
  endtask

  // GROUP ALIGNED WITH TRAFFIC
  task automatic aligned_group(string what);
    int skew [4];
    int offsets [4];
    bit late [4];
    lock_config();
    random_group(skew, offsets, 0);
    distinct_skews(skew, 3);
    late = '{0, 0, 0, 0};
    bring_up(skew, offsets, late);
    wait_aligned(12, what);
  endtask

  // FEC_LOCK RISING AT A MARKER
  // Edge M samples the ingress beat C that follows P, the beat holding the first symbol of a marker. Each case
  // holds fec_lock low on some edges near M and high from M - 40 on otherwise. Only a marker whose C was sampled
  // with fec_lock high may be taken.
  localparam int RISE_CASES = 6;

  function automatic bit rise_lock(int kind, longint distance);
    if (distance < -40)
      return 0;
    case (kind)
      0: return distance > 0;
      1: return distance < -6 || distance > 0;
      2: return distance != 0;
      3: return distance < 0 || distance > 3;
      4: return distance != -1;
      default: return distance != 1;
    endcase
  endfunction

  function automatic string rise_name(int kind);
    case (kind)
      0: return "fec_lock low up to M";
      1: return "fec_lock low at M-6 to M";
      2: return "fec_lock low at M alone";
      3: return "fec_lock low at M to M+3";
      4: return "fec_lock low at M-1 alone";
      default: return "fec_lock low at M+1 alone";
    endcase
  endfunction

  function automatic int other_offset(int first, int second);
    int value;
    do
      value = $urandom_range(39, 0);
    while (value == first || value == second);
    return value;
  endfunction

  // Each decoder sends a marker at offset marked[p] and then, from M + 1 on, a new stream at offsets[p] whose
  // first marker comes about 600 edges later, as a decoder does that comes back on another stream.
  task automatic lock_rise_marker();
    int kind [4];
    int marked [4];
    int offsets [4];
    int previous_offset [4];
    longint sample_edge [4];
    longint new_marker [4];
    longint first;
    longint latest;
    longint seen_edge;
    logic [7:0] expected;
    logic [31:0] status [4];

    reg_write(REG_CONTROL, 32'h0000_0001);
    lock_config();
    u_egress.allow_unalign = 1;
    for (int round = 0; round < 2; round++) begin
      read_status(status);
      first = cycle + 300;
      latest = 0;
      for (int p = 0; p < 4; p++) begin
        kind[p] = (p + 4 * round) % RISE_CASES;
        previous_offset[p] = int'(status[p][7:2]);
        marked[p] = other_offset(previous_offset[p], previous_offset[p]);
        offsets[p] = other_offset(marked[p], previous_offset[p]);
        sample_edge[p] = first + $urandom_range(60, 0);
        latest = sample_edge[p] > latest ? sample_edge[p] : latest;
        lock_level[p] = 0;
        restart_rotation[p] = marked[p];
        restart_marker_edge[p] = sample_edge[p] - 1;
        restart_pending[p] = 1;
      end

      // fec_lock edge by edge, and the new stream from M + 1
      for (longint e = first - 60; e <= latest + 4; e++) begin
        wait_until(e);
        for (int p = 0; p < 4; p++) begin
          lock_level[p] = rise_lock(kind[p], e + 1 - sample_edge[p]);
          if (e == sample_edge[p]) begin
            new_marker[p] = latest + 600 + $urandom_range(100, 0);
            restart_rotation[p] = offsets[p];
            restart_marker_edge[p] = new_marker[p];
            restart_pending[p] = 1;
          end
        end
      end

      // the marker at M
      wait_until(latest + 150);
      read_status(status);
      for (int p = 0; p < 4; p++) begin
        expected = kind[p] >= 4 ? {6'(marked[p]), 2'd1} : {6'(previous_offset[p]), 2'd0};
        if (status[p][7:0] != expected)
          error($sformatf("%s, marker at offset %0d: INTF_STATUS %0d reads %08h, state %0d at offset %0d expected",
                          rise_name(kind[p]), marked[p], p, status[p], expected[1:0], expected[7:2]));
      end

      // first marker of the new stream
      latest = 0;
      for (int p = 0; p < 4; p++)
        latest = new_marker[p] > latest ? new_marker[p] : latest;
      wait_until(latest + 150);
      read_status(status);
      for (int p = 0; p < 4; p++) begin
        expected = {6'(kind[p] >= 4 ? marked[p] : offsets[p]), 2'd1};
        if (status[p][7:0] != expected)
          error($sformatf("%s, new stream at offset %0d: INTF_STATUS %0d reads %08h, state %0d at offset %0d expected",
                          rise_name(kind[p]), offsets[p], p, status[p], expected[1:0], expected[7:2]));
      end

      for (int p = 0; p < 4; p++)
        wait_state(p, STATE_LOCKED, 4, seen_edge);
      read_status(status);
      for (int p = 0; p < 4; p++)
        if (status[p][7:0] != {6'(offsets[p]), 2'd2})
          error($sformatf("%s, new stream at offset %0d: INTF_STATUS %0d reads %08h once locked", rise_name(kind[p]),
                          offsets[p], p, status[p]));
    end
    wait_aligned(4, "fec_lock rising at a marker");
    u_egress.allow_unalign = 0;
    wait_frame_starts(1);
    expect_status("fec_lock rising at a marker");
  endtask

  // SCAN SHIFT
  // When scan_mode falls the clk_div2 mux passes from clk_scan (low) to the held divider (high), an edge at which
  // the partitions' retimed reset is still released from the shift. phase_after_word is high there after an even
  // number of shift cycles, so each shift is run once with an even and once with an odd count.
  int shift_cycles = 300;

  // As the tester shifts: ingress valid low and every reset asserted, then scan_mode under reset, clk_core and
  // clk_ring held low, scan_en high and clk_scan at 10 ns. Afterwards the block must come up as after power-up.
  task automatic scan_shift();
    u_ring.wait_idle();
    u_egress.allow_unalign = 1;
    for (int p = 0; p < 4; p++)
      extra_gaps[p] = 1_000_000;
    wait_edges(2);
    off_edge();
    rst_core_n = 0;
    rst_oam_n = 0;
    rst_ring_n = 0;
    u_egress.gaps_from = cycle + 4;
    wait_edges(40);
    if (u_egress.aligned)
      error("scan shift: group still aligned 40 edges into the resets");

    // The egress model is off from here until the reset has reached the egress again, because the shift leaves
    // the egress registers with whatever the functional logic clocked in.
    u_egress.enable = 0;
    clocks_held = 1;
    #(period_ns + 5.0);
    scan_mode = 1;
    #1.0;
    scan_en = 1;
    #1.0;
    scan_clock_on = 1;
    $display("INFO %0.3f ns: scan shift of %0d clk_scan cycles", $realtime, shift_cycles);
    repeat (shift_cycles) @(posedge clk_scan);
    scan_clock_on = 0;
    #6.0;
    scan_en = 0;
    #1.0;
    scan_mode = 0;
    // The reset synchronizers were held released during the shift, so the ring node takes the reset again now.
    u_ring.reset_from = u_ring.ring_cycle;
    #1.0;
    clocks_held = 0;

    // resets released as at power-up
    wait_edges(20);
    u_egress.enable = 1;
    for (int p = 0; p < 4; p++)
      extra_gaps[p] = 0;
    rst_core_n = 1;
    rst_oam_n = 1;
    u_egress.gaps_from = -1;
    #1.9;
    rst_ring_n = 1;
    wait_edges(12);
    u_ring.wait_idle();
    reg_expect(REG_SCRATCH, '1, '0, "SCRATCH after scan shift");
    reg_expect(REG_CONTROL, '1, 32'h0000_0001, "CONTROL after scan shift");
    reg_expect(REG_LOCK_CONFIG, '1, 32'h0000_0246, "LOCK_CONFIG after scan shift");
    reg_expect(REG_GROUP_COUNTS, '1, '0, "GROUP_COUNTS after scan shift");
    reg_expect(REG_OAM_LOST, '1, '0, "OAM_LOST after scan shift");
    for (int p = 0; p < 4; p++)
      reg_expect(REG_INTF_COUNTS + 8'(p), '1, '0, "INTF_COUNTS after scan shift");

    aligned_group("after scan shift");
    u_egress.allow_unalign = 0;
    wait_frame_starts(1);
    expect_status("after scan shift");
    expect_oam(u_egress.aligned_edge - 400, cycle - 600, "after scan shift");
  endtask

  // RING ACCESS ACROSS RST_CORE_N
  // A read of SCRATCH enters at a known ring slot, and rst_core_n is asserted at a later point, stepped by one clk_core
  // period from the access start to past the header's exit. Some steps put the node's clk_core side in reset between
  // the register file's answer and the clk_ring side's load of the result, which the node's check
  // response_moves_with_acknowledge judges. Every read must be answered with the value or with an error response.
  localparam int RESET_STEPS = 40;

  task automatic ring_core_reset();
    logic [31:0] pattern;
    logic [31:0] value;
    logic [2:0] op;
    bit lost;
    int id;
    int answered;
    int refused;
    longint slot;

    answered = 0;
    refused = 0;
    u_egress.allow_unalign = 1;
    for (int step = 0; step < RESET_STEPS; step++) begin
      pattern = $urandom | 32'h8000_0001;
      reg_write(REG_SCRATCH, pattern);
      u_ring.wait_idle();
      slot = u_ring.ring_cycle + 4;
      id = u_ring.post({1'b1, 3'b001, 4'(NODE), REG_SCRATCH}, '0, slot);
      while (u_ring.ring_cycle < slot + 3)
        @(posedge clk_ring);
      #(period_ns * step);
      rst_core_n = 0;
      u_egress.gaps_from = cycle + 4;
      u_ring.collect(id, op, value, lost);
      if (lost || !(op == 3'b101 && value == pattern || op == 3'b111))
        error($sformatf("read of SCRATCH with rst_core_n asserted %0.3f ns after its access start: operation %03b, value %08h%s, not %08h or an error response",
                        period_ns * step, op, value, lost ? ", lost" : "", pattern));
      if (op == 3'b101)
        answered++;
      else
        refused++;
      wait_edges(10);
      off_edge();
      rst_core_n = 1;
      u_egress.gaps_from = -1;
      wait_edges(20);
    end
    $display("INFO %0.3f ns: reads across rst_core_n: %0d answered with the value, %0d with an error response",
             $realtime, answered, refused);
    if (answered == 0 || refused == 0)
      error($sformatf("reads across rst_core_n: %0d answered, %0d refused; the steps do not span the access", answered,
                      refused));

    reg_expect(REG_SCRATCH, '1, '0, "SCRATCH after rst_core_n");
    reg_write(REG_SCRATCH, ~pattern);
    reg_expect(REG_SCRATCH, '1, ~pattern, "SCRATCH written after rst_core_n");
    aligned_group("after ring accesses across rst_core_n");
    u_egress.allow_unalign = 0;
    wait_frame_starts(1);
    expect_status("after ring accesses across rst_core_n");
  endtask

  initial begin : run
    string test;
    int unsigned seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($urandom(seed_value));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int p = 0; p < 4; p++) begin
      seed[p] = int'($urandom);
      member[p] = 2'(p);
    end
    power_on();
    $display("INFO %0.3f ns: test %s, clk_core period %0.4f ns", $realtime, test, period_ns);
    case (test)
      "workload": test_workload();
      "relock": test_relock();
      "lock_order": test_lock_order();
      "skew": test_skew();
      "member": test_member();
      "fec": test_fec();
      "gaps": test_gaps();
      "oam": test_oam();
      "ring": test_ring();
      "resets": test_resets();
      "offsets": test_offsets();
      "oh_count": test_oh_count();
      "errored_held": begin errored_random_start(); errored_held(); end
      "errored_between": begin errored_random_start(); errored_between(); end
      "errored_lowered": begin errored_random_start(); errored_lowered(); end
      "errored_hit": begin errored_random_start(); errored_hit(); end
      "errored_fec_lock": begin errored_random_start(); errored_fec_lock(); end
      "errored_verify": begin
        int offsets [4];
        split_offsets(offsets);
        errored_random_start();
        errored_verify(offsets);
      end
      "errored_beats": begin
        int offsets [4];
        split_offsets(offsets);
        errored_start(offsets);
        errored_beats();
      end
      "errored_offset0": begin errored_random_start(); errored_offset0(); end
      "lock_rise_marker": lock_rise_marker();
      "shift_assertions": begin
        aligned_group("scan shift");
        scan_shift();
        shift_cycles++;
        scan_shift();
      end
      "ring_core_reset": begin aligned_group("ring access across rst_core_n"); ring_core_reset(); end
      default: error($sformatf("unknown test %s", test));
    endcase
    u_ring.wait_idle();
    $display("INFO %0.3f ns: checked %0d payload beats in %0d alignments, %0d OAM words, %0d ring words", $realtime,
             u_egress.payload_beats, u_egress.alignments, u_oam.taken, u_ring.checked);
    finish_run();
  end

endmodule
