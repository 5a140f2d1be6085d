diff -ruN a/rtl/dmap_ahb_regs.sv b/rtl/dmap_ahb_regs.sv
--- a/rtl/dmap_ahb_regs.sv
+++ b/rtl/dmap_ahb_regs.sv
@@ -13,7 +13,7 @@
   output logic        hreadyout,
   output logic        hresp,
   output logic        irq,
-  output logic [6:0]  cfg_word,
+  output logic [8:0]  cfg_word,
   output logic        cfg_changed,
   input  logic        cfg_current,
   input  logic [32:0] status_word,
@@ -41,7 +41,7 @@
   logic        write_enable;
   logic        irq_status_write;
   logic        irq_enable_write;
-  logic [6:0]  config_value;
+  logic [8:0]  config_value;
   logic [1:0]  irq_status;        // [0] BLOCK_DONE, [1] FRAMING
   logic [1:0]  irq_enable;
   logic [1:0]  irq_clear;
@@ -95,7 +95,7 @@
       framing_reference <= '0;
     end else begin
       if (cfg_changed) begin
-        config_value <= hwdata[6:0];
+        config_value <= hwdata[8:0];
       end
       if (irq_enable_write) begin
         irq_enable <= hwdata[1:0];
@@ -119,7 +119,7 @@
     read_value = '0;
     case (data_index)
       INDEX_ID: read_value = ID_VALUE;
-      INDEX_CONFIG: read_value[6:0] = config_value;
+      INDEX_CONFIG: read_value[8:0] = config_value;
       INDEX_STATUS: read_value[1:0] = dmap_up ? {cfg_current, status_word[32]} : 2'b00;
       INDEX_BLOCKS: read_value[15:0] = dmap_up ? status_word[15:0] : 16'h0000;
       INDEX_FRAMING: read_value[15:0] = dmap_up ? status_word[31:16] : 16'h0000;
diff -ruN a/rtl/dmap_candidates.sv b/rtl/dmap_candidates.sv
--- a/rtl/dmap_candidates.sv
+++ b/rtl/dmap_candidates.sv
@@ -9,6 +9,7 @@
   input  logic                       issue_valid,
   input  logic [31:0]                issue_point,
   input  logic [1:0]                 issue_mod,
+  input  logic [1:0]                 issue_llr_width,
   input  logic                       issue_rot,
   input  logic                       issue_last,
   input  logic                       issue_final,
@@ -33,6 +34,7 @@
   output logic                       fold_pass_last,
   output logic                       fold_final,
   output logic [1:0]                 fold_mod,
+  output logic [1:0]                 fold_llr_width,
   output logic [63:0]                fold_priors
 );
 
@@ -79,6 +81,8 @@
   logic        last_b;
   logic        final_a;
   logic        final_b;
+  logic [1:0]  llr_width_a;
+  logic [1:0]  llr_width_b;
 
   always_ff @(posedge clk) begin
     if (issue_valid) begin
@@ -87,6 +91,7 @@
       rot_a <= issue_rot;
       last_a <= issue_last;
       final_a <= issue_final;
+      llr_width_a <= issue_llr_width;
     end
     if (issued[1]) begin
       point_b <= point_a;
@@ -94,6 +99,7 @@
       rot_b <= rot_a;
       last_b <= last_a;
       final_b <= final_a;
+      llr_width_b <= llr_width_a;
     end
     if (issued[2]) begin
       point_c <= point_b;
@@ -207,6 +213,7 @@
   logic                  index_last;
   logic                  index_pass_last;
   logic                  index_final;
+  logic [1:0]            index_llr_width;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -225,6 +232,7 @@
     index_last <= final_cycle;
     index_pass_last <= last_b && final_cycle;
     index_final <= final_b;
+    index_llr_width <= llr_width_b;
     for (int l = 0; l < LANES; l++) begin
       case (mod_b)
         MOD_QPSK: begin
@@ -418,6 +426,7 @@
   logic [LANE_DEPTH:0]       control_pass_last;
   logic [LANE_DEPTH:0]       control_final;
   logic [LANE_DEPTH:0][1:0]  control_mod;
+  logic [LANE_DEPTH:0][1:0]  control_llr_width;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -433,6 +442,7 @@
     control_pass_last <= {control_pass_last[LANE_DEPTH-1:0], index_pass_last};
     control_final <= {control_final[LANE_DEPTH-1:0], index_final};
     control_mod <= {control_mod[LANE_DEPTH-1:0], mod_c};
+    control_llr_width <= {control_llr_width[LANE_DEPTH-1:0], index_llr_width};
   end
 
   // The priors register moves on to the next point when its last candidate leaves the metric stage.
@@ -448,6 +458,7 @@
   assign fold_pass_last = control_pass_last[LANE_DEPTH];
   assign fold_final = control_final[LANE_DEPTH];
   assign fold_mod = control_mod[LANE_DEPTH];
+  assign fold_llr_width = control_llr_width[LANE_DEPTH];
 
 `ifndef SYNTHESIS
   // ISSUE CONTRACT CHECKS
diff -ruN a/rtl/dmap_config_cdc.sv b/rtl/dmap_config_cdc.sv
--- a/rtl/dmap_config_cdc.sv
+++ b/rtl/dmap_config_cdc.sv
@@ -2,12 +2,12 @@
 module dmap_config_cdc (
   input  logic       hclk,
   input  logic       hresetn,
-  input  logic [6:0] cfg_word_h,
+  input  logic [8:0] cfg_word_h,
   input  logic       cfg_changed_h,
   output logic       cfg_current_h,
   input  logic       clk,
   input  logic       rst_n,
-  output logic [6:0] cfg_word,
+  output logic [8:0] cfg_word,
   output logic       cfg_valid
 );
 
@@ -27,7 +27,7 @@
   logic       load;
   logic       pending;           // a new value waits to cross
   logic       valid_h;
-  logic [6:0] hold;              // no reset
+  logic [8:0] hold;              // no reset
 
   // LINK
   // After its reset this side keeps up low until the hclk side has seen it
diff -ruN a/rtl/dmap_fold.sv b/rtl/dmap_fold.sv
--- a/rtl/dmap_fold.sv
+++ b/rtl/dmap_fold.sv
@@ -17,6 +17,7 @@
   input  logic                            fold_pass_last,
   input  logic                            fold_final,
   input  logic [1:0]                      fold_mod,
+  input  logic [1:0]                      fold_llr_width,
   input  logic [63:0]                     fold_priors,
 
   // POINT RESULT, VALID FOR ONE CYCLE
@@ -25,6 +26,7 @@
   output logic [15:0]                     point_seen,
   output logic [63:0]                     point_priors,
   output logic [1:0]                      point_mod,
+  output logic [1:0]                      point_llr_width,
   output logic                            point_pass_last,
   output logic                            point_final
 );
@@ -77,6 +79,7 @@
   logic                      reduced_pass_last;
   logic                      reduced_final;
   logic [1:0]                reduced_mod;
+  logic [1:0]                reduced_llr_width;
   logic [63:0]               reduced_priors;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -98,6 +101,7 @@
       reduced_pass_last <= fold_pass_last;
       reduced_final <= fold_final;
       reduced_mod <= fold_mod;
+      reduced_llr_width <= fold_llr_width;
       reduced_priors <= fold_priors;
     end
   end
@@ -142,6 +146,7 @@
     if (reduced_cycle && reduced_last) begin
       point_priors <= reduced_priors;
       point_mod <= reduced_mod;
+      point_llr_width <= reduced_llr_width;
       point_pass_last <= reduced_pass_last;
       point_final <= reduced_final;
     end
diff -ruN a/rtl/dmap_input.sv b/rtl/dmap_input.sv
--- a/rtl/dmap_input.sv
+++ b/rtl/dmap_input.sv
@@ -20,6 +20,7 @@
   // BLOCK QUEUE
   output logic             block_push,
   output logic [1:0]       block_mod,
+  output logic [1:0]       block_llr_width,
   output logic             block_rot,
   output logic [14:0]      block_last_point,
   output logic [1:0]       block_last_pass,
@@ -82,6 +83,7 @@
   logic [14:0] port_last_point;
   logic [1:0]  port_last_pass;
   logic [1:0]  port_mod;
+  logic [1:0]  port_llr_width;
   logic        port_rot;
   logic        block_begins;
   logic        cell_kept;
@@ -129,6 +131,7 @@
   always_ff @(posedge clk) begin
     if (block_begins) begin
       port_mod <= config_word[CFG_MOD_LSB +: 2];
+      port_llr_width <= config_word[CFG_LLR_WIDTH_LSB +: 2];
       port_rot <= config_word[CFG_ROT];
       port_last_point <= last_point_of(config_word[CFG_MOD_LSB +: 2], config_word[CFG_LONG]);
       port_last_pass <= config_multipass ? config_word[CFG_PASSES_LSB +: 2] : 2'd0;
@@ -344,6 +347,7 @@
   // BLOCK QUEUE PUSH
   assign block_push = pop & head_first;
   assign block_mod = port_mod;
+  assign block_llr_width = port_llr_width;
   assign block_rot = port_rot;
   assign block_last_point = port_last_point;
   assign block_last_pass = port_last_pass;
diff -ruN a/rtl/dmap_output.sv b/rtl/dmap_output.sv
--- a/rtl/dmap_output.sv
+++ b/rtl/dmap_output.sv
@@ -11,6 +11,7 @@
   input  logic [15:0]                     point_seen,
   input  logic [63:0]                     point_priors,
   input  logic [1:0]                      point_mod,
+  input  logic [1:0]                      point_llr_width,
   input  logic                            point_pass_last,
   input  logic                            point_final,
 
@@ -25,6 +26,7 @@
   // EXTRINSIC LLRS
   // Two bits above the metric width keep min1 - min0 - La x 2^12 + 2^11 exact for any pair of metrics.
   logic [7:0]  bit_used;
+  logic [7:0]  limit;
   logic [63:0] beat_data;
 
   always_comb begin
@@ -36,25 +38,43 @@
     endcase
   end
 
+  // LLR WIDTH LIMIT
+  always_comb begin
+    case (point_llr_width)
+      2'd0:    limit = 8'sd127;
+      2'd1:    limit = 8'sd63;
+      2'd2:    limit = 8'sd31;
+      default: limit = 8'sd15;
+    endcase
+  end
+
   always_comb begin
     for (int k = 0; k < 8; k++) begin
       logic signed [METRIC_W+1:0] extrinsic;
       logic signed [METRIC_W-12+1:0] rounded;
+      logic [3:0] above;
+      logic [3:0] below;
       logic [7:0] llr;
       extrinsic = (METRIC_W+2)'(signed'(point_min[2*k+1])) - (METRIC_W+2)'(signed'(point_min[2*k]))
                 - ((METRIC_W+2)'(signed'(point_priors[8*k +: 8])) <<< 12) + (METRIC_W+2)'(2048);
       rounded = extrinsic[METRIC_W+1:12];
-      if (rounded > 127) begin
-        llr = 8'sd127;
-      end else if (rounded < -127) begin
-        llr = -8'sd127;
+      // Each width's bounds are compared against constants side by side, so the width only selects
+      // a flag and stays out of the carry path from the subtractor.
+      for (int w = 0; w < 4; w++) begin
+        above[w] = rounded > (127 >>> w);
+        below[w] = rounded < -(127 >>> w);
+      end
+      if (above[point_llr_width]) begin
+        llr = limit;
+      end else if (below[point_llr_width]) begin
+        llr = -limit;
       end else begin
         llr = rounded[7:0];
       end
       if (!point_seen[2*k+1]) begin
-        llr = 8'sd127;
+        llr = limit;
       end else if (!point_seen[2*k]) begin
-        llr = -8'sd127;
+        llr = -limit;
       end
       if (!bit_used[k]) begin
         llr = 8'd0;
diff -ruN a/rtl/dmap_pkg.sv b/rtl/dmap_pkg.sv
--- a/rtl/dmap_pkg.sv
+++ b/rtl/dmap_pkg.sv
@@ -11,12 +11,13 @@
   localparam logic [1:0] MOD_QAM256 = 2'd3;
 
   // CONFIGURATION WORD, AS IN THE CONFIG REGISTER
-  localparam int CFG_W = 7;
+  localparam int CFG_W = 9;
   localparam int CFG_ENABLE = 0;
   localparam int CFG_MOD_LSB = 1;
   localparam int CFG_LONG = 3;
   localparam int CFG_ROT = 4;
   localparam int CFG_PASSES_LSB = 5;
+  localparam int CFG_LLR_WIDTH_LSB = 7;
 
   // STATUS WORD: {busy, framing count, block count}
   localparam int STATUS_W = 33;
diff -ruN a/rtl/dmap_sequencer.sv b/rtl/dmap_sequencer.sv
--- a/rtl/dmap_sequencer.sv
+++ b/rtl/dmap_sequencer.sv
@@ -9,6 +9,7 @@
   // BLOCKS FROM THE INPUT STAGE
   input  logic             block_push,
   input  logic [1:0]       block_mod,
+  input  logic [1:0]       block_llr_width,
   input  logic             block_rot,
   input  logic [14:0]      block_last_point,
   input  logic [1:0]       block_last_pass,
@@ -40,6 +41,7 @@
   output logic             issue_valid,
   output logic [31:0]      issue_point,
   output logic [1:0]       issue_mod,
+  output logic [1:0]       issue_llr_width,
   output logic             issue_rot,
   output logic             issue_last,
   output logic             issue_final,
@@ -68,6 +70,7 @@
   localparam int ENTRY_W = 2 + 1 + 15 + 2 + 12;
 
   logic [1:0][ENTRY_W-1:0] queue;
+  logic [1:0][1:0]    queue_llr_width;     // beside the entries, so that their bits keep their places
   logic [1:0]         queue_count;
   logic               queue_pop;
   logic [ENTRY_W-1:0] queue_head;
@@ -102,10 +105,12 @@
 
   always_ff @(posedge queue_clk[0]) begin
     queue[0] <= queue_slot ? queue[1] : queue_entry;
+    queue_llr_width[0] <= queue_slot ? queue_llr_width[1] : block_llr_width;
   end
 
   always_ff @(posedge queue_clk[1]) begin
     queue[1] <= queue_entry;
+    queue_llr_width[1] <= block_llr_width;
   end
 
   // CELL READS
@@ -121,6 +126,7 @@
   logic [1:0]  read_last_pass;
   logic        handover;
   logic [1:0]  handover_mod;
+  logic [1:0]  handover_llr_width;
   logic        handover_rot;
   logic [14:0] handover_last_point;
   logic [1:0]  handover_last_pass;
@@ -197,6 +203,7 @@
     read_last_pass <= queue_head[13:12];
     read_last_index <= queue_head[28:15];
     handover_mod <= queue_head[31:30];
+    handover_llr_width <= queue_llr_width[0];
     handover_rot <= queue_head[29];
     handover_last_point <= queue_head[28:14];
     handover_last_pass <= queue_head[13:12];
@@ -251,6 +258,7 @@
 
   logic                issue_active;
   logic [1:0]          issue_block_mod;
+  logic [1:0]          issue_block_llr_width;
   logic                issue_block_rot;
   logic [14:0]         issue_last_point;
   logic [1:0]          issue_last_pass;
@@ -371,6 +379,7 @@
 
   always_ff @(posedge block_clk) begin
     issue_block_mod <= handover_mod;
+    issue_block_llr_width <= handover_llr_width;
     issue_block_rot <= handover_rot;
     issue_last_point <= handover_last_point;
     issue_last_pass <= handover_last_pass;
@@ -379,6 +388,7 @@
   always_ff @(posedge point_clk) begin
     issue_point <= issue_index[0] ? sample_head[63:32] : sample_head[31:0];
     issue_mod <= issue_block_mod;
+    issue_llr_width <= issue_block_llr_width;
     issue_rot <= issue_block_rot;
     issue_last <= point_is_last;
     issue_final <= pass_is_last;
diff -ruN a/rtl/viseu_dmap.sv b/rtl/viseu_dmap.sv
--- a/rtl/viseu_dmap.sv
+++ b/rtl/viseu_dmap.sv
@@ -133,6 +133,7 @@
   // INPUT STAGE
   logic        block_push;
   logic [1:0]  block_mod;
+  logic [1:0]  block_llr_width;
   logic        block_rot;
   logic [14:0] block_last_point;
   logic [1:0]  block_last_pass;
@@ -160,6 +161,7 @@
     .cell_ready       (cell_ready),
     .block_push       (block_push),
     .block_mod        (block_mod),
+    .block_llr_width  (block_llr_width),
     .block_rot        (block_rot),
     .block_last_point (block_last_point),
     .block_last_pass  (block_last_pass),
@@ -237,6 +239,7 @@
   logic        issue_valid;
   logic [31:0] issue_point;
   logic [1:0]  issue_mod;
+  logic [1:0]  issue_llr_width;
   logic        issue_rot;
   logic        issue_last;
   logic        issue_final;
@@ -249,6 +252,7 @@
     .scan_en           (scan_en),
     .block_push        (block_push),
     .block_mod         (block_mod),
+    .block_llr_width   (block_llr_width),
     .block_rot         (block_rot),
     .block_last_point  (block_last_point),
     .block_last_pass   (block_last_pass),
@@ -274,6 +278,7 @@
     .issue_valid       (issue_valid),
     .issue_point       (issue_point),
     .issue_mod         (issue_mod),
+    .issue_llr_width   (issue_llr_width),
     .issue_rot         (issue_rot),
     .issue_last        (issue_last),
     .issue_final       (issue_final),
@@ -304,6 +309,7 @@
   logic                            fold_pass_last;
   logic                            fold_final;
   logic [1:0]                      fold_mod;
+  logic [1:0]                      fold_llr_width;
   logic [63:0]                     fold_priors;
   logic [LANES-1:0]                lane_valid;
   logic [LANES-1:0][METRIC_W-1:0]  lane_metric;
@@ -313,6 +319,7 @@
   logic [15:0]                     result_seen;
   logic [63:0]                     result_priors;
   logic [1:0]                      result_mod;
+  logic [1:0]                      result_llr_width;
   logic                            result_pass_last;
   logic                            result_final;
 
@@ -322,6 +329,7 @@
     .issue_valid        (issue_valid),
     .issue_point        (issue_point),
     .issue_mod          (issue_mod),
+    .issue_llr_width    (issue_llr_width),
     .issue_rot          (issue_rot),
     .issue_last         (issue_last),
     .issue_final        (issue_final),
@@ -342,6 +350,7 @@
     .fold_pass_last     (fold_pass_last),
     .fold_final         (fold_final),
     .fold_mod           (fold_mod),
+    .fold_llr_width     (fold_llr_width),
     .fold_priors        (fold_priors)
   );
 
@@ -376,12 +385,14 @@
     .fold_pass_last  (fold_pass_last),
     .fold_final      (fold_final),
     .fold_mod        (fold_mod),
+    .fold_llr_width  (fold_llr_width),
     .fold_priors     (fold_priors),
     .point_valid     (result_valid),
     .point_min       (result_min),
     .point_seen      (result_seen),
     .point_priors    (result_priors),
     .point_mod       (result_mod),
+    .point_llr_width (result_llr_width),
     .point_pass_last (result_pass_last),
     .point_final     (result_final)
   );
@@ -394,6 +405,7 @@
     .point_seen      (result_seen),
     .point_priors    (result_priors),
     .point_mod       (result_mod),
+    .point_llr_width (result_llr_width),
     .point_pass_last (result_pass_last),
     .point_final     (result_final),
     .llr_valid       (llr_valid),
diff -ruN a/model/dmap_model.py b/model/dmap_model.py
--- a/model/dmap_model.py
+++ b/model/dmap_model.py
@@ -181,21 +181,29 @@
     return held
 
 
-def round_llr(extrinsic):
-    return max(-LLR_MAX, min(LLR_MAX, (extrinsic + PRIOR_SCALE // 2) >> 12))
+# LLR_WIDTH 0 to 3 sends 8- to 5-bit LLRs.
+def llr_limit(llr_width):
+    assert 0 <= llr_width <= 3
+    return LLR_MAX >> llr_width
 
 
-def demap_point(mod, rotation, word, priors=None):
+def round_llr(extrinsic, llr_width=0):
+    limit = llr_limit(llr_width)
+    return max(-limit, min(limit, (extrinsic + PRIOR_SCALE // 2) >> 12))
+
+
+def demap_point(mod, rotation, word, priors=None, llr_width=0):
     if priors is None:
         priors = [0] * mod.bits
+    limit = llr_limit(llr_width)
     llrs = []
     for k, (min_zero, min_one) in enumerate(minima(mod, rotation, word, priors)):
         if min_one is None:
-            llrs.append(LLR_MAX)
+            llrs.append(limit)
         elif min_zero is None:
-            llrs.append(-LLR_MAX)
+            llrs.append(-limit)
         else:
-            llrs.append(round_llr(min_one - min_zero - priors[k] * PRIOR_SCALE))
+            llrs.append(round_llr(min_one - min_zero - priors[k] * PRIOR_SCALE, llr_width))
     return llrs
 
 
@@ -246,6 +254,10 @@
         return ((self.word >> 5) & 3) + 1
 
     @property
+    def llr_width(self):
+        return (self.word >> 7) & 3
+
+    @property
     def points(self):
         bits = LONG_FRAME_BITS if self.long_frame else SHORT_FRAME_BITS
         return bits // self.modulation.bits
@@ -257,9 +269,11 @@
         return self.passes_field
 
 
-def config_word(modulation, long_frame=False, rotation=True, passes=1):
+def config_word(modulation, long_frame=False, rotation=True, passes=1, llr_width=0):
     assert 1 <= passes <= 4
-    return 1 | (modulation.code << 1) | (int(long_frame) << 3) | (int(rotation) << 4) | ((passes - 1) << 5)
+    assert 0 <= llr_width <= 3
+    return (1 | (modulation.code << 1) | (int(long_frame) << 3) | (int(rotation) << 4) | ((passes - 1) << 5)
+            | (llr_width << 7))
 
 
 # FRAMING
@@ -329,7 +343,7 @@
     llrs = []
     for index, word in enumerate(points):
         priors = memory.priors(mod, index) if memory is not None else None
-        llrs.append(demap_point(mod, config.rotation, word, priors))
+        llrs.append(demap_point(mod, config.rotation, word, priors, config.llr_width))
     return llrs
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -129,6 +129,105 @@
                     model.demap_point(mod, rotation, word, [127] * mod.bits)
 
 
+# LLR WIDTH
+
+WIDTHS = ((0, 127), (1, 63), (2, 31), (3, 15))
+
+
+def clip(values, limit):
+    return [max(-limit, min(limit, value)) for value in values]
+
+
+def test_llr_width_field():
+    for llr_width, _ in WIDTHS:
+        word = model.config_word(QAM64, passes=2, llr_width=llr_width)
+        assert word >> 7 == llr_width
+        assert word & 0x7F == model.config_word(QAM64, passes=2)
+        assert model.Config(word).llr_width == llr_width
+    assert model.Config(0x7F).llr_width == 0
+
+
+@pytest.mark.parametrize("llr_width, limit", WIDTHS)
+def test_rounding_and_saturation_per_width(llr_width, limit):
+    assert model.llr_limit(llr_width) == limit
+    assert model.round_llr(limit * 4096 + 2047, llr_width) == limit
+    assert model.round_llr(limit * 4096 + 2048, llr_width) == limit
+    assert model.round_llr((limit - 1) * 4096 + 2048, llr_width) == limit
+    assert model.round_llr((limit - 1) * 4096 + 2047, llr_width) == limit - 1
+    assert model.round_llr(-limit * 4096 - 2048, llr_width) == -limit
+    assert model.round_llr(-limit * 4096 - 2049, llr_width) == -limit
+    assert model.round_llr(-(limit - 1) * 4096 - 2049, llr_width) == -limit
+    assert model.round_llr(-(limit - 1) * 4096 - 2048, llr_width) == -(limit - 1)
+    assert model.round_llr(1 << 27, llr_width) == limit
+    assert model.round_llr(-(1 << 27), llr_width) == -limit
+    assert model.round_llr(2048, llr_width) == 1
+    assert model.round_llr(-2048, llr_width) == 0
+
+
+@pytest.mark.parametrize("llr_width, limit", WIDTHS)
+def test_saturated_bytes_are_sign_extended(llr_width, limit):
+    llrs = model.demap_point(QPSK, False, model.pack(-512, 511, 63, 63), llr_width=llr_width)
+    assert llrs == [-limit, limit]
+    word = model.llr_word(llrs)
+    assert word == (limit << 8) | (256 - limit)
+    assert word >> 16 == 0
+    negative = word & 255
+    assert negative >> (7 - llr_width) == (1 << (llr_width + 1)) - 1
+
+
+def test_narrow_bytes_by_hand():
+    assert model.llr_word([-15, 15, -1, 0]) == 0x00_FF_0F_F1
+    assert model.llr_word([-63, 63, -31, 31]) == 0x1F_E1_3F_C1
+
+
+@pytest.mark.parametrize("llr_width, limit", WIDTHS)
+def test_no_candidate_rule_per_width(llr_width, limit):
+    priors = [127] * 8
+    low = model.demap_point(QAM256, False, model.pack(-512, 0, 0, 0), priors, llr_width)
+    assert low[0] == -limit
+    high = model.demap_point(QAM256, False, model.pack(511, 0, 0, 0), [-128] * 8, llr_width)
+    assert high[0] == limit
+    corner = model.demap_point(QAM256, True, model.pack(511, -512, 0, 0), priors, llr_width)
+    assert corner[0] == limit and corner[1] == -limit
+
+
+@pytest.mark.parametrize("mod", MODULATIONS, ids=lambda mod: mod.name)
+def test_narrow_widths_clip_the_full_width(mod):
+    rng = random.Random(100 + mod.code)
+    clipped = 0
+    for _ in range(200):
+        word = model.pack(rng.randrange(-512, 512), rng.randrange(-512, 512), rng.randrange(64), rng.randrange(64))
+        priors = [rng.randrange(-128, 128) for _ in range(mod.bits)]
+        full = model.demap_point(mod, True, word, priors)
+        assert full == model.demap_point(mod, True, word, priors, 0)
+        for llr_width, limit in WIDTHS[1:]:
+            narrow = model.demap_point(mod, True, word, priors, llr_width)
+            assert narrow == clip(full, limit)
+            clipped += narrow != full
+    assert clipped > 0
+
+
+def test_each_block_keeps_its_own_width():
+    # Two 16-QAM blocks with two passes each, the first at width 3 and the second at width 0
+    configs = [model.config_word(QAM16, rotation=False, passes=2, llr_width=3),
+               model.config_word(QAM16, rotation=False, passes=2)]
+    cells = [model.pack((n * 37) % 1024 - 512, (n * 91) % 1024 - 512, n % 64, (n * 7) % 64) for n in range(4050)]
+    stream = [(int(n == 0), cell) for n, cell in enumerate(cells)] * 2
+
+    def decoder(block, pass_number, llrs):
+        return [(w, 0x7F80_0102_FEFD_4040 if w % 2 else 0, w == 2024) for w in range(2025)]
+
+    result = model.run_stream(stream, configs, decoder)
+    assert len(result.beats) == 4 * 4050
+    narrow = [beat for _, _, beat in result.beats[:8100]]
+    full = [beat for _, _, beat in result.beats[8100:]]
+    assert narrow != full
+    for narrow_word, full_word in zip(narrow, full):
+        full_llrs = [model.signed(full_word >> (8 * k), 8) for k in range(4)]
+        assert narrow_word == model.llr_word(clip(full_llrs, 15))
+    assert max(abs(model.signed(word >> (8 * k), 8)) for word in full for k in range(4)) == 127
+
+
 # HAND-WORKED EXAMPLE
 
 def test_hand_worked_qpsk_metric():
