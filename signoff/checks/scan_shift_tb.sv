`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;           // shift mode, both clocks
  localparam int MAX_CYCLES = 65536;

  // PLUSARGS
  string pattern_file;
  string trace_file;
  string clocks;
  int    cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "SCAN_SHIFT needs +pattern, +trace and +cycles");
    if (!$value$plusargs("clocks=%s", clocks))
      clocks = "both";
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "SCAN_SHIFT +cycles out of range");
  end

  // DESIGN
  logic       clk_dmap = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  viseu_dmap dut (
    .clk_dmap    (clk_dmap),
    .dmap_rst_n  (1'b1),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .cell_valid  (1'b0),
    .cell_first  (1'b0),
    .cell_data   (32'd0),
    .cell_ready  (),
    .prior_valid (1'b0),
    .prior_last  (1'b0),
    .prior_addr  (11'd0),
    .prior_data  (64'd0),
    .prior_ready (),
    .llr_valid   (),
    .llr_last    (),
    .llr_final   (),
    .llr_data    (),
    .llr_ready   (1'b0),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd0),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (),
    .hreadyout   (),
    .hresp       (),
    .irq         (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, half a period from either rising edge.
  logic [7:0] pattern [MAX_CYCLES];
  int trace;

  initial begin
    #1;
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "SCAN_SHIFT cannot write %s", trace_file);
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #(PERIOD / 2.0);
      if (clocks != "hclk")
        clk_dmap = 1'b1;
      if (clocks != "clk_dmap")
        hclk = 1'b1;
      #(PERIOD / 2.0);
      clk_dmap = 1'b0;
      hclk = 1'b0;
      $fwrite(trace, "%b\n", scan_out);
    end
    $fclose(trace);
    $display("SCAN_SHIFT done %0d cycles, clocks %s", cycles, clocks);
    $finish;
  end

endmodule
