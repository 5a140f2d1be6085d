module dmap_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_FIRST = 10.0;          // time of hclk edge 0
  localparam real DRIVE = 1.0;                // ns after an hclk edge at which the master drives
  localparam real HRESETN_FALL = 6.3;         // ns into a cycle
  localparam int HRESETN_EDGES = 3;           // from the cycle in which hresetn falls to R0
  localparam real BEFORE_EDGE = 1.5;          // a placed clk_dmap edge ahead of its hclk edge
  localparam real HELD_DELAY = 7.0;           // verdict and result paths, at their bound
  localparam real AMBIGUOUS = 0.05;
  localparam real SAME_TIME = 0.0005;
  localparam real WATCHDOG_NS = 5.0e6;

  // REGISTERS
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h024;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h028;
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [31:0] START_INJECT = 32'h0000_A503;
  localparam logic [31:0] START_PLAIN = 32'h0000_A501;
  localparam logic [31:0] START_ARRAY5_TOP = 32'h0000_A537;   // INJECT_ARRAY 5, INJECT_TARGET 1
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0001;
  localparam logic [31:0] STATUS_PASS = 32'h0000_0002;
  localparam logic [31:0] STATUS_REFUSED = 32'h0000_0008;
  localparam logic [31:0] STATUS_INJECT = 32'h0000_0016;
  localparam logic [31:0] STATUS_ARRAY5_TOP = 32'h00FF_D206;

  // BUS KINDS
  localparam int BUS_IDLE = 0;
  localparam int BUS_READ = 1;
  localparam int BUS_WRITE = 2;

  // READ WINDOWS
  localparam int SHORT_WINDOW = 16;
  localparam int LONG_WINDOW = 34;
  localparam int END_EDGE = 20;               // R20 for a test that ends long after the release

  // SKEWS
  // Transport delays of the RUNNING and DONE wires into the register slave, in pairs. The first seven hold
  // one path at 0.5 ns. The rest put both at 2 ns or more, so that both changes arrive after the hclk edge
  // that follows their clk_dmap edge by 1.5 ns.
  localparam int SKEWS = 14;
  real running_skews [SKEWS] = '{0.0, 0.5, 2.0, 5.0, 0.5, 0.5, 0.5, 2.0, 2.0, 2.5, 2.0, 4.0, 2.0, 7.0};
  real done_skews [SKEWS] = '{0.5, 0.5, 0.5, 0.5, 0.0, 2.0, 5.0, 2.0, 2.5, 2.0, 4.0, 2.0, 7.0, 2.0};

  // RESULT
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit near(realtime first, realtime second);
    return first - second < SAME_TIME && second - first < SAME_TIME;
  endfunction

  // HCLK
  logic hclk = 1'b0;

  initial begin
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  function automatic realtime edge_time(int index);
    return HCLK_FIRST + index * HCLK_PERIOD;
  endfunction

  function automatic int last_edge(realtime at);
    return int'($floor((at - HCLK_FIRST) / HCLK_PERIOD + 1.0e-6));
  endfunction

  // CLK_DMAP
  // The bench places chosen edges at chosen times. The generator reaches each one by stretching the low
  // phase of the cycle before it, never by shortening a cycle.
  logic clk_dmap = 1'b0;
  real dmap_period = 7.142;
  realtime dmap_next_rise = 3.3;
  realtime dmap_targets [$];

  initial begin
    realtime nominal;
    if (!$value$plusargs("period_ns=%f", dmap_period))
      dmap_period = 7.142;
    forever begin
      #(dmap_next_rise - $realtime);
      nominal = $realtime + dmap_period;
      while (dmap_targets.size() > 0 && dmap_targets[0] < nominal - SAME_TIME) begin
        fail($sformatf("clk_dmap edge at %0.3f ns missed", dmap_targets[0]));
        void'(dmap_targets.pop_front());
      end
      if (dmap_targets.size() > 0 && dmap_targets[0] < nominal + dmap_period - SAME_TIME)
        dmap_next_rise = dmap_targets.pop_front();
      else
        dmap_next_rise = nominal;
      clk_dmap = 1'b1;
      #(dmap_period / 2.0);
      clk_dmap = 1'b0;
    end
  end

  function automatic void place_dmap_edge(realtime at);
    if (dmap_targets.size() > 0 && near(dmap_targets[$], at))
      return;
    if (at < dmap_next_rise + dmap_period)
      fail($sformatf("clk_dmap edge at %0.3f ns placed too late", at));
    if (dmap_targets.size() > 0 && at < dmap_targets[$] + dmap_period)
      fail($sformatf("clk_dmap edge at %0.3f ns placed too close to the one before", at));
    dmap_targets.push_back(at);
  endfunction

  // DESIGN
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [8:0] cfg_word;
  logic cfg_changed;
  logic cfg_current;
  logic [32:0] status_word = '0;
  logic status_update = 1'b0;
  logic status_reload = 1'b0;
  logic dmap_up = 1'b1;
  logic mbist_start;
  logic [4:0] mbist_command;
  logic mbist_waiting;
  logic mbist_answer;
  logic mbist_due;
  logic mbist_due_h;
  logic mbist_running;
  logic mbist_done;
  logic mbist_refused;
  logic [7:0] mbist_mask;
  logic [2:0] mbist_first_array;
  logic [8:0] mbist_first_row;

  logic dmap_rst_n = 1'b0;
  logic [8:0] dmap_cfg_word;
  logic dmap_cfg_valid;
  logic dmap_start;
  logic [4:0] dmap_command;
  logic dmap_decided;

  assign hready = hreadyout;

  // Release 2.4 has no mbist_due, so both instances leave it to the wildcard. With that release the
  // wire stays undriven and unused.
  assign mbist_due = mbist_due_h;

  dmap_ahb_regs u_regs (.*);

  dmap_config_cdc u_config_cdc (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .cfg_word_h      (cfg_word),
    .cfg_changed_h   (cfg_changed),
    .cfg_current_h   (cfg_current),
    .mbist_start_h   (mbist_start),
    .mbist_command_h (mbist_command),
    .mbist_waiting_h (mbist_waiting),
    .mbist_answer_h  (mbist_answer),
    .clk             (clk_dmap),
    .rst_n           (dmap_rst_n),
    .cfg_word        (dmap_cfg_word),
    .cfg_valid       (dmap_cfg_valid),
    .mbist_start     (dmap_start),
    .mbist_command   (dmap_command),
    .mbist_decided   (dmap_decided),
    .*
  );

  // SELF-TEST MODEL
  logic claim;                      // a start waits for its decision
  logic claim_refused;              // it arrived while a test ran
  logic decide_due;                 // a held decision is made at the next edge
  logic test_running;
  logic test_done;
  logic test_refused;               // no reset
  logic [7:0] test_mask;            // result, no reset
  logic [2:0] test_first_array;
  logic [8:0] test_first_row;

  bit hold_decision = 1'b0;
  realtime decide_time = -1.0;
  realtime finish_time = -1.0;
  logic [7:0] finish_mask;
  logic [2:0] finish_first_array;
  logic [8:0] finish_first_row;
  realtime decided_at = -1.0;
  bit decided_refused;
  realtime finished_at = -1.0;

  assign dmap_decided = hold_decision ? claim && decide_due : claim || (dmap_start && test_running);

  always @(posedge clk_dmap or negedge dmap_rst_n) begin
    if (!dmap_rst_n) begin
      claim <= 1'b0;
      claim_refused <= 1'b0;
      decide_due <= 1'b0;
      test_running <= 1'b0;
      test_done <= 1'b0;
    end else begin
      decide_due <= hold_decision && near(dmap_next_rise, decide_time);

      if (dmap_decided) begin
        decided_at = $realtime;
        decided_refused = !claim || claim_refused || test_running;
        claim <= 1'b0;
        test_refused <= decided_refused;
        if (!decided_refused) begin
          test_running <= 1'b1;
          test_done <= 1'b0;
        end
      end else if (dmap_start) begin
        if (claim)
          fail("a start reached the model while another waited for its decision");
        claim <= 1'b1;
        claim_refused <= test_running;
      end

      if (test_running && near($realtime, finish_time)) begin
        finished_at = $realtime;
        test_running <= 1'b0;
        test_done <= 1'b1;
        test_mask <= finish_mask;
        test_first_array <= finish_first_array;
        test_first_row <= finish_first_row;
      end
    end
  end

  // PATHS INTO THE REGISTER SLAVE
  real running_delay = 0.5;
  real done_delay = 0.5;
  realtime running_arrivals [$];
  logic running_levels [$];

  always @(test_running) begin
    running_arrivals.push_back($realtime + running_delay);
    running_levels.push_back(test_running);
    mbist_running <= #(running_delay) test_running;
  end

  always @(test_done)
    mbist_done <= #(done_delay) test_done;

  always @(test_refused)
    mbist_refused <= #(HELD_DELAY) test_refused;

  always @(test_mask or test_first_array or test_first_row)
    {mbist_mask, mbist_first_array, mbist_first_row} <= #(HELD_DELAY) {test_mask, test_first_array, test_first_row};

  // AHB MASTER
  int data_kind = BUS_IDLE;
  logic [11:0] data_address;
  logic [31:0] data_value;
  int data_edge;
  logic [31:0] last_read;
  logic [31:0] status_reads [int];  // MBIST_STATUS by the hclk edge that begins the data phase

  // Called DRIVE after an hclk edge, returns DRIVE after the next one.
  task automatic bus_cycle(input int kind, input logic [11:0] address, input logic [31:0] value);
    hwdata = data_kind == BUS_WRITE ? data_value : 32'h0;
    hsel = kind != BUS_IDLE;
    htrans = kind != BUS_IDLE ? TRANS_NONSEQ : TRANS_IDLE;
    hwrite = kind == BUS_WRITE;
    haddr = address;
    hsize = SIZE_WORD;
    @(posedge hclk);
    if (data_kind == BUS_READ) begin
      last_read = hrdata;
      if (data_address == ADDR_MBIST_STATUS)
        status_reads[data_edge] = hrdata;
    end
    data_kind = hresetn ? kind : BUS_IDLE;
    data_address = address;
    data_value = value;
    data_edge = last_edge($realtime);
    #(DRIVE);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      bus_cycle(BUS_IDLE, 12'h000, 32'h0);
  endtask

  task automatic write_control(input logic [31:0] value);
    bus_cycle(BUS_WRITE, ADDR_MBIST_CTRL, value);
    idle(1);
  endtask

  task automatic check_status(input logic [31:0] expected, input string what);
    bus_cycle(BUS_READ, ADDR_MBIST_STATUS, 32'h0);
    idle(1);
    if (last_read !== expected)
      fail($sformatf("%s: MBIST_STATUS read 0x%06h, expected 0x%06h", what, last_read, expected));
  endtask

  task automatic wait_status(input logic [31:0] expected, input int limit, input string what);
    bit seen = 1'b0;
    bus_cycle(BUS_READ, ADDR_MBIST_STATUS, 32'h0);
    for (int cycle = 0; cycle < limit && !seen; cycle++) begin
      bus_cycle(BUS_READ, ADDR_MBIST_STATUS, 32'h0);
      seen = last_read === expected;
    end
    idle(1);
    if (!seen)
      fail($sformatf("%s: MBIST_STATUS never read 0x%06h in %0d cycles, last 0x%06h", what, expected, limit,
                     last_read));
  endtask

  task automatic wait_crossed(input string what);
    for (int cycle = 0; cycle < 60 && mbist_waiting !== 1'b0; cycle++)
      idle(1);
    if (mbist_waiting !== 1'b0)
      fail($sformatf("%s: the start never left the hclk side", what));
  endtask

  // HRESETN
  int r0;                           // hclk edge index of R0

  task automatic hresetn_fall();
    #(HRESETN_FALL - DRIVE);
    hresetn = 1'b0;
    r0 = last_edge($realtime) + HRESETN_EDGES;
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic release_and_read(input int reads);
    while (last_edge($realtime) < r0)
      idle(1);
    hresetn = 1'b1;
    repeat (reads)
      bus_cycle(BUS_READ, ADDR_MBIST_STATUS, 32'h0);
    idle(1);
  endtask

  // MODEL CONTROL
  task automatic arm_finish(input realtime at, input logic [7:0] mask, input logic [2:0] first_array,
                            input logic [8:0] first_row);
    place_dmap_edge(at);
    finish_time = at;
    finish_mask = mask;
    finish_first_array = first_array;
    finish_first_row = first_row;
  endtask

  task automatic arm_decision(input realtime at);
    place_dmap_edge(at);
    decide_time = at;
  endtask

  task automatic start_test(input logic [31:0] control, input string what);
    write_control(control);
    wait_status(STATUS_RUNNING, 40, what);
  endtask

  task automatic end_test_now(input logic [7:0] mask, input logic [2:0] first_array, input logic [8:0] first_row);
    arm_finish(dmap_next_rise + 5.0 * dmap_period, mask, first_array, first_row);
  endtask

  task automatic settle();
    idle(40);
    if (test_running !== 1'b0 || claim !== 1'b0)
      fail("the model is not idle after the run");
    hold_decision = 1'b0;
    decide_time = -1.0;
    finish_time = -1.0;
  endtask

  // EXPECTED READS
  // Read k has its data phase after edge Rk. A level reaches a synchronizer's first stage on the first
  // hclk edge after it arrives, and not before R1. A change shows two edges later.
  int done_from;                    // first read that shows DONE, 0 for none
  logic [31:0] done_value;
  int refused_from;                 // first read that shows REFUSED, 0 for none

  function automatic int first_edge(realtime at);
    realtime offset = at - edge_time(r0);
    int index = int'($floor(offset / HCLK_PERIOD)) + 1;
    realtime from_edge = offset - (index - 1) * HCLK_PERIOD;
    if (offset < HCLK_PERIOD - AMBIGUOUS)
      return 1;
    if (from_edge < AMBIGUOUS || from_edge > HCLK_PERIOD - AMBIGUOUS)
      fail($sformatf("arrival at %0.3f ns is too close to an hclk edge", at));
    return index;
  endfunction

  function automatic int shows_from(realtime at);
    return first_edge(at) + 2;
  endfunction

  function automatic logic running_at(realtime at);
    logic level = 1'b0;
    foreach (running_arrivals[i])
      if (running_arrivals[i] < at)
        level = running_levels[i];
    return level;
  endfunction

  function automatic logic [31:0] expected_status(int read);
    logic [31:0] value = '0;
    if (read >= 3)
      value[0] = running_at(edge_time(r0 + read - 2));
    if (refused_from > 0 && read >= refused_from)
      value[3] = 1'b1;
    if (done_from > 0 && read >= done_from)
      value = done_value;
    return value;
  endfunction

  function automatic void expect_end(realtime end_time, logic [31:0] value);
    int running_edge = shows_from(end_time + running_delay);
    int done_edge = shows_from(end_time + done_delay);
    done_from = running_edge > done_edge ? running_edge : done_edge;
    done_value = value;
  endfunction

  function automatic void expect_none();
    done_from = 0;
    refused_from = 0;
  endfunction

  // CHECK
  int case_runs;
  int case_reads;
  int case_wrong;

  function automatic void check_reads(int case_number, string run_name, int reads);
    string seen = "";
    string wanted = "";
    int wrong = 0;
    foreach (running_arrivals[i])
      if (running_arrivals[i] > edge_time(r0) && running_arrivals[i] < edge_time(r0 + reads))
        void'(first_edge(running_arrivals[i]));
    for (int read = 1; read <= reads; read++) begin
      logic [31:0] value = status_reads.exists(r0 + read) ? status_reads[r0 + read] : 32'hx;
      logic [31:0] expected = expected_status(read);
      seen = {seen, $sformatf(" %06h", value)};
      wanted = {wanted, $sformatf(" %06h", expected)};
      if (value !== expected) begin
        wrong++;
        errors++;
        $error("case %0d, %s: read after R%0d gave 0x%06h, expected 0x%06h", case_number, run_name, read,
               value, expected);
      end
    end
    if (wrong > 0) begin
      $display("case %0d, %s: reads after R1 to R%0d:%s", case_number, run_name, reads, seen);
      $display("case %0d, %s: expected           :%s", case_number, run_name, wanted);
    end
    case_runs++;
    case_reads += reads;
    case_wrong += wrong;
  endfunction

  function automatic void check_model(string run_name, realtime decision, bit refused, realtime finish);
    if (decision >= 0.0 && (!near(decided_at, decision) || decided_refused != refused))
      fail($sformatf("%s: the model decided at %0.3f ns with refused %0d, expected %0.3f ns with refused %0d",
                     run_name, decided_at, decided_refused, decision, refused));
    if (finish >= 0.0 && !near(finished_at, finish))
      fail($sformatf("%s: the model ended the test at %0.3f ns, not at %0.3f ns", run_name, finished_at,
                     finish));
  endfunction

  function automatic void begin_case();
    case_runs = 0;
    case_reads = 0;
    case_wrong = 0;
  endfunction

  function automatic void end_case(int case_number, string title);
    $display("case %0d, %s: %0d runs, %0d reads checked, %0d wrong", case_number, title, case_runs,
             case_reads, case_wrong);
  endfunction

  function automatic string skew_name(int skew);
    return $sformatf("RUNNING %0.1f ns, DONE %0.1f ns", running_skews[skew], done_skews[skew]);
  endfunction

  // CASE 1
  task automatic case_end_at_release();
    begin_case();
    for (int position = 1; position <= 2; position++) begin
      for (int skew = 0; skew < SKEWS; skew++) begin
        string run_name = $sformatf("%s, test end 1.5 ns before R%0d", skew_name(skew), position);
        realtime end_time;
        start_test(START_INJECT, run_name);
        running_delay = running_skews[skew];
        done_delay = done_skews[skew];
        hresetn_fall();
        end_time = edge_time(r0 + position) - BEFORE_EDGE;
        arm_finish(end_time, 8'h01, 3'd0, 9'd0);
        expect_none();
        expect_end(end_time, STATUS_INJECT);
        release_and_read(SHORT_WINDOW);
        check_reads(1, run_name, SHORT_WINDOW);
        check_model(run_name, -1.0, 1'b0, end_time);
        settle();
        check_status(STATUS_INJECT, {run_name, ", later"});
      end
    end
    end_case(1, "injected test ends near R1 or R2");
  endtask

  // CASE 2
  task automatic case_start_at_release();
    begin_case();
    for (int position = 1; position <= 3; position++) begin
      for (int skew = 0; skew < SKEWS; skew++) begin
        string run_name = $sformatf("%s, start taken 1.5 ns before R%0d", skew_name(skew), position);
        realtime decision;
        realtime end_time;
        start_test(START_INJECT, {run_name, ", earlier test"});
        end_test_now(8'h01, 3'd0, 9'd0);
        wait_status(STATUS_INJECT, 40, {run_name, ", earlier test"});
        running_delay = running_skews[skew];
        done_delay = done_skews[skew];
        hold_decision = 1'b1;
        write_control(START_PLAIN);
        check_status(32'h0, {run_name, ", after the start write"});
        wait_crossed(run_name);
        hresetn_fall();
        decision = edge_time(r0 + position) - BEFORE_EDGE;
        end_time = edge_time(r0 + END_EDGE) - BEFORE_EDGE;
        arm_decision(decision);
        arm_finish(end_time, 8'h00, 3'd0, 9'd0);
        expect_none();
        expect_end(end_time, STATUS_PASS);
        release_and_read(LONG_WINDOW);
        check_reads(2, run_name, LONG_WINDOW);
        check_model(run_name, decision, 1'b0, end_time);
        settle();
        check_status(STATUS_PASS, {run_name, ", later"});
      end
    end
    end_case(2, "start accepted near R1 to R3, earlier DONE never shown");
  endtask

  // CASE 3
  // The refusal on a later edge than the test's end stands for a start refused because the block was
  // busy. The model makes that decision late, which the ports cannot tell apart.
  task automatic case_refusal_with_end();
    begin_case();
    for (int position = 1; position <= 3; position++) begin
      for (int skew = 0; skew < SKEWS; skew++) begin
        string run_name = $sformatf("%s, test end 1.5 ns before R1, refusal 1.5 ns before R%0d", skew_name(skew),
                                    position);
        realtime decision;
        realtime end_time;
        start_test(START_INJECT, run_name);
        running_delay = running_skews[skew];
        done_delay = done_skews[skew];
        hold_decision = 1'b1;
        write_control(START_PLAIN);
        check_status(STATUS_RUNNING, {run_name, ", after the second start write"});
        wait_crossed(run_name);
        hresetn_fall();
        end_time = edge_time(r0 + 1) - BEFORE_EDGE;
        decision = edge_time(r0 + position) - BEFORE_EDGE;
        arm_finish(end_time, 8'h01, 3'd0, 9'd0);
        arm_decision(decision);
        expect_none();
        refused_from = shows_from(decision);
        release_and_read(SHORT_WINDOW);
        check_reads(3, run_name, SHORT_WINDOW);
        check_model(run_name, decision, 1'b1, end_time);
        settle();
        check_status(STATUS_REFUSED, {run_name, ", later"});
      end
    end
    end_case(3, "refusal on the test's last edge near R1, or after it");
  endtask

  // CASE 4
  task automatic case_refusal_after_release();
    realtime decisions [3];
    string places [3] = '{"0.5 ns after the release", "1.5 ns before R2", "1.5 ns before R3"};
    begin_case();
    for (int place = 0; place < 3; place++) begin
      for (int skew = 0; skew < SKEWS; skew++) begin
        string run_name = $sformatf("%s, refusal %s, test end 1.5 ns before R%0d", skew_name(skew), places[place],
                                    END_EDGE);
        realtime end_time;
        start_test(START_INJECT, run_name);
        running_delay = running_skews[skew];
        done_delay = done_skews[skew];
        hold_decision = 1'b1;
        write_control(START_PLAIN);
        wait_crossed(run_name);
        hresetn_fall();
        decisions = '{edge_time(r0) + DRIVE + 0.5, edge_time(r0 + 2) - BEFORE_EDGE,
                       edge_time(r0 + 3) - BEFORE_EDGE};
        end_time = edge_time(r0 + END_EDGE) - BEFORE_EDGE;
        arm_decision(decisions[place]);
        arm_finish(end_time, 8'h01, 3'd0, 9'd0);
        expect_none();
        refused_from = shows_from(decisions[place]);
        release_and_read(LONG_WINDOW);
        check_reads(4, run_name, LONG_WINDOW);
        check_model(run_name, decisions[place], 1'b1, end_time);
        settle();
        check_status(STATUS_REFUSED, {run_name, ", later"});
      end
    end
    end_case(4, "refusal after the release, test ends later");
  endtask

  // CASE 5
  task automatic case_regression();
    realtime end_time;
    string run_name = "test ended before hresetn";
    begin_case();
    running_delay = 0.5;
    done_delay = 0.5;
    start_test(START_INJECT, run_name);
    end_test_now(8'h01, 3'd0, 9'd0);
    end_time = finish_time;
    wait_status(STATUS_INJECT, 40, run_name);
    idle(20);
    hresetn_fall();
    expect_none();
    expect_end(end_time, STATUS_INJECT);
    release_and_read(SHORT_WINDOW);
    check_reads(5, run_name, SHORT_WINDOW);
    settle();
    check_status(STATUS_INJECT, {run_name, ", later"});

    for (int skew = 0; skew < SKEWS; skew++) begin
      run_name = $sformatf("%s, test end 1.5 ns before R%0d", skew_name(skew), END_EDGE);
      start_test(START_ARRAY5_TOP, run_name);
      running_delay = running_skews[skew];
      done_delay = done_skews[skew];
      hresetn_fall();
      end_time = edge_time(r0 + END_EDGE) - BEFORE_EDGE;
      arm_finish(end_time, 8'h20, 3'd5, 9'h1FF);
      expect_none();
      expect_end(end_time, STATUS_ARRAY5_TOP);
      release_and_read(LONG_WINDOW);
      check_reads(5, run_name, LONG_WINDOW);
      check_model(run_name, -1.0, 1'b0, end_time);
      settle();
      check_status(STATUS_ARRAY5_TOP, {run_name, ", later"});
    end
    end_case(5, "test ended long before hresetn or ends long after the release");
  endtask

  // SEQUENCE
  initial begin
    repeat (5)
      @(posedge hclk);
    #(DRIVE);
    dmap_rst_n = 1'b1;
    hresetn = 1'b1;
    idle(40);
    if (cfg_current !== 1'b1)
      fail("the configuration has not crossed after the resets");

    case_end_at_release();
    case_start_at_release();
    case_refusal_with_end();
    case_refusal_after_release();
    case_regression();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
