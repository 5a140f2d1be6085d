// Minimum fold that keeps, for every bit and hypothesis, the smallest metric of the point.
module dmap_fold
  import dmap_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // LANE METRICS
  input  logic [LANES-1:0]                lane_valid,
  input  logic [LANES-1:0][METRIC_W-1:0]  lane_metric,
  input  logic [LANES-1:0][7:0]           lane_bits,

  // CONTROL IN STEP WITH THE METRICS
  input  logic                            fold_cycle,
  input  logic                            fold_first,
  input  logic                            fold_last,
  input  logic                            fold_pass_last,
  input  logic                            fold_final,
  input  logic [1:0]                      fold_mod,
  input  logic [1:0]                      fold_llr_width,
  input  logic [63:0]                     fold_priors,

  // POINT RESULT, VALID FOR ONE CYCLE
  output logic                            point_valid,
  output logic [15:0][METRIC_W-1:0]       point_min,        // entry 2k+h for bit k = h
  output logic [15:0]                     point_seen,
  output logic [63:0]                     point_priors,
  output logic [1:0]                      point_mod,
  output logic [1:0]                      point_llr_width,
  output logic                            point_pass_last,
  output logic                            point_final
);

  // LANE ORDER
  // One compare per lane pair serves all sixteen minima. Lane i ranks ahead of lane j when its
  // metric is smaller, or equal with i < j, so every masked set has exactly one leader.
  logic [LANES-1:0][LANES-1:0] ahead;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ahead[i][i] = 1'b1;
      for (int j = i + 1; j < LANES; j++) begin
        ahead[i][j] = signed'(lane_metric[i]) <= signed'(lane_metric[j]);
        ahead[j][i] = !ahead[i][j];
      end
    end
  end

  // LANE REDUCTION
  logic [15:0][METRIC_W-1:0] lane_min;
  logic [15:0]               lane_seen;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [LANES-1:0] member;
      logic [LANES-1:0] leader;
      for (int l = 0; l < LANES; l++) begin
        member[l] = lane_valid[l] && lane_bits[l][s/2] == s[0];
      end
      for (int i = 0; i < LANES; i++) begin
        leader[i] = member[i];
        for (int j = 0; j < LANES; j++) begin
          leader[i] = leader[i] && (!member[j] || ahead[i][j]);
        end
      end
      lane_min[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_min[s] = lane_min[s] | ({METRIC_W{leader[l]}} & lane_metric[l]);
      end
      lane_seen[s] = |member;
    end
  end

  logic [15:0][METRIC_W-1:0] reduced_min;
  logic [15:0]               reduced_seen;
  logic                      reduced_cycle;
  logic                      reduced_first;
  logic                      reduced_last;
  logic                      reduced_pass_last;
  logic                      reduced_final;
  logic [1:0]                reduced_mod;
  logic [1:0]                reduced_llr_width;
  logic [63:0]               reduced_priors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduced_cycle <= 1'b0;
    end else begin
      reduced_cycle <= fold_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_cycle) begin
      reduced_min <= lane_min;
      reduced_seen <= lane_seen;
      reduced_first <= fold_first;
      reduced_last <= fold_last;
    end
  end

  // POINT GATES
  // The priors and flags of a point load once a point, on two gates of the same enable, since one
  // gate drives at most 64 clock pins.
  logic [1:0] reduced_clk;
  logic [1:0] point_clk;

  for (genvar half = 0; half < 2; half++) begin : g_point_gate
    dmap_clock_gate u_reduced_gate (
      .clk         (clk),
      .enable      (fold_cycle && fold_last),
      .test_enable (scan_en),
      .gclk        (reduced_clk[half])
    );

    dmap_clock_gate u_point_gate (
      .clk         (clk),
      .enable      (reduced_cycle && reduced_last),
      .test_enable (scan_en),
      .gclk        (point_clk[half])
    );
  end

  always_ff @(posedge reduced_clk[0]) begin
    reduced_pass_last <= fold_pass_last;
    reduced_final <= fold_final;
    reduced_mod <= fold_mod;
    reduced_llr_width <= fold_llr_width;
    reduced_priors[31:0] <= fold_priors[31:0];
  end

  always_ff @(posedge reduced_clk[1]) begin
    reduced_priors[63:32] <= fold_priors[63:32];
  end

  // HELD MINIMA
  // This loop is the fold's critical path, with one compare and its select.
  logic [15:0] replace;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      replace[s] = reduced_seen[s] && (reduced_first || !point_seen[s]
                   || signed'(reduced_min[s]) < signed'(point_min[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (reduced_cycle) begin
      for (int s = 0; s < 16; s++) begin
        if (replace[s]) begin
          point_min[s] <= reduced_min[s];
        end
      end
      if (reduced_first) begin
        point_seen <= reduced_seen;
      end else begin
        point_seen <= point_seen | reduced_seen;
      end
    end
  end

  // HAND-OFF
  // The held minima are read in the cycle after the last update, before the next point changes them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= reduced_cycle && reduced_last;
    end
  end

  always_ff @(posedge point_clk[0]) begin
    point_priors[31:0] <= reduced_priors[31:0];
    point_mod <= reduced_mod;
    point_llr_width <= reduced_llr_width;
    point_pass_last <= reduced_pass_last;
    point_final <= reduced_final;
  end

  always_ff @(posedge point_clk[1]) begin
    point_priors[63:32] <= reduced_priors[63:32];
  end

endmodule
