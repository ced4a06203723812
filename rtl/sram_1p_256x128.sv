// Single-port 256x128 RAM with its read data straight from the macro.
module sram_1p_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data      // valid the cycle after a read, until the next access
);

  // A write also loads the macro's output, so the user must not write while it still needs a read.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
