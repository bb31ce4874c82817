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

Global routing
--------------

``make flow-grt FLOW_RUN=r19c FLOW_CORES=6`` on the clock tree database
above, with the stage of ``0be1e22`` (a second repair after the second
routing pass, a 35% slew margin): 10,154 s, beside run r18f's routing and
``.ci/run``. Against run r18's stage (25% margin, no second repair):

.. list-table::
   :header-rows: 1

   * - global routing
     - run r18
     - run r19c
   * - slew violations before the first repair
     - 1,401
     - 1,391
   * - first repair
     - 1,176 buffers on 707 nets
     - 2,570 buffers on 1,495 nets
   * - hold repair
     - 1,030 buffers (1,601 endpoints)
     - 1,023 buffers (1,603 endpoints)
   * - slew violations after the second pass
     - 79
     - 96
   * - second repair, third pass
     - none
     - 635 buffers on 414 nets, 22 cells resized; third pass 19 min 44 s
   * - slew violations at the end
     - 79
     - 28
   * - overflow at the end
     - 0
     - 0
   * - wire length
     - 3,387,390 um
     - 3,389,404 um
   * - worst setup at SS, TNS
     - -78.75 ps, -5.34 ns
     - -50.85 ps, -3.00 ns
   * - worst hold at FF
     - +5.36 ps
     - +5.60 ps

The counts are of global routing's estimate; the 28 pins left are over the
limit on it, and the third pass moves routes again. Extraction, which read
run r18e's misses about a quarter above the estimate, has not been made:
detailed routing of run r19c has not started. The stage keeps its database
(``5_1_grt.odb``) for ``make flow-route FLOW_RUN=r19c``.
