// Register port front end

module pta_register_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        async_rst_n,
  input  logic        core_async_rst_n,
  input  logic        core_sync_rst_n,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [13:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_level,
  input  logic [31:0] response_data
);

  logic ack_q;
  logic ack_last_q;
  logic ack_seen_q;
  logic held_q;
  logic start;
  logic complete;
  logic acknowledge;
  logic resend;

  // A new request waits until the core has dropped the previous response and is out of reset.
  assign start = csr_req & ~request_level & ~ack_q & ~response_level & core_sync_rst_n;

  // A response completes the access only once the core is out of reset. By then the synchronizer holds no level
  // from before the reset, so the response is one to a request performed after it.
  assign complete = request_level & response_level & core_sync_rst_n;

  // A host that lowers csr_req during a repeat had seen the first acknowledge, so the repeat completes without
  // one and leaves csr_rdata alone, and the next request waits for it.
  assign acknowledge = complete & held_q & csr_req;

  // An acknowledge that the core reset may have hidden from the host is withdrawn, and the held request is sent
  // again, because the reset may have undone the access. A read is sent again only if the reset gated its
  // acknowledge from the edge that raised it. Once csr_ack has reached the pin, a host that captures it ahead of
  // the next edge may already hold csr_rdata.
  assign resend = csr_req & ack_q & ~ack_seen_q & ~core_sync_rst_n & (request_write | ~ack_last_q);

  // sequence the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      ack_q         <= 1'b0;
      ack_last_q    <= 1'b0;
      ack_seen_q    <= 1'b0;
      held_q        <= 1'b0;
    end else begin
      if (start || resend) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (acknowledge) begin
        ack_q <= 1'b1;
      end else if (!csr_req || resend) begin
        ack_q <= 1'b0;
      end

      // track the host's hold on the request
      if (start || resend) begin
        held_q <= 1'b1;
      end else if (!csr_req) begin
        held_q <= 1'b0;
      end

      // The host captures csr_ack no later than the edge at which core_sync_rst_n samples the core reset, so an
      // acknowledge held over one edge with the core out of reset has been seen.
      ack_last_q <= ack_q;
      ack_seen_q <= ack_q & (ack_seen_q | (ack_last_q & core_sync_rst_n));
    end
  end

  // hold the request for the core
  always_ff @(posedge clk) begin
    if (start) begin
      request_write   <= csr_write;
      request_address <= csr_addr;
      request_data    <= csr_wdata;
    end
  end

  // take the read data
  always_ff @(posedge clk) begin
    if (acknowledge && !request_write) begin
      csr_rdata <= response_data;
    end
  end

  // Gate the acknowledge with both asynchronously asserted resets, so that it falls at once.
  assign csr_ack = ack_q & async_rst_n & core_async_rst_n;

endmodule
