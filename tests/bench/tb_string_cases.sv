// Short directed runs, each checked row by row against the model.

module tb_string_cases;
  import row_encoder_model::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_COLUMNS = 12'h010;
  localparam logic [11:0] ADDR_PACKET_SIZE = 12'h014;
  localparam logic [11:0] ADDR_COLUMN_0 = 12'h040;
  localparam logic [11:0] ADDR_ROWS_SENT = 12'h080;
  localparam logic [11:0] ADDR_PACKETS_SENT = 12'h084;
  localparam logic [11:0] ADDR_BATCHES_DROPPED = 12'h088;

  localparam realtime DRIVE_DELAY = 50ps;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic         arrow_tvalid = 1'b0;
  logic         arrow_tready;
  logic [511:0] arrow_tdata = '0;
  logic [63:0]  arrow_tkeep = '1;
  logic         arrow_tlast = 1'b0;

  logic         row_tvalid;
  logic         row_tready = 1'b1;
  logic [255:0] row_tdata;
  logic [31:0]  row_tkeep;
  logic         row_tlast;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  // The mutant check builds the design without its parameters, so the lane count is passed only when set.
`ifdef LANES
  row_encoder #(.LANES(`LANES)) dut (
`else
  row_encoder dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .arrow_tvalid  (arrow_tvalid),
    .arrow_tready  (arrow_tready),
    .arrow_tdata   (arrow_tdata),
    .arrow_tkeep   (arrow_tkeep),
    .arrow_tlast   (arrow_tlast),
    .row_tvalid    (row_tvalid),
    .row_tready    (row_tready),
    .row_tdata     (row_tdata),
    .row_tkeep     (row_tkeep),
    .row_tlast     (row_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real core_period_ns = 0.941;
  longint core_cycle = 0;
  bit clocks_running = 1'b0;

  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
      if (core_clk) core_cycle++;
    end
  end

  initial begin : bus_clock
    wait (clocks_running);
    #(730ps);
    forever begin
      hclk = 1'b1;
      #(1250ps);
      hclk = 1'b0;
      #(1250ps);
    end
  end

  // SCOREBOARD
  string test_name = "";
  int failures = 0;
  logic [31:0] errors_made = '0;             // ERRORS bits that the test raises on purpose
  scoreboard board;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("ERROR %s cycle %0d (%0t): %s", test_name, core_cycle, $realtime, text);
  endfunction

  // INGRESS
  beat_t ingress[$];
  longint beats_taken = 0;

  initial begin : ingress_source
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      if (core_rst_n && arrow_tvalid && arrow_tready) begin
        void'(ingress.pop_front());
        beats_taken++;
      end
      #(DRIVE_DELAY);
      arrow_tvalid = ingress.size() > 0;
      arrow_tdata = (ingress.size() > 0) ? ingress[0].data : '0;
      arrow_tlast = (ingress.size() > 0) ? ingress[0].last : 1'b0;
    end
  end

  // EGRESS
  // row_tready follows the pattern of ready_on cycles high and ready_off low, or stays high.
  byte_queue_t frame;
  longint frame_cycles[$];
  int ready_on = 1;
  int ready_off = 0;
  int ready_phase = 0;

  initial begin : egress
    int length;
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      if (core_rst_n && row_tvalid && row_tready) begin
        length = 0;
        while (length < 32 && row_tkeep[length]) length++;
        for (int i = 0; i < length; i++) frame.push_back(row_tdata[8 * i +: 8]);
        frame_cycles.push_back(core_cycle);
        board.count_beat(core_cycle, length);
        if (row_tlast) begin
          board.check_packet(frame, frame_cycles);
          frame.delete();
          frame_cycles.delete();
        end
      end
      #(DRIVE_DELAY);
      row_tready = (ready_off == 0) || (ready_phase < ready_on);
      ready_phase = (ready_off == 0) ? 0 : (ready_phase + 1) % (ready_on + ready_off);
    end
  end

  // BUS
  task automatic bus_transfer(logic [11:0] address, bit write, logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (!ahb_hreadyout);
    read_data = ahb_hrdata;
    if (ahb_hresp) fail($sformatf("ERROR response at %03h", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bus_transfer(address, 1'b1, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bus_transfer(address, 1'b0, 32'h0, data);
  endtask

  task automatic commit_set(column_set settings);
    logic [31:0] status;
    reg_write(ADDR_COLUMNS, 32'(settings.columns));
    reg_write(ADDR_PACKET_SIZE, 32'(settings.packet_size));
    for (int c = 0; c < settings.columns; c++) reg_write(ADDR_COLUMN_0 + 12'(4 * c), 32'(settings.column_word(c)));
    reg_write(ADDR_CONTROL, 32'h1);
    do reg_read(ADDR_STATUS, status); while ((status & 32'h3) != 0);
    if ((status & 32'h4) != 0) fail({"commit refused: ", settings.describe()});
  endtask

  // BATCHES
  random_source rng;

  function automatic byte_queue_t text_of(int length);
    byte_queue_t bytes;
    for (int i = 0; i < length; i++) bytes.push_back(byte'(rng.range(33, 126)));
    return bytes;
  endfunction

  // The strings of column c take from low[c] to high[c] bytes.
  function automatic batch string_batch(column_set settings, int rows, int low[MAX_COLUMNS],
                                        int high[MAX_COLUMNS], bit end_of_set);
    batch b = new(settings, rows, end_of_set);
    for (int c = 0; c < settings.columns; c++) begin
      for (int r = 0; r < rows; r++) begin
        if (settings.kind[c] == KIND_STRING) b.set_string(c, r, text_of(rng.range(low[c], high[c])));
        else b.value[c][r] = rng.next64();
      end
    end
    b.seal();
    if (!b.fits()) fail("a batch of the run does not fit a staging half");
    return b;
  endfunction

  // one row a length, in every string column
  function automatic batch length_batch(column_set settings, int lengths[$], bit end_of_set = 1'b0);
    batch b = new(settings, lengths.size(), end_of_set);
    for (int c = 0; c < settings.columns; c++) begin
      for (int r = 0; r < lengths.size(); r++) b.set_string(c, r, text_of(lengths[r]));
    end
    b.seal();
    return b;
  endfunction

  task automatic send_batch(batch b);
    b.append_beats(ingress);
    board.add_batch(b, b.settings);
  endtask

  task automatic wait_idle(longint limit);
    longint start = core_cycle;
    while (ingress.size() != 0 || board.pending.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d rows and %0d beats still out after %0d cycles", board.pending.size(), ingress.size(),
                       limit));
        return;
      end
    end
    repeat (20) @(posedge core_clk);
  endtask

  function automatic column_set string_set(int strings);
    column_set settings = new();
    settings.columns = strings;
    settings.packet_size = 8192;
    for (int c = 0; c < strings; c++) begin
      settings.kind[c] = KIND_STRING;
      settings.binary[c] = 1'b1;
    end
    return settings;
  endfunction

  // RUNS
  // Sets from sixteen string columns down to one. Each commit writes only its own columns, so the kinds of
  // the columns past the count are left over as strings, and every column is read once on either side of
  // the count.
  task automatic narrowing();
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    foreach (low[c]) begin
      low[c] = 0;
      high[c] = 12;
    end
    for (int columns = MAX_COLUMNS; columns >= 1; columns--) begin
      column_set settings = string_set(columns);
      commit_set(settings);
      send_batch(string_batch(settings, 3, low, high, 1'b1));
      wait_idle(4000);
    end
  endtask

  // Sets whose string counts take the queues between their modes, committed while the rows of the set
  // before are still held by a slow egress. Rows end in three integers and a short string, so the last
  // deal of a batch can leave a single lane, any of the four, waiting on string bytes as the next batch
  // is ready in another queue mode.
  task automatic mode_changes();
    int counts[$] = '{6, 3, 10, 2, 7, 12, 4, 9, 1, 5, 11, 3, 8, 2, 13, 6, 1, 7};
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    ready_on = 1;
    ready_off = 20;
    foreach (counts[i]) begin
      column_set settings = new();
      longint first_beat = beats_taken + longint'(ingress.size());
      settings.columns = counts[i] + 3;
      settings.packet_size = 8192;
      for (int c = 0; c < settings.columns; c++) begin
        settings.kind[c] = (c >= counts[i] - 1 && c < counts[i] + 2) ? KIND_INT32 : KIND_STRING;
        settings.binary[c] = 1'b1;
        low[c] = (c == settings.columns - 1) ? 1 : 0;
        high[c] = (c == settings.columns - 1) ? 8 : (c % 3 == 1) ? 60 : 12;
      end
      commit_set(settings);
      for (int b = 0; b < 2; b++) send_batch(string_batch(settings, rng.range(3, 8), low, high, b == 1));
      wait (beats_taken > first_beat);
    end
    wait_idle(30000);
  endtask

  // One string column, with the egress held after the first two batches have gone. Words of half 0: Q 0 to
  // 23, then R from 24 around to 23, A 24 to 511 and C 0 to 7. A leaves 24 words below its first word, so
  // C's one beat of bytes stays 16 words clear of A and must go in while A is unread. The batch after C
  // then waits for a free half, and the head and skid registers hold its first two beats.
  task automatic ring_margin();
    column_set settings = string_set(1);
    longint mark;
    commit_set(settings);
    send_batch(length_batch(settings, '{96, 96}));
    send_batch(length_batch(settings, '{8}));
    wait_idle(4000);
    ready_on = 0;
    ready_off = 1;
    send_batch(length_batch(settings, '{4096}));
    send_batch(length_batch(settings, '{4096}));
    send_batch(length_batch(settings, '{976, 976, 976, 976}));
    send_batch(length_batch(settings, '{8}));
    send_batch(length_batch(settings, '{64}));
    mark = beats_taken + longint'(ingress.size()) + 2;
    send_batch(length_batch(settings, '{8}));
    send_batch(length_batch(settings, '{8}, 1'b1));
    repeat (3000) @(posedge core_clk);
    if (beats_taken < mark) begin
      fail($sformatf("ring margin: %0d beats taken, %0d expected while A is unread", beats_taken, mark));
    end
    ready_off = 0;
    wait_idle(20000);
  endtask

  // Rows of eight binary int32 columns in 256-byte packets with the egress always ready, so the packer
  // closes a packet of seven beats every three rows.
  task automatic small_packets();
    column_set settings = new();
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    batch batches[$];
    settings.columns = 8;
    settings.packet_size = 256;
    for (int c = 0; c < 8; c++) begin
      settings.kind[c] = KIND_INT32;
      settings.binary[c] = 1'b1;
    end
    commit_set(settings);
    for (int b = 0; b < 6; b++) batches.push_back(string_batch(settings, 40, low, high, b == 5));
    steady_rate(batches, 0, "small_packets");
  endtask

  // STEADY RATE
  // Beats a cycle from the first beat of packet skip + 1 to the last beat, so the start-up is left out.
  // Every beat counts as one, the partial last beat of a packet too.
  task automatic steady_rate(batch batches[$], int skip, string name);
    longint beats;
    longint cycles;
    int rate;
    board.clear_window();
    foreach (batches[i]) send_batch(batches[i]);
    while (board.packets_out < skip) begin
      @(posedge core_clk);
      #(1ps);
    end
    board.clear_window();
    wait_idle(30000);
    beats = board.window_beats;
    cycles = board.window_cycles();
    rate = (cycles == 0) ? 0 : int'((100 * beats) / cycles);
    $display("rate %s: %0d beats in %0d cycles over %0d packets, %0d", name, beats, cycles, board.window_packets,
             rate);
    if (rate < 95) fail($sformatf("%s at %0d beats in 100 cycles, under 95", name, rate));
  endtask

  // The plan's workload row in 256-byte packets, in batches of 64 to 112 rows.
  task automatic small_workload();
    column_set settings = new();
    int kinds[8] = '{KIND_INT32, KIND_INT32, KIND_INT16, KIND_INT64, KIND_FLOAT64, KIND_TIMESTAMP, KIND_STRING,
                     KIND_STRING};
    bit binary[8] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
    int longest[8] = '{0, 0, 0, 0, 0, 0, 32, 8};
    batch batches[$];
    settings.columns = 8;
    settings.packet_size = 256;
    foreach (kinds[c]) begin
      settings.kind[c] = kinds[c];
      settings.binary[c] = binary[c];
    end
    commit_set(settings);
    for (int i = 0; i < 8; i++) begin
      batch b = new(settings, rng.range(64, 112), i == 7);
      for (int c = 0; c < 8; c++) begin
        b.has_validity[c] = 1'b1;
        for (int r = 0; r < b.rows; r++) begin
          b.valid[c][r] = !rng.chance(10);
          if (kinds[c] != KIND_STRING) b.value[c][r] = rng.next64();
          else if (b.valid[c][r]) b.set_string(c, r, text_of(rng.range(0, longest[c])));
          else b.set_string(c, r, text_of(0));
        end
      end
      b.seal();
      if (!b.fits()) fail("a batch of the run does not fit a staging half");
      batches.push_back(b);
    end
    steady_rate(batches, 8, "small_workload");
  endtask

  // Sixteen binary int64 columns in 256-byte packets, so every row closes a packet of seven beats. Over 29
  // rows a batch does not fit a staging half.
  task automatic single_rows();
    column_set settings = new();
    batch batches[$];
    int most;
    settings.columns = 16;
    settings.packet_size = 256;
    for (int c = 0; c < 16; c++) begin
      settings.kind[c] = KIND_INT64;
      settings.binary[c] = 1'b1;
    end
    commit_set(settings);
    most = fixed_row_limit(settings);
    for (int i = 0; i < 12; i++) begin
      batch b = new(settings, rng.range(20, most), i == 11);
      for (int c = 0; c < 16; c++) begin
        for (int r = 0; r < b.rows; r++) b.value[c][r] = rng.next64();
      end
      b.seal();
      batches.push_back(b);
    end
    steady_rate(batches, 8, "single_rows");
  endtask

  // A text string column and an int64 column with the egress always ready. A (16 rows) fills half 0, B fills
  // half 1 and is dropped for its framing, and C ends the set. B ends on the beat where its offset engine
  // writes its last word but one, so the flush of the last word is due in the cycle after the fault, while
  // A's end offsets are still unread. The missing case sends 6 rows without arrow_tlast and then a zero beat
  // with it. The early case sends 16 rows of 48 to 64 string bytes with arrow_tlast on the first values beat.
  task automatic framing_halves(bit early);
    column_set settings = new();
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    batch first;
    batch faulty;
    logic [31:0] dropped;
    settings.columns = 2;
    settings.packet_size = 8192;
    settings.kind[0] = KIND_STRING;
    settings.binary[0] = 1'b0;
    settings.kind[1] = KIND_INT64;
    settings.binary[1] = 1'b1;
    commit_set(settings);
    low[0] = 1;
    high[0] = 4;
    first = string_batch(settings, 16, low, high, 1'b0);
    if (early) begin
      low[0] = 3;
      high[0] = 4;
      faulty = string_batch(settings, 16, low, high, 1'b0);
      faulty.early_last_beat = 4;
    end else begin
      faulty = string_batch(settings, 6, low, high, 1'b0);
      faulty.beats_after_missing_last = 1;
    end
    send_batch(first);
    send_batch(faulty);
    if (!early) ingress[ingress.size() - 1].data = '0;
    low[0] = 1;
    high[0] = 4;
    send_batch(string_batch(settings, 5, low, high, 1'b1));
    wait_idle(4000);

    errors_made = FAULT_FRAMING;
    reg_read(ADDR_BATCHES_DROPPED, dropped);
    if (dropped != 1) fail($sformatf("BATCHES_DROPPED reads %0d, 1 expected", dropped));
    if (board.rows_out != 21) fail($sformatf("%0d rows out, 21 expected", board.rows_out));
  endtask

  // Result sets of one to six rows of one int32 column, then rows of an int32 and a string of up to four
  // slots. The slot ring holds 4 x LANES slots and wraps within the first sets at any lane count.
  task automatic slot_ring();
    column_set settings = new();
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    settings.columns = 1;
    settings.packet_size = 8192;
    settings.kind[0] = KIND_INT32;
    settings.binary[0] = 1'b1;
    commit_set(settings);
    for (int rows = 1; rows <= 6; rows++) send_batch(string_batch(settings, rows, low, high, 1'b1));
    wait_idle(4000);

    settings = new();
    settings.columns = 2;
    settings.packet_size = 8192;
    settings.kind[0] = KIND_INT32;
    settings.kind[1] = KIND_STRING;
    settings.binary = '{default: 1'b1};
    high[1] = 60;
    commit_set(settings);
    for (int b = 0; b < 3; b++) send_batch(string_batch(settings, 16, low, high, b == 2));
    wait_idle(8000);
  endtask

  // The six shapes of the string_fetch run's queue-depth case (design review, V1) with the egress always
  // ready, each sent until its rows hold 40 full packets' worth of bytes and measured by the same window as
  // the testbench's throughput runs. The rates are printed and not judged. The run is left out of the
  // sign-off's plusargs because it is far too long for the mutant check. +shape=NAME runs one shape.
  task automatic string_shapes();
    string names[6] = '{"mixed_64", "one_64", "one_4096", "eight_256", "four_1024", "nine_64"};
    int columns[6] = '{8, 1, 1, 8, 4, 9};
    int rows[6] = '{16, 64, 1, 2, 1, 16};
    int first_length[6] = '{64, 64, 4096, 256, 1024, 64};   // column 0
    int other_shortest[6] = '{0, 0, 0, 256, 1024, 0};       // columns 1 and up
    int other_longest[6] = '{4, 0, 0, 256, 1024, 0};
    string only = "";
    int measured = 0;
    logic [31:0] info;
    int lanes;
    void'($value$plusargs("shape=%s", only));
    reg_read(12'h000, info);
    lanes = int'(info[15:8]);

    foreach (names[s]) begin
      column_set settings;
      int low[MAX_COLUMNS];
      int high[MAX_COLUMNS];
      longint wire_bytes;
      if (only != "" && only != names[s]) continue;

      // text and binary columns in turn, as in the string_fetch run
      settings = string_set(columns[s]);
      for (int c = 0; c < columns[s]; c++) begin
        settings.binary[c] = c % 2 == 1;
        low[c] = (c == 0) ? first_length[s] : other_shortest[s];
        high[c] = (c == 0) ? first_length[s] : other_longest[s];
      end
      commit_set(settings);

      // sustained traffic
      board.clear_window();
      wire_bytes = 0;
      while (wire_bytes < 40 * 8192) begin
        batch b = string_batch(settings, rows[s], low, high, 1'b0);
        for (int r = 0; r < b.rows; r++) wire_bytes += b.row_bytes(r, settings).size();
        b.end_of_set = wire_bytes >= 40 * 8192;
        send_batch(b);
      end
      wait_idle(2000000);

      $display("shape %s: %0d packets, %0d bytes, %0d fields in %0d cycles with %0d lanes", names[s],
               board.window_packets, board.window_bytes, board.window_fields, board.window_cycles(), lanes);
      $display("FIGURE shape_%s %0d", names[s], board.window_percent(lanes));
      measured++;
    end
    if (measured == 0) fail({"unknown shape ", only});
  endtask

  // Commit status under back-to-back STATUS reads. The bus takes one address phase a cycle, so that every
  // hclk cycle of a commit is read but the one where COLUMN_0 may be rewritten, right after the COMMIT.
  // Reads never show COMMIT_QUEUED without COMMIT_BUSY, a COMMIT after a read of COMMIT_BUSY 0 is never
  // queued, and the rows after the commit show the set of the COMMIT's own cycle. Only a commit still
  // queued after the rewrite may take the rewritten set.
  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
  } transfer_t;

  task automatic bus_stream(transfer_t transfers[$], output logic [31:0] read_data[$]);
    read_data.delete();
    @(posedge hclk);
    for (int i = 0; i <= transfers.size(); i++) begin
      #(DRIVE_DELAY);
      ahb_hsel = i < transfers.size();
      ahb_htrans = (i < transfers.size()) ? 2'b10 : 2'b00;
      if (i < transfers.size()) begin
        ahb_haddr = transfers[i].address;
        ahb_hwrite = transfers[i].write;
      end
      if (i > 0) ahb_hwdata = transfers[i - 1].data;
      @(posedge hclk);
      if (i > 0 && !transfers[i - 1].write) read_data.push_back(ahb_hrdata);
      if (i > 0 && ahb_hresp) fail($sformatf("ERROR response at %03h", transfers[i - 1].address));
    end
  endtask

  task automatic write_set(column_set settings);
    reg_write(ADDR_COLUMNS, 32'(settings.columns));
    reg_write(ADDR_PACKET_SIZE, 32'(settings.packet_size));
    for (int c = 0; c < settings.columns; c++) reg_write(ADDR_COLUMN_0 + 12'(4 * c), 32'(settings.column_word(c)));
  endtask

  function automatic column_set format_set(bit first_binary, bit second_binary);
    column_set settings = new();
    settings.columns = 2;
    settings.packet_size = 8192;
    settings.binary[0] = first_binary;
    settings.binary[1] = second_binary;
    return settings;
  endfunction

  // The registers hold the set written when the stream starts. Returns the set that the rows must show.
  task automatic commit_in_stream(string where, int position, bit rewrite, logic [31:0] status_before,
                                  column_set written, column_set rewritten, output column_set taken);
    transfer_t stream[$];
    logic [31:0] reads[$];
    logic [31:0] last_before;
    int phases[$];
    int phase;
    int run;
    string text;
    for (int i = 0; i < position; i++) stream.push_back('{ADDR_STATUS, 1'b0, 32'h0});
    stream.push_back('{ADDR_CONTROL, 1'b1, 32'h1});
    if (rewrite) stream.push_back('{ADDR_COLUMN_0, 1'b1, 32'(rewritten.column_word(0))});
    for (int i = 0; i < 40; i++) stream.push_back('{ADDR_STATUS, 1'b0, 32'h0});
    bus_stream(stream, reads);

    // runs of equal reads, C where the COMMIT goes in
    text = "";
    run = 0;
    foreach (reads[i]) begin
      run++;
      if (i + 1 == position) text = {text, $sformatf(" %0h*%0d C", reads[i], run)};
      if (i + 1 == position || i + 1 == reads.size() || reads[i + 1] != reads[i]) begin
        if (i + 1 != position) text = {text, $sformatf(" %0h*%0d", reads[i], run)};
        run = 0;
      end
    end
    $display("%s: STATUS%s%s", where, (position == 0) ? " C" : "", text);

    for (int i = 0; i < position; i++) begin
      if (reads[i] != 32'h1 && reads[i] != 32'h0) fail($sformatf("%s: STATUS %0h before the COMMIT", where, reads[i]));
    end
    last_before = (position == 0) ? status_before : reads[position - 1];
    phases = (last_before == 32'h1) ? '{3, 1, 0} : '{1, 0};
    phase = 0;
    for (int i = position; i < reads.size(); i++) begin
      while (phase < phases.size() && reads[i] != 32'(phases[phase])) phase++;
      if (phase == phases.size()) begin
        fail($sformatf("%s: STATUS %0h at read %0d after %0h", where, reads[i], i, last_before));
        break;
      end
    end
    if (reads[reads.size() - 1] != 32'h0) fail($sformatf("%s: the commit is still busy", where));
    taken = (rewrite && last_before == 32'h1 && reads[position][1]) ? rewritten : written;
  endtask

  // A: a commit that waits for the end of a result set, then a second COMMIT at each read of the stream
  // in which the result set ends. B: a COMMIT at each hclk cycle after a core reset, while the core
  // fetches the commit register, once with COLUMN_0 rewritten and once without.
  task automatic commit_status();
    column_set first = format_set(1'b1, 1'b1);
    column_set waiting = format_set(1'b0, 1'b0);
    column_set written = format_set(1'b0, 1'b1);
    column_set taken;
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    logic [31:0] status;

    for (int position = 0; position <= 6; position++) begin
      commit_set(first);
      send_batch(string_batch(first, 4, low, high, 1'b0));
      wait (ingress.size() == 0);
      write_set(waiting);
      reg_write(ADDR_CONTROL, 32'h1);
      repeat (20) @(posedge hclk);
      reg_read(ADDR_STATUS, status);
      if (status != 32'h1) fail($sformatf("STATUS %0h while the commit waits for the boundary", status));
      write_set(written);
      reg_read(ADDR_STATUS, status);
      send_batch(string_batch(first, 4, low, high, 1'b1));
      commit_in_stream($sformatf("end of set, COMMIT at read %0d", position), position, 1'b0, status, written,
                       written, taken);
      send_batch(string_batch(taken, 4, low, high, 1'b1));
      wait_idle(1000);
    end

    for (int run = 0; run < 16; run++) begin
      int delay = run % 8;
      bit rewrite = run < 8;
      column_set next = format_set(run % 2 == 0, 1'b1);
      column_set other = format_set(run % 2 != 0, 1'b1);
      commit_set(other);
      write_set(next);
      reg_read(ADDR_STATUS, status);
      if (status != 32'h0) fail($sformatf("STATUS %0h before the core reset", status));
      @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b0;
      board.core_reset();
      repeat (4) @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b1;
      repeat (delay) @(posedge hclk);
      commit_in_stream($sformatf("core reset, COMMIT %0d cycles after%s", delay, rewrite ? ", rewritten" : ""), 0,
                       rewrite, status, next, other, taken);
      send_batch(string_batch(taken, 4, low, high, 1'b1));
      wait_idle(1000);
    end
  endtask

  // BATCHES WITHOUT ROWS
  // Two batches without rows follow a good batch A, dropped ones (a descriptor fault, then a framing fault)
  // or empty ones. The egress is held while the rows of Z and A fill the packet buffers and the stages
  // before them, so fetch stops with the first batch's marker waiting behind A's last fields. Its half
  // stays full while the second batch comes in and the string queues take both records. The row counts
  // and the hold of 104 cycles are set for the present pipeline, which they bring to that state.
  function automatic batch rowless_batch(column_set settings, bit dropped, bit first);
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    batch b;
    foreach (low[c]) begin
      low[c] = 0;
      high[c] = 10;
    end
    if (!dropped) begin
      b = new(settings, 0, 1'b0);
      b.seal();
    end else if (first) begin
      b = string_batch(settings, 12, low, high, 1'b0);
      b.rows_field = 220;
    end else begin
      b = string_batch(settings, 15, low, high, 1'b0);
      b.beats_after_missing_last = 1;
    end
    errors_made |= 32'(b.faults());
    return b;
  endfunction

  task automatic rowless_batches(bit strings, bit dropped);
    column_set settings = new();
    int kinds[6] = '{KIND_INT32, KIND_FLOAT32, KIND_TIMESTAMP, KIND_INT64, KIND_INT16, KIND_FLOAT64};
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    int none[MAX_COLUMNS];
    longint mark;
    logic [31:0] count;
    settings.columns = strings ? 5 : 6;
    settings.packet_size = 256;
    for (int c = 0; c < settings.columns; c++) begin
      settings.kind[c] = (strings && c % 3 == 1) ? KIND_STRING : kinds[c];
      settings.binary[c] = c != 0;
      low[c] = 0;
      high[c] = 10;
      none[c] = 0;
    end
    commit_set(settings);

    // Z and A, then the batches without rows, with the egress held
    ready_on = 0;
    ready_off = 1;
    send_batch(string_batch(settings, strings ? 23 : 17, low, none, 1'b0));
    send_batch(string_batch(settings, 4, low, high, 1'b0));
    send_batch(rowless_batch(settings, dropped, 1'b1));
    send_batch(rowless_batch(settings, dropped, 1'b0));
    mark = beats_taken + longint'(ingress.size());
    send_batch(string_batch(settings, 64, low, high, 1'b0));
    send_batch(string_batch(settings, 24, low, high, 1'b0));
    send_batch(rowless_batch(settings, dropped, 1'b1));
    send_batch(string_batch(settings, 10, low, high, 1'b1));
    for (int i = 0; i < 400 && beats_taken < mark; i++) @(posedge core_clk);
    if (beats_taken < mark) fail("the second batch without rows was not taken while the egress was held");
    repeat (104) @(posedge core_clk);
    ready_off = 0;
    wait_idle(6000);

    reg_read(ADDR_BATCHES_DROPPED, count);
    if (count != 32'(board.batches_dropped)) begin
      fail($sformatf("BATCHES_DROPPED reads %0d, %0d expected", count, board.batches_dropped));
    end
    reg_read(ADDR_ROWS_SENT, count);
    if (count != 32'(board.rows_out)) fail($sformatf("ROWS_SENT reads %0d, %0d expected", count, board.rows_out));
  endtask

  // MAIN
  initial begin : main
    logic [31:0] errors;
    logic [11:0] counters[3] = '{ADDR_ROWS_SENT, ADDR_PACKETS_SENT, ADDR_BATCHES_DROPPED};
    int seed;
    int watchdog_us;
    seed = 1;
    watchdog_us = 40;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $timeformat(-9, 3, " ns", 0);
    rng = new(64'(seed) * 4 + 1);
    board = new(test_name);
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
    clocks_running = 1'b1;

    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: the run passed %0d us", watchdog_us));
        $display("BENCH FAIL %s", test_name);
        $finish;
      end
    join_none

    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;

    // counters at their reset values before the first snapshot from the core
    foreach (counters[i]) begin
      logic [31:0] count;
      reg_read(counters[i], count);
      if (count != 0) fail($sformatf("%03h reads %08h after power-up", counters[i], count));
    end

    case (test_name)
      "narrowing": narrowing();
      "mode_changes": mode_changes();
      "ring_margin": ring_margin();
      "small_packets": small_packets();
      "framing_missing": framing_halves(1'b0);
      "framing_early": framing_halves(1'b1);
      "slot_ring": slot_ring();
      "small_workload": small_workload();
      "single_rows": single_rows();
      "string_shapes": string_shapes();
      "commit_status": commit_status();
      "dropped_fixed": rowless_batches(1'b0, 1'b1);
      "dropped_strings": rowless_batches(1'b1, 1'b1);
      "empty_fixed": rowless_batches(1'b0, 1'b0);
      "empty_strings": rowless_batches(1'b1, 1'b0);
      default: fail({"unknown test ", test_name});
    endcase

    $display("%0d rows in %0d packets by cycle %0d", board.rows_out, board.packets_out, core_cycle);
    reg_read(ADDR_ERRORS, errors);
    if (errors != errors_made) fail($sformatf("ERRORS reads %08h, %08h expected", errors, errors_made));
    if (failures + board.faults_seen != 0) begin
      $display("BENCH FAIL %s: %0d faults", test_name, failures + board.faults_seen);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
