====================================
Miss throughput: three RTL changes
====================================

The frozen RTL of ``2be0834`` carried 3.27 bytes per cycle of misses at 12
tracker entries in the workload run of the testbench, which is 0.2725 per
entry against the specification's 0.275 (3.30 bytes per cycle). Each figure
below is the ``miss_bytes_per_cycle`` of the bench's ``+test=workload`` run,
taken by ``signoff run signoff/bernau_ioc.toml --only design,bench`` on the
RTL named, with the whole bench run each time (14 items, ten runs).

Where the cycles went
---------------------

A trace of the entries in the workload run (a scratch monitor, not kept)
split each entry's life on the frozen RTL as follows. In the one-port read
phase an entry was held 230 cycles from one allocation to the next: 1 cycle
to the AR pins, 221 to the last R beat at the pins, 1 in the R pin register,
5 for the fill and the port's reading of the four beats, and 2 from the free
entry to the next lookup. In the phases with four ports it was 233 to 238
cycles. The fill waited for its bank 0.8 to 1.8 cycles beyond the floor,
mostly behind pieces of other ports that had missed or were refused and still
passed their four beats through the bank, and behind partial beats that held
the bank for a merge they did not need. The command slot added up to 1.1
cycles, and the next lookup came 1.5 to 3.4 cycles late, because a woken
piece reached its lookup before the fill had freed its entry.

Attempts
--------

Attempt 1 gives fills priority at the bank input. A fill may enter between
the beats of a piece that returns no read data (a write piece, or a read piece
whose first beat missed), a partial beat of a piece known to have missed no
longer holds the bank for a merge, and the tracker tells a bank when it loads
a fill into its idle command slot, so that the bank takes no new piece in the
next cycle. A first version let a fill between the beats of any piece. Its
workload run, built by hand from the same bench and not through sign-off,
failed 55 checks, for example::

    CHECK FAIL at cycle 31981: port 1 read: address 0000505130 byte 0 reads f0, allowed: p1#532=c6 (window 31729..31981)

because the last beat of a read hit in bank 0 then reached port 1 in the same
cycle as a beat from bank 1, and the response crossbar carries one read beat
per port and cycle. A read piece that hits therefore keeps its beats together.

Attempt 2 lets the last R beat of an entry load the entry's bank command
straight into the command slot, instead of a cycle later from the entry's new
state: the fill of a read or of a write through the staging line, and the
commit of a write that is next in its port's order, whose line is whole once
the beat is merged.

Attempt 3 takes back the cycle of the ACE R pin register on the read side. A
read entry counts as filled from its first R beat, so the port asks for the
first half while the second arrives. The port's reads land two cycles after
it asks, by when the last beat and its response are in the entry.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - bytes per cycle per entry
     - hit latency (cycles, every bank)
     - bench result
   * - none (RTL of ``2be0834``)
     - frozen RTL
     - 0.2725 (3.27)
     - 6
     - pass
   * - 1, first version
     - fill between the beats of any piece
     - 0.2708 (3.25), workload run alone
     - not run
     - fail, 55 checks in the workload run
   * - 1 (``ab6b1c1``)
     - fills first at the bank input
     - 0.2733 (3.28)
     - 6
     - pass
   * - 2 alone
     - command loaded from the last R beat
     - 0.2708 (3.25)
     - 6
     - pass
   * - 3 alone
     - read entry filled from its first R beat
     - 0.2717 (3.26)
     - 6
     - pass
   * - 1 and 2 (``af3b57e``)
     -
     - 0.2750 (3.30)
     - 6
     - pass
   * - 2 and 3
     -
     - 0.2725 (3.27)
     - 6
     - pass
   * - 1, 2 and 3 (``146c86a``, kept)
     -
     - 0.2758 (3.31)
     - 6
     - pass

No attempt reaches the goal alone. Attempt 2 alone moves the fill a cycle
earlier, but a read entry is still held until its port has read the beats,
and attempt 3 alone wakes the waiting pieces a cycle earlier while the fill
still frees the entry at the old time, so they meet a busy entry more often.
Together the two take one cycle off every read entry, and attempt 1 takes
most of the contention out of the phases with several ports.

The phases of the workload run, in bytes per cycle at 12 entries:

.. list-table::
   :header-rows: 1

   * - phase
     - ``2be0834``
     - ``146c86a``
   * - read misses, four ports
     - 3.28
     - 3.31
   * - read misses, one port
     - 3.32
     - 3.35
   * - whole-line write misses, one port
     - 3.28
     - 3.31
   * - partial write misses, four ports
     - 3.27
     - 3.34
   * - read misses evicting dirty lines
     - 3.27
     - 3.32

Timing
------

None of the changes touches the tag stage of a bank or the data bus of the
tracker (``bus_low_select``, ``bus_high_select``), which carries the worst
setup path today. The paths that grow are these, none of them yet timed:

- ``fill_coming``, from the tracker's fill pick and the bank decode of the
  next command to ``req_ready`` in each bank. It leaves out the bank's late
  accept, but it is a long wire from the tracker under banks 2 and 3 to
  bank 0.
- The R beat's entry decode now also feeds the command registers and
  ``entry_busy`` through ``direct_fill_found`` and a second line multiplexer
  on ``r_id``.
- ``take_now`` in the select stage uses ``req_ready & req_valid`` in place of
  ``req_valid``, one gate on the path to the tag macros' read address.

Sign-off of the kept RTL
------------------------

``signoff run signoff/bernau_ioc.toml --only lock,design,bench,coverage,mutants,goals -j 4``
on ``146c86a`` took 11 minutes 25 seconds::

    PASS  bench        14 of 14 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 679 s
    ERROR goals        7 of 8 items passed, 0 s
    figures: ... bench_miss_bytes_per_cycle=3.31 bench_tracker_entries=12 ... miss_bytes_per_cycle_per_entry=0.27583

Coverage reached 99.95% of lines and 99.35% of branches, with no new line or
branch of the three changes left out. Mutants were caught 29 of 30 and 19 of
20 in control logic (28 of 30 and 19 of 20 on ``9f33acb``). Both survivors
were there before: the dirty bit of an entry whose last R beat is an error,
and the write flag of a snoop match. The goal of 0.275 bytes per cycle per
entry passes. The goals group ends in error only on ``die_area_um2``,
which needs a flow run that this run did not have. The lock group had no
locked limits to compare beside this working copy, so it was not checked.
The four-state simulation (``make check-x``) passes: 42 control outputs and 51
data outputs known for 400 cycles after reset.

Not run on this RTL: synthesis, equivalence, gate-level simulation and
timing. The paths above have therefore not been measured.
