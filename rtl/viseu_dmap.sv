// Top of the Viseu-DMAP rotated-constellation demapper.
module viseu_dmap
  import dmap_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_dmap,
  input  logic        dmap_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // CELL STREAM
  input  logic        cell_valid,
  input  logic        cell_first,
  input  logic [31:0] cell_data,
  output logic        cell_ready,

  // PRIOR WRITE
  input  logic        prior_valid,
  input  logic        prior_last,
  input  logic [10:0] prior_addr,
  input  logic [63:0] prior_data,
  output logic        prior_ready,

  // EXTRINSIC LLRS
  output logic        llr_valid,
  output logic        llr_last,
  output logic        llr_final,
  output logic [63:0] llr_data,
  input  logic        llr_ready,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

  // RESET AND CLOCK GATES
  logic             rst_n;
  logic [GATES-1:0] busy_next;
  logic [GATES-1:0] gate_next;
  logic [GATES-1:0] gclk;

  dmap_reset_sync u_reset_sync (
    .clk         (clk_dmap),
    .rst_n_async (dmap_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  dmap_clock_control u_clock_control (
    .clk       (clk_dmap),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .busy_next (gate_next),
    .gclk      (gclk)
  );

  // REGISTERS AND CROSSINGS
  logic [CFG_W-1:0]    cfg_word_h;
  logic                cfg_changed_h;
  logic                cfg_current_h;
  logic [CFG_W-1:0]    cfg_word;
  logic                cfg_valid;
  logic [STATUS_W-1:0] status_d;
  logic [STATUS_W-1:0] status_h;
  logic                status_update_h;
  logic                status_reload_h;
  logic                dmap_up_h;
  logic                mbist_start_h;
  logic [4:0]          mbist_command_h;
  logic                mbist_start;
  logic [4:0]          mbist_command;
  logic                mbist_decided;
  logic                mbist_waiting_h;
  logic                mbist_answer_h;
  logic                mbist_due_h;
  logic                mbist_running;
  logic                mbist_done;
  logic                mbist_refused;
  logic [7:0]          mbist_mask;
  logic [2:0]          mbist_first_array;
  logic [8:0]          mbist_first_row;

  dmap_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .cfg_word      (cfg_word_h),
    .cfg_changed   (cfg_changed_h),
    .cfg_current   (cfg_current_h),
    .status_word   (status_h),
    .status_update (status_update_h),
    .status_reload (status_reload_h),
    .dmap_up       (dmap_up_h),
    .mbist_start       (mbist_start_h),
    .mbist_command     (mbist_command_h),
    .mbist_waiting     (mbist_waiting_h),
    .mbist_answer      (mbist_answer_h),
    .mbist_due         (mbist_due_h),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_refused     (mbist_refused),
    .mbist_mask        (mbist_mask),
    .mbist_first_array (mbist_first_array),
    .mbist_first_row   (mbist_first_row)
  );

  dmap_config_cdc u_config_cdc (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cfg_word_h    (cfg_word_h),
    .cfg_changed_h (cfg_changed_h),
    .cfg_current_h (cfg_current_h),
    .mbist_start_h   (mbist_start_h),
    .mbist_command_h (mbist_command_h),
    .mbist_waiting_h (mbist_waiting_h),
    .mbist_answer_h  (mbist_answer_h),
    .mbist_due_h     (mbist_due_h),
    .clk           (clk_dmap),
    .rst_n         (rst_n),
    .cfg_word      (cfg_word),
    .cfg_valid     (cfg_valid),
    .mbist_start   (mbist_start),
    .mbist_command (mbist_command),
    .mbist_decided (mbist_decided)
  );

  dmap_status_cdc u_status_cdc (
    .clk             (clk_dmap),
    .rst_n           (rst_n),
    .status_d        (status_d),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .status_h        (status_h),
    .status_update_h (status_update_h),
    .status_reload_h (status_reload_h),
    .dmap_up_h       (dmap_up_h)
  );

  // MEMORY SELF-TEST
  logic        test_hold;
  logic        test_gate;
  logic        test_active;
  logic        test_read;
  logic        test_write;
  logic [1:0]  test_bank;
  logic [8:0]  test_row;
  logic        test_low;
  logic        test_high;
  logic [63:0] test_prior_data;
  logic [63:0] cell_read_data;
  logic        input_busy;
  logic        busy;

  dmap_mbist u_mbist (
    .clk          (clk_dmap),
    .gclk         (gclk[GATE_MBIST]),
    .rst_n        (rst_n),
    .start        (mbist_start),
    .command      (mbist_command),
    .block_busy   (busy),
    .input_busy   (input_busy),
    .prior_ready  (prior_ready),
    .hold_ports   (test_hold),
    .decided      (mbist_decided),
    .gate_request (test_gate),
    .active       (test_active),
    .op_read      (test_read),
    .op_write     (test_write),
    .op_bank      (test_bank),
    .op_row       (test_row),
    .op_low       (test_low),
    .op_high      (test_high),
    .cell_data    (cell_read_data),
    .prior_data   (test_prior_data),
    .running      (mbist_running),
    .done         (mbist_done),
    .refused      (mbist_refused),
    .mask         (mbist_mask),
    .first_array  (mbist_first_array),
    .first_row    (mbist_first_row)
  );

  // The test holds its own gate and both stores' gates open.
  always_comb begin
    gate_next = busy_next;
    gate_next[GATE_MBIST] = test_gate;
    gate_next[GATE_CSTORE] = busy_next[GATE_CSTORE] | test_gate;
    gate_next[GATE_PSTORE] = busy_next[GATE_PSTORE] | test_gate;
  end

  // INPUT STAGE
  logic        block_push;
  logic [1:0]  block_mod;
  logic [1:0]  block_llr_width;
  logic        block_rot;
  logic [14:0] block_last_point;
  logic [1:0]  block_last_pass;
  logic [11:0] block_start;
  logic        block_queue_full;
  logic [11:0] free_word;
  logic [11:0] written_word;
  logic        ring_write_valid;
  logic [10:0] ring_write_word;
  logic [63:0] ring_write_data;
  logic        ring_write_grant;
  logic [15:0] framing_count;

  dmap_input u_input (
    .clk              (clk_dmap),
    .gclk             (gclk[GATE_INPUT]),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_word         (cfg_word),
    .cfg_valid        (cfg_valid),
    .cell_valid       (cell_valid),
    .cell_first       (cell_first),
    .cell_data        (cell_data),
    .cell_ready       (cell_ready),
    .cell_hold        (test_hold),
    .block_push       (block_push),
    .block_mod        (block_mod),
    .block_llr_width  (block_llr_width),
    .block_rot        (block_rot),
    .block_last_point (block_last_point),
    .block_last_pass  (block_last_pass),
    .block_start      (block_start),
    .block_queue_full (block_queue_full),
    .free_word        (free_word),
    .written_word     (written_word),
    .write_valid      (ring_write_valid),
    .write_word       (ring_write_word),
    .write_data       (ring_write_data),
    .write_grant      (ring_write_grant),
    .busy             (input_busy),
    .framing_count    (framing_count)
  );

  // CELL STORE
  logic        cell_read_valid;
  logic [10:0] cell_read_word;
  logic        cell_read_data_valid;
  logic        cell_store_busy;

  dmap_cell_store u_cell_store (
    .clk             (gclk[GATE_CSTORE]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (ring_write_valid),
    .write_word      (ring_write_word),
    .write_data      (ring_write_data),
    .write_grant     (ring_write_grant),
    .read_valid      (cell_read_valid),
    .read_word       (cell_read_word),
    .read_data_valid (cell_read_data_valid),
    .read_data       (cell_read_data),
    .test_active     (test_active),
    .test_read       (test_read),
    .test_write      (test_write),
    .test_bank       (test_bank),
    .test_row        (test_row),
    .test_low        (test_low),
    .test_high       (test_high),
    .busy            (cell_store_busy)
  );

  // PRIOR STORE
  logic        prior_open;
  logic        prior_last_seen;
  logic        prior_read_valid;
  logic        prior_read_zero;
  logic [10:0] prior_read_word;
  logic [2:0]  prior_read_offset;
  logic [1:0]  prior_read_mod;
  logic        prior_write_busy;
  logic        prior_store_busy;
  logic [63:0] issue_priors;
  logic        issue_priors_valid;

  dmap_prior_store u_prior_store (
    .clk                (clk_dmap),
    .write_clk          (gclk[GATE_PWRITE]),
    .store_clk          (gclk[GATE_PSTORE]),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .prior_valid        (prior_valid),
    .prior_last         (prior_last),
    .prior_addr         (prior_addr),
    .prior_data         (prior_data),
    .prior_ready        (prior_ready),
    .prior_open         (prior_open),
    .prior_last_seen    (prior_last_seen),
    .read_valid         (prior_read_valid),
    .read_zero          (prior_read_zero),
    .read_word          (prior_read_word),
    .read_offset        (prior_read_offset),
    .read_mod           (prior_read_mod),
    .write_busy         (prior_write_busy),
    .store_busy         (prior_store_busy),
    .issue_priors       (issue_priors),
    .issue_priors_valid (issue_priors_valid),
    .test_active        (test_active),
    .test_read          (test_read),
    .test_write         (test_write),
    .test_bank          (test_bank),
    .test_row           (test_row),
    .test_low           (test_low),
    .test_high          (test_high),
    .test_data          (test_prior_data)
  );

  // SEQUENCER
  logic        issue_valid;
  logic [31:0] issue_point;
  logic [1:0]  issue_mod;
  logic [1:0]  issue_llr_width;
  logic        issue_rot;
  logic        issue_last;
  logic        issue_final;
  logic [15:0] blocks_count;

  dmap_sequencer u_sequencer (
    .clk               (clk_dmap),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .block_push        (block_push),
    .block_mod         (block_mod),
    .block_llr_width   (block_llr_width),
    .block_rot         (block_rot),
    .block_last_point  (block_last_point),
    .block_last_pass   (block_last_pass),
    .block_start       (block_start),
    .block_queue_full  (block_queue_full),
    .written_word      (written_word),
    .free_word         (free_word),
    .input_busy        (input_busy),
    .cell_read_valid   (cell_read_valid),
    .cell_read_word    (cell_read_word),
    .cell_data_valid   (cell_read_data_valid),
    .cell_data         (cell_read_data),
    .cell_store_busy   (cell_store_busy),
    .prior_open        (prior_open),
    .prior_last_seen   (prior_last_seen),
    .prior_read_valid  (prior_read_valid),
    .prior_read_zero   (prior_read_zero),
    .prior_read_word   (prior_read_word),
    .prior_read_offset (prior_read_offset),
    .prior_read_mod    (prior_read_mod),
    .prior_write_busy  (prior_write_busy),
    .prior_store_busy  (prior_store_busy),
    .issue_valid       (issue_valid),
    .issue_point       (issue_point),
    .issue_mod         (issue_mod),
    .issue_llr_width   (issue_llr_width),
    .issue_rot         (issue_rot),
    .issue_last        (issue_last),
    .issue_final       (issue_final),
    .llr_valid         (llr_valid),
    .llr_ready         (llr_ready),
    .llr_last          (llr_last),
    .busy_next         (busy_next),
    .busy              (busy),
    .blocks_count      (blocks_count)
  );

  assign status_d = {busy, framing_count, blocks_count};

  // ARITHMETIC CORE
  // Candidates and lanes run on the GATE_CAND clock, fold and output on GATE_FOLD.
  logic [LANES-1:0]                cand_valid;
  logic [LANES-1:0][9:0]           cand_x;
  logic [LANES-1:0][9:0]           cand_y;
  logic [LANES-1:0][7:0]           cand_bits;
  logic [9:0]                      point_i;
  logic [9:0]                      point_q;
  logic [5:0]                      point_weight_i;
  logic [5:0]                      point_weight_q;
  logic [63:0]                     point_priors;
  logic                            fold_cycle;
  logic                            fold_first;
  logic                            fold_last;
  logic                            fold_pass_last;
  logic                            fold_final;
  logic [1:0]                      fold_mod;
  logic [1:0]                      fold_llr_width;
  logic [63:0]                     fold_priors;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][METRIC_W-1:0]  lane_metric;
  logic [LANES-1:0][7:0]           lane_bits;
  logic                            result_valid;
  logic [15:0][METRIC_W-1:0]       result_min;
  logic [15:0]                     result_seen;
  logic [63:0]                     result_priors;
  logic [1:0]                      result_mod;
  logic [1:0]                      result_llr_width;
  logic                            result_pass_last;
  logic                            result_final;

  dmap_candidates u_candidates (
    .clk                (gclk[GATE_CAND]),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_point        (issue_point),
    .issue_mod          (issue_mod),
    .issue_llr_width    (issue_llr_width),
    .issue_rot          (issue_rot),
    .issue_last         (issue_last),
    .issue_final        (issue_final),
    .issue_priors       (issue_priors),
    .issue_priors_valid (issue_priors_valid),
    .cand_valid         (cand_valid),
    .cand_x             (cand_x),
    .cand_y             (cand_y),
    .cand_bits          (cand_bits),
    .point_i            (point_i),
    .point_q            (point_q),
    .point_weight_i     (point_weight_i),
    .point_weight_q     (point_weight_q),
    .point_priors       (point_priors),
    .fold_cycle         (fold_cycle),
    .fold_first         (fold_first),
    .fold_last          (fold_last),
    .fold_pass_last     (fold_pass_last),
    .fold_final         (fold_final),
    .fold_mod           (fold_mod),
    .fold_llr_width     (fold_llr_width),
    .fold_priors        (fold_priors)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dmap_lane u_lane (
      .clk            (gclk[GATE_CAND]),
      .rst_n          (rst_n),
      .cand_valid     (cand_valid[l]),
      .cand_x         (cand_x[l]),
      .cand_y         (cand_y[l]),
      .cand_bits      (cand_bits[l]),
      .point_i        (point_i),
      .point_q        (point_q),
      .point_weight_i (point_weight_i),
      .point_weight_q (point_weight_q),
      .point_priors   (point_priors),
      .metric_valid   (lane_valid[l]),
      .metric         (lane_metric[l]),
      .metric_bits    (lane_bits[l])
    );
  end

  dmap_fold u_fold (
    .clk             (gclk[GATE_FOLD]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_metric     (lane_metric),
    .lane_bits       (lane_bits),
    .fold_cycle      (fold_cycle),
    .fold_first      (fold_first),
    .fold_last       (fold_last),
    .fold_pass_last  (fold_pass_last),
    .fold_final      (fold_final),
    .fold_mod        (fold_mod),
    .fold_llr_width  (fold_llr_width),
    .fold_priors     (fold_priors),
    .point_valid     (result_valid),
    .point_min       (result_min),
    .point_seen      (result_seen),
    .point_priors    (result_priors),
    .point_mod       (result_mod),
    .point_llr_width (result_llr_width),
    .point_pass_last (result_pass_last),
    .point_final     (result_final)
  );

  dmap_output u_output (
    .clk             (gclk[GATE_FOLD]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .point_valid     (result_valid),
    .point_min       (result_min),
    .point_seen      (result_seen),
    .point_priors    (result_priors),
    .point_mod       (result_mod),
    .point_llr_width (result_llr_width),
    .point_pass_last (result_pass_last),
    .point_final     (result_final),
    .llr_valid       (llr_valid),
    .llr_last        (llr_last),
    .llr_final       (llr_final),
    .llr_data        (llr_data),
    .llr_ready       (llr_ready)
  );

endmodule
