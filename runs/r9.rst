===========================================
Run r9: the frozen RTL, with the gaps blocked
===========================================

Run r9 is ``make signoff`` by stages in a clean clone of commit ``92aca0b``:
the frozen RTL of commit ``2be0834`` and the floorplan of run r8 with hard
placement blockages over the middle channel and the two gaps between banks,
inside the macro row. Synthesis, floorplan and placement ran on 3 threads,
beside run r8's global routing.

Synthesis and floorplan
-----------------------

From the logs::

    Outline: 28861 um2 of cells (37357 flops as scan flops), 24344 um2 of macros, core 113204 um2 at 47%
    Outline: core 479.520 x 239.760 um (888 rows), utilization 46.28%
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 481.680 241.920 ) um
    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 480.600 240.840 ) um
    Placement blockage 95.236 to 122.310 um, from 155.760 um up
    Placement blockage 217.600 to 264.060 um, from 155.760 um up
    Placement blockage 359.350 to 386.370 um, from 155.760 um up

The netlist has 191,630 cells, 174,470 of them without buffers and ties
(``signoff run --only size``), against 190,790 and 173,520 for the RTL of
run r8. Synthesis took 16 minutes and the floorplan 6.

Placement
---------

.. image:: r9_placed.png
   :width: 600

Global placement kept its cells out of the three blocked gaps (the dark
areas in the macro row); only the pair channels inside the row hold logic.
Detailed placement first failed with the blockages still in place::

    [INFO DPL-0034] Detailed placement failed on the following 71 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 71 cells were the port buffers and tie cells under the north pins, in the
top of the middle channel, and a few repair buffers, all more than the
legalizer's 100 rows from a free row. Commit ``35d6ae2`` takes the blockages
off before legalization (``flow/detail_place.tcl``), and detailed placement
was run again on the resized database of this run::

    Placement: 3 macro row blockages taken off before legalization
    [INFO DPL-0022] HPWL after           2453643.8 u
    [INFO FLW-0012] Placement violations .

From the logs and the placed report (SS, ideal clocks)::

    [INFO GPL-1012] Total routability artificial inflation: 2441.10 (+7.87%)
    Scan: 757 runs of one clock branch in 16 chains
    cells 196591 (flops 37357, buffers 21946), SLVT 0.2%
    cell area 29669 um2, macros 24344 um2, core 114970 um2, utilization 47.0%
    worst slack max -82.55
    worst slack min -2.29
    tns max -846.84

.. list-table::
   :header-rows: 1

   * - placed, SS, ideal clocks
     - run r8
     - run r9
   * - setup WNS
     - -109.0 ps
     - -82.6 ps
   * - setup TNS
     - -7.15 ns
     - -0.85 ns
   * - routability inflation
     - 13.9%
     - 7.9%
   * - route probe, total overflow
     - 184
     - 203

The ``init_active`` path is gone. The worst path now starts at the request
crossbar's ``g_bank[3].out_valid`` and ends at ``u_bank3.in_flight``
(-82.6 ps), through the same select chain, and its last 190 ps are three
buffers to the ``in_flight`` registers. The next group is the response data
into the ports' ``s_rdata`` registers (-42 ps and better).

The route probe (without the clock nets) overflowed about as much as run
r8's, but in other places: the gaps of the macro row are clear, and the
remainder sits around the tag macros of bank 2 (x from 280 to 320 um, y from
120 to 150 um, 61 of 173 gcells) and bank 1::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2164696        859616           39.71%             2 /  0 / 15
    M3             2191254       1095239           49.98%             0 /  3 / 17
    M4             2433348        992786           40.80%             4 /  0 / 68
    M5             2110449        820702           38.89%             0 /  1 /  3
    M6             2677538        962942           35.96%             2 /  0 / 100
    M7             1860724        273334           14.69%             0 /  0 /  0
    Total         13438009       5004619           37.24%             8 /  4 / 203

Run r8's probe showed 184 where its global routing, with the clock tree and
its buffers, showed 7,000 after five rounds, so the probe alone does not
settle whether the blockages cure the overflow. 

Clock tree
----------

The clock tree stage ran with the settings of commit ``35d6ae2`` (12
threads, 55 minutes, 31 of them in the repair)::

    Clock tree: mean arrival at SS, clk 492.0 ps, clk_reg 168.9 ps
    Clock tree: 13 delay buffers on clk_reg, mean arrival at SS now clk 492.0 ps, clk_reg 485.8 ps, at FF clk 325.2 ps, clk_reg 293.4 ps
    worst slack max -301.72
    worst slack min -76.84
    [INFO RSZ-0099] Repairing 96 out of 1939 (5.00%) violating endpoints...
    [INFO RSZ-0051] Resized 1043 instances: 52 up, 0 up match, 0 down, 991 VT
    [INFO RSZ-0046] Found 9758 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 16119 hold buffers.
    worst slack max -11.64
    worst slack min -47.56
    tns max -388.99

.. list-table::
   :header-rows: 1

   * - after the clock tree and its repair
     - run r8
     - run r9
   * - setup WNS at SS
     - -29.2 ps (50 endpoints)
     - -11.6 ps (79 endpoints)
   * - setup TNS at SS
     - -1.08 ns
     - -0.39 ns
   * - hold WNS at FF
     - -78.5 ps
     - -47.6 ps
   * - endpoints with hold violations before repair
     - 10,020
     - 9,758
   * - hold buffers inserted
     - 6,581
     - 16,119

Before repair the worst setup paths end at the enables of the tracker's
snoop data and staging clock gates (-302 ps and -148 ps). A clock gate sits at
the top of its branch, so its enable is due earlier than a register's input
by the latency of the branch below it, and the snoop data branch is the
largest. Repair brought every such path within -11.6 ps. The register block
now lies under the macro row, so its clock tree is longer (169 ps mean
arrival before the delay buffers, against 81 ps in run r8) and it needed 13
delay buffers instead of 17. The worst hold path is again a chain's step
from a port queue register to a write-back data register behind another
clock gate (``u_tracker.g_wb_data[0].u_data.low[244]``). Why repair added
more than twice run r8's hold buffers for as many endpoints has not been
looked into.

Global routing started at 19:01 with the settings of commit ``7a3b78a``:
the clock rule taken off before routing, and no repair at global routing.

The nets most often named around bank 2's tags are long east-west wires at
the height of the tag macros (y from 120 to 155 um), where the tags block M2
and M4 over 8.4 um each. Many of them feed bank 0's read data registers
(``u_bank0.output_data``), which the placer put at x from 330 to 395 um,
under banks 2 and 3 beside the tracker's write-back buffers, from bank 0's
data macros at the west end; others are request crossbar wires to the write
data registers of banks 2 and 3 (``m_wdata``).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - round
     - gcells overflowed, run r8
     - gcells overflowed, run r9
     - total overflow, run r9
   * - 5
     - 7,000
     - 1,220
     - 1,328
   * - 10
     - 1,604
     - 123
     - 174
   * - 15
     - not recorded
     - not recorded
     - 92

After five rounds the overflow is a sixth of run r8's, and two thirds of it
is vertical, spread thinly over the band under the macros. From round 10 on
it sits around bank 2's tag macros (x from 280 to 320 um, y from 90 to 150
um, 70 of 123 gcells). Taking the clock rule off before routing kept the
router from starting its rounds again. After 15 rounds (35 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2160911        930182           43.05%             2 /  0 / 10
    M3             2191254       1169759           53.38%             0 /  1 /  5
    M4             2433380       1086354           44.64%             1 /  0 / 13
    M5             2110449        908219           43.03%             1 /  1 /  5
    M6             2677538        974824           36.41%             2 /  0 / 58
    M7             1860724        325321           17.48%             0 /  1 /  1
    Total         13434256       5394659           40.16%             6 /  3 / 92
    [INFO GRT-0018] Total wirelength: 3658604 um
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stock stage then stopped in its last incremental route, which refuses
any overflow whatever the main call allowed::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Commit ``566407b`` routes globally with the project's own stage script
(``flow/global_route_stage.tcl``), which routes once with the flow's
arguments and writes the database for the detailed router. Global routing
started again with it at 19:53, followed by detailed routing on 14 threads.

The stage script finished global routing at 20:33 with the same rounds, and
its timing on the global routing estimate is far worse than after the tree::

    worst slack max -563.04
    worst slack min -108.29
    tns max -1337599.88

The clock skew is about as after the tree (369 ps of setup skew for ``clk``
against 344), so the loss is in the data wires. On the worst path, from
``u_bank3.alloc_valid`` to ``u_bank3.alloc_dirty``, single stages take 250 to
380 ps where a buffer or gate drives a long routed wire, against 50 to 80 ps
on the placement estimate. How much of this the extracted parasitics of the
routed wires keep has not been measured. Detailed routing started at 20:34 on
14 threads; this record was written while it ran.

The first pass of the detailed router (14 threads) was 30% through after
15 minutes, with 59,830 violations so far, and used 43.9 GB of the machine's
47 GB::

    Completing 20% with 27489 violations.
    elapsed time = 00:10:40, memory = 43557.92 (MB).
    Completing 30% with 59830 violations.
    elapsed time = 00:14:33, memory = 43894.30 (MB).

The router's memory grows with its threads, so the next detailed routing of
this block runs on fewer of them. The run was stopped there at 21:00,
because its first pass could not end before the session did, so detailed
routing, the ECO, the final stage, the GDS and the sign-off run have not run
on it. The global routing database (``5_1_grt.odb``) is the last saved
stage.

Detailed routing, second attempt
--------------------------------

Detailed routing started again from ``5_1_grt.odb`` at 21:50,
bounded at 12 rounds (commit ``7e191bd``), on 10 threads. At 10% of its
first pass it used 31.5 GB, and it reached the same 43.9 GB plateau as on
14 threads, so its memory does not follow the thread count. It was
restarted on 14 threads at 22:21, and the kernel killed it 35 minutes in::

    Completing 30% with 59830 violations.
    elapsed time = 00:17:23, memory = 43601.54 (MB).
    Command terminated by signal 9
    Elapsed time: 34:59.02[h:]min:sec. ... Peak memory: 48986024KB.

    Out of memory: Killed process 17419 (openroad.bin) total-vm:49956060kB, anon-rss:48972192kB

The router's memory rises by whole steps between its progress lines, the
same on 10 and 14 threads, which fits a set of region workers that is held
in memory together rather than one worker a thread. The machine has 47 GB
and had no swap. A 48 GB swap file was added to the machine (outside the
repository), and detailed routing started a third time at 23:03 on 14
threads, still bounded at 12 rounds. Its first pass went past the earlier
failure, with up to 20 GB in swap and the processor still busy::

    Completing 40% with 86814 violations.
    elapsed time = 00:27:53, memory = 46756.41 (MB).
    Completing 80% with 157562 violations.
    elapsed time = 01:03:48, memory = 46669.61 (MB).

At that rate 12 rounds would not end within the session, and the router
saves nothing until its last round, so it was stopped at 00:22 and started
a fourth time with an end round of 1 (commits ``3ced7d3`` and ``199056b``).
The router counts its rounds from 0, so this gives two rounds. Round 0
ended after 97 minutes, with up to 27 GB in swap::

    Completing 100% with 196077 violations.
    elapsed time = 01:36:34, memory = 45595.31 (MB).
    [INFO DRT-0199]   Number of violations = 242992.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      1      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0   2599      0   1399      0    817      0    889      0
    EOL                  0      0   8180      0   2909      0   1557      0   2445      0    332      0    677
    Metal Spacing     1119      0   2951      0   9554      0   1110      0   7791      0  14058      0   2278
    Recheck             60      0  25228      0  15473      0   4181      0   1290      0    646      0     37
    Short                0      2  10941    551  44866    300   2688    386   2910    316   3960   1122   1665
    eolKeepOut           0      0  42189      0   6069      0   7876      0   4967      0   3393      0   1209
    [INFO DRT-0267] cpu time = 19:22:01, elapsed time = 01:37:08, memory = 42428.13 (MB), peak = 47782.01 (MB)
    Total wire length = 3158227 um.

Shorts on M3 (44,866) and end-of-line keep-outs on M2 (42,189) lead. Round 1
started at 02:14 and runs slower than round 0 (30% after 39 minutes, against
about 20 in round 0)::

    Completing 10% with 242992 violations.
    elapsed time = 00:07:53, memory = 45935.07 (MB).
    Completing 30% with 194825 violations.
    elapsed time = 00:39:00, memory = 44534.30 (MB).

Round 1 ended at 04:48, after 2 hours 34 minutes, with 81,137 violations::

    [INFO DRT-0199]   Number of violations = 81137.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    980      0    685      0    136      0     58      0
    EOL                  0   3218      0   1126      0    847      0    320      0     58      0      8
    Metal Spacing      799    852      0   5558      0    396      0    671      0    270      0     58
    Recheck             49   1119      0    835      0    105      0      1      0      0      0      0
    Short                0   2528     91  37214     26    624     23    220      0    113      1     99
    eolKeepOut           0  13911      0   2629      0   4044      0   1159      0    275      0     30
    [INFO DRT-0267] cpu time = 26:32:35, elapsed time = 02:33:51, memory = 37009.19 (MB), peak = 47782.01 (MB)
    Total wire length = 3152171 um.
    [INFO ANT-0002] Found 0 net violations.

Cause of the violations
-----------------------

The router's report (``5_route_drc.rpt``) lists at most 10,000 markers of a
type. ``make flow-drc-map`` (``scripts/drc_map.py``) maps them by type, layer
and 40 um tile. Of the 10,000 shorts it lists, 9,377 join a signal to VDD or
VSS, nearly all on M3, in small boxes such as::

    violation type: Short
        srcs: net:_131482_ net:VDD
        bbox = (8.4600, 26.1730) - (8.4780, 26.2070) on Layer M3

The markers cover the whole logic area, most densely between y = 40 and
y = 120 um (up to 2,109 in a 40 um tile), and few lie over the macro row::

       y \ x       0     40     80    120    160    200    240    280    320    360    400    440    480
         160       1     99      6    117     59      4      7    106    104     14     37     12      0
         120     109    232    505    485    532   1482   1620    881    666    720    348     33      0
          80       0    436    680   1659   1234   1514   1660   2109   1463   1116    576    220      0
          40     117    456    493    901    635    973   1737   1817   1196    981    539    214      0
           0     329    550    631    615    552    539    944   1108    588    600    299     33      0

This points at the power grid (``flow/pdn.tcl``). Each M2 rail gets a via
stack up to M9 wherever it crosses an M9 strap of its net: straps 0.8 um
wide, 4.32 um apart for each net, and rails 0.54 um apart for each net. The
floorplan database (``2_4_floorplan_pdn.odb``) shows such a stack at the
first short above: under a VDD strap at x = 8.24 to 9.04 um it holds a row
of seven cuts on each of V2 to V4::

    VDD via VIA34_1_7_114_114 box 8278 26173 9002 26207
    VDD via VIA23_1_7_114_114 box 8284 26176 8996 26204

Its M3 pad, 0.724 x 0.034 um, is the one that the short's box (y = 26.173
to 26.207 um) touches. Under each strap such pads stand 0.54 um apart, so
on the vertical layers the tracks under the straps are closed along the
whole height of the core: about 0.72 um in every 2.16 um, a third of the
tracks of M3 (and, where the stacks are as wide, of M5 and M7). The global
router counts them as blockages (M3 keeps 2,191,254 of its 2,987,442 track
resources), yet the detailed router left 9,377 listed shorts on them. No
grid with fewer or narrower stacks has been routed yet. The next run
narrows the stacks (add_pdn_connect -max_columns) or feeds the rails
through fewer of them, judged by the IR drop limit of 3%, and starts again
from the floorplan. The outline stays as it is.

Final stage and extracted timing
--------------------------------

With the routed database, the stock final stage started at 04:55 (``make flow-final``). It had no
ECO before it. It wrote ``6_final.odb``, ``6_final.v``, ``6_final.def`` and ``6_final.spef``, after
extracting 220,953 nets, and then ran the IR drop analysis. Its IR drop analysis (the flow's own,
with its default power estimate and the grid fed over its M9 straps, not sign-off's) read for VDD::

    Total power      : 2.77e-01 W
    Worstcase IR drop: 5.78e-03 V
    Percentage drop  : 0.92 %

The VSS figure was not read.

Timing was read from ``6_final.odb`` with its SPEF at both corners, propagated clocks and the flow's
constraints (an OpenSTA session outside the flow). These figures carry the 81,137 routing
violations::

    worst slack max -842.01
    worst slack min -88.98
    tns max -2928674.25

The worst setup path is the same as on the global routing estimate: ``u_bank3.alloc_valid`` to
``u_bank3.alloc_dirty``, -842.0 ps, against -563.0 there. The next two are ``alloc_owned`` in bank 3
(-800.2 ps) and a tracker clock gate enable fed from ``u_bank2.alloc_valid`` (-782.0 ps). On
``clk_reg`` the worst is -99.0 ps, and on the reset port's path budget -206.0 ps. The ECO stage
was not run on it. The worst paths are long wires, and the routing violations change them, so
the grid and routing come before repair. ``signoff run`` has not been run
on this database.

.. figure:: r9_routed.png

   Run r9 after two rounds of detailed routing (``5_route.odb``), with the
   placement density underneath (``make flow-image FLOW_IMAGE_STAGE=5_route
   FLOW_IMAGE_NAME=routed``, reduced to 1,200 pixels and 256 colours).

GDS, own checks and a partial sign-off run
------------------------------------------

The GDS stage (``do-gds``, part of ``make flow-final``) wrote ``6_final.gds`` in 75 seconds, using
2 GB. On ``6_final.odb`` the project's own checks then printed:

* ``make check-final``: CHECK PASSED. SLVT cells are 1.00% of the logic cells (2,188 of
  219,219, with 385,276 taps and fill cells not counted), against at most 28%. Utilization
  at the start was 46.29%, against the 47% start, and at the end 49.82% (32,929 um2 of cells
  and 24,344 um2 of macros in a core of 114,970 um2).
* ``make check-scan``: SCAN SHIFT PASSED. 16 chains with 37,357 scan flops (chains of 2,477 and
  2,478 flops, chain 15 of 195) shifted a pattern through in 2,590 cycles; the simulation took
  740 seconds.

``signoff run signoff/bernau_ioc.toml -D run=main --out build/signoff/full --record`` was started
on this GDS from a clean clone of ``c8e7b44``. It was cut off during its timing group when the
machine that held the build was replaced, so it wrote no report and no row of
``runs/signoff.csv``, and the run's database, GDS and logs are gone with that machine. The
groups it had printed before the cut were:

.. list-table::
   :header-rows: 1

   * - group
     - result printed
   * - lock, rebuilt, frozen
     - N/A
   * - size
     - OPEN: 174,470 cells against 150,000 (on the pending list)
   * - design
     - PASS, 14 of 14
   * - bench
     - PASS, 14 of 14
   * - antenna
     - N/A: the kit has no antenna rules
   * - structure
     - PASS, 7 of 7
   * - coverage
     - PASS, 3 of 3
   * - equiv
     - PASS, 6 of 6 (compared with scan_en held at 0)
   * - mutants
     - PASS; surviving mutants 25, 29 and 98, in ``rtl/ioc_tracker.v``
   * - gatesim
     - PASS, 20 of 20 (1,725 seconds)
   * - timing, and every group after it
     - not finished: no result

So the sign-off groups from timing on (timing in both modes at every corner, power and IR drop,
the layout decks and the rest) have no result on any full-size layout yet. These figures carry
run r9's 81,137 routing violations; the next run (r10) starts again from synthesis with the
narrower via stacks of commit ``c8e7b44``.

