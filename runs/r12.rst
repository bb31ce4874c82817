============================================
Run r12: the full pass with named flip-flops
============================================

Run r12 takes the frozen RTL of ``2be0834`` from synthesis to GDS with the
flow of ``d25e926``, in a clean clone of that commit, by the stages of
``make signoff`` on fixed thread counts: ``make flow-place`` (synthesis,
floorplan and placement), ``flow-cts`` and ``flow-grt`` on 12 threads,
``flow-route`` and ``flow-eco`` on 14, ``flow-final`` on 12. The sign-off
run and the project's own checks then read its databases. The machine has 15
cores and 47 GB, with 48 GB of swap added for detailed routing.

Two changes from run r11's flow (``b3f79bf``):

* Synthesis splits the nets into bits and names each flip-flop after the
  wire that it drives before the flip-flops are mapped (``flow/synth.tcl``).
  Run r11's netlist had 1,021 flip-flops with Yosys's anonymous names, which
  sign-off's comparison against the RTL could not pair; this run's has 13
  of 37,357 (counted in ``1_2_yosys.v``).
* The ECO stage's detailed router runs one round (round 0) instead of up to
  twenty, so that the stage ends within a working session
  (``BERNAU_ECO_ROUTE_ITERATIONS = 0`` in ``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - minutes (``times.txt``)
   * - synthesis
     - 19:35
     - 5.8
   * - floorplan
     - 19:41
     - 2.4
   * - placement
     - 19:43
     - 20.5
   * - clock tree with repair
     - 20:04
     - 15.3
   * - global routing, with pin access
     - 20:19
     - 33.9
   * - detailed routing, rounds 0 and 1, and fill
     - 20:53
     - 95.6

Synthesis and placement
-----------------------

Synthesis key ``e2194997b0947d7f``: 190,532 instances in the floorplan's
netlist (run r11: 191,655), 37,357 flip-flops, all made scan flip-flops and
stitched into 16 chains (15 core chains of 2,477 or 2,478 and one
``clk_reg`` chain of 195). The outline is run r11's: core 479.520 x 239.760
um, 888 rows; the floorplan log gives::

    Outline: core 479.520 x 239.760 um (888 rows), utilization 46.21%

Placement ended at 53,594 um2 of cells (47% by the placer's count), with
203,132 instances after port buffers and ties.

Clock tree
----------

The flow's own lines (``4_1_cts.log``)::

    Clock tree: 32 macro clock pins taken off their nets
    Clock tree: 749 ungated leaf nets
    Clock tree: mean arrival at SS, clk 532.3 ps, clk_reg 120.6 ps
    Clock tree: 17 delay buffers on clk_reg, mean arrival at SS now clk 532.3 ps, clk_reg 534.3 ps, at FF clk 349.9 ps, clk_reg 321.5 ps
    worst slack max -184.75
    worst slack min -97.86
    [INFO RSZ-0032] Inserted 19188 hold buffers.
    worst slack max -27.66
    worst slack min -82.92
    tns max -842.32

     576.68 source latency u_bank0.line_valid$_SDFF_PP0_/CLK ^
    -240.36 target latency u_tracker.g_wb_data[0].u_data.u_gate_low.u_icg/CLK ^
    --------------
     364.80 setup skew (clk)
      58.86 setup skew (clk_reg)

The mean arrival of ``clk`` is 67 ps later than on run r11 (465.2 ps), and
hold repair stopped on RSZ-0064 at -82.9 ps after 19,188 buffers (run r11:
-33.6 ps after 17,044). A probe of the tree's database at FF with placement
parasitics (``report_checks -path_delay min -corner fast``) names the
cause: the write-back data registers of the tracker and its snoop data
register are clocked through their clock gates (``u_gate_low.u_icg``) at
570 to 606 ps, and the registers that feed their scan and data inputs at
373 to 428 ps::

    Startpoint: u_port1.s_rdata[84]$_DFFE_PP_    (clock at 372.9 ps)
    Endpoint: u_tracker.g_wb_data[1].u_data.low[27]$_DFF_P_ /SI   (clock at 570.1 ps)
    slack (VIOLATED) -122.9
    Startpoint: u_tracker.g_wb_data[0].u_data.low[21]$_DFF_P_   (clock at 409.4 ps)
    Endpoint: u_tracker.u_snoop_data.low[21]$_DFF_P_   (clock at 606.0 ps)
    slack (VIOLATED) -109.1

The tree under each of these gates is about 250 ps deep (the gate's output
at 323 ps, its registers at 570 ps and later), so the gated branches come
about 200 ps after the ungated ones, which hold repair cannot make up with
buffers on every such input. Balancing the gated branches against the rest
is the clock tree's next change.

Global routing
--------------

No overflow after 15 rounds. The congestion reports after rounds 5 and 10
list 299 and 32 overflowed gcells, most at x = 290 to 310 um, y = 120 to
170 um, the crossbar's region between the banks. From ``5_1_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2160785        866046           40.08%             0 /  0 /  0
    M3             3253039       1387602           42.66%             0 /  0 /  0
    M4             2450309        911632           37.20%             0 /  0 /  0
    M5             2965362        690462           23.28%             0 /  0 /  0
    M6             2727654        945594           34.67%             0 /  0 /  0
    M7             2590192        218064            8.42%             0 /  0 /  0
    Total         16147341       5019400           31.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3389670 um
    worst slack max -35.65
    worst slack min -30.82
    tns max -2702.54

Detailed routing
----------------

Round 0 left 159,039 violations (run r11: 153,316) and round 1 50,598
(run r11: 48,119), in 49 minutes 56 seconds with the router at up to 47.7
GB and 25 GB of swap; the stage took 95.6 minutes in all. From
``5_2_route.log``::

    [INFO DRT-0199]   Number of violations = 50598.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    571      0    324      0     87      0     74      0
    EOL                  0   3148      0    679      0    646      0    111      0     30      0      4
    Metal Spacing      673    732      0   1096      0    766      0    168      0  14007      0     15
    Recheck             50   1078      0    753      0     92      0      2      0      0      0      0
    Short                0   2136     62    942      7    652      8     79      0   1960      3     26
    eolKeepOut           0  13422      0   2413      0   2999      0    574      0    188      0     19
    Total wire length = 2950456 um.
    Total number of vias = 3359640.

M6 metal spacing (14,007) and M2 end-of-line keep-outs (13,422) lead, as on
run r11. The cause of the M6 markers, read from the grid of this run's
floorplan: every rail-to-M9 via stack (74,982 of them, one at each crossing
of a rail with an M9 strap of its net) has a generated V5 via with square
pads, 0.046 x 0.054 um on M5 and on M6, and a 0.054 x 0.054 um M6 patch over
its M6 pads. The technology LEF's M6 spacing table asks 0.072 um next to a
shape wider than 0.033 um, against 0.032 um next to a wire of minimum width,
so each stack keeps three to four M6 tracks from the signals around its rail
instead of two. The kit's VIA56 has pads of wire width across each layer
(0.024 um on M5, 0.032 um on M6). ``flow/pdn_vias.tcl`` (commit
``878d5eb``, after this run's start) puts it in place of the generated via
in every rail stack and removes the patch; on this run's synthesized netlist
it replaced 74,982 stacks, and ``check_power_grid -floorplanning`` found
both grids connected. It has not been routed yet.

The router's report by type and 40 um tile (``make flow-drc-map``, 33,526
markers listed; north at the top)::

    8333  Metal Spacing            M6
    7630  Lef58EolKeepOut          M2
    3148  Lef58SpacingEndOfLine    M2
    2136  Short                    M2
    1960  Short                    M6
    1113  Lef58EolKeepOut          M4
       y \ x       0     40     80    120    160    200    240    280    320    360    400    440    480
     240       0      0      0      1      2      6      1      0      2      7      0      0      0
     200       5     40     49     33     60     51     54     42     42     60     39      0      0
     160       4     63     56     75     99     76    103    108    107     53     37      4      0
     120      46    156    331    312    494   1744   1640    927   1024    690    180      7      0
      80       0     60    219    877   1475   1896   2038   3110   1913   1386    721      9      0
      40       7    106    180    430    386    578   1364   1870   1311    942    389      0      0
       0      74    215    252    211    187    194    465    724    601    421     71     14      0

The markers crowd the band from y = 40 to 160 um between x = 160 and 360
um, where the logic between the banks and the crossbar is densest.

ECO stage
---------

The final stage and the sign-off run had to start first, so the ECO stage
(``flow/eco.tcl``) ran afterwards on a copy of the routed database:
``make flow-eco FLOW_RUN=eco FLOW_CORES=6`` from 23:18, in
``build/flow/eco`` beside the sign-off runs, with ``5_3_fillcell.odb`` and
``5_route.sdc`` copied from this run. Its lines (``r12_eco.log``)::

    ECO: routed timing before repair
    worst slack max -153.77
    worst slack min -45.54
    tns max -213593.97
    [INFO RSZ-0039] Resized 43 instances.
    [INFO RSZ-0038] Inserted 377 buffers in 538 nets.
    [INFO RSZ-0051] Resized 1833 instances: 135 up, 0 up match, 0 down, 1698 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |       0 |    1833 |        1 |      0 |     0 |    +0.0% |  -16.296 |  -211386.7 |    -1030.5 |    181 | ...
    [INFO RSZ-0032] Inserted 1152 hold buffers.
    ECO: 8783 cells new or changed, 16103 nets to route again

The extracted figures before repair equal sign-off's (-153.8 ps setup;
sign-off's hold figure of -39.1 ps is at FF, the ECO's -45.5 ps is the
worst of both corners on one set of RC rules). The repair's own figure
after setup repair (-16.3 ps, 181 endpoints) is the resizer's estimate, in
which the changed nets carry no parasitics (EST-0027); only the extraction
after routing counts. Its router then took the block's track assignment
again and started round 0 at 00:05; the router itself reported 10.9 GB,
but the process held the extraction, both corners' timing and the
resizer's data as well. With the sign-off runs beside it, memory and swap
ran short: the stage was paused from 00:13 to 00:25 and then marked as the
first process for the kernel to stop, so that the sign-off runs would be
kept. At 00:30, 10% into round 0, the kernel's out-of-memory killer
stopped it::

    Out of memory: Killed process 2513 (openroad.bin) total-vm:62891848kB, anon-rss:36805008kB ...
    make: *** [flow/flow.mk:82: flow-eco] Error 2

So the ECO stage has again not completed on the full block. Its repair
part works on the extracted database (setup from -153.8 ps to the
resizer's estimate of -16.3 ps, hold met by that estimate with 1,152
buffers); its routing needs the memory of a process of its own. Writing
the repaired database and routing it in a second process, which holds
only the router's data, is the ECO stage's next change.

Final stage and picture
-----------------------

``make flow-final`` (15.0 minutes) wrote ``6_final.odb`` and a GDS of 472 MB
from the routed database of the stage above, before any ECO (the ECO stage
ran afterwards on a copy, below). The flow's own drop analysis (fed over all
M9 straps) reads a worst drop of 8.97 mV on VDD and 9.07 mV on VSS.

.. figure:: r12_routed.png
   :width: 100%

   Run r12 after the final stage (``make flow-image FLOW_IMAGE_STAGE=6_final
   FLOW_IMAGE_NAME=routed``).

Own checks
----------

Run on ``6_final.odb`` at 22:44, beside the sign-off run, all PASS:

* ``make check-final``: starting utilization 46.22% (28,799 um2 of cells,
  24,344 um2 of macros, 114,970 um2 of core) against 47% within a point;
  final utilization 49.79%; SLVT 0.92% (2,014 of 219,661 logic cells)
  against at most 28%.
* ``make check-x``: 42 control outputs known and 51 data outputs known
  while valid, for 400 cycles after reset.
* ``make check-scan``: 16 chains, 37,357 scan flops, a pattern shifted
  through every chain; 235 seconds.

Sign-off run
------------

``signoff run signoff/bernau_ioc.toml -D run=main --out build/signoff/full
--record -j 8`` (signoff 1.6d) started at 22:44 in the project's checkout
at ``878d5eb``, with ``build/flow/main`` pointing at this run's databases
(the RTL, constraints and sign-off configuration of ``878d5eb`` are those of
``d25e926``; its one flow change, the grid's VIA56, came after this run's
floorplan). Since run r11's sign-off run had not printed its last groups
after more than three hours, three runs of those groups alone started
beside it, each in its own folder: ``--only sdc,constrained,exceptions``
(``late_timing``), ``--only clocks`` (``late_clocks``) and ``--only
routing,goals,levels,faults`` (``late_rest``), on two cores each. The
groups that the whole run printed, with their seconds from the start::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 86 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  crossings    4 of 4 items passed, 343 s
    PASS  gatesim      20 of 20 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 874 s
    OPEN  drc          3 of 24 items passed, 1948 s
    OPEN  rtl          3 of 6 items passed, 2453 s
    PASS  placement    4 of 4 items passed, 2548 s
    PASS  power        4 of 4 items passed, 3230 s
    PASS  grid         7 of 7 items passed, 3338 s
    OPEN  electrical   0 of 13 items passed, 3867 s
    PASS  parasitics   3 of 3 items passed, 3876 s
    PASS  corners      11 of 11 items passed, 3880 s
    OPEN  slack        29 of 36 items passed, 3882 s
    OPEN  lvs          6 of 7 items passed, 4038 s
    PASS  ir           2 of 2 items passed, 4595 s

What the open groups printed (each has its row in ``signoff/pending``):

* size: 173,540 cells, buffers and ties aside, against the check's 150,000.
* drc (the deck ran on 245 of the die's 1,225 windows): 21 of 24 judged
  rules fail, among them M6.S.1 (3,165 markers), M6.AUX.3 (1,478), M4.S.2
  (571), M4.S.1 (486), M4.AUX.3 (254) and M5.S.2 (86); 225,487 markers lie
  in 26 rules that stock blocks break too and are not judged. The first
  markers sit at x = 315 to 322 um, y = 106 to 115 um, in the band where the
  router's map is densest.
* rtl (the final netlist against the RTL, with scan_en at 0): output
  ``ace_wack``, 12,113 of 36,834 registers' next states and 2,228 of 3,376
  macro inputs differ or stay unproved (run r11: 12,317 and 2,353). In the
  check's ``points.txt``: 274 registers differ, 194 are undecided and
  11,839 unmatched; 1,037 registers of the RTL and 999 of the netlist have
  no partner. Keeping the flops' names cut the netlist's anonymous flops
  from 1,021 to 13, but did not pair the rest: most unpaired bits are those
  of the PLRU tree arrays (189 to 192 in each bank) and the tracker's
  ``entry_line`` array, which the netlist names after the RTL's words
  (``u_bank0.u_plru.tree[63][1]$_SDFFCE_PN0P_`` for the RTL's
  ``tree[63][1]``). Why they stay unpaired is not yet found. ``equiv``
  (final against synthesized netlist) and ``gatesim`` pass.
* electrical, both modes: 1,775 pins over the 0.32 ns slew limit at SS (946
  at TT, 781 at FF), worst ``u_bank0.output_data[117]$_DFF_P_/D`` at 0.6705
  ns; two pins over the capacitance limit, worst ``_177768_/Y`` at 27.62 fF
  (FF) against 23.04 fF.
* slack: setup in ``func`` at SS -153.8 ps, from
  ``u_tracker.bus_low_select[10]$_SDFFCE_PN0P_/QN`` to
  ``u_bank0.u_data1.u_ram/wd_in[111]``, 5,799 of 78,185 endpoints by 213.7 ns
  in all; hold in both modes, -34.5 ps at SS, -38.6 ps at TT and -39.1 ps at
  FF, from ``scan_in[7]`` to ``u_tracker.g_entry[4].u_buffer.data[401]/SI``
  (9, 66 and 272 endpoints). Setup in ``shift`` and setup in ``func`` at TT
  and FF are met.
* lvs (metal and vias traced to the cells' pins; the kit has no LVS deck):
  1,747 shorts, VDD to VSS among them, the router's shorts.
* ir passes: 1.45% on VDD (10.2 mV) and 1.36% on VSS (9.49 mV), static,
  with each rail fed over its 111 M9 pin shapes.

The runs of the last groups beside it:

* ``--only routing,goals,levels,faults`` (``late_rest``, 5,713 seconds)::

      FAIL  routing      4 of 40 items passed, 5713 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      ERROR goals        0 of 7 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run

  routing: no signal net is open (0 of 221,507), and the top layers pass;
  the rules fail with the detailed router's violations read back (48,638,
  among them M6 metal spacing 14,007, M2 end-of-line keep-outs 13,422, M2
  shorts 2,145, M6 shorts 1,962), and 4,501 shorts. This run left the
  bench out, so its goals had no figures to judge (the ERROR line); the
  goals were judged again with the bench:
* ``--only bench,goals`` (``late_goals``, started 00:23)::

      PASS  bench        14 of 14 items passed, 94 s
      OPEN  goals        6 of 7 items passed, 0 s
              fail miss_bytes_per_cycle_per_entry: 0.2725 (at least 0.275)

  Read-hit latency 6 cycles in each bank, 16 bytes per port cycle, 2 cycles
  per fill, 3.27 bytes per cycle of misses at 12 entries.
* ``--only macros`` (``late_macros``, started 00:34, when the whole run
  had not yet printed it)::

      PASS  macros       11 of 11 items passed, 347 s

* ``--only sdc,constrained,exceptions`` and ``--only clocks``: neither had
  printed when this record was written at 01:00. Both spend nearly all
  their time in a single-threaded audit of the constraints that those
  groups share, one for each mode at SS (``timing/MODE/SS/audit.tcl``,
  which traces the 2,655 port bits one by one, twice): the audit of
  ``func`` ran from 23:28 to 00:57, and that of ``shift`` started at 00:57.
  The whole run was in its own audit of ``shift`` (983 of 2,655 port bits
  in its second pass at 00:59) and had not started that of ``func``.

So the sdc, constrained, exceptions and clocks groups, and the whole run's
verdict and its ``runs/signoff.csv`` row, had no result from this run when
its session's runs ended.

Those four groups were run again on the same GDS in the next session:
``signoff run signoff/bernau_ioc.toml -D run=main -j 2 --only
sdc,constrained,exceptions,clocks --out build/signoff/r12_audit``, from
01:29, in the checkout of ``b78bf10`` (the RTL, constraints and sign-off
configuration of ``d25e926``), with ``build/flow/main`` pointing at this
run's databases. The audit of ``func`` ran from 02:15 to 03:42, that of
``shift`` from 03:42; the run took 13,235 seconds::

    PASS  exceptions   3 of 3 items passed, 13234 s
    FAIL  clocks       14 of 16 items passed, 13234 s
            fail slew/func/TT: 184.61 ps (at most 60), u_tracker.g_wb_data[0].u_data.low[11]$_DFF_P_/CLK; 19 of 37357 pins over
            fail slew/shift/TT: 184.61 ps (at most 60), u_tracker.g_wb_data[0].u_data.low[11]$_DFF_P_/CLK; 19 of 37357 pins over
    PASS  constrained  19 of 19 items passed, 13234 s
            note: timed by set_max_delay alone, with no port budget: rst_n, rst_reg_n
    PASS  sdc          21 of 21 items passed, 13235 s
    figures: timed_endpoints=1.5887e+05 exceptions=8 excepted_endpoints=7694 max_delays_ns=11.176

The clocks group's other items pass in both modes: the tree reaches 37,381
clock pins; the registers on port paths lie within 35.3 ps of the mean
arrival of ``clk`` at SS (limit 58.8 ps in ``func``; worst
``u_port1.write_burst_address[19]``, 2,822 port registers) and within 5.9
ps for ``clk_reg`` (70 registers). Its figures: mean arrival of ``clk``
520.5 ps at SS, 405.4 ps at TT, 340.2 ps at FF; skew 189.2 ps; clock slew
184.6 ps at TT. The worst of the 19 clock pins over the slew limit of 60
ps is behind the low clock gate of the tracker's first write-back line,
the branch whose arrivals spread most (runs/r12e.rst). With these, every group of the
configuration has a result on this run's GDS, from the whole run and the
runs of single groups beside and after it; the verdict line and the
``runs/signoff.csv`` row come only from a whole run, and the whole run on
run r12e's GDS had not ended when its session's runs stopped
(runs/r12e.rst).
