// Replays ingress stimulus from a file into fxrx and dumps the egress and OAM
// ports, and, with +status, the four lock states and relock counts and the
// group's aligned flag, realign count and failed attempt count.
`timescale 1ps/1ps

module fxrx_harness;

  localparam int MAX_CYCLES = 262144;
  localparam int SETTLE_CYCLES = 32;
  localparam int DRAIN_CYCLES = 160;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  always #444 clk_core = ~clk_core;
  always #2500 clk_ring = ~clk_ring;

  // STIMULUS
  logic [407:0] stimulus [0:4*MAX_CYCLES-1];

  logic         rst_core_n = 1'b0;
  logic         rst_oam_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [399:0] ing_data [4];
  logic [3:0]   ing_valid = '0;
  logic [3:0]   ing_fec_lock = '0;
  logic [3:0]   ing_fec_err = '0;
  logic [99:0]  egr_data [16];
  logic [15:0]  egr_valid;
  logic [15:0]  egr_sof;
  logic         clk_oam;
  logic         oam_valid;
  logic [3:0]   oam_instance;
  logic [63:0]  oam_data;
  logic [15:0]  ring_out;
  logic [7:0]   scan_out;

  fxrx u_fxrx (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_oam_n     (rst_oam_n),
    .rst_ring_n    (rst_ring_n),
    .ing0_data     (ing_data[0]),
    .ing0_valid    (ing_valid[0]),
    .ing0_fec_lock (ing_fec_lock[0]),
    .ing0_fec_err  (ing_fec_err[0]),
    .ing1_data     (ing_data[1]),
    .ing1_valid    (ing_valid[1]),
    .ing1_fec_lock (ing_fec_lock[1]),
    .ing1_fec_err  (ing_fec_err[1]),
    .ing2_data     (ing_data[2]),
    .ing2_valid    (ing_valid[2]),
    .ing2_fec_lock (ing_fec_lock[2]),
    .ing2_fec_err  (ing_fec_err[2]),
    .ing3_data     (ing_data[3]),
    .ing3_valid    (ing_valid[3]),
    .ing3_fec_lock (ing_fec_lock[3]),
    .ing3_fec_err  (ing_fec_err[3]),
    .egr0_data     (egr_data[0]),
    .egr0_valid    (egr_valid[0]),
    .egr0_sof      (egr_sof[0]),
    .egr1_data     (egr_data[1]),
    .egr1_valid    (egr_valid[1]),
    .egr1_sof      (egr_sof[1]),
    .egr2_data     (egr_data[2]),
    .egr2_valid    (egr_valid[2]),
    .egr2_sof      (egr_sof[2]),
    .egr3_data     (egr_data[3]),
    .egr3_valid    (egr_valid[3]),
    .egr3_sof      (egr_sof[3]),
    .egr4_data     (egr_data[4]),
    .egr4_valid    (egr_valid[4]),
    .egr4_sof      (egr_sof[4]),
    .egr5_data     (egr_data[5]),
    .egr5_valid    (egr_valid[5]),
    .egr5_sof      (egr_sof[5]),
    .egr6_data     (egr_data[6]),
    .egr6_valid    (egr_valid[6]),
    .egr6_sof      (egr_sof[6]),
    .egr7_data     (egr_data[7]),
    .egr7_valid    (egr_valid[7]),
    .egr7_sof      (egr_sof[7]),
    .egr8_data     (egr_data[8]),
    .egr8_valid    (egr_valid[8]),
    .egr8_sof      (egr_sof[8]),
    .egr9_data     (egr_data[9]),
    .egr9_valid    (egr_valid[9]),
    .egr9_sof      (egr_sof[9]),
    .egr10_data    (egr_data[10]),
    .egr10_valid   (egr_valid[10]),
    .egr10_sof     (egr_sof[10]),
    .egr11_data    (egr_data[11]),
    .egr11_valid   (egr_valid[11]),
    .egr11_sof     (egr_sof[11]),
    .egr12_data    (egr_data[12]),
    .egr12_valid   (egr_valid[12]),
    .egr12_sof     (egr_sof[12]),
    .egr13_data    (egr_data[13]),
    .egr13_valid   (egr_valid[13]),
    .egr13_sof     (egr_sof[13]),
    .egr14_data    (egr_data[14]),
    .egr14_valid   (egr_valid[14]),
    .egr14_sof     (egr_sof[14]),
    .egr15_data    (egr_data[15]),
    .egr15_valid   (egr_valid[15]),
    .egr15_sof     (egr_sof[15]),
    .clk_oam       (clk_oam),
    .oam_valid     (oam_valid),
    .oam_instance  (oam_instance),
    .oam_data      (oam_data),
    .oam_ready     (1'b1),
    .ring_in       (16'h0000),
    .ring_out      (ring_out),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RUN
  int cycles;
  int egress_file;
  int oam_file;
  int status_file;
  string stimulus_path;
  string egress_path;
  string oam_path;
  string status_path;
  logic [1599:0] egress_word;

  initial begin
    for (int p = 0; p < 4; p++) begin
      ing_data[p] = '0;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("egress=%s", egress_path) || !$value$plusargs("oam=%s", oam_path)) begin
      $fatal(1, "usage: +stimulus=FILE +cycles=N +egress=FILE +oam=FILE");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles is more than %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_path, stimulus, 0, 4 * cycles - 1);
    egress_file = $fopen(egress_path, "w");
    oam_file = $fopen(oam_path, "w");
    status_file = 0;
    if ($value$plusargs("status=%s", status_path)) begin
      status_file = $fopen(status_path, "w");
    end

    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_oam_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    // Row n of the dump holds what edge n - 1 launched, so that stimulus row
    // n and egress row n + 1 belong to the same clk_core edge.
    for (int n = 0; n < cycles + DRAIN_CYCLES; n++) begin
      @(negedge clk_core);
      for (int s = 0; s < 16; s++) begin
        egress_word[100*s +: 100] = egr_data[s];
      end
      $fwrite(egress_file, "%h %h %h\n", egr_valid, egr_sof, egress_word);
      if (status_file != 0) begin
        $fwrite(status_file, "%h %h %h %h %h %h %h %h\n", u_fxrx.intf_state, u_fxrx.relock_count[0],
                u_fxrx.relock_count[1], u_fxrx.relock_count[2], u_fxrx.relock_count[3],
                u_fxrx.group_aligned, u_fxrx.realign_count, u_fxrx.failed_count);
      end
      for (int p = 0; p < 4; p++) begin
        if (n < cycles) begin
          {ing_fec_err[p], ing_fec_lock[p], ing_valid[p], ing_data[p]} = stimulus[4*n+p][402:0];
        end else begin
          {ing_fec_err[p], ing_fec_lock[p], ing_valid[p], ing_data[p]} = {1'b0, 1'b1, 1'b0, 400'b0};
        end
      end
    end

    $fclose(egress_file);
    $fclose(oam_file);
    if (status_file != 0) begin
      $fclose(status_file);
    end
    $finish;
  end

  // OAM PORT
  // The processor takes a word at every clk_oam edge, so each falling edge
  // with oam_valid high shows one transfer.
  always @(negedge clk_oam) begin
    if (oam_valid && rst_oam_n) begin
      $fwrite(oam_file, "%h %h\n", oam_instance, oam_data);
    end
  end

endmodule
