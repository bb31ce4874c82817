==========================================================
Run r14: split clock gates and a wider spread, to the tree
==========================================================

Run r14 takes the frozen RTL of ``2be0834`` (run r13's synthesis, the same
synthesis key) with the flow of ``e98eb4e`` through the floorplan, placement
and clock tree, on 8 threads, and judges four changes before detailed
routing: clock gates split by placement, delay cells at the scan inputs, the
grid's stacks taken out at the data macros' pin edges, and a placement
density of 0.44 instead of 0.50. It does not go on to detailed routing: the
RTL was reopened in the same session (``9403288``), and run r15 takes the
kept changes from synthesis.

Times: floorplan 481 s, placement 1,494 s, clock tree 3,078 s (repair 2,169
s of it), global routing stopped after 4,529 s (see below).

Clock gates
-----------

Each of the 173 clock gates drove one branch of 17 to 576 registers, and
the registers of one gate follow their data along the buses: the low gate
of the first write-back line drove 256 registers over 156 um, and the tree
under it left 19 clock pins at 184.6 ps of slew in sign-off (runs r12 and
r12e). ``flow/clock_tree.tcl`` now groups each gate's registers by place
(k-means, about 64 registers a group) and gives every further group a copy
of the gate, with the same clock, enable and test enable, at the group's
centre. A probe on run r13's placement, with only the tree built and
measured with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - register clock arrival, 1st to 99th percentile
     - worst register clock slew
     - pins over 60 ps
   * - stock (run r13's placement)
     - 454.4 to 556.7 ps (102 ps)
     - 102.3 ps
     - 24
   * - gates split
     - 471.8 to 545.7 ps (74 ps)
     - 65.2 ps
     - 32

``-balance_levels`` gave the same tree to the picosecond and is not used.
Sign-off's equiv group passes on the probe's database except for the 32
macro clock pins that the probe leaves off their nets (the flow hangs them
on the register tree after the tree is built). The flow's lines on run r14::

    Clock tree: 173 clock gates, 280 copies added for groups of at most about 64 registers
    Clock tree: mean arrival at SS, clk 495.1 ps, clk_reg 140.6 ps
    worst slack max -498.41
    worst slack min -84.33
    [INFO RSZ-0046] Found 8780 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8672 hold buffers.
    worst slack max -59.10
    worst slack min -14.55
    tns max -8464.20

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - run r13
     - run r14
   * - mean ``clk`` arrival at SS
     - 498.0 ps
     - 495.1 ps
   * - setup skew (report_clock_skew, ``clk``)
     - 373.1 ps
     - 307.1 ps
   * - hold buffers
     - 18,367
     - 8,672
   * - worst hold
     - -32.55 ps
     - -14.55 ps
   * - worst setup, TNS
     - -26.23 ps, -0.66 ns
     - -59.10 ps, -8.46 ns

The worst setup endpoints before repair are the copies' enables (-498 ps):
the enable of an entry buffer now reaches nine gates spread over the
buffer, and the repair buffers it. The rest of the setup loss follows the
density (below).

Density
-------

At 0.50 the placer left 149 of the 669 free 10.8 um bins without cells,
at the west and east ends of the band under the macro row. At 0.44 it left
97, most of them in the macro row's gaps, which are blocked on purpose.
Global routing was not relieved: both runs end without overflow, with 29
(r13) and 30 (r14) congested gcells after ten rounds, and the wire demand
grew by 5% (5,254,260 against 5,011,475 track units). Setup after the tree,
in the same analysis of both databases (the flow's constraints read again,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - CTS database
     - worst setup
     - TNS
     - failing endpoints
   * - run r13, density 0.50
     - -76.5 ps
     - -5.9 ns
     - 361
   * - run r14, density 0.44
     - -130.8 ps
     - -73.5 ns
     - 2,638

A probe that splits the gates on run r13's placement adds only the copies'
enables to the failing endpoints before repair (2,827 against 2,483), so the
loss is the spread's. The density is back at 0.50 (``flow/config.mk``), and
the ends stay empty.

Scan inputs
-----------

``flow/clock_tree_repair.tcl`` adds delay cells behind each scan input
until the fast corner's hold slack from the port reaches 20 ps. On run r14,
with one measured cell and one correction::

    Clock tree: scan_in[9] hold slack at FF -62.0 ps, 7.4 ps after 7 delay cells
    Clock tree: scan_in[10] hold slack at FF -36.5 ps, 9.0 ps after 4 delay cells
    Clock tree: scan_in[15] hold slack at FF -33.5 ps, 9.0 ps after 4 delay cells

Seven ports needed cells and all seven ended above zero but below the 20 ps
margin, so the script now corrects the count in up to three rounds. A test
of the new version on run r13's tree took 5 minutes.

Global routing
--------------

The first pass took 1,971 s and ended without overflow after 15 rounds,
with 1,441 slew and 11 capacitance violations on the estimate before repair
(553 slew on run r13's, at the same margins). The slew repair, which
rerouted each changed net at once, then ran for about 40 minutes and
stopped the stage in the router's incremental mode::

    [ERROR GRT-0183] Net _030328_: heap underflow during 3D maze routing.
    Error: global_route_stage.tcl, 24 GRT-0183

The net is an ordinary scan net of bank 3 with two sinks and no
non-default rule. The stage now repairs outside the incremental mode and
routes the whole block again after the repairs (``flow/global_route_stage.tcl``),
which costs one more global routing pass (about 33 minutes). Run r14's
global routing is being run again with it, as the test of that change.

Grid at the pin edges
---------------------

The floorplan takes out 12,925 stack vias and pads within 1.6 um of the 16
data macros' pin edges; each data macro keeps at least three stack columns
per net. Sign-off read run r13's GDS (``--only lock,size,routing,drc,lvs``,
7,636 s): its routing group finds 20 spacing violations and 2 shorts, all
of them M5 and M6 signals against those stacks at the pin edges of bank 2
(and one of bank 1), the same as the router's 22; LVS finds the 2 shorts,
against 1,747 on run r12. Its DRC deck, on 245 of 1,225 windows, fails
M6.S.1 (16, the same place), M5.W.3 (26, a stack at bank 3's first data
macro's pin edge, also taken out now) and M7.W.2 (589, every macro stack's
0.716 um M7 pad under a full strap, against a maximum of 0.64 um); the
macro grid's stacks are now at most four cuts wide (``a847e9d``), with M7
pads of 0.374 um on run r15's floorplan. None of these has been through
detailed routing yet.
