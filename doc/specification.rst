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
425 MHz. This document describes how the block works and how it is laid out.
You will find everything seen at the pins and in the registers in the
interface specification, and the clocks, resets, port budgets and hand-off
views in the integration notes.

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

The tracker size is the parameter ``TRACKER_ENTRIES`` (default 12, legal 12
to 24). The default is the accepted size nearest the planned cell count,
because every accepted size gives more cells than the plan (see `Cells and
Vt`_). One further reserve entry is always present (see `Refusals and
replays`_), so the tracker has ``TRACKER_ENTRIES`` + 1 entries.

Line pieces
-----------

A port splits every burst into line pieces. A piece is the run of beats of one
burst that falls in one 64-byte line, so it has one to four beats and goes to
one bank. Pieces are the unit of arbitration, lookup, refusal and commit.

A port keeps at most one read piece and one write piece in lookup. It presents
the next piece of a channel only after the bank has reported the outcome of
the previous one. The outcome is one of hit (a read hit, or a write that
committed at lookup), entry (the piece is held by an ownership entry),
refused, or refused for want of an entry. Pieces of one channel may go to different banks with different
delays, and a piece must never take an entry or commit ahead of an older piece
that is refused. Waiting for the outcome guarantees this, because no younger
piece of the channel is in any pipeline when an older one is refused.

The bank registers the outcome two cycles after the grant of the piece's first
beat, and the port presents the next piece of the channel in the cycle after
that. The first beats of two pieces of one channel are therefore granted at
least four cycles apart. Whole-line pieces still follow each other back to
back, and a channel of one-beat pieces moves one beat in four cycles. A port's
reads and writes share one request stream, so it sends at most one beat per
cycle into the crossbar and alternates between reads and writes at piece
boundaries when both have a piece ready.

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
       and PLRU update (PLRU flops written at edge 4), outcome registered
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
bound of 7. The latency run of the testbench measures it in every bank, and
the floorplan note gives the result. The spare cycle is kept for a register on the longest request or
response leg in case placed timing asks for one. It would then be added for
every bank alike, so that the latency stays the same in all four.

A bank keeps the beats of a read piece that hits back to back, with no
internal operation between them, so a read piece sees its line at one instant.
Writes use the same stages. A whole beat is written at edge 3. A beat with
partial strobes is read at edge 3, merged and written at edge 4, and it holds
the bank input for that one cycle, because the data macros have no write mask.
A partial beat of a piece whose first beat is known to have missed is only
posted to its entry, so it does not hold the bank input.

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
   * - commit of a merged line
     - 2
     - writes the line merged in the entry's buffer and marks it unique dirty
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
     - visits one way of the flush walk, at most every other cycle

An operation enters the bank between pieces, and a multi-cycle operation is
never interleaved with anything else. A fill may also enter between the beats
of a piece that returns no read data from the bank, which is a write piece or
a read piece whose first beat did not hit (it missed, or the bank refused
it). It writes only a way in flight, which no beat of that
piece touches. A read piece that hits, a fill and a commit each see or change
the line at one instant. An idle bank takes a tracker command in the cycle it
appears, and a busy one at the next boundary between pieces, or for a fill at
the next beat that allows it. When the tracker loads a fill into its idle
command slot, the bank of the fill takes no new piece in the next cycle, so
the fill enters at once. Commands take the bank ahead of new pieces, so fills,
commits and snoops can add to the latency of a hit in the same bank. After a
fill the tracker skips one command load, and after a commit two, so that only
one command uses the data bus at a time.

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
fill cannot starve the read. The entry is freed once its fill has been
written and the port has asked for the last beat of its piece.

Writes
------

A write piece that hits a held line commits at lookup if every earlier write
of its port has committed. Its bytes are then written into the line, which
becomes unique dirty. If an earlier write of the port has not committed yet,
the piece instead takes an ordinary entry (never the reserve entry), which
holds ownership from the start. The line is marked pending, its dirty state
is kept for snoop answers, and the piece's beats and byte-valid mask stay in
the entry until it commits in turn.

A write piece that misses allocates a way, marks it pending, takes an entry
and keeps its beats and mask there. It issues ReadUnique, unless it is a whole
line (four beats with every strobe set) and every earlier uncommitted write of
its port already holds ownership, in which case it issues MakeUnique, which
returns no data. The condition on MakeUnique exists because a snoop may find
the entry before it commits, and only an entry with ownership data can answer
such a snoop with a line (see `Snoops`_). A whole-line write that does not meet
the condition issues ReadUnique like any other write.

The W beats pass a pin register and a two-beat queue in the port before they
reach the piece buffer. This adds one cycle before a write reaches its bank,
and one cycle before its B.

Fills and commits
-----------------

Ownership data returns on the ACE R channel as two 256-bit beats. A read
entry keeps it in its own buffer, and the tracker writes it into the
allocated way over the 256-bit bus from the tracker to the banks, half a line
per cycle. A write entry takes one of two paths. If every earlier write of
its port holds ownership when the data arrives, the data is merged under the
posted bytes in the entry's own buffer, and the commit later writes the whole
line in one two-cycle write. Otherwise the data passes through a single
staging line and is filled into the way, and the ACE R channel is held while
the staging line is busy. PassDirty on the response makes the filled line
unique dirty, and otherwise it is unique clean. A fill whose way still holds
a dirty victim waits until the victim's line has been read out.

The tracker sends one command at a time to the banks, in this order of
priority: a snoop's lookup or line read, a fill, a victim's line read, and a
commit. The bus therefore carries one line per two cycles when only fills are
waiting.

Commits follow an age vector kept for every entry, which holds each port's
writes in arrival order. A write entry commits when it holds ownership, all
its beats have been posted, and every earlier write of its port has
committed. At commit the posted bytes are merged onto the line by the
byte-valid mask (or the merged line is written), the line becomes unique
dirty, the entry is freed and the port is told. A read entry commits when its
fill has been written. From then on it no longer blocks its line or way,
although it stays allocated until it is freed (see `Reads`_).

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
A victim takes no ownership entry. Each bank has its own write-back buffer
(buffer b belongs to bank b, and its WriteBacks carry ``awid`` 28 + b), which
holds the line's data until its W beats have entered the ACE W output and skid
registers and its address until the WriteBack's B, for up to four lines, so
that snoops to the line can still be answered. A miss whose victim is dirty
is refused while the bank's buffer still holds data or four addresses. A
ReadUnique or MakeUnique for a line whose WriteBack has not had its B waits
for that B, because ACE does not allow both at once.

The victim is chosen among the ways that are not in flight, using the tree
pseudo-LRU of the set (see `Memory organisation`_). A way in flight is never
chosen, whatever its tag word says.

Snoops
------

Snoops are taken one at a time and answered in order. The block takes the
next snoop only when the CR and CD transfers of the previous one have left the
pins. The tracker hands a CD beat to the ACE master only when the CD register
is empty, so the two data beats of an answer leave one cycle apart and take
three cycles per line. A skid register on CD would let the snoop end, and a
hit on its set go ahead, while the last beat still waited at the pins. Every snoop except DVM invalidates the line. The block keeps no shared
state, so a line that another master reads cannot remain here, and the line is
given up even on a non-invalidating snoop. A snoop waits only for the block's
own commits and for its own WriteBacks, which the interconnect completes
without a snoop response from this block. No wait can therefore close a loop.
The answer in each state of the line is given in the interface specification.

Several cases need care. A write entry that holds ownership but has not
committed, and is not next to commit, gives the line up and asks for
ownership again. With clean ownership it answers without data. With dirty
ownership (PassDirty, or a write hit on a dirty line) it answers with the
line as it stands in the bank, without its posted bytes. An entry whose
earlier writes of its port all hold ownership is next to commit, so the snoop
waits for the commit and then sees the committed line. A read entry that has
its data waits until its fill is written, after which the snoop finds an
ordinary held line, while the read itself is served from the entry's buffer.
MakeInvalid on a dirty held line or on an entry that holds ownership is
answered without reading data, and the dirty data is dropped.

A line whose WriteBack has not had its B is answered without PassDirty, as
ACE requires while a WriteBack is outstanding. A non-invalidating snoop gets
the data while the write-back buffer still holds it. Any other snoop, and any
snoop after the data has left, waits for the WriteBack's B and is then
answered as a line not held.

While a snoop is active, the first beat of any piece to the snooped set of
that bank is refused, and the flush walk pauses on that set, so that the
snoop's answer and the line's state cannot diverge.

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
round trip of 220 cycles, from the AR handshake to the first R beat, plus 9 to
11 cycles in the block: the second R beat, the R pin register, 4 cycles in
which the fill is written and the port reads the beats, the offer and
allocation registers of the next miss, and its AR register. An entry is
therefore used again every 229 cycles for read misses and about 231 for
partial write misses. With 16 to 24 entries, misses from the four ports that
evict dirty lines take up to about 235 cycles a round. So each entry carries
0.27 to 0.2795 bytes per cycle at every legal ``TRACKER_ENTRIES``, 3.33
bytes per cycle at 12 entries. This is below the limit of 0.2844 per entry (4.55 bytes
per cycle at 16 entries), which needs an entry used again within 225 cycles,
so that a waiting miss reaches its bank's lookup in the cycle after the last R
beat is taken.

These figures assume that the interconnect gives a WriteBack's B within 20
cycles of its last W beat. A miss whose victim is dirty is refused while its
bank has four WriteBacks waiting for their B, so a bank carries at most four
dirty victims per B round trip. With a B 220 cycles after the last W beat,
misses that evict dirty lines fall to about 0.26 bytes per cycle per entry at
12 entries, 0.23 at 16, 0.18 at 20 and 0.15 at 24, depending on how they fall
over the banks.

Three rules keep the cycles in the block to that number. The last R beat of an
entry loads the entry's fill, or the commit of a write that is next in its
port's order, straight into the tracker's command slot, without a cycle for
the entry's state to change. A read entry counts as filled from the cycle in
which its last R beat is taken, so with back-to-back beats its port starts on
the first half of the line while the second is written. The port reads each
beat two cycles after it asks, by which time the response of both beats is in,
so an error on either beat reaches every beat of the read. The interconnect
may leave idle cycles between the two beats, which only delays the read. At the bank, fills go ahead of new pieces as described in
`Bank operations`_.

The workload run of the testbench measures these figures. Its miss figure is
the lowest of its miss phases (read misses from one port and from four,
whole-line and partial write misses, and read misses that evict dirty lines).

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - specification
     - measured (``+test=workload``, commit 20e019b)
   * - hit bytes per port and cycle
     - 16
     - 16.0
   * - cycles per fill
     - 2 at most
     - 2.0
   * - miss bytes per cycle per entry
     - 0.2844 at least
     - 0.27746 (3.3295 bytes per cycle at 12 entries), missed

The run takes each miss phase over whole rounds of the entries, from the last
R beat of one line to that of the line a whole number of rounds later, with
the first R beat of every ownership answer 220 cycles after its AR and the two
beats back to back. The miss figure is the lowest phase, partial write misses
from one port (3.3295 bytes per cycle, 230.7 cycles a round). Read misses from
one port and from four reach 3.3488 (229.3 cycles a round). The run records on
miss throughput give each change that was tried and its figure.

For a workload whose read pieces hit with probability P, the mean read latency
is 6P + t(1 - P) cycles, where t is the miss latency, as in formula (1) of
*Cache-memory of microinstructions in compositional microprogram control
units* (Barkalov, Kovalyov and Babakov).

Refusals and replays
====================

A bank refuses a piece that it cannot serve now, and the port presents the
same piece again. Nothing younger of that channel goes ahead of a refused
piece. A piece is refused in these cases:

* it meets a pending line, which is a line that an entry is filling or
  writing,
* it misses and its bank holds no offered entry, or used its offer in the
  previous cycle (refused for want of an entry),
* it misses in a set whose four ways are all in flight or pending,
* it misses, its victim is dirty and the bank's write-back buffer is busy,
* it is a write hit behind an uncommitted write of its port, and no entry is
  free,
* its first beat arrives while a snoop is active in the same set of the
  bank,
* a way of its set that is in flight fails parity.

A piece refused only for want of an entry is presented again when the tracker
wakes its bank, or after 63 cycles. The tracker wakes every bank when an
entry is free, when a read entry has its ownership data, or when a port's
oldest write holds ownership, and it wakes one bank when it offers that bank
an entry or the reserve entry.

The tracker offers each free ordinary entry to one bank ahead of the lookup
that takes it, and each bank holds at most one offered entry. A bank that
refused a miss for want of an entry wants one until a lookup there succeeds.
A bank that wants an entry is served first, then a bank whose crossbar output
holds the first beat of a piece, so that a miss can find the entry at its
lookup. While fewer than four entries are free, only banks that want one get
offers, and an idle offer in another bank is taken back for them. A bank can
use its offer at most every other cycle, so a second miss in the next cycle
is refused and presented again.

A read piece can take only one of the ``TRACKER_ENTRIES`` ordinary entries.
The reserve entry can be taken only by a write whose port holds no write
entry, which is the port's oldest uncommitted write. Without it, reads that
wait for RREADY could hold every entry while the master holds RREADY low until
its writes drain, and the write that would drain them could not take an
entry. A read entry whose fill has been written does not block its line or
way, so such reads never make a set fully pending either. The reserve entry
is offered to the banks in turn, for 31 cycles each with one idle cycle
between turns, so a write that needs it can be refused a few times before the
offer reaches its bank.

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

* Tag parity. Each way's tag and state carry even parity. A parity error on a
  way that is in flight refuses the lookup (see `Refusals and replays`_). Any
  other failing way reads as invalid, and a dirty line in it is lost, which
  is the reported uncorrectable error. Every lookup, snoop or flush step that
  sees a failing way reports it again, the lowest failing way first, until
  the way is written again by an allocation. The flush walk writes it
  invalid.
* Hit vector not one-hot. A hit vector with more than one bit uses its lowest
  way.
* Victim not one-hot. The check is made on the final victim vector (see
  `Pseudo-LRU and in-flight ways`_). When it fails, the lowest way that is
  neither in flight nor pending is used.
* Interconnect error. An error response on either beat of ReadUnique, or to
  MakeUnique, means the line is not taken. A read gets SLVERR on its beats. A write commits in its
  turn with SLVERR, and its bytes are dropped. The pending way is
  invalidated. An error response to a WriteBack counts as an interconnect
  error, and the line's data is lost.

R beats whose ID no entry is waiting for are taken and dropped. Each kind of
error can be enabled to raise ``csr_irq``. Parity and the two one-hot errors
can be injected through the registers, one bank at a time, to test the
reporting path (interface specification, section Error injection). The hit
check compares the four hit lines against the codes with at most one bit set,
as the combinational check of Puidenko and Kharchenko (Table 1) does for four
ways, with the all-zero code being a miss.

Resets
======

Each domain has its own asynchronous active-low reset (``rst_n`` for the core
domain, ``rst_reg_n`` for the register domain). Each is taken through a
two-flop synchronizer into a synchronous active-high reset of its domain,
because the scan flops have no asynchronous reset. The synchronized reset
therefore rises just after the second clock edge after its pin falls and falls
just after the second edge after the pin rises, so the logic is reset at the
edges from the third after the fall to the second after the rise. The pin
must be held low across at least one rising edge of a running clock. The
ready and valid outputs are gated with the synchronized reset, so they are
low from the second edge after the fall and at every edge at which the logic
behind them is reset.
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
belong to the core domain and keep counting. The core keeps running, on the
reset values (all error interrupts enabled, no injection) once the reset has
acted.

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

Clock tree
----------

The tree is built by the flow's tree builder from ``clk`` and ``clk_reg``,
with the project's hooks before and after it (``flow/clock_tree.tcl`` and
``flow/clock_tree_repair.tcl``):

* The 32 clock pins of the macros (one on each data macro, ``rclk`` and
  ``wclk`` on each tag macro) are taken off the clock net before the tree is
  built, and each is then joined to the nearest leaf net of the ungated core
  tree. The builder would otherwise give them a tree of their own, clocked
  well ahead of the registers that feed them, and every macro input would
  need hold buffers.
* ``clk_reg`` reaches about 200 registers and its own tree is far shorter than
  the core's. Buffers are added at the ``clk_reg`` pin until its mean arrival
  at SS is within 15 ps of that of ``clk``, because the two clocks have their
  edges together at the pins and the crossings between them are timed as
  synchronous.
* The constraints are then read again, so that the port budgets count from
  the mean arrival of each built tree, and setup and hold are repaired at
  both corners.

Run f1 (placement of run r4) gave a mean arrival of 466 ps for ``clk`` at SS
and 87 ps for ``clk_reg`` before the delay, and 476 ps with 16 BUFx4 cells
(312 ps and 281 ps at FF). Clock gates sit at the top of their gated
branches, so a gate's enable is due earlier than a register's input by the
latency of the branch below it. The enables must come from registers through
a few gates only.

Port budgets
------------

The integration notes give the input and output delay of each interface, as
the constraints set it, and the time that it leaves inside the block. Every
pin is meant to be captured or driven by a register placed over it, so that
each of these paths is one register and a short wire. The ready and valid
outputs add one gate, which holds them low during a reset. Every ACE input is
captured in a register at the pins. R beats go into a pin register and then
a two-beat queue, and ``ace_rready`` is lowered one beat early to cover the
beat in the pin register. AR, AW, W and CR each have an output register and a
skid register beside it, so the tracker sees a registered ready, and CD has
its output register only (see `Snoops`_). On a NoC port, ``rready`` and
``bready`` move beats only between the output register and a skid register
beside it, and W data, strobes and valid are captured in a pin register with
a two-beat queue behind it. The NoC AR inputs are not registered at the
pins, because a pin register there would add a cycle to the read hit. Only
one decision uses them, whether a piece is taken straight from the pins, and
the request register, the slot count and the slot tail get the pin values
through one final multiplexer. Registers that capture or drive pins are never
gated, because sign-off holds port registers to their mean clock arrival, and
a gated register arrives later than that.

Scan and clock gating
=====================

Every flop is a scan flop (ASAP7 ``SDFH``, which has only QN and no
asynchronous reset). There are 16 chains, each in one clock domain, stitched
by the flow after global placement. Fifteen chains carry the core domain,
with equal lengths, and one carries the register domain. Run r6 has 37,357
flops, so a core chain holds about 2,477 of them, and one pattern shifts in
about 2,480 cycles of 10 ns, or 24.8 us. The RTL has the scan ports, with
``scan_out`` tied low and ``scan_in`` unread until the flow stitches the
chains.

Each core chain takes one vertical slice of the core. Within a slice, the
flops of one clock branch (one clock gate, or the ungated tree) are stitched
one after another through bands of rows, and the branches follow each other
in the same order. A shift path then joins two branches only where one ends,
788 times in the 16 chains of run r8. Stitched by place alone (runs r6 and
r7), almost every shift path joined two branches, whose clock arrivals differ
by more than a shift path's delay, and the clock tree's hold repair added
23,000 to 27,000 buffers.

Clock gates are the kit's ICG cells behind ``ioc_clock_gate``, with the test
enable on ``scan_en``, so that every gated flop shifts in ``shift`` mode. They
gate the tracker's entry buffers, the write-back buffers and the snoop data,
the ports' write beat buffers, response slots and response order queues, and
the banks' tag stage and output registers. No register that captures or drives
a pin is gated (see `Port budgets`_).

Floorplan
=========

The block is a wide, shallow rectangle whose south edge carries the NoC and ACE
pins in the order of the neighbouring channel. The outline comes from the
synthesis of run r6, and the floorplan note gives it with the placed macro
positions. Timing and IR-drop figures in this section are estimates until the
placed and routed runs give them. Figures that use the macros' timing or
power rest on the kit's typical-only SRAM views and remain estimates after
those runs.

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

Each bank's two tag macros stand 8.64 um under its two inner data macros,
``u_tag0`` in R180 and ``u_tag1`` in MX. Their pin edges face each other
across the 18.9 um between them, where the bank's lookup logic sits, and the
flips put their read data at the top, next to the data macros' address pins.
The 8.64 um are both halos and a corridor of 24 rows, which keeps M2 and M4
open across the bank above the tags. With the tags 2.16 um under the data
macros (run r7), buses to the outer banks crossed the tags of banks 1 and 2
on M6 alone, and global routing overflowed there.

Outline
-------

The core is as wide as the macro row, 398.4 um, unless the area would then
make it deeper than half its width, in which case it is made wider and the
extra width is spread evenly over the three gaps between banks. Its height
follows from the area at the starting utilization of 47 %, in whole rows of
0.27 um, raised until the data macros' pins fall on the M4 tracks. The
outline script measures the synthesized cells and counts every flop at the
area of its scan flop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan (estimate)
     - run r6
   * - standard cells
     - 10,000 um\ :sup:`2` (50,000 cells)
     - 28,841 um\ :sup:`2`
   * - 16 data macros (16.72 x 84 um) and 8 tag macros (8.36 x 28 um)
     - 24,345 um\ :sup:`2`
     - 24,344 um\ :sup:`2`
   * - core area at 47 %
     - 73,074 um\ :sup:`2`
     - 113,161 um\ :sup:`2`
   * - core
     - 398.4 x 183.6 um
     - 479.520 x 239.760 um

At run r6's area a core as wide as the macro row would be deeper than half its
width, so the core is widened to 479.520 um and 27.04 um are added to each of
the three gaps between banks. Its 888 rows give 239.76 um, which puts the
data macros' pins on the M4 tracks, at 46.26 % utilization. The die adds
1.08 um on each side (481.680 x 241.920 um). The band under the data macros
is 155.76 um deep. The outline is fixed at RTL freeze, which has not been
declared.

The utilization is kept low because the block is wire-bound. The free area
must also take the hold buffers that the flow adds at the macro inputs. If
the macros' clock arrival were left to the clock tree, they would be about
five on each of the 3,344 macro inputs (2,208 on the data macros and 1,136 on
the tag macros), or about 975 um\ :sup:`2`, which is 1.6 % of the free area
of run r6's outline. Planning the macros' clock arrival keeps the real number
far lower.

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
alternately on M5 and M7, each on the nearest track of its layer. At run r6's
width of 479.520 um the step is 0.170 um, so pins on one layer are 0.341 um
apart, which is 7.1 M5 tracks (0.048 um pitch) or 5.3 M7 tracks (0.064 um
pitch). The NoC pins take the west 301 um and the ACE pins the east 178 um.
Keeping one free M7 track between two pins on M7 needs a step of only
0.064 um, or 180 um of edge, so the edge holds the pins with a margin of 2.7
times. The north pins are placed at 0.128 um, over about 18.5 um in the
middle of the north edge, above the middle channel.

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

At the worst cut, through bank 1, the 155.76 um band of run r6's outline
offers about 3,240 M4 tracks and 2,430 M6 tracks, and M6 over the macros 1,312
more, about 6,990 in all, so these buses use under two fifths of the
horizontal tracks there. This count leaves out the local wiring of the logic
that the placer puts in the channels and gaps of the macro row, which can
only cross the macros on M6. Global routing of a placement made for timing
alone overflowed there, over banks 1 and 2 (runs f1 and r6), and the
placement now uses the routability loop (run r7). The longest buses are the request and response buses of bank 3,
whose lookup logic lies about 420 um from the west end of the NoC pins, and
the tracker's buses to bank 0, about 300 um.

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
     - 230
     - 230
   * - setup at capture
     - 55
     - 55
     - 20
   * - total
     - 735
     - 435
     - 460
   * - margin of 1,141
     - 406
     - 706
     - 681

The tag stage runs from the tag macros' clock at edge 2 to the data macros'
address at edge 3. Its logic is parity over 28 bits in parallel with the
26-bit compare, the hit and one-hot checks, the way select and the address
multiplexer, about 12 gate levels. After the flips the farthest data macro
address pin of a bank is about 35 um from its lookup logic. Unflipped, the
address pins would be at the top of the macros, about 80 um further, which
would cost about 45 ps and more hold buffers on the longer wires. The request
leg runs from the crossbar's output register to the tag macros of the far
bank, about 420 um. The response leg runs from the bank's output register
through the response multiplexer to a port's R output register or slot. The
hold buffers that the macro inputs need (the macros' hold time is 50 ps at
every corner) are placed on the short branches ahead of the address
multiplexer, out of the tag stage's path.

The tracker compares the snoop address with every entry, queued request and
write-back line in the cycle after the AC request is taken, and registers the
compares. The answer is decided from those registers in the next cycle, which
is the cycle in which it was decided before, so the snoop's timing at the pins
does not change. Placing the tracker next to the ACE pins keeps that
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
The cell power is to come from the activity of the workload run of the
testbench, and the drop from the grid run. Neither the power analysis nor the
grid run has been made yet. The 3 % counts from the block's own M9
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
     - horizontal straps, 0.12 um wide, each on a rail of its own net, 10.8 um
       apart for each net
   * - M9
     - vertical straps, 0.8 um wide, 4.32 um apart for each net (the nets
       alternate every 2.16 um), and the block's supply pins

Every M9 strap drops a via stack, one cut wide, onto each rail of its net
that it crosses, so no point of a rail is more than 2.16 um from its feed.
The stack's pads on the signal layers M3 to M7 are each layer's wire width
across its direction (V5 is the kit's VIA56), so that each keeps as few
tracks from the signals as a wire does. Each macro's M4 supply stripes are
tied straight up to the M9 straps that cross the macro. A tag macro is 8.36 um
wide and a data macro 16.72 um wide, so at least one strap of each net crosses it.

Cells and Vt
============

The plan estimated about 50,000 cells. Synthesis gives far more, and the
plan's figure cannot be reached, because the storage that the function needs
is itself about 20,000 flops (the entry buffers, the write-back lines, the
port slots and the W buffers), and every flop comes with the multiplexers
that load and select it. The estimates per unit below come from synthesis of
each unit alone, at 12 entries.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - unit
     - plan
     - unit synthesis (estimate)
   * - tracker with the write-back buffers
     - 21,000
     - about 67,000 (13 entry buffers of about 2,200 each)
   * - four ports
     - 10,000
     - about 33,200 (8,300 each)
   * - four banks
     - 11,000
     - about 24,000 (6,000 each)
   * - ACE master
     - 4,500
     - about 4,900
   * - crossbars and registers
     - 8,000
     - not counted alone

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 16 18

   * - run
     - RTL commit
     - ``TRACKER_ENTRIES``
     - cells
     - flops
     - area with macros
   * - r1
     - a5c7c95
     - 16
     - 266,328
     - 40,124
     - 57,794 um\ :sup:`2`
   * - r2
     - 858531a
     - 12
     - 176,904
     - 34,122
     - 48,148 um\ :sup:`2`
   * - r6
     - 9d29e86
     - 12
     - 190,581
     - 37,357
     - 49,967 um\ :sup:`2`

Each run is flow synthesis of the whole block, and the macros make up
24,345 um\ :sup:`2` of each area. Every accepted tracker size gives more cells
than the first plan, so ``TRACKER_ENTRIES`` is 12, the accepted size nearest the
planned count. The plan is therefore corrected to about 175,000 cells at 12
tracker entries, with a ceiling of 350,000. The size check of the sign-off
command counts 173,537 cells without buffers and ties in the frozen RTL's
netlist (run r13) and passes against that plan. LVT is the base library, and SLVT is at
most 28 % of the cells. Synthesis maps to LVT only, and SLVT enters with
timing repair: 0.1 % of the cells placed in run r6 and 1.2 % after the clock
tree and its repair in run f1 (``make check-final`` measures the share).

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
to a lookup of the same set in the next cycle. This is the only bypass of
macro data in the bank (the PLRU bits and the in-flight ways are forwarded
between flops, as `Pseudo-LRU and in-flight ways`_ describes). The bypass register holds the registered parts of that word (the lookup
tag, the walked tag, their parity bits and a few select bits), and the next
lookup rebuilds the word from them. The compare and way select of one lookup
therefore never reach the register's inputs, and no cycle is added. The kit's Verilog views of these macros are not usable for simulation,
so the project keeps its own models with the LEF's pins (read-first on a
same-cycle read and write of one address, outputs held when not enabled).

Pseudo-LRU and in-flight ways
-----------------------------

Each set has a 3-bit tree pseudo-LRU in flops, 192 flops per bank. Bit 0
chooses between ways 0 and 1 and ways 2 and 3, bit 1 chooses within ways 0
and 1, and bit 2 within ways 2 and 3. A hit, and an allocation, turn the
tree's bits on its path away from the way used. All bits are 0 after reset.

The tree of the next lookup's set is read one cycle ahead, with the update of
the lookup in progress applied, and registered. The update itself is held for
one cycle and written into the set's flops at edge 4, so the late way select
reaches only the held update and not the 192 flops. Neither changes what the
ports or registers show.

A way may be chosen as a victim when it is neither in flight (held by an
entry) nor pending in its tag word. The victim of a miss is the lowest invalid
way of those. When there is none, it is the tree's way if that way may be
chosen, and otherwise the lowest way that may. The one-hot check of `Errors`_
is made on this final victim vector.

Each bank keeps its own copy, in flops, of the {set, way} of every tracker
entry in its range. A way in that copy is never chosen as a victim, whatever
its tag word says. The copy is written from the bank's allocation record one
cycle after the lookup, and the in-flight ways of the next lookup's set are
compared one cycle ahead, with the pending allocation record and the current
lookup's allocation included, so that a way is blocked from the cycle after it
is allocated. This also covers a pending way whose tag word fails parity
and so reads as invalid, which otherwise a second miss could allocate.
