// FEC decoder model sending one interface's framed stream.
module fxrx_tb_source
  import fxrx_tb_pkg::*;
#(
  parameter int INTERFACE = 0
) (
  input  logic         clk_core,
  input  longint       cycle,        // index of the next clk_core edge
  output logic [399:0] data,
  output logic         valid,
  output logic         fec_lock,
  output logic         fec_err
);

  logic [399:0] previous;
  bit have_previous;
  longint frame_limit;
  longint gap_done;

  initial begin
    data = '0;
    valid = 0;
    fec_lock = 0;
    fec_err = 0;
    previous = '0;
    have_previous = 0;
    frame_limit = 16;
    gap_done = -1;
    beat_next[INTERFACE] = 16 * FRAME_BEATS;
    rotation[INTERFACE] = 0;
    lock_level[INTERFACE] = 0;
    restart_pending[INTERFACE] = 0;
    gaps_on[INTERFACE] = 0;
    extra_gaps[INTERFACE] = 0;
    error_frame[INTERFACE] = -1;
    bad_member_frame[INTERFACE] = -1;
    for (int b = 0; b < FRAME_BEATS; b++)
      gap_before[INTERFACE][b] = 0;
    for (int e = 0; e < HISTORY; e++) begin
      sent_beat[INTERFACE][e] = -1;
      sent_edge[INTERFACE][e] = -1;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      marker_errors[INTERFACE][f] = 0;
      marker_flips[INTERFACE][f] = '0;
      marker_flags[INTERFACE][f] = '0;
      lead_edge[INTERFACE][f] = -1;
      oh_edge[INTERFACE][f] = -1;
      oh_errored[INTERFACE][f] = 0;
    end
  end

  // Every beat is driven at the falling edge ahead of the edge that samples it.
  always @(negedge clk_core) begin
    longint edge_index;
    int slot;
    int position;
    longint frame;
    bit gap;
    logic [399:0] current;
    logic [799:0] pair;

    edge_index = cycle;
    slot = int'(edge_index % HISTORY);

    // restart with a new offset, the next marker at a chosen edge
    if (restart_pending[INTERFACE]) begin
      longint ahead;
      restart_pending[INTERFACE] = 0;
      ahead = restart_marker_edge[INTERFACE] - edge_index;
      rotation[INTERFACE] = restart_rotation[INTERFACE];
      beat_next[INTERFACE] = (frame_limit + 3) * FRAME_BEATS - ahead;
      have_previous = 0;
      previous = frame_beat(INTERFACE, (beat_next[INTERFACE] - 1) / FRAME_BEATS,
                            int'((beat_next[INTERFACE] - 1) % FRAME_BEATS), member[INTERFACE], member[INTERFACE]);
    end

    position = int'(beat_next[INTERFACE] % FRAME_BEATS);
    frame = beat_next[INTERFACE] / FRAME_BEATS;

    gap = 0;
    if (extra_gaps[INTERFACE] > 0) begin
      gap = 1;
      extra_gaps[INTERFACE]--;
    end else if (gaps_on[INTERFACE] && gap_before[INTERFACE][position] && gap_done != beat_next[INTERFACE]) begin
      gap = 1;
      gap_done = beat_next[INTERFACE];
    end

    fec_lock = lock_level[INTERFACE];
    sent_edge[INTERFACE][slot] = edge_index;
    if (gap) begin
      valid = 0;
      fec_err = 0;
      data = {13{$urandom}};
      sent_beat[INTERFACE][slot] = -1;
    end else begin
      current = frame_beat(INTERFACE, frame, position, member[INTERFACE],
                           frame == bad_member_frame[INTERFACE] ? bad_member[INTERFACE] : member[INTERFACE]);
      // one inverted bit in each of the first symbols of the marker
      if (position == 0) begin
        for (int i = 0; i < marker_errors[INTERFACE][frame] && i < 16; i++)
          current[10*i + i % 10] = ~current[10*i + i % 10];
        current[159:0] = current[159:0] ^ marker_flips[INTERFACE][frame];
      end
      pair = {current, previous};
      data = pair[(40 - rotation[INTERFACE]) * 10 +: 400];
      valid = 1;
      fec_err = frame == error_frame[INTERFACE] && position == error_beat[INTERFACE]
                || position < 2 && marker_flags[INTERFACE][frame][position];
      sent_beat[INTERFACE][slot] = have_previous ? beat_next[INTERFACE] - 1 : -1;
      if (position == FIRST_PAYLOAD)
        lead_edge[INTERFACE][frame] = edge_index;
      if (position == 3) begin
        oh_edge[INTERFACE][frame] = edge_index;
        oh_errored[INTERFACE][frame] = fec_err;
      end
      // the OH frame beat also takes the flag of the beat after it, except at offset 0
      if (position == 4 && fec_err && rotation[INTERFACE] != 0)
        oh_errored[INTERFACE][frame] = 1;
      previous = current;
      have_previous = 1;
      beat_next[INTERFACE]++;
      frame_limit = frame;
    end
  end

endmodule
