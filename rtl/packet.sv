// Packet assembly: ping-pong packet buffers, header patch and the egress stream.
module packet (
  input  logic clk,
  input  logic reset,
  input  logic run_n,
  input  logic test_mode,

  // PACKER WORDS
  input  logic word_valid,
  input  logic [255:0] word_data,
  input  logic word_last,
  input  logic [5:0] word_bytes,
  input  logic [9:0] word_rows,
  input  logic packet_end_taken,
  output logic [1:0] header_free,
  output logic [1:0] buffer_free,
  output logic [1:0] buffer_free_soon,    // buffer_free of the next cycle, unless a close lowers it
  output logic close_allow,

  // EGRESS
  output logic row_tvalid,
  input  logic row_tready,
  output logic [255:0] row_tdata,
  output logic [31:0] row_tkeep,
  output logic row_tlast,

  // STATUS
  output logic packet_closed,
  output logic [15:0] packet_rows
);

  // A packet's last segment may enter the packer while the beats ahead of its header need at most
  // this many cycles to be shown. It keeps the header bound of 7.
  localparam logic [7:0] CLOSE_LEAD = 8'd7;

  // FILL
  logic fill_buffer;
  logic [7:0] fill_word;                  // next word of the filling packet
  logic [1:0] closed;                     // buffer holds a closed packet with beats still to read
  logic [1:0] header_busy;                // header register holds a header not yet read
  logic [1:0][7:0] last_word;
  logic [1:0][5:0] last_bytes;
  logic [15:0] sequence_number;
  logic [9:0] closed_rows;
  logic [1:0][255:64] header_body;
  logic [1:0][63:0] header_patch;

  logic fill_first;
  logic write_header;
  logic write_ram;
  logic close;
  logic [13:0] packet_bytes;
  logic [63:0] patch;

  assign fill_first = fill_word == 8'd0;
  assign write_header = word_valid & fill_first;
  assign write_ram = word_valid & ~fill_first;
  assign close = word_valid & word_last;
  assign packet_bytes = {1'b0, fill_word, 5'd0} + 14'(word_bytes);

  // Int32 byte count, Int16 rows and Int16 sequence number, big-endian from byte 0
  assign patch = {sequence_number[7:0], sequence_number[15:8],
                  word_rows[7:0], 6'd0, word_rows[9:8],
                  packet_bytes[7:0], 2'd0, packet_bytes[13:8], 16'd0};

  // DRAIN ISSUE
  // A beat is issued only when the read stage is sure to be free in the next cycle, because the
  // RAM's output is the read stage. The count alone decides it, so row_tready stays off the RAM pins.
  logic drain_buffer;
  logic [7:0] drain_beat;
  logic [7:0] drain_left;                 // beats of the draining packet after drain_beat
  logic issue;
  logic issue_read;
  logic issue_last;

  logic read_valid;                       // beat on the RAM read data or header register
  logic read_header;
  logic read_buffer;
  logic read_last;
  logic [5:0] read_bytes;
  logic [1:0] reading;                    // the read stage holds a RAM beat of buffer b

  logic [1:0] queue_count;
  logic push;
  logic pop;

  assign issue = closed[drain_buffer] & ~(read_valid & (queue_count == 2'd3));
  assign issue_read = issue & (drain_beat != 8'd0);
  assign issue_last = issue & (drain_left == 8'd0);

  // BUFFER RAMS
  // Buffer b is two macros side by side. A buffer is read only while it holds a closed packet, and
  // written only while it holds none. A write reloads the macro's output, which the queue samples at
  // the same edge, so a write may come while the read stage holds a beat of its buffer as long as that
  // beat moves on in the cycle. A beat can only wait in the read stage while the queue is full.
  logic [1:0][1:0][127:0] ram_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic ram_write;
    logic ram_read;

    assign ram_write = write_ram & (fill_buffer == 1'(b));
    assign ram_read = issue_read & (drain_buffer == 1'(b));

    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_1p_256x128 u_ram (
        .clk          (clk),
        .enable       (ram_write | ram_read),
        .write_enable (ram_write),
        .address      (ram_write ? fill_word : drain_beat),
        .write_data   (word_data[128*h +: 128]),
        .read_data    (ram_read_data[b][h])
      );
    end

    port_shared: assert property (@(posedge clk) disable iff (reset) !(ram_write && ram_read));

    read_unspoiled: assert property (@(posedge clk) disable iff (reset) !(ram_write && reading[b] && !push));

    // The packer takes a flag that is high now as high in the next cycle too, unless its own
    // word 0 or close lowers it.
    header_steady: assert property (@(posedge clk) disable iff (reset)
      $past(reset) || !$past(header_free[b]) || header_free[b] || $past(write_header && fill_buffer == 1'(b)));

    buffer_steady: assert property (@(posedge clk) disable iff (reset)
      $past(reset) || !$past(buffer_free[b]) || buffer_free[b] || $past(close && fill_buffer == 1'(b)));

    buffer_soon: assert property (@(posedge clk) disable iff (reset)
      $past(reset) || !$past(buffer_free_soon[b]) || buffer_free[b] || $past(close && fill_buffer == 1'(b)));

    soon_bound: assert property (@(posedge clk) disable iff (reset) !buffer_free[b] || buffer_free_soon[b]);
  end

  // HEADER REGISTERS
  for (genvar b = 0; b < 2; b++) begin : g_header
    logic body_clk;
    logic patch_clk;

    clock_gate u_body_gate (
      .clk       (clk),
      .enable    ((write_header & (fill_buffer == 1'(b))) | reset),
      .test_mode (test_mode),
      .gated_clk (body_clk)
    );

    clock_gate u_patch_gate (
      .clk       (clk),
      .enable    ((close & (fill_buffer == 1'(b))) | reset),
      .test_mode (test_mode),
      .gated_clk (patch_clk)
    );

    logic [255:64] body;
    logic [63:0] patched;
    logic [7:0] final_word;
    logic [5:0] final_bytes;

    always_ff @(posedge body_clk) begin
      body <= word_data[255:64];
    end

    always_ff @(posedge patch_clk) begin
      patched <= patch;
      final_word <= fill_word;
      final_bytes <= word_bytes;
    end

    assign header_body[b] = body;
    assign header_patch[b] = patched;
    assign last_word[b] = final_word;
    assign last_bytes[b] = final_bytes;
  end

  // READ PIPELINE
  logic [255:0] read_data;
  logic [31:0] read_keep;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reading[b] = read_valid & ~read_header & (read_buffer == 1'(b));
    end
  end

  assign header_free = ~header_busy;

  assign read_data = read_header ? {header_body[read_buffer], header_patch[read_buffer]}
                                 : {ram_read_data[read_buffer][1], ram_read_data[read_buffer][0]};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      read_keep[j] = ~read_last | (6'(j) < read_bytes);
    end
  end

  // EGRESS QUEUE
  // Entry 0 drives the port and entries 1 and 2 are the skid space. The data selects follow the
  // count alone, so row_tready only reaches the gate enables and the count.
  logic egress_valid;
  logic [1:0][255:0] skid_data;
  logic [1:0] skid_last;
  logic [1:0][5:0] skid_bytes;
  logic [2:0] load;
  logic [1:0] shift;
  logic [31:0] skid_keep;

  assign row_tvalid = egress_valid & run_n;
  assign pop = row_tvalid & row_tready;
  assign push = read_valid & ((queue_count != 2'd3) | pop);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      load[j] = pop | (push & (queue_count == 2'(j)));
    end
    for (int j = 0; j < 2; j++) begin
      shift[j] = queue_count > 2'(j + 1);
    end
    for (int j = 0; j < 32; j++) begin
      skid_keep[j] = ~skid_last[0] | (6'(j) < skid_bytes[0]);
    end
  end

  logic [2:0] entry_clk;

  for (genvar j = 0; j < 3; j++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load[j] | reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk[j])
    );
  end

  // Entry 0 holds its beat inverted, so that the inverting output of each flop drives its port with
  // no gate in between. Its clock runs during reset and loads a last flag that nothing has written,
  // so the flag is forced low there to keep row_tlast known from reset on.
  logic [255:0] egress_data_n;
  logic [31:0] egress_keep_n;
  logic egress_last_n;

  always_ff @(posedge entry_clk[0]) begin
    egress_data_n <= ~(shift[0] ? skid_data[0] : read_data);
    egress_keep_n <= ~(shift[0] ? skid_keep : read_keep);
    egress_last_n <= ~(shift[0] ? skid_last[0] : read_last) | reset;
  end

  assign row_tdata = ~egress_data_n;
  assign row_tkeep = ~egress_keep_n;
  assign row_tlast = ~egress_last_n;

  always_ff @(posedge entry_clk[1]) begin
    skid_data[0] <= shift[1] ? skid_data[1] : read_data;
    skid_last[0] <= shift[1] ? skid_last[1] : read_last;
    skid_bytes[0] <= shift[1] ? skid_bytes[1] : read_bytes;
  end

  always_ff @(posedge entry_clk[2]) begin
    skid_data[1] <= read_data;
    skid_last[1] <= read_last;
    skid_bytes[1] <= read_bytes;
  end

  // NEXT STATE
  logic fill_next;
  logic [7:0] fill_word_next;
  logic [1:0] closed_next;
  logic [1:0] header_busy_next;
  logic drain_buffer_next;
  logic [7:0] drain_beat_next;
  logic [7:0] drain_left_next;
  logic [1:0] queue_count_next;
  logic close_allow_next;

  assign fill_next = fill_buffer ^ close;
  assign fill_word_next = close ? 8'd0 : (word_valid ? fill_word + 8'd1 : fill_word);
  assign drain_buffer_next = drain_buffer ^ issue_last;
  assign drain_beat_next = issue_last ? 8'd0 : (issue ? drain_beat + 8'd1 : drain_beat);
  assign queue_count_next = queue_count - 2'(pop) + 2'(push);

  // The count restarts at the last word of the packet that is drained next: one closing now into
  // the buffer that the drain turns to, or one already closed in the other buffer.
  always_comb begin
    if (close && fill_buffer == drain_buffer_next) begin
      drain_left_next = fill_word;
    end else if (issue_last) begin
      drain_left_next = last_word[~drain_buffer];
    end else if (issue) begin
      drain_left_next = drain_left - 8'd1;
    end else begin
      drain_left_next = drain_left;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      closed_next[b] = (closed[b] | (close & (fill_buffer == 1'(b))))
                     & ~(issue_last & (drain_buffer == 1'(b)));
      header_busy_next[b] = (header_busy[b] | (write_header & (fill_buffer == 1'(b))))
                          & ~(push & read_header & (read_buffer == 1'(b)));
    end
  end

  // The buffer flags come from flops, because the packer's emission and window enables hang on them.
  // A full queue is taken to keep the read stage's beat, since row_tready is not known a cycle ahead.
  logic [1:0] reading_next;
  logic [1:0] buffer_free_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (issue) begin
        reading_next[b] = (drain_beat != 8'd0) & (drain_buffer == 1'(b));
      end else begin
        reading_next[b] = reading[b] & ~push;
      end
      buffer_free_next[b] = ~closed_next[b] & ~(reading_next[b] & (queue_count_next == 2'd3));
    end
  end

  // EARLY BUFFER FLAGS
  // The packer decides a cycle ahead whether its held group will fit, so it is given a lower bound on
  // the next cycle's flags, taken from the drain state alone. A push or pop that needs row_tready is
  // not counted, which keeps the egress port off the packer's advance.
  logic push_sure;
  logic queue_may_fill;

  assign push_sure = read_valid & (queue_count != 2'd3);
  assign queue_may_fill = (queue_count == 2'd3) | ((queue_count == 2'd2) & read_valid);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic closed_stays;
      logic reading_stays;
      closed_stays = closed[b] & ~(issue_last & (drain_buffer == 1'(b)));
      reading_stays = issue ? (drain_beat != 8'd0) & (drain_buffer == 1'(b)) : reading[b] & ~push_sure;
      buffer_free_soon[b] = ~closed_stays & ~(reading_stays & queue_may_fill);
    end
  end

  // CLOSE ALLOW
  // The time until the beats ahead are out counts each stage's lag and never rises between closes,
  // so taking it from this cycle's state only makes close_allow a cycle late. A close clears it
  // for a cycle, until the new packet shows in the state. A closed packet ahead is the one being
  // drained: its beats still to issue take a cycle each after the two of the read path, or after
  // the beats in the read stage and the queue while that is not empty.
  always_comb begin
    logic [7:0] ahead;
    logic drain_near;
    ahead = 8'(queue_count) + 8'(read_valid);
    drain_near = drain_left <= CLOSE_LEAD - 8'd3
               && (queue_count == 2'd0 || drain_left <= CLOSE_LEAD - 8'd1 - ahead);
    close_allow_next = ~close
                     & buffer_free[fill_buffer]
                     & ~(fill_first & header_busy[fill_buffer])
                     & (~closed[~fill_buffer] | drain_near);
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b0;
      fill_word <= '0;
      closed <= '0;
      header_busy <= '0;
      sequence_number <= '0;
      drain_buffer <= 1'b0;
      drain_beat <= '0;
      drain_left <= '0;
      read_valid <= 1'b0;
      queue_count <= '0;
      egress_valid <= 1'b0;
      close_allow <= 1'b0;
      buffer_free <= 2'b11;
      packet_closed <= 1'b0;
    end else begin
      fill_buffer <= fill_next;
      fill_word <= fill_word_next;
      closed <= closed_next;
      header_busy <= header_busy_next;
      if (close) begin
        sequence_number <= sequence_number + 16'd1;
      end
      drain_buffer <= drain_buffer_next;
      drain_beat <= drain_beat_next;
      drain_left <= drain_left_next;
      read_valid <= issue | (read_valid & ~push);
      queue_count <= queue_count_next;
      egress_valid <= queue_count_next != 2'd0;
      close_allow <= close_allow_next;
      buffer_free <= buffer_free_next;
      packet_closed <= close;
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge clk) begin
    if (issue) begin
      read_header <= drain_beat == 8'd0;
      read_buffer <= drain_buffer;
      read_last <= issue_last;
      read_bytes <= last_bytes[drain_buffer];
    end
    if (close) begin
      closed_rows <= word_rows;
    end
  end

  assign packet_rows = {6'd0, closed_rows};

  // CHECKS
  buffer_flags: assert property (@(posedge clk) disable iff (reset)
    buffer_free == (~closed & ~(reading & {2{queue_count == 2'd3}})));

  read_kept: assert property (@(posedge clk) disable iff (reset)
    !(issue && read_valid) || push);

  fill_ready: assert property (@(posedge clk) disable iff (reset)
    !word_valid || (fill_first ? header_free[fill_buffer] : buffer_free[fill_buffer]));

  allow_steady: assert property (@(posedge clk) disable iff (reset)
    $past(reset) || !$past(close_allow) || close_allow || $past(close));

  drain_order: assert property (@(posedge clk) disable iff (reset)
    !(closed[~fill_buffer] && !closed[fill_buffer]) || drain_buffer != fill_buffer);

  drain_count: assert property (@(posedge clk) disable iff (reset)
    !closed[drain_buffer] || drain_left == last_word[drain_buffer] - drain_beat);

  fill_range: assert property (@(posedge clk) disable iff (reset)
    !(word_valid && !word_last) || fill_word != 8'd255);

  // Header bound: a packet's header beat is presented at most 7 cycles after its last segment
  // entered the packer, when row_tready stayed 1 in between.
  logic [31:0] cycle;
  logic [31:0] ready_low_cycle;
  logic [3:0][31:0] end_cycle;
  logic [1:0] end_write;
  logic [1:0] end_read;
  logic frame_open;
  logic header_shown;
  logic header_event;

  assign header_event = row_tvalid & ~frame_open & ~header_shown;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 32'd1;
      ready_low_cycle <= '0;
      end_write <= '0;
      end_read <= '0;
      frame_open <= 1'b0;
      header_shown <= 1'b0;
    end else begin
      cycle <= cycle + 32'd1;
      if (!row_tready) begin
        ready_low_cycle <= cycle;
      end
      if (packet_end_taken) begin
        end_cycle[end_write] <= cycle;
        end_write <= end_write + 2'd1;
      end
      if (header_event) begin
        end_read <= end_read + 2'd1;
      end
      if (pop) begin
        frame_open <= ~row_tlast;
      end
      header_shown <= row_tvalid & ~pop & (header_shown | ~frame_open);
    end
  end

  header_bound: assert property (@(posedge clk) disable iff (reset)
    !(header_event && end_read != end_write && ready_low_cycle < end_cycle[end_read])
    || cycle - end_cycle[end_read] <= 32'd7);

endmodule
