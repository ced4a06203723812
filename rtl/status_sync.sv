// Core counters and fault flags, sent to hclk as snapshots by a four-phase handshake.
module status_sync (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        reset,

  // HCLK SIDE
  output logic [31:0] rows_sent,
  output logic [31:0] packets_sent,
  output logic [31:0] batches_dropped,
  output logic [3:0]  fault_flags,        // flags of the last snapshot taken
  output logic        fault_strobe,       // one cycle after each snapshot is taken

  // CORE SIDE
  input  logic [3:0]  error_event,
  input  logic        batch_dropped,
  input  logic        packet_closed,
  input  logic [15:0] packet_rows
);

  typedef struct packed {
    logic [31:0] rows;
    logic [31:0] packets;
    logic [31:0] dropped;
    logic [3:0] flags;
  } snapshot_t;

  logic [31:0] row_count;
  logic [31:0] packet_count;
  logic [31:0] dropped_count;
  logic [2:0]  carry;                     // low half of row, packet and drop count wrapped last cycle
  logic [3:0]  pending_flags;
  snapshot_t   snapshot;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        host_running;
  logic        request_seen;
  logic        both_in_reset;
  logic [3:0]  holdoff;
  logic        load;
  logic        capture;

  // CORE SYNCHRONIZERS
  // Not cleared by the core reset, so that a handshake under way survives it.
  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  sync_bit u_host_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (hresetn),
    .sync_out (host_running)
  );

  assign both_in_reset = reset & ~host_running;

  // COUNTERS
  // Each count is two 16-bit halves, and a wrap of the low half reaches the high half one cycle
  // later, so that no carry runs through 32 bits in one cycle. No snapshot is loaded while a carry
  // is still on its way.
  logic [16:0] row_low;
  logic [16:0] packet_low;
  logic [16:0] dropped_low;

  assign row_low = {1'b0, row_count[15:0]} + {1'b0, packet_rows};
  assign packet_low = {1'b0, packet_count[15:0]} + 17'd1;
  assign dropped_low = {1'b0, dropped_count[15:0]} + 17'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= 32'd0;
      packet_count <= 32'd0;
      dropped_count <= 32'd0;
      carry <= 3'd0;
    end else begin
      carry <= {packet_closed & row_low[16], packet_closed & packet_low[16], batch_dropped & dropped_low[16]};
      if (packet_closed) begin
        row_count[15:0] <= row_low[15:0];
        packet_count[15:0] <= packet_low[15:0];
      end
      if (batch_dropped) begin
        dropped_count[15:0] <= dropped_low[15:0];
      end
      if (carry[2]) begin
        row_count[31:16] <= row_count[31:16] + 16'd1;
      end
      if (carry[1]) begin
        packet_count[31:16] <= packet_count[31:16] + 16'd1;
      end
      if (carry[0]) begin
        dropped_count[31:16] <= dropped_count[31:16] + 16'd1;
      end
    end
  end

  // A low half that has just wrapped holds less than one increment: 0 for the packet and drop
  // counts, under 1024 for the row count.
  row_carry_low: assert property (@(posedge clk) disable iff (reset) !carry[2] || row_count[15:10] == 6'd0);
  packet_carry_low: assert property (@(posedge clk) disable iff (reset) !carry[1] || packet_count[15:0] == 16'd0);
  dropped_carry_low: assert property (@(posedge clk) disable iff (reset) !carry[0] || dropped_count[15:0] == 16'd0);

  // CORE HANDSHAKE
  // Pending flags move into the snapshot when it is loaded. The request only falls after the
  // acknowledge, so every loaded snapshot reaches hclk.
  assign load = ~request & ~acknowledge_seen & (holdoff == 4'd0) & ~|carry;

  // Only a reset of both sides drops the request without an acknowledge. The next snapshot then
  // waits 10 cycles (9.4 ns), longer than hclk can still see the old request (three edges, 7.5 ns).
  always_ff @(posedge clk) begin
    if (both_in_reset)
      holdoff <= 4'd10;
    else if (holdoff != 4'd0)
      holdoff <= holdoff - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (both_in_reset)
      request <= 1'b0;
    else if (load)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  // Pending flags are kept through a core reset alone, so that a fault just before it still
  // reaches ERRORS.
  always_ff @(posedge clk) begin
    if (both_in_reset)
      pending_flags <= 4'd0;
    else if (load)
      pending_flags <= error_event;
    else
      pending_flags <= pending_flags | error_event;
  end

  // The snapshot has no reset. A core reset alone must leave it still while hclk may take it.
  always_ff @(posedge clk) begin
    if (load && !both_in_reset)
      snapshot <= '{rows: row_count, packets: packet_count, dropped: dropped_count, flags: pending_flags};
  end

  // HCLK SYNCHRONIZER
  sync_bit u_request_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_seen)
  );

  // HCLK HANDSHAKE
  // The acknowledge falls only with the request, also during hresetn. Were hresetn to clear it,
  // the core could load the next snapshot while a stale request still reaches the copies below.
  assign capture = request_seen & ~acknowledge & hresetn;

  always_ff @(posedge hclk) begin
    if (capture)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // HCLK COPIES
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rows_sent <= 32'd0;
      packets_sent <= 32'd0;
      batches_dropped <= 32'd0;
      fault_flags <= 4'd0;
      fault_strobe <= 1'b0;
    end else begin
      fault_strobe <= capture;
      if (capture) begin
        rows_sent <= snapshot.rows;
        packets_sent <= snapshot.packets;
        batches_dropped <= snapshot.dropped;
        fault_flags <= snapshot.flags;
      end
    end
  end

endmodule
