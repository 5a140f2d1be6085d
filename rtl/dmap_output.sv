// Extrinsic output stage that removes each bit's own prior, rounds, saturates and queues the beats.
module dmap_output
  import dmap_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // POINT RESULT FROM THE FOLD
  input  logic                            point_valid,
  input  logic [15:0][METRIC_W-1:0]       point_min,
  input  logic [15:0]                     point_seen,
  input  logic [63:0]                     point_priors,
  input  logic [1:0]                      point_mod,
  input  logic [1:0]                      point_llr_width,
  input  logic                            point_pass_last,
  input  logic                            point_final,

  // EXTRINSIC STREAM
  output logic                            llr_valid,
  output logic                            llr_last,
  output logic                            llr_final,
  output logic [63:0]                     llr_data,
  input  logic                            llr_ready
);

  // EXTRINSIC LLRS
  // Two bits above the metric width keep min1 - min0 - La x 2^12 + 2^11 exact for any pair of metrics.
  logic [7:0]      bit_used;
  logic [7:0][8:0] clamped;

  always_comb begin
    case (point_mod)
      MOD_QPSK:  bit_used = 8'h03;
      MOD_QAM16: bit_used = 8'h0f;
      MOD_QAM64: bit_used = 8'h3f;
      default:   bit_used = 8'hff;
    endcase
  end

  // Every limit lies inside 9 bits, so a value clamped to -256 .. 255 saturates exactly as the full
  // one. A missing hypothesis becomes a clamped extreme and an unused bit a zero, which the
  // saturation then turns into +S, -S or 0.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [METRIC_W+1:0] extrinsic;
      logic signed [METRIC_W-12+1:0] rounded;
      extrinsic = (METRIC_W+2)'(signed'(point_min[2*k+1])) - (METRIC_W+2)'(signed'(point_min[2*k]))
                - ((METRIC_W+2)'(signed'(point_priors[8*k +: 8])) <<< 12) + (METRIC_W+2)'(2048);
      rounded = extrinsic[METRIC_W+1:12];
      if (rounded > 255) begin
        clamped[k] = 9'sd255;
      end else if (rounded < -256) begin
        clamped[k] = -9'sd256;
      end else begin
        clamped[k] = rounded[8:0];
      end
      if (!point_seen[2*k+1]) begin
        clamped[k] = 9'sd255;
      end else if (!point_seen[2*k]) begin
        clamped[k] = -9'sd256;
      end
      if (!bit_used[k]) begin
        clamped[k] = 9'sd0;
      end
    end
  end

  // ROUNDED REGISTER
  logic [7:0][8:0] rounded_llr;
  logic            rounded_valid;
  logic [1:0]      rounded_llr_width;
  logic            rounded_pass_last;
  logic            rounded_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= point_valid;
    end
  end

  // Two gates of the same enable, since one gate drives at most 64 clock pins.
  logic [1:0] rounded_clk;

  for (genvar half = 0; half < 2; half++) begin : g_rounded_gate
    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (point_valid),
      .test_enable (scan_en),
      .gclk        (rounded_clk[half])
    );
  end

  always_ff @(posedge rounded_clk[0]) begin
    rounded_llr[3:0] <= clamped[3:0];
    rounded_llr_width <= point_llr_width;
    rounded_pass_last <= point_pass_last;
    rounded_final <= point_final;
  end

  always_ff @(posedge rounded_clk[1]) begin
    rounded_llr[7:4] <= clamped[7:4];
  end

  // SATURATION
  logic [7:0]  limit;
  logic [63:0] beat_data;

  always_comb begin
    case (rounded_llr_width)
      2'd0:    limit = 8'sd127;
      2'd1:    limit = 8'sd63;
      2'd2:    limit = 8'sd31;
      default: limit = 8'sd15;
    endcase
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [8:0] value;
      logic [3:0] above;
      logic [3:0] below;
      value = signed'(rounded_llr[k]);
      // Each width's bounds are compared against constants side by side, so the width only selects
      // a flag.
      for (int w = 0; w < 4; w++) begin
        above[w] = value > (127 >>> w);
        below[w] = value < -(127 >>> w);
      end
      if (above[rounded_llr_width]) begin
        beat_data[8*k +: 8] = limit;
      end else if (below[rounded_llr_width]) begin
        beat_data[8*k +: 8] = -limit;
      end else begin
        beat_data[8*k +: 8] = value[7:0];
      end
    end
  end

  // OUTPUT FIFO
  // The port register and the holding register are the last two entries, so llr_valid and llr_data
  // come straight from flops. The sequencer holds its points in flight to OUT_FIFO_DEPTH, so a beat
  // always finds room.
  localparam int STORE_DEPTH = OUT_FIFO_DEPTH - 2;
  localparam int POINTER_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(STORE_DEPTH + 1);

  // Packed: each entry loads on gates of its own, and an unpacked array with a clock for each word
  // reads as a memory in some tools.
  logic [STORE_DEPTH-1:0][65:0] store;
  logic [65:0]          store_head;
  logic [65:0]          offer;            // store head, or the new beat past an empty store
  logic [65:0]          hold;
  logic                 hold_valid;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored;
  logic                 port_free;
  logic                 store_empty;
  logic                 offer_valid;
  logic                 to_store;
  logic                 from_store;

  assign port_free = !llr_valid || llr_ready;
  assign store_empty = stored == '0;
  assign offer = store_empty ? {rounded_final, rounded_pass_last, beat_data} : store_head;
  assign offer_valid = !store_empty || rounded_valid;
  assign from_store = !hold_valid && !store_empty;
  assign to_store = rounded_valid && (hold_valid || !store_empty);

  // SKID STAGE
  // The store side takes the offer whenever the holding register is empty, and llr_ready only picks
  // where it lands. That keeps the port delay of llr_ready off the store's pointers and head select.
  // A ready that was registered for the port register alone would repeat or drop a beat at each
  // change of llr_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= !port_free && (hold_valid || offer_valid);
    end
  end

  // Loaded whenever empty, so that its data path has no llr_ready, and valid only through hold_valid.
  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold <= offer;
    end
  end

  // llr_last and llr_final are control outputs, so they are reset with llr_valid and never show unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
      llr_final <= 1'b0;
    end else if (port_free) begin
      llr_valid <= hold_valid || offer_valid;
      if (hold_valid) begin
        llr_last <= hold[64];
        llr_final <= hold[65];
      end else if (offer_valid) begin
        llr_last <= offer[64];
        llr_final <= offer[65];
      end
    end
  end

  logic data_clk;

  dmap_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (port_free && (hold_valid || offer_valid)),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    llr_data <= hold_valid ? hold[63:0] : offer[63:0];
  end

  // STORE
  // The read covers the used entries only, so a pointer past the end gives no unknown value.
  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (read_pointer == POINTER_W'(e)) begin
        store_head = store[e];
      end
    end
  end

  // Every beat is written at the write pointer, and only the pointer waits for the skid stage. The
  // slot is free whenever the beat goes straight on, since the store is then empty.
  // Each entry loads on two gates of the same enable, one for each half of its 66 bits.
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    logic [1:0] entry_clk;

    for (genvar half = 0; half < 2; half++) begin : g_gate
      dmap_clock_gate u_gate (
        .clk         (clk),
        .enable      (rounded_valid && write_pointer == POINTER_W'(e)),
        .test_enable (scan_en),
        .gclk        (entry_clk[half])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      store[e][32:0] <= beat_data[32:0];
    end

    always_ff @(posedge entry_clk[1]) begin
      store[e][65:33] <= {rounded_final, rounded_pass_last, beat_data[63:33]};
    end
  end

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(STORE_DEPTH - 1)) begin
      next_pointer = '0;
    end else begin
      next_pointer = pointer + 1'b1;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (from_store) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (to_store && !from_store) begin
        stored <= stored + 1'b1;
      end else if (from_store && !to_store) begin
        stored <= stored - 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && to_store && !from_store && stored == COUNT_W'(STORE_DEPTH)) begin
      $error("output FIFO overflow: more points in flight than OUT_FIFO_DEPTH");
    end
  end
`endif

endmodule
