===========================
BERNAU-IOC floorplan note
===========================

The block is a wide, shallow rectangle. Its 24 macros form one row along the
north edge, the logic fills the band under them, and the NoC and ACE pins
line the south edge in the order of the channel below. The figures here are
those of the floorplan of run r9 (the frozen RTL of commit 2be0834,
``TRACKER_ENTRIES`` = 12), whose outline equals that of runs r6 and r8. The specification derives the outline, the pin fit and the bus plan
(sections Floorplan and Timing budget), and ``make flow-check`` holds the
placed design to them.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - run r9
   * - die
     - 481.680 x 241.920 um (116,528 um2)
   * - core
     - 479.520 x 239.760 um (888 rows of 0.27 um, 114,970 um2), 1.08 um
       inside the die
   * - utilization
     - 46.28 %, with every flop counted at the area of its scan flop

The outline is fixed at RTL freeze (commit 2be0834). The core is
wider than the 398.4 um macro row, because at this cell area a core that narrow would be deeper than half
its width.

Macros
======

The 16 data macros (``fakeram_256x128``) stand flush with the north core
edge, from 156.84 um to 240.84 um. Each bank's four data macros form two
mirrored pairs, R180 on the west and MX on the east, whose pin edges face a
12.04 um logic channel and whose address pins are at the bottom. The two tag
macros (``fakeregfile_64x64``) of a bank stand under its two inner data
macros, from 120.20 um to 148.20 um, ``u_tag0`` in R180 and ``u_tag1`` in MX,
with their pins facing the bank's lookup logic between them. Every macro has
a keep-out of 1.08 um.

.. list-table:: Lower left x of each macro in um (run r9)
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - bank
     - ``u_data0`` R180
     - ``u_data1`` MX
     - ``u_data2`` R180
     - ``u_data3`` MX
     - ``u_tag0`` R180
     - ``u_tag1`` MX
   * - 0
     - 1.080
     - 29.808
     - 48.708
     - 77.436
     - 29.808
     - 57.024
   * - 1
     - 123.390
     - 152.118
     - 171.018
     - 199.800
     - 152.118
     - 179.334
   * - 2
     - 265.140
     - 293.868
     - 312.768
     - 341.550
     - 293.868
     - 321.084
   * - 3
     - 387.450
     - 416.232
     - 435.078
     - 463.860
     - 416.232
     - 443.394

The gap between banks 0 and 1, and between banks 2 and 3, is 29.2 um, and
the middle channel between banks 1 and 2 is 48.6 um wide. Hard placement
blockages cover these three gaps from the macros' keep-out (155.76 um) to the
north core edge, so that only the pair channels inside the macro row hold
cells. The register block and the clock entry sit under the middle channel. ``flow/macros.tcl`` places the macros, with their
pins on the M4 tracks.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - edge
     - pins
     - placement (run r6)
   * - south
     - 2,812 signals of the NoC ports (west, 1,768) and the ACE port (east,
       1,044)
     - spread over the whole edge at 0.166 um, alternately on M5 and M7, the
       NoC ports over about 293 um and the ACE port over about 173 um
   * - north
     - 145 register, clock, reset and scan pins
     - at 0.128 um, alternately on M5 and M7, centred over the middle
       channel

The order is set by ``flow/pins.tcl`` (see the integration notes). The supply
pins are the block's M9 straps.

Bus plan
========

The band under the macros holds, from south to north, the port registers in
bit slices over their pins, the request and response crossbars with the
arbiter of each bank, and each bank's pipeline under its own macros. The
tracker and the ACE master sit under banks 2 and 3, next to the ACE pins, so
that the snoop match stays within one cycle. The long horizontal buses run on
M4 and M6 in the band and on M6 over the macros, which block only M1 to M4.
The widest cut, between banks 1 and 2, carries at most 2,566 bits against
about 6,750 horizontal tracks. The longest buses are those of bank 3, whose
lookup logic lies about 420 um from the west end of the NoC pins.

Global routing overflowed over the data macros of banks 1 and 2 in every run
so far, because only M6 runs horizontally over a macro. The placer fills the
gaps between banks and the middle channel with buffers and crossbar logic,
and the buses between them cross the macros. The routability loop (run r7)
and the corridor over the tag macros (run r8) reduced the route probe's
overflow from a stop on the router's limit of edge usage (run r6) to 315 and
184, but global routing with the clock tree and its hold buffers still
overflowed in 1,604 gcells after ten rounds (run r8). The blockages in the
gaps of the macro row push that logic under the row, where M2, M4 and M6 are
all open (run r9).

The west and east ends of the band under the macro row, below the outer data
macros of banks 0 and 3, stay without cells. The cells fill about 40% of
the free area (run r13), and at the placement density of 0.50 the placer
puts them where their nets pull them, which leaves 149 of the 669 free
10.8 um bins empty, mostly at those two ends. Nothing else holds the ends
empty: they are not blocked. Run r14 spread the cells into them at a density
of 0.44 (97 empty bins, most of them in the blocked gaps of the macro row).
Global routing was no less congested (30 congested gcells after ten rounds,
against 29), the wire demand grew by 5%, and setup after the clock tree
failed on 2,638 endpoints (TNS -73.5 ns) against 361 (-5.9 ns) at 0.50. The
density therefore stays at 0.50, and the ends stay empty.

Power grid
==========

M1 and M2 rails run under the rows. The straps are on M9 (0.8 um wide, each
net every 4.32 um, the block's supply pins) and on M8 (over a rail of its
own net every 10.8 um). Each rail crossing with a strap of its net has a
one-cut via stack with the kit's VIA56. The macros' M4 supply pins are tied
straight up to the M9 straps that cross them, by stacks at most four cuts
wide (wider ones broke the M7 maximum width). Stacks within 1.6 um of a data
macro's pin edge are taken out, because the signals that leave that edge
climb to M5 and M6 there; every data macro keeps at least three stacks per
net on each of its supply pin rows.

Clock structure
===============

``clk`` enters at the middle of the north edge. The tree builder gives the
registers one tree and the 173 clock gates another, balanced to it. Each
clock gate is first split by placement into copies of about 64 registers
each (453 gates in all), so that every gated branch stays local and the
distance is carried by the ungated tree above the copies. The 24 macros'
clock pins are taken off the clock net while the tree is built and hung on
the nearest ungated leaf afterwards, so that each macro is clocked with the
registers around it. In run r18e's layout a macro's pin sits on the leaf
itself, and its 25 fF slows that leaf's register clock edges past the 60 ps
limit on five leaves; the flow now gives each macro a copy of the leaf's
buffer, driven from the leaf's input net, which no routed layout has yet.
``clk_reg`` gets its own short tree, delayed by a chain
of buffers at its pin to the mean arrival of ``clk`` (run r14: 495.1 ps at
SS for ``clk`` and 481.4 ps for ``clk_reg``). Every scan input has delay
cells behind its pin until its hold slack at FF is 20 ps.

Read-hit latency
================

.. list-table:: Worst read-hit latency and worst setup slack by bank
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - bank
     - latency, AR handshake to first R handshake (``+test=latency``,
       commit 20e019b)
     - specification
     - setup slack into the bank, SS (run r18e, final database)
     - setup slack out of the bank, SS (run r18e, final database)
   * - 0
     - 6 cycles
     - 7 cycles at most
     - 0.4 ps
     - 1.7 ps
   * - 1
     - 6 cycles
     - 7 cycles at most
     - 2.5 ps
     - 2.5 ps
   * - 2
     - 6 cycles
     - 7 cycles at most
     - 4.2 ps
     - 4.2 ps
   * - 3
     - 6 cycles
     - 7 cycles at most
     - 5.1 ps
     - -27.0 ps

The latency run measures every bank from every port, with ``rready`` high
and no other traffic, on the RTL. The hit pipeline has the same number of
stages in every bank, so the figure holds for the layout when every path
into and out of each bank meets the clock. The slack columns are the worst
setup slack of every path that ends in a bank's cells and of every path that
starts there, the hit path among them, written by ``make views``
(views/bank_slack_ss.txt) from run r18e's final database with its extracted
parasitics and propagated clocks. Every path into a bank meets the clock at
SS, and the paths out of bank 3 miss by up to 27.0 ps: the block's worst
setup path runs from ``u_bank3.post_quarter[1]`` into the data registers of
a tracker entry buffer. That session, which loads the SS corner alone,
reads -27.0 ps as the block's worst setup slack, where sign-off and the
views read back read -33.4 ps; the difference was not
traced. At TT and FF every path into and out of the banks meets the clock
(views/bank_slack_tt.txt, bank_slack_ff.txt).
