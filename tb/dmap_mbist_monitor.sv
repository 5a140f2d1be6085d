package dmap_mbist_monitor_pkg;
  localparam int OPERATIONS = 40960;
  localparam int MAX_DEFECTS = 64;

  logic [75:0] ops [0:OPERATIONS-1];
  logic [47:0] defects [0:MAX_DEFECTS-1];
  int defect_count = 0;
  bit loaded = 1'b0;

  // The operations are the same for every run. Defects come only with the
  // defect run's own case.
  function automatic void load(string test_name, string case_dir);
    string path;
    if (loaded)
      return;
    loaded = 1'b1;
    if (!$value$plusargs("mbist_ops=%s", path))
      path = "tests/cases/mbist_defects/ops.hex";
    $readmemh(path, ops);
    for (int i = 0; i < MAX_DEFECTS; i++)
      defects[i] = '1;
    if (test_name == "mbist_defects")
      $readmemh({case_dir, "/defects.hex"}, defects);
    while (defect_count < MAX_DEFECTS && defects[defect_count] !== '1)
      defect_count++;
  endfunction
endpackage

// Pin checks of one SRAM macro during a self-test, and the bench-made defects
// of its array. The array number comes from the instance path, which reads
// u_cell_store.g_bank[b] or u_prior_store.g_bank[b] at RTL and in the netlists.
module dmap_sram_monitor (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR,
  input logic [63:0] A_DIN
);
  import dmap_mbist_monitor_pkg::*;

  int array = -1;
  longint accept = -1;             // edge A of the test being checked
  longint seen = -1;
  int run = -1;
  int enabled = 0;
  int checked = 0;
  int tests = 0;
  int errors = 0;

  function automatic int array_of(string path);
    int bank;
    bank = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[")
        bank = path.getc(i + 7) - "0";
    for (int i = 0; i + 10 < path.len(); i++)
      if (path.substr(i, i + 10) == "prior_store")
        return bank + 4;
    return bank;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 10)
      $error("%0.3f ns: array %0d: %s", $realtime, array, message);
  endfunction

  initial begin
    array = array_of($sformatf("%m"));
    if (array < 0 || array > 7)
      $error("SRAM monitor at %m cannot tell its array");
  end

  // a new test from the edge at which the bench saw cell_ready fall
  function automatic void follow();
    if (dmap_tb.mbist_accept_edge >= 0 && dmap_tb.mbist_accept_edge != seen) begin
      load(dmap_tb.test_name, dmap_tb.case_dir);
      accept = dmap_tb.mbist_accept_edge;
      seen = accept;
      run = dmap_tb.mbist_current;
      enabled = 0;
      tests++;
    end
  endfunction

  always @(posedge dmap_tb.clk_dmap) begin
    follow();
    if (accept >= 0 && dmap_tb.cycle == accept + dmap_tb.mbist_run_cycles + 2) begin
      if (enabled != OPERATIONS / 4) begin
        errors++;
        $error("array %0d: enabled in %0d cycles of the test from edge %0d, expected %0d", array, enabled, accept,
               OPERATIONS / 4);
      end
      accept = -1;
    end
  end

  // every edge of the SRAM clock from A to DONE carries operation n = edge - A - 2,
  // or nothing for an array whose turn it is not
  always @(posedge A_CLK) begin
    longint n;
    logic [75:0] op;
    bit active;
    follow();
    if (accept >= 0 && dmap_tb.cycle >= accept && dmap_tb.cycle <= accept + dmap_tb.mbist_run_cycles) begin
      n = dmap_tb.cycle - accept - 2;
      op = (n >= 0 && n < OPERATIONS) ? ops[n] : '0;
      active = n >= 0 && n < OPERATIONS && int'(op[75:74]) == array % 4;
      if (A_MEN !== active) begin
        error($sformatf("A_MEN %b at operation %0d, expected %b", A_MEN, n, active));
      end else if (active) begin
        enabled++;
        if (A_WEN !== op[73] || A_REN !== !op[73] || A_ADDR !== op[72:64])
          error($sformatf("operation %0d: A_WEN %b A_REN %b A_ADDR %h, expected a %s of row %h", n, A_WEN, A_REN,
                          A_ADDR, op[73] ? "write" : "read", op[72:64]));
        else if (op[73] && A_DIN !== op[63:0])
          error($sformatf("operation %0d: A_DIN %h, expected %h", n, A_DIN, op[63:0]));
        checked++;
      end
    end
  end

  // Defects of the current run: a stuck cell is set again after every edge, and a
  // flip lands between the edges that apply operations n - 1 and n.
  always @(negedge dmap_tb.clk_dmap) begin
    logic [47:0] defect;
    if (accept >= 0)
      for (int i = 0; i < defect_count; i++) begin
        defect = defects[i];
        if (int'(defect[7:0]) == run && int'(defect[10:8]) == array) begin
          if (defect[27:26] == 2'd2) begin
            if (dmap_tb.cycle == accept + 2 + longint'(defect[47:32]))
              i_SRAM_1P_behavioral_bm_bist.memory[defect[19:11]][defect[25:20]] ^= 1'b1;
          end else begin
            i_SRAM_1P_behavioral_bm_bist.memory[defect[19:11]][defect[25:20]] = defect[26];
          end
        end
      end
  end

  final
    $display("SRAM monitor, array %0d: %0d tests, %0d operations checked, %0d errors", array, tests, checked, errors);
endmodule

// Result registers of the engine, at RTL only: the netlists have no such
// instance, so nothing binds there.
module dmap_mbist_probe (
  input logic       clk,
  input logic       running,
  input logic       done,
  input logic [7:0] mask,
  input logic [2:0] first_array,
  input logic [8:0] first_row
);
  logic [19:0] held;
  bit done_before = 1'b0;
  bit running_before = 1'b0;
  longint rise = -1;
  int done_edges = 0;
  int runs = 0;

  // while DONE is set no edge may change the result
  always @(posedge clk) begin
    if (done_before && done === 1'b1 && {mask, first_array, first_row} !== held)
      $error("%0.3f ns: result %h changed to %h while DONE was set", $realtime, held, {mask, first_array, first_row});
    if (done === 1'b1)
      done_edges++;
    held = {mask, first_array, first_row};
    done_before = done === 1'b1;

    // RUNNING from edge A to DONE at A + the run's cycles, where the bench timed
    // the test by cell_ready
    if (!running_before && running === 1'b1)
      rise = dmap_tb.cycle - 1;
    if (running_before && running !== 1'b1 && rise >= 0) begin
      runs++;
      if (done !== 1'b1 && dmap_tb.dmap_rst_n)
        $error("%0.3f ns: RUNNING fell without DONE", $realtime);
      else if (done === 1'b1 && dmap_tb.cycle - 1 - rise != dmap_tb.mbist_run_cycles)
        $error("%0.3f ns: RUNNING high for %0d cycles, expected %0d", $realtime, dmap_tb.cycle - 1 - rise,
               dmap_tb.mbist_run_cycles);
      if (dmap_tb.mbist_accept_edge > rise - 8 && dmap_tb.mbist_accept_edge != rise)
        $error("%0.3f ns: RUNNING rose at edge %0d, the bench saw edge A at %0d", $realtime, rise,
               dmap_tb.mbist_accept_edge);
    end
    running_before = running === 1'b1;
  end

  final
    $display("result probe: %0d runs, %0d edges with DONE set", runs, done_edges);
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist dmap_sram_monitor u_sram_monitor (.*);
bind dmap_mbist dmap_mbist_probe u_result_probe (.*);
