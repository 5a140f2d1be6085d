// Root clock gates of the units and the registers that enable them.
module dmap_clock_control (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [dmap_pkg::GATES-1:0] busy_next,
  output logic [dmap_pkg::GATES-1:0] gclk
);

  logic [dmap_pkg::GATES-1:0] enable;

  // ENABLE REGISTERS
  // They stay on the ungated clock next to the gates, so the long enable
  // wires from the sequencer end in a flop with a full cycle to arrive.
  // Every gate is held open through the reset, so the registers behind it see
  // clock edges while reset is asserted and leave it in a known state even
  // where the reset arrives without an edge (a power-up with reset already low).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '1;
    end else begin
      enable <= busy_next;
    end
  end

  // ROOT GATES
  for (genvar gate = 0; gate < dmap_pkg::GATES; gate++) begin : g_gate
    dmap_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[gate]),
      .test_enable (scan_en),
      .gclk        (gclk[gate])
    );
  end

endmodule
