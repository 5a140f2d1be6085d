--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -23,6 +23,8 @@
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h444D_4150;
+  localparam logic [31:0] CONFIG_MASK = 32'h1FF;
+  localparam int LLR_WIDTH_FIELD = 7;            // CONFIG[8:7]
 
   localparam logic [1:0] TRANS_IDLE = 2'd0;
   localparam logic [1:0] TRANS_BUSY = 2'd1;
@@ -156,6 +158,7 @@
   int block_points [MAX_BLOCKS];
   int block_bits [MAX_BLOCKS];
   int block_passes [MAX_BLOCKS];
+  logic [1:0] block_width [MAX_BLOCKS];  // LLR_WIDTH
   int block_misplaced [MAX_BLOCKS];
   int block_llr_base [MAX_BLOCKS+1];
   int block_set_base [MAX_BLOCKS+1];
@@ -171,6 +174,11 @@
     return (modulation == MOD_QPSK) ? 4 : (modulation == MOD_QAM16) ? 16 : 64;
   endfunction
 
+  // largest LLR magnitude at each LLR_WIDTH, 2^(W-1) - 1 for W = 8 - LLR_WIDTH
+  function automatic int llr_limit(logic [1:0] llr_width);
+    return (1 << (7 - int'(llr_width))) - 1;
+  endfunction
+
   function automatic string mod_name(int modulation);
     case (modulation)
       0: return "qpsk";
@@ -215,6 +223,7 @@
       block_points[b] = (config_word[CFG_LONG] ? 64800 : 16200) / block_bits[b];
       block_passes[b] = (config_word[CFG_LONG] || config_word[CFG_MOD_LSB +: 2] == MOD_QPSK)
                         ? 1 : int'(config_word[CFG_PASSES_LSB +: 2]) + 1;
+      block_width[b] = config_word[LLR_WIDTH_FIELD +: 2];
       block_llr_base[b+1] = block_llr_base[b] + block_passes[b] * block_points[b];
       block_set_base[b+1] = block_set_base[b] + block_passes[b] - 1;
     end
@@ -330,6 +339,9 @@
   realtime last_beat_time = 0.0;
   bit ready_state = 1'b1;
   int ready_run = 0;
+  longint width_beats [4];
+  longint width_high [4];          // LLRs at +S
+  longint width_low [4];           // LLRs at -S
 
   // CELL SOURCE
   int cell_next = 0;               // next line of cells.hex
@@ -550,6 +562,7 @@
                      llr_beat, points));
     if (bits < 8 && (llr_data >> (8 * bits)) !== 64'h0)
       fail($sformatf("block %0d point %0d: unused bytes of %h not zero", llr_block, llr_beat, llr_data));
+    check_llr_range();
 
     if (llr_beat == 0) begin
       if (llr_pass > 0 && prior_set <= block_set_base[llr_block] + llr_pass - 1)
@@ -598,6 +611,25 @@
     end
   endtask
 
+  // Every used byte holds a value within the block's own limit, so a beat at the
+  // wrong width fails here as well as against the case.
+  task automatic check_llr_range();
+    logic [1:0] llr_width;
+    int limit;
+    int value;
+    llr_width = block_width[llr_block];
+    limit = llr_limit(llr_width);
+    width_beats[llr_width]++;
+    for (int k = 0; k < block_bits[llr_block]; k++) begin
+      value = int'($signed(llr_data[8*k +: 8]));
+      if (value > limit || value < -limit)
+        fail($sformatf("block %0d pass %0d point %0d: LLR %0d in byte %0d outside +-%0d", llr_block, llr_pass + 1,
+                       llr_beat, value, k, limit));
+      width_high[llr_width] += longint'(value == limit);
+      width_low[llr_width] += longint'(value == -limit);
+    end
+  endtask
+
   // STREAM PROTOCOL CHECKS
   a_reset_quiet: assert property (@(posedge clk_dmap) disable iff (!checks_on)
       !dmap_rst_n |-> !cell_ready && !prior_ready && !llr_valid)
@@ -767,8 +799,8 @@
   function automatic void note_write(ahb_op_t op);
     if (!(op.write && op.select && op.trans[1] && op.size == 3'd2 && hresetn))
       return;
-    if (op.addr[11:2] == ADDR_CONFIG[11:2] && config_shadow != (op.wdata & 32'h7F)) begin
-      config_shadow = op.wdata & 32'h7F;
+    if (op.addr[11:2] == ADDR_CONFIG[11:2] && config_shadow != (op.wdata & CONFIG_MASK)) begin
+      config_shadow = op.wdata & CONFIG_MASK;
       config_change_time = $realtime;
     end
     if (op.addr[11:2] == ADDR_IRQ_ENABLE[11:2] && irq_enable_shadow != op.wdata[1:0]) begin
@@ -1049,6 +1081,10 @@
     if (prior_set != prior_set_stop || sets_owed != 0)
       fail($sformatf("write set %0d next of %0d, with %0d owed at the end", prior_set, prior_set_stop, sets_owed));
     print_rates();
+    for (int w = 0; w < 4; w++)
+      if (width_beats[w] > 0)
+        $display("LLR_WIDTH %0d: %0d beats, %0d LLRs at +%0d, %0d at -%0d", w, width_beats[w], width_high[w],
+                 llr_limit(2'(w)), width_low[w], llr_limit(2'(w)));
     $display("%s: %0d cells, %0d prior writes, %0d beats, %0d AHB transfers, largest turnaround %0d over %0d",
              test_name, cells_taken, writes_taken, beats_taken, ahb_transfers, turnaround_max, turnaround_count);
     if (errors == 0)
@@ -1483,6 +1519,7 @@
     int seen_block_event;
     int seen_framing_event;
     int last_blocks;
+    int last_framing_block = 1;      // the width blocks follow
 
     // reset values, read from the first cycle after hresetn, while the dmap
     // domain is still in reset
@@ -1521,7 +1558,7 @@
     ops.push_back(op_read(ADDR_IRQ_ENABLE));
     ops.push_back(op_read(ADDR_CONFIG));
     ahb_run(ops);
-    expect_op(ops[1], 32'h7E, "CONFIG after writing FFFFFFFE");
+    expect_op(ops[1], 32'h1FE, "CONFIG after writing FFFFFFFE");
     expect_op(ops[3], 32'h55, "CONFIG after writing 55");
     expect_op(ops[5], 32'h2A, "CONFIG after writing 2A");
     expect_op(ops[7], 32'h3, "IRQ_ENABLE after writing FFFFFFFF");
@@ -1543,9 +1580,9 @@
     ops.push_back(op_write(12'h804, 32'hFFFF_FFFF));
     ops.push_back(op_write(12'h818, 32'hFFFF_FFFF));
     ops.push_back(op_write(12'hFFC, 32'hFFFF_FFFF));
-    ops.push_back(op_write(ADDR_CONFIG, 32'h7F, 3'd2, TRANS_NONSEQ, 1'b0));
-    ops.push_back(op_write(ADDR_CONFIG, 32'h7F, 3'd2, TRANS_IDLE));
-    ops.push_back(op_write(ADDR_CONFIG, 32'h7F, 3'd2, TRANS_BUSY));
+    ops.push_back(op_write(ADDR_CONFIG, 32'h1FF, 3'd2, TRANS_NONSEQ, 1'b0));
+    ops.push_back(op_write(ADDR_CONFIG, 32'h1FF, 3'd2, TRANS_IDLE));
+    ops.push_back(op_write(ADDR_CONFIG, 32'h1FF, 3'd2, TRANS_BUSY));
     ops.push_back(op_write(ADDR_CONFIG, 32'hFF, 3'd0));
     ops.push_back(op_write(12'h005, 32'hFFFF_FFFF, 3'd0));
     ops.push_back(op_write(ADDR_CONFIG, 32'hFFFF, 3'd1));
@@ -1596,12 +1633,12 @@
     cell_gap_pct = 20;
     ready_mode = READY_RANDOM;
     ready_pct = 60;
-    cell_hold = block_count - 1;
-    start_stream(0, block_count - 1, block_count - 1);
+    cell_hold = last_framing_block;
+    start_stream(0, last_framing_block, last_framing_block);
     seen_block_event = 0;
     seen_framing_event = 0;
     last_blocks = 0;
-    while (last_blocks < block_count - 1) begin
+    while (last_blocks < last_framing_block) begin
       ops.delete();
       enable = 2'($urandom);
       ops.push_back(op_write(ADDR_IRQ_ENABLE, 32'(enable)));
@@ -1613,7 +1650,7 @@
       framing_before = ops[3].rdata;
       // Near the end of a block the window after the clear is stretched over its completion, so the
       // loop is certain to see one block event whatever the lane count does to the timing.
-      if (blocks_done < block_count - 1 && llr_block == blocks_done && llr_pass == block_passes[llr_block] - 1
+      if (blocks_done < last_framing_block && llr_block == blocks_done && llr_pass == block_passes[llr_block] - 1
           && llr_beat + 40 >= block_points[llr_block]) begin
         wait (blocks_done > int'(blocks_before));
         repeat (100) @(posedge hclk);
@@ -1650,14 +1687,14 @@
     if (seen_block_event == 0)
       fail("bench: the polling loop saw no block complete");
     $display("polling saw %0d block and %0d framing count changes", seen_block_event, seen_framing_event);
-    expect_counts(block_count - 1, count_misplaced(0, block_count - 2), "before the last block");
+    expect_counts(last_framing_block, count_misplaced(0, last_framing_block - 1), "before the last block");
 
     // the last block sets both bits with nobody clearing them
     ahb_write(ADDR_IRQ_ENABLE, 32'h0);
     ahb_write(ADDR_IRQ_STATUS, 32'h3);
     cell_hold = -1;
     wait_beats(llr_stop);
-    expect_counts(block_count, count_misplaced(0, block_count - 1), "after the last block");
+    expect_counts(last_framing_block + 1, count_misplaced(0, last_framing_block), "after the last block");
     read_irq_status(status);
     if (status !== 32'h3)
       fail($sformatf("IRQ_STATUS %h after the last block, expected both events", status));
@@ -1686,6 +1723,97 @@
       fail("irq low with BLOCK_DONE set and enabled");
     read_irq_status(status);
     expect_read(ADDR_STATUS, 32'h2, "STATUS after the traffic");
+
+    // LLR width field and changes
+    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
+    check_width_field();
+    cell_gap_pct = 0;
+    ready_pct = 80;
+    prior_gap_pct = 10;
+    check_width_change(last_framing_block + 1);
+  endtask
+
+  // LLR_WIDTH read back at each value, beside other fields, and kept through
+  // writes of other sizes
+  task automatic check_width_field();
+    ahb_op_t ops[$];
+    logic [31:0] written [4] = '{32'hFFFF_FE7E, 32'h0000_00AA, 32'h0000_0154, 32'hFFFF_FF80};
+    for (int w = 0; w < 4; w++) begin
+      ops.push_back(op_write(ADDR_CONFIG, written[w]));
+      ops.push_back(op_read(ADDR_CONFIG));
+    end
+    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0000, 3'd0));
+    ops.push_back(op_write(12'h005, 32'h0000_0000, 3'd0));
+    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0000, 3'd1));
+    ops.push_back(op_read(ADDR_CONFIG));
+    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0100));
+    ops.push_back(op_write(ADDR_CONFIG, 32'hFFFF_FFFF, 3'd1));
+    ops.push_back(op_write(12'h005, 32'hFFFF_FFFF, 3'd0));
+    ops.push_back(op_read(ADDR_CONFIG));
+    ops.push_back(op_write(ADDR_CONFIG, 32'h0000_0000));
+    ops.push_back(op_read(ADDR_CONFIG));
+    ahb_run(ops);
+    for (int w = 0; w < 4; w++) begin
+      expect_op(ops[2*w+1], written[w] & CONFIG_MASK, $sformatf("CONFIG with LLR_WIDTH %0d", w));
+      if (ops[2*w+1].rdata[LLR_WIDTH_FIELD +: 2] !== 2'(w))
+        fail($sformatf("LLR_WIDTH reads %0d after writing %0d", ops[2*w+1].rdata[LLR_WIDTH_FIELD +: 2], w));
+    end
+    expect_op(ops[11], 32'h180, "CONFIG after byte and halfword writes of zero");
+    expect_op(ops[15], 32'h100, "CONFIG after byte and halfword writes of ones");
+    expect_op(ops[17], 32'h0, "CONFIG after writing 0");
+    wait_active();
+  endtask
+
+  // The first block takes its width, and CONFIG gets the second block's width
+  // during the first block's first pass. The second block starts during the
+  // first block's second pass. The width then changes for the third block in
+  // the idle sequence of the interface notes.
+  task automatic check_width_change(int first);
+    logic [31:0] status;
+    bit busy_seen;
+    realtime active_time;
+    int reads;
+    if (block_count < first + 3) begin
+      fail($sformatf("case %s: %0d blocks, the width change needs %0d", case_dir, block_count, first + 3));
+      return;
+    end
+
+    // width change with a block in flight
+    cell_hold = first + 1;
+    start_stream(first, block_count - 1, first + 1);
+    wait (cfg_ready[first+1]);
+    if (llr_block != first || llr_pass != 0)
+      fail($sformatf("bench: CONFIG of block %0d active after the first pass of block %0d", first + 1, first));
+    $display("CONFIG %h active at beat %0d of block %0d pass 1", config_shadow, llr_beat, first);
+    wait (llr_block == first && llr_pass == 1 && llr_beat >= 100);
+    cell_hold = -1;
+    wait (first_taken[first+1]);
+    $display("block %0d started at beat %0d of block %0d pass 2", first + 1, llr_beat, first);
+
+    // idle sequence, begun while the second block streams in
+    ahb_write(ADDR_CONFIG, block_config[first+1] & ~32'(1 << CFG_ENABLE));
+    wait_active();
+    active_time = $realtime;
+    busy_seen = 1'b0;
+    reads = 0;
+    do begin
+      ahb_read(ADDR_STATUS, status);
+      reads++;
+      busy_seen |= status[0] === 1'b1;
+    end while (!(status[0] === 1'b0 && $realtime - active_time >= 16.0 * HCLK_PERIOD) && reads < 20000);
+    if (status !== 32'h2)
+      fail($sformatf("STATUS %h after %0d reads in the idle sequence, expected ACTIVE alone", status, reads));
+    if (!busy_seen)
+      fail($sformatf("bench: BUSY never seen while block %0d was in flight", first + 1));
+    if (llr_next != block_llr_base[first+2] || sets_owed != 0)
+      fail($sformatf("BUSY 0 with beat %0d of %0d taken and %0d write sets owed", llr_next,
+                     block_llr_base[first+2], sets_owed));
+    expect_counts(first + 2, count_misplaced(0, first + 1), "after the idle sequence");
+
+    // new width with ENABLE
+    program_block(first + 2);
+    wait_beats(llr_stop);
+    expect_counts(block_count, count_misplaced(0, block_count - 1), "after the width blocks");
   endtask
 
   // MAIN
@@ -1700,6 +1828,9 @@
     for (int m = 0; m < 4; m++) begin
       cpp_max[m] = 0.0;
       cpp_seen[m] = 1'b0;
+      width_beats[m] = 0;
+      width_high[m] = 0;
+      width_low[m] = 0;
     end
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,7 @@
 BLOCK_KEYS = {
     "modulation", "long_frame", "rotation", "passes", "snr_db", "weight_scale", "edge",
     "gap", "misplaced", "prior_order", "rewrites", "spare_writes", "prior_extremes", "short_sets",
+    "llr_width", "saturates",
 }
 
 
@@ -47,6 +48,8 @@
                 raise ValueError(f"case {case['name']}: modulation {block['modulation']}")
             if block.get("prior_order", "ascending") not in ("ascending", "shuffled"):
                 raise ValueError(f"case {case['name']}: prior_order {block['prior_order']}")
+            if block.get("llr_width", 0) not in range(4):
+                raise ValueError(f"case {case['name']}: llr_width {block['llr_width']}")
     return cases
 
 
@@ -157,11 +160,13 @@
     labels = []
     firsts = []
     misplaced = []
+    block_cells = []
 
     for block in case["blocks"]:
         mod = MODULATIONS[block["modulation"]]
         rotation = block.get("rotation", True)
-        config = model.config_word(mod, block.get("long_frame", False), rotation, block.get("passes", 1))
+        config = model.config_word(mod, block.get("long_frame", False), rotation, block.get("passes", 1),
+                                   block.get("llr_width", 0))
         count = model.Config(config).points
 
         stream += [(0, rng.getrandbits(32)) for _ in range(block.get("gap", 0))]
@@ -177,6 +182,7 @@
         configs.append(config)
         labels.append(block_labels)
         misplaced.append(len(inside))
+        block_cells.append(cells)
 
     stream += [(0, rng.getrandbits(32)) for _ in range(case.get("tail", 0))]
 
@@ -199,9 +205,67 @@
     assert result.pending_cells == 0, case["name"]
     assert [report.first_cell for report in result.blocks] == firsts, case["name"]
     assert [report.misplaced for report in result.blocks] == misplaced, case["name"]
+    check_saturation(case, result, block_cells)
     return stream, result, prior_writes, labels
 
 
+# SATURATION COVERAGE
+
+def block_beats(result):
+    """The beats of each block, all its passes in order."""
+    beats = []
+    start = 0
+    for report in result.blocks:
+        end = start + report.config.passes * report.config.points
+        beats.append([data for _, _, data in result.beats[start:end]])
+        start = end
+    return beats
+
+
+def llr_limit(llr_width):
+    return (1 << (7 - llr_width)) - 1
+
+
+def saturation(config, beats):
+    """Counts of LLRs at +S and at -S over the block's beats."""
+    limit = llr_limit(config.llr_width)
+    bits = config.modulation.bits
+    high = low = 0
+    for word in beats:
+        for k in range(bits):
+            value = model.signed(word >> (8 * k), 8)
+            high += value == limit
+            low += value == -limit
+    return high, low
+
+
+def missing_hypotheses(config, cells):
+    """Points whose window holds no candidate with some bit at 1, and at 0."""
+    mod = config.modulation
+    no_one = no_zero = 0
+    for word in model.realign(cells, config.rotation):
+        held = model.minima(mod, config.rotation, word, [0] * mod.bits)
+        no_one += any(zero is not None and one is None for zero, one in held)
+        no_zero += any(zero is None and one is not None for zero, one in held)
+    return no_one, no_zero
+
+
+# A block with saturates set must reach both limits of its width, and at 256-QAM
+# also lack a hypothesis both ways, so that a case edit cannot drop that cover.
+def check_saturation(case, result, block_cells):
+    for index, (block, report, beats) in enumerate(zip(case["blocks"], result.blocks, block_beats(result))):
+        if not block.get("saturates", False):
+            continue
+        where = f"case {case['name']} block {index}"
+        high, low = saturation(report.config, beats)
+        if not (high and low):
+            raise ValueError(f"{where}: {high} LLRs at +S and {low} at -S, both must occur")
+        if report.config.modulation is model.QAM256:
+            no_one, no_zero = missing_hypotheses(report.config, block_cells[index])
+            if not (no_one and no_zero):
+                raise ValueError(f"{where}: {no_one} points without bit value 1 and {no_zero} without 0")
+
+
 # FILES
 
 def write_hex(path, lines):
@@ -260,21 +324,22 @@
 # STATISTICS
 
 def summary(case, stream, result, prior_writes, labels, seconds):
-    values = []
+    saturated = 0
     errors = 0
     bits = 0
     beat = 0
     for report, block_labels in zip(result.blocks, labels):
+        limit = llr_limit(report.config.llr_width)
         for _ in range(report.config.passes):
             for point_labels in block_labels:
                 word = result.beats[beat][2]
                 beat += 1
                 for k, bit in enumerate(point_labels):
                     llr = model.signed(word >> (8 * k), 8)
-                    values.append(llr)
+                    saturated += abs(llr) == limit
                     bits += 1
                     errors += llr == 0 or (llr < 0) != (bit == 1)
-    saturated = sum(abs(value) == 127 for value in values) / len(values)
+    saturated /= bits
     return (f"{case['name']:<24} blocks {len(result.blocks)}  cells {len(stream):6d}  "
             f"priors {len(prior_writes):5d}  llrs {len(result.beats):6d}  "
             f"saturated {100 * saturated:5.1f}%  wrong or zero {100 * errors / bits:5.1f}%  "
--- a/tests/cases/cases.toml
+++ b/tests/cases/cases.toml
@@ -1,4 +1,5 @@
 # Test cases of the top-level testbench, one for each run. Keys are listed in README.rst.
+# The blocks marked saturates cover every modulation at every LLR width.
 # Regenerate the folders with: python3 model/gen_cases.py
 
 # SUSTAINED WORKLOAD
@@ -19,9 +20,9 @@
 name = "rate"
 seed = 701
 blocks = [
-  { modulation = "qpsk", rotation = true },
-  { modulation = "64qam", rotation = true, passes = 3, short_sets = true },
-  { modulation = "16qam", rotation = false, passes = 4 },
+  { modulation = "qpsk", rotation = true, llr_width = 3, saturates = true },
+  { modulation = "64qam", rotation = true, passes = 3, short_sets = true, llr_width = 1, saturates = true },
+  { modulation = "16qam", rotation = false, passes = 4, llr_width = 2, saturates = true },
 ]
 
 # ROTATION OFF AT EVERY MODULATION
@@ -31,10 +32,10 @@
 seed = 702
 tail = 2
 blocks = [
-  { modulation = "qpsk", rotation = false, gap = 3 },
-  { modulation = "16qam", rotation = false, passes = 2, prior_order = "shuffled", rewrites = 40, spare_writes = 8 },
-  { modulation = "64qam", rotation = false, edge = 0.3 },
-  { modulation = "256qam", rotation = false, gap = 1, edge = 0.3 },
+  { modulation = "qpsk", rotation = false, gap = 3, saturates = true },
+  { modulation = "16qam", rotation = false, passes = 2, prior_order = "shuffled", rewrites = 40, spare_writes = 8, llr_width = 1, saturates = true },
+  { modulation = "64qam", rotation = false, edge = 0.3, llr_width = 3, saturates = true },
+  { modulation = "256qam", rotation = false, gap = 1, edge = 0.3, llr_width = 2 },
 ]
 
 # LONG FRAMES
@@ -44,8 +45,8 @@
 name = "long"
 seed = 703
 blocks = [
-  { modulation = "qpsk", long_frame = true, rotation = false, passes = 4, edge = 0.1 },
-  { modulation = "16qam", long_frame = true, rotation = true, passes = 2 },
+  { modulation = "qpsk", long_frame = true, rotation = false, passes = 4, edge = 0.1, llr_width = 2, saturates = true },
+  { modulation = "16qam", long_frame = true, rotation = true, passes = 2, llr_width = 3, saturates = true },
 ]
 
 # RING MODE WITH A CONFIGURATION CHANGE IN EVERY BLOCK
@@ -54,23 +55,24 @@
 name = "ring_config_change"
 seed = 401
 blocks = [
-  { modulation = "256qam", long_frame = true, rotation = true, passes = 3 },
-  { modulation = "64qam", long_frame = true, rotation = false },
-  { modulation = "16qam", rotation = true, passes = 2 },
+  { modulation = "256qam", long_frame = true, rotation = true, passes = 3, llr_width = 1 },
+  { modulation = "64qam", long_frame = true, rotation = false, saturates = true },
+  { modulation = "16qam", rotation = true, passes = 2, llr_width = 3 },
 ]
 
 # SINGLE-PASS BLOCKS THAT FILL THE RING AND THE BLOCK QUEUE
-# Rotation alternates, so a block that ran with its neighbour's configuration would show.
+# Rotation and LLR width change from block to block, so a block that ran with its
+# neighbour's configuration would show.
 
 [[case]]
 name = "block_queue"
 seed = 707
 blocks = [
-  { modulation = "256qam", rotation = true },
-  { modulation = "256qam", rotation = false },
-  { modulation = "256qam", rotation = true },
-  { modulation = "256qam", rotation = false },
-  { modulation = "256qam", rotation = true },
+  { modulation = "256qam", rotation = true, llr_width = 3, saturates = true },
+  { modulation = "256qam", rotation = false, saturates = true },
+  { modulation = "256qam", rotation = true, llr_width = 2, saturates = true },
+  { modulation = "256qam", rotation = false, llr_width = 1, saturates = true },
+  { modulation = "256qam", rotation = true, llr_width = 3 },
 ]
 
 # BACK-PRESSURE
@@ -78,7 +80,7 @@
 [[case]]
 name = "qam16_3_passes"
 seed = 301
-blocks = [{ modulation = "16qam", rotation = true, passes = 3 }]
+blocks = [{ modulation = "16qam", rotation = true, passes = 3, saturates = true }]
 
 # BACK-TO-BACK BLOCKS, THEN A BLOCK AFTER IDLE TIME
 
@@ -86,61 +88,70 @@
 name = "back_to_back"
 seed = 704
 blocks = [
-  { modulation = "256qam", rotation = true, passes = 2 },
-  { modulation = "256qam", rotation = true, passes = 2, prior_order = "shuffled", rewrites = 25, edge = 0.2, prior_extremes = 0.2 },
-  { modulation = "qpsk", rotation = false },
+  { modulation = "256qam", rotation = true, passes = 2, llr_width = 2 },
+  { modulation = "256qam", rotation = true, passes = 2, prior_order = "shuffled", rewrites = 25, edge = 0.2, prior_extremes = 0.2, llr_width = 3 },
+  { modulation = "qpsk", rotation = false, llr_width = 1, saturates = true },
 ]
 
 # RESETS OF ONE DOMAIN
 # The dmap_reset run cuts block 1 in its second pass and block 3 while its cells
-# stream in. The misplaced cell_first of block 2 comes just after the first
-# reset, and that of block 5 makes FRAMING non-zero ahead of the short pulse.
+# stream in, both at narrow widths. The misplaced cell_first of block 2 comes
+# just after the first reset, and that of block 5 makes FRAMING non-zero ahead
+# of the short pulse.
 
 [[case]]
 name = "dmap_reset"
 seed = 705
 blocks = [
-  { modulation = "qpsk", rotation = true },
-  { modulation = "64qam", rotation = true, passes = 3 },
-  { modulation = "16qam", rotation = false, passes = 2, edge = 0.3, prior_extremes = 0.2, misplaced = [1] },
-  { modulation = "16qam", rotation = true, passes = 2 },
-  { modulation = "qpsk", rotation = false },
+  { modulation = "qpsk", rotation = true, llr_width = 1 },
+  { modulation = "64qam", rotation = true, passes = 3, llr_width = 2 },
+  { modulation = "16qam", rotation = false, passes = 2, edge = 0.3, prior_extremes = 0.2, misplaced = [1], llr_width = 3 },
+  { modulation = "16qam", rotation = true, passes = 2, llr_width = 1 },
+  { modulation = "qpsk", rotation = false, llr_width = 3 },
   { modulation = "qpsk", rotation = true, misplaced = [5000] },
-  { modulation = "16qam", rotation = false, passes = 2 },
+  { modulation = "16qam", rotation = false, passes = 2, llr_width = 2 },
 ]
 
+# hresetn returns CONFIG to 0 while block 2 is in its first pass at 5-bit LLRs.
+# The block keeps that width in both passes, and block 3 runs at 8 bits.
+
 [[case]]
 name = "hresetn"
 seed = 706
 blocks = [
-  { modulation = "qpsk", rotation = false },
-  { modulation = "qpsk", rotation = true },
-  { modulation = "64qam", rotation = true, passes = 2 },
+  { modulation = "qpsk", rotation = false, llr_width = 2 },
+  { modulation = "qpsk", rotation = true, llr_width = 1 },
+  { modulation = "64qam", rotation = true, passes = 2, llr_width = 3 },
   { modulation = "256qam", rotation = false },
 ]
 
 # PASS COUNT FROM llr_final
 # Block 2 gets one pass from a CONFIG write made after block 1 has started, and
-# block 4 one pass from the reset value of PASSES after hresetn.
+# block 4 one pass and 8-bit LLRs from the reset values after hresetn.
 
 [[case]]
 name = "passes"
 seed = 708
 blocks = [
-  { modulation = "16qam", rotation = true, passes = 3 },
-  { modulation = "16qam", rotation = false, passes = 3 },
-  { modulation = "16qam", rotation = true },
-  { modulation = "16qam", rotation = true, passes = 2 },
+  { modulation = "16qam", rotation = true, passes = 3, llr_width = 2 },
+  { modulation = "16qam", rotation = false, passes = 3, llr_width = 3 },
+  { modulation = "16qam", rotation = true, llr_width = 1 },
+  { modulation = "16qam", rotation = true, passes = 2, llr_width = 2 },
   { modulation = "16qam", rotation = false },
 ]
 
-# REGISTERS AND FRAMING EVENTS
+# REGISTERS, FRAMING EVENTS AND LLR WIDTH CHANGES
+# The register run polls the counters over blocks 0 and 1. CONFIG then gets the
+# width of block 3 while block 2 is in its first pass, and that of block 4 in
+# the idle sequence after block 3.
 
 [[case]]
 name = "framing"
 seed = 403
-tail = 4
 blocks = [
-  { modulation = "64qam", rotation = true, gap = 3, misplaced = [1000, 1001] },
-  { modulation = "16qam", rotation = false, gap = 5, misplaced = [4049] },
+  { modulation = "64qam", rotation = true, gap = 3, misplaced = [1000, 1001], llr_width = 2, saturates = true },
+  { modulation = "16qam", rotation = false, gap = 5, misplaced = [4049], llr_width = 1 },
+  { modulation = "16qam", rotation = true, passes = 2, gap = 4, llr_width = 2 },
+  { modulation = "16qam", rotation = false, passes = 2, llr_width = 3 },
+  { modulation = "qpsk", rotation = true, llr_width = 1 },
 ]
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -35,6 +35,13 @@
 the same address, and spare writes go to the unread words 2,025 to 2,047.
 The last write of each set carries ``prior_last``.
 
+Each block has its own LLR_WIDTH. Every modulation meets every width in a
+block marked ``saturates``, and the generator stops unless such a block has
+LLRs at both +S and -S of its width (127, 63, 31 or 15). A 256-QAM block so
+marked must also have points whose window holds no candidate with some bit at
+1, and points with none at 0. The workload keeps LLR_WIDTH 0, so that its power
+windows compare with those of release 1.1.
+
 Files
 -----
 
@@ -101,40 +108,50 @@
 ``prior_extremes`` 0.01           fraction of priors set to -128 or 127
 ``short_sets``     false          every write set after the block's first holds one write, to
                                   word 0 with ``prior_last``
+``llr_width``      0              LLR_WIDTH (0 to 3 for 8- to 5-bit LLRs)
+``saturates``      false          the generator checks the block's saturation cover
 ================== ============== ===============================================================
 
 Cases
 -----
 
 Each case serves one testbench run of the same name (``framing`` serves the
-register run, ``qam16_3_passes`` the stress run).
+register run, ``qam16_3_passes`` the stress run). The LLR width of a block is
+given as w0 to w3 where it is not 0.
 
 ======================= =====================================================================
 Case                    Blocks
 ======================= =====================================================================
 ``workload``            two short 256-QAM blocks back to back, rotation on, 4 passes each
-``rate``                short QPSK rotated, 64-QAM rotated with 3 passes and short write
-                        sets, 16-QAM unrotated with 4 passes
+``rate``                short QPSK rotated (w3), 64-QAM rotated with 3 passes and short
+                        write sets (w1), 16-QAM unrotated with 4 passes (w2)
 ``unrotated``           short QPSK, 16-QAM (2 passes, shuffled priors with 40 rewrites and 8
-                        spare writes), 64-QAM and 256-QAM, all without rotation, with
-                        discarded cells and 30% edge cells in two blocks
-``long``                long QPSK unrotated (PASSES 4, one pass runs) and long 16-QAM rotated
-                        (PASSES 2, one pass runs)
-``ring_config_change``  back to back: long 256-QAM rotated (PASSES 3, one pass runs), long
-                        64-QAM unrotated, short 16-QAM rotated with 2 passes
-``block_queue``         five short single-pass 256-QAM blocks, rotation alternating
+                        spare writes, w1), 64-QAM (w3) and 256-QAM (w2), all without
+                        rotation, with discarded cells and 30% edge cells in two blocks
+``long``                long QPSK unrotated (PASSES 4, one pass runs, w2) and long 16-QAM
+                        rotated (PASSES 2, one pass runs, w3)
+``ring_config_change``  back to back: long 256-QAM rotated (PASSES 3, one pass runs, w1),
+                        long 64-QAM unrotated, short 16-QAM rotated with 2 passes (w3)
+``block_queue``         five short single-pass 256-QAM blocks, rotation alternating, at
+                        w3, w0, w2, w1 and w3
 ``qam16_3_passes``      short 16-QAM, rotation on, 3 passes
-``back_to_back``        two short 256-QAM blocks with 2 passes (the second with shuffled
-                        priors, 25 rewrites, edge cells and extreme priors), then short QPSK
-``dmap_reset``          short QPSK, 64-QAM with 3 passes, 16-QAM unrotated with 2 passes, edge
-                        cells and a misplaced ``cell_first`` on cell 1, 16-QAM with 2 passes
-                        (cut while it streams in), QPSK unrotated, QPSK with a misplaced
-                        ``cell_first`` on cell 5000, 16-QAM unrotated with 2 passes
-``hresetn``             short QPSK unrotated, QPSK, 64-QAM with 2 passes, 256-QAM unrotated
-``passes``              short 16-QAM: rotated with 3 passes, unrotated with 3 passes, rotated
-                        with 1 pass, rotated with 2 passes, unrotated with 1 pass
+``back_to_back``        two short 256-QAM blocks with 2 passes (w2, and w3 with shuffled
+                        priors, 25 rewrites, edge cells and extreme priors), then short
+                        QPSK (w1)
+``dmap_reset``          short QPSK (w1), 64-QAM with 3 passes (w2), 16-QAM unrotated with 2
+                        passes, edge cells and a misplaced ``cell_first`` on cell 1 (w3),
+                        16-QAM with 2 passes (cut while it streams in, w1), QPSK unrotated
+                        (w3), QPSK with a misplaced ``cell_first`` on cell 5000, 16-QAM
+                        unrotated with 2 passes (w2)
+``hresetn``             short QPSK unrotated (w2), QPSK (w1), 64-QAM with 2 passes (w3),
+                        256-QAM unrotated
+``passes``              short 16-QAM: rotated with 3 passes (w2), unrotated with 3 passes
+                        (w3), rotated with 1 pass (w1), rotated with 2 passes (w2),
+                        unrotated with 1 pass
 ``framing``             3 discarded cells, short 64-QAM rotated with misplaced
-                        ``cell_first`` on cells 1000 and 1001, 5 discarded cells, short
-                        16-QAM unrotated with a misplaced ``cell_first`` on its last cell,
-                        4 discarded cells
+                        ``cell_first`` on cells 1000 and 1001 (w2), 5 discarded cells,
+                        short 16-QAM unrotated with a misplaced ``cell_first`` on its last
+                        cell (w1), 4 discarded cells, then the width changes: short 16-QAM
+                        rotated with 2 passes (w2), 16-QAM unrotated with 2 passes (w3),
+                        QPSK rotated (w1)
 ======================= =====================================================================
