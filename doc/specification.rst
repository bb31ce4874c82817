==========================
BERNAU-IOC specification
==========================

BERNAU-IOC is the coherent I/O cache bridge of the SoC. PCIe, Ethernet and
accelerator DMA traffic reaches it over four AXI4 slave ports from the I/O
NoC, and it brings that traffic into the coherent domain through one ACE
master. Four 16 KB cache banks sit behind a request crossbar, and a response
crossbar returns read data to the ports. Every line that the block holds is
unique, so a miss of either kind asks the interconnect for ownership, and the
block answers the interconnect's snoops for the lines it holds.

The block is one flat level, ``bernau_ioc``, in ASAP7. Its 24 SRAM macros are
placed at that level. The core clock runs at 850 MHz and the register clock at
425 MHz. Everything seen at the pins and in the registers is given in the
interface specification. This document describes how the block works and how
it is laid out.

The block's ordering scheme follows the DMA cache described in *Using a DMA
cache and directory in NUMA systems to improve I/O subsystem performance*
(Isaev and Polyakov), section "DMA cache". Posted device writes are merged, in
arrival order, onto the data of the ownership response, and whole lines take
ownership without data. The check on way selection follows *The automaton
models and synthesis of monitoring means for hardware implementation of cache
memory substitution algorithms* (Puidenko and Kharchenko), section "Synthesis
of monitoring hardware without memory elements (q=4)" and its Table 1, in
which a way select that is not one-hot is an error.

Design
======

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - instance
     - module
     - function
   * - ``u_port0`` to ``u_port3``
     - ``ioc_port``
     - AXI4 slave. Ungated registers at the pins, burst split into line
       pieces, write order, R and B in request order through an ungated R
       output register and eight gated response slots.
   * - ``u_req_xbar``
     - ``ioc_req_xbar``
     - One round-robin arbiter per bank and the bit-sliced request
       multiplexers. A grant holds for a whole piece.
   * - ``u_rsp_xbar``
     - ``ioc_rsp_xbar``
     - Steers each bank's read beats to the port and slot that asked for
       them.
   * - ``u_bank0`` to ``u_bank3``
     - ``ioc_bank``
     - Tag lookup, data access, read-modify-write, fills, commits,
       evictions, snoop reads and tree pseudo-LRU (``ioc_plru``). Each holds
       four data macros (``u_data0`` to ``u_data3``) and two tag macros
       (``u_tag0``, ``u_tag1``).
   * - ``u_tracker``
     - ``ioc_tracker``
     - Ownership entries with line address, bank, set, way, state, port
       order, a 64-bit byte-valid mask and a 512-bit data buffer. One
       write-back buffer for each bank. Matches snoops against every entry
       in one cycle.
   * - ``u_ace``
     - ``ioc_ace_master``
     - ReadUnique, MakeUnique, WriteBack, RACK, WACK, and the snoop channels
       AC, CR and CD.
   * - ``u_csr``
     - ``ioc_csr``
     - AXI4-Lite registers on ``clk_reg``, flush, error reporting and
       injection, event counters, interrupt.
   * - ``u_rst_core``, ``u_rst_reg``
     - ``ioc_reset_sync``
     - Reset synchronizers of the two domains.

The SRAMs, clock gates and synchronizers are used only through their
wrappers: ``ioc_data_ram`` (``fakeram_256x128``), ``ioc_tag_ram``
(``fakeregfile_64x64``), ``ioc_clock_gate`` (the kit's ``ICGx1_ASAP7_75t_L``)
and ``ioc_reset_sync``. Each wrapper holds its macro as ``u_ram``, so the
macros are ``u_bankB/u_dataQ/u_ram`` and ``u_bankB/u_tagT/u_ram``.

The tracker size is the parameter ``TRACKER_ENTRIES`` (default 16, legal 12
to 24). One further reserve entry is always present (see `Refusals and
replays`_), so the tracker has ``TRACKER_ENTRIES`` + 1 entries.

Line pieces
-----------

A port splits every burst into line pieces. A piece is the run of beats of one
burst that falls in one 64-byte line, so it has one to four beats and goes to
one bank. Pieces are the unit of arbitration, lookup, refusal and commit.

A port keeps at most one read piece and one write piece in lookup. It presents
the next piece of a channel only after the bank has reported the outcome of
the previous one. The outcome is one of hit (a read hit, or a write that
committed at lookup), entry (the piece is held by an ownership entry) or
refused. Pieces of one channel may go to different banks with different
delays, and a piece must never take an entry or commit ahead of an older piece
that is refused. Waiting for the outcome guarantees this, because no younger
piece of the channel is in any pipeline when an older one is refused.

The bank registers the outcome two cycles after the grant of the piece's first
beat, and the port presents the next piece of the channel in the cycle after
that. The first beats of two pieces of one channel are therefore granted at
least four cycles apart. Whole-line pieces still follow each other back to
back, and a channel of one-beat pieces moves one beat in four cycles. A port
has one request register for both channels, so it sends at most one beat per
cycle into the crossbar and alternates between reads and writes when both have
a piece ready.

Hit pipeline
------------

The edge table below gives a read hit. Edges count from the AR handshake at
edge 0, and the figures assume RREADY high and no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - event
     - place
   * - 0
     - AR handshake, first piece and its response slots loaded into the
       port's request register
     - port band, over the pins
   * - 1
     - bank arbitration, grant registered in ``u_req_xbar``
     - crossbar band
   * - 2
     - request crosses to the bank, both tag macros sample the set
     - bank
   * - 3
     - tag read, parity, compare, way select, data macro address sampled, tag
       and PLRU update, outcome registered
     - bank
   * - 4
     - data macro read, beat registered at the bank output
     - bank
   * - 5
     - beat crosses to the port and is loaded into the R output register (or
       into a slot if earlier beats are still waiting)
     - port band
   * - 6
     - first R handshake
     - pins

The latency is therefore 6 cycles in every bank, against the specification's
bound of 7. The spare cycle is kept for a register on the longest request or
response leg in case placed timing asks for one. It would then be added for
every bank alike, so that the latency stays the same in all four.

A bank keeps the beats of a granted read piece back to back, with no internal
operation between them, so a read piece sees its line at one instant. Writes
use the same stages. A whole beat is written at edge 3. A beat with partial
strobes is read at edge 3, merged and written at edge 4, and it holds the bank
input for that one cycle, because the data macros have no write mask.

The stage at edge 3 cannot be split, because the tag read, compare and way
select must finish before the data macro address is sampled. Floorplan depth
therefore cannot be pipelined away, and the floorplan places the two tag
macros, the compare logic and the address pins of the four data macros of a
bank together (see `Floorplan`_).

Bank operations
---------------

Besides the pieces from the crossbar, a bank carries out the tracker's
commands and the steps of a flush. Each passes the same tag and data stages
as a piece.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - operation
     - cycles
     - work
   * - fill
     - 2
     - writes the ownership data, half a line per cycle, and for a read entry
       the final tag state
   * - commit
     - 3
     - reads the line, merges the posted bytes by their mask, writes it back
       and marks it unique dirty
   * - line read
     - 2
     - reads a victim's line into its write-back buffer, or an entry's line
       for a snoop
   * - snoop
     - 2
     - looks up the snooped line, reads it if it is dirty, and invalidates it
   * - invalidate
     - 1
     - clears a way
   * - flush step
     - 1
     - visits one way of the flush walk

An operation enters the bank only between pieces, and a multi-cycle
operation is never interleaved with anything else. A read piece, a fill and a
commit each see or change the line at one instant. Commands take the bank
ahead of new pieces, so fills, commits and snoops can add to the latency of a
hit in the same bank.

Normal operation
================

Reads
-----

A read piece that hits is read from the data macros and its beats go to the
port through the response crossbar. Each port returns R in request order,
whatever the ID. A hit beat that arrives while earlier beats of the port are
still waiting is kept in one of the port's eight response slots. A port
presents a read piece only when the slots have room for all its beats, so a
hit always finds its slot and is never refused for want of one. A piece that
takes an entry gives its slots back. The beats of read misses go from the
entry's buffer to the R output register, with a two-beat queue in front of
it, and never through the slots, so hits waiting in slots never block the
port's oldest read.

A read piece that misses takes an ownership entry and issues ReadUnique. The
ownership data is kept in the entry's buffer, and the read's beats are sent
from that buffer when the port's response order reaches them. A read miss
therefore holds no response slot, and a snoop that takes the line after the
fill cannot starve the read. The entry is freed when the last beat of its
piece has been sent.

Writes
------

A write piece that hits a held line commits at lookup if every earlier write
of its port has committed. Its bytes are then written into the line, which
becomes unique dirty. If an earlier write of the port has not committed yet,
the piece takes an ordinary entry instead (never the reserve entry), keeps its
beats and byte-valid mask there, and commits in turn.

A write piece that misses allocates a way, marks it pending, takes an entry
and keeps its beats and mask there. It issues ReadUnique, unless it is a whole
line (four beats with every strobe set) and every earlier uncommitted write of
its port already holds ownership, in which case it issues MakeUnique, which
returns no data. The condition on MakeUnique exists because a snoop may find
the entry before it commits, and only an entry with ownership data can answer
such a snoop with a line (see `Snoops`_). A whole-line write that does not meet
the condition issues ReadUnique like any other write.

Fills and commits
-----------------

Ownership data returns on the ACE R channel as two 256-bit beats. A read
entry keeps it in its own buffer. A write entry passes it through one staging
line, so the ownership data of a second write waits on the R channel until
the first has been written into its bank. The tracker writes the data into
the allocated way over the 256-bit bus from the tracker to the banks, half a
line per cycle. PassDirty on the response makes the filled line unique dirty,
and otherwise it is unique clean. A fill whose way still holds a dirty victim
waits until the victim's line has been read out.

The tracker sends one operation at a time to the banks, in this order of
priority: a snoop's lookup or line read, a victim's line read, a fill, and a
commit. The bus therefore carries one line per two cycles when only fills are
waiting.

A write entry commits when it holds ownership and every earlier write of its
port has committed. At commit the posted bytes are merged onto the line by the
byte-valid mask, the line becomes unique dirty, the entry is freed and the
port is told. A read entry commits when its fill has been written. From then on
it no longer blocks its line or way, although it stays allocated until its
beats have been sent.

The port sends the B of a burst only when every piece of the burst has
committed, that is, when its bytes are in a line that the block holds unique,
or were dropped with an error. B is therefore never ahead of visibility. A
device commonly treats B as completion and then signals it by an interrupt or
by a flag written through another port, and a CPU that sees the flag must find
the data. Sending B at the earlier moment when the write took its entry would
break that, because writes of different ports are not ordered against each
other (*Using a DMA cache and directory in NUMA systems to improve I/O
subsystem performance*, section "The problem of ordering DMA accesses"). It
would also leave no way to report an error of the ownership request.

Write-backs
-----------

When a miss allocates a way that holds a dirty line, the victim's address is
recorded at the lookup and its line is read into the write-back buffer of the
bank before the fill can overwrite it. The line then goes out as a WriteBack.
A victim takes no ownership entry. Each bank has one write-back buffer, which
holds the line's data until its W beats have gone out and its address until
the WriteBack's B, for up to four lines, so that snoops to the line can still
be answered. A miss whose victim is dirty is refused while the bank's buffer
still holds data or four addresses. An ownership request for a line whose
WriteBack has not had its B waits for that B, because ACE does not allow both
at once.

The victim is chosen among the ways that are not in flight, using the tree
pseudo-LRU of the set (see `Memory organisation`_). A way in flight is never
chosen, whatever its tag word says.

Snoops
------

Snoops are taken one at a time and answered in order. Every snoop except DVM
invalidates the line. The block keeps no shared state, so a line that another
master reads cannot remain here, and the line is given up even on a
non-invalidating snoop. A snoop waits only for the block's own commits and for
its own WriteBacks, which the interconnect completes without a snoop response
from this block. No wait can therefore close a loop. The answer in each state
of the line is given in the interface specification.

Three cases need care. A write entry that holds ownership but has not
committed answers with the line as it stands in the bank (without its posted
bytes), gives the line up and asks for ownership again. The exception is an
entry whose earlier writes of its port all hold ownership. It will commit
within a few cycles, so the snoop waits for the commit and then sees the
committed line. A read entry that has its data waits until its fill is
written, after which the snoop finds an ordinary held line, while the read
itself is served from the entry's buffer. A line whose WriteBack has not had
its B is answered without PassDirty, as ACE requires while a WriteBack is
outstanding. A non-invalidating snoop gets the data while the write-back
buffer still holds it, and any other snoop waits for the WriteBack's B.

While a snoop is held, lookups and flush steps in the same set of its bank
are refused or wait, so that the snoop's answer and the line's state cannot
diverge.

Ordering
--------

Each port's writes become visible in arrival order, which is the order of the
AW handshakes and, within a burst, address order. The order is kept at commit,
not at issue, so ownership requests of one port go out in any order and in
parallel, and an entry waits only on older entries of its own port. The oldest
uncommitted write of a port waits only on the interconnect. Reads of a port are
answered in request order. Nothing else is ordered. Reads against writes of one
port, and any two requests of different ports, may complete in either order.
The interface specification lists the outcome of every case in which requests
meet on one address or resource.

Throughput
----------

Hits sustain one 16-byte beat per port per cycle, for reads or for writes,
when the four ports use four different banks with whole-line pieces. Fills run
at one line per two cycles, the rate of the 256-bit ACE R channel. Misses are
limited by the ownership entries. An entry is held for the interconnect's
round trip of about 220 cycles, so 16 entries carry about
16 x 64 B / 220 = 4.6 bytes per cycle, from one port or from four. Dirty
evictions do not lower this, because write-backs use their own buffers.

For a workload whose read pieces hit with probability P, the mean read latency
is 6P + t(1 - P) cycles, where t is the miss latency, as in formula (1) of
*Cache-memory of microinstructions in compositional microprogram control
units* (Barkalov, Kovalyov and Babakov). The workload run of the testbench
measures the hit, fill and miss figures (not run yet).

Refusals and replays
====================

A bank refuses a piece that it cannot serve now, and the port presents the
same piece again. Nothing younger of that channel goes ahead of a refused
piece. A piece is refused in these cases:

* it meets a pending line, which is a line that an entry is filling or
  writing,
* it misses and no entry is offered to its bank,
* it misses in a set whose four ways are all in flight,
* it misses, its victim is dirty and the bank's write-back buffer is not
  free,
* it is a write hit behind an uncommitted write of its port, and no entry is
  free,
* a snoop is being answered in the same set of the bank,
* a way of its set that an entry holds fails parity (until the entry rewrites
  that way).

A read piece can take only one of the ``TRACKER_ENTRIES`` ordinary entries.
The reserve entry can be taken only by the oldest uncommitted write of a port.
Without it, reads that wait for RREADY could hold every entry while the master
holds RREADY low until its writes drain, and the write that would drain them
could not take an entry. A read entry whose fill has been written does not
block its line or way, so such reads never make a set fully pending either.
The tracker offers each free ordinary entry to one bank ahead of the lookup
that takes it. A bank that refuses a miss for want of an entry is offered the
next free one first, and an unused offer is taken back from another bank for
it, so a miss can be refused while an entry waits unused at another bank, but
only until the offer moves. The reserve entry is offered to the banks in
turn, for 31 cycles each, so a write that needs it can be refused a few times
before the offer reaches its bank.

A miss to a set whose four ways are all in flight waits until one of them
commits. The oldest uncommitted write of each port waits only on the
interconnect, and the outcome rule keeps younger pieces out of the pipeline,
so every refusal ends.

Protocol models
===============

Two Murphi models check the ownership, snoop and ordering rules of this
document at the smallest size at which requests collide. The message model
covers the ACE exchanges between the block, the interconnect and one other
coherent agent. The pipeline model covers one bank cycle by cycle, with its
tag array, in-flight table, pseudo-LRU and the single tag bypass. Both check
ownership, data, order and deadlock. ``make model`` runs them outside CI, and
``murphi/README.rst`` gives their sizes, run times, what they leave out and the
points their writer had to settle.

Five variants each break one rule and must give a counterexample, and each
counterexample is also a directed test case in ``tests/cases``: B sent when the
write takes its entry (row 12 of the design review), a read replayed after its
fill instead of being served from its entry (row 4), an invalidating snoop
answered at once during a WriteBack (row 6), a lookup without the tag bypass,
and a write hit that commits ahead of an older write of its port.

Every point that the models settle is part of this document. One differs in
form only. The message model refuses a miss to a line whose WriteBack has not
had its B, while the block takes the entry and holds back its ownership
request until the B. Both keep to ACE's rule of one outstanding transaction
per line.

Errors
======

The block detects four kinds of error and reports each with an error bit, a
saturating count and, for the first error after the error bits were cleared,
its bank, set and way.

* Tag parity. Each way's tag and state carry even parity. A way whose parity
  fails reads as invalid. A dirty line in it is lost, which is the reported
  uncorrectable error. The error is reported again by every lookup, snoop or
  flush step that reads the set, until the way is written again by an
  allocation or a flush.
* Hit vector not one-hot. A hit vector with more than one bit uses its lowest
  way.
* Victim not one-hot. A victim that is not one-hot is replaced by the lowest
  way that is not in flight.
* Interconnect error. An error response to ReadUnique or MakeUnique means the
  line is not taken. The entry invalidates its way, and the access that it
  served is answered with SLVERR (its read beats, or the B of its write, whose
  bytes are dropped). An error response to a WriteBack is logged the same
  way, and the line's data is lost.

Each kind can be enabled to raise ``csr_irq``. Parity and the two one-hot
errors can be injected through the registers, one bank at a time, to test the
reporting path. The hit check compares the four hit lines against the codes
with at most one bit set, as the combinational check of Puidenko and
Kharchenko (Table 1) does for four ways, with the all-zero code being a miss.
The victim is held as a two-bit way number, which cannot select two ways, so
its check reports only injected errors. An injected hit error is logged with
the real hit way and does not change the access.

Resets
======

Each domain has its own asynchronous active-low reset (``rst_n`` for the core
domain, ``rst_reg_n`` for the register domain). Each is taken through a
two-flop synchronizer into a synchronous active-high reset of its domain,
because the scan flops have no asynchronous reset. The reset of a domain
therefore both starts and ends two clock edges after its pin changes, and
the pin must be held low across at least one rising edge of a running clock.
In ``test_mode`` the synchronizer is bypassed, so the reset follows the
pin.

``rst_n`` is also the reset of the NoC and ACE interfaces, so the masters on
the NoC and the interconnect are reset with the block, as AXI and ACE require.
A reset of the core domain alone drops every line, entry and write-back buffer,
so dirty data is lost unless software has flushed first. After the reset ends,
the core invalidates its tags for 64 cycles, one set per cycle in every bank.
Until that is done every NoC ready and valid output and every ACE valid and
ready output is low, and ``STATUS.core_ready`` reads 0. The register domain
keeps its values. Accesses to the core-side registers (the flush command and
the event counters) are held until ``STATUS.core_ready`` is 1 again, so a
counter never returns a value that the core has not produced and a flush
command never reaches logic that is in reset. A flush that a core reset
interrupts ends with ``STATUS.flush_aborted`` set. The event counters restart
from 0.

``rst_reg_n`` is likewise the reset of the AXI4-Lite interface. A reset of the
register domain alone returns every register of that domain to its reset value
and holds the ``csr_*`` ready outputs low until it ends. The event counters
belong to the core domain and keep counting. The core keeps running on the
reset values (all error interrupts enabled, no injection).

The exact register behaviour at each reset is given in the interface
specification.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 1.176 ns, ``clk_reg`` 2.352 ns generated from ``clk``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``clk_reg`` at 10 ns, in phase, from the tester
     - ``scan_en`` = 1, ``test_mode`` = 1

``clk_reg`` is divided from ``clk`` by two outside the block, with its rising
edges aligned to every other rising edge of ``clk``, and it enters on its own
pin, so the register port gets its clock at the boundary. The constraints
define it as a clock generated from ``clk``. Uncertainty is 35 ps for setup and
10 ps for hold in both modes. The SS corner (0.63 V, 100 C) sets the clock, and
hold is also met at FF.

The two domains are synchronous, so no crossing needs a synchronizer. A signal
that crosses from ``clk`` to ``clk_reg`` is held for two core cycles, so that
the register domain samples it on one of its edges whatever the phase.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - interface
     - clock
     - input and output delay
     - left inside the block
   * - NoC ports (``noc*``)
     - ``clk``
     - 530 ps
     - 611 ps
   * - ACE port (``ace_*``)
     - ``clk``
     - 470 ps
     - 671 ps
   * - register port (``csr_*``)
     - ``clk_reg``
     - 1,180 ps
     - 1,137 ps

The time left inside the block is the period less the external delay and the
35 ps setup uncertainty. Every pin is captured or driven by a register placed
over it, so each of these paths is one register and a short wire, well inside
the time left. Registers that capture or drive pins are never gated, because
sign-off holds port registers to their mean clock arrival, and a gated
register arrives later than that.

Scan and clock gating
=====================

Every flop is a scan flop (ASAP7 ``SDFH``, which has only QN and no
asynchronous reset). There are 16 chains, each in one clock domain, stitched
by the flow after placement. Fifteen chains carry the core domain, with equal
lengths, and one carries the register domain. At about 1,430 flops per core
chain (an estimate from the cell count), one pattern shifts in 1,430 cycles of
10 ns, or 14.3 us. The RTL has the scan ports, with ``scan_out`` tied low and
``scan_in`` unread until the flow stitches the chains.

Clock gates are the kit's ICG cells behind ``ioc_clock_gate``, with the test
enable on ``scan_en``, so that every gated flop shifts in ``shift`` mode. They
gate the tracker's entry buffers, the write-back buffers and the snoop data,
the ports' write beat buffers, response slots and response order queues, and
the banks' tag stage and output registers. No register that captures or drives
a pin is gated (see `Port budgets`_).

Floorplan
=========

The block is a wide, shallow rectangle whose south edge carries the NoC and ACE
pins in the order of the neighbouring channel. All figures in this section are
estimates until the placed and routed runs give them. Figures that use the
macros' timing or power rest on the kit's typical-only SRAM views and remain
estimates after those runs.

Macros
------

The macros form one row along the north edge, flush with the north core
edge. Banks 0 and 1 are west of the middle, banks 2 and 3 east of it, and a
channel of 21.6 um in the middle holds the register block and the clock
entry. The macros are placed by a script, with their pins on the M4 tracks,
and cells are kept 1.08 um away from every macro.

All signal pins of both macros are on their west edge in R0. The address,
enable and clock pins of a data macro are at the top of that edge (78 to
84 um). A bank's four data macros therefore stand as two mirrored pairs. The
west macro of a pair is R180 and the east one MX, so that both pin edges face
a logic channel of 12.04 um between them, and both flips bring the address
pins to the bottom of the macros, next to the tag macros. The two pairs of a
bank, and neighbouring banks, stand 2.16 um apart (twice the halo), so no row
is left between them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - width
   * - bank: 4 data macros of 16.72 um, 2 channels of 12.04 um, 2.16 um
       between the pairs
     - 93.12 um
   * - four banks, 2.16 um between banks 0 and 1 and between banks 2 and 3,
       21.6 um middle channel
     - 398.4 um

Each bank's two tag macros stand 2.16 um under its two inner data macros,
``u_tag0`` in R180 and ``u_tag1`` in MX. Their pin edges face each other
across the 18.9 um between them, where the bank's lookup logic sits, and the
flips put their read data at the top, next to the data macros' address pins.

Outline
-------

The core is as wide as the macro row, 398.4 um, unless the area would then
make it deeper than half its width, in which case it is made wider and the
extra width is spread over the three gaps between banks. Its height follows
from the area at the starting utilization of 47 %.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - 16 data macros, 16.72 x 84 um
     - 22,472 um\ :sup:`2`
   * - 8 tag macros, 8.36 x 28 um
     - 1,873 um\ :sup:`2`
   * - standard cells, about 50,000 at 0.2 um\ :sup:`2` (estimate)
     - 10,000 um\ :sup:`2`
   * - total
     - 34,345 um\ :sup:`2`
   * - core at 47 %
     - 73,074 um\ :sup:`2`

With the estimated cell area, the core is 398.4 x 183.6 um (680 rows of
0.27 um, raised if needed until the data macros' pins fall on the M4 tracks),
and the die adds 1.08 um on each side. The band under the data macros is
then 99.6 um deep. The cell area is not measured yet. The outline is fixed at
RTL freeze from the first synthesis, which counts every flop at the area of
its scan flop. The estimate keeps the depth under half the width, so only the
height would change, up to a core area of 79,400 um\ :sup:`2`, which is
about 13,000 um\ :sup:`2` of cells.

The utilization is kept low because the block is wire-bound. The free area
must also take the hold buffers that the flow adds at the macro inputs. If
the macros' clock arrival were left to the clock tree, they would be about
five on each of the 3,344 macro inputs (2,208 on the data macros and 1,136 on
the tag macros), or about 975 um\ :sup:`2`, which is 2.5 % of the free area.
Planning the macros' clock arrival keeps the real number far lower.

Band and pins
-------------

The band under the macros holds, from south to north, the port registers in
bit slices over their pins, the crossbar with its per-bank arbiters, and each
bank's pipeline under its macros. The tracker and the ACE master sit under
banks 2 and 3, next to the ACE pins, so that the snoop match stays within one
cycle.

The south edge carries the 2,812 signals of the NoC and ACE ports (1,768 and
1,044), and the north edge the 145 clock, reset, scan and register pins. The
order is given in the interface specification. The south pins are spread
evenly over the whole edge, at a step of the core width divided by 2,813,
alternately on M5 and M7, each on the nearest track of its layer. At a width
of 398.4 um the step is 0.142 um, so pins on one layer are 0.283 um apart,
which is 5.9 M5 tracks (0.048 um pitch) or 4.4 M7 tracks (0.064 um pitch).
The NoC pins take the west 250 um and the ACE pins the east 148 um. Keeping
one free M7 track between two pins on M7 needs a step of only 0.064 um, or
180 um of edge, so the edge holds the pins with a margin of 2.2 times. The
north pins are placed at 0.128 um, over 18.6 um in the middle of the north
edge, above the middle channel.

Bus routing
-----------

The long horizontal buses run on M4 and M6 in the band and on M6 over the
macros, which block only M1 to M4. The widest cut is in the middle of the
block, between banks 1 and 2, with the NoC port slices on its west side and
the tracker on its east side. The widths are those of the RTL's interfaces.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - bus crossing the middle (upper bound)
     - bits
   * - requests to banks 2 and 3 (190 each)
     - 380
   * - read data from banks 2 and 3 (134 each)
     - 268
   * - tracker commands, line data and state to the banks
     - 390
   * - line data from banks 0 and 1 to the tracker (256 each)
     - 512
   * - posted beats, allocations, evictions and completions from banks 0
       and 1
     - 504
   * - read data of entries to the four ports (128 each)
     - 512
   * - total
     - 2,566

At the worst cut, through bank 1, the 99.6 um band offers 2,075 M4 tracks and
1,556 M6 tracks, and M6 over the macros 1,312 more, 4,943 in all, so the buses
use about half of the horizontal tracks there. The longest buses are the
request and response buses of bank 3, about 460 um from the west end of the NoC
pins, and the tracker's buses to bank 0, about 300 um.

Timing budget
-------------

The estimates below take gate delays from the kit's SS LVT tables (about
35 ps for a loaded gate, 70 ps for a flop from clock to output) and macro
timing from the typical-only SRAM views, with a 10 % derate (clock to output
240 ps, setup 55 ps). Wire delay uses the flow's layer resistance and
capacitance for M6 with a buffer every 100 um, about 0.55 ps per um. The
cycle is 1,176 ps, of which 1,141 ps remain after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item (ps)
     - tag stage
     - request leg
     - response leg
   * - launch (macro or flop)
     - 240
     - 70
     - 70
   * - logic
     - 420
     - 80
     - 140
   * - wire
     - 20
     - 250
     - 250
   * - setup at capture
     - 55
     - 55
     - 20
   * - total
     - 735
     - 455
     - 480
   * - margin of 1,141
     - 406
     - 686
     - 661

The tag stage runs from the tag macros' clock at edge 2 to the data macros'
address at edge 3. Its logic is parity over 28 bits in parallel with the
26-bit compare, the hit and one-hot checks, the way select and the address
multiplexer, about 12 gate levels. After the flips the farthest data macro
address pin of a bank is about 35 um from its lookup logic. Unflipped, the
address pins would be at the top of the macros, about 80 um further, which
would cost about 45 ps and more hold buffers on the longer wires. The request
leg runs from the crossbar's output register to the tag macros of the far
bank, about 460 um. The response leg runs from the bank's output register
through the response multiplexer to a port's R output register or slot. The
hold buffers that the macro inputs need (the macros' hold time is 50 ps at
every corner) are placed on the short branches ahead of the address
multiplexer, out of the tag stage's path.

The tracker's snoop match is one cycle from the registered AC request, with a
fan-out to every entry. Placing the tracker next to the ACE pins keeps that
path local.

IR-drop budget
--------------

The specification's limit is a static drop of 3 % on each rail, which is
21 mV at the typical supply of 0.7 V. The grid is designed for 6 mW per data
macro and 2 mW per tag macro, which add 112 mW, or 160 mA, to the workload's
cell power.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - share of the drop
     - limit
     - current
   * - M8 and M9 mesh from the block's M9 pins
     - 7 mV
     - whole block
   * - via stacks to a data macro's M4 pins
     - 7 mV
     - 8.6 mA each
   * - M1 and M2 rails to the cells
     - 7 mV
     - per row

A single-cut via stack from M9 to M4 has about 46 ohm (V4 to V8 in the flow's
resistance settings). To keep a data macro's 8.6 mA within 7 mV, each rail of
each data macro needs at least 57 single-cut stacks. The grid below gives it at
least one M9 strap per net with a stack on each of its 110 M4 supply stripes.
The workload run of the testbench gives the cell power and the grid run gives
the drop (neither has been run yet). The 3 % counts from the block's own M9
pins. The drop in the chip's grid above them adds to it and must fit in the
chip's own share.

Power grid
==========

Signals use M1 to M7, and the grid uses M8 and M9 with rails on M1 and M2.
The block is fed from above through its M9 straps, which are its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - layer
     - use
   * - M1, M2
     - rails under the rows, 0.018 um wide
   * - M8
     - horizontal straps, 1.6 um wide, 10.8 um apart for each net
   * - M9
     - vertical straps, 1.6 um wide, 10.8 um apart for each net, and the
       block's supply pins

Every M9 strap drops a via stack onto the rails it crosses, so no point of a
rail is more than 5.4 um from its feed. Each macro's M4 supply stripes are
tied straight up to the M9 straps that cross the macro. A data macro is
16.72 um wide, so at least one strap of each net crosses it.

Cells and Vt
============

Synthesis is expected to give about 50,000 cells. The estimate per unit is
the tracker 18,000, the write-back buffers 3,000, the four ports 10,000, the
crossbars 6,500, the four banks 11,000, the ACE master 4,500 and the registers
1,500.
The specification's ceiling is 100,000 cells. LVT is the base library, and
SLVT is at most 28 % of the cells.

Memory organisation
===================

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - use
   * - [3:0]
     - byte in a 16-byte beat
   * - [5:4]
     - beat in the line, which is the data macro (quarter) that holds it
   * - [7:6]
     - bank
   * - [13:8]
     - set (64 sets)
   * - [39:14]
     - tag (26 bits)

Consecutive lines go to consecutive banks, so a stream spreads over all four.

Data and tags
-------------

Each bank holds 256 lines of 64 bytes in four ways. Each of its four
``fakeram_256x128`` macros holds one quarter of every line, addressed by
{set, way}, so a beat touches one macro and a line touches all four. The
macros have no write mask, so a beat with partial strobes is read, merged and
written back.

Two ``fakeregfile_64x64`` macros (one read port and one write port) are
addressed by set. ``u_tag0`` holds ways 0 and 1 and ``u_tag1`` ways 2 and 3,
each way in 32 bits of the 64-bit word. The write mask writes one way without
the other.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of a way
     - field
   * - [25:0]
     - tag
   * - [27:26]
     - state: 0 invalid, 1 unique clean, 2 unique dirty, 3 pending
   * - [28]
     - even parity over tag and state
   * - [31:29]
     - zero

The macro returns the old word on a read of an address that is written in the
same cycle. The tag word written at the end of a lookup is therefore forwarded
to a lookup of the same set in the next cycle, which is the only bypass in the
bank. The kit's Verilog views of these macros are not usable for simulation,
so the project keeps its own models with the LEF's pins (read-first on a
same-cycle read and write of one address, outputs held when not enabled).

Pseudo-LRU and in-flight ways
-----------------------------

Each set has a 3-bit tree pseudo-LRU in flops, 192 flops per bank. Bit 0
chooses between ways 0 and 1 and ways 2 and 3, bit 1 chooses within ways 0
and 1, and bit 2 within ways 2 and 3. A hit, and an allocation, turn the
tree's bits on its path away from the way used. All bits are 0 after reset.

The victim of a miss is the lowest invalid way that is not in flight. When
there is none, it is the tree's way, unless that way is in flight, in which
case it is the lowest way that is not in flight. A way is in flight
when it is pending in its tag word or held by an entry.

Each bank keeps its own copy, in flops, of the {set, way} of every tracker
entry in its range. A way in that copy is never chosen as a victim, whatever
its tag word says. This also covers a pending way whose tag word fails parity
and so reads as invalid, which otherwise a second miss could allocate.
