==============================================
Run r13: the VIA56 grid, to global routing
==============================================

Run r13 takes the frozen RTL of ``2be0834`` with the flow of ``e6eea03``
(the grid's VIA56 in every rail stack, ``878d5eb``, and the ECO scripts of
that commit) from synthesis to global routing, in a clean clone, on 4
threads (``make flow-place``, ``make flow-cts``, ``make flow-grt``, each
with ``FLOW_CORES=4``, beside the ECO stage of run r12e). Its purpose is
the detailed routing of the VIA56 grid, which has not run: the machine's
memory went to run r12e's ECO stage and sign-off run, and detailed routing
of this block needs about 48 GB and 25 GB of swap (run r12).

Times: synthesis 356 s, floorplan 352 s (the VIA56 step included),
placement 1,269 s, clock tree 2,096 s, global routing 2,750 s.

Floorplan and placement
-----------------------

The flow's lines::

    Outline: 28787 um2 of cells (37357 flops as scan flops), 24344 um2 of macros, core 113046 um2 at 47%
    Scan: 37357 flops replaced by scan flops
    Grid: 74982 rail stacks given the kit's VIA56
    Scan: 735 runs of one clock branch in 16 chains
    Outline: core 479.520 x 239.760 um (888 rows), utilization 46.21%

The synthesized netlist has 190,532 instances, as on run r12 (the same
synthesis key).

Clock tree
----------

::

    Clock tree: 746 ungated leaf nets
    Clock tree: mean arrival at SS, clk 498.0 ps, clk_reg 123.7 ps
    Clock tree: 15 delay buffers on clk_reg, mean arrival at SS now clk 498.0 ps, clk_reg 488.7 ps, at FF clk 329.0 ps, clk_reg 296.1 ps
    worst slack max -130.55
    worst slack min -106.59
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 18367 hold buffers.
    worst slack max -26.23
    worst slack min -32.55
    tns max -655.79

Against run r12 (12 threads): the mean arrival of ``clk`` is 34 ps
earlier, hold after repair -32.55 ps against -82.92 ps, with 821 fewer
hold buffers. The placement differs from run r12's by the thread count as
well as by the grid, so the two are not a controlled comparison.

Global routing
--------------

No overflow after 15 rounds (the congestion reports after rounds 5 and 10
list 267 and 29 overflowed gcells; run r12: 299 and 32)::

    M2             2161115        859411           39.77%             0 /  0 /  0
    M3             3253039       1380547           42.44%             0 /  0 /  0
    M4             2450309        902512           36.83%             0 /  0 /  0
    M5             2965362        684366           23.08%             0 /  0 /  0
    M6             2727675        965853           35.41%             0 /  0 /  0
    M7             2590192        218786            8.45%             0 /  0 /  0
    Total         16147692       5011475           31.04%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3382919 um
    worst slack max -39.93
    worst slack min -28.41
    tns max -2298.15

Run r12 at global routing: 3,389,670 um, -35.65 / -30.82 ps, TNS -2,702 ps.
The database ``5_1_grt.odb`` is kept for the detailed routing of the next
session on this machine; it has not been routed.
