===================================================
Run r6: the full pass, placed within the timing aim
===================================================

Run r6 is ``make signoff`` in a clean clone of commit ``9d29e86`` (RTL with
the bank, port, tracker and ACE path changes of commits ``785b8e1`` to
``8d5a8b0``, the port declarations and the ``ace_cdlast`` reset of
``ced04c8``; ``TRACKER_ENTRIES`` = 12), run with 8 threads. The clone was
pulled to ``81847a3`` during placement, which changed only the repair
settings after the clock tree and documents. An earlier start of the same RTL
without the last two fixes (run r5) was stopped during synthesis and decided
nothing.

.. image:: r6_placed.png
   :width: 600

From the flow's logs and the placed report (``scripts/placed_report.tcl`` on
``3_place.odb``, SS with ideal clocks and placement parasitics, hold at FF)::

    190581 cells (synthesis)
    Outline: 28841 um2 of cells (37357 flops as scan flops), 24344 um2 of macros, core 113161 um2 at 47%
    Outline: core 479.520 x 239.760 um (888 rows), utilization 46.26%
    cells 193268 (flops 37357, buffers 19708), SLVT 0.1%
    cell area 29346 um2, macros 24344 um2, core 114970 um2, utilization 46.7%
    tns max -133.52
    worst slack max -52.94
    worst slack min -11.47

Synthesis took 13 minutes, the floorplan 4 and placement 28. The global
placer ended at an overflow of 0.0986. Placed timing, before any repair after
placement, is -52.9 ps with six violating endpoints, within the aim of about
-60 ps, against -175 ps and 7,919 endpoints in run r4:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells
   * - ``u_bank3.u_tag1.u_ram/rdata_out[27]``
     - ``u_bank3.in_flight[3]``
     - -52.9
     - 23
   * - ``u_bank2.init_active``
     - ``u_bank2.in_flight[0..3]``
     - -33.4 to -2.8
     - 24 to 26
   * - ``u_tracker.entry_port[5][0]``
     - ``u_port2.s_rdata[1]``
     - -1.1
     - 19

The worst path is the bank's tag stage: the tag macro's read data through
the compare and way select into the registered in-flight ways of the next
lookup. Every group of run r4 is gone.

Clock tree
----------

The clone was pulled to ``ac371f9`` before global routing, which changed the
global routing settings and documents only. From the clock tree stage's log
(59 minutes)::

    Clock tree: 752 ungated leaf nets
    Clock tree: mean arrival at SS, clk 481.8 ps, clk_reg 83.3 ps
    Clock tree: 16 delay buffers on clk_reg, mean arrival at SS now clk 481.8 ps, clk_reg 472.4 ps, at FF clk 318.7 ps, clk_reg 278.5 ps
    worst slack max -176.12
    worst slack min -135.02
    [INFO RSZ-0032] Inserted 26872 hold buffers.
    Took 2527 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 5 -skip_last_gasp -verbose
    worst slack max -6.33
    worst slack min -113.68
    tns max -188.76

With the built tree, setup is -6.3 ps at SS after repair (TNS -0.19 ns).
Hold is not met: the repair stopped at -113.7 ps with 26,872 hold buffers,
and the endpoints left are scan inputs where a flop on a gated branch
follows one on the ungated tree, and the crossings of the register
interface. The chains are stitched by place alone, so consecutive flops can
sit on branches whose arrival differs by over 100 ps at FF.

Global routing
--------------

Global routing overflowed over the macro row, as in run f1: 12,371 gcells
(total overflow 32,901) after five rounds and 10,872 (21,842) after ten, the
horizontal ones over banks 1 and 2. After fifteen rounds the router relaxed
the clock nets' spacing rule and started again, and the run was stopped
there by hand. The new layer settings of ``ac371f9`` did not reach this run:
ORFS sources ``FASTROUTE_TCL`` at the floorplan only, and the database keeps
what it set then, so commit ``ddb72c9`` sources the settings again before
global routing. The route probe of this placement, with the new settings and
without the clock nets, stopped on the router's own limit (``GRT-0229``, an
edge usage of 65,535 at one gcell) in its fourth round, three times.

Run r7 places the same netlist with the routability loop.

Not reached: detailed routing, the ECO stage, GDS and the sign-off run
(``make signoff`` stopped in global routing). ``signoff run --only
size,structure,crossings,placement,macros,grid`` on this run's clock tree
database: placement, macros and grid pass; size fails (173,390 logic cells
against 150,000); structure and crossings failed on ports and resets that
were not yet listed and pass with the entries of commit ``008f9a3``.
