==============================
BERNAU-IOC integration notes
==============================

``bernau_ioc`` is one flat hard block in ASAP7 that sits between the I/O NoC
and the coherent interconnect, under the channel that they share. Its four
AXI4 slave ports and its ACE master use the south edge, and its register
port, clocks, resets and scan pins use the north edge. The block is fed from
above through its M9 straps. The pins and registers themselves are specified
in the interface specification. Figures in these notes come from run r18e
(the RTL of 20e019b, routed in detail with no violation left, then the ECO
stage's threshold voltage swaps; views built by ``make views
FLOW_RUN=r18e``) unless a row names another run.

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
from one divided tree, with their rising edges aligned at the block's
registers. Because the divider is outside the block, OpenSTA warns that the
generated clock's source pin has no path from its master clock (STA-1062).
The warning is expected at the block level and goes away once your divider
drives ``clk_reg``. In scan shift mode both pins take 10 ns clocks from the
tester, in phase. The uncertainty is 35 ps for setup and 10 ps for hold in
both modes.

The block's clock trees start at its pins. The timing models give the
insertion delay from each pin to the block's registers
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the table lists
their rising-edge values. Balance your tree against them, because the port
budgets count from the mean clock arrival at the block's own registers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - corner
     - ``clk``, earliest to latest register
     - ``clk_reg``, earliest to latest register
     - clock to output at the pins
   * - SS, 0.63 V, 100 C
     - 354.5 to 478.0 ps
     - 434.7 to 453.7 ps
     - 530.7 to 1,210.3 ps
   * - TT, 0.70 V, 25 C
     - 280.3 to 384.6 ps
     - 324.6 to 341.0 ps
     - 409.9 to 950.3 ps
   * - FF, 0.77 V, 0 C
     - 236.7 to 330.3 ps
     - 259.1 to 274.6 ps
     - 335.3 to 807.6 ps

Resets
======

Each domain has its own asynchronous active-low reset pin. Inside, each pin
goes through a two-flop synchronizer on its own clock and becomes a
synchronous reset, because the scan flops have no asynchronous reset. You must
hold the pin low across at least one rising edge of a running clock.

Count the rising edges of the domain's clock from the pin's changes. F1 is the
first edge at which the pin is low, and R1 the first at which it is high
again. F2 and R2 follow them, and so on.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - functional mode
     - ``test_mode``
   * - the domain's logic is reset
     - at every edge from F3 to R2
     - at every edge from F1 to the last before R1
   * - the ready and valid outputs are low
     - from F2 on, gated by the synchronized reset until R2 and cleared at
       R2
     - cleared from F1 on, and gated from F2 to R2 by the synchronizer,
       which still runs
   * - the domain runs again
     - from R3
     - from R1

The ready and valid outputs are therefore low at every edge at which the logic
behind them is reset, and no port takes a transfer that a reset drops. In
``test_mode`` the synchronizers are bypassed and the reset follows the pin.
The outputs may then still be high at F1, so keep the other side idle across
a reset in ``test_mode``.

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
       enabled, no injection) once the reset has acted, and the event
       counters

``rst_n`` is the reset of the NoC and ACE interfaces, so the NoC masters and
the interconnect must be reset together with it, as AXI and ACE require for
an interface reset. Dirty lines are lost on a core reset. If their data must
survive, software stops the traffic, writes ``FLUSH`` and waits for
``STATUS.flush_done`` first. The interface specification gives the register
behaviour at each reset.

Ports during a core reset
-------------------------

From edge F2 of ``clk`` (see `Resets`_) until ``STATUS.core_ready`` is 1
again, the block drives these outputs low. ``STATUS.core_ready`` rises 66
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
must be reset with the block. During a register-domain reset the block drives
the ``csr_*`` ready and valid outputs low from edge F2 of ``clk_reg`` to
edge R2.

Interrupt
=========

``csr_irq`` is the block's one interrupt. It is active high and level
sensitive, and it is driven by a register on ``clk_reg``, so you can take it
into the interrupt controller on ``clk_reg`` or on ``clk`` without a
synchronizer. It is high while an enabled error bit of ``ERR_STATUS`` is set,
one ``clk_reg`` cycle after the bit, and it stays high until software clears
the error bits or their enables (interface specification, section Errors
and interrupt).
A register-domain reset clears it, and it stays low until an enabled error
is recorded, because ``ERR_STATUS`` resets to 0. Its output budget is that of
the register port.

Scan and test mode
==================

Every flop is a scan flop, and clock gates take ``scan_en`` as their test
enable, so every gated flop shifts. The flow replaces the flops after the
floorplan (``flow/scan_replace.tcl``) and stitches 16 chains after global
placement (``flow/scan_stitch.tcl``). Each chain stays in one clock domain.
The chain lengths below are those that the stitching of run r18 (RTL of
20e019b) printed. ``make views`` traces each chain from ``scan_in`` to
``scan_out`` in the final database, and ``bernau_ioc_scan.csv`` gives each
chain's first and last flop.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - pins
     - clock
     - flops in each chain
     - chains
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 2,494 (chains 0, 3, 7 and 11) or 2,495 (the others)
     - the core domain, each over one vertical slice of the core
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 195
     - the register domain

The 16 chains hold all 37,616 flops of the netlist. The longest chain sets the
shift time, 2,495 cycles at 10 ns, or 25.0 us a pattern. Each flop's ``QN``
feeds the next ``SI``, so a chain may invert. Shift a known pattern through
first to learn each chain's polarity (``make check-scan`` does this in
simulation).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - use
   * - ``scan_en``
     - 1 to shift, 0 in functional mode and in capture. It also opens every
       clock gate.
   * - ``test_mode``
     - 1 in test, which bypasses the two reset synchronizers so that the
       tester drives ``rst_n`` and ``rst_reg_n`` straight to the flops. Tie it
       to 0 in the application.

Port budgets
============

Each interface has its own constraint file, and the two modes are put
together from these files in ``flow/flow.mk`` (``SDC_FUNC`` and
``SDC_SHIFT``). The delays count from the mean clock arrival at the block's
registers (the procedure ``at_mean_arrival`` of the sign-off package's
``sdc.tcl``, which the files source, picks the reference register). The
sign-off configuration holds the same budgets in ``signoff/bernau_ioc.toml``
and its limits file (``[[timing.port]]``). The minimum delay is 0 on every
port. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see a 5 fF load.
The time left inside is the period less the external delay and the 35 ps
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 24 12 14 14 12

   * - ports
     - file
     - mode
     - clock
     - input and output delay
     - left inside
   * - ``noc*``
     - ``constraints/noc.sdc``
     - both
     - ``clk``
     - 530 ps
     - 611 ps
   * - ``ace_*``
     - ``constraints/ace.sdc``
     - both
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``csr_*``, ``csr_irq`` among them
     - ``constraints/csr.sdc``
     - both
     - ``clk_reg``
     - 1,180 ps
     - 1,137 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``constraints/scan_func.sdc``
     - func
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``constraints/scan_func.sdc``
     - func
     - ``clk_reg``
     - 941 ps
     - 1,376 ps
   * - ``scan_in``, ``scan_out``
     - ``constraints/scan_shift.sdc``
     - shift
     - both
     - 4,000 ps
     - 5,965 ps
   * - ``rst_n``, ``rst_reg_n``
     - ``constraints/resets.sdc``
     - both
     - ``clk``, ``clk_reg``
     - 0 ps, bounded by one ``clk`` period
     - 1,176 ps
   * - ``clk``, ``clk_reg``, ``scan_en``, ``test_mode``
     - ``constraints/environment.sdc``
     - both
     - none
     - driver only
     -

In shift mode the NoC, ACE and register ports keep their functional delays
against the 10 ns tester clocks, so they have no tight path there. Every ACE
input is captured in a register at the pins, and every ACE output is driven
by one. On the NoC ports the same holds for every pin except the AR inputs,
which feed the piece split ahead of the request register, because a pin
register there would add a cycle to the read hit. ``rready`` and ``bready``
on the NoC ports, and every ready input of the ACE port, reach only an output
register and the skid register beside it (on CD only the output register).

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

Power and IR drop
=================

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, each 111
straps 0.8 um wide that run the height of the core (y 1.071 to 240.849 um).
The nets alternate every 2.16 um, so each net repeats every 4.32 um. The
drop inside the block was measured with a feed at every strap, so land your
grid on every strap of both nets. The block takes its supply on no other
layer.

The specification's limit is a static drop of 3 % on each rail, 21 mV at the
typical supply of 0.7 V. It counts from the block's own M9 pins, and the
specification shares it out inside the block as 7 mV to the M8 and M9 mesh,
7 mV to the via stacks of a data macro and 7 mV to the M1 and M2 rails
(section IR-drop budget). The drop in your grid above the M9 pins adds to it
and must fit in the chip's own share. The flow's own analysis of run r18
reads 11.5 mV (1.82 %) worst on VDD and 9.06 mV (1.44 %) on VSS (static, at
6 mW per data macro and 2 mW per tag macro), and sign-off read 1.72 % on VDD
(12.1 mV, at ``u_bank0.u_tag0.u_ram``) and 1.66 % on VSS on run r18e, at the
power of its workload.

Pin order
=========

The pin order follows the channel under the block. The four NoC ports
interleave signal by signal from the west end of the south edge, and the ACE
port takes the east end. The register, clock, reset and scan pins sit in the
middle of the north edge. The rule is given in the interface specification
(section Pin order). ``flow/pins.tcl`` is the one script that places the
pins. It finds every port by name, and it stops if a port is missing from its
lists or listed twice. ``bernau_ioc_pins.csv`` gives every pin as placed in
the final database.

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - edge
     - pins
     - span and pitch
     - layers and order
   * - south
     - 2,812
     - x 1.260 to 480.400 um, 0.116 to 0.220 um apart
     - 1,406 on M5 and 1,406 on M7, alternating from M5 at the west end;
       ``noc0_awid[0]`` first, the NoC ports to x 302.480 um, the ACE port
       from x 302.652 um, ``ace_cdready`` last
   * - north
     - 145
     - x 231.612 to 250.044 um, 0.108 to 0.148 um apart
     - 73 on M5 and 72 on M7; ``csr_awaddr[0]`` first, ``scan_out[15]``
       last

Hand-off views
==============

``make views FLOW_RUN=RUN`` writes the views of a run into
``build/flow/RUN/views/`` from the run's final database (``6_final.odb``).
Each step runs in a session of its own on four threads (``VIEWS_CORES``),
and the target stops at the first view that can't be written or read back.
The sessions log to the run's log folder (``views_*.log``), and
``SHA256SUMS`` lists a checksum of every view. The views are built, never
committed. On run r18e, with four threads a session beside other runs, each
corner took 8 to 10 minutes, each mode 10 minutes, and the whole target with
its read-back 55 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - file
     - size
     - contents
   * - ``bernau_ioc.gds``
     - 452 MB
     - the layout, copied from the flow's ``6_final.gds``
   * - ``bernau_ioc.lef``
     - 0.47 MB
     - abstract, 481.68 x 241.92 um, CLASS BLOCK: the 2,957 signal pins on
       M5 and M7, ``VDD`` and ``VSS`` on their 111 M9 straps each, and
       obstructions on M1 to M9 over the whole core (x 1.08 to 480.60 um,
       the full height), which covers the macro row and the logic
   * - ``bernau_ioc.v``
     - 30.3 MB
     - the scan-inserted gate netlist, without fill, tap and decap cells
   * - ``bernau_ioc_power.v``
     - 36.9 MB
     - the same netlist with supply pins, for power-aware simulation
   * - ``bernau_ioc_ss.lib``, ``bernau_ioc_tt.lib``, ``bernau_ioc_ff.lib``
     - 2.2 MB each
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), functional mode
   * - ``bernau_ioc_ss.spef``, ``bernau_ioc_tt.spef``, ``bernau_ioc_ff.spef``
     - 572 MB each
     - parasitics extracted by OpenRCX with the platform's rules
   * - ``bernau_ioc_func.sdc``, ``bernau_ioc_shift.sdc``
     - 1.3 and 1.2 MB
     - the constraints of each mode, with the port budgets resolved to a
       reference register
   * - ``bernau_ioc_pins.csv``
     - 0.14 MB
     - every signal pin with its direction, edge, layer, centre and rank
       along the edge
   * - ``bernau_ioc_scan.csv``
     - 2 kB
     - each chain's pins, length, and first and last flop
   * - ``source/*.sdc``
     - 11 files
     - the constraint files of the repository that make up both modes

Using the views
---------------

Place the block with the abstract. Every signal pin is a rectangle on M5 or
M7 that touches the die edge, and the obstructions reach the edge too, so
route to each pin from outside the outline on its own layer. Route no signal
over the block, since M1 to M9 are all obstructed. Connect your M9 grid to
the ``VDD`` and ``VSS`` straps.

Time the chip with a timing model at each corner, linked in place of the
block. Each model has the ports of ``bernau_ioc.v``, setup and hold
constraints at every input that reaches a register, clock-to-output arcs at
every output driven by a register, and the clock insertion delay of both
clock pins. The setup and hold values are scalars taken at an ideal input
slew, so your own drivers and their slews apply at the chip. The supplies are
declared as ``pg_pin`` groups. The models carry no derate, because
``write_timing_model`` leaves out ``set_timing_derate`` (a small netlist
modelled with and without a derate gave the same model), so the 5 % on
cells and nets and the 10 % on the SRAM macros are not in their arcs. Time
the paths across the block's edge flat once, with ``bernau_ioc.v``, the SPEF
of each corner and the mode's SDC, before you sign off the chip.

The pins without an arc in the models are exactly those the interface
specification leaves constant or unread: 121 outputs that are tied, 177
inputs that are not read, and ``scan_en`` and ``test_mode``, which functional
mode holds at 0.

Read ``bernau_ioc_func.sdc`` or ``bernau_ioc_shift.sdc`` with the flat
netlist. Every port delay except the two reset delays names the clock pin of
its reference register (``-reference_pin``), 5,902 of 5,904, so you can read
them without the sign-off package that the source files use. The
driving cells and loads of the sources are kept. In your chip constraints,
take the budgets from the table in section Port budgets instead, against the
clock at your neighbours' registers, and drop the reference pins.

The platform has one set of extraction rules, so the three SPEF files have
the same resistance and capacitance. Read the one of the corner whose
libraries you load.

Timing models
-------------

Each model is written in a session that has only its own corner loaded,
because OpenSTA gives the fast model the slow clock-to-output delay when
several corners are loaded. The corner's parasitics are extracted first, and
the functional constraints are read after ``set ::clock_tree_built 1``. The
models leave out every ``set_driving_cell`` of the constraints, because
``write_timing_model`` counts the driver's delay into every arc of the port,
and the clock port's driver (about 25 ps) into all of them. The model writes
``VDD`` and ``VSS`` as plain inputs, so ``flow/views_corner.tcl`` rewrites
them as power and ground pins with the corner's voltage.

Views of an earlier stage
-------------------------

``make views FLOW_RUN=r4 VIEWS_STAGE=3_place`` writes the views from a
placed database. Parasitics are then estimated from placement, the clocks
are ideal, and the SPEF and GDS are skipped. Such views are only for trying
out scripts at the chip.

Reading the views back
======================

``make views`` ends by reading every view back with the tool that the chip
would use (``make views-read``, also a target of its own): the abstract and
the netlist in OpenROAD (``scripts/views_read_layout.tcl``), then the timing
models, and the netlist with each mode's SDC and the SPEF, in OpenSTA
(``scripts/views_read_timing.tcl``). Each step stops on a fault, and
``make views-read-bad`` shows that it refuses an abstract without one pin and
a model with one pin renamed. The summary is written to ``read/summary.txt``
in the views folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view, tool
     - seen on run r18e
   * - ``bernau_ioc.v``, OpenROAD
     - links as ``bernau_ioc`` with 2,957 ports and 220,055 cells: 37,616
       scan flops, no flop without scan, 24 macros and 454 clock gates.
       The only warnings say that the cell masters have no Liberty cell
       (ORD-2011, 160 masters), because this step reads none.
   * - ``bernau_ioc.lef``, OpenROAD
     - macro ``bernau_ioc``, CLASS BLOCK, 481.680 x 241.920 um; on the
       south edge 1,406 pins on M5 and 1,406 on M7, on the north edge 73 on
       M5 and 72 on M7; ``VDD`` and ``VSS`` with 111 M9 shapes each; the
       same signal ports as the netlist, with the same directions; the 2,812
       south pins in the order and on the layers of ``bernau_ioc_pins.csv``;
       obstructions on M1 to M9 and the threshold voltage layers over 99.6 %
       of the outline (all but the 1.08 um margins at the west and east
       ends). No warning.
   * - ``bernau_ioc_ss.lib``, ``_tt.lib``, ``_ff.lib``, OpenSTA
     - see the table below
   * - ``bernau_ioc.gds``, KLayout (read once from Python, not by
       ``make views``)
     - one top cell ``bernau_ioc`` with a bounding box of 481.68 x 241.92
       um, 237 cells on 42 layers, database unit 0.25 nm. The cells
       ``fakeram_256x128`` and ``fakeregfile_64x64`` are empty, because the
       kit has no layout of its SRAM macros, so you must merge the macro
       layouts at the chip.
   * - ``bernau_ioc_func.sdc``, OpenSTA with the netlist and the SPEF
     - links with the SS and FF libraries (220,055 cells, 2,957 ports); the
       constraints define ``clk`` at 1,176 ps and ``clk_reg`` generated at
       2,352 ps, both propagated; the SPEF of both corners leaves 2,860
       drivers unannotated (not broken down on this run; on run r13 the 2,533
       were drivers without a wire: 2,308 load cells of the clock tree, 177
       unread inputs and 48 unused read data outputs of the tag macros);
       ``check_setup`` finds no unconstrained endpoint and warns only
       STA-1062; worst setup slack -33.4 ps at SS and 204.6 ps at FF, worst
       hold slack 3.9 ps at SS and -9.0 ps at FF
   * - ``bernau_ioc_shift.sdc``, OpenSTA with the netlist and the SPEF
     - the same link and annotation; ``clk`` and ``clk_reg`` at 10,000 ps,
       propagated; worst setup slack 5,584.8 ps at SS and 5,692.6 ps at FF,
       worst hold slack 19.9 ps at SS and -2.4 ps at FF. ``check_setup``
       finds 26,720 unconstrained endpoints (23,754 ``SI`` pins, 2,956 ``D``
       pins and 10 ``scan_out`` pins); run r13 found the same count with the
       repository's source files as with its view. The case analysis that
       holds ``scan_en`` at 1 reaches the ``SE`` pins of the 454 clock gates, and OpenSTA then
       disables their ``CLK`` to ``GCLK`` arcs, so no flop behind a clock
       gate is timed in shift mode. The shift paths of those flops are
       unchecked until the shift constraints hold only the flops' ``SE`` pins
       at 1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - timing model, read by OpenSTA
     - SS
     - TT
     - FF
   * - pins and buses (bits of ``bernau_ioc.v`` missing)
     - 3,092 (none)
     - 3,092 (none)
     - 3,092 (none)
   * - setup and hold arcs on inputs
     - 1,402 and 1,400
     - 1,402 and 1,400
     - 1,402 and 1,400
   * - clock-to-output arcs
     - 1,253
     - 1,253
     - 1,253
   * - setup values
     - -395.0 to 112.0 ps
     - -322.5 to 40.4 ps
     - -277.3 to 18.7 ps
   * - hold values
     - 114.7 to 365.9 ps
     - 127.4 to 278.5 ps
     - 114.8 to 237.1 ps

Each model file has a pin group for every one of the 2,957 bits. The two
inputs with setup but no hold arc are ``rst_n`` and ``rst_reg_n``,
whose hold check the constraints remove. The models link into a one-instance
top with the netlist's 2,957 ports. OpenSTA gave no warning on the models,
only its usual ones on the kit's libraries (STA-1212 on output timing
groups, STA-1140 on the macro libraries read for a second corner).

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
* It returns the two R beats of one ReadUnique without a beat of another ID
  between them. Idle cycles between the beats are allowed. A write entry
  whose data passes through the staging line holds the R channel until that
  line is filled, so a beat of a second such entry placed between the beats
  of the first would never be taken.
* It keeps to ACE's rule of one open transaction per line, as the block
  does. The block sends a ReadUnique or MakeUnique for a line only after the
  B of that line's WriteBack.

The miss throughput of the specification also assumes a round trip of about
220 cycles for an ownership request, and a WriteBack's B within 20 cycles of
its last W beat. With a B 220 cycles after the last W beat, misses that evict
dirty lines carry less, because each bank has four write-back addresses; the
specification (section Throughput) gives the figures at each size.

Status
======

The block is not signed off, and the views of run r18e are for trying out the
chip's scripts, not for its sign-off. Run r18e has the RTL of 20e019b, the
RTL of the README's figures. The README's table gives every target against
its measured result, and ``signoff/pending`` lists each open check with its
figure. For integration these matter most.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - state on run r18e
   * - setup and hold
     - setup -33.4 ps at SS in functional mode (27 endpoints, TNS -0.47
       ns), from the banks' output registers into the data registers of a
       tracker entry buffer, with 125 ps of clock skew against them; hold
       -9.0 ps at FF (13 endpoints, most of them scan inputs fed straight
       from a neighbouring flop) and -1.8 ps at TT, in both modes; sign-off
       and the views read back give the same figures
   * - shift mode
     - the 26,720 endpoints behind the clock gates are not timed by OpenSTA
       (section Reading the views back)
   * - routing, DRC and LVS
     - no detailed router violation; sign-off's routing, drc (245 of the
       die's 1,225 windows) and lvs groups find nothing
   * - slew and capacitance
     - 297 pins over the 0.32 ns slew limit at SS (132 at TT, 101 at FF),
       most at the end of long wires after the placement's repeaters; no
       capacitance over its limit
