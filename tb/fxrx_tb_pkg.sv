// Frame content, shared records and error reporting of the testbench.
package fxrx_tb_pkg;

  localparam int FRAME_BEATS = 6656;
  localparam int FIRST_PAYLOAD = 4;
  localparam int SPEC_LATENCY = 9;
  localparam int NODE = 5;
  localparam int HISTORY = 1024;
  localparam int MAX_FRAMES = 4096;
  localparam int ERROR_LIMIT = 40;

  // ALIGNMENT MARKER
  localparam logic [9:0] AM [4][20] = '{
    '{10'h0b7, 10'h0c2, 10'h251, 10'h318, 10'h259, 10'h1cf, 10'h2d4, 10'h01f, 10'h14e, 10'h031,
      10'h277, 10'h1e1, 10'h16f, 10'h3ca, 10'h209, 10'h1d5, 10'h15a, 10'h3e2, 10'h095, 10'h2c0},
    '{10'h1fb, 10'h0fe, 10'h1de, 10'h1d1, 10'h10b, 10'h036, 10'h055, 10'h203, 10'h3fc, 10'h08e,
      10'h194, 10'h06f, 10'h115, 10'h20e, 10'h042, 10'h2f0, 10'h214, 10'h19d, 10'h295, 10'h2c1},
    '{10'h13a, 10'h3b5, 10'h018, 10'h393, 10'h1e9, 10'h391, 10'h0c5, 10'h0e2, 10'h26b, 10'h0ed,
      10'h16a, 10'h3bf, 10'h236, 10'h268, 10'h3bc, 10'h036, 10'h1d4, 10'h372, 10'h11c, 10'h2c2},
    '{10'h2d7, 10'h32d, 10'h140, 10'h2dd, 10'h0d3, 10'h156, 10'h2d6, 10'h12f, 10'h04d, 10'h15f,
      10'h1f3, 10'h19b, 10'h02e, 10'h2e4, 10'h027, 10'h112, 10'h3b7, 10'h0c1, 10'h166, 10'h2c3}
  };

  // RECORDS OF WHAT THE DECODERS SENT
  // Frame beat completed at each clk_core edge (-1 for none), kept by edge.
  longint sent_beat [4][HISTORY];
  longint sent_edge [4][HISTORY];
  // Edge sampling the first symbol of frame beat 4 and of the OH beat, by frame.
  longint lead_edge [4][MAX_FRAMES];
  longint oh_edge [4][MAX_FRAMES];
  bit oh_errored [4][MAX_FRAMES];
  int seed [4];
  logic [1:0] member [4];

  // DECODER CONTROLS, set by the test sequence
  bit lock_level [4];
  bit restart_pending [4];
  int restart_rotation [4];
  longint restart_marker_edge [4];
  bit gaps_on [4];
  bit gap_before [4][FRAME_BEATS];         // one gap ahead of the beat that starts this frame beat
  int extra_gaps [4];
  longint error_frame [4];
  int error_beat [4];
  longint bad_member_frame [4];
  logic [1:0] bad_member [4];
  int marker_errors [4][MAX_FRAMES];       // bits inverted in the compared marker symbols
  logic [159:0] marker_flips [4][MAX_FRAMES];  // further bits inverted in the compared marker symbols
  logic [1:0] marker_flags [4][MAX_FRAMES];    // fec_err on the ingress beats that start frame beats 0 and 1

  // DECODER STATE
  longint beat_next [4];                   // frame beat that starts in the next valid ingress beat
  int rotation [4];

  int error_count = 0;

  function automatic void error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [99:0] payload(int interface_seed, longint frame, int beat, int instance_index);
    logic [63:0] key;
    logic [63:0] low;
    logic [63:0] high;
    key = mix({32'(interface_seed), 32'(frame)}) ^ {32'(beat), 30'd0, 2'(instance_index)};
    low = mix(key);
    high = mix(key ^ 64'h5bd1e9955bd1e995);
    return {high[35:0], low};
  endfunction

  // OAM word: check bits, then the frame times an odd constant, so that every bit of the word toggles
  localparam logic [15:0] FRAME_SCRAMBLE = 16'h9e37;
  localparam logic [15:0] FRAME_UNSCRAMBLE = 16'h7787;   // inverse of FRAME_SCRAMBLE modulo 2**16

  function automatic logic [63:0] oam_word(int interface_index, int instance_index, longint frame);
    logic [63:0] check;
    logic [15:0] tag;
    check = mix({16'hfe0, 8'(interface_index), 8'(instance_index), 32'(frame)});
    tag = 16'(frame) * FRAME_SCRAMBLE;
    return {check[63:16], tag};
  endfunction

  function automatic longint oam_frame(logic [63:0] word);
    logic [15:0] frame;
    frame = word[15:0] * FRAME_UNSCRAMBLE;
    return longint'(frame);
  endfunction

  function automatic logic [99:0] instance_beat(int interface_index, longint frame, int beat, int instance_index,
                                                logic [1:0] member_number);
    logic [99:0] value;
    value = '0;
    case (beat)
      0: for (int m = 0; m < 10; m++) value[10*m +: 10] = AM[instance_index][m];
      1: for (int m = 0; m < 10; m++) value[10*m +: 10] = AM[instance_index][10 + m];
      2: value = '0;
      3: value = {18'd0, 16'(frame), member_number, oam_word(interface_index, instance_index, frame)};
      default: value = payload(seed[interface_index], frame, beat, instance_index);
    endcase
    return value;
  endfunction

  // Symbol i of a frame beat is symbol i / 4 of instance i % 4.
  function automatic logic [399:0] frame_beat(int interface_index, longint frame, int beat,
                                              logic [1:0] member_number, logic [1:0] member_first);
    logic [99:0] instances [4];
    logic [399:0] value;
    for (int k = 0; k < 4; k++)
      instances[k] = instance_beat(interface_index, frame, beat, k, k == 0 ? member_first : member_number);
    for (int i = 0; i < 40; i++)
      value[10*i +: 10] = instances[i % 4][10*(i / 4) +: 10];
    return value;
  endfunction

endpackage
