// Metric lane that forms the weighted squared distance and prior sum of one candidate a cycle.
module dmap_lane
  import dmap_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // CANDIDATE
  input  logic                       cand_valid,
  input  logic [9:0]                 cand_x,
  input  logic [9:0]                 cand_y,
  input  logic [7:0]                 cand_bits,

  // POINT, EACH FIELD HELD FOR THE STAGE THAT READS IT
  input  logic [9:0]                 point_i,
  input  logic [9:0]                 point_q,
  input  logic [5:0]                 point_weight_i,
  input  logic [5:0]                 point_weight_q,
  input  logic [63:0]                point_priors,

  // METRIC
  output logic                       metric_valid,
  output logic [METRIC_W-1:0]        metric,
  output logic [7:0]                 metric_bits
);

  // The stages below are difference, square, weight and metric.
  if (LANE_DEPTH != 4) begin : g_depth_check
    $error("dmap_lane has four stages");
  end

  // Widths are exact because |I - x| is at most 826, which keeps a square below 2^20 and D below 2^27.
  logic [LANE_DEPTH-1:0]        valid;
  logic [LANE_DEPTH-1:0][7:0]   bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LANE_DEPTH-2:0], cand_valid};
    end
  end

  always_ff @(posedge clk) begin
    bits <= {bits[LANE_DEPTH-2:0], cand_bits};
  end

  // DIFFERENCE
  logic signed [10:0] difference_i;
  logic signed [10:0] difference_q;

  always_ff @(posedge clk) begin
    difference_i <= 11'(signed'(point_i)) - 11'(signed'(cand_x));
    difference_q <= 11'(signed'(point_q)) - 11'(signed'(cand_y));
  end

  // SQUARE
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;
  logic [19:0]        square_i;
  logic [19:0]        square_q;

  assign product_i = difference_i * difference_i;
  assign product_q = difference_q * difference_q;

  always_ff @(posedge clk) begin
    square_i <= product_i[19:0];
    square_q <= product_q[19:0];
  end

  // WEIGHT
  logic [26:0] distance_next;
  logic [26:0] distance;

  assign distance_next = point_weight_i * square_i + point_weight_q * square_q;

  always_ff @(posedge clk) begin
    distance <= distance_next;
  end

  // PRIOR SUM AND METRIC
  // P x 2^12 has no low bits, so only the upper 16 bits of the metric take an adder.
  logic signed [7:0]  masked [8];
  logic signed [10:0] prior_sum;
  logic signed [15:0] metric_upper;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      masked[k] = bits[2][k] ? signed'(point_priors[8*k +: 8]) : 8'sd0;
    end
  end

  assign prior_sum = 11'(masked[0]) + 11'(masked[1]) + 11'(masked[2]) + 11'(masked[3])
                   + 11'(masked[4]) + 11'(masked[5]) + 11'(masked[6]) + 11'(masked[7]);
  assign metric_upper = signed'({1'b0, distance[26:12]}) + 16'(prior_sum);

  always_ff @(posedge clk) begin
    metric <= {metric_upper, distance[11:0]};
  end

  assign metric_valid = valid[LANE_DEPTH-1];
  assign metric_bits = bits[LANE_DEPTH-1];

endmodule
