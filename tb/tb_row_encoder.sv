module tb_row_encoder;
  import row_encoder_model::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_INFO = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_COLUMNS = 12'h010;
  localparam logic [11:0] ADDR_PACKET_SIZE = 12'h014;
  localparam logic [11:0] ADDR_COLUMN_0 = 12'h040;
  localparam logic [11:0] ADDR_ROWS_SENT = 12'h080;
  localparam logic [11:0] ADDR_PACKETS_SENT = 12'h084;
  localparam logic [11:0] ADDR_BATCHES_DROPPED = 12'h088;

  localparam int STATUS_BUSY = 1;
  localparam int STATUS_QUEUED = 2;
  localparam int STATUS_REFUSED = 4;

  // Throughput runs measure the steady state, so each sends at least this many full packets.
  localparam int SUSTAINED_PACKETS = 40;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic         arrow_tvalid = 1'b0;
  logic         arrow_tready;
  logic [511:0] arrow_tdata = '0;
  logic [63:0]  arrow_tkeep = '1;
  logic         arrow_tlast = 1'b0;

  logic         row_tvalid;
  logic         row_tready = 1'b0;
  logic [255:0] row_tdata;
  logic [31:0]  row_tkeep;
  logic         row_tlast;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         other_slave_ready = 1'b1;   // wait state of another slave on the bus

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout & other_slave_ready;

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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TRAFFIC
  class traffic;
    random_source rng;
    int null_percent;
    int validity_percent;
    int owned_null_percent;
    bit spread_values;
    int string_shortest[MAX_COLUMNS];
    int string_longest[MAX_COLUMNS];

    function new(random_source source);
      rng = source;
      quiet();
    endfunction

    function void quiet();
      null_percent = 0;
      validity_percent = 0;
      owned_null_percent = 0;
      spread_values = 1'b0;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        string_shortest[c] = 0;
        string_longest[c] = 16;
      end
    endfunction

    function byte_queue_t random_bytes(int count);
      byte_queue_t bytes;
      for (int i = 0; i < count; i++) begin
        bytes.push_back(rng.chance(80) ? byte'(rng.range(32, 126)) : byte'(rng.next64()));
      end
      return bytes;
    endfunction

    function longint unsigned random_value(int kind);
      int width = value_width(kind);
      longint unsigned value;
      if (spread_values && kind <= KIND_INT64) value = longint'(rng.spread_value(8 * width));
      else value = rng.next64();
      if (width < 8) value &= (64'h1 << (8 * width)) - 1;
      return value;
    endfunction

    // The largest row count up to rows_wanted that fits a staging half is kept.
    function batch make_batch(column_set settings, int rows_wanted, bit end_of_set);
      batch b = new(settings, MAX_ROWS, end_of_set);
      int lengths[MAX_COLUMNS];
      int rows;
      for (int c = 0; c < settings.columns; c++) begin
        b.has_validity[c] = rng.chance(validity_percent);
        for (int r = 0; r < MAX_ROWS; r++) begin
          b.valid[c][r] = !(b.has_validity[c] && rng.chance(null_percent));
          if (settings.kind[c] == KIND_STRING) begin
            int length = rng.range(string_shortest[c], string_longest[c]);
            if (!b.valid[c][r] && !rng.chance(owned_null_percent)) length = 0;
            b.set_string(c, r, random_bytes(length));
          end else begin
            b.value[c][r] = random_value(settings.kind[c]);
          end
        end
      end
      rows = rows_wanted;
      forever begin
        for (int c = 0; c < MAX_COLUMNS; c++) lengths[c] = (c < settings.columns) ? b.offset[c][rows] : 0;
        if (rows == 0 || batch_fits(settings, rows, lengths)) break;
        rows--;
      end
      b.rows = rows;
      for (int c = 0; c < settings.columns; c++) begin
        while (b.text[c].size() > b.offset[c][rows]) void'(b.text[c].pop_back());
      end
      b.seal();
      return b;
    endfunction

    function batch empty_batch(column_set settings, bit end_of_set);
      batch b = new(settings, 0, end_of_set);
      b.seal();
      return b;
    endfunction

    // every string the given length, no NULLs, whether it fits or not
    function batch uniform_batch(column_set settings, int rows, int string_length);
      batch b = new(settings, rows, 1'b0);
      for (int c = 0; c < settings.columns; c++) begin
        for (int r = 0; r < rows; r++) begin
          if (settings.kind[c] == KIND_STRING) b.set_string(c, r, random_bytes(string_length));
          else b.value[c][r] = random_value(settings.kind[c]);
        end
      end
      b.seal();
      return b;
    endfunction

    function column_set random_set();
      column_set settings = new();
      int pick = rng.below(10);
      settings.columns = (pick < 3) ? rng.range(1, 2) : rng.range(1, MAX_COLUMNS);
      pick = rng.below(10);
      if (pick < 2) settings.packet_size = 256;
      else if (pick < 3) settings.packet_size = 8192;
      else if (pick < 6) settings.packet_size = rng.range(256, 1024);
      else settings.packet_size = rng.range(256, 8192);
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        settings.kind[c] = rng.below(8);
        settings.binary[c] = text_allowed(settings.kind[c]) ? rng.chance(50) : 1'b1;
      end
      return settings;
    endfunction

    function void random_strings();
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        int pick = rng.below(10);
        string_shortest[c] = 0;
        if (pick < 3) string_longest[c] = 8;
        else if (pick < 6) string_longest[c] = 32;
        else if (pick < 8) string_longest[c] = 100;
        else string_longest[c] = 320;
        if (rng.chance(10)) string_shortest[c] = string_longest[c];
      end
    endfunction

    // a valid set that changes with variant
    function column_set sample_set(int variant);
      column_set settings = new();
      settings.columns = 3 + variant % 3;
      settings.packet_size = 512 + 700 * variant;
      for (int c = 0; c < settings.columns; c++) begin
        settings.kind[c] = (c + variant) % 8;
        settings.binary[c] = text_allowed(settings.kind[c]) ? ((c + variant) % 2 == 1) : 1'b1;
      end
      return settings;
    endfunction

    // Two sets with the same column count and Arrow widths, told apart by every field.
    function column_set probe_set(bit second);
      column_set settings = new();
      settings.columns = 3;
      settings.packet_size = second ? 256 : 8192;
      settings.kind[0] = KIND_INT32;
      settings.binary[0] = second;
      settings.kind[1] = KIND_INT16;
      settings.binary[1] = !second;
      settings.kind[2] = KIND_STRING;
      settings.binary[2] = second;
      return settings;
    endfunction

    function batch probe_batch(column_set settings);
      batch b = new(settings, 4, 1'b1);
      for (int r = 0; r < 4; r++) begin
        b.value[0][r] = 32'(-123456 * (r + 1));
        b.value[1][r] = 16'(1000 + r);
        b.set_string(2, r, random_bytes(100));
      end
      b.seal();
      return b;
    endfunction
  endclass

  // RUN STATE
  string test_list = "workload";           // +test: one run, or several with commas between them
  string test_name = "workload";
  int test_index = 0;
  bit last_test = 1'b1;
  int seed = 1;
  int throughput_goal = 95;
  real core_period_ns = 0.941;
  longint core_cycle = 0;
  int failures = 0;
  int lanes = 0;
  bit clocks_running = 1'b0;
  bit verbose = 1'b0;
  bit core_reset_seen = 1'b0;
  realtime core_reset_fall = 0;            // time at which core_rst_n last fell
  realtime core_reset_rise = 0;
  realtime bus_reset_fall = 0;
  realtime bus_reset_rise = 0;
  realtime hclk_rise = 0;                  // last rising hclk edge

  traffic gen;
  random_source ingress_rng;
  random_source egress_rng;
  random_source bus_rng;

  int gap_percent = 0;
  int gap_longest = 1;
  int stall_percent = 0;
  int stall_longest = 1;

  scoreboard boards[$];
  column_set committed;                     // commit register as software last set it
  column_set probe_other;                   // second candidate set of a probe

  function automatic scoreboard main_board();
    return boards[0];
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 60) $display("ERROR %s cycle %0d (%0t): %s", test_name, core_cycle, $realtime, text);
  endfunction

  function automatic int fault_count();
    int count = failures;
    foreach (boards[i]) count += boards[i].faults_seen;
    return count;
  endfunction

  task automatic abort(string text);
    failures++;
    $display("ERROR %s cycle %0d (%0t): %s", test_name, core_cycle, $realtime, text);
    $display("BENCH FAIL %s: %0d faults, stopped early", test_name, fault_count());
    $finish;
  endtask

  // CLOCKS
  // Edges are placed from the ideal time in picoseconds so that rounding never builds up.
  initial begin : core_clock
    longint half_index;
    longint now_ps;
    longint next_ps;
    half_index = 0;
    now_ps = 0;
    wait (clocks_running);
    forever begin
      half_index++;
      next_ps = 300 + longint'(real'(half_index) * core_period_ns * 500.0);
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      core_clk = ~core_clk;
      if (core_clk) core_cycle++;
    end
  end

  // hclk starts out of phase and gains 1 ps every 16 cycles, so its phase to core_clk drifts.
  initial begin : bus_clock
    int cycle;
    cycle = 0;
    wait (clocks_running);
    #(730ps);
    forever begin
      hclk = 1'b1;
      hclk_rise = $realtime;
      #(1250ps);
      hclk = 1'b0;
      cycle++;
      if (cycle % 16 == 0) #(1251ps);
      else #(1250ps);
    end
  end

  // INGRESS SOURCE
  // Stimulus changes a little after each rising edge, never on it, and outputs are sampled
  // on the edge.
  localparam realtime DRIVE_DELAY = 50ps;

  beat_t ingress[$];
  int flush_generation = 0;
  longint beats_pushed = 0;
  longint beats_taken = 0;
  longint set_first_beat = 0;               // first beat of the newest result set
  bit set_open = 1'b0;
  int gap_left = 0;

  initial begin : ingress_source
    bit gap;
    bit taken;
    bit holding;
    bit descriptor_next;
    int generation;
    descriptor_next = 1'b1;
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      taken = core_rst_n && arrow_tvalid && arrow_tready;
      holding = core_rst_n && arrow_tvalid && !arrow_tready;
      generation = flush_generation;
      if (taken && descriptor_next && verbose) begin
        $display("descriptor taken at cycle %0d: %0d rows, end of set %0b, %0d columns", core_cycle,
                 arrow_tdata[7:0], arrow_tdata[8], arrow_tdata[20:16]);
      end
      if (taken) descriptor_next = arrow_tlast;
      if (!core_rst_n) descriptor_next = 1'b1;
      #(DRIVE_DELAY);
      if (taken && generation == flush_generation && ingress.size() > 0) begin
        void'(ingress.pop_front());
        beats_taken++;
      end

      // a beat that waits for arrow_tready holds
      if (!holding || generation != flush_generation) begin
        gap = 1'b0;
        if (gap_left > 0) begin
          gap_left--;
          gap = 1'b1;
        end else if (gap_percent > 0 && ingress_rng.chance(gap_percent)) begin
          gap_left = ingress_rng.range(0, gap_longest - 1);
          gap = 1'b1;
        end
        if (ingress.size() > 0 && !gap) begin
          arrow_tvalid = 1'b1;
          arrow_tdata = ingress[0].data;
          arrow_tlast = ingress[0].last;
        end else begin
          arrow_tvalid = 1'b0;
          arrow_tdata = {8{ingress_rng.next64()}};
          arrow_tlast = ingress_rng.chance(50);
        end
        arrow_tkeep = ingress_rng.chance(90) ? '1 : 64'(ingress_rng.next64());
      end
    end
  end

  // EGRESS SINK
  int stall_left = 0;
  int ready_on = 0;                         // fixed pattern: row_tready high this many cycles,
  int ready_off = 0;                        // then low this many
  int ready_phase = 0;

  initial begin : egress_sink
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (stall_left > 0) begin
        stall_left--;
        row_tready = 1'b0;
      end else if (ready_off > 0) begin
        row_tready = ready_phase < ready_on;
        ready_phase = (ready_phase + 1) % (ready_on + ready_off);
      end else if (stall_percent > 0 && egress_rng.chance(stall_percent)) begin
        stall_left = egress_rng.range(0, stall_longest - 1);
        row_tready = 1'b0;
      end else begin
        row_tready = 1'b1;
      end
    end
  end

  // EGRESS MONITOR
  byte_queue_t frame;
  longint frame_cycles[$];
  longint last_beat_cycle = 0;
  bit egress_held = 1'b0;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;

  function automatic int keep_length(logic [31:0] keep);
    int count = 0;
    while (count < 32 && keep[count]) count++;
    for (int i = count; i < 32; i++) begin
      if (keep[i]) return -1;
    end
    return count;
  endfunction

  initial begin : egress_monitor
    int length;
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        frame.delete();
        frame_cycles.delete();
        egress_held = 1'b0;
      end else begin
        // a stalled beat holds
        if (egress_held) begin
          if (!row_tvalid) fail("row_tvalid fell before its beat was taken");
          else if (row_tdata != held_data || row_tkeep != held_keep || row_tlast != held_last) begin
            fail("row_tdata, row_tkeep or row_tlast changed while the beat was stalled");
          end
        end
        egress_held = row_tvalid && !row_tready;
        held_data = row_tdata;
        held_keep = row_tkeep;
        held_last = row_tlast;

        if (row_tvalid && row_tready) begin
          length = keep_length(row_tkeep);
          last_beat_cycle = core_cycle;
          if (!row_tlast && row_tkeep != '1) begin
            fail($sformatf("row_tkeep %08h on a beat that is not the last of its packet", row_tkeep));
          end
          if (row_tlast && length <= 0) fail($sformatf("row_tkeep %08h on the last beat of a packet", row_tkeep));
          if (length < 0) length = 32;
          for (int i = 0; i < length; i++) frame.push_back(row_tdata[8 * i +: 8]);
          frame_cycles.push_back(core_cycle);
          foreach (boards[b]) boards[b].count_beat(core_cycle, length);
          if (row_tlast) begin
            foreach (boards[b]) boards[b].check_packet(frame, frame_cycles);
            frame.delete();
            frame_cycles.delete();
          end
        end
      end
    end
  end

  // RESET CHECKS
  // No transfer may complete while core_rst_n is low, and both ready and valid drop as it falls.
  // A clock edge in the very time step of the fall is left to the check on the fall itself,
  // because the outputs may not have settled when this process runs.
  initial begin : reset_watch
    wait (clocks_running);
    forever begin
      @(posedge core_clk or negedge core_clk);
      if (!core_rst_n && core_reset_seen && $realtime != core_reset_fall) begin
        if (arrow_tready) fail("arrow_tready is 1 while core_rst_n is low");
        if (row_tvalid) fail("row_tvalid is 1 while core_rst_n is low");
        if (core_clk && arrow_tvalid && arrow_tready) fail("ingress beat taken while core_rst_n is low");
        if (core_clk && row_tvalid && row_tready) fail("egress beat sent while core_rst_n is low");
      end
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    #(1ps);
    if (!core_rst_n && arrow_tready) fail("arrow_tready did not fall with core_rst_n");
    if (!core_rst_n && row_tvalid) fail("row_tvalid did not fall with core_rst_n");
  end

  bit hclk_reset_previous = 1'b0;

  initial begin : bus_reset_watch
    wait (clocks_running);
    forever begin
      @(posedge hclk);
      if (!hresetn && hclk_reset_previous && (!ahb_hreadyout || ahb_hresp)) begin
        fail("ahb_hreadyout must be 1 with OKAY while hresetn is low");
      end
      hclk_reset_previous = !hresetn;
    end
  end

  // BUS MASTER
  // Only module-level processes write the DUT's inputs. Verilator does not see a write made
  // inside a class method when it schedules combinational logic, so such a write reaches
  // logic that also reads a flop only at that flop's next clock edge.
  typedef enum {
    BUS_TRANSFER,
    BUS_STEP,
    BUS_RESET,
    BUS_PIPELINED,
    BUS_STRETCHED
  } bus_action_t;

  typedef struct {
    bus_action_t action;
    bit chained;                            // runs straight after the request before it
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    int size;                               // ahb_hsize, or hclk edges of a reset
    realtime queued_at;
  } bus_request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
  } bus_answer_t;

  bus_request_t bus_requests[$];
  bus_answer_t bus_answers[int];
  int bus_issued = 0;
  int bus_served = 0;

  // Every task starts DRIVE_DELAY after a rising hclk edge and returns at the same point of
  // a later cycle.
  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic bus_idle();
    if (bus_rng.chance(50)) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b00;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = bus_rng.chance(50) ? 2'b10 : 2'b00;
    end
    ahb_haddr = 12'(bus_rng.next64());
    ahb_hwrite = bus_rng.chance(50);
    ahb_hsize = 3'(bus_rng.below(8));
  endtask

  task automatic bus_address(logic [11:0] address, bit write, int size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'(size);
    ahb_hburst = 3'(bus_rng.below(8));
    ahb_hprot = 4'(bus_rng.below(16));
  endtask

  // the rest of the data phase, then the answer
  task automatic bus_response(output logic [31:0] read_data, output bit error);
    @(posedge hclk);
    if (ahb_hreadyout) begin
      error = ahb_hresp;
      read_data = ahb_hrdata;
      if (ahb_hresp) fail("ERROR response without its first, waited cycle");
    end else begin
      if (!ahb_hresp) fail("wait state on an OKAY response");
      @(posedge hclk);
      if (!ahb_hreadyout || !ahb_hresp) fail("ERROR response not held for its second cycle");
      error = 1'b1;
      read_data = '0;
    end
    #(DRIVE_DELAY);
  endtask

  task automatic bus_transfer(logic [11:0] address, bit write, logic [31:0] data, int size,
                              output logic [31:0] read_data, output bit error);
    bus_address(address, write, size);
    hclk_step();
    bus_idle();
    ahb_hwdata = write ? data : 32'(bus_rng.next64());
    bus_response(read_data, error);
  endtask

  // hresetn falls in the current hclk cycle and stays low over the given edges. A chained
  // request starts in the first cycle after the release.
  task automatic bus_reset_pulse(int cycles);
    bus_reset_fall = $realtime;
    hresetn = 1'b0;
    bus_idle();
    repeat (cycles) hclk_step();
    bus_reset_rise = $realtime;
    hresetn = 1'b1;
  endtask

  // a write whose data phase overlaps the address phase of a read of the same register
  task automatic pipelined_write_read(logic [11:0] address, logic [31:0] data,
                                      output logic [31:0] read_data, output bit error);
    bus_address(address, 1'b1, 2);
    hclk_step();
    bus_address(address, 1'b0, 2);
    ahb_hwdata = data;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail("pipelined write did not complete with OKAY");
    #(DRIVE_DELAY);
    bus_idle();
    ahb_hwdata = 32'(bus_rng.next64());
    bus_response(read_data, error);
  endtask

  // A transfer to another slave, then a write whose address phase that slave stretches by
  // one wait state.
  task automatic stretched_write(logic [11:0] address, logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    hclk_step();
    bus_address(address, 1'b1, 2);
    other_slave_ready = 1'b0;
    hclk_step();
    other_slave_ready = 1'b1;
    hclk_step();
    bus_idle();
    ahb_hwdata = data;
    bus_response(read_data, error);
  endtask

  logic [31:0] power_up_info;               // INFO as read right after power-up
  bit power_up_error;
  bit powered_up = 1'b0;

  // Both resets come up at their minimum lengths, with a register read in the first hclk
  // cycle after hresetn rises. Queued requests then run from the next hclk edge, and a
  // chained one straight after the request before it.
  initial begin : bus_master
    bus_request_t request;
    logic [31:0] read_data;
    bit error;
    wait (clocks_running);

    // power-up
    #(100ps);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) hclk_step();
    hresetn = 1'b1;
    fork
      begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
      end
      bus_transfer(ADDR_INFO, 1'b0, 32'h0, 2, power_up_info, power_up_error);
    join
    powered_up = 1'b1;

    // queued requests
    forever begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      // Take only requests queued before this time step, so that it does not matter which of
      // this process and the queuing one the simulator runs first.
      while (bus_requests.size() > 0 && bus_requests[0].queued_at < $realtime) begin
        request = bus_requests.pop_front();
        read_data = '0;
        error = 1'b0;
        case (request.action)
          BUS_TRANSFER: bus_transfer(request.address, request.write, request.data, request.size, read_data, error);
          BUS_STEP: hclk_step();
          BUS_RESET: bus_reset_pulse(request.size);
          BUS_PIPELINED: pipelined_write_read(request.address, request.data, read_data, error);
          BUS_STRETCHED: stretched_write(request.address, request.data, read_data, error);
        endcase
        bus_answers[bus_served + 1] = '{data: read_data, error: error};
        bus_served++;
        if (bus_requests.size() == 0 || !bus_requests[0].chained) break;
      end
    end
  end

  // CORE RESET DRIVER
  localparam realtime RESET_WINDOW = 12.5ns;  // hresetn this soon after core_rst_n rises may reset both
  int core_reset_cycles = 4;
  int core_resets_asked = 0;
  int core_resets_begun = 0;
  int core_resets_ended = 0;

  // Asserts core_rst_n as asked, between edges, and releases it on a rising core_clk edge.
  initial begin : core_reset_driver
    forever begin
      wait (core_resets_asked > core_resets_begun);
      // step off a clock edge that the caller may be sitting on
      #(13ps);
      core_reset_fall = $realtime;
      core_rst_n = 1'b0;
      core_resets_begun++;
      repeat (core_reset_cycles) @(posedge core_clk);
      #(DRIVE_DELAY);
      core_reset_rise = $realtime;
      core_rst_n = 1'b1;
      core_resets_ended++;
    end
  end

  // SEQUENCES
  // Kept in a class so that Verilator builds each task once, where it would inline a module
  // task at every call. The tasks here queue bus requests and core resets for the processes
  // above and never write a DUT input themselves.
  class test_library;

    // REGISTER ACCESS
    function bus_request_t bus_request(bus_action_t action, logic [11:0] address, bit write, logic [31:0] data,
                                       int size);
      bus_request_t request;
      request.action = action;
      request.chained = 1'b0;
      request.address = address;
      request.write = write;
      request.data = data;
      request.size = size;
      request.queued_at = 0;
      return request;
    endfunction

    function bus_request_t transfer_request(logic [11:0] address, bit write, logic [31:0] data, int size);
      return bus_request(BUS_TRANSFER, address, write, data, size);
    endfunction

    function bus_request_t reset_request(int cycles);
      return bus_request(BUS_RESET, '0, 1'b0, '0, cycles);
    endfunction

    function bus_request_t step_request();
      return bus_request(BUS_STEP, '0, 1'b0, '0, 2);
    endfunction

    // Queues requests that run back to back and waits for the last of them.
    task bus_run(bus_request_t requests[$], output bus_answer_t answers[$]);
      int first = bus_issued + 1;
      int last;
      foreach (requests[i]) begin
        bus_request_t request = requests[i];
        request.chained = (i > 0);
        request.queued_at = $realtime;
        bus_requests.push_back(request);
      end
      bus_issued += requests.size();
      last = bus_issued;
      wait (bus_served >= last);
      answers.delete();
      for (int ticket = first; ticket < first + requests.size(); ticket++) begin
        answers.push_back(bus_answers[ticket]);
        bus_answers.delete(ticket);
      end
    endtask

    // one request on its own
    task bus_single(bus_request_t request, output bus_answer_t answer);
      bus_request_t requests[$];
      bus_answer_t answers[$];
      requests.push_back(request);
      bus_run(requests, answers);
      answer = answers[0];
    endtask

    task bus_call(logic [11:0] address, bit write, logic [31:0] data, int size,
                  output logic [31:0] read_data, output bit error);
      bus_answer_t answer;
      bus_single(transfer_request(address, write, data, size), answer);
      read_data = answer.data;
      error = answer.error;
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bus_call(address, 1'b1, data, 2, unused, error);
      if (error) fail($sformatf("write of %08h to %03h got an ERROR response", data, address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      bus_call(address, 1'b0, 32'h0, 2, data, error);
      if (error) fail($sformatf("read of %03h got an ERROR response", address));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    // polls until (register & mask) == value, within timeout_ns
    task reg_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, real timeout_ns,
                            string what, output logic [31:0] data);
      realtime start = $realtime;
      forever begin
        reg_read(address, data);
        if ((data & mask) == value) return;
        if ($realtime - start > timeout_ns * 1ns) begin
          fail($sformatf("%s: %03h reads %08h, waiting for %08h under mask %08h", what, address, data, value, mask));
          return;
        end
      end
    endtask

    // CONFIGURATION
    task write_set(column_set settings);
      reg_write(ADDR_COLUMNS, 32'(settings.columns));
      reg_write(ADDR_PACKET_SIZE, 32'(settings.packet_size));
      for (int c = 0; c < settings.columns && c < MAX_COLUMNS; c++) begin
        reg_write(ADDR_COLUMN_0 + 12'(4 * c), 32'(settings.column_word(c)));
      end
    endtask

    task wait_commit(bit refused, string what);
      logic [31:0] status;
      reg_poll(ADDR_STATUS, STATUS_BUSY | STATUS_QUEUED, 0, 60000.0, {what, ", commit to end"}, status);
      if (((status & STATUS_REFUSED) != 0) != refused) begin
        fail($sformatf("%s: STATUS %08h, COMMIT_REFUSED expected %0d", what, status, refused));
      end
    endtask

    // The newest result set must have started, or the core would take the commit before it.
    task commit_set(column_set settings);
      write_set(settings);
      wait (beats_taken > set_first_beat || beats_taken == beats_pushed);
      if (verbose) $display("commit at cycle %0d: %s", core_cycle, settings.describe());
      reg_write(ADDR_CONTROL, 32'h1);
      wait_commit(!settings.acceptable(), settings.describe());
      if (verbose) $display("commit ended by cycle %0d", core_cycle);
      if (settings.acceptable()) committed = settings.copy();
    endtask

    // RESETS
    task flush_core_side();
      if (verbose) begin
        $display("core reset at cycle %0d: %0d rows in flight, %0d bytes of a frame cut, %0d beats not sent",
                 core_cycle, rows_pending(), frame.size(), ingress.size());
      end
      flush_generation++;
      ingress.delete();
      beats_taken = beats_pushed;
      set_first_beat = beats_pushed;
      set_open = 1'b0;
      gap_left = 0;
      frame.delete();
      frame_cycles.delete();
      foreach (boards[i]) boards[i].core_reset();
    endtask

    // Asks for a core reset and clears the bench's core side once core_rst_n has fallen.
    task core_reset_pulse(int cycles);
      int ticket;
      core_reset_cycles = cycles;
      core_resets_asked++;
      ticket = core_resets_asked;
      wait (core_resets_begun >= ticket);
      flush_core_side();
      wait (core_resets_ended >= ticket);
    endtask

    // hresetn falls in the first hclk cycle that the bus master has free
    task bus_reset(int cycles);
      bus_answer_t answer;
      bus_single(reset_request(cycles), answer);
    endtask

    // The caller may have a descriptor waiting on the ingress.
    task power_up();
      committed = new();
      wait (powered_up);
      if (power_up_error) fail("INFO read in the first cycle after hresetn rose got ERROR");
      lanes = int'(power_up_info[15:8]);
      if (power_up_info[31:16] != 16'h0001 || power_up_info[7:0] != 8'h00 || lanes == 0) begin
        fail($sformatf("INFO reads %08h right after reset", power_up_info));
      end
    endtask

    // BATCHES
    // Queues a batch on the ingress and hands it to the model. A probe's second board
    // decodes the same batch with probe_other.
    task send_batch(batch b);
      int queued = ingress.size();
      if (!set_open) set_first_beat = beats_pushed;
      b.append_beats(ingress);
      beats_pushed += ingress.size() - queued;
      set_open = !b.end_of_set;
      foreach (boards[i]) boards[i].add_batch(b, (i == 1 && probe_other != null) ? probe_other : b.settings);
    endtask

    task send_set(column_set settings, int batches, int rows_low, int rows_high);
      for (int i = 0; i < batches; i++) begin
        send_batch(gen.make_batch(settings, gen.rng.range(rows_low, rows_high), i == batches - 1));
      end
    endtask

    function int rows_pending();
      int count = 0;
      foreach (boards[i]) count += boards[i].pending.size();
      return count;
    endfunction

    task wait_idle(string what, longint timeout_cycles = 60000);
      longint start = core_cycle;
      forever begin
        @(posedge core_clk);
        if (ingress.size() == 0 && rows_pending() == 0 && frame.size() == 0) break;
        if (core_cycle - start > timeout_cycles) begin
          string text;
          logic [31:0] status;
          logic [31:0] errors;
          logic [31:0] rows_sent;
          text = $sformatf("%s: no progress after %0d cycles, %0d ingress beats and %0d rows outstanding",
                           what, timeout_cycles, ingress.size(), rows_pending());
          if (main_board().pending.size() > 0) begin
            text = {text, $sformatf(", next row is batch %0d row %0d", main_board().pending[0].batch_index,
                                    main_board().pending[0].row_index)};
          end
          reg_read(ADDR_STATUS, status);
          reg_read(ADDR_ERRORS, errors);
          reg_read(ADDR_ROWS_SENT, rows_sent);
          abort({text, $sformatf(", arrow_tready %0b row_tvalid %0b, STATUS %0h, ERRORS %0h, ROWS_SENT %0d",
                                 arrow_tready, row_tvalid, status, errors, rows_sent)});
        end
      end
      repeat (8) @(posedge core_clk);
    endtask

    // waits until the egress has been quiet for the given cycles after the ingress drained
    task wait_quiet(int cycles, string what);
      longint start = core_cycle;
      longint busy_cycle = core_cycle;
      forever begin
        @(posedge core_clk);
        if (ingress.size() != 0 || arrow_tvalid || frame.size() != 0 || last_beat_cycle >= core_cycle - 1) begin
          busy_cycle = core_cycle;
        end
        if (core_cycle - busy_cycle > cycles) break;
        if (core_cycle - start > 60000) abort({what, ": ingress or egress never went quiet"});
      end
    endtask

    task check_counters(string what);
      logic [31:0] data;
      scoreboard board = main_board();
      reg_poll(ADDR_ROWS_SENT, '1, 32'(board.rows_out), 20000.0, {what, ", ROWS_SENT"}, data);
      reg_poll(ADDR_PACKETS_SENT, '1, 32'(board.packets_out), 20000.0, {what, ", PACKETS_SENT"}, data);
      reg_poll(ADDR_BATCHES_DROPPED, '1, 32'(board.batches_dropped), 20000.0, {what, ", BATCHES_DROPPED"}, data);
    endtask

    task finish_run();
      logic [31:0] data;
      repeat (300) @(posedge core_clk);
      if (frame.size() != 0) fail($sformatf("a packet was left unfinished with %0d bytes", frame.size()));
      if (rows_pending() != 0) fail($sformatf("%0d rows never came out", rows_pending()));
      check_counters("end of run");
      reg_read(ADDR_ERRORS, data);
      if (data != 0) fail($sformatf("ERRORS reads %08h at the end of the run", data));
      if (fault_count() != 0) begin
        $display("BENCH FAIL %s: %0d faults", test_name, fault_count());
        $finish;
      end
      if (last_test) begin
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // Both resets together between the runs of a list, so that the next run starts on the defaults as after
    // power-up.
    task restart();
      fork
        core_reset_pulse(16);
        bus_reset(4);
      join
      committed = new();
      check_reset_values({"before ", test_name});
      repeat (20) @(posedge core_clk);
    endtask

    // traffic profiles
    task quiet_traffic();
      gap_percent = 0;
      stall_percent = 0;
      ready_off = 0;
      gen.quiet();
    endtask

    function column_set make_set(int columns, int packet_size);
      column_set settings = new();
      settings.columns = columns;
      settings.packet_size = packet_size;
      return settings;
    endfunction

    function void set_column(column_set settings, int c, int kind, bit binary);
      settings.kind[c] = kind;
      settings.binary[c] = binary;
    endfunction

    function column_set workload_set();
      column_set settings = make_set(8, 8192);
      set_column(settings, 0, KIND_INT32, 1'b0);
      set_column(settings, 1, KIND_INT32, 1'b1);
      set_column(settings, 2, KIND_INT16, 1'b0);
      set_column(settings, 3, KIND_INT64, 1'b1);
      set_column(settings, 4, KIND_FLOAT64, 1'b1);
      set_column(settings, 5, KIND_TIMESTAMP, 1'b1);
      set_column(settings, 6, KIND_STRING, 1'b0);
      set_column(settings, 7, KIND_STRING, 1'b1);
      return settings;
    endfunction

    // RUN: WORKLOAD
    task run_workload();
      column_set settings = workload_set();
      longint wire_bytes = 0;
      int percent;
      power_up();
      quiet_traffic();
      gen.null_percent = 10;
      gen.validity_percent = 100;
      gen.string_longest[6] = 32;
      gen.string_longest[7] = 8;
      commit_set(settings);

      // sustained traffic
      while (wire_bytes < SUSTAINED_PACKETS * 8192) begin
        batch b = gen.make_batch(settings, gen.rng.range(64, 112), 1'b0);
        for (int r = 0; r < b.rows; r++) wire_bytes += b.row_bytes(r, settings).size();
        if (wire_bytes >= SUSTAINED_PACKETS * 8192) b.end_of_set = 1'b1;
        send_batch(b);
      end
      main_board().clear_window();
      wait_idle("workload");

      percent = main_board().window_percent(lanes);
      $display("workload: %0d rows, %0d packets, %0d bytes, %0d fields in %0d cycles with %0d lanes",
               main_board().rows_out, main_board().window_packets, main_board().window_bytes,
               main_board().window_fields, main_board().window_cycles(), lanes);
      $display("FIGURE throughput_pct %0d", percent);
      if (percent < throughput_goal) begin
        fail($sformatf("throughput %0d%% is under the goal of %0d%%", percent, throughput_goal));
      end
      finish_run();
    endtask

    // RUN: STRING ROWS
    // The figure is printed but not judged here, so a shortfall does not fail the run.
    function column_set string_rows_set();
      column_set settings = make_set(8, 8192);
      for (int c = 0; c < 4; c++) set_column(settings, c, KIND_STRING, c % 2 == 1);
      for (int c = 4; c < 8; c++) set_column(settings, c, KIND_INT32, 1'b1);
      return settings;
    endfunction

    task run_string_rows();
      column_set settings = string_rows_set();
      longint wire_bytes = 0;
      int percent;
      power_up();
      quiet_traffic();
      gen.null_percent = 10;
      gen.validity_percent = 100;
      gen.owned_null_percent = 50;
      for (int c = 0; c < 4; c++) gen.string_longest[c] = 8;
      commit_set(settings);

      // sustained traffic
      while (wire_bytes < SUSTAINED_PACKETS * 8192) begin
        batch b = gen.make_batch(settings, gen.rng.range(32, 64), 1'b0);
        for (int r = 0; r < b.rows; r++) wire_bytes += b.row_bytes(r, settings).size();
        if (wire_bytes >= SUSTAINED_PACKETS * 8192) b.end_of_set = 1'b1;
        send_batch(b);
      end
      main_board().clear_window();
      wait_idle("string rows");

      percent = main_board().window_percent(lanes);
      $display("string rows: %0d rows, %0d packets, %0d bytes, %0d fields in %0d cycles with %0d lanes",
               main_board().rows_out, main_board().window_packets, main_board().window_bytes,
               main_board().window_fields, main_board().window_cycles(), lanes);
      $display("FIGURE string_rows_pct %0d", percent);
      finish_run();
    endtask

    // RUN: RANDOM MIXES
    task run_random();
      int sets = 6;
      power_up();
      quiet_traffic();
      for (int s = 0; s < sets; s++) begin
        column_set settings = gen.random_set();
        int batches = gen.rng.range(1, 4);
        if (s == 0 || gen.rng.chance(80)) commit_set(settings);
        else settings = committed;
        gap_percent = gen.rng.chance(30) ? 0 : gen.rng.range(5, 60);
        gap_longest = gen.rng.range(1, 12);
        stall_percent = gen.rng.chance(30) ? 0 : gen.rng.range(5, 60);
        stall_longest = gen.rng.range(1, 20);
        gen.null_percent = gen.rng.range(0, 50);
        gen.validity_percent = gen.rng.range(30, 100);
        gen.owned_null_percent = gen.rng.range(0, 100);
        gen.spread_values = gen.rng.chance(70);
        gen.random_strings();
        $display("random set %0d: %s, %0d batches, gaps %0d%%, stalls %0d%%", s, settings.describe(), batches,
                 gap_percent, stall_percent);
        for (int i = 0; i < batches; i++) begin
          int pick = gen.rng.below(20);
          int rows;
          bit last = (i == batches - 1);
          if (pick == 0) rows = 0;
          else if (pick < 5) rows = gen.rng.range(1, 8);
          else if (pick < 10) rows = MAX_ROWS;
          else rows = gen.rng.range(1, MAX_ROWS);
          if (last && gen.rng.chance(20)) begin
            send_batch(gen.make_batch(settings, rows, 1'b0));
            send_batch(gen.empty_batch(settings, 1'b1));
          end else begin
            send_batch(gen.make_batch(settings, rows, last));
          end
        end
        if (gen.rng.chance(50)) wait_idle($sformatf("random set %0d", s));
      end
      wait_idle("random");
      finish_run();
    endtask

    // RUN: NARROW ROWS
    task narrow_case(column_set settings, string name);
      int rows = fixed_row_limit(settings);
      int percent;
      commit_set(settings);
      for (int i = 0; i < 16; i++) send_batch(gen.make_batch(settings, rows, i == 15));
      main_board().clear_window();
      wait_idle(name);
      percent = main_board().window_percent(lanes);
      $display("narrow rows, %s: %0d rows a batch, %0d bytes in %0d cycles, %0d%% of the bound",
               name, rows, main_board().window_bytes, main_board().window_cycles(), percent);
      if (percent < 95) fail($sformatf("%s reach %0d%% of the bound, under 95%%", name, percent));
    endtask

    task run_narrow();
      column_set settings;
      int batches;
      power_up();
      quiet_traffic();
      settings = make_set(1, 8192);
      set_column(settings, 0, KIND_INT64, 1'b1);
      narrow_case(settings, "one int64 column");
      settings = make_set(3, 8192);
      for (int c = 0; c < 3; c++) set_column(settings, c, KIND_INT16, 1'b1);
      narrow_case(settings, "three int16 binary columns");
      settings = make_set(4, 8192);
      for (int c = 0; c < 4; c++) set_column(settings, c, KIND_INT64, 1'b1);
      narrow_case(settings, "four int64 binary columns");

      // row count past 16 bits
      settings = make_set(1, 8192);
      set_column(settings, 0, KIND_INT8, 1'b0);
      commit_set(settings);
      batches = (65536 + 4 * MAX_ROWS - int'(main_board().rows_out)) / MAX_ROWS;
      for (int i = 0; i < batches; i++) send_batch(gen.make_batch(settings, MAX_ROWS, i == batches - 1));
      wait_idle("row count past 16 bits", 100000);
      $display("narrow rows: %0d rows, %0d packets sent in all", main_board().rows_out, main_board().packets_out);
      check_counters("row count past 16 bits");
      finish_run();
    endtask

    // RUN: FIXED VALUES
    function void model_selftest();
      column_set settings = make_set(5, 8192);
      batch b;
      byte_queue_t row;
      byte_queue_t expected;
      set_column(settings, 0, KIND_TIMESTAMP, 1'b1);
      set_column(settings, 1, KIND_TIMESTAMP, 1'b1);
      set_column(settings, 2, KIND_INT32, 1'b0);
      set_column(settings, 3, KIND_INT8, 1'b1);
      set_column(settings, 4, KIND_INT32, 1'b0);
      b = new(settings, 1, 1'b1);
      b.value[0][0] = 64'd946684800000000;
      b.value[1][0] = 64'd1704067200000000;
      b.value[2][0] = 64'h8000_0000;
      b.value[3][0] = 64'h80;
      b.value[4][0] = 0;
      row = b.row_bytes(0, settings);
      expected = '{8'h44, 8'h00, 8'h00, 8'h00, 8'h38, 8'h00, 8'h05,
                   8'h00, 8'h00, 8'h00, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                   8'h00, 8'h00, 8'h00, 8'h08, 8'h00, 8'h02, 8'hB0, 8'hD5, 8'hD4, 8'hE9, 8'h40, 8'h00,
                   8'h00, 8'h00, 8'h00, 8'h0B, 8'h2D, 8'h32, 8'h31, 8'h34, 8'h37, 8'h34, 8'h38, 8'h33,
                   8'h36, 8'h34, 8'h38,
                   8'h00, 8'h00, 8'h00, 8'h02, 8'hFF, 8'h80,
                   8'h00, 8'h00, 8'h00, 8'h01, 8'h30};
      if (row != expected) fail("the model's own encoding of the reference values is wrong");
    endfunction

    task send_values(column_set settings, longint unsigned values[$], int null_row);
      int rows = (values.size() > MAX_ROWS) ? MAX_ROWS : values.size();
      batch b = new(settings, rows, 1'b1);
      for (int c = 0; c < settings.columns; c++) begin
        b.has_validity[c] = (null_row >= 0);
        for (int r = 0; r < rows; r++) begin
          b.value[c][r] = values[(r + c) % values.size()];
          b.valid[c][r] = (r != null_row);
        end
      end
      b.seal();
      send_batch(b);
    endtask

    task run_values();
      column_set settings;
      longint unsigned values[$];
      power_up();
      quiet_traffic();
      model_selftest();

      // timestamps, int64 and floats
      settings = make_set(4, 8192);
      set_column(settings, 0, KIND_TIMESTAMP, 1'b1);
      set_column(settings, 1, KIND_INT64, 1'b1);
      set_column(settings, 2, KIND_FLOAT64, 1'b1);
      set_column(settings, 3, KIND_FLOAT32, 1'b1);
      commit_set(settings);
      values = '{64'd946684800000000, 64'd1704067200000000, 64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_0000, 64'd0,
                 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, 64'd946684799999999, 64'd946684800000001,
                 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000, 64'h7FF8_0000_0000_0000, 64'h7FF0_0000_0000_0001,
                 64'h0000_0000_0000_0001, 64'h7FEF_FFFF_FFFF_FFFF, 64'h0000_0000_7F80_0000, 64'h0000_0000_FF80_0000,
                 64'h0000_0000_7FC0_0000, 64'h0000_0000_8000_0000, 64'h0000_0000_0000_0001, 64'h3FF0_0000_0000_0000};
      send_values(settings, values, 3);
      wait_idle("timestamps and floats");

      // integers in both formats
      settings = make_set(6, 8192);
      set_column(settings, 0, KIND_INT8, 1'b0);
      set_column(settings, 1, KIND_INT8, 1'b1);
      set_column(settings, 2, KIND_INT16, 1'b0);
      set_column(settings, 3, KIND_INT16, 1'b1);
      set_column(settings, 4, KIND_INT32, 1'b0);
      set_column(settings, 5, KIND_INT32, 1'b1);
      commit_set(settings);
      values.delete();
      begin
        longint power = 1;
        for (int k = 0; k <= 10; k++) begin
          values.push_back(64'(power));
          values.push_back(64'(power - 1));
          values.push_back(64'(-power));
          values.push_back(64'(1 - power));
          power *= 10;
        end
      end
      values.push_back(64'h80);
      values.push_back(64'h7F);
      values.push_back(64'hFF);
      values.push_back(64'h8000);
      values.push_back(64'h7FFF);
      values.push_back(64'hFFFF);
      values.push_back(64'h8000_0000);
      values.push_back(64'h7FFF_FFFF);
      values.push_back(64'hFFFF_FFFF);
      values.push_back(64'h0);
      begin
        batch b = new(settings, values.size(), 1'b0);
        for (int c = 0; c < settings.columns; c++) begin
          int width = value_width(settings.kind[c]);
          b.has_validity[c] = 1'b1;
          for (int r = 0; r < values.size(); r++) begin
            b.value[c][r] = values[r] & ((64'h1 << (8 * width)) - 1);
            b.valid[c][r] = (r != 7);
          end
        end
        b.seal();
        send_batch(b);
        send_batch(gen.empty_batch(settings, 1'b1));
      end
      wait_idle("integers");

      // strings at the slot edges, in both formats and packet sizes
      for (int pass = 0; pass < 2; pass++) begin
        int lengths[$] = '{0, 1, 11, 12, 13, 15, 16, 17, 27, 28, 29, 31, 32, 33, 44, 45, 60, 61, 100, 255, 300};
        batch b;
        settings = make_set(3, pass == 0 ? 8192 : 256);
        set_column(settings, 0, KIND_STRING, 1'b0);
        set_column(settings, 1, KIND_STRING, 1'b1);
        set_column(settings, 2, KIND_INT8, 1'b1);
        commit_set(settings);
        b = new(settings, lengths.size() + 2, 1'b0);
        for (int c = 0; c < 2; c++) begin
          b.has_validity[c] = 1'b1;
          for (int r = 0; r < b.rows; r++) begin
            int length = lengths[(r + 7 * c) % lengths.size()];
            b.valid[c][r] = (r < lengths.size());
            if (r == lengths.size() + 1) length = 20;
            b.set_string(c, r, gen.random_bytes(length));
          end
        end
        for (int r = 0; r < b.rows; r++) b.value[2][r] = 64'(r);
        b.seal();
        send_batch(b);

        // the longest string, one a batch
        for (int c = 0; c < 2; c++) begin
          b = new(settings, 1, c == 1);
          b.set_string(c, 0, gen.random_bytes(MAX_STRING));
          b.set_string(1 - c, 0, gen.random_bytes(0));
          b.value[2][0] = 64'h80;
          b.seal();
          send_batch(b);
        end
        wait_idle("strings");
      end
      finish_run();
    endtask

    // RUN: ERRORS
    task expect_fault(int bits, string what);
      logic [31:0] data;
      reg_poll(ADDR_ERRORS, '1, 32'(bits), 20000.0, what, data);
      reg_write(ADDR_ERRORS, 32'(bits));
      reg_expect(ADDR_ERRORS, 32'h0, {what, ", after the clear"});
      reg_poll(ADDR_BATCHES_DROPPED, '1, 32'(main_board().batches_dropped), 20000.0, {what, ", BATCHES_DROPPED"}, data);
    endtask

    // sends a good batch, the faulty one and another good batch
    task fault_case(column_set settings, batch faulty, string what);
      int bits = faulty.faults();
      if (bits == 0) fail({"a fault case without a fault: ", what});
      send_batch(gen.make_batch(settings, gen.rng.range(1, 40), 1'b0));
      send_batch(faulty);
      send_batch(gen.make_batch(settings, gen.rng.range(1, 40), faulty.end_of_set));
      if (!faulty.end_of_set) send_batch(gen.make_batch(settings, gen.rng.range(1, 20), 1'b1));
      wait_idle(what);
      expect_fault(bits, what);
    endtask

    // the result set must end at a faulty last batch: the commit after it completes
    task fault_ends_set(column_set settings, batch faulty, string what);
      int bits = faulty.faults();
      send_batch(gen.make_batch(settings, gen.rng.range(20, 60), 1'b0));
      send_batch(faulty);
      wait_idle(what);
      expect_fault(bits, what);
      commit_set(settings);
    endtask

    task run_errors();
      column_set settings;
      column_set wide;
      batch b;
      int rows;
      power_up();
      quiet_traffic();
      gen.null_percent = 20;
      gen.validity_percent = 70;
      gen.owned_null_percent = 50;
      gen.spread_values = 1'b1;
      settings = make_set(4, 2048);
      set_column(settings, 0, KIND_INT32, 1'b0);
      set_column(settings, 1, KIND_INT64, 1'b1);
      set_column(settings, 2, KIND_STRING, 1'b0);
      set_column(settings, 3, KIND_INT16, 1'b1);
      gen.string_shortest[2] = 1;
      gen.string_longest[2] = 24;
      commit_set(settings);

      // Gaps on the ingress leave the drain after a faulty batch waiting for its next beat.
      gap_percent = 25;
      gap_longest = 4;
      stall_percent = 20;
      stall_longest = 8;

      // descriptor faults
      b = gen.make_batch(settings, 30, 1'b0);
      b.rows_field = 129;
      fault_case(settings, b, "row count 129");
      b = gen.make_batch(settings, 30, 1'b0);
      b.rows_field = 255;
      fault_case(settings, b, "row count 255");
      b = gen.make_batch(settings, 30, 1'b0);
      b.columns_field = 5;
      fault_case(settings, b, "column count over the configuration");
      b = gen.make_batch(settings, 30, 1'b0);
      b.columns_field = 3;
      fault_case(settings, b, "column count under the configuration");
      b = gen.make_batch(settings, 30, 1'b0);
      b.length_field[1] += 8;
      fault_case(settings, b, "int64 length one value long");
      b = gen.make_batch(settings, 30, 1'b0);
      b.length_field[3] -= 1;
      fault_case(settings, b, "int16 length one byte short");

      // framing
      b = gen.make_batch(settings, 30, 1'b0);
      b.early_last_beat = 0;
      fault_case(settings, b, "arrow_tlast on the descriptor");
      b = gen.make_batch(settings, 60, 1'b0);
      b.early_last_beat = 4;
      fault_case(settings, b, "arrow_tlast in the middle");
      b = gen.make_batch(settings, 60, 1'b0);
      b.early_last_beat = b.announced_beats() - 2;
      fault_case(settings, b, "arrow_tlast one beat early");
      b = gen.make_batch(settings, 30, 1'b0);
      b.beats_after_missing_last = 1;
      fault_case(settings, b, "arrow_tlast missing, one beat after");
      b = gen.make_batch(settings, 30, 1'b0);
      b.beats_after_missing_last = 5;
      fault_case(settings, b, "arrow_tlast missing, five beats after");

      // offsets
      b = gen.make_batch(settings, 30, 1'b0);
      for (int r = 0; r <= b.rows; r++) b.offset[2][r] += 4;
      b.text[2].push_front(8'h00);
      b.text[2].push_front(8'h00);
      b.text[2].push_front(8'h00);
      b.text[2].push_front(8'h00);
      b.length_field[2] += 4;
      fault_case(settings, b, "first offset 4");
      b = gen.make_batch(settings, 30, 1'b0);
      b.offset[2][10] = b.offset[2][11] + 1;
      fault_case(settings, b, "offset under the one before");
      b = gen.make_batch(settings, 30, 1'b0);
      b.length_field[2] += 64;
      fault_case(settings, b, "last offset under the descriptor length");
      b = gen.make_batch(settings, 30, 1'b0);
      b.length_field[2] -= 1;
      fault_case(settings, b, "last offset over the descriptor length");

      // capacity: fixed-width words
      wide = make_set(4, 8192);
      for (int c = 0; c < 4; c++) set_column(wide, c, KIND_INT64, 1'b1);
      commit_set(wide);
      rows = fixed_row_limit(wide);
      send_batch(gen.uniform_batch(wide, rows, 0));
      b = gen.uniform_batch(wide, rows + 1, 0);
      fault_case(wide, b, $sformatf("%0d rows of four int64 columns", rows + 1));

      // capacity: string bytes
      wide = make_set(3, 8192);
      set_column(wide, 0, KIND_STRING, 1'b0);
      set_column(wide, 1, KIND_INT8, 1'b0);
      set_column(wide, 2, KIND_STRING, 1'b1);
      commit_set(wide);
      send_batch(gen.uniform_batch(wide, MAX_ROWS, 16));
      b = new(wide, MAX_ROWS, 1'b0);
      for (int r = 0; r < MAX_ROWS; r++) begin
        b.set_string(0, r, gen.random_bytes(16));
        b.set_string(2, r, gen.random_bytes(r == MAX_ROWS - 1 ? 17 : 16));
      end
      b.seal();
      fault_case(wide, b, "4097 string bytes");

      // capacity: offset words
      wide = make_set(5, 8192);
      for (int c = 0; c < 5; c++) set_column(wide, c, KIND_STRING, c % 2 == 1);
      commit_set(wide);
      send_batch(gen.uniform_batch(wide, 48, 5));
      b = gen.uniform_batch(wide, 49, 5);
      fault_case(wide, b, "49 rows of five string columns");

      // faulty batches that end their result set
      commit_set(settings);
      b = gen.uniform_batch(settings, 60, 70);
      b.end_of_set = 1'b1;
      fault_ends_set(settings, b, "oversize last batch");
      b = gen.make_batch(settings, 60, 1'b1);
      b.early_last_beat = 3;
      fault_ends_set(settings, b, "early arrow_tlast on a last batch");
      send_batch(gen.make_batch(settings, gen.rng.range(20, 60), 1'b0));
      send_batch(gen.empty_batch(settings, 1'b1));
      wait_idle("empty last batch");
      commit_set(settings);
      finish_run();
    endtask

    // RUN: REGISTERS AND COMMITS
    task check_reset_values(string what);
      reg_expect(ADDR_INFO, {16'h0001, 8'(lanes), 8'h00}, what);
      reg_expect(ADDR_CONTROL, 32'h0, what);
      reg_expect(ADDR_STATUS, 32'h0, what);
      reg_expect(ADDR_ERRORS, 32'h0, what);
      reg_expect(ADDR_COLUMNS, 32'h1, what);
      reg_expect(ADDR_PACKET_SIZE, 32'd8192, what);
      for (int c = 0; c < MAX_COLUMNS; c++) reg_expect(ADDR_COLUMN_0 + 12'(4 * c), 32'h2, what);
    endtask

    task expect_error(logic [11:0] address, bit write, int size, string what);
      logic [31:0] data;
      bit error;
      bus_call(address, write, 32'hFFFF_FFFF, size, data, error);
      if (!error) fail($sformatf("%s: %s of %03h with size %0d got OKAY", what, write ? "write" : "read", address, size));
    endtask

    task expect_refused(column_set settings, string what);
      logic [31:0] data;
      write_set(settings);
      reg_write(ADDR_CONTROL, 32'h1);
      reg_read(ADDR_STATUS, data);
      if (data != STATUS_REFUSED) fail($sformatf("%s: STATUS %08h after the commit, expected refused", what, data));
    endtask

    // starts a result set that stays open: one batch without end_of_set
    task open_set(column_set settings);
      send_batch(gen.make_batch(settings, gen.rng.range(10, 40), 1'b0));
      repeat (200) @(posedge core_clk);
    endtask

    task close_set(column_set settings);
      send_batch(gen.make_batch(settings, gen.rng.range(10, 40), 1'b1));
    endtask

    task run_registers();
      logic [31:0] data;
      logic [31:0] status;
      bus_request_t requests[$];
      bus_answer_t answers[$];
      bus_answer_t answer;
      column_set settings;
      column_set running;
      column_set pending_set;
      power_up();
      quiet_traffic();
      gen.null_percent = 10;
      gen.validity_percent = 50;
      gen.spread_values = 1'b1;

      // reset values
      check_reset_values("after power-up");
      reg_expect(ADDR_ROWS_SENT, 32'h0, "after power-up");
      reg_expect(ADDR_PACKETS_SENT, 32'h0, "after power-up");
      reg_expect(ADDR_BATCHES_DROPPED, 32'h0, "after power-up");

      // read and write
      reg_write(ADDR_COLUMNS, 32'hFFFF_FFFF);
      reg_expect(ADDR_COLUMNS, 32'h1F, "COLUMNS all ones");
      reg_write(ADDR_PACKET_SIZE, 32'hFFFF_FFFF);
      reg_expect(ADDR_PACKET_SIZE, 32'h3FFF, "PACKET_SIZE all ones");
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        reg_write(ADDR_COLUMN_0 + 12'(4 * c), 32'hFFFF_FFFF);
        reg_expect(ADDR_COLUMN_0 + 12'(4 * c), 32'h107, "COLUMN all ones");
        reg_write(ADDR_COLUMN_0 + 12'(4 * c), 32'(c % 8) | ((c % 3 == 0) ? 32'h100 : 0));
      end
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        reg_expect(ADDR_COLUMN_0 + 12'(4 * c), 32'(c % 8) | ((c % 3 == 0) ? 32'h100 : 0), "COLUMN pattern");
      end
      reg_write(ADDR_COLUMNS, 32'h0);
      reg_expect(ADDR_COLUMNS, 32'h0, "COLUMNS zero");
      reg_write(ADDR_PACKET_SIZE, 32'h0);
      reg_expect(ADDR_PACKET_SIZE, 32'h0, "PACKET_SIZE zero");
      reg_write(ADDR_INFO, 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      reg_write(ADDR_ROWS_SENT, 32'hFFFF_FFFF);
      reg_write(ADDR_PACKETS_SENT, 32'hFFFF_FFFF);
      reg_write(ADDR_BATCHES_DROPPED, 32'hFFFF_FFFF);
      reg_expect(ADDR_INFO, {16'h0001, 8'(lanes), 8'h00}, "INFO after a write");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after writes");
      reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after a write");
      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
      reg_expect(ADDR_ROWS_SENT, 32'h0, "ROWS_SENT after a write");
      reg_expect(ADDR_PACKETS_SENT, 32'h0, "PACKETS_SENT after a write");
      reg_expect(ADDR_BATCHES_DROPPED, 32'h0, "BATCHES_DROPPED after a write");

      // ERROR responses change nothing
      reg_write(ADDR_COLUMNS, 32'h3);
      reg_write(ADDR_PACKET_SIZE, 32'd1000);
      begin
        logic [11:0] unlisted[$] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h024, 12'h08C, 12'h090, 12'h0C0,
                                     12'h100, 12'h440, 12'h810, 12'hFFC};
        logic [11:0] listed[$] = '{ADDR_INFO, ADDR_CONTROL, ADDR_STATUS, ADDR_ERRORS, ADDR_COLUMNS,
                                   ADDR_PACKET_SIZE, ADDR_COLUMN_0, 12'h07C, ADDR_ROWS_SENT, ADDR_BATCHES_DROPPED};
        foreach (unlisted[i]) begin
          expect_error(unlisted[i], 1'b0, 2, "unlisted address");
          expect_error(unlisted[i], 1'b1, 2, "unlisted address");
        end
        foreach (listed[i]) begin
          expect_error(listed[i], 1'b0, i % 2, "size other than 32 bits");
          expect_error(listed[i], 1'b1, (i % 3 == 0) ? 3 : i % 2, "size other than 32 bits");
        end
        expect_error(ADDR_CONTROL, 1'b1, 1, "commit by halfword");
      end
      reg_expect(ADDR_COLUMNS, 32'h3, "COLUMNS after ERROR writes");
      reg_expect(ADDR_PACKET_SIZE, 32'd1000, "PACKET_SIZE after ERROR writes");
      reg_expect(ADDR_COLUMN_0, 32'h100, "COLUMN_0 after ERROR writes");
      reg_expect(ADDR_COLUMN_0 + 12'h3C, 32'h107, "COLUMN_15 after ERROR writes");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after ERROR writes");

      // an ERROR then a transfer straight after its second cycle
      requests.delete();
      requests.push_back(transfer_request(12'h018, 1'b1, 32'h0, 2));
      requests.push_back(transfer_request(ADDR_PACKET_SIZE, 1'b0, 32'h0, 2));
      bus_run(requests, answers);
      if (answers[1].error || answers[1].data != 32'd1000) begin
        fail($sformatf("read straight after an ERROR: %08h, error %0b", answers[1].data, answers[1].error));
      end

      // write then read of the same register, pipelined
      bus_single(bus_request(BUS_PIPELINED, ADDR_COLUMNS, 1'b1, 32'h0000_0009, 2), answer);
      if (answer.error || answer.data != 32'h9) fail($sformatf("read after a pipelined write returns %08h", answer.data));

      // refused commits leave everything as it was
      settings = make_set(2, 4096);
      set_column(settings, 0, KIND_INT32, 1'b1);
      set_column(settings, 1, KIND_STRING, 1'b0);
      commit_set(settings);
      for (int k = 0; k < 11; k++) begin
        column_set bad = settings.copy();
        case (k)
          0: bad.columns = 0;
          1: bad.columns = 17;
          2: bad.columns = 31;
          3: bad.packet_size = 255;
          4: bad.packet_size = 8193;
          5: bad.packet_size = 16383;
          6: bad.packet_size = 0;
          7: set_column(bad, 1, KIND_INT64, 1'b0);
          8: set_column(bad, 0, KIND_FLOAT32, 1'b0);
          9: set_column(bad, 1, KIND_FLOAT64, 1'b0);
          default: set_column(bad, 0, KIND_TIMESTAMP, 1'b0);
        endcase
        expect_refused(bad, $sformatf("refused case %0d, %s", k, bad.describe()));
      end
      send_set(committed, 2, 5, 40);
      wait_idle("after refused commits");
      reg_write(ADDR_COLUMN_0 + 12'h8, 32'h3);
      settings.packet_size = 256;
      commit_set(settings);
      reg_expect(ADDR_STATUS, 32'h0, "accepted commit clears COMMIT_REFUSED");
      send_set(committed, 2, 5, 40);
      wait_idle("256-byte packets");
      settings = make_set(16, 8192);
      for (int c = 0; c < 16; c++) set_column(settings, c, c % 8, text_allowed(c % 8) ? c % 2 : 1'b1);
      commit_set(settings);
      send_set(committed, 2, 5, 40);
      wait_idle("16 columns");

      // a commit while a result set runs, and register writes during it
      running = gen.sample_set(0);
      commit_set(running);
      open_set(running);
      settings = gen.sample_set(1);
      write_set(settings);
      reg_write(ADDR_CONTROL, 32'h1);
      repeat (40) begin
        reg_read(ADDR_STATUS, status);
        if (status != STATUS_BUSY) fail($sformatf("STATUS %08h during a commit while a result set runs", status));
      end
      write_set(gen.sample_set(2));

      // The next query follows at once. The commit has long been under way, so the core must
      // hold the new descriptor until the commit has reached it.
      close_set(running);
      send_set(settings, 2, 5, 60);
      wait_commit(1'b0, "commit at the end of a result set");
      committed = settings.copy();
      wait_idle("result set after a commit during the one before");
      reg_expect(ADDR_COLUMNS, 32'(gen.sample_set(2).columns), "COLUMNS written during a commit");
      reg_expect(ADDR_PACKET_SIZE, 32'(gen.sample_set(2).packet_size), "PACKET_SIZE written during a commit");

      // a queued commit takes the registers as they are when it starts
      running = committed;
      open_set(running);
      write_set(gen.sample_set(3));
      reg_write(ADDR_CONTROL, 32'h1);
      write_set(gen.sample_set(4));
      reg_write(ADDR_CONTROL, 32'h1);
      reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_QUEUED, "queued commit");
      pending_set = gen.sample_set(5);
      write_set(pending_set);
      reg_write(ADDR_CONTROL, 32'h1);
      reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_QUEUED, "commit while one is queued");
      close_set(running);
      wait_commit(1'b0, "queued commit");
      committed = pending_set.copy();
      send_set(committed, 2, 5, 60);
      wait_idle("result set after a queued commit");

      // a queued commit that is refused leaves the one before
      running = committed;
      open_set(running);
      settings = gen.sample_set(6);
      write_set(settings);
      reg_write(ADDR_CONTROL, 32'h1);
      reg_write(ADDR_PACKET_SIZE, 32'd100);
      reg_write(ADDR_CONTROL, 32'h1);
      close_set(running);
      wait_commit(1'b1, "refused queued commit");
      committed = settings.copy();
      send_set(committed, 2, 5, 60);
      wait_idle("result set after a refused queued commit");

      // one commit while another slave stretches the address phase
      running = committed;
      settings = gen.sample_set(7);
      write_set(settings);
      open_set(running);
      bus_single(bus_request(BUS_STRETCHED, ADDR_CONTROL, 1'b1, 32'h1, 2), answer);
      if (answer.error) fail("commit after a stretched address phase got ERROR");
      reg_expect(ADDR_STATUS, STATUS_BUSY, "commit held over a wait state of another slave");
      close_set(running);
      wait_commit(1'b0, "commit after a stretched address phase");
      committed = settings.copy();

      // back-to-back queries with a commit between them
      for (int q = 0; q < 3; q++) begin
        send_set(committed, 2, 20, 100);
        commit_set(gen.sample_set(8 + q));
      end
      send_set(committed, 2, 20, 100);
      wait_idle("back-to-back queries");

      // a write and read-back in the first cycle after hresetn rises
      requests.delete();
      requests.push_back(reset_request(2));
      requests.push_back(transfer_request(ADDR_COLUMNS, 1'b1, 32'h7, 2));
      requests.push_back(transfer_request(ADDR_COLUMNS, 1'b0, 32'h0, 2));
      bus_run(requests, answers);
      if (answers[1].error) fail("write in the first cycle after hresetn got ERROR");
      if (answers[2].error || answers[2].data != 32'h7) fail($sformatf("read-back after hresetn returns %08h", answers[2].data));
      reg_write(ADDR_COLUMNS, 32'h1);
      check_reset_values("after hresetn");
      send_set(committed, 2, 5, 60);
      wait_idle("after hresetn");
      finish_run();
    endtask

    // RUN: RESETS
    function string probe_outcome(scoreboard board);
      if (board.first_fault != "") return board.first_fault;
      return $sformatf("%0d of its rows not sent", board.pending.size());
    endfunction

    // Sends a probe batch and finds which of the two sets the core applied (0 or 1). Output
    // that fits neither is a failure.
    task probe_core(column_set first, column_set second, string what, output int which, input batch probe = null);
      scoreboard main = main_board();
      scoreboard candidates[2];
      for (int i = 0; i < 2; i++) begin
        candidates[i] = new($sformatf("%s candidate %0d", what, i));
        candidates[i].quiet = 1'b1;
        candidates[i].next_sequence = main.next_sequence;
        candidates[i].rows_out = main.rows_out;
        candidates[i].packets_out = main.packets_out;
        candidates[i].batches_dropped = main.batches_dropped;
        candidates[i].set_index = main.set_index;
      end
      boards.delete();
      boards.push_back(candidates[0]);
      boards.push_back(candidates[1]);
      probe_other = second;
      send_batch(probe == null ? gen.probe_batch(first) : probe);
      probe_other = null;
      wait_quiet(400, what);
      which = -1;
      for (int i = 1; i >= 0; i--) begin
        if (candidates[i].faults_seen == 0 && candidates[i].pending.size() == 0) which = i;
      end
      boards.delete();
      if (verbose) $display("%s: the core runs on set %0d", what, which);
      if (which < 0) begin
        fail($sformatf("%s: the output fits neither set. First: %s. Second: %s", what, probe_outcome(candidates[0]),
                       probe_outcome(candidates[1])));
        which = 0;
      end
      candidates[which].quiet = 1'b0;
      candidates[which].name = main.name;
      candidates[which].faults_seen = main.faults_seen;
      candidates[which].first_fault = main.first_fault;
      boards.push_back(candidates[which]);
    endtask

    task run_core_reset();
      column_set settings;
      column_set sets[2];
      logic [31:0] data;
      int which;
      // a descriptor waits through the power-up reset
      quiet_traffic();
      committed = new();
      send_batch(gen.make_batch(committed, 20, 1'b1));
      power_up();
      wait_idle("first descriptor after power-up");
      gen.null_percent = 15;
      gen.validity_percent = 60;
      gen.owned_null_percent = 50;
      gen.spread_values = 1'b1;
      for (int c = 0; c < MAX_COLUMNS; c++) gen.string_longest[c] = 60;

      settings = make_set(5, 1024);
      set_column(settings, 0, KIND_INT32, 1'b0);
      set_column(settings, 1, KIND_STRING, 1'b1);
      set_column(settings, 2, KIND_INT64, 1'b1);
      set_column(settings, 3, KIND_INT8, 1'b0);
      set_column(settings, 4, KIND_TIMESTAMP, 1'b1);
      commit_set(settings);

      // core reset in mid-traffic, at many depths into the pipeline
      for (int k = 0; k < 10; k++) begin
        stall_percent = (k % 3 == 0) ? 0 : 40;
        stall_longest = 6;
        send_set(committed, 4, 60, MAX_ROWS);
        repeat (30 + 97 * k) @(posedge core_clk);
        #((0.1 + 0.08 * k) * core_period_ns * 1ns);
        core_reset_pulse(4 + k % 3);
        if (k % 2 == 0) begin
          send_set(committed, 2, 10, 60);
        end else begin
          reg_poll(ADDR_ROWS_SENT, '1, 0, 2000.0, "ROWS_SENT after a core reset", data);
          reg_poll(ADDR_PACKETS_SENT, '1, 0, 2000.0, "PACKETS_SENT after a core reset", data);
          send_set(committed, 2, 10, 60);
        end
        wait_idle($sformatf("core reset %0d", k));
      end
      stall_percent = 0;
      check_counters("after core resets");

      // core reset stepped across a commit handshake: the core must end on the new set
      sets[0] = gen.probe_set(1'b0);
      sets[1] = gen.probe_set(1'b1);
      commit_set(sets[0]);
      for (int k = 0; k < 44; k++) begin
        column_set target = sets[(k + 1) % 2];
        write_set(target);
        fork
          reg_write(ADDR_CONTROL, 32'h1);
          begin
            @(posedge hclk);
            repeat (k) @(posedge core_clk);
            #((0.15 + 0.7 * ((k * 7) % 10) / 10.0) * core_period_ns * 1ns);
            core_reset_pulse(4);
          end
        join
        wait_commit(1'b0, $sformatf("core reset %0d cycles into a commit", k));
        committed = target.copy();
        probe_core(target, sets[k % 2], $sformatf("core reset %0d cycles into a commit", k), which);
        if (which != 0) fail($sformatf("core reset %0d cycles into a commit left the core on the old set", k));
      end

      // both resets together restore the defaults
      send_set(committed, 3, 40, 100);
      repeat (150) @(posedge core_clk);
      #(0.4 * core_period_ns * 1ns);
      fork
        core_reset_pulse(16);
        bus_reset(4);
      join
      committed = new();
      check_reset_values("after both resets");
      send_set(committed, 2, 20, 80);
      wait_idle("defaults after both resets");
      finish_run();
    endtask

    task run_hclk_reset();
      column_set settings;
      column_set sets[2];
      bus_request_t requests[$];
      bus_answer_t answers[$];
      int which;
      int core_on;
      quiet_traffic();
      committed = new();
      send_batch(gen.make_batch(committed, 20, 1'b1));
      power_up();
      wait_idle("first descriptor after power-up");
      gen.null_percent = 15;
      gen.validity_percent = 60;
      gen.spread_values = 1'b1;
      for (int c = 0; c < MAX_COLUMNS; c++) gen.string_longest[c] = 40;

      settings = make_set(4, 2000);
      set_column(settings, 0, KIND_INT16, 1'b0);
      set_column(settings, 1, KIND_STRING, 1'b0);
      set_column(settings, 2, KIND_FLOAT64, 1'b1);
      set_column(settings, 3, KIND_INT32, 1'b1);
      commit_set(settings);

      // hclk reset in mid-traffic: the core goes on with its set
      for (int k = 0; k < 4; k++) begin
        stall_percent = (k % 2) ? 30 : 0;
        stall_longest = 5;
        send_set(committed, 4, 40, 100);
        repeat (50 + 150 * k) @(posedge core_clk);
        requests.delete();
        requests.push_back(reset_request(2 + k % 2));
        requests.push_back(transfer_request(ADDR_STATUS, 1'b0, 32'h0, 2));
        bus_run(requests, answers);
        if (answers[1].error || answers[1].data != 0) begin
          fail($sformatf("STATUS read in the first cycle after hresetn: %08h", answers[1].data));
        end
        wait_idle($sformatf("hclk reset %0d", k));
        check_reset_values($sformatf("after hclk reset %0d", k));
        check_counters($sformatf("after hclk reset %0d", k));
      end
      stall_percent = 0;

      // a core reset after an hclk reset still finds the committed set
      core_reset_pulse(5);
      send_set(committed, 2, 20, 80);
      wait_idle("core reset after an hclk reset");

      // hclk reset stepped across a commit handshake: old or new set, never a mixture
      sets[0] = gen.probe_set(1'b0);
      sets[1] = gen.probe_set(1'b1);
      commit_set(sets[0]);
      core_on = 0;
      for (int k = 0; k < 24; k++) begin
        column_set target = sets[1 - core_on];
        write_set(target);
        requests.delete();
        requests.push_back(transfer_request(ADDR_CONTROL, 1'b1, 32'h1, 2));
        repeat (k) requests.push_back(step_request());
        requests.push_back(reset_request(2));
        bus_run(requests, answers);
        if (answers[0].error) fail("write of 00000001 to 004 got an ERROR response");
        reg_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS after hclk reset %0d cycles into a commit", k));
        probe_core(sets[core_on], sets[1 - core_on], $sformatf("hclk reset %0d cycles into a commit", k), which);
        if (which == 1) core_on = 1 - core_on;
        committed = sets[core_on].copy();
      end

      // a queued commit ends with the hclk reset
      open_set(committed);
      write_set(sets[1 - core_on]);
      reg_write(ADDR_CONTROL, 32'h1);
      reg_write(ADDR_CONTROL, 32'h1);
      reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_QUEUED, "queued commit before an hclk reset");
      bus_reset(2);
      reg_expect(ADDR_STATUS, 32'h0, "queued commit after an hclk reset");
      close_set(committed);
      wait_idle("result set around an hclk reset");
      commit_set(sets[0]);
      probe_core(sets[0], sets[1], "commit after an hclk reset", which);
      if (which != 0) fail("the commit after an hclk reset did not take effect");

      // both resets at once
      send_set(committed, 3, 40, 100);
      repeat (120) @(posedge core_clk);
      requests.delete();
      requests.push_back(step_request());
      requests.push_back(reset_request(4));
      fork
        core_reset_pulse(20);
        bus_run(requests, answers);
      join
      committed = new();
      send_set(committed, 2, 20, 80);
      wait_idle("defaults after both resets");
      finish_run();
    endtask

    // RUN: RESETS CLOSE TOGETHER
    // An hresetn that falls within RESET_WINDOW after core_rst_n rises may act as a reset of both,
    // so the core may come back on the committed set or on the defaults. Every other pair is two
    // separate resets, and the committed set must stay.
    int pairs_kept = 0;
    int pairs_restored = 0;
    int pairs_neither = 0;

    // one int32 column, in binary, so that the same batch also decodes under the defaults
    function column_set gap_set(int packet_size);
      column_set settings = make_set(1, packet_size);
      set_column(settings, 0, KIND_INT32, 1'b1);
      return settings;
    endfunction

    // The hclk side sends the defaults once more after a restore, and the core takes them at
    // the next set boundary. The probe waits for that, or it could still see the committed set.
    task check_pair(column_set settings, bit either, string what);
      column_set defaults = new();
      int faults_before = failures;
      int which;
      logic [31:0] errors;
      repeat (40) @(posedge hclk);
      probe_core(settings, defaults, what, which, gen.make_batch(settings, 100, 1'b1));

      if (failures != faults_before) begin
        if (either) pairs_neither++;
        $display("%s: neither set", what);
      end else if (which == 0) begin
        if (either) pairs_kept++;
        $display("%s: committed set", what);
      end else begin
        if (either) pairs_restored++;
        else fail($sformatf("%s: the core runs on the defaults", what));
        $display("%s: defaults", what);
      end

      reg_read(ADDR_ERRORS, errors);
      if (errors != 0) begin
        fail($sformatf("%s: ERRORS reads %0h after the probe", what, errors));
        reg_write(ADDR_ERRORS, errors);
      end
    endtask

    // Starts a core reset whose release comes gap to gap + 20 ps before a rising hclk edge, and
    // lets hresetn fall on that edge. Both resets change DRIVE_DELAY after their clock edges.
    task reset_pair(real gap_ns);
      longint core_ps = longint'(core_period_ns * 1000.0);
      longint hclk_ps = 2500;                 // one cycle in 16 is 1 ps longer
      longint gap_ps = longint'(gap_ns * 1000.0);
      longint release_ps;
      longint edge_ps;
      longint late_ps;
      longint wait_ps;
      longint measured_ps;
      int waited = 0;

      // core_rst_n rises after the fourth rising core_clk edge from here
      do begin
        @(posedge core_clk);
        release_ps = longint'($realtime / 1ps) + 4 * core_ps;
        late_ps = (hclk_ps - (release_ps + gap_ps - longint'(hclk_rise / 1ps)) % hclk_ps) % hclk_ps;
        waited++;
        if (waited > 600) abort($sformatf("no core_clk edge lines up with hclk for a %0.3f ns gap", gap_ns));
      end while (late_ps > 20);
      edge_ps = release_ps + gap_ps + late_ps;
      core_reset_pulse(4);

      // the bus master takes the request at the next hclk edge
      wait_ps = edge_ps - hclk_ps / 2 - longint'($realtime / 1ps);
      if (wait_ps > 0) #(wait_ps * 1ps);
      bus_reset(2);
      measured_ps = longint'((bus_reset_fall - core_reset_rise) / 1ps);
      if (measured_ps < gap_ps || measured_ps > gap_ps + 30) begin
        fail($sformatf("hresetn fell %0d ps after core_rst_n rose, %0d ps was wanted", measured_ps, gap_ps));
      end
    endtask

    task run_reset_gap();
      column_set sets[2];
      real targets_ns[$] = '{11.5, 12.0, 12.2, 12.3, 12.4, 12.46, 12.5, 12.55, 12.6, 12.7, 12.8, 13.0, 13.5, 14.0, 15.0};
      realtime gap;
      int index = 0;
      power_up();
      quiet_traffic();
      sets[0] = gap_set(256);
      sets[1] = gap_set(1024);

      // hresetn falls a few core cycles after core_rst_n rises
      for (int k = 0; k < 12; k++) begin
        commit_set(sets[index % 2]);
        core_reset_pulse(4);
        repeat (k) @(posedge core_clk);
        bus_reset(2);
        gap = bus_reset_fall - core_reset_rise;
        check_pair(sets[index % 2], gap < RESET_WINDOW,
                   $sformatf("hresetn falls %0.3f ns after core_rst_n rises", gap / 1ns));
        index++;
      end

      // hresetn falls close to the end of the window
      foreach (targets_ns[i]) begin
        commit_set(sets[index % 2]);
        reset_pair(targets_ns[i]);
        gap = bus_reset_fall - core_reset_rise;
        check_pair(sets[index % 2], gap < RESET_WINDOW,
                   $sformatf("hresetn falls %0.3f ns after core_rst_n rises", gap / 1ns));
        index++;
      end

      // core_rst_n falls a few core cycles after hresetn rises
      for (int k = 0; k < 6; k++) begin
        commit_set(sets[index % 2]);
        bus_reset(2);
        repeat (k) @(posedge core_clk);
        core_reset_pulse(4);
        check_pair(sets[index % 2], 1'b0,
                   $sformatf("core_rst_n falls %0.3f ns after hresetn rises", (core_reset_fall - bus_reset_rise) / 1ns));
        index++;
      end

      $display("pairs under %0.1f ns: %0d on the committed set, %0d on the defaults, %0d on neither",
               RESET_WINDOW / 1ns, pairs_kept, pairs_restored, pairs_neither);
      finish_run();
    endtask

    // RUN: SMALL PACKETS
    task run_small();
      column_set settings;
      longint beats;
      longint cycles;
      power_up();
      quiet_traffic();
      settings = make_set(6, 8192);
      set_column(settings, 0, KIND_INT64, 1'b1);
      set_column(settings, 1, KIND_FLOAT64, 1'b1);
      set_column(settings, 2, KIND_TIMESTAMP, 1'b1);
      set_column(settings, 3, KIND_INT32, 1'b1);
      set_column(settings, 4, KIND_INT16, 1'b1);
      set_column(settings, 5, KIND_STRING, 1'b0);
      gen.string_shortest[5] = 30;
      gen.string_longest[5] = 40;
      commit_set(settings);
      send_set(committed, 5, 80, 100);
      wait_idle("full packets");

      settings.packet_size = 256;
      commit_set(settings);
      main_board().clear_window();
      send_set(committed, 5, 80, 100);
      wait_idle("small packets");
      beats = main_board().window_beats;
      cycles = main_board().window_cycles();
      $display("small packets: %0d packets, %0d beats in %0d cycles, egress rate %0d.%02d beats a cycle",
               main_board().window_packets, beats, cycles, (100 * beats / cycles) / 100, (100 * beats / cycles) % 100);
      finish_run();
    endtask

    // RUN: STRING STARTS
    // Strings whose bytes follow the row number, so that a byte taken from a neighbouring string shows.
    function batch counted_batch(column_set settings, int rows, int string_length, int first_byte);
      batch b = new(settings, rows, 1'b0);
      int count = first_byte;
      for (int c = 0; c < settings.columns; c++) begin
        for (int r = 0; r < rows; r++) begin
          if (settings.kind[c] == KIND_STRING) begin
            byte_queue_t bytes;
            for (int i = 0; i < string_length; i++) bytes.push_back(byte'(count++));
            b.set_string(c, r, bytes);
          end else begin
            b.value[c][r] = gen.random_value(settings.kind[c]);
          end
        end
      end
      b.seal();
      return b;
    endfunction

    // strings of the given lengths in the listed rows of column c, the rest empty
    function batch sparse_batch(column_set settings, int rows, int c, int owners[$], int lengths[$]);
      batch b = gen.uniform_batch(settings, rows, 0);
      b.text[c].delete();
      for (int r = 0; r < rows; r++) begin
        int length = 0;
        foreach (owners[i]) if (owners[i] == r) length = lengths[i];
        b.set_string(c, r, gen.random_bytes(length));
      end
      b.seal();
      return b;
    endfunction

    function batch short_batch(column_set settings, int rows, int shortest, int longest);
      int low[MAX_COLUMNS] = gen.string_shortest;
      int high[MAX_COLUMNS] = gen.string_longest;
      batch b;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        gen.string_shortest[c] = shortest;
        gen.string_longest[c] = longest;
      end
      b = gen.make_batch(settings, rows, 1'b0);
      gen.string_shortest = low;
      gen.string_longest = high;
      return b;
    endfunction

    task end_set(column_set settings, string what);
      send_batch(gen.empty_batch(settings, 1'b1));
      wait_idle(what);
    endtask

    // Every sequence runs back to back first, then again with ingress gaps and egress stalls.
    task set_pace(int pass);
      gap_percent = pass == 0 ? 0 : 20;
      gap_longest = 4;
      stall_percent = pass == 0 ? 0 : 30;
      stall_longest = 12;
    endtask

    // rows whose strings start in one word of one bank
    task same_word_starts();
      column_set settings = make_set(1, 8192);
      set_column(settings, 0, KIND_STRING, 1'b0);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        send_batch(counted_batch(settings, MAX_ROWS, 1, 1));
        send_batch(counted_batch(settings, 4, 1, 129));
        send_batch(counted_batch(settings, 5, 1, 140));
        send_batch(counted_batch(settings, 37, 1, 150));
        send_batch(counted_batch(settings, 64, 2, 7));
        end_set(settings, $sformatf("1-byte strings, pass %0d", pass));
      end
    endtask

    // rows whose strings share banks, at fixed lane priority
    task shared_bank_starts();
      column_set settings = make_set(1, 8192);
      set_column(settings, 0, KIND_STRING, 1'b1);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        send_batch(counted_batch(settings, MAX_ROWS, 3, 1));
        send_batch(counted_batch(settings, 64, 3, 77));
        send_batch(counted_batch(settings, 7, 3, 200));
        send_batch(counted_batch(settings, 45, 3, 33));
        end_set(settings, $sformatf("3-byte strings, pass %0d", pass));
      end
    endtask

    // A batch dropped after its first string column's bytes were written, then good batches through both
    // halves.
    task dropped_string_batches();
      column_set settings = make_set(4, 8192);
      batch b;
      set_column(settings, 0, KIND_STRING, 1'b0);
      set_column(settings, 1, KIND_INT32, 1'b1);
      set_column(settings, 2, KIND_STRING, 1'b1);
      set_column(settings, 3, KIND_INT16, 1'b0);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        for (int variant = 0; variant < 5; variant++) begin
          send_batch(short_batch(settings, 40, 1, 8));
          b = short_batch(settings, 100, 1, 8);
          case (variant)
            0: b.offset[2][50] = b.offset[2][49] - 1;
            1: b.offset[2][0] = 3;
            2: b.length_field[2] -= 1;
            3: b.early_last_beat = b.announced_beats() - ceil_div(b.length_field[3], 64) - 2;
            4: b.beats_after_missing_last = 2;
          endcase
          send_batch(b);
          for (int i = 0; i < 3; i++) send_batch(short_batch(settings, 60 - 20 * i, 1, 8));
          wait_idle($sformatf("dropped string batch, variant %0d, pass %0d", variant, pass));
          expect_fault(b.faults(), $sformatf("dropped string batch, variant %0d, pass %0d", variant, pass));
        end

        // batches of no rows before strings
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(short_batch(settings, 30, 1, 8));
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(short_batch(settings, 50, 0, 12));
        send_batch(short_batch(settings, 20, 1, 8));
        b = short_batch(settings, 60, 1, 8);
        b.offset[2][b.rows] += 1;
        send_batch(b);
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(short_batch(settings, 30, 1, 8));
        send_batch(short_batch(settings, 30, 1, 8));
        end_set(settings, $sformatf("batches of no rows, pass %0d", pass));
        expect_fault(FAULT_OFFSETS, $sformatf("batches of no rows, pass %0d", pass));
      end
    endtask

    // A batch of empty strings ends on an offsets beat, and the next batch reads strings at once.
    task offsets_last_beat();
      column_set settings;
      int empty_rows[$] = '{15, 15, 3, 16, 12, 15};
      for (int shape = 0; shape < 2; shape++) begin
        settings = make_set(shape + 1, 8192);
        set_column(settings, 0, shape == 0 ? KIND_STRING : KIND_INT32, 1'b0);
        set_column(settings, shape, KIND_STRING, 1'b1);
        commit_set(settings);
        for (int pass = 0; pass < 2; pass++) begin
          set_pace(pass);
          foreach (empty_rows[i]) begin
            send_batch(gen.uniform_batch(settings, empty_rows[i], 0));
            send_batch(short_batch(settings, 20 + 10 * i, 1, 8));
          end
          send_batch(gen.uniform_batch(settings, 15, 0));
          send_batch(gen.uniform_batch(settings, 15, 0));
          send_batch(short_batch(settings, 64, 1, 20));
          end_set(settings, $sformatf("offsets beat last, %0d columns, pass %0d", shape + 1, pass));
        end
      end
    endtask

    // Batches whose only strings lie in word 0 of their half, mixed with batches whose first string-byte
    // beat writes words 0 to 3.
    task first_word_reuse();
      column_set settings = make_set(2, 8192);
      set_column(settings, 0, KIND_INT32, 1'b0);
      set_column(settings, 1, KIND_STRING, 1'b0);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        for (int round = 0; round < 2; round++) begin
          send_batch(sparse_batch(settings, 64, 1, '{63}, '{5}));
          send_batch(sparse_batch(settings, 64, 1, '{0}, '{7}));
          send_batch(counted_batch(settings, 32, 1, 1));
          send_batch(short_batch(settings, 40, 3, 8));
          send_batch(sparse_batch(settings, 30, 1, '{2, 29}, '{3, 5}));
          send_batch(counted_batch(settings, 8, 4, 50));
          if (round == 1) send_batch(gen.empty_batch(settings, 1'b0));
          send_batch(sparse_batch(settings, 1, 1, '{0}, '{8}));
          send_batch(counted_batch(settings, 16, 2, 90));
          send_batch(counted_batch(settings, 16, 2, 130));
        end
        end_set(settings, $sformatf("strings in the first word, pass %0d", pass));
      end
    endtask

    task run_string_starts();
      power_up();
      quiet_traffic();
      same_word_starts();
      shared_bank_starts();
      dropped_string_batches();
      offsets_last_beat();
      first_word_reuse();
      finish_run();
    endtask

    // RUN: ROW SHAPES
    // As in the string-rows run, the figure is printed for the sign-off goal and not judged here.
    task shape_run(column_set settings, int rows_low, int rows_high, string name);
      longint wire_bytes = 0;
      int percent;
      commit_set(settings);

      // sustained traffic
      while (wire_bytes < SUSTAINED_PACKETS * 8192) begin
        batch b = gen.make_batch(settings, gen.rng.range(rows_low, rows_high), 1'b0);
        for (int r = 0; r < b.rows; r++) wire_bytes += b.row_bytes(r, settings).size();
        if (wire_bytes >= SUSTAINED_PACKETS * 8192) b.end_of_set = 1'b1;
        send_batch(b);
      end
      main_board().clear_window();
      wait_idle(name);

      percent = main_board().window_percent(lanes);
      $display("%s: %0d rows, %0d packets, %0d bytes, %0d fields in %0d cycles with %0d lanes", name,
               main_board().rows_out, main_board().window_packets, main_board().window_bytes,
               main_board().window_fields, main_board().window_cycles(), lanes);
      $display("FIGURE %s_pct %0d", name, percent);
      finish_run();
    endtask

    // string columns alone, text and binary in turn
    function column_set shape_set(int columns, int shortest, int longest);
      column_set settings = make_set(columns, 8192);
      for (int c = 0; c < columns; c++) begin
        set_column(settings, c, KIND_STRING, c % 2 == 1);
        gen.string_shortest[c] = shortest;
        gen.string_longest[c] = longest;
      end
      return settings;
    endfunction

    // Eight columns of 32 rows fill the 64 offset words of a half.
    task run_short_strings();
      power_up();
      quiet_traffic();
      gen.null_percent = 10;
      gen.validity_percent = 100;
      gen.owned_null_percent = 50;
      shape_run(shape_set(8, 0, 4), 16, 32, "short_strings");
    endtask

    // no NULLs, so no validity bitmap
    task run_medium_strings();
      power_up();
      quiet_traffic();
      shape_run(shape_set(4, 9, 16), 32, 64, "medium_strings");
    endtask

    // two to four 16-byte chunks a string
    task run_long_strings();
      power_up();
      quiet_traffic();
      shape_run(shape_set(4, 17, 64), 8, 16, "long_strings");
    endtask

    // RUN: STRING RING
    // Each sequence starts from a core reset, so the string space of both halves starts at word 0 and
    // ingest fills half 0 first. Batches alternate between the halves, markers included.

    // one string length a row, the same in every string column
    function batch length_batch(column_set settings, int lengths[$], bit end_of_set = 1'b0);
      batch b = new(settings, lengths.size(), end_of_set);
      for (int c = 0; c < settings.columns; c++) begin
        for (int r = 0; r < lengths.size(); r++) begin
          if (settings.kind[c] == KIND_STRING) b.set_string(c, r, gen.random_bytes(lengths[r]));
          else b.value[c][r] = gen.random_value(settings.kind[c]);
        end
      end
      b.seal();
      return b;
    endfunction

    // rows of 0 to 8 bytes, cycling from the given length
    function batch cycled_batch(column_set settings, int rows, int first_length);
      int lengths[$];
      for (int r = 0; r < rows; r++) lengths.push_back((first_length + r) % 9);
      return length_batch(settings, lengths);
    endfunction

    function column_set ring_set(int columns);
      column_set settings = make_set(columns, 8192);
      for (int c = 0; c < columns; c++) set_column(settings, c, KIND_STRING, c % 2 == 1);
      return settings;
    endfunction

    task ring_reset();
      wait_idle({test_name, " before a core reset"});
      core_reset_pulse(4);
    endtask

    // row_tready stays low for the given cycles
    task hold_egress(int cycles);
      stall_left = cycles;
    endtask

    // waits up to the given cycles for the ingress to take the given number of beats
    task wait_taken(longint beats, int cycles, output bit reached);
      reached = 1'b0;
      for (int i = 0; i < cycles && !reached; i++) begin
        @(posedge core_clk);
        reached = beats_taken >= beats;
      end
    endtask

    // Two rows of 4096 bytes fill both packet buffers while the egress is held, so the batch after them in
    // half 0 stays in dispatch. First, words of half 0: P 0 to 511, A 0 to 311, C 312 to 511. A and C add
    // up to exactly 512, so C goes in while A is unread. Then P 0 to 511, C 0 to 199, E 200 around to 0.
    // C and E add up to 513, so E's string bytes wait for C.
    task exact_fit();
      column_set settings = ring_set(1);
      longint mark;
      bit reached;
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        ring_reset();
        hold_egress(3000);
        send_batch(length_batch(settings, '{4096}));
        send_batch(length_batch(settings, '{4096}));
        send_batch(length_batch(settings, '{800, 800, 896}));
        send_batch(length_batch(settings, '{8}));
        send_batch(length_batch(settings, '{800, 800}));
        mark = beats_pushed;
        send_batch(length_batch(settings, '{8}));
        wait_taken(mark, 2500, reached);
        if (!reached) fail($sformatf("exact fit, pass %0d: the batch that fills word 511 waited for the batch before it", pass));
        end_set(settings, $sformatf("exact fit of 512 words, pass %0d", pass));

        ring_reset();
        hold_egress(3000);
        send_batch(length_batch(settings, '{4096}));
        send_batch(length_batch(settings, '{4096}));
        send_batch(length_batch(settings, '{800, 800}));
        send_batch(length_batch(settings, '{8}));
        send_batch(length_batch(settings, '{800, 800, 904}));
        mark = beats_pushed;
        repeat (2000) @(posedge core_clk);
        if (stall_left == 0) fail($sformatf("exact fit, pass %0d: the egress hold ended too early", pass));
        if (beats_taken >= mark) fail($sformatf("exact fit, pass %0d: 513 words of two batches went in while the first was unread", pass));
        end_set(settings, $sformatf("513 words, pass %0d", pass));
      end
    endtask

    // Short strings across word 511 to word 0, written at once (A 0 to 299, C 300 to 499, E from 500
    // around to 51) and after a wait (A 0 to 509, C from 510 around to 29).
    task short_wrap();
      column_set settings = ring_set(1);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        ring_reset();
        send_batch(length_batch(settings, '{800, 800, 800}));
        send_batch(cycled_batch(settings, 20, 1));
        send_batch(length_batch(settings, '{800, 800}));
        send_batch(cycled_batch(settings, 20, 5));
        send_batch(cycled_batch(settings, 128, pass));
        send_batch(cycled_batch(settings, 128, 3));
        send_batch(cycled_batch(settings, 100, 7));
        end_set(settings, $sformatf("short strings at once across the wrap, pass %0d", pass));

        ring_reset();
        send_batch(length_batch(settings, '{800, 800, 800, 800, 800, 76}));
        send_batch(cycled_batch(settings, 10, 2));
        send_batch(cycled_batch(settings, 64, 1 + pass));
        send_batch(cycled_batch(settings, 10, 4));
        send_batch(cycled_batch(settings, 128, 8));
        end_set(settings, $sformatf("short strings across the wrap after a wait, pass %0d", pass));
      end
    endtask

    // Long strings across the wrap, one from byte 4088 to 8183, and columns whose bytes cross it.
    task long_wrap();
      column_set settings = ring_set(1);
      column_set mixed = make_set(4, 8192);
      set_column(mixed, 0, KIND_STRING, 1'b0);
      set_column(mixed, 1, KIND_INT32, 1'b1);
      set_column(mixed, 2, KIND_STRING, 1'b1);
      set_column(mixed, 3, KIND_STRING, 1'b0);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        ring_reset();
        send_batch(length_batch(settings, '{4088}));
        send_batch(length_batch(settings, '{8}));
        send_batch(length_batch(settings, '{4096}));
        send_batch(length_batch(settings, '{8}));
        send_batch(length_batch(settings, '{20, 40, 4, 9, 100, 3}));
        send_batch(length_batch(settings, '{8}));
        send_batch(length_batch(settings, '{3000, 13, 1000}));
        end_set(settings, $sformatf("long strings across the wrap, pass %0d", pass));
      end

      // A's three string columns end at word 501. C's column 0 takes words 501 to 506, column 2 takes 507
      // around to 0 and column 3 starts at word 1.
      commit_set(mixed);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        ring_reset();
        send_batch(length_batch(mixed, '{700, 600, 36}));
        send_batch(length_batch(mixed, '{1}));
        send_batch(length_batch(mixed, '{2, 6, 8, 7, 1, 0, 5, 3, 8, 4}));
        send_batch(length_batch(mixed, '{1}));
        send_batch(length_batch(mixed, '{11, 2, 30, 8}));
        end_set(mixed, $sformatf("columns across the wrap, pass %0d", pass));
      end
    endtask

    // A faulty batch C between A and E in half 0, before or across the wrap. Kinds: 0 row count, 1
    // capacity, 2 arrow_tlast early in the bytes, 3 arrow_tlast missing, 4 offsets.
    function batch faulty_batch(column_set settings, int kind, int lengths[$]);
      batch b = length_batch(settings, lengths);
      case (kind)
        0: b.rows_field = 129;
        1: begin
          b = length_batch(settings, '{4096, 1});
        end
        2: b.early_last_beat = b.announced_beats() - 3;
        3: b.beats_after_missing_last = 2;
        4: b.offset[0][1] = b.offset[0][2] + 1;
      endcase
      return b;
    endfunction

    task dropped_ring();
      column_set settings = ring_set(1);
      batch b;
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        for (int kind = 0; kind < 5; kind++) begin
          for (int place = 0; place < 2; place++) begin
            string what = $sformatf("fault %0d %s the wrap, pass %0d", kind, place == 0 ? "before" : "across", pass);
            ring_reset();
            send_batch(length_batch(settings, place == 0 ? '{800, 400} : '{800, 800, 800}));
            send_batch(cycled_batch(settings, 30, kind));
            b = faulty_batch(settings, kind, place == 0 ? '{400, 400, 8, 3} : '{900, 800, 8, 3});
            send_batch(b);
            send_batch(cycled_batch(settings, 30, 2));
            send_batch(cycled_batch(settings, 128, kind + 3));
            send_batch(cycled_batch(settings, 128, 5));
            send_batch(length_batch(settings, '{700, 800, 900, 3}));
            end_set(settings, what);
            expect_fault(b.faults(), what);
          end
        end
      end
    endtask

    // Batches of no rows between string batches of one half, and batches of empty strings whose last
    // beats are offsets beats, up to five of them.
    task markers_ring();
      column_set settings = make_set(2, 8192);
      set_column(settings, 0, KIND_INT16, 1'b1);
      set_column(settings, 1, KIND_STRING, 1'b0);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        ring_reset();
        send_batch(length_batch(settings, '{1000, 1000, 400}));
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(cycled_batch(settings, 40, 1));
        send_batch(gen.uniform_batch(settings, 15, 0));
        send_batch(gen.uniform_batch(settings, 16, 0));
        send_batch(length_batch(settings, '{1500, 1500, 30}));
        send_batch(gen.uniform_batch(settings, 100, 0));
        send_batch(gen.uniform_batch(settings, 128, 0));
        send_batch(cycled_batch(settings, 90, 2));
        send_batch(gen.uniform_batch(settings, 7, 0));
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(cycled_batch(settings, 128, 4));
        send_batch(length_batch(settings, '{1000, 1000, 1000, 5}));
        end_set(settings, $sformatf("markers between string batches, pass %0d", pass));
      end
    endtask

    // A core reset while C's string bytes go in, after the space of half 0 has run past word 400.
    task reset_ring();
      column_set settings = ring_set(1);
      commit_set(settings);
      for (int k = 0; k < 4; k++) begin
        longint start;
        bit reached;
        set_pace(k % 2);
        ring_reset();
        send_batch(length_batch(settings, '{1700, 1700}));
        send_batch(cycled_batch(settings, 20, 1));
        start = beats_pushed;
        send_batch(length_batch(settings, '{2000, 1000}));
        send_batch(cycled_batch(settings, 20, 2));
        wait_taken(start + 5 + 10 * k, 4000, reached);
        if (!reached) fail($sformatf("core reset %0d in the ring: C never went in", k));
        #(0.3 * core_period_ns * 1ns);
        core_reset_pulse(4 + k);
        send_batch(length_batch(settings, '{3000, 1000}));
        send_batch(cycled_batch(settings, 30, 3));
        send_batch(length_batch(settings, '{4000}));
        send_batch(cycled_batch(settings, 128, k));
        end_set(settings, $sformatf("core reset %0d in the ring", k));
      end
    endtask

    // Result sets of different widths back to back, one of them with no string column. Column kinds past
    // the column count stay from the wider set, and the descriptor's lengths of those columns are not zero.
    task changing_sets();
      column_set wide = make_set(6, 4096);
      column_set narrow;
      column_set fixed = make_set(3, 2048);
      batch b;
      set_column(fixed, 0, KIND_INT64, 1'b1);
      set_column(fixed, 1, KIND_INT16, 1'b0);
      set_column(fixed, 2, KIND_INT32, 1'b1);
      set_column(wide, 0, KIND_INT32, 1'b0);
      for (int c = 1; c < 6; c++) set_column(wide, c, KIND_STRING, c % 2 == 0);
      narrow = wide.copy();
      narrow.columns = 2;
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        ring_reset();
        commit_set(wide);
        send_batch(length_batch(wide, '{100, 200, 150, 3, 8}));
        send_batch(short_batch(wide, 40, 0, 8));
        b = short_batch(wide, 50, 0, 30);
        b.end_of_set = 1'b1;
        send_batch(b);
        wait_idle($sformatf("wide set, pass %0d", pass));
        commit_set(narrow);
        for (int i = 0; i < 4; i++) begin
          b = short_batch(narrow, 60 + 20 * i, 0, 60);
          for (int c = 2; c < MAX_COLUMNS; c++) b.length_field[c] = 64 * c + i;
          b.end_of_set = (i == 3);
          send_batch(b);
        end
        wait_idle($sformatf("narrow set after the wide one, pass %0d", pass));
        commit_set(fixed);
        send_set(fixed, 3, 20, 100);
        wait_idle($sformatf("set with no string column, pass %0d", pass));
        commit_set(wide);
        send_set(wide, 3, 10, 60);
        wait_idle($sformatf("wide set again, pass %0d", pass));
      end
    endtask

    // Every string column starts a new offset word at rows 0, 4, 8 and so on: eight and sixteen string
    // columns, with empty strings, NULLs and strings of one word.
    task offset_queue();
      column_set eight = ring_set(8);
      column_set sixteen = ring_set(16);
      column_set spaced = make_set(16, 8192);
      for (int c = 0; c < 16; c++) set_column(spaced, c, c % 2 == 0 ? KIND_STRING : KIND_INT8, 1'b1);
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        gen.null_percent = 20;
        gen.validity_percent = 50;
        commit_set(eight);
        send_batch(counted_batch(eight, 32, 1, 1));
        send_batch(short_batch(eight, 32, 0, 8));
        send_batch(short_batch(eight, 29, 0, 0));
        send_batch(counted_batch(eight, 32, 8, 9));
        send_batch(short_batch(eight, 31, 0, 4));
        end_set(eight, $sformatf("eight string columns, pass %0d", pass));
        commit_set(sixteen);
        send_batch(counted_batch(sixteen, 16, 1, 3));
        send_batch(short_batch(sixteen, 16, 0, 8));
        send_batch(short_batch(sixteen, 13, 0, 20));
        send_batch(counted_batch(sixteen, 16, 8, 1));
        end_set(sixteen, $sformatf("sixteen string columns, pass %0d", pass));
        commit_set(spaced);
        send_batch(short_batch(spaced, 32, 0, 8));
        send_batch(counted_batch(spaced, 32, 2, 5));
        end_set(spaced, $sformatf("eight string columns between int8 columns, pass %0d", pass));
        gen.null_percent = 0;
        gen.validity_percent = 0;
      end
    endtask

    // +ring_part=N runs sequence N alone.
    task run_string_ring();
      int only = -1;
      void'($value$plusargs("ring_part=%d", only));
      power_up();
      quiet_traffic();
      if (only < 0 || only == 0) exact_fit();
      if (only < 0 || only == 1) short_wrap();
      if (only < 0 || only == 2) long_wrap();
      if (only < 0 || only == 3) dropped_ring();
      if (only < 0 || only == 4) markers_ring();
      if (only < 0 || only == 5) reset_ring();
      if (only < 0 || only == 6) changing_sets();
      if (only < 0 || only == 7) offset_queue();
      finish_run();
    endtask

    // RUN: STRING REUSE
    // A marker or a dropped batch C between A and E in half 0, while A is held in dispatch behind two
    // full packet buffers. Kinds: 0 to 4 as for faulty_batch, 5 a batch of no rows. A takes words 0 to 311.
    // After a marker E takes words 312 around to 99, and after a dropped batch that wrote its 100 words
    // E takes 412 around to 199, so E overwrites A's first row unless it waits for A's release.
    task reuse_case(int kind, int pass);
      column_set settings = ring_set(1);
      batch b;
      string what = $sformatf("C of kind %0d between A and E, pass %0d", kind, pass);
      ring_reset();
      hold_egress(1500);
      send_batch(length_batch(settings, '{4096}));
      send_batch(length_batch(settings, '{4096}));
      send_batch(length_batch(settings, '{800, 800, 896}));
      send_batch(gen.empty_batch(settings, 1'b0));
      b = (kind == 5) ? gen.empty_batch(settings, 1'b0) : faulty_batch(settings, kind, '{400, 400, 8, 3});
      send_batch(b);
      send_batch(gen.empty_batch(settings, 1'b0));
      send_batch(length_batch(settings, kind < 2 || kind == 5 ? '{800, 800, 800} : '{1600, 800}));
      end_set(settings, what);
      if (kind != 5) expect_fault(b.faults(), what);
    endtask

    // +reuse_kind=N runs one kind alone, since the first overwrite can stop the run.
    task run_string_reuse();
      int only = -1;
      void'($value$plusargs("reuse_kind=%d", only));
      power_up();
      quiet_traffic();
      commit_set(ring_set(1));
      for (int pass = 0; pass < 2; pass++) begin
        set_pace(pass);
        for (int kind = 0; kind < 6; kind++) begin
          if (only < 0 || only == kind) reuse_case(kind, pass);
        end
      end
      finish_run();
    endtask

    // RUN: STRING RELEASE
    // Batches of one short string each queue behind two full packet buffers, so that dispatch builds the
    // last slots of two batches in one cycle. From round 1 on, the batches of half 1 have no rows, so the
    // two are batches of half 0. Then batches that fit only after the release of the one before them in
    // their half.
    task run_string_release();
      column_set settings = ring_set(1);
      power_up();
      quiet_traffic();
      commit_set(settings);
      for (int round = 0; round < 3; round++) begin
        ring_reset();
        hold_egress(1500);
        send_batch(length_batch(settings, '{4096}));
        send_batch(length_batch(settings, '{4096}));
        for (int i = 0; i < 6; i++) begin
          if (round > 0 && i % 2 == 1) send_batch(gen.empty_batch(settings, 1'b0));
          else send_batch(length_batch(settings, '{1 + i % 8}));
        end
        send_batch(length_batch(settings, '{4000}));
        send_batch(length_batch(settings, '{4000}));
        send_batch(length_batch(settings, '{4000}));
        send_batch(length_batch(settings, '{4000}));
        end_set(settings, $sformatf("one-string batches, round %0d", round));
      end
      finish_run();
    endtask

    // RUN: STRING FETCH
    // Black-box cases for the string fetch of the next release, numbered as the rows V1 to V23 of its first
    // review and then W1 to W21 of its second. The present fetch only has to be correct, so rates are
    // printed and not judged.

    // every column a string column of the given lengths
    function column_set fetch_set(int columns, int shortest, int longest);
      column_set settings = ring_set(columns);
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        gen.string_shortest[c] = shortest;
        gen.string_longest[c] = longest;
      end
      return settings;
    endfunction

    // row_tready at 1, then in a fixed pattern of on and off cycles
    task fetch_pace(int pass, int on, int off);
      stall_percent = 0;
      ready_off = (pass == 0) ? 0 : off;
      ready_on = on;
      ready_phase = 0;
    endtask

    // Sends batches of one shape as a result set and prints their rate. As in the row-shape runs, the set
    // holds at least four full packets, so that the wait for the first packet is a small part of the window.
    task fetch_shape(column_set settings, int rows_low, int rows_high, string name, int string_length = -1);
      longint wire_bytes = 0;
      main_board().clear_window();
      while (wire_bytes < 4 * 8192) begin
        int rows = gen.rng.range(rows_low, rows_high);
        batch b = string_length < 0 ? gen.make_batch(settings, rows, 1'b0)
                                    : gen.uniform_batch(settings, rows, string_length);
        for (int r = 0; r < b.rows; r++) wire_bytes += b.row_bytes(r, settings).size();
        b.end_of_set = wire_bytes >= 4 * 8192;
        send_batch(b);
      end
      wait_idle(name);
      $display("rate %s: %0d", name, main_board().window_percent(lanes));
    endtask

    // Sends a result set whose last batch goes in while the next set is committed, and returns once the
    // commit has ended, so that the next set can follow at once.
    task chained_set(column_set settings, column_set next, int batches, int rows, int shortest, int longest);
      longint mark;
      for (int i = 0; i < batches - 1; i++) send_batch(short_batch(settings, rows, shortest, longest));
      if (next != null) write_set(next);
      mark = beats_pushed;
      begin
        batch b = short_batch(settings, rows, shortest, longest);
        b.end_of_set = 1'b1;
        send_batch(b);
      end
      if (next == null) return;
      wait (beats_taken > mark);
      reg_write(ADDR_CONTROL, 32'h1);
      wait_commit(1'b0, next.describe());
      committed = next.copy();
    endtask

    // V1: one string column, or one long column among short ones, against the queue depths
    task fetch_queue_depth();
      column_set settings;
      for (int pass = 0; pass < 2; pass++) begin
        string pace = pass == 0 ? "ready" : "ready_3_of_4";
        fetch_pace(pass, 3, 1);
        settings = fetch_set(8, 0, 4);
        gen.string_shortest[0] = 64;
        gen.string_longest[0] = 64;
        commit_set(settings);
        fetch_shape(settings, 16, 16, {"v1_mixed_64_", pace});
        settings = fetch_set(1, 64, 64);
        commit_set(settings);
        fetch_shape(settings, 64, 64, {"v1_one_64_", pace}, 64);
        fetch_shape(settings, 1, 1, {"v1_one_4096_", pace}, MAX_STRING);
        settings = fetch_set(8, 256, 256);
        commit_set(settings);
        fetch_shape(settings, 2, 2, {"v1_eight_256_", pace}, 256);
        settings = fetch_set(4, 1024, 1024);
        commit_set(settings);
        fetch_shape(settings, 1, 1, {"v1_four_1024_", pace}, 1024);
        settings = fetch_set(9, 0, 0);
        gen.string_shortest[0] = 64;
        gen.string_longest[0] = 64;
        commit_set(settings);
        fetch_shape(settings, 16, 16, {"v1_nine_64_", pace});
      end
      fetch_pace(0, 0, 0);
    endtask

    // column 0 alternates NULLs that own null_length bytes with strings of string_length bytes, and the
    // other string columns hold 0 to 4 bytes
    function batch owned_null_batch(column_set settings, int rows, int null_length, int string_length,
                                    bit null_first);
      batch b = new(settings, rows, 1'b0);
      b.has_validity[0] = 1'b1;
      for (int r = 0; r < rows; r++) begin
        bit owner = (r % 2 == 0) == null_first;
        b.valid[0][r] = !owner;
        b.set_string(0, r, gen.random_bytes(owner ? null_length : string_length));
        for (int c = 1; c < settings.columns; c++) b.set_string(c, r, gen.random_bytes(gen.rng.range(0, 4)));
      end
      b.seal();
      return b;
    endfunction

    // V2: NULLs that own more bytes than a queue holds
    task fetch_owned_nulls();
      column_set eight = ring_set(8);
      column_set one = ring_set(1);
      for (int pass = 0; pass < 2; pass++) begin
        stall_percent = pass == 0 ? 0 : 25;
        stall_longest = 1;
        commit_set(eight);
        for (int i = 0; i < 3; i++) send_batch(owned_null_batch(eight, 16, 100, 20, 1'b1));
        end_set(eight, $sformatf("NULLs owning 100 bytes, pass %0d", pass));
        commit_set(one);
        for (int i = 0; i < 3; i++) send_batch(owned_null_batch(one, 32, 200, 20, 1'b0));
        end_set(one, $sformatf("NULLs owning 200 bytes, pass %0d", pass));
      end
      stall_percent = 0;
    endtask

    // V3: batches of one to three short strings, ending at every byte of a word, and the next batch of
    // the same half starting in every bank. The halves start at word 0 after the core reset.
    task fetch_batch_switch();
      column_set settings = ring_set(1);
      int word_end[2] = '{0, 0};
      bit ends_seen[8];
      bit banks_seen[4];
      int count = 1;
      int sent = 0;
      bit covered = 1'b0;
      foreach (ends_seen[i]) ends_seen[i] = 1'b0;
      foreach (banks_seen[i]) banks_seen[i] = 1'b0;
      commit_set(settings);
      ring_reset();
      while (!covered && sent < 96) begin
        int half = sent % 2;
        int total = 0;
        batch b = new(settings, 1 + sent % 3, 1'b0);
        if (sent >= 2) banks_seen[word_end[half] % 4] = 1'b1;
        for (int r = 0; r < b.rows; r++) begin
          byte_queue_t bytes;
          repeat (gen.rng.range(0, 9)) begin
            bytes.push_back(byte'(count));
            count = count % 255 + 1;
          end
          total += bytes.size();
          b.set_string(0, r, bytes);
        end
        b.seal();
        send_batch(b);
        if (total > 0) ends_seen[total % 8] = 1'b1;
        word_end[half] = (word_end[half] + ceil_div(total, 8)) % STAGING_WORDS;
        sent++;
        covered = sent >= 16;
        foreach (ends_seen[i]) covered &= ends_seen[i];
        foreach (banks_seen[i]) covered &= banks_seen[i];
      end
      if (!covered) fail($sformatf("batch switch: %0d batches did not reach every end byte and start bank", sent));
      end_set(settings, "batch switch");
    endtask

    // V4: queue modes of one, eight and sixteen string columns in turn, each set right behind the one before
    task fetch_mode_change();
      column_set sets[4];
      sets[0] = ring_set(1);
      sets[1] = ring_set(8);
      sets[2] = ring_set(16);
      sets[3] = ring_set(1);
      commit_set(sets[0]);
      chained_set(sets[0], sets[1], 2, 64, 64, 64);
      chained_set(sets[1], sets[2], 2, 32, 0, 4);
      chained_set(sets[2], sets[3], 2, 16, 0, 4);
      chained_set(sets[3], null, 2, 64, 64, 64);
      wait_idle("queue mode changes");
    endtask

    // V5: string columns without bytes, and a batch of no rows
    task fetch_no_bytes();
      column_set settings = ring_set(1);
      batch b;
      commit_set(settings);
      send_batch(gen.uniform_batch(settings, 16, 0));
      send_batch(gen.empty_batch(settings, 1'b0));
      b = new(settings, 16, 1'b0);
      b.has_validity[0] = 1'b1;
      for (int r = 0; r < 16; r++) begin
        b.valid[0][r] = 1'b0;
        b.set_string(0, r, gen.random_bytes(0));
      end
      b.seal();
      send_batch(b);
      send_batch(short_batch(settings, 16, 1, 8));
      send_batch(gen.uniform_batch(settings, 16, 0));
      send_batch(gen.uniform_batch(settings, 16, 0));
      send_batch(gen.uniform_batch(settings, 16, 8));
      end_set(settings, "string columns without bytes");
    endtask

    // V6: 9 to 12 string columns, in batches that fill the offset words
    task fetch_split_queues();
      gen.null_percent = 10;
      gen.validity_percent = 100;
      for (int columns = 9; columns <= 12; columns++) begin
        column_set settings = fetch_set(columns, 0, 4);
        int rows = 4 * (OFFSET_WORDS / columns);
        commit_set(settings);
        fetch_shape(settings, rows, rows, $sformatf("v6_%0d_columns_%0d_rows", columns, rows));
      end
      gen.null_percent = 0;
      gen.validity_percent = 0;
    endtask

    // alternating batch sizes in one result set
    task fetch_alternating(column_set settings, int small_rows, int large_rows, string name);
      longint wire_bytes = 0;
      commit_set(settings);
      main_board().clear_window();
      for (int i = 0; wire_bytes < 4 * 8192 || i % 2 == 1; i++) begin
        batch b = gen.make_batch(settings, i % 2 == 0 ? small_rows : large_rows, 1'b0);
        for (int r = 0; r < b.rows; r++) wire_bytes += b.row_bytes(r, settings).size();
        b.end_of_set = wire_bytes >= 4 * 8192 && i % 2 == 1;
        send_batch(b);
      end
      wait_idle(name);
      $display("rate %s: %0d", name, main_board().window_percent(lanes));
    endtask

    // V7: a large batch after a small one
    task fetch_batch_sizes();
      column_set settings = string_rows_set();
      gen.null_percent = 10;
      gen.validity_percent = 100;
      gen.owned_null_percent = 50;
      for (int c = 0; c < 4; c++) begin
        gen.string_shortest[c] = 0;
        gen.string_longest[c] = 8;
      end
      fetch_alternating(settings, 32, 64, "v7_string_rows_32_64");
      fetch_alternating(fetch_set(8, 0, 4), 16, 32, "v7_eight_short_16_32");
      gen.quiet();
    endtask

    // V8: the shapes that the offset memory and ingest bound
    task fetch_bounds();
      column_set settings;
      gen.null_percent = 10;
      gen.validity_percent = 100;
      gen.owned_null_percent = 50;
      settings = fetch_set(8, 0, 4);
      commit_set(settings);
      fetch_shape(settings, 32, 32, "v8_eight_short_32");
      fetch_shape(settings, 16, 16, "v8_eight_short_16");
      settings = fetch_set(16, 0, 4);
      commit_set(settings);
      fetch_shape(settings, 16, 16, "v8_sixteen_short_16");
      gen.quiet();
      settings = fetch_set(1, MAX_STRING, MAX_STRING);
      commit_set(settings);
      fetch_shape(settings, 1, 1, "v8_one_4096", MAX_STRING);
    endtask

    // V11: NULLs that own a few bytes between short strings of one column
    task fetch_owning_short();
      column_set settings = ring_set(1);
      commit_set(settings);
      for (int i = 0; i < 3; i++) begin
        batch b = new(settings, MAX_ROWS, i == 2);
        b.has_validity[0] = 1'b1;
        for (int r = 0; r < MAX_ROWS; r++) begin
          b.valid[0][r] = !gen.rng.chance(30);
          if (b.valid[0][r]) b.set_string(0, r, gen.random_bytes(gen.rng.range(0, 4)));
          else b.set_string(0, r, gen.random_bytes(gen.rng.chance(50) ? gen.rng.range(1, 3) : 0));
        end
        b.seal();
        send_batch(b);
      end
      wait_idle("NULLs owning a few bytes");
    endtask

    // V12: a batch of no rows and dropped batches between string batches, in either half
    task fetch_dropped_between();
      column_set settings = ring_set(2);
      batch b;
      commit_set(settings);
      for (int round = 0; round < 2; round++) begin
        string what = $sformatf("dropped batches between string batches, round %0d", round);
        if (round == 1) send_batch(short_batch(settings, 20, 1, 8));
        send_batch(short_batch(settings, 40, 1, 8));
        send_batch(gen.empty_batch(settings, 1'b0));
        send_batch(short_batch(settings, 40, 1, 8));
        b = short_batch(settings, 30, 1, 8);
        b.offset[1][5] = b.offset[1][6] + 1;
        send_batch(b);
        send_batch(short_batch(settings, 40, 1, 8));
        b = short_batch(settings, 30, 1, 8);
        b.columns_field = 3;
        send_batch(b);
        send_batch(short_batch(settings, 40, 1, 8));
        end_set(settings, what);
        expect_fault(FAULT_OFFSETS | FAULT_DESCRIPTOR, what);
      end
    endtask

    // V14: eight columns whose words meet on one bank, from idle
    task fetch_bank_meet();
      column_set settings = fetch_set(8, 0, 4);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        string pace = pass == 0 ? "ready" : "ready_16_of_20";
        fetch_pace(pass, 16, 4);
        fetch_shape(settings, 32, 32, {"v14_eight_4_bytes_", pace}, 4);
        gen.null_percent = 10;
        gen.validity_percent = 100;
        fetch_shape(settings, 16, 32, {"v14_eight_short_", pace});
        gen.null_percent = 0;
        gen.validity_percent = 0;
      end
      fetch_pace(0, 0, 0);
    endtask

    // V16: strings across word 511 to word 0, starting at word 510 and at word 511
    task fetch_wrap();
      column_set settings = ring_set(1);
      commit_set(settings);
      for (int start = 510; start <= 511; start++) begin
        ring_reset();
        send_batch(length_batch(settings, '{8 * start}));
        send_batch(length_batch(settings, '{5, 9}));
        if (start == 510) send_batch(length_batch(settings, '{13, 40}));
        else send_batch(length_batch(settings, '{40, 13}));
        send_batch(length_batch(settings, '{3}));
        send_batch(length_batch(settings, '{13, 40, 1, 8, 9}));
        end_set(settings, $sformatf("strings across the wrap from word %0d", start));
      end
    endtask

    // Every length from 0 to 17 at every byte of a word. A filler string moves the next start to the byte
    // wanted, and every batch starts at byte 0 of a word.
    task every_length(column_set settings, int rows);
      int lengths[$];
      int at = 0;
      for (int start = 0; start < 8; start++) begin
        for (int length = 0; length <= 17; length++) begin
          if (lengths.size() + 2 > rows) begin
            send_batch(length_batch(settings, lengths));
            lengths.delete();
            at = 0;
          end
          if (at % 8 != start) begin
            int filler = (start - at % 8 + 8) % 8;
            lengths.push_back(filler);
            at += filler;
          end
          lengths.push_back(length);
          at += length;
        end
      end
      send_batch(length_batch(settings, lengths));
    endtask

    // V17: slot counts at every length and byte offset
    task fetch_lengths();
      column_set one = ring_set(1);
      column_set four = ring_set(4);
      commit_set(one);
      every_length(one, MAX_ROWS);
      send_batch(length_batch(one, '{MAX_STRING}));
      send_batch(length_batch(one, '{MAX_STRING}));
      end_set(one, "every length, one column");
      commit_set(four);
      every_length(four, 64);
      end_set(four, "every length, four columns");
    endtask

    // V18: one string column of a fixed length in full batches
    task fetch_joined();
      column_set settings = ring_set(1);
      int lengths[$] = '{1, 12, 16, 64};
      commit_set(settings);
      foreach (lengths[i]) begin
        int rows = MAX_STRING / lengths[i] < MAX_ROWS ? MAX_STRING / lengths[i] : MAX_ROWS;
        fetch_shape(settings, rows, rows, $sformatf("v18_one_%0d", lengths[i]), lengths[i]);
      end
    endtask

    // V19: four columns of medium and long strings with NULLs
    task fetch_four_columns();
      gen.null_percent = 10;
      gen.validity_percent = 100;
      for (int pass = 0; pass < 2; pass++) begin
        string pace = pass == 0 ? "ready" : "ready_90";
        column_set settings;
        stall_percent = pass == 0 ? 0 : 10;
        stall_longest = 1;
        settings = fetch_set(4, 9, 16);
        commit_set(settings);
        fetch_shape(settings, 32, 64, {"v19_four_9_16_", pace});
        settings = fetch_set(4, 17, 64);
        commit_set(settings);
        fetch_shape(settings, 8, 16, {"v19_four_17_64_", pace});
      end
      stall_percent = 0;
      gen.quiet();
    endtask

    // V20: sixteen string columns in split queues
    task fetch_sixteen();
      column_set settings = ring_set(16);
      gen.null_percent = 10;
      gen.validity_percent = 100;
      commit_set(settings);
      for (int i = 0; i < 3; i++) send_batch(short_batch(settings, 16, 0, 4));
      for (int i = 0; i < 3; i++) send_batch(short_batch(settings, 16, 9, 16));
      end_set(settings, "sixteen string columns");
      gen.quiet();
    endtask

    // V21: a core reset of the minimum length in a long string's egress, then among short strings
    task fetch_core_reset();
      column_set one = ring_set(1);
      column_set eight = ring_set(8);
      longint mark;
      bit reached;
      commit_set(one);
      send_batch(length_batch(one, '{MAX_STRING}));
      send_batch(length_batch(one, '{MAX_STRING}));
      reached = 1'b0;
      for (int i = 0; i < 4000 && !reached; i++) begin
        @(posedge core_clk);
        reached = frame.size() >= MAX_STRING / 2;
      end
      if (!reached) fail("core reset in a string: the long string never reached the egress");
      core_reset_pulse(4);
      send_batch(short_batch(one, 40, 0, 20));
      send_batch(length_batch(one, '{MAX_STRING}, 1'b1));
      wait_idle("after a core reset in a long string");
      check_counters("after a core reset in a long string");

      commit_set(eight);
      send_batch(short_batch(eight, 32, 0, 4));
      mark = beats_pushed;
      send_batch(short_batch(eight, 32, 0, 4));
      wait_taken(mark, 2000, reached);
      if (!reached) fail("core reset among short strings: the batch never went in");
      repeat (6) @(posedge core_clk);
      core_reset_pulse(4);
      send_batch(short_batch(eight, 32, 0, 4));
      send_batch(short_batch(eight, 24, 0, 4));
      end_set(eight, "after a core reset among short strings");
      check_counters("after a core reset among short strings");
    endtask

    // V22: batches that fill the 512 string words of a half, back to back
    task fetch_full_halves();
      column_set one = ring_set(1);
      column_set eight = ring_set(8);
      commit_set(one);
      for (int i = 0; i < 3; i++) send_batch(length_batch(one, '{MAX_STRING}));
      end_set(one, "full halves, one column");
      commit_set(eight);
      for (int i = 0; i < 3; i++) send_batch(gen.uniform_batch(eight, 1, 512));
      end_set(eight, "full halves, eight columns");
    endtask

    // V23: fewer string columns, then none, in the same queue mode
    task fetch_fewer_columns();
      column_set eight = ring_set(8);
      column_set six = ring_set(6);
      column_set fixed = make_set(4, 8192);
      for (int c = 0; c < 4; c++) set_column(fixed, c, KIND_INT32, c % 2 == 1);
      commit_set(eight);
      chained_set(eight, six, 2, 32, 0, 8);
      chained_set(six, fixed, 2, 40, 0, 8);
      chained_set(fixed, null, 2, 100, 0, 0);
      wait_idle("fewer string columns");
    endtask

    // SECOND REVIEW
    // Cases 24 to 44 follow the rows W1 to W21 of the second review of the string fetch, in order.

    // Column c is rebuilt with the given lengths. A row in null_rows is a NULL that keeps its bytes.
    function batch set_lengths(batch b, int c, int lengths[$], int null_rows[$]);
      if (lengths.size() != b.rows) fail($sformatf("set_lengths: %0d lengths for %0d rows", lengths.size(), b.rows));
      b.text[c].delete();
      b.has_validity[c] = null_rows.size() > 0;
      for (int r = 0; r < b.rows; r++) begin
        b.valid[c][r] = 1'b1;
        foreach (null_rows[i]) if (null_rows[i] == r) b.valid[c][r] = 1'b0;
        b.set_string(c, r, gen.random_bytes(lengths[r]));
      end
      b.seal();
      return b;
    endfunction

    // lengths of column c as the batch holds them
    function void column_lengths(batch b, int c, output int lengths[$]);
      lengths.delete();
      for (int r = 0; r < b.rows; r++) lengths.push_back(b.offset[c][r + 1] - b.offset[c][r]);
    endfunction

    // the bytes of row r in column c, which must have the length of the text
    function void put_text(batch b, int c, int r, string text);
      int length = b.offset[c][r + 1] - b.offset[c][r];
      if (length != text.len()) fail($sformatf("put_text: \"%s\" into a field of %0d bytes", text, length));
      for (int i = 0; i < text.len(); i++) b.text[c][b.offset[c][r] + i] = text[i];
    endfunction

    function batch with_bitmaps(batch b);
      for (int c = 0; c < b.settings.columns; c++) b.has_validity[c] = 1'b1;
      return b;
    endfunction

    function longint wire_bytes(batch b);
      longint total = 0;
      for (int r = 0; r < b.rows; r++) total += b.row_bytes(r, b.settings).size();
      return total;
    endfunction

    // Sends the batches as one result set and prints their rate, as fetch_shape does.
    task send_rated(batch batches[$], string name);
      main_board().clear_window();
      foreach (batches[i]) begin
        batches[i].end_of_set = (i == batches.size() - 1);
        send_batch(batches[i]);
      end
      wait_idle(name);
      $display("rate %s: %0d", name, main_board().window_percent(lanes));
    endtask

    // As chained_set, for batches made by the caller.
    task chain_batches(batch batches[$], column_set next);
      longint mark;
      foreach (batches[i]) begin
        if (i == batches.size() - 1) begin
          if (next != null) write_set(next);
          mark = beats_pushed;
          batches[i].end_of_set = 1'b1;
        end
        send_batch(batches[i]);
      end
      if (next == null) return;
      wait (beats_taken > mark);
      reg_write(ADDR_CONTROL, 32'h1);
      wait_commit(1'b0, next.describe());
      committed = next.copy();
    endtask

    // W1: long strings that the column queues pass, alone and beside short columns
    task fetch_passed_long();
      column_set settings;
      batch batches[$];
      longint total = 0;
      int none[$];
      gen.quiet();
      settings = fetch_set(4, 17, 64);
      commit_set(settings);
      fetch_shape(settings, 8, 16, "w1_four_17_64");

      // column 0 of 64 bytes, NULLs in the others only
      settings = fetch_set(8, 0, 4);
      gen.null_percent = 10;
      gen.validity_percent = 100;
      commit_set(settings);
      while (total < 4 * 8192) begin
        batch b = gen.make_batch(settings, gen.rng.range(16, 32), 1'b0);
        int lengths[$];
        repeat (b.rows) lengths.push_back(64);
        b = set_lengths(b, 0, lengths, none);
        total += wire_bytes(b);
        batches.push_back(b);
      end
      send_rated(batches, "w1_eight_64_first");
      gen.quiet();
    endtask

    // W2: a second long string in a batch, in the next column and in the same column
    task fetch_second_long();
      column_set two = ring_set(2);
      column_set one = ring_set(1);
      column_set eight = ring_set(8);
      int long_columns[3] = '{0, 3, 7};
      int none[$];
      batch b;
      commit_set(two);
      send_batch(length_batch(two, '{50}, 1'b1));
      wait_idle("two 50-byte strings in one row");
      commit_set(one);
      b = length_batch(one, '{50, 2, 50}, 1'b1);
      put_text(b, 0, 1, "ab");
      send_batch(b);
      wait_idle("50 bytes, ab and 50 bytes");

      // long strings in every second row of columns 0, 3 and 7
      commit_set(eight);
      for (int i = 0; i < 2; i++) begin
        b = short_batch(eight, 16, 0, 4);
        foreach (long_columns[k]) begin
          int lengths[$];
          for (int r = 0; r < b.rows; r++) lengths.push_back(r % 2 == 1 ? gen.rng.range(41, 64) : gen.rng.range(0, 4));
          b = set_lengths(b, long_columns[k], lengths, none);
        end
        send_batch(b);
      end
      end_set(eight, "long strings in columns 0, 3 and 7");
    endtask

    // four 32-byte strings, NULLs that own the given bytes, then hello
    function batch null_run_batch(column_set settings, int owned[$]);
      int lengths[$] = '{32, 32, 32, 32};
      int null_rows[$];
      batch b;
      foreach (owned[i]) begin
        null_rows.push_back(lengths.size());
        lengths.push_back(owned[i]);
      end
      lengths.push_back(5);
      b = set_lengths(gen.uniform_batch(settings, lengths.size(), 0), 0, lengths, null_rows);
      put_text(b, 0, b.rows - 1, "hello");
      return b;
    endfunction

    // W3: NULLs owning 100 to 300 bytes in consecutive rows, one string column beside three int32 columns
    task fetch_null_runs();
      column_set settings = make_set(4, 8192);
      set_column(settings, 0, KIND_STRING, 1'b0);
      for (int c = 1; c < 4; c++) set_column(settings, c, KIND_INT32, c % 2 == 1);
      commit_set(settings);
      for (int pass = 0; pass < 2; pass++) begin
        fetch_pace(pass, 16, 4);
        send_batch(null_run_batch(settings, '{200, 200}));
        send_batch(null_run_batch(settings, '{gen.rng.range(100, 300), gen.rng.range(100, 300)}));
        send_batch(null_run_batch(settings, '{gen.rng.range(100, 300), gen.rng.range(100, 300), gen.rng.range(100, 300)}));
        end_set(settings, $sformatf("NULLs owning 100 to 300 bytes in a row, pass %0d", pass));
      end
      fetch_pace(0, 0, 0);
    endtask

    // W4: long strings back to back in one column, and two long columns
    task fetch_long_runs();
      column_set one = ring_set(1);
      column_set two = ring_set(2);
      int lengths[$] = '{41, 48, 61, 64, 93};
      commit_set(one);
      foreach (lengths[i]) begin
        int rows = MAX_STRING / lengths[i] < MAX_ROWS ? MAX_STRING / lengths[i] : MAX_ROWS;
        fetch_shape(one, rows, rows, $sformatf("w4_one_%0d", lengths[i]), lengths[i]);
      end
      commit_set(two);
      fetch_shape(two, 32, 32, "w4_two_64", 64);
    endtask

    // W5: a long string or a NULL that reaches past the words a column queue has asked for
    task fetch_past_last_word();
      column_set one = ring_set(1);
      int none[$];
      int second[$] = '{1};
      batch b;
      commit_set(one);
      for (int i = 0; i < 4; i++) send_batch(length_batch(one, '{MAX_STRING}));
      send_batch(short_batch(one, 20, 0, 8));
      send_batch(short_batch(one, 20, 0, 8));
      for (int owner = 0; owner < 2; owner++) begin
        if (owner == 0) b = set_lengths(gen.uniform_batch(one, 2, 0), 0, '{2, 198}, none);
        else b = set_lengths(gen.uniform_batch(one, 2, 0), 0, '{2, 198}, second);
        put_text(b, 0, 0, "ab");
        send_batch(b);
        send_batch(short_batch(one, 20, 0, 8));
        send_batch(short_batch(one, 20, 0, 8));
      end
      end_set(one, "strings past the last word asked for");
    endtask

    // W6: result sets whose string columns change queues, and sets without a string
    task fetch_arrangements();
      column_set nine = ring_set(9);
      column_set ten = ring_set(10);
      column_set twelve = ring_set(12);
      column_set sixteen = ring_set(16);
      column_set fixed = make_set(4, 8192);
      batch batches[$];
      int forty[$];
      int none[$];
      repeat (16) forty.push_back(40);
      for (int c = 0; c < 4; c++) set_column(fixed, c, KIND_INT32, c % 2 == 1);
      commit_set(nine);
      for (int i = 0; i < 2; i++) batches.push_back(set_lengths(short_batch(nine, 16, 0, 4), 2, forty, none));
      chain_batches(batches, ten);
      chained_set(ten, twelve, 2, 16, 0, 4);
      chained_set(twelve, sixteen, 2, 16, 0, 4);
      chained_set(sixteen, nine, 2, 16, 0, 4);
      chained_set(nine, fixed, 2, 16, 0, 4);
      chained_set(fixed, nine, 2, 16, 0, 0);
      chained_set(nine, sixteen, 2, 16, 0, 4);

      // a set of batches of no rows between two arrangements
      batches.delete();
      for (int i = 0; i < 2; i++) batches.push_back(gen.empty_batch(sixteen, 1'b0));
      chain_batches(batches, nine);
      chained_set(nine, null, 2, 16, 0, 4);
      wait_idle("string queue arrangements at set boundaries");
    endtask

    // W7: the long-strings shape at eight data seeds, and in batches of 8 and 16 rows in turn
    task fetch_release_rate();
      column_set settings;
      random_source data = gen.rng;
      gen.quiet();
      settings = fetch_set(4, 17, 64);
      commit_set(settings);
      for (int s = 1; s <= 8; s++) begin
        random_source source = new(64'(s) * 4 + 1);
        gen.rng = source;
        fetch_shape(settings, 8, 16, $sformatf("w7_four_17_64_seed_%0d", s));
      end
      gen.rng = data;
      fetch_alternating(settings, 8, 16, "w7_four_17_64_8_16");
      gen.quiet();
    endtask

    // eight string columns, then strings between fixed-width columns, at the given row counts
    task packed_offsets(int eight_rows[$], int mixed_rows[$], string what);
      column_set eight = ring_set(8);
      column_set mixed = make_set(6, 8192);
      set_column(mixed, 0, KIND_INT32, 1'b0);
      set_column(mixed, 1, KIND_STRING, 1'b0);
      set_column(mixed, 2, KIND_INT64, 1'b1);
      set_column(mixed, 3, KIND_STRING, 1'b1);
      set_column(mixed, 4, KIND_TIMESTAMP, 1'b1);
      set_column(mixed, 5, KIND_STRING, 1'b0);
      commit_set(eight);
      foreach (eight_rows[i]) send_batch(short_batch(eight, eight_rows[i], 0, 8));
      end_set(eight, {what, ", eight string columns"});
      commit_set(mixed);
      foreach (mixed_rows[i]) send_batch(short_batch(mixed, mixed_rows[i], 0, 8));
      end_set(mixed, {what, ", strings between fixed-width columns"});
    endtask

    // W8: offset words at the staging limit
    task fetch_offset_limit();
      column_set three = ring_set(3);
      batch b;
      commit_set(three);
      b = short_batch(three, 84, 0, 4);
      if (b.rows != 84) fail($sformatf("offset limit: the 84-row batch holds %0d rows", b.rows));
      send_batch(b);
      b = gen.uniform_batch(three, 85, 2);
      if (b.faults() != FAULT_CAPACITY) fail("offset limit: 85 rows of three string columns fit");
      fault_case(three, b, "85 rows of three string columns");
      packed_offsets('{17, 1}, '{17}, "offset limit");
    endtask

    // W9: sixteen string columns, 0 to 4 bytes in columns 0 to 7 and 17 to 64 in columns 8 to 15
    task fetch_every_queue();
      column_set settings = fetch_set(16, 0, 4);
      for (int c = 8; c < 16; c++) begin
        gen.string_shortest[c] = 17;
        gen.string_longest[c] = 64;
      end
      gen.null_percent = 10;
      gen.validity_percent = 100;
      commit_set(settings);
      for (int i = 0; i < 3; i++) send_batch(gen.make_batch(settings, 16, 1'b0));
      end_set(settings, "sixteen columns, short and long");
      gen.quiet();
    endtask

    // W10: nine string columns of 40 bytes from every byte of a word, then short strings. The first row of
    // each column is a filler of 0 to 7 bytes that sets the start byte.
    task fetch_nine_forty();
      column_set nine = ring_set(9);
      int none[$];
      commit_set(nine);
      for (int shift = 0; shift < 8; shift++) begin
        batch b = gen.uniform_batch(nine, 4, 40);
        for (int c = 0; c < 9; c++) b = set_lengths(b, c, '{(shift + c) % 8, 40, 40, 40}, none);
        send_batch(b);
      end
      send_batch(short_batch(nine, 28, 0, 4));
      send_batch(short_batch(nine, 28, 0, 4));
      end_set(nine, "nine columns of 40 bytes");
    endtask

    // W11: abc, a 41-byte string and de in column 0 of eight, the 41 bytes from every byte of a word; then
    // one column of 40 and 41 bytes in turn
    task fetch_forty_one();
      column_set eight = ring_set(8);
      column_set one = ring_set(1);
      int none[$];
      int turns[$];
      commit_set(eight);
      for (int filler = 0; filler < 8; filler++) begin
        int lengths[$] = '{3, 41, 2};
        batch b;
        if (filler > 0) lengths.push_front(filler);
        b = set_lengths(short_batch(eight, lengths.size(), 0, 4), 0, lengths, none);
        put_text(b, 0, b.rows - 3, "abc");
        put_text(b, 0, b.rows - 1, "de");
        send_batch(b);
      end
      end_set(eight, "a 41-byte string among short ones");
      commit_set(one);
      for (int r = 0; r < 32; r++) turns.push_back(40 + r % 2);
      send_batch(length_batch(one, turns));
      send_batch(length_batch(one, turns));
      end_set(one, "40 and 41 bytes in turn");
    endtask

    // W12: a 4,096-byte string behind a batch of 0 to 7 bytes in its own half
    task fetch_long_offsets();
      column_set one = ring_set(1);
      commit_set(one);
      for (int pass = 0; pass < 2; pass++) begin
        batch batches[$];
        fetch_pace(pass, 16, 4);
        for (int start = 0; start < 8; start++) begin
          batches.push_back(length_batch(one, '{start}));
          batches.push_back(length_batch(one, '{1}));
          batches.push_back(length_batch(one, '{MAX_STRING}));
        end
        send_rated(batches, pass == 0 ? "w12_4096_ready" : "w12_4096_ready_16_of_20");
      end
      fetch_pace(0, 0, 0);
    endtask

    // W13: two-row batches ending in a 41 to 64-byte string, between batches of short strings
    task fetch_long_last();
      column_set settings = ring_set(4);
      int none[$];
      commit_set(settings);
      fetch_pace(1, 3, 1);
      for (int i = 0; i < 6; i++) begin
        batch b = gen.uniform_batch(settings, 2, 0);
        for (int c = 0; c < 4; c++) b = set_lengths(b, c, '{gen.rng.range(0, 8), gen.rng.range(41, 64)}, none);
        send_batch(b);
        send_batch(short_batch(settings, 16, 0, 8));
      end
      end_set(settings, "long strings last in two-row batches");
      fetch_pace(0, 0, 0);
    endtask

    // W14: a 50-byte string across word 511 to word 0, from bytes 4,090, 4,088 and 4,095
    task fetch_long_wrap();
      column_set settings = ring_set(1);
      int leading[3] = '{10, 8, 15};
      commit_set(settings);
      foreach (leading[i]) begin
        ring_reset();
        send_batch(length_batch(settings, '{8 * 510}));
        send_batch(length_batch(settings, '{5, 9}));
        send_batch(length_batch(settings, '{leading[i], 50}));
        send_batch(length_batch(settings, '{3}));
        end_set(settings, $sformatf("a 50-byte string from byte %0d", 8 * 510 + leading[i]));
      end
    endtask

    // One long string a row, in column r % 4. The row before a column's long string holds a filler of up
    // to 38 bytes, so that its long strings start in banks 0, 1, 2 and 3 in turn from the column's first word.
    function batch bank_batch(column_set settings, int rows);
      batch b = gen.uniform_batch(settings, rows, 0);
      int none[$];
      for (int c = 0; c < 4; c++) begin
        int lengths[$];
        int at = 0;
        int turn = 0;
        for (int r = 0; r < rows; r++) begin
          int length = gen.rng.range(0, 4);
          if (r % 4 == c) begin
            length = gen.rng.range(41, 64);
            turn++;
          end else if ((r + 1) % 4 == c) begin
            int word = ceil_div(at, 8);
            while (word % 4 != turn % 4) word++;
            length = 8 * word + gen.rng.range(0, 7) - at;
          end
          lengths.push_back(length);
          at += length;
        end
        b = set_lengths(b, c, lengths, none);
      end
      return b;
    endfunction

    // W15: long strings of 41 to 64 bytes starting in each bank in turn, one a row in four columns
    task fetch_bank_turns();
      column_set settings = ring_set(4);
      commit_set(settings);
      send_batch(bank_batch(settings, 16));
      send_batch(bank_batch(settings, 16));
      send_batch(bank_batch(settings, 12));
      end_set(settings, "long strings in each bank in turn");
    endtask

    // ab, NULLs owning 41, 64, 100 and 200 bytes among short strings in column 0
    function batch owner_batch(column_set settings);
      batch b = set_lengths(short_batch(settings, 10, 0, 4), 0, '{2, 41, 3, 64, 20, 100, 20, 200, 4, 1},
                            '{1, 3, 5, 7});
      put_text(b, 0, 0, "ab");
      return b;
    endfunction

    // W16: NULLs that own more than 40 bytes, in one column and among eight
    task fetch_owning_long();
      column_set one = ring_set(1);
      column_set eight = ring_set(8);
      for (int pass = 0; pass < 2; pass++) begin
        stall_percent = pass == 0 ? 0 : 25;
        stall_longest = 1;
        commit_set(one);
        for (int i = 0; i < 2; i++) send_batch(owner_batch(one));
        end_set(one, $sformatf("NULLs owning 41 to 200 bytes, one column, pass %0d", pass));
        commit_set(eight);
        for (int i = 0; i < 2; i++) send_batch(owner_batch(eight));
        end_set(eight, $sformatf("NULLs owning 41 to 200 bytes, eight columns, pass %0d", pass));
      end
      stall_percent = 0;
    endtask

    // W17: 9 to 16 string columns in sixteen, with the int32 columns between the first strings
    task fetch_pairings();
      column_set sets[$];
      for (int strings = 9; strings <= 16; strings++) begin
        column_set settings = make_set(16, 8192);
        int c = 0;
        for (int s = 0; s < strings; s++) begin
          set_column(settings, c, KIND_STRING, s % 2 == 1);
          c++;
          if (s < 16 - strings) begin
            set_column(settings, c, KIND_INT32, s % 2 == 0);
            c++;
          end
        end
        sets.push_back(settings);
      end
      commit_set(sets[0]);
      foreach (sets[i]) begin
        int rows = 4 * (OFFSET_WORDS / (9 + i));
        column_set next = null;
        if (i + 1 < sets.size()) next = sets[i + 1];
        chained_set(sets[i], next, 1, rows, 0, 4);
      end
      wait_idle("9 to 16 string columns between int32 columns");
    endtask

    // W18: the first field of a column is a NULL owning 12 or 60 bytes, a 50-byte string or empty
    task fetch_first_fields();
      column_set settings = ring_set(4);
      int firsts[4] = '{12, 60, 50, 0};
      commit_set(settings);
      for (int kind = 0; kind < 4; kind++) begin
        batch b = short_batch(settings, 8, 0, 8);
        for (int c = 0; c < 4; c++) begin
          int pick = (kind + c) % 4;
          int lengths[$];
          int null_rows[$];
          column_lengths(b, c, lengths);
          lengths[0] = firsts[pick];
          if (pick < 2) null_rows.push_back(0);
          b = set_lengths(b, c, lengths, null_rows);
        end
        send_batch(b);
      end
      end_set(settings, "first fields that are NULLs, long or empty");
    endtask

    // W19: batches of 512 string words back to back, with a validity bitmap on every column
    task fetch_full_bitmaps();
      column_set one = ring_set(1);
      column_set eight = ring_set(8);
      commit_set(one);
      for (int i = 0; i < 3; i++) send_batch(with_bitmaps(length_batch(one, '{MAX_STRING})));
      end_set(one, "full halves with bitmaps, one column");
      commit_set(eight);
      for (int i = 0; i < 3; i++) send_batch(with_bitmaps(gen.uniform_batch(eight, 1, 512)));
      end_set(eight, "full halves with bitmaps, eight columns");
    endtask

    // W20: end offsets of eight string columns at 17, 1 and 32 rows, and of strings between fixed-width columns
    task fetch_packed_offsets();
      packed_offsets('{17, 1, 32}, '{17, 5}, "packed end offsets");
    endtask

    // W21: a NULL owning 64 to 300 bytes last in a batch, then short strings in the other half and, after a
    // batch of no rows, in the same half
    task fetch_null_last();
      column_set sets[2];
      sets[0] = ring_set(1);
      sets[1] = ring_set(4);
      foreach (sets[s]) begin
        commit_set(sets[s]);
        for (int round = 0; round < 2; round++) begin
          batch b = short_batch(sets[s], 16, 0, 8);
          for (int c = 0; c < sets[s].columns; c++) begin
            int lengths[$];
            column_lengths(b, c, lengths);
            lengths[b.rows - 1] = gen.rng.range(64, 300);
            b = set_lengths(b, c, lengths, '{b.rows - 1});
          end
          send_batch(b);
          if (round == 1) send_batch(gen.empty_batch(sets[s], 1'b0));
          send_batch(short_batch(sets[s], 16, 0, 8));
        end
        end_set(sets[s], $sformatf("NULLs owning 64 to 300 bytes last, %0d columns", sets[s].columns));
      end
    endtask

    // +fetch_case=N runs case N alone. Rows 10 and 15 are covered by cases 1 and 2, and rows 9 and 13 have
    // nothing to see at the ports.
    task run_string_fetch();
      int only = -1;
      void'($value$plusargs("fetch_case=%d", only));
      if (only == 9 || only == 13) abort($sformatf("row V%0d of the review has no testbench case", only));
      if (only == 0 || only > 44) abort($sformatf("no string fetch case %0d", only));
      power_up();
      quiet_traffic();
      if (only < 0 || only == 1 || only == 10 || only == 15) fetch_queue_depth();
      if (only < 0 || only == 2 || only == 10) fetch_owned_nulls();
      if (only < 0 || only == 3) fetch_batch_switch();
      if (only < 0 || only == 4) fetch_mode_change();
      if (only < 0 || only == 5) fetch_no_bytes();
      if (only < 0 || only == 6) fetch_split_queues();
      if (only < 0 || only == 7) fetch_batch_sizes();
      if (only < 0 || only == 8) fetch_bounds();
      if (only < 0 || only == 11) fetch_owning_short();
      if (only < 0 || only == 12) fetch_dropped_between();
      if (only < 0 || only == 14) fetch_bank_meet();
      if (only < 0 || only == 16) fetch_wrap();
      if (only < 0 || only == 17) fetch_lengths();
      if (only < 0 || only == 18) fetch_joined();
      if (only < 0 || only == 19) fetch_four_columns();
      if (only < 0 || only == 20) fetch_sixteen();
      if (only < 0 || only == 21) fetch_core_reset();
      if (only < 0 || only == 22) fetch_full_halves();
      if (only < 0 || only == 23) fetch_fewer_columns();
      if (only < 0 || only == 24) fetch_passed_long();
      if (only < 0 || only == 25) fetch_second_long();
      if (only < 0 || only == 26) fetch_null_runs();
      if (only < 0 || only == 27) fetch_long_runs();
      if (only < 0 || only == 28) fetch_past_last_word();
      if (only < 0 || only == 29) fetch_arrangements();
      if (only < 0 || only == 30) fetch_release_rate();
      if (only < 0 || only == 31) fetch_offset_limit();
      if (only < 0 || only == 32) fetch_every_queue();
      if (only < 0 || only == 33) fetch_nine_forty();
      if (only < 0 || only == 34) fetch_forty_one();
      if (only < 0 || only == 35) fetch_long_offsets();
      if (only < 0 || only == 36) fetch_long_last();
      if (only < 0 || only == 37) fetch_long_wrap();
      if (only < 0 || only == 38) fetch_bank_turns();
      if (only < 0 || only == 39) fetch_owning_long();
      if (only < 0 || only == 40) fetch_pairings();
      if (only < 0 || only == 41) fetch_first_fields();
      if (only < 0 || only == 42) fetch_full_bitmaps();
      if (only < 0 || only == 43) fetch_packed_offsets();
      if (only < 0 || only == 44) fetch_null_last();
      finish_run();
    endtask
  endclass

  test_library tests;

  function automatic void split_list(string text, ref string names[$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Each run of a list draws from generators seeded as if it ran alone.
  function automatic void seed_sources();
    random_source data_source = new(64'(seed) * 4 + 1);
    gen = new(data_source);
    ingress_rng = new(64'(seed) * 4 + 2);
    egress_rng = new(64'(seed) * 4 + 3);
    bus_rng = new(64'(seed) * 4 + 4);
  endfunction

  // MAIN
  initial begin : main
    int watchdog_us;
    string names[$];
    scoreboard board;
    watchdog_us = 150;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("throughput_goal=%d", throughput_goal));
    $timeformat(-9, 3, " ns", 0);
    split_list(test_list, names);
    if (names.size() == 0) names.push_back("workload");
    test_name = names[0];
    seed_sources();
    tests = new();
    board = new(test_list);
    verbose = $test$plusargs("verbose");
    board.verbose = verbose;
    boards.push_back(board);
    committed = new();
    probe_other = null;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_list, seed, core_period_ns);
    clocks_running = 1'b1;

    foreach (names[i]) begin
      test_index = i;
      test_name = names[i];
      last_test = (i == names.size() - 1);
      if (i > 0) begin
        $display("test %s", test_name);
        tests.restart();
        seed_sources();
      end

      // a watchdog for each run of the list
      fork
        begin
          automatic int index = i;
          #(watchdog_us * 1us);
          if (test_index == index) abort($sformatf("watchdog: the run passed %0d us", watchdog_us));
        end
      join_none

      case (test_name)
        "workload": tests.run_workload();
        "string_rows": tests.run_string_rows();
        "random": tests.run_random();
        "narrow": tests.run_narrow();
        "values": tests.run_values();
        "errors": tests.run_errors();
        "registers": tests.run_registers();
        "core_reset": tests.run_core_reset();
        "hclk_reset": tests.run_hclk_reset();
        "small": tests.run_small();
        "reset_gap": tests.run_reset_gap();
        "string_starts": tests.run_string_starts();
        "short_strings": tests.run_short_strings();
        "medium_strings": tests.run_medium_strings();
        "long_strings": tests.run_long_strings();
        "string_ring": tests.run_string_ring();
        "string_reuse": tests.run_string_reuse();
        "string_release": tests.run_string_release();
        "string_fetch": tests.run_string_fetch();
        default: abort({"unknown test ", test_name});
      endcase
    end
  end

endmodule
