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

ECO stage, stopped
------------------

The ECO stage (``make flow-eco``, ``flow/eco.tcl``) extracted the routed
wires and read, before repair::

    ECO: routed timing before repair
    worst slack max -177.72
    worst slack min -34.58
    tns max -114620.21

against -22.43 ps on global routing's estimate. Its repair then printed:
``repair_design`` resized 31 cells and inserted 309 buffers on 403 slew
violations and 1 capacitance violation; ``repair_timing -setup`` found 3,652
violating endpoints (WNS -159.6 ps after ``repair_design``) and resized 950
cells (824 of them by Vt); hold repair found 1,216 endpoints and inserted
1,325 hold buffers; ``ECO: 4879 cells new or changed, 9694 nets to route
again``. The resizer warned ``EST-0027 no estimated parasitics. Using wire
load models`` in each step, so after its first change it judged changed
nets without the extracted parasitics; its own end figures are not
sign-off's.

Its detailed routing then ran the router's first passes over the whole
block: track assignment took every wire of the design (1,189,527 vertical
and 894,628 horizontal), and the 0th round had reached 10% after four
minutes, with the process at 46 GB in memory and 24 GB in swap. At that rate
the round alone would have taken about 40 minutes, and each later round
works on the 48,119 violations left by ``flow-route``; the stage could not
end in time for a sign-off run in this session. It was stopped at 14:18,
30.5 minutes in, and wrote nothing: ``5_route.odb`` is detailed routing's,
without the ECO's repair. So the final stage and the sign-off run below
judge the routed database before any ECO.

Final stage
-----------

``make flow-final`` (``do-finish do-gds``, 13.5 minutes) wrote
``6_final.odb``, its SPEF and ``6_final.gds`` (466 MB; the fakeram views are
empty by ``GDS_ALLOW_EMPTY``). The flow's own drop analysis (default power
estimate, grid fed over its M9 straps, not sign-off's)::

    Worstcase IR drop: 1.09e-02 V
    Percentage drop  : 1.72 %
    Worstcase IR drop: 9.39e-03 V
    Percentage drop  : 1.49 %

for VDD and VSS in turn (run r9, with seven-cut stacks: 0.92% on VDD).

.. figure:: r11_routed.png

   Run r11's ``6_final.odb`` (``make flow-image FLOW_IMAGE_STAGE=6_final
   FLOW_IMAGE_NAME=final``, reduced to 1,200 pixels and 256 colours).

The project's own checks
------------------------

Run on ``6_final.odb`` at 15:47, beside the sign-off run:

* ``make check-final``: CHECK PASSED. SLVT 0.96% of the logic cells (2,085
  of 217,785; 379,405 taps, fill and decap cells left out), against at most
  28%. Starting utilization 46.29% (28,872 um2 of cells, 24,344 um2 of
  macros, core 114,970 um2) against 47% within one point; final 49.64%.
* ``make check-x``: X CHECK PASSED, 42 control outputs known and 51 data
  outputs known while valid, for 400 cycles after reset.
* ``make check-scan``: SCAN SHIFT PASSED. 16 chains, 37,357 scan flops, a
  pattern shifted through in 2,590 cycles; 229 seconds.

Sign-off run
------------

``signoff run signoff/bernau_ioc.toml -D run=main --out build/signoff/full
--record`` (signoff 1.6d) started at 14:32 on run r11's GDS in the clean
clone. The groups that it had printed by 16:40, with their seconds from the
start::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 82 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  crossings    4 of 4 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 454 s
    PASS  grid         7 of 7 items passed, 500 s
    PASS  gatesim      20 of 20 items passed, 571 s
    FAIL  drc          3 of 24 items passed, 1268 s
    PASS  macros       11 of 11 items passed, 2694 s
    FAIL  rtl          3 of 6 items passed, 2942 s
    FAIL  lvs          6 of 7 items passed, 3276 s
    PASS  power        4 of 4 items passed, 3843 s
    FAIL  electrical   0 of 13 items passed, 4251 s
    PASS  parasitics   3 of 3 items passed, 4262 s
    FAIL  slack        29 of 36 items passed, 4272 s
    PASS  corners      11 of 11 items passed, 4272 s

(The lock line reads N/A because the clone stands outside the project's
folder, where ``signoff`` looks for the locked limits; the limits file
itself is included by the configuration.)

What the failing groups printed:

* drc (the deck ran on 245 of the die's 1,225 windows): 21 of 24 rules
  fail, among them M6.S.1 (3,060 markers), M6.AUX.3 (1,418), M4.S.2 (512),
  M4.S.1 (488), M4.AUX.3 (262) and M5.S.2 (96), with nine more rules listed
  only in its report; 221,428 markers lie in 26 rules that the stock blocks
  break too and are not judged. The markers sit around x = 285 to 303 um,
  y = 87 to 141 um, as the router's own map shows.
* lvs (metal and vias traced to the cells' pins; the kit has no LVS deck):
  1,649 shorts, among them VDD to VSS, the router's shorts.
* electrical, in both modes at SS, TT and FF: 1,473 pins over the slew
  limit at SS (723 at FF), worst ``_252175_/A`` at 0.738 ns against
  0.32 ns; one pin over the capacitance limit, ``_179016_/Y`` at 28.69 fF
  against 23.04 fF; and one item more in its report.
* slack: setup in ``func`` at SS -177.7 ps, from
  ``u_tracker.bus_low_select[6]`` to ``u_bank1.u_data2.u_ram/wd_in[93]``,
  3,763 of 78,185 endpoints by 114.4 ns in all; hold in both modes at
  every corner, worst -48.8 ps at SS, -43.4 ps at TT and -40.2 ps at FF, from
  ``scan_in[7]`` to ``u_bank1.m_wdata[44]/SI`` (4, 11 and 135 endpoints).
  Setup in ``shift`` is met (worst 5.59 ns of slack, into ``scan_out[1]``),
  as is setup in ``func`` at TT and FF.
* rtl (the final netlist against the RTL, with scan_en at 0): 1 of 1,358
  outputs (``ace_wack``), 12,317 of 36,816 registers' next states and 2,353
  of 3,376 macro inputs differ or stay unproved; 1,059 registers of the RTL
  and 1,021 of the netlist have no partner. The netlist's unpartnered
  registers carry Yosys's anonymous names (``_299904_`` and on) already in
  ``1_2_yosys.v``, where synthesis lost the names of recoded and merged
  registers; with them unpaired, the cones that they feed cannot be
  compared. ``equiv`` (the same final netlist against the synthesized one)
  and ``gatesim`` pass. Keeping the flops' names through synthesis, as
  sign-off's guide advises, is the next change.

At 16:40 the run was in its timing audit of ``func`` at SS (one thread,
52 minutes in). It then printed::

    PASS  ir           2 of 2 items passed, 9741 s
            note: static, with ideal supplies: VDD over its 111 pin shapes on M9; VSS over its 111 pin shapes on M9

with a worst static drop of 1.45% on VDD (10.2 mV) and 1.36% on VSS
(9.49 mV), against 3% per rail. The groups after it (clocks, routing, the
goals) had not printed when this record was written at 17:30.
