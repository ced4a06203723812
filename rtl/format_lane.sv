// Formatter lane: turns one slot into the wire bytes of one segment.
module format_lane
  import row_encoder_pkg::*;
(
  input  logic     clk,
  input  logic     reset,
  input  logic     test_mode,
  input  logic     advance,
  input  slot_t    slot,
  output segment_t segment
);

  // DECIMAL CONVERSION PLAN
  // Text integers are converted from the one's complement of the value, so an int32 needs only
  // 31 bits; the missing 1 of a negative value is added to the decimal digits in the last stage.
  localparam int MAGNITUDE_BITS = 31;
  localparam int FIRST_BITS = 12;                                   // consumed in stage 1
  localparam int SECOND_BITS = 12;                                  // consumed in stage 2
  localparam int FIRST_REST = MAGNITUDE_BITS - FIRST_BITS;
  localparam int SECOND_REST = FIRST_REST - SECOND_BITS;
  localparam int TEXT_BYTES = 11;

  // Bits of the BCD form of numbers below 2^bits. The top digit may need fewer than four.
  function automatic int decimal_width(input int bits);
    longint unsigned largest;
    int width;
    largest = (64'd1 << bits) - 64'd1;
    width = 0;
    for (int i = 0; i < 20; i++) begin
      if (largest >= 64'd10) begin
        largest = largest / 64'd10;
        width += 4;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (largest >> i != 64'd0) begin
        width++;
      end
    end
    return width;
  endfunction

  localparam int FIRST_WIDTH = decimal_width(FIRST_BITS);
  localparam int SECOND_WIDTH = decimal_width(FIRST_BITS + SECOND_BITS);
  localparam int DIGITS = (decimal_width(MAGNITUDE_BITS) + 3) / 4;

  // Double and add the next bit, in BCD. A digit of 5 or more carries into the digit above and keeps
  // its value modulo 5, shifted up by one place. A digit never exceeds 9, so the equations leave 10
  // to 15 free, which gives smaller and faster steps than a full compare and subtract.
  function automatic logic [4*DIGITS-1:0] decimal_shift(input logic [4*DIGITS-1:0] digits, input logic next_bit);
    logic [4*DIGITS-1:0] result;
    logic carry;
    carry = next_bit;
    for (int i = 0; i < DIGITS; i++) begin
      logic [3:0] digit;
      digit = digits[4*i +: 4];
      result[4*i] = carry;
      result[4*i+1] = (!digit[3] && !digit[2] && digit[0]) || (digit[2] && digit[1] && !digit[0])
                   || (digit[3] && !digit[0]);
      result[4*i+2] = (!digit[2] && digit[1]) || (digit[1] && digit[0]) || (digit[3] && !digit[0]);
      result[4*i+3] = (digit[3] && digit[0]) || (digit[2] && !digit[1] && !digit[0]);
      carry = digit[3] || (digit[2] && (digit[1] || digit[0]));
    end
    return result;
  endfunction

  // STAGE 1 DECODE
  logic is_string;
  logic is_text;
  logic [3:0] binary_width;

  assign is_string = slot.chunk || slot.format.kind == TYPE_STRING;
  assign is_text = !slot.format.binary && !is_string && !slot.null_value;

  always_comb begin
    case (slot.format.kind)
      TYPE_INT8: binary_width = 4'd2;
      TYPE_INT16: binary_width = 4'd2;
      TYPE_INT32: binary_width = 4'd4;
      TYPE_FLOAT32: binary_width = 4'd4;
      default: binary_width = 4'd8;
    endcase
  end

  // SIGNED INTEGER
  logic [31:0] integer_value;
  logic negative;
  logic [MAGNITUDE_BITS-1:0] magnitude;

  always_comb begin
    case (slot.format.kind)
      TYPE_INT8: integer_value = {{24{slot.data[7]}}, slot.data[7:0]};
      TYPE_INT16: integer_value = {{16{slot.data[15]}}, slot.data[15:0]};
      default: integer_value = slot.data[31:0];
    endcase
  end

  // The magnitude is taken from the data bits of each width rather than from integer_value, so
  // the sign-extended bits cancel at the source and the conversion starts earlier.
  always_comb begin
    case (slot.format.kind)
      TYPE_INT8: begin
        negative = slot.data[7];
        magnitude = MAGNITUDE_BITS'(slot.data[6:0] ^ {7{slot.data[7]}});
      end
      TYPE_INT16: begin
        negative = slot.data[15];
        magnitude = MAGNITUDE_BITS'(slot.data[14:0] ^ {15{slot.data[15]}});
      end
      default: begin
        negative = slot.data[31];
        magnitude = slot.data[30:0] ^ {MAGNITUDE_BITS{slot.data[31]}};
      end
    endcase
  end

  // FIRST CONVERSION STEPS
  logic [4*DIGITS-1:0] first_shifted;

  always_comb begin
    first_shifted = '0;
    for (int k = MAGNITUDE_BITS - 1; k >= FIRST_REST; k--) begin
      first_shifted = decimal_shift(first_shifted, magnitude[k]);
    end
  end

  // BINARY VALUE, BIG-ENDIAN
  logic [63:0] wide_value;
  logic [7:0][7:0] binary_bytes;                                    // index 0 goes out first

  assign wide_value = slot.format.kind == TYPE_TIMESTAMP ? slot.data[63:0] - POSTGRES_EPOCH_US : slot.data[63:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      binary_bytes[j] = wide_value[8*(7-j) +: 8];
    end
    for (int j = 0; j < 4; j++) begin
      if (binary_width == 4'd4) begin
        binary_bytes[j] = slot.data[8*(3-j) +: 8];
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (binary_width == 4'd2) begin
        binary_bytes[j] = integer_value[8*(1-j) +: 8];
      end
    end
  end

  // VALUE BYTES
  logic [15:0][7:0] value_bytes;
  logic [4:0] value_count;

  assign value_bytes = {slot.data[127:64], is_string ? slot.data[63:0] : binary_bytes};

  always_comb begin
    if (slot.null_value) begin
      value_count = 5'd0;
    end else if (is_string) begin
      value_count = slot.byte_count;
    end else begin
      value_count = {1'b0, slot.value_length[3:0]};
    end
  end

  // ROW HEADER AND LENGTH WORD
  logic [6:0][7:0] header_bytes;
  logic [3:0][7:0] word_bytes;
  logic [31:0] length_word;

  assign header_bytes = {{3'd0, slot.columns}, 8'h00, slot.row_length[7:0], slot.row_length[15:8],
                         slot.row_length[23:16], slot.row_length[31:24], 8'h44};
  assign length_word = slot.null_value ? 32'hFFFF_FFFF : {19'd0, slot.value_length};
  assign word_bytes = {length_word[7:0], length_word[15:8], length_word[23:16], length_word[31:24]};

  // PLACEMENT
  // Value bytes start at byte 0 of a chunk, after the length word (4), or after the row header
  // and the length word (11). A chunk never opens a row. Bytes past the segment length are left
  // as they fall, but a text slot keeps its value bytes clear for the digits of the last stage.
  logic place_value;
  logic value_at_0;
  logic value_at_4;
  logic value_at_11;
  logic [LANE_BYTES-1:0][7:0] placed_bytes;

  assign place_value = !is_text;
  assign value_at_0 = slot.chunk;
  assign value_at_4 = !slot.chunk && !slot.row_first;
  assign value_at_11 = !slot.chunk && slot.row_first;

  always_comb begin
    placed_bytes = '0;
    for (int i = 0; i < ROW_HEADER_BYTES; i++) begin
      if (slot.row_first) begin
        placed_bytes[i] |= header_bytes[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (value_at_4) begin
        placed_bytes[i] |= word_bytes[i];
      end
      if (value_at_11) begin
        placed_bytes[7 + i] |= word_bytes[i];
      end
    end
    for (int j = 0; j < 16; j++) begin
      if (value_at_0 && place_value) begin
        placed_bytes[j] |= value_bytes[j];
      end
      if (value_at_4 && place_value) begin
        placed_bytes[4 + j] |= value_bytes[j];
      end
    end
    for (int j = 0; j < LANE_BYTES - 11; j++) begin
      if (value_at_11 && place_value) begin
        placed_bytes[11 + j] |= value_bytes[j];
      end
    end
  end

  // SEGMENT LENGTH
  logic [4:0] segment_length;

  assign segment_length = (slot.row_first ? 5'd7 : 5'd0) + (slot.chunk ? 5'd0 : 5'd4) + value_count;

  // STAGE 1 REGISTERS
  logic first_valid;
  logic first_row_first;
  logic first_packet_end;
  logic first_text;
  logic [4:0] first_length;
  logic [LANE_BYTES-1:0][7:0] first_bytes;
  logic first_negative;
  logic [3:0] first_text_length;
  logic [FIRST_WIDTH-1:0] first_digits;
  logic [FIRST_REST-1:0] first_rest;
  logic first_clk;
  logic first_text_clk;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (advance && slot.valid),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  clock_gate u_first_text_gate (
    .clk       (clk),
    .enable    (advance && slot.valid && is_text),
    .test_mode (test_mode),
    .gated_clk (first_text_clk)
  );

  always_ff @(posedge first_clk) begin
    first_row_first <= slot.row_first;
    first_packet_end <= slot.packet_end;
    first_text <= is_text;
    first_length <= segment_length;
    first_bytes <= placed_bytes;
  end

  always_ff @(posedge first_text_clk) begin
    first_negative <= negative;
    first_text_length <= slot.value_length[3:0];
    first_digits <= first_shifted[FIRST_WIDTH-1:0];
    first_rest <= magnitude[FIRST_REST-1:0];
  end

  // STAGE 2 CONVERSION STEPS
  logic [4*DIGITS-1:0] second_shifted;

  always_comb begin
    second_shifted = {{(4*DIGITS-FIRST_WIDTH){1'b0}}, first_digits};
    for (int k = FIRST_REST - 1; k >= SECOND_REST; k--) begin
      second_shifted = decimal_shift(second_shifted, first_rest[k]);
    end
  end

  // STAGE 2 REGISTERS
  logic second_valid;
  logic second_row_first;
  logic second_packet_end;
  logic second_text;
  logic [4:0] second_length;
  logic [LANE_BYTES-1:0][7:0] second_bytes;
  logic second_negative;
  logic [3:0] second_text_length;
  logic [TEXT_BYTES-1:0] second_text_shift;                         // one-hot, 11 minus the text length
  logic [SECOND_WIDTH-1:0] second_digits;
  logic [SECOND_REST-1:0] second_rest;
  logic second_clk;
  logic second_text_clk;

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (advance && first_valid),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  clock_gate u_second_text_gate (
    .clk       (clk),
    .enable    (advance && first_valid && first_text),
    .test_mode (test_mode),
    .gated_clk (second_text_clk)
  );

  always_ff @(posedge second_clk) begin
    second_row_first <= first_row_first;
    second_packet_end <= first_packet_end;
    second_text <= first_text;
    second_length <= first_length;
    second_bytes <= first_bytes;
  end

  always_ff @(posedge second_text_clk) begin
    second_negative <= first_negative;
    second_text_length <= first_text_length;
    second_text_shift <= TEXT_BYTES'(1) << (4'(TEXT_BYTES) - first_text_length);
    second_digits <= second_shifted[SECOND_WIDTH-1:0];
    second_rest <= first_rest[SECOND_REST-1:0];
  end

  // LAST CONVERSION STEPS AND SIGN
  logic [4*DIGITS-1:0] last_shifted;
  logic [4*DIGITS-1:0] digits;
  logic increment;

  always_comb begin
    last_shifted = {{(4*DIGITS-SECOND_WIDTH){1'b0}}, second_digits};
    for (int k = SECOND_REST - 1; k >= 0; k--) begin
      last_shifted = decimal_shift(last_shifted, second_rest[k]);
    end
  end

  // increment of a negative value
  logic [DIGITS-1:0] nine;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      nine[i] = last_shifted[4*i +: 4] == 4'd9;
    end
    for (int i = 0; i < DIGITS; i++) begin
      increment = second_negative;
      for (int k = 0; k < i; k++) begin
        increment = increment & nine[k];
      end
      digits[4*i +: 4] = last_shifted[4*i +: 4];
      if (increment) begin
        digits[4*i +: 4] = nine[i] ? 4'd0 : last_shifted[4*i +: 4] + 4'd1;
      end
    end
  end

  // TEXT BYTES
  // Text byte j is digit L-1-j, where L is the text length with the sign. The digits are
  // reversed into an 11-place row and shifted down by 11-L. A negative value has a zero in
  // the place of the sign, which is replaced by the minus.
  logic [TEXT_BYTES-1:0][3:0] reversed;
  logic [TEXT_BYTES-1:0][3:0] aligned;
  logic [TEXT_BYTES-1:0][7:0] text_bytes;

  always_comb begin
    reversed[0] = 4'd0;
    for (int k = 1; k < TEXT_BYTES; k++) begin
      reversed[k] = digits[4*(TEXT_BYTES-1-k) +: 4];
    end
  end

  always_comb begin
    aligned = '0;
    for (int shift = 0; shift < TEXT_BYTES; shift++) begin
      if (second_text_shift[shift]) begin
        aligned = aligned | (reversed >> (4 * shift));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < TEXT_BYTES; j++) begin
      text_bytes[j] = {4'h3, aligned[j]};
    end
    if (second_negative) begin
      text_bytes[0] = 8'h2D;
    end
  end

  // TEXT PLACEMENT
  logic [LANE_BYTES-1:0][7:0] final_bytes;

  always_comb begin
    final_bytes = second_bytes;
    for (int j = 0; j < TEXT_BYTES; j++) begin
      if (second_text && !second_row_first) begin
        final_bytes[4 + j] |= text_bytes[j];
      end
      if (second_text && second_row_first) begin
        final_bytes[11 + j] |= text_bytes[j];
      end
    end
  end

  // OUTPUT BYTES
  // The packer places these bytes from this register, so they stay here until the next advance.
  logic [LANE_BYTES-1:0][7:0] segment_bytes;
  logic segment_clk;

  clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (advance && second_valid),
    .test_mode (test_mode),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_bytes <= final_bytes;
  end

  // VALID FLAGS
  // These stay on the free clock so that reset reaches them while the stage gates are shut.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= slot.valid;
      second_valid <= first_valid;
    end
  end

  // The segment's length and flags come from stage 2, a stage ahead of its bytes. The packer takes
  // them at the advance that loads the bytes, and needs them a cycle early for its advance decision.
  assign segment = '{
    valid: second_valid,
    length: second_length,
    row_first: second_row_first,
    packet_end: second_packet_end,
    bytes: segment_bytes
  };

  // CHECKS
  // The conversion steps rely on every digit between the stages being 0 to 9.
  function automatic logic decimal_digits(input logic [4*DIGITS-1:0] value);
    decimal_digits = 1'b1;
    for (int i = 0; i < DIGITS; i++) begin
      if (value[4*i +: 4] > 4'd9) begin
        decimal_digits = 1'b0;
      end
    end
  endfunction

  // The text length from the length stage must equal the digit count with the sign: no digit
  // above it, and no leading zero.
  logic [3:0] digit_count;
  logic digits_match;

  assign digit_count = second_text_length - {3'd0, second_negative};

  always_comb begin
    digits_match = digit_count != 4'd0;
    for (int i = 0; i < DIGITS; i++) begin
      if (i >= int'(digit_count) && digits[4*i +: 4] != 4'd0) begin
        digits_match = 1'b0;
      end
      if (i > 0 && i + 1 == int'(digit_count) && digits[4*i +: 4] == 4'd0) begin
        digits_match = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset && advance && slot.valid) begin
      chunk_opens_no_row: assert (!(slot.chunk && slot.row_first));
      if (is_string && !slot.null_value) begin
        string_bytes_fit: assert (slot.byte_count <= (slot.chunk ? 5'd16 : 5'(STRING_FIRST_BYTES)));
      end
      if (!is_string && !is_text && !slot.null_value) begin
        binary_length_fits: assert (slot.value_length == {9'd0, binary_width});
      end
      if (is_text) begin
        text_kind_is_integer: assert (slot.format.kind <= TYPE_INT32);
        text_length_fits: assert (slot.value_length >= 13'd1 && slot.value_length <= 13'(TEXT_BYTES));
      end
    end
    if (!reset && advance && first_valid && first_text) begin
      first_decimal: assert (decimal_digits({{(4*DIGITS-FIRST_WIDTH){1'b0}}, first_digits}));
    end
    if (!reset && advance && second_valid && second_text) begin
      second_decimal: assert (decimal_digits({{(4*DIGITS-SECOND_WIDTH){1'b0}}, second_digits}));
      text_length_matches: assert (digits_match);
    end
  end

endmodule
