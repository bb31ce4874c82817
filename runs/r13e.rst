=====================================================================
Run r13e: routing the sizing and buffering ECO on a routed database
=====================================================================

Run r13e takes run r13's routed database (``5_3_fillcell.odb`` and
``5_route.sdc``, read only, through links in ``build/flow/ecoprobe*``) and
finds out why the ECO stage that sizes and buffers (``make
flow-eco-rerouted``) could not route. Every probe ran on six threads or
fewer, beside other heavy runs on the machine (15 cores, 47 GB, load 14 to
23). No probe ran the whole repair. The repair stage was started once on the
whole block and stopped unfinished (see "What remains").

Cause
-----

In a process that reads a routed database, the detailed router has no record
of which nets are already routed. Its round 0 rips up every regular net in
every window of the block and draws it again. The database also keeps global
routing's guides for every net, so track assignment first lays a new wire
along every guide, over the wires that are still there. That is what run
r12e saw (2,502,903 violations 20% into round 0, at 42 GB). The ECO stage's
setting ``BERNAU_ECO_ROUTE_ITERATIONS = 0`` then left the router with that
round alone and no repair round after it.

The four suspects were tested on run r13 with 20 buffers inserted ahead of
flip-flop D pins (20 cells, 40 nets, 20 wires taken off):

.. list-table::
   :header-rows: 1

   * - suspect
     - test
     - finding
   * - guides or wires lost when the database is written and read
     - wired and guided nets counted before writing and after reading
       again
     - none lost: 220,515 nets keep their wires and every net keeps its
       guides. ``global_route -end_incremental`` also takes the wires off
       every net of a swapped cell (see below)
   * - fillers left in place
     - ``remove_fillers`` before the edits. The router reads 234,414
       components (364,211 fillers out)
     - not the cause. The stage already removes them and places them
       again after routing
   * - router run without the incremental guides
     - router in the same process as the edits, guides on all nets (the
       stock ECO sequence)
     - track assignment over every net, round 0 above 22 GB at its start:
       the cause
   * - router told to start from round 0 on all nets
     - guides only on the 40 changed nets, round 0 started alone in the
       router's incremental ripup mode (``-single_step_dr``, ``drt::step_dr
       ... 3 true``)
     - round 0 still visits every window: 10% after 11 min 37 s at
       15.9 GB, 20.9 GB peak, stopped. The cause

The stock sequence in one process (read, ``remove_fillers``, ``global_route
-start_incremental``, 20 buffers, ``detailed_placement``, wires off,
``global_route -end_incremental``, ``detailed_route``), from its log::

    [INFO DRT-0157] Number of guides:     2682267
    [INFO DRT-0184] Done with 1187365 vertical wires in 17 frboxes and 895218 horizontal wires in 9 frboxes.
    [INFO DRT-0267] cpu time = 00:00:08, elapsed time = 00:00:08, memory = 10023.75 (MB), peak = 10114.55 (MB)
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.

The process grew from 10.0 GB to 23.9 GB in the next 80 seconds and was
stopped. With the guides taken off the routed nets (the stage's earlier
step), track assignment shrinks to the changed nets, but round 0 does not::

    [INFO DRT-0157] Number of guides:     353
    [INFO DRT-0184] Done with 142 vertical wires in 17 frboxes and 126 horizontal wires in 9 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:11:37, memory = 15888.21 (MB).

Pin access alone took 14 min 40 s on six threads in these runs, because
the router computes it for all 813,041 pins.

Fix
---

``flow/eco_route.tcl`` now holds every net that kept its wires as a special
net before it starts the router. Each held net's wires are copied as
special wires, its own wire is set aside (``dbWire detach``) and its guides
are cleared. The router reads special nets as fixed shapes. It computes pin
access only for the pins of the nets left to route, and its rounds draw only
those nets::

    ECO: 220515 routed nets held as special nets, 40 nets to route
    Number of snets:          220517
    Number of nets:           265
    [INFO DRT-0267] cpu time = 00:04:43, elapsed time = 00:01:14, memory = 6383.99 (MB), peak = 6676.66 (MB)

After the router, each held net gets back its own wire (``dbWire attach``)
and becomes a signal net again. Two traps came up on the way:

* With the access points that the routed database keeps, the router
  stopped after its last round while writing its own::

      [INFO DRT-0198] Complete detail routing.
      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

  The stage now deletes the block's 25,627 access points before the router
  runs, as a database read from DEF would have none.
* The router takes the wires off every special net when it writes its
  result (``ECO: 220515 held nets released, 220515 of them without
  wires``). Hence the set-aside wires.

``flow/eco_repair.tcl`` now changes fewer nets:

* A cell counts as changed only if its outline, pin shapes, place or
  orientation changed. A threshold voltage swap (LVT and SLVT share them) no
  longer takes the wires off its nets.
* ``global_route -end_incremental`` takes the wires off every net of a
  cell that the resizer touched, swaps included (seen on run r13 with one
  swap: both nets lost their wires). The wires of the swapped cells' nets
  are set aside before it and put back after it.
* Cells that kept their outline and place are locked during
  ``detailed_placement``, so only new and resized cells move. If the
  legalizer finds no room, it runs again with every cell free.
* A net whose terminals changed loses its wires, even when none of its
  cells changed.

Measured run
------------

The repair side's code (lock, changed cells and nets, wires of swapped
cells) was run with fixed edits in place of ``repair_timing``: 10 threshold
voltage swaps, 10 cells sized up (eight INVx1 to INVx2, a NOR2x1 and a
NAND2x1 to x2) and 10 BUFx2 buffers ahead of flip-flop D pins. That database
was routed with this record's ``flow/eco_route.tcl`` by ``make
flow-eco-route FLOW_RUN=ecoprobe_g FLOW_CORES=6
FLOW_ARGS="BERNAU_ECO_ROUTE_ITERATIONS=10"``, from 19:21. An earlier run
of the same routing step (``ecoprobe_e``) gave the same counts round by
round::

    ECO: 218915 cells locked during legalization
    ECO: 20 cells new or changed, 42 nets to route again
    ECO: wires of 23 nets on swapped cells kept
    ECO: 220503 routed nets held as special nets, 42 nets to route
    ECO: 220503 held nets released with their wires
    ECO: detailed routing left 5 violations

The legalizer moved the 20 new and resized cells only (4.5 um in all, 0.8
um at most).

.. list-table::
   :header-rows: 1

   * - figure
     - run r12e, old stage
     - 20 buffers, held nets
     - 30 edits, held nets
   * - nets routed
     - 16,103 changed (the router took all)
     - 40
     - 42
   * - threads
     - 12
     - 4
     - 6
   * - pin access
     - 5 min 52 s
     - 1 min 14 s
     - 3 min 34 s
   * - violations, round 0 on
     - 2,502,903 at 20% of round 0, stopped
     - 30, 12, 8, 3, 3, 3, 3
     - 51, 8, 6, 6, 5, 5, 5, 5
   * - router time
     - stopped after 17 min
     - 7 min 54 s
     - 7 min 38 s
   * - router memory
     - 42.0 GB
     - 15.4 GB peak
     - 15.5 GB peak
   * - process peak
     - not recorded
     - 16.1 GB (stopped after routing)
     - 19.9 GB (router data kept during the extraction)
   * - setup WNS / TNS before
     - -153.8 ps / -213.6 ns
     - -176.22 ps / -179.82 ns
     - -176.22 ps / -179.82 ns
   * - setup WNS / TNS after
     - not reached
     - not reported
     - -176.22 ps / -179.86 ns
   * - hold WNS before / after
     - -45.5 ps / not reached
     - -41.90 ps / not reported
     - -41.90 ps / -41.90 ps

Timing is from the stage's own extraction, the worst of both corners on one
set of rules. The edits were not chosen for timing, so WNS does not move and
TNS grows by 33 ps. The stage took 1,283 s in all (``times.txt``),
including fill, extraction and report, and ended without error. No signal
net with two or more terminals was left without wires (the stage stops if
one is).

What remains
------------

* Every probe left a few violations (3 and 5), each between a routed net
  and a held net on M2, for example::

      violation type: Short
          srcs: net:_027363_ net:p_rsp_data\[482\]
          bbox = (403.6270, 20.0520) - (403.7450, 20.0700) on Layer M2

  A held net cannot yield, so a new or resized cell whose pin lies under
  another net's M2 wire cannot be reached cleanly. One try also took the
  wires off every net with an M1 or M2 shape in the 1 um bins of any cell on
  a net to route. On the 30 edits that added 2,328 nets to the 42. Pin access
  then took 18 min 26 s (four threads), track assignment laid 29,550 and
  23,234 wires, and the process passed 22 GB at the start of round 0 and was
  stopped. That step was taken out again. A narrower rule is still open:
  free only the nets whose wires cross the pins of new and resized cells,
  with the list of those cells written by ``flow/eco_repair.tcl``. Sign-off
  counts whatever stays.
* At the end of the run with 30 edits, ``write_sdc`` stopped the process
  after ``5_route.odb`` had been written (``Error: eco_route.tcl, 145
  Ambiguous command name "h"``). The cause is not found. In a fresh process
  on the same database, ``write_sdc`` worked after extraction, after
  ``read_spef`` and after the report. Routing does not change the
  constraints, so the stage now copies ``5_4_eco_repaired.sdc`` to
  ``5_route.sdc``.
* The repair itself was not measured on the whole block. ``make
  flow-eco-repair FLOW_RUN=ecoprobe FLOW_CORES=2`` extracted run r13
  (setup -176.22 ps, hold -41.90 ps, TNS -179.82 ns), repaired slew (340
  buffers in 460 nets, 51 cells resized) and was stopped after 55 minutes in
  setup repair. By then it had made 716 moves, and its estimate stood at
  -38.27 ps on ``u_bank0.u_data0.u_ram/wd_in[89]``. Run r12e's setup repair
  took over 100,000 moves. The router's cost no longer follows the block's
  size. It follows the number of nets to route, because pin access and the
  rounds deal only with their cells, plus about 12 GB that every window
  holds of the held nets' shapes.
* The router's data stays in the process through the extraction, so the
  process peaked at 19.9 GB against the router's 15.5 GB. A report in a
  process of its own would leave more room.
* ``BERNAU_ECO_ROUTE_ITERATIONS = 0`` in ``flow/config.mk`` gives round 0
  alone. These runs set it to 10 on the command line. The router stopped by
  itself after 7 and 8 rounds.
* The DRT-1231 retry was not triggered by these runs, so it is unchecked.
* Sign-off was not run on any of these databases.
