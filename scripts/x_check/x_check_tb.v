// Four-state reset testbench

`timescale 1ns / 1ps

module x_check_tb;

  `include "facts.vh"
  `include "signals.vh"

  localparam RESET_CYCLES = 16;
  localparam RUN_CYCLES = 400;
  localparam PROGRESS = 100;

  bernau_ioc dut (
    `include "ports.vh"
  );

`ifdef X_DAMAGE
  `include `X_DAMAGE
`endif

  // Core clock and the register clock at half its rate, with their rising edges together.
  // Both change in one blocking step, so neither domain sees the other's update early.
  initial begin
    clk = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #1;
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #1;
      clk = 1'b0;
    end
  end

  integer cycle;
  integer failures;
  reg reported [0:CONTROL_OUTPUTS+DATA_OUTPUTS-1];
  integer index;

  task report_unknown(input integer number, input [8*32-1:0] name, input [8*32-1:0] valid);
    begin
      if (!reported[number]) begin
        reported[number] = 1'b1;
        failures = failures + 1;
        if (number < CONTROL_OUTPUTS) begin
          $display("FAIL: %0s is unknown at cycle %0d after reset", name, cycle);
        end else begin
          $display("FAIL: %0s is unknown while %0s is high, at cycle %0d after reset", name, valid, cycle);
        end
      end
    end
  endtask

  initial begin
    failures = 0;
    for (index = 0; index < CONTROL_OUTPUTS + DATA_OUTPUTS; index = index + 1) begin
      reported[index] = 1'b0;
    end

    // Hold both resets with every input idle
    `include "idle.vh"
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("X check: %0d control and %0d data outputs, both resets low for %0d core cycles",
      CONTROL_OUTPUTS, DATA_OUTPUTS, RESET_CYCLES);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end

    // Release both resets between clock edges, then check every cycle
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("X check: resets released at %0t", $time);
    for (cycle = 1; cycle <= RUN_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      `include "checks.vh"
      if (cycle % PROGRESS == 0) begin
        $display("X check: cycle %0d, %0d outputs found unknown so far", cycle, failures);
      end
    end

    if (failures) begin
      $display("X CHECK FAILED: %0d outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("X CHECK PASSED: %0d control outputs known and %0d data outputs known while valid, for %0d cycles after reset",
      CONTROL_OUTPUTS, DATA_OUTPUTS, RUN_CYCLES);
    $finish;
  end

endmodule
