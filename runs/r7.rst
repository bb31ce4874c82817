===============================================
Run r7: placement with the routability loop
===============================================

Run r7 places the synthesized netlist and floorplan of run r6 (RTL
``9d29e86``, copied from that run) again, with ``GPL_ROUTABILITY_DRIVEN=1``
and the layer settings of commit ``ac371f9``, 6 threads, to find out whether
the overflow over the macro row of runs f1 and r6 comes from the placement.

.. image:: r7_placed.png
   :width: 600

From the logs and the placed report, SS with ideal clocks and placement
parasitics::

    [INFO GPL-0057] Target density at minimum routing congestion: 0.5180
    [INFO GPL-1012] Total routability artificial inflation: 3721.14 (+12.00%)
    cells 195707 (flops 37357, buffers 22147), SLVT 0.1%
    cell area 29630 um2, macros 24344 um2, core 114970 um2, utilization 46.9%

Global placement took 31 minutes (against 20 in run r6) and ended at an
overflow of 0.0985. The logic in the middle of the band is spread thinner
than in run r6, and less of it stays in the gaps of the macro row.

Route probe
-----------

``make flow-route-probe`` routes the placed design globally with the layer
settings of ``flow/global_route.tcl``, without the clock nets, which have no
tree yet. For run r7, after five rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2164794        842513           38.92%             2 /  0 / 11
    M3             2192688       1129481           51.51%             0 /  2 /  9
    M4             2433699        928869           38.17%             2 /  0 / 71
    M5             2110823        819176           38.81%             0 /  1 /  4
    M6             2677539        899738           33.60%             2 /  0 / 217
    M7             1860383        270210           14.52%             0 /  1 /  3
    Total         13439926       4889987           36.38%             6 /  4 / 315
    [INFO GRT-0018] Total wirelength: 3278027 um

The same probe of run r6's placement stopped in its fourth round on the
router's limit of edge usage (``GRT-0229``). The routability loop is
therefore the flow's setting from commit ``71f3221`` on.

Timing
------

Placed timing is worse than run r6's: -243.1 ps with 203 violating
endpoints (TNS -5.78 ns) before repair. The worst paths start at the bank's
``init_active`` register, which selects the operation of the select stage
first and so reaches the set multiplexer and the in-flight compare through
28 cells (-243 ps to ``u_bankB.in_flight``, -123 ps to the PLRU read
register); the next group, from the bank's response register to the ports'
R registers, is -49 ps. ``init_active`` is high only for the 64 cycles of tag
invalidation after a core reset, when no other operation can be selected, so
this path can be taken out of the chain in the RTL without a change of
function. Commit ``ff014bb`` does that (bench, coverage and mutants unchanged);
it has not been placed yet.

Clock tree
----------

The clock tree stage ran with the settings of commit ``71f3221`` (8 threads,
98 minutes)::

    Clock tree: mean arrival at SS, clk 489.6 ps, clk_reg 84.2 ps
    Clock tree: 17 delay buffers on clk_reg, mean arrival at SS now clk 489.6 ps, clk_reg 497.7 ps, at FF clk 326.1 ps, clk_reg 293.5 ps
    worst slack max -298.39
    worst slack min -182.25
    [INFO RSZ-0046] Found 22965 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5218 hold buffers.
    Took 4621 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 5 -skip_last_gasp -verbose
    worst slack max -85.95
    worst slack min -162.23
    tns max -1198.05

Setup after repair is -86.0 ps, on the ``init_active`` path to
``u_bank3.in_flight``, which repair could not shorten, and hold stopped at
-162.2 ps on scan inputs of the register block's counters. Both are worse
than in run r6; the first is the RTL path above, the second the chain order
(flops on differently gated branches next to each other in a chain).

Global routing
--------------

Global routing ran with the layer settings sourced again before it (commit
``ddb72c9``, 12 threads), so that M5 to M7 kept 88 % of their tracks. It
still overflowed, but less than run r6 and falling from round to round:

.. list-table::
   :header-rows: 1

   * - round
     - gcells overflowed, run r6
     - total overflow, run r6
     - gcells overflowed, run r7
     - total overflow, run r7
   * - 5
     - 12,371
     - 32,901
     - 6,556
     - 12,404
   * - 10
     - 10,872
     - 21,842
     - 3,412
     - 5,655

The overflow of run r7 sits over banks 1 and 2 only, between y = 120 and
210 um: around their tag macros (126.7 to 154.7 um), which block M1 to M4
where the bank's lookup logic and the buses from the middle of the band to
banks 0 and 3 meet, and over the lower part of their data macros. The route
probe without the clock nets and hold buffers had 315 overflows, so the
clock tree's nets and the 23,000 hold buffers on scan inputs add most of the
rest.

After 15 rounds the router took the double-spacing rule off one clock net of
an entry buffer and started 15 rounds again; after 5 and 10 of those the
overflow was 626 gcells (701 in total) and 105 gcells (126). It then took the
rule off a second such net and started again, and stayed at 52 gcells (53)
after 5 rounds and 59 (63) after 10, so more rounds do not clear it. The run
was still in global routing when this record was written, so its repair at
global routing, detailed routing and the later stages have not run. The
remaining overflow asks for a placement change around the tag macros of
banks 1 and 2, and for fewer hold buffers there (scan chains stitched by
clock branch).
