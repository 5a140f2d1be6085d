`timescale 1ns / 1ps

module rate_windows;

  int      blocks = 0;               // blocks whose final beat has gone
  bit      open = 1'b0;              // a beat of the current block has gone
  realtime start_ns = 0.0;

  // BLOCK WINDOWS AT THE EXTRINSIC PORT
  // A block opens on its first beat and closes on the beat with llr_last and llr_final.
  always @(posedge dmap_tb.dut.clk_dmap) begin
    if (dmap_tb.dut.llr_valid === 1'b1 && dmap_tb.dut.llr_ready === 1'b1) begin
      if (!open)
        start_ns = $realtime;
      open = 1'b1;
      if (dmap_tb.dut.llr_last === 1'b1 && dmap_tb.dut.llr_final === 1'b1) begin
        case (blocks)
          0: begin
            $display("FIGURE rate_qpsk_start_ns %0.3f", start_ns);
            $display("FIGURE rate_qpsk_end_ns %0.3f", $realtime);
          end
          2: begin
            $display("FIGURE rate_16qam_start_ns %0.3f", start_ns);
            $display("FIGURE rate_16qam_end_ns %0.3f", $realtime);
          end
          default: ;
        endcase
        open = 1'b0;
        blocks++;
      end
    end
  end

  final begin
    $display("FIGURE rate_blocks %0d", blocks);
    $display("FIGURE rate_run_end_ns %0.3f", $realtime);
  end

endmodule
