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
  output logic [1:0][3:0]          string_bank_enable,
  output logic [1:0][3:0][6:0]     string_bank_address,
  input  logic [1:0][3:0][63:0]    string_bank_data,
  output logic [1:0]               string_release,
  output slot_t [LANES-1:0]        slot,
  input  logic                     advance
);

  // SIZES
  // A string read lands three cycles after its request, so the queue and the port hold about three
  // cycles of fields ahead of the lanes.
  localparam int ROWS = 8;                                  // queue rows, one input group each
  localparam int DEPTH = ROWS * LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int READS = 3;                                 // string reads requested and not yet used
  localparam int SHORT_BYTES = 8;                           // strings that a word pair always holds
  localparam int HOLDS = READS;                             // landed reads saved from the channel

  typedef struct packed {
    logic [63:0] value;
    logic null_value;
    column_format_t format;
    logic [0:0] half;
    logic row_first;
    logic row_last;
    logic batch_last;
    logic packet_end;
    logic has_bytes;                                        // a string of over SHORT_BYTES bytes
    logic short_string;                                     // a string of 1 to SHORT_BYTES bytes
    logic [3:0] banks;                                      // string banks of a short string's words
    logic long_string;                                      // and more bytes than its first slot takes
    logic more_reads;                                       // and bytes past its first read
    logic [3:0] fixed_length;
    logic [12:0] row_length;
    logic [4:0] columns;
  } entry_t;

  // Reads are aligned to a string's start less four bytes, so that every further chunk starts at
  // the same byte of a read, (start + 4) mod 8.
  function automatic logic [2:0] read_offset_of(input logic [63:0] value);
    return {!value[18], value[17:16]};
  endfunction

  function automatic logic [8:0] first_word(input logic [63:0] value);
    return value[27:19] - 9'(!value[18]);
  endfunction

  // The flags of a string are found at the port, so that no length is compared in the item
  // decision.
  function automatic entry_t entry_of(input sized_field_t sized_field);
    entry_t entry;
    logic [12:0] length;
    logic [12:0] start;
    logic string_bytes;
    logic crosses;
    length = sized_field.field.value[12:0];
    start = sized_field.field.value[28:16];
    entry.value = sized_field.field.value;
    entry.null_value = sized_field.field.null_value;
    entry.format = sized_field.field.format;
    entry.half = sized_field.field.half;
    entry.row_first = sized_field.field.row_first;
    entry.row_last = sized_field.field.row_last;
    entry.batch_last = sized_field.field.batch_last;
    entry.packet_end = sized_field.field.row_last && sized_field.packet_end;
    string_bytes = sized_field.field.format.kind == TYPE_STRING && !sized_field.field.null_value
                   && length != '0;
    entry.short_string = string_bytes && length <= 13'(SHORT_BYTES);
    entry.has_bytes = string_bytes && !entry.short_string;
    crosses = 5'(start[2:0]) + 5'(length[3:0]) > 5'd8;
    entry.banks = entry.short_string ? (4'd1 << start[4:3]) | (crosses ? 4'd1 << 2'(start[4:3] + 2'd1) : 4'd0)
                                     : 4'd0;
    entry.long_string = entry.has_bytes && length > 13'(STRING_FIRST_BYTES);
    entry.more_reads = entry.has_bytes
                       && 14'(length) + 14'(read_offset_of(sized_field.field.value)) > 14'd28;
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

  // FIELD QUEUE
  // Each group taken fills one row, field i in lane i. The head runs on into the next row only from
  // a full row, so the window from the head has no gap.
  entry_t [LANES-1:0] port_entry;
  logic take;
  logic [ROW_BITS-1:0] head_row;
  logic [LANE_BITS-1:0] head_lane;
  logic [ROW_BITS-1:0] tail_row;
  logic [ROW_BITS:0] rows_used;
  logic [ROWS-1:0][LANES-1:0] filled;                       // lanes of each row that hold a field

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      port_entry[i] = entry_of(sized[i]);
    end
  end

  assign take = sized_ready && |sized_valid;

  entry_t stored [LANES][ROWS];
  entry_t linear [DEPTH];                                   // entry r * LANES + i is lane i of row r
  logic [DEPTH-1:0] unread;                                 // strings whose first read is not yet requested
  logic [DEPTH-1:0] unread_clear;
  logic [LANES-1:0] port_unread;
  logic [DEPTH-1:0] short_unread;                           // short strings whose words are not yet requested
  logic [DEPTH-1:0] bytes_ready;                            // no short string, or its bytes have landed
  logic [LANES-1:0] land_valid;
  logic [LANES-1:0][ROW_BITS-1:0] land_row;
  logic [LANES-1:0][63:0] land_bytes;
  logic [LANES-1:0] short_grant;
  logic [LANES-1:0] short_candidate;
  logic word_turn;                                          // word reads may go out, string reads wait
  logic [LANES-1:0] port_short;                            // the grant goes to the port field of the lane
  logic [LANES-1:0] port_sent;                              // the port field's words are requested
  logic [LANES-1:0] port_landed;                            // and held in port_bytes
  logic [LANES-1:0][63:0] port_bytes;
  logic [LANES-1:0] land_at_port;                           // the landing field is still at the port
  entry_t [LANES-1:0] port_written;                         // port field as it enters the queue
  logic [LANES-1:0][ROW_BITS-1:0] short_row;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_store
    for (genvar r = 0; r < ROWS; r++) begin : g_entry
      logic entry_clk;
      logic entry_write;
      logic land_write;
      entry_t entry;

      assign entry_write = take && sized_valid[i] && tail_row == ROW_BITS'(r);
      assign land_write = land_valid[i] && !land_at_port[i] && land_row[i] == ROW_BITS'(r);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (reset || entry_write || land_write),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      // A short string's start and length give way to its bytes once they land.
      always_ff @(posedge entry_clk) begin
        if (land_write && !entry_write) begin
          entry.value <= land_bytes[i];
        end else begin
          entry <= port_written[i];
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          short_unread[r * LANES + i] <= 1'b0;
          bytes_ready[r * LANES + i] <= 1'b1;
        end else if (entry_write) begin
          short_unread[r * LANES + i] <= port_entry[i].short_string && !port_sent[i] && !(port_short[i] && short_grant[i]);
          bytes_ready[r * LANES + i] <= !port_entry[i].short_string || port_landed[i] || land_valid[i] && land_at_port[i];
        end else begin
          if (short_grant[i] && short_pick[i][r]) begin
            short_unread[r * LANES + i] <= 1'b0;
          end
          if (land_write) begin
            bytes_ready[r * LANES + i] <= 1'b1;
          end
        end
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

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else if (take) begin
      filled[tail_row] <= sized_valid;
    end
  end

  // HEAD WINDOW
  // Window place m is lane (head_lane + m) mod LANES, from the head row for lanes at or above
  // head_lane and from the row after it below. The head pointer is kept decoded in registers, with
  // a copy of the lane select for each place and of the row select for each lane, so that the
  // window is two levels of AND-OR from registers and no select drives more than one entry.
  logic [LANES-1:0][LANES-1:0] place_lane;                  // place m reads lane i
  logic [LANES-1:0][ROWS-1:0] lane_row;                     // lane i reads row r
  logic [LANES-1:0] lane_early;                             // lane i is below head_lane
  logic [LANES-1:0] place_wraps;                            // place m lies in the row after the head row
  logic [ROWS-1:0] head_row_hot;
  logic [DEPTH-1:0] behind;                                 // entry index below the head
  logic head_used;                                          // rows_used != 0
  logic second_used;                                        // rows_used >= 2
  entry_t [LANES-1:0] lane_head;
  entry_t [LANES-1:0] view;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] view_valid;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] view_ready;
  logic [LANES-1:0] usable;                                 // valid, with every short string up to it landed
  logic [LANES-1:0] head_lane_hot;                          // copy of place_lane[0] for the readiness prefix
  logic [ROWS-1:0] second_row_hot;
  logic head_full;
  logic second_whole;                                       // the window holds all of the second row

  always_comb begin
    logic [LANES-1:0] second_filled;
    logic ready_so_far;
    for (int r = 0; r < ROWS; r++) begin
      second_row_hot[r] = head_row_hot[r == 0 ? ROWS - 1 : r - 1];
    end
    head_full = 1'b0;
    second_filled = '0;
    for (int r = 0; r < ROWS; r++) begin
      head_full = head_full || head_row_hot[r] && filled[r][LANES-1];
      second_filled = second_filled | (second_row_hot[r] ? filled[r] : '0);
    end
    second_whole = second_used && head_full && lane_early[0] && (second_filled & ~lane_early) == '0;

    // A short string whose bytes land in this cycle is built from the landing bytes.
    for (int i = 0; i < LANES; i++) begin
      logic lane_filled;
      logic lane_landing;
      lane_head[i] = '0;
      lane_filled = 1'b0;
      lane_ready[i] = 1'b0;
      lane_landing = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        lane_head[i] = lane_head[i] | (stored[i][r] & {$bits(entry_t){lane_row[i][r]}});
        lane_filled = lane_filled || lane_row[i][r] && filled[r][i];
        lane_landing = lane_landing || lane_row[i][r] && land_valid[i] && !land_at_port[i] && land_row[i] == ROW_BITS'(r);
        lane_ready[i] = lane_ready[i] || lane_row[i][r] && bytes_ready[r * LANES + i];
      end
      lane_ready[i] = lane_ready[i] || lane_landing;
      if (lane_landing) begin
        lane_head[i].value = land_bytes[i];
      end
      lane_valid[i] = lane_filled && (lane_early[i] ? second_used && head_full : head_used);
    end

    for (int m = 0; m < LANES; m++) begin
      view[m] = '0;
      view_valid[m] = 1'b0;
      view_ready[m] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        view[m] = view[m] | (lane_head[i] & {$bits(entry_t){place_lane[m][i]}});
        view_valid[m] = view_valid[m] || place_lane[m][i] && lane_valid[i];
        view_ready[m] = view_ready[m] || place_lane[m][i] && lane_ready[i];
      end
    end

    // The readiness prefix is formed for every head lane from the lanes and picked by the head lane's
    // decode, which keeps it beside the window selects rather than behind them.
    for (int m = 0; m < LANES; m++) begin
      ready_so_far = 1'b0;
      for (int h = 0; h < LANES; h++) begin
        logic all_ready;
        all_ready = 1'b1;
        for (int k = 0; k <= m; k++) begin
          all_ready = all_ready && lane_ready[(h + k) % LANES];
        end
        ready_so_far = ready_so_far || head_lane_hot[h] && all_ready;
      end
      usable[m] = view_valid[m] && ready_so_far;
    end
  end

  // READ REQUESTS
  // A string takes one read for its first slot and the 16 - offset bytes after it, and one more for
  // every further 32 bytes. Reads go out in stream order and are used in that order. A string at
  // the port is read before its group is taken, which gains a cycle of lead.
  logic [DEPTH-1:0] oldest;                                 // one-hot: the next string to read in the queue
  logic found_queue;
  logic [LANES-1:0] port_pick;                              // one-hot: the next string to read at the port
  logic [LANES-1:0] port_done;                              // port fields whose first read went out
  logic [LANES-1:0] port_issue;
  entry_t queued;

  always_comb begin
    logic [DEPTH-1:0] late;
    logic [DEPTH-1:0] first_late;
    logic [DEPTH-1:0] first_any;
    logic [LANES-1:0] port_wants;
    logic seen_late;
    logic seen_any;

    late = unread & ~behind;
    seen_late = 1'b0;
    seen_any = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      first_late[k] = late[k] && !seen_late;
      first_any[k] = unread[k] && !seen_any;
      seen_late = seen_late || late[k];
      seen_any = seen_any || unread[k];
    end
    found_queue = seen_any;
    oldest = seen_late ? first_late : first_any;

    for (int p = 0; p < LANES; p++) begin
      port_wants[p] = sized_valid[p] && port_entry[p].has_bytes && !port_done[p];
    end
    for (int p = 0; p < LANES; p++) begin
      port_pick[p] = port_wants[p] && (port_wants & LANES'((1 << p) - 1)) == '0;
    end

    queued = '0;
    for (int k = 0; k < DEPTH; k++) begin
      queued = queued | (linear[k] & {$bits(entry_t){oldest[k]}});
    end
  end

  // First read of the next string
  logic [0:0] first_half;
  logic [8:0] first_read_word;
  logic [2:0] first_offset_of;
  logic [12:0] first_length;
  logic first_more;

  always_comb begin
    if (found_queue) begin
      first_half = queued.half;
      first_read_word = first_word(queued.value);
      first_offset_of = read_offset_of(queued.value);
      first_length = queued.value[12:0];
      first_more = queued.more_reads;
    end else begin
      first_half = '0;
      first_read_word = '0;
      first_offset_of = '0;
      first_length = '0;
      first_more = 1'b0;
      for (int p = 0; p < LANES; p++) begin
        first_half = first_half | (port_entry[p].half & port_pick[p]);
        first_read_word = first_read_word | (first_word(port_entry[p].value) & {9{port_pick[p]}});
        first_offset_of = first_offset_of | (read_offset_of(port_entry[p].value) & {3{port_pick[p]}});
        first_length = first_length | (port_entry[p].value[12:0] & {13{port_pick[p]}});
        first_more = first_more || port_entry[p].more_reads && port_pick[p];
      end
    end
  end

  logic more;                                               // further reads remain for the last string
  logic [12:0] rest;                                        // its length less 32 for each further read
  logic [2:0] more_offset;
  logic [1:0] outstanding;                                  // reads requested and not yet used
  logic [0:0] outstanding_half;
  logic [0:0] request_half;
  logic [8:0] request_word;
  logic [2:0] request_offset;
  logic issue;
  logic [1:0] used;                                         // reads used by the builder this cycle
  logic [8:0] read_word;

  // A further read is four words on from the last one.
  assign request_half = more ? outstanding_half : first_half;
  assign request_word = more ? read_word + 9'd4 : first_read_word;
  assign request_offset = more ? more_offset : first_offset_of;

  // Landed reads sit in the staging channel of their half, so a read of the other half waits until
  // every read of this one is used. The half is checked on each port lane before the pick, since
  // the port arrives late.
  always_comb begin
    logic free;
    logic queue_issue;
    free = (outstanding != 2'(READS) || used != '0) && !(word_turn && short_candidate != '0);
    queue_issue = !more && found_queue && free && !(outstanding != '0 && outstanding_half != queued.half);
    for (int p = 0; p < LANES; p++) begin
      port_issue[p] = !more && !found_queue && free && port_pick[p]
                      && !(outstanding != '0 && outstanding_half != port_entry[p].half);
    end
    issue = more && free || queue_issue || port_issue != '0;
    unread_clear = queue_issue ? oldest : '0;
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

  // A first read covers 28 - offset bytes of its string and each further read 32 more.
  always_ff @(posedge clk) begin
    if (reset) begin
      more <= 1'b0;
      rest <= '0;
      more_offset <= '0;
    end else if (issue) begin
      if (more) begin
        more <= 14'(rest) + 14'(more_offset) > 14'd60;
        rest <= rest - 13'd32;
      end else begin
        more <= first_more;
        rest <= first_length;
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

  // The two oldest offsets are copied into registers from the ring as it will stand, because
  // they drive the byte selects of the slot data.
  logic [2:0] next_offset;                                  // offset of the oldest read not yet used
  logic [2:0] later_offset;                                 // and of the read after it
  logic [3:0][2:0] ring_next;
  logic [1:0] read_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ring_next[i] = issue && offset_write == 2'(i) ? request_offset : read_offsets[i];
    end
    read_next = reset ? 2'd0 : offset_read + used;
  end

  always_ff @(posedge clk) begin
    next_offset <= ring_next[read_next];
    later_offset <= ring_next[read_next + 2'd1];
  end

  // SHORT STRING READS
  // A short string reads its one or two words bank by bank, so the strings of several columns are read in
  // one cycle. Each queue lane offers its oldest unread short string, and the offers are granted oldest
  // first while their banks are free and they read the same half as the oldest. Word reads never go out
  // beside a string read.
  logic [LANES-1:0][12:0] short_start;
  logic [LANES-1:0][3:0] short_banks;
  logic [LANES-1:0][0:0] short_half;
  logic [0:0] grant_half;
  logic [3:0][6:0] bank_address_next;
  logic [3:0] bank_enable_next;
  logic [LANES-1:0][ROW_BITS:0] short_age;                  // queue rows from the head, ROWS at the port
  logic [LANES-1:0][ROWS-1:0] short_pick;
  logic [ROWS-1:0] head_onward;                             // rows from the head row to the end of the ring
  logic [LANES-1:0][LANES-1:0] rank_lane;                   // place p of the grant order holds lane i

  // A field is read while it waits at the port, which gains lead while the queue is full. Its bytes
  // land in the port register until it is taken.
  // The oldest unread string of a lane is the first from the head row to the end of the ring, or else
  // the first from row 0, found as a one-hot pick.
  always_comb begin
    logic [LANES-1:0] queued_short;
    for (int i = 0; i < LANES; i++) begin
      logic [ROWS-1:0] lane_unread;
      logic [ROWS-1:0] source;
      logic seen;
      for (int r = 0; r < ROWS; r++) begin
        lane_unread[r] = short_unread[r * LANES + i];
      end
      source = (|(lane_unread & head_onward)) ? lane_unread & head_onward : lane_unread;
      seen = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        short_pick[i][r] = source[r] && !seen;
        seen = seen || source[r];
      end
      queued_short[i] = |lane_unread;

      short_row[i] = queued_short[i] ? '0 : tail_row;
      short_start[i] = '0;
      short_banks[i] = '0;
      short_half[i] = '0;
      for (int r = 0; r < ROWS; r++) begin
        short_row[i] = short_row[i] | (ROW_BITS'(r) & {ROW_BITS{short_pick[i][r]}});
        short_start[i] = short_start[i] | (stored[i][r].value[28:16] & {13{short_pick[i][r]}});
        short_banks[i] = short_banks[i] | (stored[i][r].banks & {4{short_pick[i][r]}});
        short_half[i] = short_half[i] | (stored[i][r].half & short_pick[i][r]);
      end
      short_age[i] = queued_short[i] ? {1'b0, ROW_BITS'(short_row[i] - head_row)} : (ROW_BITS+1)'(ROWS);

      port_short[i] = !queued_short[i];
      short_candidate[i] = queued_short[i] || sized_valid[i] && port_entry[i].short_string && !port_sent[i];
      if (!queued_short[i]) begin
        short_start[i] = port_entry[i].value[28:16];
        short_banks[i] = port_entry[i].banks;
        short_half[i] = port_entry[i].half;
      end
    end
  end

  // The grant order is taken from the offers' ages in the cycle before, the oldest first and lane order
  // between equals. A stale order only decides which offer waits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      int rank;
      rank = 0;
      for (int j = 0; j < LANES; j++) begin
        if (j != i && (short_age[j] < short_age[i] || short_age[j] == short_age[i] && j < i)) begin
          rank = rank + 1;
        end
      end
      for (int p = 0; p < LANES; p++) begin
        rank_lane[p][i] <= reset ? (p == i) : (rank == p);
      end
    end
  end

  always_comb begin
    logic [3:0] busy;
    logic [LANES-1:0] place_candidate;
    logic [LANES-1:0][3:0] place_banks;
    logic [LANES-1:0][0:0] place_half;
    logic [LANES-1:0] place_grant;
    for (int p = 0; p < LANES; p++) begin
      place_candidate[p] = |(rank_lane[p] & short_candidate);
      place_banks[p] = '0;
      place_half[p] = '0;
      for (int i = 0; i < LANES; i++) begin
        place_banks[p] = place_banks[p] | (short_banks[i] & {4{rank_lane[p][i]}});
        place_half[p] = place_half[p] | (short_half[i] & rank_lane[p][i]);
      end
    end
    grant_half = '0;
    for (int p = LANES - 1; p >= 0; p--) begin
      if (place_candidate[p]) begin
        grant_half = place_half[p];
      end
    end
    busy = '0;
    for (int p = 0; p < LANES; p++) begin
      place_grant[p] = word_turn && place_candidate[p] && place_half[p] == grant_half && (place_banks[p] & busy) == '0;
      if (place_grant[p]) begin
        busy = busy | place_banks[p];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      short_grant[i] = 1'b0;
      for (int p = 0; p < LANES; p++) begin
        short_grant[i] = short_grant[i] | (place_grant[p] & rank_lane[p][i]);
      end
    end
    bank_enable_next = '0;
    bank_address_next = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [8:0] word;
      word = short_start[i][11:3];
      for (int b = 0; b < 4; b++) begin
        logic [6:0] address;
        address = 2'(b) == word[1:0] ? word[8:2] : 7'(word[8:2] + 7'(word[1:0] == 2'd3));
        bank_address_next[b] = bank_address_next[b] | (address & {7{short_grant[i] && short_banks[i][b]}});
      end
    end
    bank_enable_next = busy;
  end

  // String and word reads take turns from a register, so that neither waits on the other's pick. Word
  // reads keep the turn while short strings wait, except that a waiting string read takes every
  // other cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_turn <= 1'b0;
    end else begin
      word_turn <= (|(short_candidate & ~short_grant) || take) && !(word_turn && (more || found_queue || |port_pick));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      string_bank_enable <= '0;
    end else begin
      string_bank_enable[0] <= grant_half == 1'b0 ? bank_enable_next : 4'd0;
      string_bank_enable[1] <= grant_half == 1'b1 ? bank_enable_next : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    string_bank_address[0] <= bank_address_next;
    string_bank_address[1] <= bank_address_next;
  end

  // Landing: the words are in the channels three cycles after the grant, as for a string read.
  logic [2:0][LANES-1:0] flight_valid;
  logic [2:0][LANES-1:0][ROW_BITS-1:0] flight_row;
  logic [2:0][LANES-1:0][4:0] flight_start;                // bank and byte of the first byte
  logic [2:0][0:0] flight_half;
  logic [2:0][LANES-1:0] flight_port;                      // the field has not been taken since the grant
  logic [1:0] short_flight;                                 // word reads of each half enabled last cycle

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
      short_flight <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], short_grant};
      flight_port <= {flight_port[1:0] & {2{~{LANES{take}}}}, short_grant & port_short & ~{LANES{take}}};
      for (int h = 0; h < 2; h++) begin
        short_flight[h] <= |string_bank_enable[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_row <= {flight_row[1:0], short_row};
    flight_half <= {flight_half[1:0], grant_half};
    for (int i = 0; i < LANES; i++) begin
      flight_start[0][i] <= short_start[i][4:0];
    end
    flight_start[2:1] <= flight_start[1:0];
  end

  // At most one granted string starts in each bank, so the bytes are aligned once for each bank and
  // each lane picks the bank of its first word.
  always_comb begin
    logic [3:0][63:0] words;
    logic [3:0][63:0] aligned;
    words = string_bank_data[flight_half[2]];
    for (int b = 0; b < 4; b++) begin
      logic [2:0] offset;
      offset = '0;
      for (int i = 0; i < LANES; i++) begin
        offset = offset | (flight_start[2][i][2:0] & {3{flight_valid[2][i] && flight_start[2][i][4:3] == 2'(b)}});
      end
      aligned[b] = 64'({words[(b + 1) % 4], words[b]} >> {offset, 3'd0});
    end
    for (int i = 0; i < LANES; i++) begin
      land_bytes[i] = aligned[flight_start[2][i][4:3]];
    end
    land_valid = flight_valid[2];
    land_row = flight_row[2];
    land_at_port = flight_port[2];
  end

  always_ff @(posedge clk) begin
    if (reset || take) begin
      port_sent <= '0;
      port_landed <= '0;
    end else begin
      port_sent <= port_sent | (short_grant & port_short);
      port_landed <= port_landed | (land_valid & land_at_port);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_port_bytes
    logic port_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || land_valid[i] && land_at_port[i]),
      .test_mode (test_mode),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_bytes[i] <= land_bytes[i];
    end

    always_comb begin
      port_written[i] = port_entry[i];
      if (port_landed[i]) begin
        port_written[i].value = port_bytes[i];
      end else if (land_valid[i] && land_at_port[i]) begin
        port_written[i].value = land_bytes[i];
      end
    end
  end

  // READ DATA
  // A landed read not yet used is copied into a hold before the next string or word read of the
  // half overwrites the staging channel. Every read in flight can be held, so word reads never wait.
  logic read_flight;                                        // requested last cycle
  logic read_landing;                                       // data of a read is at the port
  logic [1:0] landed;                                       // landed and not yet used, holds included
  logic [1:0] held;
  logic [HOLDS-1:0][255:0] hold;
  logic [HOLDS-1:0] hold_read;                              // one-hot
  logic [HOLDS-1:0] hold_write;                             // one-hot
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

  // The channel select is kept in four copies of outstanding_half, one for each quarter of the
  // channel, so that no single flop drives all 256 selects. Synthesis must keep the copies apart.
  logic [3:0] channel_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_half <= '0;
    end else if (issue) begin
      channel_half <= {4{request_half}};
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      channel[64 * q +: 64] = string_read_data[channel_half[q]][64 * q +: 64];
    end
  end

  always_comb begin
    logic [255:0] oldest_hold;
    oldest_hold = '0;
    for (int h = 0; h < HOLDS; h++) begin
      oldest_hold = oldest_hold | (hold[h] & {256{hold_read[h]}});
    end
    current = held != '0 ? oldest_hold : channel;
  end

  assign available = 3'(landed) + 3'(read_landing);
  assign from_hold = held < used ? held : used;
  assign held_after = held - from_hold;
  assign landed_after = 2'(available - 3'(used));
  assign copy = (read_flight || short_flight[outstanding_half]) && landed_after > held_after;

  for (genvar h = 0; h < HOLDS; h++) begin : g_hold
    logic hold_clk;
    logic [255:0] data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || (copy && hold_write[h])),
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
      hold_read <= HOLDS'(1);
      hold_write <= HOLDS'(1);
    end else begin
      landed <= landed_after;
      held <= held_after + 2'(copy);
      if (from_hold != '0) begin
        hold_read <= {hold_read[HOLDS-2:0], hold_read[HOLDS-1]};
      end
      if (copy) begin
        hold_write <= {hold_write[HOLDS-2:0], hold_write[HOLDS-1]};
      end
    end
  end

  // OPEN STRING
  // A string stays open for its further chunks while its bytes run past what its reads so far hold.
  // Its next byte is at the offset in previous.
  logic open;
  logic [12:0] open_rest;                                   // bytes not yet sent
  logic open_tail;                                          // the rest is in previous
  logic open_long;                                          // over 16 bytes rest
  logic open_short;                                         // at most 32 bytes rest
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
  // A starting string whose rest lies in its first read sends that chunk in the next lane. The
  // decision is made on masks over the window places: taken[m] is set for each place that leaves
  // this cycle, so it is a prefix of the valid places.
  logic open_reads;
  logic open_done;
  logic [1:0] chunks;                                       // chunks of the open string
  logic [LANES-1:0] in_room;                                // place m fits behind the chunks
  logic [LANES-1:0] string_at;                              // valid place with string bytes
  logic [LANES-1:0] string_before;                          // a string at a place below m
  logic [LANES-1:0] string_upto;                            // a string at a place up to m
  logic [LANES-1:0] first_string;                           // one-hot place of the first string
  logic starts;                                             // the first string starts here
  logic start_chunk;                                        // and sends its chunk right after it
  logic starting_long;
  logic [LANES-1:0] taken;
  logic [LANES:0] fields_hot;                               // one-hot count of places taken
  entry_t starting;
  logic [2:0] first_offset;
  logic build;

  // A string that starts behind an open one takes the read after the oldest.
  assign open_reads = open && !open_tail;
  assign first_offset = open_reads ? later_offset : next_offset;

  always_comb begin
    logic [LANES-1:0] string_twice;                         // two strings at places up to m
    logic [LANES-1:0] after;
    logic seen_one;
    logic seen_two;
    logic ready_read;
    logic reach_string;
    logic chunk_fits;

    if (!open) begin
      chunks = 2'd0;
    end else if (open_tail) begin
      chunks = 2'd1;
    end else if (available != '0) begin
      chunks = open_long ? 2'd2 : 2'd1;
    end else begin
      chunks = 2'd0;
    end
    open_done = !open || open_tail || (available != '0 && open_short);
    ready_read = open_reads ? held == 2'd1 && available >= 3'd2 : available != '0;

    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int m = 0; m < LANES; m++) begin
      in_room[m] = m + int'(chunks) < LANES;
      string_at[m] = usable[m] && view[m].has_bytes;
      string_before[m] = seen_one;
      first_string[m] = string_at[m] && !seen_one;
      seen_two = seen_two || seen_one && string_at[m];
      seen_one = seen_one || string_at[m];
      string_upto[m] = seen_one;
      string_twice[m] = seen_two;
    end

    reach_string = 1'b0;
    starting_long = 1'b0;
    chunk_fits = 1'b0;
    for (int m = 0; m < LANES; m++) begin
      reach_string = reach_string || first_string[m] && in_room[m];
      starting_long = starting_long || first_string[m] && view[m].long_string;
      if (m < LANES - 1) begin
        chunk_fits = chunk_fits || first_string[m] && view[m].long_string && !view[m].more_reads;
      end
    end
    starts = open_done && reach_string && ready_read;
    start_chunk = starts && chunks == '0 && chunk_fits;

    // A string that stays open is the last place taken. Otherwise the places run up to the
    // second string when the first one starts, or up to the first string, and never past the room.
    for (int m = 0; m < LANES; m++) begin
      after[m] = usable[m] && (start_chunk ? m < LANES - 1 : in_room[m]);
      if (!open_done) begin
        taken[m] = 1'b0;
      end else if (starts && starting_long && !start_chunk) begin
        taken[m] = !string_before[m];
      end else if (starts) begin
        taken[m] = !string_twice[m] && after[m];
      end else begin
        taken[m] = !string_upto[m] && usable[m] && in_room[m];
      end
    end

    fields_hot[0] = !taken[0];
    for (int f = 1; f < LANES; f++) begin
      fields_hot[f] = taken[f-1] && !taken[f];
    end
    fields_hot[LANES] = taken[LANES-1];

    starting = '0;
    for (int m = 0; m < LANES; m++) begin
      starting = starting | (view[m] & {$bits(entry_t){first_string[m]}});
    end
  end

  // A cycle that uses a read always builds a chunk or a field, so the use is counted on advance
  // instead of on build, which comes later.
  assign build = advance && (chunks != '0 || taken[0]);
  assign used = advance ? 2'(open_reads && available != '0) + 2'(starts) : 2'd0;

  // BYTE WINDOW
  // Without an open string the window serves the chunk of a starting string, from the upper half
  // of its first read. The choice is made on open rather than on the start, which is decided late.
  // Without an open string no read is open either, so the shift takes the oldest offset directly.
  // A first slot takes bytes 4 to 15 of its read from the read's offset. Both candidates for it
  // are shifted before open_reads picks one, since open_reads drives the whole byte select.
  logic [39:0][7:0] window;
  logic [39:0][7:0] moved;
  logic [31:0][7:0] shifted;
  logic [31:0][7:0] channel_bytes;
  logic [31:0][7:0] current_bytes;
  logic [11:0][7:0] behind_open_bytes;                      // first read after the open string's reads
  logic [11:0][7:0] alone_bytes;                            // first read with no read open
  logic [11:0][7:0] first_bytes;

  assign window = {current[191:0], open ? previous : current[255:128]};
  assign moved = window >> {open ? open_offset : next_offset, 3'd0};
  assign shifted = moved[31:0];
  assign channel_bytes = channel;
  assign current_bytes = current;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      behind_open_bytes[k] = channel_bytes[5'(k + 4) + 5'(later_offset)];
      alone_bytes[k] = current_bytes[5'(k + 4) + 5'(next_offset)];
    end
  end

  assign first_bytes = open_reads ? behind_open_bytes : alone_bytes;

  // BUILD
  // Every slot that a lane can take is formed ahead of the decision: the field at each place, the
  // chunk of a string starting at the place before the lane, and the open string's chunks. The
  // late masks then pick one of them, or none, for each lane.
  slot_t [LANES-1:0] field_slot;
  slot_t [LANES-1:0] field_back;                            // field of the place before lane j
  slot_t [LANES-1:0] chunk_back;                            // chunk of a string at the place before lane j
  slot_t [1:0] open_slot;
  slot_t [LANES-1:0] field_after;                           // field of the place after the open chunks
  slot_t [LANES-1:0] built;

  always_comb begin
    field_back = '0;
    chunk_back = '0;
    for (int m = 0; m < LANES; m++) begin
      entry_t entry;
      logic [12:0] length;
      entry = view[m];
      length = entry.value[12:0];
      field_slot[m] = '0;
      field_slot[m].valid = 1'b1;
      field_slot[m].row_first = entry.row_first;
      field_slot[m].row_length = {19'd0, entry.row_length};
      field_slot[m].columns = entry.columns;
      field_slot[m].half = entry.half;
      field_slot[m].null_value = entry.null_value;
      field_slot[m].format = entry.format;
      if (entry.has_bytes) begin
        field_slot[m].byte_count = entry.long_string ? 5'(STRING_FIRST_BYTES) : 5'(length);
        field_slot[m].value_length = length;
        field_slot[m].data = {32'd0, first_bytes};
      end else begin
        field_slot[m].value_length = entry.null_value ? 13'd0
                                   : entry.format.kind == TYPE_STRING && !entry.short_string ? length
                                   : {9'd0, entry.fixed_length};
        field_slot[m].byte_count = entry.short_string ? 5'(entry.fixed_length) : 5'd0;
        field_slot[m].data = {64'd0, entry.value};
      end
      if (!entry.long_string) begin
        field_slot[m].row_last = entry.row_last;
        field_slot[m].packet_end = entry.packet_end;
        field_slot[m].batch_last = entry.batch_last;
      end

      if (m + 1 < LANES) begin
        field_back[m + 1] = field_slot[m];
        chunk_back[m + 1].valid = 1'b1;
        chunk_back[m + 1].chunk = 1'b1;
        chunk_back[m + 1].half = entry.half;
        chunk_back[m + 1].format = entry.format;
        chunk_back[m + 1].byte_count = 5'(length - 13'(STRING_FIRST_BYTES));
        chunk_back[m + 1].data = shifted[15:0];
        chunk_back[m + 1].row_last = entry.row_last;
        chunk_back[m + 1].packet_end = entry.packet_end;
        chunk_back[m + 1].batch_last = entry.batch_last;
      end
    end

    for (int j = 0; j < 2; j++) begin
      open_slot[j] = '0;
      open_slot[j].valid = 1'b1;
      open_slot[j].chunk = 1'b1;
      open_slot[j].half = open_half;
      open_slot[j].format = open_format;
      open_slot[j].byte_count = (j == 0 ? open_long : !open_short) ? 5'd16 : 5'(open_rest - 13'(16 * j));
      open_slot[j].data = shifted[16 * j +: 16];
      if (open_done && j == int'(chunks) - 1) begin
        open_slot[j].row_last = open_row_last;
        open_slot[j].packet_end = open_packet_end;
        open_slot[j].batch_last = open_batch_last;
      end
    end

    field_after = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int c = 0; c <= 2 && c <= j; c++) begin
        if (int'(chunks) == c) begin
          field_after[j] = field_slot[j - c];
        end
      end
    end
  end

  // Lane j takes an open chunk below the chunk count, the starting string's chunk right after the
  // string, the field one place back behind that chunk, and otherwise the field after the chunks.
  always_comb begin
    logic [LANES-1:0] first_back;
    logic [LANES-1:0] before_back;
    logic [LANES-1:0] upto_back;
    logic [LANES-1:0] taken_back;
    logic [LANES-1:0] taken_after;
    first_back = first_string << 1;
    before_back = string_before << 1;
    upto_back = string_upto << 1;
    taken_back = taken << 1;
    taken_after = taken << chunks;
    for (int j = 0; j < LANES; j++) begin
      logic take_open;
      logic take_chunk;
      logic take_back;
      logic take_field;
      take_open = j < int'(chunks);
      take_chunk = start_chunk && first_back[j];
      take_back = start_chunk && before_back[j] && taken_back[j];
      take_field = !(start_chunk && upto_back[j]) && taken_after[j];
      built[j] = (take_open ? open_slot[j % 2] : '0)
               | (take_chunk ? chunk_back[j] : '0)
               | (take_back ? field_back[j] : '0)
               | (take_field ? field_after[j] : '0);
    end
  end

  // The compares of the rest are made a cycle ahead and kept in flags. A string that opens has
  // its rest in its first read exactly when it needs no further read. The rest after the first
  // slot is formed at every place, ahead of the pick of the first string.
  logic [LANES-1:0] view_over_28;
  logic [LANES-1:0] view_over_44;
  logic [LANES-1:0][12:0] view_rest;
  logic starting_over_28;
  logic starting_over_44;
  logic [12:0] starting_rest;

  always_comb begin
    starting_over_28 = 1'b0;
    starting_over_44 = 1'b0;
    starting_rest = '0;
    for (int m = 0; m < LANES; m++) begin
      view_over_28[m] = view[m].value[12:0] > 13'd28;
      view_over_44[m] = view[m].value[12:0] > 13'd44;
      view_rest[m] = view[m].value[12:0] - 13'(STRING_FIRST_BYTES);
      starting_over_28 = starting_over_28 || first_string[m] && view_over_28[m];
      starting_over_44 = starting_over_44 || first_string[m] && view_over_44[m];
      starting_rest = starting_rest | (view_rest[m] & {13{first_string[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      open_rest <= '0;
      open_tail <= 1'b0;
      open_long <= 1'b0;
      open_short <= 1'b0;
    end else if (build) begin
      if (starts && starting_long && !start_chunk) begin
        open <= 1'b1;
        open_rest <= starting_rest;
        open_tail <= !starting.more_reads;
        open_long <= starting_over_28;
        open_short <= !starting_over_44;
      end else if (open_done) begin
        open <= 1'b0;
      end else begin
        open_rest <= open_rest - 13'd32;
        open_tail <= open_rest <= 13'd48 - 13'(open_offset);
        open_long <= open_rest > 13'd48;
        open_short <= open_rest <= 13'd64;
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
  // Ready promises a free row. The head row is left when every valid place of it is taken, and
  // the row after it as well when the window holds all of that row and every place is taken.
  logic leave_first;
  logic leave_second;
  logic [ROW_BITS-1:0] next_head_row;
  logic [LANE_BITS-1:0] next_head_lane;
  logic [ROW_BITS:0] rows_next;

  always_comb begin
    logic first_taken;
    logic all_taken;
    logic [LANE_BITS-1:0] moved_lane;
    first_taken = 1'b1;
    all_taken = 1'b1;
    for (int m = 0; m < LANES; m++) begin
      if (view_valid[m] && !taken[m]) begin
        all_taken = 1'b0;
        if (!place_wraps[m]) begin
          first_taken = 1'b0;
        end
      end
    end
    leave_first = build && head_used && first_taken;
    leave_second = build && second_whole && all_taken;

    moved_lane = '0;
    for (int f = 0; f <= LANES; f++) begin
      moved_lane = moved_lane | (fields_hot[f] ? rotate(head_lane, f) : '0);
    end
    next_head_row = head_row;
    next_head_lane = head_lane;
    if (leave_second) begin
      next_head_row = next_row(next_row(head_row));
      next_head_lane = '0;
    end else if (leave_first) begin
      next_head_row = next_row(head_row);
      next_head_lane = head_full ? moved_lane : '0;
    end else if (build) begin
      next_head_lane = moved_lane;
    end
    rows_next = rows_used + (ROW_BITS+1)'(take) - (ROW_BITS+1)'(leave_first) - (ROW_BITS+1)'(leave_second);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_row <= '0;
      head_lane <= '0;
      tail_row <= '0;
      rows_used <= '0;
      sized_ready <= 1'b0;
      head_used <= 1'b0;
      second_used <= 1'b0;
    end else begin
      if (take) begin
        tail_row <= next_row(tail_row);
      end
      head_row <= next_head_row;
      head_lane <= next_head_lane;
      rows_used <= rows_next;
      sized_ready <= rows_next < (ROW_BITS+1)'(ROWS);
      head_used <= rows_next != '0;
      second_used <= rows_next >= (ROW_BITS+1)'(2);
    end
  end

  // Pointer decodes
  always_ff @(posedge clk) begin
    if (reset) begin
      head_row_hot <= ROWS'(1);
      head_onward <= '1;
      for (int m = 0; m < LANES; m++) begin
        place_lane[m] <= LANES'(1) << m;
        place_wraps[m] <= 1'b0;
      end
      head_lane_hot <= LANES'(1);
      for (int i = 0; i < LANES; i++) begin
        lane_row[i] <= ROWS'(1);
      end
      lane_early <= '0;
      behind <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        head_row_hot[r] <= next_head_row == ROW_BITS'(r);
        head_onward[r] <= ROW_BITS'(r) >= next_head_row;
      end
      for (int i = 0; i < LANES; i++) begin
        head_lane_hot[i] <= next_head_lane == LANE_BITS'(i);
      end
      for (int m = 0; m < LANES; m++) begin
        for (int i = 0; i < LANES; i++) begin
          place_lane[m][i] <= rotate(next_head_lane, m) == LANE_BITS'(i);
        end
        place_wraps[m] <= int'(next_head_lane) + m >= LANES;
      end
      for (int i = 0; i < LANES; i++) begin
        lane_early[i] <= LANE_BITS'(i) < next_head_lane;
        for (int r = 0; r < ROWS; r++) begin
          lane_row[i][r] <= (LANE_BITS'(i) < next_head_lane ? next_row(next_head_row) : next_head_row) == ROW_BITS'(r);
        end
      end
      for (int k = 0; k < DEPTH; k++) begin
        behind[k] <= k < int'(next_head_row) * LANES + int'(next_head_lane);
      end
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
  logic starting_unread;

  always_comb begin
    starting_unread = 1'b0;
    for (int m = 0; m < LANES; m++) begin
      for (int i = 0; i < LANES; i++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (first_string[m] && place_lane[m][i] && lane_row[i][r] && unread[r * LANES + i]) begin
            starting_unread = 1'b1;
          end
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) rows_used <= (ROW_BITS+1)'(ROWS));
  assert property (@(posedge clk) disable iff (reset) !take || rows_used < (ROW_BITS+1)'(ROWS));
  assert property (@(posedge clk) disable iff (reset) rows_used != '0 || head_lane == '0);
  assert property (@(posedge clk) disable iff (reset) outstanding <= 2'(READS));
  assert property (@(posedge clk) disable iff (reset) channel_half == {4{outstanding_half}});
  assert property (@(posedge clk) disable iff (reset)
                   (outstanding == '0 || next_offset == read_offsets[offset_read])
                   && (outstanding < 2'd2 || later_offset == read_offsets[offset_read + 2'd1]));
  assert property (@(posedge clk) disable iff (reset) 3'(landed) <= 3'(held) + 3'd1);
  // Two reads are used in one cycle only when the second is still in the channel.
  assert property (@(posedge clk) disable iff (reset) from_hold <= 2'd1);
  assert property (@(posedge clk) disable iff (reset) 3'(used) <= available);
  assert property (@(posedge clk) disable iff (reset) used == (build ? 2'(open_reads) + 2'(starts) : 2'd0));
  assert property (@(posedge clk) disable iff (reset)
                   !open || open_tail == (open_rest <= 13'd16 - 13'(open_offset)) && open_long == (open_rest > 13'd16)
                            && open_short == (open_rest <= 13'd32));
  assert property (@(posedge clk) disable iff (reset) (taken & ~view_valid) == '0);
  assert property (@(posedge clk) disable iff (reset) !(build && starts) || !starting_unread);
  assert property (@(posedge clk) disable iff (reset)
                   head_row_hot == ROWS'(1) << head_row && place_lane[0] == LANES'(1) << head_lane);
  assert property (@(posedge clk) disable iff (reset)
                   !(build && starts) || first_offset == read_offset_of(starting.value));
  assert property (@(posedge clk) disable iff (reset)
                   !take || sized_valid[0] && (sized_valid & (sized_valid + 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset) (short_unread & ~bytes_ready) == short_unread);
  assert property (@(posedge clk) disable iff (reset) !(issue && |short_grant));
  assert property (@(posedge clk) disable iff (reset) !(|string_read_enable && |string_bank_enable));

  // GRANT ORDER
  // Lane j is ahead of lane i in the order registered from these ages.
  function automatic logic ahead(logic [LANES-1:0][ROW_BITS:0] age, int j, int i);
    return age[j] < age[i] || age[j] == age[i] && j < i;
  endfunction

  function automatic logic [LANES-1:0] grant_faults(logic [LANES-1:0][ROW_BITS:0] age, logic turn,
                                                    logic [LANES-1:0] candidate, logic [LANES-1:0][3:0] banks,
                                                    logic [LANES-1:0][0:0] half, logic [LANES-1:0] grant);
    logic [0:0] first_half;
    logic [LANES-1:0] faults;
    first_half = '0;
    for (int i = 0; i < LANES; i++) begin
      logic first;
      first = candidate[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i && candidate[j] && ahead(age, j, i)) begin
          first = 1'b0;
        end
      end
      if (first) begin
        first_half = half[i];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j != i && grant[j] && ahead(age, j, i) && (banks[j] & banks[i]) != '0) begin
          blocked = 1'b1;
        end
      end
      faults[i] = grant[i] != (turn && candidate[i] && half[i] == first_half && !blocked);
    end
    return faults;
  endfunction

  // In a turn of short strings, an offer is granted exactly when its half is that of the first offer and
  // no offer granted ahead of it wants one of its banks. The offers are ranked by their ages in the cycle
  // before, oldest first and lane order between equals.
  grant_by_age: assert property (@(posedge clk) disable iff (reset)
                                 $past(reset) || grant_faults($past(short_age), word_turn, short_candidate,
                                                              short_banks, short_half, short_grant) == '0)
    else $error("dispatch grant_by_age: grants %b of offers %b break the age order",
                $sampled(short_grant), $sampled(short_candidate));

  // RELEASES
  function automatic int batch_ends(slot_t [LANES-1:0] slots, logic half);
    int count;
    count = 0;
    for (int j = 0; j < LANES; j++) begin
      count = count + int'(slots[j].valid && slots[j].batch_last && slots[j].half == half);
    end
    return count;
  endfunction

  // A half has one release bit, so a build must end at most one batch of each half.
  one_end_a_half: assert property (@(posedge clk) disable iff (reset)
                                   !build || batch_ends(built, 1'b0) <= 1 && batch_ends(built, 1'b1) <= 1)
    else $error("dispatch one_end_a_half: a build ends two batches of one half");

endmodule
