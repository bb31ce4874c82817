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

The run goes on through the clock tree, routing, the ECO stage and the
sign-off run; its later stages are recorded below as they finish.
