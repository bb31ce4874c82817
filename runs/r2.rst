==================================================
Run r2: 12 entries, reduced tracker and ports
==================================================

Run r2 took the RTL of commit ``858531a`` (``TRACKER_ENTRIES`` = 12, the
tracker's wide selections written as AND-OR, the port queues sized to the
tracker) through synthesis, the floorplan and placement, without the repair
step after placement. The picture is ``r2_placed.png``: the macro row along
the north edge, the two mirrored pairs of each bank with their tag macros
under the inner pair, and the placement density of the logic band.

.. image:: r2_placed.png
   :width: 600

From the flow's logs and the placed report (``make flow-report``)::

    Outline: core 466.452 x 233.280 um (864 rows), utilization 46.99%
    cells 226172 (flops 34122, buffers 65221), SLVT 0.5%
    cell area 32373 um2, macros 24344 um2, core 108814 um2, utilization 52.1%
    tns max -5643680.00
    worst slack max -1155.02
    worst slack min -11.47

Synthesis gave 176,904 cells, 34 % fewer than r1, and the core shrank to
466.452 x 233.280 um. Placement made timing far worse, with -1,155 ps. The
worst paths all start at pins:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cause
   * - ``ace_rid[1]``
     - ``u_tracker.g_entry[12].u_buffer.data[159]``
     - -1,155
     - ACE R beats bypass the input queue when it is empty, so the pins
       drive the entry buffers' write selection directly
   * - ``noc3_rready``
     - ``u_port3.slot_free[3]``
     - -456
     - RREADY reaches the slot credit and the request logic
   * - ``noc3_wvalid``
     - ``u_port3.fill_address[39]``
     - -420
     - the W fill search starts at the pin, as in r1
   * - ``u_bank3.t_set[2]``
     - ``u_bank3.bypass_word[19]``
     - -486
     - the bypass word is taken from this cycle's compare

Failing endpoints by unit: tracker 8,186, ports 500 to 575 each, banks 380
to 417 each, ACE master 577, crossbars and registers none. The global
placer's routability estimate reported 11.4% of tiles overflowed (total
overflow 2,885), which a routed run must check.

The fix is in the RTL: capture every ACE input in a register at the pins,
let NoC RREADY and WVALID drive only registers beside their pins, and take the
bank's bypass word from a register. Run r1 met the hold repair and reached
-77.9 ps with the older RTL, which had none of the first, second and fourth
paths.

Not checked in this run: repair after placement, clock tree, routing.
