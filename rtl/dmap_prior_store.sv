// Prior port, four prior banks and the pass reads that feed the candidate generator.
module dmap_prior_store
  import dmap_pkg::*;
(
  input  logic        clk,               // ungated, for the prior port and pipe control
  input  logic        write_clk,         // prior write path root gate
  input  logic        store_clk,         // prior store root gate
  input  logic        rst_n,
  input  logic        scan_en,

  // PRIOR STREAM
  input  logic        prior_valid,
  input  logic        prior_last,
  input  logic [10:0] prior_addr,
  input  logic [63:0] prior_data,
  output logic        prior_ready,

  // SEQUENCER
  input  logic        prior_open,
  output logic        prior_last_seen,
  input  logic        read_valid,
  input  logic        read_zero,
  input  logic [10:0] read_word,
  input  logic [2:0]  read_offset,
  input  logic [1:0]  read_mod,
  output logic        write_busy,
  output logic        store_busy,

  // CANDIDATE GENERATOR
  output logic [63:0] issue_priors,
  output logic        issue_priors_valid,

  // SELF-TEST
  input  logic        test_active,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [1:0]  test_bank,
  input  logic [8:0]  test_row,
  input  logic        test_low,
  input  logic        test_high,
  output logic [63:0] test_data
);

  // Stages from the sequencer's request to the channel registers. The read must land at least one
  // edge after the SRAM write of a prior_last that was taken in the cycle before the issue.
  localparam int ROUTE = PRIOR_LAG - 5;
  localparam int CHANNEL = ROUTE + 1;

  if (PRIOR_LAG < 6) begin : g_lag_check
    $error("PRIOR_LAG below 6 puts the first prior read of a pass on its last write");
  end

  // PRIOR PORT, UNGATED

  logic        handshake;
  logic        port_valid;
  logic        port_last;
  logic [10:0] port_addr;
  logic [63:0] port_data;

  assign handshake = prior_valid & prior_ready;

  // Ready drops in the cycle after the prior_last write and rises again at the end of the next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_ready <= 1'b0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      prior_ready <= (prior_ready & ~(prior_valid & prior_last)) | prior_open;
      port_valid <= handshake;
      if (handshake) begin
        port_last <= prior_last;
      end
    end
  end

  // The port registers load on ready alone, so prior_valid only reaches port_valid.
  logic port_clk;

  dmap_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (prior_ready),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr <= prior_addr;
    port_data <= prior_data;
  end

  assign prior_last_seen = port_valid & port_last;

  // WRITE PATH
  logic        write_valid;
  logic [10:0] write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= port_valid;
    end
  end

  // Two gates of the same enable, since one gate drives at most 64 clock pins.
  logic [1:0] write_word_clk;

  for (genvar half = 0; half < 2; half++) begin : g_write_gate
    dmap_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (port_valid),
      .test_enable (scan_en),
      .gclk        (write_word_clk[half])
    );
  end

  always_ff @(posedge write_word_clk[0]) begin
    write_addr <= port_addr;
    write_data[31:0] <= port_data[31:0];
  end

  always_ff @(posedge write_word_clk[1]) begin
    write_data[63:32] <= port_data[63:32];
  end

  assign write_busy = prior_ready | port_valid | write_valid;

  // READ PIPE CONTROL, UNGATED

  // read_flag[k] and sram_flag[k] belong to the point issued k cycles ago. Points of the first pass
  // read no SRAM and leave with zero priors.
  logic [PRIOR_LAG:0] read_flag;
  logic [PRIOR_LAG:0] sram_flag;

  assign read_flag[0] = read_valid;
  assign sram_flag[0] = read_valid & ~read_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flag[PRIOR_LAG:1] <= '0;
      sram_flag[PRIOR_LAG:1] <= '0;
    end else begin
      read_flag[PRIOR_LAG:1] <= read_flag[PRIOR_LAG-1:0];
      sram_flag[PRIOR_LAG:1] <= sram_flag[PRIOR_LAG-1:0];
    end
  end

  assign issue_priors_valid = read_flag[PRIOR_LAG];

  // BANKS, GATED

  // ROUTE STAGES
  logic [10:0] route_word [ROUTE+1];
  logic [2:0]  route_offset [ROUTE+1];
  logic [1:0]  route_mod [ROUTE+1];

  assign route_word[0] = read_word;
  assign route_offset[0] = read_offset;
  assign route_mod[0] = read_mod;

  for (genvar k = 1; k <= ROUTE; k++) begin : g_route
    logic route_clk;

    dmap_clock_gate u_gate (
      .clk         (store_clk),
      .enable      (sram_flag[k-1]),
      .test_enable (scan_en),
      .gclk        (route_clk)
    );

    always_ff @(posedge route_clk) begin
      route_word[k] <= route_word[k-1];
      route_offset[k] <= route_offset[k-1];
      route_mod[k] <= route_mod[k-1];
    end
  end

  // CHANNEL REGISTERS
  // A point's priors lie in words w and w + 1, which sit in neighbouring banks, so both are read.
  logic        read_request;
  logic [10:0] first_word;
  logic [10:0] second_word;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  // Packed: each bank's registers load on a gate of their own, and an unpacked array with a clock
  // for each word reads as a memory in some tools.
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_data;
  logic [63:0] bank_dout [4];
  logic [63:0] bank_capture [4];

  // A test operation takes the first word's address path for its writes too, and reads one bank.
  logic        test_access;
  logic [63:0] write_value;

  assign test_access = test_read | test_write;
  assign read_request = sram_flag[ROUTE];
  assign first_word = test_active ? {test_row, test_bank} : route_word[ROUTE];
  assign second_word = route_word[ROUTE] + 11'd1;
  assign write_value = test_active ? {{32{test_high}}, {32{test_low}}} : write_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_first;
    logic read_second;
    logic write_here;

    assign read_first = (read_request | test_access) & (first_word[1:0] == b);
    assign read_second = read_request & (second_word[1:0] == b);
    assign write_here = (write_valid & (write_addr[1:0] == b)) | (test_write & (test_bank == b));

    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= read_first | read_second | write_here;
        bank_write[b] <= write_here & ~read_request;
      end
    end

    logic address_clk;
    logic data_clk;

    dmap_clock_gate u_address_gate (
      .clk         (store_clk),
      .enable      (read_first | read_second | write_here),
      .test_enable (scan_en),
      .gclk        (address_clk)
    );

    dmap_clock_gate u_data_gate (
      .clk         (store_clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge address_clk) begin
      if (read_first) begin
        bank_address[b] <= first_word[10:2];
      end else if (read_second) begin
        bank_address[b] <= second_word[10:2];
      end else begin
        bank_address[b] <= write_addr[10:2];
      end
    end

    always_ff @(posedge data_clk) begin
      bank_data[b] <= write_value;
    end

    dmap_sram u_sram (
      .clk        (store_clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data[b]),
      .read_data  (bank_dout[b])
    );

    // A_DOUT settles late in the cycle, so it goes straight into a register.
    always_ff @(posedge store_clk) begin
      bank_capture[b] <= bank_dout[b];
    end
  end

  // SELECT AND ALIGN
  logic [1:0]   channel_bank;
  logic [1:0]   access_bank;
  logic [1:0]   capture_bank;
  logic [2:0]   channel_offset;
  logic [2:0]   access_offset;
  logic [2:0]   capture_offset;
  logic [2:0]   select_offset;
  logic [1:0]   channel_mod;
  logic [1:0]   access_mod;
  logic [1:0]   capture_mod;
  logic [1:0]   select_mod;
  logic [127:0] select_words;
  logic [63:0]  shifted;
  logic [63:0]  aligned;
  logic [63:0]  priors;

  always_ff @(posedge store_clk) begin
    if (read_request | test_active) begin
      channel_bank <= first_word[1:0];
      channel_offset <= route_offset[ROUTE];
      channel_mod <= route_mod[ROUTE];
    end
    if (sram_flag[CHANNEL] | test_active) begin
      access_bank <= channel_bank;
      access_offset <= channel_offset;
      access_mod <= channel_mod;
    end
    if (sram_flag[CHANNEL+1] | test_active) begin
      capture_bank <= access_bank;
      capture_offset <= access_offset;
      capture_mod <= access_mod;
    end
  end

  // The selected words load on three gates of the same enable, since one gate drives at most 64
  // clock pins.
  logic [127:0] captured_words;
  logic [2:0]   select_clk;
  logic         priors_clk;

  assign captured_words = {bank_capture[capture_bank + 2'd1], bank_capture[capture_bank]};

  for (genvar part = 0; part < 3; part++) begin : g_select_gate
    dmap_clock_gate u_gate (
      .clk         (store_clk),
      .enable      (sram_flag[CHANNEL+2] | test_active),
      .test_enable (scan_en),
      .gclk        (select_clk[part])
    );
  end

  dmap_clock_gate u_priors_gate (
    .clk         (store_clk),
    .enable      (sram_flag[CHANNEL+3]),
    .test_enable (scan_en),
    .gclk        (priors_clk)
  );

  always_ff @(posedge select_clk[0]) begin
    select_words[43:0] <= captured_words[43:0];
  end

  always_ff @(posedge select_clk[1]) begin
    select_words[87:44] <= captured_words[87:44];
  end

  always_ff @(posedge select_clk[2]) begin
    select_words[127:88] <= captured_words[127:88];
    select_offset <= capture_offset;
    select_mod <= capture_mod;
  end

  always_ff @(posedge priors_clk) begin
    priors <= aligned;
  end

  // Byte k of the result is the prior of bit k, and bytes from m on are zero.
  assign shifted = 64'(select_words >> {select_offset, 3'd0});

  always_comb begin
    aligned = shifted;
    case (select_mod)
      MOD_QPSK:  aligned[63:16] = '0;
      MOD_QAM16: aligned[63:32] = '0;
      MOD_QAM64: aligned[63:48] = '0;
      default:   aligned = shifted;
    endcase
  end

  assign test_data = select_words[63:0];

  // Priors of a point without SRAM read are zero, whatever the gated register last held.
  assign issue_priors = priors & {64{sram_flag[PRIOR_LAG]}};

  assign store_busy = (|sram_flag[PRIOR_LAG-1:1]) | write_valid | (|bank_enable);

endmodule
