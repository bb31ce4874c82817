=============================================
Run r13: the VIA56 grid, routed in detail
=============================================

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
Detailed routing
----------------

The next session routed ``5_1_grt.odb`` in detail in the same clone,
pulled to ``e97382c`` (rounds 0 to 15 instead of 0 and 1; no other change
reaches this stage), with ``make flow-route FLOW_RUN=main FLOW_CORES=12``,
beside the whole sign-off run of run r12e. The router's memory (up to
44.2 GB) and the sign-off run's went to swap for much of it. The stage took
14,702 s, the router 3 h 52 min. Violations after each round, with its
minutes::

    round    0        1       2      3     4     5    6    7    8    9   10   11   12   13   14   15
    left     136,813  38,635  31,324 2,210 341   126  77   65   61   61   59   59   37   37   22   22
    minutes  46.3     69.7    29.6   15.4  3.2   1.3  1.3  8.8  9.8  9.3  12.0 11.3 3.5  5.1  4.1  1.6

Against run r12's router (the same RTL, the old grid, another placement),
round 0 left 14% fewer violations (159,039 there) and round 1 24% fewer
(50,598). The 22 that stay are all on M5 and M6 (the router's table: M6
metal spacing 19, M6 short 2, M5 metal spacing 1), and all are signals
against VDD or VSS in one area of bank 2, about x 294 to 329 um, y 161 to
170 um. Total wire length 2,942,049 um. The router's "guides tiles" rounds
(7 to 11, 13 and 15) ran on one thread (CPU time equal to elapsed time),
and its "stubborn tiles" rounds (12 and 14) brought the count from 59 to 37 and from 37 to 22.


Final stage
-----------

``make flow-final FLOW_RUN=main FLOW_CORES=12`` (871 s) wrote
``6_final.odb`` and a GDS of 452 MB from the routed database, without the
ECO stage (run r13's setup and hold stay as at global routing, above, and
its routed timing was not reported: the final report skips its timing
metrics). The flow's own drop analysis reads 8.56 mV worst on VDD and 7.96
mV on VSS. Sign-off has not read this GDS: the machine's time went to the
whole run on run r12e's GDS, and the session ended first.

What this run changes in the flow
---------------------------------

* Detailed routing runs rounds 0 to 15 (``e97382c``): 22 violations left
  here, against 50,598 after run r12's two rounds.
* From probes on this run's ``5_1_grt.odb`` (3 threads, beside the router):
  a slew repair there with no margin took 243 s (211 buffers on 159 nets,
  553 slew pins before, none after; setup -39.93 ps unchanged, TNS -2.30
  to -2.25 ns), and a hold repair there mended all 1,454 endpoints within a
  10 ps margin with 1,109 buffers in 266 s, where the repair after the tree
  had stopped at -32.55 ps (RSZ-0064). So the global routing stage now
  repairs slew (25% inside the limit, ``c343942``) and hold (20 ps,
  ``2d012e3``) before detailed routing. Neither change has run through
  detailed routing and sign-off yet; run r13's database predates them.

.. figure:: r13_routed.png
   :width: 100%

   Run r13 after the final stage (``make flow-image FLOW_RUN=main
   FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_NAME=routed``, from the checkout of
   this record's commit).
