======================
BERNAU-IOC interface
======================

This document gives everything that you can see at the pins and in the
registers of ``bernau_ioc``, fully enough to verify the block from. The block
has four AXI4 slave ports from the I/O NoC (``noc0_*`` to ``noc3_*``), one ACE
master to the coherent interconnect (``ace_*``), an AXI4-Lite register port
(``csr_*``) with an interrupt, and clock, reset and scan pins. The NoC and ACE
ports (2,812 signals) are on the south edge. The other 145 pins are on the
north edge.

Direction is given from the block's side. Every NoC and ACE output is driven
by a register, except the outputs that the tables give as constants, and every
NoC and ACE input is captured by a register, with no clock gate on either. The
ready and valid outputs, and ``ace_rack`` and ``ace_wack``, also pass one gate
that holds them low while the second flop of their domain's reset
synchronizer is set, in ``test_mode`` too.

Clock, reset and test pins
==========================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - pin
     - width
     - dir
     - use
   * - ``clk``
     - 1
     - in
     - core clock, 1.176 ns
   * - ``clk_reg``
     - 1
     - in
     - register clock, 2.352 ns, divided from ``clk`` outside the block, its
       rising edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - 1
     - in
     - reset of the core domain and of the NoC and ACE interfaces, active
       low, asynchronous
   * - ``rst_reg_n``
     - 1
     - in
     - reset of the register domain and of the AXI4-Lite interface, active
       low, asynchronous
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs, chains 0 to 14 on ``clk`` and chain 15 on
       ``clk_reg``
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs (low until the chains are stitched)

NoC ports
=========

Each port ``nocK_`` (K = 0 to 3) is an AXI4 slave with 128-bit data, 40-bit
address and 6-bit ID. It has 442 signals, in the channel order AW, W, B, AR,
R and in the signal order of the tables below.

.. list-table:: AW channel (73 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``awid``
     - 6
     - in
     - write ID, returned in ``bid``
   * - ``awaddr``
     - 40
     - in
     - byte address of the first beat, bits [3:0] not read
   * - ``awlen``
     - 8
     - in
     - beats minus one
   * - ``awsize``
     - 3
     - in
     - must be 4 (16 bytes)
   * - ``awburst``
     - 2
     - in
     - must be INCR (01)
   * - ``awlock``
     - 1
     - in
     - not read, every access is normal
   * - ``awcache``
     - 4
     - in
     - not read
   * - ``awprot``
     - 3
     - in
     - not read
   * - ``awqos``
     - 4
     - in
     - not read
   * - ``awvalid``
     - 1
     - in
     -
   * - ``awready``
     - 1
     - out
     -

.. list-table:: W channel (147 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``wdata``
     - 128
     - in
     -
   * - ``wstrb``
     - 16
     - in
     - byte strobes
   * - ``wlast``
     - 1
     - in
     - not read, ``awlen`` gives the length
   * - ``wvalid``
     - 1
     - in
     -
   * - ``wready``
     - 1
     - out
     -

.. list-table:: B channel (10 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``bid``
     - 6
     - out
     - ``awid`` of the burst
   * - ``bresp``
     - 2
     - out
     - OKAY or SLVERR
   * - ``bvalid``
     - 1
     - out
     -
   * - ``bready``
     - 1
     - in
     -

.. list-table:: AR channel (73 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``arid``
     - 6
     - in
     - read ID, returned in ``rid``
   * - ``araddr``
     - 40
     - in
     - byte address of the first beat, bits [3:0] not read
   * - ``arlen``
     - 8
     - in
     - beats minus one
   * - ``arsize``
     - 3
     - in
     - must be 4 (16 bytes)
   * - ``arburst``
     - 2
     - in
     - must be INCR (01)
   * - ``arlock``
     - 1
     - in
     - not read, every access is normal
   * - ``arcache``
     - 4
     - in
     - not read
   * - ``arprot``
     - 3
     - in
     - not read
   * - ``arqos``
     - 4
     - in
     - not read
   * - ``arvalid``
     - 1
     - in
     -
   * - ``arready``
     - 1
     - out
     -

.. list-table:: R channel (139 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``rid``
     - 6
     - out
     - ``arid`` of the burst
   * - ``rdata``
     - 128
     - out
     -
   * - ``rresp``
     - 2
     - out
     - OKAY or SLVERR
   * - ``rlast``
     - 1
     - out
     - last beat of the burst
   * - ``rvalid``
     - 1
     - out
     -
   * - ``rready``
     - 1
     - in
     -

ACE port
========

The ACE master ``ace_`` has 256-bit data, 40-bit address and 5-bit ID. It has
1,044 signals, in the channel order AR, R, AW, W, B, AC, CR, CD and in the
signal order of the tables below. The values that the block always drives are
given in the tables.

.. list-table:: AR channel (80 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``arid``
     - 5
     - out
     - ownership entry index, 0 to ``TRACKER_ENTRIES`` (the last is the
       reserve entry)
   * - ``araddr``
     - 40
     - out
     - line address, bits [5:0] zero
   * - ``arlen``
     - 8
     - out
     - 1
   * - ``arsize``
     - 3
     - out
     - 5
   * - ``arburst``
     - 2
     - out
     - INCR (01)
   * - ``arlock``
     - 1
     - out
     - 0
   * - ``arcache``
     - 4
     - out
     - 1111
   * - ``arprot``
     - 3
     - out
     - 000
   * - ``arqos``
     - 4
     - out
     - 0000
   * - ``ardomain``
     - 2
     - out
     - 01 (inner shareable)
   * - ``arsnoop``
     - 4
     - out
     - 0111 ReadUnique, 1100 MakeUnique
   * - ``arbar``
     - 2
     - out
     - 00
   * - ``arvalid``
     - 1
     - out
     -
   * - ``arready``
     - 1
     - in
     -

.. list-table:: R channel (269 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``rid``
     - 5
     - in
     - entry index of the request (beats with an ID that no entry waits
       for are taken and dropped)
   * - ``rdata``
     - 256
     - in
     - line data, bytes 0 to 31 of the line in the first beat
   * - ``rresp``
     - 4
     - in
     - [1] error on either beat, [2] PassDirty from the beat with
       ``rlast``, [0] and [3] (IsShared) ignored
   * - ``rlast``
     - 1
     - in
     -
   * - ``rvalid``
     - 1
     - in
     -
   * - ``rready``
     - 1
     - out
     -
   * - ``rack``
     - 1
     - out
     - one cycle, the cycle after the R handshake with ``rlast``

.. list-table:: AW channel (79 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``awid``
     - 5
     - out
     - 28 + bank of the write-back buffer (28 to 31)
   * - ``awaddr``
     - 40
     - out
     - line address, bits [5:0] zero
   * - ``awlen``
     - 8
     - out
     - 1
   * - ``awsize``
     - 3
     - out
     - 5
   * - ``awburst``
     - 2
     - out
     - INCR (01)
   * - ``awlock``
     - 1
     - out
     - 0
   * - ``awcache``
     - 4
     - out
     - 1111
   * - ``awprot``
     - 3
     - out
     - 000
   * - ``awqos``
     - 4
     - out
     - 0000
   * - ``awdomain``
     - 2
     - out
     - 01 (inner shareable)
   * - ``awsnoop``
     - 3
     - out
     - 011 WriteBack
   * - ``awbar``
     - 2
     - out
     - 00
   * - ``awvalid``
     - 1
     - out
     -
   * - ``awready``
     - 1
     - in
     -

.. list-table:: W channel (291 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``wdata``
     - 256
     - out
     - line data, bytes 0 to 31 in the first beat
   * - ``wstrb``
     - 32
     - out
     - all ones
   * - ``wlast``
     - 1
     - out
     - second beat
   * - ``wvalid``
     - 1
     - out
     -
   * - ``wready``
     - 1
     - in
     -

.. list-table:: B channel (10 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``bid``
     - 5
     - in
     - ``awid`` of the WriteBack
   * - ``bresp``
     - 2
     - in
     -
   * - ``bvalid``
     - 1
     - in
     -
   * - ``bready``
     - 1
     - out
     -
   * - ``wack``
     - 1
     - out
     - one cycle, the cycle after the B handshake

.. list-table:: AC channel (49 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``acaddr``
     - 40
     - in
     - snooped address, bits [5:0] ignored
   * - ``acsnoop``
     - 4
     - in
     - snoop type
   * - ``acprot``
     - 3
     - in
     - not read
   * - ``acvalid``
     - 1
     - in
     -
   * - ``acready``
     - 1
     - out
     -

.. list-table:: CR channel (7 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``crresp``
     - 5
     - out
     - [4] WasUnique, [3] IsShared, [2] PassDirty, [1] Error,
       [0] DataTransfer
   * - ``crvalid``
     - 1
     - out
     -
   * - ``crready``
     - 1
     - in
     -

.. list-table:: CD channel (259 signals)
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``cddata``
     - 256
     - out
     - line data, bytes 0 to 31 in the first beat
   * - ``cdlast``
     - 1
     - out
     - second beat
   * - ``cdvalid``
     - 1
     - out
     -
   * - ``cdready``
     - 1
     - in
     -

Register port
=============

The register port is an AXI4-Lite slave with 32-bit data and a 12-bit byte
address, clocked by ``clk_reg`` and reset by ``rst_reg_n``. It has 106
signals, and with ``csr_irq`` the register group has 107 pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - width
     - dir
     - use
   * - ``csr_awaddr``
     - 12
     - in
     - byte address, bits [1:0] not read
   * - ``csr_awvalid``
     - 1
     - in
     -
   * - ``csr_awready``
     - 1
     - out
     -
   * - ``csr_wdata``
     - 32
     - in
     - bits [31:6] not read
   * - ``csr_wstrb``
     - 4
     - in
     - only bit 0 is read
   * - ``csr_wvalid``
     - 1
     - in
     -
   * - ``csr_wready``
     - 1
     - out
     -
   * - ``csr_bresp``
     - 2
     - out
     - always OKAY
   * - ``csr_bvalid``
     - 1
     - out
     -
   * - ``csr_bready``
     - 1
     - in
     -
   * - ``csr_araddr``
     - 12
     - in
     - byte address, bits [1:0] not read
   * - ``csr_arvalid``
     - 1
     - in
     -
   * - ``csr_arready``
     - 1
     - out
     -
   * - ``csr_rdata``
     - 32
     - out
     -
   * - ``csr_rresp``
     - 2
     - out
     - always OKAY
   * - ``csr_rvalid``
     - 1
     - out
     -
   * - ``csr_rready``
     - 1
     - in
     -
   * - ``csr_irq``
     - 1
     - out
     - interrupt, active high, level

Pin order
=========

The south edge takes the NoC ports from the west end and the ACE port at the
east end. The NoC ports interleave signal by signal. Each port's 442 signals
are numbered in the order of the tables above, with every bus least
significant bit first, and the edge takes signal 0 of ``noc0``, ``noc1``,
``noc2``, ``noc3``, then signal 1 of each, and so on to signal 441. The ACE
port's 1,044 signals follow in the order of its tables, bus bits least
significant first, ending at the east end. The pins are spread evenly over
the edge and alternate between M5 and M7, starting with M5 at the west end.

The north-edge pins sit in the middle of that edge, over the channel between
banks 1 and 2, alternating between M5 and M7 in this order from the west: the
register port in the order of its table with ``csr_irq`` last, then
``clk_reg``, ``rst_reg_n``, ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``,
then ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and so on
to chain 15.

NoC port behaviour
==================

Bursts
------

A supported burst is INCR with a beat size of 16 bytes (``AxSIZE`` = 4) and
any length from 1 to 256 beats. A burst must not cross a 4 KB boundary, which
is the master's obligation, and the block does not check it. ``AxLOCK`` = 1 is
treated as a normal access and answered OKAY, which AXI allows for a slave
without exclusive access support. Address bits [3:0] are not read, so the
first beat is the aligned 16-byte beat that holds the address, and a write's
strobes select its bytes. The length comes from ``AxLEN`` alone, and
``wlast`` is not read.

Any other burst (FIXED, WRAP, the reserved type or a narrow size) is answered
with SLVERR on every beat. The port still cuts it into pieces of up to four
beats, but none of them reaches a bank. Such a read returns zero data on each
of its beats. Such a write takes all its W beats, changes nothing, and gets
its B after its last W beat.

Acceptance
----------

You can rely on these acceptance rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - channel
     - the port accepts a transfer when
   * - AR
     - every piece of the previous read burst has been presented to a bank,
       or, for an unsupported burst, queued for its SLVERR beats
   * - AW
     - the previous write burst has been moved to the W side, which happens
       once the W beats of the burst before it have all arrived and fewer
       than ``TRACKER_ENTRIES`` + 4 write bursts wait for their B
   * - W
     - the AW of its burst has been accepted, a piece buffer is free (the
       port has two, of one piece each), and the W queue has room

W beats that arrive ahead of their AW wait, because ``wready`` stays low
until the AW is accepted. W data, strobes and valid are captured in a register
at the pins with a two-beat queue behind it, and ``wready`` is raised only
when the queue can take both the beat in that register and the next one. The
register and queue add one cycle before a write reaches its bank, and one
cycle to the time until its B. The AR
inputs have no pin register, because one would add a cycle to the read hit. A port presents a read piece only when its eight
response slots have room for all the piece's beats. A piece taken straight
from the AR pins needs four free slots, and otherwise waits one cycle.

The port's queues are sized to the tracker.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - queue
     - depth
   * - read pieces waiting for their R beats (response order)
     - ``TRACKER_ENTRIES`` + 1
   * - write bursts waiting for their B
     - ``TRACKER_ENTRIES`` + 4
   * - write pieces held by entries, waiting to commit
     - ``TRACKER_ENTRIES`` + 1

With ``bready`` held low, a port accepts ``TRACKER_ENTRIES`` + 7 write bursts
(19 at 12 entries) before their B handshakes. They fill the queue of bursts
waiting for their B, the B output and skid registers, and the AW side, which
holds one burst that has not moved to the W side.

Responses
---------

R and B are returned in request order for each port, whatever the ID, and
``rid`` and ``bid`` echo the request's ID. ``rlast`` marks the last beat of a
burst. The response is OKAY (00) or SLVERR (10). SLVERR is given for an
unsupported burst, and for the beats or the B of an access whose ownership
request the interconnect answered with an error. A write burst gets one B,
which is SLVERR if any of its pieces was dropped with an error. The block
never gives EXOKAY or DECERR.

R and B each leave through an output register with a skid register beside it.
``rready`` and ``bready`` move beats only between these two registers, so the
port's response order, slot credit and request choice work from the
registered skid state and never wait on the pin.

A write's B is sent only when every piece of the burst has committed, which
means that its bytes are in a line that the block holds unique, or were
dropped with an error. When the B is seen, every later read of those bytes,
by any port or by any agent in the coherent domain, returns the written data
or newer data.

Pieces and lookup
-----------------

A burst is split into line pieces, the beats of the burst that fall in one
64-byte line, so a piece has 1 to 4 beats. A port keeps at most one read piece
and one write piece in lookup. It presents the next piece of a channel only
after the bank has reported the outcome of the previous one (hit, held by an
ownership entry, refused, or refused for want of an entry). A refused piece is presented again, and nothing
younger of that channel goes ahead of it. The first beats of two pieces of one
channel are granted at least four cycles apart, so whole-line pieces follow
each other without a gap. A port sends at most one beat per cycle to the
banks, reads and writes together in one request stream, and alternates
between the channels at piece boundaries when both have a piece ready. A write piece is presented once all its beats have
arrived.

Write order
-----------

Writes of one port become visible in arrival order, which is the order of the
AW handshakes, and within a burst address order. A piece commits at lookup when
it hits and every earlier write of its port has committed. Otherwise it is held
by an ownership entry and commits when it holds ownership and every earlier
write of its port has committed.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - condition
   * - read hit latency, AR handshake to first R handshake
     - 6 cycles (bound 7)
     - in every bank, ``rready`` high, no earlier read of the port waiting,
       no other piece or operation in the bank, line not pending
   * - hit beats per port
     - 1 per cycle
     - four ports on four different banks, whole-line pieces, reads or
       writes
   * - fills
     - 1 line per 2 cycles
     - ACE R beats back to back, read misses, no other tracker operation
       between the fills
   * - misses, all ports together
     - 0.27 to 0.2795 bytes per cycle per entry at every legal
       ``TRACKER_ENTRIES`` (3.33 at 12 entries)
     - 220-cycle round trip of the interconnect, WriteBack B within 20
       cycles of its last W beat, misses spread over the four banks

The derivation of these figures is given in the specification (sections Hit
pipeline and Throughput). A beat with partial strobes holds its bank for one
extra cycle for its merge. A partial beat that enters the bank two or more
cycles after the first beat of its piece, in a piece whose first beat did not
hit, is only posted to its entry and does not hold the bank. The latency and
workload runs of the testbench measure the figures. On commit 20e019b they
gave a hit latency of 6 cycles in every bank, 16 bytes per port and cycle for
hits, 2 cycles per fill and 3.3295 bytes per cycle of misses at 12 entries
(0.27746 per entry), below the limit of 0.2844 per entry. The low end of the
miss range comes from misses that evict dirty lines at 16 to 24 entries, in a
stream of lines that the four ports share. With a WriteBack B 220 cycles after
its last W beat, misses that evict dirty lines carry less (specification,
section Throughput). The floorplan note gives
the latency of each bank measured on the layout.

Behaviour during reset
----------------------

While the core domain is in reset, and during the 64 cycles in which it
invalidates its tags after the reset ends, every NoC ready and valid output
and every ACE valid and ready output is low. ``STATUS.core_ready`` is 0 for the
same time. It rises 66 cycles after ``rst_n`` rises (two for the reset
synchronizer and 64 for the invalidation), and the NoC ready outputs rise one
cycle after it.

ACE behaviour
=============

Channel registers
-----------------

Every ACE input is captured in a register at the pins. R beats go into a pin
register and then a two-beat queue, and ``rready`` is lowered one beat earlier
than the queue alone would need, to cover the beat in the pin register. ``rack`` is
driven from its own output register and is still high in the cycle after the
R handshake with ``rlast``. B and AC are captured at the pins in the same way.

AR, AW, W and CR each have an output register and a skid register beside it.
The ready input reaches only these two registers, and the tracker sees the
skid register empty as its ready. CD has its output register only, and the
tracker hands over a beat only when that register is empty. The two CD beats
of a snoop answer therefore leave one cycle apart, with ``cdvalid`` low for
one cycle between them, and a line takes three cycles on CD.

Ownership requests
------------------

A read miss, and a write that is not a whole line, issue ReadUnique
(``arsnoop`` = 0111). A whole-line write (four beats, every strobe set) whose
earlier uncommitted writes of its port all hold ownership issues MakeUnique
(``arsnoop`` = 1100), which returns one R beat with no data. The condition
is evaluated when the request is issued. Any other whole-line write issues
ReadUnique. ``arid`` is the index of the entry, so at most
``TRACKER_ENTRIES`` + 1 ownership requests are outstanding. Requests are
issued one at a time, and their order among entries is free. A request for a
line whose WriteBack has not had its B yet waits for that B.

The interconnect may leave any number of idle cycles between the two R beats
of a ReadUnique, but must not put a beat of another ID between them, because
a write entry that fills through the staging line holds the R channel until
its second beat has arrived and the line is filled. A read entry passes its line to its port from the cycle in
which its last R beat is taken, so with back-to-back beats the port starts on
the first half while the second is written.

``rresp[1]`` set (SLVERR or DECERR) on either beat of ReadUnique or on the
beat of MakeUnique means the line is not taken. A read is answered with SLVERR on its
beats, whose data is not defined. A write commits in its turn with SLVERR, so
its burst's B is SLVERR, and its bytes are dropped. The way allocated for the
line is invalidated, and the error is logged as an interconnect error.
``rresp[2]`` (PassDirty) makes the filled line unique dirty, and ``rresp[3]``
(IsShared) is ignored. ``rack`` is high for one cycle, the cycle after the R
handshake with ``rlast`` of a ReadUnique or MakeUnique. From that cycle the
entry holds ownership, and a snoop of its line waits until the block has taken
the entry's R beats.

WriteBacks
----------

A dirty victim is written back with WriteBack (``awsnoop`` = 011) from the
write-back buffer of its bank, with two W beats. ``awid`` is 28 plus the bank
number. The buffer holds the line's address until the WriteBack's B. It gives
up the line's data when both W beats have entered the W output and skid
registers, which can be two beats ahead of their handshakes, so a snoop that
arrives while the WriteBack waits at the pins gets no data and waits for its B.
A bank can have up to four WriteBacks waiting for their B. ``wack`` is high for
one cycle, the cycle after the B handshake. ``bresp[1]`` set on a WriteBack is
logged as an interconnect error, and the line's data is lost.

Snoops
------

Snoops are taken one at a time and answered in order, one CR response for
each AC request. ``acready`` stays low from an AC handshake until the snoop's
CR and CD transfers are done. A snoop with data offers its CR response and its
first CD beat in the same cycle. After the first beat's handshake ``cdvalid``
is low for one cycle before the second beat is offered (see `Channel
registers`_). Every snoop except DVM invalidates the line.
While a snoop is active, the first beat of any piece to the same set of its
bank is refused, and the flush walk pauses on that set.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - state of the line in the block
     - ``crresp``
     - data
   * - no line and no entry
     - 00000
     - none
   * - held clean
     - 10000
     - none
   * - held dirty
     - 10101
     - two CD beats
   * - held dirty, or an entry holding ownership, snoop is MakeInvalid
     - 10000
     - none, dirty data dropped
   * - entry waiting for ownership, or answered with an error
     - 00000
     - none
   * - entry whose RACK has been given, R beats not yet all taken
     - waits until they are taken, then as the row that applies
     - as that row
   * - write entry holding clean ownership, with an earlier write of its
       port not holding ownership
     - 10000
     - none
   * - write entry holding dirty ownership (PassDirty, or a write hit on a
       dirty line), with an earlier write of its port not holding ownership
     - 10101
     - the line in the bank, without the posted bytes
   * - write entry holding ownership, every earlier write of its port
       holding ownership
     - waits for the commit, then as held dirty
     - the committed line
   * - write entry whose fill or commit is in progress
     - waits until it is done, then as the row that applies
     - as that row
   * - read entry with its data, fill not yet written
     - waits for the fill, then as a held line
     - as a held line
   * - WriteBack without B, data still in the buffer, snoop ReadOnce,
       ReadShared, ReadClean, ReadNotSharedDirty or CleanShared
     - 10001
     - two CD beats, no PassDirty
   * - WriteBack without B, any other snoop except DVM, or data no longer in
       the buffer
     - waits for the WriteBack's B, then 00000
     - none
   * - any line, DVM (1110, 1111)
     - 00000
     - none

An entry that answers while holding ownership without having committed gives
up the line and asks for ownership again. A WriteBack whose data has already
left is answered as a line not held once its B has arrived. A 10001 answer is
decided when the snoop is looked up, and it stands when the WriteBack's B
arrives before the CR handshake. The snoop codes are ReadOnce 0000,
ReadShared 0001, ReadClean 0010, ReadNotSharedDirty 0011, ReadUnique 0111,
CleanShared 1000, CleanInvalid 1001 and MakeInvalid 1101.

Registers
=========

Register map
------------

Addresses are byte addresses of 32-bit registers, and address bits [1:0] are
ignored. Every writable field is in byte 0, so a write takes effect only when
``csr_wstrb[0]`` is set. Unmapped addresses read as 0 and ignore writes, both
with OKAY. In a register with fields, bits that the table does not list read
as 0, and writes to them have no effect. The reset value of CONFIG is that of
the default ``TRACKER_ENTRIES`` of 12.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 13 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x10C0_0100
     -
   * - 0x004
     - CONFIG
     - RO
     - 0x0440_440C
     - [4:0] ``TRACKER_ENTRIES``, [10:8] write-back buffers (4), [15:12]
       ways (4), [23:16] sets (64), [31:24] banks (4)
   * - 0x008
     - CONTROL
     - RW
     - 0x0000_0007
     - [0] interrupt on parity error, [1] interrupt on hit or victim
       one-hot error, [2] interrupt on interconnect error
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - [0] core_ready, [1] flush_busy, [2] flush_done, [3] flush_aborted
   * - 0x010
     - FLUSH
     - WO
     - 0x0000_0000
     - [0] write 1 to start a flush
   * - 0x020
     - ERR_STATUS
     - RW1C
     - 0x0000_0000
     - [0] tag parity, [1] hit vector not one-hot, [2] victim not one-hot,
       [3] interconnect error response
   * - 0x024
     - ERR_INFO
     - RO
     - 0x0000_0000
     - [1:0] bank, [7:2] set, [9:8] way, [11:10] kind (0 parity, 1 hit,
       2 victim, 3 interconnect)
   * - 0x028
     - ERR_COUNT_PARITY
     - RO
     - 0
     - tag parity errors, 32 bits, saturating
   * - 0x02C
     - ERR_COUNT_ONEHOT
     - RO
     - 0
     - hit and victim one-hot errors, 32 bits, saturating
   * - 0x030
     - ERR_COUNT_BUS
     - RO
     - 0
     - interconnect error responses, 32 bits, saturating
   * - 0x034
     - ERR_INJECT
     - RW
     - 0x0000_0000
     - [0] parity, [1] hit one-hot, [2] victim one-hot (each reads 1
       until its injection has happened), [5:4] bank
   * - 0x100
     - CNT_READ_HIT
     - RO
     - 0
     - read pieces that hit
   * - 0x104
     - CNT_READ_MISS
     - RO
     - 0
     - read pieces that took an entry
   * - 0x108
     - CNT_WRITE_HIT
     - RO
     - 0
     - write pieces that committed at lookup
   * - 0x10C
     - CNT_WRITE_MISS
     - RO
     - 0
     - write pieces that took an entry
   * - 0x110
     - CNT_REFUSED
     - RO
     - 0
     - refused pieces of both kinds, each refusal counted
   * - 0x114
     - CNT_SNOOP
     - RO
     - 0
     - snoops answered
   * - 0x118
     - CNT_WRITEBACK
     - RO
     - 0
     - WriteBacks issued
   * - 0x11C
     - CNT_FILL
     - RO
     - 0
     - lines filled from ownership data, once per line, including a line whose
       posted write bytes are merged onto its ownership data (MakeUnique
       brings no data and is not counted)

The event counters at 0x100 to 0x11F are 32 bits wide and wrap. CNT_WRITEBACK
counts a WriteBack when its AW enters the AW output or skid register, one or
more cycles before it is offered with ``awvalid``. CNT_SNOOP counts a snoop
when its CR and its last CD beat have entered their output registers, which
can be before their handshakes. The counters lag their events by 2 to 4 core
cycles, so you must allow that much before you compare a count with traffic
that has just finished. STATUS reads
0x0000_0001 once the core has finished its reset and tag invalidation.
``flush_busy`` reads 1 while a flush has been requested and has not finished,
or while the core reports a flush running. FLUSH reads as 0. A write to a
read-only register is ignored with OKAY. ``csr_bresp`` and ``csr_rresp`` are
always OKAY.

The port handles one read and one write at a time. ``csr_rvalid`` rises one
``clk_reg`` cycle after the AR handshake, or two for FLUSH and the counters,
and ``csr_arready`` rises again in the cycle after the R handshake.
``csr_bvalid`` rises one cycle after the later of the AW and W handshakes,
and ``csr_awready`` and ``csr_wready`` rise again after the B handshake.

Flush
-----

Writing 1 to ``FLUSH[0]`` starts a flush. Every bank walks each of its sets
and ways once, one step per two cycles and only while its write-back buffer is
free, and it pauses on a set while a snoop is active there. A step that
finds a dirty line after the buffer has filled leaves the line as it is, and
the walk visits that way again once the buffer is free. A dirty line that
is neither in flight nor pending is written back and invalidated, a clean
line or a way that fails parity is invalidated, and a way in flight or
pending is left alone. ``flush_busy`` is 1 while the flush runs. It ends when every bank
has visited every way and every WriteBack has had its B, and then
``flush_done`` is set until the next start. A flush that a core reset ends
sets ``flush_aborted``, which the next start also clears. A write to FLUSH
while a flush runs is ignored.

Traffic may continue during a flush. A line written after the flush has
passed its way can be dirty again when ``flush_done`` is set, so software that
needs every line written back must stop the traffic first.

Errors and interrupt
--------------------

An error sets its bit in ERR_STATUS and increments its count. ERR_INFO records
the first error that occurs while ERR_STATUS is 0. Writing 1 to a bit of
ERR_STATUS clears it, and ERR_INFO records the next error once every bit is
clear. An error that arrives in the same cycle as the write that clears its
bit leaves the bit set. When several errors arrive together, ERR_INFO keeps
the one of the earliest core cycle, and within a cycle that of the lowest
bank, with a bank error ahead of an interconnect error. For an interconnect
error, the bank, set and way fields read 0. ERR_INFO keeps its record until it
records the next error, so clearing ERR_STATUS does not clear it. An ownership
answer counts as one error, whichever of its beats carry the error response,
and a WriteBack B with ``bresp[1]`` set counts as one. Errors that arrive in the
same cycle each count.

A tag parity error is reported by every lookup, snoop or flush step that
reads a set in which a way fails parity, until that way is written again. The
way given is the lowest failing way of the set. A lookup whose failing way is
in flight is refused, and the flush walk writes a failing way invalid.

``csr_irq`` is the OR of ERR_STATUS[0] and CONTROL[0], ERR_STATUS[1] or
ERR_STATUS[2] and CONTROL[1], and ERR_STATUS[3] and CONTROL[2]. It is
registered on ``clk_reg``, so it follows ERR_STATUS by one cycle, and it stays
high until software clears the error bits or the enables.

Error injection
---------------

ERR_INJECT[5:4] selects a bank. A set injection bit clears itself once its
injection has happened. A write to ERR_INJECT replaces the pending bits, so
writing 0 cancels an injection that has not happened yet. When an injection
happens in the cycle of a write to ERR_INJECT, the injection wins and its bit
is cleared.

* Parity. The next tag word written in that bank, whatever the cause of the
  write, gets its parity bit inverted, so the next lookup of that set and way
  reports a parity error and the way reads as invalid.
* Hit one-hot. The next lookup in that bank that hits gets a second way, the
  one after its lowest hit way, added to its hit vector. The error is logged
  with its set and hit way, and the access itself is served from its hit
  way.
* Victim one-hot. The next victim chosen in that bank gets a second bit. The
  error is logged, and the lowest way that is neither in flight nor pending
  is used. ERR_INFO gives the way used.

Register behaviour at reset
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect on the register port
   * - ``rst_reg_n`` alone
     - Every register of the register domain returns to its reset value.
       The register domain is reset at every ``clk_reg`` edge from the third
       after ``rst_reg_n`` falls to the second after it rises. The ``csr_*``
       ready and valid outputs are driven low from the second edge after the
       fall to the second after the rise, so an access presented from the
       first edge after the rise is taken at the fourth at the earliest. The core
       runs on in the meantime. It takes the reset values of CONTROL and
       ERR_INJECT from one core cycle after the first reset edge, so an
       injection pending at that edge can still take place. An error that
       the core reports in the last ``clk_reg`` cycle of the reset is
       recorded after it. The event counters at 0x100 to 0x11F belong to the core
       domain and keep counting. A flush that the core is running carries on
       and, if it ends after the reset, sets ``flush_done``.
   * - ``rst_n`` alone
     - The core domain is reset at every ``clk`` edge from the third after
       ``rst_n`` falls to the second after it rises, and its NoC and ACE
       ready and valid outputs are driven low from the second edge after the
       fall. Register-domain values (CONTROL, ERR_STATUS, ERR_INFO, the error
       counts and ERR_INJECT) are kept. A write to FLUSH, and a read of
       FLUSH or of a counter at 0x100 to 0x11F, is held, its response not
       given, until ``STATUS.core_ready`` is 1 again. A write to a counter
       has no effect and is answered at once. A flush that was running ends
       with ``flush_aborted`` set. The counters restart from 0.

Requests that meet
==================

Unless a row below says otherwise, the order between requests of different
ports, and between a read and a write of one port, is free. Each row gives
the outcome that the testbench can check.

On one address
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two reads of one line, any ports
     - Order free. Each read piece returns the line as it was at one instant,
       because a bank keeps the beats of a read piece that hits back to
       back, and a read piece that misses is served from its entry's buffer.
   * - two writes of one port to the same bytes
     - The later write in arrival order wins.
   * - two writes of different ports to the same bytes
     - Order free. Each piece commits as a whole, and the bytes hold the
       piece that committed last.
   * - read and write of different ports to one line
     - Order free. The read returns the bytes of a write piece either all or
       none.
   * - read of one port after the B of its own write
     - The read returns the written data or newer data.
   * - read and write of one port, the read issued before the B
     - Order free, as AXI leaves the read and write channels independent.
   * - a piece meets a line that an entry is filling or writing (pending)
     - The piece is refused and presented again. It is served after the
       entry has committed or written its fill.
   * - a piece meets a line whose read entry has written its fill
     - The line is held and the piece is looked up normally. The read entry
       still sends its own beats from its buffer.
   * - a snoop meets a line or entry
     - As the snoop table in `Snoops`_.
   * - a snoop and a lookup of one line in the same bank
     - Order free. The lookup sees the line either before the snoop took it
       or after.
   * - a miss on a line whose WriteBack has not had its B
     - The miss takes its entry, and its ownership request waits for the B.
   * - a piece meets a line that the flush is writing back
     - The line is pending until its data has been read out, so the piece is
       refused until then and misses afterwards.

On one resource
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - pieces of several ports for one bank
     - Round-robin among the ports, switching only at piece boundaries. A
       granted piece keeps the bank's input from other ports until its last
       beat.
   * - a read piece when the port's response slots lack room for its beats
     - Not presented until ``rready`` has moved enough beats out. A piece
       that takes an entry gives its slots back.
   * - a miss whose victim is dirty while its bank's write-back buffer
       holds a line or four addresses waiting for B
     - Refused until the buffer is free.
   * - a piece in a set in which a snoop is being answered
     - Refused until the snoop is done.
   * - a write hit behind an uncommitted write of its port
     - Takes an entry and commits in turn, or is refused if no entry is
       free.
   * - a miss when no ordinary entry is offered to its bank
     - A read is refused for want of an entry, and the bank is offered the
       next free entry first. A write whose port holds no write entry may
       take the reserve entry while it is offered to its bank, and any other
       write is refused. When the oldest writes of two ports both need the
       reserve entry, one takes it and the other is refused until it is
       free.
   * - two misses in one bank in consecutive cycles
     - The second is refused for want of an entry and presented again,
       because a bank uses its offer at most every other cycle.
   * - a miss to a set whose four ways are all in flight or pending
     - Refused until one of them commits.
   * - ownership data for a write while the staging line is busy (an
       earlier write of its port does not hold ownership)
     - ``ace_rready`` stays low until the staging line is free.
   * - a read entry whose fill is written but whose beats wait for
       ``rready``
     - Keeps its entry, but does not block its line or way.
   * - ownership requests of several entries
     - Issued one at a time in a free order, and answered in any order.
   * - fills, commits, snoops and flush steps against new pieces in one bank
     - The bank's own operations go first, between pieces. A fill may also
       enter between the beats of a write piece, or of a read piece whose
       first beat did not hit. Unless a read piece that hits is open, a bank
       takes no new beat in the cycle after the tracker loads a fill for it
       into an idle command slot. These operations can delay a hit.
   * - a core-side register access during a core reset
     - Held until ``STATUS.core_ready`` is 1.
   * - a register access during a register-domain reset
     - Not accepted, because the ``csr_*`` readies are low.

Review cases
============

Each case found by the design review of the block, and by the later review of
its ordering and reset behaviour, is settled by one rule of this interface.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - rule that settles it
   * - A port streams whole-line writes over the four banks, and waiting for
       each commit before the next write would cut the throughput.
     - Order is kept at commit. A port's pieces enter the banks back to back,
       and only the commit waits for older writes of the port.
   * - Two ports each have a write refused on a line pending for the other,
       and a younger write of each took an entry behind it.
     - One piece per channel in lookup. No younger piece is in a pipeline
       when an older one is refused, and a refused piece is presented again
       before anything younger.
   * - Read misses hold response slots for the whole round trip.
     - A read miss holds no slot. Its beats are sent from its entry's buffer.
   * - A snoop takes a line right after its fill and before the read is
       served, again and again.
     - The read is served from its entry's buffer, so losing the line does
       not affect it.
   * - Every miss evicts a dirty line and the victim holds a second entry.
     - Victims go to the banks' write-back buffers and take no entry.
   * - A ReadUnique snoop meets a line whose WriteBack is in flight.
     - The snoop table's write-back rows. No PassDirty is given, and an
       invalidating snoop waits for the WriteBack's B.
   * - ``rst_n`` falls during a WriteBack, with a snoop accepted and a
       ReadUnique outstanding.
     - ``rst_n`` also resets the NoC and ACE interfaces. Readies and valids
       stay low until the tags are invalidated.
   * - A pending way fails parity and could be allocated again, or four
       streams make one set fully pending.
     - A way in flight is never a victim, and a miss to a fully pending set
       is refused.
   * - Gated registers drive the R pins and arrive late at the port.
     - Every register that captures or drives a pin is ungated.
   * - The data macros' address pins are far from the tag macros.
     - A floorplan matter, settled by the macro orientations given in the
       specification.
   * - A port's younger reads take every entry while its oldest read is
       refused, and the block hangs.
     - One piece per channel in lookup, so no younger read can take an entry
       while the oldest is refused.
   * - B is sent before the write is visible, and a CPU that sees a flag
       written through another port reads old data.
     - B only at commit.
   * - A one-cycle hold at one bank lets a port's later write commit before
       its earlier one.
     - One piece per channel in lookup. The later write is not presented
       until the earlier one's outcome is known.
   * - Reads that wait for ``rready`` hold every entry and block the write
       that ``rready`` depends on.
     - The reserve entry for a port's oldest uncommitted write, and read
       entries that stop blocking once filled.
   * - The register port accepts accesses to core functions during a core
       reset.
     - Core-side accesses are held until ``core_ready``, and an interrupted
       flush ends with ``flush_aborted``.
