// Field fetch: reads each full staging half in row order and sends LANES field records a cycle.
module fetch
  import row_encoder_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // BATCHES
  input  batch_t [1:0]            batch,
  input  logic [1:0]              half_full,
  input  logic [1:0]              record_taken,           // the string queues have taken the half's record
  output logic [1:0]              fetch_release,

  // STAGING READS
  output logic                    read_half,
  output logic [3:0]              fixed_read_enable,
  output logic [3:0][6:0]         fixed_read_address,
  input  logic [3:0][63:0]        fixed_read_data,
  output logic                    offset_read_enable,
  output logic                    offset_read_half,
  output logic [5:0]              offset_read_address,
  input  logic [63:0]             offset_read_data,
  output logic                    validity_read_enable,
  output logic [5:0]              validity_read_address,
  input  logic [63:0]             validity_read_data,

  // FIELDS
  output field_t [LANES-1:0]      field,
  output logic [LANES-1:0]        field_valid,
  input  logic                    field_ready
);

  localparam int DEPTH = (LANES <= 4) ? 4 : 8;                      // entries of each word queue
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int OFFSET_DEPTH = 2 * DEPTH;                          // entries of the offset queue
  localparam int OFFSET_POINTER_BITS = $clog2(OFFSET_DEPTH);
  localparam int OFFSET_COUNT_BITS = OFFSET_POINTER_BITS + 1;
  localparam int PICKS = 4 * DEPTH + OFFSET_DEPTH;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int CARRY = LANES * ((COLUMNS + LANES - 1) / LANES);   // fields held for the next row
  localparam int BACK_BITS = $clog2(CARRY + LANES);

  typedef struct packed {
    logic        present;                 // inside the batch
    logic [7:0]  row;
    logic [3:0]  column;
    logic        text;                    // string column
    logic [1:0]  width;                   // log2 of the value width in bytes
    logic        fresh;                   // first row that needs this word
    logic [1:0]  bank;
    logic [2:0]  entry;                   // string: entry of the end offset in its word
  } lane_t;

  // Column facts of a batch, copied by each walker when it moves to the batch's half.
  typedef struct packed {
    logic [7:0]        rows;
    logic [4:0]        columns;
    logic [15:0]       text;                // string column
    logic [15:0][1:0]  width;               // log2 of the value width in bytes
    logic [15:0][2:0]  entry;               // entry of the column's first end offset
  } shape_t;

  function automatic logic [2:0] fifth_of(input logic [2:0] entry, input logic [7:0] row);
    logic [8:0] sum;
    sum = 9'(entry) + 9'(row);
    return 3'(sum % 9'd5);
  endfunction

  function automatic shape_t shape_of(input batch_t record);
    shape_t shape;
    shape.rows = record.rows;
    shape.columns = record.settings.columns;
    for (int c = 0; c < COLUMNS; c++) begin
      shape.text[c] = (record.settings.column[c].kind == TYPE_STRING);
      case (record.settings.column[c].kind)
        TYPE_INT8: shape.width[c] = 2'd0;
        TYPE_INT16: shape.width[c] = 2'd1;
        TYPE_INT32, TYPE_FLOAT32: shape.width[c] = 2'd2;
        default: shape.width[c] = 2'd3;
      endcase
      shape.entry[c] = record.offset_entry[c];
    end
    return shape;
  endfunction


  // POSITIONS
  function automatic logic [11:0] advance(input logic [7:0] row, input logic [3:0] column, input int step,
                                          input logic [4:0] columns);
    logic [7:0] total;
    logic [7:0] row_out;
    logic [3:0] column_out;
    total = 8'(column) + 8'(step);
    row_out = row;
    column_out = column;
    for (int k = 0; k <= LANES; k++) begin
      logic [7:0] candidate;
      candidate = total - 8'(k) * 8'(columns);
      if (!candidate[7] && (candidate < 8'(columns))) begin
        row_out = row + 8'(k);
        column_out = candidate[3:0];
      end
    end
    return {row_out, column_out};
  endfunction

  // Each fixed column starts in the bank of its own index, so the bank follows from the column alone.
  function automatic lane_t describe(input logic [11:0] position, input shape_t shape);
    lane_t lane;
    logic [9:0] scaled;
    lane.row = position[11:4];
    lane.column = position[3:0];
    lane.present = (lane.row < shape.rows);
    lane.text = shape.text[lane.column];
    lane.width = shape.width[lane.column];
    scaled = 10'(lane.row) << lane.width;
    lane.bank = lane.column[1:0] + scaled[4:3];
    lane.entry = fifth_of(shape.entry[lane.column], lane.row);
    lane.fresh = lane.text ? ((lane.entry == 3'd0) | (lane.row == 8'd0)) : (scaled[2:0] == 3'd0);
    return lane;
  endfunction

  function automatic logic [6:0] fixed_address(input lane_t lane, input logic [9:0] base);
    logic [9:0] word;
    word = base + ((10'(lane.row) << lane.width) >> 3);
    return word[8:2];
  endfunction

  // Column kinds past the batch's column count are left over from wider sets.
  function automatic logic [15:0] string_columns(input batch_t record);
    logic [15:0] columns;
    for (int c = 0; c < COLUMNS; c++) begin
      columns[c] = (record.settings.column[c].kind == TYPE_STRING) & (5'(c) < record.settings.columns);
    end
    return columns;
  endfunction

  function automatic logic [3:0] string_rank(input logic [15:0] text, input logic [3:0] column);
    logic [3:0] rank;
    rank = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (4'(c) < column) begin
        rank = rank + 4'(text[c]);
      end
    end
    return rank;
  endfunction

  function automatic logic marker_batch(input batch_t record);
    return record.dropped | (record.rows == 8'd0);
  endfunction

  // Two lanes hold the same column when they are a whole number of rows apart.
  function automatic logic same_column(input int distance, input logic [4:0] columns);
    logic same;
    same = 1'b0;
    for (int q = 1; q <= LANES; q++) begin
      if (8'(columns) * 8'(q) == 8'(distance)) begin
        same = 1'b1;
      end
    end
    return same;
  endfunction

  // Where a lane finds the field one row back, as a one-hot over the carry entries and then the lanes:
  // the nearest earlier lane of its column that reads a fresh word, or else the carry entry one row
  // back of the lowest lane of its column.
  function automatic logic [CARRY+LANES-1:0] back_source(input int lane, input logic [LANES-1:0] fresh,
                                                         input logic [4:0] columns);
    logic [CARRY+LANES-1:0] source;
    logic                   found;
    source = '0;
    found = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if ((k < lane) && same_column(lane - k, columns) && fresh[k] && !found) begin
        source[CARRY + k] = 1'b1;
        found = 1'b1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if ((k <= lane) && ((k == lane) || same_column(lane - k, columns)) && (5'(k) < columns) && !found) begin
        for (int p = 0; p < CARRY; p++) begin
          if (BACK_BITS'(p) == BACK_BITS'(CARRY + k) - BACK_BITS'(columns)) begin
            source[p] = 1'b1;
          end
        end
      end
    end
    return source;
  endfunction

  // HALF HAND-OVER
  // A full half is accepted at once and each walker gets a ticket for it, so the prefetchers can start on
  // the next batch while the request walker is still held by queue credits. A half stays taken until its
  // release, which comes after all four have moved past it.
  logic       accept;
  logic       accept_half;
  logic [1:0] taken;
  logic [1:0] request_ticket;
  logic [1:0] output_ticket;
  logic [1:0] validity_ticket;
  logic [1:0] ticket_validity;
  logic [1:0] offset_ticket;
  logic [1:0] ticket_text;
  logic       rw_take;
  logic       ow_move;
  logic       vp_take;
  logic       op_take;
  logic       rw_next;
  logic       ow_next;
  logic       vp_next;
  logic       op_next;
  logic       release_now;
  logic       release_half;
  logic [1:0] release_wait;               // fields sent, record not yet taken by the string queues
  logic [1:0] record_held;                // record taken, fields not yet sent

  assign accept = half_full[accept_half] & ~taken[accept_half];

  always_ff @(posedge clk) begin
    if (accept) begin
      ticket_validity[accept_half] <= ~marker_batch(batch[accept_half]) & (|batch[accept_half].has_validity);
      ticket_text[accept_half] <= ~marker_batch(batch[accept_half]) & (|string_columns(batch[accept_half]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_half <= 1'b0;
      taken <= '0;
      request_ticket <= '0;
      output_ticket <= '0;
      validity_ticket <= '0;
      offset_ticket <= '0;
      fetch_release <= '0;
      release_wait <= '0;
      record_held <= '0;
    end else begin
      if (rw_take) begin
        request_ticket[rw_next] <= 1'b0;
      end
      if (ow_move) begin
        output_ticket[ow_next] <= 1'b0;
      end
      if (vp_take) begin
        validity_ticket[vp_next] <= 1'b0;
      end
      if (op_take) begin
        offset_ticket[op_next] <= 1'b0;
      end
      fetch_release <= '0;
      for (int h = 0; h < 2; h++) begin
        if ((release_wait[h] | (release_now & (release_half == 1'(h)))) & (record_held[h] | record_taken[h])) begin
          fetch_release[h] <= 1'b1;
          release_wait[h] <= 1'b0;
          record_held[h] <= 1'b0;
        end else begin
          if (release_now & (release_half == 1'(h))) begin
            release_wait[h] <= 1'b1;
          end
          if (record_taken[h]) begin
            record_held[h] <= 1'b1;
          end
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (fetch_release[h]) begin
          taken[h] <= 1'b0;
        end
      end
      if (accept) begin
        accept_half <= ~accept_half;
        taken[accept_half] <= 1'b1;
        request_ticket[accept_half] <= 1'b1;
        output_ticket[accept_half] <= 1'b1;
        validity_ticket[accept_half] <= 1'b1;
        offset_ticket[accept_half] <= 1'b1;
      end
    end
  end

  // QUEUE COUNTS
  logic [3:0][COUNT_BITS-1:0]  bank_reserved;
  logic [3:0][COUNT_BITS-1:0]  bank_arrived;
  logic [OFFSET_COUNT_BITS-1:0] offset_reserved;
  logic [OFFSET_COUNT_BITS-1:0] offset_arrived;
  logic [3:0]                  bank_issue;
  logic                        offset_issue;
  logic [3:0]                  bank_return;
  logic                        offset_return;
  logic [3:0][COUNT_BITS-1:0]  bank_pop;
  logic [OFFSET_COUNT_BITS-1:0] offset_pop;

  // REQUEST WALKER
  // Fixed-width reads go out in field order for each bank. A group is cut before the first field whose
  // bank is already read in this cycle or has no free entry. The positions of the group's fields and the
  // one after it are kept in registers, and the next group picks its own from them and the LANES fields
  // beyond.
  logic                   rw_active;
  logic                   rw_half;
  logic [COLUMNS-1:0]     rw_column_half;       // copies of rw_half, one for each column's bases
  logic [COLUMNS-1:0][9:0] rw_fixed_base;
  shape_t                 rw_shape;
  logic [LANES:0][11:0]   rw_position;
  logic [2*LANES:0][11:0] rw_reach;
  logic [LANES:0][11:0]   rw_first;
  lane_t [LANES-1:0]      rw_lane;
  logic [LANE_BITS:0]     rw_count;
  logic                   rw_done;
  logic [3:0][6:0]        rw_fixed_address;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      rw_fixed_base[c] = batch[rw_column_half[c]].fixed_base[c];
    end
    for (int i = 0; i <= LANES; i++) begin
      rw_reach[i] = rw_position[i];
      rw_first[i] = advance(8'd0, 4'd0, i, batch[rw_next].settings.columns);
    end
    for (int m = 1; m <= LANES; m++) begin
      rw_reach[LANES + m] = advance(rw_position[LANES][11:4], rw_position[LANES][3:0], m, rw_shape.columns);
    end
    for (int i = 0; i < LANES; i++) begin
      rw_lane[i] = describe(rw_position[i], rw_shape);
    end
  end

  // A lane that meets a conflict stops every lane after it, so each conflict is found against all earlier
  // lanes at once, whether they issue or not, and no lane waits on the decisions before it.
  always_comb begin
    logic [LANES-1:0] need_bank;
    logic [LANES-1:0] conflict;
    logic [LANES-1:0] go;
    logic             stopped;
    for (int i = 0; i < LANES; i++) begin
      need_bank[i] = ~rw_lane[i].text & rw_lane[i].fresh;
      conflict[i] = need_bank[i] & (bank_reserved[rw_lane[i].bank] == COUNT_BITS'(DEPTH));
      for (int j = 0; j < i; j++) begin
        if (need_bank[i] & need_bank[j] & (rw_lane[i].bank == rw_lane[j].bank)) begin
          conflict[i] = 1'b1;
        end
      end
    end

    stopped = ~rw_active;
    rw_count = '0;
    for (int i = 0; i < LANES; i++) begin
      stopped = stopped | ~rw_lane[i].present | conflict[i];
      go[i] = ~stopped;
      rw_count = rw_count + (LANE_BITS + 1)'(go[i]);
    end

    bank_issue = '0;
    rw_fixed_address = fixed_read_address;
    for (int i = 0; i < LANES; i++) begin
      if (go[i] & need_bank[i]) begin
        bank_issue[rw_lane[i].bank] = 1'b1;
        rw_fixed_address[rw_lane[i].bank] = fixed_address(rw_lane[i], rw_fixed_base[rw_lane[i].column]);
      end
    end

    // Lanes are present as a prefix, so the batch is done when every present lane goes and the lane after
    // the group is past the end.
    rw_done = rw_active & (rw_position[LANES][11:4] >= rw_shape.rows);
    for (int i = 0; i < LANES; i++) begin
      if (rw_lane[i].present & conflict[i]) begin
        rw_done = 1'b0;
      end
    end
  end

  assign rw_take = request_ticket[rw_next] & (~rw_active | rw_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      rw_active <= 1'b0;
      rw_next <= 1'b0;
      rw_half <= 1'b0;
      rw_column_half <= '0;
    end else if (rw_take) begin
      rw_next <= ~rw_next;
      rw_half <= rw_next;
      rw_column_half <= {COLUMNS{rw_next}};
      rw_active <= ~marker_batch(batch[rw_next]);
    end else if (rw_done) begin
      rw_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rw_take) begin
      rw_shape <= shape_of(batch[rw_next]);
      rw_position <= rw_first;
    end else if (rw_active) begin
      for (int i = 0; i <= LANES; i++) begin
        rw_position[i] <= rw_reach[int'(rw_count) + i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fixed_read_enable <= '0;
    end else begin
      fixed_read_enable <= bank_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= rw_half;
    fixed_read_address <= rw_fixed_address;
  end

  // OFFSET PREFETCH
  // End offsets are packed five to a word, the string columns one after the other, and are read in the
  // order that the fields use them: row by row, and in each row the string columns whose field needs a new
  // word, with every column's first word in row 0. A word that two columns share is read for each. A row
  // without reads takes a cycle.
  logic                   op_active;
  logic                   op_half;
  logic [15:0]            op_text;
  logic [15:0]            op_pending;           // columns still to read in this row
  logic [7:0]             op_row;
  logic [7:0]             op_last_row;
  logic [15:0][2:0]       op_entry;             // entry of the row's end offset in each column
  logic [15:0][5:0]       op_address;           // next word of each column
  logic [15:0]            op_need;              // columns that read a word in the next row
  logic [3:0]             op_column;
  logic                   op_issue;
  logic                   op_row_end;
  logic                   op_start;
  shape_t                 op_shape;

  always_comb begin
    op_column = '0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (op_pending[c]) begin
        op_column = 4'(c);
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      op_need[c] = op_text[c] & (op_entry[c] == 3'd4);
    end
  end

  assign op_take = ~op_active & offset_ticket[op_next];
  assign op_start = op_take & ticket_text[op_next];
  assign op_issue = op_active & (op_pending != '0) & (offset_reserved != OFFSET_COUNT_BITS'(OFFSET_DEPTH));
  assign op_row_end = op_active & ((op_pending == '0) | (op_issue & ((op_pending & ~(16'd1 << op_column)) == 16'd0)));
  assign offset_issue = op_issue;
  assign op_shape = shape_of(batch[op_next]);

  always_ff @(posedge clk) begin
    if (reset) begin
      op_active <= 1'b0;
      op_next <= 1'b0;
    end else begin
      if (op_take) begin
        op_next <= ~op_next;
        op_active <= ticket_text[op_next];
      end
      if (op_row_end & (op_row == op_last_row)) begin
        op_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      op_half <= op_next;
      op_text <= string_columns(batch[op_next]);
      op_pending <= string_columns(batch[op_next]);
      op_row <= '0;
      op_last_row <= batch[op_next].rows - 8'd1;
      op_entry <= op_shape.entry;
      op_address <= batch[op_next].offset_base;
    end else begin
      if (op_issue) begin
        op_pending[op_column] <= 1'b0;
        op_address[op_column] <= op_address[op_column] + 6'd1;
      end
      if (op_row_end) begin
        op_row <= op_row + 8'd1;
        op_pending <= op_need;
        for (int c = 0; c < COLUMNS; c++) begin
          op_entry[c] <= (op_entry[c] == 3'd4) ? 3'd0 : op_entry[c] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_read_enable <= 1'b0;
    end else begin
      offset_read_enable <= op_issue;
    end
  end

  always_ff @(posedge clk) begin
    offset_read_half <= op_half;
    offset_read_address <= op_address[op_column];
  end

  // READ RETURN
  logic [1:0][3:0] bank_flight;
  logic [1:0]      offset_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_flight <= '0;
      offset_flight <= '0;
    end else begin
      bank_flight[0] <= fixed_read_enable;
      bank_flight[1] <= bank_flight[0];
      offset_flight[0] <= offset_read_enable;
      offset_flight[1] <= offset_flight[0];
    end
  end

  assign bank_return = bank_flight[1];
  assign offset_return = offset_flight[1];

  // WORD QUEUES
  logic [3:0][DEPTH-1:0][63:0]      bank_entry;
  logic [3:0][POINTER_BITS-1:0]     bank_write_pointer;
  logic [OFFSET_DEPTH-1:0][63:0]    offset_entry;
  logic [OFFSET_POINTER_BITS-1:0]   offset_write_pointer;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    ((bank_return[b] & (bank_write_pointer[b] == e)) | reset),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= fixed_read_data[b];
      end

      assign bank_entry[b][e] = entry;
    end
  end

  for (genvar e = 0; e < OFFSET_DEPTH; e++) begin : g_offset_entry
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((offset_return & (offset_write_pointer == e)) | reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= offset_read_data;
    end

    assign offset_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_reserved <= '0;
      bank_arrived <= '0;
      bank_write_pointer <= '0;
      offset_reserved <= '0;
      offset_arrived <= '0;
      offset_write_pointer <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_reserved[b] <= bank_reserved[b] + COUNT_BITS'(bank_issue[b]) - bank_pop[b];
        bank_arrived[b] <= bank_arrived[b] + COUNT_BITS'(bank_return[b]) - bank_pop[b];
        bank_write_pointer[b] <= bank_write_pointer[b] + POINTER_BITS'(bank_return[b]);
      end
      offset_reserved <= offset_reserved + OFFSET_COUNT_BITS'(offset_issue) - offset_pop;
      offset_arrived <= offset_arrived + OFFSET_COUNT_BITS'(offset_return) - offset_pop;
      offset_write_pointer <= offset_write_pointer + OFFSET_POINTER_BITS'(offset_return);
    end
  end

  // OUTPUT WALKER
  // Groups are always whole, except the last of a batch, so the field one row back of lane i is a fixed
  // distance behind it in the carry register. For the same reason each lane keeps its own position and
  // moves on by LANES fields, which keeps the position arithmetic off the path to the group register.
  logic                             ow_active;
  logic                             ow_half;
  shape_t                           ow_shape;
  logic                             ow_validity;          // the batch has a validity bitmap
  logic [LANES-1:0][11:0]           ow_position;
  logic [LANES-1:0][11:0]           ow_advanced;
  logic [LANES-1:0][11:0]           ow_first;
  lane_t [LANES-1:0]                ow_lane;
  logic                             ow_done;
  logic [LANES-1:0][PICKS-1:0]      ow_pick;
  logic [3:0][POINTER_BITS-1:0]     ow_bank_pointer;
  logic [OFFSET_POINTER_BITS-1:0]   ow_offset_pointer;
  logic [3:0][COUNT_BITS-1:0]       ow_bank_pops;
  logic [OFFSET_COUNT_BITS-1:0]     ow_offset_pops;
  logic                             ow_ready_next;
  logic                             ow_next_marker;
  logic                             a1_free;
  logic                             a1_load;
  logic                             a1_load_marker;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ow_advanced[i] = advance(ow_position[i][11:4], ow_position[i][3:0], LANES, ow_shape.columns);
      ow_first[i] = advance(8'd0, 4'd0, i, batch[ow_next].settings.columns);
      ow_lane[i] = describe(ow_position[i], ow_shape);
    end
  end

  // Each lane counts the earlier lanes that pop each queue, as a one-hot count, and turns the count of its
  // own queue into a one-hot queue entry (bank b entry e at b * DEPTH + e, offset entry e at 4 * DEPTH + e).
  always_comb begin
    logic [LANES-1:0] pops;
    for (int i = 0; i < LANES; i++) begin
      pops[i] = ow_lane[i].present & ow_lane[i].fresh;
    end

    for (int i = 0; i < LANES; i++) begin
      ow_pick[i] = '0;
      for (int q = 0; q < 5; q++) begin
        logic [LANES-1:0]        ahead;
        logic                    mine;
        logic [POINTER_BITS-1:0] pointer;
        ahead = LANES'(1);
        for (int j = 0; j < i; j++) begin
          if (pops[j] & ((q == 4) ? ow_lane[j].text : (~ow_lane[j].text & (ow_lane[j].bank == 2'(q))))) begin
            ahead = ahead << 1;
          end
        end
        mine = (q == 4) ? ow_lane[i].text : (~ow_lane[i].text & (ow_lane[i].bank == 2'(q)));
        pointer = (q == 4) ? '0 : ow_bank_pointer[q];
        for (int n = 0; n < LANES; n++) begin
          if (q == 4) begin
            for (int e = 0; e < OFFSET_DEPTH; e++) begin
              if (mine & ahead[n] & (OFFSET_POINTER_BITS'(ow_offset_pointer + OFFSET_POINTER_BITS'(n)) == OFFSET_POINTER_BITS'(e))) begin
                ow_pick[i][4 * DEPTH + e] = 1'b1;
              end
            end
          end else begin
            for (int e = 0; e < DEPTH; e++) begin
              if (mine & ahead[n] & (POINTER_BITS'(pointer + POINTER_BITS'(n)) == POINTER_BITS'(e))) begin
                ow_pick[i][q * DEPTH + e] = 1'b1;
              end
            end
          end
        end
      end
    end

    ow_bank_pops = '0;
    ow_offset_pops = '0;
    for (int i = 0; i < LANES; i++) begin
      if (pops[i] & ow_lane[i].text) begin
        ow_offset_pops = ow_offset_pops + 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        if (pops[i] & ~ow_lane[i].text & (ow_lane[i].bank == 2'(b))) begin
          ow_bank_pops[b] = ow_bank_pops[b] + 1'b1;
        end
      end
    end
    ow_done = ow_active & (ow_advanced[0][11:4] >= ow_shape.rows);
  end

  // Queue entries are counted off when a group is loaded, not when it fires. Groups fire in the order they
  // are loaded, so each lane's entry is known a cycle early.
  always_ff @(posedge clk) begin
    if (reset) begin
      ow_bank_pointer <= '0;
      ow_offset_pointer <= '0;
    end else if (a1_load) begin
      for (int b = 0; b < 4; b++) begin
        ow_bank_pointer[b] <= ow_bank_pointer[b] + POINTER_BITS'(ow_bank_pops[b]);
      end
      ow_offset_pointer <= ow_offset_pointer + OFFSET_POINTER_BITS'(ow_offset_pops);
    end
  end

  assign ow_ready_next = output_ticket[ow_next];
  assign ow_next_marker = marker_batch(batch[ow_next]);
  assign a1_load = ow_active & a1_free;
  assign a1_load_marker = ~ow_active & ow_ready_next & ow_next_marker & a1_free;
  assign ow_move = ow_active ? (a1_load & ow_done & ow_ready_next & ~ow_next_marker)
                             : (ow_ready_next & (~ow_next_marker | a1_free));

  always_ff @(posedge clk) begin
    if (reset) begin
      ow_active <= 1'b0;
      ow_next <= 1'b0;
      ow_half <= 1'b0;
    end else begin
      if (ow_move) begin
        ow_half <= ow_next;
        ow_next <= ~ow_next;
        ow_active <= ~ow_next_marker;
      end else if (a1_load & ow_done) begin
        ow_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ow_move) begin
      ow_shape <= shape_of(batch[ow_next]);
      ow_validity <= |batch[ow_next].has_validity;
      ow_position <= ow_first;
    end else if (a1_load) begin
      ow_position <= ow_advanced;
    end
  end

  // GROUP REGISTER
  logic                                 a1_valid;
  logic                                 a1_marker;
  logic                                 a1_half;
  logic [COLUMNS-1:0]                   a1_column_half;       // copies of a1_half, one for each column's lookups
  logic [LANES-1:0]                     a1_lane;
  lane_t [LANES-1:0]                    a1_field;
  logic [LANES-1:0][PICKS-1:0]          a1_pick;              // queue entry of a fresh word, one-hot
  logic [LANES-1:0]                     a1_row_first;
  logic [LANES-1:0]                     a1_row_last;
  logic [LANES-1:0]                     a1_batch_last;
  logic [4:0]                           a1_columns;
  logic [3:0][COUNT_BITS-1:0]           a1_bank_pops;
  logic [OFFSET_COUNT_BITS-1:0]         a1_offset_pops;
  logic                                 a1_validity;
  logic [2:0]                           a1_slice_first;
  logic [2:0]                           a1_slice_last;
  logic [LANES-1:0][12:0]               a1_string_base;       // first byte of the lane's column
  logic [LANES-1:0][3:0]                a1_rank;              // string columns before the lane's column
  logic                                 a1_clk;
  logic                                 fire;

  assign a1_free = ~a1_valid | fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      a1_valid <= 1'b0;
      a1_lane <= '0;
      a1_bank_pops <= '0;
      a1_offset_pops <= '0;
    end else if (a1_load | a1_load_marker) begin
      a1_valid <= 1'b1;
      for (int i = 0; i < LANES; i++) begin
        a1_lane[i] <= a1_load_marker ? (i == 0) : ow_lane[i].present;
      end
      a1_bank_pops <= a1_load_marker ? '0 : ow_bank_pops;
      a1_offset_pops <= a1_load_marker ? '0 : ow_offset_pops;
    end else if (fire) begin
      a1_valid <= 1'b0;
      a1_lane <= '0;
      a1_bank_pops <= '0;
      a1_offset_pops <= '0;
    end
  end

  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (a1_load | a1_load_marker | reset),
    .test_mode (test_mode),
    .gated_clk (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_marker <= a1_load_marker;
    a1_half <= a1_load_marker ? ow_next : ow_half;
    a1_column_half <= {COLUMNS{a1_load_marker ? ow_next : ow_half}};
    a1_columns <= a1_load_marker ? batch[ow_next].settings.columns : ow_shape.columns;
    a1_field <= ow_lane;
    a1_pick <= ow_pick;
    a1_validity <= ~a1_load_marker & ow_validity;
    a1_slice_first <= ow_lane[0].row[6:4];
    a1_slice_last <= ow_lane[0].row[6:4];
    for (int i = 0; i < LANES; i++) begin
      if (ow_lane[i].present) begin
        a1_slice_last <= ow_lane[i].row[6:4];
      end
      a1_string_base[i] <= batch[ow_half].string_base[ow_lane[i].column];
      a1_rank[i] <= string_rank(ow_shape.text, ow_lane[i].column);
      a1_row_first[i] <= (ow_lane[i].column == 4'd0);
      a1_row_last[i] <= ({1'b0, ow_lane[i].column} == ow_shape.columns - 5'd1);
      a1_batch_last[i] <= ({1'b0, ow_lane[i].column} == ow_shape.columns - 5'd1) & (ow_lane[i].row == ow_shape.rows - 8'd1);
    end
  end

  // VALIDITY PREFETCH
  // Two slots of 16 rows a column. A slot is refilled once every group still in flight is past its rows.
  logic                     vp_active;
  logic                     vp_half;
  logic [2:0]               vp_slice;
  logic [2:0]               vp_last_slice;
  logic                     vp_slot;
  logic                     vp_open;
  logic [15:0]              vp_pending;
  logic [3:0]               vp_column;
  logic                     vp_issue;
  logic                     vp_issue_last;
  logic                     vp_start_batch;
  logic                     vp_skip_batch;
  logic                     vp_start_job;
  logic [1:0]               slot_busy;
  logic [1:0]               slot_loaded;
  logic [1:0]               slot_half;
  logic [1:0][2:0]          slot_slice;
  logic [1:0]               batch_slot;
  logic [2:0]               return_valid;
  logic [2:0]               return_last;
  logic [2:0][3:0]          return_column;
  logic [2:0]               return_slot;
  logic [2:0][1:0]          return_part;
  logic [15:0][1:0][15:0]   window;
  logic [1:0]               slot_retire;

  always_comb begin
    vp_column = '0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (vp_pending[c]) begin
        vp_column = 4'(c);
      end
    end
  end

  assign vp_take = ~vp_active & validity_ticket[vp_next];
  assign vp_skip_batch = vp_take & ~ticket_validity[vp_next];
  assign vp_start_batch = vp_take & ticket_validity[vp_next];
  assign vp_start_job = vp_active & ~vp_open & ~slot_busy[vp_slot];
  assign vp_issue = vp_open & (|vp_pending);
  assign vp_issue_last = vp_issue & ((vp_pending & ~(16'd1 << vp_column)) == 16'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      vp_active <= 1'b0;
      vp_next <= 1'b0;
      vp_slot <= 1'b0;
      vp_open <= 1'b0;
      slot_busy <= '0;
      slot_loaded <= '0;
    end else begin
      if (vp_skip_batch) begin
        vp_next <= ~vp_next;
      end
      if (vp_start_batch) begin
        vp_active <= 1'b1;
        vp_half <= vp_next;
        vp_next <= ~vp_next;
        vp_slice <= '0;
        vp_last_slice <= 3'((batch[vp_next].rows - 8'd1) >> 4);
        batch_slot[vp_next] <= vp_slot;
      end
      if (vp_start_job) begin
        vp_open <= 1'b1;
        vp_pending <= batch[vp_half].has_validity;
        slot_loaded[vp_slot] <= 1'b0;
        slot_half[vp_slot] <= vp_half;
        slot_slice[vp_slot] <= vp_slice;
      end
      if (vp_issue) begin
        vp_pending[vp_column] <= 1'b0;
      end
      if (vp_issue_last) begin
        vp_open <= 1'b0;
        vp_slot <= ~vp_slot;
        vp_slice <= vp_slice + 3'd1;
        if (vp_slice == vp_last_slice) begin
          vp_active <= 1'b0;
        end
      end
      if (return_valid[2] & return_last[2]) begin
        slot_loaded[return_slot[2]] <= 1'b1;
      end
      for (int k = 0; k < 2; k++) begin
        if (slot_retire[k]) begin
          slot_busy[k] <= 1'b0;
        end
      end
      if (vp_start_job) begin
        slot_busy[vp_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      validity_read_enable <= 1'b0;
      return_valid <= '0;
    end else begin
      validity_read_enable <= vp_issue;
      return_valid <= {return_valid[1:0], vp_issue};
    end
  end

  always_ff @(posedge clk) begin
    validity_read_address <= {vp_half, vp_column, vp_slice[2]};
    return_last <= {return_last[1:0], vp_issue_last};
    return_column <= {return_column[1:0], vp_column};
    return_slot <= {return_slot[1:0], vp_slot};
    return_part <= {return_part[1:0], vp_slice[1:0]};
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_window
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic slot_clk;

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    ((return_valid[2] & (return_column[2] == c) & (return_slot[2] == k)) | reset),
        .test_mode (test_mode),
        .gated_clk (slot_clk)
      );

      logic [15:0] bits;

      always_ff @(posedge slot_clk) begin
        bits <= validity_read_data[16 * return_part[2] +: 16];
      end

      assign window[c][k] = bits;
    end
  end

  // ASSEMBLY
  batch_t                   a1_batch;
  logic [COLUMNS-1:0]       a1_has_validity;
  column_format_t [COLUMNS-1:0] a1_format;
  logic                     output_free;
  logic                     words_ready;
  logic                     validity_ready;
  logic [LANES-1:0]         ow_fresh;
  logic [LANES-1:0][63:0]   fresh_word;
  logic [LANES-1:0][63:0]   lane_word;
  logic [LANES-1:0][4:0][11:0] fresh_ends;      // end offsets of a lane's fresh word
  logic [LANES-1:0][4:0][11:0] previous_ends;   // end offsets of the word one row back
  field_t [LANES-1:0]       assembled;
  logic [CARRY-1:0][63:0]   carry;
  logic                     group_last;

  assign a1_batch = batch[a1_half];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      a1_has_validity[c] = batch[a1_column_half[c]].has_validity[c];
      a1_format[c] = batch[a1_column_half[c]].settings.column[c];
    end
  end

  assign output_free = ~(|field_valid) | field_ready;

  always_comb begin
    words_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_arrived[b] < a1_bank_pops[b]) begin
        words_ready = 1'b0;
      end
    end
    if (offset_arrived < a1_offset_pops) begin
      words_ready = 1'b0;
    end
  end

  always_comb begin
    logic first_slot;
    logic last_slot;
    first_slot = batch_slot[a1_half] ^ a1_slice_first[0];
    last_slot = batch_slot[a1_half] ^ a1_slice_last[0];
    validity_ready = ~a1_validity
                   | (slot_busy[first_slot] & slot_loaded[first_slot] & (slot_half[first_slot] == a1_half)
                      & (slot_slice[first_slot] == a1_slice_first)
                      & slot_busy[last_slot] & slot_loaded[last_slot] & (slot_half[last_slot] == a1_half)
                      & (slot_slice[last_slot] == a1_slice_last));
  end

  assign fire = a1_valid & output_free & words_ready & validity_ready;
  assign bank_pop = fire ? a1_bank_pops : '0;
  assign offset_pop = fire ? a1_offset_pops : '0;

  // In rows narrower than the group the previous row of a column sits in an earlier lane of the same group.
  // The source of each lane is resolved when the group is loaded, so the word selects are flat AND-OR trees
  // with registered one-hot selects.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ow_fresh[i] = ow_lane[i].fresh;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane_word
    logic [CARRY+LANES-1:0] source_next;
    logic [CARRY+i-1:0]     source;           // carry entry, or CARRY + earlier lane
    logic [63:0]            own_word;
    logic [63:0]            previous;
    logic [4:0][11:0]       back_ends;

    assign source_next = back_source(i, ow_fresh, ow_shape.columns);

    always_ff @(posedge a1_clk) begin
      source <= source_next[CARRY+i-1:0];
    end

    always_comb begin
      previous = '0;
      for (int p = 0; p < CARRY; p++) begin
        previous = previous | (carry[p] & {64{source[p]}});
      end
      for (int k = 0; k < i; k++) begin
        previous = previous | (fresh_word[k] & {64{source[CARRY + k]}});
      end
      back_ends = previous[59:0];
    end

    always_comb begin
      own_word = '0;
      for (int q = 0; q < DEPTH; q++) begin
        for (int b = 0; b < 4; b++) begin
          own_word = own_word | (bank_entry[b][q] & {64{a1_pick[i][b * DEPTH + q]}});
        end
      end
      for (int q = 0; q < OFFSET_DEPTH; q++) begin
        own_word = own_word | (offset_entry[q] & {64{a1_pick[i][4 * DEPTH + q]}});
      end
    end

    assign fresh_word[i] = own_word;
    assign fresh_ends[i] = fresh_word[i][59:0];
    assign previous_ends[i] = back_ends;
    assign lane_word[i] = a1_field[i].fresh ? fresh_word[i] : previous;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [63:0] value;
      logic [7:0][7:0] word_bytes;
      logic [3:0][15:0] word_halves;
      logic [12:0] start;
      logic [12:0] finish;
      logic [2:0] entry;
      logic [4:0][11:0] lane_ends;
      logic [11:0] start_low;
      logic [11:0] finish_low;
      logic [12:0] base;
      logic long_column;
      logic [1:0] valid_bits;

      word_bytes = lane_word[i];
      word_halves = lane_word[i];
      case (a1_field[i].width)
        2'd0: value = {56'd0, word_bytes[a1_field[i].row[2:0]]};
        2'd1: value = {48'd0, word_halves[a1_field[i].row[1:0]]};
        2'd2: value = {32'd0, a1_field[i].row[0] ? lane_word[i][63:32] : lane_word[i][31:0]};
        default: value = lane_word[i];
      endcase

      // End offsets hold the low 12 bits of the byte address, and a column's strings lie within 4,096
      // bytes of its base. Only a column that reaches 4,096 bytes wraps, and ingest gives the row.
      entry = a1_field[i].entry;
      lane_ends = a1_field[i].fresh ? fresh_ends[i] : previous_ends[i];
      finish_low = '0;
      start_low = previous_ends[i][4];
      for (int e = 0; e < 5; e++) begin
        if (entry == 3'(e)) begin
          finish_low = lane_ends[e];
        end
        if (entry == 3'(e + 1)) begin
          start_low = lane_ends[e];
        end
      end
      base = a1_string_base[i];
      finish = base + 13'(12'(finish_low - base[11:0]));
      start = (a1_field[i].row == 8'd0) ? base : base + 13'(12'(start_low - base[11:0]));
      long_column = a1_batch.long_string & (a1_field[i].column == a1_batch.long_column);
      if (long_column && a1_field[i].row[6:0] == a1_batch.long_row) begin
        finish = base + 13'd4096;
      end else if (long_column && a1_field[i].row[6:0] > a1_batch.long_row) begin
        start = base + 13'd4096;
        finish = base + 13'd4096;
      end

      // The slot is chosen last, so that the half's slot flag drives two bits and not the whole window.
      for (int k = 0; k < 2; k++) begin
        valid_bits[k] = window[a1_field[i].column][k][a1_field[i].row[3:0]];
      end

      assembled[i] = '0;
      assembled[i].half = a1_half;
      assembled[i].columns = a1_columns;
      assembled[i].packet_size = a1_batch.settings.packet_size;
      if (a1_marker) begin
        assembled[i].marker = 1'b1;
        assembled[i].batch_last = 1'b1;
        assembled[i].end_of_set = a1_batch.end_of_set;
      end else begin
        assembled[i].row_first = a1_row_first[i];
        assembled[i].row_last = a1_row_last[i];
        assembled[i].batch_last = a1_batch_last[i];
        assembled[i].end_of_set = a1_batch_last[i] & a1_batch.end_of_set;
        assembled[i].null_value = a1_has_validity[a1_field[i].column] & ~valid_bits[batch_slot[a1_half] ^ a1_field[i].row[4]];
        assembled[i].format = a1_format[a1_field[i].column];
        if (a1_field[i].text) begin
          assembled[i].value = {28'd0, a1_rank[i], 3'd0, start, 3'd0, 13'(finish - start)};
        end else begin
          assembled[i].value = value;
        end
      end
    end
  end

  always_comb begin
    group_last = a1_marker;
    for (int i = 0; i < LANES; i++) begin
      if (a1_lane[i] & a1_batch_last[i]) begin
        group_last = 1'b1;
      end
    end
  end

  assign release_now = fire & group_last;
  assign release_half = a1_half;

  // Slots whose rows every later group has passed are free for the prefetcher.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_retire[k] = fire & ~a1_marker & (slot_half[k] == a1_half)
                     & (group_last | (slot_slice[k] < a1_slice_first));
    end
  end

  // CARRY
  logic carry_clk;

  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (fire | reset),
    .test_mode (test_mode),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    for (int p = 0; p < CARRY - LANES; p++) begin
      carry[p] <= carry[p + LANES];
    end
    for (int i = 0; i < LANES; i++) begin
      carry[CARRY - LANES + i] <= lane_word[i];
    end
  end

  // OUTPUT
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (fire | reset),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    field <= assembled;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      field_valid <= '0;
    end else if (fire) begin
      field_valid <= a1_lane;
    end else if (field_ready) begin
      field_valid <= '0;
    end
  end

  // A half is released once for each batch that fetch took into it, and the string queues take the
  // batch's record once.
  for (genvar h = 0; h < 2; h++) begin : g_release_checks
    one_release_a_half: assert property (@(posedge clk) disable iff (reset) fetch_release[h] |-> taken[h])
      else $error("fetch one_release_a_half: half %0d released while not taken", h);
    one_take_a_record: assert property (@(posedge clk) disable iff (reset)
                                        record_taken[h] |-> taken[h] && !record_held[h])
      else $error("fetch one_take_a_record: record of half %0d taken twice", h);
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 4; b++) begin
        assert (bank_reserved[b] <= COUNT_BITS'(DEPTH)) else $error("fetch: bank %0d queue overrun", b);
      end
      assert (offset_reserved <= OFFSET_COUNT_BITS'(OFFSET_DEPTH)) else $error("fetch: offset queue overrun");
      assert (!(accept & taken[accept_half])) else $error("fetch: accepted a half that is taken");
      assert (!(a1_load & a1_load_marker)) else $error("fetch: two groups loaded at once");
      for (int i = 0; i < LANES; i++) begin
        assert (!(rw_active & rw_lane[i].present & ~rw_lane[i].text & (batch[rw_half].fixed_base[rw_lane[i].column][1:0] != rw_lane[i].column[1:0])))
          else $error("fetch: column %0d does not start in its own bank", rw_lane[i].column);
      end
    end
  end

endmodule
