// Dispatch: splits sized fields into lane slots and streams the string bytes from staging.
module dispatch
  import row_encoder_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  sized_field_t [LANES-1:0] sized,
  input  logic [LANES-1:0]         sized_valid,
  output logic                     sized_ready,
  output logic [1:0]               string_read_enable,
  output logic [1:0][8:0]          string_read_word,
  input  logic [1:0][255:0]        string_read_data,
  output logic [1:0]               string_release,
  output slot_t [LANES-1:0]        slot,
  input  logic                     advance
);

  // SIZES
  // A string read lands three cycles after its request, so the queue and the port hold about three
  // cycles of fields ahead of the lanes.
  localparam int ROWS = 4;                                  // queue rows, one input group each
  localparam int DEPTH = ROWS * LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int READS = 3;                                 // string reads requested and not yet used

  typedef struct packed {
    logic [63:0] value;
    logic null_value;
    column_format_t format;
    logic [0:0] half;
    logic row_first;
    logic row_last;
    logic batch_last;
    logic packet_end;
    logic has_bytes;                                        // a string with at least one byte
    logic [3:0] fixed_length;
    logic [12:0] row_length;
    logic [4:0] columns;
  } entry_t;

  function automatic entry_t entry_of(input sized_field_t sized_field);
    entry_t entry;
    entry.value = sized_field.field.value;
    entry.null_value = sized_field.field.null_value;
    entry.format = sized_field.field.format;
    entry.half = sized_field.field.half;
    entry.row_first = sized_field.field.row_first;
    entry.row_last = sized_field.field.row_last;
    entry.batch_last = sized_field.field.batch_last;
    entry.packet_end = sized_field.field.row_last && sized_field.packet_end;
    entry.has_bytes = sized_field.field.format.kind == TYPE_STRING && !sized_field.field.null_value
                      && sized_field.field.value[12:0] != '0;
    entry.fixed_length = sized_field.value_length[3:0];
    entry.row_length = sized_field.row_length[12:0];
    entry.columns = sized_field.field.columns;
    return entry;
  endfunction

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return row == ROW_BITS'(ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  // Lane (lane + k) mod LANES, where LANES need not be a power of two
  function automatic logic [LANE_BITS-1:0] rotate(input logic [LANE_BITS-1:0] lane, input int k);
    int sum;
    sum = int'(lane) + k;
    return LANE_BITS'(sum >= LANES ? sum - LANES : sum);
  endfunction

  // Entry k places after lane in a window, selected by compare so no index passes the end
  function automatic entry_t place(input entry_t [LANES-1:0] entries, input logic [LANE_BITS-1:0] lane,
                                   input int k);
    entry_t result;
    result = entries[0];
    for (int i = 1; i < LANES; i++) begin
      if (rotate(lane, k) == LANE_BITS'(i)) begin
        result = entries[i];
      end
    end
    return result;
  endfunction

  // Reads are aligned to a string's start less four bytes, so that every further chunk starts at
  // the same byte of a read, (start + 4) mod 8.
  function automatic logic [2:0] read_offset_of(input logic [63:0] value);
    return {!value[18], value[17:16]};
  endfunction

  function automatic logic [8:0] first_word(input logic [63:0] value);
    return value[27:19] - 9'(!value[18]);
  endfunction

  // FIELD QUEUE
  // Each group taken fills one row, field i in lane i. The head runs on into the next row only from
  // a full row, so the window from the head has no gap.
  entry_t [LANES-1:0] port_entry;
  logic [COUNT_BITS-1:0] port_count;
  logic take;
  logic [ROW_BITS-1:0] head_row;
  logic [LANE_BITS-1:0] head_lane;
  logic [ROW_BITS-1:0] tail_row;
  logic [ROW_BITS:0] rows_used;
  logic [ROWS-1:0][COUNT_BITS-1:0] row_count;
  logic [COUNT_BITS-1:0] fields;                            // fields built this cycle

  always_comb begin
    port_count = '0;
    for (int i = 0; i < LANES; i++) begin
      port_entry[i] = entry_of(sized[i]);
      port_count = port_count + COUNT_BITS'(sized_valid[i]);
    end
  end

  assign take = sized_ready && |sized_valid;

  entry_t stored [LANES][ROWS];
  entry_t linear [DEPTH];                                   // entry r * LANES + i is lane i of row r
  logic [DEPTH-1:0] unread;                                 // strings whose first read is not yet requested
  logic [DEPTH-1:0] unread_clear;
  logic [LANES-1:0] port_unread;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_store
    for (genvar r = 0; r < ROWS; r++) begin : g_entry
      logic entry_clk;
      logic entry_write;
      entry_t entry;

      assign entry_write = take && sized_valid[i] && tail_row == ROW_BITS'(r);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (reset || entry_write),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= port_entry[i];
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          unread[r * LANES + i] <= 1'b0;
        end else if (entry_write) begin
          unread[r * LANES + i] <= port_unread[i];
        end else if (unread_clear[r * LANES + i]) begin
          unread[r * LANES + i] <= 1'b0;
        end
      end

      assign stored[i][r] = entry;
      assign linear[r * LANES + i] = entry;
    end
  end

  // HEAD WINDOW
  // Window place m is lane (head_lane + m) mod LANES, valid below view_count.
  logic [ROW_BITS-1:0] second_row;
  logic [COUNT_BITS-1:0] view_count;
  logic [COUNT_BITS-1:0] first_part;                        // window places in the head row
  logic [COUNT_BITS-1:0] second_part;                       // and in the row after it
  entry_t [LANES-1:0] lane_head;
  logic [LANES-1:0] view_bytes;

  assign second_row = next_row(head_row);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_head[i] = stored[i][i >= int'(head_lane) ? head_row : second_row];
    end
    for (int m = 0; m < LANES; m++) begin
      view_bytes[m] = place(lane_head, head_lane, m).has_bytes;
    end

    first_part = rows_used == '0 ? '0 : row_count[head_row] - COUNT_BITS'(head_lane);
    second_part = rows_used < (ROW_BITS+1)'(2) || row_count[head_row] != COUNT_BITS'(LANES) ? '0
                : row_count[second_row] < COUNT_BITS'(head_lane) ? row_count[second_row] : COUNT_BITS'(head_lane);
    view_count = first_part + second_part;
  end

  // READ REQUESTS
  // A string takes one read for its first slot and the 16 - offset bytes after it, and one more for
  // every further 32 bytes. Reads go out in stream order and are used in that order. A string at
  // the port is read before its group is taken, which gains a cycle of lead.
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] oldest;
  logic found;
  logic found_queue;
  logic [LANE_BITS-1:0] port_lane;
  logic [LANES-1:0] port_done;                              // port fields whose first read went out
  logic [LANES-1:0] port_issue;
  entry_t candidate;

  assign head_index = INDEX_BITS'(int'(head_row) * LANES + int'(head_lane));

  always_comb begin
    logic found_late;
    logic [INDEX_BITS-1:0] first_any;
    logic [INDEX_BITS-1:0] first_late;
    found_queue = 1'b0;
    found_late = 1'b0;
    first_any = '0;
    first_late = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (unread[k]) begin
        found_queue = 1'b1;
        first_any = INDEX_BITS'(k);
        if (INDEX_BITS'(k) >= head_index) begin
          found_late = 1'b1;
          first_late = INDEX_BITS'(k);
        end
      end
    end
    oldest = found_late ? first_late : first_any;

    found = found_queue;
    port_lane = '0;
    for (int p = LANES - 1; p >= 0; p--) begin
      if (sized_valid[p] && port_entry[p].has_bytes && !port_done[p]) begin
        found = 1'b1;
        port_lane = LANE_BITS'(p);
      end
    end
    candidate = port_entry[0];
    for (int p = 1; p < LANES; p++) begin
      if (port_lane == LANE_BITS'(p)) begin
        candidate = port_entry[p];
      end
    end
    if (found_queue) begin
      candidate = linear[0];
      for (int k = 1; k < DEPTH; k++) begin
        if (oldest == INDEX_BITS'(k)) begin
          candidate = linear[k];
        end
      end
    end
  end

  logic more;                                               // further reads remain for the last string
  logic [12:0] rest;                                        // its bytes past the reads requested
  logic [8:0] next_word;
  logic [2:0] more_offset;
  logic [1:0] outstanding;                                  // reads requested and not yet used
  logic [0:0] outstanding_half;
  logic [0:0] request_half;
  logic [8:0] request_word;
  logic [2:0] request_offset;
  logic [13:0] first_rest;
  logic issue;
  logic [1:0] used;                                         // reads used by the builder this cycle

  assign request_half = more ? outstanding_half : candidate.half;
  assign request_word = more ? next_word : first_word(candidate.value);
  assign request_offset = more ? more_offset : read_offset_of(candidate.value);
  assign first_rest = 14'(candidate.value[12:0]) + 14'(request_offset) - 14'd28;

  // Landed reads sit in the staging channel of their half, so a read of the other half waits until
  // every read of this one is used.
  assign issue = (more || found)
                 && (outstanding != 2'(READS) || used != '0)
                 && !(outstanding != '0 && outstanding_half != request_half);

  always_comb begin
    unread_clear = '0;
    port_issue = '0;
    if (issue && !more && found_queue) begin
      unread_clear[oldest] = 1'b1;
    end
    if (issue && !more && !found_queue) begin
      port_issue[port_lane] = 1'b1;
    end
    for (int p = 0; p < LANES; p++) begin
      port_unread[p] = port_entry[p].has_bytes && !port_done[p] && !port_issue[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || take) begin
      port_done <= '0;
    end else begin
      port_done <= port_done | port_issue;
    end
  end

  logic [8:0] read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      string_read_enable <= '0;
    end else begin
      string_read_enable[0] <= issue && request_half == 1'b0;
      string_read_enable[1] <= issue && request_half == 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_word <= request_word;
    end
  end

  assign string_read_word[0] = read_word;
  assign string_read_word[1] = read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      more <= 1'b0;
      rest <= '0;
      next_word <= '0;
      more_offset <= '0;
    end else if (issue) begin
      next_word <= request_word + 9'd4;
      if (more) begin
        more <= rest > 13'd32;
        rest <= rest - 13'd32;
      end else begin
        more <= !first_rest[13] && first_rest != '0;
        rest <= first_rest[12:0];
        more_offset <= request_offset;
      end
    end
  end

  // Offsets of the reads not yet used, in a ring of four
  logic [3:0][2:0] read_offsets;
  logic [1:0] offset_write;
  logic [1:0] offset_read;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_offsets[offset_write] <= request_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_write <= '0;
      offset_read <= '0;
      outstanding <= '0;
      outstanding_half <= '0;
    end else begin
      if (issue) begin
        offset_write <= offset_write + 1'b1;
        outstanding_half <= request_half;
      end
      offset_read <= offset_read + used;
      outstanding <= outstanding + 2'(issue) - used;
    end
  end

  // READ DATA
  // A landed read not yet used is copied into one of two holds before the next read of the half
  // overwrites the staging channel.
  logic read_flight;                                        // requested last cycle
  logic read_landing;                                       // data of a read is at the port
  logic [1:0] landed;                                       // landed and not yet used, holds included
  logic [1:0] held;
  logic [1:0][255:0] hold;
  logic hold_read;
  logic hold_write;
  logic [255:0] channel;
  logic [255:0] current;                                    // oldest read not yet used
  logic [2:0] available;
  logic [1:0] from_hold;
  logic [1:0] held_after;
  logic [1:0] landed_after;
  logic copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_flight <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      read_flight <= |string_read_enable;
      read_landing <= read_flight;
    end
  end

  assign channel = string_read_data[outstanding_half];
  assign current = held != '0 ? hold[hold_read] : channel;
  assign available = 3'(landed) + 3'(read_landing);
  assign from_hold = held < used ? held : used;
  assign held_after = held - from_hold;
  assign landed_after = 2'(available - 3'(used));
  assign copy = read_flight && landed_after > held_after;

  for (genvar h = 0; h < 2; h++) begin : g_hold
    logic hold_clk;
    logic [255:0] data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || (copy && hold_write == 1'(h))),
      .test_mode (test_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      data <= channel;
    end

    assign hold[h] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landed <= '0;
      held <= '0;
      hold_read <= 1'b0;
      hold_write <= 1'b0;
    end else begin
      landed <= landed_after;
      held <= held_after + 2'(copy);
      hold_read <= hold_read ^ from_hold[0];
      hold_write <= hold_write ^ copy;
    end
  end

  // OPEN STRING
  // A string stays open for its further chunks while its bytes run past what its reads so far hold.
  // Its next byte is at the offset in previous.
  logic open;
  logic [12:0] open_rest;                                   // bytes not yet sent
  logic [2:0] open_offset;
  logic [0:0] open_half;
  column_format_t open_format;
  logic open_row_last;
  logic open_packet_end;
  logic open_batch_last;
  logic [127:0] previous;                                   // bytes 16 to 31 of the string's last read

  // ITEM
  // A cycle carries the open string's chunks in lanes 0 and 1, then fields with one starting string
  // at most. When the chunks use a read, the starting string's read must be the one in the channel.
  // A starting string whose rest lies in its first read sends that chunk in the next lane.
  logic open_tail;                                          // the open string's rest is in previous
  logic open_reads;
  logic open_done;
  logic [1:0] chunks;                                       // chunks of the open string
  logic [COUNT_BITS-1:0] room;
  logic [COUNT_BITS-1:0] reach;
  logic [COUNT_BITS-1:0] first_string;
  logic [COUNT_BITS-1:0] second_string;
  logic starts;                                             // the string at first_string starts here
  logic start_chunk;                                        // and sends its chunk right after it
  entry_t starting;
  logic [12:0] starting_rest;
  logic starting_long;
  logic [2:0] first_offset;
  logic build;

  assign open_tail = open_rest <= 13'd16 - 13'(open_offset);
  assign open_reads = open && !open_tail;
  assign first_offset = read_offsets[offset_read + 2'(open_reads)];

  always_comb begin
    logic [COUNT_BITS-1:0] after;
    if (!open) begin
      chunks = 2'd0;
    end else if (open_tail) begin
      chunks = 2'd1;
    end else if (available != '0) begin
      chunks = open_rest > 13'd16 ? 2'd2 : 2'd1;
    end else begin
      chunks = 2'd0;
    end
    open_done = !open || open_tail || (available != '0 && open_rest <= 13'd32);

    room = COUNT_BITS'(LANES) - COUNT_BITS'(chunks);
    reach = room < view_count ? room : view_count;

    first_string = COUNT_BITS'(LANES);
    second_string = COUNT_BITS'(LANES);
    for (int m = LANES - 1; m >= 0; m--) begin
      if (view_bytes[m] && COUNT_BITS'(m) < view_count) begin
        second_string = first_string;
        first_string = COUNT_BITS'(m);
      end
    end
    starting = place(lane_head, head_lane, 0);
    for (int m = 1; m < LANES; m++) begin
      if (first_string == COUNT_BITS'(m)) begin
        starting = place(lane_head, head_lane, m);
      end
    end
    starting_rest = starting.value[12:0] - 13'(STRING_FIRST_BYTES);
    starting_long = starting.value[12:0] > 13'(STRING_FIRST_BYTES);

    starts = open_done && first_string < reach
             && (open_reads ? held == 2'd1 && available >= 3'd2 : available != '0);
    start_chunk = starts && chunks == '0 && starting_long && first_string + 1'b1 < room
                  && starting_rest <= 13'd16 - 13'(first_offset);

    // Fields behind the starting string and its chunk
    after = room - COUNT_BITS'(start_chunk) < view_count ? room - COUNT_BITS'(start_chunk) : view_count;
    if (!open_done) begin
      fields = '0;
    end else if (starts && starting_long && !start_chunk) begin
      fields = first_string + 1'b1;
    end else if (starts) begin
      fields = second_string < after ? second_string : after;
    end else begin
      fields = first_string < reach ? first_string : reach;
    end
  end

  assign build = advance && (chunks != '0 || fields != '0);
  assign used = build ? 2'(open_reads) + 2'(starts) : 2'd0;

  // BYTE WINDOW
  // Without an open string the window serves the chunk of a starting string, from the upper half
  // of its first read. The choice is made on open rather than on the start, which is decided late.
  // A first slot takes bytes 4 to 15 of its read from the read's offset.
  logic [39:0][7:0] window;
  logic [39:0][7:0] moved;
  logic [31:0][7:0] shifted;
  logic [31:0][7:0] start_read;
  logic [11:0][7:0] first_bytes;

  assign window = {current[191:0], open ? previous : current[255:128]};
  assign moved = window >> {open ? open_offset : first_offset, 3'd0};
  assign shifted = moved[31:0];
  assign start_read = open_reads ? channel : current;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      first_bytes[k] = start_read[5'(k + 4) + 5'(first_offset)];
    end
  end

  // BUILD
  slot_t [LANES-1:0] built;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      entry_t entry;
      logic [12:0] length;
      int index;
      logic chunk_here;
      chunk_here = start_chunk && COUNT_BITS'(j) == first_string + 1'b1;
      index = j - int'(chunks) - int'(start_chunk && COUNT_BITS'(j) > first_string + 1'b1);
      entry = place(lane_head, head_lane, index < 0 ? 0 : index);
      length = entry.value[12:0];
      built[j] = '0;
      if (j < int'(chunks)) begin
        built[j].valid = 1'b1;
        built[j].chunk = 1'b1;
        built[j].half = open_half;
        built[j].format = open_format;
        built[j].byte_count = open_rest > 13'(16 * j + 16) ? 5'd16 : 5'(open_rest - 13'(16 * j));
        built[j].data = shifted[16 * (j % 2) +: 16];
        if (open_done && j == int'(chunks) - 1) begin
          built[j].row_last = open_row_last;
          built[j].packet_end = open_packet_end;
          built[j].batch_last = open_batch_last;
        end
      end else if (chunk_here) begin
        built[j].valid = 1'b1;
        built[j].chunk = 1'b1;
        built[j].half = starting.half;
        built[j].format = starting.format;
        built[j].byte_count = 5'(starting_rest);
        built[j].data = shifted[15:0];
        built[j].row_last = starting.row_last;
        built[j].packet_end = starting.packet_end;
        built[j].batch_last = starting.batch_last;
      end else if (j < int'(chunks) + int'(fields) + int'(start_chunk)) begin
        built[j].valid = 1'b1;
        built[j].row_first = entry.row_first;
        built[j].row_length = {19'd0, entry.row_length};
        built[j].columns = entry.columns;
        built[j].half = entry.half;
        built[j].null_value = entry.null_value;
        built[j].format = entry.format;
        if (entry.has_bytes) begin
          built[j].byte_count = length > 13'(STRING_FIRST_BYTES) ? 5'(STRING_FIRST_BYTES) : 5'(length);
          built[j].value_length = length;
          built[j].data = {32'd0, first_bytes};
        end else begin
          built[j].value_length = entry.null_value ? 13'd0
                                : entry.format.kind == TYPE_STRING ? length : {9'd0, entry.fixed_length};
          built[j].data = {64'd0, entry.value};
        end
        if (!entry.has_bytes || length <= 13'(STRING_FIRST_BYTES)) begin
          built[j].row_last = entry.row_last;
          built[j].packet_end = entry.packet_end;
          built[j].batch_last = entry.batch_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      open_rest <= '0;
    end else if (build) begin
      if (starts && starting_long && !start_chunk) begin
        open <= 1'b1;
        open_rest <= starting_rest;
      end else if (open_done) begin
        open <= 1'b0;
      end else begin
        open_rest <= open_rest - 13'd32;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build && starts) begin
      open_offset <= first_offset;
      open_half <= starting.half;
      open_format <= starting.format;
      open_row_last <= starting.row_last;
      open_packet_end <= starting.packet_end;
      open_batch_last <= starting.batch_last;
    end
  end

  logic previous_clk;

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (reset || used != '0),
    .test_mode (test_mode),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= used == 2'd2 ? channel[255:128] : current[255:128];
  end

  // QUEUE POINTERS AND READY
  // Ready promises a free row.
  logic leave_first;
  logic leave_second;
  logic [ROW_BITS:0] rows_next;

  always_comb begin
    leave_first = build && rows_used != '0 && fields >= first_part;
    leave_second = build && second_part != '0 && second_part == row_count[second_row] && fields == view_count;
    rows_next = rows_used + (ROW_BITS+1)'(take) - (ROW_BITS+1)'(leave_first) - (ROW_BITS+1)'(leave_second);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= '0;
    end else if (take) begin
      row_count[tail_row] <= port_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_row <= '0;
      head_lane <= '0;
      tail_row <= '0;
      rows_used <= '0;
      sized_ready <= 1'b0;
    end else begin
      if (take) begin
        tail_row <= next_row(tail_row);
      end
      if (leave_second) begin
        head_row <= next_row(second_row);
        head_lane <= '0;
      end else if (leave_first) begin
        head_row <= second_row;
        head_lane <= LANE_BITS'(fields - first_part);
      end else if (build) begin
        head_lane <= LANE_BITS'(head_lane + fields);
      end
      rows_used <= rows_next;
      sized_ready <= rows_next < (ROW_BITS+1)'(ROWS);
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (reset || build),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic valid;
    logic row_first;
    logic [12:0] row_length;
    logic [4:0] columns;
    logic row_last;
    logic packet_end;
    logic batch_last;
    logic [0:0] half;
    logic chunk;
    logic null_value;
    column_format_t format;
    logic [4:0] byte_count;
    logic [12:0] value_length;
    logic [127:0] data;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (advance) begin
        valid <= build && built[j].valid;
      end
    end

    always_ff @(posedge out_clk) begin
      row_first <= built[j].row_first;
      row_length <= built[j].row_length[12:0];
      columns <= built[j].columns;
      row_last <= built[j].row_last;
      packet_end <= built[j].packet_end;
      batch_last <= built[j].batch_last;
      half <= built[j].half;
      chunk <= built[j].chunk;
      null_value <= built[j].null_value;
      format <= built[j].format;
      byte_count <= built[j].byte_count;
      value_length <= built[j].value_length;
      data <= built[j].data;
    end

    always_comb begin
      slot[j] = '0;
      slot[j].valid = valid;
      slot[j].row_first = row_first;
      slot[j].row_length = {19'd0, row_length};
      slot[j].columns = columns;
      slot[j].row_last = row_last;
      slot[j].packet_end = packet_end;
      slot[j].batch_last = batch_last;
      slot[j].half = half;
      slot[j].chunk = chunk;
      slot[j].null_value = null_value;
      slot[j].format = format;
      slot[j].byte_count = byte_count;
      slot[j].value_length = value_length;
      slot[j].data = data;
    end
  end

  // RELEASE
  // Releases are taken from the output register a cycle after the build, which keeps the item
  // decision out of this path.
  logic built_last;
  logic [1:0] release_next;

  always_comb begin
    release_next = '0;
    for (int j = 0; j < LANES; j++) begin
      if (slot[j].valid && slot[j].batch_last) begin
        release_next[slot[j].half] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      built_last <= 1'b0;
      string_release <= '0;
    end else begin
      built_last <= build;
      string_release <= built_last ? release_next : 2'b00;
    end
  end

  // CHECKS
  logic [INDEX_BITS-1:0] starting_index;

  always_comb begin
    logic [LANE_BITS-1:0] lane;
    lane = head_lane;
    for (int m = 1; m < LANES; m++) begin
      if (first_string == COUNT_BITS'(m)) begin
        lane = rotate(head_lane, m);
      end
    end
    starting_index = INDEX_BITS'((lane >= head_lane ? int'(head_row) : int'(second_row)) * LANES + int'(lane));
  end

  assert property (@(posedge clk) disable iff (reset) rows_used <= (ROW_BITS+1)'(ROWS));
  assert property (@(posedge clk) disable iff (reset) !take || rows_used < (ROW_BITS+1)'(ROWS));
  assert property (@(posedge clk) disable iff (reset) outstanding <= 2'(READS));
  assert property (@(posedge clk) disable iff (reset) held <= 2'd2 && landed <= held + 2'd1);
  assert property (@(posedge clk) disable iff (reset) 3'(used) <= available);
  assert property (@(posedge clk) disable iff (reset) !build || fields <= view_count);
  assert property (@(posedge clk) disable iff (reset) !(build && starts) || !unread[starting_index]);
  assert property (@(posedge clk) disable iff (reset)
                   !take || sized_valid[0] && (sized_valid & (sized_valid + 1'b1)) == '0);

endmodule
