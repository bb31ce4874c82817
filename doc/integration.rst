==============================
BERNAU-IOC integration notes
==============================

``bernau_ioc`` is one flat hard block in ASAP7 that sits between the I/O NoC
and the coherent interconnect, under the channel that they share. Its four
AXI4 slave ports and its ACE master use the south edge, and its register
port, clocks, resets and scan pins use the north edge. These notes give what
you need to place it in the chip: its clocks and resets, the state of its
ports during a reset, the constraints it is built against, the pin order, the
views it hands off, its scan chains, what it assumes of the interconnect, and
what is not signed off yet. The pins and registers themselves are specified
in the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - pin
     - period
     - domain
     - relation
   * - ``clk``
     - 1.176 ns
     - core, NoC and ACE ports
     - the reference of the block
   * - ``clk_reg``
     - 2.352 ns
     - register port and ``csr_irq``
     - divided by two from ``clk`` outside the block, its rising edges
       aligned with every other rising edge of ``clk``

The two clocks are synchronous, and the block has no synchronizer between
them. The functional constraints define ``clk_reg`` as a clock generated from
the ``clk`` port (``constraints/clocks_func.sdc``), so you must deliver both
to the block's pins balanced, as one divided tree. In scan shift mode both
pins take 10 ns clocks from the tester, in phase. The uncertainty is 35 ps
for setup and 10 ps for hold in both modes.

Resets
======

Each domain has its own asynchronous active-low reset pin. Inside, each pin
goes through a two-flop synchronizer on its own clock and becomes a
synchronous reset, because the scan flops have no asynchronous reset. A reset
therefore starts and ends two clock edges after its pin changes, and you must
hold the pin low across at least one rising edge of a running clock. In
``test_mode`` the synchronizers are bypassed and the reset follows the pin.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - pin
     - resets
     - keeps
   * - ``rst_n``
     - the core domain and the NoC and ACE interfaces: every line, entry and
       write-back buffer is dropped, a running flush ends with
       ``STATUS.flush_aborted``, and the event counters restart from 0
     - the register domain (control, error status, error counts and
       injection settings)
   * - ``rst_reg_n``
     - the register domain and the AXI4-Lite interface: every register of
       that domain returns to its reset value
     - the core, which runs on with the reset values (every error interrupt
       enabled, no injection), and the event counters

``rst_n`` is the reset of the NoC and ACE interfaces, so the NoC masters and
the interconnect must be reset together with it, as AXI and ACE require for
an interface reset. Dirty lines are lost on a core reset. If their data must
survive, software stops the traffic, writes ``FLUSH`` and waits for
``STATUS.flush_done`` first. The interface specification gives the register
behaviour at each reset.

Ports during a core reset
-------------------------

From two ``clk`` edges after ``rst_n`` falls until ``STATUS.core_ready`` is
1 again, the block drives these outputs low. ``STATUS.core_ready`` rises 66
cycles after ``rst_n`` rises (two for the synchronizer and 64 for the tag
invalidation), and the NoC ready outputs rise one cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - outputs held low
   * - NoC ports
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
   * - ACE port
     - ``arvalid``, ``awvalid``, ``wvalid``, ``crvalid``, ``cdvalid``,
       ``rready``, ``bready``, ``acready``, ``rack``, ``wack``
   * - register port
     - nothing, but a write to ``FLUSH`` and a read of ``FLUSH`` or of an
       event counter get no response until ``STATUS.core_ready`` is 1

No transfer is therefore accepted or offered on the NoC or ACE ports while
the logic behind them is in reset. Transactions that were open when
``rst_n`` fell are abandoned, which is why the other side of each interface
must be reset with the block. During a register-domain reset the ``csr_*``
ready outputs are low until the reset ends.

Port budgets
============

Each interface has its own constraint file. The delays are taken from the
mean clock arrival at the block's registers (the procedure ``at_mean_arrival``
of the sign-off package's ``sdc.tcl``, which the files source, picks the
reference register). If your chip constraints do not have that package, you
must replace the reference with a register clock pin of your own. Every ACE
input is captured in a register at the pins, and every ACE output is driven
by one. On the NoC ports the same holds for every pin except the AR inputs,
which feed the piece split ahead of the request register, because a pin
register there would add a cycle to the read hit. ``rready`` and ``bready``
on the NoC ports, and every ready input of the ACE port, reach only an output
register and the skid register beside it (on CD only the output register).
The minimum
delay is 0 on every port. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and
outputs see a 5 fF load. The time left inside is the period less the
external delay and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 22 12 14 12

   * - ports
     - file
     - clock
     - input and output delay
     - left inside
   * - ``noc*``
     - ``constraints/noc.sdc``
     - ``clk``
     - 530 ps
     - 611 ps
   * - ``ace_*``
     - ``constraints/ace.sdc``
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``csr_*``
     - ``constraints/csr.sdc``
     - ``clk_reg``
     - 1,180 ps
     - 1,137 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, functional mode
     - ``constraints/scan_func.sdc``
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``scan_in[15]``, ``scan_out[15]``, functional mode
     - ``constraints/scan_func.sdc``
     - ``clk_reg``
     - 941 ps
     - 1,376 ps
   * - ``scan_in``, ``scan_out``, shift mode
     - ``constraints/scan_shift.sdc``
     - both
     - 4,000 ps
     - 5,965 ps

The clock, reset and test pins are driven by the same buffer
(``constraints/environment.sdc``). The two modes are put together from these
files in ``flow/flow.mk`` (``SDC_FUNC`` and ``SDC_SHIFT``), which you can take
as the list of files for each mode.

Timing exceptions
=================

The constraints contain no false path between clocks and no multicycle path.
The exceptions are these.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - exception
     - file
     - reason
   * - maximum delay of one ``clk`` period from ``rst_n`` and
       ``rst_reg_n``, ignoring clock latency
     - ``constraints/resets.sdc``
     - Each reset enters through a synchronizer, or in ``test_mode``
       reaches the flops directly while the tester holds it steady, so only
       a bound on its wire is needed.
   * - no hold check from ``rst_n`` and ``rst_reg_n``
     - ``constraints/resets.sdc``
     - the same reason
   * - ``scan_en`` and ``test_mode`` set to 0
     - ``constraints/mode_func.sdc``
     - Every flop takes D, every clock gate follows its enable, and the
       resets pass through their synchronizers.
   * - ``scan_en`` and ``test_mode`` set to 1
     - ``constraints/mode_shift.sdc``
     - Every flop takes SI, every clock gate is open, and the resets follow
       the tester.
   * - derate of 10 % on the SRAM macros, beside the 5 % on every cell and
       net
     - ``constraints/environment.sdc``
     - The kit has only a typical view of the macros.

The flow reads the functional files with ``scan_en`` and ``test_mode`` left
free (``flow/config.mk``), so that the shift paths also get hold repair.

Pin order
=========

The pin order follows the channel under the block. The four NoC ports
interleave signal by signal from the west end of the south edge, the ACE port
takes the east end, and the register, clock, reset and scan pins sit in the
middle of the north edge. The rule is given in the interface specification
(section Pin order), and the floorplan note gives the pitches of run r2.
``flow/pins.tcl`` is the one script that places the pins. It finds every port
by name, and it stops if a port is missing from its lists or listed twice.

Hand-off views
==============

``make views`` writes the views of a run into ``build/flow/RUN/views/`` from
the run's final database (``6_final.odb``), for example
``make views FLOW_RUN=f1``. Each step runs in an openroad session of its own
on two threads, and the target stops at the first view that can't be
written. The sessions log to the run's log folder (``views_*.log``), and
``SHA256SUMS`` lists a checksum of every file in the folder.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``bernau_ioc.gds``
     - the layout, copied from the flow's ``6_final.gds``
   * - ``bernau_ioc.lef``
     - abstract with the signal pins on M5 and M7 along the south and north
       edges, the supply pins on the M9 straps, and M1 to M9 obstructed over
       the core
   * - ``bernau_ioc_slow.lib``, ``bernau_ioc_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, in functional mode
   * - ``bernau_ioc_slow.spef``, ``bernau_ioc_fast.spef``
     - parasitics extracted by OpenRCX with the platform's rules
   * - ``bernau_ioc.v``
     - gate netlist with scan flops and chains, without fill, tap and decap
       cells
   * - ``bernau_ioc_power.v``
     - the same netlist with supply pins, for power-aware simulation
   * - ``bernau_ioc_func.sdc``, ``bernau_ioc_shift.sdc``
     - constraints of each mode, with the port budgets resolved
   * - ``source/*.sdc``
     - the constraint files of the repository that make up both modes
   * - ``bernau_ioc_pins.csv``
     - every signal pin with its direction, edge, layer, centre and rank
       along the edge

Timing models
-------------

Each model is written in a session that has only its own corner loaded,
because OpenSTA gives the fast model the slow clock-to-output delay when both
corners are loaded. The corner's parasitics are extracted first, and the
functional constraints are read after ``set ::clock_tree_built 1``. The
models leave out every ``set_driving_cell`` of the constraints, because the
model would otherwise count the driver's delay into every arc of the port,
and the clock port's into all of them. Your own drivers apply at the chip.
The setup and hold values of each input are scalars, taken at an ideal input
slew.

The models carry no derate, so the 5 % on cells and nets and the 10 % on the
SRAM macros are not in their arcs. Time the paths across the block's edge
flat, with ``bernau_ioc.v`` and the SPEF, before you sign off the chip.

The platform has one set of extraction rules, so the two SPEF files have the
same resistance and capacitance.

Constraints
-----------

``bernau_ioc_func.sdc`` and ``bernau_ioc_shift.sdc`` are written by the
timer after it has read the files of ``SDC_FUNC`` or ``SDC_SHIFT``
(``flow/flow.mk``) with the clock tree built and both corners loaded. Every
port delay of the NoC, ACE, register and scan ports then names the clock pin
of the register nearest the mean clock arrival at both corners
(``-reference_pin``), so you can read these files without the sign-off
package that the source files source. The driving cells and loads of the
sources are kept.

Pin order
---------

``bernau_ioc_pins.csv`` has one line for each signal pin, read from the
database: name, direction, edge, layer, the x and y of the pin's centre in
micrometres, and its rank along the edge. Pins on the south and north edges
are ranked from the west end, starting at 1. The rule behind the order is in
the interface specification (section Pin order).

Views of an earlier stage
-------------------------

``make views FLOW_RUN=r4 VIEWS_STAGE=3_place`` writes the views from a
placed database. Parasitics are then estimated from placement, the clocks
are ideal, and the SPEF and GDS are skipped. Such views are only for trying
out scripts at the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - database
     - views written
   * - run r4, placed (``3_place.odb``)
     - every view except the SPEF and GDS, in 11 minutes
   * - run f1, clock tree (``4_cts.odb``)
     - the functional constraints (5,902 of 5,904 port delays against a
       reference register, the two reset delays without) and the slow model
   * - run f1, final (``6_final.odb``)
     - not written yet

``make test`` runs the testbench through the sign-off command, ``make model``
runs the protocol models, ``make ci`` runs what every landing runs, and
``make signoff`` builds every stage to GDS, runs the sign-off command, the
project's own checks and ``make views``.

Scan
====

Every flop is a scan flop, and clock gates take ``scan_en`` as their test
enable, so every gated flop shifts. The flow replaces the flops after the
floorplan (``flow/scan_replace.tcl``) and stitches 16 chains after global
placement (``flow/scan_stitch.tcl``). Each chain stays in one clock domain.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - pins
     - clock
     - chains
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - chains 0 to 14, the core domain, equal lengths, each over one
       vertical slice of the core
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - chain 15, the register domain
   * - ``scan_en``
     - none
     - 1 to shift, 0 in functional mode
   * - ``test_mode``
     - none
     - 1 in test, which bypasses the reset synchronizers

The chain lengths and the shift time are derived in the specification
(section Scan and clock gating). No scan shift simulation through the chains
has been run yet.

Interconnect assumptions
========================

The protocol model of the ACE messages checks the block against an
interconnect that behaves as follows, and the block relies on it.

* The interconnect orders the requests of each line one at a time, and it
  sends no snoop for a line to this block before the block's RACK for that
  line.
* It completes a WriteBack without waiting for any snoop response of this
  block. An invalidating snoop to a line whose WriteBack is outstanding waits
  for that WriteBack's B, so an interconnect that held the B for the snoop
  response would deadlock.
* It takes the line from other masters for a ReadUnique, and drops their
  copies for a MakeUnique.
* It keeps to ACE's rule of one open transaction per line, as the block
  does. The block sends a ReadUnique or MakeUnique for a line only after the
  B of that line's WriteBack.

The miss throughput of the specification also assumes a round trip of about
220 cycles for an ownership request.

Not signed off yet
==================

The block is not signed off. These checks pass:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - result
   * - testbench, all ten runs (``signoff run --only
       lock,design,bench,mutants,coverage``, clean clone of commit 9d29e86)
     - pass
   * - coverage (same run)
     - pass, lines 99.95 % and branches 99.02 %, against 90 %
   * - mutants over all modules and on the control logic (commit bab026f)
     - pass, 28 of 30 and 19 of 20 caught, against bars of 26 and 14
   * - structure, crossings, placement, macros and grid (``signoff run
       --only`` on the clock tree database of run r6, ``-D run=r6 -D
       stage=4_cts``)
     - pass
   * - four-state reset simulation (``make check-x``), scan shift through
       every chain (``make check-scan``, placed database of run r4)
     - pass, and each refuses its damaged input
   * - protocol models (``murphi/run.sh``)
     - both models pass, and each of the five broken variants gives its
       counterexample

Three mutants survive. Each changes a bit that no input can make visible:
the dirty bit of the reserve entry on an R beat (that entry is always its
port's oldest write, which a snoop waits for), the bank of a snoop loaded one
state earlier (the snoop address holds still until the snoop ends), and the
write flag of a matched entry forced to 1 (only write entries reach the state
in which it is read).

These items are open or have not been run:

* the cell count, 173,390 logic cells in the netlist (190,581 with buffers)
  against at most 150,000 (the size check of the sign-off command, run r6),
* the miss throughput, 0.2725 bytes per cycle per entry (3.27 bytes per
  cycle at 12 entries) against the specification's 0.275,
* routing: global routing of run r6 overflowed over the macro row; run r7,
  placed with the routability loop, is the next candidate,
* everything that needs a routed database: timing with extracted parasitics
  in both modes (``sdc``, ``constrained``, ``exceptions``, ``slack``,
  ``clocks``, ``electrical``), antennas, power and IR drop, DRC, LVS,
  equivalence and the gate-level bench, and the final hand-off views.
