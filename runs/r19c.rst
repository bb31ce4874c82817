=====================================================================
Run r19c: macros clocked from buffers of their own, from run r18's placement
=====================================================================

Run r19c takes run r18's placed database (RTL of ``20e019b``; the results up
to ``3_place`` linked in from run r18e, whose first stages are run r18's)
and builds the clock tree again with the changed hook in
``flow/clock_tree_repair.tcl``: each macro gets a copy of the nearest
ungated leaf's buffer, driven from that leaf's input net, in place of a pin
on the leaf itself (runs/r18.rst, section "Slow register clock edges on run
r18e"). ``make flow-cts FLOW_RUN=r19c FLOW_CORES=4``, 32 min.

Run r19b is the control: the same placed database and the clock tree stage
of the flow before the change (``5a7b362``), also on 4 threads. It gives
run r18's figures exactly (1,310 setup endpoints, 7,500 hold endpoints,
11,027 hold buffers reported, -94.16 ps), so the thread count does not
change the stage.

Clock tree
----------

The hook put the 32 macro clock pins on 24 buffers (one for each data
macro, one for the two pins of each tag macro), each a copy of a leaf's
BUFx24, and ``check_macro_clocks`` found every macro clock pin on the
ungated ``clk`` tree.

A scratch timing session on each clock tree database (the TT libraries,
placement parasitics, clock wires estimated on M5 as the hook does,
propagated clocks) reads:

.. list-table::
   :header-rows: 1

   * - after the clock tree stage
     - run r19b (as run r18)
     - run r19c
   * - register clock pins over 60 ps at TT
     - 13 of 38,070 (93.6 ps)
     - 6 (93.6 ps)
   * - of them on ungated leaves
     - 7 (leaves 251, 282, 291, 296)
     - 0
   * - worst macro clock pin slew at TT
     - 114.2 ps
     - 105.5 ps
   * - macro clock arrival at TT, change
     - 
     - -18.1 to +8.7 ps (mean -1.6 ps)
   * - setup after the stage's repair (SS), TNS
     - -94.16 ps, -3,371.47 ns
     - -89.21 ps, -2,995.06 ns
   * - hold after the repair (FF)
     - +10.00 ps
     - +10.00 ps
   * - instances, core cell area
     - 233,294, 32,915.7 um2
     - 233,300, 32,924.9 um2

The six pins left are ``u_bank2.t_set[0..5]`` on the gated leaf
``clknet_2_2__leaf_u_bank2.t_line_clock``, over the limit on this estimate
in both runs; they were not among the 30 pins that sign-off read on run
r18e's extracted wires. The stage's log reports 16,240 hold buffers
inserted in run r19c against 11,027, but both databases hold the same
number of cells within 6, and 15,115 and 15,132 cells named ``hold*``; the
count in the log is not the number of cells that remain.

The clock slew limit is judged by sign-off on the extracted wires, which
this run has not reached.
