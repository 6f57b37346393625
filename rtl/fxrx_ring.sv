// Register ring node, node number 5, with its crossing to clk_core.
module fxrx_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // ring, clk_ring
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  // register access, clk_core
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  localparam logic [3:0] NODE = 4'd5;
  localparam logic [2:0] OP_READ = 3'b001;
  localparam logic [2:0] OP_WRITE = 3'b010;
  localparam logic [2:0] OP_READ_RESPONSE = 3'b101;
  localparam logic [2:0] OP_WRITE_RESPONSE = 3'b110;
  localparam logic [2:0] OP_ERROR = 3'b111;

  // clk_ring side
  logic [9:1][15:0] word;           // ring_in to ring_out, ring_out is the tenth
  logic [1:0]       data_left;      // data words still to enter behind a header
  logic             header_first;
  logic             request_first;
  logic [9:2]       request_tag;    // word holds a request header to this node
  logic [9:4]       launched_tag;   // and its access was started
  logic             request_toggle;
  logic             request_write;
  logic [7:0]       request_address;
  logic [31:0]      request_data;
  logic             acknowledge_seen;
  logic             core_running_ring;
  logic             idle;
  logic             launch;
  logic             waiting;
  logic             done;
  logic             result_ready;
  logic             result_error;
  logic [31:0]      result_data;
  logic             response_ok;
  logic [2:0]       response_op;
  logic             reply_high;     // ring_out takes data bits 31:16 next
  logic             reply_low;      // ring_out takes data bits 15:0 next
  logic             reply_read;
  logic             reply_error;

  // clk_core side
  logic             request_seen;
  logic             acknowledge_toggle;
  logic             access_busy;
  logic             capture;
  logic             response_error;
  logic [31:0]      response_data;
  logic             core_running;

  // RING PIPELINE
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      word <= '0;
    end else begin
      word <= {word[8:1], ring_in};
    end
  end

  // PACKET FRAMING
  // The two words behind a header are data whatever their bit 15 holds.
  assign header_first = word[1][15] && data_left == 2'd0;
  assign request_first = header_first && word[1][11:8] == NODE && (word[1][14:12] == OP_READ || word[1][14:12] == OP_WRITE);

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      data_left <= 2'd0;
    end else if (header_first) begin
      data_left <= 2'd2;
    end else if (data_left != 2'd0) begin
      data_left <= data_left - 2'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request_tag <= '0;
      launched_tag <= '0;
    end else begin
      request_tag <= {request_tag[8:2], request_first};
      launched_tag <= {launched_tag[8:4], launch};
    end
  end

  // REQUEST LAUNCH
  // An access starts three cycles after its header entered, with both data
  // words in, or never. The round trip takes at most five cycles, so a started
  // access is complete when the header leaves and a write answered with an
  // error never lands. No access starts while an earlier started header is
  // inside, because its data words still need result_data.
  assign idle = request_toggle == acknowledge_seen;
  assign launch = request_tag[3] && idle && core_running_ring && launched_tag[8:4] == '0;
  assign done = waiting && idle;

  // A ring reset clears the toggle, so that both sides start known. Where
  // clk_core had acknowledged an odd number of accesses, it then makes one
  // more, a read, since the write flag is cleared with the toggle. That read
  // ends before a packet entering after the reset can start its access.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
      request_write <= word[3][14:12] == OP_WRITE;
    end
  end

  // Address and data have no reset, so that a ring reset never changes them
  // under an access that clk_core is making.
  always_ff @(posedge clk_ring) begin
    if (launch) begin
      request_address <= word[3][7:0];
      request_data <= {word[2], word[1]};
    end
  end

  // RESULT
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      waiting <= 1'b0;
      result_ready <= 1'b0;
    end else if (launch) begin
      waiting <= 1'b1;
      result_ready <= 1'b0;
    end else if (done) begin
      waiting <= 1'b0;
      result_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (done) begin
      result_error <= response_error;
      result_data <= response_data;
    end
  end

  // RESPONSE INSERTION
  assign response_ok = launched_tag[9] && result_ready && !result_error && core_running_ring;

  always_comb begin
    response_op = OP_ERROR;
    if (response_ok) begin
      response_op = (word[9][14:12] == OP_WRITE) ? OP_WRITE_RESPONSE : OP_READ_RESPONSE;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      reply_high <= 1'b0;
      reply_low <= 1'b0;
      reply_read <= 1'b0;
      reply_error <= 1'b0;
    end else begin
      reply_high <= request_tag[9];
      reply_low <= reply_high;
      if (request_tag[9]) begin
        reply_read <= response_ok && word[9][14:12] == OP_READ;
        reply_error <= !response_ok;
      end
    end
  end

  // A write response carries the written value, which is the data passing by.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out <= '0;
    end else if (request_tag[9]) begin
      ring_out <= {1'b1, response_op, word[9][11:0]};
    end else if ((reply_high || reply_low) && reply_error) begin
      ring_out <= '0;
    end else if (reply_high && reply_read) begin
      ring_out <= result_data[31:16];
    end else if (reply_low && reply_read) begin
      ring_out <= result_data[15:0];
    end else begin
      ring_out <= word[9];
    end
  end

  // CLOCK CROSSING
  fxrx_sync u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_seen)
  );

  fxrx_sync u_acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  fxrx_sync u_core_running_sync (
    .clk (clk_ring),
    .d   (core_running),
    .q   (core_running_ring)
  );

  // CORE ACCESS
  // The request is taken into clk_core registers when its toggle arrives,
  // so the registers behind reg_request see no clk_ring signal.
  assign capture = request_seen != acknowledge_toggle && !access_busy;

  always_ff @(posedge clk_core) begin
    if (capture) begin
      reg_address <= request_address;
      reg_write_data <= request_data;
    end
  end

  // In reset the acknowledge follows the request and the response is an
  // error, so that an access started meanwhile is answered at once and a
  // pending toggle is never served after release. The response registers
  // change only on an edge that flips the acknowledge, because clk_ring loads
  // them on that toggle alone.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
      acknowledge_toggle <= request_seen;
      access_busy <= 1'b0;
      reg_request <= 1'b0;
      reg_write <= 1'b0;
      if (request_seen != acknowledge_toggle) begin
        response_error <= 1'b1;
        response_data <= '0;
      end
    end else begin
      core_running <= 1'b1;
      reg_request <= capture;
      if (capture) begin
        access_busy <= 1'b1;
        reg_write <= request_write;
      end
      if (reg_acknowledge) begin
        acknowledge_toggle <= request_seen;
        access_busy <= 1'b0;
        response_error <= reg_error;
        response_data <= reg_read_data;
      end
    end
  end

  // CHECKS
  // Judged once clk_core has been in reset for seven edges in a row, so that
  // a random start of the retiming registers is no reset. Nothing but the
  // check reads these registers, so synthesis removes them.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd7) begin
      checks_armed <= 1'b1;
    end
  end

  response_moves_with_acknowledge : assert property (@(posedge clk_core) disable iff (!checks_armed) !$stable({response_error, response_data}) |-> $changed(acknowledge_toggle));

endmodule
