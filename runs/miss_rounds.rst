==================================================
Miss throughput over whole rounds: five RTL trials
==================================================

The limit is now 0.2844 bytes per cycle per entry (4.55 at 16 entries), and
the workload run of the testbench takes each miss phase over whole rounds of
the entries (``616be8c``): from the last R beat of one line to that of the
line a whole number of rounds later, after two rounds to settle, printed to
four decimals. Every ownership answer has its first R beat 220 cycles after
its AR and its two beats back to back, every ready is high, each port is kept
full of one-line bursts to fresh lines, and each WriteBack has its B 20 cycles
after its last W beat (``+wb_b_latency=N`` sets another). Before, each phase
was taken over a window of a fixed number of beats, which could hold part of a
round, and printed with two decimals (3.31 at 12 entries).

On the RTL of ``9ae9188`` (bench of ``787b40d``, ``signoff run --only
design,bench``, 15 of 15 pass)::

    read misses, one port: 3.3488 bytes per cycle, 0.27907 per entry
    read misses, four ports: 3.3488 bytes per cycle, 0.27907 per entry
    whole-line write misses, one port: 3.3335 bytes per cycle, 0.27779 per entry
    partial write misses, one port: 3.3295 bytes per cycle, 0.27746 per entry
    read misses evicting dirty lines, four ports: 3.3319 bytes per cycle, 0.27766 per entry
    FIGURE miss_bytes_per_cycle 3.3295

Where the cycles go
-------------------

A trace of one read entry in the one-port phase, from its AR handshake at
T0:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - T0 + 220, T0 + 221
     - the two R beats at the pins
   * - T0 + 222
     - the tracker takes the last beat from the R pin register and loads the
       fill into its command slot
   * - T0 + 223 to T0 + 226
     - the bank writes the fill while the port reads the four beats from the
       entry, and releases it at T0 + 226 as the bank reports the fill; the
       entry is free
   * - T0 + 227, T0 + 228
     - offer register, then the next miss's allocation register, whose AR
       goes to the ACE output register
   * - T0 + 229
     - the next AR handshake

That is 229 cycles a round, 8 beyond the last R beat. A write entry is freed
by its bank's report of the commit, three cycles after the bank takes the
line, which makes 230 to 231. Reaching 225 cycles would need the waiting miss
in its bank's lookup in the cycle after the last beat is taken. A miss
refused for want of an entry goes back through its port and takes 4 to 7
cycles to reach the lookup again.

Trials
------

Each trial was measured by the workload run on a scratch copy of the RTL of
``050d9fd`` with the bench of ``616be8c``, and each kept trial passed all ten
bench runs. The patches are in ``runs/miss_attempts/``, written by ``git
diff`` of each trial against the one before it, and apply in order to the RTL
of ``050d9fd``.

1. Read-out lines (``attempt1.patch``). Each port gets a 512-bit line. A read
   entry whose port's line is free at its first R beat copies both beats
   there, and frees at its last beat when that beat loads its fill. The port
   reads from the line, the fill takes its data from it, and a bank releases
   an entry's copy of its set and way only while the copy still holds them.
2. Earlier wake (``attempt2.patch``, on 1). The tracker wakes the banks in the
   cycle after a read entry's first R beat is taken, and the ports use the
   tracker's wake register without a register of their own, so a waiting
   piece reaches its bank two cycles sooner.
3. Early write free (``attempt3.patch``, on 2). A write whose whole merged
   line is accepted by its bank frees in the next cycle instead of at the
   bank's report of the commit.
4. Wake from a write's R beats as well (``attempt4.patch``, on 3). No gain.
5. One wake per bank as the reserve entry reaches it (``attempt5.patch``, on
   3). Within the noise, and it touches the reserve path that keeps writes
   from deadlocking.

.. list-table::
   :header-rows: 1

   * - RTL
     - figure per entry (lowest phase)
     - reads, cycles a round
     - writes, cycles a round
   * - ``050d9fd``
     - 0.27746
     - 229.3
     - 230.4 to 230.7
   * - 1
     - 0.27706
     - 229.0 (one port), 228.8 (four)
     - 230.6 to 231.0
   * - 1 and 2
     - 0.27726
     - 227.8, 227.0
     - 229.7 to 230.8
   * - 1, 2 and 3
     - 0.27907
     - 227.8, 227.0
     - 229.3
   * - 1, 2, 3 and 5
     - 0.27927
     - not recorded
     - not recorded

Trials 1 to 3 together passed ``--only lock,design,bench,mutants,coverage``
(14 of 14 bench items, coverage 99.95% and 99.38%, mutants 30 of 30 and 19
of 20). None of the trials is in the RTL. The best, 0.27907, is still 1.9%
under the limit, and it costs about 2,048 flops of read-out lines with a new
path from the R registers through the free-entry encoder to the offer
registers, and a wake path from the tracker into all four ports. The changes
that would reach 225 cycles are of another order: a bank that holds a waiting
miss and allocates it in the cycle after an entry is offered, fills and
commits that do not block that allocation, and write data moved to a line
buffer when the bank accepts it. The requirement's own figure, about 4.6
bytes per cycle at 16 entries (0.2875 per entry, 222.6 cycles a round), lies
under even that structure's 225.

Sizes and WriteBack latency
---------------------------

The RTL of ``9ae9188`` with ``TRACKER_ENTRIES`` set in a scratch copy (the
bench does not override parameters), workload run, miss figure in bytes per
cycle and per entry:

.. list-table::
   :header-rows: 1

   * - entries
     - B after 20 cycles
     - B after 220 cycles
     - lowest phase with B at 220
   * - 12
     - 3.3295 (0.27746)
     - 3.3271 (0.27726)
     - partial write misses
   * - 16
     - 4.4457 (0.27786)
     - 4.3237 (0.27023)
     - read misses evicting dirty lines, 236.8 cycles a round
   * - 20
     - 5.5572 (0.27786)
     - 4.2013 (0.21007)
     - read misses evicting dirty lines, 304.7 cycles a round
   * - 24
     - 6.6686 (0.27786)
     - 4.3431 (0.18096)
     - read misses evicting dirty lines, 353.7 cycles a round

Each bank has four write-back addresses, so with a 220-cycle B it carries at
most four dirty victims per B round trip: 12 entries spread over four banks
stay within it, and 16 or more do not. The partial write phase at 24 entries
and B at 220 also falls, to 0.22857 (279.7 cycles a round), because its
misses evict the lines that the phase before it left dirty.

Shared stream
-------------

``bash runs/miss_stream/run.sh`` (RTL and bench of ``a34da0d``, 9 min 48 s
with two jobs beside other runs) patches the bench with the test
``miss_stream`` (runs/miss_stream/stream.patch), builds it at each legal
``TRACKER_ENTRIES`` and runs it with seeds 1 to 16. Its misses come from one
sequence of fresh lines that the ports share, whose banks run 0, 1, 2, 3 and
whose sets step every four lines; each cycle the ports, visited in turn from a
random one, take the next lines until each has 2 x ``TRACKER_ENTRIES``
one-line bursts queued. Every ownership answer has its first R beat 220
cycles after its AR and its two beats back to back, every ready is high, and
each phase is taken over 25 whole rounds from the first line done after
1,500 cycles. The cache is filled with dirty lines before the first phase and
again before the last. Lowest and highest figure per entry over the 16 seeds
(runs/miss_stream/summary.py):

.. list-table::
   :header-rows: 1

   * - phase
     - 12 entries
     - 16
     - 20
     - 24
   * - reads evicting dirty lines, four ports, B after 20 cycles
     - 0.2783 to 0.2791
     - 0.2748 to 0.2787
     - 0.2740 to 0.2770
     - 0.2745 to 0.2763
   * - reads, one port
     - 0.2787 to 0.2788
     - 0.2788 to 0.2789
     - 0.2787 to 0.2789
     - 0.2787 to 0.2789
   * - reads, four ports
     - 0.2781 to 0.2790
     - 0.2782 to 0.2789
     - 0.2779 to 0.2791
     - 0.2783 to 0.2790
   * - whole-line writes, one port
     - 0.2778
     - 0.2777 to 0.2778
     - 0.2777 to 0.2778
     - 0.2755 to 0.2760
   * - partial writes, one port
     - 0.2773 to 0.2778
     - 0.2775 to 0.2778
     - 0.2776 to 0.2778
     - 0.2775 to 0.2778
   * - reads evicting dirty lines, four ports, B after 220 cycles
     - 0.2664 to 0.2777
     - 0.2310 to 0.2506
     - 0.1810 to 0.1963
     - 0.1516 to 0.1656

With a B after 20 cycles every phase lies between 0.2740 and 0.2791, and a
round takes 229.3 to 233.6 cycles (the longest: reads evicting dirty lines at
20 entries; whole-line writes at 24 entries take 231.9 to 232.3). With a B
after 220 cycles a round of reads evicting dirty lines takes 230.5 to 240.2
cycles at 12 entries, 255.4 to 277.0 at 16, 326.1 to 353.5 at 20 and 386.5 to
422.2 at 24, and the figure varies from seed to seed. The workload run of
the bench gives each port its own bank order in lock step and reads about ten
rounds; its figures at 16 and more entries (table above, RTL of ``9ae9188``)
lie higher.

The 16 seeds do not show the slowest rounds. ``SEEDS=50 JOBS=12 bash
runs/miss_stream/run.sh build/miss_stream50`` (RTL and bench of ``34bed33``,
about 8 minutes alone) ran seeds 1 to 50 at each size; all 200 runs passed.
Reads evicting dirty lines from four ports, with a B after 20 cycles, gave
0.2781 to 0.2791 per entry at 12 entries, 0.2747 to 0.2788 at 16, 0.2720 to
0.2770 at 20 and 0.2733 to 0.2763 at 24. The lowest, seed 28 at 20 entries,
took 5,882 cycles for 25 rounds (235.28 cycles a round); at 24 entries seed 28
took 5,855 (234.20). Every other phase with a B after 20 cycles stayed at
0.2755 or more, 0.2773 or more at 12 entries. With a B after 220 cycles the
same reads gave 0.2617 to 0.2783 (12), 0.2281 to 0.2509 (16), 0.1784 to
0.1999 (20) and 0.1514 to 0.1656 (24), rounds of up to 244.6, 280.6, 358.7 and
422.6 cycles.

The documents' ranges are rounded outwards from these runs: 0.27 to 0.2795
with a B within 20 cycles (rounds of up to about 235 cycles, with a margin
for streams slower than the 200 runs), and about 0.26, 0.23, 0.18 and 0.15 per
entry at 12, 16, 20 and 24 entries with a B after 220 cycles. The documents
gave 0.27 at 12 entries with a B after 220 cycles until that figure was
corrected to 0.26: the lowest run there, 0.2617, lay about 3% under 0.27.

Not done
--------

The figure was not measured on a netlist. The phases spread their lines over
the four banks; a stream whose misses fall in fewer banks was not measured.
In the four-port phases some lines get their first R beat a cycle late (8 of
72 lines at 12 entries), because two ARs a cycle apart need four cycles of
the R channel; the run prints the count.
