// Byte packer that gathers lane segments into 32-byte packet words.
module packer
  import row_encoder_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  segment_t [LANES-1:0] segment,
  output logic advance,                   // from a flop: the lanes' output group is taken in this cycle

  // PACKET WORDS
  output logic word_valid,
  output logic [255:0] word_data,
  output logic word_last,                 // last word of a packet
  output logic [5:0] word_bytes,          // bytes in the last word, 1 to 32
  output logic [9:0] word_rows,           // rows of the packet, with word_last
  output logic packet_end_taken,          // a packet's last segment enters the window
  input  logic [1:0] header_free,         // buffer b can take word 0 of a packet
  input  logic [1:0] buffer_free,         // buffer b can take the further words of a packet
  input  logic [1:0] buffer_free_soon,    // buffer_free of the next cycle, unless a close lowers it
  input  logic close_allow                // a packet's last segment may enter
);

  localparam int WINDOW_BYTES = 64;
  localparam int WORD_BYTES = 32;
  localparam int GROUP_BYTES = LANES * LANE_BYTES;
  localparam int END_BITS = $clog2(GROUP_BYTES + 1);
  localparam int SUM_BITS = $clog2(WINDOW_BYTES + GROUP_BYTES);

  // HELD GROUP
  // The lanes' group is taken when advance is 1 and leaves over one or more cycles. Its bytes stay in
  // the lanes' output registers, and its length and flags are copied here.
  logic [LANES-1:0] held_valid;           // segment not yet placed
  logic [LANES-1:0] held_first;
  logic [LANES-1:0] held_last;            // packet_end
  logic [LANES-1:0][END_BITS-1:0] held_end;   // group byte just past the segment
  logic [END_BITS-1:0] taken;             // group bytes already placed

  // WINDOW STATE
  logic [6:0] occupancy;                  // bytes waiting from the start of read_half, 0 to 64
  logic read_half;
  logic [5:0] origin;                     // window byte where group byte 0 lands
  logic closing;                          // the packet's last segment is in, its tail is not out
  logic first_word;
  logic fill_buffer;
  logic [9:0] rows;                       // a row takes at least 11 bytes, so at most 744 fit
  logic [2:0] rows_pending;               // rows taken in the last cycle, not yet in rows
  logic [WINDOW_BYTES-1:0][7:0] window;

  // EMISSION
  logic ready;
  logic emit;
  logic flush;
  logic [6:0] base;

  assign ready = first_word ? header_free[fill_buffer] : buffer_free[fill_buffer];
  assign emit = ready & (occupancy[6] | occupancy[5] | closing);
  assign flush = ready & closing & (occupancy <= 7'd32);
  assign base = flush ? 7'd8 : (emit ? occupancy - 7'd32 : occupancy);

  assign word_valid = emit;
  assign word_last = flush;
  assign word_bytes = occupancy[5:0];
  assign word_rows = rows + 10'(rows_pending);
  assign word_data = read_half ? window[WINDOW_BYTES-1:WORD_BYTES] : window[WORD_BYTES-1:0];

  // ACCEPTANCE
  // A packet end closes the run, and the segments behind it wait for the flush. The run is found
  // for each base from the registers, and the emission picks one.
  logic end_open;
  logic [LANES-1:0][END_BITS-1:0] remaining_end;
  logic [2:0][LANES-1:0] take_by;
  logic [LANES-1:0] take;
  logic [END_BITS-1:0] accepted;
  logic end_taken;
  logic [2:0] rows_taken;
  logic [2:0][END_BITS-1:0] taken_by;
  logic [END_BITS-1:0] taken_next;

  assign end_open = close_allow & ~closing;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic stop;
      logic [6:0] room;
      logic open;
      room = (k == 2) ? 7'd56 : ((k == 1) ? 7'd96 - occupancy : 7'd64 - occupancy);
      open = (k == 2) | ~closing;
      stop = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        remaining_end[i] = held_end[i] - taken;
        take_by[k][i] = held_valid[i] & ~stop & open & (SUM_BITS'(remaining_end[i]) <= SUM_BITS'(room))
                      & (~held_last[i] | end_open);
        stop = stop | (held_valid[i] & ~take_by[k][i]) | (take_by[k][i] & held_last[i]);
      end
    end
  end

  assign take = take_by[flush ? 2 : (emit ? 1 : 0)];

  // Taken bytes move to the end of the last segment placed, which needs no adder. It is found for
  // each base ahead of the emission select to keep the ready inputs off a long path.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      taken_by[k] = taken;
      for (int i = 0; i < LANES; i++) begin
        if (take_by[k][i]) begin
          taken_by[k] = held_end[i];
        end
      end
    end
  end

  assign taken_next = taken_by[flush ? 2 : (emit ? 1 : 0)];

  always_comb begin
    accepted = '0;
    rows_taken = '0;
    for (int i = 0; i < LANES; i++) begin
      if (take[i]) begin
        accepted = remaining_end[i];
      end
      rows_taken = rows_taken + 3'(take[i] & held_first[i]);
    end
  end

  assign end_taken = |(take & held_last);
  assign packet_end_taken = end_taken;

  // NEXT WINDOW STATE
  logic [6:0] occupancy_next;
  logic closing_next;
  logic first_next;
  logic fill_next;
  logic [END_BITS-1:0] held_total;
  logic [END_BITS-1:0] held_rest;
  logic [5:0] origin_flush;
  logic [5:0] origin_start;

  assign occupancy_next = base + 7'(accepted);
  assign closing_next = (closing & ~flush) | end_taken;
  assign first_next = flush | (first_word & ~emit);
  assign fill_next = fill_buffer ^ flush;
  assign held_total = held_end[LANES-1];
  assign held_rest = held_total - taken;
  assign origin_flush = {~read_half, 5'd8} - 6'(taken);
  assign origin_start = flush ? origin_flush : origin;

  // LANE GROUP
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0][END_BITS-1:0] lane_end;
  logic [END_BITS-1:0] lane_total;

  always_comb begin
    logic [END_BITS-1:0] sum;
    sum = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = segment[i].valid;
      lane_first[i] = segment[i].row_first;
      lane_last[i] = segment[i].packet_end;
      sum = sum + (segment[i].valid ? END_BITS'(segment[i].length) : '0);
      lane_end[i] = sum;
    end
  end

  // summed as a tree, since it feeds the advance decision
  always_comb begin
    logic [LANES-1:0][END_BITS-1:0] level;
    for (int i = 0; i < LANES; i++) begin
      level[i] = segment[i].valid ? END_BITS'(segment[i].length) : '0;
    end
    for (int width = 1; width < LANES; width = width * 2) begin
      for (int i = 0; i + width < LANES; i = i + 2 * width) begin
        level[i] = level[i] + level[i + width];
      end
    end
    lane_total = level[0];
  end

  // ADVANCE
  // Advance is set only when the next cycle is sure to place the whole group it holds. The header
  // flags, buffer_free_soon and close_allow only fall at the packer's own word-0 writes and closes, so
  // they are lower bounds for the next cycle. A run stopped by the window leaves at least 42
  // bytes, so a word goes out if the buffer is ready, and a run stopped at a packet end can only
  // finish the group with that end's 23 bytes, which fit either way.
  logic [LANES-1:0] held_left;
  logic [LANES-1:0] after_end;            // held segments behind the first packet end
  logic [END_BITS-1:0] end_stop;          // group byte just past that end
  logic [END_BITS-1:0] end_remaining;     // end_stop - taken
  logic any_taken;
  logic [1:0] base_kind;
  logic [2:0] advance_all;
  logic [2:0] advance_none;
  logic [2:0] advance_end;
  logic [2:0] advance_fit;
  logic advance_rest;
  logic advance_next;

  function automatic logic end_inside(input logic [LANES-1:0] valid, input logic [LANES-1:0] last);
    logic seen;
    end_inside = 1'b0;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      end_inside = end_inside | (seen & valid[i]);
      seen = seen | (valid[i] & last[i]);
    end
  endfunction

  assign held_left = held_valid & ~take;
  assign any_taken = |take;
  assign base_kind = flush ? 2'd2 : (emit ? 2'd1 : 2'd0);

  // first held packet end
  always_comb begin
    logic found;
    found = 1'b0;
    after_end = '0;
    end_stop = '0;
    end_remaining = -taken;
    for (int i = 0; i < LANES; i++) begin
      after_end[i] = found & held_valid[i];
      if (!found && held_valid[i] && held_last[i]) begin
        end_stop = held_end[i];
        end_remaining = remaining_end[i];
      end
      found = found | (held_valid[i] & held_last[i]);
    end
  end

  // decision for each base: nothing out, one word out, packet flushed
  always_comb begin
    logic held_has_end;
    logic held_end_inside;
    logic lane_has_end;
    logic lane_end_inside;
    logic [END_BITS-1:0] rest_end;
    held_has_end = |(held_valid & held_last);
    held_end_inside = end_inside(held_valid, held_last);
    lane_has_end = |(lane_valid & lane_last);
    lane_end_inside = end_inside(lane_valid, lane_last);
    rest_end = held_total - end_stop;

    for (int k = 0; k < 3; k++) begin
      logic [6:0] kind_base;
      logic kind_flush;
      logic kind_ready;
      logic kind_closing;
      logic kind_allow;
      logic [SUM_BITS-1:0] total;
      logic lanes_kept;
      logic lanes_out;
      logic [6:0] occupancy_end;
      logic closing_all;
      logic emit_all;
      logic flush_all;
      logic fits_all;
      logic emit_none;
      logic flush_none;
      logic fits_none;
      logic fits_kept;
      logic fits_out;

      kind_base = (k == 0) ? occupancy : ((k == 1) ? occupancy - 7'd32 : 7'd8);
      kind_flush = k == 2;
      kind_ready = (k == 2) ? header_free[~fill_buffer]
                 : ((k == 1 || !first_word) ? buffer_free_soon[fill_buffer] : header_free[fill_buffer]);
      kind_closing = closing & ~kind_flush;
      kind_allow = close_allow & ~kind_flush;
      total = SUM_BITS'(kind_base) + SUM_BITS'(held_rest);
      fits_kept = total <= SUM_BITS'(64);
      fits_out = total <= SUM_BITS'(96);
      lanes_kept = fits_kept & (SUM_BITS'(lane_total) <= SUM_BITS'(64) - total);
      lanes_out = fits_out & (SUM_BITS'(lane_total) <= SUM_BITS'(96) - total);

      // whole group now
      closing_all = kind_closing | held_has_end;
      emit_all = kind_ready & ((total >= SUM_BITS'(32)) | closing_all);
      flush_all = kind_ready & closing_all & (total <= SUM_BITS'(32));
      fits_all = flush_all ? (SUM_BITS'(lane_total) <= SUM_BITS'(56)) : (emit_all ? lanes_out : lanes_kept);
      advance_all[k] = ~|lane_valid
                     | ((~closing_all | flush_all) & fits_all
                        & (~lane_has_end | (~lane_end_inside & kind_allow & ~closing_all)));

      // nothing placed
      emit_none = kind_ready & ((kind_base >= 7'd32) | kind_closing);
      flush_none = kind_ready & kind_closing & (kind_base <= 7'd32);
      fits_none = flush_none ? (SUM_BITS'(held_rest) <= SUM_BITS'(56)) : (emit_none ? fits_out : fits_kept);
      advance_none[k] = (~kind_closing | flush_none) & fits_none
                      & (~held_has_end | (~held_end_inside & kind_allow & ~kind_closing));

      // run closed by a packet end
      occupancy_end = kind_base + 7'(end_remaining);
      advance_end[k] = ~|after_end
                     | (kind_ready & (occupancy_end <= 7'd32) & (SUM_BITS'(rest_end) <= SUM_BITS'(56))
                        & ~|(after_end & held_last));

      // run stopped by the window or in front of a packet end
      advance_fit[k] = (kind_ready ? fits_out : fits_kept)
                     & (~held_has_end | (~held_end_inside & kind_allow));
    end
  end

  always_comb begin
    if (held_left == '0) begin
      advance_rest = 1'b1;
    end else if (end_taken) begin
      advance_rest = advance_end[base_kind];
    end else if (any_taken) begin
      advance_rest = advance_fit[base_kind];
    end else begin
      advance_rest = advance_none[base_kind];
    end
  end

  assign advance_next = advance ? advance_all[base_kind] : advance_rest;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
      held_valid <= '0;
      taken <= '0;
      occupancy <= 7'd8;
      read_half <= 1'b0;
      origin <= 6'd8;
      closing <= 1'b0;
      first_word <= 1'b1;
      fill_buffer <= 1'b0;
      rows <= '0;
      rows_pending <= '0;
    end else begin
      advance <= advance_next;
      held_valid <= advance ? lane_valid : held_left;
      taken <= advance ? '0 : taken_next;
      occupancy <= occupancy_next;
      read_half <= read_half ^ emit;
      origin <= advance ? origin_start + 6'(held_total) : origin_start;
      closing <= closing_next;
      first_word <= first_next;
      fill_buffer <= fill_next;
      rows <= flush ? '0 : word_rows;
      rows_pending <= rows_taken;
    end
  end

  // HELD GROUP FLAGS
  logic held_clk;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_first <= lane_first;
    held_last <= lane_last;
  end

  // end of segment i, at most 23 * (i + 1)
  for (genvar i = 0; i < LANES; i++) begin : g_held_end
    localparam int BITS = $clog2(LANE_BYTES * (i + 1) + 1);
    logic [BITS-1:0] stored;

    always_ff @(posedge held_clk) begin
      stored <= lane_end[i][BITS-1:0];
    end

    assign held_end[i] = END_BITS'(stored);
  end

  // PLACEMENT
  // Segment i covers the ring interval from bound[i] to bound[i+1].
  logic [LANES:0][SUM_BITS-1:0] bound;
  logic [LANES:0][WINDOW_BYTES-1:0] at_or_after;
  logic [LANES-1:0][WINDOW_BYTES-1:0] own;
  logic [LANES-1:0][WORD_BYTES-1:0][7:0] rotated;
  logic [WINDOW_BYTES-1:0][7:0] window_next;

  // both origins summed ahead of the flush select
  always_comb begin
    bound[0] = SUM_BITS'(origin_start);
    for (int i = 0; i < LANES; i++) begin
      bound[i+1] = flush ? SUM_BITS'(origin_flush) + SUM_BITS'(held_end[i])
                         : SUM_BITS'(origin) + SUM_BITS'(held_end[i]);
    end
    for (int b = 0; b <= LANES; b++) begin
      for (int p = 0; p < WINDOW_BYTES; p++) begin
        at_or_after[b][p] = 6'(p) >= bound[b][5:0];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      logic wrap;
      wrap = bound[i][SUM_BITS-1:6] != bound[i+1][SUM_BITS-1:6];
      for (int p = 0; p < WINDOW_BYTES; p++) begin
        own[i][p] = take[i] & (wrap ? (at_or_after[i][p] | ~at_or_after[i+1][p])
                                    : (at_or_after[i][p] & ~at_or_after[i+1][p]));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [WORD_BYTES-1:0][7:0] stage;
      stage = '0;
      stage[LANE_BYTES-1:0] = segment[i].bytes;
      for (int s = 0; s < 5; s++) begin
        if (bound[i][s]) begin
          stage = (stage << (8 << s)) | (stage >> (8 * WORD_BYTES - (8 << s)));
        end
      end
      rotated[i] = stage;
    end
  end

  always_comb begin
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      window_next[p] = '0;
      for (int i = 0; i < LANES; i++) begin
        window_next[p] = window_next[p] | ({8{own[i][p]}} & rotated[i][p % WORD_BYTES]);
      end
    end
  end

  // WINDOW CLOCK
  // While a group is held, every byte that keeps no waiting data is clocked and the unwritten ones
  // load zero. The placement settles too late for the gate enables.
  logic [2:0][WINDOW_BYTES-1:0] kept_by;
  logic [WINDOW_BYTES-1:0] window_open;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic half;
      logic [6:0] waiting;
      half = (k == 0) ? read_half : ~read_half;
      waiting = (k == 0) ? occupancy : ((k == 1) ? occupancy - 7'd32 : 7'd0);
      for (int p = 0; p < WINDOW_BYTES; p++) begin
        kept_by[k][p] = 7'({p[5] ^ half, p[4:0]}) < waiting;
      end
    end
  end

  assign window_open = {WINDOW_BYTES{|held_valid}} & ~kept_by[flush ? 2 : (emit ? 1 : 0)];

  // WINDOW BYTES
  // Reset opens every gate with nothing owned, which clears the window.
  for (genvar p = 0; p < WINDOW_BYTES; p++) begin : g_window
    logic byte_clk;
    logic [7:0] stored;

    clock_gate u_byte_gate (
      .clk       (clk),
      .enable    (window_open[p] | reset),
      .test_mode (test_mode),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      stored <= window_next[p];
    end

    assign window[p] = stored;
  end

  // CHECKS
  logic [6:0] accepted_check;
  logic [6:0] occupancy_check;

  always_comb begin
    logic [END_BITS-1:0] start;
    start = '0;
    accepted_check = '0;
    for (int i = 0; i < LANES; i++) begin
      if (take[i]) begin
        accepted_check = accepted_check + 7'(held_end[i] - start);
      end
      start = held_end[i];
    end
    occupancy_check = flush ? 7'd8 + accepted_check : occupancy - (emit ? 7'd32 : 7'd0) + accepted_check;
  end

  occupancy_update: assert property (@(posedge clk) disable iff (reset)
    $past(reset) || occupancy == $past(occupancy_check));

  occupancy_range: assert property (@(posedge clk) disable iff (reset)
    occupancy <= 7'd64 && (occupancy != 7'd0 || !closing));

  origin_track: assert property (@(posedge clk) disable iff (reset)
    origin == 6'({read_half, 5'd0} + occupancy - 7'(taken)));

  fit_stop: assert property (@(posedge clk) disable iff (reset)
    !(any_taken && !end_taken && held_left != '0 && (held_left & held_last) == '0)
    || occupancy_next >= 7'd42);

  logic [WINDOW_BYTES-1:0] owned_check;

  always_comb begin
    owned_check = '0;
    for (int i = 0; i < LANES; i++) begin
      owned_check = owned_check | own[i];
    end
  end

  placed_open: assert property (@(posedge clk) disable iff (reset)
    (owned_check & ~window_open) == '0);

  advance_whole: assert property (@(posedge clk) disable iff (reset)
    !advance || held_left == '0);

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    segment_length: assert property (@(posedge clk) disable iff (reset)
      !segment[i].valid || (segment[i].length != 5'd0 && segment[i].length <= 5'(LANE_BYTES)));
    if (i > 0) begin : g_packed
      lane_packing: assert property (@(posedge clk) disable iff (reset)
        !segment[i].valid || segment[i-1].valid);
    end
  end

endmodule
