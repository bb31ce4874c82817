==============================================================
Run r18f: a buffering ECO on run r18e's routed database (trial)
==============================================================

Run r18f tries the ECO that buffers on the extracted timing
(``flow/eco_fix.tcl``, then ``flow/eco_route.tcl``; ``make flow-eco-fixed``)
on run r18e's routed database after the threshold voltage swaps, linked in as
``5_4_eco_swapped.odb``, with ``BERNAU_ECO_SPEF`` set to run r18e's extracted
SPEF (the swaps keep every wire). It first ran on 6 threads beside the whole
sign-off run of run r18e (12 jobs), and was stopped in the router's round 0
to keep that run's memory; it was then routed alone (section "Routing
alone"). It is not part of the flow, and nothing of it is in run r18e's
GDS.

What the misses are
-------------------

A scratch timing session on run r18e's routed database with that SPEF gives
sign-off's counts: 297 pins over the 0.32 ns slew limit at SS and 101 at FF,
setup -33.38 ps, hold -9.03 ps. The SS pins lie on 156 nets that the session
could name (25 pin names with escapes were not looked up there; the ECO
script finds all of them on 174 nets). 129 of the 156 nets are driven by a
buffer, 127 of them by a repeater that the placement's repair inserted
(``place*``, BUFx2 to BUFx10, mostly BUFx3); their routed wire is 105 to 302
um long (median 208 um) against a half perimeter of their pins of 121 um
(median), spread over M2 to M7. The flow's repair at global routing aims 25%
below the slew limit on global routing's estimate, and these nets end above
the limit once extracted.

The ECO's edits
---------------

``flow/eco_fix.tcl`` (311 s) removes the fill, records every cell and net,
and then:

* puts a BUFx4f repeater halfway between each such net's driver and the
  centroid of its late loads, driving those loads: 297 pins on 174 nets,
  174 repeaters, no pin or net left out;
* puts BUFx2 delay cells at each endpoint under 5 ps of hold slack at FF,
  one per 8 ps missing: 76 endpoints, 81 cells. The list is taken after the
  repeaters, whose new nets carry no parasitics yet, so it holds D pins that
  the extracted wires gave at least 5 ps (the worst, -9.03 ps, is still
  ``u_tracker.g_wb_data[3].u_data.low[171]/SI``, 2 cells);
* legalizes with every other cell locked (220,031 locked, 219.1 um of
  displacement in all, 17.9 um at most), takes the wires off the nets of the
  255 new cells (502 nets), and ends global routing for them (no other net
  lost its wires).

The resizer's ``insert_buffer`` stopped the process with a segmentation
fault in ``dbBlock::makeNewInstName`` on a repeater with more than one
load, so the script makes each buffer on the database itself, which the
timer follows.

Routing
-------

``flow/eco_route.tcl`` held the 221,067 nets that kept their wires as special
nets and routed the 502 (the router read 221,069 special nets and 727
nets). Pin access and track assignment took about a minute
(7.7 GB). Round 0::

    Completing 10% with 0 violations.
    elapsed time = 00:00:43, memory = 13912.14 (MB).
    Completing 20% with 504 violations.
    elapsed time = 00:03:25, memory = 22444.44 (MB).
    Completing 30% with 1480 violations.
    elapsed time = 00:03:55, memory = 23202.64 (MB).

The process then stood at 27.5 GB resident with the sign-off run's 12.8 GB
and its timing session's 4.9 GB beside it, 1 GB free and 7 GB of swap in
use, and was stopped. A first attempt, which also kept every held net's
guides in the script, grew the same way (27.1 GB at 10% of round 0) and was
stopped too. With 42 changed nets (run r13e) the router peaked at 15.5 GB
and left 30 violations after round 0; with 502 nets spread over the die its
windows cover most of the block.

Not known
---------

* Whether round 0 and the later rounds converge for 502 nets, and how many
  violations the held nets leave. The stage's new passes (nets named in the
  router's remaining violations taken off, given their guides from the
  stage's input database and routed again, ``BERNAU_ECO_ROUTE_PASSES``) have
  not run.
* The timing after the edits: no extraction of the edited layout was made.
* Memory: the trial ran beside a sign-off run; the machine alone has 47 GB
  and 32 GB of swap, and the block's whole detailed routing (run r18) took
  up to 47.8 GB.

The cause found here points at the flow before the ECO: the placement's
repeaters are spaced for global routing's estimate, and their routed wires
run about 1.7 times the half perimeter. Repeaters spaced closer at placement
or at global routing would remove the slew misses without a routed ECO; that
was not run.

Routing alone
-------------

``make flow-eco-route FLOW_RUN=r18f FLOW_CORES=6`` with nothing large
beside it, on the same edited database:

* Pass 1 (the 502 changed nets, every other net held): round 0 ended at
  6,057 violations and round 2 at 402; the stubborn rounds went from 71 to
  54, with up to 46 GB resident (7 GB of swap) in round 8. About 65
  minutes.
* Pass 2, as first written, gave each net of those 54 violations (96 nets)
  the guides that the stage's input database keeps for it: the router
  stopped on DRT-0218 (guide not connected to the design) for most of
  them, and the process ended without writing a database. The stage now
  writes the database after each pass (``5_4_eco_passN.odb``), can start
  again after a pass (``BERNAU_ECO_ROUTE_RESUME``), and gives each net to
  route again new guides in the global router's form over the gcells of
  its pins' box, grown by one gcell, on M2 to M7, with via guides between
  the layers and an M1 via guide at each pin. The first try of that passed
  no via layer to ``dbGuide::create``, which stopped the process with a
  segmentation fault after pass 1 had been written.
* Pass 2, started again from pass 1's database: the 96 nets routed from
  2,614 violations after round 0 to 1 (a short on M2 between ``net48646``
  and ``_155696_``) in 61 minutes of router, 28.8 GB at most.
* Pass 3 in the same process was stopped by the kernel for lack of memory
  (45.9 GB resident; each pass holds the 221,000 routed nets again). Started
  again from pass 2's database, it routed the two nets of that short with
  no violation left, filled the rows and wrote ``5_route.odb``.

Timing of the routed edits
--------------------------

The stage's extraction of the routed database (``5_4_eco_after.spef``),
and a scratch timing session on it with the flow's SS and FF libraries:

.. list-table::
   :header-rows: 1

   * - extracted
     - run r18e (before the edits)
     - run r18f
   * - setup at SS, endpoints under 0
     - -33.38 ps, 27
     - -355.13 ps, 875 (685 under -30 ps); TNS -83.49 ns
   * - hold at FF, endpoints under 0
     - -9.03 ps, 13
     - +3.73 ps, 0
   * - pins over the 0.32 ns slew limit at SS, at FF
     - 297, 101
     - 74, 53

The delay cells mended hold, and the repeaters removed three quarters of
the slew misses, but the repeaters broke setup. The worst path ends on the
enable of one of the tracker's split clock gates
(``u_tracker.u_staging.u_gate_low.u_icg_split3/ENA``): an INVx4 drove the
enables of the gate's copies, which placement spread apart; the ECO put one
BUFx4f halfway to the centroid of the late loads, and that repeater now
drives 55 fF with 596 ps of slew at the enable (249 ps of cell delay and 199
ps of wire). The next endpoints are entry 1's buffer data registers behind
such enables (-266 ps). A single repeater on a net whose loads lie far
apart moves the slow wire behind a weaker cell; such nets need a tree of
repeaters, or sizing of the driver, and each repeater's own load has to be
checked before it is kept. The edits are not taken into the flow, and no
final stage or sign-off run was made on run r18f.
