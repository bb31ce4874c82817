// Reset synchronizer

module ioc_reset_sync (
  input  clk,
  input  rst_async_n,
  input  test_mode,
  output rst,
  output rst_early
);

  reg stage_first;
  reg stage_second;

  // Take the reset through two flops, so it asserts and releases on clk
  always @(posedge clk) begin
    stage_first <= !rst_async_n;
    stage_second <= stage_first;
  end

  // Bypass the flops in test mode
  assign rst = test_mode ? !rst_async_n : stage_second;

  // Reset of the registers that drive ready and valid pins, from the first flop to the end of rst
  // A pin register cleared by rst alone would still be high at the first edge at which rst acts,
  // and its port would take a transfer that the reset then drops. The first flop is read here
  // only while the pin falls: when it rises, stage_second is still high and masks the flop.
  assign rst_early = test_mode ? !rst_async_n : (stage_first | stage_second);

endmodule
