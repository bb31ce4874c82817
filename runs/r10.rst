=============================================
Run r10: one-cut grid via stacks, full pass
=============================================

Run r10 takes the frozen RTL (``2be0834``) through every stage again, from
synthesis, with the flow of commit ``c8e7b44``. It changes three things
against run r9:

* ``flow/pdn.tcl``: the via stacks from the M2 rails up to the M9 straps are
  one cut wide (``add_pdn_connect -layers {M2 M9} -cut_pitch {0.114 0.114}
  -max_columns 1``). On run r9 the stacks were seven cuts wide, and 9,377 of
  the 10,000 shorts that the router's report lists join a signal to VDD or
  VSS on their M3 pads (record r9, "Cause of the violations").
* ``flow/config.mk``: global routing assigns layers by resistance
  (``-resistance_aware``), since on run r9's global routing estimate buffers
  driving long wires on M2 and M3 took 250 to 380 ps a stage.
* ``flow/global_route_stage.tcl``: the clocks are propagated before pin
  access and global routing, so that the router's timing-driven choices see
  the built tree.

Judging the grid change before the run
======================================

These figures were taken on run r9's databases with scripts outside the
repository, before run r10 started. Their logs were on the machine that held
run r9's build, which has since been replaced.

Geometry
--------

On the floorplan database with the new grid, under the VDD strap at x = 8.24
to 9.04 um that held the first short of record r9, there is one stack,
centred at x = 8.64 um. Its M3 pad (the VIA34 box from x = 8.620 to 8.660 um)
is 0.040 um wide, against 0.724 um for the seven-cut stack.

IR drop
-------

The flow's own analysis (``analyze_power_grid``, with its default power
estimate of 0.191 W and the grid fed over its M9 straps, not sign-off's) on
run r9's ``3_place.odb`` with each grid:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst drop
     - VDD average drop
   * - seven-cut stacks (run r9)
     - 5.78 mV, 0.92%
     - 0.112 mV
   * - one-cut stacks (run r10)
     - 5.78 mV, 0.92%
     - 0.378 mV

The worst drop, which the limit of 3% judges, is the same; the average
rises, since each rail now reaches its strap through one cut a crossing.
VSS was not analysed.

Global routing on r9's clock tree
---------------------------------

Run r9's ``4_cts.odb`` had its grid taken off and built again with the new
``flow/pdn.tcl`` and ``flow/pdn_m8.tcl`` (38 PDN-0195 warnings, as on run
r9), and was then routed globally by ``make flow-grt`` with the settings of
``c8e7b44`` on 8 threads. This is a judgement run outside make's path: its
placement and tree are run r9's. Pin access took 27 minutes. The router's
resources after its derating, and the congested gcells that its rounds
reported:

.. list-table::
   :header-rows: 1

   * - figure
     - run r9
     - r9's tree with the new grid
   * - M3 resource
     - 2,191,254
     - 3,253,039
   * - M5 resource
     - 2,110,449
     - 2,963,319
   * - M7 resource
     - 1,860,724
     - 2,587,324
   * - congested gcells, round 5
     - 1,220
     - 143
   * - congested gcells, round 10
     - 123
     - 24

The remaining congestion sat around bank 2's tag macros (x from about 293
to 305 um). The run was at about round 13 of 15 when the machine was
replaced, so its final overflow and timing were not read.

The full pass
=============

Run r10 started from synthesis on a clean clone of ``c8e7b44`` at 07:22
(``make flow-synth``, then ``flow-place``, ``flow-cts``, ``flow-grt``,
``flow-route``, ``flow-eco`` and ``flow-final``), on 12 threads up to global
routing and 14 for detailed routing and the ECO stage.
