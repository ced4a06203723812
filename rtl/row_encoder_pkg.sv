// Types, sizes and stream records shared by the row encoder's units.
package row_encoder_pkg;

  // SIZES
  localparam int COLUMNS = 16;
  localparam int MAX_ROWS = 128;
  localparam int HALF_WORDS = 512;          // fixed-width or string space of one half, 64-bit words
  localparam int OFFSET_WORDS = 64;         // offset memory of one half
  localparam int MIN_PACKET_BYTES = 256;
  localparam int MAX_PACKET_BYTES = 8192;
  localparam int PACKET_HEADER_BYTES = 8;
  localparam int ROW_HEADER_BYTES = 7;
  localparam int SEGMENT_BYTES = 16;
  localparam int LANE_BYTES = SEGMENT_BYTES + ROW_HEADER_BYTES;
  localparam int STRING_FIRST_BYTES = 12;

  // COLUMN TYPES
  localparam logic [2:0] TYPE_INT8 = 3'd0;
  localparam logic [2:0] TYPE_INT16 = 3'd1;
  localparam logic [2:0] TYPE_INT32 = 3'd2;
  localparam logic [2:0] TYPE_INT64 = 3'd3;
  localparam logic [2:0] TYPE_FLOAT32 = 3'd4;
  localparam logic [2:0] TYPE_FLOAT64 = 3'd5;
  localparam logic [2:0] TYPE_TIMESTAMP = 3'd6;
  localparam logic [2:0] TYPE_STRING = 3'd7;

  // microseconds from 1970-01-01 to 2000-01-01
  localparam logic [63:0] POSTGRES_EPOCH_US = 64'd946684800000000;

  // CONFIGURATION
  typedef struct packed {
    logic [2:0] kind;                       // TYPE_*
    logic binary;                           // format code: 0 text, 1 binary
  } column_format_t;

  typedef struct packed {
    logic [4:0] columns;                    // 1 to 16
    logic [13:0] packet_size;               // 256 to 8192 bytes, packet header included
    column_format_t [COLUMNS-1:0] column;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    columns: 5'd1,
    packet_size: 14'd8192,
    column: {COLUMNS{column_format_t'{kind: TYPE_INT32, binary: 1'b0}}}
  };

  // Arrow value width in bytes of a fixed-width type
  function automatic logic [3:0] value_width(input logic [2:0] kind);
    case (kind)
      TYPE_INT8: value_width = 4'd1;
      TYPE_INT16: value_width = 4'd2;
      TYPE_INT32: value_width = 4'd4;
      TYPE_FLOAT32: value_width = 4'd4;
      default: value_width = 4'd8;
    endcase
  endfunction

  // BATCH RECORD, INGEST TO FETCH AND DISPATCH
  // One record for each staging half. Bases are word indexes into the half's spaces.
  typedef struct packed {
    logic [7:0] rows;                       // 0 to 128
    logic end_of_set;                       // last batch of a result set
    logic dropped;                          // rows dropped after an error; only end_of_set acts
    config_t settings;                      // configuration that the batch was parsed with
    logic [COLUMNS-1:0] has_validity;
    logic [COLUMNS-1:0][9:0] fixed_base;    // first word in the fixed-width space
    logic [COLUMNS-1:0][12:0] string_base;  // first byte in the string space
    logic [9:0] string_stop;                // word after the batch's last string byte
    logic [COLUMNS-1:0][5:0] offset_base;   // word of the column's first end offset in the offset memory
    logic [COLUMNS-1:0][2:0] offset_entry;  // and its entry in that word, 0 to 4
    logic long_string;                      // a string column of the batch holds 4,096 bytes
    logic [3:0] long_column;                // that column
    logic [6:0] long_row;                   // and the row where its strings reach 4,096 bytes
  } batch_t;

  // FIELD RECORD, FETCH TO LENGTH STAGE
  // A marker carries no field. It stands for a batch end that has no field of its own
  // (no rows, or rows dropped), so that end_of_set still reaches the length stage.
  typedef struct packed {
    logic marker;
    logic row_first;                        // first field of a row
    logic row_last;                         // last field of a row
    logic batch_last;                       // last field or marker of a batch
    logic end_of_set;                       // with batch_last: the batch ends its result set
    logic [0:0] half;                       // staging half that holds the string bytes
    logic null_value;
    column_format_t format;
    logic [4:0] columns;                    // column count, valid with row_first
    logic [13:0] packet_size;               // valid with row_first and with markers
    logic [63:0] value;                     // fixed width: the Arrow value, zero-extended
                                            // string: {string column [35:32], start byte [28:16],
                                            // length [12:0]}
  } field_t;

  // SIZED FIELD, LENGTH STAGE TO DISPATCH
  typedef struct packed {
    field_t field;
    logic [12:0] value_length;              // value bytes on the wire; 0 for NULL
    logic [31:0] row_length;                // Int32 of the row header, with field.row_first
    logic packet_end;                       // with field.row_last: the packet closes after this row
  } sized_field_t;

  // SLOT RECORD, DISPATCH TO FORMATTER LANES
  // A slot is a field, or a further 16-byte chunk of a string.
  typedef struct packed {
    logic valid;
    logic row_first;                        // carries the row header prefix
    logic [31:0] row_length;                // Int32 of the row header, with row_first
    logic [4:0] columns;                    // Int16 column count of the row header, with row_first
    logic row_last;                         // last slot of a row
    logic packet_end;                       // last slot of a packet
    logic batch_last;                       // last slot of a batch: its half may be released
    logic [0:0] half;
    logic chunk;                            // further chunk of a string: bytes only, no length word
    logic null_value;
    column_format_t format;
    logic [4:0] byte_count;                 // string bytes in this slot: up to 12 in the first, 16 after
    logic [12:0] value_length;              // value bytes on the wire (digits, binary size or string length)
    logic [127:0] data;                     // fixed width: value in [63:0]; string: bytes, byte 0 in [7:0]
  } slot_t;

  // SEGMENT RECORD, FORMATTER LANE TO PACKER
  // bytes[0] goes out first. The row header prefix, when present, is part of the segment.
  typedef struct packed {
    logic valid;
    logic [4:0] length;                     // 0 to 23 bytes
    logic row_first;
    logic packet_end;
    logic [LANE_BYTES-1:0][7:0] bytes;
  } segment_t;

endpackage
