// Length stage: wire lengths, row lengths, the row queue and the packet close decisions.
module length
  import row_encoder_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  field_t [LANES-1:0]       field,
  input  logic [LANES-1:0]         field_valid,
  output logic                     field_ready,
  output sized_field_t [LANES-1:0] sized,
  output logic [LANES-1:0]         sized_valid,
  input  logic                     sized_ready
);

  // SIZES
  // Entry n and row record n lie in bank n mod BANKS. BANKS is LANES rounded up to a power of two,
  // so pointers wrap freely for any LANES. The queue holds a whole row and the last field of the
  // row before, which waits for its close decision, plus the groups that arrive meanwhile.
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BANKS = 1 << LANE_BITS;
  localparam int NEEDED = COLUMNS + 1 + 3 * LANES;
  localparam int BANK_DEPTH = 1 << $clog2((NEEDED + BANKS - 1) / BANKS);
  localparam int DEPTH = BANKS * BANK_DEPTH;
  localparam int ADDRESS_BITS = $clog2(BANK_DEPTH);
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int ROW_BANK_DEPTH = 1 << $clog2(((4 * LANES > 16 ? 4 * LANES : 16) + BANKS - 1) / BANKS);
  localparam int ROWS = BANKS * ROW_BANK_DEPTH;             // row records
  localparam int ROW_ADDRESS_BITS = $clog2(ROW_BANK_DEPTH);
  localparam int ROW_BITS = $clog2(ROWS) + 1;
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int SUM_BITS = 16;                             // byte sums, compared as signed
  localparam int GRACE = 64;                                // cycles a batch's last row waits for the next batch
  localparam int GRACE_BITS = $clog2(GRACE);

  localparam logic [8:0][31:0] POWERS = {
    32'd1000000000, 32'd100000000, 32'd10000000, 32'd1000000, 32'd100000,
    32'd10000, 32'd1000, 32'd100, 32'd10
  };

  typedef struct packed {
    logic [63:0] value;
    logic null_value;
    column_format_t format;
    logic [0:0] half;
    logic row_first;
    logic row_last;
    logic batch_last;
    logic [3:0] fixed_length;                               // wire bytes of a fixed-width value
  } entry_t;

  typedef struct packed {
    logic [12:0] row_length;
    logic [4:0] columns;
  } row_record_t;

  // Binary value bytes on the wire
  function automatic logic [3:0] binary_width(input logic [2:0] kind);
    case (kind)
      TYPE_INT8: binary_width = 4'd2;
      TYPE_INT16: binary_width = 4'd2;
      TYPE_INT32: binary_width = 4'd4;
      TYPE_FLOAT32: binary_width = 4'd4;
      default: binary_width = 4'd8;
    endcase
  endfunction

  // Decimal text bytes of a signed number of WIDTH bits, sign included. The number is compared
  // as it stands, with 10^k when positive and with -10^k when negative, and the digit count is
  // read from the top edge of the compares rather than summed.
  function automatic logic [3:0] decimal_width(input logic [31:0] number, input int width);
    logic negative;
    logic [8:0] above;
    logic [3:0] count;
    longint limit;
    negative = number[width-1];
    for (int k = 0; k < 9; k++) begin
      limit = longint'(POWERS[k]);
      if (limit > (64'sd1 <<< (width - 1))) begin
        above[k] = 1'b0;
      end else if (negative) begin
        above[k] = 33'(number) <= 33'((64'sd1 <<< width) - limit);
      end else begin
        above[k] = 33'(number) >= 33'(limit);
      end
    end
    count[0] = above[0] && !above[1] || above[2] && !above[3] || above[4] && !above[5]
               || above[6] && !above[7] || above[8];
    count[1] = above[1] && !above[3] || above[5] && !above[7];
    count[2] = above[3] && !above[7];
    count[3] = above[7];
    return count + (negative ? 4'd2 : 4'd1);
  endfunction

  // The three widths are found side by side and the type picks one at the end.
  function automatic logic [3:0] text_width(input logic [2:0] kind, input logic [63:0] value);
    case (kind)
      TYPE_INT8: text_width = decimal_width({24'd0, value[7:0]}, 8);
      TYPE_INT16: text_width = decimal_width({16'd0, value[15:0]}, 16);
      default: text_width = decimal_width(value[31:0], 32);
    endcase
  endfunction

  // INPUT GROUP
  logic accept;
  logic [LANES-1:0] taken;                                  // fields, markers aside
  logic [LANES-1:0] row_ends_taken;
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] rows_taken;
  logic [LANES-1:0][LANE_BITS-1:0] write_rank;
  logic [LANES-1:0][3:0] lane_fixed;
  logic [LANES-1:0][12:0] lane_weight;                      // field bytes of the message, row header included
  logic [LANES-1:0] lane_through_last;
  entry_t [LANES-1:0] lane_entry;

  assign accept = field_ready && |field_valid;

  always_comb begin
    write_count = '0;
    rows_taken = '0;
    for (int i = 0; i < LANES; i++) begin
      taken[i] = accept && field_valid[i] && !field[i].marker;
      row_ends_taken[i] = taken[i] && field[i].row_last;
      write_rank[i] = write_count[LANE_BITS-1:0];
      write_count = write_count + COUNT_BITS'(taken[i]);
      rows_taken = rows_taken + COUNT_BITS'(row_ends_taken[i]);
    end
  end

  // WIRE LENGTHS
  // Text applies to int8, int16 and int32 only, since a commit refuses text for the other types.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (field[i].format.binary || field[i].format.kind > TYPE_INT32) begin
        lane_fixed[i] = binary_width(field[i].format.kind);
      end else begin
        lane_fixed[i] = text_width(field[i].format.kind, field[i].value);
      end

      if (field[i].null_value) begin
        lane_weight[i] = field[i].row_first ? 13'd11 : 13'd4;
      end else if (field[i].format.kind == TYPE_STRING) begin
        lane_weight[i] = field[i].value[12:0] + (field[i].row_first ? 13'd11 : 13'd4);
      end else begin
        lane_weight[i] = {9'd0, lane_fixed[i]} + (field[i].row_first ? 13'd11 : 13'd4);
      end

      lane_entry[i].value = field[i].value;
      lane_entry[i].null_value = field[i].null_value;
      lane_entry[i].format = field[i].format;
      lane_entry[i].half = field[i].half;
      lane_entry[i].row_first = field[i].row_first;
      lane_entry[i].row_last = field[i].row_last;
      lane_entry[i].batch_last = field[i].batch_last;
      lane_entry[i].fixed_length = lane_fixed[i];
    end
  end

  // QUEUE WRITE
  // Fields go to consecutive entries from the tail, so each bank takes at most one field a cycle.
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head;
  logic [BANKS-1:0][LANE_BITS-1:0] write_offset;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ADDRESS_BITS-1:0] write_address;
  entry_t [BANKS-1:0] bank_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [POINTER_BITS-1:0] position;
      write_offset[b] = LANE_BITS'(b) - tail[LANE_BITS-1:0];
      position = tail + POINTER_BITS'(write_offset[b]);
      bank_write[b] = COUNT_BITS'(write_offset[b]) < write_count;
      write_address[b] = position[LANE_BITS +: ADDRESS_BITS];
      bank_data[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (taken[i] && write_rank[i] == write_offset[b]) begin
          bank_data[b] = bank_data[b] | lane_entry[i];
        end
      end
    end
  end

  entry_t stored [BANKS][BANK_DEPTH];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar a = 0; a < BANK_DEPTH; a++) begin : g_entry
      logic entry_clk;
      entry_t entry;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (reset || (bank_write[b] && write_address[b] == ADDRESS_BITS'(a))),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_data[b];
      end

      assign stored[b][a] = entry;
    end
  end

  // QUEUE READ
  // The head's read selects are kept decoded in registers, the address of each bank and the bank
  // of each lane, so that the head entries are two levels of AND-OR from registers.
  logic [BANKS-1:0][BANK_DEPTH-1:0] read_select;
  logic [LANES-1:0][BANKS-1:0] lane_bank;
  entry_t [BANKS-1:0] bank_read;
  entry_t [LANES-1:0] head_entry;                           // entry head + i, for lane i

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = '0;
      for (int a = 0; a < BANK_DEPTH; a++) begin
        bank_read[b] = bank_read[b] | (stored[b][a] & {$bits(entry_t){read_select[b][a]}});
      end
    end
    for (int i = 0; i < LANES; i++) begin
      head_entry[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        head_entry[i] = head_entry[i] | (bank_read[b] & {$bits(entry_t){lane_bank[i][b]}});
      end
    end
  end

  // SUM STAGE REGISTERS
  logic [LANES-1:0] sum_row_end;
  logic [LANES-1:0] sum_through_last;                       // lanes up to the last row end
  logic [LANES-1:0] sum_marker;
  logic [LANES-1:0] sum_batch_last;
  logic [LANES-1:0] sum_end_of_set;
  logic [LANES-1:0][12:0] sum_weight;
  logic [LANES-1:0][13:0] sum_size;                         // packet size in force at lane i
  logic [LANES-1:0][4:0] sum_columns;

  // Lane 0 counts as through the last end when no row ends, as a last end of 0 would.
  always_comb begin
    logic seen_end;
    seen_end = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      seen_end = seen_end || row_ends_taken[k];
      lane_through_last[k] = seen_end || k == 0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_row_end <= '0;
      sum_through_last <= LANES'(1);
      sum_marker <= '0;
    end else begin
      sum_row_end <= row_ends_taken;
      sum_through_last <= lane_through_last;
      for (int i = 0; i < LANES; i++) begin
        sum_marker[i] <= accept && field_valid[i] && field[i].marker;
      end
    end
  end

  // The packet size and column count in force at each lane are settled before the register, so
  // that the sum compares take them straight from it. Lanes ahead of the group's first row start
  // keep those of the open row, which are in the last lane of the group in the sum stage.
  logic [LANES-1:0][13:0] lane_size;
  logic [LANES-1:0][4:0] lane_columns;

  always_comb begin
    logic [13:0] size_now;
    logic [4:0] columns_now;
    size_now = sum_size[LANES-1];
    columns_now = sum_columns[LANES-1];
    for (int i = 0; i < LANES; i++) begin
      if (taken[i] && field[i].row_first) begin
        size_now = field[i].packet_size;
        columns_now = field[i].columns;
      end
      lane_size[i] = size_now;
      lane_columns[i] = columns_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      sum_batch_last[i] <= field[i].batch_last;
      sum_end_of_set[i] <= field[i].end_of_set;
      sum_weight[i] <= taken[i] ? lane_weight[i] : 13'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_size <= '0;
      sum_columns <= '0;
    end else begin
      sum_size <= lane_size;
      sum_columns <= lane_columns;
    end
  end

  // ROW SUMS
  // Lane weights are zero where no field was taken. Each sum below is formed directly from the
  // weights under a mask, with no select between adders, so that it is one multi-operand sum. A
  // row start s is the open row for s = 0, whose earlier bytes are in open_bytes, and otherwise
  // the row after a row end on lane s - 1.
  function automatic logic [SUM_BITS-1:0] masked_sum(input logic [LANES-1:0][12:0] weight,
                                                     input logic [LANES-1:0] mask);
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + (mask[k] ? SUM_BITS'(weight[k]) : SUM_BITS'(0));
    end
    return total;
  endfunction

  logic [SUM_BITS-1:0] open_bytes;
  logic [LANES-1:0] row_end;
  logic [LANES-1:0] end_forced;
  logic [LANES-1:0] end_marker;
  logic [LANES-1:0][COUNT_BITS-1:0] row_rank;
  logic [COUNT_BITS-1:0] row_count;
  logic [LANES-1:0][12:0] row_length;
  logic [SUM_BITS-1:0] open_next;
  row_record_t [LANES-1:0] lane_record;

  always_comb begin
    row_count = '0;
    for (int e = 0; e < LANES; e++) begin
      row_end[e] = sum_row_end[e];
      end_forced[e] = row_end[e] && sum_batch_last[e] && sum_end_of_set[e];
      end_marker[e] = sum_marker[e] && sum_end_of_set[e];
      row_rank[e] = row_count;
      row_count = row_count + COUNT_BITS'(row_end[e]);
    end

    // Row length of the row ending on lane e, less the type byte
    for (int e = 0; e < LANES; e++) begin
      logic [LANES-1:0] mask;
      logic in_row;
      in_row = 1'b1;
      mask = '0;
      for (int k = e; k >= 0; k--) begin
        if (k < e && row_end[k]) begin
          in_row = 1'b0;
        end
        mask[k] = in_row;
      end
      row_length[e] = 13'((in_row ? open_bytes : SUM_BITS'(0)) + masked_sum(sum_weight, mask) - SUM_BITS'(1));
      lane_record[e].row_length = row_length[e];
      lane_record[e].columns = sum_columns[e];
    end

    open_next = (row_count == '0 ? open_bytes : SUM_BITS'(0))
              + masked_sum(sum_weight, row_count == '0 ? {LANES{1'b1}} : ~sum_through_last);
  end

  // OPEN ROW
  always_ff @(posedge clk) begin
    if (reset) begin
      open_bytes <= '0;
    end else begin
      open_bytes <= open_next;
    end
  end

  // CLOSE CANDIDATES
  // A packet that opens at start s overflows with the row ending on lane e when over[s][e] is
  // set, and holds fresh[s] bytes after the group's last row. The packet left open by earlier
  // groups is compared against room[e], the packet size less the group's bytes through lane e.
  logic [LANES-1:0] over [LANES];
  logic [LANES-1:0][SUM_BITS-1:0] fresh;
  logic [LANES-1:0][SUM_BITS-1:0] room;
  logic [SUM_BITS-1:0] last_bytes;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      for (int e = 0; e < LANES; e++) begin
        logic [LANES-1:0] span;
        for (int k = 0; k < LANES; k++) begin
          span[k] = k >= s && k <= e;
        end
        if (s > e) begin
          over[s][e] = 1'b0;
        end else begin
          over[s][e] = $signed((s == 0 ? open_bytes : SUM_BITS'(0)) + masked_sum(sum_weight, span)
                               + SUM_BITS'(PACKET_HEADER_BYTES) - SUM_BITS'(sum_size[e])) > 0;
        end
      end
    end
    for (int s = 0; s < LANES; s++) begin
      logic [LANES-1:0] span;
      for (int k = 0; k < LANES; k++) begin
        span[k] = k >= s && sum_through_last[k];
      end
      fresh[s] = (s == 0 ? open_bytes : SUM_BITS'(0)) + masked_sum(sum_weight, span)
               + SUM_BITS'(PACKET_HEADER_BYTES);
    end
    for (int e = 0; e < LANES; e++) begin
      logic [LANES-1:0] span;
      for (int k = 0; k < LANES; k++) begin
        span[k] = k <= e;
      end
      room[e] = SUM_BITS'(sum_size[e]) - open_bytes - masked_sum(sum_weight, span);
    end
    last_bytes = open_bytes + masked_sum(sum_weight, sum_through_last);
  end

  // CLOSE STAGE REGISTERS
  logic [LANES-1:0] close_row_end;
  logic [LANES-1:0] close_forced;
  logic [LANES-1:0] close_marker;
  logic [LANES-1:0] close_batch_last;
  logic [LANES-1:0] close_over [LANES];
  logic [LANES-1:0][SUM_BITS-1:0] close_fresh;
  logic [LANES-1:0][SUM_BITS-1:0] close_room;
  logic [SUM_BITS-1:0] close_last_bytes;
  logic [ROW_BITS-1:0] close_base;                          // row number of the group's first row end
  logic [COUNT_BITS-1:0] close_count;
  logic [ROW_BITS-1:0] complete_rows;                       // rows whose record is written

  always_ff @(posedge clk) begin
    if (reset) begin
      close_row_end <= '0;
      close_forced <= '0;
      close_marker <= '0;
      close_count <= '0;
    end else begin
      close_row_end <= row_end;
      close_forced <= end_forced;
      close_marker <= end_marker;
      close_count <= row_count;
    end
  end

  always_ff @(posedge clk) begin
    close_batch_last <= sum_batch_last;
    close_over <= over;
    close_fresh <= fresh;
    close_room <= room;
    close_last_bytes <= last_bytes;
    close_base <= complete_rows;
  end

  // ROW RECORDS
  logic [BANKS-1:0] record_write;
  logic [BANKS-1:0][ROW_ADDRESS_BITS-1:0] record_write_address;
  row_record_t [BANKS-1:0] record_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANE_BITS-1:0] offset;
      logic [ROW_BITS-1:0] number;
      offset = LANE_BITS'(b) - complete_rows[LANE_BITS-1:0];
      number = complete_rows + ROW_BITS'(offset);
      record_write[b] = COUNT_BITS'(offset) < row_count;
      record_write_address[b] = number[LANE_BITS +: ROW_ADDRESS_BITS];
      record_data[b] = '0;
      for (int e = 0; e < LANES; e++) begin
        if (row_end[e] && row_rank[e][LANE_BITS-1:0] == offset) begin
          record_data[b] = record_data[b] | lane_record[e];
        end
      end
    end
  end

  row_record_t records [BANKS][ROW_BANK_DEPTH];

  for (genvar b = 0; b < BANKS; b++) begin : g_record_bank
    for (genvar a = 0; a < ROW_BANK_DEPTH; a++) begin : g_record
      logic record_clk;
      row_record_t record;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (reset || (record_write[b] && record_write_address[b] == ROW_ADDRESS_BITS'(a))),
        .test_mode (test_mode),
        .gated_clk (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record <= record_data[b];
      end

      assign records[b][a] = record;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_rows <= '0;
    end else begin
      complete_rows <= complete_rows + ROW_BITS'(row_count);
    end
  end

  // PACKET CLOSE DECISIONS
  // The group's row ends are taken in order. A row opens a packet when the packet is empty or
  // when it would take the open packet past its size, and then the row before it closes. A row
  // that ends its result set closes at once, and so does an end-of-set marker. The last row
  // stays undecided until the next row or marker arrives.
  logic [SUM_BITS-1:0] used;                                // bytes of the open packet, header included
  logic empty;                                              // the next row opens a packet
  logic pending;                                            // the last row is undecided
  logic pending_batch_last;
  logic [ROW_BITS-1:0] decided_rows;
  logic [POINTER_BITS-1:0] occupancy;
  logic force_close;
  logic close_previous;                                     // the row decided in an earlier cycle closes
  logic [LANES-1:0] close_lane;                             // the row ending on lane e closes
  logic next_empty;
  logic next_pending;
  logic next_pending_batch_last;
  logic [SUM_BITS-1:0] next_used;

  assign occupancy = tail - head;

  // A batch's last row closes its packet when it has waited alone at the head for GRACE cycles.
  // The wait covers the usual gap while the next batch is fetched, since a packet closed early
  // there can leave both packet buffers waiting on the egress.
  logic alone;
  logic single;                                             // the queue holds one entry
  logic [GRACE_BITS-1:0] waited;

  assign alone = pending && pending_batch_last && single;
  assign force_close = alone && waited == GRACE_BITS'(GRACE - 1);

  always_ff @(posedge clk) begin
    if (reset || !alone) begin
      waited <= '0;
    end else begin
      waited <= waited + 1'b1;
    end
  end

  always_comb begin
    logic is_empty;
    logic is_pending;
    logic pending_on_lane;
    logic [LANE_BITS-1:0] pending_lane;
    logic started;
    logic [LANE_BITS-1:0] start;
    logic [LANE_BITS-1:0] next_start;
    logic opens;

    is_empty = empty;
    is_pending = pending;
    pending_on_lane = 1'b0;
    pending_lane = '0;
    started = 1'b0;
    start = '0;
    next_start = '0;
    opens = 1'b0;
    close_previous = 1'b0;
    close_lane = '0;
    next_pending_batch_last = pending_batch_last;

    if (force_close) begin
      close_previous = 1'b1;
      is_pending = 1'b0;
      is_empty = 1'b1;
    end

    for (int e = 0; e < LANES; e++) begin
      if (close_row_end[e]) begin
        if (is_empty) begin
          opens = 1'b1;
        end else if (started) begin
          opens = close_over[start][e];
        end else begin
          opens = $signed(used) > $signed(close_room[e]);
        end

        if (opens && !is_empty) begin
          if (pending_on_lane) begin
            close_lane[pending_lane] = 1'b1;
          end else begin
            close_previous = 1'b1;
          end
        end
        if (opens) begin
          started = 1'b1;
          start = next_start;
        end
        next_start = LANE_BITS'(e + 1);

        if (close_forced[e]) begin
          close_lane[e] = 1'b1;
          is_empty = 1'b1;
          is_pending = 1'b0;
        end else begin
          is_empty = 1'b0;
          is_pending = 1'b1;
          pending_on_lane = 1'b1;
          pending_lane = LANE_BITS'(e);
          next_pending_batch_last = close_batch_last[e];
        end
      end else if (close_marker[e]) begin
        if (is_pending) begin
          if (pending_on_lane) begin
            close_lane[pending_lane] = 1'b1;
          end else begin
            close_previous = 1'b1;
          end
        end
        is_pending = 1'b0;
        is_empty = 1'b1;
      end
    end

    next_empty = is_empty;
    next_pending = is_pending;
    if (close_count == '0) begin
      next_used = used;
    end else if (started) begin
      next_used = close_fresh[start];
    end else begin
      next_used = used + close_last_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      empty <= 1'b1;
      pending <= 1'b0;
      pending_batch_last <= 1'b0;
      decided_rows <= '0;
    end else begin
      used <= next_used;
      empty <= next_empty;
      pending <= next_pending;
      pending_batch_last <= next_pending && next_pending_batch_last;
      decided_rows <= close_base + ROW_BITS'(close_count) - ROW_BITS'(next_pending);
    end
  end

  // ROW CLOSE FLAGS
  // A row's flag is cleared when its record is written and set by its close decision, which
  // always comes in a later cycle.
  logic [ROWS-1:0] row_close;
  logic [LANES-1:0][COUNT_BITS-1:0] close_rank;
  logic [ROWS-1:0] close_set;
  logic [ROWS-1:0] close_clear;

  always_comb begin
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int e = 0; e < LANES; e++) begin
      close_rank[e] = count;
      count = count + COUNT_BITS'(close_row_end[e]);
    end

    for (int x = 0; x < ROWS; x++) begin
      logic [ROW_BITS-2:0] from_base;
      logic [ROW_BITS-2:0] from_complete;
      from_base = (ROW_BITS-1)'(x) - close_base[ROW_BITS-2:0];
      from_complete = (ROW_BITS-1)'(x) - complete_rows[ROW_BITS-2:0];
      close_set[x] = close_previous && from_base == (ROW_BITS-1)'(ROWS - 1);
      for (int e = 0; e < LANES; e++) begin
        if (close_lane[e] && from_base == (ROW_BITS-1)'(close_rank[e])) begin
          close_set[x] = 1'b1;
        end
      end
      close_clear[x] = from_complete < (ROW_BITS-1)'(row_count);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_close <= '0;
    end else begin
      row_close <= (row_close & ~close_clear) | close_set;
    end
  end

  // RELEASE
  // Lane i holds the entry head + i, which belongs to row out_row + lane_row[i]. An entry may
  // leave once its row record is written, and a row's last entry once its close is decided.
  logic [ROW_BITS-1:0] out_row;                             // row of the entry at the head
  logic [ROW_BITS-1:0] accepted_rows;                       // rows whose last field is in
  logic [ROW_BITS-1:0] complete_ahead;
  logic [ROW_BITS-1:0] decided_ahead;
  logic [LANES-1:0][COUNT_BITS-1:0] lane_row;
  logic [LANES-1:0] releasable;
  logic [COUNT_BITS-1:0] release_count;
  logic [COUNT_BITS-1:0] release_rows;
  logic out_load;

  assign complete_ahead = complete_rows - out_row;
  assign decided_ahead = decided_rows - out_row;
  assign out_load = !(|sized_valid) || sized_ready;

  always_comb begin
    logic [COUNT_BITS-1:0] offset;
    logic open;
    offset = '0;
    open = 1'b1;
    release_count = '0;
    release_rows = '0;
    for (int i = 0; i < LANES; i++) begin
      if (i > 0 && head_entry[i].row_first) begin
        offset = offset + 1'b1;
      end
      lane_row[i] = offset;
      releasable[i] = POINTER_BITS'(i) < occupancy
                      && ROW_BITS'(offset) < complete_ahead
                      && (!head_entry[i].row_last || ROW_BITS'(offset) < decided_ahead);
      open = open && releasable[i];
      if (open) begin
        release_count = COUNT_BITS'(i + 1);
        release_rows = release_rows + COUNT_BITS'(head_entry[i].row_last);
      end
    end
  end

  // ROW RECORD READ
  logic [BANKS-1:0][LANE_BITS-1:0] record_offset;
  row_record_t [BANKS-1:0] record_read;
  row_record_t [LANES-1:0] lane_record_read;
  logic [LANES-1:0] lane_close;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ROW_BITS-1:0] number;
      record_offset[b] = LANE_BITS'(b) - out_row[LANE_BITS-1:0];
      number = out_row + ROW_BITS'(record_offset[b]);
      record_read[b] = records[b][number[LANE_BITS +: ROW_ADDRESS_BITS]];
    end
    for (int i = 0; i < LANES; i++) begin
      logic [ROW_BITS-1:0] number;
      number = out_row + ROW_BITS'(lane_row[i]);
      lane_record_read[i] = record_read[number[LANE_BITS-1:0]];
      lane_close[i] = row_close[number[ROW_BITS-2:0]];
    end
  end

  // OUTPUT REGISTER
  typedef struct packed {
    logic [63:0] value;
    logic null_value;
    column_format_t format;
    logic [0:0] half;
    logic row_first;
    logic row_last;
    logic batch_last;
    logic [12:0] value_length;
    logic [12:0] row_length;
    logic [4:0] columns;
    logic packet_end;
  } out_t;

  out_t [LANES-1:0] out_next;
  out_t [LANES-1:0] out_field;
  logic out_clk;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      out_next[i].value = head_entry[i].value;
      out_next[i].null_value = head_entry[i].null_value;
      out_next[i].format = head_entry[i].format;
      out_next[i].half = head_entry[i].half;
      out_next[i].row_first = head_entry[i].row_first;
      out_next[i].row_last = head_entry[i].row_last;
      out_next[i].batch_last = head_entry[i].batch_last;
      if (head_entry[i].null_value) begin
        out_next[i].value_length = '0;
      end else if (head_entry[i].format.kind == TYPE_STRING) begin
        out_next[i].value_length = head_entry[i].value[12:0];
      end else begin
        out_next[i].value_length = {9'd0, head_entry[i].fixed_length};
      end
      out_next[i].row_length = lane_record_read[i].row_length;
      out_next[i].columns = lane_record_read[i].columns;
      out_next[i].packet_end = head_entry[i].row_last && lane_close[i];
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (reset || (out_load && release_count != '0)),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_field <= out_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sized_valid <= '0;
    end else if (out_load) begin
      for (int i = 0; i < LANES; i++) begin
        sized_valid[i] <= COUNT_BITS'(i) < release_count;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      sized[i] = '0;
      sized[i].field.row_first = out_field[i].row_first;
      sized[i].field.row_last = out_field[i].row_last;
      sized[i].field.batch_last = out_field[i].batch_last;
      sized[i].field.half = out_field[i].half;
      sized[i].field.null_value = out_field[i].null_value;
      sized[i].field.format = out_field[i].format;
      sized[i].field.columns = out_field[i].columns;
      sized[i].field.value = out_field[i].value;
      sized[i].value_length = out_field[i].value_length;
      sized[i].row_length = {19'd0, out_field[i].row_length};
      sized[i].packet_end = out_field[i].packet_end;
    end
  end

  // POINTERS AND READY
  // Ready promises room for a whole group in the queue and in the row records.
  logic [POINTER_BITS-1:0] next_tail;
  logic [POINTER_BITS-1:0] next_head;
  logic [ROW_BITS-1:0] next_accepted_rows;
  logic [ROW_BITS-1:0] next_out_row;

  assign next_tail = tail + POINTER_BITS'(write_count);
  assign next_head = head + (out_load ? POINTER_BITS'(release_count) : POINTER_BITS'(0));
  assign next_accepted_rows = accepted_rows + ROW_BITS'(rows_taken);
  assign next_out_row = out_row + (out_load ? ROW_BITS'(release_rows) : ROW_BITS'(0));

  // The checks on the next occupancy are made for every count of fields taken and released,
  // each against a constant, and then picked by the counts, since the release is decided late.
  logic [LANES:0] room_after;
  logic [LANES:0] rows_room_after;
  logic [LANES:0] single_after;
  logic [ROW_BITS-1:0] rows_held;
  logic [COUNT_BITS-1:0] release_now;
  logic [COUNT_BITS-1:0] release_rows_now;

  assign rows_held = accepted_rows - out_row;
  assign release_now = out_load ? release_count : '0;
  assign release_rows_now = out_load ? release_rows : '0;

  always_comb begin
    for (int r = 0; r <= LANES; r++) begin
      room_after[r] = 1'b0;
      single_after[r] = 1'b0;
      rows_room_after[r] = 1'b0;
      for (int w = 0; w <= LANES; w++) begin
        if (write_count == COUNT_BITS'(w)) begin
          room_after[r] = int'(occupancy) <= DEPTH - LANES - w + r;
          single_after[r] = int'(occupancy) == 1 - w + r;
        end
        if (rows_taken == COUNT_BITS'(w)) begin
          rows_room_after[r] = int'(rows_held) <= ROWS - LANES - w + r;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        read_select[b] <= BANK_DEPTH'(1);
      end
      for (int i = 0; i < LANES; i++) begin
        lane_bank[i] <= BANKS'(1) << i;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [LANE_BITS-1:0] offset;
        logic [POINTER_BITS-1:0] position;
        offset = LANE_BITS'(b) - next_head[LANE_BITS-1:0];
        position = next_head + POINTER_BITS'(offset);
        read_select[b] <= BANK_DEPTH'(1) << position[LANE_BITS +: ADDRESS_BITS];
      end
      for (int i = 0; i < LANES; i++) begin
        lane_bank[i] <= BANKS'(1) << LANE_BITS'(next_head[LANE_BITS-1:0] + LANE_BITS'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      accepted_rows <= '0;
      out_row <= '0;
      field_ready <= 1'b0;
      single <= 1'b0;
    end else begin
      tail <= next_tail;
      head <= next_head;
      accepted_rows <= next_accepted_rows;
      out_row <= next_out_row;
      field_ready <= room_after[release_now] && rows_room_after[release_rows_now];
      single <= single_after[release_now];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) occupancy <= POINTER_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (reset) single == (occupancy == POINTER_BITS'(1)));
  assert property (@(posedge clk) disable iff (reset) POINTER_BITS'(release_now) <= occupancy);
  assert property (@(posedge clk) disable iff (reset) ROW_BITS'(release_rows_now) <= rows_held);
  assert property (@(posedge clk) disable iff (reset) accepted_rows - out_row <= ROW_BITS'(ROWS));
  assert property (@(posedge clk) disable iff (reset) (close_set & close_clear) == '0);
  assert property (@(posedge clk) disable iff (reset) decided_rows - out_row <= complete_rows - out_row);
  assert property (@(posedge clk) disable iff (reset)
                   !(|field_valid) || field_valid[0] && (field_valid & (field_valid + 1'b1)) == '0);

endmodule
