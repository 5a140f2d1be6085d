// Load duty of the register groups that hold through an enable, counted on clk_dmap in block windows.
module dmap_duty_probe;
  import dmap_pkg::*;

  localparam int GROUPS = 49;

  // GROUPS
  // Name, bits and load condition of each group, as the hold multiplexer of the release RTL selects.
  string name [GROUPS];
  int    bits [GROUPS];
  logic  load [GROUPS];

  initial begin
    name[0]  = "u_candidates point_a";             bits[0]  = 39;
    name[1]  = "u_candidates point_b, start";      bits[1]  = 47;
    name[2]  = "u_candidates point_c";             bits[2]  = 35;
    name[3]  = "u_candidates point_i, point_q, weight_d"; bits[3] = 32;
    name[4]  = "u_candidates weight_e";            bits[4]  = 12;
    name[5]  = "u_candidates point_weight";        bits[5]  = 12;
    name[6]  = "u_candidates point_priors";        bits[6]  = 64;
    name[7]  = "u_candidates fold_priors";         bits[7]  = 64;
    name[8]  = "u_candidates number";              bits[8]  = 21;
    name[9]  = "u_fold reduced_min";               bits[9]  = 466;
    name[10] = "u_fold reduced_priors";            bits[10] = 70;
    name[11] = "u_fold point_min, point_seen";     bits[11] = 464;
    name[12] = "u_fold point_priors";              bits[12] = 70;
    name[13] = "u_output rounded_llr";             bits[13] = 76;
    name[14] = "u_output hold";                    bits[14] = 66;
    name[15] = "u_output llr_data";                bits[15] = 64;
    for (int e = 0; e < 6; e++) begin
      name[16 + e] = $sformatf("u_output store[%0d]", e);
      bits[16 + e] = 66;
    end
    name[22] = "u_prior_store write_addr, write_data"; bits[22] = 75;
    name[23] = "u_prior_store route";              bits[23] = 16;
    name[24] = "u_prior_store bank_address[0]";    bits[24] = 9;
    name[25] = "u_prior_store bank_data[0]";       bits[25] = 64;
    name[26] = "u_prior_store select";             bits[26] = 133;
    name[27] = "u_prior_store priors";             bits[27] = 64;
    name[28] = "u_prior_store port (gated)";       bits[28] = 75;
    name[29] = "u_cell_store bank_address[0]";     bits[29] = 9;
    name[30] = "u_cell_store bank_data[0]";        bits[30] = 64;
    name[31] = "u_cell_store read_data";           bits[31] = 64;
    name[32] = "u_input pending_i";                bits[32] = 16;
    name[33] = "u_input held_q, stage_rot";        bits[33] = 17;
    name[34] = "u_input low_point";                bits[34] = 32;
    name[35] = "u_input wbuf[0]";                  bits[35] = 64;
    name[36] = "u_input wbuf[1]";                  bits[36] = 64;
    name[37] = "u_sequencer cell_read_word";       bits[37] = 11;
    name[38] = "u_sequencer read_word, read_index"; bits[38] = 26;
    name[39] = "u_sequencer issue_index, prior_index"; bits[39] = 29;
    name[40] = "u_sequencer free_word";            bits[40] = 12;
    name[41] = "u_sequencer blocks_count";         bits[41] = 16;
    name[42] = "u_input cell_count";               bits[42] = 15;
    name[43] = "u_input framing_count";            bits[43] = 16;
    name[44] = "u_input port block registers";     bits[44] = 22;
    name[45] = "u_input written_word";             bits[45] = 12;
    name[46] = "u_mbist issue";                    bits[46] = 16;
    name[47] = "u_mbist check";                    bits[47] = 16;
    name[48] = "u_mbist root gate (open)";         bits[48] = 60;
  end

  always_comb begin
    load[0]  = dmap_tb.dut.u_candidates.issue_valid;
    load[1]  = dmap_tb.dut.u_candidates.issued[1];
    load[2]  = dmap_tb.dut.u_candidates.issued[2];
    load[3]  = dmap_tb.dut.u_candidates.issued[3];
    load[4]  = dmap_tb.dut.u_candidates.issued[4];
    load[5]  = dmap_tb.dut.u_candidates.issued[5];
    load[6]  = dmap_tb.dut.u_candidates.issue_priors_valid;
    load[7]  = dmap_tb.dut.u_candidates.control_cycle[LANE_DEPTH-1]
               && dmap_tb.dut.u_candidates.control_last[LANE_DEPTH-1];
    load[8]  = dmap_tb.dut.u_candidates.issued[1] || dmap_tb.dut.u_candidates.enumerating;
    load[9]  = dmap_tb.dut.u_fold.fold_cycle;
    load[10] = dmap_tb.dut.u_fold.fold_cycle && dmap_tb.dut.u_fold.fold_last;
    load[11] = dmap_tb.dut.u_fold.reduced_cycle;
    load[12] = dmap_tb.dut.u_fold.reduced_cycle && dmap_tb.dut.u_fold.reduced_last;
    load[13] = dmap_tb.dut.u_output.point_valid;
    load[14] = !dmap_tb.dut.u_output.hold_valid;
    load[15] = dmap_tb.dut.u_output.port_free
               && (dmap_tb.dut.u_output.hold_valid || dmap_tb.dut.u_output.offer_valid);
    for (int e = 0; e < 6; e++)
      load[16 + e] = dmap_tb.dut.u_output.rounded_valid && dmap_tb.dut.u_output.write_pointer == e;
    load[22] = dmap_tb.dut.u_prior_store.port_valid;
    load[23] = dmap_tb.dut.u_prior_store.sram_flag[0];
    load[24] = dmap_tb.dut.u_prior_store.g_bank[0].read_first || dmap_tb.dut.u_prior_store.g_bank[0].read_second
               || dmap_tb.dut.u_prior_store.g_bank[0].write_here;
    load[25] = dmap_tb.dut.u_prior_store.g_bank[0].write_here;
    load[26] = dmap_tb.dut.u_prior_store.sram_flag[4] || dmap_tb.dut.u_prior_store.test_active;
    load[27] = dmap_tb.dut.u_prior_store.sram_flag[5];
    load[28] = dmap_tb.dut.u_prior_store.prior_ready;
    load[29] = dmap_tb.dut.u_cell_store.g_bank[0].read_here || dmap_tb.dut.u_cell_store.g_bank[0].write_here;
    load[30] = dmap_tb.dut.u_cell_store.g_bank[0].write_here;
    load[31] = dmap_tb.dut.u_cell_store.capture_read || dmap_tb.dut.u_cell_store.test_active;
    load[32] = dmap_tb.dut.u_input.pop;
    load[33] = dmap_tb.dut.u_input.pop && dmap_tb.dut.u_input.head_first;
    load[34] = dmap_tb.dut.u_input.point_valid && !dmap_tb.dut.u_input.word_push;
    load[35] = dmap_tb.dut.u_input.write_pop || (dmap_tb.dut.u_input.word_push
               && (dmap_tb.dut.u_input.wbuf_count == 2'd0
                   || (dmap_tb.dut.u_input.wbuf_count == 2'd1 && dmap_tb.dut.u_input.write_pop)));
    load[36] = dmap_tb.dut.u_input.word_push
               && !(dmap_tb.dut.u_input.wbuf_count == 2'd0
                    || (dmap_tb.dut.u_input.wbuf_count == 2'd1 && dmap_tb.dut.u_input.write_pop));
    load[37] = dmap_tb.dut.u_sequencer.read_go;
    load[38] = dmap_tb.dut.u_sequencer.queue_pop || dmap_tb.dut.u_sequencer.read_go;
    load[39] = dmap_tb.dut.u_sequencer.take_block || dmap_tb.dut.u_sequencer.issue_go;
    load[40] = dmap_tb.dut.u_sequencer.cell_read_valid && dmap_tb.dut.u_sequencer.read_frees;
    load[41] = dmap_tb.dut.u_sequencer.end_pop && dmap_tb.dut.u_sequencer.end_final;
    load[42] = dmap_tb.dut.u_input.block_begins || (dmap_tb.dut.u_input.take && dmap_tb.dut.u_input.in_block);
    load[43] = dmap_tb.dut.u_input.misplaced;
    load[44] = dmap_tb.dut.u_input.block_begins;
    load[45] = dmap_tb.dut.u_input.write_pop;
    load[46] = dmap_tb.dut.u_mbist.issuing;
    load[47] = dmap_tb.dut.u_mbist.checking;
    load[48] = dmap_tb.dut.u_clock_control.enable[GATE_MBIST];
  end

  // BLOCK WINDOWS
  // Block k runs from its first LLR beat to its final beat, the one with llr_last and llr_final. The
  // run window spans every block, from the first beat to the latest final beat.
  logic beat;
  logic final_beat;
  bit   in_block = 1'b0;
  bit   started = 1'b0;
  int   block = 0;
  longint block_cycles = 0;
  longint run_cycles = 0;
  longint block_loads [GROUPS];
  longint run_loads [GROUPS];
  real  block_start_ns;
  real  run_start_ns;

  assign beat = dmap_tb.dut.llr_valid && dmap_tb.dut.llr_ready;
  assign final_beat = beat && dmap_tb.dut.llr_last && dmap_tb.dut.llr_final;

  always @(posedge dmap_tb.dut.clk_dmap) begin
    if (beat && !in_block) begin
      in_block = 1'b1;
      block_cycles = 0;
      foreach (block_loads[g]) block_loads[g] = 0;
      block_start_ns = $realtime;
      if (!started) begin
        started = 1'b1;
        run_start_ns = $realtime;
        foreach (run_loads[g]) run_loads[g] = 0;
      end
    end
    if (in_block) begin
      block_cycles++;
      foreach (block_loads[g]) block_loads[g] += load[g];
    end
    if (started) begin
      run_cycles++;
      foreach (run_loads[g]) run_loads[g] += load[g];
    end
    if (final_beat) begin
      $display("DUTY window block%0d from %0.3f to %0.3f ns, %0d cycles", block, block_start_ns, $realtime,
               block_cycles);
      foreach (block_loads[g])
        $display("DUTY block%0d %0d %0d %0d %s", block, bits[g], block_loads[g], block_cycles, name[g]);
      $display("DUTY window run from %0.3f to %0.3f ns, %0d cycles", run_start_ns, $realtime, run_cycles);
      foreach (run_loads[g])
        $display("DUTY run %0d %0d %0d %s", bits[g], run_loads[g], run_cycles, name[g]);
      in_block = 1'b0;
      block++;
    end
  end

endmodule
