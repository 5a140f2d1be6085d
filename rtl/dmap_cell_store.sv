// Four cell banks that hold the ring of realigned points, two points a word.
module dmap_cell_store (
  input  logic        clk,               // cell store root gate
  input  logic        rst_n,
  input  logic        scan_en,

  // RING WRITE FROM THE INPUT STAGE
  input  logic        write_valid,
  input  logic [10:0] write_word,
  input  logic [63:0] write_data,
  output logic        write_grant,

  // READ FROM THE SEQUENCER
  input  logic        read_valid,
  input  logic [10:0] read_word,
  output logic        read_data_valid,
  output logic [63:0] read_data,

  // SELF-TEST
  input  logic        test_active,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [1:0]  test_bank,
  input  logic [8:0]  test_row,
  input  logic        test_low,
  input  logic        test_high,

  output logic        busy
);

  // ARBITRATION
  // The sequencer's read takes the bank, and a write to the same bank waits a cycle.
  logic bank_clash;

  assign bank_clash = read_valid & (read_word[1:0] == write_word[1:0]);
  assign write_grant = write_valid & ~bank_clash;

  // SELF-TEST REQUESTS
  // A test operation takes the read's address path for its writes too. No block is in flight during
  // a test, so the functional requests are idle.
  logic        test_access;
  logic [10:0] access_word;
  logic [63:0] write_value;

  assign test_access = test_read | test_write;
  assign access_word = test_active ? {test_row, test_bank} : read_word;
  assign write_value = test_active ? {{32{test_high}}, {32{test_low}}} : write_data;

  // CHANNEL REGISTERS
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  // Packed: each bank's registers load on a gate of their own, and an unpacked array with a clock
  // for each word reads as a memory in some tools.
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_data;
  logic [63:0] bank_dout [4];
  logic [63:0] bank_capture [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = (read_valid | test_access) & (access_word[1:0] == b);
    assign write_here = (write_grant & (write_word[1:0] == b)) | (test_write & (test_bank == b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= read_here | write_here;
        bank_write[b] <= write_here;
      end
    end

    logic address_clk;
    logic data_clk;

    dmap_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (read_here | write_here),
      .test_enable (scan_en),
      .gclk        (address_clk)
    );

    dmap_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_address[b] <= read_here ? access_word[10:2] : write_word[10:2];
    end

    always_ff @(posedge data_clk) begin
      bank_data[b] <= write_value;
    end

    dmap_sram u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data[b]),
      .read_data  (bank_dout[b])
    );

    // A_DOUT settles late in the cycle, so it goes straight into a register.
    always_ff @(posedge clk) begin
      bank_capture[b] <= bank_dout[b];
    end
  end

  // READ PIPE
  // channel, SRAM access, capture, bank select
  logic       channel_read;
  logic       access_read;
  logic       capture_read;
  logic [1:0] channel_bank;
  logic [1:0] access_bank;
  logic [1:0] capture_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_read <= 1'b0;
      access_read <= 1'b0;
      capture_read <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      channel_read <= read_valid;
      access_read <= channel_read;
      capture_read <= access_read;
      read_data_valid <= capture_read;
    end
  end

  always_ff @(posedge clk) begin
    channel_bank <= access_word[1:0];
    access_bank <= channel_bank;
    capture_bank <= access_bank;
  end

  logic read_clk;

  dmap_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_read | test_active),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_capture[capture_bank];
  end

  assign busy = (|bank_enable) | channel_read | access_read | capture_read | read_data_valid;

endmodule
