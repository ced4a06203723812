// Short directed runs of the string fetch, each checked row by row against the model.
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

  row_encoder dut (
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
  // closes a packet every seven rows. The floor of 90 sits 2 points under the 92 that the RTL of f761410
  // reaches here. It is taken from that RTL, not from the interface, whose 95 holds for 8192-byte packets.
  task automatic small_packets();
    column_set settings = new();
    int low[MAX_COLUMNS];
    int high[MAX_COLUMNS];
    int rate;
    settings.columns = 8;
    settings.packet_size = 256;
    for (int c = 0; c < 8; c++) begin
      settings.kind[c] = KIND_INT32;
      settings.binary[c] = 1'b1;
    end
    commit_set(settings);
    board.clear_window();
    for (int b = 0; b < 6; b++) send_batch(string_batch(settings, 40, low, high, b == 5));
    wait_idle(20000);
    rate = board.window_percent(4);
    $display("rate small_packets: %0d", rate);
    if (rate < 90) fail($sformatf("rows in 256-byte packets at %0d, under the floor of 90", rate));
  endtask

  // BATCHES WITHOUT ROWS
  // Two batches without rows follow a good batch A, dropped ones (a descriptor fault, then a framing fault)
  // or empty ones. The egress is held while the rows of Z and A fill the packet buffers and the stages
  // before them, so fetch stops with the first batch's marker waiting behind A's last fields. Its half
  // stays full while the second batch comes in and the string queues take both records. The row counts
  // and the hold of 104 cycles are set for the present pipeline, which they bring to that state.
  logic [31:0] errors_expected = '0;                        // bits of the faulty batches sent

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
    errors_expected |= 32'(b.faults());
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
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $timeformat(-9, 3, " ns", 0);
    rng = new(64'(seed) * 4 + 1);
    board = new(test_name);
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
    clocks_running = 1'b1;

    fork
      begin
        #(40us);
        fail("watchdog: the run passed 40 us");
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
      "dropped_fixed": rowless_batches(1'b0, 1'b1);
      "dropped_strings": rowless_batches(1'b1, 1'b1);
      "empty_fixed": rowless_batches(1'b0, 1'b0);
      "empty_strings": rowless_batches(1'b1, 1'b0);
      default: fail({"unknown test ", test_name});
    endcase

    $display("%0d rows in %0d packets by cycle %0d", board.rows_out, board.packets_out, core_cycle);
    reg_read(ADDR_ERRORS, errors);
    if (errors != errors_expected) fail($sformatf("ERRORS reads %08h, %08h expected", errors, errors_expected));
    if (failures + board.faults_seen != 0) begin
      $display("BENCH FAIL %s: %0d faults", test_name, failures + board.faults_seen);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
