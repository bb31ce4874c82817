// Clock gate

module ioc_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  // Use the kit's integrated clock gate cell
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
