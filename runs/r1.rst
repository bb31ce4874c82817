===========================================
Run r1: first synthesis and placement
===========================================

Run r1 took the first complete RTL (commit ``a5c7c95``, ``TRACKER_ENTRIES``
= 16) through synthesis, the floorplan, placement and the flow's setup and
hold repair at placement, with scan flops, clock gates, both corners'
libraries, 5% derates and 35 ps of setup uncertainty.

Synthesis mapped the block to 266,328 cells, of which 40,124 flops and 27,700
``BUFx2``, on 36,870 um2 of cells with every flop counted as a scan flop. The
floorplan script sized the core from that area at 47%, which gave
510.408 x 257.040 um. Synthesis alone took 2,242 s, mostly in ABC.

From the flow's logs::

    Outline: core 510.408 x 257.040 um (952 rows), utilization 46.66%
    placeopt__timing__setup__ws: -149.934
        final |  8 | 1404 | 51 | 6 | 145 | +0.0% | -77.880 | -116370.4 | -33587.5 | 1853 | u_port3.fill_address\[39\]$_DFFE_PP_/D

Setup repair took the worst slack from -149.9 ps to -77.9 ps and left 1,853
failing endpoints. Hold at the FF corner was then met. The worst endpoint is
the write-fill address of port 3, reached from the ``noc3_wvalid`` pin
through a chain of OR gates (a serial search for a free W buffer), so the
NoC input budget of 530 ps leaves too little time for it.

Two decisions followed. The cell count, 5.3 times the planned 50,000, set
``TRACKER_ENTRIES`` to 12, the accepted size nearest the plan, and started a
size reduction of the tracker's wide selections (one-hot AND-OR in place of
indexed arrays, which Yosys builds as shifters) and of the port queues. The
W-fill path went to the port's RTL as a path to register at the pin.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
   * - cells after synthesis
     - 266,328
   * - flops
     - 40,124
   * - core
     - 510.408 x 257.040 um
   * - setup WNS, SS, after repair
     - -77.9 ps
   * - setup TNS, after repair
     - -33.6 ns
   * - hold, FF, after repair
     - met

Not checked in this run: clock tree, routing and everything after it.
