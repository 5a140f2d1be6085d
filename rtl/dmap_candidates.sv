// Candidate generator that spreads the candidates of each issued point over the metric lanes.
module dmap_candidates
  import dmap_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ISSUE FROM THE SEQUENCER
  input  logic                       issue_valid,
  input  logic [31:0]                issue_point,
  input  logic [1:0]                 issue_mod,
  input  logic [1:0]                 issue_llr_width,
  input  logic                       issue_rot,
  input  logic                       issue_last,
  input  logic                       issue_final,
  input  logic [63:0]                issue_priors,
  input  logic                       issue_priors_valid,

  // CANDIDATES TO THE LANES
  output logic [LANES-1:0]           cand_valid,
  output logic [LANES-1:0][9:0]      cand_x,
  output logic [LANES-1:0][9:0]      cand_y,
  output logic [LANES-1:0][7:0]      cand_bits,
  output logic [9:0]                 point_i,          // for the lane difference stage
  output logic [9:0]                 point_q,
  output logic [5:0]                 point_weight_i,   // for the lane weight stage
  output logic [5:0]                 point_weight_q,
  output logic [63:0]                point_priors,     // for the lane metric stage

  // CONTROL TO THE FOLD, ALIGNED WITH THE LANE METRICS
  output logic                       fold_cycle,
  output logic                       fold_first,
  output logic                       fold_last,
  output logic                       fold_pass_last,
  output logic                       fold_final,
  output logic [1:0]                 fold_mod,
  output logic [1:0]                 fold_llr_width,
  output logic [63:0]                fold_priors
);

  // The first candidate of a point reaches the lane metric stage LANE_DEPTH + 3 cycles after its
  // issue, and the priors register must be loaded by then.
  if (PRIOR_LAG != LANE_DEPTH + 2) begin : g_lag_check
    $error("PRIOR_LAG must equal LANE_DEPTH + 2");
  end

  localparam int COUNT_W = 7;

  // 256-QAM window thresholds, level positions -7 to +7 at 4096 x 256 / sqrt(170) a step
  localparam logic signed [23:0] THRESHOLD [8] = '{
    -24'sd562955, -24'sd402111, -24'sd241266, -24'sd80422,
    24'sd80422, 24'sd241266, 24'sd402111, 24'sd562955
  };

  // ISSUE PIPE
  // issued[s] is high in the s-th cycle after issue_valid.
  logic [5:1] issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= {issued[4:1], issue_valid};
    end
  end

  // Each point register loads once a point and holds it for at least T cycles, which covers every
  // candidate of the point at the stage that reads it.
  logic [31:0] point_a;
  logic [31:0] point_b;
  logic [31:0] point_c;
  logic [11:0] weight_d;
  logic [11:0] weight_e;
  logic [1:0]  mod_a;
  logic [1:0]  mod_b;
  logic [1:0]  mod_c;
  logic        rot_a;
  logic        rot_b;
  logic        rot_c;
  logic        last_a;
  logic        last_b;
  logic        final_a;
  logic        final_b;
  logic [1:0]  llr_width_a;
  logic [1:0]  llr_width_b;

  // POINT REGISTER GATES
  // Each stage loads on its own strobe, so its clock is stopped between points.
  logic [5:0] stage_load;
  logic [5:0] stage_clk;

  assign stage_load = {issued, issue_valid};

  for (genvar stage = 0; stage <= 5; stage++) begin : g_stage_gate
    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    point_a <= issue_point;
    mod_a <= issue_mod;
    rot_a <= issue_rot;
    last_a <= issue_last;
    final_a <= issue_final;
    llr_width_a <= issue_llr_width;
  end

  always_ff @(posedge stage_clk[1]) begin
    point_b <= point_a;
    mod_b <= mod_a;
    rot_b <= rot_a;
    last_b <= last_a;
    final_b <= final_a;
    llr_width_b <= llr_width_a;
  end

  always_ff @(posedge stage_clk[2]) begin
    point_c <= point_b;
    mod_c <= mod_b;
    rot_c <= rot_b;
  end

  always_ff @(posedge stage_clk[3]) begin
    point_i <= point_c[9:0];
    point_q <= point_c[19:10];
    weight_d <= point_c[31:20];
  end

  always_ff @(posedge stage_clk[4]) begin
    weight_e <= weight_d;
  end

  always_ff @(posedge stage_clk[5]) begin
    point_weight_i <= weight_e[5:0];
    point_weight_q <= weight_e[11:6];
  end

  // 256-QAM WINDOW
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [23:0] sample_u;
  logic signed [23:0] sample_v;
  logic [8:1]         above_u;
  logic [8:1]         above_v;
  logic [3:0]         start_a;
  logic [3:0]         start_b;

  assign sample_i = point_a[9:0];
  assign sample_q = point_a[19:10];

  always_comb begin
    if (rot_a) begin
      sample_u = 24'(sample_i) * 24'sd4088 + 24'(sample_q) * 24'sd256;
      sample_v = 24'(sample_q) * 24'sd4088 - 24'(sample_i) * 24'sd256;
    end else begin
      sample_u = 24'(sample_i) * 24'sd4096;
      sample_v = 24'(sample_q) * 24'sd4096;
    end
  end

  always_comb begin
    for (int j = 1; j <= 8; j++) begin
      above_u[j] = sample_u >= THRESHOLD[j-1];
      above_v[j] = sample_v >= THRESHOLD[j-1];
    end
  end

  // The comparisons form a thermometer code, so the count is the position of its top.
  function automatic logic [3:0] thermometer_count(input logic [8:1] code);
    thermometer_count = 4'd0;
    for (int j = 1; j <= 8; j++) begin
      if (code[j]) begin
        thermometer_count = 4'(j);
      end
    end
  endfunction

  always_ff @(posedge stage_clk[1]) begin
    start_a <= thermometer_count(above_u);
    start_b <= thermometer_count(above_v);
  end

  // ENUMERATION
  // Lane l takes candidate n = t LANES + l in candidate cycle t.
  logic                             enumerating;
  logic [LANES-1:0][COUNT_W-1:0]    number;
  logic [COUNT_W-1:0]               candidates;
  logic                             final_cycle;

  always_comb begin
    case (mod_b)
      MOD_QPSK:  candidates = 7'd4;
      MOD_QAM16: candidates = 7'd16;
      default:   candidates = 7'd64;
    endcase
  end

  assign final_cycle = number[0] + COUNT_W'(LANES) >= candidates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enumerating <= 1'b0;
    end else if (issued[1]) begin
      enumerating <= 1'b1;
    end else if (final_cycle) begin
      enumerating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (issued[1]) begin
        number[l] <= COUNT_W'(l);
      end else if (enumerating) begin
        number[l] <= number[l] + COUNT_W'(LANES);
      end
    end
  end

  // Level indices of each lane's candidate
  logic [LANES-1:0][3:0] index_a;
  logic [LANES-1:0][3:0] index_b;
  logic [LANES-1:0]      index_valid;
  logic                  index_cycle;
  logic                  index_first;
  logic                  index_last;
  logic                  index_pass_last;
  logic                  index_final;
  logic [1:0]            index_llr_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= '0;
      index_cycle <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        index_valid[l] <= enumerating && number[l] < candidates;
      end
      index_cycle <= enumerating;
    end
  end

  always_ff @(posedge clk) begin
    index_first <= number[0] == '0;
    index_last <= final_cycle;
    index_pass_last <= last_b && final_cycle;
    index_final <= final_b;
    index_llr_width <= llr_width_b;
    for (int l = 0; l < LANES; l++) begin
      case (mod_b)
        MOD_QPSK: begin
          index_a[l] <= {3'd0, number[l][1]};
          index_b[l] <= {3'd0, number[l][0]};
        end
        MOD_QAM16: begin
          index_a[l] <= {2'd0, number[l][3:2]};
          index_b[l] <= {2'd0, number[l][1:0]};
        end
        MOD_QAM64: begin
          index_a[l] <= {1'd0, number[l][5:3]};
          index_b[l] <= {1'd0, number[l][2:0]};
        end
        default: begin
          index_a[l] <= {1'd0, number[l][5:3]} + start_a;
          index_b[l] <= {1'd0, number[l][2:0]} + start_b;
        end
      endcase
    end
  end

  // LEVEL TABLES
  // Upper halves of N, C and S; the lower halves mirror them with the sign changed.
  function automatic logic [8:0] level_n(input logic [1:0] mod, input logic [2:0] half);
    case ({mod, half})
      {MOD_QPSK, 3'd0}:   level_n = 9'd181;
      {MOD_QAM16, 3'd0}:  level_n = 9'd81;
      {MOD_QAM16, 3'd1}:  level_n = 9'd243;
      {MOD_QAM64, 3'd0}:  level_n = 9'd40;
      {MOD_QAM64, 3'd1}:  level_n = 9'd119;
      {MOD_QAM64, 3'd2}:  level_n = 9'd198;
      {MOD_QAM64, 3'd3}:  level_n = 9'd277;
      {MOD_QAM256, 3'd0}: level_n = 9'd20;
      {MOD_QAM256, 3'd1}: level_n = 9'd59;
      {MOD_QAM256, 3'd2}: level_n = 9'd98;
      {MOD_QAM256, 3'd3}: level_n = 9'd137;
      {MOD_QAM256, 3'd4}: level_n = 9'd177;
      {MOD_QAM256, 3'd5}: level_n = 9'd216;
      {MOD_QAM256, 3'd6}: level_n = 9'd255;
      {MOD_QAM256, 3'd7}: level_n = 9'd295;
      default:            level_n = 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] level_c(input logic [1:0] mod, input logic [2:0] half);
    case ({mod, half})
      {MOD_QPSK, 3'd0}:   level_c = 9'd158;
      {MOD_QAM16, 3'd0}:  level_c = 9'd77;
      {MOD_QAM16, 3'd1}:  level_c = 9'd232;
      {MOD_QAM64, 3'd0}:  level_c = 9'd39;
      {MOD_QAM64, 3'd1}:  level_c = 9'd117;
      {MOD_QAM64, 3'd2}:  level_c = 9'd195;
      {MOD_QAM64, 3'd3}:  level_c = 9'd273;
      {MOD_QAM256, 3'd0}: level_c = 9'd20;
      {MOD_QAM256, 3'd1}: level_c = 9'd59;
      {MOD_QAM256, 3'd2}: level_c = 9'd98;
      {MOD_QAM256, 3'd3}: level_c = 9'd137;
      {MOD_QAM256, 3'd4}: level_c = 9'd176;
      {MOD_QAM256, 3'd5}: level_c = 9'd216;
      {MOD_QAM256, 3'd6}: level_c = 9'd255;
      {MOD_QAM256, 3'd7}: level_c = 9'd294;
      default:            level_c = 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] level_s(input logic [1:0] mod, input logic [2:0] half);
    case ({mod, half})
      {MOD_QPSK, 3'd0}:   level_s = 9'd88;
      {MOD_QAM16, 3'd0}:  level_s = 9'd23;
      {MOD_QAM16, 3'd1}:  level_s = 9'd70;
      {MOD_QAM64, 3'd0}:  level_s = 9'd6;
      {MOD_QAM64, 3'd1}:  level_s = 9'd18;
      {MOD_QAM64, 3'd2}:  level_s = 9'd30;
      {MOD_QAM64, 3'd3}:  level_s = 9'd41;
      {MOD_QAM256, 3'd0}: level_s = 9'd1;
      {MOD_QAM256, 3'd1}: level_s = 9'd4;
      {MOD_QAM256, 3'd2}: level_s = 9'd6;
      {MOD_QAM256, 3'd3}: level_s = 9'd9;
      {MOD_QAM256, 3'd4}: level_s = 9'd11;
      {MOD_QAM256, 3'd5}: level_s = 9'd13;
      {MOD_QAM256, 3'd6}: level_s = 9'd16;
      {MOD_QAM256, 3'd7}: level_s = 9'd18;
      default:            level_s = 9'd0;
    endcase
  endfunction

  // Index K-1-i within the upper half, for level index i in the lower half
  function automatic logic [2:0] half_index(input logic [1:0] mod, input logic [3:0] index);
    case (mod)
      MOD_QPSK:  half_index = 3'd0;
      MOD_QAM16: half_index = {2'd0, index[0] ^ ~index[1]};
      MOD_QAM64: half_index = {1'd0, index[1:0] ^ {2{~index[2]}}};
      default:   half_index = index[2:0] ^ {3{~index[3]}};
    endcase
  endfunction

  function automatic logic upper_half(input logic [1:0] mod, input logic [3:0] index);
    case (mod)
      MOD_QPSK:  upper_half = index[0];
      MOD_QAM16: upper_half = index[1];
      MOD_QAM64: upper_half = index[2];
      default:   upper_half = index[3];
    endcase
  endfunction

  function automatic logic signed [9:0] signed_level(input logic upper, input logic [8:0] magnitude);
    if (upper) begin
      signed_level = signed'({1'b0, magnitude});
    end else begin
      signed_level = -signed'({1'b0, magnitude});
    end
  endfunction

  // Gray label bits of one axis, y0 y2 y4 y6 (or y1 y3 ...) in bits 0 to 3, taken from gray(K-1-i)
  function automatic logic [3:0] axis_label(input logic [1:0] mod, input logic [3:0] index);
    case (mod)
      MOD_QPSK:  axis_label = {3'd0, ~index[0]};
      MOD_QAM16: axis_label = {2'd0, index[1] ^ index[0], ~index[1]};
      MOD_QAM64: axis_label = {1'd0, index[1] ^ index[0], index[2] ^ index[1], ~index[2]};
      default:   axis_label = {index[1] ^ index[0], index[2] ^ index[1], index[3] ^ index[2], ~index[3]};
    endcase
  endfunction

  // COORDINATES
  // Rotated, candidate (ia, ib) lies at x = C(ia) - S(ib), y = S(ia) + C(ib); else at N(ia), N(ib).
  logic [LANES-1:0][9:0] major_a;
  logic [LANES-1:0][9:0] minor_a;
  logic [LANES-1:0][9:0] major_b;
  logic [LANES-1:0][9:0] minor_b;
  logic [LANES-1:0][3:0] label_a;
  logic [LANES-1:0][3:0] label_b;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic       upper_a;
      logic       upper_b;
      logic [2:0] half_a;
      logic [2:0] half_b;
      upper_a = upper_half(mod_c, index_a[l]);
      upper_b = upper_half(mod_c, index_b[l]);
      half_a = half_index(mod_c, index_a[l]);
      half_b = half_index(mod_c, index_b[l]);
      if (rot_c) begin
        major_a[l] = signed_level(upper_a, level_c(mod_c, half_a));
        major_b[l] = signed_level(upper_b, level_c(mod_c, half_b));
        minor_a[l] = signed_level(upper_a, level_s(mod_c, half_a));
        minor_b[l] = signed_level(upper_b, level_s(mod_c, half_b));
      end else begin
        major_a[l] = signed_level(upper_a, level_n(mod_c, half_a));
        major_b[l] = signed_level(upper_b, level_n(mod_c, half_b));
        minor_a[l] = '0;
        minor_b[l] = '0;
      end
      label_a[l] = axis_label(mod_c, index_a[l]);
      label_b[l] = axis_label(mod_c, index_b[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      cand_x[l] <= major_a[l] - minor_b[l];
      cand_y[l] <= minor_a[l] + major_b[l];
      for (int j = 0; j < 4; j++) begin
        cand_bits[l][2*j] <= label_a[l][j];
        cand_bits[l][2*j+1] <= label_b[l][j];
      end
    end
  end

  // PRIORS
  logic priors_clk;

  dmap_clock_gate u_priors_gate (
    .clk         (clk),
    .enable      (issue_priors_valid),
    .test_enable (scan_en),
    .gclk        (priors_clk)
  );

  always_ff @(posedge priors_clk) begin
    point_priors <= issue_priors;
  end

  // FOLD CONTROL
  // Stage 0 is in step with the candidate registers, stage LANE_DEPTH with the lane metrics.
  logic [LANE_DEPTH:0]       control_cycle;
  logic [LANE_DEPTH:0]       control_first;
  logic [LANE_DEPTH:0]       control_last;
  logic [LANE_DEPTH:0]       control_pass_last;
  logic [LANE_DEPTH:0]       control_final;
  logic [LANE_DEPTH:0][1:0]  control_mod;
  logic [LANE_DEPTH:0][1:0]  control_llr_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_cycle <= '0;
    end else begin
      control_cycle <= {control_cycle[LANE_DEPTH-1:0], index_cycle};
    end
  end

  always_ff @(posedge clk) begin
    control_first <= {control_first[LANE_DEPTH-1:0], index_first};
    control_last <= {control_last[LANE_DEPTH-1:0], index_last};
    control_pass_last <= {control_pass_last[LANE_DEPTH-1:0], index_pass_last};
    control_final <= {control_final[LANE_DEPTH-1:0], index_final};
    control_mod <= {control_mod[LANE_DEPTH-1:0], mod_c};
    control_llr_width <= {control_llr_width[LANE_DEPTH-1:0], index_llr_width};
  end

  // The priors register moves on to the next point when its last candidate leaves the metric stage.
  logic fold_priors_clk;

  dmap_clock_gate u_fold_priors_gate (
    .clk         (clk),
    .enable      (control_cycle[LANE_DEPTH-1] && control_last[LANE_DEPTH-1]),
    .test_enable (scan_en),
    .gclk        (fold_priors_clk)
  );

  always_ff @(posedge fold_priors_clk) begin
    fold_priors <= point_priors;
  end

  assign fold_cycle = control_cycle[LANE_DEPTH];
  assign fold_first = control_first[LANE_DEPTH];
  assign fold_last = control_last[LANE_DEPTH];
  assign fold_pass_last = control_pass_last[LANE_DEPTH];
  assign fold_final = control_final[LANE_DEPTH];
  assign fold_mod = control_mod[LANE_DEPTH];
  assign fold_llr_width = control_llr_width[LANE_DEPTH];

`ifndef SYNTHESIS
  // ISSUE CONTRACT CHECKS
  logic priors_due;

  always_ff @(posedge clk) begin
    priors_due <= issued[PRIOR_LAG-1];
  end

  always_ff @(posedge clk) begin
    if (rst_n && issued[1] && enumerating && !final_cycle) begin
      $error("point issued before the previous point's candidates were done");
    end
    if (rst_n && issue_priors_valid != priors_due) begin
      $error("issue_priors_valid is not PRIOR_LAG cycles after issue_valid");
    end
  end
`endif

endmodule
