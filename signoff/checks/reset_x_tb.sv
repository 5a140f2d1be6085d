`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;       // hclk cycles with both resets low
  localparam int WATCH_CYCLES = 400;     // clk_dmap cycles watched after the release

  // CLOCKS
  logic clk_dmap = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk_dmap = ~clk_dmap;

  initial begin
    #3.141;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DESIGN
  logic        dmap_rst_n;
  logic        hresetn;
  logic        cell_valid = 1'b0;
  logic        cell_first = 1'b0;
  logic [31:0] cell_data = '0;
  logic        cell_ready;
  logic        prior_valid = 1'b0;
  logic        prior_last = 1'b0;
  logic [10:0] prior_addr = '0;
  logic [63:0] prior_data = '0;
  logic        prior_ready;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_final;
  logic [63:0] llr_data;
  logic        llr_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  viseu_dmap dut (
    .clk_dmap    (clk_dmap),
    .dmap_rst_n  (dmap_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .cell_valid  (cell_valid),
    .cell_first  (cell_first),
    .cell_data   (cell_data),
    .cell_ready  (cell_ready),
    .prior_valid (prior_valid),
    .prior_last  (prior_last),
    .prior_addr  (prior_addr),
    .prior_data  (prior_data),
    .prior_ready (prior_ready),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_final   (llr_final),
    .llr_data    (llr_data),
    .llr_ready   (llr_ready),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // WATCH
  // Both resets start unknown, so that nothing is known before they act.
  logic watching = 1'b0;
  int   samples = 0;
  int   unknown = 0;

  task automatic sample(input string clock_name);
    logic [7:0] controls;
    controls = {cell_ready, prior_ready, llr_valid, llr_last, llr_final, hreadyout, hresp, irq};
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10)
        $display("RESET_X unknown at %0.3f ns on %s: cell_ready=%b prior_ready=%b llr_valid=%b llr_last=%b llr_final=%b hreadyout=%b hresp=%b irq=%b",
                 $realtime, clock_name, cell_ready, prior_ready, llr_valid, llr_last, llr_final, hreadyout, hresp, irq);
    end
  endtask

  always @(posedge clk_dmap)
    if (watching)
      sample("clk_dmap");

  always @(posedge hclk)
    if (watching)
      sample("hclk");

  // AHB WRITE
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'd2;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    #1;
    hwdata = '0;
  endtask

  // SEQUENCE
  // The outputs are watched from the first edge after both resets have been low for a
  // cycle, through the release, a CONFIG write with ENABLE, and the configuration crossing.
  initial begin
    dmap_rst_n = 1'bx;
    hresetn = 1'bx;
    #30;
    dmap_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge clk_dmap);
    dmap_rst_n = 1'b1;

    ahb_write(12'h004, 32'h0000_0001);
    repeat (WATCH_CYCLES) @(posedge clk_dmap);
    #1;
    $display("RESET_X samples %0d unknown %0d", samples, unknown);
    if (unknown > 0)
      $error("control outputs unknown after reset");
    $finish;
  end

  initial begin
    #100000;
    $display("RESET_X watchdog");
    $fatal(1, "watchdog");
  end

endmodule
