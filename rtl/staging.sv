// Staging register files of both halves, half ownership and the read ports into them.
module staging (
  input  logic                clk,
  input  logic                reset,

  // WRITES FROM INGEST
  input  logic                write_half,
  input  logic [3:0]          fixed_write_enable,
  input  logic [3:0]          string_write_enable,
  input  logic [3:0][6:0]     bank_write_address,
  input  logic [3:0][63:0]    bank_write_data,
  input  logic                offset_write_enable,
  input  logic [5:0]          offset_write_address,
  input  logic [63:0]         offset_write_data,
  input  logic                validity_write_enable,
  input  logic [5:0]          validity_write_address,

  // HALF OWNERSHIP
  input  logic [1:0]          fill_start,
  input  logic [1:0]          fill_done,
  input  logic                fill_marker,
  input  logic [1:0]          fetch_release,
  output logic [1:0]          half_free,
  output logic [1:0]          string_free,            // the half's string banks belong to its newest batch
  output logic [1:0]          half_full,

  // READS FROM FETCH
  input  logic                read_half,
  input  logic [3:0]          fixed_read_enable,
  input  logic [3:0][6:0]     fixed_read_address,
  output logic [3:0][63:0]    fixed_read_data,
  input  logic                offset_read_enable,
  input  logic                offset_read_half,
  input  logic [5:0]          offset_read_address,
  output logic [63:0]         offset_read_data,
  input  logic                validity_read_enable,
  input  logic [5:0]          validity_read_address,
  output logic [63:0]         validity_read_data,

  // STRING READS FROM DISPATCH
  input  logic [1:0][3:0]     string_bank_enable,
  input  logic [1:0][3:0][6:0] string_bank_address,
  output logic [1:0][3:0][63:0] string_bank_data,
  input  logic [1:0]          string_release
);

  // HALF OWNERSHIP
  // A half is free for the next batch once fetch has released it, while the string queues may still read the
  // string bytes of its last batch. The new batch's string bytes then wait until that batch is released,
  // so string_batches counts the batches of each half whose string banks are in use, up to two.
  logic [1:0] fetch_held;
  logic [1:0][1:0] string_batches;
  logic [1:0] filled;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_held <= '0;
      string_batches <= '0;
      filled <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (fill_start[h]) begin
          fetch_held[h] <= 1'b1;
        end
        if (fill_done[h]) begin
          filled[h] <= 1'b1;
        end
        if (fetch_release[h]) begin
          fetch_held[h] <= 1'b0;
          filled[h] <= 1'b0;
        end
        string_batches[h] <= string_batches[h] + 2'(fill_start[h]) - 2'(string_release[h])
                             - 2'(fill_done[h] & fill_marker);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free[h] = ~fetch_held[h] & (string_batches[h] < 2'd2);
      string_free[h] = string_batches[h] == 2'd1;
    end
  end

  assign half_full = filled;

  // REGISTER FILES
  logic [1:0][3:0][63:0] fixed_data;
  logic [1:0][3:0][63:0] string_data;
  logic [1:0][63:0]      offset_data;
  sram_2p_128x64 u_fixed_0_0 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[0] & (write_half == 1'b0)),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (fixed_read_enable[0] & (read_half == 1'b0)),
    .read_address  (fixed_read_address[0]),
    .read_data     (fixed_data[0][0])
  );

  sram_2p_128x64 u_fixed_0_1 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[1] & (write_half == 1'b0)),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (fixed_read_enable[1] & (read_half == 1'b0)),
    .read_address  (fixed_read_address[1]),
    .read_data     (fixed_data[0][1])
  );

  sram_2p_128x64 u_fixed_0_2 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[2] & (write_half == 1'b0)),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (fixed_read_enable[2] & (read_half == 1'b0)),
    .read_address  (fixed_read_address[2]),
    .read_data     (fixed_data[0][2])
  );

  sram_2p_128x64 u_fixed_0_3 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[3] & (write_half == 1'b0)),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (fixed_read_enable[3] & (read_half == 1'b0)),
    .read_address  (fixed_read_address[3]),
    .read_data     (fixed_data[0][3])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_0_0 (
    .clk           (clk),
    .write_enable  (string_write_enable[0] & (write_half == 1'b0)),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (string_bank_enable[0][0]),
    .read_address  (string_bank_address[0][0]),
    .read_data     (string_data[0][0])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_0_1 (
    .clk           (clk),
    .write_enable  (string_write_enable[1] & (write_half == 1'b0)),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (string_bank_enable[0][1]),
    .read_address  (string_bank_address[0][1]),
    .read_data     (string_data[0][1])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_0_2 (
    .clk           (clk),
    .write_enable  (string_write_enable[2] & (write_half == 1'b0)),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (string_bank_enable[0][2]),
    .read_address  (string_bank_address[0][2]),
    .read_data     (string_data[0][2])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_0_3 (
    .clk           (clk),
    .write_enable  (string_write_enable[3] & (write_half == 1'b0)),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (string_bank_enable[0][3]),
    .read_address  (string_bank_address[0][3]),
    .read_data     (string_data[0][3])
  );

  sram_2p_64x64 u_offsets_0 (
    .clk           (clk),
    .write_enable  (offset_write_enable & (write_half == 1'b0)),
    .write_address (offset_write_address),
    .write_data    (offset_write_data),
    .read_enable   (offset_read_enable & (offset_read_half == 1'b0)),
    .read_address  (offset_read_address),
    .read_data     (offset_data[0])
  );

  sram_2p_128x64 u_fixed_1_0 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[0] & (write_half == 1'b1)),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (fixed_read_enable[0] & (read_half == 1'b1)),
    .read_address  (fixed_read_address[0]),
    .read_data     (fixed_data[1][0])
  );

  sram_2p_128x64 u_fixed_1_1 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[1] & (write_half == 1'b1)),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (fixed_read_enable[1] & (read_half == 1'b1)),
    .read_address  (fixed_read_address[1]),
    .read_data     (fixed_data[1][1])
  );

  sram_2p_128x64 u_fixed_1_2 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[2] & (write_half == 1'b1)),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (fixed_read_enable[2] & (read_half == 1'b1)),
    .read_address  (fixed_read_address[2]),
    .read_data     (fixed_data[1][2])
  );

  sram_2p_128x64 u_fixed_1_3 (
    .clk           (clk),
    .write_enable  (fixed_write_enable[3] & (write_half == 1'b1)),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (fixed_read_enable[3] & (read_half == 1'b1)),
    .read_address  (fixed_read_address[3]),
    .read_data     (fixed_data[1][3])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_1_0 (
    .clk           (clk),
    .write_enable  (string_write_enable[0] & (write_half == 1'b1)),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (string_bank_enable[1][0]),
    .read_address  (string_bank_address[1][0]),
    .read_data     (string_data[1][0])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_1_1 (
    .clk           (clk),
    .write_enable  (string_write_enable[1] & (write_half == 1'b1)),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (string_bank_enable[1][1]),
    .read_address  (string_bank_address[1][1]),
    .read_data     (string_data[1][1])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_1_2 (
    .clk           (clk),
    .write_enable  (string_write_enable[2] & (write_half == 1'b1)),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (string_bank_enable[1][2]),
    .read_address  (string_bank_address[1][2]),
    .read_data     (string_data[1][2])
  );

  sram_2p_128x64 #(
    .CHANNEL (1'b0)
  ) u_string_1_3 (
    .clk           (clk),
    .write_enable  (string_write_enable[3] & (write_half == 1'b1)),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (string_bank_enable[1][3]),
    .read_address  (string_bank_address[1][3]),
    .read_data     (string_data[1][3])
  );

  sram_2p_64x64 u_offsets_1 (
    .clk           (clk),
    .write_enable  (offset_write_enable & (write_half == 1'b1)),
    .write_address (offset_write_address),
    .write_data    (offset_write_data),
    .read_enable   (offset_read_enable & (offset_read_half == 1'b1)),
    .read_address  (offset_read_address),
    .read_data     (offset_data[1])
  );

  sram_2p_64x64 u_validity (
    .clk           (clk),
    .write_enable  (validity_write_enable),
    .write_address (validity_write_address),
    .write_data    (bank_write_data[0]),
    .read_enable   (validity_read_enable),
    .read_address  (validity_read_address),
    .read_data     (validity_read_data)
  );

  // READ DATA SELECTION
  // Each channel register holds its word until the next read of that memory, so the half and rotation
  // that go with it are held the same way.
  logic [3:0]      fixed_half_issued;
  logic [3:0]      fixed_pending;
  logic [3:0]      fixed_half;
  logic            offset_half_issued;
  logic            offset_pending;
  logic            offset_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      fixed_pending <= '0;
      offset_pending <= 1'b0;
    end else begin
      fixed_pending <= fixed_read_enable;
      offset_pending <= offset_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (fixed_read_enable[b]) begin
        fixed_half_issued[b] <= read_half;
      end
      if (fixed_pending[b]) begin
        fixed_half[b] <= fixed_half_issued[b];
      end
    end
    if (offset_read_enable) begin
      offset_half_issued <= offset_read_half;
    end
    if (offset_pending) begin
      offset_half <= offset_half_issued;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fixed_read_data[b] = fixed_data[fixed_half[b]][b];
    end
    offset_read_data = offset_data[offset_half];
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        string_bank_data[h][k] = string_data[h][k];
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int h = 0; h < 2; h++) begin
        assert (!fill_start[h] | half_free[h]) else $error("staging: half %0d filled while in use", h);
        assert (!fetch_release[h] | filled[h]) else $error("staging: half %0d released by fetch while not full", h);
        assert (!string_release[h] | (string_batches[h] != 2'd0)) else $error("staging: half %0d released by the string queues while not held", h);
      end
    end
  end

endmodule
