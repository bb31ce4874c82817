=====================================
Run r11: the full pass, started again
=====================================

Run r11 is run r10's flow (the stages of ``b3f79bf``: one-cut grid via
stacks, resistance-aware layer assignment, propagated clocks before global
routing, the ECO stage's restart on pins without access) taken again from
synthesis, since run r10 was cut off in its ECO stage when its machine was
replaced. It runs in a clean clone of ``88c5e35``, whose changes after
``b3f79bf`` are records only, with the frozen RTL of ``2be0834``, by the
stages of ``make signoff`` on the thread counts of run r10: ``make
flow-place`` (synthesis, floorplan and placement), ``flow-cts`` and
``flow-grt`` on 12 threads, ``flow-route`` and ``flow-eco`` on 14,
``flow-final`` on 12, then ``signoff run signoff/bernau_ioc.toml -D run=main
--out build/signoff/full --record`` and ``make check-final check-x
check-scan``. The machine is of run r10's kind (15 cores, 47 GB, with 48 GB
of swap added for detailed routing).

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - minutes (``times.txt``)
   * - synthesis
     - 11:25
     - 5.2
   * - floorplan
     - 11:30
     - 1.8
   * - placement
     - 11:32
     - 15.6
   * - clock tree with repair
     - 11:48
     - 14.1
   * - global routing, with pin access
     - 12:02
     - 28.7
   * - detailed routing, rounds 0 and 1, and fill
     - 12:30
     - 77.5
   * - ECO stage, stopped in its detailed routing
     - 13:48
     - 30.5

Up to detailed routing the run repeats run r10 figure for figure: the
synthesis key ``8df186cb9782a88d`` and 191,655 instances, the outline (core
479.520 x 239.760 um, 888 rows, 46.28%, 37,357 scan flops), global placement
ending at iteration 1,141, the clock tree's arrivals and repair, global
routing's resources, wirelength and slack, and detailed routing's 48,119
violations after round 1. The stages are deterministic at a fixed thread
count.

Clock tree
----------

::

    Clock tree: mean arrival at SS, clk 465.2 ps, clk_reg 120.2 ps
    Clock tree: 14 delay buffers on clk_reg, mean arrival at SS now clk 465.2 ps, clk_reg 461.0 ps, at FF clk 310.0 ps, clk_reg 278.2 ps
    worst slack max -142.73
    worst slack min -95.09
    [INFO RSZ-0046] Found 7778 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17044 hold buffers.
    worst slack max -8.72
    worst slack min -33.58
    tns max -98.16

The first pair of slacks is before repair, the second after it. The
flow's skew report reads 323.2 ps for ``clk`` and 60.9 ps for ``clk_reg``
(setup).

Global routing
--------------

No overflow on any layer, as on run r10::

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

Detailed routing
----------------

Round 0 left 153,316 violations, as on run r10. Round 1 took 39 minutes 22
seconds, peaked at 47.8 GB with swap in use, and left 48,119::

    [INFO DRT-0199]   Number of violations = 48119.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    493      0    255      0     66      0     98      0
    EOL                  0   2890      0    610      0    590      0     78      0     30      0      0
    Metal Spacing      654    685      0   1048      0    728      0    149      0  14521      0     10
    Recheck             35    991      0    776      0    116      0      4      0      0      0      0
    Short                0   1967     63    935     10    584      7     82      4   1692      0     30
    eolKeepOut           0  12465      0   2169      0   2657      0    470      0    152      0      3
    Total wire length = 2909516 um.

The router's report (``5_route_drc.rpt``) lists 32,408 of them. Read by
``make flow-drc-map`` and by the nets that each marker names:

* M6 metal spacing (8,474 listed) and M6 shorts (1,692 listed) are nearly
  all a signal against VDD or VSS: 8,467 and 1,648 of them. M6 holds no
  supply strap; its supply shapes are the pads of the one-cut stacks from
  the M2 rails up to the M9 straps, one at every crossing of a rail with a
  strap of its net, so every 0.54 um down each strap. Those pads stand off
  the M6 tracks and break the spacing of the wires on the tracks beside
  them.
* M2 end-of-line keep-outs (7,689 listed) all join two signals: pin access
  among the cells on M2, not the grid.
* The violations crowd the middle band of the die, y from 80 to 160 um
  (up to 3,226 in a 40 um tile at x = 280 to 320 um), between the macro
  rows.

So the grid's stacks still cost most of the M6 violations. A grid whose
rails reach M9 through straps on M5 and M6 at their own pitch, on the
tracks, with stacks only where the straps cross, would take them off the
signal tracks; that is for the next run.
