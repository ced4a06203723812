package row_encoder_model;

  // TYPE CODES AND LIMITS
  localparam int KIND_INT8 = 0;
  localparam int KIND_INT16 = 1;
  localparam int KIND_INT32 = 2;
  localparam int KIND_INT64 = 3;
  localparam int KIND_FLOAT32 = 4;
  localparam int KIND_FLOAT64 = 5;
  localparam int KIND_TIMESTAMP = 6;
  localparam int KIND_STRING = 7;

  localparam int MAX_COLUMNS = 16;
  localparam int MAX_ROWS = 128;
  localparam int STAGING_WORDS = 512;
  localparam int OFFSET_WORDS = 64;
  localparam int MAX_STRING = 4096;
  localparam longint unsigned POSTGRES_EPOCH_US = 64'd946684800000000;

  // ERRORS bits
  localparam int FAULT_DESCRIPTOR = 1;
  localparam int FAULT_CAPACITY = 2;
  localparam int FAULT_FRAMING = 4;
  localparam int FAULT_OFFSETS = 8;

  typedef byte unsigned byte_queue_t[$];

  typedef struct packed {
    logic last;
    logic [511:0] data;
  } beat_t;

  function automatic int value_width(int kind);
    case (kind)
      KIND_INT8: return 1;
      KIND_INT16: return 2;
      KIND_INT32: return 4;
      KIND_FLOAT32: return 4;
      default: return 8;
    endcase
  endfunction

  function automatic bit text_allowed(int kind);
    return kind == KIND_INT8 || kind == KIND_INT16 || kind == KIND_INT32 || kind == KIND_STRING;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_INT8: return "int8";
      KIND_INT16: return "int16";
      KIND_INT32: return "int32";
      KIND_INT64: return "int64";
      KIND_FLOAT32: return "float32";
      KIND_FLOAT64: return "float64";
      KIND_TIMESTAMP: return "timestamp";
      default: return "string";
    endcase
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // RANDOM SOURCE
  // A bench-owned generator keeps every run repeatable from its +seed, whatever the
  // simulator does with $urandom.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h2545_F491_4F6C_DD1D;
      void'(next64());
      void'(next64());
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int count);
      if (count <= 1) return 0;
      return int'(next64() % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // signed value whose decimal width is spread evenly, for text columns
    function longint spread_value(int bits);
      longint limit;
      longint magnitude;
      int digits;
      limit = (bits == 64) ? 64'sh7FFF_FFFF_FFFF_FFFF : (longint'(1) << (bits - 1)) - 1;
      digits = range(1, 20);
      magnitude = longint'(next64() >> 1);
      if (digits < 19) begin
        longint power = 1;
        repeat (digits) power = power * 10;
        magnitude = magnitude % power;
      end
      if (magnitude > limit) magnitude = magnitude % (limit + 1);
      if (chance(50)) begin
        magnitude = -magnitude;
        if (chance(3)) magnitude = -limit - 1;
      end else if (chance(3)) begin
        magnitude = limit;
      end
      return magnitude;
    endfunction
  endclass

  // CONFIGURATION SET
  class column_set;
    int columns;
    int packet_size;
    int kind[MAX_COLUMNS];
    bit binary[MAX_COLUMNS];

    function new();
      columns = 1;
      packet_size = 8192;
      foreach (kind[c]) begin
        kind[c] = KIND_INT32;
        binary[c] = 1'b0;
      end
    endfunction

    function column_set copy();
      column_set other = new();
      other.columns = columns;
      other.packet_size = packet_size;
      other.kind = kind;
      other.binary = binary;
      return other;
    endfunction

    function bit same(column_set other);
      if (other.columns != columns || other.packet_size != packet_size) return 1'b0;
      for (int c = 0; c < columns; c++) begin
        if (other.kind[c] != kind[c] || other.binary[c] != binary[c]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // the commit check
    function bit acceptable();
      if (columns == 0 || columns > MAX_COLUMNS) return 1'b0;
      if (packet_size < 256 || packet_size > 8192) return 1'b0;
      for (int c = 0; c < columns; c++) begin
        if (!binary[c] && !text_allowed(kind[c])) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int column_word(int c);
      return kind[c] | (int'(binary[c]) << 8);
    endfunction

    function string describe();
      string text;
      text = $sformatf("%0d columns, %0d-byte packets:", columns, packet_size);
      for (int c = 0; c < columns; c++) begin
        text = {text, " ", kind_name(kind[c]), binary[c] ? "/b" : "/t"};
      end
      return text;
    endfunction
  endclass

  // STAGING CAPACITY
  // string_length holds the byte buffer length of each string column.
  function automatic bit batch_fits(column_set settings, int rows, int string_length[MAX_COLUMNS]);
    int cursor = 0;
    int string_words = 0;
    int offset_words = 0;
    for (int c = 0; c < settings.columns; c++) begin
      if (settings.kind[c] == KIND_STRING) begin
        string_words += ceil_div(string_length[c], 8);
        offset_words += ceil_div(rows, 4);
      end else begin
        int start = cursor;
        while (start % 4 != c % 4) start++;
        cursor = start + ceil_div(rows * value_width(settings.kind[c]), 8);
      end
    end
    return cursor <= STAGING_WORDS && string_words <= STAGING_WORDS && offset_words <= OFFSET_WORDS;
  endfunction

  // largest row count that fits with no string bytes
  function automatic int fixed_row_limit(column_set settings);
    int no_strings[MAX_COLUMNS];
    foreach (no_strings[c]) no_strings[c] = 0;
    for (int rows = MAX_ROWS; rows > 0; rows--) begin
      if (batch_fits(settings, rows, no_strings)) return rows;
    end
    return 0;
  endfunction

  // WIRE ENCODING
  function automatic void append_big_endian(ref byte_queue_t out, input longint unsigned value, input int count);
    for (int i = count - 1; i >= 0; i--) out.push_back(byte'(value >> (8 * i)));
  endfunction

  function automatic void append_decimal(ref byte_queue_t out, input longint value);
    string text = $sformatf("%0d", value);
    for (int i = 0; i < text.len(); i++) out.push_back(text[i]);
  endfunction

  // value bytes of one non-NULL fixed-width field; value holds the Arrow bytes zero-extended
  function automatic void append_fixed(ref byte_queue_t out, input int kind, input bit binary,
                                       input longint unsigned value);
    longint signed_value;
    case (kind)
      KIND_INT8: signed_value = longint'(byte'(value[7:0]));
      KIND_INT16: signed_value = longint'(shortint'(value[15:0]));
      KIND_INT32: signed_value = longint'(int'(value[31:0]));
      default: signed_value = longint'(value);
    endcase
    if (!binary && text_allowed(kind)) begin
      append_decimal(out, signed_value);
      return;
    end
    case (kind)
      KIND_INT8: append_big_endian(out, longint'(signed_value), 2);
      KIND_INT16: append_big_endian(out, value, 2);
      KIND_INT32: append_big_endian(out, value, 4);
      KIND_FLOAT32: append_big_endian(out, value, 4);
      KIND_TIMESTAMP: append_big_endian(out, value - POSTGRES_EPOCH_US, 8);
      default: append_big_endian(out, value, 8);
    endcase
  endfunction

  // BATCH
  // Holds the Arrow content of one batch and the descriptor fields as sent, which a
  // fault case may set apart from the content.
  class batch;
    column_set settings;
    int rows;
    bit end_of_set;
    bit has_validity[MAX_COLUMNS];
    bit valid[MAX_COLUMNS][MAX_ROWS];
    longint unsigned value[MAX_COLUMNS][MAX_ROWS];
    int offset[MAX_COLUMNS][MAX_ROWS + 1];
    byte unsigned text[MAX_COLUMNS][$];

    // descriptor and framing as sent
    int rows_field;
    int columns_field;
    int length_field[MAX_COLUMNS];
    int early_last_beat;            // index of an early arrow_tlast, or -1
    int beats_after_missing_last;   // 0: arrow_tlast on the last beat

    function new(column_set batch_settings, int row_count, bit last_of_set);
      settings = batch_settings;
      rows = row_count;
      end_of_set = last_of_set;
      early_last_beat = -1;
      beats_after_missing_last = 0;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        has_validity[c] = 1'b0;
        text[c].delete();
        for (int r = 0; r < MAX_ROWS; r++) begin
          valid[c][r] = 1'b1;
          value[c][r] = 0;
        end
        for (int r = 0; r <= MAX_ROWS; r++) offset[c][r] = 0;
      end
    endfunction

    function void set_string(int c, int r, byte_queue_t bytes);
      foreach (bytes[i]) text[c].push_back(bytes[i]);
      offset[c][r + 1] = text[c].size();
    endfunction

    // descriptor fields that match the content
    function void seal();
      rows_field = rows;
      columns_field = settings.columns;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        if (c >= settings.columns) length_field[c] = 0;
        else if (settings.kind[c] == KIND_STRING) length_field[c] = offset[c][rows];
        else length_field[c] = rows * value_width(settings.kind[c]);
      end
    endfunction

    function void string_lengths(output int lengths[MAX_COLUMNS]);
      for (int c = 0; c < MAX_COLUMNS; c++) lengths[c] = length_field[c];
    endfunction

    function bit fits();
      int lengths[MAX_COLUMNS];
      string_lengths(lengths);
      return batch_fits(settings, rows, lengths);
    endfunction

    // beats that the descriptor announces, descriptor included
    function int announced_beats();
      int count = 1;
      if (rows_field == 0) return 1;
      for (int c = 0; c < columns_field && c < MAX_COLUMNS; c++) begin
        if (has_validity[c]) count += 1;
        if (settings.kind[c] == KIND_STRING) begin
          count += ceil_div(4 * (rows_field + 1), 64);
          count += ceil_div(length_field[c], 64);
        end else begin
          count += ceil_div(length_field[c], 64);
        end
      end
      return count;
    endfunction

    // the ERRORS bits that this batch must raise
    function int faults();
      int found = 0;
      if (rows_field > MAX_ROWS || columns_field != settings.columns) return FAULT_DESCRIPTOR;
      for (int c = 0; c < settings.columns; c++) begin
        if (settings.kind[c] != KIND_STRING && length_field[c] != rows_field * value_width(settings.kind[c])) begin
          return FAULT_DESCRIPTOR;
        end
      end
      if (rows_field == 0) return 0;
      if (!fits()) found |= FAULT_CAPACITY;
      if (early_last_beat >= 0 && early_last_beat < announced_beats() - 1) found |= FAULT_FRAMING;
      if (beats_after_missing_last > 0) found |= FAULT_FRAMING;
      for (int c = 0; c < settings.columns; c++) begin
        if (settings.kind[c] != KIND_STRING) continue;
        if (offset[c][0] != 0) found |= FAULT_OFFSETS;
        for (int r = 1; r <= rows; r++) begin
          if (offset[c][r] < offset[c][r - 1]) found |= FAULT_OFFSETS;
        end
        if (offset[c][rows] != length_field[c]) found |= FAULT_OFFSETS;
      end
      return found;
    endfunction

    function void append_buffer(ref beat_t out[$], ref byte_queue_t bytes, input int length);
      int count = ceil_div(length, 64);
      for (int b = 0; b < count; b++) begin
        beat_t beat;
        beat.last = 1'b0;
        beat.data = '0;
        for (int i = 0; i < 64; i++) begin
          int index = 64 * b + i;
          if (index < length && index < bytes.size()) beat.data[8 * i +: 8] = bytes[index];
        end
        out.push_back(beat);
      end
    endfunction

    function void append_beats(ref beat_t out[$]);
      beat_t descriptor;
      beat_t beats[$];
      byte_queue_t bytes;
      descriptor.last = 1'b0;
      descriptor.data = '0;
      descriptor.data[7:0] = 8'(rows_field);
      descriptor.data[8] = end_of_set;
      descriptor.data[20:16] = 5'(columns_field);
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        descriptor.data[32 + c] = has_validity[c];
        descriptor.data[64 + 16 * c +: 16] = 16'(length_field[c]);
      end
      beats.push_back(descriptor);
      if (rows_field > 0) begin
        for (int c = 0; c < settings.columns; c++) begin
          if (has_validity[c]) begin
            bytes.delete();
            for (int i = 0; i < 16; i++) bytes.push_back(8'h00);
            for (int r = 0; r < rows && r < MAX_ROWS; r++) begin
              if (valid[c][r]) bytes[r / 8] = bytes[r / 8] | (8'h01 << (r % 8));
            end
            append_buffer(beats, bytes, 64);
          end
          bytes.delete();
          if (settings.kind[c] == KIND_STRING) begin
            for (int r = 0; r <= rows_field; r++) begin
              int end_offset = (r <= rows) ? offset[c][r] : offset[c][rows];
              for (int i = 0; i < 4; i++) bytes.push_back(byte'(end_offset >> (8 * i)));
            end
            append_buffer(beats, bytes, 4 * (rows_field + 1));
            append_buffer(beats, text[c], length_field[c]);
          end else begin
            int width = value_width(settings.kind[c]);
            for (int r = 0; r < rows; r++) begin
              for (int i = 0; i < width; i++) bytes.push_back(byte'(value[c][r] >> (8 * i)));
            end
            append_buffer(beats, bytes, length_field[c]);
          end
        end
      end

      // framing as sent
      if (early_last_beat >= 0 && early_last_beat < beats.size()) begin
        while (beats.size() > early_last_beat + 1) void'(beats.pop_back());
        beats[beats.size() - 1].last = 1'b1;
      end else begin
        for (int i = 0; i < beats_after_missing_last; i++) begin
          beat_t filler;
          filler.last = (i == beats_after_missing_last - 1);
          filler.data = {8{64'hA5A5_0000_0000_0000 | 64'(i)}};
          beats.push_back(filler);
        end
        if (beats_after_missing_last == 0) beats[beats.size() - 1].last = 1'b1;
      end
      foreach (beats[i]) out.push_back(beats[i]);
    endfunction

    // DataRow message of row r under the given formats
    function byte_queue_t row_bytes(int r, column_set formats);
      byte_queue_t out;
      byte_queue_t body;
      for (int c = 0; c < formats.columns; c++) begin
        byte_queue_t field;
        if (!valid[c][r]) begin
          append_big_endian(body, 64'hFFFF_FFFF, 4);
          continue;
        end
        if (formats.kind[c] == KIND_STRING) begin
          for (int i = offset[c][r]; i < offset[c][r + 1]; i++) field.push_back(text[c][i]);
        end else begin
          append_fixed(field, formats.kind[c], formats.binary[c], value[c][r]);
        end
        append_big_endian(body, 64'(field.size()), 4);
        foreach (field[i]) body.push_back(field[i]);
      end
      out.push_back(8'h44);
      append_big_endian(out, 64'(6 + body.size()), 4);
      append_big_endian(out, 64'(formats.columns), 2);
      foreach (body[i]) out.push_back(body[i]);
      return out;
    endfunction
  endclass

  // EXPECTED ROW
  class expected_row;
    byte_queue_t bytes;
    int set_index;
    int batch_index;
    int row_index;
    bit batch_last;
    int packet_size;
    int fields;
  endclass

  // SCOREBOARD
  // Takes batches in ingress order and checks every egress packet against them.
  class scoreboard;
    string name;
    bit quiet;                      // count faults without printing them
    bit verbose;                    // print every batch and packet
    expected_row pending[$];
    int next_sequence;
    int set_index;
    int batch_index;
    int faults_seen;
    string first_fault;
    int fault_limit;

    // totals since the last core reset
    longint rows_out;
    longint packets_out;
    longint batches_dropped;

    // measurement window
    longint window_first_cycle;
    longint window_last_cycle;
    longint window_bytes;
    longint window_beats;
    longint window_fields;
    longint window_packets;

    function new(string scoreboard_name);
      name = scoreboard_name;
      quiet = 1'b0;
      verbose = 1'b0;
      fault_limit = 12;
      faults_seen = 0;
      first_fault = "";
      set_index = 0;
      batch_index = 0;
      core_reset();
      clear_window();
    endfunction

    function void core_reset();
      pending.delete();
      next_sequence = 0;
      rows_out = 0;
      packets_out = 0;
      batches_dropped = 0;
      set_index++;
    endfunction

    function void clear_window();
      window_first_cycle = -1;
      window_last_cycle = -1;
      window_bytes = 0;
      window_beats = 0;
      window_fields = 0;
      window_packets = 0;
    endfunction

    function void fault(string text);
      if (first_fault == "") first_fault = text;
      faults_seen++;
      if (!quiet && faults_seen <= fault_limit) $display("ERROR %s: %s", name, text);
      if (!quiet && faults_seen == fault_limit + 1) $display("ERROR %s: further faults not shown", name);
    endfunction

    // Adds a batch as it goes to ingress. formats is the set that the core applies to it.
    function void add_batch(batch b, column_set formats);
      batch_index++;
      if (verbose && !quiet) begin
        string ending = b.end_of_set ? ", end of set" : "";
        $display("%s: batch %0d, %0d rows%s, faults %0h, %s", name, batch_index, b.rows_field, ending,
                 b.faults(), formats.describe());
      end
      if (b.faults() != 0) begin
        batches_dropped++;
      end else begin
        for (int r = 0; r < b.rows; r++) begin
          expected_row row = new();
          row.bytes = b.row_bytes(r, formats);
          row.set_index = set_index;
          row.batch_index = batch_index;
          row.row_index = r;
          row.batch_last = (r == b.rows - 1);
          row.packet_size = formats.packet_size;
          row.fields = formats.columns;
          pending.push_back(row);
        end
      end
      if (b.end_of_set) set_index++;
    endfunction

    function longint packet_word(ref byte_queue_t bytes, input int first, input int count);
      longint word = 0;
      for (int i = 0; i < count; i++) word = (word << 8) | bytes[first + i];
      return word;
    endfunction

    // bytes: the packet as received; beat_cycle: the core cycle of each beat
    function void check_packet(ref byte_queue_t bytes, ref longint beat_cycle[$]);
      int byte_count;
      int row_count;
      int seen_sequence;
      int position;
      int packet_size;
      int first_set;
      expected_row last_row;
      string where;

      where = $sformatf("packet %0d (cycles %0d to %0d)", packets_out, beat_cycle[0],
                        beat_cycle[beat_cycle.size() - 1]);
      if (bytes.size() < 8) begin
        fault($sformatf("%s has %0d bytes, under a header", where, bytes.size()));
        packets_out++;
        return;
      end
      byte_count = int'(packet_word(bytes, 0, 4));
      row_count = int'(packet_word(bytes, 4, 2));
      seen_sequence = int'(packet_word(bytes, 6, 2));
      if (verbose && !quiet) begin
        $display("%s: %s, %0d bytes, %0d rows, sequence %0d, next expected row: batch %0d row %0d", name, where,
                 byte_count, row_count, seen_sequence, pending.size() ? pending[0].batch_index : -1,
                 pending.size() ? pending[0].row_index : -1);
      end

      // header
      if (byte_count != bytes.size()) begin
        fault($sformatf("%s header byte count %0d, frame holds %0d bytes", where, byte_count, bytes.size()));
      end
      if (seen_sequence != (next_sequence & 16'hFFFF)) begin
        fault($sformatf("%s sequence number %0d, expected %0d", where, seen_sequence, next_sequence & 16'hFFFF));
      end
      next_sequence++;
      packets_out++;
      window_packets++;
      if (row_count == 0) begin
        fault($sformatf("%s header row count 0", where));
        return;
      end

      // rows against the model
      position = 8;
      first_set = -1;
      last_row = null;
      for (int i = 0; i < row_count; i++) begin
        expected_row row;
        if (pending.size() == 0) begin
          fault($sformatf("%s row %0d of %0d was not expected (no row pending)", where, i, row_count));
          return;
        end
        row = pending.pop_front();
        if (first_set < 0) begin
          first_set = row.set_index;
          packet_size = row.packet_size;
        end else if (row.set_index != first_set) begin
          fault($sformatf("%s holds rows of two result sets (row %0d)", where, i));
        end
        for (int k = 0; k < row.bytes.size(); k++) begin
          int at = position + k;
          if (at >= bytes.size()) begin
            fault($sformatf("%s ends inside row %0d (batch %0d row %0d) at byte %0d",
                            where, i, row.batch_index, row.row_index, at));
            return;
          end
          if (bytes[at] != row.bytes[k]) begin
            fault($sformatf("%s row %0d (batch %0d row %0d) byte %0d of the row, packet byte %0d, cycle %0d: expected %02h, seen %02h",
                            where, i, row.batch_index, row.row_index, k, at, beat_cycle[at / 32],
                            row.bytes[k], bytes[at]));
            return;
          end
        end
        position += row.bytes.size();
        rows_out++;
        window_fields += row.fields;
        last_row = row;
      end
      if (position != bytes.size()) begin
        fault($sformatf("%s holds %0d bytes after its %0d rows", where, bytes.size() - position, row_count));
      end

      // size and close rules
      if (row_count > 1 && bytes.size() > packet_size) begin
        fault($sformatf("%s of %0d rows has %0d bytes, over the packet size %0d", where, row_count,
                        bytes.size(), packet_size));
      end
      if (!last_row.batch_last && pending.size() > 0) begin
        if (bytes.size() + pending[0].bytes.size() <= packet_size) begin
          fault($sformatf("%s closed after row %0d of batch %0d with %0d bytes, but the next row of %0d bytes fits %0d",
                          where, last_row.row_index, last_row.batch_index, bytes.size(),
                          pending[0].bytes.size(), packet_size));
        end
      end
    endfunction

    function void count_beat(longint cycle, int byte_count);
      if (window_first_cycle < 0) window_first_cycle = cycle;
      window_last_cycle = cycle;
      window_bytes += byte_count;
      window_beats++;
    endfunction

    function longint window_cycles();
      if (window_first_cycle < 0) return 0;
      return window_last_cycle - window_first_cycle + 1;
    endfunction

    // floor(100 x max(fields / lanes, bytes / 32) / cycles)
    function int window_percent(int lanes);
      longint cycles = window_cycles();
      longint by_fields;
      longint by_bytes;
      if (cycles == 0 || lanes == 0) return 0;
      by_fields = (100 * window_fields) / (lanes * cycles);
      by_bytes = (100 * window_bytes) / (32 * cycles);
      return int'(by_fields > by_bytes ? by_fields : by_bytes);
    endfunction
  endclass

endpackage
