// Reset synchronizer: asserts at once, releases on the clock, bypassed in test mode where asked.
module reset_sync #(
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic reset_n,      // asynchronous, active low
  input  logic test_mode,
  output logic run_n         // active low; asserted asynchronously, released after two edges
);

  logic first_stage;
  logic second_stage;

  // Only these two flops take the reset asynchronously. ASAP7 has no scan flop with an
  // asynchronous reset, so they stay plain flops outside the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  if (TEST_BYPASS) begin : g_bypass
    assign run_n = test_mode ? reset_n : second_stage;
  end else begin : g_direct
    assign run_n = second_stage;
  end

endmodule
