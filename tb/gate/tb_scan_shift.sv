// Scan shift of the routed netlist, flushing a pseudo-random pattern through every chain.
`timescale 1ns/1ps
module tb_scan_shift;

  // Lengths and polarities extracted from the netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;      // both clocks at 100 MHz in shift
  localparam int FLUSH = 256;             // bits compared on the longest chain
  localparam int CYCLES = LONGEST_CHAIN + FLUSH;
  localparam int REPORT_LIMIT = 4;        // mismatches printed per chain

  // PORTS
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         arrow_tvalid = 1'b0;
  wire          arrow_tready;
  logic [511:0] arrow_tdata = '0;
  logic [63:0]  arrow_tkeep = '0;
  logic         arrow_tlast = 1'b0;
  wire          row_tvalid;
  logic         row_tready = 1'b0;
  wire  [255:0] row_tdata;
  wire  [31:0]  row_tkeep;
  wire          row_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  row_encoder dut (.*);

  // PATTERN
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int unsigned state = 32'h1d87_2b41;

  function automatic int unsigned xorshift(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CHECK
  function automatic bit chain_matches(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failed_chains;
    int total_compared;

    if (CHAINS != 16) begin
      $error("scan shift: %0d chains extracted, the ports have 16", CHAINS);
    end

    // The clocks rise at mid-cycle. scan_in changes with the falling edge and scan_out is sampled just
    // before the rising edge, so seen[k] holds the chain output after k - 1 edges.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = xorshift(state);
      sent[cycle] = CHAINS'(state);
      scan_in = sent[cycle];
      #(PERIOD / 2 - 1.0);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (seen[cycle][chain] !== (sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[cycle][chain],
                       sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain]);
            end
          end
        end
      end
      #1.0;
      core_clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      hclk = 1'b0;
    end

    // SUMMARY
    // A failing chain is searched for the delay and polarity it does show, to tell a wrong length from a
    // broken link.
    failed_chains = 0;
    total_compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      $display("chain %2d: %4d flops, %s, %0d bits compared, %0d mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "same polarity", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < FLUSH) begin
        bit found;
        failed_chains++;
        found = 1'b0;
        for (int delay = 1; delay <= CYCLES - 64 && !found; delay++) begin
          for (int invert = 0; invert < 2 && !found; invert++) begin
            if (chain_matches(chain, delay, invert[0])) begin
              $display("chain %2d: output follows scan_in after %0d cycles, %s", chain, delay,
                       invert ? "inverted" : "same polarity");
              found = 1'b1;
            end
          end
        end
        if (!found) begin
          $display("chain %2d: output follows scan_in at no delay", chain);
        end
        $error("scan shift: chain %0d failed", chain);
      end
    end

    if (failed_chains == 0 && total_compared > 0) begin
      $display("scan shift: PASS, %0d chains, %0d flops, %0d bits compared over %0d cycles", CHAINS,
               SCAN_FLOPS, total_compared, CYCLES);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
