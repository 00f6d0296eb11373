// Register ring section of 40 bits that posts its frames to the core.
module mev_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_sdi,
  input  logic        ring_latch,
  output logic        ring_sdo,

  output logic        request,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        reply,
  input  logic [31:0] reply_data
);

  logic [39:0] section;
  logic        reply_seen;
  logic        busy;
  logic [6:0]  result_address;
  logic [31:0] result_data;

  // REPLY SYNCHRONIZER
  mev_sync u_reply_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reply),
    .q     (reply_seen)
  );

  // A new frame is posted only once the four-phase handshake is back at rest. Frames at
  // least 40 cycles apart always find it so.
  assign busy = request || reply_seen;

  // SECTION AND HANDSHAKE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      section <= 40'd0;
      request <= 1'b0;
      result_address <= 7'd0;
      result_data <= 32'd0;
    end else begin
      if (!ring_latch)
        section <= {section[38:0], ring_sdi};
      else if (!busy && !section[39])
        section <= {1'b0, result_address, result_data};

      if (ring_latch && !busy)
        request <= 1'b1;
      else if (reply_seen)
        request <= 1'b0;

      if (request && reply_seen && !request_write) begin
        result_address <= request_address;
        result_data <= reply_data;
      end
    end
  end

  // POSTED FRAME
  // Held while the request is up, so the core samples it only after the synchronized request.
  always_ff @(posedge ring_clk) begin
    if (ring_latch && !busy) begin
      request_write <= section[39];
      request_address <= section[38:32];
      request_data <= section[31:0];
    end
  end

  assign ring_sdo = section[39];

endmodule
