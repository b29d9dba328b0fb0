// Simulation model of the clock gate cell sg13g2_slgcp_1

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_held;

  // Follow the enables while the clock is low and hold them while it is high
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK) begin
      enable_held = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_held;

endmodule
