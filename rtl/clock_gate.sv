// Integrated clock gate of the ASAP7 kit
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x8 cell drives a 25 fF SRAM clock pin with about 47 ps of slew at SS, so no
  // buffer is needed for the 60 ps clock slew limit.
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
