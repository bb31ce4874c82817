=============================================
Run r10: one-cut grid via stacks, full pass
=============================================

Run r10 takes the frozen RTL (``2be0834``) through every stage again, from
synthesis, with the flow of commit ``c8e7b44``. It changes three things
against run r9:

* ``flow/pdn.tcl``: the via stacks from the M2 rails up to the M9 straps are
  one cut wide (``add_pdn_connect -layers {M2 M9} -cut_pitch {0.114 0.114}
  -max_columns 1``). On run r9 the stacks were seven cuts wide, and 9,377 of
  the 10,000 shorts that the router's report lists join a signal to VDD or
  VSS on their M3 pads (record r9, "Cause of the violations").
* ``flow/config.mk``: global routing assigns layers by resistance
  (``-resistance_aware``), since on run r9's global routing estimate buffers
  driving long wires on M2 and M3 took 250 to 380 ps a stage.
* ``flow/global_route_stage.tcl``: the clocks are propagated before pin
  access and global routing, so that the router's timing-driven choices see
  the built tree.

Judging the grid change before the run
======================================

These figures were taken on run r9's databases with scripts outside the
repository, before run r10 started. Their logs were on the machine that held
run r9's build, which has since been replaced.

Geometry
--------

On the floorplan database with the new grid, under the VDD strap at x = 8.24
to 9.04 um that held the first short of record r9, there is one stack,
centred at x = 8.64 um. Its M3 pad (the VIA34 box from x = 8.620 to 8.660 um)
is 0.040 um wide, against 0.724 um for the seven-cut stack.

IR drop
-------

The flow's own analysis (``analyze_power_grid``, with its default power
estimate of 0.191 W and the grid fed over its M9 straps, not sign-off's) on
run r9's ``3_place.odb`` with each grid:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst drop
     - VDD average drop
   * - seven-cut stacks (run r9)
     - 5.78 mV, 0.92%
     - 0.112 mV
   * - one-cut stacks (run r10)
     - 5.78 mV, 0.92%
     - 0.378 mV

The worst drop, which the limit of 3% judges, is the same; the average
rises, since each rail now reaches its strap through one cut a crossing.
VSS was not analysed.

Global routing on r9's clock tree
---------------------------------

Run r9's ``4_cts.odb`` had its grid taken off and built again with the new
``flow/pdn.tcl`` and ``flow/pdn_m8.tcl`` (38 PDN-0195 warnings, as on run
r9), and was then routed globally by ``make flow-grt`` with the settings of
``c8e7b44`` on 8 threads. This is a judgement run outside make's path: its
placement and tree are run r9's. Pin access took 27 minutes. The router's
resources after its derating, and the congested gcells that its rounds
reported:

.. list-table::
   :header-rows: 1

   * - figure
     - run r9
     - r9's tree with the new grid
   * - M3 resource
     - 2,191,254
     - 3,253,039
   * - M5 resource
     - 2,110,449
     - 2,963,319
   * - M7 resource
     - 1,860,724
     - 2,587,324
   * - congested gcells, round 5
     - 1,220
     - 143
   * - congested gcells, round 10
     - 123
     - 24

The remaining congestion sat around bank 2's tag macros (x from about 293
to 305 um). The run was at about round 13 of 15 when the machine was
replaced, so its final overflow and timing were not read.

The full pass
=============

Run r10 started from synthesis on a clean clone of ``c8e7b44`` at 07:22
(``make flow-synth``, then ``flow-place``, ``flow-cts``, ``flow-grt``,
``flow-route``, ``flow-eco`` and ``flow-final``), on 12 threads up to global
routing and 14 for detailed routing and the ECO stage. At 08:20 the clone
was brought to ``b3f79bf``, whose changes after ``c8e7b44`` touch only the
ECO stage's router restart (``flow/eco.tcl``), CI's targets and the records,
so that the stages up to detailed routing are those of ``c8e7b44``. The
machine is a new one, faster than run r9's, so stage times do not compare
with run r9's.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (``times.txt``)
   * - synthesis
     - 7.2
   * - floorplan
     - 2.2
   * - placement
     - 20.3
   * - clock tree with repair
     - 16.7
   * - global routing, with pin access
     - 32.3

Synthesis and floorplan
-----------------------

The netlist has the 191,655 instances of run r9's synthesis (the synthesis
key ``8df186cb9782a88d`` is the same), and the floorplan is r9's outline::

    Outline: core 479.520 x 239.760 um (888 rows), utilization 46.28%
    Scan: 37357 flops replaced by scan flops

Placement
---------

Global placement with the routability loop ended at iteration 1,141
(782 of them in the routability mode); the placed cell area is 32,686 um2
(+5.38%). Scan was stitched in 755 runs of one clock branch, in 15 core
chains of 2,477 or 2,478 flops and one ``clk_reg`` chain of 195.

.. figure:: r10_placed.png

   Run r10 placed (``3_place.odb``), placement density (``make flow-image``,
   reduced to 1,200 pixels and 256 colours).

Clock tree
----------

::

    Clock tree: mean arrival at SS, clk 465.2 ps, clk_reg 120.2 ps
    Clock tree: 14 delay buffers on clk_reg, mean arrival at SS now clk 465.2 ps, clk_reg 461.0 ps, at FF clk 310.0 ps, clk_reg 278.2 ps
    worst slack max -142.73
    worst slack min -95.09
    [INFO RSZ-0099] Repairing 51 out of 1029 (5.00%) violating endpoints...
    [INFO RSZ-0046] Found 7778 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17044 hold buffers.
    worst slack max -8.72
    worst slack min -33.58
    tns max -98.16

The flow's skew report after repair gives 323.2 ps of setup skew on ``clk``
(from a bank register at 535.7 ps to a tracker write-back clock gate at
241.3 ps, a gate sitting at the top of its branch) and 60.9 ps on
``clk_reg``.

Global routing
--------------

Global routing (``make flow-grt``, 25 minutes 44 seconds after pin access)
ended its rounds with no overflow. Its congestion reports list 109 markers
after round 5 and 18 after round 10 (run r9: 1,220 and 123 gcells)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2160947        859059           39.75%             0 /  0 /  0
    M3             3253039       1392042           42.79%             0 /  0 /  0
    M4             2450309        886031           36.16%             0 /  0 /  0
    M5             2965362        675150           22.77%             0 /  0 /  0
    M6             2727654        933149           34.21%             0 /  0 /  0
    M7             2590192        205548            7.94%             0 /  0 /  0
    Total         16147503       4950979           30.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3341971 um
    worst slack max -22.43
    worst slack min -27.32
    tns max -1584.86

On the global routing estimate setup is -22.4 ps, against -563.0 ps on run
r9's, with resistance-aware layer assignment and propagated clocks.

Detailed routing
----------------

Detailed routing started at 08:42 on 14 threads. Its round 0 took 33
minutes and used up to 47.8 GB with about 17 GB in swap, and left 153,316
violations (run r9: 242,992). Shorts on M3 fell from 44,866 to 2,592; end-of-line
keep-outs on M2 (40,659) and metal spacing on M6 (28,779) now lead::

    [INFO DRT-0199]   Number of violations = 153316.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1088      0    457      0    335      0    231      0
    EOL                  0      0   7933      0   1504      0    998      0    240      0    284      0     45
    Metal Spacing     1147      0   2635      0   2213      0   1812      0    846      0  28779      0     70
    Recheck             81      0  11773      0   8429      0   3111      0    794      0    495      0     92
    Short                0      2   8623    353   2592     99   1607     86    719    362   5623    114    210
    eolKeepOut           0      0  40659      0   5692      0   6269      0   2261      0   2477      0    176
    [INFO DRT-0267] cpu time = 06:55:42, elapsed time = 00:33:25, memory = 45121.85 (MB), peak = 47762.91 (MB)

End of the run
--------------

Detailed routing ended at 10:09:52, after round 1, with 48,119 violations
(the router's count; its table by layer and rule was not copied). The ECO
stage had started when the machine that held the build was replaced. The
ECO stage and everything after it were not read, and the run's databases
and logs are gone with the machine. Run r11 takes the same flow (the stages
of ``b3f79bf``) from synthesis again, on the same thread counts.
