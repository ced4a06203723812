// Two-port 128x64 register file with a registered read channel, or without one where the reader takes the word at once.
module sram_2p_128x64 #(
  parameter bit CHANNEL = 1'b1
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data       // valid one cycle after read_enable, two with CHANNEL
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // CHANNEL REGISTER
  if (CHANNEL) begin : g_channel
    always_ff @(posedge clk) begin
      read_pending <= read_enable;
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        read_data <= macro_data;
      end
    end
  end else begin : g_direct
    assign read_pending = read_enable;
    assign read_data = macro_data;
  end

endmodule
