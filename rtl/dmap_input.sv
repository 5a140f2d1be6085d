// Cell port, block framing, Q realignment and ring writes of the input stage.
module dmap_input
  import dmap_pkg::*;
(
  input  logic             clk,               // ungated, for the cell port
  input  logic             gclk,              // input stage root gate
  input  logic             rst_n,
  input  logic             scan_en,

  // CONFIGURATION
  input  logic [CFG_W-1:0] cfg_word,
  input  logic             cfg_valid,

  // CELL STREAM
  input  logic             cell_valid,
  input  logic             cell_first,
  input  logic [31:0]      cell_data,
  output logic             cell_ready,
  input  logic             cell_hold,         // the memory self-test holds the port

  // BLOCK QUEUE
  output logic             block_push,
  output logic [1:0]       block_mod,
  output logic [1:0]       block_llr_width,
  output logic             block_rot,
  output logic [14:0]      block_last_point,
  output logic [1:0]       block_last_pass,
  output logic [11:0]      block_start,
  input  logic             block_queue_full,

  // RING
  input  logic [11:0]      free_word,
  output logic [11:0]      written_word,
  output logic             write_valid,
  output logic [10:0]      write_word,
  output logic [63:0]      write_data,
  input  logic             write_grant,

  // STATUS
  output logic             busy,
  output logic [15:0]      framing_count
);

  // Index of the last point of a block.
  function automatic logic [14:0] last_point_of(input logic [1:0] modulation, input logic long_frame);
    logic [14:0] points;
    case (modulation)
      MOD_QPSK:  points = 15'd8100;
      MOD_QAM16: points = 15'd4050;
      MOD_QAM64: points = 15'd2700;
      default:   points = 15'd2025;
    endcase
    if (long_frame) begin
      points = points << 2;
    end
    return points - 15'd1;
  endfunction

  // CELL PORT, UNGATED

  // CONFIGURATION COPY
  logic             configured;
  logic [CFG_W-1:0] config_word;
  logic             configured_next;
  logic [CFG_W-1:0] config_next;

  assign configured_next = configured | cfg_valid;
  assign config_next = cfg_valid ? cfg_word : config_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
      config_word <= '0;
    end else begin
      configured <= configured_next;
      config_word <= config_next;
    end
  end

  // FRAMING
  logic        take;
  logic        in_block;
  logic [14:0] cell_count;
  logic [14:0] port_last_point;
  logic [1:0]  port_last_pass;
  logic [1:0]  port_mod;
  logic [1:0]  port_llr_width;
  logic        port_rot;
  logic        block_begins;
  logic        cell_kept;
  logic        cell_is_last;
  logic        in_block_next;
  logic        config_multipass;
  logic        misplaced;

  assign take = cell_valid & cell_ready;
  assign block_begins = take & ~in_block & cell_first;
  assign cell_kept = take & (in_block | cell_first);
  assign cell_is_last = in_block & (cell_count == port_last_point);
  assign config_multipass = ~config_word[CFG_LONG] & (config_word[CFG_MOD_LSB +: 2] != MOD_QPSK);

  always_comb begin
    in_block_next = in_block;
    if (block_begins) begin
      in_block_next = 1'b1;
    end else if (take & cell_is_last) begin
      in_block_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      cell_count <= '0;
      misplaced <= 1'b0;
    end else begin
      in_block <= in_block_next;
      if (block_begins) begin
        cell_count <= 15'd1;
      end else if (take & in_block) begin
        cell_count <= cell_count + 15'd1;
      end
      misplaced <= take & in_block & cell_first;
    end
  end

  logic framing_clk;

  dmap_clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (misplaced),
    .test_enable (scan_en),
    .gclk        (framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= '0;
    end else begin
      framing_count <= framing_count + 16'd1;
    end
  end

  // The block's own configuration, taken with its first cell.
  always_ff @(posedge clk) begin
    if (block_begins) begin
      port_mod <= config_word[CFG_MOD_LSB +: 2];
      port_llr_width <= config_word[CFG_LLR_WIDTH_LSB +: 2];
      port_rot <= config_word[CFG_ROT];
      port_last_point <= last_point_of(config_word[CFG_MOD_LSB +: 2], config_word[CFG_LONG]);
      port_last_pass <= config_multipass ? config_word[CFG_PASSES_LSB +: 2] : 2'd0;
    end
  end

  // SKID BUFFER
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [1:0][31:0] skid_data;
  logic [1:0]  skid_first;
  logic [1:0]  skid_last;
  logic        pop;
  logic        ready_next;

  assign skid_count_next = skid_count + {1'b0, cell_kept} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // The free entry loads whenever ready is high, so the port's valid only reaches the count.
  logic       skid_slot;
  logic [1:0] skid_load;
  logic [1:0] skid_clk;

  assign skid_slot = ~((skid_count == 2'd0) | ((skid_count == 2'd1) & pop));
  assign skid_load[0] = pop | (cell_ready & ~skid_slot);
  assign skid_load[1] = cell_ready & skid_slot;

  for (genvar k = 0; k < 2; k++) begin : g_skid_gate
    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[k]),
      .test_enable (scan_en),
      .gclk        (skid_clk[k])
    );
  end

  always_ff @(posedge skid_clk[0]) begin
    if (cell_ready & ~skid_slot) begin
      skid_data[0] <= cell_data;
      skid_first[0] <= ~in_block;
      skid_last[0] <= cell_is_last;
    end else begin
      skid_data[0] <= skid_data[1];
      skid_first[0] <= skid_first[1];
      skid_last[0] <= skid_last[1];
    end
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_data[1] <= cell_data;
    skid_first[1] <= ~in_block;
    skid_last[1] <= cell_is_last;
  end

  // READY
  // Ready is registered, so it looks at the state that the next cell will meet.
  assign ready_next = ~cell_hold & (skid_count_next != 2'd2)
                    & (in_block_next | (configured_next & config_next[CFG_ENABLE]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_ready <= 1'b0;
    end else begin
      cell_ready <= ready_next;
    end
  end

  // STAGE CLOCK MIRROR
  // Copies the root gate's enable register, so that the stage takes a cell only on an edge that it
  // receives. The gate opens one cycle after busy rises.
  logic clock_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on <= 1'b0;
    end else begin
      clock_on <= busy;
    end
  end

  // REALIGNMENT AND PACKING, GATED

  logic [31:0] head;
  logic        head_first;
  logic        head_last;
  logic        head_rot;
  logic        stage_rot;
  logic [15:0] held_q;          // Q weight and Q of cell 0
  logic [15:0] pending_i;       // I weight and I of the previous cell
  logic [31:0] low_point;
  logic        high_half;
  logic        flush_pending;
  logic [1:0]  wbuf_count;
  // Packed: the entries load on clocks of their own, and an unpacked array with a clock for each
  // word reads as a memory in some tools.
  logic [1:0][63:0] wbuf;
  logic        head_makes_word;
  logic        stage_accept;
  logic        flush;
  logic        point_valid;
  logic [31:0] point;
  logic        point_last;
  logic        word_push;
  logic [63:0] word;
  logic        ring_room;
  logic        write_pop;

  assign head = skid_data[0];
  assign head_first = skid_first[0];
  assign head_last = skid_last[0];
  assign head_rot = head_first ? port_rot : stage_rot;

  // The first cell of a rotated block gives no point yet, and the last gives two.
  assign head_makes_word = ~head_first & (high_half | (head_last & ~stage_rot));
  assign stage_accept = ~flush_pending & ~(head_first & block_queue_full) & ~(head_makes_word & (wbuf_count == 2'd2));
  assign pop = clock_on & (skid_count != 2'd0) & stage_accept;
  assign flush = clock_on & flush_pending & (wbuf_count != 2'd2);

  // POINT FORMING
  always_comb begin
    point_valid = 1'b0;
    point = head;
    point_last = 1'b0;
    if (flush) begin
      point_valid = 1'b1;
      point = {held_q[15:10], pending_i[15:10], held_q[9:0], pending_i[9:0]};
      point_last = 1'b1;
    end else if (pop & ~(head_first & head_rot)) begin
      point_valid = 1'b1;
      if (head_rot) begin
        point = {head[31:26], pending_i[15:10], head[19:10], pending_i[9:0]};
      end
      point_last = head_last & ~head_rot;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      pending_i <= {head[25:20], head[9:0]};
    end
  end

  logic held_clk;

  dmap_clock_gate u_held_gate (
    .clk         (gclk),
    .enable      (pop & head_first),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= {head[31:26], head[19:10]};
    stage_rot <= port_rot;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (flush) begin
      flush_pending <= 1'b0;
    end else if (pop & head_last & head_rot) begin
      flush_pending <= 1'b1;
    end
  end

  // PACKING
  // Point 2w takes the low half of word w. A block ends on a whole or half word, so the next block
  // starts on an even ring point.
  assign word_push = point_valid & (high_half | point_last);
  assign word = high_half ? {point, low_point} : {32'd0, point};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else if (point_valid) begin
      high_half <= ~word_push;
    end
  end

  logic low_clk;

  dmap_clock_gate u_low_gate (
    .clk         (gclk),
    .enable      (point_valid & ~word_push),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_point <= point;
  end

  // WRITE BUFFER
  assign ring_room = ~((written_word[11] != free_word[11]) & (written_word[10:0] == free_word[10:0]));
  assign write_valid = clock_on & (wbuf_count != 2'd0) & ring_room;
  assign write_word = written_word[10:0];
  assign write_data = wbuf[0];
  assign write_pop = write_valid & write_grant;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_count <= '0;
    end else begin
      wbuf_count <= wbuf_count + {1'b0, word_push} - {1'b0, write_pop};
    end
  end

  logic written_clk;

  dmap_clock_gate u_written_gate (
    .clk         (gclk),
    .enable      (write_pop),
    .test_enable (scan_en),
    .gclk        (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_word <= '0;
    end else begin
      written_word <= written_word + 12'd1;
    end
  end

  // The second entry loads only behind a full first one, which is rare.
  logic push_front;
  logic back_clk;

  assign push_front = (wbuf_count == 2'd0) | ((wbuf_count == 2'd1) & write_pop);

  always_ff @(posedge gclk) begin
    if (word_push & push_front) begin
      wbuf[0] <= word;
    end else if (write_pop) begin
      wbuf[0] <= wbuf[1];
    end
  end

  dmap_clock_gate u_back_gate (
    .clk         (gclk),
    .enable      (word_push & ~push_front),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  always_ff @(posedge back_clk) begin
    wbuf[1] <= word;
  end

  // BLOCK QUEUE PUSH
  assign block_push = pop & head_first;
  assign block_mod = port_mod;
  assign block_llr_width = port_llr_width;
  assign block_rot = port_rot;
  assign block_last_point = port_last_point;
  assign block_last_pass = port_last_pass;
  assign block_start = written_word + {10'd0, wbuf_count};

  // BUSY
  assign busy = (skid_count != 2'd0) | in_block | flush_pending | (wbuf_count != 2'd0);

endmodule
