// Configuration crossing from hclk into clk_dmap by four-phase handshake.
module dmap_config_cdc (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic [8:0] cfg_word_h,
  input  logic       cfg_changed_h,
  output logic       cfg_current_h,
  input  logic       mbist_start_h,
  input  logic [4:0] mbist_command_h,
  output logic       mbist_waiting_h,   // a start has not crossed yet
  output logic       mbist_answer_h,    // a crossed start has been taken or refused
  output logic       mbist_due_h,       // a crossed start's answer is not over
  input  logic       clk,
  input  logic       rst_n,
  output logic [8:0] cfg_word,
  output logic       cfg_valid,
  output logic       mbist_start,
  output logic [4:0] mbist_command,
  input  logic       mbist_decided
);

  // DMAP SIDE
  logic       up;                // hclk side has seen this domain's reset
  logic       down_seen;         // hclk side reports this domain down
  logic       linked;
  logic       request;
  logic       acknowledge_seen;
  logic       pending_seen;
  logic       capture;
  logic       answer;            // a start's decision waits to be seen
  logic       taken_seen;

  // HCLK SIDE
  logic       up_h;
  logic       request_h;
  logic       acknowledge;
  logic       load;
  logic       pending;           // a new value waits to cross
  logic       valid_h;
  logic       start_pending;     // a self-test start waits to cross
  logic       start_due;         // a start has crossed and its answer is not over
  logic       start_ready;
  logic       link_seen;
  logic       link_fell;
  logic       answer_h;
  logic       taken;
  logic [14:0] hold;             // {command, start, configuration}, no reset

  // LINK
  // After its reset this side keeps up low until the hclk side has seen it
  // low. The hclk side has then dropped any open acknowledge and flushed its
  // request synchronizer, so the first request after a reset starts clean.
  dmap_sync u_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (up),
    .q     (up_h)
  );

  dmap_sync u_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!up_h),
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

  // REQUEST AND CAPTURE
  dmap_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  dmap_sync u_pending_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pending),
    .q     (pending_seen)
  );

  assign capture = request && acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_word <= '0;
    end else if (capture) begin
      request <= 1'b0;
      cfg_valid <= 1'b1;
      cfg_word <= hold[8:0];
    end else if (linked && !request && !acknowledge_seen && (pending_seen || !cfg_valid)) begin
      request <= 1'b1;
    end
  end

  // SELF-TEST START
  // Each start brings its own fields. The self-test decides whether the start is taken, and keeps the
  // fields for its test on that decision's edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      mbist_command <= '0;
    end else begin
      mbist_start <= capture && hold[9];
      if (capture && hold[9]) begin
        mbist_command <= hold[14:10];
      end
    end
  end

  // SELF-TEST ANSWER
  // Four-phase, so a dmap reset can clear the flag without raising a false answer. The verdict itself
  // is taken by the register side on mbist_answer_h.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else if (mbist_decided) begin
      answer <= 1'b1;
    end else if (taken_seen) begin
      answer <= 1'b0;
    end
  end

  dmap_sync u_answer_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (answer),
    .q     (answer_h)
  );

  always_ff @(posedge hclk) begin
    taken <= answer_h;
  end

  dmap_sync u_taken_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (taken),
    .q     (taken_seen)
  );

  assign mbist_answer_h = answer_h && !taken;

  // HOLD AND ACKNOWLEDGE
  // The request synchronizer and the acknowledge take no reset from hresetn,
  // so an AHB reset never cuts a handshake short. They follow the dmap side,
  // which is reset, within three hclk edges.
  dmap_sync u_request_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_h)
  );

  assign load = request_h && !acknowledge && up_h;

  always_ff @(posedge hclk) begin
    acknowledge <= request_h && up_h;
  end

  always_ff @(posedge hclk) begin
    if (load) begin
      hold <= {mbist_command_h, start_ready, cfg_word_h};
    end
  end

  // PENDING AND CURRENT
  // A start that waits when the link falls is dropped, so that it never runs after a reset. One written
  // later waits for the link, as CONFIG does. A start crosses only once the answer to the one before
  // has been taken, so each answer belongs to the last start that crossed.
  assign link_fell = link_seen && !up_h;
  assign start_ready = start_pending && !start_due && !answer_h && !taken;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b1;
      start_pending <= 1'b0;
      link_seen <= 1'b0;
    end else begin
      pending <= cfg_changed_h || mbist_start_h || ((pending || start_ready) && !load);
      start_pending <= mbist_start_h || (start_pending && !(load && start_ready) && !link_fell);
      link_seen <= up_h;
    end
  end

  // The wait for an answer survives hresetn, so a start written after it cannot cross while the
  // answer to an earlier one is under way. It ends when the link is down, since a dmap reset drops
  // the answer.
  always_ff @(posedge hclk) begin
    start_due <= up_h && ((load && start_ready) || (start_due && !(taken && !answer_h)));
  end

  assign mbist_waiting_h = start_pending;
  assign mbist_due_h = start_due;

  dmap_sync u_valid_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_valid),
    .q     (valid_h)
  );

  assign cfg_current_h = valid_h && !pending && !start_pending && !request_h && !acknowledge;

endmodule
