// Power-up reset of the routed netlist from an all-X state, with idle inputs.
`timescale 1ns/1ps
module tb_reset;

  localparam realtime CORE_HIGH = 0.470;   // 941 ps core_clk
  localparam realtime CORE_LOW = 0.471;
  localparam realtime BUS_HALF = 1.250;    // 2.5 ns hclk
  localparam realtime BUS_OFFSET = 0.137;  // keeps the two clocks' edges apart
  localparam realtime SETUP = 0.020;       // outputs are sampled this long before each rising edge
  localparam realtime HOLD = 0.100;        // resets change this long after their clock edge
  localparam int BUS_RESET_CYCLES = 4;     // hresetn low while core_rst_n is low, as at power-up
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;         // core_clk cycles after both resets are released

  // PORTS
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n;
  logic         hresetn;
  logic         arrow_tvalid = 1'b0;
  wire          arrow_tready;
  logic [511:0] arrow_tdata = '0;
  logic [63:0]  arrow_tkeep = '0;
  logic         arrow_tlast = 1'b0;
  wire          row_tvalid;
  logic         row_tready = 1'b1;
  wire  [255:0] row_tdata;
  wire  [31:0]  row_tkeep;
  wire          row_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  row_encoder dut (.*);

  // CONTROL OUTPUTS
  // Checked at every sample: arrow_tready, row_tvalid, row_tlast, ahb_hreadyout and ahb_hresp.
  // Left out, because their value means nothing until a transfer qualifies it:
  //   row_tdata   egress data, qualified by row_tvalid
  //   row_tkeep   byte enables of row_tdata, qualified by row_tvalid and row_tlast
  //   ahb_hrdata  read data, driven for the data phase of a read only
  //   scan_out    the last flop of each chain, an ordinary data flop in functional mode
  int core_samples;
  int bus_samples;
  int errors;
  int first_ready = -1;

  task automatic fault(string text);
    errors++;
    if (errors <= 20) begin
      $display("%t: %s", $realtime, text);
    end
  endtask

  // CLOCKS AND SAMPLES
  initial begin
    forever begin
      #(CORE_LOW - SETUP);
      if (!core_rst_n) begin
        // Both are gated by the asynchronously asserted reset, so they read 0 from its start.
        if (arrow_tready !== 1'b0 || row_tvalid !== 1'b0) begin
          fault($sformatf("in core reset: arrow_tready %b, row_tvalid %b", arrow_tready, row_tvalid));
        end
      end else begin
        core_samples++;
        if ($isunknown({arrow_tready, row_tvalid, row_tlast})) begin
          fault($sformatf("core cycle %0d after reset: arrow_tready %b, row_tvalid %b, row_tlast %b",
                          core_samples, arrow_tready, row_tvalid, row_tlast));
        end
        if (row_tvalid !== 1'b0) begin
          fault($sformatf("core cycle %0d after reset: row_tvalid %b with no input", core_samples, row_tvalid));
        end
        if (arrow_tready === 1'b1 && first_ready < 0) begin
          first_ready = core_samples;
        end
      end
      #SETUP core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  initial begin
    #BUS_OFFSET;
    forever begin
      #(BUS_HALF - SETUP);
      // No transfer is ever started, so the slave shows OKAY with no wait state, in reset and after it.
      if (hresetn) begin
        bus_samples++;
      end
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fault($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b", hresetn ? "after bus reset" : "in bus reset",
                        ahb_hreadyout, ahb_hresp));
      end
      #SETUP hclk = 1'b1;
      #BUS_HALF hclk = 1'b0;
    end
  end

  // RESETS
  // Both start at X and fall at time 0, so that the asynchronous assertion sees an edge.
  int core_reset_edges;
  int bus_reset_edges;

  always @(posedge core_clk) if (core_rst_n !== 1'b1) core_reset_edges++;
  always @(posedge hclk) if (hresetn !== 1'b1) bus_reset_edges++;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #HOLD hresetn = 1'b1;
      end
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    join
    @(posedge core_clk);
    #HOLD core_rst_n = 1'b1;
    $display("%t: both resets released, hresetn after %0d hclk edges, core_rst_n after %0d core_clk edges",
             $realtime, bus_reset_edges, core_reset_edges);

    repeat (RUN_CYCLES) @(posedge core_clk);
    #(CORE_HIGH / 2);

    // SUMMARY
    $display("samples after release: %0d core_clk, %0d hclk", core_samples, bus_samples);
    if (first_ready >= 0) begin
      $display("arrow_tready first 1 in core cycle %0d after reset", first_ready);
    end else begin
      $display("arrow_tready stayed 0");
    end
    $display("data outputs at the end: row_tdata %s, row_tkeep %s, ahb_hrdata %s, scan_out %s",
             $isunknown(row_tdata) ? "has x" : "known", $isunknown(row_tkeep) ? "has x" : "known",
             $isunknown(ahb_hrdata) ? "has x" : "known", $isunknown(scan_out) ? "has x" : "known");
    if (core_samples < RUN_CYCLES - 2 || bus_samples < 2) begin
      fault("too few samples after release");
    end
    if (errors == 0) begin
      $display("reset: PASS, control outputs known from release on");
    end else begin
      $error("reset: FAIL, %0d faults", errors);
    end
    $finish;
  end

endmodule
