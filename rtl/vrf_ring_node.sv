// ----------------------------------------------------------------------------
// vrf_ring_node.sv
// Register ring node and core domain crossing
// ----------------------------------------------------------------------------

module vrf_ring_node (
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_active,
  input  logic [5:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic        ring_in_error,
  input  logic [5:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic        ring_out_error,
  output logic [5:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        csr_request,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_write_data,
  input  logic [31:0] csr_read_data,
  input  logic        csr_error
);

  // ring side
  logic        ack_sync;
  logic        request_q;
  logic        held;
  logic        taken_q;
  logic        answered;
  logic        answer_error;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        match;
  logic        take;
  logic        in_place_done;
  logic        live;
  logic        send;
  logic        out_valid_q;

  // core side
  logic        request_sync;
  logic        ack_q;
  logic        start;
  logic [31:0] response_data;
  logic        response_error;

  // --------------------------------------------------------------------------
  // Ring side: take and send
  // --------------------------------------------------------------------------

  vrf_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  // The node holds a request from its take until its response leaves. An
  // error answered in place frees the node at once.
  assign match = ring_in_valid & ~ring_in_resp & (ring_in_node == ring_node_id);
  assign take  = ring_rst_n & match & (~held | in_place_done);
  assign send  = held & answered & ~ring_in_valid;

  // --------------------------------------------------------------------------
  // Ring side: handshake state
  // --------------------------------------------------------------------------

  // The core reset flag asserts asynchronously to ring_clk. At a take only
  // the output valid acts on it, and the request is raised one cycle later
  // from that registered choice. A raised request is never withdrawn, because
  // the core side answers it with an error word while the core is in reset.
  // A request is raised only once the acknowledge of the previous one has
  // fallen, which a take right after a response or a ring reset can precede.
  assign in_place_done = taken_q & out_valid_q;
  assign live          = held & ~in_place_done & ~answered;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held         <= 1'b0;
      taken_q      <= 1'b0;
      request_q    <= 1'b0;
      answered     <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      held      <= take | (held & ~send & ~in_place_done);
      taken_q   <= take;
      request_q <= (live & ~request_q & ~ack_sync & core_active) | (request_q & ~ack_sync);
      answered  <= ~send & (answered | (live & request_q & ack_sync) | (live & ~request_q & ~core_active));
      if (live) begin
        answer_error <= ~request_q;
      end
    end
  end

  // Request word, loaded at a take. The core side has used the previous word
  // by then, since it answered before the node could give up that request.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= ring_in_write;
      request_addr  <= ring_in_addr;
      request_data  <= ring_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: output slot
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= (ring_in_valid & ~take) | send | (take & ~core_active);
    end
  end

  // A take that starts a handshake leaves the slot empty, so the error
  // response fields are loaded at every take.
  always_ff @(posedge ring_clk) begin
    if (send) begin
      ring_out_resp  <= 1'b1;
      ring_out_write <= request_write;
      ring_out_error <= answer_error | response_error;
      ring_out_node  <= ring_node_id;
      ring_out_addr  <= request_addr;
      ring_out_data  <= answer_error ? 32'd0 : response_data;
    end else if (take) begin
      ring_out_resp  <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_error <= 1'b1;
      ring_out_node  <= ring_node_id;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_resp  <= ring_in_resp;
      ring_out_write <= ring_in_write;
      ring_out_error <= ring_in_error;
      ring_out_node  <= ring_in_node;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid_q & ring_rst_n;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  vrf_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // The acknowledge has no reset. It follows the request line, so it returns
  // to idle by itself after either reset, and a core reset never cuts a
  // handshake short. A request raised before a ring reset stays high for a
  // full ring cycle, which is more than two core cycles, so this side sees it
  // and completes it before the ring side can load another word.
  assign start = request_sync & ~ack_q;

  always_ff @(posedge core_clk) begin
    ack_q <= start | (ack_q & request_sync);
  end

  assign csr_request    = start;
  assign csr_write      = request_write;
  assign csr_addr       = request_addr;
  assign csr_write_data = request_data;

  // response word, loaded only when the core side answers
  always_ff @(posedge core_clk) begin
    if (start) begin
      response_data  <= (request_write | ~core_rst_n) ? 32'd0 : csr_read_data;
      response_error <= csr_error | ~core_rst_n;
    end
  end

endmodule
