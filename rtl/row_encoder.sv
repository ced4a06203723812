// Row encoder: Arrow record batches in, PostgreSQL DataRow packets out.
module row_encoder
  import row_encoder_pkg::*;
#(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // ARROW INGRESS
  input  logic         arrow_tvalid,
  output logic         arrow_tready,
  input  logic [511:0] arrow_tdata,
  input  logic [63:0]  arrow_tkeep,
  input  logic         arrow_tlast,

  // ROW EGRESS
  output logic         row_tvalid,
  input  logic         row_tready,
  output logic [255:0] row_tdata,
  output logic [31:0]  row_tkeep,
  output logic         row_tlast,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CORE RESET
  // The ports get a synchronizer of their own, so that the path from its flop to arrow_tready and
  // row_tvalid carries neither the fanout of the core's reset nor the test-mode bypass. In shift mode
  // core_rst_n is held high, so the port gates open two edges after it and need no bypass.
  logic run_n;
  logic port_run_n;
  logic reset;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .run_n     (run_n)
  );

  reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_port_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .run_n     (port_run_n)
  );

  assign reset = ~run_n;

  // CONFIGURATION AND STATUS
  config_t     live_settings;
  logic        commit_load;
  logic        commit_ready;
  logic        commit_busy;
  logic [31:0] rows_sent;
  logic [31:0] packets_sent;
  logic [31:0] batches_dropped;
  logic [3:0]  fault_flags;
  logic        fault_strobe;
  config_t     settings;
  logic        settings_valid;
  logic        commit_waiting;
  logic        set_boundary;
  logic [3:0]  error_event;
  logic        batch_dropped;
  logic        packet_closed;
  logic [15:0] packet_rows;

  ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .live_settings   (live_settings),
    .commit_load     (commit_load),
    .commit_ready    (commit_ready),
    .commit_busy     (commit_busy),
    .rows_sent       (rows_sent),
    .packets_sent    (packets_sent),
    .batches_dropped (batches_dropped),
    .fault_flags     (fault_flags),
    .fault_strobe    (fault_strobe)
  );

  config_sync u_config_sync (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (core_clk),
    .reset          (reset),
    .live_settings  (live_settings),
    .commit_load    (commit_load),
    .commit_ready   (commit_ready),
    .commit_busy    (commit_busy),
    .settings       (settings),
    .settings_valid (settings_valid),
    .commit_waiting (commit_waiting),
    .set_boundary   (set_boundary)
  );

  status_sync u_status_sync (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clk             (core_clk),
    .reset           (reset),
    .rows_sent       (rows_sent),
    .packets_sent    (packets_sent),
    .batches_dropped (batches_dropped),
    .fault_flags     (fault_flags),
    .fault_strobe    (fault_strobe),
    .error_event     (error_event),
    .batch_dropped   (batch_dropped),
    .packet_closed   (packet_closed),
    .packet_rows     (packet_rows)
  );

  // INGEST
  logic               write_half;
  logic [3:0]         fixed_write_enable;
  logic [3:0]         string_write_enable;
  logic [3:0][6:0]    bank_write_address;
  logic [3:0][63:0]   bank_write_data;
  logic               offset_write_enable;
  logic [5:0]         offset_write_address;
  logic [63:0]        offset_write_data;
  logic               validity_write_enable;
  logic [5:0]         validity_write_address;
  logic [1:0]         half_free;
  logic [1:0]         string_free;
  logic [1:0]         half_full;
  logic [1:0]         fill_start;
  logic [1:0]         fill_done;
  logic               fill_marker;
  batch_t [1:0]       batch;

  ingest u_ingest (
    .clk                    (core_clk),
    .reset                  (reset),
    .run_n                  (port_run_n),
    .test_mode              (test_mode),
    .arrow_tvalid           (arrow_tvalid),
    .arrow_tready           (arrow_tready),
    .arrow_tdata            (arrow_tdata),
    .arrow_tlast            (arrow_tlast),
    .settings               (settings),
    .settings_valid         (settings_valid),
    .commit_waiting         (commit_waiting),
    .set_boundary           (set_boundary),
    .error_event            (error_event),
    .batch_dropped          (batch_dropped),
    .write_half             (write_half),
    .fixed_write_enable     (fixed_write_enable),
    .string_write_enable    (string_write_enable),
    .bank_write_address     (bank_write_address),
    .bank_write_data        (bank_write_data),
    .offset_write_enable    (offset_write_enable),
    .offset_write_address   (offset_write_address),
    .offset_write_data      (offset_write_data),
    .validity_write_enable  (validity_write_enable),
    .validity_write_address (validity_write_address),
    .half_free              (half_free),
    .string_free            (string_free),
    .fill_start             (fill_start),
    .fill_done              (fill_done),
    .fill_marker            (fill_marker),
    .batch                  (batch)
  );

  // STAGING
  logic [1:0]         fetch_release;
  logic               read_half;
  logic [3:0]         fixed_read_enable;
  logic [3:0][6:0]    fixed_read_address;
  logic [3:0][63:0]   fixed_read_data;
  logic               offset_read_enable;
  logic               offset_read_half;
  logic [5:0]         offset_read_address;
  logic [63:0]        offset_read_data;
  logic               validity_read_enable;
  logic [5:0]         validity_read_address;
  logic [63:0]        validity_read_data;
  logic [1:0][3:0]    string_bank_enable;
  logic [1:0][3:0][6:0] string_bank_address;
  logic [1:0][3:0][63:0] string_bank_data;
  logic [1:0]         string_release;
  logic [1:0]         record_taken;

  staging u_staging (
    .clk                    (core_clk),
    .reset                  (reset),
    .write_half             (write_half),
    .fixed_write_enable     (fixed_write_enable),
    .string_write_enable    (string_write_enable),
    .bank_write_address     (bank_write_address),
    .bank_write_data        (bank_write_data),
    .offset_write_enable    (offset_write_enable),
    .offset_write_address   (offset_write_address),
    .offset_write_data      (offset_write_data),
    .validity_write_enable  (validity_write_enable),
    .validity_write_address (validity_write_address),
    .fill_start             (fill_start),
    .fill_done              (fill_done),
    .fill_marker            (fill_marker),
    .fetch_release          (fetch_release),
    .half_free              (half_free),
    .string_free            (string_free),
    .half_full              (half_full),
    .read_half              (read_half),
    .fixed_read_enable      (fixed_read_enable),
    .fixed_read_address     (fixed_read_address),
    .fixed_read_data        (fixed_read_data),
    .offset_read_enable     (offset_read_enable),
    .offset_read_half       (offset_read_half),
    .offset_read_address    (offset_read_address),
    .offset_read_data       (offset_read_data),
    .validity_read_enable   (validity_read_enable),
    .validity_read_address  (validity_read_address),
    .validity_read_data     (validity_read_data),
    .string_bank_enable     (string_bank_enable),
    .string_bank_address    (string_bank_address),
    .string_bank_data       (string_bank_data),
    .string_release         (string_release)
  );

  // FIELD FETCH
  field_t [LANES-1:0] field;
  logic [LANES-1:0]   field_valid;
  logic               field_ready;

  fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk                   (core_clk),
    .reset                 (reset),
    .test_mode             (test_mode),
    .batch                 (batch),
    .half_full             (half_full),
    .record_taken          (record_taken),
    .fetch_release         (fetch_release),
    .read_half             (read_half),
    .fixed_read_enable     (fixed_read_enable),
    .fixed_read_address    (fixed_read_address),
    .fixed_read_data       (fixed_read_data),
    .offset_read_enable    (offset_read_enable),
    .offset_read_half      (offset_read_half),
    .offset_read_address   (offset_read_address),
    .offset_read_data      (offset_read_data),
    .validity_read_enable  (validity_read_enable),
    .validity_read_address (validity_read_address),
    .validity_read_data    (validity_read_data),
    .field                 (field),
    .field_valid           (field_valid),
    .field_ready           (field_ready)
  );

  // LENGTH STAGE
  sized_field_t [LANES-1:0] sized;
  logic [LANES-1:0]         sized_valid;
  logic                     sized_ready;

  length #(
    .LANES (LANES)
  ) u_length (
    .clk         (core_clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .field       (field),
    .field_valid (field_valid),
    .field_ready (field_ready),
    .sized       (sized),
    .sized_valid (sized_valid),
    .sized_ready (sized_ready)
  );

  // DISPATCH
  slot_t [LANES-1:0] slot;
  logic              advance;

  dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                (core_clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .sized              (sized),
    .sized_valid        (sized_valid),
    .sized_ready        (sized_ready),
    .batch              (batch),
    .half_full          (half_full),
    .record_taken       (record_taken),
    .string_bank_enable (string_bank_enable),
    .string_bank_address (string_bank_address),
    .string_bank_data   (string_bank_data),
    .string_release     (string_release),
    .slot               (slot),
    .advance            (advance)
  );

  // FORMATTER LANES
  segment_t [LANES-1:0] segment;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    format_lane u_format_lane (
      .clk       (core_clk),
      .reset     (reset),
      .test_mode (test_mode),
      .advance   (advance),
      .slot      (slot[lane]),
      .segment   (segment[lane])
    );
  end

  // BYTE PACKER
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_last;
  logic [5:0]   word_bytes;
  logic [9:0]   word_rows;
  logic         packet_end_taken;
  logic [1:0]   header_free;
  logic [1:0]   buffer_free;
  logic [1:0]   buffer_free_soon;
  logic         close_allow;

  packer #(
    .LANES (LANES)
  ) u_packer (
    .clk              (core_clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .segment          (segment),
    .advance          (advance),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_bytes       (word_bytes),
    .word_rows        (word_rows),
    .packet_end_taken (packet_end_taken),
    .header_free      (header_free),
    .buffer_free      (buffer_free),
    .buffer_free_soon (buffer_free_soon),
    .close_allow      (close_allow)
  );

  // PACKET ASSEMBLY AND EGRESS
  packet u_packet (
    .clk              (core_clk),
    .reset            (reset),
    .run_n            (port_run_n),
    .test_mode        (test_mode),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_bytes       (word_bytes),
    .word_rows        (word_rows),
    .packet_end_taken (packet_end_taken),
    .header_free      (header_free),
    .buffer_free      (buffer_free),
    .buffer_free_soon (buffer_free_soon),
    .close_allow      (close_allow),
    .row_tvalid       (row_tvalid),
    .row_tready       (row_tready),
    .row_tdata        (row_tdata),
    .row_tkeep        (row_tkeep),
    .row_tlast        (row_tlast),
    .packet_closed    (packet_closed),
    .packet_rows      (packet_rows)
  );

  // Scan chains are stitched in the layout, which replaces these ties.
  assign scan_out = '0;

endmodule
