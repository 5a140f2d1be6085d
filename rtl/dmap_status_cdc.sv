// Status crossing from clk_dmap into hclk by four-phase handshake.
module dmap_status_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [32:0] status_d,
  input  logic        hclk,
  input  logic        hresetn,
  output logic [32:0] status_h,
  output logic        status_update_h,
  output logic        status_reload_h,
  output logic        dmap_up_h
);

  // DMAP SIDE
  logic        up;                // hclk side has seen this domain's reset
  logic        down_seen;         // hclk side reports this domain down
  logic        linked;
  logic        request;
  logic        acknowledge_seen;
  logic        start;
  logic [32:0] hold;              // no reset

  // HCLK SIDE
  logic        request_h;
  logic        acknowledge;
  logic        capture;
  logic        reload;            // next word is a new reference, after hresetn

  // LINK
  // After its reset this side keeps up low until the hclk side has seen it
  // low, so every dmap reset, however short, reaches the hclk side before
  // the next word is loaded.
  dmap_sync u_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (up),
    .q     (dmap_up_h)
  );

  dmap_sync u_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!dmap_up_h),
    .q     (down_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else if (down_seen) begin
      up <= 1'b1;
    end
  end

  assign linked = up && !down_seen;

  // REQUEST AND HOLD
  dmap_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = linked && !request && !acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hold <= status_d;
    end
  end

  // CAPTURE AND ACKNOWLEDGE
  // As in the configuration crossing, hresetn leaves the handshake alone. A
  // word acknowledged during an AHB reset is dropped, not half taken.
  dmap_sync u_request_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_h)
  );

  assign capture = request_h && !acknowledge && dmap_up_h;

  always_ff @(posedge hclk) begin
    acknowledge <= request_h && dmap_up_h;
  end

  // DELIVERY
  // After hresetn the counts are unknown here, so the first word only sets the references. After a
  // dmap reset they restart from zero, and the register side clears its references instead.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reload <= 1'b1;
      status_h <= '0;
      status_update_h <= 1'b0;
      status_reload_h <= 1'b0;
    end else begin
      status_update_h <= capture;
      status_reload_h <= capture && reload;
      if (!dmap_up_h) begin
        status_h <= '0;
      end else if (capture) begin
        reload <= 1'b0;
        status_h <= hold;
      end
    end
  end

endmodule
