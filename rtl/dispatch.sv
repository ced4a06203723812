// Dispatch: reads each string column into a byte queue of its own and splits sized fields into lane slots.
module dispatch
  import row_encoder_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,

  // BATCHES
  input  batch_t [1:0]             batch,
  input  logic [1:0]               half_full,
  output logic [1:0]               record_taken,

  // FIELDS
  input  sized_field_t [LANES-1:0] sized,
  input  logic [LANES-1:0]         sized_valid,
  output logic                     sized_ready,

  // STRING READS
  output logic [1:0][3:0]          string_bank_enable,
  output logic [1:0][3:0][6:0]     string_bank_address,
  input  logic [1:0][3:0][63:0]    string_bank_data,
  output logic [1:0]               string_release,

  // SLOTS
  output slot_t [LANES-1:0]        slot,
  input  logic                     advance
);

  // SIZES
  localparam int QUEUES = 16;                               // one for each string column
  localparam int QUADS = 16;                                // four words each, word b in bank b
  localparam int SLOTS = 4 * LANES;                         // slot queue
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int LANES_BITS = $clog2(LANES + 1);            // a field index or LANES
  localparam int STARVE = 8;                                // cycles a request waits before it goes first
  localparam int WAIT_BITS = 5;

  // Queue modes by the count of string columns: four quads a queue up to four columns, two up to
  // eight, one above.
  localparam logic [1:0] MODE_ONE = 2'd0;
  localparam logic [1:0] MODE_TWO = 2'd1;
  localparam logic [1:0] MODE_FOUR = 2'd2;

  typedef enum logic [1:0] {
    WORD_FREE,
    WORD_FLIGHT,
    WORD_LANDED,
    WORD_DROPPED                                            // passed while in flight, discarded on landing
  } word_state_t;

  function automatic logic [3:0] quad_of(input logic [3:0] queue, input logic [9:0] word, input logic [1:0] mode);
    case (mode)
      MODE_FOUR: quad_of = {queue[1:0], word[3:2]};
      MODE_TWO: quad_of = {queue[2:0], word[2]};
      default: quad_of = queue;
    endcase
  endfunction

  function automatic logic [3:0] queue_of(input logic [3:0] quad, input logic [1:0] mode);
    case (mode)
      MODE_FOUR: queue_of = {2'd0, quad[3:2]};
      MODE_TWO: queue_of = {1'b0, quad[3:1]};
      default: queue_of = quad;
    endcase
  endfunction

  // Word position of a slot in its queue, modulo the queue's words
  function automatic logic [3:0] position_of(input logic [3:0] quad, input logic [1:0] bank, input logic [1:0] mode);
    case (mode)
      MODE_FOUR: position_of = {quad[1:0], bank};
      MODE_TWO: position_of = {1'b0, quad[0], bank};
      default: position_of = {2'd0, bank};
    endcase
  endfunction

  function automatic logic [4:0] capacity_of(input logic [1:0] mode);
    return 5'd4 << mode;
  endfunction

  // FIELD RECORDS
  typedef struct packed {
    logic [63:0] value;
    logic null_value;
    column_format_t format;
    logic [0:0] half;
    logic row_first;
    logic row_last;
    logic batch_last;
    logic packet_end;
    logic [12:0] value_length;
    logic [12:0] row_length;
    logic [4:0] columns;
    logic owns;                                             // string field: its bytes pass its queue
    logic bytes;                                            // and it sends some of them
    logic [8:0] more;                                       // slots after the first
  } entry_t;

  function automatic entry_t entry_of(input sized_field_t sized_field);
    entry_t entry;
    logic [12:0] length;
    length = sized_field.field.value[12:0];
    entry.value = sized_field.field.value;
    entry.null_value = sized_field.field.null_value;
    entry.format = sized_field.field.format;
    entry.half = sized_field.field.half;
    entry.row_first = sized_field.field.row_first;
    entry.row_last = sized_field.field.row_last;
    entry.batch_last = sized_field.field.batch_last;
    entry.packet_end = sized_field.field.row_last & sized_field.packet_end;
    entry.value_length = sized_field.value_length;
    entry.row_length = sized_field.row_length[12:0];
    entry.columns = sized_field.field.columns;
    entry.owns = sized_field.field.format.kind == TYPE_STRING;
    entry.bytes = entry.owns & ~sized_field.field.null_value & (length != '0);
    entry.more = (entry.bytes && length > 13'(STRING_FIRST_BYTES)) ? 9'((length - 13'(STRING_FIRST_BYTES) + 13'd15) >> 4) : '0;
    return entry;
  endfunction

  // SLOT RECORDS
  // A string slot carries its place in its queue where a fixed-width slot carries its value.
  typedef struct packed {
    logic [3:0] queue;
    logic [9:0] word;                                       // word of the slot's first byte
    logic [2:0] offset;
    logic [9:0] last_word;                                  // last word that holds the slot's bytes
    logic [12:0] consume_end;                               // byte after those the slot passes
    logic [23:0] unused;
  } place_t;

  typedef struct packed {
    logic first;
    logic last;
    logic bytes;
    logic owns;
    logic batch_end;
    logic [4:0] byte_count;
    logic [63:0] value;                                     // fixed width: the value; string: place_t
    logic null_value;
    column_format_t format;
    logic [0:0] half;
    logic row_first;
    logic row_last;
    logic packet_end;
    logic [12:0] value_length;
    logic [12:0] row_length;
    logic [4:0] columns;
  } lane_t;

  // QUEUE WORDS
  word_state_t [QUADS-1:0][3:0] word_state;
  logic [QUADS-1:0][3:0]        word_half;
  logic [QUADS-1:0][3:0][7:0]   word_tag;                   // word index bits 9:2
  logic [QUADS-1:0][3:0][63:0]  word_data;
  logic [QUEUES-1:0][9:0]       landed_word;                // fill_word of the cycle before
  logic [2:0]                   landed_entered;             // and fill_entered
  logic                         landed_in;                  // those words are of the builder's batch
  logic                         landed_past;                // every word of the builder's batch is in
  logic [1:0]                   mode;
  logic [1:0]                   fill_mode;                  // copies of mode for the fill, the slots
  logic [1:0]                   slot_mode;                  // and the lane registers, kept apart by
  logic [1:0]                   lane_mode;                  // synthesis so that no flop drives them all

  // BUILDER STATE
  logic [QUEUES-1:0][9:0]       head_word;                  // first word that the builder still needs
  logic [QUEUES-1:0]            head_valid;                 // head_word is of the builder's batch
  logic [2:0]                   build_done;                 // batches whose last slot has been dealt

  // GROUPS
  // Two groups of fields are held, and the first is cut into slots.
  entry_t [1:0][LANES-1:0]      group;
  logic [1:0][LANES-1:0]        group_valid;
  logic [1:0]                   groups;                     // groups held, 0 to 2
  logic [1:0]                   groups_next;
  logic                         take;

  assign take = sized_ready & (|sized_valid);

  // A slot record from a field and the index of the slot in it
  function automatic lane_t slot_of(input entry_t field, input logic [8:0] chunk);
    lane_t record;
    logic [12:0] start;
    logic [12:0] length;
    logic [12:0] chunk_start;
    logic [12:0] chunk_rest;
    logic [12:0] chunk_end;
    place_t place;
    start = field.value[28:16];
    length = field.value[12:0];
    chunk_start = (chunk == '0) ? start : start + {chunk, 4'd0} - 13'd4;
    chunk_rest = length - (chunk_start - start);
    record = '0;
    record.first = chunk == '0;
    record.last = chunk == field.more;
    record.bytes = field.bytes;
    record.owns = field.owns;
    if (!field.bytes) begin
      record.byte_count = '0;
    end else if (chunk == '0) begin
      record.byte_count = (length > 13'(STRING_FIRST_BYTES)) ? 5'(STRING_FIRST_BYTES) : 5'(length);
    end else begin
      record.byte_count = (chunk_rest > 13'd16) ? 5'd16 : 5'(chunk_rest);
    end
    chunk_end = chunk_start + 13'(record.byte_count);
    place = '0;
    place.queue = field.value[35:32];
    place.word = chunk_start[12:3];
    place.offset = chunk_start[2:0];
    place.last_word = 10'((chunk_end - 13'd1) >> 3);
    place.consume_end = record.last ? start + length : chunk_end;
    record.batch_end = record.last & field.batch_last;
    record.value = field.owns ? place : field.value;
    record.null_value = field.null_value;
    record.format = field.format;
    record.half = field.half;
    record.row_first = field.row_first & (chunk == '0);
    record.row_last = field.row_last & record.last;
    record.packet_end = field.packet_end & record.last;
    record.value_length = field.value_length;
    record.row_length = field.row_length;
    record.columns = field.columns;
    return record;
  endfunction

  typedef struct packed {
    entry_t field;
    logic [8:0] chunk;
  } cut_t;

  // EXPANSION
  // The fields of both groups give up to LANES slots a cycle: the rest of the field at field_at in the
  // first group, then each later field in turn, on into the second group.
  localparam int FIELDS = 2 * LANES;

  logic [LANES_BITS-1:0]        field_at;
  logic [8:0]                   sent;                       // slots of the field at field_at already made
  cut_t [LANES-1:0]             made;
  logic [LANES:0]               made_count;
  logic [LANES_BITS-1:0]        field_at_next;
  logic [8:0]                   sent_next;
  logic [1:0]                   groups_done;                // groups whose fields are all cut, 0 to 2
  logic                         expand;
  logic                         expansion_free;

  always_comb begin
    entry_t [FIELDS-1:0] field_list;
    logic [FIELDS-1:0] present;
    logic [FIELDS-1:0][8:0] remaining;
    logic [FIELDS-1:0][LANES:0] share;
    logic [FIELDS:0][LANES+1:0] start_lane;
    logic stopped;

    for (int k = 0; k < FIELDS; k++) begin
      field_list[k] = group[k / LANES][k % LANES];
      present[k] = (k < LANES) ? (groups != '0) & group_valid[0][k] & (LANES_BITS'(k) >= field_at)
                               : (groups == 2'd2) & group_valid[1][k - LANES];
      remaining[k] = field_list[k].more + 9'd1 - ((k < LANES && LANES_BITS'(k) == field_at) ? sent : 9'd0);
      share[k] = !present[k] ? '0 : (remaining[k] > 9'(LANES)) ? (LANES+1)'(LANES) : (LANES+1)'(remaining[k]);
    end
    start_lane[0] = '0;
    for (int k = 0; k < FIELDS; k++) begin
      start_lane[k + 1] = start_lane[k] + (LANES+2)'(share[k]);
    end
    made_count = (start_lane[FIELDS] > (LANES+2)'(LANES)) ? (LANES+1)'(LANES) : (LANES+1)'(start_lane[FIELDS]);

    for (int j = 0; j < LANES; j++) begin
      entry_t field;
      logic [8:0] chunk;

      field = '0;
      chunk = '0;
      for (int k = 0; k < FIELDS; k++) begin
        if ((LANES+2)'(j) >= start_lane[k] && (LANES+2)'(j) < start_lane[k + 1]) begin
          field = field_list[k];
          chunk = 9'(j - int'(start_lane[k])) + ((k < LANES && LANES_BITS'(k) == field_at) ? sent : 9'd0);
        end
      end

      made[j].field = field;
      made[j].chunk = chunk;
    end

    // Fields whose last slot is made are passed, and the first that is not keeps its count.
    field_at_next = field_at;
    sent_next = sent;
    groups_done = (groups == 2'd2) ? 2'd2 : 2'(groups != '0);
    stopped = 1'b0;
    for (int k = 0; k < FIELDS; k++) begin
      if (present[k] && !stopped) begin
        if (!(remaining[k] <= 9'(LANES) && start_lane[k + 1] <= (LANES+2)'(LANES))) begin
          stopped = 1'b1;
          groups_done = 2'(k / LANES);
          field_at_next = LANES_BITS'(k % LANES);
          sent_next = ((start_lane[k] < (LANES+2)'(LANES)) ? 9'(LANES - int'(start_lane[k])) : 9'd0)
                      + ((k < LANES && LANES_BITS'(k) == field_at) ? sent : 9'd0);
        end
      end
    end
  end

  assign expand = (groups != '0) & expansion_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      field_at <= '0;
      sent <= '0;
    end else if (expand) begin
      if (groups_done == groups) begin
        field_at <= '0;
        sent <= '0;
      end else begin
        field_at <= field_at_next;
        sent <= sent_next;
      end
    end
  end

  assign groups_next = groups - (expand ? groups_done : 2'd0) + 2'(take);

  // Groups move down as they are cut, and a group taken goes to the first free place.
  always_ff @(posedge clk) begin
    logic [1:0] kept;
    kept = groups - (expand ? groups_done : 2'd0);
    if (reset) begin
      groups <= '0;
      group_valid <= '0;
      sized_ready <= 1'b0;
    end else begin
      groups <= groups_next;
      sized_ready <= groups_next < 2'd2;
      if (expand && groups_done == 2'd1) begin
        group_valid[0] <= group_valid[1];
      end
      if (take) begin
        group_valid[kept[0]] <= sized_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] kept;
    kept = groups - (expand ? groups_done : 2'd0);
    if (expand && groups_done == 2'd1) begin
      group[0] <= group[1];
    end
    for (int i = 0; i < LANES; i++) begin
      if (take) begin
        group[kept[0]][i] <= entry_of(sized[i]);
      end
    end
  end

  // SLOT QUEUE
  // Cut fields wait in a register and then join a ring of SLOTS slot records. The places of the first LANES
  // records are kept decoded in registers, so the dealt window is one level of AND-OR. SLOTS is a power of
  // two only at four lanes, so the tail and the write distance wrap at SLOTS, as the places do.
  cut_t [LANES-1:0]             expansion;
  logic [LANES:0]               expansion_count;
  lane_t [SLOTS-1:0]            ring;
  lane_t [LANES-1:0]            queued;
  place_t [LANES-1:0]           queued_place;
  logic [SLOT_BITS-1:0]         ring_tail;
  logic [SLOT_BITS:0]           queued_count;
  logic [LANES-1:0][SLOTS-1:0]  place_hot;                  // place k of the window is ring entry e
  logic                         append;
  logic [LANES:0]               dealt;

  assign append = (expansion_count != '0) & ((SLOT_BITS+1)'(SLOTS) - queued_count >= (SLOT_BITS+1)'(expansion_count));
  assign expansion_free = (expansion_count == '0) | append;

  always_ff @(posedge clk) begin
    if (reset) begin
      expansion_count <= '0;
    end else if (expansion_free) begin
      expansion_count <= expand ? made_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (expand && expansion_free) begin
      expansion <= made;
    end
  end

  lane_t [LANES-1:0] cut_slot;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      cut_slot[j] = slot_of(expansion[j].field, expansion[j].chunk);
    end
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_ring
    logic ring_clk;
    logic [SLOT_BITS-1:0] distance;
    logic write;

    assign distance = SLOT_BITS'(e) - ring_tail + ((SLOT_BITS'(e) < ring_tail) ? SLOT_BITS'(SLOTS) : '0);
    assign write = append & ((SLOT_BITS+1)'(distance) < (SLOT_BITS+1)'(expansion_count));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | write),
      .test_mode (test_mode),
      .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring[e] <= cut_slot[LANE_BITS'(distance)];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      queued[k] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        queued[k] = queued[k] | (ring[e] & {$bits(lane_t){place_hot[k][e]}});
      end
      queued_place[k] = queued[k].value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_count <= '0;
      ring_tail <= '0;
      for (int k = 0; k < LANES; k++) begin
        place_hot[k] <= SLOTS'(1) << k;
      end
    end else begin
      queued_count <= queued_count - (SLOT_BITS+1)'(dealt) + (append ? (SLOT_BITS+1)'(expansion_count) : '0);
      if (append) begin
        logic [SLOT_BITS:0] tail;
        tail = (SLOT_BITS+1)'(ring_tail) + (SLOT_BITS+1)'(expansion_count);
        ring_tail <= SLOT_BITS'((tail >= (SLOT_BITS+1)'(SLOTS)) ? tail - (SLOT_BITS+1)'(SLOTS) : tail);
      end
      for (int k = 0; k < LANES; k++) begin
        for (int d = 0; d <= LANES; d++) begin
          if (int'(dealt) == d) begin
            place_hot[k] <= (place_hot[k] << d) | (place_hot[k] >> (SLOTS - d));
          end
        end
      end
    end
  end

  // DEALING
  // The first LANES queued slots go to the lanes as far as their bytes have landed, and a slot that
  // ends a batch ends the cycle. A queue's words land in grant order two cycles after the grant, so
  // every word under the fill pointer of the cycle before is in.
  logic [LANES-1:0] lane_go;

  always_comb begin
    logic stopped;
    stopped = ~advance;
    dealt = '0;
    for (int j = 0; j < LANES; j++) begin
      logic ready;
      ready = ~queued[j].bytes | landed_past | (landed_in & (queued_place[j].last_word < landed_word[queued_place[j].queue]));
      stopped = stopped | ((SLOT_BITS+1)'(j) >= queued_count) | ~ready;
      lane_go[j] = ~stopped;
      dealt = dealt + (LANES+1)'(lane_go[j]);
      stopped = stopped | queued[j].batch_end;
    end
  end

  // LANE REGISTERS
  lane_t [LANES-1:0]  lane;
  place_t [LANES-1:0] lane_place;
  logic [LANES-1:0]   lane_valid;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_place[j] = lane[j].value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else if (advance) begin
      lane_valid <= lane_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane <= queued[LANES-1:0];
    end
  end

  // HEAD ADVANCE
  // The words that the dealt slots have passed are freed in the cycle after the deal, from the registered
  // first position and count, which keeps the dealing decision off the word states. The grants of that
  // cycle count the freed slots as open, so a read is granted as early as when they were freed at once.
  // The lane registers read the words in the next cycle in which the lanes advance, and until then their
  // queues are granted no read, so no freed word is overwritten before its slot has taken it.
  logic [QUEUES-1:0]       passing;
  logic [QUEUES-1:0][9:0]  pass_from;
  logic [QUEUES-1:0][9:0]  pass_to;
  logic [QUEUES-1:0][0:0]  pass_half;
  logic [1:0]              batch_passed;
  logic                    batch_end;

  always_comb begin
    passing = '0;
    pass_from = '0;
    pass_to = '0;
    pass_half = '0;
    batch_passed = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      logic consume;
      consume = lane_go[j] & queued[j].owns;
      for (int q = 0; q < QUEUES; q++) begin
        if (consume && queued_place[j].queue == 4'(q)) begin
          pass_from[q] = head_valid[q] ? head_word[q] : queued_place[j].word;
          pass_half[q] = queued[j].half;
        end
      end
    end
    for (int j = 0; j < LANES; j++) begin
      logic consume;
      consume = lane_go[j] & queued[j].owns;
      for (int q = 0; q < QUEUES; q++) begin
        if (consume && queued_place[j].queue == 4'(q)) begin
          passing[q] = 1'b1;
          pass_to[q] = queued_place[j].consume_end[12:3];
        end
      end
      if (lane_go[j] && queued[j].batch_end) begin
        batch_passed[queued[j].half] = 1'b1;
      end
    end
    batch_end = |batch_passed;
  end

  logic [QUEUES-1:0]       freeing;                          // passing, pass_half and batch_passed
  logic [QUEUES-1:0][0:0]  free_half;                        // of the cycle before
  logic [1:0]              batch_freed;
  logic [QUEUES-1:0][3:0]  free_start;                       // position of pass_from
  logic [QUEUES-1:0][4:0]  free_span;                        // words passed, 16 for 16 or more

  always_ff @(posedge clk) begin
    if (reset) begin
      freeing <= '0;
      batch_freed <= '0;
    end else begin
      freeing <= passing;
      batch_freed <= batch_passed;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [9:0] span;
      span = pass_to[q] - pass_from[q];
      free_start[q] <= pass_from[q][3:0];
      free_span[q] <= (span >= 10'd16) ? 5'd16 : 5'(span);
    end
    free_half <= pass_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      build_done <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (passing[q]) begin
          head_valid[q] <= 1'b1;
          head_word[q] <= pass_to[q];
        end
      end
      if (batch_end) begin
        head_valid <= '0;
        build_done <= build_done + 3'd1;
      end
    end
  end

  // OUTPUT
  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (reset | advance),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [3:0][63:0] bank_word;
    logic [2:0][63:0] words;
    logic [191:0] shifted;
    logic [127:0] data;
    logic valid;
    lane_t held;

    // Each of the slot's three words lies in its own bank, so each bank's word is picked from the quads
    // and the three are then put in order.
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        logic [9:0] word;
        word = lane_place[j].word + 10'(2'(2'(b) - lane_place[j].word[1:0]));
        bank_word[b] = word_data[quad_of(lane_place[j].queue, word, lane_mode)][b];
      end
      for (int k = 0; k < 3; k++) begin
        words[k] = bank_word[2'(lane_place[j].word[1:0] + 2'(k))];
      end
      shifted = words >> {lane_place[j].offset, 3'd0};
      if (!lane[j].bytes) begin
        data = {64'd0, lane[j].value};
      end else if (lane[j].first) begin
        data = {32'd0, shifted[95:0]};
      end else begin
        data = shifted[127:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (advance) begin
        valid <= lane_valid[j];
      end
    end

    always_ff @(posedge out_clk) begin
      held <= lane[j];
      slot[j].data <= data;
    end

    always_comb begin
      slot[j].valid = valid;
      slot[j].row_first = held.row_first;
      slot[j].row_length = {19'd0, held.row_length};
      slot[j].columns = held.columns;
      slot[j].row_last = held.row_last;
      slot[j].packet_end = held.packet_end;
      slot[j].batch_last = held.batch_end;
      slot[j].half = held.half;
      slot[j].chunk = ~held.first;
      slot[j].null_value = held.null_value;
      slot[j].format = held.format;
      slot[j].byte_count = held.byte_count;
      slot[j].value_length = held.value_length;
    end
  end

  // FILL
  // The queues read the batches in the order that ingest fills the halves, a batch at a time, each
  // string column from its first word to its last. A batch's record is taken when the queues move to
  // it, and fetch keeps the half until then. The queues run at most one batch ahead of the builder, and
  // a batch in the same half as the one before, or in another queue mode, waits until the builder has
  // passed every batch before it.
  logic                    fill_in;                           // the queues work on a batch
  logic                    fill_half;
  logic                    fill_next;
  logic [2:0]              fill_entered;                      // batches with rows that the queues moved to
  logic                    fill_released;
  logic [4:0]              fill_strings;
  logic [QUEUES-1:0][9:0]  fill_word;
  logic [QUEUES-1:0][9:0]  fill_stop;
  logic [QUEUES-1:0][9:0]  fill_from;                         // fill_word, or the head when it is past it
  logic [QUEUES-1:0]       want;
  logic                    builder_past;                      // the builder has passed the fill's batch
  logic                    builder_in;                        // the builder works on the fill's batch
  logic                    fill_done;
  logic                    move;
  logic                    move_marker;
  logic [2:0]              fill_ahead;

  assign fill_ahead = fill_entered - build_done;
  assign builder_past = fill_ahead[2] | (fill_ahead == 3'd0);
  assign builder_in = fill_ahead == 3'd1;

  always_comb begin
    fill_done = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      fill_from[q] = (builder_in && head_valid[q] && head_word[q] > fill_word[q]) ? head_word[q] : fill_word[q];
      want[q] = fill_in & ~builder_past & (5'(q) < fill_strings) & (fill_from[q] < fill_stop[q]);
      if (want[q]) begin
        fill_done = 1'b0;
      end
    end
  end

  // Column tables of the next batch, registered from its record while its half is full, a cycle after the
  // record itself. The record holds still from then until the queues take it.
  typedef struct packed {
    logic [7:0]                 rows;
    logic                       dropped;
    logic [4:0]                 columns;
    logic [COLUMNS-1:0][2:0]    kind;
    logic [COLUMNS-1:0][12:0]   string_base;
    logic [9:0]                 string_stop;
  } record_t;

  record_t                 next_batch;                          // the record of fill_next, a cycle late
  logic [1:0]              record_seen;                         // the half's record is taken
  logic [1:0]              record_new;                          // full, with its record not yet taken
  logic                    next_loaded;
  logic                    next_full;
  logic                    next_seen;                           // the tables are of fill_next's record
  logic [4:0]              next_strings;
  logic [1:0]              next_mode;
  logic [QUEUES-1:0][9:0]  next_first;
  logic [QUEUES-1:0][9:0]  next_stop;
  logic                    next_marker;
  logic                    next_wait;
  logic                    lanes_waiting;

  always_ff @(posedge clk) begin
    next_batch.rows <= batch[fill_next].rows;
    next_batch.dropped <= batch[fill_next].dropped;
    next_batch.columns <= batch[fill_next].settings.columns;
    for (int c = 0; c < COLUMNS; c++) begin
      next_batch.kind[c] <= batch[fill_next].settings.column[c].kind;
    end
    next_batch.string_base <= batch[fill_next].string_base;
    next_batch.string_stop <= batch[fill_next].string_stop;
  end

  always_ff @(posedge clk) begin
    logic [4:0] rank;
    logic [COLUMNS-1:0] text;
    logic [QUEUES-1:0][9:0] first;
    first = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      text[c] = (next_batch.kind[c] == TYPE_STRING) & (5'(c) < next_batch.columns);
    end
    // Each column's rank is counted on its own, so that the counts are trees and not one chain.
    for (int c = 0; c < COLUMNS; c++) begin
      logic [4:0] below;
      below = '0;
      for (int d = 0; d < c; d++) begin
        below = below + 5'(text[d]);
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (text[c] && below == 5'(q)) begin
          first[q] = next_batch.string_base[c][12:3];
        end
      end
    end
    rank = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      rank = rank + 5'(text[c]);
    end
    next_strings <= rank;
    next_first <= first;
    for (int q = 0; q < QUEUES; q++) begin
      next_stop[q] <= (5'(q + 1) < rank) ? first[(q + 1) % QUEUES] : next_batch.string_stop;
    end
    next_mode <= (rank <= 5'd4) ? MODE_FOUR : (rank <= 5'd8) ? MODE_TWO : MODE_ONE;
    next_marker <= next_batch.dropped | (next_batch.rows == 8'd0);
  end

  // A batch without rows is passed over at once, so fetch may still hold its half when the queues come back
  // to it from the other half. The flag keeps its record from being taken twice. It clears while the half
  // is empty, which it is between any two of its batches, because fetch releases a half only after the
  // queues have taken its record.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_seen <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (!half_full[h]) begin
          record_seen[h] <= 1'b0;
        end else if ((move || move_marker) && fill_next == 1'(h)) begin
          record_seen[h] <= 1'b1;
        end
      end
    end
  end

  assign record_new = half_full & ~record_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_full <= 1'b0;
      next_loaded <= 1'b0;
    end else begin
      next_loaded <= record_new[fill_next] & ~move & ~move_marker;
      next_full <= next_loaded & record_new[fill_next] & ~move & ~move_marker;
    end
  end

  assign next_seen = next_full & record_new[fill_next];

  always_comb begin
    next_wait = (((fill_next == fill_half) | ((next_strings != '0) & (next_mode != mode))) & ~fill_ahead[2]
                 & (fill_ahead != 3'd0))
                | ((next_strings != '0) & (next_mode != mode) & lanes_waiting);
  end

  // The lane registers pick their words by the queue mode, so the mode holds while they wait.
  always_comb begin
    lanes_waiting = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (!advance && lane_valid[j] && lane[j].bytes) begin
        lanes_waiting = 1'b1;
      end
    end
  end

  assign move_marker = (~fill_in | fill_released) & next_seen & next_marker;
  assign move = (~fill_in | fill_released) & next_seen & ~next_marker & ~next_wait
                & (fill_ahead[2] | (fill_ahead <= 3'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_in <= 1'b0;
      fill_half <= 1'b1;
      fill_next <= 1'b0;
      fill_entered <= '0;
      fill_released <= 1'b0;
      fill_strings <= '0;
      mode <= MODE_FOUR;
      fill_mode <= MODE_FOUR;
      slot_mode <= MODE_FOUR;
      lane_mode <= MODE_FOUR;
      record_taken <= '0;
      string_release <= '0;
    end else begin
      record_taken <= '0;
      string_release <= '0;
      if (fill_in && !fill_released && fill_done) begin
        fill_released <= 1'b1;
        string_release[fill_half] <= 1'b1;
      end
      if (move_marker) begin
        fill_next <= ~fill_next;
        record_taken[fill_next] <= 1'b1;
      end
      if (move) begin
        fill_next <= ~fill_next;
        record_taken[fill_next] <= 1'b1;
        fill_in <= 1'b1;
        fill_half <= fill_next;
        fill_entered <= fill_entered + 3'd1;
        fill_released <= 1'b0;
        fill_strings <= next_strings;
        if (next_strings != '0) begin
          mode <= next_mode;
          fill_mode <= next_mode;
          slot_mode <= next_mode;
          lane_mode <= next_mode;
        end
      end
    end
  end

  // BANK GRANTS
  // The queues are ranked by the words they hold, fewest first, and a queue that has waited STARVE
  // cycles goes ahead of them all. The rank is registered, so the grants use the order of the cycle
  // before. The first queue gets its whole request, and the second the words of its request up to the
  // first bank that the first one took.
  logic [QUADS-1:0][2:0]       quad_held;
  logic [QUEUES-1:0][4:0]      held;
  logic [QUEUES-1:0][WAIT_BITS-1:0] waited;
  logic [3:0]                  first_queue;
  logic [QUEUES-1:0]           first_hot;                   // one-hot copies for the wide selects
  logic [QUEUES-1:0]           second_hot;
  logic                        first_valid;
  logic [3:0]                  second_queue;
  logic [QUEUES-1:0][2:0]      granted;
  logic [3:0]                  bank_busy;
  logic [3:0]                  grant_enable;
  logic [3:0][9:0]             grant_word;
  logic [3:0][3:0]             grant_quad;
  logic [3:0][3:0]             grant_queue;

  always_comb begin
    for (int p = 0; p < QUADS; p++) begin
      quad_held[p] = '0;
      for (int b = 0; b < 4; b++) begin
        quad_held[p] = quad_held[p] + 3'(word_state[p][b] != WORD_FREE);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      case (fill_mode)
        MODE_FOUR: held[q] = (q < 4) ? 5'(quad_held[4 * q]) + 5'(quad_held[4 * q + 1]) + 5'(quad_held[4 * q + 2])
                                       + 5'(quad_held[4 * q + 3]) : 5'd31;
        MODE_TWO: held[q] = (q < 8) ? 5'(quad_held[2 * q]) + 5'(quad_held[2 * q + 1]) : 5'd31;
        default: held[q] = 5'(quad_held[q]);
      endcase
    end
  end

  // A queue whose words the lane registers still have to read gets no read while the lanes wait.
  logic [QUEUES-1:0] blocked;

  always_comb begin
    blocked = '0;
    for (int j = 0; j < LANES; j++) begin
      if (!advance && lane_valid[j] && lane[j].bytes) begin
        blocked[lane_place[j].queue] = 1'b1;
      end
    end
  end

  // Free slots for the words from a queue's fill word, the grants of the cycle before counted as taken
  function automatic logic [2:0] run_of(input logic [3:0] queue, input logic [9:0] from, input logic [9:0] stop,
                                       input logic [QUADS-1:0][3:0] open_slot, input logic [1:0] queue_mode);
    logic [2:0] count;
    logic stopped;
    count = '0;
    stopped = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic [9:0] word;
      word = from + 10'(i);
      stopped = stopped | (word >= stop) | ~open_slot[quad_of(queue, word, queue_mode)][word[1:0]];
      if (!stopped) begin
        count = 3'(i + 1);
      end
    end
    return count;
  endfunction

  logic [3:0]      taken_enable;                              // the grant of the cycle before
  logic [3:0][3:0] taken_quad;
  logic [3:0][7:0] taken_tag;
  logic [3:0][3:0] taken_queue;
  logic [3:0][9:0] taken_word;
  logic            taken_half;
  logic [3:0]      taken_stale;                               // passed by the builder since the grant

  logic [QUADS-1:0][3:0] open_slot;
  logic [QUADS-1:0][3:0] word_freed;                        // freed in this cycle
  logic [QUEUES-1:0]     can_ask;                           // wants words and the next one has a free slot
  logic [2:0]            first_run;
  logic [2:0]            second_run;
  logic [2:0]            second_granted;
  logic [9:0]            first_from;
  logic [9:0]            first_stop;
  logic                  first_asks;
  logic [9:0]            second_from;
  logic [9:0]            second_stop;
  logic                  second_asks;

  always_comb begin
    for (int p = 0; p < QUADS; p++) begin
      for (int b = 0; b < 4; b++) begin
        open_slot[p][b] = ((word_state[p][b] == WORD_FREE) | word_freed[p][b]) & ~(taken_enable[b] & (taken_quad[b] == 4'(p)));
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      can_ask[q] = want[q] & open_slot[quad_of(4'(q), fill_from[q], fill_mode)][fill_from[q][1:0]];
    end
    first_from = '0;
    first_stop = '0;
    first_asks = 1'b0;
    second_from = '0;
    second_stop = '0;
    second_asks = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      first_from = first_from | (fill_from[q] & {10{first_hot[q]}});
      first_stop = first_stop | (fill_stop[q] & {10{first_hot[q]}});
      first_asks = first_asks | (first_hot[q] & ~blocked[q] & want[q]);
      second_from = second_from | (fill_from[q] & {10{second_hot[q]}});
      second_stop = second_stop | (fill_stop[q] & {10{second_hot[q]}});
      second_asks = second_asks | (second_hot[q] & ~blocked[q] & want[q]);
    end
    first_run = first_asks ? run_of(first_queue, first_from, first_stop, open_slot, fill_mode) : '0;
    second_run = second_asks ? run_of(second_queue, second_from, second_stop, open_slot, fill_mode) : '0;
  end

  always_comb begin
    granted = '0;
    bank_busy = '0;
    grant_enable = '0;
    grant_word = '0;
    grant_quad = '0;
    grant_queue = '0;
    second_granted = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (first_hot[q]) begin
        granted[q] = first_run;
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic [9:0] word;
      word = first_from + 10'(i);
      if (3'(i) < first_run) begin
        bank_busy[word[1:0]] = 1'b1;
        grant_enable[word[1:0]] = 1'b1;
        grant_word[word[1:0]] = word;
        grant_quad[word[1:0]] = quad_of(first_queue, word, fill_mode);
        grant_queue[word[1:0]] = first_queue;
      end
    end
    begin
      logic stopped;
      stopped = 1'b0;
      for (int i = 0; i < 4; i++) begin
        logic [9:0] word;
        word = second_from + 10'(i);
        stopped = stopped | (3'(i) >= second_run) | bank_busy[word[1:0]];
        if (!stopped) begin
          second_granted = 3'(i + 1);
          grant_enable[word[1:0]] = 1'b1;
          grant_word[word[1:0]] = word;
          grant_quad[word[1:0]] = quad_of(second_queue, word, fill_mode);
          grant_queue[word[1:0]] = second_queue;
        end
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (second_hot[q]) begin
        granted[q] = granted[q] | second_granted;
      end
    end
  end

  // The slots of a grant change state in the cycle after it, beside the bank reads.

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_enable <= '0;
    end else begin
      taken_enable <= grant_enable;
    end
  end

  always_ff @(posedge clk) begin
    taken_quad <= grant_quad;
    taken_queue <= grant_queue;
    taken_word <= grant_word;
    taken_half <= fill_half;
    for (int b = 0; b < 4; b++) begin
      taken_tag[b] <= grant_word[b][9:2];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      taken_stale[b] = builder_past
                       | (builder_in & head_valid[taken_queue[b]] & (taken_word[b] < head_word[taken_queue[b]]));
    end
  end

  // Rank: the two best keys, a waiting queue first and then the fewest held words, found by a tree of
  // pairs from keys registered in the cycle before. A queue asks when the slot of its next word is free.
  typedef struct packed {
    logic       valid;
    logic [5:0] key;
    logic [3:0] queue;
  } candidate_t;

  typedef struct packed {
    candidate_t best;
    candidate_t runner;
  } pair_t;

  function automatic logic ranks_ahead(input candidate_t a, input candidate_t b);
    return a.valid & (~b.valid | (a.key <= b.key));
  endfunction

  function automatic pair_t join_pairs(input pair_t a, input pair_t b);
    pair_t joined;
    if (ranks_ahead(a.best, b.best)) begin
      joined.best = a.best;
      joined.runner = ranks_ahead(a.runner, b.best) ? a.runner : b.best;
    end else begin
      joined.best = b.best;
      joined.runner = ranks_ahead(b.runner, a.best) ? b.runner : a.best;
    end
    return joined;
  endfunction

  candidate_t [QUEUES-1:0] candidate;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      candidate[q].valid <= ~reset & can_ask[q];
      candidate[q].key <= (waited[q] >= WAIT_BITS'(STARVE)) ? {1'b0, ~waited[q]} : {1'b1, held[q]};
      candidate[q].queue <= 4'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_queue <= '0;
      second_queue <= '0;
      first_hot <= '0;
      second_hot <= '0;
    end else begin
      pair_t [QUEUES-1:0] level;
      for (int q = 0; q < QUEUES; q++) begin
        level[q].best = candidate[q];
        level[q].runner = '0;
      end
      for (int width = QUEUES / 2; width >= 1; width = width / 2) begin
        for (int n = 0; n < width; n++) begin
          level[n] = join_pairs(level[2 * n], level[2 * n + 1]);
        end
      end
      first_valid <= level[0].best.valid;
      first_queue <= level[0].best.queue;
      first_hot <= level[0].best.valid ? QUEUES'(1) << level[0].best.queue : '0;
      second_hot <= (level[0].runner.valid && level[0].runner.queue != level[0].best.queue)
                    ? QUEUES'(1) << level[0].runner.queue : '0;
      second_queue <= level[0].runner.queue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waited <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (!can_ask[q] || granted[q] != '0) begin
          waited[q] <= '0;
        end else if (!blocked[q] && waited[q] != '1) begin
          waited[q] <= waited[q] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      fill_word[q] <= fill_from[q] + 10'(granted[q]);
    end
    if (move) begin
      for (int q = 0; q < QUEUES; q++) begin
        fill_word[q] <= next_first[q];
        fill_stop[q] <= next_stop[q];
      end
    end
  end

  // LANDED WORDS
  logic [2:0]             landed_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      landed_entered <= '0;
    end else begin
      landed_entered <= fill_entered;
    end
  end

  always_ff @(posedge clk) begin
    landed_word <= fill_word;
  end

  assign landed_ahead = landed_entered - build_done;
  assign landed_in = landed_ahead == 3'd1;
  assign landed_past = ~landed_ahead[2] & (landed_ahead > 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      string_bank_enable <= '0;
    end else begin
      string_bank_enable[0] <= fill_half ? 4'd0 : grant_enable;
      string_bank_enable[1] <= fill_half ? grant_enable : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      string_bank_address[0][b] <= grant_word[b][8:2];
      string_bank_address[1][b] <= grant_word[b][8:2];
    end
  end

  // READ TAGS
  // A bank read lands two cycles after its grant, with the quad, half and word that it was granted for.
  // The string banks have no channel register: the macro's word goes from its pins to the queue slot.
  logic [1:0][3:0]       flight_valid;
  logic [1:0][3:0][3:0]  flight_quad;
  logic [1:0][3:0]       flight_half;
  logic [1:0][3:0][7:0]  flight_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], grant_enable};
    end
  end

  always_ff @(posedge clk) begin
    flight_quad <= {flight_quad[0], grant_quad};
    flight_half <= {flight_half[0], {4{fill_half}}};
    for (int b = 0; b < 4; b++) begin
      flight_tag[0][b] <= grant_word[b][9:2];
    end
    flight_tag[1] <= flight_tag[0];
  end

  // WORD SLOTS
  for (genvar p = 0; p < QUADS; p++) begin : g_quad
    for (genvar b = 0; b < 4; b++) begin : g_word
      logic word_clk;
      logic land;
      logic grant;
      logic pass;
      logic [3:0] queue;
      logic [3:0] position;
      logic [0:0] half;

      assign land = flight_valid[1][b] & (flight_quad[1][b] == p);
      assign grant = taken_enable[b] & (taken_quad[b] == p);
      assign queue = queue_of(4'(p), slot_mode);
      assign position = position_of(4'(p), 2'(b), slot_mode);
      assign half = grant ? taken_half : word_half[p][b];

      // The slot is freed when it lies between the queue's old and new head, or its batch has ended. The
      // distance is under the queue's words, so a span of that many or more frees them all.
      always_comb begin
        logic [3:0] distance;
        distance = (position - free_start[queue]) & 4'(capacity_of(slot_mode) - 5'd1);
        pass = (freeing[queue] & (free_half[queue] == half) & (5'(distance) < free_span[queue]))
               | batch_freed[half];
      end

      assign word_freed[p][b] = pass;

      always_ff @(posedge clk) begin
        if (reset) begin
          word_state[p][b] <= WORD_FREE;
        end else begin
          case (word_state[p][b])
            WORD_FREE: begin
              if (grant) begin
                word_state[p][b] <= (pass | taken_stale[b]) ? WORD_DROPPED : WORD_FLIGHT;
              end
            end
            // A granted word lands in the cycle after its slot changes state.
            WORD_FLIGHT: begin
              word_state[p][b] <= pass ? WORD_FREE : WORD_LANDED;
            end
            WORD_LANDED: begin
              if (pass) begin
                word_state[p][b] <= WORD_FREE;
              end
            end
            default: begin
              word_state[p][b] <= WORD_FREE;
            end
          endcase
        end
      end

      always_ff @(posedge clk) begin
        if (grant) begin
          word_half[p][b] <= taken_half;
          word_tag[p][b] <= taken_tag[b];
        end
      end

      clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | land),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data[p][b] <= string_bank_data[flight_half[1][b]][b];
      end

      in_flight_lands: assert property (@(posedge clk) disable iff (reset)
                                        word_state[p][b] inside {WORD_FLIGHT, WORD_DROPPED} |-> land)
        else $error("dispatch in_flight_lands: quad %0d bank %0d", p, b);

      // A word freed a cycle after its deal lies below the head that the deal left.
      freed_below_head: assert property (@(posedge clk) disable iff (reset)
                                         pass && !batch_freed[half] && (grant || word_state[p][b] != WORD_FREE)
                                         |-> {(grant ? taken_tag[b] : word_tag[p][b]), 2'(b)} < head_word[queue])
        else $error("dispatch freed_below_head: quad %0d bank %0d", p, b);

      // A read is granted only for a slot that holds nothing and has nothing in flight.
      grant_to_free_slot: assert property (@(posedge clk) disable iff (reset) grant |-> word_state[p][b] == WORD_FREE)
        else $error("dispatch grant_to_free_slot: quad %0d bank %0d", p, b);

      // A word lands as the one its slot was granted for, never as a word of a dropped request.
      landing_matches_grant: assert property (@(posedge clk) disable iff (reset)
                                              land && word_state[p][b] == WORD_FLIGHT
                                              |-> word_tag[p][b] == flight_tag[1][b]
                                                  && word_half[p][b] == flight_half[1][b])
        else $error("dispatch landing_matches_grant: quad %0d bank %0d", p, b);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) queued_count <= (SLOT_BITS+1)'(SLOTS));
  assert property (@(posedge clk) disable iff (reset) groups <= 2'd2);
  assert property (@(posedge clk) disable iff (reset) !take || groups < 2'd2);
  assert property (@(posedge clk) disable iff (reset)
                   !take || sized_valid[0] && (sized_valid & (sized_valid + 1'b1)) == '0);

  // The first queue of the registered order gets its whole request.
  first_gets_all: assert property (@(posedge clk) disable iff (reset)
                                   first_valid && !blocked[first_queue] && want[first_queue]
                                   |-> granted[first_queue] == run_of(first_queue, fill_from[first_queue],
                                                                      fill_stop[first_queue], open_slot, mode))
    else $error("dispatch first_gets_all: queue %0d was not granted its whole request", first_queue);

  // A queue never holds more words than its slots.
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_checks
    queue_within_depth: assert property (@(posedge clk) disable iff (reset)
                                         !want[q] || 10'(held[q]) <= 10'(capacity_of(mode)))
      else $error("dispatch queue_within_depth: queue %0d", q);
    wait_bound: assert property (@(posedge clk) disable iff (reset) waited[q] <= WAIT_BITS'(STARVE + QUEUES + 2))
      else $error("dispatch wait_bound: queue %0d waited %0d cycles", q, waited[q]);
  end

  // Each batch that the queues move to releases its half's strings once.
  logic [1:0] release_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_seen <= '0;
    end else begin
      release_seen <= release_seen | string_release;
      if (move) begin
        release_seen[fill_next] <= 1'b0;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_release_checks
    one_release_a_batch: assert property (@(posedge clk) disable iff (reset) !(string_release[h] && release_seen[h]))
      else $error("dispatch one_release_a_batch: half %0d released twice for one batch", h);
  end

endmodule
