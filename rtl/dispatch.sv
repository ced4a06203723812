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
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int CHUNK_LANES = 2;                           // lanes that can carry further chunks
  localparam int LEAD = 3;                                  // items planned ahead of the slots
  localparam int RECORDS = 4;

  typedef struct packed {
    logic [63:0] value;
    logic null_value;
    column_format_t format;
    logic [0:0] half;
    logic row_first;
    logic row_last;
    logic batch_last;
    logic packet_end;
    logic [3:0] fixed_length;
    logic [12:0] row_length;
    logic [4:0] columns;
  } entry_t;

  // An item fills one output cycle with further chunks of the current string, then whole
  // fields, and reads the bytes of at most one string.
  typedef struct packed {
    logic [1:0] chunks;
    logic [COUNT_BITS-1:0] fields;
    logic opens_string;                                     // a field with string bytes is among them
    logic [LANE_BITS-1:0] string_index;
  } item_t;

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
    entry.fixed_length = sized_field.value_length[3:0];
    entry.row_length = sized_field.row_length[12:0];
    entry.columns = sized_field.field.columns;
    return entry;
  endfunction

  function automatic logic has_bytes(input entry_t entry);
    return entry.format.kind == TYPE_STRING && !entry.null_value && entry.value[12:0] != '0;
  endfunction

  function automatic logic has_chunks(input entry_t entry);
    return has_bytes(entry) && entry.value[12:0] > 13'(STRING_FIRST_BYTES);
  endfunction

  // Word of the first read of a string. Reads of a string are aligned to its start less four
  // bytes, so that every further chunk starts at the same byte of a read, (start + 4) mod 8.
  function automatic logic [8:0] first_word(input entry_t entry);
    return entry.value[27:19] - 9'(!entry.value[18]);
  endfunction

  // INPUT GROUPS
  // The builder takes fields from the current group. The next group waits behind it, and the
  // group at the port is visible to the planner before it is taken.
  entry_t [LANES-1:0] port_entry;
  logic [COUNT_BITS-1:0] port_count;
  logic take;
  entry_t [LANES-1:0] group;
  logic [COUNT_BITS-1:0] group_count;
  logic [COUNT_BITS-1:0] group_taken;                       // fields of the group already built
  logic group_valid;
  entry_t [LANES-1:0] next_group;
  logic [COUNT_BITS-1:0] next_count;
  logic next_valid;

  always_comb begin
    port_count = '0;
    for (int i = 0; i < LANES; i++) begin
      port_entry[i] = entry_of(sized[i]);
      port_count = port_count + COUNT_BITS'(sized_valid[i]);
    end
  end

  assign take = sized_ready && |sized_valid;
  assign group_valid = group_taken != group_count;
  assign next_valid = next_count != '0;

  // ITEM RECORDS
  item_t records [RECORDS];
  logic [1:0] record_read;
  logic [1:0] record_write;
  logic [2:0] lead;                                         // items planned and not yet built
  item_t item;
  logic build;
  logic builds_read;
  logic group_done;

  assign item = records[record_read];

  // PLANNER
  // The planner walks the fields up to three items ahead of the builder, decides each item and
  // requests its string read, which returns three cycles later.
  logic [1:0] plan_group;                                   // 0 the current group, 1 the next, 2 the port
  logic [COUNT_BITS-1:0] plan_taken;
  logic plan_cont;                                          // a string has further chunks to go
  logic [12:0] plan_remaining;                              // its bytes not yet planned
  logic [8:0] plan_word;
  logic [0:0] plan_half;
  entry_t [LANES-1:0] plan_source;
  logic [COUNT_BITS-1:0] plan_source_count;
  logic plan_source_valid;
  entry_t [LANES-1:0] plan_view;
  logic [COUNT_BITS-1:0] plan_available;
  item_t plan_item;
  logic plan_needs_read;
  logic [8:0] plan_read_word;
  logic [0:0] plan_read_half;
  logic plan_finishes_group;
  logic plan_step;
  logic [1:0] outstanding;                                  // reads requested and not yet built
  logic [0:0] outstanding_half;

  always_comb begin
    plan_source = port_entry;
    plan_source_count = port_count;
    plan_source_valid = 1'b0;
    if (plan_group == 2'd0) begin
      if (group_valid) begin
        plan_source = group;
        plan_source_count = group_count;
        plan_source_valid = 1'b1;
      end else begin
        plan_source_valid = |sized_valid;
      end
    end else if (plan_group == 2'd1 && group_valid) begin
      if (next_valid) begin
        plan_source = next_group;
        plan_source_count = next_count;
        plan_source_valid = 1'b1;
      end else begin
        plan_source_valid = |sized_valid;
      end
    end else if (plan_group == 2'd2 && group_valid && next_valid) begin
      plan_source_valid = |sized_valid;
    end
    plan_available = plan_source_valid ? plan_source_count - plan_taken : COUNT_BITS'(0);
    for (int m = 0; m < LANES; m++) begin
      plan_view[m] = plan_source[LANE_BITS'(plan_taken + COUNT_BITS'(m))];
    end
  end

  always_comb begin
    logic stop;
    logic seen;
    plan_item = '0;
    if (plan_cont) begin
      plan_item.chunks = plan_remaining > 13'd16 ? 2'd2 : 2'd1;
    end
    stop = plan_cont && plan_remaining > 13'd32;
    seen = plan_cont;
    for (int m = 0; m < LANES; m++) begin
      if (!stop && int'(plan_item.chunks) + m < LANES && COUNT_BITS'(m) < plan_available) begin
        if (has_bytes(plan_view[m]) && seen) begin
          stop = 1'b1;
        end else begin
          plan_item.fields = COUNT_BITS'(m + 1);
          if (has_bytes(plan_view[m])) begin
            seen = 1'b1;
            plan_item.opens_string = 1'b1;
            plan_item.string_index = LANE_BITS'(m);
            stop = has_chunks(plan_view[m]);
          end
        end
      end else begin
        stop = 1'b1;
      end
    end

    plan_needs_read = plan_cont || plan_item.opens_string;
    plan_read_word = plan_cont ? plan_word : first_word(plan_view[plan_item.string_index]);
    plan_read_half = plan_cont ? plan_half : plan_view[plan_item.string_index].half;
    plan_finishes_group = plan_item.fields != '0 && plan_item.fields == plan_available;
  end

  assign plan_step = (plan_cont || plan_available != '0)
                     && lead - 3'(build) < 3'(LEAD)
                     && !(plan_needs_read && outstanding != '0 && outstanding_half != plan_read_half);

  // READ REQUEST
  logic [8:0] read_word;
  logic read_flight;                                        // requested last cycle
  logic read_landing;                                       // data of a read is at the port

  always_ff @(posedge clk) begin
    if (reset) begin
      string_read_enable <= '0;
      read_flight <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      string_read_enable[0] <= plan_step && plan_needs_read && plan_read_half == 1'b0;
      string_read_enable[1] <= plan_step && plan_needs_read && plan_read_half == 1'b1;
      read_flight <= |string_read_enable;
      read_landing <= read_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_step && plan_needs_read) begin
      read_word <= plan_read_word;
    end
  end

  assign string_read_word[0] = read_word;
  assign string_read_word[1] = read_word;

  // PLANNER STATE

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_group <= '0;
      plan_taken <= '0;
      plan_cont <= 1'b0;
      plan_remaining <= '0;
      plan_word <= '0;
      plan_half <= '0;
    end else begin
      if (plan_step && plan_finishes_group) begin
        plan_group <= plan_group + 2'd1 - 2'(group_valid && group_done);
        plan_taken <= '0;
      end else begin
        plan_group <= plan_group - 2'(group_valid && group_done);
        if (plan_step) begin
          plan_taken <= plan_taken + plan_item.fields;
        end
      end

      if (plan_step) begin
        if (plan_cont) begin
          plan_cont <= plan_remaining > 13'd32;
          plan_remaining <= plan_remaining - 13'd32;
          plan_word <= plan_word + 9'd4;
        end else if (plan_item.opens_string && has_chunks(plan_view[plan_item.string_index])) begin
          plan_cont <= 1'b1;
          plan_remaining <= plan_view[plan_item.string_index].value[12:0] - 13'(STRING_FIRST_BYTES);
          plan_word <= plan_read_word + 9'd4;
          plan_half <= plan_read_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_step) begin
      records[record_write] <= plan_item;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_read <= '0;
      record_write <= '0;
      lead <= '0;
      outstanding <= '0;
      outstanding_half <= '0;
    end else begin
      record_write <= record_write + 2'(plan_step);
      record_read <= record_read + 2'(build);
      lead <= lead + 3'(plan_step) - 3'(build);
      outstanding <= outstanding + 2'(plan_step && plan_needs_read) - 2'(build && builds_read);
      if (plan_step && plan_needs_read) begin
        outstanding_half <= plan_read_half;
      end
    end
  end

  // READ DATA
  // Reads land in order. A landed read that the builder has not used is copied aside before the
  // next read of the half overwrites the staging channel.
  logic [1:0] landed;                                       // landed and not yet built, hold included
  logic [1:0] held;
  logic [255:0] hold_first;                                 // oldest read set aside
  logic [255:0] hold_second;
  logic [255:0] channel;
  logic [255:0] current;
  logic [127:0] previous;                                   // bytes 16 to 31 of the string's last read
  logic [2:0] available;
  logic [1:0] held_after;
  logic [1:0] landed_after;
  logic copy;
  logic shift;

  assign channel = string_read_data[outstanding_half];
  assign current = held != '0 ? hold_first : channel;
  assign available = 3'(landed) + 3'(read_landing);
  assign shift = build && builds_read && held == 2'd2;
  assign held_after = held - 2'(build && builds_read && held != '0);
  assign landed_after = 2'(available - 3'(build && builds_read));
  assign copy = read_flight && landed_after > held_after;

  logic hold_first_clk;
  logic hold_second_clk;

  clock_gate u_hold_first_gate (
    .clk       (clk),
    .enable    (reset || shift || (copy && held_after == 2'd0)),
    .test_mode (test_mode),
    .gated_clk (hold_first_clk)
  );

  clock_gate u_hold_second_gate (
    .clk       (clk),
    .enable    (reset || (copy && held_after == 2'd1)),
    .test_mode (test_mode),
    .gated_clk (hold_second_clk)
  );

  always_ff @(posedge hold_first_clk) begin
    hold_first <= shift ? hold_second : channel;
  end

  always_ff @(posedge hold_second_clk) begin
    hold_second <= channel;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landed <= '0;
      held <= '0;
    end else begin
      landed <= landed_after;
      held <= held_after + 2'(copy);
    end
  end

  // BUILDER STATE
  logic build_cont;
  logic [12:0] build_remaining;
  logic [2:0] build_offset;                                 // (start + 4) mod 8 of the string
  logic [0:0] build_half;
  column_format_t build_format;
  logic build_row_last;
  logic build_packet_end;
  logic build_batch_last;

  // BYTE WINDOW
  // Chunk k of a read item starts at byte offset + 16k of the previous read's upper half
  // followed by the current read, and a first slot takes bytes 20 to 31 of that window.
  entry_t opening;                                          // the field whose string opens here
  logic [2:0] offset;
  logic [39:0][7:0] window;
  logic [39:0][7:0] moved;
  logic [31:0][7:0] shifted;

  assign opening = group[LANE_BITS'(group_taken + COUNT_BITS'(item.string_index))];
  assign offset = item.chunks != '0 ? build_offset : {!opening.value[18], opening.value[17:16]};
  assign window = {current[191:0], previous};
  assign moved = window >> {offset, 3'd0};
  assign shifted = moved[31:0];

  // BUILD
  // An item is built when the lanes advance, the item is planned and its read has landed.
  logic finishing;
  slot_t [LANES-1:0] built;
  logic [1:0] release_built;

  assign builds_read = item.chunks != '0 || item.opens_string;
  assign build = advance && lead != '0 && (!builds_read || available != '0);
  assign finishing = build_remaining <= 13'd32;

  always_comb begin
    release_built = '0;
    for (int j = 0; j < LANES; j++) begin
      entry_t entry;
      logic [12:0] length;
      entry = group[LANE_BITS'(group_taken + COUNT_BITS'(j) - COUNT_BITS'(item.chunks))];
      length = entry.value[12:0];
      built[j] = '0;
      if (j < int'(item.chunks)) begin
        built[j].valid = 1'b1;
        built[j].chunk = 1'b1;
        built[j].half = build_half;
        built[j].format = build_format;
        built[j].byte_count = build_remaining > 13'(16 * j + 16) ? 5'd16 : 5'(build_remaining - 13'(16 * j));
        built[j].data = shifted[16 * j +: 16];
        if (finishing && j == int'(item.chunks) - 1) begin
          built[j].row_last = build_row_last;
          built[j].packet_end = build_packet_end;
          built[j].batch_last = build_batch_last;
        end
      end else if (j < int'(item.chunks) + int'(item.fields)) begin
        built[j].valid = 1'b1;
        built[j].row_first = entry.row_first;
        built[j].row_length = {19'd0, entry.row_length};
        built[j].columns = entry.columns;
        built[j].half = entry.half;
        built[j].null_value = entry.null_value;
        built[j].format = entry.format;
        if (has_bytes(entry)) begin
          built[j].byte_count = length > 13'(STRING_FIRST_BYTES) ? 5'(STRING_FIRST_BYTES) : 5'(length);
          built[j].value_length = length;
          built[j].data = {32'd0, shifted[31:20]};
        end else begin
          built[j].value_length = entry.null_value ? 13'd0
                                : entry.format.kind == TYPE_STRING ? length : {9'd0, entry.fixed_length};
          built[j].data = {64'd0, entry.value};
        end
        if (!has_chunks(entry)) begin
          built[j].row_last = entry.row_last;
          built[j].packet_end = entry.packet_end;
          built[j].batch_last = entry.batch_last;
        end
      end
      if (built[j].batch_last) begin
        release_built[built[j].half] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      build_cont <= 1'b0;
      build_remaining <= '0;
    end else if (build) begin
      if (build_cont) begin
        build_cont <= !finishing;
        build_remaining <= build_remaining - 13'd32;
      end else if (item.opens_string && has_chunks(opening)) begin
        build_cont <= 1'b1;
        build_remaining <= opening.value[12:0] - 13'(STRING_FIRST_BYTES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build && !build_cont && item.opens_string) begin
      build_offset <= offset;
      build_half <= opening.half;
      build_format <= opening.format;
      build_row_last <= opening.row_last;
      build_packet_end <= opening.packet_end;
      build_batch_last <= opening.batch_last;
    end
  end

  logic previous_clk;

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (reset || (build && builds_read)),
    .test_mode (test_mode),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= current[255:128];
  end

  // GROUP UPDATE
  logic [COUNT_BITS-1:0] group_next_taken;
  logic group_load;
  logic next_load;
  logic next_clear;

  assign group_next_taken = group_taken + (build ? item.fields : COUNT_BITS'(0));
  assign group_done = group_next_taken == group_count;
  assign group_load = group_done && (next_valid || take);
  assign next_load = take && !(group_done && !next_valid);
  assign next_clear = group_done && next_valid && !take;

  logic group_clk;
  logic next_clk;

  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (reset || group_load),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (reset || next_load),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  always_ff @(posedge group_clk) begin
    group <= next_valid ? next_group : port_entry;
  end

  always_ff @(posedge next_clk) begin
    next_group <= port_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_count <= '0;
      group_taken <= '0;
      next_count <= '0;
      sized_ready <= 1'b0;
    end else begin
      if (group_done) begin
        group_count <= next_valid ? next_count : take ? port_count : COUNT_BITS'(0);
        group_taken <= '0;
      end else begin
        group_taken <= group_next_taken;
      end
      if (next_load) begin
        next_count <= port_count;
      end else if (next_clear) begin
        next_count <= '0;
      end
      sized_ready <= !(next_load || (next_valid && !next_clear));
    end
  end

  // OUTPUT REGISTER
  // Only the first two lanes can carry a further chunk, so the upper data bytes and the chunk
  // flag of the other lanes are constant and not stored.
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
    logic null_value;
    column_format_t format;
    logic [4:0] byte_count;
    logic [12:0] value_length;
    logic [95:0] data;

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
      null_value <= built[j].null_value;
      format <= built[j].format;
      byte_count <= built[j].byte_count;
      value_length <= built[j].value_length;
      data <= built[j].data[95:0];
    end

    logic chunk;
    logic [31:0] data_top;

    if (j < CHUNK_LANES) begin : g_chunk
      always_ff @(posedge out_clk) begin
        chunk <= built[j].chunk;
        data_top <= built[j].data[127:96];
      end
    end else begin : g_field
      assign chunk = 1'b0;
      assign data_top = '0;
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
      slot[j].data = {data_top, data};
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (reset) begin
      string_release <= '0;
    end else begin
      string_release <= build ? release_built : 2'b00;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) lead <= 3'(LEAD));
  assert property (@(posedge clk) disable iff (reset) held <= 2'd2 && landed <= held + 2'd1);
  assert property (@(posedge clk) disable iff (reset) !build || item.fields == '0 || group_valid);
  assert property (@(posedge clk) disable iff (reset)
                   !build || group_taken + item.fields <= group_count || item.fields == '0);
  assert property (@(posedge clk) disable iff (reset) !take || !next_valid || group_done);
  assert property (@(posedge clk) disable iff (reset) !(group_valid && group_done) || plan_group != '0);
  assert property (@(posedge clk) disable iff (reset) !(build && builds_read) || available != '0);

endmodule
