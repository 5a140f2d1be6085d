module dmap_tb;
  import dmap_pkg::*;

  // SIZES AND CONSTANTS
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_SETS = 64;
  localparam int MAX_CELLS = 65536;
  localparam int MAX_PRIORS = 32768;
  localparam int MAX_LLRS = 131072;
  localparam real DRIVE = 1.0;                     // ns after an hclk edge at which the AHB master drives
  localparam real HCLK_PERIOD = 20.0;
  localparam int TURNAROUND_LIMIT = 40;

  // prior_ready may rise while the pass still owes this many beats, the
  // points that can sit in the output FIFO and ahead of it
  localparam int PRIOR_MARGIN = 2 * OUT_FIFO_DEPTH;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h00C;
  localparam logic [11:0] ADDR_FRAMING = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h444D_4150;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // CLOCKS
  real clk_period = 8.695;
  logic clk_dmap = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;
  realtime clk_rise_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.695;
    forever begin
      #(clk_period / 2.0);
      if (!clk_dmap)
        clk_rise_time = $realtime;
      clk_dmap = ~clk_dmap;
    end
  end

  // hclk starts at an odd offset, so its edges walk across those of clk_dmap
  initial begin
    #3.141;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk_dmap)
    cycle <= cycle + 1;

  // DESIGN
  logic dmap_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic cell_valid = 1'b0;
  logic cell_first = 1'b0;
  logic [31:0] cell_data = '0;
  wire cell_ready;
  logic prior_valid = 1'b0;
  logic prior_last = 1'b0;
  logic [10:0] prior_addr = '0;
  logic [63:0] prior_data = '0;
  wire prior_ready;
  wire llr_valid;
  wire llr_last;
  wire llr_final;
  wire [63:0] llr_data;
  logic llr_ready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  viseu_dmap dut (
    .clk_dmap(clk_dmap),
    .dmap_rst_n(dmap_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cell_valid(cell_valid),
    .cell_first(cell_first),
    .cell_data(cell_data),
    .cell_ready(cell_ready),
    .prior_valid(prior_valid),
    .prior_last(prior_last),
    .prior_addr(prior_addr),
    .prior_data(prior_data),
    .prior_ready(prior_ready),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_final(llr_final),
    .llr_data(llr_data),
    .llr_ready(llr_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULT
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  // CASE DATA
  string case_dir = "";
  logic [31:0] count_mem [0:3];
  logic [63:0] block_mem [0:MAX_BLOCKS-1];
  logic [32:0] cell_mem [0:MAX_CELLS-1];
  logic [75:0] prior_mem [0:MAX_PRIORS-1];
  logic [65:0] llr_mem [0:MAX_LLRS-1];

  int block_count = 0;
  int cell_count = 0;
  int prior_count = 0;
  int llr_count = 0;
  int set_count = 0;
  logic [31:0] block_config [MAX_BLOCKS];
  int block_start [MAX_BLOCKS+1];
  int block_points [MAX_BLOCKS];
  int block_bits [MAX_BLOCKS];
  int block_passes [MAX_BLOCKS];
  int block_misplaced [MAX_BLOCKS];
  int block_llr_base [MAX_BLOCKS+1];
  int block_set_base [MAX_BLOCKS+1];
  int set_start [MAX_SETS+1];
  int set_block [MAX_SETS];
  int set_pass [MAX_SETS];

  function automatic int mod_bits(logic [1:0] modulation);
    return 2 * (int'(modulation) + 1);
  endfunction

  function automatic int mod_candidates(logic [1:0] modulation);
    return (modulation == MOD_QPSK) ? 4 : (modulation == MOD_QAM16) ? 16 : 64;
  endfunction

  function automatic string mod_name(int modulation);
    case (modulation)
      0: return "qpsk";
      1: return "16qam";
      2: return "64qam";
      default: return "256qam";
    endcase
  endfunction

  task automatic load_case();
    int set;
    int line;
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=DIR given");
      return;
    end
    $readmemh({case_dir, "/counts.hex"}, count_mem);
    block_count = count_mem[0];
    cell_count = count_mem[1];
    prior_count = count_mem[2];
    llr_count = count_mem[3];
    if (block_count < 1 || block_count > MAX_BLOCKS || cell_count > MAX_CELLS || prior_count > MAX_PRIORS
        || llr_count > MAX_LLRS) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d out of range", case_dir, block_count, cell_count,
                     prior_count, llr_count));
      return;
    end
    $readmemh({case_dir, "/blocks.hex"}, block_mem);
    $readmemh({case_dir, "/cells.hex"}, cell_mem);
    if (prior_count > 0)
      $readmemh({case_dir, "/priors.hex"}, prior_mem);
    $readmemh({case_dir, "/llrs.hex"}, llr_mem);

    // block layout from the configuration words
    block_llr_base[0] = 0;
    block_set_base[0] = 0;
    for (int b = 0; b < block_count; b++) begin
      logic [31:0] config_word = block_mem[b][31:0];
      block_config[b] = config_word;
      block_start[b] = int'(block_mem[b][63:32]);
      block_bits[b] = mod_bits(config_word[CFG_MOD_LSB +: 2]);
      block_points[b] = (config_word[CFG_LONG] ? 64800 : 16200) / block_bits[b];
      block_passes[b] = (config_word[CFG_LONG] || config_word[CFG_MOD_LSB +: 2] == MOD_QPSK)
                        ? 1 : int'(config_word[CFG_PASSES_LSB +: 2]) + 1;
      block_llr_base[b+1] = block_llr_base[b] + block_passes[b] * block_points[b];
      block_set_base[b+1] = block_set_base[b] + block_passes[b] - 1;
    end
    block_start[block_count] = cell_count;

    // consistency of the files with that layout
    for (int b = 0; b < block_count; b++) begin
      if (block_start[b] + block_points[b] > block_start[b+1] || !cell_mem[block_start[b]][32])
        fail($sformatf("case %s: block %0d does not fit its cells", case_dir, b));
      block_misplaced[b] = 0;
      for (int i = block_start[b] + 1; i < block_start[b] + block_points[b]; i++)
        block_misplaced[b] += int'(cell_mem[i][32]);
    end
    if (block_llr_base[block_count] != llr_count)
      fail($sformatf("case %s: %0d beats listed, the configurations give %0d", case_dir, llr_count,
                     block_llr_base[block_count]));
    for (int b = 0; b < block_count; b++)
      for (int p = 0; p < block_passes[b]; p++)
        for (int i = 0; i < block_points[b]; i++) begin
          line = block_llr_base[b] + p * block_points[b] + i;
          if (line < llr_count && llr_mem[line][64] != (i == block_points[b] - 1)) begin
            fail($sformatf("case %s: llr_last of line %0d disagrees with the block layout", case_dir, line));
            return;
          end
          if (line < llr_count && llr_mem[line][65] != (p == block_passes[b] - 1)) begin
            fail($sformatf("case %s: llr_final of line %0d disagrees with the block layout", case_dir, line));
            return;
          end
        end

    // write sets, one for each pass after the first
    set = 0;
    set_start[0] = 0;
    for (int i = 0; i < prior_count; i++)
      if (prior_mem[i][75]) begin
        set++;
        if (set > MAX_SETS)
          break;
        set_start[set] = i + 1;
      end
    set_count = set;
    if (set_count != block_set_base[block_count] || (prior_count > 0 && !prior_mem[prior_count-1][75]))
      fail($sformatf("case %s: %0d write sets listed, the configurations need %0d", case_dir, set_count,
                     block_set_base[block_count]));
    for (int b = 0; b < block_count; b++)
      for (int p = 0; p < block_passes[b] - 1; p++) begin
        set_block[block_set_base[b] + p] = b;
        set_pass[block_set_base[b] + p] = p;
      end
    $display("case %s: %0d blocks, %0d cells, %0d prior writes, %0d beats", case_dir, block_count, cell_count,
             prior_count, llr_count);
  endtask

  // ENVIRONMENT CONTROL
  bit checks_on = 1'b0;
  bit full_rate = 1'b0;            // no valid gaps and llr_ready high, for the rate figures
  bit junk_inputs = 1'b1;          // random data on the inputs while valid is low
  int cell_gap_pct = 0;
  int prior_gap_pct = 0;
  bit prior_early = 1'b0;
  int ready_mode = READY_HIGH;
  int ready_pct = 100;
  bit watch_pause = 1'b0;
  realtime last_progress = 0.0;

  // REGISTER SHADOWS
  semaphore ahb_lock = new(1);
  logic [31:0] config_shadow = '0;
  logic [1:0] irq_enable_shadow = '0;
  realtime config_change_time = 0.0;
  realtime irq_enable_change_time = 0.0;
  longint ahb_transfers = 0;

  // STREAM INPUTS FOR THE NEXT CYCLE
  logic cell_valid_next = 1'b0;
  logic cell_first_next = 1'b0;
  logic [31:0] cell_data_next = '0;
  logic prior_valid_next = 1'b0;
  logic prior_last_next = 1'b0;
  logic [10:0] prior_addr_next = '0;
  logic [63:0] prior_data_next = '0;
  logic llr_ready_next = 1'b0;

  // PRIOR WRITE STATE
  int prior_next = 0;              // next line of priors.hex
  int prior_set = 0;               // next write set
  int prior_set_stop = 0;
  bit prior_shown = 1'b0;
  longint writes_taken = 0;
  bit llr_in_pass = 1'b0;          // a beat of the current pass has been taken
  int sets_owed = 0;               // passes seen with llr_final low, minus sets written

  // TURNAROUND AND RATE STATE
  bit ta_armed = 1'b0;
  bit ta_clean = 1'b0;
  longint ta_start = 0;
  int turnaround_max = -1;
  int turnaround_count = 0;
  real cpp_max [4];
  bit cpp_seen [4];

  // EXTRINSIC STATE
  int llr_next = 0;                // next line of llrs.hex
  int llr_stop = 0;
  int llr_block = 0;
  int llr_pass = 0;
  int llr_beat = 0;
  int blocks_done = 0;             // since the last dmap reset
  longint beats_taken = 0;
  longint pass_first_cycle = 0;
  bit pass_clean = 1'b0;
  realtime first_beat_time = 0.0;
  realtime last_beat_time = 0.0;
  bit ready_state = 1'b1;
  int ready_run = 0;

  // CELL SOURCE
  int cell_next = 0;               // next line of cells.hex
  int cell_stop = 0;               // lines from here on are not sent
  int cell_block = 0;              // next block whose first cell is still to be taken
  int cell_hold = -1;              // block whose first cell waits for the test
  bit cell_shown = 1'b0;
  bit cfg_ready [MAX_BLOCKS];
  bit first_taken [MAX_BLOCKS];
  longint first_taken_cycle [MAX_BLOCKS];
  longint first_offer_cycle [MAX_BLOCKS];
  longint cells_taken = 0;
  int misplaced_taken = 0;

  always @(posedge clk_dmap) begin
    if (!dmap_rst_n) begin
      cell_shown = 1'b0;
    end else begin
      if (cell_shown && cell_ready && checks_on)
        take_cell();
      if (!cell_shown && cell_next < cell_stop && !(cell_gap_pct > 0 && $urandom % 100 < cell_gap_pct)) begin
        if (cell_block < block_count && cell_next == block_start[cell_block]) begin
          cell_shown = cfg_ready[cell_block] && cell_hold != cell_block;
          if (cell_shown)
            first_offer_cycle[cell_block] = cycle + 1;
        end else begin
          cell_shown = 1'b1;
        end
      end
    end
    cell_valid_next = cell_shown && dmap_rst_n;
    if (cell_shown) begin
      cell_first_next = cell_mem[cell_next][32];
      cell_data_next = cell_mem[cell_next][31:0];
    end else if (junk_inputs) begin
      cell_first_next = 1'($urandom);
      cell_data_next = $urandom;
    end
  end

  task automatic take_cell();
    bit block_start_cell;
    if ($realtime - config_change_time > 2000.0 && !config_shadow[CFG_ENABLE]
        && !(cell_block > 0 && cell_next < block_start[cell_block-1] + block_points[cell_block-1]))
      fail($sformatf("cell %0d taken outside a block while ENABLE has been 0 for %0.0f ns", cell_next,
                     $realtime - config_change_time));
    block_start_cell = cell_block < block_count && cell_next == block_start[cell_block];
    if (block_start_cell) begin
      first_taken[cell_block] = 1'b1;
      first_taken_cycle[cell_block] = cycle;
      cell_block++;
    end else if (cell_mem[cell_next][32]) begin
      misplaced_taken++;
    end
    cell_next++;
    cells_taken++;
    cell_shown = 1'b0;
    last_progress = $realtime;
  endtask

  // DECODER: PRIOR WRITES
  always @(posedge clk_dmap) begin
    bit set_ended;
    set_ended = 1'b0;
    if (!dmap_rst_n) begin
      prior_shown = 1'b0;
    end else begin
      if (checks_on && prior_ready)
        check_prior_ready();
      if (prior_shown && prior_ready && checks_on) begin
        if (prior_mem[prior_next][75]) begin
          prior_set++;
          sets_owed--;
          set_ended = 1'b1;
          ta_start = cycle;
          ta_armed = 1'b1;
          ta_clean = 1'b1;
        end
        prior_next++;
        writes_taken++;
        prior_shown = 1'b0;
        last_progress = $realtime;
      end
      if (!prior_shown && !set_ended && sets_owed > 0 && prior_set < prior_set_stop
          && (prior_ready || prior_early) && !(prior_gap_pct > 0 && $urandom % 100 < prior_gap_pct))
        prior_shown = 1'b1;
    end
    prior_valid_next = prior_shown && dmap_rst_n;
    if (prior_shown) begin
      prior_last_next = prior_mem[prior_next][75];
      prior_addr_next = prior_mem[prior_next][74:64];
      prior_data_next = prior_mem[prior_next][63:0];
    end else if (junk_inputs) begin
      prior_last_next = 1'($urandom);
      prior_addr_next = 11'($urandom);
      prior_data_next = {$urandom, $urandom};
    end
  end

  // prior_ready is allowed from shortly before the end of the pass that the
  // next set follows until that set's prior_last write
  task automatic check_prior_ready();
    bit allowed;
    int b;
    int p;
    allowed = 1'b0;
    if (prior_set < prior_set_stop) begin
      b = set_block[prior_set];
      p = set_pass[prior_set];
      if (llr_block == b && llr_pass == p && llr_beat >= block_points[b] - PRIOR_MARGIN)
        allowed = 1'b1;
      if (llr_block == b && llr_pass == p + 1 && llr_beat == 0)
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("prior_ready high at block %0d pass %0d beat %0d, with write set %0d next", llr_block,
                     llr_pass + 1, llr_beat, prior_set));
  endtask

  // DECODER: EXTRINSIC LLRS
  always @(posedge clk_dmap) begin
    bit next_ready;
    if (!dmap_rst_n) begin
      next_ready = 1'b0;
    end else begin
      if (llr_valid && llr_ready && checks_on) begin
        if (!llr_in_pass)
          start_pass();
        llr_in_pass = !llr_last;
        take_beat();
      end
      if (!llr_ready || !full_rate)
        pass_clean = 1'b0;
      if (!llr_ready)
        ta_clean = 1'b0;
      case (ready_mode)
        READY_LOW: next_ready = 1'b0;
        READY_RANDOM: begin
          if (ready_run == 0) begin
            ready_state = $urandom % 100 < ready_pct;
            ready_run = 1 + $urandom % (ready_state ? 24 : 12);
          end
          ready_run--;
          next_ready = ready_state;
        end
        default: next_ready = 1'b1;
      endcase
    end
    llr_ready_next = next_ready;
  end

  // inputs change half a cycle after the edge that decided them
  always @(negedge clk_dmap) begin
    cell_valid = cell_valid_next;
    cell_first = cell_first_next;
    cell_data = cell_data_next;
    prior_valid = prior_valid_next;
    prior_last = prior_last_next;
    prior_addr = prior_addr_next;
    prior_data = prior_data_next;
    llr_ready = llr_ready_next;
  end

  // The port logic of the cell source and the decoder is reset by dmap_rst_n
  // itself. It must drop its outputs in the same instant, because the block's
  // readys and llr_valid fall asynchronously with the reset.
  always @(negedge dmap_rst_n) begin
    cell_shown = 1'b0;
    cell_valid_next = 1'b0;
    cell_valid = 1'b0;
    prior_shown = 1'b0;
    prior_valid_next = 1'b0;
    prior_valid = 1'b0;
    llr_ready_next = 1'b0;
    llr_ready = 1'b0;
    ready_run = 0;
    llr_in_pass = 1'b0;
    sets_owed = 0;
  end

  // The decoder takes from llr_final on the first beat of a pass whether it
  // owes a write set, and the case layout must agree.
  task automatic start_pass();
    bit owes;
    bit listed;
    owes = !llr_final;
    if (owes)
      sets_owed++;
    if (llr_next >= llr_stop)
      return;
    listed = llr_pass < block_passes[llr_block] - 1;
    if (owes != listed)
      fail($sformatf("block %0d pass %0d: the decoder owes %0s write set by llr_final, the case lists %0s",
                     llr_block, llr_pass + 1, owes ? "a" : "no", listed ? "one" : "none"));
  endtask

  task automatic take_beat();
    logic [65:0] expected;
    logic [1:0] modulation;
    int points;
    int bits;
    int bound;
    real per_point;
    if (llr_next >= llr_stop) begin
      fail($sformatf("beat %h last %b beyond the %0d expected", llr_data, llr_last, llr_stop));
      return;
    end
    points = block_points[llr_block];
    bits = block_bits[llr_block];
    modulation = block_config[llr_block][CFG_MOD_LSB +: 2];
    expected = llr_mem[llr_next];
    if (llr_data !== expected[63:0] || llr_last !== expected[64] || llr_final !== expected[65])
      fail($sformatf("block %0d pass %0d point %0d: llr_data %h last %b final %b, expected %h last %b final %b",
                     llr_block, llr_pass + 1, llr_beat, llr_data, llr_last, llr_final, expected[63:0], expected[64],
                     expected[65]));
    if (llr_last !== (llr_beat == points - 1))
      fail($sformatf("block %0d pass %0d: llr_last %b on point %0d of %0d", llr_block, llr_pass + 1, llr_last,
                     llr_beat, points));
    if (bits < 8 && (llr_data >> (8 * bits)) !== 64'h0)
      fail($sformatf("block %0d point %0d: unused bytes of %h not zero", llr_block, llr_beat, llr_data));

    if (llr_beat == 0) begin
      if (llr_pass > 0 && prior_set <= block_set_base[llr_block] + llr_pass - 1)
        fail($sformatf("block %0d pass %0d began before its prior_last write", llr_block, llr_pass + 1));
      if (llr_pass > 0 && ta_armed) begin
        ta_armed = 1'b0;
        if (ta_clean) begin
          turnaround_count++;
          if (int'(cycle - ta_start) > turnaround_max)
            turnaround_max = int'(cycle - ta_start);
          if (int'(cycle - ta_start) > TURNAROUND_LIMIT)
            fail($sformatf("turnaround %0d cycles before block %0d pass %0d", cycle - ta_start, llr_block,
                           llr_pass + 1));
        end
      end
      pass_first_cycle = cycle;
      pass_clean = full_rate;
      if (beats_taken == 0)
        first_beat_time = $realtime;
    end
    last_beat_time = $realtime;
    last_progress = $realtime;
    beats_taken++;
    llr_next++;

    if (llr_beat == points - 1) begin
      if (pass_clean) begin
        per_point = real'(cycle - pass_first_cycle) / real'(points - 1);
        bound = (mod_candidates(modulation) + LANES - 1) / LANES;
        if (!cpp_seen[modulation] || per_point > cpp_max[modulation])
          cpp_max[modulation] = per_point;
        cpp_seen[modulation] = 1'b1;
        if (per_point > real'(bound))
          fail($sformatf("block %0d pass %0d: %0.4f cycles a point, more than %0d", llr_block, llr_pass + 1,
                         per_point, bound));
      end
      llr_beat = 0;
      llr_pass++;
      if (llr_pass == block_passes[llr_block]) begin
        llr_pass = 0;
        llr_block++;
        blocks_done++;
      end
    end else begin
      llr_beat++;
    end
  endtask

  // STREAM PROTOCOL CHECKS
  a_reset_quiet: assert property (@(posedge clk_dmap) disable iff (!checks_on)
      !dmap_rst_n |-> !cell_ready && !prior_ready && !llr_valid)
    else fail($sformatf("cell_ready %b, prior_ready %b, llr_valid %b during dmap_rst_n", $sampled(cell_ready),
                        $sampled(prior_ready), $sampled(llr_valid)));

  a_llr_hold: assert property (@(posedge clk_dmap) disable iff (!checks_on || !dmap_rst_n)
      llr_valid && !llr_ready |=> llr_valid && $stable(llr_data) && $stable(llr_last) && $stable(llr_final))
    else fail("llr_valid, llr_data, llr_last or llr_final changed before the handshake");

  // The stream outputs move only at a rising edge of clk_dmap, apart from
  // their asynchronous fall with dmap_rst_n.
  always @(cell_ready or prior_ready or llr_valid)
    if (checks_on && dmap_rst_n !== 1'b0 && $realtime != clk_rise_time)
      fail($sformatf("cell_ready %b, prior_ready %b, llr_valid %b changed %0.3f ns after a rising edge of clk_dmap",
                     cell_ready, prior_ready, llr_valid, $realtime - clk_rise_time));

  // cell source and decoder held in reset
  task automatic check_port_reset(string when);
    if (checks_on && (cell_valid !== 1'b0 || prior_valid !== 1'b0 || llr_ready !== 1'b0))
      fail($sformatf("cell_valid %b, prior_valid %b, llr_ready %b %s", cell_valid, prior_valid, llr_ready, when));
  endtask

  always @(negedge dmap_rst_n) begin
    #0.001;
    if (!dmap_rst_n)
      check_port_reset("1 ps after dmap_rst_n fell");
  end

  always @(posedge clk_dmap or negedge clk_dmap)
    if (!dmap_rst_n)
      check_port_reset("at a clk_dmap edge during dmap_rst_n");

  // the reset synchronizer alone holds cell_ready low for two cycles
  int since_dmap_release = 0;
  always @(posedge clk_dmap or negedge dmap_rst_n) begin
    if (!dmap_rst_n)
      since_dmap_release = 0;
    else if (since_dmap_release < 1000)
      since_dmap_release++;
    if (checks_on && dmap_rst_n && since_dmap_release <= 2 && cell_ready)
      fail("cell_ready high in the first cycles after dmap_rst_n");
  end

  // CONFIGURATION CROSSING AFTER A DMAP RESET
  typedef struct packed {
    logic on_hclk;
    logic [3:0] edges;
  } crossing_step_t;

  // rising edges of each step, after a reset of three hclk periods or more
  localparam crossing_step_t CROSSING [7] = '{
    '{1'b0, 4'd2},                 // domain leaves reset
    '{1'b0, 4'd3},                 // link flag raised
    '{1'b1, 4'd2},                 // link flag seen
    '{1'b0, 4'd3},                 // request raised
    '{1'b1, 4'd3},                 // request seen, CONFIG loaded at the last edge
    '{1'b0, 4'd3},                 // acknowledge seen, value taken
    '{1'b0, 4'd1}                  // cell_ready rises
  };
  localparam int CROSSING_LOAD = 4;

  realtime dmap_fall_time = 0.0;
  realtime crossing_release_time = 0.0;
  int dmap_releases = 0;
  bit crossing_open = 1'b0;        // cell_ready must be low
  logic [31:0] config_at_hclk = '0;  // CONFIG as the next rising edge of hclk takes it

  always @(negedge hclk or negedge hresetn)
    config_at_hclk = hresetn ? config_shadow : '0;

  always @(negedge dmap_rst_n) begin
    dmap_fall_time = $realtime;
    crossing_open = 1'b0;
  end

  always @(posedge dmap_rst_n) begin
    dmap_releases++;
    if (checks_on && $realtime - dmap_fall_time >= 3.0 * HCLK_PERIOD)
      fork
        follow_crossing(dmap_releases);
      join_none
  end

  always @(negedge clk_dmap)
    if (crossing_open && cell_ready !== 1'b0)
      fail($sformatf("cell_ready high before CONFIG crossed after the release of dmap_rst_n at %0.3f ns",
                     crossing_release_time));

  // A later reset ends this check at its next edge, and the release of that
  // reset starts a new one.
  task automatic follow_crossing(int release_number);
    logic [31:0] crossed;
    longint release_cycle;
    crossed = '0;
    release_cycle = cycle;
    crossing_release_time = $realtime;
    crossing_open = 1'b1;
    foreach (CROSSING[step])
      for (int count = 1; count <= int'(CROSSING[step].edges); count++) begin
        if (CROSSING[step].on_hclk)
          @(posedge hclk);
        else
          @(posedge clk_dmap);
        if (release_number != dmap_releases || !dmap_rst_n)
          return;
        if (step == CROSSING_LOAD && count == int'(CROSSING[step].edges))
          crossed = config_at_hclk;
      end
    crossing_open = 1'b0;

    // value launched by the last edge
    @(negedge clk_dmap);
    if (release_number != dmap_releases || !dmap_rst_n)
      return;
    if (crossed[CFG_ENABLE] && cell_ready !== 1'b1)
      fail($sformatf("cell_ready low after CONFIG %h crossed, %0d clk_dmap edges after dmap_rst_n rose", crossed,
                     cycle - release_cycle));
    $display("CONFIG %h crossed at clk_dmap edge %0d after the release of dmap_rst_n at %0.3f ns", crossed,
             cycle - release_cycle, crossing_release_time);
  endtask

  // AHB MASTER
  typedef struct {
    bit write;
    bit select;
    logic [1:0] trans;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int stall;                     // cycles of hready low during the address phase
    logic [31:0] rdata;
    logic irq;
  } ahb_op_t;

  function automatic ahb_op_t op_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2,
                                       logic [1:0] trans = TRANS_NONSEQ, bit select = 1'b1);
    ahb_op_t op;
    op.write = 1'b1;
    op.select = select;
    op.trans = trans;
    op.addr = addr;
    op.size = size;
    op.wdata = data;
    op.stall = 0;
    op.rdata = '0;
    op.irq = 1'b0;
    return op;
  endfunction

  function automatic ahb_op_t op_read(logic [11:0] addr, logic [2:0] size = 3'd2,
                                      logic [1:0] trans = TRANS_NONSEQ);
    ahb_op_t op;
    op = op_write(addr, '0, size, trans);
    op.write = 1'b0;
    return op;
  endfunction

  function automatic ahb_op_t op_idle();
    ahb_op_t op;
    op = op_read(ADDR_ID, 3'd2, TRANS_IDLE);
    op.select = 1'b0;
    return op;
  endfunction

  // register side effects of a completed write, as the interface defines them
  function automatic void note_write(ahb_op_t op);
    if (!(op.write && op.select && op.trans[1] && op.size == 3'd2 && hresetn))
      return;
    if (op.addr[11:2] == ADDR_CONFIG[11:2] && config_shadow != (op.wdata & 32'h7F)) begin
      config_shadow = op.wdata & 32'h7F;
      config_change_time = $realtime;
    end
    if (op.addr[11:2] == ADDR_IRQ_ENABLE[11:2] && irq_enable_shadow != op.wdata[1:0]) begin
      irq_enable_shadow = op.wdata[1:0];
      irq_enable_change_time = $realtime;
    end
  endfunction

  // Runs the transfers back to back. The caller holds ahb_lock and stands
  // DRIVE after a rising edge of hclk.
  task automatic ahb_body(ref ahb_op_t ops[$]);
    for (int i = 0; i <= ops.size(); i++) begin
      if (i < ops.size()) begin
        hsel = ops[i].select;
        htrans = ops[i].trans;
        haddr = ops[i].addr;
        hwrite = ops[i].write;
        hsize = ops[i].size;
      end else begin
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
      end
      if (i < ops.size())
        for (int s = 0; s < ops[i].stall; s++) begin
          hready = 1'b0;
          hwdata = ~ops[i].wdata;
          @(posedge hclk);
          #DRIVE;
        end
      hready = 1'b1;
      hwdata = (i > 0 && ops[i-1].write) ? ops[i-1].wdata : $urandom;
      @(negedge hclk);
      if (i > 0) begin
        ops[i-1].rdata = hrdata;
        ops[i-1].irq = irq;
      end
      @(posedge hclk);
      if (i > 0)
        note_write(ops[i-1]);
      #DRIVE;
    end
    ahb_transfers += longint'(ops.size());
  endtask

  task automatic ahb_run(ref ahb_op_t ops[$]);
    ahb_lock.get(1);
    @(posedge hclk);
    #DRIVE;
    ahb_body(ops);
    ahb_lock.put(1);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(op_write(addr, data));
    ahb_run(ops);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(op_read(addr));
    ahb_run(ops);
    data = ops[0].rdata;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, value));
  endtask

  function automatic void expect_op(ahb_op_t op, logic [31:0] value, string what);
    if (op.rdata !== value)
      fail($sformatf("%s: read %h at %h, expected %h", what, op.rdata, op.addr, value));
  endfunction

  // reads IRQ_STATUS twice and checks irq against the second, which a
  // registered irq has caught up with when both reads agree
  task automatic read_irq_status(output logic [31:0] status);
    ahb_op_t ops[$];
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ahb_run(ops);
    status = ops[1].rdata;
    if (status[31:2] !== 30'h0)
      fail($sformatf("IRQ_STATUS %h has bits outside its fields", status));
    if (ops[0].rdata === ops[1].rdata && ops[1].irq !== |(status[1:0] & irq_enable_shadow))
      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", ops[1].irq, status, irq_enable_shadow));
  endtask

  task automatic wait_active();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[1] === 1'b1)
        return;
    end
    fail($sformatf("STATUS.ACTIVE not set 200 reads after CONFIG %h", config_shadow));
  endtask

  // polls until the counters show the expected values
  task automatic expect_counts(int blocks, int framing, string what);
    logic [31:0] blocks_read;
    logic [31:0] framing_read;
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_BLOCKS, blocks_read);
      ahb_read(ADDR_FRAMING, framing_read);
      if (blocks_read == 32'(blocks[15:0]) && framing_read == 32'(framing[15:0]))
        return;
    end
    fail($sformatf("%s: BLOCKS %0d FRAMING %0d, expected %0d and %0d", what, blocks_read, framing_read, blocks,
                   framing));
  endtask

  a_ahb_response: assert property (@(posedge hclk) disable iff (!checks_on) hreadyout && !hresp)
    else fail("hreadyout low or hresp high");

  a_irq_reset: assert property (@(posedge hclk) disable iff (!checks_on) !hresetn |-> !irq)
    else fail("irq high during hresetn");

  bit irq_quiet = 1'b0;            // no event is due

  always @(posedge hclk)
    if (checks_on && irq_quiet && irq !== 1'b0)
      fail("irq high while no event is due");

  always @(posedge hclk)
    if (checks_on && hresetn && irq !== 1'b0 && irq_enable_shadow == 0
        && $realtime - irq_enable_change_time > 2.5 * HCLK_PERIOD)
      fail("irq high with IRQ_ENABLE 0");

  always @(negedge hresetn) begin
    config_shadow = '0;
    irq_enable_shadow = '0;
    config_change_time = $realtime;
    irq_enable_change_time = $realtime;
  end

  // BLOCK SEQUENCING
  task automatic program_block(int b);
    ahb_op_t ops[$];
    logic [31:0] value;
    bit changed;
    value = block_config[b] | 32'(1 << CFG_ENABLE);
    changed = value != config_shadow;
    ops.push_back(op_write(ADDR_CONFIG, value));
    ops.push_back(op_idle());
    ops.push_back(op_read(ADDR_STATUS));
    ahb_run(ops);
    if (changed && ops[2].rdata[1] !== 1'b0)
      fail($sformatf("STATUS.ACTIVE still set just after CONFIG changed to %h", value));
    wait_active();
    cfg_ready[b] = 1'b1;
  endtask

  // programs each block after the previous block's first cell has been taken
  task automatic config_thread(int first_block, int last_block);
    for (int b = first_block; b <= last_block; b++) begin
      if (b > first_block)
        while (!first_taken[b-1])
          @(posedge hclk);
      program_block(b);
    end
  endtask

  // points the cell source and the decoder at a range of blocks
  task automatic aim_stream(int first_block, int last_block);
    cell_block = first_block;
    cell_next = (first_block == 0) ? 0 : block_start[first_block];
    cell_stop = block_start[last_block+1];
    aim_decoder(first_block, last_block);
    for (int b = first_block; b <= last_block; b++)
      first_taken[b] = 1'b0;
  endtask

  task automatic aim_decoder(int first_block, int last_block);
    prior_set = block_set_base[first_block];
    prior_next = set_start[prior_set];
    prior_set_stop = block_set_base[last_block+1];
    llr_block = first_block;
    llr_pass = 0;
    llr_beat = 0;
    llr_next = block_llr_base[first_block];
    llr_stop = block_llr_base[last_block+1];
  endtask

  task automatic start_stream(int first_block, int last_block, int last_programmed);
    aim_stream(first_block, last_block);
    fork
      config_thread(first_block, last_programmed);
    join_none
  endtask

  task automatic wait_beats(int line);
    wait (llr_next >= line);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_dmap);
  endtask

  // masked IRQ_STATUS bits stay clear until the given beat has been taken
  task automatic expect_no_event(int line, logic [1:0] mask, string what);
    logic [31:0] status;
    while (llr_next < line) begin
      read_irq_status(status);
      if ((status[1:0] & mask) !== 2'b00 && llr_next < line)
        fail($sformatf("IRQ_STATUS %h %s, before the next block completed", status, what));
      repeat (40) @(posedge hclk);
    end
  endtask

  // within 0.2 ns of an edge of clk_dmap
  function automatic bit near_clk_edge(realtime when);
    real half;
    real phase;
    half = clk_period / 2.0;
    phase = when - clk_rise_time;
    phase = phase - half * $floor(phase / half);
    return phase < 0.2 || phase > half - 0.2;
  endfunction

  function automatic int count_misplaced(int first_block, int last_block);
    int total = 0;
    for (int b = first_block; b <= last_block; b++)
      total += block_misplaced[b];
    return total;
  endfunction

  // RESETS
  task automatic assert_resets();
    #1.0;
    dmap_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge clk_dmap);
    repeat (2) @(posedge hclk);
    checks_on = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  task automatic release_dmap_rst_n();
    #7.3;
    dmap_rst_n = 1'b1;
  endtask

  task automatic release_hresetn(ref ahb_op_t ops[$]);
    ahb_lock.get(1);
    @(posedge hclk);
    #DRIVE;
    hresetn = 1'b1;
    ahb_body(ops);
    ahb_lock.put(1);
  endtask

  task automatic power_up();
    ahb_op_t ops[$];
    assert_resets();
    release_dmap_rst_n();
    release_hresetn(ops);
    wait_active();
  endtask

  // FIGURES AND VERDICT
  task automatic print_rates();
    for (int m = 0; m < 4; m++)
      if (cpp_seen[m])
        $display("FIGURE cycles_per_point_%s %0.2f", mod_name(m), cpp_max[m]);
  endtask

  task automatic require_rate(int modulation);
    if (!cpp_seen[modulation])
      fail($sformatf("no full-rate %s pass was measured", mod_name(modulation)));
  endtask

  task automatic finish_run();
    if (prior_set != prior_set_stop || sets_owed != 0)
      fail($sformatf("write set %0d next of %0d, with %0d owed at the end", prior_set, prior_set_stop, sets_owed));
    print_rates();
    $display("%s: %0d cells, %0d prior writes, %0d beats, %0d AHB transfers, largest turnaround %0d over %0d",
             test_name, cells_taken, writes_taken, beats_taken, ahb_transfers, turnaround_max, turnaround_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // WATCHDOG
  real timeout_us = 20000.0;

  initial begin
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = 20000.0;
    #(timeout_us * 1000.0);
    fail($sformatf("%s did not finish within %0.0f us", test_name, timeout_us));
    finish_run();
  end

  initial forever begin
    #10000.0;
    if (!watch_pause && llr_next < llr_stop && $realtime - last_progress > 200000.0) begin
      fail($sformatf("no transfer for 200 us with beat %0d of %0d still due", llr_next, llr_stop));
      finish_run();
    end
  end

  // TESTS
  task automatic run_blocks(string note);
    start_stream(0, block_count - 1, block_count - 1);
    wait_beats(llr_stop);
    expect_counts(block_count, count_misplaced(0, block_count - 1), note);
  endtask

  task automatic test_workload();
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    logic [31:0] status;
    full_rate = 1'b1;
    junk_inputs = 1'b0;
    power_up();
    run_blocks("after the load");
    load_start = first_beat_time;
    load_end = last_beat_time;
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[0] === 1'b0)
        break;
    end
    if (status !== 32'h2)
      fail($sformatf("STATUS %h after the last block, expected ACTIVE alone", status));
    #1000.0;
    idle_start = $realtime;
    watch_pause = 1'b1;
    #25000.0;
    idle_end = $realtime;
    expect_read(ADDR_STATUS, 32'h2, "STATUS after the idle window");
    expect_counts(block_count, 0, "after the idle window");
    require_rate(3);
    if (turnaround_count == 0)
      fail("no turnaround was measured");
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE turnaround_cycles %0d", turnaround_max);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  task automatic test_rate();
    full_rate = 1'b1;
    power_up();
    run_blocks("after the blocks");
    require_rate(2);
    require_rate(1);
    if (turnaround_count == 0)
      fail("no turnaround was measured");
  endtask

  task automatic test_stream(int cell_gaps, int prior_gaps, int ready, bit early);
    cell_gap_pct = cell_gaps;
    prior_gap_pct = prior_gaps;
    ready_mode = ready >= 100 ? READY_HIGH : READY_RANDOM;
    ready_pct = ready;
    prior_early = early;
    full_rate = cell_gaps == 0 && prior_gaps == 0 && ready >= 100;
    power_up();
    run_blocks("after the blocks");
  endtask

  // ENABLE is cleared while the first block streams in, which must not stop it
  task automatic test_long();
    longint taken_before;
    full_rate = 1'b1;
    power_up();
    aim_stream(0, block_count - 1);
    program_block(0);
    wait (cells_taken >= 1000);
    ahb_write(ADDR_CONFIG, block_config[0] & ~32'(1 << CFG_ENABLE));
    wait_active();
    taken_before = cells_taken;
    #2000.0;
    if (cells_taken - taken_before < 100)
      fail($sformatf("%0d cells of a started block taken in 2 us with ENABLE 0", cells_taken - taken_before));
    fork
      config_thread(1, block_count - 1);
    join_none
    wait_beats(llr_stop);
    expect_counts(block_count, count_misplaced(0, block_count - 1), "after the blocks");
  endtask

  // Single-pass blocks at full cell rate keep the ring full, so the first cell
  // of each block from the fourth on meets a full two-entry block queue.
  task automatic test_block_queue();
    full_rate = 1'b1;
    power_up();
    run_blocks("after the blocks");
    require_rate(3);
    for (int b = 1; b < block_count; b++)
      $display("block %0d: first cell taken %0d cycles after it was offered", b,
               first_taken_cycle[b] - first_offer_cycle[b]);
  endtask

  // two back-to-back blocks, idle, then a block whose first cell comes in
  // the first cycle after the idle time
  task automatic test_back_to_back();
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    power_up();
    cell_hold = block_count - 1;
    start_stream(0, block_count - 1, block_count - 1);
    wait_beats(block_llr_base[block_count-1]);
    if (!cfg_ready[block_count-1])
      fail("last block not programmed before the idle time");
    watch_pause = 1'b1;
    #10000.0;
    watch_pause = 1'b0;
    @(posedge clk_dmap);
    cell_hold = -1;
    wait (first_taken[block_count-1]);
    $display("first cell after the idle time taken %0d cycles after it was offered",
             first_taken_cycle[block_count-1] - first_offer_cycle[block_count-1]);
    wait_beats(llr_stop);
    expect_counts(block_count, count_misplaced(0, block_count - 1), "after the blocks");
  endtask

  // Block 0 completes and block 1 is reset in its second pass with a beat
  // waiting. Block 2 follows with no CONFIG write. Block 3 is reset while its
  // cells stream in, and the source goes on with the rest of it, without
  // cell_first, ahead of block 4. After blocks 4 and 5 a pulse shorter than an
  // hclk period comes before block 6.
  task automatic test_dmap_reset();
    ahb_op_t ops[$];
    logic [31:0] status;
    int discarded;
    longint release_cycle;
    longint fall_cycle;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    cell_gap_pct = 10;
    power_up();
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    cell_hold = 2;
    start_stream(0, block_count - 1, 2);
    wait_beats(block_llr_base[1]);
    expect_counts(1, count_misplaced(0, 0), "after block 0");
    ahb_write(ADDR_IRQ_STATUS, 32'h3);

    // beat 1000 of pass 2 held by llr_ready low
    wait_beats(block_llr_base[1] + block_points[1] + 1000);
    ready_mode = READY_LOW;
    wait_cycles(2);
    while (!llr_valid)
      @(posedge clk_dmap);
    wait_cycles(3);
    #3.1;
    dmap_rst_n = 1'b0;
    #0.5;
    if ({cell_ready, prior_ready, llr_valid} !== 3'b000)
      fail("cell_ready, prior_ready or llr_valid high just after dmap_rst_n fell");

    // scoreboard aimed at block 2, which is offered from the first cycle after the reset
    aim_stream(2, block_count - 1);
    blocks_done = 0;
    misplaced_taken = 0;
    ta_armed = 1'b0;
    ready_mode = READY_RANDOM;
    cell_gap_pct = 0;
    cell_hold = 3;

    repeat (12) @(posedge hclk);
    ops.push_back(op_read(ADDR_STATUS));
    ops.push_back(op_read(ADDR_BLOCKS));
    ops.push_back(op_read(ADDR_FRAMING));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ahb_run(ops);
    expect_op(ops[0], 32'h0, "STATUS during dmap_rst_n");
    expect_op(ops[1], 32'h0, "BLOCKS during dmap_rst_n");
    expect_op(ops[2], 32'h0, "FRAMING during dmap_rst_n");
    expect_op(ops[3], block_config[2] | 32'h1, "CONFIG during dmap_rst_n");
    expect_op(ops[4], 32'h0, "IRQ_STATUS during dmap_rst_n");
    if (irq !== 1'b0)
      fail("irq high during dmap_rst_n");

    repeat (20) @(posedge clk_dmap);
    #2.9;
    dmap_rst_n = 1'b1;
    release_cycle = cycle;
    @(posedge clk_dmap);
    @(negedge clk_dmap);
    #0.1;
    if (!cell_valid || !cell_first)
      fail("bench: block 2 not offered in the first cycle after the reset");
    cell_gap_pct = 10;
    ahb_read(ADDR_CONFIG, status);
    if (status !== (block_config[2] | 32'h1))
      fail($sformatf("CONFIG %h after dmap_rst_n, expected %h", status, block_config[2] | 32'h1));

    // CONFIG of the later blocks only once block 2 has taken its own
    wait (first_taken[2]);
    $display("first cell of block 2 taken %0d cycles after dmap_rst_n rose", first_taken_cycle[2] - release_cycle);
    fork
      config_thread(3, block_count - 1);
    join_none
    expect_no_event(block_llr_base[3], 2'b01, "after dmap_rst_n");
    expect_counts(1, count_misplaced(2, 2), "after the block that followed dmap_rst_n");
    read_irq_status(status);
    if (status !== 32'h3)
      fail($sformatf("IRQ_STATUS %h after the block that followed dmap_rst_n, expected both events", status));
    ahb_write(ADDR_IRQ_STATUS, 32'h3);

    // reset while block 3 streams in, with its first pass under way
    cell_hold = 5;
    wait (cfg_ready[4] && cell_next >= block_start[3] + 1500 && llr_next > block_llr_base[3]);
    wait_cycles(1);
    #1.3;
    dmap_rst_n = 1'b0;
    #0.5;
    if ({cell_ready, prior_ready, llr_valid} !== 3'b000)
      fail("cell_ready, prior_ready or llr_valid high just after dmap_rst_n fell during cell input");
    discarded = block_start[3] + block_points[3] - cell_next;
    $display("dmap_rst_n at cell %0d of block 3 and beat %0d of its first pass, %0d cells left", cell_next
             - block_start[3], llr_beat, discarded);
    aim_decoder(4, block_count - 1);
    blocks_done = 0;
    misplaced_taken = 0;
    ta_armed = 1'b0;
    wait_cycles(15);
    #4.4;
    dmap_rst_n = 1'b1;

    // the rest of block 3 is discarded and block 4 runs as if alone
    expect_no_event(block_llr_base[5], 2'b11, "after dmap_rst_n during cell input");
    expect_counts(1, count_misplaced(4, 4), "after the block that followed the discarded cells");
    read_irq_status(status);
    if (status[0] !== 1'b1)
      fail("no BLOCK_DONE for the block after the discarded cells");
    cell_hold = 6;
    wait_beats(block_llr_base[6]);
    expect_counts(2, count_misplaced(4, 5), "before the short dmap_rst_n pulse");
    wait (cfg_ready[6]);
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    read_irq_status(status);
    if (status !== 32'h0)
      fail($sformatf("bench: IRQ_STATUS %h not clear before the short pulse", status));

    // 6 ns pulse on neither clock's edge
    do begin
      @(posedge hclk);
      #2.5;
    end while (near_clk_edge($realtime) || near_clk_edge($realtime + 6.0));
    dmap_rst_n = 1'b0;
    fall_cycle = cycle;
    #0.5;
    if ({cell_ready, prior_ready, llr_valid} !== 3'b000)
      fail("cell_ready, prior_ready or llr_valid high during a short dmap_rst_n pulse");
    #5.5;
    dmap_rst_n = 1'b1;
    blocks_done = 0;
    misplaced_taken = 0;
    $display("short dmap_rst_n pulse from %0.3f to %0.3f ns, over %0d rising edges of clk_dmap", $realtime - 6.0,
             $realtime, cycle - fall_cycle);

    // counts cleared without an event, then block 6
    expect_counts(0, 0, "after a short dmap_rst_n pulse");
    wait_active();
    repeat (30) begin
      read_irq_status(status);
      if (status !== 32'h0)
        fail($sformatf("IRQ_STATUS %h after a short dmap_rst_n pulse", status));
    end
    cell_hold = -1;
    wait_beats(llr_stop);
    expect_counts(1, count_misplaced(6, 6), "after the block that followed the short pulse");
    read_irq_status(status);
    if (status[0] !== 1'b1)
      fail("no BLOCK_DONE for the block after the short pulse");
  endtask

  // Blocks 0 and 1 complete, hresetn falls during block 2 just after CONFIG
  // was written, and block 3 waits for ENABLE
  task automatic test_hresetn();
    ahb_op_t ops[$];
    logic [31:0] status;
    logic [31:0] value;
    int hold;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    prior_gap_pct = 20;
    power_up();
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    cell_hold = 3;
    start_stream(0, 3, 2);
    wait_beats(block_llr_base[2]);
    expect_counts(2, count_misplaced(0, 1), "after blocks 0 and 1");
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    wait_beats(block_llr_base[2] + 500);

    // reset during the handshake of a CONFIG write, with BLOCKS at 2
    value = block_config[3] | 32'h1;
    ahb_write(ADDR_CONFIG, value);
    hold = 1 + $urandom % 4;
    repeat (hold) @(posedge hclk);
    #7.7;
    hresetn = 1'b0;
    irq_quiet = 1'b1;
    #0.5;
    if (irq !== 1'b0)
      fail("irq high just after hresetn fell");
    repeat (5) @(posedge hclk);

    // a write and read back in the first cycle after the release
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'h3));
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ops.push_back(op_read(ADDR_ID));
    release_hresetn(ops);
    expect_op(ops[1], 32'h3, "IRQ_ENABLE written in the first cycle after hresetn");
    expect_op(ops[2], 32'h0, "CONFIG after hresetn");
    expect_op(ops[3], 32'h0, "IRQ_STATUS after hresetn");
    expect_op(ops[4], ID_VALUE, "ID after hresetn");
    wait_active();

    // block 2 runs on, the counts return and no event appears
    expect_counts(2, count_misplaced(0, 1), "after hresetn");

    // block 3 offered against the reset value of ENABLE
    cfg_ready[3] = 1'b1;
    cell_hold = -1;
    repeat (150) begin
      read_irq_status(status);
      if (status !== 32'h0)
        fail($sformatf("IRQ_STATUS %h after hresetn with no event", status));
    end
    if (first_taken[3])
      fail("block 3 started with ENABLE 0 after hresetn");
    if (llr_next >= block_llr_base[3])
      fail("bench: block 2 ended before the event checks");
    irq_quiet = 1'b0;

    // block 2 completes with its own configuration, then block 3 is enabled
    wait_beats(block_llr_base[3]);
    expect_counts(3, count_misplaced(0, 2), "after block 2");
    read_irq_status(status);
    if (status !== 32'h1)
      fail($sformatf("IRQ_STATUS %h after block 2, expected BLOCK_DONE", status));
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    program_block(3);
    wait_beats(llr_stop);
    expect_counts(4, count_misplaced(0, 3), "after block 3");
    read_irq_status(status);
    if (status[0] !== 1'b1)
      fail("no BLOCK_DONE after block 3");
  endtask

  // Blocks 0 and 1 run three passes. CONFIG for block 2, with one pass, is
  // written once block 1 has started behind the later passes of block 0.
  // hresetn then falls during block 3, and block 4 is enabled with PASSES at
  // its reset value.
  task automatic test_passes();
    ahb_op_t ops[$];
    prior_early = 1'b1;
    prior_gap_pct = 10;
    power_up();
    cell_hold = 1;
    start_stream(0, block_count - 1, 1);

    // one pass from block 2 on, while blocks 0 and 1 keep three
    wait (llr_block == 0 && llr_pass == 1 && llr_beat >= 100);
    cell_hold = -1;
    wait (first_taken[1]);
    program_block(2);
    if (llr_block != 0 || llr_pass == 0)
      fail("bench: block 0 left its later passes before CONFIG changed");
    $display("CONFIG with one pass active in pass %0d of block 0, %0d cycles after the first cell of block 1",
             llr_pass + 1, cycle - first_taken_cycle[1]);
    wait (first_taken[2]);
    program_block(3);
    wait_beats(block_llr_base[3]);
    if (prior_set != block_set_base[3] || sets_owed != 0)
      fail($sformatf("write set %0d next and %0d owed after block 2, expected set %0d and none owed", prior_set,
                     sets_owed, block_set_base[3]));

    // hresetn while block 3 is in its first pass
    wait_beats(block_llr_base[3] + 300);
    @(posedge hclk);
    #DRIVE;
    hresetn = 1'b0;
    $display("hresetn at beat %0d of block 3 pass %0d, with %0d write sets owed", llr_beat, llr_pass + 1,
             sets_owed);
    repeat (4) @(posedge hclk);
    release_hresetn(ops);
    expect_read(ADDR_CONFIG, 32'h0, "CONFIG after hresetn");
    program_block(4);
    wait_beats(llr_stop);
    expect_counts(block_count, 0, "after the blocks");
  endtask

  task automatic test_registers();
    ahb_op_t ops[$];
    logic [31:0] status;
    logic [31:0] blocks_before;
    logic [31:0] framing_before;
    logic [31:0] blocks_after;
    logic [31:0] framing_after;
    logic [1:0] enable;
    int seen_block_event;
    int seen_framing_event;
    int last_blocks;

    // reset values, read from the first cycle after hresetn, while the dmap
    // domain is still in reset
    assert_resets();
    ops.push_back(op_read(ADDR_ID));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_read(ADDR_STATUS));
    ops.push_back(op_read(ADDR_BLOCKS));
    ops.push_back(op_read(ADDR_FRAMING));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ops.push_back(op_read(12'h01C));
    ops.push_back(op_read(12'hFFC));
    release_hresetn(ops);
    expect_op(ops[0], ID_VALUE, "ID reset value");
    for (int i = 1; i < ops.size(); i++)
      expect_op(ops[i], 32'h0, "reset value");
    repeat (5) @(posedge hclk);
    release_dmap_rst_n();
    wait_active();

    // read-write fields
    ops.delete();
    ops.push_back(op_write(ADDR_CONFIG, 32'hFFFF_FFFE));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0055));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_002A, 3'd2, TRANS_SEQ));
    ops.push_back(op_read(ADDR_CONFIG, 3'd2, TRANS_SEQ));
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF));
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'h0000_0002));
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'h0000_0000));
    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0000));
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ops.push_back(op_read(ADDR_CONFIG));
    ahb_run(ops);
    expect_op(ops[1], 32'h7E, "CONFIG after writing FFFFFFFE");
    expect_op(ops[3], 32'h55, "CONFIG after writing 55");
    expect_op(ops[5], 32'h2A, "CONFIG after writing 2A");
    expect_op(ops[7], 32'h3, "IRQ_ENABLE after writing FFFFFFFF");
    expect_op(ops[9], 32'h2, "IRQ_ENABLE after writing 2");
    expect_op(ops[12], 32'h0, "IRQ_ENABLE after writing 0");
    expect_op(ops[13], 32'h0, "CONFIG after writing 0");

    // read-only registers, unmapped addresses and ignored transfers
    wait_active();
    ops.delete();
    ops.push_back(op_write(ADDR_ID, 32'h0));
    ops.push_back(op_write(ADDR_STATUS, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_BLOCKS, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_FRAMING, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'h01C, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'h020, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'h404, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'h804, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'h818, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'hFFC, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_CONFIG, 32'h7F, 3'd2, TRANS_NONSEQ, 1'b0));
    ops.push_back(op_write(ADDR_CONFIG, 32'h7F, 3'd2, TRANS_IDLE));
    ops.push_back(op_write(ADDR_CONFIG, 32'h7F, 3'd2, TRANS_BUSY));
    ops.push_back(op_write(ADDR_CONFIG, 32'hFF, 3'd0));
    ops.push_back(op_write(12'h005, 32'hFFFF_FFFF, 3'd0));
    ops.push_back(op_write(ADDR_CONFIG, 32'hFFFF, 3'd1));
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'hFF, 3'd0));
    ops.push_back(op_write(12'h01A, 32'hFFFF_FFFF, 3'd1));
    ops.push_back(op_read(ADDR_ID));
    ops.push_back(op_read(ADDR_STATUS));
    ops.push_back(op_read(ADDR_BLOCKS));
    ops.push_back(op_read(ADDR_FRAMING));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ops.push_back(op_read(12'h01C));
    ops.push_back(op_read(12'h020));
    ops.push_back(op_read(12'h404));
    ops.push_back(op_read(12'h804));
    ops.push_back(op_read(12'h818));
    ops.push_back(op_read(12'hFFC));
    ops.push_back(op_read(12'h001, 3'd0));
    ops.push_back(op_read(12'h002, 3'd1));
    ops.push_back(op_read(12'h003, 3'd0));
    ahb_run(ops);
    expect_op(ops[19], ID_VALUE, "ID after a write");
    expect_op(ops[20], 32'h2, "STATUS after a write");
    expect_op(ops[21], 32'h0, "BLOCKS after a write");
    expect_op(ops[22], 32'h0, "FRAMING after a write");
    expect_op(ops[23], 32'h0, "IRQ_STATUS after writing ones with no event");
    expect_op(ops[24], 32'h0, "CONFIG after ignored writes");
    expect_op(ops[25], 32'h0, "IRQ_ENABLE after ignored writes");
    for (int i = 26; i <= 31; i++)
      expect_op(ops[i], 32'h0, "unmapped address");
    for (int i = 32; i <= 34; i++)
      expect_op(ops[i], ID_VALUE, "ID by a byte or halfword read");

    // an address phase stretched by hready low, behind another slave's transfer
    ops.delete();
    ops.push_back(op_write(12'h010, 32'h1, 3'd2, TRANS_NONSEQ, 1'b0));
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'h1));
    ops[1].stall = 2;
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'h0));
    ops.push_back(op_read(ADDR_IRQ_ENABLE));
    ahb_run(ops);
    expect_op(ops[2], 32'h1, "IRQ_ENABLE written across hready low");
    expect_op(ops[4], 32'h0, "IRQ_ENABLE written back to back");

    // events against write-one-to-clear, on live traffic
    cell_gap_pct = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 60;
    cell_hold = block_count - 1;
    start_stream(0, block_count - 1, block_count - 1);
    seen_block_event = 0;
    seen_framing_event = 0;
    last_blocks = 0;
    while (last_blocks < block_count - 1) begin
      ops.delete();
      enable = 2'($urandom);
      ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'(enable)));
      ops.push_back(op_write(ADDR_IRQ_STATUS, 32'h3));
      ops.push_back(op_read(ADDR_BLOCKS));
      ops.push_back(op_read(ADDR_FRAMING));
      ahb_run(ops);
      blocks_before = ops[2].rdata;
      framing_before = ops[3].rdata;
      // Near the end of a block the window after the clear is stretched over its completion, so the
      // loop is certain to see one block event whatever the lane count does to the timing.
      if (blocks_done < block_count - 1 && llr_block == blocks_done && llr_pass == block_passes[llr_block] - 1
          && llr_beat + 40 >= block_points[llr_block]) begin
        wait (blocks_done > int'(blocks_before));
        repeat (100) @(posedge hclk);
      end else begin
        repeat ($urandom % 60) @(posedge hclk);
      end
      ops.delete();
      ops.push_back(op_read(ADDR_BLOCKS));
      ops.push_back(op_read(ADDR_FRAMING));
      ahb_run(ops);
      blocks_after = ops[0].rdata;
      framing_after = ops[1].rdata;
      read_irq_status(status);
      if (blocks_after !== blocks_before && status[0] !== 1'b1)
        fail($sformatf("BLOCKS went from %0d to %0d after a clear, but BLOCK_DONE is 0", blocks_before,
                       blocks_after));
      if (framing_after !== framing_before && status[1] !== 1'b1)
        fail($sformatf("FRAMING went from %0d to %0d after a clear, but the FRAMING bit is 0", framing_before,
                       framing_after));
      if (int'(blocks_after) < last_blocks || int'(blocks_after) > blocks_done)
        fail($sformatf("BLOCKS %0d with %0d blocks seen complete, %0d read before", blocks_after, blocks_done,
                       last_blocks));
      if (int'(framing_after) > misplaced_taken)
        fail($sformatf("FRAMING %0d with %0d misplaced cell_first taken", framing_after, misplaced_taken));
      last_blocks = int'(blocks_after);
      seen_block_event += int'(blocks_after != blocks_before);
      seen_framing_event += int'(framing_after != framing_before);
      if (llr_block == 0 && llr_beat > 200 && llr_beat < block_points[0] - 200) begin
        ahb_read(ADDR_STATUS, status);
        if (status !== 32'h3)
          fail($sformatf("STATUS %h in the middle of a block, expected BUSY and ACTIVE", status));
      end
    end
    if (seen_block_event == 0)
      fail("bench: the polling loop saw no block complete");
    $display("polling saw %0d block and %0d framing count changes", seen_block_event, seen_framing_event);
    expect_counts(block_count - 1, count_misplaced(0, block_count - 2), "before the last block");

    // the last block sets both bits with nobody clearing them
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    cell_hold = -1;
    wait_beats(llr_stop);
    expect_counts(block_count, count_misplaced(0, block_count - 1), "after the last block");
    read_irq_status(status);
    if (status !== 32'h3)
      fail($sformatf("IRQ_STATUS %h after the last block, expected both events", status));
    for (int e = 0; e < 4; e++) begin
      ahb_write(ADDR_IRQ_ENABLE, 32'(e));
      read_irq_status(status);
    end

    // write-one-to-clear, one bit at a time
    ops.delete();
    ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'h3));
    ops.push_back(op_write(ADDR_IRQ_STATUS, 32'h0));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ops.push_back(op_write(ADDR_IRQ_STATUS, 32'h2));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ops.push_back(op_write(ADDR_IRQ_STATUS, 32'h1, 3'd0));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ops.push_back(op_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFD));
    ops.push_back(op_read(ADDR_IRQ_STATUS));
    ahb_run(ops);
    expect_op(ops[2], 32'h3, "IRQ_STATUS after writing 0");
    expect_op(ops[4], 32'h1, "IRQ_STATUS after clearing FRAMING");
    expect_op(ops[6], 32'h1, "IRQ_STATUS after a byte write");
    expect_op(ops[8], 32'h0, "IRQ_STATUS after clearing BLOCK_DONE");
    if (ops[4].irq !== 1'b1)
      fail("irq low with BLOCK_DONE set and enabled");
    read_irq_status(status);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after the traffic");
  endtask

  // MAIN
  initial begin
    int seed;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      cfg_ready[b] = 1'b0;
      first_taken[b] = 1'b0;
      first_taken_cycle[b] = 0;
      first_offer_cycle[b] = 0;
    end
    for (int m = 0; m < 4; m++) begin
      cpp_max[m] = 0.0;
      cpp_seen[m] = 1'b0;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    load_case();
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "stress": test_stream(40, 40, 45, 1'b1);
      "unrotated": test_stream(25, 25, 65, 1'b1);
      "ring": test_stream(10, 10, 75, 1'b0);
      "long": test_long();
      "back_to_back": test_back_to_back();
      "block_queue": test_block_queue();
      "dmap_reset": test_dmap_reset();
      "hresetn": test_hresetn();
      "passes": test_passes();
      "registers": test_registers();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
