// Reset synchronizer

module ioc_reset_sync (
  input  clk,
  input  rst_async_n,
  input  test_mode,
  output rst,
  output rst_synced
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

  // Give the second flop alone to the pin gates, so that no path runs from the reset pin to an
  // output in test mode
  assign rst_synced = stage_second;

endmodule
