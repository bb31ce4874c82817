// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "facts.vh"

  localparam PATTERN = 113;
  localparam PROGRESS = 500;
  localparam SEARCH = 0;
  localparam COMPARE = 1;
  localparam DONE = 2;

  reg clock;
  reg scan_en;
  reg test_mode;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  bernau_ioc dut (
    `include "ports.vh"
  );

  // Shift clock, 10 ns, the same on clk and clk_reg
  initial begin
    clock = 1'b0;
    #10;
    forever begin
      #5 clock = ~clock;
    end
  end

  reg pattern [0:CHAINS*PATTERN-1];
  reg [15:0] lfsr;
  integer chain;
  integer index;
  integer cycle;
  integer failures;
  integer found_count;
  integer done_count;
  integer total;
  integer offset;
  integer length [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer state [0:CHAINS-1];
  reg expected;
  reg observed;

  task fail_chain(input integer chain_number, input [8*80-1:0] message);
    begin
      failures = failures + 1;
      $display("FAIL: chain %0d: %0s at cycle %0d", chain_number, message, cycle);
    end
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    scan_in = {CHAINS{1'b0}};
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      mismatches[chain] = 0;
      state[chain] = SEARCH;
    end

    // Build each chain's pattern: a walking one, alternating bits, a walking zero and a
    // pseudo-random tail seeded by the chain number, so that no two chains look alike
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hace1 ^ (chain * 16'h3b5);
      for (index = 0; index < PATTERN; index = index + 1) begin
        if (index == 0) begin
          pattern[chain*PATTERN+index] = 1'b1;
        end else if (index < 9) begin
          pattern[chain*PATTERN+index] = 1'b0;
        end else if (index < 41) begin
          pattern[chain*PATTERN+index] = index[0];
        end else if (index < 49) begin
          pattern[chain*PATTERN+index] = (index != 44);
        end else begin
          pattern[chain*PATTERN+index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end

    // Enter shift mode after time zero, so that every clock gate latch sees scan_en change
    scan_en = 1'b0;
    test_mode = 1'b0;
    #1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    $display("Scan shift: %0d chains, %0d scan flops in the netlist", CHAINS, SCAN_FLOPS);

    // Note outputs that are known before the first shift, which no chain drives
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (scan_out[chain] === 1'bz) begin
        fail_chain(chain, "scan_out is not driven");
      end else if (scan_out[chain] !== 1'bx) begin
        fail_chain(chain, "scan_out is known before any flop has shifted");
      end
    end

    // Shift each pattern in. Every flop starts unknown, so an output becomes known exactly when
    // the first pattern bit has passed every flop of its chain, which gives the chain length.
    // From then on the output must repeat the pattern, inverted once per flop.
    found_count = 0;
    done_count = 0;
    while (done_count < CHAINS && cycle <= SCAN_FLOPS + PATTERN) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain*PATTERN+cycle] : 1'b0;
      end
      @(negedge clock);
      cycle = cycle + 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed = scan_out[chain];
        if (state[chain] == SEARCH && observed !== 1'bx && observed !== 1'bz) begin
          length[chain] = cycle;
          state[chain] = COMPARE;
          found_count = found_count + 1;
          $display("Scan shift: chain %0d is %0d flops long", chain, length[chain]);
        end
        if (state[chain] == COMPARE) begin
          offset = cycle - length[chain];
          expected = pattern[chain*PATTERN+offset] ^ length[chain][0];
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3) begin
              $display("FAIL: chain %0d: pattern bit %0d came out as %b, %b expected",
                chain, offset, observed, expected);
            end
          end
          if (offset == PATTERN - 1) begin
            state[chain] = DONE;
            done_count = done_count + 1;
          end
        end
      end
      if (cycle % PROGRESS == 0) begin
        $display("Scan shift: cycle %0d, %0d of %0d chain lengths found", cycle, found_count, CHAINS);
      end
    end

    // Report every chain
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (state[chain] == SEARCH) begin
        fail_chain(chain, "scan_out stayed unknown, so the pattern never came out");
      end else begin
        total = total + length[chain];
        if (mismatches[chain]) begin
          failures = failures + 1;
          $display("FAIL: chain %0d: %0d of %0d pattern bits wrong", chain, mismatches[chain], PATTERN);
        end else begin
          $display("ok: chain %0d: %0d flops, %0d pattern bits returned, %0s", chain, length[chain],
            PATTERN, length[chain] % 2 ? "inverted" : "not inverted");
        end
      end
    end
    if (total != SCAN_FLOPS) begin
      failures = failures + 1;
      $display("FAIL: the chains shift through %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS);
    end else begin
      $display("ok: the chains shift through all %0d scan flops", SCAN_FLOPS);
    end
    $display("Scan shift: %0d cycles simulated", cycle);

    if (failures) begin
      $display("SCAN SHIFT FAILED: %0d problems", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASSED");
    $finish;
  end

endmodule
