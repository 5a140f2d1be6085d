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
  localparam logic [31:0] CONFIG_MASK = 32'h1FF;
  localparam int LLR_WIDTH_FIELD = 7;            // CONFIG[8:7]
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h024;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h028;
  localparam logic [31:0] MBIST_CTRL_MASK = 32'h7E;  // INJECT, INJECT_ARRAY, INJECT_TARGET, IRQ_EN
  localparam int MAX_MBIST = 8;
  localparam int MBIST_CROSSING_LIMIT = 400;       // clk_dmap cycles from the start write to edge S + 1
  localparam int MBIST_STATUS_POLL = 200;          // hclk cycles between status reads of a running test
  localparam int MBIST_EARLIER_READ = 1000;        // clk_dmap cycles into a test, past the engine's clear at A + 512
  localparam int MBIST_START_READS = 64;           // MBIST_STATUS reads in the cycles after a start write
  localparam int MBIST_RELEASE_PAIRS = 40;         // STATUS and MBIST_STATUS read in turn after a dmap reset
  localparam int MBIST_ACTIVE_LAG = 4;             // pairs from ACTIVE to RUNNING, the synchronizer's delay and margin
  localparam int MBIST_HRESETN_READS = 12;         // MBIST_STATUS reads in the hclk cycles after a release of hresetn
  localparam int MBIST_STATUS_EDGES = 3;           // hclk edges from a change to MBIST_STATUS showing it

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
  logic [1:0] block_width [MAX_BLOCKS];  // LLR_WIDTH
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

  // largest LLR magnitude at each LLR_WIDTH, 2^(W-1) - 1 for W = 8 - LLR_WIDTH
  function automatic int llr_limit(logic [1:0] llr_width);
    return (1 << (7 - int'(llr_width))) - 1;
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
      block_width[b] = config_word[LLR_WIDTH_FIELD +: 2];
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

  // SELF-TEST STATE
  logic [63:0] mbist_mem [0:MAX_MBIST];
  int mbist_count = 0;
  int mbist_operations = 0;
  int mbist_run_cycles = 0;
  int mbist_accept = 0;
  int mbist_ready_after = 0;
  logic [15:0] mbist_control [MAX_MBIST];
  logic [31:0] mbist_result [MAX_MBIST];
  logic [31:0] mbist_ctrl_shadow = '0;
  logic [31:0] mbist_rest = '0;                    // MBIST_STATUS expected while no test runs
  int mbist_runs = 0;
  int mbist_timed_runs = 0;
  int mbist_refusals = 0;
  bit mbist_phase_done = 1'b0;

  // cell_ready watch around a start
  bit mbist_armed = 1'b0;
  longint mbist_fall = -1;                         // first edge that samples cell_ready low
  realtime mbist_fall_time = -1.0;                 // its time
  longint mbist_rise = -1;                         // first edge after it that samples cell_ready high
  int mbist_busy_outputs = 0;
  int mbist_offered = 0;                           // cycles of the test with cell_valid high
  longint mbist_accept_edge = -1;                  // edge A of the last test seen to start
  int mbist_current = -1;                          // its line in mbist.hex
  realtime hclk_rise_time = 0.0;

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
  longint width_beats [4];
  longint width_high [4];          // LLRs at +S
  longint width_low [4];           // LLRs at -S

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
    check_llr_range();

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

  // Every used byte holds a value within the block's own limit, so a beat at the
  // wrong width fails here as well as against the case.
  task automatic check_llr_range();
    logic [1:0] llr_width;
    int limit;
    int value;
    llr_width = block_width[llr_block];
    limit = llr_limit(llr_width);
    width_beats[llr_width]++;
    for (int k = 0; k < block_bits[llr_block]; k++) begin
      value = int'($signed(llr_data[8*k +: 8]));
      if (value > limit || value < -limit)
        fail($sformatf("block %0d pass %0d point %0d: LLR %0d in byte %0d outside +-%0d", llr_block, llr_pass + 1,
                       llr_beat, value, k, limit));
      width_high[llr_width] += longint'(value == limit);
      width_low[llr_width] += longint'(value == -limit);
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
  localparam int CROSSING_TAKE = 5;
  localparam int CROSSING_READY = 6;
  localparam real CROSSING_MARGIN = 0.5;           // ns between a step's start and the next clock's edge
  localparam real RELEASE_DELAY = 1.0;             // ns from an edge of clk_dmap to a placed release
  localparam int RELEASE_SEARCH = 200;             // clk_dmap edges searched for a placed release

  realtime dmap_fall_time = 0.0;
  realtime crossing_release_time = 0.0;
  int dmap_releases = 0;
  int crossings_ended = 0;         // releases whose crossing check has ended
  bit crossing_open = 1'b0;        // cell_ready must be low
  longint crossing_release_cycle = 0;
  string crossing_awaits = "";
  bit mbist_start_crossing = 1'b0; // a self-test start crosses with CONFIG
  realtime placed_take_time = -1.0;  // predicted edge S of a placed release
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
      fail($sformatf("cell_ready high at clk_dmap edge %0d after the release of dmap_rst_n at %0.3f ns, before %s",
                     cycle - crossing_release_cycle, crossing_release_time, crossing_awaits));

  // A later reset ends this check at its next edge, and the release of that
  // reset starts a new one. A self-test start that crosses with CONFIG arrives
  // at the edge that takes the value (S), so cell_ready stays low through the
  // test and rises at S + mbist_accept + mbist_run_cycles + mbist_ready_after.
  task automatic follow_crossing(int release_number);
    logic [31:0] crossed;
    bit with_start;
    int edges;
    int take_edge;
    int ready_edge;
    crossed = '0;
    with_start = mbist_start_crossing;
    take_edge = -1;
    ready_edge = -1;
    crossing_release_cycle = cycle;
    crossing_release_time = $realtime;
    crossing_awaits = "CONFIG crossed";
    crossing_open = 1'b1;
    foreach (CROSSING[step]) begin
      edges = int'(CROSSING[step].edges);
      if (step == CROSSING_READY && with_start)
        edges = mbist_accept + mbist_run_cycles + mbist_ready_after;
      for (int count = 1; count <= edges; count++) begin
        if (CROSSING[step].on_hclk)
          @(posedge hclk);
        else
          @(posedge clk_dmap);
        if (release_number != dmap_releases || !dmap_rst_n)
          return;
        if (step == CROSSING_LOAD && count == edges)
          crossed = config_at_hclk;
      end
      if (step == CROSSING_TAKE) begin
        // cycle counts this edge only at its nonblocking update
        take_edge = int'(cycle - crossing_release_cycle) + 1;
        if (placed_take_time >= 0.0 && ($realtime - placed_take_time > 0.1 || placed_take_time - $realtime > 0.1))
          fail($sformatf("bench: value taken at %0.3f ns after the release at %0.3f ns, placed for %0.3f ns",
                         $realtime, crossing_release_time, placed_take_time));
        placed_take_time = -1.0;
        if (with_start) begin
          ready_edge = take_edge + mbist_accept + mbist_run_cycles + mbist_ready_after;
          crossing_awaits = $sformatf("the self-test that crossed with CONFIG at edge %0d ended at edge %0d",
                                      take_edge, ready_edge);
        end
      end
    end
    crossing_open = 1'b0;

    // value launched by the last edge
    @(negedge clk_dmap);
    if (release_number != dmap_releases || !dmap_rst_n)
      return;
    if (crossed[CFG_ENABLE] && cell_ready !== 1'b1)
      fail($sformatf("cell_ready low after %s (CONFIG %h), %0d clk_dmap edges after dmap_rst_n rose", crossing_awaits,
                     crossed, cycle - crossing_release_cycle));
    if (with_start)
      $display("CONFIG %h and a start taken at clk_dmap edge %0d after the release at %0.3f ns, cell_ready at %0d",
               crossed, take_edge, crossing_release_time, ready_edge);
    else
      $display("CONFIG %h crossed at clk_dmap edge %0d after the release of dmap_rst_n at %0.3f ns", crossed,
               cycle - crossing_release_cycle, crossing_release_time);
    crossings_ended = release_number;
  endtask

  // Edge S of the crossing for a release at the given time and a synchronizer
  // of the given depth, on clocks extrapolated from one rising edge of each.
  // Every step is taken to start step_delay later than its clock edge, so a
  // positive delay gives the latest edge S that the steps' ordering allows.
  // clear is 0 where a step starts within the margin of the edge that begins
  // it, since the simulator may then order the two edges either way.
  function automatic realtime predict_take(realtime release_time, int sync_edges, real step_delay, realtime clk_edge,
                                           real clk_step, realtime hclk_edge, output bit clear);
    realtime now;
    realtime origin;
    real period;
    real count;
    int edges;
    now = release_time;
    clear = 1'b1;
    for (int step = 0; step <= CROSSING_TAKE; step++) begin
      edges = step == 0 ? sync_edges : int'(CROSSING[step].edges);
      period = CROSSING[step].on_hclk ? HCLK_PERIOD : clk_step;
      if (step > 0 && CROSSING[step].on_hclk == CROSSING[step-1].on_hclk) begin
        now = now + real'(edges) * period;
      end else begin
        origin = CROSSING[step].on_hclk ? hclk_edge : clk_edge;
        count = $floor((now + step_delay - origin) / period);
        if (now - (origin + count * period) < CROSSING_MARGIN
            || origin + (count + 1.0) * period - now < CROSSING_MARGIN)
          clear = 1'b0;
        now = origin + (count + real'(edges)) * period;
      end
    end
    return now;
  endfunction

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
    realtime data_start;           // rising edge of hclk that begins the data phase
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
    op.data_start = 0.0;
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
    if (op.addr[11:2] == ADDR_CONFIG[11:2] && config_shadow != (op.wdata & CONFIG_MASK)) begin
      config_shadow = op.wdata & CONFIG_MASK;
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
        ops[i-1].data_start = hclk_rise_time;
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
    for (int w = 0; w < 4; w++)
      if (width_beats[w] > 0)
        $display("LLR_WIDTH %0d: %0d beats, %0d LLRs at +%0d, %0d at -%0d", w, width_beats[w], width_high[w],
                 llr_limit(2'(w)), width_low[w], llr_limit(2'(w)));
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
    load_mbist();

    // keyless rewrite one idle cycle behind the start
    mbist_timed(0, "test after the blocks", 32'h0000_FF06, 1);
    require_mbist(1, 1);
  endtask

  task automatic test_stream(int cell_gaps, int prior_gaps, int ready, bit early);
    cell_gap_pct = cell_gaps;
    prior_gap_pct = prior_gaps;
    ready_mode = ready >= 100 ? READY_HIGH : READY_RANDOM;
    ready_pct = ready;
    prior_early = early;
    full_rate = cell_gaps == 0 && prior_gaps == 0 && ready >= 100;
    power_up();
    load_mbist();
    if (test_name != "stress")
      cell_hold = 0;
    fork
      mbist_stream_phase();
    join_none
    run_blocks("after the blocks");
    wait (mbist_phase_done);
    if (test_name == "stress") begin
      mbist_timed(0, "test after the refused starts");
      require_mbist(1, 1, 2);
    end else begin
      require_mbist(1, 1);
    end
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
    load_mbist();
    program_block(0);
    mbist_timed(0, "no-fault test before the blocks");
    run_blocks("after the blocks");
    require_rate(3);
    for (int b = 1; b < block_count; b++)
      $display("block %0d: first cell taken %0d cycles after it was offered", b,
               first_taken_cycle[b] - first_offer_cycle[b]);
    require_mbist(1, 1);
  endtask

  // two back-to-back blocks, idle, then a block whose first cell comes in
  // the first cycle after the idle time
  task automatic test_back_to_back();
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    power_up();
    load_mbist();
    program_block(0);

    // INJECT cleared in the next transfer, without the key
    mbist_timed(0, "test before the blocks", 32'h0000_FF00, 0);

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
    require_mbist(1, 1);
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
    load_mbist();
    program_block(0);
    mbist_reset_stop(0);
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
    require_mbist(2, 0);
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
    load_mbist();
    mbist_hresetn(0, 3);
    hresetn_after_outcome(mbist_rest, 2, "result read before hresetn");

    // hresetn in the last cycles of a test
    if (mbist_injected(mbist_control[0]) !== mbist_result[0])
      fail($sformatf("bench: MBIST_CTRL %h gives %h, the case lists %h", mbist_control[0],
                     mbist_injected(mbist_control[0]), mbist_result[0]));
    mbist_hresetn_end(16'hA503, 5, 2, 1'b0, "test ending five cycles after hresetn fell");
    mbist_hresetn_end(16'hA50B, 1, 3, 1'b1, "test ending one cycle after hresetn fell, after a refused start");
    mbist_hresetn_end(16'hA537, 8, 1, 1'b0, "test ending eight cycles after hresetn fell");
    hresetn_after_outcome(mbist_rest, 1, "result read before a second hresetn");

    // starts in flight when hresetn falls
    mbist_start_in_hresetn(16'hA513, "start taken before hresetn and accepted after the release");
    mbist_refused_in_hresetn(16'hA52F, "start taken before hresetn and refused after the release");
    require_mbist(6, 1, 2);
  endtask

  // Blocks 0 and 1 run three passes. CONFIG for block 2, with one pass, is
  // written once block 1 has started behind the later passes of block 0.
  // hresetn then falls during block 3, and block 4 is enabled with PASSES at
  // its reset value.
  task automatic test_passes();
    ahb_op_t ops[$];
    int running_reads;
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

    // hresetn while block 3 is in its first pass, after a start that the
    // block refused
    load_mbist();
    wait_beats(block_llr_base[3] + 100);
    mbist_refused(32'(mbist_control[0]), cell_ready === 1'b1, "start during block 3");
    wait_beats(block_llr_base[3] + 300);
    @(posedge hclk);
    #DRIVE;
    hresetn = 1'b0;
    $display("hresetn at beat %0d of block 3 pass %0d, with %0d write sets owed", llr_beat, llr_pass + 1,
             sets_owed);
    repeat (4) @(posedge hclk);
    repeat (MBIST_HRESETN_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    release_hresetn(ops);
    check_release_reads(ops, hresetn_release_time, 0.0, 32'h0, "REFUSED read before hresetn, no test since dmap_rst_n",
                        running_reads);
    expect_read(ADDR_CONFIG, 32'h0, "CONFIG after hresetn");
    program_block(4);
    expect_mbist(32'h0, "after hresetn, REFUSED read before it");
    wait_beats(llr_stop);
    expect_counts(block_count, 0, "after the blocks");

    // keyless rewrite in the next transfer
    mbist_timed(0, "test after the blocks", 32'h0000_FF06, 0);
    require_mbist(1, 1, 1);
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
    int last_framing_block = 1;      // the width blocks follow
    int mbist_op;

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
    ops.push_back(op_read(ADDR_MBIST_CTRL));
    ops.push_back(op_read(ADDR_MBIST_STATUS));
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
    expect_op(ops[1], 32'h1FE, "CONFIG after writing FFFFFFFE");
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
    ops.push_back(op_write(ADDR_CONFIG, 32'h1FF, 3'd2, TRANS_NONSEQ, 1'b0));
    ops.push_back(op_write(ADDR_CONFIG, 32'h1FF, 3'd2, TRANS_IDLE));
    ops.push_back(op_write(ADDR_CONFIG, 32'h1FF, 3'd2, TRANS_BUSY));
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
    mbist_op = ops.size();
    ops.push_back(op_write(ADDR_MBIST_CTRL, 32'h0000_A501, 3'd0));
    ops.push_back(op_write(ADDR_MBIST_CTRL, 32'h0000_A501, 3'd1));
    ops.push_back(op_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF));
    ops.push_back(op_read(ADDR_MBIST_CTRL));
    ops.push_back(op_read(ADDR_MBIST_STATUS));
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
    expect_op(ops[mbist_op+3], 32'h0, "MBIST_CTRL after byte and halfword writes with the key");
    expect_op(ops[mbist_op+4], 32'h0, "MBIST_STATUS after ignored writes");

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
    cell_hold = last_framing_block;
    start_stream(0, last_framing_block, last_framing_block);
    seen_block_event = 0;
    seen_framing_event = 0;
    last_blocks = 0;
    while (last_blocks < last_framing_block) begin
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
      if (blocks_done < last_framing_block && llr_block == blocks_done && llr_pass == block_passes[llr_block] - 1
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
    expect_counts(last_framing_block, count_misplaced(0, last_framing_block - 1), "before the last block");

    // the last block sets both bits with nobody clearing them
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    cell_hold = -1;
    wait_beats(llr_stop);
    expect_counts(last_framing_block + 1, count_misplaced(0, last_framing_block), "after the last block");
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

    // LLR width field and changes
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    check_width_field();
    cell_gap_pct = 0;
    ready_pct = 80;
    prior_gap_pct = 10;
    check_width_change(last_framing_block + 1);
    load_mbist();
    mbist_registers_end(0);
    mbist_second_test();
    mbist_reset_after_done();
    require_mbist(2, 2);
    mbist_start_at_end();
  endtask

  // LLR_WIDTH read back at each value, beside other fields, and kept through
  // writes of other sizes
  task automatic check_width_field();
    ahb_op_t ops[$];
    logic [31:0] written [4] = '{32'hFFFF_FE7E, 32'h0000_00AA, 32'h0000_0154, 32'hFFFF_FF80};
    for (int w = 0; w < 4; w++) begin
      ops.push_back(op_write(ADDR_CONFIG, written[w]));
      ops.push_back(op_read(ADDR_CONFIG));
    end
    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0000, 3'd0));
    ops.push_back(op_write(12'h005, 32'h0000_0000, 3'd0));
    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0000, 3'd1));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0100));
    ops.push_back(op_write(ADDR_CONFIG, 32'hFFFF_FFFF, 3'd1));
    ops.push_back(op_write(12'h005, 32'hFFFF_FFFF, 3'd0));
    ops.push_back(op_read(ADDR_CONFIG));
    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0000));
    ops.push_back(op_read(ADDR_CONFIG));
    ahb_run(ops);
    for (int w = 0; w < 4; w++) begin
      expect_op(ops[2*w+1], written[w] & CONFIG_MASK, $sformatf("CONFIG with LLR_WIDTH %0d", w));
      if (ops[2*w+1].rdata[LLR_WIDTH_FIELD +: 2] !== 2'(w))
        fail($sformatf("LLR_WIDTH reads %0d after writing %0d", ops[2*w+1].rdata[LLR_WIDTH_FIELD +: 2], w));
    end
    expect_op(ops[11], 32'h180, "CONFIG after byte and halfword writes of zero");
    expect_op(ops[15], 32'h100, "CONFIG after byte and halfword writes of ones");
    expect_op(ops[17], 32'h0, "CONFIG after writing 0");
    wait_active();
  endtask

  // The first block takes its width, and CONFIG gets the second block's width
  // during the first block's first pass. The second block starts during the
  // first block's second pass. The width then changes for the third block in
  // the idle sequence of the interface notes.
  task automatic check_width_change(int first);
    logic [31:0] status;
    bit busy_seen;
    realtime active_time;
    int reads;
    if (block_count < first + 3) begin
      fail($sformatf("case %s: %0d blocks, the width change needs %0d", case_dir, block_count, first + 3));
      return;
    end

    // width change with a block in flight
    cell_hold = first + 1;
    start_stream(first, block_count - 1, first + 1);
    wait (cfg_ready[first+1]);
    if (llr_block != first || llr_pass != 0)
      fail($sformatf("bench: CONFIG of block %0d active after the first pass of block %0d", first + 1, first));
    $display("CONFIG %h active at beat %0d of block %0d pass 1", config_shadow, llr_beat, first);
    wait (llr_block == first && llr_pass == 1 && llr_beat >= 100);
    cell_hold = -1;
    wait (first_taken[first+1]);
    $display("block %0d started at beat %0d of block %0d pass 2", first + 1, llr_beat, first);

    // idle sequence, begun while the second block streams in
    ahb_write(ADDR_CONFIG, block_config[first+1] & ~32'(1 << CFG_ENABLE));
    wait_active();
    active_time = $realtime;
    busy_seen = 1'b0;
    reads = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      reads++;
      busy_seen |= status[0] === 1'b1;
    end while (!(status[0] === 1'b0 && $realtime - active_time >= 16.0 * HCLK_PERIOD) && reads < 20000);
    if (status !== 32'h2)
      fail($sformatf("STATUS %h after %0d reads in the idle sequence, expected ACTIVE alone", status, reads));
    if (!busy_seen)
      fail($sformatf("bench: BUSY never seen while block %0d was in flight", first + 1));
    if (llr_next != block_llr_base[first+2] || sets_owed != 0)
      fail($sformatf("BUSY 0 with beat %0d of %0d taken and %0d write sets owed", llr_next,
                     block_llr_base[first+2], sets_owed));
    expect_counts(first + 2, count_misplaced(0, first + 1), "after the idle sequence");

    // new width with ENABLE
    program_block(first + 2);
    wait_beats(llr_stop);
    expect_counts(block_count, count_misplaced(0, block_count - 1), "after the width blocks");
  endtask

  // MEMORY SELF-TEST
  task automatic load_mbist();
    logic [63:0] header;
    mbist_mem[0] = '0;
    $readmemh({case_dir, "/mbist.hex"}, mbist_mem);
    header = mbist_mem[0];
    mbist_count = int'(header[15:0]);
    mbist_operations = int'(header[31:16]);
    mbist_run_cycles = int'(header[47:32]);
    mbist_accept = int'(header[55:52]);
    mbist_ready_after = int'(header[59:56]);
    if (mbist_count < 1 || mbist_count > MAX_MBIST || mbist_run_cycles <= mbist_operations) begin
      fail($sformatf("case %s: self-test header %h unusable", case_dir, header));
      mbist_count = 0;
      return;
    end
    for (int i = 0; i < mbist_count; i++) begin
      mbist_control[i] = mbist_mem[i+1][15:0];
      mbist_result[i] = mbist_mem[i+1][47:16];
    end
    $display("case %s: %0d self-test runs of %0d operations, %0d cycles from RUNNING to DONE", case_dir, mbist_count,
             mbist_operations, mbist_run_cycles);
  endtask

  // MBIST_STATUS at DONE of a test on good arrays, from its injection fields
  function automatic logic [31:0] mbist_injected(logic [15:0] control);
    logic [31:0] status;
    status = 32'h2;
    if (control[1]) begin
      status[2] = 1'b1;
      status[4 + int'(control[4:2])] = 1'b1;
      status[14:12] = control[4:2];
      status[23:15] = control[5] ? 9'h1FF : 9'h000;
    end
    return status;
  endfunction

  // every read: FAIL is the OR of the mask, and no bit above FIRST_ROW
  function automatic void check_mbist_word(logic [31:0] status, string what);
    if (status[31:24] !== 8'h0 || status[2] !== |status[11:4])
      fail($sformatf("%s: MBIST_STATUS %h has FAIL unlike its mask or bits above FIRST_ROW", what, status));
  endfunction

  task automatic read_mbist(output logic [31:0] status, input string what);
    ahb_read(ADDR_MBIST_STATUS, status);
    check_mbist_word(status, what);
  endtask

  task automatic expect_mbist(logic [31:0] value, string what);
    logic [31:0] status;
    read_mbist(status, what);
    if (status !== value)
      fail($sformatf("%s: MBIST_STATUS %h, expected %h", what, status, value));
  endtask

  task automatic write_mbist_ctrl(logic [31:0] value);
    ahb_write(ADDR_MBIST_CTRL, value);
    mbist_ctrl_shadow = value & MBIST_CTRL_MASK;
  endtask

  // A keyed start, a keyless write behind it when late_gap is 0 or more, then
  // MBIST_STATUS in every cycle. Until the start's own outcome reads (the word
  // outcome, DONE with the result or REFUSED), only RUNNING may be set, and with
  // irq_low irq stays low from one cycle after the start write.
  task automatic mbist_start(logic [31:0] control, logic [31:0] outcome, int reads, bit irq_low, string what,
                             output int outcome_read, output int running_reads, input logic [31:0] late = '0,
                             input int late_gap = -1);
    ahb_op_t ops[$];
    logic [31:0] status;
    int first;
    int wrong;
    int irq_high;
    ops.push_back(op_write(ADDR_MBIST_CTRL, control));
    if (late_gap >= 0) begin
      repeat (late_gap) ops.push_back(op_idle());
      ops.push_back(op_write(ADDR_MBIST_CTRL, late));
    end
    first = ops.size();
    repeat (reads) ops.push_back(op_read(ADDR_MBIST_STATUS));
    ahb_run(ops);
    mbist_ctrl_shadow = (late_gap >= 0 ? late : control) & MBIST_CTRL_MASK;

    outcome_read = -1;
    running_reads = 0;
    wrong = 0;
    irq_high = 0;
    for (int i = first; i < ops.size(); i++) begin
      status = ops[i].rdata;
      check_mbist_word(status, what);
      if (outcome_read < 0 && status === outcome) begin
        outcome_read = i - first + 1;
      end else if (outcome_read >= 0 ? status !== outcome : (status & ~32'h1) !== 32'h0) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST_STATUS %h in read %0d after the start, expected %s", what, status,
                         i - first + 1, outcome_read < 0 ? $sformatf("zero or RUNNING until %h", outcome)
                                                         : $sformatf("%h held", outcome)));
        wrong++;
      end
      if (outcome_read < 0) begin
        running_reads += int'(status[0] === 1'b1);
        if (irq_low && i >= 2 && ops[i].irq !== 1'b0) begin
          if (irq_high == 0)
            fail($sformatf("%s: irq high at read %0d after the start, before its outcome", what, i - first + 1));
          irq_high++;
        end
      end
    end
    if (wrong > 1 || irq_high > 1)
      $display("%s: %0d wrong MBIST_STATUS reads and %0d cycles of irq high after the start", what, wrong,
               irq_high);
  endtask

  always @(negedge hresetn) begin
    mbist_ctrl_shadow = '0;
    mbist_rest = '0;
  end

  always @(negedge dmap_rst_n)
    mbist_rest = '0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  // From the start write the watch takes the first edge that samples cell_ready
  // low (S + 2) and the next that samples it high, and watches the other outputs
  // and the cell port in between.
  always @(posedge clk_dmap) begin
    if (mbist_armed && dmap_rst_n) begin
      if (mbist_fall < 0 && cell_ready === 1'b0) begin
        mbist_fall = cycle;
        mbist_fall_time = $realtime;
      end else if (mbist_fall >= 0 && mbist_rise < 0) begin
        if (cell_ready === 1'b1) begin
          mbist_rise = cycle;
        end else begin
          if (prior_ready !== 1'b0 || llr_valid !== 1'b0)
            mbist_busy_outputs++;
          mbist_offered += int'(cell_valid === 1'b1);
        end
      end
    end
  end

  task automatic arm_watch();
    mbist_fall = -1;
    mbist_fall_time = -1.0;
    mbist_rise = -1;
    mbist_busy_outputs = 0;
    mbist_offered = 0;
    mbist_armed = 1'b1;
  endtask

  // waits for edge S + 2, or fails after the crossing limit and drops the watch
  task automatic wait_fall(output bit fell, input string what);
    for (int i = 0; i < MBIST_CROSSING_LIMIT && mbist_fall < 0; i++)
      @(posedge clk_dmap);
    fell = mbist_fall >= 0;
    if (!fell) begin
      fail($sformatf("%s: cell_ready still high %0d cycles after the start", what, MBIST_CROSSING_LIMIT));
      mbist_armed = 1'b0;
    end
  endtask

  function automatic void note_accept(int index);
    mbist_accept_edge = mbist_fall;
    mbist_current = index;
  endfunction

  // waits for the edge that samples cell_ready high again, or fails after twice the run
  task automatic wait_rise(output bit rose, input string what);
    for (int i = 0; i < 2 * mbist_run_cycles && mbist_rise < 0; i++)
      @(posedge clk_dmap);
    mbist_armed = 1'b0;
    rose = mbist_rise >= 0;
    if (!rose)
      fail($sformatf("%s: cell_ready still low %0d cycles after the start", what, 2 * mbist_run_cycles));
  endtask

  // Polls until RUNNING falls, then holds MBIST_STATUS at the outcome: the
  // model's result with DONE, or REFUSED alone after a later start was refused.
  task automatic finish_mbist(logic [31:0] expected, string what);
    logic [31:0] status;
    logic [31:0] running;
    int reads;
    running = 32'h1 | (expected & 32'h8);
    reads = 0;
    do begin
      repeat (MBIST_STATUS_POLL) @(posedge hclk);
      read_mbist(status, what);
      reads++;
      if (status[0] === 1'b1 && status !== running)
        fail($sformatf("%s: MBIST_STATUS %h while the test runs, expected %h", what, status, running));
    end while (status[0] === 1'b1 && reads < 2 * mbist_run_cycles / MBIST_STATUS_POLL);
    if (status !== expected)
      fail($sformatf("%s: MBIST_STATUS %h after the test, expected %h", what, status, expected));
    mbist_rest = expected;
    repeat (3) expect_mbist(mbist_rest, {what, ", read again after the test"});
    mbist_runs++;
  endtask

  // reads to cover a whole test from the start write, with the crossing limit as margin
  function automatic int mbist_full_reads();
    return int'($ceil(real'(mbist_accept + mbist_run_cycles + mbist_ready_after + MBIST_CROSSING_LIMIT)
                      * clk_period / HCLK_PERIOD));
  endfunction

  // A test from an idle block with cell_ready high. cell_ready is low from edge
  // S + 1 to edge A + the run's cycles, with A = S + 2, so exactly as many
  // edges sample it low as the model's run lasts, plus the accept and ready steps.
  task automatic mbist_timed(int index, string what, logic [31:0] late = '0, int late_gap = -1);
    mbist_timed_run(32'(mbist_control[index]), mbist_result[index], index, 1'b0, what, late, late_gap);
  endtask

  // With every_cycle, MBIST_STATUS is read in each hclk cycle from the start write to DONE.
  task automatic mbist_timed_run(logic [31:0] control, logic [31:0] expected, int index, bit every_cycle,
                                 string what, logic [31:0] late = '0, int late_gap = -1);
    bit fell;
    bit rose;
    logic [31:0] status;
    bit paused;
    int low_cycles;
    int outcome_read;
    int running_reads;
    paused = watch_pause;
    watch_pause = 1'b1;
    fell = 1'b0;
    rose = 1'b0;
    @(posedge clk_dmap);
    if (cell_ready !== 1'b1)
      fail($sformatf("bench: %s needs cell_ready high before the start", what));
    arm_watch();
    fork
      mbist_start(control, expected, every_cycle ? mbist_full_reads() : MBIST_START_READS,
                  every_cycle && control[6], what, outcome_read, running_reads, late, late_gap);
      begin
        wait_fall(fell, what);
        if (fell)
          note_accept(index);
        if (fell && every_cycle)
          wait_rise(rose, what);
      end
    join
    if (!fell) begin
      watch_pause = paused;
      return;
    end

    if (every_cycle) begin
      if (outcome_read < 0)
        fail($sformatf("%s: DONE not read in %0d cycles from the start", what, mbist_full_reads()));
      else if (running_reads == 0)
        fail($sformatf("%s: RUNNING never read before DONE", what));
    end else begin
      while (cycle < mbist_fall + MBIST_EARLIER_READ)
        @(posedge clk_dmap);
      read_mbist(status, what);
      if (status !== 32'h1)
        fail($sformatf("%s: MBIST_STATUS %h while the test runs, expected RUNNING alone", what, status));
      wait_rise(rose, what);
    end
    if (!rose) begin
      watch_pause = paused;
      return;
    end
    low_cycles = int'(mbist_rise - mbist_fall);
    if (low_cycles != mbist_accept + mbist_run_cycles + mbist_ready_after - 1)
      fail($sformatf("%s: cell_ready low for %0d cycles, expected %0d", what, low_cycles,
                     mbist_accept + mbist_run_cycles + mbist_ready_after - 1));
    if (mbist_busy_outputs != 0)
      fail($sformatf("%s: prior_ready or llr_valid high in %0d cycles of the test", what, mbist_busy_outputs));
    finish_mbist(expected, what);
    if (late_gap >= 0)
      expect_read(ADDR_MBIST_CTRL, mbist_ctrl_shadow, {what, ": MBIST_CTRL after the keyless write"});
    mbist_timed_runs++;
    $display("%s: cell_ready low for %0d cycles, MBIST_STATUS %h", what, low_cycles, mbist_rest);
    watch_pause = paused;
  endtask

  // a start that must be refused: REFUSED within a few handshakes, nothing runs,
  // and cell_ready low for the two cycles of the check when it was high
  task automatic mbist_refused(logic [31:0] control, bit ready_before, string what);
    int outcome_read;
    int running_reads;
    int low_cycles;
    bit fell;
    arm_watch();
    fork
      begin
        fell = 1'b0;
        if (ready_before)
          wait_fall(fell, what);
        if (fell)
          wait_rise(fell, what);
        if (fell) begin
          low_cycles = int'(mbist_rise - mbist_fall);
          if (low_cycles != mbist_accept)
            fail($sformatf("%s: cell_ready low for %0d cycles after a refused start, expected %0d", what, low_cycles,
                           mbist_accept));
          $display("%s: cell_ready low for %0d cycles", what, low_cycles);
        end
      end
      mbist_start(control, 32'h8, MBIST_START_READS, 1'b0, what, outcome_read, running_reads);
    join
    mbist_armed = 1'b0;
    if (running_reads != 0)
      fail($sformatf("%s: RUNNING read %0d times, a refused start ran", what, running_reads));
    if (outcome_read < 0)
      fail($sformatf("%s: REFUSED not read in %0d cycles after the start", what, MBIST_START_READS));
    mbist_rest = 32'h8;
    repeat (50) @(posedge hclk);
    expect_mbist(mbist_rest, {what, ", later"});
    mbist_refusals++;
  endtask

  task automatic require_mbist(int runs, int timed, int refusals = 0);
    if (mbist_runs != runs || mbist_timed_runs != timed || mbist_refusals != refusals)
      fail($sformatf("bench: %0d self-test runs (%0d timed, %0d refused starts), expected %0d (%0d, %0d)", mbist_runs,
                     mbist_timed_runs, mbist_refusals, runs, timed, refusals));
  endtask

  // SELF-TEST PHASES OF THE RUNS
  // A test with the first block offered while it runs: the block waits for
  // cell_ready and is then demapped exactly. The ring run adds a second start.
  task automatic mbist_before_stream(int index, string what);
    bit fell;
    bit rose;
    logic [31:0] status;
    bit refused;
    bit paused;
    int outcome_read;
    int running_reads;
    wait (cfg_ready[0] && cell_next == block_start[0]);
    repeat (4) @(posedge clk_dmap);
    paused = watch_pause;
    watch_pause = 1'b1;
    if (cell_ready !== 1'b1)
      fail($sformatf("bench: %s needs cell_ready high before the start", what));
    arm_watch();
    fell = 1'b0;
    fork
      mbist_start(32'(mbist_control[index]), mbist_result[index], MBIST_START_READS, 1'b0, what, outcome_read,
                  running_reads);
      wait_fall(fell, what);
    join
    if (!fell) begin
      watch_pause = paused;
      return;
    end
    note_accept(index);
    while (cycle < mbist_fall + MBIST_EARLIER_READ)
      @(posedge clk_dmap);
    read_mbist(status, what);
    if (status !== 32'h1)
      fail($sformatf("%s: MBIST_STATUS %h while the test runs, expected RUNNING alone", what, status));
    cell_hold = -1;

    // A second start with other injection fields is refused. The running test
    // goes on, and its DONE stays hidden behind the later start's REFUSED.
    refused = test_name == "ring";
    if (refused) begin
      repeat (1000) @(posedge clk_dmap);
      mbist_start(32'(mbist_control[index]) ^ 32'h3E, 32'h9, MBIST_START_READS, 1'b0, {what, ", second start"},
                  outcome_read, running_reads);
      if (outcome_read < 0)
        fail($sformatf("%s: REFUSED not read in %0d cycles after a second start", what, MBIST_START_READS));
    end

    wait_rise(rose, what);
    if (!rose) begin
      watch_pause = paused;
      return;
    end
    if (mbist_offered < mbist_run_cycles / 2)
      fail($sformatf("bench: %s offered the first cell in %0d cycles of the test alone", what, mbist_offered));
    if (int'(mbist_rise - mbist_fall) != mbist_accept + mbist_run_cycles + mbist_ready_after - 1)
      fail($sformatf("%s: cell_ready low for %0d cycles, expected %0d", what, mbist_rise - mbist_fall,
                     mbist_accept + mbist_run_cycles + mbist_ready_after - 1));
    if (mbist_busy_outputs != 0)
      fail($sformatf("%s: prior_ready or llr_valid high in %0d cycles of the test", what, mbist_busy_outputs));
    finish_mbist(refused ? 32'h8 : mbist_result[index], what);
    mbist_timed_runs++;
    watch_pause = paused;
  endtask

  // Two starts while the one block is in flight: one while its cells stream
  // in, one between passes with prior_ready high.
  task automatic mbist_refused_in_block(string what);
    wait (first_taken[0] && cells_taken >= 1000);
    mbist_refused(32'(mbist_control[0]), cell_ready === 1'b1, {what, ", cells streaming"});
    wait (prior_ready === 1'b1 && writes_taken >= 20);
    mbist_refused(32'(mbist_control[0]), 1'b1, {what, ", prior_ready high"});
  endtask

  task automatic mbist_stream_phase();
    case (test_name)
      "stress": mbist_refused_in_block("start in a block");
      default: mbist_before_stream(0, "test before the blocks");
    endcase
    mbist_phase_done = 1'b1;
  endtask

  // A domain that leaves reset one edge early raises the link flag one edge
  // early, but a later hclk step of the crossing can take the lost time back.
  // The release is placed where every step of the crossing is clear of the
  // edges of its clock, and where edge S for a synchronizer of one edge, even
  // with each step taken the margin late, comes before the real edge S.
  task automatic release_on_crossing_phase();
    realtime previous_edge;
    realtime on_time;
    realtime early_latest;
    real clk_step;
    bit on_time_clear;
    bit early_clear;
    bit found;
    int searched;
    found = 1'b0;
    searched = 0;
    @(posedge clk_dmap);
    previous_edge = $realtime;
    while (searched < RELEASE_SEARCH && !found) begin
      @(posedge clk_dmap);
      searched++;
      clk_step = $realtime - previous_edge;
      previous_edge = $realtime;
      on_time = predict_take($realtime + RELEASE_DELAY, int'(CROSSING[0].edges), 0.0, $realtime, clk_step,
                             hclk_rise_time, on_time_clear);
      early_latest = predict_take($realtime + RELEASE_DELAY, int'(CROSSING[0].edges) - 1, CROSSING_MARGIN,
                                  $realtime, clk_step, hclk_rise_time, early_clear);
      found = on_time_clear && on_time - early_latest > clk_step / 2.0;
    end
    if (!found)
      fail($sformatf("bench: no release in %0d clk_dmap edges at which an early release would show", RELEASE_SEARCH));
    else
      $display("release placed at clk_dmap edge %0d of the search, value taken at %0.3f ns, %s %0.3f ns", searched,
               on_time, "for a domain one edge early by", early_latest);
    placed_take_time = found ? on_time : -1.0;
    #RELEASE_DELAY;
    dmap_rst_n = 1'b1;
  endtask

  function automatic void push_status_pairs(ref ahb_op_t ops[$]);
    repeat (MBIST_RELEASE_PAIRS) begin
      ops.push_back(op_read(ADDR_STATUS));
      ops.push_back(op_read(ADDR_MBIST_STATUS));
    end
  endfunction

  // A start that waited for the dmap domain runs once the domain is back.
  // STATUS and MBIST_STATUS are read in turn from the release, starting at
  // ops[first]. The stopped test's RUNNING is gone before the new one shows,
  // and ACTIVE reads 1 only once the start has crossed, so RUNNING must follow
  // it within its synchronizer's delay. cell_ready then stays low.
  task automatic check_start_after_reset(ref ahb_op_t ops[$], input int first, input string what);
    logic [31:0] status;
    int active_pair;
    int running_pair;
    int zero_pair;
    int wrong;
    int high_cycles;
    active_pair = -1;
    running_pair = -1;
    zero_pair = -1;
    wrong = 0;
    for (int p = 0; p < MBIST_RELEASE_PAIRS; p++) begin
      status = ops[first+2*p+1].rdata;
      check_mbist_word(status, what);
      if ((status & ~32'h1) !== 32'h0) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST_STATUS %h after the release, expected zero or RUNNING", what, status));
        wrong++;
      end
      if (status === 32'h0 && zero_pair < 0)
        zero_pair = p;
      if (status === 32'h1 && running_pair < 0)
        running_pair = p;
      if (ops[first+2*p].rdata[1] === 1'b1 && active_pair < 0)
        active_pair = p;
    end
    if (running_pair < 0)
      fail($sformatf("%s: RUNNING not read in %0d cycles after the release, ACTIVE %0s", what,
                     2 * MBIST_RELEASE_PAIRS, active_pair < 0 ? "not read" : $sformatf("read in cycle %0d",
                     2 * active_pair + 1)));
    else if (zero_pair < 0 || zero_pair > running_pair)
      fail($sformatf("%s: RUNNING read after the release before MBIST_STATUS read zero", what));
    else if (active_pair >= 0 && active_pair + MBIST_ACTIVE_LAG < running_pair)
      fail($sformatf("%s: ACTIVE read in cycle %0d, RUNNING only in cycle %0d", what, 2 * active_pair + 1,
                     2 * running_pair + 2));
    if (active_pair < 0)
      wait_active();

    high_cycles = 0;
    repeat (MBIST_EARLIER_READ) begin
      @(posedge clk_dmap);
      high_cycles += int'(cell_ready !== 1'b0);
    end
    if (high_cycles != 0)
      fail($sformatf("%s: cell_ready high in %0d of the %0d cycles after the watch", what, high_cycles,
                     MBIST_EARLIER_READ));
    expect_mbist(32'h1, {what, ", later"});
  endtask

  // dmap_rst_n stops a running test. A start written while the reset is low, or
  // as the first transfer after a release, waits for the domain and runs. The
  // first runs to its end, where the crossing check times cell_ready, and the
  // next reset stops each later one. CONFIG has ENABLE set, so the crossing
  // after the last release, with no start behind it, ends with cell_ready.
  task automatic mbist_reset_stop(int index);
    ahb_op_t ops[$];
    logic [31:0] status;
    logic [31:0] control;
    int reads;
    int first;
    string what;
    control = 32'(mbist_control[index]);
    write_mbist_ctrl(control);
    reads = 0;
    do begin
      read_mbist(status, "test before dmap_rst_n");
      reads++;
    end while (status[0] !== 1'b1 && reads < 20);
    if (status !== 32'h1)
      fail($sformatf("MBIST_STATUS %h after the start, expected RUNNING", status));
    wait_cycles(2000);
    #3.1;
    dmap_rst_n = 1'b0;

    // start written four cycles into the reset
    repeat (4) @(posedge hclk);
    mbist_start_crossing = 1'b1;
    write_mbist_ctrl(control);
    expect_mbist(32'h0, "during dmap_rst_n");
    repeat (4) @(posedge hclk);
    release_on_crossing_phase();
    ops.delete();
    push_status_pairs(ops);
    ahb_run(ops);
    check_start_after_reset(ops, 0, "start written during dmap_rst_n");
    mbist_start_crossing = 1'b0;
    wait (crossings_ended == dmap_releases);
    finish_mbist(mbist_result[index], "start written during dmap_rst_n");

    // Start as the first transfer after a release, its write ending at the
    // second, third and fourth hclk edge after dmap_rst_n rises. The address
    // phase of the first is driven in the cycle of the release.
    for (int t = 0; t < 3; t++) begin
      @(posedge hclk);
      #2.6;
      dmap_rst_n = 1'b0;
      ops.delete();
      if (t == 2)
        ops.push_back(op_idle());
      ops.push_back(op_write(ADDR_MBIST_CTRL, control));
      first = ops.size();
      push_status_pairs(ops);
      what = $sformatf("start ending %0d hclk edges after dmap_rst_n rose", t + 2);
      mbist_start_crossing = 1'b1;
      ahb_lock.get(1);
      repeat (4) @(posedge hclk);
      if (t == 0) begin
        #(DRIVE / 2.0);
        dmap_rst_n = 1'b1;
        #(DRIVE / 2.0);
      end else begin
        #(9.0 + 6.0 * real'(t - 1));
        dmap_rst_n = 1'b1;
        @(posedge hclk);
        #DRIVE;
      end
      ahb_body(ops);
      ahb_lock.put(1);
      mbist_ctrl_shadow = control & MBIST_CTRL_MASK;
      check_start_after_reset(ops, first, what);
      mbist_start_crossing = 1'b0;
    end

    // last reset stops the test, with no start behind it
    @(posedge hclk);
    #2.6;
    dmap_rst_n = 1'b0;
    repeat (2) @(posedge hclk);
    expect_mbist(32'h0, "during dmap_rst_n");
    repeat (4) @(posedge hclk);
    release_on_crossing_phase();
    wait_active();
    expect_read(ADDR_MBIST_CTRL, mbist_ctrl_shadow, "MBIST_CTRL after dmap_rst_n");
    repeat (6) begin
      expect_mbist(32'h0, "after dmap_rst_n stopped the test");
      repeat (100) @(posedge hclk);
    end
    mbist_runs++;
  endtask

  // hresetn while a test runs: MBIST_CTRL returns to zero, MBIST_STATUS shows
  // the running test once its synchronizers refill and then its result. CONFIG
  // is written again during the test, so cell_ready rises on time.
  task automatic mbist_hresetn(int index, int block);
    bit fell;
    bit rose;
    ahb_op_t ops[$];
    logic [31:0] status;
    bit paused;
    int low_cycles;
    int running_reads;
    paused = watch_pause;
    watch_pause = 1'b1;
    @(posedge clk_dmap);
    if (cell_ready !== 1'b1)
      fail("bench: the hresetn test needs cell_ready high before the start");
    arm_watch();
    write_mbist_ctrl(32'(mbist_control[index]));
    wait_fall(fell, "test before hresetn");
    if (!fell) begin
      watch_pause = paused;
      return;
    end
    note_accept(index);
    wait_cycles(5000);
    @(posedge hclk);
    #DRIVE;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    ops.push_back(op_read(ADDR_MBIST_STATUS));
    ops.push_back(op_read(ADDR_MBIST_CTRL));
    ops.push_back(op_read(ADDR_MBIST_STATUS));
    ops.push_back(op_read(ADDR_MBIST_STATUS));
    ops.push_back(op_read(ADDR_MBIST_STATUS));
    release_hresetn(ops);
    if (ops[0].rdata !== 32'h0 && ops[0].rdata !== 32'h1)
      fail($sformatf("MBIST_STATUS %h in the first cycle after hresetn, expected zero or RUNNING", ops[0].rdata));
    expect_op(ops[1], mbist_ctrl_shadow, "MBIST_CTRL after hresetn");
    expect_op(ops[4], 32'h1, "MBIST_STATUS after hresetn during a test");
    check_release_reads(ops, hresetn_release_time, -1.0, '0, "test across hresetn", running_reads);
    program_block(block);
    if (mbist_rise >= 0)
      fail("bench: the test ended before CONFIG was written again");
    wait_rise(rose, "test across hresetn");
    if (!rose) begin
      watch_pause = paused;
      return;
    end
    low_cycles = int'(mbist_rise - mbist_fall);
    if (low_cycles != mbist_accept + mbist_run_cycles + mbist_ready_after - 1)
      fail($sformatf("test across hresetn: cell_ready low for %0d cycles, expected %0d", low_cycles,
                     mbist_accept + mbist_run_cycles + mbist_ready_after - 1));
    finish_mbist(mbist_result[index], "test across hresetn");
    mbist_timed_runs++;
    watch_pause = paused;
  endtask

  // MBIST_STATUS AFTER HRESETN
  realtime hresetn_fall_time = 0.0;
  realtime hresetn_release_time = 0.0;
  realtime mbist_end_time = -1.0;                  // clk_dmap edge at which the last test seen to start ended

  always @(negedge hresetn)
    hresetn_fall_time = $realtime;

  always @(posedge hresetn)
    hresetn_release_time = $realtime;

  // rising edge of hclk, the given count after the time; an edge at the time itself is not counted
  function automatic realtime hclk_edge_after(realtime when, int count);
    real edges;
    edges = $floor((when - hclk_rise_time) / HCLK_PERIOD + 1.0e-6);
    return hclk_rise_time + (edges + real'(count)) * HCLK_PERIOD;
  endfunction

  function automatic bit on_hclk_edge(realtime when, real margin);
    realtime next_edge;
    next_edge = hclk_edge_after(when, 1);
    return next_edge - when < margin || when - (next_edge - HCLK_PERIOD) < margin;
  endfunction

  task automatic note_end_edge(longint accept_edge);
    while (cycle != accept_edge + longint'(mbist_run_cycles))
      @(posedge clk_dmap);
    mbist_end_time = $realtime;
  endtask

  // Reads from a release of hresetn, with the test's last clk_dmap edge at ended
  // (negative while it still runs). A read shows the value held in its data
  // phase: zero before the third hclk edge after the release, then RUNNING until
  // the third hclk edge after the end, then the result. An end in the same
  // instant as an hclk edge may be seen at that edge, so the read that edge
  // begins may show RUNNING or the result.
  task automatic check_release_reads(ref ahb_op_t ops[$], input realtime released, realtime ended,
                                     logic [31:0] result, string what, output int running_reads);
    realtime refilled;
    realtime shown;
    realtime shown_early;
    logic [31:0] expected;
    logic [31:0] status;
    bit either;
    int wrong;
    refilled = hclk_edge_after(released, MBIST_STATUS_EDGES);
    shown = ended < 0.0 ? 1.0e18 : hclk_edge_after(ended, MBIST_STATUS_EDGES);
    shown_early = ended >= 0.0 && on_hclk_edge(ended, 0.001) ? shown - HCLK_PERIOD : shown;
    running_reads = 0;
    wrong = 0;
    foreach (ops[i]) begin
      if (ops[i].write || ops[i].addr != ADDR_MBIST_STATUS)
        continue;
      status = ops[i].rdata;
      check_mbist_word(status, what);
      either = 1'b0;
      if (ops[i].data_start < refilled - 0.001)
        expected = 32'h0;
      else if (ops[i].data_start > shown - 0.001)
        expected = result;
      else begin
        expected = 32'h1;
        either = ops[i].data_start > shown_early - 0.001;
      end
      running_reads += int'(status === 32'h1);
      if (status !== expected && !(either && status === result)) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST_STATUS %h in the data phase from hclk edge %0d after hresetn rose, expected %h%s",
                         what, status, int'($ceil((ops[i].data_start - released) / HCLK_PERIOD)), expected,
                         either ? $sformatf(" or %h", result) : ""));
        wrong++;
      end
    end
    if (wrong > 1)
      $display("%s: %0d wrong MBIST_STATUS reads after hresetn", what, wrong);
  endtask

  // hresetn falls between edges A + offset and A + offset + 1 of the test begun
  // at edge A, clear of the edges of hclk. It is held low over hold rising edges
  // of hclk and released after the last, with ops run from the release.
  task automatic hresetn_in_test(int offset, int hold, ref ahb_op_t ops[$]);
    while (cycle != mbist_accept_edge + longint'(offset))
      @(posedge clk_dmap);
    #(0.4 * clk_period);
    if (on_hclk_edge($realtime, 0.5))
      #1.0;
    hresetn = 1'b0;
    repeat (hold - 1) @(posedge hclk);
    release_hresetn(ops);
  endtask

  // A test from an idle block, with CONFIG at ENABLE alone, and hresetn in its
  // last cycles: falling ahead cycles before the end and held over hold hclk
  // edges. With refuse, a second start is refused while the test runs and read
  // as REFUSED first. From the release MBIST_STATUS shows the test, and after
  // its end the result that its injection fields give, whichever start began it.
  task automatic mbist_hresetn_end(logic [15:0] control, int ahead, int hold, bit refuse, string what);
    ahb_op_t ops[$];
    logic [31:0] result;
    bit fell;
    bit paused;
    int outcome_read;
    int running_reads;
    realtime shown;
    result = mbist_injected(control);
    paused = watch_pause;
    watch_pause = 1'b1;
    ahb_write(ADDR_CONFIG, 32'(1 << CFG_ENABLE));
    wait_active();
    @(posedge clk_dmap);
    if (cell_ready !== 1'b1)
      fail($sformatf("bench: %s needs cell_ready high before the start", what));
    arm_watch();
    write_mbist_ctrl(32'(control));
    wait_fall(fell, what);
    mbist_armed = 1'b0;
    if (!fell) begin
      watch_pause = paused;
      return;
    end
    note_accept(-1);
    mbist_end_time = -1.0;
    fork
      note_end_edge(mbist_accept_edge);
    join_none

    if (refuse) begin
      repeat (1000) @(posedge clk_dmap);
      mbist_start(32'(control) ^ 32'h3E, 32'h9, MBIST_START_READS, 1'b0, {what, ", second start"}, outcome_read,
                  running_reads);
      if (outcome_read < 0)
        fail($sformatf("%s: REFUSED not read in %0d cycles after a second start", what, MBIST_START_READS));
      mbist_refusals++;
    end

    repeat (MBIST_HRESETN_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    ops.push_back(op_read(ADDR_MBIST_CTRL));
    hresetn_in_test(mbist_run_cycles - ahead, hold, ops);
    wait (mbist_end_time >= 0.0);
    check_release_reads(ops, hresetn_release_time, mbist_end_time, result, what, running_reads);
    expect_op(ops[MBIST_HRESETN_READS], 32'h0, {what, ": MBIST_CTRL after hresetn"});
    shown = hclk_edge_after(mbist_end_time, MBIST_STATUS_EDGES);
    if (shown < hclk_edge_after(hresetn_release_time, MBIST_STATUS_EDGES))
      shown = hclk_edge_after(hresetn_release_time, MBIST_STATUS_EDGES);
    $display("%s: hresetn from %0.3f to %0.3f ns, test ended at %0.3f ns, result from %0.3f ns, RUNNING read %0d times",
             what, hresetn_fall_time, hresetn_release_time, mbist_end_time, shown, running_reads);

    // the result stays
    while ($realtime < hclk_edge_after(mbist_end_time, 5))
      @(posedge hclk);
    mbist_rest = result;
    expect_mbist(mbist_rest, {what, ", five hclk cycles after the test"});
    repeat (3) begin
      repeat (100) @(posedge hclk);
      expect_mbist(mbist_rest, {what, ", read again later"});
    end
    mbist_runs++;
    watch_pause = paused;
  endtask

  // hresetn after a test's result has been read: MBIST_STATUS reads zero during
  // the refill and the same result from then on (zero with no test since the
  // last dmap reset)
  task automatic hresetn_after_outcome(logic [31:0] result, int hold, string what);
    ahb_op_t ops[$];
    int running_reads;
    @(posedge hclk);
    #7.3;
    hresetn = 1'b0;
    repeat (hold - 1) @(posedge hclk);
    repeat (MBIST_HRESETN_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    ops.push_back(op_read(ADDR_MBIST_CTRL));
    release_hresetn(ops);
    check_release_reads(ops, hresetn_release_time, 0.0, result, what, running_reads);
    expect_op(ops[MBIST_HRESETN_READS], 32'h0, {what, ": MBIST_CTRL after hresetn"});
    mbist_rest = result;
    repeat (3) begin
      repeat (100) @(posedge hclk);
      expect_mbist(mbist_rest, {what, ", read again later"});
    end
  endtask

  // START IN FLIGHT ACROSS HRESETN
  localparam real HRESETN_LATE_RELEASE = 6.0;      // ns after an hclk edge, inside the 8 ns AHB input delay
  localparam int LOAD_SEARCH = 20;                 // hclk edges searched for a start write with a clear crossing
  localparam int MBIST_END_READS = 16;             // MBIST_STATUS reads in the hclk cycles across a test's end

  // Edge of hclk at which the configuration crossing, idle and linked, loads a start whose write
  // ends at the hclk edge written, and the clk_dmap edge A at which an idle block accepts it, for
  // clk_dmap edges at clk_edge plus multiples of period. The dmap side raises its request at the
  // third clk_dmap edge after the write, hold loads at the third hclk edge after the request, and
  // the start arrives at the third clk_dmap edge after the load (S), so A is the fifth. clear is 0
  // where a step begins within the margin of an edge of the clock that samples it.
  function automatic realtime predict_crossing(realtime written, realtime clk_edge, real period,
                                               output realtime accepted, output bit clear);
    real count;
    realtime request_time;
    realtime loaded;
    realtime first_sample;
    count = $floor((written - clk_edge) / period);
    request_time = clk_edge + (count + 3.0) * period;
    loaded = hclk_edge_after(request_time, 3);
    count = $floor((loaded - clk_edge) / period);
    first_sample = clk_edge + (count + 1.0) * period;
    accepted = first_sample + 4.0 * period;
    clear = written - (request_time - 3.0 * period) >= CROSSING_MARGIN
            && request_time - 2.0 * period - written >= CROSSING_MARGIN
            && !on_hclk_edge(request_time, CROSSING_MARGIN)
            && first_sample - loaded >= CROSSING_MARGIN
            && loaded - (first_sample - period) >= CROSSING_MARGIN;
    return loaded;
  endfunction

  // from the last clk_dmap edge at the nominal period
  function automatic realtime predict_load(realtime written, output realtime accepted, output bit clear);
    return predict_crossing(written, clk_rise_time, clk_period, accepted, clear);
  endfunction

  // Writes a keyed start in a cycle whose crossing is clear of clk_dmap edges, and lets hresetn
  // fall DRIVE after the hclk edge predicted to load the start into hold. hresetn is held over
  // hold further edges of hclk and released after the last, with ops run from the release, which
  // lies before the falling edge of hclk as ahb_body needs. With late set, and where the clock
  // allows it, the write is placed so that A comes after the second hclk edge after the release.
  task automatic start_across_hresetn(logic [31:0] control, int hold, bit late, ref ahb_op_t ops[$],
                                      output realtime loaded, output realtime accepted);
    ahb_op_t write[$];
    realtime least;
    bit clear;
    int tries;
    least = 0.0;
    if (late && 5.0 * clk_period > real'(hold + 2) * HCLK_PERIOD + 2.0 * CROSSING_MARGIN)
      least = real'(hold + 2) * HCLK_PERIOD + CROSSING_MARGIN;
    ahb_lock.get(1);
    tries = 0;
    do begin
      @(posedge hclk);
      #DRIVE;
      loaded = predict_load(hclk_rise_time + 2.0 * HCLK_PERIOD, accepted, clear);
      clear = clear && accepted - loaded > least;
      tries++;
    end while (!clear && tries < LOAD_SEARCH);
    if (!clear)
      fail($sformatf("bench: no start write in %0d cycles with its crossing clear of clk_dmap edges%s", LOAD_SEARCH,
                     least > 0.0 ? " and A late enough" : ""));
    write.push_back(op_write(ADDR_MBIST_CTRL, control));
    ahb_body(write);
    mbist_ctrl_shadow = control & MBIST_CTRL_MASK;
    if (loaded + DRIVE <= $realtime)
      fail($sformatf("bench: start predicted to load at %0.3f ns, before its write ended", loaded));
    else
      #(loaded + DRIVE - $realtime);
    hresetn = 1'b0;
    #(real'(hold) * HCLK_PERIOD + HRESETN_LATE_RELEASE - DRIVE);
    hresetn = 1'b1;
    ahb_body(ops);
    ahb_lock.put(1);
  endtask

  function automatic string list_reads(ahb_op_t ops[$]);
    string text;
    text = "";
    foreach (ops[i])
      text = {text, $sformatf(" %h", ops[i].rdata)};
    return text;
  endfunction

  // A start that the crossing has taken into hold when hresetn falls, after a test whose DONE and
  // result were read. The pulse ends before the next edge of hclk, because at 140 MHz the dmap side
  // accepts the start within 36 ns of the load and the release must follow an hclk edge. The
  // refilled DONE synchronizer then takes the earlier test's DONE at its first edge. MBIST_STATUS
  // reads zero until the new test's RUNNING, never the earlier result, and ends with the new
  // test's own result.
  task automatic mbist_start_in_hresetn(logic [15:0] control, string what);
    ahb_op_t ops[$];
    logic [31:0] earlier;
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] expected;
    realtime loaded;
    realtime predicted;
    realtime first_edge;
    realtime shown_early;
    realtime shown_late;
    bit fell;
    bit rose;
    bit paused;
    int running_reads;
    int wrong;
    int low_cycles;
    int edges;
    earlier = mbist_rest;
    result = mbist_injected(control);
    if (earlier[1] !== 1'b1 || earlier === result)
      fail($sformatf("bench: %s needs an earlier DONE with another result than %h, found %h", what, result, earlier));
    paused = watch_pause;
    watch_pause = 1'b1;
    ahb_write(ADDR_CONFIG, 32'(1 << CFG_ENABLE));
    wait_active();
    expect_mbist(earlier, {what, ", earlier outcome before the start"});
    @(posedge clk_dmap);
    if (cell_ready !== 1'b1)
      fail($sformatf("bench: %s needs cell_ready high before the start", what));
    arm_watch();
    repeat (MBIST_HRESETN_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    start_across_hresetn(32'(control), 0, 1'b1, ops, loaded, predicted);
    wait_fall(fell, what);
    if (!fell) begin
      watch_pause = paused;
      return;
    end
    note_accept(-1);

    // The case holds only if the refill began before the acceptance. A lost start would show here
    // as the fall of cell_ready with the reset CONFIG, and fails on RUNNING and the low time below.
    first_edge = hclk_edge_after(hresetn_release_time, 1);
    edges = int'($floor((mbist_fall_time - first_edge) / HCLK_PERIOD)) + 1;
    $display("%s: load edge %0.3f ns, hresetn from %0.3f to %0.3f ns, first hclk edge %0.3f ns", what, loaded,
             hresetn_fall_time, hresetn_release_time, first_edge);
    $display("%s: accepted at %0.3f ns (predicted %0.3f ns), after hclk edge %0d from the release", what,
             mbist_fall_time, predicted, edges);
    $display("%s: MBIST_STATUS from the first hclk edge after the release:%s", what, list_reads(ops));
    if (mbist_fall_time < first_edge + CROSSING_MARGIN)
      fail($sformatf("bench: %s: accepted at %0.3f ns, not after the first hclk edge after the release at %0.3f ns",
                     what, mbist_fall_time, first_edge));

    // zero until RUNNING shows, on the third or fourth hclk edge after the acceptance
    shown_early = hclk_edge_after(mbist_fall_time, MBIST_STATUS_EDGES);
    if (on_hclk_edge(mbist_fall_time, 0.001))
      shown_early = shown_early - HCLK_PERIOD;
    shown_late = hclk_edge_after(mbist_fall_time, MBIST_STATUS_EDGES + 1);
    running_reads = 0;
    wrong = 0;
    foreach (ops[i]) begin
      status = ops[i].rdata;
      check_mbist_word(status, what);
      expected = ops[i].data_start < shown_late - 0.001 ? 32'h0 : 32'h1;
      running_reads += int'(status === 32'h1);
      if (status !== expected
          && !(status === 32'h1 && ops[i].data_start > shown_early - 0.001)) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST_STATUS %h in the data phase from hclk edge %0d after hresetn rose, expected %h",
                         what, status, int'($ceil((ops[i].data_start - hresetn_release_time) / HCLK_PERIOD)),
                         expected));
        wrong++;
      end
    end
    if (running_reads == 0)
      fail($sformatf("%s: RUNNING not read in %0d cycles from the release, so the start did not run", what,
                     ops.size()));

    // CONFIG again, so that cell_ready rises at the end
    ahb_write(ADDR_CONFIG, 32'(1 << CFG_ENABLE));
    wait_active();
    if (mbist_rise >= 0)
      fail($sformatf("bench: %s: the test ended before CONFIG was written again", what));
    wait_rise(rose, what);
    if (rose) begin
      low_cycles = int'(mbist_rise - mbist_fall);
      if (low_cycles != mbist_accept + mbist_run_cycles + mbist_ready_after - 1)
        fail($sformatf("%s: cell_ready low for %0d cycles, expected %0d", what, low_cycles,
                       mbist_accept + mbist_run_cycles + mbist_ready_after - 1));
      finish_mbist(result, what);
    end
    watch_pause = paused;
  endtask

  // A test runs across hresetn, and a second start, taken into hold before hresetn falls, is
  // refused after the release. hresetn is held over one hclk edge. REFUSED shows from the answer
  // on and hides the running test's DONE, read in every cycle across its end.
  task automatic mbist_refused_in_hresetn(logic [15:0] control, string what);
    ahb_op_t ops[$];
    logic [31:0] status;
    logic [31:0] expected;
    realtime loaded;
    realtime predicted;
    realtime refilled;
    realtime shown_early;
    realtime shown_late;
    bit fell;
    bit paused;
    int refused_read;
    int wrong;
    paused = watch_pause;
    watch_pause = 1'b1;
    ahb_write(ADDR_CONFIG, 32'(1 << CFG_ENABLE));
    wait_active();
    @(posedge clk_dmap);
    if (cell_ready !== 1'b1)
      fail($sformatf("bench: %s needs cell_ready high before the start", what));
    arm_watch();
    write_mbist_ctrl(32'(control));
    wait_fall(fell, what);
    mbist_armed = 1'b0;
    if (!fell) begin
      watch_pause = paused;
      return;
    end
    note_accept(-1);
    mbist_end_time = -1.0;
    fork
      note_end_edge(mbist_accept_edge);
    join_none
    repeat (1000) @(posedge clk_dmap);

    // RUNNING from the refill, and REFUSED from the answer on, which may come first
    repeat (MBIST_HRESETN_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    start_across_hresetn(32'(control) ^ 32'h3E, 1, 1'b0, ops, loaded, predicted);
    refilled = hclk_edge_after(hresetn_release_time, MBIST_STATUS_EDGES);
    refused_read = -1;
    wrong = 0;
    foreach (ops[i]) begin
      status = ops[i].rdata;
      check_mbist_word(status, what);
      if (refused_read < 0 && status[3] === 1'b1)
        refused_read = i + 1;
      expected = {28'h0, refused_read >= 0, 2'b00, ops[i].data_start > refilled - 0.001};
      if (status !== expected) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST_STATUS %h in read %0d from the release, expected %h", what, status, i + 1,
                         expected));
        wrong++;
      end
    end
    $display("%s: load edge %0.3f ns, refusal at %0.3f ns, hresetn from %0.3f to %0.3f ns, REFUSED from read %0d:%s",
             what, loaded, predicted - clk_period, hresetn_fall_time, hresetn_release_time, refused_read,
             list_reads(ops));
    if (refused_read < 0)
      fail($sformatf("%s: REFUSED not read in %0d cycles from the release", what, ops.size()));

    // every cycle across the end of the running test, which leaves REFUSED alone
    while (cycle < mbist_accept_edge + longint'(mbist_run_cycles) - longint'($ceil(4.0 * HCLK_PERIOD / clk_period)))
      @(posedge clk_dmap);
    ops.delete();
    repeat (MBIST_END_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    ahb_run(ops);
    wait (mbist_end_time >= 0.0);
    shown_early = hclk_edge_after(mbist_end_time, MBIST_STATUS_EDGES);
    if (on_hclk_edge(mbist_end_time, 0.001))
      shown_early = shown_early - HCLK_PERIOD;
    shown_late = hclk_edge_after(mbist_end_time, MBIST_STATUS_EDGES + 1);
    if (ops[0].data_start > mbist_end_time || ops[ops.size()-1].data_start < shown_late)
      fail($sformatf("bench: %s: reads from %0.3f to %0.3f ns miss the test's end at %0.3f ns", what,
                     ops[0].data_start, ops[ops.size()-1].data_start, mbist_end_time));
    wrong = 0;
    foreach (ops[i]) begin
      status = ops[i].rdata;
      check_mbist_word(status, what);
      expected = ops[i].data_start < shown_late - 0.001 ? 32'h9 : 32'h8;
      if (status !== expected && !(status === 32'h8 && ops[i].data_start > shown_early - 0.001)) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST_STATUS %h in the data phase from hclk edge %0d from the test's end, expected %h",
                         what, status, int'($ceil((ops[i].data_start - mbist_end_time) / HCLK_PERIOD)), expected));
        wrong++;
      end
    end
    $display("%s: test ended at %0.3f ns, MBIST_STATUS from %0.3f ns:%s", what, mbist_end_time, ops[0].data_start,
             list_reads(ops));
    finish_mbist(32'h8, what);
    mbist_refusals++;
    watch_pause = paused;
  endtask

  // A keyless all-ones write sets the fields and starts nothing, and irq
  // follows IRQ_EN and DONE. IRQ_ENABLE is held at 3 with IRQ_STATUS clear, so
  // that irq shows the test's part alone.
  task automatic mbist_registers_end(int index);
    logic [31:0] status;
    longint low_samples;
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    read_irq_status(status);
    if (status !== 32'h0)
      fail($sformatf("bench: IRQ_STATUS %h before the self-test", status));

    @(posedge clk_dmap);
    if (cell_ready !== 1'b1)
      fail("bench: the keyless write needs cell_ready high");
    low_samples = 0;
    write_mbist_ctrl(32'hFFFF_FFFF);
    fork
      repeat (300) begin
        @(posedge clk_dmap);
        low_samples += longint'(cell_ready !== 1'b1);
      end
      repeat (4) expect_mbist(mbist_rest, "after a keyless all-ones write to MBIST_CTRL");
    join
    if (low_samples != 0)
      fail($sformatf("cell_ready low in %0d cycles after a keyless all-ones write", low_samples));
    expect_read(ADDR_MBIST_CTRL, mbist_ctrl_shadow, "MBIST_CTRL after an all-ones write");
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN set and DONE clear");
    write_mbist_ctrl(32'h0);
    expect_read(ADDR_MBIST_CTRL, mbist_ctrl_shadow, "MBIST_CTRL after writing 0");

    // START, INJECT and IRQ_EN in one write
    mbist_timed(index, "injected test with IRQ_EN");
    expect_read(ADDR_MBIST_CTRL, mbist_ctrl_shadow, "MBIST_CTRL after the test");
    if (irq !== 1'b1)
      fail("irq low with IRQ_EN and DONE set");
    write_mbist_ctrl(32'h0);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high after IRQ_EN was cleared");
    write_mbist_ctrl(32'h40);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low after IRQ_EN was set with DONE set");
    expect_mbist(mbist_rest, "MBIST_STATUS after MBIST_CTRL writes");
    write_mbist_ctrl(32'h0);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high after IRQ_EN was cleared again");
  endtask

  // A second test with IRQ_EN behind a finished one, on another array and
  // target. Neither the earlier DONE nor its result may show, or raise irq,
  // from the start write on, so MBIST_STATUS is read in every cycle to DONE.
  task automatic mbist_second_test();
    logic [15:0] control;
    control = 16'hA57B;                            // START, INJECT, array 6, target 1, IRQ_EN
    if (mbist_injected(mbist_control[0]) !== mbist_result[0])
      fail($sformatf("bench: MBIST_CTRL %h gives %h, the case lists %h", mbist_control[0],
                     mbist_injected(mbist_control[0]), mbist_result[0]));
    if (mbist_rest[1] !== 1'b1 || mbist_ctrl_shadow !== 32'h0 || irq !== 1'b0)
      fail("bench: the second test needs DONE set, MBIST_CTRL at zero and irq low");
    mbist_timed_run(32'(control), mbist_injected(control), -1, 1'b1, "second test behind a finished one");
    if (irq !== 1'b1)
      fail("irq low with IRQ_EN and the second test's DONE set");
  endtask

  // dmap_rst_n a few cycles after DONE, with MBIST_STATUS read in every cycle
  // across it. Each read shows the whole result or zero, and zero from the
  // first zero on. A later hresetn takes over no test, so the status stays zero.
  task automatic mbist_reset_after_done();
    ahb_op_t ops[$];
    logic [31:0] result;
    int cleared;
    int wrong;
    int irq_high;
    result = mbist_rest;
    if (result[1] !== 1'b1)
      fail($sformatf("bench: MBIST_STATUS %h before the reset, DONE expected", result));
    repeat (MBIST_START_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    fork
      ahb_run(ops);
      begin
        repeat (5) @(posedge hclk);
        #7.9;
        dmap_rst_n = 1'b0;
        repeat (4) @(posedge hclk);
        #11.3;
        dmap_rst_n = 1'b1;
      end
    join

    cleared = -1;
    wrong = 0;
    foreach (ops[i]) begin
      if (cleared < 0 && ops[i].rdata === 32'h0)
        cleared = i;
      if (ops[i].rdata !== (cleared < 0 ? result : 32'h0)) begin
        if (wrong == 0)
          fail($sformatf("MBIST_STATUS %h in read %0d across dmap_rst_n, expected %s", ops[i].rdata, i + 1,
                         cleared < 0 ? $sformatf("%h or zero", result) : "zero after a zero"));
        wrong++;
      end
    end
    if (ops[0].rdata !== result || cleared < 0)
      fail($sformatf("bench: reads across dmap_rst_n began with %h and cleared at %0d", ops[0].rdata, cleared));
    wait_active();
    expect_mbist(32'h0, "after dmap_rst_n cleared a finished test");
    if (irq !== 1'b0)
      fail("irq high after dmap_rst_n cleared DONE");

    // hresetn with no test since the reset
    hresetn_after_outcome(32'h0, 2, "hresetn after dmap_rst_n cleared a finished test");
    write_mbist_ctrl(32'h40);
    irq_high = 0;
    repeat (8) begin
      @(posedge hclk);
      irq_high += int'(irq !== 1'b0);
    end
    if (irq_high != 0)
      fail($sformatf("irq high in %0d of 8 hclk cycles with IRQ_EN set after hresetn, no test since dmap_rst_n",
                     irq_high));
    expect_mbist(32'h0, "with IRQ_EN set after hresetn, no test since dmap_rst_n");
    write_mbist_ctrl(32'h0);
  endtask

  // START AT A TEST'S END
  // At 140 MHz the phase of the two clocks moves by only 0.04 ns in five hclk cycles, so the first
  // start write that suits can be a few hundred hclk cycles away.
  localparam int LAST_EDGE_SEARCH = 400;           // hclk edges searched for a first start write
  localparam int LAST_EDGE_WRITES = 16;            // hclk edges before a test's end searched for the second
  localparam int LAST_EDGE_LEAD = 300;             // clk_dmap cycles before the end at which the second is placed
  localparam int LAST_EDGE_READS = 24;             // MBIST_STATUS reads from the second start write

  real sim_period = 0.0;                           // clk_dmap period as simulated, which may round clk_period
  int last_edge_hits = 0;                          // second starts seen to arrive on the test's last edge

  // cell_ready from a first start on
  bit ready_armed = 1'b0;
  logic ready_level = 1'b1;
  longint ready_changes[$];                        // edges whose sample differs from the one before
  int ready_busy_outputs = 0;

  always @(posedge clk_dmap) begin
    if (ready_armed && dmap_rst_n) begin
      if (cell_ready !== ready_level) begin
        ready_changes.push_back(cycle);
        ready_level = cell_ready;
      end
      if (prior_ready !== 1'b0 || llr_valid !== 1'b0)
        ready_busy_outputs++;
    end
  end

  // Edges from the last edge of the test accepted at the clk_dmap edge accepted to the arrival of a
  // start written at the hclk edge written
  function automatic int arrival_offset(realtime written, realtime accepted, output bit clear);
    realtime next_accepted;
    realtime ended;
    void'(predict_crossing(written, accepted, sim_period, next_accepted, clear));
    ended = accepted + real'(mbist_run_cycles) * sim_period;
    return int'($floor((next_accepted - 2.0 * sim_period - ended) / sim_period + 0.5));
  endfunction

  // Among the hclk edges before the end of the test accepted at accepted, the write whose start
  // arrives on the test's last edge (side 0), or nearest to it before (side -1) or after it
  // (side 1), with every step of its crossing clear of the edges
  function automatic int nearest_arrival(realtime accepted, int side, output realtime written, output bit found);
    realtime ended;
    realtime candidate;
    bit clear;
    int offset;
    int best;
    ended = accepted + real'(mbist_run_cycles) * sim_period;
    found = 1'b0;
    best = 0;
    written = 0.0;
    for (int k = 1; k <= LAST_EDGE_WRITES; k++) begin
      candidate = hclk_edge_after(ended - real'(LAST_EDGE_WRITES) * HCLK_PERIOD, k);
      offset = arrival_offset(candidate, accepted, clear);
      if (clear && (side == 0 ? offset == 0
                              : side < 0 ? offset < 0 && (!found || offset > best)
                                         : offset > 0 && (!found || offset < best))) begin
        found = 1'b1;
        best = offset;
        written = candidate;
      end
    end
    return best;
  endfunction

  function automatic string edge_name(int offset);
    if (offset == 0)
      return "on E";
    return offset < 0 ? $sformatf("at E-%0d", -offset) : $sformatf("at E+%0d", offset);
  endfunction

  // A test from an idle block, and a second start with other fields near its last edge E (A + the
  // run's cycles). The first write is chosen among the next hclk edges so that the second can arrive
  // on E (side 0), or as near to E as the two clocks allow before it (side -1) or after it (side 1).
  // The arrival is read from cell_ready, which is low at S + 1 and may rise at E + 1. Low at E + 1
  // means a start on E, which counts as a start after the test and must run with its own fields.
  // High then, it arrived before E and must be refused, unless it falls again at S + 1 and runs
  // with its own fields.
  task automatic start_at_test_end(logic [15:0] first, logic [15:0] second, int side, string what);
    ahb_op_t ops[$];
    logic [31:0] status;
    realtime written;
    realtime predicted;
    realtime planned_accept;
    realtime second_write;
    realtime ended;
    bit clear;
    bit found;
    bit fell;
    bit paused;
    bit refused;
    bit settled;
    int offset;
    int planned;
    int score;
    int best_score;
    int wait_edges;
    int outcome_read;
    int running_reads;
    int refused_read;
    int wrong;
    int arrival;
    int rise_index;
    int low_cycles;
    longint accept_edge;
    longint last_edge;
    longint second_accept;
    string seen;
    paused = watch_pause;
    watch_pause = 1'b1;

    // first start, in a phase that lets the second meet its side of E
    @(posedge hclk);
    #DRIVE;
    best_score = -1;
    wait_edges = 0;
    planned = 0;
    planned_accept = 0.0;
    for (int i = 0; i < LAST_EDGE_SEARCH && best_score != 0; i++) begin
      written = hclk_rise_time + real'(3 + i) * HCLK_PERIOD;
      void'(predict_crossing(written, clk_rise_time, sim_period, predicted, clear));
      offset = nearest_arrival(predicted, side, second_write, found);
      score = side == 0 ? 0 : side * offset - 1;
      if (clear && found && (best_score < 0 || score < best_score)) begin
        best_score = score;
        wait_edges = i;
        planned = offset;
        planned_accept = predicted;
      end
    end
    if (best_score < 0) begin
      fail($sformatf("bench: %s: no first start write in %0d hclk cycles lets a second arrive %s", what,
                     LAST_EDGE_SEARCH, side == 0 ? "on E" : side < 0 ? "before E" : "after E"));
      watch_pause = paused;
      return;
    end
    repeat (wait_edges) begin
      @(posedge hclk);
      #DRIVE;
    end
    if (cell_ready !== 1'b1)
      fail($sformatf("bench: %s needs cell_ready high before the start", what));
    arm_watch();
    ready_changes.delete();
    ready_level = 1'b1;
    ready_busy_outputs = 0;
    ready_armed = 1'b1;
    fork
      mbist_start(32'(first), mbist_injected(first), MBIST_START_READS, 1'b0, {what, ", first start"}, outcome_read,
                  running_reads);
      wait_fall(fell, what);
    join
    mbist_armed = 1'b0;
    if (!fell) begin
      ready_armed = 1'b0;
      watch_pause = paused;
      return;
    end
    note_accept(-1);
    accept_edge = mbist_fall;
    last_edge = accept_edge + longint'(mbist_run_cycles);
    if (ready_changes.size() != 1 || ready_changes[0] != accept_edge)
      fail($sformatf("bench: %s: cell_ready record %0d changes, the first at %0d, against the fall at %0d", what,
                     ready_changes.size(), ready_changes.size() > 0 ? ready_changes[0] : -1, accept_edge));

    // second start, placed from the first test's own edge A
    while (cycle < last_edge - longint'(LAST_EDGE_LEAD))
      @(posedge clk_dmap);
    planned = nearest_arrival(mbist_fall_time, side, second_write, found);
    if (!found) begin
      fail($sformatf("bench: %s: test accepted at %0.3f ns (predicted %0.3f ns), no second start write meets its side",
                     what, mbist_fall_time, planned_accept));
      ready_armed = 1'b0;
      watch_pause = paused;
      return;
    end
    ended = mbist_fall_time + real'(mbist_run_cycles) * sim_period;
    ops.push_back(op_write(ADDR_MBIST_CTRL, 32'(second)));
    repeat (LAST_EDGE_READS) ops.push_back(op_read(ADDR_MBIST_STATUS));
    ahb_lock.get(1);
    while ($realtime < second_write - 2.0 * HCLK_PERIOD - 0.001)
      @(posedge hclk);
    #DRIVE;
    ahb_body(ops);
    ahb_lock.put(1);
    mbist_ctrl_shadow = 32'(second) & MBIST_CTRL_MASK;

    // zero or RUNNING until the outcome, then REFUSED, with RUNNING only until the test's end shows
    refused_read = -1;
    settled = 1'b0;
    wrong = 0;
    for (int i = 1; i < ops.size(); i++) begin
      status = ops[i].rdata;
      check_mbist_word(status, what);
      if (refused_read < 0 && status[3] === 1'b1)
        refused_read = i;
      if (refused_read < 0 ? status !== 32'h0 && status !== 32'h1
                           : status !== 32'h8 && !(status === 32'h9 && !settled)) begin
        if (wrong == 0)
          fail($sformatf("%s: MBIST_STATUS %h in read %0d after the second start, expected %s", what, status, i,
                         refused_read < 0 ? "zero or RUNNING"
                                          : settled ? "REFUSED" : "REFUSED, with or without RUNNING"));
        wrong++;
      end
      settled = settled || status === 32'h8;
    end
    refused = refused_read >= 0;

    // arrival from cell_ready
    if (ready_changes.size() > 1 && ready_changes[1] < last_edge + 2)
      fail($sformatf("%s: cell_ready high at edge A + %0d, before the test's end", what,
                     ready_changes[1] - accept_edge));
    if (ready_changes.size() > 1 && ready_changes[1] == last_edge + 2) begin
      arrival = ready_changes.size() > 2 ? int'(ready_changes[2] - 2 - last_edge) : -1;
      seen = arrival > 0 ? edge_name(arrival) : "before E";
    end else begin
      arrival = 0;
      seen = "on E";
      last_edge_hits++;
    end

    if (arrival < 0 && !refused)
      fail($sformatf("%s: a start that arrived before E was not refused (MBIST_STATUS %h)", what,
                     ops[ops.size()-1].rdata));
    if (arrival > 0 && refused)
      fail($sformatf("%s: a start that arrived %s was refused", what, seen));
    if (arrival == 0 && refused)
      fail($sformatf("%s: a start that arrived on E was refused, expected its own test to run", what));

    // outcome: REFUSED, or the second start's own test followed to DONE
    if (refused) begin
      ready_armed = 1'b0;
      finish_mbist(32'h8, what);
      mbist_refusals++;
    end else begin
      second_accept = arrival == 0 ? last_edge + 2 : ready_changes[2];
      rise_index = arrival == 0 ? 1 : 3;
      mbist_accept_edge = second_accept;
      mbist_current = -1;
      while (cycle < second_accept + MBIST_EARLIER_READ)
        @(posedge clk_dmap);
      read_mbist(status, what);
      if (status !== 32'h1)
        fail($sformatf("%s: MBIST_STATUS %h while the second test runs, expected RUNNING alone", what, status));
      for (int i = 0; i < 2 * mbist_run_cycles && ready_changes.size() <= rise_index; i++)
        @(posedge clk_dmap);
      ready_armed = 1'b0;
      if (ready_changes.size() <= rise_index) begin
        fail($sformatf("%s: cell_ready still low %0d cycles after the second test began", what,
                       2 * mbist_run_cycles));
      end else begin
        low_cycles = int'(ready_changes[rise_index] - second_accept);
        if (low_cycles != mbist_accept + mbist_run_cycles + mbist_ready_after - 1)
          fail($sformatf("%s: cell_ready low for %0d cycles from the second test's A, expected %0d", what, low_cycles,
                         mbist_accept + mbist_run_cycles + mbist_ready_after - 1));
      end
      if (ready_busy_outputs != 0)
        fail($sformatf("%s: prior_ready or llr_valid high in %0d cycles of the tests", what, ready_busy_outputs));
      finish_mbist(mbist_injected(second), what);
      mbist_timed_runs++;
    end
    read_mbist(status, what);
    $display("%s: MBIST_CTRL %h, then %h written %0.1f ns before E, predicted %s, arrived %s, MBIST_STATUS %h", what,
             first, second, ended - second_write, edge_name(planned), seen, status);
    watch_pause = paused;
  endtask

  // Second starts at the end of a running test, from an idle block with CONFIG at ENABLE alone
  task automatic mbist_start_at_end();
    realtime mark;
    if (cell_next < cell_stop || cell_shown)
      fail("bench: the starts at a test's end need no cell offered");
    ahb_write(ADDR_CONFIG, 32'(1 << CFG_ENABLE));
    wait_active();
    expect_read(ADDR_STATUS, 32'h2, "STATUS before the starts at a test's end");

    // period as simulated, for placing starts a whole test ahead
    @(posedge clk_dmap);
    mark = $realtime;
    repeat (1000) @(posedge clk_dmap);
    sim_period = ($realtime - mark) / 1000.0;

    last_edge_hits = 0;
    start_at_test_end(16'hA533, 16'hA52B, 0, "second start on E");
    start_at_test_end(16'hA527, 16'hA511, -1, "second start before E");
    start_at_test_end(16'hA507, 16'hA53F, 1, "second start after E");
    if (last_edge_hits == 0)
      fail("bench: no second start arrived on a test's last edge");
  endtask

  // Runs with cell defects, which the SRAM pin monitor places, and a block after them
  task automatic test_mbist_defects();
    power_up();
    load_mbist();
    program_block(0);
    for (int i = 0; i < mbist_count; i++)
      mbist_timed(i, $sformatf("test %0d with defects", i));
    run_blocks("after the tests");
    require_mbist(mbist_count, mbist_count);
  endtask

  // Power workload of the self-test: a window of 4,000 cycles well inside a
  // no-fault run, from a block that was powered up as for the workload.
  task automatic test_mbist_power();
    realtime load_start;
    realtime load_end;
    full_rate = 1'b1;
    junk_inputs = 1'b0;
    power_up();
    load_mbist();
    program_block(0);
    fork
      mbist_timed(0, "self-test for power");
      begin
        wait (mbist_fall >= 0);
        wait_cycles(10000);
        load_start = $realtime;
        wait_cycles(4000);
        load_end = $realtime;
        if (mbist_rise >= 0)
          fail("bench: the power window reaches past the self-test");
      end
    join
    if (mbist_rest[2] !== 1'b0)
      fail($sformatf("MBIST_STATUS %h: the test for power failed", mbist_rest));
    require_mbist(1, 1);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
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
      width_beats[m] = 0;
      width_high[m] = 0;
      width_low[m] = 0;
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
      "mbist_power": test_mbist_power();
      "mbist_defects": test_mbist_defects();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
