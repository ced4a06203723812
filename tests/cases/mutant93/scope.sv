module scope
  import row_encoder_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  sized_field_t [3:0]     sized,
  input  logic [3:0]             sized_valid,
  output logic                   sized_ready,
  output logic [1:0]             string_read_enable,
  output logic [1:0][8:0]        string_read_word,
  input  logic [1:0][255:0]      string_read_data,
  output logic [1:0]             string_release,
  input  logic                   advance,
  output segment_t [3:0]         segment
);

  slot_t [3:0] slot;

  dispatch #(.LANES(4)) u_dispatch (
    .clk(clk), .reset(reset), .test_mode(1'b0),
    .sized(sized), .sized_valid(sized_valid), .sized_ready(sized_ready),
    .string_read_enable(string_read_enable), .string_read_word(string_read_word),
    .string_read_data(string_read_data), .string_release(string_release),
    .slot(slot), .advance(advance)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    format_lane u_format_lane (
      .clk(clk), .reset(reset), .test_mode(1'b0), .advance(advance),
      .slot(slot[lane]), .segment(segment[lane])
    );
  end

endmodule
