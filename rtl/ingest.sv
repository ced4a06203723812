// Ingress skid buffer, descriptor checks and staging writes for Arrow record batches.
module ingest
  import row_encoder_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              run_n,
  input  logic              test_mode,

  // ARROW INGRESS
  input  logic              arrow_tvalid,
  output logic              arrow_tready,
  input  logic [511:0]      arrow_tdata,
  input  logic              arrow_tlast,

  // CONFIGURATION
  input  config_t           settings,
  input  logic              settings_valid,
  input  logic              commit_waiting,
  output logic              set_boundary,

  // STATUS
  output logic [3:0]        error_event,
  output logic              batch_dropped,

  // STAGING WRITES
  output logic              write_half,
  output logic [3:0]        fixed_write_enable,
  output logic [3:0]        string_write_enable,
  output logic [3:0][6:0]   bank_write_address,
  output logic [3:0][63:0]  bank_write_data,        // bank 0 lane also carries validity words
  output logic              offset_write_enable,
  output logic [5:0]        offset_write_address,
  output logic [63:0]       offset_write_data,
  output logic              validity_write_enable,
  output logic [5:0]        validity_write_address,

  // HALF OWNERSHIP
  input  logic [1:0]        half_free,
  input  logic [1:0]        string_free,
  output logic [1:0]        fill_start,
  output logic [1:0]        fill_done,
  output logic              fill_marker,            // with fill_done: fetch sends a marker and reads nothing

  // BATCH RECORDS
  output batch_t [1:0]      batch
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_DECIDE,
    STATE_WALK,
    STATE_SETTLE,
    STATE_DRAIN
  } state_t;

  typedef enum logic [1:0] {
    PART_VALIDITY,
    PART_VALUES,
    PART_OFFSETS,
    PART_BYTES
  } part_t;

  localparam int ERROR_DESCRIPTOR = 0;
  localparam int ERROR_CAPACITY = 1;
  localparam int ERROR_FRAMING = 2;
  localparam int ERROR_OFFSETS = 3;

  // SKID BUFFER
  logic         ready_flop;
  logic         head_valid;
  logic [511:0] head_data;
  logic [7:0]   head_rows;              // copy of the row count for the descriptor checks
  logic         head_last;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_last;
  logic         push;
  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         hold;
  logic         head_clk;
  logic         skid_clk;
  logic         port_wait;
  logic         take;

  assign arrow_tready = ready_flop & run_n;
  assign push = arrow_tvalid & arrow_tready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = push & (skid_valid | ~head_free);
  assign head_valid_next = head_free ? (skid_valid | push) : 1'b1;
  assign skid_valid_next = skid_load | (skid_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_flop <= ~skid_valid_next & ~hold & ~port_wait;
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | reset),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | reset),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : arrow_tdata;
    head_rows <= skid_valid ? skid_data[7:0] : arrow_tdata[7:0];
    head_last <= skid_valid ? skid_last : arrow_tlast;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= arrow_tdata;
    skid_last <= arrow_tlast;
  end

  // RESULT-SET BOUNDARY
  // A commit is taken only while the port stands between result sets, so the descriptor that starts the
  // next set is held at the port, not in the skid buffer, until a waiting commit has been applied.
  logic       port_descriptor;        // the next beat accepted is a descriptor
  logic       port_set_end;           // the last descriptor accepted ended its result set
  logic [1:0] descriptors_held;       // accepted and not yet parsed
  logic       port_descriptor_next;
  logic       port_set_end_next;
  logic [1:0] descriptors_held_next;

  assign port_descriptor_next = push ? arrow_tlast : port_descriptor;
  assign port_set_end_next = (push & port_descriptor) ? arrow_tdata[8] : port_set_end;
  assign descriptors_held_next = descriptors_held + 2'(push & port_descriptor) - 2'(take);
  assign port_wait = port_descriptor_next & port_set_end_next & (commit_waiting | ~settings_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_descriptor <= 1'b1;
      port_set_end <= 1'b1;
      descriptors_held <= '0;
      set_boundary <= 1'b1;
    end else begin
      port_descriptor <= port_descriptor_next;
      port_set_end <= port_set_end_next;
      descriptors_held <= descriptors_held_next;
      set_boundary <= port_set_end_next & (descriptors_held_next == 2'd0);
    end
  end

  // CONTROL STATE
  state_t             state;
  state_t             state_next;
  logic               fill_half;
  logic               finish;
  logic               finish_dropped;
  logic               blocked;

  // DESCRIPTOR FIELDS
  logic [7:0]         descriptor_rows;
  logic [4:0]         descriptor_columns;
  logic [15:0]        descriptor_validity;
  logic [15:0][15:0]  descriptor_length;

  assign descriptor_rows = head_rows;
  assign descriptor_columns = head_data[20:16];
  assign descriptor_validity = head_data[47:32];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      descriptor_length[c] = head_data[64 + 16 * c +: 16];
    end
  end

  assign blocked = ~half_free[fill_half];
  assign take = (state == STATE_IDLE) & head_valid & ~blocked;
  assign hold = (state == STATE_IDLE) & blocked;

  // DESCRIPTOR SIZES
  logic [15:0]        column_fixed;
  logic [15:0]        column_string;
  logic [15:0][7:0]   fixed_words;
  logic [15:0][1:0]   fixed_end;
  logic [15:0][1:0]   fixed_pad;
  logic [15:0]        length_wrong;
  logic [15:0]        string_long;
  logic [8:0]         rows_eighths;
  logic [8:0]         rows_quarters;
  logic [8:0]         rows_halves;
  logic               descriptor_wrong;
  logic [15:0]        column_kind_fixed;
  logic [15:0]        active_columns;

  assign rows_eighths = ({1'b0, descriptor_rows} + 9'd7) >> 3;
  assign rows_quarters = ({1'b0, descriptor_rows} + 9'd3) >> 2;
  assign rows_halves = ({1'b0, descriptor_rows} + 9'd1) >> 1;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [3:0] width;
      logic [15:0] expected;
      active_columns[c] = 5'(c) < settings.columns;
      width = value_width(settings.column[c].kind);
      column_string[c] = active_columns[c] & (settings.column[c].kind == TYPE_STRING);
      column_kind_fixed[c] = (settings.column[c].kind != TYPE_STRING);
      column_fixed[c] = active_columns[c] & column_kind_fixed[c];
      case (width)
        4'd1: expected = 16'(descriptor_rows);
        4'd2: expected = {7'd0, descriptor_rows, 1'b0};
        4'd4: expected = {6'd0, descriptor_rows, 2'b00};
        default: expected = {5'd0, descriptor_rows, 3'b000};
      endcase
      length_wrong[c] = column_fixed[c] & (descriptor_length[c] != expected);
      string_long[c] = column_string[c] & (descriptor_length[c] > 16'd4096);
      case (width)
        4'd1: fixed_words[c] = rows_eighths[7:0];
        4'd2: fixed_words[c] = rows_quarters[7:0];
        4'd4: fixed_words[c] = rows_halves[7:0];
        default: fixed_words[c] = descriptor_rows;
      endcase
      fixed_end[c] = 2'(c) + fixed_words[c][1:0];
    end
  end

  assign descriptor_wrong = (descriptor_rows > 8'd128) | (descriptor_columns != settings.columns) | (|length_wrong);

  // Each fixed column pads up to its own bank, which depends on where the previous fixed column ended.
  // The active columns come first, so the scan can skip the column count.
  logic [4:0][15:0]       scan_valid;
  logic [4:0][15:0][1:0]  scan_value;

  assign scan_valid[0] = column_kind_fixed;
  assign scan_value[0] = fixed_end;

  for (genvar level = 0; level < 4; level++) begin : g_scan
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      if (c >= (1 << level)) begin : g_combine
        assign scan_valid[level + 1][c] = scan_valid[level][c] | scan_valid[level][c - (1 << level)];
        assign scan_value[level + 1][c] = scan_valid[level][c] ? scan_value[level][c] : scan_value[level][c - (1 << level)];
      end else begin : g_copy
        assign scan_valid[level + 1][c] = scan_valid[level][c];
        assign scan_value[level + 1][c] = scan_value[level][c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [1:0] cursor;
      if (c == 0) begin
        cursor = 2'd0;
      end else begin
        cursor = scan_valid[4][c - 1] ? scan_value[4][c - 1] : 2'd0;
      end
      fixed_pad[c] = column_fixed[c] ? 2'(c) - cursor : 2'd0;
    end
  end

  // DESCRIPTOR REGISTERS
  logic [7:0]         rows;
  logic               descriptor_last;
  logic               descriptor_fault;
  logic               capacity_fault;
  logic               offsets_fault;
  logic [15:0]        fixed_mask;
  logic [15:0]        string_mask;
  logic [15:0]        validity_mask;
  logic [3:0]         last_index;
  logic [15:0][12:0]  column_size;          // fixed: words, string: bytes
  logic [15:0][1:0]   column_pad;
  logic               string_over;
  logic [4:0]         string_count;
  logic [4:0]         string_count_next;
  logic               descriptor_clk;

  always_comb begin
    string_count_next = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      string_count_next = string_count_next + 5'(column_string[c]);
    end
  end

  clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (take | reset),
    .test_mode (test_mode),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    rows <= descriptor_rows;
    descriptor_last <= head_last;
    descriptor_fault <= descriptor_wrong;
    fixed_mask <= column_fixed;
    string_mask <= column_string;
    validity_mask <= descriptor_validity & active_columns;
    last_index <= 4'(settings.columns - 5'd1);
    string_over <= |string_long;
    string_count <= string_count_next;
    for (int c = 0; c < COLUMNS; c++) begin
      column_size[c] <= column_string[c] ? descriptor_length[c][12:0] : 13'(fixed_words[c]);
      column_pad[c] <= fixed_pad[c];
    end
  end

  // CAPACITY
  // The totals take a cycle of their own (STATE_CHECK), so a descriptor holds the next beat for two cycles.
  logic [11:0]        fixed_total;
  logic [13:0]        string_total;
  logic [10:0]        offset_total;
  logic [6:0]         offset_words;
  logic               fixed_full;
  logic               string_full;
  logic               offsets_full;

  assign offset_words = 7'((9'(rows) + 9'd3) >> 2);

  // A string column's end offsets take rows_fifths words and rows_left entries of the packed words.
  logic [5:0]         rows_fifths;
  logic [2:0]         rows_left;

  assign rows_fifths = 6'(rows / 8'd5);
  assign rows_left = 3'(rows % 8'd5);

  // Every column is masked first and then summed, so the sums are built as trees and not as chains.
  always_comb begin
    fixed_total = '0;
    string_total = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      fixed_total = fixed_total + 12'(column_size[c][7:0] & {8{fixed_mask[c]}}) + 12'(column_pad[c]);
      string_total = string_total + 14'(column_size[c][12:3] & {10{string_mask[c]}}) + 14'((|column_size[c][2:0]) & string_mask[c]);
    end
    offset_total = 11'(string_count) * 11'(offset_words);
  end

  // The limit flags load in every cycle and are joined only in STATE_DECIDE, which keeps the enable and
  // the final OR off the end of the adder trees. The descriptor registers hold still from the take until
  // the decision, so the flags seen there are the ones of the check cycle.
  always_ff @(posedge clk) begin
    fixed_full <= (fixed_total > 12'd512);
    string_full <= (string_total > 14'd512);
    offsets_full <= (offset_total > 11'd64);
  end

  assign capacity_fault = fixed_full | string_full | offsets_full | string_over;

  // STRING PLACEMENT
  // A batch's strings start at the word after those of the last batch in the same half and run on
  // around the half's 512 words. A beat of string bytes is written while the string queues still read
  // the last batch's strings unless it comes within 16 words of theirs, and such a beat waits until the
  // queues have been granted all of them. The head and skid registers take two beats past a waiting one,
  // so the 16 words keep a beat that reaches the last batch's words out of the port. The beats go in
  // order, so only the batch's tail can wait. Every step is counted as four words, and the check is
  // registered from the pointer of the step before, to keep it off the write decision.
  logic [1:0][8:0]    string_end;           // word after the last batch's strings
  logic [1:0][9:0]    string_held;          // words of the last batch's strings
  logic [8:0]         string_start;
  logic [9:0]         string_bound;         // last pointer of a beat that may go in beside the last batch
  logic               string_shut;          // no beat may
  logic               string_clear;         // pointer <= string_bound

  // WALK STATE
  part_t              part;
  logic [3:0]         column;
  logic               column_text;          // string column
  logic               entered;              // the column was entered in the cycle before
  logic [2:0]         phase;
  logic [9:0]         pointer;              // word index in the fixed or string space
  logic [9:0]         words_left;
  logic [9:0]         fixed_cursor;
  logic [9:0]         string_cursor;
  logic [5:0]         offset_cursor;        // word and entry of the next string column's first end offset
  logic [2:0]         entry_cursor;
  logic [3:0]         offset_beat;
  logic [5:0]         offset_base;
  logic [2:0]         offset_entry;
  logic [12:0]        string_byte_base;
  logic [12:0]        string_length;

  // COLUMN ENTRY
  // The next column is looked up one column ahead, and column 0 when the descriptor is taken, so the
  // column tables and the descriptor checks stay off the entry path.
  logic               enter;
  logic [3:0]         enter_column;
  logic [3:0]         ahead_column;
  logic [9:0]         enter_fixed_base;
  logic               next_string;
  logic               next_validity;
  logic [9:0]         next_words;           // words in the column's own space
  logic [12:0]        next_bytes;           // string bytes, 0 for a fixed column
  logic [1:0]         next_pad;
  logic [9:0]         next_span;            // pad and words of a fixed column
  logic [12:0]        ahead_size;
  logic               ahead_string;
  logic [1:0]         ahead_pad;

  assign enter_column = column + 4'd1;
  assign ahead_column = column + 4'd2;
  assign ahead_size = column_size[ahead_column];
  assign ahead_string = string_mask[ahead_column];
  assign ahead_pad = column_pad[ahead_column];

  always_ff @(posedge clk) begin
    if (take) begin
      next_string <= column_string[0];
      next_validity <= descriptor_validity[0] & active_columns[0];
      next_words <= column_string[0] ? 10'((14'(descriptor_length[0][12:0]) + 14'd7) >> 3) : 10'(fixed_words[0]);
      next_bytes <= column_string[0] ? descriptor_length[0][12:0] : 13'd0;
      next_pad <= 2'd0;
      next_span <= 10'(fixed_words[0]);
    end else if (enter) begin
      next_string <= ahead_string;
      next_validity <= validity_mask[ahead_column];
      next_words <= ahead_string ? 10'((14'(ahead_size) + 14'd7) >> 3) : ahead_size[9:0];
      next_bytes <= ahead_string ? ahead_size : 13'd0;
      next_pad <= ahead_pad;
      next_span <= 10'(ahead_size[7:0]) + 10'(ahead_pad);
    end
  end

  assign enter_fixed_base = fixed_cursor + 10'(next_pad);

  // BEAT FIELDS
  logic [3:0][63:0]   phase_words;
  logic               last_column;
  logic               is_last_beat;
  logic               beat_start;
  logic               framing_early;
  logic               framing_missing;
  logic [3:0]         offset_last_beat;
  logic [5:0]         offset_word_count;
  logic               phase_last;
  logic               part_done;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      phase_words[i] = head_data[256 * phase[0] + 64 * i +: 64];
    end
  end

  assign offset_last_beat = rows[7:4];
  assign offset_word_count = offset_words[5:0];

  // OFFSET ENGINE
  // An offsets beat gives four words of four end offsets, which the packing below turns into up to four
  // words of five, and the offset memory takes one word a cycle. The walk hands each offsets beat to the engine in one cycle and moves on, so the offset words
  // are written while the next beats go to the other memories. Up to OFFSET_QUEUE beats wait ahead of the
  // engine, so the beats of a column follow each other at the port's rate and the walk stalls only when
  // the queue is full.
  localparam int OFFSET_QUEUE = 2;

  typedef struct packed {
    logic [15:0][15:0] value;
    logic [15:0]       high;
    logic [3:0]        beat;
    logic [3:0]        column;
    logic              last_text;       // the batch's last string column
    logic [12:0]       byte_base;
    logic [12:0]       length;
  } offsets_beat_t;

  logic               engine_valid;         // a word is written in this cycle
  logic               pack_flush;           // the batch's last packed word is written in this cycle
  logic               flush_next;
  logic               engine_load;
  logic               engine_last;
  logic               engine_free;
  logic               engine_clk;
  logic               offsets_push;
  logic               queue_pop;
  logic               queue_push;
  logic               queue_room;
  logic               offsets_busy;
  logic [1:0]         queue_count;
  offsets_beat_t      incoming_beat;
  offsets_beat_t      load_beat;
  offsets_beat_t [OFFSET_QUEUE-1:0] queue_beat;
  logic [15:0][15:0]  offset_value;
  logic [15:0]        offset_high;
  logic [3:0]         engine_beat;
  logic [3:0]         engine_column;
  logic               engine_last_text;
  logic [12:0]        engine_byte_base;
  logic [12:0]        engine_length;
  logic [2:0]         offset_phase;         // word of the beat, from 1 on the first beat
  logic [2:0]         offset_phase_last;
  logic [15:0]        last_offset;
  logic [2:0][16:0]   offset_carry;         // positions 13 to 15 of the previous beat, bit 16 flags upper bits

  assign offset_phase_last = (engine_beat == offset_last_beat) ? 3'(offset_word_count - {offset_last_beat, 2'b00}) : 3'd3;
  assign engine_last = engine_valid & (offset_phase == offset_phase_last);
  assign engine_free = ~engine_valid | engine_last;

  clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_load | reset),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  // OFFSETS QUEUE
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      incoming_beat.value[p] = head_data[32 * p +: 16];
      incoming_beat.high[p] = |head_data[32 * p + 16 +: 16];
    end
    incoming_beat.beat = offset_beat;
    incoming_beat.column = column;
    incoming_beat.last_text = (string_mask >> column) == 16'd1;
    incoming_beat.byte_base = string_byte_base;
    incoming_beat.length = string_length;
  end

  assign queue_room = (queue_count < 2'(OFFSET_QUEUE)) | engine_free;
  assign engine_load = engine_free & ((queue_count != 2'd0) | offsets_push);
  assign queue_pop = engine_free & (queue_count != 2'd0);
  assign queue_push = offsets_push & (queue_count != 2'd0 | ~engine_free);
  assign load_beat = (queue_count != 2'd0) ? queue_beat[0] : incoming_beat;
  assign offsets_busy = ~engine_free | (queue_count != 2'd0) | engine_load | flush_next | pack_flush;

  for (genvar q = 0; q < OFFSET_QUEUE; q++) begin : g_queue
    logic shift;
    logic fill;
    logic queue_clk;

    assign shift = queue_pop & (q + 1 < OFFSET_QUEUE) & (queue_count > 2'(q + 1));
    assign fill = queue_push & (queue_count - 2'(queue_pop) == 2'(q));

    clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (shift | fill | reset),
      .test_mode (test_mode),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_beat[q] <= shift ? queue_beat[(q + 1) % OFFSET_QUEUE] : incoming_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | framing_early | framing_missing) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge engine_clk) begin
    offset_value <= load_beat.value;
    offset_high <= load_beat.high;
    engine_beat <= load_beat.beat;
    engine_column <= load_beat.column;
    engine_last_text <= load_beat.last_text;
    engine_byte_base <= load_beat.byte_base;
    engine_length <= load_beat.length;
  end

  assign last_column = (column == last_index);
  assign beat_start = (phase == 3'd0);

  always_comb begin
    case (part)
      PART_VALUES: is_last_beat = last_column & (words_left <= 10'd8);
      PART_OFFSETS: is_last_beat = last_column & (offset_beat == offset_last_beat) & (string_length == 13'd0);
      PART_BYTES: is_last_beat = last_column & (words_left <= 10'd8);
      default: is_last_beat = 1'b0;
    endcase
  end

  assign framing_early = (state == STATE_WALK) & head_valid & beat_start & head_last & ~is_last_beat;
  assign framing_missing = (state == STATE_WALK) & head_valid & beat_start & ~head_last & is_last_beat;

  always_comb begin
    case (part)
      PART_VALIDITY: begin
        phase_last = (phase == 3'd1) | (rows <= 8'd64);
        part_done = phase_last;
      end
      PART_OFFSETS: begin
        phase_last = 1'b1;
        part_done = (offset_beat == offset_last_beat);
      end
      default: begin
        phase_last = (phase == 3'd1) | (words_left <= 10'd4);
        part_done = (words_left <= 10'd4);
      end
    endcase
  end

  // OFFSET CONVERSION AND CHECKS
  logic [3:0][15:0]   check_value;
  logic [3:0]         check_high;
  logic [3:0][15:0]   check_previous;
  logic [3:0]         check_present;
  logic [3:0]         check_final;
  logic [3:0][15:0]   end_offset;
  logic               offsets_wrong;
  logic [7:0]         index_base;

  assign index_base = {engine_beat, 4'b0000};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      case (offset_phase)
        3'd0: begin
          if (t < 3) begin
            check_value[t] = offset_carry[t][15:0];
            check_high[t] = offset_carry[t][16];
          end else begin
            check_value[t] = offset_value[0];
            check_high[t] = offset_high[0];
          end
        end
        3'd1: begin
          check_value[t] = offset_value[1 + t];
          check_high[t] = offset_high[1 + t];
        end
        3'd2: begin
          check_value[t] = offset_value[5 + t];
          check_high[t] = offset_high[5 + t];
        end
        3'd3: begin
          check_value[t] = offset_value[9 + t];
          check_high[t] = offset_high[9 + t];
        end
        default: begin
          check_value[t] = offset_value[(13 + t) % 16];
          check_high[t] = offset_high[(13 + t) % 16];
        end
      endcase
    end

    check_previous[0] = ((engine_beat == 4'd0) & (offset_phase == 3'd1)) ? offset_value[0] : last_offset;
    for (int t = 1; t < 4; t++) begin
      check_previous[t] = check_value[t - 1];
    end

    offsets_wrong = 1'b0;
    for (int t = 0; t < 4; t++) begin
      logic [8:0] index;
      index = 9'(index_base) + 9'({offset_phase, 2'b00}) + 9'(t) - 9'd3;
      check_present[t] = (index <= 9'(rows));
      check_final[t] = (index == 9'(rows));
      end_offset[t] = 16'(engine_byte_base) + check_value[t];
      if (check_present[t] & (check_high[t] | (check_value[t] < check_previous[t]))) begin
        offsets_wrong = 1'b1;
      end
      if (check_final[t] & (check_value[t] != 16'(engine_length))) begin
        offsets_wrong = 1'b1;
      end
    end
    if ((engine_beat == 4'd0) & (offset_phase == 3'd1) & (offset_high[0] | (offset_value[0] != 16'd0))) begin
      offsets_wrong = 1'b1;
    end
  end

  // OFFSET PACKING
  // End offsets are written as their low 12 bits, five to a word, and the string columns of a batch follow
  // each other in the words without a gap. A word that two columns share waits in held until it is full,
  // or until the batch's last end offset, which is written in the cycle after.
  logic [3:0][11:0]   held;
  logic [2:0]         held_count;
  logic [5:0]         pack_address;
  logic [63:0]        pack_word;
  logic               pack_write;
  logic [2:0]         present_count;
  logic [7:0][11:0]   joined;
  logic [3:0]         joined_count;
  logic               pack_emit;

  always_comb begin
    present_count = '0;
    for (int t = 0; t < 4; t++) begin
      present_count = present_count + 3'(check_present[t]);
    end
    joined = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < held_count) begin
        joined[k] = held[k];
      end
    end
    for (int t = 0; t < 4; t++) begin
      joined[3'(held_count) + 3'(t)] = end_offset[t][11:0];
    end
    joined_count = engine_valid ? 4'(held_count) + 4'(present_count) : 4'(held_count);
    pack_emit = engine_valid & (joined_count >= 4'd5);
    flush_next = engine_last & engine_last_text & (engine_beat == offset_last_beat) & (joined_count != 4'd5)
                 & (joined_count != 4'd0);
    pack_write = pack_emit | pack_flush;
    pack_word = pack_flush ? {4'd0, 12'd0, held[3], held[2], held[1], held[0]}
                           : {4'd0, joined[4], joined[3], joined[2], joined[1], joined[0]};
  end

  // A framing fault also cancels a flush due in the next cycle, which would be written after the fill half
  // has moved on and so land in the other batch's offsets.
  always_ff @(posedge clk) begin
    if (reset | take | framing_early | framing_missing) begin
      held_count <= '0;
      pack_address <= '0;
      pack_flush <= 1'b0;
    end else begin
      pack_flush <= flush_next;
      if (pack_write) begin
        pack_address <= pack_address + 6'd1;
      end
      if (pack_flush) begin
        held_count <= '0;
      end else if (engine_valid) begin
        held_count <= 3'(pack_emit ? joined_count - 4'd5 : joined_count);
        for (int k = 0; k < 4; k++) begin
          held[k] <= (pack_emit && k < 3) ? joined[k + 5] : joined[k];
        end
      end
    end
  end

  // A column whose strings reach 4,096 bytes ends where it starts in the low 12 bits, so the row where it
  // reaches them is kept for fetch. The string words of a batch allow one such column.
  logic               long_seen;
  logic [3:0]         long_column;
  logic [6:0]         long_row;

  always_ff @(posedge clk) begin
    if (reset | take) begin
      long_seen <= 1'b0;
    end else if (engine_valid && !long_seen) begin
      for (int t = 3; t >= 0; t--) begin
        if (check_present[t] && (check_value[t] == 16'd4096)) begin
          logic [8:0] index;
          index = 9'(index_base) + 9'({offset_phase, 2'b00}) + 9'(t) - 9'd3;
          long_seen <= 1'b1;
          long_column <= engine_column;
          long_row <= 7'(index - 9'd1);
        end
      end
    end
  end

  // WRITE BUS
  logic               walk_write;
  logic               write_half_next;
  logic [3:0]         fixed_enable_next;
  logic [3:0]         string_enable_next;
  logic [3:0][6:0]    bank_address_next;
  logic [3:0][63:0]   bank_data_next;
  logic               offset_enable_next;
  logic [5:0]         offset_address_next;
  logic [63:0]        offset_data_next;
  logic               validity_enable_next;
  logic [5:0]         validity_address_next;
  logic [2:0]         phase_count;

  assign walk_write = (state == STATE_WALK) & head_valid & ~framing_early & ~framing_missing
                    & ((part != PART_OFFSETS) | queue_room)
                    & ((part != PART_BYTES) | string_free[fill_half] | string_clear);
  assign offsets_push = walk_write & (part == PART_OFFSETS);
  assign phase_count = (words_left >= 10'd4) ? 3'd4 : 3'(words_left);

  always_comb begin
    write_half_next = fill_half;
    fixed_enable_next = '0;
    string_enable_next = '0;
    offset_enable_next = pack_write;
    validity_enable_next = 1'b0;
    offset_address_next = pack_address;
    offset_data_next = pack_word;
    validity_address_next = {fill_half, column, phase[0]};
    for (int b = 0; b < 4; b++) begin
      logic [1:0] slot;
      slot = 2'(b) - pointer[1:0];
      bank_data_next[b] = phase_words[slot];
      bank_address_next[b] = 7'((pointer >> 2) + 10'(b < int'(pointer[1:0])));
      if (walk_write & (3'(slot) < phase_count)) begin
        fixed_enable_next[b] = (part == PART_VALUES);
        string_enable_next[b] = (part == PART_BYTES);
      end
    end
    if (part == PART_VALIDITY) begin
      bank_data_next[0] = head_data[64 * phase[0] +: 64];
      validity_enable_next = walk_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fixed_write_enable <= '0;
      string_write_enable <= '0;
      offset_write_enable <= 1'b0;
      validity_write_enable <= 1'b0;
    end else begin
      fixed_write_enable <= fixed_enable_next;
      string_write_enable <= string_enable_next;
      offset_write_enable <= offset_enable_next;
      validity_write_enable <= validity_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    write_half <= write_half_next;
    bank_write_address <= bank_address_next;
    bank_write_data <= bank_data_next;
    offset_write_address <= offset_address_next;
    offset_write_data <= offset_data_next;
    validity_write_address <= validity_address_next;
  end

  // SEQUENCING
  logic               walk_step;
  logic               walk_end;
  logic               offsets_fault_now;

  assign walk_step = walk_write;
  assign walk_end = walk_step & part_done & ((part == PART_VALUES) | (part == PART_BYTES) | ((part == PART_OFFSETS) & (string_length == 13'd0))) & last_column;
  assign offsets_fault_now = engine_valid & offsets_wrong;

  always_comb begin
    pop = 1'b0;
    state_next = state;
    finish = 1'b0;
    finish_dropped = 1'b0;
    enter = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (take) begin
          pop = 1'b1;
          state_next = STATE_CHECK;
        end
      end
      STATE_CHECK: begin
        state_next = STATE_DECIDE;
      end
      STATE_DECIDE: begin
        if (descriptor_fault | capacity_fault | (rows == 8'd0) | descriptor_last) begin
          finish = 1'b1;
          finish_dropped = descriptor_fault | capacity_fault | ((rows == 8'd0) != descriptor_last);
          state_next = descriptor_last ? STATE_IDLE : STATE_DRAIN;
        end else begin
          enter = 1'b1;
          state_next = STATE_WALK;
        end
      end
      STATE_WALK: begin
        if (framing_early | framing_missing) begin
          pop = 1'b1;
          finish = 1'b1;
          finish_dropped = 1'b1;
          state_next = framing_early ? STATE_IDLE : STATE_DRAIN;
        end else if (walk_step) begin
          pop = phase_last;
          if (walk_end & offsets_busy) begin
            state_next = STATE_SETTLE;
          end else if (walk_end) begin
            finish = 1'b1;
            finish_dropped = offsets_fault | offsets_fault_now;
            state_next = STATE_IDLE;
          end else if (part_done & ((part == PART_VALUES) | (part == PART_BYTES) | ((part == PART_OFFSETS) & (string_length == 13'd0)))) begin
            enter = 1'b1;
          end
        end
      end
      // The batch ends once the engine has written and checked its last word.
      STATE_SETTLE: begin
        if (~offsets_busy) begin
          finish = 1'b1;
          finish_dropped = offsets_fault | offsets_fault_now;
          state_next = STATE_IDLE;
        end
      end
      STATE_DRAIN: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = STATE_IDLE;
          end
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      entered <= 1'b0;
      fill_half <= 1'b0;
      offsets_fault <= 1'b0;
      error_event <= '0;
      batch_dropped <= 1'b0;
      fill_start <= '0;
      fill_done <= '0;
      fill_marker <= 1'b0;
      string_end <= '0;
      string_held <= '0;
    end else begin
      state <= state_next;
      entered <= enter;
      error_event <= '0;
      batch_dropped <= 1'b0;
      fill_start <= '0;
      fill_done <= '0;
      fill_marker <= 1'b0;
      if (take) begin
        offsets_fault <= 1'b0;
        fill_start[fill_half] <= 1'b1;
      end
      if (state == STATE_DECIDE) begin
        error_event[ERROR_DESCRIPTOR] <= descriptor_fault;
        error_event[ERROR_CAPACITY] <= ~descriptor_fault & capacity_fault;
        error_event[ERROR_FRAMING] <= ~descriptor_fault & ~capacity_fault & ((rows == 8'd0) != descriptor_last);
      end
      if (framing_early | framing_missing) begin
        error_event[ERROR_FRAMING] <= 1'b1;
      end
      if (offsets_fault_now & ~offsets_fault) begin
        error_event[ERROR_OFFSETS] <= 1'b1;
      end
      if (offsets_fault_now) begin
        offsets_fault <= 1'b1;
      end
      // A batch of no rows, or a dropped one, gives up its strings at once, so the half's strings stay
      // those of the batch before it, which the string queues may still read.
      if (finish & ~finish_dropped & (rows != 8'd0)) begin
        string_end[fill_half] <= string_cursor[8:0];
        string_held[fill_half] <= string_cursor - 10'(string_start);
      end
      if (finish) begin
        fill_done[fill_half] <= 1'b1;
        fill_marker <= finish_dropped | (rows == 8'd0);
        batch_dropped <= finish_dropped;
        fill_half <= ~fill_half;
      end
    end
  end

  // WALK REGISTERS
  always_ff @(posedge clk) begin
    // Column 15 stands before column 0, so the entry to column 0 is the same step as to any other.
    if (take) begin
      column <= 4'd15;
      fixed_cursor <= '0;
      string_cursor <= 10'(string_end[fill_half]);
      string_start <= string_end[fill_half];
      string_shut <= 11'(string_end[fill_half]) + 11'd512 - 11'(string_held[fill_half]) < 11'd20;
      string_bound <= 10'(string_end[fill_half]) + 10'd492 - string_held[fill_half];
      offset_cursor <= '0;
      entry_cursor <= '0;
    end

    if (enter) begin
      column <= enter_column;
      column_text <= next_string;
      phase <= 3'd0;
      if (next_validity) begin
        part <= PART_VALIDITY;
      end else if (next_string) begin
        part <= PART_OFFSETS;
      end else begin
        part <= PART_VALUES;
      end
      offset_beat <= '0;
      words_left <= next_words;
      string_length <= next_bytes;
      offset_base <= offset_cursor;
      offset_entry <= entry_cursor;
      string_byte_base <= {string_cursor, 3'b000};
      string_clear <= ~string_shut & (string_cursor <= string_bound);
      if (next_string) begin
        pointer <= string_cursor;
        string_cursor <= string_cursor + next_words;
        if (4'(entry_cursor) + 4'(rows_left) >= 4'd5) begin
          offset_cursor <= offset_cursor + rows_fifths + 6'd1;
          entry_cursor <= 3'(4'(entry_cursor) + 4'(rows_left) - 4'd5);
        end else begin
          offset_cursor <= offset_cursor + rows_fifths;
          entry_cursor <= entry_cursor + rows_left;
        end
      end else begin
        pointer <= enter_fixed_base;
        fixed_cursor <= fixed_cursor + next_span;
      end
    end else if (walk_step) begin
      if (phase_last) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
      end

      case (part)
        PART_VALIDITY: begin
          if (part_done) begin
            part <= column_text ? PART_OFFSETS : PART_VALUES;
          end
        end
        PART_OFFSETS: begin
          offset_beat <= offset_beat + 4'd1;
          if (part_done) begin
            part <= PART_BYTES;
          end
        end
        default: begin
          pointer <= pointer + 10'd4;
          string_clear <= ~string_shut & (11'(pointer) + 11'd4 <= 11'(string_bound));
          words_left <= words_left - 10'(phase_count);
        end
      endcase
    end
  end

  // A framing fault drops the batch, so the engine stops with it before the next batch takes the half.
  always_ff @(posedge clk) begin
    if (reset | framing_early | framing_missing) begin
      engine_valid <= 1'b0;
    end else if (engine_load) begin
      engine_valid <= 1'b1;
    end else if (engine_last) begin
      engine_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid) begin
      last_offset <= check_value[3];
      offset_phase <= offset_phase + 3'd1;
    end
    if (engine_last) begin
      for (int t = 0; t < 3; t++) begin
        offset_carry[t] <= {offset_high[13 + t], offset_value[13 + t]};
      end
    end
    if (engine_load) begin
      offset_phase <= (load_beat.beat == 4'd0) ? 3'd1 : 3'd0;
    end
  end

  // RECORDS
  logic [1:0][7:0]              record_rows;
  logic [1:0]                   record_end;
  logic [1:0]                   record_dropped;
  config_t [1:0]                record_settings;
  logic [1:0][15:0]             record_validity;
  logic [1:0][15:0][9:0]        record_fixed_base;
  logic [1:0][15:0][12:0]       record_string_base;
  logic [1:0][15:0][5:0]        record_offset_base;
  logic [1:0][15:0][2:0]        record_offset_entry;
  logic [1:0]                   record_long;
  logic [1:0][3:0]              record_long_column;
  logic [1:0][6:0]              record_long_row;
  logic [1:0][9:0]              record_string_stop;
  for (genvar h = 0; h < 2; h++) begin : g_record
    logic header_clk;

    clock_gate u_header_gate (
      .clk       (clk),
      .enable    ((take & (fill_half == h)) | reset),
      .test_mode (test_mode),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      record_rows[h] <= descriptor_rows;
      record_end[h] <= head_data[8];
      record_settings[h] <= settings;
      record_validity[h] <= descriptor_validity & active_columns;
    end

    always_ff @(posedge clk) begin
      if (finish & (fill_half == h)) begin
        record_dropped[h] <= finish_dropped;
        record_string_stop[h] <= string_cursor;
        record_long[h] <= long_seen;
        record_long_column[h] <= long_column;
        record_long_row[h] <= long_row;
      end
    end

    // The bases are copied from the walk registers in the cycle after the entry, when they still hold the
    // column's start, so the entry sums do not drive all 32 base registers.
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic base_clk;

      clock_gate u_base_gate (
        .clk       (clk),
        .enable    ((entered & (column == c) & (fill_half == h)) | reset),
        .test_mode (test_mode),
        .gated_clk (base_clk)
      );

      logic [9:0]  column_fixed_base;
      logic [12:0] column_string_base;
      logic [5:0]  column_offset_base;
      logic [2:0]  column_offset_entry;

      always_ff @(posedge base_clk) begin
        column_fixed_base <= pointer;
        column_string_base <= string_byte_base;
        column_offset_base <= offset_base;
        column_offset_entry <= offset_entry;
      end

      assign record_fixed_base[h][c] = column_fixed_base;
      assign record_string_base[h][c] = column_string_base;
      assign record_offset_base[h][c] = column_offset_base;
      assign record_offset_entry[h][c] = column_offset_entry;
    end

    assign batch[h].rows = record_rows[h];
    assign batch[h].end_of_set = record_end[h];
    assign batch[h].dropped = record_dropped[h];
    assign batch[h].settings = record_settings[h];
    assign batch[h].has_validity = record_validity[h];
    assign batch[h].fixed_base = record_fixed_base[h];
    assign batch[h].string_base = record_string_base[h];
    assign batch[h].offset_base = record_offset_base[h];
    assign batch[h].offset_entry = record_offset_entry[h];
    assign batch[h].long_string = record_long[h];
    assign batch[h].long_column = record_long_column[h];
    assign batch[h].long_row = record_long_row[h];
    assign batch[h].string_stop = record_string_stop[h];
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push & skid_valid & ~head_free)) else $error("ingest skid buffer overflow");
      assert (!(fill_start[0] & fill_start[1])) else $error("ingest started two halves");
      assert (!engine_valid | (offset_phase <= offset_phase_last)) else $error("ingest offset engine past its beat");
      assert ((state != STATE_IDLE) | ~engine_valid) else $error("ingest offset engine busy between batches");
      assert ((state != STATE_IDLE) | (queue_count == 2'd0)) else $error("ingest offsets queue busy between batches");
      assert (!pack_write | (state == STATE_WALK) | (state == STATE_SETTLE)) else $error("ingest wrote an offset word after its batch ended");
      assert (queue_count <= 2'(OFFSET_QUEUE)) else $error("ingest offsets queue overflow");
      assert (descriptors_held <= 2'd2) else $error("ingest holds more descriptors than the buffer");
      assert (!take | (descriptors_held != 2'd0)) else $error("ingest parsed a beat the port did not take as a descriptor");
      assert (!(|string_enable_next) | string_free[fill_half]
              | (11'(10'(pointer - 10'(string_start))) + 11'(phase_count) + 11'(string_held[fill_half]) <= 11'd512))
        else $error("ingest wrote string bytes over a word of the last batch in the half before its grants");
      assert ((state != STATE_WALK) | (part != PART_BYTES) | (string_clear == (~string_shut & (pointer <= string_bound))))
        else $error("ingest string_clear does not follow the pointer");
    end
  end

endmodule
