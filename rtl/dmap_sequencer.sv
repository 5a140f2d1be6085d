// Block queue, pass state, point issue and clock-gate requests of the demapper.
module dmap_sequencer
  import dmap_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // BLOCKS FROM THE INPUT STAGE
  input  logic             block_push,
  input  logic [1:0]       block_mod,
  input  logic [1:0]       block_llr_width,
  input  logic             block_rot,
  input  logic [14:0]      block_last_point,
  input  logic [1:0]       block_last_pass,
  input  logic [11:0]      block_start,
  output logic             block_queue_full,
  input  logic [11:0]      written_word,
  output logic [11:0]      free_word,
  input  logic             input_busy,

  // CELL STORE
  output logic             cell_read_valid,
  output logic [10:0]      cell_read_word,
  input  logic             cell_data_valid,
  input  logic [63:0]      cell_data,
  input  logic             cell_store_busy,

  // PRIOR STORE
  output logic             prior_open,
  input  logic             prior_last_seen,
  output logic             prior_read_valid,
  output logic             prior_read_zero,
  output logic [10:0]      prior_read_word,
  output logic [2:0]       prior_read_offset,
  output logic [1:0]       prior_read_mod,
  input  logic             prior_write_busy,
  input  logic             prior_store_busy,

  // CANDIDATE GENERATOR
  output logic             issue_valid,
  output logic [31:0]      issue_point,
  output logic [1:0]       issue_mod,
  output logic [1:0]       issue_llr_width,
  output logic             issue_rot,
  output logic             issue_last,
  output logic             issue_final,

  // EXTRINSIC STREAM
  input  logic             llr_valid,
  input  logic             llr_ready,
  input  logic             llr_last,

  // CLOCK GATES AND STATUS
  output logic [GATES-1:0] busy_next,
  output logic             busy,
  output logic [15:0]      blocks_count
);

  // Cycles between points, one candidate per lane a cycle.
  localparam logic [4:0] SPACING_QPSK = 5'((4 + LANES - 1) / LANES);
  localparam logic [4:0] SPACING_QAM16 = 5'((16 + LANES - 1) / LANES);
  localparam logic [4:0] SPACING_QAM64 = 5'((64 + LANES - 1) / LANES);
  localparam int CREDIT_W = $clog2(OUT_FIFO_DEPTH + 1);
  localparam int SAMPLE_DEPTH = 4;

  // BLOCK QUEUE
  // The wide register groups of this always-clocked unit load through leaf gates, so they stand
  // still in idle.
  localparam int ENTRY_W = 2 + 1 + 15 + 2 + 12;

  logic [1:0][ENTRY_W-1:0] queue;
  logic [1:0][1:0]    queue_llr_width;     // beside the entries, so that their bits keep their places
  logic [1:0]         queue_count;
  logic               queue_pop;
  logic [ENTRY_W-1:0] queue_head;
  logic [ENTRY_W-1:0] queue_entry;
  logic               queue_slot;          // entry that a push fills
  logic [1:0]         queue_load;
  logic [1:0]         queue_clk;

  assign queue_head = queue[0];
  assign block_queue_full = (queue_count == 2'd2);
  assign queue_entry = {block_mod, block_rot, block_last_point, block_last_pass, block_start};
  assign queue_slot = ~((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop));
  assign queue_load[0] = queue_pop | (block_push & ~queue_slot);
  assign queue_load[1] = block_push & queue_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, block_push} - {1'b0, queue_pop};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_queue_gate
    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[k]),
      .test_enable (scan_en),
      .gclk        (queue_clk[k])
    );
  end

  always_ff @(posedge queue_clk[0]) begin
    queue[0] <= queue_slot ? queue[1] : queue_entry;
    queue_llr_width[0] <= queue_slot ? queue_llr_width[1] : block_llr_width;
  end

  always_ff @(posedge queue_clk[1]) begin
    queue[1] <= queue_entry;
    queue_llr_width[1] <= block_llr_width;
  end

  // CELL READS

  // The read side walks every pass of a block through the ring and runs up to SAMPLE_DEPTH words
  // ahead of the issue side. It hands the block's parameters to the issue side once.
  logic        read_active;
  logic [11:0] read_start;
  logic [11:0] read_word;
  logic [13:0] read_index;
  logic [13:0] read_last_index;
  logic [1:0]  read_pass;
  logic [1:0]  read_last_pass;
  logic        handover;
  logic [1:0]  handover_mod;
  logic [1:0]  handover_llr_width;
  logic        handover_rot;
  logic [14:0] handover_last_point;
  logic [1:0]  handover_last_pass;
  logic        read_frees;
  logic [2:0]  outstanding;
  logic [2:0]  sample_count;
  logic        sample_pop;
  logic        read_go;
  logic        read_pass_end;
  logic        take_block;

  assign queue_pop = ~read_active & ~handover & (queue_count != 2'd0);

  // Pass 1 reads a word once the input stage has written it, and later passes reread the block.
  assign read_go = read_active & ({1'b0, sample_count} + {1'b0, outstanding} - {3'd0, sample_pop} < 4'(SAMPLE_DEPTH)) & ((read_pass != 2'd0) | (read_word != written_word));
  assign read_pass_end = (read_index == read_last_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      handover <= 1'b0;
      read_word <= '0;
      read_index <= '0;
      read_pass <= '0;
      cell_read_valid <= 1'b0;
      read_frees <= 1'b0;
      outstanding <= '0;
    end else begin
      if (queue_pop) begin
        read_active <= 1'b1;
        handover <= 1'b1;
        read_word <= queue_head[11:0];
        read_index <= '0;
        read_pass <= '0;
      end else if (read_go) begin
        if (read_pass_end) begin
          read_index <= '0;
          read_word <= read_start;
          read_pass <= read_pass + 2'd1;
          if (read_pass == read_last_pass) begin
            read_active <= 1'b0;
          end
        end else begin
          read_index <= read_index + 14'd1;
          read_word <= read_word + 12'd1;
        end
      end
      if (take_block) begin
        handover <= 1'b0;
      end
      cell_read_valid <= read_go;
      read_frees <= read_go & (read_pass == read_last_pass);
      outstanding <= outstanding + {2'd0, read_go} - {2'd0, cell_data_valid};
    end
  end

  // A word of the last pass is freed one cycle after its read request, so a new write to it
  // reaches the SRAM after the read.
  logic free_clk;

  dmap_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (cell_read_valid & read_frees),
    .test_enable (scan_en),
    .gclk        (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_word <= '0;
    end else begin
      free_word <= free_word + 12'd1;
    end
  end

  logic handover_clk;

  dmap_clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gclk        (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    read_start <= queue_head[11:0];
    read_last_pass <= queue_head[13:12];
    read_last_index <= queue_head[28:15];
    handover_mod <= queue_head[31:30];
    handover_llr_width <= queue_llr_width[0];
    handover_rot <= queue_head[29];
    handover_last_point <= queue_head[28:14];
    handover_last_pass <= queue_head[13:12];
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      cell_read_word <= read_word[10:0];
    end
  end

  // SAMPLE BUFFER
  logic [SAMPLE_DEPTH-1:0][63:0] sample;
  logic [1:0]  sample_write;
  logic [1:0]  sample_read;
  logic [63:0] sample_head;

  assign sample_head = sample[sample_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      sample_write <= '0;
      sample_read <= '0;
    end else begin
      sample_count <= sample_count + {2'd0, cell_data_valid} - {2'd0, sample_pop};
      if (cell_data_valid) begin
        sample_write <= sample_write + 2'd1;
      end
      if (sample_pop) begin
        sample_read <= sample_read + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < SAMPLE_DEPTH; k++) begin : g_sample
    logic sample_clk;

    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (cell_data_valid & (sample_write == k)),
      .test_enable (scan_en),
      .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample[k] <= cell_data;
    end
  end

  // POINT ISSUE

  logic                issue_active;
  logic [1:0]          issue_block_mod;
  logic [1:0]          issue_block_llr_width;
  logic                issue_block_rot;
  logic [14:0]         issue_last_point;
  logic [1:0]          issue_last_pass;
  logic [1:0]          issue_pass;
  logic [14:0]         issue_index;
  logic                waiting;
  logic                open_due;          // pass ended, prior_ready not yet raised
  logic [13:0]         prior_index;
  logic [4:0]          spacing;
  logic [4:0]          spacing_load;
  logic [3:0]          point_bits;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_left;     // credits after this cycle's issue
  logic                pass_open;
  logic                issue_go;
  logic                point_is_last;
  logic                pass_is_last;
  logic                beat;

  assign take_block = ~issue_active & handover;
  assign pass_open = ~waiting | prior_last_seen;
  assign issue_go = issue_active & pass_open & (sample_count != 3'd0) & (credits != '0) & (spacing == 5'd0);
  assign point_is_last = (issue_index == issue_last_point);
  assign pass_is_last = (issue_pass == issue_last_pass);
  assign sample_pop = issue_go & (issue_index[0] | point_is_last);
  assign beat = llr_valid & llr_ready;
  assign credits_left = credits - CREDIT_W'(issue_go);

  always_comb begin
    case (issue_block_mod)
      MOD_QPSK:  spacing_load = SPACING_QPSK - 5'd1;
      MOD_QAM16: spacing_load = SPACING_QAM16 - 5'd1;
      default:   spacing_load = SPACING_QAM64 - 5'd1;
    endcase
  end

  always_comb begin
    case (issue_block_mod)
      MOD_QPSK:  point_bits = 4'd2;
      MOD_QAM16: point_bits = 4'd4;
      MOD_QAM64: point_bits = 4'd6;
      default:   point_bits = 4'd8;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_pass <= '0;
      waiting <= 1'b0;
      open_due <= 1'b0;
      spacing <= '0;
      credits <= CREDIT_W'(OUT_FIFO_DEPTH);
      issue_valid <= 1'b0;
      prior_read_valid <= 1'b0;
      prior_open <= 1'b0;
    end else begin
      issue_valid <= issue_go;
      prior_read_valid <= issue_go;
      // The beat only selects between two counts, so the port delay of llr_ready meets no adder.
      credits <= beat ? credits_left + 1'b1 : credits_left;

      // prior_ready rises only once the lanes can take the next pass's first point, so a write set
      // of any length, even a single prior_last write, meets the turnaround bound.
      prior_open <= open_due & (spacing == 5'd0);
      if (open_due & (spacing == 5'd0)) begin
        open_due <= 1'b0;
      end

      if (prior_last_seen) begin
        waiting <= 1'b0;
      end
      if (issue_go) begin
        spacing <= spacing_load;
      end else if (spacing != 5'd0) begin
        spacing <= spacing - 5'd1;
      end
      if (take_block) begin
        issue_active <= 1'b1;
        issue_pass <= '0;
        waiting <= 1'b0;
      end else if (issue_go & point_is_last) begin
        if (pass_is_last) begin
          issue_active <= 1'b0;
        end else begin
          issue_pass <= issue_pass + 2'd1;
          waiting <= 1'b1;
          open_due <= 1'b1;
        end
      end
    end
  end

  // POINT INDICES
  logic index_clk;

  dmap_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (take_block | issue_go),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index <= '0;
      prior_index <= '0;
    end else if (take_block | point_is_last) begin
      issue_index <= '0;
      prior_index <= '0;
    end else begin
      issue_index <= issue_index + 15'd1;
      prior_index <= prior_index + {10'd0, point_bits};
    end
  end

  logic block_clk;
  logic point_clk;

  dmap_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (take_block),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  dmap_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (issue_go),
    .test_enable (scan_en),
    .gclk        (point_clk)
  );

  always_ff @(posedge block_clk) begin
    issue_block_mod <= handover_mod;
    issue_block_llr_width <= handover_llr_width;
    issue_block_rot <= handover_rot;
    issue_last_point <= handover_last_point;
    issue_last_pass <= handover_last_pass;
  end

  always_ff @(posedge point_clk) begin
    issue_point <= issue_index[0] ? sample_head[63:32] : sample_head[31:0];
    issue_mod <= issue_block_mod;
    issue_llr_width <= issue_block_llr_width;
    issue_rot <= issue_block_rot;
    issue_last <= point_is_last;
    issue_final <= pass_is_last;
    prior_read_zero <= (issue_pass == 2'd0);
    prior_read_word <= prior_index[13:3];
    prior_read_offset <= prior_index[2:0];
    prior_read_mod <= issue_block_mod;
  end

  // BLOCK COMPLETION

  // One flag per pass whose last point is issued and whose last beat is not yet sent, high for the
  // block's last pass.
  logic [3:0] end_flags;
  logic [2:0] end_count;
  logic       end_push;
  logic       end_pop;
  logic       end_final;

  assign end_push = issue_go & point_is_last;
  assign end_final = end_flags[0];

  // The last beat of a pass is counted a cycle late, to keep llr_ready off the counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pop <= 1'b0;
      end_count <= '0;
      end_flags <= '0;
    end else begin
      end_pop <= beat & llr_last;
      end_count <= end_count + {2'd0, end_push} - {2'd0, end_pop};
      if (end_pop & end_push) begin
        end_flags <= (end_flags >> 1);
        end_flags[end_count[1:0] - 2'd1] <= pass_is_last;
      end else if (end_pop) begin
        end_flags <= (end_flags >> 1);
      end else if (end_push) begin
        end_flags[end_count[1:0]] <= pass_is_last;
      end
    end
  end

  logic count_clk;

  dmap_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (end_pop & end_final),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_count <= '0;
    end else begin
      blocks_count <= blocks_count + 16'd1;
    end
  end

  // ======================================================================
  // BUSY AND CLOCK-GATE REQUESTS
  // ======================================================================

  logic block_known;

  assign block_known = input_busy | (queue_count != 2'd0) | read_active | handover | issue_active | (end_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= block_known;
    end
  end

  // Each request is high in the cycle before its unit must see an edge. The input stage copies its
  // own request, so it must stay exactly input_busy.
  always_comb begin
    busy_next = '0;
    busy_next[GATE_INPUT] = input_busy;
    busy_next[GATE_CSTORE] = input_busy | (queue_count != 2'd0) | read_active | cell_read_valid | cell_store_busy;
    busy_next[GATE_PWRITE] = prior_write_busy;
    busy_next[GATE_PSTORE] = (issue_active & (issue_pass != 2'd0)) | (prior_read_valid & ~prior_read_zero) | prior_store_busy | prior_write_busy;
    busy_next[GATE_CAND] = (issue_active & pass_open) | issue_valid | (credits != CREDIT_W'(OUT_FIFO_DEPTH));
    busy_next[GATE_FOLD] = busy_next[GATE_CAND];
  end

endmodule
