===========================================================
Run r12e: the ECO stage on run r12's routed database
===========================================================

Run r12e continues run r12 (runs/r12.rst) from its routed database
(``5_3_fillcell.odb``, a copy in ``build/flow/eco`` with ``5_route.sdc``)
through the ECO stage and the final stage, and runs the whole sign-off on
the GDS that comes out. The stages before it, and their figures, are run
r12's: the frozen RTL of ``2be0834``, the flow of ``d25e926`` in a clean
clone of that commit. The ECO and final stages ran from the checkout of
this record's commit, whose flow differs from ``d25e926`` in the ECO
scripts and in the grid's VIA56 step (``878d5eb``), which acts in the
floorplan and so not on this run. The machine has 15 cores and 47 GB, with
48 GB of swap.

The ECO stage that repairs by sizing and buffering
--------------------------------------------------

Run r12's ECO stage was stopped by the kernel's out-of-memory killer 10%
into its router, in the one process that also held the extraction and
both corners' timing. The stage was split in two processes
(``flow/eco_repair.tcl`` and ``flow/eco_route.tcl``, ``make
flow-eco-rerouted``). The repair process (``make flow-eco-repair
FLOW_RUN=eco FLOW_CORES=12``, 2,098 s) gave the figures of run r12's ECO
again, as it should from the same database and script::

    ECO: routed timing before repair
    worst slack max -153.77
    worst slack min -45.54
    tns max -213593.97
    [INFO RSZ-0039] Resized 43 instances.
    [INFO RSZ-0038] Inserted 377 buffers in 538 nets.
    [INFO RSZ-0051] Resized 1833 instances: 135 up, 0 up match, 0 down, 1698 VT
    [INFO RSZ-0032] Inserted 1152 hold buffers.
    ECO: 8783 cells new or changed, 16103 nets to route again
    ECO: repaired database written

The routing process (``make flow-eco-route FLOW_RUN=eco FLOW_CORES=12``)
read that database and started the detailed router, which assigned tracks
to every net of the block, not only to the 16,103 whose wires the repair
had taken off, and counted violations far beyond those of run r12's own
routing::

    [INFO DRT-0184] Done with 1218304 vertical wires in 17 frboxes and 922556 horizontal wires in 9 frboxes.
        Completing 10% with 0 violations.
        elapsed time = 00:02:50, memory = 42471.25 (MB).
        Completing 20% with 2502903 violations.
        elapsed time = 00:17:07, memory = 41970.00 (MB).

Run r12's own first round counted 17,683 at 20%. The database keeps
global routing's guides for every net, and the router draws a net from
its guides. A second try took the guides off the 207,391 nets that kept
their wires, so that only the changed nets had guides: track assignment
then covered 246,515 wires instead of 2,140,860, but the count at 20% was
the same (2,506,290, 42.0 GB). Both tries were stopped at 20% of the first
round (02:50 and 03:17). The cause of the count is not found; the
router's log repeats "marker bloat 4x width but could not find two grids
to add marker cost" for the new buffers' nets (2,312 times in the second
try by 20%). The guide step stays in ``flow/eco_route.tcl``, since it keeps
the router off the nets that need nothing. This ECO, which also holds the
hold and slew repair, is not part of the flow until its router converges.

The ECO stage of the flow: threshold voltage swaps
--------------------------------------------------

The ECO stage (``flow/eco_vt.tcl``, ``make flow-eco``) now repairs setup by
threshold voltage swaps alone. ASAP7's LVT and SLVT cells of one function
and drive have the same outline and pins, so a swap changes no wire, and
the parasitics extracted before it stay valid after it. The stage reads
the extraction of the repair process above (``BERNAU_ECO_SPEF``; the same
database), checks after the repair that no cell was added or removed, and
that each cell keeps its outline, place, orientation and the net of every
pin, and reads the parasitics again before its report.

Three tries:

* ``repair_timing -sequence vt_swap`` alone stopped with a segmentation
  fault before its first line of progress. Wrapped in ``global_route -start_incremental``
  and ``-end_incremental`` (from which the resizer estimates the nets of
  the cells that it changes), it ran, but also swapped commutative pins
  (19 by its 1,121st move), which would leave the wires on the old pins; it
  was stopped, and ``-skip_pin_swap`` and the connection check were
  added.
* A try beside it that let the resizer size cells up with
  ``-match_cell_footprint`` (1,834 swaps and 216 cells sized up) was
  refused by the stage's own check::

      [ERROR FLW-0942] ECO: _158446_ changed outline or place (OR3x1_ASAP7_75t_L to OR3x2_ASAP7_75t_SL)

  so the kit's footprints do not keep a cell's outline, and sizing needs
  the router.
* With ``-skip_pin_swap`` (1,386 s for the whole process, 10 threads) the resizer
  still sized 63 cells up among its 1,570 changes (``Resized 1570
  instances: 63 up, 0 up match, 0 down, 1507 VT``), which the check
  refused (``_162456_`` from INVx1 to INVx2). The stage now puts each such
  cell back in its old size, in SLVT where the kit has that outline: 58
  cells, 1,490 swaps in all. That run wrote its database, but its report
  after the repair stopped without a message once the SPEF was read again
  over the resizer's estimates, and the final stage found 3,461 signal
  nets without wires in it (none in ``5_3_fillcell.odb``): the
  incremental global routing that the resizer needs had taken the
  detailed wires off the nets of the cells that it had touched.

So the stage is now two processes (``a9ea3f2``). ``flow/eco_vt.tcl`` repairs
as above and writes only the list of swaps (``5_4_eco_swaps.txt``);
``flow/eco_apply.tcl`` loads the routed database again, applies the swaps
(each must find the old master and keep its outline), counts the signal
nets without wires before and after (it stops if they differ), writes
``5_route.odb`` and reports with the SPEF extracted before the swaps. On
this run the swap list was not written by ``flow/eco_vt.tcl`` itself: it is
the difference of masters between the repair process's database of the try
above and ``5_3_fillcell.odb``, cell by cell (599,626 instances, names
equal in order; 1,490 differ, all LVT to SLVT or back of the same function
and size). ``make flow-eco-apply FLOW_RUN=eco FLOW_CORES=12`` (224 s)::

    ECO: 1490 cells swapped, 0 signal nets without wires before and after
    ECO: database written
    ECO: routed timing after repair
    worst slack max -31.98
    worst slack min -45.54
    tns max -2429.32

    u_bank1.u_data3.u_ram/wd_in[36] (fakeram_256x128) 1605.69 1637.68  -31.98 (VIOLATED)
    u_ace/ace_arvalid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1613.71 1642.51  -28.80 (VIOLATED)
    u_port1.s_rdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1623.13 1649.21  -26.08 (VIOLATED)

Setup went from -153.77 ps (TNS -213.6 ns) to -31.98 ps (TNS -2.43 ns) on
the extracted parasitics, with 1,490 of 219,661 logic cells swapped. The
resizer worked on 289 of 5,794 violating endpoints (``TNS_END_PERCENT`` =
5), and most of the rest share the tracker's bus-select fan-out to the data
macros' write data, which those swaps sped up. Hold (-45.54 ps, on one set
of RC rules for both corners) and the slew misses are untouched: they need
buffers, and so the router.

Final stage
-----------

``make flow-final FLOW_RUN=eco FLOW_CORES=12`` (986 s) wrote ``6_final.odb``
and a GDS of 472 MB. Its extraction found the same wiring as the ECO
stage's (221,507 nets, 2,955,241 resistor segments), and the flow's own
drop analysis (fed over all M9 straps) reads 8.97 mV (1.42%) on VDD and
1.44% on VSS. The database's earlier inputs (synthesis to global routing)
are run r12's, linked into ``build/flow/eco``.

.. figure:: r12e_routed.png
   :width: 100%

   Run r12e after the final stage (``make flow-image FLOW_RUN=eco
   FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_NAME=routed``); the wiring is run
   r12's.

Own checks
----------

Run on run r12e's ``6_final.odb`` beside the sign-off run:

* ``make check-final FLOW_RUN=eco``: PASS; starting utilization 46.22%,
  final 49.79% (the swaps change no area); SLVT 1.60% (3,504 of 219,661
  logic cells, run r12: 2,014) against at most 28%.
* ``make check-x``: PASS; 42 control outputs known and 51 data outputs
  known while valid, for 400 cycles after reset.
* ``make check-scan FLOW_RUN=eco``: PASS; 16 chains (15 of 2,477 or
  2,478 flops and one of 195), a pattern shifted through all 37,357 scan
  flops.

Sign-off run
------------

A first whole run (``signoff run signoff/bernau_ioc.toml -D run=eco --out
build/signoff/r12e --record -j 12``, signoff 1.6d, from 05:21 in the
checkout of ``a9ea3f2``) printed its groups through slack and was stopped
by the end of that session, before its constraint audits ended. The same
command ran again, whole, from 08:27 of the next session, started in
the checkout of ``51b56b4`` (no change to the RTL, the constraints, the
sign-off configuration or the GDS since ``a9ea3f2``; the commits made while
it ran change only the flow's routing stages), beside run r13's detailed
routing, with which it shared memory and swap. It ended after 20,999 s
(5 h 50 min), with every group judged::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 79 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 509 s
    PASS  gatesim      20 of 20 items passed, 511 s
    OPEN  lvs          6 of 7 items passed, 1349 s
    OPEN  drc          3 of 24 items passed, 1712 s
    OPEN  rtl          3 of 6 items passed, 2674 s
    PASS  placement    4 of 4 items passed, 3914 s
    PASS  crossings    4 of 4 items passed, 4522 s
    PASS  parasitics   3 of 3 items passed, 6316 s
    OPEN  electrical   0 of 13 items passed, 6316 s
    PASS  corners      11 of 11 items passed, 6327 s
    OPEN  slack        29 of 36 items passed, 6345 s
    PASS  grid         7 of 7 items passed, 6445 s
    PASS  power        4 of 4 items passed, 12651 s
    PASS  exceptions   3 of 3 items passed, 17941 s
    OPEN  clocks       14 of 16 items passed, 17942 s
    PASS  constrained  19 of 19 items passed, 17942 s
    PASS  sdc          21 of 21 items passed, 17944 s
    PASS  macros       11 of 11 items passed, 18035 s
    PASS  ir           2 of 2 items passed, 18735 s
    OPEN  routing      4 of 40 items passed, 20999 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bernau_ioc (not signed off): 19 passed; open: size, rtl, routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is OPEN: every item that fails stands in signoff/pending. Its
figures are the row of ``runs/signoff.csv`` (written by ``--record``).
This is the first whole run of the block that ends. The slack group after
the ECO::

    fail setup/func/SS: -0.031984 ns (at least 0), u_tracker.bus_high_select[6]$_SDFFE_PP0P_/QN to u_bank1.u_data3.u_ram/wd_in[36]; 344 of 78185 endpoints miss, by 2.835 ns in all
    fail hold/func/SS: -0.034525 ns (at least 0), scan_in[7] to u_tracker.g_entry[4].u_buffer.data[401]$_DFF_P_/SI; 9 of 78181 endpoints miss, by 0.08131 ns in all
    fail hold/func/TT: -0.038639 ns (at least 0), scan_in[7] to u_tracker.g_entry[4].u_buffer.data[401]$_DFF_P_/SI; 66 of 78181 endpoints miss, by 0.5049 ns in all
    fail hold/func/FF: -0.037549 ns (at least 0), scan_in[7] to u_tracker.g_entry[4].u_buffer.data[401]$_DFF_P_/SI; 271 of 78181 endpoints miss, by 2.147 ns in all

(``shift`` has the same hold items, and its setup is met.) Sign-off's setup
equals the ECO stage's own figure (-31.98 ps), and against run r12's GDS
the missing endpoints fell from 5,799 to 344 and their sum from 213.7 to
2.8 ns. The worst path is still the tracker's bus select into the data
macros' write data. Hold at FF moved from -39.1 to -37.5 ps (271 endpoints,
run r12: 272); the swaps target setup only.

The other open groups:

* drc: 21 of 24 judged rules fail as on run r12 (the same wires), among
  them M6.S.1 3,165, M6.AUX.3 1,478, M4.S.2 571, M4.S.1 486, M4.AUX.3 254,
  M5.S.2 86 markers; the deck ran on 245 of 1,225 windows.
* lvs: 1,747 shorts, as on run r12.
* routing: 4 of 40 items pass; the detailed router's violations read back
  from the routed database, as on run r12 (M2 end-of-line keep-outs 13,422,
  M4 2,999, M3 2,413; V3 cut spacing 571 and more).
* electrical, both modes: 1,723 pins over the 0.32 ns slew limit at SS
  (run r12: 1,775), 939 at TT, 780 at FF; worst
  ``u_bank0.output_data[117]$_DFF_P_/D`` at 0.6705 ns; two pins over the
  capacitance limit, worst ``_177768_/Y`` at 27.62 fF (FF) against 23.04.
* clocks, both modes: 19 of 37,357 register clock pins over the 60 ps
  clock slew limit at TT (184.61 ps at
  ``u_tracker.g_wb_data[0].u_data.low[11]$_DFF_P_/CLK``), as on run r12;
  the port registers pass.
* rtl: as on run r12 (output ``ace_wack``, 12,113 of 36,834 registers,
  2,228 of 3,376 macro inputs).
* size: 173,540 cells against 150,000, as on run r12.
* goals: miss throughput per entry, 0.2725 against 0.275, as listed.

sdc, constrained, exceptions, macros, ir, power, crossings and placement
pass on this GDS as on run r12's.

The clock tree of run r12, measured again
-----------------------------------------

Run r12's record reads the tracker's gated registers as clocked about 200
ps after the ungated ones. Two probes of this session do not bear that
out:

* The tree built again on run r12's placed database (its own scripts, with
  ``set_wire_rc -clock -layer M5``), before any repair, arrivals at SS by
  clock branch (the clock gate above the register, or the ungated tree)::

      CTSX clk: 37162 registers, mean 531.6 min 425.5 max 606.4 ps
      ungated tree (13,398)                     mean 535.0 min 513.0 max 606.4
      u_tracker.g_entry[5].u_buffer.u_gate     (576) mean 584.0 min 575.2 max 599.2
      u_tracker.g_wb_data[0].u_data.u_gate_low (256) mean 498.0 min 425.5 max 569.0
      u_tracker.g_wb_data[1].u_data.u_gate_low (256) mean 502.3 min 465.6 max 525.9

  The gated branches' means lie between 498 and 586 ps around the clock's
  mean of 531.6 ps; what is wide is the spread inside some gated branches
  (144 ps under ``g_wb_data[0]``'s low gate) and across the whole tree (181
  ps). ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and gave
  the same tree.
* Run r12's ``4_cts.odb`` at FF with placement parasitics and the M5 clock
  wires, with one corner loaded and with both (they agree): the path of
  run r12's record launches at 315.4 ps (``u_port1.s_rdata[84]``) and
  captures at 393.2 ps (``u_tracker.g_wb_data[1].u_data.low[27]``, behind
  its gate's output at 243.5 ps), 78 ps apart, with -3.8 ps of hold after
  the tree's repair. Run r12's probe (372.9 and 570.1 ps) did not set the
  M5 clock wires, and so read the platform's clock resistance.

So hold after the tree comes from the spread of the whole tree rather than
from late gated branches; the 19,188 hold buffers follow it.
