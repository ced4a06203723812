// AHB-Lite register slave: configuration registers, commit control and status.
module ahb_regs
  import row_encoder_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // COMMIT
  output config_t     live_settings,      // registers as last written
  output logic        commit_load,        // copy live_settings into the commit register
  input  logic        commit_ready,       // a commit may start in this cycle
  input  logic        commit_busy,

  // STATUS FROM THE CORE
  input  logic [31:0] rows_sent,
  input  logic [31:0] packets_sent,
  input  logic [31:0] batches_dropped,
  input  logic [3:0]  fault_flags,
  input  logic        fault_strobe        // fault_flags were just taken from the core
);

  // WORD ADDRESSES
  localparam logic [5:0] WORD_INFO = 6'd0;
  localparam logic [5:0] WORD_CONTROL = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_ERRORS = 6'd3;
  localparam logic [5:0] WORD_COLUMNS = 6'd4;
  localparam logic [5:0] WORD_PACKET_SIZE = 6'd5;
  localparam logic [5:0] WORD_ROWS_SENT = 6'd32;
  localparam logic [5:0] WORD_PACKETS_SENT = 6'd33;
  localparam logic [5:0] WORD_BATCHES_DROPPED = 6'd34;

  localparam logic [31:0] INFO_VALUE = {8'd0, 8'd1, 8'(LANES), 8'd0};

  logic       take;
  logic [5:0] word;
  logic       mapped;
  logic       legal;
  logic       data_write;
  logic       data_read;
  logic [5:0] data_word;
  logic       error_first;
  logic       error_second;

  // ADDRESS PHASE
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[7:2];

  always_comb begin
    mapped = 1'b0;
    if (word <= WORD_PACKET_SIZE)
      mapped = 1'b1;
    if (word[5:4] == 2'b01)
      mapped = 1'b1;
    if (word >= WORD_ROWS_SENT && word <= WORD_BATCHES_DROPPED)
      mapped = 1'b1;
  end

  assign legal = mapped && ahb_haddr[11:8] == 4'd0 && ahb_haddr[1:0] == 2'd0 && ahb_hsize == 3'd2;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= take & legal & ahb_hwrite;
      data_read <= take & legal & ~ahb_hwrite;
      error_first <= take & ~legal;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (take)
      data_word <= word;
  end

  // RESPONSE
  // hresetn masks the response at once, so that an ERROR cut by the reset never shows in it.
  assign ahb_hreadyout = ~error_first | ~hresetn;
  assign ahb_hresp = (error_first | error_second) & hresetn;

  // DATA PHASE WRITES
  logic write_control;
  logic write_errors;
  logic write_columns;
  logic write_packet_size;
  logic write_column;
  logic live_write;

  assign write_control = data_write && data_word == WORD_CONTROL;
  assign write_errors = data_write && data_word == WORD_ERRORS;
  assign write_columns = data_write && data_word == WORD_COLUMNS;
  assign write_packet_size = data_write && data_word == WORD_PACKET_SIZE;
  assign write_column = data_write && data_word[5:4] == 2'b01;
  assign live_write = write_columns | write_packet_size | write_column;

  // LIVE REGISTERS
  logic live_clk;

  clock_gate u_live_gate (
    .clk       (hclk),
    .enable    (live_write | ~hresetn),
    .test_mode (test_mode),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (!hresetn) begin
      live_settings <= CONFIG_DEFAULT;
    end else begin
      if (write_columns)
        live_settings.columns <= ahb_hwdata[4:0];
      if (write_packet_size)
        live_settings.packet_size <= ahb_hwdata[13:0];
      for (int c = 0; c < COLUMNS; c++) begin
        if (write_column && data_word[3:0] == 4'(c)) begin
          live_settings.column[c].kind <= ahb_hwdata[2:0];
          live_settings.column[c].binary <= ahb_hwdata[8];
        end
      end
    end
  end

  // COMMIT CHECK
  logic set_acceptable;

  always_comb begin
    set_acceptable = live_settings.columns != 5'd0 && live_settings.columns <= 5'(COLUMNS);
    if (live_settings.packet_size < 14'(MIN_PACKET_BYTES) || live_settings.packet_size > 14'(MAX_PACKET_BYTES))
      set_acceptable = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (5'(c) < live_settings.columns && !live_settings.column[c].binary
          && live_settings.column[c].kind inside {TYPE_INT64, TYPE_FLOAT32, TYPE_FLOAT64, TYPE_TIMESTAMP})
        set_acceptable = 1'b0;
    end
  end

  // COMMIT CONTROL
  logic commit_write;
  logic commit_queued;
  logic commit_refused;
  logic commit_start;

  // A data phase that meets hresetn must not load the commit register, which the reset keeps.
  assign commit_write = write_control & ahb_hwdata[0];
  assign commit_start = commit_ready & (commit_queued | commit_write);
  assign commit_load = commit_start & set_acceptable & hresetn;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_queued <= 1'b0;
      commit_refused <= 1'b0;
    end else if (commit_start) begin
      commit_queued <= 1'b0;
      commit_refused <= ~set_acceptable;
    end else if (commit_write) begin
      commit_queued <= 1'b1;
    end
  end

  // ERRORS
  logic [3:0] errors;
  logic [3:0] errors_cleared;

  assign errors_cleared = write_errors ? ahb_hwdata[3:0] : 4'd0;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      errors <= 4'd0;
    else
      errors <= (errors & ~errors_cleared) | (fault_strobe ? fault_flags : 4'd0);
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_read) begin
      case (data_word)
        WORD_INFO: ahb_hrdata = INFO_VALUE;
        WORD_STATUS: ahb_hrdata = {29'd0, commit_refused, commit_queued, commit_busy};
        WORD_ERRORS: ahb_hrdata = {28'd0, errors};
        WORD_COLUMNS: ahb_hrdata = {27'd0, live_settings.columns};
        WORD_PACKET_SIZE: ahb_hrdata = {18'd0, live_settings.packet_size};
        WORD_ROWS_SENT: ahb_hrdata = rows_sent;
        WORD_PACKETS_SENT: ahb_hrdata = packets_sent;
        WORD_BATCHES_DROPPED: ahb_hrdata = batches_dropped;
        default: begin
          if (data_word[5:4] == 2'b01)
            ahb_hrdata = {23'd0, live_settings.column[data_word[3:0]].binary, 5'd0, live_settings.column[data_word[3:0]].kind};
        end
      endcase
    end
  end

  // CHECKS
  always_ff @(posedge hclk) begin
    if (hresetn) begin
      assert (!(data_write && data_read));
      assert (!(error_first && (data_write || data_read)));
    end
  end

endmodule
